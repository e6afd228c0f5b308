// Range-bin magnitude and position over each group of four lags.
module bin_max #(parameter LAGS = 2) (
  input                clk,
  input                rst,
  input                lag_valid,
  input                lag_first,
  input  [LAGS*21-1:0] lag_y,
  output               fetch_valid,   // the last group but one of bin fetch_bin is on lag_y
  output [8:0]         fetch_bin,
  output               bin_valid,
  output [19:0]        bin_mag,
  output [1:0]         bin_pos,
  output               bin_first,
  output               bin_last
);

  localparam GROUP_BITS = (LAGS == 2) ? 1 : 2;
  localparam [GROUP_BITS-1:0] GROUP_LAST = {GROUP_BITS{1'b1}};
  localparam [GROUP_BITS-1:0] GROUP_FETCH = GROUP_LAST - 1'b1;

  // GROUP AND BIN COUNT
  reg [GROUP_BITS-1:0] group_q;
  reg [8:0]       bin_q;

  wire [GROUP_BITS-1:0] group = lag_first ? {GROUP_BITS{1'b0}} : group_q;
  wire [8:0]       bin = lag_first ? 9'd0 : bin_q;
  wire             group_last = group == GROUP_LAST;

  always @(posedge clk) begin
    if (rst) begin
      group_q <= {GROUP_BITS{1'b0}};
      bin_q <= 9'd0;
    end else if (lag_valid) begin
      group_q <= group + 1'b1;
      bin_q <= group_last ? bin + 9'd1 : bin;
    end
  end

  // The background word of a bin is fetched with its last group but one, so that the
  // threshold pipeline sees the same timing at either number of lags a cycle.
  assign fetch_valid = lag_valid & (group == GROUP_FETCH);
  assign fetch_bin = bin;

  // MAGNITUDES
  reg                 valid_1_q;
  reg [LAGS*20-1:0]   mag_1_q;
  reg [GROUP_BITS-1:0]     group_1_q;
  reg                 first_1_q;
  reg                 last_1_q;

  genvar lane;
  generate
    for (lane = 0; lane < LAGS; lane = lane + 1) begin : g_abs
      wire [20:0] y = lag_y[21*lane +: 21];
      wire [19:0] magnitude = y[20] ? -y[19:0] : y[19:0];

      always @(posedge clk) begin
        mag_1_q[20*lane +: 20] <= magnitude;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      valid_1_q <= 1'b0;
    end else begin
      valid_1_q <= lag_valid;
    end
  end

  always @(posedge clk) begin
    group_1_q <= group;
    first_1_q <= bin == 9'd0;
    last_1_q <= bin == 9'd511;
  end

  // GROUP MAXIMUM
  // On equal magnitudes the lower lag wins, here and in the bin maximum below.
  wire [19:0] group_mag;
  wire [1:0]  group_pos;

  generate
    if (LAGS == 2) begin : g_pair
      wire odd_wins = mag_1_q[39:20] > mag_1_q[19:0];
      assign group_mag = odd_wins ? mag_1_q[39:20] : mag_1_q[19:0];
      assign group_pos = {group_1_q, odd_wins};
    end else begin : g_single
      assign group_mag = mag_1_q;
      assign group_pos = group_1_q;
    end
  endgenerate

  reg        valid_2_q;
  reg [19:0] mag_2_q;
  reg [1:0]  pos_2_q;
  reg        open_2_q;
  reg        close_2_q;
  reg        first_2_q;
  reg        last_2_q;

  always @(posedge clk) begin
    if (rst) begin
      valid_2_q <= 1'b0;
    end else begin
      valid_2_q <= valid_1_q;
    end
  end

  always @(posedge clk) begin
    mag_2_q <= group_mag;
    pos_2_q <= group_pos;
    open_2_q <= group_1_q == {GROUP_BITS{1'b0}};
    close_2_q <= group_1_q == GROUP_LAST;
    first_2_q <= first_1_q;
    last_2_q <= last_1_q;
  end

  // BIN MAXIMUM
  reg        bin_valid_q;
  reg [19:0] acc_mag_q;
  reg [1:0]  acc_pos_q;
  reg        first_3_q;
  reg        last_3_q;

  wire take = open_2_q | (mag_2_q > acc_mag_q);

  always @(posedge clk) begin
    if (rst) begin
      bin_valid_q <= 1'b0;
    end else begin
      bin_valid_q <= valid_2_q & close_2_q;
    end
  end

  always @(posedge clk) begin
    if (valid_2_q & take) begin
      acc_mag_q <= mag_2_q;
      acc_pos_q <= pos_2_q;
    end
    first_3_q <= first_2_q;
    last_3_q <= last_2_q;
  end

  assign bin_valid = bin_valid_q;
  assign bin_mag = acc_mag_q;
  assign bin_pos = acc_pos_q;
  assign bin_first = first_3_q;
  assign bin_last = last_3_q;

endmodule
