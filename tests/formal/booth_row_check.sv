module booth_row_check #(
  parameter int SELECT_BIT = 21
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        frame_start,
  input  logic [6:0]  cycle,
  input  logic [4:0]  frame,
  input  logic [31:0] ifft_rd_data
);

  ifft32 u_ifft32 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .flush           (flush),
    .frame_start     (frame_start),
    .cycle           (cycle),
    .frame           (frame),
    .ifft_rd_en      (),
    .ifft_rd_bin     (),
    .ifft_rd_half    (),
    .ifft_rd_data    (ifft_rd_data),
    .hist_wr_en      (),
    .hist_wr_frame   (),
    .hist_wr_index   (),
    .hist_wr_data    (),
    .hist_frame_done ()
  );

  // the mutated multiplexer selects delayed_im_wide doubled on this digit bit, and the mutant forces bit 8 of
  // the multiplicand high there, so the two designs part only in a state where the select is high and the bit
  // is low; while no such state is reachable, the mutant steps through the original's states and outputs. the
  // select is checked as never high at all, which is the inductive form, because the digit register loads
  // from the twiddle table alone and no stage-1 entry has a doubled top digit.
  logic select;
  logic operand;

  assign select = u_ifft32.g_stage[1].g_general.real_digits_q[SELECT_BIT];
  assign operand = u_ifft32.g_stage[1].g_general.delayed_im_wide[8];

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      assert (!select);
      assert (!(select && !operand));
    end
  end

endmodule
