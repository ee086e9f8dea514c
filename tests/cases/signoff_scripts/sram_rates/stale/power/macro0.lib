library(sram_energies) {
  cell(RM_IHPSG13_1P_64x64_c2_bm_bist) {
    pin(A_CLK) {
      internal_power() { when : "A_MEN & A_WEN & !A_REN"; rise_power("scalar") { values (50.0); } }
      internal_power() { when : "A_MEN & !A_WEN & A_REN"; rise_power("scalar") { values (40.0); } }
    }
  }
  cell(RM_IHPSG13_1P_512x32_c2_bm_bist) {
    pin(A_CLK) {
      internal_power() { when : "A_MEN & A_WEN & !A_REN"; rise_power("scalar") { values (42.0); } }
      internal_power() { when : "A_MEN & !A_WEN & A_REN"; rise_power("scalar") { values (36.0); } }
    }
    pin(A_MEN) { }
  }
  cell(RM_IHPSG13_2P_256x32_c2_bm_bist) {
    pin(A_CLK) {
      internal_power() { when : "A_MEN & A_WEN & !A_REN"; rise_power("scalar") { values (33.0); } }
      internal_power() { when : "A_MEN & !A_WEN & A_REN"; rise_power("scalar") { values (26.0); } }
    }
    pin(B_CLK) {
      internal_power() { when : "B_MEN & B_WEN & !B_REN"; rise_power("scalar") { values (33.0); } }
      internal_power() { when : "B_MEN & !B_WEN & B_REN"; rise_power("scalar") { values (26.0); } }
    }
  }
  cell(RM_IHPSG13_1P_256x48_c2_bm_bist) {
    pin(A_CLK) {
      internal_power() { when : "A_MEN & A_WEN & !A_REN"; rise_power("scalar") { values (48.0); } }
      internal_power() { when : "A_MEN & !A_WEN & A_REN"; rise_power("scalar") { values (38.0); } }
    }
  }
}
