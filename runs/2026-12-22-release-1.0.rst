Release 1.0: make signoff from a clean checkout of commit b7a6546
==================================================================

Release 1.0 is commit b7a6546. It was cloned into a fresh folder beside the project, its build
folder linked to an empty folder under /var/cache, and ``make signoff SIGNOFF="signoff run
signoff/doris.toml --record"`` was started at 21:18 UTC. The whole run, synthesis to the last
netlist test, took 245 minutes; make ended with status 2 because sign-off failed. Stages ran on
eight threads, detailed routing on twelve, and sign-off on twelve jobs.

The release's flow differs from the fifth pass's in two changes:

- ``flow/cts.tcl`` delays the tapped SPI clock mux input to 0.7 ns ahead of the core registers'
  target, so that the SPI registers stay within the port-skew bar in scan shift.
- ``flow/grt_repair.tcl`` takes out chains of three or more single-fanout rebuffer cells after
  setup repair in each mode, then sizes alone. On the fifth pass the bist session had left 17
  buf_2 in series (1.9 ns) on the loop update's path to ``carr_freq[8]``. Here the rounds removed
  13 cells in bist and 21 in func.

The global route stage's incremental route after ``repair_design`` stopped with ``[ERROR GRT-0116]
Global routing finished with congestion``, and ``flow/global_route.tcl`` routed every net again
with no overflow, as the fifth pass's trial had.

Sign-off
--------

::

   SIGNOFF FAIL doris (not signed off): 25 passed; failed: electrical; open: routing, slack, clocks
   FAIL  electrical  fail slew/func/slow_1p08V_125C: 1 pins over; worst pad_scan_out_0/c2p 2.64 ns (at most 2.5)
   OPEN  slack       fail setup/func/slow_1p08V_125C: -0.8211 ns, u_core.u_scheduler.free_channel[0]/Q to
                     u_core.u_state_port_b.memory_address[0]/D; 7 of 18801 endpoints miss, by 4.724 ns in all
                     fail recovery/shift/slow_1p08V_125C: -0.036201 ns, rst_n to
                     u_core.u_mbist.u_collar_meas.capture[0]/RESET_B; 17 of 8980 endpoints miss
                     fail setup/bist/slow_1p08V_125C: the same as func
   OPEN  clocks      fail slew/func/typ_1p20V_25C: 150.62 ps (at most 150),
                     u_core.g_lane[1].u_lane.u_transfer.state[0]/CLK; 2 of 9174 pins over
   OPEN  routing     fail top_layer: 46 nets above Metal5 (the ports on the bond pads; a tool: row)

drc (2,923 s, no violation), lvs, antenna, hold in every mode at every corner (worst +0.051 ns,
fast), power (46.588 mW), ir (VDD 4.19 mV, 0.35%), bench, coverage (98.7% of lines, 98.4% of
branches), mutants (93.3%; survivors 7 and 21), gatesim, equiv, crossings, grid, macros and the
rest passed. The port skew in shift, which failed the fifth pass at 1.625 ns, read 1.073 ns
against 1.2. ``runs/signoff.csv`` holds the run's figures (``--record``).

Own checks and netlist tests, same run::

   PASS reset_xcheck: RTL and netlist in func and test mode, 2054 control output samples after reset, none X or Z
   PASS current_density: 1990990 segments of VDD, VSS, 1990990 judged, 0 unplaced; worst VSS Metal1 ... = 29.3% of the DC limit (bar 70%)
   PASS decap_share: 81,889 decap cells, 975,004 um2 over 1,194,672 um2 of placed standard cells = 81.61% (floor 4.0%)
   PASS spare_cells: 96 clusters, 1,440 spare cells of 71,721 cells = 2.01%; farthest point (363, 363) is 126.8 um from cluster x0y0 (reach 150 um)
   PASS signal_layers: 69,877 of 69,923 signal and clock nets routed with 524,875 vias; 0 shapes on TopVia1, TopMetal1, TopVia2, TopMetal2
   PASS utilization: ... = 53.52% (window 50.0 to 54.0%)
   PASS netlist_bist: 6_final.v, 8 SRAMs pass March C- in 5140 cycles, and 8 of 8 stuck-bit runs raise bist_fail
   PASS scan_shift: 6 chains, 8980 flops, every pattern arrived intact after exactly its chain length

The keep-out check passed on the GDS and failed, as it must, on its copy with a Metal3 box.

Stages
------

The stage timing below was run on each saved database after the flow, with the flow's own
``flow/stage_timing.tcl`` (``make signoff`` builds the GDS and does not write these reports).

