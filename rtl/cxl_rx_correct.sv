// Receive beat correction

module cxl_rx_correct
  import cxl_ll_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic [2:0][7:0] error_value,
  input  logic [2:0][7:0] error_position,
  input  logic [2:0]      error_single,
  input  logic            eval_done,
  input  logic [511:0]    beat,
  input  logic [1:0]      beat_index,
  output logic [463:0]    corrected_beat,
  output logic [239:0]    corrected_tail
);

  logic [2:0][6:0] distance;
  logic [2:0][7:0] byte_index;
  logic [2:0]      entry_valid;
  logic [2:0][1:0] entry_beat;
  logic [2:0][5:0] entry_lane;
  logic [2:0][7:0] entry_value;
  logic [511:0]    corrected;

  // Turn each error position into a flit byte at R3
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      distance[c] = 7'(fec_length(c) - 1) - error_position[c][6:0];
      byte_index[c] = {distance[c], 1'b0} + {1'b0, distance[c]} + 8'(c);
    end
  end

  // Hold one entry per lane class
  // Lane k of beat b carries codeword (b + k) mod 3, so the entries are loaded
  // in codeword order at R3 and rotated by one class after every beat.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      if (eval_done) begin
        entry_beat[r] <= byte_index[r][7:6];
        entry_lane[r] <= byte_index[r][5:0];
        entry_value[r] <= error_value[r];
      end else begin
        entry_beat[r] <= entry_beat[(r + 1) % 3];
        entry_lane[r] <= entry_lane[(r + 1) % 3];
        entry_value[r] <= entry_value[(r + 1) % 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else if (eval_done) begin
      entry_valid <= error_single;
    end else begin
      entry_valid <= {entry_valid[0], entry_valid[2:1]};
    end
  end

  // Correct the beat leaving the delay line
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      if (entry_valid[k % 3] && entry_beat[k % 3] == beat_index && entry_lane[k % 3] == 6'(k)) begin
        corrected[8*k +: 8] = beat[8*k +: 8] ^ entry_value[k % 3];
      end else begin
        corrected[8*k +: 8] = beat[8*k +: 8];
      end
    end
  end

  // Keep bytes 34 to 63 of the previous corrected beat
  always_ff @(posedge clk) begin
    corrected_tail <= corrected[511:272];
  end

  assign corrected_beat = corrected[463:0];

endmodule
