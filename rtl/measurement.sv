module measurement #(
    parameter int NUM_LANES = 4
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    core_rst_n,
    input  logic                    fe_rst_n,
    input  logic                    scan_en,
    input  logic                    bist_active,
    input  logic                    epoch_in,
    input  logic                    epoch_falling,
    input  logic [31:0]             sample_count,
    input  logic                    block_start,
    input  logic [22:0]             block_start_number,
    input  logic                    pass_end,
    input  logic [2:0]              pass_end_index,
    input  logic                    block_end,
    input  logic [NUM_LANES-1:0]    snap_valid,
    input  logic [NUM_LANES*5-1:0]  snap_channel,
    input  logic [NUM_LANES-1:0]    snap_band,
    input  logic [NUM_LANES*32-1:0] snap_carr_phase,
    input  logic [NUM_LANES*32-1:0] snap_cycle_count,
    input  logic [NUM_LANES*32-1:0] snap_code_phase,
    input  logic [NUM_LANES*24-1:0] snap_code_state,
    input  logic [NUM_LANES*32-1:0] snap_carr_freq,
    input  logic [NUM_LANES*9-1:0]  snap_beacon,
    input  logic                    meas_ack,
    input  logic                    host_request,
    input  logic                    host_write,
    input  logic [7:0]              host_address,
    input  logic [63:0]             host_write_data,
    output logic                    snapshot_arm,
    output logic [8:0]              snapshot_index,
    output logic                    meas_ready,
    output logic [31:0]             epoch_count,
    output logic                    epoch_missed,
    output logic                    record_complete,
    output logic                    host_grant,
    output logic                    host_read_valid,
    output logic [63:0]             host_read_data,
    input  logic                    bist_enable,
    input  logic                    bist_select,
    input  logic                    bist_write,
    input  logic [7:0]              bist_address,
    input  logic [63:0]             bist_write_data,
    output logic [63:0]             bist_read_data
);

    localparam logic [7:0] BAND_B_OFFSET = 8'(12 * NUM_LANES);
    localparam logic [2:0] LAST_LANE = 3'(NUM_LANES - 1);

    typedef enum logic [1:0] {
        EPOCH_IDLE,
        EPOCH_WAIT,
        EPOCH_ACTIVE
    } epoch_state_t;

    typedef enum logic [1:0] {
        IDLE,
        MARK,
        CHANNELS,
        HEADER
    } copy_state_t;

    logic        epoch_synced;
    logic        epoch_previous;
    logic        epoch_edge;
    logic [8:0]  block_offset;
    logic [8:0]  write_index;
    logic        block_borrow;
    logic [22:0] previous_block;
    logic [22:0] first_block;
    logic [22:0] block_distance;

    epoch_state_t epoch_state;
    logic        pending;
    logic [31:0] time_tag;
    logic [22:0] target_block;
    logic [8:0]  target_index;
    logic        target_match;
    logic        target_passed;
    logic        tag_written;
    logic        waiting;
    logic        accept;
    logic        arm_now;
    logic        lost_now;

    copy_state_t copy_state;
    logic        record_marked;
    logic [1:0]  records_unread;
    logic [1:0]  unread_next;
    logic        ack_taken;
    logic [2:0]  copy_lane;
    logic [1:0]  copy_word;
    logic [2:0]  copy_pass;
    logic [7:0]  copy_address;
    logic [7:0]  record_base;
    logic [7:0]  pass_address;
    logic        own_issue;
    logic [63:0] lane_word;
    logic [63:0] own_data;
    logic [7:0]  valid_padded;
    logic [7:0]  band_padded;
    logic        lane_valid;
    logic [31:0] lane_carr_phase;
    logic [31:0] lane_cycle_count;
    logic [31:0] lane_code_phase;
    logic [23:0] lane_code_state;
    logic [31:0] lane_carr_freq;
    logic [8:0]  lane_beacon;
    logic [4:0]  lane_channel;
    logic        lane_band;

    logic        sram_enable;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic [63:0] sram_write_data;
    logic [63:0] sram_read_data;
    logic [1:0]  read_pipe;

    // epoch input
    sync_2ff u_epoch_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (epoch_in),
        .q     (epoch_synced)
    );

    // the sample writer restarts at address 0 after a front-end reset, so its
    // address is tracked here as an offset from the sample count
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            epoch_previous <= 1'b0;
            block_offset <= 9'd0;
        end else begin
            epoch_previous <= epoch_synced;
            if (!fe_rst_n) begin
                block_offset <= sample_count[8:0];
            end
        end
    end

    // the edge select is read from its register, so a write that changes it while epoch_in is
    // steady sees equal inputs and makes no edge
    assign epoch_edge = epoch_falling ? (~epoch_synced & epoch_previous) : (epoch_synced & ~epoch_previous);
    assign write_index = sample_count[8:0] - block_offset;
    assign block_borrow = (block_offset > sample_count[8:0]);
    assign previous_block = sample_count[31:9] - 23'd1;
    assign first_block = block_borrow ? previous_block : sample_count[31:9];

    // epoch tracking
    assign block_distance = block_start_number - target_block;
    assign target_match = (block_start_number == target_block);
    assign target_passed = ~target_match & ~block_distance[22];
    assign tag_written = (sample_count != time_tag);
    assign pending = (epoch_state != EPOCH_IDLE);

    assign waiting = (epoch_state == EPOCH_WAIT);
    assign accept = epoch_edge & (~pending | record_complete);
    assign arm_now = waiting & fe_rst_n & block_start & target_match;
    assign lost_now = waiting & ((~fe_rst_n & tag_written) | (fe_rst_n & block_start & target_passed));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_state <= EPOCH_IDLE;
            target_block <= 23'd0;
            snapshot_arm <= 1'b0;
            epoch_missed <= 1'b0;
        end else begin
            epoch_missed <= (epoch_edge & ~accept) | lost_now;
            if (accept) begin
                epoch_state <= EPOCH_WAIT;
                target_block <= first_block;
            end else if (record_complete | lost_now) begin
                epoch_state <= EPOCH_IDLE;
            end else if (waiting & ~fe_rst_n) begin
                // a front-end reset discards the partial block, so an epoch whose sample
                // is not written yet moves to the start of the next block
                target_block <= time_tag[31:9];
            end else if (arm_now) begin
                epoch_state <= EPOCH_ACTIVE;
            end
            if (block_end) begin
                snapshot_arm <= 1'b0;
            end else if (arm_now) begin
                snapshot_arm <= 1'b1;
            end
        end
    end

    // epoch fields on gated clocks
    logic target_move;
    logic snapshot_load;
    logic tag_clk;
    logic index_clk;
    logic snapshot_clk;

    // while the front end is in reset lost_now reduces to tag_written, so the enable is written
    // without the block compare to keep target_block's path off the gate
    assign target_move = waiting & ~fe_rst_n & ~record_complete & ~tag_written;
    assign snapshot_load = ~block_end & arm_now;

    // the new gates stay open in reset, so that a reset held from power-up, with no clock
    // edge behind a closed gate, still reaches their registers in simulation
    clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (accept || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
            time_tag <= 32'd0;
        end else begin
            time_tag <= sample_count;
        end
    end

    clock_gate u_index_gate (
        .clk         (clk),
        .enable      (accept | target_move || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk or negedge rst_n) begin
        if (!rst_n) begin
            target_index <= 9'd0;
        end else if (accept) begin
            target_index <= write_index;
        end else begin
            target_index <= 9'd0;
        end
    end

    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (snapshot_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_index <= 9'd0;
        end else begin
            snapshot_index <= target_index;
        end
    end

    // record of the epoch: header, then three words per channel-band
    assign record_base = {epoch_count[0], 7'd0};
    assign pass_address = record_base + 8'd1 + (pass_end_index[2] ? BAND_B_OFFSET : 8'd0)
                        + {5'd0, pass_end_index[1:0], 1'b0} + {6'd0, pass_end_index[1:0]};

    assign valid_padded = {{(8 - NUM_LANES){1'b0}}, snap_valid};
    assign band_padded = {{(8 - NUM_LANES){1'b0}}, snap_band};
    assign lane_valid = valid_padded[copy_lane];
    assign lane_carr_phase = snap_carr_phase[copy_lane * 32 +: 32];
    assign lane_cycle_count = snap_cycle_count[copy_lane * 32 +: 32];
    assign lane_code_phase = snap_code_phase[copy_lane * 32 +: 32];
    assign lane_code_state = snap_code_state[copy_lane * 24 +: 24];
    assign lane_carr_freq = snap_carr_freq[copy_lane * 32 +: 32];
    assign lane_beacon = snap_beacon[copy_lane * 9 +: 9];
    assign lane_channel = snap_channel[copy_lane * 5 +: 5];
    assign lane_band = band_padded[copy_lane];

    always_comb begin
        if (!lane_valid) begin
            lane_word = 64'd0;
        end else if (copy_word == 2'd0) begin
            lane_word = {lane_cycle_count, lane_carr_phase};
        end else if (copy_word == 2'd1) begin
            lane_word = {8'd0, lane_code_state, lane_code_phase};
        end else begin
            lane_word = {lane_carr_freq, 1'b1, 22'd0, lane_beacon};
        end
    end

    // the header reads all ones from the first copy into the record until its own header is written
    always_comb begin
        case (copy_state)
            MARK:    own_data = {64{1'b1}};
            HEADER:  own_data = {epoch_count, time_tag};
            default: own_data = lane_word;
        endcase
    end

    // host accesses go first, the copy has the rest of the pass to finish
    assign host_grant = host_request & ~bist_active;
    assign own_issue = (copy_state != IDLE) & ~host_request & ~bist_active;

    logic copy_start;
    logic copy_step;
    logic mark_write;
    logic header_write;
    logic copy_address_clk;
    logic epoch_count_clk;

    assign copy_start = pass_end & snapshot_arm;
    assign copy_step = (copy_state == CHANNELS) & own_issue;
    assign mark_write = (copy_state == MARK) & own_issue;
    assign header_write = (copy_state == HEADER) & own_issue;

    // records completed and not yet acknowledged; a completion wins over an acknowledgement
    assign ack_taken = meas_ack & (records_unread != 2'd0);

    always_comb begin
        unread_next = records_unread;
        if (header_write & ~ack_taken) begin
            unread_next = (records_unread == 2'd2) ? 2'd2 : records_unread + 2'd1;
        end else if (~header_write & ack_taken) begin
            unread_next = records_unread - 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_state <= IDLE;
            copy_lane <= 3'd0;
            copy_word <= 2'd0;
            copy_pass <= 3'd0;
            record_marked <= 1'b0;
            record_complete <= 1'b0;
            records_unread <= 2'd0;
            meas_ready <= 1'b0;
        end else begin
            record_complete <= 1'b0;
            // a copy that the memory test held past the next pass end restarts with that pass
            if (copy_start) begin
                copy_state <= record_marked ? CHANNELS : MARK;
                copy_lane <= 3'd0;
                copy_word <= 2'd0;
                copy_pass <= pass_end_index;
            end else if (mark_write) begin
                copy_state <= CHANNELS;
            end else if (copy_step) begin
                if (lane_valid) begin
                    lane_identity: assert ((lane_channel == {copy_lane[2:0], copy_pass[1:0]}) && (lane_band == copy_pass[2]));
                end
                if ((copy_word == 2'd2) & (copy_lane == LAST_LANE)) begin
                    if (copy_pass == 3'd7) begin
                        copy_state <= HEADER;
                    end else begin
                        copy_state <= IDLE;
                    end
                end else if (copy_word == 2'd2) begin
                    copy_word <= 2'd0;
                    copy_lane <= copy_lane + 3'd1;
                end else begin
                    copy_word <= copy_word + 2'd1;
                end
            end else if (header_write) begin
                copy_state <= IDLE;
                record_complete <= 1'b1;
            end
            if (arm_now) begin
                record_marked <= 1'b0;
            end else if (mark_write) begin
                record_marked <= 1'b1;
            end
            records_unread <= unread_next;
            meas_ready <= (unread_next != 2'd0);
        end
    end

    clock_gate u_copy_address_gate (
        .clk         (clk),
        .enable      (copy_start | copy_step || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (copy_address_clk)
    );

    always_ff @(posedge copy_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_address <= 8'd0;
        end else if (copy_start) begin
            copy_address <= pass_address;
        end else if ((copy_word == 2'd2) & (copy_lane == LAST_LANE)) begin
            copy_address <= record_base;
        end else if (copy_word == 2'd2) begin
            copy_address <= copy_address + 8'd10;
        end else begin
            copy_address <= copy_address + 8'd1;
        end
    end

    clock_gate u_epoch_count_gate (
        .clk         (clk),
        .enable      (~copy_start & header_write || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (epoch_count_clk)
    );

    always_ff @(posedge epoch_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_count <= 32'd0;
        end else begin
            epoch_count <= epoch_count + 32'd1;
        end
    end

    // buffer port, registered in front of the macro
    logic port_load;
    logic port_clk;

    assign port_load = host_grant | own_issue;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_enable <= 1'b0;
            sram_write <= 1'b0;
            read_pipe <= 2'b00;
            host_read_valid <= 1'b0;
            host_read_data <= 64'd0;
        end else begin
            read_pipe <= {read_pipe[0], host_grant & ~host_write};
            host_read_valid <= read_pipe[1];
            host_read_data <= sram_read_data;
            sram_enable <= port_load;
            sram_write <= host_grant ? host_write : own_issue;
        end
    end

    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (port_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_address <= 8'd0;
            sram_write_data <= 64'd0;
        end else if (host_grant) begin
            sram_address <= host_address;
            sram_write_data <= host_write_data;
        end else begin
            sram_address <= (copy_state == MARK) ? record_base : copy_address;
            sram_write_data <= own_data;
        end
    end

    sram_256x64 u_sram (
        .clk             (clk),
        .enable          (sram_enable),
        .write           (sram_write),
        .address         (sram_address),
        .write_data      (sram_write_data),
        .read_data       (sram_read_data),
        .bist_enable     (bist_enable),
        .bist_select     (bist_select),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_write_data (bist_write_data)
    );

    assign bist_read_data = sram_read_data;

endmodule
