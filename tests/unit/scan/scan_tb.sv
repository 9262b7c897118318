// Unit testbench of the steering scan, with the bench in the update engine's place.
`timescale 1ns/1ps

module scan_tb;

    localparam int LANES     = 4;
    localparam int SLOTS     = (8 + LANES - 1) / LANES;
    localparam int MAX_GATES = 64;
    localparam int CYCLES    = 100000;    // event tables and watchdog

    localparam int SCHEDULE_RANDOM = 0;
    localparam int SCHEDULE_TIGHT  = 1;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.255 clk = ~clk;

    // DUT
    logic                      final_valid = 1'b0;
    logic                      final_ready;
    logic                      final_gate_last;
    logic [4:0]                final_exponent;
    logic [23:0]               final_d;
    logic [511:0]              scan_elements;
    logic [1:0]                scan_bank_loaded;
    logic [7:0]                scan_bank_vector;
    logic                      scan_credit;
    logic                      scan_quadratic_reserve;
    logic                      scan_column_done = 1'b0;
    logic                      scan_quadratic_issue = 1'b0;
    logic                      scan_quadratic_step = 1'b0;
    logic [LANES*32-1:0]       scan_lane_a;
    logic [LANES*32-1:0]       scan_lane_b;
    logic                      scan_terms_valid = 1'b0;
    logic [LANES*33-1:0]       scan_terms;
    logic [LANES*SLOTS*72-1:0] scan_accumulators;
    logic                      scan_recip_valid;
    logic [15:0]               scan_recip_mantissa;
    logic                      scan_recip_ready = 1'b1;
    logic                      scan_recip_done = 1'b0;
    logic [14:0]               scan_recip_value;
    logic                      steer_read_valid;
    logic [5:0]                steer_read_address;
    logic [63:0]               steer_read_data;
    logic                      power_valid;
    logic                      power_ready = 1'b1;
    logic [63:0]               power_data;
    logic                      power_last;
    logic                      scan_done;

    steering_scan #(
        .LANES (LANES)
    ) dut (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .scan_en                (1'b0),
        .final_valid            (final_valid),
        .final_ready            (final_ready),
        .final_gate_last        (final_gate_last),
        .final_exponent         (final_exponent),
        .final_d                (final_d),
        .scan_elements          (scan_elements),
        .scan_bank_loaded       (scan_bank_loaded),
        .scan_bank_vector       (scan_bank_vector),
        .scan_credit            (scan_credit),
        .scan_quadratic_reserve (scan_quadratic_reserve),
        .scan_column_done       (scan_column_done),
        .scan_quadratic_issue   (scan_quadratic_issue),
        .scan_quadratic_step    (scan_quadratic_step),
        .scan_lane_a            (scan_lane_a),
        .scan_lane_b            (scan_lane_b),
        .scan_terms_valid       (scan_terms_valid),
        .scan_terms             (scan_terms),
        .scan_accumulators      (scan_accumulators),
        .scan_recip_valid       (scan_recip_valid),
        .scan_recip_mantissa    (scan_recip_mantissa),
        .scan_recip_ready       (scan_recip_ready),
        .scan_recip_done        (scan_recip_done),
        .scan_recip_value       (scan_recip_value),
        .steer_read_valid       (steer_read_valid),
        .steer_read_address     (steer_read_address),
        .steer_read_data        (steer_read_data),
        .power_valid            (power_valid),
        .power_ready            (power_ready),
        .power_data             (power_data),
        .power_last             (power_last),
        .scan_done              (scan_done)
    );

    // VECTORS
    logic [31:0]  plan [16];
    logic [31:0]  gate_words [MAX_GATES];
    logic [575:0] vectors [16 * MAX_GATES];
    logic [67:0]  powers [8 * MAX_GATES];
    logic [63:0]  steering [64];
    string        directory;
    int           gates;
    int           power_count;
    int           dwells;
    int           output_stall;
    int           recip_stall;
    int           schedule;
    int           errors = 0;

    initial begin
        if (!$value$plusargs("vectors=%s", directory)) begin
            directory = "build/unit_scan/random_1";
        end
        $readmemh({directory, "/plan.hex"}, plan);
        $readmemh({directory, "/gates.hex"}, gate_words);
        $readmemh({directory, "/vectors.hex"}, vectors);
        $readmemh({directory, "/powers.hex"}, powers);
        $readmemh({directory, "/steering.hex"}, steering);
        gates        = plan[0];
        power_count  = plan[1];
        dwells       = plan[2];
        output_stall = plan[3];
        recip_stall  = plan[4];
        schedule     = plan[5];
    end

    task automatic fail(input string message);
        errors++;
        $display("cycle %0d: ERROR %s", cycle, message);
        if (errors > 10) begin
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    // CYCLE COUNT
    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // EVENT TABLES
    // Events are planned two cycles or more ahead, and the drivers below read the entry
    // of the cycle they start. Only the reservation is decided in its own cycle, from the
    // scan's credit.
    bit                   column_done_at [CYCLES];
    bit                   issue_at       [CYCLES];
    bit                   terms_at       [CYCLES];
    bit                   recip_done_at  [CYCLES];
    int                   rows_all_at    [CYCLES];   // vector whose y every row shows, else -1
    int                   rows_high_at   [CYCLES];   // vector whose y rows 4 to 7 show, else -1
    logic [LANES*33-1:0]  terms_value    [CYCLES];
    logic [14:0]          recip_value_at [CYCLES];

    initial begin
        for (int c = 0; c < CYCLES; c++) begin
            rows_all_at[c]  = -1;
            rows_high_at[c] = -1;
        end
    end

    function automatic logic [71:0] row_of(input int vector, input int row);
        return vectors[vector][72 * row +: 72];
    endfunction

    // ENGINE OUTPUTS
    // Rows of y outside their window, terms and reciprocals outside their cycle are
    // noise, so that the scan must take each in its own cycle.
    always @(posedge clk) begin
        int next;
        next = cycle + 1;
        scan_column_done     <= column_done_at[next];
        scan_quadratic_issue <= issue_at[next];
        scan_quadratic_step  <= scan_quadratic_step ^ scan_quadratic_issue;
        scan_terms_valid     <= terms_at[next];
        scan_recip_done      <= recip_done_at[next];
        for (int l = 0; l < LANES; l++) begin
            scan_terms[33 * l +: 33] <= terms_at[next] ? terms_value[next][33 * l +: 33] : 33'({$urandom, $urandom});
        end
        scan_recip_value <= recip_done_at[next] ? recip_value_at[next] : 15'($urandom);
        for (int l = 0; l < LANES; l++) begin
            for (int s = 0; s < SLOTS; s++) begin
                int row;
                row = l + LANES * s;
                if (row < 8 && rows_all_at[next] >= 0) begin
                    scan_accumulators[(l * SLOTS + s) * 72 +: 72] <= row_of(rows_all_at[next], row);
                end else if (row >= 4 && row < 8 && rows_high_at[next] >= 0) begin
                    scan_accumulators[(l * SLOTS + s) * 72 +: 72] <= row_of(rows_high_at[next], row);
                end else begin
                    scan_accumulators[(l * SLOTS + s) * 72 +: 72] <= {$urandom, $urandom, $urandom};
                end
            end
        end
    end

    // STEERING STORE
    logic [63:0] steer_stage1;
    logic [63:0] steer_stage2;
    logic [5:0]  steer_address1;

    always @(posedge clk) begin
        steer_address1 <= steer_read_address;
        steer_stage1   <= steering[steer_address1];
        steer_stage2   <= steer_stage1;
    end

    assign steer_read_data = steer_stage2;

    // LANES
    // A quadratic term is re(a conj(b)), back three cycles after the op.
    always @(posedge clk) begin
        if (rst_n && scan_quadratic_issue) begin
            for (int l = 0; l < LANES; l++) begin
                logic signed [15:0] a_re;
                logic signed [15:0] a_im;
                logic signed [15:0] b_re;
                logic signed [15:0] b_im;
                a_re = scan_lane_a[32 * l +: 16];
                a_im = scan_lane_a[32 * l + 16 +: 16];
                b_re = scan_lane_b[32 * l +: 16];
                b_im = scan_lane_b[32 * l + 16 +: 16];
                terms_value[cycle + 3][33 * l +: 33] = 33'(a_re * b_re) + 33'(a_im * b_im);
            end
            terms_at[cycle + 3] = 1'b1;
        end
    end

    // RECIPROCAL
    // The engine's own chain takes the reciprocal for one cycle at a time, at most once
    // in 13 cycles, and the scan's request then waits.
    int chain_gap = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            scan_recip_ready <= 1'b1;
        end else begin
            if (scan_recip_valid && scan_recip_ready) begin
                logic [31:0] quotient;
                quotient = (32'd1 << 30) / 32'(scan_recip_mantissa);
                recip_value_at[cycle + 4] = (quotient > 32'd32767) ? 15'd32767 : 15'(quotient);
                recip_done_at[cycle + 4]  = 1'b1;
                if (scan_recip_mantissa < 16'h8000) begin
                    fail($sformatf("reciprocal of %h, which is not normalised", scan_recip_mantissa));
                end
            end
            if (chain_gap >= 13 && $urandom_range(99) < recip_stall) begin
                scan_recip_ready <= 1'b0;
                chain_gap        <= 0;
            end else begin
                scan_recip_ready <= 1'b1;
                chain_gap        <= chain_gap + 1;
            end
        end
    end

    // FINAL STATES
    int taken = 0;

    always_comb begin
        final_exponent  = gate_words[taken][4:0];
        final_d         = gate_words[taken][28:5];
        final_gate_last = gate_words[taken][29];
    end

    always @(posedge clk) begin
        if (rst_n) begin
            if (final_valid && final_ready) begin
                taken       <= taken + 1;
                final_valid <= 1'b0;
            end else if (!final_valid && (taken < gates)) begin
                final_valid <= (schedule == SCHEDULE_TIGHT) || ($urandom_range(3) == 0);
            end
        end
    end

    // SCAN WORDS
    // A vector's four state words are read while its elements are loaded. The first is
    // decided at d0 and the last with the reservation of the quadratic ops. The last
    // column op comes 7 to 11 cycles after the reservation and 19 or more after d0, and
    // the two quadratic ops lie in the eight cycles from five after it. The scan's own
    // assertions add that the next vector's last column op comes after this vector's
    // second quadratic op. The engine's word order keeps the vectors further apart than
    // these rules do.
    //
    // The tight schedule alternates two kinds of vector. An even vector is reserved early
    // and places its quadratic ops at the end of their window. The odd vector after it
    // ends its column ops in the next cycle and issues its quadratic ops at once, so that
    // its first one comes six cycles after the even vector's second.
    typedef enum logic [1:0] {WAIT_GATE, WAIT_BANK, WAIT_RESERVE, FINISHED} word_state_t;

    word_state_t word_state = WAIT_GATE;
    int          vector_index = 0;         // over the whole run
    int          d0;
    int          reserve_from;
    int          d0_from = 0;
    int          last_q1 = -100;
    int          gap;
    bit          slow;

    assign scan_quadratic_reserve = (word_state == WAIT_RESERVE) && (cycle >= reserve_from) && scan_credit;

    always @(posedge clk) begin
        if (rst_n) begin
            int gate;
            int vector;
            gate   = vector_index / 16;
            vector = vector_index % 16;
            case (word_state)
                WAIT_GATE: begin
                    if (vector_index == 16 * gates) begin
                        word_state <= FINISHED;
                    end else if (taken > gate) begin
                        word_state <= WAIT_BANK;
                    end
                end
                WAIT_BANK: begin
                    if ((cycle >= d0_from) && scan_bank_loaded[vector % 2]
                        && (scan_bank_vector[4 * (vector % 2) +: 4] == 4'(vector))) begin
                        d0   = cycle;
                        slow = (schedule == SCHEDULE_TIGHT) && (vector_index % 2 == 0);
                        if (schedule == SCHEDULE_TIGHT) begin
                            gap = slow ? 20 : 1;
                        end else begin
                            gap = $urandom_range(10, 1);
                        end
                        reserve_from <= (d0 + 8 > last_q1 + gap - 11) ? d0 + 8 : last_q1 + gap - 11;
                        word_state   <= WAIT_RESERVE;
                    end
                end
                WAIT_RESERVE: begin
                    if (scan_quadratic_reserve) begin
                        int last_op;
                        int q0;
                        int q1;
                        if (schedule == SCHEDULE_TIGHT) begin
                            last_op = cycle + (slow ? 11 : 7);
                        end else begin
                            last_op = cycle + 7 + $urandom_range(4);
                        end
                        if (last_op < d0 + 19) begin
                            last_op = d0 + 19;
                        end
                        if (last_op < last_q1 + gap) begin
                            last_op = last_q1 + gap;
                        end
                        if (schedule == SCHEDULE_TIGHT) begin
                            q0 = last_op + (slow ? 11 : 5);
                            q1 = q0 + 1;
                        end else begin
                            q0 = last_op + 5 + $urandom_range(6);
                            q1 = q0 + 1 + $urandom_range(last_op + 11 - q0);
                        end
                        column_done_at[last_op]   = 1'b1;
                        rows_all_at[last_op + 3]  = vector_index;
                        rows_high_at[last_op + 4] = vector_index;
                        issue_at[q0]              = 1'b1;
                        issue_at[q1]              = 1'b1;
                        last_q1      = q1;
                        d0_from      <= cycle + 3;
                        vector_index <= vector_index + 1;
                        word_state   <= (vector == 15) ? WAIT_GATE : WAIT_BANK;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // MARGIN OF THE RECIPROCAL
    // Cycles from a vector's reciprocal return to the next vector's first quadratic op.
    // The reciprocal context of the earlier vector is still in use up to its return.
    int recip_returns [16 * MAX_GATES];
    int first_issues  [16 * MAX_GATES];
    int returned = 0;
    int issued = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (scan_recip_done) begin
                recip_returns[returned] = cycle;
                returned++;
            end
            if (scan_quadratic_issue && !scan_quadratic_step) begin
                first_issues[issued] = cycle;
                issued++;
            end
        end
    end

    // OUTPUT SINK
    int power_index = 0;
    int done_count = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            power_ready <= 1'b1;
        end else begin
            power_ready <= ($urandom_range(99) >= output_stall);
            if (power_valid && power_ready) begin
                if ((power_index >= power_count) || (power_data != powers[power_index][63:0])
                    || (power_last != powers[power_index][64])) begin
                    fail($sformatf("power beat %0d: %h last %0d, expected %h last %0d", power_index, power_data,
                                   power_last, powers[power_index][63:0], powers[power_index][64]));
                end
                power_index <= power_index + 1;
            end
            if (scan_done) begin
                done_count <= done_count + 1;
            end
        end
    end

    // SEQUENCE AND END
    initial begin
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        while ((cycle < CYCLES - 64) && !((power_index == power_count) && (done_count == dwells))) begin
            @(posedge clk);
        end
        repeat (20) @(posedge clk);

        if (cycle >= CYCLES - 64) begin
            fail($sformatf("watchdog: %0d of %0d power beats, %0d of %0d vectors", power_index, power_count,
                           vector_index, 16 * gates));
        end
        if ((power_index != power_count) || (done_count != dwells)) begin
            fail($sformatf("count: %0d power beats, %0d scan_done", power_index, done_count));
        end

        begin
            int margin;
            int early_issues;
            margin = CYCLES;
            early_issues = 0;
            for (int v = 0; v + 1 < issued && v < returned; v++) begin
                if (first_issues[v + 1] - recip_returns[v] < margin) begin
                    margin = first_issues[v + 1] - recip_returns[v];
                end
                if (first_issues[v + 1] - recip_returns[v] <= -2) begin
                    early_issues++;
                end
            end
            $display("FIGURE recip_margin %0d", margin);
            $display("FIGURE early_issues %0d", early_issues);
            // The next vector's first quadratic op must come two cycles or more before the
            // return, or the tight schedule has not tested the reciprocal's own context.
            if ((schedule == SCHEDULE_TIGHT) && (margin > -2)) begin
                fail($sformatf("the tight schedule reached a smallest margin of %0d, where -2 or less is needed", margin));
            end
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
