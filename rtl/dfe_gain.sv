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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
    end else if (sample_valid) begin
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

  always_ff @(posedge clk) begin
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
      scaled <= '0;
    end else begin
      scaled_valid <= product_valid;
      scaled_quadrature <= product_quadrature;
      if (product_valid) begin
        scaled <= saturate(shifted);
      end
    end
  end

endmodule
