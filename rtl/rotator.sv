module rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        samp_valid,
  input  logic [15:0] samp_i,
  input  logic [15:0] samp_q,
  input  logic [15:0] samp_phase,
  input  logic [7:0]  samp_doppler,
  input  logic [4:0]  samp_bin,
  // only the frame parity is needed here, for the phase correction and the buffer half
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  samp_frame,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  samp_epoch_frame,
  output logic        rot_valid,
  output logic [15:0] rot_i,
  output logic [15:0] rot_q,
  output logic [4:0]  rot_bin,
  output logic        rot_half
);

  localparam int STAGES = 16;
  localparam int ITERATIONS = 15;

  // arctangent table, 2^-16 turn
  function automatic logic signed [17:0] arctan(input int iteration);
    case (iteration)
      0: arctan = 18'sd8192;
      1: arctan = 18'sd4836;
      2: arctan = 18'sd2555;
      3: arctan = 18'sd1297;
      4: arctan = 18'sd651;
      5: arctan = 18'sd326;
      6: arctan = 18'sd163;
      7: arctan = 18'sd81;
      8: arctan = 18'sd41;
      9: arctan = 18'sd20;
      10: arctan = 18'sd10;
      11: arctan = 18'sd5;
      12: arctan = 18'sd3;
      default: arctan = 18'sd1;
    endcase
  endfunction

  logic [STAGES-1:0] valid_q;
  logic [STAGES-1:0] stage_enable;
  logic [STAGES-1:0] stage_clk;

  logic signed [17:0] x_stage [ITERATIONS];
  logic signed [17:0] y_stage [ITERATIONS];
  logic signed [17:0] z_stage [ITERATIONS];
  logic [4:0]         bin_stage [ITERATIONS];
  logic               half_stage [ITERATIONS];

  // valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (flush) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], samp_valid};
    end
  end

  assign rot_valid = valid_q[STAGES-1];

  // stage clocks
  // a stage register loads only at the edge where a sample enters it, once in three cycles
  assign stage_enable = {valid_q[STAGES-2:0], samp_valid};

  for (genvar s = 0; s < STAGES; s++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // rotation angle
  logic [7:0]         doppler_phase;
  logic               frame_flip;
  logic [7:0]         angle_high;
  logic signed [17:0] sample_i;
  logic signed [17:0] sample_q;
  logic signed [17:0] quadrant_x;
  logic signed [17:0] quadrant_y;
  logic signed [17:0] x_first_q;
  logic signed [17:0] y_first_q;
  logic signed [17:0] z_first_q;
  logic [4:0]         bin_first_q;
  logic               half_first_q;

  assign doppler_phase = samp_epoch_frame * samp_doppler;
  assign frame_flip = samp_bin[0] & samp_frame[0];
  assign angle_high = samp_phase[15:8] + doppler_phase + {frame_flip, 7'd0};

  // quadrant stage
  assign sample_i = 18'(signed'(samp_i));
  assign sample_q = 18'(signed'(samp_q));

  always_comb begin
    case (angle_high[7:6])
      2'd0: begin
        quadrant_x = sample_i;
        quadrant_y = sample_q;
      end
      2'd1: begin
        quadrant_x = -sample_q;
        quadrant_y = sample_i;
      end
      2'd2: begin
        quadrant_x = -sample_i;
        quadrant_y = -sample_q;
      end
      default: begin
        quadrant_x = sample_q;
        quadrant_y = -sample_i;
      end
    endcase
  end

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      x_first_q <= '0;
      y_first_q <= '0;
      z_first_q <= '0;
      bin_first_q <= '0;
      half_first_q <= 1'b0;
    end else begin
      x_first_q <= quadrant_x;
      y_first_q <= quadrant_y;
      z_first_q <= {4'd0, angle_high[5:0], samp_phase[7:0]};
      bin_first_q <= samp_bin;
      half_first_q <= samp_frame[0];
    end
  end

  assign x_stage[0] = x_first_q;
  assign y_stage[0] = y_first_q;
  assign z_stage[0] = z_first_q;
  assign bin_stage[0] = bin_first_q;
  assign half_stage[0] = half_first_q;

  // iterations
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    logic               negative;
    logic signed [17:0] x_shifted;
    logic signed [17:0] y_shifted;
    logic signed [17:0] x_next;
    logic signed [17:0] y_next;

    assign negative = z_stage[i][17];
    assign x_shifted = x_stage[i] >>> i;
    assign y_shifted = y_stage[i] >>> i;
    assign x_next = negative ? x_stage[i] + y_shifted : x_stage[i] - y_shifted;
    assign y_next = negative ? y_stage[i] - x_shifted : y_stage[i] + x_shifted;

    if (i < ITERATIONS - 1) begin : g_inner
      logic signed [17:0] z_next;
      logic signed [17:0] x_q;
      logic signed [17:0] y_q;
      logic signed [17:0] z_q;
      logic [4:0]         bin_q;
      logic               half_q;

      localparam logic signed [17:0] ANGLE = arctan(i);

      assign z_next = negative ? z_stage[i] + ANGLE : z_stage[i] - ANGLE;

      always_ff @(posedge stage_clk[i+1] or negedge rst_n) begin
        if (!rst_n) begin
          x_q <= '0;
          y_q <= '0;
          z_q <= '0;
          bin_q <= '0;
          half_q <= 1'b0;
        end else begin
          x_q <= x_next;
          y_q <= y_next;
          z_q <= z_next;
          bin_q <= bin_stage[i];
          half_q <= half_stage[i];
        end
      end

      assign x_stage[i+1] = x_q;
      assign y_stage[i+1] = y_q;
      assign z_stage[i+1] = z_q;
      assign bin_stage[i+1] = bin_q;
      assign half_stage[i+1] = half_q;
    end else begin : g_last
      // the output register keeps x >>> 1 and y >>> 1 only
      always_ff @(posedge stage_clk[i+1] or negedge rst_n) begin
        if (!rst_n) begin
          rot_i <= '0;
          rot_q <= '0;
          rot_bin <= '0;
          rot_half <= 1'b0;
        end else begin
          rot_i <= 16'(x_next >>> 1);
          rot_q <= 16'(y_next >>> 1);
          rot_bin <= bin_stage[i];
          rot_half <= half_stage[i];
        end
      end
    end
  end

endmodule
