// Trigger acceptance and shot launch of one channel.
module shot_ctrl #(
  parameter LAGS = 2
) (
  input             clk,
  input             rst,
  input             trig_event,     // one-cycle trigger from the shared registers
  input      [4:0]  trig_hop,       // hop position of that trigger
  input             run,            // owner state is RUN
  output            accept,
  output            pending,        // accepted shot not yet covered by the core's busy flag
  output reg        shot_start,
  output reg        shot_first,
  output reg [4:0]  shot_hop,
  output reg [11:0] shot_num,
  output reg [11:0] shot_count,
  output reg [15:0] drop_count,
  output            drop          // a trigger dropped in this cycle, counted or not
);

  localparam [11:0] PERIOD = (LAGS == 2) ? 12'd1100 : 12'd2100;

  reg [11:0] holdoff;               // edges left until the next trigger may be taken
  reg        holdoff_done;
  reg        first;                 // no trigger accepted since the channel entered RUN
  reg [1:0]  launch_delay;

  // ACCEPTANCE
  assign accept = trig_event & run & (first | holdoff_done);
  assign drop = trig_event & run & ~accept;

  always @(posedge clk) begin
    if (rst)
      holdoff <= 12'd0;
    else if (accept)
      holdoff <= PERIOD - 12'd1;
    else if (!holdoff_done)
      holdoff <= holdoff - 12'd1;
  end

  // The end of the hold-off is registered to keep the count's zero test out of the acceptance.
  always @(posedge clk) begin
    if (rst)
      holdoff_done <= 1'b1;
    else if (accept)
      holdoff_done <= 1'b0;
    else if (holdoff == 12'd1)
      holdoff_done <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst)
      first <= 1'b1;
    else if (!run)
      first <= 1'b1;
    else if (accept)
      first <= 1'b0;
  end

  // COUNTERS
  always @(posedge clk) begin
    if (rst)
      shot_count <= 12'd0;
    else if (accept)
      shot_count <= shot_count + 12'd1;
  end

  always @(posedge clk) begin
    if (rst)
      drop_count <= 16'd0;
    else if (drop && drop_count != 16'hFFFF)
      drop_count <= drop_count + 16'd1;
  end

  // SHOT LAUNCH
  always @(posedge clk) begin
    if (rst)
      shot_start <= 1'b0;
    else
      shot_start <= accept;
  end

  always @(posedge clk) begin
    if (accept) begin
      shot_first <= first;
      shot_hop <= trig_hop;
      shot_num <= shot_count;
    end
  end

  // The core's busy flag rises at the latest on the edge after the one that samples shot_start.
  // The shot counts as pending for three cycles, so the gate cannot close in between.
  always @(posedge clk) begin
    if (rst)
      launch_delay <= 2'b00;
    else
      launch_delay <= {launch_delay[0], shot_start};
  end

  assign pending = shot_start | (|launch_delay);

endmodule
