// BeamDemod top

module beamdemod (
  // West
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        smp_valid,
  input  logic [1:0]  smp_beam,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic        smp_slot,

  // East
  input  logic        clk_dec,
  input  logic        rst_dec_n,
  output logic        llr_valid,
  output logic [23:0] llr_data,
  output logic [7:0]  llr_tag,
  output logic        llr_last,
  input  logic        llr_ready,

  // North
  input  logic        clk_ctl,
  input  logic        rst_ctl_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  // South
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan ports wait for chain stitching in the flow
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out = '0;

  // Clocks and domain resets

  logic       clk_smp_gated;
  logic       clk_core_gated;
  logic       clk_dec_gated;
  logic       smp_rst_n;
  logic       core_rst_n;
  logic       dec_rst_n;
  logic       ctl_rst_n;
  logic [2:0] clock_stop;
  logic [2:0] clock_stopped;
  logic [2:0] domain_in_reset;
  logic       smp_restart;
  logic       dec_drain;
  logic       dec_idle;

  bd_clkctl u_clkctl (
    .test_mode      (test_mode),
    .clk_smp        (clk_smp),
    .clk_core       (clk_core),
    .clk_dec        (clk_dec),
    .clk_ctl        (clk_ctl),
    .rst_smp_n      (rst_smp_n),
    .rst_core_n     (rst_core_n),
    .rst_dec_n      (rst_dec_n),
    .rst_ctl_n      (rst_ctl_n),
    .clk_smp_gated  (clk_smp_gated),
    .clk_core_gated (clk_core_gated),
    .clk_dec_gated  (clk_dec_gated),
    .smp_rst_n      (smp_rst_n),
    .core_rst_n     (core_rst_n),
    .dec_rst_n      (dec_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .stop_request   (clock_stop),
    .stopped        (clock_stopped),
    .in_reset       (domain_in_reset),
    .smp_restart    (smp_restart),
    .dec_drain      (dec_drain),
    .dec_idle       (dec_idle)
  );

  // Unit resets in the core, one retiming flop each

  logic capture_rst_n;
  logic scheduler_rst_n;
  logic correlator_rst_n;
  logic covariance_rst_n;
  logic solver_rst_n;
  logic combiner_rst_n;
  logic interp_rst_n;
  logic derotate_rst_n;
  logic demap_rst_n;
  logic llr_out_rst_n;
  logic regs_rst_n;

  bd_reset_sync #(.STAGES(1)) u_capture_reset (
    .clk (clk_core_gated), .rst_in_n (core_rst_n), .test_mode (test_mode), .rst_out_n (capture_rst_n)
  );

  bd_reset_sync #(.STAGES(1)) u_scheduler_reset (
    .clk (clk_core_gated), .rst_in_n (core_rst_n), .test_mode (test_mode), .rst_out_n (scheduler_rst_n)
  );

  bd_reset_sync #(.STAGES(1)) u_correlator_reset (
    .clk (clk_core_gated), .rst_in_n (core_rst_n), .test_mode (test_mode), .rst_out_n (correlator_rst_n)
  );

  bd_reset_sync #(.STAGES(1)) u_covariance_reset (
    .clk (clk_core_gated), .rst_in_n (core_rst_n), .test_mode (test_mode), .rst_out_n (covariance_rst_n)
  );

  bd_reset_sync #(.STAGES(1)) u_solver_reset (
    .clk (clk_core_gated), .rst_in_n (core_rst_n), .test_mode (test_mode), .rst_out_n (solver_rst_n)
  );

  bd_reset_sync #(.STAGES(1)) u_combiner_reset (
    .clk (clk_core_gated), .rst_in_n (core_rst_n), .test_mode (test_mode), .rst_out_n (combiner_rst_n)
  );

  bd_reset_sync #(.STAGES(1)) u_interp_reset (
    .clk (clk_core_gated), .rst_in_n (core_rst_n), .test_mode (test_mode), .rst_out_n (interp_rst_n)
  );

  bd_reset_sync #(.STAGES(1)) u_derotate_reset (
    .clk (clk_core_gated), .rst_in_n (core_rst_n), .test_mode (test_mode), .rst_out_n (derotate_rst_n)
  );

  bd_reset_sync #(.STAGES(1)) u_demap_reset (
    .clk (clk_core_gated), .rst_in_n (core_rst_n), .test_mode (test_mode), .rst_out_n (demap_rst_n)
  );

  bd_reset_sync #(.STAGES(1)) u_llr_out_reset (
    .clk (clk_core_gated), .rst_in_n (core_rst_n), .test_mode (test_mode), .rst_out_n (llr_out_rst_n)
  );

  bd_reset_sync #(.STAGES(1)) u_regs_reset (
    .clk (clk_core_gated), .rst_in_n (core_rst_n), .test_mode (test_mode), .rst_out_n (regs_rst_n)
  );

  // Capture

  logic        sample_valid;
  logic [1:0]  sample_beam;
  logic [9:0]  sample_i;
  logic [9:0]  sample_q;
  logic        sample_slot;
  logic        sample_restart;
  logic        sample_gap;
  logic [15:0] sample_time;
  logic [7:0]  slot_count;
  logic [3:0]  snap_en0;
  logic [8:0]  snap_addr0;
  logic [31:0] snap_din0;
  logic [15:0] write_time;
  logic [15:0] valid_since;
  logic [15:0] oldest_unread;
  logic        oldest_unread_valid;
  logic        lapped;

  bd_capture u_capture (
    .test_mode           (test_mode),
    .clk_smp             (clk_smp_gated),
    .clk_smp_free        (clk_smp),
    .smp_rst_n           (smp_rst_n),
    .smp_restart         (smp_restart),
    .smp_valid           (smp_valid),
    .smp_beam            (smp_beam),
    .smp_i               (smp_i),
    .smp_q               (smp_q),
    .smp_slot            (smp_slot),
    .clk_core            (clk_core_gated),
    .clk_core_free       (clk_core),
    .rst_n               (capture_rst_n),
    .sample_valid        (sample_valid),
    .sample_beam         (sample_beam),
    .sample_i            (sample_i),
    .sample_q            (sample_q),
    .sample_slot         (sample_slot),
    .sample_restart      (sample_restart),
    .sample_gap          (sample_gap),
    .sample_time         (sample_time),
    .slot_count          (slot_count),
    .snap_en             (snap_en0),
    .snap_addr           (snap_addr0),
    .snap_wdata          (snap_din0),
    .write_time          (write_time),
    .valid_since         (valid_since),
    .oldest_unread       (oldest_unread),
    .oldest_unread_valid (oldest_unread_valid),
    .lapped              (lapped)
  );

  // Snapshot memories, written by capture and read by the combiner

  logic        snap_en1;
  logic [8:0]  snap_addr1;
  logic [31:0] snap_dout1 [4];
  logic [31:0] unused_snap_dout0 [4];

  bd_sram_512x32 u_snap0 (
    .clk0   (clk_core_gated),
    .en0    (snap_en0[0]),
    .we0    (1'b1),
    .wmask0 (4'hF),
    .addr0  (snap_addr0),
    .din0   (snap_din0),
    .dout0  (unused_snap_dout0[0]),
    .clk1   (clk_core_gated),
    .en1    (snap_en1),
    .addr1  (snap_addr1),
    .dout1  (snap_dout1[0])
  );

  bd_sram_512x32 u_snap1 (
    .clk0   (clk_core_gated),
    .en0    (snap_en0[1]),
    .we0    (1'b1),
    .wmask0 (4'hF),
    .addr0  (snap_addr0),
    .din0   (snap_din0),
    .dout0  (unused_snap_dout0[1]),
    .clk1   (clk_core_gated),
    .en1    (snap_en1),
    .addr1  (snap_addr1),
    .dout1  (snap_dout1[1])
  );

  bd_sram_512x32 u_snap2 (
    .clk0   (clk_core_gated),
    .en0    (snap_en0[2]),
    .we0    (1'b1),
    .wmask0 (4'hF),
    .addr0  (snap_addr0),
    .din0   (snap_din0),
    .dout0  (unused_snap_dout0[2]),
    .clk1   (clk_core_gated),
    .en1    (snap_en1),
    .addr1  (snap_addr1),
    .dout1  (snap_dout1[2])
  );

  bd_sram_512x32 u_snap3 (
    .clk0   (clk_core_gated),
    .en0    (snap_en0[3]),
    .we0    (1'b1),
    .wmask0 (4'hF),
    .addr0  (snap_addr0),
    .din0   (snap_din0),
    .dout0  (unused_snap_dout0[3]),
    .clk1   (clk_core_gated),
    .en1    (snap_en1),
    .addr1  (snap_addr1),
    .dout1  (snap_dout1[3])
  );

  // Scheduler and plan

  logic        core_run;
  logic [15:0] threshold;
  logic [23:0] noise;
  logic        slot_load;
  logic [7:0]  slot_load_value;
  logic        aligned;
  logic        slot_load_armed;
  logic [3:0]  bursts_lost;
  logic [2:0]  bursts_missed;
  logic        slot_skipped;
  logic        plan_en1;
  logic [7:0]  plan_addr1;
  logic [31:0] plan_dout1;
  logic        plan_en0;
  logic        plan_we0;
  logic [7:0]  plan_addr0;
  logic [31:0] plan_din0;
  logic [31:0] plan_dout0;
  logic        plan_wr_req;
  logic        plan_wr_grant;
  logic        est_en0;
  logic        est_we0;
  logic [7:0]  est_addr0;
  logic [31:0] est_din0;
  logic [31:0] est_dout0;
  logic        est_rd_req;
  logic [7:0]  est_rd_addr;
  logic        est_rd_grant;
  logic        solve_ready;
  logic        solve_start;
  logic [3:0]  solve_entry;
  logic        group_post;
  logic [1:0]  post_group;
  logic [3:0]  post_mask;
  logic        group_free;
  logic [1:0]  free_group;
  logic        since_old;
  logic        window_valid;
  logic [15:0] window_nominal;
  logic        results_hold;
  logic        bank_load;
  logic        window_close;
  logic        window_blocked;
  logic [3:0]  corr_select;
  logic [31:0] corr_word;
  logic [3:0]  corr_detected;
  logic [15:0] corr_lags;
  logic [15:0] corr_frac;
  logic [5:0]  cov_select;
  logic [31:0] cov_word;

  bd_scheduler u_scheduler (
    .clk             (clk_core_gated),
    .rst_n           (scheduler_rst_n),
    .sample_valid    (sample_valid),
    .sample_beam     (sample_beam),
    .sample_slot     (sample_slot),
    .sample_restart  (sample_restart),
    .sample_time     (sample_time),
    .slot_count      (slot_count),
    .valid_since     (valid_since),
    .run             (core_run),
    .slot_load       (slot_load),
    .slot_load_value (slot_load_value),
    .aligned         (aligned),
    .slot_load_armed (slot_load_armed),
    .bursts_lost     (bursts_lost),
    .bursts_missed   (bursts_missed),
    .slot_skipped    (slot_skipped),
    .plan_en         (plan_en1),
    .plan_addr       (plan_addr1),
    .plan_data       (plan_dout1),
    .plan_wr_req     (plan_wr_req),
    .plan_wr_grant   (plan_wr_grant),
    .est_en          (est_en0),
    .est_we          (est_we0),
    .est_addr        (est_addr0),
    .est_din         (est_din0),
    .est_rd_req      (est_rd_req),
    .est_rd_addr     (est_rd_addr),
    .est_rd_grant    (est_rd_grant),
    .solve_ready     (solve_ready),
    .solve_start     (solve_start),
    .solve_entry     (solve_entry),
    .group_post      (group_post),
    .post_group      (post_group),
    .post_mask       (post_mask),
    .group_free      (group_free),
    .group_free_id   (free_group),
    .since_old       (since_old),
    .window_valid    (window_valid),
    .window_nominal  (window_nominal),
    .results_hold    (results_hold),
    .bank_load       (bank_load),
    .window_close    (window_close),
    .window_blocked  (window_blocked),
    .corr_select     (corr_select),
    .corr_word       (corr_word),
    .corr_detected   (corr_detected),
    .corr_lags       (corr_lags),
    .corr_frac       (corr_frac),
    .cov_select      (cov_select),
    .cov_word        (cov_word)
  );

  bd_sram_256x32 u_plan (
    .clk0   (clk_core_gated),
    .en0    (plan_en0),
    .we0    (plan_we0),
    .wmask0 (4'hF),
    .addr0  (plan_addr0),
    .din0   (plan_din0),
    .dout0  (plan_dout0),
    .clk1   (clk_core_gated),
    .en1    (plan_en1),
    .addr1  (plan_addr1),
    .dout1  (plan_dout1)
  );

  // Correlator and covariance

  logic [3:0]  peak_take;
  logic [10:0] old_sum;
  logic [10:0] old_diff;

  bd_correlator u_correlator (
    .clk            (clk_core_gated),
    .rst_n          (correlator_rst_n),
    .sample_valid   (sample_valid),
    .sample_beam    (sample_beam),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_time    (sample_time),
    .threshold      (threshold),
    .window_valid   (window_valid),
    .window_nominal (window_nominal),
    .results_hold   (results_hold),
    .window_close   (window_close),
    .window_blocked (window_blocked),
    .peak_take      (peak_take),
    .old_sum        (old_sum),
    .old_diff       (old_diff),
    .corr_select    (corr_select),
    .corr_word      (corr_word),
    .corr_detected  (corr_detected),
    .corr_lags      (corr_lags),
    .corr_frac      (corr_frac)
  );

  bd_covariance u_covariance (
    .clk            (clk_core_gated),
    .rst_n          (covariance_rst_n),
    .sample_valid   (sample_valid),
    .sample_beam    (sample_beam),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_gap     (sample_gap),
    .sample_restart (sample_restart),
    .old_sum        (old_sum),
    .old_diff       (old_diff),
    .noise          (noise),
    .peak_take      (peak_take),
    .bank_load      (bank_load),
    .cov_select     (cov_select),
    .cov_word       (cov_word)
  );

  // Estimate memory, written by the scheduler and read by the solver

  logic        est_en1;
  logic [7:0]  est_addr1;
  logic [31:0] est_dout1;

  bd_sram_256x32 u_est (
    .clk0   (clk_core_gated),
    .en0    (est_en0),
    .we0    (est_we0),
    .wmask0 (4'hF),
    .addr0  (est_addr0),
    .din0   (est_din0),
    .dout0  (est_dout0),
    .clk1   (clk_core_gated),
    .en1    (est_en1),
    .addr1  (est_addr1),
    .dout1  (est_dout1)
  );

  // Solver

  logic        wgt_en0;
  logic        wgt_we0;
  logic [3:0]  wgt_wmask0;
  logic [7:0]  wgt_addr0;
  logic [31:0] wgt_din0;
  logic [31:0] wgt_dout0;
  logic        wgt_rd_req;
  logic [7:0]  wgt_rd_addr;
  logic        wgt_rd_grant;
  logic        solve_done;
  logic [3:0]  done_entry;

  bd_solver u_solver (
    .clk          (clk_core_gated),
    .rst_n        (solver_rst_n),
    .solve_start  (solve_start),
    .solve_entry  (solve_entry),
    .solve_ready  (solve_ready),
    .solve_done   (solve_done),
    .done_entry   (done_entry),
    .est_en1      (est_en1),
    .est_addr1    (est_addr1),
    .est_dout1    (est_dout1),
    .wgt_en0      (wgt_en0),
    .wgt_we0      (wgt_we0),
    .wgt_wmask0   (wgt_wmask0),
    .wgt_addr0    (wgt_addr0),
    .wgt_din0     (wgt_din0),
    .wgt_rd_req   (wgt_rd_req),
    .wgt_rd_addr  (wgt_rd_addr),
    .wgt_rd_grant (wgt_rd_grant)
  );

  // Weight memory, written by the solver and read by the combiner

  logic        wgt_en1;
  logic [7:0]  wgt_addr1;
  logic [31:0] wgt_dout1;

  bd_sram_256x32 u_wgt (
    .clk0   (clk_core_gated),
    .en0    (wgt_en0),
    .we0    (wgt_we0),
    .wmask0 (wgt_wmask0),
    .addr0  (wgt_addr0),
    .din0   (wgt_din0),
    .dout0  (wgt_dout0),
    .clk1   (clk_core_gated),
    .en1    (wgt_en1),
    .addr1  (wgt_addr1),
    .dout1  (wgt_dout1)
  );

  // Combiner

  logic [5:0]  llr_free;
  logic        beat_valid;
  logic [23:0] beat_data;
  logic [7:0]  beat_tag;
  logic        beat_last;
  logic        burst_lost;
  logic        burst_done;
  logic        comb_valid;
  logic [11:0] comb_i;
  logic [11:0] comb_q;
  logic        comb_erase;
  logic [1:0]  comb_burst;
  logic        comb_first;
  logic        comb_last;
  logic [3:0]  comb_frac;
  logic [1:0]  comb_mod;
  logic [7:0]  comb_tag;

  bd_combiner u_combiner (
    .clk                 (clk_core_gated),
    .rst_n               (combiner_rst_n),
    .group_post          (group_post),
    .post_group          (post_group),
    .post_mask           (post_mask),
    .group_free          (group_free),
    .free_group          (free_group),
    .since_old           (since_old),
    .solve_done          (solve_done),
    .done_entry          (done_entry),
    .wgt_en1             (wgt_en1),
    .wgt_addr1           (wgt_addr1),
    .wgt_dout1           (wgt_dout1),
    .snap_en1            (snap_en1),
    .snap_addr1          (snap_addr1),
    .snap_dout1_0        (snap_dout1[0]),
    .snap_dout1_1        (snap_dout1[1]),
    .snap_dout1_2        (snap_dout1[2]),
    .snap_dout1_3        (snap_dout1[3]),
    .write_time          (write_time),
    .valid_since         (valid_since),
    .lapped              (lapped),
    .oldest_unread       (oldest_unread),
    .oldest_unread_valid (oldest_unread_valid),
    .llr_free            (llr_free),
    .beat_valid          (beat_valid),
    .burst_lost          (burst_lost),
    .comb_valid          (comb_valid),
    .comb_i              (comb_i),
    .comb_q              (comb_q),
    .comb_erase          (comb_erase),
    .comb_burst          (comb_burst),
    .comb_first          (comb_first),
    .comb_last           (comb_last),
    .comb_frac           (comb_frac),
    .comb_mod            (comb_mod),
    .comb_tag            (comb_tag)
  );

  // Interpolation, derotation and demapping

  logic        sym_valid;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic        sym_erase;
  logic [1:0]  sym_burst;
  logic [3:0]  sym_index;
  logic        sym_last;
  logic [1:0]  sym_mod;
  logic [7:0]  sym_tag;
  logic        rot_valid;
  logic [11:0] rot_i;
  logic [11:0] rot_q;
  logic        rot_erase;
  logic        rot_last;
  logic [1:0]  rot_mod;
  logic [7:0]  rot_tag;

  bd_interp u_interp (
    .clk        (clk_core_gated),
    .rst_n      (interp_rst_n),
    .comb_valid (comb_valid),
    .comb_i     (comb_i),
    .comb_q     (comb_q),
    .comb_erase (comb_erase),
    .comb_burst (comb_burst),
    .comb_first (comb_first),
    .comb_last  (comb_last),
    .comb_frac  (comb_frac),
    .comb_mod   (comb_mod),
    .comb_tag   (comb_tag),
    .sym_valid  (sym_valid),
    .sym_i      (sym_i),
    .sym_q      (sym_q),
    .sym_erase  (sym_erase),
    .sym_burst  (sym_burst),
    .sym_index  (sym_index),
    .sym_last   (sym_last),
    .sym_mod    (sym_mod),
    .sym_tag    (sym_tag)
  );

  bd_derotate u_derotate (
    .clk       (clk_core_gated),
    .rst_n     (derotate_rst_n),
    .sym_valid (sym_valid),
    .sym_i     (sym_i),
    .sym_q     (sym_q),
    .sym_erase (sym_erase),
    .sym_burst (sym_burst),
    .sym_index (sym_index),
    .sym_last  (sym_last),
    .sym_mod   (sym_mod),
    .sym_tag   (sym_tag),
    .rot_valid (rot_valid),
    .rot_i     (rot_i),
    .rot_q     (rot_q),
    .rot_erase (rot_erase),
    .rot_last  (rot_last),
    .rot_mod   (rot_mod),
    .rot_tag   (rot_tag)
  );

  bd_demap u_demap (
    .clk        (clk_core_gated),
    .rst_n      (demap_rst_n),
    .rot_valid  (rot_valid),
    .rot_i      (rot_i),
    .rot_q      (rot_q),
    .rot_erase  (rot_erase),
    .rot_last   (rot_last),
    .rot_mod    (rot_mod),
    .rot_tag    (rot_tag),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_tag   (beat_tag),
    .beat_last  (beat_last),
    .burst_done (burst_done)
  );

  // LLR port

  bd_llr_out u_llr_out (
    .test_mode     (test_mode),
    .clk_core      (clk_core_gated),
    .clk_core_free (clk_core),
    .rst_n         (llr_out_rst_n),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_tag      (beat_tag),
    .beat_last     (beat_last),
    .llr_free      (llr_free),
    .clk_dec       (clk_dec_gated),
    .clk_dec_free  (clk_dec),
    .dec_rst_n     (dec_rst_n),
    .dec_drain     (dec_drain),
    .dec_idle      (dec_idle),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .llr_tag       (llr_tag),
    .llr_last      (llr_last),
    .llr_ready     (llr_ready)
  );

  // Register port

  bd_regs u_regs (
    .clk_ctl         (clk_ctl),
    .ctl_rst_n       (ctl_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_err         (reg_err),
    .reg_rdata       (reg_rdata),
    .clock_stop      (clock_stop),
    .clock_stopped   (clock_stopped),
    .domain_in_reset (domain_in_reset),
    .clk_core        (clk_core_gated),
    .rst_n           (regs_rst_n),
    .core_run        (core_run),
    .threshold       (threshold),
    .noise           (noise),
    .slot_load       (slot_load),
    .slot_load_value (slot_load_value),
    .aligned         (aligned),
    .slot_load_armed (slot_load_armed),
    .burst_done      (burst_done),
    .bursts_lost     (bursts_lost),
    .burst_dropped   (burst_lost),
    .bursts_missed   (bursts_missed),
    .slot_skipped    (slot_skipped),
    .gap_word        (sample_gap),
    .plan_en         (plan_en0),
    .plan_we         (plan_we0),
    .plan_addr       (plan_addr0),
    .plan_wdata      (plan_din0),
    .plan_rdata      (plan_dout0),
    .plan_wr_req     (plan_wr_req),
    .plan_wr_grant   (plan_wr_grant),
    .est_rd_req      (est_rd_req),
    .est_rd_addr     (est_rd_addr),
    .est_rd_grant    (est_rd_grant),
    .est_rdata       (est_dout0),
    .wgt_rd_req      (wgt_rd_req),
    .wgt_rd_addr     (wgt_rd_addr),
    .wgt_rd_grant    (wgt_rd_grant),
    .wgt_rdata       (wgt_dout0)
  );

endmodule
