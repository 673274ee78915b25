// the register block of release 1.4 against that of release 1.3, on shared inputs
module regs_miter (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        idle,
  input  logic        flush_done,
  input  logic [6:0]  pending_count,
  input  logic        err_id_reuse,
  input  logic        err_bad_type,
  input  logic        disabled_seen,
  input  logic [5:0]  disabled_realm
);

  localparam logic [2:0] CORE_IDLE = 3'd0;
  localparam logic [2:0] CORE_EXECUTE = 3'd1;
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_REALM_FAULT = 10'h018;

  logic         reference_ack;
  logic [31:0]  reference_rdata;
  logic [63:0]  reference_realm_enable;
  logic [33:0]  reference_carve_base;
  logic         reference_drain_req;
  logic         reference_flush_req;
  logic         reference_key_we;
  logic [5:0]   reference_key_realm;
  logic [127:0] reference_key_data;

  logic         predecode_ack;
  logic [31:0]  predecode_rdata;
  logic [63:0]  predecode_realm_enable;
  logic [33:0]  predecode_carve_base;
  logic         predecode_drain_req;
  logic         predecode_flush_req;
  logic         predecode_key_we;
  logic [5:0]   predecode_key_realm;
  logic [127:0] predecode_key_data;

  tce_regs_reference u_reference (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_ack        (reference_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reference_rdata),
    .realm_enable   (reference_realm_enable),
    .carve_base     (reference_carve_base),
    .drain_req      (reference_drain_req),
    .idle           (idle),
    .flush_req      (reference_flush_req),
    .flush_done     (flush_done),
    .pending_count  (pending_count),
    .err_id_reuse   (err_id_reuse),
    .err_bad_type   (err_bad_type),
    .disabled_seen  (disabled_seen),
    .disabled_realm (disabled_realm),
    .key_we         (reference_key_we),
    .key_wr_realm   (reference_key_realm),
    .key_wr_data    (reference_key_data)
  );

  tce_regs_predecode u_predecode (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_ack        (predecode_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (predecode_rdata),
    .realm_enable   (predecode_realm_enable),
    .carve_base     (predecode_carve_base),
    .drain_req      (predecode_drain_req),
    .idle           (idle),
    .flush_req      (predecode_flush_req),
    .flush_done     (flush_done),
    .pending_count  (pending_count),
    .err_id_reuse   (err_id_reuse),
    .err_bad_type   (err_bad_type),
    .disabled_seen  (disabled_seen),
    .disabled_realm (disabled_realm),
    .key_we         (predecode_key_we),
    .key_wr_realm   (predecode_key_realm),
    .key_wr_data    (predecode_key_data)
  );

  // reset
  // Both resets are held until each clock has risen twice, which also opens every clock gate. The
  // clocks are free throughout, and the resets and scan_en are free afterwards.
  logic [1:0] clk_edges = 2'd0;
  logic [1:0] reg_clk_edges = 2'd0;
  logic       in_reset;

  always_ff @(posedge clk) begin
    if (clk_edges != 2'd2) begin
      clk_edges <= clk_edges + 2'd1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_clk_edges != 2'd2) begin
      reg_clk_edges <= reg_clk_edges + 2'd1;
    end
  end

  assign in_reset = clk_edges != 2'd2 || reg_clk_edges != 2'd2;

  always_comb begin
    if (in_reset) begin
      assume (!rst_n && !reg_rst_n);
    end
  end

  // registers of both copies
  // Both copies power up alike in every register that they share, and the predecoded flops power
  // up free.
  `define SHARED(copy) { \
    copy.port_request, copy.port_ack, copy.port_settle, \
    copy.u_ack_sync.meta, copy.u_ack_sync.q, copy.u_busy_sync.meta, copy.u_busy_sync.q, \
    copy.held_write, copy.held_addr, copy.held_wdata, copy.reg_rdata, \
    copy.u_request_sync.meta, copy.u_request_sync.q, \
    copy.core_state, copy.core_busy, copy.core_ack, copy.drain_req, copy.flush_req, copy.key_we, \
    copy.drain_wait, copy.command_write, copy.command_addr, copy.command_wdata, \
    copy.error_flags, copy.realm_fault, copy.fault_realm, copy.key_realm, \
    copy.g_key_stage[0].stage_value, copy.g_key_stage[1].stage_value, copy.g_key_stage[2].stage_value, \
    copy.g_realm_en[0].half_value, copy.g_realm_en[1].half_value, \
    copy.key_valid, copy.enable_update, copy.realm_enable, copy.base_stage, copy.carve_base, \
    copy.core_rdata, \
    copy.u_held_gate.g_x4.u_icg.enable_latched, copy.u_held_wdata_gate.g_x5.u_icg.enable_latched, \
    copy.u_reg_rdata_gate.g_x5.u_icg.enable_latched, copy.u_command_gate.g_x4.u_icg.enable_latched, \
    copy.u_command_wdata_gate.g_x5.u_icg.enable_latched, \
    copy.g_key_stage[0].u_gate.g_x2.u_icg.enable_latched, copy.g_key_stage[1].u_gate.g_x2.u_icg.enable_latched, \
    copy.g_key_stage[2].u_gate.g_x2.u_icg.enable_latched, \
    copy.g_realm_en[0].u_gate.g_x2.u_icg.enable_latched, copy.g_realm_en[1].u_gate.g_x2.u_icg.enable_latched, \
    copy.u_key_valid_gate.g_x2.u_icg.enable_latched, copy.u_realm_enable_gate.g_x2.u_icg.enable_latched, \
    copy.u_base_stage_gate.g_x2.u_icg.enable_latched, copy.u_base_gate.g_x2.u_icg.enable_latched, \
    copy.u_core_rdata_gate.g_x5.u_icg.enable_latched}

  always_comb begin
    if (clk_edges == 2'd0 && reg_clk_edges == 2'd0) begin
      assume (`SHARED(u_reference) == `SHARED(u_predecode));
    end
  end

  // The predecoded flops clear only at the first reset edge, where the read-data register already
  // loads through its open gate and the realm of a fault may load. The copies can part there in both
  // registers, and in the port's read data that takes the first. None of them is read before it is
  // loaded again, by the first command after the reset, the next fault or the first acknowledge, so
  // each is compared from then on.
  logic rdata_loaded = 1'b0;
  logic rdata_taken = 1'b0;

  always_ff @(posedge clk) begin
    if (!in_reset && u_reference.core_state == CORE_EXECUTE) begin
      rdata_loaded <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!in_reset && u_reference.port_done) begin
      rdata_taken <= 1'b1;
    end
  end

  // invariant
  `define SAME(name) assert (u_reference.name == u_predecode.name)

  logic execute;

  assign execute = u_predecode.core_state == CORE_EXECUTE;

  always_comb begin
    assert (clk_edges <= 2'd2 && reg_clk_edges <= 2'd2);

    `SAME(port_request);
    `SAME(port_ack);
    `SAME(port_settle);
    `SAME(u_ack_sync.meta);
    `SAME(u_ack_sync.q);
    `SAME(u_busy_sync.meta);
    `SAME(u_busy_sync.q);
    `SAME(held_write);
    `SAME(held_addr);
    `SAME(held_wdata);
    `SAME(u_request_sync.meta);
    `SAME(u_request_sync.q);
    `SAME(core_state);
    `SAME(core_busy);
    `SAME(core_ack);
    `SAME(drain_req);
    `SAME(flush_req);
    `SAME(key_we);
    `SAME(drain_wait);
    `SAME(command_write);
    `SAME(command_addr);
    `SAME(command_wdata);
    `SAME(error_flags);
    `SAME(realm_fault);
    `SAME(key_realm);
    `SAME(g_key_stage[0].stage_value);
    `SAME(g_key_stage[1].stage_value);
    `SAME(g_key_stage[2].stage_value);
    `SAME(g_realm_en[0].half_value);
    `SAME(g_realm_en[1].half_value);
    `SAME(key_valid);
    `SAME(enable_update);
    `SAME(realm_enable);
    `SAME(base_stage);
    `SAME(carve_base);
    `SAME(u_held_gate.g_x4.u_icg.enable_latched);
    `SAME(u_held_wdata_gate.g_x5.u_icg.enable_latched);
    `SAME(u_reg_rdata_gate.g_x5.u_icg.enable_latched);
    `SAME(u_command_gate.g_x4.u_icg.enable_latched);
    `SAME(u_command_wdata_gate.g_x5.u_icg.enable_latched);
    `SAME(g_key_stage[0].u_gate.g_x2.u_icg.enable_latched);
    `SAME(g_key_stage[1].u_gate.g_x2.u_icg.enable_latched);
    `SAME(g_key_stage[2].u_gate.g_x2.u_icg.enable_latched);
    `SAME(g_realm_en[0].u_gate.g_x2.u_icg.enable_latched);
    `SAME(g_realm_en[1].u_gate.g_x2.u_icg.enable_latched);
    `SAME(u_key_valid_gate.g_x2.u_icg.enable_latched);
    `SAME(u_realm_enable_gate.g_x2.u_icg.enable_latched);
    `SAME(u_base_stage_gate.g_x2.u_icg.enable_latched);
    `SAME(u_base_gate.g_x2.u_icg.enable_latched);
    `SAME(u_core_rdata_gate.g_x5.u_icg.enable_latched);

    if (u_reference.realm_fault) begin
      `SAME(fault_realm);
    end

    // from the first reset edge of the core
    if (clk_edges != 2'd0) begin
      // the state register holds only the six states of its type
      assert (u_reference.core_state <= 3'd5);

      // each predecoded flop is its compare of the command, in the execute cycle only
      assert (u_predecode.id_execute == (execute && u_predecode.command_addr == WORD_ID));
      assert (u_predecode.realm_fault_execute == (execute && u_predecode.command_addr == WORD_REALM_FAULT));
      assert (u_predecode.clear_realm_fault == (execute && u_predecode.command_write
                                                && u_predecode.command_wdata[0]
                                                && u_predecode.command_addr == WORD_REALM_FAULT));
    end

    // each half holds its reset state from its first edge in the reset
    if (in_reset) begin
      assert (!rdata_loaded && !rdata_taken);
      if (clk_edges != 2'd0) begin
        assert (u_reference.core_state == CORE_IDLE && !u_reference.core_ack);
      end
      if (reg_clk_edges != 2'd0) begin
        assert (!u_reference.port_request && !u_reference.port_ack);
        assert (!u_reference.u_ack_sync.meta && !u_reference.u_ack_sync.q);
      end
    end else begin
      // until the read data loads, no acknowledge is on its way to the port
      if (rdata_loaded) begin
        `SAME(core_rdata);
      end else begin
        assert (u_reference.core_state == CORE_IDLE || u_reference.core_state == CORE_EXECUTE);
        assert (!u_reference.core_ack && !u_reference.u_ack_sync.meta && !u_reference.u_ack_sync.q);
        assert (!u_reference.port_ack);
      end

      // the port acknowledges only after it has taken the read data
      if (rdata_taken) begin
        `SAME(reg_rdata);
      end else begin
        assert (!u_reference.port_ack);
      end

      // outputs, the read data with every acknowledge
      assert (predecode_ack == reference_ack);
      if (reference_ack) begin
        assert (predecode_rdata == reference_rdata);
      end
      assert (predecode_realm_enable == reference_realm_enable);
      assert (predecode_carve_base == reference_carve_base);
      assert (predecode_drain_req == reference_drain_req);
      assert (predecode_flush_req == reference_flush_req);
      assert (predecode_key_we == reference_key_we);
      assert (predecode_key_realm == reference_key_realm);
      assert (predecode_key_data == reference_key_data);
    end
  end

endmodule
