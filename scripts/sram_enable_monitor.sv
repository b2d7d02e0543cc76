// Counts the clock edges at which an SRAM enable is high without a read or a write on its own port.
module sram_enable_monitor (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN
);

  longint unsigned functional_accesses = 0;
  longint unsigned bist_accesses = 0;
  longint unsigned idle_enables = 0;
  longint unsigned first_idle_ns = 0;

  // FUNCTIONAL AND BIST PORTS
  always @(posedge A_CLK) begin
    if (A_MEN && !A_BIST_EN && (A_WEN || A_REN)) begin
      functional_accesses <= functional_accesses + 1;
    end
    if (A_BIST_MEN && A_BIST_EN && (A_BIST_WEN || A_BIST_REN)) begin
      bist_accesses <= bist_accesses + 1;
    end
    if ((A_MEN && (A_BIST_EN || !(A_WEN || A_REN))) || (A_BIST_MEN && (!A_BIST_EN || !(A_BIST_WEN || A_BIST_REN)))) begin
      idle_enables <= idle_enables + 1;
      if (idle_enables == 0) begin
        first_idle_ns <= longint'($realtime);
      end
    end
  end

  final begin
    $display("SRAM %m functional %0d bist %0d idle_enables %0d first_idle_ns %0d",
             functional_accesses, bist_accesses, idle_enables, first_idle_ns);
  end

endmodule

bind RM_IHPSG13_1P_256x16_c2_bm_bist sram_enable_monitor u_enable_monitor (
  .A_CLK, .A_MEN, .A_WEN, .A_REN, .A_BIST_EN, .A_BIST_MEN, .A_BIST_WEN, .A_BIST_REN
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_enable_monitor u_enable_monitor (
  .A_CLK, .A_MEN, .A_WEN, .A_REN, .A_BIST_EN, .A_BIST_MEN, .A_BIST_WEN, .A_BIST_REN
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_enable_monitor u_enable_monitor (
  .A_CLK, .A_MEN, .A_WEN, .A_REN, .A_BIST_EN, .A_BIST_MEN, .A_BIST_WEN, .A_BIST_REN
);
