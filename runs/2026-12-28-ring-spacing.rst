Core ring 5 um apart: TopMetal2 wide-line spacing (TM2.bR) on a clean build
============================================================================

The core ring's two loops were 10 um wide and 3 um apart on TopMetal1 and TopMetal2. Its
horizontal sides are TopMetal2, so the two loops formed 10 um lines 3 um apart along the whole
core side, where the kit's rule TM2.bR asks 5.0 um beside a TopMetal2 line wider than 5.0 um over
a run of more than 50 um. Commit 8284847 sets the loops 5 um apart on both layers and adds the
own check ``scripts/checks/topmetal2_wide_space.py`` to ``make own_checks``. This run built that
commit from an empty build folder through the default chain and signed it off.

The check on the ring alone
---------------------------

The power grid stage was run twice on the same placed netlist (``2_2_scan_swap.odb``), once with
the old 3 um spacing (a copy of ``flow/pdn.tcl`` outside the project) and once as committed. Each
database was written as DEF and converted to GDS with the kit's cell layouts (a conversion script
outside the project, no fill), and the check read each GDS::

    3 um:  TM2.bR at (1239.84, 346.88) in doris_chip: space 3.00 um over 1782.92 um
           TM2.bR at (1239.84, 2132.80) in doris_chip: space 3.00 um over 1782.92 um
           FAIL TM2.bR: 2 of 'Min. space beside a line wider than 5.0 um, over a run of more
           than 50.0 um, is 5.0 um' in doris_chip
    5 um:  PASS TM2.bR: no space under 5.0 um beside a TopMetal2 line wider than 5.0 um over a
           run of more than 50.0 um, in doris_chip

The two markers are the middles of the south and north gaps between the loops. The outer loop now
runs from 333.38 um to 343.38 um from the die edge and the inner one from 348.38 um to 358.38 um,
4.5 um outside the core; the mesh straps (5.0 um, not wider than 5.0 um) and the rows did not move.

The kit's rule deck, run with its ``topmetal2`` table (``run_drc.py --table=topmetal2``, its
recommended rules on) on two 10 um lines 3 um apart over 100 um, reported no TM2.bR marker; the
check reports that pair (``tests/cases/checks``, case ``wide_3um``).

Build
-----

``make signoff`` on a checkout of 8284847 with an empty build folder, from 09:47 UTC on
2026-12-28: synthesis to detailed placement by 09:52, clock trees and spares by 09:58, global
route 10:17, detailed route 10:18 to 11:58 (11 passes, 0 markers), then the default chain:

=====================  ==================  ======================  =======================
Round                  ends (UTC)          nets routed again       router passes, markers
=====================  ==================  ======================  =======================
route repair, shift    12:41               127                     10, 0
route repair, func     13:03               17                      4, 0
eco, func              13:21               1                       4, 0
eco, shift             13:37               1                       4, 0
sizing, func           13:57               3                       7, 0
sizing, shift          14:08               1                       4, 0
=====================  ==================  ======================  =======================

Each round printed ``every net that had a wire or was routed again has one``. Fill and the final
views ended at 14:10, the GDS at 14:15, and the keep-out check passed, as did its failure on the
copy with a Metal3 box. The final stage read::

    worst slack max 0.11
    worst slack min 0.03
    tns max 0.00

The own check on the final GDS (with seal ring and fill), run by hand while the sign-off ran and
again in ``make own_checks``::

    TM2.bR: 360 TopMetal2 polygons, 239 parts wider than 5.0 um, in doris_chip
    PASS TM2.bR: no space under 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of
    more than 50.0 um, in doris_chip

.. image:: figures/final_ring_spacing.png
   :width: 600

Sign-off
--------

``signoff run signoff/doris.toml --out build/signoff -j 12`` ran inside ``make signoff`` from
14:15 UTC (drc 3,158 s), without ``--record``, so ``runs/signoff.csv`` keeps release 2.0's
figures. The sign-off's summary::

    PASS  parasitics   3 of 3 items passed, 126 s
    OPEN  routing      5 of 6 items passed, 978 s
            fail top_layer: 46 nets above Metal5: adc_clk on TopMetal2 at 105.000 381.000 um, ...
    PASS  lvs          22 of 22 items passed, 1751 s
    PASS  drc          3 of 3 items passed, 3158 s
    figures: ... power_mw=34.03 period_ns=8.333 setup_slack_ns=0.11196 hold_slack_ns=0.025318
    SIGNOFF OPEN doris (not signed off): 30 passed; open: routing; not applicable: frozen,
    rebuilt, levels

Every other section passed (ir, clocks, electrical, slack, power, antenna, bench, coverage,
mutants, gatesim and the rest). The one open item is ``routing.top_layer``, the ``tool:`` row,
with the same 46 port nets on the bond pads' TopMetal2. The figures line gives setup +0.112 ns, hold
+0.025 ns, and power on the workload 34.03 mW.

After it, on the same final database and results (``make signoff`` ended with status 0)::

    PASS reset_xcheck: RTL and netlist in func and test mode, 2054 control output samples after
         reset, none X or Z
    PASS current_density: ... 25.4% of the DC limit (bar 70%)
    PASS decap_share: 84,528 decap cells ... = 87.53% (floor 4.0%)
    PASS spare_cells: 96 clusters, 1,440 spare cells of 69,579 cells = 2.07%, 0 used
    PASS signal_layers: 68,676 of 68,722 signal and clock nets routed with 509,653 vias; 0 shapes
         on TopVia1, TopMetal1, TopVia2, TopMetal2; 46 port pins above Metal5 on bond pads
    PASS utilization: ... = 53.11% (window 50.0 to 54.0%)
    PASS TM2.bR: no space under 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of
         more than 50.0 um, in doris_chip
    PASS netlist_bist: 6_final.v, 8 SRAMs pass March C- in 5141 cycles, and 8 of 8 stuck-bit runs
         raise bist_fail
    PASS scan_shift: 6 chains, 8984 flops, every pattern arrived intact after exactly its chain
         length
    power breakdown: total 34.329 mW against 34.030 mW: 0.88% (margin 1.0%)

What this run does not show
---------------------------

* No rule of the kit other than TM2.bR was checked beyond the sign-off's drc.
* The check's unshielded separation would also count a pair seen through a third shape; on this
  layout it reports none, so that case has not arisen.
