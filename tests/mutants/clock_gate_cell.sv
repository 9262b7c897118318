// Port list of the kit's clock gate cell, read as a black box by the mutant proofs.
(* blackbox *)
module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);
endmodule
