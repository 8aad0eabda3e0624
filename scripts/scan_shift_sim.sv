// Scan shift bench of cxl_ll
`timescale 1ns / 1ps

module scan_shift_sim;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;

  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES + 1];
  logic [15:0]       chain_word [CHAINS];  // length above, parity in bit 0
  int                cycles;
  string             pattern_file;
  string             chain_file;

  cxl_ll dut (
    .cache_tx_valid (1'b0),
    .cache_tx_ready (),
    .cache_tx_data  ('0),
    .mem_tx_valid   (1'b0),
    .mem_tx_ready   (),
    .mem_tx_data    ('0),
    .io_tx_valid    (1'b0),
    .io_tx_ready    (),
    .io_tx_data     ('0),
    .cache_rx_valid (),
    .cache_rx_ready (1'b0),
    .cache_rx_data  (),
    .mem_rx_valid   (),
    .mem_rx_ready   (1'b0),
    .mem_rx_data    (),
    .io_rx_valid    (),
    .io_rx_ready    (1'b0),
    .io_rx_data     (),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_clk       (1'b0),
    .scan_clk       (scan_clk),
    .link_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .link_clk_out   ()
  );

  // Shift: scan_clk rises at 10n, scan_in changes at 10n + 7, scan_out is strobed at 10n + 3
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "scan_shift_sim: +cycles= missing");
    if (!$value$plusargs("patterns=%s", pattern_file)) $fatal(1, "scan_shift_sim: +patterns= missing");
    if (!$value$plusargs("chains=%s", chain_file)) $fatal(1, "scan_shift_sim: +chains= missing");
    if (cycles > MAX_CYCLES) $fatal(1, "scan_shift_sim: %0d cycles exceed %0d", cycles, MAX_CYCLES);
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    $readmemh(chain_file, chain_word, 0, CHAINS - 1);
    scan_clk = 1'b0;
    scan_in = '0;
    #7;
    for (int n = 0; n < cycles; n++) begin
      scan_in = pattern[n];
      #3;
      scan_clk = 1'b1;
      #3;
      seen[n + 1] = scan_out;
      #2;
      scan_clk = 1'b0;
      #2;
      if (n % 200 == 0) $display("scan_shift_sim: cycle %0d of %0d", n, cycles);
    end
    check();
    $finish;
  end

  // Compare each bit that left a chain with the one shifted in its length earlier
  task automatic check();
    int misses;
    int compared;
    int first_miss;
    int total_misses;
    total_misses = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int chain_length;
      logic inverted;
      chain_length = int'(chain_word[c] >> 1);
      inverted = chain_word[c][0];
      misses = 0;
      compared = 0;
      first_miss = -1;
      for (int n = chain_length; n <= cycles; n++) begin
        compared++;
        if (seen[n][c] !== (pattern[n - chain_length][c] ^ inverted)) begin
          misses++;
          if (first_miss < 0) first_miss = n;
        end
      end
      if (compared < 64) begin
        $display("scan_shift_sim: FAIL chain %0d: length %0d leaves only %0d bits to compare", c, chain_length, compared);
        misses++;
      end else if (misses == 0) begin
        $display("scan_shift_sim: PASS chain %0d: length %0d, parity %0d, %0d bits as predicted", c, chain_length, inverted, compared);
      end else begin
        $display("scan_shift_sim: FAIL chain %0d: length %0d, parity %0d, %0d of %0d bits wrong, first at cycle %0d",
                 c, chain_length, inverted, misses, compared, first_miss);
      end
      total_misses += misses;
    end
    if (total_misses == 0) begin
      $display("scan_shift_sim: PASS all %0d chains", CHAINS);
    end else begin
      $display("scan_shift_sim: FAIL %0d wrong bits", total_misses);
    end
  endtask

endmodule
