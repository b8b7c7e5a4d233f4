module mem_2p #(
  parameter int WORDS = 256,
  parameter int BITS = 32
) (
  input  logic                     clk,
  input  logic                     test_mode,
  input  logic                     wr_en,
  input  logic [$clog2(WORDS)-1:0] wr_addr,
  input  logic [BITS-1:0]          wr_data,
  input  logic                     rd_en,
  input  logic [$clog2(WORDS)-1:0] rd_addr,
  output logic [BITS-1:0]          rd_data
);

  logic            write_enable;
  logic            read_enable;
  logic [BITS-1:0] macro_dout;
  logic            read_pending_q;
  logic [BITS-1:0] rd_data_q;

  assign write_enable = wr_en & ~test_mode;
  assign read_enable = rd_en & ~test_mode;

  // macro by shape
  if (WORDS == 512 && BITS == 32) begin : g_macro
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (write_enable),
      .A_WEN       (write_enable),
      .A_REN       (1'b0),
      .A_ADDR      (wr_addr),
      .A_DIN       (wr_data),
      .A_DLY       (1'b1),
      .A_DOUT      (),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0),
      .B_CLK       (clk),
      .B_MEN       (read_enable),
      .B_WEN       (1'b0),
      .B_REN       (read_enable),
      .B_ADDR      (rd_addr),
      .B_DIN       ('0),
      .B_DLY       (1'b1),
      .B_DOUT      (macro_dout),
      .B_BM        ('0),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR ('0),
      .B_BIST_DIN  ('0),
      .B_BIST_BM   ('0)
    );
  end else if (WORDS == 256 && BITS == 32) begin : g_macro
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (write_enable),
      .A_WEN       (write_enable),
      .A_REN       (1'b0),
      .A_ADDR      (wr_addr),
      .A_DIN       (wr_data),
      .A_DLY       (1'b1),
      .A_DOUT      (),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0),
      .B_CLK       (clk),
      .B_MEN       (read_enable),
      .B_WEN       (1'b0),
      .B_REN       (read_enable),
      .B_ADDR      (rd_addr),
      .B_DIN       ('0),
      .B_DLY       (1'b1),
      .B_DOUT      (macro_dout),
      .B_BM        ('0),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR ('0),
      .B_BIST_DIN  ('0),
      .B_BIST_BM   ('0)
    );
  end else begin : g_macro
    $fatal(1, "mem_2p: no IHP two-port macro has this WORDS and BITS");
  end

  // read data capture
  // the register loads only at the edge after a read to match the sky130 build, whose macros drive unknown data after idle edges
  // read_pending_q and rd_data_q have no reset because none reaches the wrapper, and rd_data is unknown until the first read
  always_ff @(posedge clk) begin
    read_pending_q <= read_enable;
    if (read_pending_q) begin
      rd_data_q <= macro_dout;
    end
  end

  assign rd_data = rd_data_q;

  // the macros have no collision handling
  same_address: assert property (
    @(posedge clk) disable iff (test_mode)
    !(wr_en && rd_en && (wr_addr == rd_addr))
  ) else $error("mem_2p: write and read of address %0d at one edge", wr_addr);

endmodule
