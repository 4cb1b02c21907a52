diff -ruN a/tb/gaggenau_trk_tb.sv b/tb/gaggenau_trk_tb.sv
--- a/tb/gaggenau_trk_tb.sv
+++ b/tb/gaggenau_trk_tb.sv
@@ -232,6 +232,8 @@
   int  first_accept  = -1;
   int  last_accept   = -1;
   int  photons_total = 0;
+  int  count_lost    = 0;
+  int  bursts        = 0;
 
   // register shadows and the copy taken when tracking starts
   logic [31:0] control_shadow = 32'h0000_4000;
@@ -569,7 +571,8 @@
       foreach (words[i]) begin
         if (i >= 2 && i < 7 && !(kind == "ph" && i == 4) && !(kind == "pin" && i == 2) &&
             !(kind == "mark" && i == 2) && !(kind == "wr" && i == 6) &&
-            !(kind == "rd" && i == 5) && !(kind == "scan" && i == 2) && !(kind == "fill" && i == 2))
+            !(kind == "rd" && i == 5) && !(kind == "scan" && i == 2) && !(kind == "fill" && i == 2) &&
+            !(kind == "burst" && i == 6))
           ok = ok & hex_word(words[i], values[i]);
       end
       if (!ok) begin
@@ -582,11 +585,12 @@
 
       if (kind == "ph") begin
         input_line_t item;
-        if (words.size() != 5 || !(words[4] == "d" || words[4] == "p" || words[4] == "x")) begin
+        if (words.size() != 5 || !(words[4] == "d" || words[4] == "p" || words[4] == "x" ||
+                                   words[4] == "l")) begin
           fail($sformatf("%s line %0d: bad photon line", path, line_number));
           continue;
         end
-        if (inputs.size() > 0 && inputs[$].cycle == cycle)
+        if (inputs.size() > 0 && inputs[$].cycle >= cycle)
           fail($sformatf("%s line %0d: second input line in cycle %0d", path, line_number, cycle));
         item.cycle   = cycle;
         item.photon  = 1'b1;
@@ -601,7 +605,7 @@
           fail($sformatf("%s line %0d: bad drop line", path, line_number));
           continue;
         end
-        if (inputs.size() > 0 && inputs[$].cycle == cycle)
+        if (inputs.size() > 0 && inputs[$].cycle >= cycle)
           fail($sformatf("%s line %0d: second input line in cycle %0d", path, line_number, cycle));
         item.cycle   = cycle;
         item.photon  = 1'b0;
@@ -609,6 +613,25 @@
         item.drop    = values[2][3:0];
         item.verdict = 8'h20;
         inputs.push_back(item);
+      end else if (kind == "burst") begin
+        input_line_t item;
+        if (words.size() != 7 || values[2] == 0 || values[2] > 96'h0100_0000 || values[5] > 15 ||
+            !(words[6] == "p" || words[6] == "x" || words[6] == "l")) begin
+          fail($sformatf("%s line %0d: bad burst line", path, line_number));
+          continue;
+        end
+        if (inputs.size() > 0 && inputs[$].cycle >= cycle)
+          fail($sformatf("%s line %0d: second input line in cycle %0d", path, line_number, cycle));
+        bursts++;
+        for (int n = 0; n < int'(values[2]); n++) begin
+          item.cycle   = cycle + n;
+          item.photon  = 1'b1;
+          item.ts      = values[3][31:0] + 32'(n) * values[4][31:0];
+          item.drop    = values[5][3:0];
+          item.verdict = words[6][0];
+          inputs.push_back(item);
+          photons_total++;
+        end
       end else if (kind == "pin") begin
         pin_line_t item;
         item.cycle = cycle;
@@ -784,6 +807,44 @@
     forever #20.0 scan_clk = ~scan_clk;
   end
 
+  // While scan_en holds every clock gate open in test mode, cfg_clk_out and
+  // sym_clk_out must pulse with every scan_clk edge. An edge is judged only if
+  // scan_en was 1 at the edge before it and through the low phase between,
+  // when the gates' latches take it.
+  logic scan_en_low  = 1'b0;
+  logic scan_en_edge = 1'b0;
+  int   shift_edges  = 0;
+  int   shift_misses = 0;
+  int   shifts       = 0;
+  int   shift_start  = 0;
+
+  always @(negedge scan_clk) scan_en_low = scan_en;
+
+  always @(posedge scan_clk) begin
+    if (test_mode && scan_en && scan_en_low && scan_en_edge) begin
+      #1.0;
+      shift_edges++;
+      if (cfg_clk_out !== 1'b1 || sym_clk_out !== 1'b1) begin
+        shift_misses++;
+        fail($sformatf("scan_clk edge in a shift with cfg_clk_out %b and sym_clk_out %b, not both 1",
+                       cfg_clk_out, sym_clk_out));
+      end
+    end
+    scan_en_edge = scan_en;
+  end
+
+  task automatic follow_scan_en(int cycle, logic level);
+    if (level && !scan_en) begin
+      shift_start = shift_edges;
+      $display("cycle %0d: scan_en set%s", cycle, test_mode ? ", a shift on scan_clk" : "");
+    end else if (!level && scan_en && test_mode) begin
+      shifts++;
+      $display("cycle %0d: scan_en clear after %0d scan_clk edges", cycle, shift_edges - shift_start);
+      if (shift_edges == shift_start)
+        fail("a shift ended with no scan_clk edge judged");
+    end
+  endtask
+
   // Inputs and pins
 
   task automatic note_release(int cycle);
@@ -791,6 +852,7 @@
     count_pilot   = 0;
     count_dropped = 0;
     count_tdc     = 0;
+    count_lost    = 0;
     first_accept  = -1;
     last_accept   = -1;
     $display("cycle %0d: rst_n released", cycle);
@@ -862,7 +924,10 @@
           else if (!item.level && test_mode) leave_test_mode(cycle);
           test_mode = item.level;
         end
-        default:       scan_en = item.level;
+        default: begin
+          follow_scan_en(cycle, item.level);
+          scan_en = item.level;
+        end
       endcase
       if (test_mode || scan_en) begin
         if (clock_state != clock_paused)
@@ -893,9 +958,10 @@
             count_data++;
           end
           8'h70:   count_pilot++;
+          8'h6c:   count_lost++;
           default: count_dropped++;
         endcase
-        if (item.verdict != 8'h78) begin
+        if (item.verdict != 8'h78 && item.verdict != 8'h6c) begin
           if (first_accept < 0) first_accept = cycle;
           last_accept = cycle;
         end
@@ -2143,6 +2209,12 @@
     if (test_windows > 0)
       $display("summary: %0d test-mode windows, %0d accesses on scan_clk, %0d SRAM selects in them",
                test_windows, scan_accesses, test_selects);
+    if (shifts > 0)
+      $display("summary: %0d shifts, %0d scan_clk edges in them, %0d without both divided clocks",
+               shifts, shift_edges, shift_misses);
+    if (bursts > 0 || count_lost > 0)
+      $display("summary: %0d burst lines, %0d photons lost in reset since the last release",
+               bursts, count_lost);
     if (fills.size() > 0)
       $display("summary: %0d histogram fills", next_fill);
     if (late_starts > 0)
