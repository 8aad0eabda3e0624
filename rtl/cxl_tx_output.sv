// Transmit output register
module cxl_tx_output (
  input  logic         clk,
  input  logic         rst,
  input  logic [511:0] t4_beat,
  input  logic         t4_valid,
  input  logic         t4_first,
  output logic [511:0] tx_beat,
  output logic         tx_valid,
  output logic         tx_first
);

  always_ff @(posedge clk) begin
    tx_beat <= t4_beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
      tx_first <= 1'b0;
    end else begin
      tx_valid <= t4_valid;
      tx_first <= t4_first;
    end
  end

endmodule
