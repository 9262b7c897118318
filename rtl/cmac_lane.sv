// Complex 16 x 16 multiply-accumulate lane with two update banks and one scan bank.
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
    input  logic [1:0]                bank,           // 0, 1 update banks, 2 scan bank
    input  logic [1:0]                slot,

    output logic                      result_valid,
    output logic signed [32:0]        result_re,
    output logic signed [32:0]        result_im,
    output logic [3*SLOTS*72-1:0]     accumulators    // {im[35:0], re[35:0]} by bank, then slot
);

    // STAGE 1: PRODUCTS
    logic               stage1_valid;
    logic               stage1_conjugate;
    logic               stage1_accumulate;
    logic               stage1_first;
    logic [1:0]         stage1_bank;
    logic [1:0]         stage1_slot;
    logic signed [31:0] product_rr;
    logic signed [31:0] product_ii;
    logic signed [31:0] product_ri;
    logic signed [31:0] product_ir;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= issue_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage1_conjugate  <= conjugate;
        stage1_accumulate <= accumulate & issue_valid;
        stage1_first      <= first;
        stage1_bank       <= bank;
        stage1_slot       <= slot;
        product_rr        <= a_re * b_re;
        product_ii        <= a_im * b_im;
        product_ri        <= a_re * b_im;
        product_ir        <= a_im * b_re;
    end

    // STAGE 2: SUM AND ACCUMULATE
    logic signed [32:0] sum_re;
    logic signed [32:0] sum_im;

    always_comb begin
        if (stage1_conjugate) begin
            sum_re = 33'(product_rr) + 33'(product_ii);
            sum_im = 33'(product_ir) - 33'(product_ri);
        end else begin
            sum_re = 33'(product_rr) - 33'(product_ii);
            sum_im = 33'(product_ri) + 33'(product_ir);
        end
    end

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
    logic signed [35:0] acc_re [3][SLOTS];
    logic signed [35:0] acc_im [3][SLOTS];
    logic signed [35:0] selected_re;
    logic signed [35:0] selected_im;
    logic signed [35:0] next_re;
    logic signed [35:0] next_im;

    always_comb begin
        selected_re = 36'sd0;
        selected_im = 36'sd0;
        for (int b = 0; b < 3; b++) begin
            for (int s = 0; s < SLOTS; s++) begin
                if ((stage1_bank == 2'(b)) && (stage1_slot == 2'(s))) begin
                    selected_re = acc_re[b][s];
                    selected_im = acc_im[b][s];
                end
            end
        end
        if (stage1_first) begin
            selected_re = 36'sd0;
            selected_im = 36'sd0;
        end
        next_re = selected_re + 36'(sum_re);
        next_im = selected_im + 36'(sum_im);
    end

    for (genvar b = 0; b < 3; b++) begin : g_bank
        for (genvar s = 0; s < SLOTS; s++) begin : g_slot
            logic load;
            logic gated_clk;

            assign load = stage1_accumulate && (stage1_bank == 2'(b)) && (stage1_slot == 2'(s));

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
