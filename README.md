# watermelon-tcb: DORIS receiver baseband chip

watermelon-tcb is the baseband chip of a dual-frequency DORIS beacon tracking receiver for a
low-orbit satellite, in IHP SG13G2. It takes two 10-bit ADC streams at 48 MS/s (the 2 GHz and
400 MHz bands), mixes and decimates them to 12 MS/s, correlates every sample against the carrier
and code replicas of each tracked beacon in three correlator lanes at 120 MHz, closes the
carrier and code loops, and reports carrier phase, Doppler and pseudorange against an epoch
input. A host reaches the registers and memories over SPI. The chip is one flat level,
`doris_chip`, with a 72-site pad ring on a 2.48 mm die, eight SRAM macros and about 47,400 logic
cells.

![routed design](runs/figures/final_second_full_pass.png)

The design is **not signed off**. The flow runs from the RTL to a GDS with seal ring and metal
fill; the second full pass routed with no router violations, and the full `signoff` run on that
GDS (the second-pass sign-off) is recorded in `runs/2026-12-21-second-full-pass.rst`. It ended
SIGNOFF FAIL: drc had no pending row during the run, and four pending rows were stale (since
removed). Every check that failed on it is now listed in `signoff/pending` with its figure and
cause. Timing is the main
miss: the GDS carries no repair after routing, because the route repair's incremental routing
does not work yet (see open items).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 120 MHz at the slow corner, hold at every corner | setup -3.93 ns (BIST collar of state SRAM B), hold -1.13 ns slow, -0.77 ns fast; removal -0.41 ns; shift hold -2.96 ns | second-pass sign-off |
| placed timing | slow-corner WNS no worse than -0.42 ns before routing | +0.07 ns | second full pass, placement |
| utilization | 52% at placement start | 52.71% (utilization check after global placement) | second full pass, own checks |
| block processing | at most 4,864 core cycles a block | 4,303 cycles | second-pass sign-off, bench test=workload |
| loop update | at most 32 cycles from state read to NCO words written | 29 cycles | second-pass sign-off, bench test=workload |
| size | about 31,000 cells (estimate), NUM_LANES 3 to 5 | 47,402 logic cells at NUM_LANES = 3 | second full pass, placement |
| scan | six chains balanced within 5% | six chains of 1,470 to 1,471 flops; the shift simulation passes on the final netlist | second full pass, own checks |
| memory BIST | March C- on all eight SRAMs | passes on the RTL and both netlists (bench, gatesim) | second-pass sign-off |
| bench quality | coverage 90%, mutants 26 of 30 and 14 of 20 | coverage and mutants pass; survivors 7 and 22 (open items) | second-pass sign-off |
| power and IR drop | static drop at most 2% per rail at 1.25 times the workload | power and ir pass; worst drop VDD 4.74 mV (0.40%), VSS 0.27%, fed at the six supply pads | second-pass sign-off |
| current density | under 70% of the DC limit at 1.25 times the workload | not judged: the own check cannot map 774,642 of the solver's 1,989,970 segments to supply shapes and fails; over the segments it maps, the worst is 38.1% (VDD Metal1) | second-pass own checks |
| antenna | no violation | 1 net (ratio 290 against 200) | second-pass sign-off |
| DRC and density | clean; every 800 um window at least 25% per metal | Metal2 21.06% and Metal3 22.22% in the window that holds the keep-out; 15 nofill corners off grid (open items); the deck also lists 931 pad exits under the recommended 7 um, which sign-off does not count | second-pass sign-off, drc |
| LVS and routing | clean on the final GDS | LVS passes (SRAMs, pads and bond pads as black boxes); routing passes every item but the ports' top layer (open items) | second-pass sign-off |
| keep-out | no Metal1 to Metal5 in the process monitor's keep-out | no shape | second full pass, keep-out check |
| decap | in all free row space, at least 4% of placed cell area | 86.72% of placed cell area | second full pass, own checks |
| spare cells | about 2% of instances, a cluster within 150 um of every core point | 2.12%, every cell site within 134.4 um (points inside SRAMs up to 218 um) | second full pass, own checks |
| router | no violation after detailed routing | 0 after the tenth pass, 0 after the antenna round | second full pass, detailed route |

The runs are recorded in `runs/`, and `runs/index.rst` has the table of flow runs.

## RTL freeze

The RTL is frozen at commit 6ba85e4. The outline follows from its measured area at placement
start: core 1,753.92 x 1,753.92 um, die 2,479.68 x 2,479.68 um (die_area_um2 6,148,813), 51.3%
utilization of the core less the keep-out. A later RTL change needs a reason from a report, a
review finding or a failing test.

| commit | change | reason |
|---|---|---|
| 12fa486 | measurement unit: the epoch target's borrow is a direct compare and the decrement runs beside it (proven equivalent) | setup -2.03 ns at `target_block` in the sign-off run on the first trial layout, a 60-level path |
| e676bf0 | memory BIST: every collar has its own March C- sequencer and clock gate beside its SRAM, started by its own run level; only run, done and fail cross the die, registered at both ends | second-pass sign-off: setup -3.93 ns at the state B collar behind one clock gate whose tree spanned the die, and flat synthesis had merged the collars' equal `expect_value` registers into one; findings B1 to B7 of the BIST clocking review |

