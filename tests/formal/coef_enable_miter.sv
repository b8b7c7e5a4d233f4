module coef_enable_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        epoch_strobe,
  input  logic [31:0] ifft_rd_data,
  input  logic        ring_rst_n,
  input  logic        ring_req,
  input  logic        ring_read,
  input  logic [15:0] ring_addr,
  input  logic [63:0] ring_wdata,
  input  logic        word_done,
  input  logic [63:0] word_rdata,
  input  logic [4:0]  cfg_bin_value,
  input  logic [5:0]  events,
  input  logic [4:0]  event_user,
  input  logic [47:0] coef_read_value,
  input  logic [31:0] bank_read_value [4]
);

  // outputs of the original and the mutant
  logic        gold_hist_rd_en;
  logic [4:0]  gold_hist_rd_frame;
  logic [2:0]  gold_hist_rd_step;
  logic [3:0]  gold_hist_rd_sample;
  logic        gold_coef_done;
  logic [47:0] gold_coef_rdata;
  logic [15:0] gold_out_i;
  logic [15:0] gold_out_q;
  logic        gold_out_valid;
  logic        gate_hist_rd_en;
  logic [4:0]  gate_hist_rd_frame;
  logic [2:0]  gate_hist_rd_step;
  logic [3:0]  gate_hist_rd_sample;
  logic        gate_coef_done;
  logic [47:0] gate_coef_rdata;
  logic [15:0] gate_out_i;
  logic [15:0] gate_out_q;
  logic        gate_out_valid;

  // shared units
  logic        run;
  logic        running;
  logic [6:0]  cycle;
  logic        frame_start;
  logic        cut;
  logic        flush;
  logic [4:0]  frame;
  logic        coef_req;
  logic        coef_write;
  logic [7:0]  coef_addr;
  logic [47:0] coef_wdata;

  cfg_regs u_cfg_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (1'b0),
    .ring_req         (ring_req),
    .ring_read        (ring_read),
    .ring_addr        (ring_addr),
    .ring_wdata       (ring_wdata),
    .core_ack         (),
    .core_rdata       (),
    .core_result      (),
    .running          (running),
    .cut              (cut),
    .frame_start      (frame_start),
    .ctrl_run         (run),
    .active           (),
    .seed_user        (event_user),
    .seed_value       (),
    .binmap_we        (),
    .binmap_user      (),
    .binmap_bin       (),
    .cfg_bin_user     (),
    .cfg_bin_value    (cfg_bin_value),
    .word_req         (),
    .word_write       (),
    .word_addr        (),
    .word_wdata       (),
    .word_done        (word_done),
    .word_rdata       (word_rdata),
    .coef_req         (coef_req),
    .coef_write       (coef_write),
    .coef_addr        (coef_addr),
    .coef_wdata       (coef_wdata),
    .coef_done        (gold_coef_done),
    .coef_rdata       (gold_coef_rdata),
    .ev_epoch_cut     (events[0]),
    .ev_epoch_ignored (events[1]),
    .ev_bin_conflict  (events[2]),
    .ev_stall         (events[3]),
    .ev_underrun      (events[4]),
    .ev_underrun_user (event_user),
    .ev_overflow      (events[5]),
    .ev_overflow_user (event_user)
  );

  frame_seq u_frame_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .epoch_strobe     (epoch_strobe),
    .run              (run),
    .running          (running),
    .cycle            (cycle),
    .frame_start      (frame_start),
    .lead             (),
    .cut              (cut),
    .flush            (flush),
    .reload           (),
    .frame            (frame),
    .epoch_frame      (),
    .ev_epoch_cut     (),
    .ev_epoch_ignored ()
  );

  logic        hist_wr_en;
  logic [4:0]  hist_wr_frame;
  logic [4:0]  hist_wr_index;
  logic [31:0] hist_wr_data;
  logic        hist_frame_done;

  ifft32 u_ifft32 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .flush           (flush),
    .frame_start     (frame_start),
    .cycle           (cycle),
    .frame           (frame),
    .ifft_rd_en      (),
    .ifft_rd_bin     (),
    .ifft_rd_half    (),
    .ifft_rd_data    (ifft_rd_data),
    .hist_wr_en      (hist_wr_en),
    .hist_wr_frame   (hist_wr_frame),
    .hist_wr_index   (hist_wr_index),
    .hist_wr_data    (hist_wr_data),
    .hist_frame_done (hist_frame_done)
  );

  logic         hist_rd_en;
  logic [4:0]   hist_rd_frame;
  logic [2:0]   hist_rd_step;
  logic [3:0]   hist_rd_sample;
  logic [127:0] lane_sample;

  history u_history (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .flush           (flush),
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

  // original and mutant
  synth_filter gold (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .flush          (flush),
    .running        (running),
    .frame_start    (frame_start),
    .frame          (frame),
    .hist_rd_en     (gold_hist_rd_en),
    .hist_rd_frame  (gold_hist_rd_frame),
    .hist_rd_step   (gold_hist_rd_step),
    .hist_rd_sample (gold_hist_rd_sample),
    .lane_sample    (lane_sample),
    .coef_req       (coef_req),
    .coef_write     (coef_write),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_done      (gold_coef_done),
    .coef_rdata     (gold_coef_rdata),
    .out_i          (gold_out_i),
    .out_q          (gold_out_q),
    .out_valid      (gold_out_valid)
  );

  synth_filter_mutant gate (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .flush          (flush),
    .running        (running),
    .frame_start    (frame_start),
    .frame          (frame),
    .hist_rd_en     (gate_hist_rd_en),
    .hist_rd_frame  (gate_hist_rd_frame),
    .hist_rd_step   (gate_hist_rd_step),
    .hist_rd_sample (gate_hist_rd_sample),
    .lane_sample    (lane_sample),
    .coef_req       (coef_req),
    .coef_write     (coef_write),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_done      (gate_coef_done),
    .coef_rdata     (gate_coef_rdata),
    .out_i          (gate_out_i),
    .out_q          (gate_out_q),
    .out_valid      (gate_out_valid)
  );

  assign hist_rd_en = gold_hist_rd_en;
  assign hist_rd_frame = gold_hist_rd_frame;
  assign hist_rd_step = gold_hist_rd_step;
  assign hist_rd_sample = gold_hist_rd_sample;

  // memory read data
  // both copies of the coefficient memory see one read value in a cycle, which is sound because they address
  // one word and write alike, as asserted below; the history banks have one copy each
  assign gold.u_coef.g_macro.u_macro.read_value = coef_read_value;
  assign gate.u_coef.g_macro.u_macro.read_value = coef_read_value;
  assign u_history.u_bank0.g_macro.u_macro.read_value = bank_read_value[0];
  assign u_history.u_bank1.g_macro.u_macro.read_value = bank_read_value[1];
  assign u_history.u_bank2.g_macro.u_macro.read_value = bank_read_value[2];
  assign u_history.u_bank3.g_macro.u_macro.read_value = bank_read_value[3];

  // the run starts from a core reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // outputs, in every cycle
  // cfg_regs is shared and driven by the original, so each of its inputs from synth_filter is compared
  // where it is used: coef_rdata is taken only at the completion of a read
  always_ff @(posedge clk) begin
    if (started) begin
      assert (gold_out_i == gate_out_i);
      assert (gold_out_q == gate_out_q);
      assert (gold_out_valid == gate_out_valid);
      assert (gold_hist_rd_en == gate_hist_rd_en);
      assert (gold_hist_rd_frame == gate_hist_rd_frame);
      assert (gold_hist_rd_step == gate_hist_rd_step);
      assert (gold_hist_rd_sample == gate_hist_rd_sample);
      assert (gold_coef_done == gate_coef_done);
      assert (!(u_cfg_regs.coef_finish && u_cfg_regs.command_read_q) || gold_coef_rdata == gate_coef_rdata);
    end
  end

  // memory ports
  always_ff @(posedge clk) begin
    if (started) begin
      assert (gold.coef_word_addr == gate.coef_word_addr);
      assert (gold.coef_we == gate.coef_we);
    end
  end

  // invariants for the induction
  // the two copies differ only in the read register of the memory and in the tap digits of the lanes. the read
  // registers differ while the bank is stopped and in its first reading cycles, after the restart's flush has
  // cleared the history mask, so a lane whose digits differ holds a zero sample and its products differ in
  // form but not in sum
  always_ff @(posedge clk) begin
    if (started) begin
      assert (u_frame_seq.running_q == u_frame_seq.running_seq_q);
      assert (!u_frame_seq.rise_d1_q || u_frame_seq.strobe_last_q);
      assert (!(u_frame_seq.cut_d1_q || u_frame_seq.stop_d1_q) || u_frame_seq.rise_d1_q);
      assert (!(u_frame_seq.cut_d2_q || u_frame_seq.stop_d2_q) || u_frame_seq.rise_d2_q);
      assert (!(u_frame_seq.cut_d1_q && u_frame_seq.stop_d1_q));
      assert (!(u_frame_seq.cut_d2_q && u_frame_seq.stop_d2_q));
      assert (!u_cfg_regs.coef_req_q || (u_cfg_regs.pending_q && u_cfg_regs.select_coef_q));
      assert (!u_cfg_regs.word_req_q || (u_cfg_regs.pending_q && u_cfg_regs.select_word_q));
      assert (3'(u_cfg_regs.select_local_q) + 3'(u_cfg_regs.select_word_q) + 3'(u_cfg_regs.select_coef_q)
              + 3'(u_cfg_regs.select_none_q) <= 3'd1);
      assert (!(gold.coef_access || gold.coef_done) || u_cfg_regs.coef_req_q);
      assert (!(running && gold.coef_word != gate.coef_word)
              || (u_history.slot_written == '0 && u_history.read_written == '0 && u_history.data_written == '0));
      assert (!(running && gold.coef_word != gate.coef_word)
              || !(u_ifft32.busy_q || u_ifft32.previous_q || u_ifft32.start_q || u_ifft32.hist_frame_done));
      assert (gold.reading == gate.reading);
      assert (gold.output_frame == gate.output_frame);
      assert (gold.step == gate.step);
      assert (gold.sample == gate.sample);
      assert (gold.run_frames == gate.run_frames);
      assert (gold.first_pipe == gate.first_pipe);
      assert (gold.last_pipe == gate.last_pipe);
      assert (gold.coef_access == gate.coef_access);
      assert (gold.word_written == gate.word_written);
      assert (gold.read_written == gate.read_written);
      assert (gold.tap_written == gate.tap_written);
      assert (gold.last_q_n == gate.last_q_n);
    end
  end

  lane_pair u_lane0_pair (
    .clk            (clk),
    .check          (started),
    .gold_x_i       (gold.u_lane0.x_i),
    .gold_x_q       (gold.u_lane0.x_q),
    .gold_digits    ({gold.u_lane0.one, gold.u_lane0.two, gold.u_lane0.negative}),
    .gold_partial_i (gold.u_lane0.partial_i),
    .gold_partial_q (gold.u_lane0.partial_q),
    .gold_first     (gold.u_lane0.group_first),
    .gold_sum_i     (gold.u_lane0.product_sum_i),
    .gold_carry_i   (gold.u_lane0.product_carry_i),
    .gold_sum_q     (gold.u_lane0.product_sum_q),
    .gold_carry_q   (gold.u_lane0.product_carry_q),
    .gold_acc_i     (gold.u_lane0.acc_i),
    .gold_acc_q     (gold.u_lane0.acc_q),
    .gate_x_i       (gate.u_lane0.x_i),
    .gate_x_q       (gate.u_lane0.x_q),
    .gate_digits    ({gate.u_lane0.one, gate.u_lane0.two, gate.u_lane0.negative}),
    .gate_partial_i (gate.u_lane0.partial_i),
    .gate_partial_q (gate.u_lane0.partial_q),
    .gate_first     (gate.u_lane0.group_first),
    .gate_sum_i     (gate.u_lane0.product_sum_i),
    .gate_carry_i   (gate.u_lane0.product_carry_i),
    .gate_sum_q     (gate.u_lane0.product_sum_q),
    .gate_carry_q   (gate.u_lane0.product_carry_q),
    .gate_acc_i     (gate.u_lane0.acc_i),
    .gate_acc_q     (gate.u_lane0.acc_q)
  );

  lane_pair u_lane1_pair (
    .clk            (clk),
    .check          (started),
    .gold_x_i       (gold.u_lane1.x_i),
    .gold_x_q       (gold.u_lane1.x_q),
    .gold_digits    ({gold.u_lane1.one, gold.u_lane1.two, gold.u_lane1.negative}),
    .gold_partial_i (gold.u_lane1.partial_i),
    .gold_partial_q (gold.u_lane1.partial_q),
    .gold_first     (gold.u_lane1.group_first),
    .gold_sum_i     (gold.u_lane1.product_sum_i),
    .gold_carry_i   (gold.u_lane1.product_carry_i),
    .gold_sum_q     (gold.u_lane1.product_sum_q),
    .gold_carry_q   (gold.u_lane1.product_carry_q),
    .gold_acc_i     (gold.u_lane1.acc_i),
    .gold_acc_q     (gold.u_lane1.acc_q),
    .gate_x_i       (gate.u_lane1.x_i),
    .gate_x_q       (gate.u_lane1.x_q),
    .gate_digits    ({gate.u_lane1.one, gate.u_lane1.two, gate.u_lane1.negative}),
    .gate_partial_i (gate.u_lane1.partial_i),
    .gate_partial_q (gate.u_lane1.partial_q),
    .gate_first     (gate.u_lane1.group_first),
    .gate_sum_i     (gate.u_lane1.product_sum_i),
    .gate_carry_i   (gate.u_lane1.product_carry_i),
    .gate_sum_q     (gate.u_lane1.product_sum_q),
    .gate_carry_q   (gate.u_lane1.product_carry_q),
    .gate_acc_i     (gate.u_lane1.acc_i),
    .gate_acc_q     (gate.u_lane1.acc_q)
  );

  lane_pair u_lane2_pair (
    .clk            (clk),
    .check          (started),
    .gold_x_i       (gold.u_lane2.x_i),
    .gold_x_q       (gold.u_lane2.x_q),
    .gold_digits    ({gold.u_lane2.one, gold.u_lane2.two, gold.u_lane2.negative}),
    .gold_partial_i (gold.u_lane2.partial_i),
    .gold_partial_q (gold.u_lane2.partial_q),
    .gold_first     (gold.u_lane2.group_first),
    .gold_sum_i     (gold.u_lane2.product_sum_i),
    .gold_carry_i   (gold.u_lane2.product_carry_i),
    .gold_sum_q     (gold.u_lane2.product_sum_q),
    .gold_carry_q   (gold.u_lane2.product_carry_q),
    .gold_acc_i     (gold.u_lane2.acc_i),
    .gold_acc_q     (gold.u_lane2.acc_q),
    .gate_x_i       (gate.u_lane2.x_i),
    .gate_x_q       (gate.u_lane2.x_q),
    .gate_digits    ({gate.u_lane2.one, gate.u_lane2.two, gate.u_lane2.negative}),
    .gate_partial_i (gate.u_lane2.partial_i),
    .gate_partial_q (gate.u_lane2.partial_q),
    .gate_first     (gate.u_lane2.group_first),
    .gate_sum_i     (gate.u_lane2.product_sum_i),
    .gate_carry_i   (gate.u_lane2.product_carry_i),
    .gate_sum_q     (gate.u_lane2.product_sum_q),
    .gate_carry_q   (gate.u_lane2.product_carry_q),
    .gate_acc_i     (gate.u_lane2.acc_i),
    .gate_acc_q     (gate.u_lane2.acc_q)
  );

  lane_pair u_lane3_pair (
    .clk            (clk),
    .check          (started),
    .gold_x_i       (gold.u_lane3.x_i),
    .gold_x_q       (gold.u_lane3.x_q),
    .gold_digits    ({gold.u_lane3.one, gold.u_lane3.two, gold.u_lane3.negative}),
    .gold_partial_i (gold.u_lane3.partial_i),
    .gold_partial_q (gold.u_lane3.partial_q),
    .gold_first     (gold.u_lane3.group_first),
    .gold_sum_i     (gold.u_lane3.product_sum_i),
    .gold_carry_i   (gold.u_lane3.product_carry_i),
    .gold_sum_q     (gold.u_lane3.product_sum_q),
    .gold_carry_q   (gold.u_lane3.product_carry_q),
    .gold_acc_i     (gold.u_lane3.acc_i),
    .gold_acc_q     (gold.u_lane3.acc_q),
    .gate_x_i       (gate.u_lane3.x_i),
    .gate_x_q       (gate.u_lane3.x_q),
    .gate_digits    ({gate.u_lane3.one, gate.u_lane3.two, gate.u_lane3.negative}),
    .gate_partial_i (gate.u_lane3.partial_i),
    .gate_partial_q (gate.u_lane3.partial_q),
    .gate_first     (gate.u_lane3.group_first),
    .gate_sum_i     (gate.u_lane3.product_sum_i),
    .gate_carry_i   (gate.u_lane3.product_carry_i),
    .gate_sum_q     (gate.u_lane3.product_sum_q),
    .gate_carry_q   (gate.u_lane3.product_carry_q),
    .gate_acc_i     (gate.u_lane3.acc_i),
    .gate_acc_q     (gate.u_lane3.acc_q)
  );

endmodule

// a lane of each copy
// the product rows are cut out of both lanes (partial_i and partial_q become free inputs), so that the solver
// never compares two multipliers; what is kept of them is that equal operands give equal rows and that a zero
// sample gives rows that sum to zero, which booth_zero.sby proves on mac_lane
module lane_pair (
  input  logic        clk,
  input  logic        check,
  input  logic [15:0] gold_x_i,
  input  logic [15:0] gold_x_q,
  input  logic [17:0] gold_digits,
  input  logic [61:0] gold_partial_i,
  input  logic [61:0] gold_partial_q,
  input  logic        gold_first,
  input  logic [30:0] gold_sum_i,
  input  logic [30:0] gold_carry_i,
  input  logic [30:0] gold_sum_q,
  input  logic [30:0] gold_carry_q,
  input  logic [30:0] gold_acc_i,
  input  logic [30:0] gold_acc_q,
  input  logic [15:0] gate_x_i,
  input  logic [15:0] gate_x_q,
  input  logic [17:0] gate_digits,
  input  logic [61:0] gate_partial_i,
  input  logic [61:0] gate_partial_q,
  input  logic        gate_first,
  input  logic [30:0] gate_sum_i,
  input  logic [30:0] gate_carry_i,
  input  logic [30:0] gate_sum_q,
  input  logic [30:0] gate_carry_q,
  input  logic [30:0] gate_acc_i,
  input  logic [30:0] gate_acc_q
);

  always_comb begin
    if (gold_x_i == gate_x_i && gold_digits == gate_digits) begin
      assume (gold_partial_i == gate_partial_i);
    end
    if (gold_x_q == gate_x_q && gold_digits == gate_digits) begin
      assume (gold_partial_q == gate_partial_q);
    end
    if (gold_x_i == '0) begin
      assume (31'(gold_partial_i[30:0] + gold_partial_i[61:31]) == '0);
    end
    if (gold_x_q == '0) begin
      assume (31'(gold_partial_q[30:0] + gold_partial_q[61:31]) == '0);
    end
    if (gate_x_i == '0) begin
      assume (31'(gate_partial_i[30:0] + gate_partial_i[61:31]) == '0);
    end
    if (gate_x_q == '0) begin
      assume (31'(gate_partial_q[30:0] + gate_partial_q[61:31]) == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (check) begin
      assert (gold_x_i == gate_x_i);
      assert (gold_x_q == gate_x_q);
      assert (gold_digits == gate_digits || (gold_x_i == '0 && gold_x_q == '0));
      assert (gold_first == gate_first);
      assert (31'(gold_sum_i + gold_carry_i) == 31'(gate_sum_i + gate_carry_i));
      assert (31'(gold_sum_q + gold_carry_q) == 31'(gate_sum_q + gate_carry_q));
      assert (gold_acc_i == gate_acc_i);
      assert (gold_acc_q == gate_acc_q);
    end
  end

endmodule
