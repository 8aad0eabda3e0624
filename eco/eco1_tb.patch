ECO 1 of release 1.0, testbench: checks of STATUS bits 2 (replay) and 3 (window_full)


--- a/tb/cxl_link_partner.sv
+++ b/tb/cxl_link_partner.sv
@@ -193,6 +193,8 @@
     partner_run = 1'b0;
     block_run_seen = 1'b0;
     ack_stall_reported = 1'b0;
+    replay_span_open = 1'b0;
+    partner_acks_held = 1'b0;
     partner_restarts++;
   endtask
 
@@ -308,6 +310,7 @@
     control = control_slot(f);
     seq = control[9:0];
     payload = kind == TYPE_IO || kind == TYPE_CACHEMEM;
+    if (bad || !payload) replay_span_open = 1'b0;
 
     if (payload && c0 >= rate_window_start && c0 < rate_window_end) begin
       tx_payload_in_window++;
@@ -395,6 +398,8 @@
   // Numbering, replay order and replayed contents of the block's payload flits
   task automatic track_block_payload(flit_t f, logic [9:0] seq, longint unsigned c0, longint unsigned c3);
     int distance;
+    int unsigned timer_replays;
+    bit starts;
     foreach (naks[i]) if (naks[i].seq == seq && c0 + 8 > naks[i].arrival && c0 <= naks[i].arrival + REPLAY_DEADLINE) naks[i].satisfied = 1'b1;
     if (seq == block_next) begin
       if (block_cursor != block_next && !partner_acknowledged(block_next)) fail($sformatf("block sent new flit %0d before its replay reached it (replay at %0d)", seq, block_cursor));
@@ -405,6 +410,8 @@
       block_next = seq + 1;
       if (block_replaying) replay_end_c0 = c0;
       block_replaying = 1'b0;
+      replay_span_open = 1'b0;
+      check_window(seq, c0);
       block_cursor = block_next;
       block_next_seq_seen = block_next;
       track_new_flit(f, c0, c3);
@@ -416,11 +423,30 @@
       return;
     end
     if (!same_contents(f, block_store[seq])) fail($sformatf("replayed flit %0d differs from the flit first sent", seq));
-    if (seq != block_cursor && !(sequence_distance(block_cursor, seq) < sequence_distance(block_cursor, block_next) && partner_acknowledged(seq))) justify_replay(seq, c0);
+    starts = 1'b0;
+    timer_replays = block_replays_timer;
+    if (seq != block_cursor && !(sequence_distance(block_cursor, seq) < sequence_distance(block_cursor, block_next) && partner_acknowledged(seq))) begin
+      justify_replay(seq, c0);
+      starts = 1'b1;
+    end
+    if (starts || !replay_span_open) replay_spans.push_back('{first: c0, last: c3, timer: block_replays_timer != timer_replays});
+    else replay_spans[$].last = c3;
+    replay_span_open = 1'b1;
     block_replaying = 1'b1;
     block_cursor = seq + 1;
   endtask
 
+  // While the partner holds its acks, the block may send new flits up to 127 past the held number
+  function automatic void check_window(logic [9:0] seq, longint unsigned c0);
+    if (!partner_acks_held) return;
+    if (seq == 10'(partner_held_ack + 10'd127) && window_full_c0 == 0) begin
+      window_full_c0 = c0;
+      note($sformatf("block sent its 128th unacknowledged flit %0d at cycle %0d", seq, c0));
+    end
+    if (sequence_distance(partner_held_ack, seq) >= 128 && sequence_distance(partner_held_ack, seq) < 512)
+      fail($sformatf("block sent new flit %0d at cycle %0d with 128 flits from %0d unacknowledged", seq, c0, partner_held_ack));
+  endfunction
+
   // An ack during a replay removes the flits before it from the replay
   function automatic bit partner_acknowledged(logic [9:0] seq);
     return acks.size() > 0 && sequence_distance(block_cursor, acks[$].value) >= sequence_distance(block_cursor, seq);
@@ -988,6 +1014,19 @@
     if (run) begin
       command = CMD_ACK;
       ack = expected_seq;
+
+      // Repeat one ack number while the sequencer holds the acks
+      if (partner_hold_acks && !partner_acks_held) begin
+        partner_acks_held = 1'b1;
+        partner_held_ack = expected_seq;
+        note($sformatf("partner holds its acks at %0d", expected_seq));
+      end else if (!partner_hold_acks && partner_acks_held) begin
+        partner_acks_held = 1'b0;
+        acks_resumed_c3 = c3;
+        note($sformatf("partner acknowledges again up to %0d, last beat at the block's pins in cycle %0d", expected_seq, c3));
+      end
+      if (partner_acks_held) ack = partner_held_ack;
+
       if (header_override) begin
         command = override_command;
         ack = override_ack;
