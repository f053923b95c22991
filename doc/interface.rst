======================================
DORIS tracking receiver: the interface
======================================

The chip is seen by the board through 46 signal pads. Two ADCs deliver samples on a forwarded
clock, the core clock comes from the board's synthesizer, and a host configures the chip and
reads its measurements through an SPI register port. An epoch input marks measurement times, and
three level outputs report a ready measurement and the memory BIST result. This document
specifies what is seen at these ports and in the registers and memories that the host can reach.
The design itself, its arithmetic and its record layouts are in the specification.

Ports
=====

The board is modelled as an sg13g2_buf_4 driving every input and a 10 pF load on every output.
Budgets count from the clock at its pad.

.. list-table::
   :header-rows: 1
   :widths: 13 6 6 7 15 11 42

   * - Port
     - Width
     - Dir
     - Pad cell (sg13g2\_)
     - Side
     - Clock
     - Budget and behaviour
   * - ``adc_clk``
     - 1
     - in
     - IOPadIn
     - west
     -
     - 48 MHz forwarded ADC clock (20.833 ns), asynchronous to core_clk
   * - ``adca_data``
     - 10
     - in
     - IOPadIn
     - west
     - adc_clk
     - band A samples, two's complement. They change between 2.0 ns and 9.0 ns after a rising edge
       of adc_clk and are captured on the next rising edge (func, bist)
   * - ``adcb_data``
     - 10
     - in
     - IOPadIn
     - south
     - adc_clk
     - band B samples, as ``adca_data``
   * - ``core_clk``
     - 1
     - in
     - IOPadIn
     - south
     -
     - 120 MHz (8.333 ns) in func and bist, 25 MHz (40 ns) in shift
   * - ``rst_n``
     - 1
     - in
     - IOPadIn
     - south
     - async
     - chip reset, low. It asserts asynchronously and is released through a synchronizer in
       each domain
   * - ``spi_sclk``
     - 1
     - in
     - IOPadIn
     - east
     -
     - SPI clock, mode 0, at most 10 MHz (100 ns), asynchronous to core_clk
   * - ``spi_cs_n``
     - 1
     - in
     - IOPadIn
     - east
     - spi_sclk
     - frame select, low, valid at most 45 ns after a falling edge (func, bist)
   * - ``spi_mosi``
     - 1
     - in
     - IOPadIn
     - east
     - spi_sclk
     - sampled on the rising edge, valid at most 45 ns after a falling edge (func, bist)
   * - ``spi_miso``
     - 1
     - out
     - IOPadOut16mA
     - east
     - spi_sclk
     - launched on the falling edge, valid at least 35 ns before the next rising edge (func,
       bist)
   * - ``epoch_in``
     - 1
     - in
     - IOPadIn
     - east
     - async
     - level input through a two-flop synchronizer. A rising edge is an epoch, or a falling
       edge with CONTROL.EPOCH_FALLING set (release 1.2).
   * - ``meas_ready``
     - 1
     - out
     - IOPadOut16mA
     - east
     - core_clk
     - level output from a flop, high while a measurement record is ready
   * - ``bist_done``
     - 1
     - out
     - IOPadOut16mA
     - east
     - core_clk
     - level output from a flop
   * - ``bist_fail``
     - 1
     - out
     - IOPadOut16mA
     - east
     - core_clk
     - level output from a flop
   * - ``test_mode``
     - 1
     - in
     - IOPadIn
     - north
     - static
     - 1 in shift, 0 in func and bist
   * - ``scan_en``
     - 1
     - in
     - IOPadIn
     - north
     - core_clk
     - 1 in shift, 0 in func and bist, 16 ns in shift
   * - ``bist_en``
     - 1
     - in
     - IOPadIn
     - north
     - async
     - level input through a two-flop synchronizer. A rising edge starts BIST.
   * - ``scan_in``
     - 6
     - in
     - IOPadIn
     - north
     - core_clk
     - chain inputs, 16 ns in shift, gated by ``test_mode``
   * - ``scan_out``
     - 6
     - out
     - IOPadOut16mA
     - north
     - core_clk
     - chain outputs, 16 ns in shift, 0 while ``test_mode`` is 0

