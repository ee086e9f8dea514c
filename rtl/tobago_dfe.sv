// Tobago-DFE top level: units, resets and ties.
module tobago_dfe (
  input  logic         clk,
  input  logic         rst_n,

  // Samples in
  input  logic [23:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // Hop commands
  input  logic [31:0]  hop_data,
  input  logic         hop_valid,
  output logic         hop_ready,

  // REs and estimates out
  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // Registers
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import dfe_pkg::*;

  // RESETS
  logic core_rst_n;
  logic port_rst_n;

  // CONFIGURATION
  logic          run;
  logic          run_next;
  logic          size256;
  logic [11:0]   agc_target;
  logic [1:0]    agc_shift;
  logic [3:0]    freq_shift;
  logic [2:0]    avg_shift;
  logic [6:0]    n_rb;
  logic [35:0]   cell_id_flat;
  logic [111:0]  nb_prb_flat;

  // REGISTER ACCESS
  logic          access;
  logic          access_write;
  logic [9:0]    access_address;
  logic [31:0]   access_write_data;
  logic          access_done;
  logic [31:0]   access_read_data;
  logic          st_req;
  logic          st_we;
  logic          st_mem;
  logic [5:0]    st_entry;
  logic          st_half;
  logic [31:0]   st_wdata;
  logic          st_done;
  logic [31:0]   st_rdata;
  logic          st_error;

  // EVENTS AND STATUS
  logic          evt_overflow;
  logic          evt_sample_overrun;
  logic          evt_symbol_stored;
  logic          evt_symbol_dropped;
  logic          evt_command_error;
  logic          hop_busy;
  logic          live_valid;
  logic [10:0]   fft_cycles;

  // FRONT END
  logic          sample_valid;
  logic [11:0]   sample_i;
  logic [11:0]   sample_q;
  logic          hop_start;
  logic [1:0]    hop_cell;
  logic [3:0]    hop_narrowband;
  logic [2:0]    hop_start_symbol;
  logic [4:0]    hop_start_slot;
  logic [9:0]    hop_guard;
  logic [7:0]    hop_settle;
  logic          state_load;
  logic [31:0]   restore_inc;
  logic [19:0]   restore_gain_acc;
  logic [10:0]   restore_dk;
  logic [23:0]   restore_tacc;
  logic [15:0]   restore_trate;
  logic [23:0]   restore_freq;
  logic [31:0]   inc;
  logic [10:0]   dk;
  logic [19:0]   gain_acc;
  logic [23:0]   freq;
  logic [23:0]   tacc;
  logic [15:0]   trate;
  logic          advance;
  logic          starts_symbol;
  logic          symbol_zero;
  logic          decide;
  logic          lengthen;
  logic          shorten;
  logic [3:0]    tau_int;
  logic [5:0]    mu;
  logic          settle;
  logic          store_enable;
  logic [8:0]    store_index;
  logic          store_last;
  logic          store_shortened;
  logic          symbol_start;
  dfe_ctx_t      symbol_ctx;
  logic          symbol_dropped;
  logic          abandon;
  logic          trig_valid;
  logic [11:0]   cosine;
  logic [11:0]   sine;
  logic          rotated_valid;
  logic          rotated_quadrature;
  logic [11:0]   rotated;
  logic          scaled_valid;
  logic          scaled_quadrature;
  logic [11:0]   scaled;

  // INPUT BUFFERS TO FFT
  logic          ib_ready;
  dfe_ctx_t      ib_ctx;
  logic          ib_rd_en;
  logic [8:0]    ib_rd_addr;
  logic [23:0]   ib_rd_data;
  logic          ib_release;
  logic          load_request;
  logic          load_grant;
  logic          load_write;
  logic [7:0]    load_index;
  logic [31:0]   load_data;
  logic          load_done;
  dfe_ctx_t      load_ctx;

  // FFT TO OUTPUT
  logic          fft_done;
  dfe_ctx_t      fft_done_ctx;
  logic          dm_rd_en;
  logic [7:0]    dm_rd_bin;
  logic [31:0]   fft_rd_data;
  logic          dm_release;
  logic          dm_busy;
  logic          ob_free;
  logic          ob_wr_en;
  logic [8:0]    ob_wr_addr;
  logic [31:0]   ob_wr_data;
  logic          ob_commit;
  logic [7:0]    ob_user;
  logic [6:0]    ob_data_beats;
  logic [3:0]    ob_estimate_beats;

  // RESET SYNCHRONIZERS
  dfe_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  dfe_reset_sync u_port_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  // REGISTER PORT
  dfe_reg_bridge u_reg_bridge (
    .reg_clk           (reg_clk),
    .reg_rst_n         (port_rst_n),
    .core_rst_raw_n    (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access            (access),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  dfe_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .access             (access),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .run                (run),
    .run_next           (run_next),
    .size256            (size256),
    .agc_target         (agc_target),
    .agc_shift          (agc_shift),
    .freq_shift         (freq_shift),
    .avg_shift          (avg_shift),
    .n_rb               (n_rb),
    .cell_id_flat       (cell_id_flat),
    .nb_prb_flat        (nb_prb_flat),
    .evt_overflow       (evt_overflow),
    .evt_sample_overrun (evt_sample_overrun),
    .evt_symbol_stored  (evt_symbol_stored),
    .evt_symbol_dropped (evt_symbol_dropped),
    .evt_command_error  (evt_command_error),
    .hop_busy           (hop_busy),
    .live_valid         (live_valid),
    .fft_cycles         (fft_cycles),
    .st_req             (st_req),
    .st_we              (st_we),
    .st_mem             (st_mem),
    .st_entry           (st_entry),
    .st_half            (st_half),
    .st_wdata           (st_wdata),
    .st_done            (st_done),
    .st_rdata           (st_rdata),
    .st_error           (st_error)
  );

  // FRONT END
  dfe_sample_in u_sample_in (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .sample_valid       (sample_valid),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .evt_sample_overrun (evt_sample_overrun)
  );

  dfe_hop_ctrl u_hop_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .run              (run),
    .run_next         (run_next),
    .hop_data         (hop_data),
    .hop_valid        (hop_valid),
    .hop_ready        (hop_ready),
    .hop_start        (hop_start),
    .hop_cell         (hop_cell),
    .hop_narrowband   (hop_narrowband),
    .hop_start_symbol (hop_start_symbol),
    .hop_start_slot   (hop_start_slot),
    .hop_guard        (hop_guard),
    .hop_settle       (hop_settle),
    .state_load       (state_load),
    .restore_inc      (restore_inc),
    .restore_gain_acc (restore_gain_acc),
    .restore_dk       (restore_dk),
    .restore_tacc     (restore_tacc),
    .restore_trate    (restore_trate),
    .restore_freq     (restore_freq),
    .live_inc         (inc),
    .live_gain_acc    (gain_acc),
    .live_dk          (dk),
    .live_tacc        (tacc),
    .live_trate       (trate),
    .live_freq        (freq),
    .hop_busy         (hop_busy),
    .live_valid       (live_valid),
    .evt_command_error (evt_command_error),
    .st_req           (st_req),
    .st_we            (st_we),
    .st_mem           (st_mem),
    .st_entry         (st_entry),
    .st_half          (st_half),
    .st_wdata         (st_wdata),
    .st_done          (st_done),
    .st_rdata         (st_rdata),
    .st_error         (st_error)
  );

  dfe_framing u_framing (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .run              (run),
    .size256          (size256),
    .hop_start        (hop_start),
    .hop_cell         (hop_cell),
    .hop_narrowband   (hop_narrowband),
    .hop_start_symbol (hop_start_symbol),
    .hop_start_slot   (hop_start_slot),
    .hop_guard        (hop_guard),
    .hop_settle       (hop_settle),
    .sample_valid     (sample_valid),
    .advance          (advance),
    .starts_symbol    (starts_symbol),
    .symbol_zero      (symbol_zero),
    .decide           (decide),
    .lengthen         (lengthen),
    .shorten          (shorten),
    .tau_int          (tau_int),
    .mu               (mu),
    .settle           (settle),
    .store_enable     (store_enable),
    .store_index      (store_index),
    .store_last       (store_last),
    .store_shortened  (store_shortened),
    .symbol_start     (symbol_start),
    .symbol_ctx       (symbol_ctx),
    .symbol_dropped   (symbol_dropped),
    .abandon          (abandon)
  );

  dfe_nco u_nco (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid),
    .advance       (advance),
    .starts_symbol (starts_symbol),
    .symbol_zero   (symbol_zero),
    .freq          (freq),
    .state_load    (state_load),
    .restore_inc   (restore_inc),
    .restore_dk    (restore_dk),
    .inc           (inc),
    .dk            (dk),
    .trig_valid    (trig_valid),
    .cosine        (cosine),
    .sine          (sine)
  );

  dfe_rotator u_rotator (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .trig_valid         (trig_valid),
    .cosine             (cosine),
    .sine               (sine),
    .rotated_valid      (rotated_valid),
    .rotated_quadrature (rotated_quadrature),
    .rotated            (rotated)
  );

  dfe_gain u_gain (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .sample_valid       (sample_valid),
    .gain_acc_high      (gain_acc[19:8]),
    .rotated_valid      (rotated_valid),
    .rotated_quadrature (rotated_quadrature),
    .rotated            (rotated),
    .scaled_valid       (scaled_valid),
    .scaled_quadrature  (scaled_quadrature),
    .scaled             (scaled)
  );

  dfe_loops u_loops (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .agc_target         (agc_target),
    .agc_shift          (agc_shift),
    .freq_shift         (freq_shift),
    .hop_start          (hop_start),
    .state_load         (state_load),
    .restore_gain_acc   (restore_gain_acc),
    .restore_tacc       (restore_tacc),
    .restore_trate      (restore_trate),
    .restore_freq       (restore_freq),
    .settle             (settle),
    .rotated_valid      (rotated_valid),
    .rotated_quadrature (rotated_quadrature),
    .rotated            (rotated),
    .scaled_valid       (scaled_valid),
    .scaled_quadrature  (scaled_quadrature),
    .scaled             (scaled),
    .decide             (decide),
    .lengthen           (lengthen),
    .shorten            (shorten),
    .tau_int            (tau_int),
    .mu                 (mu),
    .gain_acc           (gain_acc),
    .freq               (freq),
    .tacc               (tacc),
    .trate              (trate)
  );

  dfe_in_buffer u_in_buffer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .symbol_start       (symbol_start),
    .symbol_ctx         (symbol_ctx),
    .symbol_dropped     (symbol_dropped),
    .abandon            (abandon),
    .scaled_valid       (scaled_valid),
    .scaled_quadrature  (scaled_quadrature),
    .scaled             (scaled),
    .store_enable       (store_enable),
    .store_index        (store_index),
    .store_last         (store_last),
    .store_shortened    (store_shortened),
    .ib_ready           (ib_ready),
    .ib_ctx             (ib_ctx),
    .ib_rd_en           (ib_rd_en),
    .ib_rd_addr         (ib_rd_addr),
    .ib_rd_data         (ib_rd_data),
    .ib_release         (ib_release),
    .evt_overflow       (evt_overflow),
    .evt_symbol_dropped (evt_symbol_dropped),
    .evt_symbol_stored  (evt_symbol_stored)
  );

  // REALIGNER AND FFT
  dfe_realigner u_realigner (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .ib_ready     (ib_ready),
    .ib_ctx       (ib_ctx),
    .ib_rd_en     (ib_rd_en),
    .ib_rd_addr   (ib_rd_addr),
    .ib_rd_data   (ib_rd_data),
    .ib_release   (ib_release),
    .load_request (load_request),
    .load_grant   (load_grant),
    .load_write   (load_write),
    .load_index   (load_index),
    .load_data    (load_data),
    .load_done    (load_done),
    .load_ctx     (load_ctx)
  );

  dfe_fft u_fft (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .load_request (load_request),
    .load_grant   (load_grant),
    .load_write   (load_write),
    .load_index   (load_index),
    .load_data    (load_data),
    .load_done    (load_done),
    .load_ctx     (load_ctx),
    .fft_done     (fft_done),
    .fft_done_ctx (fft_done_ctx),
    .dm_rd_en     (dm_rd_en),
    .dm_rd_bin    (dm_rd_bin),
    .fft_rd_data  (fft_rd_data),
    .dm_release   (dm_release),
    .fft_cycles   (fft_cycles)
  );

  // DEMAPPER AND OUTPUT
  dfe_demapper u_demapper (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .fft_done          (fft_done),
    .fft_done_ctx      (fft_done_ctx),
    .dm_rd_en          (dm_rd_en),
    .dm_rd_bin         (dm_rd_bin),
    .fft_rd_data       (fft_rd_data),
    .dm_release        (dm_release),
    .avg_shift         (avg_shift),
    .n_rb              (n_rb),
    .cell_id_flat      (cell_id_flat),
    .nb_prb_flat       (nb_prb_flat),
    .ob_free           (ob_free),
    .dm_busy           (dm_busy),
    .ob_wr_en          (ob_wr_en),
    .ob_wr_addr        (ob_wr_addr),
    .ob_wr_data        (ob_wr_data),
    .ob_commit         (ob_commit),
    .ob_user           (ob_user),
    .ob_data_beats     (ob_data_beats),
    .ob_estimate_beats (ob_estimate_beats)
  );

  dfe_out_buffer u_out_buffer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .dm_busy           (dm_busy),
    .ob_free           (ob_free),
    .ob_wr_en          (ob_wr_en),
    .ob_wr_addr        (ob_wr_addr),
    .ob_wr_data        (ob_wr_data),
    .ob_commit         (ob_commit),
    .ob_user           (ob_user),
    .ob_data_beats     (ob_data_beats),
    .ob_estimate_beats (ob_estimate_beats),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready)
  );

  // SCAN
  // Chains are stitched after placement and take over scan_in and scan_out.
  assign scan_out = 8'd0;

endmodule
