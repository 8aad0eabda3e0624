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
  for (genvar r = 0; r < 3; r++) begin : g_entry
    localparam int NEXT_CLASS = (r + 1) % 3;
    assign next_valid[r] = eval_done ? error_single[r] : entry_valid[NEXT_CLASS];
    assign next_beat[r] = eval_done ? error_byte[r][7:6] : entry_beat[NEXT_CLASS];
    assign next_lane_high[r] = eval_done ? (8'd1 << error_byte[r][5:3]) : entry_lane_high[NEXT_CLASS];
    assign next_lane_low[r] = eval_done ? (8'd1 << error_byte[r][2:0]) : entry_lane_low[NEXT_CLASS];
    assign next_value[r] = eval_done ? error_value[r] : entry_value[NEXT_CLASS];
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
      entry_match[0] <= next_valid[0] & (next_beat[0] == beat_index_next);
      entry_match[1] <= next_valid[1] & (next_beat[1] == beat_index_next);
      entry_match[2] <= next_valid[2] & (next_beat[2] == beat_index_next);
    end
  end

  // Correct the beat leaving the delay line
  for (genvar k = 0; k < 64; k++) begin : g_lane
    logic hit;
    assign hit = entry_match[k % 3] & entry_lane_high[k % 3][k / 8] & entry_lane_low[k % 3][k % 8];
    assign corrected[8*k +: 8] = beat[8*k +: 8] ^ ({8{hit}} & entry_value[k % 3]);
  end

  assign corrected_beat = corrected[463:0];

  // Keep bytes 34 to 63 of the previous corrected beat
  always_ff @(posedge clk) begin
    corrected_tail <= corrected[511:272];
  end

endmodule
