// =============================================================================
// xreset_tb.v  Four-state check of control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module xreset_tb;

    reg          clk;
    reg          rst_n;
    reg  [127:0] s_axis_tdata;
    reg          s_axis_tuser;
    reg          s_axis_tlast;
    reg          s_axis_tvalid;
    wire         s_axis_tready;
    wire [63:0]  m_axis_tdata;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;
    reg          m_axis_tready;
    reg          scan_enable;
    reg  [31:0]  scan_in;
    wire [31:0]  scan_out;

    reg  [135:0] stim [0:8191];
    reg  [71:0]  result_file [0:255];
    integer      expected;
    integer      packets;
    integer      beat;
    integer      cycle;
    integer      errors;
    integer      results;
    integer      last_beats;
    integer      checked;
    reg          taken;

    lochsa_sus dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .scan_enable   (scan_enable),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #0.625 clk = ~clk;

    // Control outputs must be known in every cycle after the reset
    always @(posedge clk) begin
        if (checked) begin
            if (^{s_axis_tready, m_axis_tvalid, scan_out} === 1'bx) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("XRESET FAIL cycle %0d: tready %b tvalid %b scan_out %h",
                             cycle, s_axis_tready, m_axis_tvalid, scan_out);
            end
            if (m_axis_tvalid === 1'b1 && (^{m_axis_tlast, m_axis_tdata} === 1'bx)) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("XRESET FAIL cycle %0d: result beat %b %h", cycle, m_axis_tlast, m_axis_tdata);
            end
        end
    end

    // Input handshake, sampled at the edge where it completes
    always @(posedge clk)
        taken <= (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);

    // Result count
    always @(posedge clk) begin
        if (checked && m_axis_tvalid === 1'b1 && m_axis_tready) begin
            results = results + 1;
            if (m_axis_tlast === 1'b1)
                last_beats = last_beats + 1;
        end
    end

    initial begin
        clk           = 1'b0;
        rst_n         = 1'bx;
        s_axis_tdata  = {128{1'bx}};
        s_axis_tuser  = 1'bx;
        s_axis_tlast  = 1'bx;
        s_axis_tvalid = 1'bx;
        m_axis_tready = 1'bx;
        scan_enable   = 1'b0;
        scan_in       = 32'h0;
        errors        = 0;
        results       = 0;
        last_beats    = 0;
        checked       = 0;
        for (beat = 0; beat < 8192; beat = beat + 1)
            stim[beat] = {8'h80, 128'h0};
        for (beat = 0; beat < 256; beat = beat + 1)
            result_file[beat] = {8'h80, 64'h0};
        $readmemh("tests/cases/first.stim", stim);
        $readmemh("tests/cases/first.expect", result_file);
        expected = 0;
        packets  = 0;
        while (!result_file[expected][71]) begin
            packets  = packets + result_file[expected][64];
            expected = expected + 1;
        end

        // Reset with unknown stream inputs
        repeat (2) @(negedge clk);
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        s_axis_tvalid = 1'b0;
        m_axis_tready = 1'b1;
        rst_n         = 1'b1;
        checked       = 1;

        // Groups under the reset configuration, then a short packet
        beat = 0;
        for (cycle = 0; cycle < 80000 && last_beats < packets; cycle = cycle + 1) begin
            @(negedge clk);
            if (taken)
                beat = beat + 1;
            if (!stim[beat][135]) begin
                s_axis_tvalid = 1'b1;
                s_axis_tlast  = stim[beat][128];
                s_axis_tuser  = stim[beat][129];
                s_axis_tdata  = stim[beat][127:0];
            end else begin
                s_axis_tvalid = 1'b0;
                s_axis_tdata  = {128{1'bx}};
            end
        end

        if (results != expected) begin
            errors = errors + 1;
            $display("XRESET FAIL: %0d result beats, %0d expected", results, expected);
        end
        if (last_beats < packets) begin
            errors = errors + 1;
            $display("XRESET FAIL: %0d of %0d result packets ended within %0d cycles", last_beats, packets, cycle);
        end
        if (errors == 0)
            $display("XRESET PASS: %0d cycles, %0d result beats, no unknown control output", cycle, results);
        else
            $display("XRESET FAIL: %0d errors", errors);
        $finish;
    end

endmodule
