// March C- memory BIST controller for one channel's four SRAMs a session.
module mbist_ctrl (
  input             clk,
  input             rst,

  // APB START
  input             apb_start,
  input      [1:0]  apb_channel,
  output            apb_answer,       // verdict on an APB start
  output            apb_refused,

  // TAP START
  input             tap_toggle,       // flips on each TAP start request
  input             tap_start_bit,    // start requested, held with the toggle
  input      [1:0]  tap_channel,      // held with the toggle

  // CHANNEL OWNERSHIP
  output reg [3:0]  bist_req,
  input      [3:0]  bist_ack,         // registered answer, one cycle after the request
  output reg [3:0]  bist_end,

  // COMMAND BUS
  output reg [3:0]  bist_en,
  output reg        bist_clear,
  output reg        bist_valid,
  output reg        bist_write,
  output reg        bist_value,
  output reg        bist_bg,
  output reg [8:0]  bist_addr,
  input      [15:0] bist_fail,        // {bg, coef, win1, win0} of each channel

  // STATUS AND EVENTS
  output     [11:0] status,
  output reg        end_toggle,
  output reg        refuse_toggle
);

  localparam [1:0] IDLE  = 2'd0;
  localparam [1:0] PREP  = 2'd1;
  localparam [1:0] MARCH = 2'd2;
  localparam [1:0] FLUSH = 2'd3;

  // The channel's gate opens two cycles after the start, and a collar's fail flag follows an
  // operation on the bus by four cycles. Both waits leave some margin.
  localparam [2:0] PREP_LAST  = 3'd3;
  localparam [2:0] FLUSH_LAST = 3'd7;

  reg         session_active;
  reg  [1:0]  phase;
  reg  [2:0]  step;
  reg  [1:0]  channel;

  wire        tap_sync;
  reg         tap_seen;
  wire        tap_change;
  reg         tap_changed;
  reg         tap_start_held;
  reg  [1:0]  tap_start_channel;
  wire        tap_start;

  wire        any_start;
  wire [1:0]  start_channel;
  wire        busy;
  wire        launch;
  reg         asking;
  reg         answering;
  reg         ask_from_tap;
  reg         ask_refused;
  reg  [1:0]  ask_channel;
  reg  [3:0]  ask_target;
  wire        accepted;
  wire        late_refused;
  wire        tap_refused;
  wire        refused;
  reg  [1:0]  quiet;
  wire        finish;

  reg         background;
  reg  [2:0]  element;
  reg  [8:0]  address;
  reg         second;
  wire        down;
  wire        single;
  wire        read_value;
  wire        last_address;
  wire        element_end;
  wire        march_end;

  reg         done;
  reg         last_refused;
  reg         from_tap;
  reg  [3:0]  fail;

  // TAP START
  // The copy of the toggle follows it in every cycle, reset included, so a reset never looks
  // like a start. A TAP reset flips the toggle back with the start bit cleared, which is ignored.
  sync_2ff u_tap_sync (
    .clk (clk),
    .d   (tap_toggle),
    .q   (tap_sync)
  );

  always @(posedge clk) begin
    tap_seen <= tap_sync;
  end

  assign tap_change = tap_sync ^ tap_seen;

  always @(posedge clk) begin
    if (rst)
      tap_changed <= 1'b0;
    else
      tap_changed <= tap_change;
  end

  // The held TAP bits are stable by the time the synchronized toggle changes.
  always @(posedge clk) begin
    if (tap_change) begin
      tap_start_held <= tap_start_bit;
      tap_start_channel <= tap_channel;
    end
  end

  assign tap_start = tap_changed & tap_start_held;

  // ARBITRATION
  // An APB start wins over a TAP start in the same cycle, and the TAP start is then refused.
  // The channel answers a request one cycle later from its own owner state, and that answer
  // is registered on its way back, so neither direction crosses the die and returns in one
  // cycle. A start that comes while another is being asked is refused.
  assign any_start = apb_start | tap_start;
  assign start_channel = apb_start ? apb_channel : tap_start_channel;
  assign busy = session_active | asking | answering;
  assign launch = any_start & ~busy;

  always @(posedge clk) begin
    if (rst) begin
      bist_req <= 4'd0;
      asking <= 1'b0;
      answering <= 1'b0;
    end
    else begin
      bist_req[0] <= launch & (start_channel == 2'd0);
      bist_req[1] <= launch & (start_channel == 2'd1);
      bist_req[2] <= launch & (start_channel == 2'd2);
      bist_req[3] <= launch & (start_channel == 2'd3);
      asking <= launch;
      answering <= asking;
    end
  end

  always @(posedge clk) begin
    if (launch) begin
      ask_from_tap <= ~apb_start;
      ask_channel <= start_channel;
      ask_refused <= tap_refused;
    end
    else if (refused)
      ask_refused <= 1'b1;
    if (asking)
      ask_target <= bist_req;
  end

  assign accepted = answering & |(bist_ack & ask_target);
  assign late_refused = answering & ~accepted;
  assign apb_answer = (apb_start & busy) | (answering & ~ask_from_tap);
  assign apb_refused = (apb_start & busy) | (late_refused & ~ask_from_tap);
  assign tap_refused = tap_start & (apb_start | busy);
  assign refused = (apb_start & busy) | tap_refused | late_refused;

  // SESSION
  assign finish = (phase == FLUSH) & (step == FLUSH_LAST);

  always @(posedge clk) begin
    if (rst) begin
      session_active <= 1'b0;
      phase <= IDLE;
    end
    else begin
      case (phase)
        IDLE: begin
          if (accepted) begin
            session_active <= 1'b1;
            phase <= PREP;
          end
        end
        PREP: begin
          if (step == PREP_LAST)
            phase <= MARCH;
        end
        MARCH: begin
          if (march_end)
            phase <= FLUSH;
        end
        default: begin
          if (finish) begin
            session_active <= 1'b0;
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (phase == IDLE || phase == MARCH || (phase == PREP && step == PREP_LAST))
      step <= 3'd0;
    else
      step <= step + 3'd1;
  end

  always @(posedge clk) begin
    if (rst)
      channel <= 2'd0;
    else if (accepted)
      channel <= ask_channel;
  end

  always @(posedge clk) begin
    if (rst)
      bist_en <= 4'd0;
    else if (accepted)
      bist_en <= ask_target;
    else if (finish)
      bist_en <= 4'd0;
  end

  always @(posedge clk) begin
    if (rst)
      bist_end <= 4'd0;
    else if (finish)
      bist_end <= bist_en;
    else
      bist_end <= 4'd0;
  end

  // The collars clear their fail flags just before the first operation, once the channel's
  // gate is open.
  always @(posedge clk) begin
    if (rst)
      bist_clear <= 1'b0;
    else
      bist_clear <= (phase == PREP) & (step == PREP_LAST - 3'd1);
  end

  // MARCH C- SEQUENCE
  // Elements: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down, 5 r0 up. The whole
  // march runs with the solid background, then with the checkerboard.
  assign down = (element == 3'd3) | (element == 3'd4);
  assign single = (element == 3'd0) | (element == 3'd5);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign last_address = down ? (address == 9'd0) : (address == 9'd511);
  assign element_end = last_address & (single | second);
  assign march_end = element_end & (element == 3'd5) & background;

  always @(posedge clk) begin
    if (phase != MARCH) begin
      background <= 1'b0;
      element <= 3'd0;
      address <= 9'd0;
      second <= 1'b0;
    end
    else if (element_end) begin
      second <= 1'b0;
      if (element == 3'd5) begin
        background <= 1'b1;
        element <= 3'd0;
        address <= 9'd0;
      end
      else begin
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
      end
    end
    else if (single || second) begin
      second <= 1'b0;
      address <= down ? address - 9'd1 : address + 9'd1;
    end
    else
      second <= 1'b1;
  end

  // COMMAND REGISTERS
  always @(posedge clk) begin
    if (rst)
      bist_valid <= 1'b0;
    else
      bist_valid <= (phase == MARCH);
  end

  always @(posedge clk) begin
    bist_write <= (element == 3'd0) | second;
    bist_value <= read_value ^ second;
    bist_bg <= background;
    bist_addr <= address;
  end

  // STATUS
  always @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      from_tap <= 1'b0;
      fail <= 4'd0;
    end
    else if (accepted) begin
      done <= 1'b0;
      from_tap <= ask_from_tap;
      fail <= 4'd0;
    end
    else if (finish) begin
      done <= 1'b1;
      fail <= bist_fail[4 * channel +: 4];
    end
  end

  // An acceptance clears the refusal flag, unless another start was refused from its launch on.
  always @(posedge clk) begin
    if (rst)
      last_refused <= 1'b0;
    else if (accepted)
      last_refused <= ask_refused | refused;
    else if (refused)
      last_refused <= 1'b1;
  end

  assign status = {fail, 2'b00, channel, from_tap, last_refused, done, session_active};

  // INTERRUPT EVENTS
  always @(posedge clk) begin
    if (rst)
      end_toggle <= 1'b0;
    else if (finish)
      end_toggle <= ~end_toggle;
  end

  // Two flips closer than a pclk period could cancel in the synchronizer, so refusals within
  // four cycles of a flip are merged into it. The interrupt bit is sticky, so none is lost.
  always @(posedge clk) begin
    if (rst) begin
      refuse_toggle <= 1'b0;
      quiet <= 2'd0;
    end
    else if (refused && quiet == 2'd0) begin
      refuse_toggle <= ~refuse_toggle;
      quiet <= 2'd3;
    end
    else if (quiet != 2'd0)
      quiet <= quiet - 2'd1;
  end

endmodule
