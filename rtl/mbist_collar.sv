module mbist_collar #(
    parameter int ADDRESS_BITS = 9,
    parameter int DATA_BITS    = 16
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    active,
    input  logic                    clear,
    input  logic                    op_valid,
    input  logic                    op_write,
    input  logic [8:0]              op_address,
    input  logic                    op_value,
    output logic                    fail,

    output logic                    bist_enable,
    output logic                    bist_select,
    output logic                    bist_write,
    output logic [ADDRESS_BITS-1:0] bist_address,
    output logic [DATA_BITS-1:0]    bist_write_data,
    input  logic [DATA_BITS-1:0]    bist_read_data
);

    // shallower macros skip the upper addresses of the common sweep
    logic in_range;
    logic write_value;

    generate
        if (ADDRESS_BITS < 9) begin : g_partial
            assign in_range = op_address[8:ADDRESS_BITS] == '0;
        end else begin : g_full
            assign in_range = 1'b1;
        end
    endgenerate

    // macro port registers; every collar keeps its own copy (keep), so that flat synthesis does not
    // merge the collars' equal registers into one that drives all eight macros across the core
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable <= 1'b0;
            bist_select <= 1'b0;
            bist_write <= 1'b0;
            bist_address <= '0;
            write_value <= 1'b0;
        end else begin
            bist_enable <= active;
            bist_select <= op_valid & in_range;
            bist_write <= op_write;
            bist_address <= op_address[ADDRESS_BITS-1:0];
            write_value <= op_value;
        end
    end

    assign bist_write_data = {DATA_BITS{write_value}};

    // read check, two cycles behind the port registers; kept per collar like the port registers, so
    // that the expected value is compared beside the macro's read pins
    logic [2:0]           check;
    logic [2:0]           expect_value;
    logic [DATA_BITS-1:0] capture;
    logic                 mismatch;

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check <= '0;
            expect_value <= '0;
            capture <= '0;
        end else begin
            check <= {check[1:0], op_valid & in_range & ~op_write};
            expect_value <= {expect_value[1:0], op_value};
            capture <= bist_read_data;
        end
    end

    assign mismatch = capture != {DATA_BITS{expect_value[2]}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (clear) begin
            fail <= 1'b0;
        end else if (check[2] && mismatch) begin
            fail <= 1'b1;
        end
    end

endmodule
