--- a/rtl/elastic_buffer.v
+++ b/rtl/elastic_buffer.v
@@ -36,6 +36,7 @@
 
     reg  [6:0]  write_pointer;
     reg  [5:0]  write_half_gray;
+    reg  [4:0]  write_flit_gray;
     reg  [4:0]  read_flit_seen;
     reg         loss_pending;
     reg  [15:0] loss_flags;
@@ -56,11 +57,13 @@
     wire       buffer_full = write_pointer[6:2] == {~read_flit_seen[4], read_flit_seen[3:0]};
     wire       write_enable = write_run & capture_valid & (flit_open | (capture_sof & !buffer_full));
     wire [5:0] write_half_next = write_pointer[6:1] + 6'd1;
+    wire [4:0] write_flit_next = write_pointer[6:2] + 5'd1;
 
     always @(posedge rxclk_root) begin
         if (!write_run) begin
             write_pointer <= 7'd0;
             write_half_gray <= 6'd0;
+            write_flit_gray <= 5'd0;
             read_flit_seen <= 5'd0;
         end else begin
             read_flit_seen <= gray_to_binary(read_flit_gray_sync);
@@ -70,6 +73,9 @@
             if (write_enable & write_pointer[0]) begin
                 write_half_gray <= write_half_next ^ (write_half_next >> 1);
             end
+            if (write_enable & !flit_open) begin
+                write_flit_gray <= write_flit_next ^ (write_flit_next >> 1);
+            end
         end
     end
 
@@ -100,11 +106,14 @@
     reg  [6:0]  read_pointer;
     reg         sram_loss;
     reg         sram_stale;
-    reg  [5:0]  stale_half_gray;
+    reg  [3:0]  link_down_recent;
+    reg  [4:0]  stale_flit_gray;
     reg         stale_pending;
 
     wire [5:0]  write_half_gray_sync;
+    wire [4:0]  write_flit_gray_sync;
     wire [5:0]  read_half_gray = read_pointer[6:1] ^ (read_pointer[6:1] >> 1);
+    wire [4:0]  read_flit_now = read_pointer[6:2] ^ (read_pointer[6:2] >> 1);
     wire [4:0]  read_flit_next = read_pointer[6:2] + 5'd1;
 
     sync_cell #(
@@ -115,6 +124,14 @@
         .q   (write_half_gray_sync)
     );
 
+    sync_cell #(
+        .WIDTH (5)
+    ) u_write_flit_sync (
+        .clk (lclk_root),
+        .d   (write_flit_gray),
+        .q   (write_flit_gray_sync)
+    );
+
     // compared in gray code straight from the synchronizer, so that a half is
     // read two cycles after its pointer is published
     assign half_available = read_run & (write_half_gray_sync != read_half_gray);
@@ -134,20 +151,26 @@
         end
     end
 
-    // beats written before a link-down are stale after the next link-up: while
-    // link_up is low the published write pointer is noted, and until the read
-    // pointer reaches the last pointer noted every beat read is marked stale
-    wire read_stale_now = !link_up | (stale_pending & (read_half_gray != stale_half_gray));
+    // stale mark. a flit admitted before phy_link_up rises reaches
+    // write_flit_gray_sync by the third cycle with link_up high, so the admitted
+    // flit pointer is noted while link_up is low and in the four cycles after,
+    // and every flit below the last pointer noted is stale
+    wire stale_note = !link_up | (link_down_recent != 4'd0);
+    wire read_stale_now = stale_note | (stale_pending & (read_flit_now != stale_flit_gray));
 
     always @(posedge lclk_root) begin
         if (!read_run) begin
-            stale_half_gray <= 6'd0;
-            stale_pending <= 1'b0;
-        end else if (!link_up) begin
-            stale_half_gray <= write_half_gray_sync;
-            stale_pending <= 1'b1;
-        end else if (read_half_gray == stale_half_gray) begin
+            link_down_recent <= 4'd0;
+            stale_flit_gray <= 5'd0;
             stale_pending <= 1'b0;
+        end else begin
+            link_down_recent <= {link_down_recent[2:0], !link_up};
+            if (stale_note) begin
+                stale_flit_gray <= write_flit_gray_sync;
+                stale_pending <= 1'b1;
+            end else if (read_flit_now == stale_flit_gray) begin
+                stale_pending <= 1'b0;
+            end
         end
     end
 
@@ -162,11 +185,20 @@
         end else begin
             if (read_enable) begin
                 sram_loss <= loss_flags[read_pointer[5:2]];
-                sram_stale <= read_stale_now;
             end
             if (read_load) begin
                 read_loss <= sram_loss;
-                read_stale <= sram_stale;
+            end
+            if (!link_up) begin
+                sram_stale <= 1'b1;
+                read_stale <= 1'b1;
+            end else begin
+                if (read_enable) begin
+                    sram_stale <= read_stale_now;
+                end
+                if (read_load) begin
+                    read_stale <= sram_stale;
+                end
             end
         end
     end
--- a/rtl/flit_builder.v
+++ b/rtl/flit_builder.v
@@ -155,9 +155,11 @@
     // CRC contribution, beat delayed beside it
     wire build_first = (build_beat == 2'd0) | (lo_mode & (build_beat == 2'd2));
 
+    // the CRC stage is cleared with the builder register, so that after a
+    // one-cycle link-down no beat of the previous link-up reaches the PHY
     flit_crc u_crc (
         .clk        (clk),
-        .reset_n    (reset_n),
+        .reset_n    (reset_n & link_up),
         .beat_valid (build_valid),
         .beat_first (build_first),
         .beat_data  (build_data),
--- a/rtl/rx_flit_check.v
+++ b/rtl/rx_flit_check.v
@@ -118,15 +118,16 @@
     // crc compare
     wire head_decided = head_known | verdict_now;
     wire head_offer = head_known ? head_deliver : candidate;
-    wire hold_pop = head_valid & (!link_up | (head_decided & (!head_offer | beat_ready)));
+    wire hold_pop = head_valid & link_up & head_decided & (!head_offer | beat_ready);
 
     assign beat_load = head_valid & link_up & head_decided & head_offer & beat_ready;
     assign beat_valid = head_known ? head_deliver : verdict_deliver;
     assign beat_sof = hold_sof[hold_head];
     assign beat_type = hold_type[2 * hold_head +: 2];
 
-    // stall chain
-    wire hold_room = !hold_valid[hold_write] | hold_pop;
+    // stall chain. while link_up is low the hold buffer is emptied every cycle
+    // and takes the beat of the check register, which is discarded with it
+    wire hold_room = !link_up | !hold_valid[hold_write] | hold_pop;
     wire hold_push = check_valid & hold_room;
     wire check_free = !check_valid | hold_room;
     wire read_advance = read_valid & check_free;
@@ -246,7 +247,7 @@
             wire [127:0] quarter_data [0:3];
 
             always @(posedge lclk_root) begin
-                if (!lclk_reset_n) begin
+                if (!lclk_reset_n | !link_up) begin
                     head_select <= 4'b0001;
                 end else if (hold_pop) begin
                     head_select <= {head_select[2:0], head_select[3]};
@@ -272,6 +273,10 @@
             hold_type <= 8'd0;
             hold_write <= 2'd0;
             hold_head <= 2'd0;
+        end else if (!link_up) begin
+            hold_valid <= 4'd0;
+            hold_write <= 2'd0;
+            hold_head <= 2'd0;
         end else begin
             for (slot = 0; slot < 4; slot = slot + 1) begin
                 if (hold_push & (hold_write == slot[1:0])) begin
