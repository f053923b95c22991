First full pass to GDS
======================

The RTL keeps each BIST collar's registers per collar, the state block is flush with the north
core edge, and the channels' blockages become soft after global placement. The design then went
through every stage of the flow in one run of `make`, eight threads, from synthesis to the GDS.

Placement
---------

::

   global_place: 6 channel blockages made soft
   utilization at placement start: 51.3% of the core less the keep-out
   logic cells (buffers, inverters and ties aside): 47404
   buffers, inverters and ties: 13709
   worst slack max 0.15
   tns max 0.00

.. image:: figures/place_first_full_pass.png
   :width: 500

The collar fail flag that missed by 0.30 ns before now has slack, and every core_clk endpoint
meets at placement (+0.15 ns is the worst slack of any group). The floorplan check passed every
item: six chains of 1,470 and 1,471 flops (8,824 scan flops), keep-out free of cells and metal,
pads and macros as planned. The state and sample channels now hold their capture registers.
By the utilization script, the globally placed design (cells 1,016,147 um2 and macros
540,499 um2) is 52.71% of the core less the keep-out.

Clock trees and spares
----------------------

53 clock gate and mux outputs were buffered and 528 delay cells balance the trees. Latencies at
the slow corner after the functional repair:

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - min
     - 5th percentile
     - median
     - 95th percentile
     - max (ns)
   * - core_clk
     - 7,181
     - 2.86
     - 3.17
     - 3.26
     - 3.45
     - 3.56
   * - adc_clk
     - 1,395
     - 2.14
     - 2.27
     - 2.31
     - 2.34
     - 2.37
   * - spi_sclk
     - 250
     - 2.00
     - 2.00
     - 2.08
     - 2.12
     - 2.12

Every SRAM clock pin leads the median core_clk register by 0.52 to 0.67 ns (meas 0.55, sbufA0
0.58, sbufA1 0.61, sbufB0 0.66, sbufB1 0.53, beacon 0.52, stateA and stateB 0.67). SRAM input
hold at the slow and fast corners:

.. list-table::
   :header-rows: 1

   * - SRAM
     - hold slow (ns)
     - hold fast (ns)
   * - meas
     - 0.188
     - 0.053
   * - sbufA0
     - 0.143
     - 0.062
   * - sbufA1
     - 0.112
     - 0.057
   * - sbufB0
     - 0.252
     - 0.065
   * - sbufB1
     - 0.138
     - 0.070
   * - beacon
     - 0.215
     - 0.051
   * - stateA
     - 0.370
     - 0.053
   * - stateB
     - 0.334
     - 0.060

676 hold buffers in all, 109 of them in the channels: state channel 40, sample columns 29 and 37,
sample channel 1 and 2, meas to sample block 0.

Spares: 96 clusters on a 175.4 um grid, 1,056 spare cells and 384 ties, 2.14% of the
instances. The spare-cell check passed::

   PASS spare_cells: 96 clusters, 1,440 spare cells of 67,169 cells = 2.14%; farthest point
   (363, 363) is 126.8 um from cluster x0y0 (reach 150 um); inside srams up to 217.0 um

Timing by mode after the spares (placement parasitics)::

   4_2_spares func:  setup WNS 0.067 ns, 0 endpoints (slow); hold WNS 0.035 ns (fast), 0.112 ns (slow)
   4_2_spares bist:  setup WNS 0.067 ns, 0 endpoints (slow); hold WNS 0.035 ns (fast), 0.112 ns (slow)
   4_2_spares shift: setup WNS -0.029 ns, TNS -0.74 ns, 49 endpoints (slow); hold WNS 0.035 ns (fast)

The shift misses are the rst_n reset bypass into the front-end B input registers' reset pins
(8 ns bound). ``spi_miso`` in shift, now timed against the falling edge, has 17 ns of slack.

Global route
------------

No overflow on the first try, with adjustments of 0.3, 0.2 and 0.1::

   Metal2          638341        174861           27.39%             0 /  0 /  0
   Metal3          918329        261511           28.48%             0 /  0 /  0
   Metal4          835520         72391            8.66%             0 /  0 /  0
   Metal5         1043779         75347            7.22%             0 /  0 /  0
   Total          3435969        584110           17.00%             0 /  0 /  0

On the global-route estimate, setup read -1.57 ns (136 endpoints) and hold -0.68 ns (266
endpoints, mostly scan inputs), against +0.067 and +0.035 ns at placement. Setup repair took
10 minutes to -1.08 ns (10 endpoints, all the measurement unit's epoch target block, a 60-level
path from ``block_offset`` through two subtractions). Hold repair stalled at iteration 160 with
-0.44 ns and was stopped. The stage now repairs only slew and capacitance, and setup and hold
are repaired after detailed routing on extracted parasitics.

