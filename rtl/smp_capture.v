// Sample capture of one shot into its window SRAM.
module smp_capture (
  input         clk,
  input         rst,
  input  [31:0] adc,
  input         shot_start,
  input         shot_parity,
  output        capture_begin,   // next edge registers word 0
  output        word_valid,
  output [8:0]  word_index,
  output [3:0]  full_scale,      // per sample of the registered word
  output        word_last,
  output        win_select,
  output [31:0] win_wdata,
  output        busy
);

  // Shot start lands at edge S and word 0 is the ADC value sampled at S + 13.
  localparam [3:0] START_DELAY = 4'd12;

  reg  [31:0] adc_q;
  reg         waiting;
  reg  [3:0]  delay_count;
  reg         capturing;
  reg  [8:0]  index;
  reg         parity;

  wire delay_done = waiting && (delay_count == 4'd0);
  wire last       = capturing && (index == 9'd511);

  // INPUT REGISTER
  always @(posedge clk)
    adc_q <= adc;

  // CAPTURE CONTROL
  always @(posedge clk) begin
    if (rst) begin
      waiting   <= 1'b0;
      capturing <= 1'b0;
    end else begin
      if (shot_start)
        waiting <= 1'b1;
      else if (delay_done)
        waiting <= 1'b0;

      if (delay_done)
        capturing <= 1'b1;
      else if (last)
        capturing <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (shot_start)
      delay_count <= START_DELAY;
    else if (waiting)
      delay_count <= delay_count - 4'd1;

    if (delay_done)
      index <= 9'd0;
    else if (capturing)
      index <= index + 9'd1;

    if (shot_start)
      parity <= shot_parity;
  end

  // FULL-SCALE FLAGS
  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_flag
      wire [7:0] sample = adc_q[8*j+7:8*j];
      assign full_scale[j] = (sample == 8'h7F) || (sample == 8'h80);
    end
  endgenerate

  assign capture_begin = delay_done;
  assign word_valid    = capturing;
  assign word_index    = index;
  assign word_last     = last;
  assign win_select    = parity;
  assign win_wdata     = adc_q;
  assign busy          = waiting || capturing;

endmodule
