package cor_ref_pkg;

  localparam int WINDOW_WORDS = 512;
  localparam int WINDOW_SAMPLES = 2048;
  localparam int BINS = 512;
  localparam int TRACK_SAMPLES = 32;

  function automatic int sat8(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  // Class index 0 to 3 stands for amplitudes -2, -1, +1, +2, and -1 for none.
  function automatic int amplitude_class(int value);
    if (value < -32)
      return 0;
    if (value < 0)
      return 1;
    if (value == 0)
      return -1;
    if (value <= 32)
      return 2;
    return 3;
  endfunction

  function automatic bit [63:0] make_record(int channel, int kind, int shot, int field, int code, int amplitude);
    bit [63:0] record;
    record = 64'd0;
    record[63:62] = channel[1:0];
    record[61:60] = kind[1:0];
    record[59:48] = shot[11:0];
    record[47:37] = field[10:0];
    record[36:32] = code[4:0];
    record[19:0] = amplitude[19:0];
    return record;
  endfunction

  function automatic string record_text(bit [63:0] record);
    return $sformatf("ch %0d type %0d shot %0d %s %0d code %0d amp %0d rsv %h", record[63:62], record[61:60],
                     record[59:48], record[61:60] == 2'd1 ? "count" : "lag", record[47:37], record[36:32],
                     record[19:0], record[31:20]);
  endfunction

  class cor_channel_model;
    int channel;
    bit [31:0] coef[256];
    bit [31:0] background[BINS];
    bit [4:0] hop_table[32];
    bit [7:0] k_factor;
    bit [15:0] dev_min;
    int shot_number;

    // TRACKER ECHO FROM THE LAST CORRELATED SHOT
    bit echo_valid;
    int echo_lag;
    int echo_magnitude;

    // LAST SHOT
    bit [31:0] window[WINDOW_WORDS];
    bit [63:0] records[$];
    int detection_lags[$];
    int detection_magnitudes[$];
    int detections;
    int peak_magnitude;
    int clip_counts[4];
    int gains[4];
    int magnitude[BINS];

    function new(int channel);
      this.channel = channel;
      for (int a = 0; a < 256; a++)
        coef[a] = 32'd0;
      for (int b = 0; b < BINS; b++)
        background[b] = 32'd0;
      reset();
    endfunction

    // State after rst_smp_n, with the memories kept
    function void reset();
      k_factor = 8'h40;
      dev_min = 16'h0010;
      for (int e = 0; e < 32; e++)
        hop_table[e] = e[4:0];
      shot_number = 0;
      echo_valid = 1'b0;
      echo_lag = 0;
      echo_magnitude = 0;
    endfunction

    function void enter_run();
      echo_valid = 1'b0;
    endfunction

    function int original(int code, int k);
      bit [31:0] word;
      bit signed [7:0] value;
      word = coef[4 * code + k / 4];
      value = word[8 * (k % 4) +: 8];
      return int'(value);
    endfunction

    function int sample(int n);
      bit signed [7:0] value;
      if (n >= WINDOW_SAMPLES)
        return 0;
      value = window[n / 4][8 * (n % 4) +: 8];
      return int'(value);
    endfunction

    // One shot from tracker counts to background update
    function void run_shot(int code);
      int x[WINDOW_SAMPLES + 48];
      int pair[WINDOW_SAMPLES + 40];
      int o[16];
      int r[16];
      int position[BINS];
      bit next_valid;
      int next_lag;
      int next_magnitude;

      for (int n = 0; n < WINDOW_SAMPLES + 48; n++)
        x[n] = sample(n);
      for (int k = 0; k < 16; k++)
        o[k] = original(code, k);

      // clip counts against the previous shot's echo
      for (int c = 0; c < 4; c++)
        clip_counts[c] = 0;
      if (echo_valid) begin
        for (int n = echo_lag; n < echo_lag + TRACK_SAMPLES && n < WINDOW_SAMPLES; n++) begin
          if (x[n] == 127 || x[n] == -128) begin
            int cls;
            cls = amplitude_class(o[(n - echo_lag) >>> 1]);
            if (cls >= 0 && clip_counts[cls] < 63)
              clip_counts[cls]++;
          end
        end
      end

      // gains and reweighted copy
      for (int c = 0; c < 4; c++)
        gains[c] = 16 + (clip_counts[c] < 16 ? clip_counts[c] : 16);
      for (int k = 0; k < 16; k++) begin
        int cls;
        int gain;
        cls = amplitude_class(o[k]);
        gain = cls < 0 ? 16 : gains[cls];
        r[k] = sat8((o[k] * gain) >>> 4);
      end
      for (int w = 0; w < 4; w++) begin
        bit [31:0] word;
        for (int j = 0; j < 4; j++)
          word[8 * j +: 8] = r[4 * w + j][7:0];
        coef[128 + 4 * code + w] = word;
      end

      // correlation and range bins
      for (int n = 0; n < WINDOW_SAMPLES + 40; n++)
        pair[n] = x[n] + x[n + 1];
      for (int b = 0; b < BINS; b++) begin
        int best;
        best = -1;
        position[b] = 0;
        for (int q = 0; q < 4; q++) begin
          int lag;
          int acc;
          lag = 4 * b + q;
          acc = 0;
          for (int k = 0; k < 16; k++)
            acc += r[k] * pair[lag + 2 * k];
          if (acc < 0)
            acc = -acc;
          if (acc > best) begin
            best = acc;
            position[b] = q;
          end
        end
        magnitude[b] = best;
      end

      // detection and background update
      records.delete();
      detection_lags.delete();
      detection_magnitudes.delete();
      detections = 0;
      peak_magnitude = 0;
      next_valid = 1'b0;
      next_lag = 0;
      next_magnitude = 0;
      for (int b = 0; b < BINS; b++) begin
        int mean;
        int deviation;
        int scaled;
        int threshold;
        int left;
        int right;
        mean = background[b][15:0];
        deviation = background[b][31:16];
        scaled = magnitude[b] >> 4;
        if (scaled > 65535)
          scaled = 65535;
        threshold = mean + ((int'(k_factor) * (deviation > int'(dev_min) ? deviation : int'(dev_min))) >> 4);
        left = b > 0 ? magnitude[b - 1] : 0;
        right = b < BINS - 1 ? magnitude[b + 1] : 0;
        if (scaled > threshold && magnitude[b] > left && magnitude[b] >= right) begin
          int lag;
          lag = 4 * b + position[b];
          if (detections < 4)
            records.push_back(make_record(channel, 0, shot_number, lag, code, magnitude[b]));
          detections++;
          detection_lags.push_back(lag);
          detection_magnitudes.push_back(magnitude[b]);
          if (magnitude[b] > peak_magnitude)
            peak_magnitude = magnitude[b];
          if (!next_valid || magnitude[b] > next_magnitude) begin
            next_valid = 1'b1;
            next_lag = lag;
            next_magnitude = magnitude[b];
          end
        end else begin
          int error;
          int size;
          int new_mean;
          int new_deviation;
          error = scaled - mean;
          size = error < 0 ? -error : error;
          new_mean = mean + (error >>> 4);
          new_deviation = deviation + ((size - deviation) >>> 4);
          background[b] = {new_deviation[15:0], new_mean[15:0]};
        end
      end
      records.push_back(make_record(channel, 1, shot_number, detections > 2047 ? 2047 : detections, code,
                                    peak_magnitude));

      echo_valid = next_valid;
      echo_lag = next_lag;
      echo_magnitude = next_magnitude;
      shot_number = (shot_number + 1) % 4096;
    endfunction
  endclass

endpackage
