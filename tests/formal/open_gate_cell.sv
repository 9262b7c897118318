// The kit's scan clock gate held open: in the proofs every register takes every clock edge.
module gate_cell_open (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    assign GCLK = CLK;

endmodule
