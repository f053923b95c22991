module scheduler #(
    parameter int NUM_LANES = 4
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     test_mode,
    input  logic                     scan_en,
    input  logic                     bist_active,
    input  logic                     sched_enable,
    input  logic                     record_complete,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]              epoch_count,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]              carr_base_a,
    input  logic [31:0]              carr_base_b,
    input  logic [31:0]              code_nominal,
    input  logic [4*NUM_LANES-1:0]   channel_enable,
    input  logic [7:0]               window_open,
    input  logic                     a_grant,
    input  logic                     b_grant,
    input  logic                     host_request,
    input  logic                     host_write,
    input  logic [8:0]               host_address,
    input  logic [31:0]              host_write_data,
    output logic                     a_request,
    output logic [7:0]               a_address,
    output logic [63:0]              a_write_data,
    output logic                     b_request,
    output logic [7:0]               b_address,
    output logic [63:0]              b_write_data,
    output logic [4*NUM_LANES-1:0]   enable_set,
    output logic [4*NUM_LANES-1:0]   enable_clear,
    output logic                     busy,
    output logic                     host_grant,
    output logic                     host_read_valid,
    output logic [31:0]              host_read_data,
    input  logic                     bist_enable,
    input  logic                     bist_select,
    input  logic                     bist_write,
    input  logic [8:0]               bist_address,
    input  logic [31:0]              bist_write_data,
    output logic [31:0]              bist_read_data
);

    localparam int NUM_CHANNELS = 4 * NUM_LANES;
    localparam logic [4:0] LAST_CHANNEL = 5'(NUM_CHANNELS - 1);

    typedef enum logic [3:0] {
        IDLE,
        RELEASE_SCAN,
        RELEASE_WAIT,
        FIND_FREE,
        WALK_READ,
        WALK_WAIT,
        WALK_SCAN,
        WALK_NEXT,
        ASSIGN_WAIT
    } state_t;

    logic                      gated_clk;
    logic                      gate_enable;

    logic                      action_pending;
    state_t                    state;
    logic [7:0]                epoch;
    logic [4:0]                scan_channel;
    logic                      scan_last;
    logic [8:0]                walk_beacon;
    logic                      walk_last;
    logic [4:0]                free_channel;
    logic                      held;
    logic                      held_so_far;
    logic                      assign_start;
    logic [NUM_CHANNELS-1:0]   owned;
    logic [NUM_CHANNELS-1:0]   released;
    logic [NUM_CHANNELS-1:0]   claimed;
    logic [NUM_CHANNELS-1:0][8:0] channel_beacon;
    logic [NUM_CHANNELS-1:0]   occupied;
    logic [NUM_CHANNELS-1:0]   free;
    logic [NUM_CHANNELS-1:0]   scan_select;
    logic [8:0]                scan_beacon;
    logic                      scan_occupied;
    logic                      scan_free;
    logic                      scan_candidate;

    logic                      own_read;
    logic                      own_issue;
    logic [8:0]                own_address;
    logic                      own_valid;
    logic [2:0]                own_pipe;
    logic [1:0]                host_pipe;
    logic                      sram_enable;
    logic                      sram_write;
    logic [8:0]                sram_address;
    logic [31:0]               sram_write_data;
    logic [31:0]               sram_read_data;
    logic [31:0]               read_capture;
    logic [31:0]               entry;
    logic [7:0]                entry_start;
    logic [7:0]                entry_end;
    logic                      visible;
    logic signed [31:0]        offset_wide;
    logic signed [31:0]        offset_scaled;
    logic [31:0]               offset_term_a;
    logic [31:0]               offset_term_b;

    logic [31:0]               carr_freq_a;
    logic [31:0]               carr_freq_b;
    logic [7:0]                record_base;
    logic [9:0]                seed;
    logic                      a_pending;
    logic [3:0]                a_word;
    logic                      b_pending;
    logic [3:0]                b_word;

    // clock gate
    assign gate_enable = action_pending | (state != IDLE) | (|enable_set) | (|enable_clear);
    assign busy = action_pending | (state != IDLE);

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    // beacon table port, host first, registered in front of the macro
    assign host_grant = host_request & ~bist_active;
    assign own_issue = own_read & ~host_request & ~bist_active;
    assign own_valid = own_pipe[2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            action_pending <= 1'b0;
            sram_enable <= 1'b0;
            sram_write <= 1'b0;
            own_pipe <= 3'b000;
            host_pipe <= 2'b00;
            host_read_valid <= 1'b0;
            read_capture <= 32'd0;
        end else begin
            if (record_complete & sched_enable) begin
                action_pending <= 1'b1;
            end else if (state == IDLE) begin
                action_pending <= 1'b0;
            end
            own_pipe <= {own_pipe[1:0], own_issue};
            host_pipe <= {host_pipe[0], host_grant & ~host_write};
            host_read_valid <= host_pipe[1];
            read_capture <= sram_read_data;
            sram_enable <= host_grant | own_issue;
            sram_write <= host_grant & host_write;
        end
    end

    // address and write word on gated clocks
    logic address_clk;

    // the new gates stay open in reset, so that a reset held from power-up, with no clock
    // edge behind a closed gate, still reaches their registers in simulation
    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (host_grant | own_issue || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_address <= 9'd0;
        end else begin
            sram_address <= host_grant ? host_address : own_address;
        end
    end

    // on the free-running clock: these registers lie on both sides of the measurement SRAM, and a
    // gated subtree had to reach round it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_write_data <= 32'd0;
        end else if (host_grant) begin
            sram_write_data <= host_write_data;
        end
    end

    sram_512x32 u_sram (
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

    // table entry {OFFSET, START, END}, visible while START <= epoch < END
    assign host_read_data = read_capture;
    assign entry = read_capture;
    assign entry_start = entry[15:8];
    assign entry_end = entry[7:0];
    assign visible = (entry_start <= epoch) & (epoch < entry_end);
    assign offset_wide = {{16{entry[31]}}, entry[31:16]};
    assign offset_scaled = (offset_wide * 32'sd101) >>> 9;
    assign offset_term_a = offset_wide << 10;
    assign offset_term_b = offset_scaled << 10;

    // channel scan
    assign occupied = owned & channel_enable;

    // channel_enable follows the pulses a cycle late and the free scan restarts at
    // channel 0 at once, so this action's releases and claims are counted here
    assign free = (~channel_enable | released) & ~claimed;

    assign scan_select = {{(NUM_CHANNELS - 1){1'b0}}, 1'b1} << scan_channel;
    assign scan_beacon = channel_beacon[scan_channel];
    assign scan_occupied = |(occupied & scan_select);
    assign scan_free = |(free & scan_select);
    assign scan_candidate = |(owned & channel_enable & scan_select);
    assign scan_last = (scan_channel == LAST_CHANNEL);
    assign held_so_far = held | (scan_occupied & (scan_beacon == walk_beacon));
    assign assign_start = (state == WALK_SCAN) & scan_last & ~held_so_far;
    assign walk_last = (walk_beacon == 9'd511);

    always_comb begin
        own_read = 1'b0;
        own_address = walk_beacon;
        if ((state == RELEASE_SCAN) & scan_candidate) begin
            own_read = 1'b1;
            own_address = scan_beacon;
        end else if (state == WALK_READ) begin
            own_read = 1'b1;
        end
    end

    // release, then walk the table and assign free channels
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            epoch <= 8'd0;
            scan_channel <= 5'd0;
            walk_beacon <= 9'd0;
            free_channel <= 5'd0;
            held <= 1'b0;
            owned <= '0;
            released <= '0;
            claimed <= '0;
            channel_beacon <= '0;
            enable_set <= '0;
            enable_clear <= '0;
            carr_freq_a <= 32'd0;
            carr_freq_b <= 32'd0;
        end else begin
            enable_set <= '0;
            enable_clear <= '0;
            case (state)
                IDLE: begin
                    if (action_pending) begin
                        state <= RELEASE_SCAN;
                        epoch <= epoch_count[7:0];
                        scan_channel <= 5'd0;
                        released <= '0;
                        claimed <= '0;
                    end
                end
                RELEASE_SCAN: begin
                    if (scan_candidate & own_issue) begin
                        state <= RELEASE_WAIT;
                    end else if (~scan_candidate & scan_last) begin
                        state <= FIND_FREE;
                        scan_channel <= 5'd0;
                        walk_beacon <= 9'd0;
                    end else if (~scan_candidate) begin
                        scan_channel <= scan_channel + 5'd1;
                    end
                end
                RELEASE_WAIT: begin
                    if (own_valid) begin
                        if (!visible) begin
                            enable_clear <= scan_select;
                            released <= released | scan_select;
                            owned <= owned & ~scan_select;
                        end
                        if (scan_last) begin
                            state <= FIND_FREE;
                            scan_channel <= 5'd0;
                            walk_beacon <= 9'd0;
                        end else begin
                            state <= RELEASE_SCAN;
                            scan_channel <= scan_channel + 5'd1;
                        end
                    end
                end
                FIND_FREE: begin
                    if (~sched_enable) begin
                        state <= IDLE;
                    end else if (scan_free) begin
                        state <= WALK_READ;
                        free_channel <= scan_channel;
                    end else if (scan_last) begin
                        state <= IDLE;
                    end else begin
                        scan_channel <= scan_channel + 5'd1;
                    end
                end
                WALK_READ: begin
                    if (own_issue) begin
                        state <= WALK_WAIT;
                    end
                end
                WALK_WAIT: begin
                    if (own_valid) begin
                        carr_freq_a <= carr_base_a + offset_term_a;
                        carr_freq_b <= carr_base_b + offset_term_b;
                        scan_channel <= 5'd0;
                        held <= 1'b0;
                        if (visible) begin
                            state <= WALK_SCAN;
                        end else begin
                            state <= WALK_NEXT;
                        end
                    end
                end
                WALK_SCAN: begin
                    held <= held_so_far;
                    if (scan_last & held_so_far) begin
                        state <= WALK_NEXT;
                    end else if (scan_last) begin
                        state <= ASSIGN_WAIT;
                    end else begin
                        scan_channel <= scan_channel + 5'd1;
                    end
                end
                WALK_NEXT: begin
                    if (walk_last | ~sched_enable) begin
                        state <= IDLE;
                    end else begin
                        state <= WALK_READ;
                        walk_beacon <= walk_beacon + 9'd1;
                    end
                end
                default: begin
                    if (!a_pending & !b_pending) begin
                        enable_set <= {{(NUM_CHANNELS - 1){1'b0}}, 1'b1} << free_channel;
                        owned <= owned | ({{(NUM_CHANNELS - 1){1'b0}}, 1'b1} << free_channel);
                        claimed <= claimed | ({{(NUM_CHANNELS - 1){1'b0}}, 1'b1} << free_channel);
                        channel_beacon[free_channel] <= walk_beacon;
                        scan_channel <= 5'd0;
                        if (walk_last) begin
                            state <= IDLE;
                        end else begin
                            state <= FIND_FREE;
                            walk_beacon <= walk_beacon + 9'd1;
                        end
                    end
                end
            endcase
        end
    end

    // record writers, one per band, each in its own write window
    assign record_base = {1'b0, free_channel, 2'b00} + {free_channel, 3'b000};
    assign seed = {1'b0, walk_beacon} + 10'd1;
    assign a_request = a_pending & window_open[{1'b0, free_channel[1:0]}];
    assign b_request = b_pending & window_open[{1'b1, free_channel[1:0]}];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_pending <= 1'b0;
            a_word <= 4'd0;
            a_address <= 8'd0;
            b_pending <= 1'b0;
            b_word <= 4'd0;
            b_address <= 8'd0;
        end else begin
            if (assign_start) begin
                a_pending <= 1'b1;
                a_word <= 4'd0;
                a_address <= record_base;
                b_pending <= 1'b1;
                b_word <= 4'd0;
                b_address <= record_base;
            end else begin
                if (a_request & a_grant) begin
                    a_pending <= (a_word != 4'd10);
                    a_word <= a_word + 4'd1;
                    a_address <= a_address + 8'd1;
                end
                if (b_request & b_grant) begin
                    b_pending <= (b_word != 4'd10);
                    b_word <= b_word + 4'd1;
                    b_address <= b_address + 8'd1;
                end
            end
        end
    end

    always_comb begin
        case (a_word)
            4'd0:    a_write_data = {carr_freq_a, code_nominal};
            4'd8:    a_write_data = {carr_freq_a, 32'd0};
            4'd9:    a_write_data = {32'd0, 10'd0, seed, 12'd0};
            4'd10:   a_write_data = {walk_beacon, seed, 13'd0, code_nominal};
            default: a_write_data = 64'd0;
        endcase
    end

    always_comb begin
        case (b_word)
            4'd0:    b_write_data = {carr_freq_b, code_nominal};
            4'd8:    b_write_data = {carr_freq_b, 32'd0};
            4'd9:    b_write_data = {32'd0, 10'd0, seed, 12'd0};
            4'd10:   b_write_data = {walk_beacon, seed, 13'd0, code_nominal};
            default: b_write_data = 64'd0;
        endcase
    end

endmodule
