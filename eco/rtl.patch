--- a/rtl/gaggenau_trk.sv
+++ b/rtl/gaggenau_trk.sv
@@ -66,6 +66,7 @@
     logic [63:0]     cfg_doppler;
     logic            cfg_commit_toggle;
     logic [H-1:0]    overrun_clear;
+    logic            pilot_miss_clear;
     logic            mem_request;
     logic            mem_write;
     logic [9:0]      mem_address;
@@ -128,6 +129,7 @@
     logic [3:0]      close_seq;
     logic            close_waiting;
     logic [31:0]     pilot_count;
+    logic            pilot_miss;
     logic            pilot_busy;
 
     // NCO
@@ -359,6 +361,8 @@
         .close_seq     (close_seq),
         .close_waiting (close_waiting),
         .pilot_count   (pilot_count),
+        .pilot_miss_clear(pilot_miss_clear),
+        .pilot_miss    (pilot_miss),
         .busy          (pilot_busy)
     );
 
@@ -491,6 +495,7 @@
         .photon_busy        (photon_busy),
         .t_end_valid        (t_end_valid),
         .overrun            (overrun),
+        .pilot_miss         (pilot_miss),
         .accepted_count     (accepted_count),
         .dropped_count      (dropped_count),
         .tdc_drop_count     (tdc_drop_count),
@@ -526,6 +531,7 @@
         .cfg_doppler        (cfg_doppler),
         .cfg_commit_toggle  (cfg_commit_toggle),
         .overrun_clear      (overrun_clear),
+        .pilot_miss_clear   (pilot_miss_clear),
         .mem_request        (mem_request),
         .mem_write          (mem_write),
         .mem_address        (mem_address),
--- a/rtl/trk_axi_regs.sv
+++ b/rtl/trk_axi_regs.sv
@@ -31,6 +31,7 @@
     input  logic                       photon_busy,
     input  logic                       t_end_valid,
     input  logic [HYPOTHESES-1:0]      overrun,
+    input  logic                       pilot_miss,
     input  logic [31:0]                accepted_count,
     input  logic [31:0]                dropped_count,
     input  logic [31:0]                tdc_drop_count,
@@ -67,6 +68,7 @@
     output logic [63:0]                cfg_doppler,
     output logic                       cfg_commit_toggle,
     output logic [HYPOTHESES-1:0]      overrun_clear,
+    output logic                       pilot_miss_clear,
 
     output logic                       mem_request,
     output logic                       mem_write,
@@ -89,7 +91,7 @@
     localparam logic [1:0] KIND_PILOT    = 2'd2;
     localparam logic [1:0] KIND_COUNT    = 2'd3;
 
-    localparam logic [31:0] BLOCK_ID = 32'h7472_6B01;
+    localparam logic [31:0] BLOCK_ID = 32'h7472_6B02;
 
     localparam logic [7:0] ADDRESS_ID              = 8'h00;
     localparam logic [7:0] ADDRESS_CONTROL         = 8'h04;
@@ -570,7 +572,7 @@
             case (araddr_q[7:0])
                 ADDRESS_ID:              register_data = BLOCK_ID;
                 ADDRESS_CONTROL:         register_data = {17'd0, pilot_len, 1'b0, track_hyp, 3'd0, track_en};
-                ADDRESS_STATUS:          register_data = {{(24-HYPOTHESES){1'b0}}, overrun, 3'd0, t_end_valid,
+                ADDRESS_STATUS:          register_data = {{(24-HYPOTHESES){1'b0}}, overrun, 2'd0, pilot_miss, t_end_valid,
                                                           photon_busy, sym_stop, tracking, clear_done};
                 ADDRESS_GAINS:           register_data = {18'd0, ki_shift, 4'd0, kp_shift};
                 ADDRESS_DOPPLER_LO:      register_data = doppler[31:0];
@@ -631,6 +633,7 @@
             inv_init      <= 44'h28F_5C28_F5C2;
             inv_offset    <= '0;
             overrun_clear <= '0;
+            pilot_miss_clear <= 1'b0;
         end else if (!s_axi_aresetn) begin
             track_en      <= 1'b0;
             track_hyp     <= 3'd0;
@@ -643,8 +646,10 @@
             inv_init      <= 44'h28F_5C28_F5C2;
             inv_offset    <= '0;
             overrun_clear <= '0;
+            pilot_miss_clear <= 1'b0;
         end else begin
-            overrun_clear <= '0;
+            overrun_clear    <= '0;
+            pilot_miss_clear <= 1'b0;
             if (write_to_register) begin
                 if (write_address[13:8] == 6'd0) begin
                     case (write_address[7:0])
@@ -654,7 +659,8 @@
                             pilot_len <= write_data[14:8];
                         end
                         ADDRESS_STATUS: begin
-                            overrun_clear <= write_data[8 +: HYPOTHESES];
+                            overrun_clear    <= write_data[8 +: HYPOTHESES];
+                            pilot_miss_clear <= write_data[5];
                         end
                         ADDRESS_GAINS: begin
                             kp_shift <= write_data[3:0];
--- a/rtl/trk_pilot.sv
+++ b/rtl/trk_pilot.sv
@@ -41,6 +41,8 @@
     output logic [3:0]               close_seq,
     output logic                     close_waiting,
     output logic [31:0]              pilot_count,
+    input  logic                     pilot_miss_clear,
+    output logic                     pilot_miss,
     output logic                     busy
 );
 
@@ -109,6 +111,8 @@
     logic [15:0]                 background_final_next;
     logic                        waiting_next;
     logic                        closed_next;
+    logic                        miss_now;
+    logic                        pilot_miss_clear_seen;
 
     logic                        memory_issued;
     logic                        memory_reading;
@@ -338,6 +342,26 @@
             end
         end
     end
+
+    // Flag a closed block without early or late pilot photons
+    assign miss_now = close_mark && !tracking_start && tracking && (act_pilot_len != 7'd0)
+        && (early_running == 16'd0) && (late_running == 16'd0);
+
+    // Clear the flag only at the first edge of a clear request, as overrun is
+    // cleared, and let a block closed at that edge set it again
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            pilot_miss_clear_seen <= 1'b0;
+            pilot_miss            <= 1'b0;
+        end else begin
+            pilot_miss_clear_seen <= pilot_miss_clear;
+            if (miss_now) begin
+                pilot_miss <= 1'b1;
+            end else if (pilot_miss_clear & !pilot_miss_clear_seen) begin
+                pilot_miss <= 1'b0;
+            end
+        end
+    end
 
     // Serve the register file on port 0
     // mem_done rises one cycle after the access and falls after mem_request
