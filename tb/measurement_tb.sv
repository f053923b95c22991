`timescale 1ns/1ps

module measurement_tb;
  `include "doris_tb_base.svh"
  `include "doris_tb_runs.svh"

  function automatic bit known_test(string name);
    return name == "record_overwrite" || name == "ack_per_record" || name == "bist_sample_count" ||
           name == "bist_snapshot";
  endfunction

  localparam logic [63:0] HEADER_OVERWRITTEN = 64'hFFFF_FFFF_FFFF_FFFF;

  // A read issues on the 24th rising SCLK edge of its frame, 2,350 ns after the frame starts, and
  // the chip takes the word within 25 core cycles of that.
  localparam real READ_SAMPLE_NS = 2450.0;
  localparam real READ_SPREAD_NS = 200.0;

  function automatic logic [31:0] lowest_tag(int edge_index);
    return samples_written(edge_index) < 8 ? 32'd0 : 32'(samples_written(edge_index) - 8);
  endfunction

  function automatic logic [31:0] highest_tag(int edge_index);
    return 32'(samples_written(edge_index) + 1);
  endfunction

  task automatic tag_expect(input logic [31:0] tag, input int edge_index, input string what);
    if (tag < lowest_tag(edge_index) || tag > highest_tag(edge_index))
      fail($sformatf("%s: TIME_TAG %0d, expected %0d to %0d for an epoch after %0d sample pairs since the time origin",
                     what, tag, lowest_tag(edge_index), highest_tag(edge_index), samples_written(edge_index)));
  endtask

  // both records of a channel at their initial values, written while no block runs
  task automatic channel_records(input int channel, input logic [8:0] beacon, input logic [31:0] carrier_a,
                                 input logic [31:0] carrier_b);
    logic [31:0] carrier;
    logic [63:0] word;
    for (int band = 0; band < 2; band++) begin
      carrier = band == 0 ? carrier_a : carrier_b;
      assigned[band][channel] = 1;
      assigned_beacon[band][channel] = beacon;
      assigned_state[band][channel] = fresh_state(carrier, beacon);
      for (int w = 0; w < 11; w++) begin
        word = 64'd0;
        if (w == 0)
          word = {carrier, code_nominal};
        if (w == 8)
          word = {carrier, 32'd0};
        if (w == 9)
          word = initial_count_word(beacon);
        if (w == 10)
          word = config_word(beacon, code_nominal);
        spi_write(state_space(band), 16'(12 * channel + w), word);
      end
    end
    status_expect_clean($sformatf("after the records of channel %0d", channel));
  endtask

  // phase word of channel 0 band A, enabled from the time origin, at the sample that a tag names
  function automatic logic [63:0] phase_at_tag(logic [31:0] tag);
    tracking_state_t state;
    state = advance(assigned_state[0][0], int'(tag));
    return {state.cycle_count, state.carr_phase};
  endfunction

  // time of each block's last sample at the pins
  real block_arrival [int];

  task automatic watch_blocks(input int blocks);
    int target;
    for (int block = 0; block < blocks; block++) begin
      target = last_edge(block);
      wait (adc_index >= target);
      block_arrival[block] = $realtime;
    end
  endtask

  // epoch e falls in block 2e, so that record e mod 2 is read while epoch e + 2's block runs
  localparam int OVERWRITE_EPOCHS = 6;
  localparam int EPOCH_LEAD_EDGES = 1300;
  localparam int EPOCH_MARGIN_EDGES = 300;
  localparam int SWEEP_EDGES [OVERWRITE_EPOCHS - 2] = '{-96, 150, 300, 432};
  localparam real COPY_MARGIN_NS = 1500.0;

  logic [63:0] header_taken [OVERWRITE_EPOCHS];
  logic [63:0] word_taken [OVERWRITE_EPOCHS];
  int reads_in_copy = 0;

  // the host's read of a completed record: header, word 1, header again, then MEAS_ACK
  task automatic record_taken(input int epoch, input int edge_index);
    logic [63:0] header;
    logic [63:0] word;
    logic [63:0] header_again;
    string what;
    int base;
    what = $sformatf("record %0d after epoch %0d completed", epoch % 2, epoch);
    base = 128 * (epoch % 2);
    spi_read(SPACE_MEASUREMENT, 16'(base), header);
    spi_read(SPACE_MEASUREMENT, 16'(base + 1), word);
    spi_read(SPACE_MEASUREMENT, 16'(base), header_again);
    check32({what, ": header epoch number"}, header[63:32], 32'(epoch));
    tag_expect(header[31:0], edge_index, what);
    check64({what, ": header read after word 1"}, header_again, header);
    check64({what, ": band A channel 0 phase word"}, word, phase_at_tag(header[31:0]));
    header_taken[epoch] = header;
    word_taken[epoch] = word;
    reg_write(REG_MEAS_ACK, 32'd1);
  endtask

  // one header read of a record under overwrite, against the copy's window
  task automatic header_judge(input logic [63:0] value, input real sample_ns, input int epoch, input int block,
                              input real copy_start_ns, input real complete_ns, input string what);
    real after_ns;
    after_ns = sample_ns - block_arrival[block];
    if (value !== header_taken[epoch - 2] && value !== HEADER_OVERWRITTEN && value !== header_taken[epoch])
      fail($sformatf("%s: header read %016h, expected epoch %0d's %016h, all ones or epoch %0d's %016h", what,
                     value, epoch - 2, header_taken[epoch - 2], epoch, header_taken[epoch]));
    else if (sample_ns + READ_SPREAD_NS < block_arrival[block] && value !== header_taken[epoch - 2])
      fail($sformatf("%s: header read %016h %0.1f us before the block's last sample, expected epoch %0d's %016h",
                     what, value, -after_ns / 1000.0, epoch - 2, header_taken[epoch - 2]));
    else if (sample_ns > copy_start_ns && sample_ns < complete_ns - COPY_MARGIN_NS) begin
      reads_in_copy = reads_in_copy + 1;
      if (value !== HEADER_OVERWRITTEN)
        fail($sformatf("%s: header read %016h %0.1f us after the block's last sample, after pass 0 (%0.1f us) and before the record completed (%0.1f us), expected all ones",
                       what, value, after_ns / 1000.0, (copy_start_ns - COPY_MARGIN_NS - block_arrival[block]) / 1000.0,
                       (complete_ns - block_arrival[block]) / 1000.0));
    end
  endtask

  // header, word 1 and header of record e mod 2 at a read time swept across the block of epoch e + 2
  task automatic run_record_overwrite();
    int edge_index [OVERWRITE_EPOCHS];
    logic [63:0] first;
    logic [63:0] word;
    logic [63:0] second;
    logic [31:0] status;
    real first_ns;
    real second_ns;
    real pass_ns;
    real copy_start_ns;
    int block;
    int base;
    int start_edge;
    bit accepted;
    string side;
    string what;

    front_end_hold();
    tracking_setup(32'd24);
    channel_records(0, 9'd5, 32'h0012_3400, 32'h0003_9000);
    reg_write(REG_CHANNEL_ENABLE, 32'd1);
    front_end_restart(SOURCE_NOISE, 1 << 30);
    fork
      watch_blocks(2 * OVERWRITE_EPOCHS);
    join_none

    // epoch 0, and the pass time from its record
    wait (adc_index >= EPOCH_LEAD_EDGES);
    edge_index[0] = adc_index;
    pulse_epoch();
    wait_meas_ready("after epoch 0");
    pass_ns = (meas_ready_rise - block_arrival[0]) / 8.0;
    note($sformatf("record 0 complete %0.1f us after the last sample of block 0", 8.0 * pass_ns / 1000.0));
    record_taken(0, edge_index[0]);

    for (int epoch = 1; epoch < OVERWRITE_EPOCHS; epoch++) begin
      block = 2 * epoch;
      start_edge = last_edge(block - 1) + EPOCH_LEAD_EDGES;
      wait (adc_index >= start_edge);
      if (adc_index > last_edge(block) - EPOCH_MARGIN_EDGES)
        fail($sformatf("epoch %0d due in block %0d came at adc edge %0d, too late", epoch, block, adc_index));
      edge_index[epoch] = adc_index;
      pulse_epoch();

      if (epoch >= 2) begin
        side = SWEEP_EDGES[epoch - 2] < 0 ? "before" : "after";
        what = $sformatf("record %0d read from %0.1f us %s the last sample of block %0d, where epoch %0d runs",
                         epoch % 2, real'(SWEEP_EDGES[epoch - 2] < 0 ? -SWEEP_EDGES[epoch - 2] : SWEEP_EDGES[epoch - 2]) *
                         adc_period / 1000.0, side, block, epoch);
        start_edge = last_edge(block) + SWEEP_EDGES[epoch - 2];
        if (adc_index >= start_edge)
          fail($sformatf("%s: the reads were due at adc edge %0d and started at %0d", what, start_edge, adc_index));
        wait (adc_index >= start_edge);
        base = 128 * (epoch % 2);
        first_ns = $realtime + READ_SAMPLE_NS;
        spi_read(SPACE_MEASUREMENT, 16'(base), first);
        spi_read(SPACE_MEASUREMENT, 16'(base + 1), word);
        second_ns = $realtime + READ_SAMPLE_NS;
        spi_read(SPACE_MEASUREMENT, 16'(base), second);
        note($sformatf("%s: header %016h, word 1 %016h, header %016h", what, first, word, second));

        // the host's check: equal headers, not all ones
        accepted = first === second && first !== HEADER_OVERWRITTEN;
        if (accepted && first === header_taken[epoch - 2] && word !== word_taken[epoch - 2])
          fail($sformatf("%s: header %016h before and after word 1 %016h passes the header check as epoch %0d, whose word 1 was %016h; expected that word 1, headers that differ or a header of all ones",
                         what, first, word, epoch - 2, word_taken[epoch - 2]));
      end

      wait_meas_ready($sformatf("after epoch %0d", epoch));
      record_taken(epoch, edge_index[epoch]);

      if (epoch >= 2) begin
        copy_start_ns = block_arrival[block] + pass_ns + COPY_MARGIN_NS;
        header_judge(first, first_ns, epoch, block, copy_start_ns, meas_ready_rise, what);
        header_judge(second, second_ns, epoch, block, copy_start_ns, meas_ready_rise, what);
        if (accepted && first === header_taken[epoch] && word !== word_taken[epoch])
          fail($sformatf("%s: header %016h before and after word 1 %016h passes the header check as epoch %0d, whose word 1 is %016h",
                         what, first, word, epoch, word_taken[epoch]));
      end
    end

    if (reads_in_copy == 0)
      fail("no header read fell between pass 0 and the completion of an overwriting epoch");
    note($sformatf("%0d header reads fell inside a copy", reads_in_copy));
    reg_read(REG_STATUS, status);
    if (status[STATUS_EPOCH_MISSED])
      fail("STATUS.EPOCH_MISSED set after epochs two blocks apart");
    status_expect_clean("after the overwritten records");
  endtask

  task automatic meas_ready_expect(input logic expected, input string what);
    logic [31:0] status;
    if (meas_ready !== expected)
      fail($sformatf("meas_ready %b %s, expected %b", meas_ready, what, expected));
    reg_read(REG_STATUS, status);
    if (status[STATUS_MEAS_READY] !== expected)
      fail($sformatf("STATUS %08h %s: MEAS_READY %b, expected %b", status, what, status[STATUS_MEAS_READY], expected));
  endtask

  // two records complete before one MEAS_ACK, and meas_ready holds for the second
  task automatic run_ack_per_record();
    logic [31:0] count;
    logic [31:0] status;
    logic [63:0] header;
    int edge_index;

    front_end_hold();
    tracking_setup(32'd24);
    channel_records(0, 9'd5, 32'h0012_3400, 32'h0003_9000);
    reg_write(REG_CHANNEL_ENABLE, 32'd1);
    front_end_restart(SOURCE_NOISE, 1 << 30, 1);
    wait_meas_ready("after epoch 0");
    reg_expect(REG_EPOCH_COUNT, 32'd1, "EPOCH_COUNT after epoch 0");

    // epoch 1 while record 0 waits unacknowledged
    #(6000.0);
    edge_index = adc_index;
    pulse_epoch();
    for (int i = 0; i < 40; i++) begin
      reg_read(REG_EPOCH_COUNT, count);
      if (count == 32'd2)
        break;
    end
    check32("EPOCH_COUNT after epochs 0 and 1 without MEAS_ACK", count, 32'd2);
    meas_ready_expect(1'b1, "with records 0 and 1 complete and none acknowledged");

    reg_write(REG_MEAS_ACK, 32'd1);
    #(2000.0);
    meas_ready_expect(1'b1, "2 us after one MEAS_ACK for two completed records");
    spi_read(SPACE_MEASUREMENT, 16'd128, header);
    check32("record 1 header epoch number", header[63:32], 32'd1);
    tag_expect(header[31:0], edge_index, "record 1");
    reg_write(REG_MEAS_ACK, 32'd1);
    #(2000.0);
    meas_ready_expect(1'b0, "2 us after a MEAS_ACK for each record");
    reg_write(REG_MEAS_ACK, 32'd1);
    #(2000.0);
    meas_ready_expect(1'b0, "after a MEAS_ACK with no record waiting");

    // one record, one acknowledgement
    edge_index = adc_index;
    pulse_epoch();
    wait_meas_ready("after epoch 2");
    spi_read(SPACE_MEASUREMENT, 16'd0, header);
    check32("record 0 header epoch number after epoch 2", header[63:32], 32'd2);
    tag_expect(header[31:0], edge_index, "record 0 after epoch 2");
    reg_write(REG_MEAS_ACK, 32'd1);
    #(2000.0);
    meas_ready_expect(1'b0, "2 us after the MEAS_ACK of epoch 2");
    reg_read(REG_STATUS, status);
    if (status[STATUS_EPOCH_MISSED])
      fail("STATUS.EPOCH_MISSED set after epochs that each waited for the last record");
    status_expect_clean("after the acknowledged records");
  endtask

  // BIST under TRACK_RESET, with adc_clk running throughout
  task automatic bist_with_samples(input int start_edge);
    int edges_before;
    control = control | CONTROL_TRACK_RESET;
    reg_write(REG_CONTROL, control);
    edges_before = adc_index;
    wait (adc_index >= start_edge);
    core_low_phase();
    bist_en = 1'b1;
    for (int i = 0; i < 2 * BIST_CYCLES && bist_done !== 1'b1; i++)
      core_low_phase();
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b bist_fail %b after %0d core cycles of BIST", bist_done, bist_fail, 2 * BIST_CYCLES));
    core_low_phase();
    bist_en = 1'b0;
    repeat (20)
      core_low_phase();
    control = control & ~CONTROL_TRACK_RESET;
    reg_write(REG_CONTROL, control);
    note($sformatf("%0d adc edges from TRACK_RESET to its release around BIST", adc_index - edges_before));
  endtask

  // Every stop comes on an edge that captures a front-end output, so that each leaves the same number
  // of outputs in the front ends' pipeline.
  localparam int PIPELINE_OUTPUTS = 3;

  task automatic adc_stop_on_output();
    int stop;
    stop = adc_index + 8;
    stop = stop + (4 - (stop - 3) % 4) % 4;
    adc_run_until(stop);
  endtask

  // pairs delivered since the time origin that SAMPLE_COUNT does not hold yet, with adc_clk stopped
  task automatic sample_lag(input logic [31:0] origin_count, output int lag, output logic [31:0] count);
    adc_stop_on_output();
    #(1000.0);
    reg_read(REG_SAMPLE_COUNT, count);
    lag = samples_written(adc_index) - int'(count - origin_count);
  endtask

  // every pair that the front ends deliver during BIST is counted
  task automatic run_bist_sample_count();
    logic [31:0] origin_count;
    logic [31:0] count;
    int lag_before;
    int lag_after;
    front_end_hold();
    tracking_setup(32'd24);
    reg_read(REG_SAMPLE_COUNT, origin_count);
    front_end_restart(SOURCE_NOISE, 1 << 30);
    #(20000.0);
    sample_lag(origin_count, lag_before, count);
    if (lag_before < 0 || lag_before > PIPELINE_OUTPUTS)
      fail($sformatf("SAMPLE_COUNT read %0d 20 us after the time origin, with %0d sample pairs delivered in %0d adc edges since it, expected %0d to %0d",
                     count, samples_written(adc_index), adc_index,
                     origin_count + 32'(samples_written(adc_index) - PIPELINE_OUTPUTS),
                     origin_count + 32'(samples_written(adc_index))));
    adc_stop_at = 1 << 30;

    #(20000.0);
    bist_with_samples(0);
    #(20000.0);
    sample_lag(origin_count, lag_after, count);
    if (lag_after != lag_before)
      fail($sformatf("SAMPLE_COUNT read %0d after a BIST run with the samples arriving, expected %0d: %0d sample pairs delivered in %0d adc edges since the time origin, %0d of them still in the front ends as at the stop before BIST",
                     count, origin_count + 32'(samples_written(adc_index) - lag_before), samples_written(adc_index),
                     adc_index, lag_before));
    status_expect_clean("after BIST");
  endtask

  localparam logic [31:0] SNAPSHOT_CARRIER = 32'd4096;
  localparam logic [8:0] SNAPSHOT_BEACON = 9'd7;
  localparam real COMPLETION_TOLERANCE_NS = 500.0;
  localparam int PASSES_CYCLES_MAX = 4864;
  localparam int HANDOVER_CYCLES = 100;

  // A carrier word of 4096 from phase 0 advances CARR_PHASE by 2^21 a block, so CARR_PHASE / 4096
  // mod 512 is the sample of its block at which the snapshot was taken. The record completes a fixed
  // time after the last sample of the block that holds its snapshot, the time that the record
  // before BIST gives.
  task automatic snapshot_expect(input int epoch, input int edge_index, input real expected_ns, input string what,
                                 output real complete_ns);
    logic [63:0] header;
    logic [63:0] phase;
    logic [63:0] frequency;
    logic [31:0] tag;
    int block;
    int base;
    base = 128 * (epoch % 2);
    spi_read(SPACE_MEASUREMENT, 16'(base), header);
    spi_read(SPACE_MEASUREMENT, 16'(base + 1), phase);
    spi_read(SPACE_MEASUREMENT, 16'(base + 3), frequency);
    tag = header[31:0];
    block = int'(tag / 512);
    check32({what, ": header epoch number"}, header[63:32], 32'(epoch));
    check64({what, ": band A channel 0 frequency word"}, frequency, {SNAPSHOT_CARRIER, 1'b1, 22'd0, SNAPSHOT_BEACON});
    if (phase[11:0] !== 12'd0 || phase[20:12] !== tag[8:0])
      fail($sformatf("%s: snapshot CARR_PHASE %08h taken at sample %0d of its block (CARR_PHASE / 4096 mod 512), expected sample %0d, which TIME_TAG %0d names in block %0d",
                     what, phase[31:0], phase[20:12], tag[8:0], tag, block));

    complete_ns = -1.0;
    if (!block_arrival.exists(block))
      fail($sformatf("%s: record complete before the last sample of block %0d, which holds sample %0d that TIME_TAG %0d names",
                     what, block, tag[8:0], tag));
    else
      complete_ns = meas_ready_rise - block_arrival[block];
    if (complete_ns >= 0.0 && expected_ns < 0.0 && complete_ns > real'(PASSES_CYCLES_MAX + HANDOVER_CYCLES) * core_period)
      fail($sformatf("%s: record complete %0.1f us after the last sample of block %0d, which TIME_TAG %0d names, expected within 4,864 core cycles",
                     what, complete_ns / 1000.0, block, tag));
    if (complete_ns >= 0.0 && expected_ns >= 0.0 &&
        (complete_ns < expected_ns - COMPLETION_TOLERANCE_NS || complete_ns > expected_ns + COMPLETION_TOLERANCE_NS))
      fail($sformatf("%s: record complete %0.1f us after the last sample of block %0d, which TIME_TAG %0d names with its snapshot at sample %0d, expected %0.1f us as before BIST, so the snapshot was not taken at the sample of its time tag",
                     what, complete_ns / 1000.0, block, tag, tag[8:0], expected_ns / 1000.0));
    tag_expect(tag, edge_index, what);
    if (expected_ns < 0.0)
      check64({what, ": band A channel 0 phase word"}, phase, phase_at_tag(tag));
    note($sformatf("%s: TIME_TAG %0d, snapshot CARR_PHASE %08h, complete %0.1f us after the last sample of block %0d",
                   what, tag, phase[31:0], complete_ns / 1000.0, block));
    reg_write(REG_MEAS_ACK, 32'd1);
  endtask

  // an epoch a few hundred samples into the next block
  task automatic epoch_in_next_block(output int edge_index);
    int target;
    target = last_edge((adc_index - 3) / 2048) + 600;
    wait (adc_index >= target);
    edge_index = adc_index;
    pulse_epoch();
  endtask

  // snapshots at the sample that the time tag names, before BIST and after it
  task automatic run_bist_snapshot();
    int edge_index;
    real complete_ns;
    real unused_ns;

    front_end_hold();
    tracking_setup(32'd32);
    channel_records(0, SNAPSHOT_BEACON, SNAPSHOT_CARRIER, 2 * SNAPSHOT_CARRIER);
    reg_write(REG_CHANNEL_ENABLE, 32'd1);
    front_end_restart(SOURCE_NOISE, 1 << 30);
    fork
      watch_blocks(64);
    join_none
    epoch_in_next_block(edge_index);
    wait_meas_ready("after the epoch before BIST");
    snapshot_expect(0, edge_index, -1.0, "record of the epoch before BIST", complete_ns);

    // BIST from the middle of a block, no new time origin, and the records written again with
    // adc_clk held
    bist_with_samples(last_edge((adc_index - 3) / 2048) + 1024);
    #(10000.0);
    adc_stop_now();
    wait_idle("after BIST");
    channel_records(0, SNAPSHOT_BEACON, SNAPSHOT_CARRIER, 2 * SNAPSHOT_CARRIER);
    reg_write(REG_CHANNEL_ENABLE, 32'd1);
    adc_stop_at = 1 << 30;
    epoch_in_next_block(edge_index);
    wait_meas_ready("after the epoch after BIST");
    snapshot_expect(0, edge_index, complete_ns, "record of the epoch after BIST", unused_ns);
    status_expect_clean("after the snapshots");
  endtask

  initial begin
    wait (started);
    if (test_name == "record_overwrite") begin
      run_record_overwrite();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ack_per_record") begin
      run_ack_per_record();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist_sample_count") begin
      run_bist_sample_count();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist_snapshot") begin
      run_bist_snapshot();
      finish_run();
    end
  end

endmodule
