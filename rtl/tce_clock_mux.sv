module tce_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // the kit has no multiplexer cell, so the select is built from an inverter and an AO22
  INVx2_ASAP7_75t_L u_select_inv (
    .A  (test_mode),
    .Y  (test_mode_n)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1 (clk_test),
    .A2 (test_mode),
    .B1 (clk_func),
    .B2 (test_mode_n),
    .Y  (clk_out)
  );

endmodule
