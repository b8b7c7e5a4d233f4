module booth_zero_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [31:0] sample,
  input  logic [11:0] tap,
  input  logic        first
);

  mac_lane u_lane (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .enable  (enable),
    .sample  (sample),
    .tap     (tap),
    .first   (first),
    .acc_i   (),
    .acc_q   ()
  );

  // rows of a zero sample sum to zero whatever the digits, also digits that the recoder never makes
  always_comb begin
    if (u_lane.x_i == '0) begin
      assert (31'(u_lane.partial_i[0] + u_lane.partial_i[1]) == '0);
    end
    if (u_lane.x_q == '0) begin
      assert (31'(u_lane.partial_q[0] + u_lane.partial_q[1]) == '0);
    end
  end

endmodule
