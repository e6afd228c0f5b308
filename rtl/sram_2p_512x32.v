// Two-port 512x32 SRAM (port A writes, port B reads) with registered ports and a memory BIST collar.
module sram_2p_512x32 (
  input         clk,
  input         rst,
  input         wr_req,
  input  [8:0]  wr_addr,
  input  [31:0] wr_data,
  input  [31:0] wr_mask,      // 1 writes the bit
  input         rd_req,
  input  [8:0]  rd_addr,
  output [31:0] rd_data,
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
  reg        write_q;
  reg        read_q;
  reg [8:0]  wr_addr_q;
  reg [31:0] wr_data_q;
  reg [31:0] wr_mask_q;
  reg [8:0]  rd_addr_q;

  always @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      write_q <= wr_req;
      read_q <= rd_req;
    end
  end

  always @(posedge clk) begin
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
    wr_mask_q <= wr_mask;
    rd_addr_q <= rd_addr;
  end

  // BIST COLLAR
  // Writes go through port A and reads through port B, so a session tests both ports. The test
  // pattern has one value for the even bits and one for the odd bits, so two flops carry it.
  wire bist_op = bist_en & bist_valid;
  wire pattern_even = bist_value ^ (bist_bg & ~bist_addr[0]);
  wire pattern_odd = bist_value ^ (bist_bg & bist_addr[0]);

  reg       bist_on_q;
  reg       bist_write_q;
  reg       bist_read_q;
  reg [8:0] bist_addr_q;
  reg [1:0] bist_data_q;      // odd, even

  always @(posedge clk) begin
    if (rst) begin
      bist_on_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_read_q <= 1'b0;
    end else begin
      bist_on_q <= bist_en;
      bist_write_q <= bist_op & bist_write;
      bist_read_q <= bist_op & ~bist_write;
    end
  end

  always @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_data_q <= {pattern_odd, pattern_even};
  end

  // MACRO
  // The unused direction of each port is tied off, with a zero mask on port B so that it can
  // never write.
  wire [31:0] dout;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (write_q),
    .A_WEN       (write_q),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr_q),
    .A_DIN       (wr_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (wr_mask_q),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_on_q),
    .A_BIST_MEN  (bist_write_q),
    .A_BIST_WEN  (bist_write_q),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({16{bist_data_q}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (read_q),
    .B_WEN       (1'b0),
    .B_REN       (read_q),
    .B_ADDR      (rd_addr_q),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (dout),
    .B_BM        ({32{1'b0}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_on_q),
    .B_BIST_MEN  (bist_read_q),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_read_q),
    .B_BIST_ADDR (bist_addr_q),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b0}})
  );

  // READ DATA
  // These flops take the macro output with no logic in front and are placed against its pins.
  // The macro holds its output between reads, so they need no enable.
  reg [31:0] rdata_q;

  always @(posedge clk) begin
    rdata_q <= dout;
  end

  assign rd_data = rdata_q;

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
      compare_1_q <= bist_read_q;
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
