// =============================================================================
// lochsa_sus_tb.sv  Self-checking top-level testbench
// =============================================================================

`timescale 1ns / 1ps

module lochsa_sus_tb;

    // -------------------------------------------------------------------------
    // Limits
    // -------------------------------------------------------------------------

    localparam int STIM_DEPTH      = 65536;
    localparam int EXPECT_DEPTH    = 4096;
    localparam int CHANNEL_BEATS   = 1024;
    localparam int CONFIG_BEATS    = 9;
    localparam int SELECTION_LIMIT = 19500;
    localparam int FREE_SET_GRACE  = 4;
    localparam int DRAIN_CYCLES    = 400;
    localparam int IDLE_LIMIT      = 40000;
    localparam int RUN_LIMIT       = 400000;
    localparam int ERROR_LIMIT     = 5;
    localparam int SWEEP_HOLD      = 152;
    localparam int SWEEP_STEP      = 1;

    localparam int SINK_READY  = 0;
    localparam int SINK_RANDOM = 1;
    localparam int SINK_SWEEP  = 2;

    // -------------------------------------------------------------------------
    // Ports
    // -------------------------------------------------------------------------

    logic         clk           = 1'b0;
    logic         rst_n         = 1'b0;
    logic [127:0] s_axis_tdata  = '0;
    logic         s_axis_tuser  = 1'b0;
    logic         s_axis_tlast  = 1'b0;
    logic         s_axis_tvalid = 1'b0;
    wire          s_axis_tready;
    wire  [63:0]  m_axis_tdata;
    wire          m_axis_tlast;
    wire          m_axis_tvalid;
    logic         m_axis_tready = 1'b0;
    logic         scan_enable   = 1'b0;
    logic [31:0]  scan_in       = '0;
    wire  [31:0]  scan_out;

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
    // Run settings and reporting
    // -------------------------------------------------------------------------

    string       test_name   = "";
    int unsigned seed        = 1;
    real         period_ns   = 1.25;
    real         quarter_ns  = 0.3125;
    int          edge_count  = 0;
    int          error_count = 0;

    logic [31:0] random_state = 32'h2545_f491;

    function automatic logic [31:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic logic chance(input int percent);
        return (next_random() % 100) < percent;
    endfunction

    task automatic fail(input string message);
        error_count++;
        $display("BENCH FAIL edge %0d: %s", edge_count, message);
        if (error_count >= ERROR_LIMIT) begin
            $display("BENCH FAIL %0d errors, run stopped", error_count);
            $finish;
        end
    endtask

    task automatic abort(input string message);
        $display("BENCH FAIL edge %0d: %s", edge_count, message);
        $fatal(1, "run stopped");
    endtask

    function automatic string describe(input logic last, input logic [63:0] data);
        return $sformatf("tag %06h user %0d layer %0d norm %06h sel %0d short %0d len_err %0d cfg_err %0d rsv %0d last %0d",
                         data[23:0], data[29:24], data[33:30], data[57:34], data[58], data[59],
                         data[60], data[61], data[63:62], last);
    endfunction

    function automatic int packet_length(input logic kind);
        return kind ? CONFIG_BEATS : CHANNEL_BEATS;
    endfunction

    // -------------------------------------------------------------------------
    // Case files
    // -------------------------------------------------------------------------

    typedef struct packed {
        logic         last;
        logic         user;
        logic [127:0] data;
    } beat_t;

    typedef struct packed {
        logic        last;
        logic [63:0] data;
    } result_t;

    logic [135:0] stim_image   [STIM_DEPTH];
    logic [71:0]  expect_image [EXPECT_DEPTH];

    beat_t   source_queue [$];
    result_t expect_queue [$];

    task automatic require_file(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            abort({"cannot read ", path});
        $fclose(handle);
    endtask

    task automatic read_stim(input string name, output beat_t beats [$]);
        string path;
        int    count;
        path = {"tests/cases/", name, ".stim"};
        require_file(path);
        foreach (stim_image[i])
            stim_image[i] = '0;
        $readmemh(path, stim_image);
        count = 0;
        beats.delete();
        while (count < STIM_DEPTH && !stim_image[count][135]) begin
            if (stim_image[count][134:130] != '0)
                abort($sformatf("%s line %0d: unknown flag bits", path, count));
            beats.push_back(beat_t'{last: stim_image[count][128],
                                    user: stim_image[count][129],
                                    data: stim_image[count][127:0]});
            count++;
        end
        if (count == STIM_DEPTH)
            abort({path, ": no end marker"});
    endtask

    task automatic read_expect(input string name, output result_t results [$]);
        string path;
        int    count;
        path = {"tests/cases/", name, ".expect"};
        require_file(path);
        foreach (expect_image[i])
            expect_image[i] = '0;
        $readmemh(path, expect_image);
        count = 0;
        results.delete();
        while (count < EXPECT_DEPTH && !expect_image[count][71]) begin
            if (expect_image[count][70:65] != '0)
                abort($sformatf("%s line %0d: unknown flag bits", path, count));
            results.push_back(result_t'{last: expect_image[count][64],
                                        data: expect_image[count][63:0]});
            count++;
        end
        if (count == EXPECT_DEPTH)
            abort({path, ": no end marker"});
    endtask

    task automatic queue_case(input string name);
        beat_t   beats   [$];
        result_t results [$];
        read_stim(name, beats);
        read_expect(name, results);
        foreach (beats[i])
            source_queue.push_back(beats[i]);
        foreach (results[i])
            expect_queue.push_back(results[i]);
        $display("case %s: %0d input beats, %0d result beats", name, beats.size(), results.size());
    endtask

    // Start of the n-th channel packet of a case, as the block parses it
    task automatic find_group(input string name, input int group, output int position);
        beat_t beats [$];
        int    found;
        int    count;
        logic  packet_open;
        logic  kind;
        read_stim(name, beats);
        found       = 0;
        count       = 0;
        packet_open = 1'b0;
        kind        = 1'b0;
        position    = -1;
        foreach (beats[i]) begin
            if (!packet_open) begin
                kind        = beats[i].user;
                count       = 0;
                packet_open = 1'b1;
                if (!kind) begin
                    if (found == group && position < 0)
                        position = i;
                    found++;
                end
            end
            count++;
            if (beats[i].last || count == packet_length(kind))
                packet_open = 1'b0;
        end
        if (position < 0)
            abort($sformatf("case %s holds no channel packet %0d", name, group));
    endtask

    // -------------------------------------------------------------------------
    // Source and sink
    // -------------------------------------------------------------------------

    logic s_taken            = 1'b0;
    logic m_taken            = 1'b0;
    int   source_sent        = 0;
    logic source_in_packet   = 1'b0;
    logic source_kind        = 1'b0;
    int   source_count       = 0;
    logic source_enable      = 1'b0;
    int   source_limit       = STIM_DEPTH;
    int   source_gap_percent = 0;
    int   sink_mode          = SINK_READY;
    int   sink_hold          = 0;
    logic sink_blocked       = 1'b0;
    int   sweep_count        = 0;
    int   sweep_beat         = -1;

    // A beat offered at a reset edge counts as sent, as AXI4-Stream has it
    task automatic drive_source();
        beat_t sent;
        if (s_taken) begin
            sent = source_queue.pop_front();
            source_sent++;
            if (!source_in_packet) begin
                source_kind  = sent.user;
                source_count = 0;
            end
            source_count++;
            source_in_packet = !(sent.last || source_count == packet_length(source_kind));
        end

        if (s_axis_tvalid && !s_taken)
            return;

        if (source_enable && source_sent < source_limit && source_queue.size() > 0
                && !chance(source_gap_percent)) begin
            s_axis_tvalid = 1'b1;
            s_axis_tdata  = source_queue[0].data;
            s_axis_tuser  = source_queue[0].user;
            s_axis_tlast  = source_queue[0].last;
        end else begin
            s_axis_tvalid = 1'b0;
        end
    endtask

    // The sweep holds the beat before each group's last beat for SWEEP_HOLD
    // cycles, and SWEEP_STEP longer for every later group, so that the next
    // group starts one cycle later each time, through the cycles at which a
    // batch of an empty last round would have ended.
    function automatic logic sweep_due();
        return m_axis_tvalid && result_total != sweep_beat && expect_queue.size() > 1
               && !expect_queue[0].last && expect_queue[1].last;
    endfunction

    task automatic drive_sink();
        if (sink_blocked) begin
            m_axis_tready = 1'b0;
        end else if (sink_mode == SINK_READY) begin
            m_axis_tready = 1'b1;
        end else if (sink_hold > 0) begin
            sink_hold--;
            m_axis_tready = 1'b0;
        end else if (sink_mode == SINK_SWEEP) begin
            if (sweep_due()) begin
                sweep_beat = result_total;
                sink_hold  = SWEEP_HOLD + SWEEP_STEP * sweep_count - 1;
                sweep_count++;
                m_axis_tready = 1'b0;
            end else begin
                m_axis_tready = 1'b1;
            end
        end else if (chance(1)) begin
            // Some holds span a whole round, so that a winner meets a full
            // output register and the sequencer has to wait
            if (chance(12))
                sink_hold = 1500 + int'(next_random() % 2500);
            else
                sink_hold = 20 + int'(next_random() % 400);
            m_axis_tready = 1'b0;
        end else begin
            m_axis_tready = chance(60);
        end
    endtask

    task automatic step();
        @(posedge clk);
        #(quarter_ns);
        drive_source();
        drive_sink();
    endtask

    // -------------------------------------------------------------------------
    // Port monitor
    // -------------------------------------------------------------------------

    // Every value is sampled at the falling edge and judged as the next rising
    // edge will see it, since the bench drives only after a rising edge.

    logic        reset_seen          = 1'b0;
    int          quiet_edges         = 0;
    logic        first_access_due    = 1'b0;
    int          reset_count         = 0;
    int          reset_edge          = 0;
    int          first_access_count  = 0;
    logic        last_rst_n          = 1'b1;
    logic        last_m_valid        = 1'b0;
    logic        last_m_ready        = 1'b0;
    logic        last_m_last         = 1'b0;
    logic [63:0] last_m_data         = '0;

    logic        in_packet           = 1'b0;
    logic        packet_kind         = 1'b0;
    int          packet_count        = 0;
    logic [23:0] tag_queue [$];
    int          group_end_edge [$];
    int          open_groups         = 0;
    int          free_edges          = 0;
    int          last_input_edge     = 0;
    logic        last_input_closed   = 1'b0;
    int          config_after_group  = 0;

    int          result_beats        = 0;
    int          results_done        = 0;
    int          last_result_edge    = 0;
    int          selection_max       = 0;
    int          input_total         = 0;
    int          result_total        = 0;
    int          idle_edges          = 0;

    task automatic check_result();
        result_t expected;
        int      start;
        int      selection;

        if (expect_queue.size() == 0) begin
            fail({"unexpected result beat: ", describe(m_axis_tlast, m_axis_tdata)});
        end else begin
            expected = expect_queue.pop_front();
            if (m_axis_tlast !== expected.last || m_axis_tdata !== expected.data)
                fail($sformatf("result beat %0d of group %0d\n    seen     %s\n    expected %s",
                               result_beats, results_done, describe(m_axis_tlast, m_axis_tdata),
                               describe(expected.last, expected.data)));
        end

        if (tag_queue.size() == 0)
            fail("result beat while no group is pending");
        else if (m_axis_tdata[23:0] !== tag_queue[0])
            fail($sformatf("result tag %06h, oldest pending group has tag %06h",
                           m_axis_tdata[23:0], tag_queue[0]));

        result_beats++;
        result_total++;
        if (!m_axis_tlast)
            return;

        if (tag_queue.size() > 0)
            void'(tag_queue.pop_front());
        if (open_groups > 0)
            open_groups--;
        if (group_end_edge.size() == 0) begin
            fail("last result beat before the end of its channel packet");
        end else begin
            start     = group_end_edge.pop_front();
            start     = start > last_result_edge ? start : last_result_edge;
            selection = edge_count - start;
            if (selection > selection_max)
                selection_max = selection;
            if (sink_mode == SINK_READY && selection > SELECTION_LIMIT)
                fail($sformatf("selection took %0d cycles", selection));
        end
        results_done++;
        result_beats     = 0;
        last_result_edge = edge_count;
    endtask

    task automatic take_input();
        if (!in_packet) begin
            packet_kind  = s_axis_tuser;
            packet_count = 0;
            in_packet    = 1'b1;
            if (!packet_kind) begin
                tag_queue.push_back(s_axis_tdata[119:96]);
                open_groups++;
            end else if (last_input_closed && last_input_edge == edge_count - 1) begin
                config_after_group++;
            end
        end

        packet_count++;
        input_total++;
        last_input_closed = 1'b0;
        if (s_axis_tlast || packet_count == packet_length(packet_kind)) begin
            in_packet = 1'b0;
            if (!packet_kind) begin
                group_end_edge.push_back(edge_count);
                last_input_closed = 1'b1;
            end
        end
        last_input_edge = edge_count;
    endtask

    task automatic check_edge();
        // reset window
        if (quiet_edges > 0) begin
            assert (!s_taken && !m_taken)
            else fail("handshake completed while the block is in reset");
            if (s_axis_tready || m_axis_tvalid)
                fail($sformatf("s_axis_tready %0d m_axis_tvalid %0d while the block is in reset",
                               s_axis_tready, m_axis_tvalid));
        end

        // first cycle after reset
        if (first_access_due) begin
            first_access_due = 1'b0;
            if (!s_axis_tvalid)
                fail("no beat offered in the first cycle after reset");
            else if (!s_axis_tready)
                fail("first beat after reset not taken in the first cycle");
            else
                first_access_count++;
        end

        // output stream rules
        if (last_m_valid && !last_m_ready && last_rst_n) begin
            if (!m_axis_tvalid)
                fail("m_axis_tvalid fell without a transfer");
            else if (m_axis_tdata !== last_m_data || m_axis_tlast !== last_m_last)
                fail("m_axis_tdata or m_axis_tlast changed while the beat waited");
        end

        // input flow control
        if (rst_n && quiet_edges == 0 && !s_axis_tready) begin
            if (in_packet)
                fail("s_axis_tready low within a packet");
            else if (s_axis_tvalid && free_edges >= FREE_SET_GRACE)
                fail($sformatf("s_axis_tready low between packets with %0d group(s) held", open_groups));
        end

        if (m_taken)
            check_result();
        if (s_taken && rst_n)
            take_input();
    endtask

    task automatic track_reset();
        if (!rst_n) begin
            if (last_rst_n) begin
                reset_count++;
                reset_edge = edge_count;
            end
            reset_seen       = 1'b1;
            quiet_edges      = 4;
            first_access_due = 1'b0;
            in_packet        = 1'b0;
            open_groups      = 0;
            result_beats     = 0;
            results_done     = 0;
            last_result_edge = edge_count;
            tag_queue.delete();
            group_end_edge.delete();
        end else if (quiet_edges > 0) begin
            quiet_edges--;
            first_access_due = (quiet_edges == 0);
        end

        if (quiet_edges == 0 && open_groups <= 1)
            free_edges++;
        else
            free_edges = 0;
    endtask

    always @(negedge clk) begin
        edge_count++;
        s_taken = s_axis_tvalid && s_axis_tready;
        m_taken = m_axis_tvalid && m_axis_tready;

        if (reset_seen)
            check_edge();
        track_reset();

        last_rst_n   = rst_n;
        last_m_valid = m_axis_tvalid;
        last_m_ready = m_axis_tready;
        last_m_last  = m_axis_tlast;
        last_m_data  = m_axis_tdata;

        // watchdog
        idle_edges = (s_taken || m_taken) ? 0 : idle_edges + 1;
        if (idle_edges > IDLE_LIMIT && (source_queue.size() > 0 || expect_queue.size() > 0))
            abort($sformatf("no transfer for %0d cycles, %0d input beats and %0d result beats outstanding",
                            idle_edges, source_queue.size(), expect_queue.size()));
        if (edge_count > RUN_LIMIT)
            abort($sformatf("run exceeded %0d cycles", RUN_LIMIT));
    end

    // -------------------------------------------------------------------------
    // Sequences
    // -------------------------------------------------------------------------

    task automatic drain();
        while (source_queue.size() > 0 || expect_queue.size() > 0)
            step();
        repeat (DRAIN_CYCLES)
            step();
    endtask

    task automatic run_case(input string name, input int gap_percent, input int mode);
        source_gap_percent = gap_percent;
        sink_mode          = mode;
        queue_case(name);
        drain();
    endtask

    task automatic wait_input(input int beats);
        while (source_sent < beats)
            step();
    endtask

    task automatic power_up();
        rst_n = 1'b0;
        repeat (6)
            step();
        source_enable = 1'b1;
        rst_n         = 1'b1;
    endtask

    // The rest of a packet cut by the reset is sent as a new packet, and is
    // answered as a malformed one with the tag of its first beat
    task automatic restart_source(input string next_case);
        beat_t       tail [$];
        int          length;
        logic [23:0] tag;

        length = source_count;
        while (source_in_packet && source_queue.size() > 0) begin
            tail.push_back(source_queue.pop_front());
            length++;
            if (tail[tail.size() - 1].last || length == packet_length(source_kind))
                break;
        end

        source_queue.delete();
        expect_queue.delete();
        source_in_packet = 1'b0;
        source_count     = 0;
        source_limit     = STIM_DEPTH;
        s_axis_tvalid    = 1'b0;

        if (tail.size() > 0) begin
            if (tail[0].user || !tail[tail.size() - 1].last)
                abort("cut packet is not a well-formed channel packet");
            tag = 24'hc00000 | 24'(reset_count);
            tail[0].data[119:96] = tag;
            source_queue = tail;
            expect_queue.push_back(result_t'{last: 1'b1, data: 64'h1000_0000_0000_0000 | 64'(tag)});
            $display("reset %0d at edge %0d: rest of the cut packet, %0d beats, resent with tag %06h",
                     reset_count, reset_edge, tail.size(), tag);
        end else begin
            $display("reset %0d at edge %0d", reset_count, reset_edge);
        end

        if (next_case != "")
            queue_case(next_case);
    endtask

    // rst_n is driven low at a drive point, so edge E is the next rising edge
    task automatic reset_block(input int hold_cycles, input string next_case);
        rst_n = 1'b0;
        step();
        restart_source(next_case);
        sink_blocked = 1'b0;
        repeat (hold_cycles - 1)
            step();
        rst_n = 1'b1;
    endtask

    task automatic queue_short_packet(input int beats, input logic [23:0] tag);
        beat_t beat;
        for (int i = 0; i < beats; i++) begin
            beat.last = (i == beats - 1);
            beat.user = 1'b0;
            beat.data = {next_random(), next_random(), next_random(), next_random()};
            if (i == 0)
                beat.data[119:96] = tag;
            source_queue.push_back(beat);
        end
        expect_queue.push_back(result_t'{last: 1'b1, data: 64'h1000_0000_0000_0000 | 64'(tag)});
    endtask

    task automatic queue_config_beats(input int beats, input logic closed);
        beat_t beat;
        for (int i = 0; i < beats; i++) begin
            beat.last = closed && (i == beats - 1);
            beat.user = 1'b1;
            beat.data = {8{16'h0001}};
            source_queue.push_back(beat);
        end
    endtask

    // -------------------------------------------------------------------------
    // Reset scenarios
    // -------------------------------------------------------------------------

    // Each scenario starts reset_a after an idle reset, cuts it with a second
    // reset and then expects exactly the cut packet's beat and reset_b.

    task automatic reset_during_input(input int beat, input int hold_cycles);
        reset_block(1 + reset_count % 3, "reset_a");
        wait_input(source_sent + beat);
        reset_block(hold_cycles, "reset_b");
        drain();
    endtask

    task automatic reset_after_group(input int group_end, input int delay, input logic pause,
                                     input int hold_cycles);
        reset_block(1 + reset_count % 3, "reset_a");
        if (pause)
            source_limit = source_sent + group_end;
        wait_input(source_sent + group_end);
        repeat (delay)
            step();
        reset_block(hold_cycles, "reset_b");
        drain();
    endtask

    task automatic reset_at_result(input int beat, input logic held, input int hold_cycles);
        reset_block(1 + reset_count % 3, "reset_a");
        while (!(m_axis_tvalid && results_done == 0 && result_beats == beat))
            step();
        sink_blocked  = held;
        m_axis_tready = !held;
        $display("result beat %0d %s at the reset edge", beat, held ? "held" : "taken");
        reset_block(hold_cycles, "reset_b");
        drain();
    endtask

    task automatic first_packet_beats(input string name, output int beats);
        result_t results [$];
        read_expect(name, results);
        beats = 0;
        foreach (results[i]) begin
            beats++;
            if (results[i].last)
                break;
        end
    endtask

    // -------------------------------------------------------------------------
    // Runs
    // -------------------------------------------------------------------------

    task automatic finish_run();
        if (source_queue.size() != 0)
            fail($sformatf("%0d input beats never taken", source_queue.size()));
        if (expect_queue.size() != 0)
            fail($sformatf("%0d expected result beats never seen", expect_queue.size()));
        if (open_groups != 0 || tag_queue.size() != 0)
            fail($sformatf("%0d accepted groups without a complete result packet", open_groups));
        if (in_packet)
            fail("input packet left open at the end of the run");
        if (first_access_count != reset_count)
            fail($sformatf("first-cycle access checked after %0d of %0d resets", first_access_count,
                           reset_count));

        $display("test %s: %0d cycles, %0d input beats, %0d result beats, %0d resets, selection max %0d cycles",
                 test_name, edge_count, input_total, result_total, reset_count, selection_max);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", error_count);
        $finish;
    endtask

    initial begin
        int first;
        int second;
        int beats;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
        if (random_state == 0)
            random_state = 32'h1;
        quarter_ns = period_ns / 4.0;

        fork
            forever #(period_ns / 2.0) clk = ~clk;
        join_none

        power_up();

        case (test_name)
            "workload": begin
                run_case("workload", 0, SINK_READY);
                $display("FIGURE selection_cycles %0d", selection_max);
            end
            "stalls":    run_case("stalls", 30, SINK_RANDOM);
            "random":    run_case("random", 10, SINK_READY);
            "zero":      run_case("zero", 0, SINK_READY);
            "drop": begin
                run_case("drop", 0, SINK_READY);
                run_case("lone", 0, SINK_SWEEP);
            end
            "onemacro":  run_case("onemacro", 0, SINK_READY);
            "config": begin
                run_case("config", 0, SINK_READY);
                if (config_after_group == 0)
                    fail("no configuration packet was taken in the cycle after a group");
            end
            "first": begin
                run_case("first", 0, SINK_READY);
                queue_config_beats(3, 1'b1);
                drain();
                reset_block(1, "");
                queue_short_packet(37, 24'h5a0f37);
                drain();
            end
            "malformed": begin
                run_case("malformed", 0, SINK_READY);
                queue_config_beats(5, 1'b0);
                while (source_queue.size() > 0)
                    step();
                reset_block(2, "cut_config");
                drain();
            end
            "reset_load": begin
                find_group("reset_a", 0, first);
                find_group("reset_a", 1, second);
                reset_during_input(first + 1, 1);
                reset_during_input(first + 600, 3);
                reset_during_input(first + CHANNEL_BEATS - 1, 2);
                reset_during_input(second + 300, 5);
            end
            "reset_select": begin
                find_group("reset_a", 0, first);
                find_group("reset_a", 1, second);
                reset_after_group(first + CHANNEL_BEATS, 200, 1'b1, 2);
                reset_after_group(first + CHANNEL_BEATS, 2600, 1'b1, 1);
                reset_after_group(second + CHANNEL_BEATS, 300, 1'b0, 4);
            end
            "reset_result": begin
                first_packet_beats("reset_a", beats);
                for (int beat = 0; beat < beats - 1 && beat < 4; beat++)
                    reset_at_result(beat, beat % 2 == 1, 1 + beat % 3);
                reset_at_result(beats - 1, 1'b0, 2);
                reset_at_result(beats - 1, 1'b1, 3);
            end
            default:
                abort({"unknown test '", test_name, "'"});
        endcase

        finish_run();
    end

endmodule
