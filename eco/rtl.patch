Release 1.1: the blend paces its base pixels after a held frame start (DR-21). make applies it to a
copy of rtl/ with patch -p1.

diff --git a/rtl/dpp.sv b/rtl/dpp.sv
index e94dfbd..7b7be8c 100644
--- a/rtl/dpp.sv
+++ b/rtl/dpp.sv
@@ -433,6 +433,8 @@ module dpp #(
     .rst_sync_n(rst_sync_n),
     .pipe_en(pipe_en_copy[3]),
     .scan_en(scan_en),
+    .out_valid(out_valid),
+    .out_ready(out_ready),
     .scan_link_status(scan_link_status),
     .scan_link_base(scan_link_base),
     .base_valid(base_valid),
diff --git a/rtl/dpp_blend.sv b/rtl/dpp_blend.sv
index 04269b8..c1525e6 100644
--- a/rtl/dpp_blend.sv
+++ b/rtl/dpp_blend.sv
@@ -4,6 +4,7 @@
 // third). The layer's own end-of-line and end-of-frame marks end the window, and what the base frame cuts
 // off is dropped up to those marks, so an overhanging window never shifts later lines. A layer frame that
 // has not ended at the next base sof is hidden, and the sequencer is told so that it abandons the frame.
+// After a frame start that waited, the blend paces its base pixels to the output.
 module dpp_blend (
   input  logic        clk,
   // The handshake register clears asynchronously and every other register resets synchronously.
@@ -12,6 +13,8 @@ module dpp_blend (
   /* verilator lint_on SYNCASYNCNET */
   input  logic        pipe_en,
   input  logic        scan_en,
+  input  logic        out_valid,
+  input  logic        out_ready,
   input  logic        scan_link_status,
   output logic        scan_link_base,
 
@@ -193,6 +196,8 @@ module dpp_blend (
   logic        covered;
   logic        line_end;
   logic        line_complete;
+  logic        ready_to_go;
+  logic        pace_ok;
   logic        go;
   logic        drop;
 
@@ -214,10 +219,11 @@ module dpp_blend (
   // A covered pixel waits for its layer pixel. An eol in a window row may start a line drop, so it waits
   // for the previous drop to finish, as does a covered pixel. A sof waits for its queue entry and for the
   // end of the previous layer frame.
-  assign go = head_valid
-           && (!head_sof || queue_valid && layer_done)
-           && !(covered && !fifo_valid)
-           && !((covered || head_eol && window_row) && dropping);
+  assign ready_to_go = head_valid
+                    && (!head_sof || queue_valid && layer_done)
+                    && !(covered && !fifo_valid)
+                    && !((covered || head_eol && window_row) && dropping);
+  assign go = ready_to_go && pace_ok;
 
   // Drops: the rest of a line cut off at base eol, the rest of a frame at the next sof, and the whole of
   // a disabled frame as it arrives
@@ -397,6 +403,49 @@ module dpp_blend (
     end
   end
 
+  // Pacing after a held frame start. The base pixels that came in while a base_sof waited would otherwise
+  // stay in the output skid for the rest of a frame paced like the panel, and the full skid would hold the
+  // whole pipe, layer included, about half the time. So after a held start a pixel enters the stages only
+  // while no more pixels are on their way out than the output took in the last four clocks (one at least).
+  // An output that takes on two edges in a row is not paced, and the next frame start that is not held
+  // ends pacing as well.
+  logic       sof_waited;
+  logic       pacing;
+  logic       out_taken;
+  logic [3:0] ready_history;
+  logic [2:0] ready_count;
+  logic [2:0] on_the_way;
+
+  assign ready_count = 3'(ready_history[0]) + 3'(ready_history[1]) + 3'(ready_history[2]) + 3'(ready_history[3]);
+  assign pace_ok = !pacing || on_the_way <= 3'd1 || on_the_way <= ready_count;
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      sof_waited <= 1'b0;
+      pacing <= 1'b0;
+      out_taken <= 1'b0;
+      ready_history <= '0;
+      on_the_way <= '0;
+    end else begin
+      if (head_valid && head_sof && !ready_to_go) begin
+        sof_waited <= 1'b1;
+      end else if (queue_pop) begin
+        sof_waited <= 1'b0;
+      end
+      if (queue_pop) begin
+        pacing <= sof_waited;
+      end else if (out_taken && out_valid && out_ready) begin
+        pacing <= 1'b0;
+      end
+      out_taken <= out_valid && out_ready;
+      ready_history <= {ready_history[2:0], out_ready};
+      on_the_way <= on_the_way + 3'(base_pop) - 3'(out_valid && out_ready);
+    end
+  end
+
+  a_on_the_way: assert property (@(posedge clk) disable iff (!rst_sync_n || scan_en)
+    on_the_way == 3'(stage1_valid) + 3'(stage2_valid) + 3'(blend_valid) + 3'(out_valid) + 3'(!pipe_en));
+
   a_queue_push_with_room: assert property (@(posedge clk) disable iff (!rst_sync_n || scan_en)
     queue_push |-> !frame_queue_full);
 
