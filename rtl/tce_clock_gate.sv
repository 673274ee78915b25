module tce_clock_gate #(
  parameter int DRIVE = 2
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // drive strengths by load band
  if (DRIVE == 3) begin : g_x3
    ICGx3_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else begin : g_x2
    ICGx2_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end

endmodule
