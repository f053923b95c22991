Second full pass to GDS
=======================

The flow state is that of commit 0f551fc: the measurement unit's shortened epoch target, tree
buffers moved to their loads' side of an SRAM, the keep-out's margin strip on Metal3 to Metal5,
removal of the setup repair's buffer chains, route repair in shift and then functional mode on
extracted parasitics, the spares' supply pins connected at the fill stage, and the project's own
metal fill on Metal2 to Metal5. ``make backend`` on eight threads (detailed routing on twelve)
went from synthesis to the routed database; an earlier start was stopped at global route
(below). The route repair failed (below), and the GDS was filled from the routed database with
``ROUTE_REPAIR=0``, which commit 80466a0 makes the default.

Placement
---------

::

   global_place: 6 channel blockages made soft
   scan stitch: 8824 scan flops, six chains of 1,470 and 1,471 flops, 2 lockup latches
   logic cells (buffers, inverters and ties aside): 47402
   buffers, inverters and ties: 14121
   worst slack max 0.07
   tns max 0.00

.. image:: figures/place_second_full_pass.png
   :width: 500

The setup repair left no buffer chains of three or more (``buffer chains: 0 rebuffer cells``).
Worst slack by group at placement: +0.07 ns overall; the rst_n reset bypass into the SPI receive
register has +1.31 ns and the front-end A sample register's 8 ns bound +0.26 ns.

Clock trees: an SRAM tapped 880 um away
---------------------------------------

The first start of this run tapped the scheduler and meas SRAMs' clock buffers on
``clknet_1_1_1_core_clk_core_regs``, whose driver stands at (1512, 1055) um, 880 and 570 um from
the two buffers: the tap rule took the nearest tree net that arrived early enough, at any
distance. The placement estimate timed that wire as harmless, but on the global-route estimate
the buffers' inputs had a slew of 3.5 ns, both SRAMs were clocked 1.7 ns late, and the stage read
setup -2.58 ns (the scheduler's host read data) and hold -1.79 ns at the fast corner (the meas
SRAM's BIST inputs). The run was stopped there. The tap is now chosen within 250 um of the SRAM's
clock pin, the earliest tap in reach where none is early enough, and the tree stage rebuilt:

::

   cts: u_core.u_measurement.u_sram.u_macro taps clknet_4_10_0_core_clk_core_regs, driver 149.7 um away, tap at 2.69 ns
   cts: u_core.u_sample_buffer.u_sbuf_a0.u_macro taps clknet_2_0_0_core_clk_core_regs, driver 143.6 um away, tap at 2.31 ns
   cts: u_core.u_sample_buffer.u_sbuf_a1.u_macro taps clknet_2_0_0_core_clk_core_regs, driver 143.1 um away, tap at 2.31 ns
   cts: u_core.u_sample_buffer.u_sbuf_b0.u_macro taps clknet_2_0_0_core_clk_core_regs, driver 233.9 um away, tap at 2.31 ns
   cts: u_core.u_sample_buffer.u_sbuf_b1.u_macro taps clock_delay_net_42621622, driver 226.5 um away, tap at 1.43 ns
   cts: u_core.u_scheduler.u_sram.u_macro taps clknet_5_21_0_core_clk_core_regs, driver 194.6 um away, tap at 2.85 ns
   cts: u_core.u_state_port_a.u_sram.u_macro taps clknet_5_10_0_core_clk_core_regs, driver 136.1 um away, tap at 2.90 ns
   cts: u_core.u_state_port_b.u_sram.u_macro taps clknet_4_5_0_core_clk_core_regs, driver 170.0 um away, tap at 2.75 ns

The cost is a smaller lead where no early net lies in reach: the scheduler SRAM now leads the
median core_clk register by 0.16 ns, stateA by 0.09, stateB by 0.26 and meas by 0.32, against
the plan's 0.5; the four sample-buffer SRAMs lead by 0.56 and 0.57 ns.

53 clock gate and mux outputs were buffered, 74 tree buffers moved to their loads' side of an
SRAM, and 435 delay cells balance the trees. Latencies at the slow corner after the functional
repair (placement parasitics):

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
     - 2.83
     - 3.13
     - 3.19
     - 3.25
     - 3.33
   * - adc_clk
     - 1,395
     - 2.64
     - 2.76
     - 2.80
     - 2.84
     - 2.85
   * - spi_sclk
     - 250
     - 1.70
     - 1.84
     - 1.88
     - 1.94
     - 1.95

SRAM input hold after the tree's repair:

.. list-table::
   :header-rows: 1

   * - SRAM
     - hold slow (ns)
     - hold fast (ns)
   * - meas
     - 0.192
     - 0.076
   * - sbufA0
     - 0.460
     - 0.269
   * - sbufA1
     - 0.510
     - 0.209
   * - sbufB0
     - 0.378
     - 0.254
   * - sbufB1
     - 0.418
     - 0.141
   * - beacon (scheduler)
     - 0.141
     - 0.054
   * - stateA
     - 0.087
     - 0.056
   * - stateB
     - 0.131
     - 0.067

630 hold buffers in all (244 in functional mode, 386 in shift mode), 179 of them in the
channels: state channel 72, sample columns 54 and 49, sample channel 1 and 3, meas to sample
block 0.

Spares: 96 clusters on a 175.4 um grid, 1,056 spare cells and 384 ties, 2.14% of 67,401 cells,
every cell site within 132.0 um of a cluster. Timing by mode after the spares (placement
parasitics)::

   4_2_spares func:  setup WNS 0.023 ns, 0 endpoints (slow); hold WNS 0.022 ns (fast), 0.087 ns (slow)
   4_2_spares bist:  setup WNS 0.023 ns, 0 endpoints (slow); hold WNS 0.022 ns (fast), 0.087 ns (slow)
   4_2_spares shift: setup WNS 0.101 ns, 0 endpoints (slow); hold WNS 0.040 ns (fast), 0.028 ns (slow)

Global route
------------

Adjustments of 0.65, 0.5 and 0.15; no overflow after the extra iterations, in 11 min 38 s::

   Metal2          314326        114945           36.57%             0 /  0 /  0
   Metal3          573230        212254           37.03%             0 /  0 /  0
   Metal4          774117        144476           18.66%             0 /  0 /  0
   Metal5          973420        165109           16.96%             0 /  0 /  0
   Total          2635093        635202           24.11%             0 /  0 /  0

Antenna repair in the stage: 163 violations, 123 diodes in two rounds, then none.

.. image:: figures/grt_congestion_second_full_pass.png
   :width: 500

.. image:: figures/grt_state_channel_second_full_pass.png
   :width: 500

Timing on the global-route estimate::

   5_1_grt func:  setup WNS -0.875 ns, TNS -39.46 ns, 118 endpoints (slow); hold WNS -0.951 ns, 423 endpoints (fast)
   5_1_grt shift: setup WNS -0.267 ns, TNS -3.09 ns, 13 endpoints (slow); hold WNS -0.008 ns, 4 endpoints (fast)

The worst setup paths are the loop update's integrators (``code_integ``, ``carr_integ``, a
ripple of some 30 NAND levels) and the scheduler's ``carr_freq_b``; the front-end B sample
register's 8 ns bound reads -0.73 ns. The clock network reads 3.8 ns here against 3.2 ns at
placement. The hold misses are scan inputs (SCD), which the flow's functional constraints leave
timed, and the BIST collars' reset pins. The stage repairs slew and capacitance only; setup and
hold were to be repaired after detailed routing on extracted parasitics, which did not work in
this pass (route repair, below).

