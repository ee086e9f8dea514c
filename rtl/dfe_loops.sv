// AGC, frequency and timing loop integrators.
module dfe_loops (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // configuration
  input  logic [11:0]        agc_target,
  input  logic [1:0]         agc_shift,
  input  logic [3:0]         freq_shift,

  // hop
  input  logic               hop_start,
  input  logic               state_load,
  input  logic [19:0]        restore_gain_acc,
  input  logic [23:0]        restore_tacc,
  input  logic [15:0]        restore_trate,
  input  logic [23:0]        restore_freq,

  // settling samples
  input  logic               settle,
  input  logic               rotated_valid,
  input  logic               rotated_quadrature,
  input  logic signed [11:0] rotated,
  input  logic               scaled_valid,
  input  logic               scaled_quadrature,
  input  logic signed [11:0] scaled,

  // symbol start decision
  input  logic               decide,
  output logic               lengthen,
  output logic               shorten,
  output logic [3:0]         tau_int,
  output logic [5:0]         mu,

  // live state
  output logic [19:0]        gain_acc,
  output logic signed [23:0] freq,
  output logic signed [23:0] tacc,
  output logic signed [15:0] trate
);

  logic signed [11:0] previous_i;         // last settling sample of the dwell
  logic signed [11:0] previous_q;
  logic signed [11:0] current_i;
  logic signed [11:0] previous_operand;
  logic               product_valid;
  logic               product_quadrature;
  logic signed [23:0] product;            // r_i*previous_q, then r_q*previous_i
  logic signed [23:0] product_first;
  logic               error_valid;
  logic signed [24:0] phase_error;
  logic signed [24:0] freq_step;
  logic signed [24:0] freq_sum;

  logic [11:0]        magnitude;
  logic [11:0]        magnitude_first;
  logic               level_valid;
  logic signed [13:0] level_error;
  logic [1:0]         level_shift;        // AGC.shift taken with the target
  logic signed [16:0] gain_step;
  logic signed [21:0] gain_sum;

  logic signed [23:0] tacc_sum;
  logic signed [7:0]  tacc_whole;         // tacc_sum >>> 16
  logic               sum_late;
  logic               sum_early;

  logic               previous_load;
  logic               product_load;
  logic               current_load;
  logic               first_product_load;
  logic               phase_error_load;
  logic               frequency_load;
  logic               magnitude_load;
  logic               level_error_load;
  logic               gain_load;
  logic               timing_load;

  // gated clocks
  logic               previous_clk;
  logic               product_clk;
  logic               current_clk;
  logic               first_product_clk;
  logic               phase_error_clk;
  logic               frequency_clk;
  logic               magnitude_clk;
  logic               level_error_clk;
  logic               gain_clk;
  logic               timing_accumulator_clk;
  logic               timing_rate_clk;

  // FREQUENCY LOOP
  // A hop drops the updates still in flight, because the restored state
  // must not be overwritten after E5.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_quadrature <= 1'b0;
      error_valid <= 1'b0;
    end else if (hop_start) begin
      product_valid <= 1'b0;
      product_quadrature <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      product_valid <= rotated_valid & settle;
      product_quadrature <= rotated_quadrature;
      error_valid <= product_valid & product_quadrature;
    end
  end

  assign previous_load = hop_start | (rotated_valid & settle & rotated_quadrature);

  dfe_clock_gate u_gate_previous (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (previous_load),
    .scan_en (scan_en),
    .gclk    (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_i <= '0;
      previous_q <= '0;
    end else if (hop_start) begin
      previous_i <= '0;
      previous_q <= '0;
    end else begin
      previous_i <= current_i;
      previous_q <= rotated;
    end
  end

  assign previous_operand = rotated_quadrature ? previous_i : previous_q;

  // PHASE ERROR
  assign product_load = rotated_valid & settle;
  assign current_load = rotated_valid & ~rotated_quadrature;
  assign first_product_load = product_valid & ~product_quadrature;
  assign phase_error_load = product_valid & product_quadrature;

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
      product <= rotated * previous_operand;
    end
  end

  dfe_clock_gate u_gate_current (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (current_load),
    .scan_en (scan_en),
    .gclk    (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (current_load) begin
      current_i <= rotated;
    end
  end

  dfe_clock_gate u_gate_first_product (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (first_product_load),
    .scan_en (scan_en),
    .gclk    (first_product_clk)
  );

  always_ff @(posedge first_product_clk) begin
    if (first_product_load) begin
      product_first <= product;
    end
  end

  dfe_clock_gate u_gate_phase_error (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (phase_error_load),
    .scan_en (scan_en),
    .gclk    (phase_error_clk)
  );

  always_ff @(posedge phase_error_clk) begin
    if (phase_error_load) begin
      phase_error <= 25'(product) - 25'(product_first);
    end
  end

  // FREQUENCY INTEGRATOR
  assign freq_step = phase_error >>> (5'd8 + 5'(freq_shift));
  assign freq_sum = 25'(freq) + freq_step;
  assign frequency_load = state_load | error_valid;

  dfe_clock_gate u_gate_frequency (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (frequency_load),
    .scan_en (scan_en),
    .gclk    (frequency_clk)
  );

  always_ff @(posedge frequency_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
    end else if (state_load) begin
      freq <= restore_freq;
    end else if (freq_sum > 25'sd8388607) begin
      freq <= 24'sh7FFFFF;
    end else if (freq_sum < -25'sd8388608) begin
      freq <= -24'sh800000;
    end else begin
      freq <= freq_sum[23:0];
    end
  end

  // AGC LOOP
  assign magnitude = scaled[11] ? 12'(-scaled) : scaled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else if (hop_start) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= scaled_valid & scaled_quadrature & settle;
    end
  end

  assign magnitude_load = scaled_valid & ~scaled_quadrature;
  assign level_error_load = scaled_valid & scaled_quadrature & settle;

  dfe_clock_gate u_gate_magnitude (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (magnitude_load),
    .scan_en (scan_en),
    .gclk    (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    if (magnitude_load) begin
      magnitude_first <= magnitude;
    end
  end

  dfe_clock_gate u_gate_level_error (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (level_error_load),
    .scan_en (scan_en),
    .gclk    (level_error_clk)
  );

  always_ff @(posedge level_error_clk) begin
    if (level_error_load) begin
      level_error <= $signed({2'b00, agc_target}) - $signed({1'b0, {1'b0, magnitude_first} + {1'b0, magnitude}});
      level_shift <= agc_shift;
    end
  end

  assign gain_step = 17'(level_error) <<< level_shift;
  assign gain_sum = $signed({2'b00, gain_acc}) + 22'(gain_step);
  assign gain_load = state_load | level_valid;

  dfe_clock_gate u_gate_gain (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (gain_load),
    .scan_en (scan_en),
    .gclk    (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_acc <= '0;
    end else if (state_load) begin
      gain_acc <= restore_gain_acc;
    end else if (gain_sum < 22'sd0) begin
      gain_acc <= '0;
    end else if (gain_sum > 22'sd1048575) begin
      gain_acc <= 20'hFFFFF;
    end else begin
      gain_acc <= gain_sum[19:0];
    end
  end

  // TIMING INTEGRATOR
  // Each decision moves the symbol start by one sample at most and corrects
  // tacc by 2^16 to match.
  assign tacc_sum = tacc + 24'(trate);
  assign tacc_whole = tacc_sum[23:16];
  assign sum_late = tacc_whole > 8'sd2;
  assign sum_early = tacc_whole < -8'sd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lengthen <= 1'b0;
      shorten <= 1'b0;
    end else if (decide & ~state_load) begin
      lengthen <= sum_late;
      shorten <= sum_early;
    end
  end

  assign timing_load = state_load | decide;

  dfe_clock_gate u_gate_timing_accumulator (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (timing_load),
    .scan_en (scan_en),
    .gclk    (timing_accumulator_clk)
  );

  always_ff @(posedge timing_accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      tacc <= '0;
    end else if (state_load) begin
      tacc <= restore_tacc;
    end else if (sum_late) begin
      tacc <= {tacc_sum[23:16] - 8'd1, tacc_sum[15:0]};
    end else if (sum_early) begin
      tacc <= {tacc_sum[23:16] + 8'd1, tacc_sum[15:0]};
    end else begin
      tacc <= tacc_sum;
    end
  end

  dfe_clock_gate u_gate_timing_rate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (state_load),
    .scan_en (scan_en),
    .gclk    (timing_rate_clk)
  );

  always_ff @(posedge timing_rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      trate <= '0;
    end else begin
      trate <= restore_trate;
    end
  end

  assign tau_int = tacc[19:16];
  assign mu = tacc[15:10];

endmodule
