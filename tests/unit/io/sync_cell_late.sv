// Testbench model of the synchroniser whose first stage sometimes resolves to the old value.
module sync_cell (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic stage1;
    logic stage2;
    logic late;

    // A changing input is caught one cycle late at random, as after a metastable first stage,
    // but never twice in a row.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
            late   <= 1'b0;
        end else begin
            late <= 1'b0;
            if (d != stage1 && !late && $urandom_range(1) == 0) begin
                late <= 1'b1;
            end else begin
                stage1 <= d;
            end
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
