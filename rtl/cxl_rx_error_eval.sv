// Receive FEC evaluation and flit decode

module cxl_rx_error_eval
  import cxl_ll_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic [2:0][7:0] syndrome0_final,
  input  logic            flit_done,
  input  logic [2:0][7:0] syndrome0,
  input  logic [2:0][7:0] syndrome1,
  input  logic            syndrome_valid,
  input  logic            syndrome_cut,
  input  logic [14:0]     header_bytes,
  input  logic [61:0]     control_fields,
  output logic [2:0][7:0] error_value,
  output logic [2:0][7:0] error_byte,
  output logic [2:0]      error_single,
  output logic            eval_done,
  output logic [1:0]      decode_type,
  output logic [1:0]      decode_ack_cmd,
  output logic [9:0]      decode_ack_seq,
  output logic            decode_init_seen,
  output logic [9:0]      decode_seq,
  output logic [7:0]      decode_freed_cache,
  output logic [7:0]      decode_freed_mem,
  output logic [7:0]      decode_freed_io,
  output logic [3:0]      decode_cache_mask,
  output logic [3:0]      decode_mem_mask,
  output logic [3:0]      decode_io_mask,
  output logic            decode_cache_even,
  output logic            decode_allowed,
  output logic            decode_done,
  output logic            decode_cut,
  output logic [1:0]      rx_corrected,
  output logic            rx_corrected_valid
);

  // Three times the discrete logarithm to base alpha
  // The factor of three turns a log difference straight into a flit byte
  // distance, since the bytes of one codeword are three apart.
  function automatic logic [2559:0] build_log_table();
    logic [2559:0] table_value;
    logic [7:0]    power;
    table_value = '0;
    power = 8'd1;
    for (int e = 0; e < 255; e++) begin
      table_value[10*power +: 10] = 10'(3 * e);
      power = gf_mul(power, 8'd2);
    end
    return table_value;
  endfunction

  localparam logic [2559:0] LOG3_TABLE = build_log_table();

  logic [2:0][7:0] table_input;
  logic [2:0][9:0] table_log3;
  logic [2:0][9:0] log3_s0;
  logic [2:0][9:0] log3_s1;
  logic [2:0]      nonzero0;
  logic [2:0]      nonzero1;
  logic            eval_cut;
  logic            log_clk;

  // Look up S0 at R1 and S1 at R2 in one table per codeword
  // Flits are at least four cycles apart, so the table is free in the cycle
  // after the last beat.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      table_input[c] = flit_done ? syndrome0_final[c] : syndrome1[c];
      table_log3[c] = LOG3_TABLE[10*table_input[c] +: 10];
    end
  end

  cxl_clock_gate u_log_gate (
    .clk       (clk),
    .enable    (flit_done),
    .scan_en   (scan_en),
    .gated_clk (log_clk)
  );

  always_ff @(posedge log_clk) begin
    log3_s0 <= table_log3;
  end

  always_ff @(posedge clk) begin
    log3_s1 <= table_log3;
    error_value <= syndrome0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      nonzero0 <= '0;
      nonzero1 <= '0;
      eval_done <= 1'b0;
      eval_cut <= 1'b0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        nonzero0[c] <= syndrome0[c] != 8'd0;
        nonzero1[c] <= syndrome1[c] != 8'd0;
      end
      eval_done <= syndrome_valid;
      eval_cut <= syndrome_cut;
    end
  end

  // Locate each codeword's error at R3
  // With D = log S0 - log S1, the error is at flit byte 3 * (n - 1 + D) + c
  // when D <= 0 and 765 bytes lower when D > 0. The table holds three times
  // the log, so D arrives scaled. A result outside the flit means p >= n, and
  // the codeword is uncorrectable.
  logic [2:0] uncorrectable;

  for (genvar c = 0; c < 3; c++) begin : g_codeword
    localparam logic [10:0] LAST_BYTE = 11'(3 * (fec_length(c) - 1) + c);
    logic [10:0] difference;
    logic [10:0] byte_offset;
    assign difference = {1'b0, log3_s0[c]} - {1'b0, log3_s1[c]};
    assign byte_offset = (difference[10] || difference == 11'd0) ? (difference + LAST_BYTE) : (difference + LAST_BYTE - 11'd765);
    assign error_single[c] = nonzero0[c] & nonzero1[c] & (byte_offset[10:8] == 3'd0);
    assign uncorrectable[c] = (nonzero0[c] | nonzero1[c]) & ~error_single[c];
    assign error_byte[c] = byte_offset[7:0];
  end

  // Test the header and control bytes for an error at R2
  // A byte at power K is in error exactly when S1 = S0 * alpha^K with S0
  // nonzero, which needs no logarithm and leaves R3 free for the decode.
  localparam int CHECKED_BYTES = 10;

  logic [CHECKED_BYTES-1:0] byte_match;
  logic [CHECKED_BYTES-1:0] byte_error;

  for (genvar m = 0; m < CHECKED_BYTES; m++) begin : g_checked_byte
    localparam int BYTE_INDEX = (m < 2) ? m : CONTROL_BYTE + m - 2;
    localparam int CODEWORD = BYTE_INDEX % 3;
    localparam logic [7:0] WEIGHT = gf_alpha_pow(fec_power(BYTE_INDEX));
    assign byte_match[m] = (syndrome0[CODEWORD] != 8'd0) && (syndrome1[CODEWORD] == gf_mul(WEIGHT, syndrome0[CODEWORD]));
  end

  always_ff @(posedge clk) begin
    byte_error <= byte_match;
  end

  // Correct the header and control slot at R3
  logic [14:0]      header;
  logic [61:0]      control;
  logic [13:0][1:0] slot_code;

  for (genvar n = 0; n < 15; n++) begin : g_header_bit
    assign header[n] = header_bytes[n] ^ (byte_error[n / 8] & error_value[(n / 8) % 3][n % 8]);
  end

  for (genvar n = 0; n < 62; n++) begin : g_control_bit
    assign control[n] = control_fields[n] ^ (byte_error[2 + n / 8] & error_value[(CONTROL_BYTE + n / 8) % 3][n % 8]);
  end

  assign slot_code = control[37:10];

  // Find the messages that end in each beat
  // Even pair 2b and odd pair 2b-1 end in beat b, and a CXL.io message may
  // end in beat b only from slot 4b. The placement rules are checked later,
  // because a write needs only room in its queue to be safe.
  logic       cachemem_flit;
  logic       io_flit;
  logic       even_cache;
  logic       odd_mem;
  logic       cache_even;
  logic       flit_correctable;
  logic [3:0] even_used;
  logic [3:0] odd_used;
  logic [3:0] io_used;

  assign cachemem_flit = header[1:0] == FLIT_CACHEMEM;
  assign io_flit = header[1:0] == FLIT_IO;
  assign flit_correctable = ~(|uncorrectable);

  always_comb begin
    even_cache = 1'b0;
    odd_mem = 1'b0;
    for (int b = 0; b < 4; b++) begin
      even_cache = even_cache | (slot_code[4*b] == SLOT_CACHE);
      even_used[b] = cachemem_flit & (slot_code[4*b] != SLOT_EMPTY);
      io_used[b] = io_flit & (slot_code[4*b] == SLOT_IO);
    end
    odd_used[0] = 1'b0;
    for (int b = 1; b < 4; b++) begin
      odd_mem = odd_mem | (slot_code[4*b-2] == SLOT_MEM);
      odd_used[b] = cachemem_flit & (slot_code[4*b-2] != SLOT_EMPTY);
    end
  end

  assign cache_even = even_cache | odd_mem;

  // Hold the decoded flit from R4 to R7
  logic             decode_clk;
  logic [13:0][1:0] decode_slot_code;
  logic             decode_correctable;

  cxl_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (eval_done),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_type <= header[1:0];
    decode_ack_cmd <= header[3:2];
    decode_ack_seq <= header[13:4];
    decode_init_seen <= header[14];
    decode_seq <= control[9:0];
    decode_slot_code <= slot_code;
    decode_freed_cache <= control[45:38];
    decode_freed_mem <= control[53:46];
    decode_freed_io <= control[61:54];
    decode_cache_mask <= {4{flit_correctable}} & (cache_even ? even_used : odd_used);
    decode_mem_mask <= {4{flit_correctable}} & (cache_even ? odd_used : even_used);
    decode_io_mask <= {4{flit_correctable}} & io_used;
    decode_cache_even <= cache_even;
    decode_correctable <= flit_correctable;
  end

  // Check the slot placement from the held codes
  // The result is needed only at R8, so it is formed behind the R4 register.
  logic       any_code;
  logic       any_io_code;
  logic       any_high_code;
  logic       pairs_whole;
  logic       io_slots_only;
  logic       even_pair_cache;
  logic       even_pair_mem;
  logic       odd_pair_cache;
  logic       odd_pair_mem;
  logic       cachemem_legal;
  logic       io_legal;
  logic       placement_legal;
  logic [1:0] code;

  always_comb begin
    any_code = 1'b0;
    any_io_code = 1'b0;
    any_high_code = 1'b0;
    pairs_whole = 1'b1;
    io_slots_only = 1'b1;
    even_pair_cache = 1'b0;
    even_pair_mem = 1'b0;
    odd_pair_cache = 1'b0;
    odd_pair_mem = 1'b0;
    for (int k = 0; k < 14; k++) begin
      code = decode_slot_code[k];
      any_code = any_code | (code != SLOT_EMPTY);
      any_io_code = any_io_code | (code == SLOT_IO);
      any_high_code = any_high_code | code[1];
      if (k % 4 != 0) begin
        io_slots_only = io_slots_only & (code == SLOT_EMPTY);
      end
    end
    for (int p = 0; p < 7; p++) begin
      pairs_whole = pairs_whole & (decode_slot_code[2*p] == decode_slot_code[2*p+1]);
      if (p % 2 == 0) begin
        even_pair_cache = even_pair_cache | (decode_slot_code[2*p] == SLOT_CACHE);
        even_pair_mem = even_pair_mem | (decode_slot_code[2*p] == SLOT_MEM);
      end else begin
        odd_pair_cache = odd_pair_cache | (decode_slot_code[2*p] == SLOT_CACHE);
        odd_pair_mem = odd_pair_mem | (decode_slot_code[2*p] == SLOT_MEM);
      end
    end
  end

  assign cachemem_legal = ~any_io_code & pairs_whole & ~(even_pair_cache & even_pair_mem) & ~(odd_pair_cache & odd_pair_mem) & ~(even_pair_cache & odd_pair_cache) & ~(even_pair_mem & odd_pair_mem);
  assign io_legal = ~any_high_code & io_slots_only;
  assign placement_legal = (decode_type == FLIT_CACHEMEM) ? cachemem_legal : ((decode_type == FLIT_IO) ? io_legal : ~any_code);
  assign decode_allowed = decode_correctable & placement_legal;

  // Pass the flit tokens to R4
  always_ff @(posedge clk) begin
    if (rst) begin
      decode_done <= 1'b0;
      decode_cut <= 1'b0;
    end else begin
      decode_done <= eval_done;
      decode_cut <= eval_cut;
    end
  end

  // Count the corrected codewords
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_corrected <= 2'd0;
      rx_corrected_valid <= 1'b0;
    end else begin
      rx_corrected <= 2'(error_single[0]) + 2'(error_single[1]) + 2'(error_single[2]);
      rx_corrected_valid <= eval_done & (|error_single);
    end
  end

endmodule
