module frame_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       epoch_strobe,
  input  logic       run,
  output logic       running,
  output logic [6:0] cycle,
  output logic       frame_start,
  output logic       lead,
  output logic       cut,
  output logic       flush,
  output logic       reload,
  output logic [4:0] frame,
  output logic [7:0] epoch_frame,
  output logic       ev_epoch_cut,
  output logic       ev_epoch_ignored
);

  logic       strobe_q;
  logic       strobe_last_q;
  logic       rise_d1_q;
  logic       rise_d2_q;
  logic       running_q;
  logic       running_seq_q;
  logic [6:0] cycle_q;
  logic       frame_start_q;
  logic       at_93_q;
  logic       cut_d1_q;
  logic       cut_d2_q;
  logic       stop_d1_q;
  logic       stop_d2_q;
  logic       on_grid_q;
  logic       reload_q;
  logic [4:0] frame_q;
  logic [7:0] epoch_frame_q;
  logic       ev_epoch_cut_q;
  logic       ev_epoch_ignored_q;

  logic       rise;
  logic       ignored;
  logic       acted;
  logic       restart;
  logic       stop;
  logic       on_grid;
  logic       counting;
  logic       frame_end;

  // epoch pin register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
      strobe_last_q <= 1'b0;
      rise_d1_q <= 1'b0;
      rise_d2_q <= 1'b0;
    end else begin
      strobe_q <= epoch_strobe;
      strobe_last_q <= strobe_q;
      rise_d1_q <= rise;
      rise_d2_q <= rise_d1_q;
    end
  end

  // strobe decode in cycle E
  // flush and cut must be seen in cycle E itself, so they are decoded from the pin register and
  // flops prepared a cycle ahead (at_93_q) rather than registered again
  // running_seq_q copies running_q for this decode and the counters, which so stay off the running
  // net that reaches every unit
  assign rise = strobe_q & ~strobe_last_q;
  assign ignored = rise & rise_d2_q;
  assign acted = rise & ~rise_d2_q;
  assign restart = acted & run & ~(running_seq_q & at_93_q);
  assign stop = acted & running_seq_q & ~run;
  assign on_grid = acted & running_seq_q & run & at_93_q;

  assign counting = running_seq_q & ~cut;
  assign frame_end = cycle_q == 7'd95;

  // restart sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_d1_q <= 1'b0;
      cut_d2_q <= 1'b0;
      stop_d1_q <= 1'b0;
      stop_d2_q <= 1'b0;
      on_grid_q <= 1'b0;
      ev_epoch_cut_q <= 1'b0;
      ev_epoch_ignored_q <= 1'b0;
    end else begin
      cut_d1_q <= restart;
      cut_d2_q <= cut_d1_q;
      stop_d1_q <= stop;
      stop_d2_q <= stop_d1_q;
      if (on_grid) begin
        on_grid_q <= 1'b1;
      end else if (frame_end) begin
        on_grid_q <= 1'b0;
      end
      ev_epoch_cut_q <= restart & running_seq_q;
      ev_epoch_ignored_q <= ignored;
    end
  end

  // frame counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      running_seq_q <= 1'b0;
      cycle_q <= '0;
      frame_start_q <= 1'b0;
      at_93_q <= 1'b0;
      reload_q <= 1'b0;
      frame_q <= '0;
      epoch_frame_q <= '0;
    end else begin
      at_93_q <= counting & (cycle_q == 7'd92);
      if (cut_d2_q) begin
        running_q <= 1'b1;
        running_seq_q <= 1'b1;
        cycle_q <= '0;
        frame_start_q <= 1'b1;
        reload_q <= 1'b1;
        frame_q <= '0;
        epoch_frame_q <= '0;
      end else if (counting & frame_end) begin
        running_q <= ~stop_d2_q;
        running_seq_q <= ~stop_d2_q;
        cycle_q <= '0;
        frame_start_q <= ~stop_d2_q;
        reload_q <= on_grid_q;
        frame_q <= frame_q + 5'd1;
        if (on_grid_q) begin
          epoch_frame_q <= '0;
        end else begin
          epoch_frame_q <= epoch_frame_q + 8'd1;
        end
      end else begin
        running_q <= running_q & ~stop_d2_q;
        running_seq_q <= running_seq_q & ~stop_d2_q;
        if (counting) begin
          cycle_q <= cycle_q + 7'd1;
        end
        frame_start_q <= 1'b0;
      end
    end
  end

  assign running = running_q;
  assign cycle = cycle_q;
  assign frame_start = frame_start_q;
  assign lead = cut_d2_q;
  assign cut = restart | cut_d1_q | cut_d2_q;
  assign flush = restart | stop;
  assign reload = reload_q;
  assign frame = frame_q;
  assign epoch_frame = epoch_frame_q;
  assign ev_epoch_cut = ev_epoch_cut_q;
  assign ev_epoch_ignored = ev_epoch_ignored_q;

endmodule
