Release 2.0: revision B with the measurement mends, from a clean checkout
=========================================================================

Release 2.0 is revision B (release 1.2's function with clock gates on the core clock's holding
registers) with three measurement faults mended in the RTL of commit a1bc053. Commit a1bc053 was
cloned into a fresh folder beside the project, its build folder linked to an empty folder under
/var/cache, and ``make gds`` was started at 21:31 UTC, stages on eight threads and detailed routing
and route repair on twelve.

The measurement faults
----------------------

Each fault gave wrong or lost measurement data with legal input, and each is held by a run of the
extra bench ``measurement_tb`` that fails on the RTL of 1d32be4 and passes on a1bc053
(``tests/cases/bench/README.rst`` gives the first failing lines).

* A torn record passed the header check. The measurement unit copies each pass's snapshots into
  record e mod 2 from pass 0 of epoch e + 2's block on, and writes the header after pass 7. In
  between, the record held epoch e + 2's channel words under epoch e's header, and a host reading
  header, words and header saw two equal headers. The first copy of an epoch now writes all ones
  to the header (copy state ``MARK``, once an epoch, also when BIST holds the first copy past a
  pass end), and the documented check accepts matching headers that are not all ones.
* One MEAS_ACK dropped ``meas_ready`` although a second record had completed before it, because
  ``meas_ready`` was one flag. It now follows a count of completed, unacknowledged records (0 to
  2), and a completion in the cycle of an acknowledgement is counted first. The locked testbench's
  epochs run acknowledges each record.
