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

  // start registers, decoded in the cycle before the start cycle
  // the datapath loads from these alone, so the late flush reaches only the clock gate and the control
  // flops below. the cycle counter steps by one whenever previous_q is set, which makes this exact.
  // twiddle_start_q serves the twiddle registers; it lacks the flush term so that synthesis keeps it apart
  // from start_q, and it differs from start_q only in cycles where the datapath clock is off.
  logic start_q;
  logic twiddle_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      twiddle_start_q <= 1'b0;
    end else begin
      start_q <= previous_q & (cycle == START_CYCLE - 7'd1) & ~flush;
      twiddle_start_q <= previous_q & (cycle == START_CYCLE - 7'd1);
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

  // table entry for a sample position in stage 0 or 1
  // the product of the second half of a group is not used, so stage 1 takes the odd entries there. this
  // keeps its digit functions as distinct as those of stage 0; synthesis merges equal digit registers, and
  // a merged one drives several multiplier rows.
  function automatic logic [3:0] twiddle_entry(input int stage, input logic [3:0] position);
    if (stage == 0) begin
      twiddle_entry = position;
    end else begin
      twiddle_entry = {position[2:0], position[3]};
    end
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

  // one Booth row, the magnitude inverted for a negative digit
  function automatic logic signed [18:0] booth_row(input logic signed [17:0] multiplicand, input logic [2:0] digit);
    logic signed [18:0] magnitude;
    if (digit[0]) begin
      magnitude = 19'(multiplicand) <<< 1;
    end else if (digit[1]) begin
      magnitude = 19'(multiplicand);
    end else begin
      magnitude = '0;
    end
    booth_row = magnitude ^ {19{digit[2]}};
  endfunction

  // columns below bit 13 of a product with four Booth digits
  // the plus one of a negative row sits in the two free low bits of the next row, the last one on its own
  function automatic logic [15:0] booth_bottom(input logic signed [17:0] multiplicand, input logic [11:0] digits);
    logic [12:0] term;
    booth_bottom = 16'(digits[11]) << 6;
    for (int j = 0; j < 4; j++) begin
      term = 13'(26'(booth_row(multiplicand, digits[3*j+:3])) << (2 * j));
      if (j > 0) begin
        term[2*j-2] = digits[3*j-1];
      end
      booth_bottom = booth_bottom + 16'(term);
    end
  endfunction

  // columns from bit 13 up of the same product, in units of 2^13
  function automatic logic signed [13:0] booth_top(input logic signed [17:0] multiplicand, input logic [11:0] digits);
    logic signed [25:0] term;
    booth_top = '0;
    for (int j = 0; j < 4; j++) begin
      term = 26'(booth_row(multiplicand, digits[3*j+:3])) <<< (2 * j);
      booth_top = booth_top + 14'(term >>> 13);
    end
  endfunction

  // three addends to two
  function automatic logic [61:0] carry_save(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    carry_save[30:0] = a ^ b ^ c;
    carry_save[61:31] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // four addends to two, carry-save
  function automatic logic [61:0] reduce_four(input logic [3:0][30:0] addend);
    logic [61:0] first;
    first = carry_save(addend[0], addend[1], addend[2]);
    reduce_four = carry_save(first[30:0], first[61:31], addend[3]);
  endfunction

  // bits 30 to 15 of a carry-save pair plus four addends
  // written as a carry-save tree, because synthesis turns a long sum into a chain of adders
  function automatic logic [15:0] upper_sum(input logic [61:0] pair, input logic [3:0][30:0] addend);
    logic [61:0] first;
    logic [61:0] second;
    logic [61:0] third;
    logic [61:0] fourth;
    // the low bits of the total only carry into bit 15
    /* verilator lint_off UNUSEDSIGNAL */
    logic [30:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    first = carry_save(pair[30:0], pair[61:31], addend[0]);
    second = carry_save(addend[1], addend[2], addend[3]);
    third = carry_save(first[30:0], first[61:31], second[30:0]);
    fourth = carry_save(third[30:0], third[61:31], second[61:31]);
    total = fourth[30:0] + fourth[61:31];
    upper_sum = total[30:15];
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
      // part k1 + k2; the real multiplier takes -(C + S), so both parts are plain sums. each product is
      // registered as two Booth halves, each half as its columns below bit 13 and its columns from bit 13
      // up, so that no carry crosses bit 13 in the product cycle. the parts are summed to bit 30 only, which
      // is exact because the result fits 16 bits.
      logic [3:0]         twiddle_index;
      logic signed [15:0] twiddle_c;
      logic signed [15:0] twiddle_s;
      logic [23:0]        common_digits_q;
      logic [23:0]        imag_digits_q;
      logic [23:0]        real_digits_q;
      logic signed [17:0] pair_sum_q;
      logic signed [17:0] delayed_re_wide;
      logic signed [17:0] delayed_im_wide;
      logic [15:0]        common_low_bottom_q;
      logic signed [13:0] common_low_top_q;
      logic [15:0]        common_high_bottom_q;
      logic [9:0]         common_high_top_q;
      logic [15:0]        imag_low_bottom_q;
      logic signed [13:0] imag_low_top_q;
      logic [15:0]        imag_high_bottom_q;
      logic [9:0]         imag_high_top_q;
      logic [15:0]        real_low_bottom_q;
      logic signed [13:0] real_low_top_q;
      logic [15:0]        real_high_bottom_q;
      logic [9:0]         real_high_top_q;
      logic               pass_q;
      logic [30:0]        common_parts [4];
      logic [30:0]        imag_parts [4];
      logic [30:0]        real_parts [4];
      logic [61:0]        common_pair;
      logic [15:0]        real_sum;
      logic [15:0]        imag_sum;

      assign delayed_re_wide = 18'(delayed_re);
      assign delayed_im_wide = 18'(delayed_im);

      // twiddle digits of the next position
      // the table and the recoding sit in front of these registers, so the multipliers start from flops
      localparam logic [3:0] FIRST_INDEX = twiddle_entry(t, 4'(FIRST_POSITION));

      assign twiddle_index = twiddle_entry(t, 4'(position_q + 1'b1));
      assign twiddle_c = twiddle_cos(twiddle_index);
      assign twiddle_s = twiddle_sin(twiddle_index);

      always_ff @(posedge transform_clk or negedge rst_n) begin
        if (!rst_n) begin
          common_digits_q <= booth_digits(twiddle_cos(4'd0));
          imag_digits_q <= booth_digits(twiddle_sin(4'd0) - twiddle_cos(4'd0));
          real_digits_q <= booth_digits(-twiddle_cos(4'd0) - twiddle_sin(4'd0));
        end else if (twiddle_start_q) begin
          common_digits_q <= booth_digits(twiddle_cos(FIRST_INDEX));
          imag_digits_q <= booth_digits(twiddle_sin(FIRST_INDEX) - twiddle_cos(FIRST_INDEX));
          real_digits_q <= booth_digits(-twiddle_cos(FIRST_INDEX) - twiddle_sin(FIRST_INDEX));
        end else begin
          common_digits_q <= booth_digits(twiddle_c);
          imag_digits_q <= booth_digits(twiddle_s - twiddle_c);
          real_digits_q <= booth_digits(-twiddle_c - twiddle_s);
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

      // partial products, and the half sums through the low bottom registers
      always_ff @(posedge transform_clk or negedge rst_n) begin
        if (!rst_n) begin
          common_low_bottom_q <= '0;
          common_low_top_q <= '0;
          common_high_bottom_q <= '0;
          common_high_top_q <= '0;
          imag_low_bottom_q <= '0;
          imag_low_top_q <= '0;
          imag_high_bottom_q <= '0;
          imag_high_top_q <= '0;
          real_low_bottom_q <= '0;
          real_low_top_q <= '0;
          real_high_bottom_q <= '0;
          real_high_top_q <= '0;
          pass_q <= 1'b0;
        end else begin
          common_low_bottom_q <= booth_bottom(pair_sum_q, common_digits_q[11:0]);
          common_low_top_q <= booth_top(pair_sum_q, common_digits_q[11:0]);
          common_high_bottom_q <= booth_bottom(pair_sum_q, common_digits_q[23:12]);
          common_high_top_q <= 10'(booth_top(pair_sum_q, common_digits_q[23:12]));
          imag_low_top_q <= booth_top(delayed_re_wide, imag_digits_q[11:0]);
          imag_high_bottom_q <= booth_bottom(delayed_re_wide, imag_digits_q[23:12]);
          imag_high_top_q <= 10'(booth_top(delayed_re_wide, imag_digits_q[23:12]));
          real_low_top_q <= booth_top(delayed_im_wide, real_digits_q[11:0]);
          real_high_bottom_q <= booth_bottom(delayed_im_wide, real_digits_q[23:12]);
          real_high_top_q <= 10'(booth_top(delayed_im_wide, real_digits_q[23:12]));
          pass_q <= second_half;
          if (second_half) begin
            imag_low_bottom_q <= half_sum_im;
            real_low_bottom_q <= half_sum_re;
          end else begin
            imag_low_bottom_q <= booth_bottom(delayed_re_wide, imag_digits_q[11:0]);
            real_low_bottom_q <= booth_bottom(delayed_im_wide, real_digits_q[11:0]);
          end
        end
      end

      // product parts aligned to bit 0, the high half weighted 2^8
      assign common_parts[0] = 31'(common_low_bottom_q);
      assign common_parts[1] = 31'(common_low_top_q) << 13;
      assign common_parts[2] = {7'd0, common_high_bottom_q, 8'd0};
      assign common_parts[3] = {common_high_top_q, 21'd0};
      assign imag_parts[0] = 31'(imag_low_bottom_q);
      assign imag_parts[1] = 31'(imag_low_top_q) << 13;
      assign imag_parts[2] = {7'd0, imag_high_bottom_q, 8'd0};
      assign imag_parts[3] = {imag_high_top_q, 21'd0};
      assign real_parts[0] = 31'(real_low_bottom_q);
      assign real_parts[1] = 31'(real_low_top_q) << 13;
      assign real_parts[2] = {7'd0, real_high_bottom_q, 8'd0};
      assign real_parts[3] = {real_high_top_q, 21'd0};

      // sums, bits 30 to 15, sharing the reduced common parts
      assign common_pair = reduce_four({common_parts[3], common_parts[2], common_parts[1], common_parts[0]});
      assign real_sum = upper_sum(common_pair, {real_parts[3], real_parts[2], real_parts[1], real_parts[0]});
      assign imag_sum = upper_sum(common_pair, {imag_parts[3], imag_parts[2], imag_parts[1], imag_parts[0]});

      always_ff @(posedge transform_clk or negedge rst_n) begin
        if (!rst_n) begin
          result_re_q <= '0;
          result_im_q <= '0;
        end else if (pass_q) begin
          result_re_q <= real_low_bottom_q;
          result_im_q <= imag_low_bottom_q;
        end else begin
          result_re_q <= real_sum;
          result_im_q <= imag_sum;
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
