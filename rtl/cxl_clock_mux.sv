// Clock mux wrapper
module cxl_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;

  // Select the functional clock outside test mode
  // The kit has no two-input mux, so the select is an inverter and an AND-OR
  // cell. test_mode is static in both modes, so the switch needs no glitch
  // protection.
  INVx2_ASAP7_75t_L u_select_inv (
    .A(test_mode),
    .Y(functional_select)
  );

  AO22x2_ASAP7_75t_L u_clock_ao (
    .A1(functional_clk),
    .A2(functional_select),
    .B1(test_clk),
    .B2(test_mode),
    .Y (clk_out)
  );

endmodule
