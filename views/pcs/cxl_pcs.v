// PCS hard macro
(* blackbox *)
module cxl_pcs (
  output wire         link_clk,
  input  wire         rst_n,
  output wire         link_up,
  output wire [511:0] rx_beat,
  output wire         rx_valid,
  output wire         rx_first,
  input  wire [511:0] tx_beat,
  input  wire         tx_valid,
  input  wire         tx_first
);
endmodule
