// =============================================================================
// sus_rsqrt.v  Bit-serial reciprocal square root of a norm
// =============================================================================

module sus_rsqrt (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [23:0] norm,
    output wire        done,
    output wire [16:0] y,
    output wire [2:0]  shift
);

    // -------------------------------------------------------------------------
    // Floor and normalization
    // -------------------------------------------------------------------------

    reg  [23:0] floored_q;
    reg  [2:0]  shift_q;
    reg  [23:0] mantissa_q;
    reg  [2:0]  leading;

    always @(posedge clk) begin
        if (start)
            floored_q <= (norm < 24'd256) ? 24'd256 : norm;
    end

    // Leading zero pairs of the floored norm, at most 7 since it is 256 or more
    always @(*) begin
        if (floored_q[23:22] != 2'b00)
            leading = 3'd0;
        else if (floored_q[21:20] != 2'b00)
            leading = 3'd1;
        else if (floored_q[19:18] != 2'b00)
            leading = 3'd2;
        else if (floored_q[17:16] != 2'b00)
            leading = 3'd3;
        else if (floored_q[15:14] != 2'b00)
            leading = 3'd4;
        else if (floored_q[13:12] != 2'b00)
            leading = 3'd5;
        else if (floored_q[11:10] != 2'b00)
            leading = 3'd6;
        else
            leading = 3'd7;
    end

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    reg        run_q;
    reg        setup_q;
    reg        load_q;
    reg  [4:0] bit_q;
    reg        done_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            setup_q <= 1'b0;
            load_q  <= 1'b0;
            run_q   <= 1'b0;
            bit_q   <= 5'd0;
            done_q  <= 1'b0;
        end else begin
            setup_q <= start;
            load_q  <= setup_q;
            done_q  <= 1'b0;
            if (load_q) begin
                run_q <= 1'b1;
                bit_q <= 5'd16;
            end else if (run_q) begin
                bit_q <= bit_q - 5'd1;
                if (bit_q == 5'd0) begin
                    run_q  <= 1'b0;
                    done_q <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (setup_q) begin
            shift_q    <= leading;
            mantissa_q <= floored_q << {leading, 1'b0};
        end
    end

    // -------------------------------------------------------------------------
    // Digit recurrence
    // -------------------------------------------------------------------------

    // For bit i the remainder is (2^54 - (y 2^(i+1))^2 m) / 2^(2i) and the
    // trial term is (4 y + 1) m, with y the bits found so far. Both stay
    // below 2^41 for every m in [2^22, 2^24), so 42 bits hold them.
    reg  [41:0] remainder_q;
    reg  [41:0] trial_q;
    reg  [16:0] root_q;
    wire [42:0] difference;
    wire        take;
    wire [41:0] trial_taken;
    wire [41:0] trial_kept;

    assign difference  = {1'b0, remainder_q} - {1'b0, trial_q};
    assign take        = ~difference[42];
    assign trial_taken = {trial_q[40:0], 1'b0} + {16'd0, mantissa_q, 1'b0} + {18'd0, mantissa_q};
    assign trial_kept  = {trial_q[40:0], 1'b0} - {18'd0, mantissa_q};

    always @(posedge clk) begin
        if (load_q) begin
            remainder_q <= 42'd1 << 22;
            trial_q     <= {18'd0, mantissa_q};
            root_q      <= 17'd0;
        end else if (run_q) begin
            remainder_q <= take ? {difference[39:0], 2'b00} : {remainder_q[39:0], 2'b00};
            trial_q     <= take ? trial_taken : trial_kept;
            root_q      <= {root_q[15:0], take};
        end
    end

    assign done  = done_q;
    assign y     = root_q;
    assign shift = shift_q;

endmodule
