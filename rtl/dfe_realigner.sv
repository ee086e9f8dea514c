// Cubic fractional-delay realigner from an input buffer into an FFT slot.
module dfe_realigner
  import dfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // INPUT BUFFER
  input  logic        ib_ready,
  input  dfe_ctx_t    ib_ctx,
  output logic        ib_rd_en,
  output logic [8:0]  ib_rd_addr,
  input  logic [23:0] ib_rd_data,         // {q, i}, three cycles after ib_rd_en
  output logic        ib_release,

  // FFT LOAD
  output logic        load_request,
  input  logic        load_grant,
  output logic        load_write,
  output logic [7:0]  load_index,         // bitrev(n)
  output logic [31:0] load_data,          // {16*y_q, 16*y_i}
  output logic        load_done,          // with the last write
  output dfe_ctx_t    load_ctx
);

  // CONTROL
  logic busy;
  logic start;
  logic gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_request <= 1'b0;
      busy <= 1'b0;
      start <= 1'b0;
    end else if (load_grant) begin
      load_request <= 1'b0;
      busy <= 1'b1;
      start <= 1'b1;
    end else begin
      start <= 1'b0;
      if (load_done) begin
        busy <= 1'b0;
      end
      if (!busy && ib_ready) begin
        load_request <= 1'b1;
      end
    end
  end

  dfe_clock_gate u_clock_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // BUFFER READS
  // The window starts 4 samples before the end of the cyclic prefix, and the
  // first tap sits one sample earlier still.
  function automatic logic [8:0] first_address(input dfe_ctx_t ctx);
    logic [4:0] prefix;
    if (ctx.size256) begin
      prefix = (ctx.symbol == 3'd0) ? 5'd20 : 5'd18;
    end else begin
      prefix = (ctx.symbol == 3'd0) ? 5'd10 : 5'd9;
    end
    first_address = 9'(prefix) - 9'd5 + {{5{ctx.tau_int[3]}}, ctx.tau_int};
  endfunction

  dfe_ctx_t   ctx;
  logic [8:0] reads_left;
  logic [2:0] read_valid;
  logic [2:0] read_last;

  // Symbol context
  logic context_clk;

  dfe_clock_gate u_gate_context (
    .clk     (gated_clk),
    .rst_n   (rst_n),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx <= '0;
    end else begin
      ctx <= ib_ctx;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ib_rd_en <= 1'b0;
      ib_rd_addr <= 9'd0;
      reads_left <= 9'd0;
      read_valid <= 3'b000;
      read_last <= 3'b000;
      ib_release <= 1'b0;
    end else begin
      if (start) begin
        ib_rd_en <= 1'b1;
        ib_rd_addr <= first_address(ib_ctx);
        reads_left <= ib_ctx.size256 ? 9'd258 : 9'd130;
      end else if (ib_rd_en) begin
        ib_rd_addr <= ib_rd_addr + 9'd1;
        reads_left <= reads_left - 9'd1;
        if (reads_left == 9'd0) begin
          ib_rd_en <= 1'b0;
        end
      end
      read_valid <= {read_valid[1:0], ib_rd_en};
      read_last <= {read_last[1:0], ib_rd_en && (reads_left == 9'd0)};
      ib_release <= read_last[2];
    end
  end

  assign load_ctx = ctx;

  // TAP WINDOW
  logic [23:0] tap_a;
  logic [23:0] tap_b;
  logic [23:0] tap_c;
  logic [23:0] tap_d;
  logic [1:0]  fill;
  logic [5:0]  valid;                     // one bit per arithmetic stage

  always_ff @(posedge gated_clk) begin
    if (read_valid[2]) begin
      tap_a <= tap_b;
      tap_b <= tap_c;
      tap_c <= tap_d;
      tap_d <= ib_rd_data;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 2'd0;
      valid <= 6'd0;
    end else begin
      if (start) begin
        fill <= 2'd0;
      end else if (read_valid[2] && (fill != 2'd3)) begin
        fill <= fill + 2'd1;
      end
      valid <= {valid[4:0], read_valid[2] && (fill == 2'd3)};
    end
  end

  // FARROW INTERPOLATION
  logic signed [6:0]  mu;
  logic        [11:0] result [2];

  assign mu = {1'b0, ctx.mu};

  for (genvar channel = 0; channel < 2; channel++) begin : gen_channel
    logic signed [11:0] a;
    logic signed [11:0] b;
    logic signed [11:0] c;
    logic signed [11:0] d;

    assign a = tap_a[12*channel +: 12];
    assign b = tap_b[12*channel +: 12];
    assign c = tap_c[12*channel +: 12];
    assign d = tap_d[12*channel +: 12];

    // Polynomial coefficients
    logic signed [16:0] v3;
    logic signed [16:0] v2;
    logic signed [16:0] v1;
    logic signed [11:0] b_stage1;

    always_ff @(posedge gated_clk) begin
      v3 <= -17'(a) + 17'sd3 * 17'(b) - 17'sd3 * 17'(c) + 17'(d);
      v2 <= 17'sd3 * (17'(a) - 17'sd2 * 17'(b) + 17'(c));
      v1 <= -17'sd2 * 17'(a) - 17'sd3 * 17'(b) + 17'sd6 * 17'(c) - 17'(d);
      b_stage1 <= b;
    end

    // Each Horner step folds the add into the product, because
    // ((x * mu) >>> 6) + y equals (x * mu + 64 * y) >>> 6.
    logic signed [22:0] horner2;
    logic signed [22:0] horner1;
    logic signed [23:0] horner0;
    logic signed [16:0] sum2;
    logic signed [16:0] sum1;
    logic signed [17:0] sum0;
    logic signed [16:0] v1_stage2;
    logic signed [11:0] b_stage2;
    logic signed [11:0] b_stage3;

    assign horner2 = 23'(v3) * 23'(mu) + 23'(v2) * 23'sd64;
    assign horner1 = 23'(sum2) * 23'(mu) + 23'(v1_stage2) * 23'sd64;
    assign horner0 = 24'(sum1) * 24'(mu) + 24'(b_stage3) * 24'sd384;

    always_ff @(posedge gated_clk) begin
      sum2 <= horner2[22:6];
      v1_stage2 <= v1;
      b_stage2 <= b_stage1;
      sum1 <= horner1[22:6];
      b_stage3 <= b_stage2;
      sum0 <= horner0[23:6];
    end

    // Division by 6 with rounding
    logic signed [31:0] scaled;
    logic signed [15:0] quotient;

    assign scaled = 32'(sum0) * 32'sd10923 + 32'sd32768;

    always_ff @(posedge gated_clk) begin
      quotient <= scaled[31:16];
    end

    always_comb begin
      if (quotient > 16'sd2047) begin
        result[channel] = 12'h7ff;
      end else if (quotient < -16'sd2048) begin
        result[channel] = 12'h800;
      end else begin
        result[channel] = quotient[11:0];
      end
    end
  end

  // FFT WRITES
  logic [7:0] sample;

  function automatic logic [7:0] bit_reverse(input logic [7:0] value, input logic size256);
    for (int k = 0; k < 8; k++) begin
      bit_reverse[k] = value[7-k];
    end
    if (!size256) begin
      bit_reverse = bit_reverse >> 1;
    end
  endfunction

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= 8'd0;
      load_write <= 1'b0;
      load_done <= 1'b0;
    end else begin
      if (start) begin
        sample <= 8'd0;
      end else if (valid[5]) begin
        sample <= sample + 8'd1;
      end
      load_write <= valid[5];
      load_done <= valid[5] && (sample == (ctx.size256 ? 8'd255 : 8'd127));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid[5]) begin
      load_index <= bit_reverse(sample, ctx.size256);
      load_data <= {result[1], 4'd0, result[0], 4'd0};
    end
  end

endmodule
