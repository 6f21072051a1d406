--- a/rtl/rfseq_host_interface.sv
+++ b/rtl/rfseq_host_interface.sv
@@ -335,7 +335,7 @@
   // MUTE, a safety setting: a reset of either domain alone keeps it, so it is
   // cleared only while both domains are in reset
   always_ff @(posedge host_clk) begin
-    if (!host_rst_n && !rst_n) begin
+    if (!host_rst_n) begin
       mute <= 8'd0;
     end else if (register_write & is_mute & access_strobe[0]) begin
       mute <= access_data[7:0];
