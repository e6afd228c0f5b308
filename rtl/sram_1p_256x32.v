// Single-port 256x32 SRAM with registered ports and a memory BIST collar.
module sram_1p_256x32 (
  input         clk,
  input         rst,
  input         req,
  input         write,
  input  [7:0]  addr,
  input  [31:0] wdata,
  input  [31:0] wmask,        // 1 writes the bit
  output [31:0] rdata,
  input         bist_en,
  input         bist_clear,
  input         bist_valid,
  input         bist_write,
  input         bist_value,
  input         bist_bg,
  input  [8:0]  bist_addr,
  output        bist_fail
);

  // FUNCTIONAL PORT REGISTERS
  reg        men_q;
  reg        wen_q;
  reg        ren_q;
  reg [7:0]  addr_q;
  reg [31:0] wdata_q;
  reg [31:0] wmask_q;

  always @(posedge clk) begin
    if (rst) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= req;
      wen_q <= req & write;
      ren_q <= req & ~write;
    end
  end

  always @(posedge clk) begin
    addr_q <= addr;
    wdata_q <= wdata;
    wmask_q <= wmask;
  end

  // BIST COLLAR
  // The controller walks 512 addresses, and the upper half does not exist here, so those
  // operations neither access the macro nor compare.
  // The test pattern has one value for the even bits and one for the odd bits, so two
  // flops carry it, both into the macro and down the compare pipeline.
  wire bist_op = bist_en & bist_valid & ~bist_addr[8];
  wire pattern_even = bist_value ^ (bist_bg & ~bist_addr[0]);
  wire pattern_odd = bist_value ^ (bist_bg & bist_addr[0]);

  reg       bist_on_q;
  reg       bist_men_q;
  reg       bist_wen_q;
  reg       bist_ren_q;
  reg [7:0] bist_addr_q;
  reg [1:0] bist_data_q;      // odd, even

  always @(posedge clk) begin
    if (rst) begin
      bist_on_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      bist_on_q <= bist_en;
      bist_men_q <= bist_op;
      bist_wen_q <= bist_op & bist_write;
      bist_ren_q <= bist_op & ~bist_write;
    end
  end

  always @(posedge clk) begin
    bist_addr_q <= bist_addr[7:0];
    bist_data_q <= {pattern_odd, pattern_even};
  end

  // MACRO
  wire [31:0] dout;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (wmask_q),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_on_q),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({16{bist_data_q}}),
    .A_BIST_BM   ({32{1'b1}})
  );

  // READ DATA
  // These flops take the macro output with no logic in front and are placed against its pins.
  // The macro holds its output between reads, so they need no enable.
  reg [31:0] rdata_q;

  always @(posedge clk) begin
    rdata_q <= dout;
  end

  assign rdata = rdata_q;

  // BIST COMPARE
  reg       compare_1_q;
  reg       compare_2_q;
  reg [1:0] expect_1_q;
  reg [1:0] expect_2_q;
  reg       fail_q;

  always @(posedge clk) begin
    if (rst) begin
      compare_1_q <= 1'b0;
      compare_2_q <= 1'b0;
    end else begin
      compare_1_q <= bist_ren_q;
      compare_2_q <= compare_1_q;
    end
  end

  always @(posedge clk) begin
    expect_1_q <= bist_data_q;
    expect_2_q <= expect_1_q;
  end

  wire mismatch = rdata_q != {16{expect_2_q}};

  always @(posedge clk) begin
    if (rst) begin
      fail_q <= 1'b0;
    end else if (bist_clear) begin
      fail_q <= 1'b0;
    end else if (compare_2_q & mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
