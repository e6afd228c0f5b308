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

  localparam [27:0] IDCODE_BASE = 28'hC0A_5001;  // part number, manufacturer and bit 0

  reg  [3:0]  state;
  reg  [3:0]  instruction;
  reg  [3:0]  ir_shift;
  reg  [31:0] dr_shift;
  reg  [31:0] dr_capture;
  wire [9:0]  status_sync;
  wire [11:0] status_capture;
  wire [3:0]  version;              // IDCODE bits 31:28

  // Every register that depends on TMS or TDI computes its next value inside its own clocked
  // process through the functions below. Verilator 5.046 can keep a separate combinational
  // block stale when a testbench class task drives these ports, which delays the TAP by a clock.

  // STATE MACHINE
  function [3:0] state_after;
    input [3:0] current;
    input       mode;
    begin
      case (current)
        RESET:      state_after = mode ? RESET : IDLE;
        IDLE:       state_after = mode ? SELECT_DR : IDLE;
        SELECT_DR:  state_after = mode ? SELECT_IR : CAPTURE_DR;
        CAPTURE_DR: state_after = mode ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR:   state_after = mode ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR:   state_after = mode ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR:   state_after = mode ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR:   state_after = mode ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR:  state_after = mode ? SELECT_DR : IDLE;
        SELECT_IR:  state_after = mode ? RESET : CAPTURE_IR;
        CAPTURE_IR: state_after = mode ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR:   state_after = mode ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR:   state_after = mode ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR:   state_after = mode ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR:   state_after = mode ? UPDATE_IR : SHIFT_IR;
        default:    state_after = mode ? SELECT_DR : IDLE;
      endcase
    end
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= RESET;
    else
      state <= state_after(state, tms);
  end

  // INSTRUCTION REGISTER
  function [3:0] ir_after;
    input [3:0] current;
    input [3:0] shift;
    input       data_in;
    begin
      if (current == CAPTURE_IR)
        ir_after = 4'b0001;
      else if (current == SHIFT_IR)
        ir_after = {data_in, shift[3:1]};
      else
        ir_after = shift;
    end
  endfunction

  always @(posedge tck) begin
    ir_shift <= ir_after(state, ir_shift, tdi);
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

  // IDCODE VERSION
  idcode_version u_version (
    .version (version)
  );

  // DATA REGISTERS
  // One shift register serves every data register, the selected length setting where TDI
  // enters. EXTEST, SAMPLE and unknown codes select the bypass bit.
  function [31:0] dr_after;
    input [3:0]  current;
    input [3:0]  selected;
    input [31:0] shift;
    input [31:0] capture;
    input        data_in;
    begin
      dr_after = shift;
      if (current == CAPTURE_DR)
        dr_after = capture;
      else if (current == SHIFT_DR) begin
        case (selected)
          IDCODE:       dr_after = {data_in, shift[31:1]};
          MBIST_CTRL:   dr_after = {29'd0, data_in, shift[2:1]};
          MBIST_STATUS: dr_after = {20'd0, data_in, shift[11:1]};
          default:      dr_after = {31'd0, data_in};
        endcase
      end
    end
  endfunction

  always @(*) begin
    case (instruction)
      IDCODE:       dr_capture = {version, IDCODE_BASE};
      MBIST_CTRL:   dr_capture = {29'd0, start_bit, start_channel};
      MBIST_STATUS: dr_capture = {20'd0, status_capture};
      default:      dr_capture = 32'd0;
    endcase
  end

  always @(posedge tck) begin
    dr_shift <= dr_after(state, instruction, dr_shift, dr_capture, tdi);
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
  // TDO leaves a rising-edge register loaded from the next state. After each rising edge it
  // holds the bit that the standard presents after the following falling edge, and the pin
  // stage retimes it.
  function tdo_after;
    input [3:0]  current;
    input        mode;
    input [3:0]  shift_ir;
    input [31:0] shift_dr;
    input [3:0]  selected;
    input [31:0] capture;
    input        data_in;
    reg   [3:0]  next_ir;
    reg   [31:0] next_dr;
    begin
      next_ir = ir_after(current, shift_ir, data_in);
      next_dr = dr_after(current, selected, shift_dr, capture, data_in);
      case (state_after(current, mode))
        SHIFT_DR: tdo_after = next_dr[0];
        SHIFT_IR: tdo_after = next_ir[0];
        default:  tdo_after = 1'b0;
      endcase
    end
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else
      tdo <= tdo_after(state, tms, ir_shift, dr_shift, instruction, dr_capture, tdi);
  end

endmodule
