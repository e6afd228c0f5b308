// Clock gate around the library's latch-based gating cell.
module clk_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gclk
);

  sg13g2_slgcp_1 u_icg (
    .GCLK (gclk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_enable)
  );

endmodule
