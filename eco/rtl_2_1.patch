diff -ruN a/rtl/gaggenau_trk.sv b/rtl/gaggenau_trk.sv
--- a/rtl/gaggenau_trk.sv
+++ b/rtl/gaggenau_trk.sv
@@ -308,6 +308,7 @@
             .clk          (clk_root),
             .rst_n        (rst_dom_n),
             .test_mode    (test_mode),
+            .scan_en      (scan_en),
             .hit_valid    (hit_valid),
             .hit_in_block (hit_in_block),
             .hit_in_window(hit_in_window[h]),
@@ -334,6 +335,7 @@
         .clk           (clk_root),
         .rst_n         (rst_dom_n),
         .test_mode     (test_mode),
+        .scan_en       (scan_en),
         .map_valid     (map_valid),
         .map_past      (map_past),
         .map_symbol    (map_symbol),
@@ -452,6 +454,7 @@
         .clk_sym             (clk_sym_pack),
         .rst_n               (rst_dom_n),
         .test_mode           (test_mode),
+        .scan_en             (scan_en),
         .data_valid          (data_valid),
         .data_tag            (data_tag),
         .close_mark          (close_mark),
diff -ruN a/rtl/trk_hist_engine.sv b/rtl/trk_hist_engine.sv
--- a/rtl/trk_hist_engine.sv
+++ b/rtl/trk_hist_engine.sv
@@ -4,6 +4,7 @@
     input  logic        clk,
     input  logic        rst_n,
     input  logic        test_mode,
+    input  logic        scan_en,
     input  logic        hit_valid,
     input  logic        hit_in_block,
     input  logic        hit_in_window,
