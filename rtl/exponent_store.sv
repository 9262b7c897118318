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

    logic [4:0] rows [GATES];

    // ROWS
    for (genvar g = 0; g < GATES; g++) begin : g_row
        logic       row_clk;
        logic [4:0] row;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (write_valid && (write_gate == 8'(g))),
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
