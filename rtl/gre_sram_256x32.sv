// Single-port 256x32 SRAM with its BIST port.
module gre_sram_256x32 (
  input  logic        clk,
  input  logic        en_read,
  input  logic        en_write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic access;
  logic bist_access;

  assign access      = (en_read | en_write) & ~bist_en;
  assign bist_access = bist_en & bist_men & (bist_wen | bist_ren);

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (access),
    .A_WEN       (en_write),
    .A_REN       (en_read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_access),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // DATASHEET RULE
  // The functional port must stay idle while A_BIST_EN is high and in the
  // cycle on either side of each change of A_BIST_EN.
  // The wrapper has no reset, so the checks start after the first edge,
  // which resets the flops that drive both ports.
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    armed <= 1'b1;
  end

  functional_idle_near_bist : assert property (@(posedge clk) disable iff (!armed)
    !((en_read || en_write) && (bist_en || $past(bist_en))));
  functional_idle_before    : assert property (@(posedge clk) disable iff (!armed)
    !($past(en_read || en_write) && bist_en));

endmodule
