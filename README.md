# watermelon-tcb: DORIS receiver baseband chip

watermelon-tcb is the baseband chip of a dual-frequency DORIS beacon tracking receiver for a
low-orbit satellite, in IHP SG13G2. It takes two 10-bit ADC streams at 48 MS/s (the 2 GHz and
400 MHz bands), mixes and decimates them to 12 MS/s, correlates every sample against the carrier
and code replicas of each tracked beacon in three correlator lanes at 120 MHz, closes the
carrier and code loops, and reports carrier phase, Doppler and pseudorange against an epoch
input. A host reaches the registers and memories over SPI. The chip is one flat level,
`doris_chip`, with a 72-site pad ring on a 2.48 mm die, eight SRAM macros and about 47,000 logic
cells.

![routed design, release 2.0](runs/figures/final_release_2_0_rerun.png)

The main branch holds **revision B**: release 1.2's function, with CONTROL[3] EPOCH_FALLING now in
the RTL, implemented again for at most 41.9 mW of core power on the testbench's workload, 10%
below release 1.2's 46.578 mW (specification, section Core power). Its levers come from the power
breakdown of release 1.2 (`runs/2026-12-23-power-breakdown.rst`): clock gates on the holding
registers of the core clock, clock-tree leaves sized to their load without dummy loads, and the
spare flops behind their cluster's closed gate. The RTL of commit a1bc053 also mends three
measurement faults (the RTL freeze table below).

The current release is **release 2.0**, tag `release-2.0` (commit f6ddcf4): revision B with the RTL of a1bc053,
built by the release 2.0 rerun on a clean checkout and signed off at 3bf4f5f, whose flow,
constraint and RTL files are the run's (`runs/2026-12-25-release-2.0-rerun.rst`). Its sign-off
ended **SIGNOFF OPEN**: 29 checks passed and one is open, `routing.top_layer`, the `tool:` row
(Open items). **Release 2.0 is therefore not signed off.** Core power on the workload is 34.026 mW
against at most 41.9 mW. The first release 2.0 run (`runs/2026-12-24-release-2.0.rst`) had ended
SIGNOFF FAIL on clock-pin slew and two NW.b1 markers, and its netlist BIST test failed; the flow
and the test were changed for those (Open items), the RTL was not.

The previous release is **release 1.2**, tag `release-1.2` (commit 2d8abbf). Its figures, records
and README are that commit's; it is not signed off (SIGNOFF OPEN, the `routing.top_layer`
`tool:` row). `make release_1_2` rebuilds and signs it off from a worktree of that commit
(build/release-1.2, about five hours), since main's build no longer runs ECO 1. Its scripts,
RTL patch and sign-off configuration stay in `eco/release-1.2`, copied unchanged from 2d8abbf, the
commit at which they run; main's build and CI do not read them.

## Release 2.0

Every figure is from the release 2.0 rerun: `make gds ROUTE_REPAIR=repair` on a clean checkout
(flow files of ddd0ad9, RTL of a1bc053) to the GDS, then `make signoff ROUTE_REPAIR=repair
SIGNOFF="signoff run signoff/doris.toml --record"` in the same checkout after `git pull` to
3bf4f5f, which rebuilt nothing of the flow. Its sign-off is named "sign-off" below.