Detailed routing
----------------

Decap filled the free rows before routing (83,639 cells in the final database). On twelve
threads the router reached no violations at its tenth pass, in 61 minutes::

   violations per pass: 21,246 / 5,422 / 5,055 / 180 / 42 / 21 / 21 / 2 / 2 / 0

   pass 0, by layer:
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0   4941      0    252      0    261      0    449
   Recheck            101      0   3637      0   2434      0   1713      0   1402
   Short                0    122   3041     62   1321     12    588     50    779

The 24 Metal2 markers that an earlier start of this flow state could not clear, all in the last
site column west of the keep-out, did not appear: the keep-out's margin strip is now on Metal3 to
Metal5 only and leaves the cells' Metal2 pin access free. check_antennas then found 20 nets; one
round of diodes and the router's passes (661 / 74 / 60 / 0 violations, 23 minutes) left one net
over the rule by the flow's count.

The flow's own timing of the routed database, as the stage reports printed it, read setup
+0.587 ns and hold -0.253 ns at the fast corner. Those figures are wrong: the stage script
extracted parasitics but the timer saw no wire capacitance (a net from the SPI chip-select pad
read 0.006 pF, pins only; 0.052 pF once the SPEF was written out and read back). With that fixed
(commit bcc3c4d) the same final database reads::

   6_final func: setup WNS -2.876 ns, TNS -57.09 ns, 94 endpoints (slow); hold WNS -0.914 ns, 323 endpoints (fast), -0.966 ns, 97 endpoints (slow)

which is near the sign-off figures below. The global-route estimate (-0.875 ns setup) was the
closer reading.

Route repair
------------

The route repair (extracted parasitics; slew, setup and then hold with a 0.06 ns margin; new
cells legalized with the rest locked; incremental global and detailed routing) was run in shift
mode and did not finish:

