--- a/tests/unit/config_decoder_tb.sv
+++ b/tests/unit/config_decoder_tb.sv
@@ -59,6 +59,12 @@
   int          stalled_cycles;
   int          cycle;
 
+  // Lead of one tuner of a pair over the other, in words taken since lead_base
+  int          lead_tuner = -1;
+  int          lag_tuner;
+  int          lead_base [4];
+  int          lead_most;
+
   always #5 clk = ~clk;
 
   config_decoder u_decoder (
@@ -136,7 +142,7 @@
       1: begin
         if (word == SyncWord) begin
           parse_state = 1;
-        end else if (crc_of(word[31:8]) == word[7:0] && word[31:29] <= 3'd5 && word[17:8] != 0) begin
+        end else if (crc_of(word[31:8]) == word[7:0] && word[17:8] != 0) begin
           parse_state = 2;
           parse_target = int'(word[31:29]);
           parse_addr = int'(word[28:18]);
@@ -164,6 +170,10 @@
       for (int k = 0; k < 4; k++) begin
         expected[k].push_back({11'(addr), word});
       end
+    end else if (target >= 6) begin
+      for (int k = 2 * (target - 6); k < 2 * (target - 6) + 2; k++) begin
+        expected[k].push_back({11'(addr), word});
+      end
     end else if (addr < 16) begin
       channel = addr / 4;
       case (addr % 4)
@@ -280,6 +290,21 @@
     cfg_ready_at_edge <= cfg_ready;
   end
 
+  // A tuner of a pair may take a word ahead of the other, but the next only once the other has it
+  always @(negedge clk) begin
+    int lead;
+    if (rst_n && lead_tuner >= 0) begin
+      lead = (received[lead_tuner] - lead_base[lead_tuner]) - (received[lag_tuner] - lead_base[lag_tuner]);
+      if (lead > lead_most) begin
+        lead_most = lead;
+      end
+      if (lead > 1) begin
+        $error("tuner %0d took %0d words ahead of tuner %0d", lead_tuner, lead, lag_tuner);
+        errors++;
+      end
+    end
+  end
+
   task automatic add_packet(int target, int addr, int count);
     stream.push_back(SyncWord);
     stream.push_back(command(target, addr, count));
@@ -353,7 +378,7 @@
     end
     for (int p = 0; p < 60; p++) begin
       add_noise($urandom_range(0, 3));
-      add_packet($urandom_range(0, 5), $urandom_range(0, 2047), $urandom_range(1, 24));
+      add_packet($urandom_range(0, 7), $urandom_range(0, 2047), $urandom_range(1, 24));
     end
     for (int p = 0; p < 20; p++) begin
       add_packet(5, $urandom_range(0, 18), $urandom_range(1, 6));
@@ -361,17 +386,18 @@
     send_all(80);
     settle_and_check("packets");
 
-    // Rejected headers: each single bit flip, reserved targets and a count of 0
+    // Rejected headers: each single bit flip and a count of 0, also to the pair targets
     for (int bit_index = 0; bit_index < 32; bit_index++) begin
-      word = command($urandom_range(0, 5), $urandom_range(0, 2047), 4) ^ (32'd1 << bit_index);
+      word = command($urandom_range(0, 7), $urandom_range(0, 2047), 4) ^ (32'd1 << bit_index);
       stream.push_back(SyncWord);
       stream.push_back(word);
       add_noise(4);
       add_packet(bit_index % 4, bit_index * 3, 2);
     end
     for (int target = 6; target < 8; target++) begin
+      add_packet(target, 5, 3);
       stream.push_back(SyncWord);
-      stream.push_back(command(target, 5, 3));
+      stream.push_back(command(target, 9, 0));
       add_noise(3);
     end
     stream.push_back(SyncWord);
@@ -406,6 +432,68 @@
     drain_percent[2] = 60;
     settle_and_check("broadcast with a stalled tuner");
 
+    // Pair writes while one tuner of the pair is stalled and the other is free: the link stalls,
+    // the free tuner leads by one word at most, and the other pair takes nothing
+    for (int pair = 0; pair < 2; pair++) begin
+      int slow;
+      int fast;
+      int others [4];
+      slow = pair == 0 ? 0 : 3;
+      fast = pair == 0 ? 1 : 2;
+      lag_tuner = slow;
+      lead_tuner = fast;
+      for (int k = 0; k < 4; k++) begin
+        others[k] = received[k];
+        lead_base[k] = received[k];
+      end
+      lead_most = 0;
+      drain_percent[slow] = 0;
+      stalled_cycles = 0;
+      for (int p = 0; p < 6; p++) begin
+        add_packet(6 + pair, 16'h400 + p, 8);
+      end
+      fork
+        send_all(100);
+        begin
+          repeat (300) @(negedge clk);
+          drain_percent[slow] = 25;
+        end
+      join
+      drain_percent[slow] = 60;
+      settle_and_check($sformatf("pair target %0d with tuner %0d stalled", 6 + pair, slow));
+      lead_tuner = -1;
+      if (stalled_cycles < 200) begin
+        $error("the link did not stall behind tuner %0d (%0d cycles)", slow, stalled_cycles);
+        errors++;
+      end
+      if (lead_most != 1) begin
+        $error("tuner %0d never took a word ahead of tuner %0d", fast, slow);
+        errors++;
+      end
+      for (int k = 2 * (1 - pair); k < 2 * (1 - pair) + 2; k++) begin
+        if (received[k] != others[k]) begin
+          $error("tuner %0d of the other pair took %0d words", k, received[k] - others[k]);
+          errors++;
+        end
+      end
+    end
+
+    // Pair writes followed at once by a single tuner, the top and a broadcast
+    add_packet(6, 16'h401, 2);
+    add_packet(1, 16'h401, 1);
+    add_packet(5, 2, 1);
+    add_packet(7, 16'h400, 3);
+    add_packet(5, 9, 2);
+    add_packet(2, 16'h402, 1);
+    add_packet(6, 16'h403, 1);
+    add_packet(4, 16'h404, 2);
+    add_packet(7, 16'h7FF, 4);
+    add_packet(3, 5, 1);
+    add_packet(6, 16'h000, 1);
+    add_packet(0, 16'h001, 1);
+    send_all(100);
+    settle_and_check("pair writes next to other targets");
+
     // Reset in mid-packet: the rest of the packet is noise to the search
     add_packet(1, 64, 30);
     fork
@@ -424,6 +512,29 @@
     send_all(70);
     settle_and_check("reset in mid-packet");
 
+    // Reset in a pair packet whose rest holds pair headers with a correct CRC
+    stream.push_back(SyncWord);
+    stream.push_back(command(7, 64, 30));
+    for (int i = 0; i < 15; i++) begin
+      stream.push_back(command(6 + i % 2, 16'h400 + i, 1));
+      stream.push_back($urandom());
+    end
+    fork
+      send_all(100);
+      begin
+        repeat (14) @(negedge clk);
+        rst_n = 1'b0;
+        @(negedge clk);
+        @(negedge clk);
+        reset_models();
+        rst_n = 1'b1;
+      end
+    join
+    add_packet(6, 8, 4);
+    add_packet(7, 12, 2);
+    send_all(70);
+    settle_and_check("reset in mid-pair-packet");
+
     if (errors == 0 && received[0] > 100) begin
       $display("BENCH PASS");
     end else begin
