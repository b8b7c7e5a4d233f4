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

  // macro by shape, port 0 writes and port 1 reads
  if (WORDS == 512 && BITS == 32) begin : g_macro
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0   (clk),
      .csb0   (~write_enable),
      .web0   (1'b0),
      .wmask0 (4'b1111),
      .addr0  (wr_addr),
      .din0   (wr_data),
      .dout0  (),
      .clk1   (clk),
      .csb1   (~read_enable),
      .addr1  (rd_addr),
      .dout1  (macro_dout)
    );
  end else if (WORDS == 256 && BITS == 32) begin : g_macro
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
      .clk0   (clk),
      .csb0   (~write_enable),
      .web0   (1'b0),
      .wmask0 (4'b1111),
      .addr0  (wr_addr),
      .din0   (wr_data),
      .dout0  (),
      .clk1   (clk),
      .csb1   (~read_enable),
      .addr1  (rd_addr),
      .dout1  (macro_dout)
    );
  end else begin : g_macro
    $fatal(1, "mem_2p: no sky130 two-port macro has this WORDS and BITS");
  end

  // read data capture
  // the macro drives dout after the falling edge and unknown after every rising edge, so the register loads only at the edge after a read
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
