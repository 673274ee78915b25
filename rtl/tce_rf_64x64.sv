module tce_rf_64x64 (
  input  logic        clk,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  // whole words only, so the bit mask stays open
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