* Sample pairs that arrived while BIST ran were popped, not counted and not addressed, so
  SAMPLE_COUNT fell behind the front ends (515 pairs in the bench's run, 521 in the reported one)
  and every later time tag named a sample other than its snapshot's until the next FE_RESET. The
  writer now counts and addresses every pair and holds off only the SRAM writes.

On a1bc053 with the new bench: bench 16 of 16, coverage 3 of 3 (98.6% of lines and 98.1% of
branches by the own bench), mutants 2 of 2 (93.3% and 100% by the own bench, survivor 21 as
before), by ``signoff run signoff/doris.toml --only lock,design,bench,coverage,mutants``.

Flow
----

===================  ======================================================================
Stage                Result
===================  ======================================================================
synthesis            111,754 cells in the netlist, 47,601 logic cells at placement start
placement            51.7% of the core less the keep-out; setup +0.10 ns (path delay group)
clock tree           core_clk balanced to 3.46 ns (rehearsal of 8d6da97: 3.61), 848 delay
                     cells, 5 tree buffers fed from their own side of an SRAM
global route         no overflow; after the repair sessions func setup -0.04 ns, hold
                     +0.03 ns (the repair session's own estimate)
detailed route       0 markers after 14 passes (22:17 to 23:28 UTC); the antenna round's
                     diodes routed to 0 markers after 4 passes, 2 antenna nets left to the
                     route repair (database written 23:52)
===================  ======================================================================

Routed timing, ``flow/stage_timing.tcl`` on a copy of ``5_3_route.odb`` with the extraction::

    5_3_route func: setup WNS -0.106 ns, TNS -0.11 ns, 1 endpoints (slow); hold WNS 0.038 ns,
    0 endpoints (fast), 0.166 ns, 0 endpoints (slow)

The one endpoint is ``u_state_port_b.memory_write_data[47]``, at the end of a lane's store-select
path into the state B port, whose last NAND3 drives 0.114 pF.

Route repair
------------

The route repair's shift round (23:53 to 01:04 UTC) inserted 24 buffers in 107 nets and took
shift hold from -0.09 to +0.05 ns; its 97 touched nets routed to 0 markers, and two diode rounds
(33 diodes, then 1) left no antenna. The func round (01:04 to 01:33) took func setup from -0.14 to
+0.06 ns by sizing, with hold +0.05 ns, and routed its 9 touched nets to 0 markers with no antenna
left. Each round's detailed route reran the router's first passes over the whole die (605 and 611
markers in the func round's first two passes, for 9 nets), so a round cost about 30 minutes.

At that pace the default chain's four further rounds (the eco in func and shift, and two sizing
rounds) would have taken about two more hours, and the sign-off another one and a half, past the
end of the session. The chain was therefore stopped once the func round had written its database,
and ``make gds ROUTE_REPAIR=repair`` filled from it (01:34 to 01:46 UTC). The sign-off then ran in
the same checkout after ``git pull`` to commit dbe9b8e, which changes no flow, constraint or RTL
file, with ``make signoff ROUTE_REPAIR=repair SIGNOFF="signoff run signoff/doris.toml --record"
SIGNOFF_JOBS=14`` from 01:47 UTC; it rebuilt nothing and reran the keep-out check.

Clock-pin slew
--------------

The sign-off's clocks check failed in every mode::

    FAIL  clocks       18 of 21 items passed, 479 s
            fail slew/func/typ_1p20V_25C: 371.5 ps (at most 150),
            u_core.u_state_port_b.memory_write_data[58]$_DFF_PN0_/CLK; 5 of 8986 pins over

Four of the five pins hang on the gated leaf net ``clknet_4_9_0_u_core.u_state_port_b.access_clk``,
whose sg13g2_buf_4 at (1117, 1913) um drives ``memory_write_data[44]`` to ``[46]`` about 160 um to
its west and ``memory_write_data[58]`` 170 um to its south. The fifth is
``u_state_port_a.u_arbiter.slot_count[2]`` on a core_clk leaf. On the run's ``5_3_repair.odb`` with
its own extraction, the flow read these pins at 0.558, 0.479 (three) and 0.235 ns at the slow
corner, where the flow's bar is 0.200 ns.

The route repair's sizing rounds, which the run left out, size a clock driver one step when its
registers pass the bar. ``flow/route_repair.tcl`` now repeats the step until they pass or the
driver has no larger size, and ``ROUTE_REPAIR=size`` runs one such round after the route repair.
A trial of that round on a copy of the run's ``5_3_repair.odb``, on eight threads, sized three
drivers (the buf_4 to sg13g2_buf_8 and then sg13g2_buf_16, two core_clk leaf buffers from buf_8 to
buf_16), after which the leaf net's far pin was still over the bar, and routed its 18 touched nets.

Sign-off
--------

``signoff run signoff/doris.toml --record`` on fourteen jobs, 01:47 to 03:15 UTC::

    SIGNOFF FAIL doris (not signed off): 27 passed; failed: drc, clocks; open: routing;
    not applicable: frozen, rebuilt, levels, record
    FAIL  drc          3 of 4 items passed, 5221 s
            fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions
            (different net) is 1.8 um' at (1008.26, 1327.60) in doris_chip, (1008.26, 978.20)
    OPEN  routing      5 of 6 items passed, 2335 s   (top_layer, the tool: row: the same 46 nets)
    PASS  lvs          22 of 22 items passed, 2408 s
    PASS  slack        60 of 60 items passed, 288 s
    PASS  power        5 of 5 items passed, 1108 s
    figures: power_mw=33.541 setup_slack_ns=0.058608 hold_slack_ns=0.053624 clock_slew_ps=371.5
             drc_violations=2 router_violations=0 logic_cells=53738 synth_cells=111720

=====================  ==============================  ===============================
Figure                 Release 1.2 (base)              Release 2.0 run
=====================  ==============================  ===============================
core power (mW)        46.578                          33.541
clock power (mW)       not in that record              10.394
setup, func (ns)       +0.043                          +0.059
setup, shift (ns)      +0.185                          +0.848
hold (ns)              +0.051                          +0.054
IR drop                4.18 mV (0.35%)                 3.10 mV (0.26%)
synthesized cells      114,697                         111,720
placed cells           71,693                          69,013
cell area (um2)        1,194,590                       1,144,358
wire length (um)       4,267,720                       4,165,780
=====================  ==============================  ===============================

The two NW.b1 markers stand at x 1008.26 um (y 978.20 and 1327.60 um); release 1.1's drc, on
the same floorplan, had none. Their cause has not been read yet. The rest passed: lock, design, size, structure, placement, bench (16 of 16), antenna,
crossings, equiv, coverage (98.7% of lines and 98.2% of branches), parasitics, electrical,
corners, grid, constrained, exceptions, sdc, gatesim (22 of 22), macros, mutants (96.7% and 100%
of the control draw), ir, rtl, goals and faults.

Own checks and netlist tests
----------------------------

Run on the same database (``make own_checks``, and ``make netlist_tests`` into a folder of its own,
beside the sign-off's last check): reset_xcheck, current density (28.5% of the DC limit, VSS
Metal1, 1,986,537 segments, 0 unplaced), decap (88.38%), spare cells (2.09%, farthest point
126.7 um), signal layers and utilization (53.07%) pass; the keep-out check passes and fails on
its bad copy. Scan shift passes through six chains of 8,984 flops.

The netlist BIST test fails: in its fault-free run on the final netlist (Icarus, the kit's
functional models) ``bist_fail`` rises at cycle 2,319, ``bist_done`` rises after 5,139 cycles,
and STATUS reads 0 at the end, where BIST_DONE should read 1. The sign-off's gatesim, whose bench
runs BIST on the same netlist, passes. Release 1.1's netlist passed this test; revision B's clock
gates are new in it, and a zero-delay race behind a gated clock is one candidate that has not
been checked. The stuck-bit runs did not run after the failing fault-free run. The power
breakdown (``make power_breakdown``) had not finished when this record was written.
