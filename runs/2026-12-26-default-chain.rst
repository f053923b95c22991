Default chain on a clean build: an eco round left a net without its wire
=========================================================================

``make signoff`` builds the default chain (``ROUTE_REPAIR=1``): the route repair's shift and func
rounds, the eco's func and shift rounds and the two sizing rounds. A clean build of 1f07792 through
that chain leaves ``u_core.g_lane[2].u_lane.stage3_wiped_i[14]`` with no wire, and the sign-off's
routing (opens), lvs (opens, the net in seven pieces) and parasitics items at all three corners
fail on that net. The release 2.0 runs had stopped the chain after the route repair's func round
(``ROUTE_REPAIR=repair``), so revision B had not been built through the eco and sizing rounds
before. This run built 1f07792 again and read the net in each stage's database; the sign-off was
not run on its broken final database.

Reproduction
------------

A worktree of 1f07792 beside the project, its build folder linked to an empty folder under
/var/cache, ran ``make gds`` from 21:05 UTC on 2026-12-26 to the GDS at 23:35, on the flow's
thread counts (eight, twelve for routing). The net's pins are on ``_138022_/A``, ``_137901_/A``,
``_137725_/B`` and four more cells, the names in those sign-off items. Each stage's database was
read for the net's pins and wire:

===================  ================================================================
Database             u_core.g_lane[2].u_lane.stage3_wiped_i[14] (7 pins)
===================  ================================================================
5_3_route            routed, one piece
5_3_repair_shift     routed, one piece
5_3_repair           routed, one piece
5_3_eco_func         no wire: seven pieces, each a pin alone
5_3_eco_shift        no wire
5_3_eco_size         routed, one piece
5_3_eco_size_shift   no wire
5_4_fill, 6_final    no wire
===================  ================================================================

