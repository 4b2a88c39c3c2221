--- a/rtl/ec_pkg.sv
+++ b/rtl/ec_pkg.sv
@@ -18,6 +18,8 @@
   localparam logic [7:0] ADDR_BOUND_FIXED = 8'h02;
   localparam logic [7:0] ADDR_NOISE_CFG = 8'h03;
   localparam logic [7:0] ADDR_DELTA_CFG = 8'h04;
+  localparam logic [7:0] ADDR_ADAPT_HOLD0 = 8'h06;
+  localparam logic [7:0] ADDR_ADAPT_HOLD1 = 8'h07;
   localparam logic [7:0] ADDR_STATUS = 8'h08;
   localparam logic [7:0] ADDR_STATUS_CLEAR = 8'h09;
   localparam logic [7:0] ADDR_INIT_DONE = 8'h0A;
@@ -27,12 +29,14 @@
   localparam logic [7:0] ADDR_RAM_DATA2 = 8'h13;
   localparam logic [7:0] ADDR_RAM_DATA3 = 8'h14;
 
-  localparam logic [15:0] ID_VALUE = 16'hEC01;
+  localparam logic [15:0] ID_VALUE = 16'hEC02;
   localparam logic [3:0] NOISE_RATE_RESET = 4'd4;
   localparam logic [5:0] NOISE_MULT_RESET = 6'd6;
 
-  // Error message as it leaves the merged can stage
+  // Error message as it leaves the merged can stage. held is the line's
+  // adaptation hold, read once as the message enters that stage.
   typedef struct packed {
+    logic        held;
     logic [4:0]  line;
     logic        seq;
     logic        flag;
--- a/rtl/ec_regfile.sv
+++ b/rtl/ec_regfile.sv
@@ -25,6 +25,7 @@
   output logic [3:0]  noise_rate,
   output logic [5:0]  noise_mult,
   output logic [2:0]  delta_exponent,
+  output logic [31:0] adapt_hold,
   output logic        restart_all,
   output logic        status_clear,
   output logic        ram_request,
@@ -50,6 +51,7 @@
       noise_rate <= NOISE_RATE_RESET;
       noise_mult <= NOISE_MULT_RESET;
       delta_exponent <= 3'd0;
+      adapt_hold <= 32'd0;
       ram_select <= 1'b0;
       ram_word <= 6'd0;
     end else if (write) begin
@@ -67,6 +69,12 @@
         ADDR_DELTA_CFG: begin
           delta_exponent <= access_wdata[2:0];
         end
+        ADDR_ADAPT_HOLD0: begin
+          adapt_hold[15:0] <= access_wdata;
+        end
+        ADDR_ADAPT_HOLD1: begin
+          adapt_hold[31:16] <= access_wdata;
+        end
         ADDR_RAM_ADDR: begin
           ram_select <= access_wdata[8];
           ram_word <= access_wdata[5:0];
@@ -135,6 +143,12 @@
         ADDR_DELTA_CFG: begin
           access_rdata = {13'd0, delta_exponent};
         end
+        ADDR_ADAPT_HOLD0: begin
+          access_rdata = adapt_hold[15:0];
+        end
+        ADDR_ADAPT_HOLD1: begin
+          access_rdata = adapt_hold[31:16];
+        end
         ADDR_STATUS: begin
           access_rdata = {part_late_step, part_rx_error, part_ref_error, 2'd0, overrun, ready};
         end
--- a/rtl/ec_solver.sv
+++ b/rtl/ec_solver.sv
@@ -266,6 +266,9 @@
 
   localparam int TAG_LAST = 17;
 
+  // A held line's message gives no step and leaves its noise mean alone
+  logic [2:1] tag_hold;
+
   logic [TAG_LAST:1][4:0] tag_line;
   logic [TAG_LAST:1]      tag_seq;
   logic [TAG_LAST:1]      tag_flag;
@@ -292,7 +295,9 @@
     error_mag2 <= error_mag1;
     tag_line[1] <= head.line;
     tag_seq[1] <= head.seq;
-    tag_flag[1] <= head.flag;
+    tag_flag[1] <= head.flag & ~head.held;
+    tag_hold[1] <= head.held;
+    tag_hold[2] <= tag_hold[1];
     for (int k = 2; k <= TAG_LAST; k++) begin
       tag_line[k] <= tag_line[k-1];
       tag_seq[k] <= tag_seq[k-1];
@@ -310,6 +315,7 @@
     .rst_n              (rst_n),
     .valid_in           (service_valid2),
     .line_in            (tag_line[2]),
+    .hold_in            (tag_hold[2]),
     .error_mag          (error_mag2),
     .mean_word          (noise_word[23:0]),
     .restart_all        (restart_all),
--- a/rtl/ec_noise.sv
+++ b/rtl/ec_noise.sv
@@ -2,12 +2,13 @@
 // mean of |e| (16 integer and 8 fraction bits) moves towards each new |e| by
 // a shift-only rate, and the bound is that mean times a register-set factor
 // unless a fixed bound is selected. A line whose restart bit is set starts
-// again from a mean of zero.
+// again from a mean of zero, and a held line keeps its mean.
 module ec_noise (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        valid_in,
   input  logic [4:0]  line_in,
+  input  logic        hold_in,
   input  logic [16:0] error_mag,
   input  logic [23:0] mean_word,
   input  logic        restart_all,
@@ -46,7 +47,7 @@
   always_ff @(posedge clk) begin
     difference_line <= line_in;
     difference_mean <= mean_old;
-    difference <= signed'({1'b0, error_mag, 8'd0}) - signed'({2'b00, mean_old});
+    difference <= hold_in ? 26'sd0 : signed'({1'b0, error_mag, 8'd0}) - signed'({2'b00, mean_old});
   end
 
   // Mean update
--- a/rtl/gangkhar_ec.sv
+++ b/rtl/gangkhar_ec.sv
@@ -242,6 +242,7 @@
   error_message_t              merge_message;
   logic                        can_stage_valid;
   error_message_t              can_stage;
+  logic [31:0]                 adapt_hold;
 
   // The partitions answer a fixed number of edges after their rx input, and
   // rx enters one partition per edge, so at most one can_valid is high.
@@ -257,6 +258,7 @@
         merge_message.bound = merge_message.bound | part_can_bound[p];
       end
     end
+    merge_message.held = adapt_hold[merge_message.line];
   end
 
   one_can_check: assert property (@(posedge core_clk) disable iff (!rst_n) (part_can_valid & (part_can_valid - 1'b1)) == '0);
@@ -391,6 +393,7 @@
     .noise_rate         (noise_rate),
     .noise_mult         (noise_mult),
     .delta_exponent     (delta_exponent),
+    .adapt_hold         (adapt_hold),
     .restart_all        (restart_all),
     .status_clear       (status_clear),
     .ram_request        (ram_request),
