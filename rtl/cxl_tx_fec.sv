// Transmit Reed-Solomon parity
module cxl_tx_fec
  import cxl_ll_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [511:0] t3_beat,
  input  logic         t3_valid,
  input  logic         t3_first,
  input  logic         t3_last,
  input  logic [1:0]   t3_index,
  input  logic [63:0]  crc_value,
  output logic [511:0] t4_beat,
  output logic         t4_valid,
  output logic         t4_first
);

  localparam int CRC_BIT = 8 * (CRC_BYTE - 192);
  localparam int FEC_OFFSET = FEC_BYTE - 192;
  localparam logic [7:0] ALPHA_INVERSE = gf_alpha_pow(254);

  function automatic logic [7:0] alpha_to(input int exponent);
    return gf_alpha_pow(((exponent % 255) + 255) % 255);
  endfunction

  function automatic logic [7:0] gf_inverse(input logic [7:0] value);
    logic [7:0] result;
    result = 8'd0;
    for (int candidate = 1; candidate < 256; candidate++) begin
      if (gf_mul(value, 8'(candidate)) == 8'd1) begin
        result = 8'(candidate);
      end
    end
    return result;
  endfunction

  // Find the byte class and the top power of a codeword in a beat
  function automatic int beat_class(input int codeword, input int beat);
    return (codeword - beat + 3) % 3;
  endfunction

  function automatic int beat_power(input int codeword, input int beat);
    return fec_power(64 * beat + beat_class(codeword, beat));
  endfunction

  // Select the bits of one class, plain or weighted by alpha^-q
  function automatic logic [575:0] class_mask(input int class_index, input int output_bit, input logic weighted);
    logic [511:0] mask;
    logic [7:0]   weight;
    logic [7:0]   product;
    mask = '0;
    weight = 8'd1;
    for (int offset = class_index; offset < 64; offset += 3) begin
      for (int n = 0; n < 8; n++) begin
        product = gf_mul(8'(1 << n), weight);
        if (weighted) begin
          mask[8 * offset + n] = product[output_bit];
        end else begin
          mask[8 * offset + n] = (n == output_bit);
        end
      end
      weight = gf_mul(weight, ALPHA_INVERSE);
    end
    return {mask[CRC_BIT +: 64], mask};
  endfunction

  localparam logic [7:0] INVERSE_3 = gf_inverse(8'd3);

  logic [575:0] fec_inputs;
  logic [7:0]   plain_sum [3];
  logic [7:0]   weighted_sum [3];
  logic [7:0]   check_high [3];
  logic [7:0]   check_low [3];
  logic [511:0] merged_beat;

  // Keep each codeword as its data sums at 1 and at alpha rather than as a remainder, because
  // those sums add up beat by beat whatever the codeword phase. The last beat solves for the
  // two check bytes.

  // Sum each byte class of the beat, with the CRC folded in
  assign fec_inputs = {crc_value, t3_beat};

  for (genvar k = 0; k < 3; k++) begin : g_class
    for (genvar m = 0; m < 8; m++) begin : g_bit
      localparam logic [575:0] PLAIN_MASK = class_mask(k, m, 1'b0);
      localparam logic [575:0] WEIGHTED_MASK = class_mask(k, m, 1'b1);
      assign plain_sum[k][m] = ^(fec_inputs & PLAIN_MASK);
      assign weighted_sum[k][m] = ^(fec_inputs & WEIGHTED_MASK);
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_codeword
    localparam logic [7:0] STEP_1 = alpha_to(beat_power(c, 0) - beat_power(c, 1));
    localparam logic [7:0] STEP_2 = alpha_to(beat_power(c, 1) - beat_power(c, 2));
    localparam logic [7:0] STEP_3 = alpha_to(beat_power(c, 2) - beat_power(c, 3));
    localparam logic [7:0] FINAL = alpha_to(beat_power(c, 3));
    localparam logic [7:0] HIGH_HELD = gf_mul(gf_mul(STEP_3, FINAL), INVERSE_3);
    localparam logic [7:0] HIGH_FRESH = gf_mul(FINAL, INVERSE_3);
    localparam logic [7:0] LOW_SUM = INVERSE_3 ^ 8'd1;

    logic [7:0] sum_held;
    logic [7:0] power_held;
    logic [7:0] sum_next;
    logic [7:0] power_next;

    // Accumulate C(1) and, by Horner steps, C(alpha) over the first three beats
    always_comb begin
      case (t3_index)
        2'd1: begin
          sum_next = sum_held ^ plain_sum[beat_class(c, 1)];
          power_next = gf_mul(power_held, STEP_1) ^ weighted_sum[beat_class(c, 1)];
        end
        2'd2: begin
          sum_next = sum_held ^ plain_sum[beat_class(c, 2)];
          power_next = gf_mul(power_held, STEP_2) ^ weighted_sum[beat_class(c, 2)];
        end
        default: begin
          sum_next = plain_sum[c];
          power_next = weighted_sum[c];
        end
      endcase
    end

    always_ff @(posedge clk) begin
      sum_held <= sum_next;
      power_held <= power_next;
    end

    // Solve the two check bytes on the last beat
    assign check_high[c] = gf_mul(sum_held, INVERSE_3)
                         ^ gf_mul(power_held, HIGH_HELD)
                         ^ gf_mul(plain_sum[c], INVERSE_3)
                         ^ gf_mul(weighted_sum[c], HIGH_FRESH);
    assign check_low[c] = gf_mul(sum_held, LOW_SUM)
                        ^ gf_mul(power_held, HIGH_HELD)
                        ^ gf_mul(plain_sum[c], LOW_SUM)
                        ^ gf_mul(weighted_sum[c], HIGH_FRESH);
  end

  // Insert the CRC and the check bytes
  always_comb begin
    merged_beat = t3_beat;
    merged_beat[CRC_BIT +: 64] = t3_beat[CRC_BIT +: 64] ^ crc_value;
    if (t3_last) begin
      for (int x = 0; x < 6; x++) begin
        if (fec_power(FEC_BYTE + x) == 1) begin
          merged_beat[8 * (FEC_OFFSET + x) +: 8] = check_high[fec_codeword(FEC_BYTE + x)];
        end else begin
          merged_beat[8 * (FEC_OFFSET + x) +: 8] = check_low[fec_codeword(FEC_BYTE + x)];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    t4_beat <= merged_beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      t4_valid <= 1'b0;
      t4_first <= 1'b0;
    end else begin
      t4_valid <= t3_valid;
      t4_first <= t3_first;
    end
  end

endmodule
