module history #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   flush,
  input  logic                   hist_wr_en,
  input  logic [4:0]             hist_wr_frame,
  input  logic [4:0]             hist_wr_index,
  input  logic [31:0]            hist_wr_data,
  input  logic                   hist_frame_done,
  input  logic                   hist_rd_en,
  input  logic [4:0]             hist_rd_frame,
  input  logic [2:0]             hist_rd_step,
  input  logic [3:0]             hist_rd_sample,
  output logic [LANES*32-1:0]    lane_sample
);

  logic [31:0] slot_written;
  logic [3:0]  bank_wr_en;
  logic [7:0]  bank_wr_addr;
  logic [2:0]  base_slot;
  logic [2:0]  bank_slot [4];
  logic [7:0]  bank_rd_addr [4];
  logic [3:0]  bank_written;
  logic [31:0] bank_data [4];
  logic [3:0]  read_written;
  logic [3:0]  data_written;
  logic [1:0]  read_frame_low;
  logic [1:0]  data_frame_low;
  logic [31:0] masked [4];

  // written-slot mask
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_written <= '0;
    end else if (flush) begin
      slot_written <= '0;
    end else if (hist_frame_done) begin
      slot_written[hist_wr_frame] <= 1'b1;
    end
  end

  // frame writes
  assign bank_wr_addr = {hist_wr_frame[4:2], hist_wr_index};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_wr_en[b] = hist_wr_en & (hist_wr_frame[1:0] == 2'(b));
    end
  end

  // read crossbar
  // bank b serves lane (F - b) mod 4, whose frame F - 4s - lane lies in slot F/4 - s, one lower
  // where b > F mod 4, and the lane's low bit picks the half of the frame
  assign base_slot = hist_rd_frame[4:2] - hist_rd_step;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_slot[b] = base_slot - 3'(2'(b) > hist_rd_frame[1:0]);
      bank_rd_addr[b] = {bank_slot[b], hist_rd_frame[0] ^ 1'(b), hist_rd_sample};
      bank_written[b] = slot_written[{bank_slot[b], 2'(b)}];
    end
  end

  // banks
  mem_2p #(
    .WORDS (256),
    .BITS  (32)
  ) u_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (bank_wr_en[0]),
    .wr_addr   (bank_wr_addr),
    .wr_data   (hist_wr_data),
    .rd_en     (hist_rd_en),
    .rd_addr   (bank_rd_addr[0]),
    .rd_data   (bank_data[0])
  );

  mem_2p #(
    .WORDS (256),
    .BITS  (32)
  ) u_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (bank_wr_en[1]),
    .wr_addr   (bank_wr_addr),
    .wr_data   (hist_wr_data),
    .rd_en     (hist_rd_en),
    .rd_addr   (bank_rd_addr[1]),
    .rd_data   (bank_data[1])
  );

  mem_2p #(
    .WORDS (256),
    .BITS  (32)
  ) u_bank2 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (bank_wr_en[2]),
    .wr_addr   (bank_wr_addr),
    .wr_data   (hist_wr_data),
    .rd_en     (hist_rd_en),
    .rd_addr   (bank_rd_addr[2]),
    .rd_data   (bank_data[2])
  );

  mem_2p #(
    .WORDS (256),
    .BITS  (32)
  ) u_bank3 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (bank_wr_en[3]),
    .wr_addr   (bank_wr_addr),
    .wr_data   (hist_wr_data),
    .rd_en     (hist_rd_en),
    .rd_addr   (bank_rd_addr[3]),
    .rd_data   (bank_data[3])
  );

  // mask bit and lane order follow the read data
  // the mask bit is taken at the edge that samples the read, so a frame marked later cannot
  // change a word already in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_written <= '0;
      data_written <= '0;
      read_frame_low <= '0;
      data_frame_low <= '0;
    end else begin
      read_written <= bank_written;
      data_written <= read_written;
      read_frame_low <= hist_rd_frame[1:0];
      data_frame_low <= read_frame_low;
    end
  end

  // bank to lane
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      masked[b] = bank_data[b] & {32{data_written[b]}};
    end
    for (int l = 0; l < LANES; l++) begin
      lane_sample[l*32 +: 32] = masked[2'(data_frame_low - 2'(l))];
    end
  end

endmodule
