module tce_sram_256x64 (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // the layout puts the clock pin's own buffer below this gate
  logic macro_clk;

  tce_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

`ifndef SYNTHESIS
  // high in the cycle after a read, the only one in which rdata is defined; with the gate closed
  // the macro holds its last data rather than going to x, so users of rdata check this flag
  logic read_valid;

  always_ff @(posedge clk) begin
    read_valid <= ce & ~we;
  end

  // the parent keeps clock_enable high in every cycle with an access
  gate_open_at_access: assert property (@(posedge clk) ce |-> clock_enable)
    else $error("%m accessed with its clock gate closed");
`endif

endmodule
