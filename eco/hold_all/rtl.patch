--- a/rtl/ec_pkg.sv
+++ b/rtl/ec_pkg.sv
@@ -18,6 +18,7 @@
   localparam logic [7:0] ADDR_BOUND_FIXED = 8'h02;
   localparam logic [7:0] ADDR_NOISE_CFG = 8'h03;
   localparam logic [7:0] ADDR_DELTA_CFG = 8'h04;
+  localparam logic [7:0] ADDR_ADAPT_HOLD_ALL = 8'h05;
   localparam logic [7:0] ADDR_ADAPT_HOLD0 = 8'h06;
   localparam logic [7:0] ADDR_ADAPT_HOLD1 = 8'h07;
   localparam logic [7:0] ADDR_STATUS = 8'h08;
@@ -29,12 +30,13 @@
   localparam logic [7:0] ADDR_RAM_DATA2 = 8'h13;
   localparam logic [7:0] ADDR_RAM_DATA3 = 8'h14;
 
-  localparam logic [15:0] ID_VALUE = 16'hEC03;
+  localparam logic [15:0] ID_VALUE = 16'hEC04;
   localparam logic [3:0] NOISE_RATE_RESET = 4'd4;
   localparam logic [5:0] NOISE_MULT_RESET = 6'd6;
 
   // Error message as it leaves the merged can stage. held is the line's
-  // adaptation hold, read once as the message enters that stage.
+  // adaptation hold or the hold of every line, read once as the message
+  // enters that stage.
   typedef struct packed {
     logic        held;
     logic [4:0]  line;
--- a/rtl/ec_regfile.sv
+++ b/rtl/ec_regfile.sv
@@ -26,6 +26,7 @@
   output logic [5:0]  noise_mult,
   output logic [2:0]  delta_exponent,
   output logic [31:0] adapt_hold,
+  output logic        adapt_hold_all,
   output logic        restart_all,
   output logic        status_clear,
   output logic        ram_request,
@@ -52,6 +53,7 @@
       noise_mult <= NOISE_MULT_RESET;
       delta_exponent <= 3'd0;
       adapt_hold <= 32'd0;
+      adapt_hold_all <= 1'b0;
       ram_select <= 1'b0;
       ram_word <= 6'd0;
     end else if (write) begin
@@ -69,6 +71,9 @@
         ADDR_DELTA_CFG: begin
           delta_exponent <= access_wdata[2:0];
         end
+        ADDR_ADAPT_HOLD_ALL: begin
+          adapt_hold_all <= access_wdata[0];
+        end
         ADDR_ADAPT_HOLD0: begin
           adapt_hold[15:0] <= access_wdata;
         end
@@ -143,6 +148,9 @@
         ADDR_DELTA_CFG: begin
           access_rdata = {13'd0, delta_exponent};
         end
+        ADDR_ADAPT_HOLD_ALL: begin
+          access_rdata = {15'd0, adapt_hold_all};
+        end
         ADDR_ADAPT_HOLD0: begin
           access_rdata = adapt_hold[15:0];
         end
--- a/rtl/gangkhar_ec.sv
+++ b/rtl/gangkhar_ec.sv
@@ -243,6 +243,7 @@
   logic                        can_stage_valid;
   error_message_t              can_stage;
   logic [31:0]                 adapt_hold;
+  logic                        adapt_hold_all;
 
   // The partitions answer a fixed number of edges after their rx input, and
   // rx enters one partition per edge, so at most one can_valid is high.
@@ -258,7 +259,7 @@
         merge_message.bound = merge_message.bound | part_can_bound[p];
       end
     end
-    merge_message.held = adapt_hold[merge_message.line];
+    merge_message.held = adapt_hold[merge_message.line] | adapt_hold_all;
   end
 
   one_can_check: assert property (@(posedge core_clk) disable iff (!rst_n) (part_can_valid & (part_can_valid - 1'b1)) == '0);
@@ -394,6 +395,7 @@
     .noise_mult         (noise_mult),
     .delta_exponent     (delta_exponent),
     .adapt_hold         (adapt_hold),
+    .adapt_hold_all     (adapt_hold_all),
     .restart_all        (restart_all),
     .status_clear       (status_clear),
     .ram_request        (ram_request),
