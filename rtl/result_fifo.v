// Eight-record result FIFO of one channel, ahead of the return merger.
module result_fifo (
  input             clk,
  input             rst,
  input             scan_mode,
  input             push,
  input      [61:0] push_data,
  input             pop,            // registered in the merger: the head left in the last cycle
  output            head_valid,
  output     [61:0] head_data,
  output     [3:0]  level,
  output reg [15:0] ovf_count,
  output            ovf_event      // a record dropped in this cycle, counted or not
);

  reg  [61:0] even_entry [0:3];     // entries 0, 2, 4, 6
  reg  [61:0] odd_entry [0:3];      // entries 1, 3, 5, 7
  reg  [2:0]  write_ptr;
  reg  [2:0]  read_ptr;
  reg  [3:0]  count;                // entries held, the one that left in the last cycle included
  wire        full;
  wire        write;
  wire        even_write;
  wire        odd_write;
  wire        even_clk;
  wire        odd_clk;
  wire [1:0]  even_index;
  wire [61:0] even_head;
  wire [61:0] odd_head;
  wire [61:0] first_data;
  wire [61:0] second_data;

  // The merger registers its pop, so the pointers move one cycle after the record left. In that
  // cycle the entry behind it is already shown as the head, and the record counts as gone.
  // A record that arrives while eight are held is dropped, even when one leaves in the same
  // cycle.
  assign level = count - {3'd0, pop};
  assign full = count[3] & ~pop;
  assign write = push & ~full;
  assign ovf_event = push & full;

  // STORAGE
  // Even and odd entries sit in two banks, so the oldest two entries come from one read port
  // each.
  assign even_write = write & ~write_ptr[0];
  assign odd_write = write & write_ptr[0];

  // A bank is clocked only in the cycles that write it, and its enable comes from ungated
  // registers alone. The entries keep their write condition, because scan_mode opens the gates.
  clk_gate u_even_cg (
    .clk         (clk),
    .enable      (even_write),
    .test_enable (scan_mode),
    .gclk        (even_clk)
  );

  clk_gate u_odd_cg (
    .clk         (clk),
    .enable      (odd_write),
    .test_enable (scan_mode),
    .gclk        (odd_clk)
  );

  always @(posedge even_clk) begin
    if (even_write)
      even_entry[write_ptr[2:1]] <= push_data;
  end

  always @(posedge odd_clk) begin
    if (odd_write)
      odd_entry[write_ptr[2:1]] <= push_data;
  end

  assign even_index = read_ptr[2:1] + {1'b0, read_ptr[0]};
  assign even_head = even_entry[even_index];
  assign odd_head = odd_entry[read_ptr[2:1]];
  assign first_data = read_ptr[0] ? odd_head : even_head;
  assign second_data = read_ptr[0] ? even_head : odd_head;

  // HEAD
  assign head_valid = pop ? (count >= 4'd2) : (count != 4'd0);
  assign head_data = pop ? second_data : first_data;

  // POINTERS AND COUNT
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

  always @(posedge clk) begin
    if (rst)
      count <= 4'd0;
    else if (write && !pop)
      count <= count + 4'd1;
    else if (pop && !write)
      count <= count - 4'd1;
  end

  // OVERFLOW COUNT
  always @(posedge clk) begin
    if (rst)
      ovf_count <= 16'd0;
    else if (ovf_event && ovf_count != 16'hFFFF)
      ovf_count <= ovf_count + 16'd1;
  end

endmodule
