module sample_buffer #(
    parameter int NUM_LANES = 4
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    fe_rst_n,
    input  logic                    scan_en,
    input  logic                    bist_active,

    input  logic                    fifo_a_valid,
    input  logic [15:0]             fifo_a_data,
    input  logic                    fifo_b_valid,
    input  logic [15:0]             fifo_b_data,
    output logic                    fifo_a_pop,
    output logic                    fifo_b_pop,

    input  logic                    read_enable,
    input  logic                    read_band,
    input  logic                    read_bank,
    input  logic [8:0]              read_index,
    input  logic                    seq_bank_busy,
    input  logic                    seq_bank,

    output logic                    block_ready,
    output logic                    block_bank,
    output logic [22:0]             block_number,
    output logic [31:0]             sample_count,
    output logic [31:0]             block_count,
    output logic [31:0]             overrun_count,
    output logic                    overrun_pulse,

    output logic [NUM_LANES-1:0]    lane_sample_valid,
    output logic [NUM_LANES*9-1:0]  lane_sample_index,
    output logic [NUM_LANES*16-1:0] lane_sample_data,

    input  logic                    bist_a0_enable,
    input  logic                    bist_a0_select,
    input  logic                    bist_a0_write,
    input  logic [8:0]              bist_a0_address,
    input  logic [15:0]             bist_a0_write_data,
    output logic [15:0]             bist_a0_read_data,
    input  logic                    bist_a1_enable,
    input  logic                    bist_a1_select,
    input  logic                    bist_a1_write,
    input  logic [8:0]              bist_a1_address,
    input  logic [15:0]             bist_a1_write_data,
    output logic [15:0]             bist_a1_read_data,
    input  logic                    bist_b0_enable,
    input  logic                    bist_b0_select,
    input  logic                    bist_b0_write,
    input  logic [8:0]              bist_b0_address,
    input  logic [15:0]             bist_b0_write_data,
    output logic [15:0]             bist_b0_read_data,
    input  logic                    bist_b1_enable,
    input  logic                    bist_b1_select,
    input  logic                    bist_b1_write,
    input  logic [8:0]              bist_b1_address,
    input  logic [15:0]             bist_b1_write_data,
    output logic [15:0]             bist_b1_read_data
);

    localparam int NUM_PAIRS = (NUM_LANES + 1) / 2;

    // block writer
    logic        write_strobe;
    logic        write_bank;
    logic [8:0]  write_address;
    logic        address_last;
    logic [22:0] block_first_number;
    logic        block_full;

    // macro input registers, a0, a1, b0, b1 in that order
    logic [3:0]  memory_enable;
    logic [3:0]  memory_write;
    logic [8:0]  memory_address [4];
    logic [15:0] memory_write_data_a;
    logic [15:0] memory_write_data_b;
    logic [15:0] memory_read_data [4];

    logic [3:0]  write_select;
    logic [3:0]  read_select;

    // read pipeline
    logic        issue_valid;
    logic [1:0]  issue_macro;
    logic [8:0]  issue_index;
    logic        access_valid;
    logic [1:0]  access_macro;
    logic [8:0]  access_index;
    logic        capture_valid;
    logic [1:0]  capture_macro;
    logic [8:0]  capture_index;
    logic [15:0] capture_data [4];
    logic        select_valid;
    logic [8:0]  select_index;
    logic [15:0] select_data;
    logic [NUM_PAIRS-1:0] pair_valid;
    logic [8:0]  pair_index [NUM_PAIRS];
    logic [15:0] pair_data [NUM_PAIRS];

    // a sample pair is taken when both bands have one. While bist runs the pair is counted and its
    // address passed, but not written, so that time tags stay on the front ends' samples
    assign fifo_a_pop = fifo_a_valid && fifo_b_valid;
    assign fifo_b_pop = fifo_a_valid && fifo_b_valid;
    assign write_strobe = fifo_a_valid && fifo_b_valid;
    assign block_full = write_strobe && address_last;

    // front-end reset restarts the block but keeps the bank
    always_ff @(posedge clk or negedge fe_rst_n) begin
        if (!fe_rst_n) begin
            write_address <= 9'd0;
            address_last <= 1'b0;
        end else if (write_strobe) begin
            write_address <= write_address + 9'd1;
            address_last <= (write_address == 9'd510);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= 32'd0;
        end else if (write_strobe) begin
            sample_count <= sample_count + 32'd1;
        end
    end

    logic block_first;

    assign block_first = write_strobe && (write_address == 9'd0);

    // block_first_number and the hand-over registers keep the free-running clock: they lie on both
    // sides of the measurement SRAM, and a gated subtree had to reach round it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_first_number <= 23'd0;
        end else if (block_first) begin
            block_first_number <= sample_count[31:9];
        end
    end

    // hand-over of a full block, or overrun
    logic hand_over;
    logic block_count_clk;
    logic overrun_count_clk;

    assign hand_over = block_full && !seq_bank_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_ready <= 1'b0;
            overrun_pulse <= 1'b0;
        end else begin
            block_ready <= hand_over;
            overrun_pulse <= block_full && seq_bank_busy;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bank <= 1'b0;
            block_bank <= 1'b0;
            block_number <= 23'd0;
        end else if (hand_over) begin
            write_bank <= !write_bank;
            block_bank <= write_bank;
            block_number <= block_first_number;
        end
    end

    // the counters follow the registered pulses one cycle later; the gates stay open in reset, so
    // that a reset held from power-up, with no clock edge behind a closed gate, still reaches their
    // registers in simulation
    clock_gate u_block_count_gate (
        .clk         (clk),
        .enable      (block_ready || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (block_count_clk)
    );

    always_ff @(posedge block_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            block_count <= 32'd0;
        end else begin
            block_count <= block_count + 32'd1;
        end
    end

    clock_gate u_overrun_count_gate (
        .clk         (clk),
        .enable      (overrun_pulse || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (overrun_count_clk)
    );

    always_ff @(posedge overrun_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_count <= 32'd0;
        end else begin
            overrun_count <= overrun_count + 32'd1;
        end
    end

    // the writer fills one bank while the sequencer reads the other
    always_comb begin
        for (int m = 0; m < 4; m++) begin
            write_select[m] = write_strobe && !bist_active && (write_bank == m[0]);
            read_select[m] = read_enable && (read_band == m[1]) && (read_bank == m[0]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable <= 4'd0;
            memory_write <= 4'd0;
            for (int m = 0; m < 4; m++) begin
                memory_address[m] <= 9'd0;
            end
        end else begin
            for (int m = 0; m < 4; m++) begin
                memory_enable[m] <= write_select[m] || read_select[m];
                memory_write[m] <= write_select[m];
                if (write_select[m]) begin
                    memory_address[m] <= write_address;
                end else if (read_select[m]) begin
                    memory_address[m] <= read_index;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_write_data_a <= 16'd0;
            memory_write_data_b <= 16'd0;
        end else if (write_strobe) begin
            memory_write_data_a <= fifo_a_data;
            memory_write_data_b <= fifo_b_data;
        end
    end

    sram_512x16 u_sbuf_a0 (
        .clk             (clk),
        .enable          (memory_enable[0]),
        .write           (memory_write[0]),
        .address         (memory_address[0]),
        .write_data      (memory_write_data_a),
        .read_data       (memory_read_data[0]),
        .bist_enable     (bist_a0_enable),
        .bist_select     (bist_a0_select),
        .bist_write      (bist_a0_write),
        .bist_address    (bist_a0_address),
        .bist_write_data (bist_a0_write_data)
    );

    sram_512x16 u_sbuf_a1 (
        .clk             (clk),
        .enable          (memory_enable[1]),
        .write           (memory_write[1]),
        .address         (memory_address[1]),
        .write_data      (memory_write_data_a),
        .read_data       (memory_read_data[1]),
        .bist_enable     (bist_a1_enable),
        .bist_select     (bist_a1_select),
        .bist_write      (bist_a1_write),
        .bist_address    (bist_a1_address),
        .bist_write_data (bist_a1_write_data)
    );

    sram_512x16 u_sbuf_b0 (
        .clk             (clk),
        .enable          (memory_enable[2]),
        .write           (memory_write[2]),
        .address         (memory_address[2]),
        .write_data      (memory_write_data_b),
        .read_data       (memory_read_data[2]),
        .bist_enable     (bist_b0_enable),
        .bist_select     (bist_b0_select),
        .bist_write      (bist_b0_write),
        .bist_address    (bist_b0_address),
        .bist_write_data (bist_b0_write_data)
    );

    sram_512x16 u_sbuf_b1 (
        .clk             (clk),
        .enable          (memory_enable[3]),
        .write           (memory_write[3]),
        .address         (memory_address[3]),
        .write_data      (memory_write_data_b),
        .read_data       (memory_read_data[3]),
        .bist_enable     (bist_b1_enable),
        .bist_select     (bist_b1_select),
        .bist_write      (bist_b1_write),
        .bist_address    (bist_b1_address),
        .bist_write_data (bist_b1_write_data)
    );

    assign bist_a0_read_data = memory_read_data[0];
    assign bist_a1_read_data = memory_read_data[1];
    assign bist_b0_read_data = memory_read_data[2];
    assign bist_b1_read_data = memory_read_data[3];

    // read tag, macro access, capture at the pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_macro <= 2'd0;
            issue_index <= 9'd0;
            access_valid <= 1'b0;
            access_macro <= 2'd0;
            access_index <= 9'd0;
            capture_valid <= 1'b0;
            capture_macro <= 2'd0;
            capture_index <= 9'd0;
        end else begin
            issue_valid <= read_enable;
            issue_macro <= {read_band, read_bank};
            issue_index <= read_index;
            access_valid <= issue_valid;
            access_macro <= issue_macro;
            access_index <= issue_index;
            capture_valid <= access_valid;
            capture_macro <= access_macro;
            capture_index <= access_index;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int m = 0; m < 4; m++) begin
                capture_data[m] <= 16'd0;
            end
        end else begin
            for (int m = 0; m < 4; m++) begin
                capture_data[m] <= memory_read_data[m];
            end
        end
    end

    // band and bank select
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            select_index <= 9'd0;
            select_data <= 16'd0;
        end else begin
            select_valid <= capture_valid;
            if (capture_valid) begin
                select_index <= capture_index;
                select_data <= capture_data[capture_macro];
            end
        end
    end

    // one register per pair of lanes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= '0;
            for (int p = 0; p < NUM_PAIRS; p++) begin
                pair_index[p] <= 9'd0;
                pair_data[p] <= 16'd0;
            end
        end else begin
            for (int p = 0; p < NUM_PAIRS; p++) begin
                pair_valid[p] <= select_valid;
                if (select_valid) begin
                    pair_index[p] <= select_index;
                    pair_data[p] <= select_data;
                end
            end
        end
    end

    always_comb begin
        for (int l = 0; l < NUM_LANES; l++) begin
            lane_sample_valid[l] = pair_valid[l / 2];
            lane_sample_index[l*9 +: 9] = pair_index[l / 2];
            lane_sample_data[l*16 +: 16] = pair_data[l / 2];
        end
    end

    // the writer and the sequencer never meet on one macro
    assert property (@(posedge clk) disable iff (!rst_n) (write_select & read_select) == 4'd0);
    assert property (@(posedge clk) disable iff (!rst_n) !seq_bank_busy || (seq_bank != write_bank));

endmodule
