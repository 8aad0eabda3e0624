// Reset pipeline
module cxl_reset_pipeline #(
  parameter int UNITS = 1
) (
  input  logic             clk,
  input  logic             rst_n_sync,
  output logic [UNITS-1:0] unit_rst
);

  // Register one reset copy per unit
  // The copies are kit flip-flops because synthesis merges identical inferred
  // registers, and each copy must stay separate to be placed next to its unit.
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    DFFHQNx1_ASAP7_75t_L u_copy (
      .CLK (clk),
      .D   (rst_n_sync),
      .QN  (unit_rst[u])
    );
  end

endmodule
