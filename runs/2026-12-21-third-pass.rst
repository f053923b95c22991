Third full pass: BIST collars by their SRAMs, repair at global route, sign-off's extraction
===========================================================================================

This pass starts from the RTL of commit e676bf0, in which every BIST collar has its own March C-
sequencer and clock gate, and from the flow of the commits that follow it. ``make place`` and
``make backend`` ran on eight threads, detailed routing on twelve.

Correlation first
-----------------

Two faults of the flow's own timing hid misses that sign-off found on the second pass. The shift
constraints name no mean clock arrival, and only that call made the clocks propagated, so the
flow timed scan shift with ideal clocks: it read ``scan_in[3]`` into lane 0 with +0.55 ns of hold
where sign-off read -2.96 ns. Every stage now sets propagated clocks once the tree is built. The
flow's extraction also gave the vias no resistance and one capacitance for both corners, while
sign-off sets the kit's via resistances (Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohm a
cut) and scales wire capacitance by 1.12 at the slow corner and 0.88 at the fast one. The flow
now extracts the same way, in a session of its own where the database is written afterwards,
because extraction drops the router's patches. On the second pass's routed database the flow
then reads what sign-off read::

   worst slack max -3.93      (func, sign-off: setup -3.93 ns)
   worst slack min -1.13      (func, sign-off: hold -1.13 ns slow)
   worst slack min -2.96      (shift, sign-off: shift hold -2.96 ns)

Route repair, fifth step test
-----------------------------

The route repair now reads the parasitics of a separate extraction session, repairs with
``-skip_buffer_removal`` (a removed buffer merges two nets and leaves the old wires with a
diagonal jump between its pins, DRT-1010), leaves out the gate cloning, locks every unchanged cell
around the detailed placement, and reroutes only the nets whose pins moved or changed. It no
longer reroutes every SRAM-pin net. On a copy of the second pass's routed database, in shift mode
on four threads::

   [INFO RSZ-0039] Resized 31 instances.
   [INFO RSZ-0038] Inserted 36 buffers in 192 nets.
   [INFO RSZ-0032] Inserted 690 hold buffers.
   route repair, shift: 1339 nets to route again
   [INFO DRT-0199]   Number of violations = 5513.
   [INFO DRT-0199]   Number of violations = 1770.
   [INFO DRT-0199]   Number of violations = 1697.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 32 net violations.

The incremental route met no DRT-1010 and reached 0 violations after 87 minutes on four threads.
The first diode round then met 1,570 violations in its first pass, and the run was stopped there
to free the cores for this pass, so the antenna loop of the repair was not seen to finish in
this test.

The flow's and sign-off's worst slack on the second pass's final database, one corner at a time,
with the flow's extraction as above (``make final`` reports, ``STAGE=6_final``, against
``report.json`` of the second-pass sign-off):

.. list-table::
   :header-rows: 1

   * - mode
     - check and corner
     - flow (ns)
     - sign-off (ns)
   * - func, bist
     - setup, slow
     - -3.930
     - -3.930
   * - func, bist
     - hold, slow
     - -1.126
     - -1.126
   * - func, bist
     - hold, fast
     - -0.772
     - -0.772
   * - shift
     - setup, slow
     - +0.009
     - +1.803
   * - shift
     - hold, slow
     - -2.965
     - -2.965
   * - shift
     - hold, fast
     - -1.314
     - -1.315

