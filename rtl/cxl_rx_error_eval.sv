// Receive FEC evaluation and flit decode

module cxl_rx_error_eval
  import cxl_ll_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic [2:0][7:0] syndrome0,
  input  logic [2:0][7:0] syndrome1,
  input  logic            syndrome_valid,
  input  logic            syndrome_cut,
  input  logic [14:0]     header_bytes,
  input  logic [61:0]     control_fields,
  output logic [2:0][7:0] error_value,
  output logic [2:0][7:0] error_position,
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

  // Discrete logarithm to base alpha, log of 0 unused
  function automatic logic [255:0][7:0] build_log_table();
    logic [255:0][7:0] table_value;
    logic [7:0] power;
    table_value = '0;
    power = 8'd1;
    for (int e = 0; e < 255; e++) begin
      table_value[power] = 8'(e);
      power = gf_mul(power, 8'd2);
    end
    return table_value;
  endfunction

  localparam logic [255:0][7:0] LOG_TABLE = build_log_table();

  logic [2:0][7:0] log0;
  logic [2:0][7:0] log1;
  logic [2:0][7:0] position;
  logic [2:0]      single;
  logic [2:0]      uncorrectable;
  logic [2:0]      error_uncorrectable;
  logic            eval_cut;

  // Locate one byte error per codeword at R2
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      log0[c] = LOG_TABLE[syndrome0[c]];
      log1[c] = LOG_TABLE[syndrome1[c]];
      if (log1[c] < log0[c]) begin
        position[c] = log1[c] + ~log0[c];
      end else begin
        position[c] = log1[c] - log0[c];
      end
      single[c] = (syndrome0[c] != 8'd0) & (syndrome1[c] != 8'd0) & (position[c] < 8'(fec_length(c)));
      uncorrectable[c] = ((syndrome0[c] != 8'd0) | (syndrome1[c] != 8'd0)) & ~single[c];
    end
  end

  // Register the error of each codeword at R3
  always_ff @(posedge clk) begin
    error_value <= syndrome0;
    error_position <= position;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_single <= '0;
      error_uncorrectable <= '0;
      eval_done <= 1'b0;
      eval_cut <= 1'b0;
    end else begin
      error_single <= single;
      error_uncorrectable <= uncorrectable;
      eval_done <= syndrome_valid;
      eval_cut <= syndrome_cut;
    end
  end

  // Correct the header and control slot at R3
  function automatic logic byte_hit(input int byte_index, input logic [2:0][7:0] at_power, input logic [2:0] enable);
    return enable[byte_index % 3] && (at_power[byte_index % 3] == 8'(fec_power(byte_index)));
  endfunction

  logic [14:0] header;
  logic [61:0] control;
  logic [13:0][1:0] slot_code;

  always_comb begin
    for (int n = 0; n < 15; n++) begin
      header[n] = header_bytes[n] ^ (byte_hit(n / 8, error_position, error_single) & error_value[(n / 8) % 3][n % 8]);
    end
    for (int n = 0; n < 62; n++) begin
      control[n] = control_fields[n] ^ (byte_hit(CONTROL_BYTE + n / 8, error_position, error_single) & error_value[(CONTROL_BYTE + n / 8) % 3][n % 8]);
    end
  end

  // Check the slot placement at R3
  logic cachemem_flit;
  logic io_flit;
  logic any_code;
  logic any_io_code;
  logic any_high_code;
  logic pairs_whole;
  logic io_slots_only;
  logic even_cache;
  logic even_mem;
  logic odd_cache;
  logic odd_mem;
  logic cachemem_legal;
  logic io_legal;
  logic placement_legal;
  logic flit_allowed;
  logic cache_even;
  logic [3:0] even_used;
  logic [3:0] odd_used;
  logic [3:0] io_used;

  assign slot_code = control[37:10];
  assign cachemem_flit = header[1:0] == FLIT_CACHEMEM;
  assign io_flit = header[1:0] == FLIT_IO;

  always_comb begin
    any_code = 1'b0;
    any_io_code = 1'b0;
    any_high_code = 1'b0;
    pairs_whole = 1'b1;
    io_slots_only = 1'b1;
    even_cache = 1'b0;
    even_mem = 1'b0;
    odd_cache = 1'b0;
    odd_mem = 1'b0;
    for (int k = 0; k < 14; k++) begin
      any_code = any_code | (slot_code[k] != SLOT_EMPTY);
      any_io_code = any_io_code | (slot_code[k] == SLOT_IO);
      any_high_code = any_high_code | slot_code[k][1];
      if (k % 4 != 0) begin
        io_slots_only = io_slots_only & (slot_code[k] == SLOT_EMPTY);
      end
    end
    for (int p = 0; p < 7; p++) begin
      pairs_whole = pairs_whole & (slot_code[2*p] == slot_code[2*p+1]);
      if (p % 2 == 0) begin
        even_cache = even_cache | (slot_code[2*p] == SLOT_CACHE);
        even_mem = even_mem | (slot_code[2*p] == SLOT_MEM);
      end else begin
        odd_cache = odd_cache | (slot_code[2*p] == SLOT_CACHE);
        odd_mem = odd_mem | (slot_code[2*p] == SLOT_MEM);
      end
    end
  end

  assign cachemem_legal = ~any_io_code & pairs_whole & ~(even_cache & even_mem) & ~(odd_cache & odd_mem) & ~(even_cache & odd_cache) & ~(even_mem & odd_mem);
  assign io_legal = ~any_high_code & io_slots_only;
  assign placement_legal = cachemem_flit ? cachemem_legal : (io_flit ? io_legal : ~any_code);
  assign flit_allowed = ~(|error_uncorrectable) & placement_legal;

  // Find the messages that end in each beat
  // Even pair 2b and odd pair 2b-1 end in beat b, and a CXL.io message
  // may end in beat b only from slot 4b.
  assign cache_even = even_cache | odd_mem;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      even_used[b] = cachemem_flit & (slot_code[4*b] != SLOT_EMPTY);
      io_used[b] = io_flit & (slot_code[4*b] == SLOT_IO);
    end
    odd_used[0] = 1'b0;
    for (int b = 1; b < 4; b++) begin
      odd_used[b] = cachemem_flit & (slot_code[4*b-2] != SLOT_EMPTY);
    end
  end

  // Hold the decoded flit from R4 to R7
  logic decode_clk;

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
    decode_freed_cache <= control[45:38];
    decode_freed_mem <= control[53:46];
    decode_freed_io <= control[61:54];
    decode_cache_mask <= {4{flit_allowed}} & (cache_even ? even_used : odd_used);
    decode_mem_mask <= {4{flit_allowed}} & (cache_even ? odd_used : even_used);
    decode_io_mask <= {4{flit_allowed}} & io_used;
    decode_cache_even <= cache_even;
    decode_allowed <= flit_allowed;
  end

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
