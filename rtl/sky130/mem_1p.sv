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
  logic            read_enable;
  logic [BITS-1:0] macro_dout;
  logic            read_pending_q;
  logic [BITS-1:0] rd_data_q;

  assign macro_enable = en & ~test_mode;
  assign read_enable = macro_enable & ~we;

  // two 32-bit macros side by side on their read-write port
  if ((WORDS == 64 && BITS == 64) || (WORDS == 256 && BITS == 48)) begin : g_macro
    logic [7:0]  macro_addr;
    logic [31:0] upper_din;
    logic [31:0] lower_dout;
    logic [31:0] upper_dout;

    assign macro_addr = 8'(addr);
    assign upper_din = 32'(wr_data[BITS-1:32]);

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_low (
      .clk0   (clk),
      .csb0   (~macro_enable),
      .web0   (~we),
      .wmask0 (4'b1111),
      .addr0  (macro_addr),
      .din0   (wr_data[31:0]),
      .dout0  (lower_dout),
      .clk1   (1'b0),
      .csb1   (1'b1),
      .addr1  (8'd0),
      .dout1  ()
    );

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_high (
      .clk0   (clk),
      .csb0   (~macro_enable),
      .web0   (~we),
      .wmask0 (4'b1111),
      .addr0  (macro_addr),
      .din0   (upper_din),
      .dout0  (upper_dout),
      .clk1   (1'b0),
      .csb1   (1'b1),
      .addr1  (8'd0),
      .dout1  ()
    );

    assign macro_dout = {upper_dout[BITS-33:0], lower_dout};
  end else begin : g_macro
    $fatal(1, "mem_1p: no sky130 macro pair has this WORDS and BITS");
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

endmodule
