deliberate test bug: the unseen set never fires

--- a/build/r22/src/rtl/dpp_blend.sv
+++ b/build/r22/src/rtl/dpp_blend.sv
@@ -335,7 +335,7 @@
       unseen_set <= 1'b0;
     end else begin
       clip_set <= pipe_en && drop && layer_enable;
-      unseen_set <= pipe_en && drop && layer_enable && fifo_eof && !frame_seen;
+      unseen_set <= 1'b0;
     end
   end
 
