// =============================================================================
// sus_loader.v  Channel loader, bank writes and set registers
// =============================================================================

module sus_loader (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rst_config_n,
    input  wire         scan_enable,
    input  wire         port_enable,

    // Input stream
    input  wire [127:0] s_axis_tdata,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    // Bank writes
    output wire         load_we,
    output wire         load_set,
    output wire [1:0]   load_macro,
    output wire [7:0]   load_addr,
    output wire [127:0] load_wdata,

    // Bank set registers
    input  wire [1:0]   set_release,
    output wire [1:0]   set_full,
    output wire [47:0]  set_tag,
    output wire [31:0]  set_threshold,
    output wire [7:0]   set_layers,
    output wire [1:0]   set_len_err,
    output wire [1:0]   set_cfg_err
);

    // -------------------------------------------------------------------------
    // Packet framing
    // -------------------------------------------------------------------------

    reg         tready_q;
    reg         in_packet_q;
    reg         packet_config_q;
    reg  [9:0]  beat_count_q;
    reg         at_final_q;
    reg         next_set_q;
    reg  [1:0]  set_busy_q;

    wire        accept;
    wire        first;
    wire        kind_config;
    wire        packet_end;
    wire        claim;
    wire [1:0]  set_free;
    wire        next_free;
    wire        other_free;
    wire        free_after_end;
    wire        final_next;

    // Keep the logic from the stream inputs to these flops to a few gates,
    // because the input delay leaves about half a cycle.
    assign accept      = s_axis_tvalid & tready_q & port_enable;
    assign first       = ~in_packet_q;
    assign kind_config = first ? s_axis_tuser : packet_config_q;
    assign packet_end  = s_axis_tlast | at_final_q;
    assign claim       = accept & first & ~s_axis_tuser;

    // A set freed in this cycle may be claimed from the next one
    assign set_free       = ~set_busy_q | set_release;
    assign next_free      = next_set_q ? set_free[1] : set_free[0];
    assign other_free     = next_set_q ? set_free[0] : set_free[1];
    assign free_after_end = kind_config ? next_free : other_free;

    // Next beat is the last of a full packet (1024 channel or 9 configuration beats)
    assign final_next = kind_config ? (beat_count_q == 10'd7) : (beat_count_q == 10'd1022);

    always @(posedge clk) begin
        if (!rst_n) begin
            tready_q        <= 1'b0;
            in_packet_q     <= 1'b0;
            packet_config_q <= 1'b0;
            beat_count_q    <= 10'd0;
            at_final_q      <= 1'b0;
            next_set_q      <= 1'b0;
        end else begin
            if (accept) begin
                in_packet_q     <= ~packet_end;
                packet_config_q <= kind_config;
                beat_count_q    <= packet_end ? 10'd0 : beat_count_q + 10'd1;
                at_final_q      <= ~packet_end & final_next;
                if (packet_end && !kind_config)
                    next_set_q <= ~next_set_q;
            end

            if (accept)
                tready_q <= packet_end ? free_after_end : 1'b1;
            else
                tready_q <= in_packet_q | next_free;
        end
    end

    // Set claim and release
    always @(posedge clk) begin
        if (!rst_n) begin
            set_busy_q <= 2'b00;
        end else begin
            if (claim && next_set_q == 1'b0)
                set_busy_q[0] <= 1'b1;
            else if (set_release[0])
                set_busy_q[0] <= 1'b0;

            if (claim && next_set_q == 1'b1)
                set_busy_q[1] <= 1'b1;
            else if (set_release[1])
                set_busy_q[1] <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Beat register
    // -------------------------------------------------------------------------

    reg         beat_valid_q;
    reg [127:0] beat_data_q;
    reg         beat_first_q;
    reg         beat_config_q;
    reg [9:0]   beat_index_q;
    reg         beat_last_q;
    reg         beat_final_q;
    reg         beat_set_q;

    always @(posedge clk) begin
        if (!rst_n)
            beat_valid_q <= 1'b0;
        else
            beat_valid_q <= accept;
    end

    // Captured without an enable to keep the input paths short
    always @(posedge clk) begin
        beat_data_q   <= s_axis_tdata;
        beat_first_q  <= first;
        beat_config_q <= kind_config;
        beat_index_q  <= beat_count_q;
        beat_last_q   <= s_axis_tlast;
        beat_final_q  <= at_final_q;
        beat_set_q    <= next_set_q;
    end

    // -------------------------------------------------------------------------
    // Configuration
    // -------------------------------------------------------------------------

    wire [15:0] weight;
    wire [15:0] threshold;
    wire [3:0]  layers;
    wire        cfg_err;

    sus_config u_config (
        .clk          (clk),
        .rst_n        (rst_config_n),
        .scan_enable  (scan_enable),
        .config_valid (beat_valid_q & beat_config_q),
        .config_index (beat_index_q[3:0]),
        .config_data  (beat_data_q),
        .config_last  (beat_last_q),
        .config_final (beat_final_q),
        .weight_user  (beat_index_q[9:4]),
        .weight       (weight),
        .threshold    (threshold),
        .layers       (layers),
        .cfg_err      (cfg_err)
    );

    // -------------------------------------------------------------------------
    // Bank writes
    // -------------------------------------------------------------------------

    wire        channel_beat;
    wire        channel_first;
    wire        channel_end;
    wire        word_zero;

    reg         load_we_q;
    reg         load_done_q;
    reg         load_set_q;
    reg [1:0]   load_macro_q;
    reg [7:0]   load_addr_q;
    reg [15:0]  load_weight_q;
    reg [95:0]  load_antenna_q;

    assign channel_beat  = beat_valid_q & ~beat_config_q;
    assign channel_first = channel_beat & beat_first_q;
    assign channel_end   = channel_beat & (beat_last_q | beat_final_q);
    assign word_zero     = (beat_index_q[3:0] == 4'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            load_we_q   <= 1'b0;
            load_done_q <= 1'b0;
        end else begin
            load_we_q   <= channel_beat;
            load_done_q <= channel_end;
        end
    end

    // User u = k div 16 sits in macro u mod 4 at word (u div 4) 16 + w
    always @(posedge clk) begin
        load_set_q     <= beat_set_q;
        load_macro_q   <= beat_index_q[5:4];
        load_addr_q    <= {beat_index_q[9:6], beat_index_q[3:0]};
        load_weight_q  <= word_zero ? weight : 16'h0000;
        load_antenna_q <= beat_data_q[95:0];
    end

    // -------------------------------------------------------------------------
    // Bank set registers
    // -------------------------------------------------------------------------

    reg [1:0]   set_full_q;
    reg [47:0]  set_tag_q;
    reg [31:0]  set_threshold_q;
    reg [7:0]   set_layers_q;
    reg [1:0]   set_len_err_q;
    reg [1:0]   set_cfg_err_q;

    // Tag at the first beat
    always @(posedge clk) begin
        if (channel_first && beat_set_q == 1'b0)
            set_tag_q[23:0] <= beat_data_q[119:96];
        if (channel_first && beat_set_q == 1'b1)
            set_tag_q[47:24] <= beat_data_q[119:96];
    end

    // Configuration at the first beat, length error at the last
    always @(posedge clk) begin
        if (!rst_n) begin
            set_threshold_q <= {2{16'hffff}};
            set_layers_q    <= {2{4'd15}};
            set_cfg_err_q   <= 2'b00;
            set_len_err_q   <= 2'b00;
        end else begin
            if (channel_first && beat_set_q == 1'b0) begin
                set_threshold_q[15:0] <= threshold;
                set_layers_q[3:0]     <= layers;
                set_cfg_err_q[0]      <= cfg_err;
            end
            if (channel_first && beat_set_q == 1'b1) begin
                set_threshold_q[31:16] <= threshold;
                set_layers_q[7:4]      <= layers;
                set_cfg_err_q[1]       <= cfg_err;
            end
            if (channel_end && beat_set_q == 1'b0)
                set_len_err_q[0] <= ~(beat_last_q & beat_final_q);
            if (channel_end && beat_set_q == 1'b1)
                set_len_err_q[1] <= ~(beat_last_q & beat_final_q);
        end
    end

    // Full once the last word is in the macro
    always @(posedge clk) begin
        if (!rst_n) begin
            set_full_q <= 2'b00;
        end else begin
            if (load_done_q && load_set_q == 1'b0)
                set_full_q[0] <= 1'b1;
            else if (set_release[0])
                set_full_q[0] <= 1'b0;

            if (load_done_q && load_set_q == 1'b1)
                set_full_q[1] <= 1'b1;
            else if (set_release[1])
                set_full_q[1] <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Outputs
    // -------------------------------------------------------------------------

    assign s_axis_tready = tready_q;

    assign load_we       = load_we_q;
    assign load_set      = load_set_q;
    assign load_macro    = load_macro_q;
    assign load_addr     = load_addr_q;
    assign load_wdata    = {16'h0000, load_weight_q, load_antenna_q};

    assign set_full      = set_full_q;
    assign set_tag       = set_tag_q;
    assign set_threshold = set_threshold_q;
    assign set_layers    = set_layers_q;
    assign set_len_err   = set_len_err_q;
    assign set_cfg_err   = set_cfg_err_q;

endmodule
