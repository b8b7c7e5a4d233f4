module read_enable_miter #(
  parameter bit FIXED_START = 1'b0
) (
  input  logic        clk,
  input  logic        reset_input_n,
  input  logic        epoch_input,
  input  logic        run_input,
  input  logic        rot_valid,
  input  logic [15:0] rot_i,
  input  logic [15:0] rot_q,
  input  logic [4:0]  rot_bin,
  input  logic        rot_half,
  input  logic        binmap_we,
  input  logic [4:0]  binmap_user,
  input  logic [4:0]  binmap_bin,
  input  logic [4:0]  lookup_user,
  input  logic [4:0]  cfg_bin_user,
  input  logic [31:0] bin_read_value
);

  // reset and epoch
  // the bad-input run takes one epoch at a fixed cycle and no reset after the first cycle, which makes its
  // control constant in each unrolled cycle, so that the deep counterexample is found quickly
  logic       started = 1'b0;
  logic [1:0] count = '0;
  logic       rst_n;
  logic       epoch_strobe;
  logic       run;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (count != 2'd3) begin
      count <= count + 2'd1;
    end
  end

  assign rst_n = FIXED_START ? started : reset_input_n;
  assign epoch_strobe = FIXED_START ? count == 2'd2 : epoch_input;
  assign run = FIXED_START ? 1'b1 : run_input;

  // shared frame sequencer
  logic       flush;
  logic       frame_start;
  logic [6:0] cycle;
  logic [4:0] frame;

  frame_seq u_frame_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .epoch_strobe     (epoch_strobe),
    .run              (run),
    .running          (),
    .cycle            (cycle),
    .frame_start      (frame_start),
    .lead             (),
    .cut              (),
    .flush            (flush),
    .reload           (),
    .frame            (frame),
    .epoch_frame      (),
    .ev_epoch_cut     (),
    .ev_epoch_ignored ()
  );

  // original and mutant, each with its own bin map
  logic        gold_rd_en;
  logic [4:0]  gold_rd_bin;
  logic        gold_rd_half;
  logic [31:0] gold_rd_data;
  logic        gold_wr_en;
  logic [4:0]  gold_wr_frame;
  logic [4:0]  gold_wr_index;
  logic [31:0] gold_wr_data;
  logic        gold_frame_done;
  logic [4:0]  gold_lookup_bin;
  logic [4:0]  gold_cfg_bin_value;
  logic        gold_bin_conflict;
  logic        gate_rd_en;
  logic [4:0]  gate_rd_bin;
  logic        gate_rd_half;
  logic [31:0] gate_rd_data;
  logic        gate_wr_en;
  logic [4:0]  gate_wr_frame;
  logic [4:0]  gate_wr_index;
  logic [31:0] gate_wr_data;
  logic        gate_frame_done;
  logic [4:0]  gate_lookup_bin;
  logic [4:0]  gate_cfg_bin_value;
  logic        gate_bin_conflict;

  ifft32 gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .flush           (flush),
    .frame_start     (frame_start),
    .cycle           (cycle),
    .frame           (frame),
    .ifft_rd_en      (gold_rd_en),
    .ifft_rd_bin     (gold_rd_bin),
    .ifft_rd_half    (gold_rd_half),
    .ifft_rd_data    (gold_rd_data),
    .hist_wr_en      (gold_wr_en),
    .hist_wr_frame   (gold_wr_frame),
    .hist_wr_index   (gold_wr_index),
    .hist_wr_data    (gold_wr_data),
    .hist_frame_done (gold_frame_done)
  );

  ifft32_mutant gate (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .flush           (flush),
    .frame_start     (frame_start),
    .cycle           (cycle),
    .frame           (frame),
    .ifft_rd_en      (gate_rd_en),
    .ifft_rd_bin     (gate_rd_bin),
    .ifft_rd_half    (gate_rd_half),
    .ifft_rd_data    (gate_rd_data),
    .hist_wr_en      (gate_wr_en),
    .hist_wr_frame   (gate_wr_frame),
    .hist_wr_index   (gate_wr_index),
    .hist_wr_data    (gate_wr_data),
    .hist_frame_done (gate_frame_done)
  );

  bin_map gold_bins (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .flush           (flush),
    .frame_start     (frame_start),
    .frame           (frame),
    .rot_valid       (rot_valid),
    .rot_i           (rot_i),
    .rot_q           (rot_q),
    .rot_bin         (rot_bin),
    .rot_half        (rot_half),
    .binmap_we       (binmap_we),
    .binmap_user     (binmap_user),
    .binmap_bin      (binmap_bin),
    .lookup_user     (lookup_user),
    .lookup_bin      (gold_lookup_bin),
    .cfg_bin_user    (cfg_bin_user),
    .cfg_bin_value   (gold_cfg_bin_value),
    .ifft_rd_en      (gold_rd_en),
    .ifft_rd_bin     (gold_rd_bin),
    .ifft_rd_half    (gold_rd_half),
    .ifft_rd_data    (gold_rd_data),
    .ev_bin_conflict (gold_bin_conflict)
  );

  bin_map gate_bins (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .flush           (flush),
    .frame_start     (frame_start),
    .frame           (frame),
    .rot_valid       (rot_valid),
    .rot_i           (rot_i),
    .rot_q           (rot_q),
    .rot_bin         (rot_bin),
    .rot_half        (rot_half),
    .binmap_we       (binmap_we),
    .binmap_user     (binmap_user),
    .binmap_bin      (binmap_bin),
    .lookup_user     (lookup_user),
    .lookup_bin      (gate_lookup_bin),
    .cfg_bin_user    (cfg_bin_user),
    .cfg_bin_value   (gate_cfg_bin_value),
    .ifft_rd_en      (gate_rd_en),
    .ifft_rd_bin     (gate_rd_bin),
    .ifft_rd_half    (gate_rd_half),
    .ifft_rd_data    (gate_rd_data),
    .ev_bin_conflict (gate_bin_conflict)
  );

  // one bin buffer
  // both copies see one read value in a cycle, which is sound because they read one address whenever both
  // read, as asserted below, and the writes come from the shared rotator inputs
  assign gold_bins.u_bins.g_macro.u_macro.read_value = bin_read_value;
  assign gate_bins.u_bins.g_macro.u_macro.read_value = bin_read_value;

  // the run starts from a core reset
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // outputs, in every cycle
  // history takes hist_wr_data only with hist_wr_en
  always_ff @(posedge clk) begin
    if (started) begin
      assert (gold_wr_en == gate_wr_en);
      assert (gold_wr_frame == gate_wr_frame);
      assert (gold_wr_index == gate_wr_index);
      assert (gold_frame_done == gate_frame_done);
      assert (!gold_wr_en || gold_wr_data == gate_wr_data);
      assert (gold_lookup_bin == gate_lookup_bin);
      assert (gold_cfg_bin_value == gate_cfg_bin_value);
      assert (gold_bin_conflict == gate_bin_conflict);
      assert (!(gold_rd_en && gate_rd_en) || (gold_rd_half == gate_rd_half && gold_rd_bin == gate_rd_bin));
    end
  end

  // control invariants
  // the mutant keeps its read enable high after read 31, so only the read enable and the data that it lets
  // into the first stage differ
  logic       busy;
  logic [6:0] step;

  assign busy = gold.busy_q;
  assign step = gold.step_q;

  always_ff @(posedge clk) begin
    if (started) begin
      assert (!u_frame_seq.rise_d1_q || u_frame_seq.strobe_last_q);
      assert (!(u_frame_seq.cut_d1_q || u_frame_seq.stop_d1_q) || u_frame_seq.rise_d1_q);
      assert (!(u_frame_seq.cut_d2_q || u_frame_seq.stop_d2_q) || u_frame_seq.rise_d2_q);
      assert (!(u_frame_seq.cut_d1_q && u_frame_seq.stop_d1_q));
      assert (!(u_frame_seq.cut_d2_q && u_frame_seq.stop_d2_q));
      assert (u_frame_seq.running_q == u_frame_seq.running_seq_q);
      assert (!gold.start_q || cycle == 7'd16);
      assert (!busy || (step <= 7'd72 && cycle == step + 7'd17 && u_frame_seq.running_seq_q));
      assert (!gold.previous_q || gold.seen_q);
      assert (!gold.previous_q || (u_frame_seq.running_seq_q && !u_frame_seq.cut_d1_q && !u_frame_seq.cut_d2_q));
      assert (!gold.start_q || gold.previous_q);
      assert (gold.ifft_rd_en == (busy && step <= 7'd31));
      assert (!gold.ifft_rd_en || gate.ifft_rd_en);
      assert (gold.hist_wr_en == (busy && step >= 7'd41));
      assert (gold.seen_q == gate.seen_q);
      assert (gold.previous_q == gate.previous_q);
      assert (gold.start_q == gate.start_q);
      assert (gold.twiddle_start_q == gate.twiddle_start_q);
      assert (gold.busy_q == gate.busy_q);
      assert (gold.step_q == gate.step_q);
      assert (gold.hist_wr_en == gate.hist_wr_en);
      assert (gold.hist_wr_frame == gate.hist_wr_frame);
      assert (gold.hist_wr_index == gate.hist_wr_index);
      assert (gold.hist_frame_done == gate.hist_frame_done);
      assert (gold_bins.written_q == gate_bins.written_q);
      assert (gold_bins.held_write_q == gate_bins.held_write_q);
      assert (gold_bins.held_user_q == gate_bins.held_user_q);
      assert (gold_bins.held_bin_q == gate_bins.held_bin_q);
      assert (gold_bins.bin_of_user_q == gate_bins.bin_of_user_q);
      assert (gold_bins.ev_bin_conflict == gate_bins.ev_bin_conflict);
    end
  end

  // datapath invariants
  // every stage register holds, at step s of a transform, a value derived from samples of this transform's 32
  // reads or one left over from before; the copies agree on the first kind, whose window of steps is given
  // for each register from the stage's start step
  logic tick;

  assign tick = (gold.start_q && !flush) || gold.busy_q;

  for (genvar t = 0; t < 5; t++) begin : g_stage
    localparam int SPAN = 16 >> t;
    localparam int START = (t == 0) ? 2 : (t == 1) ? 20 : (t == 2) ? 30 : (t == 3) ? 36 : 39;
    localparam int NEXT_START = (t == 0) ? 20 : (t == 1) ? 30 : (t == 2) ? 36 : (t == 3) ? 39 : 41;
    localparam int POSITION_BITS = 5 - t;

    logic result_valid;

    assign result_valid = busy && step >= 7'(NEXT_START) && step <= 7'(NEXT_START + 31);

    always_ff @(posedge clk) begin
      if (started) begin
        assert (gold.g_stage[t].position_q == gate.g_stage[t].position_q);
        assert (!busy || gold.g_stage[t].position_q == POSITION_BITS'(step - 7'(START)));
        assert (!result_valid || gold.g_stage[t].result_re_q == gate.g_stage[t].result_re_q);
        assert (!result_valid || gold.g_stage[t].result_im_q == gate.g_stage[t].result_im_q);
      end
    end

    // twiddle products, whose registers are cut out of both copies (read_enable.sby) and kept only as equal
    // where their operands were equal at the last tick
    if (t < 2) begin : g_general
      logic pair_valid;
      logic partial_valid;
      logic low_valid;
      logic second_half;
      logic same_common_q;
      logic same_imag_q;
      logic same_real_q;
      logic same_imag_low_q;
      logic same_real_low_q;

      assign pair_valid = busy && step >= 7'(START + SPAN) && step <= 7'(START + SPAN + 31);
      assign partial_valid = busy && step >= 7'(START + SPAN + 1) && step <= 7'(START + SPAN + 32);
      assign low_valid = partial_valid && (!gold.g_stage[t].g_general.pass_q || (step >= 7'(START + 1) && step <= 7'(START + 32)));
      assign second_half = gold.g_stage[t].second_half;

      always_ff @(posedge clk) begin
        same_common_q <= tick && gold.g_stage[t].g_general.pair_sum_q == gate.g_stage[t].g_general.pair_sum_q
                         && gold.g_stage[t].g_general.common_digits_q == gate.g_stage[t].g_general.common_digits_q;
        same_imag_q <= tick && gold.g_stage[t].line_re[SPAN-1] == gate.g_stage[t].line_re[SPAN-1]
                       && gold.g_stage[t].g_general.imag_digits_q == gate.g_stage[t].g_general.imag_digits_q;
        same_real_q <= tick && gold.g_stage[t].line_im[SPAN-1] == gate.g_stage[t].line_im[SPAN-1]
                       && gold.g_stage[t].g_general.real_digits_q == gate.g_stage[t].g_general.real_digits_q;
        same_imag_low_q <= tick && gold.g_stage[t].second_half == gate.g_stage[t].second_half
                           && (second_half ? (gold.g_stage[t].line_im[SPAN-1] == gate.g_stage[t].line_im[SPAN-1]
                                              && gold.stage_im[t] == gate.stage_im[t])
                                           : (gold.g_stage[t].line_re[SPAN-1] == gate.g_stage[t].line_re[SPAN-1]
                                              && gold.g_stage[t].g_general.imag_digits_q == gate.g_stage[t].g_general.imag_digits_q));
        same_real_low_q <= tick && gold.g_stage[t].second_half == gate.g_stage[t].second_half
                           && (second_half ? (gold.g_stage[t].line_re[SPAN-1] == gate.g_stage[t].line_re[SPAN-1]
                                              && gold.stage_re[t] == gate.stage_re[t])
                                           : (gold.g_stage[t].line_im[SPAN-1] == gate.g_stage[t].line_im[SPAN-1]
                                              && gold.g_stage[t].g_general.real_digits_q == gate.g_stage[t].g_general.real_digits_q));
      end

      always_comb begin
        if (same_common_q) begin
          assume (gold.g_stage[t].g_general.common_low_bottom_q == gate.g_stage[t].g_general.common_low_bottom_q);
          assume (gold.g_stage[t].g_general.common_low_top_q == gate.g_stage[t].g_general.common_low_top_q);
          assume (gold.g_stage[t].g_general.common_high_bottom_q == gate.g_stage[t].g_general.common_high_bottom_q);
          assume (gold.g_stage[t].g_general.common_high_top_q == gate.g_stage[t].g_general.common_high_top_q);
        end
        if (same_imag_q) begin
          assume (gold.g_stage[t].g_general.imag_low_top_q == gate.g_stage[t].g_general.imag_low_top_q);
          assume (gold.g_stage[t].g_general.imag_high_bottom_q == gate.g_stage[t].g_general.imag_high_bottom_q);
          assume (gold.g_stage[t].g_general.imag_high_top_q == gate.g_stage[t].g_general.imag_high_top_q);
        end
        if (same_real_q) begin
          assume (gold.g_stage[t].g_general.real_low_top_q == gate.g_stage[t].g_general.real_low_top_q);
          assume (gold.g_stage[t].g_general.real_high_bottom_q == gate.g_stage[t].g_general.real_high_bottom_q);
          assume (gold.g_stage[t].g_general.real_high_top_q == gate.g_stage[t].g_general.real_high_top_q);
        end
        if (same_imag_low_q) begin
          assume (gold.g_stage[t].g_general.imag_low_bottom_q == gate.g_stage[t].g_general.imag_low_bottom_q);
        end
        if (same_real_low_q) begin
          assume (gold.g_stage[t].g_general.real_low_bottom_q == gate.g_stage[t].g_general.real_low_bottom_q);
        end
      end

      always_ff @(posedge clk) begin
        if (started) begin
          assert (gold.g_stage[t].g_general.common_digits_q == gate.g_stage[t].g_general.common_digits_q);
          assert (gold.g_stage[t].g_general.imag_digits_q == gate.g_stage[t].g_general.imag_digits_q);
          assert (gold.g_stage[t].g_general.real_digits_q == gate.g_stage[t].g_general.real_digits_q);
          assert (gold.g_stage[t].g_general.pass_q == gate.g_stage[t].g_general.pass_q);
          assert (!pair_valid || gold.g_stage[t].g_general.pair_sum_q == gate.g_stage[t].g_general.pair_sum_q);
          assert (!partial_valid || gold.g_stage[t].g_general.common_low_bottom_q == gate.g_stage[t].g_general.common_low_bottom_q);
          assert (!partial_valid || gold.g_stage[t].g_general.common_low_top_q == gate.g_stage[t].g_general.common_low_top_q);
          assert (!partial_valid || gold.g_stage[t].g_general.common_high_bottom_q == gate.g_stage[t].g_general.common_high_bottom_q);
          assert (!partial_valid || gold.g_stage[t].g_general.common_high_top_q == gate.g_stage[t].g_general.common_high_top_q);
          assert (!partial_valid || gold.g_stage[t].g_general.imag_low_top_q == gate.g_stage[t].g_general.imag_low_top_q);
          assert (!partial_valid || gold.g_stage[t].g_general.imag_high_bottom_q == gate.g_stage[t].g_general.imag_high_bottom_q);
          assert (!partial_valid || gold.g_stage[t].g_general.imag_high_top_q == gate.g_stage[t].g_general.imag_high_top_q);
          assert (!partial_valid || gold.g_stage[t].g_general.real_low_top_q == gate.g_stage[t].g_general.real_low_top_q);
          assert (!partial_valid || gold.g_stage[t].g_general.real_high_bottom_q == gate.g_stage[t].g_general.real_high_bottom_q);
          assert (!partial_valid || gold.g_stage[t].g_general.real_high_top_q == gate.g_stage[t].g_general.real_high_top_q);
          assert (!low_valid || gold.g_stage[t].g_general.imag_low_bottom_q == gate.g_stage[t].g_general.imag_low_bottom_q);
          assert (!low_valid || gold.g_stage[t].g_general.real_low_bottom_q == gate.g_stage[t].g_general.real_low_bottom_q);
        end
      end
    end

    // diagonal twiddles, whose result registers are cut like the products
    if (t == 2) begin : g_diagonal
      logic [6:0] offset_before;
      logic       operand_valid;
      logic       same_result_re_q;
      logic       same_result_im_q;

      assign offset_before = step - 7'(START + 1);
      assign operand_valid = busy && step >= 7'(START + SPAN + 1) && step <= 7'(START + SPAN + 32)
                             && (!offset_before[2] || (step >= 7'(START + 1) && step <= 7'(START + 32)));

      always_ff @(posedge clk) begin
        same_result_re_q <= tick && gold.g_stage[t].g_diagonal.multiply_q == gate.g_stage[t].g_diagonal.multiply_q
                            && gold.g_stage[t].g_diagonal.operand_re_q == gate.g_stage[t].g_diagonal.operand_re_q;
        same_result_im_q <= tick && gold.g_stage[t].g_diagonal.multiply_q == gate.g_stage[t].g_diagonal.multiply_q
                            && gold.g_stage[t].g_diagonal.operand_im_q == gate.g_stage[t].g_diagonal.operand_im_q;
      end

      always_comb begin
        if (same_result_re_q) begin
          assume (gold.g_stage[t].result_re_q == gate.g_stage[t].result_re_q);
        end
        if (same_result_im_q) begin
          assume (gold.g_stage[t].result_im_q == gate.g_stage[t].result_im_q);
        end
      end

      always_ff @(posedge clk) begin
        if (started) begin
          assert (gold.g_stage[t].g_diagonal.multiply_q == gate.g_stage[t].g_diagonal.multiply_q);
          assert (!operand_valid || gold.g_stage[t].g_diagonal.operand_re_q == gate.g_stage[t].g_diagonal.operand_re_q);
          assert (!operand_valid || gold.g_stage[t].g_diagonal.operand_im_q == gate.g_stage[t].g_diagonal.operand_im_q);
        end
      end
    end

    for (genvar k = 0; k < SPAN; k++) begin : g_line
      logic line_valid;

      assign line_valid = busy && step >= 7'(1 + k + START) && step <= 7'(32 + k + START);

      always_ff @(posedge clk) begin
        if (started) begin
          assert (!line_valid || gold.g_stage[t].line_re[k] == gate.g_stage[t].line_re[k]);
          assert (!line_valid || gold.g_stage[t].line_im[k] == gate.g_stage[t].line_im[k]);
        end
      end
    end
  end

endmodule
