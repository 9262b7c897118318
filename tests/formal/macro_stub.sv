// State macro wrapper as a black box: the bank proof needs none of its contents.
(* blackbox *)
module sram_512x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);
endmodule
