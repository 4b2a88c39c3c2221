--- a/tb/gangkhar_ec_tb.sv
+++ b/tb/gangkhar_ec_tb.sv
@@ -12,6 +12,10 @@
   // Two synchronizer flops, two distribution stages and one cycle per bank word
   localparam int INIT_CYCLES = 260;
   localparam int ACK_GRACE = 3;
+  // The model takes a hold write as performed 11 to 16 edges after its stim
+  // edge, which this bench's handshake gives with the acknowledge 30 to 35
+  // edges after that edge. A later acknowledge may have landed outside it.
+  localparam int HOLD_ACK_LAST = 35;
   localparam int ACK_TIMEOUT = 400;
   localparam int JUNK_CYCLES = 200;
   localparam int STIM_DEPTH = 65536;
@@ -28,12 +32,14 @@
   localparam logic [7:0] ADDR_BOUND_FIXED = 8'h02;
   localparam logic [7:0] ADDR_NOISE_CFG = 8'h03;
   localparam logic [7:0] ADDR_DELTA_CFG = 8'h04;
+  localparam logic [7:0] ADDR_ADAPT_HOLD0 = 8'h06;
+  localparam logic [7:0] ADDR_ADAPT_HOLD1 = 8'h07;
   localparam logic [7:0] ADDR_STATUS = 8'h08;
   localparam logic [7:0] ADDR_STATUS_CLEAR = 8'h09;
   localparam logic [7:0] ADDR_INIT_DONE = 8'h0A;
   localparam logic [7:0] ADDR_RAM_ADDR = 8'h10;
   localparam logic [7:0] ADDR_RAM_DATA0 = 8'h11;
-  localparam logic [15:0] ID_VALUE = 16'hEC01;
+  localparam logic [15:0] ID_VALUE = 16'hEC02;
   localparam logic [15:0] STATUS_READY = 16'h0001;
   localparam logic [15:0] INIT_ALL_DONE = 16'h001F;
 
@@ -419,13 +425,15 @@
   endtask
 
   // Shadow of the read/write registers
-  logic [15:0] shadow [5];
-  localparam logic [7:0] RW_ADDRESS [5] = '{ADDR_CONTROL, ADDR_BOUND_FIXED, ADDR_NOISE_CFG, ADDR_DELTA_CFG, ADDR_RAM_ADDR};
-  localparam logic [15:0] RW_RESET [5] = '{16'h0000, 16'h0000, 16'h0604, 16'h0000, 16'h0000};
-  localparam logic [15:0] RW_MASK [5] = '{16'h0001, 16'hFFFF, 16'h3F0F, 16'h0007, 16'h013F};
+  localparam int RW_COUNT = 7;
+  logic [15:0] shadow [RW_COUNT];
+  localparam logic [7:0] RW_ADDRESS [RW_COUNT] = '{ADDR_CONTROL, ADDR_BOUND_FIXED, ADDR_NOISE_CFG, ADDR_DELTA_CFG,
+                                                   ADDR_RAM_ADDR, ADDR_ADAPT_HOLD0, ADDR_ADAPT_HOLD1};
+  localparam logic [15:0] RW_RESET [RW_COUNT] = '{16'h0000, 16'h0000, 16'h0604, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
+  localparam logic [15:0] RW_MASK [RW_COUNT] = '{16'h0001, 16'hFFFF, 16'h3F0F, 16'h0007, 16'h013F, 16'hFFFF, 16'hFFFF};
 
   function automatic int rw_index(input logic [7:0] address);
-    for (int i = 0; i < 5; i++)
+    for (int i = 0; i < RW_COUNT; i++)
       if (RW_ADDRESS[i] == address)
         return i;
     return -1;
@@ -439,12 +447,12 @@
   endtask
 
   task automatic shadow_reset();
-    for (int i = 0; i < 5; i++)
+    for (int i = 0; i < RW_COUNT; i++)
       shadow[i] = RW_RESET[i];
   endtask
 
   task automatic check_registers(input logic [7:0] skip, input string what);