.. list-table::
   :header-rows: 1

   * - stage
     - func setup (slow)
     - shift
     - hold (fast)
   * - clock tree (4_1_cts)
     - +0.077 ns
     - setup +0.112 ns
     - +0.050 ns
   * - spare cells (4_2_spares)
     - +0.016 ns
     - setup +0.112 ns
     - +0.036 ns
   * - global route (5_1_grt)
     - -0.086 ns, 11 endpoints
     - hold -0.087 ns, 13 endpoints
     - +0.007 ns (func)
   * - detailed route (5_3_route, extracted)
     - -0.992 ns, 95 endpoints
     - setup -1.225 ns
     - -0.049 ns, 9 endpoints
   * - route repair, shift round
     - -1.075 ns
     - setup -1.229 ns, 141 endpoints
     - +0.020 ns; -0.053 ns at the slow corner
   * - route repair, func round
     - +0.004 ns
     - setup -1.073 ns, 106 endpoints
     - +0.050 ns
   * - eco, func round
     - -0.816 ns, 7 endpoints
     - setup -1.075 ns
     - +0.053 ns
   * - eco, shift round; final
     - -0.821 ns, 7 endpoints
     - setup -0.036 ns, 17 endpoints
     - +0.051 ns

Times: synthesis to detailed placement 6 minutes, the tree stage 4, spares 1, global route with
its three rounds 19, decap 2, detailed route 38 (0 violations after the first passes, 5 antenna
nets after one diode round), the route repair's shift round 62 (23, 5, 1 and 0 antenna nets over
its diode rounds) and func round 26, the eco rounds 13 and 12, fill, final views and GDS 7,
sign-off 49 minutes (drc 2,923 s) and the own checks and netlist tests 7.

Causes of the misses
--------------------

The func and bist miss is new in this pass. The route repair's func round left +0.004 ns; the
eco's func round then ran ``repair_design``, which found one fanout violation and split the net
with a ``sg13g2_buf_1`` (``fanout24833``). The net had eight loads and an antenna diode, and
OpenROAD counts the diode toward the fanout limit of 8, where sign-off counts diodes as
capacitance and not as fanout. Once routed the new buffer drove 269 fF, at 1.69 ns of slew and
1.44 ns of delay::

     8    0.269    1.691    1.444   11.903 ^ fanout24833/X (sg13g2_buf_1)
     1    0.009    0.306    0.406   12.308 v _177556_/Y (sg13g2_o21ai_1)
                                    -0.821   slack (VIOLATED)

The round had timed the buffer's net on the placement estimate, and the eco's shift round, the
last, does not time the functional paths.

The shift recovery miss is on the reset bypass in test mode (``rst_n`` through a dozen buffers and
gates to the meas collar's resets, bounded at 8 ns). The eco's shift round sized those drivers
to +0.043 ns in its session, and its reroute took 0.08 ns of that back.

The clock-pin slew miss is 0.6 ps on one lane 1 leaf net (a buf_8 driving seven loads over
166 fF of wire). The flow times the slow and fast corners, and the bar is at the typical one; at
the slow corner the pin read 212 ps.

The electrical miss is at the core side of the ``scan_out[0]`` pad: a buf_8 drives 0.71 pF of
wire to ``pad_scan_out_0/c2p``. The flow's driver sizing (``size_up_drivers``) skipped every pin
of the pad cells, to leave the pads' own bond-side pins alone, and so never saw c2p.

Flow against sign-off
---------------------

``scripts/records/correlation.py`` on the final database's stage timing and the sign-off
report::

   =====  =============  =========  =============  ====================
   mode   check, corner  flow (ns)  sign-off (ns)  flow - sign-off (ns)
   =====  =============  =========  =============  ====================
   func   setup slow     -0.821     -0.821         +0.000
   func   hold slow      +0.065     +0.065         -0.000
   func   hold fast      +0.051     +0.051         +0.000
   shift  setup slow     -0.036     -0.036         +0.000
   shift  hold slow      +0.065     +0.065         -0.000
   shift  hold fast      +0.051     +0.051         +0.000
   bist   setup slow     -0.821     -0.821         +0.000
   bist   hold slow      +0.065     +0.065         -0.000
   bist   hold fast      +0.051     +0.051         +0.000
   =====  =============  =========  =============  ====================

The typical corner is timed by sign-off alone (func setup +2.003 ns, hold +0.093 ns).

Hand-off views
--------------

``make handoff`` in the release checkout rebuilt every view from this run's database in 105 s.
The pad list is unchanged, and the committed spare-cell map was regenerated from it (149 rows
moved). The fixes that follow the release were tried on a copy of its database only (record
"Final sizing rounds on the release database"); the release itself carries the misses above.
