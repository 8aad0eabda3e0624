// Reset pipeline
module cxl_reset_pipeline #(
  parameter int UNITS = 1
) (
  input  logic             clk,
  input  logic             rst_n_sync,
  output logic [UNITS-1:0] unit_rst
);

  // Register one reset copy per unit
  // The copies are kept apart so that each can be placed next to its unit.
  (* keep *) logic [UNITS-1:0] unit_rst_q;

  always_ff @(posedge clk) begin
    unit_rst_q <= {UNITS{~rst_n_sync}};
  end

  assign unit_rst = unit_rst_q;

endmodule
