module tce_rf_64x64 (
  input  logic        clk,
  input  logic        read_clock_enable,
  input  logic        write_clock_enable,
  input  logic        test_enable,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  // one gate for each clock pin, because each pin draws its own energy at every edge and the
  // ports are seldom busy in the same cycle; the layout puts each pin's own buffer below its gate
  logic read_clk;
  logic write_clk;

  tce_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  tce_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // whole words only, so the bit mask stays open
  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

`ifndef SYNTHESIS
  // high in the cycle after a read, the only one in which rdata is defined; a read of the word
  // written in the same cycle is undefined too
  logic read_valid;

  always_ff @(posedge clk) begin
    read_valid <= re & ~(we & (waddr == raddr));
  end

  // the parent keeps each clock enable high in every cycle with an access on its port
  read_gate_open_at_access: assert property (@(posedge clk) re |-> read_clock_enable)
    else $error("%m read with its read clock gate closed");

  write_gate_open_at_access: assert property (@(posedge clk) we |-> write_clock_enable)
    else $error("%m written with its write clock gate closed");
`endif

endmodule
