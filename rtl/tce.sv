module tce #(
  parameter int ROUND_UNITS = 5,
  parameter bit HALF_ROUND = 1'b1,
  parameter int RELEASE_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         n_req_valid,
  output logic         n_req_ready,
  input  logic [63:0]  n_req_data,

  output logic         n_rd_valid,
  input  logic         n_rd_ready,
  output logic [5:0]   n_rd_id,
  output logic         n_rd_beat,
  output logic [255:0] n_rd_data,
  output logic [127:0] n_rd_tweak,
  output logic [1:0]   n_rd_verdict,

  output logic         n_wv_valid,
  output logic [5:0]   n_wv_id,
  output logic [1:0]   n_wv_verdict,

  output logic         n_wt_valid,
  output logic [5:0]   n_wt_id,
  output logic [127:0] n_wt_tweak,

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

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic reg_clock;
  logic core_rst_n;
  logic port_rst_n;

  tce_clock_mux u_reg_clock_mux (
    .clk_func  (reg_clk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (reg_clock)
  );

  tce_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  tce_reset_sync u_port_reset (
    .clk       (reg_clock),
    .arst_n    (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (port_rst_n)
  );

  // lookup side to tweak
  logic         wq_push;
  logic [5:0]   wq_id;
  logic [33:0]  wq_line_addr;
  logic [15:0]  wq_tags;
  logic [5:0]   wq_realm;
  logic [1:0]   wq_verdict;
  logic [63:0]  lookup_done;
  logic [15:0]  res_rd_tags;
  logic [1:0]   res_rd_verdict;
  logic [63:0]  pt_rd_data;

  // tweak to lookup side
  logic         wq_pop;
  logic [5:0]   res_rd_id;
  logic         pt_rd_req;
  logic [5:0]   pt_rd_id;
  logic         rd_admit;
  logic [5:0]   rd_admit_id;
  logic         wt_free;
  logic [5:0]   wt_free_id;

  // tweak and return path
  logic [63:0]  beats_in;
  logic         rel_push;
  logic [5:0]   rel_id;
  logic [127:0] rel_tweak;
  logic [1:0]   rel_verdict;
  logic         rel_credit;
  logic         rd_free;
  logic [5:0]   rd_free_id;

  // configuration
  logic [63:0]  realm_enable;
  logic [33:0]  carve_base;
  logic         drain_req;
  logic         idle;
  logic         flush_req;
  logic         flush_done;
  logic [6:0]   pending_count;
  logic         err_id_reuse;
  logic         err_bad_type;
  logic         disabled_seen;
  logic [5:0]   disabled_realm;
  logic         key_we;
  logic [5:0]   key_wr_realm;
  logic [127:0] key_wr_data;

  tce_cache u_cache (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .n_req_valid    (n_req_valid),
    .n_req_ready    (n_req_ready),
    .n_req_data     (n_req_data),
    .n_wv_valid     (n_wv_valid),
    .n_wv_id        (n_wv_id),
    .n_wv_verdict   (n_wv_verdict),
    .s_mreq_valid   (s_mreq_valid),
    .s_mreq_ready   (s_mreq_ready),
    .s_mreq_write   (s_mreq_write),
    .s_mreq_id      (s_mreq_id),
    .s_mreq_addr    (s_mreq_addr),
    .s_mwd_valid    (s_mwd_valid),
    .s_mwd_ready    (s_mwd_ready),
    .s_mwd_data     (s_mwd_data),
    .s_mwd_last     (s_mwd_last),
    .s_mrd_valid    (s_mrd_valid),
    .s_mrd_id       (s_mrd_id),
    .s_mrd_beat     (s_mrd_beat),
    .s_mrd_data     (s_mrd_data),
    .wq_push        (wq_push),
    .wq_id          (wq_id),
    .wq_line_addr   (wq_line_addr),
    .wq_tags        (wq_tags),
    .wq_realm       (wq_realm),
    .wq_verdict     (wq_verdict),
    .lookup_done    (lookup_done),
    .res_rd_tags    (res_rd_tags),
    .res_rd_verdict (res_rd_verdict),
    .pt_rd_data     (pt_rd_data),
    .wq_pop         (wq_pop),
    .res_rd_id      (res_rd_id),
    .pt_rd_req      (pt_rd_req),
    .pt_rd_id       (pt_rd_id),
    .rd_admit       (rd_admit),
    .rd_admit_id    (rd_admit_id),
    .wt_free        (wt_free),
    .wt_free_id     (wt_free_id),
    .rd_free        (rd_free),
    .rd_free_id     (rd_free_id),
    .realm_enable   (realm_enable),
    .carve_base     (carve_base),
    .drain_req      (drain_req),
    .idle           (idle),
    .flush_req      (flush_req),
    .flush_done     (flush_done),
    .pending_count  (pending_count),
    .err_id_reuse   (err_id_reuse),
    .err_bad_type   (err_bad_type),
    .disabled_seen  (disabled_seen),
    .disabled_realm (disabled_realm)
  );

  tce_tweak #(
    .ROUND_UNITS   (ROUND_UNITS),
    .HALF_ROUND    (HALF_ROUND),
    .RELEASE_DEPTH (RELEASE_DEPTH)
  ) u_tweak (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .wq_push        (wq_push),
    .wq_id          (wq_id),
    .wq_line_addr   (wq_line_addr),
    .wq_tags        (wq_tags),
    .wq_realm       (wq_realm),
    .wq_verdict     (wq_verdict),
    .lookup_done    (lookup_done),
    .res_rd_tags    (res_rd_tags),
    .res_rd_verdict (res_rd_verdict),
    .pt_rd_data     (pt_rd_data),
    .wq_pop         (wq_pop),
    .res_rd_id      (res_rd_id),
    .pt_rd_req      (pt_rd_req),
    .pt_rd_id       (pt_rd_id),
    .rd_admit       (rd_admit),
    .rd_admit_id    (rd_admit_id),
    .wt_free        (wt_free),
    .wt_free_id     (wt_free_id),
    .beats_in       (beats_in),
    .rel_push       (rel_push),
    .rel_id         (rel_id),
    .rel_tweak      (rel_tweak),
    .rel_verdict    (rel_verdict),
    .rel_credit     (rel_credit),
    .key_we         (key_we),
    .key_wr_realm   (key_wr_realm),
    .key_wr_data    (key_wr_data),
    .n_wt_valid     (n_wt_valid),
    .n_wt_id        (n_wt_id),
    .n_wt_tweak     (n_wt_tweak)
  );

  tce_return #(
    .RELEASE_DEPTH (RELEASE_DEPTH)
  ) u_return (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .s_mrd_valid    (s_mrd_valid),
    .s_mrd_id       (s_mrd_id),
    .s_mrd_beat     (s_mrd_beat),
    .s_mrd_data     (s_mrd_data),
    .n_rd_valid     (n_rd_valid),
    .n_rd_ready     (n_rd_ready),
    .n_rd_id        (n_rd_id),
    .n_rd_beat      (n_rd_beat),
    .n_rd_data      (n_rd_data),
    .n_rd_tweak     (n_rd_tweak),
    .n_rd_verdict   (n_rd_verdict),
    .beats_in       (beats_in),
    .rel_push       (rel_push),
    .rel_id         (rel_id),
    .rel_tweak      (rel_tweak),
    .rel_verdict    (rel_verdict),
    .rel_credit     (rel_credit),
    .rd_free        (rd_free),
    .rd_free_id     (rd_free_id)
  );

  tce_regs u_regs (
    .reg_clk        (reg_clock),
    .reg_rst_n      (port_rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .realm_enable   (realm_enable),
    .carve_base     (carve_base),
    .drain_req      (drain_req),
    .idle           (idle),
    .flush_req      (flush_req),
    .flush_done     (flush_done),
    .pending_count  (pending_count),
    .err_id_reuse   (err_id_reuse),
    .err_bad_type   (err_bad_type),
    .disabled_seen  (disabled_seen),
    .disabled_realm (disabled_realm),
    .key_we         (key_we),
    .key_wr_realm   (key_wr_realm),
    .key_wr_data    (key_wr_data)
  );

  // scan insertion rewires these outputs
  assign scan_out = 16'h0000;

endmodule
