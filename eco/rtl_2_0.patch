diff -ru a/rtl/gaggenau_trk.sv b/rtl/gaggenau_trk.sv
--- a/rtl/gaggenau_trk.sv
+++ b/rtl/gaggenau_trk.sv
@@ -1,7 +1,9 @@
 // Pilot-aided PPM slot and Doppler tracker
 
 module gaggenau_trk #(
-    parameter int HYPOTHESES = 3
+    parameter int HYPOTHESES = 3,
+    // TDC time units (10 ps) in one clk_core cycle: 1,000 at the 100 MHz grade
+    parameter int CYCLE_TICKS = 1000
 ) (
     input  logic        clk_core,
     input  logic        rst_n,
@@ -240,7 +242,8 @@
 
     // Input stage
     trk_input #(
-        .HYPOTHESES(H)
+        .HYPOTHESES(H),
+        .CYCLE_TICKS(CYCLE_TICKS)
     ) u_input (
         .clk           (clk_root),
         .rst_n         (rst_dom_n),
@@ -325,7 +328,8 @@
 
     // Pilot lookup and discriminator
     trk_pilot #(
-        .HYPOTHESES(H)
+        .HYPOTHESES(H),
+        .CYCLE_TICKS(CYCLE_TICKS)
     ) u_pilot (
         .clk           (clk_root),
         .rst_n         (rst_dom_n),
diff -ru a/rtl/trk_input.sv b/rtl/trk_input.sv
--- a/rtl/trk_input.sv
+++ b/rtl/trk_input.sv
@@ -1,7 +1,8 @@
 // Photon input and tracking control
 
 module trk_input #(
-    parameter int HYPOTHESES = 4
+    parameter int HYPOTHESES = 4,
+    parameter int CYCLE_TICKS = 1111
 ) (
     input  logic                     clk,
     input  logic                     rst_n,
@@ -39,7 +40,7 @@
     output logic                     busy
 );
 
-    localparam logic [31:0] TICKS_PER_CYCLE = 32'd1111;
+    localparam logic [31:0] TICKS_PER_CYCLE = 32'(CYCLE_TICKS);
     localparam logic [6:0]  MAX_PILOT_LEN   = 7'd64;
     localparam logic [2:0]  LAST_HYPOTHESIS = 3'(HYPOTHESES - 1);
 
diff -ru a/rtl/trk_pilot.sv b/rtl/trk_pilot.sv
--- a/rtl/trk_pilot.sv
+++ b/rtl/trk_pilot.sv
@@ -1,7 +1,8 @@
 // Pilot blocks and discriminator
 
 module trk_pilot #(
-    parameter int HYPOTHESES = 4
+    parameter int HYPOTHESES = 4,
+    parameter int CYCLE_TICKS = 1111
 ) (
     input  logic                     clk,
     input  logic                     rst_n,
@@ -47,7 +48,7 @@
 );
 
     // Closes wait this long past the block end, 16 cycles in 10 ps units
-    localparam logic [31:0] CLOSE_GUARD = 32'd17776;
+    localparam logic [31:0] CLOSE_GUARD = 32'(16 * CYCLE_TICKS);
 
     logic                        valid_in;
     logic                        past_in;
