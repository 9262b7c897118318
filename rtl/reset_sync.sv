// Reset synchroniser: asserts at once, releases on the second clock edge.
module reset_sync (
    input  logic clk,
    input  logic rst_n,        // raw asynchronous reset pin
    input  logic scan_mode,    // tester drives the reset pin directly
    output logic rst_sync_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan bypass so that the tester controls every asynchronous reset
    assign rst_sync_n = scan_mode ? rst_n : stage2;

endmodule
