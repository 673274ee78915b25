module tce_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        s2_done,
  input  logic [3:0]  s2_hit,
  input  logic [63:0] s2_slots,
  input  logic [39:6] s2_addr,
  input  logic [5:0]  s2_id,
  input  logic [3:0]  s2_color,
  input  logic [5:0]  s2_realm,
  input  logic [1:0]  s2_type,
  input  logic        s2_disabled,

  output logic        n_wv_valid,
  output logic [5:0]  n_wv_id,
  output logic [1:0]  n_wv_verdict,

  output logic        wq_push,
  output logic [5:0]  wq_id,
  output logic [33:0] wq_line_addr,
  output logic [15:0] wq_tags,
  output logic [5:0]  wq_realm,
  output logic [1:0]  wq_verdict,

  output logic [63:0] lookup_done,
  input  logic [5:0]  res_rd_id,
  output logic [15:0] res_rd_tags,
  output logic [1:0]  res_rd_verdict,
  input  logic        rd_admit,
  input  logic [5:0]  rd_admit_id,

  output logic        ts_free,
  output logic [5:0]  ts_free_id,

  output logic        disabled_seen,
  output logic [5:0]  disabled_realm
);

  localparam logic [1:0] TYPE_READ  = 2'd0;
  localparam logic [1:0] TYPE_WRITE = 2'd1;
  localparam logic [1:0] TYPE_STORE = 2'd2;

  localparam logic [1:0] VERDICT_PASS     = 2'd0;
  localparam logic [1:0] VERDICT_MISMATCH = 2'd1;
  localparam logic [1:0] VERDICT_DISABLED = 2'd2;
  localparam logic [1:0] VERDICT_STORED   = 2'd3;

  // way select
  logic [15:0] tags;

  always_comb begin
    tags = 16'h0000;
    for (int w = 0; w < 4; w++) begin
      tags = tags | ({16{s2_hit[w]}} & s2_slots[16 * w +: 16]);
    end
  end

  // check lanes
  logic [3:0] lane_pass;
  logic [1:0] verdict;

  for (genvar g = 0; g < 4; g++) begin : g_lane
    assign lane_pass[g] = (tags[4 * g +: 4] == s2_color);
  end

  always_comb begin
    if (s2_disabled) begin
      verdict = VERDICT_DISABLED;
    end else if (s2_type == TYPE_STORE) begin
      verdict = VERDICT_STORED;
    end else if (&lane_pass) begin
      verdict = VERDICT_PASS;
    end else begin
      verdict = VERDICT_MISMATCH;
    end
  end

  // verdict register
  logic       s3_valid;
  logic [1:0] s3_type;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_done & (s2_type != TYPE_READ);
    end
  end

  always_ff @(posedge clk) begin
    s3_type      <= s2_type;
    n_wv_id      <= s2_id;
    n_wv_verdict <= verdict;
    wq_line_addr <= s2_addr[39:6];
    wq_tags      <= tags;
    wq_realm     <= s2_realm;
  end

  // a lookup that ends with the disabled verdict, for the register map
  assign disabled_seen  = s2_done & s2_disabled;
  assign disabled_realm = s2_realm;

  assign n_wv_valid = s3_valid;
  assign wq_push    = s3_valid & (s3_type == TYPE_WRITE);
  assign wq_id      = n_wv_id;
  assign wq_verdict = n_wv_verdict;
  assign ts_free    = s3_valid & (s3_type == TYPE_STORE);
  assign ts_free_id = n_wv_id;

  // result array, one gate per entry
  logic        result_write;
  logic [15:0] result_tags [64];
  logic [1:0]  result_verdict [64];

  assign result_write = s2_done & (s2_type == TYPE_READ);

  for (genvar e = 0; e < 64; e++) begin : g_result
    logic entry_write;
    logic entry_clk;

    assign entry_write = result_write & (s2_id == 6'(e));

    tce_clock_gate #(.DRIVE(5)) u_gate (
      .clk         (clk),
      .enable      (entry_write | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // the gate also opens in reset, where the entry has no reset and must hold
    // the entry is written as one word, so that the arrays read as flops and not as a memory
    // with a write clock per entry
    always_ff @(posedge entry_clk) begin
      if (entry_write) begin
        {result_tags[e], result_verdict[e]} <= {tags, verdict};
      end
    end
  end

  // done flags, a gate for each 16
  logic [63:0] done_clear;
  logic [63:0] done_set;

  assign done_clear = {64{rd_admit}} & (64'd1 << rd_admit_id);
  assign done_set   = {64{result_write}} & (64'd1 << s2_id);

  for (genvar g = 0; g < 4; g++) begin : g_done
    logic group_clk;

    tce_clock_gate #(.DRIVE(4)) u_gate (
      .clk         (clk),
      .enable      ((|done_clear[16 * g +: 16]) | (|done_set[16 * g +: 16]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        lookup_done[16 * g +: 16] <= 16'd0;
      end else begin
        lookup_done[16 * g +: 16] <= (lookup_done[16 * g +: 16] & ~done_clear[16 * g +: 16])
                                   | done_set[16 * g +: 16];
      end
    end
  end

  assign res_rd_tags    = result_tags[res_rd_id];
  assign res_rd_verdict = result_verdict[res_rd_id];

  // assertions
  property admit_done_reads;
    @(posedge clk) disable iff (!rst_n)
      rd_admit |-> lookup_done[rd_admit_id];
  endproperty
  assert property (admit_done_reads);

  property one_result_per_read;
    @(posedge clk) disable iff (!rst_n)
      result_write |-> !lookup_done[s2_id];
  endproperty
  assert property (one_result_per_read);

`ifndef SYNTHESIS
  property done_cleared_in_reset;
    @(posedge clk) !rst_n |=> (lookup_done == 64'd0);
  endproperty
  assert property (done_cleared_in_reset);
`endif

endmodule
