module mem_1p #(
  parameter int WORDS = 64,
  parameter int BITS = 64
) (
  input  logic                     clk,
  input  logic                     test_mode,
  input  logic                     en,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wr_data,
  output logic [BITS-1:0]          rd_data
);

  logic            macro_enable;
  logic            write_enable;
  logic            read_enable;
  logic [BITS-1:0] macro_dout;
  logic            read_pending_q;
  logic [BITS-1:0] rd_data_q;

  assign macro_enable = en & ~test_mode;
  assign write_enable = macro_enable & we;
  assign read_enable = macro_enable & ~we;

  // macro by shape
  if (WORDS == 64 && BITS == 64) begin : g_macro
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_enable),
      .A_WEN       (write_enable),
      .A_REN       (read_enable),
      .A_ADDR      (addr),
      .A_DIN       (wr_data),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0)
    );
  end else if (WORDS == 256 && BITS == 48) begin : g_macro
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_enable),
      .A_WEN       (write_enable),
      .A_REN       (read_enable),
      .A_ADDR      (addr),
      .A_DIN       (wr_data),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0)
    );
  end else begin : g_macro
    $fatal(1, "mem_1p: no IHP single-port macro has this WORDS and BITS");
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

endmodule
