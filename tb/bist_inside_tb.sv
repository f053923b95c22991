`timescale 1ns/1ps

module bist_inside_tb;
  `include "doris_tb_base.svh"
  `include "doris_tb_runs.svh"

  function automatic bit known_test(string name);
    return name == "bist_inside" || name == "loop_reset";
  endfunction

  // collars in the order of the controller's run levels
  localparam int COLLARS = 8;

  string collar_names [COLLARS] = '{"sbuf_a0", "sbuf_a1", "sbuf_b0", "sbuf_b1", "state_a", "state_b", "meas",
                                    "beacon"};
  string collar_macros [COLLARS] = '{"u_sample_buffer.u_sbuf_a0.u_macro", "u_sample_buffer.u_sbuf_a1.u_macro",
                                     "u_sample_buffer.u_sbuf_b0.u_macro", "u_sample_buffer.u_sbuf_b1.u_macro",
                                     "u_state_port_a.u_sram.u_macro", "u_state_port_b.u_sram.u_macro",
                                     "u_measurement.u_sram.u_macro", "u_scheduler.u_sram.u_macro"};
  int collar_words [COLLARS] = '{512, 512, 512, 512, 256, 256, 256, 512};

  // kept by the watchers bound into the macros and the controller
  bit [COLLARS-1:0] macro_watched = '0;
  int march_reads [COLLARS] = '{default: 0};
  int march_writes [COLLARS] = '{default: 0};
  int fault_collar = -1;
  bit fault_value = 1'b1;
  bit fault_final_read = 1'b0;
  int faults_applied = 0;
  int faults_at_start = 0;
  bit active_watch = 1'b0;
  int active_watch_edges = 0;
  bit hierarchy_kept = 1'b0;

  // functional reads of the sample buffers, and the loop update's reads of prompt dump words
  int sample_reads [4] = '{default: 0};
  real sample_read_ns [4] = '{default: -1.0};
  int prompt_reads = 0;

  // kept by the watcher bound into the phase error's CORDIC
  bit cordic_watched = 1'b0;
  bit cordic_done_at_reset = 1'b0;
  bit cordic_running_at_reset = 1'b0;

  // Call ahead of bist_start or bist_restart. A stuck bit for a whole run is in place at the falling
  // edge before bist_en rises.
  task automatic stuck_bit(input int collar = -1, input bit value = 1'b1, input bit final_read = 1'b0);
    fault_collar = collar;
    fault_value = value;
    fault_final_read = final_read;
    faults_at_start = faults_applied;
    fail_expected = collar >= 0;
  endtask

  // a completed run, then the operations that each macro saw and the stuck bit taken away
  task automatic fault_wait_done(input string what);
    bist_wait_done(what);
    if (bist_done !== 1'b1)
      return;
    for (int k = 0; k < COLLARS; k++)
      if (march_reads[k] != 5 * collar_words[k] || march_writes[k] != 5 * collar_words[k])
        fail($sformatf("%s: the %s macro took %0d BIST reads and %0d writes, March C- over %0d words takes %0d of each",
                       what, collar_names[k], march_reads[k], march_writes[k], collar_words[k],
                       5 * collar_words[k]));

    // the stuck bit goes before bist_en falls, and bist_fail must hold without it
    if (fault_collar >= 0) begin
      fault_collar = -1;
      repeat (4)
        core_low_phase();
    end
    if (faults_applied - faults_at_start != (run_faulted ? 1 : 0))
      fail($sformatf("%s: %0d stuck bits applied in the run", what, faults_applied - faults_at_start));
  endtask

  // completed, aborted and restarted runs with and without a stuck read bit, watched at the macro
  // pins and at the controller
  task automatic run_bist_inside();
    if (macro_watched != '1)
      fail($sformatf("port watchers found on the macros of collars %b only", macro_watched));
    if (hierarchy_kept && !active_watch)
      fail("no watcher found on the BIST controller");

    bist_watch_start();
    stuck_bit();
    bist_start();
    fault_wait_done("the first run");
    adc_burst();
    bist_stop("the first run");
    #(1000.0);
    adc_stop_now();
    memories_expect("after BIST");

    // abort in mid-march, with bist_fail already high
    stuck_bit(6, 1'b1);
    bist_start();
    repeat (1500)
      core_low_phase();
    adc_burst();
    if (bist_fail !== 1'b1)
      fail("bist_fail low in mid-march with a stuck bit in the measurement buffer");
    bist_stop("the aborted run");
    if (faults_applied - faults_at_start != 1)
      fail($sformatf("%0d stuck bits applied in the aborted run", faults_applied - faults_at_start));
    fault_collar = -1;
    #(1000.0);
    adc_stop_now();
    memories_expect("after an aborted BIST");
    status_expect_clean("after the aborted BIST");
    stuck_bit();
    bist_start();
    fault_wait_done("the run after the abort");
    bist_stop("the run after the abort");

    // a stuck read-data bit in a sample buffer, a state memory and the beacon table
    stuck_bit(3, 1'b0);
    bist_start();
    fault_wait_done("sbuf_b1 bit stuck at 0");
    bist_stop("the run with sbuf_b1 stuck");
    stuck_bit(5, 1'b1);
    bist_start();
    fault_wait_done("state_b bit stuck at 1");
    bist_stop("the run with state_b stuck");
    stuck_bit(7, 1'b0);
    bist_start();
    fault_wait_done("beacon bit stuck at 0");

    // restarts after done and fail, after done alone, and a stuck bit in the beacon collar's
    // final read, which comes last of all
    stuck_bit();
    bist_restart();
    fault_wait_done("the restart after a failed run");
    stuck_bit(7, 1'b1, 1'b1);
    bist_restart();
    fault_wait_done("beacon final read stuck at 1");
    stuck_bit();
    bist_restart();
    fault_wait_done("the restart after a failed final read");
    bist_stop("the last run");
    bist_watch_stop();

    if (!hierarchy_kept)
      note("no doris_core instance in this build, so bist_active went unwatched and the macro pins alone were held to the busy window");
    else if (active_watch_edges == 0)
      fail("the controller's watcher never saw bist_active high");
    else
      note($sformatf("bist_active held to the collars' BIST enables and selects, %0d core edges with it high",
                     active_watch_edges));
    status_expect_clean("after BIST");
  endtask

  // The resets are timed from the state memory's pins, which the flattened build keeps. The loop
  // update reads word 6 of a record third and starts the CORDIC on it, and the CORDIC's done is
  // high in the cycle 17 core edges after that read (10 edges falls in mid-iteration).
  localparam int DONE_EDGES = 17;
  localparam int ITERATION_EDGES = 10;

  task automatic reset_after_prompt_read(input int edges);
    int reads;
    reads = prompt_reads;
    wait (prompt_reads != reads);
    repeat (edges)
      @(posedge core_clk);
    core_low_phase();
    rst_n = 1'b0;
    adc_stop_now();
    #(200.0);
    rst_n = 1'b1;
    control = 32'd0;
    #(300.0);
  endtask

  // the scenario's registers after a chip reset, with its records still in the state memories
  task automatic scenario_registers_again();
    front_end_hold();
    for (int i = 0; i < config_count; i++)
      if (config_space[i] == SPACE_REGISTER)
        spi_write(config_space[i], config_address[i], config_data[i]);
  endtask

  function automatic bit loop_checked(int band, int channel);
    logic [63:0] config_10;
    config_10 = scenario_word(state_space(band), 12 * channel + 10);
    return !$isunknown(config_10) && scenario_registers[REG_CHANNEL_ENABLE][channel];
  endfunction

  // rst_n in mid-iteration of the CORDIC and with its done high, then the first loop updates after
  // it and the sample reads of two blocks
  task automatic run_loop_reset();
    logic [24:0] gains;
    logic [63:0] previous_integ [2][MAX_CHANNELS];
    logic [63:0] integ;
    logic [63:0] config_10;
    logic [31:0] loop_cycles;
    int updates;

    if (macro_watched != '1)
      fail($sformatf("port watchers found on the macros of collars %b only", macro_watched));
    if (hierarchy_kept && !cordic_watched)
      fail("no watcher found on the CORDIC");

    load_scenario("loop");
    gains = scenario_registers[REG_LOOP_GAINS][24:0];
    front_end_hold();
    apply_config();

    front_end_restart(SOURCE_VECTOR, vector_length);
    reset_after_prompt_read(ITERATION_EDGES);
    if (cordic_watched && (!cordic_running_at_reset || cordic_done_at_reset))
      fail($sformatf("rst_n %0d core edges after a prompt read met the CORDIC with running %b and done %b",
                     ITERATION_EDGES, cordic_running_at_reset, cordic_done_at_reset));
    check_reset_values("after rst_n in mid-iteration of the CORDIC", 1);
    scenario_registers_again();

    front_end_restart(SOURCE_VECTOR, vector_length);
    reset_after_prompt_read(DONE_EDGES);
    if (cordic_watched && !cordic_done_at_reset)
      fail($sformatf("rst_n %0d core edges after a prompt read missed the CORDIC's done", DONE_EDGES));
    check_reset_values("after rst_n with the CORDIC's done high", 1);
    scenario_registers_again();

    updates = 0;
    for (int band = 0; band < 2; band++)
      for (int channel = 0; channel < num_channels; channel++)
        if (loop_checked(band, channel))
          spi_read(state_space(band), 16'(12 * channel + 8), previous_integ[band][channel]);
    sample_reads = '{default: 0};
    front_end_restart(SOURCE_VECTOR, 0);
    adc_run_until(2048 + 64);
    wait_idle("after the first block since rst_n");
    for (int band = 0; band < 2; band++) begin
      for (int channel = 0; channel < num_channels; channel++) begin
        if (!loop_checked(band, channel))
          continue;
        config_10 = scenario_word(state_space(band), 12 * channel + 10);
        loop_update_expect(band, channel, previous_integ[band][channel], config_10[31:0], gains,
                           $sformatf("first block after rst_n, band %s channel %0d", band == 0 ? "A" : "B",
                                     channel), integ);
        updates = updates + 1;
      end
    end
    if (updates == 0)
      fail("the loop scenario enables no channel");
    reg_read(REG_LOOP_CYCLES_MAX, loop_cycles);
    if (loop_cycles == 0 || loop_cycles > 32)
      fail($sformatf("LOOP_CYCLES_MAX %0d after the first block since rst_n", loop_cycles));

    // every pass reads 512 samples of one band's bank, and the two blocks fill both banks
    adc_run_until(2 * 2048 + 64);
    wait_idle("after the second block since rst_n");
    if (sample_reads[0] != 2048 || sample_reads[1] != 2048 || sample_reads[2] != 2048 || sample_reads[3] != 2048)
      fail($sformatf("two blocks read sbuf_a0 %0d, sbuf_a1 %0d, sbuf_b0 %0d and sbuf_b1 %0d times, expected 2048 each",
                     sample_reads[0], sample_reads[1], sample_reads[2], sample_reads[3]));
    note($sformatf("%0d loop updates checked after rst_n; sample reads %0d, %0d, %0d, %0d in two blocks", updates,
                   sample_reads[0], sample_reads[1], sample_reads[2], sample_reads[3]));
    if (!cordic_watched)
      note({"no cordic_atan2 instance in this build, so the CORDIC went unwatched and the resets were timed ",
            "from the state memories' pins alone"});
    status_expect_clean("after the resets of the loop update");
  endtask

  initial begin
    wait (started);
    if (test_name == "bist_inside") begin
      run_bist_inside();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "loop_reset") begin
      run_loop_reset();
      finish_run();
    end
  end

endmodule

// Both ports of a macro at its pins, bound into the kit's memory core. The BIST port may be
// selected only while the memories are busy by the pins, that is while bist_en is high after its
// two-flop synchronizer and for four core edges after its fall. One read-data bit of the macro of
// bist_inside_tb.fault_collar can be held for a whole run or for the final read of its march.
module macro_port_watch #(
  parameter int DATA_BITS = 16,
  parameter int ADDRESS_BITS = 9
) (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN,
  input wire A_REN,
  input wire [ADDRESS_BITS-1:0] A_ADDR,
  input wire A_BIST_EN,
  input wire A_BIST_MEN,
  input wire A_BIST_WEN,
  input wire A_BIST_REN
);
  localparam int STUCK_BIT = DATA_BITS - 2;
  localparam int MARCH_READS = 5 << ADDRESS_BITS;

  string path;
  string name = "";
  int collar = -1;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  initial begin
    path = $sformatf("%m");
    for (int k = 0; k < 8; k++)
      if (contains(path, bist_inside_tb.collar_macros[k])) begin
        collar = k;
        name = bist_inside_tb.collar_macros[k];
      end
    if (collar < 0)
      bist_inside_tb.fail($sformatf("no collar is known for the macro at %s", path));
    else
      bist_inside_tb.macro_watched[collar] = 1'b1;
  end

  // busy window from the pins
  bit stage = 1'b0;
  bit [4:0] levels = '0;
  int reads = 0;
  int writes = 0;
  int final_phase = 0;
  bit stuck = 1'b0;
  bit stuck_wanted;

  always @(posedge A_CLK) begin
    if (bist_inside_tb.started && collar >= 0) begin
      if (A_BIST_EN && A_MEN)
        bist_inside_tb.fail($sformatf("%s: A_MEN high at %s while A_BIST_EN is high", name,
                                      bist_inside_tb.bist_edge_name(1)));
      if ((A_BIST_EN || A_BIST_MEN) && levels == '0)
        bist_inside_tb.fail($sformatf("%s: A_BIST_EN %b A_BIST_MEN %b at %s, with the memories no longer busy",
                                      name, A_BIST_EN, A_BIST_MEN, bist_inside_tb.bist_edge_name(1)));

      // march operations of the run
      if (!A_BIST_EN) begin
        reads = 0;
        writes = 0;
      end else if (A_BIST_MEN && A_BIST_WEN) begin
        writes = writes + 1;
      end else if (A_BIST_MEN && A_BIST_REN) begin
        reads = reads + 1;
        if (reads == MARCH_READS && bist_inside_tb.fault_collar == collar && bist_inside_tb.fault_final_read)
          final_phase = 1;
      end
      bist_inside_tb.march_reads[collar] = reads;
      bist_inside_tb.march_writes[collar] = writes;

      // a pass reads one sample a cycle from one band's bank
      if (collar < 4 && !A_BIST_EN && A_MEN && A_REN && !A_WEN) begin
        for (int k = 0; k < 4; k++)
          if (k != collar && bist_inside_tb.sample_read_ns[k] == $realtime)
            bist_inside_tb.fail($sformatf("%s and %s read on one core edge, address %0d",
                                          bist_inside_tb.collar_names[k], bist_inside_tb.collar_names[collar],
                                          A_ADDR));
        bist_inside_tb.sample_read_ns[collar] = $realtime;
        bist_inside_tb.sample_reads[collar] = bist_inside_tb.sample_reads[collar] + 1;
      end

      // the loop update alone reads word 6 of a record
      if ((collar == 4 || collar == 5) && !A_BIST_EN && A_MEN && A_REN && !A_WEN && A_ADDR % 12 == 6)
        bist_inside_tb.prompt_reads = bist_inside_tb.prompt_reads + 1;
    end
    levels <= {levels[3:0], stage};
    stage <= bist_inside_tb.bist_en;
  end

  // The stuck bit changes on falling edges, half a cycle away from the edges at which the macro
  // updates its output and the collar captures it. For the final read it is held from the falling
  // edge after that read until the falling edge after its capture.
  always @(negedge A_CLK) begin
    stuck_wanted = bist_inside_tb.fault_collar == collar &&
                   (!bist_inside_tb.fault_final_read || final_phase == 1);
    if (final_phase == 1)
      final_phase = 2;
    else if (final_phase == 2)
      final_phase = 0;
    if (stuck_wanted && !stuck) begin
      if (bist_inside_tb.fault_value)
        force SRAM_1P_behavioral_bm_bist.A_DOUT[STUCK_BIT] = 1'b1;
      else
        force SRAM_1P_behavioral_bm_bist.A_DOUT[STUCK_BIT] = 1'b0;
      stuck = 1'b1;
      bist_inside_tb.faults_applied = bist_inside_tb.faults_applied + 1;
    end else if (!stuck_wanted && stuck) begin
      release SRAM_1P_behavioral_bm_bist.A_DOUT[STUCK_BIT];
      stuck = 1'b0;
    end
  end
endmodule

// the controller's bist_active against the collars' BIST enables and selects
module bist_active_watch (
  input wire clk,
  input wire bist_active,
  input wire [7:0] enable,
  input wire [7:0] select
);
  initial bist_inside_tb.active_watch = 1'b1;

  always @(posedge clk) begin
    if (bist_inside_tb.started) begin
      for (int k = 0; k < 8; k++)
        if ((enable[k] || select[k]) && !bist_active)
          bist_inside_tb.fail($sformatf("collar %s: bist_enable %b bist_select %b at %s while bist_active is low",
                                        bist_inside_tb.collar_names[k], enable[k], select[k],
                                        bist_inside_tb.bist_edge_name(1)));
      if (bist_active)
        bist_inside_tb.active_watch_edges = bist_inside_tb.active_watch_edges + 1;
    end
  end
endmodule

// The phase error's CORDIC at its reset values while the loop update is in reset, and with no done
// after the reset until a prompt word starts it. Its values at the last falling edge of core_clk
// before a reset tell the bench what the reset met.
module cordic_reset_watch (
  input wire rst_n,
  input wire start,
  input wire running,
  input wire done
);
  bit started_since_reset = 1'b0;
  bit done_sampled = 1'b0;
  bit running_sampled = 1'b0;

  initial bist_inside_tb.cordic_watched = 1'b1;

  always @(negedge rst_n) begin
    bist_inside_tb.cordic_done_at_reset = done_sampled;
    bist_inside_tb.cordic_running_at_reset = running_sampled;
    started_since_reset = 1'b0;
  end

  always @(negedge bist_inside_tb.core_clk) begin
    if (bist_inside_tb.started) begin
      if (rst_n !== 1'b1 && (done !== 1'b0 || running !== 1'b0))
        bist_inside_tb.fail($sformatf("CORDIC done %b running %b while the loop update is in reset", done, running));
      if (rst_n === 1'b1 && done !== 1'b0 && !started_since_reset)
        bist_inside_tb.fail($sformatf("CORDIC done %b with no start since the loop update's reset", done));
    end
    if (rst_n === 1'b1 && start === 1'b1)
      started_since_reset = 1'b1;
    done_sampled = done === 1'b1;
    running_sampled = running === 1'b1;
  end
endmodule

// The mutants check simulates the design flattened, with the kit's memory models as its only
// instances, so mbist and its signals are gone there. doris_core's instance tells the two builds
// apart.
module hierarchy_mark;
  initial bist_inside_tb.hierarchy_kept = 1'b1;
endmodule

bind doris_core hierarchy_mark u_hierarchy_mark ();

bind SRAM_1P_behavioral_bm_bist macro_port_watch #(
  .DATA_BITS(P_DATA_WIDTH),
  .ADDRESS_BITS(P_ADDR_WIDTH)
) u_port_watch (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_WEN(A_WEN),
  .A_REN(A_REN),
  .A_ADDR(A_ADDR),
  .A_BIST_EN(A_BIST_EN),
  .A_BIST_MEN(A_BIST_MEN),
  .A_BIST_WEN(A_BIST_WEN),
  .A_BIST_REN(A_BIST_REN)
);

bind mbist bist_active_watch u_active_watch (
  .clk(clk),
  .bist_active(bist_active),
  .enable({beacon_enable, meas_enable, state_b_enable, state_a_enable, sbuf_b1_enable, sbuf_b0_enable,
           sbuf_a1_enable, sbuf_a0_enable}),
  .select({beacon_select, meas_select, state_b_select, state_a_select, sbuf_b1_select, sbuf_b0_select,
           sbuf_a1_select, sbuf_a0_select})
);

bind cordic_atan2 cordic_reset_watch u_reset_watch (
  .rst_n(rst_n),
  .start(start),
  .running(running),
  .done(done)
);