* first try: repair_design inserted 30 buffers in 128 nets, hold repair 22 buffers; the router
  then stopped on 82 DRT-1010 errors, "unsupported non-orthogonal wire", all at SRAM pins
  (y = 554.09 and 703.27 um at the scheduler and meas SRAMs, 1867.47 and 1998.15 um at the
  state SRAMs), on nets such as ``sram_clock_net_u_core_u_measurement_u_sram_u_macro``;
* second try, rerouting also every net whose pins changed and every net on an SRAM pin (1,544
  nets): the router's first pass reported 728,212 violations (Metal3 shorts 187,694, Metal5
  186,041, Metal2 minimum area 162,103) and the run was stopped.

Three checks of the steps one at a time, each on ``5_3_route.odb`` in a new session and each
stopped at 10% of the router's first pass with 0 violations: (A) the database routed again as
read; (B) the same after ``global_route -start_incremental`` and ``-end_incremental`` with no
edit between them; (C) the same after the decap was taken out, inserted again as the repair
does and connected. So neither reading the database, nor opening and closing the incremental
global route, nor the decap round causes the fault. A fourth check (D) ran the repair session
as committed but without rerouting the SRAM-pin nets: it stopped again on 108 DRT-1010 errors at
the same SRAM pin rows (meas, scheduler and state SRAMs), on nets whose pins the repair had not
changed. So the diagonal wires arise in the repair's own edits or the legalization around them,
and rerouting the SRAM-pin nets as well turns that stop into a failed route; neither is solved. Until that is found the GDS is filled
from the routed database (``ROUTE_REPAIR=0``, now the default).

Fill, final views and GDS
-------------------------

``ROUTE_REPAIR=0 make fill final gds``: the fill stage connected the supplies of the 1,152
dont_touch spare cells, the final netlist holds the six chains (1,470 and 1,471 flops), and the
GDS carries the seal ring, the kit's Activ and GatPoly fill (Activ 38.0%, GatPoly 19.7% of the
die) and the project's own Metal2 to Metal5 fill. The keep-out check passed, and failed as it
should on its bad-input copy with a Metal3 box in the keep-out::

   PASS keepout: no shape on Metal1 to Metal5 in the keep-out (1766.016,1766.016;2116.8,2116.8)
   FAIL keepout: 1 shapes in the keep-out (1766.016,1766.016;2116.8,2116.8): Metal3 (30/0) 1

.. image:: figures/final_second_full_pass.png
   :width: 500

Sign-off on the second GDS
--------------------------

