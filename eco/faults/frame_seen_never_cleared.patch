deliberate test bug: frame_seen is never cleared

--- a/build/r22/src/rtl/dpp_blend.sv
+++ b/build/r22/src/rtl/dpp_blend.sv
@@ -321,8 +321,6 @@
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
       frame_seen <= 1'b0;
-    end else if (pipe_en && fifo_pop && fifo_eof) begin
-      frame_seen <= 1'b0;
     end else if (pipe_en && go && covered) begin
       frame_seen <= 1'b1;
     end
