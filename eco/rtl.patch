--- a/rtl/top/config_decoder.sv
+++ b/rtl/top/config_decoder.sv
@@ -72,11 +72,21 @@
   logic [3:0]  tuner_mask;
 
   assign is_sync = link_data_q == SyncWord;
-  assign command_ok = (crc8(link_data_q[31:8]) == link_data_q[7:0]) & (link_data_q[31:29] <= 3'd5) & (link_data_q[17:8] != 10'd0);
+  assign command_ok = (crc8(link_data_q[31:8]) == link_data_q[7:0]) & (link_data_q[17:8] != 10'd0);
   assign to_top = target_q == 3'd5;
   assign tuner_free = (wr_mask_q & ~wr_take) == 4'b0000;
   assign take = link_valid_q & ((state_q != Data) | to_top | tuner_free);
-  assign tuner_mask = target_q[2] ? 4'b1111 : (4'b0001 << target_q[1:0]);
+
+  // Select the tuners of the target, targets 6 and 7 being the bonded pairs
+  always_comb begin
+    case (target_q)
+      3'd6:    tuner_mask = 4'b0011;
+      3'd7:    tuner_mask = 4'b1100;
+      3'd4,
+      3'd5:    tuner_mask = 4'b1111;
+      default: tuner_mask = 4'b0001 << target_q[1:0];
+    endcase
+  end
 
   // Follow the packet
   always_ff @(posedge clk or negedge rst_n) begin
