module bin_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        flush,
  input  logic        frame_start,
  // the frame parity alone selects the half to clear
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  frame,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        rot_valid,
  input  logic [15:0] rot_i,
  input  logic [15:0] rot_q,
  input  logic [4:0]  rot_bin,
  input  logic        rot_half,
  input  logic        binmap_we,
  input  logic [4:0]  binmap_user,
  input  logic [4:0]  binmap_bin,
  input  logic [4:0]  lookup_user,
  output logic [4:0]  lookup_bin,
  input  logic [4:0]  cfg_bin_user,
  output logic [4:0]  cfg_bin_value,
  input  logic        ifft_rd_en,
  input  logic [4:0]  ifft_rd_bin,
  input  logic        ifft_rd_half,
  output logic [31:0] ifft_rd_data,
  output logic        ev_bin_conflict
);

  // user-to-bin table
  logic [4:0] bin_of_user_q [32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int u = 0; u < 32; u++) begin
        bin_of_user_q[u] <= 5'(u);
      end
    end else if (binmap_we) begin
      bin_of_user_q[binmap_user] <= binmap_bin;
    end
  end

  assign lookup_bin = bin_of_user_q[lookup_user];
  assign cfg_bin_value = bin_of_user_q[cfg_bin_user];

  // written-bin masks
  logic [31:0] written_q [2];
  logic        hit;

  assign hit = written_q[rot_half][rot_bin];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_q[0] <= '0;
      written_q[1] <= '0;
    end else if (flush) begin
      written_q[0] <= '0;
      written_q[1] <= '0;
    end else begin
      if (frame_start) begin
        written_q[frame[0]] <= '0;
      end
      if (rot_valid) begin
        written_q[rot_half][rot_bin] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_bin_conflict <= 1'b0;
    end else begin
      ev_bin_conflict <= rot_valid & hit & ~flush;
    end
  end

  // bin write register
  logic        write_q;
  logic [5:0]  write_addr_q;
  logic [31:0] write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      write_addr_q <= '0;
      write_data_q <= '0;
    end else begin
      write_q <= rot_valid & ~flush;
      write_addr_q <= {rot_half, rot_bin};
      write_data_q <= {rot_i, rot_q};
    end
  end

  // bin buffer, words 32h + k
  logic [31:0] bin_data;

  mem_2p #(
    .WORDS (256),
    .BITS  (32)
  ) u_bins (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (write_q),
    .wr_addr   ({2'd0, write_addr_q}),
    .wr_data   (write_data_q),
    .rd_en     (ifft_rd_en),
    .rd_addr   ({2'd0, ifft_rd_half, ifft_rd_bin}),
    .rd_data   (bin_data)
  );

  // read masking
  // the mask bit is taken with the request and delayed to meet the wrapper's read register
  // one copy per half word keeps the mask off a buffer tree in front of the first IFFT stage
  logic read_written_q;
  logic data_written_re_q;
  logic data_written_im_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_written_q <= 1'b0;
      data_written_re_q <= 1'b0;
      data_written_im_q <= 1'b0;
    end else begin
      read_written_q <= ifft_rd_en & written_q[ifft_rd_half][ifft_rd_bin];
      data_written_re_q <= read_written_q;
      data_written_im_q <= read_written_q;
    end
  end

  assign ifft_rd_data[31:16] = data_written_re_q ? bin_data[31:16] : '0;
  assign ifft_rd_data[15:0] = data_written_im_q ? bin_data[15:0] : '0;

endmodule
