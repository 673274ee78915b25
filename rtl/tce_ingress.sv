module tce_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        n_req_valid,
  output logic        n_req_ready,
  input  logic [63:0] n_req_data,

  input  logic        drain_req,
  input  logic        hold_ready,
  input  logic [63:0] realm_enable,

  input  logic [63:0] pending,
  input  logic        pt_rd_req,
  input  logic [63:0] pt_rd_data,

  input  logic        s1_miss,
  input  logic        s1_write,
  input  logic        wq_pop,
  input  logic        drq_pop,

  input  logic        fill_want,
  input  logic [1:0]  fill_slot,
  input  logic [5:0]  fill_set,
  input  logic [1:0]  fill_way,
  input  logic [1:0]  fill_word,
  output logic        fill_grant,

  input  logic        readout_want,
  input  logic [5:0]  readout_set,
  input  logic [1:0]  readout_way,
  input  logic [1:0]  readout_word,
  output logic        readout_grant,

  input  logic        replay_want,
  input  logic        replay_write,
  output logic        replay_grant,
  output logic        plan_replay,

  output logic        s0_lookup,
  output logic        s0_fill,
  output logic        s0_readout,
  output logic [1:0]  s0_way,
  output logic [1:0]  s0_slot,
  output logic [39:6] s0_addr,
  output logic [5:0]  s0_id,
  output logic [3:0]  s0_color,
  output logic [5:0]  s0_realm,
  output logic [1:0]  s0_type,
  output logic        s0_disabled,
  output logic [7:0]  s0_data_ce,
  output logic [7:0]  s0_data_we,
  output logic [3:0]  s0_tag_ce,
  output logic [3:0]  s0_tag_we,
  output logic        s0_drop,
  output logic        s0_accept,

  output logic        err_id_reuse,
  output logic        err_bad_type
);

  localparam logic [1:0] TYPE_READ     = 2'd0;
  localparam logic [1:0] TYPE_WRITE    = 2'd1;
  localparam logic [1:0] TYPE_STORE    = 2'd2;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  localparam int QUEUE_DEPTH = 8;

  // reset release
  logic [1:0] warm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warm <= 2'b00;
    end else begin
      warm <= {warm[0], 1'b1};
    end
  end

  // new requests
  logic       take_new;
  logic [1:0] new_type;

  assign take_new = n_req_ready & n_req_valid;
  assign new_type = n_req_data[57:56];

  // cycle plan, two edges ahead of the ingress register
  logic plan_store;
  logic replay_fits;
  logic plan_any;
  logic ready_next;

  logic [3:0] wq_free;
  logic [3:0] drq_free;

  assign plan_store = s0_lookup & (s0_type == TYPE_STORE);

  // a request captured at the next edge can still take an entry
  assign replay_fits = ~replay_write | (wq_free > {3'b000, n_req_ready});

  assign fill_grant    = ~plan_store & fill_want;
  assign readout_grant = ~plan_store & ~fill_want & readout_want;
  assign replay_grant  = ~plan_store & ~fill_want & ~readout_want & replay_want
                         & ~pt_rd_req & replay_fits;
  assign plan_any      = plan_store | fill_want | readout_want | replay_grant;

  assign ready_next = warm[1] & ~drain_req & ~hold_ready & ~plan_any
                      & (wq_free > {3'b000, n_req_ready})
                      & (drq_free > {3'b000, n_req_ready});

  logic       plan_fill;
  logic       plan_readout;
  logic [5:0] plan_set;
  logic [1:0] plan_word;
  logic [1:0] plan_way;
  logic [1:0] plan_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n_req_ready  <= 1'b0;
      plan_fill    <= 1'b0;
      plan_readout <= 1'b0;
      plan_replay  <= 1'b0;
    end else begin
      n_req_ready  <= ready_next;
      plan_fill    <= fill_grant;
      plan_readout <= readout_grant;
      plan_replay  <= replay_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_store) begin
      plan_set  <= s0_addr[16:11];
      plan_word <= s0_addr[10:9];
    end else if (fill_want) begin
      plan_set  <= fill_set;
      plan_word <= fill_word;
    end else begin
      plan_set  <= readout_set;
      plan_word <= readout_word;
    end
    plan_way  <= fill_want ? fill_way : readout_way;
    plan_slot <= fill_slot;
  end

  // queue credits
  logic [1:0] wq_taken;
  logic [1:0] wq_returned;
  logic       drq_taken;
  logic [1:0] drq_returned;

  assign wq_taken     = 2'(take_new & (new_type == TYPE_WRITE)) + 2'(replay_grant & replay_write);
  assign wq_returned  = 2'(s0_drop & (s0_type == TYPE_WRITE)) + 2'(s1_miss & s1_write) + 2'(wq_pop);
  assign drq_taken    = take_new & (new_type == TYPE_READ);
  assign drq_returned = 2'(s0_drop & (s0_type == TYPE_READ)) + 2'(drq_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_free  <= 4'(QUEUE_DEPTH);
      drq_free <= 4'(QUEUE_DEPTH);
    end else begin
      wq_free  <= wq_free + 4'(wq_returned) - 4'(wq_taken);
      drq_free <= drq_free + 4'(drq_returned) - 4'(drq_taken);
    end
  end

  // ingress register
  logic        s0_new;
  logic        s0_kept;
  logic        lookup_next;
  logic [58:6] word_next;
  logic [7:0]  pair_mask;
  logic [3:0]  way_mask;

  assign lookup_next = take_new | plan_replay;
  assign word_next   = take_new ? {1'b0, n_req_data[57:6]} : pt_rd_data[58:6];
  assign pair_mask   = 8'b0000_0011 << {plan_way, 1'b0};
  assign way_mask    = 4'b0001 << plan_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_lookup  <= 1'b0;
      s0_new     <= 1'b0;
      s0_fill    <= 1'b0;
      s0_readout <= 1'b0;
    end else begin
      s0_lookup  <= lookup_next;
      s0_new     <= take_new;
      s0_fill    <= plan_fill;
      s0_readout <= plan_readout;
    end
  end

  // the enables clear in the cycle after an operation, so the gate stays open while one is set
  logic mask_clk;

  tce_clock_gate #(.DRIVE(5)) u_mask_gate (
    .clk         (clk),
    .enable      (lookup_next | plan_fill | plan_readout
                  | (|{s0_data_ce, s0_data_we, s0_tag_ce, s0_tag_we}) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n) begin
      s0_data_ce <= 8'h00;
      s0_data_we <= 8'h00;
      s0_tag_ce  <= 4'h0;
      s0_tag_we  <= 4'h0;
    end else begin
      if (lookup_next) begin
        s0_data_ce <= word_next[8] ? 8'b1010_1010 : 8'b0101_0101;
        s0_data_we <= 8'h00;
        s0_tag_ce  <= 4'hf;
        s0_tag_we  <= 4'h0;
      end else if (plan_fill) begin
        s0_data_ce <= pair_mask;
        s0_data_we <= pair_mask;
        s0_tag_ce  <= (plan_word == 2'd3) ? way_mask : 4'h0;
        s0_tag_we  <= (plan_word == 2'd3) ? way_mask : 4'h0;
      end else if (plan_readout) begin
        s0_data_ce <= pair_mask;
        s0_data_we <= 8'h00;
        s0_tag_ce  <= (plan_word == 2'd0) ? way_mask : 4'h0;
        s0_tag_we  <= 4'h0;
      end else begin
        // idle cycle or a tag-store write, whose enables come from the hit stage
        s0_data_ce <= 8'h00;
        s0_data_we <= 8'h00;
        s0_tag_ce  <= 4'h0;
        s0_tag_we  <= 4'h0;
      end
    end
  end

  // the macro address is always s0_addr[16:9], also for maintenance cycles
  always_ff @(posedge clk) begin
    s0_addr[39:17] <= word_next[39:17];
    s0_addr[16:9]  <= lookup_next ? word_next[16:9] : {plan_set, plan_word};
    s0_addr[8:6]   <= word_next[8:6];
    s0_id          <= word_next[45:40];
    s0_color       <= word_next[49:46];
    s0_realm       <= word_next[55:50];
    s0_type        <= word_next[57:56];
    s0_kept        <= word_next[58];
    s0_way         <= plan_way;
    s0_slot        <= plan_slot;
  end

  // a realm is judged once, at acceptance, and a replay keeps that judgement from the pending table
  assign s0_disabled = s0_new ? ~realm_enable[s0_realm] : s0_kept;

  // id check
  logic id_busy;

  assign id_busy   = pending[s0_id];
  assign s0_drop   = s0_new & ((s0_type == TYPE_RESERVED) | id_busy);
  assign s0_accept = s0_new & ~s0_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_id_reuse <= 1'b0;
      err_bad_type <= 1'b0;
    end else begin
      err_id_reuse <= s0_new & id_busy;
      err_bad_type <= s0_new & (s0_type == TYPE_RESERVED);
    end
  end

  // assertions
  property plan_excludes_new;
    @(posedge clk) disable iff (!rst_n)
      (plan_fill | plan_readout | plan_replay) |-> !n_req_ready;
  endproperty
  assert property (plan_excludes_new);

  property write_credit_bounded;
    @(posedge clk) disable iff (!rst_n)
      wq_free <= 4'(QUEUE_DEPTH);
  endproperty
  assert property (write_credit_bounded);

  property read_credit_bounded;
    @(posedge clk) disable iff (!rst_n)
      drq_free <= 4'(QUEUE_DEPTH);
  endproperty
  assert property (read_credit_bounded);

  property new_write_has_credit;
    @(posedge clk) disable iff (!rst_n)
      (take_new & (new_type == TYPE_WRITE)) |-> (wq_free != 4'd0);
  endproperty
  assert property (new_write_has_credit);

  property new_read_has_credit;
    @(posedge clk) disable iff (!rst_n)
      (take_new & (new_type == TYPE_READ)) |-> (drq_free != 4'd0);
  endproperty
  assert property (new_read_has_credit);

`ifndef SYNTHESIS
  property macro_enables_cleared_in_reset;
    @(posedge clk) !rst_n |=> ({s0_data_ce, s0_data_we, s0_tag_ce, s0_tag_we} == 24'd0);
  endproperty
  assert property (macro_enables_cleared_in_reset);
`endif

endmodule
