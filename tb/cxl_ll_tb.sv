// Palitana-LL testbench
module cxl_ll_tb;
  import cxl_ll_tb_pkg::*;

  logic cache_tx_valid;
  logic cache_tx_ready;
  logic [255:0] cache_tx_data;
  logic mem_tx_valid;
  logic mem_tx_ready;
  logic [255:0] mem_tx_data;
  logic io_tx_valid;
  logic io_tx_ready;
  logic [127:0] io_tx_data;
  logic cache_rx_valid;
  logic cache_rx_ready;
  logic [255:0] cache_rx_data;
  logic mem_rx_valid;
  logic mem_rx_ready;
  logic [255:0] mem_rx_data;
  logic io_rx_valid;
  logic io_rx_ready;
  logic [127:0] io_rx_data;
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic ring_clk;
  logic scan_clk;
  logic link_rst_n;
  logic ring_rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic link_clk_out;

  cxl_ll dut (
    .cache_tx_valid (cache_tx_valid),
    .cache_tx_ready (cache_tx_ready),
    .cache_tx_data  (cache_tx_data),
    .mem_tx_valid   (mem_tx_valid),
    .mem_tx_ready   (mem_tx_ready),
    .mem_tx_data    (mem_tx_data),
    .io_tx_valid    (io_tx_valid),
    .io_tx_ready    (io_tx_ready),
    .io_tx_data     (io_tx_data),
    .cache_rx_valid (cache_rx_valid),
    .cache_rx_ready (cache_rx_ready),
    .cache_rx_data  (cache_rx_data),
    .mem_rx_valid   (mem_rx_valid),
    .mem_rx_ready   (mem_rx_ready),
    .mem_rx_data    (mem_rx_data),
    .io_rx_valid    (io_rx_valid),
    .io_rx_ready    (io_rx_ready),
    .io_rx_data     (io_rx_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .link_rst_n     (link_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .link_clk_out   (link_clk_out)
  );

  cxl_tx_driver #(.CHANNEL(CH_CACHE), .WIDTH(256)) u_cache_tx (
    .clk   (link_clk_out),
    .valid (cache_tx_valid),
    .ready (cache_tx_ready),
    .data  (cache_tx_data)
  );

  cxl_tx_driver #(.CHANNEL(CH_MEM), .WIDTH(256)) u_mem_tx (
    .clk   (link_clk_out),
    .valid (mem_tx_valid),
    .ready (mem_tx_ready),
    .data  (mem_tx_data)
  );

  cxl_tx_driver #(.CHANNEL(CH_IO), .WIDTH(128)) u_io_tx (
    .clk   (link_clk_out),
    .valid (io_tx_valid),
    .ready (io_tx_ready),
    .data  (io_tx_data)
  );

  cxl_rx_monitor #(.CHANNEL(CH_CACHE), .WIDTH(256)) u_cache_rx (
    .clk   (link_clk_out),
    .valid (cache_rx_valid),
    .ready (cache_rx_ready),
    .data  (cache_rx_data)
  );

  cxl_rx_monitor #(.CHANNEL(CH_MEM), .WIDTH(256)) u_mem_rx (
    .clk   (link_clk_out),
    .valid (mem_rx_valid),
    .ready (mem_rx_ready),
    .data  (mem_rx_data)
  );

  cxl_rx_monitor #(.CHANNEL(CH_IO), .WIDTH(128)) u_io_rx (
    .clk   (link_clk_out),
    .valid (io_rx_valid),
    .ready (io_rx_ready),
    .data  (io_rx_data)
  );

  cxl_link_partner u_partner ();

  // The ring master follows the ring clock tree, which scan_clk drives in test mode
  logic ring_master_clk;
  assign ring_master_clk = (test_mode === 1'b1) ? scan_clk : ring_clk;

  cxl_ring_master u_ring (
    .ring_clk       (ring_master_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  string test_name = "workload";
  real ring_period_ns = 5.0;
  bit scan_clock_on = 1'b0;
  longint unsigned link_assert_cycle = 0;
  longint unsigned test_mode_cycle = 0;
  longint unsigned link_out_edges = 0;
  int unsigned watchdog_us = 60;

  // Ring clock at the period given on the command line
  initial begin
    ring_clk = 1'b0;
    forever #(ring_period_ns * 1ns / 2.0) ring_clk = ~ring_clk;
  end

  // Scan clock at exactly 10 ns while a run asks for it
  initial begin
    scan_clk = 1'b0;
    forever begin
      wait (scan_clock_on);
      while (scan_clock_on) begin
        #(5ns);
        scan_clk = 1'b1;
        scan_in = 16'(random64());
        #(5ns);
        scan_clk = 1'b0;
      end
    end
  end

  // The PCS is held in reset with the link reset and in test mode
  always @(posedge pcs_clock) begin
    if (link_rst_n === 1'b0 && link_cycle >= link_assert_cycle + 3 && pcs_rst_n) fail("PCS rst_n is 1 while link_rst_n is 0");
    if (test_mode === 1'b1 && link_cycle >= test_mode_cycle + 3 && pcs_rst_n) fail("PCS rst_n is 1 while test_mode is 1");
    if (error_count > 300) begin
      $display("ERROR too many errors, stopping");
      finish_run();
    end
  end

  always @(posedge link_clk_out) link_out_edges++;

  // Check that link_clk_out forwards the clock of the link tree
  always @(pcs_clock) begin
    #(100ps);
    if (test_mode === 1'b0 && link_clk_out !== pcs_clock) fail($sformatf("link_clk_out is %b 100 ps after the PCS clock went to %b", link_clk_out, pcs_clock));
  end

  always @(scan_clk) begin
    #(100ps);
    if (test_mode === 1'b1 && link_clk_out !== scan_clk) fail($sformatf("link_clk_out is %b 100 ps after scan_clk went to %b in test mode", link_clk_out, scan_clk));
  end

  task automatic link_cycles(int unsigned count);
    repeat (count) @(posedge pcs_clock);
  endtask

  task automatic ring_cycles(int unsigned count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic void traffic(int unsigned cache, int unsigned mem, int unsigned io,
                                  int unsigned partner_cache, int unsigned partner_mem, int unsigned partner_io);
    tx_valid_percent[CH_CACHE] = cache;
    tx_valid_percent[CH_MEM] = mem;
    tx_valid_percent[CH_IO] = io;
    partner_source_percent[CH_CACHE] = partner_cache;
    partner_source_percent[CH_MEM] = partner_mem;
    partner_source_percent[CH_IO] = partner_io;
  endfunction

  function automatic void rx_ready(int unsigned cache, int unsigned mem, int unsigned io);
    rx_ready_percent[CH_CACHE] = cache;
    rx_ready_percent[CH_MEM] = mem;
    rx_ready_percent[CH_IO] = io;
  endfunction

  function automatic flit_t byte_error(int index, logic [7:0] value);
    flit_t pattern;
    pattern = '0;
    pattern[8 * index +: 8] = value;
    return pattern;
  endfunction

  function automatic logic [7:0] nonzero_byte();
    return 8'(1 + random_below(255));
  endfunction

  // Outcome of an error pattern on any flit, since FEC and CRC are linear
  function automatic decode_t pattern_outcome(flit_t pattern);
    flit_t body;
    body = '0;
    body[8 * 2 +: 64] = random64();
    body[1:0] = TYPE_IDLE;
    return decode_flit(encode_flit(body) ^ pattern);
  endfunction

  // Two byte errors in one codeword that the decoder cannot correct
  function automatic flit_t uncorrectable_pattern(int codeword, bit equal_values);
    flit_t pattern;
    decode_t d;
    int a;
    int b;
    logic [7:0] value;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      a = random_below(codeword_length(codeword));
      b = random_below(codeword_length(codeword));
      if (a == b) continue;
      value = nonzero_byte();
      pattern = byte_error(3 * a + codeword, value) | byte_error(3 * b + codeword, equal_values ? value : nonzero_byte());
      d = pattern_outcome(pattern);
      if (d.outcome == 2) return pattern;
    end
    fail("no uncorrectable pattern found");
    return '0;
  endfunction

  // Two byte errors in one codeword that the decoder takes for one error elsewhere
  function automatic flit_t miscorrecting_pattern(int codeword);
    flit_t pattern;
    decode_t d;
    int a;
    int b;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      a = random_below(codeword_length(codeword));
      b = random_below(codeword_length(codeword));
      if (a == b) continue;
      pattern = byte_error(3 * a + codeword, nonzero_byte()) | byte_error(3 * b + codeword, nonzero_byte());
      d = pattern_outcome(pattern);
      if (d.outcome == 3) return pattern;
    end
    fail("no miscorrecting pattern found");
    return '0;
  endfunction

  // Two byte errors in the message slots that the decoder turns into one error at the target byte
  function automatic flit_t steered_miscorrection(int target, logic [7:0] value);
    int codeword;
    int power;
    int p1;
    int p2;
    int a;
    int b;
    logic [7:0] e1;
    logic [7:0] e2;
    flit_t pattern;
    codeword = target % 3;
    power = byte_power(target);
    for (int attempt = 0; attempt < 1000; attempt++) begin
      a = random_below(codeword_length(codeword));
      b = random_below(codeword_length(codeword));
      p1 = codeword_length(codeword) - 1 - a;
      p2 = codeword_length(codeword) - 1 - b;
      if (a == b || p1 == power || p2 == power) continue;
      if (3 * a + codeword < 2 || 3 * a + codeword >= 226 || 3 * b + codeword < 2 || 3 * b + codeword >= 226) continue;
      e1 = gf_divide(gf_multiply(value, gf_exp[power] ^ gf_exp[p2]), gf_exp[p1] ^ gf_exp[p2]);
      e2 = value ^ e1;
      if (e1 == 0 || e2 == 0) continue;
      pattern = byte_error(3 * a + codeword, e1) | byte_error(3 * b + codeword, e2);
      return pattern;
    end
    fail("no steered miscorrection found");
    return '0;
  endfunction

  // Queue one injection and wait until it is sent and every nak and replay has settled
  task automatic inject(int target, flit_t pattern, int mutation, string label);
    int unsigned done;
    done = injections_done;
    injections.push_back('{target: target, pattern: pattern, mutation: mutation, codes: '0, cut_beats: 0, cut_by_gap: 1'b0, label: label});
    settle_injections(done + 1, label);
  endtask

  // Send a flit with the given slot codes, and wait until the link has settled
  task automatic inject_codes(int target, logic [27:0] codes, string label);
    int unsigned done;
    done = injections_done;
    injections.push_back('{target: target, pattern: '0, mutation: MUTATION_CODES, codes: codes, cut_beats: 0, cut_by_gap: 1'b0, label: label});
    settle_injections(done + 1, label);
  endtask

  // Slot codes with a channel code in each of two pairs
  function automatic logic [27:0] pair_codes(int first_pair, logic [1:0] first_code, int second_pair, logic [1:0] second_code);
    logic [27:0] codes;
    codes = '0;
    codes[4 * first_pair +: 4] = {2{first_code}};
    codes[4 * second_pair +: 4] = {2{second_code}};
    return codes;
  endfunction

  // Queue a cut flit and wait until it is sent and the link has settled
  task automatic inject_cut(int target, int beats, bit by_gap, string label);
    int unsigned done;
    done = injections_done;
    injections.push_back('{target: target, pattern: '0, mutation: 0, codes: '0, cut_beats: beats, cut_by_gap: by_gap, label: label});
    settle_injections(done + 1, label);
  endtask

  // Queue correctable errors for many flits, then settle once
  task automatic inject_correctable(flit_t patterns [$], string label);
    int unsigned done;
    done = injections_done;
    foreach (patterns[i]) injections.push_back('{target: TARGET_NEW_PAYLOAD, pattern: patterns[i], mutation: 0, codes: '0, cut_beats: 0, cut_by_gap: 1'b0, label: ""});
    settle_injections(done + patterns.size(), label);
  endtask

  task automatic settle_injections(int unsigned done, string label);
    longint unsigned deadline;
    deadline = link_cycle + 3000 + 16 * (done - injections_done);
    while (injections_done < done && link_cycle < deadline) link_cycles(4);
    if (injections_done < done) begin
      fail($sformatf("injection '%s' found no matching flit", label));
      injections.delete();
    end
    settle_link(label);
  endtask

  task automatic settle_link(string label);
    longint unsigned deadline;
    deadline = link_cycle + 4000;
    link_cycles(tx_latency + rx_latency + 40);
    while ((partner_nak_outstanding || partner_replay_active || block_replay_pending) && link_cycle < deadline) link_cycles(4);
    if (link_cycle >= deadline) fail($sformatf("link did not settle after %s", label));
    link_cycles(tx_latency + rx_latency + 16);
  endtask

  task automatic wait_for_run(string where);
    longint unsigned deadline;
    deadline = link_cycle + 2000 + 8 * (tx_latency + rx_latency);
    while (!(partner_run && block_run_seen && !u_partner.restart_expected) && link_cycle < deadline) link_cycles(4);
    if (!(partner_run && block_run_seen && !u_partner.restart_expected)) fail($sformatf("link did not reach RUN %s", where));
    else note($sformatf("link in RUN %s", where));
  endtask

  function automatic bit all_delivered();
    for (int direction = 0; direction < 2; direction++)
      for (int ch = 0; ch < 3; ch++)
        if (undelivered(direction, ch) != 0) return 1'b0;
    if (cache_tx_valid || mem_tx_valid || io_tx_valid) return 1'b0;
    if (partner_source_pending_total != 0) return 1'b0;
    return 1'b1;
  endfunction

  // Stop the sources and wait until every message is delivered
  task automatic drain(string where);
    longint unsigned deadline;
    traffic(0, 0, 0, 0, 0, 0);
    rx_ready(100, 100, 100);
    for (int ch = 0; ch < 3; ch++) partner_drain_percent[ch] = 100;
    deadline = link_cycle + 8000;
    while (!all_delivered() && link_cycle < deadline) link_cycles(16);
    if (!all_delivered()) begin
      for (int direction = 0; direction < 2; direction++)
        for (int ch = 0; ch < 3; ch++)
          if (undelivered(direction, ch) != 0)
            fail($sformatf("%s: %0d %s messages %s never delivered (first %0d)", where, undelivered(direction, ch),
                           channel_name(ch), direction_name(direction), next_delivery[direction][ch]));
      if (cache_tx_valid || mem_tx_valid || io_tx_valid) fail($sformatf("%s: a transmit port never accepted its message", where));
    end else begin
      note($sformatf("all messages delivered %s", where));
    end
    settle_link(where);
  endtask

  // Assert the link reset
  task automatic link_reset_assert(string reason);
    link_rst_n = 1'b0;
    link_reset_asserted = 1'b1;
    link_assert_cycle = link_cycle;
    reset_assert_cycle = link_cycle;
    tx_stop_allowed = 1'b1;
    counter_epoch_cycle = link_cycle;
    expected_crc_fail = 0;
    expected_corrected_min = 0;
    expected_corrected_max = 0;
    block_naks_seen = 0;
    block_replays_nak = 0;
    block_replays_timer = 0;
    limbo_undelivered(DIR_OUT);
    limbo_undelivered(DIR_IN);
    injections.delete();
    u_partner.block_link_lost(reason);
    ports_quiet = 1'b1;
  endtask

  // Called 100 ps after a rising edge
  task automatic link_reset_release();
    longint unsigned release_cycle;
    link_rst_n = 1'b1;
    link_reset_asserted = 1'b0;
    release_cycle = link_cycle;
    reset_release_cycle = link_cycle;
    limbo_undelivered(DIR_OUT);
    limbo_undelivered(DIR_IN);
    kill_undelivered(DIR_IN);
    tx_send_from_cycle = link_cycle + 8;
    tx_stop_allowed = 1'b0;
    link_cycles(4);
    #(100ps);
    ports_quiet = 1'b0;
    #(100ps);
    check_ready_up(release_cycle);
  endtask

  // Ready is 1 from the fourth rising edge after the release, or from the fifth
  task automatic check_ready_up(longint unsigned release_cycle);
    bit seen [3];
    for (int ch = 0; ch < 3; ch++) seen[ch] = 1'b0;
    for (int step = 0; step < 2; step++) begin
      seen[CH_CACHE] |= cache_tx_ready;
      seen[CH_MEM] |= mem_tx_ready;
      seen[CH_IO] |= io_tx_ready;
      if (step == 0) @(posedge pcs_clock);
      #(300ps);
    end
    for (int ch = 0; ch < 3; ch++)
      if (!seen[ch]) fail($sformatf("%s_tx_ready is still 0 after the fifth rising edge after the link reset release at cycle %0d", channel_name(ch), release_cycle));
  endtask

  task automatic link_reset(string reason);
    realtime start;
    note($sformatf("link reset asserted (%s)", reason));
    start = $realtime;
    link_reset_assert(reason);
    do @(posedge pcs_clock); while ($realtime + 100ps - start < 16ns);
    #(100ps);
    note($sformatf("link reset released after %0d ps", longint'(($realtime - start) / 1ps)));
    link_reset_release();
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_release(realtime start);
    do @(posedge ring_clk); while ($realtime + 0.5ns - start < 40ns);
    #(0.5ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_reset(string reason);
    realtime start;
    note($sformatf("ring reset asserted (%s)", reason));
    u_ring.probe_armed = 1'b1;
    start = $realtime;
    ring_reset_assert();
    ring_reset_release(start);
    note($sformatf("ring reset released after %0d ps", longint'(($realtime - start) / 1ps)));
  endtask

  // Expect the block to restart. Messages are marked again 8 cycles later, because the block takes a
  // few cycles to see the event and may grant messages until then.
  task automatic block_restart_event(string reason);
    limbo_undelivered(DIR_OUT);
    u_partner.block_link_lost(reason);
    fork
      begin
        link_cycles(8);
        limbo_undelivered(DIR_OUT);
      end
    join_none
  endtask

  task automatic set_weights(int unsigned io, int unsigned cachemem);
    u_ring.write(REG_ARB_WEIGHT, {21'd0, 3'(cachemem), 5'd0, 3'(io)});
    note($sformatf("ARB_WEIGHT set to io %0d, cachemem %0d", io, cachemem));
  endtask

  // Check the exact run lengths for a while once the setting has crossed
  task automatic check_weights(int unsigned io, int unsigned cachemem, int unsigned cycles);
    int unsigned violations;
    arb_exact = 1'b0;
    ring_cycles(22);
    link_cycles(64 + tx_latency);
    arb_expect_io = io + 1;
    arb_expect_cachemem = cachemem + 1;
    violations = arb_violations;
    arb_exact = 1'b1;
    link_cycles(cycles);
    arb_exact = 1'b0;
    if (arb_violations == violations) note($sformatf("runs of %0d CXL.io and %0d CXL.cache/mem flits seen", io + 1, cachemem + 1));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    u_ring.read(address, data);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    u_ring.read(address, data);
    if (data !== expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  // Compare the counters with what the partner saw
  task automatic check_counters(string where);
    logic [31:0] corrected;
    logic [31:0] crc_fail;
    logic [31:0] nak_sent;
    logic [31:0] nak_received;
    logic [31:0] replays;
    link_cycles(tx_latency + rx_latency + 32);
    ring_cycles(45);
    read_register(REG_CNT_CORRECTED, corrected);
    read_register(REG_CNT_CRC_FAIL, crc_fail);
    read_register(REG_CNT_NAK_SENT, nak_sent);
    read_register(REG_CNT_NAK_RECEIVED, nak_received);
    read_register(REG_CNT_REPLAY, replays);
    note($sformatf("counters %s: corrected %0d (expected %0d to %0d), crc fail %0d (%0d), nak sent %0d (%0d), nak received %0d (%0d), replay %0d (%0d)",
                   where, corrected, expected_corrected_min, expected_corrected_max, crc_fail, expected_crc_fail, nak_sent, block_naks_seen,
                   nak_received, block_replays_nak, replays, block_replays_nak + block_replays_timer));
    if (corrected < saturate(expected_corrected_min) || corrected > saturate(expected_corrected_max)) fail($sformatf("CNT_CORRECTED %s is %0d, expected %0d to %0d", where, corrected, expected_corrected_min, expected_corrected_max));
    if (crc_fail != saturate(expected_crc_fail)) fail($sformatf("CNT_CRC_FAIL %s is %0d, expected %0d", where, crc_fail, expected_crc_fail));
    if (nak_sent != saturate(block_naks_seen)) fail($sformatf("CNT_NAK_SENT %s is %0d, the block sent %0d naks", where, nak_sent, block_naks_seen));
    if (nak_received != saturate(block_replays_nak)) fail($sformatf("CNT_NAK_RECEIVED %s is %0d, %0d naks started a replay", where, nak_received, block_replays_nak));
    if (replays != saturate(block_replays_nak + block_replays_timer)) fail($sformatf("CNT_REPLAY %s is %0d, %0d replays seen", where, replays, block_replays_nak + block_replays_timer));
  endtask

  function automatic logic [31:0] saturate(int unsigned count);
    return count > 32'hFFFF ? 32'hFFFF : count;
  endfunction

  // STATUS reads with the link cycle of the ring edge that took each request
  typedef struct {
    real cycle;
    logic [31:0] value;
  } status_read_t;

  status_read_t status_reads[$];
  bit status_watch_on = 1'b0;

  // A read shows STATUS as the link domain held it at some time in the 40 ring cycles before the read, so a bit
  // must read 1 or 0 only where it held that value over all of those cycles, and may read either value elsewhere.
  // The bench sees each edge at the pins, which trail the transmitter's flit boundary and lead the link control's
  // taking of an ack (5 and 10 cycles in this design), so it allows STATUS_EDGE cycles between an edge and the pins.
  localparam int STATUS_AGE = 40;
  localparam int STATUS_EDGE = 16;

  function automatic real link_cycle_at(realtime t);
    return t / (link_period_ps * 1ps) + 0.5;
  endfunction

  function automatic real status_age_cycles();
    return STATUS_AGE * ring_period_ns * 1000.0 / link_period_ps;
  endfunction

  // Value that the replay bit must show in a read taken at a cycle: 1, 0, or -1 for either, and the span behind it
  function automatic int replay_required(real taken, output int span);
    real oldest;
    oldest = taken - status_age_cycles();
    span = -1;
    foreach (replay_spans[i]) begin
      if (oldest >= replay_spans[i].first + 1 && taken < replay_spans[i].last + 1 - STATUS_EDGE) begin
        span = i;
        return 1;
      end
    end
    foreach (replay_spans[i]) begin
      if (taken < replay_spans[i].first - STATUS_EDGE) continue;
      if (oldest >= replay_spans[i].last + 1 && !(replay_span_open && i == replay_spans.size() - 1)) continue;
      span = i;
      return -1;
    end
    return 0;
  endfunction

  // Value that window_full must show in a read taken at a cycle, from the pin cycles of the last ack hold
  function automatic int window_full_required(real taken);
    real oldest;
    oldest = taken - status_age_cycles();
    if (window_full_c0 == 0 || taken < window_full_c0 - STATUS_EDGE) return 0;
    if (oldest >= window_full_c0 + 1 && (acks_resumed_c3 == 0 || taken < acks_resumed_c3)) return 1;
    if (acks_resumed_c3 != 0 && oldest >= acks_resumed_c3 + STATUS_EDGE) return 0;
    return -1;
  endfunction

  task automatic read_status_timed(output logic [31:0] data, output real cycle);
    int id;
    realtime taken;
    bit answered;
    u_ring.queue_request(2'd0, REG_STATUS, 32'h0, id);
    u_ring.collect_timed(id, data, taken, answered);
    if (!answered) fail("a STATUS read got no response");
    cycle = link_cycle_at(taken);
  endtask

  // Read STATUS back to back while the watch is on
  task automatic status_watch();
    logic [31:0] data;
    real cycle;
    while (status_watch_on) begin
      read_status_timed(data, cycle);
      status_reads.push_back('{cycle: cycle, value: data});
    end
  endtask

  task automatic start_status_watch();
    status_reads.delete();
    status_watch_on = 1'b1;
    fork
      status_watch();
    join_none
  endtask

  // Stop the watch once the pins have shown what followed its last read
  task automatic stop_status_watch();
    status_watch_on = 1'b0;
    ring_cycles(3);
    link_cycles(tx_latency + STATUS_EDGE + 16);
  endtask

  function automatic string span_text(int span);
    string kind;
    if (span < 0) return "clear of every replay at the pins";
    kind = "nak";
    if (replay_spans[span].timer) kind = "timer";
    return $sformatf("against the %s replay at the pins from cycle %0d to %0d", kind, replay_spans[span].first, replay_spans[span].last);
  endfunction

  // Judge the reads of the watch, and require reads where each new bit must be 1 and where it must be 0
  task automatic judge_status_reads(string where, bit expect_nak, bit expect_timer);
    int replay_counts [4] = '{0, 0, 0, 0};
    int full_counts [3] = '{0, 0, 0};
    int required;
    int span;
    logic [31:0] value;
    real taken;
    foreach (status_reads[i]) begin
      taken = status_reads[i].cycle;
      value = status_reads[i].value;
      if (value[1:0] != 2'b11) fail($sformatf("STATUS reads %h at cycle %0d %s, in RUN with link_up", value, longint'(taken), where));

      // replay, counted as must 0, must 1 in a nak replay, must 1 in a timer replay, either
      required = replay_required(taken, span);
      if (required < 0) replay_counts[3]++;
      else if (required == 0) replay_counts[0]++;
      else replay_counts[replay_spans[span].timer ? 2 : 1]++;
      if (required >= 0 && value[2] != required[0])
        fail($sformatf("STATUS reads replay %0d at cycle %0d %s, with the 40 ring cycles before it %s",
                       value[2], longint'(taken), where, span_text(span)));

      // window_full, counted as must 0, must 1, either
      required = window_full_required(taken);
      full_counts[required < 0 ? 2 : required]++;
      if (required >= 0 && value[3] != required[0])
        fail($sformatf("STATUS reads window_full %0d at cycle %0d %s; the 128th unacknowledged flit left at cycle %0d and acks reached the block again at cycle %0d",
                       value[3], longint'(taken), where, window_full_c0, acks_resumed_c3));
    end
    note($sformatf("STATUS %s: %0d reads; replay must read 0 in %0d, 1 in %0d during nak replays and %0d during timer replays, either in %0d; window_full must read 0 in %0d, 1 in %0d, either in %0d",
                   where, status_reads.size(), replay_counts[0], replay_counts[1], replay_counts[2], replay_counts[3],
                   full_counts[0], full_counts[1], full_counts[2]));
    if (replay_counts[0] == 0) fail($sformatf("no STATUS read %s fell where replay must read 0", where));
    if (expect_nak && replay_counts[1] == 0) fail($sformatf("no STATUS read %s fell where replay must read 1 during a nak replay", where));
    if (expect_timer && replay_counts[2] == 0) fail($sformatf("no STATUS read %s fell where replay must read 1 during a timer replay", where));
    if (full_counts[0] == 0 || full_counts[1] == 0) fail($sformatf("no STATUS read %s fell where window_full must read %0d", where, full_counts[0] == 0 ? 0 : 1));
  endtask

  // Hold the partner's acks until the block has sent 128 unacknowledged flits
  task automatic hold_acks_until_full(string where);
    longint unsigned deadline;
    window_full_c0 = 0;
    acks_resumed_c3 = 0;
    partner_hold_acks = 1'b1;
    deadline = link_cycle + 3000;
    while (window_full_c0 == 0 && link_cycle < deadline) link_cycles(4);
    if (window_full_c0 == 0) fail($sformatf("the block did not fill its window of 128 flits %s", where));
  endtask

  // Nak the oldest flit while the acks are held, which replays the whole window
  task automatic nak_held_window();
    int unsigned count;
    count = block_replays_nak + block_replays_timer;
    partner_force_nak_seq = partner_held_ack;
    partner_force_nak = 1'b1;
    wait_replays(count + 1, 600, "a nak for the oldest flit with the window full");
  endtask

  // Check the codec against the reference vectors
  task automatic check_reference_vectors();
    int fd;
    flit_t sent;
    flit_t clean;
    flit_t encoded;
    decode_t d;
    int outcome;
    int mismatches;
    int counts [4];
    string path;
    path = "tests/cases/flit_vectors.hex";
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("reference vectors %s are missing, so the partner's CRC and FEC are not checked against the flit model", path));
      return;
    end
    $fclose(fd);
    for (int i = 0; i < 9 * VECTOR_RECORDS_MAX; i++) vector_lines[i] = '1;
    $readmemh(path, vector_lines);
    vector_records = 0;
    while (vector_records < VECTOR_RECORDS_MAX && vector_lines[9 * vector_records + 8] != '1) vector_records++;
    if (vector_records == 0) begin
      fail($sformatf("reference vectors %s hold no record", path));
      return;
    end
    mismatches = 0;
    for (int k = 0; k < 4; k++) counts[k] = 0;
    for (int r = 0; r < vector_records; r++) begin
      for (int b = 0; b < 4; b++) begin
        sent[512 * b +: 512] = vector_lines[9 * r + b];
        clean[512 * b +: 512] = vector_lines[9 * r + 4 + b];
      end
      outcome = int'(vector_lines[9 * r + 8][3:0]);
      if (outcome > 3) begin
        fail($sformatf("reference vector %0d has outcome %0d", r, outcome));
        continue;
      end
      counts[outcome]++;
      encoded = encode_flit(clean);
      if (encoded !== clean) begin
        mismatches++;
        if (mismatches <= 3) fail($sformatf("reference vector %0d: partner encodes CRC and FEC %h, model %h", r, encoded[2047:8 * 242], clean[2047:8 * 242]));
      end
      d = decode_flit(sent);
      if (d.outcome != outcome) begin
        mismatches++;
        if (mismatches <= 6) fail($sformatf("reference vector %0d: partner decodes outcome %0d, model %0d", r, d.outcome, outcome));
      end else if (outcome <= 1 && d.corrected !== clean) begin
        mismatches++;
        if (mismatches <= 6) fail($sformatf("reference vector %0d: partner's corrected flit differs from the model's", r));
      end
      vector_patterns[r] = sent ^ clean;
      vector_outcomes[r] = outcome;
    end
    note($sformatf("reference vectors: %0d records (%0d clean, %0d corrected, %0d uncorrectable, %0d miscorrected), %0d disagreements",
                   vector_records, counts[0], counts[1], counts[2], counts[3], mismatches));
  endtask

  // The table CRC, the encoder and the decoder against the bitwise rules
  task automatic self_test_codec();
    flit_t body;
    flit_t encoded;
    decode_t d;
    for (int t = 0; t < 4; t++) begin
      for (int w = 0; w < 32; w++) body[64 * w +: 64] = random64();
      if (flit_crc(body) != flit_crc_bitwise(body)) fail("table CRC differs from the bitwise CRC");
      encoded = encode_flit(body);
      d = decode_flit(encoded);
      if (d.outcome != 0) fail("encoded flit does not decode clean");
      d = decode_flit(encoded ^ byte_error(random_below(256), nonzero_byte()));
      if (d.outcome != 1 || d.corrected !== encoded) fail("single byte error not corrected");
    end
  endtask

  task automatic start_link(string where);
    link_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    link_reset_asserted = 1'b1;
    ports_quiet = 1'b0;
    link_cycles(4);
    ports_quiet = 1'b1;
    bench_started = 1'b1;
    link_cycles(26);
    #(100ps);
    link_reset_release();
    ring_cycles(10);
    #(0.5ns);
    ring_rst_n = 1'b1;
    wait_for_run(where);
  endtask

  // Sustained traffic, both ways, for line rate, latency and power
  task automatic run_workload();
    longint unsigned window;
    longint unsigned edges;
    longint unsigned cycles;
    real tx_rate;
    real rx_rate;
    logic [31:0] status;
    u_ring.background_percent = 20;
    traffic(100, 100, 10, 100, 100, 10);
    link_cycles(1200);
    window = 18000;
    rate_window_start = link_cycle + 64;
    rate_window_end = rate_window_start + window;
    edges = link_out_edges;
    cycles = link_cycle;
    for (int slice = 0; slice < 6; slice++) begin
      link_cycles(3000);
      read_register(REG_STATUS, status);
      if (status != 32'h3) fail($sformatf("STATUS reads %h in RUN with link_up, expected 3", status));
    end
    edges = link_out_edges - edges;
    cycles = link_cycle - cycles;
    if (edges + 1 < cycles || edges > cycles + 1) fail($sformatf("link_clk_out gave %0d edges in %0d link cycles", edges, cycles));
    link_cycles(64 + tx_latency + rx_latency + 16);
    tx_rate = 100.0 * 4.0 * tx_payload_in_window / window;
    rx_rate = 100.0 * 4.0 * rx_payload_in_window / window;
    $display("FIGURE tx_line_rate_pct %.1f", tx_rate);
    $display("FIGURE rx_line_rate_pct %.1f", rx_rate);
    note($sformatf("steady window of %0d cycles: %0d payload flits out with %0d messages, %0d payload flits in with %0d messages",
                   window, tx_payload_in_window, tx_messages_in_window, rx_payload_in_window, rx_messages_in_window));
    if (tx_rate < 100.0) note($sformatf("transmit line rate %.1f%% is below the goal of 100%%", tx_rate));
    if (rx_rate < 100.0) note($sformatf("receive line rate %.1f%% is below the goal of 100%%", rx_rate));
    drain("after the workload");
    check_counters("after the workload");
  endtask

  // Correctable, uncorrectable and miscorrected flits, and placement violations
  task automatic run_errors();
    int bytes [20] = '{0, 1, 2, 17, 100, 225, 226, 227, 233, 237, 241, 242, 245, 249, 250, 251, 252, 253, 254, 255};
    flit_t pattern;
    flit_t header_patterns [$];
    decode_t d;
    int used;
    int index;
    traffic(70, 70, 25, 90, 90, 25);
    link_cycles(400);

    note("single correctable byte errors in the header, slots, control slot, CRC and FEC bytes");
    foreach (bytes[i]) inject(TARGET_NEW_PAYLOAD, byte_error(bytes[i], nonzero_byte()), 0, $sformatf("a byte error at byte %0d", bytes[i]));

    note("one correctable error in each codeword of a flit");
    for (int i = 0; i < 6; i++) inject(TARGET_ANY, u_partner.correctable_pattern(3), 0, "one byte error in each codeword");
    partner_idle_flits = 1;
    inject(TARGET_IDLE, u_partner.correctable_pattern(3), 0, "an idle flit with one error in each codeword");

    note("uncorrectable flits");
    for (int c = 0; c < 3; c++) inject(TARGET_NEW_PAYLOAD, uncorrectable_pattern(c, 1'b1), 0, $sformatf("two equal errors in codeword %0d", c));
    for (int c = 0; c < 3; c++) inject(TARGET_NEW_PAYLOAD, uncorrectable_pattern(c, 1'b0), 0, $sformatf("two errors in codeword %0d", c));
    pattern = uncorrectable_pattern(1, 1'b1) | u_partner.correctable_pattern(1);
    inject(TARGET_NEW_PAYLOAD, pattern, 0, "a corrected codeword beside an uncorrectable one");

    note("double errors that miscorrect");
    for (int c = 0; c < 3; c++) inject(TARGET_NEW_PAYLOAD, miscorrecting_pattern(c), 0, $sformatf("a miscorrecting double error in codeword %0d", c));
    inject(TARGET_CACHEMEM, steered_miscorrection(227, 8'h28), 0, "a double error miscorrected into the slot codes");

    note("correctable errors in every byte of the header and of the control fields");
    header_patterns.delete();
    for (int i = 0; i < 10; i++) begin
      index = (i < 2) ? i : 224 + i;
      for (int bit_number = 0; bit_number < 8; bit_number++) header_patterns.push_back(byte_error(index, 8'(1 << bit_number)));
      for (int k = 0; k < 4; k++) header_patterns.push_back(byte_error(index, nonzero_byte()));
    end
    inject_correctable(header_patterns, "errors in the header and control fields");

    note("correctable errors in the freed counts while the partner's queues are full");
    for (int ch = 0; ch < 3; ch++) partner_drain_percent[ch] = 0;
    link_cycles(1500);
    for (int ch = 0; ch < 3; ch++)
      if (partner_queue_count[ch] != 128) fail($sformatf("partner %s queue holds %0d messages, the block should fill it to 128", channel_name(ch), partner_queue_count[ch]));
    header_patterns.delete();
    for (int i = 230; i < 234; i++) begin
      for (int bit_number = 0; bit_number < 8; bit_number++) header_patterns.push_back(byte_error(i, 8'(1 << bit_number)));
      for (int k = 0; k < 4; k++) header_patterns.push_back(byte_error(i, nonzero_byte()));
    end
    inject_correctable(header_patterns, "errors in the freed counts");
    for (int ch = 0; ch < 3; ch++) partner_drain_percent[ch] = 100;

    note("flits cut short by the next flit's first beat and by a beat that is not valid");
    for (int beats = 1; beats <= 3; beats++) begin
      inject_cut(TARGET_NEW_PAYLOAD, beats, 1'b0, $sformatf("a payload flit cut after %0d beats by a first beat", beats));
      inject_cut(TARGET_NEW_PAYLOAD, beats, 1'b1, $sformatf("a payload flit cut after %0d beats by a gap", beats));
      partner_idle_flits = 1;
      inject_cut(TARGET_IDLE, beats, 1'b0, $sformatf("an idle flit cut after %0d beats by a first beat", beats));
    end

    note("placement violations");
    for (int m = 1; m <= 5; m++) inject(TARGET_CACHEMEM, '0, m, $sformatf("placement violation %0d in a CXL.cache/mem flit", m));

    note("one channel in an even and an odd pair, and both channels among the even or among the odd pairs");
    for (int even = 0; even < 7; even += 2) begin
      for (int odd = 1; odd < 7; odd += 2) begin
        inject_codes(TARGET_CACHEMEM, pair_codes(even, CODE_CACHE, odd, CODE_CACHE), $sformatf("CXL.cache in pairs %0d and %0d", even, odd));
        inject_codes(TARGET_CACHEMEM, pair_codes(even, CODE_MEM, odd, CODE_MEM), $sformatf("CXL.mem in pairs %0d and %0d", even, odd));
      end
    end
    for (int first = 0; first < 7; first++) begin
      for (int second = first + 2; second < 7; second += 2) begin
        inject_codes(TARGET_CACHEMEM, pair_codes(first, CODE_CACHE, second, CODE_MEM), $sformatf("CXL.cache in pair %0d and CXL.mem in pair %0d", first, second));
        inject_codes(TARGET_CACHEMEM, pair_codes(first, CODE_MEM, second, CODE_CACHE), $sformatf("CXL.mem in pair %0d and CXL.cache in pair %0d", first, second));
      end
    end
    inject(TARGET_IO, '0, 6, "a CXL.io message in slot 1");
    inject(TARGET_IO, '0, 7, "a CXL.cache code in a CXL.io flit");
    inject(TARGET_IO, '0, 8, "two CXL.io messages ending in beat 0");
    for (int k = 0; k < 14; k++) begin
      partner_idle_flits = 1;
      inject_codes(TARGET_IDLE, 28'(k % 3 + 1) << (2 * k), $sformatf("an idle flit with a code in slot %0d", k));
    end

    note("reserved fields set, which leave a flit good");
    inject(TARGET_NEW_PAYLOAD, '0, 10, "a payload flit with header bit 15 set");
    inject(TARGET_NEW_PAYLOAD, '0, 11, "a payload flit with the seen bit set");
    inject(TARGET_NEW_PAYLOAD, '0, 12, "a payload flit with reserved control bits set");
    inject(TARGET_NEW_PAYLOAD, '0, 13, "a payload flit with ack command 3");

    note($sformatf("error patterns of the reference vectors (%0d records)", vector_records));
    used = vector_records > 120 ? 120 : vector_records;
    for (int r = 0; r < used; r++) begin
      d = pattern_outcome(vector_patterns[r]);
      if (d.outcome != vector_outcomes[r]) fail($sformatf("reference vector %0d gives outcome %0d on a live flit, %0d in the model", r, d.outcome, vector_outcomes[r]));
      inject(TARGET_NEW_PAYLOAD, vector_patterns[r], 0, $sformatf("reference vector %0d", r));
    end

    note("random correctable errors in one flit of ten");
    partner_correctable_percent = 10;
    link_cycles(3000);
    partner_correctable_percent = 0;
    drain("after the error injection");
    check_counters("after the error injection");
  endtask

  task automatic wait_replays(int unsigned count, int unsigned limit, string label);
    longint unsigned deadline;
    deadline = link_cycle + limit;
    while (block_replays_nak + block_replays_timer < count && link_cycle < deadline) link_cycles(4);
    if (block_replays_nak + block_replays_timer < count) fail($sformatf("no replay followed %s", label));
  endtask

  task automatic lost_nak(int unsigned timeout);
    int unsigned timer_replays;
    longint unsigned start;
    int unsigned effective;
    effective = timeout < 64 ? 64 : timeout;
    u_ring.write(REG_REPLAY_TIMEOUT, timeout);
    block_replay_timeout = timeout;
    ring_cycles(22);
    timer_replays = block_replays_timer;
    partner_suppress_nak = 1'b1;
    partner_pretend_bad = 1;
    start = link_cycle;
    while (block_replays_timer == timer_replays && link_cycle < start + effective + 600) link_cycles(2);
    if (block_replays_timer == timer_replays) fail($sformatf("replay timer (%0d cycles) did not recover a lost nak", effective));
    else note($sformatf("replay timer recovered the lost nak %0d cycles after it was lost, timeout %0d", link_cycle - start, effective));
    settle_link("the lost nak");
  endtask

  // Naks, lost naks, naks during replays, duplicates and acks outside the window
  task automatic run_replay();
    int unsigned count;
    logic [9:0] first;
    u_ring.write(REG_REPLAY_TIMEOUT, 300);
    block_replay_timeout = 300;
    traffic(100, 100, 20, 60, 60, 10);
    link_cycles(600);

    note("naks from the partner, replay from each named flit");
    for (int i = 0; i < 4; i++) begin
      count = block_replays_nak + block_replays_timer;
      partner_pretend_bad = 1;
      wait_replays(count + 1, 400, "a nak");
      settle_link("a nak");
    end

    note("naks in each replay bank, so that the replay follows a new flit in the same bank");
    for (int bank = 0; bank < 2; bank++) begin
      while ((block_next_seq_seen % 128) != 10'(64 * bank + 8)) link_cycles(1);
      count = block_replays_nak + block_replays_timer;
      partner_pretend_seq = block_next_seq_seen + 10'd2;
      partner_pretend_seq_valid = 1'b1;
      wait_replays(count + 1, 600, "a nak in one bank");
      settle_link("a nak in one bank");
    end

    note("lost naks, recovered by the replay timer");
    lost_nak(300);
    lost_nak(40);
    u_ring.write(REG_REPLAY_TIMEOUT, 300);
    block_replay_timeout = 300;

    note("a nak during a replay");
    count = block_replays_nak + block_replays_timer;
    first = block_next_seq_seen + 10'd3;
    partner_pretend_seq = first;
    partner_pretend_seq_valid = 1'b1;
    wait_replays(count + 1, 600, "the first nak");
    partner_pretend_seq = first + 10'd2;
    partner_pretend_seq_valid = 1'b1;
    wait_replays(count + 2, 600, "a nak during the replay");
    settle_link("a nak during a replay");

    note("a repeated nak while its replay is under way");
    count = block_replays_nak + block_replays_timer;
    first = block_next_seq_seen + 10'd3;
    partner_pretend_seq = first;
    partner_pretend_seq_valid = 1'b1;
    wait_replays(count + 1, 600, "the nak to be repeated");
    partner_force_nak_seq = first;
    partner_force_nak = 1'b1;
    settle_link("a repeated nak");

    note("duplicates and flits with foreign sequence numbers");
    extras.push_back('{kind: EXTRA_DUPLICATE, offset: 1});
    settle_link("a duplicate");
    extras.push_back('{kind: EXTRA_DUPLICATE, offset: 3});
    settle_link("a duplicate");
    extras.push_back('{kind: EXTRA_DUPLICATE, offset: 100});
    settle_link("a duplicate");
    extras.push_back('{kind: EXTRA_DUPLICATE, offset: 512});
    settle_link("a duplicate 512 before");
    extras.push_back('{kind: EXTRA_FOREIGN_SEQ, offset: 1});
    settle_link("a flit one ahead");
    extras.push_back('{kind: EXTRA_FOREIGN_SEQ, offset: 511});
    settle_link("a flit 513 before");

    note("acks and naks outside the block's window");
    extras.push_back('{kind: EXTRA_ACK_OUTSIDE, offset: -5});
    settle_link("an old ack");
    extras.push_back('{kind: EXTRA_ACK_OUTSIDE, offset: 300});
    settle_link("a nak ahead of the window");

    note("a nak that names the next new flit");
    traffic(0, 0, 0, 60, 60, 10);
    link_cycles(300);
    count = block_replays_nak + block_replays_timer;
    partner_force_nak_seq = block_next_seq_seen;
    partner_force_nak = 1'b1;
    link_cycles(300);
    if (block_replays_nak + block_replays_timer != count) fail("a nak naming the next new flit started a replay");
    traffic(100, 100, 20, 60, 60, 10);
    link_cycles(600);
    status_window_replays();
    drain("after the replays");
    check_counters("after the replays");
  endtask

  // STATUS bits replay and window_full while the partner holds its acks: the window fills, a nak for the oldest
  // flit and then the timer replay all 128 flits, and the acks return
  task automatic status_window_replays();
    int unsigned count;
    note("STATUS while the partner holds its acks, the window fills and a nak and the timer replay it");
    u_ring.write(REG_REPLAY_TIMEOUT, 32'hFFFF);
    block_replay_timeout = 32'hFFFF;
    ring_cycles(22);
    start_status_watch();
    link_cycles(400);
    hold_acks_until_full("while the partner holds its acks");
    link_cycles(400);

    note("a nak for the oldest flit with the window full");
    nak_held_window();
    link_cycles(900);

    note("the replay timer with the window full");
    count = block_replays_nak + block_replays_timer;
    u_ring.write(REG_REPLAY_TIMEOUT, 600);
    block_replay_timeout = 600;
    wait_replays(count + 1, 1000, "the timer with the window full");
    link_cycles(700);

    partner_hold_acks = 1'b0;
    settle_link("the ack hold");
    link_cycles(400);
    stop_status_watch();
    judge_status_reads("around the ack hold", 1'b1, 1'b1);
    u_ring.write(REG_REPLAY_TIMEOUT, 300);
    block_replay_timeout = 300;
  endtask

  // Credit exhaustion, receive ports not ready, full queues
  task automatic run_credits();
    flit_t pattern;
    decode_t d;
    traffic(100, 100, 25, 100, 100, 25);
    link_cycles(500);

    note("one transmit channel at a time, so that the other protocol and channel have no message");
    traffic(100, 0, 0, 100, 100, 25);
    link_cycles(400);
    traffic(0, 100, 0, 100, 100, 25);
    link_cycles(400);
    traffic(0, 0, 100, 100, 100, 25);
    link_cycles(400);
    traffic(100, 100, 25, 100, 100, 25);
    link_cycles(200);

    note("partner queues stop draining until the block runs out of credits");
    for (int ch = 0; ch < 3; ch++) partner_drain_percent[ch] = 0;
    link_cycles(1500);
    for (int ch = 0; ch < 3; ch++)
      if (partner_queue_count[ch] != 128) fail($sformatf("partner %s queue holds %0d messages, the block should fill it to 128", channel_name(ch), partner_queue_count[ch]));
    for (int ch = 0; ch < 3; ch++) partner_drain_percent[ch] = 100;
    link_cycles(600);

    note("CXL.cache receive port not ready until the block's queue is full");
    rx_ready(0, 100, 100);
    link_cycles(1500);
    if (outstanding_in[CH_CACHE] != 128 || partner_credits[CH_CACHE] != 0)
      fail($sformatf("with cache_rx_ready at 0: %0d cache messages queued or in flight and %0d credits, expected 128 and 0", outstanding_in[CH_CACHE], partner_credits[CH_CACHE]));

    note("a double error miscorrected into a CXL.cache slot code while that queue is full");
    pattern = steered_miscorrection(227, 8'h28);
    d = pattern_outcome(pattern);
    if (d.outcome != 3) fail($sformatf("steered miscorrection has outcome %0d", d.outcome));
    partner_odd_pairs_only = 1'b1;
    inject(TARGET_MEM_ONLY, pattern, 0, "a CXL.mem flit miscorrected to claim a CXL.cache pair");
    partner_odd_pairs_only = 1'b0;
    link_cycles(200);
    rx_ready(100, 100, 100);
    link_cycles(800);

    note("all receive ports not ready, every queue full");
    rx_ready(0, 0, 0);
    link_cycles(2000);
    for (int ch = 0; ch < 3; ch++)
      if (outstanding_in[ch] != 128 || partner_credits[ch] != 0)
        fail($sformatf("with every ready at 0: %0d %s messages queued or in flight and %0d credits", outstanding_in[ch], channel_name(ch), partner_credits[ch]));
    rx_ready(100, 100, 100);
    link_cycles(800);

    note("a bad flit followed directly by a good one");
    for (int i = 0; i < 3; i++) inject(TARGET_NEW_PAYLOAD, uncorrectable_pattern(i, 1'b1), 0, "a bad payload flit before a good one");
    for (int i = 0; i < 3; i++) begin
      partner_idle_flits = 1;
      inject(TARGET_IDLE, uncorrectable_pattern(i, 1'b1), 0, "a bad idle flit before a good payload flit");
    end

    note("slow queues on both sides");
    for (int ch = 0; ch < 3; ch++) partner_drain_percent[ch] = 30;
    rx_ready(50, 40, 60);
    link_cycles(3000);
    drain("after the credit tests");
    check_counters("after the credit tests");
  endtask

  // Every register, forwarding, weights in mid-traffic and the counters
  task automatic run_ring();
    logic [7:0] address;
    int id [6];
    logic [31:0] results [6];
    longint unsigned cycle;
    bit answered;
    int unsigned weights [7][2] = '{'{3, 3}, '{0, 7}, '{7, 0}, '{1, 2}, '{5, 5}, '{0, 0}, '{7, 7}};
    int unsigned samples;
    u_ring.background_percent = 40;
    traffic(100, 100, 100, 100, 100, 30);
    link_cycles(200);

    note("reset values of every register");
    expect_register(REG_ID, 32'h43584C31, "ID");
    expect_register(REG_LINK_CTRL, 32'h1, "LINK_CTRL");
    expect_register(REG_ARB_WEIGHT, 32'h303, "ARB_WEIGHT");
    expect_register(REG_REPLAY_TIMEOUT, 32'h400, "REPLAY_TIMEOUT");
    expect_register(REG_STATUS, 32'h3, "STATUS");
    for (int a = 8'h05; a <= 8'h07; a++) expect_register(8'(a), 32'h0, $sformatf("unused register %h", a));
    for (int a = 8'h08; a <= 8'h0C; a++) expect_register(8'(a), 32'h0, $sformatf("counter %h", a));
    for (int k = 0; k < 12; k++) begin
      address = 8'(8'h0D + random_below(8'hF3));
      expect_register(address, 32'h0, $sformatf("unused register %h", address));
    end

    note("writes: unused bits, read-only and unused addresses");
    u_ring.write(REG_ARB_WEIGHT, 32'hFFFFFFFF);
    expect_register(REG_ARB_WEIGHT, 32'h707, "ARB_WEIGHT after writing all ones");
    u_ring.write(REG_REPLAY_TIMEOUT, 32'h12345678);
    expect_register(REG_REPLAY_TIMEOUT, 32'h5678, "REPLAY_TIMEOUT after writing 12345678");
    u_ring.write(REG_LINK_CTRL, 32'hFFFFFFFF);
    expect_register(REG_LINK_CTRL, 32'h1, "LINK_CTRL after writing all ones");
    u_ring.write(REG_ID, 32'h0);
    expect_register(REG_ID, 32'h43584C31, "ID after a write");
    for (int a = 8'h04; a <= 8'h0C; a++) u_ring.write(8'(a), 32'hFFFFFFFF);
    expect_register(REG_STATUS, 32'h3, "STATUS after a write");
    for (int a = 8'h05; a <= 8'h07; a++) expect_register(8'(a), 32'h0, $sformatf("unused register %h after a write", a));
    for (int a = 8'h08; a <= 8'h0C; a++) expect_register(8'(a), 32'h0, $sformatf("counter %h after a write", a));
    u_ring.write(8'h3C, 32'hFFFFFFFF);
    expect_register(8'h3C, 32'h0, "unused register 3C after a write");
    u_ring.write(REG_REPLAY_TIMEOUT, 32'h400);

    note("back-to-back requests to one register");
    u_ring.queue_request(2'd1, REG_ARB_WEIGHT, 32'h0102, id[0]);
    u_ring.queue_request(2'd0, REG_ARB_WEIGHT, 32'h0, id[1]);
    u_ring.queue_request(2'd1, REG_ARB_WEIGHT, 32'h0605, id[2]);
    u_ring.queue_request(2'd1, REG_ARB_WEIGHT, 32'h0304, id[3]);
    u_ring.queue_request(2'd0, REG_ARB_WEIGHT, 32'h0, id[4]);
    u_ring.queue_request(2'd1, REG_ARB_WEIGHT, 32'h0303, id[5]);
    for (int i = 0; i < 6; i++) u_ring.collect(id[i], results[i], cycle, answered);
    if (results[1] != 32'h0102 || results[4] != 32'h0304 || results[5] != 32'h0303) fail($sformatf("back-to-back accesses read %h and %h", results[1], results[4]));

    note("weights changed in mid-traffic");
    foreach (weights[i]) begin
      set_weights(weights[i][0], weights[i][1]);
      check_weights(weights[i][0], weights[i][1], 1200);
    end
    set_weights(3, 3);
    note($sformatf("longest waits: CXL.cache/mem %0d new flits, CXL.io %0d", arb_max_wait[0], arb_max_wait[1]));

    note("counters from known events");
    traffic(100, 100, 20, 80, 80, 20);
    u_ring.write(REG_REPLAY_TIMEOUT, 200);
    block_replay_timeout = 200;
    ring_cycles(22);
    for (int i = 0; i < 5; i++) inject(TARGET_NEW_PAYLOAD, u_partner.correctable_pattern(1), 0, "one correctable error");
    for (int i = 0; i < 3; i++) inject(TARGET_NEW_PAYLOAD, u_partner.correctable_pattern(3), 0, "three correctable errors");
    for (int i = 0; i < 3; i++) inject(TARGET_NEW_PAYLOAD, uncorrectable_pattern(i, 1'b1), 0, "an uncorrectable flit");
    for (int i = 0; i < 2; i++) begin
      partner_pretend_bad = 1;
      wait_replays(block_replays_nak + block_replays_timer + 1, 400, "a partner nak");
      settle_link("a partner nak");
    end
    lost_nak(200);
    check_counters("after known events");

    note("STATUS while link_up is low, and LINK_CTRL.enable");
    link_up_allowed = 1'b0;
    tx_stop_allowed = 1'b1;
    link_cycles(2);
    block_restart_event("link_up low");
    ring_cycles(45);
    expect_register(REG_STATUS, 32'h0, "STATUS with link_up low");
    link_up_allowed = 1'b1;
    tx_send_from_cycle = link_cycle + 8;
    tx_stop_allowed = 1'b0;
    wait_for_run("after link_up returned");
    ring_cycles(45);
    expect_register(REG_STATUS, 32'h3, "STATUS after link_up returned");

    tx_stop_allowed = 1'b1;
    u_ring.write(REG_LINK_CTRL, 32'h0);
    link_enable_state = 1'b0;
    ring_cycles(25);
    link_cycles(tx_latency + 20);
    block_restart_event("LINK_CTRL.enable at 0");
    samples = tx_valid_samples;
    ring_cycles(45);
    if (tx_valid_samples != samples) fail("tx_valid is still 1 with LINK_CTRL.enable at 0");
    expect_register(REG_STATUS, 32'h1, "STATUS with LINK_CTRL.enable at 0");
    u_ring.write(REG_LINK_CTRL, 32'h1);
    link_enable_state = 1'b1;
    ring_cycles(22);
    tx_send_from_cycle = link_cycle + 16;
    tx_stop_allowed = 1'b0;
    wait_for_run("after LINK_CTRL.enable returned to 1");
    link_cycles(800);
    u_ring.background_percent = 0;
    drain("after the ring tests");
    note($sformatf("ring words forwarded %0d, answered %0d", u_ring.words_forwarded, u_ring.words_answered));
  endtask

  // Build a counter value of 63
  task automatic build_counter_value();
    for (int i = 0; i < 21; i++) injections.push_back('{target: TARGET_ANY, pattern: u_partner.correctable_pattern(3), mutation: 0, codes: '0, cut_beats: 0, cut_by_gap: 1'b0, label: ""});
    while (injections.size() > 0) link_cycles(4);
    link_cycles(rx_latency + 16);
  endtask

  // Poll until a register reads a value
  task automatic poll_until(logic [7:0] address, logic [31:0] target, int unsigned limit, output longint unsigned found);
    int id;
    logic [31:0] data;
    longint unsigned cycle;
    bit answered;
    found = 0;
    for (int i = 0; i < limit && found == 0; i++) begin
      u_ring.queue_request(2'd0, address, 32'h0, id);
      u_ring.collect(id, data, cycle, answered);
      if (answered && data == target) found = cycle;
    end
    if (found == 0) fail($sformatf("register %h never read %0d", address, target));
  endtask

  // Check counter reads across a reset
  task automatic counter_sweep_reads(logic [31:0] old_value, logic [31:0] final_value, longint unsigned settle_cycle,
                                     ref int ids [$], input string label);
    logic [31:0] data;
    longint unsigned cycle;
    bit answered;
    foreach (ids[i]) begin
      u_ring.collect(ids[i], data, cycle, answered);
      if (!answered) continue;
      if (data != old_value && data != final_value) fail($sformatf("%s: counter read %h, neither the old value %h nor %h", label, data, old_value, final_value));
      if (cycle >= settle_cycle && data != final_value) fail($sformatf("%s: counter read %h at ring cycle %0d, expected %h by then", label, data, cycle, final_value));
    end
  endtask

  // Link reset in mid-traffic, settings kept, counters cleared, and across a counter transfer
  task automatic run_reset_link();
    longint unsigned found;
    longint unsigned assert_ring_cycle;
    int ids [$];
    int id;
    set_weights(1, 5);
    traffic(100, 100, 100, 100, 100, 20);
    check_weights(1, 5, 800);
    partner_correctable_percent = 10;
    link_cycles(200);

    note("link reset alone in mid-traffic, minimum length, random start");
    arb_exact = 1'b0;
    link_cycles(random_below(400));
    #(random_below(1000) * 1ps);
    link_reset("in mid-traffic");
    partner_correctable_percent = 0;
    wait_for_run("after the link reset");
    expect_register(REG_ARB_WEIGHT, 32'h0501, "ARB_WEIGHT after a link reset");
    check_weights(1, 5, 1200);
    check_counters("after the link reset");
    set_weights(3, 3);
    traffic(100, 100, 20, 100, 100, 20);

    note("link reset asserted in each cycle of a counter transfer seen from the ring");
    for (int j = 2; j < 26; j++) begin
      build_counter_value();
      poll_until(REG_CNT_CORRECTED, 63, 120, found);
      ids.delete();
      for (int k = 0; k < j + 64; k++) begin
        u_ring.queue_request(2'd0, REG_CNT_CORRECTED, 32'h0, id);
        ids.push_back(id);
      end
      while (u_ring.ring_cycle < found + j) @(posedge ring_clk);
      #(random_below(5000) * 1ps);
      assert_ring_cycle = u_ring.ring_cycle;
      link_reset($sformatf("ring cycle %0d of a counter transfer", j));
      counter_sweep_reads(63, 0, assert_ring_cycle + 42, ids, $sformatf("link reset at ring cycle %0d", j));
      wait_for_run("after the link reset");
    end

    status_in_long_link_reset();

    note("link reset with the receive queues and ingress buffers full");
    traffic(100, 100, 100, 100, 100, 100);
    rx_ready(0, 0, 0);
    for (int ch = 0; ch < 3; ch++) partner_drain_percent[ch] = 0;
    link_cycles(800);
    link_reset("with full queues");
    rx_ready(100, 100, 100);
    for (int ch = 0; ch < 3; ch++) partner_drain_percent[ch] = 100;
    wait_for_run("after the link reset with full queues");
    link_cycles(400);
    status_across_reset();
    drain("after the link resets");
    check_counters("after the link resets");
  endtask

  // A link reset longer than the age of the copy: STATUS and a counter read inside it show the cleared values
  task automatic status_in_long_link_reset();
    longint unsigned found;
    logic [31:0] status;
    logic [31:0] corrected;
    real asserted;
    real taken;
    note("a link reset longer than 40 ring cycles, with STATUS and CNT_CORRECTED read inside it");
    build_counter_value();
    poll_until(REG_CNT_CORRECTED, 63, 120, found);
    asserted = link_cycle_at($realtime);
    link_reset_assert("a long link reset");
    while (link_cycle_at($realtime) < asserted + status_age_cycles() + 16) @(posedge ring_clk);
    read_status_timed(status, taken);
    read_register(REG_CNT_CORRECTED, corrected);
    if (status != 32'h0) fail($sformatf("STATUS reads %h at cycle %0d, %0d cycles into a link reset, expected 0", status, longint'(taken), longint'(taken - asserted)));
    else note($sformatf("STATUS reads 0 at cycle %0d, %0d cycles into a link reset", longint'(taken), longint'(taken - asserted)));
    if (corrected != 32'h0) fail($sformatf("CNT_CORRECTED reads %0d more than 40 ring cycles into a link reset, expected 0", corrected));
    @(posedge pcs_clock);
    #(100ps);
    note($sformatf("long link reset released after %0d cycles", longint'(link_cycle_at($realtime) - asserted)));
    link_reset_release();
    wait_for_run("after the long link reset");
  endtask

  // Both new STATUS bits at 1, then a link reset and a STATUS read as the first ring access after it
  task automatic status_across_reset();
    logic [31:0] status;
    real taken;
    real asserted;
    int span;
    note("a link reset with the window full and a replay under way, then STATUS as the first ring access");
    traffic(100, 100, 20, 100, 100, 20);
    u_ring.write(REG_REPLAY_TIMEOUT, 32'hFFFF);
    block_replay_timeout = 32'hFFFF;
    ring_cycles(22);
    hold_acks_until_full("before the link reset");
    nak_held_window();

    // Read once the replay has outlasted the age of the copy, and judge the read once the pins have passed it
    while (link_cycle < replay_spans[$].first + status_age_cycles() + STATUS_EDGE + 4) link_cycles(1);
    read_status_timed(status, taken);
    link_cycles(tx_latency + 2 * STATUS_EDGE);
    if (replay_required(taken, span) != 1 || window_full_required(taken) != 1)
      fail($sformatf("the STATUS read at cycle %0d before the link reset is not where both new bits must read 1", longint'(taken)));
    else if (status[3:2] != 2'b11)
      fail($sformatf("STATUS reads %h at cycle %0d with the window full and a replay under way since cycle %0d, expected bits 3:2 at 11",
                     status, longint'(taken), replay_spans[span].first));
    else note($sformatf("STATUS reads %h at cycle %0d, window full since cycle %0d and replay under way since cycle %0d", status, longint'(taken),
                        window_full_c0, replay_spans[span].first));

    // The units are in reset within two link cycles of the assertion, and the link cannot be in RUN again before
    // the restart hold has run for 256 cycles after the release. A read taken more than 40 ring cycles after the
    // assertion and before then must therefore show replay, window_full and run at 0. link_up may read either
    // value, because the PCS raises it again within those 40 ring cycles.
    partner_hold_acks = 1'b0;
    asserted = link_cycle_at($realtime);
    link_reset("with the window full and a replay under way");
    while (link_cycle_at($realtime) < asserted + status_age_cycles() + 2) @(posedge ring_clk);
    read_status_timed(status, taken);
    if (taken - status_age_cycles() < asserted + 2 || taken >= reset_release_cycle + RESTART_HOLD)
      fail($sformatf("the first STATUS read after the link reset, at cycle %0d, is not where bits 3:1 must read 0 (reset at cycle %0d, released at %0d)",
                     longint'(taken), longint'(asserted), reset_release_cycle));
    else if (status[3:1] != 3'b000)
      fail($sformatf("the first ring access after the link reset reads STATUS %h at cycle %0d, %0d cycles after the reset, expected bits 3:1 at 0",
                     status, longint'(taken), longint'(taken - asserted)));
    else note($sformatf("first ring access after the link reset reads STATUS %h at cycle %0d, %0d cycles after the reset", status,
                        longint'(taken), longint'(taken - asserted)));
    wait_for_run("after the link reset with the window full");
    u_ring.write(REG_REPLAY_TIMEOUT, 32'h400);
    block_replay_timeout = 32'h400;
    link_cycles(400);
  endtask

  // Ring reset in mid-traffic: the link keeps running, settings return to their reset values
  task automatic run_reset_ring();
    longint unsigned found;
    realtime start;
    int ids [$];
    int id;
    set_weights(0, 6);
    traffic(100, 100, 100, 100, 100, 20);
    check_weights(0, 6, 800);

    note("ring reset alone in mid-traffic, minimum length, random start");
    u_ring.background_percent = 30;
    arb_exact = 1'b0;
    link_cycles(random_below(400));
    #(random_below(1000) * 1ps);
    ring_reset("in mid-traffic");
    ring_cycles(6);
    if (u_ring.probe_answered != 1) fail("the ring access in the fifth cycle after the ring reset was not answered");
    check_weights(3, 3, 1200);
    expect_register(REG_LINK_CTRL, 32'h1, "LINK_CTRL after a ring reset");
    expect_register(REG_ARB_WEIGHT, 32'h303, "ARB_WEIGHT after a ring reset");
    expect_register(REG_REPLAY_TIMEOUT, 32'h400, "REPLAY_TIMEOUT after a ring reset");
    expect_register(REG_STATUS, 32'h3, "STATUS after a ring reset");

    note("ring reset asserted in each cycle of a counter transfer seen from the ring");
    traffic(100, 100, 20, 100, 100, 20);
    u_ring.background_percent = 0;
    build_counter_value();
    ring_reset("to clear the counter copy");
    for (int j = 2; j < 26; j++) begin
      poll_until(REG_CNT_CORRECTED, 63, 120, found);
      while (u_ring.ring_cycle < found + j) @(posedge ring_clk);
      #(random_below(5000) * 1ps);
      start = $realtime;
      u_ring.probe_armed = 1'b1;
      ring_reset_assert();
      ids.delete();
      for (int k = 0; k < 60; k++) begin
        u_ring.queue_request(2'd0, REG_CNT_CORRECTED, 32'h0, id);
        ids.push_back(id);
      end
      ring_reset_release(start);
      counter_sweep_reads(32'h0, 63, u_ring.release_cycle + 45, ids, $sformatf("ring reset at ring cycle %0d", j));
    end
    build_counter_value();
    poll_until(REG_CNT_CORRECTED, 126, 120, found);
    status_after_ring_reset();
    drain("after the ring resets");
    check_counters("after the ring resets");
  endtask

  // The link restarts and reaches RUN while the ring domain is in reset: the first ring access after the release
  // reads STATUS as the link domain has held it for the last 60 ring cycles
  task automatic status_after_ring_reset();
    realtime start;
    logic [31:0] status;
    real taken;
    note("a link reset inside a ring reset, the link in RUN before the ring release, STATUS as the first ring access");
    start = $realtime;
    ring_reset_assert();
    link_reset("inside a ring reset");
    wait_for_run("inside the ring reset");
    ring_cycles(60);
    ring_reset_release(start);
    read_status_timed(status, taken);
    if (status != 32'h3) fail($sformatf("STATUS reads %h as the first ring access after a ring reset, at cycle %0d, with the link in RUN for the 60 ring cycles before the release, expected 3",
                                       status, longint'(taken)));
    else note($sformatf("STATUS reads 3 as the first ring access after the ring reset, at cycle %0d", longint'(taken)));
  endtask

  // Both resets together at their minimum lengths
  task automatic run_reset_both();
    realtime link_start;
    realtime ring_start;
    int order;
    for (int iteration = 0; iteration < 4; iteration++) begin
      set_weights(iteration % 8, (iteration + 5) % 8);
      traffic(100, 100, 100, 100, 100, 30);
      u_ring.background_percent = 30;
      partner_correctable_percent = 5;
      link_cycles(400 + random_below(400));
      #(random_below(1000) * 1ps);
      order = iteration % 3;
      note($sformatf("both resets, order %0d", order));
      u_ring.probe_armed = 1'b1;
      if (order != 1) begin
        link_start = $realtime;
        link_reset_assert("both resets");
      end
      if (order != 0) #(random_below(3000) * 1ps);
      ring_start = $realtime;
      ring_reset_assert();
      if (order == 1) begin
        #(random_below(3000) * 1ps);
        link_start = $realtime;
        link_reset_assert("both resets");
      end
      partner_correctable_percent = 0;
      fork
        begin
          do @(posedge pcs_clock); while ($realtime + 100ps - link_start < 16ns);
          #(100ps);
          link_reset_release();
        end
        ring_reset_release(ring_start);
      join
      wait_for_run("after both resets");
      ring_cycles(8);
      if (u_ring.probe_answered != iteration + 1) fail("the ring access in the fifth cycle after the ring reset was not answered");
      expect_register(REG_ARB_WEIGHT, 32'h303, "ARB_WEIGHT after both resets");
      check_weights(3, 3, 800);
      check_counters("after both resets");
    end
    u_ring.background_percent = 0;
    drain("after both resets");
  endtask

  // The partner restarts, link_up falls at the block, both at once, and credits across a restart
  task automatic run_partner();
    int unsigned restarts;
    longint unsigned deadline;
    traffic(100, 100, 20, 100, 100, 20);
    link_cycles(800);

    note("link_up dropped at the block in mid-traffic");
    link_up_allowed = 1'b0;
    tx_stop_allowed = 1'b1;
    link_cycles(1);
    block_restart_event("link_up low");
    link_cycles(60);
    link_up_allowed = 1'b1;
    tx_send_from_cycle = link_cycle + 8;
    tx_stop_allowed = 1'b0;
    wait_for_run("after link_up returned");
    link_cycles(1500);

    note("the partner alone restarts in mid-traffic");
    restarts = partner_restarts;
    partner_restart_request = 1'b1;
    link_cycles(8);
    if (partner_restarts == restarts) fail("partner did not restart");
    wait_for_run("after the partner restarted");
    link_cycles(1500);

    note("both ends restart together, the partner's init flits 40 cycles in flight");
    partner_restart_request = 1'b1;
    link_cycles(20);
    link_up_allowed = 1'b0;
    tx_stop_allowed = 1'b1;
    link_cycles(1);
    block_restart_event("link_up low while the partner restarts");
    link_cycles(12);
    link_up_allowed = 1'b1;
    tx_send_from_cycle = link_cycle + 8;
    tx_stop_allowed = 1'b0;
    wait_for_run("after both ends restarted");
    link_cycles(1500);

    note("credits across a partner restart while the block's queues hold unread messages");
    rx_ready(0, 0, 100);
    latency_check_enable = 1'b0;
    link_cycles(200);
    traffic(100, 100, 20, 0, 0, 0);
    deadline = link_cycle + 4000;
    while ((partner_source_pending_total != 0 || partner_unacked != 0) && link_cycle < deadline) link_cycles(4);
    if (partner_unacked != 0) fail("partner flits stay unacknowledged with the block's queues holding messages");
    link_cycles(tx_latency + rx_latency + 40);
    note($sformatf("block queues hold %0d cache and %0d mem messages", outstanding_in[CH_CACHE], outstanding_in[CH_MEM]));
    partner_restart_request = 1'b1;
    link_cycles(8);
    wait_for_run("after the partner restarted with full queues");
    link_cycles(tx_latency + 16);
    for (int ch = 0; ch < 3; ch++)
      if (partner_credits[ch] != 128 - outstanding_in[ch])
        fail($sformatf("after the restart the block gave %0d %s credits with %0d messages unread, expected %0d",
                       partner_credits[ch], channel_name(ch), outstanding_in[ch], 128 - outstanding_in[ch]));
    traffic(100, 100, 20, 100, 100, 20);
    link_cycles(1500);
    for (int ch = 0; ch < 2; ch++)
      if (outstanding_in[ch] != 128) fail($sformatf("block %s queue holds %0d messages, credits should let it fill to 128", channel_name(ch), outstanding_in[ch]));
    rx_ready(100, 100, 100);
    link_cycles(1000);
    latency_check_enable = 1'b1;
    drain("after the partner tests");
    check_counters("after the partner tests");
  endtask

  // One way traffic, and a corrupted idle flit makes the block nak a number never sent
  task automatic run_idle_error();
    real rate;
    partner_send_payload = 1'b0;
    traffic(100, 100, 10, 0, 0, 0);
    link_cycles(800);
    note("a corrupted idle flit from the partner");
    inject(TARGET_IDLE, uncorrectable_pattern(0, 1'b1), 0, "a corrupted idle flit");
    rate_window_start = link_cycle + 16;
    rate_window_end = rate_window_start + 3000;
    link_cycles(3000 + 64 + tx_latency);
    rate = 100.0 * 4.0 * tx_payload_in_window / 3000.0;
    note($sformatf("block sends %.1f%% payload flits after its nak", rate));
    if (rate < 95.0) fail($sformatf("block sent payload in only %.1f%% of flits after naking a number never sent: it stopped taking acks or credits", rate));
    note("partner payload clears the nak, then a second corrupted idle flit");
    partner_send_payload = 1'b1;
    traffic(100, 100, 10, 20, 20, 5);
    link_cycles(600);
    traffic(100, 100, 10, 0, 0, 0);
    link_cycles(200);
    partner_idle_flits = 2;
    inject(TARGET_IDLE, uncorrectable_pattern(2, 1'b1), 0, "a second corrupted idle flit");
    link_cycles(1000);
    drain("after the idle errors");
    check_counters("after the idle errors");
    if (block_naks_seen != 2) fail($sformatf("block sent %0d naks, expected 2", block_naks_seen));
  endtask

  // Restart events of the block
  localparam int EVENT_RESET = 0;
  localparam int EVENT_LINK_UP = 1;
  localparam int EVENT_ENABLE = 2;

  function automatic string event_name(int kind);
    case (kind)
      EVENT_RESET: return "link reset";
      EVENT_LINK_UP: return "link_up fall";
      default: return "LINK_CTRL.enable at 0";
    endcase
  endfunction

  // Wait for a block flit at the transmit pins, after a cycle: one that is not init, or a cycle with tx_valid at 0
  task automatic wait_at_tx_pins(longint unsigned after, bit stopped, string what, output longint unsigned found);
    longint unsigned deadline;
    found = 0;
    deadline = link_cycle + 3000;
    while (found == 0 && link_cycle < deadline) begin
      link_cycles(1);
      if (tx_beats.size() == 0 || tx_beats[$].cycle <= after) continue;
      if (stopped && !tx_beats[$].valid) found = tx_beats[$].cycle;
      if (!stopped && tx_beats[$].valid && tx_beats[$].first && tx_beats[$].data[1:0] != TYPE_INIT) found = tx_beats[$].cycle;
    end
    if (found == 0) fail($sformatf("no %s at the transmit pins after cycle %0d", what, after));
  endtask

  // Partner init flits with seen 1 that are still to reach the block's receive pins
  function automatic int unsigned seen_inits_in_flight(output longint unsigned last_c3);
    int unsigned count;
    count = 0;
    last_c3 = 0;
    foreach (rx_beats[i]) begin
      if (rx_beats[i].cycle <= link_cycle || !rx_beats[i].first) continue;
      if (rx_beats[i].data[1:0] != TYPE_INIT || !rx_beats[i].data[14]) continue;
      count++;
      last_c3 = rx_beats[i].cycle + 3;
    end
    return count;
  endfunction

  // Restart the block as briefly as the event allows, and give the earliest and latest end of the restart
  // A link reset and a fall of link_up end when link_up rises at the pins. The return of enable reaches the
  // link domain after the ring write is issued and within 20 ring cycles of its response.
  task automatic restart_block(int kind, string reason, output longint unsigned end_low, output longint unsigned end_high);
    longint unsigned start;
    longint unsigned stop;
    start = link_cycle;
    case (kind)
      EVENT_RESET: begin
        link_reset(reason);
      end
      EVENT_LINK_UP: begin
        note($sformatf("link_up dropped by the PCS, which then trains for %0d cycles (%s)", link_up_delay, reason));
        link_up_allowed = 1'b0;
        tx_stop_allowed = 1'b1;
        link_cycles(1);
        block_restart_event(reason);
        link_up_allowed = 1'b1;
        tx_send_from_cycle = link_cycle + 8;
        tx_stop_allowed = 1'b0;
      end
      default: begin
        note($sformatf("LINK_CTRL.enable cleared and set again over the ring (%s)", reason));
        tx_stop_allowed = 1'b1;
        u_ring.write(REG_LINK_CTRL, 32'h0);
        link_enable_state = 1'b0;
        wait_at_tx_pins(start, 1'b1, "stop for LINK_CTRL.enable at 0", stop);
        block_restart_event(reason);
        end_low = link_cycle;
        u_ring.write(REG_LINK_CTRL, 32'h1);
        end_high = link_cycle + 100;
        link_enable_state = 1'b1;
        fork
          begin
            ring_cycles(22);
            tx_send_from_cycle = link_cycle + 16;
            tx_stop_allowed = 1'b0;
          end
        join_none
        note($sformatf("block stopped sending at cycle %0d, the restart ends between cycles %0d and %0d", stop, end_low, end_high));
        return;
      end
    endcase
    while (link_up_rise_cycle <= start && link_cycle < start + 200) link_cycles(1);
    if (link_up_rise_cycle <= start) fail($sformatf("link_up did not rise after the %s", event_name(kind)));
    end_low = link_up_rise_cycle;
    end_high = link_up_rise_cycle;
    note($sformatf("link_up rose, so the restart ends at cycle %0d", link_up_rise_cycle));
  endtask

  // Set the partner's CXL.cache and CXL.mem queues draining or stopped
  function automatic void partner_cachemem_drain(int unsigned percent);
    partner_drain_percent[CH_CACHE] = percent;
    partner_drain_percent[CH_MEM] = percent;
  endfunction

  // Restart the block in the first flits after an init exchange, with the partner's init flits with seen 1
  // still on their way, either before or after the partner has taken the block's first payload flit
  // The partner's CXL.cache and CXL.mem queues are full but for the eight entries that it frees in the new
  // session, so an init flit from before the restart would give the block credits for entries that its
  // first payload flit has already taken, and the partner's queue would overflow.
  task automatic stale_init_case(int kind, bit partner_took_payload, string label);
    longint unsigned first_flit;
    longint unsigned end_low;
    longint unsigned end_high;
    longint unsigned last_c3;
    int unsigned in_flight;
    int unsigned committed;
    int unsigned restarts;
    longint unsigned deadline;
    note($sformatf("%s %s", event_name(kind), label));

    // Fill the partner's queues, restart, and free eight entries of each in the new session
    partner_cachemem_drain(0);
    deadline = link_cycle + 3000;
    while ((partner_queue_count[CH_CACHE] != 128 || partner_queue_count[CH_MEM] != 128) && link_cycle < deadline) link_cycles(4);
    if (link_cycle >= deadline) fail("the block did not fill the partner's CXL.cache and CXL.mem queues");
    restarts = partner_restarts;
    link_reset("to start a new init exchange");
    deadline = link_cycle + 1000;
    while (partner_restarts == restarts && link_cycle < deadline) link_cycles(1);
    if (partner_restarts == restarts) fail("partner did not restart on the block's init flits");
    partner_cachemem_drain(100);
    link_cycles(8);
    partner_cachemem_drain(0);
    note($sformatf("partner restarted with its queues full and then freed 8 entries of each: %0d CXL.cache and %0d CXL.mem messages queued",
                   partner_queue_count[CH_CACHE], partner_queue_count[CH_MEM]));

    // Restart the block in its first flits in RUN
    wait_at_tx_pins(link_cycle, 1'b0, "flit other than init", first_flit);
    note($sformatf("block sends its first flit in RUN at cycle %0d", first_flit));
    if (partner_took_payload) begin
      committed = delivered[DIR_OUT][CH_CACHE] + delivered[DIR_OUT][CH_MEM] + delivered[DIR_OUT][CH_IO];
      deadline = link_cycle + 400;
      while (delivered[DIR_OUT][CH_CACHE] + delivered[DIR_OUT][CH_MEM] + delivered[DIR_OUT][CH_IO] == committed && link_cycle < deadline) link_cycles(1);
      if (link_cycle >= deadline) fail("partner took no message from the block's first flits in RUN");
      link_cycles(4);
    end else begin
      link_cycles(8);
      if (partner_run) fail("partner is already in RUN, so the block's first payload flit is no longer in flight");
    end
    in_flight = seen_inits_in_flight(last_c3);
    restart_block(kind, label, end_low, end_high);
    note($sformatf("%0d partner init flits with seen 1 were in flight at the event, the last reaching the block at cycle %0d, %0d cycles after the earliest end of the restart",
                   in_flight, last_c3, longint'(last_c3) - longint'(end_low)));
    if (last_c3 < end_low + 16) fail($sformatf("the case left no init flit with seen 1 to reach the block after its restart (last at cycle %0d, earliest end at %0d)", last_c3, end_low));
    wait_for_run($sformatf("after the %s", event_name(kind)));
    link_cycles(400);
    for (int ch = 0; ch < 2; ch++)
      if (partner_queue_count[ch] != 128) fail($sformatf("after the restart the block filled the partner's %s queue to %0d of 128 entries", channel_name(ch), partner_queue_count[ch]));
    partner_cachemem_drain(100);
    link_cycles(1500);
  endtask

  // Send init flits just inside or just outside the hold, with the partner otherwise quiet
  task automatic hold_probe(int kind, bit within_hold);
    longint unsigned end_low;
    longint unsigned end_high;
    longint unsigned probe_c3;
    longint unsigned limit;
    partner_quiet = 1'b1;
    probe_seen_c3 = 0;
    probe_run_c3 = 0;
    restart_block(kind, within_hold ? "init flits inside the hold" : "an init flit after the hold", end_low, end_high);
    probe_watch_from = end_low;
    if (within_hold) begin
      probe_c3 = end_low + RESTART_HOLD - HOLD_TOLERANCE;
      probes.push_back('{c3: probe_c3 - 4, seen: 1'b0, in_hold: 1'b1});
      probes.push_back('{c3: probe_c3, seen: 1'b1, in_hold: 1'b1});
      limit = end_high + RESTART_HOLD + HOLD_TOLERANCE + TURNAROUND_LIMIT;
    end else begin
      probe_c3 = end_high + RESTART_HOLD + HOLD_TOLERANCE;
      probes.push_back('{c3: probe_c3, seen: 1'b0, in_hold: 1'b0});
      limit = probe_c3 + TURNAROUND_LIMIT;
    end
    while (link_cycle < limit + tx_latency + 8) link_cycles(4);
    if (within_hold) begin
      if (probe_seen_c3 != 0) fail($sformatf("after the %s the block took an init flit that reached it %0d cycles after the restart ended: its init flit at cycle %0d carries seen 1",
                                             event_name(kind), probe_c3 - 4 - end_low, probe_seen_c3));
      if (probe_run_c3 != 0) fail($sformatf("after the %s the block took an init flit with seen 1 that reached it %0d cycles after the restart ended: it sent a flit in RUN at cycle %0d",
                                            event_name(kind), probe_c3 - end_low, probe_run_c3));
      if (probe_seen_c3 == 0 && probe_run_c3 == 0) note($sformatf("init flits %0d and %0d cycles after the earliest end of the restart were ignored", probe_c3 - 4 - end_low, probe_c3 - end_low));
    end else begin
      if (probe_run_c3 != 0) fail($sformatf("after the %s the block entered RUN at cycle %0d with no init flit with seen 1 after its hold", event_name(kind), probe_run_c3));
      if (probe_seen_c3 < probe_c3 || probe_seen_c3 > limit) fail($sformatf("after the %s the block did not take an init flit that reached it %0d cycles after the restart ended: its first init flit with seen 1 is at cycle %0d, expected from %0d to %0d",
                                                                          event_name(kind), probe_c3 - end_high, probe_seen_c3, probe_c3, limit));
      else note($sformatf("init flit %0d cycles after the latest end of the restart taken, seen 1 at the transmit pins %0d cycles after its last beat", probe_c3 - end_high, probe_seen_c3 - probe_c3));
    end
    probe_watch_from = 0;
    partner_quiet = 1'b0;
    wait_for_run($sformatf("after the probes of the %s", event_name(kind)));
    link_cycles(600);
  endtask

  // The counterexamples of the link protocol model, and the hold length
  task automatic run_restart_hold();
    traffic(100, 100, 20, 100, 100, 20);
    link_cycles(1000);
    for (int kind = 0; kind < 3; kind++) begin
      stale_init_case(kind, 1'b0, "while the block's first payload flit is in flight and the partner sends init flits with seen 1");
      stale_init_case(kind, 1'b1, "after the partner took the block's first payload flit, its init flits with seen 1 still in flight");
    end
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("hold length after a %s", event_name(kind)));
      hold_probe(kind, 1'b1);
      hold_probe(kind, 1'b0);
    end
    drain("after the restart hold cases");
    check_counters("after the restart hold cases");
  endtask

  // Select the idle scan clock at both tree roots while the PCS and ring clocks are low, so no edge is cut
  task automatic stop_clock_trees();
    @(negedge ring_clk);
    @(negedge pcs_clock);
    #(50ps);
    test_mode = 1'b1;
    test_mode_cycle = link_cycle;
  endtask

  // Compare every ready output, receive valid and ring_out_valid with one level
  function automatic void check_port_controls(logic level, string where);
    string names [7] = '{"cache_tx_ready", "mem_tx_ready", "io_tx_ready", "cache_rx_valid", "mem_rx_valid", "io_rx_valid", "ring_out_valid"};
    logic seen [7];
    seen = '{cache_tx_ready, mem_tx_ready, io_tx_ready, cache_rx_valid, mem_rx_valid, io_rx_valid, ring_out_valid};
    for (int k = 0; k < 7; k++)
      if (seen[k] !== level) fail($sformatf("%s is %b %s", names[k], seen[k], where));
    note($sformatf("port controls checked at %b %s", level, where));
  endfunction

  // Test mode, then back to function
  task automatic run_scan();
    traffic(100, 100, 20, 100, 100, 20);
    link_cycles(1500);
    drain("before scan");

    note("port registers at 1, then both clock trees stopped and both resets asserted");
    traffic(0, 0, 0, 100, 100, 100);
    rx_ready(0, 0, 0);
    u_ring.background_percent = 100;
    link_cycles(600);
    stop_clock_trees();
    check_port_controls(1'b1, "with the clock trees stopped and the resets released");
    link_reset_assert("test mode");
    ring_reset_assert();
    #(100ps);
    check_port_controls(1'b0, "while both resets are asserted with the clock trees stopped");
    u_ring.paused = 1'b1;
    u_ring.background_percent = 0;
    rx_ready(100, 100, 100);
    traffic(100, 100, 100, 0, 0, 0);

    note("test mode with scan_en at 1 and both resets asserted");
    #(20ns);
    scan_en = 1'b1;
    scan_clock_on = 1'b1;
    repeat (60) @(posedge scan_clk);
    if (pcs_rst_n) fail("PCS rst_n is 1 in test mode");

    note("test mode with scan_en at 0 and the resets released: the PCS stays in reset");
    scan_en = 1'b0;
    traffic(0, 0, 0, 0, 0, 0);
    #(3ns);
    link_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ports_quiet = 1'b0;
    repeat (4) @(posedge scan_clk);
    if (pcs_rst_n) fail("PCS rst_n is 1 in test mode with link_rst_n at 1");

    note("ring accesses on scan_clk in test mode");
    u_ring.paused = 1'b0;
    expect_register(REG_ID, 32'h43584C31, "ID in test mode");
    u_ring.write(REG_ARB_WEIGHT, 32'h0506);
    expect_register(REG_ARB_WEIGHT, 32'h0506, "ARB_WEIGHT written in test mode");
    u_ring.paused = 1'b1;
    repeat (4) @(posedge scan_clk);
    if (pcs_rst_n) fail("PCS rst_n is 1 in test mode with link_rst_n at 1");

    note("back to function");
    link_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    link_assert_cycle = link_cycle;
    reset_assert_cycle = link_cycle;
    limbo_undelivered(DIR_OUT);
    limbo_undelivered(DIR_IN);
    ports_quiet = 1'b1;
    repeat (4) @(posedge scan_clk);
    #(13ns);
    scan_clock_on = 1'b0;
    test_mode = 1'b0;
    #(50ns);
    link_cycles(20);
    #(100ps);
    link_reset_release();
    ring_cycles(2);
    #(0.5ns);
    ring_rst_n = 1'b1;
    u_ring.paused = 1'b0;
    wait_for_run("after test mode");
    traffic(100, 100, 20, 100, 100, 20);
    link_cycles(1500);
    expect_register(REG_ID, 32'h43584C31, "ID after test mode");
    drain("after test mode");
    check_counters("after test mode");
  endtask

  // Summary, then the verdict as the last line
  task automatic finish_run();
    if (rx_late_beats != 0) fail($sformatf("partner missed %0d receive beat slots", rx_late_beats));
    note($sformatf("messages block to partner: cache %0d, mem %0d, io %0d delivered, %0d lost to restarts",
                   delivered[DIR_OUT][CH_CACHE], delivered[DIR_OUT][CH_MEM], delivered[DIR_OUT][CH_IO],
                   lost[DIR_OUT][CH_CACHE] + lost[DIR_OUT][CH_MEM] + lost[DIR_OUT][CH_IO]));
    note($sformatf("messages partner to block: cache %0d, mem %0d, io %0d delivered, %0d lost to restarts",
                   delivered[DIR_IN][CH_CACHE], delivered[DIR_IN][CH_MEM], delivered[DIR_IN][CH_IO],
                   lost[DIR_IN][CH_CACHE] + lost[DIR_IN][CH_MEM] + lost[DIR_IN][CH_IO]));
    note($sformatf("partner sent %0d naks and made %0d replays, block replays from naks %0d and from its timer %0d",
                   partner_naks_sent, partner_replays, block_replays_nak, block_replays_timer));
    note($sformatf("partner restarts %0d, %0d of them after a block restart; %0d receive beats driven at 0 ps after the edge",
                   partner_restarts, block_restarts_seen, rx_zero_delay_beats));
    if (tx_latency_count > 0)
      note($sformatf("transmit port acceptance to the last beat at the PCS pins: %0d to %0d cycles, mean %.1f",
                     tx_latency_min, tx_latency_max, real'(tx_latency_sum) / tx_latency_count));
    note($sformatf("last receive beat to the receive port, queue empty: at most %0d cycles over %0d messages (limit %0d); the receive path reports the write port figure",
                   rx_latency_max, rx_latency_checked, RX_PORT_LIMIT));
    note($sformatf("last slot handshake to the last beat at the PCS pins: at least %0d cycles over %0d messages; %0d empty last slots checked",
                   tx_grant_latency_min, tx_grant_latency_count, tx_grant_latency_checked));
    note($sformatf("first slot of the new payload flits: %0d flits checked", first_slots_checked));
    if (rx_latency_checked == 0) fail("no message reached an empty receive queue with ready at 1, so the receive latency went unchecked");
    if (tx_grant_latency_count == 0 || tx_grant_latency_checked == 0) fail("no last slot was measured and checked, so the transmit latency went unchecked");
    note($sformatf("longest wait of an eligible protocol: CXL.cache/mem %0d new flits, CXL.io %0d", arb_max_wait[0], arb_max_wait[1]));
    if (rx_latency_checked > 0) $display("FIGURE rx_port_latency_max_cycles %0d", rx_latency_max);
    if (tx_grant_latency_count > 0) $display("FIGURE tx_last_slot_latency_min_cycles %0d", tx_grant_latency_min);
    if (tx_latency_count > 0) $display("FIGURE tx_port_latency_min_cycles %0d", tx_latency_min);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  // Watchdog on simulated time
  initial begin
    #(watchdog_us * 1us);
    fail($sformatf("watchdog: run %s did not finish in %0d us", test_name, watchdog_us));
    finish_run();
  end

  initial begin
    longint unsigned seed;
    real period;
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period)) ring_period_ns = period;
    random_seed(seed + longint'(test_name.len()) * 7919);
    clear_scoreboard();
    build_tables();
    self_test_codec();
    check_reference_vectors();
    case (test_name)
      "replay": begin
        tx_latency = 20;
        rx_latency = 20;
      end
      "partner": begin
        tx_latency = 40;
        rx_latency = 40;
      end
      "restart_hold": begin
        tx_latency = 70;
        rx_latency = 150;
      end
      default: begin
        tx_latency = 10;
        rx_latency = 10;
      end
    endcase
    note($sformatf("run %s, seed %0d, link clock %0d ps, ring clock %.2f ns, PCS latency %0d and %0d cycles",
                   test_name, seed, link_period_ps, ring_period_ns, tx_latency, rx_latency));
    start_link("after the first reset");
    case (test_name)
      "workload": run_workload();
      "errors": run_errors();
      "replay": run_replay();
      "credits": run_credits();
      "ring": run_ring();
      "reset_link": run_reset_link();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "partner": run_partner();
      "idle_error": run_idle_error();
      "scan": run_scan();
      "restart_hold": run_restart_hold();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
