// the gated wrapper against the frozen one, both around the proof model of the macro
module sram_miter (
  input  logic                  clk,
  input  logic                  clock_enable,
  input  logic                  test_enable,
  input  logic                  ce,
  input  logic                  we,
  input  logic [`ADDR_BITS-1:0] addr,
  input  logic [`DATA_BITS-1:0] wdata
);

  logic [`DATA_BITS-1:0] gated_rdata;
  logic [`DATA_BITS-1:0] frozen_rdata;

  `GATED u_gated (
    .clk          (clk),
    .clock_enable (clock_enable),
    .test_enable  (test_enable),
    .ce           (ce),
    .we           (we),
    .addr         (addr),
    .wdata        (wdata),
    .rdata        (gated_rdata)
  );

  `FROZEN u_frozen (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (frozen_rdata)
  );

  // solver steps, two to a clock cycle
  (* gclk *) logic step;
  logic first = 1'b1;
  logic clk_before;

  always_ff @(posedge step) begin
    first <= 1'b0;
    clk_before <= clk;
  end

  // the clock starts low and toggles at every step
  always_comb begin
    if (first) begin
      assume (!clk);
      assume (u_gated.u_macro.u_model.word0 == u_frozen.u_macro.u_model.word0);
      assume (u_gated.u_macro.u_model.word1 == u_frozen.u_macro.u_model.word1);
    end else begin
      assume (clk != clk_before);
    end
  end

  // the parent holds the gate open in every cycle with an access
  always_comb begin
    assume (!ce || clock_enable);
  end

  logic read_valid = 1'b0;

  always_ff @(posedge clk) begin
    read_valid <= ce & ~we;
  end

  always_comb begin
    assert (u_gated.u_macro.u_model.word0 == u_frozen.u_macro.u_model.word0);
    assert (u_gated.u_macro.u_model.word1 == u_frozen.u_macro.u_model.word1);
    if (read_valid) begin
      assert (gated_rdata == frozen_rdata);
    end
  end

endmodule
