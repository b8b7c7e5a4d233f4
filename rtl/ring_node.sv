module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_first,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_first,
  output logic        ring_out_valid,
  output logic        ring_req,
  output logic        ring_read,
  output logic [15:0] ring_addr,
  output logic [63:0] ring_wdata,
  input  logic        core_ack,
  input  logic [63:0] core_rdata,
  input  logic [1:0]  core_result
);

  localparam logic [1:0] RESULT_ABORTED = 2'd3;

  logic [7:0]  in_data_q;
  logic        in_first_q;
  logic        in_valid_q;
  logic [7:0]  out_data_q;
  logic        out_first_q;
  logic        out_valid_q;
  logic        in_packet_q;
  logic [3:0]  byte_index_q;
  logic        taken_q;
  logic        accepted_q;
  logic        return_data_q;
  logic        ring_req_q;
  logic        core_ready_q;
  logic [1:0]  last_result_q;
  logic        last_read_q;
  logic [63:0] read_data_q;
  logic        held_read_q;
  logic [15:0] held_addr_q;
  logic [63:0] held_wdata_q;
  logic        ack_seen;

  // acknowledge from the core
  sync_cell u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data_q <= '0;
      in_first_q <= 1'b0;
      in_valid_q <= 1'b0;
    end else begin
      in_data_q <= ring_in_data;
      in_first_q <= ring_in_first;
      in_valid_q <= ring_in_valid;
    end
  end

  // byte position
  logic hop_byte;
  logic body_byte;
  logic command_byte;
  logic field_byte;
  logic data_byte;
  logic last_byte;

  assign hop_byte = in_valid_q & in_first_q;
  assign body_byte = in_valid_q & ~in_first_q & in_packet_q;
  assign command_byte = body_byte & (byte_index_q == 4'd1);
  assign field_byte = body_byte & (byte_index_q >= 4'd2);
  assign data_byte = body_byte & (byte_index_q >= 4'd4);
  assign last_byte = body_byte & (byte_index_q == 4'd11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet_q <= 1'b0;
      byte_index_q <= '0;
      taken_q <= 1'b0;
    end else if (hop_byte) begin
      in_packet_q <= 1'b1;
      byte_index_q <= 4'd1;
      taken_q <= (in_data_q == 8'd0);
    end else if (body_byte) begin
      in_packet_q <= ~last_byte;
      byte_index_q <= byte_index_q + 4'd1;
    end
  end

  // acceptance at byte 1
  logic       outstanding;
  logic [1:0] packet_status;

  assign outstanding = ring_req_q | ack_seen;
  assign packet_status = {~core_ready_q, core_ready_q & outstanding};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_q <= 1'b0;
      return_data_q <= 1'b0;
    end else if (command_byte) begin
      accepted_q <= taken_q & (packet_status == 2'd0);
      return_data_q <= taken_q & in_data_q[0];
    end
  end

  // forwarded byte
  logic [7:0] hop_out;
  logic [7:0] command_out;
  logic [2:0] data_select;
  logic [7:0] data_out;
  logic [7:0] byte_out;

  assign hop_out = (in_data_q == 8'hff) ? 8'hff : in_data_q - 8'd1;
  assign command_out = {packet_status, last_result_q, last_read_q, 2'b00, in_data_q[0]};

  // byte 4 carries bits 63:56, byte 11 bits 7:0
  assign data_select = byte_index_q[2:0] ^ 3'b011;
  assign data_out = read_data_q[{data_select, 3'b000} +: 8];

  always_comb begin
    byte_out = in_data_q;
    if (hop_byte) begin
      byte_out = hop_out;
    end else if (taken_q & command_byte) begin
      byte_out = command_out;
    end else if (return_data_q & data_byte) begin
      byte_out = data_out;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data_q <= '0;
      out_first_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      out_data_q <= in_valid_q ? byte_out : 8'h00;
      out_first_q <= hop_byte;
      out_valid_q <= in_valid_q;
    end
  end

  assign ring_out_data = out_data_q;
  assign ring_out_first = out_first_q;
  assign ring_out_valid = out_valid_q;

  // held registers
  // no reset, so a reset of either side cannot change them under the core's capture
  logic held_load;

  assign held_load = taken_q & ~ring_req_q & ~ack_seen;

  always_ff @(posedge clk) begin
    if (held_load & command_byte) begin
      held_read_q <= in_data_q[0];
    end
    if (held_load & field_byte) begin
      {held_addr_q, held_wdata_q} <= {held_addr_q[7:0], held_wdata_q, in_data_q};
    end
  end

  assign ring_read = held_read_q;
  assign ring_addr = held_addr_q;
  assign ring_wdata = held_wdata_q;

  // core reset status
  // core_rst_n asserts asynchronously, so it is registered once before it fans out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= core_rst_n;
    end
  end

  // request and completion
  // a completion waits while a taken packet passes, so its byte 1 status and read data agree
  logic issue;
  logic complete;
  logic abort;

  assign issue = accepted_q & last_byte;
  assign complete = ring_req_q & ack_seen & ~(taken_q & in_packet_q);
  assign abort = (ring_req_q & ~core_ready_q & ~complete) | (issue & ~core_ready_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_req_q <= 1'b0;
    end else if (complete | abort) begin
      ring_req_q <= 1'b0;
    end else if (issue) begin
      ring_req_q <= 1'b1;
    end
  end

  assign ring_req = ring_req_q;

  // last transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_result_q <= '0;
      last_read_q <= 1'b0;
    end else if (complete) begin
      last_result_q <= core_result;
      last_read_q <= held_read_q;
    end else if (abort) begin
      last_result_q <= RESULT_ABORTED;
      last_read_q <= held_read_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else if (complete & held_read_q) begin
      read_data_q <= core_rdata;
    end
  end

endmodule