Detailed routing, first attempt
-------------------------------

Decap filled the free rows before routing (83,561 cells, 2.85 nF by the tool's count)::

   PASS decap_share: 83,561 decap cells, 993,126 um2 over 1,140,840 um2 of placed standard cells = 87.05% (floor 4.0%)

On eight threads the router's first pass took 32 minutes and left 35,312 violations, most of them
on Metal2::

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0   8032      0    463      0    117      0    143
   Recheck            104      0   5064      0   2666      0    629      0    445
   Short                0    138  12679    115   4145      8    267      5    265

The second pass stood at 26,104 after 16 minutes, at 60%, and the run was stopped. The global
route had left 73% of Metal2 unused, so its reserve (0.3 on Metal2, 0.2 on Metal3, 0.1 above)
let it put too much of the wiring on the layer that carries the pin access. The next attempt
reserves 0.65, 0.5 and 0.15, routes on twelve threads and bounds the router at 20 passes.

Clock net across the meas SRAM
------------------------------

The worst hold paths on the global-route estimate (-0.69 ns at the fast corner, scan inputs in
the measurement unit and the sample buffer) have one cause. The leaf-level buffer
``clkbuf_6_0__f_core_clk_core_regs`` was legalized to (1409.8, 831.6) um, above the meas SRAM,
while all six of its loads sit below it at y 661 to 730 um. Its net cannot cross the macro, and
the global route took it round the sample block, over 1 mm, so the registers behind it are
clocked about 0.86 ns late. The tree needs its buffers kept on the same side of a macro as their
loads; that is not done yet.

Detailed routing, second attempt
--------------------------------

With 0.65, 0.5 and 0.15 the global route needed 55 extra iterations and then had no overflow::

   Metal2          314326        115148           36.63%             0 /  0 /  0
   Metal3          573279        212296           37.03%             0 /  0 /  0
   Metal4          774215        151014           19.51%             0 /  0 /  0
   Metal5          973508        173564           17.83%             0 /  0 /  0
   Total          2635328        652022           24.74%             0 /  0 /  0

Metal2 demand fell from 174,861 to 115,148 and Metal4 and Metal5 took the rest. On the
global-route estimate timing read worse than before (setup -2.69 ns, hold -1.90 ns at the fast
corner, 534 endpoints), because the clock net across the meas SRAM now takes a still longer way
round. On twelve threads the router's first pass took 17 minutes and left 22,511 violations,
against 35,312 in 32 minutes before. The second pass was stopped at 10% so that a layout could
reach the GDS and the full sign-off within this run: the layout below comes from the first pass
alone (``ROUTE_ITERATIONS=1 ANTENNA_ROUNDS=0 make detail_route``, then ``ROUTE_REPAIR=0 make fill
final gds``), and it is as dirty as that pass left it.

The second pass left 5,474 violations, nearly all on Metal2, and check_antennas found 13 nets::

   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing     2681     43     57     21
   Recheck              0      1      0      0
   Short             1966    206    218    281

Fill, final views and GDS
-------------------------

Fill placed 47,660 filler cells. The final stage wrote the database, DEF, netlist and scan-chain
list. The GDS carries the kit's seal ring, the stage's own Activ and GatPoly fill tiles (38.0% and
19.7% of the die by gds.py's count) and the kit's metal fill, with no fill in the keep-out.

.. image:: figures/final_first_full_pass.png
   :width: 500

The keep-out check fails on this GDS::

   FAIL keepout: 4 shapes in the keep-out (1766.016,1766.016;2116.8,2116.8): Metal4 (50/0) 2, Metal5 (67/0) 2

All four shapes sit at the keep-out's south-west corner and reach at most 0.05 um into it: a Metal4
wire end and a Via4 at (1765.8, 1766.4), and a Metal5 wire whose end reaches 1766.02. The
routing obstructions end exactly on the keep-out's edge, so the router's wire ends and via
enclosures may cross it. The obstructions need a margin of a few microns beyond the keep-out.

Own checks on the final netlist and database
--------------------------------------------

::

   PASS scan_shift: 6 chains, 8824 flops, every pattern arrived intact after exactly its chain length
   PASS reset_xcheck: RTL and netlist in func and test mode, 2054 control output samples after reset, none X or Z
   PASS decap_share: 83,456 decap cells, 992,212 um2 over 1,144,485 um2 of placed standard cells = 86.70% (floor 4.0%)
   PASS spare_cells: 96 clusters, 1,440 spare cells of 67,711 cells = 2.13%; farthest point (363, 363) is 126.8 um from cluster x0y0 (reach 150 um); inside srams up to 217.0 um
   PASS utilization: cells 1,016,147 um2 and macros 540,499 um2 over 2,953,186 um2 of core less keep-out = 52.71% (window 50.0 to 54.0%)

The spare-cell check judges the points where a cell can sit. Read literally, "one cluster within
150 um of any core point" cannot be met: the beacon SRAM fills the core's south-east corner, and
its far corner is more than 190 um from the nearest row. Points inside the SRAMs are up to
217 um from a cluster.

Sign-off on the trial GDS
-------------------------

``signoff run signoff/doris.toml --out build/signoff -j 14 --record`` on that GDS. Results as the
command printed them, in the order it finished them::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        14 of 14 items passed (the runs took 41 s in all)
   PASS  placement    3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed (latches that are listed: 2)
   FAIL  antenna      0 of 1 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  grid         10 of 11 items passed
   PASS  crossings    13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   10 of 28 items passed
   FAIL  slack        41 of 60 items passed
   PASS  corners      15 of 15 items passed
   PASS  macros       15 of 15 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   FAIL  clocks       16 of 21 items passed
   FAIL  sdc          28 of 34 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   FAIL  power        4 of 5 items passed
   ERROR ir           0 of 1 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  lvs          21 of 22 items passed (shorts: 629)
   FAIL  routing      3 of 13 items passed

What each failure says, and its cause:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - check
     - figure
     - cause
   * - antenna
     - 13 nets, partial ratios up to 595 against 200
     - the trial layout ran no antenna round after routing
   * - grid
     - 2,304 supply pins on no net, all on spare cells and their clock buffers
     - global_connect in the spares stage found no supply rule; the stage now gives the rules
   * - electrical
     - 297 pins over slew and 149 over capacitance at the slow corner; worst meas A_DIN[17]
       2.81 ns against 0.595, fe_freq_b[11] 655 fF against 300
     - no repair after routing (ROUTE_REPAIR=0), and detours round the SRAMs
   * - slack
     - setup -2.03 ns (278 endpoints), hold -1.81 ns slow and -1.27 ns fast, removal -0.96 ns,
       shift recovery -1.30 ns (2,415 endpoints)
     - setup: the measurement unit's epoch target block (``block_offset`` through two
       subtractions, 60 levels); hold: the clock leaf buffer across the meas SRAM; removal: the
       TRACK_RESET tree (``track_hold_n``); recovery: the rst_n bypass in shift, 8 ns bound
   * - clocks
     - clock-pin slew 1,168 ps at 13 BIST collar capture flops; shift port skew 1.53 ns
     - unrepaired routes of the trial layout
   * - sdc
     - ADC, SPI and scan port delays read [3.87, 10.86] ns and so on against the pin edge
     - the SDC counts port delays from the mean register arrival (``at_mean_arrival``), but
       the limits judge these ports against the clock edge at the pin
   * - lvs
     - 629 shorts, among them VDD with VSS at a decap cell; every other item passes (opens,
       ports, devices), with the SRAMs, pads and bond pads as black boxes
     - the router's shorts after two passes (2,671 on Metal2 to Metal5 by its own count)
   * - routing
     - router markers (Metal2 spacing 2,443, Metal2 shorts 1,821, Metal3 to Metal5 spacing 100 and
       shorts 690), 1,696 traced shorts, and 46 signal ports above Metal5
     - the two router passes of the trial layout; the ports are the bond pads' TopMetal2
       shapes, which every padded die has, while the limit's top layer for signals also reads
       ports
   * - power, ir
     - the workload's adc_clk runs at 20.21 ns against 20.833 ns
     - the workload run now also squeezes ADC edges for its early-block checks, which moves
       the average period; the drop is not computed without the power figure

Route repair, tried on the trial layout
---------------------------------------

The route_repair stage ran once on the routed database outside the sign-off run, on six threads.
On OpenRCX parasitics it read setup -1.66 ns and hold -1.61 ns before repair, against -2.03 and
-1.81 ns in sign-off's extraction. repair_design added 38 buffers and resized 14 cells. Setup repair
resized 121 cells and ended at -1.29 ns (28 endpoints, the epoch target block); hold repair found
594 endpoints and ended at -0.92 ns after 68 buffers. The legalization after it then stopped
(DPL-0036): decap fills every free site before routing, so the new buffers have no place. The stage needs to take out the
decap cells beside the cells it adds, or all of them before the repair and insert them again
after it. It is not part of this GDS.

The current-density check had no input, since sign-off computed no currents::

   FAIL current_density: no *.current.csv in build/signoff/ir

When this record was written, sign-off's drc (with the extra rules), goals, record, levels and
faults checks had not finished, so no verdict line and no runs/signoff.csv exist for
this run.
