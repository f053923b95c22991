Release 2.0 rerun: revision B with the measurement mends, clock leaves split at global route
==========================================================================================

The release 2.0 run (``2026-12-24-release-2.0.rst``) ended SIGNOFF FAIL on clock-pin slew (five
pins, 371.5 ps) and DRC (two NW.b1 markers), and its netlist BIST test failed. This rerun takes
the same RTL (a1bc053, unchanged since) with three flow and test changes, on a fresh clone beside
the project with its build folder linked to an empty folder under /var/cache.

This run is release 2.0 (tag ``release-2.0``). Its full sign-off ran in the following session on
the same build folder and ended SIGNOFF OPEN, with only the ``tool:`` row open (Full sign-off,
below).

Causes and changes
------------------

* NW.b1. The SRAMs carry NWell up to their east and west edges over most of their height, and a
  cell's NWell reaches up to 0.30 um past its side (0.24 um for most cells, 0.30 um for
  sg13g2_slgcp_1). Rows stopped 2.0 um short of an SRAM, so a clock gate beside the east edge of
  sbuf a0 and b0 (x 1007.39 um) left 1.75 um of PWell where the rule asks 1.8 um; both markers
  stood at x 1008.26 um, half way across that gap, and within the SRAMs' NWell strips in y. Rows
  now stop 2.4 um short in x (``flow/floorplan.tcl``, commit eef5e02).
* Clock-pin slew. The tree stage sizes leaf buffers on the placement estimate, which draws wires
  straight across the SRAMs. On the global route's parasitics the same kind of leaf reads far
  over the bar. The global route stage now sizes each clock driver whose register pins read over
  0.18 ns at the slow corner a step at a time up to sg13g2_buf_16, and splits the pins that stay
  over, grouped within 60 um, to a sg13g2_buf_8 of their own (``flow/clock_leaves.tcl``, commits
  4edb23a, 9f518f2 and ddd0ad9).
* Netlist BIST. The kit's flop models change Q in the same time step as their clock edge. With
  revision B's clock gates and delay cells, a register a few clock cells deeper than its driver
  takes the driver's new value at the same edge in Icarus. On this run's clock-tree netlist, six
  registers updated an edge early against a run with 0.1 ns from clock to Q, among them
  ``u_collar_meas.run_last`` (cycle 10, clocked 19 cells from the pad against 12 for its data)
  and the five ``done_sync`` stages of the BIST controller. The test now copies the kit's flop and
  latch models at run time with 0.1 ns from clock to Q (commit d33021c). The failing netlist of
  the release 2.0 run was not kept, so the race is the likely cause of its failure, not a proven
  one.

Flow
----

``make place`` started at 03:36 UTC on commit 3b502ae; the floorplan change was pulled before the
floorplan stage ran, and ``make gds ROUTE_REPAIR=repair`` at 03:46 redid the floorplan and
placement stages, whose content stamps had been taken before the pull. The global route stage
stopped twice in the new step (an instance looked up by its escaped name, then EST-0104 from
insert_buffer inside the incremental route) and ran to the end from 05:16 on commit ddd0ad9. No
stage before it changed with those fixes.

===================  ======================================================================
Stage                Result
===================  ======================================================================
placement            51.7% of the core less the keep-out; 47,603 logic cells; setup +0.30 ns
                     (path delay group)
clock tree           core_clk balanced to 3.74 ns (95th percentile), 996 delay cells, 8 tree
                     buffers fed from their own side of an sram; leaves 1,533 sg13g2_buf_2,
                     154 sg13g2_buf_4 and 8 sg13g2_buf_8