-    for (int i = 0; i < 5; i++)
+    for (int i = 0; i < RW_COUNT; i++)
       if (RW_ADDRESS[i] != skip)
         reg_expect(RW_ADDRESS[i], shadow[i], 16'hFFFF, what);
   endtask
@@ -571,6 +579,10 @@
   endtask
 
   // Case files
+  function automatic bit hold_access(input logic [7:0] address);
+    return address == ADDR_ADAPT_HOLD0 || address == ADDR_ADAPT_HOLD1;
+  endfunction
+
   task automatic load_case(input string name);
     string stim_file;
     string exp_file;
@@ -632,7 +644,8 @@
       fail($sformatf("%s has no end word", stim_file));
     last_event_edge = previous_edge;
 
-    // Deadline of each access: the edge of the next event of any kind
+    // Deadline of each access: the edge of the next event of any kind, or of the next access for a
+    // hold access, which may land in traffic
     begin
       int next_traffic;
       int next_edge;
@@ -640,7 +653,7 @@
       for (int a = 0; a < access_count; a++) begin
         while (next_traffic < traffic_count && traffic_edge[next_traffic] < access_edge[a])
           next_traffic++;
-        next_edge = next_traffic < traffic_count ? traffic_edge[next_traffic] : -1;
+        next_edge = next_traffic < traffic_count && !hold_access(access_addr[a]) ? traffic_edge[next_traffic] : -1;
         if (a + 1 < access_count && (next_edge < 0 || access_edge[a + 1] < next_edge))
           next_edge = access_edge[a + 1];
         access_deadline[a] = next_edge;
@@ -670,9 +683,11 @@
     replay_on = 1'b1;
   endtask
 
-  // Register events of the case, each in the gap that starts at its edge
+  // Register events of the case, each in the gap that starts at its edge. The release 1.0 cases hold
+  // that release's ID, so an ID read is checked against this bench's own.
   task automatic run_accesses(input int stop_edge);
     logic [15:0] data;
+    logic [15:0] expected;
     while (access_ptr < access_count && access_edge[access_ptr] < stop_edge) begin
       wait_cycle(base + access_edge[access_ptr]);
       wait (!port_busy);
@@ -690,10 +705,14 @@
         fail($sformatf("access %0d to %02h at edge %0d acknowledged at edge %0d, after the next event at %0d",
                        access_ptr, access_addr[access_ptr], access_edge[access_ptr], last_ack_cycle - base,
                        access_deadline[access_ptr]));
-      if (access_kind[access_ptr] == KIND_READ && (last_rdata & access_mask[access_ptr]) !== (access_data[access_ptr] & access_mask[access_ptr]))
+      if (hold_access(access_addr[access_ptr]) && last_ack_cycle > base + access_edge[access_ptr] + HOLD_ACK_LAST)
+        fail($sformatf("hold access %0d at edge %0d acknowledged %0d edges later, beyond the %0d that the model assumes",
+                       access_ptr, access_edge[access_ptr], last_ack_cycle - base - access_edge[access_ptr], HOLD_ACK_LAST));
+      expected = access_addr[access_ptr] == ADDR_ID ? ID_VALUE : access_data[access_ptr];
+      if (access_kind[access_ptr] == KIND_READ && (last_rdata & access_mask[access_ptr]) !== (expected & access_mask[access_ptr]))
         fail($sformatf("access %0d at edge %0d: register %02h reads %04h, expected %04h (mask %04h)",
                        access_ptr, access_edge[access_ptr], access_addr[access_ptr], last_rdata,
-                       access_data[access_ptr], access_mask[access_ptr]));
+                       expected, access_mask[access_ptr]));
       access_ptr++;
     end
   endtask
@@ -988,7 +1007,8 @@
 
   // Register map
   function automatic bit used_address(input logic [7:0] address);
-    return address <= 8'h04 || (address >= 8'h08 && address <= 8'h0A) || (address >= 8'h10 && address <= 8'h14);
+    return address <= 8'h04 || address == 8'h06 || address == 8'h07 || (address >= 8'h08 && address <= 8'h0A) ||
+           (address >= 8'h10 && address <= 8'h14);
   endfunction
 
   task automatic check_register_map();
