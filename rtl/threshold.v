// Detection threshold of a range bin from its background mean and deviation.
module threshold (
  input         clk,
  input         rst,
  input         bg_valid,
  input  [15:0] bg_mean,
  input  [15:0] bg_dev,
  input  [7:0]  cfg_k,          // four fraction bits
  input  [15:0] cfg_dev_min,
  output        threshold_valid,
  output [20:0] threshold_value
);

  // DEVIATION FLOOR AND DIGIT MULTIPLES
  // K * d is built from the base-4 digits of K, each of which selects 0, d,
  // 2d or 3d of the floored deviation. The multiples are registered here, so
  // that each later level adds no more than two terms. 3 * DEV_MIN has a
  // register of its own, which keeps the two triples from sharing one adder
  // behind the compare.
  reg        valid_1_q;
  reg [17:0] multiple_1_q [0:3];
  reg [15:0] mean_1_q;
  reg [17:0] min_triple_q;      // 3 * DEV_MIN

  wire        floor = cfg_dev_min > bg_dev;
  wire [17:0] dev_triple = {2'd0, bg_dev} + {1'b0, bg_dev, 1'b0};
  wire [15:0] dev = floor ? cfg_dev_min : bg_dev;
  wire [17:0] triple = floor ? min_triple_q : dev_triple;

  always @(posedge clk) begin
    if (rst) begin
      valid_1_q <= 1'b0;
    end else begin
      valid_1_q <= bg_valid;
    end
  end

  always @(posedge clk) begin
    min_triple_q <= {2'd0, cfg_dev_min} + {1'b0, cfg_dev_min, 1'b0};
    mean_1_q <= bg_mean;
  end

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_digit
      wire [1:0] digit = cfg_k[2*j+1:2*j];

      always @(posedge clk) begin
        case (digit)
          2'd0: multiple_1_q[j] <= 18'd0;
          2'd1: multiple_1_q[j] <= {2'd0, dev};
          2'd2: multiple_1_q[j] <= {1'b0, dev, 1'b0};
          default: multiple_1_q[j] <= triple;
        endcase
      end
    end
  endgenerate

  // PARTIAL PRODUCTS
  // low = K[3:0] * d and high = K[7:4] * d.
  reg        valid_2_q;
  reg [15:0] low_2_q;           // low >> 4
  reg [19:0] high_2_q;
  reg [15:0] mean_2_q;

  wire [19:0] low = {2'd0, multiple_1_q[0]} + {multiple_1_q[1], 2'd0};
  wire [19:0] high = {2'd0, multiple_1_q[2]} + {multiple_1_q[3], 2'd0};

  always @(posedge clk) begin
    if (rst) begin
      valid_2_q <= 1'b0;
    end else begin
      valid_2_q <= valid_1_q;
    end
  end

  always @(posedge clk) begin
    low_2_q <= low[19:4];
    high_2_q <= high;
    mean_2_q <= mean_1_q;
  end

  // SCALED DEVIATION
  // 16 * high has no bits below the four fraction bits of K, so
  // (K * d) >> 4 = high + (low >> 4) exactly.
  reg        valid_3_q;
  reg [19:0] scaled_3_q;
  reg [15:0] mean_3_q;

  always @(posedge clk) begin
    if (rst) begin
      valid_3_q <= 1'b0;
    end else begin
      valid_3_q <= valid_2_q;
    end
  end

  always @(posedge clk) begin
    scaled_3_q <= high_2_q + {4'd0, low_2_q};
    mean_3_q <= mean_2_q;
  end

  // THRESHOLD
  reg        valid_4_q;
  reg [20:0] threshold_4_q;

  always @(posedge clk) begin
    if (rst) begin
      valid_4_q <= 1'b0;
    end else begin
      valid_4_q <= valid_3_q;
    end
  end

  always @(posedge clk) begin
    threshold_4_q <= {5'd0, mean_3_q} + {1'b0, scaled_3_q};
  end

  assign threshold_valid = valid_4_q;
  assign threshold_value = threshold_4_q;

endmodule