global route         no overflow; clock leaves: 11 drivers sized (4 to buf_4, 2 to buf_8, 5
                     to buf_16), 3 nets split, worst register clock-pin slew 0.381 ns before
                     and 0.179 ns after (slow corner); after the repair sessions func setup
                     -0.06 ns and hold -0.01 ns (the sessions' own estimate)
detailed route       0 markers after 12 passes (05:53 to 07:03 UTC); the antenna round's diodes
                     for 34 nets routed to 0 markers (database written 07:28)
===================  ======================================================================

Routed, with the route repair's extraction of ``5_3_route.odb``::

    5_3_route func: setup WNS -0.176 ns, TNS -0.19 ns, 2 endpoints (slow); hold WNS 0.002 ns,
    0 endpoints (fast), 0.119 ns, 0 endpoints (slow)
    clock_leaf_repair: 0.182 ns at u_core.u_state_port_a.lane_load_data[25]$_DFF_PN0_/CLK
    routed: 0 register clock pins over 0.200 ns (slow)

The worst register clock pin read 0.182 ns at the slow corner once routed and extracted, against
0.558 ns in the release 2.0 run.

Route repair
------------

The shift round (07:30 to 08:24 UTC) took shift hold from 0.00 to +0.05 ns on its estimate with
11 hold buffers and 13 repair buffers in 87 nets, and routed its 112 touched nets to 0 markers
(1,789, 1,346 and 1,345 markers in the first three passes, mostly Metal1 spacing beside the
re-inserted decap, then 13, 1 and 0); two diode rounds (17 diodes, then 2) left no antenna. The
func round started at 08:25 and read func setup -0.18 ns before its sizing and +0.06 ns after,
with hold +0.05 ns, for 8 touched nets.
The func round routed its 8 nets to 0 markers and left no antenna. Fill, the final views and the
GDS followed (``6_final.odb`` at 08:48, the GDS at 08:59 UTC), and the keep-out check passed, as
did its failure on the copy with a Metal3 box. The final stage read::

    worst slack max 0.06
    worst slack min 0.03

Own checks and netlist tests
----------------------------

On ``6_final`` of this run, each by hand from the checkout with the commands that ``make
own_checks`` and ``make netlist_tests`` give::

    PASS decap_share: 84,546 decap cells, 1,008,505 um2 over 1,151,930 um2 of placed standard
         cells = 87.55% (floor 4.0%)
    PASS spare_cells: 96 clusters, 1,440 spare cells of 69,587 cells = 2.07%, 0 used; farthest
         point (1063, 363) is 126.7 um from cluster x3y0 (reach 150 um)
    PASS signal_layers: 68,671 of 68,717 signal and clock nets routed with 509,624 vias; 0 shapes
         on TopVia1, TopMetal1, TopVia2, TopMetal2; 46 port pins above Metal5 on bond pads
    PASS utilization: ... = 53.11% (window 50.0 to 54.0%)
    PASS reset_xcheck: RTL and netlist in func and test mode, 2054 control output samples after
         reset, none X or Z
    PASS scan_shift: 6 chains, 8984 flops, every pattern arrived intact after exactly its chain
         length
    netlist_bist: fault-free run on 8 SRAMs: bist_done after 5141 cycles, bist_fail low
         throughout, STATUS 00000020
    PASS netlist_bist: 6_final.v, 8 SRAMs pass March C- in 5141 cycles, and 8 of 8 stuck-bit runs
         raise bist_fail

The current density check was not run, because it reads the sign-off's IR data. No cell stands
nearer than 2.4 um to an SRAM's east or west edge in the final database (the nearest is a
sg13g2_decap_8 at 2.400 um), which is what the NW.b1 change asks; the drc check itself has not
run on this GDS.

The netlist BIST test as it stood before d33021c, with the kit's zero-delay models, also passes
on this run's final netlist (5,140 cycles, STATUS 00000020). So the race that the Q delay removes
did not upset this tree, and the release 2.0 run's failure stays without a proven cause.

Sign-off, in part
-----------------

The full sign-off takes about 90 minutes, most of it drc, and did not fit the session after the
flow. ``signoff run signoff/doris.toml --only clocks,slack,electrical,antenna --out
build/signoff_quick -j 8`` ran on the final database from 09:01 UTC::

    PASS  antenna      1 of 1 items passed, 105 s
    PASS  electrical   28 of 28 items passed, 262 s
    PASS  slack        60 of 60 items passed, 263 s
    PASS  clocks       21 of 21 items passed, 466 s
    figures: period_ns=8.333 setup_slack_ns=0.059072 hold_slack_ns=0.027391
    SIGNOFF PARTIAL doris (not signed off): 4 passed; not run: lock, design, bench, ...

    slew/func/typ_1p20V_25C: 135.5 ps (at most 150), u_core.u_state_port_a.read_data[17]$_DFF_PN0_/CLK;
    0 of 8986 pins over
    port_skew/shift/slow_1p08V_125C/core_clk: 0.91234 ns (at most 1.2)

=========================  ===========================  ===========================
Figure                     Release 2.0 run              Release 2.0 rerun
=========================  ===========================  ===========================
clock-pin slew (typical)   371.5 ps, 5 pins over        135.5 ps, 0 pins over
setup, func and bist (ns)  +0.059                       +0.059
setup, shift (ns)          +0.848                       +0.411
hold (ns)                  +0.054                       +0.027 (fast corner)
NW.b1 markers              2                            drc not run
netlist BIST               fails                        passes, 8 of 8 stuck bits
=========================  ===========================  ===========================

A second partial run, ``--only power,ir --out build/signoff_power -j 6`` from 09:10 UTC, passed
power (``PASS  power        5 of 5 items passed, 463 s``); its ir check had not ended when this
record was written, so neither its figures nor the power figure are recorded here.

The hold slack of +0.027 ns at the fast corner is half the release 2.0 run's.

Full sign-off (release 2.0)
---------------------------

