module tce_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // scan controls the reset straight from the pin
  assign rst_n = test_mode ? arst_n : stages[1];

endmodule
