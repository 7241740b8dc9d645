diff -ru a/rtl/top/ddc_top.sv b/rtl/top/ddc_top.sv
--- a/rtl/top/ddc_top.sv	2026-12-23 15:58:21.616877515 +0000
+++ b/rtl/top/ddc_top.sv	2026-12-23 15:58:21.759636920 +0000
@@ -48,7 +48,7 @@
   logic [3:0][15:0] gain_value;
   logic [3:0][12:0] gain;
   logic [3:0]       fifo_wr_en;
-  logic [31:0]      fifo_wr_data;
+  logic [3:0][31:0] fifo_wr_data;
   logic [3:0]       fifo_full;
   logic [3:0]       fifo_nearly_full;
   logic [3:0]       head_valid;
@@ -245,7 +245,7 @@
     .fifo_full        (fifo_full),
     .fifo_nearly_full (fifo_nearly_full),
     .wr_en_q          (fifo_wr_en),
-    .wr_data_q        (fifo_wr_data)
+    .wr_data          (fifo_wr_data)
   );
 
   channel_fifo u_fifo0 (
@@ -253,7 +253,7 @@
     .rst_n        (rst_top_n),
     .scan_en      (scan_en),
     .wr_en        (fifo_wr_en[0]),
-    .wr_data      (fifo_wr_data),
+    .wr_data      (fifo_wr_data[0]),
     .full         (fifo_full[0]),
     .nearly_full  (fifo_nearly_full[0]),
     .head_valid_q (head_valid[0]),
@@ -266,7 +266,7 @@
     .rst_n        (rst_top_n),
     .scan_en      (scan_en),
     .wr_en        (fifo_wr_en[1]),
-    .wr_data      (fifo_wr_data),
+    .wr_data      (fifo_wr_data[1]),
     .full         (fifo_full[1]),
     .nearly_full  (fifo_nearly_full[1]),
     .head_valid_q (head_valid[1]),
@@ -279,7 +279,7 @@
     .rst_n        (rst_top_n),
     .scan_en      (scan_en),
     .wr_en        (fifo_wr_en[2]),
-    .wr_data      (fifo_wr_data),
+    .wr_data      (fifo_wr_data[2]),
     .full         (fifo_full[2]),
     .nearly_full  (fifo_nearly_full[2]),
     .head_valid_q (head_valid[2]),
@@ -292,7 +292,7 @@
     .rst_n        (rst_top_n),
     .scan_en      (scan_en),
     .wr_en        (fifo_wr_en[3]),
-    .wr_data      (fifo_wr_data),
+    .wr_data      (fifo_wr_data[3]),
     .full         (fifo_full[3]),
     .nearly_full  (fifo_nearly_full[3]),
     .head_valid_q (head_valid[3]),
diff -ru a/rtl/top/requantizer.sv b/rtl/top/requantizer.sv
--- a/rtl/top/requantizer.sv	2026-12-23 15:58:21.616978925 +0000
+++ b/rtl/top/requantizer.sv	2026-12-23 15:58:36.841235256 +0000
@@ -11,7 +11,7 @@
   input  logic [3:0]       fifo_full,
   input  logic [3:0]       fifo_nearly_full,
   output logic [3:0]       wr_en_q,
-  output logic [31:0]      wr_data_q
+  output logic [3:0][31:0] wr_data
 );
 
   localparam logic [31:0] Marker = {16'h8000, 16'h8000};
@@ -22,6 +22,7 @@
   logic       drop;
   logic [3:0] keep_q;
   logic [3:0] pending_q;
+  logic [31:0] wr_data_q;
 
   assign arrival = |iq_valid;
   assign lacks_room = iq_valid & (fifo_full | (pending_q & fifo_nearly_full));
@@ -56,6 +57,29 @@
     end
   end
 
+  // Count each channel's dropped slots until its marker is written
+  // The cycle after arrival carries only marker writes, so the count is cleared there.
+  logic             marker_cycle;
+  logic [3:0][15:0] lost_q;
+
+  assign marker_cycle = serve_q[0];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lost_q <= '0;
+    end else begin
+      for (int k = 0; k < 4; k++) begin
+        if (arrival & drop & iq_valid[k]) begin
+          if (~&lost_q[k]) begin
+            lost_q[k] <= lost_q[k] + 16'd1;
+          end
+        end else if (marker_cycle & wr_en_q[k]) begin
+          lost_q[k] <= '0;
+        end
+      end
+    end
+  end
+
   // Stage 1: pick the channel and its gain
   logic        pick_valid_q;
   logic [1:0]  pick_chan_q;
@@ -210,6 +234,13 @@
     end
   end
 
+  // Put each channel's count into the Q half of its marker
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      wr_data[k] = marker_cycle ? {wr_data_q[31:16], lost_q[k]} : wr_data_q;
+    end
+  end
+
   // Every shift r - 1 is at least 4, so the product keeps only its upper 25 bits
   // The product is formed unsigned on sign-extended operands, which gives the same 29 bits as a signed one
   function automatic logic signed [24:0] scale_product(input logic [19:0] sample, input logic [8:0] mantissa);
