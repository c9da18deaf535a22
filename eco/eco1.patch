--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -32,7 +32,7 @@
   output logic [15:0] peak_threshold
 );
 
-  localparam logic [31:0] IDENTIFICATION = 32'h4D45_0100;
+  localparam logic [31:0] IDENTIFICATION = 32'h4D45_0101;
   localparam logic [7:0] INDEX_ID = 8'd0;
   localparam logic [7:0] INDEX_CONTROL = 8'd1;
   localparam logic [7:0] INDEX_PEAK_THRESHOLD = 8'd2;
@@ -161,6 +161,8 @@
   always_ff @(posedge axil_clk) begin
     if (axil_rst) begin
       frame_sync_count <= 16'd0;
+    end else if (write & write_index == INDEX_COUNTER_CLEAR & write_strobe[0] & write_data[1]) begin
+      frame_sync_count <= {15'd0, frame_sync & ~frame_sync_previous};
     end else if (frame_sync & ~frame_sync_previous) begin
       frame_sync_count <= frame_sync_count + 16'd1;
     end