The asynchronous and level ports (``rst_n``, ``epoch_in``, ``bist_en``, ``meas_ready``,
``bist_done``, ``bist_fail``) are bounded by ``set_max_delay`` of at most 8.0 ns between the pad
and their first or last flop. In shift mode every functional input and output gets a tester
budget of 16 ns against core_clk. ``epoch_in`` and ``bist_en`` must stay high and low for at
least three core_clk periods each to be seen.

After ``rst_n`` every output is low: ``spi_miso``, ``meas_ready``, ``bist_done``, ``bist_fail``
and, with ``test_mode`` low, ``scan_out``. ``spi_miso`` has no high-impedance state and carries
meaning only during the data bytes of a read frame.

Pads
----

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Side
     - Signal pads
     - Supply pads
   * - west
     - ``adc_clk``, ``adca_data[9:0]``
     - VDD x2, VSS x2, IOVDD x2, IOVSS x1
   * - south
     - ``adcb_data[9:0]``, ``core_clk``, ``rst_n``
     - VDD, VSS, IOVDD x2, IOVSS x2
   * - east
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``epoch_in``, ``meas_ready``,
       ``bist_done``, ``bist_fail``
     - VDD x2, VSS x2, IOVDD x3, IOVSS x3
   * - north
     - ``test_mode``, ``scan_en``, ``bist_en``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - VDD, VSS, IOVSS

Every side has 18 pad sites. Core supply pads are sg13g2_IOPadVdd and sg13g2_IOPadVss, I/O supply
pads sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss. The I/O supply rings are continuous, so the north
outputs draw IOVDD through the ring. Pad instances are named ``pad_<port>``, ``pad_<port>_<bit>``
for bus bits, and ``pad_vdd_<side><k>``, ``pad_vss_<side><k>``, ``pad_iovdd_<side><k>`` and
``pad_iovss_<side><k>`` for supply pads, with side w, s, e or n.

Register port
=============

Frame
-----

The port is an SPI mode 0 slave. SCLK idles low, MOSI is sampled on the rising edge and MISO
changes on the falling edge, most significant bit first. Each frame, from ``spi_cs_n`` falling to
``spi_cs_n`` rising, carries exactly one access: a command byte, a 16-bit word address and then,
for a write, the data, or for a read one dummy byte followed by the data on MISO. A frame that is
running while ``rst_n`` rises is ignored in full, and the first frame that starts after ``rst_n``
rises is decoded from its first bit.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Command bit
     - Meaning
   * - 7
     - 1 read, 0 write
   * - 6:4
     - space: 0 registers, 1 state memory A, 2 state memory B, 3 measurement memory, 4 beacon
       table. Spaces 5 to 7 are refused.
   * - 3:0
     - zero. A command with any of these bits set is refused.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Access
     - Data bytes
     - Write frame (SCLK cycles)
     - Read frame (SCLK cycles)
   * - registers, beacon table
     - 4
     - 56
     - 64
   * - state memories, measurement memory
     - 8
     - 88
     - 96

A write request issues on the rising edge of the last data bit, and a read request on the rising
edge of the last address bit (the 24th). The read data is loaded into the shift register before
the first falling edge after the dummy byte, which launches its most significant bit. Bits that
the host clocks after the end of the frame are ignored until ``spi_cs_n`` rises. A frame that
``spi_cs_n`` ends before its request edge is discarded, and no request issues for it. A read frame
ended after its 24th rising edge has issued its request, so a refused read still sets ERROR.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Parameter
     - Value
   * - SCLK period
     - at least 100 ns
   * - MOSI and ``spi_cs_n``, valid after the falling edge of SCLK on which they change
     - at most 45 ns
   * - MISO valid before the next rising edge
     - at least 35 ns
   * - ``spi_cs_n`` low and the first MOSI bit valid, before the first rising edge
     - at least half an SCLK period
   * - ``spi_cs_n`` held low after the last rising edge of the frame
     - at least half an SCLK period
   * - ``spi_cs_n`` high between frames
     - at least 100 ns
   * - read request to data launch (24th rising edge to the falling edge after the 32nd)
     - 8.5 SCLK periods, 850 ns at 10 MHz
   * - longest read inside the chip
     - 22 core cycles, 183 ns

