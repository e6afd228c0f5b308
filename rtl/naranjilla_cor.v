// Naranjilla-COR four-channel lidar correlator and detector.
module naranjilla_cor #(
  parameter LAGS = 2
) (
  // WEST
  input          clk_smp,
  input          rst_smp_n,
  input  [31:0]  adc_ch0,
  input  [31:0]  adc_ch1,
  input  [31:0]  adc_ch2,
  input  [31:0]  adc_ch3,
  input          shot_trig,

  // EAST
  output [63:0]  ret_data,
  output         ret_valid,
  input          ret_ready,

  // NORTH
  input          pclk,
  input          presetn,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [15:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  input  [3:0]   apb_pstrb,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,
  output         apb_irq,

  // SOUTH
  input          tck,
  input          trst_n,
  input          tap_tms,
  input          tap_tdi,
  output         tap_tdo,
  input          scan_en,
  input          scan_mode,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  // CLK_SMP RESET
  wire          smp_rst_n;
  wire          rst;

  // TRIGGER
  wire          trig_event;
  wire [4:0]    trig_hop;

  // REQUEST CROSSING
  wire [4:0]    req;
  wire [12:2]   req_addr;
  wire [31:0]   req_wdata;
  wire [3:0]    req_strb;
  wire          req_write;
  wire [4:0]    ack;
  wire [159:0]  ack_rdata;
  wire [4:0]    ack_err;

  // MEMORY BIST
  wire          bist_start;
  wire [1:0]    bist_channel;
  wire          bist_answer;
  wire          bist_refused;
  wire [11:0]   bist_status;
  wire          end_toggle;
  wire [3:0]    lost;             // each channel's drops in this cycle
  wire          lost_req;         // data-lost request level (clk_smp)
  wire          lost_ack;         // its acknowledge (pclk)
  wire          refuse_toggle;
  wire          tap_toggle;
  wire          tap_start_bit;
  wire [1:0]    tap_channel;
  wire [3:0]    bist_req;
  wire [3:0]    bist_ack;
  wire [3:0]    bist_end;
  wire [3:0]    bist_en;
  wire          bist_clear;
  wire          bist_valid;
  wire          bist_write;
  wire          bist_value;
  wire          bist_bg;
  wire [8:0]    bist_addr;
  wire [15:0]   bist_fail;

  // CHANNELS
  wire [3:0]    core_clk;
  wire [3:0]    shot_start;
  wire [3:0]    shot_first;
  wire [19:0]   shot_hop;
  wire [47:0]   shot_num;
  wire [3:0]    core_busy;
  wire [3:0]    rec_valid;
  wire [247:0]  rec_data;
  wire [3:0]    acc_req;
  wire [3:0]    acc_write;
  wire [51:0]   acc_addr;
  wire [127:0]  acc_wdata;
  wire [15:0]   acc_strb;
  wire [3:0]    acc_done;
  wire [127:0]  acc_rdata;
  wire [3:0]    acc_err;
  wire [11:0]   ch_state;

  // RETURN STREAM
  wire [3:0]    fifo_valid;
  wire [247:0]  fifo_data;
  wire [3:0]    fifo_pop;

  // The chains are stitched after synthesis, so scan_out has no driver of its own here.
  assign scan_out = 8'd0;

  // CLK_SMP RESET
  // rst_smp_n is synchronized on both edges and then resets the whole domain synchronously.
  sync_2ff u_smp_reset (
    .clk (clk_smp),
    .d   (rst_smp_n),
    .q   (smp_rst_n)
  );

  assign rst = ~smp_rst_n;

  // SHARED REGISTERS
  smp_regs u_smp_regs (
    .clk          (clk_smp),
    .rst          (rst),
    .shot_trig    (shot_trig),
    .trig_event   (trig_event),
    .trig_hop     (trig_hop),
    .req          (req[4]),
    .req_addr     (req_addr[7:2]),
    .req_wdata    (req_wdata[8:0]),
    .req_strb     (req_strb[1:0]),
    .req_write    (req_write),
    .ack          (ack[4]),
    .ack_rdata    (ack_rdata[159:128]),
    .ack_err      (ack_err[4]),
    .bist_start   (bist_start),
    .bist_channel (bist_channel),
    .bist_answer  (bist_answer),
    .bist_refused (bist_refused),
    .bist_status  (bist_status),
    .ch_state     (ch_state)
  );

  // APB SLAVE
  apb_slave u_apb (
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .pstrb         (apb_pstrb),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .irq           (apb_irq),
    .smp_rst_n     (smp_rst_n),
    .req           (req),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_strb      (req_strb),
    .req_write     (req_write),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_err       (ack_err),
    .end_toggle    (end_toggle),
    .refuse_toggle (refuse_toggle),
    .lost_req      (lost_req),
    .lost_ack      (lost_ack)
  );

  // DATA LOST
  // Release 1.3.1 (metal revision 1): a drop in any channel reaches IRQ_STATUS bit 2 through a
  // four-phase handshake into pclk.
  lost_notify u_lost (
    .clk  (clk_smp),
    .rst  (rst),
    .lost (lost),
    .ack  (lost_ack),
    .req  (lost_req)
  );

  // TAP
  jtag_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tap_tms),
    .tdi           (tap_tdi),
    .tdo           (tap_tdo),
    .start_toggle  (tap_toggle),
    .start_bit     (tap_start_bit),
    .start_channel (tap_channel),
    .bist_status   ({bist_status[11:8], bist_status[5:0]})
  );

  // MEMORY BIST CONTROLLER
  mbist_ctrl u_mbist (
    .clk           (clk_smp),
    .rst           (rst),
    .apb_start     (bist_start),
    .apb_channel   (bist_channel),
    .apb_answer    (bist_answer),
    .apb_refused   (bist_refused),
    .tap_toggle    (tap_toggle),
    .tap_start_bit (tap_start_bit),
    .tap_channel   (tap_channel),
    .bist_req      (bist_req),
    .bist_ack      (bist_ack),
    .bist_end      (bist_end),
    .bist_en       (bist_en),
    .bist_clear    (bist_clear),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_value    (bist_value),
    .bist_bg       (bist_bg),
    .bist_addr     (bist_addr),
    .bist_fail     (bist_fail),
    .status        (bist_status),
    .end_toggle    (end_toggle),
    .refuse_toggle (refuse_toggle)
  );

  // RETURN MERGER
  ret_merger u_merge (
    .clk        (clk_smp),
    .rst        (rst),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data),
    .fifo_pop   (fifo_pop),
    .ret_data   (ret_data),
    .ret_valid  (ret_valid),
    .ret_ready  (ret_ready)
  );

  // CHANNEL 0
  ch_front #(
    .LAGS (LAGS)
  ) u_front0 (
    .clk        (clk_smp),
    .rst        (rst),
    .scan_mode  (scan_mode),
    .gclk       (core_clk[0]),
    .trig_event (trig_event),
    .trig_hop   (trig_hop),
    .shot_start (shot_start[0]),
    .shot_first (shot_first[0]),
    .shot_hop   (shot_hop[4:0]),
    .shot_num   (shot_num[11:0]),
    .core_busy  (core_busy[0]),
    .rec_valid  (rec_valid[0]),
    .rec_data   (rec_data[61:0]),
    .acc_req    (acc_req[0]),
    .acc_write  (acc_write[0]),
    .acc_addr   (acc_addr[12:0]),
    .acc_wdata  (acc_wdata[31:0]),
    .acc_strb   (acc_strb[3:0]),
    .acc_done   (acc_done[0]),
    .acc_rdata  (acc_rdata[31:0]),
    .acc_err    (acc_err[0]),
    .req        (req[0]),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_strb   (req_strb),
    .req_write  (req_write),
    .ack        (ack[0]),
    .ack_rdata  (ack_rdata[31:0]),
    .ack_err    (ack_err[0]),
    .bist_req   (bist_req[0]),
    .bist_ack   (bist_ack[0]),
    .bist_end   (bist_end[0]),
    .fifo_valid (fifo_valid[0]),
    .fifo_data  (fifo_data[61:0]),
    .fifo_pop   (fifo_pop[0]),
    .state      (ch_state[2:0]),
    .lost       (lost[0])
  );

  cor_channel #(
    .LAGS (LAGS)
  ) u_ch0 (
    .clk        (core_clk[0]),
    .rst        (rst),
    .adc        (adc_ch0),
    .shot_start (shot_start[0]),
    .shot_first (shot_first[0]),
    .shot_hop   (shot_hop[4:0]),
    .shot_num   (shot_num[11:0]),
    .busy       (core_busy[0]),
    .rec_valid  (rec_valid[0]),
    .rec_data   (rec_data[61:0]),
    .acc_req    (acc_req[0]),
    .acc_write  (acc_write[0]),
    .acc_addr   (acc_addr[12:0]),
    .acc_wdata  (acc_wdata[31:0]),
    .acc_strb   (acc_strb[3:0]),
    .acc_done   (acc_done[0]),
    .acc_rdata  (acc_rdata[31:0]),
    .acc_err    (acc_err[0]),
    .bist_en    (bist_en[0]),
    .bist_clear (bist_clear),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_value (bist_value),
    .bist_bg    (bist_bg),
    .bist_addr  (bist_addr),
    .bist_fail  (bist_fail[3:0])
  );

  // CHANNEL 1
  ch_front #(
    .LAGS (LAGS)
  ) u_front1 (
    .clk        (clk_smp),
    .rst        (rst),
    .scan_mode  (scan_mode),
    .gclk       (core_clk[1]),
    .trig_event (trig_event),
    .trig_hop   (trig_hop),
    .shot_start (shot_start[1]),
    .shot_first (shot_first[1]),
    .shot_hop   (shot_hop[9:5]),
    .shot_num   (shot_num[23:12]),
    .core_busy  (core_busy[1]),
    .rec_valid  (rec_valid[1]),
    .rec_data   (rec_data[123:62]),
    .acc_req    (acc_req[1]),
    .acc_write  (acc_write[1]),
    .acc_addr   (acc_addr[25:13]),
    .acc_wdata  (acc_wdata[63:32]),
    .acc_strb   (acc_strb[7:4]),
    .acc_done   (acc_done[1]),
    .acc_rdata  (acc_rdata[63:32]),
    .acc_err    (acc_err[1]),
    .req        (req[1]),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_strb   (req_strb),
    .req_write  (req_write),
    .ack        (ack[1]),
    .ack_rdata  (ack_rdata[63:32]),
    .ack_err    (ack_err[1]),
    .bist_req   (bist_req[1]),
    .bist_ack   (bist_ack[1]),
    .bist_end   (bist_end[1]),
    .fifo_valid (fifo_valid[1]),
    .fifo_data  (fifo_data[123:62]),
    .fifo_pop   (fifo_pop[1]),
    .state      (ch_state[5:3]),
    .lost       (lost[1])
  );

  cor_channel #(
    .LAGS (LAGS)
  ) u_ch1 (
    .clk        (core_clk[1]),
    .rst        (rst),
    .adc        (adc_ch1),
    .shot_start (shot_start[1]),
    .shot_first (shot_first[1]),
    .shot_hop   (shot_hop[9:5]),
    .shot_num   (shot_num[23:12]),
    .busy       (core_busy[1]),
    .rec_valid  (rec_valid[1]),
    .rec_data   (rec_data[123:62]),
    .acc_req    (acc_req[1]),
    .acc_write  (acc_write[1]),
    .acc_addr   (acc_addr[25:13]),
    .acc_wdata  (acc_wdata[63:32]),
    .acc_strb   (acc_strb[7:4]),
    .acc_done   (acc_done[1]),
    .acc_rdata  (acc_rdata[63:32]),
    .acc_err    (acc_err[1]),
    .bist_en    (bist_en[1]),
    .bist_clear (bist_clear),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_value (bist_value),
    .bist_bg    (bist_bg),
    .bist_addr  (bist_addr),
    .bist_fail  (bist_fail[7:4])
  );

  // CHANNEL 2
  ch_front #(
    .LAGS (LAGS)
  ) u_front2 (
    .clk        (clk_smp),
    .rst        (rst),
    .scan_mode  (scan_mode),
    .gclk       (core_clk[2]),
    .trig_event (trig_event),
    .trig_hop   (trig_hop),
    .shot_start (shot_start[2]),
    .shot_first (shot_first[2]),
    .shot_hop   (shot_hop[14:10]),
    .shot_num   (shot_num[35:24]),
    .core_busy  (core_busy[2]),
    .rec_valid  (rec_valid[2]),
    .rec_data   (rec_data[185:124]),
    .acc_req    (acc_req[2]),
    .acc_write  (acc_write[2]),
    .acc_addr   (acc_addr[38:26]),
    .acc_wdata  (acc_wdata[95:64]),
    .acc_strb   (acc_strb[11:8]),
    .acc_done   (acc_done[2]),
    .acc_rdata  (acc_rdata[95:64]),
    .acc_err    (acc_err[2]),
    .req        (req[2]),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_strb   (req_strb),
    .req_write  (req_write),
    .ack        (ack[2]),
    .ack_rdata  (ack_rdata[95:64]),
    .ack_err    (ack_err[2]),
    .bist_req   (bist_req[2]),
    .bist_ack   (bist_ack[2]),
    .bist_end   (bist_end[2]),
    .fifo_valid (fifo_valid[2]),
    .fifo_data  (fifo_data[185:124]),
    .fifo_pop   (fifo_pop[2]),
    .state      (ch_state[8:6]),
    .lost       (lost[2])
  );

  cor_channel #(
    .LAGS (LAGS)
  ) u_ch2 (
    .clk        (core_clk[2]),
    .rst        (rst),
    .adc        (adc_ch2),
    .shot_start (shot_start[2]),
    .shot_first (shot_first[2]),
    .shot_hop   (shot_hop[14:10]),
    .shot_num   (shot_num[35:24]),
    .busy       (core_busy[2]),
    .rec_valid  (rec_valid[2]),
    .rec_data   (rec_data[185:124]),
    .acc_req    (acc_req[2]),
    .acc_write  (acc_write[2]),
    .acc_addr   (acc_addr[38:26]),
    .acc_wdata  (acc_wdata[95:64]),
    .acc_strb   (acc_strb[11:8]),
    .acc_done   (acc_done[2]),
    .acc_rdata  (acc_rdata[95:64]),
    .acc_err    (acc_err[2]),
    .bist_en    (bist_en[2]),
    .bist_clear (bist_clear),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_value (bist_value),
    .bist_bg    (bist_bg),
    .bist_addr  (bist_addr),
    .bist_fail  (bist_fail[11:8])
  );

  // CHANNEL 3
  ch_front #(
    .LAGS (LAGS)
  ) u_front3 (
    .clk        (clk_smp),
    .rst        (rst),
    .scan_mode  (scan_mode),
    .gclk       (core_clk[3]),
    .trig_event (trig_event),
    .trig_hop   (trig_hop),
    .shot_start (shot_start[3]),
    .shot_first (shot_first[3]),
    .shot_hop   (shot_hop[19:15]),
    .shot_num   (shot_num[47:36]),
    .core_busy  (core_busy[3]),
    .rec_valid  (rec_valid[3]),
    .rec_data   (rec_data[247:186]),
    .acc_req    (acc_req[3]),
    .acc_write  (acc_write[3]),
    .acc_addr   (acc_addr[51:39]),
    .acc_wdata  (acc_wdata[127:96]),
    .acc_strb   (acc_strb[15:12]),
    .acc_done   (acc_done[3]),
    .acc_rdata  (acc_rdata[127:96]),
    .acc_err    (acc_err[3]),
    .req        (req[3]),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_strb   (req_strb),
    .req_write  (req_write),
    .ack        (ack[3]),
    .ack_rdata  (ack_rdata[127:96]),
    .ack_err    (ack_err[3]),
    .bist_req   (bist_req[3]),
    .bist_ack   (bist_ack[3]),
    .bist_end   (bist_end[3]),
    .fifo_valid (fifo_valid[3]),
    .fifo_data  (fifo_data[247:186]),
    .fifo_pop   (fifo_pop[3]),
    .state      (ch_state[11:9]),
    .lost       (lost[3])
  );

  cor_channel #(
    .LAGS (LAGS)
  ) u_ch3 (
    .clk        (core_clk[3]),
    .rst        (rst),
    .adc        (adc_ch3),
    .shot_start (shot_start[3]),
    .shot_first (shot_first[3]),
    .shot_hop   (shot_hop[19:15]),
    .shot_num   (shot_num[47:36]),
    .busy       (core_busy[3]),
    .rec_valid  (rec_valid[3]),
    .rec_data   (rec_data[247:186]),
    .acc_req    (acc_req[3]),
    .acc_write  (acc_write[3]),
    .acc_addr   (acc_addr[51:39]),
    .acc_wdata  (acc_wdata[127:96]),
    .acc_strb   (acc_strb[15:12]),
    .acc_done   (acc_done[3]),
    .acc_rdata  (acc_rdata[127:96]),
    .acc_err    (acc_err[3]),
    .bist_en    (bist_en[3]),
    .bist_clear (bist_clear),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_value (bist_value),
    .bist_bg    (bist_bg),
    .bist_addr  (bist_addr),
    .bist_fail  (bist_fail[15:12])
  );

endmodule
