// Data-lost notice, the clk_smp side: a four-phase request into pclk for IRQ_STATUS bit 2.
// Added in release 1.3.1 (metal revision 1) and built from spare cells, so its registers take
// the domain's reset on their reset pins: rst is the synchronized clk_smp reset, which rises and
// falls with a clk_smp edge, so they leave reset in the same cycle as the rest of the domain.
module lost_notify (
  input            clk,
  input            rst,
  input      [3:0] lost,            // each channel's drops in this cycle
  input            ack,             // pclk side's synchronized request, asynchronous here
  output reg       req
);

  reg  [3:0] lost_q;                // each channel's drops, registered beside the channel
  reg  ack_meta;
  reg  ack_sync;
  reg  pending;                     // a drop that is not yet in a request
  wire any;

  // A drop raises the request when no handshake is in flight, and waits in pending otherwise.
  // The request falls when its acknowledge arrives, and a pending drop raises it again once the
  // acknowledge has fallen, so that each drop is followed by a rising request.
  // The channels lie up to 2.3 mm from the request, so their drops are registered first.
  assign any = (|lost_q) | pending;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      lost_q <= 4'd0;
      ack_meta <= 1'b0;
      ack_sync <= 1'b0;
      req <= 1'b0;
      pending <= 1'b0;
    end else begin
      lost_q <= lost;
      ack_meta <= ack;
      ack_sync <= ack_meta;
      req <= ~ack_sync & (req | any);
      pending <= any & (req | ack_sync);
    end
  end

endmodule
