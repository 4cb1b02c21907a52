diff -ruN a/tb/gaggenau_trk_tb.sv b/tb/gaggenau_trk_tb.sv
--- a/tb/gaggenau_trk_tb.sv
+++ b/tb/gaggenau_trk_tb.sv
@@ -125,6 +125,14 @@
     int          delay;
     bit          beside;
     bit          scan;
+    bit          fixed;
+    bit          given_delay;
+    bit          cut;
+    logic [7:0]  ready;
+    int          gap;
+    int          first_edge;
+    int          second_edge;
+    int          answer_edge;
   } axi_line_t;
 
   typedef struct {
@@ -177,6 +185,8 @@
   bit           cycles_decimal = 1'b0;
 
   // run options
+  int    seed      = -1;
+  int    case_seed = -1;
   string test_name = "smoke";
   string case_dir  = "tests/cases";
   real   period_ns = 11.111;
@@ -244,13 +254,26 @@
   logic        rvalid_early  = 1'b0;
   logic [1:0]  rresp_early   = '0;
   logic [31:0] rdata_early   = '0;
-  bit          b_stalled     = 1'b0;
-  bit          r_stalled     = 1'b0;
-  logic [1:0]  bresp_held    = '0;
-  logic [1:0]  rresp_held    = '0;
-  logic [31:0] rdata_held    = '0;
   bit          aresetn_before = 1'b1;
 
+  // AXI timing drawn from the seed, as the case generator draws it
+  localparam int ready_edges = 8;
+  int unsigned draw_state     = 1;
+  int          orders[3]      = '{0, 0, 0};
+  int          b_stall_edges  = 0;
+  int          r_stall_edges  = 0;
+  int          gap_edges      = 0;
+  int          cut_accesses   = 0;
+  int          edges_checked  = 0;
+  int          beside_pairs   = 0;
+  int          idle_edges     = 1 << 20;
+
+  // channel state as the slave must hold it
+  bit          address_held   = 1'b0;
+  bit          data_held      = 1'b0;
+  bit          read_open      = 1'b0;
+  bit          reopen_hold    = 1'b0;
+
   // AXI response timing, in clk_cfg edges from the handshake to the response
   localparam int register_write_edges = 0;
   localparam int register_read_edges  = 1;
@@ -429,6 +452,78 @@
     return 1'b1;
   endfunction
 
+  // Read an AXI line: after the values, the drawn delay, ready pattern and gap, the
+  // handshake and response edges that the model expects, and the flags
+  task automatic read_axi_line(input string path, input int line_number, input int cycle,
+                               input bit write, ref string words[$], ref logic [95:0] values[7]);
+    axi_line_t   item;
+    logic [95:0] number;
+    string       flags;
+    int          base;
+    bit          ok;
+
+    base = write ? 6 : 5;
+    if (words.size() != (write ? 13 : 10)) begin
+      fail($sformatf("%s line %0d: bad AXI line", path, line_number));
+      return;
+    end
+    item.delay = 0;
+    ok = 1'b1;
+    if (write) ok = signed_word(words[6], item.delay);
+    ok = ok && hex_word(words[base + (write ? 1 : 0)], number);
+    item.ready = number[7:0];
+    ok = ok && decimal_word(words[base + (write ? 2 : 1)], number);
+    item.gap = int'(number);
+    ok = ok && decimal_word(words[base + (write ? 3 : 2)], number);
+    item.first_edge = int'(number);
+    item.second_edge = 0;
+    if (write) begin
+      ok = ok && decimal_word(words[base + 4], number);
+      item.second_edge = int'(number);
+    end
+    ok = ok && decimal_word(words[words.size() - 2], number);
+    item.answer_edge = int'(number);
+    flags = words[words.size() - 1];
+    if (!ok) begin
+      fail($sformatf("%s line %0d: a number cannot be read", path, line_number));
+      return;
+    end
+
+    item.beside      = 1'b0;
+    item.fixed       = 1'b0;
+    item.given_delay = 1'b0;
+    item.cut         = 1'b0;
+    if (flags != "-") begin
+      for (int i = 0; i < flags.len(); i++) begin
+        case (flags[i])
+          "w": item.beside = !write;
+          "f": item.fixed = 1'b1;
+          "d": item.given_delay = write;
+          "c": item.cut = 1'b1;
+          default: begin
+            fail($sformatf("%s line %0d: unknown flag %s", path, line_number, flags));
+            return;
+          end
+        endcase
+      end
+    end
+    if (item.beside && (axi_ops.size() == 0 || !axi_ops[$].write || axi_ops[$].scan ||
+                        axi_ops[$].cycle != cycle)) begin
+      fail($sformatf("%s line %0d: a read with a write follows no write of its cycle",
+                     path, line_number));
+      return;
+    end
+    item.cycle    = cycle;
+    item.line     = line_number;
+    item.write    = write;
+    item.scan     = 1'b0;
+    item.address  = values[2][13:0];
+    item.data     = values[3][31:0];
+    item.strobe   = write ? values[4][3:0] : 4'h0;
+    item.response = write ? values[5][1:0] : values[4][1:0];
+    axi_ops.push_back(item);
+  endtask
+
   task automatic read_stim(string path, ref string lines[$], ref int numbers[$]);
     int    line_number;
     int    cycle;
@@ -508,34 +603,15 @@
           continue;
         end
         pins.push_back(item);
-      end else if (kind == "wr" || kind == "rd") begin
-        axi_line_t item;
-        item.delay  = 0;
-        item.scan   = 1'b0;
-        item.beside = kind == "rd" && words.size() == 6 && words[5] == "with";
-        if (kind == "wr" ? (words.size() != 6 && words.size() != 7) :
-            (words.size() != 5 && !item.beside)) begin
-          fail($sformatf("%s line %0d: bad AXI line", path, line_number));
+      end else if (kind == "seed") begin
+        logic [95:0] value;
+        if (words.size() != 3 || !decimal_word(words[2], value)) begin
+          fail($sformatf("%s line %0d: bad seed line", path, line_number));
           continue;
         end
-        if (item.beside && (axi_ops.size() == 0 || !axi_ops[$].write || axi_ops[$].scan ||
-                            axi_ops[$].cycle != cycle)) begin
-          fail($sformatf("%s line %0d: a read with a write follows no write of its cycle",
-                         path, line_number));
-          continue;
-        end
-        if (words.size() == 7 && !signed_word(words[6], item.delay)) begin
-          fail($sformatf("%s line %0d: bad W delay", path, line_number));
-          continue;
-        end
-        item.cycle    = cycle;
-        item.line     = line_number;
-        item.write    = kind == "wr";
-        item.address  = values[2][13:0];
-        item.data     = values[3][31:0];
-        item.strobe   = item.write ? values[4][3:0] : 4'h0;
-        item.response = item.write ? values[5][1:0] : values[4][1:0];
-        axi_ops.push_back(item);
+        case_seed = int'(value);
+      end else if (kind == "wr" || kind == "rd") begin
+        read_axi_line(path, line_number, cycle, kind == "wr", words, values);
       end else if (kind == "scan") begin
         axi_line_t item;
         if (!(words.size() == 4 && words[2] == "rd") && !(words.size() == 5 && words[2] == "wr")) begin
@@ -552,6 +628,14 @@
         item.delay    = 0;
         item.beside   = 1'b0;
         item.scan     = 1'b1;
+        item.fixed    = 1'b1;
+        item.given_delay = 1'b0;
+        item.cut      = 1'b0;
+        item.ready    = 8'hff;
+        item.gap      = 0;
+        item.first_edge  = 0;
+        item.second_edge = 0;
+        item.answer_edge = 0;
         axi_ops.push_back(item);
       end else if (kind == "fill") begin
         fill_line_t item;
@@ -1135,44 +1219,84 @@
       if (s_axi_aresetn && aresetn_before) begin
         if ($isunknown({awready_early, wready_early, bvalid_early, arready_early, rvalid_early}))
           fail("AXI handshake output is unknown");
-        if (b_stalled && (bvalid_early !== 1'b1 || bresp_early !== bresp_held))
-          fail("write response changes while bvalid is 1 and bready is 0");
-        if (r_stalled && (rvalid_early !== 1'b1 || rresp_early !== rresp_held ||
-                          rdata_early !== rdata_held))
-          fail("read response changes while rvalid is 1 and rready is 0");
         if (bvalid_early === 1'b1 && !write_pending)
           fail("bvalid without an outstanding write");
         if (rvalid_early === 1'b1 && !read_pending)
           fail("rvalid without an outstanding read");
       end
-      b_stalled      = bvalid_early === 1'b1 && !s_axi_bready;
-      r_stalled      = rvalid_early === 1'b1 && !s_axi_rready;
-      bresp_held     = bresp_early;
-      rresp_held     = rresp_early;
-      rdata_held     = rdata_early;
       aresetn_before = s_axi_aresetn;
     end
   end
 
+  // Follow the channel state that the ready outputs must show. An AXI reset
+  // clears it, and awready and arready may then stay 0 until an access from
+  // before the reset completes in clk_core.
+  always @(posedge cfg_clk_out) begin
+    if (!s_axi_aresetn) begin
+      address_held = 1'b0;
+      data_held    = 1'b0;
+      read_open    = 1'b0;
+      reopen_hold  = 1'b1;
+    end else if (!test_mode && !scan_en) begin
+      if (s_axi_awvalid && awready_early === 1'b1) address_held = 1'b1;
+      if (s_axi_wvalid && wready_early === 1'b1) data_held = 1'b1;
+      if (bvalid_early === 1'b1 && s_axi_bready) begin
+        address_held = 1'b0;
+        data_held    = 1'b0;
+      end
+      if (s_axi_arvalid && arready_early === 1'b1) read_open = 1'b1;
+      if (rvalid_early === 1'b1 && s_axi_rready) read_open = 1'b0;
+      if (awready_early === 1'b1 || arready_early === 1'b1) reopen_hold = 1'b0;
+    end
+  end
+
+  // Handshake assertions on the slave's outputs
+  // Valid and payload rules: AMBA AXI and ACE Protocol Specification, sections
+  // "Handshake process" and "Channel signaling requirements". The ready rules
+  // are the interface page's ("AXI4-Lite transfers"). The outputs are taken
+  // just before each clk_cfg edge, and nothing is judged in an AXI reset or in
+  // test mode.
+  wire axi_checks_off = !s_axi_aresetn || test_mode || scan_en ||
+                        clock_state == clock_unknown || clock_state == clock_paused;
+
+  bvalid_held: assert property (@(posedge cfg_clk_out) disable iff (axi_checks_off)
+      bvalid_early && !s_axi_bready |=> bvalid_early)
+    else fail("bvalid falls before bready");
+  bresp_held: assert property (@(posedge cfg_clk_out) disable iff (axi_checks_off)
+      bvalid_early && !s_axi_bready |=> $stable(bresp_early))
+    else fail("bresp changes while bvalid is 1 and bready is 0");
+  rvalid_held: assert property (@(posedge cfg_clk_out) disable iff (axi_checks_off)
+      rvalid_early && !s_axi_rready |=> rvalid_early)
+    else fail("rvalid falls before rready");
+  rdata_held: assert property (@(posedge cfg_clk_out) disable iff (axi_checks_off)
+      rvalid_early && !s_axi_rready |=> $stable(rdata_early) && $stable(rresp_early))
+    else fail("rdata or rresp changes while rvalid is 1 and rready is 0");
+  awready_low: assert property (@(posedge cfg_clk_out) disable iff (axi_checks_off)
+      address_held |-> !awready_early)
+    else fail("awready is 1 while a write address is held or its response pending");
+  awready_high: assert property (@(posedge cfg_clk_out) disable iff (axi_checks_off)
+      !address_held && !reopen_hold |-> awready_early)
+    else fail("awready is 0 with no write address held");
+  wready_low: assert property (@(posedge cfg_clk_out) disable iff (axi_checks_off)
+      data_held |-> !wready_early)
+    else fail("wready is 1 while write data is held or its response pending");
+  wready_high: assert property (@(posedge cfg_clk_out) disable iff (axi_checks_off)
+      !data_held |-> wready_early)
+    else fail("wready is 0 with no write data held");
+  arready_low: assert property (@(posedge cfg_clk_out) disable iff (axi_checks_off)
+      read_open |-> !arready_early)
+    else fail("arready is 1 while a read is pending");
+  arready_high: assert property (@(posedge cfg_clk_out) disable iff (axi_checks_off)
+      !read_open && !reopen_hold |-> arready_early)
+    else fail("arready is 0 with no read pending");
+
   // No handshake is taken at an edge that sees s_axi_aresetn low, because the
   // slave is in reset there whatever its ready outputs show
   task automatic next_cfg_edge();
     do @(posedge cfg_clk_out);
     while (clock_state == clock_unknown || clock_state == clock_paused);
     in_reset = s_axi_aresetn !== 1'b1;
-  endtask
-
-  // Start at the first clk_cfg edge at or after the cycle and after the edge
-  // that ended the previous operation
-  task automatic start_edge(int cycle);
-    do next_cfg_edge();
-    while (edge_count < cycle);
-    if (cycle >= 0 && edge_count > cycle + 1) begin
-      late_starts++;
-      fail($sformatf("AXI operation listed at cycle %0d starts at %0d, so the one before it was answered later than the model",
-                     cycle, edge_count));
-    end
-    #(drive_ns);
+    idle_edges++;
   endtask
 
   // Memory accesses go through clk_core and answer later than registers.
@@ -1219,134 +1343,278 @@
                      $sformatf("%0d to %0d", least, most)));
   endtask
 
+  // Step the 32-bit xorshift that the case generator steps
+  function automatic int unsigned draw();
+    draw_state = draw_state ^ (draw_state << 13);
+    draw_state = draw_state ^ (draw_state >> 17);
+    draw_state = draw_state ^ (draw_state << 5);
+    return draw_state;
+  endfunction
+
+  // Draw an operation's gap, order of AW and W and ready pattern in the order of
+  // the case generator, and compare them with what the case lists
+  task automatic draw_timing(ref axi_line_t item, input bit listed);
+    int         gap;
+    int         delay;
+    int         choice;
+    logic [7:0] ready;
+    if (!item.fixed) begin
+      gap   = item.beside ? 0 : int'(draw() % 4);
+      delay = item.delay;
+      if (item.write && !item.given_delay) begin
+        choice = int'(draw() % 5);
+        delay  = choice <= 2 ? choice : 2 - choice;
+      end
+      ready = 8'(draw());
+      if (listed && (gap != item.gap || delay != item.delay || ready != item.ready))
+        fail($sformatf("stim line %0d: drew gap %0d, delay %0d and ready %02h, the case has %0d, %0d and %02h",
+                       item.line, gap, delay, ready, item.gap, item.delay, item.ready));
+      item.gap   = gap;
+      item.delay = delay;
+      item.ready = ready;
+    end
+    if (item.write) orders[item.delay == 0 ? 0 : item.delay > 0 ? 1 : 2]++;
+  endtask
+
+  function automatic logic ready_at(logic [7:0] pattern, int age);
+    return age < ready_edges ? pattern[age] : 1'b1;
+  endfunction
+
+  // Compare a handshake or response edge with the model's
+  task automatic check_edge(axi_line_t item, string operation, string what, int seen,
+                            int expected);
+    edges_checked++;
+    if (seen != expected)
+      fail($sformatf("stim line %0d: %s: %s at cycle %0d, the model expects %0d",
+                     item.line, operation, what, seen, expected));
+  endtask
+
+  // An operation of which a handshake was taken ends at the first clk_cfg edge
+  // that sees s_axi_aresetn low. Its valids and ready fall, and it never gets
+  // a response.
+  task automatic note_cut(axi_line_t item, bit cut, string operation);
+    if (cut) begin
+      cut_accesses++;
+      $display("cycle %0d: %s cut by the AXI reset", edge_count, operation);
+    end
+    if (cut != item.cut && item.line > 0)
+      fail($sformatf("stim line %0d: %s %s by the AXI reset, the model expects %s", item.line,
+                     operation, cut ? "cut" : "not cut", item.cut ? "a cut" : "its response"));
+  endtask
+
+  // Drive the inverse of a write's address or data while its valid is low, so
+  // that a slave that takes a payload without its handshake sees another one
+  task automatic drive_write(axi_line_t item);
+    s_axi_awaddr = s_axi_awvalid ? item.address : ~item.address;
+    s_axi_wdata  = s_axi_wvalid ? item.data : ~item.data;
+    s_axi_wstrb  = s_axi_wvalid ? item.strobe : ~item.strobe;
+  endtask
+
   // A non-zero delay presents W that many clk_cfg edges after AW, or AW
-  // after W when it is negative. Every edge counts, in reset or not.
-  task automatic axi_write(input logic [13:0] address, input logic [31:0] data,
-                           input logic [3:0] strobe, input int cycle, input int delay,
-                           input bit memory, output logic [1:0] response, output bit ok);
+  // after W when it is negative. Every edge counts, in reset or not, for the
+  // delay and for the ready pattern.
+  task automatic axi_write(input axi_line_t item, input bit memory,
+                           output logic [1:0] response, output bit ok);
     bit address_done;
     bit data_done;
     bit both_before;
-    int waited;
+    bit cut;
+    int age;
     int later_handshake;
     int first_cycle;
+    int address_edge;
+    int data_edge;
+    int answer_edge;
+    int delay_edges;
+    string operation;
 
-    start_edge(cycle);
-    s_axi_awaddr  = address;
-    s_axi_awvalid = delay >= 0;
-    s_axi_wdata   = data;
-    s_axi_wstrb   = strobe;
-    s_axi_wvalid  = delay <= 0;
-    s_axi_bready  = 1'b1;
+    operation     = $sformatf("write to %04h", item.address);
+    delay_edges   = item.delay > 0 ? item.delay : -item.delay;
+    s_axi_awvalid = item.delay >= 0;
+    s_axi_wvalid  = item.delay <= 0;
+    drive_write(item);
+    s_axi_bready  = ready_at(item.ready, 0);
     write_pending = 1'b1;
     address_done  = 1'b0;
     data_done     = 1'b0;
+    cut           = 1'b0;
     response      = 2'b00;
     ok            = 1'b0;
-    waited        = 0;
+    age           = 0;
     later_handshake = -1;
     first_cycle   = -1;
+    address_edge  = 0;
+    data_edge     = 0;
+    answer_edge   = 0;
 
-    while (!ok && waited < axi_timeout) begin
+    while (!ok && !cut && age < axi_timeout) begin
       next_cfg_edge();
-      waited++;
-      both_before = address_done && data_done;
+      age++;
       if (in_reset) begin
+        cut = address_done || data_done;
         #(drive_ns);
-        if (delay != 0 && waited == (delay > 0 ? delay : -delay)) begin
-          if (delay > 0) s_axi_wvalid = 1'b1;
+        if (!cut && delay_edges != 0 && age == delay_edges) begin
+          if (item.delay > 0) s_axi_wvalid = 1'b1;
           else s_axi_awvalid = 1'b1;
         end
+        drive_write(item);
+        s_axi_bready = ready_at(item.ready, age);
         continue;
       end
-      if (s_axi_awvalid && awready_early === 1'b1) address_done = 1'b1;
-      if (s_axi_wvalid && wready_early === 1'b1) data_done = 1'b1;
+      both_before = address_done && data_done;
+      if (s_axi_awvalid && awready_early === 1'b1) begin
+        address_done = 1'b1;
+        address_edge = edge_count;
+      end
+      if (s_axi_wvalid && wready_early === 1'b1) begin
+        data_done = 1'b1;
+        data_edge = edge_count;
+      end
       if ((address_done || data_done) && first_cycle < 0) first_cycle = edge_count;
-      if (address_done && data_done && !both_before) later_handshake = waited;
+      if (address_done && data_done && !both_before) later_handshake = age;
       if (bvalid_early === 1'b1) begin
         if (!both_before) begin
-          fail($sformatf("write to %04h answered before both handshakes", address));
+          fail($sformatf("%s answered before both handshakes", operation));
+          ok = 1'b1;
         end else begin
-          check_response($sformatf("write to %04h", address), memory, first_cycle,
-                         waited - 1 - later_handshake, register_write_edges);
+          if (answer_edge == 0) begin
+            answer_edge = edge_count;
+            check_response(operation, memory, first_cycle, age - 1 - later_handshake,
+                           register_write_edges);
+          end
+          if (s_axi_bready) begin
+            ok       = 1'b1;
+            response = bresp_early;
+          end else begin
+            b_stall_edges++;
+          end
         end
-        ok       = 1'b1;
-        response = bresp_early;
       end
       #(drive_ns);
       if (address_done) s_axi_awvalid = 1'b0;
       if (data_done) s_axi_wvalid = 1'b0;
-      if (!ok && delay != 0 && waited == (delay > 0 ? delay : -delay)) begin
-        if (delay > 0) s_axi_wvalid = 1'b1;
+      if (!ok && delay_edges != 0 && age == delay_edges) begin
+        if (item.delay > 0) s_axi_wvalid = 1'b1;
         else s_axi_awvalid = 1'b1;
       end
+      drive_write(item);
+      s_axi_bready = !ok && ready_at(item.ready, age);
     end
 
-    if (!ok)
-      fail($sformatf("write to %04h not answered after %0d clk_cfg edges", address, axi_timeout));
+    note_cut(item, cut, operation);
+    idle_edges = cut ? 1 : 0;
+    if (!ok && !cut)
+      fail($sformatf("%s not answered after %0d clk_cfg edges", operation, axi_timeout));
+    if (item.line > 0 && (ok || cut)) begin
+      check_edge(item, operation, "AW taken", address_edge, item.first_edge);
+      check_edge(item, operation, "W taken", data_edge, item.second_edge);
+      if (!cut) check_edge(item, operation, "response presented", answer_edge, item.answer_edge);
+    end
+    ok              = ok && !cut;
     s_axi_awvalid   = 1'b0;
     s_axi_wvalid    = 1'b0;
     s_axi_bready    = 1'b0;
     write_pending   = 1'b0;
   endtask
 
-  task automatic axi_read(input logic [13:0] address, input int cycle, input bit memory,
+  task automatic axi_read(input axi_line_t item, input bit memory,
                           output logic [31:0] data, output logic [1:0] response,
                           output bit ok, input bit behind = 1'b0);
     bit address_done;
     bit address_before;
-    int waited;
+    bit cut;
+    int age;
     int handshake;
     int handshake_cycle;
+    int answer_edge;
+    string operation;
 
-    start_edge(cycle);
-    s_axi_araddr  = address;
+    operation     = $sformatf("read of %04h", item.address);
     s_axi_arvalid = 1'b1;
-    s_axi_rready  = 1'b1;
+    s_axi_araddr  = item.address;
+    s_axi_rready  = ready_at(item.ready, 0);
     read_pending  = 1'b1;
     address_done  = 1'b0;
+    cut           = 1'b0;
     data          = '0;
     response      = 2'b00;
     ok            = 1'b0;
-    waited        = 0;
+    age           = 0;
     handshake     = -1;
-    handshake_cycle = -1;
+    handshake_cycle = 0;
+    answer_edge   = 0;
 
-    while (!ok && waited < axi_timeout) begin
+    while (!ok && !cut && age < axi_timeout) begin
       next_cfg_edge();
-      waited++;
+      age++;
       address_before = address_done;
       if (in_reset) begin
+        cut = address_done;
         #(drive_ns);
+        s_axi_rready = ready_at(item.ready, age);
         continue;
       end
       if (s_axi_arvalid && arready_early === 1'b1 && !address_done) begin
         address_done    = 1'b1;
-        handshake       = waited;
+        handshake       = age;
         handshake_cycle = edge_count;
       end
       if (rvalid_early === 1'b1) begin
         if (!address_before) begin
-          fail($sformatf("read of %04h answered before the address handshake", address));
+          fail($sformatf("%s answered before the address handshake", operation));
+          ok = 1'b1;
         end else begin
-          check_response($sformatf("read of %04h", address), memory, handshake_cycle,
-                         waited - 1 - handshake, register_read_edges, behind);
+          if (answer_edge == 0) begin
+            answer_edge = edge_count;
+            check_response(operation, memory, handshake_cycle, age - 1 - handshake,
+                           register_read_edges, behind);
+          end
+          if (s_axi_rready) begin
+            ok       = 1'b1;
+            data     = rdata_early;
+            response = rresp_early;
+          end else begin
+            r_stall_edges++;
+          end
         end
-        ok       = 1'b1;
-        data     = rdata_early;
-        response = rresp_early;
       end
       #(drive_ns);
-      if (address_done) s_axi_arvalid = 1'b0;
+      if (address_done) begin
+        s_axi_arvalid = 1'b0;
+        s_axi_araddr  = ~item.address;
+      end
+      s_axi_rready = !ok && ready_at(item.ready, age);
     end
 
-    if (!ok)
-      fail($sformatf("read of %04h not answered after %0d clk_cfg edges", address, axi_timeout));
+    note_cut(item, cut, operation);
+    idle_edges = cut ? 1 : 0;
+    if (!ok && !cut)
+      fail($sformatf("%s not answered after %0d clk_cfg edges", operation, axi_timeout));
+    if (item.line > 0 && (ok || cut)) begin
+      check_edge(item, operation, "AR taken", handshake_cycle, item.first_edge);
+      if (!cut) check_edge(item, operation, "response presented", answer_edge, item.answer_edge);
+    end
+    ok              = ok && !cut;
     s_axi_arvalid   = 1'b0;
     s_axi_rready    = 1'b0;
     read_pending    = 1'b0;
   endtask
 
+  // Start at the first clk_cfg edge at or after the listed cycle that follows
+  // the drawn gap of idle edges. The edge that ended the last operation is not
+  // idle, but one that cut it is, so the next can start at once.
+  task automatic start_operation(axi_line_t item);
+    gap_edges = gap_edges + item.gap;
+    while (edge_count < item.cycle || idle_edges <= item.gap)
+      next_cfg_edge();
+    if (item.cycle >= 0 && edge_count > item.cycle + 1) begin
+      late_starts++;
+      fail($sformatf("AXI operation listed at cycle %0d starts at %0d, so the one before it was answered later than the model",
+                     item.cycle, edge_count));
+    end
+    #(drive_ns);
+  endtask
+
   // Follow the registers that the mapping uses
   task automatic note_write(logic [13:0] address, logic [31:0] data);
     int hyp;
@@ -1369,6 +1637,7 @@
   endtask
 
   task automatic check_write(axi_line_t item, logic [1:0] response, bit ok);
+    if (item.cut) return;
     if (ok && response !== item.response)
       fail($sformatf("stim line %0d: write to %04h got bresp %0d, expected %0d",
                      item.line, item.address, response, item.response));
@@ -1377,6 +1646,7 @@
   endtask
 
   task automatic check_read(axi_line_t item, logic [31:0] data, logic [1:0] response, bit ok);
+    if (item.cut) return;
     if (ok && response !== item.response)
       fail($sformatf("stim line %0d: read of %04h got rresp %0d, expected %0d",
                      item.line, item.address, response, item.response));
@@ -1475,6 +1745,7 @@
     bit          ok;
     bit          read_ok;
     bit          memory;
+    bit          read_memory;
     int          index;
     index = 0;
     while (index < axi_ops.size()) begin
@@ -1486,25 +1757,31 @@
       end else if (item.write && index + 1 < axi_ops.size() && axi_ops[index + 1].beside) begin
 
         // start a read with the write, so that it waits behind the write's memory access
+        // or reads a register that the write changes
         axi_line_t read_item;
         read_item = axi_ops[index + 1];
+        draw_timing(item, 1'b1);
+        draw_timing(read_item, 1'b1);
+        start_operation(item);
+        beside_pairs++;
+        read_memory = memory_access(read_item.address, 1'b0, 4'h0, 2'b00);
         fork
-          axi_write(item.address, item.data, item.strobe, item.cycle, item.delay, memory,
-                    response, ok);
-          axi_read(read_item.address, read_item.cycle,
-                   memory_access(read_item.address, 1'b0, 4'h0, 2'b00), data,
-                   read_response, read_ok, memory);
+          axi_write(item, memory, response, ok);
+          axi_read(read_item, read_memory, data, read_response, read_ok, memory && read_memory);
         join
         check_write(item, response, ok);
         check_read(read_item, data, read_response, read_ok);
         index++;
         axi_done++;
       end else if (item.write) begin
-        axi_write(item.address, item.data, item.strobe, item.cycle, item.delay, memory,
-                  response, ok);
+        draw_timing(item, 1'b1);
+        start_operation(item);
+        axi_write(item, memory, response, ok);
         check_write(item, response, ok);
       end else begin
-        axi_read(item.address, item.cycle, memory, data, response, ok);
+        draw_timing(item, 1'b1);
+        start_operation(item);
+        axi_read(item, memory, data, response, ok);
         check_read(item, data, response, ok);
       end
       index++;
@@ -1514,9 +1791,21 @@
 
   task automatic read_register(input logic [13:0] address, input string name,
                                output logic [31:0] value);
+    axi_line_t  item;
     logic [1:0] response;
     bit         ok;
-    axi_read(address, -1, 1'b0, value, response, ok);
+    item.cycle       = -1;
+    item.line        = 0;
+    item.write       = 1'b0;
+    item.address     = address;
+    item.beside      = 1'b0;
+    item.fixed       = 1'b0;
+    item.given_delay = 1'b0;
+    item.cut         = 1'b0;
+    item.delay       = 0;
+    draw_timing(item, 1'b0);
+    start_operation(item);
+    axi_read(item, 1'b0, value, response, ok);
     if (ok && response !== 2'b00)
       fail($sformatf("read of %s returned rresp %0d", name, response));
     if (!ok || $isunknown(value)) begin
@@ -1621,6 +1910,7 @@
 
     // read the options
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("case_dir=%s", case_dir));
     void'($value$plusargs("messages=%d", max_messages));
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -1637,8 +1927,14 @@
     // read the case
     stim_path   = {case_dir, "/", test_name, "/stim.txt"};
     expect_path = {case_dir, "/", test_name, "/expect.txt"};
-    $display("run %s: clk_core period %0.3f ns, case %s/%s", test_name, period_ps / 1000.0,
-             case_dir, test_name);
+    $display("run %s: seed %0d, clk_core period %0.3f ns, case %s/%s", test_name, seed,
+             period_ps / 1000.0, case_dir, test_name);
+    if (seed < 0) begin
+      $display("ERROR: no +seed given, so the AXI timing cannot be drawn");
+      errors++;
+    end
+    draw_state = int'(seed) * 32'h9E37_79B9 + 1;
+    if (draw_state == 0) draw_state = 1;
     begin
       string stim_lines[$];
       string expect_lines[$];
@@ -1653,6 +1949,8 @@
       read_expect(expect_path, expect_lines, expect_numbers);
     end
     pair_marks();
+    if (case_seed != seed)
+      fail($sformatf("the case was drawn from seed %0d, the run has seed %0d", case_seed, seed));
     if (end_cycle < 0) begin
       fail("the stimulus has no end line");
       end_cycle = inputs.size() > 0 ? inputs[$].cycle + 100 : 1000;
@@ -1730,6 +2028,10 @@
       $display("summary: %0d histogram fills", next_fill);
     if (late_starts > 0)
       $display("summary: %0d AXI operations started after their cycle", late_starts);
+    $display("summary: writes with AW and W together %0d, AW first %0d, W first %0d; %0d reads with a write",
+             orders[0], orders[1], orders[2], beside_pairs);
+    $display("summary: %0d gap edges, bready low at %0d and rready low at %0d edges with valid, %0d accesses cut by AXI reset, %0d edges compared with the model",
+             gap_edges, b_stall_edges, r_stall_edges, cut_accesses, edges_checked);
     if (other_marks > 0)
       $display("summary: %0d mark lines of other kinds not used", other_marks);
     foreach (last_pilots[i]) begin
