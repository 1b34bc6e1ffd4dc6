// =============================================================================
// sus_results.v  Held result beat and result stream
// =============================================================================

module sus_results (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        port_enable,

    // Events
    input  wire        ev_valid,
    output wire        ev_ready,
    input  wire        ev_end,
    input  wire [5:0]  ev_user,
    input  wire [3:0]  ev_layer,
    input  wire [23:0] ev_norm,
    input  wire [23:0] ev_tag,
    input  wire        ev_short,
    input  wire        ev_len_err,
    input  wire        ev_cfg_err,

    // Result stream
    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tlast,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready
);

    reg         ev_ready_q;

    reg         held_valid_q;
    reg  [5:0]  held_user_q;
    reg  [3:0]  held_layer_q;
    reg  [23:0] held_norm_q;
    reg  [23:0] held_tag_q;

    reg         out_valid_q;
    reg         out_last_q;
    reg  [63:0] out_data_q;

    wire        event_take;
    wire        winner_take;
    wire        end_take;
    wire        out_load;
    wire        out_done;
    wire        out_valid_next;

    wire [2:0]  beat_flags;
    wire [5:0]  beat_user;
    wire [3:0]  beat_layer;
    wire [23:0] beat_norm;
    wire [23:0] beat_tag;

    // -------------------------------------------------------------------------
    // Event handshake
    // -------------------------------------------------------------------------

    assign event_take  = ev_valid & ev_ready_q;
    assign winner_take = event_take & ~ev_end;
    assign end_take    = event_take & ev_end;

    // A winner releases the held beat and an end event always sends one
    assign out_load = (winner_take & held_valid_q) | end_take;
    assign out_done = out_valid_q & m_axis_tready & port_enable;

    assign out_valid_next = out_load | (out_valid_q & ~out_done);

    // Ready is offered only while the output register is free, because an
    // end event always needs it and the event kind is not known in advance.
    always @(posedge clk) begin
        if (!rst_n)
            ev_ready_q <= 1'b0;
        else
            ev_ready_q <= ~out_valid_next;
    end

    // -------------------------------------------------------------------------
    // Held beat
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n)
            held_valid_q <= 1'b0;
        else if (winner_take)
            held_valid_q <= 1'b1;
        else if (end_take)
            held_valid_q <= 1'b0;
    end

    always @(posedge clk) begin
        if (winner_take) begin
            held_user_q  <= ev_user;
            held_layer_q <= ev_layer;
            held_norm_q  <= ev_norm;
            held_tag_q   <= ev_tag;
        end
    end

    // -------------------------------------------------------------------------
    // Output beat
    // -------------------------------------------------------------------------

    // Without a held beat the end event gives a beat with sel clear
    assign beat_flags = ev_end ? {ev_cfg_err, ev_len_err, ev_short} : 3'b000;
    assign beat_user  = held_valid_q ? held_user_q  : 6'd0;
    assign beat_layer = held_valid_q ? held_layer_q : 4'd0;
    assign beat_norm  = held_valid_q ? held_norm_q  : 24'd0;
    assign beat_tag   = held_valid_q ? held_tag_q   : ev_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            out_last_q  <= 1'b0;
        end else begin
            out_valid_q <= out_valid_next;
            if (out_load)
                out_last_q <= ev_end;
        end
    end

    // Bits: reserved, cfg_err, len_err, short, sel, norm, layer, user, tag
    always @(posedge clk) begin
        if (out_load)
            out_data_q <= {2'b00,
                           beat_flags,
                           held_valid_q,
                           beat_norm,
                           beat_layer,
                           beat_user,
                           beat_tag};
    end

    assign ev_ready      = ev_ready_q;
    assign m_axis_tdata  = out_data_q;
    assign m_axis_tlast  = out_last_q;
    assign m_axis_tvalid = out_valid_q;

endmodule
