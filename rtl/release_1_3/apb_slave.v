// APB slave with the global registers and the request crossing into the sample clock domain.
module apb_slave (
  input              pclk,
  input              presetn,
  input              psel,
  input              penable,
  input              pwrite,
  input      [15:0]  paddr,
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

  localparam [23:0] ID_BASE = 24'h4E43_01;      // ID bits 31:8, in the base layers

  localparam [1:0] IDLE    = 2'd0;
  localparam [1:0] LAUNCH  = 2'd1;
  localparam [1:0] WAIT    = 2'd2;
  localparam [1:0] RESPOND = 2'd3;

  // Global register index, NONE for any other address
  localparam [1:0] REG_ID     = 2'd0;
  localparam [1:0] REG_STATUS = 2'd1;
  localparam [1:0] REG_MASK   = 2'd2;
  localparam [1:0] REG_NONE   = 2'd3;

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

  reg  [1:0]  state;
  reg  [4:0]  target;               // one-hot
  wire        target_ack;
  wire        target_err;
  reg  [31:0] target_rdata;

  reg  [1:0]  irq_status;
  reg  [1:0]  irq_mask;
  wire [7:0]  revision;             // ID bits 7:0

  // An address with bits 1:0 not zero names no word: the access is refused and changes nothing.
  wire        misaligned;

  // METAL REVISION
  id_revision u_revision (
    .revision (revision)
  );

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
  // The APB inputs are decoded inside the clocked processes. Verilator 5.046 can keep a
  // separate combinational block stale when a testbench class task drives these ports.
  function [1:0] global_index;
    input [15:2] address;
    begin
      if (address[15:8] != 8'h00 || address[7:2] > 6'd2)
        global_index = REG_NONE;
      else
        global_index = address[3:2];
    end
  endfunction

  // Targets 0 to 3 are the channels, target 4 the shared registers, none for a local answer
  function [4:0] target_of;
    input [15:8] address;
    begin
      target_of[0] = (address[15:13] == 3'd1);
      target_of[1] = (address[15:13] == 3'd2);
      target_of[2] = (address[15:13] == 3'd3);
      target_of[3] = (address[15:13] == 3'd4);
      target_of[4] = (address[15:8] == 8'h01);
    end
  endfunction

  function [31:0] global_read;
    input [1:0] index;
    input [1:0] status_bits;
    input [1:0] mask_bits;
    input [7:0] revision_bits;
    begin
      case (index)
        REG_ID:     global_read = {ID_BASE, revision_bits};
        REG_STATUS: global_read = {30'd0, status_bits};
        REG_MASK:   global_read = {30'd0, mask_bits};
        default:    global_read = 32'd0;
      endcase
    end
  endfunction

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

  assign misaligned = |paddr[1:0];

  // TRANSFER CONTROL
  // Global registers and unmapped addresses are answered from the setup phase, so apb_pready
  // rises in the first access cycle. The decision takes psel alone, which also picks up an
  // access whose setup phase fell into the APB reset.
  // Requests to clk_smp go out one at a time, each only once every acknowledge is low again,
  // also after an APB reset in case a target is still answering. The synchronized reset state
  // of clk_smp lags the domain by up to three pclk cycles, so it is only looked at once the
  // request is out. A request raised while the domain is in reset is never taken, and the
  // reset state then shows up while the slave waits for the acknowledge.
  always @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      state <= IDLE;
      target <= 5'd0;
      req <= 5'd0;
      prdata <= 32'd0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (psel && misaligned) begin
            prdata <= 32'd0;
            pslverr <= 1'b1;
            pready <= 1'b1;
            state <= RESPOND;
          end
          else if (psel && target_of(paddr[15:8]) == 5'd0) begin
            prdata <= pwrite ? 32'd0 : global_read(global_index(paddr[15:2]), irq_status, irq_mask, revision);
            pslverr <= (global_index(paddr[15:2]) == REG_NONE);
            pready <= 1'b1;
            state <= RESPOND;
          end
          else if (psel && ack_sync == 5'd0) begin
            target <= target_of(paddr[15:8]);
            state <= LAUNCH;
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
            state <= RESPOND;
          end
          else if (target_ack) begin
            req <= 5'd0;
            prdata <= (target_err || req_write) ? 32'd0 : target_rdata;
            pslverr <= target_err;
            pready <= 1'b1;
            state <= RESPOND;
          end
        end
        default: begin
          pready <= 1'b0;
          pslverr <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // The request bus is loaded with the target and holds until the next request.
  always @(posedge pclk) begin
    if (state == IDLE && psel && !misaligned && target_of(paddr[15:8]) != 5'd0 && ack_sync == 5'd0) begin
      req_addr <= paddr[12:2];
      req_wdata <= pwdata;
      req_strb <= pstrb;
      req_write <= pwrite;
    end
  end

  // GLOBAL REGISTERS
  // A write takes effect at the edge that completes the transfer. An event in the cycle of a
  // clearing write still sets its bit.
  always @(posedge pclk or negedge prst_n) begin
    if (!prst_n)
      irq_status <= 2'b00;
    else if (state == RESPOND && psel && penable && pwrite && pstrb[0] && !misaligned
             && global_index(paddr[15:2]) == REG_STATUS)
      irq_status <= (irq_status & ~pwdata[1:0]) | {refuse_event, end_event};
    else
      irq_status <= irq_status | {refuse_event, end_event};
  end

  always @(posedge pclk or negedge prst_n) begin
    if (!prst_n)
      irq_mask <= 2'b00;
    else if (state == RESPOND && psel && penable && pwrite && pstrb[0] && !misaligned
             && global_index(paddr[15:2]) == REG_MASK)
      irq_mask <= pwdata[1:0];
  end

  assign irq = |(irq_status & irq_mask);

endmodule
