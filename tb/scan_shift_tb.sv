`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int RESET_CYCLES = 5;
  localparam int SETTLE_CYCLES = 5;
  localparam int WINDOW_CYCLES = 16;

  // PORTS
  logic        tester_clock = 1'b0;
  logic        rst_smp_n, presetn, trst_n;
  logic [31:0] adc_ch0 = '0, adc_ch1 = '0, adc_ch2 = '0, adc_ch3 = '0;
  logic        shot_trig = 1'b0, ret_ready = 1'b1;
  logic [63:0] ret_data;
  logic        ret_valid;
  logic        apb_psel = 1'b0, apb_penable = 1'b0, apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready, apb_pslverr, apb_irq;
  logic        tap_tms = 1'b1, tap_tdi = 1'b0, tap_tdo;
  logic        scan_mode = 1'b1, scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  always #(PERIOD / 2.0) tester_clock = ~tester_clock;

  naranjilla_cor dut (
    .clk_smp(tester_clock),
    .rst_smp_n(rst_smp_n),
    .adc_ch0(adc_ch0),
    .adc_ch1(adc_ch1),
    .adc_ch2(adc_ch2),
    .adc_ch3(adc_ch3),
    .shot_trig(shot_trig),
    .ret_data(ret_data),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .pclk(tester_clock),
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
    .tck(tester_clock),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAINS
  int length[CHAINS];
  bit inverted[CHAINS];
  bit pattern[CHAINS][];

  // Zeros, ones, then twice the length of pseudo-random bits, then zeros to bring them out.
  function automatic void build_pattern(int chain);
    bit [30:0] lfsr = 31'h2A5C_0F31 ^ (31'(chain + 1) << 7);
    int l = length[chain];
    pattern[chain] = new[5 * l];
    for (int t = 0; t < 5 * l; t++) begin
      if (t < l) pattern[chain][t] = 1'b0;
      else if (t < 2 * l) pattern[chain][t] = 1'b1;
      else if (t < 4 * l) begin
        pattern[chain][t] = lfsr[30];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
      else pattern[chain][t] = 1'b0;
    end
  endfunction

  function automatic bit stimulus(int chain, int t);
    return t < pattern[chain].size() ? pattern[chain][t] : 1'b0;
  endfunction

  // RUN
  initial begin
    string chain_file, vcd_file;
    int file, chain, l, inversion, cycles, window_start;
    int compared[CHAINS], wrong[CHAINS], unknown[CHAINS], first_wrong[CHAINS];
    bit expected_bit[CHAINS];
    logic seen_bit[CHAINS];
    bit failed;

    if (!$value$plusargs("chains=%s", chain_file)) $fatal(1, "BENCH FAIL no +chains=FILE");
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "";
    foreach (length[k]) length[k] = -1;
    file = $fopen(chain_file, "r");
    if (file == 0) $fatal(1, "BENCH FAIL cannot open %s", chain_file);
    while ($fscanf(file, "%d %d %d", chain, l, inversion) == 3) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "BENCH FAIL chain %0d in %s", chain, chain_file);
      length[chain] = l;
      inverted[chain] = inversion[0];
    end
    $fclose(file);
    failed = 1'b0;
    cycles = 0;
    foreach (length[k]) begin
      if (length[k] <= 0) begin
        $display("SHIFT FAIL chain%0d no length given", k);
        failed = 1'b1;
        length[k] = 1;
      end
      build_pattern(k);
      if (5 * length[k] > cycles) cycles = 5 * length[k];
      compared[k] = 0;
      wrong[k] = 0;
      unknown[k] = 0;
      first_wrong[k] = -1;
    end

    // Reset once, then shift with every reset released
    rst_smp_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge tester_clock);
    rst_smp_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge tester_clock);
    scan_en = 1'b1;

    // Inputs change 5 ns after the falling edge and outputs are strobed 5 ns before the rising
    // edge, as a tester would. The lockup latches are dumped for a few cycles in the middle of
    // the random bits, where every position toggles.
    window_start = 7 * (cycles / 5) / 2;
    for (int t = 0; t < cycles; t++) begin
      #(PERIOD / 8.0);
      foreach (scan_in[k]) scan_in[k] = stimulus(k, t);
      if (vcd_file != "" && t == window_start) begin
        $dumpfile(vcd_file);
        $dumpvars(1, dut);
      end
      if (vcd_file != "" && t == window_start + WINDOW_CYCLES) $dumpoff;
      #(PERIOD / 4.0);
      foreach (scan_out[k]) begin
        if (t < length[k] || t >= 5 * length[k]) continue;
        expected_bit[k] = stimulus(k, t - length[k]) ^ inverted[k];
        compared[k]++;
        if ($isunknown(scan_out[k])) unknown[k]++;
        if (scan_out[k] !== expected_bit[k]) begin
          wrong[k]++;
          if (first_wrong[k] < 0) begin
            first_wrong[k] = t;
            seen_bit[k] = scan_out[k];
          end
        end
      end
      @(negedge tester_clock);
    end

    foreach (length[k]) begin
      if (wrong[k] == 0 && compared[k] == 4 * length[k])
        $display("SHIFT PASS chain%0d %0d cycles compared, scan_out equal to scan_in %0d cycles before",
                 k, compared[k], length[k]);
      else begin
        failed = 1'b1;
        $display("SHIFT FAIL chain%0d %0d of %0d cycles wrong (%0d unknown), first at shift cycle %0d (saw %b)",
                 k, wrong[k], compared[k], unknown[k], first_wrong[k], seen_bit[k]);
      end
    end
    if (failed) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

endmodule
