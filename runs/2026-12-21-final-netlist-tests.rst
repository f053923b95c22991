Final-netlist tests: memory BIST and scan shift
===============================================

``make netlist_bist`` and ``make netlist_scan``, which ``make netlist_tests`` and so ``make
signoff`` run after the GDS, simulated build/flow/6_final.v from the pins. That netlist is the
final one of the second full pass (written at 14:42 by the final stage, flow state of commit
0f551fc). Its RTL is that of commit 12fa486, from before the present rework of the memory BIST,
so these figures hold for the previous BIST and the runs must be repeated on the next netlist.

Memory BIST
-----------

The bench (tb/netlist_bist_tb.sv) drives the chip's pins alone, so it runs on any netlist of
``doris_chip``. It runs core_clk at 8.333 ns and adc_clk at 20.833 ns with the ADC inputs at 0,
releases ``rst_n`` after ten core cycles, sets CONTROL.TRACK_RESET with an SPI write at 10 MHz,
raises ``bist_en``, waits for ``bist_done`` for at most 20,480 core cycles, reads STATUS over SPI,
lowers ``bist_en`` and checks that ``bist_done`` falls. scripts/checks/netlist_bist.py builds it
with Icarus Verilog 13.0 (``-DFUNCTIONAL``, zero delay) and the kit's Verilog models of the
standard cells, the pads and the SRAMs, as the reset X check does. The fault-free run must raise
``bist_done`` between 5,120 cycles (ten operations on each of 512 words) and 5,376 cycles, keep
``bist_fail`` at 0 from the edge on ``bist_en`` on, and read STATUS with BIST_DONE set and
BIST_FAIL clear.

Each stuck-bit run builds the same bench with tests/cases/checks/sram_stuck_bit.sv in place of the
kit's three macro shells. It keeps the kit's behavioural core, and the one macro whose instance
path holds ``+stuck_macro`` reads the given bit of the given word stuck at the given value. One
run was made for each of the eight SRAMs, and each must end with ``bist_fail`` high and
STATUS.BIST_FAIL set. The fault-free run's check is applied to every stuck-bit run as well, where
it must fail. ::

   netlist_bist: fault-free run on 8 SRAMs: bist_done after 5129 cycles, bist_fail low throughout, STATUS 00000020, bist_done low after bist_en fell
   netlist_bist: u_state_port_a.u_sram word 255 bit 63 stuck at 1: bist_fail high from cycle 1029, bist_done after 5129 cycles, STATUS 00000060; fault-free check reads FAIL (bist_fail 1 at the end, first high at cycle 1029)
   ...
   netlist_bist: u_sbuf_b1.u_macro word 128 bit 9 stuck at 0: bist_fail high from cycle 1799, bist_done after 5129 cycles, STATUS 00000060; fault-free check reads FAIL (bist_fail 1 at the end, first high at cycle 1799)
   PASS netlist_bist: 6_final.v, 8 SRAMs pass March C- in 5129 cycles, and 8 of 8 stuck-bit runs raise bist_fail

Cycles count from the edge on ``bist_en``. Every stuck bit was caught by the first read that
expects the other value: in element 1 (r0, from cycle 512) for a bit stuck at 1, and in element 2
(r1, from cycle 1,536) for a bit stuck at 0, two cycles a word into the element and seven cycles
later for the synchronizer and the compare (word 255 stuck at 1: 512 + 2 x 255 + 7 = 1,029). The
256-word macros fit the same count, so they step through the elements in step with the 512-word
ones.

