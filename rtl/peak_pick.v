// Peak picker with the detection records and the shot-end record of each shot.
module peak_pick (
  input         clk,
  input         rst,
  input         lag_valid,
  input         lag_first,
  input  [11:0] shot_num,
  input  [4:0]  shot_code,
  input         bin_valid,
  input  [19:0] bin_mag,
  input  [1:0]  bin_pos,
  input         bin_first,
  input         bin_last,
  input         threshold_valid,
  input  [20:0] threshold_value,
  output        decision_valid,
  output        decision_detect,
  output [8:0]  decision_bin,
  output        rec_valid,
  output [61:0] rec_data,
  output        det_valid,
  output [10:0] det_lag,
  output [19:0] det_mag,
  output        busy
);

  // SHOT
  reg        active_q;
  reg [11:0] shot_q;
  reg [4:0]  code_q;
  reg        last_done_q;

  wire shot_start = lag_valid & lag_first;

  always @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
    end else begin
      active_q <= shot_start | (active_q & ~last_done_q);
    end
  end

  always @(posedge clk) begin
    if (shot_start) begin
      shot_q <= shot_num;
      code_q <= shot_code;
    end
  end

  // BIN DELAY
  // The threshold of a bin comes three cycles after its magnitude, so the bin enters a cycle
  // late, and the newest bin is still bin b when its threshold arrives.
  reg        bin_valid_q;
  reg [19:0] bin_mag_q;
  reg [1:0]  bin_pos_q;
  reg        bin_first_q;
  reg        bin_last_q;

  always @(posedge clk) begin
    if (rst) begin
      bin_valid_q <= 1'b0;
    end else begin
      bin_valid_q <= bin_valid;
    end
  end

  always @(posedge clk) begin
    if (bin_valid) begin
      bin_mag_q <= bin_mag;
      bin_pos_q <= bin_pos;
      bin_first_q <= bin_first;
      bin_last_q <= bin_last;
    end
  end

  // NEWEST BIN
  // Holds bin b from its magnitude until bin b + 1 replaces it, and forms M[b] > M[b-1].
  reg [19:0] newest_mag_q;
  reg [1:0]  newest_pos_q;
  reg        newest_rise_q;
  reg        newest_first_q;
  reg        newest_last_q;

  wire [19:0] previous_mag = bin_first_q ? 20'd0 : newest_mag_q;

  always @(posedge clk) begin
    if (bin_valid_q) begin
      newest_mag_q <= bin_mag_q;
      newest_pos_q <= bin_pos_q;
      newest_rise_q <= bin_mag_q > previous_mag;
      newest_first_q <= bin_first_q;
      newest_last_q <= bin_last_q;
    end
  end

  // CANDIDATE
  // Takes the newest bin when its threshold arrives and waits there for the next bin's
  // magnitude. The last bin of a shot is decided in the following cycle, when the newest bin
  // is still bin 511 itself, so M[b] >= M[b+1] holds as it does for M[512] = 0.
  reg        pending_q;
  reg [19:0] candidate_mag_q;
  reg [1:0]  candidate_pos_q;
  reg [8:0]  candidate_bin_q;
  reg        candidate_qualified_q;
  reg        candidate_last_q;

  wire above = {5'd0, newest_mag_q[19:4]} > threshold_value;
  wire decide = pending_q & (threshold_valid | candidate_last_q);
  wire detect = candidate_qualified_q & (candidate_mag_q >= newest_mag_q);

  always @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= threshold_valid | (pending_q & ~decide);
    end
  end

  always @(posedge clk) begin
    if (threshold_valid) begin
      candidate_mag_q <= newest_mag_q;
      candidate_pos_q <= newest_pos_q;
      candidate_bin_q <= newest_first_q ? 9'd0 : candidate_bin_q + 9'd1;
      candidate_qualified_q <= newest_rise_q & above;
      candidate_last_q <= newest_last_q;
    end
  end

  assign decision_valid = decide;
  assign decision_detect = detect;
  assign decision_bin = candidate_bin_q;

  // DETECTIONS
  // Two adjacent bins can never both be peaks, so a shot has at most 256 detections, and the
  // count needs no saturation. For the same reason two detections never come in consecutive
  // cycles, so the count and the largest magnitude follow the registered detection.
  reg        det_valid_q;
  reg        det_record_q;
  reg [10:0] det_lag_q;
  reg [19:0] det_mag_q;
  reg [8:0]  count_q;
  reg [19:0] max_q;

  wire found = decide & detect;

  always @(posedge clk) begin
    if (rst) begin
      det_valid_q <= 1'b0;
      det_record_q <= 1'b0;
    end else begin
      det_valid_q <= found;
      det_record_q <= found & (count_q < 9'd4);
    end
  end

  always @(posedge clk) begin
    if (found) begin
      det_lag_q <= {candidate_bin_q, candidate_pos_q};
      det_mag_q <= candidate_mag_q;
    end
  end

  always @(posedge clk) begin
    if (shot_start) begin
      count_q <= 9'd0;
      max_q <= 20'd0;
    end else if (det_valid_q) begin
      count_q <= count_q + 9'd1;
      if (det_mag_q > max_q) begin
        max_q <= det_mag_q;
      end
    end
  end

  // SHOT END
  // The shot-end record leaves one cycle after the slot of a detection record of bin 511,
  // whether or not that bin is a detection, so the two never meet.
  reg end_q;

  always @(posedge clk) begin
    if (rst) begin
      last_done_q <= 1'b0;
      end_q <= 1'b0;
    end else begin
      last_done_q <= decide & candidate_last_q;
      end_q <= last_done_q;
    end
  end

  // OUTPUTS
  assign det_valid = det_valid_q;
  assign det_lag = det_lag_q;
  assign det_mag = det_mag_q;
  assign rec_valid = det_record_q | end_q;
  assign rec_data = {1'b0, end_q, shot_q, end_q ? {2'd0, count_q} : det_lag_q, code_q, 12'd0, end_q ? max_q : det_mag_q};
  assign busy = active_q | end_q;

endmodule
