Runs
====

Each row is one run of the flow, with its record beside this file. Timing is at the slow corner
with placement parasitics, 5% derates and 250 ps of setup uncertainty. "core_clk" is the worst
slack in that clock's group; "overall" includes the ``spi_cs_n`` crossing (review table, L1).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS core_clk / overall (ns)
     - TNS overall (ns)
     - hold
     - overflow
     - DRC
     - core area (mm2)
     - record
   * - first RTL, 1,512 um core
     - detailed placement
     - -2.07 / -2.79
     - -50.2
     - not run
     - not run
     - not run
     - 2.29
     - place-1512
   * - lane carry chains cut, 1,512 um core
     - detailed placement
     - -0.89 / -38.51
     - -40.2
     - not run
     - not run
     - not run
     - 2.29
     - place-1512
   * - 1,784.16 um core
     - detailed placement
     - -0.33 / -38.57
     - -38.9
     - not run
     - not run
     - not run
     - 3.18
     - place-1754
   * - 1,753.92 um core
     - detailed placement
     - -0.09 / -38.58
     - -39.1
     - not run
     - not run
     - not run
     - 3.08
     - place-1754
   * - SPI frame-start flag in the SPI domain, 1,753.92 um core
     - detailed placement
     - -0.30 / -0.30
     - -0.3
     - not run
     - not run
     - not run
     - 3.08
     - place-1754
   * - clock trees and spares, global-route trial
     - global route (overflow, stopped)
     - +0.011 func / -1.94 shift
     - -6.4 shift
     - +0.037 fast
     - 6,688 to 17,485
     - not run
     - 3.08
     - backend-trial
   * - collar registers kept, state block flush north, soft channels
     - spares (placement parasitics)
     - +0.067 func / -0.029 shift
     - -0.74 shift
     - +0.035 fast
     - not run
     - not run
     - 3.08
     - first-full-pass
   * - same, global route 0.3 / 0.2 / 0.1
     - detailed route, pass 1 of many (stopped)
     - -1.61 / -1.61 (global-route estimate)
     - -41.1
     - -0.69 fast
     - 0
     - 35,312 router violations after pass 0
     - 3.08
     - first-full-pass
   * - same, global route 0.65 / 0.5 / 0.15
     - GDS from the router's first pass
     - -2.03 / -2.03 (sign-off, extracted)
     - -179.4
     - -1.27 fast, -1.81 slow
     - 0
     - 5,474 router violations left; LVS 629 shorts; routing check 1,696 shorts; DRC not finished
     - 3.08
     - first-full-pass
   * - SRAM clock taps within 250 um, keep-out strip off Metal2
     - GDS from the routed database, no route repair
     - -3.93 / -3.93 (sign-off, extracted)
     - -128.7 (func setup, sign-off)
     - -0.77 fast, -1.13 slow; shift -2.96 slow
     - 0
     - 0 router violations; LVS and routing pass (but the ports' top layer); DRC: density in the keep-out window and 15 off-grid nofill corners; SIGNOFF FAIL
     - 3.08
     - second-full-pass
   * - per-collar BIST, collar fences at 35%, propagated clocks in every flow mode
     - global route (overflow, stopped)
     - +0.04 / +0.04 (placement); -0.150 func at spares
     - -0.29 func at spares
     - +0.026 fast func; shift -2.01 slow at five chain heads (spares)
     - 3,334 after three rounds (probe)
     - not run
     - 3.08
     - third-pass
   * - second-pass final netlist, memory BIST and scan shift from the pins
     - zero-delay simulation of the final netlist: BIST passes in 5,129 cycles, 8 of 8 stuck bits raise bist_fail; six chains shift their length
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 3.08
     - final-netlist-tests
   * - sample block 60 um west with a 140 um channel, meas SRAM in MX; scan_in bound from the pad
     - GDS after the route repair's shift round (func round left out)
     - +0.20 (placement); -0.378 func at global route; -0.736 func, -1.022 shift recovery (sign-off, extracted)
     - -9.37 (func setup, sign-off)
     - met in every mode at both corners (sign-off)
     - 0 after 25 rounds
     - 0 router violations; 1 antenna net; 41 slew, 49 capacitance, 2 fanout pins; clocks pass
     - 3.08
     - fourth-pass
   * - eco rounds (func, then shift) on the fourth pass's repaired database; driver sizing on extracted parasitics; fill capped at 45% a tile
     - GDS, full sign-off (SIGNOFF OPEN: slack, routing top_layer)
     - -0.12 / -0.549 (func and bist setup, spi_mosi; sign-off, extracted); shift recovery +0.123 (flow)
     - -1.478 (func setup, sign-off)
     - met in every mode at every corner (sign-off)
     - 0 (incremental)
     - 0 router violations; drc, antenna, electrical and clocks pass
     - 3.08
     - eco-pass
   * - fifth pass from an empty build folder: shift repair guard on the ADC and SPI inputs, SPI mux tapped early, hold mending
     - GDS, full sign-off (SIGNOFF FAIL: clocks port skew in shift; open: slack, routing top_layer)
     - +0.20 (placement); -0.172 at global route; -0.090 (func and bist setup, loop update; sign-off, extracted)
     - -0.13 (func setup, sign-off)
     - met in every mode at every corner (sign-off, +0.046)
     - 0 after 21 rounds
     - 0 router violations; drc, lvs, antenna and electrical pass; port skew in shift 1.625 ns (bar 1.2)
     - 3.08
     - fifth-pass
   * - release 1.0 (commit b7a6546) from a clean checkout: SPI mux tap delayed, rebuffer chains out at global route
     - GDS, full sign-off (SIGNOFF FAIL: electrical; open: slack, clocks, routing top_layer)
     - -0.086 at global route; -0.821 (func and bist setup, one eco buffer; sign-off, extracted); shift recovery -0.036
     - -4.72 (func setup, sign-off)
     - met in every mode at every corner (sign-off, +0.051)
     - 0 after the full reroute (the incremental route stopped with GRT-0116)
     - 0 router violations; drc, lvs and antenna pass; port skew in shift 1.073 ns; clock slew 150.62 ps (bar 150); pad_scan_out_0/c2p slew 2.64 ns (bar 2.5)
     - 3.08
     - release-1.0
   * - final sizing rounds on a copy of the release database (func, then shift)
     - GDS, partial sign-off (slack, electrical, clocks, antenna, routing)
     - func and bist +0.078, shift recovery +0.141 (sign-off, extracted, after both rounds)
     - 0
     - met (+0.053, sign-off)
     - not rerun
     - 0 router violations; electrical, clocks and antenna pass; drc and lvs not run
     - 3.08
     - final-sizing
   * - release 1.1 (commit 73f7ded) from a clean checkout: diode-only fanout nets kept from repair_design, c2p pad pins sized, two last sizing rounds
     - GDS, full sign-off (SIGNOFF OPEN: routing top_layer, a tool: row)
     - -0.086 at global route; +0.043 (func and bist setup; sign-off, extracted); shift +0.185
     - 0.00
     - met in every mode at every corner (sign-off, +0.051)
     - 0 after the full reroute (the incremental route stopped with GRT-0116)
     - 0 router violations; drc, lvs, antenna, electrical and clocks pass; clock slew 131.45 ps; port skew in shift 1.070 ns
     - 3.08
     - release-1.1
   * - ECO 1, epoch edge select, on the release 1.1 database (development; routing without the held patches)
     - ECO GDS, sign-off cut short (drc stopped for memory)
     - sign-off slack passed
     - 0
     - met (sign-off)
     - not run (30 nets globally routed alone)
     - 0 router markers, but 17 spacing markers and 2 shorts in the sign-off routing check, 2 shorts in lvs
     - 3.08
     - eco1-epoch-edge-select
   * - release 1.2: base from a clean checkout of 896065c, ECO 1 on it after a pull to a6392dd
     - GDS of both, both sign-offs SIGNOFF OPEN (routing top_layer, a tool: row)
     - base as release 1.1; ECO +0.042 (func and bist setup, sign-off), shift +0.159
     - 0.00
     - base +0.051; ECO +0.047 (sign-off)
     - 0 (the ECO's 37 nets)
     - 0 router markers; ECO drc, lvs, frozen and goals pass (no cell added, removed, moved or resized, 37 nets rerouted); masks Metal1 to Metal5 and Via1 to Via4
     - 3.08
     - release-1.2
   * - release 2.0 run: clean checkout of a1bc053, route repair stopped after its func round, sign-off after a pull to dbe9b8e
     - GDS, SIGNOFF FAIL (clocks: 5 clock pins over 150 ps; drc: 2 NW.b1; routing top_layer, a tool: row)
     - +0.059 (func and bist setup, sign-off), shift +0.848
     - 0.00
     - +0.054 (sign-off)
     - 0
     - 0 router markers; drc 2 NW.b1 markers, lvs passes
     - 3.08
     - release-2.0
   * - release 2.0 rerun: clean checkout, rows 2.4 um from the srams, clock leaves split at global route (ddd0ad9), sign-off after a pull to 3bf4f5f; tag release-2.0
     - SIGNOFF OPEN (29 passed; open: routing, the tool: row); own checks and netlist tests pass
     - routed -0.176 before the route repair; +0.059 in sign-off (slow)
     - 0.00
     - +0.027 (sign-off, fast)
     - 0
     - 0 router markers; drc and lvs pass
     - 3.08
     - release-2.0-rerun
   * - default chain: clean build of 1f07792 through the eco and sizing rounds (a net left without its wire), then those rounds again on 9d2f992
     - SIGNOFF OPEN (30 passed; open: routing, the tool: row); own checks pass
     - +0.119 (func and bist setup, sign-off)
     - 0.00
     - +0.027 (sign-off, fast)
     - 0
     - 0 router markers; drc and lvs pass
     - 3.08
     - default-chain
   * - ring spacing: clean build of 8284847 through the default chain, core ring loops 5 um apart
     - SIGNOFF OPEN (30 passed; open: routing, the tool: row); own checks, TM2.bR check and netlist tests pass
     - +0.112 (sign-off)
     - 0.00
     - +0.025 (sign-off)
     - 0
     - 0 router markers; drc and lvs pass; TM2.bR none
     - 3.08
     - ring-spacing

Other records: trial synthesis and the lane count (trial-synthesis), the bench, mutants and
coverage on the RTL (function-checks), the global-route estimate against the extraction on
release 1.2's databases (global-route-correlation), the power breakdown of release 1.2
(power-breakdown), revision B's first two passes (revision-b-first-pass) and the second pass's
netlist routed as far as its stall and the release attempts' trees (revision-b-routing-stall), and
the routed power of the second release attempt (revision-b-routed).