The dummy byte covers the read. The request crosses into core_clk in at most three core cycles,
a state memory grants it within 16 cycles through its reserved slot, and the read and its
capture take two more. The measurement memory and the beacon table answer within the same bound.
The read data is then held stable until the SPI side loads it, so the 850 ns leave about 660 ns of
margin at 10 MHz.

Registers
=========

Registers are 32 bits wide. Bits that a register does not define are ignored on write and read as
zero. A write to a register marked RO alone is ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 18 14 14 46

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0xD0A15001
     -
   * - 0x01
     - CONTROL
     - RW
     - 0
     - [0] FE_RESET, [1] TRACK_RESET, [2] SCHED_EN, [3] EPOCH_FALLING (release 1.2)
   * - 0x02
     - STATUS
     - RO, W1C
     - 0
     - [0] ERROR (W1C), [1] REC_BUSY, [2] OVERRUN (W1C), [3] MEAS_READY, [4] SEQ_BUSY,
       [5] BIST_DONE, [6] BIST_FAIL, [7] EPOCH_MISSED (W1C)
   * - 0x03
     - FE_FREQ_A
     - RW
     - 0
     - band A front-end NCO word
   * - 0x04
     - FE_FREQ_B
     - RW
     - 0
     - band B front-end NCO word
   * - 0x05
     - FE_GAIN
     - RW
     - 0
     - [3:0] band A shift, [7:4] band B shift
   * - 0x06
     - INTEG_BLOCKS
     - RW
     - 24
     - [5:0] blocks per integration, 1 to 32
   * - 0x07
     - LOOP_GAINS
     - RW
     - 0x00801046
     - [4:0] carr_kp (6), [9:5] carr_ki (2), [14:10] code_kp (4), [19:15] code_ki (0),
       [24:20] dump_shift (8)
   * - 0x08
     - CODE_NOMINAL
     - RW
     - 0x2BA5E354
     - nominal half-chip NCO word, 2^32 x 2.046 MHz / 12 MHz
   * - 0x09
     - CARR_BASE_A
     - RW
     - 0
     - band A carrier word that beacon offsets add to
   * - 0x0A
     - CARR_BASE_B
     - RW
     - 0
     - band B carrier word that beacon offsets add to
   * - 0x0B
     - CHANNEL_ENABLE
     - RW
     - 0
     - bit c enables channel c on both bands, bits from ``NUM_CHANNELS`` up read 0
   * - 0x0C
     - BLOCK_COUNT
     - RO
     - 0
     - blocks handed to the sequencer
   * - 0x0D
     - BLOCK_CYCLES_MAX
     - RO, a write clears
     - 0
     - [15:0] worst ``block_cycles``
   * - 0x0E
     - LOOP_CYCLES_MAX
     - RO, a write clears
     - 0
     - [7:0] worst ``loop_update_cycles``
   * - 0x0F
     - OVERRUN_COUNT
     - RO
     - 0
     - blocks discarded for overrun
   * - 0x10
     - EPOCH_COUNT
     - RO
     - 0
     - completed measurement records
   * - 0x11
     - MEAS_ACK
     - WO
     -
     - [0] write 1 to acknowledge one record, reads 0
   * - 0x12
     - SAMPLE_COUNT
     - RO
     - 0
     - sample pairs taken from the front ends since chip reset, BIST runs included

W1C bits are cleared by writing 1 and kept by writing 0. ERROR is set by every refused access.
REC_BUSY is high while a posted record write waits for its window. OVERRUN is set with every
overrun, MEAS_READY follows ``meas_ready``, SEQ_BUSY is high while a block runs, BIST_DONE and
BIST_FAIL follow their pins, and EPOCH_MISSED is set when an epoch is dropped. A write to
INTEG_BLOCKS whose 32-bit value lies outside 1 to 32 is refused with ERROR, and the register keeps
its value. The front-end registers (FE_FREQ_A, FE_FREQ_B, FE_GAIN) are written
only while FE_RESET is set, because the front ends read them across the clock crossing without
a handshake.

CONTROL.EPOCH_FALLING belongs to release 1.2, the ECO design. When it is set, a falling edge of
``epoch_in`` is an epoch and a rising edge is ignored. It is cleared by the chip reset alone and
kept through FE_RESET and TRACK_RESET. Parts of release 1.1 ignore a write to bit 3, read it as 0
and take rising edges only.

