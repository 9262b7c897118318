// Block exponents of the 256 gates in flip-flops, one gated row per gate.
module exponent_store (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,

    input  logic [7:0] read_gate,
    output logic [4:0] read_value,       // valid the cycle after the read

    input  logic       write_valid,
    input  logic [7:0] write_gate,
    input  logic [4:0] write_value
);

    localparam int GATES = 256;

    logic [4:0]       rows [GATES];
    logic [GATES-1:0] row_enable;

    // COARSE CLOCK GATE
    // About one write in 32 cycles, so the 256 row gates take the clock only through this
    // one. The synchronised reset holds it open, as at the other coarse gates, although the
    // rows clear without a clock.
    logic rows_clk;
    logic rows_clock_enable;

    assign rows_clock_enable = !rst_n || write_valid;

    clock_gate u_coarse_gate (
        .clk         (clk),
        .enable      (rows_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (rows_clk)
    );

    // Every row gate opens only inside the coarse gate
    always_ff @(posedge clk) begin
        if (rst_n && (row_enable != '0)) begin
            fine_within_coarse: assert (rows_clock_enable);
        end
    end

    // ROWS
    for (genvar g = 0; g < GATES; g++) begin : g_row
        logic       row_clk;
        logic [4:0] row;

        assign row_enable[g] = write_valid && (write_gate == 8'(g));

        clock_gate u_gate (
            .clk         (rows_clk),
            .enable      (row_enable[g]),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        always_ff @(posedge row_clk or negedge rst_n) begin
            if (!rst_n) begin
                row <= 5'd0;
            end else begin
                row <= write_value;
            end
        end

        assign rows[g] = row;
    end

    // READ REGISTER
    // A read of the row being written in the same cycle returns the old value.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_value <= 5'd0;
        end else begin
            read_value <= rows[read_gate];
        end
    end

endmodule
