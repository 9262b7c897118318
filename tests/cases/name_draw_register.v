module capon_bf(clk_core, scan_in, scan_out);
  input clk_core;
  input scan_in;
  output scan_out;
  wire _000001_;
  sg13g2_buf_2 _000002_ (
    .A(scan_in),
    .X(_000001_)
  );
  sg13g2_dfrbpq_1 _000003_ (
    .CLK(clk_core),
    .D(_000001_),
    .Q(scan_out),
    .RESET_B(1'b1)
  );
endmodule
