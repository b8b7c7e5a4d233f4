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
  // a write is held for a cycle and applied from the held registers, so the late write strobe reaches one
  // flop only; reads in that cycle take the held entry, which keeps the table update at the next edge
  logic [4:0] bin_of_user_q [32];
  logic       held_write_q;
  logic [4:0] held_user_q;
  logic [4:0] held_bin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_write_q <= 1'b0;
      held_user_q <= '0;
      held_bin_q <= '0;
    end else begin
      held_write_q <= binmap_we;
      held_user_q <= binmap_user;
      held_bin_q <= binmap_bin;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int u = 0; u < 32; u++) begin
        bin_of_user_q[u] <= 5'(u);
      end
    end else if (held_write_q) begin
      bin_of_user_q[held_user_q] <= held_bin_q;
    end
  end

  // reads through a one-hot decode, so that each user bit drives the decoder only
  logic [31:0] lookup_select;
  logic [31:0] cfg_select;
  logic [4:0]  lookup_table;
  logic [4:0]  cfg_table;

  assign lookup_select = 32'd1 << lookup_user;
  assign cfg_select = 32'd1 << cfg_bin_user;

  always_comb begin
    lookup_table = '0;
    cfg_table = '0;
    for (int u = 0; u < 32; u++) begin
      lookup_table = lookup_table | ({5{lookup_select[u]}} & bin_of_user_q[u]);
      cfg_table = cfg_table | ({5{cfg_select[u]}} & bin_of_user_q[u]);
    end
  end

  assign lookup_bin = (held_write_q && lookup_user == held_user_q) ? held_bin_q : lookup_table;
  assign cfg_bin_value = (held_write_q && cfg_bin_user == held_user_q) ? held_bin_q : cfg_table;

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
  logic read_written_q;
  logic data_written_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_written_q <= 1'b0;
      data_written_q <= 1'b0;
    end else begin
      read_written_q <= ifft_rd_en & written_q[ifft_rd_half][ifft_rd_bin];
      data_written_q <= read_written_q;
    end
  end

  assign ifft_rd_data = data_written_q ? bin_data : '0;

endmodule
