  import doris_reference::*;

  localparam int MAX_CHANNELS = 20;
  localparam int VECTOR_DEPTH = 32768;
  localparam int LIST_DEPTH = 1024;
  localparam int MAX_ERRORS = 20;
  localparam real WATCHDOG_NS = 20.0e6;

  localparam logic [15:0] REG_ID = 16'h00;
  localparam logic [15:0] REG_CONTROL = 16'h01;
  localparam logic [15:0] REG_STATUS = 16'h02;
  localparam logic [15:0] REG_FE_FREQ_A = 16'h03;
  localparam logic [15:0] REG_FE_FREQ_B = 16'h04;
  localparam logic [15:0] REG_FE_GAIN = 16'h05;
  localparam logic [15:0] REG_INTEG_BLOCKS = 16'h06;
  localparam logic [15:0] REG_LOOP_GAINS = 16'h07;
  localparam logic [15:0] REG_CODE_NOMINAL = 16'h08;
  localparam logic [15:0] REG_CARR_BASE_A = 16'h09;
  localparam logic [15:0] REG_CARR_BASE_B = 16'h0A;
  localparam logic [15:0] REG_CHANNEL_ENABLE = 16'h0B;
  localparam logic [15:0] REG_BLOCK_COUNT = 16'h0C;
  localparam logic [15:0] REG_BLOCK_CYCLES_MAX = 16'h0D;
  localparam logic [15:0] REG_LOOP_CYCLES_MAX = 16'h0E;
  localparam logic [15:0] REG_OVERRUN_COUNT = 16'h0F;
  localparam logic [15:0] REG_EPOCH_COUNT = 16'h10;
  localparam logic [15:0] REG_MEAS_ACK = 16'h11;
  localparam logic [15:0] REG_SAMPLE_COUNT = 16'h12;

  localparam logic [3:0] SPACE_REGISTER = 4'd0;
  localparam logic [3:0] SPACE_STATE_A = 4'd1;
  localparam logic [3:0] SPACE_STATE_B = 4'd2;
  localparam logic [3:0] SPACE_MEASUREMENT = 4'd3;
  localparam logic [3:0] SPACE_BEACON = 4'd4;
  localparam logic [3:0] SPACE_END = 4'hF;

  localparam int STATUS_ERROR = 0;
  localparam int STATUS_REC_BUSY = 1;
  localparam int STATUS_OVERRUN = 2;
  localparam int STATUS_MEAS_READY = 3;
  localparam int STATUS_SEQ_BUSY = 4;
  localparam int STATUS_BIST_DONE = 5;
  localparam int STATUS_BIST_FAIL = 6;
  localparam int STATUS_EPOCH_MISSED = 7;

  localparam logic [31:0] CONTROL_FE_RESET = 32'h1;
  localparam logic [31:0] CONTROL_TRACK_RESET = 32'h2;
  localparam logic [31:0] CONTROL_SCHED_EN = 32'h4;

  localparam logic [31:0] ID_VALUE = 32'hD0A15001;
  localparam logic [31:0] LOOP_GAINS_RESET = 32'h0080_1046;
  localparam logic [31:0] CODE_NOMINAL_RESET = 32'h2BA5_E354;

  localparam real SCLK_HALF = 50.0;
  localparam real MOSI_DELAY = 10.0;
  localparam real CS_HIGH = 100.0;
  localparam real ADC_DATA_DELAY = 4.0;
  localparam real ADC_NOMINAL_PERIOD = 20.833;
  localparam real CORE_NOMINAL_PERIOD = 8.333;

  // adc edges after a block's last sample before the block is surely handed over
  localparam int BLOCK_READY_EDGES = 24;

  localparam int SOURCE_ZERO = 0;
  localparam int SOURCE_VECTOR = 1;
  localparam int SOURCE_NOISE = 2;

  // pins
  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [9:0] adca_data = 10'd0;
  logic [9:0] adcb_data = 10'd0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  logic epoch_in = 1'b0;
  wire meas_ready;
  wire bist_done;
  wire bist_fail;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic bist_en = 1'b0;
  logic [5:0] scan_in = 6'b101101;
  wire [5:0] scan_out;

  doris_chip dut (
    .adc_clk(adc_clk),
    .adca_data(adca_data),
    .adcb_data(adcb_data),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .epoch_in(epoch_in),
    .meas_ready(meas_ready),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_en(bist_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "workload";
  int errors = 0;
  real core_period = CORE_NOMINAL_PERIOD;
  real adc_period = ADC_NOMINAL_PERIOD;

  // clocks, with the time of each falling edge noted before it. test_mode follows test_mode_next on
  // a falling edge of core_clk, while adc_clk and spi_sclk are held low, so no clock mux makes an
  // edge. Only this process writes test_mode and the test-mode code follows core_clk by delays,
  // because otherwise Verilator evaluates every clock gate at each event and all runs slow down.
  real core_fall_ns = -1.0;
  real spi_fall_ns = -1.0;
  logic test_mode_next = 1'b0;
  int test_edges = 0;

  // each phase is a whole number of picoseconds and the low one takes the odd picosecond, so the
  // period is exactly the one applied rather than rounded up
  function automatic real core_phase(bit high);
    longint period_ps;
    period_ps = longint'(core_period * 1000.0);
    return real'(high ? period_ps / 2 : period_ps - period_ps / 2) / 1000.0;
  endfunction

  initial begin
    forever begin
      #(core_phase(core_clk));
      if (core_clk) begin
        core_fall_ns = $realtime;
        if (test_mode)
          spi_fall_ns = $realtime;
        core_clk = 1'b0;
        test_mode = test_mode_next;
      end else begin
        core_clk = 1'b1;
      end
    end
  end

  // adc clock and samples, sample j ahead of rising edge j + 1
  int adc_index = 0;
  int adc_stop_at = 0;
  int adc_source = SOURCE_ZERO;
  int vector_length = 0;
  logic [9:0] vector_a [VECTOR_DEPTH];
  logic [9:0] vector_b [VECTOR_DEPTH];

  // noise for the runs that check no correlation sums
  function automatic logic [9:0] noise_sample(int band, int index);
    logic [31:0] hash;
    int sum;
    hash = 32'(index) * 32'h9E3779B1 + 32'(band) * 32'h7F4A7C15;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    sum = int'(hash[7:0]) + int'(hash[15:8]) + int'(hash[23:16]) + int'(hash[31:24]) - 510;
    return 10'(sum / 2);
  endfunction

  function automatic logic [9:0] adc_sample(int band, int index);
    if (adc_source == SOURCE_VECTOR)
      return index < vector_length ? (band == 0 ? vector_a[index] : vector_b[index]) : 10'd0;
    if (adc_source == SOURCE_NOISE)
      return noise_sample(band, index);
    return 10'd0;
  endfunction

  // Every rise is set from the one before, so a running clock keeps its period to the picosecond.
  // A free clock that was held low rises half a period after it is let go, on a whole picosecond,
  // because rises on half picoseconds would round either way and move the period. A locked adc
  // clock rises at set times, 2.5 core periods apart, so every block starts in the same core cycle
  // after its last sample and the bench can time the blocks cycle by cycle.
  bit adc_locked = 0;
  real adc_next_rise = 0.0;
  int adc_holds = 0;

  initial begin
    real hold_start;
    forever begin
      hold_start = $realtime;
      wait (adc_index < adc_stop_at);
      if ($realtime > hold_start)
        adc_holds = adc_holds + 1;
      if (!adc_locked && adc_next_rise < $realtime)
        adc_next_rise = real'(longint'(($realtime + adc_period / 2.0) * 1000.0)) / 1000.0;
      #(adc_next_rise - $realtime);
      adc_next_rise = adc_next_rise + adc_period;
      adc_clk = 1'b1;
      #(ADC_DATA_DELAY);
      adc_index = adc_index + 1;
      adca_data = adc_sample(0, adc_index);
      adcb_data = adc_sample(1, adc_index);
      #(adc_period / 2.0 - ADC_DATA_DELAY);
      adc_clk = 1'b0;
    end
  end

  // Power is taken from the workload between its traffic markers, at the signed-off periods. There
  // every period of both clocks must be nominal to the picosecond, and an adc period may be longer
  // only where the bench held the clock low.
  localparam real PERIOD_TOLERANCE = 0.0005;

  bit clock_watch = 0;
  int core_periods_seen = 0;
  int adc_periods_seen = 0;

  task automatic watch_core_clock();
    real previous;
    real period;
    @(posedge core_clk);
    previous = $realtime;
    while (clock_watch) begin
      @(posedge core_clk);
      period = $realtime - previous;
      previous = $realtime;
      if (period < CORE_NOMINAL_PERIOD - PERIOD_TOLERANCE || period > CORE_NOMINAL_PERIOD + PERIOD_TOLERANCE)
        fail($sformatf("core_clk period %0.3f ns in the traffic window, nominal %0.3f ns", period,
                       CORE_NOMINAL_PERIOD));
      core_periods_seen = core_periods_seen + 1;
    end
  endtask

  task automatic watch_adc_clock();
    real previous;
    real period;
    int holds;
    @(posedge adc_clk);
    previous = $realtime;
    holds = adc_holds;
    while (clock_watch) begin
      @(posedge adc_clk);
      if (!clock_watch)
        break;
      period = $realtime - previous;
      if (period < ADC_NOMINAL_PERIOD - PERIOD_TOLERANCE ||
          (period > ADC_NOMINAL_PERIOD + PERIOD_TOLERANCE && adc_holds == holds))
        fail($sformatf("adc_clk period %0.3f ns in the traffic window, nominal %0.3f ns", period,
                       ADC_NOMINAL_PERIOD));
      previous = $realtime;
      holds = adc_holds;
      adc_periods_seen = adc_periods_seen + 1;
    end
  endtask

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("the run did not finish before the watchdog");
    finish_run();
  end

  // scan outputs are gated off outside test mode
  always @(scan_out) begin
    if (rst_n === 1'b1 && test_mode == 1'b0 && scan_out !== 6'd0)
      fail($sformatf("scan_out %b while test_mode is low", scan_out));
  end

  // miso is launched on a falling edge of the port's clock, which is core_clk in test mode
  bit started = 0;

  always @(spi_miso) begin
    if (started && rst_n === 1'b1 && spi_cs_n === 1'b0 && $realtime != spi_fall_ns)
      fail($sformatf("spi_miso changed to %b away from a falling edge of the port's clock", spi_miso));
  end

  // reporting
  bit finished = 0;

  task automatic fail(string message);
    if (finished)
      return;
    errors = errors + 1;
    $display("BENCH FAIL %s at %0.0f ns: %s", test_name, $realtime, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic note(string message);
    $display("%s at %0.0f ns: %s", test_name, $realtime, message);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  task automatic check32(string what, logic [31:0] actual, logic [31:0] expected);
    if (actual !== expected)
      fail($sformatf("%s read %08h, expected %08h", what, actual, expected));
  endtask

  task automatic check64(string what, logic [63:0] actual, logic [63:0] expected);
    if (actual !== expected)
      fail($sformatf("%s read %016h, expected %016h", what, actual, expected));
  endtask

  // spi mode 0 host at 10 MHz
  int spi_requests = 0;
  int spi_completions = 0;
  bit spi_read_frame;
  logic [3:0] spi_space;
  logic [3:0] spi_command_low;
  logic [15:0] spi_address;
  logic [63:0] spi_data;
  int spi_cut;
  logic [63:0] spi_result;
  bit spi_test_frames = 0;

  function automatic int data_bytes(logic [3:0] space);
    return (space == SPACE_REGISTER || space == SPACE_BEACON) ? 4 : 8;
  endfunction

  // one frame engine serves every access, so the bench holds a single copy of the bit loop
  initial begin
    int bits;
    int sent;
    bit core_clocked;
    logic [127:0] transmit;
    logic [127:0] received;
    forever begin
      wait (spi_requests != spi_completions);
      transmit = '0;
      if (spi_read_frame) begin
        bits = 32 + 8 * data_bytes(spi_space);
        transmit[bits - 1 -: 24] = {1'b1, spi_space[2:0], spi_command_low, spi_address};
      end else begin
        bits = 24 + 8 * data_bytes(spi_space);
        transmit[bits - 1 -: 24] = {1'b0, spi_space[2:0], spi_command_low, spi_address};
        if (data_bytes(spi_space) == 8)
          transmit[63:0] = spi_data;
        else
          transmit[31:0] = spi_data[31:0];
      end
      sent = (spi_cut > 0 && spi_cut < bits) ? spi_cut : bits;

      // a test-mode frame drops spi_cs_n in func mode, then test_mode rises and the port shifts on
      // core_clk through its clock mux. test_mode falls with the core edge after the last bit, before
      // spi_cs_n rises. No core edge reaches the port outside a frame, because whether spi_cs_n
      // still resets the port in test mode is not specified.
      core_clocked = spi_test_frames;
      received = '0;
      if (core_clocked && (test_mode || adc_index < adc_stop_at))
        fail("a test-mode frame must start in func mode with adc_clk stopped");
      spi_cs_n = 1'b0;
      spi_mosi = transmit[bits - 1];
      if (core_clocked) begin
        test_mode_next = 1'b1;
        core_low_phase();
      end else begin
        #(SCLK_HALF);
      end
      for (int i = 0; i < sent; i++) begin
        if (core_clocked) begin
          received = {received[126:0], spi_miso};
          if (i + 1 == sent)
            test_mode_next = 1'b0;
          core_low_phase();
          if (i + 1 < bits)
            spi_mosi = transmit[bits - 2 - i];
        end else begin
          received = {received[126:0], spi_miso};
          spi_sclk = 1'b1;
          #(SCLK_HALF);
          spi_fall_ns = $realtime;
          spi_sclk = 1'b0;
          #(MOSI_DELAY);
          if (i + 1 < bits)
            spi_mosi = transmit[bits - 2 - i];
          #(SCLK_HALF - MOSI_DELAY);
        end
      end
      spi_cs_n = 1'b1;
      #(CS_HIGH);
      spi_result = data_bytes(spi_space) == 8 ? received[63:0] : {32'd0, received[31:0]};
      spi_completions = spi_completions + 1;
    end
  end

  task automatic spi_write(input logic [3:0] space, input logic [15:0] address, input logic [63:0] data,
                           input int cut = 0);
    spi_read_frame = 0;
    spi_space = space;
    spi_command_low = 4'h0;
    spi_address = address;
    spi_data = data;
    spi_cut = cut;
    spi_requests = spi_requests + 1;
    wait (spi_completions == spi_requests);
  endtask

  task automatic spi_read(input logic [3:0] space, input logic [15:0] address, output logic [63:0] data,
                          input int cut = 0, input logic [3:0] command_low = 4'h0);
    spi_read_frame = 1;
    spi_space = space;
    spi_command_low = command_low;
    spi_address = address;
    spi_cut = cut;
    spi_requests = spi_requests + 1;
    wait (spi_completions == spi_requests);
    data = spi_result;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    spi_write(SPACE_REGISTER, address, {32'd0, data});
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] word;
    spi_read(SPACE_REGISTER, address, word);
    data = word[31:0];
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    check32(what, value, expected);
  endtask

  task automatic mem_expect(input logic [3:0] space, input logic [15:0] address, input logic [63:0] expected,
                            input string what);
    logic [63:0] value;
    spi_read(space, address, value);
    check64($sformatf("%s (space %0d word %0d)", what, space, address), value, expected);
  endtask

  // sticky error and overrun flags
  task automatic status_expect_clean(input string where);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[STATUS_ERROR])
      fail($sformatf("STATUS.ERROR set %s", where));
    if (status[STATUS_OVERRUN])
      fail($sformatf("STATUS.OVERRUN set %s", where));
    if (status[STATUS_ERROR] || status[STATUS_OVERRUN])
      reg_write(REG_STATUS, 32'h5);
  endtask

  task automatic expect_refused(input string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (!status[STATUS_ERROR])
      fail($sformatf("%s was not refused: STATUS.ERROR is clear", what));
    reg_write(REG_STATUS, 32'h1);
    reg_read(REG_STATUS, status);
    if (status[STATUS_ERROR])
      fail("STATUS.ERROR does not clear on a write of one");
  endtask

  task automatic refused_read(input logic [3:0] space, input logic [15:0] address, input string what);
    logic [63:0] value;
    spi_read(space, address, value);
    if (value !== 64'd0)
      fail($sformatf("refused read of %s returned %016h", what, value));
    expect_refused($sformatf("read of %s", what));
  endtask

  // CONTROL as last written
  logic [31:0] control = 32'd0;

  task automatic chip_reset();
    #(13.7);
    rst_n = 1'b0;
    #(200.3);
    rst_n = 1'b1;
    control = 32'd0;
    #(300.0);
  endtask

  // adc clock control
  task automatic adc_run_until(int index);
    adc_stop_at = index;
    wait (adc_index >= index);
    #(adc_period);
  endtask

  task automatic adc_stop_now();
    adc_stop_at = adc_index + 1;
    wait (adc_index >= adc_stop_at);
    #(adc_period);
  endtask

  // waits until a quarter period after the next falling edge of core_clk, or after the one in this
  // time step if the clock process has not made it yet
  task automatic core_low_phase();
    #(core_fall_ns + core_period * 1.25 - $realtime);
  endtask

  task automatic test_mode_set(input bit value);
    if (adc_index < adc_stop_at)
      fail("test_mode changed while adc_clk runs");
    if (value)
      test_edges = 0;
    test_mode_next = value;
    core_low_phase();
  endtask

  // sets FE_RESET and lets the adc clock carry it into the front ends, then holds adc_clk low
  task automatic front_end_hold();
    control = control | CONTROL_FE_RESET;
    reg_write(REG_CONTROL, control);
    adc_run_until(adc_index + 16);
  endtask

  // time origin, FE_RESET cleared with adc_clk held low and sample 0 ahead of edge 1
  task automatic front_end_restart(input int source, input int stop_at, input bit epoch_while_stopped = 0);
    control = control & ~CONTROL_FE_RESET;
    reg_write(REG_CONTROL, control);
    if (epoch_while_stopped)
      pulse_epoch();
    #(1000.0);
    adc_source = source;
    adc_index = 0;
    adca_data = adc_sample(0, 0);
    adcb_data = adc_sample(1, 0);
    adc_stop_at = stop_at;
  endtask

  // locks the stopped adc clock to core_clk and runs it on. Every block's last edge then comes a
  // quarter period after a falling edge of core_clk, however often the clock is locked again.
  int locked_index = 0;
  real locked_first_rise = 0.0;
  real core_cycle_ns = 0.0;

  task automatic adc_lock(input int stop_at);
    real fall;
    core_low_phase();
    fall = core_fall_ns;
    core_low_phase();
    core_cycle_ns = core_fall_ns - fall;
    adc_period = 2.5 * core_cycle_ns;
    locked_index = adc_index;
    locked_first_rise = core_fall_ns + (adc_index % 2 == 1 ? 2.75 : 2.25) * core_cycle_ns;
    adc_next_rise = locked_first_rise;
    adc_locked = 1;
    adc_stop_at = stop_at;
  endtask

  function automatic real locked_edge_ns(int number);
    return locked_first_rise + real'(number - locked_index - 1) * adc_period;
  endfunction

  task automatic adc_unlock();
    adc_stop_now();
    adc_locked = 0;
    adc_period = ADC_NOMINAL_PERIOD;
  endtask

  // front-end output n is captured at edge 4n + 7 after the time origin
  task automatic wait_block_ready(int block);
    wait (adc_index >= 2048 * (block + 1) + 3 + BLOCK_READY_EDGES);
    #(200.0);
  endtask

  task automatic pulse_epoch();
    epoch_in = 1'b1;
    #(150.0);
    epoch_in = 1'b0;
  endtask

  // polls until no block runs and no posted record write waits
  task automatic wait_idle(input string where, input int polls = 60);
    logic [31:0] status;
    #(2000.0);
    for (int i = 0; i < polls; i++) begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_SEQ_BUSY] && !status[STATUS_REC_BUSY])
        return;
    end
    fail($sformatf("sequencer still busy %s", where));
  endtask

  real meas_ready_rise = 0.0;

  always @(posedge meas_ready)
    meas_ready_rise = $realtime;

  task automatic wait_meas_ready(input string where, input real timeout_ns = 200.0e3);
    real start;
    start = $realtime;
    while (meas_ready !== 1'b1 && $realtime - start < timeout_ns)
      #(100.0);
    if (meas_ready !== 1'b1)
      fail($sformatf("meas_ready never rose %s", where));
  endtask

  // scenario files from the model's vector generator
  int config_count = 0;
  logic [3:0] config_space [LIST_DEPTH];
  logic [15:0] config_address [LIST_DEPTH];
  logic [63:0] config_data [LIST_DEPTH];
  int expected_count = 0;
  logic [3:0] expected_space [LIST_DEPTH];
  logic [15:0] expected_address [LIST_DEPTH];
  logic [63:0] expected_data [LIST_DEPTH];
  logic [31:0] scenario_registers [32];
  string scenario_name;

  function automatic bit comment_line(string line);
    if (line.len() < 2)
      return 1;
    return line.substr(0, 1) == "//";
  endfunction

  task automatic read_adc_file(input string path, input int band, output int count);
    int file;
    int fields;
    string line;
    logic [31:0] value;
    count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (comment_line(line))
        continue;
      fields = $sscanf(line, "%h", value);
      if (fields != 1)
        continue;
      if (count >= VECTOR_DEPTH) begin
        fail($sformatf("%s is longer than the bench's %0d samples", path, VECTOR_DEPTH));
        break;
      end
      if (band == 0)
        vector_a[count] = value[9:0];
      else
        vector_b[count] = value[9:0];
      count = count + 1;
    end
    $fclose(file);
  endtask

  task automatic read_access_file(input string path, input bit expected_list);
    int file;
    int fields;
    int count;
    bit ended;
    string line;
    logic [31:0] space;
    logic [31:0] address;
    logic [63:0] data;
    count = 0;
    ended = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
      return;
    end
    while (!$feof(file) && !ended) begin
      line = "";
      void'($fgets(line, file));
      if (comment_line(line))
        continue;
      fields = $sscanf(line, "%h %h %h", space, address, data);
      if (fields != 3)
        continue;
      if (space[3:0] == SPACE_END) begin
        ended = 1;
        break;
      end
      if (count >= LIST_DEPTH) begin
        fail($sformatf("%s has more than %0d accesses", path, LIST_DEPTH));
        break;
      end
      if (expected_list) begin
        expected_space[count] = space[3:0];
        expected_address[count] = address[15:0];
        expected_data[count] = data;
      end else begin
        config_space[count] = space[3:0];
        config_address[count] = address[15:0];
        config_data[count] = data;
      end
      count = count + 1;
    end
    $fclose(file);
    if (!ended)
      fail($sformatf("%s has no end line", path));
    if (expected_list)
      expected_count = count;
    else
      config_count = count;
  endtask

  task automatic load_scenario(input string name);
    int count_a;
    int count_b;
    string folder;
    scenario_name = name;
    folder = {"tb/vectors/", name, "/"};
    read_adc_file({folder, "adc_a.hex"}, 0, count_a);
    read_adc_file({folder, "adc_b.hex"}, 1, count_b);
    if (count_a != count_b || count_a < 2048)
      fail($sformatf("%s: adc vectors of %0d and %0d samples", name, count_a, count_b));
    vector_length = count_a;
    read_access_file({folder, "config.hex"}, 0);
    read_access_file({folder, "expected.hex"}, 1);
    for (int i = 0; i < 32; i++)
      scenario_registers[i] = 32'd0;
    scenario_registers[REG_INTEG_BLOCKS] = 32'd24;
    scenario_registers[REG_LOOP_GAINS] = LOOP_GAINS_RESET;
    scenario_registers[REG_CODE_NOMINAL] = CODE_NOMINAL_RESET;
    for (int i = 0; i < config_count; i++)
      if (config_space[i] == SPACE_REGISTER && config_address[i] < 32)
        scenario_registers[config_address[i]] = config_data[i][31:0];
    note($sformatf("scenario %s: %0d adc samples, %0d configuration and %0d expected accesses",
                   name, vector_length, config_count, expected_count));
  endtask

  function automatic int scenario_blocks();
    return (vector_length - 3) / 2048;
  endfunction

  task automatic apply_config();
    wait_idle("before the configuration");
    for (int i = 0; i < config_count; i++)
      spi_write(config_space[i], config_address[i], config_data[i]);
    status_expect_clean($sformatf("after the %s configuration", scenario_name));
  endtask

  // the scenario's initial record word, or X when the configuration does not write it
  function automatic logic [63:0] scenario_word(logic [3:0] space, int address);
    for (int i = 0; i < config_count; i++)
      if (config_space[i] == space && int'(config_address[i]) == address)
        return config_data[i];
    return 'x;
  endfunction

  function automatic logic [63:0] expected_word(logic [3:0] space, int address);
    for (int i = 0; i < expected_count; i++)
      if (expected_space[i] == space && int'(expected_address[i]) == address)
        return expected_data[i];
    return 'x;
  endfunction

  function automatic string word_name(logic [3:0] space, logic [15:0] address);
    if (space == SPACE_STATE_A || space == SPACE_STATE_B)
      return $sformatf("band %s channel %0d word %0d", space == SPACE_STATE_A ? "A" : "B",
                       address / 12, address % 12);
    return $sformatf("space %0d address %0d", space, address);
  endfunction

  // every expected word, with the counters relative to their values before the scenario
  task automatic compare_expected(input logic [31:0] block_base, input logic [31:0] overrun_base);
    logic [63:0] value;
    logic [63:0] expected;
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < expected_count; i++) begin
      spi_read(expected_space[i], expected_address[i], value);
      expected = expected_data[i];
      if (expected_space[i] == SPACE_REGISTER && expected_address[i] == REG_BLOCK_COUNT)
        expected = 64'(expected[31:0] + block_base);
      if (expected_space[i] == SPACE_REGISTER && expected_address[i] == REG_OVERRUN_COUNT)
        expected = 64'(expected[31:0] + overrun_base);
      if (value !== expected) begin
        mismatches = mismatches + 1;
        if (mismatches <= 8)
          fail($sformatf("%s: %s read %016h, expected %016h", scenario_name,
                         word_name(expected_space[i], expected_address[i]), value, expected));
      end
    end
    if (mismatches > 8)
      fail($sformatf("%s: %0d expected words differ in all", scenario_name, mismatches));
    note($sformatf("%s: %0d words compared, %0d differ", scenario_name, expected_count, mismatches));
  endtask

  // configuration, time origin and every block of a scenario, then the comparison
  task automatic run_scenario(input string name);
    logic [31:0] block_base;
    logic [31:0] overrun_base;
    load_scenario(name);
    front_end_hold();
    apply_config();
    reg_read(REG_BLOCK_COUNT, block_base);
    reg_read(REG_OVERRUN_COUNT, overrun_base);
    front_end_restart(SOURCE_VECTOR, vector_length);
    wait (adc_index >= vector_length);
    wait_idle(name);
    compare_expected(block_base, overrun_base);
  endtask

  // channels of the design, read from the width of CHANNEL_ENABLE
  int num_channels = 16;

  // tracking model of every channel-band that the bench assigned
  bit assigned [2][MAX_CHANNELS] = '{default: '{default: 1'b0}};
  logic [8:0] assigned_beacon [2][MAX_CHANNELS];
  tracking_state_t assigned_state [2][MAX_CHANNELS];
  logic [31:0] carr_base [2] = '{32'd0, 32'd0};
  logic [31:0] code_nominal = CODE_NOMINAL_RESET;

  // beacon table entries 0 to beacons_written - 1 as the bench wrote them
  int beacons_written = 0;
  logic signed [15:0] beacon_offset [512];
  logic [7:0] beacon_start [512];
  logic [7:0] beacon_end [512];

  function automatic tracking_state_t fresh_state(logic [31:0] carr_freq, logic [8:0] beacon);
    tracking_state_t state;
    logic [63:0] count;
    count = initial_count_word(beacon);
    state = unpack_state({carr_freq, code_nominal}, 64'd0, count);
    return state;
  endfunction

  task automatic model_assign(int band, int channel, logic [8:0] beacon);
    assigned[band][channel] = 1;
    assigned_beacon[band][channel] = beacon;
    assigned_state[band][channel] = fresh_state(assigned_carrier(band == 1, carr_base[band],
                                                                 beacon_offset[beacon]), beacon);
  endtask

  function automatic bit beacon_visible(int beacon, logic [31:0] epoch_count);
    return beacon_start[beacon] <= epoch_count[7:0] && epoch_count[7:0] < beacon_end[beacon];
  endfunction

  // releases and walk after a completed record, over the entries the bench wrote
  task automatic model_schedule(input logic [31:0] epoch_count, output logic [31:0] enables);
    bit held;
    int free;
    for (int channel = 0; channel < num_channels; channel++)
      if (assigned[0][channel] && !beacon_visible(int'(assigned_beacon[0][channel]), epoch_count)) begin
        assigned[0][channel] = 0;
        assigned[1][channel] = 0;
      end
    for (int beacon = 0; beacon < beacons_written; beacon++) begin
      if (!beacon_visible(beacon, epoch_count))
        continue;
      held = 0;
      free = -1;
      for (int channel = num_channels - 1; channel >= 0; channel--) begin
        if (assigned[0][channel] && int'(assigned_beacon[0][channel]) == beacon)
          held = 1;
        if (!assigned[0][channel])
          free = channel;
      end
      if (held)
        continue;
      if (free < 0)
        break;
      model_assign(0, free, 9'(beacon));
      model_assign(1, free, 9'(beacon));
    end
    enables = 32'd0;
    for (int channel = 0; channel < num_channels; channel++)
      enables[channel] = assigned[0][channel];
  endtask

  // CHANNEL_ENABLE keeps a bit for every channel of the design and no more
  task automatic detect_channels();
    logic [31:0] value;
    reg_write(REG_CHANNEL_ENABLE, 32'hFFFF_FFFF);
    reg_read(REG_CHANNEL_ENABLE, value);
    reg_write(REG_CHANNEL_ENABLE, 32'd0);
    num_channels = $countones(value);
    if (value != 32'((64'd1 << num_channels) - 1) || num_channels % 4 != 0 || num_channels < 12 ||
        num_channels > MAX_CHANNELS)
      fail($sformatf("CHANNEL_ENABLE holds %08h after a write of all ones", value));
  endtask

  function automatic logic [31:0] all_channels();
    return 32'((64'd1 << num_channels) - 1);
  endfunction

  function automatic logic [3:0] state_space(int band);
    return band == 0 ? SPACE_STATE_A : SPACE_STATE_B;
  endfunction

  // words 0, 1, 8, 9 and 10 of a record that ran whole passes since its assignment, without a dump
  task automatic check_record_advanced(input int band, input int channel, input int min_passes,
                                       output int passes);
    logic [63:0] word0;
    logic [63:0] word1;
    logic [63:0] word9;
    logic [63:0] word8;
    logic [63:0] word10;
    tracking_state_t expected;
    string what;
    what = $sformatf("band %s channel %0d", band == 0 ? "A" : "B", channel);
    spi_read(state_space(band), 16'(12 * channel + 9), word9);
    passes = int'(word9[7:0]);
    if (passes < min_passes)
      fail($sformatf("%s ran %0d passes since its assignment, at least %0d expected", what, passes,
                     min_passes));
    expected = advance_passes(assigned_state[band][channel], passes);
    spi_read(state_space(band), 16'(12 * channel), word0);
    spi_read(state_space(band), 16'(12 * channel + 1), word1);
    spi_read(state_space(band), 16'(12 * channel + 8), word8);
    spi_read(state_space(band), 16'(12 * channel + 10), word10);
    check64({what, " word 0"}, word0, {expected.carr_freq, expected.code_freq});
    check64({what, " word 1"}, word1, phase_word(expected));
    check64({what, " word 9"}, word9, count_word(expected));
    check64({what, " word 8"}, word8, {expected.carr_freq, 32'd0});
    check64({what, " word 10"}, word10, config_word(assigned_beacon[band][channel], code_nominal));
  endtask

  // measurement record of epoch e, counted from 0 after reset, read with the sequencer idle and the
  // blocks counted from sample 0
  task automatic check_measurement(input int epoch, input logic [31:0] tag_low,
                                   input logic [31:0] tag_high, input int channels_checked,
                                   output logic [31:0] tag);
    logic [63:0] header;
    logic [63:0] word;
    logic [63:0] word9;
    logic [31:0] block_count;
    int base;
    int block;
    int index;
    int passes_before;
    tracking_state_t expected;
    string what;

    base = 128 * (epoch % 2);
    spi_read(SPACE_MEASUREMENT, 16'(base), header);
    tag = header[31:0];
    check32($sformatf("epoch %0d header epoch number", epoch), header[63:32], 32'(epoch));
    if (tag < tag_low || tag > tag_high)
      fail($sformatf("epoch %0d time tag %0d outside %0d to %0d", epoch, tag, tag_low, tag_high));
    reg_read(REG_BLOCK_COUNT, block_count);
    block = int'(tag / 512);
    index = int'(tag % 512);

    for (int band = 0; band < 2; band++) begin
      for (int channel = 0; channel < channels_checked; channel++) begin
        what = $sformatf("epoch %0d band %s channel %0d", epoch, band == 0 ? "A" : "B", channel);
        if (!assigned[band][channel]) begin
          for (int w = 0; w < 3; w++) begin
            spi_read(SPACE_MEASUREMENT, 16'(base + 1 + 3 * (band * num_channels + channel) + w), word);
            check64($sformatf("%s word %0d of a disabled channel", what, w), word, 64'd0);
          end
          continue;
        end
        spi_read(state_space(band), 16'(12 * channel + 9), word9);
        passes_before = int'(word9[7:0]) - (int'(block_count) - block);
        if (passes_before < 0) begin
          fail($sformatf("%s was not running in block %0d", what, block));
          continue;
        end
        expected = advance(advance_passes(assigned_state[band][channel], passes_before), index);
        spi_read(SPACE_MEASUREMENT, 16'(base + 1 + 3 * (band * num_channels + channel)), word);
        check64({what, " phase word"}, word, {expected.cycle_count, expected.carr_phase});
        spi_read(SPACE_MEASUREMENT, 16'(base + 2 + 3 * (band * num_channels + channel)), word);
        check64({what, " code word"}, word, {8'd0, code_state(expected), expected.code_phase});
        spi_read(SPACE_MEASUREMENT, 16'(base + 3 + 3 * (band * num_channels + channel)), word);
        check64({what, " frequency word"}, word, {expected.carr_freq, 1'b1, 22'd0,
                                                 assigned_beacon[band][channel]});
      end
    end
  endtask

  // samples written by an adc edge, output k being written soon after edge 4k + 7
  function automatic int samples_written(int edges);
    return edges < 7 ? 0 : (edges - 7) / 4 + 1;
  endfunction

  task automatic write_beacon(input int beacon, input logic signed [15:0] offset, input logic [7:0] first,
                              input logic [7:0] last);
    if (beacon == beacons_written)
      beacons_written = beacon + 1;
    beacon_offset[beacon] = offset;
    beacon_start[beacon] = first;
    beacon_end[beacon] = last;
    spi_write(SPACE_BEACON, 16'(beacon), {32'd0, offset, first, last});
  endtask

  // noise on both bands, tracking registers, and a beacon table that the scheduler reads
  task automatic tracking_setup(input logic [31:0] integ_blocks);
    carr_base[0] = 32'h0123_4567;
    carr_base[1] = 32'hFEDC_BA98;
    reg_write(REG_FE_FREQ_A, 32'h1555_5555);
    reg_write(REG_FE_FREQ_B, 32'hEAAA_AAAB);
    reg_write(REG_FE_GAIN, 32'h0000_0066);
    reg_write(REG_INTEG_BLOCKS, integ_blocks);
    reg_write(REG_CARR_BASE_A, carr_base[0]);
    reg_write(REG_CARR_BASE_B, carr_base[1]);
    for (int band = 0; band < 2; band++)
      for (int channel = 0; channel < MAX_CHANNELS; channel++)
        assigned[band][channel] = 0;
    beacons_written = 0;
  endtask

  // a beacon for every channel, taken by the scheduler after epoch 0
  task automatic scheduler_traffic(input logic [31:0] integ_blocks);
    logic [31:0] enables;
    front_end_hold();
    tracking_setup(integ_blocks);
    for (int beacon = 0; beacon < num_channels; beacon++)
      write_beacon(beacon, 16'(beacon * 397 - 3000), 8'd0, 8'd255);
    control = control | CONTROL_SCHED_EN;
    reg_write(REG_CONTROL, control);
    front_end_restart(SOURCE_NOISE, 1 << 30, 1);
    wait_meas_ready("after epoch 0");
    reg_write(REG_MEAS_ACK, 32'd1);
    model_schedule(32'd1, enables);
    wait_enables(enables, "after the first assignment");
  endtask

  task automatic wait_enables(input logic [31:0] expected, input string where);
    logic [31:0] enables;
    for (int i = 0; i < 40; i++) begin
      reg_read(REG_CHANNEL_ENABLE, enables);
      if (enables == expected)
        break;
    end
    check32({"CHANNEL_ENABLE ", where}, enables, expected);
  endtask

  // register reset values
  task automatic check_reset_values(input string where, input bit counters_zero);
    reg_expect(REG_ID, ID_VALUE, {"ID ", where});
    reg_expect(REG_CONTROL, 32'd0, {"CONTROL ", where});
    reg_expect(REG_FE_FREQ_A, 32'd0, {"FE_FREQ_A ", where});
    reg_expect(REG_FE_FREQ_B, 32'd0, {"FE_FREQ_B ", where});
    reg_expect(REG_FE_GAIN, 32'd0, {"FE_GAIN ", where});
    reg_expect(REG_INTEG_BLOCKS, 32'd24, {"INTEG_BLOCKS ", where});
    reg_expect(REG_LOOP_GAINS, LOOP_GAINS_RESET, {"LOOP_GAINS ", where});
    reg_expect(REG_CODE_NOMINAL, CODE_NOMINAL_RESET, {"CODE_NOMINAL ", where});
    reg_expect(REG_CARR_BASE_A, 32'd0, {"CARR_BASE_A ", where});
    reg_expect(REG_CARR_BASE_B, 32'd0, {"CARR_BASE_B ", where});
    reg_expect(REG_CHANNEL_ENABLE, 32'd0, {"CHANNEL_ENABLE ", where});
    reg_expect(REG_EPOCH_COUNT, 32'd0, {"EPOCH_COUNT ", where});
    reg_expect(REG_LOOP_CYCLES_MAX, 32'd0, {"LOOP_CYCLES_MAX ", where});
    if (counters_zero) begin
      reg_expect(REG_STATUS, 32'd0, {"STATUS ", where});
      reg_expect(REG_BLOCK_COUNT, 32'd0, {"BLOCK_COUNT ", where});
      reg_expect(REG_BLOCK_CYCLES_MAX, 32'd0, {"BLOCK_CYCLES_MAX ", where});
      reg_expect(REG_OVERRUN_COUNT, 32'd0, {"OVERRUN_COUNT ", where});
      reg_expect(REG_SAMPLE_COUNT, 32'd0, {"SAMPLE_COUNT ", where});
    end
    if (meas_ready !== 1'b0 || bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("meas_ready %b bist_done %b bist_fail %b %s", meas_ready, bist_done, bist_fail, where));
  endtask

  // reset and channel count, then the run that the including bench names
  initial begin
    string period;
    if ($value$plusargs("test=%s", test_name))
      note("start");
    if ($value$plusargs("period_ns=%s", period))
      core_period = period.atoreal();
    #(100.0);
    chip_reset();
    detect_channels();
    started = 1;
    if (!known_test(test_name)) begin
      fail($sformatf("no test named %s", test_name));
      finish_run();
    end
  end
