// Round-robin merge of the four result FIFOs onto the return stream.
module ret_merger (
  input              clk,
  input              rst,
  input      [3:0]   fifo_valid,
  input      [247:0] fifo_data,       // four 62-bit heads, channel 0 in the low bits
  output reg [3:0]   fifo_pop,        // the head of that FIFO left in the last cycle
  output reg [63:0]  ret_data,
  output reg         ret_valid,
  input              ret_ready
);

  reg  [1:0]  last;                   // channel served last
  wire [1:0]  next1;
  wire [1:0]  next2;
  wire [1:0]  next3;
  reg  [1:0]  pick;
  wire        any;
  reg  [3:0]  pick_onehot;
  wire [63:0] pick_record;
  wire        load;

  // SEARCH ORDER
  // The FIFOs are searched from the one after the channel served last. The choice depends on
  // registers alone, and ret_ready only decides whether it is taken.
  assign next1 = last + 2'd1;
  assign next2 = last + 2'd2;
  assign next3 = last + 2'd3;

  always @(*) begin
    if (fifo_valid[next1])
      pick = next1;
    else if (fifo_valid[next2])
      pick = next2;
    else if (fifo_valid[next3])
      pick = next3;
    else
      pick = last;
  end

  assign any = |fifo_valid;

  always @(*) begin
    pick_onehot = 4'd0;
    pick_onehot[pick] = 1'b1;
  end

  assign pick_record = {pick, fifo_data[62 * pick +: 62]};

  // OUTPUT REGISTER
  // The pop is registered, so ret_ready reaches no register outside the merger. The FIFOs
  // account for the record that left from the pop's next cycle on.
  assign load = ~ret_valid | ret_ready;

  always @(posedge clk) begin
    if (rst)
      ret_valid <= 1'b0;
    else if (load)
      ret_valid <= any;
  end

  always @(posedge clk) begin
    if (load && any)
      ret_data <= pick_record;
  end

  always @(posedge clk) begin
    if (rst)
      fifo_pop <= 4'd0;
    else
      fifo_pop <= pick_onehot & {4{load & any}};
  end

  always @(posedge clk) begin
    if (rst)
      last <= 2'd3;
    else if (load && any)
      last <= pick;
  end

endmodule
