# watermelon-tcb: DORIS receiver baseband chip

watermelon-tcb is the baseband chip of a dual-frequency DORIS beacon tracking receiver for a
low-orbit satellite, in IHP SG13G2. It takes two 10-bit ADC streams at 48 MS/s (the 2 GHz and
400 MHz bands), mixes and decimates them to 12 MS/s, correlates every sample against the carrier
and code replicas of each tracked beacon in three correlator lanes at 120 MHz, closes the
carrier and code loops, and reports carrier phase, Doppler and pseudorange against an epoch
input. A host reaches the registers and memories over SPI. The chip is one flat level,
`doris_chip`, with a 72-site pad ring on a 2.48 mm die, eight SRAM macros and about 47,400 logic
cells.

![routed design](runs/figures/final_fifth_pass.png)

The design is **not signed off**. The latest layout is the fifth pass
(`runs/2026-12-22-fifth-pass.rst`), built by `make place backend` from an empty build folder.
Its full sign-off run (`signoff run signoff/doris.toml --record`, on commit 3e97933's flow) ends
SIGNOFF FAIL: 26 checks pass, drc, lvs, antenna, electrical, hold in every mode at every corner,
power and IR among them, and the project's own checks and the final-netlist tests pass. Open:
func and bist setup at -0.090 ns (2 endpoints in the loop update), the clocks check's port skew
in scan shift (1.625 ns against 1.2: the SPI registers shift too early after this pass's SPI
clock change, fixed in `flow/cts.tcl` since and not yet run through routing), and the
`routing.top_layer` item, a `tool:` row. All three are listed in `signoff/pending`. Release 1.0 is
not made (see the open items).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 120 MHz at the slow corner, hold at every corner | setup -0.090 ns in func and bist (2 endpoints, the loop update's carr_freq[8] and code_freq[8], 0.13 ns in all); shift setup and recovery met; hold met in every mode at every corner (+0.046 ns) | fifth-pass sign-off (slack) |
| electrical | Liberty and SDC limits on slew, capacitance and fanout at every corner | met at every corner | fifth-pass sign-off (electrical) |
| clock trees | clock-pin slew within the bar, port registers near their clock's mean, SRAMs clocked about 0.5 ns early | slew within the bar; port skew in shift 1.625 ns against 1.2 (the SPI registers, open item); SRAM clock leads 0.52 to 0.64 ns with SRAM input hold +0.050 to +0.071 ns at the fast corner | fifth-pass sign-off (clocks); fifth pass, clock tree stage |
| placed timing | slow-corner WNS no worse than -0.42 ns before routing | +0.20 ns | fifth pass, placement |
| utilization | 52% at placement start | 52.0% of the core less the keep-out; 53.52% in the utilization check | fifth pass, global placement; own checks |
| block processing | at most 4,864 core cycles a block | 4,303 cycles | fifth-pass sign-off, bench test=workload |
| loop update | at most 32 cycles from state read to NCO words written | 29 cycles | fifth-pass sign-off, bench test=workload |
| size | about 31,000 cells (estimate), NUM_LANES 3 to 5 | 48,737 logic cells at NUM_LANES = 3; by unit in the specification (52,453 with the hierarchy kept) | fifth pass, placement; scripts/size/unit_cells.sh |
| scan | six chains balanced within 5% | six chains of 1,496 and 1,497 flops (8,980 scan flops); the shift simulation passes on the final netlist | fifth pass, scan stitch and final-netlist tests |
| memory BIST | March C- on all eight SRAMs | RTL: 5,139 cycles from the synchronized bist_en to bist_done, as specified, with abort and restart checked per cycle (bench); stuck read bits raise bist_fail (extra bench). Final netlist: passes from the pins in 5,140 cycles, and a stuck bit in each of the eight SRAMs raises bist_fail | bench on e676bf0; fifth pass, final-netlist tests |
| bench quality | coverage 90%, mutants 26 of 30 and 14 of 20 | mutants pass (survivors 7 and 21 in the draw over all modules, open items); coverage 98.6% of lines, 98.2% of branches; gatesim 20 of 20 | fifth-pass sign-off (bench, coverage, mutants, gatesim) |
| power and IR drop | static drop at most 2% per rail at 1.25 times the workload | power 46.489 mW; ir passes, fed at the six supply pads | fifth-pass sign-off (power, ir) |
| current density | under 70% of the DC limit at 1.25 times the workload | 33.4% (VSS Metal1), every one of the solver's 1,988,996 segments placed on the supply shapes, node-to-node links included | fifth-pass sign-off's IR data, own current-density check |
| antenna | no violation | none | fifth-pass sign-off (antenna) |
| DRC and density | clean; every 800 um window at least 25% per metal, Metal5 at most 60% global and 75% a window | drc passes (2,747 s); 931 pad-exit markers inside black boxes are not counted; global densities were read on the fourth pass's GDS with the same fill (Metal2 to Metal5 44.7% to 53.4%) | fifth-pass sign-off (drc); fourth pass, drc run of its own |
| LVS and routing | clean on the final GDS | LVS passes (SRAMs, pads and bond pads as black boxes); routing passes every item but the ports' top layer (a `tool:` row) | fifth-pass sign-off (lvs, routing) |
| keep-out | no Metal1 to Metal5 in the process monitor's keep-out | no shape (and the check fails on a copy with a Metal3 box there) | fifth pass, keep-out check |
| decap | in all free row space, at least 4% of placed cell area | 81.52% of placed cell area | fifth pass, own checks |
| spare cells | about 2% of instances, a cluster within 150 um of every core point | 2.01%, every cell site within 126.8 um (points inside SRAMs up to 259.8 um) | fifth pass, own checks |
| router | no violation after detailed routing | 0 after detailed routing, after each diode round and after each route repair and eco round | fifth pass |

The runs are recorded in `runs/`, and `runs/index.rst` has the table of flow runs.

## RTL freeze

The RTL is frozen at commit 6ba85e4. The outline follows from its measured area at placement
start: core 1,753.92 x 1,753.92 um, die 2,479.68 x 2,479.68 um (die_area_um2 6,148,813), 51.3%
utilization of the core less the keep-out. A later RTL change needs a reason from a report, a
review finding or a failing test.

| commit | change | reason |
|---|---|---|
| 12fa486 | measurement unit: the epoch target's borrow is a direct compare and the decrement runs beside it (proven equivalent) | setup -2.03 ns at `target_block` in the sign-off run on the first trial layout, a 60-level path |
| e676bf0 | memory BIST: every collar has its own March C- sequencer and clock gate beside its SRAM, started by its own run level; only run, done and fail cross the die, registered at both ends | second-pass sign-off: setup -3.93 ns at the state B collar behind one clock gate whose tree spanned the die, and flat synthesis had merged the collars' equal `expect_value` registers into one; findings B1 to B7 of the BIST clocking review |

## Open items

- Func and bist setup, -0.090 ns at 2 endpoints (fifth-pass sign-off): the loop update's divider
  `done` to `carr_freq[8]` and `code_freq[8]`. The route repair and eco rounds size and swap pins
  only after routing (their buffering stopped on RSZ-0074), and these paths kept 0.09 ns after
  both func rounds. A scripted eco on the routed database for them is the next step.
- Port skew in scan shift, 1.625 ns against the clocks check's 1.2 ns (3% of the 40 ns period):
  the fifth pass tapped the SPI clock mux's core_clk input as early as the tree allows, so that
  `spi_mosi` and `spi_cs_n` meet shift hold within their functional window (which the eco pass had
  missed by 0.549 ns of func setup), and the SPI registers then shift 1.63 ns ahead of the core
  registers' mean. `flow/cts.tcl` now delays that input back to 0.7 ns ahead of the core target
  (0.64 ns at the tree stage in a trial from the fifth pass's placement); the next full pass must
  show the port skew and the SPI window after routing.
- The shift repair sessions give the ADC and SPI inputs a tighter maximum input delay of their own
  (`flow/shift_guard.tcl`), so that shift hold repair stays inside the functional window; sign-off
  reads the constraints unchanged.
- One antenna net (`request_data[51]`, Metal2 ratio 361) took three diode rounds, each a detailed
  route of the whole die, in each of the first two route repair rounds without mending; the eco's
  reroute cleared it. A step that buffers such a net in the middle was tried as far as placement
  and is not in the flow.
- `routing.top_layer` is a `tool:` row: the command counts the 46 signal ports, which a padded die
  carries on the bond pads' TopMetal2, as routing above Metal5. The project's `signal_layers`
  check stands in and finds no signal or clock wire or via above Metal5 in the final database.
- Two mutants survive in the draw over all modules, and no test was found that the command can
  count. With survivor 7 (the sample buffer's read select ignores the band) every sequencer read
  also reads the other band's SRAM of the same bank, which changes only that SRAM's output latch,
  and nothing reads it: the capture takes the selected SRAM's word. A trace of every change on
  `spi_miso`, `meas_ready`, `bist_done`, `bist_fail` and `scan_out` was the same, byte for byte,
  on the RTL and the mutant in all ten bench runs, which had 16,384 to 147,456 such paired reads
  each. With survivor 21 (the CORDIC's `done` without its reset) a reset that meets `done` high
  leaves it high until the loop update's next start, which then loads the carrier filter from
  values that the same reset cleared to zero. In a scratch run that reset the chip just after
  each of the first three `done` pulses, `done` stayed stale for 331,077 core cycles and the pin
  trace was again identical. The RTL's own `filter_order` assertion in the loop update fails on
  that mutant, but the mutants check reads the RTL without assertions, and a bench probe inside
  the design cannot bind in its flattened simulation. No formal equivalence proof was run.
- The BIST inside checks (macro-pin watcher, stuck read bits, the `bist_active` check) run in an
  extra bench, which counts for coverage and mutants but not for the bench check or gatesim.
  In the mutants check the `bist_active` watcher cannot bind and is skipped with a note.
- The spare-cell target read literally (every core point) cannot be met beside the beacon SRAM in
  the south-east corner; the check judges every point where a cell can sit.
- The design is 48,737 logic cells at NUM_LANES = 3 (fourth pass, placement), against the plan's
  estimate of 31,000; the outline was set from the measured area at RTL freeze.
- Release 1.0 is not made. It needs `make signoff` from a clean checkout on the released commit.
  The fifth pass shows the time that takes on this machine: about 3 h 20 min of flow from an empty
  build folder and 50 minutes of sign-off (drc 2,747 s at twelve jobs), which fits a session; the
  release waits for a run on a commit whose sign-off leaves only `tool:` rows or targets missed by
  three attempts.

Every failing sign-off check has its row in `signoff/pending`.

## Building and testing

The project needs these tools on the path: `signoff` (the project's sign-off command; only its
SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, and Python 3 with numpy and pytest. The PDK is
IHP SG13G2 in `$PDK_ROOT/ihp-sg13g2`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, `signoff run signoff/doris.toml --only lock,design,bench,mutants,coverage`
(coverage of lines and branches is part of it), the bad-input cases of the project's own checks,
the flow through global placement with the floorplan and scan check, and `signoff run --early` on
the stitched placement.

| target | what it does |
|---|---|
| `make place` | synthesis to detailed placement, with the timing report and picture |
| `make backend` | clock trees, spares, global route, decap, detailed route, route repair, eco rounds, fill, final views, GDS and the keep-out check |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/doris.toml` in full, the project's own checks and the netlist tests |
| `make own_checks` | four-state reset simulation, current density, decap share, spare cells, signal layers (no signal wire above Metal5 but the ports on the bond pads), utilization |
| `make netlist_tests` | memory BIST (fault-free and with a stuck bit in each SRAM) and scan shift through the six chains, simulated from the pins on the final netlist |

Each synthesis and placement stage is redone when the content of its inputs changes; the
back-end stages follow their inputs' dates. The back-end stages run on eight threads and detailed
routing on twelve, and results repeat at those counts. The route repair runs by default in
shift and then func, and the eco rounds after it in func and then shift (`ROUTE_REPAIR=repair`
fills after the route repair without the eco, `ROUTE_REPAIR=shift` after its shift round alone,
`ROUTE_REPAIR=0` fills the routed database), and `ROUTE_ITERATIONS` bounds the
router's passes for a quick trial layout. `make handoff` writes the hand-off views of the final
database into build/handoff (GDS, LVS netlist, LEF abstract, Liberty and SPEF at three corners,
SDC per mode, pad list and spare-cell map); the pad list and the spare-cell map are also committed
in flow/handoff, beside their generators.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `doris_chip`, core `doris_core` |
| tb/ | the self-checking top-level testbench and its vectors, and the BIST bench that watches the memories and the BIST controller from inside (an extra bench of the coverage and mutants checks) |
| model/ | the bit-exact reference model and the vector generator |
| constraints/ | SDC by mode: func, shift, bist |
| flow/ | ORFS synthesis settings and the project's Tcl stages |
| scripts/checks/ | the project's own checks for what sign-off does not measure |
| scripts/size/ | the per-unit cell count from a hierarchy-kept synthesis (`unit_cells.sh`) |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface and review table |
| runs/ | the run table and a record of each run that decided something |
