  // question 1: transfer times
  task automatic test_xfer(input int reps);
    longint t0;
    int u;
    int users [4] = '{0, 1, 5, 31};
    for (int i = 0; i < reps; i++) begin
      xfer("stopped_ctrl_write", 1'b0, ADDR_CTRL, 64'h0);            ring_idle(random_range(3, 15));
      xfer("stopped_status_read", 1'b1, ADDR_STATUS, 64'h0);         ring_idle(random_range(3, 15));
      xfer("stopped_word_write", 1'b0, ADDR_WORD + 16'd10, {32'h0, random32()}); ring_idle(random_range(3, 15));
      xfer("stopped_word_read", 1'b1, ADDR_WORD + 16'd10, 64'h0);    ring_idle(random_range(3, 15));
      xfer("stopped_coef_write", 1'b0, ADDR_COEF + 16'd7, {32'h0, random32()}); ring_idle(random_range(3, 15));
      xfer("stopped_coef_read", 1'b1, ADDR_COEF + 16'd7, 64'h0);     ring_idle(random_range(3, 15));
      xfer("stopped_bad_write", 1'b0, 16'h3000, 64'h0);              ring_idle(random_range(3, 15));
      xfer("stopped_bad_read", 1'b1, 16'h0006, 64'h0);               ring_idle(random_range(3, 15));
      xfer("stopped_loaded_write", 1'b0, ADDR_LOADED, 64'hffff);     ring_idle(random_range(3, 15));
    end
    start_bank(t0);
    $display("PROBE started T0 edge %0d", t0);
    for (int i = 0; i < reps; i++) begin
      u = users[i % 4];
      xfer("running_ctrl_write", 1'b0, ADDR_CTRL, 64'h1);             ring_idle(random_range(3, 40));
      xfer("running_seed_write", 1'b0, ADDR_SEED + 16'd3, 64'h5);     ring_idle(random_range(3, 40));
      xfer($sformatf("running_state_write_u%0d", u), 1'b0, ADDR_WORD + 16'(u), {32'h0, random32()}); ring_idle(random_range(3, 40));
      xfer($sformatf("running_freq_write_u%0d", u), 1'b0, ADDR_WORD + 16'(32 + u), 64'h0); ring_idle(random_range(3, 40));
      xfer("running_status_read", 1'b1, ADDR_STATUS, 64'h0);          ring_idle(random_range(3, 40));
      xfer("running_word_read", 1'b1, ADDR_WORD + 16'd10, 64'h0);     ring_idle(random_range(3, 40));
      xfer("running_coef_read", 1'b1, ADDR_COEF + 16'd7, 64'h0);      ring_idle(random_range(3, 40));
      xfer("running_coef_write", 1'b0, ADDR_COEF + 16'd7, 64'h0);     ring_idle(random_range(3, 40));
      xfer("running_bad_write", 1'b0, 16'h3000, 64'h0);               ring_idle(random_range(3, 40));
      xfer("running_bad_read", 1'b1, 16'h0006, 64'h0);                ring_idle(random_range(3, 40));
      xfer("running_loaded_write", 1'b0, ADDR_LOADED, 64'hffff);      ring_idle(random_range(3, 40));
    end
  endtask

  // question 1: busy window and the completion held while a packet for this node passes
  task automatic test_busy();
    logic [7:0] status;
    logic [63:0] rdata;
    longint b1;
    longint r;
    longint b1b;
    longint rb;
    logic [7:0] hop;
    for (int round = 0; round < 4; round++) begin
      for (int g = 0; g < 14; g++) begin
        hop = (round == 1) ? 8'h01 : 8'h00;
        tracker_clear();
        forever begin
          ring_packet(8'h00, 1'b0, ADDR_CTRL, 64'h0, status, rdata, b1, r);
          if (status[7:6] == 2'd0) break;
          ring_idle(2);
        end
        // packet B right behind, g idle cycles after byte 11 of A (ring_packet already left one idle cycle)
        if (g > 1) ring_idle(g - 1);
        ring_packet(hop, 1'b1, ADDR_CTRL, 64'h0, status, rdata, b1b, rb);
        while (!tr_done) @(negedge clk_ring);
        $display("BUSY round %0d hop %0d: A R=%0d ack_seen_up=R+%0d complete_edge=R+%0d ack_seen_down=R+%0d held_blocks=%0d | B byte0 edge R+%0d byte1 edge R+%0d byte11 edge R+%0d code %0d",
                 round, hop, r, tr_ackseen_up - r, tr_complete - r, tr_ackseen_down - r, held_blocks, b1b - 1 - r, b1b - r, rb - r, status[7:6]);
        ring_idle(random_range(3, 9));
      end
    end
  endtask

  // question 2: read data after refused, bad-address and aborted reads
  task automatic show_next_read(input string label);
    xfer_quiet(1'b1, ADDR_CTRL, 64'h0);
    $display("RDATA after %s: next read packet byte1 %b (result %0d, read flag %0d) bytes 4-11 %h", label, last_status,
             last_status[5:4], last_status[3], last_rdata);
  endtask

  task automatic aborted_read(input real delay_after_b1_ns, input real length_ns);
    logic [7:0] status;
    logic [63:0] rdata;
    longint b1;
    longint r;
    tracker_clear();
    fork
      ring_packet(8'h00, 1'b1, ADDR_WORD + 16'd12, 64'h0, status, rdata, b1, r);
      begin
        @(negedge clk_ring);
        @(negedge clk_ring);
        @(negedge clk_ring);
        #(delay_after_b1_ns);
        rst_core_n = 1'b0;
        #(length_ns);
        rst_core_n = 1'b1;
      end
    join
    $display("RDATA read packet with reset: byte1 %b, R=%0d abort_edge=R+%0d req_up=R+%0d complete_edge=R+%0d core_ack_up_core_edge=%0d ack_seen_up=R+%0d",
             status, r, tr_abort >= 0 ? tr_abort - r : -99, tr_req_up >= 0 ? tr_req_up - r : -99, tr_complete >= 0 ? tr_complete - r : -99, tr_ack_up, tr_ackseen_up >= 0 ? tr_ackseen_up - r : -99);
    ring_idle(20);
  endtask

  task automatic test_rdata();
    logic [63:0] value;
    logic [7:0] st;
    longint t0;
    setup_write(ADDR_WORD + 16'd12, 64'h1212_3434_5656_7878);
    setup_write(ADDR_WORD + 16'd13, 64'haaaa_bbbb_cccc_dddd);
    xfer_quiet(1'b1, ADDR_WORD + 16'd13, 64'h0);
    show_next_read("done read of WORD 13");
    xfer_quiet(1'b1, ADDR_WORD + 16'd13, 64'h0);
    xfer_quiet(1'b1, 16'h0006, 64'h0);
    show_next_read("done read of WORD 13, then bad-address read of 0x0006");
    xfer_quiet(1'b1, ADDR_WORD + 16'd13, 64'h0);
    xfer_quiet(1'b0, 16'h0006, 64'h0);
    show_next_read("done read of WORD 13, then bad-address write");
    xfer_quiet(1'b1, ADDR_WORD + 16'd13, 64'h0);
    xfer_quiet(1'b0, ADDR_WORD + 16'd14, 64'h0);
    show_next_read("done read of WORD 13, then a done write");
    // refused reads need a running bank
    start_bank(t0);
    xfer_quiet(1'b1, ADDR_STATUS, 64'h0);
    xfer_quiet(1'b1, ADDR_WORD + 16'd13, 64'h0);
    show_next_read("done STATUS read, then refused WORD read (running)");
    xfer_quiet(1'b1, ADDR_STATUS, 64'h0);
    xfer_quiet(1'b1, ADDR_COEF + 16'd3, 64'h0);
    show_next_read("done STATUS read, then refused COEF read (running)");
    stop_bank();
    // aborted or not: core reset at R + x ns (x < 0: low across byte 11)
    begin
      real xs [8] = '{-40.0, 12.5, 62.5, 80.0, 90.0, 100.0, 110.0, 130.0};
      foreach (xs[i]) begin
        xfer_quiet(1'b1, ADDR_WORD + 16'd13, 64'h0);
        aborted_read(237.5 + xs[i], 100.0);
        show_next_read($sformatf("done read of WORD 13, then read of WORD 12 with core reset low from R%s%.1f ns for 100 ns", xs[i] < 0 ? "" : "+", xs[i]));
      end
    end
  endtask

  // question 3: core reset between byte 1 and byte 11 of an accepted WORD write (stopped)
  int mem_writes_new = 0;
  logic [63:0] watch_value = '0;

  always @(negedge clk_core) begin
    if (dut.u_spreader.mem_en && dut.u_spreader.mem_we && dut.u_spreader.mem_addr == 6'd7 && dut.u_spreader.mem_wdata == watch_value) begin
      mem_writes_new++;
    end
  end

  logic [7:0] last_status_first_read;
  bit after_mode = 0;
  longint saved_abort;
  longint saved_req_up;
  longint saved_ack;

  task automatic test_corerst(input real first_ns, input real last_ns, input real step_ns);
    logic [7:0] status;
    logic [63:0] rdata;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] value;
    logic [7:0] st;
    longint b1;
    longint r;
    real t_r;
    real t_release;
    real t_low;
    longint e1;
    real d;
    d = first_ns;
    while (d <= last_ns + 0.001) begin
      old_value = {random32(), random32()};
      new_value = {random32(), random32()};
      setup_write(ADDR_WORD + 16'd7, old_value);
      watch_value = new_value;
      mem_writes_new = 0;
      tracker_clear();
      fork
        forever begin
          ring_packet(8'h00, 1'b0, ADDR_WORD + 16'd7, new_value, status, rdata, b1, r);
          if (status[7:6] == 2'd0) break;
          ring_idle(2);
        end
        begin
          // byte 1 of the first attempt is accepted, since the node is idle; the byte 1 edge is rc after three falling edges
          @(negedge clk_ring);
          @(negedge clk_ring);
          // byte 1 is driven now and sampled at the next rising edge
          t_r = ring_t[rc] + 11.0 * ring_period_ns;
          t_release = t_r + d;
          t_low = t_release - 80.0;
          if (t_low < ring_t[rc] + ring_period_ns + 0.5) t_low = ring_t[rc] + ring_period_ns + 0.5;
          if (after_mode) begin
            t_low = t_r + d;
            t_release = t_low + 80.0;
          end
          #(t_low - $realtime);
          rst_core_n = 1'b0;
          #(t_release - $realtime);
          rst_core_n = 1'b1;
        end
      join
      ring_idle(12);
      saved_abort = tr_abort;
      saved_req_up = tr_req_up;
      saved_ack = tr_ack_up;
      // result of the write, reported by the next packet; then the data
      xfer_quiet(1'b1, ADDR_WORD + 16'd7, 64'h0);
      last_status_first_read = last_status;
      xfer_quiet(1'b1, ADDR_CTRL, 64'h0);
      value = last_rdata;
      e1 = ring_edge_after(t_release);
      $display("CORERST %s low_rel_R=%.2f ack_up_core_edge_rel_R_ns=%.2f ", after_mode ? "after" : "within", t_low - ring_t[r], saved_ack >= 0 ? core_t[saved_ack] - ring_t[r] : -99.0);
      $display("CORERST release_rel_R_ns=%.2f first_ring_edge_after_release=R+(%0d) low_from_rel_R_ns=%.1f result_next_packet=%0d (%s) applied=%0d old_kept=%0d mem_writes_of_new=%0d abort_edge=R+%0d req_up=R+%0d",
               d, e1 - r, t_low - ring_t[r], last_status_first_read[5:4], (last_status_first_read[5:4] == 2'd0) ? "done" :
               ((last_status_first_read[5:4] == 2'd3) ? "aborted" : "other"),
               value == new_value, value == old_value, mem_writes_new, saved_abort >= 0 ? saved_abort - r : -99, saved_req_up >= 0 ? saved_req_up - r : -99);
      d += step_ns;
    end
  endtask

  // question 4a: held CTRL write and a stop
  task automatic test_held_ctrl();
    longint t0;
    longint e;
    int positions [7] = '{10, 50, 92, 93, 94, 95, 0};
    int seconds [4] = '{2, 3, 4, 5};
    foreach (positions[p]) begin
      foreach (seconds[s]) begin
        start_bank(t0);
        setup_write(ADDR_CTRL, 64'h0);   // applied at a frame start, run bit 0 while still running
        // held write of run bit 1
        fork
          xfer("held_ctrl_write_run1", 1'b0, ADDR_CTRL, 64'h1);
          begin
            @(negedge clk_core);
            while (!dut.u_cfg_regs.pending_q) @(negedge clk_core);
            // strobe E at frame cycle positions[p], at least a few cycles later and before the held write lands
            @(negedge clk_core);
            if (positions[p] >= 90 || positions[p] == 0 || fc() < positions[p] - 1) begin
              while (fc() != ((positions[p] + 95) % 96)) @(negedge clk_core);
            end
            e = cc + 1;
            if (!dut.u_cfg_regs.pending_q) $display("PROBE WARNING held write already applied");
            epoch_strobe = 1'b1;
            @(negedge clk_core);
            epoch_strobe = 1'b0;
            $display("HELDCTRL E=%0d fc(E)=%0d run_q(E)=%0d; second strobe at E+%0d", e, fc(), dut.u_cfg_regs.run_q, seconds[s]);
            while (cc < e + seconds[s] - 1) @(negedge clk_core);
            epoch_strobe = 1'b1;
            @(negedge clk_core);
            epoch_strobe = 1'b0;
          end
        join
        $display("HELDCTRL E=%0d fc(E)=%0d: held write applied (local_write) in cycle E+%0d (fc %0d), ack E+%0d", e, positions[p], tr_apply - e,
                 tr_apply_fc, tr_ack_up - e);
        repeat (20) @(negedge clk_core);
        $display("HELDCTRL E=%0d second strobe E+%0d: running now %0d", e, seconds[s], dut.u_frame_seq.running_q);
        if (dut.u_frame_seq.running_q) begin
          stop_bank();
        end else begin
          setup_write(ADDR_CTRL, 64'h0);
        end
      end
    end
  endtask

  // record of the start/stop events, printed by a monitor
  logic prev_running = 0;
  always @(negedge clk_core) begin
    if (dut.u_frame_seq.restart) $display("SEQ cycle %0d restart (strobe acted, run %0d running %0d)", cc, dut.u_frame_seq.run, dut.u_frame_seq.running_seq_q);
    if (dut.u_frame_seq.stop) $display("SEQ cycle %0d stop", cc);
    if (dut.u_frame_seq.ignored) $display("SEQ cycle %0d ignored", cc);
    if (dut.u_frame_seq.rise && !dut.u_frame_seq.restart && !dut.u_frame_seq.stop && !dut.u_frame_seq.ignored)
      $display("SEQ cycle %0d strobe with no effect (run %0d running %0d on_grid %0d)", cc, dut.u_frame_seq.run, dut.u_frame_seq.running_seq_q, dut.u_frame_seq.on_grid);
    if (dut.u_frame_seq.running_q != prev_running) $display("SEQ cycle %0d running_q %0d", cc, dut.u_frame_seq.running_q);
    prev_running = dut.u_frame_seq.running_q;
  end

  // question 4b: state and frequency words held for a frame that is cut before the user's slot
  logic [63:0] state_watch [32];
  task automatic test_held_cut();
    longint t0;
    longint e;
    int users [3] = '{0, 1, 20};
    logic [63:0] value;
    setup_write(ADDR_WORD + 16'd0, 64'h0);
    foreach (users[i]) begin
      load_user(users[i], frequency_word(24'h000100, 8'h00, 14'd1000, 3'd0, 1'b1), 29'h0abc_1234 + 29'(users[i]));
    end
    setup_write(ADDR_ACTIVE, 64'h0010_0003);
    for (int kind = 0; kind < 2; kind++) begin
      foreach (users[i]) begin
        int u;
        u = users[i];
        start_bank(t0);
        value = (kind == 0) ? {24'h777777, 4'h5, 7'h3, 29'h1555_5555} : frequency_word(24'h003000, 8'h00, 14'd2000, 3'd0, 1'b1);
        fork
          xfer(kind == 0 ? $sformatf("cut_state_u%0d", u) : $sformatf("cut_freq_u%0d", u), 1'b0, ADDR_WORD + 16'((kind == 0) ? u : 32 + u), value);
          begin
            // strobe E at frame cycle efc of the frame in which the write is armed, before the user's slot access
            begin
              int efc;
              if (kind == 0) efc = (u == 0) ? 0 : ((u == 1) ? 2 : 3 * u - 1);
              else efc = (u == 0) ? 80 : ((u == 1) ? 0 : 3 * u - 5);
              @(negedge clk_core);
              while (!dut.u_cfg_regs.word_req_q) @(negedge clk_core);
              if (efc == 0) begin
                while (fc() != 95) @(negedge clk_core);
              end else begin
                while (!dut.u_spreader.armed_q) @(negedge clk_core);
                $display("HELDCUT armed at fc %0d frame %0d", fc(), dut.u_frame_seq.frame_q);
                while (fc() != efc - 1) @(negedge clk_core);
              end
            end
            e = cc + 1;
            epoch_strobe = 1'b1;
            @(negedge clk_core);
            epoch_strobe = 1'b0;
            $display("HELDCUT kind %s user %0d strobe E=%0d fc(E)=%0d, frame 0 starts at edge %0d", kind == 0 ? "state" : "freq", u, e, fc(), e + 3);
          end
        join
        $display("HELDCUT kind %s user %0d applied %s at cycle E+%0d = frame %0d fc %0d", kind == 0 ? "state" : "freq", u, tr_apply_kind, tr_apply - e, tr_apply_frame, tr_apply_fc);
        repeat (2 * 96) @(negedge clk_core);
        stop_bank();
      end
    end
  endtask

  // slot monitor for users 0, 1, 20: memory write at the slot and state register in the update cycle
  always @(negedge clk_core) begin
    if (dut.u_frame_seq.running_q || dut.u_frame_seq.cut) begin
      if (dut.u_spreader.slot_update_q && (dut.u_spreader.user_q == 0 || dut.u_spreader.user_q == 1 || dut.u_spreader.user_q == 20) && test_name == "held_cut") begin
        $display("SLOT frame %0d fc %0d user %0d reload %0d state_reg %h freq_q %h match_state %0d write_back %0d mem_wdata %h",
                 dut.u_frame_seq.frame_q, fc(), dut.u_spreader.user_q, dut.u_spreader.reload, dut.u_spreader.state_word,
                 dut.u_spreader.frequency_q, dut.u_spreader.match_state, dut.u_spreader.write_back, dut.u_spreader.mem_wdata);
      end
      if (dut.u_spreader.match_freq && test_name == "held_cut") begin
        $display("SLOT frame %0d fc %0d match_freq addr %0d wdata %h", dut.u_frame_seq.frame_q, fc(), dut.u_spreader.mem_addr, dut.u_spreader.mem_wdata);
      end
    end
  end

  // question 4c: state-word write held when the bank is stopped before the user's slot
  task automatic test_held_stop();
    longint t0;
    longint e;
    int users [2] = '{20, 31};
    foreach (users[i]) begin
      for (int kind = 0; kind < 2; kind++) begin
        int u;
        u = users[i];
        start_bank(t0);
        setup_write(ADDR_CTRL, 64'h0);
        fork
          xfer(kind == 0 ? $sformatf("stop_state_u%0d", u) : $sformatf("stop_freq_u%0d", u), 1'b0, ADDR_WORD + 16'((kind == 0) ? u : 32 + u), 64'h1234_5678_9abc_def0);
          begin
            @(negedge clk_core);
            while (!dut.u_spreader.armed_q) @(negedge clk_core);
            while (fc() != 3 * u - 6) @(negedge clk_core);
            if (dut.u_spreader.taken_q) $display("PROBE WARNING already applied");
            e = cc + 1;
            epoch_strobe = 1'b1;
            @(negedge clk_core);
            epoch_strobe = 1'b0;
          end
        join
        $display("HELDSTOP kind %s user %0d stop strobe E=%0d fc(E)=%0d: applied %s in cycle E+%0d (macro samples at edge E+%0d), core_ack at edge E+%0d",
                 kind == 0 ? "state" : "freq", u, e, 3 * u - 5, tr_apply_kind, tr_apply - e, tr_apply + 1 - e, tr_ack_up - e);
        repeat (20) @(negedge clk_core);
      end
    end
  endtask

  // question 5a: last edge at which a word into an empty FIFO still counts for the slot
  task automatic test_sym_empty();
    longint t0;
    int users [4] = '{0, 1, 5, 31};
    int target;
    int u;
    longint x;
    longint update_cycle;
    bit sent;
    foreach (users[i]) begin
      load_user(users[i], frequency_word(24'h000100, 8'h00, 14'd1000, 3'd0, 1'b1), 29'h0abc_1234 + 29'(users[i]));
    end
    setup_write(ADDR_ACTIVE, 64'h8000_0023);
    start_bank(t0);
    repeat (200) @(negedge clk_core);
    foreach (users[i]) begin
      u = users[i];
      for (int k = -4; k <= 2; k++) begin
        // empty FIFO and the user at symbol 0
        @(negedge clk_core);
        while (dut.u_sym_in.write_ptr_q[u] != dut.u_sym_in.read_ptr_q[u]) @(negedge clk_core);
        repeat (100) @(negedge clk_core);
        target = (3 * u - 2 + k + 96) % 96;
        // the falling edge before edge x, where frame cycle of the cycle before x is target - 1
        while (fc() != (target + 95) % 96) @(negedge clk_core);
        x = cc + 1;
        sym_valid = 1'b1;
        sym_user = 5'(u);
        sym_data = random32();
        @(negedge clk_core);
        if (!(dut.u_sym_in.pin_valid_q && fc() == target)) $display("PROBE ERROR word not at the pins at fc %0d", target);
        sym_valid = 1'b0;
        // next update cycle of user u at or after cycle x
        while (!(dut.u_spreader.slot_update_q && dut.u_spreader.user_q == 5'(u))) @(negedge clk_core);
        update_cycle = cc;
        sent = dut.u_spreader.head_valid;
        $display("SYMEMPTY user %0d word taken at edge of frame cycle %0d (3u-2 + %0d): slot update at fc %0d, %0d cycles later: %s",
                 u, target, k, fc(), update_cycle - x, sent ? "sent" : "underrun");
      end
    end
  endtask

  // head request monitor for question 5a
  always @(negedge clk_core) begin
    if (test_name == "sym_empty" && dut.u_spreader.head_req && mon) begin
      $display("MON core %0d fc %0d head_req user %0d head_read %0d", cc, fc(), dut.u_spreader.head_user, dut.u_sym_in.head_read);
    end
  end

  // question 5b, 5c: full FIFO of an active, enabled user
  task automatic test_sym_full(input int u, input int other);
    longint t0;
    int taken;
    longint t_hold;
    longint ready_low_edge;
    longint pop_cycle;
    int pop_fc;
    logic prev_ready;
    bit seen_hold;
    bit seen_low;
    int taken_before_low;
    load_user(u, frequency_word(24'h000100, 8'h00, 14'd1000, 3'd0, 1'b1), 29'h0abc_1234);
    setup_write(ADDR_ACTIVE, 64'(1) << u);
    start_bank(t0);
    repeat (300) @(negedge clk_core);
    // FIFO empty, user at symbol 0 after underruns; offer words every cycle
    taken = 0;
    prev_ready = sym_ready;
    seen_hold = 0;
    seen_low = 0;
    t_hold = -1;
    sym_valid = 1'b1;
    sym_user = 5'(u);
    sym_data = 32'h0;
    forever begin
      @(negedge clk_core);
      // the edge cc sampled sym_valid and the sym_ready of the cycle before
      if (dut.u_sym_in.ready_q == 1'b0 && !seen_low) begin
        // sym_ready low in cycle cc, first sampled low at edge cc + 1
        ready_low_edge = cc + 1;
        seen_low = 1;
      end
      if (prev_ready) begin
        taken++;
        if (dut.u_sym_in.hold && !seen_hold) begin
          t_hold = cc;
          seen_hold = 1;
          $display("SYMFULL word %0d taken at edge T=%0d waits (hold in cycle T, fc %0d)", taken, cc, fc());
        end
        $display("SYMFULL taken word %0d at edge %0d (user %0d) ready_q now %0d", taken, cc, sym_user, dut.u_sym_in.ready_q);
      end
      prev_ready = sym_ready;
      if (seen_low) break;
      sym_data = sym_data + 1;
      if (taken == 17 && other >= 0) sym_user = 5'(other);
    end
    $display("SYMFULL user %0d: T=%0d, sym_ready first sampled low at edge T+%0d, words taken in all %0d", u, t_hold, ready_low_edge - t_hold, taken);
    // wait for the pop
    @(negedge clk_core);
    while (!(dut.u_spreader.pop && dut.u_spreader.pop_user == 5'(u))) @(negedge clk_core);
    pop_cycle = cc;
    pop_fc = fc();
    $display("SYMFULL pop of user %0d in cycle P=%0d, frame cycle %0d (3u+1=%0d)", u, pop_cycle, pop_fc, 3 * u + 1);
    while (dut.u_sym_in.ready_q == 1'b0) @(negedge clk_core);
    $display("SYMFULL sym_ready rises at edge P+%0d (fc %0d), so the next word is taken at edge P+%0d", cc - pop_cycle, fc(), cc - pop_cycle + 1);
    repeat (6) begin
      @(negedge clk_core);
      $display("SYMFULL after rise: edge P+%0d ready_q %0d skid_valid %0d hold %0d", cc - pop_cycle, dut.u_sym_in.ready_q, dut.u_sym_in.skid_valid_q, dut.u_sym_in.hold);
    end
    sym_valid = 1'b0;
    stop_bank();
    rst_core_n = 1'b0;
    #100.0;
    rst_core_n = 1'b1;
    #200.0;
  endtask

  // question 5a at a start: user 0 of frame 0
  task automatic test_sym_start();
    longint e;
    for (int k = -1; k <= 3; k++) begin
      rst_core_n = 1'b0;
      #100.0;
      rst_core_n = 1'b1;
      #200.0;
      load_user(0, frequency_word(24'h000100, 8'h00, 14'd1000, 3'd0, 1'b1), 29'h0abc_1234);
      setup_write(ADDR_ACTIVE, 64'h1);
      setup_write(ADDR_CTRL, 64'h1);
      @(negedge clk_core);
      e = cc + 10;
      fork
        strobe_at(e);
        begin
          @(negedge clk_core);
          while (cc < e + k - 1) @(negedge clk_core);
          sym_valid = 1'b1;
          sym_user = 5'd0;
          @(negedge clk_core);
          sym_valid = 1'b0;
        end
      join
      @(negedge clk_core);
      while (!(dut.u_spreader.slot_update_q && dut.u_spreader.user_q == 5'd0)) @(negedge clk_core);
      $display("SYMSTART strobe E=%0d, T0=E+3, word taken at edge E+%0d (T0-%0d): slot 0 update of frame 0 at cycle E+%0d: %s", e, k, 3 - k, cc - e,
               dut.u_spreader.head_valid ? "sent" : "underrun");
      stop_bank();
    end
  endtask

  // a short packet for this node right behind an accepted write, then an idle ring
  task automatic test_short();
    logic [7:0] status;
    logic [63:0] rdata;
    longint b1;
    longint r;
    for (int len = 2; len <= 6; len += 4) begin
      tracker_clear();
      ring_packet(8'h00, 1'b0, ADDR_CTRL, 64'h0, status, rdata, b1, r);
      for (int i = 0; i < len; i++) begin
        @(negedge clk_ring);
        ring_in_valid = 1'b1;
        ring_in_first = (i == 0);
        ring_in_data = (i == 1) ? 8'h01 : 8'h00;
      end
      ring_idle(200);
      $display("SHORT write R=%0d, short packet of %0d bytes for this node behind it, then 200 idle ring cycles: ack_seen_up=R+%0d complete=%s ring_req_q=%0d",
               r, len, tr_ackseen_up - r, tr_complete >= 0 ? $sformatf("R+%0d", tr_complete - r) : "none", dut.u_ring_node.ring_req_q);
      // a packet for another node releases it
      ring_packet(8'h05, 1'b1, ADDR_CTRL, 64'h0, status, rdata, b1, r);
      ring_idle(10);
      $display("SHORT after a packet for another node (byte 0 at edge %0d): complete edge %0d", b1 - 1, tr_complete);
      ring_idle(20);
    end
  endtask

  // held register write and a cut
  task automatic test_held_reg_cut();
    longint t0;
    longint e;
    int positions [4] = '{93, 94, 95, 0};
    for (int p = 0; p < 5; p++) begin
      start_bank(t0);
      fork
        xfer("held_seed_write_cut", 1'b0, ADDR_SEED + 16'd4, 64'h77);
        begin
          @(negedge clk_core);
          while (!dut.u_cfg_regs.pending_q) @(negedge clk_core);
          if (p < 4) begin
            while (fc() != (positions[p] + 95) % 96) @(negedge clk_core);
          end
          e = cc + 1;
          epoch_strobe = 1'b1;
          @(negedge clk_core);
          epoch_strobe = 1'b0;
          $display("HELDREGCUT strobe E=%0d fc(E)=%0d run 1", e, fc());
        end
      join
      $display("HELDREGCUT E fc %0d: held SEED write applied in cycle E+%0d (fc %0d), core_ack at edge E+%0d", p < 4 ? positions[p] : -1, tr_apply - e, tr_apply_fc, tr_ack_up - e);
      repeat (20) @(negedge clk_core);
      stop_bank();
    end
  endtask

  task automatic run_test(input string name);
    case (name)
      "xfer": test_xfer(12);
      "busy": test_busy();
      "rdata": test_rdata();
      "corerst": test_corerst(-165.0, 60.0, 2.3);
      "corerst_fine": test_corerst(-60.0, -40.0, 0.37);
      "corerst_after": begin after_mode = 1; test_corerst(-10.0, 160.0, 1.9); end
      "held_ctrl": test_held_ctrl();
      "held_cut": test_held_cut();
      "held_stop": test_held_stop();
      "sym_empty": test_sym_empty();
      "held_reg_cut": test_held_reg_cut();
      "short": test_short();
      "sym_start": test_sym_start();
      "sym_full": begin
        test_sym_full(5, -1);
        test_sym_full(0, -1);
        test_sym_full(31, 6);
      end
      default: $display("PROBE ERROR unknown test %s", name);
    endcase
  endtask
