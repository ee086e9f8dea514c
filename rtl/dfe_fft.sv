// In-place radix-2 FFT over four two-port banks with two slots.
module dfe_fft
  import dfe_pkg::*;
#(
  parameter int BUTTERFLIES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // REALIGNER LOAD
  input  logic        load_request,
  output logic        load_grant,         // one-cycle pulse
  input  logic        load_write,
  input  logic [7:0]  load_index,
  input  logic [31:0] load_data,          // {im, re}
  input  logic        load_done,          // with the last write
  input  dfe_ctx_t    load_ctx,

  // DEMAPPER
  output logic        fft_done,
  output dfe_ctx_t    fft_done_ctx,
  input  logic        dm_rd_en,
  input  logic [7:0]  dm_rd_bin,
  output logic [31:0] fft_rd_data,        // {im, re}, three cycles after dm_rd_en
  input  logic        dm_release,
  output logic [10:0] fft_cycles
);

  // Cycles from the bank read registers to the bank write registers. The issue
  // order reads an index again no sooner than 15 cycles later (at N = 128), so
  // this must stay below 15.
  localparam int READ_TO_WRITE = 7;

  // SLOT CONTROL
  logic       load_active;
  logic       load_slot;
  logic       transform_active;
  logic       transform_start;
  logic       transform_slot;
  logic       transform_finished;
  logic       unload_slot;
  logic [1:0] slot_loaded;
  logic [1:0] slot_transformed;
  dfe_ctx_t   slot_ctx [2];

  logic transform_ready;
  logic grant_ready;

  assign transform_ready = slot_loaded[transform_slot]
                        && !slot_transformed[transform_slot]
                        && !transform_active
                        && !load_active
                        && !(|slot_transformed);

  assign grant_ready = load_request
                    && !load_grant
                    && !load_active
                    && !slot_loaded[load_slot]
                    && !transform_active
                    && !transform_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_grant <= 1'b0;
      load_slot <= 1'b0;
      transform_active <= 1'b0;
      transform_start <= 1'b0;
      transform_slot <= 1'b0;
      unload_slot <= 1'b0;
      slot_loaded <= 2'b00;
      slot_transformed <= 2'b00;
    end else begin
      load_grant <= grant_ready;
      transform_start <= transform_ready;

      if (grant_ready) begin
        load_active <= 1'b1;
      end
      if (load_done) begin
        load_active <= 1'b0;
        slot_loaded[load_slot] <= 1'b1;
        load_slot <= !load_slot;
      end

      if (transform_ready) begin
        transform_active <= 1'b1;
      end
      if (transform_finished) begin
        transform_active <= 1'b0;
        slot_transformed[transform_slot] <= 1'b1;
        transform_slot <= !transform_slot;
      end

      if (dm_release && fft_done) begin
        slot_loaded[unload_slot] <= 1'b0;
        slot_transformed[unload_slot] <= 1'b0;
        unload_slot <= !unload_slot;
      end
    end
  end

  // SLOT CONTEXT
  logic context_clk;

  dfe_clock_gate u_gate_context (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (load_done),
    .scan_en (scan_en),
    .gclk    (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ctx[0] <= '0;
      slot_ctx[1] <= '0;
    end else begin
      slot_ctx[load_slot] <= load_ctx;
    end
  end

  assign fft_done = slot_transformed[unload_slot];
  assign fft_done_ctx = slot_ctx[unload_slot];

  // CLOCK GATE
  // The clock runs a few cycles past each job so that the last bank write
  // and the last demapper read leave the macros.
  logic       clock_enable;
  logic [1:0] drain_count;
  logic       clock_busy;
  logic       gated_clk;

  assign clock_busy = grant_ready
                   || load_active
                   || transform_ready
                   || transform_active
                   || (|slot_transformed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= 2'd0;
      clock_enable <= 1'b0;
    end else begin
      if (clock_busy) begin
        drain_count <= 2'd3;
      end else if (drain_count != 2'd0) begin
        drain_count <= drain_count - 2'd1;
      end
      clock_enable <= clock_busy || (drain_count != 2'd0);
    end
  end

  dfe_clock_gate u_clock_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // ISSUE COUNTERS
  logic        issuing;
  logic [2:0]  stage;
  logic [6:0]  group;
  logic        size256;
  logic        slot;
  logic [10:0] issue_count;
  logic [2:0]  stage_last;
  logic [6:0]  group_last;
  logic        group_end;
  logic        issue_last;

  assign stage_last = size256 ? 3'd7 : 3'd6;
  assign group_last = (BUTTERFLIES == 2) ? (size256 ? 7'd63 : 7'd31)
                                         : (size256 ? 7'd127 : 7'd63);
  assign group_end = (group == group_last);
  assign issue_last = issuing && group_end && (stage == stage_last);

  // Outside a start the issue clock runs only while issuing is set, so the
  // counting branch needs no test of it.
  logic issue_clk;

  dfe_clock_gate u_gate_issue (
    .clk     (gated_clk),
    .rst_n   (rst_n),
    .enable  (transform_start || issuing),
    .scan_en (scan_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      stage <= 3'd0;
      group <= 7'd0;
      issue_count <= 11'd0;
    end else if (transform_start) begin
      issuing <= 1'b1;
      stage <= 3'd0;
      group <= 7'd0;
      issue_count <= 11'd0;
    end else begin
      issue_count <= issue_count + 11'd1;
      if (group_end) begin
        group <= 7'd0;
        stage <= stage + 3'd1;
      end else begin
        group <= group + 7'd1;
      end
      if (issue_last) begin
        issuing <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (transform_start) begin
      size256 <= slot_ctx[transform_slot].size256;
      slot <= transform_slot;
    end
  end

  // CYCLE COUNT
  logic cycles_clk;

  dfe_clock_gate u_gate_cycles (
    .clk     (gated_clk),
    .rst_n   (rst_n),
    .enable  (issue_last && !transform_start),
    .scan_en (scan_en),
    .gclk    (cycles_clk)
  );

  always_ff @(posedge cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_cycles <= 11'd0;
    end else begin
      fft_cycles <= issue_count + 11'd1;
    end
  end

  // INDICES
  function automatic logic [7:0] insert_zero(input logic [7:0] value, input logic [2:0] position);
    logic [7:0] low_mask;
    low_mask = (8'd1 << position) - 8'd1;
    insert_zero = ((value & ~low_mask) << 1) | (value & low_mask);
  endfunction

  function automatic logic [6:0] twiddle_index(input logic [7:0] index, input logic [2:0] stage_bit);
    logic [14:0] shifted;
    shifted = {7'd0, index} << (3'd7 - stage_bit);
    twiddle_index = shifted[6:0];
  endfunction

  logic       second_bit;                  // bit t, flipped for the second butterfly
  logic [2:0] low_zero;
  logic [2:0] high_zero;
  logic [7:0] first_index;
  logic [7:0] partner_index;
  logic [7:0] second_index;

  assign second_bit = !stage[0];
  assign low_zero = (stage < 3'd2) ? 3'd0 : {2'b00, second_bit};
  assign high_zero = (stage < 3'd2) ? 3'd1 : stage;
  assign first_index = (BUTTERFLIES == 2) ? insert_zero(insert_zero({1'b0, group}, low_zero), high_zero)
                                          : insert_zero({1'b0, group}, stage);
  assign partner_index = first_index | (8'd1 << stage);
  assign second_index = first_index | (8'd1 << second_bit);

  typedef struct packed {
    logic       odd_stage;
    logic [1:0] bank;                      // bank of the first index
    logic [5:0] address;                   // a[7:2] of the first index
    logic [5:0] partner_address;           // a[7:2] of the first index ^ 2^s
  } issue_t;

  logic       issue_valid;
  logic       issue_final;
  issue_t     issue;
  logic [6:0] issue_twiddle [2];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_final <= 1'b0;
    end else begin
      issue_valid <= issuing;
      issue_final <= issue_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    issue.odd_stage <= stage[0];
    issue.bank <= {^(first_index & 8'haa), ^(first_index & 8'h55)};
    issue.address <= first_index[7:2];
    issue.partner_address <= partner_index[7:2];
    issue_twiddle[0] <= twiddle_index(first_index, stage);
    issue_twiddle[1] <= twiddle_index(second_index, stage);
  end

  // BANK ROUTING
  // Flipping bit s changes one parity bit of the bank and bit t the other,
  // so the offset of a bank from the first index's bank names its operand.
  function automatic logic [1:0] stage_mask(input issue_t info);
    stage_mask = info.odd_stage ? 2'b10 : 2'b01;
  endfunction

  function automatic logic bank_used(input issue_t info, input logic [1:0] bank);
    logic [1:0] offset;
    offset = bank ^ info.bank;
    bank_used = (BUTTERFLIES == 2) || ((offset & ~stage_mask(info)) == 2'b00);
  endfunction

  function automatic logic [5:0] bank_address(input issue_t info, input logic [1:0] bank);
    logic [1:0] offset;
    offset = bank ^ info.bank;
    bank_address = ((offset & stage_mask(info)) != 2'b00) ? info.partner_address : info.address;
  endfunction

  // PIPELINE
  logic   [READ_TO_WRITE:0] pipe_valid;
  logic   [READ_TO_WRITE:0] pipe_final;
  issue_t [READ_TO_WRITE:0] pipe;
  logic   [6:0]             pipe_twiddle [3][2];
  logic   [3:0][31:0]       bank_data;
  logic   [31:0]            twiddle [2];
  logic   [31:0]            operand_a [2];
  logic   [31:0]            operand_b [2];
  logic   [31:0]            result_a [2];
  logic   [31:0]            result_b [2];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_final <= '0;
    end else begin
      pipe_valid <= {pipe_valid[READ_TO_WRITE-1:0], issue_valid};
      pipe_final <= {pipe_final[READ_TO_WRITE-1:0], issue_final};
    end
  end

  always_ff @(posedge gated_clk) begin
    pipe <= {pipe[READ_TO_WRITE-1:0], issue};
    for (int k = 0; k < 2; k++) begin
      pipe_twiddle[0][k] <= issue_twiddle[k];
      pipe_twiddle[1][k] <= pipe_twiddle[0][k];
      pipe_twiddle[2][k] <= pipe_twiddle[1][k];
    end
  end

  assign transform_finished = pipe_valid[READ_TO_WRITE] && pipe_final[READ_TO_WRITE];

  // Bank reads for the issue stage, registered at the banks.
  logic [3:0]      transform_read;
  logic [3:0][6:0] transform_read_address;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_read
    assign transform_read[bank] = issue_valid && bank_used(issue, 2'(bank));
    assign transform_read_address[bank] = {slot, bank_address(issue, 2'(bank))};
  end

  dfe_twiddle_rom u_twiddle_rom (
    .clk      (gated_clk),
    .index0   (pipe_twiddle[2][0]),
    .index1   (pipe_twiddle[2][1]),
    .twiddle0 (twiddle[0]),
    .twiddle1 (twiddle[1])
  );

  // BUTTERFLIES
  for (genvar k = 0; k < 2; k++) begin : gen_butterfly
    if (k < BUTTERFLIES) begin : gen_used
      logic [1:0] partner_offset;
      logic [1:0] operand_bank;

      assign partner_offset = (k == 1) ? ~stage_mask(pipe[2]) : 2'b00;
      assign operand_bank = pipe[2].bank ^ partner_offset;

      always_ff @(posedge gated_clk) begin
        operand_a[k] <= bank_data[operand_bank];
        operand_b[k] <= bank_data[operand_bank ^ stage_mask(pipe[2])];
      end

      dfe_fft_butterfly u_butterfly (
        .clk       (gated_clk),
        .operand_a (operand_a[k]),
        .operand_b (operand_b[k]),
        .twiddle   (twiddle[k]),
        .result_a  (result_a[k]),
        .result_b  (result_b[k])
      );
    end else begin : gen_unused
      assign result_a[k] = 32'd0;
      assign result_b[k] = 32'd0;
    end
  end

  // Bank writes from the butterfly results, registered at the banks.
  logic [3:0]       transform_write;
  logic [3:0][6:0]  transform_write_address;
  logic [3:0][31:0] transform_write_data;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_write
    logic [1:0] offset;
    logic       second;
    logic       partner;

    assign offset = 2'(bank) ^ pipe[READ_TO_WRITE-1].bank;
    assign second = (offset & ~stage_mask(pipe[READ_TO_WRITE-1])) != 2'b00;
    assign partner = (offset & stage_mask(pipe[READ_TO_WRITE-1])) != 2'b00;
    assign transform_write[bank] = pipe_valid[READ_TO_WRITE-1] && bank_used(pipe[READ_TO_WRITE-1], 2'(bank));
    assign transform_write_address[bank] = {slot, bank_address(pipe[READ_TO_WRITE-1], 2'(bank))};
    assign transform_write_data[bank] = partner ? result_b[second] : result_a[second];
  end

  // BANKS
  dfe_fft_banks u_banks (
    .clk                     (gated_clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .transform_read          (transform_read),
    .transform_read_address  (transform_read_address),
    .transform_write         (transform_write),
    .transform_write_address (transform_write_address),
    .transform_write_data    (transform_write_data),
    .bank_data               (bank_data),
    .load_slot               (load_slot),
    .load_write              (load_write),
    .load_index              (load_index),
    .load_data               (load_data),
    .unload_slot             (unload_slot),
    .dm_rd_en                (dm_rd_en),
    .dm_rd_bin               (dm_rd_bin),
    .fft_rd_data             (fft_rd_data)
  );

  // HAZARD CHECK
  // A bank read must never reach an index whose write from the stage before
  // is still in the pipeline, the write in the same cycle included.
  for (genvar k = 1; k <= READ_TO_WRITE; k++) begin : gen_hazard
    for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
      assert property (@(posedge gated_clk) disable iff (!rst_n)
        !(pipe_valid[0] && bank_used(pipe[0], 2'(bank))
          && pipe_valid[k] && bank_used(pipe[k], 2'(bank))
          && (bank_address(pipe[0], 2'(bank)) == bank_address(pipe[k], 2'(bank)))));
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(load_write && transform_active));

endmodule
