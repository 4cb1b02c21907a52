diff -ruN a/tb/gaggenau_trk_tb.sv b/tb/gaggenau_trk_tb.sv
--- a/tb/gaggenau_trk_tb.sv
+++ b/tb/gaggenau_trk_tb.sv
@@ -129,6 +129,8 @@
     bit          given_delay;
     bit          cut;
     logic [7:0]  ready;
+    int          hold;
+    bit          overlap;
     int          gap;
     int          first_edge;
     int          second_edge;
@@ -258,6 +260,7 @@
 
   // AXI timing drawn from the seed, as the case generator draws it
   localparam int ready_edges = 8;
+  localparam int hold_edges  = 57;
   int unsigned draw_state     = 1;
   int          orders[3]      = '{0, 0, 0};
   int          b_stall_edges  = 0;
@@ -266,6 +269,12 @@
   int          cut_accesses   = 0;
   int          edges_checked  = 0;
   int          beside_pairs   = 0;
+  int          open_groups    = 0;
+  int          open_starts    = 0;
+  int          open_while     = 0;
+  int          longest_hold   = 0;
+  int          longest_wait   = 0;
+  bit          first_open     = 1'b0;
   int          idle_edges     = 1 << 20;
 
   // channel state as the slave must hold it
@@ -462,19 +471,21 @@
     int          base;
     bit          ok;
 
-    base = write ? 6 : 5;
-    if (words.size() != (write ? 13 : 10)) begin
+    base = write ? 7 : 5;
+    if (words.size() != (write ? 14 : 11)) begin
       fail($sformatf("%s line %0d: bad AXI line", path, line_number));
       return;
     end
     item.delay = 0;
     ok = 1'b1;
     if (write) ok = signed_word(words[6], item.delay);
-    ok = ok && hex_word(words[base + (write ? 1 : 0)], number);
+    ok = ok && hex_word(words[base], number);
     item.ready = number[7:0];
-    ok = ok && decimal_word(words[base + (write ? 2 : 1)], number);
+    ok = ok && decimal_word(words[base + 1], number) && number <= 96'(axi_timeout);
+    item.hold = int'(number);
+    ok = ok && decimal_word(words[base + 2], number);
     item.gap = int'(number);
-    ok = ok && decimal_word(words[base + (write ? 3 : 2)], number);
+    ok = ok && decimal_word(words[base + 3], number);
     item.first_edge = int'(number);
     item.second_edge = 0;
     if (write) begin
@@ -490,6 +501,7 @@
     end
 
     item.beside      = 1'b0;
+    item.overlap     = 1'b0;
     item.fixed       = 1'b0;
     item.given_delay = 1'b0;
     item.cut         = 1'b0;
@@ -497,6 +509,7 @@
       for (int i = 0; i < flags.len(); i++) begin
         case (flags[i])
           "w": item.beside = !write;
+          "o": item.overlap = 1'b1;
           "f": item.fixed = 1'b1;
           "d": item.given_delay = write;
           "c": item.cut = 1'b1;
@@ -513,6 +526,16 @@
                      path, line_number));
       return;
     end
+
+    // An o line starts a run on the other channel than the line before it, which
+    // has no read beside it, or goes on with the run
+    if (item.overlap && (axi_ops.size() == 0 || axi_ops[$].scan || axi_ops[$].beside ||
+                         (axi_ops[$].overlap ? axi_ops[$].write != write
+                                             : axi_ops[$].write == write))) begin
+      fail($sformatf("%s line %0d: an o line follows no open operation of the other channel",
+                     path, line_number));
+      return;
+    end
     item.cycle    = cycle;
     item.line     = line_number;
     item.write    = write;
@@ -632,6 +655,8 @@
         item.given_delay = 1'b0;
         item.cut      = 1'b0;
         item.ready    = 8'hff;
+        item.hold     = 0;
+        item.overlap  = 1'b0;
         item.gap      = 0;
         item.first_edge  = 0;
         item.second_edge = 0;
@@ -1313,11 +1338,13 @@
 
   // Check the clk_cfg edge after the handshake from which a response is
   // presented. Leave it open where a reset or test pin acted from four cycles
