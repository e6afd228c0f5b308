// Shot trigger input, shared hop position and shared registers of the sample clock domain.
module smp_regs (
  input             clk,
  input             rst,
  input             shot_trig,

  // TRIGGER TO THE FRONTS
  output reg        trig_event,
  output reg [4:0]  trig_hop,

  // REQUEST CROSSING
  input             req,
  input      [7:2]  req_addr,
  input      [8:0]  req_wdata,
  input      [1:0]  req_strb,
  input             req_write,
  output            ack,
  output     [31:0] ack_rdata,
  output            ack_err,

  // BIST CONTROLLER
  output reg        bist_start,       // start from BIST_CTRL
  output reg [1:0]  bist_channel,
  input             bist_answer,      // verdict on bist_start, in its cycle or two later
  input             bist_refused,     // with bist_answer
  input      [11:0] bist_status,

  input      [11:0] ch_state          // owner states of the four channels
);

  localparam [5:0] HOP_POS     = 6'h00;
  localparam [5:0] BIST_CTRL   = 6'h01;
  localparam [5:0] BIST_STATUS = 6'h02;
  localparam [5:0] CH_STATE    = 6'h03;

  reg         trig_in;
  reg         trig_last;
  wire        trig_rise;
  reg  [4:0]  hop_pos;

  wire        start;
  wire        done;
  reg  [31:0] done_rdata;
  wire        done_err;
  wire        hop_write;
  wire        start_write;
  wire        unmapped;

  // TRIGGER INPUT
  // The input register and the edge detector run during reset, so that a level held across the
  // reset gives no trigger.
  always @(posedge clk) begin
    trig_in <= shot_trig;
    trig_last <= trig_in;
  end

  assign trig_rise = trig_in & ~trig_last;

  always @(posedge clk) begin
    if (rst)
      trig_event <= 1'b0;
    else
      trig_event <= trig_rise;
  end

  always @(posedge clk) begin
    if (trig_rise)
      trig_hop <= hop_pos;
  end

  // HOP POSITION
  // A write in the cycle of a trigger wins, and that trigger's advance is lost.
  always @(posedge clk) begin
    if (rst)
      hop_pos <= 5'd0;
    else if (hop_write)
      hop_pos <= req_wdata[4:0];
    else if (trig_rise)
      hop_pos <= hop_pos + 5'd1;
  end

  // REQUEST TARGET
  req_target u_req (
    .clk        (clk),
    .rst        (rst),
    .req        (req),
    .start      (start),
    .done       (done),
    .done_rdata (done_rdata),
    .done_err   (done_err),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .ack_err    (ack_err)
  );

  assign hop_write = start & req_write & req_strb[0] & (req_addr == HOP_POS);
  assign start_write = start & req_write & req_strb[1] & req_wdata[8] & (req_addr == BIST_CTRL);
  assign unmapped = (req_addr > CH_STATE);

  // A BIST start is answered with the controller's verdict, which takes up to two more cycles.
  always @(posedge clk) begin
    if (rst)
      bist_start <= 1'b0;
    else
      bist_start <= start_write;
  end

  always @(posedge clk) begin
    if (start_write)
      bist_channel <= req_wdata[1:0] & {2{req_strb[0]}};
  end

  assign done = (start & ~start_write) | bist_answer;
  assign done_err = bist_answer ? bist_refused : unmapped;

  // READ DATA
  always @(*) begin
    case (req_addr)
      HOP_POS: done_rdata = {27'd0, hop_pos};
      BIST_STATUS: done_rdata = {20'd0, bist_status};
      CH_STATE: done_rdata = {20'd0, ch_state};
      default: done_rdata = 32'd0;
    endcase
  end

endmodule
