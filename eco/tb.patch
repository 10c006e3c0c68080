--- a/tb/tcf_tb.sv
+++ b/tb/tcf_tb.sv
@@ -40,6 +40,9 @@
   localparam int SCRIPT_EXPECT_DROPS = 8;
   localparam int SCRIPT_SHOW = 9;
   localparam int SCRIPT_EXPECT_RECORD_DROPS = 10;
+  localparam int SCRIPT_EXPECT_FLAG = 11;
+  localparam int SCRIPT_EXPECT_FLAG_FIRST = 12;
+  localparam int FIRST_READ_TRIES = 20;
 
   // serializer modes
   localparam int READY_LOW = 0;
@@ -149,6 +152,11 @@
   int highest_level;
   longint transfers;
 
+  // STATUS[4] steps of release 1.2
+  string eco_folder;
+  logic [31:0] eco_plan[16];
+  int flag_checks;
+
   // Start both resets high and lower them after 1 ns, so that the
   // asynchronous resets see an edge from any start state.
   initial begin
@@ -162,6 +170,7 @@
     high_water = 0;
     highest_level = 0;
     transfers = 0;
+    flag_checks = 0;
     foreach (cluster_drops[index]) begin
       cluster_drops[index] = 0;
       record_drops[index] = 0;
@@ -337,6 +346,29 @@
             $display("lane %0d dropped %0d records", node - 1, data);
           index++;
         end
