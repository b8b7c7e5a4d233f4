module spreader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // the slot position is counted here, and no register of this unit is clock gated
  input  logic        scan_en,
  input  logic [6:0]  cycle,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        running,
  input  logic        frame_start,
  input  logic        lead,
  input  logic        cut,
  input  logic        flush,
  input  logic        reload,
  input  logic [4:0]  frame,
  input  logic [7:0]  epoch_frame,
  input  logic [31:0] active,
  output logic [4:0]  seed_user,
  input  logic [28:0] seed_value,
  output logic [4:0]  lookup_user,
  input  logic [4:0]  lookup_bin,
  output logic        head_req,
  output logic [4:0]  head_user,
  input  logic        head_valid,
  input  logic [31:0] head_word,
  output logic        pop,
  output logic [4:0]  pop_user,
  output logic [31:0] user_enabled,
  input  logic        word_req,
  input  logic        word_write,
  input  logic [5:0]  word_addr,
  input  logic [63:0] word_wdata,
  output logic        word_done,
  output logic [63:0] word_rdata,
  output logic        samp_valid,
  output logic [15:0] samp_i,
  output logic [15:0] samp_q,
  output logic [15:0] samp_phase,
  output logic [7:0]  samp_doppler,
  output logic [4:0]  samp_bin,
  output logic [4:0]  samp_frame,
  output logic [7:0]  samp_epoch_frame,
  output logic        ev_underrun,
  output logic [4:0]  ev_underrun_user
);

  logic [4:0]  user_q;
  logic [4:0]  seed_user_q;
  logic [4:0]  lookup_user_q;
  logic [4:0]  head_user_q;
  logic [1:0]  phase_q;
  logic        flush_d1_q;
  logic        flush_d2_q;
  logic        slot_read_q;
  logic        slot_update_q;
  logic        slot_pop_q;
  logic        slot_write_q;
  logic        idle_q;
  logic        lead_in_q;
  logic        active_ahead_q;
  logic        reload_phase_q;
  logic [23:0] frequency_q;
  logic [7:0]  doppler_q;
  logic [13:0] gain_q;
  logic [6:0]  chip_end_q;
  logic        enable_q;
  logic        freq_write_q;
  logic        freq_read_q;
  logic        freq_fill_q;
  logic        armed_q;
  logic        taken_q;
  logic        ring_access_q;
  logic        word_done_q;
  logic [31:0] enable_word_q;
  logic        samp_valid_q;
  logic [14:0] samp_i_q;
  logic [14:0] samp_q_q;
  logic [15:0] samp_phase_q;
  logic [7:0]  samp_doppler_q;
  logic [4:0]  samp_bin_q;
  logic        ev_underrun_q;
  logic [4:0]  ev_underrun_user_q;

  logic [4:0]  next_user;
  logic        at_read;
  logic        at_update;
  logic        at_write;
  logic        running_next;
  logic        slot_next;
  logic        write_next;
  logic        active_bit;
  logic        transmit;
  logic        armed;
  logic        ring_write;
  logic        match_state;
  logic        match_freq;
  logic        stopped_access;
  logic        freq_written;
  logic        ring_data;
  logic        state_read;
  logic        freq_access;
  logic        write_back;
  logic        write_update;
  logic        mem_en;
  logic        mem_we;
  logic [5:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] state_word;
  logic [63:14] freq_source;

  logic [23:0] phase_old;
  logic [3:0]  symbol_old;
  logic [6:0]  chip_old;
  logic [14:0] code_i_old;
  logic [13:0] code_q_old;
  logic [23:0] phase_new;
  logic [3:0]  symbol_new;
  logic [6:0]  chip_new;
  logic [14:0] code_i_new;
  logic [13:0] code_q_new;
  logic        chip_last;
  logic        word_last;
  logic        underrun;
  logic        send;
  logic        slot_sends;
  logic        chip_on;
  logic        data_i;
  logic        data_q;
  logic [14:0] gain_pos;
  logic [14:0] gain_neg;
  logic [14:0] chip_i;
  logic [14:0] chip_q;

  // slot position
  // a start, cut or stop sets cycle E+1 to slot 31 update, so E+2 requests the state(0) read and
  // E+3 is slot 0 of frame 0
  // the user counter has a copy for each lookup port and one a user ahead for the head request,
  // so that the wide lookups do not load the counter of the slot logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      user_q <= '0;
      seed_user_q <= '0;
      lookup_user_q <= '0;
      head_user_q <= 5'd1;
      phase_q <= '0;
      flush_d1_q <= 1'b0;
      flush_d2_q <= 1'b0;
    end else begin
      flush_d1_q <= flush;
      flush_d2_q <= flush_d1_q;
      if (flush) begin
        user_q <= 5'd31;
        seed_user_q <= 5'd31;
        lookup_user_q <= 5'd31;
        head_user_q <= 5'd0;
        phase_q <= 2'd1;
      end else if (at_write) begin
        user_q <= user_q + 5'd1;
        seed_user_q <= seed_user_q + 5'd1;
        lookup_user_q <= lookup_user_q + 5'd1;
        head_user_q <= head_user_q + 5'd1;
        phase_q <= 2'd0;
      end else begin
        phase_q <= phase_q + 2'd1;
      end
    end
  end

  assign next_user = user_q + 5'd1;
  assign at_read = phase_q == 2'd0;
  assign at_update = phase_q == 2'd1;
  assign at_write = phase_q == 2'd2;

  // slot terms a cycle ahead
  // slots whose state read came before E complete, and nothing new starts in E to E+2
  // running changes only at E+3, after lead in E+2 of a start or flush in E of a stop, so its next
  // value and the slot terms are known here and registered
  assign running_next = lead | (running & ~flush_d2_q);
  assign slot_next = running_next & ~flush & ~flush_d1_q;
  assign write_next = slot_next & at_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_read_q <= 1'b0;
      slot_update_q <= 1'b0;
      slot_pop_q <= 1'b0;
      slot_write_q <= 1'b0;
      idle_q <= 1'b1;
      lead_in_q <= 1'b0;
    end else begin
      slot_read_q <= slot_next & at_write;
      slot_update_q <= slot_next & at_read;
      slot_pop_q <= slot_next & at_read & ~reload;
      slot_write_q <= write_next;
      idle_q <= ~running_next & ~flush & ~flush_d1_q;
      lead_in_q <= flush & cut;
    end
  end

  // activity of the next user, taken in the write cycle of this slot
  // active changes only as frame cycle 1 begins, so user 0, whose update falls in that cycle, reads
  // its bit directly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_ahead_q <= 1'b0;
    end else if (at_write) begin
      active_ahead_q <= active[next_user];
    end
  end

  assign active_bit = (user_q == 5'd0) ? active[0] : active_ahead_q;
  assign transmit = active_bit & enable_q;

  // ring word requests
  assign armed = word_req & ~taken_q & (armed_q | frame_start);
  assign ring_write = armed & word_write;
  assign match_state = slot_update_q & ring_write & (word_addr == {1'b0, user_q});
  assign match_freq = slot_read_q & ~flush & ring_write & (word_addr == {1'b1, next_user});
  assign stopped_access = word_req & ~taken_q & idle_q;
  assign ring_data = match_state | match_freq | stopped_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      taken_q <= 1'b0;
      ring_access_q <= 1'b0;
      word_done_q <= 1'b0;
    end else begin
      armed_q <= armed & ~ring_data & ~flush;
      taken_q <= word_req & (taken_q | ring_data);
      ring_access_q <= ring_data;
      word_done_q <= ring_access_q;
    end
  end

  assign word_done = word_done_q;
  assign word_rdata = state_word;

  // state memory port
  assign state_read = slot_write_q | lead;
  assign freq_access = slot_read_q | lead_in_q;
  assign write_back = slot_update_q & (active_bit | match_state);
  assign write_update = slot_update_q & ~match_state;

  assign mem_en = state_read | freq_access | write_back | stopped_access;
  assign mem_we = write_back | match_freq | (stopped_access & word_write);

  always_comb begin
    if (stopped_access) begin
      mem_addr = word_addr;
    end else if (at_update & ~lead_in_q) begin
      mem_addr = {1'b0, user_q};
    end else begin
      mem_addr = {freq_access, next_user};
    end
  end

  // the data select is ready early, as every write outside a slot update carries ring data
  assign mem_wdata = write_update ? {phase_new, symbol_new, chip_new, code_i_new, code_q_new} : word_wdata;

  mem_1p #(
    .WORDS (64),
    .BITS  (64)
  ) u_state (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (mem_en),
    .we        (mem_we),
    .addr      (mem_addr),
    .wr_data   (mem_wdata),
    .rd_data   (state_word)
  );

  // frequency register
  // a ring write of the word replaces its read, and the register takes the written word after the
  // current slot's update has used the old one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_write_q <= 1'b0;
      freq_read_q <= 1'b0;
      freq_fill_q <= 1'b0;
    end else begin
      freq_write_q <= match_freq;
      freq_read_q <= freq_access & ~match_freq;
      freq_fill_q <= freq_read_q;
    end
  end

  assign freq_source = freq_write_q ? word_wdata[63:14] : state_word[63:14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency_q <= '0;
      doppler_q <= '0;
      gain_q <= '0;
      chip_end_q <= '0;
      enable_q <= 1'b0;
    end else if (freq_write_q | freq_fill_q) begin
      frequency_q <= freq_source[63:40];
      doppler_q <= freq_source[39:32];
      gain_q <= freq_source[31:18];
      for (int i = 0; i < 7; i++) begin
        chip_end_q[i] <= freq_source[17:15] > 3'(i);
      end
      enable_q <= freq_source[14];
    end
  end

  // state update
  // this is the one-cycle path from the state read register to the macro data input
  // the phase operand takes reload from a local copy, which lags reload by a cycle; reload changes
  // only at the edge into frame cycle 0, a slot read, so the copy is equal in every update cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_phase_q <= 1'b0;
    end else begin
      reload_phase_q <= reload;
    end
  end

  assign phase_old = state_word[63:40] & {24{~reload_phase_q}};
  assign symbol_old = state_word[39:36] & {4{~reload}};
  assign chip_old = state_word[35:29] & {7{~reload}};
  assign code_i_old = reload ? seed_value[28:14] : state_word[28:14];
  assign code_q_old = reload ? seed_value[13:0] : state_word[13:0];

  assign phase_new = phase_old + frequency_q;
  assign code_i_new = {code_i_old[13:0], code_i_old[14] ^ code_i_old[13]};
  assign code_q_new = {code_q_old[12:0], code_q_old[13] ^ code_q_old[12] ^ code_q_old[11] ^ code_q_old[1]};

  assign chip_last = chip_old == chip_end_q;
  // a reloaded slot starts at symbol 0 and so never pops; slot_pop_q takes reload with the slot term
  // a cycle early, which is exact for the same reason as reload_phase_q
  assign word_last = (state_word[35:29] == chip_end_q) & (state_word[39:36] == 4'd15);
  assign underrun = transmit & ~head_valid;

  always_comb begin
    if (!enable_q) begin
      symbol_new = symbol_old;
      chip_new = chip_old;
    end else if (!head_valid) begin
      symbol_new = '0;
      chip_new = '0;
    end else if (chip_last) begin
      symbol_new = symbol_old + 4'd1;
      chip_new = '0;
    end else begin
      symbol_new = symbol_old;
      chip_new = chip_old + 7'd1;
    end
  end

  assign pop = slot_pop_q & transmit & head_valid & word_last;
  assign pop_user = user_q;

  // chip mapping
  // the sign, which waits for the seed lookup, selects last between gains already gated
  // the flush of a cut reaches only the valid flag, since it arrives late in cycle E
  assign slot_sends = slot_update_q & transmit;
  assign send = slot_sends & ~flush;
  assign data_i = reload ? head_word[0] : head_word[{state_word[39:36], 1'b0}];
  assign data_q = reload ? head_word[1] : head_word[{state_word[39:36], 1'b1}];
  assign chip_on = slot_sends & head_valid;
  assign gain_pos = chip_on ? {1'b0, gain_q} : '0;
  assign gain_neg = chip_on ? -{1'b0, gain_q} : '0;
  assign chip_i = (data_i ^ code_i_old[14]) ? gain_neg : gain_pos;
  assign chip_q = (data_q ^ code_q_old[13]) ? gain_neg : gain_pos;

  // sample registers
  // they load zero outside a sending slot, so no unwritten memory word reaches the rotator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samp_valid_q <= 1'b0;
      samp_i_q <= '0;
      samp_q_q <= '0;
      samp_phase_q <= '0;
      samp_doppler_q <= '0;
      samp_bin_q <= '0;
    end else begin
      samp_valid_q <= send;
      samp_i_q <= chip_i;
      samp_q_q <= chip_q;
      samp_phase_q <= slot_sends ? phase_old[23:8] : '0;
      samp_doppler_q <= slot_sends ? doppler_q : '0;
      samp_bin_q <= slot_sends ? lookup_bin : '0;
    end
  end

  assign samp_valid = samp_valid_q;
  assign samp_i = {samp_i_q[14], samp_i_q};
  assign samp_q = {samp_q_q[14], samp_q_q};
  assign samp_phase = samp_phase_q;
  assign samp_doppler = samp_doppler_q;
  assign samp_bin = samp_bin_q;
  assign samp_frame = frame;
  assign samp_epoch_frame = epoch_frame;

  assign seed_user = seed_user_q;
  assign lookup_user = lookup_user_q;

  // head word request for the next slot
  // it is made a cycle before the state read request, so that sym_in can register the buffer read
  assign head_req = write_next | lead_in_q;
  assign head_user = head_user_q;

  // enable of the frequency word in force
  // each frequency-word write loads its bit 14 into the user's copy in the cycle that writes the
  // memory: at once while the bank is stopped, at the slot read ahead of the user's slot while it
  // runs; ACTIVE can be set only once both words are written, so an active user's copy is the
  // enable of its word
  assign freq_written = (match_freq | (stopped_access & word_write)) & word_addr[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_word_q <= '0;
    end else if (freq_written) begin
      enable_word_q[word_addr[4:0]] <= word_wdata[14];
    end
  end

  assign user_enabled = active & enable_word_q;

  // underrun event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_underrun_q <= 1'b0;
      ev_underrun_user_q <= '0;
    end else begin
      ev_underrun_q <= slot_update_q & underrun;
      ev_underrun_user_q <= user_q;
    end
  end

  assign ev_underrun = ev_underrun_q;
  assign ev_underrun_user = ev_underrun_user_q;

endmodule
