diff -ruN a/rtl/dpp.sv b/rtl/dpp.sv
--- a/rtl/dpp.sv
+++ b/rtl/dpp.sv
@@ -97,6 +97,7 @@
   logic [9:0]   vcoef_read_data;
   logic [9:0]   hcoef_read_data;
   logic         clip_set;
+  logic         unseen_set;
 
   dpp_tile_in u_tile_in (
     .clk(clk),
@@ -162,6 +163,7 @@
     .vcoef_read_data(vcoef_read_data),
     .hcoef_read_data(hcoef_read_data),
     .clip_set(clip_set),
+    .unseen_set(unseen_set),
     .status_valid(status_valid),
     .status_ready(status_ready),
     .status_data(status_data)
@@ -465,6 +467,7 @@
     .fifo_eof(fifo_eof),
     .fifo_base_scale(fifo_base_scale),
     .clip_set(clip_set),
+    .unseen_set(unseen_set),
     .hide(hide),
     .hide_number(hide_number),
     .blend_valid(blend_valid),
diff -ruN a/rtl/dpp_blend.sv b/rtl/dpp_blend.sv
--- a/rtl/dpp_blend.sv
+++ b/rtl/dpp_blend.sv
@@ -40,6 +40,7 @@
   input  logic        fifo_eof,
 
   output logic        clip_set,
+  output logic        unseen_set,
   output logic        hide,
   output logic [1:0]  hide_number,
 
@@ -312,11 +313,29 @@
     window_x_zero <= queue_head[24];
   end
 
+  // A layer frame is seen once a covered base pixel pops one of its pixels. The end mark leaving the FIFO
+  // clears the bit for the next frame, and the clear wins, so a 1 x 1 layer popped by a covered sof leaves
+  // it clear as well.
+  logic frame_seen;
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      frame_seen <= 1'b0;
+    end else if (pipe_en && fifo_pop && fifo_eof) begin
+      frame_seen <= 1'b0;
+    end else if (pipe_en && go && covered) begin
+      frame_seen <= 1'b1;
+    end
+  end
+
+  // Status flag pulses: any drop of an enabled frame, and the drop of its end mark while nothing was seen
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
       clip_set <= 1'b0;
+      unseen_set <= 1'b0;
     end else begin
       clip_set <= pipe_en && drop && layer_enable;
+      unseen_set <= pipe_en && drop && layer_enable && fifo_eof && !frame_seen;
     end
   end
 
diff -ruN a/rtl/dpp_config.sv b/rtl/dpp_config.sv
--- a/rtl/dpp_config.sv
+++ b/rtl/dpp_config.sv
@@ -48,6 +48,7 @@
   input  logic [9:0]  hcoef_read_data,
 
   input  logic        clip_set,
+  input  logic        unseen_set,
 
   // Status stream
   output logic        status_valid,
@@ -198,19 +199,20 @@
   end
 
   // Sticky status, where a flag being set wins over its clear
-  logic [3:0] status_flags;
-  logic [3:0] status_set;
-  logic [3:0] status_clear;
+  logic [4:0] status_flags;
+  logic [4:0] status_set;
+  logic [4:0] status_clear;
 
   assign status_set[0] = write_h_scale & step_changed;
   assign status_set[1] = write_v_scale & step_changed;
   assign status_set[2] = (write_src_size & src_changed) | (write_out_size & out_changed);
   assign status_set[3] = clip_set;
-  assign status_clear = (config_write && config_address == ADDRESS_STATUS) ? config_value[3:0] : 4'd0;
+  assign status_set[4] = unseen_set;
+  assign status_clear = (config_write && config_address == ADDRESS_STATUS) ? config_value[4:0] : 5'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
-      status_flags <= 4'd0;
+      status_flags <= 5'd0;
     end else begin
       status_flags <= (status_flags & ~status_clear) | status_set;
     end
@@ -292,7 +294,7 @@
         register_value[7:0] = cfg_plane_alpha;
       end
       ADDRESS_STATUS: begin
-        register_value[3:0] = status_flags;
+        register_value[4:0] = status_flags;
       end
       ADDRESS_PARAMS: begin
         register_value[3:0] = 4'(HTAPS);
