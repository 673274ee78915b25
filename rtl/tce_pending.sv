module tce_pending (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        accept,
  input  logic        accept_possible,
  input  logic [5:0]  accept_id,
  input  logic [63:0] accept_word,

  input  logic        rd_free,
  input  logic [5:0]  rd_free_id,
  input  logic        wt_free,
  input  logic [5:0]  wt_free_id,
  input  logic        ts_free,
  input  logic [5:0]  ts_free_id,

  output logic [63:0] pending,
  output logic        idle,
  output logic [6:0]  pending_count,

  input  logic        pt_rd_req,
  input  logic [5:0]  pt_rd_id,
  input  logic        replay_read,
  input  logic        replay_possible,
  input  logic [5:0]  replay_id,
  output logic [63:0] pt_rd_data
);

  // pending bits
  logic [63:0] set_mask;
  logic [63:0] free_mask;

  logic [6:0]  count_next;
  logic        any_change;

  assign set_mask  = {64{accept}} & (64'd1 << accept_id);
  assign free_mask = ({64{rd_free}} & (64'd1 << rd_free_id))
                   | ({64{wt_free}} & (64'd1 << wt_free_id))
                   | ({64{ts_free}} & (64'd1 << ts_free_id));

  assign count_next = pending_count + 7'(accept) - 7'(rd_free) - 7'(wt_free) - 7'(ts_free);
  assign any_change = accept | rd_free | wt_free | ts_free;

  // one gate for each quarter of the ids
  // the count changes with every set or free, so it shares the first quarter's gate, which then
  // opens for all of them
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    logic quarter_take;
    logic quarter_clk;

    if (quarter == 0) begin : g_count
      assign quarter_take = any_change;
    end else begin : g_ids
      assign quarter_take = (accept & (accept_id[5:4] == 2'(quarter)))
                          | (rd_free & (rd_free_id[5:4] == 2'(quarter)))
                          | (wt_free & (wt_free_id[5:4] == 2'(quarter)))
                          | (ts_free & (ts_free_id[5:4] == 2'(quarter)));
    end

    tce_clock_gate #(.DRIVE(quarter == 0 ? 5 : 4)) u_gate (
      .clk         (clk),
      .enable      (quarter_take | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      if (!rst_n) begin
        pending[16 * quarter +: 16] <= 16'd0;
      end else begin
        pending[16 * quarter +: 16] <= (pending[16 * quarter +: 16] & ~free_mask[16 * quarter +: 16])
                                       | set_mask[16 * quarter +: 16];
      end
    end

    if (quarter == 0) begin : g_count_bits
      always_ff @(posedge quarter_clk) begin
        if (!rst_n) begin
          pending_count <= 7'd0;
        end else begin
          pending_count <= count_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= (count_next == 7'd0);
    end
  end

  // pending table, the tweak side has the read port first
  // accept and replay_read come through the id check and the cycle plan, too deep for the gates,
  // so these open on the lookup and the replay request behind them
  tce_rf_64x64 u_table (
    .clk                (clk),
    .read_clock_enable  (pt_rd_req | replay_possible | ~rst_n),
    .write_clock_enable (accept_possible | ~rst_n),
    .test_enable        (scan_en),
    .re                 (pt_rd_req | replay_read),
    .raddr              (pt_rd_req ? pt_rd_id : replay_id),
    .rdata              (pt_rd_data),
    .we                 (accept),
    .waddr              (accept_id),
    .wdata              (accept_word)
  );

  // assertions
  property set_only_free_ids;
    @(posedge clk) disable iff (!rst_n)
      accept |-> !pending[accept_id];
  endproperty
  assert property (set_only_free_ids);

  property read_free_pending;
    @(posedge clk) disable iff (!rst_n)
      rd_free |-> pending[rd_free_id];
  endproperty
  assert property (read_free_pending);

  property write_free_pending;
    @(posedge clk) disable iff (!rst_n)
      wt_free |-> pending[wt_free_id];
  endproperty
  assert property (write_free_pending);

  property store_free_pending;
    @(posedge clk) disable iff (!rst_n)
      ts_free |-> pending[ts_free_id];
  endproperty
  assert property (store_free_pending);

  property replay_never_contends;
    @(posedge clk) disable iff (!rst_n)
      !(pt_rd_req & replay_read);
  endproperty
  assert property (replay_never_contends);

  property count_matches_bits;
    @(posedge clk) disable iff (!rst_n)
      pending_count == 7'($countones(pending));
  endproperty
  assert property (count_matches_bits);

`ifndef SYNTHESIS
  property reset_clears_pending;
    @(posedge clk) !rst_n |=> (pending == 64'd0) && (pending_count == 7'd0);
  endproperty
  assert property (reset_clears_pending);
`endif

endmodule
