// =============================================================================
// sus_config.v  Pending weights, threshold, layer count and error
// =============================================================================

module sus_config (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_enable,
    input  wire         config_valid,
    input  wire [3:0]   config_index,
    input  wire [127:0] config_data,
    input  wire         config_last,
    input  wire         config_final,
    input  wire [5:0]   weight_user,
    output wire [15:0]  weight,
    output wire [15:0]  threshold,
    output wire [3:0]   layers,
    output wire         cfg_err
);

    // -------------------------------------------------------------------------
    // Pending weights
    // -------------------------------------------------------------------------

    // One register group of eight weights per beat, laid out as in the beat
    wire [1023:0] weight_groups;

    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : g_weights
            wire          group_write;
            wire          group_clk;
            reg  [127:0]  group_q;

            assign group_write = config_valid && (config_index == group);

            // The gate stays open in reset so that the reset value is loaded
            sus_clock_gate u_gate (
                .clk         (clk),
                .enable      (group_write | ~rst_n),
                .test_enable (scan_enable),
                .gated_clk   (group_clk)
            );

            always @(posedge group_clk) begin
                if (!rst_n)
                    group_q <= {8{16'h8000}};
                else
                    group_q <= config_data;
            end

            assign weight_groups[128*group+127:128*group] = group_q;
        end
    endgenerate

    // Weight read for the bank word
    assign weight = weight_groups[16*weight_user +: 16];

    // -------------------------------------------------------------------------
    // Threshold, layer count and error
    // -------------------------------------------------------------------------

    reg  [15:0] threshold_q;
    reg  [3:0]  layers_q;
    reg         cfg_err_q;

    wire packet_end;
    wire well_formed;

    assign packet_end  = config_valid & (config_last | config_final);
    assign well_formed = config_last & config_final;

    // Beat 8 is taken only when it closes a well-formed packet
    always @(posedge clk) begin
        if (!rst_n) begin
            threshold_q <= 16'hffff;
            layers_q    <= 4'd15;
        end else if (packet_end && well_formed) begin
            threshold_q <= config_data[15:0];
            layers_q    <= config_data[19:16];
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            cfg_err_q <= 1'b0;
        else if (packet_end)
            cfg_err_q <= ~well_formed;
    end

    assign threshold = threshold_q;
    assign layers    = layers_q;
    assign cfg_err   = cfg_err_q;

endmodule
