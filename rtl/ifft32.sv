module ifft32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        frame_start,
  input  logic [6:0]  cycle,
  input  logic [4:0]  frame,
  output logic        ifft_rd_en,
  output logic [4:0]  ifft_rd_bin,
  output logic        ifft_rd_half,
  input  logic [31:0] ifft_rd_data,
  output logic        hist_wr_en,
  output logic [4:0]  hist_wr_frame,
  output logic [4:0]  hist_wr_index,
  output logic [31:0] hist_wr_data,
  output logic        hist_frame_done
);

  // schedule in steps from the first bin read
  // the first read reaches the macro in cycle 114 of the bin frame, one cycle after its last bin write
  localparam logic [6:0] START_CYCLE = 7'd16;
  localparam logic [6:0] READ_LAST = 7'd31;
  localparam logic [6:0] WRITE_FIRST = 7'd41;
  localparam logic [6:0] WRITE_LAST = 7'd72;

  // step at which each stage input holds sample 0
  function automatic logic [6:0] stage_start(input int stage);
    case (stage)
      0: stage_start = 7'd2;
      1: stage_start = 7'd20;
      2: stage_start = 7'd30;
      3: stage_start = 7'd36;
      default: stage_start = 7'd39;
    endcase
  endfunction

  // 16384 cos(pi/4)
  localparam logic signed [30:0] DIAGONAL = 31'sd11585;

  // start after the frame that filled the half
  logic seen_q;
  logic previous_q;
  logic start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_q <= 1'b0;
      previous_q <= 1'b0;
    end else if (flush) begin
      seen_q <= 1'b0;
      previous_q <= 1'b0;
    end else if (frame_start) begin
      seen_q <= 1'b1;
      previous_q <= seen_q;
    end
  end

  // start register, decoded in the cycle before the start cycle
  // the datapath loads from start_q alone, so the late flush reaches only the clock gate and the control
  // flops below; the cycle counter steps by one whenever previous_q is set, which makes this exact
  logic start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= previous_q & (cycle == START_CYCLE - 7'd1) & ~flush;
    end
  end

  assign start = start_q & ~flush;

  // transform control
  logic       busy_q;
  logic [6:0] step_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      ifft_rd_en <= 1'b0;
      hist_wr_en <= 1'b0;
      hist_frame_done <= 1'b0;
    end else if (flush) begin
      busy_q <= 1'b0;
      ifft_rd_en <= 1'b0;
      hist_wr_en <= 1'b0;
      hist_frame_done <= 1'b0;
    end else begin
      if (start_q) begin
        busy_q <= 1'b1;
        ifft_rd_en <= 1'b1;
      end else if (busy_q && step_q == WRITE_LAST) begin
        busy_q <= 1'b0;
      end
      if (busy_q && step_q == READ_LAST) begin
        ifft_rd_en <= 1'b0;
      end
      if (busy_q && step_q == WRITE_FIRST - 7'd1) begin
        hist_wr_en <= 1'b1;
      end else if (busy_q && step_q == WRITE_LAST) begin
        hist_wr_en <= 1'b0;
      end
      hist_frame_done <= busy_q && step_q == WRITE_LAST - 7'd1;
    end
  end

  // datapath clock, off between transforms
  logic transform_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (start | busy_q),
    .test_enable (scan_en),
    .gated_clk   (transform_clk)
  );

  logic [4:0] write_position;

  assign write_position = 5'(step_q - (WRITE_FIRST - 7'd1));

  always_ff @(posedge transform_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
      hist_wr_frame <= '0;
      hist_wr_index <= '0;
    end else begin
      if (start_q) begin
        step_q <= '0;
        hist_wr_frame <= frame - 5'd1;
      end else begin
        step_q <= step_q + 7'd1;
      end
      hist_wr_index <= {write_position[0], write_position[1], write_position[2], write_position[3], write_position[4]};
    end
  end

  assign ifft_rd_bin = step_q[4:0];
  assign ifft_rd_half = hist_wr_frame[0];

  // twiddle table, 16384 exp(j 2 pi i / 32)
  function automatic logic signed [15:0] twiddle_cos(input logic [3:0] index);
    case (index)
      4'd0: twiddle_cos = 16'sd16384;
      4'd1: twiddle_cos = 16'sd16069;
      4'd2: twiddle_cos = 16'sd15137;
      4'd3: twiddle_cos = 16'sd13623;
      4'd4: twiddle_cos = 16'sd11585;
      4'd5: twiddle_cos = 16'sd9102;
      4'd6: twiddle_cos = 16'sd6270;
      4'd7: twiddle_cos = 16'sd3196;
      4'd8: twiddle_cos = 16'sd0;
      4'd9: twiddle_cos = -16'sd3196;
      4'd10: twiddle_cos = -16'sd6270;
      4'd11: twiddle_cos = -16'sd9102;
      4'd12: twiddle_cos = -16'sd11585;
      4'd13: twiddle_cos = -16'sd13623;
      4'd14: twiddle_cos = -16'sd15137;
      default: twiddle_cos = -16'sd16069;
    endcase
  endfunction

  function automatic logic signed [15:0] twiddle_sin(input logic [3:0] index);
    case (index)
      4'd0: twiddle_sin = 16'sd0;
      4'd1: twiddle_sin = 16'sd3196;
      4'd2: twiddle_sin = 16'sd6270;
      4'd3: twiddle_sin = 16'sd9102;
      4'd4: twiddle_sin = 16'sd11585;
      4'd5: twiddle_sin = 16'sd13623;
      4'd6: twiddle_sin = 16'sd15137;
      4'd7: twiddle_sin = 16'sd16069;
      4'd8: twiddle_sin = 16'sd16384;
      4'd9: twiddle_sin = 16'sd16069;
      4'd10: twiddle_sin = 16'sd15137;
      4'd11: twiddle_sin = 16'sd13623;
      4'd12: twiddle_sin = 16'sd11585;
      4'd13: twiddle_sin = 16'sd9102;
      4'd14: twiddle_sin = 16'sd6270;
      default: twiddle_sin = 16'sd3196;
    endcase
  endfunction

  // radix-4 Booth digits of a coefficient, {negative, one, two} for each of the eight digits
  function automatic logic [23:0] booth_digits(input logic signed [15:0] coefficient);
    logic [16:0] bits;
    bits = {coefficient, 1'b0};
    for (int j = 0; j < 8; j++) begin
      booth_digits[3*j+2] = bits[2*j+2];
      booth_digits[3*j+1] = bits[2*j+1] ^ bits[2*j];
      booth_digits[3*j] = (bits[2*j+2] ^ bits[2*j+1]) & ~(bits[2*j+1] ^ bits[2*j]);
    end
  endfunction

  // product with four Booth digits
  // a negative row is the inverted magnitude plus one, added as a separate bit
  function automatic logic signed [25:0] booth_product(input logic signed [17:0] multiplicand, input logic [11:0] digits);
    logic signed [18:0] magnitude;
    logic signed [18:0] row;
    booth_product = '0;
    for (int j = 0; j < 4; j++) begin
      if (digits[3*j]) begin
        magnitude = 19'(multiplicand) <<< 1;
      end else if (digits[3*j+1]) begin
        magnitude = 19'(multiplicand);
      end else begin
        magnitude = '0;
      end
      row = magnitude ^ {19{digits[3*j+2]}};
      booth_product = booth_product + (26'(row) <<< (2 * j)) + (26'(digits[3*j+2]) << (2 * j));
    end
  endfunction

  // stages
  logic signed [15:0] stage_re [6];
  logic signed [15:0] stage_im [6];

  assign stage_re[0] = ifft_rd_data[31:16];
  assign stage_im[0] = ifft_rd_data[15:0];
  assign hist_wr_data = {stage_re[5], stage_im[5]};

  for (genvar t = 0; t < 5; t++) begin : g_stage
    localparam int SPAN = 16 >> t;
    localparam int SPAN_LOG = 4 - t;
    localparam int POSITION_BITS = SPAN_LOG + 1;
    localparam logic [POSITION_BITS-1:0] FIRST_POSITION = POSITION_BITS'(7'd0 - stage_start(t));

    logic [POSITION_BITS-1:0] position_q;
    logic [POSITION_BITS-1:0] position_next;
    logic                     second_half;
    logic signed [16:0]       line_re [SPAN];
    logic signed [16:0]       line_im [SPAN];
    logic signed [16:0]       delayed_re;
    logic signed [16:0]       delayed_im;
    logic signed [16:0]       input_re;
    logic signed [16:0]       input_im;
    logic signed [16:0]       sum_re;
    logic signed [16:0]       sum_im;
    logic signed [15:0]       half_sum_re;
    logic signed [15:0]       half_sum_im;
    logic signed [15:0]       result_re_q;
    logic signed [15:0]       result_im_q;

    assign stage_re[t+1] = result_re_q;
    assign stage_im[t+1] = result_im_q;

    // sample position at this stage input
    assign position_next = start_q ? FIRST_POSITION : position_q + 1'b1;

    always_ff @(posedge transform_clk or negedge rst_n) begin
      if (!rst_n) begin
        position_q <= '0;
      end else begin
        position_q <= position_next;
      end
    end

    assign second_half = position_q[SPAN_LOG];

    // butterfly
    // the line holds inputs of the first half of a group, then a - c of the second half
    assign delayed_re = line_re[SPAN-1];
    assign delayed_im = line_im[SPAN-1];
    assign input_re = 17'(stage_re[t]);
    assign input_im = 17'(stage_im[t]);
    assign sum_re = delayed_re + input_re;
    assign sum_im = delayed_im + input_im;
    assign half_sum_re = 16'(sum_re >>> 1);
    assign half_sum_im = 16'(sum_im >>> 1);

    always_ff @(posedge transform_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < SPAN; k++) begin
          line_re[k] <= '0;
          line_im[k] <= '0;
        end
      end else begin
        line_re[0] <= second_half ? delayed_re - input_re : input_re;
        line_im[0] <= second_half ? delayed_im - input_im : input_im;
        for (int k = 1; k < SPAN; k++) begin
          line_re[k] <= line_re[k-1];
          line_im[k] <= line_im[k-1];
        end
      end
    end

    if (t < 2) begin : g_general
      // twiddle product over two cycles with three multipliers
      // k1 = C (dr + di), k2 = dr (S - C) and k3 = di (C + S) give the real part k1 - k3 and the imaginary
      // part k1 + k2. each product is registered as two Booth halves and the halves are summed to bit 30
      // only, which is exact because the result fits 16 bits.
      logic [3:0]         twiddle_index;
      logic signed [15:0] twiddle_c;
      logic signed [15:0] twiddle_s;
      logic [23:0]        common_digits_q;
      logic [23:0]        imag_digits_q;
      logic [23:0]        real_digits_q;
      logic signed [17:0] pair_sum_q;
      logic signed [17:0] delayed_re_wide;
      logic signed [17:0] delayed_im_wide;
      logic signed [25:0] common_low_q;
      logic signed [22:0] common_high_q;
      logic signed [25:0] imag_low_q;
      logic signed [22:0] imag_high_q;
      logic signed [25:0] real_low_q;
      logic signed [22:0] real_high_q;
      logic               pass_q;
      logic signed [30:0] real_full;
      logic signed [30:0] imag_full;

      assign delayed_re_wide = 18'(delayed_re);
      assign delayed_im_wide = 18'(delayed_im);

      // twiddle digits of the next position
      // the table and the recoding sit in front of these registers, so the multipliers start from flops
      assign twiddle_index = 4'(position_next[SPAN_LOG-1:0]) << t;
      assign twiddle_c = twiddle_cos(twiddle_index);
      assign twiddle_s = twiddle_sin(twiddle_index);

      always_ff @(posedge transform_clk or negedge rst_n) begin
        if (!rst_n) begin
          common_digits_q <= booth_digits(twiddle_cos(4'd0));
          imag_digits_q <= booth_digits(twiddle_sin(4'd0) - twiddle_cos(4'd0));
          real_digits_q <= booth_digits(twiddle_cos(4'd0) + twiddle_sin(4'd0));
        end else begin
          common_digits_q <= booth_digits(twiddle_c);
          imag_digits_q <= booth_digits(twiddle_s - twiddle_c);
          real_digits_q <= booth_digits(twiddle_c + twiddle_s);
        end
      end

      // dr + di of the sample that leaves the line at the next edge
      always_ff @(posedge transform_clk or negedge rst_n) begin
        if (!rst_n) begin
          pair_sum_q <= '0;
        end else begin
          pair_sum_q <= 18'(line_re[SPAN-2]) + 18'(line_im[SPAN-2]);
        end
      end

      // partial products, and the half sums through the low registers
      always_ff @(posedge transform_clk or negedge rst_n) begin
        if (!rst_n) begin
          common_low_q <= '0;
          common_high_q <= '0;
          imag_low_q <= '0;
          imag_high_q <= '0;
          real_low_q <= '0;
          real_high_q <= '0;
          pass_q <= 1'b0;
        end else begin
          common_low_q <= booth_product(pair_sum_q, common_digits_q[11:0]);
          common_high_q <= 23'(booth_product(pair_sum_q, common_digits_q[23:12]));
          imag_high_q <= 23'(booth_product(delayed_re_wide, imag_digits_q[23:12]));
          real_high_q <= 23'(booth_product(delayed_im_wide, real_digits_q[23:12]));
          pass_q <= second_half;
          imag_low_q <= booth_product(delayed_re_wide, imag_digits_q[11:0]);
          real_low_q <= booth_product(delayed_im_wide, real_digits_q[11:0]);
          // a passed half sum uses the low 16 bits only, so its sign bit drives no upper bits
          if (second_half) begin
            imag_low_q[15:0] <= half_sum_im;
            real_low_q[15:0] <= half_sum_re;
          end
        end
      end

      assign real_full = {common_high_q, 8'd0} - {real_high_q, 8'd0} + 31'(common_low_q) - 31'(real_low_q);
      assign imag_full = {common_high_q, 8'd0} + {imag_high_q, 8'd0} + 31'(common_low_q) + 31'(imag_low_q);

      always_ff @(posedge transform_clk or negedge rst_n) begin
        if (!rst_n) begin
          result_re_q <= '0;
          result_im_q <= '0;
        end else if (pass_q) begin
          result_re_q <= 16'(real_low_q);
          result_im_q <= 16'(imag_low_q);
        end else begin
          result_re_q <= 16'(real_full >>> 15);
          result_im_q <= 16'(imag_full >>> 15);
        end
      end
    end else if (t == 2) begin : g_diagonal
      // twiddles 1, (1 + j) / sqrt 2, j and (-1 + j) / sqrt 2
      logic signed [17:0] delayed_re_wide;
      logic signed [17:0] delayed_im_wide;
      logic signed [17:0] operand_re;
      logic signed [17:0] operand_im;
      logic               multiply;
      logic signed [17:0] operand_re_q;
      logic signed [17:0] operand_im_q;
      logic               multiply_q;

      assign delayed_re_wide = 18'(delayed_re);
      assign delayed_im_wide = 18'(delayed_im);

      always_comb begin
        if (second_half) begin
          operand_re = 18'(half_sum_re);
          operand_im = 18'(half_sum_im);
          multiply = 1'b0;
        end else begin
          case (position_q[1:0])
            2'd0: begin
              operand_re = delayed_re_wide >>> 1;
              operand_im = delayed_im_wide >>> 1;
              multiply = 1'b0;
            end
            2'd1: begin
              operand_re = delayed_re_wide - delayed_im_wide;
              operand_im = delayed_re_wide + delayed_im_wide;
              multiply = 1'b1;
            end
            2'd2: begin
              operand_re = -delayed_im_wide >>> 1;
              operand_im = delayed_re_wide >>> 1;
              multiply = 1'b0;
            end
            default: begin
              operand_re = -delayed_re_wide - delayed_im_wide;
              operand_im = delayed_re_wide - delayed_im_wide;
              multiply = 1'b1;
            end
          endcase
        end
      end

      always_ff @(posedge transform_clk or negedge rst_n) begin
        if (!rst_n) begin
          operand_re_q <= '0;
          operand_im_q <= '0;
          multiply_q <= 1'b0;
        end else begin
          operand_re_q <= operand_re;
          operand_im_q <= operand_im;
          multiply_q <= multiply;
        end
      end

      always_ff @(posedge transform_clk or negedge rst_n) begin
        if (!rst_n) begin
          result_re_q <= '0;
          result_im_q <= '0;
        end else if (multiply_q) begin
          result_re_q <= 16'((31'(operand_re_q) * DIAGONAL) >>> 15);
          result_im_q <= 16'((31'(operand_im_q) * DIAGONAL) >>> 15);
        end else begin
          result_re_q <= 16'(operand_re_q);
          result_im_q <= 16'(operand_im_q);
        end
      end
    end else if (t == 3) begin : g_quarter
      // twiddles 1 and j
      always_ff @(posedge transform_clk or negedge rst_n) begin
        if (!rst_n) begin
          result_re_q <= '0;
          result_im_q <= '0;
        end else if (second_half) begin
          result_re_q <= half_sum_re;
          result_im_q <= half_sum_im;
        end else if (position_q[0]) begin
          result_re_q <= 16'((-delayed_im) >>> 1);
          result_im_q <= 16'(delayed_re >>> 1);
        end else begin
          result_re_q <= 16'(delayed_re >>> 1);
          result_im_q <= 16'(delayed_im >>> 1);
        end
      end
    end else begin : g_last
      always_ff @(posedge transform_clk or negedge rst_n) begin
        if (!rst_n) begin
          result_re_q <= '0;
          result_im_q <= '0;
        end else if (second_half) begin
          result_re_q <= half_sum_re;
          result_im_q <= half_sum_im;
        end else begin
          result_re_q <= 16'(delayed_re >>> 1);
          result_im_q <= 16'(delayed_im >>> 1);
        end
      end
    end
  end

endmodule
