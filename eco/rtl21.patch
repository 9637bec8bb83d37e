--- a/rtl/cxl_arbmux.v
+++ b/rtl/cxl_arbmux.v
@@ -208,6 +208,7 @@
     wire         read_load;
     wire [511:0] read_data;
     wire         read_loss;
+    wire         read_stale;
     wire         beat_load;
     wire         beat_valid;
     wire         beat_sof;
@@ -376,12 +377,14 @@
         .lclk_reset_n    (lclk_reset_n),
         .lclk_rx_reset_n (lclk_rx_reset_n),
         .scan_en         (scan_en),
+        .link_up         (link_up),
         .read_enable     (read_enable),
         .read_load       (read_load),
         .half_available  (half_available),
         .read_beat       (read_beat),
         .read_data       (read_data),
-        .read_loss       (read_loss)
+        .read_loss       (read_loss),
+        .read_stale      (read_stale)
     );
 
     rx_flit_check u_rx_flit_check (
@@ -397,6 +400,7 @@
         .read_load        (read_load),
         .read_data        (read_data),
         .read_loss        (read_loss),
+        .read_stale       (read_stale),
         .beat_load        (beat_load),
         .beat_valid       (beat_valid),
         .beat_sof         (beat_sof),
--- a/rtl/elastic_buffer.v
+++ b/rtl/elastic_buffer.v
@@ -9,12 +9,14 @@
     input  wire         lclk_reset_n,
     input  wire         lclk_rx_reset_n,
     input  wire         scan_en,
+    input  wire         link_up,
     input  wire         read_enable,
     input  wire         read_load,
     output wire         half_available,
     output wire [1:0]   read_beat,
     output reg  [511:0] read_data,
-    output reg          read_loss
+    output reg          read_loss,
+    output reg          read_stale
 );
 
     function [4:0] gray_to_binary;
@@ -97,6 +99,9 @@
 
     reg  [6:0]  read_pointer;
     reg         sram_loss;
+    reg         sram_stale;
+    reg  [5:0]  stale_half_gray;
+    reg         stale_pending;
 
     wire [5:0]  write_half_gray_sync;
     wire [5:0]  read_half_gray = read_pointer[6:1] ^ (read_pointer[6:1] >> 1);
@@ -129,18 +134,39 @@
         end
     end
 
+    // beats written before a link-down are stale after the next link-up: while
+    // link_up is low the published write pointer is noted, and until the read
+    // pointer reaches the last pointer noted every beat read is marked stale
+    wire read_stale_now = !link_up | (stale_pending & (read_half_gray != stale_half_gray));
+
+    always @(posedge lclk_root) begin
+        if (!read_run) begin
+            stale_half_gray <= 6'd0;
+            stale_pending <= 1'b0;
+        end else if (!link_up) begin
+            stale_half_gray <= write_half_gray_sync;
+            stale_pending <= 1'b1;
+        end else if (read_half_gray == stale_half_gray) begin
+            stale_pending <= 1'b0;
+        end
+    end
+
     // a slot flag is written before the half pointer that covers it is published
     // and stays until the read pointer leaves the slot, so it is read unsynchronized
     always @(posedge lclk_root) begin
         if (!lclk_reset_n) begin
             sram_loss <= 1'b0;
             read_loss <= 1'b0;
+            sram_stale <= 1'b0;
+            read_stale <= 1'b0;
         end else begin
             if (read_enable) begin
                 sram_loss <= loss_flags[read_pointer[5:2]];
+                sram_stale <= read_stale_now;
             end
             if (read_load) begin
                 read_loss <= sram_loss;
+                read_stale <= sram_stale;
             end
         end
     end
--- a/rtl/replay_buffer.v
+++ b/rtl/replay_buffer.v
@@ -86,12 +86,15 @@
     wire [511:0] bank0_read_data;
     wire [511:0] bank1_read_data;
 
-    // acknowledge and nak
+    // acknowledge and nak. a flit is outstanding for a nak from the cycle in
+    // which it takes its number, since its header was chosen before the nak
+    // could set send_explicit
     wire [9:0] outstanding = next_seq - ack_ptr;
+    wire [9:0] nak_outstanding = outstanding + {9'd0, seq_assign};
     wire [9:0] command_offset = rx_number - ack_ptr;
     wire       ack_hit = rx_command_valid & (rx_command == COMMAND_ACK) & (command_offset < outstanding);
-    wire       nak_hit = rx_command_valid & (rx_command == COMMAND_NAK) & (command_offset <= outstanding);
-    wire       nak_to_end = command_offset == outstanding;
+    wire       nak_hit = rx_command_valid & (rx_command == COMMAND_NAK) & (command_offset <= nak_outstanding);
+    wire       nak_to_end = command_offset == nak_outstanding;
 
     assign nak_accepted = nak_hit;
 
--- a/rtl/rx_flit_check.v
+++ b/rtl/rx_flit_check.v
@@ -11,6 +11,7 @@
     output wire         read_load,
     input  wire [511:0] read_data,
     input  wire         read_loss,
+    input  wire         read_stale,
     output wire         beat_load,
     output wire         beat_valid,
     output wire         beat_sof,
@@ -311,7 +312,7 @@
             header_number <= read_data[15:6];
             header_message <= read_data[39:16];
             header_loss <= read_loss;
-            header_live <= link_up;
+            header_live <= link_up & !read_stale;
         end else begin
             header_live <= header_live & link_up;
         end
--- a/rtl/vlsm.v
+++ b/rtl/vlsm.v
@@ -49,6 +49,8 @@
         end
     endfunction
 
+    wire [2:0] judged_state;
+    wire judged_pending;
     wire pending_same;
     wire request_in;
     wire status_in;
@@ -62,12 +64,16 @@
     wire status_take;
     wire start_request;
 
-    // received messages
-    assign pending_same    = pending_valid & (pending_state == message_state);
+    // received messages. while a matched status is held, its state counts as
+    // reached and nothing as pending, so a later request is judged as it would
+    // be after the move
+    assign judged_state    = status_held ? pending_state : current_state;
+    assign judged_pending  = pending_valid & ~status_held;
+    assign pending_same    = judged_pending & (pending_state == message_state);
     assign request_in      = message_valid & ~message_status;
     assign status_in       = message_valid & message_status;
-    assign request_legal   = request_in & legal(current_state, message_state);
-    assign request_current = request_in & (message_state == current_state);
+    assign request_legal   = request_in & legal(judged_state, message_state);
+    assign request_current = request_in & (message_state == judged_state);
     assign request_moves   = request_legal & ~pending_same;
     assign accept_request  = (request_legal | request_current) & ~status_waiting & ~request_loses;
     assign status_match    = status_in & pending_same;
@@ -78,7 +84,7 @@
     assign status_take = (status_match | status_held) & ~replay_busy;
 
     // crossed requests, the larger state field wins at both ends
-    assign request_loses = request_legal & pending_valid & (message_state < pending_state);
+    assign request_loses = request_legal & judged_pending & (message_state < pending_state);
 
     // own request from the register target
     assign start_request = ~replay_active & ~pending_valid & ~status_waiting & ~message_valid
