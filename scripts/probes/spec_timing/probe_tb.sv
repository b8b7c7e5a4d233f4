`timescale 1ns/1ps

// cycle facts of the RTL for the interface and the design plan, printed as PROBE lines
module probe_tb;

  localparam logic [15:0] ADDR_CTRL     = 16'h0000;
  localparam logic [15:0] ADDR_STATUS   = 16'h0001;
  localparam logic [15:0] ADDR_ACTIVE   = 16'h0002;
  localparam logic [15:0] ADDR_LOADED   = 16'h0003;
  localparam logic [15:0] ADDR_SEED     = 16'h0200;
  localparam logic [15:0] ADDR_WORD     = 16'h1000;
  localparam logic [15:0] ADDR_COEF     = 16'h2000;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic [31:0] sym_data = '0;
  logic [4:0]  sym_user = '0;
  logic        sym_valid = 1'b0;
  logic        sym_ready;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        out_valid;
  logic        epoch_strobe = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_ring_n = 1'b1;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_first = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_first;
  logic        ring_out_valid;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  fwdmod dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .sym_data(sym_data), .sym_user(sym_user),
    .sym_valid(sym_valid), .sym_ready(sym_ready), .out_i(out_i), .out_q(out_q), .out_valid(out_valid),
    .epoch_strobe(epoch_strobe), .clk_ring(clk_ring), .rst_ring_n(rst_ring_n),
    .ring_in_data(ring_in_data), .ring_in_first(ring_in_first), .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data), .ring_out_first(ring_out_first), .ring_out_valid(ring_out_valid),
    .scan_in(scan_in), .scan_out(scan_out), .scan_en(scan_en), .test_mode(test_mode)
  );

  string       test_name = "xfer";
  int unsigned seed = 1;
  real         period_ns = 8.68;
  real         ring_period_ns = 25.0;
  real         ring_offset_ns = 3.3;
  bit          mon = 1'b0;
  logic [31:0] rng_state = 32'h2545_f491;

  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // edge counts: at a falling edge, cc/rc is the number of the last rising edge
  longint cc = 0;
  longint rc = 0;
  real    core_t [0:2097151];
  real    ring_t [0:2097151];

  always @(posedge clk_core) begin
    cc = cc + 1;
    core_t[cc] = $realtime;
  end

  always @(posedge clk_ring) begin
    rc = rc + 1;
    ring_t[rc] = $realtime;
  end

  // first core edge strictly after time t
  function automatic longint core_edge_after(real t);
    longint k;
    k = cc;
    while (k > 1 && core_t[k - 1] > t) k--;
    return k;
  endfunction

  function automatic longint ring_edge_after(real t);
    longint k;
    k = rc;
    while (k > 1 && ring_t[k - 1] > t) k--;
    return k;
  endfunction

  // frame cycle of the current core cycle
  function automatic int fc();
    return int'(dut.u_frame_seq.cycle_q);
  endfunction

  // ring reply capture
  logic [7:0] reply_bytes [12];
  int         reply_index = 12;

  always @(negedge clk_ring) begin
    if (ring_out_valid) begin
      if (ring_out_first) begin
        reply_index = 0;
      end else if (reply_index < 12) begin
        reply_index++;
      end
      if (reply_index < 12) reply_bytes[reply_index] = ring_out_data;
    end
  end

  // transfer tracker, sampled at falling edges
  longint tr_b1;
  longint tr_r;
  longint tr_req_up;
  longint tr_req_down;
  longint tr_ackseen_up;
  longint tr_ackseen_down;
  longint tr_complete;
  longint tr_abort;
  longint tr_rs_up;
  longint tr_take;
  longint tr_ack_up;
  longint tr_rs_down;
  longint tr_ack_down;
  longint tr_apply;
  int     tr_apply_fc;
  int     tr_take_fc;
  int     tr_ack_fc;
  int     tr_apply_frame;
  int     tr_take_frame;
  string  tr_apply_kind;
  bit     tr_done;
  logic [1:0] tr_result;
  logic   prev_req = 0, prev_ackseen = 0, prev_rs = 0, prev_ack = 0;
  int     held_blocks = 0;

  task automatic tracker_clear();
    tr_b1 = -1; tr_r = -1; tr_req_up = -1; tr_req_down = -1; tr_ackseen_up = -1; tr_ackseen_down = -1;
    tr_complete = -1; tr_abort = -1; tr_rs_up = -1; tr_take = -1; tr_ack_up = -1; tr_rs_down = -1;
    tr_ack_down = -1; tr_apply = -1; tr_apply_fc = -1; tr_take_fc = -1; tr_ack_fc = -1; tr_apply_kind = "";
    tr_apply_frame = -1; tr_take_frame = -1;
    tr_done = 0; held_blocks = 0;
  endtask

  always @(negedge clk_ring) begin
    if (dut.u_ring_node.command_byte && dut.u_ring_node.taken_q) begin
      if (mon) $display("MON ring %0d byte1 status %b accepted_next %0d", rc, dut.u_ring_node.packet_status,
                        dut.u_ring_node.packet_status == 2'd0);
    end
    if (dut.u_ring_node.last_byte && dut.u_ring_node.accepted_q) begin
      tr_r = rc;
      if (mon) $display("MON ring %0d byte11 issue core_ready %0d", rc, dut.u_ring_node.core_ready_q);
    end
    if (dut.u_ring_node.ring_req_q && !prev_req) begin
      tr_req_up = rc;
      if (mon) $display("MON ring %0d ring_req rises", rc);
    end
    if (!dut.u_ring_node.ring_req_q && prev_req) begin
      tr_req_down = rc;
      if (mon) $display("MON ring %0d ring_req falls", rc);
    end
    if (dut.u_ring_node.ack_seen && !prev_ackseen) begin
      tr_ackseen_up = rc;
      if (mon) $display("MON ring %0d ack_seen rises", rc);
    end
    if (!dut.u_ring_node.ack_seen && prev_ackseen) begin
      tr_ackseen_down = rc;
      tr_done = 1;
      if (mon) $display("MON ring %0d ack_seen falls", rc);
    end
    if (dut.u_ring_node.ring_req_q && dut.u_ring_node.ack_seen && !dut.u_ring_node.complete) begin
      held_blocks++;
      if (mon) $display("MON ring %0d complete held (taken_q %0d in_packet_q %0d index %0d)", rc, dut.u_ring_node.taken_q,
                        dut.u_ring_node.in_packet_q, dut.u_ring_node.byte_index_q);
    end
    if (dut.u_ring_node.complete) begin
      tr_complete = rc + 1;
      tr_result = dut.u_ring_node.core_result;
      if (mon) $display("MON ring %0d complete high, last_result %0d loads at edge %0d", rc, dut.u_ring_node.core_result, rc + 1);
    end
    if (dut.u_ring_node.abort) begin
      tr_abort = rc + 1;
      tr_done = 1;
      tr_result = 2'd3;
      if (mon) $display("MON ring %0d abort high, aborted loads at edge %0d", rc, rc + 1);
    end
    prev_req = dut.u_ring_node.ring_req_q;
    prev_ackseen = dut.u_ring_node.ack_seen;
  end

  always @(negedge clk_core) begin
    if (dut.u_cfg_regs.request_seen && !prev_rs) begin
      tr_rs_up = cc;
      if (mon) $display("MON core %0d fc %0d request_seen rises", cc, fc());
    end
    if (!dut.u_cfg_regs.request_seen && prev_rs) begin
      tr_rs_down = cc;
      if (mon) $display("MON core %0d fc %0d request_seen falls", cc, fc());
    end
    if (dut.u_cfg_regs.take) begin
      tr_take = cc;
      tr_take_fc = fc();
      tr_take_frame = dut.u_frame_seq.frame_q;
      if (mon) $display("MON core %0d fc %0d take high, command registers load at edge %0d", cc, fc(), cc + 1);
    end
    if (dut.u_cfg_regs.local_write || dut.u_cfg_regs.local_read || dut.u_cfg_regs.refuse ||
        dut.u_cfg_regs.word_finish || dut.u_cfg_regs.coef_finish ||
        (dut.u_cfg_regs.pending_q && dut.u_cfg_regs.select_none_q)) begin
      if (mon) $display("MON core %0d fc %0d frame %0d finish: local_write %0d local_read %0d refuse %0d word_finish %0d coef_finish %0d none %0d",
                        cc, fc(), dut.u_frame_seq.frame_q, dut.u_cfg_regs.local_write, dut.u_cfg_regs.local_read, dut.u_cfg_regs.refuse,
                        dut.u_cfg_regs.word_finish, dut.u_cfg_regs.coef_finish, dut.u_cfg_regs.select_none_q);
      if (dut.u_cfg_regs.local_write) begin
        tr_apply = cc; tr_apply_fc = fc(); tr_apply_kind = "local_write"; tr_apply_frame = dut.u_frame_seq.frame_q;
      end
    end
    if (dut.u_spreader.ring_data) begin
      tr_apply = cc; tr_apply_fc = fc(); tr_apply_frame = dut.u_frame_seq.frame_q;
      tr_apply_kind = dut.u_spreader.match_state ? "match_state" : (dut.u_spreader.match_freq ? "match_freq" : "stopped_access");
      if (mon) $display("MON core %0d fc %0d frame %0d spreader %s addr %0d we %0d wdata %h", cc, fc(), dut.u_frame_seq.frame_q, tr_apply_kind,
                        dut.u_spreader.mem_addr, dut.u_spreader.mem_we, dut.u_spreader.mem_wdata);
    end
    if (dut.u_synth_filter.coef_issue) begin
      tr_apply = cc; tr_apply_fc = fc(); tr_apply_kind = "coef_issue";
      if (mon) $display("MON core %0d fc %0d coef_issue we %0d", cc, fc(), dut.u_synth_filter.coef_we);
    end
    if (dut.u_cfg_regs.core_ack_q && !prev_ack) begin
      tr_ack_up = cc;
      tr_ack_fc = fc();
      if (mon) $display("MON core %0d fc %0d core_ack rises", cc, fc());
    end
    if (!dut.u_cfg_regs.core_ack_q && prev_ack) begin
      tr_ack_down = cc;
      if (mon) $display("MON core %0d fc %0d core_ack falls", cc, fc());
    end
    prev_rs = dut.u_cfg_regs.request_seen;
    prev_ack = dut.u_cfg_regs.core_ack_q;
  end

  // ring pins
  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_first = 1'b0;
      ring_in_data = 8'h00;
    end
  endtask

  // sends one packet, no gaps; returns byte 1 as returned and data bytes; b1 and r are the sampling edges
  task automatic ring_packet(input logic [7:0] hop, input bit read, input logic [15:0] address, input logic [63:0] data,
                             output logic [7:0] status, output logic [63:0] rdata, output longint b1, output longint r);
    logic [7:0] bytes [12];
    bytes[0] = hop;
    bytes[1] = {7'b0, read};
    bytes[2] = address[15:8];
    bytes[3] = address[7:0];
    for (int i = 0; i < 8; i++) bytes[4 + i] = data[63 - 8 * i -: 8];
    for (int i = 0; i < 12; i++) begin
      @(negedge clk_ring);
      if (i == 2) b1 = rc;
      ring_in_valid = 1'b1;
      ring_in_first = (i == 0);
      ring_in_data = bytes[i];
    end
    @(negedge clk_ring);
    r = rc;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = 8'h00;
    @(negedge clk_ring);
    #0.01;
    status = reply_bytes[1];
    for (int i = 0; i < 8; i++) rdata[63 - 8 * i -: 8] = reply_bytes[4 + i];
  endtask

  // repeats until accepted, then waits for the end of the handshake and prints one summary line
  logic [7:0]  last_status;
  logic [63:0] last_rdata;

  task automatic xfer(input string label, input bit read, input logic [15:0] address, input logic [63:0] data);
    logic [7:0] status;
    logic [63:0] rdata;
    longint b1;
    longint r;
    longint k1;
    longint j1;
    longint j2;
    longint k2;
    int tries;
    tries = 0;
    forever begin
      tracker_clear();
      ring_packet(8'h00, read, address, data, status, rdata, b1, r);
      if (status[7:6] == 2'd0) break;
      tries++;
      ring_idle(2);
      if (tries > 2000) begin
        $display("PROBE ERROR %s never accepted", label);
        $finish;
      end
    end
    last_status = status;
    last_rdata = rdata;
    while (!tr_done) @(negedge clk_ring);
    if (tr_abort >= 0) begin
      $display("XFER %s aborted R=%0d abort_edge=R+%0d", label, r, tr_abort - r);
    end else begin
      // k1: first core edge after ring_req rises; j1: first ring edge after core_ack rises; j2: after core_ack falls
      k1 = core_edge_after(ring_t[tr_req_up]);
      j1 = ring_edge_after(core_t[tr_ack_up]);
      j2 = ring_edge_after(core_t[tr_ack_down]);
      k2 = core_edge_after(ring_t[tr_req_down]);
      $display("XFER %s R=%0d req_up=R+%0d | K1=%0d (%.2f ns after req_up) take_cycle=K1+%0d take_load_edge=K1+%0d apply=%s cyc K1+%0d fc %0d frame %0d (take fc %0d frame %0d) ack_up=K1+%0d ack_fc=%0d take_to_ack=%0d | J1=R+%0d ack_seen_up=J1+%0d (R+%0d) complete_edge=R+%0d result=%0d | req_down=R+%0d rs_down=K1+%0d ack_down=K1+%0d J2=R+%0d ack_seen_down=J2+%0d (R+%0d) held_blocks=%0d | K2=K1+%0d rs_down=K2+%0d ack_down=K2+%0d",
               label, r, tr_req_up - r, k1, core_t[k1] - ring_t[tr_req_up], tr_take - k1, tr_take + 1 - k1, tr_apply_kind, tr_apply - k1,
               tr_apply_fc, tr_apply_frame, tr_take_fc, tr_take_frame, tr_ack_up - k1, tr_ack_fc, tr_ack_up - (tr_take + 1), j1 - r, tr_ackseen_up - j1,
               tr_ackseen_up - r, tr_complete - r, tr_result, tr_req_down - r, tr_rs_down - k1, tr_ack_down - k1, j2 - r,
               tr_ackseen_down - j2, tr_ackseen_down - r, held_blocks, k2 - k1, tr_rs_down - k2, tr_ack_down - k2);
    end
  endtask

  // plain transfer without printing, for set-up
  task automatic setup_write(input logic [15:0] address, input logic [63:0] data);
    bit keep;
    keep = mon;
    mon = 0;
    xfer_quiet(1'b0, address, data);
    mon = keep;
  endtask

  task automatic xfer_quiet(input bit read, input logic [15:0] address, input logic [63:0] data);
    logic [7:0] status;
    logic [63:0] rdata;
    longint b1;
    longint r;
    forever begin
      tracker_clear();
      ring_packet(8'h00, read, address, data, status, rdata, b1, r);
      if (status[7:6] == 2'd0) break;
      ring_idle(2);
    end
    last_status = status;
    last_rdata = rdata;
    while (!tr_done) @(negedge clk_ring);
    ring_idle(2);
  endtask

  // reads a register: read packet, then a CTRL read that returns its data
  task automatic read_value(input logic [15:0] address, output logic [63:0] value, output logic [7:0] status_of_read);
    xfer_quiet(1'b1, address, 64'h0);
    xfer_quiet(1'b1, ADDR_CTRL, 64'h0);
    value = last_rdata;
    status_of_read = last_status;
  endtask

  function automatic logic [63:0] frequency_word(logic [23:0] frequency, logic [7:0] doppler, logic [13:0] gain, logic [2:0] sf_log2, bit enable);
    return {frequency, doppler, gain, sf_log2, enable, 14'h0};
  endfunction

  task automatic power_on();
    #1.0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #200.0;
    rst_core_n = 1'b1;
    #100.0;
    rst_ring_n = 1'b1;
    #300.0;
  endtask

  // epoch strobe high at exactly core edge e (pin sampled high at edge e, low at e+1)
  task automatic strobe_at(input longint e);
    @(negedge clk_core);
    while (cc < e - 1) @(negedge clk_core);
    epoch_strobe = 1'b1;
    @(negedge clk_core);
    epoch_strobe = 1'b0;
  endtask

  task automatic wait_frame_cycle(input int c);
    @(negedge clk_core);
    while (fc() != c) @(negedge clk_core);
  endtask

  // start: run bit 1, strobe; returns T0 (edge of cycle 0 of frame 0)
  task automatic start_bank(output longint t0);
    longint e;
    setup_write(ADDR_CTRL, 64'h1);
    @(negedge clk_core);
    e = cc + 2;
    strobe_at(e);
    t0 = e + 3;
    @(negedge clk_core);
    while (cc < t0) @(negedge clk_core);
    if (!dut.u_frame_seq.running_q || fc() != 0) $display("PROBE ERROR start: running %0d fc %0d at T0", dut.u_frame_seq.running_q, fc());
  endtask

  task automatic stop_bank();
    longint e;
    setup_write(ADDR_CTRL, 64'h0);
    @(negedge clk_core);
    e = cc + 2;
    strobe_at(e);
    repeat (6) @(negedge clk_core);
  endtask

  task automatic load_user(input int user, input logic [63:0] frequency, input logic [28:0] code);
    setup_write(ADDR_WORD + 16'(user), {24'h0, 4'h0, 7'h0, code});
    setup_write(ADDR_WORD + 16'(32 + user), frequency);
    setup_write(ADDR_SEED + 16'(user), 64'(code));
  endtask

  `include "probe_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "xfer";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ring_offset_ns=%f", ring_offset_ns)) ring_offset_ns = 3.3;
    mon = $test$plusargs("mon");
    rng_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    void'(random32());
    $display("probe %s seed %0d ring offset %.3f", test_name, seed, ring_offset_ns);
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(ring_offset_ns);
        forever #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
      end
    join_none
    power_on();
    run_test(test_name);
    $display("PROBE END");
    $finish;
  end

endmodule
