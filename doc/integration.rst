==========================================
DORIS tracking receiver: integration notes
==========================================

The chip ``doris_chip`` is a wire-bonded die of 2,479.68 x 2,479.68 um in IHP SG13G2, with a
ring of 72 pad sites around a square core of 1,753.92 um. The core runs on a 1.20 V supply (VDD,
VSS), and the pads on the I/O supply (IOVDD, IOVSS) of 3.3 V for which the kit's pad views are
characterized (3.0 to 3.6 V over the slow and fast corners). The board supplies three
asynchronous clocks, the samples of two 10-bit ADCs, an SPI host, an epoch pulse and the test
controls. The port behaviour and the registers are specified in "DORIS tracking receiver: the
interface", and the design in "DORIS tracking receiver: the chip".

The design is not signed off. The figures below marked with a run come from the run record of
release 1.1 ("Release 1.1: make signoff from a clean checkout of commit 73f7ded"), on its final
database, unless another run is named.

Pads
====

Every side holds 18 pad sites between corner cells of 180 x 180 um. Signal inputs are
sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA, with a 70 x 70 um bond pad (bondpad_70x70) between
each pad and the die edge. The bond pad centres lie about 105 um from the die edge, from 381 um to 2,098 um
along the side at a pitch of 101 um. The full list, with each pad's instance, cell, net and bond
pad centre, is the hand-off pad list. Sides are counted as in that list: west and east from the
south, south and north from the west.

.. list-table::
   :header-rows: 1
   :widths: 9 47 44

   * - Side
     - Signal pads, in order
     - Supply pads, in order after the signal pads unless stated
   * - west
     - ``adc_clk``, ``adca_data[0]`` to ``adca_data[9]`` (sites 1 to 11)
     - VDD, VSS, IOVDD, IOVSS, VDD, VSS, IOVDD (sites 12 to 18)
   * - south
     - ``adcb_data[0]`` to ``adcb_data[9]``, ``core_clk``, ``rst_n`` (sites 1 to 12)
     - IOVDD, VDD, IOVSS, VSS, IOVDD, IOVSS (sites 13 to 18)
   * - east
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``epoch_in``, ``meas_ready``,
       ``bist_done``, ``bist_fail`` (sites 6 to 13)
     - IOVDD, VDD, IOVSS, VSS, IOVDD before them (sites 1 to 5), IOVSS, VDD, IOVDD, VSS, IOVSS
       after them (sites 14 to 18)
   * - north
     - ``test_mode``, ``scan_en``, ``bist_en``, then ``scan_in[i]`` and ``scan_out[i]`` in turn for
       i = 0 to 5 (sites 1 to 15)
     - VDD, IOVSS, VSS (sites 16 to 18)

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Pads
     - West
     - South
     - East
     - North
     - Total
     - Cell (sg13g2\_)
   * - signal
     - 11
     - 12
     - 8
     - 15
     - 46
     - IOPadIn, IOPadOut16mA
   * - core supply VDD
     - 2
     - 1
     - 2
     - 1
     - 6
     - IOPadVdd
   * - core ground VSS
     - 2
     - 1
     - 2
     - 1
     - 6
     - IOPadVss
   * - I/O supply IOVDD
     - 2
     - 2
     - 3
     - 0
     - 7
     - IOPadIOVdd
   * - I/O ground IOVSS
     - 1
     - 2
     - 3
     - 1
     - 7
     - IOPadIOVss

The I/O supply rings are continuous around the die, so the north side, which has no IOVDD pad,
draws IOVDD for its six scan outputs through the ring. The last four north sites (15 to 18) face
the process monitor's keep-out, and ``scan_out[5]``, the one signal pad among them, routes along
the core margin.

Supplies
========

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Value
     - Source
   * - core power on the bench's workload run, func mode
     - 46.6 mW
     - release 1.1 sign-off, power check
   * - static IR drop at the workload, from the supply pads
     - VDD 4.18 mV (0.35%), VSS 3.07 mV (0.26%), limit 1.6%
     - release 1.1 sign-off, IR check
   * - IOVDD and IOVSS
     - not analysed
     - release 1.1 sign-off, IR check

