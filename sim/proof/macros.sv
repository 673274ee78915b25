// macros of the wrapper proof: two words, picked by the lowest address bit, at full width
// a run that disagrees at any word of the real macro disagrees at word 0 here once every other
// address is mapped to word 1, because the wrappers pass addresses and data through unchanged;
// read data after a cycle without a read is left free
module proof_sram #(
  parameter int ADDR_BITS = 6,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [DATA_BITS-1:0] wdata,
  output logic [DATA_BITS-1:0] rdata
);

  logic [DATA_BITS-1:0] word0;
  logic [DATA_BITS-1:0] word1;
  logic [DATA_BITS-1:0] free_data;

  always_ff @(posedge clk) begin
    if (ce && we && !addr[0]) begin
      word0 <= wdata;
    end
    if (ce && we && addr[0]) begin
      word1 <= wdata;
    end
    if (ce && !we) begin
      rdata <= addr[0] ? word1 : word0;
    end else begin
      rdata <= free_data;
    end
  end

endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  proof_sram #(.ADDR_BITS(8), .DATA_BITS(64)) u_model (
    .clk (clk), .ce (ce_in), .we (we_in), .addr (addr_in), .wdata (wd_in), .rdata (rd_out)
  );

endmodule

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  proof_sram #(.ADDR_BITS(6), .DATA_BITS(256)) u_model (
    .clk (clk), .ce (ce_in), .we (we_in), .addr (addr_in), .wdata (wd_in), .rdata (rd_out)
  );

endmodule

module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  proof_sram #(.ADDR_BITS(6), .DATA_BITS(28)) u_model (
    .clk (clk), .ce (ce_in), .we (we_in), .addr (addr_in), .wdata (wd_in), .rdata (rd_out)
  );

endmodule

// a read of the word written in the same cycle is free, as in the macro's own model
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] word0;
  logic [63:0] word1;
  logic [63:0] free_data;

  always_ff @(posedge wclk) begin
    if (wen_in && !waddr_in[0]) begin
      word0 <= (wdata_in & wmask_in) | (word0 & ~wmask_in);
    end
    if (wen_in && waddr_in[0]) begin
      word1 <= (wdata_in & wmask_in) | (word1 & ~wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in && !(wen_in && waddr_in == raddr_in)) begin
      rdata_out <= raddr_in[0] ? word1 : word0;
    end else begin
      rdata_out <= free_data;
    end
  end

endmodule