In the next session the same checkout was moved on with ``git pull`` to 3bf4f5f, whose flow,
constraint and RTL files are those of the run (the content stamps of every synthesis and
placement stage were unchanged, and ``make -n`` listed no back-end stage but the keep-out
checks). ``make signoff ROUTE_REPAIR=repair SIGNOFF="signoff run signoff/doris.toml --record"``
then ran from 09:45 UTC: the keep-out check and its failure on the bad copy, the full sign-off
(``-j 12``, ended 12:06 UTC, drc alone 7,109 s), the own checks, the netlist tests and the power
breakdown. Nothing of the flow was rebuilt. The sign-off's summary::

    PASS  drc          3 of 3 items passed, 7109 s
    PASS  lvs          22 of 22 items passed, 3114 s
    OPEN  routing      5 of 6 items passed, 2054 s
            fail top_layer: 46 nets above Metal5: adc_clk on TopMetal2 at 105.000 381.000 um, ...
    PASS  ir           2 of 2 items passed, 1756 s
    PASS  power        5 of 5 items passed, 1222 s
    PASS  gatesim      22 of 22 items passed, 1108 s
    PASS  mutants      2 of 2 items passed, 1320 s
    PASS  coverage     3 of 3 items passed, 438 s
    figures: ... power_mw=34.026 period_ns=8.333 setup_slack_ns=0.059072 hold_slack_ns=0.027391
    SIGNOFF OPEN doris (not signed off): 29 passed; open: routing; not applicable: frozen,
    rebuilt, levels, record

The one open item is ``routing.top_layer``, the ``tool:`` row, tried again with signoff 1.6d: the
same 46 port nets on the bond pads' TopMetal2. Figures from the report:

=========================  ==================================================================
Item                       Result
=========================  ==================================================================
setup, func and bist       +0.059 ns (slow), ``scan_in[1]`` to a front end B phase register's
                           scan data pin
shift                      recovery +0.411 ns (slow, ``rst_n`` to a BIST collar register),
                           setup +1.016 ns
hold                       +0.027 ns (fast, func, shift and bist), a lane register to the
                           scheduler's ``walk_beacon[0]`` scan data pin
clock-pin slew             135.5 ps at the typical corner, 0 of 8,986 pins over
port skew                  shift core_clk 0.912 ns (bar 1.2); func spi_sclk 0.642 ns (bar 3),
                           adc_clk 0.046 ns (bar 0.625)
power                      34.026 mW on the workload (typical corner): clock 10.79, registers
                           16.69, logic 5.33, SRAMs 1.16, pads 0.05 mW
IR drop                    VDD 3.28 mV (0.27%), VSS 2.27 mV (0.19%), bar 1.6% at the check
drc                        passes; 931 markers inside black boxes where a bond pad meets its
                           I/O cell are not counted
lvs                        passes: 200,193 instances, 69,681 nets and 50 ports compared
coverage                   98.7% of lines, 98.2% of branches (98.6% and 98.1% by the design's
                           own bench alone)
mutants                    96.7% and 100% (93.3% and 100% by the design's own bench alone);
                           survivor 21 as before
size and placement         53,738 logic cells, 111,720 cells in the synthesized netlist; 69,587
                           placed cells
=========================  ==================================================================

``--record`` wrote the run's 18 figures to ``runs/signoff.csv``.

Own checks, netlist tests and power breakdown of ``make signoff``::

    PASS current_density: 1983737 segments of VDD, VSS, 1983737 judged, 0 unplaced; worst VSS
         Metal1 (1720.14, 876.63) to (1720.24, 876.96), 0.066 mA on 0.26 um at 1.25 times the
         workload = 25.5% of the DC limit (bar 70%)
    PASS reset_xcheck, decap_share (87.55%), spare_cells (2.07%, 126.7 um), signal_layers,
         utilization (53.11%): as in the hand runs above
    PASS netlist_bist: 6_final.v, 8 SRAMs pass March C- in 5141 cycles, and 8 of 8 stuck-bit runs
         raise bist_fail
    PASS scan_shift: 6 chains, 8984 flops, every pattern arrived intact after exactly its chain
         length
    power_breakdown: total 34.325 mW, 200193 instances, 3696 in the clock network; against
         34.026 mW: 0.88% (margin 1.0%)

By class, the breakdown reads clock buffers 10.688 mW, clock gates 0.346, registers 16.950,
combinational logic 4.000, repair buffers 0.832, hold buffers 0.236 and SRAMs 1.155 mW; by unit,
the lanes 15.298 mW and the shared clock tree 4.500 mW lead. 851 of 9,178 registers still run
free while they hold (4.259 mW), most in the register port (157), the sample buffer (140) and the
measurement unit (123).

Hand-off views
--------------

``make handoff`` then wrote every view from this run's final database into build/handoff in
226 s: the GDS, the LVS netlist, the LEF abstract, Liberty and SPEF at the slow, typical and fast
corners (each Liberty view in a session of its own), the SDC of func, shift and bist, the pad
list and the spare-cell map (96 clusters, 1,554 cells, none used). The pad list and the spare-cell
map in ``flow/handoff`` were written again from this database; before, they were those of
release 1.2's ECO database.
