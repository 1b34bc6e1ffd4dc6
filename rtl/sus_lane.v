// =============================================================================
// sus_lane.v  Complex multiply-accumulate lane
// =============================================================================

module sus_lane #(
    parameter LANE = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_enable,

    // Channel words
    input  wire [111:0] chan_word,
    input  wire         word_capture,
    input  wire         word_first,
    input  wire         word_advance,

    // Operation
    input  wire         op_valid,
    input  wire [1:0]   op_mode,
    input  wire         op_first,
    input  wire         op_last,
    input  wire [1:0]   op_antenna,
    input  wire [23:0]  basis_value,
    input  wire [31:0]  rebuild_coef,
    input  wire [23:0]  rebuild_basis,

    // Result
    output wire         result_valid,
    output wire [33:0]  result_re,
    output wire [33:0]  result_im,
    output wire [15:0]  result_weight
);

    localparam MODE_NORM    = 2'd0;
    localparam MODE_PROJECT = 2'd1;
    localparam MODE_LOAD    = 2'd2;
    localparam MODE_REBUILD = 2'd3;

    // -------------------------------------------------------------------------
    // Clock gate
    // -------------------------------------------------------------------------

    reg         valid_s1_q;
    reg         valid_s2_q;
    reg         valid_s3_q;
    reg         result_valid_q;
    wire        lane_clk;
    wire        lane_enable;

    assign lane_enable = ~rst_n | word_capture | word_advance | op_valid
                       | valid_s1_q | valid_s2_q | valid_s3_q | result_valid_q;

    sus_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (scan_enable),
        .gated_clk   (lane_clk)
    );

    // -------------------------------------------------------------------------
    // Word registers
    // -------------------------------------------------------------------------

    reg  [95:0] next_word_q;
    reg  [95:0] current_word_q;
    reg  [15:0] next_weight_q;
    reg  [15:0] weight_q;

    always @(posedge lane_clk) begin
        if (word_capture)
            next_word_q <= chan_word[95:0];
        if (word_capture && word_first)
            next_weight_q <= chan_word[111:96];
        if (word_advance)
            current_word_q <= next_word_q;
    end

    // -------------------------------------------------------------------------
    // Operands
    // -------------------------------------------------------------------------

    wire [23:0] sample;
    wire [23:0] load_sample;
    reg  [31:0] x_operand;
    reg  [23:0] y_operand;

    assign sample      = current_word_q[24*op_antenna +: 24];
    assign load_sample = chan_word[24*LANE +: 24];

    // A load multiplies by 1024 on both halves, so that stage 3 can pair the
    // products into 2048 h without a separate path
    always @(*) begin
        case (op_mode)
            MODE_NORM: begin
                x_operand = {{4{sample[23]}}, sample[23:12], {4{sample[11]}}, sample[11:0]};
                y_operand = sample;
            end
            MODE_PROJECT: begin
                x_operand = {{4{sample[23]}}, sample[23:12], {4{sample[11]}}, sample[11:0]};
                y_operand = basis_value;
            end
            MODE_LOAD: begin
                x_operand = {{4{load_sample[23]}}, load_sample[23:12], {4{load_sample[11]}}, load_sample[11:0]};
                y_operand = {12'd1024, 12'd1024};
            end
            default: begin
                x_operand = rebuild_coef;
                y_operand = rebuild_basis;
            end
        endcase
    end

    reg  signed [15:0] x_re_q;
    reg  signed [15:0] x_im_q;
    reg  signed [11:0] y_re_q;
    reg  signed [11:0] y_im_q;
    reg         [1:0]  mode_s1_q;
    reg                first_s1_q;
    reg                last_s1_q;

    always @(posedge lane_clk) begin
        if (!rst_n)
            valid_s1_q <= 1'b0;
        else
            valid_s1_q <= op_valid;
    end

    always @(posedge lane_clk) begin
        if (op_valid) begin
            x_re_q     <= x_operand[15:0];
            x_im_q     <= x_operand[31:16];
            y_re_q     <= y_operand[11:0];
            y_im_q     <= y_operand[23:12];
            mode_s1_q  <= op_mode;
            first_s1_q <= op_first;
            last_s1_q  <= op_last;
        end
    end

    // -------------------------------------------------------------------------
    // Products, split at bit 6 of y
    // -------------------------------------------------------------------------

    // Products: 1 xre yre, 2 xim yim, 3 xim yre, 4 xre yim
    reg  signed [22:0] low_1_q;
    reg  signed [22:0] low_2_q;
    reg  signed [22:0] low_3_q;
    reg  signed [22:0] low_4_q;
    reg  signed [21:0] high_1_q;
    reg  signed [21:0] high_2_q;
    reg  signed [21:0] high_3_q;
    reg  signed [21:0] high_4_q;
    reg         [1:0]  mode_s2_q;
    reg                first_s2_q;
    reg                last_s2_q;

    wire signed [6:0]  y_re_low;
    wire signed [6:0]  y_im_low;
    wire signed [5:0]  y_re_high;
    wire signed [5:0]  y_im_high;

    assign y_re_low  = {1'b0, y_re_q[5:0]};
    assign y_im_low  = {1'b0, y_im_q[5:0]};
    assign y_re_high = y_re_q[11:6];
    assign y_im_high = y_im_q[11:6];

    always @(posedge lane_clk) begin
        if (!rst_n)
            valid_s2_q <= 1'b0;
        else
            valid_s2_q <= valid_s1_q;
    end

    always @(posedge lane_clk) begin
        if (valid_s1_q) begin
            low_1_q    <= x_re_q * y_re_low;
            low_2_q    <= x_im_q * y_im_low;
            low_3_q    <= x_im_q * y_re_low;
            low_4_q    <= x_re_q * y_im_low;
            high_1_q   <= x_re_q * y_re_high;
            high_2_q   <= x_im_q * y_im_high;
            high_3_q   <= x_im_q * y_re_high;
            high_4_q   <= x_re_q * y_im_high;
            mode_s2_q  <= mode_s1_q;
            first_s2_q <= first_s1_q;
            last_s2_q  <= last_s1_q;
        end
    end

    // -------------------------------------------------------------------------
    // Complex sum
    // -------------------------------------------------------------------------

    // Projection re = p1 + p2, im = p3 - p4. A rebuild subtracts c b, so
    // re = p2 - p1, im = -p3 - p4. A load gives re = p1 + p4, im = p2 + p3.
    // A product is negated as its two inverted halves plus 2.
    wire               rebuild_s2;
    wire               load_s2;
    wire               negate_a;
    wire               negate_im_b;
    wire        [21:0] high_re_b;
    wire        [22:0] low_re_b;
    wire        [21:0] high_im_b;
    wire        [22:0] low_im_b;
    wire        [29:0] re_a_high;
    wire        [29:0] re_a_low;
    wire        [29:0] re_b_high;
    wire        [29:0] re_b_low;
    wire        [29:0] im_a_high;
    wire        [29:0] im_a_low;
    wire        [29:0] im_b_high;
    wire        [29:0] im_b_low;

    reg  signed [29:0] sum_re_q;
    reg  signed [29:0] sum_im_q;
    reg                first_s3_q;
    reg                last_s3_q;

    assign rebuild_s2  = (mode_s2_q == MODE_REBUILD);
    assign load_s2     = (mode_s2_q == MODE_LOAD);
    assign negate_a    = rebuild_s2;
    assign negate_im_b = ~load_s2;

    assign high_re_b = load_s2 ? high_4_q : high_2_q;
    assign low_re_b  = load_s2 ? low_4_q  : low_2_q;
    assign high_im_b = load_s2 ? high_2_q : high_4_q;
    assign low_im_b  = load_s2 ? low_2_q  : low_4_q;

    assign re_a_high = {{2{high_1_q[21]}}, high_1_q, 6'd0} ^ {30{negate_a}};
    assign re_a_low  = {{7{low_1_q[22]}}, low_1_q}         ^ {30{negate_a}};
    assign re_b_high = {{2{high_re_b[21]}}, high_re_b, 6'd0};
    assign re_b_low  = {{7{low_re_b[22]}}, low_re_b};
    assign im_a_high = {{2{high_3_q[21]}}, high_3_q, 6'd0} ^ {30{negate_a}};
    assign im_a_low  = {{7{low_3_q[22]}}, low_3_q}         ^ {30{negate_a}};
    assign im_b_high = {{2{high_im_b[21]}}, high_im_b, 6'd0} ^ {30{negate_im_b}};
    assign im_b_low  = {{7{low_im_b[22]}}, low_im_b}         ^ {30{negate_im_b}};

    always @(posedge lane_clk) begin
        if (!rst_n)
            valid_s3_q <= 1'b0;
        else
            valid_s3_q <= valid_s2_q;
    end

    always @(posedge lane_clk) begin
        if (valid_s2_q) begin
            sum_re_q   <= re_a_high + re_a_low + re_b_high + re_b_low + {28'd0, negate_a, 1'b0};
            sum_im_q   <= im_a_high + im_a_low + im_b_high + im_b_low + {28'd0, negate_a, 1'b0} + {28'd0, negate_im_b, 1'b0};
            first_s3_q <= first_s2_q;
            last_s3_q  <= last_s2_q;
        end
    end

    // -------------------------------------------------------------------------
    // Accumulator
    // -------------------------------------------------------------------------

    reg  signed [33:0] acc_re_q;
    reg  signed [33:0] acc_im_q;
    wire signed [33:0] base_re;
    wire signed [33:0] base_im;

    assign base_re = first_s3_q ? 34'sd0 : acc_re_q;
    assign base_im = first_s3_q ? 34'sd0 : acc_im_q;

    always @(posedge lane_clk) begin
        if (valid_s3_q) begin
            acc_re_q <= base_re + {{4{sum_re_q[29]}}, sum_re_q};
            acc_im_q <= base_im + {{4{sum_im_q[29]}}, sum_im_q};
        end
    end

    // The weight moves on with the first term of the next batch, which is
    // also the cycle in which the previous result is taken
    always @(posedge lane_clk) begin
        if (valid_s3_q && first_s3_q)
            weight_q <= next_weight_q;
    end

    always @(posedge lane_clk) begin
        if (!rst_n)
            result_valid_q <= 1'b0;
        else
            result_valid_q <= valid_s3_q & last_s3_q;
    end

    assign result_valid  = result_valid_q;
    assign result_re     = acc_re_q;
    assign result_im     = acc_im_q;
    assign result_weight = weight_q;

endmodule
