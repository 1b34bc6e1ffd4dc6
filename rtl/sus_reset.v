// =============================================================================
// sus_reset.v  Reset pin register, copies and port enable
// =============================================================================

module sus_reset (
    input  wire       clk,
    input  wire       rst_n,
    output wire       rst_pin_n,
    output wire       port_enable,
    output wire [6:0] rst_copy_n
);

    reg rst_pin_q;
    reg rst_level1_q;
    reg rst_release_q;
    reg port_enable_q;

    // Pin register and first level
    always @(posedge clk) begin
        rst_pin_q    <= rst_n;
        rst_level1_q <= rst_pin_q;
    end

    // Second level, one copy a unit
    // Copy order: loader, config, results, control, select, basis, lanes.
    // Each copy sits in its own kept process, because synthesis would
    // otherwise merge the equal registers into one.
    genvar copy;
    generate
        for (copy = 0; copy < 7; copy = copy + 1) begin : g_copy
            reg rst_copy_q;

            (* keep *)
            always @(posedge clk) begin
                rst_copy_q <= rst_level1_q;
            end

            assign rst_copy_n[copy] = rst_copy_q;
        end
    endgenerate

    (* keep *)
    always @(posedge clk) begin
        rst_release_q <= rst_level1_q;
    end

    // Port enable
    // Every level of the tree is ANDed in, so that a reset pulse of one cycle
    // still holds the ports until the units behind them have been reset.
    always @(posedge clk) begin
        port_enable_q <= rst_n & rst_pin_q & rst_level1_q & rst_release_q;
    end

    assign rst_pin_n   = rst_pin_q;
    assign port_enable = port_enable_q;

endmodule