The drop counts from the supply pads, all six VDD and all six VSS pads feeding the grid, so every
core supply pad must be bonded. The bond wires and the package add their own drop, which the
package and board budget must carry. Decap fills every free row of the core (81.54% of the
placed cell area, release 1.1, own checks).

Power-up and reset
==================

The specification sets no order between the core and the I/O supplies. ``rst_n`` must be held low
while the supplies ramp and until ``core_clk`` runs, because the core leaves reset through a
synchronizer that needs two ``core_clk`` edges after the release. The reset asserts
asynchronously in every clock domain. SRAM contents are not reset.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Step
     - Action
   * - 1
     - Ramp VDD and IOVDD with ``rst_n``, ``test_mode``, ``scan_en`` and ``bist_en`` low and
       ``spi_cs_n`` high. Start ``core_clk`` at 120 MHz.
   * - 2
     - Release ``rst_n``. The core_clk domain runs after two ``core_clk`` edges. CONTROL is 0, so
       the front ends start at once with zero frequency words and zero gain. The first SPI frame
       that starts after the release is decoded from its first bit. Every output is low.
   * - 3
     - Set CONTROL.FE_RESET and write FE_FREQ_A, FE_FREQ_B and FE_GAIN. The front-end registers
       must be written only while FE_RESET is set.
   * - 4
     - Write the beacon table and the loop settings (INTEG_BLOCKS, LOOP_GAINS, CODE_NOMINAL,
       CARR_BASE_A, CARR_BASE_B).
   * - 5
     - Set the sample time origin: stop ``adc_clk`` low, clear FE_RESET, wait at least 1 us,
       restart ``adc_clk``. The ADC sample presented before the fourth ``adc_clk`` edge after the
       restart (sample j = 3) becomes front-end sample 0.
   * - 6
     - Set CONTROL.SCHED_EN. The scheduler assigns beacons after the first measurement record.

A front-end reset (FE_RESET) or a tracking reset (TRACK_RESET) can be applied at any time through
CONTROL without a chip reset. Their effect on each unit is given in the specification, section
Resets.

Clocks
======

The three clocks are asynchronous to each other. Each budget below counts from the clock at its
pad, so the clock trees' insertion delay is inside the chip's share.

.. list-table::
   :header-rows: 1
   :widths: 12 8 16 30 34

   * - Clock
     - Pad
     - Source
     - Frequency
     - Notes
   * - ``core_clk``
     - south
     - board synthesizer, from the ultra-stable oscillator
     - 120 MHz (8.333 ns) in func and bist, 25 MHz (40 ns) in scan shift
     - clocks every SRAM and all registers but those below, and every flop in test mode. Tree
       insertion 4.19 ns median at the slow corner (release 1.0, clock tree stage, placement
       parasitics)
   * - ``adc_clk``
     - west
     - forwarded by the ADCs, both bands on one clock
     - 48 MHz (20.833 ns), SDR
     - ADC input registers, front ends, FIFO write sides. Tree insertion 2.15 ns median (same run)
   * - ``spi_sclk``
     - east
     - SPI host
     - at most 10 MHz (at least 100 ns), idles low
     - SPI shift register on the rising edge, MISO register on the falling edge. Tree insertion
       1.94 ns median (same run)

The constraints carry 250 ps of setup and 50 ps of hold uncertainty on every clock and 5% on-chip
variation. The board clocks' jitter must stay within that uncertainty.

A block of 512 samples arrives in 2,048 ``adc_clk`` periods, and its eight passes must end within
4,864 ``core_clk`` cycles (specification, section Block schedule). The ratio of core_clk to
adc_clk must therefore stay above 4,864 / 2,048 = 2.375, so ``core_clk`` must be above 114 MHz
with ``adc_clk`` at 48 MHz. The workload measured 4,303 cycles a block (release 1.1 sign-off,
bench test=workload). A block that completes while the sequencer still reads the other bank is
discarded and counted in OVERRUN_COUNT.

``test_mode`` switches the roots of the adc_clk and spi_sclk trees to ``core_clk`` through a plain
multiplexer (sg13g2_mux2_1). To avoid a clock glitch, ``test_mode`` must change only while
``core_clk``, ``adc_clk`` and ``spi_sclk`` are low.

Interface timing
================

The board is modelled as an sg13g2_buf_4 driving every input and 10 pF on every output. The
budgets are those of the func constraints, which the bist mode shares.