-  // before the handshake on, because the interface gives no edge there.
+  // before the handshake on, and for a memory write that may wait behind a
+  // memory read, because the interface gives no edge there.
   task automatic check_response(string operation, bit memory, int handshake_cycle,
-                                int presented, int least, bit behind = 1'b0);
+                                int presented, int least, bit behind = 1'b0,
+                                bit waits = 1'b0);
     int most;
-    if (disturbed_cycle >= handshake_cycle - 4) begin
+    if (disturbed_cycle >= handshake_cycle - 4 || waits) begin
       untimed++;
       return;
     end
@@ -1354,10 +1381,12 @@
   // Draw an operation's gap, order of AW and W and ready pattern in the order of
   // the case generator, and compare them with what the case lists
   task automatic draw_timing(ref axi_line_t item, input bit listed);
-    int         gap;
-    int         delay;
-    int         choice;
-    logic [7:0] ready;
+    int          gap;
+    int          delay;
+    int          choice;
+    int          hold;
+    int unsigned value;
+    logic [7:0]  ready;
     if (!item.fixed) begin
       gap   = item.beside ? 0 : int'(draw() % 4);
       delay = item.delay;
@@ -1366,18 +1395,27 @@
         delay  = choice <= 2 ? choice : 2 - choice;
       end
       ready = 8'(draw());
-      if (listed && (gap != item.gap || delay != item.delay || ready != item.ready))
-        fail($sformatf("stim line %0d: drew gap %0d, delay %0d and ready %02h, the case has %0d, %0d and %02h",
-                       item.line, gap, delay, ready, item.gap, item.delay, item.ready));
+
+      // one operation in four holds ready low through its first 8 edges and more
+      value = draw();
+      hold  = value % 4 == 0 ? int'((value >> 2) % hold_edges) : 0;
+      if (listed && (gap != item.gap || delay != item.delay || ready != item.ready ||
+                     hold != item.hold))
+        fail($sformatf("stim line %0d: drew gap %0d, delay %0d, ready %02h and hold %0d, the case has %0d, %0d, %02h and %0d",
+                       item.line, gap, delay, ready, hold, item.gap, item.delay, item.ready, item.hold));
       item.gap   = gap;
       item.delay = delay;
       item.ready = ready;
+      item.hold  = hold;
     end
     if (item.write) orders[item.delay == 0 ? 0 : item.delay > 0 ? 1 : 2]++;
+    if (item.hold > longest_hold) longest_hold = item.hold;
   endtask
 
-  function automatic logic ready_at(logic [7:0] pattern, int age);
-    return age < ready_edges ? pattern[age] : 1'b1;
+  // ready for the edge at an age: the pattern, or low through the hold
+  function automatic logic ready_at(axi_line_t item, int age);
+    if (item.hold != 0) return age >= ready_edges + item.hold;
+    return age < ready_edges ? item.ready[age] : 1'b1;
   endfunction
 
   // Compare a handshake or response edge with the model's
@@ -1414,7 +1452,8 @@
   // after W when it is negative. Every edge counts, in reset or not, for the
   // delay and for the ready pattern.
   task automatic axi_write(input axi_line_t item, input bit memory,
-                           output logic [1:0] response, output bit ok);
+                           output logic [1:0] response, output bit ok,
+                           input bit waits = 1'b0);
     bit address_done;
     bit data_done;
     bit both_before;
@@ -1433,7 +1472,7 @@
     s_axi_awvalid = item.delay >= 0;
     s_axi_wvalid  = item.delay <= 0;
     drive_write(item);
-    s_axi_bready  = ready_at(item.ready, 0);
+    s_axi_bready  = ready_at(item, 0);
     write_pending = 1'b1;
     address_done  = 1'b0;
     data_done     = 1'b0;
@@ -1458,7 +1497,7 @@
           else s_axi_awvalid = 1'b1;
         end
         drive_write(item);
-        s_axi_bready = ready_at(item.ready, age);
+        s_axi_bready = ready_at(item, age);
         continue;
       end
       both_before = address_done && data_done;
@@ -1480,11 +1519,13 @@
           if (answer_edge == 0) begin
             answer_edge = edge_count;
             check_response(operation, memory, first_cycle, age - 1 - later_handshake,
-                           register_write_edges);
+                           register_write_edges, 1'b0, waits);
           end
           if (s_axi_bready) begin
             ok       = 1'b1;
             response = bresp_early;
+            if ((edge_count - answer_edge) / 2 > longest_wait)
+              longest_wait = (edge_count - answer_edge) / 2;
           end else begin
             b_stall_edges++;
           end
@@ -1498,7 +1539,7 @@
         else s_axi_awvalid = 1'b1;
       end
       drive_write(item);
-      s_axi_bready = !ok && ready_at(item.ready, age);
+      s_axi_bready = !ok && ready_at(item, age);
     end
 
     note_cut(item, cut, operation);
@@ -1532,7 +1573,7 @@
     operation     = $sformatf("read of %04h", item.address);
     s_axi_arvalid = 1'b1;
     s_axi_araddr  = item.address;
-    s_axi_rready  = ready_at(item.ready, 0);
+    s_axi_rready  = ready_at(item, 0);
     read_pending  = 1'b1;
     address_done  = 1'b0;
     cut           = 1'b0;
@@ -1551,7 +1592,7 @@
       if (in_reset) begin
         cut = address_done;
         #(drive_ns);
-        s_axi_rready = ready_at(item.ready, age);
+        s_axi_rready = ready_at(item, age);
         continue;
       end
       if (s_axi_arvalid && arready_early === 1'b1 && !address_done) begin
@@ -1573,6 +1614,8 @@
             ok       = 1'b1;
             data     = rdata_early;
             response = rresp_early;
+            if ((edge_count - answer_edge) / 2 > longest_wait)
+              longest_wait = (edge_count - answer_edge) / 2;
           end else begin
             r_stall_edges++;
           end
@@ -1583,7 +1626,7 @@
         s_axi_arvalid = 1'b0;
         s_axi_araddr  = ~item.address;
       end
-      s_axi_rready = !ok && ready_at(item.ready, age);
+      s_axi_rready = !ok && ready_at(item, age);
     end
 
     note_cut(item, cut, operation);
@@ -1738,6 +1781,49 @@
     end
   endtask
 
+  // Wait for a clk_cfg edge without counting it as idle for the next operation
+  task automatic next_open_edge();
+    do @(posedge cfg_clk_out);
+    while (clock_state == clock_unknown || clock_state == clock_paused);
+  endtask
+
+  // Run the o lines from first to last, each after its gap, counted from the
+  // start of the operation that they run beside or from the end of the o line
+  // before. A memory read waits behind a pilot-sequence write that is open,
+  // and a memory write behind a memory read may wait longer than the
+  // interface's bound.
+  task automatic run_open(int first, int last, bit write_memory, bit read_memory);
+    int idle;
+    idle = 0;
+    for (int index = first; index <= last; index++) begin
+      axi_line_t   item;
+      logic [31:0] data;
+      logic [1:0]  response;
+      bit          ok;
+      bit          memory;
+      item = axi_ops[index];
+      while (idle <= item.gap) begin
+        next_open_edge();
+        idle++;
+      end
+      if (edge_count != item.cycle)
+        fail($sformatf("stim line %0d: an o line starts at cycle %0d, the model starts it at %0d",
+                       item.line, edge_count, item.cycle));
+      open_starts++;
+      if (first_open) open_while++;
+      #(drive_ns);
+      memory = memory_access(item.address, item.write, item.strobe, item.response);
+      if (item.write) begin
+        axi_write(item, memory, response, ok, memory && read_memory);
+        check_write(item, response, ok);
+      end else begin
+        axi_read(item, memory, data, response, ok, memory && write_memory);
+        check_read(item, data, response, ok);
+      end
+      idle = 0;
+    end
+  endtask
+
   task automatic run_axi_ops();
     logic [31:0] data;
     logic [1:0]  response;
@@ -1754,6 +1840,37 @@
       memory = memory_access(item.address, item.write, item.strobe, item.response);
       if (item.scan) begin
         scan_access(item);
+      end else if (index + 1 < axi_ops.size() && axi_ops[index + 1].overlap) begin
+
+        // start the o lines on the other channel while this operation is open
+        int last;
+        last = index + 1;
+        while (last + 1 < axi_ops.size() && axi_ops[last + 1].overlap) last++;
+        draw_timing(item, 1'b1);
+        for (int i = index + 1; i <= last; i++) begin
+          axi_line_t follower;
+          follower = axi_ops[i];
+          draw_timing(follower, 1'b1);
+          axi_ops[i] = follower;
+        end
+        start_operation(item);
+        open_groups++;
+        first_open = 1'b1;
+        fork
+          begin
+            if (item.write) begin
+              axi_write(item, memory, response, ok);
+              check_write(item, response, ok);
+            end else begin
+              axi_read(item, memory, data, response, ok);
+              check_read(item, data, response, ok);
+            end
+            first_open = 1'b0;
+          end
+          run_open(index + 1, last, item.write && memory, !item.write && memory);
+        join
+        axi_done += last - index;
+        index = last;
       end else if (item.write && index + 1 < axi_ops.size() && axi_ops[index + 1].beside) begin
 
         // start a read with the write, so that it waits behind the write's memory access
@@ -1799,10 +1916,12 @@
     item.write       = 1'b0;
     item.address     = address;
     item.beside      = 1'b0;
+    item.overlap     = 1'b0;
     item.fixed       = 1'b0;
     item.given_delay = 1'b0;
     item.cut         = 1'b0;
     item.delay       = 0;
+    item.hold        = 0;
     draw_timing(item, 1'b0);
     start_operation(item);
     axi_read(item, 1'b0, value, response, ok);
@@ -2032,6 +2151,11 @@
              orders[0], orders[1], orders[2], beside_pairs);
     $display("summary: %0d gap edges, bready low at %0d and rready low at %0d edges with valid, %0d accesses cut by AXI reset, %0d edges compared with the model",
              gap_edges, b_stall_edges, r_stall_edges, cut_accesses, edges_checked);
+    $display("summary: ready held low up to %0d edges after the first 8, a response waited up to %0d edges for it",
+             longest_hold, longest_wait);
+    if (open_groups > 0)
+      $display("summary: %0d operations started beside %0d open ones, %0d of them before the open one ended",
+               open_starts, open_groups, open_while);
     if (other_marks > 0)
       $display("summary: %0d mark lines of other kinds not used", other_marks);
     foreach (last_pilots[i]) begin