+        SCRIPT_EXPECT_FLAG: begin
+          logic [15:0] data;
+          u_ring.flush();
+          read_value(node, address, data);
+          check_flag(node, data, value, 1);
+          index++;
+        end
+        SCRIPT_EXPECT_FLAG_FIRST: begin
+          logic [7:0] status;
+          logic [15:0] data;
+          int tries;
+          tries = 0;
+          do begin
+            u_ring.read_once(node, address, status, data);
+            tries++;
+          end while (status[7] && status[1:0] != 2'b00 && tries < FIRST_READ_TRIES);
+          if (!read_good(status))
+            fail($sformatf("read of node %0d register %04h has status %02h after %0d tries",
+                           node, address, status, tries));
+          else
+            check_flag(node, data, value, tries);
+          index++;
+        end
         SCRIPT_SHOW: begin
           logic [15:0] data;
           u_ring.flush();
@@ -355,6 +387,39 @@
     u_ring.flush();
   endtask
 
+  // compare STATUS[4] with the model's value
+  function automatic void check_flag(input int node, input logic [15:0] data,
+                                     input logic [15:0] value, input int tries);
+    flag_checks++;
+    if (data[4] != value[4])
+      fail($sformatf("node %0d register 0001 reads %04h, expected %04h (mask 0010)", node, data,
+                     value & 16'h0010));
+    else
+      $display("flag: node %0d STATUS[4] reads %0d%s", node, data[4],
+               tries > 1 ? $sformatf(" at read %0d", tries) : "");
+  endfunction
+
+  // run a STATUS[4] script of the model's, which must check the flag unless it only clears it
+  task automatic flag_script(input string name, input bit checks = 1'b1);
+    int earlier;
+    earlier = flag_checks;
+    $display("flag: script %s at frame %0d", name, u_adc.next_frame);
+    run_script({eco_folder, "/", name, ".hex"});
+    if (checks && flag_checks == earlier)
+      fail($sformatf("flag script %s checked no flag", name));
+  endtask
+
+  // run a flag script inside the frames in which the model's answer holds
+  task automatic flag_step(input string name, input int first, input int last,
+                           input bit checks = 1'b1);
+    int start;
+    start = u_adc.next_frame;
+    flag_script(name, checks);
+    if (start < first || u_adc.next_frame > last)
+      fail($sformatf("flag script %s ran in frames %0d to %0d, outside %0d to %0d", name, start,
+                     u_adc.next_frame, first, last));
+  endtask
+
   function automatic string prefix(input string segment);
     return {folder, "/", segment};
   endfunction
@@ -397,6 +462,7 @@
     u_check.finish(1'b0);
     $display("checking counters of %s", segment);
     run_script({prefix(segment), "_final.hex"});
+    flag_script({segment, "_flag"});
     expect_register(0, FIFO_LEVEL, 0);
     if (high_water < highest_level)
       fail($sformatf("FIFO_HIGH_WATER %0d is below a level of %0d read earlier", high_water,
@@ -486,6 +552,7 @@
     data = template_data(value);
     $display("core reset released, template write queued at %0t", $time);
     u_ring.write(1, TEMPLATE_DATA, data);
+    flag_script("released");
     u_ring.flush();
   endtask
 
@@ -580,6 +647,8 @@
     open_segment("first");
     setup_segment("first");
     u_adc.play(u_adc.frame_count);
+    u_adc.wait_frame(eco_plan[0]);
+    flag_step("first_before", eco_plan[0], eco_plan[1]);
     u_adc.wait_frame(plan[0]);
     core_reset_after_word(1);
     u_check.finish(1'b1);
@@ -638,6 +707,7 @@
     u_ring.write_one(0, PULSE_COUNT, 16'h0000, 1'b1);
     u_ring.write_one(1, THRESHOLD + 7, 16'd2003);
     u_ring.write_one(0, ZS_THRESHOLD + 7, 16'd2003);
+    flag_script("released");
     u_ring.flush();
     expect_register(1, THRESHOLD + 7, 16'd2003);
     expect_register(0, ZS_THRESHOLD + 7, 16'd2003);
@@ -811,6 +881,7 @@
       read_value(lane, PULSE_COUNT, data);
       $display("lane %0d fitted %0d pulses, none read out", lane - 1, data);
     end
+    flag_step("before_held", eco_plan[0], 1 << 30);
     read_value(0, FIFO_LEVEL, level);
     $display("entering BIST with %0d FIFO rows held", level);
     u_check.finish(1'b1);
@@ -836,11 +907,13 @@
     $display("top STATUS during BIST: status %02h data %04h", status, data);
     if (read_good(status) && data[1:0] != {faulty, 1'b1})
       fail($sformatf("top STATUS reads %04h with BIST done", data));
+    expect_refused(1, STATUS);
     @(posedge clk);
     bist_mode <= 1'b0;
     repeat (8) @(posedge clk);
     if (bist_done)
       fail("bist_done stays high after bist_mode fell");
+    flag_script("released");
     wait_sync(syncs);
 
     // the flags name exactly the faulty macro, and are kept
@@ -1033,6 +1106,7 @@
     end
     commit_last_part(200);
     u_check.finish(1'b0);
+    flag_script("idle_flag");
   endtask
 
   // commit a word by writing only TEMPLATE_DATA3, after a write of another register
@@ -1123,8 +1197,11 @@
     u_ring.flush();
     u_adc.play(u_adc.frame_count);
 
-    // template write and read-back while running
+    // flag cleared between two overflows, and kept by a counter write
     u_adc.wait_frame(150);
+    flag_step("main_cleared", eco_plan[0], eco_plan[1]);
+
+    // template write and read-back while running
     u_ring.write(0, TEMPLATE_DATA, template_data(64'h0C3C_C3C3_5A5A_A5A5), 1'b1);
     u_ring.write_one(0, TEMPLATE_COPY, 16'h0001, 1'b1);
     u_ring.flush();
@@ -1147,6 +1224,7 @@
       repeat (64) @(posedge clk);
     end
     expect_register(4, STATUS, 16'h0003, 16'h0003);
+    flag_step("main_again", eco_plan[2], 1 << 30);
 
     drain("main");
     close_segment("main");
@@ -1172,9 +1250,83 @@
     setup_segment("main");
     u_check.ready(READY_LOW);
     u_adc.play(u_adc.frame_count);
+    flag_with_full_queues();
     u_adc.wait_frame(plan[0]);
     drain("main");
     close_segment("main");
+    flag_with_queued_records();
+  endtask
+
+  // clear the flags once the queues are full, then read them after overflows whose records
+  // the full queues drop
+  task automatic flag_with_full_queues();
+    logic [15:0] dropped[4];
+    logic [15:0] after;
+    int start;
+
+    // STATUS writes among dense overflows, some of which meet one in the same cycle
+    u_adc.wait_frame(eco_plan[11]);
+    start = u_adc.next_frame;
+    for (int write = 0; write < eco_plan[12]; write++)
+      u_ring.write_one(0, STATUS, 16'h0000, 1'b1);
+    u_ring.flush();
+    $display("flag: %0d STATUS writes among overflows in frames %0d to %0d", eco_plan[12], start,
+             u_adc.next_frame);
+    if (u_adc.next_frame >= eco_plan[0])
+      fail($sformatf("the STATUS writes ran until frame %0d", u_adc.next_frame));
+
+    u_adc.wait_frame(eco_plan[0]);
+    flag_step("main_full", eco_plan[0], eco_plan[1], 1'b0);
+    for (int lane = 0; lane < 4; lane++) begin
+      read_value(lane + 1, RECORD_DROP_COUNT, dropped[lane]);
+      if (dropped[lane] == 0)
+        fail($sformatf("lane %0d dropped no record before frame %0d", lane, u_adc.next_frame));
+    end
+    if (u_adc.next_frame > eco_plan[2])
+      fail($sformatf("the drop counts were read by frame %0d, after frame %0d", u_adc.next_frame,
+                     eco_plan[2]));
+    u_adc.wait_frame(eco_plan[3]);
+    flag_step("main_dropped", eco_plan[3], eco_plan[4]);
+    for (int lane = 0; lane < 4; lane++) begin
+      read_value(lane + 1, RECORD_DROP_COUNT, after);
+      $display("flag: lane %0d RECORD_DROP_COUNT %0d after the clear, %0d after the flag read",
+               lane, dropped[lane], after);
+      if (after <= dropped[lane])
+        fail($sformatf("lane %0d dropped no record between the clear and the flag read", lane));
+    end
+  endtask
+
+  // overflows after 1,000 cycles without ring traffic, then a clear while their records wait
+  // in the lanes' queues behind a full FIFO
+  task automatic flag_with_queued_records();
+    string kept;
+    logic [15:0] level;
+    longint quiet_from;
+    int sent;
+    core_reset_between();
+    kept = folder;
+    folder = eco_folder;
+    open_segment("stall");
+    setup_segment("stall");
+    u_check.ready(READY_LOW);
+    sent = u_ring.bytes_sent;
+    quiet_from = u_check.cycle;
+    u_adc.play(u_adc.frame_count);
+    u_adc.wait_frame(eco_plan[5]);
+    $display("flag: %0d cycles without ring traffic before the first read", u_check.cycle - quiet_from);
+    if (u_ring.bytes_sent != sent || u_check.cycle - quiet_from < 1000)
+      fail("the ring was not quiet for 1,000 cycles before the overflows");
+    flag_step("stall_quiet", eco_plan[5], eco_plan[6]);
+    u_adc.wait_frame(eco_plan[7]);
+    read_value(0, FIFO_LEVEL, level);
+    $display("flag: FIFO holds %0d rows at frame %0d", level, u_adc.next_frame);
+    if (level < eco_plan[8])
+      fail($sformatf("the FIFO holds only %0d rows before the last overflows", level));
+    u_adc.wait_frame(eco_plan[9]);
+    flag_step("stall_queued", eco_plan[9], eco_plan[10] - 1);
+    drain("stall");
+    close_segment("stall");
+    folder = kept;
   endtask
 
   task automatic run_noise();
@@ -1209,11 +1361,19 @@
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
     folder = {"tests/cases/", test};
-    foreach (plan[index])
+    eco_folder = {"tests/cases/eco1/", test};
+    foreach (plan[index]) begin
       plan[index] = 0;
+      eco_plan[index] = 0;
+    end
     $readmemh({folder, "/plan.hex"}, plan);
+    $readmemh({eco_folder, "/plan.hex"}, eco_plan);
     $readmemh({folder, "/templates.hex"}, templates);
     $display("run %s, clk period %.3f ns", test, clk_period);
+
+    // Let every other initial block run first, because the checker's own sets the ready mode
+    // that power_up() changes, and simulators order them differently.
+    #0;
     case (test)
       "workload": run_workload();
       "core_reset": run_core_reset();
@@ -1228,6 +1388,8 @@
       "record_overflow": run_record_overflow();
       default: fail("unknown test");
     endcase
+    if (flag_checks == 0)
+      fail("no STATUS[4] check ran");
     total = errors + u_ring.errors + u_check.errors;
     $display("run %s: %0d words, %0d fillers, %0d clusters matched, %0d errors",
              test, u_check.words, u_check.fillers, u_check.matched_clusters, total);