.. list-table::
   :header-rows: 1

   * - run
     - stuck bit
     - bist_fail from cycle
     - bist_done after
     - STATUS
   * - fault-free
     - none
     - never
     - 5,129
     - 0x20
   * - stateA (256x64)
     - word 255, bit 63 at 1
     - 1,029
     - 5,129
     - 0x60
   * - stateB (256x64)
     - word 93, bit 37 at 0
     - 1,729
     - 5,129
     - 0x60
   * - meas (256x64)
     - word 200, bit 0 at 1
     - 919
     - 5,129
     - 0x60
   * - beacon (512x32)
     - word 511, bit 31 at 0
     - 2,565
     - 5,129
     - 0x60
   * - sbufA0 (512x16)
     - word 0, bit 15 at 1
     - 519
     - 5,129
     - 0x60
   * - sbufA1 (512x16)
     - word 300, bit 7 at 0
     - 2,143
     - 5,129
     - 0x60
   * - sbufB0 (512x16)
     - word 511, bit 0 at 1
     - 1,541
     - 5,129
     - 0x60
   * - sbufB1 (512x16)
     - word 128, bit 9 at 0
     - 1,799
     - 5,129
     - 0x60

The target took 7 min 40 s on one thread, for two Icarus builds (13 s each when timed alone) and
nine simulations (32 to 38 s each when timed alone). 5,129 cycles are 42.7 us at 120 MHz, against the specification's 5,120 cycles.

Scan shift
----------

scripts/checks/scan_shift.py ran unchanged on the same netlist and on build/flow/scan_chains.txt,
with six chains required. It simulates with Verilator 5.046 on cell functions that Yosys reads
from the kit's Liberty, with the SRAMs as black boxes and the pad fillers and corners as empty
shells, and took 2 min 1 s::

   scan_shift: chain 0: 1471 flops, the 1487-bit pattern arrived after 1471 cycles
   scan_shift: chain 1: 1470 flops, the 1486-bit pattern arrived after 1470 cycles
   scan_shift: chain 2: 1471 flops, the 1487-bit pattern arrived after 1471 cycles
   scan_shift: chain 3: 1471 flops, the 1487-bit pattern arrived after 1471 cycles
   scan_shift: chain 4: 1470 flops, the 1486-bit pattern arrived after 1470 cycles
   scan_shift: chain 5: 1471 flops, the 1487-bit pattern arrived after 1471 cycles
   PASS scan_shift: 6 chains, 8824 flops, every pattern arrived intact after exactly its chain length

The scan shift moved from ``make own_checks`` to ``make netlist_scan``, so ``make signoff`` runs it
once.

Failing cases
-------------

Each target was seen to fail on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - result
   * - ``make netlist_tests FLOW=build/netlist_tests/none`` (no netlist, no chain list)
     - ``FAIL netlist_bist: cannot read build/netlist_tests/none/6_final.v``, ``FAIL scan_shift:
       cannot read build/netlist_tests/none/scan_chains.txt``, make status 2
   * - scan_shift.py with the chain list but no netlist
     - ``FAIL scan_shift: cannot read build/netlist_tests/none/6_final.v``
   * - netlist_bist.py ``--timeout-cycles 2000``
     - ``FAIL netlist_bist: fault-free run on 8 SRAMs: bist_done still 0 after 2000 cycles``
   * - netlist_bist.py ``--good-fault u_scheduler.u_sram:511:31:0``, the stuck bit in the
       fault-free run
     - ``FAIL netlist_bist: fault-free run on 8 SRAMs: bist_fail 1 at the end, first high at cycle
       2565; STATUS 00000060 at the end of BIST``
   * - scan_shift.py on a chain list whose chain 2 leaves out its last flop
     - ``scan_shift: chain 2: 1470 flops, the pattern arrived after 1471 cycles``, ``FAIL
       scan_shift: 1 of 6 chains did not shift their length (chain 2)``

The missing-netlist case of netlist_bist.py is also in the check cases that CI runs.

Not checked
-----------

Both simulations are zero-delay, so they say nothing of timing, which the second-pass sign-off
covers (setup -3.93 ns at the state B BIST collar). The stuck bits are read faults at the SRAM's
output. Coupling and address faults, and faults in the functional ports of the SRAMs, were not
modelled. The BIST was run at the func clocks with TRACK_RESET set and no ADC data, so BIST against
functional traffic is not covered here. The RTL with the reworked
BIST was not simulated here.
