// the gated register-file wrapper against the frozen one, both around the proof model
module rf_miter (
  input  logic        clk,
  input  logic        read_clock_enable,
  input  logic        write_clock_enable,
  input  logic        test_enable,
  input  logic        re,
  input  logic [5:0]  raddr,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  logic [63:0] gated_rdata;
  logic [63:0] frozen_rdata;

  `GATED u_gated (
    .clk                (clk),
    .read_clock_enable  (read_clock_enable),
    .write_clock_enable (write_clock_enable),
    .test_enable        (test_enable),
    .re                 (re),
    .raddr              (raddr),
    .rdata              (gated_rdata),
    .we                 (we),
    .waddr              (waddr),
    .wdata              (wdata)
  );

  `FROZEN u_frozen (
    .clk   (clk),
    .re    (re),
    .raddr (raddr),
    .rdata (frozen_rdata),
    .we    (we),
    .waddr (waddr),
    .wdata (wdata)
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
      assume (u_gated.u_macro.word0 == u_frozen.u_macro.word0);
      assume (u_gated.u_macro.word1 == u_frozen.u_macro.word1);
    end else begin
      assume (clk != clk_before);
    end
  end

  // the parent holds each gate open in every cycle with an access on its port
  always_comb begin
    assume (!re || read_clock_enable);
    assume (!we || write_clock_enable);
  end

  logic read_valid = 1'b0;

  always_ff @(posedge clk) begin
    read_valid <= re & ~(we & (waddr == raddr));
  end

  always_comb begin
    assert (u_gated.u_macro.word0 == u_frozen.u_macro.word0);
    assert (u_gated.u_macro.word1 == u_frozen.u_macro.word1);
    if (read_valid) begin
      assert (gated_rdata == frozen_rdata);
    end
  end

endmodule
