// Reset synchronizer with asynchronous assertion and synchronous release.
module rst_sync (
  input  clk,
  input  rst_n,
  output rst_n_sync
);

  reg meta;
  reg sync;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  assign rst_n_sync = sync;

endmodule
