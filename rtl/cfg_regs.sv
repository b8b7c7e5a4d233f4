module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        ring_req,
  input  logic        ring_read,
  input  logic [15:0] ring_addr,
  input  logic [63:0] ring_wdata,
  output logic        core_ack,
  output logic [63:0] core_rdata,
  output logic [1:0]  core_result,
  input  logic        running,
  input  logic        cut,
  input  logic        frame_start,
  output logic        ctrl_run,
  output logic [31:0] active,
  input  logic [4:0]  seed_user,
  output logic [28:0] seed_value,
  output logic        binmap_we,
  output logic [4:0]  binmap_user,
  output logic [4:0]  binmap_bin,
  output logic [4:0]  cfg_bin_user,
  input  logic [4:0]  cfg_bin_value,
  output logic        word_req,
  output logic        word_write,
  output logic [5:0]  word_addr,
  output logic [63:0] word_wdata,
  input  logic        word_done,
  input  logic [63:0] word_rdata,
  output logic        coef_req,
  output logic        coef_write,
  output logic [7:0]  coef_addr,
  output logic [47:0] coef_wdata,
  input  logic        coef_done,
  input  logic [47:0] coef_rdata,
  input  logic        ev_epoch_cut,
  input  logic        ev_epoch_ignored,
  input  logic        ev_bin_conflict,
  input  logic        ev_stall,
  input  logic        ev_underrun,
  input  logic [4:0]  ev_underrun_user,
  input  logic        ev_overflow,
  input  logic [4:0]  ev_overflow_user
);

  localparam int USERS = 32;
  localparam logic [1:0] RESULT_DONE = 2'd0;
  localparam logic [1:0] RESULT_REFUSED = 2'd1;
  localparam logic [1:0] RESULT_BAD_ADDRESS = 2'd2;

  logic        request_seen;
  logic        ring_ready_q;
  logic        pending_q;
  logic        core_ack_q;
  logic        orphan_q;
  logic        command_read_q;
  logic [7:0]  command_addr_q;
  logic [63:0] command_wdata_q;
  logic        read_wait_q;
  logic [63:0] reply_rdata_q;
  logic [1:0]  reply_result_q;
  logic        word_req_q;
  logic        coef_req_q;
  logic        run_q;
  logic [3:0]  status_q;
  logic [31:0] active_q;
  logic [31:0] state_loaded_q;
  logic [31:0] frequency_loaded_q;
  logic [31:0] underrun_q;
  logic [31:0] overflow_q;
  logic [USERS-1:0][28:0] seed;

  // request from the ring
  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_req),
    .q     (request_seen)
  );

  // ring reset status
  // ring_rst_n asserts asynchronously, so it is registered once before it fans out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_ready_q <= 1'b0;
    end else begin
      ring_ready_q <= ring_rst_n;
    end
  end

  // address decode
  // the held address is decoded before the command registers, so that the selects and the user
  // come from flops and the outcome logic after them stays shallow
  logic        ring_ctrl;
  logic        ring_status;
  logic        ring_active;
  logic        ring_loaded;
  logic        ring_underrun;
  logic        ring_overflow;
  logic        ring_binmap;
  logic        ring_seed;
  logic        ring_word;
  logic        ring_coef;
  logic        ring_local;
  logic [31:0] ring_user;

  assign ring_ctrl = (ring_addr == 16'h0000);
  assign ring_status = (ring_addr == 16'h0001);
  assign ring_active = (ring_addr == 16'h0002);
  assign ring_loaded = (ring_addr == 16'h0003);
  assign ring_underrun = (ring_addr == 16'h0004);
  assign ring_overflow = (ring_addr == 16'h0005);
  assign ring_binmap = (ring_addr[15:5] == 11'h008);
  assign ring_seed = (ring_addr[15:5] == 11'h010);
  assign ring_word = (ring_addr[15:6] == 10'h040);
  assign ring_coef = (ring_addr[15:8] == 8'h20);
  assign ring_local = ring_ctrl | ring_status | ring_active | ring_loaded | ring_underrun | ring_overflow | ring_binmap | ring_seed;
  assign ring_user = 32'd1 << ring_addr[4:0];

  // command registers
  logic        take;
  logic        command_clk;
  logic        select_ctrl_q;
  logic        select_status_q;
  logic        select_active_q;
  logic        select_loaded_q;
  logic        select_underrun_q;
  logic        select_overflow_q;
  logic        select_binmap_q;
  logic        select_seed_q;
  logic        select_word_q;
  logic        select_coef_q;
  logic        select_local_q;
  logic        select_none_q;
  logic [31:0] user_q;

  assign take = request_seen & ring_ready_q & ~pending_q & ~core_ack_q;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_read_q <= 1'b0;
      command_addr_q <= '0;
      command_wdata_q <= '0;
      select_ctrl_q <= 1'b0;
      select_status_q <= 1'b0;
      select_active_q <= 1'b0;
      select_loaded_q <= 1'b0;
      select_underrun_q <= 1'b0;
      select_overflow_q <= 1'b0;
      select_binmap_q <= 1'b0;
      select_seed_q <= 1'b0;
      select_word_q <= 1'b0;
      select_coef_q <= 1'b0;
      select_local_q <= 1'b0;
      select_none_q <= 1'b0;
      user_q <= '0;
    end else begin
      command_read_q <= ring_read;
      command_addr_q <= ring_addr[7:0];
      command_wdata_q <= ring_wdata;
      select_ctrl_q <= ring_ctrl;
      select_status_q <= ring_status;
      select_active_q <= ring_active;
      select_loaded_q <= ring_loaded;
      select_underrun_q <= ring_underrun;
      select_overflow_q <= ring_overflow;
      select_binmap_q <= ring_binmap;
      select_seed_q <= ring_seed;
      select_word_q <= ring_word;
      select_coef_q <= ring_coef;
      select_local_q <= ring_local;
      select_none_q <= ~(ring_local | ring_word | ring_coef);
      user_q <= ring_user;
    end
  end

  // register reads take two cycles
  // the first loads the read-back into the held reply, the second completes the transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait_q <= 1'b0;
    end else begin
      read_wait_q <= take;
    end
  end

  // access outcome
  // the start sequence counts as running here, because frame 0 follows it with no free port cycle
  logic bank_busy;
  logic local_capture;
  logic local_read;
  logic local_write;
  logic refuse;
  logic word_finish;
  logic coef_finish;
  logic finish;

  assign bank_busy = running | cut;
  assign local_capture = read_wait_q & command_read_q & select_local_q;
  assign local_read = pending_q & ~read_wait_q & command_read_q & select_local_q;
  assign local_write = pending_q & ~command_read_q & select_local_q & (~bank_busy | frame_start);
  assign refuse = pending_q & bank_busy & ((select_word_q & command_read_q & ~word_req_q) | (select_coef_q & ~coef_req_q));
  assign word_finish = word_req_q & word_done;
  assign coef_finish = coef_req_q & coef_done;
  assign finish = local_read | local_write | refuse | word_finish | coef_finish | (pending_q & select_none_q);

  // core end of the handshake
  // a transfer taken before a ring reset still completes, but without an acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      core_ack_q <= 1'b0;
      orphan_q <= 1'b0;
    end else begin
      pending_q <= take | (pending_q & ~finish);
      core_ack_q <= (finish & ~orphan_q & ring_ready_q) | (core_ack_q & request_seen & ring_ready_q);
      orphan_q <= pending_q & ~finish & (orphan_q | ~ring_ready_q);
    end
  end

  assign core_ack = core_ack_q;

  // memory requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_req_q <= 1'b0;
      coef_req_q <= 1'b0;
    end else begin
      word_req_q <= (word_req_q & ~word_done) | (pending_q & select_word_q & ~word_req_q & ~(command_read_q & bank_busy));
      coef_req_q <= (coef_req_q & ~coef_done) | (pending_q & select_coef_q & ~coef_req_q & ~bank_busy);
    end
  end

  assign word_req = word_req_q;
  assign word_write = ~command_read_q;
  assign word_addr = command_addr_q[5:0];
  assign word_wdata = command_wdata_q;
  assign coef_req = coef_req_q;
  assign coef_write = ~command_read_q;
  assign coef_addr = command_addr_q[7:0];
  assign coef_wdata = command_wdata_q[47:0];

  // control and status
  logic [3:0]  status_event;
  logic [3:0]  status_clear;
  logic [31:0] underrun_event;
  logic [31:0] underrun_clear;
  logic [31:0] overflow_event;
  logic [31:0] overflow_clear;

  assign status_event = {ev_stall, ev_bin_conflict, ev_epoch_ignored, ev_epoch_cut};
  assign status_clear = (local_write & select_status_q) ? command_wdata_q[4:1] : 4'd0;
  assign underrun_event = ev_underrun ? (32'd1 << ev_underrun_user) : 32'd0;
  assign underrun_clear = (local_write & select_underrun_q) ? command_wdata_q[31:0] : 32'd0;
  assign overflow_event = ev_overflow ? (32'd1 << ev_overflow_user) : 32'd0;
  assign overflow_clear = (local_write & select_overflow_q) ? command_wdata_q[31:0] : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      status_q <= '0;
      underrun_q <= '0;
      overflow_q <= '0;
    end else begin
      if (local_write & select_ctrl_q) begin
        run_q <= command_wdata_q[0];
      end
      status_q <= (status_q & ~status_clear) | status_event;
      underrun_q <= (underrun_q & ~underrun_clear) | underrun_event;
      overflow_q <= (overflow_q & ~overflow_clear) | overflow_event;
    end
  end

  assign ctrl_run = run_q;

  // loaded flags
  logic word_applied;

  assign word_applied = word_finish & ~command_read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_loaded_q <= '0;
      frequency_loaded_q <= '0;
    end else if (word_applied) begin
      if (command_addr_q[5]) begin
        frequency_loaded_q <= frequency_loaded_q | user_q;
      end else begin
        state_loaded_q <= state_loaded_q | user_q;
      end
    end
  end

  // active flags
  logic active_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (local_write & select_active_q),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= '0;
    end else begin
      active_q <= command_wdata_q[31:0] & state_loaded_q & frequency_loaded_q;
    end
  end

  assign active = active_q;

  // seed registers
  logic [USERS-1:0] seed_write;

  assign seed_write = (local_write & select_seed_q) ? user_q : 32'd0;

  for (genvar u = 0; u < USERS; u++) begin : g_seed
    logic        seed_clk;
    logic [28:0] seed_q;

    clock_gate u_seed_gate (
      .clk         (clk),
      .enable      (seed_write[u]),
      .test_enable (scan_en),
      .gated_clk   (seed_clk)
    );

    always_ff @(posedge seed_clk or negedge rst_n) begin
      if (!rst_n) begin
        seed_q <= '0;
      end else begin
        seed_q <= command_wdata_q[28:0];
      end
    end
  end

  for (genvar u = 0; u < USERS; u++) begin : g_seed_table
    assign seed[u] = g_seed[u].seed_q;
  end

  assign seed_value = seed[seed_user];

  // bin map
  assign binmap_we = local_write & select_binmap_q;
  assign binmap_user = command_addr_q[4:0];
  assign binmap_bin = command_wdata_q[4:0];
  assign cfg_bin_user = command_addr_q[4:0];

  // read data
  // refused and bad-address reads return zero
  logic [28:0] seed_rdata;
  logic [63:0] local_rdata;
  logic [63:0] reply_rdata;
  logic [1:0]  reply_result;
  logic        reply_load;

  always_comb begin
    seed_rdata = '0;
    for (int u = 0; u < USERS; u++) begin
      seed_rdata = seed_rdata | (seed[u] & {29{user_q[u]}});
    end
  end

  always_comb begin
    local_rdata = '0;
    if (select_ctrl_q) begin
      local_rdata[0] = run_q;
    end
    if (select_status_q) begin
      local_rdata[4:0] = {status_q, running};
    end
    if (select_active_q) begin
      local_rdata[31:0] = active_q;
    end
    if (select_loaded_q) begin
      local_rdata = {frequency_loaded_q, state_loaded_q};
    end
    if (select_underrun_q) begin
      local_rdata[31:0] = underrun_q;
    end
    if (select_overflow_q) begin
      local_rdata[31:0] = overflow_q;
    end
    if (select_binmap_q) begin
      local_rdata[4:0] = cfg_bin_value;
    end
    if (select_seed_q) begin
      local_rdata[28:0] = seed_rdata;
    end
  end

  always_comb begin
    reply_rdata = '0;
    if (local_capture) begin
      reply_rdata = local_rdata;
    end
    if (word_finish & command_read_q) begin
      reply_rdata = word_rdata;
    end
    if (coef_finish & command_read_q) begin
      reply_rdata = {16'd0, coef_rdata};
    end
  end

  always_comb begin
    reply_result = RESULT_DONE;
    if (refuse) begin
      reply_result = RESULT_REFUSED;
    end
    if (select_none_q) begin
      reply_result = RESULT_BAD_ADDRESS;
    end
  end

  assign reply_load = local_capture | (finish & ~local_read);

  // held reply
  // no reset, so the ring can still take a reply whose acknowledge it saw before a core reset
  // a register read loads it a cycle before the acknowledge, which is safe since the ring took the last
  // reply before it raised this request
  logic reply_clk;

  clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (reply_load),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_rdata_q <= reply_rdata;
    reply_result_q <= reply_result;
  end

  assign core_rdata = reply_rdata_q;
  assign core_result = reply_result_q;

endmodule
