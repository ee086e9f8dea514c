// FFT bank wrapper: port A reads, port B writes.
module dfe_sram_2p256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        a_men,
  input  logic [7:0]  a_addr,
  output logic [31:0] a_dout,
  input  logic        b_men,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din
);

  logic [31:0] macro_a_dout;
  logic [31:0] macro_b_dout;
  logic        read_pending;
  logic        read_clk;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    read_pending <= a_men;
  end

  // The gate stays closed in reset, since the register has none.
  dfe_clock_gate u_gate_read (
    .clk     (clk),
    .rst_n   (1'b1),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    a_dout <= macro_a_dout;
  end

endmodule
