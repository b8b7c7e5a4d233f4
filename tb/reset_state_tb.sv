`timescale 1ns/1ps

module reset_state_tb;

  localparam real CORE_PERIOD_NS = 8.68;
  localparam real RING_PERIOD_NS = 25.0;
  localparam real RING_OFFSET_NS = 3.37;
  localparam real RESET_MIN_NS = 75.0;
  localparam real UNRESET_NS = 30.0;
  localparam int CORE_CYCLES = 4000;
  localparam int RING_GAP = 40;

  localparam logic [15:0] ADDR_CTRL   = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_ACTIVE = 16'h0002;
  localparam logic [15:0] ADDR_BINMAP = 16'h0100;
  localparam logic [15:0] ADDR_SEED   = 16'h0200;
  localparam logic [15:0] ADDR_WORD   = 16'h1000;
  localparam logic [15:0] ADDR_COEF   = 16'h2000;

  // ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic [31:0] sym_data;
  logic [4:0]  sym_user;
  logic        sym_valid = 1'b0;
  logic        sym_ready;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        out_valid;
  logic        epoch_strobe = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_ring_n = 1'b1;
  logic [7:0]  ring_in_data;
  logic        ring_in_first;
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

  // clocks
  // +quiet_reset holds both clocks low until the release, so that only the asynchronous resets clear the state
  bit quiet_reset = 1'b0;
  bit clocks_on = 1'b0;

  initial begin
    quiet_reset = $test$plusargs("quiet_reset");
    clocks_on = !quiet_reset;
  end

  initial begin
    wait (clocks_on);
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    wait (clocks_on);
    #(RING_OFFSET_NS);
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  // idle data
  // +idle_x drives unknown data and first flag while their valid is low, which nothing may depend on
  bit          idle_x = 1'b0;
  logic [31:0] rng_state = 32'h1234_5679;

  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic void sym_idle();
    sym_valid = 1'b0;
    sym_data = idle_x ? 'x : random32();
    sym_user = idle_x ? 'x : random32();
  endfunction

  function automatic void ring_idle();
    logic [31:0] noise;
    noise = random32();
    ring_in_valid = 1'b0;
    ring_in_first = idle_x ? 1'bx : noise[8];
    ring_in_data = idle_x ? 'x : noise[7:0];
  endfunction

  // reset
  // the state starts unknown and runs for 30 ns, unless the clocks are stopped, before both resets are held for the
  // minimum length
  real    release_time = -1.0;
  bit     in_reset = 1'b0;
  bit     released = 1'b0;
  longint core_cycle = 0;
  longint release_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle++;
  end

  initial begin
    idle_x = $test$plusargs("idle_x");
    sym_idle();
    ring_idle();
    #(UNRESET_NS);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    in_reset = 1'b1;
    #(RESET_MIN_NS);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    in_reset = 1'b0;
    released = 1'b1;
    release_time = $realtime;
    release_cycle = core_cycle;
    clocks_on = 1'b1;
    #0.001;
    check("at release");
  end

  // control outputs
  localparam int CONTROLS = 12;

  function automatic string control_name(int index);
    case (index)
      0:       return "sym_ready";
      1:       return "out_valid";
      2:       return "ring_out_valid";
      3:       return "ring_out_first";
      default: return $sformatf("scan_out[%0d]", index - 4);
    endcase
  endfunction

  int    unknown_edges = 0;
  int    unknown_count [CONTROLS];
  real   last_unknown [CONTROLS];
  string first_unknown = "";
  int    data_unknown_edges = 0;

  function automatic void check(input string where);
    logic [CONTROLS-1:0] control;
    control = {scan_out, ring_out_first, ring_out_valid, out_valid, sym_ready};
    if ($isunknown(control)) begin
      unknown_edges++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) begin
          unknown_count[i]++;
          last_unknown[i] = $realtime;
          if (first_unknown == "") begin
            first_unknown = $sformatf("%s = %b at %0.3f ns, %s", control_name(i), control[i], $realtime, where);
            if (released) begin
              first_unknown = $sformatf("%s, %0d clk_core cycles after release", first_unknown, core_cycle - release_cycle);
            end
            $display("first unknown control output: %s", first_unknown);
          end
        end
      end
    end
    if (out_valid === 1'b1 && $isunknown({out_i, out_q})) begin
      data_unknown_edges++;
    end
  endfunction

  // outputs are sampled at every edge of either clock from 1 ns into the reset
  bit checking = 1'b0;

  initial begin
    #(UNRESET_NS + 1.0);
    checking = 1'b1;
  end

  always @(posedge clk_core) begin
    if (checking) check(in_reset ? "clk_core rising edge in reset" : "clk_core rising edge");
  end

  always @(negedge clk_core) begin
    if (checking) check(in_reset ? "clk_core falling edge in reset" : "clk_core falling edge");
  end

  always @(posedge clk_ring) begin
    if (checking) check(in_reset ? "clk_ring rising edge in reset" : "clk_ring rising edge");
  end

  always @(negedge clk_ring) begin
    if (checking) check(in_reset ? "clk_ring falling edge in reset" : "clk_ring falling edge");
  end

  // symbol traffic
  // inputs change only at falling edges, because the pin registers sit behind the clock tree and in zero-delay
  // simulation would see a change made at the rising edge
  int words_taken = 0;

  initial begin
    bit taken;
    wait (released);
    repeat (4) @(negedge clk_core);
    while (core_cycle - release_cycle < CORE_CYCLES) begin
      @(posedge clk_core);
      taken = sym_valid && sym_ready === 1'b1;
      @(negedge clk_core);
      if (taken) begin
        words_taken++;
        sym_valid = 1'b0;
      end
      if (!sym_valid) begin
        if (random32() % 4 == 0) begin
          sym_valid = 1'b1;
          sym_data = random32();
          sym_user = 5'(random32() % 3);
        end else begin
          sym_idle();
        end
      end
    end
  end

  // ring traffic
  task automatic ring_packet(input logic [7:0] hop, input bit read, input logic [15:0] address,
                             input logic [63:0] data);
    logic [7:0] bytes [12];
    bytes[0] = hop;
    bytes[1] = {7'b0, read};
    bytes[2] = address[15:8];
    bytes[3] = address[7:0];
    for (int i = 0; i < 8; i++) begin
      bytes[4 + i] = data[63 - 8 * i -: 8];
    end
    for (int i = 0; i < 12; i++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_first = (i == 0);
      ring_in_data = bytes[i];
    end
    repeat (RING_GAP) begin
      @(negedge clk_ring);
      ring_idle();
    end
  endtask

  int ring_bytes_out = 0;
  int ring_accepted = 0;
  int ring_byte_index = 0;
  bit ring_taken = 1'b0;

  always @(posedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      ring_bytes_out++;
      ring_byte_index = (ring_out_first === 1'b1) ? 0 : ring_byte_index + 1;
      if (ring_byte_index == 0) begin
        ring_taken = (ring_out_data === 8'hff);
      end
      if (ring_byte_index == 1 && ring_taken && ring_out_data[7:6] === 2'd0) begin
        ring_accepted++;
      end
    end
  end

  int output_samples = 0;

  always @(posedge clk_core) begin
    if (out_valid === 1'b1) output_samples++;
  end

  initial begin
    wait (released);
    repeat (3) @(negedge clk_ring);
    ring_packet(8'h00, 1'b0, ADDR_WORD, 64'h1234_5600_0000_0155);
    ring_packet(8'h00, 1'b0, ADDR_WORD + 16'd32, 64'h0000_4000_0100_2000);
    ring_packet(8'h00, 1'b0, ADDR_SEED, 64'h0000_0000_0000_0155);
    ring_packet(8'h00, 1'b0, ADDR_ACTIVE, 64'h1);
    ring_packet(8'h00, 1'b0, ADDR_CTRL, 64'h1);
    ring_packet(8'h00, 1'b1, ADDR_STATUS, 64'h0);
    ring_packet(8'h03, 1'b0, ADDR_CTRL, 64'h0);
    ring_packet(8'h00, 1'b1, ADDR_CTRL, 64'h0);
    ring_packet(8'h00, 1'b0, ADDR_BINMAP, 64'h3);
    ring_packet(8'h00, 1'b0, ADDR_COEF, 64'h0000_0123_4567_89ab);
    ring_packet(8'h00, 1'b1, ADDR_STATUS, 64'h0);
  end

  // epoch strobes
  task automatic epoch_pulse();
    @(negedge clk_core);
    epoch_strobe = 1'b1;
    @(negedge clk_core);
    epoch_strobe = 1'b0;
  endtask

  initial begin
    wait (released);
    wait (core_cycle - release_cycle == 1000);
    epoch_pulse();
    repeat (96 * 10 - 2) @(negedge clk_core);
    epoch_pulse();
    repeat (501) @(negedge clk_core);
    epoch_pulse();
  end

  // result
  initial begin
    wait (released);
    wait (core_cycle - release_cycle == CORE_CYCLES);
    @(negedge clk_core);
    $display("%0d clk_core cycles after release at %0.3f ns, clocks %s in reset: %0d symbol words taken, %0d output samples",
             CORE_CYCLES, release_time, quiet_reset ? "stopped" : "running", words_taken, output_samples);
    $display("%0d ring bytes forwarded, %0d packets for this node accepted", ring_bytes_out, ring_accepted);
    $display("note: out_i or out_q unknown at %0d edges with out_valid high (data, not checked)", data_unknown_edges);
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] != 0) begin
        $display("%s unknown at %0d edges, the last at %0.3f ns", control_name(i), unknown_count[i], last_unknown[i]);
      end
    end
    if (unknown_edges == 0) begin
      $display("RESET STATE PASS: no control output unknown from 1 ns into the reset to %0d cycles after release",
               CORE_CYCLES);
      $finish;
    end else begin
      $display("RESET STATE FAIL: control outputs unknown at %0d edges, first %s", unknown_edges, first_unknown);
      $fatal(1);
    end
  end

endmodule
