`timescale 1ns/1ps

module fwdmod_tb;

  // register map
  localparam logic [15:0] ADDR_CTRL     = 16'h0000;
  localparam logic [15:0] ADDR_STATUS   = 16'h0001;
  localparam logic [15:0] ADDR_ACTIVE   = 16'h0002;
  localparam logic [15:0] ADDR_LOADED   = 16'h0003;
  localparam logic [15:0] ADDR_UNDERRUN = 16'h0004;
  localparam logic [15:0] ADDR_OVERFLOW = 16'h0005;
  localparam logic [15:0] ADDR_BINMAP   = 16'h0100;
  localparam logic [15:0] ADDR_SEED     = 16'h0200;
  localparam logic [15:0] ADDR_WORD     = 16'h1000;
  localparam logic [15:0] ADDR_COEF     = 16'h2000;

  localparam int RESULT_DONE    = 0;
  localparam int RESULT_REFUSED = 1;
  localparam int RESULT_BAD     = 2;
  localparam int RESULT_ABORTED = 3;

  localparam int CODE_ACCEPTED = 0;
  localparam int CODE_BUSY     = 1;
  localparam int CODE_IN_RESET = 2;

  localparam int STATUS_RUNNING      = 0;
  localparam int STATUS_EPOCH_CUT    = 1;
  localparam int STATUS_EPOCH_IGNORE = 2;
  localparam int STATUS_BIN_CONFLICT = 3;
  localparam int STATUS_FIFO_STALL   = 4;

  localparam int FRAME = 96;
  localparam int FIRST_OUTPUT = 204;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam real RESET_MIN_NS = 75.0;

  typedef struct {
    bit          seen;
    bit          status_seen;
    logic [7:0]  hop;
    logic [7:0]  status;
    logic [1:0]  code;
    logic [63:0] data;
    longint      byte11_core_cycle;
    real         byte11_time;
  } reply_t;

  typedef struct {
    longint     due;
    logic       first;
    logic [7:0] data;
    logic [7:0] mask;
  } forward_t;

  typedef struct {
    bit     valid;
    longint t0;
    longint last;
  } segment_t;

  // ports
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
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .sym_data       (sym_data),
    .sym_user       (sym_user),
    .sym_valid      (sym_valid),
    .sym_ready      (sym_ready),
    .out_i          (out_i),
    .out_q          (out_q),
    .out_valid      (out_valid),
    .epoch_strobe   (epoch_strobe),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_first  (ring_in_first),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_first (ring_out_first),
    .ring_out_valid (ring_out_valid),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // run control
  string       test_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 8.68;
  real         ring_period_ns = 25.0;
  real         ring_offset_ns = 0.0;
  real         watchdog_us = 0.0;
  int          errors = 0;
  bit          checking = 1'b0;
  logic [31:0] rng_state = 32'h2545_f491;

  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic logic [63:0] random64();
    logic [31:0] high;
    high = random32();
    return {high, random32()};
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic real random_fraction();
    return real'(random32() % 32'd1000003) / 1000003.0;
  endfunction

  function automatic string result_name(int result);
    case (result)
      RESULT_DONE:    return "done";
      RESULT_REFUSED: return "refused";
      RESULT_BAD:     return "bad address";
      default:        return "aborted";
    endcase
  endfunction

  function automatic string code_name(int code);
    case (code)
      CODE_ACCEPTED: return "accepted";
      CODE_BUSY:     return "busy";
      CODE_IN_RESET: return "core in reset";
      default:       return "undefined code 3";
    endcase
  endfunction

  // counters, declared ahead of the failure report
  longint core_cycle = 0;
  int     core_since_release = 0;
  longint core_release_edge = 0;
  longint ring_cycle = 0;
  int     ring_since_release = 0;

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.3f ns, core cycle %0d, ring cycle %0d: %s", $realtime, core_cycle, ring_cycle, message);
    if (errors >= 20) begin
      finish_run();
    end
  endfunction

  // core cycle count and reset release
  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) begin
      core_since_release = 0;
    end else if (core_since_release < 1000000) begin
      core_since_release++;
      if (core_since_release == 1) begin
        core_release_edge = core_cycle;
      end
    end
    epoch_model_edge();
  end

  // epoch and output timing model
  bit       model_running = 1'b0;
  bit       model_run_bit = 1'b0;
  longint   model_t0 = 0;
  longint   model_last_strobe = -1000;
  bit       model_strobe_prev = 1'b0;
  bit       ctrl_pending = 1'b0;
  bit       ctrl_pending_value = 1'b0;
  longint   ctrl_land = 0;
  segment_t segment_now = '{1'b0, 0, 0};
  segment_t segment_old = '{1'b0, 0, 0};
  int       count_start = 0;
  int       count_stop = 0;
  int       count_grid = 0;
  int       count_cut = 0;
  int       count_ignored = 0;
  longint   last_strobe_cycle = 0;
  string    last_strobe_kind = "none";

  function automatic longint next_boundary(longint cycle);
    if (cycle < model_t0) begin
      return model_t0;
    end
    return model_t0 + FRAME * ((cycle - model_t0) / FRAME + 1);
  endfunction

  function automatic void model_core_reset();
    model_running = 1'b0;
    model_run_bit = 1'b0;
    ctrl_pending = 1'b0;
    segment_now.valid = 1'b0;
    segment_old.valid = 1'b0;
    model_last_strobe = -1000;
    model_strobe_prev = 1'b0;
  endfunction

  function automatic void model_ctrl_write(bit value, longint byte11_cycle);
    longint early;
    longint late;
    early = byte11_cycle + 1;
    late = byte11_cycle + 12;
    ctrl_pending = 1'b1;
    ctrl_pending_value = value;
    if (!model_running) begin
      ctrl_land = late;
    end else begin
      ctrl_land = next_boundary(late);
      if (next_boundary(early) != ctrl_land) begin
        $display("WARNING core cycle %0d: CTRL write near a frame boundary, landing frame taken as the later one", core_cycle);
      end
    end
  endfunction

  function automatic void model_ctrl_confirm();
    if (ctrl_pending) begin
      model_run_bit = ctrl_pending_value;
      ctrl_pending = 1'b0;
    end
  endfunction

  function automatic void model_strobe(longint strobe);
    longint position;
    last_strobe_cycle = strobe;
    if (strobe - model_last_strobe <= 2) begin
      count_ignored++;
      last_strobe_kind = "ignored";
      return;
    end
    model_last_strobe = strobe;
    if (!model_running) begin
      if (model_run_bit) begin
        segment_old = segment_now;
        segment_now = '{1'b1, strobe + 3, NEVER};
        model_t0 = strobe + 3;
        model_running = 1'b1;
        count_start++;
        last_strobe_kind = "start";
      end else begin
        last_strobe_kind = "none";
      end
    end else if (!model_run_bit) begin
      segment_now.last = strobe;
      model_running = 1'b0;
      count_stop++;
      last_strobe_kind = "stop";
    end else begin
      position = (strobe - model_t0) % FRAME;
      if (position == 93) begin
        count_grid++;
        last_strobe_kind = "on grid";
      end else begin
        segment_now.last = strobe;
        segment_old = segment_now;
        segment_now = '{1'b1, strobe + 3, NEVER};
        model_t0 = strobe + 3;
        count_cut++;
        last_strobe_kind = "cut";
      end
    end
  endfunction

  function automatic void epoch_model_edge();
    if (core_since_release < 3) begin
      model_strobe_prev = 1'b0;
      if (core_since_release == 0) begin
        model_core_reset();
      end
    end else begin
      if (ctrl_pending && core_cycle >= ctrl_land) begin
        model_ctrl_confirm();
      end
      if (epoch_strobe && !model_strobe_prev) begin
        model_strobe(core_cycle);
      end
      model_strobe_prev = epoch_strobe;
    end
  endfunction

  function automatic bit scheduled(segment_t segment, longint cycle);
    if (!segment.valid) return 1'b0;
    if (cycle < segment.t0 + FIRST_OUTPUT) return 1'b0;
    if (cycle > segment.last) return 1'b0;
    return ((cycle - segment.t0 - FIRST_OUTPUT) % 6) == 0;
  endfunction

  always @(negedge rst_core_n) begin
    model_core_reset();
  end

  // output monitor
  logic [31:0] sample_log[$];
  longint      sample_cycle_log[$];
  logic [31:0] last_output = '0;
  bit          allow_stall = 1'b0;
  bit          expect_zero_output = 1'b0;
  string       zero_output_rule = "with no transmitting user, expected zero (design plan, Bin buffer and IFFT: unwritten bins read as zero)";
  bit          case_counting = 1'b0;
  bit          case_checking = 1'b0;
  int          case_index = 0;
  int          case_limit = 0;
  int          case_compared = 0;
  int          case_lines = 0;
  longint      case_first_cycle = -1;
  longint      case_last_cycle = -1;
  logic [32:0] case_expected [0:65535];

  // outputs are judged a picosecond after the falling edge, once any reset applied at that edge has acted
  // a reset asserted within that picosecond is judged from the next falling edge on
  bit core_reset_at_edge = 1'b0;

  always @(negedge clk_core) begin
    core_reset_at_edge = !rst_core_n;
    #0.001;
    if (checking) begin
      if (!rst_core_n) begin
        if (core_reset_at_edge && (out_valid !== 1'b0 || out_i !== 16'h0 || out_q !== 16'h0)) begin
          fail($sformatf("outputs during core reset: out_valid %b out_i %h out_q %h, expected all zero (interface, Resets: outputs 0)", out_valid, out_i, out_q));
        end
        if (core_reset_at_edge && sym_ready !== 1'b0) begin
          fail("sym_ready high during core reset (interface, Resets: sym_ready low)");
        end
        last_output = '0;
      end else begin
        check_sym_ready();
        check_output();
      end
    end
  end

  // optional output trace
  // ring outputs are traced on their own clock, since sampling them on clk_core would compare delta order at coinciding edges
  bit trace_on = 1'b0;

  initial begin
    trace_on = $test$plusargs("trace");
  end

  always @(negedge clk_core) begin
    #0.001;
    if (trace_on && checking && rst_core_n) begin
      $display("trace core %0d %h %h %h %h", core_cycle, out_valid, out_i, out_q, sym_ready);
    end
  end

  always @(negedge clk_ring) begin
    #0.001;
    if (trace_on && checking && rst_ring_n) begin
      $display("trace ring %0d %h %h %h", ring_cycle, ring_out_valid, ring_out_first, ring_out_data);
    end
  end

  function automatic void check_sym_ready();
    if (core_since_release == 1 || core_since_release == 2) begin
      if (sym_ready !== 1'b0) begin
        fail($sformatf("sym_ready high after edge %0d of the core reset release, expected low until the third edge (interface, Resets)", core_since_release));
      end
    end else if (core_since_release == 3) begin
      if (sym_ready !== 1'b1) begin
        fail("sym_ready low after the third edge following the core reset release, expected high (interface, Resets: sym_ready rises at the third rising edge)");
      end
    end else if (core_since_release > 3 && sym_ready !== 1'b1 && !allow_stall) begin
      fail("sym_ready low with no word waiting for an active, enabled user's full FIFO (interface, Symbol input)");
    end
  endfunction

  function automatic void check_output();
    bit expected;
    expected = (core_since_release >= 1) && (scheduled(segment_now, core_cycle) || scheduled(segment_old, core_cycle));
    if (out_valid !== expected) begin
      fail($sformatf("out_valid %b, expected %b (design plan, Output timing; last epoch at cycle %0d was %s, T0 %0d, running %0d)",
                     out_valid, expected, last_strobe_cycle, last_strobe_kind, model_t0, model_running));
    end
    if (out_valid === 1'b1) begin
      last_output = {out_i, out_q};
      sample_log.push_back({out_i, out_q});
      sample_cycle_log.push_back(core_cycle);
      if (expect_zero_output && {out_i, out_q} != 32'h0) begin
        fail($sformatf("sample %h %s", {out_i, out_q}, zero_output_rule));
      end
      if (case_counting) begin
        compare_case_sample({out_i, out_q});
      end
    end else if ({out_i, out_q} !== last_output) begin
      fail($sformatf("out_i/out_q %h while out_valid is low, expected the last sample %h (interface, Output)", {out_i, out_q}, last_output));
      last_output = {out_i, out_q};
    end
  endfunction

  function automatic void compare_case_sample(logic [31:0] value);
    if (case_checking && case_index < case_limit) begin
      if (case_index >= case_lines) begin
        fail($sformatf("sample %0d beyond the %0d lines of expected.hex", case_index, case_lines));
      end else if (value !== case_expected[case_index][31:0]) begin
        fail($sformatf("sample %0d: out_i %h out_q %h, expected out_i %h out_q %h", case_index, value[31:16], value[15:0],
                       case_expected[case_index][31:16], case_expected[case_index][15:0]));
      end
      if (case_compared == 0) begin
        case_first_cycle = core_cycle;
      end
      case_last_cycle = core_cycle;
      case_compared++;
    end
    case_index++;
  endfunction

  // symbol bus driver
  logic [36:0] sym_queue[$];
  int          sym_taken = 0;
  int          sym_user_taken [32] = '{default: 0};
  longint      sym_last_take = 0;
  longint      sym_first_take_after_reset = -1;
  bit          sym_ready_prev = 1'b0;
  bit          sym_reset_before_edge = 1'b0;
  bit          sym_reset_after_edge = 1'b0;

  // a reset between a rising edge and the falling edge that books its word leaves that word
  // taken before the reset
  always @(negedge rst_core_n) begin
    sym_first_take_after_reset = -1;
    if (!clk_core) begin
      sym_reset_before_edge = 1'b1;
    end else begin
      sym_reset_after_edge = 1'b1;
    end
  end

  always @(negedge clk_core) begin
    if (sym_valid && sym_ready_prev && !sym_reset_before_edge && sym_queue.size() > 0) begin
      sym_user_taken[sym_queue[0][36:32]]++;
      void'(sym_queue.pop_front());
      sym_taken++;
      sym_last_take = core_cycle;
      if (sym_first_take_after_reset < 0 && !sym_reset_after_edge) begin
        sym_first_take_after_reset = core_cycle;
      end
    end
    sym_reset_before_edge = 1'b0;
    sym_reset_after_edge = 1'b0;
    if (sym_queue.size() > 0) begin
      sym_user = sym_queue[0][36:32];
      sym_data = sym_queue[0][31:0];
      sym_valid = 1'b1;
    end else begin
      sym_user = 5'(random32());
      sym_data = random32();
      sym_valid = 1'b0;
    end
    sym_ready_prev = (sym_ready === 1'b1);
  end

  function automatic void sym_push(int user, logic [31:0] word);
    sym_queue.push_back({5'(user), word});
  endfunction

  task automatic sym_drain();
    @(negedge clk_core);
    while (sym_queue.size() > 0) begin
      @(negedge clk_core);
    end
  endtask

  // ring cycle count, parser model and forwarding monitor
  forward_t    ring_expect[$];
  logic [8:0]  ring_forwarded[$];
  int          parse_position = 12;
  bit          parse_taken = 1'b0;
  bit          parse_read = 1'b0;

  always @(posedge clk_ring) begin
    ring_cycle++;
    if (!rst_ring_n) begin
      ring_since_release = 0;
    end else if (ring_since_release < 1000000) begin
      ring_since_release++;
    end
    if (ring_since_release < 3) begin
      parse_position = 12;
    end else if (ring_in_valid) begin
      ring_expect.push_back(ring_expected_byte(ring_in_first, ring_in_data));
    end
  end

  function automatic forward_t ring_expected_byte(logic first, logic [7:0] data);
    forward_t entry;
    entry.due = ring_cycle + 1;
    entry.first = first;
    entry.data = data;
    entry.mask = 8'hff;
    if (first) begin
      parse_position = 0;
    end else if (parse_position < 12) begin
      parse_position++;
    end
    if (parse_position == 0) begin
      parse_taken = (data == 8'h00);
      entry.data = (data == 8'h00 || data == 8'hff) ? 8'hff : data - 8'h01;
    end else if (parse_position == 1 && parse_taken) begin
      parse_read = data[0];
      entry.data = {7'b0, data[0]};
      entry.mask = 8'h07;
    end else if (parse_position >= 4 && parse_position <= 11 && parse_taken && parse_read) begin
      entry.mask = 8'h00;
    end
    return entry;
  endfunction

  always @(negedge rst_ring_n) begin
    ring_expect.delete();
    parse_position = 12;
  end

  bit ring_reset_at_edge = 1'b0;

  always @(negedge clk_ring) begin
    ring_reset_at_edge = !rst_ring_n;
    #0.001;
    if (checking) begin
      if (!rst_ring_n) begin
        if (ring_reset_at_edge && (ring_out_valid !== 1'b0 || ring_out_data !== 8'h0 || ring_out_first !== 1'b0)) begin
          fail($sformatf("ring outputs during ring reset: valid %b first %b data %h, expected all low (interface, Resets: nothing forwarded)",
                         ring_out_valid, ring_out_first, ring_out_data));
        end
      end else begin
        check_ring_output();
      end
    end
  end

  function automatic void check_ring_output();
    forward_t entry;
    if (ring_out_valid !== 1'b1 && (ring_out_data !== 8'h0 || ring_out_first !== 1'b0)) begin
      fail($sformatf("ring_out_data %h ring_out_first %b while ring_out_valid is low, expected low (interface, Register ring)", ring_out_data, ring_out_first));
    end
    while (ring_expect.size() > 0 && ring_expect[0].due < ring_cycle) begin
      void'(ring_expect.pop_front());
    end
    if (ring_expect.size() > 0 && ring_expect[0].due == ring_cycle) begin
      entry = ring_expect.pop_front();
      if (ring_out_valid !== 1'b1) begin
        fail($sformatf("byte %h sampled at ring edge %0d not forwarded one clk_ring cycle later (interface, Register ring)", entry.data, entry.due - 1));
      end else begin
        if (ring_out_first !== entry.first || ((ring_out_data ^ entry.data) & entry.mask) != 8'h0) begin
          fail($sformatf("forwarded byte first %b data %h, expected first %b data %h under mask %h (interface, Register ring: hop count and forwarding)",
                         ring_out_first, ring_out_data, entry.first, entry.data, entry.mask));
        end
        ring_forwarded.push_back({ring_out_first, ring_out_data});
      end
    end else if (ring_out_valid === 1'b1) begin
      fail($sformatf("ring forwarded byte %h (first %b) that was not sampled one cycle earlier outside reset (interface, Register ring and Resets)", ring_out_data, ring_out_first));
    end
  endfunction

  // ring packets
  event ring_byte_event;
  int   ring_byte_index = 0;
  bit   ring_abort = 1'b0;
  int   ring_gap = 3;
  int   ring_retry_gap = 2;
  int   ring_packets = 0;
  int   ring_busy_seen = 0;

  // data and first flag are driven at random while ring_in_valid is low, since nothing may depend on them
  function automatic void ring_drive_idle();
    logic [31:0] noise;
    noise = random32();
    ring_in_valid = 1'b0;
    ring_in_first = noise[8];
    ring_in_data = noise[7:0];
  endfunction

  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      @(negedge clk_ring);
      ring_drive_idle();
    end
  endtask

  // one process owns the ring pins and sends every packet, which keeps the bench small after
  // task inlining
  localparam int OP_SEND = 1;
  localparam int OP_TRANSFER = 2;
  localparam int OP_READ = 3;

  int          server_op = 0;
  logic [7:0]  server_hop = '0;
  bit          server_read = 1'b0;
  logic [15:0] server_address = '0;
  logic [63:0] server_data = '0;
  int          server_length = 12;
  logic [11:0] server_gaps = '0;
  reply_t      server_reply;

  task automatic ring_packet(input logic [7:0] hop, input bit read, input logic [15:0] address, input logic [63:0] data,
                             input int length, input logic [11:0] gaps, output reply_t reply);
    logic [7:0] bytes [12];
    bytes[0] = hop;
    bytes[1] = {7'b0, read};
    bytes[2] = address[15:8];
    bytes[3] = address[7:0];
    for (int i = 0; i < 8; i++) begin
      bytes[4 + i] = data[63 - 8 * i -: 8];
    end
    reply.seen = 1'b0;
    reply.status_seen = 1'b0;
    reply.hop = '0;
    reply.status = '0;
    reply.code = '0;
    reply.data = '0;
    reply.byte11_core_cycle = core_cycle;
    reply.byte11_time = 0.0;
    ring_forwarded.delete();
    ring_packets++;

    for (int i = 0; i < length; i++) begin
      if (ring_abort) begin
        ring_drive_idle();
        return;
      end
      if (gaps[i]) begin
        ring_idle(1);
      end
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_first = (i == 0);
      ring_in_data = bytes[i];
      @(posedge clk_ring);
      ring_byte_index = i;
      -> ring_byte_event;
      if (i == 11) begin
        reply.byte11_core_cycle = core_cycle;
        reply.byte11_time = $realtime;
      end
    end
    ring_idle(3);

    // bytes sampled just before this packet may still leave ahead of it
    while (ring_forwarded.size() > 0 && !ring_forwarded[0][8]) begin
      void'(ring_forwarded.pop_front());
    end
    if (ring_forwarded.size() >= 2 && ring_forwarded[0][8] && !ring_forwarded[1][8]) begin
      reply.status_seen = 1'b1;
      reply.status = ring_forwarded[1][7:0];
      reply.code = reply.status[7:6];
    end
    if (length == 12 && ring_forwarded.size() >= 12 && ring_forwarded[0][8]) begin
      reply.seen = 1'b1;
      for (int i = 1; i < 12; i++) begin
        if (ring_forwarded[i][8]) begin
          reply.seen = 1'b0;
        end
      end
      reply.hop = ring_forwarded[0][7:0];
      for (int i = 0; i < 8; i++) begin
        reply.data[63 - 8 * i -: 8] = ring_forwarded[4 + i][7:0];
      end
      if (hop == 8'h00 && reply.seen && reply.code == 2'd3) begin
        fail($sformatf("byte 1 returned %h, bits 7:6 = 3 is no defined code (interface, Register ring)", reply.status));
      end
    end
  endtask

  // a transfer repeats its packet until accepted; a read adds a read of CTRL that brings its data
  initial begin : ring_server
    reply_t reply;
    int stage;
    int tries;
    bit read;
    logic [15:0] address;
    forever begin
      wait (server_op != 0);
      stage = 0;
      tries = 0;
      forever begin
        read = (stage == 0) ? server_read : 1'b1;
        address = (stage == 0) ? server_address : ADDR_CTRL;
        ring_packet(server_op == OP_SEND ? server_hop : 8'h00, read, address, server_data,
                    server_op == OP_SEND ? server_length : 12, server_op == OP_SEND ? server_gaps : 12'h000, reply);
        if (server_op == OP_SEND || ring_abort) begin
          break;
        end
        if (reply.seen && reply.code == CODE_ACCEPTED) begin
          model_ctrl_confirm();
          if (!read && address == ADDR_CTRL) begin
            model_ctrl_write(server_data[0], reply.byte11_core_cycle);
          end
          ring_idle(ring_gap);
          if (server_op == OP_READ && stage == 0) begin
            stage = 1;
            tries = 0;
          end else begin
            break;
          end
        end else begin
          if (reply.seen && reply.code == CODE_BUSY) begin
            ring_busy_seen++;
          end
          tries++;
          if (tries > 3000) begin
            fail($sformatf("ring packet to 0x%04h never accepted, last code %s", address, code_name(reply.code)));
            break;
          end
          ring_idle(ring_retry_gap);
        end
      end
      if (server_op == OP_READ && !reply.status[3]) begin
        fail($sformatf("read of 0x%04h: the next packet reports the last completed transfer as a write (interface, Register ring)", server_address));
      end
      server_reply = reply;
      server_op = 0;
    end
  end

  task automatic ring_call(input int op, input logic [7:0] hop, input bit read, input logic [15:0] address, input logic [63:0] data,
                           input int length, input logic [11:0] gaps, output reply_t reply);
    server_hop = hop;
    server_read = read;
    server_address = address;
    server_data = data;
    server_length = length;
    server_gaps = gaps;
    server_op = op;
    wait (server_op == 0);
    reply = server_reply;
  endtask

  task automatic ring_send(input logic [7:0] hop, input bit read, input logic [15:0] address, input logic [63:0] data,
                           input int length, input logic [11:0] gaps, output reply_t reply);
    ring_call(OP_SEND, hop, read, address, data, length, gaps, reply);
  endtask

  task automatic ring_transfer(input bit read, input logic [15:0] address, input logic [63:0] data, output reply_t reply);
    ring_call(OP_TRANSFER, 8'h00, read, address, data, 12, 12'h000, reply);
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [63:0] data);
    reply_t reply;
    ring_transfer(1'b0, address, data, reply);
  endtask

  task automatic ring_complete(output int result, output bit was_read);
    reply_t reply;
    ring_transfer(1'b1, ADDR_CTRL, 64'h0, reply);
    result = reply.status[5:4];
    was_read = reply.status[3];
  endtask

  task automatic expect_result(input string label, input int expected);
    int result;
    bit was_read;
    ring_complete(result, was_read);
    if (result != expected || was_read) begin
      fail($sformatf("%s: last transfer completed with %s (read flag %0d), expected %s write (interface, Register ring, Registers)",
                     label, result_name(result), was_read, result_name(expected)));
    end
  endtask

  task automatic ring_write_checked(input string label, input logic [15:0] address, input logic [63:0] data);
    ring_write(address, data);
    expect_result(label, RESULT_DONE);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [63:0] data, output int result);
    reply_t reply;
    ring_call(OP_READ, 8'h00, 1'b1, address, 64'h0, 12, 12'h000, reply);
    result = reply.status[5:4];
    data = reply.data;
  endtask

  task automatic check_read(input string label, input logic [15:0] address, input logic [63:0] expected);
    logic [63:0] data;
    int result;
    ring_read(address, data, result);
    if (result != RESULT_DONE) begin
      fail($sformatf("%s: read of 0x%04h completed with %s, expected done", label, address, result_name(result)));
    end else if (data !== expected) begin
      fail($sformatf("%s: read of 0x%04h returned %h, expected %h", label, address, data, expected));
    end
  endtask

  task automatic check_read_result(input string label, input bit read, input logic [15:0] address, input int expected);
    reply_t reply;
    int result;
    bit was_read;
    ring_transfer(read, address, random64(), reply);
    ring_complete(result, was_read);
    if (result != expected || was_read != read) begin
      fail($sformatf("%s: %s of 0x%04h completed with %s (read flag %0d), expected %s (interface, Registers)",
                     label, read ? "read" : "write", address, result_name(result), was_read, result_name(expected)));
    end
  endtask

  // chained reads: each read packet returns the data of the one before
  logic [15:0] list_address [0:127];
  logic [63:0] list_expected [0:127];
  string       list_label;

  task automatic check_read_list(input int count);
    reply_t reply;
    for (int i = 0; i <= count; i++) begin
      ring_transfer(1'b1, (i < count) ? list_address[i] : ADDR_CTRL, 64'h0, reply);
      if (i > 0) begin
        if (!reply.status[3] || reply.status[5:4] != RESULT_DONE) begin
          fail($sformatf("%s: read of 0x%04h completed with %s (read flag %0d), expected done", list_label, list_address[i - 1],
                         result_name(reply.status[5:4]), reply.status[3]));
        end else if (reply.data !== list_expected[i - 1]) begin
          fail($sformatf("%s: read of 0x%04h returned %h, expected %h", list_label, list_address[i - 1], reply.data, list_expected[i - 1]));
        end
      end
    end
  endtask

  // common tasks
  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_core_cycle(longint cycle);
    @(negedge clk_core);
    while (core_cycle < cycle) begin
      @(negedge clk_core);
    end
  endtask

  task automatic epoch_pulse(output longint strobe);
    @(negedge clk_core);
    epoch_strobe = 1'b1;
    @(negedge clk_core);
    epoch_strobe = 1'b0;
    strobe = core_cycle;
  endtask

  task automatic epoch_at(input longint strobe);
    if (core_cycle >= strobe - 1) begin
      fail($sformatf("bench: epoch for cycle %0d requested too late", strobe));
    end
    wait_core_cycle(strobe - 1);
    epoch_strobe = 1'b1;
    @(negedge clk_core);
    epoch_strobe = 1'b0;
  endtask

  task automatic start_bank(output longint strobe);
    ring_write_checked("run bit", ADDR_CTRL, 64'h1);
    epoch_pulse(strobe);
    if (!model_running) begin
      fail("bench: the bank did not start in the model");
    end
  endtask

  task automatic stop_bank();
    longint strobe;
    ring_write_checked("stop bit", ADDR_CTRL, 64'h0);
    epoch_pulse(strobe);
    if (model_running) begin
      fail("bench: the bank did not stop in the model");
    end
    core_wait(8);
  endtask

  task automatic wait_ring_edges_after_release(int edges);
    @(negedge clk_ring);
    while (!rst_ring_n || ring_since_release < edges) begin
      @(negedge clk_ring);
    end
  endtask

  task automatic wait_core_up();
    @(negedge clk_core);
    while (!rst_core_n || core_since_release < 4) begin
      @(negedge clk_core);
    end
  endtask

  task automatic pulse_core_reset(real length_ns);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(real length_ns);
    rst_ring_n = 1'b0;
    #(length_ns);
    rst_ring_n = 1'b1;
  endtask

  task automatic pulse_both_resets(real length_ns);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
  endtask

  function automatic logic [63:0] frequency_word(logic [23:0] frequency, logic [7:0] doppler, logic [13:0] gain, logic [2:0] sf_log2, bit enable);
    return {frequency, doppler, gain, sf_log2, enable, 14'h0};
  endfunction

  function automatic logic [63:0] state_word(logic [23:0] phase, logic [28:0] code);
    return {phase, 4'h0, 7'h0, code};
  endfunction

  task automatic load_user(input int user, input logic [63:0] frequency, input logic [28:0] code);
    ring_write(ADDR_WORD + 16'(user), state_word(random32() & 24'hffffff, code));
    ring_write(ADDR_WORD + 16'(32 + user), frequency);
    ring_write(ADDR_SEED + 16'(user), 64'(code));
  endtask

  // access right after each reset: bytes at ring edges 1 and 2 dropped, a packet from edge 3 handled
  task automatic ring_release_access(input bit expect_core_up, output reply_t reply);
    ring_in_valid = 1'b1;
    ring_in_first = 1'b1;
    ring_in_data = 8'h00;
    @(posedge clk_ring);
    @(negedge clk_ring);
    ring_in_first = 1'b0;
    ring_in_data = 8'h01;
    ring_send(8'h00, 1'b1, ADDR_CTRL, 64'h0, 12, 12'h000, reply);
    if (!reply.seen) begin
      fail("packet starting at the third clk_ring edge after the ring reset release not forwarded (interface, Resets)");
    end else begin
      if (expect_core_up && reply.code != CODE_ACCEPTED) begin
        fail($sformatf("packet starting at the third clk_ring edge after the ring reset release returned %s, expected accepted (interface, Resets)", code_name(reply.code)));
      end
      if (reply.code == CODE_ACCEPTED && reply.data != 64'h0) begin
        fail($sformatf("first read packet after ring reset returned data %h, expected zero (interface, Register ring: zero after ring reset)", reply.data));
      end
    end
    ring_idle(ring_gap);
  endtask

  task automatic check_reset_registers(input string label, input int samples);
    int count;
    int user;
    list_label = label;
    list_address[0] = ADDR_CTRL;     list_expected[0] = 64'h0;
    list_address[1] = ADDR_STATUS;   list_expected[1] = 64'h0;
    list_address[2] = ADDR_ACTIVE;   list_expected[2] = 64'h0;
    list_address[3] = ADDR_LOADED;   list_expected[3] = 64'h0;
    list_address[4] = ADDR_UNDERRUN; list_expected[4] = 64'h0;
    list_address[5] = ADDR_OVERFLOW; list_expected[5] = 64'h0;
    count = 6;
    for (int i = 0; i < samples; i++) begin
      user = (samples >= 32) ? i : random_range(0, 31);
      list_address[count] = ADDR_BINMAP + 16'(user);
      list_expected[count] = 64'(user);
      list_address[count + 1] = ADDR_SEED + 16'(user);
      list_expected[count + 1] = 64'h0;
      count += 2;
    end
    check_read_list(count);
  endtask

  // reset at the start of every run
  task automatic power_on(input bit hold_word);
    reply_t reply;
    #1.0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(60.0 + 40.0 * random_fraction());
    checking = 1'b1;
    if (hold_word) begin
      sym_push(31, random32());
    end
    #(120.0 + 50.0 * random_fraction());
    rst_core_n = 1'b1;
    #(4.0 * ring_period_ns + 10.0 * random_fraction());
    @(negedge clk_ring);
    #(0.37 * ring_period_ns);
    rst_ring_n = 1'b1;
    ring_release_access(1'b1, reply);
    if (hold_word) begin
      if (sym_first_take_after_reset != core_release_edge + 3) begin
        fail($sformatf("word held through the core reset taken at edge %0d after release, expected the fourth (interface, Resets)",
                       sym_first_take_after_reset - core_release_edge + 1));
      end
    end
    wait_core_up();
  endtask

  // ring forwarding, registers, refused and bad addresses, busy
  task automatic test_ring();
    reply_t reply;
    logic [63:0] value;
    logic [63:0] seed_values [32];
    logic [63:0] coef_value;
    logic [63:0] word_values [3];
    logic [15:0] bad [14];
    int busy_count;
    int codes [8];
    longint strobe;
    expect_zero_output = 1'b1;

    // bytes before any first byte after the reset are covered by power_on; more loose bytes here
    for (int i = 0; i < 4; i++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_first = 1'b0;
      ring_in_data = (i == 0) ? 8'h00 : ((i == 1) ? 8'hff : 8'(random32()));
    end
    ring_idle(4);

    check_reset_registers("reset values", 32);

    // round trips
    for (int u = 0; u < 32; u++) begin
      seed_values[u] = 64'h0;
    end
    for (int i = 0; i < 4; i++) begin
      int user;
      user = random_range(0, 15) * 2 + i % 2;
      value = random64();
      ring_write_checked("seed write", ADDR_SEED + 16'(user), value);
      seed_values[user] = value & 64'h1fff_ffff;
      value = random64();
      ring_write_checked("bin map write", ADDR_BINMAP + 16'(user), value);
      check_read("bin map read back", ADDR_BINMAP + 16'(user), value & 64'h1f);
      ring_write_checked("bin map restore", ADDR_BINMAP + 16'(user), 64'(user));
    end
    for (int u = 0; u < 32; u++) begin
      list_address[u] = ADDR_SEED + 16'(u);
      list_expected[u] = seed_values[u];
    end
    list_label = "seed read back";
    check_read_list(32);
    ring_write_checked("control write", ADDR_CTRL, 64'hffff_ffff_ffff_fffe);
    check_read("control read back", ADDR_CTRL, 64'h0);
    ring_write_checked("control write", ADDR_CTRL, 64'h1);
    check_read("control read back", ADDR_CTRL, 64'h1);
    ring_write_checked("control write", ADDR_CTRL, 64'h0);

    word_values[0] = random64();
    word_values[1] = random64();
    word_values[2] = random64();
    ring_write_checked("word write", ADDR_WORD + 16'd0, word_values[0]);
    ring_write_checked("word write", ADDR_WORD + 16'd13, word_values[1]);
    ring_write_checked("word write", ADDR_WORD + 16'd63, word_values[2]);
    coef_value = random64();
    ring_write_checked("coefficient write", ADDR_COEF + 16'd5, coef_value);
    ring_write_checked("coefficient write", ADDR_COEF + 16'd255, ~coef_value);
    list_label = "memory read back";
    list_address[0] = ADDR_WORD + 16'd0;   list_expected[0] = word_values[0];
    list_address[1] = ADDR_WORD + 16'd13;  list_expected[1] = word_values[1];
    list_address[2] = ADDR_WORD + 16'd63;  list_expected[2] = word_values[2];
    list_address[3] = ADDR_COEF + 16'd5;   list_expected[3] = coef_value & 64'hffff_ffff_ffff;
    list_address[4] = ADDR_COEF + 16'd255; list_expected[4] = ~coef_value & 64'hffff_ffff_ffff;
    list_address[5] = ADDR_LOADED;         list_expected[5] = 64'h8000_0000_0000_2001;
    check_read_list(6);

    // active flags need both words
    ring_write_checked("active write", ADDR_ACTIVE, 64'hffff_ffff);
    check_read("active flags without both words", ADDR_ACTIVE, 64'h0);
    ring_write_checked("word write", ADDR_WORD + 16'd45, frequency_word(24'h012345, 8'h03, 14'd100, 3'd7, 1'b0));
    check_read("loaded flags", ADDR_LOADED, 64'h8000_2000_0000_2001);
    ring_write_checked("active write", ADDR_ACTIVE, 64'hffff_ffff);
    check_read("active flag with both words", ADDR_ACTIVE, 64'h0000_2000);
    ring_write_checked("active write", ADDR_ACTIVE, 64'h0);
    check_read("active flags cleared", ADDR_ACTIVE, 64'h0);

    // bad addresses, reads and writes, and no aliasing
    bad = '{16'h0006, 16'h0008, 16'h0010, 16'h00ff, 16'h0120, 16'h01ff, 16'h0220, 16'h0300,
            16'h0fff, 16'h1040, 16'h1fff, 16'h2100, 16'h3000, 16'hffff};
    foreach (bad[i]) begin
      check_read_result("bad address", 1'b0, bad[i], RESULT_BAD);
      check_read_result("bad address", 1'b1, bad[i], RESULT_BAD);
    end
    list_label = "registers after bad-address writes";
    list_address[0] = ADDR_CTRL;           list_expected[0] = 64'h0;
    list_address[1] = ADDR_BINMAP;         list_expected[1] = 64'h0;
    list_address[2] = ADDR_SEED;           list_expected[2] = seed_values[0];
    list_address[3] = ADDR_WORD;           list_expected[3] = word_values[0];
    list_address[4] = ADDR_COEF;           list_expected[4] = 64'h0;
    list_address[5] = ADDR_BINMAP + 16'd31; list_expected[5] = 64'd31;
    list_address[6] = ADDR_STATUS;         list_expected[6] = 64'h0;
    ring_write_checked("coefficient write", ADDR_COEF, 64'h0);
    check_read_list(7);

    // busy while stopped: a packet right behind an issued write
    forever begin
      ring_send(8'h00, 1'b0, ADDR_SEED + 16'd6, 64'h0aaa_0006, 12, 12'h000, reply);
      if (reply.seen && reply.code == CODE_ACCEPTED) break;
      ring_idle(ring_retry_gap);
    end
    ring_send(8'h00, 1'b0, ADDR_SEED + 16'd7, 64'h0bbb_0007, 12, 12'h000, reply);
    if (!reply.seen || reply.code != CODE_BUSY) begin
      fail($sformatf("packet right behind an issued write returned %s, expected busy (interface, Register ring: busy from the request until its acknowledge has dropped)",
                     reply.seen ? code_name(reply.code) : "nothing"));
    end
    ring_idle(ring_gap);
    check_read("write accepted before a busy packet", ADDR_SEED + 16'd6, 64'h0aaa_0006);
    check_read("busy write not executed", ADDR_SEED + 16'd7, seed_values[7]);

    // hop counts other than zero: forwarded, not executed
    foreach (codes[i]) begin
      logic [7:0] hop;
      hop = (i == 0) ? 8'hff : ((i == 1) ? 8'h01 : ((i == 2) ? 8'hfe : ((i == 3) ? 8'h80 : 8'(random_range(1, 254)))));
      ring_send(hop, i % 2 == 1, ADDR_SEED + 16'd9, 64'h1234_5678 + 64'(i), 12, 12'h000, reply);
      if (!reply.seen) begin
        fail($sformatf("packet with hop count %0d not forwarded", hop));
      end
      ring_idle(ring_gap);
    end
    check_read("packets for other nodes not executed", ADDR_SEED + 16'd9, seed_values[9]);

    // bytes after byte 11 are outside any packet
    for (int i = 0; i < 5; i++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_first = 1'b0;
      ring_in_data = (i == 0) ? 8'h00 : 8'(random32());
    end
    ring_idle(ring_gap);

    // gaps inside a packet
    for (int i = 0; i < 3; i++) begin
      value = random64() & 64'h1fff_ffff;
      forever begin
        ring_send(8'h00, 1'b0, ADDR_SEED + 16'd10, value, 12, 12'(random32()) | 12'h002, reply);
        if (reply.seen && reply.code == CODE_ACCEPTED) break;
        ring_idle(ring_retry_gap);
      end
      ring_idle(ring_gap);
      check_read("packet with gaps", ADDR_SEED + 16'd10, value);
    end

    // a new first byte cuts a short packet
    foreach (codes[i]) begin
      int length;
      length = (i == 0) ? 1 : ((i == 1) ? 11 : random_range(2, 10));
      ring_send(8'h00, 1'b0, ADDR_SEED + 16'd11, 64'h0ccc_0000 + 64'(i), length, 12'h000, reply);
      ring_send(8'h00, 1'b1, ADDR_CTRL, 64'h0, 12, 12'h000, reply);
      if (!reply.seen || reply.code != CODE_ACCEPTED) begin
        fail($sformatf("packet after a short packet of %0d bytes returned %s, expected accepted (interface, Register ring: a short packet is not executed)",
                       length, reply.seen ? code_name(reply.code) : "nothing"));
      end
      ring_idle(ring_gap);
    end
    check_read("short packets not executed", ADDR_SEED + 16'd11, seed_values[11]);

    // while running
    start_bank(strobe);
    wait_core_cycle(model_t0 + 20);
    check_read_result("coefficient write while running", 1'b0, ADDR_COEF + 16'd5, RESULT_REFUSED);
    check_read_result("coefficient read while running", 1'b1, ADDR_COEF + 16'd5, RESULT_REFUSED);
    check_read_result("word read while running", 1'b1, ADDR_WORD + 16'd13, RESULT_REFUSED);
    check_read_result("bad address while running", 1'b0, 16'h0120, RESULT_BAD);
    check_read_result("bad address while running", 1'b1, 16'h2100, RESULT_BAD);
    check_read("control read while running", ADDR_CTRL, 64'h1);
    check_read("status while running", ADDR_STATUS, 64'h1);
    value = random64();
    ring_write_checked("word write while running", ADDR_WORD + 16'd20, value);
    word_values[1] = value;

    // writes faster than the core applies them
    for (int round = 0; round < 3; round++) begin
      logic [63:0] sent [8];
      busy_count = 0;
      foreach (codes[i]) begin
        sent[i] = 64'h0dd0_0000 + 64'(round * 16 + i);
        ring_send(8'h00, 1'b0, ADDR_SEED + 16'(16 + i), sent[i], 12, 12'h000, reply);
        codes[i] = reply.seen ? int'(reply.code) : -1;
        if (i > 0 && codes[i - 1] == CODE_ACCEPTED && codes[i] != CODE_BUSY) begin
          fail($sformatf("packet right behind an accepted write while running returned %s, expected busy (interface, Where requests meet)",
                         codes[i] < 0 ? "nothing" : code_name(codes[i])));
        end
        if (codes[i] == CODE_ACCEPTED) begin
          seed_values[16 + i] = sent[i] & 64'h1fff_ffff;
        end else begin
          busy_count++;
        end
      end
      ring_idle(ring_gap);
      if (busy_count == 0) begin
        fail("no busy code for back-to-back writes while running (interface, Where requests meet)");
      end
    end
    for (int i = 0; i < 8; i++) begin
      list_address[i] = ADDR_SEED + 16'(16 + i);
      list_expected[i] = seed_values[16 + i];
    end
    list_label = "busy writes not executed, accepted ones applied";
    check_read_list(8);

    stop_bank();
    check_read("refused coefficient write not executed", ADDR_COEF + 16'd5, coef_value & 64'hffff_ffff_ffff);
    check_read("word written while running", ADDR_WORD + 16'd20, word_values[1]);
    check_read("status after stop", ADDR_STATUS, 64'h0);
  endtask

  // in test mode with scan_en low the ring domain runs on clk_core and its reset is not synchronized,
  // so each byte leaves one clk_core cycle after the edge that sampled it
  task automatic test_mode_ring();
    logic [9:0] expected [$];
    logic [9:0] entry;
    logic [7:0] hop;
    logic [31:0] noise;
    int position;
    int mismatches;
    checking = 1'b0;
    @(negedge clk_core);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = 8'h00;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_MIN_NS);
    test_mode = 1'b1;
    #(RESET_MIN_NS);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;

    // loose bytes, a packet for another node with gaps, loose bytes again
    mismatches = 0;
    position = 12;
    hop = 8'(random_range(1, 255));
    for (int i = 0; i < 120; i++) begin
      if (expected.size() >= 2) begin
        entry = expected.pop_front();
        if ({ring_out_valid, ring_out_first, ring_out_data} !== entry) begin
          mismatches++;
        end
      end
      noise = random32();
      ring_in_valid = noise[9];
      ring_in_first = 1'b0;
      ring_in_data = noise[7:0];
      if (i == 40) begin
        ring_in_valid = 1'b1;
        ring_in_first = 1'b1;
        ring_in_data = hop;
        position = 0;
      end else if (ring_in_valid && position < 12) begin
        position++;
      end
      if (!ring_in_valid) begin
        expected.push_back(10'h000);
      end else if (ring_in_first) begin
        expected.push_back({2'b11, (hop == 8'hff) ? 8'hff : hop - 8'h01});
      end else begin
        expected.push_back({2'b10, ring_in_data});
      end
      @(negedge clk_core);
    end
    if (mismatches != 0 || position != 12) begin
      fail($sformatf("test mode: ring outputs differ from the byte sampled one clk_core edge earlier in %0d of 118 cycles (design plan, Clocks, resets and modes: the ring domain runs on clk_core)",
                     mismatches));
    end
    ring_drive_idle();
  endtask

  // symbol input: discards, stalls, underrun bits
  task automatic test_fifo();
    int empties [24] = '{0, 1, 2, 3, 4, 5, 6, 10, 11, 13, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28};
    longint strobe;
    longint take;
    longint low_start;
    longint low_end;
    logic [63:0] value;
    int result;
    bit was_read;

    // inactive user: a full FIFO discards and never blocks the bus
    for (int i = 0; i < 16; i++) begin
      sym_push(7, random32());
    end
    sym_drain();
    core_wait(4);
    check_read("overflow after sixteen words", ADDR_OVERFLOW, 64'h0);
    sym_push(7, random32());
    sym_push(8, random32());
    sym_push(7, random32());
    sym_push(7, random32());
    take = sym_taken;
    sym_drain();
    core_wait(2);
    if (sym_taken != take + 4) begin
      fail("words for an inactive user's full FIFO held up the bus (interface, Symbol input)");
    end
    check_read("overflow of an inactive user", ADDR_OVERFLOW, 64'h80);
    ring_write_checked("overflow clear", ADDR_OVERFLOW, 64'h80);
    check_read("overflow cleared", ADDR_OVERFLOW, 64'h0);

    // active but disabled user
    load_user(12, frequency_word(24'h001000, 8'h00, 14'd1000, 3'd0, 1'b0), 29'h1234_5678);
    load_user(14, frequency_word(24'h020000, 8'h05, 14'd2000, 3'd0, 1'b1), 29'h0765_4321);
    ring_write_checked("active write", ADDR_ACTIVE, 64'h1000);
    check_read("active disabled user", ADDR_ACTIVE, 64'h1000);
    start_bank(strobe);
    wait_core_cycle(model_t0 + 2 * FRAME + 10);
    for (int i = 0; i < 18; i++) begin
      sym_push(12, random32());
    end
    sym_drain();
    core_wait(4);
    check_read("overflow of a disabled user", ADDR_OVERFLOW, 64'h1000);

    // a first word for an empty FIFO at every phase of its user's slot, where a head read of the
    // empty FIFO would meet the write of the same word
    for (int j = 0; j < 24; j++) begin
      int user;
      longint target;
      user = empties[j];
      target = model_t0 + FRAME * ((core_cycle + 20 - model_t0) / FRAME + 1) + 3 * user + j - 8;
      wait_core_cycle(target - 1);
      sym_push(user, random32());
    end
    sym_drain();
    core_wait(2 * FRAME);
    check_read("overflow after single words", ADDR_OVERFLOW, 64'h1000);

    // active, enabled user with an empty FIFO underruns
    ring_write_checked("active write", ADDR_ACTIVE, 64'h5000);
    wait_core_cycle(core_cycle + 3 * FRAME);
    check_read("active enabled user", ADDR_ACTIVE, 64'h5000);
    ring_read(ADDR_UNDERRUN, value, result);
    if (result != RESULT_DONE || value !== 64'h4000) begin
      fail($sformatf("underrun register %h (%s) with user 14's FIFO empty, expected 4000 (design plan, Spreader: underrun)", value, result_name(result)));
    end

    // seventeen words: the last waits for a pop, and the bus with it
    allow_stall = 1'b1;
    take = sym_taken;
    for (int i = 0; i < 17; i++) begin
      sym_push(14, random32());
    end
    sym_push(8, random32());
    sym_push(8, random32());
    while (sym_taken < take + 17) begin
      @(negedge clk_core);
    end
    low_start = sym_last_take;
    core_wait(6);
    if (sym_ready !== 1'b0) begin
      fail("sym_ready still high six cycles after a word for a full FIFO of an active, enabled user was taken (interface, Symbol input)");
    end
    ring_write_checked("underrun clear", ADDR_UNDERRUN, 64'hffff_ffff);
    ring_read(ADDR_STATUS, value, result);
    if (result != RESULT_DONE || value[STATUS_FIFO_STALL] !== 1'b1) begin
      fail($sformatf("status %h (%s) during a stall, expected fifo_stall (bit 4) set (interface, Symbol input)", value, result_name(result)));
    end
    @(negedge clk_core);
    while (sym_ready !== 1'b1 && core_cycle < low_start + 20 * FRAME) begin
      @(negedge clk_core);
    end
    low_end = core_cycle;
    if (sym_ready !== 1'b1) begin
      fail("the waiting word was never stored although the user pops a word every 16 frames (interface, Symbol input; design plan, Spreader)");
    end else if (low_end - low_start < 14 * FRAME || low_end - low_start > 17 * FRAME + 20) begin
      fail($sformatf("bus held for %0d cycles by a full FIFO, expected 15 to 16 frames until the user pops a word of 16 one-chip symbols (design plan, Spreader)",
                     low_end - low_start));
    end
    sym_drain();
    check_read("no underrun with a full FIFO", ADDR_UNDERRUN, 64'h0);

    // stopped with both FIFOs full, disabled user 12 discards and enabled user 14 waits
    stop_bank();
    ring_write_checked("overflow clear", ADDR_OVERFLOW, 64'hffff_ffff);
    check_read("overflow cleared while stopped", ADDR_OVERFLOW, 64'h0);
    take = sym_taken;
    sym_push(12, random32());
    core_wait(12);
    if (sym_taken != take + 1 || sym_ready !== 1'b1) begin
      fail("stopped: a word for the full FIFO of active, disabled user 12 held up the bus (interface, Symbol input)");
    end
    sym_push(14, random32());
    core_wait(2 * FRAME);
    if (sym_taken != take + 2 || sym_ready !== 1'b0) begin
      fail("stopped: a word for the full FIFO of active, enabled user 14 did not wait with sym_ready low (interface, Symbol input)");
    end
    check_read("stopped: overflow of disabled user 12 alone", ADDR_OVERFLOW, 64'h1000);
    ring_read(ADDR_STATUS, value, result);
    if (result != RESULT_DONE || value[STATUS_FIFO_STALL] !== 1'b1) begin
      fail($sformatf("stopped: status %h (%s) with a word waiting, expected fifo_stall (bit 4) set (interface, Symbol input)", value, result_name(result)));
    end
    start_bank(strobe);
    while (sym_ready !== 1'b1 && core_cycle < model_t0 + 18 * FRAME) begin
      @(negedge clk_core);
    end
    if (sym_ready !== 1'b1) begin
      fail("the word that waited while stopped was not stored after the restart, although user 14 pops every 16 frames (interface, Symbol input)");
    end
    sym_drain();

    // the waiting word was stored, so the FIFO is full again and one more word waits
    take = sym_taken;
    sym_push(14, random32());
    sym_push(9, random32());
    sym_push(10, random32());
    sym_push(11, random32());
    while (sym_taken == take) begin
      @(negedge clk_core);
    end
    low_start = core_cycle;
    core_wait(6);
    while (sym_ready === 1'b0 && core_cycle < low_start + 10 * FRAME) begin
      @(negedge clk_core);
    end
    if (core_cycle < low_start + 10 * FRAME) begin
      fail("a word for the refilled FIFO did not wait for a pop, so the word that waited before was lost (interface, Symbol input)");
    end
    ring_write_checked("status clear", ADDR_STATUS, 64'h1f);

    // core reset clears the stall and empties the FIFOs
    #(random_fraction() * period_ns);
    pulse_core_reset(RESET_MIN_NS);
    sym_queue.delete();
    allow_stall = 1'b0;
    wait_core_up();
    check_reset_registers("registers after core reset", 4);

    // full FIFO and the enable of the frequency word in force
    fifo_prefill_stopped();
    fifo_disabled_stopped();
    fifo_activated_running();
  endtask

  // core reset between the full-FIFO cases, at a random phase of clk_core
  task automatic fifo_case_reset();
    #(random_fraction() * period_ns);
    pulse_core_reset(RESET_MIN_NS);
    sym_queue.delete();
    allow_stall = 1'b0;
    wait_core_up();
  endtask

  // prefill before the first start: words for the full FIFO of an active, enabled user wait
  task automatic fifo_prefill_stopped();
    longint strobe;
    int take;
    int taken;
    int words;
    logic [63:0] value;
    int result;

    load_user(3, frequency_word(24'h004000, 8'h03, 14'd1000, 3'd7, 1'b1), 29'h0abc_1234);
    ring_write_checked("active write", ADDR_ACTIVE, 64'h8);
    check_read("prefill: active user 3", ADDR_ACTIVE, 64'h8);

    allow_stall = 1'b1;
    take = sym_taken;
    for (int i = 0; i < 20; i++) begin
      sym_push(3, random32());
    end
    core_wait(2 * FRAME);
    taken = sym_taken - take;
    if (taken < 17 || taken > 18 || sym_ready !== 1'b0) begin
      fail($sformatf("prefill while stopped: %0d of 20 words for active, enabled user 3 taken and sym_ready %b, expected 16 stored, the 17th (and at most one more) waiting and sym_ready low (interface, Symbol input)",
                     taken, sym_ready));
    end
    check_read("prefill: no overflow of an enabled user", ADDR_OVERFLOW, 64'h0);
    ring_read(ADDR_STATUS, value, result);
    if (result != RESULT_DONE || value[STATUS_FIFO_STALL] !== 1'b1) begin
      fail($sformatf("prefill: status %h (%s) with a word waiting, expected fifo_stall (bit 4) set (interface, Symbol input)", value, result_name(result)));
    end

    // the words not taken are withdrawn, so that the FIFO and the waiting words are all that user 3 sends
    // a spreading factor of 1 then pops a word every 16 frames
    // bit 14 of the state word is code_i bit 0, which leaves the enable as it is
    sym_queue.delete();
    ring_write_checked("spreading factor 1", ADDR_WORD + 16'd35, frequency_word(24'h004000, 8'h03, 14'd1000, 3'd0, 1'b1));
    ring_write_checked("state word, bit 14 clear", ADDR_WORD + 16'd3, state_word(24'h000000, 29'h0abc_1234));
    if (sym_taken != take + taken || sym_ready !== 1'b0) begin
      fail($sformatf("prefill: sym_ready %b and %0d more words taken after a frequency-word write with enable 1 and a state-word write with bit 14 clear while stopped, expected low and none (interface, Symbol input; design plan, Memory word layouts)",
                     sym_ready, sym_taken - take - taken));
    end

    // word k is sent in frames 16(k - 1) to 16k - 1, so the first underrun falls in frame 16 x words
    words = (taken > 18) ? 18 : taken;
    start_bank(strobe);
    wait_core_cycle(model_t0 + 16 * (words - 16) * FRAME + 4);
    if (sym_ready !== 1'b1) begin
      fail($sformatf("sym_ready low after %0d pops of user 3, expected the %0d waiting words stored (interface, Symbol input)", words - 16, words - 16));
    end
    allow_stall = 1'b0;
    wait_core_cycle(model_t0 + (16 * words - 2) * FRAME);
    ring_read(ADDR_UNDERRUN, value, result);
    if (result != RESULT_DONE || value !== 64'h0) begin
      fail($sformatf("underrun register %h (%s) in frame %0d, before the %0d words taken for user 3 were sent, expected 0, so a word that waited was lost (interface, Symbol input; design plan, Spreader)",
                     value, result_name(result), 16 * words - 2, words));
    end
    wait_core_cycle(model_t0 + (16 * words + 1) * FRAME);
    ring_read(ADDR_UNDERRUN, value, result);
    if (result != RESULT_DONE || value !== 64'h8) begin
      fail($sformatf("underrun register %h (%s) in frame %0d, after the %0d words taken for user 3 were sent, expected 8 (design plan, Spreader: underrun)",
                     value, result_name(result), 16 * words + 1, words));
    end
    check_read("prefill: no overflow after the refill", ADDR_OVERFLOW, 64'h0);
    fifo_case_reset();
  endtask

  // a user disabled while stopped discards the words for its full FIFO and never holds the bus
  task automatic fifo_disabled_stopped();
    longint strobe;
    int take;
    int low;
    logic [63:0] value;
    int result;

    load_user(7, frequency_word(24'h010000, 8'h01, 14'd1200, 3'd0, 1'b1), 29'h0135_7531);
    ring_write_checked("active write", ADDR_ACTIVE, 64'h80);
    start_bank(strobe);
    ring_write_checked("stop bit", ADDR_CTRL, 64'h0);
    epoch_at(model_t0 + 3 * FRAME - 3);
    if (model_running) begin
      fail("bench: the bank did not stop in the model");
    end
    core_wait(8);
    ring_write_checked("disable while stopped", ADDR_WORD + 16'd39, frequency_word(24'h010000, 8'h01, 14'd1200, 3'd0, 1'b0));
    ring_write_checked("state word, bit 14 set", ADDR_WORD + 16'd7, state_word(24'h000000, 29'h0135_7531));

    allow_stall = 1'b1;
    take = sym_taken;
    low = 0;
    for (int i = 0; i < 20; i++) begin
      sym_push(7, random32());
    end
    repeat (2 * FRAME) begin
      @(negedge clk_core);
      if (sym_ready !== 1'b1) begin
        low++;
      end
    end
    if (sym_taken != take + 20 || low != 0) begin
      fail($sformatf("user 7 disabled while stopped: %0d of 20 words taken and sym_ready low in %0d of %0d cycles, expected every word taken, those for the full FIFO discarded (interface, Symbol input)",
                     sym_taken - take, low, 2 * FRAME));
    end
    check_read("overflow of a user disabled while stopped", ADDR_OVERFLOW, 64'h80);
    ring_read(ADDR_STATUS, value, result);
    if (result != RESULT_DONE || value[STATUS_FIFO_STALL] !== 1'b0) begin
      fail($sformatf("status %h (%s) after words for the full FIFO of a disabled user, expected fifo_stall (bit 4) clear (interface, Symbol input)", value, result_name(result)));
    end
    fifo_case_reset();
  endtask

  // a user made active while running is judged by the frame in progress and its frequency word
  task automatic fifo_activated_running();
    longint strobe;
    longint land;
    reply_t reply;
    int take;
    int high;
    logic [63:0] value;
    int result;

    load_user(0, frequency_word(24'h020000, 8'h02, 14'd1500, 3'd0, 1'b1), 29'h0246_8ace);
    ring_write_checked("active write", ADDR_ACTIVE, 64'h1);
    for (int i = 0; i < 16; i++) begin
      sym_push(0, random32());
    end
    sym_drain();
    start_bank(strobe);

    // user 31 is loaded while running, so its frequency word is applied at its slot
    load_user(31, frequency_word(24'h7f0000, 8'h04, 14'd900, 3'd0, 1'b1), 29'h1357_2468);
    check_read("both words of users 0 and 31", ADDR_LOADED, 64'h8000_0001_8000_0001);
    for (int i = 0; i < 16; i++) begin
      sym_push(31, random32());
    end
    sym_drain();
    core_wait(4);
    check_read("sixteen words for inactive user 31", ADDR_OVERFLOW, 64'h0);

    // enabled but still inactive: the next word is discarded
    allow_stall = 1'b1;
    take = sym_taken;
    high = 0;
    sym_push(31, random32());
    repeat (FRAME) begin
      @(negedge clk_core);
      if (sym_ready === 1'b1) begin
        high++;
      end
    end
    if (sym_taken != take + 1 || high != FRAME) begin
      fail($sformatf("inactive user 31 with enable 1: %0d word taken and sym_ready high in %0d of %0d cycles, expected the word for its full FIFO taken and discarded with sym_ready high (interface, Symbol input)",
                     sym_taken - take, high, FRAME));
    end
    allow_stall = 1'b0;
    check_read("overflow of inactive, enabled user 31", ADDR_OVERFLOW, 64'h8000_0000);
    ring_write_checked("overflow clear", ADDR_OVERFLOW, 64'h8000_0000);

    // the write starts early in a frame, so that it lands at the next frame start
    wait_core_cycle(next_boundary(core_cycle) + 4);
    ring_transfer(1'b0, ADDR_ACTIVE, 64'h8000_0001, reply);
    land = next_boundary(reply.byte11_core_cycle + 12);
    if (next_boundary(reply.byte11_core_cycle + 1) != land || core_cycle >= land + 6) begin
      fail($sformatf("bench: ACTIVE write with byte 11 at core cycle %0d has no certain landing frame", reply.byte11_core_cycle));
    end

    allow_stall = 1'b1;
    wait_core_cycle(land + 8);
    take = sym_taken;
    sym_push(31, random32());
    high = 0;
    wait_core_cycle(land + 14);
    while (core_cycle < land + 88) begin
      if (sym_ready !== 1'b0) begin
        high++;
      end
      @(negedge clk_core);
    end
    if (sym_taken != take + 1 || high != 0) begin
      fail($sformatf("user 31 active from the frame start at cycle %0d: %0d word taken and sym_ready high in %0d of %0d cycles before slot 31, expected the word taken and waiting with sym_ready low (interface, Symbol input: activity of the frame in progress)",
                     land, sym_taken - take, high, 88 - 14));
    end
    check_read("no overflow of user 31 once active", ADDR_OVERFLOW, 64'h0);
    ring_read(ADDR_STATUS, value, result);
    if (result != RESULT_DONE || value[STATUS_FIFO_STALL] !== 1'b1) begin
      fail($sformatf("status %h (%s) with a word waiting for user 31, expected fifo_stall (bit 4) set (interface, Symbol input)", value, result_name(result)));
    end

    // user 31 pops its first word in frame 15 after the landing
    while (sym_ready !== 1'b1 && core_cycle < land + 17 * FRAME) begin
      @(negedge clk_core);
    end
    if (sym_ready !== 1'b1) begin
      fail("the word that waited for user 31 was not stored after its first pop (interface, Symbol input)");
    end
    allow_stall = 1'b0;
    check_read("no overflow of user 31 after the pop", ADDR_OVERFLOW, 64'h0);
    fifo_case_reset();
    check_reset_registers("registers after core reset", 4);
  endtask

  // epoch strobes on and off the grid, close together, and around a core reset
  task automatic epoch_expect_status(input string label, input bit cut, input bit ignored);
    logic [63:0] value;
    int result;
    ring_read(ADDR_STATUS, value, result);
    if (result != RESULT_DONE || value[STATUS_EPOCH_CUT] !== cut || value[STATUS_EPOCH_IGNORE] !== ignored) begin
      fail($sformatf("%s: status %h (%s), expected epoch_cut %0d and epoch_ignored %0d (design plan, Epochs, starts and cuts)",
                     label, value, result_name(result), cut, ignored));
    end
    ring_write(ADDR_STATUS, 64'h6);
    check_read($sformatf("%s: status cleared", label), ADDR_STATUS, {63'h0, model_running});
  endtask

  task automatic test_epoch();
    longint strobe;
    int positions [14];
    int count;
    expect_zero_output = 1'b1;

    // stopped with run bit 0, then run bit 1 without a strobe
    epoch_pulse(strobe);
    core_wait(FIRST_OUTPUT + 40);
    ring_write_checked("run bit", ADDR_CTRL, 64'h1);
    core_wait(FIRST_OUTPUT + 120);
    check_read("status stopped with run bit set", ADDR_STATUS, 64'h0);

    // start
    epoch_at(core_cycle + 10 + random_range(0, 40));
    if (!model_running) begin
      fail("bench: start missing");
    end
    wait_core_cycle(model_t0 + FIRST_OUTPUT + 30);
    check_read("status running", ADDR_STATUS, 64'h1);

    // one strobe in every cycle of several slots, on grid at 93
    positions = '{93, 0, 1, 2, 93, 30, 31, 32, 92, 94, 95, 61, 93, 47};
    foreach (positions[i]) begin
      longint target;
      target = model_t0 + FRAME * ((core_cycle + 20 - model_t0) / FRAME + 1) + positions[i];
      epoch_at(target);
      wait_core_cycle(model_t0 + FIRST_OUTPUT + 20);
      epoch_expect_status($sformatf("strobe at frame cycle %0d", positions[i]), positions[i] != 93, 1'b0);
    end
    if (count_cut != 11 || count_grid != 3) begin
      fail($sformatf("bench: %0d cuts and %0d on-grid strobes in the model, expected 11 and 3", count_cut, count_grid));
    end

    // two strobes two cycles apart: the later one ignored
    strobe = model_t0 + FRAME * ((core_cycle + 20 - model_t0) / FRAME + 1) + 93;
    epoch_at(strobe);
    epoch_at(strobe + 2);
    wait_core_cycle(strobe + FIRST_OUTPUT + 40);
    epoch_expect_status("on-grid strobe followed two cycles later", 1'b0, 1'b1);
    strobe = model_t0 + FRAME * ((core_cycle + 20 - model_t0) / FRAME + 1) + 17;
    epoch_at(strobe);
    epoch_at(strobe + 2);
    wait_core_cycle(strobe + FIRST_OUTPUT + 40);
    epoch_expect_status("off-grid strobe followed two cycles later", 1'b1, 1'b1);

    // three cycles apart and closer than a frame: each off grid
    strobe = core_cycle + 30;
    epoch_at(strobe);
    epoch_at(strobe + 3);
    wait_core_cycle(strobe + 3 + FIRST_OUTPUT + 20);
    epoch_expect_status("strobes three cycles apart", 1'b1, 1'b0);
    strobe = core_cycle + 30;
    epoch_at(strobe);
    epoch_at(strobe + 50);
    epoch_at(strobe + 50 + 95);
    wait_core_cycle(strobe + 145 + FIRST_OUTPUT + 20);
    epoch_expect_status("strobes closer than a frame", 1'b1, 1'b0);

    // stop, and a strobe while stopped
    stop_bank();
    core_wait(FIRST_OUTPUT + 30);
    epoch_pulse(strobe);
    core_wait(FIRST_OUTPUT + 30);
    check_read("stopped", ADDR_STATUS, 64'h0);

    // strobes during and just after a core reset
    ring_write_checked("run bit", ADDR_CTRL, 64'h1);
    epoch_pulse(strobe);
    wait_core_cycle(model_t0 + 150);
    #(random_fraction() * period_ns);
    fork
      pulse_core_reset(RESET_MIN_NS + 2.0 * period_ns);
      begin
        core_wait(2);
        epoch_strobe = 1'b1;
        core_wait(2);
        epoch_strobe = 1'b0;
        core_wait(1);
        epoch_strobe = 1'b1;
      end
    join
    @(negedge clk_core);
    epoch_strobe = 1'b0;
    for (int i = 0; i < 9; i++) begin
      @(negedge clk_core);
      epoch_strobe = (i % 3 == 0);
    end
    @(negedge clk_core);
    epoch_strobe = 1'b0;
    core_wait(FIRST_OUTPUT + 40);
    check_reset_registers("after strobes around a core reset", 2);
    ring_write_checked("run bit", ADDR_CTRL, 64'h1);
    core_wait(FIRST_OUTPUT + 40);
    check_read("run bit set after reset, no strobe", ADDR_STATUS, 64'h0);
    epoch_pulse(strobe);
    wait_core_cycle(model_t0 + FIRST_OUTPUT + 60);
    stop_bank();
  endtask

  // bins: two users on one bin, inactive and disabled users, underrun, ring reset while running
  logic [31:0] pass_samples [6][$];

  task automatic bins_pass(input int slot, input logic [31:0] active, input logic [4:0] bin2, input logic [4:0] bin20,
                           input bit conflict, input bit ring_reset_inside, input int samples);
    longint strobe;
    int start;
    logic [63:0] value;
    int result;
    reply_t reply;
    ring_write(ADDR_BINMAP + 16'd2, 64'(bin2));
    ring_write(ADDR_BINMAP + 16'd20, 64'(bin20));
    ring_write(ADDR_ACTIVE, 64'(active));
    ring_write(ADDR_STATUS, 64'h1f);
    check_read("active flags for the pass", ADDR_ACTIVE, 64'(active));
    start = sample_log.size();
    start_bank(strobe);
    if (ring_reset_inside) begin
      wait_core_cycle(model_t0 + FIRST_OUTPUT + random_range(40, 300));
      @(negedge clk_ring);
      #(random_fraction() * ring_period_ns);
      pulse_ring_reset(RESET_MIN_NS);
      ring_release_access(1'b1, reply);
    end
    while (sample_log.size() < start + samples) begin
      @(negedge clk_core);
    end
    pass_samples[slot].delete();
    for (int i = 0; i < samples; i++) begin
      pass_samples[slot].push_back(sample_log[start + i]);
    end
    stop_bank();
    ring_read(ADDR_STATUS, value, result);
    if (result != RESULT_DONE || value[STATUS_BIN_CONFLICT] !== conflict) begin
      fail($sformatf("pass %0d: status %h (%s), expected bin_conflict %0d (design plan, Bin buffer and IFFT)", slot, value, result_name(result), conflict));
    end
  endtask

  task automatic compare_passes(input string label, input int slot, input int reference);
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < pass_samples[slot].size(); i++) begin
      if (pass_samples[slot][i] !== pass_samples[reference][i]) begin
        if (mismatches < 3) begin
          fail($sformatf("%s: sample %0d is %h, expected %h as with user 9 alone on bin 5 (interface, Where requests meet)",
                         label, i, pass_samples[slot][i], pass_samples[reference][i]));
        end
        mismatches++;
      end
    end
  endtask

  task automatic test_bins();
    logic [31:0] pass_active [6] = '{32'h0000_0200, 32'h0000_0204, 32'h0000_0004, 32'h0000_0200, 32'h0000_0200, 32'h0010_0200};
    logic [4:0]  pass_bin2 [6] = '{5'd2, 5'd5, 5'd5, 5'd2, 5'd2, 5'd2};
    logic [4:0]  pass_bin20 [6] = '{5'd20, 5'd20, 5'd20, 5'd5, 5'd20, 5'd5};
    logic [63:0] coefficient;
    logic [63:0] value;
    int result;
    int nonzero;
    int start;
    longint strobe;
    bit same;

    for (int a = 0; a < 96; a++) begin
      coefficient = '0;
      for (int lane = 0; lane < 4; lane++) begin
        coefficient[12 * lane +: 12] = 12'(random_range(-900, 900));
      end
      ring_write(ADDR_COEF + 16'(a), coefficient);
    end
    load_user(2, frequency_word(24'h051eb8, 8'h07, 14'd9000, 3'd7, 1'b1), 29'h0abc_1235);
    load_user(9, frequency_word(24'hf3a000, 8'hfd, 14'd12000, 3'd7, 1'b1), 29'h1357_9bdf);
    load_user(20, frequency_word(24'h00f000, 8'h11, 14'd7000, 3'd7, 1'b1), 29'h0246_8ace);
    load_user(11, frequency_word(24'h100000, 8'h02, 14'd8000, 3'd0, 1'b1), 29'h1fed_cba9);
    ring_write(ADDR_BINMAP + 16'd9, 64'd5);
    sym_push(2, random32());
    sym_push(9, random32());
    sym_push(20, random32());
    sym_drain();
    expect_result("configuration", RESULT_DONE);

    // passes: 0 user 9 alone on bin 5, 1 users 2 and 9, 2 user 2 alone, 3 inactive user 20 on
    // bin 5, 4 user 9 alone with a ring reset, 5 disabled user 20 on bin 5
    for (int pass = 0; pass < 6; pass++) begin
      if (pass == 5) begin
        ring_write(ADDR_WORD + 16'd52, frequency_word(24'h00f000, 8'h11, 14'd7000, 3'd7, 1'b0));
      end
      bins_pass(pass, pass_active[pass], pass_bin2[pass], pass_bin20[pass], pass == 1, pass == 4, 96);
    end

    nonzero = 0;
    for (int i = 0; i < pass_samples[0].size(); i++) begin
      if (pass_samples[0][i] != 32'h0) nonzero++;
    end
    if (nonzero == 0) begin
      fail("user 9 alone on bin 5 gives an all-zero output, so the comparisons below prove nothing");
    end
    compare_passes("users 2 and 9 on bin 5", 1, 0);
    compare_passes("inactive user 20 pointing at bin 5", 3, 0);
    compare_passes("ring reset while running", 4, 0);
    compare_passes("active but disabled user 20 on bin 5", 5, 0);
    same = 1'b1;
    for (int i = 0; i < pass_samples[2].size(); i++) begin
      if (pass_samples[2][i] !== pass_samples[0][i]) same = 1'b0;
    end
    if (same) begin
      fail("user 2 alone on bin 5 gives the same output as user 9 alone, so the conflict comparison proves nothing");
    end

    // underrun: a user with an empty FIFO transmits zero
    ring_write(ADDR_ACTIVE, 64'h800);
    ring_write(ADDR_UNDERRUN, 64'hffff_ffff);
    check_read("active user 11", ADDR_ACTIVE, 64'h800);
    start = sample_log.size();
    expect_zero_output = 1'b1;
    start_bank(strobe);
    wait_core_cycle(model_t0 + FIRST_OUTPUT + 30 * FRAME);
    check_read("underrun of user 11", ADDR_UNDERRUN, 64'h800);
    expect_zero_output = 1'b0;
    start = sample_log.size();
    sym_push(11, random32());
    sym_drain();
    wait_core_cycle(core_cycle + 30 * FRAME);
    nonzero = 0;
    for (int i = start; i < sample_log.size(); i++) begin
      if (sample_log[i] != 32'h0) nonzero++;
    end
    if (nonzero == 0) begin
      fail("no nonzero sample in 30 frames after a word reached the underrunning user 11 (design plan, Spreader: underrun)");
    end
    stop_bank();

    // user 9 runs for 26 frames, so the next run's early output frames read the slot written last
    // as a frame from before their start
    ring_write(ADDR_ACTIVE, 64'h200);
    expect_result("user 9 alone", RESULT_DONE);
    start = sample_log.size();
    start_bank(strobe);
    wait_core_cycle(model_t0 + 26 * FRAME);
    nonzero = 0;
    for (int i = start; i < sample_log.size(); i++) begin
      if (sample_log[i] != 32'h0) nonzero++;
    end
    if (nonzero == 0) begin
      fail("user 9 alone gives an all-zero output, so the history check below proves nothing");
    end
    stop_bank();

    // no user transmitting, so the history left by the run before must read as zero
    ring_write(ADDR_ACTIVE, 64'h0);
    expect_result("all users inactive", RESULT_DONE);
    expect_zero_output = 1'b1;
    zero_output_rule = "with no transmitting user after a run with user 9, expected zero (design plan, History and synthesis filter: a slot not written since the last start reads as zero)";
    start_bank(strobe);
    wait_core_cycle(model_t0 + FIRST_OUTPUT + 24 * FRAME);
    stop_bank();

    // after a core reset the memory still holds the taps, but only words written since then count
    pulse_core_reset(RESET_MIN_NS);
    wait_core_up();
    ring_write(ADDR_COEF + 16'd0, 64'h0);
    ring_write(ADDR_COEF + 16'd95, 64'h0);
    ring_write(ADDR_COEF + 16'd200, random64());
    load_user(9, frequency_word(24'hf3a000, 8'hfd, 14'd12000, 3'd7, 1'b1), 29'h1357_9bdf);
    sym_push(9, random32());
    sym_drain();
    ring_write(ADDR_ACTIVE, 64'h200);
    check_read("user 9 active after the core reset", ADDR_ACTIVE, 64'h200);
    zero_output_rule = "with no coefficient word written since core reset except zeros, expected zero (design plan, Configuration while running: unwritten coefficient words read as zero)";
    start_bank(strobe);
    wait_core_cycle(model_t0 + FIRST_OUTPUT + 24 * FRAME);
    stop_bank();
    expect_zero_output = 1'b0;
  endtask

  // resets alone and together, in mid-traffic and at the minimum length
  int traffic_users [4];
  bit traffic_stop = 1'b0;
  bit traffic_running = 1'b0;

  task automatic traffic_setup();
    longint strobe;
    for (int i = 0; i < 4; i++) begin
      traffic_users[i] = random_range(0, 7) * 3 + i % 3;
      load_user(traffic_users[i], frequency_word(24'(random32()), 8'(random32()), 14'(random_range(100, 16000)), 3'd0, 1'b1),
                29'(random32()));
      ring_write(ADDR_BINMAP + 16'(traffic_users[i]), 64'(random32()));
    end
    ring_write(ADDR_ACTIVE, random64());
    for (int i = 0; i < 3; i++) begin
      sym_push(29, random32());
    end
    for (int i = 0; i < 8; i++) begin
      sym_push(traffic_users[i % 4], random32());
    end
    if (!model_running) begin
      start_bank(strobe);
    end else begin
      expect_result("traffic set-up", RESULT_DONE);
    end
  endtask

  task automatic traffic_symbols();
    int sent;
    traffic_running = 1'b1;
    sent = 0;
    while (!traffic_stop) begin
      if (sym_queue.size() < 3 && sent < 24) begin
        sym_push((random32() % 2 == 0) ? random_range(0, 28) : traffic_users[random_range(0, 3)], random32());
        sent++;
      end
      core_wait(random_range(1, 40));
    end
    traffic_running = 1'b0;
  endtask

  // during a core reset nothing is taken, so the queue can be replaced
  function automatic void core_reset_flush();
    sym_queue.delete();
    sym_push(30, random32());
    sym_push(30, random32());
  endfunction

  task automatic traffic_end();
    traffic_stop = 1'b1;
    while (traffic_running) begin
      @(negedge clk_core);
    end
  endtask

  task automatic check_fifo_emptied(input int user);
    longint strobe;
    logic [63:0] value;
    int result;
    load_user(user, frequency_word(24'h010000, 8'h00, 14'd500, 3'd0, 1'b1), 29'h0000_0101);
    ring_write(ADDR_ACTIVE, 64'h1 << user);
    expect_result("fifo check set-up", RESULT_DONE);
    start_bank(strobe);
    wait_core_cycle(model_t0 + 2 * FRAME);
    ring_read(ADDR_UNDERRUN, value, result);
    if (result != RESULT_DONE || value[user] !== 1'b1) begin
      fail($sformatf("user %0d had words before the core reset, underrun %h (%s) afterwards: the FIFO was not emptied (interface, Resets: the FIFOs are empty)",
                     user, value, result_name(result)));
    end
    stop_bank();
  endtask

  // kind 0 core, 1 ring, 2 both together, 3 both overlapping; variant 1 of a core reset
  // releases it between bytes 0 and 1 of a packet
  task automatic reset_round(input int kind, input bit minimum, input int variant);
    real length;
    reply_t reply;
    reply_t packet;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] seed_value;
    int seed_user;
    int words_before;
    bit core_hit;
    bit ring_hit;
    string name;
    core_hit = (kind != 1);
    ring_hit = (kind != 0);
    name = kind == 0 ? "core reset" : (kind == 1 ? "ring reset" : (kind == 2 ? "both resets" : "overlapping resets"));
    length = minimum ? RESET_MIN_NS : RESET_MIN_NS + 300.0 * random_fraction();
    $display("round: %s, %0.1f ns, variant %0d, core cycle %0d", name, length, variant, core_cycle);

    allow_stall = 1'b1;
    traffic_setup();
    seed_user = traffic_users[0];
    seed_value = random64() & 64'h1fff_ffff;
    ring_write(ADDR_SEED + 16'(seed_user), seed_value);
    old_word = random64();
    new_word = ~old_word;
    ring_write(ADDR_WORD + 16'd63, old_word);
    expect_result($sformatf("%s set-up", name), RESULT_DONE);
    traffic_stop = 1'b0;
    fork
      traffic_symbols();
    join_none
    core_wait(random_range(100, 700));
    if (core_hit) begin
      traffic_end();
    end
    words_before = sym_user_taken[29];

    if (kind == 0 && variant == 1) begin
      // byte 1 at the first clk_ring edge after the release
      #(0.3 * period_ns);
      rst_core_n = 1'b0;
      core_reset_flush();
      #(length);
      fork
        ring_send(8'h00, 1'b0, ADDR_WORD + 16'd63, new_word, 12, 12'h000, packet);
        begin
          @(ring_byte_event);
          #3.0;
          rst_core_n = 1'b1;
        end
      join
      if (!packet.seen || packet.code != CODE_IN_RESET) begin
        fail($sformatf("%s: packet with byte 1 at the first clk_ring edge after the release returned %s, expected core in reset (interface, Where requests meet: just after core reset)",
                       name, packet.seen ? code_name(packet.code) : "nothing"));
      end
      @(posedge clk_ring);
      @(posedge clk_ring);
      @(posedge clk_ring);
      ring_send(8'h00, 1'b1, ADDR_CTRL, 64'h0, 12, 12'h000, reply);
      if (!reply.seen || reply.code != CODE_ACCEPTED) begin
        fail($sformatf("%s: packet well after the release returned %s, expected accepted (interface, Where requests meet)",
                       name, reply.seen ? code_name(reply.code) : "nothing"));
      end
      ring_idle(ring_gap);
    end else begin
      // a write packet whose byte 1 meets the reset
      fork
        ring_send(8'h00, 1'b0, ADDR_WORD + 16'd63, new_word, 12, 12'h000, packet);
        begin
          @(ring_byte_event);
          #(2.0 + 15.0 * random_fraction());
          if (kind == 0) begin
            rst_core_n = 1'b0;
            core_reset_flush();
            #(length);
            rst_core_n = 1'b1;
          end else if (kind == 1) begin
            ring_abort = 1'b1;
            pulse_ring_reset(length);
          end else if (kind == 2) begin
            ring_abort = 1'b1;
            rst_core_n = 1'b0;
            rst_ring_n = 1'b0;
            core_reset_flush();
            #(length);
            rst_core_n = 1'b1;
            rst_ring_n = 1'b1;
          end else begin
            rst_core_n = 1'b0;
            core_reset_flush();
            #(0.4 * length);
            ring_abort = 1'b1;
            rst_ring_n = 1'b0;
            #(0.6 * length);
            rst_core_n = 1'b1;
            #(0.4 * length);
            rst_ring_n = 1'b1;
          end
          ring_abort = 1'b0;
          if (ring_hit) begin
            ring_release_access(1'b1, reply);
          end
        end
      join
      if (kind == 0 && (!packet.seen || packet.code != CODE_IN_RESET)) begin
        fail($sformatf("%s: packet with byte 1 during the core reset returned %s, expected core in reset (interface, Where requests meet)",
                       name, packet.seen ? code_name(packet.code) : "nothing"));
      end
    end

    // first word after the core reset, then the state the reset leaves
    if (core_hit) begin
      wait_core_up();
      core_wait(2);
      if (sym_first_take_after_reset != core_release_edge + 3) begin
        fail($sformatf("%s: first word after the release taken at edge %0d, expected the fourth (interface, Resets)",
                       name, sym_first_take_after_reset - core_release_edge + 1));
      end
      allow_stall = 1'b0;
      sym_drain();
      check_reset_registers($sformatf("%s: reset values", name), 4);
      check_read($sformatf("%s: write in reset not executed", name), ADDR_WORD + 16'd63, old_word);
      if ((variant == 1 || kind == 3) && words_before > 0) begin
        check_fifo_emptied(29);
      end
    end else begin
      core_wait(FRAME);
      traffic_end();
      list_label = $sformatf("%s: core configuration kept", name);
      list_address[0] = ADDR_CTRL;                     list_expected[0] = 64'h1;
      list_address[1] = ADDR_SEED + 16'(seed_user);    list_expected[1] = seed_value;
      check_read_list(2);
      ring_read(ADDR_STATUS, new_word, words_before);
      if (words_before != RESULT_DONE || new_word[STATUS_RUNNING] !== 1'b1) begin
        fail($sformatf("%s: status %h (%s), expected running (interface, Resets: the core keeps running)", name, new_word, result_name(words_before)));
      end
      check_read_result($sformatf("%s: word read while running", name), 1'b1, ADDR_WORD + 16'd63, RESULT_REFUSED);
      stop_bank();
      check_read($sformatf("%s: dropped write not executed", name), ADDR_WORD + 16'd63, old_word);
    end
  endtask

  task automatic test_resets();
    int kinds [8] = '{0, 1, 0, 1, 2, 3, 0, 2};
    bit minimum [8] = '{0, 0, 1, 1, 1, 1, 0, 0};
    int variants [8] = '{0, 0, 0, 0, 0, 0, 1, 0};
    int order [5] = '{0, 1, 2, 3, 4};
    int swap;
    int other;
    for (int round = 0; round < 8; round++) begin
      reset_round(kinds[round], minimum[round], variants[round]);
    end
    for (int i = 4; i > 0; i--) begin
      other = random_range(0, i);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    for (int round = 0; round < 5; round++) begin
      random_round(order[round]);
    end
  endtask

  // resets from a random start state, at the minimum length and a random phase of both clocks
  real         core_assert_time = -1.0;
  real         core_release_time = -1.0;
  real         ring_assert_time = -1.0;
  int          ring_after_core_release = 0;
  bit          flush_on_core_reset = 1'b0;
  logic [63:0] list_value [0:127];

  always @(negedge rst_core_n) begin
    core_assert_time = $realtime;
    if (flush_on_core_reset) begin
      traffic_stop = 1'b1;
      core_reset_flush();
    end
  end

  always @(posedge rst_core_n) begin
    core_release_time = $realtime;
  end

  always @(negedge rst_ring_n) begin
    ring_assert_time = $realtime;
  end

  always @(posedge clk_ring) begin
    if (!rst_core_n) begin
      ring_after_core_release = 0;
    end else if (ring_after_core_release < 1000000) begin
      ring_after_core_release++;
    end
  end

  // CTRL, STATUS, ACTIVE, LOADED, UNDERRUN, OVERFLOW, then BINMAP and SEED of every user
  localparam int REGISTER_COUNT = 70;

  function automatic void register_list();
    list_address[0] = ADDR_CTRL;
    list_address[1] = ADDR_STATUS;
    list_address[2] = ADDR_ACTIVE;
    list_address[3] = ADDR_LOADED;
    list_address[4] = ADDR_UNDERRUN;
    list_address[5] = ADDR_OVERFLOW;
    for (int user = 0; user < 32; user++) begin
      list_address[6 + user] = ADDR_BINMAP + 16'(user);
      list_address[38 + user] = ADDR_SEED + 16'(user);
    end
  endfunction

  task automatic read_register_list(input string label, input int count);
    reply_t reply;
    for (int i = 0; i <= count; i++) begin
      ring_transfer(1'b1, (i < count) ? list_address[i] : ADDR_CTRL, 64'h0, reply);
      if (i > 0) begin
        if (!reply.status[3] || reply.status[5:4] != RESULT_DONE) begin
          fail($sformatf("%s: read of 0x%04h completed with %s (read flag %0d), expected done", label, list_address[i - 1],
                         result_name(reply.status[5:4]), reply.status[3]));
        end
        list_value[i - 1] = reply.data;
      end
    end
  endtask

  // words only for users that cannot become active, so sym_ready never has a reason to fall
  task automatic flood_symbols(input logic [31:0] users);
    int user;
    traffic_running = 1'b1;
    while (!traffic_stop) begin
      user = random_range(0, 31);
      if (users[user] && sym_queue.size() < 4) begin
        sym_push(user, random32());
      end
      core_wait(random_range(1, 30));
    end
    traffic_running = 1'b0;
  endtask

  task automatic random_round(input int kind);
    logic [63:0] previous [0:REGISTER_COUNT - 1];
    logic [63:0] value;
    logic [63:0] expected;
    logic [63:0] crossed_seed;
    logic [63:0] first_seed;
    logic [31:0] flood_users;
    logic [15:0] crossed_address;
    logic [8:0]  raw [12];
    logic [7:0]  raw_hop;
    logic [1:0]  raw_code;
    logic [4:0]  bin;
    real         byte_time [12];
    real         delay;
    real         stagger;
    reply_t      reply;
    longint      strobe;
    int          result;
    int          user_a;
    int          user_b;
    int          flood_user;
    int          flood_words;
    int          crossed_user;
    int          first_user;
    int          index;
    bit          core_hit;
    bit          ring_hit;
    bit          resets_done;
    bit          raw_status_seen;
    bit          raw_accepted;
    bit          may_apply;
    bit          must_old;
    bit          must_new;
    string       name;
    core_hit = (kind != 1);
    ring_hit = (kind != 0);
    name = $sformatf("random start, %s", reset_kind_name(kind));
    $display("round: %s, core cycle %0d", name, core_cycle);
    allow_stall = 1'b1;
    sym_drain();
    allow_stall = 1'b0;

    // users: two to configure, and one never loaded to flood
    ring_read(ADDR_LOADED, value, result);
    flood_users = ~(value[31:0] | value[63:32]);
    flood_users[30] = 1'b0;
    user_a = random_range(0, 29);
    user_b = (user_a + random_range(1, 29)) % 30;
    flood_users[user_a] = 1'b0;
    flood_users[user_b] = 1'b0;
    flood_user = -1;
    index = random_range(0, 31);
    for (int i = 0; i < 32; i++) begin
      if (flood_user < 0 && flood_users[(index + i) % 32]) begin
        flood_user = (index + i) % 32;
      end
    end

    // configuration
    load_user(user_a, frequency_word(24'(random32()), 8'(random32()), 14'(random_range(100, 16000)), 3'(random_range(0, 7)), 1'b1),
              29'(random32()));
    load_user(user_b, frequency_word(24'(random32()), 8'(random32()), 14'(random_range(100, 16000)), 3'(random_range(0, 7)), 1'b1),
              29'(random32()));
    bin = 5'(random32());
    ring_write(ADDR_BINMAP + 16'(user_a), 64'(bin));
    ring_write(ADDR_BINMAP + 16'(user_b), (random32() % 2 == 0) ? 64'(bin) : 64'(random32() % 32));
    for (int i = 0; i < 2; i++) begin
      ring_write(ADDR_BINMAP + 16'(random_range(0, 31)), 64'(random32() % 32));
      ring_write(ADDR_SEED + 16'(random_range(0, 31)), random64());
    end
    ring_write(ADDR_ACTIVE, random64() | (64'h1 << user_a) | (64'h1 << user_b));
    expect_result($sformatf("%s: set-up", name), RESULT_DONE);

    // run state, symbol traffic and status events
    if ((random32() % 2 == 0) != model_running) begin
      if (model_running) begin
        stop_bank();
      end else begin
        start_bank(strobe);
      end
    end
    if (flood_user >= 0) begin
      flood_words = random_range(17, 22);
      for (int i = 0; i < flood_words; i++) begin
        sym_push(flood_user, random32());
      end
    end
    traffic_stop = 1'b0;
    fork
      flood_symbols(flood_users);
    join_none
    if (model_running) begin
      core_wait(random_range(20, 150));
      epoch_strobe = 1'b1;
      @(negedge clk_core);
      epoch_strobe = 1'b0;
      @(negedge clk_core);
      epoch_strobe = 1'b1;
      @(negedge clk_core);
      epoch_strobe = 1'b0;
    end

    // state before the reset, then read data in the node that a ring reset must clear
    register_list();
    read_register_list($sformatf("%s: before the reset", name), REGISTER_COUNT);
    index = 1;
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      previous[i] = list_value[i];
      if (i >= 6 && i < 38 && list_value[i] != 64'h0) begin
        index = i - 6;
      end
    end
    ring_transfer(1'b1, ADDR_BINMAP + 16'(index), 64'h0, reply);
    ring_idle(16);

    // a packet of its own on the ring pins, a write of a seed for this node or one passing through
    crossed_user = random_range(0, 31);
    first_user = (crossed_user + random_range(1, 31)) % 32;
    crossed_seed = random64();
    first_seed = random64();
    crossed_address = ADDR_SEED + 16'(crossed_user);
    raw_hop = (random32() % 3 == 0) ? 8'(random_range(1, 255)) : 8'h00;
    raw[0] = {1'b1, raw_hop};
    raw[1] = {1'b0, 8'h00};
    raw[2] = {1'b0, crossed_address[15:8]};
    raw[3] = {1'b0, crossed_address[7:0]};
    for (int i = 0; i < 8; i++) begin
      raw[4 + i] = {1'b0, crossed_seed[63 - 8 * i -: 8]};
    end
    for (int i = 0; i < 12; i++) begin
      byte_time[i] = -1.0;
    end

    // the reset lands anywhere from byte 0 to the end of the transfer; the bytes go on through it,
    // and at the second clk_ring edge after the later release the pins are handed to the first packet
    delay = 22.0 * ring_period_ns * random_fraction();
    stagger = (kind >= 3) ? 2.0 * RESET_MIN_NS * random_fraction() : 0.0;
    flush_on_core_reset = core_hit;
    resets_done = 1'b0;
    ring_forwarded.delete();
    fork
      begin
        #(delay);
        apply_reset_kind(kind, stagger);
        resets_done = 1'b1;
      end
      begin
        index = 0;
        forever begin
          @(negedge clk_ring);
          if (index < 12) begin
            ring_in_valid = 1'b1;
            ring_in_first = raw[index][8];
            ring_in_data = raw[index][7:0];
          end else begin
            ring_drive_idle();
          end
          @(posedge clk_ring);
          if (index < 12) begin
            byte_time[index] = $realtime;
          end
          index++;
          #0.001;
          if (resets_done && (!ring_hit || (rst_ring_n && ring_since_release >= 2))
              && (!core_hit || (rst_core_n && ring_after_core_release >= 2))) begin
            break;
          end
        end
      end
    join
    flush_on_core_reset = 1'b0;

    // byte 1 as returned, if it left before any ring reset of this round
    raw_status_seen = (ring_forwarded.size() >= 2) && ring_forwarded[0][8] && !ring_forwarded[1][8] && (byte_time[1] >= 0.0)
                      && (!ring_hit || ring_assert_time > byte_time[1] + ring_period_ns);
    raw_code = raw_status_seen ? ring_forwarded[1][7:6] : 2'd0;
    raw_accepted = (raw_hop == 8'h00) && raw_status_seen && (raw_code == 2'(CODE_ACCEPTED));

    // a packet whose byte 11 follows the core release may still go through, once
    may_apply = core_hit && (raw_hop == 8'h00) && (byte_time[11] > core_release_time) && (!ring_hit || byte_time[11] < ring_assert_time);

    // no transfer accepted while the core is in reset
    if (core_hit && raw_hop == 8'h00 && raw_status_seen && byte_time[1] > core_assert_time + 0.5 && byte_time[1] < core_release_time
        && raw_code != 2'(CODE_IN_RESET)) begin
      fail($sformatf("%s: packet with byte 1 during the core reset returned %s, expected core in reset (interface, Where requests meet)",
                     name, code_name(raw_code)));
    end

    // first packet: byte 0 at the third clk_ring edge after the later release, byte 1 at the fourth;
    // it may only be busy behind a packet that went through after the core release
    ring_send(8'h00, 1'b0, ADDR_SEED + 16'(first_user), first_seed, 12, 12'h000, reply);
    if (!reply.seen) begin
      fail($sformatf("%s: packet starting at the third clk_ring edge after the release not forwarded (interface, Resets)", name));
    end else if (reply.code != CODE_ACCEPTED && !(may_apply && reply.code == CODE_BUSY)) begin
      fail($sformatf("%s: packet with byte 1 at the fourth clk_ring edge after the release returned %s, expected accepted (interface, Resets and Where requests meet)",
                     name, code_name(reply.code)));
    end
    if (reply.code == CODE_BUSY) begin
      ring_transfer(1'b0, ADDR_SEED + 16'(first_user), first_seed, reply);
    end
    ring_transfer(1'b1, ADDR_SEED + 16'(first_user), 64'h0, reply);
    if (reply.status[5:4] != RESULT_DONE || reply.status[3]) begin
      fail($sformatf("%s: first write after the release completed with %s (read flag %0d), expected a done write (interface, Resets)",
                     name, result_name(reply.status[5:4]), reply.status[3]));
    end
    if (ring_hit && reply.data !== 64'h0) begin
      fail($sformatf("%s: first read packet after the ring reset returned data %h, expected zero (interface, Register ring: zero after ring reset)",
                     name, reply.data));
    end
    ring_transfer(1'b1, ADDR_CTRL, 64'h0, reply);
    if (reply.status[5:4] != RESULT_DONE || reply.data !== (first_seed & 64'h1fff_ffff)) begin
      fail($sformatf("%s: seed %0d written by the first packet after the release reads %h (%s), expected %h", name, first_user, reply.data,
                     result_name(reply.status[5:4]), first_seed & 64'h1fff_ffff));
    end

    // first word after the core reset
    if (core_hit) begin
      wait_core_up();
      core_wait(2);
      if (sym_first_take_after_reset != core_release_edge + 3) begin
        fail($sformatf("%s: first word after the release taken at edge %0d, expected the fourth (interface, Resets)",
                       name, sym_first_take_after_reset - core_release_edge + 1));
      end
    end

    // every register against its reset value, or against the state before a ring reset
    register_list();
    read_register_list($sformatf("%s: after the reset", name), REGISTER_COUNT);
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      if (core_hit) begin
        expected = (i >= 6 && i < 38) ? 64'(i - 6) : 64'h0;
      end else begin
        expected = previous[i];
      end
      if (i == 38 + first_user) begin
        expected = first_seed & 64'h1fff_ffff;
      end
      if (i != 38 + crossed_user && (core_hit || (i != 1 && i != 4 && i != 5)) && list_value[i] !== expected) begin
        fail($sformatf("%s: 0x%04h reads %h, expected %h (interface, Resets: %s)", name, list_address[i], list_value[i], expected,
                       core_hit ? "core reset values" : "the core keeps its configuration through a ring reset"));
      end
    end
    if (!core_hit && list_value[1][STATUS_RUNNING] !== model_running) begin
      fail($sformatf("%s: status %h, expected running %0d as before the ring reset (interface, Resets: the core keeps running)",
                     name, list_value[1], model_running));
    end

    // the packet that met the reset
    value = list_value[38 + crossed_user];
    if (core_hit) begin
      if (value !== 64'h0 && !(may_apply && value === (crossed_seed & 64'h1fff_ffff))) begin
        fail($sformatf("%s: seed %0d reads %h after the core reset, expected 0: a packet that met the reset was applied after it (interface, Where requests meet)",
                       name, crossed_user, value));
      end
    end else begin
      must_old = (raw_hop != 8'h00) || (raw_status_seen && !raw_accepted) || (byte_time[11] < 0.0)
                 || (ring_assert_time < byte_time[11] + period_ns);
      must_new = raw_accepted && (byte_time[11] >= 0.0) && (ring_assert_time > byte_time[11] + ring_period_ns + 6.0 * period_ns);
      if (value !== previous[38 + crossed_user] && value !== (crossed_seed & 64'h1fff_ffff)) begin
        fail($sformatf("%s: seed %0d reads %h, expected the old %h or the new %h (interface, Where requests meet: ring reset during a transfer)",
                       name, crossed_user, value, previous[38 + crossed_user], crossed_seed & 64'h1fff_ffff));
      end else if (must_old && value !== previous[38 + crossed_user]) begin
        fail($sformatf("%s: seed %0d reads the new %h, expected the old %h, since the core cannot have taken the packet (interface, Where requests meet: ring packet during ring reset, ring reset during a transfer)",
                       name, crossed_user, value, previous[38 + crossed_user]));
      end else if (must_new && value !== (crossed_seed & 64'h1fff_ffff)) begin
        fail($sformatf("%s: seed %0d reads the old %h, expected the new %h, since the core had taken the write (interface, Where requests meet: ring reset during a transfer)",
                       name, crossed_user, value, crossed_seed & 64'h1fff_ffff));
      end
    end

    // the FIFOs are empty after a core reset
    if (core_hit) begin
      if (flood_user >= 0) begin
        check_fifo_emptied(flood_user);
      end
    end else begin
      traffic_end();
    end
  endtask

  // reset swept across a ring-to-core transfer
  // kinds 0 core, 1 ring, 2 both together, 3 core then ring, 4 ring then core
  function automatic string reset_kind_name(int kind);
    case (kind)
      0:       return "core reset";
      1:       return "ring reset";
      2:       return "both resets";
      3:       return "core then ring reset";
      default: return "ring then core reset";
    endcase
  endfunction

  task automatic delayed_reset(input bit core, input real delay_ns);
    #(delay_ns);
    if (core) begin
      pulse_core_reset(RESET_MIN_NS);
    end else begin
      pulse_ring_reset(RESET_MIN_NS);
    end
  endtask

  // the second reset of kinds 3 and 4 is asserted stagger_ns after the first
  task automatic apply_reset_kind(input int kind, input real stagger_ns);
    case (kind)
      0: pulse_core_reset(RESET_MIN_NS);
      1: pulse_ring_reset(RESET_MIN_NS);
      2: pulse_both_resets(RESET_MIN_NS);
      3: begin
        fork
          pulse_core_reset(RESET_MIN_NS);
          delayed_reset(1'b0, stagger_ns);
        join
      end
      default: begin
        fork
          pulse_ring_reset(RESET_MIN_NS);
          delayed_reset(1'b1, stagger_ns);
        join
      end
    endcase
  endtask

  // cleared marks a register that a core reset sets to zero, so after one it must read zero
  task automatic sweep_point(input int kind, input real offset_ns, input logic [15:0] address, input logic [63:0] mask,
                             input bit cleared, inout logic [63:0] old_value, input logic [63:0] new_value);
    reply_t packet;
    reply_t reply;
    logic [63:0] value;
    int read_result;
    bit reported_done;
    bit armed;
    bit core_hit;
    bit ring_hit;
    bit check_loaded;
    bit was_running;
    bit too_early;
    bit taken;
    real stagger;
    real reset_time;
    real second_edge;
    longint reset_cycle;
    string name;
    core_hit = (kind != 1);
    ring_hit = (kind != 0);
    name = reset_kind_name(kind);
    stagger = (kind >= 3) ? 2.0 * RESET_MIN_NS * random_fraction() : 0.0;
    armed = 1'b0;
    fork
      forever begin
        ring_send(8'h00, 1'b0, address, new_value, 12, 12'h000, packet);
        if (packet.status_seen && packet.code == CODE_ACCEPTED) break;
        ring_idle(ring_retry_gap);
      end
      begin
        // trigger on byte 9 of the attempt that was accepted
        while (!armed) begin
          @(ring_byte_event);
          if (ring_byte_index == 9 && ring_forwarded.size() >= 2 && ring_forwarded[1][7:6] == 2'(CODE_ACCEPTED)) begin
            armed = 1'b1;
          end
        end
        #(offset_ns + 2.0 * ring_period_ns);
        reset_time = $realtime;
        reset_cycle = core_cycle;
        was_running = model_running;
        apply_reset_kind(kind, stagger);
      end
    join
    ring_idle(2);
    wait_ring_edges_after_release(4);
    if (core_hit) begin
      wait_core_up();
    end

    // the request cannot pass the core's two-stage synchronizer before the second clk_core edge
    // after byte 11, so a reset before that edge leaves nothing for the core to have taken
    second_edge = period_ns / 2.0 + period_ns * ($floor((packet.byte11_time - period_ns / 2.0) / period_ns) + 2.0);
    too_early = (packet.byte11_time == 0.0) || (reset_time < second_edge - 0.2);

    // the node issues the request by the clk_ring edge after byte 11, and six clk_core periods
    // later the core has synchronized and taken it
    taken = (kind == 1) && (packet.byte11_time != 0.0) && (reset_time > packet.byte11_time + ring_period_ns + 6.0 * period_ns);

    ring_transfer(1'b1, address, 64'h0, reply);
    if (kind == 0 && (reply.status[3] || (reply.status[5:4] != RESULT_DONE && reply.status[5:4] != RESULT_ABORTED))) begin
      fail($sformatf("%s %0.1f ns after byte 11: the last transfer is reported as %s (read flag %0d), expected a done or aborted write (design plan, Clocks, resets and modes)",
                     name, offset_ns, result_name(reply.status[5:4]), reply.status[3]));
    end
    // a core reset within 30 ns after byte 11 meets the request before the core can have acknowledged it
    if (kind == 0 && packet.byte11_time != 0.0 && reset_time > packet.byte11_time + 2.0 && reset_time < packet.byte11_time + 30.0
        && reply.status[5:4] != RESULT_ABORTED) begin
      fail($sformatf("core reset %0.1f ns after byte 11, with the request up: the last transfer is reported as %s, expected aborted (design plan, Clocks, resets and modes)",
                     reset_time - packet.byte11_time, result_name(reply.status[5:4])));
    end
    // while running the write waits for a frame boundary, so the request stays up until then
    if (kind == 0 && was_running && packet.byte11_time != 0.0 && reset_time > packet.byte11_time + 2.0
        && reset_cycle <= next_boundary(packet.byte11_core_cycle) - 2 && reply.status[5:4] != RESULT_ABORTED) begin
      fail($sformatf("core reset at cycle %0d, before the frame boundary at %0d that the write waits for: the last transfer is reported as %s, expected aborted (design plan, Clocks, resets and modes)",
                     reset_cycle, next_boundary(packet.byte11_core_cycle), result_name(reply.status[5:4])));
    end
    if (ring_hit && reply.data !== 64'h0) begin
      fail($sformatf("%s %0.1f ns after byte 11: first read packet after the ring reset returned data %h, expected zero (interface, Register ring: zero after ring reset)",
                     name, offset_ns, reply.data));
    end
    reported_done = (kind == 0 && reply.status[5:4] == RESULT_DONE);

    // a state memory word also shows in LOADED, which a core reset clears
    check_loaded = core_hit && (address[15:6] == ADDR_WORD[15:6]);
    ring_transfer(1'b1, check_loaded ? ADDR_LOADED : ADDR_CTRL, 64'h0, reply);
    value = reply.data;
    read_result = reply.status[5:4];
    if (check_loaded) begin
      ring_transfer(1'b1, ADDR_CTRL, 64'h0, reply);
      if (reply.status[5:4] != RESULT_DONE) begin
        fail($sformatf("%s %0.1f ns after byte 11: read of LOADED completed with %s", name, offset_ns, result_name(reply.status[5:4])));
      end else if (reply.data[address[5:0]] !== 1'b0) begin
        fail($sformatf("%s %0.1f ns after byte 11: LOADED bit %0d is set after the core reset, so the write was applied after it (design plan, Clocks, resets and modes: applied once or not at all; interface, Resets)",
                       name, offset_ns, address[5:0]));
      end
    end

    if (read_result != RESULT_DONE) begin
      fail($sformatf("%s %0.1f ns after byte 11: read back of 0x%04h completed with %s", name, offset_ns, address, result_name(read_result)));
    end else if (cleared && core_hit) begin
      if (value !== 64'h0) begin
        fail($sformatf("%s %0.1f ns after byte 11: 0x%04h reads %h, expected the reset value 0, so the write was applied after the core reset (interface, Where requests meet: core reset during a transfer)",
                       name, offset_ns, address, value));
      end
    end else if (value !== (old_value & mask) && value !== (new_value & mask)) begin
      fail($sformatf("%s %0.1f ns after byte 11: 0x%04h reads %h, expected the old %h or the new %h (design plan, Clocks, resets and modes: applied once with its own data or not at all)",
                     name, offset_ns, address, value, old_value & mask, new_value & mask));
    end else if (too_early && value !== (old_value & mask)) begin
      fail($sformatf("%s %0.1f ns after byte 11, before the request could reach the core: 0x%04h reads the new %h, expected the old %h (interface, Where requests meet: a transfer the core has not taken does not happen)",
                     name, offset_ns, address, value, old_value & mask));
    end else if (taken && value !== (new_value & mask)) begin
      fail($sformatf("%s %0.1f ns after byte 11, after the core took the write: 0x%04h reads the old %h, expected the new %h (interface, Where requests meet: a transfer the core has taken completes)",
                     name, offset_ns, address, value, new_value & mask));
    end else if (reported_done && value !== (new_value & mask)) begin
      fail($sformatf("%s %0.1f ns after byte 11: the write is reported done but 0x%04h reads the old %h (interface, Register ring: none is lost without a code)",
                     name, offset_ns, address, value));
    end
    old_value = value;
  endtask

  task automatic test_transfer();
    logic [63:0] old_value;
    longint strobe;
    real step;
    int points;
    expect_zero_output = 1'b1;
    step = 0.61 * period_ns;
    points = int'(380.0 / step);
    for (int kind = 0; kind < 5; kind++) begin
      old_value = random64();
      ring_write_checked("sweep set-up", ADDR_WORD + 16'd40, old_value);
      for (int p = 0; p < points; p++) begin
        sweep_point(kind, -40.0 + step * p + 0.3 * random_fraction(), ADDR_WORD + 16'd40, 64'hffff_ffff_ffff_ffff, 1'b0, old_value, random64());
      end
      check_read("after the sweep", ADDR_WORD + 16'd40, old_value);
    end

    // ring reset across a write held for the frame boundary
    start_bank(strobe);
    old_value = random64();
    ring_write_checked("sweep set-up", ADDR_SEED + 16'd5, old_value);
    step = 1.53 * period_ns;
    points = int'(1300.0 / step);
    for (int p = 0; p < points; p++) begin
      sweep_point(1, -40.0 + step * p + 0.3 * random_fraction(), ADDR_SEED + 16'd5, 64'h1fff_ffff, 1'b1, old_value, random64());
    end
    check_read("after the running sweep", ADDR_SEED + 16'd5, old_value & 64'h1fff_ffff);
    check_read("still running", ADDR_STATUS, 64'h1);
    stop_bank();

    // core reset across a write held for the frame boundary, from a random point of the frame
    old_value = 64'h0;
    points = int'(1000.0 / step);
    for (int p = 0; p < points; p++) begin
      start_bank(strobe);
      core_wait(random_range(0, FRAME - 1));
      sweep_point(0, -40.0 + step * p + 0.3 * random_fraction(), ADDR_SEED + 16'd6, 64'h1fff_ffff, 1'b1, old_value, random64());
    end
  endtask

  // model-checked cases
  logic [95:0] case_commands [0:4095];
  int          case_pending = 0;
  bit          case_synced = 1'b0;
  longint      case_t0 = 0;

  task automatic case_confirm();
    int result;
    bit was_read;
    if (case_pending != 0) begin
      ring_complete(result, was_read);
      if (result != RESULT_DONE || was_read) begin
        fail($sformatf("case write completed with %s (read flag %0d), expected done", result_name(result), was_read));
      end
      case_pending = 0;
    end
  endtask

  // a timed write goes out at once, since its landing frame depends on when it reaches the core
  task automatic case_ring_write(input logic [15:0] address, input logic [63:0] data, input bit timed);
    reply_t reply;
    int tries;
    tries = 0;
    forever begin
      ring_send(8'h00, 1'b0, address, data, 12, 12'h000, reply);
      if (reply.seen && reply.code == CODE_ACCEPTED) break;
      tries++;
      if (tries > 3000) begin
        fail($sformatf("case write to 0x%04h never accepted", address));
        return;
      end
      ring_idle(ring_retry_gap);
    end
    if (timed && tries > 0) begin
      $display("WARNING core cycle %0d: timed write to 0x%04h needed %0d retries", core_cycle, address, tries);
    end
    if (case_pending != 0 && (reply.status[5:4] != RESULT_DONE || reply.status[3])) begin
      fail($sformatf("case write completed with %s (read flag %0d), expected done", result_name(reply.status[5:4]), reply.status[3]));
    end
    model_ctrl_confirm();
    if (address == ADDR_CTRL) begin
      model_ctrl_write(data[0], reply.byte11_core_cycle);
    end
    case_pending = timed ? 2 : 1;
    if (!timed) begin
      ring_idle(ring_gap);
    end
  endtask

  task automatic run_case(input string name);
    string path;
    logic [7:0] opcode;
    logic [7:0] argument;
    logic [15:0] address;
    logic [63:0] data;
    int pc;
    bit done;

    for (int i = 0; i < 4096; i++) begin
      case_commands[i] = {8'hff, 88'h0};
    end
    for (int i = 0; i < 65536; i++) begin
      case_expected[i] = 33'h1_0000_0000;
    end
    path = {"tests/cases/", name, "/commands.hex"};
    $readmemh(path, case_commands);
    path = {"tests/cases/", name, "/expected.hex"};
    $readmemh(path, case_expected);
    case_lines = 0;
    while (case_lines < 65536 && !case_expected[case_lines][32]) begin
      case_lines++;
    end
    if (case_commands[0][95:88] == 8'hff) begin
      fail($sformatf("case %s: no commands read from tests/cases/%s/commands.hex", name, name));
      return;
    end
    $display("case %s: %0d expected samples", name, case_lines);
    allow_stall = 1'b1;

    pc = 0;
    done = 1'b0;
    while (!done && pc < 4096) begin
      opcode = case_commands[pc][95:88];
      argument = case_commands[pc][87:80];
      address = case_commands[pc][79:64];
      data = case_commands[pc][63:0];
      if (opcode != 8'h01 && opcode != 8'h02 && opcode != 8'h06 && case_pending == 1) begin
        case_confirm();
        case_synced = 1'b0;
      end
      case (opcode)
        8'h01: begin
          case_ring_write(address, data, 1'b0);
          case_synced = 1'b0;
        end
        8'h02: sym_push(argument[4:0], data[31:0]);
        8'h03: begin
          sym_drain();
          core_wait(int'(data));
          case_synced = 1'b1;
        end
        8'h04: begin
          // sampled at the next rising edge, so E is the cycle after the current one
          if (!case_synced) begin
            @(negedge clk_core);
          end
          epoch_strobe = 1'b1;
          @(negedge clk_core);
          epoch_strobe = 1'b0;
          case_t0 = core_cycle + 3;
          case_counting = 1'b1;
          case_synced = 1'b1;
        end
        8'h05: begin
          sym_drain();
          if (core_cycle > case_t0 + longint'(data)) begin
            $display("WARNING command %0d: cycle T0+%0d already passed (now T0+%0d)", pc, data, core_cycle - case_t0);
          end
          wait_core_cycle(case_t0 + longint'(data));
          case_synced = 1'b1;
        end
        8'h06: begin
          case_ring_write(address, data, 1'b1);
          case_synced = 1'b0;
        end
        8'h07: begin
          case_checking = 1'b1;
          case_limit = int'(data);
        end
        8'hff: done = 1'b1;
        default: begin
          fail($sformatf("case %s: unknown opcode %h at command %0d", name, opcode, pc));
          done = 1'b1;
        end
      endcase
      pc++;
    end
    case_confirm();
    if (case_compared != case_lines) begin
      fail($sformatf("case %s: %0d of %0d expected samples compared", name, case_compared, case_lines));
    end
    if (name == "workload" && case_compared > 1) begin
      longint span;
      span = case_last_cycle - case_first_cycle;
      if (span % (case_compared - 1) == 0) begin
        $display("FIGURE cycles_per_sample %0d", span / (case_compared - 1));
      end else begin
        $display("FIGURE cycles_per_sample %0.3f", real'(span) / real'(case_compared - 1));
      end
    end
  endtask

  // run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.68;
    rng_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (rng_state == 0) rng_state = 32'h1;
    void'(random32());
    ring_offset_ns = 1.0 + ring_period_ns * (0.5 * (seed * 0.618034 - $floor(seed * 0.618034)) + 0.5 * random_fraction());
    case (test_name)
      "workload":  watchdog_us = 1500.0;
      "transfer":  watchdog_us = 3000.0;
      "resets":    watchdog_us = 1500.0;
      default:     watchdog_us = 800.0;
    endcase
    $display("test %s, seed %0d, clk_core %0.3f ns, clk_ring %0.3f ns starting at %0.3f ns", test_name, seed, period_ns, ring_period_ns, ring_offset_ns);
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(ring_offset_ns);
        forever #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload", "config_change", "late_user", "epoch_cut", "underrun": begin
        power_on(1'b0);
        run_case(test_name);
      end
      "ring": begin
        power_on(1'b1);
        test_ring();
        test_mode_ring();
      end
      "fifo": begin
        power_on(1'b1);
        test_fifo();
      end
      "epoch": begin
        power_on(1'b1);
        test_epoch();
      end
      "bins": begin
        power_on(1'b1);
        test_bins();
      end
      "resets": begin
        power_on(1'b1);
        test_resets();
      end
      "transfer": begin
        power_on(1'b1);
        test_transfer();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_wait(20);
    $display("ring packets %0d, busy returns %0d, samples %0d, starts %0d, cuts %0d, on grid %0d, stops %0d, ignored %0d",
             ring_packets, ring_busy_seen, sample_log.size(), count_start, count_cut, count_grid, count_stop, count_ignored);
    finish_run();
  end

endmodule
