module sym_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [31:0] sym_data,
  input  logic [4:0]  sym_user,
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic        head_req,
  input  logic [4:0]  head_user,
  output logic        head_valid,
  output logic [31:0] head_word,
  input  logic        pop,
  input  logic [4:0]  pop_user,
  input  logic [31:0] user_enabled,
  output logic        ev_overflow,
  output logic [4:0]  ev_overflow_user,
  output logic        ev_stall
);

  logic [31:0] pin_data_q;
  logic [4:0]  pin_user_q;
  logic        pin_valid_q;
  logic        ready_q;
  logic [31:0] skid_data_q;
  logic [4:0]  skid_user_q;
  logic        skid_valid_q;
  logic [4:0]  write_ptr_q [32];
  logic [4:0]  read_ptr_q [32];
  logic        head_asked_q;
  logic        head_valid_q;
  logic        ev_overflow_q;
  logic [4:0]  ev_overflow_user_q;
  logic        ev_stall_q;

  logic [31:0] word_data;
  logic [4:0]  word_user;
  logic        word_valid;
  logic [4:0]  word_write_ptr;
  logic [4:0]  word_read_ptr;
  logic        word_full;
  logic        store;
  logic        discard;
  logic        hold;
  logic [4:0]  head_write_ptr;
  logic [4:0]  head_read_ptr;
  logic        head_read;

  // pin registers
  // they load only while ready is high, so the word taken in the cycle that ready falls stays here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_data_q <= '0;
      pin_user_q <= '0;
      pin_valid_q <= 1'b0;
    end else if (ready_q) begin
      pin_data_q <= sym_data;
      pin_user_q <= sym_user;
      pin_valid_q <= sym_valid;
    end
  end

  // skid register holds the word that waits for room
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data_q <= '0;
      skid_user_q <= '0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (!skid_valid_q) begin
        skid_data_q <= pin_data_q;
        skid_user_q <= pin_user_q;
      end
      skid_valid_q <= hold;
      ready_q <= ~hold;
    end
  end

  assign sym_ready = ready_q;

  // oldest word first
  assign word_data = skid_valid_q ? skid_data_q : pin_data_q;
  assign word_user = skid_valid_q ? skid_user_q : pin_user_q;
  assign word_valid = skid_valid_q | pin_valid_q;

  assign word_write_ptr = write_ptr_q[word_user];
  assign word_read_ptr = read_ptr_q[word_user];
  assign word_full = (word_write_ptr[4] != word_read_ptr[4]) & (word_write_ptr[3:0] == word_read_ptr[3:0]);

  assign store = word_valid & ~word_full;
  assign discard = word_valid & word_full & ~user_enabled[word_user];
  assign hold = word_valid & word_full & user_enabled[word_user];

  // head read only for a fifo that is not empty, so it never meets a write of the same word
  assign head_write_ptr = write_ptr_q[head_user];
  assign head_read_ptr = read_ptr_q[head_user];
  assign head_read = head_req & (head_write_ptr != head_read_ptr);

  // fifo pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int u = 0; u < 32; u++) begin
        write_ptr_q[u] <= '0;
        read_ptr_q[u] <= '0;
      end
    end else begin
      for (int u = 0; u < 32; u++) begin
        write_ptr_q[u] <= write_ptr_q[u] + 5'(store && (word_user == 5'(u)));
        read_ptr_q[u] <= read_ptr_q[u] + 5'(pop && (pop_user == 5'(u)));
      end
    end
  end

  mem_2p #(
    .WORDS (512),
    .BITS  (32)
  ) u_buffer (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (store),
    .wr_addr   ({word_user, word_write_ptr[3:0]}),
    .wr_data   (word_data),
    .rd_en     (head_read),
    .rd_addr   ({head_user, head_read_ptr[3:0]}),
    .rd_data   (head_word)
  );

  // head status follows the buffer read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_asked_q <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      head_asked_q <= head_read;
      head_valid_q <= head_asked_q;
    end
  end

  assign head_valid = head_valid_q;

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_overflow_q <= 1'b0;
      ev_overflow_user_q <= '0;
      ev_stall_q <= 1'b0;
    end else begin
      ev_overflow_q <= discard;
      ev_overflow_user_q <= word_user;
      ev_stall_q <= hold & ~skid_valid_q;
    end
  end

  assign ev_overflow = ev_overflow_q;
  assign ev_overflow_user = ev_overflow_user_q;
  assign ev_stall = ev_stall_q;

endmodule
