// =============================================================================
// scan_shift_tb.v  Shift of a pattern through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS     = 32;
    localparam MAX_LENGTH = 1024;
    localparam PERIOD     = 10.0;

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

    reg          sent     [0:CHAINS-1][0:2*MAX_LENGTH];
    reg  [31:0]  lfsr     [0:CHAINS-1];
    integer      length   [0:CHAINS-1];
    integer      inverted [0:CHAINS-1];
    integer      checked  [0:CHAINS-1];
    integer      errors   [0:CHAINS-1];
    integer      first    [0:CHAINS-1];

    reg [1023:0] chain_file;
    integer      file;
    integer      fields;
    integer      chain;
    integer      index;
    integer      cycle;
    integer      cycles;
    integer      longest;
    integer      flops;
    integer      bits;
    integer      failed;
    integer      sense;
    reg          expected;
    reg  [95:0]  first_text;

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

    // -------------------------------------------------------------------------
    // Pattern source
    // -------------------------------------------------------------------------

    // Galois LFSR of x^32 + x^22 + x^2 + x + 1, one seed for each chain
    task next_bit(input integer which);
        begin
            lfsr[which] = lfsr[which][0] ? (lfsr[which] >> 1) ^ 32'h80200003 : lfsr[which] >> 1;
            scan_in[which] = lfsr[which][0];
            sent[which][cycle + 1] = lfsr[which][0];
        end
    endtask

    // -------------------------------------------------------------------------
    // Chain table
    // -------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $display("SCAN SHIFT FAIL: no +chains=<file>");
            $finish;
        end
        file = $fopen(chain_file, "r");
        if (file == 0) begin
            $display("SCAN SHIFT FAIL: cannot open %0s", chain_file);
            $finish;
        end

        longest = 0;
        flops   = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            fields = $fscanf(file, "%d %d %d\n", index, bits, sense);
            if (fields != 3 || index != chain || bits < 1 || bits > MAX_LENGTH || sense < 0 || sense > 1) begin
                $display("SCAN SHIFT FAIL: line %0d of %0s is not a chain", chain + 1, chain_file);
                $finish;
            end
            length[chain]   = bits;
            inverted[chain] = sense;
            checked[chain]  = 0;
            errors[chain]   = 0;
            first[chain]    = -1;
            lfsr[chain]     = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
            flops           = flops + bits;
            if (bits > longest)
                longest = bits;
        end
        $fclose(file);

        // ---------------------------------------------------------------------
        // Shift
        // ---------------------------------------------------------------------

        clk           = 1'b0;
        rst_n         = 1'b1;
        scan_enable   = 1'b1;
        s_axis_tdata  = 128'd0;
        s_axis_tuser  = 1'b0;
        s_axis_tlast  = 1'b0;
        s_axis_tvalid = 1'b0;
        m_axis_tready = 1'b0;
        scan_in       = 32'd0;

        // Each chain is filled once and then read out over its full length
        cycles = 2 * longest;
        cycle  = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            next_bit(chain);

        while (cycle < cycles) begin
            #(PERIOD / 2) clk = 1'b1;
            #(PERIOD / 2) clk = 1'b0;
            cycle = cycle + 1;

            // After edge n the last flop holds the bit sent before edge
            // n - length + 1
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain] && cycle < 2 * length[chain] + 1) begin
                    expected = sent[chain][cycle - length[chain] + 1] ^ inverted[chain][0];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        errors[chain] = errors[chain] + 1;
                        if (first[chain] < 0)
                            first[chain] = cycle;
                    end
                end
                next_bit(chain);
            end
        end

        // ---------------------------------------------------------------------
        // Results
        // ---------------------------------------------------------------------

        failed = 0;
        bits   = 0;
        $display("Chain  Length  Out sense  Checked  Errors  First error  Result");
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            bits = bits + checked[chain];
            if (errors[chain] != 0 || checked[chain] == 0)
                failed = failed + 1;
            if (first[chain] < 0)
                first_text = "-";
            else
                $sformat(first_text, "cycle %0d", first[chain]);
            $display("%5d  %6d  %9s  %7d  %6d  %11s  %0s", chain, length[chain],
                     inverted[chain] ? "inverted" : "true", checked[chain], errors[chain],
                     first_text, (errors[chain] != 0 || checked[chain] == 0) ? "FAIL" : "pass");
        end

        if (failed == 0)
            $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d bits back in %0d cycles",
                     CHAINS, flops, bits, cycles);
        else
            $display("SCAN SHIFT FAIL: %0d of %0d chains give back a wrong pattern", failed, CHAINS);
        $finish;
    end

endmodule
