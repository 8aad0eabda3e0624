// Receive beat delay line

module cxl_rx_delay_line (
  input  logic         clk,
  input  logic         rst,
  input  logic [511:0] beat_in,
  input  logic [1:0]   beat_index_in,
  output logic [14:0]  header_bytes,
  output logic [61:0]  control_fields,
  output logic [511:0] beat_out,
  output logic [1:0]   beat_index_out,
  output logic [1:0]   beat_index_next
);

  // Beat b leaves at R4 + b, six cycles after the input register
  localparam int STAGES = 6;

  logic [511:0] stage_beat [STAGES];
  logic [1:0]   stage_index [STAGES];

  // Shift the beats
  always_ff @(posedge clk) begin
    stage_beat[0] <= beat_in;
    for (int k = 1; k < STAGES; k++) begin
      stage_beat[k] <= stage_beat[k-1];
    end
  end

  // Shift the beat positions
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < STAGES; k++) begin
        stage_index[k] <= 2'd0;
      end
    end else begin
      stage_index[0] <= beat_index_in;
      for (int k = 1; k < STAGES; k++) begin
        stage_index[k] <= stage_index[k-1];
      end
    end
  end

  // Tap the header and the control slot at R3
  // At R3 the first beat sits in the fifth stage and the last beat in the
  // second. The taps stop short of the reserved header bit and the reserved
  // control slot bits above bit 61.
  assign header_bytes = stage_beat[4][14:0];
  assign control_fields = stage_beat[1][333:272];

  assign beat_out = stage_beat[STAGES-1];
  assign beat_index_out = stage_index[STAGES-1];
  assign beat_index_next = stage_index[STAGES-2];

endmodule
