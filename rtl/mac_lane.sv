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
  logic [DIGITS-1:0]  one_i;
  logic [DIGITS-1:0]  two_i;
  logic [DIGITS-1:0]  negative_i;
  logic [DIGITS-1:0]  one_q_n;
  logic [DIGITS-1:0]  two_q_n;
  logic [DIGITS-1:0]  negative_q_n;
  logic [11:0]        negative_bits_i;
  logic [11:0]        negative_bits_q;
  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;
  logic signed [27:0] product_i;
  logic signed [27:0] product_q;
  logic               group_first;
  logic signed [30:0] next_acc_i;
  logic signed [30:0] next_acc_q;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // radix-4 booth digits of the tap
  // the tap is recoded before its register, so that each digit selects a whole partial product and the
  // multipliers sum six rows instead of twelve
  assign tap_ext = {tap, 1'b0};

  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      digit_one[k] = tap_ext[2*k+1] ^ tap_ext[2*k];
      digit_two[k] = (tap_ext[2*k+2] & ~tap_ext[2*k+1] & ~tap_ext[2*k]) | (~tap_ext[2*k+2] & tap_ext[2*k+1] & tap_ext[2*k]);
      digit_negative[k] = tap_ext[2*k+2] & ~(tap_ext[2*k+1] & tap_ext[2*k]);
    end
  end

  // partial products
  // a negative row is the inverted selection, and the missing ones enter together as one more operand
  function automatic logic signed [27:0] booth_sum(logic signed [15:0] x, logic [DIGITS-1:0] row_one,
                                                    logic [DIGITS-1:0] row_two, logic [DIGITS-1:0] row_negative,
                                                    logic [11:0] negative_bits);
    logic signed [16:0] selected;
    logic signed [27:0] sum;
    sum = 28'(negative_bits);
    for (int k = 0; k < DIGITS; k++) begin
      selected = '0;
      if (row_one[k]) begin
        selected = 17'(x);
      end
      if (row_two[k]) begin
        selected = {x, 1'b0};
      end
      selected = selected ^ {17{row_negative[k]}};
      sum = sum + (28'(selected) <<< (2 * k));
    end
    return sum;
  endfunction

  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      negative_bits_i[2*k] = negative_i[k];
      negative_bits_i[2*k+1] = 1'b0;
      negative_bits_q[2*k] = ~negative_q_n[k];
      negative_bits_q[2*k+1] = 1'b0;
    end
  end

  assign sum_i = booth_sum(x_i, one_i, two_i, negative_i, negative_bits_i);
  assign sum_q = booth_sum(x_q, ~one_q_n, ~two_q_n, ~negative_q_n, negative_bits_q);

  // a group of six taps starts from its first product
  // the choice follows the adder, so the group flag's fanout stays off the carry chain
  assign next_acc_i = group_first ? 31'(product_i) : acc_i + 31'(product_i);
  assign next_acc_q = group_first ? 31'(product_q) : acc_q + 31'(product_q);

  // operands, digits, products, accumulators
  // each multiplier has its own digit registers to halve their fanout, and the q copies are held
  // inverted because synthesis merges equal registers
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_i <= '0;
      x_q <= '0;
      one_i <= '0;
      two_i <= '0;
      negative_i <= '0;
      one_q_n <= '1;
      two_q_n <= '1;
      negative_q_n <= '1;
      group_first <= 1'b0;
      product_i <= '0;
      product_q <= '0;
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      x_i <= sample[31:16];
      x_q <= sample[15:0];
      one_i <= digit_one;
      two_i <= digit_two;
      negative_i <= digit_negative;
      one_q_n <= ~digit_one;
      two_q_n <= ~digit_two;
      negative_q_n <= ~digit_negative;
      group_first <= first;
      product_i <= sum_i;
      product_q <= sum_q;
      acc_i <= next_acc_i;
      acc_q <= next_acc_q;
    end
  end

endmodule