@@ -1087,8 +1126,8 @@
     end
     if (run && model_run && good) given_log.push_back('{arrival: c3, given: credit_given});
     if (given_log.size() > 256) void'(given_log.pop_front());
-    if (run && !header_override && (acks.size() == 0 || acks[$].value != expected_seq)) begin
-      acks.push_back('{value: expected_seq, arrival: c3});
+    if (run && !header_override && (acks.size() == 0 || acks[$].value != (partner_acks_held ? partner_held_ack : expected_seq))) begin
+      acks.push_back('{value: partner_acks_held ? partner_held_ack : expected_seq, arrival: c3});
       if (acks.size() > 64) void'(acks.pop_front());
     end
   endtask
--- a/tb/cxl_ll_tb.sv
+++ b/tb/cxl_ll_tb.sv
@@ -545,6 +545,161 @@
     return count > 32'hFFFF ? 32'hFFFF : count;
   endfunction
 
+  // STATUS reads with the link cycle of the ring edge that took each request
+  typedef struct {
+    real cycle;
+    logic [31:0] value;
+  } status_read_t;
+
+  status_read_t status_reads[$];
+  bit status_watch_on = 1'b0;
+
+  // A read shows STATUS as the link domain held it at some time in the 40 ring cycles before the read, so a bit
+  // must read 1 or 0 only where it held that value over all of those cycles, and may read either value elsewhere.
+  // The bench sees each edge at the pins, which trail the transmitter's flit boundary and lead the link control's
+  // taking of an ack (5 and 10 cycles in this design), so it allows STATUS_EDGE cycles between an edge and the pins.
+  localparam int STATUS_AGE = 40;
+  localparam int STATUS_EDGE = 16;
+
+  function automatic real link_cycle_at(realtime t);
+    return t / (link_period_ps * 1ps) + 0.5;
+  endfunction
+
+  function automatic real status_age_cycles();
+    return STATUS_AGE * ring_period_ns * 1000.0 / link_period_ps;
+  endfunction
+
+  // Value that the replay bit must show in a read taken at a cycle: 1, 0, or -1 for either, and the span behind it
+  function automatic int replay_required(real taken, output int span);
+    real oldest;
+    oldest = taken - status_age_cycles();
+    span = -1;
+    foreach (replay_spans[i]) begin
+      if (oldest >= replay_spans[i].first + 1 && taken < replay_spans[i].last + 1 - STATUS_EDGE) begin
+        span = i;
+        return 1;
+      end
+    end
+    foreach (replay_spans[i]) begin
+      if (taken < replay_spans[i].first - STATUS_EDGE) continue;
+      if (oldest >= replay_spans[i].last + 1 && !(replay_span_open && i == replay_spans.size() - 1)) continue;
+      span = i;
+      return -1;
+    end
+    return 0;
+  endfunction
+
+  // Value that window_full must show in a read taken at a cycle, from the pin cycles of the last ack hold
+  function automatic int window_full_required(real taken);
+    real oldest;
+    oldest = taken - status_age_cycles();
+    if (window_full_c0 == 0 || taken < window_full_c0 - STATUS_EDGE) return 0;
+    if (oldest >= window_full_c0 + 1 && (acks_resumed_c3 == 0 || taken < acks_resumed_c3)) return 1;
+    if (acks_resumed_c3 != 0 && oldest >= acks_resumed_c3 + STATUS_EDGE) return 0;
+    return -1;
+  endfunction
+
+  task automatic read_status_timed(output logic [31:0] data, output real cycle);
+    int id;
+    realtime taken;
+    bit answered;
+    u_ring.queue_request(2'd0, REG_STATUS, 32'h0, id);
+    u_ring.collect_timed(id, data, taken, answered);
+    if (!answered) fail("a STATUS read got no response");
+    cycle = link_cycle_at(taken);
+  endtask
+
+  // Read STATUS back to back while the watch is on
+  task automatic status_watch();
+    logic [31:0] data;
+    real cycle;
+    while (status_watch_on) begin
+      read_status_timed(data, cycle);
+      status_reads.push_back('{cycle: cycle, value: data});
+    end
+  endtask
+
+  task automatic start_status_watch();
+    status_reads.delete();
+    status_watch_on = 1'b1;
+    fork
+      status_watch();
+    join_none
+  endtask
+
+  // Stop the watch once the pins have shown what followed its last read
+  task automatic stop_status_watch();
+    status_watch_on = 1'b0;
+    ring_cycles(3);
+    link_cycles(tx_latency + STATUS_EDGE + 16);
+  endtask
+
+  function automatic string span_text(int span);
+    string kind;
+    if (span < 0) return "clear of every replay at the pins";
+    kind = "nak";
+    if (replay_spans[span].timer) kind = "timer";
+    return $sformatf("against the %s replay at the pins from cycle %0d to %0d", kind, replay_spans[span].first, replay_spans[span].last);
+  endfunction
+
+  // Judge the reads of the watch, and require reads where each new bit must be 1 and where it must be 0
+  task automatic judge_status_reads(string where, bit expect_nak, bit expect_timer);
+    int replay_counts [4] = '{0, 0, 0, 0};
+    int full_counts [3] = '{0, 0, 0};
+    int required;
+    int span;
+    logic [31:0] value;
+    real taken;
+    foreach (status_reads[i]) begin
+      taken = status_reads[i].cycle;
+      value = status_reads[i].value;
+      if (value[1:0] != 2'b11) fail($sformatf("STATUS reads %h at cycle %0d %s, in RUN with link_up", value, longint'(taken), where));
+
+      // replay, counted as must 0, must 1 in a nak replay, must 1 in a timer replay, either
+      required = replay_required(taken, span);
+      if (required < 0) replay_counts[3]++;
+      else if (required == 0) replay_counts[0]++;
+      else replay_counts[replay_spans[span].timer ? 2 : 1]++;
+      if (required >= 0 && value[2] != required[0])
+        fail($sformatf("STATUS reads replay %0d at cycle %0d %s, with the 40 ring cycles before it %s",
+                       value[2], longint'(taken), where, span_text(span)));
+
+      // window_full, counted as must 0, must 1, either
+      required = window_full_required(taken);
+      full_counts[required < 0 ? 2 : required]++;
+      if (required >= 0 && value[3] != required[0])
+        fail($sformatf("STATUS reads window_full %0d at cycle %0d %s; the 128th unacknowledged flit left at cycle %0d and acks reached the block again at cycle %0d",
+                       value[3], longint'(taken), where, window_full_c0, acks_resumed_c3));
+    end
+    note($sformatf("STATUS %s: %0d reads; replay must read 0 in %0d, 1 in %0d during nak replays and %0d during timer replays, either in %0d; window_full must read 0 in %0d, 1 in %0d, either in %0d",
+                   where, status_reads.size(), replay_counts[0], replay_counts[1], replay_counts[2], replay_counts[3],
+                   full_counts[0], full_counts[1], full_counts[2]));
+    if (replay_counts[0] == 0) fail($sformatf("no STATUS read %s fell where replay must read 0", where));
+    if (expect_nak && replay_counts[1] == 0) fail($sformatf("no STATUS read %s fell where replay must read 1 during a nak replay", where));
+    if (expect_timer && replay_counts[2] == 0) fail($sformatf("no STATUS read %s fell where replay must read 1 during a timer replay", where));
+    if (full_counts[0] == 0 || full_counts[1] == 0) fail($sformatf("no STATUS read %s fell where window_full must read %0d", where, full_counts[0] == 0 ? 0 : 1));
+  endtask
+
+  // Hold the partner's acks until the block has sent 128 unacknowledged flits
+  task automatic hold_acks_until_full(string where);
+    longint unsigned deadline;
+    window_full_c0 = 0;
+    acks_resumed_c3 = 0;
+    partner_hold_acks = 1'b1;
+    deadline = link_cycle + 3000;
+    while (window_full_c0 == 0 && link_cycle < deadline) link_cycles(4);
+    if (window_full_c0 == 0) fail($sformatf("the block did not fill its window of 128 flits %s", where));
+  endtask
+
+  // Nak the oldest flit while the acks are held, which replays the whole window
+  task automatic nak_held_window();
+    int unsigned count;
+    count = block_replays_nak + block_replays_timer;
+    partner_force_nak_seq = partner_held_ack;
+    partner_force_nak = 1'b1;
+    wait_replays(count + 1, 600, "a nak for the oldest flit with the window full");
+  endtask
+
   // Check the codec against the reference vectors
   task automatic check_reference_vectors();
     int fd;
@@ -891,10 +1046,44 @@
     if (block_replays_nak + block_replays_timer != count) fail("a nak naming the next new flit started a replay");
     traffic(100, 100, 20, 60, 60, 10);
     link_cycles(600);
+    status_window_replays();
     drain("after the replays");
     check_counters("after the replays");
   endtask
 
+  // STATUS bits replay and window_full while the partner holds its acks: the window fills, a nak for the oldest
+  // flit and then the timer replay all 128 flits, and the acks return
+  task automatic status_window_replays();
+    int unsigned count;
+    note("STATUS while the partner holds its acks, the window fills and a nak and the timer replay it");
+    u_ring.write(REG_REPLAY_TIMEOUT, 32'hFFFF);
+    block_replay_timeout = 32'hFFFF;
+    ring_cycles(22);
+    start_status_watch();
+    link_cycles(400);
+    hold_acks_until_full("while the partner holds its acks");
+    link_cycles(400);
+
+    note("a nak for the oldest flit with the window full");
+    nak_held_window();
+    link_cycles(900);
+
+    note("the replay timer with the window full");
+    count = block_replays_nak + block_replays_timer;
+    u_ring.write(REG_REPLAY_TIMEOUT, 600);
+    block_replay_timeout = 600;
+    wait_replays(count + 1, 1000, "the timer with the window full");
+    link_cycles(700);
+
+    partner_hold_acks = 1'b0;
+    settle_link("the ack hold");
+    link_cycles(400);
+    stop_status_watch();
+    judge_status_reads("around the ack hold", 1'b1, 1'b1);
+    u_ring.write(REG_REPLAY_TIMEOUT, 300);
+    block_replay_timeout = 300;
+  endtask
+
   // Credit exhaustion, receive ports not ready, full queues
   task automatic run_credits();
     flit_t pattern;
@@ -1162,10 +1351,60 @@
     for (int ch = 0; ch < 3; ch++) partner_drain_percent[ch] = 100;
     wait_for_run("after the link reset with full queues");
     link_cycles(400);
+    status_across_reset();
     drain("after the link resets");
     check_counters("after the link resets");
   endtask
 
+  // Both new STATUS bits at 1, then a link reset and a STATUS read as the first ring access after it
+  task automatic status_across_reset();
+    logic [31:0] status;
+    real taken;
+    real asserted;
+    int span;
+    note("a link reset with the window full and a replay under way, then STATUS as the first ring access");
+    traffic(100, 100, 20, 100, 100, 20);
+    u_ring.write(REG_REPLAY_TIMEOUT, 32'hFFFF);
+    block_replay_timeout = 32'hFFFF;
+    ring_cycles(22);
+    hold_acks_until_full("before the link reset");
+    nak_held_window();
+
+    // Read once the replay has outlasted the age of the copy, and judge the read once the pins have passed it
+    while (link_cycle < replay_spans[$].first + status_age_cycles() + STATUS_EDGE + 4) link_cycles(1);
+    read_status_timed(status, taken);
+    link_cycles(tx_latency + 2 * STATUS_EDGE);
+    if (replay_required(taken, span) != 1 || window_full_required(taken) != 1)
+      fail($sformatf("the STATUS read at cycle %0d before the link reset is not where both new bits must read 1", longint'(taken)));
+    else if (status[3:2] != 2'b11)
+      fail($sformatf("STATUS reads %h at cycle %0d with the window full and a replay under way since cycle %0d, expected bits 3:2 at 11",
+                     status, longint'(taken), replay_spans[span].first));
+    else note($sformatf("STATUS reads %h at cycle %0d, window full since cycle %0d and replay under way since cycle %0d", status, longint'(taken),
+                        window_full_c0, replay_spans[span].first));
+
+    // The units are in reset within two link cycles of the assertion, and the link cannot be in RUN again before
+    // the restart hold has run for 256 cycles after the release. A read taken more than 40 ring cycles after the
+    // assertion and before then must therefore show replay, window_full and run at 0. link_up may read either
+    // value, because the PCS raises it again within those 40 ring cycles.
+    partner_hold_acks = 1'b0;
+    asserted = link_cycle_at($realtime);
+    link_reset("with the window full and a replay under way");
+    while (link_cycle_at($realtime) < asserted + status_age_cycles() + 2) @(posedge ring_clk);
+    read_status_timed(status, taken);
+    if (taken - status_age_cycles() < asserted + 2 || taken >= reset_release_cycle + RESTART_HOLD)
+      fail($sformatf("the first STATUS read after the link reset, at cycle %0d, is not where bits 3:1 must read 0 (reset at cycle %0d, released at %0d)",
+                     longint'(taken), longint'(asserted), reset_release_cycle));
+    else if (status[3:1] != 3'b000)
+      fail($sformatf("the first ring access after the link reset reads STATUS %h at cycle %0d, %0d cycles after the reset, expected bits 3:1 at 0",
+                     status, longint'(taken), longint'(taken - asserted)));
+    else note($sformatf("first ring access after the link reset reads STATUS %h at cycle %0d, %0d cycles after the reset", status,
+                        longint'(taken), longint'(taken - asserted)));
+    wait_for_run("after the link reset with the window full");
+    u_ring.write(REG_REPLAY_TIMEOUT, 32'h400);
+    block_replay_timeout = 32'h400;
+    link_cycles(400);
+  endtask
+
   // Ring reset in mid-traffic: the link keeps running, settings return to their reset values
   task automatic run_reset_ring();
     longint unsigned found;
--- a/tb/cxl_ll_tb_pkg.sv
+++ b/tb/cxl_ll_tb_pkg.sv
@@ -99,6 +99,7 @@
   logic [9:0] partner_pretend_seq = 10'd0;
   bit partner_odd_pairs_only = 1'b0;
   bit partner_quiet = 1'b0;
+  bit partner_hold_acks = 1'b0;
   int unsigned partner_source_pending_total = 0;
   int unsigned partner_unacked = 0;
   int unsigned tx_valid_samples = 0;
@@ -182,6 +183,24 @@
   logic [9:0] block_next_seq_seen = 10'd0;
   bit block_replay_pending = 1'b0;
 
+  // Ack number that the partner repeats while it holds its acks, and the pin cycles around the hold: the first
+  // beat of the block's 128th unacknowledged flit, and the last beat of the partner's first flit after the hold
+  bit partner_acks_held = 1'b0;
+  logic [9:0] partner_held_ack = 10'd0;
+  longint unsigned window_full_c0 = 0;
+  longint unsigned acks_resumed_c3 = 0;
+
+  // Replays of the block at its transmit pins, from the first beat of the first replayed flit to the last beat of
+  // the last. A replay restarted from another flit begins a span of its own.
+  typedef struct {
+    longint unsigned first;
+    longint unsigned last;
+    bit timer;
+  } replay_span_t;
+
+  replay_span_t replay_spans[$];
+  bit replay_span_open = 1'b0;
+
   // Flit counts by the cycle of their first beat at the PCS pins
   longint unsigned rate_window_start = 0;
   longint unsigned rate_window_end = 0;
--- a/tb/cxl_ring_master.sv
+++ b/tb/cxl_ring_master.sv
@@ -47,6 +47,7 @@
   logic [31:0] results [int];
   bit dropped [int];
   longint unsigned result_cycle [int];
+  realtime result_time [int];
 
   initial begin
     ring_in_valid = 1'b0;
@@ -116,6 +117,7 @@
         if (ring_out_valid && ring_out_data[47:32] == expected.word[47:32]) results[expected.id] = ring_out_data[31:0];
         else dropped[expected.id] = 1'b1;
         result_cycle[expected.id] = ring_cycle;
+        result_time[expected.id] = $realtime - 1ns;
       end
       return;
     end
@@ -131,7 +133,7 @@
     if (expected.capture) begin
       data = ring_out_data[31:0];
       if (ring_out_data[47:32] != expected.word[47:32]) fail($sformatf("ring response %h, expected header %h", ring_out_data, expected.word[47:32]));
-      if (ring_out_data[39:32] == REG_STATUS && data[31:2] != 0) fail($sformatf("STATUS has unused bits set: %h", data));
+      if (ring_out_data[39:32] == REG_STATUS && data[31:4] != 0) fail($sformatf("STATUS has unused bits set: %h", data));
       if (ring_out_data[39:32] != REG_STATUS && data[31:16] != 0) fail($sformatf("counter %h has bits 31:16 set: %h", ring_out_data[39:32], data));
     end else begin
       data = ring_out_data[31:0];
@@ -140,6 +142,7 @@
     if (expected.id != 0) begin
       results[expected.id] = data;
       result_cycle[expected.id] = ring_cycle;
+      result_time[expected.id] = $realtime - 1ns;
     end
   endtask
 
@@ -263,6 +266,15 @@
     if (answered) results.delete(id);
     else dropped.delete(id);
     result_cycle.delete(id);
+    result_time.delete(id);
+  endtask
+
+  // Collect a response with the time of the rising edge that took its request
+  task automatic collect_timed(input int id, output logic [31:0] data, output realtime taken, output bit answered);
+    longint unsigned cycle;
+    while (!results.exists(id) && !dropped.exists(id)) @(posedge ring_clk);
+    taken = result_time.exists(id) ? result_time[id] : 0;
+    collect(id, data, cycle, answered);
   endtask
 
 endmodule