Each round that lost the wire (the eco's func round and the sizing round in shift) found one hold
endpoint under its 0.05 ns margin, the scheduler's ``walk_beacon[0]`` scan data pin on this net
(+0.027 and +0.028 ns on the extracted parasitics), and ``repair_timing -hold`` ended with no cell
resized and no buffer added. No pin of the net changed and no cell moved, so the round found
``0 nets to route again`` and did not route. A copy of the eco's func round on ``5_3_repair.odb``
that reads the net after each step (a probe outside the project) showed the wire present after
``global_route -start_incremental``, ``repair_design``, the driver sizing and the setup repair, and
gone after the hold repair.

The route repair's func round had lost the same net's wire in the same way, but it routed 8 other
nets, and the detailed router routed the net with them; the eco's sizing round in func (2 nets)
did the same. So release 2.0's chain, which ends after the func round, wrote the net routed, and
the default chain's last round, the sizing round in shift, wrote it without a wire. Counted on
``5_3_route.odb`` and ``5_3_repair_shift.odb`` by the same kind of probe, the shift and func rounds
of the route repair each left nets without the wire they had (74 after the shift round's repairs,
8 after the func round's, some of them with their pins unchanged); each of those rounds ran the
router, and ``5_3_repair.odb`` has no net of two or more pins without a wire.

Change
------

``flow/route_repair.tcl`` (commit 9d2f992) records before its repairs which nets have a wire, and
counts a net that had one and has none afterwards among the nets to route again. After routing and
the diode rounds it stops with an error, and writes no database, where a net of two or more pins
that had a wire or was routed again has none. The change leaves the touched nets' wires and the
router's work the same in every round that routed already, so the route repair's shift and func
rounds would give the same databases; it makes each eco and sizing round route the one net again.

The new stop was seen to fail: a copy of the round outside the project, with the stop but without
the rule that routes a net which lost its wire, run on this run's ``5_3_repair.odb`` in func, ended
with::

    Error: ... route repair, guard_probe: 1 nets without a wire: {u_core.g_lane\[2\].u_lane.stage3_wiped_i\[14\]}

and wrote no database.

Rerun of the eco and sizing rounds
----------------------------------

The same worktree was moved to 9d2f992. Its route repair's shift and func rounds were kept, by
the reasoning above (``make -o build/flow/5_3_repair_shift.odb -o build/flow/5_3_repair.odb gds
final_picture``, from 23:35 UTC), and the four eco and sizing rounds, fill, the final views and
the GDS ran again:

====================  ==============================  ===============  ======================
Round                 hold endpoint under margin      nets routed      router passes, markers
====================  ==============================  ===============  ======================
eco, func             walk_beacon[0]/SCD, +0.027 ns   1                5, 0 at the end
eco, shift            walk_beacon[0]/SCD, +0.028 ns   1                6, 0
sizing, func          walk_beacon[0]/SCD, +0.027 ns   3                9, 0
sizing, shift         walk_beacon[0]/SCD, +0.028 ns   1                5, 0
====================  ==============================  ===============  ======================

Each round printed ``every net that had a wire or was routed again has one``; no round added or
resized a cell for hold, and each spent a detailed route of the whole die on the net that its hold
repair had left without a wire (12 to 22 minutes a round, extraction included). The sizing round
in func sized one cell for setup. ``6_final.odb`` at 00:37 UTC, the GDS at 00:43, and the keep-out check passed, as did its
failure on the copy with a Metal3 box. The final stage read::

    worst slack max 0.12
    worst slack min 0.03
    tns max 0.00

(the broken run's final stage had read ``worst slack min 0.00``, with the net unrouted). In
``6_final.odb`` the net is routed in one piece (31 shapes), and no signal net of two or more pins
is without a wire.

.. image:: figures/final_default_chain.png
   :width: 600

Sign-off
--------

``make -o build/flow/5_3_repair_shift.odb -o build/flow/5_3_repair.odb signoff`` then ran in the
same worktree: the GDS written again from the same final views, the keep-out check and its
failure on the bad copy, ``signoff run signoff/doris.toml --out build/signoff -j 12`` (00:44 to
01:40 UTC, drc 3,293 s), the own checks, the netlist tests and the power breakdown. Without
``--record``; ``runs/signoff.csv`` keeps release 2.0's figures. The sign-off's summary::

    PASS  parasitics   3 of 3 items passed, 140 s
    OPEN  routing      5 of 6 items passed, 1081 s
            fail top_layer: 46 nets above Metal5: adc_clk on TopMetal2 at 105.000 381.000 um, ...
    PASS  lvs          22 of 22 items passed, 1810 s
    PASS  drc          3 of 3 items passed, 3293 s
    figures: ... power_mw=34.027 period_ns=8.333 setup_slack_ns=0.11857 hold_slack_ns=0.027306
    SIGNOFF OPEN doris (not signed off): 30 passed; open: routing; not applicable: frozen,
    rebuilt, levels

The three parasitics items, ``routing.opens`` (``0 of 68717 signal nets open``) and ``lvs.opens``
(``0 opens``) pass. The one open item is ``routing.top_layer``, the ``tool:`` row, with the same 46
port nets on the bond pads' TopMetal2.

=========================  ==================================================================
Item                       Result
=========================  ==================================================================
setup, func and bist       +0.119 ns (slow), a lane's ``store_step[0]`` to state port A's
                           ``memory_write_data[35]`` (release 2.0: +0.059 ns)
shift                      recovery +0.411 ns, setup +1.016 ns (slow)
hold                       +0.027 ns (fast, func, shift and bist), ``stage3_wiped_i[14]`` to the
                           scheduler's ``walk_beacon[0]`` scan data pin, the net of this record
clock-pin slew             135.5 ps at the typical corner, 0 of 8,986 pins over
port skew                  shift core_clk 0.912 ns (bar 1.2)
power                      34.027 mW on the workload
IR drop                    VDD 3.28 mV (0.27%), VSS 2.27 mV (0.19%)
drc, lvs                   pass; lvs compared 200,193 instances, 69,681 nets and 50 ports
coverage, mutants          98.7% of lines, 98.2% of branches; 96.7% and 100%
=========================  ==================================================================

After it, on the same final database and sign-off results (``make signoff`` ended with status 0)::

    PASS reset_xcheck: RTL and netlist in func and test mode, 2054 control output samples after
         reset, none X or Z
    PASS current_density: ... 25.5% of the DC limit (bar 70%)
    PASS decap_share: 84,547 decap cells ... = 87.55% (floor 4.0%)
    PASS spare_cells: 96 clusters, 1,440 spare cells of 69,589 cells = 2.07%, 0 used; farthest
         point (1063, 363) is 126.7 um from cluster x3y0 (reach 150 um)
    PASS signal_layers: 68,671 of 68,717 signal and clock nets routed with 509,697 vias; 0 shapes
         on TopVia1, TopMetal1, TopVia2, TopMetal2; 46 port pins above Metal5 on bond pads
    PASS utilization: ... = 53.11% (window 50.0 to 54.0%)
    PASS netlist_bist: 6_final.v, 8 SRAMs pass March C- in 5141 cycles, and 8 of 8 stuck-bit runs
         raise bist_fail
    PASS scan_shift: 6 chains, 8984 flops, every pattern arrived intact after exactly its chain
         length
    power breakdown: total 34.326 mW against 34.027 mW: 0.88% (margin 1.0%)

What this run does not show
---------------------------

* The route repair's shift and func rounds were not run again with the change; their databases
  are the build of 1f07792, kept by the reasoning under Change. A clean build of 9d2f992 from
  synthesis has not been run.
* The hold endpoint at ``walk_beacon[0]``'s scan data pin stays at +0.027 ns, under the rounds'
  0.05 ns margin, and each round after the route repair spends a detailed route of the die on it
  for no gain.
* Why the hold repair leaves the net without its wire inside ``repair_timing`` was not traced;
  the probe shows only that the wire is there before the command and gone after it, with no cell
  resized or added.