| target | specification | measured | run |
|---|---|---|---|
| core power on the workload | at most 41.9 mW | 34.026 mW, 26.9% below release 1.2's 46.578 mW: clock 10.79 mW, registers 16.69 mW, logic 5.33 mW, SRAMs 1.16 mW (the check's own classes); the breakdown by class and unit reads 34.325 mW, 0.88% off | sign-off (power); power breakdown of the run |
| core clock | 120 MHz at the slow corner, hold at every corner | setup +0.059 ns (func and bist); shift: recovery +0.411 ns, setup +1.016 ns; hold +0.027 ns (fast corner), the worst of every mode at every corner | sign-off (slack) |
| clock trees | clock-pin slew within 150 ps at the typical corner, port registers near their clock's mean | slew 135.5 ps, the worst of 8,986 clock pins, none over, in every mode; port skew 0.912 ns against 1.2 (core_clk in shift); all 21 items pass | sign-off (clocks) |
| electrical | Liberty and SDC limits on slew, capacitance and fanout at every corner | no pin over in any mode at any corner | sign-off (electrical) |
| IR drop | static drop at most 2% per rail at 1.25 times the workload | VDD 3.28 mV (0.27%), VSS 2.27 mV (0.19%), fed at the six supply pads | sign-off (ir) |
| current density | under 70% of the DC limit at 1.25 times the workload | 25.5% (VSS Metal1), every one of 1,983,737 segments placed | own check on the sign-off's IR data |
| decap | in all free row space, at least 4% of placed cell area | 87.55% of placed cell area | own checks |
| spare cells | about 2% of instances, a cluster within 150 um of every core point | 2.07%, every cell site within 126.7 um (points inside SRAMs up to 259.3 um) | own checks |
| utilization | 52% at placement start | 51.7% at placement start; 53.11% in the utilization check | flow log (placement); own checks |
| size | about 31,000 cells (estimate) | 53,738 logic cells and 111,720 cells in the synthesized netlist, 69,587 placed cells | sign-off (size, placement) |
| scan | six chains balanced within 5% | six chains, 8,984 flops; the shift simulation passes on the final netlist | netlist tests of the run |
| memory BIST on the final netlist | March C- passes from the pins, a stuck bit raises bist_fail | passes in 5,141 cycles, and a stuck bit in each of the eight SRAMs raises bist_fail (flop and latch models with 0.1 ns from clock to Q) | netlist tests of the run |
| antenna | no violation | none | sign-off (antenna) |
| DRC | clean | drc passes (7,109 s); 931 pad-exit markers inside black boxes are not counted | sign-off (drc) |
| LVS and routing | clean on the final GDS | LVS passes (22 of 22; 200,193 instances, 69,681 nets, 50 ports); routing passes every item but the ports' top layer (the `tool:` row, tried again with signoff 1.6d: the same 46 nets) | sign-off (lvs, routing) |
| router | no violation after detailed routing | 0 markers after 12 passes of detailed routing, after its antenna round, and after the route repair's shift and func rounds and their diode rounds | flow logs of the run |
| function | bench, coverage and mutants | bench 16 of 16; coverage 98.7% of lines and 98.2% of branches (98.6% and 98.1% by the own bench alone); mutants 96.7% and 100% (93.3% and 100% by the own bench alone, survivor 21 as before); gatesim 22 of 22; faults 2 of 2; equiv and rtl pass | sign-off (bench, coverage, mutants, gatesim, faults, equiv, rtl) |
| keep-out | no Metal1 to Metal5 in the process monitor's keep-out | no shape (and the check fails on a copy with a Metal3 box there) | keep-out check of the run |

## Release 1.2 (previous release)

The base table is release 1.1's database, which release 1.2 rebuilt with the same figures, and
the ECO table is release 1.2's own. Both come from the runs of those commits.


