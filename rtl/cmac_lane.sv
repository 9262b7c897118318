// Complex 16 x 16 multiply-accumulate lane with two accumulator banks.
module cmac_lane #(
    parameter int SLOTS = 2
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,

    input  logic                      issue_valid,
    input  logic signed [15:0]        a_re,
    input  logic signed [15:0]        a_im,
    input  logic signed [15:0]        b_re,
    input  logic signed [15:0]        b_im,
    input  logic                      conjugate,      // multiply by conj(b)
    input  logic                      accumulate,     // add the product into a bank
    input  logic                      first,          // start the accumulator with this product
    input  logic                      bank,
    input  logic [1:0]                slot,

    output logic                      result_valid,
    output logic signed [32:0]        result_re,
    output logic signed [32:0]        result_im,
    output logic [2*SLOTS*72-1:0]     accumulators    // {im[35:0], re[35:0]} by bank, then slot
);

    // STAGE 1: PRODUCTS
    // Three real products: re = b_re (a_re + a_im) - a_im (b_re + b_im),
    // im = b_re (a_re + a_im) + a_re (b_im - b_re), with b_im negated for conj(b).
    logic               stage1_valid;
    logic               stage1_accumulate;
    logic               stage1_first;
    logic               stage1_bank;
    logic [1:0]         stage1_slot;
    logic signed [32:0] product_common;
    logic signed [33:0] product_re;
    logic signed [33:0] product_im;

    logic signed [16:0] a_sum;
    logic signed [16:0] b_imag;
    logic signed [17:0] b_sum;
    logic signed [17:0] b_difference;

    assign a_sum        = 17'(a_re) + 17'(a_im);
    assign b_imag       = conjugate ? -17'(b_im) : 17'(b_im);
    assign b_sum        = 18'(b_re) + 18'(b_imag);
    assign b_difference = 18'(b_imag) - 18'(b_re);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= issue_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage1_accumulate <= accumulate & issue_valid;
        stage1_first      <= first;
        stage1_bank       <= bank;
        stage1_slot       <= slot;
        product_common    <= b_re * a_sum;
        product_re        <= a_im * b_sum;
        product_im        <= a_re * b_difference;
    end

    // STAGE 2: SUM AND ACCUMULATE
    logic signed [32:0] sum_re;
    logic signed [32:0] sum_im;

    assign sum_re = 33'(34'(product_common) - product_re);
    assign sum_im = 33'(34'(product_common) + product_im);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= stage1_valid;
        end
    end

    always_ff @(posedge clk) begin
        result_re <= sum_re;
        result_im <= sum_im;
    end

    // ACCUMULATOR BANKS
    // One adder serves all banks: the addressed accumulator is selected, summed
    // and written back through its own clock gate.
    logic signed [35:0] acc_re [2][SLOTS];
    logic signed [35:0] acc_im [2][SLOTS];
    logic signed [35:0] selected_re;
    logic signed [35:0] selected_im;
    logic signed [35:0] next_re;
    logic signed [35:0] next_im;

    always_comb begin
        selected_re = acc_re[stage1_bank][0];
        selected_im = acc_im[stage1_bank][0];
        for (int s = 1; s < SLOTS; s++) begin
            if (stage1_slot == 2'(s)) begin
                selected_re = acc_re[stage1_bank][s];
                selected_im = acc_im[stage1_bank][s];
            end
        end
        if (stage1_first) begin
            selected_re = 36'sd0;
            selected_im = 36'sd0;
        end
        next_re = selected_re + 36'(sum_re);
        next_im = selected_im + 36'(sum_im);
    end

    for (genvar b = 0; b < 2; b++) begin : g_bank
        for (genvar s = 0; s < SLOTS; s++) begin : g_slot
            logic load;
            logic gated_clk;

            assign load = stage1_accumulate && (stage1_bank == 1'(b)) && (stage1_slot == 2'(s));

            clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            logic signed [35:0] value_re;
            logic signed [35:0] value_im;

            always_ff @(posedge gated_clk) begin
                value_re <= next_re;
                value_im <= next_im;
            end

            assign acc_re[b][s] = value_re;
            assign acc_im[b][s] = value_im;
            assign accumulators[(b*SLOTS+s)*72 +: 72] = {value_im, value_re};
        end
    end

endmodule
