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
  logic [31:0] full_q;
  logic        read_en_q;
  logic [8:0]  read_addr_q;
  logic        head_asked_q;
  logic        head_valid_q;
  logic        ev_overflow_q;
  logic [4:0]  ev_overflow_user_q;
  logic        ev_stall_q;

  logic [31:0] word_data;
  logic [4:0]  word_user;
  logic        word_valid;
  logic [3:0]  word_write_ptr;
  logic        word_full;
  logic        word_enabled;
  logic        store;
  logic        discard;
  logic        hold;
  logic [31:0] store_at;
  logic [31:0] pop_at;
  logic [31:0] almost_full;
  logic [4:0]  head_write_ptr;
  logic [4:0]  head_read_ptr;
  logic        head_fill;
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
  // the full flag and the enable are looked up by each register's own user and only then selected,
  // which keeps the skid select off the lookups
  assign word_data = skid_valid_q ? skid_data_q : pin_data_q;
  assign word_user = skid_valid_q ? skid_user_q : pin_user_q;
  assign word_valid = skid_valid_q | pin_valid_q;
  assign word_full = skid_valid_q ? full_q[skid_user_q] : full_q[pin_user_q];
  assign word_enabled = skid_valid_q ? user_enabled[skid_user_q] : user_enabled[pin_user_q];

  assign word_write_ptr = write_ptr_q[word_user][3:0];

  assign store = word_valid & ~word_full;
  assign discard = word_valid & word_full & ~word_enabled;
  assign hold = word_valid & word_full & word_enabled;

  // head read only for a fifo that is not empty, so it never meets a write of the same word
  // the request comes a cycle ahead so that the buffer read pins are driven from flops; a word
  // stored in that cycle counts as well, and the spreader never pops the requested user in it
  assign head_write_ptr = write_ptr_q[head_user];
  assign head_read_ptr = read_ptr_q[head_user];
  assign head_fill = store & (word_user == head_user);
  assign head_read = head_req & ((head_write_ptr != head_read_ptr) | head_fill);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en_q <= 1'b0;
      read_addr_q <= '0;
    end else begin
      read_en_q <= head_read;
      if (head_req) begin
        read_addr_q <= {head_user, head_read_ptr[3:0]};
      end
    end
  end

  // fifo pointers and full flags
  // full_q is the registered full test of each pointer pair; a user's store takes its own flag, not
  // the selected one, so the pointer updates stay off the flag select
  always_comb begin
    for (int u = 0; u < 32; u++) begin
      store_at[u] = word_valid && !full_q[u] && (word_user == 5'(u));
      pop_at[u] = pop && (pop_user == 5'(u));
      almost_full[u] = (write_ptr_q[u] + 5'd1) == (read_ptr_q[u] ^ 5'b10000);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int u = 0; u < 32; u++) begin
        write_ptr_q[u] <= '0;
        read_ptr_q[u] <= '0;
      end
      full_q <= '0;
    end else begin
      for (int u = 0; u < 32; u++) begin
        if (store_at[u]) begin
          write_ptr_q[u] <= write_ptr_q[u] + 5'd1;
        end
        if (pop_at[u]) begin
          read_ptr_q[u] <= read_ptr_q[u] + 5'd1;
        end
        full_q[u] <= ~pop_at[u] & (store_at[u] ? almost_full[u] : full_q[u]);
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
    .wr_addr   ({word_user, word_write_ptr}),
    .wr_data   (word_data),
    .rd_en     (read_en_q),
    .rd_addr   (read_addr_q),
    .rd_data   (head_word)
  );

  // head status follows the buffer read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_asked_q <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      head_asked_q <= read_en_q;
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

  head_before_pop: assert property (
    @(posedge clk)
    !(head_req && pop && (pop_user == head_user))
  ) else $error("sym_in: pop of user %0d in the cycle of its head request", pop_user);

endmodule
