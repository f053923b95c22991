Revision B: the second pass routed, and what held detailed routing and setup back
==================================================================================

The second pass's netlist (commit a8dd98b, 29 new clock gates) was built again on this machine in
the project's checkout, from synthesis to ``5_2_decap.odb``, with stages on eight threads, and
detailed routing started on twelve. This record gives what that run showed, the trials on its
databases, and the change that followed in commit 38ec130. Figures name the database they were
read on; "second pass" below means this rebuild of the second pass's netlist.

Tree stage, spares and decap
----------------------------

From the logs of ``4_1_tree``, ``4_2_spares`` and ``5_2_decap``: 89 clock gate and mux outputs
buffered, 31 tree buffers moved to their loads' side of an sram (23 with repeaters on their input,
32 repeaters), leaves 1,513 sg13g2_buf_2, 171 sg13g2_buf_4 and 22 sg13g2_buf_8 after balancing,
726 balancing delay cells, core_clk registers from 2.99 to 3.47 ns at the slow corner after the
third balancing round (target 3.40 ns). 96 spare clusters, 17 gated spare nets buffered beside their
flops, 1,056 spare cells and 384 ties. 85,527 decap cells (89.32% of placed standard-cell area).

Global route
------------

``flow/stage_timing.tcl`` on ``5_1_grt.odb`` (func, extraction-fitted parasitics)::

    5_1_grt func: setup WNS -1.245 ns, TNS -12.11 ns, 20 endpoints (slow); hold WNS 0.063 ns,
    0 endpoints (fast), 0.182 ns, 0 endpoints (slow)

Sixteen of the 20 endpoints are ``u_core.u_scheduler.carr_freq_b[*]``, launched from the
scheduler's ungated ``host_read_data``. The launch clock arrives at 4.788 ns and the capture clock
at 3.159 ns, so 1.63 ns of the path is clock skew. In the launch clock path
``clkbuf_3_5_0_core_clk_core_regs`` at (1636.8, 869.4) um, north of the measurement sram, drives a
net of three loads with 0.665 pF of wire, and the next stage takes 1.23 ns. One of its loads is
``clock_repeater_move_19`` at (1696.3, 691.7), south of the sram: the tree stage had moved a leaf
buffer to its loads' side and laid repeaters on an L path, and the leg from the driver to the first
repeater crossed the sram. The measurement sram (1332 to 2117 um in x, 703 to 822 um in y) blocks
Metal1 to Metal4 and Metal5 runs east to west, so no vertical wire crosses it; the net's guides run
north to about y = 1200 um and round the sample buffers. The balancing ran on placement estimates,
which take the straight length, and never saw it.

At the netlist before the tree (``3_3_detail_place.odb``) five of the new gates had registers on
both sides of an sram, four of them of the measurement sram:

=====================================================  ========================
Gate                                                   Loads beyond an sram
=====================================================  ========================
``u_core.u_pass_sequencer.u_pending_number_gate``      10 of 24
``u_core.u_register_port.u_response_gate``             20 of 64
``u_core.u_sample_buffer.u_first_number_gate``         10 of 23
``u_core.u_scheduler.u_write_data_gate``               12 of 32
``u_core.u_state_port_b.u_access_gate``                4 of 73
=====================================================  ========================

The built tree had 60 clock connections (driver to load) whose both L paths cross an sram from
north to south, most of them in these gated subtrees.

Congestion and pin density
--------------------------

.. image:: figures/congestion_meas_north_second_pass.png

The global route's congestion picture (crop: about 1240 to 2110 um in x and 620 to 1120 um in y) has
its worst field just north of the measurement sram's west end. Counting pins of the placed cells
in 25 um squares on ``5_2_decap.odb``, the four densest squares lie there (333, 303, 300 and 299
pins at (1500, 900), (1550, 900), (1525, 900) and (1375, 900) um). In the strip from 1300 to
1600 um in x and 860 to 925 um in y sit six clock gates, 36 balancing delay cells (35
sg13g2_buf_2 and one delay cell), 108 hold delay cells (sg13g2_dlygate4sd3_1 named ``hold*``) and
137 scan flops. The sram's pins face north (MX), its BIST collar's fence holds the ten rows above
them, and this field takes what the fence leaves.