@@ -1008,7 +1028,7 @@
       reg_expect(ADDR_RAM_DATA0 + 8'(i), 16'h0000, 16'hFFFF, "cleared correlation word");
 
     // Every bit of every read/write register
-    for (int i = 0; i < 5; i++) begin
+    for (int i = 0; i < RW_COUNT; i++) begin
       for (int bit_index = 0; bit_index <= 17; bit_index++) begin
         pattern = bit_index < 16 ? 16'h0001 << bit_index : bit_index == 16 ? 16'hFFFF : 16'($urandom);
         reg_write(RW_ADDRESS[i], pattern);
@@ -1377,6 +1397,70 @@
     expect_clean_status("after the register port traffic");
   endtask
 
+  // Hold registers against the resets: a lone reg_rst_n keeps them, also in traffic while lines are
+  // held, and core_rst_n clears them, after which every line adapts again.
+  localparam int HOLD_RESET_ROOM = 200;
+
+  int hold_resets_in_traffic = 0;
+
+  task automatic expect_hold_registers(input string what);
+    reg_transfer(1'b0, ADDR_ADAPT_HOLD0, 16'($urandom), 1'b1);
+    if (!last_finished || last_rdata !== shadow[rw_index(ADDR_ADAPT_HOLD0)])
+      fail($sformatf("%s: first access after reg_rst_n read ADAPT_HOLD0 = %04h, expected %04h", what, last_rdata,
+                     shadow[rw_index(ADDR_ADAPT_HOLD0)]));
+    reg_expect(ADDR_ADAPT_HOLD1, shadow[rw_index(ADDR_ADAPT_HOLD1)], 16'hFFFF, what);
+  endtask
+
+  // Behind each hold write of the case, while the next access is far enough away
+  task automatic reg_resets_after_hold_writes();
+    int done;
+    done = 0;
+    while (access_ptr < access_count) begin
+      wait (access_ptr > done);
+      done = access_ptr;
+      if (!hold_access(access_addr[done - 1]))
+        continue;
+      if (done < access_count && base + access_edge[done] - cycle < HOLD_RESET_ROOM)
+        continue;
+      wait (!port_busy);
+      port_busy = 1'b1;
+      pulse_reset(RESET_REG);
+      expect_hold_registers($sformatf("after reg_rst_n behind hold access %0d", done - 1));
+      port_busy = 1'b0;
+      hold_resets_in_traffic++;
+    end
+  endtask
+
+  task automatic run_hold_resets();
+    watchdog_cycle = cycle + 400000;
+    reg_write(ADDR_ADAPT_HOLD0, random_value(16'hFFFF, 16'h0000));
+    reg_write(ADDR_ADAPT_HOLD1, random_value(16'hFFFF, 16'h0000));
+    pulse_reset(RESET_REG);
+    expect_hold_registers("after a lone reg_rst_n");
+    check_registers(8'hFF, "after a lone reg_rst_n with lines held");
+    reg_write(ADDR_ADAPT_HOLD0, 16'h0000);
+    reg_write(ADDR_ADAPT_HOLD1, 16'h0000);
+
+    load_case("hold");
+    start_replay(1'b1);
+    fork
+      run_accesses(32'h7FFFFFFF);
+      reg_resets_after_hold_writes();
+    join
+    finish_replay();
+    if (hold_resets_in_traffic == 0)
+      fail("no reg_rst_n while lines were held");
+    expect_clean_status("after the hold case with reg resets");
+
+    reg_write(ADDR_ADAPT_HOLD0, 16'hFFFF);
+    reg_write(ADDR_ADAPT_HOLD1, 16'hFFFF);
+    pulse_reset(RESET_CORE);
+    wait_ready(1'b1);
+    check_registers(8'hFF, "after core_rst_n with every line held");
+    run_case("post_reset");
+    expect_clean_status("after post_reset");
+  endtask
+
   // Runs
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1391,7 +1475,8 @@
         report_throughput();
         expect_clean_status("after virus");
       end
-      "traffic", "impulse", "correlated", "neighbours", "bounds", "deadline": begin
+      "traffic", "impulse", "correlated", "neighbours", "bounds", "deadline", "hold", "hold_all", "hold_phases",
+      "hold_edges": begin
         run_case(test_name);
         expect_clean_status({"after ", test_name});
       end
@@ -1405,6 +1490,8 @@
         run_reset_test(RESET_BOTH);
       "regport":
         run_regport();
+      "hold_resets":
+        run_hold_resets();
       default:
         fail({"unknown test ", test_name});
     endcase
