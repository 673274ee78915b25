// enabled cycles summed over all instances of the shape, which the testbench bounds
package fakeram7_64x256_use_pkg;
  longint unsigned enabled = 0;
endpackage

module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]  addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] mem [0:63];

  // a write overwrites the word; read data is valid only in the cycle after a read
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      fakeram7_64x256_use_pkg::enabled++;
    end
  end

endmodule
