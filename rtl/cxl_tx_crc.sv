// Transmit CRC-64
module cxl_tx_crc
  import cxl_ll_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [511:0] t2_beat,
  input  logic         t2_valid,
  input  logic         t2_first,
  input  logic         t2_last,
  input  logic [1:0]   t2_index,
  output logic [511:0] t3_beat,
  output logic         t3_valid,
  output logic         t3_first,
  output logic         t3_last,
  output logic [1:0]   t3_index,
  output logic [63:0]  crc_value
);

  localparam int SKEW_BITS = 8 * CRC_SKEW_BYTES;
  localparam int HEAD_BITS = BEAT_BITS - SKEW_BITS;
  localparam logic [63:0] FIRST_TERM = crc64_beat(CRC_INIT, 512'd0);

  // Collect the inputs of one output bit, the state acting as the first 64 data bits
  function automatic logic [575:0] crc_mask(input logic [5:0] output_bit);
    logic [63:0]  column;
    logic [575:0] mask;
    column = CRC_POLY;
    mask = '0;
    for (int i = BEAT_BITS - 1; i >= 0; i--) begin
      mask[i] = column[output_bit];
      if (i < 64) begin
        mask[BEAT_BITS + 63 - i] = column[output_bit];
      end
      column = {column[62:0], 1'b0} ^ (column[63] ? CRC_POLY : 64'd0);
    end
    return mask;
  endfunction

  logic [63:0]          state;
  logic [SKEW_BITS-1:0] tail;
  logic [575:0]         crc_inputs;
  logic [63:0]          crc_next;
  logic                 carry;

  // Update the CRC over the skewed beat
  assign crc_inputs = {state, t2_beat[HEAD_BITS-1:0], tail};

  for (genvar j = 0; j < 64; j++) begin : g_crc
    localparam logic [575:0] MASK = crc_mask(6'(j));
    assign crc_next[j] = (^(crc_inputs & MASK)) ^ (t2_first & FIRST_TERM[j]);
  end

  // Clear the state and the tail behind the XOR network when a flit ends, so that nothing
  // sits in front of it. The first beat adds the all-ones start value as a constant term.
  assign carry = t2_valid & ~t2_last;

  always_ff @(posedge clk) begin
    state <= {64{carry}} & crc_next;
    tail <= {SKEW_BITS{carry}} & t2_beat[BEAT_BITS-1:HEAD_BITS];
    crc_value <= {64{t2_valid & t2_last}} & crc_next;
    t3_beat <= t2_beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      t3_valid <= 1'b0;
      t3_first <= 1'b0;
      t3_last <= 1'b0;
      t3_index <= 2'd0;
    end else begin
      t3_valid <= t2_valid;
      t3_first <= t2_first;
      t3_last <= t2_last;
      t3_index <= t2_index;
    end
  end

endmodule
