// these replace the kit's thin macro shells and keep its behavioural core, and only the macro whose
// instance path holds +stuck_macro reads its stuck bit
module sram_stuck_bit #(
    parameter DATA_BITS = 16,
    parameter ADDRESS_BITS = 9
) (
    input A_CLK,
    input A_MEN,
    input A_WEN,
    input A_REN,
    input [ADDRESS_BITS-1:0] A_ADDR,
    input [DATA_BITS-1:0] A_DIN,
    input A_DLY,
    output [DATA_BITS-1:0] A_DOUT,
    input [DATA_BITS-1:0] A_BM,
    input A_BIST_CLK,
    input A_BIST_EN,
    input A_BIST_MEN,
    input A_BIST_WEN,
    input A_BIST_REN,
    input [ADDRESS_BITS-1:0] A_BIST_ADDR,
    input [DATA_BITS-1:0] A_BIST_DIN,
    input [DATA_BITS-1:0] A_BIST_BM
);

  wire [DATA_BITS-1:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(DATA_BITS),
    .P_ADDR_WIDTH(ADDRESS_BITS)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(core_dout),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  reg armed = 1'b0;
  reg [ADDRESS_BITS-1:0] stuck_word = 0;
  reg [DATA_BITS-1:0] stuck_mask = 0;
  reg stuck_value = 1'b0;
  string path;
  string part;
  integer word;
  integer bit_index;
  integer value;

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", part)) begin
      for (int index = 0; index + part.len() <= path.len(); index++)
        if (path.substr(index, index + part.len() - 1) == part)
          armed = 1'b1;
    end
    if (armed) begin
      if (!$value$plusargs("stuck_word=%d", word))
        word = 0;
      if (!$value$plusargs("stuck_bit=%d", bit_index))
        bit_index = 0;
      if (!$value$plusargs("stuck_value=%d", value))
        value = 1;
      stuck_word = word;
      stuck_mask = 1 << bit_index;
      stuck_value = value;
      $display("STUCK %s word %0d bit %0d at %0d", path, word, bit_index, value);
    end
  end

  // the core's own port select, to know which word the output register holds
  wire clock_selected = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire enable_selected = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire read_selected = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [ADDRESS_BITS-1:0] address_selected = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  reg holds_stuck_word = 1'b0;

  always @(posedge clock_selected)
    if (enable_selected && read_selected)
      holds_stuck_word <= armed && address_selected == stuck_word;

  assign A_DOUT = holds_stuck_word ? (core_dout & ~stuck_mask) | ({DATA_BITS{stuck_value}} & stuck_mask) : core_dout;
endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
    A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN;
  input [7:0] A_ADDR, A_BIST_ADDR;
  input [63:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM;
  output [63:0] A_DOUT;

  sram_stuck_bit #(.DATA_BITS(64), .ADDRESS_BITS(8)) model (.*);
endmodule

module RM_IHPSG13_1P_512x16_c2_bm_bist (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
    A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN;
  input [8:0] A_ADDR, A_BIST_ADDR;
  input [15:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM;
  output [15:0] A_DOUT;

  sram_stuck_bit #(.DATA_BITS(16), .ADDRESS_BITS(9)) model (.*);
endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
    A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN;
  input [8:0] A_ADDR, A_BIST_ADDR;
  input [31:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM;
  output [31:0] A_DOUT;

  sram_stuck_bit #(.DATA_BITS(32), .ADDRESS_BITS(9)) model (.*);
endmodule
