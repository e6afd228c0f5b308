// Eight-record result FIFO of one channel, ahead of the return merger.
module result_fifo (
  input             clk,
  input             rst,
  input             push,
  input      [61:0] push_data,
  input             pop,            // only while head_valid
  output            head_valid,
  output     [61:0] head_data,
  output reg [3:0]  level,
  output reg [15:0] ovf_count
);

  reg [61:0] entry [0:7];
  reg [2:0]  write_ptr;
  reg [2:0]  read_ptr;
  wire       full;
  wire       write;
  wire [3:0] level_kept;
  wire [3:0] level_popped;

  // A record that arrives while eight are held is dropped, even when one leaves in the same
  // cycle, to keep the return handshake out of the write decision.
  assign full = level[3];
  assign write = push & ~full;

  // STORAGE
  always @(posedge clk) begin
    if (write)
      entry[write_ptr] <= push_data;
  end

  assign head_valid = |level;
  assign head_data = entry[read_ptr];

  // POINTERS AND LEVEL
  always @(posedge clk) begin
    if (rst)
      write_ptr <= 3'd0;
    else if (write)
      write_ptr <= write_ptr + 3'd1;
  end

  always @(posedge clk) begin
    if (rst)
      read_ptr <= 3'd0;
    else if (pop)
      read_ptr <= read_ptr + 3'd1;
  end

  // The pop comes late from the return handshake, so it only selects between two levels
  // prepared from the write.
  assign level_kept = write ? level + 4'd1 : level;
  assign level_popped = write ? level : level - 4'd1;

  always @(posedge clk) begin
    if (rst)
      level <= 4'd0;
    else
      level <= pop ? level_popped : level_kept;
  end

  // OVERFLOW COUNT
  always @(posedge clk) begin
    if (rst)
      ovf_count <= 16'd0;
    else if (push && full && ovf_count != 16'hFFFF)
      ovf_count <= ovf_count + 16'd1;
  end

endmodule
