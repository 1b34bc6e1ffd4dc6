// =============================================================================
// sus_control.v  Group, round and batch sequencer
// =============================================================================

module sus_control (
    input  wire         clk,
    input  wire         rst_n,

    // Bank sets
    input  wire [1:0]   set_full,
    input  wire [47:0]  set_tag,
    input  wire [31:0]  set_threshold,
    input  wire [7:0]   set_layers,
    input  wire [1:0]   set_len_err,
    input  wire [1:0]   set_cfg_err,
    output wire [1:0]   set_release,

    // Channel bank reads
    output wire         rd_set,
    output wire [3:0]   rd_ce,
    output wire [31:0]  rd_addr,
    input  wire [511:0] rd_data,

    // Lanes
    output wire [111:0] chan_word,
    output wire [3:0]   word_capture,
    output wire         word_first,
    output wire [3:0]   word_advance,
    output wire [3:0]   op_valid,
    output wire [1:0]   op_mode,
    output wire         op_first,
    output wire         op_last,
    output wire [1:0]   op_antenna,
    output wire         broadcast_valid,
    output wire [5:0]   broadcast_antenna,

    // Norm and selection
    output wire         norm_pass,
    output wire         pass_active,
    output wire         pass_start,
    output wire [15:0]  threshold,
    output wire         fetch,
    output wire [23:0]  fetch_user,
    output wire         winner_clear,
    input  wire         best_valid,
    input  wire [5:0]   best_user,
    input  wire [23:0]  best_norm,
    input  wire [63:0]  active,

    // Basis former
    output wire [3:0]   round,
    output wire         coef_flush,
    output wire         rsqrt_start,
    input  wire         rsqrt_done,
    output wire         rebuild_start,
    input  wire         rebuild_done,
    input  wire         rebuild_read,
    input  wire [1:0]   rebuild_macro,
    input  wire [7:0]   rebuild_addr,
    input  wire         rebuild_op_valid,
    input  wire [1:0]   rebuild_op_mode,
    input  wire         rebuild_op_first,
    input  wire         rebuild_op_last,

    // Result events
    output wire         ev_valid,
    input  wire         ev_ready,
    output wire         ev_end,
    output wire [5:0]   ev_user,
    output wire [3:0]   ev_layer,
    output wire [23:0]  ev_norm,
    output wire [23:0]  ev_tag,
    output wire         ev_short,
    output wire         ev_len_err,
    output wire         ev_cfg_err
);

    localparam MODE_NORM    = 2'd0;
    localparam MODE_PROJECT = 2'd1;

    localparam STATE_IDLE    = 4'd0;
    localparam STATE_FIND    = 4'd1;
    localparam STATE_PASS    = 4'd2;
    localparam STATE_DRAIN   = 4'd3;
    localparam STATE_WINNER  = 4'd4;
    localparam STATE_EVENT   = 4'd5;
    localparam STATE_RSQRT   = 4'd6;
    localparam STATE_REBUILD = 4'd7;
    localparam STATE_END     = 4'd8;
    localparam STATE_RELEASE = 4'd9;

    // The last batch takes 6 cycles from its last read to its last operation,
    // 4 in the lane and 8 in the norm and selection unit
    localparam DRAIN_CYCLES  = 5'd18;

    // -------------------------------------------------------------------------
    // Group
    // -------------------------------------------------------------------------

    reg  [3:0]  state_q;
    reg         set_q;
    reg  [3:0]  round_q;
    reg  [4:0]  drain_q;
    reg  [1:0]  release_q;
    reg  [15:0] threshold_q;
    reg  [3:0]  layer_field_q;

    wire        group_error;
    wire        last_layer;

    assign group_error = set_len_err[set_q] | set_cfg_err[set_q];
    assign last_layer  = (round_q == layer_field_q);
    assign threshold   = threshold_q;
    assign norm_pass   = (round_q == 4'd0);

    // The set's threshold and layer count, held for the selection
    always @(posedge clk) begin
        if (state_q == STATE_IDLE) begin
            threshold_q   <= set_threshold[16*set_q +: 16];
            layer_field_q <= set_layers[4*set_q +: 4];
        end
    end

    // -------------------------------------------------------------------------
    // User finder
    // -------------------------------------------------------------------------

    // Next active user above the ones already taken in this pass
    function [6:0] first_set;
        input [63:0] bits;
        integer index;
        begin
            first_set = 7'd0;
            for (index = 63; index >= 0; index = index - 1)
                if (bits[index])
                    first_set = {1'b1, index[5:0]};
        end
    endfunction

    reg  [63:0] remain_q;
    reg         find_run_q;
    reg  [1:0]  find_lane_q;
    reg  [23:0] pending_user_q;
    reg  [3:0]  pending_valid_q;
    reg         pass_init_q;
    wire [6:0]  found;
    wire        find_start;

    assign found = first_set(remain_q);

    always @(posedge clk) begin
        if (!rst_n) begin
            find_run_q  <= 1'b0;
            find_lane_q <= 2'd0;
        end else if (find_start) begin
            find_run_q  <= 1'b1;
            find_lane_q <= 2'd0;
        end else if (find_run_q) begin
            find_run_q  <= (find_lane_q != 2'd3);
            find_lane_q <= find_lane_q + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (pass_init_q) begin
            remain_q <= norm_pass ? {64{1'b1}} : active;
        end else if (find_run_q) begin
            pending_valid_q[find_lane_q] <= found[6];
            // Write the lane slot through a case rather than an indexed part
            // select, which the Yosys netlist does not simulate as the RTL does
            case (find_lane_q)
                2'd0:    pending_user_q[5:0]   <= found[5:0];
                2'd1:    pending_user_q[11:6]  <= found[5:0];
                2'd2:    pending_user_q[17:12] <= found[5:0];
                default: pending_user_q[23:18] <= found[5:0];
            endcase
            if (found[6])
                remain_q[found[5:0]] <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Read side
    // -------------------------------------------------------------------------

    // Lane l reads word w of its user in cycle 4w + l of the batch, so the
    // four lanes never meet on one macro whatever users they hold
    reg         read_run_q;
    reg  [5:0]  tick_q;
    reg  [23:0] read_user_q;
    reg  [3:0]  read_valid_q;
    reg         fetch_q;

    wire [1:0]  tick_lane;
    wire [5:0]  tick_user;
    wire        tick_read;
    wire        batch_next;
    wire        batch_load;

    assign tick_lane  = tick_q[1:0];
    assign tick_user  = read_user_q[6*tick_lane +: 6];
    assign tick_read  = read_run_q & read_valid_q[tick_lane];
    assign batch_next = read_run_q & (tick_q == 6'd63);
    assign batch_load = ((state_q == STATE_FIND) & ~find_run_q & ~pass_init_q & pending_valid_q[0])
                      | (batch_next & pending_valid_q[0]);
    assign find_start = pass_init_q | batch_load;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_run_q <= 1'b0;
            tick_q     <= 6'd0;
            fetch_q    <= 1'b0;
        end else begin
            if (batch_load) begin
                read_run_q <= 1'b1;
                tick_q     <= 6'd0;
            end else if (batch_next) begin
                read_run_q <= 1'b0;
            end else if (read_run_q) begin
                tick_q <= tick_q + 6'd1;
            end
            fetch_q <= read_run_q & (tick_q == 6'd31);
        end
    end

    always @(posedge clk) begin
        if (batch_load) begin
            read_user_q  <= pending_user_q;
            read_valid_q <= pending_valid_q;
        end
    end

    // Read request and operation record, one stage per cycle
    reg         read_ce_q;
    reg  [1:0]  read_macro_q;
    reg  [7:0]  read_addr_q;
    reg  [6:0]  record_valid_q;
    reg  [41:0] record_antenna_q;
    reg  [27:0] record_lanes_q;
    reg  [1:0]  record_read_q;
    reg  [3:0]  record_lane_q;
    reg  [1:0]  record_first_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_ce_q      <= 1'b0;
            record_valid_q <= 7'd0;
            record_read_q  <= 2'd0;
        end else begin
            read_ce_q      <= tick_read;
            record_valid_q <= {record_valid_q[5:0], read_run_q};
            record_read_q  <= {record_read_q[0], tick_read};
        end
    end

    always @(posedge clk) begin
        read_macro_q        <= tick_user[1:0];
        read_addr_q         <= {tick_user[5:2], tick_q[5:2]};
        record_antenna_q    <= {record_antenna_q[35:0], tick_q};
        record_lanes_q      <= {record_lanes_q[23:0], read_valid_q};
        record_lane_q       <= {record_lane_q[1:0], tick_lane};
        record_first_q      <= {record_first_q[0], (tick_q[5:2] == 4'd0)};
    end

    // -------------------------------------------------------------------------
    // Bank port and channel word
    // -------------------------------------------------------------------------

    wire        rebuild_state;
    wire        port_read;
    wire [1:0]  port_macro;
    wire [7:0]  port_addr;
    reg  [1:0]  word_macro_q;

    assign rebuild_state = (state_q == STATE_REBUILD);
    assign port_read     = rebuild_state ? rebuild_read  : read_ce_q;
    assign port_macro    = rebuild_state ? rebuild_macro : read_macro_q;
    assign port_addr     = rebuild_state ? rebuild_addr  : read_addr_q;

    assign rd_set  = set_q;
    assign rd_ce   = {4{port_read}} & (4'b0001 << port_macro);
    assign rd_addr = {4{port_addr}};

    // The word is not registered here. The lanes take it in the cycle after
    // the read, which the bank read path is budgeted for.
    always @(posedge clk)
        word_macro_q <= port_macro;

    assign chan_word = rd_data[128*word_macro_q +: 112];

    // -------------------------------------------------------------------------
    // Lane controls
    // -------------------------------------------------------------------------

    // Capture in the cycle after the read, advance in the cycle before the
    // first antenna of a word, operate six cycles after the read tick
    wire        advance;

    assign advance = record_valid_q[5] & (record_antenna_q[31:30] == 2'b00);

    assign word_capture      = {4{record_read_q[1]}} & (4'b0001 << record_lane_q[3:2]);
    assign word_first        = record_first_q[1];
    assign word_advance      = {4{advance}} & record_lanes_q[23:20];
    assign broadcast_valid   = record_valid_q[5] & ~norm_pass;
    assign broadcast_antenna = record_antenna_q[35:30];

    assign op_valid   = rebuild_state ? {4{rebuild_op_valid}} : ({4{record_valid_q[6]}} & record_lanes_q[27:24]);
    assign op_mode    = rebuild_state ? rebuild_op_mode  : (norm_pass ? MODE_NORM : MODE_PROJECT);
    assign op_first   = rebuild_state ? rebuild_op_first : (record_antenna_q[41:36] == 6'd0);
    assign op_last    = rebuild_state ? rebuild_op_last  : (record_antenna_q[41:36] == 6'd63);
    assign op_antenna = record_antenna_q[37:36];

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    reg         pass_start_q;
    reg         winner_clear_q;
    reg         flush_q;
    reg         rsqrt_start_q;
    reg         rebuild_start_q;

    reg         ev_valid_q;
    reg         ev_end_q;
    reg  [5:0]  ev_user_q;
    reg  [3:0]  ev_layer_q;
    reg  [23:0] ev_norm_q;
    reg         ev_short_q;
    reg         ev_len_err_q;
    reg         ev_cfg_err_q;

    wire        ev_take;

    assign ev_take = ev_valid_q & ev_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            state_q         <= STATE_IDLE;
            set_q           <= 1'b0;
            round_q         <= 4'd0;
            drain_q         <= 5'd0;
            release_q       <= 2'b00;
            pass_init_q     <= 1'b0;
            pass_start_q    <= 1'b0;
            winner_clear_q  <= 1'b0;
            flush_q         <= 1'b0;
            rsqrt_start_q   <= 1'b0;
            rebuild_start_q <= 1'b0;
            ev_valid_q      <= 1'b0;
            ev_end_q        <= 1'b0;
            ev_short_q      <= 1'b0;
            ev_len_err_q    <= 1'b0;
            ev_cfg_err_q    <= 1'b0;
        end else begin
            release_q       <= 2'b00;
            pass_init_q     <= 1'b0;
            pass_start_q    <= 1'b0;
            winner_clear_q  <= 1'b0;
            flush_q         <= 1'b0;
            rsqrt_start_q   <= 1'b0;
            rebuild_start_q <= 1'b0;

            case (state_q)
                STATE_IDLE: begin
                    if (set_full[set_q]) begin
                        round_q <= 4'd0;
                        if (group_error) begin
                            ev_valid_q   <= 1'b1;
                            ev_end_q     <= 1'b1;
                            ev_short_q   <= 1'b0;
                            ev_len_err_q <= set_len_err[set_q];
                            ev_cfg_err_q <= set_cfg_err[set_q];
                            state_q      <= STATE_END;
                        end else begin
                            pass_init_q  <= 1'b1;
                            pass_start_q <= 1'b1;
                            state_q      <= STATE_FIND;
                        end
                    end
                end

                // First batch of a pass, or none when no user is active
                STATE_FIND: begin
                    if (!find_run_q && !pass_init_q)
                        state_q <= pending_valid_q[0] ? STATE_PASS : STATE_WINNER;
                end

                STATE_PASS: begin
                    if (batch_next && !pending_valid_q[0]) begin
                        drain_q <= DRAIN_CYCLES;
                        state_q <= STATE_DRAIN;
                    end
                end

                STATE_DRAIN: begin
                    drain_q <= drain_q - 5'd1;
                    if (drain_q == 5'd0)
                        state_q <= STATE_WINNER;
                end

                STATE_WINNER: begin
                    flush_q <= 1'b1;
                    if (best_valid) begin
                        winner_clear_q <= 1'b1;
                        ev_valid_q     <= 1'b1;
                        ev_end_q       <= 1'b0;
                        ev_user_q      <= best_user;
                        ev_layer_q     <= round_q;
                        ev_norm_q      <= best_norm;
                        state_q        <= STATE_EVENT;
                    end else begin
                        ev_valid_q   <= 1'b1;
                        ev_end_q     <= 1'b1;
                        ev_short_q   <= 1'b1;
                        ev_len_err_q <= 1'b0;
                        ev_cfg_err_q <= 1'b0;
                        state_q      <= STATE_END;
                    end
                end

                // Selection pauses here while the result stream is held
                STATE_EVENT: begin
                    if (ev_take) begin
                        if (last_layer) begin
                            ev_valid_q   <= 1'b1;
                            ev_end_q     <= 1'b1;
                            ev_short_q   <= 1'b0;
                            ev_len_err_q <= 1'b0;
                            ev_cfg_err_q <= 1'b0;
                            state_q      <= STATE_END;
                        end else begin
                            ev_valid_q    <= 1'b0;
                            rsqrt_start_q <= 1'b1;
                            state_q       <= STATE_RSQRT;
                        end
                    end
                end

                STATE_RSQRT: begin
                    if (rsqrt_done) begin
                        rebuild_start_q <= 1'b1;
                        state_q         <= STATE_REBUILD;
                    end
                end

                STATE_REBUILD: begin
                    if (rebuild_done) begin
                        round_q      <= round_q + 4'd1;
                        pass_init_q  <= 1'b1;
                        pass_start_q <= 1'b1;
                        state_q      <= STATE_FIND;
                    end
                end

                STATE_END: begin
                    if (ev_take) begin
                        ev_valid_q <= 1'b0;
                        release_q  <= 2'b01 << set_q;
                        state_q    <= STATE_RELEASE;
                    end
                end

                STATE_RELEASE: begin
                    set_q   <= ~set_q;
                    state_q <= STATE_IDLE;
                end

                default: begin
                    state_q <= STATE_IDLE;
                end
            endcase
        end
    end

    assign set_release   = release_q;
    assign pass_active   = (state_q == STATE_FIND) | (state_q == STATE_PASS) | (state_q == STATE_DRAIN);
    assign pass_start    = pass_start_q;
    assign fetch         = fetch_q;
    assign fetch_user    = read_user_q;
    assign winner_clear  = winner_clear_q;
    assign round         = round_q;
    assign coef_flush    = flush_q;
    assign rsqrt_start   = rsqrt_start_q;
    assign rebuild_start = rebuild_start_q;

    assign ev_valid      = ev_valid_q;
    assign ev_end        = ev_end_q;
    assign ev_user       = ev_user_q;
    assign ev_layer      = ev_layer_q;
    assign ev_norm       = ev_norm_q;
    assign ev_tag        = set_tag[24*set_q +: 24];
    assign ev_short      = ev_short_q;
    assign ev_len_err    = ev_len_err_q;
    assign ev_cfg_err    = ev_cfg_err_q;

endmodule
