// Gold sequence generator for the CRS reference of one symbol.
module dfe_gold (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,          // pulse, inputs below stable
  input  logic [4:0]        slot,
  input  logic [2:0]        symbol,
  input  logic [8:0]        cell_id,
  input  logic signed [9:0] first_pilot,    // m' of pilot 0
  input  logic              next,           // move to the next pilot
  output logic              ready,
  output logic [1:0]        pair            // {c(2m'+1), c(2m')}
);

  localparam int NC = 1600;
  localparam int JUMP = 16;

  logic [7:0]  symbol_factor;
  logic [9:0]  cell_factor;
  logic [17:0] product;
  logic [11:0] remaining;
  logic [30:0] x1;
  logic [30:0] x2;
  logic [1:0]  phase;
  logic        skipping;
  logic        product_load;
  logic        remaining_load;
  logic        sequence_load;

  // Gated clocks
  logic        clk_factors;
  logic        clk_product;
  logic        clk_remaining;
  logic        clk_sequence;

  // LFSR STEPS
  function automatic logic [30:0] advance_x1(input logic [30:0] state, input int steps);
    logic [30:0] value;
    value = state;
    for (int n = 0; n < steps; n++) begin
      value = {value[3] ^ value[0], value[30:1]};
    end
    return value;
  endfunction

  function automatic logic [30:0] advance_x2(input logic [30:0] state, input int steps);
    logic [30:0] value;
    value = state;
    for (int n = 0; n < steps; n++) begin
      value = {value[3] ^ value[2] ^ value[1] ^ value[0], value[30:1]};
    end
    return value;
  endfunction

  // CONTROL
  assign skipping = (phase == 2'd3) && (remaining != 12'd0);
  assign product_load = !start && (phase == 2'd1);
  assign remaining_load = start || skipping;
  assign sequence_load = !start && ((phase == 2'd2) || skipping || ((phase == 2'd0) && next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      ready <= 1'b0;
    end else if (start) begin
      phase <= 2'd1;
      ready <= 1'b0;
    end else if (phase == 2'd1) begin
      phase <= 2'd2;
    end else if (phase == 2'd2) begin
      phase <= 2'd3;
    end else if (phase == 2'd3 && !skipping) begin
      phase <= 2'd0;
      ready <= 1'b1;
    end
  end

  // C_INIT
  // c_init = 2^10 * symbol_factor * cell_factor + cell_factor, and cell_factor
  // is below 2^10, so the sum is a concatenation.
  dfe_clock_gate u_gate_factors (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (clk_factors)
  );

  always_ff @(posedge clk_factors or negedge rst_n) begin
    if (!rst_n) begin
      symbol_factor <= 8'd0;
      cell_factor <= 10'd0;
    end else begin
      symbol_factor <= 8'd7 * {3'd0, slot} + {5'd0, symbol} + 8'd8;
      cell_factor <= {cell_id, 1'b1};
    end
  end

  dfe_clock_gate u_gate_product (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (product_load),
    .scan_en (scan_en),
    .gclk    (clk_product)
  );

  always_ff @(posedge clk_product or negedge rst_n) begin
    if (!rst_n) begin
      product <= 18'd0;
    end else begin
      product <= symbol_factor * cell_factor;
    end
  end

  // SKIP TO THE FIRST PILOT
  dfe_clock_gate u_gate_remaining (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (remaining_load),
    .scan_en (scan_en),
    .gclk    (clk_remaining)
  );

  always_ff @(posedge clk_remaining or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 12'd0;
    end else if (start) begin
      remaining <= 12'(NC + 2 * int'(first_pilot));
    end else if (remaining >= 12'(JUMP)) begin
      remaining <= remaining - 12'(JUMP);
    end else begin
      remaining <= remaining - 12'd2;
    end
  end

  // SEQUENCE REGISTERS
  dfe_clock_gate u_gate_sequence (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (sequence_load),
    .scan_en (scan_en),
    .gclk    (clk_sequence)
  );

  always_ff @(posedge clk_sequence or negedge rst_n) begin
    if (!rst_n) begin
      x1 <= 31'd0;
      x2 <= 31'd0;
    end else if (phase == 2'd2) begin
      x1 <= 31'd1;
      x2 <= {3'd0, product, cell_factor};
    end else if (phase == 2'd3 && remaining >= 12'(JUMP)) begin
      x1 <= advance_x1(x1, JUMP);
      x2 <= advance_x2(x2, JUMP);
    end else begin
      x1 <= advance_x1(x1, 2);
      x2 <= advance_x2(x2, 2);
    end
  end

  assign pair = x1[1:0] ^ x2[1:0];

endmodule
