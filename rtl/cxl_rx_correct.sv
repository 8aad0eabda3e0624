// Receive beat correction

module cxl_rx_correct (
  input  logic            clk,
  input  logic            rst,
  input  logic [2:0][7:0] error_value,
  input  logic [2:0][7:0] error_byte,
  input  logic [2:0]      error_single,
  input  logic            eval_done,
  input  logic [511:0]    beat,
  input  logic [1:0]      beat_index_next,
  output logic [463:0]    corrected_beat,
  output logic [239:0]    corrected_tail
);

  logic [2:0]      entry_valid;
  logic [2:0][1:0] entry_beat;
  logic [2:0][7:0] entry_lane_high;
  logic [2:0][7:0] entry_lane_low;
  logic [2:0][7:0] entry_value;
  logic [2:0]      entry_match;
  logic [2:0]      next_valid;
  logic [2:0][1:0] next_beat;
  logic [2:0][7:0] next_lane_high;
  logic [2:0][7:0] next_lane_low;
  logic [2:0][7:0] next_value;
  logic [511:0]    corrected;

  // Hold one error entry per lane class
  // Lane k of beat b carries codeword (b + k) mod 3, so the entries are loaded
  // in codeword order at R3 and rotated by one class after every beat. The
  // lane is kept as two one-hot halves so that a lane decodes in one gate.
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      if (eval_done) begin
        next_valid[r] = error_single[r];
        next_beat[r] = error_byte[r][7:6];
        next_lane_high[r] = 8'd1 << error_byte[r][5:3];
        next_lane_low[r] = 8'd1 << error_byte[r][2:0];
        next_value[r] = error_value[r];
      end else begin
        next_valid[r] = entry_valid[(r + 1) % 3];
        next_beat[r] = entry_beat[(r + 1) % 3];
        next_lane_high[r] = entry_lane_high[(r + 1) % 3];
        next_lane_low[r] = entry_lane_low[(r + 1) % 3];
        next_value[r] = entry_value[(r + 1) % 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_beat <= next_beat;
    entry_lane_high <= next_lane_high;
    entry_lane_low <= next_lane_low;
    entry_value <= next_value;
  end

  // Match each entry against the beat that leaves next
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_match <= '0;
    end else begin
      entry_valid <= next_valid;
      for (int r = 0; r < 3; r++) begin
        entry_match[r] <= next_valid[r] & (next_beat[r] == beat_index_next);
      end
    end
  end

  // Correct the beat leaving the delay line
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      if (entry_match[k % 3] && entry_lane_high[k % 3][k / 8] && entry_lane_low[k % 3][k % 8]) begin
        corrected[8*k +: 8] = beat[8*k +: 8] ^ entry_value[k % 3];
      end else begin
        corrected[8*k +: 8] = beat[8*k +: 8];
      end
    end
  end

  assign corrected_beat = corrected[463:0];

  // Keep bytes 34 to 63 of the previous corrected beat
  always_ff @(posedge clk) begin
    corrected_tail <= corrected[511:272];
  end

endmodule