CONTROL is written as a whole word, so every CONTROL write sets EPOCH_FALLING to its bit 3. The
host keeps the bit by writing it back with every change of FE_RESET, TRACK_RESET or SCHED_EN (read,
modify, write). The host changes EPOCH_FALLING only while TRACK_RESET is set, so that no epoch is
taken or dropped across the change. After a chip reset, a falling-edge board is started as
follows:

1. Write CONTROL with TRACK_RESET and EPOCH_FALLING set (0xA, with FE_RESET and SCHED_EN as
   needed).
2. Write CONTROL with TRACK_RESET clear and EPOCH_FALLING set (0x8). Any epoch taken since the
   chip reset, such as the rising edge of an ``epoch_in`` that was high when the reset ended, is
   discarded by TRACK_RESET.
3. Write 1 to STATUS.EPOCH_MISSED, which TRACK_RESET does not clear.

Edge against CONTROL write
--------------------------

Both inputs are asynchronous, so their timing is counted in core_clk rising edges. Let E be the
first core_clk edge that samples the request toggle of a CONTROL write. The write takes effect on
edge E + 4: from then on the register holds the new value. Let P be the first core_clk edge that
samples a change of ``epoch_in`` at its pad. The detector sees the change in the cycle that ends
at edge P + 2 and judges it by the value that the register holds in that cycle. A change with
P <= E + 2 is therefore judged by the old setting, and one with P >= E + 3 by the new setting.
Seen from the pins, each of E and P is known to within one core cycle, so for P within one cycle
of E + 2 either outcome can occur. TRACK_RESET set by the same write puts the tracking units into
reset on edge E + 5, so an epoch accepted on edge E + 5 is discarded with the rest of their state.
A write that clears TRACK_RESET releases them on edge E + 5, and E + 6 is the first edge on which
they take an epoch.

Memory maps
===========

The word layouts of every record are given in the specification. Addresses are word addresses.

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 48

   * - Space
     - Memory
     - Valid addresses
     - Map
   * - 1, 2
     - state memory of band A, band B
     - 0 to 12 x ``NUM_CHANNELS`` - 1
     - 64-bit words. Word w (0 to 11) of the record of channel c is at 12c + w.
   * - 3
     - measurement memory
     - 0 to 255
     - 64-bit words. Record r (0 or 1) starts at 128r and holds epoch e when r = e mod 2. Its
       header is at 128r, and channel-band (b, c) takes three words from
       128r + 1 + 3(b x ``NUM_CHANNELS`` + c).
   * - 4
     - beacon table
     - 0 to 511
     - 32-bit words {OFFSET[15:0], START[7:0], END[7:0]}, at the beacon's number
   * - 0
     - registers
     - 0x00 to 0x12
     - as the register table

Refused accesses
----------------

A refused access sets STATUS.ERROR and has no other effect. A refused read returns zeros.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Cause
     - Accesses refused
   * - TRACK_RESET is set
     - every access to spaces 1 to 4, and a write to CHANNEL_ENABLE
   * - BIST is running (``bist_en`` high after its synchronizer)
     - every access to spaces 1 to 4
   * - a posted record write is still pending (REC_BUSY)
     - every access to spaces 1 and 2, reads too, because the posted write holds the port's
       request to the state ports
   * - space 5 to 7, or command bits 3:0 not zero
     - the access
   * - address outside the valid range of its space (registers 0x13 to 0xFFFF included)
     - the access

Reads and writes of registers 0x00 to 0x12 are never refused, except a CHANNEL_ENABLE write
while TRACK_RESET is set, so the host can always read STATUS and clear TRACK_RESET.
While ``rst_n`` is low the SPI port is held in reset and ignores SCLK.

Front-end time origin
=====================

The sample count that time-tags epochs starts at a defined ADC sample after a front-end reset.
The procedure is as follows: with FE_RESET set, the board stops adc_clk (held low), the host
clears FE_RESET over SPI while core_clk runs, and after at least 1 us the board restarts adc_clk.
The rising edges of adc_clk after the restart are numbered 1, 2, 3 and so on, and the board
presents its ADC sample j before edge j + 1 (j = 0, 1, 2 and so on).

