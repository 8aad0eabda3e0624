// Receive FEC syndromes

module cxl_rx_syndrome
  import cxl_ll_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic [511:0]    beat,
  input  logic            beat_valid,
  input  logic [1:0]      beat_index,
  input  logic [2:0][7:0] beat_parity,
  input  logic            flit_done,
  input  logic            flit_cut,
  output logic [2:0][7:0] syndrome0,
  output logic [2:0][7:0] syndrome1,
  output logic [2:0][7:0] syndrome0_final,
  output logic            syndrome_valid,
  output logic            syndrome_cut
);

  // Byte lane k of beat b belongs to codeword (b + k) mod 3, so the lanes fall
  // into three classes whose codeword rotates from beat to beat. Each class is
  // summed with weights fixed within the beat, and S1 is carried across beats
  // by Horner's rule.

  // Lanes of class r in one beat
  function automatic int class_lanes(input int lane_class);
    return (lane_class == 0) ? 22 : 21;
  endfunction

  // Class that carries codeword c in beat b
  function automatic int lane_class(input int codeword, input int beat_number);
    return (codeword + 3 - beat_number % 3) % 3;
  endfunction

  localparam logic [7:0] ALPHA_21 = gf_alpha_pow(21);
  localparam logic [7:0] ALPHA_22 = gf_alpha_pow(22);
  localparam logic [39:0] ALPHA_SQUARES = {gf_alpha_pow(16), gf_alpha_pow(8), gf_alpha_pow(4), gf_alpha_pow(2), gf_alpha_pow(1)};

  logic [2:0][31:0][7:0] class_lane;
  logic [2:0][7:0]       class_sum1;
  logic [2:0][7:0]       next_syndrome0;
  logic [2:0][7:0]       next_syndrome1;
  logic                  syndrome_clk;

  // Order each class by weight
  // The last lane of a class has weight alpha^0, and each lane before it one
  // power more.
  for (genvar r = 0; r < 3; r++) begin : g_class
    for (genvar w = 0; w < 32; w++) begin : g_weight
      if (w < class_lanes(r)) begin : g_lane
        assign class_lane[r][w] = beat[8 * (r + 3 * (class_lanes(r) - 1 - w)) +: 8];
      end else begin : g_pad
        assign class_lane[r][w] = 8'd0;
      end
    end
  end

  // Sum the lane classes for S1
  // S1 is summed as a binary tree whose level l scales the upper half by
  // alpha^(2^l), which costs far fewer XORs than one multiplier per lane.
  function automatic logic [7:0] weighted_sum(input logic [31:0][7:0] lanes);
    logic [31:0][7:0] node;
    node = lanes;
    for (int l = 0; l < 5; l++) begin
      for (int i = 0; i < (16 >> l); i++) begin
        node[i] = node[2*i] ^ gf_mul(ALPHA_SQUARES[8*l +: 8], node[2*i+1]);
      end
    end
    return node[0];
  endfunction

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      class_sum1[r] = weighted_sum(class_lane[r]);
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
            next_syndrome0[c] = beat_parity[c];
            next_syndrome1[c] = class_sum1[c];
          end else if (lane_class(c, b) == 0) begin
            next_syndrome0[c] = syndrome0[c] ^ beat_parity[0];
            next_syndrome1[c] = gf_mul(ALPHA_22, syndrome1[c]) ^ class_sum1[0];
          end else begin
            next_syndrome0[c] = syndrome0[c] ^ beat_parity[lane_class(c, b)];
            next_syndrome1[c] = gf_mul(ALPHA_21, syndrome1[c]) ^ class_sum1[lane_class(c, b)];
          end
        end
      end
    end
  end

  // Present the finished S0 in the last beat's cycle for its log lookup
  // In the last beat class c carries codeword c, so no beat select is needed.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      syndrome0_final[c] = syndrome0[c] ^ beat_parity[c];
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
