module mbist_collar #(
    parameter int ADDRESS_BITS = 9,
    parameter int DATA_BITS    = 16
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    test_mode,
    input  logic                    run,
    output logic                    done,
    output logic                    fail,

    output logic                    bist_enable,
    output logic                    bist_select,
    output logic                    bist_write,
    output logic [ADDRESS_BITS-1:0] bist_address,
    output logic [DATA_BITS-1:0]    bist_write_data,
    input  logic [DATA_BITS-1:0]    bist_read_data
);

    localparam logic [ADDRESS_BITS-1:0] LAST_ADDRESS = '1;
    localparam logic [2:0]              LAST_ELEMENT = 3'd5;

    // run from the controller, registered here; the gate stays open for one edge after run falls,
    // so that every register below clears before the clock stops
    logic run_q;
    logic run_last;
    logic gated_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_q <= 1'b0;
            run_last <= 1'b0;
        end else begin
            run_q <= run;
            run_last <= run_q;
        end
    end

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (run_q | run_last),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    // march c-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
    logic                    started;
    logic                    running;
    logic [2:0]              element;
    logic [ADDRESS_BITS-1:0] address;
    logic                    second_op;
    logic [2:0]              drain;
    logic                    down;
    logic                    two_ops;
    logic                    last_address;
    logic                    element_end;
    logic                    op_write;
    logic                    op_value;

    assign down = (element == 3'd3) || (element == 3'd4);
    assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
    assign last_address = down ? (address == '0) : (address == LAST_ADDRESS);
    assign element_end = last_address && (second_op || !two_ops);
    assign op_write = (element == 3'd0) || second_op;

    // read value of the element, or the value written by its second operation
    always_comb begin
        case (element)
            3'd1:    op_value = second_op;
            3'd2:    op_value = !second_op;
            3'd3:    op_value = second_op;
            3'd4:    op_value = !second_op;
            default: op_value = 1'b0;
        endcase
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
            running <= 1'b0;
            element <= '0;
            address <= '0;
            second_op <= 1'b0;
            drain <= '0;
            done <= 1'b0;
        end else if (!run_q) begin
            started <= 1'b0;
            running <= 1'b0;
            element <= '0;
            address <= '0;
            second_op <= 1'b0;
            drain <= '0;
            done <= 1'b0;
        end else if (!started) begin
            started <= 1'b1;
            running <= 1'b1;
        end else if (running) begin
            if (two_ops && !second_op) begin
                second_op <= 1'b1;
            end else begin
                second_op <= 1'b0;
                if (element_end) begin
                    if (element == LAST_ELEMENT) begin
                        running <= 1'b0;
                    end else begin
                        element <= element + 3'd1;
                        if ((element == 3'd2) || (element == 3'd3)) begin
                            address <= LAST_ADDRESS;
                        end else begin
                            address <= '0;
                        end
                    end
                end else if (down) begin
                    address <= address - 1'b1;
                end else begin
                    address <= address + 1'b1;
                end
            end
        end else if (!done) begin
            // results settle five cycles after the last read
            drain <= drain + 3'd1;
            if (drain == 3'd6) begin
                done <= 1'b1;
            end
        end
    end

    // macro port registers
    logic write_value;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable <= 1'b0;
            bist_select <= 1'b0;
            bist_write <= 1'b0;
            bist_address <= '0;
            write_value <= 1'b0;
        end else if (!run_q) begin
            bist_enable <= 1'b0;
            bist_select <= 1'b0;
            bist_write <= 1'b0;
            bist_address <= '0;
            write_value <= 1'b0;
        end else begin
            bist_enable <= 1'b1;
            bist_select <= running;
            bist_write <= op_write;
            bist_address <= address;
            write_value <= op_value;
        end
    end

    assign bist_write_data = {DATA_BITS{write_value}};

    // read check, two cycles behind the port registers
    logic [2:0]           check;
    logic [2:0]           expect_value;
    logic [DATA_BITS-1:0] capture;
    logic                 mismatch;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            check <= '0;
            expect_value <= '0;
        end else if (!run_q) begin
            check <= '0;
            expect_value <= '0;
        end else begin
            check <= {check[1:0], running & ~op_write};
            expect_value <= {expect_value[1:0], op_value};
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture <= '0;
        end else begin
            capture <= bist_read_data;
        end
    end

    assign mismatch = capture != {DATA_BITS{expect_value[2]}};

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (!run_q) begin
            fail <= 1'b0;
        end else if (check[2] && mismatch) begin
            fail <= 1'b1;
        end
    end

endmodule
