Release 1.1: make signoff from a clean checkout of commit 73f7ded
==================================================================

Commit 73f7ded carries the flow of release 1.0 with the fixes of commit cf515cf, which had been
tried only on a copy of the release 1.0 database (record "Final sizing rounds on the release
database"). It was cloned into a fresh folder beside the project, its build folder linked to an
empty folder under /var/cache, and ``make signoff SIGNOFF="signoff run signoff/doris.toml
--record"`` was started at 02:18 UTC. The flow reached the GDS and the keep-out check at 06:22
(4 h 4 min). Stages ran on eight threads and detailed routing on twelve.

Its sign-off was stopped ten minutes in, once slack, clocks and electrical had passed. Each of the
three failed only on its own pending row, which the command fails by rule, so the run could not
end better than SIGNOFF FAIL::

   FAIL  electrical   28 of 29 items passed, 200 s
           fail pending/*: nothing fails under the pending row doris:electrical: remove the row
   FAIL  slack        60 of 61 items passed, 213 s
           fail pending/*: nothing fails under the pending row doris:slack: remove the row
   FAIL  clocks       21 of 22 items passed, 310 s
           fail pending/*: nothing fails under the pending row doris:clocks: remove the row

The rows were taken out in commit f4322e6, which also adds documents and the loop update's proof and
changes no flow or constraint file, and ``make signoff`` with the same command ran again in the
same checkout after ``git pull``. Release 1.1 is commit f4322e6. Make rebuilt nothing (every
stage's stamp kept its content and date), ran the keep-out check, the whole sign-off on twelve
jobs, the own checks and the netlist tests. The GDS judged is the one that this checkout built
from 73f7ded.

The flow differs from release 1.0 in three ways:

- ``repair_design`` in the route repair and eco rounds no longer sees a net whose loads pass the
  fanout limit of 8 only with its antenna diodes counted (15 such nets in the first round, 16 in
  the later ones).
- ``size_up_drivers`` takes up the ``c2p`` pin of each pad cell. The route repair's shift round
  took ``pad_scan_out_0/c2p``'s driver from ``sg13g2_buf_8`` to ``sg13g2_buf_16``.
- Two last rounds size cells alone, ``5_3_eco_size`` in func and ``5_3_eco_size_shift`` in shift,
  with a setup margin of 0.1 ns and a larger driver for each clock net whose register pins pass
  200 ps at the slow corner (one net, the lane 1 leaf of release 1.0's clock-pin miss, ``buf_8``
  to ``buf_16``).

Synthesis, placement, the tree, global route and detailed route gave the same figures as in
release 1.0, stage by stage.

Sign-off
--------

::

   SIGNOFF OPEN doris (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   PASS  electrical   28 of 28 items passed, 198 s
   PASS  slack        60 of 60 items passed, 206 s
   PASS  clocks       21 of 21 items passed, 316 s
   OPEN  routing      5 of 6 items passed, 1063 s
         fail top_layer: 46 nets above Metal5: adc_clk on TopMetal2 at 105.000 381.000 um, ...
   PASS  lvs          22 of 22 items passed, 1844 s
   PASS  drc          3 of 3 items passed, 3429 s

Every other check that applies passed: lock, design, bench, structure, size, placement, antenna,
crossings, equiv, parasitics, corners, coverage, grid, constrained, sdc, exceptions, gatesim,
power, macros, mutants, ir, rtl and goals. The figures, from the report and
``runs/signoff.csv`` (``--record``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - func and bist setup (slow)
     - -0.821 ns, 7 endpoints
     - +0.043 ns (``sample_count[0]`` to ``target_block[21]``)
   * - shift recovery (slow)
     - -0.036 ns, 17 endpoints
     - +0.185 ns
   * - hold, every mode and corner
     - +0.051 ns
     - +0.051 ns (shift, slow)
   * - typical-corner setup, func
     - +2.003 ns
     - +2.012 ns
   * - clock-pin slew (typical)
     - 150.62 ps, 2 pins over
     - 131.45 ps
   * - port skew in shift (slow)
     - 1.073 ns
     - 1.070 ns
   * - electrical
     - ``pad_scan_out_0/c2p`` 2.64 ns
     - no pin over
   * - power (workload, typical)
     - 46.588 mW
     - 46.577 mW
   * - IR drop VDD / VSS
     - 0.35% / 0.25%
     - 0.35% / 0.26%
   * - coverage, lines and branches
     - 98.7% / 98.4%
     - 98.7% / 98.4% (98.6% / 98.2% by the own bench alone)
   * - mutants, all and control
     - 93.3%
     - 96.7% and 100% (93.3% and 100% by the own bench alone)
   * - drc run time
     - 2,923 s
     - 3,429 s

The one mutant left is 21 (the CORDIC's ``done`` without its reset). Mutant 7 is now caught by
the extra bench's ``loop_reset`` run, which counts for the check but not at a release.

Own checks and netlist tests, same run::

   PASS reset_xcheck: RTL and netlist in func and test mode, 2054 control output samples after reset, none X or Z
   PASS current_density: 1989913 segments of VDD, VSS, 1989913 judged, 0 unplaced; worst VSS Metal1 ... = 29.3% of the DC limit (bar 70%)
   PASS decap_share: 81,809 decap cells, 974,032 um2 over 1,194,594 um2 of placed standard cells = 81.54% (floor 4.0%)
   PASS spare_cells: 96 clusters, 1,440 spare cells of 71,693 cells = 2.01%; farthest point (363, 363) is 126.8 um from cluster x0y0 (reach 150 um)
   PASS signal_layers: 69,857 of 69,903 signal and clock nets routed with 524,378 vias; 0 shapes on TopVia1, TopMetal1, TopVia2, TopMetal2
   PASS utilization: ... = 53.52% (window 50.0 to 54.0%)
   PASS netlist_bist: 6_final.v, 8 SRAMs pass March C- in 5140 cycles, and 8 of 8 stuck-bit runs raise bist_fail
   PASS scan_shift: 6 chains, 8980 flops, every pattern arrived intact after exactly its chain length

Make ended with status 0. The second ``make signoff`` took 67 minutes in all.

The keep-out check passed on the GDS and failed, as it must, on its copy with a Metal3 box.

Stages
------

The stage timing was run on each saved database during the flow with ``flow/stage_timing.tcl``
(two threads a mode). Setup is at the slow corner, hold at the fast one.

.. list-table::
   :header-rows: 1

   * - stage
     - func setup
     - shift setup
     - hold
     - antenna nets over the diode rounds
   * - clock tree (4_1_cts)
     - +0.077 ns
     - +0.112 ns
     - +0.050 ns
     -
   * - global route (5_1_grt)
     - -0.086 ns, 11 endpoints
     - +0.137 ns
     - -0.087 ns in shift, 13 endpoints
     -
   * - detailed route (5_3_route, extracted)
     - -0.992 ns, 95 endpoints
     - -1.225 ns, 69 endpoints
     - -0.049 ns, 9 endpoints
     - 41, 5, 5
   * - route repair, shift round
     - -1.296 ns, 94 endpoints
     - -1.016 ns, 15 endpoints
     - +0.005 ns
     - 20, 6, 1, 0
   * - route repair, func round
     - -0.039 ns, 2 endpoints
     - -1.024 ns, 15 endpoints
     - +0.051 ns
     - 4, 1, 0
   * - eco, func round
     - -0.012 ns, 1 endpoint
     - -1.024 ns
     - +0.054 ns
     - 0
   * - eco, shift round
     - -0.012 ns, 1 endpoint
     - +0.079 ns
     - +0.051 ns
     - 0
   * - sizing, func round
     - +0.048 ns
     - +0.065 ns
     - +0.055 ns
     - 0
   * - sizing, shift round; final
     - +0.043 ns
     - +0.185 ns
     - +0.052 ns (+0.051 ns at slow)
     - 0

The bist mode read the same as func at every stage. In the eco's func round, the release 1.0
run's ``fanout24833`` buffer no longer appears: the net of eight loads and a diode is kept from
``repair_design``, and func setup after the round read -0.012 ns where release 1.0 read
-0.816 ns. The sizing rounds found 3 and 8 endpoints inside the 0.1 ns margin and routed 19 and 2
nets again, with no antenna left.

Times: synthesis to detailed placement 5 minutes, the tree stage 4, spares 1, global route 18,
decap 1, detailed route 35, the route repair's shift round 88 (four diode rounds) and func round
32, the eco rounds 13 and 11, the sizing rounds 13 and 15, fill and final views under 1, GDS and
keep-out check 7. The second sign-off took 56 minutes (drc 3,429 s), the own checks
and netlist tests 10.

Flow against sign-off
---------------------

``scripts/records/correlation.py`` on the final database's stage timing and the sign-off
report::

   =====  =============  =========  =============  ====================
   mode   check, corner  flow (ns)  sign-off (ns)  flow - sign-off (ns)
   =====  =============  =========  =============  ====================
   func   setup slow     +0.043     +0.043         -0.000
   func   hold slow      +0.051     +0.051         -0.000
   func   hold fast      +0.052     +0.052         -0.000
   shift  setup slow     +0.185     +0.185         +0.000
   shift  hold slow      +0.051     +0.051         -0.000
   shift  hold fast      +0.052     +0.052         -0.000
   bist   setup slow     +0.043     +0.043         -0.000
   bist   hold slow      +0.051     +0.051         -0.000
   bist   hold fast      +0.052     +0.052         -0.000
   =====  =============  =========  =============  ====================

The typical corner is timed by sign-off alone.

Hand-off views
--------------

``make handoff`` in the same checkout rebuilt every view from this run's database in 110 s. The
pad list and the spare-cell map are the same as the committed ones.

Not run
-------

The release's sign-off is SIGNOFF OPEN and not PASS, because of the ``routing.top_layer``
``tool:`` row. The SRAM clock leads were not measured again in this run; the tree stage's timing
matched release 1.0's, whose record gives 0.52 to 0.64 ns. The equivalence proof of the loop
update (``tests/formal``) was added after commit 73f7ded and is not part of this run.