``signoff run signoff/doris.toml --out build/signoff -j 14 --record`` (signoff 1.6d) on that
GDS. Results as the command printed them, in the order it finished them:

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  placement    3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   OPEN  antenna      0 of 1 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   10 of 28 items passed
   OPEN  slack        43 of 60 items passed
   PASS  corners      15 of 15 items passed
   FAIL  grid         11 of 12 items passed (only: nothing fails under the pending row doris:grid:pins)
   PASS  crossings    13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   OPEN  clocks       18 of 21 items passed
   FAIL  sdc          34 of 35 items passed (only: nothing fails under the pending row doris:sdc)
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  power        5 of 5 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  ir           2 of 3 items passed (only: nothing fails under the pending row doris:ir)
   OPEN  routing      5 of 6 items passed (only top_layer: the 46 signal ports on the bond pads' TopMetal2)
   FAIL  lvs          22 of 23 items passed (only: nothing fails under the pending row doris:lvs)
   FAIL  drc          3 of 10 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL doris (not signed off): 19 passed; failed: grid, ir, drc, lvs, sdc; open: routing, antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The run took 6,925 s to its last check (drc). Its figures are in ``runs/signoff.csv``.

The verdict is FAIL rather than OPEN because of drc, which had no pending row during the run
(the row is added now), and because the grid, sdc, ir and lvs failures are stale pending rows: the spares' supply pins are
connected, the port budgets count from the pin edge, power and drop now pass, and the layout
matches its netlist (the SRAMs, pads and bond pads as black boxes); those rows and the routing
row, whose every item but the ports' top layer now passes, are taken out of ``signoff/pending``. The bench's workload run gave 4,303 core cycles a block (at most
4,864) and 29 cycles for the loop update (at most 32).

What each open check says, and its cause:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - check
     - figure
     - cause
   * - slack
     - setup -3.93 ns, 160 endpoints (``u_collar_state_b.expect_value[2]`` to
       ``u_collar_state_b.fail``); hold -1.13 ns slow, -0.90 ns typical, -0.77 ns fast (BIST
       collar scan inputs, lane 0 to the state B collar); removal -0.41 ns fast (core reset
       synchronizer to ``u_collar_state_b.capture[44]``); shift hold -2.96 ns slow
       (``scan_in[3]`` to lane 0's ``work_code_high[10]``)
     - the BIST gated clock tree spans the die: ``clkbuf_1_0_0``, ``clkbuf_2_0_0`` and
       ``clkbuf_4_3_0`` of ``u_core.u_mbist.gated_clk`` drive 448, 565 and 538 fF, so the
       launching collar register is clocked at 5.12 ns against 3.4 ns for the core registers,
       and the collar's ``expect_value[2]`` drives 484 fF (3.05 ns slew). No repair after
       routing (route repair section).
   * - electrical
     - 280 pins over slew and 120 over capacitance at the slow corner; worst
       ``pad_scan_out_1/c2p`` 4.95 ns (at most 2.5), ``u_state_port_a.read_data[15]`` Q 581 fF
       (at most 300)
     - long wires from the state ports and collars; no repair after routing
   * - clocks
     - clock-pin slew 1,136 ps at 9 of 9,018 clock pins, ``u_state_port_a.read_data[25]`` and
       its neighbours (typical corner)
     - one long leaf wire at state port A
   * - antenna
     - 1 net: ``net20769`` on Metal4 at ``fanout19834/A``, ratio 290.34 against 200
     - the flow's one diode round left it, as its own count said
   * - drc (grid)
     - nofill markers off the 5 nm grid, Metal1 to Metal5, at three corners of the keep-out
     - the keep-out's edge at 1,766.016 um (a fraction of the core) is not snapped to the 5 nm
       grid. The deck also lists 931 pad exits shorter than the recommended 7 um (Pad.fR, a
       recommendation that sign-off does not count); the front-end and well decks and the extra
       rule sets found nothing
   * - drc (density table, finished)
     - M2Fil.h 21.06% and M3Fil.h 22.22% against at least 25% in the 800 um window at
       (1200, 1200) um; every other window and layer meets its density
     - the window holds the process monitor's keep-out, 350 x 350 um with no Metal1 to Metal5
       (19% of the window); the rest of the window would need 30.9% Metal2. The project's fill
       (2 um and 1 um squares, 0.44 um apart) is too sparse beside the keep-out

Project's own checks
--------------------

``make own_checks`` after the sign-off run::

   PASS scan_shift: 6 chains, 8824 flops, every pattern arrived intact after exactly its chain length
   PASS reset_xcheck: RTL and netlist in func and test mode, 2054 control output samples after reset, none X or Z
   FAIL current_density: 774642 segments lie on no supply shape of build/flow/6_final.odb, first build/signoff/ir/VDD.current.csv:342
   PASS decap_share: 83,639 decap cells, 992,664 um2 over 1,144,716 um2 of placed standard cells = 86.72% (floor 4.0%)
   PASS spare_cells: 96 clusters, 1,440 spare cells of 67,853 cells = 2.12%; farthest point (1073, 1263) is 134.4 um from cluster x4y5 (reach 150 um); inside srams up to 218.2 um
   PASS utilization: cells 1,016,104 um2 and macros 540,499 um2 over 2,953,186 um2 of core less keep-out = 52.71% (window 50.0 to 54.0%)

The current-density check ran on real solver output for the first time. Of the solver's
1,989,970 segments (VDD and VSS), 184,226 are vias and 682,773 join two nodes that differ in
both x and y, up to 88.6 um apart and carrying up to 4.1 mA: they are the solver's links, not
drawn wires, and the check, written against test cases of orthogonal wiring, cannot place them
on a supply shape; about 92,000 orthogonal segments are unplaced too. It fails, as it must when
it cannot judge every segment. Over the segments it placed, the worst figures are::

   current_density: VDD Metal1 (1386.17, 1266.30) to (1386.43, 1266.30), 0.168 mA on 0.44 um = 38.1% of the DC limit
   current_density: VDD TopVia2 at (340.38, 1623.88), 3.786 mA through 10 cuts = 3.8% of the DC limit
   current_density: VSS Metal1 (682.39, 1890.00) to (682.74, 1890.00), 0.138 mA on 0.44 um = 31.2% of the DC limit
   current_density: VSS TopVia1 at (376.48, 2060.02), 0.225 mA through 5 cuts = 3.2% of the DC limit

What the next pass needs
------------------------

* The BIST collars and their gated tree: place each collar's registers by its SRAM (a region or
  a placement attraction), and build the gated tree so that no branch crosses the die.
* A working route repair, found by bisecting the repair session's steps on ``5_3_route.odb``.
* The current-density check's reading of the solver's links between nodes.
* Denser Metal2 and Metal3 fill in the window that holds the keep-out, the keep-out's edge on the
  5 nm grid, and straight 7 um exits from the pads.
* The BIST gated tree's long wires: the tree buffers that the tree stage moves across an SRAM
  lengthen their input wires, which the placement estimate does not price; that step needs a
  check on the moved buffer's input wire.
