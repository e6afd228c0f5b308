`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real SMP_PERIOD = 8.0;
  localparam real PCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 40.0;

  // Each reset is held a little over the specification's minimum, and released off any edge
  localparam real SMP_RESET_NS = 16 * SMP_PERIOD + 9.5;
  localparam real PRESET_NS = 4 * PCLK_PERIOD + 7.5;
  localparam real TRST_NS = 1 * TCK_PERIOD + 13.5;
  localparam real CHECK_FROM_NS = SMP_RESET_NS + 10 * PCLK_PERIOD;
  localparam real CHECK_TO_NS = 6000.0;

  // Release 1.3.1 unless +release=1.3 is given
  bit [31:0] ID_VALUE = 32'h4E43_0101;
  bit [31:0] IDCODE_VALUE = 32'h2C0A_5001;
  initial begin
    string release_name;
    if ($value$plusargs("release=%s", release_name)) begin
      if (release_name == "1.3") begin
        ID_VALUE = 32'h4E43_0100;
        IDCODE_VALUE = 32'h1C0A_5001;
      end
      else if (release_name != "1.3.1") $fatal(1, "XCHECK FAIL unknown release %s", release_name);
    end
  end

  // PORTS
  logic        clk_smp = 1'b0, pclk = 1'b0, tck = 1'b0;
  logic        rst_smp_n = 1'b0, presetn = 1'b0, trst_n = 1'b0;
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
  logic        scan_mode = 1'b0, scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // CLOCKS
  initial begin
    #1.3;
    forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    #4.7;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    #11.1;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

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

  // RESETS
  initial begin
    fork
      #(SMP_RESET_NS) rst_smp_n = 1'b1;
      #(PRESET_NS) presetn = 1'b1;
      #(TRST_NS) trst_n = 1'b1;
    join
  end

  // OUTPUT WATCH
  // Outputs are strobed at the falling edge of their own clock, away from the rising edge.
  bit checking = 1'b0;
  int errors = 0;
  int smp_cycles = 0, pclk_cycles = 0, tck_cycles = 0;
  int unknown_ret_valid = 0, unknown_pready = 0, unknown_pslverr = 0, unknown_irq = 0, unknown_tdo = 0;
  realtime first_ret_valid = -1, first_pready = -1, first_pslverr = -1, first_irq = -1, first_tdo = -1;
  realtime known_ret_valid = -1, known_pready = -1, known_pslverr = -1, known_irq = -1, known_tdo = -1;
  int unknown_ret_data = 0, valid_ret_data = 0, unknown_valid_ret_data = 0;
  int unknown_prdata = 0, ready_prdata = 0, unknown_ready_prdata = 0, unknown_scan_out = 0;

  initial #(CHECK_FROM_NS) checking = 1'b1;

  always @(negedge clk_smp) begin
    if (known_ret_valid < 0 && !$isunknown(ret_valid)) known_ret_valid = $realtime;
    if (checking) begin
      smp_cycles++;
      if ($isunknown(ret_valid)) begin
        unknown_ret_valid++;
        if (first_ret_valid < 0) first_ret_valid = $realtime;
      end
      if ($isunknown(ret_data)) unknown_ret_data++;
      if (ret_valid === 1'b1) begin
        valid_ret_data++;
        if ($isunknown(ret_data)) unknown_valid_ret_data++;
      end
      if ($isunknown(scan_out)) unknown_scan_out++;
    end
  end

  always @(negedge pclk) begin
    if (known_pready < 0 && !$isunknown(apb_pready)) known_pready = $realtime;
    if (known_pslverr < 0 && !$isunknown(apb_pslverr)) known_pslverr = $realtime;
    if (known_irq < 0 && !$isunknown(apb_irq)) known_irq = $realtime;
    if (checking) begin
      pclk_cycles++;
      if ($isunknown(apb_pready)) begin
        unknown_pready++;
        if (first_pready < 0) first_pready = $realtime;
      end
      if ($isunknown(apb_pslverr)) begin
        unknown_pslverr++;
        if (first_pslverr < 0) first_pslverr = $realtime;
      end
      if ($isunknown(apb_irq)) begin
        unknown_irq++;
        if (first_irq < 0) first_irq = $realtime;
      end
      if ($isunknown(apb_prdata)) unknown_prdata++;
      if (apb_pready === 1'b1) begin
        ready_prdata++;
        if ($isunknown(apb_prdata)) unknown_ready_prdata++;
      end
    end
  end

  always @(negedge tck) begin
    if (known_tdo < 0 && !$isunknown(tap_tdo)) known_tdo = $realtime;
    if (checking) begin
      tck_cycles++;
      if ($isunknown(tap_tdo)) begin
        unknown_tdo++;
        if (first_tdo < 0) first_tdo = $realtime;
      end
    end
  end

  // TRAFFIC
  task automatic apb_read(input bit [15:0] address, output logic [31:0] data, output logic error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int waits = 0; waits < 64; waits++) begin
      if (apb_pready !== 1'b0) break;
      @(negedge pclk);
    end
    data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) error = 1'bx;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic tap_step(input bit tms, output logic tdo);
    @(negedge tck);
    tdo = tap_tdo;
    tap_tms = tms;
  endtask

  task automatic read_idcode(output logic [31:0] code);
    logic tdo;
    tap_step(1'b0, tdo);
    tap_step(1'b1, tdo);
    tap_step(1'b0, tdo);
    tap_step(1'b0, tdo);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, tdo);
      code[i] = tdo;
    end
    tap_step(1'b1, tdo);
    tap_step(1'b1, tdo);
  endtask

  task automatic expect_read(input bit [15:0] address, input bit [31:0] expected, input string name);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (data !== expected || error !== 1'b0) begin
      errors++;
      $display("XCHECK FAIL read_%s at %h: data %h, pslverr %b, expected %h without error", name, address, data,
               error, expected);
    end
    else $display("XCHECK PASS read_%s at %h: %h", name, address, data);
  endtask

  // RUN
  initial begin
    string vcd_file;
    logic [31:0] idcode;
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "";

    #(CHECK_FROM_NS);
    fork
      begin
        expect_read(16'h0000, ID_VALUE, "ID");
        expect_read(16'h0004, 32'h0, "IRQ_STATUS");
        expect_read(16'h0008, 32'h0, "IRQ_MASK");
        expect_read(16'h0108, 32'h0, "BIST_STATUS");
        expect_read(16'h010C, 32'h0, "CH_STATE");
        expect_read(16'h2004, 32'h0, "CH0_STATUS");
        expect_read(16'h8008, 32'h0, "CH3_SHOT_COUNT");
      end
      begin
        read_idcode(idcode);
        if (idcode !== IDCODE_VALUE) begin
          errors++;
          $display("XCHECK FAIL read_IDCODE through the TAP: %h, expected %h", idcode, IDCODE_VALUE);
        end
        else $display("XCHECK PASS read_IDCODE through the TAP: %h", idcode);
      end
    join

    // The state is dumped at the end, for the count of unknown registers
    #(CHECK_TO_NS - $realtime);
    if (vcd_file != "") begin
      $dumpfile(vcd_file);
      $dumpvars(1, dut);
      #0.001;
      $dumpflush;
    end
    checking = 1'b0;
    report("ret_valid", "clk_smp", smp_cycles, unknown_ret_valid, first_ret_valid, known_ret_valid);
    report("apb_pready", "pclk", pclk_cycles, unknown_pready, first_pready, known_pready);
    report("apb_pslverr", "pclk", pclk_cycles, unknown_pslverr, first_pslverr, known_pslverr);
    report("apb_irq", "pclk", pclk_cycles, unknown_irq, first_irq, known_irq);
    report("tap_tdo", "tck", tck_cycles, unknown_tdo, first_tdo, known_tdo);
    if (unknown_ready_prdata > 0) begin
      errors++;
      $display("XCHECK FAIL apb_prdata unknown in %0d of %0d pclk cycles with apb_pready high", unknown_ready_prdata,
               ready_prdata);
    end
    else $display("XCHECK PASS apb_prdata known in all %0d pclk cycles with apb_pready high (unknown in %0d of %0d)",
                  ready_prdata, unknown_prdata, pclk_cycles);
    if (unknown_valid_ret_data > 0) begin
      errors++;
      $display("XCHECK FAIL ret_data unknown in %0d of %0d clk_smp cycles with ret_valid high",
               unknown_valid_ret_data, valid_ret_data);
    end
    else if (valid_ret_data == 0)
      $display("XCHECK PASS ret_data no record was sent; unknown in %0d of %0d clk_smp cycles with ret_valid low",
               unknown_ret_data, smp_cycles);
    else $display("XCHECK PASS ret_data known in all %0d clk_smp cycles with ret_valid high (unknown in %0d of %0d)",
                  valid_ret_data, unknown_ret_data, smp_cycles);
    $display("XCHECK INFO scan_out unknown in %0d of %0d clk_smp cycles", unknown_scan_out, smp_cycles);
    $display("XCHECK INFO resets released at %.1f ns (rst_smp_n), %.1f ns (presetn), %.1f ns (trst_n); checked from %.1f to %.1f ns",
             SMP_RESET_NS, PRESET_NS, TRST_NS, CHECK_FROM_NS, CHECK_TO_NS);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  function automatic void report(string name, string clock, int cycles, int unknown, realtime first, realtime known);
    if (cycles == 0 || unknown > 0) begin
      errors++;
      $display("XCHECK FAIL %s unknown in %0d of %0d %s cycles, first at %.1f ns", name, unknown, cycles, clock, first);
    end
    else $display("XCHECK PASS %s known in all %0d %s cycles (known from %.1f ns)", name, cycles, clock, known);
  endfunction

endmodule
