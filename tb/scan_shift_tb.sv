`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 128;
  localparam int WALK = 64;
  localparam int MAX_SHIFTS = 8192;
  localparam real PERIOD_NS = 40.0;

  // ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [31:0] sym_data = '0;
  logic [4:0]  sym_user = '0;
  logic        sym_valid = 1'b0;
  logic        sym_ready;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        out_valid;
  logic        epoch_strobe = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_first = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_first;
  logic        ring_out_valid;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;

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

  // clk_ring stays low because test mode puts the ring domain on clk_core
  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

  // traced chains
  int length [CHAINS];
  int invert [CHAINS];
  int longest = 0;

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", i);
      if ($value$plusargs(name, value)) begin
        length[i] = value;
      end else begin
        $display("SCAN SHIFT FAIL: no +length%0d from the chain trace", i);
        $fatal(1);
      end
      name = $sformatf("invert%0d=%%d", i);
      if ($value$plusargs(name, value)) begin
        invert[i] = value;
      end else begin
        $display("SCAN SHIFT FAIL: no +invert%0d from the chain trace", i);
        $fatal(1);
      end
      if (length[i] < 1) begin
        $display("SCAN SHIFT FAIL: chain %0d has length %0d", i, length[i]);
        $fatal(1);
      end
      longest = (length[i] > longest) ? length[i] : longest;
    end
  end

  bit expected [CHAINS][MAX_SHIFTS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int shifts;

  initial begin
    #1;
    shifts = longest + MARGIN;
    if (shifts > MAX_SHIFTS) begin
      $display("SCAN SHIFT FAIL: %0d shifts needed, the bench holds %0d", shifts, MAX_SHIFTS);
      $fatal(1);
    end

    // shift pattern
    // a walking one and a walking zero, offset by chain so that crossed chains differ, then xorshift bits
    for (int i = 0; i < CHAINS; i++) begin
      logic [31:0] state;
      state = 32'h9e37_79b9 ^ (32'(i + 1) * 32'h0101_0101);
      for (int k = 0; k < shifts; k++) begin
        if (k < WALK / 2) begin
          expected[i][k] = (k % CHAINS) == i;
        end else if (k < WALK) begin
          expected[i][k] = (k % CHAINS) != (CHAINS - 1 - i);
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          expected[i][k] = state[31];
        end
      end
      checked[i] = 0;
      wrong[i] = 0;
      first_wrong[i] = -1;
    end

    // reset passes straight to the flops in test mode
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (2) @(negedge clk_core);

    // shift
    // at the negedge after p rising edges, chain i shows the bit that entered p - length[i] edges earlier
    for (int p = 0; p <= shifts; p++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (p >= length[i]) begin
          checked[i]++;
          if (scan_out[i] !== (expected[i][p - length[i]] ^ invert[i][0])) begin
            wrong[i]++;
            if (first_wrong[i] < 0) begin
              first_wrong[i] = p - length[i];
              $display("chain %0d: bit %0d came out as %b at %0.1f ns, expected %b", i, p - length[i], scan_out[i],
                       $realtime, expected[i][p - length[i]] ^ invert[i][0]);
            end
          end
        end
        if (p < shifts) begin
          scan_in[i] = expected[i][p];
        end
      end
      @(negedge clk_core);
    end

    // report
    begin
      int failed;
      failed = 0;
      for (int i = 0; i < CHAINS; i++) begin
        $display("chain %0d: length %0d, %0d bits checked, %0d wrong: %s", i, length[i], checked[i], wrong[i],
                 (wrong[i] == 0 && checked[i] > MARGIN) ? "PASS" : "FAIL");
        if (wrong[i] != 0 || checked[i] <= MARGIN) begin
          failed++;
        end
      end
      if (failed == 0) begin
        $display("SCAN SHIFT PASS: %0d chains, %0d shifts at %0.1f ns", CHAINS, shifts, PERIOD_NS);
        $finish;
      end else begin
        $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
        $fatal(1);
      end
    end
  end

endmodule