Detailed routing
----------------

=====  ==========  ====================================================================
Pass   Markers     Notes
=====  ==========  ====================================================================
1      27,556      (the first pass of revision B: 27,135)
2      9,877
3      8,777       Metal2: 3,421 spacing and 3,806 shorts; Metal3 700, Metal4 631, Metal5 215
4      1,902       Metal2: 500 spacing and 739 shorts (the first pass of revision B: 691)
=====  ==========  ====================================================================

The first pass of revision B had 62 left after its twentieth pass. This run was
stopped in its fifth pass, since the cause was found and its netlist was to change; the flow
wrote the marker report only every tenth pass then, so the markers' places were not read.

Trial: clock paths round the srams
----------------------------------

In a worktree, ``flow/cts.tcl`` was changed so that a repeater path whose vertical leg would cross
an sram goes round the sram's nearer end, and a tree net with loads beyond an sram gives those
loads a buffer at their centre fed round it, and run on the second pass's ``3_3_detail_place.odb``
(on two threads, so its tree differs in detail from the eight-thread one). The tree then had 19
such side buffers, 118 repeaters and 31 paths round an sram, and the balancing saw the detours:
core_clk registers from 2.85 to 5.14 ns after the third round (target 3.49 ns). The latest were
the scheduler's ``sram_write_data`` registers behind ``u_write_data_gate``, whose clock crossed the
measurement sram four times (gate north, drive buffer south, subtree root north, leaves south).
The trial's global route read func setup -3.29 ns after its electrical repair, and it was stopped
there.

Change
------

Commit 38ec130 puts the five straddling groups of the measurement sram (``response_data``,
the scheduler's ``sram_write_data``, ``block_first_number``, the hand-over registers and
``pending_number``) on the free-running clock again, with their load conditions as enables
(0.86 mW of release 1.2's breakdown; the specification's core power section lists why), keeps the
state port's access gate, and keeps the trial's tree change, which now times the remaining
crossings of the core_clk tree. Detailed routing writes its markers after every pass.

On the new RTL: bench 16 of 16, coverage 98.5% of lines and 98.2% of branches by the own bench
(``signoff run --only bench,coverage``, 107 s and 109 s), mutants 2 of 2 (93.3% and 100% by the
own bench, survivor 21 as before; 808 s on two jobs). The mutants on the second pass's RTL
(a8dd98b) also passed 2 of 2 (418 s on four jobs), survivor 21.

A first release attempt, and the tree once more
-----------------------------------------------

``make signoff SIGNOFF="signoff run signoff/doris.toml --record"`` started at 04:27 UTC on a clean
clone of commit 38ec130, beside the project, with its build folder linked to an empty folder under
/var/cache. Its tree stage logged:

=========================================  ===================================================
Tree stage                                 First release attempt (38ec130)
=========================================  ===================================================
moved tree buffers, with repeaters         26, 14
side buffers, repeaters, paths round       22, 95, 31
core_clk after balancing round 1           2.09 to 5.36 ns, median 3.82, target 4.74
core_clk after balancing round 3           4.00 to 5.28 ns, median 4.61, target 4.71
delay cells                                1,092
=========================================  ===================================================

