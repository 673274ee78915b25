module fakeram7_64x28 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]  addr_in,
  input  wire [27:0] wd_in,
  output reg  [27:0] rd_out
);

  reg [27:0] mem [0:63];

  // a write overwrites the word; read data is valid only in the cycle after a read
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {28{1'bx}};
    end
  end

endmodule
