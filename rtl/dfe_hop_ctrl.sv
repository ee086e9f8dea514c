// Hop command link, state memories and restore of the live state.
module dfe_hop_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        run_next,           // CTRL.run after the coming edge

  // hop link
  input  logic [31:0] hop_data,
  input  logic        hop_valid,
  output logic        hop_ready,

  // command of the dwell
  output logic        hop_start,          // cycle after the accepting edge E0
  output logic [1:0]  hop_cell,
  output logic [3:0]  hop_narrowband,
  output logic [2:0]  hop_start_symbol,
  output logic [4:0]  hop_start_slot,
  output logic [9:0]  hop_guard,
  output logic [7:0]  hop_settle,

  // restore, taken by the live registers at E5
  output logic        state_load,
  output logic [31:0] restore_inc,
  output logic [19:0] restore_gain_acc,
  output logic [10:0] restore_dk,
  output logic [23:0] restore_tacc,
  output logic [15:0] restore_trate,
  output logic [23:0] restore_freq,

  // live state, written back at E1
  input  logic [31:0] live_inc,
  input  logic [19:0] live_gain_acc,
  input  logic [10:0] live_dk,
  input  logic [23:0] live_tacc,
  input  logic [15:0] live_trate,
  input  logic [23:0] live_freq,

  output logic        hop_busy,
  output logic        live_valid,
  output logic        evt_command_error,  // malformed command accepted

  // register access to the state memories
  input  logic        st_req,
  input  logic        st_we,
  input  logic        st_mem,
  input  logic [5:0]  st_entry,
  input  logic        st_half,
  input  logic [31:0] st_wdata,
  output logic        st_done,
  output logic [31:0] st_rdata,
  output logic        st_error
);

  logic        accept;
  logic [2:0]  hop_step;                  // k while edge Ek is next, 0 when idle
  logic        hop_active;
  logic [5:0]  live_entry;                // {cell, narrowband} of the live state
  logic        live_load;

  logic [2:0]  access_step;
  logic        access_active;
  logic        access_refused;
  logic        access_write;
  logic        access_memory;
  logic        access_half;
  logic        answer_load;                // refusal, or the answer at step 3

  // memory inputs, each straight from a register
  logic        memory_enable0;
  logic        memory_enable1;
  logic        write_enable;
  logic        read_enable;
  logic [5:0]  memory_address;
  logic [63:0] write_data0;
  logic [63:0] write_data1;
  logic        mask_low;
  logic        mask_high;
  logic [63:0] read_data0;
  logic [63:0] read_data1;

  logic        access_taken;
  logic        request_load;
  logic        write_data_load;

  // gated clocks
  logic        command_clk;
  logic        live_entry_clk;
  logic        answer_clk;
  logic        request_clk;
  logic        write_data_clk;

  assign accept = hop_valid & hop_ready;
  assign evt_command_error = accept & ((hop_data[8:6] == 3'd7) | (hop_data[13:9] > 5'd19));
  assign hop_active = hop_step != 3'd0;
  assign access_active = access_step != 3'd0;
  assign hop_busy = run | hop_active;
  assign access_refused = hop_busy | access_active;

  // HOP LINK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_ready <= 1'b0;
      hop_start <= 1'b0;
      hop_step <= 3'd0;
      state_load <= 1'b0;
    end else begin
      hop_ready <= run_next & ~accept & (~hop_active | hop_step == 3'd5) & ~access_active;
      hop_start <= accept;
      state_load <= hop_step == 3'd4;
      if (accept) begin
        hop_step <= 3'd1;
      end else if (hop_step == 3'd5) begin
        hop_step <= 3'd0;
      end else if (hop_active) begin
        hop_step <= hop_step + 3'd1;
      end
    end
  end

  // COMMAND REGISTER
  dfe_clock_gate u_gate_command (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_cell <= '0;
      hop_narrowband <= '0;
      hop_start_symbol <= '0;
      hop_start_slot <= '0;
      hop_guard <= '0;
      hop_settle <= '0;
    end else begin
      hop_narrowband <= hop_data[3:0];
      hop_cell <= hop_data[5:4];
      hop_start_symbol <= hop_data[8:6];
      hop_start_slot <= hop_data[13:9];
      hop_guard <= hop_data[23:14];
      hop_settle <= hop_data[31:24];
    end
  end

  // LIVE ENTRY AND VALID FLAG
  assign live_load = hop_step == 3'd5;

  dfe_clock_gate u_gate_live_entry (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (live_load),
    .scan_en (scan_en),
    .gclk    (live_entry_clk)
  );

  always_ff @(posedge live_entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      live_entry <= '0;
    end else begin
      live_entry <= {hop_cell, hop_narrowband};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_valid <= 1'b0;
    end else if (live_load) begin
      live_valid <= 1'b1;
    end else if (access_taken & st_we & st_entry == live_entry) begin
      live_valid <= 1'b0;
    end
  end

  // MEMORY REQUESTS
  // E1 registers the write-back, E2 the read of the new entry, E3 ends the
  // access. A register access takes the same registers while the engine is
  // stopped and no hop is in progress.
  assign access_taken = st_req & ~access_refused;
  assign request_load = hop_step == 3'd1 | hop_step == 3'd2 | access_taken;
  assign write_data_load = hop_step == 3'd1 | access_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable0 <= 1'b0;
      memory_enable1 <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else if (hop_step == 3'd1) begin
      memory_enable0 <= live_valid;
      memory_enable1 <= live_valid;
      write_enable <= 1'b1;
      read_enable <= 1'b0;
    end else if (hop_step == 3'd2) begin
      memory_enable0 <= 1'b1;
      memory_enable1 <= 1'b1;
      write_enable <= 1'b0;
      read_enable <= 1'b1;
    end else if (access_taken) begin
      memory_enable0 <= ~st_mem;
      memory_enable1 <= st_mem;
      write_enable <= st_we;
      read_enable <= ~st_we;
    end else begin
      memory_enable0 <= 1'b0;
      memory_enable1 <= 1'b0;
    end
  end

  // The address and masks have no reset, so that a core reset between their
  // load and the memory edge leaves a write's inputs as they were, and their
  // gate stays closed in reset.
  dfe_clock_gate u_gate_request (
    .clk     (clk),
    .rst_n   (1'b1),
    .enable  (request_load),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  // The masks keep the write-back's value at E2.
  always_ff @(posedge request_clk) begin
    if (hop_step == 3'd1) begin
      memory_address <= live_entry;
      mask_low <= 1'b1;
      mask_high <= 1'b1;
    end else if (hop_step == 3'd2) begin
      memory_address <= {hop_cell, hop_narrowband};
    end else begin
      memory_address <= st_entry;
      mask_low <= ~st_half;
      mask_high <= st_half;
    end
  end

  // The gate stays closed in reset, since the registers have none.
  dfe_clock_gate u_gate_write_data (
    .clk     (clk),
    .rst_n   (1'b1),
    .enable  (write_data_load),
    .scan_en (scan_en),
    .gclk    (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (hop_step == 3'd1) begin
      write_data0 <= {1'b0, live_dk, live_gain_acc, live_inc};
      write_data1 <= {live_freq, live_trate, live_tacc};
    end else begin
      write_data0 <= {st_wdata, st_wdata};
      write_data1 <= {st_wdata, st_wdata};
    end
  end

  // STATE MEMORIES
  dfe_sram_1p64x64 u_state0 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (memory_enable0),
    .wen     (write_enable),
    .ren     (read_enable),
    .addr    (memory_address),
    .din     (write_data0),
    .bm      ({{32{mask_high}}, {32{mask_low}}}),
    .dout    (read_data0)
  );

  dfe_sram_1p64x64 u_state1 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (memory_enable1),
    .wen     (write_enable),
    .ren     (read_enable),
    .addr    (memory_address),
    .din     (write_data1),
    .bm      ({{32{mask_high}}, {32{mask_low}}}),
    .dout    (read_data1)
  );

  // RESTORE FIELDS
  assign restore_inc = read_data0[31:0];
  assign restore_gain_acc = read_data0[51:32];
  assign restore_dk = read_data0[62:52];
  assign restore_tacc = read_data1[23:0];
  assign restore_trate = read_data1[39:24];
  assign restore_freq = read_data1[63:40];

  // REGISTER ACCESS
  // Steps: 1 request at the memory inputs, 2 memory access, 3 read data
  // registered, then the answer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_step <= 3'd0;
      access_write <= 1'b0;
      access_memory <= 1'b0;
      access_half <= 1'b0;
      st_done <= 1'b0;
    end else begin
      st_done <= 1'b0;
      if (st_req & access_refused) begin
        st_done <= 1'b1;
      end else if (st_req) begin
        access_step <= 3'd1;
        access_write <= st_we;
        access_memory <= st_mem;
        access_half <= st_half;
      end else if (access_step == 3'd3) begin
        access_step <= 3'd0;
        st_done <= 1'b1;
      end else if (access_active) begin
        access_step <= access_step + 3'd1;
      end
    end
  end

  // ANSWER
  assign answer_load = st_req ? access_refused : access_step == 3'd3;

  dfe_clock_gate u_gate_answer (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (answer_load),
    .scan_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_rdata <= '0;
      st_error <= 1'b0;
    end else if (st_req) begin
      st_rdata <= '0;
      st_error <= 1'b1;
    end else begin
      st_error <= 1'b0;
      if (access_write) begin
        st_rdata <= '0;
      end else if (access_memory) begin
        st_rdata <= access_half ? read_data1[63:32] : read_data1[31:0];
      end else begin
        st_rdata <= access_half ? read_data0[63:32] : read_data0[31:0];
      end
    end
  end

  // ASSERTIONS
  // A core reset after the accepting edge cuts the hop, so each check also
  // needs rst_n high at every edge since then.
  for (genvar edges = 1; edges <= 5; edges++) begin : ready_low_after_accept
    assert property (@(posedge clk) disable iff (!rst_n)
      $past(accept, edges) && (edges < 2 || $past(rst_n, 1)) && (edges < 3 || $past(rst_n, 2)) &&
        (edges < 4 || $past(rst_n, 3)) && (edges < 5 || $past(rst_n, 4)) |->
        ~hop_ready & (state_load == (edges == 5)));
  end

  property restored_at_e5;
    @(posedge clk) disable iff (!rst_n)
      $past(accept, 6) && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) &&
        $past(rst_n, 5) |->
        live_inc == $past(restore_inc) &&
        live_gain_acc == $past(restore_gain_acc) &&
        live_dk == $past(restore_dk) &&
        live_tacc == $past(restore_tacc) &&
        live_trate == $past(restore_trate) &&
        live_freq == $past(restore_freq);
  endproperty

  assert property (restored_at_e5);

endmodule
