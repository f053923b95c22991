Fifth pass: the SPI input window in scan shift, hold mending, a rebuild from an empty build folder
==================================================================================================

This pass is the whole flow run by ``make place backend`` from an empty build folder on a new
machine: no database of the earlier passes was left. Synthesis, placement and the scan stitch ran
on commit 2256ca3; the back-end stages ran on the scripts of commits 270ae88 to 3e97933, each
stage after the last change to its own inputs (the front-end stages' inputs did not change
between those commits, and their stamps are content stamps). Stages ran on eight threads,
detailed routing on twelve.

The SPI input window
--------------------

The eco pass's sign-off missed func and bist setup by 0.549 ns on ``spi_mosi`` into the SPI
slave's ``command[0]``. In scan shift the tester drives ``spi_mosi`` and ``spi_cs_n`` from the
core_clk pad edge (minimum input delay 0) into the SPI registers, which test mode clocks from
core_clk through the SPI clock mux; shift hold then asks for delay on the input, and a shift
session, which sees only its 40 ns period, added it with nothing to bound it. In the functional
mode the same path has 5 ns from the falling SCLK edge (input delay 45 ns of the 100 ns period).

Three changes, each judged before the next:

1. ``flow/shift_guard.tcl``: in the shift repair sessions alone, the ADC and SPI inputs take the
   maximum input delay that makes the shift setup check as strict as the functional one (the
   window, less the shift clock's extra latency at the mux, measured in the session from the
   early arrivals at the mux's two inputs, plus 0.1 ns). Hold repair keeps setup slack, so it
   stops at the functional budget. Sign-off and the flow's reports read ``constraints/shift.sdc``
   unchanged. With the guard alone the tree stage left::

      spi_mosi to u_core.u_register_port.u_spi_slave.command[0]/D
        shift hold, fast corner   -0.202 ns (3 dlygate4sd3 and 2 more on the path)
        functional setup, slow    +0.546 ns (mirrored in the shift session)

   Delay cells are about 2.8 times slower at the slow corner (dlygate4sd3_1: 0.813 against
   0.286 ns here), and the input pad 16 times (0.815 against 0.049 ns), so 0.25 ns of hold at
   the fast corner costs about 0.7 ns of setup at the slow one: the window cannot be filled.

2. The tree stage had delayed the SPI mux's core_clk input by 0.63 ns so that the SPI registers
   shift with the core registers. Without it, the tree stage met setup and hold in every mode
   (shift hold +0.038 ns at the fast corner), but on the global-route estimate the path from the
   core_clk pad to the mux's input was 0.6 ns slower again, and the same paths read::

      spi_mosi to receive_shift[0]: shift hold -0.280 ns (fast), functional setup +0.559 ns (slow)

   The shift round's hold repair then spent 1,160 of its 1,200 iterations on that endpoint,
   left about 1,100 others inside its margin, and its placement moves overflowed the
   incremental route (``[ERROR GRT-0116] Global routing finished with congestion``).

3. The SPI mux's core_clk input now leaves its leaf of the core_clk tree for the earliest tree net
   that the tree offers once its wire is repeated (``flow/cts.tcl``), 1.74 ns at the placement
   estimate against 2.38 on the leaf. A trial from the same placement read, on the global-route
   estimate before any repair::

      spi_mosi to receive_shift[0]: shift hold +0.120 ns (fast), functional setup +1.220 ns (slow)
      spi_mosi to command[0]:       shift hold +0.122 ns (fast), functional setup +1.213 ns (slow)

   The SPI registers now shift ahead of the core registers, and their shift paths into the core
   registers take hold delay on crossings that the functional mode bounds at 8 ns: the tree
   stage's shift session inserted 1,040 hold buffers, against 862 with the mux on its leaf.

Hold repair that stalls
-----------------------

Two more faults showed at global route:

- The guarded inputs held hold repair on one endpoint. The shift sessions now repair hold with
  the guarded inputs' hold set aside first, then those inputs in a bounded second pass of 200
  iterations (``shift_guard_repair_hold``).
- Hold repair also stalled where setup had room: 930 iterations on the BIST controller's
  ``fail_sync[7]`` to the beacon collar's ``drain[0]`` scan input, -0.143 ns at the fast corner
  with 38.6 ns of setup at the slow one, inserting and taking back buffers (RSZ-0064).
  ``flow/mend_hold.tcl`` puts one delay cell or buffer before each such load pin, chosen from
  the hold it lacks, where the setup slack keeps three times the cell's slow delay. The first
  call of ``insert_buffer`` stopped with signal 8 in ``dpl::Opendp::pointOffMacro`` before the
  detailed placer had its grid, so it runs after a detailed placement, inside the incremental
  route. On a copy of the shift round's database, two passes took hold from -0.13 to +0.01 ns.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - func setup (slow)
     - shift hold (fast)
     - other
   * - detailed placement
     - WNS +0.20 ns
     - not timed (no tree)
     - 48,737 logic cells, 14,845 buffers, inverters and ties; 52.0% utilization at placement start
   * - clock tree (4_1_cts)
     - WNS +0.077 ns
     - WNS +0.050 ns (every mode)
     - SRAM clocks 0.52 to 0.64 ns ahead of the median core_clk register; SRAM input hold +0.050
       to +0.071 ns (fast); 1,043 hold buffers
   * - spare cells (4_2_spares)
     - WNS +0.016 ns
     - WNS +0.036 ns (every mode)
     - 96 clusters at a 175.4 um pitch
   * - global route (5_1_grt, after the shift, bist and func rounds)
     - WNS -0.172 ns, 3 endpoints (the loop update's code_freq[31], carr_freq[31], code_freq[30])
     - WNS -0.144 ns, 4 endpoints (front_end phase[0] and phase[1..2])
     - overflow 0 after 21 extra iterations; mend_hold: 2 cells in the shift round
   * - detailed route (5_3_route, extracted)
     - WNS -1.263 ns, 54 endpoints (the measurement unit's target_index and target_block)
     - WNS -0.041 ns, 15 endpoints; slow-corner hold -0.237 ns at the meas SRAM's A_DIN
     - 0 router violations after 7 passes, and 0 again after one diode round; 35 minutes on twelve
       threads
   * - route repair, shift round (5_3_repair_shift)
     - WNS -1.963 ns, 70 endpoints
     - met (+0.007 ns); shift setup -0.736 ns, 87 endpoints (rst_n to the meas collar's resets)
     - 2,372 nets routed again; 77, 13 and 2 diodes in three rounds, one net left (request_data[51],
       Metal2 ratio 361 against 200); 58 minutes
   * - route repair, func round (5_3_repair)
     - WNS -0.055 ns, 2 endpoints
     - met (+0.051 ns); shift setup -0.752 ns, 83 endpoints
     - 99 nets; the antenna net kept its violation through three more diode rounds, 37 minutes
   * - eco, func round (5_3_eco_func)
     - WNS -0.090 ns, 2 endpoints
     - met (+0.050 ns); shift setup -0.752 ns
     - 9 nets; the reroute cleared the antenna net (check_antennas: 0 nets); 13 minutes
   * - eco, shift round (5_3_eco_shift)
     - WNS -0.090 ns, 2 endpoints (the loop update's carr_freq[8] and code_freq[8])
     - met (+0.051 ns); shift setup +0.012 ns
     - 10 nets, 0 router violations, 0 antenna nets; 11 minutes. Fill, final views and the GDS
       followed (keep-out check passes, and fails on its copy with a Metal3 box)

Each route repair round reads the extracted parasitics of the round before. A net that a round
buffers again gets the placement estimate in its session, and its routed wire is longer: the shift
round read its reset tree at +0.22 ns in session and -0.736 ns once routed and extracted
(``rst_n`` through five ``sg13g2_buf_1`` driving up to 222 fF, slews to 1.4 ns), and the second
shift round, which sized those drivers on the extracted wires, took it to +0.012 ns. The stalled
antenna net cost three detailed routes in each of the first two rounds; a step that puts a buffer
in the middle of such a net was written and tried on a copy of ``5_3_repair.odb`` as far as the
placement, but not run through routing, and is not in the flow.

Sign-off
--------

``signoff run signoff/doris.toml --out build/signoff -j 12 --record`` on the fifth pass's
database, with the working tree of commit 3e97933 and the uncommitted Makefile and document
changes that follow it (none read by the flow's stages)::

   SIGNOFF FAIL doris (not signed off): 26 passed; failed: clocks; open: routing, slack
   OPEN  slack   fail setup/func/slow_1p08V_125C: -0.090248 ns, u_core.u_loop_update.u_divider.done/Q
                 to u_core.u_loop_update.carr_freq[8]/D; 2 of 18791 endpoints miss
                 fail setup/bist/slow_1p08V_125C: the same
   FAIL  clocks  fail port_skew/shift/slow_1p08V_125C/core_clk: 1.6254 ns (at most 1.2),
                 u_core.u_register_port.u_spi_slave.request_data[0]/CLK at 2.541, mean 4.167;
                 5 of 40 port registers over
   OPEN  routing fail top_layer: 46 nets above Metal5 (the ports on the bond pads; a tool: row)

drc (2,747 s), lvs, antenna, electrical, hold in every mode at every corner (worst +0.046 ns),
power (46.489 mW), ir, bench, coverage (98.6% of lines, 98.2% of branches), mutants (survivors 7
and 21 as before), gatesim, equiv, crossings and the rest passed. The flow's timing of
``5_3_eco_shift`` read the same worst setup, -0.090 ns at 2 endpoints.

The clocks failure comes from change 3 above. From the earliest tap the SPI registers shift 1.63
ns ahead of the core registers' mean once routed, and sign-off holds the registers on port paths
within 3% of the period, 1.2 ns in shift, of their clock's mean. ``flow/cts.tcl`` now delays the
tapped input back to 0.7 ns ahead of the core registers' target; in a trial of the tree stage
from this pass's placement the SPI registers read 1.25 ns early before the delay and 0.64 ns after
it. The same trial, at three threads up to the spares and eight for the global route, read on the
global-route estimate before its repair rounds::

   spi_mosi to receive_shift[0]: shift hold +0.137 ns (fast), functional setup +0.492 ns (slow)
   spi_mosi to command[0]:       functional setup +0.486 ns (slow)

Its global route stage first stopped in the incremental route after ``repair_design``
(``[ERROR GRT-0116] Global routing finished with congestion``); ``flow/global_route.tcl`` now
routes every net again when that happens, and did so with no overflow. The next full pass must
show the port skew and the SPI window after routing.

Own checks and netlist tests on this pass's final database
----------------------------------------------------------

``make own_checks``::

   PASS reset_xcheck: RTL and netlist in func and test mode, 2054 control output samples after reset, none X or Z
   PASS current_density: 1988996 segments of VDD, VSS, 1988996 judged, 0 unplaced; worst VSS Metal1 ... = 33.4% of the DC limit (bar 70%)
   PASS decap_share: 81,813 decap cells, 974,175 um2 over 1,195,044 um2 of placed standard cells = 81.52% (floor 4.0%)
   PASS spare_cells: 96 clusters, 1,440 spare cells of 71,778 cells = 2.01%; farthest point (363, 363) is 126.8 um from cluster x0y0 (reach 150 um)
   PASS signal_layers: 69,960 of 70,006 signal and clock nets routed with 524,163 vias; 0 shapes on TopVia1, TopMetal1, TopVia2, TopMetal2; 46 port pins above Metal5 on bond pads
   PASS utilization: ... = 53.52% (window 50.0 to 54.0%)

``make netlist_tests``::

   PASS netlist_bist: 6_final.v, 8 SRAMs pass March C- in 5140 cycles, and 8 of 8 stuck-bit runs raise bist_fail
   PASS scan_shift: 6 chains, 8980 flops, every pattern arrived intact after exactly its chain length

Times
-----

Synthesis to detailed placement about 5 minutes, the tree stage with its two repair sessions 6,
spares and global route with its three rounds 40 (the shift round 20 of them), detailed route 35,
the route repair and eco rounds 2 h (most of it in the three diode rounds of each of the first
two), fill, final views and GDS 10, sign-off 46 minutes (drc 2,747 s at twelve jobs). The whole
flow from an empty folder thus takes about 3 h 20 min and sign-off 50 minutes on this machine.

Layout
------

.. image:: figures/final_fifth_pass.png
