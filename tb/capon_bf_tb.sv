// Self-checking top-level testbench of capon_bf, run from generated stimulus and expected words.
`timescale 1ns / 1ps

module capon_bf_tb;

    // WORD FORMATS
    localparam int STIMULUS_WORDS = 16384;
    localparam int EXPECTED_WORDS = 4096;

    localparam logic [3:0] OP_BEAT = 4'h0;
    localparam logic [3:0] OP_IDLE = 4'h1;
    localparam logic [3:0] OP_WAIT_OUT = 4'h2;
    localparam logic [3:0] OP_RESET = 4'h3;
    localparam logic [3:0] OP_RESUME = 4'h4;
    localparam logic [3:0] OP_MODE = 4'h5;
    localparam logic [3:0] OP_END = 4'hE;

    localparam logic [3:0] OUT_BEAT = 4'h0;
    localparam logic [3:0] OUT_RESET = 4'h1;
    localparam logic [3:0] OUT_END = 4'hE;

    localparam int TAG_UPDATE_FIRST = 1;
    localparam int TAG_UPDATE_LAST = 2;
    localparam int TAG_DWELL = 3;
    localparam int TAG_DWELL_NEXT = 4;
    localparam int TAG_LOOP_ONE_FIRST = 5;
    localparam int TAG_LOOP_ONE_LAST = 6;
    localparam int TAG_LOOP_TWO_FIRST = 7;
    localparam int TAG_LOOP_TWO_LAST = 8;
    localparam int TAG_PAIR_FIRST = 9;
    localparam int TAG_PAIR_LAST = 10;
    localparam int TAG_TRIGGER = 15;

    localparam int MODE_SOURCE_VECTOR = 1;
    localparam int MODE_INPUT_GAPS = 2;
    localparam int MODE_OUTPUT_READY = 3;
    localparam int MODE_OUTPUT_STALLS = 4;
    localparam int MODE_OUTPUT_PAUSE = 5;

    localparam int RESET_CORE = 1;
    localparam int RESET_INPUT = 2;
    localparam int RESET_BOTH = 3;
    localparam int ORDER_INPUT_FIRST = 1;
    localparam int ORDER_CORE_FIRST = 2;

    // Timing limits from the Resets section of the interface specification
    localparam real IN_PERIOD_NS = 12.5;
    localparam real RESET_MIN_NS = 100.0;
    localparam int RESET_MIN_IN_CYCLES = 8;
    localparam int RESET_MIN_CORE_CYCLES = 12;
    localparam int READY_FALL_IN_CYCLES = 4;
    localparam int READY_RETURN_IN_CYCLES = 40;

    // Earliest clk_in edge after a release of rst_in_n at which s_axis_tready can rise: two edges
    // for the release, two for the hold flag and five for the FIFO clear, then the core's six
    // cycles, the last of which comes more than five clk_core periods later, then two edges for
    // the flag's return. It is checked because a restart that comes sooner has lost a
    // synchroniser stage or a cycle of the core's wait, which no other port shows.
    localparam int READY_RESTART_IN_CYCLES = 11;
    localparam int READY_RESTART_CORE_CYCLES = 6;

    // Cycle count bounds at four lanes
    localparam int UPDATE_BOUND_CYCLES = 32;
    localparam int DWELL_BOUND_CYCLES = 40000;
    localparam int LOOP_BOUND_CYCLES = 56;
    localparam int PAIR_BOUND_CYCLES = 32;

    localparam int STALL_LIMIT_CYCLES = 60000;    // no transfer on either stream for this long is a hang
    localparam int DRAIN_CYCLES = 2000;           // quiet time at the end, to catch extra output beats

    // PORTS
    logic        clk_core = 1'b0;
    logic        clk_in = 1'b0;
    logic        rst_core_n = 1'b1;
    logic        rst_in_n = 1'b1;
    logic [63:0] s_axis_tdata = '0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tlast = 1'b0;
    logic        s_axis_tready;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        m_axis_tready = 1'b0;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [9:0]  scan_in = '0;
    logic [9:0]  scan_out;

    capon_bf dut (
        .clk_core      (clk_core),
        .clk_in        (clk_in),
        .rst_core_n    (rst_core_n),
        .rst_in_n      (rst_in_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // SHARED STATE
    int unsigned core_cycle = 0;
    int unsigned in_cycle = 0;
    bit          started = 1'b0;
    bit          checking = 1'b0;        // power-on reset has reached the registers
    int unsigned expect_index = 0;
    int unsigned last_progress = 0;

    // RUN SETTINGS
    string test_name = "";
    string append_name = "";                  // a second case that runs after this one
    int    seed = 1;
    real   core_period_ns = 8.51;
    real   in_phase_ns = 0.0;

    logic [75:0] stimulus [STIMULUS_WORDS];   // {op[3:0], tag[3:0], last[3:0], data[63:0]}
    logic [75:0] expected [EXPECTED_WORDS];   // the same layout

    bit finished = 1'b0;

    function automatic void fail(input string reason);
        if (!finished) begin
            finished = 1'b1;
            $display("BENCH FAIL test=%0s seed=%0d at %0.3f ns: %0s", test_name, seed, $realtime, reason);
            $error("%0s", reason);
            $finish;
        end
    endfunction

    // Own generator, so that the run does not depend on the simulator's seeding of $urandom
    function automatic int unsigned next_random(ref int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", core_period_ns));
        restart_min = READY_RESTART_IN_CYCLES + $rtoi((READY_RESTART_CORE_CYCLES - 1) * core_period_ns / IN_PERIOD_NS) + 1;
        in_phase_ns = (seed * 3.7) - IN_PERIOD_NS * $floor(seed * 3.7 / IN_PERIOD_NS);
        for (int index = 0; index < STIMULUS_WORDS; index++) begin
            stimulus[index] = '1;
        end
        for (int index = 0; index < EXPECTED_WORDS; index++) begin
            expected[index] = '1;
        end
        $readmemh({"tests/cases/", test_name, "/stimulus.hex"}, stimulus);
        $readmemh({"tests/cases/", test_name, "/expected.hex"}, expected);
        if (test_name == "" || stimulus[0] === '1 || expected[0] === '1) begin
            fail($sformatf("no vectors for +test=%0s under tests/cases", test_name));
        end
        if ($value$plusargs("append=%s", append_name)) begin
            append_case();
        end
    end

    // The appended case starts where this one ends, once every output beat of this one is checked
    task automatic append_case();
        int stimulus_end;
        int expected_end;
        stimulus_end = 0;
        while (stimulus_end < STIMULUS_WORDS - 1 && op_of(stimulus[stimulus_end]) != OP_END) begin
            stimulus_end++;
        end
        expected_end = 0;
        while (expected_end < EXPECTED_WORDS - 1 && op_of(expected[expected_end]) != OUT_END) begin
            expected_end++;
        end
        stimulus[stimulus_end] = {OP_WAIT_OUT, 4'd0, 4'd0, 64'(expected_end)};
        $readmemh({"tests/cases/", append_name, "/stimulus.hex"}, stimulus, stimulus_end + 1);
        $readmemh({"tests/cases/", append_name, "/expected.hex"}, expected, expected_end);
        if (stimulus[stimulus_end + 1] === '1 || expected[expected_end] === '1
                || op_of(stimulus[STIMULUS_WORDS - 1]) != 4'hF || op_of(expected[EXPECTED_WORDS - 1]) != 4'hF) begin
            fail($sformatf("no room or no vectors for +append=%0s after +test=%0s", append_name, test_name));
        end

        // Output counts in the appended words start from the end of this case
        for (int index = stimulus_end + 1; index < STIMULUS_WORDS; index++) begin
            if (op_of(stimulus[index]) == OP_WAIT_OUT) begin
                stimulus[index][63:0] = stimulus[index][63:0] + 64'(expected_end);
            end
        end
    endtask

    // CLOCKS

    initial begin
        #0.001;
        forever begin
            #(core_period_ns / 2.0) clk_core = ~clk_core;
        end
    end

    initial begin
        #(0.001 + in_phase_ns);
        forever begin
            #(IN_PERIOD_NS / 2.0) clk_in = ~clk_in;
        end
    end

    always @(posedge clk_core) core_cycle <= core_cycle + 1;
    always @(posedge clk_in) in_cycle <= in_cycle + 1;

    // RESETS
    int unsigned core_resets = 0;
    int unsigned input_resets = 0;
    real         core_assert_ns = 0.0;
    real         input_assert_ns = 0.0;
    bit          awaiting_ready = 1'b0;
    int unsigned ready_wait = 0;
    bit          awaiting_restart = 1'b0;
    int unsigned restart_wait = 0;
    int unsigned restart_min = 0;

    int unsigned reset_requests = 0;
    int unsigned reset_served = 0;
    int unsigned triggers = 0;
    int unsigned triggers_served = 0;
    int          reset_kind = 0;
    bit          reset_on_trigger = 1'b0;
    int          reset_offset = 0;
    int          reset_order = 0;
    int          reset_gap = 0;
    int unsigned reset_events = 0;

    task automatic assert_core(input bit counted);
        rst_core_n = 1'b0;
        core_assert_ns = $realtime;
        awaiting_ready = 1'b0;
        if (counted) begin
            core_resets++;
        end
    endtask

    task automatic assert_input(input bit counted);
        rst_in_n = 1'b0;
        s_axis_tvalid = 1'b0;
        input_assert_ns = $realtime;
        awaiting_ready = 1'b0;
        awaiting_restart = 1'b0;
        if (counted) begin
            input_resets++;
        end
    endtask

    // Each reset is held for the specification's minimum and released at a phase set by the seed
    task automatic pulse_resets(input int kind, input int order, input int gap, input bit counted);
        bit          core_low;
        bit          input_low;
        int unsigned core_mark_core;
        int unsigned core_mark_in;
        int unsigned input_mark_core;
        int unsigned input_mark_in;
        real         release_delay_ns;

        release_delay_ns = 0.2 + 0.1 * ((seed + reset_events) % 9);
        core_low = 1'b0;
        input_low = 1'b0;
        if (kind == RESET_BOTH && order == ORDER_INPUT_FIRST) begin
            assert_input(counted);
            input_low = 1'b1;
            input_mark_core = core_cycle;
            input_mark_in = in_cycle;
            repeat (gap) @(posedge clk_core);
            #0.3;
            assert_core(counted);
            core_low = 1'b1;
        end else if (kind == RESET_BOTH && order == ORDER_CORE_FIRST) begin
            assert_core(counted);
            core_low = 1'b1;
            core_mark_core = core_cycle;
            core_mark_in = in_cycle;
            repeat (gap) @(posedge clk_core);
            #0.3;
            assert_input(counted);
            input_low = 1'b1;
        end else begin
            if (kind & RESET_CORE) begin
                assert_core(counted);
                core_low = 1'b1;
            end
            if (kind & RESET_INPUT) begin
                assert_input(counted);
                input_low = 1'b1;
            end
        end
        if (core_low && !(kind == RESET_BOTH && order == ORDER_CORE_FIRST)) begin
            core_mark_core = core_cycle;
            core_mark_in = in_cycle;
        end
        if (input_low && !(kind == RESET_BOTH && order == ORDER_INPUT_FIRST)) begin
            input_mark_core = core_cycle;
            input_mark_in = in_cycle;
        end

        // Outputs fall with the asynchronous assertion. At power-on a register may start with its
        // reset already low and then take its reset value only at a clock edge.
        #0.1;
        if (counted && core_low && m_axis_tvalid !== 1'b0) begin
            fail("m_axis_tvalid is not low right after rst_core_n is asserted");
        end
        if (counted && input_low && s_axis_tready !== 1'b0) begin
            fail("s_axis_tready is not low right after rst_in_n is asserted");
        end

        while (core_low || input_low) begin
            @(posedge clk_core or posedge clk_in);
            if (!counted && core_cycle - core_mark_core >= 2 && in_cycle - input_mark_in >= 2) begin
                checking = 1'b1;
            end
            if (core_low && core_cycle - core_mark_core >= RESET_MIN_CORE_CYCLES
                    && in_cycle - core_mark_in >= RESET_MIN_IN_CYCLES
                    && $realtime - core_assert_ns >= RESET_MIN_NS) begin
                #(release_delay_ns);
                rst_core_n = 1'b1;
                core_low = 1'b0;
            end
            if (input_low && core_cycle - input_mark_core >= RESET_MIN_CORE_CYCLES
                    && in_cycle - input_mark_in >= RESET_MIN_IN_CYCLES
                    && $realtime - input_assert_ns >= RESET_MIN_NS) begin
                #(release_delay_ns);
                rst_in_n = 1'b1;
                input_low = 1'b0;
                restart_wait = 0;
                awaiting_restart = 1'b1;
            end
        end
        ready_wait = 0;
        awaiting_ready = 1'b1;
        reset_events++;
    endtask

    initial begin : reset_control
        // Clocks run a few cycles before the power-on reset, so that the reset synchronisers leave
        // their random start and the assertion reaches every register as an edge.
        wait (core_cycle >= 3 && in_cycle >= 3);
        #0.3;
        pulse_resets(RESET_BOTH, 0, 0, 1'b0);
        started = 1'b1;
        forever begin
            wait (reset_requests != reset_served);
            if (reset_on_trigger) begin
                wait (triggers != triggers_served);
                triggers_served = triggers;
                // Sweep the assertion over the cycles of the pointer transfer that the trigger beat starts
                repeat ((reset_offset + seed) % 8) @(posedge clk_core);
                #(0.05 + core_period_ns * (((seed * 37 + reset_offset * 11) % 95) / 100.0));
            end
            pulse_resets(reset_kind, reset_order, reset_gap, 1'b1);
            reset_served = reset_requests;
        end
    end

    // INPUT SOURCE
    int unsigned pc = 0;
    bit          offering = 1'b0;
    bit          driver_done = 1'b0;
    bit          waiting_reset = 1'b0;
    bit          resuming = 1'b0;
    int unsigned idle_left = 0;
    int unsigned input_resets_seen = 0;
    int unsigned input_gap_percent = 0;
    int unsigned in_random = 0;
    int unsigned beats_in = 0;
    int unsigned tag_in_cycle [16];
    real         tag_in_ns [16];
    bit          tag_in_seen [16];

    int unsigned ready_percent = 100;
    int unsigned stall_limit = 0;
    int unsigned pause_left = 0;
    int          source_vector = -1;

    function automatic logic [3:0] op_of(input logic [75:0] word);
        return word[75:72];
    endfunction

    task automatic apply_mode(input logic [63:0] data);
        case (int'(data[63:56]))
            MODE_SOURCE_VECTOR: source_vector = int'(data[7:0]);
            MODE_INPUT_GAPS: input_gap_percent = data[31:0];
            MODE_OUTPUT_READY: ready_percent = data[31:0];
            MODE_OUTPUT_STALLS: stall_limit = data[31:0];
            MODE_OUTPUT_PAUSE: pause_left = data[31:0];
            default: fail($sformatf("unknown mode word %h", data));
        endcase
    endtask

    // One step of the stimulus program; returns when a beat is offered or the source waits
    task automatic step_program();
        logic [75:0] word;
        int          guard;

        guard = 0;
        while (!offering && !driver_done && !finished) begin
            guard++;
            if (guard > 256 || pc >= STIMULUS_WORDS) begin
                fail($sformatf("stimulus program runs away at word %0d", pc));
                return;
            end
            word = stimulus[pc];
            case (op_of(word))
                OP_BEAT: begin
                    if (input_gap_percent != 0 && next_random(in_random) % 100 < input_gap_percent) begin
                        return;
                    end
                    offering = 1'b1;
                    s_axis_tdata <= word[63:0];
                    s_axis_tlast <= word[64];
                end
                OP_IDLE: begin
                    if (idle_left == 0) begin
                        idle_left = word[31:0];
                    end
                    idle_left--;
                    last_progress = core_cycle;
                    if (idle_left == 0) begin
                        pc++;
                    end
                    return;
                end
                OP_WAIT_OUT: begin
                    if (expect_index < word[31:0]) begin
                        return;
                    end
                    pc++;
                end
                OP_RESET: begin
                    if (!waiting_reset) begin
                        if (reset_requests != reset_served) begin
                            fail($sformatf("stimulus word %0d arms a reset while another is pending", pc));
                            return;
                        end
                        reset_kind = int'(word[1:0]);
                        reset_on_trigger = word[4];
                        reset_offset = int'(word[15:8]);
                        reset_order = int'(word[23:16]);
                        reset_gap = int'(word[31:24]);
                        reset_requests++;
                        if (reset_on_trigger) begin
                            pc++;
                        end else begin
                            waiting_reset = 1'b1;
                            return;
                        end
                    end else if (reset_served == reset_requests) begin
                        waiting_reset = 1'b0;
                        pc++;
                    end else begin
                        return;
                    end
                end
                OP_RESUME: pc++;
                OP_MODE: begin
                    apply_mode(word[63:0]);
                    pc++;
                end
                OP_END: driver_done = 1'b1;
                default: begin
                    fail($sformatf("bad stimulus word %0d: %h", pc, word));
                    return;
                end
            endcase
        end
    endtask

    function automatic int unsigned next_resume(input int unsigned from);
        for (int unsigned index = from; index < STIMULUS_WORDS; index++) begin
            if (op_of(stimulus[index]) == OP_RESUME || op_of(stimulus[index]) == OP_END) begin
                return index;
            end
        end
        return STIMULUS_WORDS;
    endfunction

    always @(posedge clk_in) begin : input_source
        if (started && !finished) begin
            if (s_axis_tvalid && s_axis_tready) begin
                int tag;
                tag = int'(stimulus[pc][71:68]);
                if (tag != 0) begin
                    tag_in_cycle[tag] = core_cycle;
                    tag_in_ns[tag] = $realtime;
                    tag_in_seen[tag] = 1'b1;
                    if (tag == TAG_TRIGGER && reset_on_trigger && reset_requests != reset_served) begin
                        triggers++;
                    end
                end
                beats_in++;
                last_progress = core_cycle;
                offering = 1'b0;
                pc++;
            end

            // The source restarts with its own reset and resumes at the next RESUME word
            if (input_resets_seen != input_resets) begin
                input_resets_seen = input_resets;
                offering = 1'b0;
                if (!waiting_reset) begin
                    pc = next_resume(pc);
                end
                resuming = 1'b1;
            end
            if (resuming && rst_in_n) begin
                resuming = 1'b0;
            end

            if (!resuming) begin
                step_program();
            end
            s_axis_tvalid <= offering;
        end
    end

    // OUTPUT CHECKER
    int unsigned core_resets_seen = 0;
    int unsigned beats_out = 0;
    int unsigned out_random = 0;
    int unsigned stall_left = 0;
    int unsigned beat_in_gate = 0;
    logic [31:0] gate_powers [16];
    int unsigned tag_out_cycle [16];
    real         tag_out_ns [16];
    bit          tag_out_seen [16];

    task automatic skip_abandoned();
        while (expect_index < EXPECTED_WORDS && op_of(expected[expect_index]) != OUT_RESET) begin
            if (op_of(expected[expect_index]) == OUT_END) begin
                fail("core reset with no reset mark left in the expected words");
                return;
            end
            expect_index++;
        end
        expect_index++;
    endtask

    // Every gate of a strong-source run must peak at the source's vector
    task automatic check_peak();
        int peak;
        peak = 0;
        for (int vector = 1; vector < 16; vector++) begin
            if (gate_powers[vector] > gate_powers[peak]) begin
                peak = vector;
            end
        end
        if (peak != source_vector) begin
            fail($sformatf("gate peaks at vector %0d, the source is on vector %0d", peak, source_vector));
        end
    endtask

    task automatic check_beat();
        logic [75:0] word;
        word = expected[expect_index];
        if (op_of(word) != OUT_BEAT) begin
            fail($sformatf("unexpected output beat %h (last %0b) after %0d beats", m_axis_tdata, m_axis_tlast, beats_out));
            return;
        end
        if (m_axis_tdata !== word[63:0] || m_axis_tlast !== word[64]) begin
            fail($sformatf("output beat %0d (expected word %0d) is %h last %0b, expected %h last %0b",
                           beats_out, expect_index, m_axis_tdata, m_axis_tlast, word[63:0], word[64]));
            return;
        end
        if (word[71:68] != 0) begin
            tag_out_cycle[word[71:68]] = core_cycle;
            tag_out_ns[word[71:68]] = $realtime;
            tag_out_seen[word[71:68]] = 1'b1;
        end
        gate_powers[2 * beat_in_gate] = m_axis_tdata[31:0];
        gate_powers[2 * beat_in_gate + 1] = m_axis_tdata[63:32];
        beat_in_gate++;
        if (beat_in_gate == 8) begin
            beat_in_gate = 0;
            if (source_vector >= 0) begin
                check_peak();
            end
        end
        expect_index++;
        beats_out++;
        last_progress = core_cycle;
    endtask

    always @(posedge clk_core) begin : output_check
        if (started && !finished) begin
            if (core_resets_seen != core_resets) begin
                core_resets_seen = core_resets;
                beat_in_gate = 0;
                skip_abandoned();
            end
            if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
                check_beat();
            end
            if (core_cycle - last_progress > STALL_LIMIT_CYCLES) begin
                fail($sformatf("watchdog: no progress for %0d clk_core cycles at stimulus word %0d, expected word %0d",
                               STALL_LIMIT_CYCLES, pc, expect_index));
            end
        end

        // tready for the next cycle
        if (pause_left != 0) begin
            pause_left--;
            m_axis_tready <= 1'b0;
        end else if (stall_left != 0) begin
            stall_left--;
            m_axis_tready <= 1'b0;
        end else if (stall_limit != 0 && next_random(out_random) % 512 == 0) begin
            stall_left = 1 + next_random(out_random) % stall_limit;
            m_axis_tready <= 1'b0;
        end else begin
            m_axis_tready <= next_random(out_random) % 100 < ready_percent;
        end
    end

    initial begin
        in_random = 32'h9E37_79B9 ^ seed;
        out_random = 32'h85EB_CA6B ^ (seed << 4);
        for (int tag = 0; tag < 16; tag++) begin
            tag_in_seen[tag] = 1'b0;
            tag_out_seen[tag] = 1'b0;
        end
    end

    // PROTOCOL AND RESET CHECKS
    logic        in_wait_valid = 1'b0;
    logic [63:0] in_wait_data;
    logic        in_wait_last;
    logic        out_wait_valid = 1'b0;
    logic [63:0] out_wait_data;
    logic        out_wait_last;

    always @(posedge clk_in) begin : input_rules
        if (checking && !finished) begin
            if ($isunknown(s_axis_tready)) begin
                fail("s_axis_tready is unknown");
            end
            if (!rst_in_n && s_axis_tready) begin
                fail("s_axis_tready is high during the input reset");
            end
            if (!rst_core_n && s_axis_tready && $realtime - core_assert_ns > READY_FALL_IN_CYCLES * IN_PERIOD_NS) begin
                fail("s_axis_tready is still high 4 clk_in cycles into the core reset");
            end
            if (awaiting_ready && rst_in_n && rst_core_n) begin
                ready_wait++;
                if (s_axis_tready) begin
                    awaiting_ready = 1'b0;
                end else if (ready_wait >= READY_RETURN_IN_CYCLES) begin
                    fail("s_axis_tready is not back 40 clk_in cycles after the resets end");
                end
            end
            if (awaiting_restart && rst_in_n) begin
                restart_wait++;
                // This edge sees the value that the previous edge set, so the rise came one edge earlier
                if (s_axis_tready) begin
                    awaiting_restart = 1'b0;
                    if (restart_wait - 1 < restart_min - (scan_mode ? 2 : 0)) begin
                        fail($sformatf("s_axis_tready rises at clk_in edge %0d after rst_in_n is released, before the link can restart (edge %0d)",
                                       restart_wait - 1, restart_min - (scan_mode ? 2 : 0)));
                    end
                end
            end

            // Source rules, broken only by the source's own reset
            if (in_wait_valid && rst_in_n) begin
                if (!s_axis_tvalid || s_axis_tdata !== in_wait_data || s_axis_tlast !== in_wait_last) begin
                    fail("input beat withdrawn or changed before its transfer");
                end
            end
            in_wait_valid = s_axis_tvalid && !s_axis_tready && rst_in_n;
            in_wait_data = s_axis_tdata;
            in_wait_last = s_axis_tlast;
        end
    end

    always @(posedge clk_core) begin : output_rules
        if (checking && !finished) begin
            if ($isunknown(m_axis_tvalid)) begin
                fail("m_axis_tvalid is unknown");
            end
            if (m_axis_tvalid === 1'b1 && ($isunknown(m_axis_tlast) || $isunknown(m_axis_tdata))) begin
                fail("m_axis_tdata or m_axis_tlast is unknown while m_axis_tvalid is high");
            end
            if (!rst_core_n && m_axis_tvalid !== 1'b0) begin
                fail("m_axis_tvalid is high during the core reset");
            end
            if (out_wait_valid && rst_core_n) begin
                if (m_axis_tvalid !== 1'b1) begin
                    fail("m_axis_tvalid fell before its beat was taken");
                end else if (m_axis_tdata !== out_wait_data || m_axis_tlast !== out_wait_last) begin
                    fail("m_axis_tdata or m_axis_tlast changed before the beat was taken");
                end
            end
            out_wait_valid = m_axis_tvalid === 1'b1 && !m_axis_tready && rst_core_n;
            out_wait_data = m_axis_tdata;
            out_wait_last = m_axis_tlast;
        end
    end

    // Output beats may only follow the abandoned packet once the core reset has been seen
    always @(negedge rst_core_n) begin
        out_wait_valid = 1'b0;
    end

    // END OF RUN
    function automatic int positive_span(input int unsigned first, input int unsigned last, input string what);
        if (last <= first) begin
            fail($sformatf("%0s ends at clk_core cycle %0d, before it starts at %0d", what, last, first));
            return 0;
        end
        return int'(last - first);
    endfunction

    function automatic int tag_span(input int first, input int last);
        if (!tag_in_seen[first] || !tag_in_seen[last]) begin
            fail($sformatf("figure tags %0d and %0d were not both transferred", first, last));
            return 0;
        end
        return positive_span(tag_in_cycle[first], tag_in_cycle[last], "a gate interval");
    endfunction

    function automatic int dwell_span(input int tag);
        if (!tag_in_seen[tag] || !tag_out_seen[tag]) begin
            fail($sformatf("dwell tag %0d was not seen on both streams", tag));
            return 0;
        end
        return positive_span(tag_in_cycle[tag], tag_out_cycle[tag], "a dwell");
    endfunction

    // Transfers are seen on clk_in, which moves each end by up to one clk_in cycle, so the
    // interval is rounded to whole clk_core cycles after the division.
    function automatic int print_interval(input string name, input int cycles, input int gates);
        real interval;
        interval = real'(cycles) / gates;
        $display("%0s: %0d clk_core cycles over %0d gate updates, %0.2f per update", name, cycles, gates, interval);
        $display("FIGURE %0s %0d", name, $rtoi(interval + 0.5));
        return $rtoi(interval + 0.5);
    endfunction

    task automatic check_bound(input string name, input int cycles, input int bound);
        if (cycles > bound) begin
            fail($sformatf("%0s is %0d clk_core cycles, over its bound of %0d", name, cycles, bound));
        end
    endtask

    task automatic report();
        int update;
        int dwell;
        int loop_one;
        int loop_two;
        int pair;
        $display("test=%0s seed=%0d: %0d input beats, %0d output beats checked, %0d resets, %0d clk_core cycles",
                 test_name, seed, beats_in, beats_out, reset_events - 1, core_cycle);
        if (test_name == "workload") begin
            update = print_interval("update_cycles", tag_span(TAG_UPDATE_FIRST, TAG_UPDATE_LAST), 32);
            dwell = dwell_span(TAG_DWELL);
            $display("FIGURE dwell_cycles %0d", dwell);
            $display("FIGURE workload_start_ns %0d", int'(tag_in_ns[TAG_DWELL]));
            $display("FIGURE workload_end_ns %0d", int'(tag_out_ns[TAG_DWELL]));
            check_bound("update interval", update, UPDATE_BOUND_CYCLES);
            check_bound("dwell", dwell, DWELL_BOUND_CYCLES);
        end
        if (test_name == "back_to_back") begin
            $display("FIGURE dwell_cycles_back_to_back %0d", dwell_span(TAG_DWELL_NEXT));
        end
        if (test_name == "small_gates") begin
            loop_one = print_interval("loop_cycles_one_gate", tag_span(TAG_LOOP_ONE_FIRST, TAG_LOOP_ONE_LAST), 8);
            loop_two = print_interval("loop_cycles_two_gates", tag_span(TAG_LOOP_TWO_FIRST, TAG_LOOP_TWO_LAST), 16);
            check_bound("same-gate loop with one gate", loop_one, LOOP_BOUND_CYCLES);
            check_bound("same-gate loop with two gates", loop_two, LOOP_BOUND_CYCLES);
        end
        if (append_name == "same_gate") begin
            pair = print_interval("update_cycles_two_gates", tag_span(TAG_PAIR_FIRST, TAG_PAIR_LAST), 16);
            check_bound("update interval with two gates", pair, PAIR_BOUND_CYCLES);
        end
    endtask

    // In scan mode rst_in_n reaches its flip-flops without the synchroniser, so the link must restart
    // two clk_in cycles sooner than in functional mode, and must still restart.
    task automatic scan_mode_reset();
        scan_mode = 1'b1;
        pulse_resets(RESET_INPUT, 0, 0, 1'b1);
        wait (finished || (!awaiting_ready && !awaiting_restart));
        @(posedge clk_in);
        scan_mode = 1'b0;
    endtask

    initial begin : end_of_run
        wait (started);
        forever begin
            @(posedge clk_core);
            if (finished || (driver_done && op_of(expected[expect_index]) == OUT_END)) begin
                break;
            end
        end
        if (!finished) begin
            repeat (DRAIN_CYCLES) @(posedge clk_core);
        end
        if (!finished) begin
            scan_mode_reset();
        end
        if (!finished) begin
            report();
        end
        if (!finished) begin
            finished = 1'b1;
            $display("BENCH PASS");
            $finish;
        end
    end

endmodule
