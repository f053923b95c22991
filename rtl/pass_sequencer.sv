module pass_sequencer #(
    parameter int NUM_LANES = 4,
    parameter int NUM_CHANNELS = 4 * NUM_LANES
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    input  logic                    block_ready,
    input  logic                    block_bank,
    input  logic [22:0]             block_number,

    output logic                    read_enable,
    output logic                    read_band,
    output logic                    read_bank,
    output logic [8:0]              read_index,
    output logic                    seq_bank_busy,
    output logic                    seq_bank,

    output logic                    lane_swap,
    output logic                    lane_transfer_start,
    output logic [NUM_LANES-1:0]    lane_load_enable,
    output logic                    lane_load_band,
    output logic [1:0]              lane_load_slot,
    input  logic [NUM_LANES-1:0]    lane_transfer_idle,
    input  logic                    loop_busy,

    input  logic [NUM_CHANNELS-1:0] enable_set,
    input  logic [NUM_CHANNELS-1:0] enable_clear,
    input  logic                    enable_write,
    input  logic [NUM_CHANNELS-1:0] enable_write_data,
    output logic [NUM_CHANNELS-1:0] channel_enable,

    output logic [7:0]              window_open,
    output logic                    seq_busy,
    output logic                    block_start,
    output logic [22:0]             block_start_number,
    output logic                    pass_end,
    output logic [2:0]              pass_end_index,
    output logic                    block_end,
    input  logic                    block_cycles_clear,
    output logic [15:0]             block_cycles_max
);

    // the last read of a pass completes the lane sums eleven edges after it leaves here (five in
    // the sample buffer, six in the lane), and each lane registers the swap once more, so the
    // swap leaves here ten edges after the last read
    localparam logic [3:0] DRAIN_CYCLES = 4'd8;

    // lanes and the loop update show new work a few cycles after a transfer start or a
    // dump store, so idle must hold this long before a boundary is taken
    localparam logic [2:0] SETTLE_CYCLES = 3'd4;

    typedef enum logic [2:0] {
        IDLE,
        PROLOGUE,
        PASS,
        GAP,
        EPILOGUE
    } sequence_state_t;

    sequence_state_t state;

    logic [2:0]  pass;
    logic        current_bank;
    logic        pending;
    logic        pending_bank;
    logic [22:0] pending_number;
    logic [3:0]  gap_count;
    logic [2:0]  settle_count;
    logic [15:0] pending_cycles;
    logic [15:0] block_cycles;
    logic        swap_ends_pass;
    logic        boundary_end;
    logic [2:0]  boundary_index;

    logic        lanes_settled;
    logic        boundary_ready;
    logic        epilogue_done;
    logic [2:0]  next_pass;
    logic [2:0]  load_pass;
    logic        load_exists;
    logic [2:0]  window_distance [8];
    logic [7:0]  window_state;

    // channel enables
    logic enable_change;
    logic channel_enable_clk;

    assign enable_change = enable_write || (|enable_set) || (|enable_clear);

    // the new gates stay open in reset, so that a reset held from power-up, with no clock
    // edge behind a closed gate, still reaches their registers in simulation
    clock_gate u_channel_enable_gate (
        .clk         (clk),
        .enable      (enable_change || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (channel_enable_clk)
    );

    always_ff @(posedge channel_enable_clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_enable <= '0;
        end else begin
            channel_enable <= ((enable_write ? enable_write_data : channel_enable) | enable_set) & ~enable_clear;
        end
    end

    // lanes idle for a few cycles after their last transfer began
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= 3'd0;
        end else if (lane_transfer_start || !(&lane_transfer_idle)) begin
            settle_count <= 3'd0;
        end else if (settle_count != SETTLE_CYCLES) begin
            settle_count <= settle_count + 3'd1;
        end
    end

    assign lanes_settled = (settle_count == SETTLE_CYCLES) && !lane_transfer_start;
    assign boundary_ready = (gap_count >= DRAIN_CYCLES) && lanes_settled && !loop_busy;
    assign epilogue_done = lanes_settled && !loop_busy;
    assign next_pass = pass + 3'd1;

    // the record loaded at a boundary serves the pass after next
    assign load_pass = (state == PROLOGUE) ? 3'd1 : pass + 3'd2;
    assign load_exists = (state == IDLE) || (state == PROLOGUE) || (pass < 3'd6);

    // block arrival while a block runs
    logic block_take;
    logic pending_count;

    assign block_take = (state == IDLE) && pending;
    assign pending_count = pending && (state != IDLE) && (pending_cycles != 16'hFFFE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else begin
            if (block_ready) begin
                pending <= 1'b1;
            end else if (block_take) begin
                pending <= 1'b0;
            end
        end
    end

    // on the free-running clock: these registers lie on both sides of the measurement SRAM, and a
    // gated subtree had to reach round it (see the specification's core power section)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_bank <= 1'b0;
            pending_number <= 23'd0;
        end else if (block_ready) begin
            pending_bank <= block_bank;
            pending_number <= block_number;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_cycles <= 16'd0;
        end else if (block_ready) begin
            pending_cycles <= 16'd1;
        end else if (pending_count) begin
            pending_cycles <= pending_cycles + 16'd1;
        end
    end

    // number and bank of the block taken
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_bank <= 1'b0;
            block_start_number <= 23'd0;
        end else if (block_take) begin
            current_bank <= pending_bank;
            block_start_number <= pending_number;
        end
    end

    // block schedule
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            pass <= 3'd0;
            read_enable <= 1'b0;
            read_index <= 9'd0;
            gap_count <= 4'd0;
            lane_swap <= 1'b0;
            lane_transfer_start <= 1'b0;
            lane_load_enable <= '0;
            lane_load_band <= 1'b0;
            lane_load_slot <= 2'd0;
            swap_ends_pass <= 1'b0;
            block_start <= 1'b0;
            block_end <= 1'b0;
            block_cycles <= 16'd0;
        end else begin
            lane_swap <= 1'b0;
            lane_transfer_start <= 1'b0;
            block_start <= 1'b0;
            block_end <= 1'b0;
            if ((state != IDLE) && (block_cycles != 16'hFFFE)) begin
                block_cycles <= block_cycles + 16'd1;
            end

            case (state)
                IDLE: begin
                    if (pending) begin
                        state <= PROLOGUE;
                        pass <= 3'd0;
                        block_start <= 1'b1;
                        block_cycles <= pending_cycles + 16'd1;
                        lane_transfer_start <= 1'b1;
                        lane_load_band <= 1'b0;
                        lane_load_slot <= 2'd0;
                        for (int l = 0; l < NUM_LANES; l++) begin
                            lane_load_enable[l] <= channel_enable[4 * l];
                        end
                    end
                end

                PROLOGUE: begin
                    if (lanes_settled) begin
                        state <= PASS;
                        read_enable <= 1'b1;
                        read_index <= 9'd0;
                        lane_swap <= 1'b1;
                        swap_ends_pass <= 1'b0;
                        lane_transfer_start <= 1'b1;
                        lane_load_band <= load_pass[2];
                        lane_load_slot <= load_pass[1:0];
                        for (int l = 0; l < NUM_LANES; l++) begin
                            lane_load_enable[l] <= channel_enable[4 * l + int'(load_pass[1:0])];
                        end
                    end
                end

                PASS: begin
                    read_index <= read_index + 9'd1;
                    if (read_index == 9'd511) begin
                        state <= GAP;
                        read_enable <= 1'b0;
                        gap_count <= 4'd0;
                    end
                end

                GAP: begin
                    if (gap_count != 4'hF) begin
                        gap_count <= gap_count + 4'd1;
                    end
                    if (boundary_ready) begin
                        lane_swap <= 1'b1;
                        swap_ends_pass <= 1'b1;
                        lane_transfer_start <= 1'b1;
                        lane_load_band <= load_pass[2];
                        lane_load_slot <= load_pass[1:0];
                        for (int l = 0; l < NUM_LANES; l++) begin
                            lane_load_enable[l] <= load_exists && channel_enable[4 * l + int'(load_pass[1:0])];
                        end
                        if (pass == 3'd7) begin
                            state <= EPILOGUE;
                        end else begin
                            state <= PASS;
                            pass <= next_pass;
                            read_enable <= 1'b1;
                            read_index <= 9'd0;
                        end
                    end
                end

                EPILOGUE: begin
                    if (epilogue_done) begin
                        state <= IDLE;
                        block_end <= 1'b1;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // pass end comes two cycles after the swap, when the lanes hold their snapshots
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            boundary_end <= 1'b0;
            boundary_index <= 3'd0;
            pass_end <= 1'b0;
            pass_end_index <= 3'd0;
        end else begin
            boundary_end <= lane_swap && swap_ends_pass;
            if (lane_swap && swap_ends_pass) begin
                boundary_index <= (state == EPILOGUE) ? 3'd7 : pass - 3'd1;
            end
            pass_end <= boundary_end;
            if (boundary_end) begin
                pass_end_index <= boundary_index;
            end
        end
    end

    // worst block since the last clear
    logic cycles_max_load;
    logic cycles_max_clk;

    assign cycles_max_load = block_cycles_clear || ((state == EPILOGUE) && epilogue_done && (block_cycles >= block_cycles_max));

    clock_gate u_cycles_max_gate (
        .clk         (clk),
        .enable      (cycles_max_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (cycles_max_clk)
    );

    always_ff @(posedge cycles_max_clk or negedge rst_n) begin
        if (!rst_n) begin
            block_cycles_max <= 16'd0;
        end else if (block_cycles_clear) begin
            block_cycles_max <= 16'd0;
        end else begin
            block_cycles_max <= block_cycles + 16'd1;
        end
    end

    assign read_band = pass[2];
    assign read_bank = current_bank;
    assign seq_busy = (state != IDLE) || pending;
    assign seq_bank_busy = (state == PROLOGUE) || (state == PASS) || (state == GAP) || pending;
    assign seq_bank = ((state == PROLOGUE) || (state == PASS) || (state == GAP)) ? current_bank : pending_bank;

    // record write windows, open from pass q + 2 to pass q + 6 for the record of pass q
    always_comb begin
        for (int q = 0; q < 8; q++) begin
            window_distance[q] = pass - 3'(q);
            case (state)
                IDLE: window_state[q] = 1'b1;
                PASS: window_state[q] = (window_distance[q] >= 3'd2) && (window_distance[q] <= 3'd6);
                GAP: window_state[q] = (window_distance[q] >= 3'd2) && (window_distance[q] <= 3'd6);
                EPILOGUE: window_state[q] = (q >= 2) && (q <= 5);
                default: window_state[q] = 1'b0;
            endcase
        end
    end

    // registered for timing, so a window closes one cycle into its pass; a write granted in
    // that cycle still reaches the memory ahead of the lane's load of the record, which
    // starts at least three cycles after the boundary
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_open <= 8'hFF;
        end else begin
            window_open <= window_state;
        end
    end

endmodule