@@ -220,6 +221,7 @@
     trk_sram_512x32 u_ram (
         .clk      (clk),
         .test_mode(test_mode),
+        .scan_en  (scan_en),
         .p0_enable(port0_enable),
         .p0_write (1'b1),
         .p0_mask  (4'hF),
diff -ruN a/rtl/trk_packer.sv b/rtl/trk_packer.sv
--- a/rtl/trk_packer.sv
+++ b/rtl/trk_packer.sv
@@ -5,6 +5,7 @@
     input  logic        clk_sym,
     input  logic        rst_n,
     input  logic        test_mode,
+    input  logic        scan_en,
     input  logic        data_valid,
     input  logic [23:0] data_tag,
     input  logic        close_mark,
@@ -317,6 +318,7 @@
         trk_sram_256x32 u_ram (
             .clk      (clk),
             .test_mode(test_mode),
+            .scan_en  (scan_en),
             .p0_enable(port0_enable[bank]),
             .p0_write (port0_write[bank]),
             .p0_mask  (4'b1111),
diff -ruN a/rtl/trk_pilot.sv b/rtl/trk_pilot.sv
--- a/rtl/trk_pilot.sv
+++ b/rtl/trk_pilot.sv
@@ -7,6 +7,7 @@
     input  logic                     clk,
     input  logic                     rst_n,
     input  logic                     test_mode,
+    input  logic                     scan_en,
     input  logic [HYPOTHESES-1:0]    map_valid,
     input  logic [HYPOTHESES-1:0]    map_past,
     input  logic [HYPOTHESES*12-1:0] map_symbol,
@@ -175,6 +176,7 @@
     trk_sram_1024x8 u_ram (
         .clk      (clk),
         .test_mode(test_mode),
+        .scan_en  (scan_en),
         .p0_enable(memory_issue),
         .p0_write (mem_write),
         .p0_mask  (1'b1),
diff -ruN a/rtl/trk_sram_1024x8.sv b/rtl/trk_sram_1024x8.sv
--- a/rtl/trk_sram_1024x8.sv
+++ b/rtl/trk_sram_1024x8.sv
@@ -3,6 +3,7 @@
 module trk_sram_1024x8 (
     input  logic       clk,
     input  logic       test_mode,
+    input  logic       scan_en,
     input  logic       p0_enable,
     input  logic       p0_write,
     input  logic       p0_mask,
@@ -17,21 +18,46 @@
     logic p0_select_n;
     logic p0_write_n;
     logic p1_select_n;
+    logic access;
+    logic port0_clock;
+    logic port1_clock;
 
     // Keep both ports idle in test mode
     assign p0_select_n = ~(p0_enable & ~test_mode);
     assign p1_select_n = ~(p1_enable & ~test_mode);
     assign p0_write_n  = ~p0_write;
 
+    // Clock both ports in every cycle with an access on either port. The
+    // macro's Liberty charges each clock edge whether selected or not, and a
+    // port clocked without the other would keep a stale write in the
+    // macro's model, so the two gates share one enable. The enable leaves
+    // test_mode out: a constant enable in shift mode would stop the timer's
+    // clock at the gate, and the selects keep the macro idle in test mode.
+    assign access = p0_enable | p1_enable;
+
+    trk_clock_gate u_gate_port0 (
+        .clk        (clk),
+        .enable     (access),
+        .test_enable(scan_en),
+        .gated_clock(port0_clock)
+    );
+
+    trk_clock_gate u_gate_port1 (
+        .clk        (clk),
+        .enable     (access),
+        .test_enable(scan_en),
+        .gated_clock(port1_clock)
+    );
+
     sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
-        .clk0  (clk),
+        .clk0  (port0_clock),
         .csb0  (p0_select_n),
         .web0  (p0_write_n),
         .wmask0(p0_mask),
         .addr0 (p0_addr),
         .din0  (p0_wdata),
         .dout0 (p0_rdata),
-        .clk1  (clk),
+        .clk1  (port1_clock),
         .csb1  (p1_select_n),
         .addr1 (p1_addr),
         .dout1 (p1_rdata)
diff -ruN a/rtl/trk_sram_256x32.sv b/rtl/trk_sram_256x32.sv
--- a/rtl/trk_sram_256x32.sv
+++ b/rtl/trk_sram_256x32.sv
@@ -3,6 +3,7 @@
 module trk_sram_256x32 (
     input  logic        clk,
     input  logic        test_mode,
+    input  logic        scan_en,
     input  logic        p0_enable,
     input  logic        p0_write,
     input  logic [3:0]  p0_mask,
@@ -17,21 +18,46 @@
     logic p0_select_n;
     logic p0_write_n;
     logic p1_select_n;
+    logic access;
+    logic port0_clock;
+    logic port1_clock;
 
     // Keep both ports idle in test mode
     assign p0_select_n = ~(p0_enable & ~test_mode);
     assign p1_select_n = ~(p1_enable & ~test_mode);
     assign p0_write_n  = ~p0_write;
 
+    // Clock both ports in every cycle with an access on either port. The
+    // macro's Liberty charges each clock edge whether selected or not, and a
+    // port clocked without the other would keep a stale write in the
+    // macro's model, so the two gates share one enable. The enable leaves
+    // test_mode out: a constant enable in shift mode would stop the timer's
+    // clock at the gate, and the selects keep the macro idle in test mode.
+    assign access = p0_enable | p1_enable;
+
+    trk_clock_gate u_gate_port0 (
+        .clk        (clk),
+        .enable     (access),
+        .test_enable(scan_en),
+        .gated_clock(port0_clock)
+    );
+
+    trk_clock_gate u_gate_port1 (
+        .clk        (clk),
+        .enable     (access),
+        .test_enable(scan_en),
+        .gated_clock(port1_clock)
+    );
+
     sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
-        .clk0  (clk),
+        .clk0  (port0_clock),
         .csb0  (p0_select_n),
         .web0  (p0_write_n),
         .wmask0(p0_mask),
         .addr0 (p0_addr),
         .din0  (p0_wdata),
         .dout0 (p0_rdata),
-        .clk1  (clk),
+        .clk1  (port1_clock),
         .csb1  (p1_select_n),
         .addr1 (p1_addr),
         .dout1 (p1_rdata)
diff -ruN a/rtl/trk_sram_512x32.sv b/rtl/trk_sram_512x32.sv
--- a/rtl/trk_sram_512x32.sv
+++ b/rtl/trk_sram_512x32.sv
@@ -3,6 +3,7 @@
 module trk_sram_512x32 (
     input  logic        clk,
     input  logic        test_mode,
+    input  logic        scan_en,
     input  logic        p0_enable,
     input  logic        p0_write,
     input  logic [3:0]  p0_mask,
@@ -17,21 +18,46 @@
     logic p0_select_n;
     logic p0_write_n;
     logic p1_select_n;
+    logic access;
+    logic port0_clock;
+    logic port1_clock;
 
     // Keep both ports idle in test mode
     assign p0_select_n = ~(p0_enable & ~test_mode);
     assign p1_select_n = ~(p1_enable & ~test_mode);
     assign p0_write_n  = ~p0_write;
 
+    // Clock both ports in every cycle with an access on either port. The
+    // macro's Liberty charges each clock edge whether selected or not, and a
+    // port clocked without the other would keep a stale write in the
+    // macro's model, so the two gates share one enable. The enable leaves
+    // test_mode out: a constant enable in shift mode would stop the timer's
+    // clock at the gate, and the selects keep the macro idle in test mode.
+    assign access = p0_enable | p1_enable;
+
+    trk_clock_gate u_gate_port0 (
+        .clk        (clk),
+        .enable     (access),
+        .test_enable(scan_en),
+        .gated_clock(port0_clock)
+    );
+
+    trk_clock_gate u_gate_port1 (
+        .clk        (clk),
+        .enable     (access),
+        .test_enable(scan_en),
+        .gated_clock(port1_clock)
+    );
+
     sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-        .clk0  (clk),
+        .clk0  (port0_clock),
         .csb0  (p0_select_n),
         .web0  (p0_write_n),
         .wmask0(p0_mask),
         .addr0 (p0_addr),
         .din0  (p0_wdata),
         .dout0 (p0_rdata),
-        .clk1  (clk),
+        .clk1  (port1_clock),
         .csb1  (p1_select_n),
         .addr1 (p1_addr),
         .dout1 (p1_rdata)
