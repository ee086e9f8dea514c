// Two input symbol buffers, written by the sample path and read by the realigner.
module dfe_in_buffer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // symbol control from the framing
  input  logic               symbol_start,
  input  dfe_pkg::dfe_ctx_t  symbol_ctx,
  output logic               symbol_dropped,
  input  logic               abandon,

  // samples from the gain stage
  input  logic               scaled_valid,
  input  logic               scaled_quadrature,
  input  logic [11:0]        scaled,
  input  logic               store_enable,
  input  logic [8:0]         store_index,
  input  logic               store_last,
  input  logic               store_shortened,

  // realigner
  output logic               ib_ready,
  output dfe_pkg::dfe_ctx_t  ib_ctx,
  input  logic               ib_rd_en,
  input  logic [8:0]         ib_rd_addr,
  output logic [23:0]        ib_rd_data,
  input  logic               ib_release,

  // events
  output logic               evt_overflow,
  output logic               evt_symbol_dropped,
  output logic               evt_symbol_stored
);

  logic [1:0]        busy;                  // allocated to a symbol
  logic [1:0]        full;
  logic              fill_buffer;
  logic              write_open;            // fill_buffer still takes writes
  logic              read_select;           // the older full buffer
  dfe_pkg::dfe_ctx_t context0;
  dfe_pkg::dfe_ctx_t context1;
  logic [11:0]       scaled_i;
  logic [23:0]       current_sample;
  logic [23:0]       previous_sample;       // {q, i} of the sample before
  logic              second_write;          // sample 1 of a shortened symbol

  logic              allocate;
  logic              allocate_buffer;
  logic              write_request;
  logic              complete;
  logic [1:0]        busy_next;
  logic [1:0]        full_next;
  logic              read_select_next;
  logic              context0_load;
  logic              context1_load;
  logic              scaled_load;
  logic              previous_load;

  // memory inputs, each straight from a register
  logic [1:0]        memory_enable;
  logic [1:0]        write_enable;
  logic [1:0]        read_enable;
  logic [8:0]        address0;
  logic [8:0]        address1;
  logic [31:0]       write_data;
  logic [31:0]       read_data0;
  logic [31:0]       read_data1;
  logic              read_buffer_request;
  logic              read_buffer_access;
  logic              read_buffer_data;

  logic              write_data_load;
  logic              address0_load;
  logic              address1_load;

  // gated clocks
  logic              context0_clk;
  logic              context1_clk;
  logic              scaled_clk;
  logic              previous_clk;
  logic              write_data_clk;
  logic              address0_clk;
  logic              address1_clk;

  // ALLOCATION AND DROP
  assign symbol_dropped = symbol_start & (&busy);
  assign allocate = symbol_start & ~(&busy);
  assign allocate_buffer = busy[0];
  assign current_sample = {scaled, scaled_i};
  assign write_request = scaled_valid & scaled_quadrature & store_enable & write_open;
  assign complete = write_request & store_last;

  // BUFFER STATES
  always_comb begin
    busy_next = busy;
    full_next = full;
    if (ib_release) begin
      busy_next[read_select] = 1'b0;
      full_next[read_select] = 1'b0;
    end
    if (complete) begin
      full_next[fill_buffer] = 1'b1;
    end
    if (abandon & write_open) begin
      busy_next[fill_buffer] = 1'b0;
    end
    if (allocate) begin
      busy_next[allocate_buffer] = 1'b1;
    end
    read_select_next = read_select;
    if (!full_next[read_select] && full_next[~read_select]) begin
      read_select_next = ~read_select;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      full <= '0;
      read_select <= 1'b0;
      fill_buffer <= 1'b0;
      write_open <= 1'b0;
    end else begin
      busy <= busy_next;
      full <= full_next;
      read_select <= read_select_next;
      if (allocate) begin
        fill_buffer <= allocate_buffer;
        write_open <= 1'b1;
      end else if (complete | abandon) begin
        write_open <= 1'b0;
      end
    end
  end

  // CONTEXT WORDS
  assign context0_load = allocate & ~allocate_buffer;
  assign context1_load = allocate & allocate_buffer;

  dfe_clock_gate u_gate_context0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (context0_load),
    .scan_en (scan_en),
    .gclk    (context0_clk)
  );

  always_ff @(posedge context0_clk or negedge rst_n) begin
    if (!rst_n) begin
      context0 <= '0;
    end else begin
      context0 <= symbol_ctx;
    end
  end

  dfe_clock_gate u_gate_context1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (context1_load),
    .scan_en (scan_en),
    .gclk    (context1_clk)
  );

  always_ff @(posedge context1_clk or negedge rst_n) begin
    if (!rst_n) begin
      context1 <= '0;
    end else begin
      context1 <= symbol_ctx;
    end
  end

  assign ib_ready = full[read_select];
  assign ib_ctx = read_select ? context1 : context0;

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_overflow <= 1'b0;
      evt_symbol_dropped <= 1'b0;
      evt_symbol_stored <= 1'b0;
    end else begin
      evt_overflow <= symbol_dropped;
      evt_symbol_dropped <= symbol_dropped;
      evt_symbol_stored <= complete;
    end
  end

  // SAMPLE PAIR
  assign scaled_load = scaled_valid & ~scaled_quadrature;
  assign previous_load = scaled_valid & scaled_quadrature;

  dfe_clock_gate u_gate_scaled (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (scaled_load),
    .scan_en (scan_en),
    .gclk    (scaled_clk)
  );

  always_ff @(posedge scaled_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_i <= '0;
    end else begin
      scaled_i <= scaled;
    end
  end

  dfe_clock_gate u_gate_previous (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (previous_load),
    .scan_en (scan_en),
    .gclk    (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_sample <= '0;
    end else begin
      previous_sample <= current_sample;
    end
  end

  // MEMORY REQUESTS
  // A shortened symbol writes the sample before at address 0, then this one
  // at address 1 in the next cycle, when previous_sample already holds it.
  // The realigner reads only a full buffer, which is never the one being
  // written.
  assign write_data_load = write_request | second_write;
  assign address0_load = (write_data_load & ~fill_buffer) | (ib_rd_en & ~read_select);
  assign address1_load = (write_data_load & fill_buffer) | (ib_rd_en & read_select);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_write <= 1'b0;
    end else begin
      second_write <= write_request & store_shortened;
    end
  end

  dfe_clock_gate u_gate_write_data (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (write_data_load),
    .scan_en (scan_en),
    .gclk    (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else if (write_request) begin
      write_data <= {8'd0, store_shortened ? previous_sample : current_sample};
    end else begin
      write_data <= {8'd0, previous_sample};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= '0;
      write_enable <= '0;
      read_enable <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_data_load & fill_buffer == 1'(b)) begin
          memory_enable[b] <= 1'b1;
          write_enable[b] <= 1'b1;
          read_enable[b] <= 1'b0;
        end else begin
          memory_enable[b] <= ib_rd_en & read_select == 1'(b);
          write_enable[b] <= 1'b0;
          read_enable[b] <= 1'b1;
        end
      end
    end
  end

  dfe_clock_gate u_gate_address0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (address0_load),
    .scan_en (scan_en),
    .gclk    (address0_clk)
  );

  always_ff @(posedge address0_clk or negedge rst_n) begin
    if (!rst_n) begin
      address0 <= '0;
    end else if (write_data_load & ~fill_buffer) begin
      address0 <= write_request ? (store_shortened ? 9'd0 : store_index) : 9'd1;
    end else begin
      address0 <= ib_rd_addr;
    end
  end

  dfe_clock_gate u_gate_address1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (address1_load),
    .scan_en (scan_en),
    .gclk    (address1_clk)
  );

  always_ff @(posedge address1_clk or negedge rst_n) begin
    if (!rst_n) begin
      address1 <= '0;
    end else if (write_data_load & fill_buffer) begin
      address1 <= write_request ? (store_shortened ? 9'd0 : store_index) : 9'd1;
    end else begin
      address1 <= ib_rd_addr;
    end
  end

  // SYMBOL BUFFERS
  dfe_sram_1p512x32 u_inbuf0 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (memory_enable[0]),
    .wen     (write_enable[0]),
    .ren     (read_enable[0]),
    .addr    (address0),
    .din     (write_data),
    .dout    (read_data0)
  );

  dfe_sram_1p512x32 u_inbuf1 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (memory_enable[1]),
    .wen     (write_enable[1]),
    .ren     (read_enable[1]),
    .addr    (address1),
    .din     (write_data),
    .dout    (read_data1)
  );

  // READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_buffer_request <= 1'b0;
      read_buffer_access <= 1'b0;
      read_buffer_data <= 1'b0;
    end else begin
      read_buffer_request <= read_select;
      read_buffer_access <= read_buffer_request;
      read_buffer_data <= read_buffer_access;
    end
  end

  assign ib_rd_data = read_buffer_data ? read_data1[23:0] : read_data0[23:0];

endmodule
