// Register file on the core clock.
module dfe_regs (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Access from the bridge
  input  logic          access,             // one-cycle pulse, payload stable
  input  logic          access_write,
  input  logic [9:0]    access_address,
  input  logic [31:0]   access_write_data,
  output logic          access_done,        // one-cycle pulse
  output logic [31:0]   access_read_data,

  // Configuration
  output logic          run,
  output logic          run_next,           // run after the coming edge
  output logic          size256,
  output logic [11:0]   agc_target,
  output logic [1:0]    agc_shift,
  output logic [3:0]    freq_shift,
  output logic [2:0]    avg_shift,
  output logic [6:0]    n_rb,
  output logic [35:0]   cell_id_flat,
  output logic [111:0]  nb_prb_flat,

  // Events and status
  input  logic          evt_overflow,
  input  logic          evt_sample_overrun,
  input  logic          evt_symbol_stored,
  input  logic          evt_symbol_dropped,
  input  logic          evt_command_error,
  input  logic          hop_busy,
  input  logic          live_valid,
  input  logic [10:0]   fft_cycles,

  // State memory access
  output logic          st_req,
  output logic          st_we,
  output logic          st_mem,
  output logic [5:0]    st_entry,
  output logic          st_half,
  output logic [31:0]   st_wdata,
  input  logic          st_done,
  input  logic [31:0]   st_rdata,
  input  logic          st_error
);

  localparam logic [31:0] IDENTITY = 32'h7D0F_E001;

  logic         overflow;
  logic         state_error;
  logic         sample_overrun;
  logic         command_error;
  logic [15:0]  symbols_stored;
  logic [15:0]  symbols_dropped;
  logic         state_window;
  logic         state_pending;
  logic         register_write;
  logic         status_write;
  logic [31:0]  read_value;
  logic         state_request;
  logic         read_data_load;

  // Gated clocks
  logic         clk_configuration;
  logic         clk_symbols_stored;
  logic         clk_symbols_dropped;
  logic         clk_state_request;
  logic         clk_read_data;

  assign state_window = (access_address[9:8] == 2'b01);
  assign register_write = access && access_write && !state_window;
  assign status_write = register_write && (access_address == 10'h002);
  assign run_next = (register_write && access_address == 10'h001) ? access_write_data[0] : run;

  // CONFIGURATION REGISTERS
  dfe_clock_gate u_gate_configuration (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (register_write),
    .scan_en (scan_en),
    .gclk    (clk_configuration)
  );

  always_ff @(posedge clk_configuration or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      size256 <= 1'b0;
      agc_target <= 12'h400;
      agc_shift <= 2'd0;
      freq_shift <= 4'd0;
      avg_shift <= 3'd1;
      n_rb <= 7'd100;
      cell_id_flat <= 36'd0;
      nb_prb_flat <= 112'd0;
    end else begin
      case (access_address)
        10'h001: begin
          run <= access_write_data[0];
          size256 <= access_write_data[1];
        end
        10'h003: begin
          agc_target <= access_write_data[11:0];
          agc_shift <= access_write_data[17:16];
        end
        10'h004: freq_shift <= access_write_data[3:0];
        10'h005: avg_shift <= access_write_data[2:0];
        10'h006: n_rb <= access_write_data[6:0];
        default: ;
      endcase

      // Each table entry is written under its own constant index, because
      // a part-select at a computed offset under an asynchronous reset is
      // read wrongly by some tools.
      for (int entry = 0; entry < 4; entry++) begin
        if (access_address == 10'h008 + 10'(entry)) begin
          cell_id_flat[9 * entry +: 9] <= access_write_data[8:0];
        end
      end
      for (int narrowband = 0; narrowband < 16; narrowband++) begin
        if (access_address == 10'h010 + 10'(narrowband)) begin
          nb_prb_flat[7 * narrowband +: 7] <= access_write_data[6:0];
        end
      end
    end
  end

  // STATUS FLAGS
  // An event in the cycle of a write of 1 to clear keeps its bit set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      state_error <= 1'b0;
      sample_overrun <= 1'b0;
      command_error <= 1'b0;
    end else begin
      overflow <= evt_overflow || (overflow && !(status_write && access_write_data[0]));
      state_error <= (st_done && st_error) || (state_error && !(status_write && access_write_data[1]));
      sample_overrun <= evt_sample_overrun || (sample_overrun && !(status_write && access_write_data[2]));
      command_error <= evt_command_error || (command_error && !(status_write && access_write_data[3]));
    end
  end

  // SYMBOL COUNTERS
  dfe_clock_gate u_gate_symbols_stored (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (evt_symbol_stored),
    .scan_en (scan_en),
    .gclk    (clk_symbols_stored)
  );

  always_ff @(posedge clk_symbols_stored or negedge rst_n) begin
    if (!rst_n) begin
      symbols_stored <= 16'd0;
    end else begin
      symbols_stored <= symbols_stored + 16'd1;
    end
  end

  dfe_clock_gate u_gate_symbols_dropped (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (evt_symbol_dropped),
    .scan_en (scan_en),
    .gclk    (clk_symbols_dropped)
  );

  always_ff @(posedge clk_symbols_dropped or negedge rst_n) begin
    if (!rst_n) begin
      symbols_dropped <= 16'd0;
    end else begin
      symbols_dropped <= symbols_dropped + 16'd1;
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    read_value = 32'd0;
    case (access_address)
      10'h000: read_value = IDENTITY;
      10'h001: read_value = {30'd0, size256, run};
      10'h002: read_value = {22'd0, live_valid, hop_busy, 4'd0, command_error, sample_overrun, state_error, overflow};
      10'h003: read_value = {14'd0, agc_shift, 4'd0, agc_target};
      10'h004: read_value = {28'd0, freq_shift};
      10'h005: read_value = {29'd0, avg_shift};
      10'h006: read_value = {25'd0, n_rb};
      10'h008, 10'h009, 10'h00A, 10'h00B: begin
        read_value = {23'd0, cell_id_flat[9 * access_address[1:0] +: 9]};
      end
      10'h010, 10'h011, 10'h012, 10'h013, 10'h014, 10'h015, 10'h016, 10'h017,
      10'h018, 10'h019, 10'h01A, 10'h01B, 10'h01C, 10'h01D, 10'h01E, 10'h01F: begin
        read_value = {25'd0, nb_prb_flat[7 * access_address[3:0] +: 7]};
      end
      10'h020: read_value = {symbols_dropped, symbols_stored};
      10'h021: read_value = {21'd0, fft_cycles};
      default: read_value = 32'd0;
    endcase
  end

  // ACCESS SEQUENCE
  // A state window access waits for the hop controller; the rest finish in
  // the cycle after the request.
  assign state_request = access && state_window;
  assign read_data_load = (access && !state_window) || (!access && state_pending && st_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      state_pending <= 1'b0;
      st_req <= 1'b0;
    end else begin
      access_done <= 1'b0;
      st_req <= 1'b0;
      if (state_request) begin
        state_pending <= 1'b1;
        st_req <= 1'b1;
      end else if (access) begin
        access_done <= 1'b1;
      end else if (state_pending && st_done) begin
        state_pending <= 1'b0;
        access_done <= 1'b1;
      end
    end
  end

  // STATE REQUEST
  dfe_clock_gate u_gate_state_request (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (state_request),
    .scan_en (scan_en),
    .gclk    (clk_state_request)
  );

  always_ff @(posedge clk_state_request or negedge rst_n) begin
    if (!rst_n) begin
      st_we <= 1'b0;
      st_mem <= 1'b0;
      st_entry <= 6'd0;
      st_half <= 1'b0;
      st_wdata <= 32'd0;
    end else begin
      st_we <= access_write;
      st_mem <= access_address[7];
      st_entry <= access_address[6:1];
      st_half <= access_address[0];
      st_wdata <= access_write_data;
    end
  end

  // READ DATA
  // Answered read data must reach the port through a core reset, so these
  // registers have no reset and their gate stays shut while the reset holds
  // the load condition low.
  dfe_clock_gate u_gate_read_data (
    .clk     (clk),
    .rst_n   (1'b1),
    .enable  (read_data_load),
    .scan_en (scan_en),
    .gclk    (clk_read_data)
  );

  always_ff @(posedge clk_read_data) begin
    if (access) begin
      access_read_data <= access_write ? 32'd0 : read_value;
    end else begin
      access_read_data <= (access_write || st_error) ? 32'd0 : st_rdata;
    end
  end

endmodule
