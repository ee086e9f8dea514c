// CRS demapper: data REs, pilot estimates and their averaging.
module dfe_demapper
  import dfe_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Transformed slot
  input  logic          fft_done,
  input  dfe_ctx_t      fft_done_ctx,
  output logic          dm_rd_en,
  output logic [7:0]    dm_rd_bin,
  input  logic [31:0]   fft_rd_data,
  output logic          dm_release,

  // Configuration
  input  logic [2:0]    avg_shift,
  input  logic [6:0]    n_rb,
  input  logic [35:0]   cell_id_flat,
  input  logic [111:0]  nb_prb_flat,

  // Output buffer
  input  logic          ob_free,
  output logic          dm_busy,
  output logic          ob_wr_en,
  output logic [8:0]    ob_wr_addr,
  output logic [31:0]   ob_wr_data,
  output logic          ob_commit,
  output logic [7:0]    ob_user,
  output logic [6:0]    ob_data_beats,
  output logic [3:0]    ob_estimate_beats
);

  typedef enum logic [3:0] {
    IDLE,
    START,
    SETUP,
    LAUNCH,
    GOLD,
    SCAN,
    DRAIN,
    RELEASE,
    HOLD
  } state_t;

  localparam int DEPTH = 6;         // bin read to estimate word

  state_t       state;
  state_t       state_next;
  logic         clk_gated;
  logic [1:0]   estimate_valid;     // per CRS position
  logic [1:0]   hold_count;

  logic [4:0]   slot;
  logic [2:0]   symbol;
  logic         size256;
  logic         first;
  logic         dropped;
  logic [8:0]   cell_id;
  logic [6:0]   first_prb;
  logic [6:0]   carrier_prbs;
  logic [2:0]   average_shift;
  logic [2:0]   cell_shift;
  logic signed [9:0] first_pilot;
  logic [2:0]   port0_offset;
  logic [2:0]   port1_offset;
  logic         replace;

  // Second-level gated clocks
  logic         clk_context;
  logic         clk_setup;
  logic         clk_launch;
  logic         clk_stored_estimate;

  logic         crs_symbol;
  logic         position;
  logic [7:0]   last_subcarrier;

  logic [7:0]   subcarrier;
  logic [2:0]   residue;
  logic [4:0]   group;
  logic [7:0]   bin;
  logic [8:0]   data_address;

  logic         gold_start;
  logic         gold_next;
  logic         gold_ready;
  logic [1:0]   gold_pair;

  // Issue stage and the tags that follow each bin read
  logic         issue_data;
  logic         issue_pilot;
  logic         issue_port;
  logic [4:0]   issue_group;
  logic [1:0]   issue_flip;
  logic [DEPTH:1] pipe_data;
  logic [DEPTH:1] pipe_pilot;
  logic [DEPTH:1] pipe_port;
  logic [4:0]   pipe_group [1:DEPTH];
  logic [1:0]   pipe_flip [1:3];
  logic         pipeline_busy;

  // Estimate arithmetic
  logic signed [17:0] raw_re;        // reaches 2^16 when both parts are -2^15
  logic signed [17:0] raw_im;
  logic signed [24:0] delta_re;
  logic signed [24:0] delta_im;
  logic signed [23:0] stored_re;
  logic signed [23:0] stored_im;
  logic signed [23:0] update_re;
  logic signed [23:0] update_im;

  // Estimate memory ports
  logic         est0_men;
  logic         est0_wen;
  logic         est0_ren;
  logic         est1_men;
  logic         est1_wen;
  logic         est1_ren;
  logic [7:0]   est_addr;
  logic [47:0]  est_din;
  logic [47:0]  est0_dout;
  logic [47:0]  est1_dout;

  // ARITHMETIC HELPERS
  // The residue mod 3 is the sum of the base-4 digits mod 3, and the parity
  // picks the residue mod 6.
  function automatic logic [2:0] modulo_six(input logic [8:0] value);
    logic [3:0] digits;
    logic [1:0] third;
    digits = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]) + 4'(value[8]);
    third = 2'(digits % 4'd3);
    case ({third, value[0]})
      3'b000:  return 3'd0;
      3'b011:  return 3'd1;
      3'b100:  return 3'd2;
      3'b001:  return 3'd3;
      3'b010:  return 3'd4;
      default: return 3'd5;
    endcase
  endfunction

  function automatic logic [2:0] opposite_offset(input logic [2:0] offset);
    return (offset >= 3'd3) ? offset - 3'd3 : offset + 3'd3;
  endfunction

  function automatic logic [15:0] estimate_output(input logic signed [23:0] value);
    logic signed [16:0] scaled;
    scaled = 17'(value >>> 7);
    if (scaled > 17'sd32767) begin
      return 16'h7FFF;
    end else if (scaled < -17'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  // SYMBOL SHAPE
  assign crs_symbol = (symbol == 3'd0) || (symbol == 3'd4);
  assign position = symbol[2];
  assign last_subcarrier = size256 ? 8'd179 : 8'd71;

  assign ob_user = {size256, first, dropped, 2'd0, symbol};
  always_comb begin
    if (!crs_symbol) begin
      ob_data_beats = size256 ? 7'd90 : 7'd36;
      ob_estimate_beats = 4'd0;
    end else begin
      ob_data_beats = size256 ? 7'd60 : 7'd24;
      ob_estimate_beats = size256 ? 4'd15 : 4'd6;
    end
  end

  // CONTROL
  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (fft_done && ob_free) state_next = START;
      START:   state_next = SETUP;
      SETUP:   state_next = LAUNCH;
      LAUNCH:  state_next = GOLD;
      GOLD:    if (!crs_symbol || gold_ready) state_next = SCAN;
      SCAN:    if (subcarrier == last_subcarrier) state_next = DRAIN;
      DRAIN:   if (!pipeline_busy) state_next = RELEASE;
      RELEASE: state_next = HOLD;
      HOLD:    if (hold_count == 2'd0) state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  // The hold gives the FFT time to drop fft_done or to present its next slot
  // after the release, so a finished slot is never taken twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      dm_busy <= 1'b0;
      dm_release <= 1'b0;
      hold_count <= 2'd0;
      estimate_valid <= 2'b00;
    end else begin
      state <= state_next;
      dm_busy <= (state_next != IDLE);
      dm_release <= (state == DRAIN) && (state_next == RELEASE);

      if (state == RELEASE) begin
        hold_count <= 2'd2;
      end else if (hold_count != 2'd0) begin
        hold_count <= hold_count - 2'd1;
      end

      if (state == START && fft_done_ctx.first) begin
        estimate_valid <= 2'b00;
      end else if (state == RELEASE && crs_symbol) begin
        estimate_valid[position] <= 1'b1;
      end
    end
  end

  assign ob_commit = dm_release;

  // CLOCK GATE
  dfe_clock_gate u_clock_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (dm_busy),
    .scan_en (scan_en),
    .gclk    (clk_gated)
  );

  // SYMBOL SETUP
  dfe_clock_gate u_gate_context (
    .clk     (clk_gated),
    .rst_n   (rst_n),
    .enable  (state == START),
    .scan_en (scan_en),
    .gclk    (clk_context)
  );

  always_ff @(posedge clk_context or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 5'd0;
      symbol <= 3'd0;
      size256 <= 1'b0;
      first <= 1'b0;
      dropped <= 1'b0;
      cell_id <= 9'd0;
      first_prb <= 7'd0;
      carrier_prbs <= 7'd0;
      average_shift <= 3'd0;
    end else begin
      slot <= fft_done_ctx.slot;
      symbol <= fft_done_ctx.symbol;
      size256 <= fft_done_ctx.size256;
      first <= fft_done_ctx.first;
      dropped <= fft_done_ctx.dropped;
      cell_id <= cell_id_flat[9 * fft_done_ctx.cell_index +: 9];
      first_prb <= nb_prb_flat[7 * fft_done_ctx.narrowband +: 7];
      carrier_prbs <= n_rb;
      average_shift <= avg_shift;
    end
  end

  dfe_clock_gate u_gate_setup (
    .clk     (clk_gated),
    .rst_n   (rst_n),
    .enable  (state == SETUP),
    .scan_en (scan_en),
    .gclk    (clk_setup)
  );

  always_ff @(posedge clk_setup or negedge rst_n) begin
    if (!rst_n) begin
      cell_shift <= 3'd0;
      first_pilot <= 10'sd0;
    end else begin
      cell_shift <= modulo_six(cell_id);
      first_pilot <= 10'sd110 + $signed({2'b00, first_prb, 1'b0}) - $signed({3'b000, carrier_prbs});
    end
  end

  dfe_clock_gate u_gate_launch (
    .clk     (clk_gated),
    .rst_n   (rst_n),
    .enable  (state == LAUNCH),
    .scan_en (scan_en),
    .gclk    (clk_launch)
  );

  always_ff @(posedge clk_launch or negedge rst_n) begin
    if (!rst_n) begin
      port0_offset <= 3'd0;
      port1_offset <= 3'd0;
      replace <= 1'b0;
    end else begin
      port0_offset <= position ? opposite_offset(cell_shift) : cell_shift;
      port1_offset <= position ? cell_shift : opposite_offset(cell_shift);
      replace <= !estimate_valid[position];
    end
  end

  // GOLD SEQUENCE
  assign gold_start = (state == LAUNCH) && crs_symbol;
  assign gold_next = (state == SCAN) && crs_symbol && (residue == 3'd5);

  dfe_gold u_gold (
    .clk         (clk_gated),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (gold_start),
    .slot        (slot),
    .symbol      (symbol),
    .cell_id     (cell_id),
    .first_pilot (first_pilot),
    .next        (gold_next),
    .ready       (gold_ready),
    .pair        (gold_pair)
  );

  // BIN READS
  // Subcarrier j is bin (j - Nsc/2) mod N, and k mod 6 equals j mod 6
  // because k = 12*p0 + j.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      subcarrier <= 8'd0;
      residue <= 3'd0;
      group <= 5'd0;
      bin <= 8'd0;
      dm_rd_en <= 1'b0;
      dm_rd_bin <= 8'd0;
      issue_data <= 1'b0;
      issue_pilot <= 1'b0;
      issue_port <= 1'b0;
      issue_group <= 5'd0;
      issue_flip <= 2'd0;
    end else if (state == SCAN) begin
      dm_rd_en <= 1'b1;
      dm_rd_bin <= bin;
      issue_group <= group;
      issue_flip <= gold_pair;
      if (crs_symbol && residue == port0_offset) begin
        issue_data <= 1'b0;
        issue_pilot <= 1'b1;
        issue_port <= 1'b0;
      end else if (crs_symbol && residue == port1_offset) begin
        issue_data <= 1'b0;
        issue_pilot <= 1'b1;
        issue_port <= 1'b1;
      end else begin
        issue_data <= 1'b1;
        issue_pilot <= 1'b0;
        issue_port <= 1'b0;
      end

      subcarrier <= subcarrier + 8'd1;
      bin <= (bin + 8'd1) & (size256 ? 8'hFF : 8'h7F);
      if (residue == 3'd5) begin
        residue <= 3'd0;
        group <= group + 5'd1;
      end else begin
        residue <= residue + 3'd1;
      end
    end else begin
      dm_rd_en <= 1'b0;
      issue_data <= 1'b0;
      issue_pilot <= 1'b0;
      if (state == LAUNCH) begin
        subcarrier <= 8'd0;
        residue <= 3'd0;
        group <= 5'd0;
        bin <= size256 ? 8'd166 : 8'd92;
      end
    end
  end

  // TAG PIPELINE
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      pipe_data <= '0;
      pipe_pilot <= '0;
      pipe_port <= '0;
      for (int stage = 1; stage <= DEPTH; stage++) begin
        pipe_group[stage] <= 5'd0;
      end
      for (int stage = 1; stage <= 3; stage++) begin
        pipe_flip[stage] <= 2'd0;
      end
    end else begin
      pipe_data <= {pipe_data[DEPTH-1:1], issue_data};
      pipe_pilot <= {pipe_pilot[DEPTH-1:1], issue_pilot};
      pipe_port <= {pipe_port[DEPTH-1:1], issue_port};
      pipe_group[1] <= issue_group;
      for (int stage = 2; stage <= DEPTH; stage++) begin
        pipe_group[stage] <= pipe_group[stage-1];
      end
      pipe_flip[1] <= issue_flip;
      pipe_flip[2] <= pipe_flip[1];
      pipe_flip[3] <= pipe_flip[2];
    end
  end

  assign pipeline_busy = dm_rd_en || (|pipe_data) || (|pipe_pilot) || ob_wr_en || est0_men || est1_men;

  // ESTIMATE ARITHMETIC
  // Stage 3 forms h = Y * conj(r) * sqrt(2) by sign flips and takes the
  // stored estimate, stage 4 the difference, stage 5 the average. Pilots are
  // at least three cycles apart, so the stored estimate holds until stage 5.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      raw_re <= 18'sd0;
      raw_im <= 18'sd0;
      delta_re <= 25'sd0;
      delta_im <= 25'sd0;
    end else begin
      raw_re <= (pipe_flip[3][0] ? -18'(signed'(fft_rd_data[15:0])) : 18'(signed'(fft_rd_data[15:0])))
              + (pipe_flip[3][1] ? -18'(signed'(fft_rd_data[31:16])) : 18'(signed'(fft_rd_data[31:16])));
      raw_im <= (pipe_flip[3][0] ? -18'(signed'(fft_rd_data[31:16])) : 18'(signed'(fft_rd_data[31:16])))
              - (pipe_flip[3][1] ? -18'(signed'(fft_rd_data[15:0])) : 18'(signed'(fft_rd_data[15:0])));

      if (replace) begin
        delta_re <= 25'(raw_re) <<< 6;
        delta_im <= 25'(raw_im) <<< 6;
      end else begin
        delta_re <= (25'(raw_re) <<< 6) - 25'(stored_re);
        delta_im <= (25'(raw_im) <<< 6) - 25'(stored_im);
      end
    end
  end

  dfe_clock_gate u_gate_stored_estimate (
    .clk     (clk_gated),
    .rst_n   (rst_n),
    .enable  (pipe_pilot[3]),
    .scan_en (scan_en),
    .gclk    (clk_stored_estimate)
  );

  always_ff @(posedge clk_stored_estimate or negedge rst_n) begin
    if (!rst_n) begin
      stored_re <= 24'sd0;
      stored_im <= 24'sd0;
    end else begin
      stored_re <= pipe_port[3] ? est1_dout[23:0] : est0_dout[23:0];
      stored_im <= pipe_port[3] ? est1_dout[47:24] : est0_dout[47:24];
    end
  end

  // The average lies between the stored estimate and h << 6, so it never
  // needs saturation.
  always_comb begin
    if (replace) begin
      update_re = delta_re[23:0];
      update_im = delta_im[23:0];
    end else begin
      update_re = stored_re + 24'(delta_re >>> average_shift);
      update_im = stored_im + 24'(delta_im >>> average_shift);
    end
  end

  // ESTIMATE MEMORIES
  // Reads go out one cycle after the bin read so both arrive at stage 3,
  // writes at stage 6. Pilots of one port are six cycles apart and those
  // of the two ports three, so a read and a write never meet.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      est0_men <= 1'b0;
      est0_wen <= 1'b0;
      est0_ren <= 1'b0;
      est1_men <= 1'b0;
      est1_wen <= 1'b0;
      est1_ren <= 1'b0;
      est_addr <= 8'd0;
      est_din <= 48'd0;
    end else if (pipe_pilot[5]) begin
      est0_men <= !pipe_port[5];
      est0_wen <= !pipe_port[5];
      est0_ren <= 1'b0;
      est1_men <= pipe_port[5];
      est1_wen <= pipe_port[5];
      est1_ren <= 1'b0;
      est_addr <= {2'b00, position, pipe_group[5]};
      est_din <= {update_im, update_re};
    end else if (issue_pilot) begin
      est0_men <= !issue_port;
      est0_wen <= 1'b0;
      est0_ren <= !issue_port;
      est1_men <= issue_port;
      est1_wen <= 1'b0;
      est1_ren <= issue_port;
      est_addr <= {2'b00, position, issue_group};
    end else begin
      est0_men <= 1'b0;
      est0_wen <= 1'b0;
      est0_ren <= 1'b0;
      est1_men <= 1'b0;
      est1_wen <= 1'b0;
      est1_ren <= 1'b0;
    end
  end

  dfe_sram_1p256x48 u_est0 (
    .clk     (clk_gated),
    .scan_en (scan_en),
    .men     (est0_men),
    .wen     (est0_wen),
    .ren     (est0_ren),
    .addr    (est_addr),
    .din     (est_din),
    .dout    (est0_dout)
  );

  dfe_sram_1p256x48 u_est1 (
    .clk     (clk_gated),
    .scan_en (scan_en),
    .men     (est1_men),
    .wen     (est1_wen),
    .ren     (est1_ren),
    .addr    (est_addr),
    .din     (est_din),
    .dout    (est1_dout)
  );

  // PACKET WORDS
  // Data REs leave at stage 3 and estimates at stage 6. A pilot's estimate
  // takes the slot of the pilot three subcarriers on, which writes no RE.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      ob_wr_en <= 1'b0;
      ob_wr_addr <= 9'd0;
      ob_wr_data <= 32'd0;
      data_address <= 9'd0;
    end else begin
      if (state == LAUNCH) begin
        data_address <= 9'd0;
      end else if (pipe_data[3]) begin
        data_address <= data_address + 9'd1;
      end

      if (pipe_data[3]) begin
        ob_wr_en <= 1'b1;
        ob_wr_addr <= data_address;
        ob_wr_data <= fft_rd_data;
      end else if (pipe_pilot[DEPTH]) begin
        ob_wr_en <= 1'b1;
        ob_wr_addr <= {1'b0, ob_data_beats, 1'b0} + (pipe_port[DEPTH] ? {4'd0, ob_estimate_beats, 1'b0} : 9'd0) + {4'd0, pipe_group[DEPTH]};
        ob_wr_data <= {estimate_output(est_din[47:24]), estimate_output(est_din[23:0])};
      end else begin
        ob_wr_en <= 1'b0;
      end
    end
  end

endmodule
