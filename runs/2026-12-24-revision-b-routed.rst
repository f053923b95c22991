Revision B routed: power after detailed routing, and the route repair's stop
============================================================================

The second release attempt (``make signoff SIGNOFF="signoff run signoff/doris.toml --record"`` on a
clean clone of ad9a2f2, started 04:54 UTC; ``runs/2026-12-24-revision-b-routing-stall.rst`` gives
its tree and routes) was the first revision B run to finish detailed routing without a marker. It
stopped at 06:35 UTC in the route repair's shift round, so it gave no GDS and no sign-off. This
record gives what its routed database measured and why it stopped.

Routed timing
-------------

``flow/stage_timing.tcl`` on a copy of its ``5_3_route.odb``, with the extraction's parasitics::

    5_3_route func: setup WNS -0.734 ns, TNS -4.76 ns, 8 endpoints (slow); hold WNS 0.003 ns,
    0 endpoints (fast), 0.221 ns, 0 endpoints (slow)

Global route against the routed database, every mode (``flow/stage_timing.tcl`` on copies of
``5_1_grt.odb`` with the extraction-fitted estimate and of ``5_3_route.odb`` with the extraction):

=====  =========================================  =========================================
Mode   Global route: setup (slow), hold (fast)    Routed: setup (slow), hold (fast)
=====  =========================================  =========================================
func   -1.040 ns (23 endpoints), +0.077 ns        -0.734 ns (8 endpoints), +0.003 ns
bist   -1.040 ns (23 endpoints), +0.077 ns        -0.734 ns (8 endpoints), +0.003 ns
shift  +0.336 ns, +0.020 ns                       +0.488 ns, +0.003 ns
=====  =========================================  =========================================

The estimate read func 0.31 ns worse than the extraction here, where on release 1.2's netlist the
platform's figures had read it 0.91 ns better (``runs/2026-12-23-global-route-correlation.rst``). The route repair's shift session
read shift setup +0.49 ns and hold 0.00 ns at its start. Release 1.2's base had read func -0.992 ns
at the same point, which its route repair took to +0.043 ns.

Routed power
------------

``make stage_power STAGE=5_3_route`` in that clone: the sign-off's power check on the routed
database, which simulates that netlist on the workload run for its activity and reads its own
extraction at the typical corner::

    PASS  power        5 of 5 items passed, 275 s
    figures: power_mw=33.871

33.871 mW is 12.7 mW (27%) below release 1.2's 46.578 mW and 8.0 mW under the 41.9 mW goal, before
the route repair, the eco and sizing rounds and fill. The breakdown (``scripts/power/breakdown.py`` on the same activity and the sign-off's
parasitics) totals 34.168 mW, 0.88% above the check:

===================  ===============================  ==================================
Class (mW)           Release 1.2 (ECO database)       Revision B, 5_3_route of ad9a2f2
===================  ===============================  ==================================
clock buffers        17.924 (3,810 cells)             10.501 (3,313 cells)
clock gates          0.305 (154)                      0.347 (178)
registers            22.341                           16.954
combinational logic  4.029                            4.070
repair buffers       0.716                            0.792
hold buffers         0.256                            0.201
sram macros          1.155                            1.155
pads                 0.060                            0.085
physical cells       0.060                            0.063
total                46.848                           34.168
===================  ===============================  ==================================

The free-running registers that hold fell from 1,920 (9.74 mW) to 848 (4.25 mW). The leaves are
1,500 sg13g2_buf_2 (3.18 mW), 168 sg13g2_buf_4 (0.68 mW) and 107 sg13g2_buf_8 (1.48 mW), where
release 1.2 had 1,721 sg13g2_buf_8 leaves at 10.75 mW. By unit the lanes draw 14.99 mW, the shared
clock tree 4.80 mW, the sample buffer 2.44 mW and each front end 2.2 to 2.3 mW.

The route repair's stop
-----------------------

The shift round ran ``repair_design``, its driver sizing and setup repair, and then stopped at the
first move of its hold repair::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: route_repair.tcl, 229 GRT-0232

