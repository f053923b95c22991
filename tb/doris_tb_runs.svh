  // reads timed against the blocks. With the adc clock locked to core_clk every block is handed
  // over in the same cycle after its last adc edge, and a STATUS read samples SEQ_BUSY in the same
  // cycle after its frame starts. Offsets count core cycles from a block's last adc edge to the
  // start of a read frame.
  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  task automatic busy_at(input real start_ns, output bit busy);
    logic [31:0] status;
    if (start_ns < $realtime)
      fail($sformatf("a STATUS read due at %0.0f ns could not start in time", start_ns));
    wait_until(start_ns);
    reg_read(REG_STATUS, status);
    busy = status[STATUS_SEQ_BUSY];
  endtask

  // adc edge that carries the last sample of a block, counted from the time origin
  function automatic int last_edge(int block);
    return 2048 * (block + 1) + 3;
  endfunction

  // a read samples STATUS 282 cycles after its frame starts (the 24th SCLK edge), plus the
  // crossing and at most 22 cycles inside the chip, and a block is handed over within 60 cycles of
  // its last edge, so SEQ_BUSY rises between these offsets
  localparam int BUSY_RISE_LOW = -320;
  localparam int BUSY_RISE_HIGH = -192;

  int rise_low = BUSY_RISE_LOW;
  int rise_high = BUSY_RISE_HIGH;
  bit rise_low_seen = 0;
  bit rise_high_seen = 0;

  function automatic bit rise_found();
    return rise_high - rise_low == 1 && rise_low_seen && rise_high_seen;
  endfunction

  function automatic bit rise_last_read();
    return (rise_high - rise_low == 2 && rise_low_seen && rise_high_seen) ||
           (rise_high - rise_low == 1 && rise_low_seen != rise_high_seen);
  endfunction

  // one read at the start of a block that follows a finished one
  task automatic rise_read(input int block);
    int offset;
    bit busy;
    if (rise_high - rise_low > 1)
      offset = rise_low + (rise_high - rise_low) / 2;
    else
      offset = rise_low_seen ? rise_high : rise_low;
    busy_at(locked_edge_ns(last_edge(block)) + real'(offset) * core_cycle_ns, busy);
    if (busy) begin
      rise_high = offset;
      rise_high_seen = 1;
    end else begin
      rise_low = offset;
      rise_low_seen = 1;
    end
  endtask

  // every channel on both bands at the full adc rate, the power workload
  task automatic run_workload();
    logic [31:0] block_base;
    logic [31:0] overrun_base;
    logic [31:0] block_cycles;
    logic [31:0] loop_cycles;
    real window_ns;
    load_scenario("workload");
    front_end_hold();
    apply_config();
    reg_read(REG_BLOCK_COUNT, block_base);
    reg_read(REG_OVERRUN_COUNT, overrun_base);
    $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    window_ns = $realtime;
    clock_watch = 1;
    fork
      watch_core_clock();
      watch_adc_clock();
    join_none
    front_end_restart(SOURCE_VECTOR, vector_length);
    wait (adc_index >= vector_length);
    wait_idle("after the workload");
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));
    clock_watch = 0;
    window_ns = $realtime - window_ns;
    if (real'(core_periods_seen) < window_ns / CORE_NOMINAL_PERIOD - 2.0 || adc_periods_seen < vector_length - 1)
      fail($sformatf("the traffic window of %0.0f ns held %0d core and %0d adc periods", window_ns,
                     core_periods_seen, adc_periods_seen));
    note($sformatf("%0d core and %0d adc periods checked in the traffic window", core_periods_seen,
                   adc_periods_seen));

    reg_read(REG_BLOCK_CYCLES_MAX, block_cycles);
    reg_read(REG_LOOP_CYCLES_MAX, loop_cycles);
    $display("FIGURE block_cycles %0d", block_cycles);
    $display("FIGURE loop_update_cycles %0d", loop_cycles);
    if (block_cycles == 0 || block_cycles > 5120)
      fail($sformatf("BLOCK_CYCLES_MAX %0d: a block must finish before the next one is in", block_cycles));
    if (loop_cycles == 0 || loop_cycles > 32)
      fail($sformatf("LOOP_CYCLES_MAX %0d: a loop update takes 1 to 32 cycles", loop_cycles));

    compare_expected(block_base, overrun_base);
    status_expect_clean("after the workload");
    reg_write(REG_BLOCK_CYCLES_MAX, 32'd0);
    reg_write(REG_LOOP_CYCLES_MAX, 32'd0);
    reg_expect(REG_BLOCK_CYCLES_MAX, 32'd0, "BLOCK_CYCLES_MAX after a write");
    reg_expect(REG_LOOP_CYCLES_MAX, 32'd0, "LOOP_CYCLES_MAX after a write");
  endtask

  // Blocks timed cycle by cycle, some of them early, with every channel tracking. These squeeze adc
  // edges, so they stay out of the workload, whose clocks must keep their signed-off periods.
  task automatic run_early_blocks();
    logic [31:0] block_cycles;
    int edge_done;
    scheduler_traffic(32'd1);

    // two blocks of full traffic set the count that the timed blocks are held to
    reg_write(REG_BLOCK_CYCLES_MAX, 32'd0);
    edge_done = last_edge((adc_index - 3) / 2048 + 1) + 1900;
    wait (adc_index >= edge_done);
    reg_read(REG_BLOCK_CYCLES_MAX, block_cycles);
    note($sformatf("BLOCK_CYCLES_MAX %0d with every channel tracking", block_cycles));
    if (block_cycles == 0 || block_cycles > 5120)
      fail($sformatf("BLOCK_CYCLES_MAX %0d: a block must finish before the next one is in", block_cycles));
    adc_stop_now();

    block_cycles_timed(block_cycles);
    status_expect_clean("after the timed blocks");
    epochs_at_block_ends(block_cycles);
    status_expect_clean("after the epochs at block ends");
  endtask

  // the edges of an early block arrive in fewer core cycles, and the locked grid moves with it.
  // Each period changes half a period before the edge that it starts from, because the adc
  // process schedules every edge on the one before.
  bit early_blocks_wanted = 0;
  int early_block = -1;
  real early_last_rise = 0.0;

  task automatic adc_early_block(input int block, input int cycles);
    real first_rise;
    real last_rise;
    real period;
    first_rise = locked_edge_ns(last_edge(block - 1));
    wait_until(first_rise - 0.5 * adc_period);
    if (!early_blocks_wanted)
      return;
    period = real'(cycles) * core_cycle_ns / 2048.0;
    last_rise = first_rise + real'(cycles) * core_cycle_ns;
    adc_period = period;
    early_block = block;
    early_last_rise = last_rise;
    wait_until(last_rise - 0.5 * period);
    adc_period = 2.5 * core_cycle_ns;
    locked_index = last_edge(block) - 1;
    locked_first_rise = last_rise;
  endtask

  // reads at the end of a block, placed against the count that the block leaves in
  // BLOCK_CYCLES_MAX. A bracket holds the offsets, less the rise and the count, at which SEQ_BUSY
  // was last seen high and first seen low.
  typedef struct {
    int busy;
    int idle;
  } bracket_t;

  function automatic bit bracket_closed(bracket_t bracket);
    return bracket.idle - bracket.busy <= 1;
  endfunction

  // reads go where a count that starts on either cycle of the hand-over would end
  function automatic int next_target(bracket_t bracket);
    if (bracket.busy < -100)
      return bracket.idle < 1 ? bracket.idle - 1 : -1;
    if (bracket.idle > 100)
      return bracket.busy > -3 ? bracket.busy + 1 : -1;
    return bracket.busy + (bracket.idle - bracket.busy) / 2;
  endfunction

  task automatic end_read(input int block, input logic [31:0] guess, inout bracket_t bracket,
                          output logic [31:0] cycles);
    real edge_ns;
    int offset;
    int relative;
    bit busy;
    edge_ns = locked_edge_ns(last_edge(block));
    wait_until(edge_ns + 200.0 * core_cycle_ns);
    reg_write(REG_BLOCK_CYCLES_MAX, 32'd0);
    offset = rise_high + int'(guess) + next_target(bracket);
    busy_at(edge_ns + real'(offset) * core_cycle_ns, busy);
    reg_read(REG_BLOCK_CYCLES_MAX, cycles);
    if (cycles == 32'd0) begin
      fail($sformatf("block %0d left BLOCK_CYCLES_MAX at 0", block));
      cycles = guess;
      return;
    end
    relative = offset - rise_high - int'(cycles);
    if (busy && relative > bracket.busy)
      bracket.busy = relative;
    if (!busy && relative < bracket.idle)
      bracket.idle = relative;
  endtask

  // a wait of 10 to 18 cycles keeps an early hand-over inside the epilogue, which holds the
  // stores of pass 7 and at least one loop update of 15 cycles or more
  localparam int EARLY_BLOCK_WAIT = 10;

  // BLOCK_CYCLES_MAX against the time that SEQ_BUSY stays high
  task automatic block_cycles_timed(input logic [31:0] normal_cycles);
    logic [31:0] cycles;
    logic [31:0] early_cycles;
    logic [31:0] overruns_before;
    logic [31:0] overruns;
    logic [31:0] integ_blocks;
    logic [31:0] enables;
    bracket_t normal;
    bracket_t early;
    int block;
    int next_early;
    int gap;

    // noise from a later block on, the channels tracking with one-block integrations
    reg_read(REG_INTEG_BLOCKS, integ_blocks);
    reg_read(REG_CHANNEL_ENABLE, enables);
    if (integ_blocks != 32'd1 || (enables & 32'h0008_8888) == 0)
      fail("the timed blocks need one-block integrations and a channel served in pass 7");
    reg_read(REG_OVERRUN_COUNT, overruns_before);
    adc_source = SOURCE_NOISE;
    block = (adc_index + 1024 - 3) / 2048;
    adc_lock(last_edge(block + 30));

    // The rise is found by halving its range, one read a block. From the block after the last read
    // of the rise, every third block is early. It is handed over in the epilogue of the block
    // before, waits, and still counts from its hand-over. The gap is a whole number of reserved-slot
    // periods, so that every block meets the slots alike.
    gap = (int'(normal_cycles) - 1 - EARLY_BLOCK_WAIT) / 8 * 8;
    for (int i = 0; i < 12 && !early_blocks_wanted; i++) begin
      if (rise_found() || rise_last_read()) begin
        next_early = block + 1;
        early_blocks_wanted = 1;
        fork
          for (int e = next_early; early_blocks_wanted; e = e + 3)
            adc_early_block(e, gap);
        join_none
      end
      if (!rise_found()) begin
        rise_read(block);
        block = block + 1;
      end
    end
    if (!rise_found()) begin
      fail($sformatf("SEQ_BUSY did not rise between reads at offsets %0d and %0d", BUSY_RISE_LOW,
                     BUSY_RISE_HIGH));
      early_blocks_wanted = 0;
      adc_unlock();
      return;
    end

    // a count may start on either cycle of the hand-over, so early blocks are held to the same
    // terms as the normal ones read between them
    normal = '{busy: -1000, idle: 1000};
    early = '{busy: -1000, idle: 1000};
    early_cycles = normal_cycles + normal_cycles - 1 - gap;
    block = next_early;
    for (int i = 0; i < 10 && !(bracket_closed(normal) && bracket_closed(early)); i++) begin
      if (early_blocks_wanted && block == next_early) begin
        if (early_block != block)
          fail($sformatf("block %0d was not made early", block));
        wait_until(early_last_rise);
        end_read(block, early_cycles, early, cycles);
        early_cycles = cycles;
        next_early = next_early + 3;
        if (bracket_closed(early))
          early_blocks_wanted = 0;
      end else if (!(early_blocks_wanted && block + 1 == next_early)) begin
        end_read(block, normal_cycles, normal, cycles);
        normal_cycles = cycles;
      end
      block = block + 1;
    end
    early_blocks_wanted = 0;

    if (normal.idle - normal.busy != 1)
      fail($sformatf("SEQ_BUSY did not end within a cycle, with BLOCK_CYCLES_MAX %0d", normal_cycles));
    else if (normal.idle < -1 || normal.idle > 0)
      fail($sformatf("SEQ_BUSY high for %0d cycles, with BLOCK_CYCLES_MAX %0d", int'(normal_cycles) +
                     normal.idle, normal_cycles));
    if (early.idle - early.busy != 1)
      fail($sformatf("SEQ_BUSY of an early block did not end within a cycle, with BLOCK_CYCLES_MAX %0d",
                     early_cycles));
    else if (early.idle != normal.idle)
      fail($sformatf("an early block ended %0d cycles off its BLOCK_CYCLES_MAX (%0d), other blocks %0d",
                     early.idle, early_cycles, normal.idle));
    note($sformatf("SEQ_BUSY from offset %0d for %0d cycles with BLOCK_CYCLES_MAX %0d, early blocks %0d",
                   rise_high, int'(normal_cycles) + normal.idle, normal_cycles, early_cycles));
    reg_read(REG_OVERRUN_COUNT, overruns);
    check32("OVERRUN_COUNT after blocks handed over in an epilogue", overruns, overruns_before);
    adc_unlock();
    wait_idle("after the timed blocks");
  endtask

  // Epochs stepped across the last sample of early blocks. An early block starts only when the
  // epilogue before it ends, so an epoch taken just after its last sample is tagged with the next
  // block before the early one has started.
  localparam int EPOCH_TRIALS = 5;
  localparam int EPOCH_FIRST_OFFSET = 6;
  localparam int EPOCH_STEP = 6;
  localparam int WATCHED_CHANNEL = 3;

  real arrival_ns [int];
  int pulse_edges [EPOCH_TRIALS];
  int pulses = 0;

  task automatic epochs_at_block_ends(input logic [31:0] normal_cycles);
    int first;
    int last;
    int gap;
    int block;
    int index;
    int base;
    int entry;
    int tagged_early;
    int tagged_next;
    logic [31:0] epoch_base;
    logic [31:0] tag;
    logic [63:0] header;
    logic [63:0] phase_entry;
    logic [63:0] frequency_entry;
    logic [63:0] word1;
    logic [63:0] word9;
    tracking_state_t snapshot;
    tracking_state_t expected;
    real rise;
    string what;

    reg_read(REG_EPOCH_COUNT, epoch_base);
    if (meas_ready !== 1'b0)
      fail("meas_ready high before the epochs at block ends");
    gap = (int'(normal_cycles) - 1 - EARLY_BLOCK_WAIT) / 8 * 8;
    first = (adc_index + 1024 - 3) / 2048 + 2;
    last = first + 3 * (EPOCH_TRIALS - 1);
    adc_lock(last_edge(last + 3));
    early_blocks_wanted = 1;
    pulses = 0;
    fork
      // arrival of each block's last sample at the pins
      for (int k = first - 1; k <= last + 2; k++) begin
        int edge_number;
        edge_number = last_edge(k);
        wait (adc_index >= edge_number);
        arrival_ns[k] = $realtime;
      end
      // every third block early, with an epoch after it
      for (int i = 0; i < EPOCH_TRIALS; i++) begin
        adc_early_block(first + 3 * i, gap);
        wait_until(early_last_rise + real'(EPOCH_FIRST_OFFSET + EPOCH_STEP * i) * core_cycle_ns);
        pulse_edges[i] = adc_index;
        pulses = pulses + 1;
        pulse_epoch();
      end
    join_none

    tagged_early = 0;
    tagged_next = 0;
    for (int i = 0; i < EPOCH_TRIALS; i++) begin
      wait (pulses > i);
      wait_meas_ready($sformatf("after the epoch at the end of block %0d", first + 3 * i), 150.0e3);
      rise = meas_ready_rise;
      if (i == EPOCH_TRIALS - 1)
        adc_unlock();
      wait_idle($sformatf("after the record of epoch %0d", int'(epoch_base) + i));

      // pass-end words of a pass 7 channel, read before the next block stores over them
      spi_read(SPACE_STATE_B, 16'(12 * WATCHED_CHANNEL + 1), word1);
      spi_read(SPACE_STATE_B, 16'(12 * WATCHED_CHANNEL + 9), word9);

      // the tag names the block, which must be in before its record completes
      base = 128 * ((int'(epoch_base) + i) % 2);
      spi_read(SPACE_MEASUREMENT, 16'(base), header);
      tag = header[31:0];
      block = int'(tag / 512);
      index = int'(tag % 512);
      what = $sformatf("epoch %0d at sample %0d (block %0d index %0d)", int'(epoch_base) + i, tag, block, index);
      check32($sformatf("epoch %0d header epoch number", int'(epoch_base) + i), header[63:32], epoch_base + 32'(i));
      if (tag + 32'd8 < 32'(samples_written(pulse_edges[i])) || tag > 32'(samples_written(pulse_edges[i]) + 1))
        fail($sformatf("%s: the epoch came after %0d samples", what, samples_written(pulse_edges[i])));
      if (!arrival_ns.exists(block) || rise < arrival_ns[block])
        fail($sformatf("%s: record complete at %0.0f ns, before the block's last sample arrived", what, rise));
      else if (arrival_ns.exists(block + 1) && rise > arrival_ns[block + 1])
        fail($sformatf("%s: record complete at %0.0f ns, after the next block arrived at %0.0f ns", what, rise,
                       arrival_ns[block + 1]));
      note($sformatf("%s, %0d cycles after the early block's last edge, record complete %0.0f ns after its block",
                     what, EPOCH_FIRST_OFFSET + EPOCH_STEP * i,
                     rise - (arrival_ns.exists(block) ? arrival_ns[block] : 0.0)));

      // the snapshot carried over the rest of pass 7 gives the stored pass-end words
      entry = base + 1 + 3 * (num_channels + WATCHED_CHANNEL);
      spi_read(SPACE_MEASUREMENT, 16'(entry), phase_entry);
      spi_read(SPACE_MEASUREMENT, 16'(entry + 2), frequency_entry);
      check32($sformatf("%s band B channel %0d identity", what, WATCHED_CHANNEL), frequency_entry[31:0],
              {1'b1, 22'd0, assigned_beacon[1][WATCHED_CHANNEL]});
      snapshot = unpack_state({frequency_entry[63:32], 32'd0}, {phase_entry[31:0], 32'd0},
                              {phase_entry[63:32], 32'd0});
      expected = advance(snapshot, 512 - index);
      check32($sformatf("%s band B channel %0d pass-end carrier phase", what, WATCHED_CHANNEL), word1[63:32],
              expected.carr_phase);
      check32($sformatf("%s band B channel %0d pass-end cycle count", what, WATCHED_CHANNEL), word9[63:32],
              expected.cycle_count);
      reg_write(REG_MEAS_ACK, 32'd1);
      if (block == first + 3 * i)
        tagged_early = tagged_early + 1;
      if (block == first + 3 * i + 1 && index == 0)
        tagged_next = tagged_next + 1;
    end
    early_blocks_wanted = 0;

    // the steps are shorter than a sample, so epochs on both sides of the last sample put one on
    // the first sample of the next block
    if (tagged_early == 0 || tagged_next == 0)
      fail($sformatf("%0d epochs tagged in an early block and %0d with the first sample after it, both must be seen",
                     tagged_early, tagged_next));
    wait_idle("after the epochs at block ends");
  endtask

  // words 8 and 0 of one channel-band after its loop update, from its dump words and its word 8
  // before the update
  task automatic loop_update_expect(input int band, input int channel, input logic [63:0] previous_integ,
                                    input logic [31:0] code_nominal_word, input logic [24:0] gains,
                                    input string what, output logic [63:0] integ);
    logic [63:0] dump_early;
    logic [63:0] dump_prompt;
    logic [63:0] dump_late;
    logic [63:0] frequency;
    loop_result_t expected;
    spi_read(state_space(band), 16'(12 * channel + 5), dump_early);
    spi_read(state_space(band), 16'(12 * channel + 6), dump_prompt);
    spi_read(state_space(band), 16'(12 * channel + 7), dump_late);
    spi_read(state_space(band), 16'(12 * channel + 8), integ);
    spi_read(state_space(band), 16'(12 * channel), frequency);
    expected = loop_update(dump_early, dump_prompt, dump_late, previous_integ, code_nominal_word, gains);
    check64({what, " loop filter word 8"}, integ, {expected.carr_integ, expected.code_integ});
    check64({what, " NCO word 0"}, frequency, {expected.carr_freq, expected.code_freq});
  endtask

  // one-block integrations, each NCO update checked against the sums it came from
  task automatic run_loop();
    logic [31:0] block_base;
    logic [31:0] overrun_base;
    logic [31:0] loop_cycles;
    logic [24:0] gains;
    logic [63:0] previous_integ [2][MAX_CHANNELS];
    logic [63:0] integ;
    logic [63:0] config_10;
    int updates;
    string what;

    load_scenario("loop");
    front_end_hold();
    apply_config();
    reg_read(REG_BLOCK_COUNT, block_base);
    reg_read(REG_OVERRUN_COUNT, overrun_base);
    gains = scenario_registers[REG_LOOP_GAINS][24:0];
    if (scenario_registers[REG_INTEG_BLOCKS] != 32'd1)
      fail("the loop scenario must integrate over one block");
    for (int band = 0; band < 2; band++)
      for (int channel = 0; channel < num_channels; channel++)
        previous_integ[band][channel] = scenario_word(state_space(band), 12 * channel + 8);

    updates = 0;
    front_end_restart(SOURCE_VECTOR, 0);
    for (int block = 0; block < scenario_blocks(); block++) begin
      adc_run_until(block + 1 == scenario_blocks() ? vector_length : 2048 * (block + 1) + 64);
      wait_idle($sformatf("after block %0d", block));
      for (int band = 0; band < 2; band++) begin
        for (int channel = 0; channel < num_channels; channel++) begin
          config_10 = scenario_word(state_space(band), 12 * channel + 10);
          if ($isunknown(config_10) || !scenario_registers[REG_CHANNEL_ENABLE][channel])
            continue;
          what = $sformatf("block %0d band %s channel %0d", block, band == 0 ? "A" : "B", channel);
          loop_update_expect(band, channel, previous_integ[band][channel], config_10[31:0], gains, what, integ);
          previous_integ[band][channel] = integ;
          updates = updates + 1;
        end
      end
      reg_read(REG_LOOP_CYCLES_MAX, loop_cycles);
      if (loop_cycles == 0 || loop_cycles > 32)
        fail($sformatf("LOOP_CYCLES_MAX %0d after block %0d", loop_cycles, block));

      // a tracking reset between blocks, after which the records carry the channels on
      if (block == 1) begin
        control = control | CONTROL_TRACK_RESET;
        reg_write(REG_CONTROL, control);
        control = control & ~CONTROL_TRACK_RESET;
        reg_write(REG_CONTROL, control);
        reg_expect(REG_LOOP_CYCLES_MAX, 32'd0, "LOOP_CYCLES_MAX after TRACK_RESET");
        reg_expect(REG_BLOCK_CYCLES_MAX, 32'd0, "BLOCK_CYCLES_MAX after TRACK_RESET");
        reg_write(REG_CHANNEL_ENABLE, scenario_registers[REG_CHANNEL_ENABLE]);
      end
    end
    if (updates == 0)
      fail("the loop scenario enables no channel");
    note($sformatf("%0d loop updates checked against their own dump words", updates));
    compare_expected(block_base, overrun_base);
    status_expect_clean("after the loop scenario");
  endtask

  // rst_n alone in mid-traffic, a frame across its release, and a frame in the first cycle after it
  task automatic resets_chip();
    scheduler_traffic(32'd2);
    wait_block_ready(2);
    #(9000.0);

    // rst_n releases between the address and the data of a state write whose data reads as a
    // register write, so a port that decodes the rest of the frame writes INTEG_BLOCKS
    fork
      begin
        #(483.0);
        rst_n = 1'b0;
        #(24 * 2 * SCLK_HALF - 483.0);
        rst_n = 1'b1;
      end
      spi_write(SPACE_STATE_A, 16'd47, {8'h00, REG_INTEG_BLOCKS, 32'h0000_0011, 8'h00});
    join
    control = 32'd0;
    reg_write(REG_CARR_BASE_B, 32'h2468_ACE0);
    reg_expect(REG_CARR_BASE_B, 32'h2468_ACE0, "CARR_BASE_B from the first frame after rst_n");
    reg_write(REG_CARR_BASE_B, 32'd0);
    check_reset_values("after rst_n in mid-traffic", 0);

    #(5111.0);
    rst_n = 1'b0;
    #(300.0);
    @(posedge core_clk);
    #(1.0);
    rst_n = 1'b1;
    #(4.0);
    reg_write(REG_CARR_BASE_A, 32'h1357_9BDF);
    reg_expect(REG_CARR_BASE_A, 32'h1357_9BDF, "CARR_BASE_A from a frame in the first cycle after rst_n");
    reg_write(REG_CARR_BASE_A, 32'd0);
    check_reset_values("after rst_n in mid-traffic", 0);
    status_expect_clean("after rst_n");
  endtask

  // FE_RESET while the sequencer reads a bank, with the front ends restarted before the block ends
  task automatic front_end_reset_under_read();
    control = control | CONTROL_FE_RESET;
    reg_write(REG_CONTROL, control);
    adc_run_until(adc_index + 16);
    control = control & ~CONTROL_FE_RESET;
    reg_write(REG_CONTROL, control);
    #(1000.0);
    adc_source = SOURCE_NOISE;
    adc_index = 0;
    adca_data = adc_sample(0, 0);
    adcb_data = adc_sample(1, 0);
    adc_run_until(1300);
  endtask

  task automatic resets_front_end();
    logic [31:0] block_base;
    logic [31:0] overrun_base;
    logic [31:0] tag;
    logic [63:0] word;
    logic [63:0] word0;
    logic [63:0] word1;
    logic [63:0] word9;
    logic [63:0] word10;
    int first;
    int entry;
    string what;

    // the two scenarios end on blocks of opposite bank parity
    load_scenario("integ");
    front_end_hold();
    apply_config();
    reg_read(REG_BLOCK_COUNT, block_base);
    reg_read(REG_OVERRUN_COUNT, overrun_base);
    note($sformatf("integ: last block in bank %0d", (block_base + scenario_blocks() - 1) % 2));
    front_end_restart(SOURCE_VECTOR, 1 << 30);
    wait_block_ready(scenario_blocks() - 1);
    front_end_reset_under_read();
    wait_idle("after FE_RESET under read");
    compare_expected(block_base, overrun_base);

    load_scenario("restart");
    front_end_hold();
    apply_config();
    first = -1;
    for (int i = 0; i < config_count; i++)
      if (first < 0 && config_space[i] == SPACE_STATE_A)
        first = i;
    if (first >= 0)
      mem_expect(SPACE_STATE_A, config_address[first], config_data[first],
                 "record write posted while idle with FE_RESET set");
    reg_expect(REG_STATUS, 32'd0, "STATUS after record writes under FE_RESET");
    reg_read(REG_BLOCK_COUNT, block_base);
    reg_read(REG_OVERRUN_COUNT, overrun_base);
    reg_read(REG_SAMPLE_COUNT, tag);
    note($sformatf("restart: last block in bank %0d, epoch at sample %0d", (block_base + scenario_blocks() - 1) % 2,
                   tag));
    front_end_restart(SOURCE_VECTOR, 1 << 30, 1);
    wait_block_ready(scenario_blocks() - 1);
    front_end_reset_under_read();
    wait_idle("after FE_RESET under read");
    compare_expected(block_base, overrun_base);

    // the epoch came with adc_clk stopped, so it is tagged with the first sample after the restart
    if (meas_ready !== 1'b1)
      fail("meas_ready low after the epoch at the front-end restart");
    spi_read(SPACE_MEASUREMENT, 16'd0, word);
    check64("header of the epoch at the front-end restart", word, {32'd0, tag});
    for (int band = 0; band < 2; band++) begin
      for (int channel = 0; channel < num_channels; channel++) begin
        word10 = scenario_word(state_space(band), 12 * channel + 10);
        if ($isunknown(word10) && channel % 5 != 0)
          continue;
        entry = 1 + 3 * (band * num_channels + channel);
        what = $sformatf("epoch at the restart, band %s channel %0d", band == 0 ? "A" : "B", channel);
        if ($isunknown(word10) || !scenario_registers[REG_CHANNEL_ENABLE][channel]) begin
          for (int w = 0; w < 3; w++)
            mem_expect(SPACE_MEASUREMENT, 16'(entry + w), 64'd0, {what, " (disabled)"});
          continue;
        end
        word0 = scenario_word(state_space(band), 12 * channel);
        word1 = scenario_word(state_space(band), 12 * channel + 1);
        word9 = scenario_word(state_space(band), 12 * channel + 9);
        mem_expect(SPACE_MEASUREMENT, 16'(entry), {word9[63:32], word1[63:32]}, {what, " phase word"});
        mem_expect(SPACE_MEASUREMENT, 16'(entry + 1), {8'd0, word9[31:8], word1[31:0]}, {what, " code word"});
        mem_expect(SPACE_MEASUREMENT, 16'(entry + 2), {word0[63:32], 1'b1, 22'd0, word10[63:55]},
                   {what, " frequency word"});
      end
    end
    reg_write(REG_MEAS_ACK, 32'd1);
    #(500.0);
    if (meas_ready !== 1'b0)
      fail("meas_ready still high after MEAS_ACK");
    status_expect_clean("after the front-end resets");
  endtask

  // TRACK_RESET early in a pass while loop updates run, then reassignment and the first measurement
  task automatic resets_tracking();
    logic [31:0] epoch_count;
    logic [31:0] enables;
    logic [31:0] tag;
    real block_end;
    real passes_ns;
    real target;
    int edge_at_epoch;
    int passes;

    adc_stop_now();
    chip_reset();
    scheduler_traffic(32'd1);

    // the record of an epoch in block 2, complete after pass 7, times the passes
    wait (adc_index >= 2048 * 2 + 700);
    pulse_epoch();
    wait (adc_index >= 2048 * 3 + 3);
    block_end = $realtime;
    wait_meas_ready("after the epoch in block 2");
    passes_ns = meas_ready_rise - block_end;
    reg_write(REG_MEAS_ACK, 32'd1);

    // the CONTROL write takes effect about 50 cycles into pass 3 of block 4, while the loop update
    // works on the dump words of pass 2
    wait (adc_index >= 2048 * 5 + 3 - 560);
    target = $realtime + 560.0 * adc_period + passes_ns * 3.0 / 8.0 + 50.0 * core_period;
    #(target - $realtime - (SCLK_HALF + 110.0 * SCLK_HALF) - 6.0 * core_period);
    control = control | CONTROL_TRACK_RESET;
    reg_write(REG_CONTROL, control);

    reg_expect(REG_CHANNEL_ENABLE, 32'd0, "CHANNEL_ENABLE under TRACK_RESET");
    refused_read(SPACE_STATE_A, 16'd10, "state A under TRACK_RESET");
    refused_read(SPACE_STATE_B, 16'd22, "state B under TRACK_RESET");
    refused_read(SPACE_MEASUREMENT, 16'd0, "the measurement buffer under TRACK_RESET");
    refused_read(SPACE_BEACON, 16'd3, "the beacon table under TRACK_RESET");
    reg_write(REG_INTEG_BLOCKS, 32'd32);

    // an epoch in the first cycles after the release, which may be taken or dropped
    fork
      begin
        repeat (56) @(posedge spi_sclk);
        #(4.0 * core_period);
        pulse_epoch();
      end
      begin
        control = control & ~CONTROL_TRACK_RESET;
        reg_write(REG_CONTROL, control);
      end
    join
    mem_expect(SPACE_STATE_A, 16'd10, config_word(9'd0, code_nominal), "first state access after TRACK_RESET");
    status_expect_clean("after TRACK_RESET");
    for (int band = 0; band < 2; band++)
      for (int channel = 0; channel < num_channels; channel++)
        assigned[band][channel] = 0;

    #(100000.0);
    reg_read(REG_EPOCH_COUNT, epoch_count);
    if (epoch_count > 1)
      fail($sformatf("EPOCH_COUNT %0d after TRACK_RESET and one epoch", epoch_count));
    if (epoch_count == 0) begin
      note("the epoch at the TRACK_RESET release was dropped");
      pulse_epoch();
      wait_meas_ready("after the epoch that follows TRACK_RESET");
      epoch_count = 1;
    end
    reg_write(REG_MEAS_ACK, 32'd1);
    model_schedule(32'd1, enables);
    wait_enables(enables, "after the reassignment");

    // first measurement after the reassignment
    #(23456.0);
    edge_at_epoch = adc_index;
    pulse_epoch();
    wait_meas_ready("after the first epoch of the reassigned channels");
    adc_stop_now();
    wait_idle("after the first measurement");
    check_measurement(int'(epoch_count), 32'(samples_written(edge_at_epoch) - 8),
                      32'(samples_written(edge_at_epoch) + 1), num_channels, tag);
    for (int channel = 0; channel < num_channels; channel += 5)
      check_record_advanced(channel % 2, channel, 1, passes);
    reg_write(REG_MEAS_ACK, 32'd1);
    status_expect_clean("after the tracking reset");
  endtask

  // register port reset values, every register, refused accesses, cut frames and reads in traffic
  task automatic run_spi();
    logic [31:0] value;
    logic [63:0] word;
    logic [15:0] rw_address [9];
    logic [31:0] rw_mask [9];
    logic [31:0] rw_reset [9];
    logic [31:0] pattern;
    logic [63:0] state_pattern [4];
    logic [31:0] status;

    check_reset_values("after power-on reset", 1);

    rw_address = '{REG_FE_FREQ_A, REG_FE_FREQ_B, REG_FE_GAIN, REG_INTEG_BLOCKS, REG_LOOP_GAINS,
                   REG_CODE_NOMINAL, REG_CARR_BASE_A, REG_CARR_BASE_B, REG_CHANNEL_ENABLE};
    rw_mask = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_00FF, 32'h0000_003F, 32'h01FF_FFFF,
                32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'd0};
    rw_mask[8] = all_channels();
    rw_reset = '{32'd0, 32'd0, 32'd0, 32'd24, LOOP_GAINS_RESET, CODE_NOMINAL_RESET, 32'd0, 32'd0, 32'd0};
    // undefined bits dropped, with FE_RESET set for the front-end registers
    reg_write(REG_CONTROL, CONTROL_FE_RESET);
    for (int i = 0; i < 9; i++) begin
      for (int p = 0; p < 3; p++) begin
        pattern = p == 0 ? 32'hA53C_96E1 : p == 1 ? 32'h5AC3_691E : 32'hFFFF_FFFF;
        if (rw_address[i] == REG_INTEG_BLOCKS)
          pattern = p == 0 ? 32'd1 : p == 1 ? 32'd17 : 32'd32;
        reg_write(rw_address[i], pattern);
        reg_expect(rw_address[i], pattern & rw_mask[i], $sformatf("register %02h after a write", rw_address[i]));
      end
      reg_write(rw_address[i], rw_reset[i]);
    end
    for (int p = 0; p < 9; p++) begin
      reg_write(REG_CONTROL, p == 8 ? 32'hFFFF_FFF8 : 32'(p));
      reg_expect(REG_CONTROL, p == 8 ? 32'd0 : 32'(p), "CONTROL after a write");
    end
    reg_expect(REG_CHANNEL_ENABLE, 32'd0, "CHANNEL_ENABLE after TRACK_RESET");

    // writes to read-only registers are ignored
    reg_write(REG_ID, 32'h0000_0000);
    reg_write(REG_EPOCH_COUNT, 32'h0000_0055);
    reg_write(REG_SAMPLE_COUNT, 32'h0000_0077);
    reg_write(REG_BLOCK_COUNT, 32'h0000_0011);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_EPOCH_COUNT, 32'd0, "EPOCH_COUNT after a write");
    reg_expect(REG_SAMPLE_COUNT, 32'd0, "SAMPLE_COUNT after a write");
    reg_expect(REG_BLOCK_COUNT, 32'd0, "BLOCK_COUNT after a write");
    reg_expect(REG_STATUS, 32'd0, "STATUS after register writes");

    // refused accesses and the sticky error flag
    for (int space = 5; space < 8; space++) begin
      refused_read(4'(space), 16'd0, $sformatf("space %0d", space));
      spi_write(4'(space), 16'd1, 64'h1234_5678);
      expect_refused($sformatf("write to space %0d", space));
    end
    spi_read(SPACE_REGISTER, REG_ID, word, 0, 4'h1);
    if (word !== 64'd0)
      fail($sformatf("read with command bits 3:0 set returned %016h", word));
    expect_refused("read with command bits 3:0 set");
    refused_read(SPACE_REGISTER, 16'h13, "register 13h");
    refused_read(SPACE_REGISTER, 16'hFFFF, "register FFFFh");
    reg_write(16'h0013, 32'h0000_0001);
    expect_refused("write to register 13h");
    refused_read(SPACE_STATE_A, 16'(12 * num_channels), "state A beyond the last record");
    refused_read(SPACE_STATE_A, 16'd256, "state A word 256");
    refused_read(SPACE_STATE_B, 16'hFFFF, "state B word FFFFh");
    refused_read(SPACE_MEASUREMENT, 16'd256, "measurement word 256");
    refused_read(SPACE_BEACON, 16'd512, "beacon 512");
    reg_expect(REG_STATUS, 32'd0, "STATUS after the refused accesses");

    // every memory while idle, in the reserved record word and unused words
    state_pattern[0] = 64'h0123_4567_89AB_CDEF;
    state_pattern[1] = 64'hFEDC_BA98_7654_3210;
    state_pattern[2] = 64'hA5A5_5A5A_C3C3_3C3C;
    state_pattern[3] = 64'h8000_0001_7FFF_FFFE;
    spi_write(SPACE_STATE_A, 16'd47, state_pattern[0]);
    spi_write(SPACE_STATE_A, 16'd23, state_pattern[1]);
    spi_write(SPACE_STATE_A, 16'd71, state_pattern[2]);
    spi_write(SPACE_STATE_B, 16'd131, state_pattern[3]);
    spi_write(SPACE_MEASUREMENT, 16'd127, state_pattern[1]);
    spi_write(SPACE_MEASUREMENT, 16'd255, state_pattern[2]);
    write_beacon(300, 16'sh7E81, 8'd0, 8'd0);
    mem_expect(SPACE_STATE_A, 16'd47, state_pattern[0], "state A");
    mem_expect(SPACE_STATE_A, 16'd23, state_pattern[1], "state A");
    mem_expect(SPACE_STATE_A, 16'd71, state_pattern[2], "state A");
    mem_expect(SPACE_STATE_B, 16'd131, state_pattern[3], "state B");
    mem_expect(SPACE_MEASUREMENT, 16'd127, state_pattern[1], "measurement");
    mem_expect(SPACE_MEASUREMENT, 16'd255, state_pattern[2], "measurement");
    mem_expect(SPACE_BEACON, 16'd300, {32'd0, 16'h7E81, 16'h0000}, "beacon table");

    // memory is refused under TRACK_RESET, and open again in the next frame
    control = CONTROL_TRACK_RESET;
    reg_write(REG_CONTROL, control);
    spi_write(SPACE_STATE_A, 16'd47, 64'd0);
    expect_refused("state write under TRACK_RESET");
    spi_write(SPACE_BEACON, 16'd300, 64'd0);
    expect_refused("beacon write under TRACK_RESET");
    refused_read(SPACE_STATE_A, 16'd47, "state A under TRACK_RESET");
    refused_read(SPACE_STATE_B, 16'd131, "state B under TRACK_RESET");
    refused_read(SPACE_MEASUREMENT, 16'd127, "the measurement buffer under TRACK_RESET");
    refused_read(SPACE_BEACON, 16'd300, "the beacon table under TRACK_RESET");
    control = 32'd0;
    reg_write(REG_CONTROL, control);
    mem_expect(SPACE_STATE_A, 16'd47, state_pattern[0], "state A after a refused write");
    mem_expect(SPACE_BEACON, 16'd300, {32'd0, 16'h7E81, 16'h0000}, "beacon table after a refused write");

    // frames cut by spi_cs_n, each followed at once by a good frame
    spi_write(SPACE_REGISTER, REG_CARR_BASE_B, 64'h1111_1111, 55);
    spi_write(SPACE_REGISTER, REG_CARR_BASE_B, 64'h2222_2222, 30);
    spi_write(SPACE_STATE_B, 16'd131, 64'd0, 87);
    spi_read(SPACE_STATE_B, 16'd131, word, 70);
    reg_write(REG_CARR_BASE_A, 32'h3333_3333);
    reg_expect(REG_CARR_BASE_B, 32'd0, "CARR_BASE_B after cut frames");
    reg_expect(REG_CARR_BASE_A, 32'h3333_3333, "CARR_BASE_A from the frame after a cut one");
    mem_expect(SPACE_STATE_B, 16'd131, state_pattern[3], "state B after a cut write");
    reg_write(REG_CARR_BASE_A, 32'd0);
    status_expect_clean("after the cut frames");

    // reads of every memory while the lanes transfer state
    scheduler_traffic(32'd2);
    for (int channel = 0; channel < num_channels; channel++) begin
      mem_expect(SPACE_STATE_A, 16'(12 * channel + 10), config_word(9'(channel), code_nominal), "state A in traffic");
      mem_expect(SPACE_STATE_B, 16'(12 * channel + 10), config_word(9'(channel), code_nominal), "state B in traffic");
      spi_read(SPACE_BEACON, 16'(channel), word);
      check64($sformatf("beacon %0d in traffic", channel), word,
              {32'd0, beacon_offset[channel], beacon_start[channel], beacon_end[channel]});
    end
    mem_expect(SPACE_STATE_A, 16'd47, state_pattern[0], "state A in traffic");
    mem_expect(SPACE_STATE_B, 16'd131, state_pattern[3], "state B in traffic");
    mem_expect(SPACE_MEASUREMENT, 16'd127, state_pattern[1], "measurement in traffic");
    mem_expect(SPACE_MEASUREMENT, 16'd255, state_pattern[2], "measurement in traffic");
    mem_expect(SPACE_BEACON, 16'd300, {32'd0, 16'h7E81, 16'h0000}, "beacon table in traffic");
    status_expect_clean("after reads in traffic");

    // frames cut in traffic
    spi_write(SPACE_STATE_B, 16'd131, 64'd0, 87);
    spi_write(SPACE_REGISTER, REG_FE_GAIN, 64'h0000_0011, 55);
    spi_read(SPACE_STATE_A, 16'd47, word);
    check64("state A read at once after cut frames in traffic", word, state_pattern[0]);
    mem_expect(SPACE_STATE_B, 16'd131, state_pattern[3], "state B after a cut write in traffic");
    reg_expect(REG_FE_GAIN, 32'h0000_0066, "FE_GAIN after a cut write in traffic");

    // a posted record write holds back a second one. Channels 1 and 5 of band A run in pass 1, so
    // writes timed early in a block wait until pass 3.
    reg_read(REG_BLOCK_COUNT, value);
    wait (adc_index >= 2048 * (int'(value) + 2) + 3 - 336);
    spi_write(SPACE_STATE_A, 16'd22, config_word(9'd77, code_nominal));
    reg_read(REG_STATUS, status);
    if (!status[STATUS_REC_BUSY])
      fail("STATUS.REC_BUSY clear while a record write waits for its window");
    reg_read(REG_BLOCK_COUNT, value);
    wait (adc_index >= 2048 * (int'(value) + 2) + 3 - 336);
    spi_write(SPACE_STATE_A, 16'd22, config_word(9'd78, code_nominal));
    spi_write(SPACE_STATE_A, 16'd70, config_word(9'd99, code_nominal));
    expect_refused("record write while another one is posted");

    // a state read is refused while a record write waits, and a register read still answers
    reg_read(REG_BLOCK_COUNT, value);
    wait (adc_index >= 2048 * (int'(value) + 2) + 3 - 336);
    spi_write(SPACE_STATE_A, 16'd22, config_word(9'd79, code_nominal));
    refused_read(SPACE_STATE_B, 16'd131, "state read while a record write waits");
    reg_expect(REG_FE_GAIN, 32'h0000_0066, "FE_GAIN while a record write waits");
    adc_stop_now();
    wait_idle("after posted writes");
    mem_expect(SPACE_STATE_A, 16'd22, config_word(9'd79, code_nominal), "posted record write");
    mem_expect(SPACE_STATE_A, 16'd70, config_word(9'd5, code_nominal),
               "record word after a write refused while another was posted");
    status_expect_clean("at the end");
  endtask

  // measurement records, meas_ready and MEAS_ACK, time tags, a missed epoch
  task automatic run_epochs();
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] tag;
    logic [31:0] enables;
    int edge_1;
    int edge_2;

    front_end_hold();
    tracking_setup(32'd32);
    for (int beacon = 0; beacon < num_channels; beacon++)
      write_beacon(beacon, 16'(beacon * 613 - 4500), 8'd0, 8'd255);
    control = control | CONTROL_SCHED_EN;
    reg_write(REG_CONTROL, control);
    front_end_restart(SOURCE_NOISE, 1 << 30, 1);
    #(20000.0);
    if (meas_ready !== 1'b0)
      fail("meas_ready high before the first record is complete");
    wait_meas_ready("after epoch 0");
    reg_read(REG_STATUS, status);
    if (!status[STATUS_MEAS_READY])
      fail("STATUS.MEAS_READY clear while meas_ready is high");
    reg_expect(REG_EPOCH_COUNT, 32'd1, "EPOCH_COUNT after the first record");
    check_measurement(0, 32'd0, 32'd0, 4, tag);

    model_schedule(32'd1, enables);
    wait_enables(enables, "after the first assignment");
    if (meas_ready !== 1'b1)
      fail("meas_ready fell without MEAS_ACK");
    reg_write(REG_MEAS_ACK, 32'd1);
    #(200.0);
    if (meas_ready !== 1'b0)
      fail("meas_ready still high after MEAS_ACK");
    reg_read(REG_STATUS, status);
    if (status[STATUS_MEAS_READY])
      fail("STATUS.MEAS_READY set after MEAS_ACK");

    #(37777.0);
    edge_1 = adc_index;
    pulse_epoch();
    wait_meas_ready("after epoch 1");

    // epoch 3 comes while epoch 2 waits for its block, and meas_ready stays high without MEAS_ACK
    #(3333.0);
    edge_2 = adc_index;
    pulse_epoch();
    #(2000.0);
    pulse_epoch();
    for (int i = 0; i < 30; i++) begin
      reg_read(REG_EPOCH_COUNT, count);
      if (count == 32'd3)
        break;
    end
    check32("EPOCH_COUNT after epochs 1 and 2", count, 32'd3);
    if (meas_ready !== 1'b1)
      fail("meas_ready low after two records without MEAS_ACK");
    adc_stop_now();
    wait_idle("after the epochs");
    reg_expect(REG_EPOCH_COUNT, 32'd3, "EPOCH_COUNT with epoch 3 dropped");
    reg_read(REG_STATUS, status);
    if (!status[STATUS_EPOCH_MISSED])
      fail("STATUS.EPOCH_MISSED clear after an epoch came while one was pending");
    reg_write(REG_STATUS, 32'h80);
    reg_read(REG_STATUS, status);
    if (status[STATUS_EPOCH_MISSED])
      fail("STATUS.EPOCH_MISSED does not clear on a write of one");

    check_measurement(1, 32'(samples_written(edge_1) - 8), 32'(samples_written(edge_1) + 1),
                      num_channels, tag);
    check_measurement(2, 32'(samples_written(edge_2) - 8), 32'(samples_written(edge_2) + 1), 4, tag);
    reg_write(REG_MEAS_ACK, 32'd1);
    #(200.0);
    if (meas_ready !== 1'b1)
      fail("meas_ready fell on one MEAS_ACK after two records");
    reg_write(REG_MEAS_ACK, 32'd1);
    #(200.0);
    if (meas_ready !== 1'b0)
      fail("meas_ready still high after a MEAS_ACK for each record");
    status_expect_clean("after the epochs");
  endtask

  // assignment and release from the beacon table, channels reassigned in every pass
  task automatic run_scheduler();
    logic [31:0] enables;
    logic [31:0] tag;
    logic [63:0] record [12];
    bit old_assigned [MAX_CHANNELS];
    logic [8:0] old_beacon [2][MAX_CHANNELS];
    logic [31:0] old_carrier [2][MAX_CHANNELS];
    int passes;
    int edge_3;
    int changed;

    // beacons 0 to 7 set at epoch count 3, beacons 16 to 23 rise at 2, the rest stay
    front_end_hold();
    tracking_setup(32'd32);
    for (int beacon = 0; beacon < 32; beacon++) begin
      if (beacon < 8)
        write_beacon(beacon, 16'(beacon * 701 - 5000), 8'd0, 8'd3);
      else if (beacon < 16 || beacon >= 24)
        write_beacon(beacon, 16'(beacon * 701 - 5000), 8'd0, 8'd255);
      else
        write_beacon(beacon, 16'(beacon * 701 - 5000), 8'd2, 8'd255);
    end
    control = control | CONTROL_SCHED_EN;
    reg_write(REG_CONTROL, control);

    front_end_restart(SOURCE_NOISE, 1 << 30, 1);
    wait_meas_ready("after epoch 0");
    reg_write(REG_MEAS_ACK, 32'd1);
    model_schedule(32'd1, enables);
    wait_enables(enables, "after the first assignment");

    #(30000.0);
    pulse_epoch();
    wait_meas_ready("after epoch 1");
    reg_write(REG_MEAS_ACK, 32'd1);
    model_schedule(32'd2, enables);
    wait_enables(enables, "with every channel held");

    // the record of epoch 2 is taken before the scheduler releases beacons 0 to 7
    #(17000.0);
    pulse_epoch();
    wait_meas_ready("after epoch 2");
    reg_write(REG_MEAS_ACK, 32'd1);
    for (int channel = 0; channel < num_channels; channel++) begin
      old_assigned[channel] = assigned[0][channel];
      for (int band = 0; band < 2; band++) begin
        old_beacon[band][channel] = assigned_beacon[band][channel];
        old_carrier[band][channel] = assigned_state[band][channel].carr_freq;
      end
    end
    model_schedule(32'd3, enables);
    wait_enables(enables, "after the reassignment");

    #(60000.0);
    edge_3 = adc_index;
    pulse_epoch();
    wait_meas_ready("after epoch 3");
    adc_stop_now();
    wait_idle("after the reassignment");

    for (int band = 0; band < 2; band++)
      for (int channel = 0; channel < num_channels; channel++)
        if (old_assigned[channel])
          mem_expect(SPACE_MEASUREMENT, 16'(3 + 3 * (band * num_channels + channel)),
                     {old_carrier[band][channel], 1'b1, 22'd0, old_beacon[band][channel]},
                     $sformatf("epoch 2 record, band %s channel %0d", band == 0 ? "A" : "B", channel));
    check_measurement(3, 32'(samples_written(edge_3) - 8), 32'(samples_written(edge_3) + 1),
                      num_channels, tag);
    changed = 0;
    for (int channel = 0; channel < num_channels; channel++)
      if (assigned[0][channel] && assigned_beacon[0][channel] != old_beacon[0][channel]) begin
        check_record_advanced(0, channel, 1, passes);
        check_record_advanced(1, channel, 1, passes);
        changed = changed + 1;
      end
    if (changed < 8)
      fail($sformatf("only %0d channels reassigned, the run needs every pass", changed));
    reg_write(REG_MEAS_ACK, 32'd1);

    // a host record write in traffic, to a channel disabled for it
    control = control & ~CONTROL_SCHED_EN;
    reg_write(REG_CONTROL, control);
    adc_stop_at = 1 << 30;
    #(20000.0);
    reg_write(REG_CHANNEL_ENABLE, all_channels() & ~32'(1 << 9));
    beacon_offset[40] = 16'sd1234;
    for (int band = 0; band < 2; band++) begin
      model_assign(band, 9, 9'd40);
      record[0] = {assigned_state[band][9].carr_freq, code_nominal};
      for (int w = 1; w < 12; w++)
        record[w] = 64'd0;
      record[8] = {assigned_state[band][9].carr_freq, 32'd0};
      record[9] = initial_count_word(9'd40);
      record[10] = config_word(9'd40, code_nominal);
      for (int w = 0; w < 12; w++) begin
        spi_write(state_space(band), 16'(12 * 9 + w), record[w]);
        wait_record_written($sformatf("band %s channel 9 word %0d", band == 0 ? "A" : "B", w));
      end
    end
    reg_write(REG_CHANNEL_ENABLE, all_channels());
    #(150000.0);
    adc_stop_now();
    wait_idle("after the host record writes");
    check_record_advanced(0, 9, 2, passes);
    check_record_advanced(1, 9, 2, passes);
    status_expect_clean("after the scheduler run");
  endtask

  task automatic wait_record_written(input string what);
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_REC_BUSY])
        break;
    end
    if (status[STATUS_REC_BUSY])
      fail($sformatf("posted record write of %s never completed", what));
    if (status[STATUS_ERROR])
      fail($sformatf("record write of %s refused", what));
  endtask

  // blocks that come faster than the sequencer takes them
  task automatic run_overrun();
    logic [31:0] status;
    logic [31:0] blocks;
    logic [31:0] overruns;
    logic [31:0] samples;
    logic [31:0] overruns_fast;
    int passes;

    scheduler_traffic(32'd32);
    adc_period = 8.0;
    adc_run_until(adc_index + 8 * 2048);
    adc_period = ADC_NOMINAL_PERIOD;
    wait_idle("after fast blocks");
    reg_read(REG_OVERRUN_COUNT, overruns);
    reg_read(REG_BLOCK_COUNT, blocks);
    reg_read(REG_SAMPLE_COUNT, samples);
    note($sformatf("%0d blocks taken, %0d overruns, %0d samples", blocks, overruns, samples));
    if (overruns < 2)
      fail($sformatf("OVERRUN_COUNT %0d after blocks at 2.6 times the rate", overruns));
    check32("BLOCK_COUNT plus OVERRUN_COUNT", blocks + overruns, samples / 512);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_OVERRUN])
      fail("STATUS.OVERRUN clear after overruns");
    reg_write(REG_STATUS, 32'h4);
    reg_read(REG_STATUS, status);
    if (status[STATUS_OVERRUN])
      fail("STATUS.OVERRUN does not clear on a write of one");
    overruns_fast = overruns;

    adc_run_until(adc_index + 3 * 2048);
    wait_idle("after blocks at the nominal rate");
    reg_read(REG_OVERRUN_COUNT, overruns);
    reg_read(REG_BLOCK_COUNT, blocks);
    reg_read(REG_SAMPLE_COUNT, samples);
    check32("OVERRUN_COUNT at the nominal rate", overruns, overruns_fast);
    check32("BLOCK_COUNT plus OVERRUN_COUNT", blocks + overruns, samples / 512);
    for (int channel = 0; channel < num_channels; channel += 3)
      check_record_advanced(channel % 2, channel, 3, passes);
    status_expect_clean("after the nominal blocks");
  endtask

  localparam int BIST_CYCLES = 5139;

  // Pin model of BIST, stepped at every falling edge of core_clk while bist_watch is set. bist_en
  // is taken as the two-flop synchronizer takes it on the rising edges. bist_done must be high from
  // exactly BIST_CYCLES edges after the synchronized rise, bist_fail may rise only in a run that
  // started with fail_expected set and no later than bist_done, and both must hold until the edge
  // after the synchronized fall and stay low from there until the next run ends.
  bit bist_watch = 0;
  int bist_edge = 0;
  int bist_en_edge = -1;
  int bist_rise_edge = -1;
  int bist_fall_edge = -1;
  int done_rise_edge = -1;
  int fail_rise_edge = -1;
  bit fail_expected = 0;
  bit run_faulted = 0;
  bit bist_figure_shown = 0;

  function automatic string bist_edge_name(input int ahead);
    int number;
    number = bist_edge + ahead;
    if (!bist_watch)
      return "a core edge outside the watched BIST runs";
    if (bist_fall_edge > bist_rise_edge)
      return $sformatf("core edge E%0d (E0 is the synchronized fall of bist_en)", number - bist_fall_edge);
    if (bist_rise_edge >= 0)
      return $sformatf("core edge %0d after the synchronized rise of bist_en", number - bist_rise_edge);
    return $sformatf("core edge %0d of the BIST watch", number);
  endfunction

  task automatic watch_bist_pins();
    bit stage;
    bit level;
    bit level_before;
    bit done_before;
    bit done_due;
    bit fail_low_due;
    bit fail_held;
    bit done_reported;
    bit fail_reported;
    stage = bist_en;
    level = bist_en;
    done_before = 1'b0;
    fail_held = 1'b0;
    done_reported = 1'b0;
    fail_reported = 1'b0;
    bist_edge = 0;
    bist_rise_edge = -1;
    bist_fall_edge = -1;
    while (bist_watch) begin
      @(negedge core_clk);
      bist_edge = bist_edge + 1;
      level_before = level;
      level = stage;
      if (bist_en && !stage)
        bist_en_edge = bist_edge;
      stage = bist_en;
      if (level && !level_before) begin
        bist_rise_edge = bist_edge;
        run_faulted = fail_expected;
        done_rise_edge = -1;
        fail_rise_edge = -1;
        fail_held = 1'b0;
        done_reported = 1'b0;
        fail_reported = 1'b0;
      end
      if (!level && level_before) begin
        bist_fall_edge = bist_edge;
        done_reported = 1'b0;
        fail_reported = 1'b0;
      end
      done_due = level_before && bist_edge - bist_rise_edge >= BIST_CYCLES;
      fail_low_due = !level_before || !run_faulted;

      if (bist_done === 1'b1 && !done_before && level_before)
        done_rise_edge = bist_edge;
      done_before = bist_done === 1'b1;
      if (bist_done !== done_due && !done_reported) begin
        fail($sformatf("bist_done %b at %s, expected %b", bist_done, bist_edge_name(0), done_due));
        done_reported = 1'b1;
      end

      if (fail_low_due) begin
        if (bist_fail !== 1'b0 && !fail_reported) begin
          fail($sformatf("bist_fail %b at %s, expected 0", bist_fail, bist_edge_name(0)));
          fail_reported = 1'b1;
        end
      end else if (!fail_reported) begin
        if (bist_fail === 1'b1 && !fail_held) begin
          fail_held = 1'b1;
          fail_rise_edge = bist_edge;
        end else if (bist_fail !== 1'b1 && fail_held) begin
          fail($sformatf("bist_fail fell at %s, with bist_en still high", bist_edge_name(0)));
          fail_reported = 1'b1;
        end
        if (done_due && bist_fail !== 1'b1) begin
          fail($sformatf("bist_fail low at %s, where bist_done is due after a run with a stuck bit",
                         bist_edge_name(0)));
          fail_reported = 1'b1;
        end
      end
    end
  endtask

  task automatic bist_watch_start();
    bist_watch = 1;
    fork
      watch_bist_pins();
    join_none
    core_low_phase();
  endtask

  task automatic bist_watch_stop();
    bist_watch = 0;
    core_low_phase();
  endtask

  // bist_en changes a quarter period after a falling edge of core_clk, away from the edges at which
  // its synchronizer samples it
  task automatic bist_start();
    core_low_phase();
    bist_en = 1'b1;
  endtask

  // bist_en low for exactly three core edges, the shortest low that the interface lets the
  // synchronizer see
  task automatic bist_restart();
    core_low_phase();
    bist_en = 1'b0;
    repeat (3)
      core_low_phase();
    bist_en = 1'b1;
  endtask

  task automatic bist_stop(input string what);
    logic [31:0] status;
    core_low_phase();
    bist_en = 1'b0;
    repeat (8)
      core_low_phase();
    reg_read(REG_STATUS, status);
    if (status[STATUS_BIST_DONE] || status[STATUS_BIST_FAIL])
      fail($sformatf("STATUS %08h after bist_en fell at the end of %s", status, what));
  endtask

  // a completed run: its length from the pins and its result in STATUS
  task automatic bist_wait_done(input string what);
    logic [31:0] status;
    for (int i = 0; i < 2 * BIST_CYCLES && bist_done !== 1'b1; i++)
      core_low_phase();
    if (bist_done !== 1'b1) begin
      fail($sformatf("%s: bist_done never rose", what));
      return;
    end
    repeat (8)
      core_low_phase();
    note($sformatf("%s: bist_done rose %0d core edges after bist_en, %0d after its synchronized rise; bist_fail %b",
                   what, done_rise_edge - bist_en_edge + 1, done_rise_edge - bist_rise_edge, bist_fail));
    if (!bist_figure_shown)
      $display("FIGURE bist_cycles %0d", done_rise_edge - bist_rise_edge);
    bist_figure_shown = 1;
    if (run_faulted)
      note($sformatf("%s: bist_fail rose %0d core edges after the synchronized rise of bist_en", what,
                     fail_rise_edge - bist_rise_edge));
    reg_read(REG_STATUS, status);
    if (!status[STATUS_BIST_DONE] || status[STATUS_BIST_FAIL] != run_faulted)
      fail($sformatf("%s: STATUS %08h at the end of BIST", what, status));
  endtask

  // noise into the sample FIFOs while the memories are busy, so that the block writer has a write
  // waiting when they are released
  task automatic adc_burst();
    adc_source = SOURCE_NOISE;
    adc_stop_at = 1 << 30;
    #(2000.0);
  endtask

  // one word in each memory space, written and read back over SPI
  task automatic memories_expect(input string where);
    spi_write(SPACE_STATE_A, 16'd37, 64'h1234_5678_9ABC_DEF0);
    spi_write(SPACE_STATE_B, 16'd131, 64'hFEDC_BA98_7654_3210);
    spi_write(SPACE_MEASUREMENT, 16'd129, 64'h0011_2233_4455_6677);
    spi_write(SPACE_BEACON, 16'd300, 64'h0000_0000_8899_AABB);
    mem_expect(SPACE_STATE_A, 16'd37, 64'h1234_5678_9ABC_DEF0, {"state A ", where});
    mem_expect(SPACE_STATE_B, 16'd131, 64'hFEDC_BA98_7654_3210, {"state B ", where});
    mem_expect(SPACE_MEASUREMENT, 16'd129, 64'h0011_2233_4455_6677, {"measurement word ", where});
    mem_expect(SPACE_BEACON, 16'd300, 64'h0000_0000_8899_AABB, {"beacon ", where});
  endtask

  // March C- on all eight memories from the pins, with the memories refused meanwhile, then an
  // abort and a restart
  task automatic run_bist();
    logic [31:0] status;

    spi_write(SPACE_STATE_A, 16'd11, 64'h0F0F_0F0F_F0F0_F0F0);
    bist_watch_start();
    bist_start();
    #(3000.0);
    reg_read(REG_STATUS, status);
    if (status[STATUS_BIST_DONE])
      fail("STATUS.BIST_DONE set 3 us into BIST");
    refused_read(SPACE_STATE_A, 16'd11, "state A in BIST");
    refused_read(SPACE_STATE_B, 16'd11, "state B in BIST");
    refused_read(SPACE_MEASUREMENT, 16'd11, "the measurement buffer in BIST");
    refused_read(SPACE_BEACON, 16'd11, "the beacon table in BIST");
    spi_write(SPACE_STATE_B, 16'd11, 64'd0);
    expect_refused("state write in BIST");
    reg_expect(REG_ID, ID_VALUE, "ID in BIST");
    bist_wait_done("the first run");
    adc_burst();
    bist_stop("the first run");
    #(1000.0);
    adc_stop_now();
    bist_watch_stop();
    run_scenario("integ");

    // abort in mid-march
    bist_watch_start();
    bist_start();
    repeat (1500)
      core_low_phase();
    adc_burst();
    bist_stop("the aborted run");
    #(1000.0);
    adc_stop_now();
    memories_expect("after an aborted BIST");
    status_expect_clean("after the aborted BIST");

    // a run after the abort, then a restart after bist_done
    bist_start();
    bist_wait_done("the run after the abort");
    bist_restart();
    bist_wait_done("the restart after a completed run");
    bist_stop("the last run");
    bist_watch_stop();
    memories_expect("after BIST");
    status_expect_clean("after BIST");
  endtask

  // core edges in test mode, where the front ends run on core_clk and each sample follows a rising
  // edge. Test mode holds from one falling edge to another, so each low phase tells whether a
  // rising edge came in test mode. It runs in the testmode run alone, because a process that wakes
  // every cycle slows the others.
  bit adc_core_feed = 0;

  task automatic follow_test_edges();
    bit previous;
    previous = 0;
    forever begin
      core_low_phase();
      if (previous) begin
        test_edges = test_edges + 1;
        if (adc_core_feed) begin
          adc_index = adc_index + 1;
          adca_data = adc_sample(0, adc_index);
          adcb_data = adc_sample(1, adc_index);
        end
      end
      previous = test_mode;
    end
  endtask

  // functional capture on the test clocks: test_mode 1 and scan_en 0, so every flop runs on core_clk
  // and the reset synchronizers are bypassed. Results are read back in func mode, because a read's
  // dummy byte lasts 8.5 core cycles in test mode and a read may take 22 inside the chip.
  task automatic run_testmode();
    logic [31:0] samples_before;
    logic [31:0] samples;
    logic [31:0] blocks;
    logic [31:0] overruns;
    logic [31:0] status;
    logic [63:0] word;
    int edges;

    fork
      follow_test_edges();
    join_none

    // register, memory and refused accesses shifted in on core_clk
    spi_test_frames = 1;
    reg_write(REG_CARR_BASE_A, 32'h2468_ACE1);
    reg_write(REG_CARR_BASE_B, 32'hDB97_531E);
    reg_write(REG_CODE_NOMINAL, 32'h2BA5_E355);
    reg_write(REG_LOOP_GAINS, 32'hFFA5_5A5A);
    reg_write(REG_INTEG_BLOCKS, 32'h0000_0007);
    spi_write(SPACE_MEASUREMENT, 16'd200, 64'h0F1E_2D3C_4B5A_6978);
    spi_write(SPACE_BEACON, 16'd411, 64'h0000_0000_8765_4321);
    spi_write(4'd6, 16'd3, 64'h1111_2222);

    // a read shifts miso out on falling core edges, but its data is not judged
    spi_read(SPACE_REGISTER, REG_ID, word);
    note($sformatf("ID read in test mode as %08h", word[31:0]));
    spi_write(SPACE_STATE_B, 16'd23, 64'h5A5A_0000_FFFF_A5A5);
    spi_test_frames = 0;

    wait_idle("after the test-mode frames");
    reg_read(REG_STATUS, status);
    if (!status[STATUS_ERROR])
      fail("STATUS.ERROR clear after a write to space 6 in test mode");
    reg_write(REG_STATUS, 32'h5);
    reg_expect(REG_CARR_BASE_A, 32'h2468_ACE1, "CARR_BASE_A written in test mode");
    reg_expect(REG_CARR_BASE_B, 32'hDB97_531E, "CARR_BASE_B written in test mode");
    reg_expect(REG_CODE_NOMINAL, 32'h2BA5_E355, "CODE_NOMINAL written in test mode");
    reg_expect(REG_LOOP_GAINS, 32'h01A5_5A5A, "LOOP_GAINS written in test mode");
    reg_expect(REG_INTEG_BLOCKS, 32'h0000_0007, "INTEG_BLOCKS written in test mode");
    mem_expect(SPACE_MEASUREMENT, 16'd200, 64'h0F1E_2D3C_4B5A_6978, "measurement word written in test mode");
    mem_expect(SPACE_BEACON, 16'd411, 64'h0000_0000_8765_4321, "beacon written in test mode");
    mem_expect(SPACE_STATE_B, 16'd23, 64'h5A5A_0000_FFFF_A5A5, "state word written in test mode");
    status_expect_clean("after the test-mode frames");

    // front ends on core_clk, one output every fourth edge, while adc_clk toggles at its own rate.
    // Blocks then come every 2,048 core edges, faster than the 4,096 reads of a block.
    reg_read(REG_SAMPLE_COUNT, samples_before);
    test_mode_set(1'b1);
    adc_source = SOURCE_NOISE;
    adc_stop_at = 1 << 30;
    wait (test_edges >= 4 * 2048 + 777);
    adc_stop_now();
    test_mode_set(1'b0);
    edges = test_edges;
    #(200.0);
    reg_read(REG_SAMPLE_COUNT, samples);
    note($sformatf("%0d samples in %0d core edges of test mode", samples - samples_before, edges));
    if (4 * (samples - samples_before) > edges + 3 || 4 * (samples - samples_before) + 3 < edges)
      fail($sformatf("SAMPLE_COUNT advanced by %0d in %0d core edges of test mode", samples - samples_before,
                     edges));
    wait_idle("after the blocks in test mode");
    reg_read(REG_BLOCK_COUNT, blocks);
    reg_read(REG_OVERRUN_COUNT, overruns);
    reg_read(REG_SAMPLE_COUNT, samples);
    check32("BLOCK_COUNT plus OVERRUN_COUNT after test mode", blocks + overruns, samples / 512);
    if (blocks < 2 || overruns < 1)
      fail($sformatf("%0d blocks and %0d overruns after test mode", blocks, overruns));
    reg_read(REG_STATUS, status);
    if (!status[STATUS_OVERRUN])
      fail("STATUS.OVERRUN clear after blocks in test mode");
    reg_write(REG_STATUS, 32'h4);

    // rst_n released in test mode. With the reset synchronizers bypassed the front ends leave reset
    // on its rise, so the value captured at the first core edge is front-end sample 0. Their
    // registers keep the reset values, because they are written only under FE_RESET. The front
    // ends then wait with adc_clk low in func mode while the rest of the scenario is written, and
    // go on at the adc_clk rate.
    load_scenario("testmode");
    if (scenario_registers[REG_FE_FREQ_A] != 32'd0 || scenario_registers[REG_FE_FREQ_B] != 32'd0 ||
        scenario_registers[REG_FE_GAIN] != 32'd0)
      fail("the testmode scenario must keep the front-end registers at their reset values");
    adc_stop_at = 0;
    adc_source = SOURCE_VECTOR;
    adc_index = 3;
    adca_data = adc_sample(0, adc_index);
    adcb_data = adc_sample(1, adc_index);
    test_mode_set(1'b1);
    rst_n = 1'b0;
    #(200.3);
    core_low_phase();
    rst_n = 1'b1;
    control = 32'd0;
    adc_core_feed = 1;
    wait (adc_index >= 3 + 64);
    test_mode_set(1'b0);

    // reset values, then the first frame after rst_n, shifted on core_clk while the front ends
    // take their samples
    check_reset_values("after rst_n in test mode", 0);
    spi_test_frames = 1;
    spi_write(SPACE_BEACON, 16'd123, 64'h0000_0000_0246_8ACE);
    spi_test_frames = 0;
    for (int i = 0; i < config_count; i++)
      if (config_space[i] != SPACE_REGISTER ||
          !(config_address[i] inside {REG_FE_FREQ_A, REG_FE_FREQ_B, REG_FE_GAIN}))
        spi_write(config_space[i], config_address[i], config_data[i]);
    status_expect_clean("after the testmode configuration");
    reg_read(REG_BLOCK_COUNT, blocks);
    reg_read(REG_OVERRUN_COUNT, overruns);
    adc_stop_at = vector_length;
    wait (adc_index >= vector_length);
    adc_core_feed = 0;
    wait_idle("after the testmode scenario");
    compare_expected(blocks, overruns);
    mem_expect(SPACE_BEACON, 16'd123, 64'h0000_0000_0246_8ACE, "beacon from the first frame after rst_n in test mode");
    status_expect_clean("after the testmode scenario");
  endtask

