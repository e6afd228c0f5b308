// Clip counting around the previous echo and coefficient reweighting.
module sat_tracker (
  input          clk,
  input          rst,
  input          echo_clear,
  input          det_valid,
  input  [10:0]  det_lag,
  input  [19:0]  det_mag,
  input          capture_begin,
  input          word_valid,
  input  [8:0]   word_index,
  input  [3:0]   full_scale,
  input  [127:0] original,       // o[k] in bits 8k+7:8k
  input          gain_load,
  input  [1:0]   gain_word,
  input          weight_load,
  output [31:0]  reweighted
);

  reg         echo_valid;
  reg  [10:0] echo_lag;
  reg  [19:0] echo_mag;
  reg  [3:0]  chip_class [0:15];
  reg  [3:0]  hit_q;
  reg  [3:0]  chip_q [0:3];
  reg  [5:0]  count [0:3];

  wire recentre = det_valid && (!echo_valid || (det_mag > echo_mag));

  // ECHO
  always @(posedge clk) begin
    if (rst || echo_clear)
      echo_valid <= 1'b0;
    else if (recentre)
      echo_valid <= 1'b1;
  end

  always @(posedge clk) begin
    if (recentre) begin
      echo_lag <= det_lag;
      echo_mag <= det_mag;
    end
  end

  // CLASS OF EACH CHIP
  // Class bits: 0 for -2, 1 for -1, 2 for +1, 3 for +2.
  genvar j;
  generate
    for (j = 0; j < 16; j = j + 1) begin : g_class
      wire signed [7:0] value = original[8*j+7:8*j];
      wire [3:0] amplitude;

      assign amplitude[0] = (value < -8'sd32);
      assign amplitude[1] = (value >= -8'sd32) && (value < 8'sd0);
      assign amplitude[2] = (value > 8'sd0) && (value <= 8'sd32);
      assign amplitude[3] = (value > 8'sd32);

      always @(posedge clk) begin
        if (capture_begin)
          chip_class[j] <= amplitude;
      end
    end
  endgenerate

  // SAMPLE POSITION IN THE ECHO WINDOW
  // A re-centre drops the samples already placed against the old echo.
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_sample
      localparam [1:0] POSITION = j;
      wire [11:0] offset = {1'b0, word_index, POSITION} - {1'b0, echo_lag};
      wire        in_window = echo_valid && (offset[11:5] == 7'd0);

      always @(posedge clk) begin
        if (rst || recentre)
          hit_q[j] <= 1'b0;
        else
          hit_q[j] <= word_valid && full_scale[j] && in_window;
      end

      always @(posedge clk)
        chip_q[j] <= offset[4:1];
    end
  endgenerate

  // CLIP COUNTS
  // A count restarts with each echo and takes only the 32 samples of its
  // window, so it stays below the limit of 63 and needs no saturation.
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_count
      wire       hit0 = hit_q[0] && chip_class[chip_q[0]][c];
      wire       hit1 = hit_q[1] && chip_class[chip_q[1]][c];
      wire       hit2 = hit_q[2] && chip_class[chip_q[2]][c];
      wire       hit3 = hit_q[3] && chip_class[chip_q[3]][c];
      wire [5:0] step = {5'd0, hit0} + {5'd0, hit1} + {5'd0, hit2} + {5'd0, hit3};

      always @(posedge clk) begin
        if (rst || capture_begin || recentre)
          count[c] <= 6'd0;
        else
          count[c] <= count[c] + step;
      end
    end
  endgenerate

  // REWEIGHTING
  // One word a cycle, in step with the writes of the reweighted copy. The
  // gains of a word's four coefficients are registered two cycles ahead of
  // its weights, and the shifted products one cycle ahead, so that the
  // multiply and the saturation take a cycle each. Gain is 16 + min(count,
  // 16) sixteenths, and 16 for class none. Each base-4 digit of the gain
  // selects 0, o, 2o or 3o, and 3o is registered with the gain.
  wire [5:0]  class_gain [0:3];
  reg  [31:0] word_q;
  reg  [9:0]  triple_q [0:3];
  reg  [5:0]  gain_q [0:3];
  reg  [9:0]  shifted_q [0:3];
  reg  [7:0]  weight_q [0:3];

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_gain
      assign class_gain[c] = (count[c][5:4] != 2'b00) ? 6'd32 : {2'b01, count[c][3:0]};
    end
  endgenerate

  always @(posedge clk) begin
    if (gain_load)
      word_q <= original[32*gain_word +: 32];
  end

  generate
    for (j = 0; j < 4; j = j + 1) begin : g_weight
      localparam  [1:0]  BYTE     = j;
      wire        [3:0]  cls      = chip_class[{gain_word, BYTE}];
      wire        [5:0]  gain     = cls[0] ? class_gain[0] :
                                    cls[1] ? class_gain[1] :
                                    cls[2] ? class_gain[2] :
                                    cls[3] ? class_gain[3] : 6'd16;
      wire        [7:0]  loading  = original[32*gain_word+8*j +: 8];
      wire        [9:0]  triple   = {{2{loading[7]}}, loading} + {loading[7], loading, 1'b0};
      wire        [7:0]  value    = word_q[8*j+7:8*j];
      wire        [13:0] multiple [0:3];
      wire        [13:0] product  = multiple[gain_q[j][1:0]]
                                  + {multiple[gain_q[j][3:2]][11:0], 2'd0}
                                  + {multiple[gain_q[j][5:4]][9:0], 4'd0};
      wire signed [9:0]  shifted  = shifted_q[j];
      wire        [7:0]  limited  = (shifted > 10'sd127)  ? 8'h7F :
                                    (shifted < -10'sd128) ? 8'h80 : shifted[7:0];

      assign multiple[0] = 14'd0;
      assign multiple[1] = {{6{value[7]}}, value};
      assign multiple[2] = {{5{value[7]}}, value, 1'b0};
      assign multiple[3] = {{4{triple_q[j][9]}}, triple_q[j]};

      always @(posedge clk) begin
        if (gain_load) begin
          gain_q[j] <= gain;
          triple_q[j] <= triple;
        end
        shifted_q[j] <= product[13:4];
        if (weight_load)
          weight_q[j] <= limited;
      end

      assign reweighted[8*j+7:8*j] = weight_q[j];
    end
  endgenerate

endmodule