## Open items

- Timing (second-pass sign-off): setup -3.93 ns from `u_core.u_mbist.u_collar_state_b`'s
  `expect_value` to its `fail` flag, with 0.45 to 0.56 pF clock wires in the BIST gated tree
  and a 484 fF data net; hold -1.13 ns (slow) on BIST collar scan inputs; removal -0.41 ns from
  the core reset synchronizer to the state B collar; shift hold -2.96 ns from `scan_in[3]` into
  lane 0. The BIST collars' registers and their gated tree span the die; they need placing by
  their SRAMs, and the routed design needs its repair.
- Route repair: the stage's incremental routing in a new session fails (82 DRT-1010 diagonal
  wires at SRAM pins on the first try, 728,212 violations after the first pass on the second),
  while the same routed database read into a new session, with the incremental global route
  opened and closed, or with the decap taken out and put back, routed with no violation at 10%
  of the first pass. `ROUTE_REPAIR=0` is the default until it works.
- The flow's routed-stage timing read wire capacitance as zero until commit bcc3c4d (the
  parasitics are now written out and read back). With that fix the final database reads setup
  -2.88 ns and hold -0.91 ns at the fast corner, against sign-off's -3.93 and -0.77 ns; sign-off
  also gives the vias resistance, which the flow does not.
- Electrical (sign-off): 280 pins over slew and 120 over capacitance at the slow corner; the
  worst are the scan-out pad input (4.95 ns) and the state port A read register (581 fF).
- Clocks: clock-pin slew 1,136 ps at 9 registers of state port A's read data (typical corner).
- Antenna: one net over the rule (ratio 290 against 200) after the flow's one diode round.
- DRC: the 800 um window at (1200, 1200) um holds the metal-free keep-out (19% of the window) and
  has 21.06% Metal2 and 22.22% Metal3 against 25%, so the fill beside the keep-out must be
  denser; 931 pad exits are shorter than the recommended 7 um (Pad.fR); the keep-out's nofill
  corners at 1,766.016 um are off the 5 nm grid (15 items). Sign-off counts the density and
  grid items; the pad exits are a recommendation that it does not count.
- Current density: the project's check cannot map 774,642 of the solver's 1,989,970 segments
  (682,773 of them diagonal links, up to 88.6 um long) to supply shapes of the final database,
  so it fails; it was written against test cases of orthogonal wiring. Over the segments it
  maps, the worst is 38.1% of the DC limit (VDD, Metal1).
- The routing check reads the 46 signal ports on the bond pads' TopMetal2 as signals above
  Metal5. A padded die needs its ports there; the limit's top layer is meant for routing, so that
  item stays pending with this reason.
- Two mutants survive in the draw over all modules (an unused SRAM read enable, the CORDIC's done
  flag without its reset); no pin-level test can catch them.
- The spare-cell target read literally (every core point) cannot be met beside the beacon SRAM in
  the south-east corner; the check judges every point where a cell can sit.
- The SRAM clock taps are now kept within 250 um of the SRAM's clock pin; where no early tree net
  lies in reach, the SRAM leads its registers by less than the plan's 0.5 ns (stateA 0.09 ns,
  scheduler 0.16, stateB 0.26, meas 0.32).

Every failing sign-off check has its row in `signoff/pending`. The record of this pass is
`runs/2026-12-21-second-full-pass.rst`.

## Building and testing

The project needs these tools on the path: `signoff` (the project's sign-off command; only its
SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, and Python 3 with numpy and pytest. The PDK is
IHP SG13G2 in `$PDK_ROOT/ihp-sg13g2`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, `signoff run signoff/doris.toml --only lock,design,bench,mutants,coverage`
(coverage of lines and branches is part of it), the bad-input cases of the project's own checks,
the flow through global placement with the floorplan and scan check, and `signoff run --early` on
the stitched placement.

| target | what it does |
|---|---|
| `make place` | synthesis to detailed placement, with the timing report and picture |
| `make backend` | clock trees, spares, global route, decap, detailed route, route repair, fill, final views, GDS and the keep-out check |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/doris.toml` in full, the project's own checks and the netlist tests |
| `make own_checks` | four-state reset simulation, current density, decap share, spare cells, utilization |
| `make netlist_tests` | memory BIST (fault-free and with a stuck bit in each SRAM) and scan shift through the six chains, simulated from the pins on the final netlist |

Each synthesis and placement stage is redone when the content of its inputs changes; the
back-end stages follow their inputs' dates. The back-end stages run on eight threads and detailed
routing on twelve, and results repeat at those counts. `ROUTE_REPAIR=0`, the default for now,
fills the routed database without the route repair (`ROUTE_REPAIR=1` runs it), and
`ROUTE_ITERATIONS` bounds the router's passes for a quick trial layout.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `doris_chip`, core `doris_core` |
| tb/ | the self-checking top-level testbench and its vectors, and the BIST bench that watches the memories and the BIST controller from inside (an extra bench of the coverage and mutants checks) |
| model/ | the bit-exact reference model and the vector generator |
| constraints/ | SDC by mode: func, shift, bist |
| flow/ | ORFS synthesis settings and the project's Tcl stages |
| scripts/checks/ | the project's own checks for what sign-off does not measure |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface and review table |
| runs/ | the run table and a record of each run that decided something |
