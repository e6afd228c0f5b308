// APB slave with the global registers and the request crossing into the sample clock domain.
module apb_slave (
  input              pclk,
  input              presetn,
  input              psel,
  input              penable,
  input              pwrite,
  input      [15:2]  paddr,
  input      [31:0]  pwdata,
  input      [3:0]   pstrb,
  output reg [31:0]  prdata,
  output reg         pready,
  output reg         pslverr,
  output             irq,

  input              smp_rst_n,       // reset state of the clk_smp domain, low in reset

  // REQUEST CROSSING
  // Targets 0 to 3 are the channel fronts, target 4 the shared registers.
  output reg [4:0]   req,
  output reg [12:2]  req_addr,
  output reg [31:0]  req_wdata,
  output reg [3:0]   req_strb,
  output reg         req_write,
  input      [4:0]   ack,
  input      [159:0] ack_rdata,
  input      [4:0]   ack_err,

  // BIST EVENTS
  input              end_toggle,
  input              refuse_toggle
);

  localparam [31:0] ID_VALUE = 32'h4E43_0100;

  localparam [2:0] IDLE    = 3'd0;
  localparam [2:0] LAUNCH  = 3'd1;
  localparam [2:0] WAIT    = 3'd2;
  localparam [2:0] RESPOND = 3'd3;
  localparam [2:0] RELEASE = 3'd4;

  wire        prst_n;
  wire        smp_rst_sync;
  wire        smp_in_reset;
  wire [4:0]  ack_sync;
  wire        end_sync;
  wire        refuse_sync;
  reg         end_delay;
  reg         end_seen;
  reg         refuse_delay;
  reg         refuse_seen;
  wire        end_event;
  wire        refuse_event;

  reg  [2:0]  state;
  reg  [4:0]  target;               // one-hot
  wire        target_ack;
  wire        target_err;
  reg  [31:0] target_rdata;
  reg         remote;

  wire        global_space;
  wire [5:0]  word;
  wire        global_unmapped;
  reg  [31:0] global_rdata;
  wire        shared;
  wire        channel;
  wire        target_valid;
  wire [4:0]  target_next;
  wire        global_write;
  wire [1:0]  clear_bits;

  reg  [1:0]  irq_status;
  reg  [1:0]  irq_mask;

  // RESET AND SYNCHRONIZERS
  rst_sync u_prst (
    .clk        (pclk),
    .rst_n      (presetn),
    .rst_n_sync (prst_n)
  );

  sync_2ff u_smp_rst_sync (
    .clk (pclk),
    .d   (smp_rst_n),
    .q   (smp_rst_sync)
  );

  assign smp_in_reset = ~smp_rst_sync;

  genvar i;
  generate
    for (i = 0; i < 5; i = i + 1) begin : g_ack
      sync_2ff u_sync (
        .clk (pclk),
        .d   (ack[i]),
        .q   (ack_sync[i])
      );
    end
  endgenerate

  sync_2ff u_end_sync (
    .clk (pclk),
    .d   (end_toggle),
    .q   (end_sync)
  );

  sync_2ff u_refuse_sync (
    .clk (pclk),
    .d   (refuse_toggle),
    .q   (refuse_sync)
  );

  // BIST EVENTS
  // A clk_smp reset clears the toggles. The extra stage makes the synchronized reset state
  // arrive first, so that change is masked and raises no interrupt.
  always @(posedge pclk) begin
    end_delay <= end_sync;
    end_seen <= end_delay;
    refuse_delay <= refuse_sync;
    refuse_seen <= refuse_delay;
  end

  assign end_event = (end_delay ^ end_seen) & ~smp_in_reset;
  assign refuse_event = (refuse_delay ^ refuse_seen) & ~smp_in_reset;

  // ADDRESS DECODE
  assign global_space = (paddr[15:8] == 8'h00);
  assign word = paddr[7:2];
  assign global_unmapped = global_space & (word > 6'd2);
  assign shared = (paddr[15:8] == 8'h01);
  assign channel = (paddr[15:13] != 3'd0) & (paddr[15:13] <= 3'd4);
  assign target_valid = shared | channel;
  assign target_next[0] = (paddr[15:13] == 3'd1);
  assign target_next[1] = (paddr[15:13] == 3'd2);
  assign target_next[2] = (paddr[15:13] == 3'd3);
  assign target_next[3] = (paddr[15:13] == 3'd4);
  assign target_next[4] = shared;

  always @(*) begin
    case (word)
      6'd0: global_rdata = ID_VALUE;
      6'd1: global_rdata = {30'd0, irq_status};
      6'd2: global_rdata = {30'd0, irq_mask};
      default: global_rdata = 32'd0;
    endcase
  end

  // RESPONSE OF THE ADDRESSED TARGET
  assign target_ack = |(ack_sync & target);
  assign target_err = |(ack_err & target);

  integer t;
  always @(*) begin
    target_rdata = 32'd0;
    for (t = 0; t < 5; t = t + 1) begin
      if (target[t])
        target_rdata = target_rdata | ack_rdata[32 * t +: 32];
    end
  end

  // TRANSFER CONTROL
  // Requests go out one at a time, and a new one only after every acknowledge is low again.
  // After an APB reset the slave first waits for that, in case a target is still answering.
  // The synchronized reset state of clk_smp lags the domain by up to three pclk cycles, so it
  // is only looked at once the request is out. A request raised while the domain is in reset
  // is never taken, and the reset state then shows up while the slave waits for the acknowledge.
  always @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      state <= RELEASE;
      target <= 5'd0;
      remote <= 1'b0;
      req <= 5'd0;
      prdata <= 32'd0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (psel) begin
            remote <= 1'b0;
            if (global_space) begin
              prdata <= global_unmapped ? 32'd0 : global_rdata;
              pslverr <= global_unmapped;
              pready <= 1'b1;
              state <= RESPOND;
            end
            else if (target_valid) begin
              target <= target_next;
              state <= LAUNCH;
            end
            else begin
              prdata <= 32'd0;
              pslverr <= 1'b1;
              pready <= 1'b1;
              state <= RESPOND;
            end
          end
        end
        LAUNCH: begin
          req <= target;
          state <= WAIT;
        end
        WAIT: begin
          if (smp_in_reset) begin
            req <= 5'd0;
            prdata <= 32'd0;
            pslverr <= 1'b1;
            pready <= 1'b1;
            remote <= 1'b1;
            state <= RESPOND;
          end
          else if (target_ack) begin
            req <= 5'd0;
            prdata <= (target_err || req_write) ? 32'd0 : target_rdata;
            pslverr <= target_err;
            pready <= 1'b1;
            remote <= 1'b1;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          pready <= 1'b0;
          pslverr <= 1'b0;
          state <= remote ? RELEASE : IDLE;
        end
        default: begin
          if (ack_sync == 5'd0)
            state <= IDLE;
        end
      endcase
    end
  end

  // The request bus is loaded while every target is idle and holds until the next request.
  always @(posedge pclk) begin
    if (state == IDLE && psel && !global_space) begin
      req_addr <= paddr[12:2];
      req_wdata <= pwdata;
      req_strb <= pstrb;
      req_write <= pwrite;
    end
  end

  // GLOBAL REGISTERS
  // Writes take effect in the access cycle that completes the transfer.
  assign global_write = (state == RESPOND) & ~remote & psel & penable & pwrite & global_space;
  assign clear_bits = (global_write && word == 6'd1) ? pwdata[1:0] & {2{pstrb[0]}} : 2'b00;

  // An event in the cycle of a clearing write still sets its bit.
  always @(posedge pclk or negedge prst_n) begin
    if (!prst_n)
      irq_status <= 2'b00;
    else
      irq_status <= (irq_status & ~clear_bits) | {refuse_event, end_event};
  end

  always @(posedge pclk or negedge prst_n) begin
    if (!prst_n)
      irq_mask <= 2'b00;
    else if (global_write && word == 6'd2 && pstrb[0])
      irq_mask <= pwdata[1:0];
  end

  assign irq = |(irq_status & irq_mask);

endmodule
