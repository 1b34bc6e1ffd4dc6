// =============================================================================
// sus_basis.v  Residual rebuild, normalization and basis registers
// =============================================================================

module sus_basis (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_enable,
    input  wire [3:0]   round,

    // Coefficients from the norm and selection unit
    input  wire         coef_strobe,
    input  wire [3:0]   coef_valid,
    input  wire [23:0]  coef_user,
    input  wire [127:0] coef_data,
    input  wire         coef_flush,

    // Rebuild
    input  wire         rebuild_start,
    input  wire [5:0]   rebuild_user,
    output wire         rebuild_done,
    input  wire [16:0]  rsqrt_y,
    input  wire [2:0]   rsqrt_shift,

    // Channel word reads
    output wire         chan_read,
    output wire [1:0]   chan_macro,
    output wire [7:0]   chan_addr,

    // Lane operations
    output wire         op_valid,
    output wire [1:0]   op_mode,
    output wire         op_first,
    output wire         op_last,
    output wire [31:0]  rebuild_coef,
    output wire [95:0]  rebuild_basis,
    input  wire         result_valid,
    input  wire [135:0] result_re,
    input  wire [135:0] result_im,

    // Broadcast to the lanes
    input  wire         broadcast_valid,
    input  wire [5:0]   broadcast_antenna,
    output wire [23:0]  basis_value,

    // Coefficient bank
    output wire         coef_ce,
    output wire         coef_we,
    output wire [7:0]   coef_addr,
    output wire [127:0] coef_wdata,
    input  wire [127:0] coef_rdata,

    // Basis bank
    output wire         basis_ce,
    output wire         basis_we,
    output wire [7:0]   basis_addr,
    output wire [127:0] basis_wdata,
    input  wire [127:0] basis_rdata
);

    localparam MODE_LOAD    = 2'd2;
    localparam MODE_REBUILD = 2'd3;

    // -------------------------------------------------------------------------
    // Coefficient staging
    // -------------------------------------------------------------------------

    // Users of one quad share a bank word, and a batch can end one quad and
    // start the next, so the four lanes are taken one a cycle
    reg          walk_run_q;
    reg  [1:0]   walk_lane_q;
    reg          stage_valid_q;
    reg  [3:0]   stage_quad_q;
    reg  [127:0] stage_data_q;

    wire         walk_take;
    wire [5:0]   walk_user;
    wire [31:0]  walk_coef;
    wire         walk_new_quad;
    wire         stage_write;

    assign walk_take     = walk_run_q & coef_valid[walk_lane_q];
    assign walk_user     = coef_user[6*walk_lane_q +: 6];
    assign walk_coef     = coef_data[32*walk_lane_q +: 32];
    assign walk_new_quad = stage_valid_q & (stage_quad_q != walk_user[5:2]);
    assign stage_write   = (walk_take & walk_new_quad) | (coef_flush & stage_valid_q);

    always @(posedge clk) begin
        if (!rst_n) begin
            walk_run_q    <= 1'b0;
            walk_lane_q   <= 2'd0;
            stage_valid_q <= 1'b0;
        end else begin
            if (coef_strobe) begin
                walk_run_q  <= 1'b1;
                walk_lane_q <= 2'd0;
            end else if (walk_run_q) begin
                walk_run_q  <= (walk_lane_q != 2'd3);
                walk_lane_q <= walk_lane_q + 2'd1;
            end

            if (walk_take)
                stage_valid_q <= 1'b1;
            else if (coef_flush)
                stage_valid_q <= 1'b0;
        end
    end

    // A new quad writes out the old one in the cycle that replaces it
    always @(posedge clk) begin
        if (walk_take) begin
            stage_quad_q <= walk_user[5:2];
            // Write the user slot through a case rather than an indexed part
            // select, which the Yosys netlist does not simulate as the RTL does
            case (walk_user[1:0])
                2'd0:    stage_data_q[31:0]   <= walk_coef;
                2'd1:    stage_data_q[63:32]  <= walk_coef;
                2'd2:    stage_data_q[95:64]  <= walk_coef;
                default: stage_data_q[127:96] <= walk_coef;
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Rebuild sequence
    // -------------------------------------------------------------------------

    // Word w takes one channel read and one basis and coefficient read for
    // each earlier basis vector, the first of them beside the channel read.
    // A word lasts at least four cycles, the time that the normalizer needs
    // for its four antennas.
    reg          issue_q;
    reg  [5:0]   user_q;
    reg  [3:0]   layer_q;
    reg  [3:0]   word_q;
    reg  [3:0]   step_q;
    wire [3:0]   last_step;
    wire         load_step;
    wire         earlier_step;

    assign last_step    = (layer_q < 4'd3) ? 4'd3 : layer_q;
    assign load_step    = issue_q & (step_q == 4'd0);
    assign earlier_step = issue_q & (step_q < layer_q);

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_q <= 1'b0;
            word_q  <= 4'd0;
            step_q  <= 4'd0;
        end else if (rebuild_start) begin
            issue_q <= 1'b1;
            word_q  <= 4'd0;
            step_q  <= 4'd0;
        end else if (issue_q) begin
            if (step_q == last_step) begin
                step_q  <= 4'd0;
                word_q  <= word_q + 4'd1;
                issue_q <= (word_q != 4'd15);
            end else begin
                step_q <= step_q + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rebuild_start) begin
            user_q  <= rebuild_user;
            layer_q <= round;
        end
    end

    // Reads, valid in the cycle after they are decided
    reg          chan_read_q;
    reg  [7:0]   chan_addr_q;
    reg          rebuild_read_q;
    reg  [7:0]   rebuild_basis_addr_q;
    reg  [7:0]   rebuild_coef_addr_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            chan_read_q    <= 1'b0;
            rebuild_read_q <= 1'b0;
        end else begin
            chan_read_q    <= load_step;
            rebuild_read_q <= earlier_step;
        end
    end

    always @(posedge clk) begin
        chan_addr_q          <= {user_q[5:2], word_q};
        rebuild_basis_addr_q <= {step_q, word_q};
        rebuild_coef_addr_q  <= {step_q, user_q[5:2]};
    end

    // The load takes the channel word straight from the bank, one cycle
    // after its read. A basis and coefficient pair is registered first, so
    // its operation comes two cycles after the read.
    reg  [1:0]   load_op_q;
    reg  [2:0]   earlier_op_q;
    reg  [2:0]   earlier_last_q;
    reg          rebuild_data_q;
    reg  [31:0]  rebuild_coef_q;
    reg  [95:0]  rebuild_basis_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            load_op_q      <= 2'b00;
            earlier_op_q   <= 3'b000;
            rebuild_data_q <= 1'b0;
        end else begin
            load_op_q      <= {load_op_q[0], load_step};
            earlier_op_q   <= {earlier_op_q[1:0], earlier_step};
            rebuild_data_q <= rebuild_read_q;
        end
    end

    always @(posedge clk) begin
        earlier_last_q <= {earlier_last_q[1:0], step_q == layer_q - 4'd1};
        if (rebuild_data_q) begin
            rebuild_coef_q  <= coef_rdata[32*user_q[1:0] +: 32];
            rebuild_basis_q <= basis_rdata[95:0];
        end
    end

    assign chan_read     = chan_read_q;
    assign chan_macro    = user_q[1:0];
    assign chan_addr     = chan_addr_q;
    assign op_valid      = load_op_q[1] | earlier_op_q[2];
    assign op_mode       = load_op_q[1] ? MODE_LOAD : MODE_REBUILD;
    assign op_first      = load_op_q[1];
    assign op_last       = load_op_q[1] ? (layer_q == 4'd0) : earlier_last_q[2];
    assign rebuild_coef  = rebuild_coef_q;
    assign rebuild_basis = rebuild_basis_q;

    // -------------------------------------------------------------------------
    // Rebuilt residual
    // -------------------------------------------------------------------------

    reg          rebuild_q;
    reg  [127:0] residual_q;
    reg          normalize_run_q;
    reg  [1:0]   normalize_antenna_q;
    reg  [3:0]   normalize_word_q;

    always @(posedge clk) begin
        if (!rst_n)
            rebuild_q <= 1'b0;
        else if (rebuild_start)
            rebuild_q <= 1'b1;
        else if (rebuild_done)
            rebuild_q <= 1'b0;
    end

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_residual
            wire signed [33:0] sum_re;
            wire signed [33:0] sum_im;
            wire signed [34:0] round_re;
            wire signed [34:0] round_im;
            wire signed [23:0] scaled_re;
            wire signed [23:0] scaled_im;
            wire signed [15:0] residual_re;
            wire signed [15:0] residual_im;

            assign sum_re    = result_re[34*lane +: 34];
            assign sum_im    = result_im[34*lane +: 34];
            assign round_re  = {sum_re[33], sum_re} + 35'sd1024;
            assign round_im  = {sum_im[33], sum_im} + 35'sd1024;
            assign scaled_re = round_re[34:11];
            assign scaled_im = round_im[34:11];

            assign residual_re = (scaled_re[23:15] == {9{scaled_re[23]}}) ? scaled_re[15:0] :
                                 scaled_re[23] ? 16'sh8000 : 16'sh7fff;
            assign residual_im = (scaled_im[23:15] == {9{scaled_im[23]}}) ? scaled_im[15:0] :
                                 scaled_im[23] ? 16'sh8000 : 16'sh7fff;

            always @(posedge clk) begin
                if (rebuild_q && result_valid)
                    residual_q[32*lane +: 32] <= {residual_im, residual_re};
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            normalize_run_q     <= 1'b0;
            normalize_antenna_q <= 2'd0;
            normalize_word_q    <= 4'd0;
        end else if (rebuild_start) begin
            normalize_run_q     <= 1'b0;
            normalize_antenna_q <= 2'd0;
            normalize_word_q    <= 4'd0;
        end else begin
            if (rebuild_q && result_valid) begin
                normalize_run_q     <= 1'b1;
                normalize_antenna_q <= 2'd0;
            end else if (normalize_run_q) begin
                normalize_run_q     <= (normalize_antenna_q != 2'd3);
                normalize_antenna_q <= normalize_antenna_q + 2'd1;
            end
            if (normalize_run_q && normalize_antenna_q == 2'd3)
                normalize_word_q <= normalize_word_q + 4'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Normalization, one antenna a cycle
    // -------------------------------------------------------------------------

    wire signed [15:0] residual_re;
    wire signed [15:0] residual_im;
    wire signed [9:0]  y_low;
    wire signed [8:0]  y_high;

    assign residual_re = residual_q[32*normalize_antenna_q +: 16];
    assign residual_im = residual_q[32*normalize_antenna_q + 16 +: 16];
    assign y_low       = {1'b0, rsqrt_y[8:0]};
    assign y_high      = {1'b0, rsqrt_y[16:9]};

    reg  [1:0]         scale_valid_q;
    reg  [3:0]         scale_antenna_q;
    reg  [7:0]         scale_word_q;

    always @(posedge clk) begin
        if (!rst_n)
            scale_valid_q <= 2'b00;
        else
            scale_valid_q <= {scale_valid_q[0], normalize_run_q};
    end

    always @(posedge clk) begin
        scale_antenna_q <= {scale_antenna_q[1:0], normalize_antenna_q};
        scale_word_q    <= {scale_word_q[3:0], normalize_word_q};
    end

    // Stage 1, e y split at bit 9 of y
    reg  signed [25:0] low_re_q;
    reg  signed [25:0] low_im_q;
    reg  signed [24:0] high_re_q;
    reg  signed [24:0] high_im_q;

    always @(posedge clk) begin
        if (normalize_run_q) begin
            low_re_q  <= residual_re * y_low;
            low_im_q  <= residual_im * y_low;
            high_re_q <= residual_re * y_high;
            high_im_q <= residual_im * y_high;
        end
    end

    // Stage 2, product and rounding constant 2^(18 - x), kept above bit 11
    // since the shift is at least 12
    reg  signed [21:0] scaled_re_q;
    reg  signed [21:0] scaled_im_q;
    wire        [33:0] rounded_re;
    wire        [33:0] rounded_im;
    wire        [33:0] half;

    assign half       = 34'd1 << (5'd18 - {2'b00, rsqrt_shift});
    assign rounded_re = {high_re_q, 9'd0} + {{8{low_re_q[25]}}, low_re_q} + half;
    assign rounded_im = {high_im_q, 9'd0} + {{8{low_im_q[25]}}, low_im_q} + half;

    always @(posedge clk) begin
        if (scale_valid_q[0]) begin
            scaled_re_q <= rounded_re[33:12];
            scaled_im_q <= rounded_im[33:12];
        end
    end

    // Stage 3, shift by 19 - x and saturate to 12 bits
    wire signed [21:0] shifted_re;
    wire signed [21:0] shifted_im;
    wire        [2:0]  right;
    wire signed [11:0] basis_re;
    wire signed [11:0] basis_im;

    assign right      = 3'd7 - rsqrt_shift;
    assign shifted_re = scaled_re_q >>> right;
    assign shifted_im = scaled_im_q >>> right;

    assign basis_re = (shifted_re[21:11] == {11{shifted_re[21]}}) ? shifted_re[11:0] :
                      shifted_re[21] ? 12'sh800 : 12'sh7ff;
    assign basis_im = (shifted_im[21:11] == {11{shifted_im[21]}}) ? shifted_im[11:0] :
                      shifted_im[21] ? 12'sh800 : 12'sh7ff;

    reg  [71:0]        collect_q;
    reg                done_q;
    wire               word_write;
    wire [3:0]         word_index;
    wire [95:0]        word_data;

    // Also collects the bank copy, which never overlaps a rebuild
    reg  [23:0] basis_value_q;
    reg         copy_pending_q;
    reg         copy_take_q;
    reg  [5:0]  copy_antenna_q;
    wire        collect_copy;
    wire        collect_take;
    wire [1:0]  collect_antenna;
    wire [23:0] collect_value;

    assign collect_copy    = copy_pending_q & copy_take_q;
    assign collect_take    = scale_valid_q[1] | collect_copy;
    assign collect_antenna = scale_valid_q[1] ? scale_antenna_q[3:2] : copy_antenna_q[1:0];
    assign collect_value   = scale_valid_q[1] ? {basis_im, basis_re} : basis_value_q;

    always @(posedge clk) begin
        if (collect_take) begin
            case (collect_antenna)
                2'd0:    collect_q[23:0]  <= collect_value;
                2'd1:    collect_q[47:24] <= collect_value;
                2'd2:    collect_q[71:48] <= collect_value;
                default: ;
            endcase
        end
    end

    // The fourth antenna closes the word
    assign word_write = scale_valid_q[1] & (scale_antenna_q[3:2] == 2'd3);
    assign word_index = scale_word_q[7:4];
    assign word_data  = {basis_im, basis_re, collect_q};

    always @(posedge clk) begin
        if (!rst_n)
            done_q <= 1'b0;
        else
            done_q <= word_write & (word_index == 4'd15);
    end

    assign rebuild_done = done_q;

    // -------------------------------------------------------------------------
    // Basis registers
    // -------------------------------------------------------------------------

    wire [1535:0] basis_all;

    genvar word;
    generate
        for (word = 0; word < 16; word = word + 1) begin : g_word
            wire        word_clk;
            reg  [95:0] basis_q;

            sus_clock_gate u_word_gate (
                .clk         (clk),
                .enable      (word_write && (word_index == word)),
                .test_enable (scan_enable),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk)
                basis_q <= word_data;

            assign basis_all[96*word +: 96] = basis_q;
        end
    endgenerate

    reg  [95:0] broadcast_word;

    integer index;

    always @(*) begin
        broadcast_word = 96'd0;
        for (index = 0; index < 16; index = index + 1)
            broadcast_word = broadcast_word | ({96{broadcast_antenna[5:2] == index[3:0]}} & basis_all[96*index +: 96]);
    end

    always @(posedge clk)
        basis_value_q <= broadcast_word[24*broadcast_antenna[1:0] +: 24];

    assign basis_value = basis_value_q;

    // -------------------------------------------------------------------------
    // Basis bank copy
    // -------------------------------------------------------------------------

    // The bank port is busy with reads during the rebuild, so b_k is written
    // during the first batch of the next pass. The broadcast register walks
    // the antennas in order there, and every fourth value closes a word.
    wire        copy_close;

    assign copy_close = copy_pending_q & copy_take_q & (copy_antenna_q[1:0] == 2'd3);

    always @(posedge clk) begin
        if (!rst_n) begin
            copy_pending_q <= 1'b0;
            copy_take_q    <= 1'b0;
        end else begin
            if (done_q)
                copy_pending_q <= 1'b1;
            else if (copy_close && copy_antenna_q[5:2] == 4'd15)
                copy_pending_q <= 1'b0;
            copy_take_q <= broadcast_valid;
        end
    end

    always @(posedge clk)
        copy_antenna_q <= broadcast_antenna;

    // -------------------------------------------------------------------------
    // Bank ports
    // -------------------------------------------------------------------------

    wire [3:0] coef_layer;

    assign coef_layer = round - 4'd1;

    assign coef_ce     = stage_write | rebuild_read_q;
    assign coef_we     = stage_write;
    assign coef_addr   = stage_write ? {coef_layer, stage_quad_q} : rebuild_coef_addr_q;
    assign coef_wdata  = stage_data_q;

    assign basis_ce    = copy_close | rebuild_read_q;
    assign basis_we    = copy_close;
    assign basis_addr  = copy_close ? {layer_q, copy_antenna_q[5:2]} : rebuild_basis_addr_q;
    assign basis_wdata = {32'd0, basis_value_q, collect_q};

endmodule
