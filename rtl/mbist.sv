module mbist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        bist_en,
    output logic        bist_active,
    output logic        bist_done,
    output logic        bist_fail,

    output logic        sbuf_a0_enable,
    output logic        sbuf_a0_select,
    output logic        sbuf_a0_write,
    output logic [8:0]  sbuf_a0_address,
    output logic [15:0] sbuf_a0_write_data,
    input  logic [15:0] sbuf_a0_read_data,

    output logic        sbuf_a1_enable,
    output logic        sbuf_a1_select,
    output logic        sbuf_a1_write,
    output logic [8:0]  sbuf_a1_address,
    output logic [15:0] sbuf_a1_write_data,
    input  logic [15:0] sbuf_a1_read_data,

    output logic        sbuf_b0_enable,
    output logic        sbuf_b0_select,
    output logic        sbuf_b0_write,
    output logic [8:0]  sbuf_b0_address,
    output logic [15:0] sbuf_b0_write_data,
    input  logic [15:0] sbuf_b0_read_data,

    output logic        sbuf_b1_enable,
    output logic        sbuf_b1_select,
    output logic        sbuf_b1_write,
    output logic [8:0]  sbuf_b1_address,
    output logic [15:0] sbuf_b1_write_data,
    input  logic [15:0] sbuf_b1_read_data,

    output logic        state_a_enable,
    output logic        state_a_select,
    output logic        state_a_write,
    output logic [7:0]  state_a_address,
    output logic [63:0] state_a_write_data,
    input  logic [63:0] state_a_read_data,

    output logic        state_b_enable,
    output logic        state_b_select,
    output logic        state_b_write,
    output logic [7:0]  state_b_address,
    output logic [63:0] state_b_write_data,
    input  logic [63:0] state_b_read_data,

    output logic        meas_enable,
    output logic        meas_select,
    output logic        meas_write,
    output logic [7:0]  meas_address,
    output logic [63:0] meas_write_data,
    input  logic [63:0] meas_read_data,

    output logic        beacon_enable,
    output logic        beacon_select,
    output logic        beacon_write,
    output logic [8:0]  beacon_address,
    output logic [31:0] beacon_write_data,
    input  logic [31:0] beacon_read_data
);

    // bist_en level
    logic bist_level;

    sync_2ff u_bist_en_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_en),
        .q     (bist_level)
    );

    // the memories stay busy until four cycles after bist_level falls, one cycle after the last
    // collar has released its macro's bist select
    logic [2:0] level_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_delay <= '0;
            bist_active <= 1'b0;
        end else begin
            level_delay <= {level_delay[1:0], bist_level};
            bist_active <= bist_level | (|level_delay);
        end
    end

    // one run level per collar, each starting a cycle after the one before and all stopping together;
    // each run register thereby has its own data input, so that flat synthesis cannot merge the collars
    logic [7:0] run;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= '0;
        end else begin
            run <= {8{bist_level}} & ({run[6:0], 1'b1} | run);
        end
    end

    // collar results, registered at this end
    logic [7:0] collar_done;
    logic [7:0] collar_fail;
    logic [7:0] done_sync;
    logic [7:0] fail_sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_sync <= '0;
            fail_sync <= '0;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
        end else begin
            done_sync <= collar_done;
            fail_sync <= collar_fail;
            bist_done <= bist_level & run[7] & (&done_sync);
            bist_fail <= bist_level & run[7] & (|fail_sync);
        end
    end

    mbist_collar #(
        .ADDRESS_BITS (9),
        .DATA_BITS    (16)
    ) u_collar_sbuf_a0 (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .run             (run[0]),
        .done            (collar_done[0]),
        .fail            (collar_fail[0]),
        .bist_enable     (sbuf_a0_enable),
        .bist_select     (sbuf_a0_select),
        .bist_write      (sbuf_a0_write),
        .bist_address    (sbuf_a0_address),
        .bist_write_data (sbuf_a0_write_data),
        .bist_read_data  (sbuf_a0_read_data)
    );

    mbist_collar #(
        .ADDRESS_BITS (9),
        .DATA_BITS    (16)
    ) u_collar_sbuf_a1 (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .run             (run[1]),
        .done            (collar_done[1]),
        .fail            (collar_fail[1]),
        .bist_enable     (sbuf_a1_enable),
        .bist_select     (sbuf_a1_select),
        .bist_write      (sbuf_a1_write),
        .bist_address    (sbuf_a1_address),
        .bist_write_data (sbuf_a1_write_data),
        .bist_read_data  (sbuf_a1_read_data)
    );

    mbist_collar #(
        .ADDRESS_BITS (9),
        .DATA_BITS    (16)
    ) u_collar_sbuf_b0 (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .run             (run[2]),
        .done            (collar_done[2]),
        .fail            (collar_fail[2]),
        .bist_enable     (sbuf_b0_enable),
        .bist_select     (sbuf_b0_select),
        .bist_write      (sbuf_b0_write),
        .bist_address    (sbuf_b0_address),
        .bist_write_data (sbuf_b0_write_data),
        .bist_read_data  (sbuf_b0_read_data)
    );

    mbist_collar #(
        .ADDRESS_BITS (9),
        .DATA_BITS    (16)
    ) u_collar_sbuf_b1 (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .run             (run[3]),
        .done            (collar_done[3]),
        .fail            (collar_fail[3]),
        .bist_enable     (sbuf_b1_enable),
        .bist_select     (sbuf_b1_select),
        .bist_write      (sbuf_b1_write),
        .bist_address    (sbuf_b1_address),
        .bist_write_data (sbuf_b1_write_data),
        .bist_read_data  (sbuf_b1_read_data)
    );

    mbist_collar #(
        .ADDRESS_BITS (8),
        .DATA_BITS    (64)
    ) u_collar_state_a (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .run             (run[4]),
        .done            (collar_done[4]),
        .fail            (collar_fail[4]),
        .bist_enable     (state_a_enable),
        .bist_select     (state_a_select),
        .bist_write      (state_a_write),
        .bist_address    (state_a_address),
        .bist_write_data (state_a_write_data),
        .bist_read_data  (state_a_read_data)
    );

    mbist_collar #(
        .ADDRESS_BITS (8),
        .DATA_BITS    (64)
    ) u_collar_state_b (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .run             (run[5]),
        .done            (collar_done[5]),
        .fail            (collar_fail[5]),
        .bist_enable     (state_b_enable),
        .bist_select     (state_b_select),
        .bist_write      (state_b_write),
        .bist_address    (state_b_address),
        .bist_write_data (state_b_write_data),
        .bist_read_data  (state_b_read_data)
    );

    mbist_collar #(
        .ADDRESS_BITS (8),
        .DATA_BITS    (64)
    ) u_collar_meas (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .run             (run[6]),
        .done            (collar_done[6]),
        .fail            (collar_fail[6]),
        .bist_enable     (meas_enable),
        .bist_select     (meas_select),
        .bist_write      (meas_write),
        .bist_address    (meas_address),
        .bist_write_data (meas_write_data),
        .bist_read_data  (meas_read_data)
    );

    mbist_collar #(
        .ADDRESS_BITS (9),
        .DATA_BITS    (32)
    ) u_collar_beacon (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .run             (run[7]),
        .done            (collar_done[7]),
        .fail            (collar_fail[7]),
        .bist_enable     (beacon_enable),
        .bist_select     (beacon_select),
        .bist_write      (beacon_write),
        .bist_address    (beacon_address),
        .bist_write_data (beacon_write_data),
        .bist_read_data  (beacon_read_data)
    );

endmodule
