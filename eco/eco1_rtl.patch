ECO 1 of release 1.0, RTL: STATUS bits 2 (replay) and 3 (window_full)


--- a/rtl/cxl_ll.sv
+++ b/rtl/cxl_ll.sv
@@ -56,7 +56,7 @@
 
   localparam int SETTINGS_BITS = 23;
   localparam logic [SETTINGS_BITS-1:0] SETTINGS_RESET = {1'b1, 3'd3, 3'd3, 16'h0400};
-  localparam int COUNTER_BITS = 82;
+  localparam int COUNTER_BITS = 84;
 
   // link reset copies
   localparam int RESET_TX = 0;
@@ -101,6 +101,7 @@
   logic        tx_header_taken;
   logic [1:0]  tx_header_cmd;
   logic        tx_replay_active;
+  logic        tx_replay_running;
 
   // link control and the receive path
   logic [9:0]  lc_expect_seq;
@@ -152,6 +153,8 @@
   // status and counters, link and ring copies
   logic        status_link_up;
   logic        status_run;
+  logic        status_replay;
+  logic        status_window_full;
   logic [15:0] count_corrected;
   logic [15:0] count_crc_fail;
   logic [15:0] count_nak_sent;
@@ -159,6 +162,8 @@
   logic [15:0] count_replay;
   logic        ring_status_link_up;
   logic        ring_status_run;
+  logic        ring_status_replay;
+  logic        ring_status_window_full;
   logic [15:0] ring_count_corrected;
   logic [15:0] ring_count_crc_fail;
   logic [15:0] ring_count_nak_sent;
@@ -291,7 +296,8 @@
     .tx_payload_start    (tx_payload_start),
     .tx_header_taken     (tx_header_taken),
     .tx_header_cmd       (tx_header_cmd),
-    .tx_replay_active    (tx_replay_active)
+    .tx_replay_active    (tx_replay_active),
+    .tx_replay_running   (tx_replay_running)
   );
 
   // Receive path
@@ -395,6 +401,8 @@
     .replay_timeout      (ring_replay_timeout),
     .status_link_up      (ring_status_link_up),
     .status_run          (ring_status_run),
+    .status_replay       (ring_status_replay),
+    .status_window_full  (ring_status_window_full),
     .count_corrected     (ring_count_corrected),
     .count_crc_fail      (ring_count_crc_fail),
     .count_nak_sent      (ring_count_nak_sent),
@@ -416,16 +424,20 @@
   );
 
   // Cross the status and counters to the ring domain
+  assign status_replay = tx_replay_running;
+  assign status_window_full = lc_window_full;
+
   cxl_counter_cdc #(
     .WIDTH (COUNTER_BITS)
   ) u_counter_cdc (
     .link_clk      (link_clk),
     .link_rst      (link_rst[RESET_CROSSING]),
-    .link_counters ({status_link_up, status_run, count_corrected, count_crc_fail,
+    .link_counters ({status_window_full, status_replay, status_link_up, status_run, count_corrected, count_crc_fail,
                      count_nak_sent, count_nak_received, count_replay}),
     .ring_clk      (ring_clock),
     .ring_rst      (ring_rst),
-    .ring_counters ({ring_status_link_up, ring_status_run, ring_count_corrected, ring_count_crc_fail,
+    .ring_counters ({ring_status_window_full, ring_status_replay, ring_status_link_up, ring_status_run,
+                     ring_count_corrected, ring_count_crc_fail,
                      ring_count_nak_sent, ring_count_nak_received, ring_count_replay})
   );
 

--- a/rtl/cxl_ring_node.sv
+++ b/rtl/cxl_ring_node.sv
@@ -18,6 +18,8 @@
   // status and counters, already in this domain
   input  logic        status_link_up,
   input  logic        status_run,
+  input  logic        status_replay,
+  input  logic        status_window_full,
   input  logic [15:0] count_corrected,
   input  logic [15:0] count_crc_fail,
   input  logic [15:0] count_nak_sent,
@@ -88,7 +90,7 @@
       ADDR_LINK_CTRL: read_value = {31'd0, link_enable_next};
       ADDR_ARB_WEIGHT: read_value = {21'd0, arb_weight_cachemem_next, 5'd0, arb_weight_io_next};
       ADDR_REPLAY_TIMEOUT: read_value = {16'd0, replay_timeout_next};
-      ADDR_STATUS: read_value = {30'd0, status_run, status_link_up};
+      ADDR_STATUS: read_value = {28'd0, status_window_full, status_replay, status_run, status_link_up};
       ADDR_CNT_CORRECTED: read_value = {16'd0, count_corrected};
       ADDR_CNT_CRC_FAIL: read_value = {16'd0, count_crc_fail};
       ADDR_CNT_NAK_SENT: read_value = {16'd0, count_nak_sent};

--- a/rtl/cxl_tx_path.sv
+++ b/rtl/cxl_tx_path.sv
@@ -34,7 +34,8 @@
   output logic         tx_payload_start,
   output logic         tx_header_taken,
   output logic [1:0]   tx_header_cmd,
-  output logic         tx_replay_active
+  output logic         tx_replay_active,
+  output logic         tx_replay_running
 );
 
   logic         cache_valid;
@@ -188,22 +189,23 @@
 
   // Replay buffer
   cxl_tx_replay u_replay (
-    .clk           (clk),
-    .rst           (rst),
-    .init_mode     (lc_init_mode),
-    .replay_req    (lc_replay_req),
-    .replay_seq    (lc_replay_seq),
-    .next_seq      (lc_next_seq),
-    .slot_write    (slot_write),
-    .slot_read     (slot_read),
-    .slot_beat     (slot_beat),
-    .write_flit    (write_flit),
-    .write_data    (write_beat),
-    .replay_active (tx_replay_active),
-    .read_bank0    (read_bank0),
-    .read_bank1    (read_bank1),
-    .bank0_data    (bank0_data),
-    .bank1_data    (bank1_data)
+    .clk            (clk),
+    .rst            (rst),
+    .init_mode      (lc_init_mode),
+    .replay_req     (lc_replay_req),
+    .replay_seq     (lc_replay_seq),
+    .next_seq       (lc_next_seq),
+    .slot_write     (slot_write),
+    .slot_read      (slot_read),
+    .slot_beat      (slot_beat),
+    .write_flit     (write_flit),
+    .write_data     (write_beat),
+    .replay_active  (tx_replay_active),
+    .active         (tx_replay_running),
+    .read_bank0     (read_bank0),
+    .read_bank1     (read_bank1),
+    .bank0_data     (bank0_data),
+    .bank1_data     (bank1_data)
   );
 
   // Select and merge, T2

--- a/rtl/cxl_tx_replay.sv
+++ b/rtl/cxl_tx_replay.sv
@@ -14,6 +14,7 @@
   input  logic [6:0]   write_flit,
   input  logic [511:0] write_data,
   output logic         replay_active,
+  output logic         active,
   output logic         read_bank0,
   output logic         read_bank1,
   output logic [511:0] bank0_data,
@@ -25,7 +26,6 @@
   logic              pending;
   logic              pending_next;
   logic [9:0]        pending_seq;
-  logic              active;
   logic              active_next;
   logic [9:0]        replay_flit;
   logic [9:0]        read_flit;
