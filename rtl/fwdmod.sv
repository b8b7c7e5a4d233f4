module fwdmod #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [31:0] sym_data,
  input  logic [4:0]  sym_user,
  input  logic        sym_valid,
  output logic        sym_ready,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_valid,
  input  logic        epoch_strobe,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_first,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_first,
  output logic        ring_out_valid,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // lane count
  // 3 lanes give 128-cycle frames (14.4 Msps) and three banks that hold exactly the 24 frames one
  // output reads, so the frame being written has no free slot. 6 lanes need two-cycle user slots,
  // but the single-port state memory needs three accesses a user, and a 48-bit word holds four taps.
  if (LANES != 4) begin : g_lanes_check
    $error("fwdmod: LANES must be 4; 3 lanes leave the written frame no history slot and miss 19.2 Msps, 6 lanes need two-cycle user slots on a single-port state memory");
  end

  // clocks and resets
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic core_sees_ring_rst_n;
  logic ring_sees_core_rst_n;

  clock_mux u_ring_clock_mux (
    .clk0    (clk_ring),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (ring_clk)
  );

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  reset_sync u_ring_reset_in_core (
    .clk       (clk_core),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .rst_n_out (core_sees_ring_rst_n)
  );

  reset_sync u_core_reset_in_ring (
    .clk       (ring_clk),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (ring_sees_core_rst_n)
  );

  // frame sequencer
  logic       ctrl_run;
  logic       seq_running;
  logic [6:0] seq_cycle;
  logic       seq_frame_start;
  logic       seq_lead;
  logic       seq_cut;
  logic       seq_flush;
  logic       seq_reload;
  logic [4:0] seq_frame;
  logic [7:0] seq_epoch_frame;
  logic       ev_epoch_cut;
  logic       ev_epoch_ignored;

  frame_seq u_frame_seq (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .epoch_strobe     (epoch_strobe),
    .run              (ctrl_run),
    .running          (seq_running),
    .cycle            (seq_cycle),
    .frame_start      (seq_frame_start),
    .lead             (seq_lead),
    .cut              (seq_cut),
    .flush            (seq_flush),
    .reload           (seq_reload),
    .frame            (seq_frame),
    .epoch_frame      (seq_epoch_frame),
    .ev_epoch_cut     (ev_epoch_cut),
    .ev_epoch_ignored (ev_epoch_ignored)
  );

  // symbol input
  logic        head_req;
  logic [4:0]  head_user;
  logic        head_valid;
  logic [31:0] head_word;
  logic        pop;
  logic [4:0]  pop_user;
  logic [31:0] user_enabled;
  logic        ev_overflow;
  logic [4:0]  ev_overflow_user;
  logic        ev_stall;

  sym_in u_sym_in (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .sym_data         (sym_data),
    .sym_user         (sym_user),
    .sym_valid        (sym_valid),
    .sym_ready        (sym_ready),
    .head_req         (head_req),
    .head_user        (head_user),
    .head_valid       (head_valid),
    .head_word        (head_word),
    .pop              (pop),
    .pop_user         (pop_user),
    .user_enabled     (user_enabled),
    .ev_overflow      (ev_overflow),
    .ev_overflow_user (ev_overflow_user),
    .ev_stall         (ev_stall)
  );

  // spreader
  logic [31:0] active;
  logic [4:0]  seed_user;
  logic [28:0] seed_value;
  logic [4:0]  lookup_user;
  logic [4:0]  lookup_bin;
  logic        word_req;
  logic        word_write;
  logic [5:0]  word_addr;
  logic [63:0] word_wdata;
  logic        word_done;
  logic [63:0] word_rdata;
  logic        samp_valid;
  logic [15:0] samp_i;
  logic [15:0] samp_q;
  logic [15:0] samp_phase;
  logic [7:0]  samp_doppler;
  logic [4:0]  samp_bin;
  logic [4:0]  samp_frame;
  logic [7:0]  samp_epoch_frame;
  logic        ev_underrun;
  logic [4:0]  ev_underrun_user;

  spreader u_spreader (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .running          (seq_running),
    .cycle            (seq_cycle),
    .frame_start      (seq_frame_start),
    .lead             (seq_lead),
    .cut              (seq_cut),
    .flush            (seq_flush),
    .reload           (seq_reload),
    .frame            (seq_frame),
    .epoch_frame      (seq_epoch_frame),
    .active           (active),
    .seed_user        (seed_user),
    .seed_value       (seed_value),
    .lookup_user      (lookup_user),
    .lookup_bin       (lookup_bin),
    .head_req         (head_req),
    .head_user        (head_user),
    .head_valid       (head_valid),
    .head_word        (head_word),
    .pop              (pop),
    .pop_user         (pop_user),
    .user_enabled     (user_enabled),
    .word_req         (word_req),
    .word_write       (word_write),
    .word_addr        (word_addr),
    .word_wdata       (word_wdata),
    .word_done        (word_done),
    .word_rdata       (word_rdata),
    .samp_valid       (samp_valid),
    .samp_i           (samp_i),
    .samp_q           (samp_q),
    .samp_phase       (samp_phase),
    .samp_doppler     (samp_doppler),
    .samp_bin         (samp_bin),
    .samp_frame       (samp_frame),
    .samp_epoch_frame (samp_epoch_frame),
    .ev_underrun      (ev_underrun),
    .ev_underrun_user (ev_underrun_user)
  );

  // rotator
  logic        rot_valid;
  logic [15:0] rot_i;
  logic [15:0] rot_q;
  logic [4:0]  rot_bin;
  logic        rot_half;

  rotator u_rotator (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .flush            (seq_flush),
    .samp_valid       (samp_valid),
    .samp_i           (samp_i),
    .samp_q           (samp_q),
    .samp_phase       (samp_phase),
    .samp_doppler     (samp_doppler),
    .samp_bin         (samp_bin),
    .samp_frame       (samp_frame),
    .samp_epoch_frame (samp_epoch_frame),
    .rot_valid        (rot_valid),
    .rot_i            (rot_i),
    .rot_q            (rot_q),
    .rot_bin          (rot_bin),
    .rot_half         (rot_half)
  );

  // bin map and bin buffer
  logic        binmap_we;
  logic [4:0]  binmap_user;
  logic [4:0]  binmap_bin;
  logic [4:0]  cfg_bin_user;
  logic [4:0]  cfg_bin_value;
  logic        ifft_rd_en;
  logic [4:0]  ifft_rd_bin;
  logic        ifft_rd_half;
  logic [31:0] ifft_rd_data;
  logic        ev_bin_conflict;

  bin_map u_bin_map (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .flush           (seq_flush),
    .frame_start     (seq_frame_start),
    .frame           (seq_frame),
    .rot_valid       (rot_valid),
    .rot_i           (rot_i),
    .rot_q           (rot_q),
    .rot_bin         (rot_bin),
    .rot_half        (rot_half),
    .binmap_we       (binmap_we),
    .binmap_user     (binmap_user),
    .binmap_bin      (binmap_bin),
    .lookup_user     (lookup_user),
    .lookup_bin      (lookup_bin),
    .cfg_bin_user    (cfg_bin_user),
    .cfg_bin_value   (cfg_bin_value),
    .ifft_rd_en      (ifft_rd_en),
    .ifft_rd_bin     (ifft_rd_bin),
    .ifft_rd_half    (ifft_rd_half),
    .ifft_rd_data    (ifft_rd_data),
    .ev_bin_conflict (ev_bin_conflict)
  );

  // ifft
  logic        hist_wr_en;
  logic [4:0]  hist_wr_frame;
  logic [4:0]  hist_wr_index;
  logic [31:0] hist_wr_data;
  logic        hist_frame_done;

  ifft32 u_ifft32 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .flush           (seq_flush),
    .frame_start     (seq_frame_start),
    .cycle           (seq_cycle),
    .frame           (seq_frame),
    .ifft_rd_en      (ifft_rd_en),
    .ifft_rd_bin     (ifft_rd_bin),
    .ifft_rd_half    (ifft_rd_half),
    .ifft_rd_data    (ifft_rd_data),
    .hist_wr_en      (hist_wr_en),
    .hist_wr_frame   (hist_wr_frame),
    .hist_wr_index   (hist_wr_index),
    .hist_wr_data    (hist_wr_data),
    .hist_frame_done (hist_frame_done)
  );

  // history and synthesis filter
  logic                   hist_rd_en;
  logic [4:0]             hist_rd_frame;
  logic [2:0]             hist_rd_step;
  logic [3:0]             hist_rd_sample;
  logic [LANES*32-1:0]    lane_sample;
  logic                   coef_req;
  logic                   coef_write;
  logic [7:0]             coef_addr;
  logic [47:0]            coef_wdata;
  logic                   coef_done;
  logic [47:0]            coef_rdata;

  history #(
    .LANES (LANES)
  ) u_history (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .flush           (seq_flush),
    .hist_wr_en      (hist_wr_en),
    .hist_wr_frame   (hist_wr_frame),
    .hist_wr_index   (hist_wr_index),
    .hist_wr_data    (hist_wr_data),
    .hist_frame_done (hist_frame_done),
    .hist_rd_en      (hist_rd_en),
    .hist_rd_frame   (hist_rd_frame),
    .hist_rd_step    (hist_rd_step),
    .hist_rd_sample  (hist_rd_sample),
    .lane_sample     (lane_sample)
  );

  synth_filter #(
    .LANES (LANES)
  ) u_synth_filter (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .flush         (seq_flush),
    .running        (seq_running),
    .frame_start    (seq_frame_start),
    .frame          (seq_frame),
    .hist_rd_en     (hist_rd_en),
    .hist_rd_frame  (hist_rd_frame),
    .hist_rd_step   (hist_rd_step),
    .hist_rd_sample (hist_rd_sample),
    .lane_sample    (lane_sample),
    .coef_req      (coef_req),
    .coef_write    (coef_write),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_done     (coef_done),
    .coef_rdata    (coef_rdata),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_valid     (out_valid)
  );

  // register ring
  logic        ring_req;
  logic        ring_read;
  logic [15:0] ring_addr;
  logic [63:0] ring_wdata;
  logic        core_ack;
  logic [63:0] core_rdata;
  logic [1:0]  core_result;

  ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .core_rst_n     (ring_sees_core_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_first  (ring_in_first),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_first (ring_out_first),
    .ring_out_valid (ring_out_valid),
    .ring_req       (ring_req),
    .ring_read      (ring_read),
    .ring_addr      (ring_addr),
    .ring_wdata     (ring_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .core_result    (core_result)
  );

  cfg_regs u_cfg_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .ring_rst_n       (core_sees_ring_rst_n),
    .scan_en          (scan_en),
    .ring_req         (ring_req),
    .ring_read        (ring_read),
    .ring_addr        (ring_addr),
    .ring_wdata       (ring_wdata),
    .core_ack         (core_ack),
    .core_rdata       (core_rdata),
    .core_result      (core_result),
    .running          (seq_running),
    .cut              (seq_cut),
    .frame_start      (seq_frame_start),
    .ctrl_run         (ctrl_run),
    .active           (active),
    .seed_user        (seed_user),
    .seed_value       (seed_value),
    .binmap_we        (binmap_we),
    .binmap_user      (binmap_user),
    .binmap_bin       (binmap_bin),
    .cfg_bin_user     (cfg_bin_user),
    .cfg_bin_value    (cfg_bin_value),
    .word_req         (word_req),
    .word_write       (word_write),
    .word_addr        (word_addr),
    .word_wdata       (word_wdata),
    .word_done        (word_done),
    .word_rdata       (word_rdata),
    .coef_req         (coef_req),
    .coef_write       (coef_write),
    .coef_addr        (coef_addr),
    .coef_wdata       (coef_wdata),
    .coef_done        (coef_done),
    .coef_rdata       (coef_rdata),
    .ev_epoch_cut     (ev_epoch_cut),
    .ev_epoch_ignored (ev_epoch_ignored),
    .ev_bin_conflict  (ev_bin_conflict),
    .ev_stall         (ev_stall),
    .ev_underrun      (ev_underrun),
    .ev_underrun_user (ev_underrun_user),
    .ev_overflow      (ev_overflow),
    .ev_overflow_user (ev_overflow_user)
  );

  // scan outputs stay low until insertion
  assign scan_out = '0;

endmodule