The side buffers moved the whole tree 1.3 ns later than the second pass's target of 3.40 ns, and
the flow's own notes record that 0.75 ns more insertion delay broke the ADC inputs' hold in shift
(the tester's edge is at the core_clk pad). The attempt was stopped in global routing, and
``flow/cts.tcl`` was tried three ways on its ``3_3_detail_place.odb``, each on four threads:

=================================================  =====================  =========================
Tree                                               core_clk, round 3      repeaters, paths round
=================================================  =====================  =========================
as in 561b55b (no detour)                          3.78 to 4.29, 4.20     24, none
detours, repeaters held in place, no side buffers  3.57 to 4.18, 4.05     33, 9
the same, and no repeaters on a pad-driven input   3.19 to 3.85, 3.63     26, 8
=================================================  =====================  =========================

(registers' range and target in ns at the slow corner). In this netlist's tree the root buffer
``clkbuf_0_core_clk_core`` is moved to (1171.7, 1413.7) um, and its input from the core_clk pad
at (1351, 140) got seven repeaters, which took it from 0.514 to 1.771 ns; the pad drives that
wire itself (in the second pass the root buffer's stage took 0.31 ns at global route). With the
old tree code the repeaters lay on both sides of the measurement sram, because improve_placement
pulled them towards the straight line through it. Commit ad9a2f2 keeps the third tree. Its tree
still has 33 clock connections whose both L paths cross an sram, five of them across the
measurement sram, which the global route will take round it unseen by the balancing.

CI (``.ci/run`` with an empty HOME, ``MAKEFLAGS=THREADS=4``, on a clean clone of 38ec130) passed;
it runs the flow only as far as the stitched placement, which ad9a2f2 does not change.

The second release attempt: tree, global and detailed route
-----------------------------------------------------------

``make signoff SIGNOFF="signoff run signoff/doris.toml --record"`` started again at 04:54 UTC on a
clean clone of ad9a2f2 (build folder emptied). Its tree matched the third variant above (target
3.63 ns, 26 repeaters, 8 paths round an sram). ``flow/stage_timing.tcl`` on a copy of its
``5_1_grt.odb``::

    5_1_grt func: setup WNS -1.040 ns, TNS -9.57 ns, 23 endpoints (slow); hold WNS 0.077 ns,
    0 endpoints (fast), 0.165 ns, 0 endpoints (slow)

The worst path is again ``host_read_data[17]`` to ``carr_freq_b[31]`` in the scheduler, its launch
clock at 5.329 ns and the capture clock at 3.679 ns: ``clkbuf_3_7_0_core_clk_core_regs`` at
(1652.6, 1001.7) um feeds ``clkbuf_4_14_0_core_clk_core_regs`` at (1743.8, 695.5), across the
measurement sram, with 0.69 pF and a 1.12 ns stage at global route. The tree stage's moved-buffer
rule does not see this case, since the buffer and its loads lie on the same side and only its
driver is beyond the sram.

Detailed routing converged: 26,117, 8,761, 7,722, 573, 140, 105, 75, 55, 53, 53, 38, 23, 22, 22,
3, 3 and 0 markers after its 17 passes (05:20 to about 06:10 UTC on twelve threads), and the
antenna round's route 2,324, 405, 311, 51, 20, 20 and 0 after its seven (to 06:32); six antenna
nets were left to the route repair's diode rounds. The marker reports of the second and sixth
passes put the stubborn markers in four 50 um squares: beside the measurement sram's west end
(1300 to 1350 um in x, 800 to 900 um in y; shorts with VDD on Metal2 near the sram's supply pins,
and on Metal3 to Metal5 at its north-west corner pins), and north of its pin row at (1450, 850) and
(1650, 900) um (pin access at a balancing delay cell). The second pass's netlist had had 1,902
markers after the fourth pass, this netlist 573.

Trial: the tree buffer fed from its own side
--------------------------------------------

On the attempt's ``3_3_detail_place.odb`` (three threads), ``flow/cts.tcl`` of d542ac1 feeds a free
core_clk tree buffer whose driver lies beyond an sram from the nearest net of the same tree on its
own side that arrives no later than its old input and at most 1 ns earlier, with room under the
fanout limit; 13 buffers were fed again (``clkbuf_4_14_0_core_clk_core_regs`` from a root repeater
net 450 um away), and the balancing target read 3.61 ns. Its global route after the repairs::

    5_1_grt func: setup WNS -0.161 ns, TNS -0.84 ns, 10 endpoints (slow); hold WNS 0.052 ns,
    0 endpoints (fast), 0.248 ns, 0 endpoints (slow)

This change came after the second attempt had started, so that attempt runs without it.

Not done in this record: routed timing, power and sign-off of the second pass's netlist; the
markers of its detailed route; the trial's timing after global-route repair.
