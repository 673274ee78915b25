module ICGx5_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  // written as always_latch because Verilator misses the clock's fall in a block with a listed
  // sensitivity whenever another delayed process wakes at that same time
  always_latch begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
