// Clock buffer wrapper
module cxl_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  BUFx4_ASAP7_75t_L u_clock_buf (
    .A(clk_in),
    .Y(clk_out)
  );

endmodule
