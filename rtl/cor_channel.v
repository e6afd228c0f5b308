// Channel core: capture, tracker, coefficients, correlator and detection.
module cor_channel #(
  parameter LAGS = 2
) (
  input         clk,
  input         rst,
  input  [31:0] adc,
  input         shot_start,
  input         shot_first,
  input  [4:0]  shot_hop,
  input  [11:0] shot_num,
  output        busy,
  output        rec_valid,
  output [61:0] rec_data,
  input         acc_req,
  input         acc_write,
  input  [12:0] acc_addr,
  input  [31:0] acc_wdata,
  input  [3:0]  acc_strb,
  output        acc_done,
  output [31:0] acc_rdata,
  output        acc_err,
  input         bist_en,
  input         bist_clear,
  input         bist_valid,
  input         bist_write,
  input         bist_value,
  input         bist_bg,
  input  [8:0]  bist_addr,
  output [3:0]  bist_fail
);

  // CONFIGURATION REGISTERS
  reg  [7:0]  cfg_k;
  reg  [15:0] cfg_dev_min;
  reg  [4:0]  hop_table [0:31];

  wire [31:0] acc_mask = {{8{acc_strb[3]}}, {8{acc_strb[2]}}, {8{acc_strb[1]}}, {8{acc_strb[0]}}};

  wire acc_k     = (acc_addr[12:2] == 11'h008);
  wire acc_dev   = (acc_addr[12:2] == 11'h009);
  wire acc_hop   = (acc_addr[12:7] == 6'b000001);
  wire acc_coef  = (acc_addr[12:10] == 3'b001);
  wire acc_bg    = (acc_addr[12:11] == 2'b01);
  wire acc_win0  = (acc_addr[12:11] == 2'b10);
  wire acc_win1  = (acc_addr[12:11] == 2'b11);
  wire acc_none  = !(acc_k || acc_dev || acc_hop || acc_coef || acc_bg || acc_win0 || acc_win1);
  wire reg_write = acc_req && acc_write;

  always @(posedge clk) begin
    if (rst) begin
      cfg_k       <= 8'h40;
      cfg_dev_min <= 16'h0010;
    end else begin
      if (reg_write && acc_k && acc_strb[0])
        cfg_k <= acc_wdata[7:0];
      if (reg_write && acc_dev && acc_strb[0])
        cfg_dev_min[7:0] <= acc_wdata[7:0];
      if (reg_write && acc_dev && acc_strb[1])
        cfg_dev_min[15:8] <= acc_wdata[15:8];
    end
  end

  genvar e;
  generate
    for (e = 0; e < 32; e = e + 1) begin : g_hop
      localparam [4:0] ENTRY = e;

      always @(posedge clk) begin
        if (rst)
          hop_table[e] <= ENTRY;
        else if (reg_write && acc_hop && acc_strb[0] && (acc_addr[6:2] == ENTRY))
          hop_table[e] <= acc_wdata[4:0];
      end
    end
  endgenerate

  // SHOT REGISTERS
  // The captured shot and the correlated shot overlap, so each has its own copy.
  reg  [11:0] capture_num;
  reg  [4:0]  capture_code;
  reg  [11:0] corr_num;
  reg  [4:0]  corr_code;

  always @(posedge clk) begin
    if (shot_start) begin
      capture_num  <= shot_num;
      capture_code <= hop_table[shot_hop];
    end
  end

  // CAPTURE
  wire        capture_begin;
  wire        word_valid;
  wire [8:0]  word_index;
  wire [3:0]  full_scale;
  wire        word_last;
  wire        capture_select;
  wire [31:0] capture_data;
  wire        capture_busy;

  smp_capture u_capture (
    .clk           (clk),
    .rst           (rst),
    .adc           (adc),
    .shot_start    (shot_start),
    .shot_parity   (shot_num[0]),
    .capture_begin (capture_begin),
    .word_valid    (word_valid),
    .word_index    (word_index),
    .full_scale    (full_scale),
    .word_last     (word_last),
    .win_select    (capture_select),
    .win_wdata     (capture_data),
    .busy          (capture_busy)
  );

  // WEIGHT UPDATE SEQUENCER
  // Step 0 is the cycle that presents the last window word, and the counts
  // are final in step 2. Word w of the reweighted copy has its gains in step
  // 3 + w, its shifted products in step 4 + w and its coefficients in step
  // 5 + w, when it is written. The words are read back in steps 9 to 12
  // (data in 12 to 15). The correlator, started in step 3, multiplies first
  // in step 16.
  reg        updating;
  reg  [4:0] update_step;
  reg        corr_select;
  wire       corr_first;

  always @(posedge clk) begin
    if (rst)
      updating <= 1'b0;
    else if (word_last)
      updating <= 1'b1;
    else if (corr_first)
      updating <= 1'b0;
  end

  always @(posedge clk) begin
    if (word_last)
      update_step <= 5'd1;
    else if (updating)
      update_step <= update_step + 5'd1;
  end

  always @(posedge clk) begin
    if (word_last) begin
      corr_num    <= capture_num;
      corr_code   <= capture_code;
      corr_select <= capture_select;
    end
  end

  wire step_corr     = updating && (update_step == 5'd3);
  wire step_gain     = updating && (update_step >= 5'd2) && (update_step <= 5'd5);
  wire step_weight   = updating && (update_step >= 5'd4) && (update_step <= 5'd7);
  wire step_write    = updating && (update_step >= 5'd5) && (update_step <= 5'd8);
  wire step_read     = updating && (update_step >= 5'd9) && (update_step <= 5'd12);
  wire step_load     = updating && (update_step >= 5'd12) && (update_step <= 5'd15);
  wire [1:0] gain_word = update_step[1:0] + 2'd2;
  wire [1:0] coef_word = update_step[1:0] + 2'd3;
  wire [1:0] load_word = update_step[1:0];

  // The first multiply must come within 18 cycles of the last window word,
  // after the last coefficient word has been loaded.
  always @(posedge clk) begin
    if (!rst && updating)
      assert (update_step <= 5'd18);
    if (!rst && corr_first)
      assert (updating && (update_step >= 5'd16));
  end

  // TRACKER
  wire [127:0] original;
  wire [31:0]  reweighted;
  wire         det_valid;
  wire [10:0]  det_lag;
  wire [19:0]  det_mag;

  sat_tracker u_tracker (
    .clk           (clk),
    .rst           (rst),
    .echo_clear    (corr_first || (shot_start && shot_first)),
    .det_valid     (det_valid),
    .det_lag       (det_lag),
    .det_mag       (det_mag),
    .capture_begin (capture_begin),
    .word_valid    (word_valid),
    .word_index    (word_index),
    .full_scale    (full_scale),
    .original      (original),
    .gain_load     (step_gain),
    .gain_word     (gain_word),
    .weight_load   (step_weight),
    .reweighted    (reweighted)
  );

  // COEFFICIENTS
  wire [31:0] coef_rdata;

  coef_store u_coef (
    .clk          (clk),
    .rst          (rst),
    .shot_start   (shot_start),
    .code         (capture_code),
    .original     (original),
    .update_write (step_write),
    .update_read  (step_read),
    .update_word  (coef_word),
    .reweighted   (reweighted),
    .rdata        (coef_rdata),
    .acc_req      (acc_req && acc_coef),
    .acc_write    (acc_write),
    .acc_addr     (acc_addr[9:2]),
    .acc_wdata    (acc_wdata),
    .acc_mask     (acc_mask),
    .bist_en      (bist_en),
    .bist_clear   (bist_clear),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_value   (bist_value),
    .bist_bg      (bist_bg),
    .bist_addr    (bist_addr),
    .bist_fail    (bist_fail[2])
  );

  // WINDOW SRAMS
  // Capture, correlator and register access never meet on one window: the
  // shots alternate between the windows and access happens only while idle.
  wire        corr_req;
  wire [8:0]  corr_addr;
  wire [31:0] win0_rdata;
  wire [31:0] win1_rdata;

  wire        win0_acc = acc_req && acc_win0;
  wire        win1_acc = acc_req && acc_win1;
  wire        win0_cap = word_valid && !capture_select;
  wire        win1_cap = word_valid && capture_select;
  wire        win0_cor = corr_req && !corr_select;
  wire        win1_cor = corr_req && corr_select;

  wire        win0_req   = win0_acc || win0_cap || win0_cor;
  wire        win0_write = win0_acc ? acc_write : win0_cap;
  wire [8:0]  win0_addr  = win0_acc ? acc_addr[10:2] : win0_cap ? word_index : corr_addr;
  wire [31:0] win0_wdata = win0_acc ? acc_wdata : capture_data;
  wire [31:0] win0_mask  = win0_acc ? acc_mask : 32'hFFFF_FFFF;

  wire        win1_req   = win1_acc || win1_cap || win1_cor;
  wire        win1_write = win1_acc ? acc_write : win1_cap;
  wire [8:0]  win1_addr  = win1_acc ? acc_addr[10:2] : win1_cap ? word_index : corr_addr;
  wire [31:0] win1_wdata = win1_acc ? acc_wdata : capture_data;
  wire [31:0] win1_mask  = win1_acc ? acc_mask : 32'hFFFF_FFFF;

  sram_1p_512x32 u_win0 (
    .clk        (clk),
    .rst        (rst),
    .req        (win0_req),
    .write      (win0_write),
    .addr       (win0_addr),
    .wdata      (win0_wdata),
    .wmask      (win0_mask),
    .rdata      (win0_rdata),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_value (bist_value),
    .bist_bg    (bist_bg),
    .bist_addr  (bist_addr),
    .bist_fail  (bist_fail[0])
  );

  sram_1p_512x32 u_win1 (
    .clk        (clk),
    .rst        (rst),
    .req        (win1_req),
    .write      (win1_write),
    .addr       (win1_addr),
    .wdata      (win1_wdata),
    .wmask      (win1_mask),
    .rdata      (win1_rdata),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_value (bist_value),
    .bist_bg    (bist_bg),
    .bist_addr  (bist_addr),
    .bist_fail  (bist_fail[1])
  );

  // CORRELATOR
  wire                 lag_valid;
  wire                 lag_first;
  wire [LAGS*21-1:0]   lag_y;
  wire                 corr_busy;

  correlator #(
    .LAGS (LAGS)
  ) u_corr (
    .clk       (clk),
    .rst       (rst),
    .start     (step_corr),
    .win_req   (corr_req),
    .win_addr  (corr_addr),
    .win_rdata (corr_select ? win1_rdata : win0_rdata),
    .coef_load (step_load),
    .coef_word (load_word),
    .coef_data (coef_rdata),
    .run_first (corr_first),
    .lag_valid (lag_valid),
    .lag_first (lag_first),
    .lag_y     (lag_y),
    .busy      (corr_busy)
  );

  // DETECTION
  wire [31:0] bg_acc_rdata;
  wire        detect_busy;
  wire        fetch_valid;
  wire [8:0]  fetch_bin;
  wire        bin_valid;
  wire [19:0] bin_mag;
  wire [1:0]  bin_pos;
  wire        bin_first;
  wire        bin_last;
  wire        bg_valid;
  wire [15:0] bg_mean;
  wire [15:0] bg_dev;
  wire        threshold_valid;
  wire [20:0] threshold_value;
  wire        decision_valid;
  wire        decision_detect;
  wire [8:0]  decision_bin;

  bin_max #(.LAGS(LAGS)) u_binmax (
    .clk         (clk),
    .rst         (rst),
    .lag_valid   (lag_valid),
    .lag_first   (lag_first),
    .lag_y       (lag_y),
    .fetch_valid (fetch_valid),
    .fetch_bin   (fetch_bin),
    .bin_valid   (bin_valid),
    .bin_mag     (bin_mag),
    .bin_pos     (bin_pos),
    .bin_first   (bin_first),
    .bin_last    (bin_last)
  );

  bg_stats u_bg (
    .clk             (clk),
    .rst             (rst),
    .fetch_valid     (fetch_valid),
    .fetch_bin       (fetch_bin),
    .bin_valid       (bin_valid),
    .bin_scaled      (bin_mag[19:4]),
    .threshold_valid (threshold_valid),
    .decision_valid  (decision_valid),
    .decision_detect (decision_detect),
    .decision_bin    (decision_bin),
    .bg_valid        (bg_valid),
    .bg_mean         (bg_mean),
    .bg_dev          (bg_dev),
    .bg_acc_req      (acc_req && acc_bg),
    .bg_acc_write    (acc_write),
    .bg_acc_addr     (acc_addr[10:2]),
    .bg_acc_wdata    (acc_wdata),
    .bg_acc_mask     (acc_mask),
    .bg_acc_rdata    (bg_acc_rdata),
    .bist_en         (bist_en),
    .bist_clear      (bist_clear),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_value      (bist_value),
    .bist_bg         (bist_bg),
    .bist_addr       (bist_addr),
    .bist_fail       (bist_fail[3])
  );

  threshold u_thr (
    .clk             (clk),
    .rst             (rst),
    .bg_valid        (bg_valid),
    .bg_mean         (bg_mean),
    .bg_dev          (bg_dev),
    .cfg_k           (cfg_k),
    .cfg_dev_min     (cfg_dev_min),
    .threshold_valid (threshold_valid),
    .threshold_value (threshold_value)
  );

  peak_pick u_peak (
    .clk             (clk),
    .rst             (rst),
    .lag_valid       (lag_valid),
    .lag_first       (lag_first),
    .shot_num        (corr_num),
    .shot_code       (corr_code),
    .bin_valid       (bin_valid),
    .bin_mag         (bin_mag),
    .bin_pos         (bin_pos),
    .bin_first       (bin_first),
    .bin_last        (bin_last),
    .threshold_valid (threshold_valid),
    .threshold_value (threshold_value),
    .decision_valid  (decision_valid),
    .decision_detect (decision_detect),
    .decision_bin    (decision_bin),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .det_valid       (det_valid),
    .det_lag         (det_lag),
    .det_mag         (det_mag),
    .busy            (detect_busy)
  );

  // REGISTER ACCESS RESPONSE
  // Every access answers four cycles after its request, when SRAM read data
  // has arrived.
  reg  [2:0]  acc_pipe;
  reg  [7:0]  acc_source;
  reg  [4:0]  acc_entry;
  reg         acc_done_q;
  reg         acc_err_q;
  reg  [31:0] acc_rdata_q;

  always @(posedge clk) begin
    if (rst) begin
      acc_pipe   <= 3'd0;
      acc_done_q <= 1'b0;
      acc_err_q  <= 1'b0;
    end else begin
      acc_pipe   <= {acc_pipe[1:0], acc_req};
      acc_done_q <= acc_pipe[2];
      if (acc_pipe[2])
        acc_err_q <= acc_source[7];
    end
  end

  always @(posedge clk) begin
    if (acc_req) begin
      acc_source <= {acc_none, acc_win1, acc_win0, acc_bg, acc_coef, acc_hop, acc_dev, acc_k};
      acc_entry  <= acc_addr[6:2];
    end
  end

  wire [31:0] reg_rdata = ({32{acc_source[0]}} & {24'd0, cfg_k})
                        | ({32{acc_source[1]}} & {16'd0, cfg_dev_min})
                        | ({32{acc_source[2]}} & {27'd0, hop_table[acc_entry]})
                        | ({32{acc_source[3]}} & coef_rdata)
                        | ({32{acc_source[4]}} & bg_acc_rdata)
                        | ({32{acc_source[5]}} & win0_rdata)
                        | ({32{acc_source[6]}} & win1_rdata);

  always @(posedge clk) begin
    if (acc_pipe[2])
      acc_rdata_q <= reg_rdata;
  end

  assign acc_done  = acc_done_q;
  assign acc_rdata = acc_rdata_q;
  assign acc_err   = acc_err_q;

  // BUSY
  assign busy = capture_busy || updating || corr_busy || detect_busy;

endmodule
