`timescale 1ns / 1ps

module tobago_dfe_tb;

  // LIMITS
  localparam int EVENT_DEPTH = 65536;
  localparam int PACKET_DEPTH = 128;
  localparam int READY_CYCLES = 6;          // s_axis_tready after rst_n release
  localparam int HOP_TIMEOUT = 4000;
  localparam int SAMPLE_TIMEOUT = 1000;
  localparam int REG_TIMEOUT = 200;         // reg_clk cycles
  localparam int QUIET_CYCLES = 6000;
  localparam int END_CYCLES = 60000;
  localparam int TAIL_CYCLES = 1000;
  localparam int TEST_MODE_CYCLES = 20000;
  localparam int SHOWN_ERRORS = 30;
  localparam int SHOWN_BEATS = 8;
  localparam real REG_CLK_START = 3.3;      // ns, first reg_clk toggle
  localparam real EDGE_MARGIN = 1.0;        // ns, least distance of a swept reset from a reg_clk edge
  localparam int SWEEP_HOLD = 6;            // reg_clk cycles the request stays up after a swept reset
  localparam int REQUEST_LEAD = 4;          // reg_clk cycles from a sweep point's start to its request
  localparam int FIRST_OFFSET = -7;         // clk cycles, a core reset up to three reg_clk cycles before the request
  localparam real PORT_SHIFT = 30.0;        // ns, the port reset against rst_n in a sweep with both resets
  localparam real SHORT_RESET = 3.0;        // ns, the shortest swept core reset

  // REGISTERS
  localparam logic [9:0]  ADDR_ID = 10'h000;
  localparam logic [9:0]  ADDR_CTRL = 10'h001;
  localparam logic [9:0]  ADDR_AGC = 10'h003;
  localparam logic [9:0]  ADDR_NB_PRB14 = 10'h01E;
  localparam logic [9:0]  ADDR_NB_PRB15 = 10'h01F;
  localparam logic [9:0]  ADDR_STATE_SWEEP = 10'h104;   // entry 2 of u_state0, bits 31:0
  localparam logic [9:0]  ADDR_FFT_CYCLES = 10'h021;
  localparam logic [31:0] ID_VALUE = 32'h7D0F_E001;
  localparam logic [31:0] PROBE_VALUE = 32'h0000_0055;
  localparam logic [31:0] STRAY_VALUE = 32'h0000_002A;
  localparam logic [31:0] AGC_RESET = 32'h0000_0400;
  localparam logic [31:0] SWEEP_AGC = 32'h0002_0ABC;
  localparam logic [31:0] STATE_OLD = 32'h5A5A_1234;
  localparam logic [31:0] STATE_NEW = 32'hA5A5_EDCB;
  localparam logic [9:0]  ADDR_STATUS = 10'h002;
  localparam logic [9:0]  ADDR_STATE0_ENTRY0 = 10'h100;
  localparam logic [9:0]  ADDR_STATE1_ENTRY0 = 10'h180;
  localparam logic [31:0] MALFORMED_COMMAND = 32'h0004_29C0;   // entry 0, start_symbol 7, start_slot 20, guard 16
  localparam logic [31:0] STATUS_MALFORMED = 32'h0000_0308;    // command_error, busy and live_valid

  // EVENT CODES
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_IDLE = 8'h01;
  localparam logic [7:0] OP_SAMPLE = 8'h02;
  localparam logic [7:0] OP_HOP = 8'h03;
  localparam logic [7:0] OP_REG_WRITE = 8'h04;
  localparam logic [7:0] OP_REG_READ = 8'h05;
  localparam logic [7:0] OP_READY = 8'h06;
  localparam logic [7:0] OP_CORE_RESET = 8'h07;
  localparam logic [7:0] OP_REG_RESET = 8'h08;
  localparam logic [7:0] OP_DRAIN = 8'h09;
  localparam logic [7:0] OP_EPOCH = 8'h0A;
  localparam logic [7:0] OP_FFT_FIGURE = 8'h0B;
  localparam logic [7:0] OP_STALL_CHECK = 8'h0C;
  localparam logic [7:0] OP_BURST = 8'h0D;
  localparam logic [7:0] OP_HOP_AT_ACCESS = 8'h0E;
  localparam logic [7:0] OP_HOP_AT_STOP = 8'h0F;
  localparam logic [7:0] OP_WRITE_AT_SAMPLE = 8'h10;
  localparam logic [7:0] OP_READ_EITHER = 8'h11;
  localparam logic [7:0] OP_HOP_AT_RESET = 8'h12;

  // EXPECT FLAG BITS
  localparam int FLAG_LAST = 72;
  localparam int FLAG_EPOCH = 73;
  localparam int FLAG_HISTORY = 74;
  localparam int FLAG_DROPPABLE = 75;
  localparam int FLAG_END = 79;

  typedef enum int {RUN_CLEAR, RUN_ON, RUN_UNKNOWN} run_state_t;
  typedef enum int {ACCESS_DONE, ACCESS_TIMEOUT, ACCESS_RESET} access_status_t;
  localparam int ACCESS_AGC_READ = 0;
  localparam int ACCESS_AGC_WRITE = 1;
  localparam int ACCESS_STATE_READ = 2;
  localparam int ACCESS_STATE_WRITE = 3;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [23:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] hop_data = '0;
  logic        hop_valid = 1'b0;
  logic        hop_ready;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  tobago_dfe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .hop_data      (hop_data),
    .hop_valid     (hop_valid),
    .hop_ready     (hop_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH STATE
  real         clk_period = 8.138;
  real         reg_period = 20.0;
  string       test_name = "workload";
  logic [71:0] events [0:EVENT_DEPTH-1];
  logic [79:0] expected [0:EVENT_DEPTH-1];
  longint      watchdog_limit = 0;
  longint      cycle = 0;
  longint      reg_cycle = 0;
  bit          finished = 1'b0;
  int          errors = 0;

  run_state_t  run_state = RUN_CLEAR;
  int          core_resets = 0;
  int          reg_resets = 0;
  bit          mid_hold = 1'b0;
  bit          mid_done = 1'b0;
  logic [31:0] probe_shadow = '0;

  int          ready_mode = 1;
  logic [31:0] ready_seed = 32'h1;
  int          ready_reseeds = 0;
  int          ready_reseeds_seen = 0;
  logic [31:0] ready_state = 32'h1;

  int          epochs_requested = 0;
  int          epochs_applied = 0;
  bit          stall_enabled = 1'b0;

  typedef enum int {HELD_NONE, HELD_WAITING, HELD_TAKEN} held_state_t;
  held_state_t held_state = HELD_NONE;
  logic [31:0] held_command = '0;
  realtime     last_hop_accept = 0.0;
  realtime     last_sample_accept = 0.0;

  int          samples_sent = 0;
  int          samples_accepted = 0;
  int          hops_sent = 0;
  int          hops_accepted = 0;
  int          register_accesses = 0;
  int          register_mismatches = 0;
  bit          fft_figure_valid = 1'b0;
  logic [31:0] fft_figure = '0;

  // OUTPUT CHECK STATE
  int          exp_ptr = 0;
  logic [63:0] packet_data [0:PACKET_DEPTH-1];
  logic [7:0]  packet_user [0:PACKET_DEPTH-1];
  int          packet_beats = 0;
  bit          drop_seen = 1'b0;
  logic [1:0]  history_unsure = 2'b00;    // per CRS position, a skipped CRS symbol fed the model's averages
  int          symbols_received = 0;
  int          symbols_dropped = 0;
  int          packets_cut = 0;
  int          beats_received = 0;
  int          beats_compared = 0;
  int          beats_masked = 0;
  int          beat_mismatches = 0;
  int          symbol_mismatches = 0;
  int          beats_lost = 0;
  int          beats_expected = 0;
  int          quiet_cycles = 0;
  int          pending_ptr = -1;
  int          pending_required = 0;
  int          pending_stop = 0;

  // BURST WINDOW
  bit          burst_armed = 1'b0;
  bit          burst_started = 1'b0;
  bit          burst_ended = 1'b0;
  int          burst_packet = 0;

  // MESSAGES
  function automatic void fail(string message);
    if (finished) return;
    errors++;
    if (errors <= SHOWN_ERRORS) $display("ERROR at %0t: %s", $realtime, message);
    if (errors == SHOWN_ERRORS) $display("ERROR at %0t: further errors are counted but not shown", $realtime);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    $display("SUMMARY test %s: %0d samples sent, %0d accepted, %0d hops sent, %0d accepted, %0d register accesses",
             test_name, samples_sent, samples_accepted, hops_sent, hops_accepted, register_accesses);
    $display("SUMMARY output: %0d beats expected, %0d received in %0d symbols, %0d compared, %0d masked after a drop",
             beats_expected, beats_received, symbols_received, beats_compared, beats_masked);
    $display("SUMMARY output: %0d mismatching beats in %0d symbols, %0d symbols dropped, %0d packets cut by reset, %0d beats lost to reset",
             beat_mismatches, symbol_mismatches, symbols_dropped, packets_cut, beats_lost);
    $display("SUMMARY %0d register read mismatches, %0d errors in all, %0d clk cycles", register_mismatches, errors, cycle);
    if (fft_figure_valid) $display("FIGURE fft_cycles %0d", fft_figure);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    finished = 1'b1;
    $finish;
  endfunction

  // POWER-ON RESET
  // Both resets fall 1 ns after start, ahead of the first clock edge, so every
  // asynchronously reset flop sees an edge from any starting state.
  initial begin
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  // CLOCKS
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) clk_period = value;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(REG_CLK_START);
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  // EXPECTED LIST
  function automatic bit is_marker(int index);
    if (index >= EVENT_DEPTH) return 1'b1;
    return expected[index][FLAG_EPOCH] === 1'b1 || expected[index][FLAG_END] === 1'b1;
  endfunction

  function automatic int symbol_end(int start);
    int index = start;
    while (!is_marker(index)) begin
      index++;
      if (expected[index-1][FLAG_LAST] === 1'b1) return index;
    end
    return index;
  endfunction

  function automatic bit symbol_droppable(int start);
    return !is_marker(start) && expected[start][FLAG_DROPPABLE] === 1'b1;
  endfunction

  function automatic bit symbol_crs(int start);
    return !is_marker(start) && (expected[start][66:64] === 3'd0 || expected[start][66:64] === 3'd4);
  endfunction

  // Beats that must still arrive before the next EPOCH or end line, cached per position.
  function automatic int required_beats();
    int index;
    if (pending_ptr != exp_ptr) begin
      pending_ptr = exp_ptr;
      pending_required = 0;
      index = exp_ptr;
      while (!is_marker(index)) begin
        if (expected[index][FLAG_DROPPABLE] !== 1'b1) pending_required++;
        index++;
      end
      pending_stop = index;
    end
    return pending_required;
  endfunction

  function automatic bit drained();
    if (packet_beats != 0 || required_beats() != 0) return 1'b0;
    return exp_ptr == pending_stop || quiet_cycles >= QUIET_CYCLES;
  endfunction

  // PACKET CHECKS
  function automatic void check_shape();
    bit   size256 = packet_user[0][7];
    int   symbol = int'(packet_user[0][2:0]);
    bit   crs = symbol == 0 || symbol == 4;
    int   total = size256 ? 90 : 36;
    int   pilots = size256 ? 15 : 6;
    int   data_beats = crs ? total - 2 * pilots : total;
    int   kind;
    bit   kind_wrong = 1'b0;
    bit   user_wrong = 1'b0;
    if (packet_beats != total)
      fail($sformatf("symbol %0d (tuser %02h) has %0d beats, its size and kind give %0d",
                     symbols_received, packet_user[0], packet_beats, total));
    for (int beat = 0; beat < packet_beats && beat < PACKET_DEPTH; beat++) begin
      kind = beat < data_beats ? 0 : beat < data_beats + pilots ? 1 : 2;
      if (int'(packet_user[beat][4:3]) != kind && !kind_wrong) begin
        kind_wrong = 1'b1;
        fail($sformatf("symbol %0d beat %0d has kind %0d, the beat order gives %0d",
                       symbols_received, beat, packet_user[beat][4:3], kind));
      end
      if ({packet_user[beat][7:5], packet_user[beat][2:0]} !== {packet_user[0][7:5], packet_user[0][2:0]} && !user_wrong) begin
        user_wrong = 1'b1;
        fail($sformatf("symbol %0d beat %0d has tuser %02h, its first beat %02h",
                       symbols_received, beat, packet_user[beat], packet_user[0]));
      end
    end
  endfunction

  // Compares the received packet with the expected symbol at start and returns the beats that differ.
  function automatic int compare_symbol(int start, bit after_drop, logic [1:0] unsure, bit carried_first, bit report);
    int          stop = symbol_end(start);
    int          length = stop - start;
    int          wrong = 0;
    logic [79:0] entry;
    logic [7:0]  want_user;
    logic [7:0]  mask;
    bit          with_data;
    bit          bad;
    if (length != packet_beats) begin
      wrong++;
      if (report)
        fail($sformatf("symbol %0d has %0d beats, expected %0d (expect entry %0d)",
                       symbols_received, packet_beats, length, start));
    end
    for (int beat = 0; beat < packet_beats && beat < length && beat < PACKET_DEPTH; beat++) begin
      entry = expected[start + beat];
      want_user = entry[71:64];
      mask = after_drop ? 8'hDF : 8'hFF;
      if (carried_first) want_user[6] = 1'b1;
      with_data = !(after_drop && entry[FLAG_HISTORY] === 1'b1 && unsure[entry[66]] === 1'b1);
      bad = (packet_user[beat] & mask) !== (want_user & mask)
            || (beat == packet_beats - 1) !== (entry[FLAG_LAST] === 1'b1)
            || (with_data && packet_data[beat] !== entry[63:0]);
      if (bad) wrong++;
      if (report) begin
        if (with_data) beats_compared++;
        else beats_masked++;
        if (bad) begin
          beat_mismatches++;
          if (beat_mismatches <= SHOWN_BEATS)
            fail($sformatf("symbol %0d beat %0d: got tdata %016h tuser %02h tlast %0b, expected tdata %016h tuser %02h tlast %0b (expect entry %0d)",
                           symbols_received, beat, packet_data[beat], packet_user[beat], beat == packet_beats - 1,
                           entry[63:0], want_user, entry[FLAG_LAST], start + beat));
          else
            errors++;
        end
      end
    end
    return wrong;
  endfunction

  function automatic void take_packet();
    int start = exp_ptr;
    int candidate = exp_ptr;
    int skipped = 0;
    bit carried = 1'b0;
    bit found = 1'b0;
    logic [1:0] skipped_crs = 2'b00;

    check_shape();
    if (is_marker(start)) begin
      fail($sformatf("symbol %0d (tuser %02h, %0d beats) arrived beyond the expected list or before its EPOCH line",
                     symbols_received, packet_user[0], packet_beats));
      symbols_received++;
      return;
    end

    // Symbols lost to overflow are skipped when a later one matches. The
    // model averages the pilots of every symbol, so the averages are masked
    // only at a CRS position that a skipped CRS symbol fed.
    if (compare_symbol(candidate, drop_seen, history_unsure, 1'b0, 1'b0) == 0) begin
      found = 1'b1;
    end else if (stall_enabled) begin
      while (!found && symbol_droppable(candidate)) begin
        if (expected[candidate][70] === 1'b1) carried = 1'b1;
        if (symbol_crs(candidate)) skipped_crs[expected[candidate][66]] = 1'b1;
        candidate = symbol_end(candidate);
        skipped++;
        if (is_marker(candidate)) break;
        if (compare_symbol(candidate, 1'b1, history_unsure | skipped_crs, carried, 1'b0) == 0) found = 1'b1;
      end
    end

    if (found && skipped != 0) begin
      symbols_dropped += skipped;
      drop_seen = 1'b1;
      history_unsure |= skipped_crs;
      if (packet_user[0][5] !== 1'b1)
        fail($sformatf("symbol %0d follows %0d dropped symbols but its dropped flag is clear", symbols_received, skipped));
      void'(compare_symbol(candidate, 1'b1, history_unsure, carried, 1'b1));
      exp_ptr = symbol_end(candidate);
    end else begin
      if (compare_symbol(start, drop_seen, history_unsure, 1'b0, 1'b1) != 0) symbol_mismatches++;
      exp_ptr = symbol_end(start);
    end

    // A dwell's first symbol clears both estimate valid bits
    if (packet_user[0][6] === 1'b1) history_unsure = 2'b00;
    symbols_received++;
  endfunction

  function automatic void apply_epoch();
    int index = exp_ptr;
    while (!is_marker(index)) begin
      beats_lost++;
      index++;
    end
    if (index >= EVENT_DEPTH || expected[index][FLAG_EPOCH] !== 1'b1) begin
      fail("an EPOCH event has no matching EPOCH line in the expected list");
      exp_ptr = index;
    end else begin
      exp_ptr = index + 1;
    end
    packet_beats = 0;
    drop_seen = 1'b0;
    history_unsure = 2'b00;
  endfunction

  // CLK SIDE MONITOR
  int         released_cycles = 0;
  bit         ready_reported = 1'b0;
  bit         control_x_reported = 1'b0;
  bit         data_x_reported = 1'b0;
  int         hop_phase = 0;
  bit         hop_check_high = 1'b0;
  bit         stream_held = 1'b0;
  logic [63:0] held_data;
  logic [7:0]  held_user;
  logic        held_last;

  // A core reset pulse may fall and rise between two clk edges.
  bit         reset_pulsed = 1'b0;

  always @(negedge rst_n) reset_pulsed = 1'b1;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (watchdog_limit != 0 && cycle > watchdog_limit && !finished) begin
      $display("ERROR at %0t: watchdog, the run passed %0d clk cycles", $realtime, watchdog_limit);
      errors++;
      finish_run();
    end

    while (epochs_applied < epochs_requested) begin
      apply_epoch();
      epochs_applied++;
    end

    if (rst_n !== 1'b1) begin
      if (cycle > 2) begin
        if (s_axis_tready !== 1'b0) fail("s_axis_tready is high while rst_n is asserted");
        if (hop_ready !== 1'b0) fail("hop_ready is high while rst_n is asserted");
        if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is high while rst_n is asserted");
      end
      if (packet_beats != 0) begin
        packets_cut++;
        packet_beats = 0;
      end
      released_cycles = 0;
      ready_reported = 1'b0;
      hop_phase = 0;
      stream_held = 1'b0;
    end else begin
      if (reset_pulsed) begin
        released_cycles = 0;
        ready_reported = 1'b0;
        hop_phase = 0;
        stream_held = 1'b0;
        if (packet_beats != 0) begin
          packets_cut++;
          packet_beats = 0;
        end
      end
      reset_pulsed = 1'b0;
      released_cycles++;

      // Unknown outputs
      if ($isunknown({s_axis_tready, hop_ready, m_axis_tvalid, scan_out}) && !control_x_reported) begin
        control_x_reported = 1'b1;
        fail($sformatf("unknown control output: s_axis_tready %b hop_ready %b m_axis_tvalid %b scan_out %b",
                       s_axis_tready, hop_ready, m_axis_tvalid, scan_out));
      end
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}) && !data_x_reported) begin
        data_x_reported = 1'b1;
        fail($sformatf("unknown m_axis beat: tdata %h tuser %h tlast %b", m_axis_tdata, m_axis_tuser, m_axis_tlast));
      end

      // Sample port ready
      if (released_cycles > READY_CYCLES && s_axis_tready !== 1'b1 && !ready_reported) begin
        ready_reported = 1'b1;
        fail($sformatf("s_axis_tready is low %0d cycles after rst_n was released", released_cycles));
      end
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        samples_accepted++;
        last_sample_accept = $realtime;
      end

      // Hop timeline
      if (hop_phase >= 1 && hop_phase <= 5) begin
        if (hop_ready !== 1'b0) fail($sformatf("hop_ready is high at E%0d of an accepted hop", hop_phase));
        if (run_state != RUN_ON) hop_check_high = 1'b0;
        hop_phase++;
      end else if (hop_phase == 6) begin
        if (hop_check_high && run_state == RUN_ON && hop_ready !== 1'b1)
          fail("hop_ready did not rise at E5 of an accepted hop");
        hop_phase = 0;
      end
      if (run_state == RUN_CLEAR && hop_ready !== 1'b0) fail("hop_ready is high while CTRL.run is clear");
      if (hop_valid && hop_ready === 1'b1) begin
        hops_accepted++;
        last_hop_accept = $realtime;
        if (burst_armed && !burst_started) begin
          burst_started = 1'b1;
          $display("FIGURE burst_from_ns %0.3f", $realtime);
        end
        hop_phase = 1;
        hop_check_high = run_state == RUN_ON;
      end

      // Output stream
      if (stream_held) begin
        if (m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid fell before the beat was taken");
        else if (m_axis_tdata !== held_data || m_axis_tuser !== held_user || m_axis_tlast !== held_last)
          fail($sformatf("m_axis beat changed while stalled: tdata %016h to %016h, tuser %02h to %02h, tlast %b to %b",
                         held_data, m_axis_tdata, held_user, m_axis_tuser, held_last, m_axis_tlast));
      end
      stream_held = m_axis_tvalid === 1'b1 && !m_axis_tready;
      held_data = m_axis_tdata;
      held_user = m_axis_tuser;
      held_last = m_axis_tlast;

      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        beats_received++;
        if (packet_beats < PACKET_DEPTH) begin
          packet_data[packet_beats] = m_axis_tdata;
          packet_user[packet_beats] = m_axis_tuser;
        end
        packet_beats++;
        if (m_axis_tlast === 1'b1) begin
          if (burst_started && !burst_ended && symbols_received == burst_packet) begin
            burst_ended = 1'b1;
            $display("FIGURE burst_to_ns %0.3f", $realtime);
            if (!(m_axis_tuser[2:0] inside {3'd0, 3'd4}))
              fail($sformatf("the burst window closes on symbol %0d, which carries no CRS", m_axis_tuser[2:0]));
          end
          take_packet();
          packet_beats = 0;
        end else if (packet_beats == PACKET_DEPTH) begin
          fail($sformatf("symbol %0d runs past %0d beats without tlast", symbols_received, PACKET_DEPTH));
        end
      end
    end

    if (m_axis_tvalid === 1'b1) quiet_cycles = 0;
    else if (quiet_cycles < QUIET_CYCLES) quiet_cycles++;

    // Demodulator ready
    if (ready_reseeds_seen != ready_reseeds) begin
      ready_reseeds_seen = ready_reseeds;
      ready_state = ready_seed == 0 ? 32'h2545_F491 : ready_seed;
    end
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);
    case (ready_mode)
      0: m_axis_tready <= 1'b0;
      1: m_axis_tready <= 1'b1;
      default: m_axis_tready <= ready_state[1:0] != 2'b00;
    endcase
  end

  // REG SIDE MONITOR
  bit   ack_last = 1'b0;
  bit   req_last = 1'b0;
  bit   reg_skip = 1'b1;
  bit   reg_x_reported = 1'b0;
  int   reg_resets_seen = 0;

  always @(posedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    if (reg_rst_n !== 1'b1) begin
      if (reg_cycle > 2) begin
        if (reg_ack !== 1'b0) fail("reg_ack is high while reg_rst_n is asserted");
        if (reg_rdata !== 32'd0) fail($sformatf("reg_rdata is %h while reg_rst_n is asserted", reg_rdata));
      end
      reg_skip = 1'b1;
    end else begin
      if ($isunknown({reg_ack, reg_rdata}) && !reg_x_reported) begin
        reg_x_reported = 1'b1;
        fail($sformatf("unknown register port output: reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
      end
      if (!reg_skip && reg_resets_seen == reg_resets) begin
        if (reg_ack === 1'b1 && !ack_last && !req_last) fail("reg_ack rose while reg_req was low");
        if (reg_ack === 1'b0 && ack_last && req_last) fail("reg_ack fell while reg_req was high");
      end
      reg_skip = 1'b0;
      reg_resets_seen = reg_resets;
    end
    ack_last = reg_ack === 1'b1;
    req_last = reg_req;
  end

  // EDGE TIMES
  realtime last_reg_rise = 0.0;
  realtime last_ack_rise = 0.0;
  int      ack_rises = 0;

  realtime last_clk_rise = 0.0;

  always @(posedge reg_clk) last_reg_rise = $realtime;

  always @(posedge clk) last_clk_rise = $realtime;

  always @(posedge reg_ack) begin
    ack_rises++;
    last_ack_rise = $realtime;
  end

  // REGISTER ACCESS
  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data, input bit aligned,
                            output logic [31:0] read_data, output access_status_t status);
    int waited;
    read_data = '0;
    if (aligned) @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    register_accesses++;
    if (write && address == ADDR_CTRL) run_state = RUN_UNKNOWN;

    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        status = ACCESS_RESET;
        return;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        reg_req = 1'b0;
        status = ACCESS_TIMEOUT;
        return;
      end
    end
    read_data = reg_rdata;
    if (write && address == ADDR_CTRL) run_state = data[0] ? RUN_ON : RUN_CLEAR;
    if (write && address == ADDR_NB_PRB15) probe_shadow = {25'd0, data[6:0]};

    // The request stays up across a core reset, so a bridge that repeats it shows.
    while (mid_hold) @(negedge reg_clk);
    reg_req = 1'b0;

    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        status = ACCESS_RESET;
        return;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        status = ACCESS_TIMEOUT;
        return;
      end
    end
    status = ACCESS_DONE;
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0]    ignored;
    access_status_t status;
    reg_access(1'b1, address, data, 1'b1, ignored, status);
    if (status != ACCESS_DONE)
      fail($sformatf("register write of %h to %03h did not complete (%s)", data, address, status.name()));
  endtask

  task automatic reg_read(input logic [9:0] address, input bit aligned, output logic [31:0] data, output bit done);
    access_status_t status;
    reg_access(1'b0, address, 32'd0, aligned, data, status);
    done = status == ACCESS_DONE;
    if (!done) fail($sformatf("register read of %03h did not complete (%s)", address, status.name()));
  endtask

  task automatic reg_check(input logic [9:0] address, input logic [31:0] want, input bit aligned);
    logic [31:0] data;
    bit          done;
    reg_read(address, aligned, data, done);
    if (done && data !== want) begin
      register_mismatches++;
      fail($sformatf("register %03h reads %h, expected %h", address, data, want));
    end
  endtask

  // A read that keeps reg_req up for the given reg_clk cycles after reg_ack
  // rises. reg_rdata must hold the read data at every edge while reg_ack is high.
  task automatic reg_check_held(input logic [9:0] address, input logic [31:0] want, input int hold);
    string what = $sformatf("read of %03h held %0d cycles", address, hold);
    int    waited = 0;
    bit    reported = 1'b0;
    @(negedge reg_clk);
    reg_we = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    register_accesses++;
    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      reg_req = 1'b0;
      fail($sformatf("%s: reg_ack did not rise", what));
      return;
    end
    if (reg_rdata !== want) begin
      register_mismatches++;
      fail($sformatf("%s: reads %h, expected %h", what, reg_rdata, want));
    end
    for (int half = 1; half <= 2 * hold; half++) begin
      @(reg_clk);
      if ((reg_ack !== 1'b1 || reg_rdata !== want) && !reported) begin
        reported = 1'b1;
        fail($sformatf("%s: reg_ack %b reg_rdata %h at edge %0d after the acknowledge, expected %h",
                       what, reg_ack, reg_rdata, half, want));
      end
    end
    drop_request(what);
  endtask

  // STREAM DRIVERS
  task automatic send_sample(input logic [23:0] data, input int gap);
    int waited = 0;
    samples_sent++;
    s_axis_tdata = data;
    s_axis_tvalid = 1'b1;
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > SAMPLE_TIMEOUT) begin
        fail($sformatf("sample %0d was not accepted within %0d cycles", samples_sent, SAMPLE_TIMEOUT));
        s_axis_tvalid = 1'b0;
        return;
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    repeat (gap - 1) @(negedge clk);
  endtask

  task automatic send_hop(input logic [31:0] data);
    int waited = 0;
    hops_sent++;
    hop_data = data;
    hop_valid = 1'b1;
    while (hop_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > HOP_TIMEOUT) begin
        fail($sformatf("hop %0d (%h) was not accepted within %0d cycles", hops_sent, data, HOP_TIMEOUT));
        hop_valid = 1'b0;
        return;
      end
    end
    @(negedge clk);
    hop_valid = 1'b0;
  endtask

  // Raised as a reset ends, so that hop_valid is high from the first clk edge
  // after the release. The command's own HOP event then waits for it.
  task automatic hold_hop(input logic [31:0] data);
    int      waited = 0;
    realtime raised = $realtime;
    held_state = HELD_WAITING;
    hops_sent++;
    hop_data = data;
    hop_valid = 1'b1;
    while (hop_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > HOP_TIMEOUT) begin
        fail($sformatf("the command %h held from the end of a reset was not accepted within %0d cycles", data, HOP_TIMEOUT));
        hop_valid = 1'b0;
        held_state = HELD_TAKEN;
        return;
      end
    end
    @(posedge clk);
    $display("SUMMARY hop command %h held from %0.3f ns, accepted at %0.3f ns", data, raised, $realtime);
    @(negedge clk);
    hop_valid = 1'b0;
    held_state = HELD_TAKEN;
  endtask

  task automatic take_held_hop();
    int waited = 0;
    while (held_state == HELD_WAITING && waited <= HOP_TIMEOUT + 2) begin
      @(negedge clk);
      waited++;
    end
    held_state = HELD_NONE;
  endtask

  // A register access and a hop command together. The port takes the
  // request at the second reg_clk edge that sees it, and the core performs a
  // write and holds read data at the fourth clk edge after that one. The
  // command's E0 is that edge plus offset.
  task automatic hop_at_access(input int offset, input logic [31:0] command, input bit write,
                               input logic [9:0] address, input logic [31:0] data);
    string          kind = write ? "write" : "read";
    string          what = $sformatf("%s of %03h with a hop command at edge %0d", kind, address, 4 + offset);
    logic [31:0]    answer;
    access_status_t status;
    int             waited = 0;
    realtime        planned;

    // the handshake is idle again well before the request
    repeat (REQUEST_LEAD) @(negedge reg_clk);
    fork
      reg_access(write, address, data, 1'b0, answer, status);
      begin
        repeat (2) @(posedge reg_clk);
        repeat (3 + offset) @(posedge clk);
        @(negedge clk);
        planned = $realtime + clk_period / 2.0;
        hops_sent++;
        hop_data = command;
        hop_valid = 1'b1;
        if (hop_ready !== 1'b1) begin
          fail($sformatf("%s: hop_ready is low before the planned E0 at %t", what, planned));
          while (hop_ready !== 1'b1 && waited < HOP_TIMEOUT) begin
            @(negedge clk);
            waited++;
          end
        end
        @(negedge clk);
        hop_valid = 1'b0;
      end
    join
    if (last_hop_accept < planned - 0.001 || last_hop_accept > planned + 0.001)
      fail($sformatf("%s: the command was accepted at %t, planned at %t", what, last_hop_accept, planned));
    if (status != ACCESS_DONE) fail($sformatf("%s: the access did not complete (%s)", what, status.name()));
    else if (!write && answer !== data) begin
      register_mismatches++;
      fail($sformatf("%s: reads %h, expected %h (E0 at %t)", what, answer, data, planned));
    end
  endtask

  function automatic bit same_edge(realtime first, realtime second);
    return first > second - 0.001 && first < second + 0.001;
  endfunction

  // A write of CTRL that clears run, performed at its edge W, with a hop
  // command raised for edge W + offset, then a write that sets run again at
  // its own edge W. hop_ready must be low at every edge from the first W + 1
  // on and rise at the second W. A command raised for the first W or before
  // is taken at its edge, unless the lead command, taken at W - 5, still
  // holds the engine until its E5 at W. Any other waits on the link and is
  // taken at the edge after the second W.
  task automatic hop_at_stop(input int offset, input bit lead, input logic [31:0] lead_command,
                             input logic [31:0] command, input logic [31:0] stop_value,
                             input logic [31:0] start_value);
    string          what = $sformatf("hop command at edge W%s%0d of a write that clears CTRL.run",
                                     offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
    bit             at_edge = !lead && offset <= 0;
    bit             start_known = 1'b0;
    bit             taken = 1'b0;
    realtime        stop_edge;
    realtime        start_edge = 0.0;
    realtime        planned;
    realtime        taken_at = 0.0;
    logic [31:0]    answer;
    access_status_t stop_status;
    access_status_t start_status = ACCESS_TIMEOUT;
    int             accepted;
    int             waited = 0;
    int             taken_edge;

    if (lead) what = {what, ", behind a command taken at W-5"};
    repeat (REQUEST_LEAD) @(negedge reg_clk);
    stop_edge = clk_rise_after(reg_rise_after($realtime, 2), 4);
    planned = stop_edge + offset * clk_period;
    fork
      begin
        reg_access(1'b1, ADDR_CTRL, stop_value, 1'b0, answer, stop_status);
        @(negedge reg_clk);
        start_edge = clk_rise_after(reg_rise_after($realtime, 2), 4);
        start_known = 1'b1;
        reg_access(1'b1, ADDR_CTRL, start_value, 1'b0, answer, start_status);
      end
      begin
        if (lead) begin
          #(stop_edge - 5.75 * clk_period - $realtime);
          @(negedge clk);
          hops_sent++;
          hop_data = lead_command;
          hop_valid = 1'b1;
          if (hop_ready !== 1'b1) fail($sformatf("%s: hop_ready is low before the lead command", what));
          @(negedge clk);
          hop_valid = 1'b0;
          if (!same_edge(last_hop_accept, stop_edge - 5 * clk_period))
            fail($sformatf("%s: the lead command was taken at %t, planned at %t", what, last_hop_accept,
                           stop_edge - 5 * clk_period));
        end
        #(planned - 0.75 * clk_period - $realtime);
        @(negedge clk);
        accepted = hops_accepted;
        hops_sent++;
        hop_data = command;
        hop_valid = 1'b1;
        do begin
          @(negedge clk);
          waited++;
        end while (!at_edge && hops_accepted == accepted && waited < HOP_TIMEOUT);
        hop_valid = 1'b0;
        taken = hops_accepted != accepted;
        taken_at = last_hop_accept;
      end
      begin
        wait (start_known);
        #(start_edge - clk_period / 4.0 - $realtime);
        if (hop_ready !== 1'b0)
          fail($sformatf("%s: hop_ready is high before the edge at %t at which the write that sets CTRL.run is performed",
                         what, start_edge));
        #(clk_period / 2.0);
        if (hop_ready !== 1'b1)
          fail($sformatf("%s: hop_ready did not rise at the edge at %t at which the write that sets CTRL.run is performed",
                         what, start_edge));
      end
    join

    if (stop_status != ACCESS_DONE || start_status != ACCESS_DONE)
      fail($sformatf("%s: a write of CTRL did not complete (%s, %s)", what, stop_status.name(), start_status.name()));
    if (at_edge && !(taken && same_edge(taken_at, planned)))
      fail($sformatf("%s: the command raised for %t was %s", what, planned,
                     taken ? $sformatf("taken at %t", taken_at) : "not taken"));
    if (!at_edge && !taken)
      fail($sformatf("%s: the command was not taken after CTRL.run was set again at %t", what, start_edge));
    else if (!at_edge && taken_at < start_edge)
      fail($sformatf("%s: the command was taken at %t, while CTRL.run was clear (cleared at %t, set again at %t)",
                     what, taken_at, stop_edge, start_edge));
    else if (!at_edge && !same_edge(taken_at, start_edge + clk_period))
      fail($sformatf("%s: the command was taken at %t, expected at the edge after %t at which CTRL.run was set again",
                     what, taken_at, start_edge));
    taken_edge = int'((taken_at - stop_edge) / clk_period);
    if (taken)
      $display("SUMMARY %s: taken at W%s%0d, CTRL.run set again at W+%0d", what, taken_edge < 0 ? "-" : "+",
               taken_edge < 0 ? -taken_edge : taken_edge, int'((start_edge - stop_edge) / clk_period));
  endtask

  // A register write performed offset clk edges after the edge that accepts
  // the sample word (before it for a negative offset). The request is moved
  // by whole reg_clk cycles until the sample can come no earlier than it
  // would have come in turn.
  task automatic write_at_sample(input int offset, input logic [9:0] address, input logic [31:0] data,
                                 input logic [23:0] word, input int gap);
    string          what = $sformatf("write of %h to %03h performed at edge A%s%0d of a sample accepted at edge A", data,
                                     address, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
    realtime        request;
    realtime        accept;
    logic [31:0]    answer;
    access_status_t status;

    @(negedge reg_clk);
    request = $realtime;
    accept = clk_rise_after(reg_rise_after(request, 2), 4) - offset * clk_period;
    while (accept < $realtime + clk_period) begin
      request = request + reg_period;
      accept = clk_rise_after(reg_rise_after(request, 2), 4) - offset * clk_period;
    end
    fork
      begin
        #(request - $realtime);
        reg_access(1'b1, address, data, 1'b0, answer, status);
      end
      begin
        #(accept - 0.75 * clk_period - $realtime);
        @(negedge clk);
        send_sample(word, gap);
      end
    join
    if (status != ACCESS_DONE) fail($sformatf("%s: the write did not complete (%s)", what, status.name()));
    if (!same_edge(last_sample_accept, accept))
      fail($sformatf("%s: the sample was accepted at %t, planned at %t", what, last_sample_accept, accept));
    $display("SUMMARY %s (%0.3f ns)", what, accept);
  endtask

  // A read that the order left free lets give either of two values.
  task automatic read_either(input logic [9:0] address, input logic [31:0] first, input logic [31:0] second);
    logic [31:0] data;
    bit          done;
    reg_read(address, 1'b1, data, done);
    if (done && data !== first && data !== second) begin
      register_mismatches++;
      fail($sformatf("register %03h reads %h, expected %h or %h", address, data, first, second));
    end else if (done) begin
      $display("SUMMARY register %03h reads %h, one of %h and %h", address, data, first, second);
    end
  endtask

  // A hop command with the core reset falling between its E1 and E2.
  task automatic hop_at_reset(input logic [31:0] command, input int cycles, input logic [31:0] flags);
    realtime accepted;
    send_hop(command);
    accepted = last_hop_accept;
    fork
      core_reset(cycles, flags);
      begin
        @(negedge rst_n);
        if ($realtime < accepted + clk_period || $realtime > accepted + 2 * clk_period)
          fail($sformatf("the core reset fell at %t, outside E1 and E2 of the hop taken at %t", $realtime, accepted));
      end
    join
  endtask

  // RESETS
  task automatic probe_write();
    logic [31:0]    ignored;
    access_status_t status;
    mid_hold = 1'b1;
    reg_access(1'b1, ADDR_NB_PRB15, PROBE_VALUE, 1'b1, ignored, status);
    if (status != ACCESS_DONE)
      fail($sformatf("the register write cut by a core reset did not complete (%s)", status.name()));
    mid_done = 1'b1;
  endtask

  task automatic wait_mid_done();
    int waited = 0;
    while (!mid_done && waited < 4 * REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (!mid_done) fail("the register write cut by a reset never ended");
  endtask

  // First cycle after a core reset: a sample, a hop and a read of ID together.
  task automatic first_cycle_core(input bit mid);
    int accepted;
    int waited = 0;
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 4 * READY_CYCLES) begin
        fail("s_axis_tready did not rise after the core reset");
        return;
      end
    end
    accepted = samples_accepted;
    samples_sent++;
    s_axis_tdata = 24'h5A3_1C7;
    s_axis_tvalid = 1'b1;
    hop_data = 32'h0000_0000;
    hop_valid = 1'b1;
    fork
      begin
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        if (samples_accepted != accepted + 1) fail("the sample in the first cycle after the core reset was not accepted");
      end
      begin
        repeat (8) begin
          if (hop_ready !== 1'b0) fail("hop_ready is high in the first cycles after the core reset, with CTRL.run clear");
          @(negedge clk);
        end
        hop_valid = 1'b0;
      end
      begin
        if (mid) wait_mid_done();
        reg_check(ADDR_ID, ID_VALUE, mid);
      end
    join
  endtask

  task automatic core_reset(input int cycles, input logic [31:0] flags);
    int waited = 0;
    bit cut = flags[2];
    bit mid = flags[0] | cut;
    int delay = int'(flags[15:8]);
    mid_done = 1'b0;
    if (cut) begin
      // The port takes the request on the second reg_clk edge after it rises,
      // so the reset lands the given number of clk cycles into the access.
      repeat (8) @(negedge reg_clk);
      fork
        probe_write();
      join_none
      wait (reg_req === 1'b1);
      repeat (2) @(posedge reg_clk);
      repeat (delay) @(posedge clk);
    end else if (mid) begin
      fork
        probe_write();
      join_none
      while (reg_ack !== 1'b1 && waited < 4 * REG_TIMEOUT * 3) begin
        @(negedge clk);
        waited++;
      end
      if (reg_ack !== 1'b1) fail("the register write before the core reset was not acknowledged");
    end

    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    core_resets++;
    run_state = RUN_CLEAR;
    repeat (cycles < 1 ? 1 : cycles) @(posedge clk);
    #(clk_period * 0.29);
    rst_n = 1'b1;
    mid_hold = 1'b0;
    if (flags[4]) begin
      fork
        hold_hop(held_command);
      join_none
    end

    if (flags[1]) first_cycle_core(mid);
    if (mid) begin
      wait_mid_done();
      probe_shadow = '0;
      reg_check(ADDR_NB_PRB15, 32'd0, 1'b1);
    end
  endtask

  task automatic reg_reset(input int cycles, input logic [31:0] flags);
    logic [31:0] data;
    bit          done;
    bit          mid = flags[0];
    if (mid) begin
      @(negedge reg_clk);
      reg_we = 1'b1;
      reg_addr = ADDR_NB_PRB15;
      reg_wdata = PROBE_VALUE;
      reg_req = 1'b1;
      register_accesses++;
      @(posedge reg_clk);
    end
    @(posedge reg_clk);
    #(reg_period * 0.3);
    reg_rst_n = 1'b0;
    reg_resets++;

    // The requester is reset with its port, and then changes the payload.
    if (mid) begin
      reg_req = 1'b0;
      #1;
      reg_wdata = STRAY_VALUE;
    end
    repeat (cycles < 1 ? 1 : cycles) @(posedge reg_clk);
    #(reg_period * 0.35);
    reg_rst_n = 1'b1;
    if (flags[4]) begin
      fork
        hold_hop(held_command);
      join_none
    end

    if (flags[1]) reg_check(ADDR_ID, ID_VALUE, 1'b1);
    if (mid) begin
      reg_read(ADDR_NB_PRB15, 1'b1, data, done);
      if (done && data !== probe_shadow && data !== PROBE_VALUE) begin
        register_mismatches++;
        fail($sformatf("NB_PRB15 reads %h after the write cut by a register port reset, expected %h or %h",
                       data, probe_shadow, PROBE_VALUE));
      end
      if (done) probe_shadow = data;
    end
  endtask

  // RESET SWEEPS
  // Both clocks run free at fixed periods, so the bench finds their edges
  // from the last one seen. No clk edge falls on a reg_clk edge at these
  // periods.
  function automatic realtime clk_rise_after(realtime at, int count);
    return last_clk_rise + ($floor((at - last_clk_rise) / clk_period) + count) * clk_period;
  endfunction

  function automatic realtime reg_rise_after(realtime at, int count);
    return last_reg_rise + ($floor((at - last_reg_rise) / reg_period) + count) * reg_period;
  endfunction

  function automatic real reg_edge_distance(realtime at);
    real cycles = (at - last_reg_rise) / reg_period;
    real late = (cycles - $floor(cycles)) * reg_period;
    return late < reg_period - late ? late : reg_period - late;
  endfunction

  // A swept reset falls mid-cycle, or a quarter cycle off when a reg_clk edge
  // lies within EDGE_MARGIN of that point, so that every offset is decided.
  function automatic real reset_phase(realtime edge_time);
    real phases [3] = '{0.5, 0.25, 0.75};
    foreach (phases[index])
      if (reg_edge_distance(edge_time + phases[index] * clk_period) >= EDGE_MARGIN) return phases[index];
    return 0.5;
  endfunction

  // Clk edges from the request to the rise of reg_ack in an undisturbed access.
  task automatic timed_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                              input logic [31:0] want, output int capture);
    int waited = 0;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    register_accesses++;
    capture = 0;
    while (reg_ack !== 1'b1 && capture < 8 * REG_TIMEOUT) begin
      @(posedge clk);
      capture++;
    end
    if (reg_ack !== 1'b1) fail($sformatf("the timed access to %03h was not acknowledged", address));
    else if (!write && reg_rdata !== want)
      fail($sformatf("the timed access to %03h gave reg_rdata %h, expected %h", address, reg_rdata, want));
    @(negedge reg_clk);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stayed high after the timed access to %03h", address));
  endtask

  task automatic drop_request(input string what);
    int waited = 0;
    @(negedge reg_clk);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) fail($sformatf("%s: reg_ack did not fall after reg_req fell", what));
  endtask

  // One access, with rst_n falling in the given clk cycle after the request
  // (before it for an offset below 1), or after the reg_clk edge that takes
  // it when from_take is set, and, in a sweep with both resets,
  // reg_rst_n falling PORT_SHIFT before or after rst_n. The expected outcome
  // follows the specification's edge counts. The port takes the request at
  // the second reg_clk edge that sees it. The core answers at the fifth clk
  // edge after that one, or the tenth for a state word, where the memories
  // write at the sixth. A read the core had answered returns its data, and
  // any other access taken by the second reg_clk edge after rst_n fell
  // completes with zero, reg_ack rising at the third reg_clk edge after the
  // fall. Such an access is performed after the reset only if the port took
  // it after the third clk edge after rst_n rose. A request taken later is a
  // new access after the reset. With the port reset too, the requester drops
  // its request and nothing is performed after the resets.
  task automatic cut_access(input int kind, input int offset, input int cycles, input int port_mode,
                            input bit port_first, input bit from_take, output bit skipped, output bit answered,
                            output bit bad);
    bit          write = kind == ACCESS_AGC_WRITE || kind == ACCESS_STATE_WRITE;
    bit          state = kind == ACCESS_STATE_READ || kind == ACCESS_STATE_WRITE;
    logic [9:0]  address = state ? ADDR_STATE_SWEEP : ADDR_AGC;
    logic [31:0] value = state ? STATE_NEW : SWEEP_AGC;
    string       what;
    realtime     start;
    realtime     request;
    realtime     take;
    realtime     fall;
    realtime     rise;
    realtime     port_fall = 0.0;
    realtime     port_rise = 0.0;
    realtime     answer_edge;
    realtime     ack_time = 0.0;
    bit          new_access;
    bit          performed;
    bit          after_reset;
    bit          acknowledged = 1'b0;
    bit          reported = 1'b0;
    int          rises;
    int          errors_before;
    int          waited;
    logic [31:0] answer = '0;
    logic [31:0] want;
    logic [31:0] want_back;
    logic [31:0] data;
    bit          read_done;

    what = $sformatf("%s at offset %0d%s of %s", sweep_name(cycles, port_mode, port_first), offset,
                     offset_base(from_take), access_name(kind));
    skipped = 1'b0;
    answered = 1'b0;
    bad = 1'b0;
    if (kind == ACCESS_AGC_READ) reg_write(ADDR_AGC, SWEEP_AGC);

    // times of the point
    @(negedge reg_clk);
    start = $realtime;
    request = start + REQUEST_LEAD * reg_period;
    fall = clk_rise_after(from_take ? reg_rise_after(request, 2) : request, offset);
    fall = fall + reset_phase(fall) * clk_period;
    rise = cycles == 0 ? fall + SHORT_RESET : clk_rise_after(fall, cycles) + 0.29 * clk_period;
    if (port_mode != 0) begin
      port_fall = port_mode == 1 ? fall - PORT_SHIFT : fall + PORT_SHIFT;
      port_rise = port_first ? rise - PORT_SHIFT : rise + PORT_SHIFT;
      if (port_fall <= request || port_rise <= port_fall) begin
        skipped = 1'b1;
        return;
      end
    end
    errors_before = errors;
    rises = ack_rises;

    fork
      begin
        #(request - $realtime);
        reg_we = write;
        reg_addr = address;
        reg_wdata = value;
        reg_req = 1'b1;
        register_accesses++;
      end
      begin
        #(fall - $realtime);
        rst_n = 1'b0;
        core_resets++;
        run_state = RUN_CLEAR;
        #(rise - fall);
        rst_n = 1'b1;
      end
      if (port_mode != 0) begin
        #(port_fall - $realtime);
        reg_rst_n = 1'b0;
        reg_resets++;
        reg_req = 1'b0;
        #(port_rise - port_fall);
        reg_rst_n = 1'b1;
      end
      begin
        #(request - $realtime);
        waited = 0;
        while (waited < 2 * SWEEP_HOLD) begin
          @(reg_clk);
          if (reg_req && reg_ack === 1'b1) begin
            if (!acknowledged) begin
              acknowledged = 1'b1;
              answer = reg_rdata;
              ack_time = last_ack_rise;
            end else if (reg_rdata !== answer && !reported) begin
              reported = 1'b1;
              fail($sformatf("%s: reg_rdata %h while the request is held, first answered %h", what, reg_rdata, answer));
            end
          end
          if (rst_n === 1'b1 && reg_rst_n === 1'b1 && $realtime > rise && $realtime > port_rise) begin
            if (acknowledged || !reg_req) waited++;
            else if ($realtime > rise + REG_TIMEOUT * reg_period) begin
              fail($sformatf("%s: reg_ack did not rise", what));
              break;
            end
          end
        end
        if (reg_req) drop_request(what);
      end
    join

    // expected outcome
    take = reg_rise_after(request, 2);
    answer_edge = clk_rise_after(take, kind == ACCESS_STATE_READ ? 10 : 5);
    new_access = take > reg_rise_after(fall, 2);
    answered = !new_access && fall > answer_edge;
    if (port_mode == 0) begin
      after_reset = new_access || (take > fall && take > clk_rise_after(rise, 3));
      performed = after_reset || (take < fall && fall > clk_rise_after(take, state ? 6 : 4));
    end else begin
      after_reset = 1'b0;
      performed = take < fall && fall > clk_rise_after(take, state ? 6 : 4) && port_fall > clk_rise_after(take, 1);
    end
    if (new_access) want = write ? 32'd0 : state ? STATE_OLD : AGC_RESET;
    else want = answered && !write ? (state ? STATE_OLD : SWEEP_AGC) : 32'd0;

    if (acknowledged && (port_mode == 0 || ack_time < port_fall)) begin
      if (answer !== want)
        fail($sformatf("%s: reg_rdata %h, expected %h (rst_n fell at %t, the port took the request at %t, the core answers at %t)",
                       what, answer, want, fall, take, answer_edge));
      if (!new_access && !answered && (ack_time < reg_rise_after(fall, 3) - 0.001 || ack_time > reg_rise_after(fall, 3) + 0.001))
        fail($sformatf("%s: reg_ack rose at %t, expected at the third reg_clk edge after rst_n fell (%t)",
                       what, ack_time, reg_rise_after(fall, 3)));
    end
    if (port_mode == 0 ? ack_rises - rises != 1 : ack_rises - rises > 1 || (ack_rises != rises && ack_time > port_fall))
      fail($sformatf("%s: reg_ack rose %0d times", what, ack_rises - rises));

    // a write performed again after the reset shows
    if (state) want_back = write && performed ? STATE_NEW : STATE_OLD;
    else want_back = write && after_reset ? SWEEP_AGC : AGC_RESET;
    reg_read(address, 1'b1, data, read_done);
    if (read_done && data !== want_back)
      fail($sformatf("%s: %03h reads %h after the reset, expected %h", what, address, data, want_back));
    if (state && read_done && data !== STATE_OLD) reg_write(ADDR_STATE_SWEEP, STATE_OLD);
    bad = errors != errors_before;
  endtask

  function automatic string sweep_name(input int cycles, input int port_mode, input bit port_first);
    string name = cycles == 0 ? $sformatf("core reset of %0.0f ns", SHORT_RESET)
                              : $sformatf("core reset of %0d cycles", cycles);
    if (port_mode == 1) name = {name, $sformatf(" with the port reset %0.0f ns before", PORT_SHIFT)};
    if (port_mode == 2) name = {name, $sformatf(" with the port reset %0.0f ns after", PORT_SHIFT)};
    if (port_mode != 0 && port_first) name = {name, ", port released first"};
    if (port_mode != 0 && !port_first) name = {name, ", core released first"};
    return name;
  endfunction

  function automatic string offset_base(input bit from_take);
    if (from_take) return " from the take";
    return "";
  endfunction

  function automatic string access_name(input int kind);
    case (kind)
      ACCESS_AGC_READ: return "a read of AGC";
      ACCESS_AGC_WRITE: return "a write of AGC";
      ACCESS_STATE_READ: return "a read of a state word";
      default: return "a write of a state word";
    endcase
  endfunction

  // Bits 3:0 of kinds select the accesses, port_mode 1 or 2 adds the port
  // reset before or after rst_n, and from_take counts the offsets from the
  // reg_clk edge that takes the request.
  task automatic sweep_core_reset(input int cycles, input int tail, input logic [3:0] kinds, input int port_mode,
                                  input bit port_first, input bit from_take);
    int    capture;
    int    first_answered;
    int    points;
    bit    skipped;
    bit    answered;
    bit    bad;
    string failing;

    reg_write(ADDR_STATE_SWEEP, STATE_OLD);
    for (int kind = 0; kind < 4; kind++) begin
      if (!kinds[kind]) continue;
      if (kind == ACCESS_AGC_READ || kind == ACCESS_AGC_WRITE) begin
        reg_write(ADDR_AGC, SWEEP_AGC);
        timed_access(1'b0, ADDR_AGC, 32'd0, SWEEP_AGC, capture);
      end else begin
        timed_access(1'b0, ADDR_STATE_SWEEP, 32'd0, STATE_OLD, capture);
      end
      first_answered = 0;
      points = 0;
      failing = "";
      for (int offset = FIRST_OFFSET; offset <= capture + tail; offset++) begin
        cut_access(kind, offset, cycles, port_mode, port_first, from_take, skipped, answered, bad);
        if (skipped) continue;
        points++;
        if (answered && first_answered == 0) first_answered = offset;
        if (bad) failing = {failing, $sformatf(" %0d", offset)};
      end
      if (failing == "") failing = " none";
      $display("SUMMARY %s across %s: %0d offsets to %0d%s, answered from offset %0d, failing offsets:%s",
               sweep_name(cycles, port_mode, port_first), access_name(kind), points, capture + tail,
               offset_base(from_take), first_answered, failing);
    end
  endtask

  // One write to NB_PRB15, with reg_rst_n falling in the given clk cycle after
  // the request. The requester is reset with the port and then moves the
  // payload to NB_PRB14. A write has reached the core once the first clk edge
  // after the port took it has passed, and is then performed once as first
  // given. The port takes the next request only when the handshake is idle,
  // so the read and write that follow the reset see their own values.
  // With cycles 0 the reset is a pulse between two reg_clk edges and the read
  // is raised as it ends.
  task automatic cut_by_port_reset(input int offset, input int cycles, input logic [31:0] value,
                                   inout logic [31:0] previous, output bit bad);
    string       kind = cycles == 0 ? "reset pulse" : "reset";
    string       what = $sformatf("register port %s at offset %0d of a write", kind, offset);
    realtime     take = 0.0;
    realtime     reached = 0.0;
    realtime     fall = 0.0;
    logic [31:0] after;
    logic [31:0] data;
    bit          read_done;
    int          errors_before;

    repeat (2) @(negedge reg_clk);
    errors_before = errors;
    reg_we = 1'b1;
    reg_addr = ADDR_NB_PRB15;
    reg_wdata = value;
    reg_req = 1'b1;
    register_accesses++;

    fork
      begin
        repeat (2) @(posedge reg_clk);
        take = $realtime;
        do @(posedge clk); while ($realtime <= take);
        reached = $realtime;
      end
    join_none
    repeat (offset) @(posedge clk);
    #(clk_period * reset_phase($realtime));
    reg_rst_n = 1'b0;
    fall = $realtime;
    reg_resets++;
    reg_req = 1'b0;
    if (cycles == 0) begin
      #(EDGE_MARGIN / 2.0);
      reg_rst_n = 1'b1;
    end else begin
      #1;
      reg_addr = ADDR_NB_PRB14;
      reg_wdata = STRAY_VALUE;
      repeat (cycles) @(posedge reg_clk);
      #(reg_period * 0.35);
      reg_rst_n = 1'b1;
    end

    // reached is still zero when the reset came before the write reached the core
    after = reached != 0.0 && fall > reached ? value : previous;
    reg_read(ADDR_NB_PRB15, cycles != 0, data, read_done);
    if (read_done && data !== after)
      fail($sformatf("%s: NB_PRB15 reads %h, expected %h (reg_rst_n fell at %t, the port took the request at %t, the next clk edge is at %t)",
                     what, data, after, fall, take, reached));
    previous = {25'd0, ~after[6:0]};
    reg_write(ADDR_NB_PRB15, previous);
    reg_check(ADDR_NB_PRB15, previous, 1'b1);
    reg_check(ADDR_NB_PRB14, 32'd0, 1'b1);
    bad = errors != errors_before;
  endtask

  task automatic sweep_port_reset(input int cycles, input int tail);
    int          capture;
    bit          bad;
    string       failing = "";
    logic [31:0] previous = probe_shadow;
    logic [31:0] value;
    string       kind = cycles == 0 ? "reset pulse" : "reset";

    timed_access(1'b1, ADDR_NB_PRB15, previous, 32'd0, capture);
    for (int offset = 1; offset <= capture + tail; offset++) begin
      value = {25'd0, 7'(offset * 37 + 5)};
      while (value == previous || value == STRAY_VALUE) value[6:0] = value[6:0] + 7'd1;
      cut_by_port_reset(offset, cycles, value, previous, bad);
      if (bad) failing = {failing, $sformatf(" %0d", offset)};
    end
    $display("SUMMARY register port %s across a write: offsets 1 to %0d, failing offsets:%s",
             kind, capture + tail, failing == "" ? " none" : failing);
  endtask

  // END OF STIMULUS
  task automatic wait_drained(input int limit, input string what);
    int waited = 0;
    while (!drained() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (required_beats() != 0 || packet_beats != 0)
      fail($sformatf("%s: %0d expected beats had not arrived after %0d cycles (next expect entry %0d)",
                     what, required_beats(), waited, exp_ptr));
  endtask

  task automatic finish_stimulus();
    wait_drained(END_CYCLES, "END");
    repeat (TAIL_CYCLES) @(negedge clk);
    while (symbol_droppable(exp_ptr)) begin
      symbols_dropped++;
      exp_ptr = symbol_end(exp_ptr);
    end
    if (!is_marker(exp_ptr))
      fail($sformatf("expect entries from %0d on never arrived", exp_ptr));
    else if (exp_ptr < EVENT_DEPTH && expected[exp_ptr][FLAG_EPOCH] === 1'b1)
      fail($sformatf("the expected list has an EPOCH line at %0d that no EPOCH event reached", exp_ptr));
    if (packet_beats != 0)
      fail($sformatf("a symbol of %0d beats is incomplete at the end", packet_beats));
    if (burst_armed && !burst_ended)
      fail($sformatf("the burst window did not close: %s", burst_started ? "its last symbol never arrived" : "no hop was accepted"));
    finish_run();
  endtask

  // LOADING
  function automatic bit readable(string path);
    int handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic longint event_budget();
    longint total = 0;
    logic [7:0]  op;
    logic [31:0] first;
    logic [31:0] second;
    for (int index = 0; index < EVENT_DEPTH; index++) begin
      op = events[index][71:64];
      first = events[index][63:32];
      second = events[index][31:0];
      if (op == OP_END) return total;
      case (op)
        OP_IDLE: total += first;
        OP_SAMPLE: total += second + 2;
        OP_HOP, OP_HOP_AT_RESET: total += 16;
        OP_HOP_AT_STOP: total += 400;
        OP_WRITE_AT_SAMPLE, OP_READ_EITHER: total += 150;
        OP_REG_WRITE, OP_REG_READ, OP_FFT_FIGURE: total += 150;
        OP_CORE_RESET: total += second[3] ? 20000 + 400 * first : first + 1500;
        OP_REG_RESET: total += second[2] ? 30000 : 3 * first + 1500;
        OP_DRAIN: total += first;
        default: total += 1;
      endcase
    end
    return total;
  endfunction

  // TEST MODE
  // Scan test holds test_mode high, so each reset pin acts on its domain
  // directly and a domain leaves reset on the first edge of its clock.
  task automatic check_core_reset(input string when);
    if (s_axis_tready !== 1'b0 || hop_ready !== 1'b0 || m_axis_tvalid !== 1'b0)
      fail($sformatf("%s: s_axis_tready %b hop_ready %b m_axis_tvalid %b, all must be low",
                     when, s_axis_tready, hop_ready, m_axis_tvalid));
  endtask

  task automatic check_port_reset(input string when);
    if (reg_ack !== 1'b0 || reg_rdata !== 32'd0)
      fail($sformatf("%s: reg_ack %b reg_rdata %h, both must be low", when, reg_ack, reg_rdata));
  endtask

  task automatic release_core();
    #(clk_period * 0.29);
    rst_n = 1'b1;
    @(posedge clk);
    #(clk_period * 0.2);
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready is not high after the first clk edge that follows the release of rst_n");
  endtask

  // In scan test the port samples rst_n itself, so a core reset of two
  // reg_clk periods must end every access with one rise of reg_ack. The edge
  // counts of functional use do not apply, so the data may be the answer or
  // zero.
  task automatic test_mode_cut_reads();
    int          capture;
    int          rises;
    int          waited;
    bit          released;
    bit          reported;
    bit          acknowledged;
    logic [31:0] answer;
    logic [31:0] data;
    bit          done;
    string       what;

    reg_write(ADDR_AGC, SWEEP_AGC);
    timed_access(1'b0, ADDR_AGC, 32'd0, SWEEP_AGC, capture);
    for (int offset = 1; offset <= capture + 4; offset++) begin
      what = $sformatf("test mode core reset at offset %0d of a read of AGC", offset);
      reg_write(ADDR_AGC, SWEEP_AGC);
      repeat (2) @(negedge reg_clk);
      reg_we = 1'b0;
      reg_addr = ADDR_AGC;
      reg_req = 1'b1;
      register_accesses++;
      rises = ack_rises;
      released = 1'b0;
      reported = 1'b0;
      acknowledged = 1'b0;
      answer = '0;
      fork
        begin
          repeat (offset) @(posedge clk);
          #(clk_period * reset_phase($realtime));
          rst_n = 1'b0;
          core_resets++;
          run_state = RUN_CLEAR;
          #(2 * reg_period + 1.0);
          rst_n = 1'b1;
          repeat (SWEEP_HOLD) @(negedge reg_clk);
          released = 1'b1;
        end
        begin
          waited = 0;
          while ((!released || !acknowledged) && waited < 2 * REG_TIMEOUT) begin
            @(reg_clk);
            waited++;
            if (reg_ack === 1'b1 && !acknowledged) begin
              acknowledged = 1'b1;
              answer = reg_rdata;
            end else if (acknowledged && (reg_ack !== 1'b1 || reg_rdata !== answer) && !reported) begin
              reported = 1'b1;
              fail($sformatf("%s: reg_ack %b reg_rdata %h while the request is held, first answered %h",
                             what, reg_ack, reg_rdata, answer));
            end
          end
        end
      join
      if (!acknowledged) fail($sformatf("%s: reg_ack did not rise", what));
      else if (answer !== SWEEP_AGC && answer !== 32'd0)
        fail($sformatf("%s: reg_rdata %h, expected %h or zero", what, answer, SWEEP_AGC));
      drop_request(what);
      if (ack_rises - rises != 1) fail($sformatf("%s: reg_ack rose %0d times", what, ack_rises - rises));
      reg_read(ADDR_AGC, 1'b1, data, done);
      if (done && data !== AGC_RESET)
        fail($sformatf("%s: AGC reads %h after the reset, expected %h", what, data, AGC_RESET));
    end
  endtask

  task automatic test_mode_run();
    int waited;

    // Power-on, both pins low from 1 ns and no clock edge yet
    #2;
    check_core_reset("rst_n low in test mode, before the first clk edge");
    check_port_reset("reg_rst_n low in test mode, before the first reg_clk edge");

    // Core release while the port stays in reset
    repeat (12) @(posedge clk);
    check_core_reset("rst_n low for 12 clk cycles");
    release_core();
    repeat (4) @(posedge clk);
    check_port_reset("reg_rst_n low after the core left reset");

    // Port release and accesses
    @(posedge reg_clk);
    #(reg_period * 0.35);
    reg_rst_n = 1'b1;
    reg_check(ADDR_ID, ID_VALUE, 1'b1);
    reg_write(ADDR_NB_PRB15, PROBE_VALUE);
    reg_check(ADDR_NB_PRB15, PROBE_VALUE, 1'b1);
    reg_write(ADDR_CTRL, 32'd1);
    waited = 0;
    while (hop_ready !== 1'b1 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (hop_ready !== 1'b1) fail("hop_ready did not rise with CTRL.run set in test mode");

    // Core reset, asserted between clk edges
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    core_resets++;
    run_state = RUN_CLEAR;
    #1;
    check_core_reset("1 ns after rst_n fell in test mode");
    repeat (5) @(posedge clk);
    release_core();
    reg_check(ADDR_CTRL, 32'd0, 1'b1);
    reg_check(ADDR_NB_PRB15, 32'd0, 1'b1);

    // Port reset while reg_ack is high
    @(negedge reg_clk);
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    reg_req = 1'b1;
    register_accesses++;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE)
      fail($sformatf("the read of ID before the port reset gave reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
    @(posedge reg_clk);
    #(reg_period * 0.3);
    reg_rst_n = 1'b0;
    reg_resets++;
    reg_req = 1'b0;
    #1;
    check_port_reset("1 ns after reg_rst_n fell in test mode");
    repeat (3) @(posedge reg_clk);
    check_port_reset("reg_rst_n low for 3 reg_clk cycles");
    if (s_axis_tready !== 1'b1) fail("s_axis_tready fell during a register port reset");

    // Port leaves reset, core undisturbed
    #(reg_period * 0.35);
    reg_rst_n = 1'b1;
    reg_check(ADDR_ID, ID_VALUE, 1'b1);
    reg_write(ADDR_NB_PRB15, PROBE_VALUE);
    reg_check(ADDR_NB_PRB15, PROBE_VALUE, 1'b1);

    // Reads cut by core resets of two reg_clk periods
    test_mode_cut_reads();

    // command_error kept by a port reset and cleared by a core reset
    for (int word = 0; word < 2; word++) begin
      reg_write(ADDR_STATE0_ENTRY0 + 10'(word), 32'd0);
      reg_write(ADDR_STATE1_ENTRY0 + 10'(word), 32'd0);
    end
    reg_write(ADDR_CTRL, 32'd1);
    send_hop(MALFORMED_COMMAND);
    reg_check(ADDR_STATUS, STATUS_MALFORMED, 1'b1);
    @(posedge reg_clk);
    #(reg_period * 0.3);
    reg_rst_n = 1'b0;
    reg_resets++;
    repeat (3) @(posedge reg_clk);
    #(reg_period * 0.35);
    reg_rst_n = 1'b1;
    reg_check(ADDR_STATUS, STATUS_MALFORMED, 1'b1);
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    core_resets++;
    run_state = RUN_CLEAR;
    repeat (5) @(posedge clk);
    release_core();
    reg_check(ADDR_STATUS, 32'd0, 1'b1);
    repeat (4) @(negedge clk);
  endtask

  // PAIRED EVENTS
  function automatic logic [31:0] next_hop(int index);
    for (int later = index + 1; later < EVENT_DEPTH; later++) begin
      if (events[later][71:64] == OP_HOP) return events[later][63:32];
      if (events[later][71:64] == OP_END) break;
    end
    fail($sformatf("event %0d holds the next hop command, but none follows", index));
    return '0;
  endfunction

  // The two events after index, a hop and a register access in the model's order.
  task automatic paired_events(input int index);
    logic [71:0] hop_event;
    logic [71:0] access_event;
    int          offset = int'(events[index][63:32]);
    if (index + 2 >= EVENT_DEPTH) begin
      fail($sformatf("event %0d pairs events beyond the list", index));
      return;
    end
    if (events[index + 1][71:64] == OP_HOP) begin
      hop_event = events[index + 1];
      access_event = events[index + 2];
    end else begin
      hop_event = events[index + 2];
      access_event = events[index + 1];
    end
    if (hop_event[71:64] != OP_HOP || !(access_event[71:64] inside {OP_REG_WRITE, OP_REG_READ})
        || access_event[55:48] != 0) begin
      fail($sformatf("event %0d must be followed by a hop and a register access", index));
      return;
    end
    hop_at_access(offset, hop_event[63:32], access_event[71:64] == OP_REG_WRITE, access_event[41:32],
                  access_event[31:0]);
  endtask

  // The events after index in the model's order: a write of CTRL that clears
  // run, one that sets it again, and the hop command, behind a lead command
  // when arg2 is set. Returns the count of events taken.
  function automatic int stop_event_count(int index);
    return events[index][0] ? 4 : 3;
  endfunction

  task automatic stop_events(input int index);
    int          count = stop_event_count(index);
    logic [31:0] hops [2];
    logic [31:0] writes [2];
    int          hop_count = 0;
    int          write_count = 0;
    logic [71:0] entry;
    bit          bad = index + count >= EVENT_DEPTH;
    for (int later = index + 1; later <= index + count && !bad; later++) begin
      entry = events[later];
      if (entry[71:64] == OP_HOP && hop_count < 2) hops[hop_count++] = entry[63:32];
      else if (entry[71:64] == OP_REG_WRITE && entry[41:32] == ADDR_CTRL && write_count < 2)
        writes[write_count++] = entry[31:0];
      else bad = 1'b1;
    end
    if (bad || hop_count != count - 2 || write_count != 2 || writes[0][0] || !writes[1][0]) begin
      fail($sformatf("event %0d must be followed by a write of CTRL that clears run, one that sets it and %0d hop commands",
                     index, count - 2));
      return;
    end
    hop_at_stop(int'(events[index][63:32]), count == 4, hops[0], hops[hop_count - 1], writes[0], writes[1]);
  endtask

  // The two events after index, a register write and a sample in the model's order.
  task automatic sample_events(input int index);
    logic [71:0] write_event;
    logic [71:0] sample_event;
    if (index + 2 >= EVENT_DEPTH) begin
      fail($sformatf("event %0d pairs events beyond the list", index));
      return;
    end
    write_event = events[index + 1][71:64] == OP_REG_WRITE ? events[index + 1] : events[index + 2];
    sample_event = events[index + 1][71:64] == OP_REG_WRITE ? events[index + 2] : events[index + 1];
    if (write_event[71:64] != OP_REG_WRITE || sample_event[71:64] != OP_SAMPLE) begin
      fail($sformatf("event %0d must be followed by a register write and a sample", index));
      return;
    end
    write_at_sample(int'(events[index][63:32]), write_event[41:32], write_event[31:0], sample_event[55:32],
                    sample_event[31:0] < 1 ? 1 : int'(sample_event[31:0]));
  endtask

  // INTERPRETER
  initial begin
    string       events_path;
    string       expect_path;
    logic [7:0]  op;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] data;
    bit          done;
    int          waited;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    events_path = {"tests/cases/", test_name, "/events.hex"};
    expect_path = {"tests/cases/", test_name, "/expect.hex"};
    for (int index = 0; index < EVENT_DEPTH; index++) begin
      events[index] = '0;
      expected[index] = {8'h80, 72'd0};
    end
    if (test_name == "test_mode") begin
      test_mode = 1'b1;
      watchdog_limit = TEST_MODE_CYCLES;
      test_mode_run();
      finish_run();
    end else if (!readable(events_path) || !readable(expect_path)) begin
      fail($sformatf("missing vectors for test %s: %s or %s", test_name, events_path, expect_path));
      finish_run();
    end else begin
      $readmemh(events_path, events);
      $readmemh(expect_path, expected);
      for (int index = 0; index < EVENT_DEPTH && expected[index][FLAG_END] !== 1'b1; index++) begin
        if (!is_marker(index)) beats_expected++;
      end
      watchdog_limit = 2 * event_budget() + END_CYCLES + TAIL_CYCLES + 20000;
    end

    // Power-on reset, each side released on its own
    repeat (12) @(posedge clk);
    #(clk_period * 0.29);
    rst_n = 1'b1;
    @(posedge reg_clk);
    #(reg_period * 0.35);
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < 50) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);

    for (int index = 0; index < EVENT_DEPTH && !finished; index++) begin
      op = events[index][71:64];
      first = events[index][63:32];
      second = events[index][31:0];
      if ($isunknown(events[index])) begin
        fail($sformatf("event %0d is unreadable", index));
        op = OP_END;
      end
      case (op)
        OP_END: begin
          finish_stimulus();
          break;
        end
        OP_IDLE: repeat (first) @(negedge clk);
        OP_SAMPLE: send_sample(first[23:0], second < 1 ? 1 : second);
        OP_HOP: begin
          if (held_state != HELD_NONE) take_held_hop();
          else send_hop(first);
        end
        OP_REG_WRITE: reg_write(first[9:0], second);
        OP_REG_READ: begin
          if (first[23:16] != 0) reg_check_held(first[9:0], second, first[23:16]);
          else reg_check(first[9:0], second, 1'b1);
        end
        OP_READY: begin
          ready_mode = first;
          ready_seed = second;
          ready_reseeds++;
        end
        OP_CORE_RESET: begin
          if (second[4]) held_command = next_hop(index);
          if (second[3]) sweep_core_reset(first, second[15:8], second[19:16], second[21:20], second[22], second[23]);
          else core_reset(first, second);
        end
        OP_REG_RESET: begin
          if (second[4]) held_command = next_hop(index);
          if (second[2]) sweep_port_reset(first, second[15:8]);
          else reg_reset(first, second);
        end
        OP_DRAIN: wait_drained(first, $sformatf("DRAIN at event %0d", index));
        OP_EPOCH: begin
          epochs_requested++;
          @(negedge clk);
        end
        OP_FFT_FIGURE: begin
          // Bit 31 of the expected count allows bits 26:16 too, the value
          // before the first transform, which may not have ended yet.
          reg_read(ADDR_FFT_CYCLES, 1'b1, data, done);
          if (done && data !== {21'd0, second[10:0]} && !(second[31] && data === {21'd0, second[26:16]}))
            fail($sformatf("FFT_CYCLES reads %0d, the model gives %0d%s", data, second[10:0],
                           second[31] ? $sformatf(" or %0d", second[26:16]) : ""));
          if (done && (!fft_figure_valid || data > fft_figure)) fft_figure = data;
          fft_figure_valid |= done;
        end
        OP_STALL_CHECK: stall_enabled = 1'b1;
        OP_HOP_AT_ACCESS: begin
          paired_events(index);
          index += 2;
        end
        OP_HOP_AT_STOP: begin
          stop_events(index);
          index += stop_event_count(index);
        end
        OP_WRITE_AT_SAMPLE: begin
          sample_events(index);
          index += 2;
        end
        OP_READ_EITHER: begin
          if (events[index + 1][71:64] != OP_READ_EITHER || events[index + 1][41:32] != first[9:0])
            fail($sformatf("event %0d must be followed by the other value of the same read", index));
          else read_either(first[9:0], second, events[index + 1][31:0]);
          index += 1;
        end
        OP_HOP_AT_RESET: begin
          if (events[index + 1][71:64] != OP_HOP || events[index + 2][71:64] != OP_CORE_RESET)
            fail($sformatf("event %0d must be followed by a hop and a core reset", index));
          else hop_at_reset(events[index + 1][63:32], int'(events[index + 2][63:32]), events[index + 2][31:0]);
          index += 2;
        end
        OP_BURST: begin
          if (burst_armed) fail($sformatf("event %0d marks a second burst window", index));
          if (int'(first) < symbols_received)
            fail($sformatf("event %0d ends the burst window at symbol %0d, which has already arrived", index, first));
          burst_armed = 1'b1;
          burst_packet = int'(first);
        end
        default: fail($sformatf("event %0d has unknown code %02h", index, op));
      endcase

      // Register and reset events end off the clk grid
      if (op inside {OP_REG_WRITE, OP_REG_READ, OP_CORE_RESET, OP_REG_RESET, OP_FFT_FIGURE, OP_HOP_AT_ACCESS,
                     OP_HOP_AT_STOP, OP_WRITE_AT_SAMPLE, OP_READ_EITHER, OP_HOP_AT_RESET})
        @(negedge clk);
    end
    finish_run();
  end

endmodule
