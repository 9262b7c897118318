// Rank-one update of the gate state: sample assembly, operand store, lane schedule, reciprocal and write-back.
module update_engine #(
    parameter int LANES = 4
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    // Sample beats from the parser
    input  logic                     sample_valid,
    output logic                     sample_ready,
    input  logic [63:0]              sample_data,
    input  logic [1:0]               sample_beat,
    input  logic [7:0]               sample_gate,
    input  logic                     sample_first,
    input  logic                     sample_last,
    input  logic                     sample_gate_last,
    input  logic [23:0]              sample_d,

    // State banks
    output logic                     state_read_valid,
    output logic [7:0]               state_read_gate,
    output logic [1:0]               state_read_word,
    input  logic [255:0]             state_read_data,
    output logic                     state_write_valid,
    output logic [7:0]               state_write_gate,
    output logic [1:0]               state_write_word,
    output logic [255:0]             state_write_data,

    // Exponent store
    output logic [7:0]               exp_read_gate,
    input  logic [4:0]               exp_read_value,
    output logic                     exp_write_valid,
    output logic [7:0]               exp_write_gate,
    output logic [4:0]               exp_write_value,

    // Final state handed to the scan
    output logic                     final_valid,
    input  logic                     final_ready,
    output logic                     final_gate_last,
    output logic [4:0]               final_exponent,
    output logic [23:0]              final_d,
    input  logic                     final_release,  // scan has read the last state entry

    // Lane requests of the scan
    input  logic                     scan_lane_valid,
    output logic                     scan_lane_ready,
    input  logic                     scan_lane_quadratic, // 0: y = M s column, 1: s^H y terms
    input  logic [2:0]               scan_lane_column,
    input  logic [1:0]               scan_lane_slot,
    input  logic [31:0]              scan_lane_steer,     // element s_j for a column op
    input  logic [LANES*32-1:0]      scan_lane_a,         // {im, re} per lane for a quadratic op
    input  logic [LANES*32-1:0]      scan_lane_b,
    output logic                     scan_terms_valid,    // results of a quadratic op
    output logic [LANES*33-1:0]      scan_terms,
    output logic [LANES*((8+LANES-1)/LANES)*72-1:0] scan_accumulators,

    // Reciprocal requests of the scan
    input  logic                     scan_recip_valid,
    input  logic [15:0]              scan_recip_mantissa,
    output logic                     scan_recip_ready,
    output logic                     scan_recip_done,
    output logic [14:0]              scan_recip_value
);

    // SIZES AND SCHEDULE
    localparam int SLOTS    = (8 + LANES - 1) / LANES;
    localparam int OFF_OPS  = (28 + LANES - 1) / LANES;
    localparam int INTERVAL = (128 + LANES - 1) / LANES;

    // Chain steps, counted from the cycle in which k is complete
    localparam int T_ALPHA  = 2;
    localparam int T_TERMS  = 5;
    localparam int T_CLAMP  = 5 + SLOTS;
    localparam int T_ALIGN  = 6 + SLOTS;
    localparam int T_ROUND  = 7 + SLOTS;
    localparam int T_RECIP  = 8 + SLOTS;
    localparam int T_BIAS   = 9 + SLOTS;
    localparam int T_KPRIME = 12 + SLOTS;
    localparam int T_DIAG   = 15 + SLOTS;
    localparam int T_POST   = 18 + SLOTS;
    localparam int T_OFF    = 17 + 2 * SLOTS;
    localparam int T_END    = 16 + 2 * SLOTS + OFF_OPS;
    localparam int T_FREE   = 2 + SLOTS;

    // Post steps, counted from T_POST
    localparam int P_MAX    = 1;
    localparam int P_SHIFT  = SLOTS + 1;
    localparam int P_ROUND  = SLOTS + 2;
    localparam int P_END    = SLOTS + 1 + OFF_OPS;

    // ENTRY TABLES
    // Off-diagonal entry n (0..27) is O_ij for i < j in row-major order.
    function automatic int pair_row(input int n);
        int count;
        count = 0;
        for (int i = 0; i < 8; i++) begin
            for (int j = i + 1; j < 8; j++) begin
                if (count == n) begin
                    return i;
                end
                count++;
            end
        end
        return 0;
    endfunction

    function automatic int pair_column(input int n);
        int count;
        count = 0;
        for (int i = 0; i < 8; i++) begin
            for (int j = i + 1; j < 8; j++) begin
                if (count == n) begin
                    return j;
                end
                count++;
            end
        end
        return 0;
    endfunction

    function automatic int pair_index(input int i, input int j);
        return i * 7 - (i * (i - 1)) / 2 + (j - i - 1);
    endfunction

    // Word of an off-diagonal entry; word 0 also holds the diagonal
    function automatic int entry_word(input int n);
        return (n + 4) / 8;
    endfunction

    // Last off-diagonal op that touches word w
    function automatic int word_last_op(input int w);
        return (w == 0) ? (3 / LANES) : ((8 * w + 3) / LANES);
    endfunction

    // Words that column j of M x needs
    function automatic logic [3:0] column_words(input int j);
        if (j == 0) begin
            return 4'b0011;
        end else if (j <= 2) begin
            return 4'b0111;
        end
        return 4'b1111;
    endfunction

    // Beats that hold channel j
    function automatic int channel_beat(input int j);
        if (j <= 1) begin
            return 0;
        end else if (j <= 4) begin
            return 1;
        end
        return 2;
    endfunction

    // floor(value * 2^amount) limited to +-2^30, for amount <= 13. The value is
    // first placed 13 bits up, so a single right shifter serves both directions.
    // The limit never changes a rounded or saturated result, because every
    // value it is added to stays below 2^29.
    function automatic logic signed [31:0] scale_floor(input logic signed [33:0] value, input int amount);
        logic signed [47:0] wide;
        int                 right;
        right = 13 - ((amount > 13) ? 13 : amount);
        if (right > 47) begin
            right = 47;
        end
        wide = (48'(value) <<< 13) >>> right;
        if (wide > 48'sd1073741824) begin
            return 32'sd1073741824;
        end else if (wide < -48'sd1073741824) begin
            return -32'sd1073741824;
        end
        return wide[31:0];
    endfunction

    // OPERAND STORE
    logic [15:0] store_diag [2][8];
    logic [31:0] store_off  [2][28];
    logic [63:0] store_x    [2][3];
    logic [255:0] store_word [2][4];

    // Stored word of M_ij: index into the diagonal (0..7) or the off-diagonal (8..35)
    function automatic int entry_index(input int i, input int j);
        if (i == j) begin
            return i;
        end else if (i < j) begin
            return 8 + pair_index(i, j);
        end
        return 8 + pair_index(j, i);
    endfunction

    function automatic logic [31:0] stored_entry(input logic c, input int index);
        if (index < 8) begin
            return {16'd0, store_diag[c][index]};
        end
        return store_off[c][index - 8];
    endfunction

    function automatic logic [31:0] sample_channel(input logic c, input int j);
        logic [191:0] x;
        logic [23:0]  channel;
        x       = {store_x[c][2], store_x[c][1], store_x[c][0]};
        channel = x[24*j +: 24];
        return {{4{channel[23]}}, channel[23:12], {4{channel[11]}}, channel[11:0]};
    endfunction

    // CONTEXTS
    // A context holds one gate from its first beat until its chain has read x.
    logic        ctx_busy      [2];
    logic [7:0]  ctx_gate      [2];
    logic        ctx_first     [2];
    logic        ctx_last      [2];
    logic        ctx_gate_last [2];
    logic [23:0] ctx_d         [2];
    logic [4:0]  ctx_exponent  [2];
    logic [2:0]  ctx_beats     [2];
    logic [15:0] ctx_spread    [2];
    logic [4:0]  ctx_step      [2];    // next M x op, column * SLOTS + slot
    logic [1:0]  ctx_countdown [2];    // cycles until k is complete
    logic        ctx_k_ready   [2];
    logic [3:0]  word_valid    [2];    // word holds this context's gate
    logic [3:0]  word_pending  [2];    // read issued, not yet landed
    logic [3:0]  word_lock     [2];    // an older gate still needs the word, no read
    logic [3:0]  word_hold     [2];    // an older gate still needs the word, no identity load

    logic alloc_pointer;                // context for the next first beat
    logic fill_pointer;                 // context that takes beats 1 and 2
    logic chain_pointer;                // context whose k goes to the chain next
    logic older_pointer;                // earlier of the two busy contexts

    // SAMPLE INTAKE
    logic [7:0] since_start;
    logic       start_allowed;
    logic       take_first;
    logic       take_beat;
    logic       context_released [2];

    assign start_allowed = !ctx_busy[alloc_pointer] && (since_start >= 8'(INTERVAL));
    assign sample_ready  = (sample_beat == 2'd0) ? start_allowed : 1'b1;
    assign take_beat     = sample_valid && sample_ready;
    assign take_first    = take_beat && (sample_beat == 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_start   <= 8'(INTERVAL);
            alloc_pointer <= 1'b0;
            fill_pointer  <= 1'b0;
        end else begin
            if (take_first) begin
                since_start   <= 8'd1;
                alloc_pointer <= ~alloc_pointer;
                fill_pointer  <= alloc_pointer;
            end else if (since_start < 8'(INTERVAL)) begin
                since_start <= since_start + 8'd1;
            end
        end
    end

    // Sample beats, one gated register per beat and context
    for (genvar c = 0; c < 2; c++) begin : g_sample
        for (genvar b = 0; b < 3; b++) begin : g_beat
            logic load;
            logic gated_clk;

            assign load = take_beat && (sample_beat == 2'(b))
                          && ((b == 0) ? (alloc_pointer == 1'(c)) : (fill_pointer == 1'(c)));

            clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            logic [63:0] beat;

            always_ff @(posedge gated_clk) begin
                beat <= sample_data;
            end

            assign store_x[c][b] = beat;
        end
    end

    // Spread X, the sum of the magnitudes of all sample parts. Each beat adds
    // the parts that end in it to a running sum, which one register serves
    // because the three beats of a gate arrive together and in order.
    logic [15:0] spread_partial;
    logic [15:0] incoming_spread;
    logic        partial_load;
    logic        partial_clk;

    always_comb begin
        logic [71:0]        window;
        logic signed [12:0] part;
        if (sample_beat == 2'd0) begin
            window = {12'd0, sample_data[59:0]};
        end else if (sample_beat == 2'd1) begin
            window = {12'd0, sample_data[55:0], store_x[fill_pointer][0][63:60]};
        end else begin
            window = {sample_data, store_x[fill_pointer][1][63:56]};
        end
        incoming_spread = (sample_beat == 2'd0) ? 16'd0 : spread_partial;
        for (int n = 0; n < 6; n++) begin
            part = 13'(signed'(window[12*n +: 12]));
            if (part < 0) begin
                part = -part;
            end
            incoming_spread = incoming_spread + 16'(part);
        end
    end

    assign partial_load = take_beat && (sample_beat != 2'd2);

    clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (partial_load),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
        spread_partial <= incoming_spread;
    end

    // LANE SELECTION
    logic [5:0]  chain_time;
    logic        chain_active;
    logic        chain_context;
    logic [7:0]  chain_gate;

    logic        chain_alpha_op;
    logic        chain_kprime_op;
    logic        chain_diag_op;
    logic        chain_off_op;
    logic        chain_uses_lanes;
    logic [1:0]  chain_slot;
    logic [3:0]  chain_off_index;

    always_comb begin
        chain_alpha_op  = chain_active && (chain_time >= 6'(T_ALPHA)) && (chain_time < 6'(T_ALPHA + SLOTS));
        chain_kprime_op = chain_active && (chain_time >= 6'(T_KPRIME)) && (chain_time < 6'(T_KPRIME + SLOTS));
        chain_diag_op   = chain_active && (chain_time >= 6'(T_DIAG)) && (chain_time < 6'(T_DIAG + SLOTS));
        chain_off_op    = chain_active && (chain_time >= 6'(T_OFF)) && (chain_time <= 6'(T_END));
        chain_uses_lanes = chain_alpha_op || chain_kprime_op || chain_diag_op || chain_off_op;
        chain_slot = 2'd0;
        if (chain_alpha_op) begin
            chain_slot = 2'(chain_time - 6'(T_ALPHA));
        end else if (chain_kprime_op) begin
            chain_slot = 2'(chain_time - 6'(T_KPRIME));
        end else if (chain_diag_op) begin
            chain_slot = 2'(chain_time - 6'(T_DIAG));
        end
        chain_off_index = 4'(chain_time - 6'(T_OFF));
    end

    // M x readiness of each context
    logic       ctx_op_ready [2];
    logic [2:0] ctx_column   [2];
    logic [1:0] ctx_slot     [2];

    for (genvar c = 0; c < 2; c++) begin : g_ready
        always_comb begin
            ctx_column[c]   = 3'(ctx_step[c] / 5'(SLOTS));
            ctx_slot[c]     = 2'(ctx_step[c] % 5'(SLOTS));
            ctx_op_ready[c] = 1'b0;
            if (ctx_busy[c] && (ctx_step[c] < 5'(8 * SLOTS))) begin
                for (int j = 0; j < 8; j++) begin
                    if (ctx_column[c] == 3'(j)) begin
                        ctx_op_ready[c] = ctx_beats[c][channel_beat(j)]
                                          && ((word_valid[c] & column_words(j)) == column_words(j));
                    end
                end
            end
        end
    end

    logic qx_issue;
    logic qx_context;

    always_comb begin
        qx_issue   = 1'b0;
        qx_context = older_pointer;
        if (!chain_uses_lanes) begin
            if (ctx_op_ready[older_pointer]) begin
                qx_issue   = 1'b1;
                qx_context = older_pointer;
            end else if (ctx_op_ready[~older_pointer]) begin
                qx_issue   = 1'b1;
                qx_context = ~older_pointer;
            end
        end
    end

    assign scan_lane_ready = !chain_uses_lanes && !qx_issue;

    // LANE OPERANDS
    logic [15:0] khat_re [8];
    logic [15:0] khat_im [8];
    logic [15:0] kprime_re [8];
    logic [15:0] kprime_im [8];
    logic [14:0] recip_value;
    logic        scan_buffer;
    logic        scan_view;

    logic                      lane_issue     [LANES];
    logic [15:0]               lane_a_re      [LANES];
    logic [15:0]               lane_a_im      [LANES];
    logic [15:0]               lane_b_re      [LANES];
    logic [15:0]               lane_b_im      [LANES];
    logic                      lane_conjugate [LANES];
    logic                      lane_accumulate[LANES];
    logic                      lane_first     [LANES];
    logic                      lane_bank      [LANES];
    logic [1:0]                lane_slot      [LANES];
    logic                      lane_result_valid [LANES];
    logic signed [32:0]        lane_result_re [LANES];
    logic signed [32:0]        lane_result_im [LANES];
    logic [2*SLOTS*72-1:0]     lane_accumulators [LANES];

    // Rounded k' straight from the lane result, used by the diagonal ops
    function automatic logic [15:0] round_kprime(input logic signed [32:0] value);
        logic signed [32:0] sum;
        sum = value + 33'sd16384;
        return sum[30:15];
    endfunction

    for (genvar l = 0; l < LANES; l++) begin : g_operand
        logic [31:0] entry;
        logic        lower;
        logic [31:0] channel;
        logic [1:0]  slot;
        logic        buffer;
        logic [2:0]  column;

        always_comb begin
            buffer = qx_context;
            column = ctx_column[qx_context];
            slot   = ctx_slot[qx_context];
            if (!chain_uses_lanes && !qx_issue && scan_lane_valid && !scan_lane_quadratic) begin
                buffer = scan_buffer;
                column = scan_lane_column;
                slot   = scan_lane_slot;
            end

            // M_ij for row i = l + LANES * slot; below the diagonal the stored
            // word is conjugated after the select, to keep one negation a lane
            entry = 32'd0;
            lower = 1'b0;
            for (int s = 0; s < SLOTS; s++) begin
                for (int j = 0; j < 8; j++) begin
                    if ((l + LANES * s < 8) && (slot == 2'(s)) && (column == 3'(j))) begin
                        entry = stored_entry(buffer, entry_index(l + LANES * s, j));
                        lower = (l + LANES * s > j);
                    end
                end
            end
            if (lower) begin
                entry[31:16] = -entry[31:16];
            end
            channel = 32'd0;
            for (int j = 0; j < 8; j++) begin
                if (column == 3'(j)) begin
                    channel = sample_channel(buffer, j);
                end
            end

            lane_issue[l]      = 1'b0;
            lane_a_re[l]       = entry[15:0];
            lane_a_im[l]       = entry[31:16];
            lane_b_re[l]       = channel[15:0];
            lane_b_im[l]       = channel[31:16];
            lane_conjugate[l]  = 1'b0;
            lane_accumulate[l] = 1'b0;
            lane_first[l]      = (column == 3'd0);
            lane_bank[l]       = buffer;
            lane_slot[l]       = slot;

            if (chain_alpha_op) begin
                // alpha terms conj(x_i) k_hat_i
                lane_issue[l]     = (l + LANES * int'(chain_slot) < 8);
                lane_conjugate[l] = 1'b1;
                for (int s = 0; s < SLOTS; s++) begin
                    if ((l + LANES * s < 8) && (chain_slot == 2'(s))) begin
                        channel      = sample_channel(chain_context, l + LANES * s);
                        lane_a_re[l] = khat_re[l + LANES * s];
                        lane_a_im[l] = khat_im[l + LANES * s];
                        lane_b_re[l] = channel[15:0];
                        lane_b_im[l] = channel[31:16];
                    end
                end
            end else if (chain_kprime_op) begin
                // k' = k_hat r
                lane_issue[l] = (l + LANES * int'(chain_slot) < 8);
                lane_b_re[l]  = {1'b0, recip_value};
                lane_b_im[l]  = 16'd0;
                for (int s = 0; s < SLOTS; s++) begin
                    if ((l + LANES * s < 8) && (chain_slot == 2'(s))) begin
                        lane_a_re[l] = khat_re[l + LANES * s];
                        lane_a_im[l] = khat_im[l + LANES * s];
                    end
                end
            end else if (chain_diag_op) begin
                // P_ii = k'_i conj(k_hat_i), k' taken from this lane's result
                lane_issue[l]     = (l + LANES * int'(chain_slot) < 8);
                lane_conjugate[l] = 1'b1;
                lane_a_re[l]      = round_kprime(lane_result_re[l]);
                lane_a_im[l]      = round_kprime(lane_result_im[l]);
                for (int s = 0; s < SLOTS; s++) begin
                    if ((l + LANES * s < 8) && (chain_slot == 2'(s))) begin
                        lane_b_re[l] = khat_re[l + LANES * s];
                        lane_b_im[l] = khat_im[l + LANES * s];
                    end
                end
            end else if (chain_off_op) begin
                // P_ij = k'_i conj(k_hat_j)
                lane_conjugate[l] = 1'b1;
                for (int k = 0; k < OFF_OPS; k++) begin
                    if ((LANES * k + l < 28) && (chain_off_index == 4'(k))) begin
                        lane_issue[l] = 1'b1;
                        lane_a_re[l]  = kprime_re[pair_row(LANES * k + l)];
                        lane_a_im[l]  = kprime_im[pair_row(LANES * k + l)];
                        lane_b_re[l]  = khat_re[pair_column(LANES * k + l)];
                        lane_b_im[l]  = khat_im[pair_column(LANES * k + l)];
                    end
                end
            end else if (qx_issue) begin
                lane_issue[l]      = (l + LANES * int'(ctx_slot[qx_context]) < 8);
                lane_accumulate[l] = 1'b1;
            end else if (scan_lane_valid) begin
                if (scan_lane_quadratic) begin
                    lane_issue[l]     = 1'b1;
                    lane_conjugate[l] = 1'b1;
                    lane_a_re[l]      = scan_lane_a[32*l +: 16];
                    lane_a_im[l]      = scan_lane_a[32*l+16 +: 16];
                    lane_b_re[l]      = scan_lane_b[32*l +: 16];
                    lane_b_im[l]      = scan_lane_b[32*l+16 +: 16];
                end else begin
                    lane_issue[l]      = (l + LANES * int'(scan_lane_slot) < 8);
                    lane_accumulate[l] = 1'b1;
                    lane_b_re[l]       = scan_lane_steer[15:0];
                    lane_b_im[l]       = scan_lane_steer[31:16];
                end
            end
        end
    end

    // LANES
    // Operands are registered here, so a result is seen three cycles after the decision.
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic               issue_valid;
        logic signed [15:0] a_re;
        logic signed [15:0] a_im;
        logic signed [15:0] b_re;
        logic signed [15:0] b_im;
        logic               conjugate;
        logic               accumulate;
        logic               first;
        logic               bank;
        logic [1:0]         slot;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                issue_valid <= 1'b0;
            end else begin
                issue_valid <= lane_issue[l];
            end
        end

        always_ff @(posedge clk) begin
            a_re       <= lane_a_re[l];
            a_im       <= lane_a_im[l];
            b_re       <= lane_b_re[l];
            b_im       <= lane_b_im[l];
            conjugate  <= lane_conjugate[l];
            accumulate <= lane_accumulate[l];
            first      <= lane_first[l];
            bank       <= lane_bank[l];
            slot       <= lane_slot[l];
        end

        cmac_lane #(
            .SLOTS (SLOTS)
        ) u_lane (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .issue_valid  (issue_valid),
            .a_re         (a_re),
            .a_im         (a_im),
            .b_re         (b_re),
            .b_im         (b_im),
            .conjugate    (conjugate),
            .accumulate   (accumulate),
            .first        (first),
            .bank         (bank),
            .slot         (slot),
            .result_valid (lane_result_valid[l]),
            .result_re    (lane_result_re[l]),
            .result_im    (lane_result_im[l]),
            .accumulators (lane_accumulators[l])
        );

        assign scan_terms[33*l +: 33] = lane_result_re[l];
        assign scan_accumulators[SLOTS*72*l +: SLOTS*72] = lane_accumulators[l][int'(scan_view) * SLOTS*72 +: SLOTS*72];
    end

    // The scan accumulates y in the bank of the context it holds, which no
    // update uses until the scan releases it. The bank seen by the scan
    // follows its context SLOTS + 2 cycles late, so the last y of a gate is
    // still read from the old bank, one slot a cycle, after the next gate has
    // been taken.
    logic [SLOTS+1:0] scan_view_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_view_delay <= '0;
        end else begin
            scan_view_delay <= {scan_view_delay[SLOTS:0], scan_buffer};
        end
    end

    assign scan_view = scan_view_delay[SLOTS+1];

    // Quadratic terms of the scan come back three cycles after the grant
    logic [2:0] scan_term_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_term_delay <= 3'd0;
        end else begin
            scan_term_delay <= {scan_term_delay[1:0], scan_lane_ready && scan_lane_valid && scan_lane_quadratic};
        end
    end

    assign scan_terms_valid = scan_term_delay[2];

    // M X PROGRESS
    logic qx_last_op;

    assign qx_last_op = qx_issue && (ctx_step[qx_context] == 5'(8 * SLOTS - 1));

    // CHAIN CONTROL
    logic chain_start;

    assign chain_start = ctx_k_ready[chain_pointer] && (!chain_active || (chain_time == 6'(T_END)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain_active  <= 1'b0;
            chain_time    <= 6'd0;
            chain_context <= 1'b0;
            chain_pointer <= 1'b0;
        end else begin
            if (chain_start) begin
                chain_active  <= 1'b1;
                chain_time    <= 6'd1;
                chain_context <= chain_pointer;
                chain_pointer <= ~chain_pointer;
            end else if (chain_active) begin
                if (chain_time == 6'(T_END)) begin
                    chain_active <= 1'b0;
                end
                chain_time <= chain_time + 6'd1;
            end
        end
    end

    // CONTEXT STATE
    logic       read_decide;
    logic       read_context;
    logic [1:0] read_word;
    logic [1:0] exp_capture [2];
    logic [3:0] lock_release [2];
    logic [3:0] hold_release [2];
    logic [3:0] land_word    [2];
    logic       buffer_release [2];

    for (genvar c = 0; c < 2; c++) begin : g_context
        logic       allocate;
        logic [3:0] identity_load;

        assign allocate = take_first && (alloc_pointer == 1'(c));
        assign context_released[c] = chain_active && (chain_context == 1'(c)) && (chain_time == 6'(T_FREE - 1));

        always_comb begin
            identity_load = 4'd0;
            if (ctx_busy[c] && ctx_first[c]) begin
                identity_load = ~word_valid[c] & ~word_hold[c] & ~hold_release[c];
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                ctx_busy[c]      <= 1'b0;
                ctx_beats[c]     <= 3'd0;
                ctx_step[c]      <= 5'd0;
                ctx_countdown[c] <= 2'd0;
                ctx_k_ready[c]   <= 1'b0;
                word_valid[c]    <= 4'd0;
                word_pending[c]  <= 4'd0;
                word_lock[c]     <= 4'd0;
                word_hold[c]     <= 4'd0;
                exp_capture[c]   <= 2'd0;
            end else begin
                exp_capture[c] <= {exp_capture[c][0], read_decide && (read_context == 1'(c)) && (read_word == 2'd0)};

                // first beat, or release to the chain
                if (allocate) begin
                    ctx_busy[c]     <= 1'b1;
                    ctx_beats[c]    <= 3'b001;
                    ctx_step[c]     <= 5'd0;
                    ctx_k_ready[c]  <= 1'b0;
                    word_valid[c]   <= 4'd0;
                end else begin
                    if (context_released[c]) begin
                        ctx_busy[c] <= 1'b0;
                    end
                    if (take_beat && (sample_beat != 2'd0) && (fill_pointer == 1'(c))) begin
                        ctx_beats[c][sample_beat] <= 1'b1;
                    end
                end

                if (qx_issue && (qx_context == 1'(c))) begin
                    ctx_step[c] <= ctx_step[c] + 5'd1;
                end
                if (qx_last_op && (qx_context == 1'(c))) begin
                    ctx_countdown[c] <= 2'd2;
                end else if (ctx_countdown[c] != 2'd0) begin
                    ctx_countdown[c] <= ctx_countdown[c] - 2'd1;
                    if (ctx_countdown[c] == 2'd1) begin
                        ctx_k_ready[c] <= 1'b1;
                    end
                end
                if (chain_start && (chain_pointer == 1'(c))) begin
                    ctx_k_ready[c] <= 1'b0;
                end

                // words: reads, landings, identity loads and releases
                word_pending[c] <= (word_pending[c] | ((read_decide && (read_context == 1'(c)))
                                   ? (4'd1 << read_word) : 4'd0)) & ~land_word[c];
                word_valid[c] <= (allocate ? 4'd0 : word_valid[c]) | land_word[c] | identity_load;
                word_lock[c]  <= ((word_lock[c] & ~lock_release[c]) | land_word[c] | identity_load)
                                 & ~(buffer_release[c] ? 4'hF : 4'h0);
                word_hold[c]  <= ((word_hold[c] & ~hold_release[c]) | land_word[c] | identity_load)
                                 & ~(buffer_release[c] ? 4'hF : 4'h0);
            end
        end

        logic allocate_clk;
        logic spread_load;
        logic spread_clk;

        clock_gate u_allocate_gate (
            .clk         (clk),
            .enable      (allocate),
            .test_enable (scan_en),
            .gated_clk   (allocate_clk)
        );

        logic [7:0]  held_gate;
        logic        held_first;
        logic        held_last;
        logic        held_gate_last;
        logic [23:0] held_d;
        logic [15:0] held_spread;
        logic [4:0]  held_exponent;

        always_ff @(posedge allocate_clk) begin
            held_gate      <= sample_gate;
            held_first     <= sample_first;
            held_last      <= sample_last;
            held_gate_last <= sample_gate_last;
            held_d         <= sample_d;
        end

        assign spread_load = take_beat && (sample_beat == 2'd2) && (fill_pointer == 1'(c));

        clock_gate u_spread_gate (
            .clk         (clk),
            .enable      (spread_load),
            .test_enable (scan_en),
            .gated_clk   (spread_clk)
        );

        always_ff @(posedge spread_clk) begin
            held_spread <= incoming_spread;
        end

        always_ff @(posedge clk) begin
            if (allocate && sample_first) begin
                held_exponent <= 5'd0;
            end else if (exp_capture[c][1]) begin
                // exponent store answers one cycle after the registered read gate
                held_exponent <= exp_read_value;
            end
        end

        assign ctx_gate[c]      = held_gate;
        assign ctx_first[c]     = held_first;
        assign ctx_last[c]      = held_last;
        assign ctx_gate_last[c] = held_gate_last;
        assign ctx_d[c]         = held_d;
        assign ctx_spread[c]    = held_spread;
        assign ctx_exponent[c]  = held_exponent;
    end

    // Context order by allocation
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            older_pointer <= 1'b0;
        end else if (take_first) begin
            if (ctx_busy[~alloc_pointer] && !context_released[~alloc_pointer]) begin
                older_pointer <= ~alloc_pointer;
            end else begin
                older_pointer <= alloc_pointer;
            end
        end else if (context_released[older_pointer]) begin
            older_pointer <= ~older_pointer;
        end
    end

    // STATE READS
    // A read of a gate waits while a write of the same gate is still to come.
    logic        post_busy;
    logic [7:0]  post_gate;
    logic        write_decide;
    logic [1:0]  write_decide_word;
    logic        read_allowed [2];
    logic [3:0]  read_wanted  [2];

    for (genvar c = 0; c < 2; c++) begin : g_read_check
        always_comb begin
            read_allowed[c] = ctx_busy[c] && !ctx_first[c];
            if (chain_active && (ctx_gate[c] == chain_gate)) begin
                read_allowed[c] = 1'b0;
            end
            if (post_busy && (ctx_gate[c] == post_gate)) begin
                read_allowed[c] = 1'b0;
            end
            if (ctx_busy[1-c] && (older_pointer == 1'(1-c)) && (ctx_gate[1-c] == ctx_gate[c])) begin
                read_allowed[c] = 1'b0;
            end
            if (write_decide && (ctx_gate[c][0] == post_gate[0])) begin
                read_allowed[c] = 1'b0;
            end
            read_wanted[c] = ~word_valid[c] & ~word_pending[c] & ~word_lock[c];
        end
    end

    // Word 0 of a gate is read in the cycle its first beat is taken, when the
    // port is free, which saves a cycle of update latency.
    logic read_incoming;
    logic incoming_allowed;

    always_comb begin
        incoming_allowed = take_first && !sample_first && !word_lock[alloc_pointer][0];
        if (chain_active && (sample_gate == chain_gate)) begin
            incoming_allowed = 1'b0;
        end
        if (post_busy && (sample_gate == post_gate)) begin
            incoming_allowed = 1'b0;
        end
        if (ctx_busy[~alloc_pointer] && (ctx_gate[~alloc_pointer] == sample_gate)) begin
            incoming_allowed = 1'b0;
        end
        if (write_decide && (sample_gate[0] == post_gate[0])) begin
            incoming_allowed = 1'b0;
        end
    end

    always_comb begin
        read_decide   = 1'b0;
        read_incoming = 1'b0;
        read_context  = older_pointer;
        read_word     = 2'd0;
        if (incoming_allowed) begin
            read_decide   = 1'b1;
            read_incoming = 1'b1;
            read_context  = alloc_pointer;
        end
        for (int n = 1; n >= 0; n--) begin
            logic c;
            c = (n == 1) ? ~older_pointer : older_pointer;
            if (read_allowed[c] && (read_wanted[c] != 4'd0)) begin
                read_decide   = 1'b1;
                read_incoming = 1'b0;
                read_context  = c;
                for (int w = 3; w >= 0; w--) begin
                    if (read_wanted[c][w]) begin
                        read_word = 2'(w);
                    end
                end
            end
        end
    end

    // Landing tags, three cycles after the request is presented
    logic            land_valid [3];
    logic [2:0]      land_context;
    logic [2:0][1:0] land_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_read_valid <= 1'b0;
            land_valid[0]    <= 1'b0;
            land_valid[1]    <= 1'b0;
            land_valid[2]    <= 1'b0;
        end else begin
            state_read_valid <= read_decide;
            land_valid[0]    <= state_read_valid;
            land_valid[1]    <= land_valid[0];
            land_valid[2]    <= land_valid[1];
        end
    end

    logic read_context_out;

    logic read_clk;
    logic exp_read_load;
    logic exp_read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_decide),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        state_read_gate  <= read_incoming ? sample_gate : ctx_gate[read_context];
        state_read_word  <= read_word;
        read_context_out <= read_context;
    end

    assign exp_read_load = read_decide && (read_word == 2'd0);

    clock_gate u_exp_read_gate (
        .clk         (clk),
        .enable      (exp_read_load),
        .test_enable (scan_en),
        .gated_clk   (exp_read_clk)
    );

    always_ff @(posedge exp_read_clk) begin
        exp_read_gate <= read_incoming ? sample_gate : ctx_gate[read_context];
    end

    always_ff @(posedge clk) begin
        land_context[0] <= read_context_out;
        land_index[0]   <= state_read_word;
        land_context[1] <= land_context[0];
        land_index[1]   <= land_index[0];
        land_context[2] <= land_context[1];
        land_index[2]   <= land_index[1];
    end

    for (genvar c = 0; c < 2; c++) begin : g_land
        always_comb begin
            land_word[c] = 4'd0;
            if (land_valid[2] && (land_context[2] == 1'(c))) begin
                land_word[c] = 4'd1 << land_index[2];
            end
        end
    end

    // CHAIN FRONT: NORMALISE, ALPHA, DENOMINATOR
    logic        chain_last;
    logic        chain_gate_last;
    logic [23:0] chain_d;
    logic [4:0]  chain_exponent;
    logic [15:0] chain_spread;
    logic [3:0]  shift_k;
    logic [19:0] magnitude_sum;
    logic [16:0] magnitude_max;
    logic signed [33:0] alpha_sum;
    logic [31:0] alpha_bound;
    logic [5:0]  alpha_width;

    // One bank select serves the width check at the chain start and the
    // shifts in the steps after it, because these never fall in the same cycle.
    logic        row_bank;
    logic [71:0] k_row [8];

    assign row_bank = (chain_active && (chain_time >= 6'd1) && (chain_time <= 6'(SLOTS)))
                      ? chain_context : chain_pointer;

    // Row i is accumulated in lane i mod LANES, slot i / LANES
    for (genvar i = 0; i < 8; i++) begin : g_k_row
        assign k_row[i] = row_bank ? lane_accumulators[i % LANES][(SLOTS + i / LANES) * 72 +: 72]
                                   : lane_accumulators[i % LANES][(i / LANES) * 72 +: 72];
    end

    // Width of k: smallest shift that leaves every part in 16 bits
    function automatic logic [3:0] normalise_shift();
        logic [35:0] folded;
        logic [71:0] row;
        logic [35:0] part;
        logic [3:0]  shift;
        folded = 36'd0;
        for (int i = 0; i < 8; i++) begin
            row = k_row[i];
            part = row[35:0];
            folded = folded | (part ^ {36{part[35]}});
            part = row[71:36];
            folded = folded | (part ^ {36{part[35]}});
        end
        shift = 4'd0;
        for (int b = 15; b < 31; b++) begin
            if (folded[b]) begin
                shift = 4'(b - 14);
            end
        end
        return shift;
    endfunction

    // CHAIN FRONT REGISTERS
    logic start_clk;

    clock_gate u_start_gate (
        .clk         (clk),
        .enable      (chain_start),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
        chain_gate      <= ctx_gate[chain_pointer];
        chain_last      <= ctx_last[chain_pointer];
        chain_gate_last <= ctx_gate_last[chain_pointer];
        chain_d         <= ctx_d[chain_pointer];
        chain_exponent  <= ctx_exponent[chain_pointer];
        chain_spread    <= ctx_spread[chain_pointer];
        shift_k         <= normalise_shift();
    end

    // k_hat = k >> sk, one slot a step from step 1. The context keeps its
    // bank until step SLOTS + 1, so the rows are still whole.
    logic [15:0] khat_lane_re [LANES];
    logic [15:0] khat_lane_im [LANES];

    for (genvar l = 0; l < LANES; l++) begin : g_khat_lane
        always_comb begin
            logic [71:0] row;
            row = k_row[l];
            for (int s = 1; s < SLOTS; s++) begin
                if ((l + LANES * s < 8) && (chain_time == 6'(s + 1))) begin
                    row = k_row[l + LANES * s];
                end
            end
            khat_lane_re[l] = 16'(signed'(row[35:0]) >>> shift_k);
            khat_lane_im[l] = 16'(signed'(row[71:36]) >>> shift_k);
        end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_khat
        logic load;
        logic gated_clk;

        assign load = chain_active && (chain_time == 6'(s + 1));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        for (genvar l = 0; l < LANES; l++) begin : g_lane
            if (l + LANES * s < 8) begin : g_entry
                logic [15:0] value_re;
                logic [15:0] value_im;

                always_ff @(posedge gated_clk) begin
                    value_re <= khat_lane_re[l];
                    value_im <= khat_lane_im[l];
                end

                assign khat_re[l + LANES * s] = value_re;
                assign khat_im[l + LANES * s] = value_im;
            end
        end
    end

    // Bias sums, one entry of k_hat a cycle from step 2 to step 9. They are
    // read only at the bias step, so one adder and comparator serve.
    logic magnitude_load;
    logic magnitude_clk;

    assign magnitude_load = chain_active && (chain_time >= 6'd2) && (chain_time < 6'd10);

    clock_gate u_magnitude_gate (
        .clk         (clk),
        .enable      (magnitude_load),
        .test_enable (scan_en),
        .gated_clk   (magnitude_clk)
    );

    always_ff @(posedge magnitude_clk) begin
        logic [15:0] part_re;
        logic [15:0] part_im;
        logic [16:0] magnitude;
        logic [19:0] total;
        logic [16:0] largest;
        part_re = 16'd0;
        part_im = 16'd0;
        for (int i = 0; i < 8; i++) begin
            if (chain_time == 6'(i + 2)) begin
                part_re = khat_re[i];
                part_im = khat_im[i];
            end
        end
        magnitude = 17'(part_re[15] ? -{1'b1, part_re} : {1'b0, part_re})
                  + 17'(part_im[15] ? -{1'b1, part_im} : {1'b0, part_im});
        total   = (chain_time == 6'd2) ? 20'd0 : magnitude_sum;
        largest = (chain_time == 6'd2) ? 17'd0 : magnitude_max;
        magnitude_sum <= total + 20'(magnitude);
        magnitude_max <= (magnitude > largest) ? magnitude : largest;
    end

    // alpha + X from the lane terms
    logic alpha_load;
    logic alpha_clk;

    assign alpha_load = chain_active && (chain_time >= 6'(T_TERMS)) && (chain_time < 6'(T_TERMS + SLOTS));

    clock_gate u_alpha_gate (
        .clk         (clk),
        .enable      (alpha_load),
        .test_enable (scan_en),
        .gated_clk   (alpha_clk)
    );

    always_ff @(posedge alpha_clk) begin
        logic signed [33:0] total;
        total = (chain_time == 6'(T_TERMS)) ? signed'(34'(chain_spread)) : alpha_sum;
        for (int l = 0; l < LANES; l++) begin
            if (lane_result_valid[l]) begin
                total = total + 34'(lane_result_re[l]);
            end
        end
        alpha_sum <= total;
    end

    // clamp: max(alpha, 0) + X = max(alpha + X, X)
    logic clamp_load;
    logic clamp_clk;

    assign clamp_load = chain_active && (chain_time == 6'(T_CLAMP));

    clock_gate u_clamp_gate (
        .clk         (clk),
        .enable      (clamp_load),
        .test_enable (scan_en),
        .gated_clk   (clamp_clk)
    );

    always_ff @(posedge clamp_clk) begin
        logic [31:0] bound;
        logic [5:0]  width;
        logic        clamped;
        clamped = (alpha_sum < signed'(34'(chain_spread)));
        bound   = clamped ? 32'(chain_spread) : 32'(alpha_sum);
        width   = 6'd0;
        for (int b = 0; b < 32; b++) begin
            if (bound[b]) begin
                width = 6'(b + 1);
            end
        end
        alpha_bound <= bound;
        alpha_width <= width;
    end

    // Denominator d * 2^(14+e) + alpha' * 2^sk, rounded up to 16 bits
    logic signed [8:0]  den_top;
    logic [34:0]        den_window_d;
    logic [34:0]        den_window_alpha;
    logic               den_sticky;
    logic [15:0]        den_mantissa;
    logic signed [8:0]  den_exponent;

    function automatic logic signed [8:0] scalar_exponent(input logic [23:0] value);
        return 9'(signed'(value[23:16]));
    endfunction

    logic align_load;
    logic align_clk;

    assign align_load = chain_active && (chain_time == 6'(T_ALIGN));

    clock_gate u_align_gate (
        .clk         (clk),
        .enable      (align_load),
        .test_enable (scan_en),
        .gated_clk   (align_clk)
    );

    always_ff @(posedge align_clk) begin
        logic signed [8:0] exponent_d;
        logic signed [8:0] top_d;
        logic signed [8:0] top_alpha;
        logic signed [8:0] top;
        logic signed [9:0] amount_d;
        logic signed [9:0] amount_alpha;
        logic [66:0]       wide;
        logic              sticky;

        exponent_d = scalar_exponent(chain_d) + 9'sd14 + 9'(chain_exponent);
        top_d      = exponent_d + 9'sd16;
        top_alpha  = 9'(shift_k) + 9'(alpha_width);
        top        = (alpha_width != 6'd0 && top_alpha > top_d) ? top_alpha : top_d;
        amount_d     = 10'(exponent_d) - 10'(top) + 10'sd35;
        amount_alpha = 10'(shift_k) - 10'(top) + 10'sd35;

        sticky = 1'b0;
        if (amount_d >= 0) begin
            den_window_d <= 35'({19'd0, chain_d[15:0]} << amount_d);
        end else if (amount_d > -10'sd32) begin
            wide = {chain_d[15:0], 51'd0} >> (-amount_d);
            den_window_d <= 35'(wide[66:51]);
            sticky = sticky | (wide[50:0] != 51'd0);
        end else begin
            den_window_d <= 35'd0;
            sticky = 1'b1;
        end
        if (alpha_width == 6'd0) begin
            den_window_alpha <= 35'd0;
        end else if (amount_alpha >= 0) begin
            den_window_alpha <= 35'({3'd0, alpha_bound} << amount_alpha);
        end else if (amount_alpha > -10'sd32) begin
            wide = {alpha_bound, 35'd0} >> (-amount_alpha);
            den_window_alpha <= 35'(wide[66:35]);
            sticky = sticky | (wide[34:0] != 35'd0);
        end else begin
            den_window_alpha <= 35'd0;
            sticky = 1'b1;
        end
        den_sticky <= sticky;
        den_top    <= top;
    end

    logic round_load;
    logic round_clk;

    assign round_load = chain_active && (chain_time == 6'(T_ROUND));

    clock_gate u_round_gate (
        .clk         (clk),
        .enable      (round_load),
        .test_enable (scan_en),
        .gated_clk   (round_clk)
    );

    always_ff @(posedge round_clk) begin
        logic [35:0] sum;
        logic [15:0] mantissa;
        logic        rest;
        logic signed [8:0] exponent;
        logic [16:0] rounded;
        sum = {1'b0, den_window_d} + {1'b0, den_window_alpha};
        if (sum[35]) begin
            mantissa = sum[35:20];
            rest     = (sum[19:0] != 20'd0) || den_sticky;
            exponent = den_top - 9'sd15;
        end else begin
            mantissa = sum[34:19];
            rest     = (sum[18:0] != 19'd0) || den_sticky;
            exponent = den_top - 9'sd16;
        end
        rounded = {1'b0, mantissa} + 17'(rest);
        if (rounded[16]) begin
            den_mantissa <= 16'h8000;
            den_exponent <= exponent + 9'sd1;
        end else begin
            den_mantissa <= rounded[15:0];
            den_exponent <= exponent;
        end
    end

    // RECIPROCAL
    logic        recip_from_chain;
    logic        recip_out_valid;
    logic        recip_out_tag;
    logic [14:0] recip_out_value;

    assign recip_from_chain = chain_active && (chain_time == 6'(T_RECIP));
    assign scan_recip_ready = !recip_from_chain;

    reciprocal #(
        .TAG_BITS (1)
    ) u_recip (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (recip_from_chain || scan_recip_valid),
        .in_mantissa (recip_from_chain ? den_mantissa : scan_recip_mantissa),
        .in_tag      (!recip_from_chain),
        .out_valid   (recip_out_valid),
        .out_value   (recip_out_value),
        .out_tag     (recip_out_tag)
    );

    logic [14:0] chain_recip;

    logic recip_load;
    logic recip_clk;

    assign recip_load = chain_active && (chain_time == 6'(T_KPRIME));

    clock_gate u_recip_gate (
        .clk         (clk),
        .enable      (recip_load),
        .test_enable (scan_en),
        .gated_clk   (recip_clk)
    );

    always_ff @(posedge recip_clk) begin
        chain_recip <= recip_out_value;
    end

    assign recip_value      = (chain_time == 6'(T_KPRIME)) ? recip_out_value : chain_recip;
    assign scan_recip_done  = recip_out_valid && recip_out_tag;
    assign scan_recip_value = recip_out_value;

    // SHIFT AND BIAS
    logic signed [8:0] shift_h;
    logic [15:0]       bias;

    logic shift_load;
    logic shift_clk;

    assign shift_load = chain_active && (chain_time == 6'(T_RECIP));

    clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (shift_load),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
        shift_h <= 9'(shift_k) + 9'(shift_k) - 9'sd15 - den_exponent;
    end

    logic bias_load;
    logic bias_clk;

    assign bias_load = chain_active && (chain_time == 6'(T_BIAS));

    clock_gate u_bias_gate (
        .clk         (clk),
        .enable      (bias_load),
        .test_enable (scan_en),
        .gated_clk   (bias_clk)
    );

    always_ff @(posedge bias_clk) begin
        logic [24:0] row_bound;
        logic [24:0] product;
        logic [24:0] ceiling;
        logic signed [9:0] amount;
        row_bound = 25'(magnitude_sum) + 25'({magnitude_max, 3'd0});
        product   = 25'(row_bound * 25'd17);
        amount    = 10'sd3 - 10'(shift_h);
        // sh stays below 1 whenever k is not zero, so the shift is to the right.
        // The check waits for a real load, since the gated clock can tick on unknown
        // operands before the first update in four-state runs.
        if (bias_load) begin
            assert ((row_bound == 25'd0) || (shift_h <= 9'sd0));
        end
        if (row_bound == 25'd0) begin
            bias <= 16'd0;
        end else if (amount >= 10'sd25) begin
            bias <= 16'd6;
        end else begin
            ceiling = (product + ((25'd1 << amount) - 25'd1)) >> amount;
            bias    <= 16'd5 + 16'(ceiling);
        end
    end

    // K PRIME REGISTERS
    for (genvar s = 0; s < SLOTS; s++) begin : g_kprime
        logic load;
        logic gated_clk;

        assign load = chain_diag_op && (chain_slot == 2'(s));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        for (genvar l = 0; l < LANES; l++) begin : g_lane
            if (l + LANES * s < 8) begin : g_entry
                logic [15:0] value_re;
                logic [15:0] value_im;

                always_ff @(posedge gated_clk) begin
                    value_re <= round_kprime(lane_result_re[l]);
                    value_im <= round_kprime(lane_result_im[l]);
                end

                assign kprime_re[l + LANES * s] = value_re;
                assign kprime_im[l + LANES * s] = value_im;
            end
        end
    end

    // WORD RELEASE BY THE CHAIN
    // A word is free for the next gate's read once the op that reads its last
    // old entry has been decided, because a read lands three cycles later and the
    // post unit reads the old entry exactly three cycles after the decision.
    for (genvar c = 0; c < 2; c++) begin : g_release
        always_comb begin
            lock_release[c] = 4'd0;
            if (chain_off_op && (chain_context == 1'(c)) && !chain_last) begin
                for (int w = 0; w < 4; w++) begin
                    if (chain_off_index == 4'(word_last_op(w))) begin
                        lock_release[c][w] = 1'b1;
                    end
                end
            end
        end
    end

    // POST: EXPONENT, ROUNDING AND WRITE-BACK
    logic [5:0]        post_time;
    logic              post_active;
    logic              post_context;
    logic              post_last;
    logic              post_gate_last;
    logic [23:0]       post_d;
    logic [4:0]        post_exponent;
    logic [15:0]       post_bias;
    logic [31:0]       diag_fixed [8];
    logic [31:0]       diag_peak;
    logic signed [4:0] step;

    logic post_start;

    assign post_start = chain_active && (chain_time == 6'(T_POST));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post_active <= 1'b0;
            post_time   <= 6'd0;
        end else begin
            if (post_start) begin
                post_active <= 1'b1;
                post_time   <= 6'd1;
            end else if (post_active) begin
                if (post_time == 6'(P_END)) begin
                    post_active <= 1'b0;
                end
                post_time <= post_time + 6'd1;
            end
        end
    end

    logic [5:0] post_step;
    logic       post_now;

    assign post_step = post_start ? 6'd0 : post_time;
    assign post_now  = post_start || post_active;

    logic post_clk;

    clock_gate u_post_gate (
        .clk         (clk),
        .enable      (post_start),
        .test_enable (scan_en),
        .gated_clk   (post_clk)
    );

    always_ff @(posedge post_clk) begin
        post_context   <= chain_context;
        post_gate      <= chain_gate;
        post_last      <= chain_last;
        post_gate_last <= chain_gate_last;
        post_d         <= chain_d;
        post_exponent  <= chain_exponent;
        post_bias      <= bias;
    end

    // Old entries of the post's buffer
    logic        old_context;
    logic [15:0] bias_now;

    assign old_context = post_start ? chain_context : post_context;
    assign bias_now    = post_start ? bias : post_bias;

    // Product scaling, one unit a lane part: floor(P * 2^(sh+13)) for the
    // diagonal, floor(-P * 2^(sh+13)) for the off-diagonal entries. The shift
    // is taken from shift_h itself, which the next chain sets only after the
    // post has finished.
    logic              post_round_op;
    logic signed [31:0] post_scaled_re [LANES];
    logic signed [31:0] post_scaled_im [LANES];

    for (genvar l = 0; l < LANES; l++) begin : g_scale
        always_comb begin
            logic signed [33:0] value_re;
            logic signed [33:0] value_im;
            value_re = post_round_op ? -34'(lane_result_re[l]) : 34'(lane_result_re[l]);
            value_im = -34'(lane_result_im[l]);
            post_scaled_re[l] = scale_floor(value_re, int'(shift_h) + 13);
            post_scaled_im[l] = scale_floor(value_im, int'(shift_h) + 13);
        end
    end

    // New diagonal with 13 fraction bits: (D + B) * 2^13 - floor(P_ii * 2^(sh+13))
    for (genvar s = 0; s < SLOTS; s++) begin : g_diag_fixed
        logic load;
        logic gated_clk;

        assign load = post_now && (post_step == 6'(s));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        for (genvar l = 0; l < LANES; l++) begin : g_lane
            if (l + LANES * s < 8) begin : g_entry
                logic [31:0] value;

                always_ff @(posedge gated_clk) begin
                    value <= signed'({3'd0, store_diag[old_context][l + LANES * s] + bias_now, 13'd0})
                             - post_scaled_re[l];
                end

                assign diag_fixed[l + LANES * s] = value;
            end
        end
    end

    // Largest new diagonal entry, and from it the exponent step: the largest
    // s <= min(12, 31 - e) with ceil(peak / 2^(13-s)) <= 32767
    logic signed [33:0] diag_offset;     // added before the diagonal is shifted

    // P_MAX is the first post cycle
    logic peak_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_first <= 1'b0;
        end else begin
            peak_first <= post_start;
        end
    end

    logic peak_load;
    logic peak_clk;

    assign peak_load = post_active && (post_time >= 6'(P_MAX)) && (post_time < 6'(P_MAX + SLOTS));

    clock_gate u_peak_gate (
        .clk         (clk),
        .enable      (peak_load),
        .test_enable (scan_en),
        .gated_clk   (peak_clk)
    );

    always_ff @(posedge peak_clk) begin
        logic [31:0]       largest;
        logic signed [4:0] chosen;
        logic [5:0]        limit;
        logic              found;
        logic [31:0]       candidate [LANES];

        // Maximum as a tree over the lanes, the running peak joining last. An
        // absent entry takes the most negative value, which never wins.
        for (int l = 0; l < LANES; l++) begin
            candidate[l] = 32'h80000000;
            for (int s = 0; s < SLOTS; s++) begin
                if ((l + LANES * s < 8) && (post_time == 6'(P_MAX + s))) begin
                    candidate[l] = diag_fixed[l + LANES * s];
                end
            end
        end
        for (int level = 0; level < 3; level++) begin
            for (int l = 0; l < LANES; l++) begin
                if ((l % (2 << level) == 0) && (l + (1 << level) < LANES)) begin
                    if (signed'(candidate[l + (1 << level)]) > signed'(candidate[l])) begin
                        candidate[l] = candidate[l + (1 << level)];
                    end
                end
            end
        end
        largest = peak_first ? 32'd0 : diag_peak;
        if (signed'(candidate[0]) > signed'(largest)) begin
            largest = candidate[0];
        end
        diag_peak <= largest;

        limit  = 6'd31 - 6'(post_exponent);
        chosen = 5'sd0;
        found  = 1'b0;
        for (int s = 0; s <= 12; s++) begin
            if ((6'(s) <= limit) && (signed'(largest) <= signed'(32'(32767) << (13 - s)))) begin
                chosen = 5'(s);
                found  = 1'b1;
            end
        end
        if (!found && (post_exponent != 5'd0)) begin
            step        <= -5'sd1;
            diag_offset <= (34'sd1 <<< 14) - 34'sd1 + ((post_bias != 16'd0) ? 34'sd40960 : 34'sd0);
        end else begin
            step        <= chosen;
            diag_offset <= (34'sd1 <<< (13 - chosen)) - 34'sd1;
        end
    end

    // Off-diagonal entries: round(O * 2^s - P * 2^(sh+s)), saturated. With
    // F = floor(-P * 2^(sh+13)) this is (O * 2^13 + F + 2^(12-s)) >> (13-s),
    // because nested floors of power-of-two divisions collapse into one.
    logic [31:0] off_round [LANES];
    logic [4:0]  post_off_index;

    assign post_off_index = 5'(post_time - 6'(P_ROUND));

    // One rounder a lane part: (A + B) >> (13 - s), saturated. Off-diagonal:
    // A = O * 2^13 + 2^(12-s), B = F. Diagonal, in the cycle after the step is
    // chosen: A = D'' and B = 2^(13-s) - 1, plus 5 * 2^13 when the state is halved.
    logic        diag_phase;
    logic [15:0] round_re [LANES];
    logic [15:0] round_im [LANES];
    logic [15:0] diag_round [8];

    assign diag_phase = post_active && (post_time == 6'(P_SHIFT));

    function automatic logic [15:0] round_value(input logic signed [33:0] first, input logic signed [33:0] second,
                                                input logic signed [4:0] s, input logic diagonal);
        logic signed [33:0] total;
        logic signed [33:0] half;
        total = first + second;
        half  = total >>> (5'sd13 - s);
        if (half > 34'sd32767) begin
            return 16'h7FFF;
        end else if (diagonal && (half < 34'sd1)) begin
            return 16'd1;
        end else if (!diagonal && (half < -34'sd32768)) begin
            return 16'h8000;
        end
        return half[15:0];
    endfunction

    function automatic logic signed [33:0] widen_old(input logic [15:0] old, input logic signed [4:0] s);
        logic signed [16:0] upper;
        logic        [12:0] lower;
        upper = 17'(signed'(old)) + ((s < 0) ? 17'sd1 : 17'sd0);
        lower = (s < 0) ? 13'd0 : (13'd1 << (5'sd12 - s));
        return 34'(signed'({upper, lower}));
    endfunction

    for (genvar l = 0; l < LANES; l++) begin : g_round
        logic [31:0]        old;
        logic signed [33:0] first_re;
        logic signed [33:0] first_im;
        logic signed [33:0] second_re;
        logic signed [33:0] second_im;

        always_comb begin
            old = 32'd0;
            for (int k = 0; k < OFF_OPS; k++) begin
                if ((LANES * k + l < 28) && (post_off_index == 5'(k))) begin
                    old = store_off[post_context][LANES * k + l];
                end
            end
            first_re  = widen_old(old[15:0], step);
            first_im  = widen_old(old[31:16], step);
            second_re = 34'(post_scaled_re[l]);
            second_im = 34'(post_scaled_im[l]);
            if ((LANES >= 4) && diag_phase) begin
                first_re  = 34'(signed'(diag_fixed[l]));
                first_im  = (l + LANES < 8) ? 34'(signed'(diag_fixed[(l + LANES) % 8])) : 34'sd0;
                second_re = diag_offset;
                second_im = diag_offset;
            end
        end

        assign round_re[l]  = round_value(first_re, second_re, step, (LANES >= 4) && diag_phase);
        assign round_im[l]  = round_value(first_im, second_im, step, (LANES >= 4) && diag_phase);
        assign off_round[l] = {round_im[l], round_re[l]};
    end

    // The diagonal comes from the lane rounders at four lanes or more, else
    // from rounders of its own one cycle later
    if (LANES >= 4) begin : g_diag_shared
        for (genvar i = 0; i < 8; i++) begin : g_entry
            assign diag_round[i] = (i < LANES) ? round_re[i % LANES] : round_im[i % LANES];
        end
    end else begin : g_diag_own
        for (genvar i = 0; i < 8; i++) begin : g_entry
            assign diag_round[i] = round_value(34'(signed'(diag_fixed[i])), diag_offset, step, 1'b1);
        end
    end

    // The round phase is decoded a cycle early and registered, because it
    // selects the sign ahead of the scale and round path.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post_round_op <= 1'b0;
        end else begin
            post_round_op <= !post_start && post_active
                             && (post_time >= 6'(P_ROUND - 1)) && (post_time <= 6'(P_END - 1));
        end
    end

    // Hold release: the post has read the old entries of the word
    for (genvar c = 0; c < 2; c++) begin : g_hold
        always_comb begin
            hold_release[c] = 4'd0;
            if (post_round_op && (post_context == 1'(c)) && !post_last) begin
                for (int w = 0; w < 4; w++) begin
                    if (post_off_index == 5'(word_last_op(w))) begin
                        hold_release[c][w] = 1'b1;
                    end
                end
            end
        end
    end

    // Write decision, once the last entry of a word has been rounded
    logic [3:0] word_done;

    always_comb begin
        word_done = 4'd0;
        if (post_round_op) begin
            for (int w = 0; w < 4; w++) begin
                if (post_off_index == 5'(word_last_op(w))) begin
                    word_done[w] = 1'b1;
                end
            end
        end
        write_decide      = (word_done != 4'd0);
        write_decide_word = 2'd0;
        for (int w = 0; w < 4; w++) begin
            if (word_done[w]) begin
                write_decide_word = 2'(w);
            end
        end
    end

    // WRITES
    logic write_context;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_write_valid <= 1'b0;
            exp_write_valid   <= 1'b0;
            post_busy         <= 1'b0;
        end else begin
            state_write_valid <= write_decide;
            exp_write_valid   <= write_decide && (write_decide_word == 2'd3);
            if (post_start) begin
                post_busy <= 1'b1;
            end else if (state_write_valid && (state_write_word == 2'd3)) begin
                post_busy <= 1'b0;
            end
        end
    end

    logic write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_decide),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        state_write_gate <= post_gate;
        state_write_word <= write_decide_word;
        write_context    <= post_context;
        exp_write_gate   <= post_gate;
        exp_write_value  <= 5'(signed'({1'b0, post_exponent}) + 6'(step));
    end

    // The rounded entries replace the old ones in the operand store, and a word
    // is written to the bank from there. A read for the next gate lands in the
    // word at least two cycles after its last entry was rounded.
    always_comb begin
        state_write_data = 256'd0;
        for (int w = 0; w < 4; w++) begin
            if (state_write_word == 2'(w)) begin
                state_write_data = store_word[write_context][w];
            end
        end
    end

    // OPERAND STORE WRITES
    // Words land from the banks or load the identity; the post writes each
    // rounded entry back in place, so on the last pulse the store holds the
    // final state for the scan.
    for (genvar c = 0; c < 2; c++) begin : g_store
        logic [3:0] identity;

        for (genvar w = 0; w < 4; w++) begin : g_identity
            assign identity[w] = ctx_busy[c] && ctx_first[c] && !word_valid[c][w] && !word_hold[c][w]
                                 && !hold_release[c][w];
        end

        // Diagonal
        begin : g_diag
            logic         load;
            logic         round;
            logic         gated_clk;
            logic [127:0] value;
            logic [127:0] next;

            assign round = post_active && (post_context == 1'(c))
                           && (post_time == ((LANES >= 4) ? 6'(P_SHIFT) : 6'(P_ROUND)));
            assign load  = identity[0] || land_word[c][0] || round;

            always_comb begin
                if (land_word[c][0]) begin
                    next = state_read_data[127:0];
                end else if (identity[0]) begin
                    next = {8{16'd16384}};
                end else begin
                    for (int i = 0; i < 8; i++) begin
                        next[16*i +: 16] = diag_round[i];
                    end
                end
            end

            clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always_ff @(posedge gated_clk) begin
                value <= next;
            end

            for (genvar i = 0; i < 8; i++) begin : g_view
                assign store_diag[c][i] = value[16*i +: 16];
            end
        end

        // Off-diagonal entries
        for (genvar n = 0; n < 28; n++) begin : g_entry
            localparam int WORD = (n + 4) / 8;
            localparam int BIT  = ((n + 4) % 8) * 32;

            logic        load;
            logic        round;
            logic        gated_clk;
            logic [31:0] value;
            logic [31:0] next;

            assign round = post_round_op && (post_context == 1'(c)) && (post_off_index == 5'(n / LANES));
            assign load  = identity[WORD] || land_word[c][WORD] || round;

            always_comb begin
                if (land_word[c][WORD]) begin
                    next = state_read_data[BIT +: 32];
                end else if (identity[WORD]) begin
                    next = 32'd0;
                end else begin
                    next = off_round[n % LANES];
                end
            end

            clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always_ff @(posedge gated_clk) begin
                value <= next;
            end

            assign store_off[c][n] = value;
        end

        // Word view for the bank writes
        for (genvar w = 0; w < 4; w++) begin : g_word_view
            for (genvar q = 0; q < 8; q++) begin : g_position
                if ((w == 0) && (q < 4)) begin : g_diag_part
                    assign store_word[c][w][32*q +: 32] = {store_diag[c][2*q+1], store_diag[c][2*q]};
                end else begin : g_off_part
                    assign store_word[c][w][32*q +: 32] = store_off[c][8*w + q - 4];
                end
            end
        end
    end

    // FINAL STATE FOR THE SCAN
    logic final_hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_valid <= 1'b0;
            scan_buffer <= 1'b0;
        end else begin
            if (state_write_valid && (state_write_word == 2'd3) && post_last) begin
                final_valid <= 1'b1;
            end else if (final_valid && final_ready) begin
                final_valid <= 1'b0;
            end
            if (final_valid && final_ready) begin
                scan_buffer <= final_hold;
            end
        end
    end

    logic final_load;
    logic final_clk;

    assign final_load = state_write_valid && (state_write_word == 2'd3) && post_last;

    clock_gate u_final_gate (
        .clk         (clk),
        .enable      (final_load),
        .test_enable (scan_en),
        .gated_clk   (final_clk)
    );

    always_ff @(posedge final_clk) begin
        final_hold      <= post_context;
        final_gate_last <= post_gate_last;
        final_exponent  <= 5'(signed'({1'b0, post_exponent}) + 6'(step));
        final_d         <= post_d;
    end

    for (genvar c = 0; c < 2; c++) begin : g_buffer_release
        assign buffer_release[c] = final_release && (scan_buffer == 1'(c));
    end

endmodule
