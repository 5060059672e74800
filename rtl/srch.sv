// CPICH path searcher with transmit-diversity separation, top level.
module srch #(
  parameter int LANES = 32
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Samples in, west edge
  input  logic [5:0]  smp_i,
  input  logic [5:0]  smp_q,
  input  logic        smp_valid,
  input  logic        smp_frame,

  // Forwarded samples, east edge
  output logic [5:0]  fwd_i,
  output logic [5:0]  fwd_q,
  output logic        fwd_valid,
  output logic        fwd_frame,

  // Path reports, east edge
  output logic [31:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,

  // Register port, north edge
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  // Chains are stitched after scan insertion, which drives scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic reg_reset_n;
  logic request_reset_n;

  srch_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  srch_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_reset_n)
  );

  // Either reset clears the core's request synchronizer at once, even with
  // core_clk stopped, so that no request from before a port reset is
  // performed after the port has taken a new one.
  srch_reset_sync u_request_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n && reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (request_reset_n)
  );

  // SAMPLE INPUT AND FORWARD PATH
  logic [5:0]  in_i;
  logic [5:0]  in_q;
  logic        in_valid;
  logic        in_frame;
  logic        word_valid;
  logic [23:0] word_data;
  logic        word_frame;
  logic        word_misphase;
  logic        lost_frame;
  logic        lost_misphase;

  srch_input u_input (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_valid     (smp_valid),
    .smp_frame     (smp_frame),
    .in_i          (in_i),
    .in_q          (in_q),
    .in_valid      (in_valid),
    .in_frame      (in_frame),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_frame    (word_frame),
    .word_misphase (word_misphase),
    .lost_frame    (lost_frame),
    .lost_misphase (lost_misphase)
  );

  srch_forward u_forward (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_valid  (in_valid),
    .in_frame  (in_frame),
    .fwd_i     (fwd_i),
    .fwd_q     (fwd_q),
    .fwd_valid (fwd_valid),
    .fwd_frame (fwd_frame)
  );

  // SAMPLE BUFFER
  logic [9:0]  write_pointer;
  logic        rd_valid;
  logic [9:0]  rd_addr;
  logic [23:0] rd_data;

  srch_sample_buffer u_sample_buffer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .write_pointer (write_pointer),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data)
  );

  // SETTINGS AND STATUS
  logic [12:0] cfg_code;
  logic [15:0] cfg_window;
  logic [7:0]  cfg_dwell;
  logic [31:0] cfg_threshold;
  logic [3:0]  cfg_ratio;
  logic        cfg_code_write;
  logic        st_aligned;
  logic        st_code_pending;
  logic [12:0] st_active_code;
  logic [15:0] st_realigns;
  logic [15:0] st_symbol_cycles;
  logic [15:0] st_drops;
  logic [15:0] st_dwells;
  logic        st_report_busy;

  // SCRAMBLING CODE
  logic        code_keep;
  logic [12:0] code_prepared;
  logic        code_dwell_start;
  logic        code_load;
  logic [7:0]  code_jumps;
  logic        code_ready;
  logic        code_symbol;
  logic        code_restart;
  logic        code_group;
  logic        chip_i;
  logic        chip_q;

  srch_code_gen u_code_gen (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .cfg_code         (cfg_code),
    .cfg_code_write   (cfg_code_write),
    .st_code_pending  (st_code_pending),
    .code_keep        (code_keep),
    .code_prepared    (code_prepared),
    .code_dwell_start (code_dwell_start),
    .code_load        (code_load),
    .code_jumps       (code_jumps),
    .code_ready       (code_ready),
    .code_symbol      (code_symbol),
    .code_restart     (code_restart),
    .code_group       (code_group),
    .chip_i           (chip_i),
    .chip_q           (chip_q)
  );

  // SEQUENCER
  logic        lane_first;
  logic        lane_last;
  logic [3:0]  tag_group;
  logic        tag_second;
  logic        tag_sigma;
  logic        tag_first_pair;
  logic        tag_bank;
  logic        tag_dwell_last;
  logic        ctx_valid;
  logic        ctx_bank;
  logic [12:0] ctx_code;
  logic [15:0] ctx_window;
  logic [7:0]  ctx_pairs;
  logic [31:0] ctx_threshold;
  logic [3:0]  ctx_ratio;

  srch_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .word_valid       (word_valid),
    .word_frame       (word_frame),
    .word_misphase    (word_misphase),
    .lost_frame       (lost_frame),
    .lost_misphase    (lost_misphase),
    .write_pointer    (write_pointer),
    .cfg_window       (cfg_window),
    .cfg_dwell        (cfg_dwell),
    .cfg_threshold    (cfg_threshold),
    .cfg_ratio        (cfg_ratio),
    .code_keep        (code_keep),
    .code_prepared    (code_prepared),
    .code_ready       (code_ready),
    .code_dwell_start (code_dwell_start),
    .code_load        (code_load),
    .code_jumps       (code_jumps),
    .code_symbol      (code_symbol),
    .code_restart     (code_restart),
    .code_group       (code_group),
    .rd_valid         (rd_valid),
    .rd_addr          (rd_addr),
    .lane_first       (lane_first),
    .lane_last        (lane_last),
    .tag_group        (tag_group),
    .tag_second       (tag_second),
    .tag_sigma        (tag_sigma),
    .tag_first_pair   (tag_first_pair),
    .tag_bank         (tag_bank),
    .tag_dwell_last   (tag_dwell_last),
    .ctx_valid        (ctx_valid),
    .ctx_bank         (ctx_bank),
    .ctx_code         (ctx_code),
    .ctx_window       (ctx_window),
    .ctx_pairs        (ctx_pairs),
    .ctx_threshold    (ctx_threshold),
    .ctx_ratio        (ctx_ratio),
    .st_aligned       (st_aligned),
    .st_active_code   (st_active_code),
    .st_realigns      (st_realigns),
    .st_symbol_cycles (st_symbol_cycles)
  );

  // CORRELATOR BANK
  logic        res_valid;
  logic [8:0]  res_hyp;
  logic [15:0] res_i;
  logic [15:0] res_q;
  logic        res_second;
  logic        res_sigma;
  logic        res_first_pair;
  logic        res_bank;
  logic        dwell_end;
  logic        dwell_end_bank;

  srch_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .lane_first     (lane_first),
    .lane_last      (lane_last),
    .chip_i         (chip_i),
    .chip_q         (chip_q),
    .tag_group      (tag_group),
    .tag_second     (tag_second),
    .tag_sigma      (tag_sigma),
    .tag_first_pair (tag_first_pair),
    .tag_bank       (tag_bank),
    .tag_dwell_last (tag_dwell_last),
    .res_valid      (res_valid),
    .res_hyp        (res_hyp),
    .res_i          (res_i),
    .res_q          (res_q),
    .res_second     (res_second),
    .res_sigma      (res_sigma),
    .res_first_pair (res_first_pair),
    .res_bank       (res_bank),
    .dwell_end      (dwell_end),
    .dwell_end_bank (dwell_end_bank)
  );

  // STTD SEPARATION
  logic        pair_valid;
  logic [8:0]  pair_hyp;
  logic        pair_first;
  logic        pair_bank;
  logic [16:0] pair_a1_i;
  logic [16:0] pair_a1_q;
  logic [16:0] pair_a2_i;
  logic [16:0] pair_a2_q;

  srch_sttd u_sttd (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .res_valid      (res_valid),
    .res_hyp        (res_hyp),
    .res_i          (res_i),
    .res_q          (res_q),
    .res_second     (res_second),
    .res_sigma      (res_sigma),
    .res_first_pair (res_first_pair),
    .res_bank       (res_bank),
    .pair_valid     (pair_valid),
    .pair_hyp       (pair_hyp),
    .pair_first     (pair_first),
    .pair_bank      (pair_bank),
    .pair_a1_i      (pair_a1_i),
    .pair_a1_q      (pair_a1_q),
    .pair_a2_i      (pair_a2_i),
    .pair_a2_q      (pair_a2_q)
  );

  // ENERGY PROFILES
  logic        profile_done;
  logic        profile_done_bank;
  logic        scan_read;
  logic        scan_bank;
  logic [8:0]  scan_addr;
  logic [31:0] scan_e1;
  logic [31:0] scan_e2;

  srch_energy u_energy (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .pair_valid        (pair_valid),
    .pair_hyp          (pair_hyp),
    .pair_first        (pair_first),
    .pair_bank         (pair_bank),
    .pair_a1_i         (pair_a1_i),
    .pair_a1_q         (pair_a1_q),
    .pair_a2_i         (pair_a2_i),
    .pair_a2_q         (pair_a2_q),
    .dwell_end         (dwell_end),
    .dwell_end_bank    (dwell_end_bank),
    .profile_done      (profile_done),
    .profile_done_bank (profile_done_bank),
    .scan_read         (scan_read),
    .scan_bank         (scan_bank),
    .scan_addr         (scan_addr),
    .scan_e1           (scan_e1),
    .scan_e2           (scan_e2)
  );

  // DETECTION AND REPORTS
  logic              report_load;
  logic              report_diversity;
  logic [12:0]       report_code;
  logic [15:0]       report_window;
  logic [7:0]        report_pairs;
  logic [7:0]        report_index;
  logic [4:0]        report_paths;
  logic [15:0][8:0]  report_hyp;
  logic [15:0][31:0] report_energy;
  logic [15:0][31:0] report_e1;

  srch_detector #(
    .LANES (LANES)
  ) u_detector (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .ctx_valid         (ctx_valid),
    .ctx_bank          (ctx_bank),
    .ctx_code          (ctx_code),
    .ctx_window        (ctx_window),
    .ctx_pairs         (ctx_pairs),
    .ctx_threshold     (ctx_threshold),
    .ctx_ratio         (ctx_ratio),
    .profile_done      (profile_done),
    .profile_done_bank (profile_done_bank),
    .scan_read         (scan_read),
    .scan_bank         (scan_bank),
    .scan_addr         (scan_addr),
    .scan_e1           (scan_e1),
    .scan_e2           (scan_e2),
    .report_busy       (st_report_busy),
    .report_load       (report_load),
    .report_diversity  (report_diversity),
    .report_code       (report_code),
    .report_window     (report_window),
    .report_pairs      (report_pairs),
    .report_index      (report_index),
    .report_paths      (report_paths),
    .report_hyp        (report_hyp),
    .report_energy     (report_energy),
    .report_e1         (report_e1),
    .st_drops          (st_drops),
    .st_dwells         (st_dwells)
  );

  srch_report u_report (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .report_load      (report_load),
    .report_diversity (report_diversity),
    .report_code      (report_code),
    .report_window    (report_window),
    .report_pairs     (report_pairs),
    .report_index     (report_index),
    .report_paths     (report_paths),
    .report_hyp       (report_hyp),
    .report_energy    (report_energy),
    .report_e1        (report_e1),
    .rpt_data         (rpt_data),
    .rpt_valid        (rpt_valid),
    .rpt_ready        (rpt_ready),
    .st_report_busy   (st_report_busy)
  );

  // REGISTER PORT
  logic        request;
  logic        held_we;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic [31:0] read_data;

  srch_reg_port u_reg_port (
    .clk         (reg_clk),
    .rst_n       (reg_reset_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .request     (request),
    .held_we     (held_we),
    .held_addr   (held_addr),
    .held_wdata  (held_wdata),
    .acknowledge (acknowledge),
    .read_data   (read_data)
  );

  srch_registers u_registers (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .request_rst_n    (request_reset_n),
    .request          (request),
    .held_we          (held_we),
    .held_addr        (held_addr),
    .held_wdata       (held_wdata),
    .acknowledge      (acknowledge),
    .read_data        (read_data),
    .cfg_code         (cfg_code),
    .cfg_window       (cfg_window),
    .cfg_dwell        (cfg_dwell),
    .cfg_threshold    (cfg_threshold),
    .cfg_ratio        (cfg_ratio),
    .cfg_code_write   (cfg_code_write),
    .st_aligned       (st_aligned),
    .st_code_pending  (st_code_pending),
    .st_active_code   (st_active_code),
    .st_realigns      (st_realigns),
    .st_symbol_cycles (st_symbol_cycles),
    .st_drops         (st_drops),
    .st_dwells        (st_dwells),
    .st_report_busy   (st_report_busy)
  );

  // SCAN
  assign scan_out = 8'd0;

endmodule
