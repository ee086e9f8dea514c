// Complex rotation of each sample by the NCO phase, in-phase then quadrature.
module dfe_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic               trig_valid,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,

  output logic               rotated_valid,      // two cycles a sample, r_i then r_q
  output logic               rotated_quadrature,
  output logic signed [11:0] rotated
);

  logic               second_pass;        // products of r_q are being formed
  logic               product_valid;
  logic               product_quadrature;
  logic signed [11:0] trig_for_i;
  logic signed [11:0] trig_for_q;
  logic signed [23:0] product_from_i;
  logic signed [23:0] product_from_q;
  logic signed [24:0] sum;
  logic signed [13:0] scaled_sum;
  logic               product_load;

  // gated clocks
  logic               product_clk;
  logic               rotated_clk;

  function automatic logic signed [11:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      saturate = 12'sd2047;
    end else if (value < -14'sd2048) begin
      saturate = -12'sd2048;
    end else begin
      saturate = value[11:0];
    end
  endfunction

  // PRODUCTS
  // x_i*cos and x_q*sin in the first cycle, x_i*sin and x_q*cos in the second.
  assign trig_for_i = second_pass ? sine : cosine;
  assign trig_for_q = second_pass ? cosine : sine;
  assign product_load = trig_valid | second_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pass <= 1'b0;
      product_valid <= 1'b0;
      product_quadrature <= 1'b0;
    end else begin
      second_pass <= trig_valid;
      product_valid <= product_load;
      product_quadrature <= second_pass;
    end
  end

  dfe_clock_gate u_gate_product (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (product_load),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  // The gate is open while the reset is asserted, so a register without
  // reset keeps its load condition and holds its value through a reset.
  always_ff @(posedge product_clk) begin
    if (product_load) begin
      product_from_i <= sample_i * trig_for_i;
      product_from_q <= sample_q * trig_for_q;
    end
  end

  // SUM, ROUND AND SATURATE
  assign sum = product_quadrature ? 25'(product_from_i) + 25'(product_from_q) + 25'sd1024
                                  : 25'(product_from_i) - 25'(product_from_q) + 25'sd1024;
  assign scaled_sum = 14'(sum >>> 11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
      rotated_quadrature <= 1'b0;
    end else begin
      rotated_valid <= product_valid;
      rotated_quadrature <= product_quadrature;
    end
  end

  dfe_clock_gate u_gate_rotated (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (product_valid),
    .scan_en (scan_en),
    .gclk    (rotated_clk)
  );

  always_ff @(posedge rotated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated <= '0;
    end else begin
      rotated <= saturate(scaled_sum);
    end
  end

endmodule
