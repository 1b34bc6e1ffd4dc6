// =============================================================================
// sus_select.v  User norms, threshold test and weighted argmax
// =============================================================================

module sus_select (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_enable,

    // Pass
    input  wire         norm_pass,
    input  wire         pass_active,
    input  wire         pass_start,
    input  wire [15:0]  threshold,

    // Batch users
    input  wire         fetch,
    input  wire [23:0]  fetch_user,

    // Lane results
    input  wire [3:0]   result_valid,
    input  wire [135:0] result_re,
    input  wire [135:0] result_im,
    input  wire [63:0]  result_weight,

    // Coefficients of the last batch
    output wire         coef_strobe,
    output wire [3:0]   coef_valid,
    output wire [23:0]  coef_user,
    output wire [127:0] coef_data,

    // Winner
    input  wire         winner_clear,
    output wire         best_valid,
    output wire [5:0]   best_user,
    output wire [23:0]  best_norm,
    output wire [63:0]  active
);

    localparam LANES = 4;

    // -------------------------------------------------------------------------
    // Batch users and operand fetch
    // -------------------------------------------------------------------------

    // One read port serves the four lanes in turn, and one multiplier forms
    // the threshold product T o of each lane's user before its result comes
    reg  [23:0]   batch_user_q;
    reg           fetch_run_q;
    reg  [1:0]    fetch_lane_q;
    reg           read_valid_q;
    reg           product_valid_q;
    reg           test_valid_q;
    reg  [5:0]    read_user_q;
    reg  [1:0]    read_lane_q;
    reg  [1:0]    product_lane_q;
    reg  [1:0]    test_lane_q;
    reg  [23:0]   read_residual_q;
    reg  [23:0]   read_original_q;
    reg  [15:0]   read_weight_q;
    reg  [23:0]   product_residual_q;
    reg  [15:0]   product_weight_q;
    reg  [27:0]   test_low_q;
    reg  [27:0]   test_high_q;

    wire [1535:0] residual_all;
    wire [1535:0] original_all;
    wire [1023:0] weight_all;
    reg  [23:0]   read_residual;
    reg  [23:0]   read_original;
    reg  [15:0]   read_weight;
    wire [39:0]   test_product;

    integer index;

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_run_q     <= 1'b0;
            fetch_lane_q    <= 2'd0;
            read_valid_q    <= 1'b0;
            product_valid_q <= 1'b0;
            test_valid_q    <= 1'b0;
        end else begin
            if (fetch) begin
                fetch_run_q  <= 1'b1;
                fetch_lane_q <= 2'd0;
            end else if (fetch_run_q) begin
                fetch_run_q  <= (fetch_lane_q != 2'd3);
                fetch_lane_q <= fetch_lane_q + 2'd1;
            end
            read_valid_q    <= fetch_run_q;
            product_valid_q <= read_valid_q;
            test_valid_q    <= product_valid_q;
        end
    end

    always @(posedge clk) begin
        if (fetch)
            batch_user_q <= fetch_user;
    end

    always @(posedge clk) begin
        read_user_q    <= batch_user_q[6*fetch_lane_q +: 6];
        read_lane_q    <= fetch_lane_q;
        product_lane_q <= read_lane_q;
        test_lane_q    <= product_lane_q;
    end

    // Read port
    always @(*) begin
        read_residual = 24'd0;
        read_original = 24'd0;
        read_weight   = 16'd0;
        for (index = 0; index < 64; index = index + 1) begin
            read_residual = read_residual | ({24{read_user_q == index[5:0]}} & residual_all[24*index +: 24]);
            read_original = read_original | ({24{read_user_q == index[5:0]}} & original_all[24*index +: 24]);
            read_weight   = read_weight   | ({16{read_user_q == index[5:0]}} & weight_all[16*index +: 16]);
        end
    end

    always @(posedge clk) begin
        if (read_valid_q) begin
            read_residual_q <= read_residual;
            read_original_q <= read_original;
            read_weight_q   <= read_weight;
        end
    end

    // Threshold product, split at bit 12 of o
    always @(posedge clk) begin
        if (product_valid_q) begin
            product_residual_q <= read_residual_q;
            product_weight_q   <= read_weight_q;
            test_low_q         <= threshold * read_original_q[11:0];
            test_high_q        <= threshold * read_original_q[23:12];
        end
    end

    assign test_product = {test_high_q, 12'd0} + {12'd0, test_low_q};

    // -------------------------------------------------------------------------
    // Lane pipelines
    // -------------------------------------------------------------------------

    reg  [3:0]    valid_s1_q;
    reg  [3:0]    valid_s2_q;
    reg  [3:0]    valid_s3_q;
    reg  [3:0]    valid_s4_q;
    reg  [3:0]    valid_s5_q;
    reg  [3:0]    valid_s6_q;
    reg  [3:0]    present_s1_q;

    wire [3:0]    accept;
    wire [127:0]  coef_bus;
    wire [95:0]   residual_s4;
    wire [3:0]    drop_s4;
    wire [63:0]   weight_s4;
    wire [159:0]  metric_s6;
    wire [3:0]    eligible_s6;

    assign accept = result_valid & {LANES{pass_active}};

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_s1_q <= 4'b0000;
            valid_s2_q <= 4'b0000;
            valid_s3_q <= 4'b0000;
            valid_s4_q <= 4'b0000;
            valid_s5_q <= 4'b0000;
            valid_s6_q <= 4'b0000;
        end else begin
            valid_s1_q <= accept;
            valid_s2_q <= valid_s1_q;
            valid_s3_q <= valid_s2_q;
            valid_s4_q <= valid_s3_q;
            valid_s5_q <= valid_s4_q;
            valid_s6_q <= valid_s5_q;
        end
    end

    always @(posedge clk) begin
        if (accept != 4'b0000)
            present_s1_q <= accept;
    end

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            reg         [23:0] operand_residual_q;
            reg         [39:0] operand_test_q;
            reg         [15:0] operand_weight_q;

            wire signed [33:0] sum_re;
            wire signed [33:0] sum_im;
            wire signed [34:0] round_re;
            wire signed [34:0] round_im;
            wire signed [23:0] scaled_re;
            wire signed [23:0] scaled_im;
            wire signed [15:0] coef_re;
            wire signed [15:0] coef_im;
            reg  signed [15:0] coef_re_q;
            reg  signed [15:0] coef_im_q;

            reg  signed [23:0] square_re_low_q;
            reg  signed [23:0] square_re_high_q;
            reg  signed [23:0] square_im_low_q;
            reg  signed [23:0] square_im_high_q;

            wire signed [33:0] square_sum;
            reg         [25:0] square_scaled_q;

            wire        [23:0] square;
            wire        [24:0] difference;
            wire        [23:0] residual_next;
            wire               drop_next;
            reg         [23:0] residual_s4_q;
            reg                drop_s4_q;

            reg         [27:0] metric_low_q;
            reg         [27:0] metric_high_q;
            reg                eligible_s5_q;

            reg         [39:0] metric_s6_q;
            reg                eligible_s6_q;

            // Operands of the lane's next user
            always @(posedge clk) begin
                if (test_valid_q && test_lane_q == lane) begin
                    operand_residual_q <= product_residual_q;
                    operand_test_q     <= test_product;
                end
            end

            // The norm pass takes the weight from the lane instead
            always @(posedge clk) begin
                if (accept[lane] && norm_pass)
                    operand_weight_q <= result_weight[16*lane +: 16];
                else if (test_valid_q && test_lane_q == lane)
                    operand_weight_q <= product_weight_q;
            end

            // Stage 1, coefficient rounding
            assign sum_re    = result_re[34*lane +: 34];
            assign sum_im    = result_im[34*lane +: 34];
            assign round_re  = {sum_re[33], sum_re} + 35'sd1024;
            assign round_im  = {sum_im[33], sum_im} + 35'sd1024;
            assign scaled_re = round_re[34:11];
            assign scaled_im = round_im[34:11];

            assign coef_re = (scaled_re[23:15] == {9{scaled_re[23]}}) ? scaled_re[15:0] :
                             scaled_re[23] ? 16'sh8000 : 16'sh7fff;
            assign coef_im = (scaled_im[23:15] == {9{scaled_im[23]}}) ? scaled_im[15:0] :
                             scaled_im[23] ? 16'sh8000 : 16'sh7fff;

            // The norm pass parks the raw sum of squares in the coefficient
            // registers, so that it shares the rounding of stage 3 with q
            always @(posedge clk) begin
                if (accept[lane]) begin
                    if (norm_pass) begin
                        coef_re_q <= sum_re[15:0];
                        coef_im_q <= sum_re[31:16];
                    end else begin
                        coef_re_q <= coef_re;
                        coef_im_q <= coef_im;
                    end
                end
            end

            // Stage 2, squares split at bit 8
            always @(posedge clk) begin
                if (valid_s1_q[lane]) begin
                    if (norm_pass) begin
                        square_re_low_q  <= {16'd0, coef_re_q[7:0]};
                        square_re_high_q <= {2'b00, coef_im_q[13:0], coef_re_q[15:8]};
                        square_im_low_q  <= 24'sd0;
                        square_im_high_q <= 24'sd0;
                    end else begin
                        square_re_low_q  <= coef_re_q * $signed({1'b0, coef_re_q[7:0]});
                        square_re_high_q <= coef_re_q * $signed(coef_re_q[15:8]);
                        square_im_low_q  <= coef_im_q * $signed({1'b0, coef_im_q[7:0]});
                        square_im_high_q <= coef_im_q * $signed(coef_im_q[15:8]);
                    end
                end
            end

            // Stage 3, sum of squares rounded by 6
            assign square_sum = {{10{square_re_low_q[23]}}, square_re_low_q}
                              + {{2{square_re_high_q[23]}}, square_re_high_q, 8'd0}
                              + {{10{square_im_low_q[23]}}, square_im_low_q}
                              + {{2{square_im_high_q[23]}}, square_im_high_q, 8'd0}
                              + 34'sd32;

            always @(posedge clk) begin
                if (valid_s2_q[lane]) begin
                    square_scaled_q <= square_sum[31:6];
                end
            end

            // Stage 4, residual update and threshold test
            assign square        = (square_scaled_q[25:24] != 2'b00) ? 24'hffffff : square_scaled_q[23:0];
            assign difference    = {1'b0, operand_residual_q} - {1'b0, square};
            assign residual_next = norm_pass ? square :
                                   difference[24] ? 24'd0 : difference[23:0];
            assign drop_next     = ~norm_pass & (threshold != 16'hffff) & ({square, 16'd0} > operand_test_q);

            always @(posedge clk) begin
                if (valid_s3_q[lane]) begin
                    residual_s4_q <= residual_next;
                    drop_s4_q     <= drop_next;
                end
            end

            // Stage 5, metric split at bit 12
            always @(posedge clk) begin
                if (valid_s4_q[lane]) begin
                    metric_low_q  <= operand_weight_q * residual_s4_q[11:0];
                    metric_high_q <= operand_weight_q * residual_s4_q[23:12];
                    eligible_s5_q <= ~drop_s4_q & (operand_weight_q != 16'd0) & (residual_s4_q != 24'd0);
                end
            end

            // Stage 6, metric
            always @(posedge clk) begin
                if (valid_s5_q[lane]) begin
                    metric_s6_q   <= {metric_high_q, 12'd0} + {12'd0, metric_low_q};
                    eligible_s6_q <= eligible_s5_q;
                end
            end

            assign coef_bus[32*lane +: 32]    = {coef_im_q, coef_re_q};
            assign residual_s4[24*lane +: 24] = residual_s4_q;
            assign drop_s4[lane]              = drop_s4_q;
            assign weight_s4[16*lane +: 16]   = operand_weight_q;
            assign metric_s6[40*lane +: 40]   = metric_s6_q;
            assign eligible_s6[lane]          = eligible_s6_q & valid_s6_q[lane];
        end
    endgenerate

    assign coef_strobe = (valid_s1_q != 4'b0000) & ~norm_pass;
    assign coef_valid  = present_s1_q;
    assign coef_user   = batch_user_q;
    assign coef_data   = coef_bus;

    // -------------------------------------------------------------------------
    // Write-back, one user a cycle
    // -------------------------------------------------------------------------

    reg         write_run_q;
    reg  [1:0]  write_lane_q;
    reg  [3:0]  write_pending_q;
    reg         write_valid_q;
    reg         write_keep_q;
    reg  [5:0]  write_user_q;
    reg  [23:0] write_residual_q;
    reg  [15:0] write_weight_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_run_q   <= 1'b0;
            write_lane_q  <= 2'd0;
            write_valid_q <= 1'b0;
        end else begin
            if (valid_s4_q != 4'b0000) begin
                write_run_q  <= 1'b1;
                write_lane_q <= 2'd0;
            end else if (write_run_q) begin
                write_run_q  <= (write_lane_q != 2'd3);
                write_lane_q <= write_lane_q + 2'd1;
            end
            write_valid_q <= write_run_q & write_pending_q[write_lane_q];
        end
    end

    always @(posedge clk) begin
        if (valid_s4_q != 4'b0000)
            write_pending_q <= valid_s4_q;
    end

    // Registered, because each bit drives 128 user flops
    always @(posedge clk) begin
        write_keep_q     <= ~drop_s4[write_lane_q];
        write_user_q     <= batch_user_q[6*write_lane_q +: 6];
        write_residual_q <= residual_s4[24*write_lane_q +: 24];
        write_weight_q   <= weight_s4[16*write_lane_q +: 16];
    end

    // -------------------------------------------------------------------------
    // Best of the batch
    // -------------------------------------------------------------------------

    // Lanes hold users in rising index order, so a tie goes to the lower
    // lane. The stage 4 residual holds until the next batch.
    wire [39:0] metric_0;
    wire [39:0] metric_1;
    wire [39:0] metric_2;
    wire [39:0] metric_3;
    wire        above_01;
    wire        above_02;
    wire        above_03;
    wire        above_12;
    wire        above_13;
    wire        above_23;
    wire [3:0]  win;

    assign metric_0 = metric_s6[39:0];
    assign metric_1 = metric_s6[79:40];
    assign metric_2 = metric_s6[119:80];
    assign metric_3 = metric_s6[159:120];

    assign above_01 = (metric_0 >= metric_1);
    assign above_02 = (metric_0 >= metric_2);
    assign above_03 = (metric_0 >= metric_3);
    assign above_12 = (metric_1 >= metric_2);
    assign above_13 = (metric_1 >= metric_3);
    assign above_23 = (metric_2 >= metric_3);

    assign win[0] = eligible_s6[0]
                  & (~eligible_s6[1] |  above_01)
                  & (~eligible_s6[2] |  above_02)
                  & (~eligible_s6[3] |  above_03);
    assign win[1] = eligible_s6[1]
                  & (~eligible_s6[0] | ~above_01)
                  & (~eligible_s6[2] |  above_12)
                  & (~eligible_s6[3] |  above_13);
    assign win[2] = eligible_s6[2]
                  & (~eligible_s6[0] | ~above_02)
                  & (~eligible_s6[1] | ~above_12)
                  & (~eligible_s6[3] |  above_23);
    assign win[3] = eligible_s6[3]
                  & (~eligible_s6[0] | ~above_03)
                  & (~eligible_s6[1] | ~above_13)
                  & (~eligible_s6[2] | ~above_23);

    reg         batch_valid_s7_q;
    reg  [39:0] batch_metric_q;
    reg  [5:0]  batch_user_s7_q;
    reg  [23:0] batch_norm_q;

    always @(posedge clk) begin
        if (!rst_n)
            batch_valid_s7_q <= 1'b0;
        else
            batch_valid_s7_q <= (win != 4'b0000);
    end

    always @(posedge clk) begin
        batch_metric_q  <= ({40{win[0]}} & metric_0)
                         | ({40{win[1]}} & metric_1)
                         | ({40{win[2]}} & metric_2)
                         | ({40{win[3]}} & metric_3);
        batch_user_s7_q <= ({6{win[0]}} & batch_user_q[5:0])
                         | ({6{win[1]}} & batch_user_q[11:6])
                         | ({6{win[2]}} & batch_user_q[17:12])
                         | ({6{win[3]}} & batch_user_q[23:18]);
        batch_norm_q    <= ({24{win[0]}} & residual_s4[23:0])
                         | ({24{win[1]}} & residual_s4[47:24])
                         | ({24{win[2]}} & residual_s4[71:48])
                         | ({24{win[3]}} & residual_s4[95:72]);
    end

    // -------------------------------------------------------------------------
    // Running best, compare and update in one cycle
    // -------------------------------------------------------------------------

    // Earlier batches hold lower users, so a later batch needs a strictly
    // larger metric
    reg         best_valid_q;
    reg  [39:0] best_metric_q;
    reg  [5:0]  best_user_q;
    reg  [23:0] best_norm_q;
    wire        best_take;

    assign best_take = batch_valid_s7_q & (~best_valid_q | (batch_metric_q > best_metric_q));

    always @(posedge clk) begin
        if (!rst_n)
            best_valid_q <= 1'b0;
        else if (pass_start)
            best_valid_q <= 1'b0;
        else if (best_take)
            best_valid_q <= 1'b1;
    end

    always @(posedge clk) begin
        if (best_take) begin
            best_metric_q <= batch_metric_q;
            best_user_q   <= batch_user_s7_q;
            best_norm_q   <= batch_norm_q;
        end
    end

    assign best_valid = best_valid_q;
    assign best_user  = best_user_q;
    assign best_norm  = best_norm_q;

    // -------------------------------------------------------------------------
    // User registers
    // -------------------------------------------------------------------------

    reg  [63:0] active_q;

    genvar user;
    generate
        for (user = 0; user < 64; user = user + 1) begin : g_user
            wire        user_write;
            wire        residual_clk;
            wire        original_clk;
            reg  [23:0] residual_q;
            reg  [23:0] original_q;
            reg  [15:0] weight_q;

            assign user_write = write_valid_q && (write_user_q == user);

            sus_clock_gate u_residual_gate (
                .clk         (clk),
                .enable      (user_write),
                .test_enable (scan_enable),
                .gated_clk   (residual_clk)
            );

            // The norm pass writes the weight and the original norm, which
            // equals the residual then
            sus_clock_gate u_original_gate (
                .clk         (clk),
                .enable      (user_write & norm_pass),
                .test_enable (scan_enable),
                .gated_clk   (original_clk)
            );

            always @(posedge residual_clk)
                residual_q <= write_residual_q;

            always @(posedge original_clk) begin
                original_q <= write_residual_q;
                weight_q   <= write_weight_q;
            end

            // Active flag
            always @(posedge clk) begin
                if (!rst_n)
                    active_q[user] <= 1'b0;
                else if (user_write)
                    active_q[user] <= write_keep_q;
                else if (winner_clear && best_user_q == user)
                    active_q[user] <= 1'b0;
            end

            assign residual_all[24*user +: 24] = residual_q;
            assign original_all[24*user +: 24] = original_q;
            assign weight_all[16*user +: 16]   = weight_q;
        end
    endgenerate

    assign active = active_q;

endmodule
