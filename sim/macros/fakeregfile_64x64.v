// enabled cycles of each port and edges of both clocks, summed over all instances of the shape,
// which the testbench bounds
package fakeregfile_64x64_use_pkg;
  longint unsigned read_enabled = 0;
  longint unsigned write_enabled = 0;
  longint unsigned write_clocks = 0;
  longint unsigned read_clocks = 0;
endpackage

module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // a read of the word being written in the same cycle is undefined
  always @(posedge rclk) begin
    if (ren_in && !(wen_in && waddr_in == raddr_in)) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      fakeregfile_64x64_use_pkg::write_enabled++;
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      fakeregfile_64x64_use_pkg::read_enabled++;
    end
  end

  always @(posedge wclk) begin
    fakeregfile_64x64_use_pkg::write_clocks++;
  end

  always @(posedge rclk) begin
    fakeregfile_64x64_use_pkg::read_clocks++;
  end

endmodule
