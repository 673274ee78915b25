module tce_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         n_req_valid,
  output logic         n_req_ready,
  input  logic [63:0]  n_req_data,

  output logic         n_wv_valid,
  output logic [5:0]   n_wv_id,
  output logic [1:0]   n_wv_verdict,

  output logic         s_mreq_valid,
  input  logic         s_mreq_ready,
  output logic         s_mreq_write,
  output logic [6:0]   s_mreq_id,
  output logic [33:0]  s_mreq_addr,

  output logic         s_mwd_valid,
  input  logic         s_mwd_ready,
  output logic [255:0] s_mwd_data,
  output logic         s_mwd_last,

  input  logic         s_mrd_valid,
  input  logic [6:0]   s_mrd_id,
  input  logic         s_mrd_beat,
  input  logic [255:0] s_mrd_data,

  output logic         wq_push,
  output logic [5:0]   wq_id,
  output logic [33:0]  wq_line_addr,
  output logic [15:0]  wq_tags,
  output logic [5:0]   wq_realm,
  output logic [1:0]   wq_verdict,
  output logic [63:0]  lookup_done,
  output logic [15:0]  res_rd_tags,
  output logic [1:0]   res_rd_verdict,
  output logic [63:0]  pt_rd_data,

  input  logic         wq_pop,
  input  logic [5:0]   res_rd_id,
  input  logic         pt_rd_req,
  input  logic [5:0]   pt_rd_id,
  input  logic         rd_admit,
  input  logic [5:0]   rd_admit_id,
  input  logic         wt_free,
  input  logic [5:0]   wt_free_id,

  input  logic         rd_free,
  input  logic [5:0]   rd_free_id,

  input  logic [63:0]  realm_enable,
  input  logic [33:0]  carve_base,
  input  logic         drain_req,
  output logic         idle,
  input  logic         flush_req,
  output logic         flush_done,
  output logic [6:0]   pending_count,
  output logic         err_id_reuse,
  output logic         err_bad_type,

  output logic         disabled_seen,
  output logic [5:0]   disabled_realm
);

  // ingress register
  logic        s0_lookup;
  logic        s0_fill;
  logic        s0_readout;
  logic [1:0]  s0_way;
  logic [1:0]  s0_slot;
  logic [39:6] s0_addr;
  logic [5:0]  s0_id;
  logic [3:0]  s0_color;
  logic [5:0]  s0_realm;
  logic [1:0]  s0_type;
  logic        s0_disabled;
  logic [7:0]  s0_data_ce;
  logic [7:0]  s0_data_we;
  logic [3:0]  s0_tag_ce;
  logic [3:0]  s0_tag_we;
  logic        s0_drop;
  logic        s0_accept;

  // tag stage
  logic         s1_lookup;
  logic         s1_readout;
  logic [39:6]  s1_addr;
  logic [5:0]   s1_id;
  logic [1:0]   s1_type;
  logic         s1_miss;
  logic [1:0]   victim_way;
  logic         victim_any;
  logic         victim_dirty;
  logic [127:0] readout_data;
  logic [22:0]  readout_tag;
  logic [3:0]   inflight;
  logic         alloc;

  // hit stage
  logic        s2_done;
  logic [3:0]  s2_hit;
  logic [63:0] s2_slots;
  logic [39:6] s2_addr;
  logic [5:0]  s2_id;
  logic [3:0]  s2_color;
  logic [5:0]  s2_realm;
  logic [1:0]  s2_type;
  logic        s2_disabled;

  // cycle plan
  logic         fill_want;
  logic [1:0]   fill_slot;
  logic [5:0]   fill_set;
  logic [1:0]   fill_way;
  logic [1:0]   fill_word;
  logic         fill_grant;
  logic [127:0] fill_data;
  logic [22:0]  fill_tag;
  logic         readout_want;
  logic [5:0]   readout_set;
  logic [1:0]   readout_way;
  logic [1:0]   readout_word;
  logic         readout_grant;
  logic         replay_want;
  logic [5:0]   replay_id;
  logic         replay_write;
  logic         replay_grant;
  logic         plan_replay;
  logic         hold_ready;
  logic         s1_defer;

  // pending bits
  logic [63:0] pending;
  logic        ts_free;
  logic [5:0]  ts_free_id;

  // memory port
  logic         drq_pop;
  logic         treq_push;
  logic         treq_wb;
  logic [1:0]   treq_slot;
  logic [115:0] slot_lines;
  logic [28:0]  wb_line;
  logic         wb_send;
  logic [255:0] wb_data;
  logic         wb_req_sent;
  logic         wb_data_sent;
  logic         wb_shift;

  // flush
  logic [255:0] line_valid;
  logic [255:0] line_dirty;
  logic         flush_invalidate;

  tce_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .n_req_valid   (n_req_valid),
    .n_req_ready   (n_req_ready),
    .n_req_data    (n_req_data),
    .drain_req     (drain_req),
    .hold_ready    (hold_ready),
    .realm_enable  (realm_enable),
    .pending       (pending),
    .pt_rd_req     (pt_rd_req),
    .pt_rd_data    (pt_rd_data),
    .s1_miss       (s1_miss),
    .s1_write      (s1_type == 2'd1),
    .wq_pop        (wq_pop),
    .drq_pop       (drq_pop),
    .fill_want     (fill_want),
    .fill_slot     (fill_slot),
    .fill_set      (fill_set),
    .fill_way      (fill_way),
    .fill_word     (fill_word),
    .fill_grant    (fill_grant),
    .readout_want  (readout_want),
    .readout_set   (readout_set),
    .readout_way   (readout_way),
    .readout_word  (readout_word),
    .readout_grant (readout_grant),
    .replay_want   (replay_want),
    .replay_write  (replay_write),
    .replay_grant  (replay_grant),
    .plan_replay   (plan_replay),
    .s0_lookup     (s0_lookup),
    .s0_fill       (s0_fill),
    .s0_readout    (s0_readout),
    .s0_way        (s0_way),
    .s0_slot       (s0_slot),
    .s0_addr       (s0_addr),
    .s0_id         (s0_id),
    .s0_color      (s0_color),
    .s0_realm      (s0_realm),
    .s0_type       (s0_type),
    .s0_disabled   (s0_disabled),
    .s0_data_ce    (s0_data_ce),
    .s0_data_we    (s0_data_we),
    .s0_tag_ce     (s0_tag_ce),
    .s0_tag_we     (s0_tag_we),
    .s0_drop       (s0_drop),
    .s0_accept     (s0_accept),
    .err_id_reuse  (err_id_reuse),
    .err_bad_type  (err_bad_type)
  );

  tce_pending u_pending (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .accept          (s0_accept),
    .accept_possible (s0_lookup),
    .accept_id       (s0_id),
    .accept_word     ({5'b00000, s0_disabled, s0_type, s0_realm, s0_color, s0_id, s0_addr, 6'b000000}),
    .rd_free         (rd_free),
    .rd_free_id      (rd_free_id),
    .wt_free         (wt_free),
    .wt_free_id      (wt_free_id),
    .ts_free         (ts_free),
    .ts_free_id      (ts_free_id),
    .pending         (pending),
    .idle            (idle),
    .pending_count   (pending_count),
    .pt_rd_req       (pt_rd_req),
    .pt_rd_id        (pt_rd_id),
    .replay_read     (replay_grant),
    .replay_possible (replay_want),
    .replay_id       (replay_id),
    .pt_rd_data      (pt_rd_data)
  );

  tce_tag_lookup u_lookup (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .s0_lookup        (s0_lookup),
    .s0_drop          (s0_drop),
    .s0_fill          (s0_fill),
    .s0_readout       (s0_readout),
    .s0_way           (s0_way),
    .s0_addr          (s0_addr),
    .s0_id            (s0_id),
    .s0_color         (s0_color),
    .s0_realm         (s0_realm),
    .s0_type          (s0_type),
    .s0_data_ce       (s0_data_ce),
    .s0_data_we       (s0_data_we),
    .s0_tag_ce        (s0_tag_ce),
    .s0_tag_we        (s0_tag_we),
    .s0_disabled      (s0_disabled),
    .fill_data        (fill_data),
    .fill_tag         (fill_tag),
    .inflight         (inflight),
    .alloc            (alloc),
    .flush_invalidate (flush_invalidate),
    .line_valid       (line_valid),
    .line_dirty       (line_dirty),
    .s1_lookup        (s1_lookup),
    .s1_readout       (s1_readout),
    .s1_addr          (s1_addr),
    .s1_id            (s1_id),
    .s1_type          (s1_type),
    .s1_miss          (s1_miss),
    .s1_defer         (s1_defer),
    .victim_way       (victim_way),
    .victim_any       (victim_any),
    .victim_dirty     (victim_dirty),
    .readout_data     (readout_data),
    .readout_tag      (readout_tag),
    .s2_done          (s2_done),
    .s2_hit           (s2_hit),
    .s2_slots         (s2_slots),
    .s2_addr          (s2_addr),
    .s2_id            (s2_id),
    .s2_color         (s2_color),
    .s2_realm         (s2_realm),
    .s2_type          (s2_type),
    .s2_disabled      (s2_disabled)
  );

  tce_tag_fill u_fill (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .s0_lookup        (s0_lookup),
    .s0_slot          (s0_slot),
    .s0_word          (s0_addr[10:9]),
    .plan_replay      (plan_replay),
    .s1_lookup        (s1_lookup),
    .s1_readout       (s1_readout),
    .s1_addr          (s1_addr[39:9]),
    .s1_id            (s1_id),
    .s1_type          (s1_type),
    .s1_miss          (s1_miss),
    .s1_defer         (s1_defer),
    .victim_way       (victim_way),
    .victim_any       (victim_any),
    .victim_dirty     (victim_dirty),
    .readout_data     (readout_data),
    .readout_tag      (readout_tag),
    .inflight         (inflight),
    .alloc            (alloc),
    .fill_want        (fill_want),
    .fill_slot        (fill_slot),
    .fill_set         (fill_set),
    .fill_way         (fill_way),
    .fill_word        (fill_word),
    .fill_grant       (fill_grant),
    .fill_data        (fill_data),
    .fill_tag         (fill_tag),
    .readout_want     (readout_want),
    .readout_set      (readout_set),
    .readout_way      (readout_way),
    .readout_word     (readout_word),
    .readout_grant    (readout_grant),
    .replay_want      (replay_want),
    .replay_id        (replay_id),
    .replay_write     (replay_write),
    .replay_grant     (replay_grant),
    .hold_ready       (hold_ready),
    .s_mrd_valid      (s_mrd_valid),
    .s_mrd_tag_line   (s_mrd_id[6]),
    .s_mrd_slot       (s_mrd_id[1:0]),
    .s_mrd_beat       (s_mrd_beat),
    .s_mrd_data       (s_mrd_data),
    .treq_push        (treq_push),
    .treq_wb          (treq_wb),
    .treq_slot        (treq_slot),
    .slot_lines       (slot_lines),
    .wb_line          (wb_line),
    .wb_send          (wb_send),
    .wb_data          (wb_data),
    .wb_shift         (wb_shift),
    .wb_req_sent      (wb_req_sent),
    .wb_data_sent     (wb_data_sent),
    .flush_req        (flush_req),
    .line_valid       (line_valid),
    .line_dirty       (line_dirty),
    .flush_invalidate (flush_invalidate),
    .flush_done       (flush_done)
  );

  tce_check u_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .s2_done        (s2_done),
    .s2_hit         (s2_hit),
    .s2_slots       (s2_slots),
    .s2_addr        (s2_addr),
    .s2_id          (s2_id),
    .s2_color       (s2_color),
    .s2_realm       (s2_realm),
    .s2_type        (s2_type),
    .s2_disabled    (s2_disabled),
    .n_wv_valid     (n_wv_valid),
    .n_wv_id        (n_wv_id),
    .n_wv_verdict   (n_wv_verdict),
    .wq_push        (wq_push),
    .wq_id          (wq_id),
    .wq_line_addr   (wq_line_addr),
    .wq_tags        (wq_tags),
    .wq_realm       (wq_realm),
    .wq_verdict     (wq_verdict),
    .lookup_done    (lookup_done),
    .res_rd_id      (res_rd_id),
    .res_rd_tags    (res_rd_tags),
    .res_rd_verdict (res_rd_verdict),
    .rd_admit       (rd_admit),
    .rd_admit_id    (rd_admit_id),
    .ts_free        (ts_free),
    .ts_free_id     (ts_free_id),
    .disabled_seen  (disabled_seen),
    .disabled_realm (disabled_realm)
  );

  tce_mem_port u_mem_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .drq_push     (s0_accept & (s0_type == 2'd0)),
    .drq_id       (s0_id),
    .drq_addr     (s0_addr),
    .drq_pop      (drq_pop),
    .treq_push    (treq_push),
    .treq_wb      (treq_wb),
    .treq_slot    (treq_slot),
    .slot_lines   (slot_lines),
    .wb_line      (wb_line),
    .carve_base   (carve_base),
    .wb_send      (wb_send),
    .wb_data      (wb_data),
    .wb_req_sent  (wb_req_sent),
    .wb_data_sent (wb_data_sent),
    .wb_shift     (wb_shift),
    .s_mreq_valid (s_mreq_valid),
    .s_mreq_ready (s_mreq_ready),
    .s_mreq_write (s_mreq_write),
    .s_mreq_id    (s_mreq_id),
    .s_mreq_addr  (s_mreq_addr),
    .s_mwd_valid  (s_mwd_valid),
    .s_mwd_ready  (s_mwd_ready),
    .s_mwd_data   (s_mwd_data),
    .s_mwd_last   (s_mwd_last)
  );

  // write queue occupancy, for the overflow check only
`ifndef SYNTHESIS
  logic [3:0] wq_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_level <= 4'd0;
    end else begin
      wq_level <= wq_level + 4'(wq_push) - 4'(wq_pop);
    end
  end

  property write_queue_never_overflows;
    @(posedge clk) disable iff (!rst_n)
      wq_push |-> (wq_level < 4'd8) || wq_pop;
  endproperty
  assert property (write_queue_never_overflows);

  // a replay takes its pending-table word only in the cycle after the read
  property replay_reads_fresh;
    @(posedge clk) disable iff (!rst_n)
      plan_replay |-> u_pending.u_table.read_valid;
  endproperty
  assert property (replay_reads_fresh) else $error("replay uses the pending-table word outside the cycle after its read");
`endif

endmodule
