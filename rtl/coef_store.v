// Coefficient SRAM with the original coefficients of the current shot.
module coef_store (
  input          clk,
  input          rst,
  input          shot_start,
  input  [4:0]   code,
  output [127:0] original,       // o[k] in bits 8k+7:8k
  input          update_write,
  input          update_read,
  input  [1:0]   update_word,
  input  [31:0]  reweighted,
  output [31:0]  rdata,
  input          acc_req,
  input          acc_write,
  input  [7:0]   acc_addr,
  input  [31:0]  acc_wdata,
  input  [31:0]  acc_mask,
  input          bist_en,
  input          bist_clear,
  input          bist_valid,
  input          bist_write,
  input          bist_value,
  input          bist_bg,
  input  [8:0]   bist_addr,
  output         bist_fail
);

  reg         load_active;
  reg  [2:0]  load_step;
  reg  [31:0] original_word [0:3];

  // ORIGINAL COEFFICIENT LOAD
  // Words 4c to 4c + 3 are read in the four cycles that follow the shot
  // start, each landing three cycles after its request.
  wire load_read  = load_active && !load_step[2];
  wire load_write = load_active && (load_step >= 3'd3);
  wire [1:0] load_word = load_step[1:0] - 2'd3;

  always @(posedge clk) begin
    if (rst)
      load_active <= 1'b0;
    else if (shot_start)
      load_active <= 1'b1;
    else if (load_step == 3'd6)
      load_active <= 1'b0;
  end

  always @(posedge clk) begin
    if (shot_start)
      load_step <= 3'd0;
    else if (load_active)
      load_step <= load_step + 3'd1;
  end

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_original
      localparam [1:0] WORD = w;

      always @(posedge clk) begin
        if (load_write && (load_word == WORD))
          original_word[w] <= rdata;
      end
    end
  endgenerate

  assign original = {original_word[3], original_word[2], original_word[1], original_word[0]};

  // SRAM PORT
  // Shot start, weight update and register access never overlap.
  wire        ram_req   = acc_req || update_write || update_read || load_read;
  wire        ram_write = acc_req ? acc_write : update_write;
  wire [7:0]  ram_addr  = acc_req   ? acc_addr :
                          load_read ? {1'b0, code, load_step[1:0]} :
                                      {1'b1, code, update_word};
  wire [31:0] ram_wdata = acc_req ? acc_wdata : reweighted;
  wire [31:0] ram_mask  = acc_req ? acc_mask : 32'hFFFF_FFFF;

  sram_1p_256x32 u_ram (
    .clk        (clk),
    .rst        (rst),
    .req        (ram_req),
    .write      (ram_write),
    .addr       (ram_addr),
    .wdata      (ram_wdata),
    .wmask      (ram_mask),
    .rdata      (rdata),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_value (bist_value),
    .bist_bg    (bist_bg),
    .bist_addr  (bist_addr),
    .bist_fail  (bist_fail)
  );

endmodule
