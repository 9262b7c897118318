// Capon powers of the 16 steering vectors on a gate's final state, formatted as binary32.
module steering_scan #(
    parameter int LANES = 4
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    // Final state from the engine
    input  logic                     final_valid,
    output logic                     final_ready,
    input  logic                     final_gate_last,
    input  logic [4:0]               final_exponent,
    input  logic [23:0]              final_d,

    // Lanes, scheduled by the engine
    output logic [511:0]             scan_elements,
    output logic [1:0]               scan_bank_loaded,
    output logic [7:0]               scan_bank_vector,
    output logic                     scan_credit,
    input  logic                     scan_quadratic_reserve,
    input  logic                     scan_column_done,
    input  logic                     scan_quadratic_issue,
    input  logic                     scan_quadratic_step,
    output logic [LANES*32-1:0]      scan_lane_a,
    output logic [LANES*32-1:0]      scan_lane_b,
    input  logic                     scan_terms_valid,
    input  logic [LANES*33-1:0]      scan_terms,
    input  logic [LANES*((8+LANES-1)/LANES)*72-1:0] scan_accumulators,

    // Reciprocal in the engine
    output logic                     scan_recip_valid,
    output logic [15:0]              scan_recip_mantissa,
    input  logic                     scan_recip_ready,
    input  logic                     scan_recip_done,
    input  logic [14:0]              scan_recip_value,

    // Steering table
    output logic                     steer_read_valid,
    output logic [5:0]               steer_read_address,
    input  logic [63:0]              steer_read_data,

    // Powers to the output stream
    output logic                     power_valid,
    input  logic                     power_ready,
    output logic [63:0]              power_data,
    output logic                     power_last,
    output logic                     scan_done
);

    localparam int SLOTS   = (8 + LANES - 1) / LANES;
    localparam int CREDITS = 4;

    logic scan_clk;                 // coarse-gated clock of every register of the unit

    // GATE SEQUENCE
    // The engine reads the gate's state and issues the column ops of each vector;
    // the scan counts the vectors by their last column op.
    logic        gate_active;
    logic [3:0]  y_vector;
    logic        gate_last;
    logic [4:0]  gate_exponent;
    logic [23:0] gate_d;
    logic        take_gate;

    assign final_ready = !gate_active;
    assign take_gate   = final_valid && final_ready;

    always_ff @(posedge scan_clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_active <= 1'b0;
            y_vector    <= 4'd0;
        end else begin
            if (take_gate) begin
                gate_active <= 1'b1;
                y_vector    <= 4'd0;
            end else if (scan_column_done) begin
                y_vector <= y_vector + 4'd1;
                if (y_vector == 4'd15) begin
                    gate_active <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge scan_clk) begin
        if (take_gate) begin
            gate_last     <= final_gate_last;
            gate_exponent <= final_exponent;
            gate_d        <= final_d;
        end
    end

    // STEERING ELEMENTS
    // Two banks of eight elements, bank = vector parity. A bank is refilled once
    // the quadratic ops of its previous vector have been issued.
    logic [31:0] element [2][8];
    logic        bank_loaded [2];
    logic        bank_fetching [2];
    logic [3:0]  bank_vector [2];
    logic [4:0]  fetch_count;       // vectors fetched for the current gate
    logic [1:0]  fetch_next;        // vectors fetched ahead for the next gate
    logic [1:0]  fetch_word;
    logic        fetch_active;
    logic [3:0]  fetch_vector;
    logic        fetch_start;
    logic        fetch_for_next;

    always_comb begin
        fetch_start    = 1'b0;
        fetch_for_next = 1'b0;
        fetch_vector   = 4'(fetch_count);
        if (!fetch_active) begin
            if ((gate_active || take_gate) && (fetch_count < 5'd16)) begin
                fetch_start = !bank_loaded[fetch_count[0]] && !bank_fetching[fetch_count[0]];
            end else if (gate_active && (fetch_count == 5'd16) && !gate_last && (fetch_next < 2'd2)) begin
                fetch_for_next = 1'b1;
                fetch_vector   = 4'(fetch_next);
                fetch_start    = !bank_loaded[fetch_next[0]] && !bank_fetching[fetch_next[0]];
            end
        end
    end

    logic [3:0] fetching_vector;
    logic            land_valid [3];
    logic [2:0][1:0] land_word;
    logic [2:0]      land_bank;

    always_ff @(posedge scan_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_active     <= 1'b0;
            fetch_word       <= 2'd0;
            fetch_count      <= 5'd0;
            fetch_next       <= 2'd0;
            steer_read_valid <= 1'b0;
        end else begin
            steer_read_valid <= fetch_start || fetch_active;
            if (fetch_start) begin
                fetch_active <= 1'b1;
                fetch_word   <= 2'd1;
            end else if (fetch_active) begin
                fetch_word <= fetch_word + 2'd1;
                if (fetch_word == 2'd3) begin
                    fetch_active <= 1'b0;
                end
            end
            if (take_gate) begin
                fetch_count <= 5'(fetch_next) + ((fetch_start && !fetch_for_next) ? 5'd1 : 5'd0);
                fetch_next  <= 2'd0;
            end else if (fetch_start) begin
                if (fetch_for_next) begin
                    fetch_next <= fetch_next + 2'd1;
                end else begin
                    fetch_count <= fetch_count + 5'd1;
                end
            end
        end
    end

    always_ff @(posedge scan_clk) begin
        if (fetch_start) begin
            fetching_vector    <= fetch_vector;
            steer_read_address <= {fetch_vector, 2'd0};
        end else if (fetch_active) begin
            steer_read_address <= {fetching_vector, fetch_word};
        end
    end

    // Landing three cycles after the address is presented
    always_ff @(posedge scan_clk or negedge rst_n) begin
        if (!rst_n) begin
            land_valid[0] <= 1'b0;
            land_valid[1] <= 1'b0;
            land_valid[2] <= 1'b0;
        end else begin
            land_valid[0] <= steer_read_valid;
            land_valid[1] <= land_valid[0];
            land_valid[2] <= land_valid[1];
        end
    end

    // Each stage loads with its valid, so that the stages hold still once the reads end
    always_ff @(posedge scan_clk) begin
        if (steer_read_valid) begin
            land_word[0] <= steer_read_address[1:0];
            land_bank[0] <= steer_read_address[2];
        end
        if (land_valid[0]) begin
            land_word[1] <= land_word[0];
            land_bank[1] <= land_bank[0];
        end
        if (land_valid[1]) begin
            land_word[2] <= land_word[1];
            land_bank[2] <= land_bank[1];
        end
    end

    for (genvar b = 0; b < 2; b++) begin : g_element_bank
        for (genvar j = 0; j < 8; j++) begin : g_element
            logic [31:0] value;

            always_ff @(posedge scan_clk) begin
                if (land_valid[2] && (land_bank[2] == 1'(b)) && (land_word[2] == 2'(j / 2))) begin
                    value <= steer_read_data[32 * (j % 2) +: 32];
                end
            end

            assign element[b][j] = value;
            assign scan_elements[256 * b + 32 * j +: 32] = value;
        end
    end

    // NORMALISE y
    // Three cycles after the last column op of a vector every row of y is final, and
    // the width of y is taken then. The next vector starts with the two ops of word 0
    // that reach only rows 0 to 3, so slot s is shifted and taken s cycles after the
    // width.
    logic [4:0]         column_done;      // last column op, delayed
    logic [15:0]        yhat_re [8];
    logic [15:0]        yhat_im [8];
    logic [4:0]         shift_y;
    logic [3:0]         norm_vector;
    logic               norm_bank;
    logic               norm_gate_last;
    logic [4:0]         norm_exponent;
    logic [23:0]        norm_d;

    always_ff @(posedge scan_clk or negedge rst_n) begin
        if (!rst_n) begin
            column_done <= '0;
        end else begin
            column_done <= {column_done[3:0], scan_column_done};
        end
    end

    function automatic logic [71:0] accumulator(input int l, input int s);
        return scan_accumulators[(l * SLOTS + s) * 72 +: 72];
    endfunction

    logic [4:0] shift_now;

    always_comb begin
        logic [35:0] folded;
        logic [71:0] value;
        folded = 36'd0;
        for (int l = 0; l < LANES; l++) begin
            for (int s = 0; s < SLOTS; s++) begin
                if (l + LANES * s < 8) begin
                    value  = accumulator(l, s);
                    folded = folded | (value[35:0] ^ {36{value[35]}}) | (value[71:36] ^ {36{value[71]}});
                end
            end
        end
        shift_now = 5'd0;
        for (int b = 15; b < 35; b++) begin
            if (folded[b]) begin
                shift_now = 5'(b - 14);
            end
        end
    end

    always_ff @(posedge scan_clk) begin
        if (column_done[2]) begin
            shift_y <= shift_now;
        end
    end

    logic [15:0] yhat_lane_re [LANES];
    logic [15:0] yhat_lane_im [LANES];

    for (genvar l = 0; l < LANES; l++) begin : g_normalise
        always_comb begin
            logic [71:0]        value;
            logic [4:0]         shift;
            value = accumulator(l, 0);
            for (int s = 1; s < SLOTS; s++) begin
                if ((l + LANES * s < 8) && column_done[2 + s]) begin
                    value = accumulator(l, s);
                end
            end
            shift = column_done[2] ? shift_now : shift_y;
            yhat_lane_re[l] = 16'(signed'(value[35:0]) >>> shift);
            yhat_lane_im[l] = 16'(signed'(value[71:36]) >>> shift);
        end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_yhat
        logic load;
        logic gated_clk;

        assign load = column_done[2 + s];

        // The fine gate takes the free-running clock, so its registers sit one gate level
        // deep. Its enable implies the coarse enable (fine_within_coarse), so no load moves.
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
                    value_re <= yhat_lane_re[l];
                    value_im <= yhat_lane_im[l];
                end

                assign yhat_re[l + LANES * s] = value_re;
                assign yhat_im[l + LANES * s] = value_im;
            end
        end
    end

    // A new gate may be taken before the vector is normalised, so its context is kept here
    always_ff @(posedge scan_clk) begin
        if (scan_column_done) begin
            norm_vector    <= y_vector;
            norm_bank      <= y_vector[0];
            norm_gate_last <= gate_last;
            norm_exponent  <= gate_exponent;
            norm_d         <= gate_d;
        end
    end

    // QUADRATIC OPS AND CREDITS
    // The engine reserves a vector's two quadratic ops with its last column word,
    // and only while a credit is free, so that the power FIFO never overflows.
    logic [2:0] reserved;
    logic [2:0] in_flight;
    logic [2:0] fifo_count;
    logic       fifo_push;

    assign scan_credit = (reserved + in_flight + fifo_count) < 3'(CREDITS);

    always_comb begin
        scan_lane_a = '0;
        scan_lane_b = '0;
        for (int l = 0; l < LANES; l++) begin
            for (int s = 0; s < SLOTS; s++) begin
                if ((l + LANES * s < 8) && (scan_quadratic_step == 1'(s))) begin
                    scan_lane_a[32*l +: 32] = {yhat_im[l + LANES * s], yhat_re[l + LANES * s]};
                    scan_lane_b[32*l +: 32] = norm_bank ? element[1][l + LANES * s] : element[0][l + LANES * s];
                end
            end
        end
    end

    // Bank flags
    for (genvar b = 0; b < 2; b++) begin : g_bank_flags
        always_ff @(posedge scan_clk or negedge rst_n) begin
            if (!rst_n) begin
                bank_loaded[b]   <= 1'b0;
                bank_fetching[b] <= 1'b0;
                bank_vector[b]   <= 4'd0;
            end else begin
                if (fetch_start && (fetch_vector[0] == 1'(b))) begin
                    bank_fetching[b] <= 1'b1;
                    bank_vector[b]   <= fetch_vector;
                end else if (land_valid[2] && (land_bank[2] == 1'(b)) && (land_word[2] == 2'd3)) begin
                    bank_fetching[b] <= 1'b0;
                    bank_loaded[b]   <= 1'b1;
                end
                if (scan_quadratic_issue && scan_quadratic_step && (norm_bank == 1'(b))) begin
                    bank_loaded[b] <= 1'b0;
                end
            end
        end
    end

    assign scan_bank_loaded = {bank_loaded[1], bank_loaded[0]};
    assign scan_bank_vector = {bank_vector[1], bank_vector[0]};

    // Vector metadata for the quadratic form
    logic [3:0]  form_vector;
    logic [4:0]  form_shift;
    logic        form_gate_last;
    logic [4:0]  form_exponent;
    logic [23:0] form_d;
    logic [1:0]  terms_seen;
    logic signed [37:0] form_sum;
    logic        form_valid;
    logic        quadratic_open;    // the vector's quadratic ops are still to issue

    always_ff @(posedge scan_clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved       <= 3'd0;
            in_flight      <= 3'd0;
            terms_seen     <= 2'd0;
            form_valid     <= 1'b0;
            quadratic_open <= 1'b0;
        end else begin
            reserved  <= reserved + (scan_quadratic_reserve ? 3'd1 : 3'd0)
                                  - ((scan_quadratic_issue && !scan_quadratic_step) ? 3'd1 : 3'd0);
            in_flight <= in_flight + ((scan_quadratic_issue && !scan_quadratic_step) ? 3'd1 : 3'd0)
                                   - (fifo_push ? 3'd1 : 3'd0);
            if (scan_column_done) begin
                quadratic_open <= 1'b1;
            end else if (scan_quadratic_issue && scan_quadratic_step) begin
                quadratic_open <= 1'b0;
            end

            form_valid <= 1'b0;
            if (scan_terms_valid) begin
                if (terms_seen == 2'(SLOTS - 1)) begin
                    terms_seen <= 2'd0;
                    form_valid <= 1'b1;
                end else begin
                    terms_seen <= terms_seen + 2'd1;
                end
            end
        end
    end

    // The engine plans a vector's quadratic ops before the next vector's last column op
    always_ff @(posedge clk) begin
        if (rst_n && scan_column_done) begin
            assert (!quadratic_open);
        end
        if (rst_n && scan_quadratic_issue) begin
            assert (quadratic_open && (column_done[3:0] == 4'd0));
        end
    end

    always_ff @(posedge scan_clk) begin
        if (scan_quadratic_issue && !scan_quadratic_step) begin
            form_vector    <= norm_vector;
            form_shift     <= shift_y;
            form_gate_last <= norm_gate_last;
            form_exponent  <= norm_exponent;
            form_d         <= norm_d;
        end
        if (scan_terms_valid) begin
            logic signed [37:0] total;
            total = (terms_seen == 2'd0) ? 38'sd0 : form_sum;
            for (int l = 0; l < LANES; l++) begin
                total = total + 38'(signed'(scan_terms[33*l +: 33]));
            end
            form_sum <= total;
        end
    end

    // RECIPROCAL OF q
    logic        recip_wait;
    logic signed [7:0] q_exponent;
    logic [3:0]  recip_vector;
    logic [4:0]  recip_shift;
    logic        recip_gate_last;
    logic [4:0]  recip_exponent;
    logic [23:0] recip_d;

    always_ff @(posedge scan_clk or negedge rst_n) begin
        if (!rst_n) begin
            recip_wait <= 1'b0;
        end else begin
            if (form_valid) begin
                recip_wait <= 1'b1;
            end else if (scan_recip_valid && scan_recip_ready) begin
                recip_wait <= 1'b0;
            end
        end
    end

    assign scan_recip_valid = recip_wait;

    // q floored at 1 and normalised to 16 bits by truncation
    always_ff @(posedge scan_clk) begin
        if (form_valid) begin
            logic [37:0] q;
            logic [5:0]  width;
            q = (form_sum < 38'sd1) ? 38'd1 : 38'(form_sum);
            width = 6'd0;
            for (int b = 0; b < 38; b++) begin
                if (q[b]) begin
                    width = 6'(b + 1);
                end
            end
            q_exponent <= 8'(width) - 8'sd16;
            if (width >= 6'd16) begin
                scan_recip_mantissa <= 16'(q >> (width - 6'd16));
            end else begin
                scan_recip_mantissa <= 16'(q << (6'd16 - width));
            end
            recip_vector    <= form_vector;
            recip_shift     <= form_shift;
            recip_gate_last <= form_gate_last;
            recip_exponent  <= form_exponent;
            recip_d         <= form_d;
        end
    end

    // POWER FORMAT
    logic        product_valid;
    logic [30:0] product;             // m * r, 2^29 .. 2^31-1
    logic [3:0]  product_vector;
    logic        product_gate_last;
    logic signed [9:0] product_exponent;

    always_ff @(posedge scan_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= scan_recip_done;
        end
    end

    always_ff @(posedge scan_clk) begin
        if (scan_recip_done) begin
            product           <= 31'(recip_d[15:0] * {1'b0, scan_recip_value});
            product_vector    <= recip_vector;
            product_gate_last <= recip_gate_last;
            // w_p + 11 + E + e - E_q - sy, with w_p added below
            product_exponent  <= 10'sd11 + 10'(signed'(recip_d[23:16])) + 10'(recip_exponent)
                                 - 10'(q_exponent) - 10'(recip_shift);
        end
    end

    logic [31:0] power_word;

    always_comb begin
        logic signed [9:0] exponent;
        logic [15:0]       fraction;
        if (product[30]) begin
            exponent = product_exponent + 10'sd31;
            fraction = product[29:14];
        end else begin
            exponent = product_exponent + 10'sd30;
            fraction = product[28:13];
        end
        power_word = {1'b0, 8'(exponent + 10'sd127), fraction, 7'd0};
    end

    // POWER FIFO
    logic [31:0] fifo_word [CREDITS];
    logic        fifo_last [CREDITS];
    logic [1:0]  fifo_head;
    logic [1:0]  fifo_tail;
    logic        fifo_pop;

    assign fifo_push   = product_valid;
    assign power_valid = (fifo_count >= 3'd2);
    assign fifo_pop    = power_valid && power_ready;

    always_comb begin
        power_data = 64'd0;
        power_last = 1'b0;
        for (int n = 0; n < CREDITS; n++) begin
            if (fifo_head == 2'(n)) begin
                power_data = {fifo_word[(n + 1) % CREDITS], fifo_word[n]};
                power_last = fifo_last[(n + 1) % CREDITS];
            end
        end
    end

    always_ff @(posedge scan_clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_head  <= 2'd0;
            fifo_tail  <= 2'd0;
            fifo_count <= 3'd0;
            scan_done  <= 1'b0;
        end else begin
            if (fifo_push) begin
                fifo_tail <= fifo_tail + 2'd1;
            end
            if (fifo_pop) begin
                fifo_head <= fifo_head + 2'd2;
            end
            fifo_count <= fifo_count + (fifo_push ? 3'd1 : 3'd0) - (fifo_pop ? 3'd2 : 3'd0);
            scan_done  <= fifo_pop && power_last;
        end
    end

    for (genvar n = 0; n < CREDITS; n++) begin : g_fifo_entry
        logic [31:0] word;
        logic        last;

        always_ff @(posedge scan_clk) begin
            if (fifo_push && (fifo_tail == 2'(n))) begin
                word <= power_word;
                last <= product_gate_last && (product_vector == 4'd15);
            end
        end

        assign fifo_word[n] = word;
        assign fifo_last[n] = last;
    end

    // COARSE CLOCK GATE
    // Scan work outlives the dwell's last pulse, so the gate follows the unit's own state: a
    // gate offered or in its scan, a steering vector loaded or on its way, and each step of a
    // vector's quadratic form, reciprocal and power up to the output buffer, with the
    // engine's scan events as they arrive. The engine reserves quadratic ops only for a
    // loaded vector, so a loaded bank covers the reservations. The synchronised reset holds
    // the gate open, so that a reset clears the unit as it would without the gate.
    logic scan_clock_enable;

    assign scan_clock_enable = !rst_n
                               || final_valid
                               || gate_active
                               || fetch_active
                               || steer_read_valid
                               || land_valid[0]
                               || land_valid[1]
                               || land_valid[2]
                               || bank_loaded[0]
                               || bank_loaded[1]
                               || scan_column_done
                               || (column_done != 5'd0)
                               || scan_quadratic_issue
                               || scan_terms_valid
                               || form_valid
                               || recip_wait
                               || scan_recip_done
                               || product_valid
                               || power_valid
                               || scan_done;

    clock_gate u_coarse_gate (
        .clk         (clk),
        .enable      (scan_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (scan_clk)
    );

    // Cover property
    // Every load and fine-gate enable of the unit implies the coarse enable. The formal proof
    // also shows, with the gate open, that no register changes in a cycle it closes.
    logic coarse_loads;

    assign coarse_loads = take_gate
                          || fetch_start
                          || fetch_active
                          || steer_read_valid
                          || land_valid[0]
                          || land_valid[1]
                          || land_valid[2]
                          || scan_column_done
                          || (column_done != 5'd0)
                          || scan_quadratic_reserve
                          || scan_quadratic_issue
                          || scan_terms_valid
                          || form_valid
                          || (recip_wait && scan_recip_ready)
                          || scan_recip_done
                          || fifo_push
                          || fifo_pop
                          || scan_done;

    always_ff @(posedge clk) begin
        if (rst_n && coarse_loads) begin
            coarse_covers: assert (scan_clock_enable);
        end
        if (rst_n && (column_done[SLOTS+1:2] != '0)) begin
            fine_within_coarse: assert (scan_clock_enable);
        end
    end

endmodule
