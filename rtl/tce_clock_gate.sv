module tce_clock_gate #(
  parameter int DRIVE = 2
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // drive strengths by load band
  // a gate that drives a subtree or one macro clock buffer takes x2, a gate that drives
  // 8 to 16 flops x4 and one that drives 17 to 32 flops x5
  if (DRIVE == 5) begin : g_x5
    ICGx5_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else if (DRIVE == 4) begin : g_x4
    ICGx4_ASAP7_75t_L u_icg (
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
