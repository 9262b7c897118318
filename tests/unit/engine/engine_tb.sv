// Unit testbench of the update engine and the steering scan against the arithmetic model's vectors.
module engine_tb;

    parameter int LANES = 4;

    localparam int MAX_SAMPLES = 4096;
    localparam int MAX_WRITES  = 4096;
    localparam int MAX_POWERS  = 1024;
    localparam int MAX_PULSES  = 64;
    localparam int MAX_GATES   = 64;
    localparam int SLOTS       = (8 + LANES - 1) / LANES;
    localparam longint TIMEOUT = 3000000;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n;
    logic scan_en = 1'b0;

    always #4 clk = ~clk;

    // DUT
    logic                 sample_valid;
    logic                 sample_ready;
    logic [63:0]          sample_data;
    logic [1:0]           sample_beat;
    logic [7:0]           sample_gate;
    logic                 sample_first;
    logic                 sample_last;
    logic                 sample_gate_last;
    logic [23:0]          sample_d;
    logic                 state_read_valid;
    logic [7:0]           state_read_gate;
    logic [1:0]           state_read_word;
    logic [255:0]         state_read_data;
    logic                 state_write_valid;
    logic [7:0]           state_write_gate;
    logic [1:0]           state_write_word;
    logic [255:0]         state_write_data;
    logic [7:0]           exp_read_gate;
    logic [4:0]           exp_read_value;
    logic                 exp_write_valid;
    logic [7:0]           exp_write_gate;
    logic [4:0]           exp_write_value;
    logic                 final_valid;
    logic                 final_ready;
    logic                 final_gate_last;
    logic [4:0]           final_exponent;
    logic [23:0]          final_d;
    logic [511:0]         scan_elements;
    logic [1:0]           scan_bank_loaded;
    logic [7:0]           scan_bank_vector;
    logic                 scan_credit;
    logic                 scan_quadratic_reserve;
    logic                 scan_column_done;
    logic                 scan_quadratic_issue;
    logic                 scan_quadratic_step;
    logic [LANES*32-1:0]  scan_lane_a;
    logic [LANES*32-1:0]  scan_lane_b;
    logic                 scan_terms_valid;
    logic [LANES*33-1:0]  scan_terms;
    logic [LANES*SLOTS*72-1:0] scan_accumulators;
    logic                 scan_recip_valid;
    logic [15:0]          scan_recip_mantissa;
    logic                 scan_recip_ready;
    logic                 scan_recip_done;
    logic [14:0]          scan_recip_value;
    logic                 steer_read_valid;
    logic [5:0]           steer_read_address;
    logic [63:0]          steer_read_data;
    logic                 power_valid;
    logic                 power_ready;
    logic [63:0]          power_data;
    logic                 power_last;
    logic                 scan_done;

    update_engine #(
        .LANES (LANES)
    ) u_engine (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .sample_valid        (sample_valid),
        .sample_ready        (sample_ready),
        .sample_data         (sample_data),
        .sample_beat         (sample_beat),
        .sample_gate         (sample_gate),
        .sample_first        (sample_first),
        .sample_last         (sample_last),
        .sample_gate_last    (sample_gate_last),
        .sample_d            (sample_d),
        .state_read_valid    (state_read_valid),
        .state_read_gate     (state_read_gate),
        .state_read_word     (state_read_word),
        .state_read_data     (state_read_data),
        .state_write_valid   (state_write_valid),
        .state_write_gate    (state_write_gate),
        .state_write_word    (state_write_word),
        .state_write_data    (state_write_data),
        .exp_read_gate       (exp_read_gate),
        .exp_read_value      (exp_read_value),
        .exp_write_valid     (exp_write_valid),
        .exp_write_gate      (exp_write_gate),
        .exp_write_value     (exp_write_value),
        .final_valid         (final_valid),
        .final_ready         (final_ready),
        .final_gate_last     (final_gate_last),
        .final_exponent      (final_exponent),
        .final_d             (final_d),
        .scan_elements       (scan_elements),
        .scan_bank_loaded    (scan_bank_loaded),
        .scan_bank_vector    (scan_bank_vector),
        .scan_credit         (scan_credit),
        .scan_quadratic_reserve (scan_quadratic_reserve),
        .scan_column_done    (scan_column_done),
        .scan_quadratic_issue (scan_quadratic_issue),
        .scan_quadratic_step (scan_quadratic_step),
        .scan_lane_a         (scan_lane_a),
        .scan_lane_b         (scan_lane_b),
        .scan_terms_valid    (scan_terms_valid),
        .scan_terms          (scan_terms),
        .scan_accumulators   (scan_accumulators),
        .scan_recip_valid    (scan_recip_valid),
        .scan_recip_mantissa (scan_recip_mantissa),
        .scan_recip_ready    (scan_recip_ready),
        .scan_recip_done     (scan_recip_done),
        .scan_recip_value    (scan_recip_value)
    );

    steering_scan #(
        .LANES (LANES)
    ) u_scan (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .final_valid         (final_valid),
        .final_ready         (final_ready),
        .final_gate_last     (final_gate_last),
        .final_exponent      (final_exponent),
        .final_d             (final_d),
        .scan_elements       (scan_elements),
        .scan_bank_loaded    (scan_bank_loaded),
        .scan_bank_vector    (scan_bank_vector),
        .scan_credit         (scan_credit),
        .scan_quadratic_reserve (scan_quadratic_reserve),
        .scan_column_done    (scan_column_done),
        .scan_quadratic_issue (scan_quadratic_issue),
        .scan_quadratic_step (scan_quadratic_step),
        .scan_lane_a         (scan_lane_a),
        .scan_lane_b         (scan_lane_b),
        .scan_terms_valid    (scan_terms_valid),
        .scan_terms          (scan_terms),
        .scan_accumulators   (scan_accumulators),
        .scan_recip_valid    (scan_recip_valid),
        .scan_recip_mantissa (scan_recip_mantissa),
        .scan_recip_ready    (scan_recip_ready),
        .scan_recip_done     (scan_recip_done),
        .scan_recip_value    (scan_recip_value),
        .steer_read_valid    (steer_read_valid),
        .steer_read_address  (steer_read_address),
        .steer_read_data     (steer_read_data),
        .power_valid         (power_valid),
        .power_ready         (power_ready),
        .power_data          (power_data),
        .power_last          (power_last),
        .scan_done           (scan_done)
    );

    // VECTORS
    logic [31:0]  plan     [16];
    logic [103:0] samples  [MAX_SAMPLES];
    logic [267:0] writes   [MAX_WRITES];
    logic [15:0]  exps     [MAX_WRITES];
    logic [67:0]  powers   [MAX_POWERS];
    logic [63:0]  steering [64];
    string        directory;
    int           sample_count;
    int           write_count;
    int           power_count;
    int           gates;
    int           pulses;
    int           input_gap;
    int           output_stall;
    int           gate_pause;
    int           dwells;
    int           errors = 0;

    initial begin
        if (!$value$plusargs("vectors=%s", directory)) begin
            directory = "build/unit/workload_1";
        end
        $readmemh({directory, "/plan.hex"}, plan);
        $readmemh({directory, "/samples.hex"}, samples);
        $readmemh({directory, "/writes.hex"}, writes);
        $readmemh({directory, "/exponents.hex"}, exps);
        $readmemh({directory, "/powers.hex"}, powers);
        $readmemh({directory, "/steering.hex"}, steering);
        sample_count = plan[0];
        write_count  = plan[1];
        power_count  = plan[3];
        gates        = plan[4];
        pulses       = plan[5];
        input_gap    = plan[6];
        output_stall = plan[7];
        gate_pause   = plan[8];
        dwells       = plan[9];
    end

    // CYCLE COUNT
    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // SAMPLE SOURCE
    int     sample_index = 0;
    logic   offer = 1'b0;
    int     pause_left = 0;
    longint first_time [MAX_PULSES][MAX_GATES];
    longint third_time [MAX_PULSES][MAX_GATES];
    longint start_time = -1;

    always_comb begin
        sample_valid     = offer && (pause_left == 0) && (sample_index < sample_count);
        sample_data      = samples[sample_index][63:0];
        sample_beat      = samples[sample_index][65:64];
        sample_gate      = samples[sample_index][73:66];
        sample_first     = samples[sample_index][74];
        sample_last      = samples[sample_index][75];
        sample_gate_last = samples[sample_index][76];
        sample_d         = samples[sample_index][100:77];
    end

    always @(posedge clk) begin
        if (rst_n) begin
            if (sample_valid && sample_ready) begin
                int gate_index;
                int pulse_index;
                gate_index  = (sample_index / 3) % gates;
                pulse_index = ((sample_index / 3) / gates) % pulses;
                if (start_time < 0) begin
                    start_time = cycle;
                end
                if (sample_beat == 2'd0) begin
                    first_time[pulse_index][gate_index] = cycle;
                end
                if (sample_beat == 2'd2) begin
                    third_time[pulse_index][gate_index] = cycle;
                    if (gate_pause > 0) begin
                        pause_left <= gate_pause;
                    end
                end
                sample_index <= sample_index + 1;
                offer <= ($urandom_range(99) >= input_gap);
            end else if (!sample_valid) begin
                offer <= ($urandom_range(99) >= input_gap);
                if (pause_left > 0) begin
                    pause_left <= pause_left - 1;
                end
            end
        end
    end

    // STATE BANKS
    // Read: address registered at the end of the request cycle, macro edge one
    // cycle later, read register after that, so data is seen three cycles on.
    // Write: written at the macro edge one cycle after the request.
    logic [255:0] memory [256][4];
    logic         read_stage1;
    logic [9:0]   read_address1;
    logic [255:0] read_stage2;
    logic [255:0] read_stage3;
    logic         write_stage1;
    logic [9:0]   write_address1;
    logic [255:0] write_data1;

    always @(posedge clk) begin
        read_stage1    <= state_read_valid;
        read_address1  <= {state_read_gate, state_read_word};
        read_stage2    <= read_stage1 ? memory[read_address1[9:2]][read_address1[1:0]] : {8{$urandom}};
        read_stage3    <= read_stage2;
        write_stage1   <= state_write_valid;
        write_address1 <= {state_write_gate, state_write_word};
        write_data1    <= state_write_data;
        if (write_stage1) begin
            memory[write_address1[9:2]][write_address1[1:0]] <= write_data1;
        end
        if (rst_n && state_read_valid && state_write_valid && (state_read_gate[0] == state_write_gate[0])) begin
            $error("read and write of rank %0d in one cycle", state_read_gate[0]);
            errors++;
        end
    end

    assign state_read_data = read_stage3;

    // EXPONENT STORE
    logic [4:0] exponent_rows [256];

    always @(posedge clk) begin
        exp_read_value <= exponent_rows[exp_read_gate];
        if (exp_write_valid) begin
            exponent_rows[exp_write_gate] <= exp_write_value;
        end
    end

    // STEERING STORE
    logic [63:0] steer_stage1;
    logic [63:0] steer_stage2;
    logic [5:0]  steer_address1;

    always @(posedge clk) begin
        steer_address1  <= steer_read_address;
        steer_stage1    <= steering[steer_address1];
        steer_stage2    <= steer_stage1;
    end

    assign steer_read_data = steer_stage2;

    // WRITE CHECKS
    int     write_index = 0;
    int     exponent_index = 0;
    longint final_write_time [MAX_PULSES][MAX_GATES];

    always @(posedge clk) begin
        if (rst_n && state_write_valid) begin
            logic [267:0] expected;
            expected = writes[write_index];
            if ((write_index >= write_count) || (state_write_gate != expected[265:258])
                || (state_write_word != expected[257:256]) || (state_write_data != expected[255:0])) begin
                $error("write %0d: gate %0d word %0d data %h, expected gate %0d word %0d data %h",
                       write_index, state_write_gate, state_write_word, state_write_data,
                       expected[265:258], expected[257:256], expected[255:0]);
                errors++;
            end
            if (state_write_word == 2'd3) begin
                final_write_time[(write_index / 4 / gates) % pulses][(write_index / 4) % gates] = cycle;
            end
            write_index <= write_index + 1;
        end
        if (rst_n && exp_write_valid) begin
            if ((exp_write_gate != exps[exponent_index][12:5]) || (exp_write_value != exps[exponent_index][4:0])) begin
                $error("exponent write %0d: gate %0d value %0d, expected gate %0d value %0d", exponent_index,
                       exp_write_gate, exp_write_value, exps[exponent_index][12:5], exps[exponent_index][4:0]);
                errors++;
            end
            exponent_index <= exponent_index + 1;
        end
    end

    // OUTPUT SINK
    int     power_index = 0;
    int     done_count = 0;
    longint end_time = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            power_ready <= 1'b1;
        end else begin
            power_ready <= ($urandom_range(99) >= output_stall);
            if (power_valid && power_ready) begin
                if ((power_index >= power_count) || (power_data != powers[power_index][63:0])
                    || (power_last != powers[power_index][64])) begin
                    $error("power beat %0d: %h last %0d, expected %h last %0d", power_index, power_data,
                           power_last, powers[power_index][63:0], powers[power_index][64]);
                    errors++;
                end
                if (power_last) begin
                    end_time = cycle;
                end
                power_index <= power_index + 1;
            end
            if (scan_done) begin
                done_count <= done_count + 1;
            end
        end
    end

    // BANK SCHEDULE
    // With +schedule every state read and write is printed in the cycle the engine
    // decides it, with the unit that asked for it and the gate's first beat.
    bit schedule;

    initial begin
        schedule = $test$plusargs("schedule");
    end

    always @(posedge clk) begin
        if (schedule && rst_n) begin
            if (sample_valid && sample_ready && (sample_beat == 2'd0)) begin
                $display("SCHEDULE %0d first beat gate %0d", cycle, sample_gate);
            end
            if (u_engine.chain_start) begin
                $display("SCHEDULE %0d chain start", cycle);
            end
            if (u_engine.chain_read) begin
                $display("SCHEDULE %0d read gate %0d word %0d update", cycle, u_engine.chain_read_gate,
                         u_engine.chain_read_word);
            end
            if (u_engine.word_decide && !u_engine.word_identity) begin
                $display("SCHEDULE %0d read gate %0d word %0d %s", cycle, u_engine.word_gate, u_engine.word_index,
                         u_engine.word_scan ? "scan" : "product");
            end
            if (u_engine.word_decide && u_engine.word_identity) begin
                $display("SCHEDULE %0d identity gate %0d word %0d product", cycle, u_engine.word_gate,
                         u_engine.word_index);
            end
            if (u_engine.write_decide) begin
                $display("SCHEDULE %0d write gate %0d word %0d", cycle, u_engine.post_gate, u_engine.write_decide_word);
            end
        end
    end

    // MARGIN OF THE SCAN'S RECIPROCAL
    // Cycles from a vector's reciprocal return to the next vector's first quadratic op,
    // which loads the shift of y that the reciprocal's context replaced
    int recip_returns [MAX_POWERS * 2];
    int first_issues  [MAX_POWERS * 2];
    int returned = 0;
    int issued = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (scan_recip_done) begin
                recip_returns[returned] = int'(cycle);
                returned++;
            end
            if (scan_quadratic_issue && !scan_quadratic_step) begin
                first_issues[issued] = int'(cycle);
                issued++;
            end
        end
    end

    // FIGURES AND END
    initial begin
        rst_n = 1'b0;
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        while ((cycle < TIMEOUT) && !((power_index == power_count) && (write_index == write_count)
                                       && (done_count == dwells))) begin
            @(posedge clk);
        end
        repeat (20) @(posedge clk);

        if (cycle >= TIMEOUT) begin
            $error("timeout: %0d of %0d beats, %0d of %0d writes, %0d of %0d powers", sample_index,
                   sample_count, write_index, write_count, power_index, power_count);
            errors++;
        end
        if ((write_index != write_count) || (power_index != power_count) || (done_count != dwells)) begin
            $error("count: %0d writes, %0d powers, %0d scan_done", write_index, power_index, done_count);
            errors++;
        end

        if (gates >= 41) begin
            $display("FIGURE interval_x100 %0d", (first_time[pulses/2][40] - first_time[pulses/2][8]) * 100 / 32);
        end
        if (gates <= 2) begin
            $display("FIGURE same_gate_loop %0d", first_time[pulses/2][0] - first_time[pulses/2 - 1][0]);
        end
        if (gate_pause > 0) begin
            longint worst;
            // the last pulse is left out, because its scans hold the operand store
            worst = 0;
            for (int p = 1; p < pulses - 1; p++) begin
                for (int g = 0; g < gates; g++) begin
                    if (final_write_time[p][g] - third_time[p][g] > worst) begin
                        worst = final_write_time[p][g] - third_time[p][g];
                    end
                end
            end
            $display("FIGURE latency %0d", worst);
        end
        if (dwells == 1) begin
            $display("FIGURE dwell_cycles %0d", end_time - start_time + 1);
        end
        begin
            int margin;
            margin = 1 << 30;
            for (int v = 0; (v + 1 < issued) && (v < returned); v++) begin
                if (first_issues[v + 1] - recip_returns[v] < margin) begin
                    margin = first_issues[v + 1] - recip_returns[v];
                end
            end
            $display("FIGURE recip_margin %0d", margin);
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
