// Output buffers and the 64-bit result stream.
module dfe_out_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Demapper side
  input  logic         dm_busy,
  output logic         ob_free,
  input  logic         ob_wr_en,
  input  logic [8:0]   ob_wr_addr,
  input  logic [31:0]  ob_wr_data,
  input  logic         ob_commit,
  input  logic [7:0]   ob_user,
  input  logic [6:0]   ob_data_beats,
  input  logic [3:0]   ob_estimate_beats,

  // Result stream
  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  logic         clk_gated;
  logic         gate_enable;
  logic         activity;

  // Second-level gated clocks
  logic         clk_packet;
  logic         clk_bounds;
  logic         clk_beat;
  logic         clk_low_word;
  logic         clk_output;
  logic         clk_skid;

  // Buffer bookkeeping
  logic [1:0]   full;
  logic [1:0]   full_next;
  logic         write_select;
  logic         write_select_next;
  logic         read_select;
  logic [7:0]   packet_user [2];
  logic [6:0]   packet_data_beats [2];
  logic [3:0]   packet_estimate_beats [2];

  // Read engine
  logic         reading;
  logic         word_high;
  logic [6:0]   beat;
  logic [6:0]   data_end;
  logic [6:0]   port0_end;
  logic [6:0]   last_beat;
  logic [1:0]   inflight;
  logic [1:0]   occupancy;
  logic         issue_low;
  logic         issue_high;
  logic         read_done;
  logic [1:0]   beat_kind;
  logic         read_start;
  logic         beat_load;

  // Memory ports
  logic [1:0]   buffer_men;
  logic [1:0]   buffer_wen;
  logic [1:0]   buffer_ren;
  logic [8:0]   buffer_addr [2];
  logic [31:0]  buffer_din;
  logic [31:0]  buffer_dout [2];

  // Read returns, stage n is n cycles after the memory inputs
  logic [2:0]   tag_valid;
  logic [2:0]   tag_high;
  logic [2:0]   tag_buffer;
  logic [7:0]   tag_user [3];
  logic [2:0]   tag_last;
  logic [31:0]  low_word;
  logic [31:0]  return_word;
  logic         push;
  logic         pop;
  logic         low_word_load;
  logic         output_load;
  logic         skid_load;

  // Second entry behind the output registers
  logic         skid_valid;
  logic [63:0]  skid_tdata;
  logic [7:0]   skid_tuser;
  logic         skid_last;

  // CLOCK GATE
  // The gate opens one cycle after any activity, and the demapper's busy
  // flag rises well before its first write or its commit.
  assign activity = dm_busy || (|full) || reading || (|buffer_men) || (|tag_valid)
                  || m_axis_tvalid || skid_valid || (inflight != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= activity;
    end
  end

  dfe_clock_gate u_clock_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (clk_gated)
  );

  // BUFFER BOOKKEEPING
  assign read_done = issue_high && (beat == last_beat);

  always_comb begin
    full_next = full;
    write_select_next = write_select;
    if (ob_commit) begin
      full_next[write_select] = 1'b1;
      write_select_next = !write_select;
    end
    if (read_done) begin
      full_next[read_select] = 1'b0;
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      full <= 2'b00;
      write_select <= 1'b0;
      read_select <= 1'b0;
      ob_free <= 1'b1;
    end else begin
      full <= full_next;
      write_select <= write_select_next;
      ob_free <= !full_next[write_select_next];
      if (read_done) begin
        read_select <= !read_select;
      end
    end
  end

  // PACKET FIELDS
  dfe_clock_gate u_gate_packet (
    .clk     (clk_gated),
    .rst_n   (rst_n),
    .enable  (ob_commit),
    .scan_en (scan_en),
    .gclk    (clk_packet)
  );

  always_ff @(posedge clk_packet or negedge rst_n) begin
    if (!rst_n) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        packet_user[buffer] <= 8'd0;
        packet_data_beats[buffer] <= 7'd0;
        packet_estimate_beats[buffer] <= 4'd0;
      end
    end else begin
      packet_user[write_select] <= ob_user;
      packet_data_beats[write_select] <= ob_data_beats;
      packet_estimate_beats[write_select] <= ob_estimate_beats;
    end
  end

  // READ ENGINE
  // A beat is two reads. The next beat starts only when the output entries
  // and the beats in flight leave room for it, so no return ever waits.
  assign occupancy = 2'(m_axis_tvalid) + 2'(skid_valid) + inflight;
  assign issue_low = reading && !word_high && (occupancy < 2'd2);
  assign issue_high = reading && word_high;

  always_comb begin
    if (beat < data_end) begin
      beat_kind = 2'd0;
    end else if (beat < port0_end) begin
      beat_kind = 2'd1;
    end else begin
      beat_kind = 2'd2;
    end
  end

  assign read_start = !reading && full[read_select];
  assign beat_load = read_start || issue_high;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      word_high <= 1'b0;
      inflight <= 2'd0;
    end else begin
      if (read_start) begin
        reading <= 1'b1;
        word_high <= 1'b0;
      end else if (issue_high) begin
        word_high <= 1'b0;
        if (read_done) begin
          reading <= 1'b0;
        end
      end else if (issue_low) begin
        word_high <= 1'b1;
      end

      inflight <= inflight + 2'(issue_low) - 2'(push);
    end
  end

  dfe_clock_gate u_gate_bounds (
    .clk     (clk_gated),
    .rst_n   (rst_n),
    .enable  (read_start),
    .scan_en (scan_en),
    .gclk    (clk_bounds)
  );

  always_ff @(posedge clk_bounds or negedge rst_n) begin
    if (!rst_n) begin
      data_end <= 7'd0;
      port0_end <= 7'd0;
      last_beat <= 7'd0;
    end else begin
      data_end <= packet_data_beats[read_select];
      port0_end <= packet_data_beats[read_select] + 7'(packet_estimate_beats[read_select]);
      last_beat <= packet_data_beats[read_select] + {2'd0, packet_estimate_beats[read_select], 1'b0} - 7'd1;
    end
  end

  dfe_clock_gate u_gate_beat (
    .clk     (clk_gated),
    .rst_n   (rst_n),
    .enable  (beat_load),
    .scan_en (scan_en),
    .gclk    (clk_beat)
  );

  always_ff @(posedge clk_beat or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 7'd0;
    end else if (read_start) begin
      beat <= 7'd0;
    end else begin
      beat <= beat + 7'd1;
    end
  end

  // BUFFER MEMORIES
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      buffer_men <= 2'b00;
      buffer_wen <= 2'b00;
      buffer_ren <= 2'b00;
      buffer_addr[0] <= 9'd0;
      buffer_addr[1] <= 9'd0;
      buffer_din <= 32'd0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if ((issue_low || issue_high) && read_select == 1'(buffer)) begin
          buffer_men[buffer] <= 1'b1;
          buffer_wen[buffer] <= 1'b0;
          buffer_ren[buffer] <= 1'b1;
          buffer_addr[buffer] <= {1'b0, beat, word_high};
        end else if (ob_wr_en && write_select == 1'(buffer)) begin
          buffer_men[buffer] <= 1'b1;
          buffer_wen[buffer] <= 1'b1;
          buffer_ren[buffer] <= 1'b0;
          buffer_addr[buffer] <= ob_wr_addr;
        end else begin
          buffer_men[buffer] <= 1'b0;
          buffer_wen[buffer] <= 1'b0;
          buffer_ren[buffer] <= 1'b0;
        end
      end
      if (ob_wr_en) begin
        buffer_din <= ob_wr_data;
      end
    end
  end

  dfe_sram_1p512x32 u_outbuf0 (
    .clk     (clk_gated),
    .scan_en (scan_en),
    .men     (buffer_men[0]),
    .wen     (buffer_wen[0]),
    .ren     (buffer_ren[0]),
    .addr    (buffer_addr[0]),
    .din     (buffer_din),
    .dout    (buffer_dout[0])
  );

  dfe_sram_1p512x32 u_outbuf1 (
    .clk     (clk_gated),
    .scan_en (scan_en),
    .men     (buffer_men[1]),
    .wen     (buffer_wen[1]),
    .ren     (buffer_ren[1]),
    .addr    (buffer_addr[1]),
    .din     (buffer_din),
    .dout    (buffer_dout[1])
  );

  // READ RETURNS
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 3'b000;
      tag_high <= 3'b000;
      tag_buffer <= 3'b000;
      tag_last <= 3'b000;
      for (int stage = 0; stage < 3; stage++) begin
        tag_user[stage] <= 8'd0;
      end
    end else begin
      tag_valid <= {tag_valid[1:0], issue_low || issue_high};
      tag_high <= {tag_high[1:0], issue_high};
      tag_buffer <= {tag_buffer[1:0], read_select};
      tag_last <= {tag_last[1:0], read_done};
      tag_user[0] <= {packet_user[read_select][7:5], beat_kind, packet_user[read_select][2:0]};
      tag_user[1] <= tag_user[0];
      tag_user[2] <= tag_user[1];
    end
  end

  assign return_word = tag_buffer[2] ? buffer_dout[1] : buffer_dout[0];
  assign push = tag_valid[2] && tag_high[2];
  assign pop = m_axis_tvalid && m_axis_tready;
  assign low_word_load = tag_valid[2] && !tag_high[2];

  dfe_clock_gate u_gate_low_word (
    .clk     (clk_gated),
    .rst_n   (rst_n),
    .enable  (low_word_load),
    .scan_en (scan_en),
    .gclk    (clk_low_word)
  );

  always_ff @(posedge clk_low_word or negedge rst_n) begin
    if (!rst_n) begin
      low_word <= 32'd0;
    end else begin
      low_word <= return_word;
    end
  end

  // OUTPUT REGISTERS AND SKID ENTRY
  // With both entries full no read is in flight, so no beat arrives then.
  assign output_load = pop ? (skid_valid || push) : (push && !m_axis_tvalid);
  assign skid_load = !pop && push && m_axis_tvalid;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (pop) begin
      if (skid_valid) begin
        skid_valid <= 1'b0;
      end else if (!push) begin
        m_axis_tvalid <= 1'b0;
      end
    end else if (push) begin
      if (!m_axis_tvalid) begin
        m_axis_tvalid <= 1'b1;
      end else begin
        skid_valid <= 1'b1;
      end
    end
  end

  dfe_clock_gate u_gate_output (
    .clk     (clk_gated),
    .rst_n   (rst_n),
    .enable  (output_load),
    .scan_en (scan_en),
    .gclk    (clk_output)
  );

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= 64'd0;
      m_axis_tuser <= 8'd0;
      m_axis_tlast <= 1'b0;
    end else if (pop && skid_valid) begin
      m_axis_tdata <= skid_tdata;
      m_axis_tuser <= skid_tuser;
      m_axis_tlast <= skid_last;
    end else begin
      m_axis_tdata <= {return_word, low_word};
      m_axis_tuser <= tag_user[2];
      m_axis_tlast <= tag_last[2];
    end
  end

  dfe_clock_gate u_gate_skid (
    .clk     (clk_gated),
    .rst_n   (rst_n),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (clk_skid)
  );

  always_ff @(posedge clk_skid or negedge rst_n) begin
    if (!rst_n) begin
      skid_tdata <= 64'd0;
      skid_tuser <= 8'd0;
      skid_last <= 1'b0;
    end else begin
      skid_tdata <= {return_word, low_word};
      skid_tuser <= tag_user[2];
      skid_last <= tag_last[2];
    end
  end

endmodule
