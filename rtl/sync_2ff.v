// Two-flop synchronizer for a single-bit level.
module sync_2ff (
  input  clk,
  input  d,
  output q
);

  reg meta;
  reg sync;

  always @(posedge clk) begin
    meta <= d;
    sync <= meta;
  end

  assign q = sync;

endmodule
