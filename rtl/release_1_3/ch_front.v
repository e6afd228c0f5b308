// Ungated front end of one channel: owner state, clock gate, trigger acceptance and FIFO.
module ch_front #(
  parameter LAGS = 2
) (
  input             clk,
  input             rst,
  input             scan_mode,
  output            gclk,           // gated clock of the channel core

  // TRIGGER
  input             trig_event,
  input      [4:0]  trig_hop,

  // CORE
  output            shot_start,
  output            shot_first,
  output     [4:0]  shot_hop,
  output     [11:0] shot_num,
  input             core_busy,
  input             rec_valid,
  input      [61:0] rec_data,
  output reg        acc_req,
  output reg        acc_write,
  output     [12:0] acc_addr,
  output reg [31:0] acc_wdata,
  output reg [3:0]  acc_strb,
  input             acc_done,
  input      [31:0] acc_rdata,
  input             acc_err,

  // REQUEST CROSSING
  input             req,
  input      [12:2] req_addr,
  input      [31:0] req_wdata,
  input      [3:0]  req_strb,
  input             req_write,
  output            ack,
  output     [31:0] ack_rdata,
  output            ack_err,

  // BIST OWNERSHIP
  input             bist_req,
  output reg        bist_ack,       // registered answer to bist_req
  input             bist_end,

  // RETURN MERGER
  output            fifo_valid,
  output     [61:0] fifo_data,
  input             fifo_pop,       // the head left in the last cycle

  output reg [2:0]  state
);

  localparam [2:0] OFF   = 3'd0;
  localparam [2:0] RUN   = 3'd1;
  localparam [2:0] DRAIN = 3'd2;
  localparam [2:0] BIST  = 3'd3;
  localparam [2:0] MEM   = 3'd4;

  wire        start;
  wire        done;
  reg  [31:0] done_rdata;
  wire        done_err;

  wire        accept;
  wire        pending;
  wire [11:0] shot_count;
  wire [15:0] drop_count;
  wire [3:0]  fifo_level;
  wire [15:0] ovf_count;

  wire        front_space;
  wire [2:0]  front_reg;
  wire        ctrl_write;
  wire        enable_bit;
  wire        core_ok;
  wire        bist_take;
  wire        core_start;
  wire        shot_busy;
  wire        front_unmapped;
  wire        enable_refused;
  wire        mem_done;

  reg         rec_valid_q;
  reg  [61:0] rec_data_q;
  reg  [10:0] acc_word;
  reg         acc_wait;
  reg         gate_en;
  reg         rec_gate_en;
  wire        rec_clk;

  // REQUEST TARGET
  req_target u_req (
    .clk        (clk),
    .rst        (rst),
    .req        (req),
    .start      (start),
    .done       (done),
    .done_rdata (done_rdata),
    .done_err   (done_err),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .ack_err    (ack_err)
  );

  // REQUEST DECODE
  // Offsets below 0x020 are the front registers, everything above belongs to the core.
  assign front_space = (req_addr[12:5] == 8'd0);
  assign front_reg = req_addr[4:2];
  assign ctrl_write = start & front_space & (front_reg == 3'd0) & req_write & req_strb[0];
  assign enable_bit = req_wdata[0];

  // A BIST request that is taken in the same cycle takes the channel, so an enable or a core
  // access arriving with it is refused.
  assign bist_take = bist_req & (state == OFF);
  assign core_ok = (state == OFF) & ~bist_take;

  always @(posedge clk) begin
    if (rst)
      bist_ack <= 1'b0;
    else
      bist_ack <= bist_take;
  end
  assign core_start = start & ~front_space & core_ok;

  assign shot_busy = accept | pending | core_busy | rec_valid_q;

  // OWNER STATE
  always @(posedge clk) begin
    if (rst)
      state <= OFF;
    else begin
      case (state)
        OFF: begin
          if (bist_take)
            state <= BIST;
          else if (ctrl_write && enable_bit)
            state <= RUN;
          else if (core_start)
            state <= MEM;
        end
        RUN: begin
          if (ctrl_write && !enable_bit)
            state <= shot_busy ? DRAIN : OFF;
        end
        DRAIN: begin
          if (!shot_busy)
            state <= OFF;
        end
        BIST: begin
          if (bist_end)
            state <= OFF;
        end
        default: begin
          if (acc_done)
            state <= OFF;
        end
      endcase
    end
  end

  // FRONT REGISTER RESPONSE
  assign front_unmapped = front_space & (front_reg > 3'd4);
  assign enable_refused = ctrl_write & enable_bit & (state != RUN) & ~core_ok;
  assign mem_done = (state == MEM) & acc_done;

  assign done = (start & ~core_start) | mem_done;
  assign done_err = mem_done ? acc_err : (front_unmapped | enable_refused | (~front_space & ~core_ok));

  always @(*) begin
    done_rdata = 32'd0;
    if (mem_done)
      done_rdata = acc_rdata;
    else if (front_space) begin
      case (front_reg)
        3'd0: done_rdata[0] = (state == RUN);
        3'd1: done_rdata = {20'd0, fifo_level, 5'd0, state};
        3'd2: done_rdata = {20'd0, shot_count};
        3'd3: done_rdata = {16'd0, drop_count};
        3'd4: done_rdata = {16'd0, ovf_count};
        default: done_rdata = 32'd0;
      endcase
    end
  end

  // CORE ACCESS
  // The access is copied at its start, so that the core sees it unchanged even when an APB
  // reset abandons the request and the shared request bus moves on.
  always @(posedge clk) begin
    if (core_start) begin
      acc_write <= req_write;
      acc_word <= req_addr;
      acc_wdata <= req_wdata;
      acc_strb <= req_strb;
    end
  end

  assign acc_addr = {acc_word, 2'b00};

  // The request is sent once the gate is open, so that the core samples it.
  always @(posedge clk) begin
    if (rst)
      acc_wait <= 1'b0;
    else if (core_start)
      acc_wait <= 1'b1;
    else if (gate_en)
      acc_wait <= 1'b0;
  end

  always @(posedge clk) begin
    if (rst)
      acc_req <= 1'b0;
    else
      acc_req <= acc_wait & gate_en;
  end

  // SHOT CONTROL
  shot_ctrl #(
    .LAGS (LAGS)
  ) u_shot (
    .clk        (clk),
    .rst        (rst),
    .trig_event (trig_event),
    .trig_hop   (trig_hop),
    .run        (state == RUN),
    .accept     (accept),
    .pending    (pending),
    .shot_start (shot_start),
    .shot_first (shot_first),
    .shot_hop   (shot_hop),
    .shot_num   (shot_num),
    .shot_count (shot_count),
    .drop_count (drop_count)
  );

  // CLOCK GATE
  // The gate opens during reset so that the core sees its synchronous reset.
  always @(posedge clk) begin
    if (rst)
      gate_en <= 1'b1;
    else
      gate_en <= shot_busy | (state == BIST) | (state == MEM);
  end

  clk_gate u_cg (
    .clk         (clk),
    .enable      (gate_en),
    .test_enable (scan_mode),
    .gclk        (gclk)
  );

  // RESULT FIFO
  // Records are registered in the front end before the FIFO, so that the core's outputs
  // drive one flop each across the gate and the FIFO's write fanout starts at a register.
  always @(posedge clk) begin
    if (rst)
      rec_valid_q <= 1'b0;
    else
      rec_valid_q <= rec_valid;
  end

  // The core's record outputs come from its own registers, so they change only on a gclk edge,
  // which follows a cycle with gate_en or scan_mode high. rec_gate_en is that condition one cycle
  // later, so rec_data_q is clocked after every core edge and misses no change.
  always @(posedge clk) begin
    if (rst)
      rec_gate_en <= 1'b1;
    else
      rec_gate_en <= gate_en | scan_mode;
  end

  clk_gate u_rec_cg (
    .clk         (clk),
    .enable      (rec_gate_en),
    .test_enable (scan_mode),
    .gclk        (rec_clk)
  );

  always @(posedge rec_clk) begin
    rec_data_q <= rec_data;
  end

  result_fifo u_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_mode  (scan_mode),
    .push       (rec_valid_q),
    .push_data  (rec_data_q),
    .pop        (fifo_pop),
    .head_valid (fifo_valid),
    .head_data  (fifo_data),
    .level      (fifo_level),
    .ovf_count  (ovf_count)
  );

endmodule
