`timescale 1ns/1ps

module naranjilla_cor_tb;
  import cor_ref_pkg::*;

  // CONSTANTS
  localparam int SHOT_PERIOD = 1100;
  localparam int CAPTURE_DELAY = 16;
  localparam int SHOT_SPAN = 1800;
  localparam int BIST_CYCLES = 10240;
  localparam int BIST_WINDOW_SLACK = 16;
  localparam real PCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 40.0;
  localparam bit [31:0] ID_VALUE = 32'h4E43_0101;
  localparam bit [31:0] IDCODE_VALUE = 32'h2C0A_5001;
  localparam bit [31:0] ID_VALUE_1_3 = 32'h4E43_0100;
  localparam bit [31:0] IDCODE_VALUE_1_3 = 32'h1C0A_5001;
  localparam real LOST_BOUND_NS = 14 * PCLK_PERIOD;   // data lost: drop to IRQ_STATUS bit 2

  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_IRQ_STATUS = 16'h0004;
  localparam bit [15:0] ADDR_IRQ_MASK = 16'h0008;
  localparam bit [15:0] ADDR_HOP_POS = 16'h0100;
  localparam bit [15:0] ADDR_BIST_CTRL = 16'h0104;
  localparam bit [15:0] ADDR_BIST_STATUS = 16'h0108;
  localparam bit [15:0] ADDR_CH_STATE = 16'h010C;

  localparam int CH_CTRL = 'h0000;
  localparam int CH_STATUS = 'h0004;
  localparam int CH_SHOT_COUNT = 'h0008;
  localparam int CH_DROP_COUNT = 'h000C;
  localparam int CH_OVF_COUNT = 'h0010;
  localparam int CH_K = 'h0020;
  localparam int CH_DEV_MIN = 'h0024;
  localparam int CH_HOP_TABLE = 'h0080;
  localparam int CH_COEF = 'h0400;
  localparam int CH_BACKGROUND = 'h0800;
  localparam int CH_WINDOW0 = 'h1000;
  localparam int CH_WINDOW1 = 'h1800;

  localparam int OWNER_OFF = 0;
  localparam int OWNER_RUN = 1;
  localparam int OWNER_DRAIN = 2;
  localparam int OWNER_BIST = 3;

  localparam int IR_EXTEST = 0;
  localparam int IR_SAMPLE = 1;
  localparam int IR_IDCODE = 2;
  localparam int IR_MBIST_CTRL = 8;
  localparam int IR_MBIST_STATUS = 9;
  localparam int IR_BYPASS = 15;

  localparam int TAP_RESET = 0;
  localparam int TAP_IDLE = 1;
  localparam int TAP_SELECT_DR = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR = 4;
  localparam int TAP_EXIT1_DR = 5;
  localparam int TAP_PAUSE_DR = 6;
  localparam int TAP_EXIT2_DR = 7;
  localparam int TAP_UPDATE_DR = 8;
  localparam int TAP_SELECT_IR = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR = 11;
  localparam int TAP_EXIT1_IR = 12;
  localparam int TAP_PAUSE_IR = 13;
  localparam int TAP_EXIT2_IR = 14;
  localparam int TAP_UPDATE_IR = 15;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STRETCHES = 3;
  localparam int READY_PULSE = 4;

  // PORTS
  logic clk_smp;
  logic rst_smp_n = 1'b0;
  logic [31:0] adc_ch0 = 32'd0;
  logic [31:0] adc_ch1 = 32'd0;
  logic [31:0] adc_ch2 = 32'd0;
  logic [31:0] adc_ch3 = 32'd0;
  logic shot_trig = 1'b0;
  logic [63:0] ret_data;
  logic ret_valid;
  logic ret_ready = 1'b1;
  logic pclk;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = 16'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [3:0] apb_pstrb = 4'd0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic tck;
  logic trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  // Values that the test procedures set for the ports above
  bit rst_smp_n_drive = 1'b0;
  bit presetn_drive = 1'b0;
  bit trst_n_drive = 1'b0;
  bit apb_psel_drive = 1'b0;
  bit apb_penable_drive = 1'b0;
  bit apb_pwrite_drive = 1'b0;
  bit [15:0] apb_paddr_drive = 16'd0;
  bit [31:0] apb_pwdata_drive = 32'd0;
  bit [3:0] apb_pstrb_drive = 4'd0;
  bit tap_tms_drive = 1'b1;
  bit tap_tdi_drive = 1'b0;
  bit scan_mode_drive = 1'b0;
  bit scan_en_drive = 1'b0;

  naranjilla_cor dut (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .adc_ch0(adc_ch0),
    .adc_ch1(adc_ch1),
    .adc_ch2(adc_ch2),
    .adc_ch3(adc_ch3),
    .shot_trig(shot_trig),
    .ret_data(ret_data),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN CONTROL
  string test_name;
  int seed;
  int error_count = 0;
  real watchdog_ns = 5.0e6;
  real test_start_ns = 0.0;   // the watchdog counts from here
  bit verbose = 1'b0;
  bit release_1_3 = 1'b0;   // +release=1.3
  bit [31:0] id_value = ID_VALUE;
  bit [31:0] idcode_value = IDCODE_VALUE;

  // RANDOM NUMBERS
  bit [31:0] prng_state = 32'h1234_5678;
  bit [31:0] noise_state = 32'h0BAD_5EED;   // separate stream for samples outside captures

  // CLOCKS AND RESET TRACKING
  real smp_period = 8.0;
  real tck_shift_ns = 0.0;
  longint smp_edge = 0;
  real smp_edge_ns = 0.0;   // time of edge smp_edge
  int rst_low_run = 0;
  int rst_high_run = 0;
  bit domain_reset_seen = 1'b0;
  bit reset_flushed = 1'b0;
  bit smp_check_on = 1'b0;
  bit apb_check_on = 1'b0;
  longint peak_start_edge = -1;
  longint peak_end_edge = -1;
  real peak_start_ns = 0.0;
  real peak_end_ns = 0.0;
  real bist_peak_start_ns = 0.0;
  real bist_peak_end_ns = 0.0;
  real bist_seen_start_ns = 0.0;   // pclk edge that completed the start of the plain session on channel 1
  real bist_seen_end_ns = 0.0;   // rise of apb_irq at the end of that session
  real irq_rise_ns = 0.0;

  // MODELS AND CHANNEL STATE
  cor_channel_model model[4];
  bit ch_enabled[4];
  bit ch_any_accept[4];
  longint ch_last_accept[4];
  int ch_shot_count[4];
  int ch_drop_count[4];
  int ch_accepted_total[4];
  int hop_pos = 0;
  int watch_lag[4];   // a lag that every shot of the channel must report, or -1
  bit [31:0] cfg_coef[4][256];
  bit [31:0] cfg_background[4][512];
  bit [4:0] cfg_hop[4][32];
  bit [7:0] cfg_k[4];
  bit [15:0] cfg_dev_min[4];

  // SAMPLE AND TRIGGER DRIVER
  bit [31:0] pool[$];   // capture words of every scheduled shot, four channels each
  bit [31:0] stim_window[4][512];
  bit [31:0] saved_background[512];
  longint desc_edge[$];
  int desc_hold[$];
  int desc_base[$];
  int desc_group[$];
  bit desc_file[$];
  bit cap_active[4];
  longint cap_start[4];
  int cap_base[4];
  int trig_hold_left = 0;
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_stretch_left = 0;
  bit ready_level = 1'b1;
  int ready_max_stretch = 64;
  longint drive_edge = 0;
  longint ready_pulse_edge = -1;   // the one edge with ret_ready high in READY_PULSE
  longint burst_next = 0;   // refused triggers every other edge, with no shot stimulus
  int burst_left = 0;
  longint scan_edges[$];   // scan_mode changes, in edge order
  bit scan_levels[$];

  // RETURN STREAM SCOREBOARD
  bit [63:0] file_records[4][$];
  bit [63:0] expected_records[4][$];
  int expected_groups[4][$];   // 0 must arrive, above 0 a stall in which the FIFO may drop, below 0 cut by a reset
  int dropped_records[4];
  int dropping_group[4];
  int group_generated[4];
  bit stall_seen = 1'b0;
  bit [63:0] stall_data;
  bit order_capture = 1'b0;
  int return_order[$];   // channels of the transfers while order_capture is set
  int received_count[4];   // records of each channel since the clk_smp reset, so FIFO writes
  bit watch_on = 1'b0;   // looks for the first offer of a shot-end record
  int watch_channel = -1;   // -1 for any channel
  int watch_shot = 0;
  longint watch_seen_edge = -1;

  // APB MASTER AND MONITOR
  bit apb_lock = 1'b0;
  bit apb_abort_on_reset = 1'b0;
  int apb_timeout = 400;
  bit apb_error_seen = 1'b0;
  bit irq_mask[3];
  int irq_state[3];   // 0 clear, 1 set, 2 may be set by an event in flight
  real lost_earliest_ns[$];   // drops that IRQ_STATUS bit 2 must report, earliest time of each
  real lost_latest_ns[$];   // and latest edge that can end its cycle
  real lost_quiet_ns = 0.0;   // drops that may set bit 2 can do so until then
  real lost_clear_ns = 0.0;   // completing edge of the last write of 1 to bit 2
  int lost_timed = 0;
  real lost_longest_ns = 0.0;
  int irq_quiet = 0;
  bit irq_error_seen = 1'b0;
  bit irq_last = 1'b0;

  // MEMORY BIST
  bit [3:0] bist_flags[4];   // fail flags that a session on each channel must report

  // TAP MODEL
  int tap_state = TAP_RESET;
  bit [3:0] tap_ir = IR_IDCODE;
  bit [3:0] tap_ir_shift = 4'd0;
  bit [63:0] tap_dr_value = 64'd0;
  bit [63:0] tap_dr_known = 64'd0;
  int tap_dr_length = 1;
  bit tap_expected_tdo = 1'b0;
  bit tap_expected_known = 1'b1;
  bit tap_check_on = 1'b0;
  bit tap_reset_seen = 1'b0;
  bit tap_error_seen = 1'b0;
  int tdo_errors = 0;

  // CASE FILES
  bit [31:0] case_config[0:3207];
  bit [31:0] case_schedule[0:256];
  bit [31:0] case_samples[0:4 * 512 * 64 - 1];
  bit [63:0] case_expected[0:4096];

  // TESTBENCH PROCEDURES
  class bench;

    // RUN CONTROL
    static function void report_error(string text);
      error_count++;
      if (error_count <= 40)
        $display("BENCH ERROR at %0.1f ns: %s", $realtime, text);
    endfunction

    static task finish_run();
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    endtask

    static function void note(string text);
      $display("[%0.1f ns] %s", $realtime, text);
    endfunction

    static function void split_list(string text, output string items[$]);
      int start;
      items.delete();
      start = 0;
      for (int i = 0; i <= text.len(); i++)
        if (i == text.len() || text.getc(i) == ",") begin
          items.push_back(text.substr(start, i - 1));
          start = i + 1;
        end
    endfunction

    // RANDOM NUMBERS
    static function bit [31:0] rand32();
      prng_state ^= prng_state << 13;
      prng_state ^= prng_state >> 17;
      prng_state ^= prng_state << 5;
      return prng_state;
    endfunction

    static function int rand_range(int low, int high);
      bit [31:0] span;
      span = high - low + 1;
      return low + int'(rand32() % span);
    endfunction

    static function bit [31:0] noise32();
      noise_state ^= noise_state << 13;
      noise_state ^= noise_state >> 17;
      noise_state ^= noise_state << 5;
      return noise_state;
    endfunction

    // RESETS AND WAITS
    // Trigger at the coming edge falls into the clk_smp domain reset
    static function bit next_edge_in_reset();
      return rst_low_run >= 2 || (domain_reset_seen && rst_high_run < 3);
    endfunction

    static task wait_smp(int cycles);
      repeat (cycles) @(negedge clk_smp);
    endtask

    static task wait_pclk(int cycles);
      repeat (cycles) @(negedge pclk);
    endtask

    static task wait_edge(longint target);
      while (smp_edge < target)
        @(negedge clk_smp);
    endtask

    // SHOTS
    static function void domain_reset_bench();
      for (int ch = 0; ch < 4; ch++) begin
        model[ch].reset();
        ch_enabled[ch] = 1'b0;
        ch_any_accept[ch] = 1'b0;
        ch_shot_count[ch] = 0;
        ch_drop_count[ch] = 0;
        cap_active[ch] = 1'b0;
        received_count[ch] = 0;
        dropped_records[ch] = 0;
      end
      hop_pos = 0;
      if (irq_state[0] == 2)
        irq_state[0] = 0;
      lost_smp_reset();
    endfunction

    static function int pending_hop(int ahead);
      return (hop_pos + desc_edge.size() + ahead) % 32;
    endfunction

    static task schedule_shot(longint at_edge, int hold, int group, bit from_file);
      int base;
      if (at_edge <= smp_edge + 2)
        report_error($sformatf("bench: shot scheduled at at_edge %0d too late (now %0d)", at_edge, smp_edge));
      if (desc_edge.size() > 0 && at_edge <= desc_edge[desc_edge.size() - 1] + 1)
        report_error("bench: shots out of order");
      base = pool.size();
      for (int ch = 0; ch < 4; ch++)
        for (int i = 0; i < 512; i++)
          pool.push_back(stim_window[ch][i]);
      desc_edge.push_back(at_edge);
      desc_hold.push_back(hold);
      desc_base.push_back(base);
      desc_group.push_back(group);
      desc_file.push_back(from_file);
    endtask

    static function void take_file_records(int ch, int shot_number);
      bit [63:0] from_file[$];
      bit same;
      while (file_records[ch].size() > 0) begin
        bit [63:0] record;
        record = file_records[ch].pop_front();
        from_file.push_back(record);
        if (record[61:60] == 2'd1)
          break;
      end
      if (from_file.size() == 0 || from_file[from_file.size() - 1][61:60] != 2'd1) begin
        report_error($sformatf("case file: channel %0d has no records for shot %0d", ch, shot_number));
        return;
      end
      same = from_file.size() == model[ch].records.size();
      for (int i = 0; i < from_file.size() && same; i++)
        if (from_file[i] != model[ch].records[i])
          same = 1'b0;
      if (!same) begin
        report_error($sformatf("reference models differ: channel %0d shot %0d (case file %0d records, bench model %0d)",
                               ch, shot_number, from_file.size(), model[ch].records.size()));
        foreach (from_file[i])
          $display("    case file  %s", record_text(from_file[i]));
        foreach (model[ch].records[i])
          $display("    bench model %s", record_text(model[ch].records[i]));
      end
      foreach (from_file[i]) begin
        if (from_file[i][63:62] != ch[1:0])
          report_error($sformatf("case file: record of channel %0d in the file of channel %0d", from_file[i][63:62], ch));
        expect_record(ch, from_file[i], 0);
      end
    endfunction

    // A base below 0 marks a trigger of a refused burst, which has no stimulus
    static function void process_trigger(longint at_edge, int base, int group, bit from_file);
      bit refused;
      if (next_edge_in_reset()) begin
        note($sformatf("trigger at at_edge %0d falls into reset and is ignored", at_edge));
        return;
      end
      refused = 1'b0;
      if (group > 0)
        lost_possible($realtime);
      for (int ch = 0; ch < 4; ch++) begin
        int code;
        if (!ch_enabled[ch])
          continue;
        if (ch_any_accept[ch] && at_edge - ch_last_accept[ch] < SHOT_PERIOD) begin
          if (ch_drop_count[ch] < 65535)
            ch_drop_count[ch]++;
          refused = 1'b1;
          continue;
        end
        if (base < 0) begin
          report_error($sformatf("bench: channel %0d takes the burst trigger at edge %0d", ch, at_edge));
          continue;
        end
        if (cap_active[ch] && at_edge + CAPTURE_DELAY < cap_start[ch] + 512)
          report_error("bench: captures overlap");
        code = model[ch].hop_table[hop_pos];
        for (int i = 0; i < 512; i++)
          model[ch].window[i] = pool[base + 512 * ch + i];
        if (group < 0) begin
          // a reset ends this shot before its correlation, so its background update never happens
          for (int b = 0; b < 512; b++)
            saved_background[b] = model[ch].background[b];
          model[ch].run_shot(code);
          for (int b = 0; b < 512; b++)
            model[ch].background[b] = saved_background[b];
        end else begin
          model[ch].run_shot(code);
        end
        if (from_file)
          take_file_records(ch, ch_shot_count[ch]);
        else if (group >= 0)
          foreach (model[ch].records[i])
            expect_record(ch, model[ch].records[i], group);
        if (watch_lag[ch] >= 0) begin
          bit reported;
          reported = 1'b0;
          foreach (model[ch].records[i])
            if (model[ch].records[i][61:60] == 2'd0 && model[ch].records[i][47:37] == watch_lag[ch])
              reported = 1'b1;
          if (!reported) begin
            report_error($sformatf("steady target at lag %0d not reported in shot %0d of channel %0d",
                                   watch_lag[ch], ch_shot_count[ch], ch));
          end
        end
        ch_shot_count[ch] = (ch_shot_count[ch] + 1) % 4096;
        ch_accepted_total[ch]++;
        ch_any_accept[ch] = 1'b1;
        ch_last_accept[ch] = at_edge;
        cap_active[ch] = 1'b1;
        cap_start[ch] = at_edge + CAPTURE_DELAY;
        cap_base[ch] = base + 512 * ch;
      end
      if (refused)
        lost_drop(edge_time(at_edge), edge_time(at_edge));
      hop_pos = (hop_pos + 1) % 32;
    endfunction

    static function bit [31:0] drive_word(int ch, longint at_edge);
      bit [31:0] word;
      int index;
      if (cap_active[ch] && at_edge >= cap_start[ch] && at_edge < cap_start[ch] + 512) begin
        index = cap_base[ch] + int'(at_edge - cap_start[ch]);
        word = pool[index];
      end else begin
        word = noise32();
      end
      return word;
    endfunction

    static function bit next_ready();
      case (ready_mode)
        READY_LOW: return 1'b0;
        READY_RANDOM: return rand_range(0, 99) < ready_percent;
        READY_STRETCHES: begin
          if (ready_stretch_left <= 0) begin
            ready_level = ~ready_level;
            ready_stretch_left = rand_range(1, ready_max_stretch);
          end
          ready_stretch_left--;
          return ready_level;
        end
        READY_PULSE: return drive_edge == ready_pulse_edge;
        default: return 1'b1;
      endcase
    endfunction

    // RETURN STREAM SCOREBOARD
    static function void expect_record(int ch, bit [63:0] record, int group);
      expected_records[ch].push_back(record);
      expected_groups[ch].push_back(group);
    endfunction

    static function void record_received(bit [63:0] record);
      int ch;
      ch = record[63:62];
      received_count[ch]++;
      while (expected_records[ch].size() > 0 && expected_groups[ch][0] != 0 && expected_records[ch][0] != record) begin
        dropped_records[ch]++;
        dropping_group[ch] = expected_groups[ch][0];
        if (expected_groups[ch][0] > 0)
          lost_drop(0.0, $realtime);
        void'(expected_records[ch].pop_front());
        void'(expected_groups[ch].pop_front());
      end
      if (expected_records[ch].size() == 0) begin
        report_error($sformatf("unexpected record: %s", record_text(record)));
        return;
      end
      if (expected_records[ch][0] != record) begin
        report_error($sformatf("record mismatch on channel %0d\n    expected %s\n    seen     %s", ch,
                               record_text(expected_records[ch][0]), record_text(record)));
      end else if (expected_groups[ch][0] != 0 && dropping_group[ch] == expected_groups[ch][0]) begin
        report_error($sformatf("record kept after an earlier one of the same stall was dropped: %s", record_text(record)));
      end
      void'(expected_records[ch].pop_front());
      void'(expected_groups[ch].pop_front());
    endfunction

    static function int droppable_records();
      int total;
      total = 0;
      for (int ch = 0; ch < 4; ch++)
        for (int i = 0; i < expected_groups[ch].size(); i++)
          if (expected_groups[ch][i] > 0)
            total++;
      return total;
    endfunction

    static function int outstanding_records(bit count_droppable);
      int total;
      total = 0;
      for (int ch = 0; ch < 4; ch++)
        for (int i = 0; i < expected_groups[ch].size(); i++)
          if (count_droppable || expected_groups[ch][i] == 0)
            total++;
      return total;
    endfunction

    // Records of a stall group still queued after the drain were dropped by the FIFO
    static function void settle_drops(int group);
      for (int ch = 0; ch < 4; ch++) begin
        while (expected_records[ch].size() > 0 && expected_groups[ch][0] == group) begin
          dropped_records[ch]++;
          dropping_group[ch] = group;
          lost_drop(0.0, $realtime);
          void'(expected_records[ch].pop_front());
          void'(expected_groups[ch].pop_front());
        end
      end
    endfunction

    static task sample_returns();
      if (!smp_check_on)
        return;
      if ($isunknown(ret_valid)) begin
        report_error("ret_valid is unknown");
        return;
      end
      if (rst_low_run >= 3) begin
        if (ret_valid !== 1'b0)
          report_error("ret_valid high while the clk_smp domain is in reset");
        if (!reset_flushed) begin
          reset_flushed = 1'b1;
          for (int ch = 0; ch < 4; ch++) begin
            expected_records[ch].delete();
            expected_groups[ch].delete();
          end
        end
        stall_seen = 1'b0;
        return;
      end
      if (stall_seen && (ret_valid !== 1'b1 || ret_data !== stall_data))
        report_error($sformatf("record changed while ret_ready was low: held %s, now valid %b %s", record_text(stall_data),
                               ret_valid, record_text(ret_data)));
      stall_seen = 1'b0;
      if (watch_on && watch_seen_edge < 0 && ret_valid === 1'b1 && !$isunknown(ret_data) && ret_data[61:60] == 2'd1
          && ret_data[59:48] == watch_shot && (watch_channel < 0 || ret_data[63:62] == watch_channel))
        watch_seen_edge = smp_edge;
      if (ret_valid === 1'b1) begin
        if ($isunknown(ret_data)) begin
          report_error("ret_data unknown while ret_valid is high");
        end else if (ret_ready === 1'b1) begin
          record_received(ret_data);
          if (order_capture)
            return_order.push_back(ret_data[63:62]);
        end else begin
          stall_seen = 1'b1;
          stall_data = ret_data;
        end
      end
    endtask

    static task wait_records(int max_cycles, string what);
      int waited;
      waited = 0;
      while (outstanding_records(1'b0) > 0 && waited < max_cycles) begin
        wait_smp(16);
        waited += 16;
      end
      if (outstanding_records(1'b0) > 0) begin
        report_error($sformatf("%s: %0d records never arrived", what, outstanding_records(1'b0)));
        for (int ch = 0; ch < 4; ch++)
          for (int i = 0; i < expected_records[ch].size() && i < 3; i++)
            $display("    missing %s", record_text(expected_records[ch][i]));
        for (int ch = 0; ch < 4; ch++) begin
          expected_records[ch].delete();
          expected_groups[ch].delete();
        end
      end
    endtask

    // APB MASTER
    // Drives one transfer from its setup phase and returns at the sample point before the completing edge
    static task apb_phase(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                             output bit [31:0] rdata, output bit err, output int waits, output bit aborted);
      apb_psel_drive = 1'b1;
      apb_penable_drive = 1'b0;
      apb_pwrite_drive = write;
      apb_paddr_drive = addr;
      apb_pwdata_drive = write ? wdata : rand32();
      apb_pstrb_drive = write ? strb : 4'h0;
      @(negedge pclk);
      apb_penable_drive = 1'b1;
      waits = 0;
      aborted = 1'b0;
      rdata = 32'd0;
      err = 1'b0;
      forever begin
        #(PCLK_PERIOD / 4.0);
        if (apb_abort_on_reset && presetn !== 1'b1) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          err = apb_pslverr;
          if (!write && $isunknown(apb_prdata))
            report_error($sformatf("apb_prdata unknown reading %h", addr));
          break;
        end
        @(negedge pclk);
        waits++;
        if (waits > apb_timeout) begin
          report_error($sformatf("APB transfer to %h got no apb_pready", addr));
          aborted = 1'b1;
          break;
        end
      end
    endtask

    static task apb_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                              output bit [31:0] rdata, output bit err, output int waits);
      bit aborted;
      while (apb_lock)
        @(negedge pclk);
      apb_lock = 1'b1;
      @(negedge pclk);
      apb_phase(write, addr, wdata, strb, rdata, err, waits, aborted);
      @(negedge pclk);
      apb_psel_drive = 1'b0;
      apb_penable_drive = 1'b0;
      apb_lock = 1'b0;
      if (aborted)
        err = 1'b1;
      if (verbose)
        note($sformatf("APB %s %h data %h strobes %b: pslverr %b, %0d wait states", write ? "write" : "read", addr,
                       write ? wdata : rdata, strb, err, waits));
      if (write && !err)
        irq_register_written(addr, wdata, strb);
    endtask

    static task apb_write(bit [15:0] addr, bit [31:0] data);
      bit [31:0] rdata;
      bit err;
      int waits;
      apb_access(1'b1, addr, data, 4'hF, rdata, err, waits);
      if (err)
        report_error($sformatf("APB write %h to %h completed with apb_pslverr", data, addr));
    endtask

    static task apb_write_strobe(bit [15:0] addr, bit [31:0] data, bit [3:0] strb);
      bit [31:0] rdata;
      bit err;
      int waits;
      apb_access(1'b1, addr, data, strb, rdata, err, waits);
      if (err)
        report_error($sformatf("APB write %h strobes %b to %h completed with apb_pslverr", data, strb, addr));
    endtask

    static task apb_write_refused(bit [15:0] addr, bit [31:0] data, string why);
      bit [31:0] rdata;
      bit err;
      int waits;
      apb_access(1'b1, addr, data, 4'hF, rdata, err, waits);
      if (!err)
        report_error($sformatf("APB write to %h (%s) was not refused", addr, why));
    endtask

    static task apb_read(input bit [15:0] addr, output bit [31:0] data);
      bit err;
      int waits;
      apb_access(1'b0, addr, 32'd0, 4'h0, data, err, waits);
      if (err)
        report_error($sformatf("APB read of %h completed with apb_pslverr", addr));
    endtask

    static task apb_read_refused(bit [15:0] addr, string why);
      bit [31:0] data;
      bit err;
      int waits;
      apb_access(1'b0, addr, 32'd0, 4'h0, data, err, waits);
      if (!err)
        report_error($sformatf("APB read of %h (%s) was not refused", addr, why));
      else if (data != 32'd0)
        report_error($sformatf("refused APB read of %h returned %h, expected 0", addr, data));
    endtask

    static task apb_check(bit [15:0] addr, bit [31:0] expected, bit [31:0] mask, string what);
      bit [31:0] data;
      apb_read(addr, data);
      if ((data & mask) != (expected & mask))
        report_error($sformatf("%s: read %h from %h, expected %h (mask %h)", what, data, addr, expected, mask));
    endtask

    // Back-to-back writes with no idle cycle between transfers
    static task apb_burst_write(bit [15:0] addr[$], bit [31:0] data[$]);
      bit [31:0] rdata;
      bit err;
      int waits;
      bit aborted;
      while (apb_lock)
        @(negedge pclk);
      apb_lock = 1'b1;
      @(negedge pclk);
      foreach (addr[i]) begin
        apb_phase(1'b1, addr[i], data[i], 4'hF, rdata, err, waits, aborted);
        if (err || aborted)
          report_error($sformatf("APB burst write %h to %h failed", data[i], addr[i]));
        @(negedge pclk);
      end
      apb_psel_drive = 1'b0;
      apb_penable_drive = 1'b0;
      apb_lock = 1'b0;
    endtask

    static function bit [15:0] ch_addr(int ch, int offset);
      return 16'h2000 + 16'h2000 * ch[15:0] + offset[15:0];
    endfunction

    // INTERRUPT AND APB MONITOR
    static function bit [31:0] irq_mask_all();
      return release_1_3 ? 32'h3 : 32'h7;
    endfunction

    // Called on the pclk falling edge after the edge that completed the write
    static function void irq_register_written(bit [15:0] addr, bit [31:0] data, bit [3:0] strb);
      if (addr[15:2] == ADDR_IRQ_MASK[15:2] && strb[0]) begin
        irq_mask[0] = data[0];
        irq_mask[1] = data[1];
        irq_mask[2] = data[2] && !release_1_3;
        irq_quiet = 3;
      end
      if (addr[15:2] == ADDR_IRQ_STATUS[15:2] && strb[0]) begin
        for (int b = 0; b < 2; b++)
          if (data[b] && irq_state[b] == 1)
            irq_state[b] = 0;
        if (data[2])
          lost_cleared($realtime - PCLK_PERIOD / 2.0);
        irq_quiet = 3;
      end
    endfunction

    // DATA LOST
    static function real edge_time(longint at_edge);
      return smp_edge_ns + (at_edge - smp_edge) * smp_period;
    endfunction

    // A drop that must set IRQ_STATUS bit 2, in a cycle that ends between earliest_ns and latest_ns
    static function void lost_drop(real earliest_ns, real latest_ns);
      if (release_1_3)
        return;
      if (irq_state[2] == 0)
        irq_state[2] = 2;
      lost_earliest_ns.push_back(earliest_ns);
      lost_latest_ns.push_back(latest_ns);
    endfunction

    // A drop that may set the bit, no later than the bound after until_ns
    static function void lost_possible(real until_ns);
      if (release_1_3)
        return;
      if (irq_state[2] == 0)
        irq_state[2] = 2;
      if (until_ns + LOST_BOUND_NS > lost_quiet_ns)
        lost_quiet_ns = until_ns + LOST_BOUND_NS;
    endfunction

    static function bit lost_may_rise();
      return lost_latest_ns.size() > 0 || $realtime < lost_quiet_ns || droppable_records() > 0;
    endfunction

    static function void lost_to_possible(int i);
      lost_possible(lost_latest_ns[i]);
      lost_earliest_ns.delete(i);
      lost_latest_ns.delete(i);
    endfunction

    // The monitor samples a quarter period before a pclk rising edge. Once that edge lies past a
    // drop's bound, the bit must already show.
    static function void lost_deadlines();
      for (int i = lost_latest_ns.size() - 1; i >= 0; i--)
        if ($realtime + PCLK_PERIOD / 4.0 > lost_latest_ns[i] + LOST_BOUND_NS) begin
          irq_state[2] = 1;
          lost_earliest_ns.delete(i);
          lost_latest_ns.delete(i);
        end
    endfunction

    // A drop in the cycle of the clearing write or later must set the bit again. An earlier one
    // may, within its bound.
    static function void lost_cleared(real write_ns);
      lost_clear_ns = write_ns;
      if (release_1_3)
        return;
      for (int i = lost_latest_ns.size() - 1; i >= 0; i--)
        if (lost_earliest_ns[i] <= write_ns - PCLK_PERIOD)
          lost_to_possible(i);
      irq_state[2] = lost_may_rise() ? 2 : 0;
    endfunction

    // Called on every sample while presetn is low
    static function void lost_apb_reset();
      if (release_1_3)
        return;
      for (int i = lost_latest_ns.size() - 1; i >= 0; i--)
        lost_to_possible(i);
      if (lost_may_rise())
        lost_possible($realtime);
      irq_state[2] = lost_may_rise() ? 2 : 0;
    endfunction

    // A clk_smp reset can lower a request before it crosses, so recent drops may go unreported
    static function void lost_smp_reset();
      for (int i = lost_latest_ns.size() - 1; i >= 0; i--)
        lost_to_possible(i);
    endfunction

    static task irq_event_possible(int bit_index);
      if (irq_state[bit_index] == 0)
        irq_state[bit_index] = 2;
    endtask

    static task irq_event_done(int bit_index);
      irq_state[bit_index] = 1;
    endtask

    // Compares an IRQ_STATUS read with the expectation and settles bits that were in flight
    static task irq_check_status(string what);
      bit [31:0] data;
      apb_read(ADDR_IRQ_STATUS, data);
      if (data[31:3] != 0)
        report_error($sformatf("%s: IRQ_STATUS reserved bits %h", what, data));
      for (int b = 0; b < 3; b++) begin
        if (irq_state[b] == 0 && data[b])
          report_error($sformatf("%s: IRQ_STATUS bit %0d set", what, b));
        if (irq_state[b] == 1 && !data[b])
          report_error($sformatf("%s: IRQ_STATUS bit %0d clear", what, b));
        if (irq_state[b] == 2 && data[b])
          irq_state[b] = 1;
        else if (b == 2 && irq_state[b] == 2 && !lost_may_rise())
          irq_state[b] = 0;
      end
    endtask

    static task irq_clear(int bits);
      apb_write(ADDR_IRQ_STATUS, bits);
    endtask

    static task sample_apb();
      bit access;
      bit low;
      bit high;
      if (!apb_check_on)
        return;
      if ($isunknown({apb_pready, apb_pslverr, apb_irq})) begin
        if (!apb_error_seen)
          report_error($sformatf("APB outputs unknown: pready %b pslverr %b irq %b", apb_pready, apb_pslverr, apb_irq));
        apb_error_seen = 1'b1;
        return;
      end
      if (verbose && apb_irq !== irq_last)
        note($sformatf("apb_irq %b", apb_irq));
      irq_last = apb_irq;
      access = apb_psel === 1'b1 && apb_penable === 1'b1;
      if (!access && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
        report_error($sformatf("apb_pready %b apb_pslverr %b outside the access phase", apb_pready, apb_pslverr));
      if (access && apb_pready === 1'b0 && apb_pslverr !== 1'b0)
        report_error("apb_pslverr high while apb_pready is low");
      if (presetn !== 1'b1) begin
        irq_mask[0] = 1'b0;
        irq_mask[1] = 1'b0;
        irq_mask[2] = 1'b0;
        irq_state[0] = 0;
        irq_state[1] = 0;
        lost_apb_reset();
        irq_quiet = 3;
      end
      lost_deadlines();
      if (irq_quiet > 0) begin
        irq_quiet--;
        return;
      end
      low = 1'b0;
      high = 1'b0;
      for (int b = 0; b < 3; b++) begin
        low |= irq_state[b] == 1 && irq_mask[b];
        high |= irq_state[b] != 0 && irq_mask[b];
      end
      if ((apb_irq === 1'b1 && !high) || (apb_irq === 1'b0 && low)) begin
        if (!irq_error_seen)
          report_error($sformatf("apb_irq %b, expected %b (status %0d %0d %0d, mask %b %b %b)", apb_irq, low,
                                 irq_state[0], irq_state[1], irq_state[2], irq_mask[0], irq_mask[1], irq_mask[2]));
        irq_error_seen = 1'b1;
      end else begin
        irq_error_seen = 1'b0;
      end
    endtask

    // TAP MODEL
    static function int tap_next(int state, bit tms);
      case (state)
        TAP_RESET: return tms ? TAP_RESET : TAP_IDLE;
        TAP_IDLE: return tms ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_DR: return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
        TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_SHIFT_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_EXIT1_DR: return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
        TAP_PAUSE_DR: return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
        TAP_EXIT2_DR: return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
        TAP_UPDATE_DR: return tms ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_IR: return tms ? TAP_RESET : TAP_CAPTURE_IR;
        TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_SHIFT_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_EXIT1_IR: return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
        TAP_PAUSE_IR: return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
        TAP_EXIT2_IR: return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
        default: return tms ? TAP_SELECT_DR : TAP_IDLE;
      endcase
    endfunction

    // TAP DRIVER
    // Drives one rising edge of tck and returns the TDO value that this edge samples
    static task tap_step(input bit tms, input bit tdi, output bit tdo);
      @(negedge tck);
      tdo = tap_tdo;
      tap_tms_drive = tms;
      tap_tdi_drive = tdi;
      @(posedge tck);
      #1.0;
    endtask

    static task tap_steps(bit tms, int count);
      bit tdo;
      repeat (count)
        tap_step(tms, 1'b0, tdo);
    endtask

    static task tap_reset_by_tms();
      tap_steps(1'b1, 5);
      tap_steps(1'b0, 1);
    endtask

    static task tap_load_ir(input bit [3:0] code, output bit [3:0] captured);
      bit tdo;
      if (tap_state != TAP_IDLE)
        report_error($sformatf("bench: IR scan started in TAP state %0d", tap_state));
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      for (int i = 0; i < 4; i++) begin
        tap_step(i == 3, code[i], tdo);
        captured[i] = tdo;
      end
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
    endtask

    static task tap_instruction(bit [3:0] code);
      bit [3:0] captured;
      tap_load_ir(code, captured);
      if (captured != 4'b0001)
        report_error($sformatf("IR captured %b, expected 0001", captured));
    endtask

    // DR scan from Run-Test/Idle, passing through Pause-DR after pause_at bits when pause_at is above 0
    static task tap_scan_dr(input int length, input bit [63:0] data_in, input int pause_at, output bit [63:0] data_out);
      bit tdo;
      if (tap_state != TAP_IDLE)
        report_error($sformatf("bench: DR scan started in TAP state %0d", tap_state));
      data_out = 64'd0;
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      for (int i = 0; i < length; i++) begin
        bit leave;
        leave = i == length - 1 || (pause_at > 0 && i == pause_at - 1);
        tap_step(leave, data_in[i], tdo);
        data_out[i] = tdo;
        if (leave && i != length - 1) begin
          tap_step(1'b0, 1'b0, tdo);
          tap_step(1'b0, 1'b0, tdo);
          tap_step(1'b1, 1'b0, tdo);
          tap_step(1'b0, 1'b0, tdo);
        end
      end
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
    endtask

    static task tap_read_status(output bit [11:0] status);
      bit [63:0] data_out;
      if (tap_ir != IR_MBIST_STATUS)
        tap_instruction(IR_MBIST_STATUS);
      tap_scan_dr(12, 64'd0, 0, data_out);
      status = data_out[11:0];
    endtask

    // Shifts an MBIST_CTRL value and parks in Pause-DR, so that the update can be timed
    static task tap_prepare_start(int ch);
      bit tdo;
      bit [2:0] value;
      value = {1'b1, ch[1:0]};
      if (tap_ir != IR_MBIST_CTRL)
        tap_instruction(IR_MBIST_CTRL);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      for (int i = 0; i < 3; i++)
        tap_step(i == 2, value[i], tdo);
      tap_step(1'b0, 1'b0, tdo);
    endtask

    // From Pause-DR through Exit2-DR and Update-DR to Run-Test/Idle
    static task tap_fire_start();
      bit tdo;
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
    endtask

    static task tap_start(int ch);
      tap_prepare_start(ch);
      tap_fire_start();
    endtask

    // RESET DRIVERS
    static task pulse_smp_reset(int cycles);
      @(negedge clk_smp);
      #1.0;
      rst_smp_n_drive = 1'b0;
      repeat (cycles)
        @(negedge clk_smp);
      #1.0;
      rst_smp_n_drive = 1'b1;
    endtask

    static task pulse_presetn(int cycles);
      @(negedge pclk);
      presetn_drive = 1'b0;
      repeat (cycles)
        @(negedge pclk);
      presetn_drive = 1'b1;
    endtask

    static task pulse_trst(int cycles);
      @(negedge tck);
      trst_n_drive = 1'b0;
      repeat (cycles)
        @(negedge tck);
      trst_n_drive = 1'b1;
    endtask

    // Waits until the clk_smp domain has certainly left reset and the APB side has seen it
    static task settle_after_smp_reset();
      wait_smp(6);
      wait_pclk(6);
    endtask

    // CHANNEL HELPERS
    static task load_channel(int ch, bit with_background, bit with_reweighted);
      bit [15:0] addr[$];
      bit [31:0] data[$];
      addr.push_back(ch_addr(ch, CH_K));
      data.push_back({24'd0, cfg_k[ch]});
      addr.push_back(ch_addr(ch, CH_DEV_MIN));
      data.push_back({16'd0, cfg_dev_min[ch]});
      for (int e = 0; e < 32; e++) begin
        addr.push_back(ch_addr(ch, CH_HOP_TABLE + 4 * e));
        data.push_back({27'd0, cfg_hop[ch][e]});
      end
      for (int a = 0; a < (with_reweighted ? 256 : 128); a++) begin
        addr.push_back(ch_addr(ch, CH_COEF + 4 * a));
        data.push_back(cfg_coef[ch][a]);
      end
      if (with_background)
        for (int b = 0; b < 512; b++) begin
          addr.push_back(ch_addr(ch, CH_BACKGROUND + 4 * b));
          data.push_back(cfg_background[ch][b]);
        end
      apb_burst_write(addr, data);
      model[ch].k_factor = cfg_k[ch];
      model[ch].dev_min = cfg_dev_min[ch];
      for (int e = 0; e < 32; e++)
        model[ch].hop_table[e] = cfg_hop[ch][e];
      for (int a = 0; a < (with_reweighted ? 256 : 128); a++)
        model[ch].coef[a] = cfg_coef[ch][a];
      if (with_background)
        for (int b = 0; b < 512; b++)
          model[ch].background[b] = cfg_background[ch][b];
    endtask

    static task check_channel_config(int ch);
      apb_check(ch_addr(ch, CH_K), {24'd0, cfg_k[ch]}, 32'hFFFF_FFFF, "K");
      apb_check(ch_addr(ch, CH_DEV_MIN), {16'd0, cfg_dev_min[ch]}, 32'hFFFF_FFFF, "DEV_MIN");
      for (int e = 0; e < 32; e += 5)
        apb_check(ch_addr(ch, CH_HOP_TABLE + 4 * e), {27'd0, cfg_hop[ch][e]}, 32'hFFFF_FFFF, "HOP_TABLE");
      for (int a = 0; a < 256; a += 37)
        apb_check(ch_addr(ch, CH_COEF + 4 * a), model[ch].coef[a], 32'hFFFF_FFFF, "coefficient memory");
      for (int b = 0; b < 512; b += 73)
        apb_check(ch_addr(ch, CH_BACKGROUND + 4 * b), model[ch].background[b], 32'hFFFF_FFFF, "background memory");
    endtask

    // Reads the background memory back into the model, after a reset cut a correlation short
    static task resync_background(int ch);
      bit [31:0] data;
      for (int b = 0; b < 512; b++) begin
        apb_read(ch_addr(ch, CH_BACKGROUND + 4 * b), data);
        model[ch].background[b] = data;
      end
    endtask

    static task enable_channel(int ch);
      apb_write(ch_addr(ch, CH_CTRL), 32'd1);
      ch_enabled[ch] = 1'b1;
      ch_any_accept[ch] = 1'b0;
      model[ch].enter_run();
    endtask

    static task disable_channel(int ch);
      apb_write(ch_addr(ch, CH_CTRL), 32'd0);
      ch_enabled[ch] = 1'b0;
    endtask

    static task check_front(int ch, int owner, string what);
      bit [31:0] data;
      apb_read(ch_addr(ch, CH_STATUS), data);
      if (data[2:0] != owner[2:0] || data[31:12] != 0 || data[7:3] != 0)
        report_error($sformatf("%s: channel %0d STATUS %h, expected owner state %0d", what, ch, data, owner));
      if (data[11:8] > 8)
        report_error($sformatf("%s: channel %0d FIFO level %0d", what, ch, data[11:8]));
    endtask

    static task check_counters(int ch, string what);
      apb_check(ch_addr(ch, CH_SHOT_COUNT), ch_shot_count[ch], 32'hFFFF_FFFF, $sformatf("%s SHOT_COUNT", what));
      apb_check(ch_addr(ch, CH_DROP_COUNT), ch_drop_count[ch], 32'hFFFF_FFFF, $sformatf("%s DROP_COUNT", what));
      apb_check(ch_addr(ch, CH_OVF_COUNT), dropped_records[ch], 32'hFFFF_FFFF, $sformatf("%s OVF_COUNT", what));
    endtask

    static function bit [31:0] expected_ch_state();
      bit [31:0] value;
      value = 32'd0;
      for (int ch = 0; ch < 4; ch++)
        value[3 * ch +: 3] = ch_enabled[ch] ? OWNER_RUN : OWNER_OFF;
      return value;
    endfunction

    static task check_ch_state(string what);
      apb_check(ADDR_CH_STATE, expected_ch_state(), 32'hFFFF_FFFF, $sformatf("%s CH_STATE", what));
    endtask

    // Waits for a disabled channel to leave DRAIN
    static task wait_channel_off(int ch, int max_polls);
      bit [31:0] data;
      int polls;
      polls = 0;
      forever begin
        apb_read(ch_addr(ch, CH_STATUS), data);
        if (data[2:0] == OWNER_OFF)
          break;
        if (data[2:0] != OWNER_DRAIN)
          report_error($sformatf("channel %0d in state %0d while waiting for OFF", ch, data[2:0]));
        polls++;
        if (polls > max_polls) begin
          report_error($sformatf("channel %0d never left DRAIN", ch));
          break;
        end
        wait_smp(64);
      end
    endtask

    // STIMULUS
    static function void window_fill_noise(int ch, int amplitude);
      for (int i = 0; i < 512; i++) begin
        bit [31:0] word;
        for (int j = 0; j < 4; j++) begin
          int value;
          value = amplitude > 0 ? rand_range(-amplitude, amplitude) : 0;
          word[8 * j +: 8] = value[7:0];
        end
        stim_window[ch][i] = word;
      end
    endfunction

    static function int window_sample(int ch, int n);
      bit signed [7:0] value;
      value = stim_window[ch][n / 4][8 * (n % 4) +: 8];
      return int'(value);
    endfunction

    static function void window_set(int ch, int n, int value);
      if (n < 0 || n >= 2048)
        return;
      if (value > 127)
        value = 127;
      if (value < -128)
        value = -128;
      stim_window[ch][n / 4][8 * (n % 4) +: 8] = value[7:0];
    endfunction

    static function int code_coefficient(int ch, int code, int k);
      bit signed [7:0] value;
      value = cfg_coef[ch][4 * code + k / 4][8 * (k % 4) +: 8];
      return int'(value);
    endfunction

    // Adds an echo of the code's chip pattern at a lag, clipped to full scale as by the ADC
    static function void window_add_echo(int ch, int lag, int code, int amplitude);
      for (int k = 0; k < 16; k++)
        for (int t = 0; t < 2; t++) begin
          int n;
          n = lag + 2 * k + t;
          if (n < 2048)
            window_set(ch, n, window_sample(ch, n) + ((amplitude * code_coefficient(ch, code, k)) >>> 5));
        end
    endfunction

    static function bit [31:0] pack_code_word(int c0, int c1, int c2, int c3);
      return {c3[7:0], c2[7:0], c1[7:0], c0[7:0]};
    endfunction

    static function void set_code(int ch, int code, int values[16]);
      for (int w = 0; w < 4; w++)
        cfg_coef[ch][4 * code + w] = pack_code_word(values[4 * w], values[4 * w + 1], values[4 * w + 2], values[4 * w + 3]);
    endfunction

    // Random chip amplitudes of -2 to +2 with some values at the class limits
    static function void random_code(int ch, int code);
      int values[16];
      int choices[12];
      choices = '{64, 32, -32, -64, 33, -33, 1, -1, 48, -48, 20, -20};
      for (int k = 0; k < 16; k++)
        values[k] = choices[rand_range(0, 11)];
      set_code(ch, code, values);
    endfunction

    static function void default_config(int ch);
      cfg_k[ch] = 8'h40;
      cfg_dev_min[ch] = 16'h0010;
      for (int e = 0; e < 32; e++)
        cfg_hop[ch][e] = rand32();
      for (int c = 0; c < 32; c++)
        random_code(ch, c);
      for (int a = 128; a < 256; a++)
        cfg_coef[ch][a] = 32'd0;
      for (int b = 0; b < 512; b++) begin
        int mean;
        int deviation;
        mean = rand_range(20, 80);
        deviation = rand_range(5, 30);
        cfg_background[ch][b] = {deviation[15:0], mean[15:0]};
      end
    endfunction

    // Shot stimulus of noise and echoes at random lags, some of them clipping
    static function void random_shot_window(int ch, int code, int echoes, int noise, int amplitude_low,
                                               int amplitude_high);
      int lag;
      window_fill_noise(ch, noise);
      lag = rand_range(0, 120);
      for (int i = 0; i < echoes && lag < 2000; i++) begin
        window_add_echo(ch, lag, code, rand_range(amplitude_low, amplitude_high));
        lag += rand_range(60, 2000 / (echoes > 0 ? echoes : 1));
      end
    endfunction

    // TEST START
    // Sets what the tests change back to its value at time 0 and seeds the random numbers, so a
    // test that follows another in a run sees the state that it would see alone
    static function void start_test();
      test_start_ns = $realtime;
      watchdog_ns = 5.0e6;
      prng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h1357_9BDF);
      if (prng_state == 0)
        prng_state = 32'h1;
      noise_state = 32'h0BAD_5EED;
      tck_shift_ns = 0.0;
      hop_pos = 0;
      for (int ch = 0; ch < 4; ch++) begin
        model[ch] = new(ch);
        ch_enabled[ch] = 1'b0;
        ch_any_accept[ch] = 1'b0;
        ch_last_accept[ch] = 0;
        ch_shot_count[ch] = 0;
        ch_drop_count[ch] = 0;
        ch_accepted_total[ch] = 0;
        watch_lag[ch] = -1;
        dropped_records[ch] = 0;
        dropping_group[ch] = 0;
        group_generated[ch] = 0;
        cap_active[ch] = 1'b0;
        cap_start[ch] = 0;
        cap_base[ch] = 0;
        received_count[ch] = 0;
        file_records[ch].delete();
        expected_records[ch].delete();
        expected_groups[ch].delete();
        bist_flags[ch] = 4'd0;
        default_config(ch);
      end
      trig_hold_left = 0;
      ready_mode = READY_HIGH;
      ready_percent = 50;
      ready_stretch_left = 0;
      ready_level = 1'b1;
      ready_max_stretch = 64;
      ready_pulse_edge = -1;
      burst_left = 0;
      scan_edges.delete();
      scan_levels.delete();
      watch_on = 1'b0;
      stall_seen = 1'b0;
      order_capture = 1'b0;
      return_order.delete();
      apb_abort_on_reset = 1'b0;
      apb_timeout = 400;
      for (int b = 0; b < 3; b++) begin
        irq_mask[b] = 1'b0;
        irq_state[b] = 0;
      end
      lost_earliest_ns.delete();
      lost_latest_ns.delete();
      lost_quiet_ns = 0.0;
      lost_timed = 0;
      lost_longest_ns = 0.0;
    endfunction

    // POWER-ON
    static task power_on();
      rst_smp_n_drive = 1'b0;
      presetn_drive = 1'b0;
      trst_n_drive = 1'b0;
      apb_psel_drive = 1'b0;
      apb_penable_drive = 1'b0;
      apb_pwrite_drive = 1'b0;
      apb_paddr_drive = 16'd0;
      apb_pwdata_drive = 32'd0;
      apb_pstrb_drive = 4'd0;
      tap_tms_drive = 1'b1;
      tap_tdi_drive = 1'b0;
      scan_mode_drive = 1'b0;
      scan_en_drive = 1'b0;
      wait_smp(20);
      wait_pclk(2);
      @(negedge tck);
      trst_n_drive = 1'b1;
      @(negedge pclk);
      presetn_drive = 1'b1;
      @(negedge clk_smp);
      #1.0;
      rst_smp_n_drive = 1'b1;
      settle_after_smp_reset();
      tap_steps(1'b0, 1);
    endtask

    // COMMON END OF TEST
    static task final_checks();
      if (desc_edge.size() > 0)
        report_error($sformatf("bench: %0d shots were never triggered", desc_edge.size()));
      if (burst_left > 0)
        report_error($sformatf("bench: %0d burst triggers were never driven", burst_left));
      if (scan_edges.size() > 0)
        report_error($sformatf("bench: %0d scan_mode changes were never driven", scan_edges.size()));
      if (outstanding_records(1'b0) > 0)
        wait_records(4000, "end of test");
    endtask

    static task wait_all_shots(longint last_edge, string what);
      wait_edge(last_edge + SHOT_SPAN);
      wait_records(6000, what);
    endtask

    // Barker-13 code with three silent chips. Its low sidelobes keep the target first in range order.
    static function void barker_code(int ch, int code, int scale);
      int values[16];
      int pattern[13];
      pattern = '{1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1};
      for (int k = 0; k < 16; k++)
        values[k] = k < 13 ? pattern[k] * scale : 0;
      set_code(ch, code, values);
    endfunction

    // WORKLOAD
    static task test_workload();
      int shots;
      longint at_edge;
      longint extra_edges[$];
      int extra_shots;
      string name;
      watchdog_ns = 3.0e6;
      extra_shots = 6;

      // case files
      foreach (case_schedule[i])
        case_schedule[i] = 32'hFFFF_FFFF;
      foreach (case_config[i])
        case_config[i] = 32'hFFFF_FFFF;
      $readmemh("tests/cases/workload/config.hex", case_config);
      $readmemh("tests/cases/workload/schedule.hex", case_schedule);
      shots = case_schedule[0];
      if (shots < 1 || shots > 64 || case_config[3207] == 32'hFFFF_FFFF) begin
        report_error("case files tests/cases/workload are missing or unreadable");
        return;
      end
      $readmemh("tests/cases/workload/samples.hex", case_samples);
      for (int ch = 0; ch < 4; ch++) begin
        int count;
        foreach (case_expected[i])
          case_expected[i] = 64'hFFFF_FFFF_FFFF_FFFF;
        name = $sformatf("tests/cases/workload/expected_ch%0d.hex", ch);
        $readmemh(name, case_expected);
        count = case_expected[0];
        if (count < shots || count > 4096) begin
          report_error($sformatf("case file %s is missing or unreadable", name));
          return;
        end
        for (int i = 1; i <= count; i++)
          file_records[ch].push_back(case_expected[i]);
      end
      note($sformatf("workload: %0d shots from the case files, %0d more from the bench", shots, extra_shots));

      // configuration
      apb_check(ADDR_ID, id_value, 32'hFFFF_FFFF, "ID");
      for (int ch = 0; ch < 4; ch++) begin
        int base;
        base = 802 * ch;
        cfg_k[ch] = case_config[base][7:0];
        cfg_dev_min[ch] = case_config[base + 1][15:0];
        for (int e = 0; e < 32; e++)
          cfg_hop[ch][e] = case_config[base + 2 + e][4:0];
        for (int a = 0; a < 256; a++)
          cfg_coef[ch][a] = case_config[base + 34 + a];
        for (int b = 0; b < 512; b++)
          cfg_background[ch][b] = case_config[base + 290 + b];
        load_channel(ch, 1'b1, 1'b1);
      end
      for (int ch = 0; ch < 4; ch++)
        check_channel_config(ch);
      for (int ch = 0; ch < 4; ch++)
        enable_channel(ch);
      check_ch_state("workload start");

      // shots of the case files, then shots at exactly the period
      at_edge = smp_edge + 200;
      for (int s = 0; s < shots; s++) begin
        int spacing;
        spacing = case_schedule[1 + s];
        if (spacing < SHOT_PERIOD || spacing > 100000)
          report_error($sformatf("schedule.hex: spacing %0d of shot %0d", spacing, s));
        at_edge += spacing;
        for (int ch = 0; ch < 4; ch++)
          for (int i = 0; i < 512; i++)
            stim_window[ch][i] = case_samples[(s * 4 + ch) * 512 + i];
        schedule_shot(at_edge, 1 + s % 3, 0, 1'b1);
      end
      for (int j = 0; j < extra_shots; j++) begin
        at_edge += SHOT_PERIOD;
        for (int ch = 0; ch < 4; ch++)
          random_shot_window(ch, cfg_hop[ch][pending_hop(0)], rand_range(3, 6), 4, 40, 140);
        schedule_shot(at_edge, 1, 0, 1'b0);
        extra_edges.push_back(at_edge);
      end
      peak_start_edge = extra_edges[2] + CAPTURE_DELAY;
      peak_end_edge = extra_edges[3] + CAPTURE_DELAY;

      wait_all_shots(at_edge, "workload");
      for (int ch = 0; ch < 4; ch++) begin
        if (file_records[ch].size() > 0)
          report_error($sformatf("case file of channel %0d has %0d records beyond its shots", ch, file_records[ch].size()));
        check_counters(ch, "workload");
        check_front(ch, OWNER_RUN, "workload end");
        if (ch_accepted_total[ch] != shots + extra_shots)
          report_error($sformatf("channel %0d accepted %0d shots of %0d", ch, ch_accepted_total[ch], shots + extra_shots));
      end

      if (error_count == 0) begin
        $display("FIGURE shot_cycles %0d", (extra_edges[extra_shots - 1] - extra_edges[0]) / (extra_shots - 1));
        $display("FIGURE peak_start_ns %0.1f", peak_start_ns);
        $display("FIGURE peak_end_ns %0.1f", peak_end_ns);
      end

      for (int ch = 0; ch < 4; ch++)
        disable_channel(ch);
      check_ch_state("workload end");
    endtask

    // STEADY TARGET
    static task test_steady();
      int target[4];
      int amplitude[4];
      longint at_edge;
      int shots;
      watchdog_ns = 2.0e6;
      shots = 66;
      for (int ch = 0; ch < 4; ch++) begin
        for (int c = 0; c < 32; c++)
          barker_code(ch, c, c % 2 ? 64 : 48);
        for (int b = 0; b < 512; b++)
          cfg_background[ch][b] = {16'd16, 16'd600};
        load_channel(ch, 1'b1, 1'b0);
        enable_channel(ch);
        target[ch] = 300 + 133 * ch;
        amplitude[ch] = ch < 2 ? 30 : 110;
      end
      at_edge = smp_edge + 100;
      for (int s = 0; s < shots; s++) begin
        for (int ch = 0; ch < 4; ch++) begin
          window_fill_noise(ch, 1);
          window_add_echo(ch, target[ch], cfg_hop[ch][pending_hop(0)], amplitude[ch]);
        end
        schedule_shot(at_edge, 1, 0, 1'b0);
        at_edge += SHOT_PERIOD;
      end
      for (int ch = 0; ch < 4; ch++)
        watch_lag[ch] = target[ch];
      wait_all_shots(at_edge - SHOT_PERIOD, "steady");
      for (int ch = 0; ch < 4; ch++) begin
        watch_lag[ch] = -1;
        check_counters(ch, "steady");
        if (ch_accepted_total[ch] != shots)
          report_error($sformatf("steady: channel %0d took %0d shots of %0d", ch, ch_accepted_total[ch], shots));
      end
    endtask

    // IDLE
    static task test_idle();
      real idle_start;
      real idle_end;
      watchdog_ns = 1.0e6;
      for (int ch = 0; ch < 4; ch++)
        enable_channel(ch);
      check_ch_state("idle start");
      for (int ch = 0; ch < 4; ch++) begin
        check_front(ch, OWNER_RUN, "idle start");
        check_counters(ch, "idle start");
      end
      ready_mode = READY_RANDOM;
      wait_smp(10);
      idle_start = $realtime;
      wait_smp(12000);
      idle_end = $realtime;
      ready_mode = READY_HIGH;
      check_ch_state("idle end");
      for (int ch = 0; ch < 4; ch++) begin
        apb_check(ch_addr(ch, CH_STATUS), OWNER_RUN, 32'hFFFF_FFFF, "idle STATUS");
        check_counters(ch, "idle end");
      end
      irq_check_status("idle");
      for (int ch = 0; ch < 4; ch++)
        disable_channel(ch);
      check_ch_state("idle disabled");
      for (int ch = 0; ch < 4; ch++)
        apb_check(ch_addr(ch, CH_STATUS), OWNER_OFF, 32'hFFFF_FFFF, "idle disabled STATUS");
      if (error_count == 0) begin
        $display("FIGURE idle_start_ns %0.1f", idle_start);
        $display("FIGURE idle_end_ns %0.1f", idle_end);
      end
    endtask

    // MEMORY BIST

    static function void check_bist_word(bit [31:0] status, int busy, int done, int refused, int from_tap, int ch,
                                            string what);
      bit [3:0] flags;
      if (status[31:12] != 0 || status[7:6] != 0)
        report_error($sformatf("%s: BIST_STATUS reserved bits set (%h)", what, status));
      if (busy >= 0 && status[0] != busy[0])
        report_error($sformatf("%s: BIST_STATUS busy %b, expected %0d (%h)", what, status[0], busy, status));
      if (done >= 0 && status[1] != done[0])
        report_error($sformatf("%s: BIST_STATUS done %b, expected %0d (%h)", what, status[1], done, status));
      if (refused >= 0 && status[2] != refused[0])
        report_error($sformatf("%s: BIST_STATUS refused %b, expected %0d (%h)", what, status[2], refused, status));
      if (from_tap >= 0 && status[3] != from_tap[0])
        report_error($sformatf("%s: BIST_STATUS from-TAP %b, expected %0d (%h)", what, status[3], from_tap, status));
      if (ch >= 0 && status[5:4] != ch[1:0])
        report_error($sformatf("%s: BIST_STATUS channel %0d, expected %0d (%h)", what, status[5:4], ch, status));
      flags = ch >= 0 ? bist_flags[ch] : 4'd0;
      if (done == 1 && status[11:8] != flags)
        report_error($sformatf("%s: BIST fail flags %b, expected %b", what, status[11:8], flags));
    endfunction

    static task read_bist_status(output bit [31:0] status);
      apb_read(ADDR_BIST_STATUS, status);
    endtask

    static task check_owner_bist(int ch, string what);
      bit [31:0] expected;
      expected = expected_ch_state();
      expected[3 * ch +: 3] = OWNER_BIST;
      apb_check(ADDR_CH_STATE, expected, 32'hFFFF_FFFF, $sformatf("%s CH_STATE", what));
    endtask

    // Waits for the end of a session started at start_edge and checks that it took the March C- length
    static task wait_bist_end(longint start_edge, bit use_tap, output bit [31:0] status);
      bit [11:0] tap_status;
      wait_edge(start_edge + BIST_CYCLES - 300);
      if (use_tap) begin
        tap_read_status(tap_status);
        status = tap_status;
      end else begin
        read_bist_status(status);
      end
      if (status[0] != 1'b1 || status[1] != 1'b0)
        report_error($sformatf("BIST session ended before %0d cycles (status %h)", BIST_CYCLES - 300, status));
      while (status[0] == 1'b1 && smp_edge < start_edge + BIST_CYCLES + 600) begin
        wait_smp(24);
        if (use_tap) begin
          tap_read_status(tap_status);
          status = tap_status;
        end else begin
          read_bist_status(status);
        end
      end
      if (use_tap && status[1]) begin
        tap_read_status(tap_status);
        status = tap_status;
      end
      if (status[0] != 1'b0 || status[1] != 1'b1)
        report_error($sformatf("BIST session still running %0d cycles after its start (status %h)", smp_edge - start_edge,
                               status));
    endtask

    static task refused_apb_start(int ch, string why);
      apb_write_refused(ADDR_BIST_CTRL, 32'h100 | ch, why);
      irq_event_possible(1);
      wait_pclk(8);
      irq_event_done(1);
    endtask

    static task run_apb_bist(int ch, bit thorough);
      bit [31:0] status;
      bit [31:0] data;
      bit [31:0] rdata;
      bit err;
      int waits;
      longint start_edge;
      int other;
      bit refused;
      other = (ch + 1) % 4;
      refused = 1'b0;
      if (ch == 1)
        bist_peak_start_ns = $realtime;
      apb_access(1'b1, ADDR_BIST_CTRL, 32'h100 | ch, 4'hF, rdata, err, waits);
      if (err)
        report_error($sformatf("BIST start on idle channel %0d refused", ch));
      start_edge = smp_edge;
      if (ch == 1)
        bist_seen_start_ns = $realtime - PCLK_PERIOD / 2.0;
      irq_event_possible(0);
      read_bist_status(status);
      check_bist_word(status, 1, -1, 0, 0, ch, "APB BIST start");
      check_owner_bist(ch, "APB BIST");
      check_front(ch, OWNER_BIST, "APB BIST");

      if (thorough) begin
        // refused requests during a session
        apb_write_refused(ch_addr(ch, CH_K), 32'h11, "K write during BIST");
        apb_read_refused(ch_addr(ch, CH_K), "K read during BIST");
        apb_write_refused(ch_addr(ch, CH_COEF + 4 * 9), 32'h1234_5678, "coefficient write during BIST");
        apb_read_refused(ch_addr(ch, CH_BACKGROUND + 4 * 100), "background read during BIST");
        apb_read_refused(ch_addr(ch, CH_WINDOW0 + 4 * 3), "window read during BIST");
        apb_write_refused(ch_addr(ch, CH_CTRL), 32'd1, "enable during BIST");
        apb_check(ch_addr(ch, CH_CTRL), 32'd0, 32'hFFFF_FFFF, "CTRL after refused enable");
        apb_write(ch_addr(ch, CH_CTRL), 32'd0);
        check_front(ch, OWNER_BIST, "disable during BIST");

        // a second start from each port
        refused_apb_start(other, "second APB start during a session");
        refused = 1'b1;
        read_bist_status(status);
        check_bist_word(status, 1, 0, 1, 0, ch, "second APB start");
        irq_check_status("second APB start");
        irq_clear(2);
        tap_start((ch + 2) % 4);
        irq_event_possible(1);
        wait_smp(60);
        wait_pclk(10);
        irq_event_done(1);
        read_bist_status(status);
        check_bist_word(status, 1, 0, 1, 0, ch, "TAP start during an APB session");
        irq_check_status("TAP start during an APB session");
        irq_clear(2);

        // another channel stays open to the APB during the session
        apb_write(ch_addr(other, CH_K), 32'h5A);
        apb_check(ch_addr(other, CH_K), 32'h5A, 32'hFFFF_FFFF, "K of another channel during BIST");
        apb_write(ch_addr(other, CH_K), 32'h40);
      end

      wait_bist_end(start_edge, 1'b0, status);
      if (ch == 1) begin
        bist_peak_end_ns = $realtime;
        bist_seen_end_ns = irq_rise_ns;
      end
      check_bist_word(status, 0, 1, refused, 0, ch, "APB BIST end");
      wait_pclk(8);
      irq_event_done(0);
      irq_check_status("APB BIST end");
      irq_clear(1);
      check_ch_state("after BIST");
      check_front(ch, OWNER_OFF, "after BIST");
    endtask

    static task test_bist();
      bit [31:0] status;
      bit [31:0] rdata;
      bit [11:0] tap_status;
      bit err;
      int waits;
      longint start_edge;
      int accepted_apb;
      int accepted_tap;
      watchdog_ns = 2.0e6;

      apb_check(ADDR_BIST_STATUS, 32'd0, 32'hFFFF_FFFF, "BIST_STATUS after reset");
      apb_write(ADDR_IRQ_MASK, 32'h3);
      wait_smp(200);

      // APB sessions on every channel
      for (int ch = 0; ch < 4; ch++)
        run_apb_bist(ch, ch == 0);

      // start refused on a running channel
      enable_channel(3);
      refused_apb_start(3, "BIST start on a running channel");
      read_bist_status(status);
      check_bist_word(status, 0, 1, 1, 0, 3, "start on a running channel");
      irq_check_status("start on a running channel");
      irq_clear(2);
      disable_channel(3);

      // TAP session, with an APB start refused and a TAP reset during it
      tap_start(2);
      start_edge = smp_edge;
      irq_event_possible(0);
      wait_smp(100);
      tap_read_status(tap_status);
      check_bist_word(tap_status, 1, 0, 0, 1, 2, "TAP BIST start (TAP)");
      read_bist_status(status);
      check_bist_word(status, 1, 0, 0, 1, 2, "TAP BIST start (APB)");
      check_owner_bist(2, "TAP BIST");
      refused_apb_start(0, "APB start during a TAP session");
      irq_check_status("APB start during a TAP session");
      irq_clear(2);
      pulse_trst(1);
      tap_steps(1'b0, 1);
      read_bist_status(status);
      check_bist_word(status, 1, 0, 1, 1, 2, "TAP session after trst_n");
      wait_bist_end(start_edge, 1'b1, status);
      check_bist_word(status, 0, 1, 1, 1, 2, "TAP BIST end (TAP)");
      read_bist_status(status);
      check_bist_word(status, 0, 1, 1, 1, 2, "TAP BIST end (APB)");
      wait_pclk(8);
      irq_event_done(0);
      irq_check_status("TAP BIST end");
      irq_clear(1);

      // APB and TAP starts at the same time, each session ended by a clk_smp reset
      accepted_apb = 0;
      accepted_tap = 0;
      for (int point = 0; point < 16; point++) begin
        bit apb_refused;
        tap_prepare_start(1);
        tck_shift_ns = 1.7 + 0.9 * point;
        wait_pclk(2);

        // One of the two starts is refused, and its interrupt may come before the APB write ends.
        irq_event_possible(1);
        fork
          begin
            wait_pclk(point % 4);
            apb_access(1'b1, ADDR_BIST_CTRL, 32'h100, 4'hF, rdata, apb_refused, waits);
          end
          begin
            tap_fire_start();
          end
        join
        wait_smp(100);
        wait_pclk(10);
        irq_event_done(1);
        read_bist_status(status);
        if (apb_refused) begin
          accepted_tap++;
          check_bist_word(status, 1, 0, 1, 1, 1, $sformatf("simultaneous starts, point %0d (TAP won)", point));
          check_owner_bist(1, "simultaneous starts");
        end else begin
          accepted_apb++;
          check_bist_word(status, 1, 0, 1, 0, 0, $sformatf("simultaneous starts, point %0d (APB won)", point));
          check_owner_bist(0, "simultaneous starts");
        end
        irq_check_status("simultaneous starts");
        irq_clear(2);
        irq_event_possible(0);
        pulse_smp_reset(16);
        settle_after_smp_reset();
        apb_check(ADDR_BIST_STATUS, 32'd0, 32'hFFFF_FFFF, "BIST_STATUS after a reset ended the session");
        tap_read_status(tap_status);
        if (tap_status != 0)
          report_error($sformatf("MBIST_STATUS %h after a reset ended the session", tap_status));
        irq_check_status("reset during a session");
      end
      note($sformatf("simultaneous starts: APB accepted %0d times, TAP %0d times", accepted_apb, accepted_tap));

      // first shot after BIST on a zero background
      apb_check(ch_addr(0, CH_K), 32'h40, 32'hFFFF_FFFF, "K reset value");
      apb_check(ch_addr(0, CH_DEV_MIN), 32'h10, 32'hFFFF_FFFF, "DEV_MIN reset value");
      cfg_k[0] = 8'h40;
      cfg_dev_min[0] = 16'h10;
      for (int e = 0; e < 32; e++)
        cfg_hop[0][e] = e;
      for (int c = 0; c < 32; c++)
        barker_code(0, c, 64);
      for (int b = 0; b < 512; b++)
        cfg_background[0][b] = 32'd0;
      load_channel(0, 1'b1, 1'b0);
      enable_channel(0);
      begin
        longint at_edge;
        int lags[3];
        lags = '{150, 777, 1502};
        at_edge = smp_edge + 100;
        for (int s = 0; s < 2; s++) begin
          window_fill_noise(0, 1);
          foreach (lags[i])
            window_add_echo(0, lags[i] + s, cfg_hop[0][pending_hop(0)], 3 + i);
          schedule_shot(at_edge, 1, 0, 1'b0);
          wait_edge(at_edge);
          wait_smp(2);
          foreach (lags[i]) begin
            bit found;
            found = 1'b0;
            foreach (model[0].detection_lags[d])
              if (model[0].detection_lags[d] == lags[i] + s)
                found = 1'b1;
            if (!found)
              report_error($sformatf("after BIST: the model finds no echo at lag %0d", lags[i] + s));
          end
          if (model[0].detections > 20)
            report_error($sformatf("after BIST: %0d detections on a zero background", model[0].detections));
          at_edge += SHOT_PERIOD;
        end
        wait_all_shots(at_edge - SHOT_PERIOD, "after BIST");
      end
      disable_channel(0);

      // the plain session on channel 1 is the window of the BIST load
      check_element_windows();
      if (error_count == 0) begin
        $display("FIGURE bist_peak_start_ns %0.1f", bist_peak_start_ns);
        $display("FIGURE bist_peak_end_ns %0.1f", bist_peak_end_ns);
        for (int k = 0; k < 12; k++) begin
          $display("FIGURE bist_e%0d_start_ns %0.1f", k + 1, element_start_ns(k));
          $display("FIGURE bist_e%0d_end_ns %0.1f", k + 1, element_start_ns(k + 1));
        end
      end
    endtask

    // MARCH ELEMENT WINDOWS
    // Element k of the twelve (six per background) starts after the words of the elements before
    // it, one operation a cycle: 512 for w0 and the final r0, 1,024 for the four read-write ones.
    static function real element_start_ns(int k);
      int cycles;
      cycles = 0;
      for (int e = 0; e < k; e++)
        cycles += (e % 6 == 0 || e % 6 == 5) ? 512 : 1024;
      return bist_seen_start_ns + cycles * smp_period;
    endfunction

    // The start is taken at the pclk edge that completes its APB write, and the end at the rise
    // of apb_irq. Each trails the session by a crossing into pclk, and the end also by the
    // controller's flush, so the last window must end before apb_irq rises, by at most
    // BIST_WINDOW_SLACK cycles.
    static function void check_element_windows();
      real late;
      late = (bist_seen_end_ns - element_start_ns(12)) / smp_period;
      note($sformatf("BIST windows: start seen at %0.1f ns, apb_irq rose at %0.1f ns, %0.1f cycles after the last window",
                     bist_seen_start_ns, bist_seen_end_ns, late));
      if (bist_seen_end_ns <= bist_seen_start_ns)
        report_error("BIST windows: no rise of apb_irq seen at the end of the session on channel 1");
      else if (late < 0.0 || late > BIST_WINDOW_SLACK)
        report_error($sformatf("BIST windows: apb_irq rose %0.1f cycles after the last window, expected 0 to %0d", late,
                               BIST_WINDOW_SLACK));
    endfunction

    // FAULTY SRAMS
    // The rule of the SRAM models: a pattern names a macro when it ends where an element of the
    // macro's path ends, so u_ch1.u_win0 names one macro and u_win0 one in each channel.
    static function bit names_sram(string path, string pattern);
      string outer;
      string inner;
      outer = {path, "."};
      inner = {pattern, "."};
      for (int i = 0; i + inner.len() <= outer.len(); i++)
        if (outer.substr(i, i + inner.len() - 1) == inner)
          return 1'b1;
      return 1'b0;
    endfunction

    // Sets the fail flags that each channel's session must report from the faults that the SRAM
    // models take from +sram_fault (INSTANCE:PIN=VALUE, comma separated)
    static function void expect_faults();
      string list;
      string entries[$];
      string paths[4];
      paths = '{"u_win0.u_mem", "u_win1.u_mem", "u_coef.u_ram.u_mem", "u_bg.u_ram.u_mem"};
      for (int ch = 0; ch < 4; ch++)
        bist_flags[ch] = 4'd0;
      if (!$value$plusargs("sram_fault=%s", list))
        return;
      split_list(list, entries);
      foreach (entries[i]) begin
        int colon;
        bit named;
        colon = -1;
        for (int c = 0; c < entries[i].len() && colon < 0; c++)
          if (entries[i].getc(c) == ":")
            colon = c;
        if (colon < 1) begin
          report_error($sformatf("bench: cannot read the SRAM fault '%s'", entries[i]));
          continue;
        end
        named = 1'b0;
        for (int ch = 0; ch < 4; ch++)
          for (int m = 0; m < 4; m++)
            if (names_sram($sformatf("dut.u_ch%0d.%s", ch, paths[m]), entries[i].substr(0, colon - 1))) begin
              bist_flags[ch][m] = 1'b1;
              named = 1'b1;
            end
        if (!named)
          report_error($sformatf("bench: the SRAM fault '%s' names no SRAM", entries[i]));
      end
    endfunction

    // One session from APB or the TAP, read from both sides at its end
    static task fault_session(int ch, bit use_tap);
      bit [31:0] status;
      bit [11:0] tap_status;
      bit [31:0] rdata;
      bit err;
      int waits;
      longint start_edge;
      string side;
      side = use_tap ? "TAP" : "APB";
      if (use_tap) begin
        tap_start(ch);
      end else begin
        apb_access(1'b1, ADDR_BIST_CTRL, 32'h100 | ch, 4'hF, rdata, err, waits);
        if (err)
          report_error($sformatf("BIST start on idle channel %0d refused", ch));
      end
      start_edge = smp_edge;
      irq_event_possible(0);
      if (use_tap)
        wait_smp(100);
      read_bist_status(status);
      check_bist_word(status, 1, 0, 0, use_tap, ch, $sformatf("%s start on channel %0d (APB)", side, ch));
      tap_read_status(tap_status);
      check_bist_word(tap_status, 1, 0, 0, use_tap, ch, $sformatf("%s start on channel %0d (TAP)", side, ch));
      check_owner_bist(ch, $sformatf("%s session", side));

      wait_bist_end(start_edge, use_tap, status);
      check_bist_word(status, 0, 1, 0, use_tap, ch, $sformatf("%s session on channel %0d, end (%s)", side, ch, side));
      if (use_tap) begin
        read_bist_status(status);
        check_bist_word(status, 0, 1, 0, 1, ch, $sformatf("TAP session on channel %0d, end (APB)", ch));
      end else begin
        tap_read_status(tap_status);
        check_bist_word(tap_status, 0, 1, 0, 0, ch, $sformatf("APB session on channel %0d, end (TAP)", ch));
      end
      note($sformatf("%s session on channel %0d: fail flags %b, expected %b", side, ch, status[11:8], bist_flags[ch]));
      wait_pclk(8);
      irq_event_done(0);
      irq_check_status($sformatf("%s session on channel %0d, end", side, ch));
      irq_clear(1);
      check_ch_state($sformatf("after the %s session on channel %0d", side, ch));
      check_front(ch, OWNER_OFF, $sformatf("after the %s session", side));
    endtask

    // Sessions on every channel from each side, with the faults of the run's +sram_fault
    static task test_bist_faults();
      int clean;
      watchdog_ns = 1.5e6;
      expect_faults();
      clean = 0;
      for (int ch = 0; ch < 4; ch++)
        if (bist_flags[ch] == 0)
          clean++;
      if (clean == 4)
        report_error("bench: no SRAM fault given (+sram_fault)");
      if (clean == 0)
        report_error("bench: every channel has a faulty SRAM, and one must pass");

      apb_check(ADDR_BIST_STATUS, 32'd0, 32'hFFFF_FFFF, "BIST_STATUS after reset");
      apb_write(ADDR_IRQ_MASK, 32'h3);
      for (int ch = 0; ch < 4; ch++)
        fault_session(ch, 1'b0);
      for (int ch = 3; ch >= 0; ch--)
        fault_session(ch, 1'b1);
    endtask

    // TAP
    static task check_dr_length(int code, int expected_length);
      bit [63:0] data_in;
      bit [63:0] data_out;
      int total;
      total = expected_length + 12;
      data_in = {rand32(), rand32()};
      data_in[total - 1] = 1'b0;
      data_in[total - 2] = 1'b0;
      data_in[total - 3] = 1'b0;
      tap_scan_dr(total, data_in, 0, data_out);
      for (int i = 0; i < 12; i++)
        if (data_out[expected_length + i] != data_in[i])
          report_error($sformatf("instruction %h: DR of %0d bits does not pass TDI through (bit %0d)", code,
                                 expected_length, i));
      if (code == IR_IDCODE && data_out[31:0] != idcode_value)
        report_error($sformatf("IDCODE %h", data_out[31:0]));
      if (code == IR_MBIST_STATUS && data_out[11:0] != 0)
        report_error($sformatf("MBIST_STATUS %h with no session since reset", data_out[11:0]));
      if (code != IR_IDCODE && code != IR_MBIST_CTRL && code != IR_MBIST_STATUS && data_out[0] != 1'b0)
        report_error($sformatf("instruction %h: bypass register captured 1", code));
    endtask

    static task check_idcode(string what);
      bit [63:0] data_out;
      tap_scan_dr(32, {rand32(), rand32()}, 0, data_out);
      if (data_out[31:0] != idcode_value)
        report_error($sformatf("%s: IDCODE read %h", what, data_out[31:0]));
    endtask

    static task test_tap();
      bit [63:0] data_out;
      bit [3:0] captured;
      bit [11:0] tap_status;
      bit [31:0] status;
      bit tdo;
      watchdog_ns = 1.0e6;

      check_idcode("after trst_n");
      tap_load_ir(IR_BYPASS, captured);
      if (captured != 4'b0001)
        report_error($sformatf("IR captured %b", captured));
      check_dr_length(IR_BYPASS, 1);
      tap_reset_by_tms();
      check_idcode("after TMS reset");

      // every instruction code
      for (int code = 0; code < 16; code++) begin
        int length;
        tap_instruction(code);
        length = code == IR_IDCODE ? 32 : code == IR_MBIST_CTRL ? 3 : code == IR_MBIST_STATUS ? 12 : 1;
        check_dr_length(code, length);
      end

      // Pause-DR and Pause-IR
      tap_instruction(IR_IDCODE);
      tap_scan_dr(32, 64'd0, 13, data_out);
      if (data_out[31:0] != idcode_value)
        report_error($sformatf("IDCODE through Pause-DR %h", data_out[31:0]));
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b1, tdo);
      tap_step(1'b1, 1'b1, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b1, tdo);
      tap_step(1'b1, 1'b1, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      if (tap_ir != 4'hF)
        report_error("bench: Pause-IR sequence did not load BYPASS");
      check_dr_length(IR_BYPASS, 1);

      // Capture-DR straight to Exit1-DR, with nothing shifted
      tap_instruction(IR_IDCODE);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      check_idcode("after an empty DR scan");

      // Test-Logic-Reset from several states
      tap_instruction(IR_BYPASS);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b1, tdo);
      tap_reset_by_tms();
      check_idcode("TMS reset from Shift-DR");
      tap_instruction(IR_BYPASS);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_reset_by_tms();
      check_idcode("TMS reset from Pause-IR");

      // trst_n in the middle of a scan, then a scan in the first cycle after it
      tap_instruction(IR_BYPASS);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b1, tdo);
      tap_step(1'b0, 1'b1, tdo);
      tap_step(1'b0, 1'b0, tdo);
      pulse_trst(1);
      tap_tms_drive = 1'b0;
      tap_steps(1'b0, 1);
      check_idcode("first scan after trst_n");

      // TAP session, then a clk_smp reset while it runs
      tap_start(1);
      irq_event_possible(0);
      wait_smp(80);
      tap_read_status(tap_status);
      check_bist_word(tap_status, 1, 0, 0, 1, 1, "TAP start");
      read_bist_status(status);
      check_bist_word(status, 1, 0, 0, 1, 1, "TAP start (APB)");
      fork
        pulse_smp_reset(200);
        begin
          wait_smp(30);
          tap_read_status(tap_status);
          if (tap_status != 0)
            report_error($sformatf("MBIST_STATUS %h while the clk_smp domain is in reset", tap_status));
        end
      join
      settle_after_smp_reset();
      tap_read_status(tap_status);
      if (tap_status != 0)
        report_error($sformatf("MBIST_STATUS %h after the reset", tap_status));
      apb_check(ADDR_BIST_STATUS, 32'd0, 32'hFFFF_FFFF, "BIST_STATUS after the reset");
      irq_check_status("TAP session cut by reset");
      tap_instruction(IR_IDCODE);
      check_idcode("end of TAP test");
    endtask

    // APB
    static task check_unmapped(bit [15:0] addr);
      bit [31:0] data;
      bit err;
      int waits;
      apb_access(1'b0, addr, 32'd0, 4'h0, data, err, waits);
      if (!err || data != 0)
        report_error($sformatf("read of unmapped %h: pslverr %b data %h", addr, err, data));
      apb_access(1'b1, addr, rand32(), 4'hF, data, err, waits);
      if (!err)
        report_error($sformatf("write to unmapped %h completed without apb_pslverr", addr));
    endtask

    // An address with bits 1:0 set names no word: refused in the first access cycle, reading 0
    static task check_misaligned(bit [15:0] addr, bit [31:0] wdata, string what);
      bit [31:0] data;
      bit err;
      int waits;
      for (int offset = 1; offset < 4; offset++) begin
        apb_access(1'b0, addr + offset, 32'd0, 4'h0, data, err, waits);
        if (!err || data != 32'd0 || waits != 0)
          report_error($sformatf("%s: read of %h: pslverr %b data %h wait states %0d", what, addr + offset, err, data,
                                 waits));
        apb_access(1'b1, addr + offset, wdata, 4'hF, data, err, waits);
        if (!err || waits != 0)
          report_error($sformatf("%s: write of %h to %h: pslverr %b wait states %0d", what, wdata, addr + offset, err,
                                 waits));
      end
    endtask

    // Address walk, byte lanes and random words over one memory window
    static task check_memory(int ch, int offset, int words, string what);
      bit [31:0] shadow[int];
      int addresses[$];
      bit [31:0] data;
      addresses.push_back(0);
      for (int b = 1; b < words; b = b * 2)
        addresses.push_back(b);
      addresses.push_back(words - 1);
      addresses.push_back(words / 2 + 5);
      foreach (addresses[i]) begin
        shadow[addresses[i]] = rand32();
        apb_write(ch_addr(ch, offset + 4 * addresses[i]), shadow[addresses[i]]);
      end
      foreach (addresses[i])
        apb_check(ch_addr(ch, offset + 4 * addresses[i]), shadow[addresses[i]], 32'hFFFF_FFFF, what);
      for (int i = 0; i < 12; i++) begin
        int a;
        bit [3:0] strb;
        bit [31:0] value;
        a = addresses[rand_range(0, addresses.size() - 1)];
        strb = i < 4 ? 4'b0001 << i : rand32();
        value = rand32();
        apb_write_strobe(ch_addr(ch, offset + 4 * a), value, strb);
        for (int j = 0; j < 4; j++)
          if (strb[j])
            shadow[a][8 * j +: 8] = value[8 * j +: 8];
        apb_check(ch_addr(ch, offset + 4 * a), shadow[a], 32'hFFFF_FFFF, $sformatf("%s byte lanes %b", what, strb));
      end
      check_misaligned(ch_addr(ch, offset + 4 * addresses[1]), ~shadow[addresses[1]], what);
      apb_check(ch_addr(ch, offset + 4 * addresses[1]), shadow[addresses[1]], 32'hFFFF_FFFF,
                $sformatf("%s after misaligned writes", what));
    endtask

    static task test_apb();
      bit [31:0] data;
      bit [31:0] rdata;
      bit err;
      int waits;
      bit [4:0] table_values[32];
      longint at_edge;
      watchdog_ns = 1.5e6;

      // reset values and wait states
      apb_access(1'b0, ADDR_ID, 32'd0, 4'h0, data, err, waits);
      if (err || data != id_value || waits != 0)
        report_error($sformatf("ID read %h pslverr %b wait states %0d", data, err, waits));
      check_misaligned(ADDR_ID, 32'h0, "ID with address bits 1:0 set");
      apb_check(ADDR_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, "IRQ_STATUS reset");
      apb_check(ADDR_IRQ_MASK, 32'd0, 32'hFFFF_FFFF, "IRQ_MASK reset");
      apb_check(ADDR_HOP_POS, 32'd0, 32'hFFFF_FFFF, "HOP_POS reset");
      apb_check(ADDR_BIST_STATUS, 32'd0, 32'hFFFF_FFFF, "BIST_STATUS reset");
      apb_check(ADDR_CH_STATE, 32'd0, 32'hFFFF_FFFF, "CH_STATE reset");
      for (int ch = 0; ch < 4; ch++) begin
        apb_check(ch_addr(ch, CH_CTRL), 32'd0, 32'hFFFF_FFFF, "CTRL reset");
        apb_check(ch_addr(ch, CH_STATUS), 32'd0, 32'hFFFF_FFFF, "STATUS reset");
        check_counters(ch, "reset");
        apb_check(ch_addr(ch, CH_K), 32'h40, 32'hFFFF_FFFF, "K reset");
        apb_check(ch_addr(ch, CH_DEV_MIN), 32'h10, 32'hFFFF_FFFF, "DEV_MIN reset");
        for (int e = 0; e < 32; e++)
          apb_check(ch_addr(ch, CH_HOP_TABLE + 4 * e), e, 32'hFFFF_FFFF, "HOP_TABLE reset");
      end

      // global registers
      apb_access(1'b1, ADDR_IRQ_MASK, 32'hFFFF_FFFF, 4'hF, rdata, err, waits);
      if (err || waits != 0)
        report_error($sformatf("IRQ_MASK write pslverr %b wait states %0d", err, waits));
      irq_register_written(ADDR_IRQ_MASK, 32'hFFFF_FFFF, 4'hF);
      apb_check(ADDR_IRQ_MASK, irq_mask_all(), 32'hFFFF_FFFF, "IRQ_MASK all ones");
      apb_write_strobe(ADDR_IRQ_MASK, 32'h0, 4'b1110);
      apb_check(ADDR_IRQ_MASK, irq_mask_all(), 32'hFFFF_FFFF, "IRQ_MASK with lane 0 off");
      apb_write(ADDR_IRQ_MASK, 32'h4);
      apb_check(ADDR_IRQ_MASK, irq_mask_all() & 32'h4, 32'hFFFF_FFFF, "IRQ_MASK bit 2");
      apb_write_strobe(ADDR_IRQ_MASK, 32'h2, 4'b0001);
      apb_check(ADDR_IRQ_MASK, 32'h2, 32'hFFFF_FFFF, "IRQ_MASK lane 0");
      check_misaligned(ADDR_IRQ_MASK, 32'h1, "IRQ_MASK misaligned");
      apb_check(ADDR_IRQ_MASK, 32'h2, 32'hFFFF_FFFF, "IRQ_MASK after misaligned writes");
      apb_write(ADDR_IRQ_MASK, 32'h0);
      apb_write(ADDR_ID, 32'h0);
      apb_check(ADDR_ID, id_value, 32'hFFFF_FFFF, "ID after a write");
      apb_write_strobe(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 4'hF);
      apb_check(ADDR_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing nothing");

      // shared registers
      apb_write(ADDR_HOP_POS, 32'h1F);
      hop_pos = 31;
      apb_check(ADDR_HOP_POS, 32'h1F, 32'hFFFF_FFFF, "HOP_POS");
      apb_write(ADDR_HOP_POS, 32'hFFFF_FFE5);
      hop_pos = 5;
      apb_check(ADDR_HOP_POS, 32'h05, 32'hFFFF_FFFF, "HOP_POS reserved bits");
      apb_write_strobe(ADDR_HOP_POS, 32'h0C, 4'b1110);
      apb_check(ADDR_HOP_POS, 32'h05, 32'hFFFF_FFFF, "HOP_POS with lane 0 off");
      apb_write_strobe(ADDR_HOP_POS, 32'h1E, 4'b0001);
      hop_pos = 30;
      apb_check(ADDR_HOP_POS, 32'h1E, 32'hFFFF_FFFF, "HOP_POS lane 0");
      check_misaligned(ADDR_HOP_POS, 32'h3, "HOP_POS misaligned");
      apb_check(ADDR_HOP_POS, 32'h1E, 32'hFFFF_FFFF, "HOP_POS after misaligned writes");
      at_edge = smp_edge + 60;
      for (int i = 0; i < 3; i++) begin
        schedule_shot(at_edge, 1 + i, 0, 1'b0);
        at_edge += 40;
      end
      wait_edge(at_edge);
      wait_smp(4);
      apb_check(ADDR_HOP_POS, 32'h01, 32'hFFFF_FFFF, "HOP_POS after three triggers with every channel off");
      apb_write(ADDR_HOP_POS, 32'h0);
      hop_pos = 0;
      apb_write_strobe(ADDR_BIST_CTRL, 32'h100, 4'b0001);
      apb_write(ADDR_BIST_CTRL, 32'h003);
      check_misaligned(ADDR_BIST_CTRL, 32'h102, "BIST_CTRL misaligned");
      apb_check(ADDR_BIST_STATUS, 32'd0, 32'hFFFF_FFFF, "BIST_STATUS after writes without a start");
      apb_write(ADDR_CH_STATE, 32'hFFFF_FFFF);
      apb_check(ADDR_CH_STATE, 32'd0, 32'hFFFF_FFFF, "CH_STATE after a write");

      // channel registers
      for (int ch = 0; ch < 4; ch++) begin
        apb_write(ch_addr(ch, CH_K), 32'h1234_56A5);
        apb_check(ch_addr(ch, CH_K), 32'hA5, 32'hFFFF_FFFF, "K");
        apb_write_strobe(ch_addr(ch, CH_K), 32'h0, 4'b1110);
        apb_check(ch_addr(ch, CH_K), 32'hA5, 32'hFFFF_FFFF, "K with lane 0 off");
        apb_write_strobe(ch_addr(ch, CH_K), 32'h3C, 4'b0001);
        apb_check(ch_addr(ch, CH_K), 32'h3C, 32'hFFFF_FFFF, "K lane 0");
        check_misaligned(ch_addr(ch, CH_K), 32'hC3, "K misaligned");
        apb_check(ch_addr(ch, CH_K), 32'h3C, 32'hFFFF_FFFF, "K after misaligned writes");
        apb_write(ch_addr(ch, CH_DEV_MIN), 32'hFFFF_ABCD);
        apb_check(ch_addr(ch, CH_DEV_MIN), 32'hABCD, 32'hFFFF_FFFF, "DEV_MIN");
        apb_write_strobe(ch_addr(ch, CH_DEV_MIN), 32'h0000_1200, 4'b0010);
        apb_check(ch_addr(ch, CH_DEV_MIN), 32'h12CD, 32'hFFFF_FFFF, "DEV_MIN lane 1");
        apb_write_strobe(ch_addr(ch, CH_DEV_MIN), 32'h0000_0077, 4'b0001);
        apb_check(ch_addr(ch, CH_DEV_MIN), 32'h1277, 32'hFFFF_FFFF, "DEV_MIN lane 0");
        for (int e = 0; e < 32; e++)
          table_values[e] = rand32();
        for (int e = 0; e < 32; e++)
          apb_write(ch_addr(ch, CH_HOP_TABLE + 4 * e), {rand32() & 32'hFFFF_FFE0} | table_values[e]);
        for (int e = 0; e < 32; e++)
          apb_check(ch_addr(ch, CH_HOP_TABLE + 4 * e), table_values[e], 32'hFFFF_FFFF, "HOP_TABLE");
        apb_write_strobe(ch_addr(ch, CH_HOP_TABLE + 4 * 7), 32'h1F, 4'b1110);
        apb_check(ch_addr(ch, CH_HOP_TABLE + 4 * 7), table_values[7], 32'hFFFF_FFFF, "HOP_TABLE with lane 0 off");
        apb_write(ch_addr(ch, CH_CTRL), 32'hFFFF_FFFE);
        apb_check(ch_addr(ch, CH_CTRL), 32'd0, 32'hFFFF_FFFF, "CTRL after a write of enable 0");
        apb_write_strobe(ch_addr(ch, CH_CTRL), 32'h1, 4'b1110);
        apb_check(ch_addr(ch, CH_STATUS), OWNER_OFF, 32'hFFFF_FFFF, "STATUS after an enable with lane 0 off");
        check_misaligned(ch_addr(ch, CH_CTRL), 32'h1, "CTRL misaligned");
        apb_check(ch_addr(ch, CH_STATUS), OWNER_OFF, 32'hFFFF_FFFF, "STATUS after misaligned enables");
        apb_write(ch_addr(ch, CH_STATUS), 32'hFFFF_FFFF);
        apb_write(ch_addr(ch, CH_SHOT_COUNT), 32'hFFFF_FFFF);
        check_counters(ch, "after writes to read-only counters");
        apb_check(ch_addr(ch, CH_STATUS), 32'd0, 32'hFFFF_FFFF, "STATUS after a write");
        apb_write(ch_addr(ch, CH_K), 32'h40);
        apb_write(ch_addr(ch, CH_DEV_MIN), 32'h10);
      end

      // memory windows, walked on one channel each
      check_memory(0, CH_COEF, 256, "coefficient memory");
      check_memory(1, CH_BACKGROUND, 512, "background memory");
      check_memory(2, CH_WINDOW0, 512, "window 0 memory");
      check_memory(3, CH_WINDOW1, 512, "window 1 memory");
      for (int ch = 0; ch < 4; ch++) begin
        int offsets[4];
        offsets = '{CH_COEF + 4 * 255, CH_BACKGROUND + 4 * 511, CH_WINDOW0 + 4 * 511, CH_WINDOW1};
        foreach (offsets[i]) begin
          bit [31:0] lanes;
          data = rand32();
          apb_write(ch_addr(ch, offsets[i]), data);
          apb_check(ch_addr(ch, offsets[i]), data, 32'hFFFF_FFFF, $sformatf("memory word %h", offsets[i]));
          lanes = rand32();
          apb_write_strobe(ch_addr(ch, offsets[i]), lanes, 4'b0101);
          apb_check(ch_addr(ch, offsets[i]), {data[31:24], lanes[23:16], data[15:8], lanes[7:0]}, 32'hFFFF_FFFF,
                    $sformatf("memory word %h lanes 0101", offsets[i]));
        end
      end

      // unmapped addresses
      begin
        int globals[8];
        int locals[8];
        globals = '{'h000C, 'h0010, 'h00FC, 'h0110, 'h01FC, 'h0200, 'h1FFC, 'hA000};
        locals = '{'h0014, 'h0018, 'h001C, 'h0028, 'h007C, 'h0100, 'h0200, 'h03FC};
        foreach (globals[i])
          check_unmapped(globals[i]);
        check_unmapped(16'hC010);
        check_unmapped(16'hFFFC);
        for (int ch = 0; ch < 4; ch++)
          check_unmapped(ch_addr(ch, locals[(ch * 3) % 8]));
        foreach (locals[i])
          check_unmapped(ch_addr(1, locals[i]));
      end

      // refusals while running, and the interrupt mask
      for (int ch = 0; ch < 4; ch++)
        default_config(ch);
      load_channel(0, 1'b1, 1'b0);
      load_channel(1, 1'b0, 1'b0);
      enable_channel(1);
      apb_write(ch_addr(1, CH_CTRL), 32'd1);
      check_front(1, OWNER_RUN, "enabled");
      apb_write_refused(ch_addr(1, CH_K), 32'h33, "K write while running");
      apb_read_refused(ch_addr(1, CH_K), "K read while running");
      apb_write_refused(ch_addr(1, CH_DEV_MIN), 32'h33, "DEV_MIN write while running");
      apb_write_refused(ch_addr(1, CH_HOP_TABLE + 8), 32'h3, "HOP_TABLE write while running");
      apb_read_refused(ch_addr(1, CH_COEF + 4 * 17), "coefficient read while running");
      apb_write_refused(ch_addr(1, CH_BACKGROUND + 4 * 300), 32'h3, "background write while running");
      apb_read_refused(ch_addr(1, CH_WINDOW0 + 4 * 2), "window 0 read while running");
      apb_write_refused(ch_addr(1, CH_WINDOW1 + 4 * 2), 32'h3, "window 1 write while running");
      check_counters(1, "running");
      check_misaligned(ch_addr(1, CH_CTRL), 32'h0, "CTRL misaligned while running");
      check_front(1, OWNER_RUN, "misaligned disables");
      refused_apb_start(1, "BIST start while running");
      if (apb_irq !== 1'b0)
        report_error("apb_irq high with IRQ_MASK 0");
      irq_check_status("refused start");
      apb_write(ADDR_IRQ_MASK, 32'h2);
      wait_pclk(3);
      if (apb_irq !== 1'b1)
        report_error("apb_irq low with IRQ_STATUS bit 1 and its mask set");
      apb_write(ADDR_IRQ_MASK, 32'h1);
      wait_pclk(3);
      if (apb_irq !== 1'b0)
        report_error("apb_irq high with only the other mask bit set");
      apb_write(ADDR_IRQ_MASK, 32'h3);
      apb_write(ADDR_IRQ_STATUS, 32'h1);
      irq_check_status("clear of the other bit");
      apb_write_strobe(ADDR_IRQ_STATUS, 32'h2, 4'b1110);
      irq_check_status("clear with lane 0 off");
      check_misaligned(ADDR_IRQ_STATUS, 32'h3, "IRQ_STATUS misaligned");
      irq_check_status("misaligned clears");
      apb_write(ADDR_IRQ_STATUS, 32'h2);
      irq_check_status("clear");
      disable_channel(1);
      check_front(1, OWNER_OFF, "disabled with no shot");
      apb_check(ch_addr(1, CH_K), {24'd0, cfg_k[1]}, 32'hFFFF_FFFF, "K after refused writes");
      apb_check(ch_addr(1, CH_HOP_TABLE + 8), cfg_hop[1][2], 32'hFFFF_FFFF, "HOP_TABLE after a refused write");

      // DRAIN
      enable_channel(0);
      at_edge = smp_edge + 60;
      random_shot_window(0, cfg_hop[0][pending_hop(0)], 4, 3, 50, 120);
      schedule_shot(at_edge, 1, 0, 1'b0);
      wait_edge(at_edge + 200);
      disable_channel(0);
      check_front(0, OWNER_DRAIN, "disabled during a shot");
      apb_check(ADDR_CH_STATE, OWNER_DRAIN, 32'hFFFF_FFFF, "CH_STATE in DRAIN");
      apb_write_refused(ch_addr(0, CH_CTRL), 32'd1, "enable in DRAIN");
      apb_read_refused(ch_addr(0, CH_K), "K read in DRAIN");
      apb_write_refused(ch_addr(0, CH_COEF), 32'h0, "coefficient write in DRAIN");
      refused_apb_start(0, "BIST start in DRAIN");
      apb_write(ch_addr(0, CH_CTRL), 32'd0);
      check_front(0, OWNER_DRAIN, "disable again in DRAIN");
      irq_check_status("start in DRAIN");
      irq_clear(2);
      wait_channel_off(0, 60);
      if (outstanding_records(1'b0) > 0 && smp_edge > at_edge + SHOT_SPAN)
        report_error("channel left DRAIN before its records were out");
      wait_records(2000, "DRAIN shot");
      check_counters(0, "after DRAIN");
      apb_check(ch_addr(0, CH_COEF), cfg_coef[0][0], 32'hFFFF_FFFF, "coefficient after a refused write");
      check_ch_state("end of APB test");
    endtask

    // RESETS
    // Releases presetn and starts a transfer in the same pclk cycle
    static task presetn_with_access(input bit [15:0] addr, output bit [31:0] data, output bit err,
                                       output int waits);
      bit aborted;
      while (apb_lock)
        @(negedge pclk);
      apb_lock = 1'b1;
      @(negedge pclk);
      presetn_drive = 1'b0;
      repeat (4)
        @(negedge pclk);
      presetn_drive = 1'b1;
      apb_phase(1'b0, addr, 32'd0, 4'h0, data, err, waits, aborted);
      @(negedge pclk);
      apb_psel_drive = 1'b0;
      apb_penable_drive = 1'b0;
      apb_lock = 1'b0;
      if (aborted)
        err = 1'b1;
    endtask

    // Releases rst_smp_n and starts a clk_smp access in the first pclk cycle after
    static task access_after_smp_release(bit [15:0] addr, bit [31:0] expected);
      bit [31:0] data;
      bit err;
      int waits;
      bit aborted;
      while (apb_lock)
        @(negedge pclk);
      apb_lock = 1'b1;
      @(negedge pclk);
      apb_phase(1'b0, addr, 32'd0, 4'h0, data, err, waits, aborted);
      @(negedge pclk);
      apb_psel_drive = 1'b0;
      apb_penable_drive = 1'b0;
      apb_lock = 1'b0;
      if (aborted)
        report_error("access after the clk_smp reset never completed");
      else if (err && data != 0)
        report_error($sformatf("refused access after the reset read %h", data));
      else if (!err && data != expected)
        report_error($sformatf("access after the reset read %h from %h, expected %h", data, addr, expected));
    endtask

    static task reset_config_defaults(int ch);
      cfg_k[ch] = 8'h40;
      cfg_dev_min[ch] = 16'h10;
      for (int e = 0; e < 32; e++)
        cfg_hop[ch][e] = e;
    endtask

    static task traffic_shots(int count, longint first_edge, output longint last_edge);
      longint at_edge;
      at_edge = first_edge;
      for (int s = 0; s < count; s++) begin
        for (int ch = 0; ch < 4; ch++)
          random_shot_window(ch, cfg_hop[ch][pending_hop(0)], 3, 3, 40, 120);
        schedule_shot(at_edge, 1, 0, 1'b0);
        last_edge = at_edge;
        at_edge += SHOT_PERIOD;
      end
    endtask

    static task test_resets();
      bit [31:0] data;
      bit [31:0] rdata;
      bit err;
      int waits;
      longint at_edge;
      longint last_edge;
      bit [11:0] tap_status;
      bit tdo;
      watchdog_ns = 4.0e6;

      for (int ch = 0; ch < 2; ch++) begin
        load_channel(ch, 1'b1, 1'b0);
        enable_channel(ch);
      end

      // presetn alone in mid-traffic
      apb_write(ADDR_IRQ_MASK, 32'h3);
      refused_apb_start(0, "start on a running channel");
      irq_check_status("before presetn");
      traffic_shots(5, smp_edge + 100, last_edge);
      wait_edge(last_edge - 3 * SHOT_PERIOD + 700);
      apb_abort_on_reset = 1'b1;
      fork
        apb_access(1'b0, ch_addr(0, CH_SHOT_COUNT), 32'd0, 4'h0, rdata, err, waits);
        begin
          wait_pclk(4);
          presetn_with_access(ADDR_ID, data, err, waits);
          if (err || data != id_value)
            report_error($sformatf("ID read in the first cycle after presetn: %h pslverr %b", data, err));
          // The two-stage release synchronizer holds the first access for exactly two cycles.
          if (waits != 2)
            report_error($sformatf("access in the first cycle after presetn held for %0d wait states, expected 2",
                                   waits));
        end
      join
      apb_abort_on_reset = 1'b0;
      apb_check(ADDR_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, "IRQ_STATUS after presetn");
      apb_check(ADDR_IRQ_MASK, 32'd0, 32'hFFFF_FFFF, "IRQ_MASK after presetn");
      presetn_with_access(ch_addr(2, CH_K), data, err, waits);
      if (err || data != 32'h40)
        report_error($sformatf("clk_smp read in the first cycle after presetn: %h pslverr %b", data, err));
      check_ch_state("after presetn");

      // trst_n alone in mid-traffic, and a scan in the first cycle after it
      tap_instruction(IR_BYPASS);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b1, tdo);
      tap_step(1'b0, 1'b0, tdo);
      pulse_trst(1);
      tap_tms_drive = 1'b0;
      tap_steps(1'b0, 1);
      check_idcode("first scan after trst_n");
      wait_all_shots(last_edge, "presetn and trst_n in mid-traffic");
      for (int ch = 0; ch < 2; ch++)
        check_counters(ch, "after presetn");

      // rst_smp_n alone in mid-traffic, at its minimum length
      apb_write(ADDR_IRQ_MASK, 32'h1);
      traffic_shots(3, smp_edge + 100, last_edge);
      wait_edge(last_edge + 900);
      fork
        begin
          apb_access(1'b0, ch_addr(1, CH_SHOT_COUNT), 32'd0, 4'h0, rdata, err, waits);
          note($sformatf("access across the clk_smp reset: pslverr %b after %0d wait states", err, waits));
        end
        begin
          wait_pclk(2);
          pulse_smp_reset(16);
          access_after_smp_release(ch_addr(0, CH_K), 32'h40);
        end
        begin
          wait_smp(8);
          schedule_shot(smp_edge + 6, 1, 0, 1'b0);
        end
      join
      settle_after_smp_reset();
      apb_check(ADDR_HOP_POS, 32'd0, 32'hFFFF_FFFF, "HOP_POS after rst_smp_n (trigger in reset ignored)");
      apb_check(ADDR_CH_STATE, 32'd0, 32'hFFFF_FFFF, "CH_STATE after rst_smp_n");
      apb_check(ADDR_IRQ_MASK, 32'h1, 32'hFFFF_FFFF, "IRQ_MASK kept across rst_smp_n");
      for (int ch = 0; ch < 4; ch++) begin
        check_counters(ch, "after rst_smp_n");
        apb_check(ch_addr(ch, CH_K), 32'h40, 32'hFFFF_FFFF, "K after rst_smp_n");
        apb_check(ch_addr(ch, CH_DEV_MIN), 32'h10, 32'hFFFF_FFFF, "DEV_MIN after rst_smp_n");
        apb_check(ch_addr(ch, CH_HOP_TABLE + 4 * 9), 9, 32'hFFFF_FFFF, "HOP_TABLE after rst_smp_n");
      end
      resync_background(0);
      reset_config_defaults(0);
      enable_channel(0);
      at_edge = smp_edge + 40;
      for (int s = 0; s < 2; s++) begin
        random_shot_window(0, cfg_hop[0][pending_hop(0)], 3, 3, 40, 120);
        schedule_shot(at_edge, 1, 0, 1'b0);
        at_edge += SHOT_PERIOD;
      end
      wait_all_shots(at_edge - SHOT_PERIOD, "after rst_smp_n");
      check_counters(0, "after rst_smp_n shots");

      // every reset together at its minimum length
      fork
        pulse_smp_reset(16);
        pulse_trst(1);
        begin
          #2.0;
          presetn_with_access(ADDR_ID, data, err, waits);
          if (err || data != id_value)
            report_error($sformatf("ID read after all resets: %h pslverr %b", data, err));
        end
      join
      tap_tms_drive = 1'b0;
      tap_steps(1'b0, 1);
      check_idcode("after all resets");
      settle_after_smp_reset();
      check_ch_state("after all resets");
      apb_check(ADDR_IRQ_MASK, 32'd0, 32'hFFFF_FFFF, "IRQ_MASK after all resets");
      enable_channel(0);
      at_edge = smp_edge + 40;
      random_shot_window(0, cfg_hop[0][pending_hop(0)], 3, 3, 40, 120);
      schedule_shot(at_edge, 1, 0, 1'b0);
      wait_all_shots(at_edge, "after all resets");
      disable_channel(0);

      // Configuration writes as the last core access of every channel, then rst_smp_n and a shot
      // of zero samples. The shot opens the channel clock gates while that write is still on the
      // core's request lines, and it reports no detection whatever the background holds. Over
      // the rounds every HOP_TABLE entry of every channel, K and DEV_MIN are written last.
      for (int round = 0; round < 34; round++) begin
        int entry[4];
        for (int ch = 0; ch < 4; ch++) begin
          entry[ch] = (round + 8 * ch) % 32;
          if (round < 32)
            apb_write(ch_addr(ch, CH_HOP_TABLE + 4 * entry[ch]), 31 - entry[ch]);
          else
            apb_write(ch_addr(ch, round == 32 ? CH_K : CH_DEV_MIN), 32'h0000_5A5A);
        end
        pulse_smp_reset(16);
        settle_after_smp_reset();
        for (int ch = 0; ch < 4; ch++) begin
          enable_channel(ch);
          window_fill_noise(ch, 0);
        end
        at_edge = smp_edge + 40;
        schedule_shot(at_edge, 1, 0, 1'b0);
        wait_edge(at_edge + 60);
        for (int ch = 0; ch < 4; ch++)
          disable_channel(ch);
        wait_all_shots(at_edge, "zero shot after rst_smp_n");
        for (int ch = 0; ch < 4; ch++) begin
          wait_channel_off(ch, 10);
          if (round < 32)
            apb_check(ch_addr(ch, CH_HOP_TABLE + 4 * entry[ch]), entry[ch], 32'hFFFF_FFFF,
                      "HOP_TABLE after a write, rst_smp_n and a shot");
          else
            apb_check(ch_addr(ch, round == 32 ? CH_K : CH_DEV_MIN), round == 32 ? 32'h40 : 32'h10, 32'hFFFF_FFFF,
                      "configuration after a write, rst_smp_n and a shot");
        end
      end

      // rst_smp_n in each cycle of a request crossing into clk_smp
      for (int point = 0; point < 42; point++) begin
        int kind;
        kind = point % 3;
        fork
          begin
            case (kind)
              0: apb_access(1'b1, ch_addr(2, CH_K), 32'h11 + point, 4'hF, rdata, err, waits);
              1: apb_access(1'b1, ADDR_BIST_CTRL, 32'h102, 4'hF, rdata, err, waits);
              default: apb_access(1'b1, ADDR_HOP_POS, 32'h9, 4'hF, rdata, err, waits);
            endcase
          end
          begin
            wait_pclk(point / 3);
            #(2.7 * ((point / 3) % 3));
            pulse_smp_reset(16);
          end
        join
        settle_after_smp_reset();
        apb_check(ch_addr(2, CH_K), 32'h40, 32'hFFFF_FFFF, $sformatf("K after a reset at request point %0d", point));
        apb_check(ADDR_BIST_STATUS, 32'd0, 32'hFFFF_FFFF, $sformatf("BIST_STATUS after a reset at request point %0d", point));
        apb_check(ADDR_HOP_POS, 32'd0, 32'hFFFF_FFFF, $sformatf("HOP_POS after a reset at request point %0d", point));
        irq_state[0] = 0;
      end
      irq_check_status("request sweep");

      // rst_smp_n in each cycle of the weight update
      begin
        int code_a[16];
        int code_b[16];
        bit [31:0] reweighted[4];
        code_a = '{64, -64, 64, 64, -64, 32, -32, 64, 64, -64, 32, 64, -64, -32, 64, 64};
        code_b = '{64, 32, -64, -32, 64, 127, -128, 33, -33, 64, 1, -1, 64, -64, 32, 48};
        set_code(0, 0, code_a);
        set_code(0, 1, code_b);
        reset_config_defaults(0);
        for (int w = 0; w < 4; w++)
          cfg_coef[0][132 + w] = 32'd0;
        for (int b = 0; b < 512; b++)
          cfg_background[0][b] = {16'd12, 16'd40};
        load_channel(0, 1'b1, 1'b1);
        for (int w = 0; w < 4; w++)
          reweighted[w] = 32'd0;
        for (int step = -2; step <= 16; step++) begin
          longint edge_a;
          longint edge_b;
          bit [31:0] after_b[4];
          enable_channel(0);
          edge_a = smp_edge + 40;
          edge_b = edge_a + 1300;
          window_fill_noise(0, 3);
          window_add_echo(0, 901, 0, 60);
          schedule_shot(edge_a, 1, 0, 1'b0);
          window_fill_noise(0, 3);
          window_add_echo(0, 901, 1, 120);
          schedule_shot(edge_b, 1, -1, 1'b0);
          wait_edge(edge_b);
          wait_smp(1);
          for (int w = 0; w < 4; w++)
            after_b[w] = model[0].coef[132 + w];
          if (after_b[0] == cfg_coef[0][4] && after_b[1] == cfg_coef[0][5] && after_b[2] == cfg_coef[0][6])
            report_error("bench: the weight update of the reset sweep has gains of 1");
          wait_edge(edge_b + 527 + step - 3);
          pulse_smp_reset(16);
          settle_after_smp_reset();
          for (int w = 0; w < 8; w++)
            apb_check(ch_addr(0, CH_COEF + 4 * w), cfg_coef[0][w], 32'hFFFF_FFFF,
                      $sformatf("original coefficient %0d after a reset in update cycle %0d", w, step));
          for (int w = 0; w < 4; w++) begin
            apb_read(ch_addr(0, CH_COEF + 4 * (132 + w)), data);
            if (data != reweighted[w] && data != after_b[w])
              report_error($sformatf("reweighted word %0d is %h after a reset in update cycle %0d (old %h, new %h)", w,
                                     data, step, reweighted[w], after_b[w]));
            reweighted[w] = data;
            model[0].coef[132 + w] = data;
          end
        end
        for (int a = 0; a < 128; a++)
          apb_check(ch_addr(0, CH_COEF + 4 * a), cfg_coef[0][a], 32'hFFFF_FFFF, "original coefficients after the sweep");
      end
    endtask

    static task test_backpressure();
      longint at_edge;
      int kept[4];
      int nine;
      int held;
      bit [31:0] data;
      watchdog_ns = 3.0e6;
      for (int ch = 0; ch < 4; ch++) begin
        load_channel(ch, 1'b1, 1'b0);
        enable_channel(ch);
      end

      // random ready, then random stretches
      ready_mode = READY_RANDOM;
      ready_percent = 40;
      at_edge = smp_edge + 100;
      for (int s = 0; s < 8; s++) begin
        if (s == 4) begin
          wait_edge(at_edge - 50);
          ready_mode = READY_STRETCHES;
          ready_max_stretch = 48;
        end
        for (int ch = 0; ch < 4; ch++)
          random_shot_window(ch, cfg_hop[ch][pending_hop(0)], 6, 3, 60, 140);
        schedule_shot(at_edge, 1, 0, 1'b0);
        at_edge += SHOT_PERIOD;
      end
      wait_all_shots(at_edge - SHOT_PERIOD, "random ready");
      ready_mode = READY_HIGH;
      for (int ch = 0; ch < 4; ch++)
        check_counters(ch, "random ready");

      // ret_ready low over three shots, two channels draining meanwhile
      at_edge = smp_edge + 100;
      wait_edge(at_edge - 20);
      ready_mode = READY_LOW;
      for (int s = 0; s < 3; s++) begin
        for (int ch = 0; ch < 4; ch++)
          random_shot_window(ch, cfg_hop[ch][pending_hop(0)], 6, 3, 60, 140);
        schedule_shot(at_edge, 1, 1, 1'b0);
        at_edge += SHOT_PERIOD;
      end
      wait_edge(at_edge - SHOT_PERIOD + 300);
      disable_channel(2);
      disable_channel(3);
      wait_edge(at_edge - SHOT_PERIOD + SHOT_SPAN);
      for (int ch = 0; ch < 4; ch++) begin
        group_generated[ch] = 0;
        for (int i = 0; i < expected_groups[ch].size(); i++)
          if (expected_groups[ch][i] == 1)
            group_generated[ch]++;
        apb_read(ch_addr(ch, CH_STATUS), data);
        if (data[2:0] != (ch < 2 ? OWNER_RUN : OWNER_OFF))
          report_error($sformatf("channel %0d in state %0d with its FIFO held", ch, data[2:0]));
        if (group_generated[ch] >= 9 && data[11:8] != 8)
          report_error($sformatf("channel %0d FIFO level %0d with ret_ready held low, expected 8", ch, data[11:8]));
      end
      check_ch_state("stalled");

      // every FIFO is full, so the drain takes the channels in strict rotation after the held one
      if (!stall_seen)
        report_error("no record held in the output register with ret_ready low");
      held = stall_data[63:62];
      return_order.delete();
      order_capture = 1'b1;
      ready_mode = READY_HIGH;
      wait_smp(200);
      order_capture = 1'b0;
      if (return_order.size() < 25)
        report_error($sformatf("only %0d records in the first 200 cycles of the drain", return_order.size()));
      for (int i = 0; i < 25 && i < return_order.size(); i++)
        if (return_order[i] != (held + i) % 4) begin
          report_error($sformatf("drain transfer %0d from channel %0d, expected %0d (record held from channel %0d)", i,
                                 return_order[i], (held + i) % 4, held));
          break;
        end
      settle_drops(1);
      nine = 0;
      for (int ch = 0; ch < 4; ch++) begin
        kept[ch] = group_generated[ch] - dropped_records[ch];
        note($sformatf("channel %0d: %0d records in the stall, %0d kept", ch, group_generated[ch], kept[ch]));
        if (group_generated[ch] < 10)
          report_error($sformatf("bench: channel %0d made only %0d records in the stall", ch, group_generated[ch]));
        if (kept[ch] != 8 && kept[ch] != 9)
          report_error($sformatf("channel %0d kept %0d records with ret_ready low, expected 8 (9 with the output register)",
                                 ch, kept[ch]));
        if (kept[ch] == 9)
          nine++;
        check_counters(ch, "after the stall");
      end
      if (nine > 1)
        report_error($sformatf("%0d channels kept nine records", nine));
      wait_pclk(2 * 14);
      irq_check_status("after the stall");
      for (int ch = 0; ch < 4; ch++)
        apb_check(ch_addr(ch, CH_STATUS), ch < 2 ? OWNER_RUN : OWNER_OFF, 32'hFFFF_FFFF, "STATUS after the drain");

      // recovery
      enable_channel(2);
      enable_channel(3);
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      at_edge = smp_edge + 100;
      for (int s = 0; s < 2; s++) begin
        for (int ch = 0; ch < 4; ch++)
          random_shot_window(ch, cfg_hop[ch][pending_hop(0)], 5, 3, 60, 140);
        schedule_shot(at_edge, 1, 0, 1'b0);
        at_edge += SHOT_PERIOD;
      end
      wait_all_shots(at_edge - SHOT_PERIOD, "after the stall");
      ready_mode = READY_HIGH;
      for (int ch = 0; ch < 4; ch++)
        check_counters(ch, "after recovery");

      // one channel at a time, held over its shot and then drained back to back from its FIFO
      for (int ch = 0; ch < 4; ch++)
        disable_channel(ch);
      for (int ch = 0; ch < 4; ch++) begin
        enable_channel(ch);
        at_edge = smp_edge + 100;
        for (int other = 0; other < 4; other++)
          window_fill_noise(other, 3);
        random_shot_window(ch, cfg_hop[ch][pending_hop(0)], 6, 3, 60, 140);
        schedule_shot(at_edge, 1, 0, 1'b0);
        wait_edge(at_edge - 20);
        ready_mode = READY_LOW;
        wait_edge(at_edge + SHOT_SPAN);
        if (outstanding_records(1'b0) < 5)
          report_error($sformatf("bench: channel %0d holds only %0d records for its drain", ch,
                                 outstanding_records(1'b0)));
        ready_mode = READY_HIGH;
        wait_records(400, "single-channel drain");
        disable_channel(ch);
      end
      for (int ch = 0; ch < 4; ch++)
        check_counters(ch, "end of backpressure");
    endtask

    // PERIOD AND HOP POSITION
    static task test_period();
      longint at_edge;
      longint spacing[$];
      int holds[$];
      watchdog_ns = 2.0e6;
      apb_write(ADDR_IRQ_MASK, 32'h4);
      for (int ch = 0; ch < 4; ch++) begin
        for (int e = 0; e < 32; e++)
          cfg_hop[ch][e] = (7 * e + 3 * ch + 1) % 32;
        load_channel(ch, 1'b1, 1'b0);
        enable_channel(ch);
      end

      // at the period, one cycle short, one over, and a held trigger
      spacing = '{0, 1100, 1099, 2, 1100, 1100, 1099, 2, 1100};
      holds = '{1, 1, 1, 1, 6, 1, 1, 1, 1};
      at_edge = smp_edge + 100;
      foreach (spacing[i]) begin
        at_edge += spacing[i];
        for (int ch = 0; ch < 4; ch++)
          random_shot_window(ch, cfg_hop[ch][pending_hop(0)], 2, 3, 40, 120);
        schedule_shot(at_edge, holds[i], 0, 1'b0);
      end
      wait_all_shots(at_edge, "trigger spacing");
      for (int ch = 0; ch < 4; ch++)
        check_counters(ch, "trigger spacing");
      irq_check_status("trigger spacing");
      apb_check(ADDR_HOP_POS, hop_pos, 32'hFFFF_FFFF, "HOP_POS after the spacing triggers");

      // triggers with channel 3 off and channel 2 draining
      disable_channel(3);
      at_edge = smp_edge + 100;
      for (int ch = 0; ch < 4; ch++)
        random_shot_window(ch, cfg_hop[ch][pending_hop(0)], 2, 3, 40, 120);
      schedule_shot(at_edge, 1, 0, 1'b0);
      wait_edge(at_edge + 100);
      disable_channel(2);
      check_front(2, OWNER_DRAIN, "disabled during a shot");
      at_edge += SHOT_PERIOD;
      for (int ch = 0; ch < 4; ch++)
        random_shot_window(ch, cfg_hop[ch][pending_hop(0)], 2, 3, 40, 120);
      schedule_shot(at_edge, 1, 0, 1'b0);
      wait_edge(at_edge + 20);
      check_front(2, OWNER_DRAIN, "still draining");
      at_edge += SHOT_PERIOD;
      for (int ch = 0; ch < 4; ch++)
        random_shot_window(ch, cfg_hop[ch][pending_hop(0)], 2, 3, 40, 120);
      schedule_shot(at_edge, 2, 0, 1'b0);
      wait_all_shots(at_edge, "channels off and draining");
      wait_channel_off(2, 40);
      for (int ch = 0; ch < 4; ch++)
        check_counters(ch, "channels off and draining");
      enable_channel(2);
      enable_channel(3);

      // HOP_POS written between shots
      for (int round = 0; round < 3; round++) begin
        int position;
        position = round == 0 ? 31 : rand_range(0, 31);
        apb_write(ADDR_HOP_POS, position);
        hop_pos = position;
        at_edge = smp_edge + 60;
        for (int s = 0; s < 2; s++) begin
          for (int ch = 0; ch < 4; ch++)
            random_shot_window(ch, cfg_hop[ch][pending_hop(0)], 2, 3, 40, 120);
          schedule_shot(at_edge, 1, 0, 1'b0);
          at_edge += SHOT_PERIOD;
        end
        wait_all_shots(at_edge - SHOT_PERIOD, "HOP_POS write");
        apb_check(ADDR_HOP_POS, (position + 2) % 32, 32'hFFFF_FFFF, "HOP_POS after two triggers");
      end
      for (int ch = 0; ch < 4; ch++)
        check_counters(ch, "end of period test");
    endtask

    // DIRECTED DETECTION CASES
    static function void expect_detections(int ch, int lags[$], string what);
      bit same;
      same = lags.size() == model[ch].detection_lags.size();
      foreach (lags[i])
        if (same && lags[i] != model[ch].detection_lags[i])
          same = 1'b0;
      if (!same) begin
        string text;
        text = "";
        foreach (model[ch].detection_lags[i])
          text = {text, $sformatf(" %0d", model[ch].detection_lags[i])};
        report_error($sformatf("%s: the model detects at lags%s", what, text));
      end
    endfunction

    static task test_detect();
      longint at_edge;
      int impulse[16];
      int steps[16];
      int lag_list[$];
      int positions[4];
      watchdog_ns = 3.0e6;

      // channel 0 with an impulse code, so that bins follow the pair sums
      impulse = '{16, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
      for (int c = 0; c < 32; c++)
        set_code(0, c, impulse);
      for (int b = 0; b < 512; b++)
        cfg_background[0][b] = 32'd0;
      cfg_k[0] = 8'h40;
      cfg_dev_min[0] = 16'h10;

      // channel 1 with coefficients at the class limits and echoes at each lag position
      for (int c = 0; c < 32; c++) begin
        int values[16];
        values = '{64, -33, 32, -64, 33, 64, -1, 1, -32, 48, -48, 127, -128, 20, -20, 64};
        set_code(1, c, values);
      end
      cfg_k[1] = 8'h30;
      cfg_dev_min[1] = 16'h0020;

      // channel 2 with seven echoes, the strongest late in range
      for (int c = 0; c < 32; c++)
        barker_code(2, c, 64);
      cfg_k[2] = 8'h58;
      cfg_dev_min[2] = 16'h0040;

      // channel 3 with full-scale runs, where gains of 2 saturate the reweighted coefficients
      steps = '{100, 100, 100, 100, 100, 100, 100, 100, -90, -90, -90, -90, -90, -90, -90, -90};
      for (int c = 0; c < 32; c++)
        set_code(3, c, steps);
      cfg_dev_min[3] = 16'h0100;
      for (int ch = 1; ch < 4; ch++)
        for (int b = 0; b < 512; b++)
          cfg_background[ch][b] = {16'd20, 16'd300};
      for (int ch = 0; ch < 4; ch++) begin
        load_channel(ch, 1'b1, 1'b0);
        enable_channel(ch);
      end

      positions = '{0, 1, 2, 3};
      at_edge = smp_edge + 100;
      for (int s = 0; s < 8; s++) begin
        int code;

        // channel 0
        window_fill_noise(0, 0);
        if (s % 2 == 0) begin
          window_set(0, 41, 40);
          window_set(0, 42, 40);
          window_set(0, 45, 40);
          window_set(0, 46, 40);
          window_set(0, 121, 32);
          window_set(0, 122, 32);
          window_set(0, 161, 32);
          window_set(0, 162, 33);
          window_set(0, 201, 70);
          window_set(0, 203, 70);
          window_set(0, 240, 45);
          window_set(0, 242, -46);
          window_set(0, 243, -46);
          for (int n = 281; n < 293; n++)
            window_set(0, n, 50);
          window_set(0, 401, 30);
          window_set(0, 402, 30);
          window_set(0, 405, 45);
          window_set(0, 406, 45);
          for (int n = 600; n < 612; n++)
            window_set(0, n, n % 2 ? -128 : 127);
          window_set(0, 2046, 60);
          window_set(0, 2047, 61);
        end else begin
          for (int n = 0; n < 2048; n += 97)
            window_set(0, n, 64 + n % 60);
        end

        // channel 1
        code = cfg_hop[1][pending_hop(0)];
        window_fill_noise(1, 2);
        window_add_echo(1, 700 + 4 * 37 * (s / 2) + positions[(s / 2) % 4], code, 110);
        window_add_echo(1, 1700 + (s % 4), code, 25);

        // channel 2
        code = cfg_hop[2][pending_hop(0)];
        window_fill_noise(2, 2);
        for (int e = 0; e < 7; e++)
          window_add_echo(2, 90 + 270 * e + s, code, e == 5 ? 120 : 15 + 5 * e);

        // channel 3
        code = cfg_hop[3][pending_hop(0)];
        window_fill_noise(3, 2);
        for (int k = 0; k < 8; k++) begin
          window_set(3, 1001 + 2 * k, 127);
          window_set(3, 1002 + 2 * k, 127);
          window_set(3, 1017 + 2 * k, -128);
          window_set(3, 1018 + 2 * k, -128);
        end
        for (int n = 1500; n < 1540; n++)
          window_set(3, n, 127);

        schedule_shot(at_edge, 1, 0, 1'b0);
        wait_edge(at_edge);
        wait_smp(2);
        if (s == 0) begin
          lag_list = '{41, 161, 200, 242, 281, 405, 599, 611, 2046};
          expect_detections(0, lag_list, "impulse cases");
        end
        if (s % 2 == 1 && model[1].gains[3] == 16 && model[1].gains[0] == 16)
          report_error($sformatf("bench: channel 1 shot %0d has no clipping gain", s));
        if (model[2].detections <= 4)
          report_error($sformatf("bench: channel 2 shot %0d has only %0d detections", s, model[2].detections));
        if (s >= 1 && (model[3].gains[3] != 32 || model[3].gains[0] != 32))
          report_error($sformatf("bench: channel 3 shot %0d gains %0d %0d", s, model[3].gains[3], model[3].gains[0]));
        at_edge += SHOT_PERIOD;
      end
      wait_all_shots(at_edge - SHOT_PERIOD, "detection cases");
      for (int ch = 0; ch < 4; ch++)
        check_counters(ch, "detection cases");

      // Threshold factor digits. With mean 0 and deviation 16 the threshold equals K, and peaks of
      // K - 2 to K + 2 sit around it. Over four rounds every base-4 digit of K takes every value
      // on every channel.
      for (int ch = 0; ch < 4; ch++)
        disable_channel(ch);
      for (int ch = 0; ch < 4; ch++) begin
        wait_channel_off(ch, 40);
        for (int c = 0; c < 32; c++)
          set_code(ch, c, impulse);
        for (int b = 0; b < 512; b++)
          cfg_background[ch][b] = {16'd16, 16'd0};
        cfg_dev_min[ch] = 16'h0010;
        load_channel(ch, 1'b1, 1'b0);
      end
      for (int round = 0; round < 4; round++) begin
        for (int ch = 0; ch < 4; ch++) begin
          for (int j = 0; j < 4; j++)
            cfg_k[ch][2 * j +: 2] = (round + ch + j) % 4;
          apb_write(ch_addr(ch, CH_K), cfg_k[ch]);
          model[ch].k_factor = cfg_k[ch];
          enable_channel(ch);
        end
        at_edge = smp_edge + 100;
        for (int ch = 0; ch < 4; ch++) begin
          window_fill_noise(ch, 0);
          for (int i = 0; i < 5; i++) begin
            int bin;
            int level;
            bin = 24 + 120 * round + 20 * i + ch;
            level = cfg_k[ch] - 2 + i;
            window_set(ch, 4 * bin + 1, level / 2);
            window_set(ch, 4 * bin + 2, level - level / 2);
          end
        end
        schedule_shot(at_edge, 1, 0, 1'b0);
        wait_edge(at_edge);
        wait_smp(2);
        for (int ch = 0; ch < 4; ch++) begin
          lag_list = '{4 * (24 + 120 * round + 60 + ch) + 1, 4 * (24 + 120 * round + 80 + ch) + 1};
          expect_detections(ch, lag_list, $sformatf("threshold digits, K %h", cfg_k[ch]));
        end
        wait_all_shots(at_edge, "threshold digits");
        for (int ch = 0; ch < 4; ch++)
          disable_channel(ch);
      end
      for (int ch = 0; ch < 4; ch++)
        check_counters(ch, "threshold digits");
    endtask

    // DATA LOST
    // Every channel in RUN refuses a trigger at at_edge, and at least one is in RUN
    static function bit refused_at(longint at_edge);
      bit any;
      any = 1'b0;
      for (int ch = 0; ch < 4; ch++)
        if (ch_enabled[ch]) begin
          if (!ch_any_accept[ch] || at_edge - ch_last_accept[ch] >= SHOT_PERIOD)
            return 1'b0;
          any = 1'b1;
        end
      return any;
    endfunction

    static task refused_trigger(longint at_edge, output real edge_ns);
      if (!refused_at(at_edge))
        report_error($sformatf("bench: the trigger at edge %0d is not refused by every channel in RUN", at_edge));
      schedule_shot(at_edge, 1, 0, 1'b0);
      edge_ns = edge_time(at_edge);
    endtask

    // Opens a hold-off on the channels in RUN that lasts at least the given cycles
    static task ensure_holdoff(int cycles);
      longint at_edge;
      if (desc_edge.size() > 0)
        wait_edge(desc_edge[desc_edge.size() - 1] + 2);
      if (refused_at(smp_edge + cycles))
        return;
      at_edge = smp_edge + 4;
      for (int ch = 0; ch < 4; ch++) begin
        if (ch_enabled[ch] && ch_any_accept[ch] && at_edge < ch_last_accept[ch] + SHOT_PERIOD)
          at_edge = ch_last_accept[ch] + SHOT_PERIOD;
        window_fill_noise(ch, 3);
      end
      schedule_shot(at_edge, 1, 0, 1'b0);
      wait_edge(at_edge + 1);
      if (!refused_at(smp_edge + cycles))
        report_error($sformatf("bench: no hold-off after the trigger at edge %0d", at_edge));
    endtask

    // Waits until no drop can still set IRQ_STATUS bit 2, then clears it
    static task lost_settle_clear();
      int waited;
      waited = 0;
      while (lost_may_rise() && waited < 4000) begin
        wait_pclk(1);
        waited++;
      end
      if (waited >= 4000)
        report_error("bench: IRQ_STATUS bit 2 never settled");
      irq_clear(4);
    endtask

    // Writes 1 to bit 2 with the setup phase on this pclk falling edge, so the write completes
    // two rising edges later
    static task lost_clear_now();
      bit [31:0] rdata;
      bit err;
      int waits;
      bit aborted;
      if (apb_lock)
        report_error("bench: APB busy at a timed clear");
      apb_lock = 1'b1;
      apb_phase(1'b1, ADDR_IRQ_STATUS, 32'h4, 4'hF, rdata, err, waits, aborted);
      @(negedge pclk);
      apb_psel_drive = 1'b0;
      apb_penable_drive = 1'b0;
      apb_lock = 1'b0;
      if (err || aborted)
        report_error("timed clear of IRQ_STATUS bit 2 failed");
      else
        irq_register_written(ADDR_IRQ_STATUS, 32'h4, 4'hF);
    endtask

    // A refused trigger, and the wait until it can no longer change IRQ_STATUS bit 2
    static task lost_set_bit();
      real drop_ns;
      ensure_holdoff(60);
      refused_trigger(smp_edge + 4, drop_ns);
      wait_edge(smp_edge + 5);
      while (lost_may_rise())
        wait_pclk(1);
    endtask

    // Waits for apb_irq to rise after after_ns, with IRQ_MASK bit 2 the only one that matters,
    // and times the rise from the drop at drop_ns
    static task lost_wait_rise(real drop_ns, real after_ns, string what, output real delay);
      delay = -1.0;
      if (!release_1_3 && !irq_mask[2])
        report_error($sformatf("bench: %s timed with IRQ_MASK bit 2 clear", what));
      while ($realtime < drop_ns + LOST_BOUND_NS + PCLK_PERIOD && !(apb_irq === 1'b1 && irq_rise_ns > after_ns))
        @(negedge pclk);
      if (release_1_3)
        return;
      if (apb_irq !== 1'b1 || irq_rise_ns <= after_ns) begin
        report_error($sformatf("%s: IRQ_STATUS bit 2 not set %0.1f ns after the drop", what, $realtime - drop_ns));
        return;
      end
      delay = irq_rise_ns - drop_ns;
      if (verbose)
        note($sformatf("%s: bit 2 set %0.1f ns after the drop", what, delay));
      lost_timed++;
      if (delay > lost_longest_ns)
        lost_longest_ns = delay;
      if (delay > LOST_BOUND_NS)
        report_error($sformatf("%s: IRQ_STATUS bit 2 set %0.1f ns after the drop, bound %0.1f ns", what, delay,
                               LOST_BOUND_NS));
    endtask

    static task test_lost();
      real first_ns;
      real second_ns;
      real drop_ns;
      real delay;
      int close_drops;
      longint at_edge;
      int in_cycle;
      int end_offset;
      bit kept;
      bit [31:0] rdata;
      bit err;
      int waits;
      watchdog_ns = 4.0e6;
      if (release_1_3)
        note("release 1.3: IRQ_STATUS and IRQ_MASK bit 2 must read 0 whatever is dropped");

      // IRQ_MASK bit 2
      apb_write(ADDR_IRQ_MASK, 32'h4);
      apb_check(ADDR_IRQ_MASK, irq_mask_all() & 32'h4, 32'hFFFF_FFFF, "IRQ_MASK bit 2");
      apb_write(ADDR_IRQ_MASK, 32'hFFFF_FFFF);
      apb_check(ADDR_IRQ_MASK, irq_mask_all(), 32'hFFFF_FFFF, "IRQ_MASK all ones");
      apb_write_strobe(ADDR_IRQ_MASK, 32'h0, 4'b1110);
      apb_check(ADDR_IRQ_MASK, irq_mask_all(), 32'hFFFF_FFFF, "IRQ_MASK with lane 0 off");
      apb_write(ADDR_IRQ_MASK, 32'h3);
      apb_check(ADDR_IRQ_MASK, 32'h3, 32'hFFFF_FFFF, "IRQ_MASK bits 1:0");
      apb_write(ADDR_IRQ_MASK, 32'h4);
      irq_check_status("after reset");
      for (int ch = 0; ch < 4; ch++)
        load_channel(ch, 1'b1, 1'b0);

      // Two refused triggers 10 to 14 edges apart in each channel, the bit cleared as soon as the
      // first one has set it. The clocks repeat their phase every five clk_smp edges, and over
      // the five phases some second drops come in the clear's cycle while the first request is
      // still in flight. They must wait for its acknowledge to fall, and a notice that drops
      // them instead leaves the bit clear.
      close_drops = 0;
      for (int ch = 0; ch < 4; ch++) begin
        enable_channel(ch);
        for (int phase = 0; phase < 5; phase++)
          for (int gap = 10; gap <= 14; gap++) begin
            ensure_holdoff(100);
            lost_settle_clear();
            at_edge = smp_edge + 4;
            while (at_edge % 5 != phase)
              at_edge++;
            refused_trigger(at_edge, first_ns);
            refused_trigger(at_edge + gap, second_ns);
            lost_wait_rise(first_ns, first_ns, $sformatf("channel %0d, refused trigger", ch), delay);
            lost_clear_now();
            if (second_ns > lost_clear_ns - PCLK_PERIOD) begin
              lost_wait_rise(second_ns, lost_clear_ns, $sformatf("channel %0d, refused trigger %0.1f ns after a clear",
                                                                 ch, second_ns - lost_clear_ns), delay);
              if (second_ns <= lost_clear_ns)
                close_drops++;
            end
          end
        check_counters(ch, "refused triggers");
        disable_channel(ch);
        wait_channel_off(ch, 40);
      end
      if (!release_1_3) begin
        note($sformatf("data lost: %0d drops in the cycle of a clearing write", close_drops));
        if (close_drops < 4)
          report_error("bench: too few drops in the cycle of a clearing write");
      end

      // drops in every channel in one cycle, then a burst of drops, each setting the bit once
      for (int ch = 0; ch < 4; ch++)
        enable_channel(ch);
      ensure_holdoff(200);
      lost_settle_clear();
      refused_trigger(smp_edge + 4, first_ns);
      lost_wait_rise(first_ns, first_ns, "drops in four channels in one cycle", delay);
      lost_settle_clear();
      wait_pclk(3 * 14);
      irq_check_status("after drops in four channels in one cycle");
      ensure_holdoff(200);
      at_edge = smp_edge + 4;
      refused_trigger(at_edge, first_ns);
      for (int i = 1; i < 16; i++)
        refused_trigger(at_edge + 2 * i, second_ns);
      lost_wait_rise(first_ns, first_ns, "a burst of drops", delay);
      wait_edge(at_edge + 32);
      lost_settle_clear();
      wait_pclk(3 * 14);
      irq_check_status("after a burst of drops");
      for (int ch = 0; ch < 4; ch++)
        check_counters(ch, "drops in one cycle and in a burst");

      // A clearing write with a drop at each clk_smp edge around the pclk edge that completes it.
      // The write is issued so that it completes 4.5 pclk periods after the falling edge below.
      in_cycle = 0;
      for (int point = 0; point < 8; point++) begin
        real planned_ns;
        longint target;
        if (!release_1_3)
          lost_set_bit();
        ensure_holdoff(100);
        @(negedge pclk);
        planned_ns = $realtime + 4.5 * PCLK_PERIOD;
        target = smp_edge + longint'($floor((planned_ns + 12.0 - smp_period * point - smp_edge_ns) / smp_period));
        refused_trigger(target, drop_ns);
        wait_pclk(2);
        irq_clear(4);
        if (lost_clear_ns < planned_ns - 0.01 || lost_clear_ns > planned_ns + 0.01)
          report_error($sformatf("bench: the clearing write completed at %0.1f ns, planned %0.1f ns", lost_clear_ns,
                                 planned_ns));
        if (drop_ns > planned_ns - PCLK_PERIOD && drop_ns <= planned_ns)
          in_cycle++;
        while ($realtime < drop_ns + LOST_BOUND_NS + 2 * PCLK_PERIOD)
          wait_pclk(1);
        irq_check_status($sformatf("drop %0.1f ns from the clearing write", drop_ns - planned_ns));
      end
      if (in_cycle == 0)
        report_error("bench: no drop fell in the cycle of a clearing write");

      // apb_irq against IRQ_STATUS and IRQ_MASK, with bit 1 clear and then set
      lost_settle_clear();
      ensure_holdoff(60);
      refused_trigger(smp_edge + 4, drop_ns);
      lost_wait_rise(drop_ns, drop_ns, "drop before the mask sweep", delay);
      while (lost_may_rise())
        wait_pclk(1);
      for (int round = 0; round < 2; round++) begin
        if (round == 1)
          refused_apb_start(0, "BIST start on a running channel");
        for (int mask = 0; mask < 8; mask++) begin
          bit expected;
          apb_write(ADDR_IRQ_MASK, mask);
          wait_pclk(3);
          expected = 1'b0;
          for (int b = 0; b < 3; b++)
            expected |= irq_mask[b] && irq_state[b] == 1;
          if (apb_irq !== expected)
            report_error($sformatf("apb_irq %b with IRQ_MASK %h, expected %b", apb_irq, mask, expected));
        end
      end

      // writes that leave bit 2 set, then its clear
      apb_write(ADDR_IRQ_MASK, 32'h7);
      apb_write(ADDR_IRQ_STATUS, 32'h0);
      irq_check_status("IRQ_STATUS written 0");
      apb_write_strobe(ADDR_IRQ_STATUS, 32'h4, 4'b1110);
      irq_check_status("bit 2 written with lane 0 off");
      check_misaligned(ADDR_IRQ_STATUS, 32'h4, "IRQ_STATUS misaligned");
      irq_check_status("misaligned clears");
      apb_write(ADDR_IRQ_STATUS, 32'h2);
      irq_check_status("clear of bit 1");
      apb_write(ADDR_IRQ_STATUS, 32'h4);
      irq_check_status("clear of bit 2");
      apb_write(ADDR_IRQ_MASK, 32'h4);
      for (int ch = 0; ch < 4; ch++)
        disable_channel(ch);
      for (int ch = 0; ch < 4; ch++)
        wait_channel_off(ch, 40);

      // result FIFO overflow, timed from the edge on which the end record finds eight held
      fifo_calibrate(1, end_offset);
      lost_settle_clear();
      fifo_point(1, end_offset, 100, 1'b1, kept);

      // triggers with every channel off, then to a draining channel
      lost_settle_clear();
      at_edge = smp_edge + 10;
      for (int i = 0; i < 3; i++)
        schedule_shot(at_edge + 2 * i, 1, 0, 1'b0);
      wait_edge(at_edge + 10);
      wait_pclk(2 * 14);
      irq_check_status("triggers with every channel off");
      enable_channel(2);
      ensure_holdoff(300);
      disable_channel(2);
      check_front(2, OWNER_DRAIN, "disabled during a shot");
      at_edge = smp_edge + 10;
      for (int i = 0; i < 3; i++)
        schedule_shot(at_edge + 2 * i, 1, 0, 1'b0);
      wait_edge(at_edge + 10);
      wait_pclk(2 * 14);
      check_front(2, OWNER_DRAIN, "after triggers while draining");
      irq_check_status("triggers to a draining channel");
      check_counters(2, "triggers to a draining channel");
      wait_channel_off(2, 40);

      // presetn clears bit 2 and its mask
      enable_channel(0);
      if (!release_1_3)
        lost_set_bit();
      apb_write(ADDR_IRQ_MASK, 32'h7);
      irq_check_status("before presetn");
      pulse_presetn(4);
      wait_pclk(4);
      apb_check(ADDR_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, "IRQ_STATUS after presetn");
      apb_check(ADDR_IRQ_MASK, 32'd0, 32'hFFFF_FFFF, "IRQ_MASK after presetn");
      apb_write(ADDR_IRQ_MASK, 32'h4);
      disable_channel(0);
      wait_channel_off(0, 40);

      // DROP_COUNT saturated, by bursts of refused triggers between accepted ones
      enable_channel(3);
      at_edge = smp_edge + 20;
      while (ch_drop_count[3] < 65535) begin
        int count;
        count = 65535 - ch_drop_count[3];
        if (count > 545)
          count = 545;
        window_fill_noise(3, 3);
        schedule_shot(at_edge, 1, 0, 1'b0);
        burst_next = at_edge + 2;
        burst_left = count;
        wait_edge(at_edge + 2 * count + 2);
        at_edge += SHOT_PERIOD;
      end
      check_counters(3, "DROP_COUNT saturated");
      ensure_holdoff(100);
      lost_settle_clear();
      irq_check_status("DROP_COUNT saturated, bit 2 cleared");
      refused_trigger(smp_edge + 4, drop_ns);
      lost_wait_rise(drop_ns, drop_ns, "drop with DROP_COUNT at 0xFFFF", delay);
      check_counters(3, "a drop with DROP_COUNT saturated");
      disable_channel(3);
      wait_channel_off(3, 40);

      // triggers to a channel in BIST
      lost_settle_clear();
      apb_access(1'b1, ADDR_BIST_CTRL, 32'h102, 4'hF, rdata, err, waits);
      if (err)
        report_error("BIST start on channel 2 refused");
      irq_event_possible(0);
      check_owner_bist(2, "session for refused triggers");
      at_edge = smp_edge + 10;
      for (int i = 0; i < 3; i++)
        schedule_shot(at_edge + 2 * i, 1, 0, 1'b0);
      wait_edge(at_edge + 10);
      wait_pclk(2 * 14);
      irq_check_status("triggers to a channel in BIST");

      // rst_smp_n in the hold-off of two channels, a trigger in it and one after it
      enable_channel(0);
      enable_channel(1);
      for (int ch = 0; ch < 4; ch++)
        window_fill_noise(ch, 3);
      at_edge = smp_edge + 10;
      schedule_shot(at_edge, 1, -1, 1'b0);
      wait_edge(at_edge + 40);
      fork
        pulse_smp_reset(16);
        begin
          wait_smp(6);
          schedule_shot(smp_edge + 3, 1, 0, 1'b0);
        end
      join
      settle_after_smp_reset();
      at_edge = smp_edge + 10;
      schedule_shot(at_edge, 1, 0, 1'b0);
      wait_edge(at_edge + 2);
      wait_pclk(3 * 14);
      irq_check_status("rst_smp_n in the hold-off");
      check_ch_state("after rst_smp_n");
      for (int ch = 0; ch < 4; ch++)
        check_counters(ch, "after rst_smp_n");

      if (!release_1_3) begin
        note($sformatf("data lost: %0d drops timed, the longest %0.1f ns, bound %0.1f ns", lost_timed, lost_longest_ns,
                       LOST_BOUND_NS));
        if (lost_timed == 0)
          report_error("bench: no drop was timed");
      end
    endtask

    // RESULT FIFO EDGE
    // Six echoes of each shot's code, so that a shot sends four detections and its end record
    static function void five_record_windows();
      for (int ch = 0; ch < 4; ch++) begin
        int code;
        code = cfg_hop[ch][pending_hop(0)];
        window_fill_noise(ch, 2);
        for (int e = 0; e < 6; e++)
          window_add_echo(ch, 150 + 200 * e, code, 120);
      end
    endfunction

    // Two shots a period apart, of five records each
    static task fifo_shots(int ch, output longint second_edge);
      longint at_edge;
      at_edge = smp_edge + 60;
      for (int s = 0; s < 2; s++) begin
        five_record_windows();
        schedule_shot(at_edge + s * SHOT_PERIOD, 1, 0, 1'b0);
      end
      second_edge = at_edge + SHOT_PERIOD;
      for (int s = 0; s < 2; s++) begin
        wait_edge(at_edge + s * SHOT_PERIOD + 1);
        if (model[ch].records.size() != 5)
          report_error($sformatf("bench: shot %0d of channel %0d makes %0d records, expected 5", s, ch,
                                 model[ch].records.size()));
      end
    endtask

    // The edge, counted from the second trigger, after which the second shot's end record is
    // first offered, with ret_ready high and nothing else queued
    static task fifo_calibrate(int ch, output int end_offset);
      longint second_edge;
      enable_channel(ch);
      ready_mode = READY_HIGH;
      fifo_shots(ch, second_edge);
      watch_channel = ch;
      watch_shot = model[ch].records[model[ch].records.size() - 1][59:48];
      watch_seen_edge = -1;
      watch_on = 1'b1;
      wait_all_shots(second_edge, "FIFO calibration");
      watch_on = 1'b0;
      end_offset = watch_seen_edge - second_edge;
      if (watch_seen_edge < 0)
        report_error($sformatf("bench: channel %0d never offered the end record of its second shot", ch));
      else
        note($sformatf("channel %0d offers the second shot's end record %0d edges after its trigger", ch, end_offset));
      disable_channel(ch);
      wait_channel_off(ch, 20);
    endtask

    // With ret_ready low from before the first shot, the channel holds the first shot's five
    // records (one in the output register) and the second shot's four detections, so eight in the
    // FIFO, when the second shot's end record arrives. A record offered after edge E with the
    // merger idle went into the FIFO at E - 1, so it arrives end_offset - 1 edges after the
    // trigger. A one-cycle ret_ready pulse pop_offset edges from then moves the held record out
    // and the FIFO head into the output register. A pop_offset above 99 gives no pulse.
    static task fifo_point(int ch, int end_offset, int pop_offset, bit time_drop, output bit kept);
      longint second_edge;
      longint push_edge;
      int dropped_before;
      bit expect_kept;
      bit [31:0] data;
      real delay;
      expect_kept = pop_offset < 0;
      dropped_before = dropped_records[ch];
      enable_channel(ch);
      ready_pulse_edge = -1;
      ready_mode = READY_PULSE;
      fifo_shots(ch, second_edge);
      push_edge = second_edge + end_offset - 1;
      if (pop_offset <= 99)
        ready_pulse_edge = push_edge + pop_offset;
      if (expected_records[ch].size() != 10 || expected_records[ch][9] != model[ch].records[4])
        report_error($sformatf("bench: channel %0d expects %0d records of the two shots", ch, expected_records[ch].size()));
      else if (!expect_kept)
        expected_groups[ch][9] = 3;
      if (543 + model[ch].detection_lags[3] / 2 + 20 > end_offset - 300)
        report_error($sformatf("bench: channel %0d has its fourth detection at lag %0d, too late for the level check", ch,
                               model[ch].detection_lags[3]));

      wait_edge(push_edge - 300);
      apb_read(ch_addr(ch, CH_STATUS), data);
      if (data[11:8] != 8)
        report_error($sformatf("channel %0d FIFO level %0d before the end record arrives, expected 8", ch, data[11:8]));
      if (!expect_kept) begin
        wait_edge(push_edge - 1);
        lost_drop(edge_time(push_edge), edge_time(push_edge));
        if (time_drop)
          lost_wait_rise(edge_time(push_edge), edge_time(push_edge), $sformatf("channel %0d, record dropped", ch), delay);
      end

      wait_edge(push_edge + 40);
      ready_mode = READY_HIGH;
      wait_records(400, "FIFO drain");
      wait_smp(20);
      settle_drops(3);
      kept = dropped_records[ch] == dropped_before;
      if (kept != expect_kept)
        report_error($sformatf("channel %0d: end record %s with the pop %0d edges from its arrival, expected %s", ch,
                               kept ? "kept" : "dropped", pop_offset, expect_kept ? "kept" : "dropped"));
      check_counters(ch, "FIFO edge");
      disable_channel(ch);
      wait_channel_off(ch, 20);
    endtask

    static task test_fifo_edge();
      int end_offset[4];
      int again;
      int offsets[7];
      int others[3];
      bit kept;
      bit banks[2];
      watchdog_ns = 2.5e6;
      apb_write(ADDR_IRQ_MASK, 32'h4);
      for (int ch = 0; ch < 4; ch++)
        load_channel(ch, 1'b1, 1'b0);

      // The pop swept over the end record's arrival on channel 1. The FIFO writes one entry a
      // record, so the dropped records between the repeats of offset -1 move the entry that the
      // record takes from one bank to the other.
      fifo_calibrate(1, end_offset[1]);
      offsets = '{-3, -2, -1, 0, -1, 1, -1};
      banks = '{1'b0, 1'b0};
      foreach (offsets[i]) begin
        lost_settle_clear();
        fifo_point(1, end_offset[1], offsets[i], 1'b0, kept);
        if (kept && offsets[i] == -1) begin
          banks[(received_count[1] - 1) % 2] = 1'b1;
          note($sformatf("end record written in the cycle after the pop, into FIFO entry %0d", (received_count[1] - 1) % 8));
        end
      end
      if (!banks[0] || !banks[1])
        report_error("bench: the record written after a pop reached only one FIFO bank");
      fifo_calibrate(1, again);
      if (again != end_offset[1])
        report_error($sformatf("bench: end record offered %0d edges after the trigger, %0d at first", again,
                               end_offset[1]));

      // the record after the pop on the other channels
      others = '{0, 2, 3};
      foreach (others[i]) begin
        fifo_calibrate(others[i], end_offset[others[i]]);
        lost_settle_clear();
        fifo_point(others[i], end_offset[others[i]], -1, 1'b0, kept);
      end
      irq_check_status("end of the FIFO cases");
    endtask

    // SCAN MODE
    static function void scan_pulse(longint from_edge, int cycles);
      if (scan_edges.size() > 0 && from_edge <= scan_edges[scan_edges.size() - 1])
        report_error("bench: scan_mode pulses out of order");
      scan_edges.push_back(from_edge);
      scan_levels.push_back(1'b1);
      scan_edges.push_back(from_edge + cycles);
      scan_levels.push_back(1'b0);
    endfunction

    static function void scan_shot_windows();
      for (int ch = 0; ch < 4; ch++)
        random_shot_window(ch, cfg_hop[ch][pending_hop(0)], 6, 3, 60, 140);
    endfunction

    static task test_scan_toggle();
      longint at_edge;
      longint end_edge;
      int end_offset;
      watchdog_ns = 2.5e6;
      for (int ch = 0; ch < 4; ch++) begin
        load_channel(ch, 1'b1, 1'b0);
        enable_channel(ch);
      end

      // a clean shot, timing the first end record
      at_edge = smp_edge + 100;
      scan_shot_windows();
      schedule_shot(at_edge, 1, 0, 1'b0);
      wait_edge(at_edge + 1);
      watch_channel = -1;
      watch_shot = model[0].records[model[0].records.size() - 1][59:48];
      watch_seen_edge = -1;
      watch_on = 1'b1;
      wait_all_shots(at_edge, "scan_mode, first shot");
      watch_on = 1'b0;
      end_offset = watch_seen_edge - at_edge;
      if (watch_seen_edge < 0)
        report_error("bench: no end record of the first shot");
      else
        note($sformatf("scan_mode: the first end record is offered %0d edges after the trigger", end_offset));

      // Shot s:
      //   0      pulses at idle before the trigger, the last across it
      //   1      pulses in the capture and across its end
      //   2      pulses in the correlation
      //   3      high every other cycle from the first multiply to past the end records
      //   4      random pulses over the whole shot, with random ret_ready
      //   5-12   high from before the end records, falling 4 edges before to 3 after the first
      //   13-20  high for three cycles, rising 4 edges before to 3 after the first end record
      //   21     none
      for (int s = 0; s < 22; s++) begin
        at_edge = smp_edge + 600;
        end_edge = at_edge + end_offset;
        scan_shot_windows();
        case (s)
          0: begin
            scan_pulse(at_edge - 500, 1);
            scan_pulse(at_edge - 400, 2);
            scan_pulse(at_edge - 300, 3);
            scan_pulse(at_edge - 200, 6);
            scan_pulse(at_edge - 12, 20);
          end
          1: begin
            scan_pulse(at_edge + CAPTURE_DELAY, 1);
            scan_pulse(at_edge + 100, 3);
            scan_pulse(at_edge + 300, 1);
            scan_pulse(at_edge + 505, 30);
          end
          2: begin
            scan_pulse(at_edge + 560, 8);
            scan_pulse(at_edge + 800, 1);
            scan_pulse(at_edge + 1000, 50);
          end
          3: begin
            for (longint e = at_edge + 540; e < end_edge + 40; e += 2)
              scan_pulse(e, 1);
          end
          4: begin
            longint e;
            ready_mode = READY_RANDOM;
            ready_percent = 50;
            e = at_edge - 300;
            while (e < end_edge + 200) begin
              int length;
              e += rand_range(1, 12);
              length = rand_range(1, 8);
              scan_pulse(e, length);
              e += length;
            end
          end
          21: ;
          default: begin
            if (s <= 12)
              scan_pulse(end_edge - 60, 60 + s - 9);
            else
              scan_pulse(end_edge + s - 17, 3);
          end
        endcase
        schedule_shot(at_edge, 1, 0, 1'b0);
        wait_all_shots(at_edge, $sformatf("scan_mode case %0d", s));
        ready_mode = READY_HIGH;
      end

      if (scan_mode !== 1'b0)
        report_error("bench: scan_mode left high");
      for (int ch = 0; ch < 4; ch++) begin
        check_counters(ch, "scan_mode");
        check_front(ch, OWNER_RUN, "scan_mode");
      end
      for (int ch = 0; ch < 4; ch++)
        disable_channel(ch);
    endtask
  endclass

  // WATCHDOG
  initial begin
    forever begin
      #(10000.0);
      if ($realtime - test_start_ns > watchdog_ns) begin
        bench::report_error($sformatf("watchdog: test '%s' still running at %0.0f ns", test_name, $realtime));
        bench::finish_run();
      end
      if (error_count > 200) begin
        $display("BENCH ERROR: too many errors, stopping");
        bench::finish_run();
      end
    end
  end

  // INTERRUPT EDGE
  always @(posedge apb_irq)
    irq_rise_ns = $realtime;

  // CLOCKS
  initial begin
    clk_smp = 1'b0;
    #3.1;
    forever begin
      #(smp_period / 2.0);
      clk_smp = ~clk_smp;
    end
  end

  initial begin
    pclk = 1'b0;
    #7.3;
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  // A test may shift the phase of tck once, to sweep it against the other clocks
  initial begin
    tck = 1'b0;
    #11.9;
    forever begin
      #(TCK_PERIOD / 2.0);
      if (tck == 1'b1 && tck_shift_ns > 0.0) begin
        #(tck_shift_ns);
        tck_shift_ns = 0.0;
      end
      tck = ~tck;
    end
  end

  // PORT DRIVERS
  // Only module-level processes write the ports, each with a nonblocking assignment. Verilator
  // does not see a write made inside a class method, so logic that reads such a port together
  // with a register output is evaluated again only at that register's clock edge and lags the
  // port by a cycle. The flattened form of the RTL and every netlist have such logic.
  always @(rst_smp_n_drive) rst_smp_n <= rst_smp_n_drive;
  always @(presetn_drive) presetn <= presetn_drive;
  always @(trst_n_drive) trst_n <= trst_n_drive;
  always @(apb_psel_drive) apb_psel <= apb_psel_drive;
  always @(apb_penable_drive) apb_penable <= apb_penable_drive;
  always @(apb_pwrite_drive) apb_pwrite <= apb_pwrite_drive;
  always @(apb_paddr_drive) apb_paddr <= apb_paddr_drive;
  always @(apb_pwdata_drive) apb_pwdata <= apb_pwdata_drive;
  always @(apb_pstrb_drive) apb_pstrb <= apb_pstrb_drive;
  always @(tap_tms_drive) tap_tms <= tap_tms_drive;
  always @(tap_tdi_drive) tap_tdi <= tap_tdi_drive;
  always @(scan_mode_drive) scan_mode <= scan_mode_drive;
  always @(scan_en_drive) scan_en <= scan_en_drive;

  // EDGE COUNTS AND RESET TRACKING
  always @(posedge clk_smp) begin
    smp_edge = smp_edge + 1;
    smp_edge_ns = $realtime;
    if (rst_smp_n === 1'b0) begin
      rst_low_run++;
      rst_high_run = 0;
    end else begin
      rst_high_run++;
      rst_low_run = 0;
    end
    if (rst_low_run == 2) begin
      domain_reset_seen = 1'b1;
      reset_flushed = 1'b0;
      bench::domain_reset_bench();
    end
    if (rst_low_run >= 3)
      smp_check_on = 1'b1;
    if (rst_high_run >= 3)
      domain_reset_seen = 1'b0;
    if (smp_edge == peak_start_edge)
      peak_start_ns = $realtime;
    if (smp_edge == peak_end_edge)
      peak_end_ns = $realtime;
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0)
      apb_check_on = 1'b1;
  end

  // SAMPLE, TRIGGER AND READY DRIVER
  always @(negedge clk_smp) begin
    drive_edge = smp_edge + 1;
    while (desc_edge.size() > 0 && desc_edge[0] < drive_edge) begin
      bench::report_error($sformatf("bench: shot at at_edge %0d missed", desc_edge[0]));
      void'(desc_edge.pop_front());
      void'(desc_hold.pop_front());
      void'(desc_base.pop_front());
      void'(desc_group.pop_front());
      void'(desc_file.pop_front());
    end
    if (burst_left > 0 && burst_next < drive_edge) begin
      bench::report_error($sformatf("bench: burst trigger at edge %0d missed", burst_next));
      burst_left = 0;
    end
    if (desc_edge.size() > 0 && desc_edge[0] == drive_edge) begin
      if (trig_hold_left > 0)
        bench::report_error("bench: trigger while shot_trig is still held");
      bench::process_trigger(desc_edge[0], desc_base[0], desc_group[0], desc_file[0]);
      trig_hold_left = desc_hold[0];
      void'(desc_edge.pop_front());
      void'(desc_hold.pop_front());
      void'(desc_base.pop_front());
      void'(desc_group.pop_front());
      void'(desc_file.pop_front());
    end else if (burst_left > 0 && burst_next == drive_edge) begin
      if (trig_hold_left > 0)
        bench::report_error("bench: burst trigger while shot_trig is still held");
      bench::process_trigger(drive_edge, -1, 0, 1'b0);
      trig_hold_left = 1;
      burst_left--;
      burst_next = drive_edge + 2;
    end
    while (scan_edges.size() > 0 && scan_edges[0] <= drive_edge) begin
      scan_mode_drive = scan_levels[0];
      void'(scan_edges.pop_front());
      void'(scan_levels.pop_front());
    end
    shot_trig = trig_hold_left > 0;
    if (trig_hold_left > 0)
      trig_hold_left--;
    adc_ch0 = bench::drive_word(0, drive_edge);
    adc_ch1 = bench::drive_word(1, drive_edge);
    adc_ch2 = bench::drive_word(2, drive_edge);
    adc_ch3 = bench::drive_word(3, drive_edge);
    ret_ready = bench::next_ready();
    scan_in = bench::noise32();
  end

  // RETURN STREAM MONITOR
  initial begin
    forever begin
      @(negedge clk_smp);
      #(smp_period / 4.0);
      bench::sample_returns();
    end
  end

  // APB MONITOR
  initial begin
    forever begin
      @(negedge pclk);
      #(PCLK_PERIOD / 4.0);
      bench::sample_apb();
    end
  end

  // TAP MODEL
  always @(posedge tck or negedge trst_n) begin
    if (trst_n !== 1'b1) begin
      tap_state = TAP_RESET;
      tap_ir = IR_IDCODE;
      tap_expected_tdo = 1'b0;
      tap_expected_known = 1'b1;
    end else begin
      case (tap_state)
        TAP_CAPTURE_DR: begin
          case (tap_ir)
            IR_IDCODE: begin
              tap_dr_value = {32'd0, idcode_value};
              tap_dr_known = {64{1'b1}};
              tap_dr_length = 32;
            end
            IR_MBIST_CTRL: begin
              tap_dr_value = 64'd0;
              tap_dr_known = 64'd0;
              tap_dr_length = 3;
            end
            IR_MBIST_STATUS: begin
              tap_dr_value = 64'd0;
              tap_dr_known = 64'd0;
              tap_dr_length = 12;
            end
            default: begin
              tap_dr_value = 64'd0;
              tap_dr_known = {64{1'b1}};
              tap_dr_length = 1;
            end
          endcase
        end
        TAP_SHIFT_DR: begin
          tap_dr_value = tap_dr_value >> 1;
          tap_dr_known = tap_dr_known >> 1;
          tap_dr_value[tap_dr_length - 1] = tap_tdi;
          tap_dr_known[tap_dr_length - 1] = 1'b1;
        end
        TAP_CAPTURE_IR: tap_ir_shift = 4'b0001;
        TAP_SHIFT_IR: tap_ir_shift = {tap_tdi, tap_ir_shift[3:1]};
        TAP_UPDATE_IR: tap_ir = tap_ir_shift;
        default: ;
      endcase
      tap_state = bench::tap_next(tap_state, tap_tms);
      if (tap_state == TAP_RESET)
        tap_ir = IR_IDCODE;
      if (tap_state == TAP_SHIFT_DR) begin
        tap_expected_tdo = tap_dr_value[0];
        tap_expected_known = tap_dr_known[0];
      end else if (tap_state == TAP_SHIFT_IR) begin
        tap_expected_tdo = tap_ir_shift[0];
        tap_expected_known = 1'b1;
      end else begin
        tap_expected_tdo = 1'b0;
        tap_expected_known = 1'b1;
      end
    end
  end

  // TDO CHECK
  always @(negedge tck) begin
    // checks start one falling edge after trst_n was first seen low
    if (trst_n === 1'b0) begin
      if (tap_reset_seen)
        tap_check_on = 1'b1;
      tap_reset_seen = 1'b1;
    end
    if (verbose && tap_state != TAP_IDLE && tap_state != TAP_RESET)
      bench::note($sformatf("TAP state %0d tms %b tdi %b tdo %b expected %b", tap_state, tap_tms, tap_tdi, tap_tdo,
                            tap_expected_tdo));
    if (tap_check_on) begin
      if ($isunknown(tap_tdo)) begin
        if (!tap_error_seen)
          bench::report_error("tap_tdo unknown");
        tap_error_seen = 1'b1;
      end else if (tap_expected_known && tap_tdo !== tap_expected_tdo) begin
        tdo_errors++;
        if (tdo_errors <= 6)
          bench::report_error($sformatf("tap_tdo %b, expected %b (TAP state %0d, instruction %h)", tap_tdo,
                                        tap_expected_tdo, tap_state, tap_ir));
      end
    end
  end

  // MAIN
  // +test and +seed take comma-separated lists. The tests of a run follow one another, each from
  // a full reset with its own seed, the last seed standing for any test beyond the list.
  initial begin
    string test_list;
    string seed_list;
    string release_name;
    string tests[$];
    string seeds[$];
    test_list = "workload";
    seed_list = "1";
    release_name = "1.3.1";
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%s", seed_list));
    void'($value$plusargs("period_ns=%f", smp_period));
    void'($value$plusargs("release=%s", release_name));
    verbose = $test$plusargs("verbose");

    // Release 1.3 has the old revision values and no data-lost bit
    if (release_name == "1.3") begin
      release_1_3 = 1'b1;
      id_value = ID_VALUE_1_3;
      idcode_value = IDCODE_VALUE_1_3;
    end else if (release_name != "1.3.1") begin
      bench::report_error($sformatf("unknown release '%s', expected 1.3.1 or 1.3", release_name));
    end
    bench::note($sformatf("release %s: ID %h, IDCODE %h", release_name, id_value, idcode_value));
    bench::split_list(test_list, tests);
    bench::split_list(seed_list, seeds);
    foreach (tests[i]) begin
      test_name = tests[i];
      seed = seeds[i < seeds.size() ? i : seeds.size() - 1].atoi();
      bench::start_test();
      bench::note($sformatf("test %s, seed %0d, clk_smp period %0.2f ns", test_name, seed, smp_period));
      bench::power_on();
      case (test_name)
        "workload": bench::test_workload();
        "steady": bench::test_steady();
        "idle": bench::test_idle();
        "bist": bench::test_bist();
        "bist_faults": bench::test_bist_faults();
        "tap": bench::test_tap();
        "apb": bench::test_apb();
        "resets": bench::test_resets();
        "backpressure": bench::test_backpressure();
        "period": bench::test_period();
        "detect": bench::test_detect();
        "lost": bench::test_lost();
        "fifo_edge": bench::test_fifo_edge();
        "scan_toggle": bench::test_scan_toggle();
        default: bench::report_error($sformatf("unknown test '%s'", test_name));
      endcase
      bench::final_checks();
    end
    bench::finish_run();
  end
endmodule
