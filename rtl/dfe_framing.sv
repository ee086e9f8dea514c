// Dwell framing: guard, settling, symbol starts and symbol and slot counting.
module dfe_framing (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               run,
  input  logic               size256,

  // command of the dwell
  input  logic               hop_start,
  input  logic [1:0]         hop_cell,
  input  logic [3:0]         hop_narrowband,
  input  logic [2:0]         hop_start_symbol,
  input  logic [4:0]         hop_start_slot,
  input  logic [9:0]         hop_guard,
  input  logic [7:0]         hop_settle,

  // entering sample, same cycle as sample_valid
  input  logic               sample_valid,
  output logic               advance,
  output logic               starts_symbol,
  output logic               symbol_zero,
  output logic               decide,

  // timing decision, cycle after decide
  input  logic               lengthen,
  input  logic               shorten,
  input  logic [3:0]         tau_int,
  input  logic [5:0]         mu,

  // held from the cycle after entry until the next sample
  output logic               settle,
  output logic               store_enable,
  output logic [8:0]         store_index,
  output logic               store_last,
  output logic               store_shortened,

  // input buffer control
  output logic               symbol_start,
  output dfe_pkg::dfe_ctx_t  symbol_ctx,
  input  logic               symbol_dropped,
  output logic               abandon
);

  logic       dwell_active;
  logic       dwell_size256;
  logic       first_sample;                 // no sample yet since E0
  logic [9:0] guard_left;                   // guard samples still to come
  logic [7:0] settle_limit;
  logic       await_decision;               // next symbol sample decides a start
  logic       await_zero;                   // lengthened: next sample is sample 0
  logic       decision_pending;
  logic [8:0] sample_index;                 // index of the next symbol sample
  logic [2:0] symbol;
  logic [4:0] slot;
  logic       symbol_open;                  // stored symbol still taking samples
  logic       first_pending;
  logic       dropped_pending;

  logic [9:0] guard_effective;
  logic [9:0] settle_bound;
  logic [7:0] settle_effective;
  logic       in_dwell;
  logic       guard_sample;
  logic       settle_sample;
  logic       symbol_sample;
  logic [8:0] symbol_last;
  logic       last_sample;
  logic       decision_taken;
  logic [2:0] symbol_next;
  logic [4:0] slot_next;
  logic       guard_load;
  logic       index_load;
  logic       symbol_load;
  logic       store_load;

  // gated clocks
  logic       dwell_clk;
  logic       guard_clk;
  logic       index_clk;
  logic       symbol_clk;
  logic       store_clk;

  // DWELL PARAMETERS
  assign guard_effective = (hop_guard == 10'd0) ? 10'd1 : hop_guard;
  assign settle_bound = guard_effective - 10'd1;
  assign settle_effective = ({2'b00, hop_settle} > settle_bound) ? settle_bound[7:0] : hop_settle;

  // CLASSIFY THE ENTERING SAMPLE
  assign in_dwell = run & (hop_start | dwell_active);
  assign guard_sample = hop_start | (guard_left != 10'd0);
  assign settle_sample = ~hop_start & (guard_left != 10'd0) & (guard_left <= {2'b00, settle_limit});
  assign symbol_sample = sample_valid & in_dwell & ~guard_sample & ~await_decision;

  assign advance = in_dwell & ~hop_start & ~first_sample;
  assign decide = sample_valid & in_dwell & ~guard_sample & await_decision;
  assign starts_symbol = decide;
  assign symbol_zero = symbol == 3'd0;

  // SYMBOL LENGTH, Ncp + N - 1
  always_comb begin
    case ({dwell_size256, symbol_zero})
      2'b00: symbol_last = 9'd136;
      2'b01: symbol_last = 9'd137;
      2'b10: symbol_last = 9'd273;
      default: symbol_last = 9'd275;
    endcase
  end

  assign last_sample = symbol_sample & ~await_zero & (sample_index == symbol_last);
  assign symbol_next = (symbol >= 3'd6) ? 3'd0 : symbol + 3'd1;
  assign slot_next = (symbol < 3'd6) ? slot : (slot >= 5'd19) ? 5'd0 : slot + 5'd1;

  // START DECISION
  assign decision_taken = decision_pending & ~hop_start & run;
  assign symbol_start = decision_taken;
  assign symbol_ctx = {
    dropped_pending,
    first_pending,
    symbol,
    slot,
    mu,
    tau_int,
    dwell_size256,
    hop_narrowband,
    hop_cell
  };

  assign abandon = symbol_open & (hop_start | ~run);

  // FRAMING STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_active <= 1'b0;
      first_sample <= 1'b0;
      await_decision <= 1'b0;
      await_zero <= 1'b0;
      decision_pending <= 1'b0;
      symbol_open <= 1'b0;
    end else if (hop_start) begin
      dwell_active <= run;
      first_sample <= ~sample_valid;
      await_decision <= 1'b1;
      await_zero <= 1'b0;
      decision_pending <= 1'b0;
      symbol_open <= 1'b0;
    end else if (!run) begin
      dwell_active <= 1'b0;
      decision_pending <= 1'b0;
      symbol_open <= 1'b0;
    end else begin
      decision_pending <= decide;
      if (sample_valid & in_dwell) begin
        first_sample <= 1'b0;
      end
      if (decision_taken) begin
        await_decision <= 1'b0;
        await_zero <= lengthen;
        symbol_open <= ~symbol_dropped;
      end
      if (symbol_sample & await_zero) begin
        await_zero <= 1'b0;
      end else if (last_sample) begin
        await_decision <= 1'b1;
        symbol_open <= 1'b0;
      end
    end
  end

  // DWELL SETTINGS
  dfe_clock_gate u_gate_dwell (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (hop_start),
    .scan_en (scan_en),
    .gclk    (dwell_clk)
  );

  always_ff @(posedge dwell_clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_size256 <= 1'b0;
      settle_limit <= '0;
    end else begin
      dwell_size256 <= size256;
      settle_limit <= settle_effective;
    end
  end

  // GUARD COUNT
  assign guard_load = hop_start | (sample_valid & in_dwell & (guard_left != 10'd0));

  dfe_clock_gate u_gate_guard (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (guard_load),
    .scan_en (scan_en),
    .gclk    (guard_clk)
  );

  always_ff @(posedge guard_clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_left <= '0;
    end else if (hop_start) begin
      guard_left <= sample_valid ? guard_effective - 10'd1 : guard_effective;
    end else begin
      guard_left <= guard_left - 10'd1;
    end
  end

  // SAMPLE INDEX
  // The last sample of a symbol leaves the index alone, unless a decision is
  // taken in the same cycle.
  assign index_load = hop_start | decision_taken | (symbol_sample & ~last_sample);

  dfe_clock_gate u_gate_index (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (index_load),
    .scan_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
    end else if (hop_start) begin
      sample_index <= '0;
    end else if (symbol_sample & await_zero) begin
      sample_index <= 9'd1;
    end else if (symbol_sample & ~last_sample) begin
      sample_index <= sample_index + 9'd1;
    end else begin
      sample_index <= shorten ? 9'd2 : 9'd1;
    end
  end

  // SYMBOL AND SLOT
  assign symbol_load = hop_start | last_sample;

  dfe_clock_gate u_gate_symbol (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (symbol_load),
    .scan_en (scan_en),
    .gclk    (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol <= '0;
      slot <= '0;
    end else if (hop_start) begin
      symbol <= hop_start_symbol;
      slot <= hop_start_slot;
    end else begin
      symbol <= symbol_next;
      slot <= slot_next;
    end
  end

  // PENDING CONTEXT FLAGS
  // Both wait for the next symbol that is actually stored, so they are
  // cleared when a stored symbol has taken its last sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
      dropped_pending <= 1'b0;
    end else begin
      if (hop_start) begin
        first_pending <= 1'b1;
      end else if (last_sample & symbol_open) begin
        first_pending <= 1'b0;
      end
      if (decision_taken & symbol_dropped) begin
        dropped_pending <= 1'b1;
      end else if (last_sample & symbol_open) begin
        dropped_pending <= 1'b0;
      end
    end
  end

  // PER-SAMPLE CONTROL
  // The sample path uses these from its gain stage onwards. A hop clears the
  // settling flag, so no update of the old dwell lands after the restore.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 1'b0;
    end else if (hop_start) begin
      settle <= 1'b0;
    end else if (sample_valid) begin
      settle <= in_dwell & settle_sample;
    end
  end

  assign store_load = sample_valid | decision_taken;

  dfe_clock_gate u_gate_store (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (store_load),
    .scan_en (scan_en),
    .gclk    (store_clk)
  );

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_enable <= 1'b0;
      store_index <= '0;
      store_last <= 1'b0;
      store_shortened <= 1'b0;
    end else if (sample_valid) begin
      store_enable <= symbol_sample & symbol_open;
      store_index <= await_zero ? 9'd0 : sample_index;
      store_last <= last_sample;
      store_shortened <= 1'b0;
    end else begin
      store_enable <= ~symbol_dropped & ~lengthen;
      store_index <= shorten ? 9'd1 : 9'd0;
      store_last <= 1'b0;
      store_shortened <= shorten;
    end
  end

endmodule
