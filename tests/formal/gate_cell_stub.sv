// Kit clock gate cell as a black box, so that the proofs can choose its model.
(* blackbox *)
module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);
endmodule
