// Netlist fragment that instantiates the withdrawn 1024x64 shape, which the kit check must refuse.
module withdrawn_macro (clk, address, read_data);
  input clk;
  input [9:0] address;
  output [63:0] read_data;
  wire high;
  wire low;

  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_tielo tie_low (.L_LO(low));
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (.A_CLK(clk), .A_MEN(high), .A_WEN(low), .A_REN(high),
    .A_ADDR(address), .A_DLY(high), .A_DOUT(read_data));
endmodule
