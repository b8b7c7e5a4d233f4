module mac_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic [31:0]        sample,
  input  logic [11:0]        tap,
  input  logic               first,
  output logic signed [30:0] acc_i,
  output logic signed [30:0] acc_q
);

  localparam int DIGITS = 6;

  logic               lane_clk;
  logic [12:0]        tap_ext;
  logic [DIGITS-1:0]  digit_one;
  logic [DIGITS-1:0]  digit_two;
  logic [DIGITS-1:0]  digit_negative;
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic [DIGITS-1:0]  one;
  logic [DIGITS-1:0]  two;
  logic [DIGITS-1:0]  negative;
  logic [1:0][30:0]   partial_i;
  logic [1:0][30:0]   partial_q;
  logic [30:0]        product_sum_i;
  logic [30:0]        product_carry_i;
  logic [30:0]        product_sum_q;
  logic [30:0]        product_carry_q;
  logic               group_first;
  logic [30:0]        next_acc_i;
  logic [30:0]        next_acc_q;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // radix-4 booth digits of the tap
  // the tap is recoded before its register, so that each digit selects a whole row and the product
  // has six rows instead of twelve
  assign tap_ext = {tap, 1'b0};

  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      digit_one[k] = tap_ext[2*k+1] ^ tap_ext[2*k];
      digit_two[k] = (tap_ext[2*k+2] & ~tap_ext[2*k+1] & ~tap_ext[2*k]) | (~tap_ext[2*k+2] & tap_ext[2*k+1] & tap_ext[2*k]);
      digit_negative[k] = tap_ext[2*k+2] & ~(tap_ext[2*k+1] & tap_ext[2*k]);
    end
  end

  // carry-save product
  // the rows are reduced to a sum and a carry word, and the accumulator adds both, so the product
  // stage has no carry chain; the words are 31 bits wide, so that they add up modulo the
  // accumulator width
  function automatic logic [1:0][30:0] compress(logic [30:0] a, logic [30:0] b, logic [30:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // a negative row is the inverted selection, and the missing ones enter together as one more row
  function automatic logic [1:0][30:0] booth_product(logic signed [15:0] x, logic [DIGITS-1:0] row_one,
                                                      logic [DIGITS-1:0] row_two, logic [DIGITS-1:0] row_negative);
    logic signed [16:0] selected;
    logic [30:0]        rows [DIGITS+1];
    logic [1:0][30:0]   first_half;
    logic [1:0][30:0]   second_half;
    logic [1:0][30:0]   third;
    logic [1:0][30:0]   fourth;
    rows[DIGITS] = '0;
    for (int k = 0; k < DIGITS; k++) begin
      selected = '0;
      if (row_one[k]) begin
        selected = 17'(x);
      end
      if (row_two[k]) begin
        selected = {x, 1'b0};
      end
      selected = selected ^ {17{row_negative[k]}};
      rows[k] = 31'(selected) << (2 * k);
      rows[DIGITS][2*k] = row_negative[k];
    end
    first_half = compress(rows[0], rows[1], rows[2]);
    second_half = compress(rows[3], rows[4], rows[5]);
    third = compress(first_half[0], first_half[1], second_half[0]);
    fourth = compress(third[0], third[1], second_half[1]);
    return compress(fourth[0], fourth[1], rows[DIGITS]);
  endfunction

  assign partial_i = booth_product(x_i, one, two, negative);
  assign partial_q = booth_product(x_q, one, two, negative);

  // a group of six taps starts from its first product
  // the choice follows the adders, so the group flag's fanout stays off the carry chain
  assign next_acc_i = group_first ? product_sum_i + product_carry_i : acc_i + product_sum_i + product_carry_i;
  assign next_acc_q = group_first ? product_sum_q + product_carry_q : acc_q + product_sum_q + product_carry_q;

  // operands, digits, products, accumulators
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_i <= '0;
      x_q <= '0;
      one <= '0;
      two <= '0;
      negative <= '0;
      group_first <= 1'b0;
      product_sum_i <= '0;
      product_carry_i <= '0;
      product_sum_q <= '0;
      product_carry_q <= '0;
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      x_i <= sample[31:16];
      x_q <= sample[15:0];
      one <= digit_one;
      two <= digit_two;
      negative <= digit_negative;
      group_first <= first;
      product_sum_i <= partial_i[0];
      product_carry_i <= partial_i[1];
      product_sum_q <= partial_q[0];
      product_carry_q <= partial_q[1];
      acc_i <= next_acc_i;
      acc_q <= next_acc_q;
    end
  end

endmodule
