module register_port #(
    parameter int NUM_CHANNELS = 16
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    chip_rst_n,
    input  logic                    test_mode,
    input  logic                    scan_en,

    input  logic                    spi_clk,
    input  logic                    spi_cs_n,
    input  logic                    spi_mosi,
    output logic                    spi_miso,

    input  logic                    bist_active,
    input  logic                    bist_done,
    input  logic                    bist_fail,
    input  logic [7:0]              window_open,
    input  logic                    seq_busy,
    input  logic [NUM_CHANNELS-1:0] channel_enable,
    input  logic [31:0]             sample_count,
    input  logic [31:0]             block_count,
    input  logic [31:0]             overrun_count,
    input  logic                    overrun_pulse,
    input  logic [15:0]             block_cycles_max,
    input  logic [7:0]              loop_cycles_max,
    input  logic [31:0]             epoch_count,
    input  logic                    epoch_missed,
    input  logic                    meas_ready,

    output logic                    fe_reset,
    output logic                    track_reset,
    output logic                    sched_enable,
    output logic                    epoch_falling,
    output logic [31:0]             fe_freq_a,
    output logic [31:0]             fe_freq_b,
    output logic [3:0]              fe_gain_a,
    output logic [3:0]              fe_gain_b,
    output logic [5:0]              integ_blocks,
    output logic [24:0]             loop_gains,
    output logic [31:0]             code_nominal,
    output logic [31:0]             carr_base_a,
    output logic [31:0]             carr_base_b,
    output logic                    enable_write,
    output logic [NUM_CHANNELS-1:0] enable_write_data,
    output logic                    block_cycles_clear,
    output logic                    loop_cycles_clear,
    output logic                    meas_ack,

    output logic                    state_a_request,
    output logic                    state_a_write,
    output logic [7:0]              state_a_address,
    output logic [63:0]             state_a_write_data,
    input  logic                    state_a_grant,
    input  logic                    state_a_read_valid,
    input  logic [63:0]             state_a_read_data,

    output logic                    state_b_request,
    output logic                    state_b_write,
    output logic [7:0]              state_b_address,
    output logic [63:0]             state_b_write_data,
    input  logic                    state_b_grant,
    input  logic                    state_b_read_valid,
    input  logic [63:0]             state_b_read_data,

    output logic                    meas_request,
    output logic                    meas_write,
    output logic [7:0]              meas_address,
    output logic [63:0]             meas_write_data,
    input  logic                    meas_grant,
    input  logic                    meas_read_valid,
    input  logic [63:0]             meas_read_data,

    output logic                    beacon_request,
    output logic                    beacon_write,
    output logic [8:0]              beacon_address,
    output logic [31:0]             beacon_write_data,
    input  logic                    beacon_grant,
    input  logic                    beacon_read_valid,
    input  logic [31:0]             beacon_read_data
);

    localparam logic [2:0] SPACE_REGISTERS = 3'd0;
    localparam logic [2:0] SPACE_STATE_A   = 3'd1;
    localparam logic [2:0] SPACE_STATE_B   = 3'd2;
    localparam logic [2:0] SPACE_MEAS      = 3'd3;
    localparam logic [2:0] SPACE_BEACON    = 3'd4;

    localparam logic [15:0] RECORD_WORDS = 16'(12 * NUM_CHANNELS);

    // serial side
    logic        request_toggle;
    logic        request_read;
    logic [2:0]  request_space;
    logic        request_reserved;
    logic [15:0] request_address;
    logic [63:0] request_data;
    logic        response_toggle;
    logic [63:0] response_data;

    spi_slave u_spi_slave (
        .clk              (spi_clk),
        .rst_n            (chip_rst_n),
        .test_mode        (test_mode),
        .cs_n             (spi_cs_n),
        .mosi             (spi_mosi),
        .miso             (spi_miso),
        .request_toggle   (request_toggle),
        .request_read     (request_read),
        .request_space    (request_space),
        .request_reserved (request_reserved),
        .request_address  (request_address),
        .request_data     (request_data),
        .response_toggle  (response_toggle),
        .response_data    (response_data)
    );

    // request toggle into the core clock
    logic request_sync;

    sync_2ff u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_toggle),
        .q     (request_sync)
    );

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        REGISTER,
        MEMORY,
        READ_WAIT,
        RESPOND
    } access_state_t;

    access_state_t state;

    logic        request_seen;
    logic        access_read;
    logic [2:0]  access_space;
    logic        access_reserved;
    logic [15:0] access_address;
    logic [63:0] access_data;

    // decode
    logic       space_state;
    logic       space_memory;
    logic       address_legal;
    logic       refuse;
    logic       post_record;
    logic [2:0] record_pass;
    logic       record_busy;

    assign space_state = (access_space == SPACE_STATE_A) || (access_space == SPACE_STATE_B);
    assign space_memory = space_state || (access_space == SPACE_MEAS) || (access_space == SPACE_BEACON);

    always_comb begin
        case (access_space)
            SPACE_REGISTERS: address_legal = access_address[15:5] == '0;
            SPACE_STATE_A:   address_legal = access_address < RECORD_WORDS;
            SPACE_STATE_B:   address_legal = access_address < RECORD_WORDS;
            SPACE_MEAS:      address_legal = access_address[15:8] == '0;
            SPACE_BEACON:    address_legal = access_address[15:9] == '0;
            default:         address_legal = 1'b0;
        endcase
    end

    assign refuse = access_reserved || !address_legal || (space_memory && (track_reset || bist_active)) || (space_state && record_busy);
    assign post_record = space_state && !access_read;

    // record pass 4 * band + (address / 12) mod 4, with 171 / 2048 standing for 1 / 12
    logic [15:0] channel_product;

    assign channel_product = access_address[7:0] * 8'd171;
    assign record_pass = {access_space == SPACE_STATE_B, channel_product[12:11]};

    // target of a memory access
    logic target_grant;
    logic target_read_valid;
    logic memory_request;

    always_comb begin
        case (access_space)
            SPACE_STATE_A: begin
                target_grant = state_a_grant;
                target_read_valid = state_a_read_valid;
            end
            SPACE_STATE_B: begin
                target_grant = state_b_grant;
                target_read_valid = state_b_read_valid;
            end
            SPACE_MEAS: begin
                target_grant = meas_grant;
                target_read_valid = meas_read_valid;
            end
            default: begin
                target_grant = beacon_grant;
                target_read_valid = beacon_read_valid;
            end
        endcase
    end

    assign memory_request = (state == MEMORY) && !bist_active;

    // register file access
    logic        register_valid;
    logic [31:0] register_read_data;
    logic        error_set;

    assign register_valid = state == REGISTER;

    // access sequence
    logic request_new;
    logic response_load;
    logic access_clk;

    assign request_new = (state == IDLE) && (request_sync != request_seen);
    assign response_load = (state == DECODE) || (state == REGISTER) || ((state == READ_WAIT) && target_read_valid);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            response_toggle <= 1'b0;
            error_set <= 1'b0;
        end else begin
            error_set <= 1'b0;
            case (state)
                IDLE: begin
                    if (request_new) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    if (refuse) begin
                        error_set <= 1'b1;
                        state <= RESPOND;
                    end else if (access_space == SPACE_REGISTERS) begin
                        state <= REGISTER;
                    end else if (post_record) begin
                        state <= RESPOND;
                    end else begin
                        state <= MEMORY;
                    end
                end
                REGISTER: begin
                    state <= RESPOND;
                end
                MEMORY: begin
                    if (bist_active) begin
                        error_set <= 1'b1;
                        state <= RESPOND;
                    end else if (target_grant) begin
                        if (access_read) begin
                            state <= READ_WAIT;
                        end else begin
                            state <= RESPOND;
                        end
                    end
                end
                READ_WAIT: begin
                    if (target_read_valid) begin
                        state <= RESPOND;
                    end else if (bist_active) begin
                        error_set <= 1'b1;
                        state <= RESPOND;
                    end
                end
                default: begin
                    response_toggle <= ~response_toggle;
                    state <= IDLE;
                end
            endcase
        end
    end

    // the new gates stay open in reset, so that a reset held from power-up, with no clock
    // edge behind a closed gate, still reaches their registers in simulation
    // request fields, taken once per request
    clock_gate u_access_gate (
        .clk         (clk),
        .enable      (request_new || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
            access_read <= 1'b0;
            access_space <= '0;
            access_reserved <= 1'b0;
            access_address <= '0;
            access_data <= '0;
        end else begin
            request_seen <= request_sync;
            access_read <= request_read;
            access_space <= request_space;
            access_reserved <= request_reserved;
            access_address <= request_address;
            access_data <= request_data;
        end
    end

    // response word, cleared in decode and loaded by a register or memory read
    // on the free-running clock: its registers lie on both sides of the measurement SRAM, and a
    // gated subtree had to reach round it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_data <= '0;
        end else if (response_load) begin
            case (state)
                REGISTER: response_data <= {register_read_data, 32'd0};
                READ_WAIT: begin
                    case (access_space)
                        SPACE_STATE_A: response_data <= state_a_read_data;
                        SPACE_STATE_B: response_data <= state_b_read_data;
                        SPACE_MEAS:    response_data <= meas_read_data;
                        default:       response_data <= {beacon_read_data, 32'd0};
                    endcase
                end
                default: response_data <= '0;
            endcase
        end
    end

    // posted record write, held until its window opens
    logic        posted_band;
    logic [7:0]  posted_address;
    logic [63:0] posted_data;
    logic [2:0]  posted_pass;
    logic        posted_request;
    logic        posted_grant;

    assign posted_request = record_busy && window_open[posted_pass];
    assign posted_grant = posted_band ? state_b_grant : state_a_grant;

    logic post_load;
    logic posted_clk;

    assign post_load = (state == DECODE) && !refuse && post_record;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_busy <= 1'b0;
        end else begin
            if (post_load) begin
                record_busy <= 1'b1;
            end else if (posted_request && posted_grant) begin
                record_busy <= 1'b0;
            end
        end
    end

    clock_gate u_posted_gate (
        .clk         (clk),
        .enable      (post_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (posted_clk)
    );

    always_ff @(posedge posted_clk or negedge rst_n) begin
        if (!rst_n) begin
            posted_band <= 1'b0;
            posted_address <= '0;
            posted_data <= '0;
            posted_pass <= '0;
        end else begin
            posted_band <= access_space == SPACE_STATE_B;
            posted_address <= access_address[7:0];
            posted_data <= access_data;
            posted_pass <= record_pass;
        end
    end

    // host bundles
    assign state_a_request = (memory_request && (access_space == SPACE_STATE_A)) || (posted_request && !posted_band);
    assign state_a_write = record_busy;
    assign state_a_address = record_busy ? posted_address : access_address[7:0];
    assign state_a_write_data = posted_data;

    assign state_b_request = (memory_request && (access_space == SPACE_STATE_B)) || (posted_request && posted_band);
    assign state_b_write = record_busy;
    assign state_b_address = record_busy ? posted_address : access_address[7:0];
    assign state_b_write_data = posted_data;

    assign meas_request = memory_request && (access_space == SPACE_MEAS);
    assign meas_write = !access_read;
    assign meas_address = access_address[7:0];
    assign meas_write_data = access_data;

    assign beacon_request = memory_request && (access_space == SPACE_BEACON);
    assign beacon_write = !access_read;
    assign beacon_address = access_address[8:0];
    assign beacon_write_data = access_data[31:0];

    register_file #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_register_file (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .access_valid       (register_valid),
        .access_write       (!access_read),
        .access_address     (access_address[4:0]),
        .access_write_data  (access_data[31:0]),
        .access_read_data   (register_read_data),
        .error_set          (error_set),
        .record_busy        (record_busy),
        .overrun_pulse      (overrun_pulse),
        .meas_ready         (meas_ready),
        .seq_busy           (seq_busy),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail),
        .epoch_missed       (epoch_missed),
        .channel_enable     (channel_enable),
        .block_count        (block_count),
        .block_cycles_max   (block_cycles_max),
        .loop_cycles_max    (loop_cycles_max),
        .overrun_count      (overrun_count),
        .epoch_count        (epoch_count),
        .sample_count       (sample_count),
        .fe_reset           (fe_reset),
        .track_reset        (track_reset),
        .sched_enable       (sched_enable),
        .epoch_falling      (epoch_falling),
        .fe_freq_a          (fe_freq_a),
        .fe_freq_b          (fe_freq_b),
        .fe_gain_a          (fe_gain_a),
        .fe_gain_b          (fe_gain_b),
        .integ_blocks       (integ_blocks),
        .loop_gains         (loop_gains),
        .code_nominal       (code_nominal),
        .carr_base_a        (carr_base_a),
        .carr_base_b        (carr_base_b),
        .enable_write       (enable_write),
        .enable_write_data  (enable_write_data),
        .block_cycles_clear (block_cycles_clear),
        .loop_cycles_clear  (loop_cycles_clear),
        .meas_ack           (meas_ack)
    );

endmodule
