--- a/rtl/tcf_lane_ring_node.sv
+++ b/rtl/tcf_lane_ring_node.sv
@@ -216,6 +216,22 @@
     );
   end
 
+  // Keep the sticky overflow flag. It takes the counters' increments, so an overflow sets it
+  // even when its record is dropped later or its counter has saturated.
+  logic slot_overflow;
+
+  always_ff @(posedge clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      slot_overflow <= 1'b0;
+    end else if (core_hold) begin
+      slot_overflow <= 1'b0;
+    end else if (overflow_event != '0) begin
+      slot_overflow <= 1'b1;
+    end else if (write_status) begin
+      slot_overflow <= 1'b0;
+    end
+  end
+
   tcf_ring_counter u_pulse_counter (
     .clk(clk),
     .reset_n(core_reset_n),
@@ -332,7 +348,7 @@
       3'b000: begin
         case (core_read_address[2:0])
           3'd0: register_data = {15'b0, run};
-          3'd1: register_data = {12'b0, template_read_refused, template_write_refused, in_step, run};
+          3'd1: register_data = {11'b0, slot_overflow, template_read_refused, template_write_refused, in_step, run};
           default: register_data = '0;
         endcase
       end
@@ -357,4 +373,14 @@
   assign core_answer_data = read_wait == 3'd1 ? (core_answer_refused ? 16'b0 : readback) : register_data;
   assign core_busy = write_step != 2'd0 || read_wait != 3'd0;
 
+  // checks
+  assert_overflow_kept: assert property (@(posedge clk) disable iff (!core_reset_n)
+                                         !core_hold && overflow_event != '0 |=> slot_overflow)
+    else $error("tcf_lane_ring_node: an overflow left STATUS[4] clear");
+
+  assert_status_read: assert property (@(posedge clk) disable iff (!core_reset_n)
+                                       core_read && core_read_address == 6'h01
+                                       |-> core_answer_data[4] == slot_overflow)
+    else $error("tcf_lane_ring_node: a STATUS read did not answer the flag as it stood");
+
 endmodule
