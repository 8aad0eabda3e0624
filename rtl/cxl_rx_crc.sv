// Receive CRC check

module cxl_rx_crc
  import cxl_ll_pkg::*;
(
  input  logic         clk,
  input  logic [463:0] corrected_beat,
  input  logic [111:0] previous_bytes,
  input  logic [1:0]   beat_index,
  output logic         crc_good
);

  logic [63:0][511:0] data_mask;
  logic [63:0][63:0]  state_mask;
  logic [511:0]       crc_input;
  logic [63:0]        state_input;
  logic [63:0]        next_state;
  logic [63:0]        crc_state;

  // Build the update matrices from the shared CRC function
  for (genvar i = 0; i < 512; i++) begin : g_data_column
    localparam logic [63:0] COLUMN = crc64_beat(64'd0, 512'd1 << i);
    for (genvar j = 0; j < 64; j++) begin : g_row
      assign data_mask[j][i] = COLUMN[j];
    end
  end

  for (genvar m = 0; m < 64; m++) begin : g_state_column
    localparam logic [63:0] COLUMN = crc64_beat(64'd1 << m, 512'd0);
    for (genvar j = 0; j < 64; j++) begin : g_row
      assign state_mask[j][m] = COLUMN[j];
    end
  end

  // Form the CRC input beat 14 bytes behind the flit beat
  assign crc_input = {corrected_beat[399:0], (beat_index == 2'd0) ? 112'd0 : previous_bytes};
  assign state_input = (beat_index == 2'd0) ? CRC_INIT : crc_state;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      next_state[j] = ^(crc_input & data_mask[j]) ^ ^(state_input & state_mask[j]);
    end
  end

  // Update the CRC once a beat
  // The beats of a flit leave the delay line in consecutive cycles, so the
  // register loads every cycle. After the last beat it holds the difference
  // from the received CRC, which is compared with zero at R8.
  always_ff @(posedge clk) begin
    if (beat_index == 2'd3) begin
      crc_state <= next_state ^ corrected_beat[463:400];
    end else begin
      crc_state <= next_state;
    end
  end

  assign crc_good = crc_state == 64'd0;

endmodule
