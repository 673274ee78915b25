module tce_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stages;
  logic       test_mode_n;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // scan controls the reset straight from the pin; the select is built from kit cells
  // so that synthesis cannot merge the bypass into the logic behind it
  INVx2_ASAP7_75t_L u_select_inv (
    .A  (test_mode),
    .Y  (test_mode_n)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1 (arst_n),
    .A2 (test_mode),
    .B1 (stages[1]),
    .B2 (test_mode_n),
    .Y  (rst_n)
  );

endmodule
