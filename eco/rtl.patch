diff --git a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
index 7621fb7..83eeecc 100644
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -41,7 +41,8 @@ module cfg_regs (
   input  logic        ev_underrun,
   input  logic [4:0]  ev_underrun_user,
   input  logic        ev_overflow,
-  input  logic [4:0]  ev_overflow_user
+  input  logic [4:0]  ev_overflow_user,
+  input  logic        ev_saturated
 );
 
   localparam int USERS = 32;
@@ -64,6 +65,7 @@ module cfg_regs (
   logic        coef_req_q;
   logic        run_q;
   logic [3:0]  status_q;
+  logic        saturated_q;
   logic [31:0] active_q;
   logic [31:0] state_loaded_q;
   logic [31:0] frequency_loaded_q;
@@ -251,6 +253,7 @@ module cfg_regs (
   // control and status
   logic [3:0]  status_event;
   logic [3:0]  status_clear;
+  logic        saturated_clear;
   logic [31:0] underrun_event;
   logic [31:0] underrun_clear;
   logic [31:0] overflow_event;
@@ -258,6 +261,7 @@ module cfg_regs (
 
   assign status_event = {ev_stall, ev_bin_conflict, ev_epoch_ignored, ev_epoch_cut};
   assign status_clear = (local_write & select_status_q) ? command_wdata_q[4:1] : 4'd0;
+  assign saturated_clear = local_write & select_status_q & command_wdata_q[5];
   assign underrun_event = ev_underrun ? (32'd1 << ev_underrun_user) : 32'd0;
   assign underrun_clear = (local_write & select_underrun_q) ? command_wdata_q[31:0] : 32'd0;
   assign overflow_event = ev_overflow ? (32'd1 << ev_overflow_user) : 32'd0;
@@ -267,6 +271,7 @@ module cfg_regs (
     if (!rst_n) begin
       run_q <= 1'b0;
       status_q <= '0;
+      saturated_q <= 1'b0;
       underrun_q <= '0;
       overflow_q <= '0;
     end else begin
@@ -274,6 +279,7 @@ module cfg_regs (
         run_q <= command_wdata_q[0];
       end
       status_q <= (status_q & ~status_clear) | status_event;
+      saturated_q <= (saturated_q & ~saturated_clear) | ev_saturated;
       underrun_q <= (underrun_q & ~underrun_clear) | underrun_event;
       overflow_q <= (overflow_q & ~overflow_clear) | overflow_event;
     end
@@ -363,6 +369,7 @@ module cfg_regs (
   logic [63:0] reply_rdata;
   logic [1:0]  reply_result;
   logic        reply_load;
+  logic        saturated_read;
 
   always_comb begin
     seed_rdata = '0;
@@ -410,8 +417,14 @@ module cfg_regs (
     if (coef_finish & command_read_q) begin
       reply_rdata = {16'd0, coef_rdata};
     end
+    reply_rdata[5] = reply_rdata[5] | saturated_read;
   end
 
+  // out_saturated read-back
+  // joined after the select chain rather than inside it; the selects are one-hot, so the read data
+  // is the same, and the term needs only the three command flags
+  assign saturated_read = read_wait_q & command_read_q & select_status_q & saturated_q;
+
   always_comb begin
     reply_result = RESULT_DONE;
     if (refuse) begin
diff --git a/rtl/fwdmod.sv b/rtl/fwdmod.sv
index e50fc8c..65ad7d5 100644
--- a/rtl/fwdmod.sv
+++ b/rtl/fwdmod.sv
@@ -116,6 +116,7 @@ module fwdmod #(
   logic [4:0]  pop_user;
   logic [31:0] user_enabled;
   logic        ev_overflow;
+  logic        ev_saturated;
   logic [4:0]  ev_overflow_user;
   logic        ev_stall;
 
@@ -353,7 +354,8 @@ module fwdmod #(
     .coef_rdata    (coef_rdata),
     .out_i         (out_i),
     .out_q         (out_q),
-    .out_valid     (out_valid)
+    .out_valid     (out_valid),
+    .ev_saturated  (ev_saturated)
   );
 
   // register ring
@@ -427,7 +429,8 @@ module fwdmod #(
     .ev_underrun      (ev_underrun),
     .ev_underrun_user (ev_underrun_user),
     .ev_overflow      (ev_overflow),
-    .ev_overflow_user (ev_overflow_user)
+    .ev_overflow_user (ev_overflow_user),
+    .ev_saturated     (ev_saturated)
   );
 
   // scan outputs stay low until insertion
diff --git a/rtl/synth_filter.sv b/rtl/synth_filter.sv
index c59d28e..f8e9b25 100644
--- a/rtl/synth_filter.sv
+++ b/rtl/synth_filter.sv
@@ -22,7 +22,8 @@ module synth_filter #(
   output logic [47:0]          coef_rdata,
   output logic [15:0]          out_i,
   output logic [15:0]          out_q,
-  output logic                 out_valid
+  output logic                 out_valid,
+  output logic                 ev_saturated
 );
 
   logic               reading;
@@ -50,6 +51,8 @@ module synth_filter #(
   logic signed [32:0] total_q;
   logic [15:0]        result_i;
   logic [15:0]        result_q;
+  logic               clamped_i;
+  logic               clamped_q;
   logic               last_q_n;
 
   // tap schedule
@@ -230,9 +233,15 @@ module synth_filter #(
 
   assign result_i = saturate(23'(total_i >>> 10));
   assign result_q = saturate(23'(total_q >>> 10));
+  assign clamped_i = outside(23'(total_i >>> 10));
+  assign clamped_q = outside(23'(total_q >>> 10));
+
+  function automatic logic outside(logic [22:0] value);
+    return value[22:15] != {8{value[15]}};
+  endfunction
 
   function automatic logic [15:0] saturate(logic [22:0] value);
-    if (value[22:15] == {8{value[15]}}) begin
+    if (!outside(value)) begin
       return value[15:0];
     end
     return value[22] ? 16'h8000 : 16'h7fff;
@@ -267,4 +276,15 @@ module synth_filter #(
     end
   end
 
+  // saturation event
+  // high in the cycle of the clamped sample's out_valid; registered here because the lane sum takes
+  // the whole cycle and cfg_regs is placed far from it
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ev_saturated <= 1'b0;
+    end else begin
+      ev_saturated <= last_pipe[4] & ~flush & (clamped_i | clamped_q);
+    end
+  end
+
 endmodule
