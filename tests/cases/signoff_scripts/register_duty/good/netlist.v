module tobago_dfe(clk, rst_n, reg_clk, scan_en, data, result);
  input clk;
  input rst_n;
  input reg_clk;
  input scan_en;
  input [1:0] data;
  output result;
  wire gated_a;
  wire gated_a_buffered;
  wire gated_b;
  wire enable_a;
  wire enable_b;
  wire [2:0] word;
  sg13g2_slgcp_1 \u_a.u_gate.u_cell  (
    .GCLK(gated_a),
    .CLK(clk),
    .GATE(enable_a),
    .SCE(scan_en)
  );
  sg13g2_buf_2 _01_ (
    .A(gated_a),
    .X(gated_a_buffered)
  );
  sg13g2_dfrbpq_1 \u_a.count[0]$_DFF_PN0_  (
    .CLK(gated_a_buffered),
    .D(data[0]),
    .Q(enable_b),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_a.count[1]$_DFF_PN0_  (
    .CLK(gated_a),
    .D(data[1]),
    .Q(enable_a),
    .RESET_B(rst_n)
  );
  RM_IHPSG13_1P_64x64_c2_bm_bist \u_a.u_memory.u_macro  (
    .A_CLK(gated_a_buffered),
    .A_ADDR({ data[1], data[0], 4'b0000 }),
    .A_DOUT()
  );
  sg13g2_slgcp_1 \u_b.u_lane.u_gate_x.u_cell  (
    .GCLK(gated_b),
    .CLK(gated_a),
    .GATE(enable_b),
    .SCE(scan_en)
  );
  sg13g2_dfrbpq_1 \u_b.u_lane.flag$_DFF_PN0_  (
    .CLK(gated_b),
    .D(enable_a),
    .Q(result),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_c.word[0]$_DFF_PN0_  (
    .CLK(clk),
    .D(data[0]),
    .Q(word[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_c.word[1]$_DFF_PN0_  (
    .CLK(clk),
    .D(word[0]),
    .Q(word[1]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_c.word[2]$_DFF_PN0_  (
    .CLK(clk),
    .D(word[1]),
    .Q(word[2]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_c.free$_DFF_P_  (
    .CLK(clk),
    .D(data[1]),
    .Q(),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_regs.ack$_DFF_PN0_  (
    .CLK(reg_clk),
    .D(data[0]),
    .Q(),
    .RESET_B(rst_n)
  );
endmodule
