# watermelon-tcb: DORIS receiver baseband chip

watermelon-tcb is the baseband chip of a dual-frequency DORIS beacon tracking receiver for a
low-orbit satellite, in IHP SG13G2. It takes two 10-bit ADC streams at 48 MS/s (the 2 GHz and
400 MHz bands), mixes and decimates them to 12 MS/s, correlates every sample against the carrier
and code replicas of each tracked beacon in three correlator lanes at 120 MHz, closes the
carrier and code loops, and reports carrier phase, Doppler and pseudorange against an epoch
input. A host reaches the registers and memories over SPI. The chip is one flat level,
`doris_chip`, with a 72-site pad ring on a 2.48 mm die, eight SRAM macros and about 47,400 logic
cells.

![routed design](runs/figures/final_first_full_pass.png)

The design is **not signed off**. The flow runs from the RTL to a GDS with seal ring and metal
fill, and the full `signoff` run has been started on a trial GDS from the router's first passes.
Every check that failed on it is listed in `signoff/pending` with its figure and cause.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 120 MHz at the slow corner, hold at every corner | setup -2.03 ns, hold -1.81 ns (slow), removal -0.96 ns | first full pass, sign-off on the trial GDS |
| placed timing | slow-corner WNS no worse than -0.42 ns before routing | +0.15 ns | first full pass, placement |
| utilization | 52% at placement start | 51.3% (flow), 52.71% (utilization check after global placement) | first full pass, placement |
| block processing | at most 4,864 core cycles a block | 4,302 cycles | sign-off on the trial GDS, bench test=workload |
| loop update | at most 32 cycles from state read to NCO words written | 29 cycles | sign-off on the trial GDS, bench test=workload |
| size | about 31,000 cells (estimate), NUM_LANES 3 to 5 | 47,404 logic cells at NUM_LANES = 3 | first full pass, placement |
| scan | six chains balanced within 5% | six chains of 1,470 to 1,471 flops, shift simulation passes on the final netlist | first full pass, own checks |
| memory BIST | March C- on all eight SRAMs | passes on the RTL and both netlists | sign-off on the trial GDS, bench and gatesim |
| bench quality | coverage 90%, mutants 26 of 30 and 14 of 20 | lines 98.5%, branches 98.2%, mutants 28 of 30 and 20 of 20 | sign-off on the trial GDS |
| static IR drop | at most 2% per rail at 1.25 times the workload | not computed (no power figure, see open items) | sign-off on the trial GDS |
| current density | under 70% of the DC limit at 1.25 times the workload | not measured (no currents from sign-off) | own check on the sign-off run's currents |
| antenna, density, DRC, LVS | clean on the final GDS with seal ring and fill | antenna: 13 nets over; LVS: 629 shorts; DRC still running when this was written; 5,474 router violations left | sign-off on the trial GDS |
| keep-out | no Metal1 to Metal5 in the process monitor's keep-out | 4 shapes reach up to 0.05 um into it | first full pass, keep-out check |
| decap | in all free row space, at least 4% of placed cell area | 86.7% of placed cell area | first full pass, own checks |
| spare cells | about 2% of instances, a cluster within 150 um of every core point | 2.13%, every cell site within 126.8 um (points inside SRAMs up to 217 um) | first full pass, own checks |

The runs are recorded in `runs/`, and `runs/index.rst` has the table of flow runs.

## RTL freeze

The RTL is frozen at commit 6ba85e4. The outline follows from its measured area at placement
start: core 1,753.92 x 1,753.92 um, die 2,479.68 x 2,479.68 um (die_area_um2 6,148,813), 51.3%
utilization of the core less the keep-out. A later RTL change needs a reason from a report, a
review finding or a failing test.

| commit | change | reason |
|---|---|---|
| 12fa486 | measurement unit: the epoch target's borrow is a direct compare and the decrement runs beside it (proven equivalent) | setup -2.03 ns at `target_block` in the sign-off run on the first trial layout, a 60-level path |

## Open items

- The trial GDS comes from the router's first two passes (5,474 violations left) with no antenna
  round and no repair after routing, so routing, antenna, electrical and timing checks fail on it.
  The full router run reaches 20 passes; its time on twelve threads is not known yet.
- Timing (sign-off on the trial GDS): setup -2.03 ns on the measurement unit's epoch target block,
  a 60-level path that needs a register stage or a shorter form; hold -1.81 ns behind one
  core_clk leaf buffer that was legalized across the meas SRAM from its loads; removal -0.96 ns on
  the TRACK_RESET tree; recovery -1.30 ns on the rst_n bypass in shift.
- The port constraints count from the mean register arrival, while the limits judge the ADC, SPI
  and scan ports against the pin edge (sdc check).
- Power and IR drop were not computed: the workload run's ADC clock averages 20.21 ns since its
  early-block checks were added; they need a run of their own. The current-density check then has
  no input and fails.
- The spares' supply pins were left unconnected (grid check); the spares stage now repeats the
  supply rules, which is not rebuilt yet.
- The keep-out check fails by 4 shapes that reach up to 0.05 um into the keep-out; the routing
  obstructions need a margin.
- The routing check reads the 46 signal ports on the bond pads' TopMetal2 as signals above
  Metal5. A padded die needs its ports there; the limit's top layer is meant for routing, so that
  item stays pending with this reason.
- Two mutants survive in the draw over all modules (an unused SRAM read enable, the CORDIC's done
  flag without its reset); no pin-level test can catch them.
- The spare-cell target read literally (every core point) cannot be met beside the beacon SRAM in
  the south-east corner; the check judges every point where a cell can sit.

Every failing sign-off check has its row in `signoff/pending`. The record of this pass is
`runs/2026-12-21-first-full-pass.rst`.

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
| `make backend` | clock trees, spares, global route, decap, detailed route, route repair, fill, final views, GDS and the keep-out check |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/doris.toml` in full and the project's own checks |
| `make own_checks` | scan shift simulation on the final netlist, four-state reset simulation, current density, decap share, spare cells, utilization |

Each stage writes its database under `build/flow` and is redone when the content of its inputs
changes. The back-end stages run on eight threads and detailed routing on twelve, and results
repeat at those counts. `ROUTE_REPAIR=0` fills the routed database without the route repair,
and `ROUTE_ITERATIONS` bounds the router's passes for a quick trial layout.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `doris_chip`, core `doris_core` |
| tb/ | the self-checking top-level testbench and its vectors |
| model/ | the bit-exact reference model and the vector generator |
| constraints/ | SDC by mode: func, shift, bist |
| flow/ | ORFS synthesis settings and the project's Tcl stages |
| scripts/checks/ | the project's own checks for what sign-off does not measure |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface and review table |
| runs/ | the run table and a record of each run that decided something |