ADC
---

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Parameter
     - Value
     - Constraint
   * - ``adca_data``, ``adcb_data`` change after a rising edge of ``adc_clk``
     - 2.0 ns to 9.0 ns
     - input delay -min 2.0, -max 9.0 against adc_clk
   * - data captured
     - next rising edge
     -
   * - format
     - 10-bit two's complement
     -

The data is therefore stable for at least 11.8 ns before the capturing edge and 2.0 ns after
it. The ADC input registers sit within 150 um of their pads. Hold at them allows about 1.9 ns of
adc_clk insertion delay at the fast corner against the 2.0 ns minimum (specification, section
Clock tree, estimate). Both ADCs must be clocked by the one forwarded
``adc_clk``, because the two bands fill their sample buffers in step.

SPI
---

.. list-table::
   :header-rows: 1
   :widths: 58 20 22

   * - Parameter
     - Value
     - Constraint
   * - SCLK period
     - at least 100 ns
     - spi_sclk at 100 ns
   * - ``spi_mosi`` and ``spi_cs_n`` valid after the falling edge of SCLK on which they change
     - at most 45 ns
     - input delay -clock_fall -max 45.0, -min 0.0
   * - ``spi_miso`` valid before the next rising edge
     - at least 35 ns
     - output delay -max 35.0, -min 0.0
   * - ``spi_cs_n`` low and first MOSI bit valid before the first rising edge
     - half an SCLK period
     -
   * - ``spi_cs_n`` held low after the last rising edge
     - half an SCLK period
     -
   * - ``spi_cs_n`` high between frames
     - at least 100 ns
     -
   * - read request to data launch
     - 8.5 SCLK periods (850 ns at 10 MHz)
     -
   * - longest read inside the chip
     - 22 core cycles (183 ns)
     -

Frames are mode 0, most significant bit first, one access each: 56 SCLK cycles for a register or
beacon table write and 64 for its read, 88 for a state or measurement memory write and 96 for
its read. The frame format and the refused accesses are given in the interface document,
section Register port.

Level signals
-------------

``epoch_in`` and ``bist_en`` enter through two-flop synchronizers and must stay high and low for
at least three ``core_clk`` periods each. ``meas_ready``, ``bist_done`` and ``bist_fail`` come
from flops on core_clk and are sampled by the host at its own pace. Each of these paths is bounded
to 8.0 ns between the pad and its first or last flop.

Measurement and epoch
=====================

A rising edge on ``epoch_in`` is an epoch. Its time tag is the sample count of the next sample
written (83.33 ns a count). The measurement unit takes every active channel's snapshot at that
sample during the block that holds it, writes the channel words of record e mod 2 (e counted from
0 after reset) and writes the header last. ``meas_ready`` then rises and EPOCH_COUNT increments.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Step
     - Host action
   * - 1
     - Raise ``epoch_in`` and hold it high for at least three ``core_clk`` periods, then low for as
       long.
   * - 2
     - Wait for ``meas_ready`` high (or STATUS.MEAS_READY).
   * - 3
     - Read record e mod 2 of the measurement memory (space 3, words 128(e mod 2) to
       128(e mod 2) + 127): the header, the channel words, then the header again. The record is
       whole if both headers match and are not all ones.
   * - 4
     - Write 1 to MEAS_ACK. ``meas_ready`` falls, unless the next record completed in the
       meantime, in which case it stays high for that record.

An epoch stays pending until its record is complete, which is within about two block times
(85.3 us) after it arrives: the block that holds the tagged sample fills within 42.7 us and its passes end
within 4,864 core cycles (40.5 us). An epoch that arrives while another is pending is dropped and
sets STATUS.EPOCH_MISSED. The host must read a record before epoch e + 2 begins to overwrite it
at the end of the first pass of that epoch's block.

Test mode
=========

Scan
----

