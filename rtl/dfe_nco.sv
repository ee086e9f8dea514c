// Phase accumulator with the symbol phase step, and the sine and cosine of each sample.
module dfe_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // framing of the entering sample
  input  logic               sample_valid,
  input  logic               advance,
  input  logic               starts_symbol,
  input  logic               symbol_zero,

  // live state
  input  logic signed [23:0] freq,
  input  logic               state_load,
  input  logic [31:0]        restore_inc,
  input  logic [10:0]        restore_dk,
  output logic [31:0]        inc,
  output logic [10:0]        dk,

  output logic               trig_valid,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  logic [31:0]        acc;
  logic [6:0]         step_turns;         // dk * ncp128 in units of 2^25, modulo 2^7
  logic [31:0]        step;
  logic [31:0]        phase;
  logic [31:0]        acc_next;
  logic [9:0]         phase_index;
  logic               phase_valid;
  logic signed [11:0] table_cosine;
  logic signed [11:0] table_sine;
  logic               accumulator_load;

  // gated clocks
  logic               accumulator_clk;
  logic               increment_clk;
  logic               phase_clk;
  logic               sine_cosine_clk;

  // SYMBOL PHASE STEP
  // Only dk[6:0] reaches the step, because the product is shifted by 25 bits
  // into a 32-bit phase.
  assign step_turns = symbol_zero ? 7'(dk[6:0] * 7'd10) : 7'(dk[6:0] * 7'd9);
  assign step = starts_symbol ? {step_turns, 25'd0} : 32'd0;

  // ACCUMULATOR
  assign phase = acc + step;
  assign acc_next = phase + inc + {{8{freq[23]}}, freq};

  assign accumulator_load = state_load | (sample_valid & advance);

  dfe_clock_gate u_gate_accumulator (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (accumulator_load),
    .scan_en (scan_en),
    .gclk    (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else if (state_load) begin
      acc <= '0;
    end else begin
      acc <= acc_next;
    end
  end

  // LIVE INCREMENT AND OFFSET
  dfe_clock_gate u_gate_increment (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (state_load),
    .scan_en (scan_en),
    .gclk    (increment_clk)
  );

  always_ff @(posedge increment_clk or negedge rst_n) begin
    if (!rst_n) begin
      inc <= '0;
      dk <= '0;
    end else begin
      inc <= restore_inc;
      dk <= restore_dk;
    end
  end

  // PHASE OF THE SAMPLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= sample_valid;
    end
  end

  dfe_clock_gate u_gate_phase (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (sample_valid),
    .scan_en (scan_en),
    .gclk    (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_index <= '0;
    end else begin
      phase_index <= phase[31:22];
    end
  end

  // SINE AND COSINE
  dfe_sine_rom u_sine_rom (
    .phase_index (phase_index),
    .cosine      (table_cosine),
    .sine        (table_sine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_valid <= 1'b0;
    end else begin
      trig_valid <= phase_valid;
    end
  end

  dfe_clock_gate u_gate_sine_cosine (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (phase_valid),
    .scan_en (scan_en),
    .gclk    (sine_cosine_clk)
  );

  always_ff @(posedge sine_cosine_clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine <= '0;
    end else begin
      cosine <= table_cosine;
      sine <= table_sine;
    end
  end

  // ASSERTIONS
  property accumulator_update;
    @(posedge clk) disable iff (!rst_n)
      acc != $past(acc) |->
        ($past(state_load) && acc == 32'd0) ||
        ($past(sample_valid && advance) &&
         acc == $past(acc + (starts_symbol ? {7'(dk[6:0] * (symbol_zero ? 7'd10 : 7'd9)), 25'd0} : 32'd0) +
                      inc + {{8{freq[23]}}, freq}));
  endproperty

  assert property (accumulator_update);

endmodule
