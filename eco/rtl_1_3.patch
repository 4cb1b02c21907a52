diff -ruN a/rtl/gaggenau_trk.sv b/rtl/gaggenau_trk.sv
--- a/rtl/gaggenau_trk.sv
+++ b/rtl/gaggenau_trk.sv
@@ -67,6 +67,7 @@
     logic            cfg_commit_toggle;
     logic [H-1:0]    overrun_clear;
     logic            pilot_miss_clear;
+    logic            tdc_loss_clear;
     logic            mem_request;
     logic            mem_write;
     logic [9:0]      mem_address;
@@ -94,6 +95,7 @@
     logic [31:0]     accepted_count;
     logic [31:0]     dropped_count;
     logic [31:0]     tdc_drop_count;
+    logic            tdc_loss;
     logic            input_busy;
 
     // Mappers
@@ -271,6 +273,8 @@
         .accepted_count(accepted_count),
         .dropped_count (dropped_count),
         .tdc_drop_count(tdc_drop_count),
+        .tdc_loss_clear(tdc_loss_clear),
+        .tdc_loss      (tdc_loss),
         .busy          (input_busy)
     );
 
@@ -496,6 +500,7 @@
         .t_end_valid        (t_end_valid),
         .overrun            (overrun),
         .pilot_miss         (pilot_miss),
+        .tdc_loss           (tdc_loss),
         .accepted_count     (accepted_count),
         .dropped_count      (dropped_count),
         .tdc_drop_count     (tdc_drop_count),
@@ -532,6 +537,7 @@
         .cfg_commit_toggle  (cfg_commit_toggle),
         .overrun_clear      (overrun_clear),
         .pilot_miss_clear   (pilot_miss_clear),
+        .tdc_loss_clear     (tdc_loss_clear),
         .mem_request        (mem_request),
         .mem_write          (mem_write),
         .mem_address        (mem_address),
diff -ruN a/rtl/trk_axi_regs.sv b/rtl/trk_axi_regs.sv
--- a/rtl/trk_axi_regs.sv
+++ b/rtl/trk_axi_regs.sv
@@ -32,6 +32,7 @@
     input  logic                       t_end_valid,
     input  logic [HYPOTHESES-1:0]      overrun,
     input  logic                       pilot_miss,
+    input  logic                       tdc_loss,
     input  logic [31:0]                accepted_count,
     input  logic [31:0]                dropped_count,
     input  logic [31:0]                tdc_drop_count,
@@ -69,6 +70,7 @@
     output logic                       cfg_commit_toggle,
     output logic [HYPOTHESES-1:0]      overrun_clear,
     output logic                       pilot_miss_clear,
+    output logic                       tdc_loss_clear,
 
     output logic                       mem_request,
     output logic                       mem_write,
@@ -91,7 +93,7 @@
     localparam logic [1:0] KIND_PILOT    = 2'd2;
     localparam logic [1:0] KIND_COUNT    = 2'd3;
 
-    localparam logic [31:0] BLOCK_ID = 32'h7472_6B02;
+    localparam logic [31:0] BLOCK_ID = 32'h7472_6B03;
 
     localparam logic [7:0] ADDRESS_ID              = 8'h00;
     localparam logic [7:0] ADDRESS_CONTROL         = 8'h04;
@@ -572,7 +574,7 @@
             case (araddr_q[7:0])
                 ADDRESS_ID:              register_data = BLOCK_ID;
                 ADDRESS_CONTROL:         register_data = {17'd0, pilot_len, 1'b0, track_hyp, 3'd0, track_en};
-                ADDRESS_STATUS:          register_data = {{(24-HYPOTHESES){1'b0}}, overrun, 2'd0, pilot_miss, t_end_valid,
+                ADDRESS_STATUS:          register_data = {{(24-HYPOTHESES){1'b0}}, overrun, 1'b0, tdc_loss, pilot_miss, t_end_valid,
                                                           photon_busy, sym_stop, tracking, clear_done};
                 ADDRESS_GAINS:           register_data = {18'd0, ki_shift, 4'd0, kp_shift};
                 ADDRESS_DOPPLER_LO:      register_data = doppler[31:0];
@@ -634,6 +636,7 @@
             inv_offset    <= '0;
             overrun_clear <= '0;
             pilot_miss_clear <= 1'b0;
+            tdc_loss_clear   <= 1'b0;
         end else if (!s_axi_aresetn) begin
             track_en      <= 1'b0;
             track_hyp     <= 3'd0;
@@ -647,9 +650,11 @@
             inv_offset    <= '0;
             overrun_clear <= '0;
             pilot_miss_clear <= 1'b0;
+            tdc_loss_clear   <= 1'b0;
         end else begin
             overrun_clear    <= '0;
             pilot_miss_clear <= 1'b0;
+            tdc_loss_clear   <= 1'b0;
             if (write_to_register) begin
                 if (write_address[13:8] == 6'd0) begin
                     case (write_address[7:0])
@@ -661,6 +666,7 @@
                         ADDRESS_STATUS: begin
                             overrun_clear    <= write_data[8 +: HYPOTHESES];
                             pilot_miss_clear <= write_data[5];
+                            tdc_loss_clear   <= write_data[6];
                         end
                         ADDRESS_GAINS: begin
                             kp_shift <= write_data[3:0];
diff -ruN a/rtl/trk_input.sv b/rtl/trk_input.sv
--- a/rtl/trk_input.sv
+++ b/rtl/trk_input.sv
@@ -34,6 +34,8 @@
     output logic [31:0]              accepted_count,
     output logic [31:0]              dropped_count,
     output logic [31:0]              tdc_drop_count,
+    input  logic                     tdc_loss_clear,
+    output logic                     tdc_loss,
     output logic                     busy
 );
 
@@ -50,6 +52,7 @@
     logic       nco_ready;
     logic [2:0] track_hyp_next;
     logic [27:0] tracked_offset;
+    logic        tdc_loss_clear_seen;
 
     // Stage 1 input registers
     always_ff @(posedge clk) begin
@@ -191,4 +194,21 @@
         end
     end
 
+    // Flag photons that the TDC dropped, at the edge at which tdc_drop_count
+    // grows. Clear it only at the first edge of a clear request, as overrun
+    // is cleared, and let a drop at that edge set it again.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            tdc_loss_clear_seen <= 1'b0;
+            tdc_loss            <= 1'b0;
+        end else begin
+            tdc_loss_clear_seen <= tdc_loss_clear;
+            if (in_drop != 4'd0) begin
+                tdc_loss <= 1'b1;
+            end else if (tdc_loss_clear & !tdc_loss_clear_seen) begin
+                tdc_loss <= 1'b0;
+            end
+        end
+    end
+
 endmodule