The design has six scan chains from ``scan_in[i]`` to ``scan_out[i]``, which are gated by
``test_mode`` and read 0 while it is low. In test mode every flop runs on the ``core_clk`` pad,
the reset synchronizers pass ``rst_n`` straight through, and the clock gates are held open.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - chains
     - 6, of 1,497, 1,496, 1,497, 1,497, 1,496 and 1,497 flops (8,980 in all), with 2 lockup
       latches (release 1.1)
   * - shift
     - ``test_mode`` 1, ``scan_en`` 1, ``core_clk`` at 25 MHz (40 ns)
   * - capture
     - ``test_mode`` 1, ``scan_en`` 0, capture cycles on ``core_clk``
   * - tester timing
     - 16 ns input and output delay against ``core_clk`` on the scan ports and every functional
       port, ``spi_miso`` strobed against the falling edge of ``core_clk``
   * - reset
     - ``rst_n`` resets every flop directly and must be held high while shifting
   * - shift simulation on the final netlist
     - every chain shifts its length exactly (final-netlist tests)

A full load or unload takes 1,471 shift cycles, 58.8 us at 25 MHz. ``spi_cs_n`` does not delimit
SPI frames in test mode.

Memory BIST
-----------

BIST runs March C- on all eight SRAMs in parallel, at the func clocks, and reports on two pins.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Step
     - Action
   * - 1
     - With ``core_clk`` at 120 MHz, ``test_mode`` and ``scan_en`` low, set CONTROL.TRACK_RESET
       over SPI so that the functional units stay idle.
   * - 2
     - Raise ``bist_en`` and keep it high for the whole test. While it is high the host's accesses
       to the memories are refused with STATUS.ERROR, and register accesses work.
   * - 3
     - Wait for ``bist_done`` high. The test takes ten operations per word, and ``bist_done``
       rises 5,139 core cycles (42.8 us) after ``bist_en`` is seen through its synchronizer,
       5,140 to 5,141 cycles after the edge on the pin (bench, and release 1.1's final
       netlist, final-netlist tests).
   * - 4
     - Read ``bist_fail`` while ``bist_done`` is high: low is a pass. STATUS.BIST_DONE and
       STATUS.BIST_FAIL follow the pins.
   * - 5
     - Lower ``bist_en``. ``bist_done`` and ``bist_fail`` fall on the core cycle after the
       synchronizer sees it, and the memories stay busy for four core cycles more.
   * - 6
     - Clear TRACK_RESET with SCHED_EN clear. Memory contents are undefined after BIST, so the
       beacon table must be written again before SCHED_EN is set, and a channel's records before
       the channel is enabled. The memories accept host accesses again once TRACK_RESET is clear.

A tester should allow a time-out well beyond the 5,141 cycles. The final-netlist tests give up
after 20,480 cycles.

Process monitor keep-out
========================

The north-east corner of the core is kept free for the test group's process monitor.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - size
     - 350.78 x 350.78 um, a fifth of the core side each way
   * - place, from the core origin
     - x and y from 1,403.14 to 1,753.92 um
   * - place, from the die origin
     - x and y from 1,766.02 to 2,116.80 um
   * - contents
     - no cells (placement blockage), no Metal1 to Metal5 shape (routing blockage, and no-fill
       layers Metal1.nofill to Metal5.nofill over the area)
   * - crossing it
     - the TopMetal1 and TopMetal2 straps of the core grid, with no via below TopMetal1
   * - check on the final GDS
     - no shape on Metal1 to Metal5 (release 1.1, keep-out check)

The monitor and its connections are not part of this design. With the metal fill beside the
keep-out, every density window passes the kit's rules (release 1.1 sign-off, drc), and metal that
the monitor adds counts toward the windows that hold the keep-out.

Metal ECO
=========

Spare-cell clusters are placed over the core for ECOs that change metal and vias alone. The
spare-cell map lists every spare cell with its cluster, instance, cell, origin, orientation and
the net on each pin.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - cluster contents
     - 2 sg13g2_inv_1, 2 sg13g2_nand2_1, 2 sg13g2_nor2_1, 2 sg13g2_buf_1, 2 sg13g2_sdfrbpq_1,
       1 sg13g2_slgcp_1, a clock buffer sg13g2_buf_2, 1 sg13g2_tiehi and 3 sg13g2_tielo
   * - clusters
     - 96 on a grid of about 175 um; the map gives each cluster's cells as placed
   * - inputs
     - tied to the cluster's own tie cells, outputs open
   * - clocks
     - the clock buffer ``clock_spare_<cluster>`` taps a core_clk leaf net and clocks the
       cluster's clock gate; the gate's GCLK (net ``clock_spare_gated_net_<cluster>``) clocks the
       two flops, directly or through ``clock_spare_drive_<cluster>`` (sg13g2_buf_2) where the
       flops lie far from the gate
   * - gate enable
     - GATE and SCE tied low, so that the spare flops do not toggle
   * - flop reset
     - RESET_B tied high

