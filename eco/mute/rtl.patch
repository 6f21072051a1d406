diff -ru a/rtl/rfseq.sv b/rtl/rfseq.sv
--- a/rtl/rfseq.sv
+++ b/rtl/rfseq.sv
@@ -44,6 +44,7 @@
   logic rst_n_sync;
   logic output_rst_n;
   logic host_rst_n_sync;
+  logic [7:0] mute;
 
   // timebase
   logic        restart;
@@ -202,7 +203,8 @@
     .memory_request_data(memory_request_data),
     .memory_response_valid(memory_response_valid),
     .memory_response_error(memory_response_error),
-    .memory_response_data(memory_response_data)
+    .memory_response_data(memory_response_data),
+    .mute(mute)
   );
 
   // LATE (bit 5) is inserted by the host interface
@@ -562,6 +564,7 @@
     .sample_q(weighted_q),
     .gate(output_gate),
     .marker(output_marker),
+    .mute(mute),
     .m_axis_tvalid(m_axis_tvalid),
     .m_axis_tdata(m_axis_tdata),
     .m_axis_tid(m_axis_tid),
diff -ru a/rtl/rfseq_host_interface.sv b/rtl/rfseq_host_interface.sv
--- a/rtl/rfseq_host_interface.sv
+++ b/rtl/rfseq_host_interface.sv
@@ -45,7 +45,8 @@
   output logic [31:0] memory_request_data,
   input  logic memory_response_valid,
   input  logic memory_response_error,
-  input  logic [31:0] memory_response_data
+  input  logic [31:0] memory_response_data,
+  output logic [7:0] mute
 );
 
   localparam logic [1:0] OKAY = 2'd0;
@@ -75,6 +76,7 @@
   logic is_register;
   logic is_coefficient;
   logic is_memory;
+  logic is_mute;
   logic [3:0] register_index;
   logic [1:0] coefficient_phase;
   logic [2:0] coefficient_tap;
@@ -129,6 +131,7 @@
 
   // address decode
   assign is_register = access_address[15:2] < 14'd6;
+  assign is_mute = access_address[15:2] == 14'd7;
   assign register_index = access_address[5:2];
   assign is_coefficient = (access_address[15:7] == 9'd2) & (32'(access_address[4:2]) < TAPS);
   assign coefficient_phase = access_address[6:5];
@@ -170,6 +173,8 @@
           end
         end
       end
+    end else if (is_mute) begin
+      register_data = {24'd0, mute};
     end
   end
 
@@ -182,7 +187,7 @@
     if (access_valid & ~is_memory) begin
       finish_write = access_write;
       finish_read = ~access_write;
-      if (~is_register & ~is_coefficient) begin
+      if (~is_register & ~is_coefficient & ~is_mute) begin
         finish_response = DECERR;
       end else begin
         finish_data = register_data;
@@ -329,6 +334,16 @@
     end
   end
 
+  // MUTE, a safety setting: a reset of either domain alone keeps it, so it is
+  // cleared only while both domains are in reset
+  always_ff @(posedge host_clk) begin
+    if (!host_rst_n && !rst_n) begin
+      mute <= 8'd0;
+    end else if (register_write & is_mute & access_strobe[0]) begin
+      mute <= access_data[7:0];
+    end
+  end
+
   // TIME_HIGH, captured by every TIME_LOW read
   rfseq_clock_gate u_time_gate (
     .clk(host_clk),
diff -ru a/rtl/rfseq_output_stage.sv b/rtl/rfseq_output_stage.sv
--- a/rtl/rfseq_output_stage.sv
+++ b/rtl/rfseq_output_stage.sv
@@ -6,6 +6,7 @@
   input  logic signed [15:0] sample_q,
   input  logic              gate,
   input  logic              marker,
+  input  logic [7:0]        mute,
   output logic              m_axis_tvalid,
   output logic [31:0]       m_axis_tdata,
   output logic [2:0]        m_axis_tid,
@@ -21,9 +22,11 @@
   logic [4:0] refill;
   logic       valid;
   logic [2:0] channel;
+  logic       muted;
 
   assign valid = ~restart & (m_axis_tvalid | (refill == 5'd1));
   assign channel = m_axis_tvalid ? m_axis_tid + 3'd1 : 3'd0;
+  assign muted = mute[channel];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -51,9 +54,9 @@
       acq_marker <= 1'b0;
     end else begin
       m_axis_tvalid <= 1'b1;
-      m_axis_tdata <= {sample_q, sample_i};
+      m_axis_tdata <= muted ? 32'd0 : {sample_q, sample_i};
       m_axis_tid <= channel;
-      unblank[channel] <= gate;
+      unblank[channel] <= gate & ~muted;
       if (channel == 3'd0) begin
         acq_marker <= marker;
       end
