// Direct-form polyphase correlator over the window of the previous shot.
module correlator #(
  parameter LAGS = 2
) (
  input                  clk,
  input                  rst,
  input                  start,
  output                 win_req,
  output [8:0]           win_addr,
  input  [31:0]          win_rdata,
  input                  coef_load,
  input  [1:0]           coef_word,
  input  [31:0]          coef_data,
  output                 run_first,
  output                 lag_valid,
  output                 lag_first,
  output [LAGS*21-1:0]   lag_y,
  output                 busy
);

  // A window word lasts GAP + 1 = 4 / LAGS run cycles, and a shot has
  // 2048 / LAGS of them. The word after the held one is past the window from
  // run cycle (511 - 8) * (GAP + 1) on.
  localparam [1:0]  GAP      = (LAGS == 2) ? 2'd1 : 2'd3;
  localparam [10:0] RUN_LAST = (LAGS == 2) ? 11'd1023 : 11'd2047;
  localparam [10:0] RUN_ZERO = (LAGS == 2) ? 11'd1006 : 11'd2012;

  // WINDOW READS
  // Words 0 to 9 are read back to back to prime the line, then one word every
  // GAP + 1 cycles, which keeps each word in win_rdata for the whole of
  // the previous word's run cycles.
  reg        reading;
  reg  [8:0] read_addr;
  reg  [1:0] read_wait;
  reg  [2:0] read_pipe;

  wire read_now = reading && (read_wait == 2'd0);

  always @(posedge clk) begin
    if (rst)
      reading <= 1'b0;
    else if (start)
      reading <= 1'b1;
    else if (read_now && (read_addr == 9'd511))
      reading <= 1'b0;
  end

  always @(posedge clk) begin
    if (start)
      read_addr <= 9'd0;
    else if (read_now)
      read_addr <= read_addr + 9'd1;

    if (start)
      read_wait <= 2'd0;
    else if (read_now)
      read_wait <= (read_addr >= 9'd9) ? GAP : 2'd0;
    else if (read_wait != 2'd0)
      read_wait <= read_wait - 2'd1;
  end

  always @(posedge clk) begin
    if (rst)
      read_pipe <= 3'b000;
    else
      read_pipe <= {read_pipe[1:0], read_now};
  end

  assign win_req  = read_now;
  assign win_addr = read_addr;

  // LINE FEED CONTROL
  reg         priming;
  reg  [3:0]  prime_count;
  reg         running;
  reg  [10:0] run_count;

  wire data_new   = read_pipe[2];
  wire prime_take = priming && data_new;
  wire prime_last = prime_take && (prime_count == 4'd8);
  wire run_last   = running && (run_count == RUN_LAST);
  wire [1:0] run_phase;

  generate
    if (LAGS == 2) begin : g_phase2
      assign run_phase = {1'b0, run_count[0]};
    end else begin : g_phase1
      assign run_phase = run_count[1:0];
    end
  endgenerate

  wire word_end = running && (run_phase == GAP);

  always @(posedge clk) begin
    if (rst) begin
      priming <= 1'b0;
      running <= 1'b0;
    end else begin
      if (start)
        priming <= 1'b1;
      else if (prime_last)
        priming <= 1'b0;

      if (prime_last)
        running <= 1'b1;
      else if (run_last)
        running <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start)
      prime_count <= 4'd0;
    else if (prime_take)
      prime_count <= prime_count + 4'd1;

    if (prime_last)
      run_count <= 11'd0;
    else if (running)
      run_count <= run_count + 11'd1;
  end

  // PAIR SUMS
  // Word w is held while the line takes its pair sums. The last one needs the
  // first sample of word w + 1, which is still in win_rdata. Past the window
  // the samples are zero.
  reg  [31:0] hold;
  wire        zero_next = running && (run_count >= RUN_ZERO);
  wire [31:0] next_word = zero_next ? 32'd0 : win_rdata;

  always @(posedge clk) begin
    if (prime_take || word_end)
      hold <= next_word;
  end

  wire signed [7:0] h0 = hold[7:0];
  wire signed [7:0] h1 = hold[15:8];
  wire signed [7:0] h2 = hold[23:16];
  wire signed [7:0] h3 = hold[31:24];
  wire signed [7:0] n0 = next_word[7:0];

  wire [8:0] pair [0:3];
  assign pair[0] = h0 + h1;
  assign pair[1] = h1 + h2;
  assign pair[2] = h2 + h3;
  assign pair[3] = h3 + n0;

  // PAIR-SUM LINE
  // line[i] holds p[base + i]. Priming takes a whole word a cycle.
  reg [8:0] line [0:31];
  wire prime_shift = prime_take && (prime_count != 4'd0);

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : g_line
      wire [8:0] primed;
      wire [8:0] shifted;

      if (i < 28) begin : g_prime_line
        assign primed = line[i+4];
      end else begin : g_prime_new
        assign primed = pair[i-28];
      end

      if (i < 32 - LAGS) begin : g_run_line
        assign shifted = line[i+LAGS];
      end else if (LAGS == 2) begin : g_run_new2
        assign shifted = run_phase[0] ? pair[i-28] : pair[i-30];
      end else begin : g_run_new1
        assign shifted = pair[run_phase];
      end

      always @(posedge clk) begin
        if (prime_shift)
          line[i] <= primed;
        else if (running)
          line[i] <= shifted;
      end
    end
  endgenerate

  // COEFFICIENTS
  // Each weight is held as four radix-4 Booth digits, recoded as it loads,
  // so that the multipliers start from their row selects. Digit j is
  // {negative, double, single}, from weight bits 2j+1, 2j and 2j-1.
  // A negative row is taken as the complement of its magnitude, and the
  // ones that complete the negations of a pair of taps are held as its bias.
  reg [11:0] booth [0:15];
  reg [7:0]  bias  [0:7];

  genvar w;
  genvar j;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_coef_word
      localparam [1:0] WORD = w;

      wire       load = coef_load && (coef_word == WORD);
      wire [7:0] ones [0:3];

      for (i = 0; i < 4; i = i + 1) begin : g_coef
        wire [8:0]  bits = {coef_data[8*i+7:8*i], 1'b0};
        wire [11:0] digits;

        for (j = 0; j < 4; j = j + 1) begin : g_digit
          wire [2:0] group = bits[2*j+2:2*j];

          assign digits[3*j+2] = group[2] && !(group[1] && group[0]);
          assign digits[3*j+1] = (group == 3'b011) || (group == 3'b100);
          assign digits[3*j]   = group[1] ^ group[0];
        end

        assign ones[i] = {1'b0, digits[11], 1'b0, digits[8], 1'b0, digits[5], 1'b0, digits[2]};

        always @(posedge clk) begin
          if (load)
            booth[4*w+i] <= digits;
        end
      end

      for (i = 0; i < 2; i = i + 1) begin : g_bias
        always @(posedge clk) begin
          if (load)
            bias[2*w+i] <= ones[2*i] + ones[2*i+1];
        end
      end
    end
  endgenerate

  // VALID PIPELINE
  // One bit per register level: digit sums, then four adder levels.
  reg [4:0] valid_pipe;
  reg [4:0] first_pipe;

  always @(posedge clk) begin
    if (rst) begin
      valid_pipe <= 5'd0;
      first_pipe <= 5'd0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], running};
      first_pipe <= {first_pipe[3:0], run_first};
    end
  end

  // MULTIPLIERS AND ADDER TREES
  // The multiply is split over two register levels. Each pair of taps
  // registers, for every Booth digit, the sum of the two rows of that digit,
  // and the first adder level joins the four sums and the pair's bias.
  genvar ph;
  generate
    for (ph = 0; ph < LAGS; ph = ph + 1) begin : g_phase
      wire        [9:0]  row [0:63];
      reg  signed [10:0] digit_sum [0:31];
      reg  signed [17:0] level1 [0:7];
      reg  signed [18:0] level2 [0:3];
      reg  signed [19:0] level3 [0:1];
      reg  signed [20:0] level4;

      for (i = 0; i < 16; i = i + 1) begin : g_tap
        wire signed [8:0] sample = line[2*i+ph];

        for (j = 0; j < 4; j = j + 1) begin : g_row
          wire [2:0] digit     = booth[i][3*j+2:3*j];
          wire [9:0] magnitude = digit[1] ? {sample, 1'b0} :
                                 digit[0] ? {sample[8], sample} : 10'd0;

          assign row[4*i+j] = magnitude ^ {10{digit[2]}};
        end
      end

      for (i = 0; i < 8; i = i + 1) begin : g_pair
        for (j = 0; j < 4; j = j + 1) begin : g_digit_sum
          always @(posedge clk)
            digit_sum[4*i+j] <= {row[8*i+j][9], row[8*i+j]} + {row[8*i+4+j][9], row[8*i+4+j]};
        end
      end

      // Digit sums 0 to 3 of a pair weigh 1, 4, 16 and 64.
      for (i = 0; i < 8; i = i + 1) begin : g_level1
        wire [10:0] sum0 = digit_sum[4*i];
        wire [10:0] sum1 = digit_sum[4*i+1];
        wire [10:0] sum2 = digit_sum[4*i+2];
        wire [10:0] sum3 = digit_sum[4*i+3];

        always @(posedge clk)
          level1[i] <= {{7{sum0[10]}}, sum0} + {{5{sum1[10]}}, sum1, 2'd0} + {{3{sum2[10]}}, sum2, 4'd0}
                     + {sum3[10], sum3, 6'd0} + {10'd0, bias[i]};
      end

      for (i = 0; i < 4; i = i + 1) begin : g_level2
        always @(posedge clk)
          level2[i] <= level1[2*i] + level1[2*i+1];
      end

      for (i = 0; i < 2; i = i + 1) begin : g_level3
        always @(posedge clk)
          level3[i] <= level2[2*i] + level2[2*i+1];
      end

      always @(posedge clk)
        level4 <= level3[0] + level3[1];

      assign lag_y[21*ph+20:21*ph] = level4;
    end
  endgenerate

  assign run_first = running && (run_count == 11'd0);
  assign lag_valid = valid_pipe[4];
  assign lag_first = first_pipe[4];
  assign busy      = reading || priming || running || (valid_pipe != 5'd0);

endmodule