To use a spare cell, its input is cut from the tie net and routed to the new driver, and its
output is routed to the new loads, on Metal1 to Metal5 only and never inside the keep-out. To use
a spare flop, its cluster's gate must also be opened: its GATE moves from the tie-low net to the
cluster's tie-high net (or to a functional enable), and the flop then runs on core_clk at its
leaf's latency plus the gate's delay. A flop for adc_clk or spi_sclk logic needs its clock pin
moved to that tree, and a flop that must reset needs its RESET_B moved from the tie to the reset
net of its domain. A used gate that clocks spare flops is marked used in the map once its GATE
leaves the tie.

An ECO is a script on the frozen final database, so that ``make`` still rebuilds the database as
it was handed over, and it has a sign-off configuration of its own with the same limits, a
[frozen] table against the release database and goals of no cell added, removed, moved or
resized. ECO 1 (CONTROL[3] EPOCH_FALLING, release 1.2) is the worked example, in
``eco/epoch_edge_select`` and ``signoff/doris_eco1.toml`` of release 1.2's commit, and its record
is the run record "ECO 1, epoch edge select". Its steps:

1. The RTL, reference model and testbench changes are patches, applied to a copy of the sources.
   The copy is synthesized as the base is, and that netlist is equiv's reference.
2. The changed logic is mapped by hand onto spare gates, each from the nearest cluster that still
   has one of its kind. A new register keeps the output net name that synthesis gives it, which
   equiv matches it by, and joins the scan chain link whose two flops lie nearest.
3. Every net whose pins changed loses its wire. The routing runs in a session of its own from the
   def: every other routed net, the router's patches included, is held as fixed special wiring,
   the touched nets are routed globally and in detail on Metal2 to Metal4, and antennas are
   mended by layer jumpers alone. A held net that the router's markers name is released and routed
   again in a further session. A detailed route of the whole database ripped up neighbours and
   stopped with DRT-1231 on a touched pin, so it is not used.
4. Fill cells stay as placed, and the GDS, keep-out check, parasitics and scan chain list are
   written as in the base flow, with the timing of every mode before and after, the GDS layers
   that differ, and the used spares marked in the map.

A released neighbour is routed again below Metal5 and loses its Metal5 segments, so in ECO 1
Metal5 and Via4 changed through seven such nets although no touched net used them. No script yet
keeps a released net's upper wiring, so an ECO on revision B should expect the same.

Hand-off views
==============

``make handoff`` writes the views from the final database and GDS into build/handoff/. It builds
neither of them, and it stops when either is missing.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - View
     - File
     - Serves
   * - final GDS with seal ring and metal fill
     - ``doris_chip.gds``
     - mask data, DRC, and the die outline for the package drawing
   * - LVS netlist (cells with signal pins, supplies connected; fill, decap, corner, pad filler
       and supply pad cells left out)
     - ``doris_chip.lvs.v``
     - LVS of the GDS, and the netlist for a metal ECO's comparison
   * - abstract
     - ``doris_chip.lef``
     - the die's outline, bond pad pins and obstructions for a package or assembly floorplan
   * - timing model at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
     - ``doris_chip_<corner>.lib``
     - board and system timing of the interfaces, from the func constraints
   * - parasitics at the same three corners
     - ``doris_chip_<corner>.spef``
     - static timing of the chip after an ECO, extracted with the technology LEF's via
       resistances
   * - constraints per mode
     - ``doris_chip_func.sdc``, ``doris_chip_shift.sdc``, ``doris_chip_bist.sdc``
     - static timing in each mode, with propagated clocks and the port budgets resolved
   * - pad list
     - ``pad_list.csv``
     - the package drawing and the bond diagram
   * - spare-cell map
     - ``spare_map.csv``
     - metal ECOs

The pad list and the spare-cell map are also committed beside their scripts in flow/handoff/,
so they can be read without a build.
