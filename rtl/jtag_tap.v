// IEEE 1149.1 test access port with IDCODE, bypass and memory BIST registers.
module jtag_tap (
  input            tck,
  input            trst_n,
  input            tms,
  input            tdi,
  output reg       tdo,

  // MEMORY BIST
  output reg       start_toggle,     // flips on each Update-DR of MBIST_CTRL with the start bit
  output reg       start_bit,        // held MBIST_CTRL bits
  output reg [1:0] start_channel,
  input      [9:0] bist_status       // clk_smp status bits 11:8 and 5:0
);

  // STATES
  localparam [3:0] EXIT2_DR   = 4'h0;
  localparam [3:0] EXIT1_DR   = 4'h1;
  localparam [3:0] SHIFT_DR   = 4'h2;
  localparam [3:0] PAUSE_DR   = 4'h3;
  localparam [3:0] SELECT_IR  = 4'h4;
  localparam [3:0] UPDATE_DR  = 4'h5;
  localparam [3:0] CAPTURE_DR = 4'h6;
  localparam [3:0] SELECT_DR  = 4'h7;
  localparam [3:0] EXIT2_IR   = 4'h8;
  localparam [3:0] EXIT1_IR   = 4'h9;
  localparam [3:0] SHIFT_IR   = 4'hA;
  localparam [3:0] PAUSE_IR   = 4'hB;
  localparam [3:0] IDLE       = 4'hC;
  localparam [3:0] UPDATE_IR  = 4'hD;
  localparam [3:0] CAPTURE_IR = 4'hE;
  localparam [3:0] RESET      = 4'hF;

  // INSTRUCTIONS
  localparam [3:0] IDCODE       = 4'h2;
  localparam [3:0] MBIST_CTRL   = 4'h8;
  localparam [3:0] MBIST_STATUS = 4'h9;

  localparam [31:0] IDCODE_VALUE = 32'h1C0A_5001;

  reg  [3:0]  state;
  reg  [3:0]  next_state;
  reg  [3:0]  instruction;
  reg  [3:0]  ir_shift;
  reg  [3:0]  ir_next;
  reg  [31:0] dr_shift;
  reg  [31:0] dr_next;
  wire [9:0]  status_sync;
  wire [11:0] status_capture;

  // STATE MACHINE
  always @(*) begin
    case (state)
      RESET:      next_state = tms ? RESET : IDLE;
      IDLE:       next_state = tms ? SELECT_DR : IDLE;
      SELECT_DR:  next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  next_state = tms ? SELECT_DR : IDLE;
      SELECT_IR:  next_state = tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:    next_state = tms ? SELECT_DR : IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= RESET;
    else
      state <= next_state;
  end

  // INSTRUCTION REGISTER
  always @(*) begin
    ir_next = ir_shift;
    if (state == CAPTURE_IR)
      ir_next = 4'b0001;
    else if (state == SHIFT_IR)
      ir_next = {tdi, ir_shift[3:1]};
  end

  always @(posedge tck) begin
    ir_shift <= ir_next;
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IDCODE;
    else if (state == RESET)
      instruction <= IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  // STATUS SYNCHRONIZERS
  // Each status bit is synchronized alone, so a capture during a change can mix old and new
  // bits. Software reads MBIST_STATUS again once done is set.
  genvar i;
  generate
    for (i = 0; i < 10; i = i + 1) begin : g_status
      sync_2ff u_sync (
        .clk (tck),
        .d   (bist_status[i]),
        .q   (status_sync[i])
      );
    end
  endgenerate

  assign status_capture = {status_sync[9:6], 2'b00, status_sync[5:0]};

  // DATA REGISTERS
  // One shift register serves every data register, the selected length setting where TDI
  // enters. EXTEST, SAMPLE and unknown codes select the bypass bit.
  always @(*) begin
    dr_next = dr_shift;
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       dr_next = IDCODE_VALUE;
        MBIST_CTRL:   dr_next = {29'd0, start_bit, start_channel};
        MBIST_STATUS: dr_next = {20'd0, status_capture};
        default:      dr_next = 32'd0;
      endcase
    end
    else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:       dr_next = {tdi, dr_shift[31:1]};
        MBIST_CTRL:   dr_next = {29'd0, tdi, dr_shift[2:1]};
        MBIST_STATUS: dr_next = {20'd0, tdi, dr_shift[11:1]};
        default:      dr_next = {31'd0, tdi};
      endcase
    end
  end

  always @(posedge tck) begin
    dr_shift <= dr_next;
  end

  // MBIST CONTROL
  // A TAP reset clears the held bits together with the toggle. The controller ignores the
  // resulting change, since the start bit then reads 0.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_toggle <= 1'b0;
      start_bit <= 1'b0;
      start_channel <= 2'd0;
    end
    else if (state == RESET) begin
      start_toggle <= 1'b0;
      start_bit <= 1'b0;
      start_channel <= 2'd0;
    end
    else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
      start_toggle <= start_toggle ^ dr_shift[2];
      start_bit <= dr_shift[2];
      start_channel <= dr_shift[1:0];
    end
  end

  // TEST DATA OUT
  // TDO leaves a rising-edge register. After each rising edge it holds the bit that the
  // standard presents after the following falling edge, and the pin stage retimes it.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (next_state == SHIFT_DR)
      tdo <= dr_next[0];
    else if (next_state == SHIFT_IR)
      tdo <= ir_next[0];
    else
      tdo <= 1'b0;
  end

endmodule
