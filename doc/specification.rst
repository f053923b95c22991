=================================
DORIS tracking receiver: the chip
=================================

Design
======

The chip is the baseband of a dual-frequency DORIS beacon receiver for a satellite in low orbit,
built in IHP SG13G2. It tracks ground beacons on their 2 GHz carrier (band A) and their 400 MHz
carrier (band B) and reports integrated carrier phase, Doppler and pseudorange, time-tagged
against the board's ultra-stable oscillator. The RF and IF stages and the two 10-bit ADCs are on
the board. The design is one flat level with its pad ring. It contains about 48,700 logic cells
(the plan estimated 31,000) and eight SRAM macros, and runs its core at 120 MHz.

Both ADCs sample at 48 MS/s on one forwarded clock. For each band, a front end mixes the real IF
samples to baseband and decimates them by four to 12 MS/s of 8-bit I/Q. Each 16-bit word crosses
into the core clock domain through a small asynchronous FIFO. The block writer takes one word
from each band's FIFO at a time and writes the pair into the band's ping-pong pair of 512x16
sample buffers.

When a block of 512 samples is complete on both bands, the pass sequencer runs eight passes over
it while the writer fills the other bank. In every pass each correlator lane reads the same
sample stream, wipes off one channel's carrier and accumulates early, prompt and late
correlations against the channel's code replica. The state of each channel-band lives in the
state memory of its band, and the lanes load and store it around every pass through the band's
state port. At the end of an integration a lane dumps its sums, and the shared loop update turns
them into new NCO words. At each epoch the lanes take a snapshot of their NCO phases, the
measurement unit writes a time-tagged record and raises ``meas_ready``, and the scheduler then
assigns visible beacons from its beacon table to free channels. A host reads and writes
registers and memories over SPI.

::

   adca_data --> front_end A --> sample_fifo A --+
                                                 +--> sample_buffer (two banks per band)
   adcb_data --> front_end B --> sample_fifo B --+          |
                                                            | samples, pass by pass (pass_sequencer)
                                                            v
                 scheduler -----> state_port A, B <-----> correlator lanes
                                        ^                   |
                                        |                   | epoch snapshots
                 loop_update <----------+                   v
                                                       measurement --> meas_ready

   spi_* <--> register_port <--> registers, state ports, measurement, beacon table
   bist_en --> mbist --> BIST port of every SRAM --> bist_done, bist_fail

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - sign-off level and configuration
     - ``doris``, ``signoff/doris.toml`` (includes ``signoff/doris.limits.toml``)
   * - top module with pads, core module
     - ``doris_chip``, ``doris_core`` (instance ``u_core``)
   * - clocks (SDC clock name equals port name)
     - ``core_clk``, ``adc_clk``, ``spi_sclk``
   * - modes
     - ``func``, ``shift``, ``bist``
   * - sizing parameter
     - ``NUM_LANES`` (3 to 5, planned 4), with ``NUM_CHANNELS`` = 4 x ``NUM_LANES``
   * - bench figures
     - ``FIGURE block_cycles N``, ``FIGURE loop_update_cycles N``

``NUM_LANES`` is the only sizing parameter. It is fixed after the first synthesis to the value in
range that gives the logic cell count nearest to 31,000. Four lanes track 16 beacons on both bands
(32 channel-bands), and five lanes track 20.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Unit
     - Clock
     - Function
   * - ``front_end`` (x2)
     - adc_clk
     - ADC input register, NCO mixer, two half-band decimators (48 to 24 to 12 MS/s), gain shift,
       rounding and saturation to 8-bit I/Q
   * - ``sample_fifo`` (x2)
     - adc_clk, core_clk
     - asynchronous FIFO of 8 words of 16 bits with Gray-coded pointers
   * - ``sample_buffer``
     - core_clk
     - block writer (bank, address, block count, overrun), the four 512x16 buffers, read capture,
       band and bank select, and the broadcast pipeline to the lanes
   * - ``pass_sequencer``
     - core_clk
     - starts a block, runs the eight passes, drives the read address, the lanes' pass start and
       end and the state transfers, holds the channel enables and the write windows
   * - ``correlator_lane`` (x ``NUM_LANES``)
     - core_clk
     - carrier NCO and sine table, code NCO and early, prompt and late replica, wipe-off, six
       accumulators, epoch snapshot, working and shadow state
   * - ``state_port`` (x2)
     - core_clk
     - one per band: the 256x64 state SRAM, its capture and write registers, and the arbiter
   * - ``loop_update``
     - core_clk
     - per dumped channel-band: carrier phase error (iterative CORDIC), code delay error
       (normalized early-minus-late power, iterative divider), two loop filters, new NCO words
   * - ``measurement``
     - core_clk
     - epoch synchronizer and time tag, snapshot copies into the 256x64 measurement buffer,
       ``meas_ready``
   * - ``scheduler``
     - core_clk
     - 512x32 beacon table, channel-to-beacon table, release and assignment after each record
   * - ``register_port``
     - spi_sclk, core_clk
     - SPI mode 0 slave, request and response crossings, register file, host access to the
       memories, posted record writes and refusals
   * - ``mbist``
     - core_clk
     - BIST controller, and a collar at every SRAM with its own March C- sequencer and clock gate
   * - wrappers
     -
     - ``sram_512x16``, ``sram_256x64``, ``sram_512x32``, ``clock_gate`` (sg13g2_slgcp_1),
       ``clock_mux`` (sg13g2_mux2_1), ``sync_2ff``, ``reset_sync``

A lane costs about 3,000 cells, a front end about 4,000 and the loop update about 4,000
(estimates). Kit cells appear in the RTL only inside the wrappers and, for the pads, in
``doris_chip``.

Number formats
--------------

Signed quantities are two's complement. A right shift of a signed value (``>>>``) is arithmetic,
so it rounds toward minus infinity. Words and fields are listed most significant first.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Quantity
     - Format
     - Scale
   * - ADC sample
     - 10-bit signed
     - full scale of the ADC
   * - front-end NCO word (FE_FREQ_A, FE_FREQ_B)
     - 32-bit, cycles x 2^32 per 48 MHz sample
     - 1 LSB = 11.18 mHz
   * - baseband sample
     - {I[7:0], Q[7:0]}, signed bytes
     - 12 MS/s complex
   * - carrier NCO word (CARR_FREQ)
     - 32-bit signed, cycles x 2^32 per 12 MHz sample
     - 1 LSB = 2.794 mHz, range +-6 MHz
   * - integrated carrier phase
     - CYCLE_COUNT (32-bit signed) and CARR_PHASE (32-bit fraction)
     - CYCLE_COUNT + CARR_PHASE / 2^32 cycles
   * - code NCO word (CODE_FREQ)
     - 32-bit unsigned, half-chips x 2^32 per sample
     - CODE_NOMINAL 0x2BA5E354 = 2.046 MHz half-chip rate (1.023 Mchip/s)
   * - code position
     - chip_count (10 bits), half, CODE_PHASE (32-bit fraction of a half-chip)
     - chips, modulo 1,024
   * - carrier phase error
     - 16-bit signed
     - 2^-16 cycle
   * - code delay error
     - 16-bit signed, Q15
     - (E - L) / (E + L)
   * - predicted offset (beacon table)
     - 16-bit signed, shifted left by 10 into CARR_FREQ
     - 1 LSB = 2.86 Hz, range +-93.7 kHz about CARR_BASE_A
   * - time tag
     - 32-bit sample count
     - 83.33 ns per count

Block schedule
==============

A block is 512 samples. At 12 MS/s it arrives in 42.67 us, which is 5,120 cycles of the 120 MHz
core clock (ten core cycles per sample). The two bands fill their banks in step because they share
the ADC clock. The eight passes of a block must end within 4,864 core cycles, which is 95% of
5,120. The 5% margin absorbs the difference between the nominal and the actual ratio of the two
asynchronous clocks and the latency of the FIFO crossing, so the sequencer has always released
its bank before the writer completes the next block. ``block_cycles`` is the number of core
cycles from the block's hand-over to the sequencer to the end of its epilogue. A block that
completes while the previous block's epilogue runs is handed over at once and its count starts
then, so its wait for the epilogue counts in its own figure. SEQ_BUSY is high over the same
interval to within one cycle. BLOCK_CYCLES_MAX holds the worst since reset, the bench prints it
as ``FIGURE block_cycles``, and the goal ``bench_max_block_cycles`` is at most 4,864.

Passes
------

Pass p (0 to 7) reads band p / 4 (0 is band A) and serves slot p mod 4. Lane l serves channel
c = 4l + (p mod 4) of that band, and reads samples n = 0 to 511 in order from the full bank of the
band.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Pass
     - Band
     - Channels served (four lanes)
   * - 0, 4
     - A, B
     - 0, 4, 8, 12
   * - 1, 5
     - A, B
     - 1, 5, 9, 13
   * - 2, 6
     - A, B
     - 2, 6, 10, 14
   * - 3, 7
     - A, B
     - 3, 7, 11, 15