The cleared FE_RESET passes a two-flop synchronizer and one release flop in adc_clk on edges 1,
2 and 3, so the front ends leave reset after edge 3. The ADC input register captures the pad on
every edge. The value captured at edge 4, sample j = 3, is front-end sample n = 0, with the NCO
phase at 0, the filter history at zero and the decimation phase at its start. Samples 0 to 2 are
dropped. The front-end outputs are then mixer samples n = 3, 7, 11 and so on, and the first
output is sample 0 of block 0: address 0 of bank 0 after a chip reset, or, after a later
FE_RESET, address 0 of the bank that the writer was filling.

Requests that meet
==================

Where two requests can reach one address or resource in the same period, the outcome is fixed
as below, or the order is free and either outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - host write to a state record, against the loop update or a lane on that record
     - The write is posted and waits for the record's write window, in which neither a lane nor
       the loop update writes the record. REC_BUSY is high until the word is written. The host's
       word then stands until the record is next served.
   * - host read of a state word, against a lane transfer or loop update on that word
     - Order free. The read returns the word from before or after the other access. Outside the
       record's window, words of one record may belong to different passes.
   * - host read of a measurement record, against the next epoch
     - Epoch e + 1 writes the other record of the ping-pong pair. Epoch e + 2 overwrites record
       e mod 2, whose header reads all ones from before its first channel word until its own
       header is written last. If the header read after the channel words matches the one read
       before and is not all ones, the record is whole. Against a write of the same word by the
       measurement unit, the order is free.
   * - host write to the beacon table, against the scheduler's walk
     - Order free. The walk uses the new entry if the write lands before the walk reads that
       address, otherwise the old one until the next walk.
   * - lane transfers against the loop update on one state port
     - Fixed priority: the loop update first, then the lanes with lane 0 first. In a reserved
       slot (cycle mod 8 = 7) neither is granted. Every word has one writer, so the order never
       changes the data.
   * - scheduler against host on a state port
     - The reserved slots alternate between them, and either takes the other's slot when the
       other has no request. Neither waits more than 16 cycles.
   * - scheduler assignment against host write to CHANNEL_ENABLE in the same cycle
     - Order free.
   * - MEAS_ACK against the completion of the next record in the same cycle
     - The completion wins and ``meas_ready`` stays high.
   * - CONTROL write that changes EPOCH_FALLING, against an edge of the synchronized
       ``epoch_in`` in the same core cycle (release 1.2)
     - The edge is judged by the setting before the write (see "Edge against CONTROL write").
       A rising edge is an epoch if the bit was clear, and a falling edge if it was set. Every
       later edge is judged by the new setting. A write while ``epoch_in`` is steady creates no
       epoch and drops none.
   * - epoch while the previous one is still pending
     - The new epoch is dropped and STATUS.EPOCH_MISSED is set.
   * - epoch whose tagged sample lies in a block that FE_RESET or an overrun discards
     - The epoch is dropped without a record and STATUS.EPOCH_MISSED is set. The next epoch
       takes its number.
   * - LOOP_GAINS write against a running loop update
     - Order free for each of dump_shift, the carrier gains and the code gains, so one update
       can mix old and new fields.
   * - block completed while the sequencer still reads the other bank
     - Overrun: the block is discarded, OVERRUN_COUNT increments, STATUS.OVERRUN is set, and the
       writer refills the same bank from address 0.
   * - BIST against functional access
     - Host accesses to the memories are refused with ERROR, from the synchronized rise of
       ``bist_en`` until four core cycles after its synchronized fall. The functional units wait.
       Memory contents are undefined after BIST.
   * - access to a unit in reset
     - Refused. During TRACK_RESET host accesses to the memories are refused with ERROR and
       completed blocks are dropped. During FE_RESET ADC samples are dropped. During ``rst_n``
       the SPI port ignores SCLK, and the rest of a frame that was running when ``rst_n`` rose
       is ignored until ``spi_cs_n`` goes high.

The units that TRACK_RESET releases leave reset one core cycle after the CONTROL write takes
effect, and the next SPI frame cannot issue a request within 2.4 us, so the first access after
the release always reaches units that are out of reset.
