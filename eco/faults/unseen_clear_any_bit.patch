deliberate test bug: a STATUS write with any bit set clears unseen

--- a/build/r22/src/rtl/dpp_config.sv
+++ b/build/r22/src/rtl/dpp_config.sv
@@ -208,7 +208,7 @@
   assign status_set[2] = (write_src_size & src_changed) | (write_out_size & out_changed);
   assign status_set[3] = clip_set;
   assign status_set[4] = unseen_set;
-  assign status_clear = (config_write && config_address == ADDRESS_STATUS) ? config_value[4:0] : 5'd0;
+  assign status_clear = (config_write && config_address == ADDRESS_STATUS) ? {|config_value, config_value[3:0]} : 5'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
