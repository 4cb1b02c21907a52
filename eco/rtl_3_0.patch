diff -ruN a/rtl/gaggenau_trk.sv b/rtl/gaggenau_trk.sv
--- a/rtl/gaggenau_trk.sv
+++ b/rtl/gaggenau_trk.sv
@@ -1,9 +1,9 @@
 // Pilot-aided PPM slot and Doppler tracker
 
 module gaggenau_trk #(
-    parameter int HYPOTHESES = 3,
-    // TDC time units (10 ps) in one clk_core cycle: 1,000 at the 100 MHz grade
-    parameter int CYCLE_TICKS = 1000
+    parameter int HYPOTHESES = 4,
+    // TDC time units (10 ps) in one clk_core cycle at 90 MHz
+    parameter int CYCLE_TICKS = 1111
 ) (
     input  logic        clk_core,
     input  logic        rst_n,
diff -ruN a/rtl/trk_axi_regs.sv b/rtl/trk_axi_regs.sv
--- a/rtl/trk_axi_regs.sv
+++ b/rtl/trk_axi_regs.sv
@@ -93,7 +93,7 @@
     localparam logic [1:0] KIND_PILOT    = 2'd2;
     localparam logic [1:0] KIND_COUNT    = 2'd3;
 
-    localparam logic [31:0] BLOCK_ID = 32'h7472_6B03;
+    localparam logic [31:0] BLOCK_ID = 32'h7472_6B04;
 
     localparam logic [7:0] ADDRESS_ID              = 8'h00;
     localparam logic [7:0] ADDRESS_CONTROL         = 8'h04;