| target | specification | measured | run |
|---|---|---|---|
| core clock | 120 MHz at the slow corner, hold at every corner | setup +0.043 ns in func and bist (the sample buffer's count to the measurement's target block); shift +0.185 ns (recovery on the reset bypass); hold +0.051 ns, the worst of every mode at every corner | release 1.1 sign-off (slack) |
| electrical | Liberty and SDC limits on slew, capacitance and fanout at every corner | no pin over in any mode at any corner (`pad_scan_out_0/c2p` now behind a buf_16) | release 1.1 sign-off (electrical) |
| clock trees | clock-pin slew within the bar, port registers near their clock's mean, SRAMs clocked about 0.5 ns early | slew 131.45 ps against 150 (typical corner, worst of 9,174 pins); port skew 1.070 ns against 1.2 in shift; SRAM clock leads 0.52 to 0.64 ns | release 1.1 sign-off (clocks); release 1.0 run, clock tree stage (release 1.1's tree stage timed the same) |
| placed timing | slow-corner WNS no worse than -0.42 ns before routing | +0.20 ns | fifth pass, placement (the release's placement inputs are the same) |
| utilization | 52% at placement start | 52.0% of the core less the keep-out; 53.52% in the utilization check | fifth pass, global placement; release 1.1 own checks |
| block processing | at most 4,864 core cycles a block | 4,303 cycles | release 1.1 sign-off, bench test=workload |
| loop update | at most 32 cycles from state read to NCO words written | 29 cycles | release 1.1 sign-off, bench test=workload |
| size | about 31,000 cells (estimate), NUM_LANES 3 to 5 | at NUM_LANES = 3: 55,019 logic cells in the synthesized netlist (`logic_cells`: buffers and ties aside), 114,697 cells in it in all (`synth_cells`: with the mapper's buffers, which the floorplan removes), 71,693 placed cells in the final layout (`placed_cells`: no fill or decap); 48,737 at placement by the flow's own count, which also leaves inverters aside; by unit in the specification (52,453 with the hierarchy kept) | release 1.1 sign-off (size, placement); fifth pass, placement; scripts/size/unit_cells.sh |
| scan | six chains balanced within 5% | six chains of 1,496 and 1,497 flops (8,980 scan flops); the shift simulation passes on the final netlist | release 1.1 run, final-netlist tests |
| memory BIST | March C- on all eight SRAMs | RTL: 5,139 cycles from the synchronized bist_en to bist_done, as specified, with abort and restart checked per cycle (bench); stuck read bits raise bist_fail (extra bench). Final netlist: passes from the pins in 5,140 cycles, and a stuck bit in each of the eight SRAMs raises bist_fail | release 1.1 sign-off (bench); release 1.1 run, final-netlist tests |
| bench quality | coverage 90%, mutants 26 of 30 and 14 of 20 | mutants 96.7% and 100% of the control draw (93.3% and 100% by the design's own bench alone, which binds at a release); the one survivor, 21, is proven equivalent at the loop update's outputs (`tests/formal`); coverage 98.7% of lines and 98.4% of branches (98.6% and 98.2% by the own bench alone); gatesim 20 of 20 | release 1.1 sign-off (bench, coverage, mutants, gatesim); `tests/formal/run.sh` |
| power and IR drop | static drop at most 2% per rail at 1.25 times the workload | power 46.577 mW; VDD drop 4.18 mV (0.35%), VSS 3.07 mV (0.26%), fed at the six supply pads | release 1.1 sign-off (power, ir) |
| current density | under 70% of the DC limit at 1.25 times the workload | 29.3% (VSS Metal1), every one of the solver's 1,989,913 segments placed on the supply shapes, node-to-node links included | release 1.1 sign-off's IR data, own current-density check |
| antenna | no violation | none | release 1.1 sign-off (antenna) |
| DRC and density | clean; every 800 um window at least 25% per metal, Metal5 at most 60% global and 75% a window | drc passes (3,429 s); 931 pad-exit markers inside black boxes are not counted; global densities were read on the fourth pass's GDS with the same fill (Metal2 to Metal5 44.7% to 53.4%) | release 1.1 sign-off (drc); fourth pass, drc run of its own |
| LVS and routing | clean on the final GDS | LVS passes (SRAMs, pads and bond pads as black boxes); routing passes every item but the ports' top layer (a `tool:` row) | release 1.1 sign-off (lvs, routing) |
| keep-out | no Metal1 to Metal5 in the process monitor's keep-out | no shape (and the check fails on a copy with a Metal3 box there) | release 1.1 run, keep-out check |
| decap | in all free row space, at least 4% of placed cell area | 81.54% of placed cell area | release 1.1 own checks |
| spare cells | about 2% of instances, a cluster within 150 um of every core point | 2.01%, every cell site within 126.8 um (points inside SRAMs up to 259.4 um) | release 1.1 own checks |
| router | no violation after detailed routing | 0 after detailed routing, after each diode round and after each route repair, eco and sizing round | release 1.1 run |

### ECO 1, epoch edge select

| target | specification | measured | run |
|---|---|---|---|
| metal-only change | no cell added, removed, moved or resized; base layers, clock tree, ports and top metals as in release 1.1 | cells_added, cells_removed, cells_moved and cells_resized 0, nets_rerouted 37; frozen passes all 11 items against the release 1.1 database (ports, pins, pin order, outline, placement, base layers, clock tree, and the wiring on TopVia1 to TopMetal2) | release 1.2 run, ECO sign-off (frozen, goals) |
| masks | as few as the routing allows | Metal1 to Metal5 and Via1 to Via4 differ (and their fill); Cont, Activ, GatPoly, TopVia1, TopMetal1, TopVia2, TopMetal2 and their fill do not. Metal5 and Via4 change only where seven released neighbours lost segments | release 1.2 run, `make eco_masks` of that commit |
| routing | touched nets only, no diode added | 30 touched and 7 neighbouring nets rerouted, on Metal2 to Metal4; 0 router markers; no antenna, so no jumper or diode | release 1.2 run, ECO route sessions |
| timing | every mode at every corner | func and bist setup +0.042 ns (from +0.043), shift +0.159 ns (from +0.185, a reset net routed again), hold +0.047 ns (from +0.051), the same in the flow and in sign-off; the new paths +1.488 ns setup and +0.151 ns hold at worst | release 1.2 run, ECO sign-off (slack) and `make eco_timing` of that commit |
| electrical, clocks, power and IR | as release 1.1 | electrical clean; clock slew 131.45 ps, port skew in shift 1.071 ns; power 46.578 mW; IR drop 4.18 mV (0.35%); current density 29.3% | release 1.2 run, ECO sign-off (electrical, clocks, power, ir); own checks |
| DRC, LVS, antenna | clean | drc and lvs pass; check_antennas finds none, and the route needed no jumper | release 1.2 run, ECO sign-off |
| function | the new bit as specified, the existing runs unchanged with it clear | bench 16 of 16 with the new run `epoch_edge`, gatesim 22 of 22; coverage 98.7% of lines and 98.4% of branches (98.6% and 98.2% by the own bench alone); mutants 96.7% and 100% (93.3% and 100% by the own bench alone); the fault with the select stuck at rising edges fails the bench; equiv and rtl pass against the patched RTL | release 1.2 run, ECO sign-off (bench, gatesim, coverage, mutants, faults, equiv, rtl) |
| scan and BIST | the new flop in the nearest chain, chains within 5% | chain 3 grows to 1,498 flops (others 1,496 and 1,497, 8,981 in all), and the shift simulation passes on the ECO netlist; BIST passes in 5,140 cycles and 8 of 8 stuck bits raise bist_fail | release 1.2 run, netlist tests on the ECO netlist |

The runs are recorded in `runs/`, and `runs/index.rst` has the table of flow runs.

## RTL freeze

The RTL was frozen at commit 6ba85e4. The outline follows from its measured area at placement
start: core 1,753.92 x 1,753.92 um, die 2,479.68 x 2,479.68 um (die_area_um2 6,148,813), 51.3%
utilization of the core less the keep-out. A later RTL change needs a reason from a report, a
review finding or a failing test; each is in the table below. Release 2.0 is built from the RTL
of a1bc053, the last row, at 51.7% utilization at placement start in its run.

| commit | change | reason |
|---|---|---|
| 12fa486 | measurement unit: the epoch target's borrow is a direct compare and the decrement runs beside it (proven equivalent) | setup -2.03 ns at `target_block` in the sign-off run on the first trial layout, a 60-level path |
| e676bf0 | memory BIST: every collar has its own March C- sequencer and clock gate beside its SRAM, started by its own run level; only run, done and fail cross the die, registered at both ends | second-pass sign-off: setup -3.93 ns at the state B collar behind one clock gate whose tree spanned the die, and flat synthesis had merged the collars' equal `expect_value` registers into one; findings B1 to B7 of the BIST clocking review |
| e70939f | revision B: ECO 1's RTL patch merged (CONTROL[3] EPOCH_FALLING) | release 1.2's function, now in the RTL |
| aaeb6bf and later | revision B: 29 clock gates (scan_en as test enable, open in reset) on the core clock's holding registers, in the register port, register file, measurement unit, state ports, loop update, scheduler, sample buffer and pass sequencer | power breakdown of release 1.2: 1,920 free-running registers that hold draw 9.74 mW; the gated groups hold 5.26 mW of it (specification, Core power) |
| 38ec130 | revision B: five of the 29 gates taken out again (`response_data`, the scheduler's `sram_write_data`, `block_first_number`, the hand-over registers, `pending_number`), their load conditions kept as enables; 24 new gates remain | the second pass's tree and routing: each group lies on both sides of the measurement SRAM, its gated subtree reached round the SRAM, and its clock cells crowded the die's densest pin field, where detailed routing stalled (`runs/2026-12-24-revision-b-routing-stall.rst`) |
| a1bc053 | measurement unit: a record's header reads all ones from the first copy of a new epoch into it until its own header; `meas_ready` follows a count of completed, unacknowledged records; sample buffer: pairs taken while BIST runs are counted and addressed, only their writes held off | three faults with legal input, each held by a run of the extra bench `measurement_tb` that fails on 1d32be4: a record torn by epoch e + 2 passed the documented header check, one MEAS_ACK dropped a second completed record, and a BIST run with samples arriving left SAMPLE_COUNT, and every later time tag and snapshot, behind the front ends' samples |

## Open items

- `routing.top_layer` is a `tool:` row: the command counts the 46 signal ports, which a padded die
  carries on the bond pads' TopMetal2, as routing above Metal5 (tried again on the release 1.1
  run, the same 46 nets). The project's `signal_layers` check stands in and finds no signal or
  clock wire or via above Metal5 in the final database.
- The shift repair sessions give the ADC and SPI inputs a tighter maximum input delay of their own
  (`flow/shift_guard.tcl`), so that shift hold repair stays inside the functional window; sign-off
  reads the constraints unchanged.
- An antenna net that the diode rounds do not mend costs a detailed route of the whole die a round
  (three in each of the fifth pass's first two route repair rounds, three in release 1.0's shift
  round, and four in release 1.1's, which took 88 minutes). A step that buffers such a net in the middle was tried as far as placement
  and is not in the flow.
- Mutant 21 (the CORDIC's `done` without its reset) survives the mutants check, and is equivalent
  at the loop update's outputs. A reset that meets `done` high leaves it high while the unit's
  clock gate is closed, and the first gated edge after it loads the carrier filter from values
  that the same reset cleared. `tests/formal/run.sh` proves, without a depth bound (ABC signal
  correspondence and PDR, about 40 s), that `loop_update` with and without the fault gives the
  same outputs at every step with its inputs, clock and reset free, and fails with a
  counterexample on a sequencer without its reset (`tests/cases/formal`); its model has no delays
  and covers `NUM_LANES = 3` alone. The extra bench's `loop_reset` watcher, bound into
  `cordic_atan2`, catches the fault in a hierarchical simulation but has no instance to bind to in
  the mutants check's flattened one.
- Mutant 7 (the sample buffer's read select ignores the band) is caught only by the extra bench's
  `loop_reset` run, which watches the sample buffers at their pins (no two read on one core edge,
  2,048 reads each in two blocks). By the design's own bench alone, which binds at a release, the
  mutants check reads 93.3% (release 1.1 sign-off), above its bar.
- The BIST inside checks (macro-pin watcher, stuck read bits, the `bist_active` check) run in an
  extra bench, which counts for coverage and mutants but not for the bench check or gatesim.
  In the mutants check the `bist_active` watcher cannot bind and is skipped with a note.
- The first release 2.0 run's clock-pin slew (five pins up to 371.5 ps at the typical corner) came
  from leaves whose wires run round an SRAM, which the tree stage's placement estimate does not
  see, and its two NW.b1 markers from a clock gate's NWell 1.75 um from the sample buffer SRAMs'
  east edge NWell. The global route stage now sizes and splits such leaves on its own parasitics
  (`flow/clock_leaves.tcl`), and rows stop 2.4 um short of an SRAM in x; release 2.0 passes the
  clocks check (135.5 ps) and drc. The leaf step runs once, at global route: a leaf that the
  route repair's rounds lengthen later is judged only by the sign-off.
- The netlist BIST test failed on the first release 2.0 run's netlist. The kit's flop models change
  Q in the delta of their clock edge, so that behind revision B's clock gates and delay cells a
  register can take its driver's new value at the same edge in Icarus (six registers did so on the
  release 2.0 rerun's clock-tree netlist). The test now gives the flop and latch models 0.1 ns from
  clock to Q in a run-time copy. The failing netlist was not kept, and the test without the delay
  passes on release 2.0's final netlist, so the cause of that failure is not proven.
- Hold at the fast corner is +0.027 ns in release 2.0 (+0.054 ns in the first release 2.0 run), a
  lane register to a scheduler register's scan data pin, in func, shift and bist alike.
- The core ring's loops stand 5 um apart, for the kit's TopMetal2 wide-line spacing rule TM2.bR,
  which the project's own check `topmetal2_wide_space.py` measures on the final GDS. A clean build
  of 8284847 through the default chain (`runs/2026-12-28-ring-spacing.rst`) passes it with no
  marker and signs off OPEN, 30 passed, open only `routing.top_layer`, the `tool:` row; setup
  +0.112 ns, hold +0.025 ns, power 34.03 mW, drc and lvs pass. No other rule of the kit was
  checked beyond the sign-off's drc.
- The default chain of `make signoff` (the route repair's shift and func rounds, the eco's func and
  shift rounds and the two sizing rounds) was built on revision B in one run of its own
  (`runs/2026-12-26-default-chain.rst`, commit 9d2f992, its first two route repair rounds kept
  from the build of 1f07792): SIGNOFF OPEN, 30 passed, open only `routing.top_layer`, the
  `tool:` row; setup +0.119 ns, hold +0.027 ns, power 34.027 mW, drc, lvs, routing opens and
  parasitics pass. In each of the four rounds after the route repair, the hold repair finds the
  scheduler's `walk_beacon[0]` scan data pin (+0.027 to +0.028 ns) under its 0.05 ns margin,
  changes no cell and leaves the pin's net without its wire, so the round routes that net again
  over the whole die (12 to 22 minutes a round in that run) and gains nothing on it. That run was
  not a release and did not renew `runs/signoff.csv`.
- Unbroken, the flow to the GDS took about 4 h 15 min in the release 2.0 rerun and the full
  sign-off about 2 h 20 min (drc alone 2 h), so a release run did not fit one working session with
  its sign-off; release 2.0's sign-off ran in the session after its flow, on the same build folder.
  The default chain's run above took 2 h 30 min from synthesis to the GDS of 1f07792 and 56
  minutes of sign-off (drc 3,293 s), on another machine.
- The route repair's rounds each rerun the detailed router's first passes over the whole die
  (about 30 minutes a round in the first release 2.0 run, 605 markers in the first pass for 9 touched
  nets), which is why the release 2.0 runs stopped the chain after the func round (`ROUTE_REPAIR=repair`).
- Detailed routing spends its last passes on one spot at the measurement SRAM's north-west corner
  (the first pins of its north row, beside the N-S traffic along its west edge): the three revision
  B netlists routed before the first release 2.0 run left their stubborn markers there, and the rehearsal's seventh and
  eighth passes took 5.6 and 16.3 minutes on it alone. No relief (cell keep-out or routing capacity
  cut at that corner) has been tried yet.
- Revision B's global route and its repairs use the extraction's own per-layer figures
  (`flow/route_rc.tcl`). They match the extracted worst slack on release 1.2's netlist within
  6 ps, but per endpoint they read chains of short nets up to 0.54 ns too slow and long nets up
  to 0.37 ns too fast, so the repair at global route can chase paths that are met once routed
  (`runs/2026-12-23-global-route-correlation.rst`).
- A metal ECO on revision B would change Metal5 and Via4 through released neighbours, as ECO 1
  did (integration notes, Metal ECO): no script yet keeps a released net's upper wiring.
- The epoch edge bench's remaining weak points: the interface does not say whether a fall
  accepted exactly on E + 5, with an epoch pending while TRACK_RESET is being set, counts as
  dropped (EPOCH_MISSED) or discarded, so no run tries it; the epoch logic's reset on E + 5 is
  bounded only by the EPOCH_MISSED outcomes on E + 4 and E + 6; the extra bench `epoch_edge_tb`
  runs in the coverage and mutants checks only, never on a netlist; its two one-cycle faults
  (`tests/cases/bench`) are run by hand, because the faults check does not count a failing extra
  bench; and placing a pad change on an exact core edge relies on simulation without delays.
- The measurement bench's runs leave some faults unseen (`tests/cases/bench/README.rst`): a
  snapshot misplaced by fewer than about six samples after BIST, a MEAS_ACK on the cycle of a
  completion, and three records completed unacknowledged. Like the other extra benches it runs in
  the coverage and mutants checks only, never on a netlist.
- The four-state behaviour of the new clock gates with an unknown enable has been checked on the
  RTL, the synthesized netlist and the rerun's final netlist (`reset_xcheck.py`).
- The spare-cell target read literally (every core point) cannot be met beside the beacon SRAM in
  the south-east corner; the check judges every point where a cell can sit.
- The design is 55,019 logic cells in the synthesized netlist at NUM_LANES = 3 (release 1.1
  sign-off, size check), against the plan's estimate of 31,000; the outline was set from the
  measured area at RTL freeze.

## Releases

Release 2.0 is tag `release-2.0` (commit f6ddcf4), and its record is `runs/2026-12-25-release-2.0-rerun.rst`. A
clean clone beside the project, its build folder linked to an empty folder under /var/cache, ran
`make gds ROUTE_REPAIR=repair` from 03:46 UTC on 2026-12-25 to the GDS at 08:59 (the global route
stage stopped twice in its new clock-leaf step and ran to the end from 05:16 on ddd0ad9, whose
fixes changed no earlier stage). After `git pull` to 3bf4f5f, which changes no flow, constraint or RTL file,
`make signoff ROUTE_REPAIR=repair SIGNOFF="signoff run signoff/doris.toml --record"` ran in the
same checkout from 09:45 UTC, rebuilt nothing of the flow, and ended SIGNOFF OPEN (29 passed;
open: routing, the `tool:` row) at 12:06, with the own checks, netlist tests and power breakdown
passing after it; `--record` renewed `runs/signoff.csv` with its figures, and `make handoff`
wrote every hand-off view from its final database. Because of the `tool:` row the release is not
signed off. The tag is on the commit that records the run. Against 3bf4f5f it changes documents,
`runs/signoff.csv`, the pad list and spare-cell map that `make handoff` wrote, and the ECO 1
copies in `eco/release-1.2`, which no stage reads; no flow, constraint, RTL or bench file.

The first release 2.0 run (RTL of a1bc053, flow before eef5e02) ran on a clean checkout from
21:31 UTC on 2026-12-24 and ended SIGNOFF FAIL on clock-pin slew and drc
(`runs/2026-12-24-release-2.0.rst`); no tag was set.

Release 1.2 is tag `release-1.2` (commit 2d8abbf), and its record is
`runs/2026-12-23-release-1.2.rst`. It is rebuilt from that commit alone, with `make release_1_2`.

Release 1.1 is commit f4322e6 (tag `release-1.1`). `make signoff SIGNOFF="signoff run
signoff/doris.toml --record"` ran on a clean checkout of commit 73f7ded, beside the project and
with its build folder empty, from 02:18 UTC: 4 h 4 min of flow to the GDS. Its sign-off passed
slack, clocks and electrical, which then failed only on their own stale pending rows, and was
stopped. Commit f4322e6 takes those rows out and adds documents and the loop update's proof; it
changes no flow or constraint file. After `git pull` to it, `make signoff` ran again in the same
checkout, rebuilt nothing and ended SIGNOFF OPEN after 56 minutes of sign-off and 10 of own checks
and netlist tests (`runs/2026-12-23-release-1.1.rst`). The figures in release 1.2's base table
are that run's, and `make handoff` built every hand-off view from its final
database. Because of the `tool:` row the release is not signed off.

Release 1.2 is ECO 1 on release 1.1's database. The
base flow ran from a clean checkout of commit 896065c (the same flow and constraints) from 12:30
UTC and reached the GDS in 3 h 43 min; the base sign-off, the ECO's build on that database and
the ECO's sign-off then ran in the same checkout after `git pull`, as the parts of `make signoff`
and not as one command (`runs/2026-12-23-release-1.2.rst`). The base sign-off ended SIGNOFF OPEN
with the figures of release 1.1, unchanged in `runs/signoff.csv`, and the ECO's sign-off ended
SIGNOFF OPEN (30 passed; open: routing, the `tool:` row); its figures joined `runs/signoff.csv`
(`--record`). `make handoff` wrote every view from the ECO's database. Because of the `tool:` rows
the release is not signed off.

Release 1.0 is commit b7a6546 (tag `release-1.0`), from the same kind of run on 2026-12-22
(`runs/2026-12-22-release-1.0.rst`). It ended SIGNOFF FAIL on one pad input's slew, with func and
bist setup, shift recovery and one clock pin's slew open.

Release 2.0's one open sign-off check, `routing.top_layer`, has its `tool:` row in
`signoff/pending`; no other check of that run fails.

## Building and testing

The project needs these tools on the path: `signoff` (the project's sign-off command; only its
SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, SymbiYosys with ABC and Yices, Verilator, Icarus Verilog, KLayout, and Python 3 with
numpy and pytest. The PDK is IHP SG13G2 in `$PDK_ROOT/ihp-sg13g2`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, `signoff run signoff/doris.toml --only lock,design,bench,mutants,coverage`
(coverage of lines and branches is part of it) on the testbench with its patches applied
(`make bench_source`), the bad-input cases of the project's own checks, the loop update's
equivalence proof (`tests/formal`) with its counterexample case, the flow through global placement
with the floorplan and scan check, and `signoff run --early` on the stitched placement.

| target | what it does |
|---|---|
| `make place` | synthesis to detailed placement, with the timing report and picture |
| `make backend` | clock trees, spares, global route, decap, detailed route, route repair, eco and sizing rounds, fill, final views, GDS and the keep-out check |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/doris.toml` in full, the project's own checks, the netlist tests and the power breakdown |
| `make bench_source` | the testbench with the patches in `eco/epoch_edge_select` applied, in build/bench, which the sign-off configuration reads |
| `make stage_power STAGE=4_2_spares` | power of a stage's database on the workload, with the activity that the sign-off simulates for that netlist and the breakdown by class and unit |
| `make power_breakdown` | power by class and unit on the signed-off database, within 1% of the sign-off's figure |
| `make release_1_2` | release 1.2 rebuilt and signed off from a worktree of its commit |
| `make own_checks` | four-state reset simulation, current density, decap share, spare cells, signal layers (no signal wire above Metal5 but the ports on the bond pads), utilization, TopMetal2 wide-line spacing (the kit's rule TM2.bR) on the final GDS |
| `make netlist_tests` | memory BIST (fault-free and with a stuck bit in each SRAM, the kit's flop and latch models given 0.1 ns from clock to Q in a run-time copy) and scan shift through the six chains, simulated from the pins on the final netlist |

Each synthesis and placement stage is redone when the content of its inputs changes; the
back-end stages follow their inputs' dates. The back-end stages run on eight threads and detailed
routing on twelve, and results repeat at those counts. The route repair runs by default in
shift and then func, the eco rounds after it in func and then shift, and two last rounds that
size cells alone, again in func and then shift (`ROUTE_REPAIR=repair`
fills after the route repair without the eco, `ROUTE_REPAIR=size` after it and one sizing round in
func, `ROUTE_REPAIR=shift` after its shift round alone,
`ROUTE_REPAIR=0` fills the routed database), and `ROUTE_ITERATIONS` bounds the
router's passes for a quick trial layout. `make handoff` writes the hand-off views of the final
database (`HANDOFF_FLOW` names another flow folder) into build/handoff (GDS, LVS netlist, LEF abstract, Liberty and SPEF at three corners,
SDC per mode, pad list and spare-cell map); the pad list and the spare-cell map are also committed
in flow/handoff, beside their generators.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `doris_chip`, core `doris_core` (revision B) |
| eco/epoch_edge_select/ | the bench patch of ECO 1 (release 1.2), applied to a copy of tb/ for every bench run |
| eco/release-1.2/ | ECO 1's scripts, RTL patch and sign-off configuration as they run at commit 2d8abbf (release 1.2), outside main's build and CI |
| tb/ | the self-checking top-level testbench and its vectors, the BIST bench that watches the memories and the BIST controller from inside, the epoch edge bench (`epoch_edge_tb`) and the measurement bench (`measurement_tb`); the three extra benches run in the coverage and mutants checks |
| model/ | the bit-exact reference model and the vector generator |
| constraints/ | SDC by mode: func, shift, bist |
| flow/ | ORFS synthesis settings and the project's Tcl stages |
| scripts/checks/ | the project's own checks for what sign-off does not measure |
| scripts/power/ | the per-instance power dump and the breakdown by class and unit |
| scripts/size/ | the per-unit cell count from a hierarchy-kept synthesis (`unit_cells.sh`) |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface and review table |
| runs/ | the run table and a record of each run that decided something |