The sample broadcast has a capture register at the SRAM pins, one register after the band and
bank select, and one register for each pair of lanes, so every lane sees
{valid, index[8:0], sample[15:0]} three cycles after the read. Lanes act on ``valid`` and
``index`` and never on the absolute latency.

A block runs as a prologue (loads for pass 0), passes 0 to 7 of 512 reads each with a short
boundary between passes, and an epilogue (stores of pass 7 and the loop updates of its dumped
channel-bands).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part of a block, five lanes
     - Core cycles
     - Basis
   * - reads, 8 passes of 512
     - 4,096
     - exact
   * - prologue
     - about 45
     - 35 loads, reserved slots, SRAM latency (estimate)
   * - seven pass boundaries
     - about 56
     - broadcast and lane pipeline drain, shadow swap (estimate)
   * - epilogue
     - about 200
     - 40 stores, five loop updates of at most 32 cycles (estimate)
   * - total
     - about 4,400
     - leaves about 460 cycles below 4,864 (estimate)

State transfers
---------------

A lane holds a working state and a shadow. During pass p each active lane first stores the shadow
of pass p - 1 to band (p - 1) / 4, with the dump words 5, 6 and 7 first when the channel-band was
dumped and then words 1, 2, 3, 4 and 9. It then loads words 0, 1, 2, 3, 4, 9 and 10 for pass
p + 1 from band (p + 1) / 4 into its shadow. Working state and shadow swap at the pass boundary.
Pass 0's state is loaded in the prologue and pass 7's state is stored in the epilogue.

A channel-band served in pass q is therefore loaded during pass q - 1, stored during pass q + 1,
and updated by the loop update during pass q + 1.

Integration and loop update schedule
------------------------------------

An integration is INTEG_BLOCKS blocks (1 to 32, default 24, which is 1.024 ms). At the end of
every pass the lane increments the channel-band's block count. When the count reaches
INTEG_BLOCKS, the six sums are copied to the dump words, the sums and the count are cleared, and
the channel-band is marked dumped. The loop update processes the channel-bands dumped by a pass
during the next pass. It starts a channel-band only after the lane's store of its dump words has
been granted, and it needs at most 32 core cycles from its first read grant to the grant of its
last write, reserved slots included. LOOP_CYCLES_MAX holds the worst since reset, an assertion
bounds it, the bench prints it as ``FIGURE loop_update_cycles``, and the goal
``bench_max_loop_update_cycles`` is at most 32. New NCO words take effect at the channel-band's
next pass.

Channel enable
--------------

CHANNEL_ENABLE holds one bit per channel, for both bands. The host and the scheduler write it, and
chip reset and TRACK_RESET clear it. A lane processes a channel-band (load, accumulation, store,
loop update) only if the channel's bit was set when the load began. Otherwise the lane idles with
its clock gated for that pass. A channel is enabled only after both of its records have been
written in full.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 17 30 17 12 24

   * - Instance (in ``doris_core``)
     - Macro
     - W x H (um)
     - Orientation
     - Place
   * - ``u_state_port_a.u_sram.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - R0, pins south
     - state block, upper
   * - ``u_state_port_b.u_sram.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - MX, pins north
     - state block, lower
   * - ``u_measurement.u_sram.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - R0, pins south
     - control block, upper
   * - ``u_scheduler.u_sram.u_macro``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - MX, pins north
     - control block, lower
   * - ``u_sample_buffer.u_sbuf_a0``, ``u_sbuf_a1`` (``.u_macro``)
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.8 x 191.34
     - R0, pins south
     - sample block, upper row
   * - ``u_sample_buffer.u_sbuf_b0``, ``u_sbuf_b1`` (``.u_macro``)
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.8 x 191.34
     - MX, pins north
     - sample block, lower row

Every SRAM is on core_clk. The wrapper drives A_MEN from ``enable``, A_WEN from ``write``,
A_REN from ``enable`` and not ``write``, ties A_BM to all ones and A_DLY high, and connects
the BIST port (A_BIST_*) to the mbist bundle with A_BIST_EN as the select, so the functional
inputs carry no test multiplexer. Read data appears after the clock edge that takes the address
and is captured by a flop at the next edge with no logic in between. A read issued at edge t is
therefore usable in the cycle after edge t + 1. All signal pins of every macro lie on one edge
(south in R0), and the supply pins (VDD!, VDDARRAY! and VSS!) are vertical Metal4 strips.

Channel record
--------------

