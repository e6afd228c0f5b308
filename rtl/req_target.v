// Target side of the four-phase request crossing from the APB clock.
module req_target (
  input             clk,
  input             rst,
  input             req,          // request level from the pclk domain
  output            start,        // one-cycle pulse: the owner takes the access
  input             done,         // the owner has finished the access
  input      [31:0] done_rdata,
  input             done_err,
  output reg        ack,
  output reg [31:0] ack_rdata,
  output reg        ack_err
);

  wire       req_sync;
  reg  [4:0] settle;
  reg        armed;
  reg        busy;

  // REQUEST SYNCHRONIZER
  sync_2ff u_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // After a reset the target waits for the request to go low once, so that a request pending
  // across the reset is never taken.
  always @(posedge clk) begin
    if (rst)
      armed <= 1'b0;
    else if (!req_sync)
      armed <= 1'b1;
  end

  // The APB side learns of the end of a reset up to about 100 ns late, and until then it may
  // abandon a request that it raised during the reset. Requests wait 32 cycles after the reset,
  // so that an access answered with an error was never carried out.
  always @(posedge clk) begin
    if (rst)
      settle <= 5'd31;
    else if (settle != 5'd0)
      settle <= settle - 5'd1;
  end

  assign start = armed & req_sync & ~busy & ~ack & (settle == 5'd0);

  // ACCESS IN PROGRESS
  always @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (done)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
  end

  // ACKNOWLEDGE
  // An access whose request was dropped by an APB reset still finishes, but without an
  // acknowledge. The APB side needs at least six pclk cycles to raise a new request, longer
  // than any access takes, so the next request never meets the old access.
  always @(posedge clk) begin
    if (rst)
      ack <= 1'b0;
    else if (done && req_sync)
      ack <= 1'b1;
    else if (!req_sync)
      ack <= 1'b0;
  end

  // Response held while the acknowledge is high
  always @(posedge clk) begin
    if (done) begin
      ack_rdata <= done_rdata;
      ack_err <= done_err;
    end
  end

endmodule
