// =============================================================================
// lochsa_sus.v  Greedy semi-orthogonal user selector, top level
// =============================================================================

module lochsa_sus (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [127:0] s_axis_tdata,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    output wire [63:0]  m_axis_tdata,
    output wire         m_axis_tlast,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,

    input  wire         scan_enable,
    input  wire [31:0]  scan_in,
    output wire [31:0]  scan_out
);

    localparam LANES = 4;

    // -------------------------------------------------------------------------
    // Reset tree
    // -------------------------------------------------------------------------

    wire        port_enable;
    wire [6:0]  rst_copy_n;

    sus_reset u_reset (
        .clk         (clk),
        .rst_n       (rst_n),
        .rst_pin_n   (),
        .port_enable (port_enable),
        .rst_copy_n  (rst_copy_n)
    );

    // -------------------------------------------------------------------------
    // Channel loader
    // -------------------------------------------------------------------------

    wire         loader_tready;
    wire         load_we;
    wire         load_set;
    wire [1:0]   load_macro;
    wire [7:0]   load_addr;
    wire [127:0] load_wdata;
    wire [1:0]   set_release;
    wire [1:0]   set_full;
    wire [47:0]  set_tag;
    wire [31:0]  set_threshold;
    wire [7:0]   set_layers;
    wire [1:0]   set_len_err;
    wire [1:0]   set_cfg_err;

    sus_loader u_loader (
        .clk           (clk),
        .rst_n         (rst_copy_n[0]),
        .rst_config_n  (rst_copy_n[1]),
        .scan_enable   (scan_enable),
        .port_enable   (port_enable),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (loader_tready),
        .load_we       (load_we),
        .load_set      (load_set),
        .load_macro    (load_macro),
        .load_addr     (load_addr),
        .load_wdata    (load_wdata),
        .set_release   (set_release),
        .set_full      (set_full),
        .set_tag       (set_tag),
        .set_threshold (set_threshold),
        .set_layers    (set_layers),
        .set_len_err   (set_len_err),
        .set_cfg_err   (set_cfg_err)
    );

    assign s_axis_tready = loader_tready & port_enable;

    // -------------------------------------------------------------------------
    // Channel bank
    // -------------------------------------------------------------------------

    wire         rd_set;
    wire [3:0]   rd_ce;
    wire [31:0]  rd_addr;
    wire [511:0] rd_data;

    wire [3:0]   write_a;
    wire [3:0]   write_b;
    wire [3:0]   ce_a;
    wire [3:0]   ce_b;
    wire [31:0]  addr_a;
    wire [31:0]  addr_b;
    wire [511:0] rdata_a;
    wire [511:0] rdata_b;

    // The loader fills only an empty set and the sequencer reads only a
    // full one, so the two never meet on a macro
    genvar macro;
    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : g_bank_port
            assign write_a[macro] = load_we & ~load_set & (load_macro == macro);
            assign write_b[macro] = load_we &  load_set & (load_macro == macro);
            assign ce_a[macro]    = write_a[macro] | (rd_ce[macro] & ~rd_set);
            assign ce_b[macro]    = write_b[macro] | (rd_ce[macro] &  rd_set);

            assign addr_a[8*macro +: 8] = write_a[macro] ? load_addr : rd_addr[8*macro +: 8];
            assign addr_b[8*macro +: 8] = write_b[macro] ? load_addr : rd_addr[8*macro +: 8];

            // Set multiplexer, placed in the channel between the pair
            assign rd_data[128*macro +: 128] = rd_set ? rdata_b[128*macro +: 128]
                                                      : rdata_a[128*macro +: 128];
        end
    endgenerate

    sus_sram u_bank_a_0 (
        .clk   (clk),
        .ce    (ce_a[0]),
        .we    (write_a[0]),
        .addr  (addr_a[7:0]),
        .wdata (load_wdata),
        .rdata (rdata_a[127:0])
    );

    sus_sram u_bank_a_1 (
        .clk   (clk),
        .ce    (ce_a[1]),
        .we    (write_a[1]),
        .addr  (addr_a[15:8]),
        .wdata (load_wdata),
        .rdata (rdata_a[255:128])
    );

    sus_sram u_bank_a_2 (
        .clk   (clk),
        .ce    (ce_a[2]),
        .we    (write_a[2]),
        .addr  (addr_a[23:16]),
        .wdata (load_wdata),
        .rdata (rdata_a[383:256])
    );

    sus_sram u_bank_a_3 (
        .clk   (clk),
        .ce    (ce_a[3]),
        .we    (write_a[3]),
        .addr  (addr_a[31:24]),
        .wdata (load_wdata),
        .rdata (rdata_a[511:384])
    );

    sus_sram u_bank_b_0 (
        .clk   (clk),
        .ce    (ce_b[0]),
        .we    (write_b[0]),
        .addr  (addr_b[7:0]),
        .wdata (load_wdata),
        .rdata (rdata_b[127:0])
    );

    sus_sram u_bank_b_1 (
        .clk   (clk),
        .ce    (ce_b[1]),
        .we    (write_b[1]),
        .addr  (addr_b[15:8]),
        .wdata (load_wdata),
        .rdata (rdata_b[255:128])
    );

    sus_sram u_bank_b_2 (
        .clk   (clk),
        .ce    (ce_b[2]),
        .we    (write_b[2]),
        .addr  (addr_b[23:16]),
        .wdata (load_wdata),
        .rdata (rdata_b[383:256])
    );

    sus_sram u_bank_b_3 (
        .clk   (clk),
        .ce    (ce_b[3]),
        .we    (write_b[3]),
        .addr  (addr_b[31:24]),
        .wdata (load_wdata),
        .rdata (rdata_b[511:384])
    );

    // -------------------------------------------------------------------------
    // Sequencer
    // -------------------------------------------------------------------------

    wire [111:0] chan_word;
    wire [3:0]   word_capture;
    wire         word_first;
    wire [3:0]   word_advance;
    wire [3:0]   op_valid;
    wire [1:0]   op_mode;
    wire         op_first;
    wire         op_last;
    wire [1:0]   op_antenna;
    wire         broadcast_valid;
    wire [5:0]   broadcast_antenna;

    wire         norm_pass;
    wire         pass_active;
    wire         pass_start;
    wire [15:0]  threshold;
    wire         fetch;
    wire [23:0]  fetch_user;
    wire         winner_clear;
    wire         best_valid;
    wire [5:0]   best_user;
    wire [23:0]  best_norm;
    wire [63:0]  active;

    wire [3:0]   round;
    wire         coef_flush;
    wire         rsqrt_start;
    wire         rsqrt_done;
    wire         rebuild_start;
    wire         rebuild_done;
    wire         rebuild_read;
    wire [1:0]   rebuild_macro;
    wire [7:0]   rebuild_addr;
    wire         rebuild_op_valid;
    wire [1:0]   rebuild_op_mode;
    wire         rebuild_op_first;
    wire         rebuild_op_last;

    wire         ev_valid;
    wire         ev_ready;
    wire         ev_end;
    wire [5:0]   ev_user;
    wire [3:0]   ev_layer;
    wire [23:0]  ev_norm;
    wire [23:0]  ev_tag;
    wire         ev_short;
    wire         ev_len_err;
    wire         ev_cfg_err;

    sus_control u_control (
        .clk               (clk),
        .rst_n             (rst_copy_n[3]),
        .set_full          (set_full),
        .set_tag           (set_tag),
        .set_threshold     (set_threshold),
        .set_layers        (set_layers),
        .set_len_err       (set_len_err),
        .set_cfg_err       (set_cfg_err),
        .set_release       (set_release),
        .rd_set            (rd_set),
        .rd_ce             (rd_ce),
        .rd_addr           (rd_addr),
        .rd_data           (rd_data),
        .chan_word         (chan_word),
        .word_capture      (word_capture),
        .word_first        (word_first),
        .word_advance      (word_advance),
        .op_valid          (op_valid),
        .op_mode           (op_mode),
        .op_first          (op_first),
        .op_last           (op_last),
        .op_antenna        (op_antenna),
        .broadcast_valid   (broadcast_valid),
        .broadcast_antenna (broadcast_antenna),
        .norm_pass         (norm_pass),
        .pass_active       (pass_active),
        .pass_start        (pass_start),
        .threshold         (threshold),
        .fetch             (fetch),
        .fetch_user        (fetch_user),
        .winner_clear      (winner_clear),
        .best_valid        (best_valid),
        .best_user         (best_user),
        .best_norm         (best_norm),
        .active            (active),
        .round             (round),
        .coef_flush        (coef_flush),
        .rsqrt_start       (rsqrt_start),
        .rsqrt_done        (rsqrt_done),
        .rebuild_start     (rebuild_start),
        .rebuild_done      (rebuild_done),
        .rebuild_read      (rebuild_read),
        .rebuild_macro     (rebuild_macro),
        .rebuild_addr      (rebuild_addr),
        .rebuild_op_valid  (rebuild_op_valid),
        .rebuild_op_mode   (rebuild_op_mode),
        .rebuild_op_first  (rebuild_op_first),
        .rebuild_op_last   (rebuild_op_last),
        .ev_valid          (ev_valid),
        .ev_ready          (ev_ready),
        .ev_end            (ev_end),
        .ev_user           (ev_user),
        .ev_layer          (ev_layer),
        .ev_norm           (ev_norm),
        .ev_tag            (ev_tag),
        .ev_short          (ev_short),
        .ev_len_err        (ev_len_err),
        .ev_cfg_err        (ev_cfg_err)
    );

    // -------------------------------------------------------------------------
    // Projection lanes
    // -------------------------------------------------------------------------

    wire [23:0]  basis_value;
    wire [31:0]  rebuild_coef;
    wire [95:0]  rebuild_basis;
    wire [3:0]   result_valid;
    wire [135:0] result_re;
    wire [135:0] result_im;
    wire [63:0]  result_weight;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            sus_lane #(
                .LANE (lane)
            ) u_lane (
                .clk           (clk),
                .rst_n         (rst_copy_n[6]),
                .scan_enable   (scan_enable),
                .chan_word     (chan_word),
                .word_capture  (word_capture[lane]),
                .word_first    (word_first),
                .word_advance  (word_advance[lane]),
                .op_valid      (op_valid[lane]),
                .op_mode       (op_mode),
                .op_first      (op_first),
                .op_last       (op_last),
                .op_antenna    (op_antenna),
                .basis_value   (basis_value),
                .rebuild_coef  (rebuild_coef),
                .rebuild_basis (rebuild_basis[24*lane +: 24]),
                .result_valid  (result_valid[lane]),
                .result_re     (result_re[34*lane +: 34]),
                .result_im     (result_im[34*lane +: 34]),
                .result_weight (result_weight[16*lane +: 16])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Norm and selection
    // -------------------------------------------------------------------------

    wire         coef_strobe;
    wire [3:0]   coef_valid;
    wire [23:0]  coef_user;
    wire [127:0] coef_data;

    sus_select u_select (
        .clk           (clk),
        .rst_n         (rst_copy_n[4]),
        .scan_enable   (scan_enable),
        .norm_pass     (norm_pass),
        .pass_active   (pass_active),
        .pass_start    (pass_start),
        .threshold     (threshold),
        .fetch         (fetch),
        .fetch_user    (fetch_user),
        .result_valid  (result_valid),
        .result_re     (result_re),
        .result_im     (result_im),
        .result_weight (result_weight),
        .coef_strobe   (coef_strobe),
        .coef_valid    (coef_valid),
        .coef_user     (coef_user),
        .coef_data     (coef_data),
        .winner_clear  (winner_clear),
        .best_valid    (best_valid),
        .best_user     (best_user),
        .best_norm     (best_norm),
        .active        (active)
    );

    // -------------------------------------------------------------------------
    // Basis former
    // -------------------------------------------------------------------------

    wire [16:0]  rsqrt_y;
    wire [2:0]   rsqrt_shift;

    wire         coef_ce;
    wire         coef_we;
    wire [7:0]   coef_addr;
    wire [127:0] coef_wdata;
    wire [127:0] coef_rdata;
    wire         basis_ce;
    wire         basis_we;
    wire [7:0]   basis_addr;
    wire [127:0] basis_wdata;
    wire [127:0] basis_rdata;

    sus_rsqrt u_rsqrt (
        .clk    (clk),
        .rst_n  (rst_copy_n[5]),
        .start  (rsqrt_start),
        .norm   (best_norm),
        .done   (rsqrt_done),
        .y      (rsqrt_y),
        .shift  (rsqrt_shift)
    );

    sus_basis u_basis (
        .clk               (clk),
        .rst_n             (rst_copy_n[5]),
        .scan_enable       (scan_enable),
        .round             (round),
        .coef_strobe       (coef_strobe),
        .coef_valid        (coef_valid),
        .coef_user         (coef_user),
        .coef_data         (coef_data),
        .coef_flush        (coef_flush),
        .rebuild_start     (rebuild_start),
        .rebuild_user      (best_user),
        .rebuild_done      (rebuild_done),
        .rsqrt_y           (rsqrt_y),
        .rsqrt_shift       (rsqrt_shift),
        .chan_read         (rebuild_read),
        .chan_macro        (rebuild_macro),
        .chan_addr         (rebuild_addr),
        .op_valid          (rebuild_op_valid),
        .op_mode           (rebuild_op_mode),
        .op_first          (rebuild_op_first),
        .op_last           (rebuild_op_last),
        .rebuild_coef      (rebuild_coef),
        .rebuild_basis     (rebuild_basis),
        .result_valid      (result_valid[0]),
        .result_re         (result_re),
        .result_im         (result_im),
        .broadcast_valid   (broadcast_valid),
        .broadcast_antenna (broadcast_antenna),
        .basis_value       (basis_value),
        .coef_ce           (coef_ce),
        .coef_we           (coef_we),
        .coef_addr         (coef_addr),
        .coef_wdata        (coef_wdata),
        .coef_rdata        (coef_rdata),
        .basis_ce          (basis_ce),
        .basis_we          (basis_we),
        .basis_addr        (basis_addr),
        .basis_wdata       (basis_wdata),
        .basis_rdata       (basis_rdata)
    );

    sus_sram u_coef_bank (
        .clk   (clk),
        .ce    (coef_ce),
        .we    (coef_we),
        .addr  (coef_addr),
        .wdata (coef_wdata),
        .rdata (coef_rdata)
    );

    sus_sram u_basis_bank (
        .clk   (clk),
        .ce    (basis_ce),
        .we    (basis_we),
        .addr  (basis_addr),
        .wdata (basis_wdata),
        .rdata (basis_rdata)
    );

    // -------------------------------------------------------------------------
    // Results
    // -------------------------------------------------------------------------

    wire results_tvalid;

    sus_results u_results (
        .clk           (clk),
        .rst_n         (rst_copy_n[2]),
        .port_enable   (port_enable),
        .ev_valid      (ev_valid),
        .ev_ready      (ev_ready),
        .ev_end        (ev_end),
        .ev_user       (ev_user),
        .ev_layer      (ev_layer),
        .ev_norm       (ev_norm),
        .ev_tag        (ev_tag),
        .ev_short      (ev_short),
        .ev_len_err    (ev_len_err),
        .ev_cfg_err    (ev_cfg_err),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (results_tvalid),
        .m_axis_tready (m_axis_tready)
    );

    assign m_axis_tvalid = results_tvalid & port_enable;

    // -------------------------------------------------------------------------
    // Scan
    // -------------------------------------------------------------------------

    // Chains are stitched after placement, so scan_in is not read here
    assign scan_out = 32'd0;

endmodule
