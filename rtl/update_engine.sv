// Rank-one update of the gate state: sample assembly, word schedule, lane operands, reciprocal and write-back.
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

    // Column ops and quadratic ops of the scan
    input  logic [511:0]             scan_elements,       // two banks of eight {im, re} elements
    input  logic [1:0]               scan_bank_loaded,
    input  logic [7:0]               scan_bank_vector,    // vector held by each bank
    input  logic                     scan_credit,         // a vector's quadratic ops may be reserved
    output logic                     scan_quadratic_reserve,
    output logic                     scan_column_done,    // last column op of a vector issued
    output logic                     scan_quadratic_issue,
    output logic                     scan_quadratic_step,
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
    localparam int OFF_OPS  = 7;
    localparam int INTERVAL = (128 + LANES - 1) / LANES;
    localparam int WORD_OPS = 4;      // lane ops fed by one state word
    localparam int HORIZON  = 48;     // cycles of lane use planned ahead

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
    localparam int T_FETCH  = T_POST - 5;  // read of the diagonal word, which lands at T_POST - 1

    // Post steps, counted from T_POST
    localparam int P_MAX    = 1;
    localparam int P_SHIFT  = SLOTS + 1;
    localparam int P_ROUND  = SLOTS + 2;
    localparam int P_END    = SLOTS + 1 + OFF_OPS;

    // The word order below gives every lane four products a word at four lanes only
    if (LANES != 4) begin : g_lanes_check
        $error("update_engine: the state word order is laid out for four lanes");
    end

    // Lane cycles of one chain, relative to its start
    function automatic logic [HORIZON-1:0] chain_pattern();
        logic [HORIZON-1:0] pattern;
        pattern = '0;
        for (int t = 0; t < HORIZON; t++) begin
            if (((t >= T_ALPHA) && (t < T_ALPHA + SLOTS)) || ((t >= T_KPRIME) && (t < T_KPRIME + SLOTS))
                || ((t >= T_DIAG) && (t < T_DIAG + SLOTS)) || ((t >= T_OFF) && (t <= T_END))) begin
                pattern[t] = 1'b1;
            end
        end
        return pattern;
    endfunction

    localparam logic [HORIZON-1:0] CHAIN_LANES = chain_pattern();


    // STATE WORD ORDER
    // Slot p of word w holds O_ij (row i < column j), except word 0 slots 0 to 3,
    // which hold the diagonal pair {D_(p+4), D_p}. Each word gives every lane four
    // products, and a product of row i goes to lane i mod 4.
    function automatic int slot_row(input int w, input int p);
        case (w * 8 + p)
            0, 1, 2, 3: return p;
            4:  return 0;
            5:  return 1;
            6:  return 4;
            7:  return 5;
            8:  return 0;
            9:  return 1;
            10: return 2;
            11: return 3;
            12: return 0;
            13: return 0;
            14: return 2;
            15: return 2;
            16: return 0;
            17: return 0;
            18: return 1;
            19: return 1;
            20: return 1;
            21: return 3;
            22: return 0;
            23: return 1;
            24: return 4;
            25: return 2;
            26: return 4;
            27: return 3;
            28: return 2;
            29: return 3;
            30: return 5;
            default: return 6;
        endcase
    endfunction

    function automatic int slot_column(input int w, input int p);
        case (w * 8 + p)
            0, 1, 2, 3: return p + 4;
            4:  return 3;
            5:  return 2;
            6:  return 7;
            7:  return 6;
            8:  return 4;
            9:  return 5;
            10: return 6;
            11: return 7;
            12: return 1;
            13: return 5;
            14: return 3;
            15: return 7;
            16: return 2;
            17: return 6;
            18: return 3;
            19: return 7;
            20: return 4;
            21: return 6;
            22: return 7;
            23: return 6;
            24: return 5;
            25: return 4;
            26: return 6;
            27: return 4;
            28: return 5;
            29: return 5;
            30: return 7;
            default: return 7;
        endcase
    endfunction

    function automatic logic diagonal_slot(input int w, input int p);
        return (w == 0) && (p < 4);
    endfunction

    // Product q (0..15) of word w comes from slot q / 2. An off-diagonal slot gives
    // M_ij first and M_ji = conj(O_ij) second; a diagonal slot gives D_p, then D_(p+4).
    function automatic int product_row(input int w, input int q);
        return (q % 2 == 0) ? slot_row(w, q / 2) : slot_column(w, q / 2);
    endfunction

    function automatic int product_column(input int w, input int q);
        if (diagonal_slot(w, q / 2)) begin
            return product_row(w, q);
        end
        return (q % 2 == 0) ? slot_column(w, q / 2) : slot_row(w, q / 2);
    endfunction

    // Product that lane l takes in cycle c of word w: its own products in order of column
    function automatic int lane_product(input int w, input int c, input int l);
        int count;
        count = 0;
        for (int column = 0; column < 8; column++) begin
            for (int q = 0; q < 16; q++) begin
                if ((product_row(w, q) % LANES == l) && (product_column(w, q) == column)) begin
                    if (count == c) begin
                        return q;
                    end
                    count++;
                end
            end
        end
        return 0;
    endfunction

    // Word op entries, one entry a word, cycle and lane:
    // {first, kind[1:0], slot[2:0], row[2:0], column[2:0]}. Kind 0 takes O_ij, 1
    // conj(O_ij), 2 the low and 3 the high diagonal of a slot. The first product of a
    // row in the four words starts its accumulator.
    localparam int OP_BITS = 12;

    function automatic logic [64*OP_BITS-1:0] word_op_table();
        logic [64*OP_BITS-1:0] entries;
        logic [8*LANES-1:0]    row_seen;
        int                    q;
        int                    row;
        logic                  first;
        logic [1:0]            kind;
        entries = '0;
        row_seen = '0;
        for (int w = 0; w < 4; w++) begin
            for (int c = 0; c < WORD_OPS; c++) begin
                for (int l = 0; l < LANES; l++) begin
                    q     = lane_product(w, c, l);
                    row   = product_row(w, q);
                    first = !row_seen[8 * l + row];
                    row_seen[8 * l + row] = 1'b1;
                    if (diagonal_slot(w, q / 2)) begin
                        kind = (q % 2 == 0) ? 2'd2 : 2'd3;
                    end else begin
                        kind = (q % 2 == 0) ? 2'd0 : 2'd1;
                    end
                    entries[OP_BITS * ((w * WORD_OPS + c) * LANES + l) +: OP_BITS] =
                        {first, kind, 3'(q / 2), 3'(row), 3'(product_column(w, q))};
                end
            end
        end
        return entries;
    endfunction

    localparam logic [64*OP_BITS-1:0] WORD_OPS_TABLE = word_op_table();

    // Off-diagonal op k of the chain covers word (k + 1) / 2: slots 4 to 7 of word 0,
    // then slots 0 to 3 and 4 to 7 of words 1 to 3, lane l on slot l of the half
    function automatic int off_word(input int k);
        return (k + 1) / 2;
    endfunction

    function automatic int off_slot(input int k, input int l);
        return ((k % 2 == 1) ? 0 : 4) + l;
    endfunction

    // Row and column of off-diagonal op k in lane l: {row[2:0], column[2:0]}
    function automatic logic [OFF_OPS*4*6-1:0] off_op_table();
        logic [OFF_OPS*4*6-1:0] entries;
        for (int k = 0; k < OFF_OPS; k++) begin
            for (int l = 0; l < 4; l++) begin
                entries[6 * (k * 4 + l) +: 6] = {3'(slot_row(off_word(k), off_slot(k, l))),
                                               3'(slot_column(off_word(k), off_slot(k, l)))};
            end
        end
        return entries;
    endfunction

    localparam logic [OFF_OPS*4*6-1:0] OFF_OPS_TABLE = off_op_table();

    // The scan takes rows 0 to 3 of y one cycle before rows 4 to 7, so the first two
    // ops of word 0 must reach rows 0 to 3 only
    function automatic logic word0_opens_low_rows();
        for (int c = 0; c < 2; c++) begin
            for (int l = 0; l < LANES; l++) begin
                if (product_row(0, lane_product(0, c, l)) >= LANES) begin
                    return 1'b0;
                end
            end
        end
        return 1'b1;
    endfunction

    if (!word0_opens_low_rows()) begin : g_order_check
        $error("update_engine: the first two ops of word 0 reach rows 4 to 7");
    end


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

    // SAMPLES
    logic [63:0] store_x [2][3];

    function automatic logic [31:0] sample_channel(input logic c, input int j);
        logic [191:0] x;
        logic [23:0]  channel;
        x       = {store_x[c][2], store_x[c][1], store_x[c][0]};
        channel = x[24*j +: 24];
        return {{4{channel[23]}}, channel[23:12], {4{channel[11]}}, channel[11:0]};
    endfunction

    // CONTEXTS
    // A context holds one gate from its first beat until its chain has read x. On a
    // dwell's last pulse it is held until the scan has issued the gate's last column
    // op, because the scan accumulates y in the context's lane banks.
    logic        ctx_busy      [2];
    logic [7:0]  ctx_gate      [2];
    logic        ctx_first     [2];
    logic        ctx_last      [2];
    logic        ctx_gate_last [2];
    logic [23:0] ctx_d         [2];
    logic [4:0]  ctx_exponent  [2];
    logic [2:0]  ctx_beats     [2];
    logic [15:0] ctx_spread    [2];
    logic [2:0]  ctx_word      [2];    // next state word of M x, 4 when all are planned
    logic [1:0]  ctx_countdown [2];    // cycles until k is complete
    logic        ctx_k_ready   [2];

    logic alloc_pointer;                // context for the next first beat
    logic fill_pointer;                 // context that takes beats 1 and 2
    logic chain_pointer;                // context whose k goes to the chain next
    logic older_pointer;                // earlier of the two busy contexts

    // Chain and post
    logic        chain_active;
    logic [5:0]  chain_time;
    logic        chain_context;
    logic [7:0]  chain_gate;
    logic        chain_first;
    logic        post_busy;
    logic        post_active;
    logic [5:0]  post_time;
    logic [7:0]  post_gate;
    logic        post_first;
    logic [3:0]  post_written;
    logic        write_decide;
    logic [1:0]  write_decide_word;
    logic        chain_read;
    logic [1:0]  chain_read_word;
    logic [7:0]  chain_read_gate;
    logic        ctx_chained [2];
    logic        ctx_scan_hold [2];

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

    // LANE PLAN
    // Every lane op is planned when it is decided, HORIZON cycles ahead at most:
    // a chain's 13 ops when it starts, a state word's four ops when its read is
    // decided (from the cycle it lands), and a scan vector's two quadratic ops with
    // its last word. Bit 0 is the present cycle.
    logic [HORIZON-1:0] lane_plan;      // any planned op
    logic [HORIZON-1:0] word_plan;      // ops of state words
    logic [HORIZON-1:0] quadratic_plan; // quadratic ops of the scan

    logic               chain_start;
    logic [HORIZON-1:0] chain_claim;
    logic               word_decide;
    logic               word_scan;
    logic               word_context;
    logic [1:0]         word_index;
    logic               word_quadratic;
    logic [HORIZON-1:0] word_claim;
    logic [HORIZON-1:0] quadratic_claim;
    logic               word_fits;
    logic               quadratic_fits;

    // A chain is planned in the cycle after the last word of its M x is decided, from
    // the cycle its k will be complete (or the chain before it ends), so that the next
    // gate's words keep off its lane cycles. A chain that was not planned claims them
    // when it starts.
    logic               chain_planned;
    logic [5:0]         chain_countdown;
    logic               chain_on_plan;
    logic               plan_request;
    logic [3:0]         plan_last;          // last op of the word, counted from the next cycle
    logic               chain_plan_now;
    logic [5:0]         chain_plan_offset;
    logic [HORIZON-1:0] chain_plan_claim;

    assign chain_on_plan = chain_planned && (chain_countdown == 6'd0);
    assign chain_claim   = (chain_start && !chain_on_plan) ? CHAIN_LANES : '0;

    // A word's four ops take the first four free cycles of the eight from its landing
    // cycle; a scan vector's last word also takes the first two free cycles of the
    // eight from five cycles after its last op, when the vector's y has been normalised.
    localparam int WINDOW = 8;

    logic [HORIZON-1:0] free;
    logic [WINDOW-1:0]  word_pick;
    logic [2:0]         word_last;          // place of the fourth op in the window
    logic [WINDOW-1:0]  quadratic_pick;

    assign free = ~(lane_plan | chain_claim);

    always_comb begin
        logic [2:0] taken;
        word_pick = '0;
        word_last = 3'd0;
        taken     = 3'd0;
        for (int t = 0; t < WINDOW; t++) begin
            if (free[4 + t] && (taken < 3'(WORD_OPS))) begin
                word_pick[t] = 1'b1;
                word_last    = 3'(t);
                taken        = taken + 3'd1;
            end
        end
        word_fits  = (taken == 3'(WORD_OPS));
        word_claim = HORIZON'(word_pick) << 4;
    end

    always_comb begin
        logic [WINDOW-1:0] window;
        logic [1:0]        taken;
        window = '0;
        for (int t = 0; t < WINDOW; t++) begin
            if (word_last == 3'(t)) begin
                window = free[9 + t +: WINDOW];
            end
        end
        quadratic_pick = '0;
        taken          = 2'd0;
        for (int t = 0; t < WINDOW; t++) begin
            if (window[t] && (taken < 2'd2)) begin
                quadratic_pick[t] = 1'b1;
                taken             = taken + 2'd1;
            end
        end
        quadratic_fits  = (taken == 2'd2);
        quadratic_claim = HORIZON'(quadratic_pick) << (9 + int'(word_last));
    end

    always_comb begin
        logic [5:0] start;
        start = 6'(plan_last) + 6'd3;
        if (chain_active && ((6'(T_END) - chain_time) > start)) begin
            start = 6'(T_END) - chain_time;
        end
        chain_plan_offset = start;
        chain_plan_claim  = CHAIN_LANES << start;
        chain_plan_now    = plan_request && !chain_planned && (int'(start) + T_END < HORIZON)
                            && ((chain_plan_claim & lane_plan) == '0);
    end

    logic [HORIZON-1:0] word_new;
    logic [HORIZON-1:0] quadratic_new;
    logic               word_defer;
    logic [HORIZON-1:0] word_first_two;
    logic [HORIZON-1:0] defer_claim;

    assign word_new      = (word_decide ? (word_defer ? word_first_two : word_claim) : '0) | defer_claim;
    assign quadratic_new = (word_decide && word_quadratic) ? quadratic_claim : '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_plan       <= '0;
            word_plan       <= '0;
            quadratic_plan  <= '0;
            chain_planned   <= 1'b0;
            chain_countdown <= 6'd0;
            plan_request    <= 1'b0;
            plan_last       <= 4'd0;
        end else begin
            plan_request <= word_decide && !word_scan && (word_index == 2'd3) && (word_context == chain_pointer);
            plan_last    <= 4'd3 + 4'(word_last);
            if (chain_plan_now) begin
                chain_planned   <= 1'b1;
                chain_countdown <= chain_plan_offset - 6'd1;
            end else if (chain_on_plan) begin
                chain_planned <= 1'b0;
            end else if (chain_planned) begin
                chain_countdown <= chain_countdown - 6'd1;
            end
            lane_plan      <= (lane_plan | chain_claim | word_new | quadratic_new
                               | (chain_plan_now ? chain_plan_claim : '0)) >> 1;
            word_plan      <= (word_plan | word_new) >> 1;
            quadratic_plan <= (quadratic_plan | quadratic_new) >> 1;
        end
    end

    // STATE WORD REQUESTS
    // M x of a context reads its four words in order, once every beat is in (or
    // the last is taken now), since the ops start in the cycle the first word lands.
    // A context on a dwell's first pulse reads nothing and takes the identity.
    // The scan reads the four words of its gate once a vector, once the vector's
    // elements are loaded.
    logic        scan_active;        // column words of the gate remain to be read
    logic        scan_buffer;
    logic [7:0]  scan_gate;
    logic [3:0]  scan_vector;
    logic [1:0]  scan_word;

    // Reads of the chain and the post: the diagonal word before the post starts,
    // and words 1 to 3 four cycles ahead of their first rounding
    always_comb begin
        chain_read      = 1'b0;
        chain_read_word = 2'd0;
        chain_read_gate = post_gate;
        if (chain_active && (chain_time == 6'(T_FETCH)) && !chain_first) begin
            chain_read      = 1'b1;
            chain_read_gate = chain_gate;
        end
        for (int w = 1; w < 4; w++) begin
            if (post_active && !post_first && (post_time == 6'(P_ROUND + 2 * w - 1 - 4))) begin
                chain_read      = 1'b1;
                chain_read_word = 2'(w);
            end
        end
    end

    // A read may not meet a read of the chain, or a write of its own rank
    function automatic logic port_free(input logic [7:0] gate);
        return !chain_read && !(write_decide && (post_gate[0] == gate[0]));
    endfunction

    logic       beats_ready [2];
    logic       early_ready [2];      // word 0 may go before the third beat
    logic       qx_wanted   [2];
    logic       defer_pending;        // the last two ops of a word 0 wait for the third beat

    for (genvar c = 0; c < 2; c++) begin : g_want
        always_comb begin
            logic [7:0] gate;
            logic       blocked;
            gate = ctx_gate[c];
            beats_ready[c] = (ctx_beats[c] == 3'b111)
                             || ((ctx_beats[c] == 3'b011) && take_beat && (sample_beat == 2'd2) && (fill_pointer == 1'(c)));

            // The first two ops of word 0 take channels 0 to 4 alone, from the first two beats
            early_ready[c] = (ctx_word[c] == 3'd0) && !beats_ready[c] && ctx_beats[c][0]
                             && (ctx_beats[c][1] || (take_beat && (sample_beat == 2'd1) && (fill_pointer == 1'(c))));

            // The previous update of the gate must have decided the write of the word
            blocked = 1'b0;
            if (chain_active && (chain_time <= 6'(T_POST)) && (chain_gate == gate)) begin
                blocked = 1'b1;
            end
            for (int w = 0; w < 4; w++) begin
                if (post_busy && (post_gate == gate) && (ctx_word[c] == 3'(w)) && !post_written[w]) begin
                    blocked = 1'b1;
                end
            end
            if (ctx_busy[1-c] && (older_pointer == 1'(1-c)) && !ctx_chained[1-c] && (ctx_gate[1-c] == gate)) begin
                blocked = 1'b1;
            end

            qx_wanted[c] = ctx_busy[c] && !ctx_word[c][2] && (beats_ready[c] || early_ready[c])
                           && (ctx_first[c] || (!blocked && port_free(gate)));
        end
    end

    logic scan_wanted;
    logic scan_ready_vector;

    always_comb begin
        scan_ready_vector = scan_bank_loaded[scan_vector[0]]
                            && (scan_bank_vector[4 * scan_vector[0] +: 4] == scan_vector);
        scan_wanted = scan_active && scan_ready_vector && ((scan_word != 2'd3) || scan_credit) && port_free(scan_gate);
    end

    // One word at a time: a word lands only after every op of the word before it
    logic       word_room;
    logic       word_identity;
    logic [7:0] word_gate;

    assign word_room = (word_plan[HORIZON-1:5] == '0) && word_fits && !defer_pending;

    always_comb begin
        word_decide   = 1'b0;
        word_scan     = 1'b0;
        word_context  = older_pointer;
        word_identity = 1'b0;
        word_index    = 2'd0;
        word_gate     = ctx_gate[older_pointer];
        if (qx_wanted[older_pointer]) begin
            word_decide = 1'b1;
        end else if (qx_wanted[~older_pointer]) begin
            word_decide  = 1'b1;
            word_context = ~older_pointer;
        end else if (scan_wanted) begin
            word_decide  = 1'b1;
            word_scan    = 1'b1;
            word_context = scan_buffer;
        end
        if (word_scan) begin
            word_index = scan_word;
            word_gate  = scan_gate;
        end else begin
            word_index    = ctx_word[word_context][1:0];
            word_gate     = ctx_gate[word_context];
            word_identity = ctx_first[word_context];
        end
        word_quadratic = word_scan && (scan_word == 2'd3);
        if (!word_room || (word_quadratic && !quadratic_fits)) begin
            word_decide = 1'b0;
        end
    end

    assign scan_quadratic_reserve = word_decide && word_quadratic;

    // The scan's coarse gate counts on this: its reservations come only for a loaded vector
    always_ff @(posedge clk) begin
        if (rst_n && scan_quadratic_reserve) begin
            reserve_loaded: assert (scan_bank_loaded != 2'd0);
        end
    end

    // A word 0 decided before the third beat plans its first two ops at once and its
    // last two once the beat is in, from the cycle the word lands at the earliest. No
    // other word is decided until then.
    logic [2:0]         defer_land;       // cycles until the deferred word lands
    logic               defer_context;
    logic               defer_plan;

    assign word_defer = word_decide && !word_scan && early_ready[word_context];

    always_comb begin
        logic [1:0] taken;
        word_first_two = '0;
        taken          = 2'd0;
        for (int t = 4; t < 4 + WINDOW; t++) begin
            if (word_claim[t] && (taken < 2'd2)) begin
                word_first_two[t] = 1'b1;
                taken             = taken + 2'd1;
            end
        end
    end

    always_comb begin
        logic [1:0] taken;
        int         from;
        from        = (defer_land == 3'd0) ? 1 : int'(defer_land);
        defer_claim = '0;
        taken       = 2'd0;
        for (int t = 1; t < 4 + WINDOW; t++) begin
            if ((t >= from) && free[t] && (taken < 2'd2)) begin
                defer_claim[t] = 1'b1;
                taken          = taken + 2'd1;
            end
        end
        defer_plan = defer_pending && beats_ready[defer_context] && (taken == 2'd2);
        if (!defer_plan) begin
            defer_claim = '0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            defer_pending <= 1'b0;
            defer_land    <= 3'd0;
            defer_context <= 1'b0;
        end else begin
            if (word_defer) begin
                defer_pending <= 1'b1;
                defer_land    <= 3'd3;
                defer_context <= word_context;
            end else begin
                if (defer_plan) begin
                    defer_pending <= 1'b0;
                end
                if (defer_land != 3'd0) begin
                    defer_land <= defer_land - 3'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && defer_plan) begin
            assert (!chain_plan_now && !word_decide);
        end
    end

    // Word tags, from the decision to the cycle the word lands
    typedef struct packed {
        logic       scan;
        logic       bank;         // context whose lane banks take the ops
        logic [1:0] index;
        logic       identity;
        logic       parity;       // element bank of the scan vector
        logic       finish;       // last vector of the scan
    } word_tag_t;

    logic [3:0] tag_valid;
    word_tag_t  word_tags [4];
    word_tag_t  hold_tag;
    word_tag_t  land_tag;
    logic       land_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 4'd0;
        end else begin
            tag_valid <= {tag_valid[2:0], word_decide};
        end
    end

    always_ff @(posedge clk) begin
        word_tags[0].scan     <= word_scan;
        word_tags[0].bank  <= word_context;
        word_tags[0].index    <= word_index;
        word_tags[0].identity <= word_identity;
        word_tags[0].parity   <= scan_vector[0];
        word_tags[0].finish   <= (scan_vector == 4'd15);
        for (int n = 1; n < 4; n++) begin
            word_tags[n].scan     <= word_tags[n-1].scan;
            word_tags[n].bank  <= word_tags[n-1].bank;
            word_tags[n].index    <= word_tags[n-1].index;
            word_tags[n].identity <= word_tags[n-1].identity;
            word_tags[n].parity   <= word_tags[n-1].parity;
            word_tags[n].finish   <= word_tags[n-1].finish;
        end
    end

    assign land_tag   = word_tags[3];
    assign land_valid = tag_valid[3];

    // STATE READS TO THE BANKS
    logic read_clk;
    logic read_load;

    assign read_load = chain_read || (word_decide && !word_identity);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_read_valid <= 1'b0;
        end else begin
            state_read_valid <= read_load;
        end
    end

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        state_read_gate <= chain_read ? chain_read_gate : word_gate;
        state_read_word <= chain_read ? chain_read_word : word_index;
    end

    // The exponent is read with the last word of M x, after the previous update of
    // the gate has decided its last write
    logic exp_read_load;
    logic exp_read_clk;
    logic [1:0] exp_capture [2];

    assign exp_read_load = word_decide && !word_scan && !word_identity && (word_index == 2'd3);

    clock_gate u_exp_read_gate (
        .clk         (clk),
        .enable      (exp_read_load),
        .test_enable (scan_en),
        .gated_clk   (exp_read_clk)
    );

    always_ff @(posedge exp_read_clk) begin
        exp_read_gate <= word_gate;
    end

    // OPERAND WORD
    // A word's first op may take it from the read register in the cycle it lands;
    // the word is kept here for its other ops.
    logic [255:0] hold_word;
    logic [2:0]   hold_left;          // ops of the held word still to issue
    logic         word_op;
    logic         word_op_landing;
    logic         hold_load;
    logic         hold_clk;

    assign word_op         = word_plan[0];
    assign word_op_landing = word_op && (hold_left == 3'd0);
    assign hold_load       = land_valid;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_word <= state_read_data;
        hold_tag  <= land_tag;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_left <= 3'd0;
        end else begin
            if (hold_load) begin
                hold_left <= word_op_landing ? 3'(WORD_OPS - 1) : 3'(WORD_OPS);
            end else if (word_op) begin
                hold_left <= hold_left - 3'd1;
            end
        end
    end

    // Op now: its word, and which of the word's four ops it is
    word_tag_t    op_tag;
    logic [1:0]   op_index;
    logic [255:0] op_source;

    always_comb begin
        op_tag    = word_op_landing ? land_tag : hold_tag;
        op_index  = word_op_landing ? 2'd0 : 2'(3'(WORD_OPS) - hold_left);
        op_source = word_op_landing ? state_read_data : hold_word;
    end

    // The plan never gives a word op to a cycle before its word lands
    always_ff @(posedge clk) begin
        if (rst_n && word_op_landing) begin
            assert (land_valid);
        end
    end

    logic op_last;

    assign op_last = word_op && (op_index == 2'd3) && (op_tag.index == 2'd3);

    // LANE SELECTION
    logic        chain_alpha_op;
    logic        chain_kprime_op;
    logic        chain_diag_op;
    logic        chain_off_op;
    logic        chain_uses_lanes;
    logic [1:0]  chain_slot;
    logic [3:0]  chain_off_index;
    logic        quadratic_op;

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

    assign quadratic_op = quadratic_plan[0];

    // Ops of the chain, of state words and of the scan's quadratic form never share a
    // cycle, and every chain op was planned. Each check waits for its own op flag, so
    // that nothing is checked against state that no reset has defined yet.
    always_ff @(posedge clk) begin
        if (rst_n && chain_uses_lanes) begin
            assert (!word_op && !quadratic_op);
            assert (lane_plan[0]);
        end
        if (rst_n && word_op) begin
            assert (!quadratic_op);
        end
    end

    logic quadratic_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quadratic_step <= 1'b0;
        end else if (quadratic_op) begin
            quadratic_step <= ~quadratic_step;
        end
    end

    assign scan_quadratic_issue = quadratic_op;
    assign scan_quadratic_step  = quadratic_step;
    assign scan_column_done     = op_last && op_tag.scan;

    // LANE OPERANDS
    logic [15:0] khat_re [8];
    logic [15:0] khat_im [8];
    logic [15:0] kprime_re [8];
    logic [15:0] kprime_im [8];
    logic [14:0] recip_value;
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

    function automatic logic [31:0] scan_element(input logic bank, input int j);
        return scan_elements[256 * int'(bank) + 32 * j +: 32];
    endfunction

    // Columns of the word op now: the sample of its context, or the scan's vector
    logic [255:0] op_columns;

    always_comb begin
        if (op_tag.scan) begin
            op_columns = scan_elements[256 * int'(op_tag.parity) +: 256];
        end else begin
            for (int j = 0; j < 8; j++) begin
                op_columns[32*j +: 32] = sample_channel(op_tag.bank, j);
            end
        end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_operand
        always_comb begin
            logic [31:0] entry;
            logic [31:0] channel;
            logic [1:0]  kind;        // 0: O_ij, 1: conj(O_ij), 2: low diagonal, 3: high diagonal
            logic [2:0]  slot;
            logic [2:0]  row;
            logic [2:0]  column;
            logic        first;

            // Product of this lane in the word op now
            kind   = 2'd0;
            slot   = 3'd0;
            row    = 3'(l);
            column = 3'd0;
            first  = 1'b0;
            for (int n = 0; n < 4 * WORD_OPS; n++) begin
                if ({op_tag.index, op_index} == 4'(n)) begin
                    {first, kind, slot, row, column} = WORD_OPS_TABLE[OP_BITS * (n * LANES + l) +: OP_BITS];
                end
            end
            entry   = op_source[32 * slot +: 32];
            channel = op_columns[32 * column +: 32];

            lane_issue[l]      = 1'b0;
            lane_a_re[l]       = entry[15:0];
            lane_a_im[l]       = (kind == 2'd1) ? -entry[31:16] : entry[31:16];
            lane_b_re[l]       = channel[15:0];
            lane_b_im[l]       = channel[31:16];
            lane_conjugate[l]  = 1'b0;
            lane_accumulate[l] = 1'b0;
            lane_first[l]      = first;
            lane_bank[l]       = op_tag.bank;
            lane_slot[l]       = 2'(row / 3'(LANES));
            if (kind[1]) begin
                lane_a_re[l] = kind[0] ? entry[31:16] : entry[15:0];
                lane_a_im[l] = 16'd0;
            end
            if (op_tag.identity) begin
                lane_a_re[l] = kind[1] ? 16'd16384 : 16'd0;
                lane_a_im[l] = 16'd0;
            end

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
                // P_ij = k'_i conj(k_hat_j), in the order of the state words
                lane_issue[l]     = 1'b1;
                lane_conjugate[l] = 1'b1;
                for (int k = 0; k < OFF_OPS; k++) begin
                    if (chain_off_index == 4'(k)) begin
                        lane_a_re[l] = kprime_re[OFF_OPS_TABLE[6 * (k * 4 + l) + 3 +: 3]];
                        lane_a_im[l] = kprime_im[OFF_OPS_TABLE[6 * (k * 4 + l) + 3 +: 3]];
                        lane_b_re[l] = khat_re[OFF_OPS_TABLE[6 * (k * 4 + l) +: 3]];
                        lane_b_im[l] = khat_im[OFF_OPS_TABLE[6 * (k * 4 + l) +: 3]];
                    end
                end
            end else if (word_op) begin
                lane_issue[l]      = 1'b1;
                lane_accumulate[l] = 1'b1;
            end else if (quadratic_op) begin
                lane_issue[l]     = 1'b1;
                lane_conjugate[l] = 1'b1;
                lane_a_re[l]      = scan_lane_a[32*l +: 16];
                lane_a_im[l]      = scan_lane_a[32*l+16 +: 16];
                lane_b_re[l]      = scan_lane_b[32*l +: 16];
                lane_b_im[l]      = scan_lane_b[32*l+16 +: 16];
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


    // The scan accumulates y in the bank of the context it holds. The bank seen by
    // the scan follows its context four cycles late, so that the last vector of a
    // gate is still read from the old bank after the next gate has been taken.
    logic [3:0] scan_view_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_view_delay <= '0;
        end else begin
            scan_view_delay <= {scan_view_delay[2:0], scan_buffer};
        end
    end

    assign scan_view = scan_view_delay[3];

    // Quadratic terms of the scan come back three cycles after the op
    logic [2:0] scan_term_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_term_delay <= 3'd0;
        end else begin
            scan_term_delay <= {scan_term_delay[1:0], quadratic_op};
        end
    end

    assign scan_terms_valid = scan_term_delay[2];

    // CHAIN CONTROL
    // A chain starts once its k is complete and its 13 lane cycles are free. The
    // update of a gate whose last-pulse state still waits for the scan, or is being
    // scanned, in the other context does not start, since its writes would land
    // under the scan.
    logic qx_last_op [2];
    logic scan_block;

    for (genvar c = 0; c < 2; c++) begin : g_last_op
        assign qx_last_op[c] = op_last && !op_tag.scan && (op_tag.bank == 1'(c));
    end

    assign scan_block = ctx_scan_hold[~chain_pointer] && ctx_chained[~chain_pointer]
                        && (ctx_gate[~chain_pointer] == ctx_gate[chain_pointer]);

    assign chain_start = ctx_k_ready[chain_pointer] && (!chain_active || (chain_time == 6'(T_END))) && !scan_block
                         && (chain_on_plan || (!chain_planned && !plan_request && ((lane_plan & CHAIN_LANES) == '0)));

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
    logic scan_release;
    logic buffer_release [2];

    for (genvar c = 0; c < 2; c++) begin : g_context
        logic allocate;

        assign allocate = take_first && (alloc_pointer == 1'(c));
        assign context_released[c] = (chain_active && (chain_context == 1'(c)) && (chain_time == 6'(T_FREE - 1))
                                      && !ctx_scan_hold[c]) || buffer_release[c];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                ctx_busy[c]      <= 1'b0;
                ctx_beats[c]     <= 3'd0;
                ctx_word[c]      <= 3'd0;
                ctx_countdown[c] <= 2'd0;
                ctx_k_ready[c]   <= 1'b0;
                ctx_chained[c]   <= 1'b0;
                ctx_scan_hold[c] <= 1'b0;
                exp_capture[c]   <= 2'd0;
            end else begin
                exp_capture[c] <= {exp_capture[c][0], exp_read_load && (word_context == 1'(c))};

                // first beat, or release
                if (allocate) begin
                    ctx_busy[c]      <= 1'b1;
                    ctx_beats[c]     <= 3'b001;
                    ctx_word[c]      <= 3'd0;
                    ctx_k_ready[c]   <= 1'b0;
                    ctx_chained[c]   <= 1'b0;
                    ctx_scan_hold[c] <= sample_last;
                end else begin
                    if (context_released[c]) begin
                        ctx_busy[c] <= 1'b0;
                    end
                    if (buffer_release[c]) begin
                        ctx_scan_hold[c] <= 1'b0;
                    end
                    if (take_beat && (sample_beat != 2'd0) && (fill_pointer == 1'(c))) begin
                        ctx_beats[c][sample_beat] <= 1'b1;
                    end
                end

                if (word_decide && !word_scan && (word_context == 1'(c))) begin
                    ctx_word[c] <= ctx_word[c] + 3'd1;
                end
                if (qx_last_op[c]) begin
                    ctx_countdown[c] <= 2'd2;
                end else if (ctx_countdown[c] != 2'd0) begin
                    ctx_countdown[c] <= ctx_countdown[c] - 2'd1;
                    if (ctx_countdown[c] == 2'd1) begin
                        ctx_k_ready[c] <= 1'b1;
                    end
                end
                if (chain_start && (chain_pointer == 1'(c))) begin
                    ctx_k_ready[c] <= 1'b0;
                    ctx_chained[c] <= 1'b1;
                end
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
        chain_first     <= ctx_first[chain_pointer];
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
        logic [25:0] ceiling;            // one bit above product for the round-up carry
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

    // POST: EXPONENT, ROUNDING AND WRITE-BACK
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
        post_first     <= chain_first;
    end

    // Old diagonal, from the word held since the cycle before the post starts
    logic [255:0] hold_post;
    logic [15:0]  bias_now;

    function automatic logic [15:0] old_diagonal(input int i);
        return hold_post[32 * (i % 4) + 16 * (i / 4) +: 16];
    endfunction

    assign bias_now = post_start ? bias : post_bias;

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

    // New diagonal with 13 fraction bits: (D + B) * 2^13 - floor(P_ii * 2^(sh+13)).
    // Slot s of the diagonal comes at post step s, so one adder a lane serves both.
    logic [31:0] diag_new [LANES];

    for (genvar l = 0; l < LANES; l++) begin : g_diag_new
        always_comb begin
            logic [15:0] old;
            old = old_diagonal(l);
            for (int s = 1; s < SLOTS; s++) begin
                if ((l + LANES * s < 8) && (post_step == 6'(s))) begin
                    old = old_diagonal(l + LANES * s);
                end
            end
            diag_new[l] = signed'({3'd0, old + bias_now, 13'd0}) - post_scaled_re[l];
        end
    end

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
                    value <= diag_new[l];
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
    logic [31:0]  off_round [LANES];
    logic [4:0]   post_off_index;
    logic         post_landing;
    logic [255:0] post_landed;
    logic [255:0] post_source;

    assign post_off_index = 5'(post_time - 6'(P_ROUND));

    // The first rounding op of words 1 to 3 takes its word from the read register in
    // the cycle it lands; a first-pulse update takes the identity instead. The second
    // op takes the word from the post's buffer.
    assign post_landing = post_round_op && post_off_index[0];
    assign post_landed  = post_first ? 256'd0 : state_read_data;
    assign post_source  = post_landing ? post_landed : hold_post;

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
            // slots 4 to 7 for ops 0, 2, 4 and 6, slots 0 to 3 for the others
            old = post_off_index[0] ? post_source[32 * l +: 32] : post_source[32 * (4 + l) +: 32];
            first_re  = widen_old(old[15:0], step);
            first_im  = widen_old(old[31:16], step);
            second_re = 34'(post_scaled_re[l]);
            second_im = 34'(post_scaled_im[l]);
            if (diag_phase) begin
                first_re  = 34'(signed'(diag_fixed[l]));
                first_im  = (l + LANES < 8) ? 34'(signed'(diag_fixed[(l + LANES) % 8])) : 34'sd0;
                second_re = diag_offset;
                second_im = diag_offset;
            end
        end

        assign round_re[l]  = round_value(first_re, second_re, step, diag_phase);
        assign round_im[l]  = round_value(first_im, second_im, step, diag_phase);
        assign off_round[l] = {round_im[l], round_re[l]};
    end

    // The diagonal comes from the lane rounders
    for (genvar i = 0; i < 8; i++) begin : g_diag_round
        assign diag_round[i] = (i < LANES) ? round_re[i % LANES] : round_im[i % LANES];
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


    // POST BUFFER
    // The word being rounded, rounded in place and written to the banks from here
    logic word0_load;

    assign word0_load = chain_active && (chain_time == 6'(T_POST - 1));

    for (genvar p = 0; p < 8; p++) begin : g_post_slot
        logic        load;
        logic        gated_clk;
        logic [31:0] next;

        always_comb begin
            if (p < 4) begin
                load = word0_load || diag_phase || (post_round_op && post_off_index[0]);
            end else begin
                load = word0_load || post_round_op;
            end

            if (word0_load) begin
                next = chain_first ? ((p < 4) ? {16'd16384, 16'd16384} : 32'd0) : state_read_data[32*p +: 32];
            end else if (diag_phase && (p < 4)) begin
                next = {diag_round[(p % 4) + 4], diag_round[p % 4]};
            end else if (p < 4) begin
                next = off_round[p];
            end else if (post_off_index[0]) begin
                next = post_landed[32*p +: 32];
            end else begin
                next = off_round[p % 4];
            end
        end

        clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        logic [31:0] value;

        always_ff @(posedge gated_clk) begin
            value <= next;
        end

        assign hold_post[32*p +: 32] = value;
    end

    // Write decision, once the last entry of a word has been rounded
    assign write_decide      = post_round_op && !post_off_index[0];
    assign write_decide_word = post_off_index[2:1];

    // WRITES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_write_valid <= 1'b0;
            exp_write_valid   <= 1'b0;
            post_busy         <= 1'b0;
            post_written      <= 4'd0;
        end else begin
            state_write_valid <= write_decide;
            exp_write_valid   <= write_decide && (write_decide_word == 2'd3);
            if (post_start) begin
                post_busy    <= 1'b1;
                post_written <= 4'd0;
            end else begin
                if (state_write_valid && (state_write_word == 2'd3)) begin
                    post_busy <= 1'b0;
                end
                if (write_decide) begin
                    post_written[write_decide_word] <= 1'b1;
                end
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
        exp_write_gate   <= post_gate;
        exp_write_value  <= 5'(signed'({1'b0, post_exponent}) + 6'(step));
    end

    assign state_write_data = hold_post;

    // FINAL STATE FOR THE SCAN
    logic       final_hold;
    logic [7:0] final_gate;
    logic       final_load;
    logic       final_clk;
    logic       scan_take;

    assign final_load = state_write_valid && (state_write_word == 2'd3) && post_last;
    assign scan_take  = final_valid && final_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_valid <= 1'b0;
        end else begin
            if (final_load) begin
                final_valid <= 1'b1;
            end else if (scan_take) begin
                final_valid <= 1'b0;
            end
        end
    end

    clock_gate u_final_gate (
        .clk         (clk),
        .enable      (final_load),
        .test_enable (scan_en),
        .gated_clk   (final_clk)
    );

    always_ff @(posedge final_clk) begin
        final_hold      <= post_context;
        final_gate      <= post_gate;
        final_gate_last <= post_gate_last;
        final_exponent  <= 5'(signed'({1'b0, post_exponent}) + 6'(step));
        final_d         <= post_d;
    end

    // SCAN SEQUENCE
    // Four words a vector, vectors 0 to 15. The scan's context is released once the
    // last column op of vector 15 is issued, after the gate's last read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_active <= 1'b0;
            scan_buffer <= 1'b0;
            scan_vector <= 4'd0;
            scan_word   <= 2'd0;
        end else begin
            if (scan_take) begin
                scan_active <= 1'b1;
                scan_buffer <= final_hold;
                scan_vector <= 4'd0;
                scan_word   <= 2'd0;
            end else if (word_decide && word_scan) begin
                scan_word <= scan_word + 2'd1;
                if (scan_word == 2'd3) begin
                    scan_vector <= scan_vector + 4'd1;
                    if (scan_vector == 4'd15) begin
                        scan_active <= 1'b0;
                    end
                end
            end
        end
    end

    logic scan_gate_clk;

    clock_gate u_scan_gate_gate (
        .clk         (clk),
        .enable      (scan_take),
        .test_enable (scan_en),
        .gated_clk   (scan_gate_clk)
    );

    always_ff @(posedge scan_gate_clk) begin
        scan_gate <= final_gate;
    end

    assign scan_release = op_last && op_tag.scan && op_tag.finish;

    for (genvar c = 0; c < 2; c++) begin : g_buffer_release
        assign buffer_release[c] = scan_release && (op_tag.bank == 1'(c));
    end

endmodule
