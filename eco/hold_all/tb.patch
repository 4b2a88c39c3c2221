--- a/tb/gangkhar_ec_tb.sv
+++ b/tb/gangkhar_ec_tb.sv
@@ -39,7 +39,7 @@
   localparam logic [7:0] ADDR_INIT_DONE = 8'h0A;
   localparam logic [7:0] ADDR_RAM_ADDR = 8'h10;
   localparam logic [7:0] ADDR_RAM_DATA0 = 8'h11;
-  localparam logic [15:0] ID_VALUE = 16'hEC03;
+  localparam logic [15:0] ID_VALUE = 16'hEC04;
   localparam logic [15:0] STATUS_READY = 16'h0001;
   localparam logic [15:0] INIT_ALL_DONE = 16'h001F;
 
@@ -1007,8 +1007,7 @@
 
   // Register map
   function automatic bit used_address(input logic [7:0] address);
-    return address <= 8'h04 || address == 8'h06 || address == 8'h07 || (address >= 8'h08 && address <= 8'h0A) ||
-           (address >= 8'h10 && address <= 8'h14);
+    return address <= 8'h0A || (address >= 8'h10 && address <= 8'h14);
   endfunction
 
   task automatic check_register_map();
