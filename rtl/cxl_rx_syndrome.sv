// Receive FEC syndromes

module cxl_rx_syndrome
  import cxl_ll_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic [511:0]   beat,
  input  logic           beat_valid,
  input  logic [1:0]     beat_index,
  input  logic           flit_done,
  input  logic           flit_cut,
  output logic [2:0][7:0] syndrome0,
  output logic [2:0][7:0] syndrome1,
  output logic           syndrome_valid,
  output logic           syndrome_cut
);

  // Byte lane k of beat b belongs to codeword (b + k) mod 3, so the lanes fall
  // into three classes whose codeword rotates from beat to beat. Each class is
  // summed with weights fixed within the beat, and S1 is carried across beats
  // by Horner's rule.

  // Lanes of class r in one beat
  function automatic int class_lanes(input int lane_class);
    return (lane_class == 0) ? 22 : 21;
  endfunction

  // Power of alpha that weights lane k within its class
  function automatic int lane_weight(input int lane);
    return class_lanes(lane % 3) - 1 - lane / 3;
  endfunction

  // Class that carries codeword c in beat b
  function automatic int lane_class(input int codeword, input int beat_number);
    return (codeword + 3 - beat_number % 3) % 3;
  endfunction

  localparam logic [7:0] ALPHA_21 = gf_alpha_pow(21);
  localparam logic [7:0] ALPHA_22 = gf_alpha_pow(22);

  logic [63:0][7:0] weighted;
  logic [2:0][7:0]  class_sum0;
  logic [2:0][7:0]  class_sum1;
  logic [2:0][7:0]  next_syndrome0;
  logic [2:0][7:0]  next_syndrome1;
  logic             syndrome_clk;

  // Weight each lane by a constant power of alpha
  for (genvar k = 0; k < 64; k++) begin : g_lane
    localparam logic [7:0] WEIGHT = gf_alpha_pow(lane_weight(k));
    assign weighted[k] = gf_mul(WEIGHT, beat[8*k +: 8]);
  end

  // Sum the lane classes
  always_comb begin
    class_sum0 = '0;
    class_sum1 = '0;
    for (int k = 0; k < 64; k++) begin
      class_sum0[k % 3] = class_sum0[k % 3] ^ beat[8*k +: 8];
      class_sum1[k % 3] = class_sum1[k % 3] ^ weighted[k];
    end
  end

  // Fold the classes into each codeword
  // A class of 22 lanes shifts the running S1 by alpha^22, one of 21 lanes
  // by alpha^21.
  always_comb begin
    next_syndrome0 = syndrome0;
    next_syndrome1 = syndrome1;
    for (int c = 0; c < 3; c++) begin
      for (int b = 0; b < 4; b++) begin
        if (beat_index == 2'(b)) begin
          if (b == 0) begin
            next_syndrome0[c] = class_sum0[c];
            next_syndrome1[c] = class_sum1[c];
          end else if (lane_class(c, b) == 0) begin
            next_syndrome0[c] = syndrome0[c] ^ class_sum0[0];
            next_syndrome1[c] = gf_mul(ALPHA_22, syndrome1[c]) ^ class_sum1[0];
          end else begin
            next_syndrome0[c] = syndrome0[c] ^ class_sum0[lane_class(c, b)];
            next_syndrome1[c] = gf_mul(ALPHA_21, syndrome1[c]) ^ class_sum1[lane_class(c, b)];
          end
        end
      end
    end
  end

  // Accumulate on valid beats
  cxl_clock_gate u_syndrome_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    syndrome0 <= next_syndrome0;
    syndrome1 <= next_syndrome1;
  end

  // Mark the syndromes complete at R2
  always_ff @(posedge clk) begin
    if (rst) begin
      syndrome_valid <= 1'b0;
      syndrome_cut <= 1'b0;
    end else begin
      syndrome_valid <= flit_done;
      syndrome_cut <= flit_cut;
    end
  end

endmodule
