--- a/rtl/rfseq_output_stage.sv
+++ b/rtl/rfseq_output_stage.sv
@@ -26,7 +26,7 @@
 
   assign valid = ~restart & (m_axis_tvalid | (refill == 5'd1));
   assign channel = m_axis_tvalid ? m_axis_tid + 3'd1 : 3'd0;
-  assign muted = mute[channel];
+  assign muted = mute[channel - 3'd1];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