The one gap is explained: the flow's worst shift "setup" is the reset bypass's 8 ns bound from
``rst_n`` to a RESET_B pin (front end A's ``table_sample[4]``), which sign-off reports as
recovery (``recovery/shift/slow``: +0.009 ns, the same path). The typical corner is not in the
flow's reports.

Synthesis
---------

Every collar keeps its own registers: the synthesized netlist has each collar's ``run_q``,
``run_last``, sequencer, port registers, ``expect_value`` and ``capture`` under its own name. The
bench passes on the new RTL (15 of 15 items) with 5,139 cycles from the synchronized ``bist_en``
to ``bist_done``.

The memory BIST from the pins on the synthesized netlist of this RTL (``netlist_bist.py
--netlist build/flow/1_synth.v`` with four stuck bits, zero-delay Icarus with the kit's models)::

   netlist_bist: u_state_port_a.u_sram word 255 bit 63 stuck at 1: bist_fail high from cycle 780, bist_done after 5140 cycles, STATUS 00000060; fault-free check reads FAIL (bist_fail 1 at the end, first high at cycle 780)
   netlist_bist: u_scheduler.u_sram word 511 bit 31 stuck at 0: bist_fail high from cycle 2575, bist_done after 5140 cycles, STATUS 00000060; fault-free check reads FAIL (bist_fail 1 at the end, first high at cycle 2575)
   PASS netlist_bist: 1_synth.v, 8 SRAMs pass March C- in 5140 cycles, and 4 of 4 stuck-bit runs raise bist_fail

The final-netlist runs of ``make netlist_tests`` wait for this pass's final netlist.

Placement and the collar fences
-------------------------------

The fences took four tries:

.. list-table::
   :header-rows: 1

   * - fences
     - result
   * - drawn before global placement, 70% density
     - ``[ERROR GPL-0305] RePlAce diverged during gradient descent``: the thin fences held the
       overflow near 1.0
   * - drawn after global placement, off the row grid
     - ``[ERROR DPL-0017] cannot place instance u_core.u_mbist.u_collar_sbuf_a0.capture[3]``
   * - on the row and site grid, 60% density
     - placed (WNS -0.52 ns); global routing overflowed beside the meas SRAM (below)
   * - 35% density, at most ten rows
     - placed, WNS +0.04 ns; global routing overflowed in the same place

::

   collar_fences: u_collar_sbuf_a0, 254 cells (5069 um2) in a 236.2 x 37.8 um fence at y 1137.78 to 1175.58
   collar_fences: u_collar_state_a, 344 cells (8508 um2) in a 784.3 x 34.0 um fence at y 1961.82 to 1995.84
   collar_fences: u_collar_meas, 347 cells (8522 um2) in a 784.3 x 34.0 um fence at y 665.28 to 699.30
   collar_fences: u_collar_beacon, 296 cells (6398 um2) in a 416.6 x 37.8 um fence at y 559.44 to 597.24
   scan stitch: 8980 scan flops, 1 on the falling edge
   scan stitch: 2 lockup latches
   logic cells (buffers, inverters and ties aside): 48737
   buffers, inverters and ties: 14599
   worst slack max 0.04
   utilization at placement start: 52.0% of the core less the keep-out

The CI floorplan check (run on the 60% placement) passed with every collar within 42.6 um of its
pin row and failed as it must on the three bad inputs (a rotated SRAM, two pad-list rows swapped,
two collars swapped).

.. image:: figures/place_third_pass.png
   :width: 500

Clock trees and spares
----------------------

::

   cts: 28 tree buffers moved to their loads' side of an sram, 19 of them with repeaters on their input
   cts: 24 clock repeaters
   cts: core_clk, 7337 registers from 3.68 to 4.32 ns, 5th, 50th and 95th percentile 3.88, 3.95 and 4.15
   cts: u_core.u_state_port_a.u_sram.u_macro clock at 3.40 ns, 0.55 ahead of the median core_clk register
   spares: 1056 spare cells and 384 ties, 2.08% of 69245 cells

The SRAM leads are 0.29 (sbufB1) to 0.64 ns (scheduler), seven of eight at 0.46 ns or more (the
plan's 0.5 ns; the second pass had 0.09 to 0.57), with SRAM input hold at +0.045 to +0.300 ns over
both corners. With propagated clocks in the shift session it added 679 hold buffers for the scan
and ADC inputs. At the spares stage (placement estimate):

::

   4_2_spares func: setup WNS -0.150 ns, TNS -0.29 ns, 8 endpoints (slow); hold WNS 0.026 ns, 0 endpoints (fast), 0.040 ns, 0 endpoints (slow)
   4_2_spares shift: setup WNS 0.686 ns, TNS 0.00 ns, 0 endpoints (slow); hold WNS -0.983 ns, 5 endpoints (fast), -2.006 ns, 5 endpoints (slow)

The five shift misses are chain heads (scan inputs of the first flop of five chains). The shift
session had left hold at -0.03 ns; the functional session that follows it repaired setup with
buffer removal and took out those hold buffers, which it sees as useless. Every repair after the
shift session now runs with ``-skip_buffer_removal`` (commit 880c373).

Global route: overflow beside the meas SRAM
-------------------------------------------

Global routing did not converge: after 47 rounds of its overflow iterations it began a second
series and reached its 68th round there without a result, and the run was stopped. A three-round
probe on the same database gave::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          314326        110825           35.26%             1 /  4 / 663
   Metal3          573230        208354           36.35%             8 /  1 / 813
   Metal4          774117        142948           18.47%             1 /  7 / 1397
   Metal5          973371        143985           14.79%             7 /  0 / 461
   Total          2635044        606112           23.00%            17 / 12 / 3334

with the overflow in 100 um squares most at x 1,300 to 1,400 and y 700 to 1,000 um (402, 193 and
154), along the meas SRAM's pin row (x 1,400 to 2,100, y 700 to 800) and in the sample channel.
The nets there are the register port's and measurement unit's (``host_meas_read_data``,
``fe_freq_a``, ``fe_freq_b``, ``block_cycles_max``). The meas and beacon fences take about 72 um of
the control channel between those two SRAMs, where that logic sat in the second pass (which
routed with no overflow after 42 rounds), so it moved west and its nets crowd past the meas
SRAM's west end. The exclusive fences also keep the functional capture registers away from the
pin rows; an inclusive region was tried and the detailed placer kept other cells out of it just
the same.

.. image:: figures/grt_congestion_third_pass.png
   :width: 500

A variant without the meas and beacon fences (the other six kept) ran from the fences to global
routing in a second work tree. Its first global route was stopped by mistake together with this
one; started again, it also ran through a first series of 50 overflow rounds and began a second
one, so those two fences are not the whole cause. Without them the CI floorplan check fails that
variant (meas collar cells up to 124.8 um and beacon collar cells up to 80.8 um from their pin
rows, against 60 um). Other changes since the second pass that add routing demand in that area
are the 1,300 cells of the per-collar sequencers, the hold buffers that the shift session now adds
with propagated clocks, and the placement that the new netlist gave. A three-round probe on the
same spares database with all 677 hold buffers taken out (``remove_buffers`` on every ``hold*``
cell) still gave 3,287 overflows (800, 718, 1,290 and 479 on Metal2 to Metal5) against 3,334, so
the hold buffers are not the cause either. The congestion has not been taken apart further.

Output pad buffers
------------------

Each of the ten output pads now takes its core-side input from a sg13g2_buf_8 on the core edge
facing it (``floorplan: 10 output pads buffered``), which drives the pad alone; the second pass
had a 4.95 ns slew at the scan_out 1 pad's input. Placed again with it: ``worst slack max 0.16``,
48,737 logic cells, and the CI floorplan check passes (and fails on its three bad inputs). This
placement was not taken further.

Not run in this pass
--------------------

Global-route repair in the three modes, detailed routing, the post-route repair, fill and GDS,
and sign-off. The second-pass figures in ``signoff/pending`` stand until a sign-off run judges
this pass.
