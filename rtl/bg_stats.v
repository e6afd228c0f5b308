// Background mean and deviation of every range bin, kept across shots in the two-port SRAM.
module bg_stats (
  input         clk,
  input         rst,
  input         fetch_valid,
  input  [8:0]  fetch_bin,
  input         bin_valid,
  input  [15:0] bin_scaled,     // bin magnitude >> 4
  input         threshold_valid,
  input         decision_valid,
  input         decision_detect,
  input  [8:0]  decision_bin,
  output        bg_valid,
  output [15:0] bg_mean,
  output [15:0] bg_dev,
  input         bg_acc_req,
  input         bg_acc_write,
  input  [8:0]  bg_acc_addr,
  input  [31:0] bg_acc_wdata,
  input  [31:0] bg_acc_mask,
  output [31:0] bg_acc_rdata,
  input         bist_en,
  input         bist_clear,
  input         bist_valid,
  input         bist_write,
  input         bist_value,
  input         bist_bg,
  input  [8:0]  bist_addr,
  output        bist_fail
);

  // SRAM PORTS
  // Register access comes only while no shot is in progress, so it shares the ports with the
  // bin traffic through plain multiplexers.
  reg  [31:0] word_q;           // update of the bin awaiting its decision
  wire [31:0] rd_data;
  wire        update = decision_valid & ~decision_detect;
  wire        rd_req = fetch_valid | (bg_acc_req & ~bg_acc_write);
  wire [8:0]  rd_addr = bg_acc_req ? bg_acc_addr : fetch_bin;
  wire        wr_req = update | (bg_acc_req & bg_acc_write);
  wire [8:0]  wr_addr = bg_acc_req ? bg_acc_addr : decision_bin;
  wire [31:0] wr_data = bg_acc_req ? bg_acc_wdata : word_q;
  wire [31:0] wr_mask = bg_acc_req ? bg_acc_mask : {32{1'b1}};

  sram_2p_512x32 u_ram (
    .clk        (clk),
    .rst        (rst),
    .wr_req     (wr_req),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_mask    (wr_mask),
    .rd_req     (rd_req),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_value (bist_value),
    .bist_bg    (bist_bg),
    .bist_addr  (bist_addr),
    .bist_fail  (bist_fail)
  );

  assign bg_acc_rdata = rd_data;

  // FETCH TRACKING
  // The word of a fetch is on rd_data from the third edge after the request and stays there
  // until the next read completes, at least two cycles at either number of lags a cycle.
  reg [2:0] fetch_q;

  always @(posedge clk) begin
    if (rst) begin
      fetch_q <= 3'd0;
    end else begin
      fetch_q <= {fetch_q[1:0], fetch_valid};
    end
  end

  assign bg_valid = fetch_q[2];
  assign bg_mean = rd_data[15:0];
  assign bg_dev = rd_data[31:16];

  // UPDATE
  // The bin's magnitude arrives one cycle after its word, while the word is still on rd_data,
  // and only e = s - m is formed then. The next cycle takes m' = m + (e >>> 4), |e| and 15d,
  // and d' = (15d + |e|) >> 4 follows with the bin's threshold, two cycles later. Each result
  // stays within 16 bits.
  reg        error_valid_q;
  reg [16:0] error_q;           // e, signed
  reg [15:0] mean_q;
  reg [15:0] dev_q;
  reg [15:0] mean_next_q;
  reg [15:0] error_abs_q;       // |e|
  reg [19:0] dev_scaled_q;      // 15d

  wire [16:0] error = {1'b0, bin_scaled} - {1'b0, bg_mean};
  wire [15:0] error_abs = error_q[16] ? 16'd0 - error_q[15:0] : error_q[15:0];

  always @(posedge clk) begin
    if (rst) begin
      error_valid_q <= 1'b0;
    end else begin
      error_valid_q <= bin_valid;
    end
  end

  always @(posedge clk) begin
    if (bin_valid) begin
      error_q <= error;
      mean_q <= bg_mean;
      dev_q <= bg_dev;
    end
  end

  always @(posedge clk) begin
    if (error_valid_q) begin
      mean_next_q <= mean_q + {{3{error_q[16]}}, error_q[16:4]};
      error_abs_q <= error_abs;
      dev_scaled_q <= {dev_q, 4'd0} - {4'd0, dev_q};
    end
  end

  // The new word is held from the bin's threshold until its decision, one bin later.
  wire [19:0] dev_sum = dev_scaled_q + {4'd0, error_abs_q};

  always @(posedge clk) begin
    if (threshold_valid) begin
      word_q <= {dev_sum[19:4], mean_next_q};
    end
  end

endmodule
