// Four-state check bench of cxl_ll
`timescale 1ns/1ps
module xcheck_tb;

  localparam logic [5:0] NODE = 6'h11;
  localparam int PORTS = 17;
  localparam int CH_CACHE = 0;
  localparam int CH_MEM = 1;
  localparam int CH_IO = 2;

  // Port numbers of the report
  localparam int P_CACHE_TX_READY = 0;
  localparam int P_MEM_TX_READY = 1;
  localparam int P_IO_TX_READY = 2;
  localparam int P_CACHE_RX_VALID = 3;
  localparam int P_MEM_RX_VALID = 4;
  localparam int P_IO_RX_VALID = 5;
  localparam int P_LINK_CLK_OUT = 6;
  localparam int P_CACHE_RX_DATA = 7;
  localparam int P_MEM_RX_DATA = 8;
  localparam int P_IO_RX_DATA = 9;
  localparam int P_RING_OUT_VALID = 10;
  localparam int P_RING_OUT_DATA = 11;
  localparam int P_SCAN_OUT = 12;
  localparam int P_PCS_RST_N = 13;
  localparam int P_PCS_TX_VALID = 14;
  localparam int P_PCS_TX_FIRST = 15;
  localparam int P_PCS_TX_BEAT = 16;

  logic         cache_tx_valid;
  wire          cache_tx_ready;
  logic [255:0] cache_tx_data;
  logic         mem_tx_valid;
  wire          mem_tx_ready;
  logic [255:0] mem_tx_data;
  logic         io_tx_valid;
  wire          io_tx_ready;
  logic [127:0] io_tx_data;
  wire          cache_rx_valid;
  logic         cache_rx_ready;
  wire  [255:0] cache_rx_data;
  wire          mem_rx_valid;
  logic         mem_rx_ready;
  wire  [255:0] mem_rx_data;
  wire          io_rx_valid;
  logic         io_rx_ready;
  wire  [127:0] io_rx_data;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  logic         ring_clk;
  logic         scan_clk;
  logic         link_rst_n;
  logic         ring_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  wire          link_clk_out;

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

  wire pcs_clock = dut.u_pcs.link_clk;
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  string port_names [PORTS];
  int unsigned checked [PORTS];
  int unsigned unknown [PORTS];
  int unsigned unknown_shown = 0;
  int unsigned traffic_cycles = 400;
  int unsigned idle_cycles = 100;
  int unsigned link_count = 0;
  int unsigned ring_count = 0;
  bit link_released = 1'b0;
  bit ring_released = 1'b0;
  bit traffic = 1'b0;
  bit done = 1'b0;
  int unsigned tx_accepted [3];
  int unsigned rx_delivered [3];
  int unsigned ring_answers = 0;
  int unsigned ring_forwards = 0;
  logic [31:0] last_status = 32'hFFFFFFFF;

  initial begin
    port_names[P_CACHE_TX_READY] = "cache_tx_ready";
    port_names[P_MEM_TX_READY] = "mem_tx_ready";
    port_names[P_IO_TX_READY] = "io_tx_ready";
    port_names[P_CACHE_RX_VALID] = "cache_rx_valid";
    port_names[P_MEM_RX_VALID] = "mem_rx_valid";
    port_names[P_IO_RX_VALID] = "io_rx_valid";
    port_names[P_LINK_CLK_OUT] = "link_clk_out";
    port_names[P_CACHE_RX_DATA] = "cache_rx_data while valid";
    port_names[P_MEM_RX_DATA] = "mem_rx_data while valid";
    port_names[P_IO_RX_DATA] = "io_rx_data while valid";
    port_names[P_RING_OUT_VALID] = "ring_out_valid";
    port_names[P_RING_OUT_DATA] = "ring_out_data";
    port_names[P_SCAN_OUT] = "scan_out";
    port_names[P_PCS_RST_N] = "u_pcs/rst_n";
    port_names[P_PCS_TX_VALID] = "u_pcs/tx_valid";
    port_names[P_PCS_TX_FIRST] = "u_pcs/tx_first";
    port_names[P_PCS_TX_BEAT] = "u_pcs/tx_beat while tx_valid";
    for (int p = 0; p < PORTS; p++) begin
      checked[p] = 0;
      unknown[p] = 0;
    end
    for (int ch = 0; ch < 3; ch++) begin
      tx_accepted[ch] = 0;
      rx_delivered[ch] = 0;
    end
  end

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return int'(random64() % 64'(limit));
  endfunction

  // Count a sample, and show the first unknown ones
  task automatic sample(int port, logic [255:0] value, string domain, int unsigned cycle);
    checked[port]++;
    if (^value[255:0] === 1'bx) begin
      unknown[port]++;
      if (unknown_shown < 12) begin
        unknown_shown++;
        $display("xcheck: unknown %s = 'h%0h at %0t ps, %s cycle %0d after release", port_names[port], value,
                 $time, domain, cycle);
      end
    end
  endtask

  // Clocks and static inputs
  initial begin
    ring_clk = 1'b0;
    forever #2.5 ring_clk = ~ring_clk;
  end

  initial begin
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
  end

  // Link reset from the PCS clock, 24 cycles low, released 100 ps after an edge
  initial begin
    link_rst_n = 1'b0;
    repeat (24) @(posedge pcs_clock);
    #0.1;
    link_rst_n = 1'b1;
    link_released = 1'b1;
    $display("xcheck: link_rst_n released at %0t ps", $time);
  end

  // Ring reset on ring_clk, 12 cycles low, released 0.5 ns after an edge
  initial begin
    ring_rst_n = 1'b0;
    repeat (12) @(posedge ring_clk);
    #0.5;
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
    $display("xcheck: ring_rst_n released at %0t ps", $time);
  end

  // Offer a transmit message now and then, and hold it until it is taken
  task automatic offer(inout logic valid, inout logic [255:0] data, input bit taken, input int ch);
    if (taken) tx_accepted[ch]++;
    if (valid && !taken) return;
    if (traffic && random_below(100) < 20) begin
      valid = 1'b1;
      data = {random64(), random64(), random64(), random64()};
    end else begin
      valid = 1'b0;
      data = 'x;
    end
  endtask

  // Link domain: drive 100 ps after the rising edge, sample 100 ps before the next
  initial begin
    logic [255:0] cache_data;
    logic [255:0] mem_data;
    logic [255:0] io_data;
    bit taken [3];
    bit delivered [3];
    if ($value$plusargs("traffic_cycles=%d", traffic_cycles)) ;
    if ($value$plusargs("idle_cycles=%d", idle_cycles)) ;
    cache_tx_valid = 1'b0;
    mem_tx_valid = 1'b0;
    io_tx_valid = 1'b0;
    cache_tx_data = 'x;
    mem_tx_data = 'x;
    io_tx_data = 'x;
    cache_rx_ready = 1'b1;
    mem_rx_ready = 1'b1;
    io_rx_ready = 1'b1;
    cache_data = 'x;
    mem_data = 'x;
    io_data = 'x;
    for (int ch = 0; ch < 3; ch++) begin
      taken[ch] = 1'b0;
      delivered[ch] = 1'b0;
    end
    wait (link_released);
    forever begin
      @(posedge pcs_clock);
      #0.1;
      link_count++;
      traffic = link_count > idle_cycles && link_count <= idle_cycles + traffic_cycles;
      if (link_count == idle_cycles + 1) $display("xcheck: light traffic from link cycle %0d", link_count);
      if (link_count == idle_cycles + traffic_cycles + 1) $display("xcheck: idle again from link cycle %0d", link_count);
      offer(cache_tx_valid, cache_data, taken[CH_CACHE], CH_CACHE);
      offer(mem_tx_valid, mem_data, taken[CH_MEM], CH_MEM);
      offer(io_tx_valid, io_data, taken[CH_IO], CH_IO);
      cache_tx_data = cache_data;
      mem_tx_data = mem_data;
      io_tx_data = io_data[127:0];
      for (int ch = 0; ch < 3; ch++) rx_delivered[ch] += delivered[ch];
      cache_rx_ready = !traffic || random_below(100) < 70;
      mem_rx_ready = !traffic || random_below(100) < 70;
      io_rx_ready = !traffic || random_below(100) < 70;
      #0.8;
      sample(P_CACHE_TX_READY, cache_tx_ready, "link", link_count);
      sample(P_MEM_TX_READY, mem_tx_ready, "link", link_count);
      sample(P_IO_TX_READY, io_tx_ready, "link", link_count);
      sample(P_CACHE_RX_VALID, cache_rx_valid, "link", link_count);
      sample(P_MEM_RX_VALID, mem_rx_valid, "link", link_count);
      sample(P_IO_RX_VALID, io_rx_valid, "link", link_count);
      sample(P_LINK_CLK_OUT, link_clk_out, "link", link_count);
      if (cache_rx_valid === 1'b1) sample(P_CACHE_RX_DATA, cache_rx_data, "link", link_count);
      if (mem_rx_valid === 1'b1) sample(P_MEM_RX_DATA, mem_rx_data, "link", link_count);
      if (io_rx_valid === 1'b1) sample(P_IO_RX_DATA, io_rx_data, "link", link_count);
      sample(P_SCAN_OUT, scan_out, "link", link_count);
      sample(P_PCS_RST_N, dut.u_pcs.rst_n, "link", link_count);
      sample(P_PCS_TX_VALID, dut.u_pcs.tx_valid, "link", link_count);
      sample(P_PCS_TX_FIRST, dut.u_pcs.tx_first, "link", link_count);
      if (dut.u_pcs.tx_valid === 1'b1) sample(P_PCS_TX_BEAT, dut.u_pcs.tx_beat, "link", link_count);
      taken[CH_CACHE] = cache_tx_valid && cache_tx_ready === 1'b1;
      taken[CH_MEM] = mem_tx_valid && mem_tx_ready === 1'b1;
      taken[CH_IO] = io_tx_valid && io_tx_ready === 1'b1;
      delivered[CH_CACHE] = cache_rx_valid === 1'b1 && cache_rx_ready;
      delivered[CH_MEM] = mem_rx_valid === 1'b1 && mem_rx_ready;
      delivered[CH_IO] = io_rx_valid === 1'b1 && io_rx_ready;
      if (link_count >= idle_cycles * 2 + traffic_cycles) done = 1'b1;
    end
  end

  // Ring word of a request to this node
  function automatic logic [47:0] request(bit write, logic [7:0] address, logic [31:0] data);
    return {NODE, 1'b0, write, address, data};
  endfunction

  // Ring domain: a read of ID and STATUS, a write of ARB_WEIGHT and a word for another node
  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    wait (ring_released);
    forever begin
      @(posedge ring_clk);
      #0.5;
      ring_count++;
      ring_in_valid = 1'b0;
      ring_in_data = 'x;
      case (ring_count % 16)
        3: ring_in_data = request(1'b0, 8'h04, 32'h0);
        7: ring_in_data = ring_count == 7 ? request(1'b0, 8'h00, 32'h0) : request(1'b1, 8'h02, 32'h00000204);
        11: ring_in_data = {6'h05, 2'b00, 8'h01, 32'h12345678};
        default: ;
      endcase
      if (ring_in_data !== 48'hx) ring_in_valid = 1'b1;
      #4.0;
      sample(P_RING_OUT_VALID, ring_out_valid, "ring", ring_count);
      sample(P_RING_OUT_DATA, ring_out_data, "ring", ring_count);
      if (ring_out_valid === 1'b1 && ring_out_data[47:42] == NODE && ring_out_data[41] === 1'b1) begin
        ring_answers++;
        if (ring_out_data[39:32] == 8'h04 && ring_out_data[31:0] !== last_status) begin
          last_status = ring_out_data[31:0];
          $display("xcheck: STATUS reads 0x%0h at ring cycle %0d, link cycle %0d", last_status, ring_count, link_count);
        end
      end else if (ring_out_valid === 1'b1) begin
        ring_forwards++;
      end
    end
  end

  // Report
  initial begin
    int unsigned misses;
    wait (done);
    misses = 0;
    $display("xcheck: %0d link cycles and %0d ring cycles after release", link_count, ring_count);
    $display("xcheck: messages accepted cache %0d mem %0d io %0d, delivered cache %0d mem %0d io %0d",
             tx_accepted[CH_CACHE], tx_accepted[CH_MEM], tx_accepted[CH_IO],
             rx_delivered[CH_CACHE], rx_delivered[CH_MEM], rx_delivered[CH_IO]);
    $display("xcheck: ring words answered %0d, forwarded %0d", ring_answers, ring_forwards);
    for (int p = 0; p < PORTS; p++) begin
      if (p == P_SCAN_OUT) begin
        $display("xcheck: INFO %-30s %5d samples, %5d unknown (not judged: a chain end while scan_en is 0)",
                 port_names[p], checked[p], unknown[p]);
      end else begin
        $display("xcheck: %s %-30s %5d samples, %5d unknown", (unknown[p] == 0 && checked[p] > 0) ? "PASS" : "FAIL",
                 port_names[p], checked[p], unknown[p]);
        if (unknown[p] != 0 || checked[p] == 0) misses++;
      end
    end
    for (int ch = 0; ch < 3; ch++) begin
      if (tx_accepted[ch] == 0 || rx_delivered[ch] == 0) begin
        $display("xcheck: FAIL traffic: channel %0d accepted %0d and delivered %0d messages", ch, tx_accepted[ch], rx_delivered[ch]);
        misses++;
      end
    end
    if (ring_answers == 0 || ring_forwards == 0) begin
      $display("xcheck: FAIL ring traffic: %0d answers, %0d forwards", ring_answers, ring_forwards);
      misses++;
    end
    $display("XCHECK %s (%0d misses)", misses == 0 ? "PASS" : "FAIL", misses);
    $finish;
  end

  // Watchdog
  initial begin
    #(200000);
    $display("xcheck: FAIL watchdog at %0t ps", $time);
    $display("XCHECK FAIL (watchdog)");
    $finish;
  end

endmodule
