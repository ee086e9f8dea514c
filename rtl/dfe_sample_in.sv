// Sample stream input with the minimum spacing check.
module dfe_sample_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic        sample_valid,       // one cycle for each sample kept
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic        evt_sample_overrun
);

  localparam logic [4:0] SPACING = 5'(dfe_pkg::MIN_SAMPLE_SPACING);

  logic       accept;
  logic       spacing_met;
  logic       keep;
  logic [4:0] spacing;                    // cycles since the last kept sample, saturating
  logic       sample_clk;

  assign accept = s_axis_tvalid & s_axis_tready;
  assign spacing_met = spacing >= SPACING;
  assign keep = accept & spacing_met;

  // PORT READY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= 1'b1;
    end
  end

  // SPACING CHECK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= SPACING;
      sample_valid <= 1'b0;
      evt_sample_overrun <= 1'b0;
    end else begin
      sample_valid <= keep;
      evt_sample_overrun <= accept & ~spacing_met;
      if (keep) begin
        spacing <= 5'd1;
      end else if (!spacing_met) begin
        spacing <= spacing + 5'd1;
      end
    end
  end

  // SAMPLE REGISTER
  // The sample path reads this register for up to 16 cycles after a sample
  // enters, which the spacing check keeps stable.
  dfe_clock_gate u_gate_sample (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (keep),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= s_axis_tdata[11:0];
      sample_q <= s_axis_tdata[23:12];
    end
  end

endmodule
