// Palitana-LL shared definitions
package cxl_ll_pkg;

  localparam int REPLAY_FLITS = 128;
  localparam int SEQ_BITS = 10;
  localparam int QUEUE_DEPTH = 128;
  localparam int BEAT_BITS = 512;

  // flit types
  localparam logic [1:0] FLIT_IDLE = 2'd0;
  localparam logic [1:0] FLIT_IO = 2'd1;
  localparam logic [1:0] FLIT_CACHEMEM = 2'd2;
  localparam logic [1:0] FLIT_INIT = 2'd3;

  // ack commands
  localparam logic [1:0] ACK_NONE = 2'd0;
  localparam logic [1:0] ACK_ACK = 2'd1;
  localparam logic [1:0] ACK_NAK = 2'd2;

  // slot codes
  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_IO = 2'd1;
  localparam logic [1:0] SLOT_CACHE = 2'd2;
  localparam logic [1:0] SLOT_MEM = 2'd3;

  // byte offsets
  localparam int CONTROL_BYTE = 226;
  localparam int CRC_BYTE = 242;
  localparam int FEC_BYTE = 250;
  localparam int CRC_SKEW_BYTES = 14;

  localparam logic [63:0] CRC_POLY = 64'h000000000000001B;
  localparam logic [63:0] CRC_INIT = {64{1'b1}};
  localparam logic [8:0] GF_POLY = 9'h11D;

  // CRC register after one 512-bit CRC input beat, bit 0 of byte 0 first
  function automatic logic [63:0] crc64_beat(input logic [63:0] state, input logic [511:0] data);
    logic [63:0] s;
    logic feedback;
    s = state;
    for (int i = 0; i < 512; i++) begin
      feedback = s[63] ^ data[i];
      s = {s[62:0], 1'b0} ^ (feedback ? CRC_POLY : 64'd0);
    end
    return s;
  endfunction

  // GF(2^8) product
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] p;
    logic [7:0] x;
    p = 8'd0;
    x = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) p = p ^ x;
      x = x[7] ? ({x[6:0], 1'b0} ^ GF_POLY[7:0]) : {x[6:0], 1'b0};
    end
    return p;
  endfunction

  // alpha to the power e
  function automatic logic [7:0] gf_alpha_pow(input int e);
    logic [7:0] v;
    v = 8'd1;
    for (int i = 0; i < (e % 255); i++) v = gf_mul(v, 8'd2);
    return v;
  endfunction

  // codeword of byte i, its length and the power of x that the byte carries
  function automatic int fec_codeword(input int byte_index);
    return byte_index % 3;
  endfunction

  function automatic int fec_length(input int codeword);
    return (codeword == 0) ? 86 : 85;
  endfunction

  function automatic int fec_power(input int byte_index);
    return fec_length(byte_index % 3) - 1 - byte_index / 3;
  endfunction

endpackage