The round's incremental global route only guides the nets that it touches, on a die that
detailed routing had just finished with no marker; commit 8d6da97 lets it go on where it finds
congestion (``-allow_congestion`` at its start and end). The same round was run again by hand in
that clone with that change alone, on four threads: its hold repair inserted 17 hold buffers and
found no hold violation left (shift hold +0.06 ns), and it routed 150 nets again: the router
reached 0 markers, and check_antennas then found 8 nets for the diode rounds. The rerun was stopped
there (07:40 UTC), in its first diode round, to leave the cores to the rehearsal below.

Rehearsal of the release command on 8d6da97
-------------------------------------------

``make signoff SIGNOFF="signoff run signoff/doris.toml --record"`` started at 06:45 UTC on a clean
clone of 8d6da97 (the tree fed from its own side, and the route repair's global route that goes on
through congestion), beside the project and with an empty build folder. It cannot finish in the
session that started it, and runs to show what the next release run will meet. Its tree stage
fed 13 buffers from their own side (core_clk registers from 3.02 to 3.81 ns, target 3.61 ns, 831
delay cells), and its global route read func worst slack -0.20 ns after the repairs (the flow's
log, ``5_1_grt``). Its detailed route read 23,823, 7,412, 7,116, 614, 217, 85, 58 and 57 markers after its
first eight passes (06:58 to 08:04 UTC). The seventh and eighth passes took 5.6 and 16.3 minutes
with their processor time equal to their elapsed time, so one worker alone was routing one spot:
52 of the 57 markers after the seventh pass lie within 1329 to 1337 um in x and 816 to 845 um in
y, along the measurement sram's west edge (x = 1332.3 um) just below and above its north-west
corner, where its first pins in the north row are reached (``time_tag``, ``sample_count``,
``host_meas_read_data`` and reset nets, shorts and spacing on Metal2 at x = 1331.4 um, and Metal5
against a VDD strap at the corner). The second release attempt's stubborn markers lay in the same
50 um square, and the second pass's densest markers beside it. A keep-out or partial blockage for
cells, or a global-routing capacity cut, at that corner is the next thing to try; none has been
run. The route then reached 5, 5, 1, 1 and 0 markers (14 passes, to about 08:10), and the antenna
round's route 2,296, 452, 294, 38 and 0 (to 08:35).

``flow/stage_timing.tcl`` on a copy of the rehearsal's ``5_3_route.odb``, with the extraction::

    5_3_route func: setup WNS 0.147 ns, TNS 0.00 ns, 0 endpoints (slow); hold WNS 0.046 ns,
    0 endpoints (fast), 0.206 ns, 0 endpoints (slow)

so the tree fed from its own side met func setup and hold once routed, before any route repair,
where the second attempt's routed database read -0.734 ns.

The route repair's shift round began at shift setup +0.03 ns and hold +0.04 ns, inserted 25 buffers
in its electrical repair and 6 hold buffers (no hold violation left), and routed its 109 touched
nets to 0 markers; the incremental global route went through without GRT-0232. check_antennas then
found 7 nets, and the first diode round stopped at 08:50::

    [ERROR DRT-0352] Input route guides are congested.
    Error: route_repair.tcl, 327 DRT-0352

``repair_antennas`` routes its diodes' nets with the global router's own settings, which flagged
the guides congested, and the detailed router refuses such guides. Commit 31ace14 gives the diode
rounds ``-allow_congestion`` as well. The shift round was run again by hand in the rehearsal's
clone with that change alone (12 threads, 09:15 to 09:49 UTC): the touched nets' route read 2,202,
1,384, 1,364, 15 and 0 markers, the first diode round's 760, 49, 33, 1, 1 and 0, the second's 141,
37, 16 and 0, and check_antennas then found no net; the session wrote ``5_3_repair_shift.odb``
and ended with status 0. The func round, the eco and sizing rounds, fill, GDS and sign-off were not
run in this session.

Not done: for either database, the route repair's func round, the eco and sizing rounds, fill, GDS,
sign-off, own checks and netlist tests.
