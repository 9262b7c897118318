// The steering scan with free inputs, reset at the start, for the proof of its coarse gate.
module scan_inputs #(
    parameter int LANES = 4
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     final_valid,
    input  logic                     final_gate_last,
    input  logic [4:0]               final_exponent,
    input  logic [23:0]              final_d,
    input  logic                     scan_quadratic_reserve,
    input  logic                     scan_column_done,
    input  logic                     scan_quadratic_issue,
    input  logic                     scan_quadratic_step,
    input  logic                     scan_terms_valid,
    input  logic [LANES*33-1:0]      scan_terms,
    input  logic [LANES*((8+LANES-1)/LANES)*72-1:0] scan_accumulators,
    input  logic                     scan_recip_ready,
    input  logic                     scan_recip_done,
    input  logic [14:0]              scan_recip_value,
    input  logic [63:0]              steer_read_data,
    input  logic                     power_ready
);

    logic [1:0] scan_bank_loaded;

    // RESET AT THE START
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // The engine reserves quadratic ops only for a loaded vector, which the engine task
    // proves on the engine for every state it can hold (reserve_loaded).
    always_comb begin
        if (rst_n && scan_quadratic_reserve) begin
            assume (scan_bank_loaded != 2'd0);
        end
    end

    steering_scan #(
        .LANES (LANES)
    ) u_scan (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .scan_en                (1'b0),
        .final_valid            (final_valid),
        .final_ready            (),
        .final_gate_last        (final_gate_last),
        .final_exponent         (final_exponent),
        .final_d                (final_d),
        .scan_elements          (),
        .scan_bank_loaded       (scan_bank_loaded),
        .scan_bank_vector       (),
        .scan_credit            (),
        .scan_quadratic_reserve (scan_quadratic_reserve),
        .scan_column_done       (scan_column_done),
        .scan_quadratic_issue   (scan_quadratic_issue),
        .scan_quadratic_step    (scan_quadratic_step),
        .scan_lane_a            (),
        .scan_lane_b            (),
        .scan_terms_valid       (scan_terms_valid),
        .scan_terms             (scan_terms),
        .scan_accumulators      (scan_accumulators),
        .scan_recip_valid       (),
        .scan_recip_mantissa    (),
        .scan_recip_ready       (scan_recip_ready),
        .scan_recip_done        (scan_recip_done),
        .scan_recip_value       (scan_recip_value),
        .steer_read_valid       (),
        .steer_read_address     (),
        .steer_read_data        (steer_read_data),
        .power_valid            (),
        .power_ready            (power_ready),
        .power_data             (),
        .power_last             (),
        .scan_done              ()
    );

endmodule

// Every register of the scan on the coarse clock alone
bind steering_scan hold_check #(
    .WIDTH (975)
) u_hold_check (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (scan_clock_enable),
    .state  ({
        gate_active, y_vector, gate_last, gate_exponent, gate_d,
        fetch_active, fetch_word, fetch_count, fetch_next, steer_read_valid,
        fetching_vector, steer_read_address,
        land_valid[0], land_valid[1], land_valid[2], land_word, land_bank,
        scan_elements,
        column_done, shift_y, norm_vector, norm_bank, norm_gate_last, norm_exponent, norm_d,
        bank_loaded[0], bank_loaded[1], bank_fetching[0], bank_fetching[1],
        bank_vector[0], bank_vector[1],
        reserved, in_flight, terms_seen, form_valid, quadratic_open,
        form_vector, form_shift, form_gate_last, form_exponent, form_d, form_sum,
        recip_wait, q_exponent, scan_recip_mantissa,
        recip_vector, recip_shift, recip_gate_last, recip_exponent, recip_d,
        product_valid, product, product_vector, product_gate_last, product_exponent,
        fifo_head, fifo_tail, fifo_count, scan_done,
        fifo_word[0], fifo_word[1], fifo_word[2], fifo_word[3],
        fifo_last[0], fifo_last[1], fifo_last[2], fifo_last[3]
    })
);
