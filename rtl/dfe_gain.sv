// Gain stage, with the gain that each sample was given on entry.
module dfe_gain (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               sample_valid,
  input  logic [11:0]        gain_acc_high,      // gain_acc[19:8]

  input  logic               rotated_valid,
  input  logic               rotated_quadrature,
  input  logic signed [11:0] rotated,

  output logic               scaled_valid,       // two cycles a sample, y_i then y_q
  output logic               scaled_quadrature,
  output logic signed [11:0] scaled
);

  logic [11:0]        gain;               // eight fraction bits
  logic               product_valid;
  logic               product_quadrature;
  logic signed [24:0] product;
  logic signed [24:0] rounded;
  logic signed [16:0] shifted;

  // gated clocks
  logic               gain_clk;
  logic               product_clk;
  logic               scaled_clk;

  function automatic logic signed [11:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd2047) begin
      saturate = 12'sd2047;
    end else if (value < -17'sd2048) begin
      saturate = -12'sd2048;
    end else begin
      saturate = value[11:0];
    end
  endfunction

  // GAIN ON ENTRY
  dfe_clock_gate u_gate_gain (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (sample_valid),
    .scan_en (scan_en),
    .gclk    (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
    end else begin
      gain <= gain_acc_high;
    end
  end

  // PRODUCT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_quadrature <= 1'b0;
    end else begin
      product_valid <= rotated_valid;
      product_quadrature <= rotated_quadrature;
    end
  end

  dfe_clock_gate u_gate_product (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (rotated_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  // The gate is open while the reset is asserted, so a register without
  // reset keeps its load condition and holds its value through a reset.
  always_ff @(posedge product_clk) begin
    if (rotated_valid) begin
      product <= rotated * $signed({1'b0, gain});
    end
  end

  // ROUND AND SATURATE
  assign rounded = product + 25'sd128;
  assign shifted = 17'(rounded >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      scaled_quadrature <= 1'b0;
    end else begin
      scaled_valid <= product_valid;
      scaled_quadrature <= product_quadrature;
    end
  end

  dfe_clock_gate u_gate_scaled (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (product_valid),
    .scan_en (scan_en),
    .gclk    (scaled_clk)
  );

  always_ff @(posedge scaled_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled <= '0;
    end else begin
      scaled <= saturate(shifted);
    end
  end

endmodule
