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
