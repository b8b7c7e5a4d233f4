module synth_filter #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 flush,
  input  logic                 running,
  input  logic                 frame_start,
  input  logic [4:0]           frame,
  output logic                 hist_rd_en,
  output logic [4:0]           hist_rd_frame,
  output logic [2:0]           hist_rd_step,
  output logic [3:0]           hist_rd_sample,
  input  logic [LANES*32-1:0]  lane_sample,
  input  logic                 coef_req,
  input  logic                 coef_write,
  input  logic [7:0]           coef_addr,
  input  logic [47:0]          coef_wdata,
  output logic                 coef_done,
  output logic [47:0]          coef_rdata,
  output logic [15:0]          out_i,
  output logic [15:0]          out_q,
  output logic                 out_valid
);

  logic               reading;
  logic [4:0]         output_frame;
  logic [2:0]         step;
  logic [3:0]         sample;
  logic [1:0]         run_frames;
  logic [6:0]         tap_addr;
  logic               last_tap;
  logic [2:0]         first_pipe;
  logic [4:0]         last_pipe;
  logic               coef_issue;
  logic               coef_access;
  logic               coef_en;
  logic               coef_we;
  logic [7:0]         coef_word_addr;
  logic [47:0]        coef_word;
  logic [95:0]        word_written;
  logic               read_written;
  logic               tap_written;
  logic [47:0]        tap_word;
  logic signed [30:0] acc_i [4];
  logic signed [30:0] acc_q [4];
  logic signed [32:0] total_i;
  logic signed [32:0] total_q;
  logic [15:0]        result_i;
  logic [15:0]        result_q;
  logic               last_q_n;

  // tap schedule
  // the registers hold the read of frame cycle c during cycle c + 1, and the macros sample it at
  // edge c + 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      output_frame <= '0;
      step <= '0;
      sample <= '0;
    end else begin
      reading <= running;
      output_frame <= frame - 5'd2;
      if (frame_start) begin
        step <= '0;
        sample <= '0;
      end else if (step == 3'd5) begin
        step <= '0;
        sample <= sample + 4'd1;
      end else begin
        step <= step + 3'd1;
      end
    end
  end

  assign hist_rd_en = reading;
  assign hist_rd_frame = output_frame;
  assign hist_rd_step = step;
  assign hist_rd_sample = sample;
  assign tap_addr = 7'(sample) * 7'd6 + 7'(step);

  // frames since the start
  // the count reaches 3 in cycle 1 of frame 2, the first frame that reads output frame 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_frames <= '0;
    end else if (flush) begin
      run_frames <= '0;
    end else if (frame_start && run_frames != 2'd3) begin
      run_frames <= run_frames + 2'd1;
    end
  end

  // group flags to the accumulators and the output
  assign last_tap = (step == 3'd5) && (run_frames == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pipe <= '0;
      last_pipe <= '0;
    end else begin
      first_pipe <= {first_pipe[1:0], step == 3'd0};
      if (flush) begin
        last_pipe <= '0;
      end else begin
        last_pipe <= {last_pipe[3:0], last_tap};
      end
    end
  end

  // coefficient memory
  // a ring access takes a cycle without a schedule read, so one still pending at a start waits
  // for the next stop
  assign coef_issue = coef_req & ~reading & ~coef_access & ~coef_done;
  assign coef_en = reading | coef_issue;
  assign coef_we = coef_issue & coef_write;
  assign coef_word_addr = reading ? {1'b0, tap_addr} : coef_addr;

  mem_1p #(
    .WORDS (256),
    .BITS  (48)
  ) u_coef (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (coef_en),
    .we        (coef_we),
    .addr      (coef_word_addr),
    .wr_data   (coef_wdata),
    .rd_data   (coef_word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_access <= 1'b0;
      coef_done <= 1'b0;
    end else begin
      coef_access <= coef_issue;
      coef_done <= coef_access;
    end
  end

  assign coef_rdata = coef_word;

  // written-word mask
  // the bit is looked up at the edge that samples the read address and follows the word to the lanes,
  // so a word never written since reset gives zero taps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_written <= '0;
    end else if (coef_we && coef_addr < 8'd96) begin
      word_written[coef_addr[6:0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_written <= 1'b0;
      tap_written <= 1'b0;
    end else begin
      read_written <= word_written[tap_addr];
      tap_written <= read_written;
    end
  end

  assign tap_word = coef_word & {48{tap_written}};

  // lanes
  // each lane registers the group flag itself, so it is handed over a cycle ahead
  mac_lane u_lane0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (running),
    .sample  (lane_sample[31:0]),
    .tap     (tap_word[11:0]),
    .first   (first_pipe[2]),
    .acc_i   (acc_i[0]),
    .acc_q   (acc_q[0])
  );

  mac_lane u_lane1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (running),
    .sample  (lane_sample[63:32]),
    .tap     (tap_word[23:12]),
    .first   (first_pipe[2]),
    .acc_i   (acc_i[1]),
    .acc_q   (acc_q[1])
  );

  mac_lane u_lane2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (running),
    .sample  (lane_sample[95:64]),
    .tap     (tap_word[35:24]),
    .first   (first_pipe[2]),
    .acc_i   (acc_i[2]),
    .acc_q   (acc_q[2])
  );

  mac_lane u_lane3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (running),
    .sample  (lane_sample[127:96]),
    .tap     (tap_word[47:36]),
    .first   (first_pipe[2]),
    .acc_i   (acc_i[3]),
    .acc_q   (acc_q[3])
  );

  // lane sum, rounding and saturation
  // the rounding constant enters as one more operand of the sum
  always_comb begin
    total_i = 33'sd512;
    total_q = 33'sd512;
    for (int l = 0; l < 4; l++) begin
      total_i = total_i + 33'(acc_i[l]);
      total_q = total_q + 33'(acc_q[l]);
    end
  end

  assign result_i = saturate(23'(total_i >>> 10));
  assign result_q = saturate(23'(total_q >>> 10));

  function automatic logic [15:0] saturate(logic [22:0] value);
    if (value[22:15] == {8{value[15]}}) begin
      return value[15:0];
    end
    return value[22] ? 16'h8000 : 16'h7fff;
  endfunction

  // output registers
  // the q half loads from its own copy of last_pipe[4], held inverted because synthesis merges equal
  // registers, so that the late flush drives two small enable trees
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q_n <= 1'b1;
    end else if (flush) begin
      last_q_n <= 1'b1;
    end else begin
      last_q_n <= ~last_pipe[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= last_pipe[4] & ~flush;
      if (last_pipe[4] && !flush) begin
        out_i <= result_i;
      end
      if (!last_q_n && !flush) begin
        out_q <= result_q;
      end
    end
  end

endmodule
