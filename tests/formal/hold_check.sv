// Registers behind a coarse gate keep their values in a cycle after the gate was closed.
module hold_check #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             enable,
    input  logic [WIDTH-1:0] state
);

    always_ff @(posedge clk) begin
        if (rst_n && !$past(enable)) begin
            coarse_holds: assert (state === $past(state));
        end
    end

endmodule