Each band's state memory holds one record of 12 words of 64 bits per channel, at word address
12c + w. At five lanes the records take 240 of the 256 words.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - w
     - Bits 63:32
     - Bits 31:0
     - Writer
   * - 0
     - CARR_FREQ
     - CODE_FREQ
     - loop update, or scheduler or host at assignment
   * - 1
     - CARR_PHASE
     - CODE_PHASE
     - lane
   * - 2
     - SUM_IE
     - SUM_QE
     - lane
   * - 3
     - SUM_IP
     - SUM_QP
     - lane
   * - 4
     - SUM_IL
     - SUM_QL
     - lane
   * - 5
     - DUMP_IE
     - DUMP_QE
     - lane
   * - 6
     - DUMP_IP
     - DUMP_QP
     - lane
   * - 7
     - DUMP_IL
     - DUMP_QL
     - lane
   * - 8
     - CARR_INTEG
     - CODE_INTEG
     - loop update
   * - 9
     - CYCLE_COUNT
     - {CODE_STATE[23:0], BLOCKS[7:0]}
     - lane
   * - 10
     - {beacon[8:0], seed[9:0], 13'b0}
     - CODE_NOMINAL
     - scheduler, host
   * - 11
     - reserved, 0
     - reserved, 0
     -

CODE_STATE[23:0] is {chip_count[9:0], lfsr[9:0], half, e, p, l}. BLOCKS counts the blocks of the
current integration. All sums are 32-bit signed. Every word has one writer at a time, as the
write windows below ensure.

A record is initialized with word 0 = {carr_freq, CODE_NOMINAL}, words 1 to 7 = 0, word 8 =
{carr_freq, 32'b0}, word 9 =
{32'b0, CODE_STATE = {10'b0, seed, 1'b0, 3'b000}, BLOCKS = 0} and word 10 =
{beacon, seed, 13'b0, CODE_NOMINAL}, where seed = beacon + 1 (10 bits, never 0).

Measurement record
------------------

The measurement memory holds two records of 128 words. Epoch e (counted from 0 after reset)
goes to record e mod 2, which starts at word 128 (e mod 2). At five lanes a record takes 121 of
its 128 words.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Word in the record
     - Bits 63:32
     - Bits 31:0
   * - 0 (header, written last)
     - epoch number e
     - TIME_TAG
   * - 1 + 3(b x NUM_CHANNELS + c)
     - CYCLE_COUNT
     - CARR_PHASE
   * - 2 + 3(b x NUM_CHANNELS + c)
     - {8'b0, CODE_STATE[23:0]}
     - CODE_PHASE
   * - 3 + 3(b x NUM_CHANNELS + c)
     - CARR_FREQ
     - {enabled, 22'b0, beacon[8:0]}

Here b is the band (0 for A) and c the channel. A channel that was not enabled gets zeros with
``enabled`` = 0.

Beacon table
------------

The beacon table has one 32-bit word per beacon, at address = beacon (0 to 511):
{OFFSET[15:0], START[7:0], END[7:0]}. OFFSET is the signed predicted carrier offset. A beacon is
visible at epoch count e when START <= e mod 256 < END.

Arithmetic
==========

The rules below are bit-exact. The reference model (``model/doris``) implements them from reset,
and the RTL must match it word for word. Pipeline latency in the RTL is free. sat8 and sat16 clamp
to the signed 8-bit and 16-bit range, and all 32-bit additions wrap.

Sine table
----------

Front ends and lanes share one 64-entry table, with COS[k] = round(127 cos(2 pi k / 64)) and
SIN[k] = round(127 sin(2 pi k / 64)), rounded half to even. All entries are integers in
[-127, 127].

Front end
---------

Per band and per adc_clk edge, with x the 10-bit ADC sample registered at the pad:

::

   k     = phase[31:26]
   phase = phase + FE_FREQ                     (phase starts at 0 after the front-end reset)
   i0    = x * COS[k]
   q0    = -(x * SIN[k])                       (18-bit signed)

Each half-band stage uses h = [-1, 0, 9, 16, 9, 0, -1] on I and Q separately. With m[n] the
stage's input, earlier history zero:

::

   y = -m[n] + 9*m[n-2] + 16*m[n-3] + 9*m[n-4] - m[n-6]
   stage 1 output y1 = y >>> 5, on inputs n = 1, 3, 5, ... counted from the front-end reset
   stage 2 output y2 = y >>> 5, on the 2nd, 4th, 6th ... stage 1 output

   s   = FE_GAIN shift of the band (0 to 15)
   v   = y2                                    if s = 0
   v   = (y2 + (1 << (s-1))) >>> s             otherwise
   out = sat8(v)

The word to the FIFO is {I_out[7:0], Q_out[7:0]}, one every fourth adc_clk edge, on mixer samples
n = 3, 7, 11 and so on.

Correlator lane
---------------

The state at the start of a pass is carr_phase, carr_freq, code_phase, code_freq, lfsr, half, e,
p, l, chip_count, cycle_count, the six sums and blocks. For each sample n = 0 to 511, with the
sample word split into the signed bytes I (bits 15:8) and Q (bits 7:0):

::

   k  = carr_phase[31:26];  c = COS[k];  s = SIN[k]
   ii = I*c + Q*s                              (17-bit signed)
   qq = Q*c - I*s
   SUM_IE += e ? ii : -ii      SUM_QE += e ? qq : -qq
   SUM_IP += p ? ii : -ii      SUM_QP += p ? qq : -qq
   SUM_IL += l ? ii : -ii      SUM_QL += l ? qq : -qq

   if the snapshot is armed and n == snapshot_index:
       snapshot = {carr_phase, cycle_count, code_phase, CODE_STATE}   (values before this sample)

   wrapped     = carry out of the unsigned add carr_phase + carr_freq
   cycle_count = cycle_count + (carr_freq[31] ? (wrapped ? 0 : -1) : (wrapped ? 1 : 0))
   carr_phase  = carr_phase + carr_freq

   {carry, code_phase} = code_phase + code_freq          (unsigned)
   if carry:                                             (one half-chip step)
       l = p;  p = e
       if half == 1:
           lfsr = step(lfsr);  chip_count = chip_count + 1   (10-bit wrap)
       half = ~half
       e = lfsr[0]

   step(lfsr): feedback = lfsr[9] ^ lfsr[6];  lfsr = {lfsr[8:0], feedback}     (x^10 + x^7 + 1)

The replica spacing is half a chip, with e ahead of p ahead of l. At the end of every pass blocks
increments, and when it equals INTEG_BLOCKS the sums are copied to the dump words, the sums are
cleared, blocks returns to 0 and the channel-band is marked dumped. The lane stores the values as
they stand at the end of the pass.

Loop update
-----------

For each dumped channel-band the loop update reads words 5, 6, 7, 0, 8 and 10 and writes words 0
and 8. LOOP_GAINS supplies carr_kp [4:0], carr_ki [9:5], code_kp [14:10], code_ki [19:15] and
dump_shift [24:20].

::

   ip = sat16(DUMP_IP >>> dump_shift);  qp = sat16(DUMP_QP >>> dump_shift)
   ie, qe, il, ql likewise from DUMP_IE, DUMP_QE, DUMP_IL, DUMP_QL
   pe = cordic_atan2(qp, ip)                  (16-bit signed, 2^-16 cycle)
   E  = ie*ie + qe*qe;  L = il*il + ql*ql     (unsigned 32-bit)
   de = divide(E - L, E + L)                  (16-bit signed, Q15; 0 when E + L = 0)

   CARR_INTEG' = CARR_INTEG + (sext32(pe) << carr_ki)
   CARR_FREQ'  = CARR_INTEG' + (sext32(pe) << carr_kp)
   CODE_INTEG' = CODE_INTEG + (sext32(de) << code_ki)
   CODE_FREQ'  = CODE_NOMINAL + CODE_INTEG' + (sext32(de) << code_kp)

   word 0 = {CARR_FREQ', CODE_FREQ'};  word 8 = {CARR_INTEG', CODE_INTEG'}

CODE_NOMINAL in CODE_FREQ' is bits 31:0 of word 10, not the register, so a CODE_NOMINAL write
reaches a channel at its next assignment.

The CORDIC works in vectoring mode on 18-bit x and y (sign-extended inputs) with a 16-bit angle.
ATAN[i] = round(atan(2^-i) / (2 pi) x 65536): 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41,
20, 10, 5, 3, 1.

::

   cordic_atan2(y, x):
       if x < 0: (x, y, z) = (-x, -y, 0x8000) else z = 0
       for i in 0..13:
           if y >= 0: (x, y, z) = (x + (y >>> i), y - (x >>> i), z + ATAN[i])
           else:      (x, y, z) = (x - (y >>> i), y + (x >>> i), z - ATAN[i])
       return z                                (16-bit wrap)

   divide(num, den):              (num signed 33-bit, den unsigned 33-bit, |num| <= den)
       if den == 0: return 0
       r = |num|;  q = 0
       for i in 0..14:
           r = 2r;  q = 2q
           if r >= den: r = r - den;  q = q + 1
       q = min(q, 32767)
       return num < 0 ? -q : q

The CORDIC and the divider run side by side, one iteration per cycle, which keeps the update
within 32 cycles.

State ports and write windows
=============================

Arbitration
-----------

Each band's state port grants one access per cycle by fixed priority: the loop update first, then
the lane transfers with lane 0 first. Every eighth cycle (cycle counter mod 8 = 7) is a reserved
slot in which neither the loop update nor a lane is granted. Reserved slots alternate between the
scheduler and the register port, and either may take the other's slot when the other has nothing
to do, so neither owner is starved. A request is held until it is granted. A register-port access
therefore waits at most 16 cycles plus the SRAM latency.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Accesses on one port in one pass, five lanes, worst case
     - Cycles of 512
     - Basis
   * - lane stores (8 words each)
     - 40
     - exact
   * - lane loads (7 words each)
     - 35
     - exact
   * - loop updates (6 reads, 2 writes each)
     - 40
     - exact
   * - reserved slots
     - 64
     - exact
   * - total
     - 179
     - passes 1, 2, 5 and 6

Write windows
-------------

The record of channel c in band b is served in pass q = 4b + (c mod 4). Its write window is open
from the start of pass q + 2 to the end of pass q + 6, counted modulo 8 and running into the next
block where q + 6 exceeds 7. The window therefore excludes the load in pass q - 1, the pass
itself, and the store and loop update in pass q + 1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Slot q
     - Window open during
   * - 0
     - passes 2 to 6
   * - 1
     - passes 3 to 7
   * - 2
     - pass 4 to pass 0 of the next block
   * - 3
     - pass 5 to pass 1 of the next block
   * - 4
     - pass 6 to pass 2 of the next block
   * - 5
     - pass 7 to pass 3 of the next block
   * - 6
     - pass 0 to pass 4 of the next block
   * - 7
     - pass 1 to pass 5 of the next block

A window that runs into the next block also stays open through the epilogue and any idle time.
Every window is closed during the prologue, because the prologue loads pass 0's records and the
sequencer does not sort the other slots' records from them. While the sequencer is idle (no block running, all stores and loop
updates done), every window is open. The windows follow the pass rule again when the next block
starts, and the records of slot 0 are loaded in its prologue. Because every window opens while
the sequencer is idle, a posted host write completes even when no samples arrive (for example
while FE_RESET is set).

The scheduler writes a record only while its window is open. A host write to a state word is
posted and waits for the window of the record that holds the word. STATUS.REC_BUSY is high until
it has been written.

Measurement
===========

``epoch_in`` passes a two-flop synchronizer, and a rising edge is an epoch, or a falling edge when
CONTROL.EPOCH_FALLING is set (see below). The epoch's time tag
is the sample count of the next sample written, which is sample s of some block k. While block k
runs, the measurement unit arms every lane to take a snapshot at index s in every pass, and after
each pass it copies each active lane's snapshot into the record. The first copy writes all ones
to the record's header. The record is complete after pass 7 of block k. The header is then
written, ``meas_ready`` rises and EPOCH_COUNT increments.

``meas_ready`` is high while one of the two records in the memory has completed and has not been
acknowledged. Each MEAS_ACK write acknowledges one record and the count stops at two, so after two
or more completions ``meas_ready`` stays high through the first MEAS_ACK and falls at the second.
A completion in the cycle of a MEAS_ACK is counted first. An epoch that arrives while one is still
pending is dropped and sets STATUS.EPOCH_MISSED.

Epoch edge select
-----------------

CONTROL[3] EPOCH_FALLING selects the edge of the synchronized ``epoch_in`` that is an epoch, for
boards whose epoch source marks the epoch with a falling edge. It belongs to the ECO design,
release 1.2, which is made in metal and vias alone on the base layers of release 1.1. Parts of
release 1.1 read CONTROL[3] as 0 and take rising edges only.

The edge detector compares the synchronized ``epoch_in`` with its value one core cycle earlier.
With EPOCH_FALLING clear, a change from 0 to 1 is an epoch. With EPOCH_FALLING set, a change from
1 to 0 is an epoch, and a change from 0 to 1 is ignored. Everything after the detector (time tag,
snapshots, record, ``meas_ready``, EPOCH_COUNT and EPOCH_MISSED) is the same for both edges. The
detector reads the bit from its register, so a CONTROL write that changes the bit while the
synchronized input is steady makes no edge, and an epoch that is already pending completes
unchanged. The timing of a write against an edge is given in the interface document.

The synchronizer and the detector's previous-value flop are reset to 0 by the chip reset alone,
and TRACK_RESET leaves them running. EPOCH_FALLING itself is cleared by the chip reset alone and
reads back in CONTROL. After a chip reset the detector therefore takes rising edges, and an
``epoch_in`` that is high when the core leaves reset is an epoch, as in release 1.1. A falling-edge
board starts with the sequence in the interface document, which discards that epoch.

Scheduler
=========

When CONTROL.SCHED_EN is set, the scheduler acts after each completed measurement record and never
before it, so a channel keeps its beacon until that epoch's measurement has been taken. It first
releases every enabled channel whose beacon is no longer visible by clearing its enable. It then
walks the beacon table from beacon 0 and assigns each visible beacon that no channel holds to the
lowest free channel, until no channel is free. After the record of epoch e both steps judge
visibility at e + 1, the EPOCH_COUNT after that record. The scheduler releases, and counts as
holding a beacon, only the enabled channels that it assigned. A channel that the host enabled is
never released by it and holds no beacon for it, and an assigned channel that the host disabled is
free. An assignment writes both records of the channel (bands A and B), each in its write window
and through the reserved slots, and then sets the channel's enable. The initial carrier words are

::

   band A: carr_freq = CARR_BASE_A + (sext32(OFFSET) << 10)
   band B: carr_freq = CARR_BASE_B + (sext32((OFFSET * 101) >>> 9) << 10)

The factor 101/512 approximates the ratio of the two carrier frequencies. The channel-to-beacon
table is held in flops.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 10 30 46

   * - Clock
     - Pad
     - Period
     - Registers
   * - core_clk
     - south
     - 8.333 ns (func, bist), 40 ns (shift)
     - all SRAMs and every register not listed below
   * - adc_clk
     - west
     - 20.833 ns
     - ADC input registers, front ends, FIFO write sides
   * - spi_sclk
     - east
     - 100 ns at the fastest
     - SPI shift register (rising edge), MISO register (falling edge)

The three clocks are asynchronous to each other. A ``clock_mux`` at the root of the adc_clk and
spi_sclk trees selects core_clk when ``test_mode`` is high, so every flop shifts on the core clock
pad. Clock gates (``clock_gate``) stop idle lanes and their transfer words, the loop update, BIST
and the scheduler, with ``test_mode`` as their test enable, and from revision B the holding
registers of the core clock domain, with ``scan_en`` (section Core power). Setup is timed at the slow corner and hold at the slow and fast
corners, with 250 ps setup and 50 ps hold uncertainty on every clock.

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at most 8.0 ns, with
``set_false_path -hold``. The crossings are the Gray pointers of both sample FIFOs, the register
port's request toggle into core_clk and its response toggle with held data, FE_RESET into
adc_clk, the front-end configuration (written while FE_RESET is set and then static),
``epoch_in``, ``rst_n`` and ``bist_en``. Each enters its clock domain through ``sync_2ff``.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Source
     - What it resets
   * - chip
     - ``rst_n`` pad, low
     - all three domains, asserted asynchronously and released by a ``reset_sync`` in each
       domain (bypassed in test mode)
   * - front end
     - CONTROL[0], FE_RESET
     - the adc_clk domain, both sides of each sample FIFO with their pointer synchronizers, and
       the block writer's address
   * - tracking
     - CONTROL[1], TRACK_RESET
     - pass sequencer, lanes, loop update, measurement, scheduler, and every channel's enable
   * - SPI frame
     - ``spi_cs_n`` high
     - the SPI shift logic alone

No port accepts a transfer while the logic behind it is in reset. The sections below say what
each reset does alone.

In test mode every reset follows ``rst_n`` alone, so the tester controls every flop's reset from
the pin. The reset synchronizers pass ``rst_n`` straight through, FE_RESET and TRACK_RESET have
no effect, and the SPI frame logic is reset by ``rst_n`` only, so ``spi_cs_n`` does not delimit
frames there. In test mode the front ends run on core_clk, so a sample reaches the FIFO every
fourth core clock edge, and after ``rst_n`` rises the value captured on the first core clock edge
is front-end sample 0.

Chip reset
----------

While ``rst_n`` is low every flop of the core is held at its reset value. On release the core_clk
domain leaves reset through its ``reset_sync`` after two core_clk edges, and the adc_clk domain
through the front-end reset path below. The SPI shift logic is reset asynchronously while
``rst_n`` is low and has no clocked release, because SCLK is idle between frames. The register
file returns to its reset values, with CONTROL = 0, so the front ends start at once with zero
frequency words and zero gain. SAMPLE_COUNT, BLOCK_COUNT and OVERRUN_COUNT return to zero and the
writer starts at address 0 of bank 0. SRAM contents are not reset.

An SPI frame-start flag guards the port against a reset released in mid-frame. It is a register
in the SPI clock domain that is cleared while ``spi_cs_n`` is high and set by every rising SCLK
edge, and ``rst_n`` does not touch it. A frame is decoded only if its first SCLK edge finds the
flag clear. So the rest of a frame that was running when ``rst_n`` rose is ignored, since the
flag was set by that frame's earlier edges, and the first frame after a chip reset is decoded
from its first bit. No core_clk register samples ``spi_cs_n``.

Front-end reset
---------------

FE_RESET resets the core side of both FIFOs and the block writer's address directly in core_clk
(``fe_core_rst_n``, registered once). The adc_clk side receives FE_RESET through ``sync_2ff`` and
one release flop, so ``adc_rst_n`` is asserted while ``rst_n`` is low or FE_RESET is set. Both
pointers restart at zero together and the partial block is discarded. ADC samples that arrive
during the reset are dropped. The front-end configuration (FE_FREQ_A, FE_FREQ_B, FE_GAIN) is
written while FE_RESET is set.

The block writer keeps its bank bit through FE_RESET and restarts at address 0 of the bank it was
filling. The bank that the sequencer reads is therefore never written during a front-end reset,
and a block under read completes normally. SAMPLE_COUNT is not reset, so time tags stay on the
same count. The time origin after the release is given in the interface document.

Tracking reset
--------------

TRACK_RESET resets the pass sequencer, the lanes, the loop update, the measurement unit and the
scheduler, and clears every channel's enable. This clears BLOCK_CYCLES_MAX, LOOP_CYCLES_MAX,
EPOCH_COUNT, ``meas_ready`` and the scheduler's channel-to-beacon table. The register file, the
contents of every SRAM and the sample path (front ends, FIFOs, block writer and its counters) are
not affected. While TRACK_RESET is set, the sequencer is held idle, so each block that completes
is handed over and dropped, and register-port accesses to the state, measurement and beacon
memories are refused. After the release no channel is enabled, and a channel is enabled again
only after its records have been written in full.

SPI frame reset
---------------

While ``spi_cs_n`` is high the SPI shift logic is reset asynchronously and an unfinished frame is
discarded. The request toggle is reset by ``rst_n`` alone, so a frame reset never issues or loses
a request.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mode
     - Case analysis
     - Clocks and budgets
   * - func
     - test_mode 0, scan_en 0, bist_en 0
     - all three clocks, ADC and SPI budgets
   * - shift
     - test_mode 1, scan_en 1
     - core_clk at 40 ns on every flop, scan and tester budgets of 16 ns
   * - bist
     - test_mode 0, scan_en 0, bist_en 1
     - as func

``scan_in`` and ``scan_out`` are gated by ``test_mode`` at the core boundary, so they are constant
in func and bist and need no budget there. The scan flops check their data input in every mode,
so in shift the functional inputs and outputs get a tester budget of 16 ns against core_clk. The
bist mode carries the func clocks and port budgets, because ``test_mode`` is 0 there and the ADC
and SPI logic stays clocked.

Floorplan
=========

Core and die
------------

The core is square. Its side L follows from the starting utilization of 52% over the core less
the keep-out, which takes a fifth of L each way and so 4% of the core area.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Quantity
     - Value
     - Basis
   * - standard-cell area at placement start (scan netlist, NUM_LANES = 3)
     - 0.975 mm2
     - measured at placement start
   * - 3 x 256x64 macros (784.48 x 118.78 um)
     - 0.2795 mm2
     - LEF
   * - 4 x 512x16 macros (236.8 x 191.34 um)
     - 0.1812 mm2
     - LEF
   * - 1 x 512x32 macro (416.64 x 191.34 um)
     - 0.0797 mm2
     - LEF
   * - macro area
     - 0.5405 mm2
     - LEF
   * - L = sqrt(1.515 mm2 / (0.52 x 0.96))
     - 1,742 um
     - derived
   * - core side used
     - 1,753.92 um
     - 58 steps of 30.24 um, the grid that rows (3.78 um) and sites (0.48 um) share
   * - utilization at L = 1,753.92 um
     - 51.3%
     - measured at placement start

The plan's 1,500 um side rested on an estimate of 31,000 cells (0.58 mm2). The measured netlist
has 48,737 logic cells at NUM_LANES = 3 (buffers, inverters and ties aside, at placement in the
fourth pass), so the outline was set again from the measured area, as the plan provides for at
RTL freeze. The flat netlist does not keep its units apart, so the table below comes from a
synthesis of the same RTL (commit e676bf0) with its hierarchy kept (``scripts/size/unit_cells.sh``,
with the flow's Liberty corner, ABC script and cell exclusions). It counts 52,453 logic cells, 7.6% more than the flat
netlist, because ABC cannot optimize across the kept boundaries.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Unit
     - Logic cells
     - Flops
     - Area (um2)
   * - correlator lanes (three, 6,461 to 6,488 each)
     - 19,415
     - 3,998
     - 343,131
   * - front ends A and B
     - 10,610
     - 1,118
     - 146,809
   * - loop update
     - 6,979
     - 587
     - 88,464
   * - register port
     - 3,343
     - 706
     - 57,631
   * - state ports A and B
     - 2,898
     - 460
     - 42,962
   * - scheduler
     - 2,174
     - 372
     - 35,048
   * - memory BIST (controller, synchronizer and eight collars)
     - 2,019
     - 625
     - 43,911
   * - measurement unit
     - 1,832
     - 282
     - 29,078
   * - sample FIFOs A and B
     - 1,432
     - 316
     - 25,416
   * - sample buffer
     - 1,018
     - 382
     - 25,670
   * - pass sequencer
     - 707
     - 159
     - 12,691
   * - reset control, clock muxes and core glue
     - 26
     - 7
     - 535
   * - total
     - 52,453
     - 9,012
     - 851,349

The lanes and the front ends hold 57% of the logic.

The RTL is frozen at commit 6ba85e4 (each BIST collar keeps its own registers). Its measured area
at placement start fixes the outline below, and a later change to the RTL needs a reason from a
report, a review finding or a failing test. One such change followed: at commit 12fa486 the
measurement unit computes the epoch target's borrow by a direct compare of the block offset with
the sample count, beside the decrement, because the sign-off run on the first trial layout missed
setup by 2.03 ns at the end of that 60-level path. The change is proven equivalent and leaves the
area and the outline as they are. A second change gave every BIST collar its own sequencer and
clock gate, because in the second-pass sign-off one clock gate clocked all eight collars across the
die (setup -3.93 ns at the state B collar) and flat synthesis had merged the collars' equal
``expect_value`` registers into one. The BIST clocking review in the design review lists its
findings and their tests.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Outline
     - Value
   * - core
     - 1,753.92 x 1,753.92 um, origin (362.88, 362.88)
   * - die
     - 2,479.68 x 2,479.68 um, die_area_um2 = 6,148,813
   * - keep-out
     - 350.78 x 350.78 um in the core's north-east corner
   * - utilization at placement start
     - 51.3% (cells and macros over the core less the keep-out)

Around the core lie a core margin of 42.88 um (the core origin is rounded up to the 30.24 um
grid), the pad row of 180 um and 140 um for the bond pads and the seal ring, so the die side is
1,753.92 + 2 x 362.88 = 2,479.68 um (6.15 mm2). Corner cells of 180 x 180 um leave
2,479.68 - 2 x 320 = 1,839.68 um of pad row per side. Eighteen pad sites of 80 um therefore sit
at a pitch of 102.2 um, with 22.2 um of I/O filler between neighbours.

The 72 sites hold 46 signal pads, six core VDD, six core VSS and 14 I/O supply pads, with at
least one VDD and one VSS on every side. The pads of each side are listed in the interface
document. Supply pads sit opposite the macros that are flush with the core edge and opposite the
keep-out, so signal pads face open core edge. On the north side the keep-out faces the last four
sites, and the one signal pad among them routes along the core margin. The north pads opposite
stateA also route along the margin, which the grid leaves free below TopMetal1.

Regions
-------

Positions count from the core's lower left corner, for L = 1,753.92 um. Each block's origin is
the plan's for a 1,500 um core scaled by L / 1,500, and the channels inside a block keep the plan's
widths. The front-end, loop-update and lane-field guides scale the same way.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Region
     - Place (um)
     - Contents
   * - keep-out
     - x and y from 1,403.14 to 1,753.92
     - process monitor, with a placement blockage and a Metal1 to Metal5 routing blockage.
       TopMetal straps cross it.
   * - state block
     - x 0 to 784.48, y 1,385.94 to 1,753.92
     - stateB (MX) at y 1,385.94, state channel of 130.42 um, stateA (R0) flush with the north
       edge at y 1,635.14. Only the SRAMs' capture and input registers and their BIST collars sit
       in the channel
   * - loop update
     - east of the state block, at the state channel's mouth
     - loop update, both arbiters and the state-bus registers
   * - sample block
     - x 407.71 to 941.31, y 526.18 to 1,048.80
     - sbufB0 and sbufB1 (MX) at y 526.18, sample channel of 139.94 um, sbufA0 and sbufA1 (R0) at
       y 857.46, 60 um between the columns. Capture, select and broadcast root at the channel's
       east mouth
   * - control block
     - flush east and south
     - beacon (MX) at x 1,337.28, y 0, and meas (MX, pins on its north edge) at x 969.44,
       y 340.26. Scheduler between them and west of the beacon; measurement unit and register
       port north of the meas SRAM
   * - front end A
     - west edge, south of the state block
     - beside the band A pads and the adc_clk pad
   * - front end B
     - south edge, west half
     - beside the band B pads
   * - lane field
     - east of the sample block, between the sample channel's mouth, the loop update and the
       measurement unit
     - lanes

The regions are placement guides rather than exclusive fences, so clock and repair buffers can go
where they are needed. The BIST collars are the exception: each collar's registers, and the logic
that feeds only them, stand in an exclusive fence along its SRAM's pin row, as wide as the SRAM,
sized for 35% density but at most ten rows (37.8 um) deep, on the row and site grid beyond the
SRAM's 2 um row halo. The fences are drawn after global placement and the detailed placer moves
the collars into them. The CI floorplan check holds every collar cell within 60 um of its SRAM's
pin row. The state block is flush with the north edge rather than at its scaled
origin. With a strip of rows above stateA, the placer put logic there whose nets ran below stateB,
and since no signal crosses a macro, global routing overflowed over the block and west of it.

The sample block stands 60 um west of its scaled origin, with a 139.94 um sample channel and 60 um
columns, and the meas SRAM is turned to MX. With the collar fences in the 100 um sample channel
and meas (R0) facing the control channel, global routing overflowed after three rounds at 3,132
(before the tree; runs/2026-12-21-third-pass.rst) in the gap between sbufB1's corner and the meas
SRAM's west end, where the two overlapped by 12 um in x, in the sample channel and along the meas
pin row. The same three-round probe on the new floorplan read 1,780 (runs/2026-12-22-fourth-pass.rst).

Channels
--------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Channel
     - Between
     - Width (um)
   * - state channel
     - stateB pins (north) and stateA pins (south)
     - 130
   * - sample channel
     - lower row pins (north) and upper row pins (south)
     - 139.94
   * - sample columns
     - sbufA0, sbufB0 and sbufA1, sbufB1
     - 60
   * - control channel
     - beacon pins (north) and the meas SRAM's south edge, which has no pins
     - 148.92
   * - meas to sample block
     - meas west end and sbufB1 east end, which no longer overlap in x (the meas pins face the
       lane field north of it)
     - 28.13 in x
   * - core margin
     - core edge and pad row
     - 40

Channels between macros are at least 40 um wide and carry placement blockages that cap their
density at 50% in global placement, so the placer cannot fill them. After global placement they
become soft blockages, because the detailed placer and the tree builder treat any other blockage
as hard and would move the capture registers and the hold buffers out of the channels. The state channel's mouth offers about
620 horizontal tracks on Metal3 and Metal5 (130 um at a 0.42 um pitch on each), and only each
port's registered request and one read bus per band cross it. Signals route on Metal1 to Metal5
and never across a macro, because the Metal5 straps over the macros take those tracks.

Clock tree
==========

core_clk enters on the south side and drives one tree to every register, clock gate and SRAM
clock pin of the core domain. adc_clk enters on the west side near the south-west corner and
drives a short tree to the ADC input registers, which sit within 150 um of their pads, the front
ends and the FIFO write sides. Hold at the ADC input registers allows the adc_clk tree behind its
pad about 1.9 ns of insertion delay at the fast corner against the 2 ns minimum input delay
(estimate), which the short tree keeps well clear of. spi_sclk enters on the east side and drives
the SPI shift register and the falling-edge MISO register. The clock gates sit close to the
units they stop. Clock pins see at most 150 ps of slew at the typical corner and clock nets a
fanout of at most 8. Registers on port paths stay within 2% of the period, or 300 ps, of the mean
clock arrival of their clock.

In test mode the clock muxes pass core_clk. The adc_clk mux's core_clk input takes delay cells
until the ADC registers arrive with the core registers. The spi_sclk mux's core_clk input does not
hang on a leaf of the core_clk tree: it taps the earliest tree net that the tree offers once its
wire is repeated, and delay cells then set the SPI registers 0.7 ns ahead of the core registers'
target in shift. In scan shift the tester drives ``spi_mosi`` and ``spi_cs_n`` from the core_clk
pad edge into those registers, so their shift clock is hold delay on those inputs, which the
functional window (5 ns after the falling SCLK edge) must also carry; from a leaf the two could
not both be met (run record "Fifth pass", section The SPI input window). The lead stays inside the 1.2 ns
(3% of the shift period) by which port registers may stand off their clock's mean arrival: from
the earliest tap alone the fifth pass read 1.63 ns once routed, and with the 0.7 ns lead the
release 1.1 sign-off read 1.070 ns (run record "Release 1.1", section Sign-off). The SPI registers' own shift paths
into the core registers take their hold delay instead, on crossings that the functional mode
bounds at 8 ns. In the scan
shift repair the ADC and SPI inputs carry the maximum input delay that makes the shift setup check
as strict as the functional one, so that hold repair stays inside the functional window
(``flow/shift_guard.tcl``).

The SRAM clock pins are clocked about 0.5 ns ahead of the registers around them, from a branch of
the core_clk tree that is shorter by that amount. The timer sees the offset as propagated clock
latency, so it needs no exception. Each SRAM's clock buffer taps the nearest tree net that arrives
early enough once its wire is repeated. A clock wire longer than 200 um gets sg13g2_buf_8
repeaters along its path (about 0.12 ns each), and so does the input of a tree buffer that the
tree stage moves across an SRAM to its loads' side, so that no clock wire crosses an SRAM
unbuffered. Delay cells then set the lead. The figures below come from the kit's Liberty (slow 1.08 V,
125 C, and fast 1.32 V, -55 C), with 0.19 ns of clock slew and sharp data edges. Access times span
the tables' slew and load range.

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - Macro
     - Access, slow (ns)
     - A_DIN hold, slow (ns)
     - A_ADDR hold, slow (ns)
     - A_DIN hold, fast (ns)
     - Access, fast (ns)
   * - 256x64
     - 5.15 to 5.46
     - 1.09
     - 1.00
     - 0.42
     - 1.88 to 2.01
   * - 512x16
     - 6.25 to 6.56
     - 0.77
     - 1.00
     - 0.31
     - 2.29 to 2.42
   * - 512x32
     - 6.38 to 6.69
     - 0.94
     - 1.00
     - 0.37
     - 2.34 to 2.46

Hold grows with clock slew. At 0.6 ns of clock slew the slow-corner hold reaches 1.22 ns on A_DIN
of the 256x64 and 1.38 ns on A_ADDR, so the SRAM clock pins must keep the tree's sharp edges.
Setup at the SRAM inputs is negative for data and address and at most 0.46 ns for A_MEN and
A_WEN.

The read data is captured one cycle after the address, by a flop within 60 um of the pin row.
With 5% derate on the access time and 250 ps of uncertainty, a 512x32 read at 6.45 ns leaves
about 1.2 ns of the 8.333 ns period for the wire and the capture flop's setup, and the early SRAM
clock adds 0.5 ns to that. The SRAM inputs come from flops in the same channel. Their hold
requirement of up to 1.09 ns at the slow corner, less the 0.5 ns offset and a launch
clock-to-output of about 0.3 ns, leaves about 0.3 ns of hold to repair (estimate), and the
remaining delay cells are budgeted in the channel area. The input setup paths lose the 0.5 ns
but keep more than 6 ns of slack, because they start at flops beside the pins.

Core power
==========

Revision B must draw at most 41.9 mW of core power on the testbench's workload run, at the
sign-off's power corner (typical, 1.20 V, 25 C) and over its workload window, which is 10% below
release 1.2's 46.578 mW. The breakdown of release 1.2's routed database with the sign-off's own
activity (run record "Power breakdown of release 1.2") gives the rows that the levers below act
on. Its total is 46.85 mW, 0.58% above the sign-off's figure, and every saving below is a
difference within that breakdown.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Class
     - Cells
     - Power (mW)
     - Share
   * - clock buffers
     - 3,810
     - 17.92
     - 38.3%
   * - clock gates and muxes
     - 156
     - 0.31
     - 0.7%
   * - registers
     - 9,174
     - 22.34
     - 47.7%
   * - combinational logic
     - 46,620
     - 4.03
     - 8.6%
   * - repair and hold buffers
     - 10,707
     - 0.97
     - 2.1%
   * - SRAM macros
     - 8
     - 1.16
     - 2.5%
   * - pads, fill, decap, ties and diodes
     - 128,602
     - 0.12
     - 0.3%

Two rows carry most of the power. Of the registers, 1,920 run on the free-running core clock and
make fewer than 2.4 million output transitions a second (under 2% of cycles). They draw 9.74 mW,
almost all of it internal power at the clock pin, and 192 of them (1.01 mW) are the spare scan
flops. Of the 1,827 clock buffers that drive register or SRAM clock pins, 1,721 are sg13g2_buf_8
and draw 10.75 mW, and the tree builder's dummy loads draw another 1.06 mW.

.. list-table::
   :header-rows: 1
   :widths: 24 22 12 42

   * - Lever
     - Row acted on
     - Expected saving
     - Scan, BIST, timing and area
   * - clock gates on holding registers
     - registers on core_clk, free-running and holding, spares aside (1,148 registers of eight bits
       or more, 5.85 mW)
     - 5.3 mW
     - test enable ``scan_en``, so shift clocks every gated register and the chains keep their
       members, while capture tests the enables; bist mode gates as func does; each enable ends at
       its gate's GATE pin, one gate insertion (0.3 to 0.5 ns) ahead of its registers; the hold
       muxes go
   * - leaf buffers sized to their load (sg13g2_buf_2, buf_4 or buf_8)
     - clock buffers, leaves (10.75 mW)
     - 3 mW
     - insertion delay and skew grow and the tree balances them; register clock pins stay under
       150 ps of slew at the typical corner; the SRAM clock buffers are not leaves and keep their
       size; less area
   * - spare scan flops clocked by their cluster's spare clock gate, its enable tied low
     - spare flops (1.01 mW) and the switching of their leaf nets
     - 1.2 mW
     - spare flops are in no chain; an ECO that uses a spare flop ties that gate's enable high, and
       the flop's clock latency then includes the gate
   * - no dummy loads in the tree
     - clock buffers, dummy loads (1.06 mW)
     - up to 1 mW
     - skew grows where the tree builder balanced with them

The gate saving assumes that the enables are open in under 5% of cycles and that each of the
new gates draws 2 uW with its drive buffer. The leaf figure rests on a trial on release 1.2's
routed database, with the 1,128 leaves named ``clkbuf_leaf_*`` swapped in place on the same wiring
(46.5 mW as released in that session, 43.3 mW with sg13g2_buf_4 and 41.8 mW with sg13g2_buf_2), so
it must be confirmed on a tree built with the sizes. The gate and leaf levers partly act on the same
leaves, since the leaves of gated registers toggle less. The levers together should bring revision
B to about 37 mW.

The release's sign-off read 131.45 ps of clock slew at register clock pins. The trial's worst pin
(0.237 ns as released) is the CLK pin of a BIST collar's clock gate at the end of a long leaf net,
which the tree stage must also keep under the limit once leaves shrink.

The other levers were judged against the same table and left out. The SRAMs draw 1.16 mW, and
their A_MEN is already high on accesses only (21% of cycles at the sample buffers, 4% at the state
memories, never at the measurement and beacon memories in the workload window, which holds no
epoch and no scheduler activity). The lanes' logic draws 2.56 mW, and the lanes' clocks already
stop between passes (a lane is clocked in 67% of cycles), so isolating their operands would save
well under 1 mW for a gate on every operand bit. All combinational switching on the die is
2.43 mW, of which the buses from the channel-state SRAMs in the north-west are a part, so the
floorplan is kept. Repair and hold buffers draw 0.97 mW in all, so sizing recovery and a cheaper
hold repair cannot pay for their risk here. Registers of eight bits or more that load on every
cycle (309 bits, 1.56 mW) have no enable to gate.

A register gets a gate only where all of these hold:

- It is clocked by core_clk. The SPI and ADC registers keep their clocks, because the SPI shift
  registers are port registers whose arrival the clock tree sets, and the front ends load on
  nearly every edge.
- Its load condition, taken over every branch that assigns it (synchronous clears included), is
  false in most cycles and not constant after reset.
- It is not in mbist or a BIST collar, which keep their own gates.
- Its enable is not on the release's worst setup path. ``target_block`` in the measurement unit is
  left ungated for that reason (release 1.1's worst path ended on it).

A gated register then behaves exactly as the register with a hold mux that it replaces, in func,
bist and capture:

- The gate's enable is the register's load condition, and every new gate is a ``clock_gate`` in
  the register's unit, with ``scan_en`` as its test enable.
- The asynchronous reset is kept, since it needs no clock. The gate is also open while the
  register's reset is asserted, because a reset held low from power-up gives a closed gate's
  register no edge in simulation, which then keeps its initial value (the bench and the
  netlist simulations start with ``rst_n`` low). In the first cycle after a reset ends, the
  gate's latch is transparent while the clock is low, so an enable that is true in that cycle
  loads the register on the next edge, as the mux would.
- Registers that the register port or the measurement unit read keep their value while the gate is
  closed, exactly as with the mux.
- In shift every gated register is clocked. The gates that stood before revision B keep
  ``test_mode`` as their test enable.

Revision B gates the registers below with 24 gates. The last column is the power that release
1.2's breakdown gives for each group's holding bits (4.40 mW together), where the synthesized
names differ (``access_data`` is ``meas_write_data``, ``posted_data`` is ``state_a_write_data``).
Where a group has several load branches, its register takes the branch's data on the gated clock.

.. list-table::
   :header-rows: 1
   :widths: 14 30 7 27 6 10

   * - Unit
     - Registers gated
     - Bits
     - Enable
     - Gates
     - Breakdown (mW)
   * - register port
     - ``access_address``, ``access_data`` and the request's read, space and reserved bits
     - 86
     - a new request while idle
     - 1
     - 0.418
   * - register port
     - ``posted_data``, ``posted_address``, band and pass
     - 76
     - record write accepted in decode
     - 1
     - 0.381
   * - register file
     - FE_FREQ_A, FE_FREQ_B, CARR_BASE_A, CARR_BASE_B
     - 128
     - write to the word's address
     - 4
     - 0.676
   * - register file
     - ``enable_write_data``
     - 12
     - CHANNEL_ENABLE write outside TRACK_RESET
     - 1
     - 0.064
   * - measurement
     - ``sram_address``, ``sram_write_data``
     - 72
     - host grant or copy write
     - 1
     - 0.378
   * - measurement
     - ``time_tag``
     - 32
     - epoch accepted
     - 1
     - 0.168
   * - measurement
     - ``target_index``
     - 9
     - epoch accepted, or moved during FE_RESET
     - 1
     - 0.047
   * - measurement
     - ``snapshot_index``
     - 9
     - snapshot armed
     - 1
     - 0.047
   * - measurement
     - ``epoch_count``
     - 32
     - header written
     - 1
     - 0.168
   * - measurement
     - ``copy_address``
     - 8
     - copy start or copy write
     - 1
     - 0.042
   * - state port, each band
     - ``memory_write``, ``memory_address``, ``memory_write_data``
     - 146
     - any grant
     - 2
     - 0.612
   * - state port, each band
     - ``lane_load_data``
     - 128
     - load word captured
     - 2
     - 0.644
   * - loop update
     - ``queue_entries``, ``queue_count``
     - 40
     - dump stored or update started
     - 1
     - 0.189
   * - loop update
     - ``loop_cycles_max``
     - 8
     - clear, or an update above the maximum
     - 1
     - 0.043
   * - scheduler
     - ``sram_address``
     - 9
     - host grant or table read
     - 1
     - 0.047
   * - sample buffer
     - ``block_count``
     - 32
     - ``block_ready``
     - 1
     - 0.164
   * - sample buffer
     - ``overrun_count``
     - 32
     - ``overrun_pulse``
     - 1
     - 0.168
   * - pass sequencer
     - ``block_cycles_max``
     - 16
     - clear, or a block above the maximum
     - 1
     - 0.080
   * - pass sequencer
     - ``channel_enable``
     - 12
     - enable write, set or clear
     - 1
     - 0.064

Some registers on the breakdown's list keep the free-running clock. ``sample_count`` loads on
every written sample, which is one cycle in ten. ``read_data`` in the state ports and
``host_read_data`` in the measurement unit and the scheduler load on every cycle, and
``window_open`` is assigned from the window rule on every cycle, so they have no load condition.
LOOP_GAINS and CODE_NOMINAL reset to values other than zero, and with a closed gate in reset their
registers kept their initial zeros in simulation and failed the bench's reads, so they were left on
the free-running clock (0.30 mW) before the gates were opened in reset. ``block_offset``, ``block_start_number`` and
``pending_cycles`` were gated at first and are not, because they launch into the measurement
unit's target block and the pass sequencer's block count, and the gated branch's later clock put
them on the worst setup paths (func -1.82 ns at global route in revision B's first pass, 0.77 ns
of it the launch clock's lead over the capture clock); they hold 0.25 mW of the breakdown.
``response_data`` in the register port, ``sram_write_data`` in the scheduler,
``block_first_number`` and the hand-over registers (``block_number``, ``block_bank``,
``write_bank``) in the sample buffer and ``pending_number`` with ``pending_bank`` in the pass
sequencer were gated in the first two passes and are not: placement puts each of these groups on
both sides of the measurement SRAM, whose pins face north and whose width of 785 um no vertical
wire crosses (it blocks Metal1 to Metal4, and Metal5 runs east to west). Each gated subtree then
reached round the SRAM's west end, the gates, their drive buffers and the balancing's delay cells
sat in the pin-row field north of the SRAM, which was the densest field of pins on the die and the
global route's worst congestion, and the sram_write_data group's clock crossed the SRAM four times
(5.14 ns at the tree stage against a target of 3.49 ns). They hold 0.86 mW of the breakdown.
``target_block`` and the registers of mbist stay ungated by the rules above, and INTEG_BLOCKS and FE_GAIN are narrower than eight bits.

Power grid
==========

Structure
---------

A core ring on TopMetal1 and TopMetal2 is fed by the six VDD and six VSS pads. A mesh of vertical
TopMetal1 and horizontal TopMetal2 straps covers the core, the Metal1 rails of the standard-cell
rows join TopMetal1 through via stacks, and Metal5 straps run across each SRAM over its Metal4
supply strips (VDD!, VDDARRAY! and VSS!). The ring's two loops are 10 um wide and 5 um apart on
both layers, 4.5 um outside the core; its horizontal sides are TopMetal2 lines wider than 5.0 um
along the whole core side, beside which the kit's design rules ask at least 5.0 um of space over
a run of more than 50 um (TM2.bR). The mesh straps are 5.0 um wide, which that rule does not
count as wide. The mesh crosses the keep-out on TopMetal only, with no
via below TopMetal1 there. The core margin stays free below TopMetal1 for the north pads'
signals. The die is wire-bonded and fed from its edge, so the largest drop is expected near the
centre of the core [IC-IR]_, and a multi-layer mesh is the usual answer to both the resistive
drop and the electromigration limit of on-chip distribution [PDN]_.

IR budget
---------

Static IR drop must stay at most 1.6% per rail at the workload's power (19.2 mV of 1.20 V at the
typical corner), which is 2% at 1.25 times that power. The drop counts from the supply pads and
leaves out the bond wires and the package. The estimates below assume about 40 mW of core power
at the workload, about 33 mA per rail, from the cell count and the SRAM access energies in the
kit's Liberty (estimate). The power figure of the first routed run replaces it.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the path, at the workload
     - Allocation (mV)
   * - pad to core ring and along the ring
     - 4.0
   * - TopMetal1 and TopMetal2 mesh to the centre of the core
     - 8.0
   * - via stacks and Metal1 rails, or Metal5 straps and Via4 to an SRAM
     - 4.0
   * - reserve
     - 3.2
   * - total
     - 19.2 (1.6%)

For a periphery-fed grid of straps of width w at pitch P on a layer of sheet resistance Rs, the
drop at the centre is about I x Rs x (P / w) / 8 [IC-IR]_. The mesh allocation of 8 mV at 33 mA
therefore holds with either layer alone when P / w is at most 90 on TopMetal1 (0.021 ohm per
square) or 130 on TopMetal2 (0.0145 ohm per square). A via stack from TopMetal1 to a Metal1 rail
has about 84 ohm with one cut per level (20 ohm on each of Via1 to Via4, 4 ohm on TopVia1) and
carries a few microamperes at a strap pitch near 100 um, so its drop stays below 1 mV. An SRAM
that is written every cycle draws about 6.3 mA (63.4 pJ per 256x64 write at the typical corner).
At 32 Via4 cuts per supply net the cuts alone would take the whole 4 mV, so every Metal5 strap
lands on each Metal4 supply strip that it crosses, which gives each net several hundred cuts.

Current density
---------------

At 1.25 times the workload's power, the current on every grid segment and cut must stay below 70%
of the DC limit in the kit's technology LEF (DCCURRENTDENSITY AVERAGE). The LEF gives the metal
limits per micron of width. For the cut layers it gives one value per layer, which is applied per
cut, since it matches a single via's rating rather than a current per square micron.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Layer
     - LEF limit
     - Budget (70%)
     - Use, and the need at 1.25 times (estimate)
   * - Metal1
     - 1.0 mA/um
     - 0.70 mA/um
     - rails of 0.44 um, 0.31 mA allowed against microamperes
   * - Metal2 to Metal4
     - 2.0 mA/um
     - 1.40 mA/um
     - via stack landings, SRAM supply strips
   * - Metal5
     - 2.0 mA/um
     - 1.40 mA/um
     - SRAM straps, at least 5.7 um in total per net on a 256x64 (7.9 mA)
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
     - mesh and ring
   * - TopMetal2
     - 16 mA/um
     - 11.2 mA/um
     - mesh and ring, at least 1.3 um from each pad (about 14 mA)
   * - Via1 to Via4
     - 0.4 mA per cut
     - 0.28 mA
     - at least 29 Via4 cuts per net on a 256x64
   * - TopVia1
     - 1.4 mA per cut
     - 0.98 mA
     - at least 9 cuts per net on a 256x64
   * - TopVia2
     - 10 mA per cut
     - 7.0 mA
     - at least 2 cuts at each pad connection

Vias are prone to electromigration where current crowds, so every supply connection between
layers uses an array of cuts [IC-EM]_. The project's current-density script reads the current
of every segment and cut from the sign-off IR analysis.

Decoupling
----------

Decap cells fill all free row space before detailed routing, and plain fill cells follow them. The
decap must be at least 4% of the placed cell area, which is at least 23,200 um2 for 0.58 mm2 of
cells (estimate). With about 48% of the core outside the keep-out free, the fill exceeds that bound
by a wide margin. At 120 MHz the bond wires (about 5 nH each [IC-PSN]_) present several ohms, so the
charge of each clock cycle comes from on-chip capacitance, and on-chip decap is the level of the
decoupling hierarchy that acts at the clock frequency [IC-PSN]_ [PDN]_. Decap placed close to the
switching sources is the most effective [DECAP]_, so where timing repair needs row space late in the
flow, it takes decap from the channels before it takes any from the lane field or from around the
clock tree's root. More on-chip capacitance also moves the resonance of the chip with its package
further below the clock frequency [PDN]_.

Timing plan
===========

Long paths are cut in the RTL. The sample bus is registered at capture, after the band and bank
select, and once more for each pair of lanes. The state bus has one register stage between the
arbiter and the lanes. The lane datapath is six stages. The carrier and code NCOs add in two
16-bit halves in successive stages with the carry registered between them, the wipe-off terms
are registered with the replica sign applied, and each 32-bit sum adds its low half in one
cycle and takes the carry and sign into its high half in the next. The CORDIC and the divider take one iteration per cycle. Placed timing at the slow corner,
with scan flops, clock gates, 5% OCV and 250 ps of uncertainty, must be within 5% of the period
(0.42 ns) before routing starts.

Test
====

Scan
----

Six scan chains run from ``scan_in[i]`` to ``scan_out[i]``. In ``doris_core``, ``scan_head[i] =
scan_in[i] & test_mode`` and ``scan_out[i] = scan_tail[i] & test_mode``, and the flow inserts chain
i between ``scan_head[i]`` and ``scan_tail[i]``. The chains are balanced within 5% and stitched in
placement order. A lockup latch (sg13g2_dllrq_1) follows wherever a chain passes from one clock tree
to another, and no chain ends on the first stage of a synchronizer. In shift mode every flop runs on
the core clock pad at 25 MHz, the reset synchronizers are bypassed and the clock gates are held open
by their test enables. The shift simulation runs every chain on the final netlist.

Memory BIST
-----------

A synchronized rising edge of ``bist_en`` starts March C- on all eight SRAMs through their BIST
ports, each over its own depth, with all-zero and all-one data:

::

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

Each SRAM has a collar beside it, with its own sequencer, port registers, read check and clock gate
(sg13g2_slgcp_1, opened by ``test_mode`` in shift). The controller in mbist sends each collar a run
level and takes back its done and fail flags, each registered at both ends, so that only these
three signals cross the die. The run levels start one core cycle apart in the order sbuf_a0,
sbuf_a1, sbuf_b0, sbuf_b1, state_a, state_b, meas and beacon, and all fall on the cycle after the
synchronized ``bist_en`` falls. Because every run register then has its own data input, flat
synthesis cannot merge the collars' equal registers. A collar's clock gate is open while its run
level is high and for one edge after it falls, on which every collar register clears.

The test takes ten operations per word. The 512-word macros finish last, and ``bist_done`` rises
5,139 core cycles after the synchronized ``bist_en`` rises (42.8 us at 120 MHz). ``bist_done``
stays high until ``bist_en`` falls, and ``bist_fail`` is high if any read mismatched. Both fall on
the cycle after the synchronized ``bist_en`` falls and stay low through a restart until the new run
ends. While BIST runs, and until four core cycles after the synchronized ``bist_en`` falls, the
functional units see their memories as busy and wait, and the register port refuses memory
accesses. BIST is therefore run with TRACK_RESET set. Memory contents are undefined after BIST. The
block writer goes on taking, counting and addressing sample pairs while BIST runs but writes none,
so SAMPLE_COUNT and the time tags stay on the front ends' samples.

Spare cells
-----------

A spare-cell cluster contains two each of an inverter, NAND2, NOR2 and buffer, two scan flops and
one clock gate, with every input tied. Clusters sit on a grid of 187.5 um (eight a side, at most
200 um). The farthest core point from a grid point is then 133 um, inside the 150 um reach. A
point that falls on a macro moves to the nearest free row space, and the points inside the
keep-out move to its west or south edge, except the corner point, which is dropped. Where the
coverage check then finds a core point outside the keep-out more than 150 um from a cluster, a
cluster is added there. Release 1.2 has 96 clusters, 1,536 instances with their clock buffers
and tie cells. The clusters are placed after global placement, and their map is a hand-off view.
From revision B the two scan flops of a cluster are clocked through the cluster's clock gate,
whose enable is tied low, so that they stay still until an ECO ties it high.

Fill and keep-out
=================

Metal fill stays out of the keep-out. No-fill layers (Metal1.nofill to Metal5.nofill) cover the
keep-out, and the final GDS, with seal ring and fill, is checked to hold no Metal1 to Metal5
shape inside it. TopMetal fill and the mesh may cross the keep-out. The kit asks for at least 25%
coverage of each metal in every 800 x 800 um window, so windows that contain the 300 x 300 um
keep-out need about 29% on the rest of their area, which the fill provides.

Sign-off
========

The level ``doris`` is signed off flat with its pads, at slow_1p08V_125C with maximum RC,
typ_1p20V_25C, and fast_1p32V_m40C with minimum RC. The kit's SRAM views are characterized at
1.32 V and -55 C for the fast corner, and the standard cells at -40 C.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Limit
   * - static IR drop per rail at the workload
     - at most 1.6% (2% at 1.25 times)
   * - current density at 1.25 times the workload
     - below 70% of the LEF's DC limit, every segment and cut
   * - decap
     - all free row space, at least 4% of placed cell area
   * - spare cells
     - about 2% of instances, a cluster within 150 um of every core point
   * - loop update
     - at most 32 core cycles (``bench_max_loop_update_cycles``)
   * - block
     - at most 4,864 core cycles (``bench_max_block_cycles``)
   * - cells
     - at most 62,000
   * - crossings and asynchronous pins
     - ``set_max_delay`` of at most 8.0 ns
   * - routing
     - signals up to Metal5, supply up to TopMetal2
   * - final GDS
     - antenna, fill density, DRC and LVS clean, with seal ring and fill

The project's own scripts measure what the sign-off command does not: utilization, keep-out, pin
sides, macro orientation, chains and routing layers (in CI), the scan shift simulation, a
four-state reset simulation in which no control output is unknown after reset, current density,
decap share, spare-cell coverage, the keep-out on the final GDS, and TopMetal2 wide-line spacing
(TM2.bR) on the final GDS. The kit's rule deck, run with its topmetal2 table on two 10 um
lines 3 um apart over 100 um, reported no TM2.bR marker, so that rule has a check of its own.

References
==========

.. [PDN] Power Distribution Networks for System-on-Package: Status and Challenges, IEEE
   Transactions on Advanced Packaging, vol. 27, no. 2, 2004. Section II-D, Chip Power
   Distribution.

.. [IC-IR] Interconnect-centric design and analysis for electrical integrity in
   systems-on-a-chip, ICCAD 2000 tutorial. Section Power Distribution: IR Drop.

.. [IC-EM] Interconnect-centric design and analysis for electrical integrity in
   systems-on-a-chip, ICCAD 2000 tutorial. Section Functional Yield: Electromigration.

.. [IC-PSN] Interconnect-centric design and analysis for electrical integrity in
   systems-on-a-chip, ICCAD 2000 tutorial. Section Power supply noise (network topologies and
   the decoupling capacitance hierarchy).

.. [DECAP] Optimum Placement of Decoupling Capacitors on Packages and Printed Circuit Boards
   Under the Guidance of Electromagnetic Field Simulation. Sections Simulation Scheme and
   Examples.
