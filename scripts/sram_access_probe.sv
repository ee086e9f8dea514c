// Dump of every SRAM port's clock and enables for the SRAM access script.

module sram_access_probe (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren
);

  // Wait one step so that sram_access_dump has opened the file.
  initial begin
    #0 $dumpvars(1, clk, men, wen, ren);
  end

endmodule

module sram_access_dump (
  input logic clk,
  input logic rst_n
);

  string path;

  initial begin
    if (!$value$plusargs("sram_access_vcd=%s", path))
      $fatal(1, "no +sram_access_vcd=FILE for the SRAM access dump");
    $dumpfile(path);
    $dumpvars(1, u_sram_access_dump);
  end

endmodule

// BINDS
// The probes sit in the kit's macro models, so that they see the pins as the
// macro does, ties included.
bind RM_IHPSG13_1P_64x64_c2_bm_bist sram_access_probe u_sram_access_a (
  .clk (A_CLK),
  .men (A_MEN),
  .wen (A_WEN),
  .ren (A_REN)
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_access_probe u_sram_access_a (
  .clk (A_CLK),
  .men (A_MEN),
  .wen (A_WEN),
  .ren (A_REN)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist sram_access_probe u_sram_access_a (
  .clk (A_CLK),
  .men (A_MEN),
  .wen (A_WEN),
  .ren (A_REN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_access_probe u_sram_access_a (
  .clk (A_CLK),
  .men (A_MEN),
  .wen (A_WEN),
  .ren (A_REN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_access_probe u_sram_access_b (
  .clk (B_CLK),
  .men (B_MEN),
  .wen (B_WEN),
  .ren (B_REN)
);

bind tobago_dfe sram_access_dump u_sram_access_dump (
  .clk   (clk),
  .rst_n (rst_n)
);
