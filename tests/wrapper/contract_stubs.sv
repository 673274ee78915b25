// the wrappers as seen by the parents' gate enables: a fault wire each, with read data left free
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

  (* keep *) logic contract_fault;

  assign contract_fault = ce & ~clock_enable;

endmodule

module tce_sram_64x256 (
  input  logic         clk,
  input  logic         clock_enable,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  (* keep *) logic contract_fault;

  assign contract_fault = ce & ~clock_enable;

endmodule

module tce_sram_64x28 (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  (* keep *) logic contract_fault;

  assign contract_fault = ce & ~clock_enable;

endmodule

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

  (* keep *) logic contract_fault;

  assign contract_fault = (re & ~read_clock_enable) | (we & ~write_clock_enable);

endmodule

// clocks play no part here, so the gates are left empty
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

module ICGx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

module ICGx5_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
