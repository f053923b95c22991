`timescale 1ns / 1ps

module netlist_bist_tb;
  localparam real CORE_HIGH = 4.166;
  localparam real CORE_LOW = 4.167;
  localparam real ADC_HIGH = 10.416;
  localparam real ADC_LOW = 10.417;
  localparam real SCLK_HALF = 50.0;
  localparam real MOSI_DELAY = 10.0;
  localparam real CS_HIGH = 100.0;

  localparam logic [15:0] REG_CONTROL = 16'h01;
  localparam logic [15:0] REG_STATUS = 16'h02;
  localparam logic [31:0] CONTROL_TRACK_RESET = 32'h2;

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic bist_en = 1'b0;
  wire spi_miso;
  wire meas_ready;
  wire bist_done;
  wire bist_fail;
  wire [5:0] scan_out;

  doris_chip dut (
    .adc_clk   (adc_clk),
    .adca_data (10'd0),
    .adcb_data (10'd0),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .epoch_in  (1'b0),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .bist_en   (bist_en),
    .scan_in   (6'd0),
    .spi_miso  (spi_miso),
    .meas_ready(meas_ready),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .scan_out  (scan_out)
  );

  // func clocks, as in the bist mode
  always begin
    #CORE_LOW core_clk = 1'b1;
    #CORE_HIGH core_clk = 1'b0;
  end

  always begin
    #ADC_LOW adc_clk = 1'b1;
    #ADC_HIGH adc_clk = 1'b0;
  end

  int cycle = 0;
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // first cycle at which each result pin leaves 0, from the start of BIST on
  bit watching = 1'b0;
  int done_cycle = -1;
  int fail_cycle = -1;
  always @(bist_done or watching)
    if (watching && bist_done === 1'b1 && done_cycle < 0)
      done_cycle = cycle;
  always @(bist_fail or watching)
    if (watching && bist_fail !== 1'b0 && fail_cycle < 0)
      fail_cycle = cycle;

  // mode 0, most significant bit first, MISO sampled on the rising edge
  task automatic spi_frame(input logic [63:0] bits, input int count, output logic [63:0] received);
    received = '0;
    spi_cs_n = 1'b0;
    for (int index = 63; index > 63 - count; index--) begin
      #MOSI_DELAY spi_mosi = bits[index];
      #(SCLK_HALF - MOSI_DELAY) spi_sclk = 1'b1;
      received = {received[62:0], spi_miso};
      #SCLK_HALF spi_sclk = 1'b0;
    end
    #SCLK_HALF spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #CS_HIGH;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] received;
    spi_frame({8'h00, address, data, 8'h00}, 56, received);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] received;
    spi_frame({8'h80, address, 40'd0}, 64, received);
    data = received[31:0];
  endtask

  int timeout_cycles;
  int start_cycle;
  logic [31:0] status;

  initial begin
    if (!$value$plusargs("timeout_cycles=%d", timeout_cycles))
      timeout_cycles = 20480;

    // chip reset, released between core edges
    repeat (10) @(posedge core_clk);
    #2.0 rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0 || meas_ready !== 1'b0)
      $display("BIST ERROR after reset bist_done %b bist_fail %b meas_ready %b", bist_done, bist_fail, meas_ready);

    // the functional units stay in reset while the memories are under test
    register_write(REG_CONTROL, CONTROL_TRACK_RESET);
    repeat (10) @(posedge core_clk);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      $display("BIST ERROR before start bist_done %b bist_fail %b", bist_done, bist_fail);

    @(negedge core_clk);
    bist_en = 1'b1;
    start_cycle = cycle;
    watching = 1'b1;
    $display("BIST START cycle %0d", start_cycle);
    while (done_cycle < 0 && cycle - start_cycle < timeout_cycles)
      @(posedge core_clk);
    if (done_cycle < 0) begin
      $display("BIST TIMEOUT bist_done still %b after %0d cycles", bist_done, timeout_cycles);
      $finish;
    end

    // bist_fail is read a few cycles after bist_done, where a late compare would show
    repeat (8) @(posedge core_clk);
    $display("BIST DONE cycles %0d bist_fail %b first_fail %0d", done_cycle - start_cycle, bist_fail,
             fail_cycle < 0 ? -1 : fail_cycle - start_cycle);
    register_read(REG_STATUS, status);
    $display("BIST STATUS %08h", status);

    @(negedge core_clk);
    bist_en = 1'b0;
    watching = 1'b0;
    repeat (10) @(posedge core_clk);
    $display("BIST CLEARED bist_done %b", bist_done);
    $display("BIST END");
    $finish;
  end
endmodule
