module tce_regs (
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  output logic [63:0]  realm_enable,
  output logic [33:0]  carve_base,
  output logic         drain_req,
  input  logic         idle,
  output logic         flush_req,
  input  logic         flush_done,
  input  logic [6:0]   pending_count,
  input  logic         err_id_reuse,
  input  logic         err_bad_type,
  input  logic         disabled_seen,
  input  logic [5:0]   disabled_realm,
  output logic         key_we,
  output logic [5:0]   key_wr_realm,
  output logic [127:0] key_wr_data
);

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h004;
  localparam logic [11:0] ADDR_ERROR        = 12'h008;
  localparam logic [11:0] ADDR_REALM_EN_LO  = 12'h010;
  localparam logic [11:0] ADDR_REALM_EN_HI  = 12'h014;
  localparam logic [11:0] ADDR_KEY_VALID_LO = 12'h018;
  localparam logic [11:0] ADDR_KEY_VALID_HI = 12'h01C;
  localparam logic [11:0] ADDR_BASE_LO      = 12'h020;
  localparam logic [11:0] ADDR_BASE_HI      = 12'h024;
  localparam logic [11:0] ADDR_KEY_REALM    = 12'h030;
  localparam logic [11:0] ADDR_KEY0         = 12'h040;
  localparam logic [11:0] ADDR_KEY1         = 12'h044;
  localparam logic [11:0] ADDR_KEY2         = 12'h048;
  localparam logic [11:0] ADDR_KEY3         = 12'h04C;
  localparam logic [11:0] ADDR_REALM_FAULT  = 12'h060;

  localparam logic [31:0] BLOCK_ID = 32'h5443_4502;

  // the read multiplexer keeps the release 1.2 value, and revision 2 is applied after it
  localparam logic [31:0] BLOCK_ID_BASE = 32'h5443_4501;

  // the core may still latch a request level that has just fallen, so busy is trusted again only
  // this many port cycles later
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  // after drain_req rises, requests accepted before n_req_ready falls still have to show as pending
  localparam logic [1:0] DRAIN_SETTLE_CYCLES = 2'd3;

  logic        port_request;
  logic        port_ack;
  logic        core_ack;
  logic        core_busy;
  logic [31:0] core_rdata;

  // register-port half
  logic        request_sync;
  logic        ack_sync;
  logic        busy_sync;
  logic [1:0]  port_settle;
  logic        port_start;
  logic        port_done;
  logic        port_release;
  logic        port_end;
  logic        held_write;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic        held_enable;
  logic        held_clk;
  logic        held_wdata_clk;
  logic        reg_rdata_enable;
  logic        reg_rdata_clk;

  tce_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  tce_sync u_busy_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_busy),
    .q     (busy_sync)
  );

  // the two levels form the state (idle, request, acknowledged, release)
  assign port_start = ~port_request & ~port_ack & reg_req & ~busy_sync & ~ack_sync & (port_settle == 2'd0);
  assign port_done = port_request & ~port_ack & ack_sync;
  assign port_release = port_request & port_ack & ~reg_req;
  assign port_end = ~port_request & port_ack & ~ack_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_request <= 1'b0;
      port_ack <= 1'b0;
      port_settle <= SETTLE_CYCLES;
    end else begin
      if (port_start) begin
        port_request <= 1'b1;
      end else if (port_release) begin
        port_request <= 1'b0;
      end

      if (port_done) begin
        port_ack <= 1'b1;
      end else if (port_end) begin
        port_ack <= 1'b0;
      end

      if (port_release) begin
        port_settle <= SETTLE_CYCLES;
      end else if (port_settle != 2'd0) begin
        port_settle <= port_settle - 2'd1;
      end
    end
  end

  // the port reset asserts asynchronously and the flops clear only at the next edge
  assign reg_ack = port_ack & reg_rst_n;

  // held access
  // The gates on either side of the crossing open in reset, so their registers keep the load condition
  // inside. Otherwise they could change while the other side still samples them.
  assign held_enable = port_start | ~reg_rst_n;

  tce_clock_gate #(.DRIVE(4)) u_held_gate (
    .clk         (reg_clk),
    .enable      (held_enable),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (port_start) begin
      held_write <= reg_write;
      held_addr <= reg_addr[11:2];
    end
  end

  tce_clock_gate #(.DRIVE(5)) u_held_wdata_gate (
    .clk         (reg_clk),
    .enable      (held_enable),
    .test_enable (scan_en),
    .gated_clk   (held_wdata_clk)
  );

  always_ff @(posedge held_wdata_clk) begin
    if (port_start) begin
      held_wdata <= reg_wdata;
    end
  end

  // read data, taken once the acknowledge is synchronized
  assign reg_rdata_enable = port_done | ~reg_rst_n;

  tce_clock_gate #(.DRIVE(5)) u_reg_rdata_gate (
    .clk         (reg_clk),
    .enable      (reg_rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (reg_rdata_clk)
  );

  always_ff @(posedge reg_rdata_clk) begin
    if (port_done) begin
      reg_rdata <= core_rdata;
    end
  end

  // core half
  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_EXECUTE,
    CORE_DRAIN,
    CORE_KEY,
    CORE_FLUSH,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic [1:0]  drain_wait;
  logic        latch;
  logic        command_write;
  logic [9:0]  command_addr;
  logic [31:0] command_wdata;
  logic        command_enable;
  logic        command_clk;
  logic        command_wdata_clk;

  tce_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (port_request),
    .q     (request_sync)
  );

  // the held access is stable while the synchronized request is high
  assign latch = (core_state == CORE_IDLE) & request_sync;

  assign command_enable = latch | ~rst_n;

  tce_clock_gate #(.DRIVE(4)) u_command_gate (
    .clk         (clk),
    .enable      (command_enable),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (latch) begin
      command_write <= held_write;
      command_addr <= held_addr;
    end
  end

  tce_clock_gate #(.DRIVE(5)) u_command_wdata_gate (
    .clk         (clk),
    .enable      (command_enable),
    .test_enable (scan_en),
    .gated_clk   (command_wdata_clk)
  );

  always_ff @(posedge command_wdata_clk) begin
    if (latch) begin
      command_wdata <= held_wdata;
    end
  end

  // decode
  logic execute;
  logic write_error;
  logic write_realm_lo;
  logic write_realm_hi;
  logic write_base_lo;
  logic write_key_realm;
  logic write_key0;
  logic write_key1;
  logic write_key2;
  logic commit_key;
  logic commit_base;
  logic key_is_target;
  logic set_key_valid;
  logic switch_base;

  assign execute = core_state == CORE_EXECUTE;
  assign write_error = execute & command_write & (command_addr == ADDR_ERROR[11:2]);
  assign write_realm_lo = execute & command_write & (command_addr == ADDR_REALM_EN_LO[11:2]);
  assign write_realm_hi = execute & command_write & (command_addr == ADDR_REALM_EN_HI[11:2]);
  assign write_base_lo = execute & command_write & (command_addr == ADDR_BASE_LO[11:2]);
  assign write_key_realm = execute & command_write & (command_addr == ADDR_KEY_REALM[11:2]);
  assign write_key0 = execute & command_write & (command_addr == ADDR_KEY0[11:2]);
  assign write_key1 = execute & command_write & (command_addr == ADDR_KEY1[11:2]);
  assign write_key2 = execute & command_write & (command_addr == ADDR_KEY2[11:2]);
  assign commit_key = execute & command_write & (command_addr == ADDR_KEY3[11:2]);
  assign commit_base = execute & command_write & (command_addr == ADDR_BASE_HI[11:2]);
  assign key_is_target = command_addr == ADDR_KEY3[11:2];
  assign set_key_valid = core_state == CORE_KEY;
  assign switch_base = (core_state == CORE_FLUSH) & flush_done;

  // command sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      drain_req <= 1'b0;
      flush_req <= 1'b0;
      key_we <= 1'b0;
      drain_wait <= 2'd0;
    end else begin
      key_we <= 1'b0;
      unique case (core_state)
        CORE_IDLE: begin
          if (request_sync) begin
            core_busy <= 1'b1;
            core_state <= CORE_EXECUTE;
          end
        end
        CORE_EXECUTE: begin
          if (commit_key || commit_base) begin
            drain_req <= 1'b1;
            drain_wait <= DRAIN_SETTLE_CYCLES;
            core_state <= CORE_DRAIN;
          end else begin
            core_ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        CORE_DRAIN: begin
          if (drain_wait != 2'd0) begin
            drain_wait <= drain_wait - 2'd1;
          end else if (idle && key_is_target) begin
            key_we <= 1'b1;
            core_state <= CORE_KEY;
          end else if (idle) begin
            flush_req <= 1'b1;
            core_state <= CORE_FLUSH;
          end
        end
        CORE_KEY: begin
          drain_req <= 1'b0;
          core_ack <= 1'b1;
          core_state <= CORE_ACK;
        end
        CORE_FLUSH: begin
          if (flush_done) begin
            drain_req <= 1'b0;
            flush_req <= 1'b0;
            core_ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        CORE_ACK: begin
          if (!request_sync) begin
            core_busy <= 1'b0;
            core_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // error flags
  logic [1:0] error_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= 2'b00;
    end else begin
      error_flags[0] <= (error_flags[0] & ~(write_error & command_wdata[0])) | err_id_reuse;
      error_flags[1] <= (error_flags[1] & ~(write_error & command_wdata[1])) | err_bad_type;
    end
  end

  // realm fault
  // the flag and its realm run on the free clock, as the error flags do, and the realm is read
  // only while the flag is set, so it needs no reset
  logic       clear_realm_fault;
  logic       load_fault_realm;
  logic       realm_fault;
  logic [5:0] fault_realm;

  // the held access is compared as it is latched, so that the execute cycle reads these flops
  // instead of decoding the command registers; each takes the core reset in its D, so none is set
  // after a reset that lands on the latch edge
  logic id_execute;
  logic realm_fault_execute;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_execute <= 1'b0;
      realm_fault_execute <= 1'b0;
      clear_realm_fault <= 1'b0;
    end else begin
      id_execute <= latch & (held_addr == ADDR_ID[11:2]);
      realm_fault_execute <= latch & (held_addr == ADDR_REALM_FAULT[11:2]);
      clear_realm_fault <= latch & held_write & held_wdata[0] & (held_addr == ADDR_REALM_FAULT[11:2]);
    end
  end

  assign load_fault_realm = disabled_seen & (~realm_fault | clear_realm_fault);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realm_fault <= 1'b0;
    end else begin
      realm_fault <= (realm_fault & ~clear_realm_fault) | disabled_seen;
    end
  end

  always_ff @(posedge clk) begin
    fault_realm <= load_fault_realm ? disabled_realm : fault_realm;
  end

  // key realm
  logic [5:0] key_realm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_realm <= 6'd0;
    end else if (write_key_realm) begin
      key_realm <= command_wdata[5:0];
    end
  end

  // staged key words
  logic [31:0] key_stage [3];
  logic [2:0]  key_stage_write;

  assign key_stage_write = {write_key2, write_key1, write_key0};

  for (genvar word = 0; word < 3; word++) begin : g_key_stage
    logic        stage_enable;
    logic        stage_clk;
    logic [31:0] stage_value;

    assign stage_enable = key_stage_write[word] | ~rst_n;

    tce_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        stage_value <= 32'd0;
      end else begin
        stage_value <= command_wdata;
      end
    end

    assign key_stage[word] = stage_value;
  end

  assign key_wr_realm = key_realm;
  assign key_wr_data = {command_wdata, key_stage[2], key_stage[1], key_stage[0]};

  // realm enables
  logic [31:0] realm_en [2];
  logic [1:0]  realm_en_write;

  assign realm_en_write = {write_realm_hi, write_realm_lo};

  for (genvar half = 0; half < 2; half++) begin : g_realm_en
    logic        half_enable;
    logic        half_clk;
    logic [31:0] half_value;

    assign half_enable = realm_en_write[half] | ~rst_n;

    tce_clock_gate u_gate (
      .clk         (clk),
      .enable      (half_enable),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      if (!rst_n) begin
        half_value <= 32'd0;
      end else begin
        half_value <= command_wdata;
      end
    end

    assign realm_en[half] = half_value;
  end

  // key valid flags
  logic [63:0] key_valid;
  logic        key_valid_enable;
  logic        key_valid_clk;

  assign key_valid_enable = set_key_valid | ~rst_n;

  tce_clock_gate u_key_valid_gate (
    .clk         (clk),
    .enable      (key_valid_enable),
    .test_enable (scan_en),
    .gated_clk   (key_valid_clk)
  );

  always_ff @(posedge key_valid_clk) begin
    if (!rst_n) begin
      key_valid <= 64'd0;
    end else begin
      key_valid[key_realm] <= 1'b1;
    end
  end

  // realm enable toward the lookup, one cycle after either source changes
  logic enable_update;
  logic realm_enable_enable;
  logic realm_enable_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_update <= 1'b0;
    end else begin
      enable_update <= (|realm_en_write) | set_key_valid;
    end
  end

  assign realm_enable_enable = enable_update | ~rst_n;

  tce_clock_gate u_realm_enable_gate (
    .clk         (clk),
    .enable      (realm_enable_enable),
    .test_enable (scan_en),
    .gated_clk   (realm_enable_clk)
  );

  always_ff @(posedge realm_enable_clk) begin
    if (!rst_n) begin
      realm_enable <= 64'd0;
    end else begin
      realm_enable <= {realm_en[1], realm_en[0]} & key_valid;
    end
  end

  // carve-out base, staged low word and the base in force
  logic [31:0] base_stage;
  logic        base_stage_enable;
  logic        base_stage_clk;
  logic        base_enable;
  logic        base_clk;

  assign base_stage_enable = write_base_lo | ~rst_n;

  tce_clock_gate u_base_stage_gate (
    .clk         (clk),
    .enable      (base_stage_enable),
    .test_enable (scan_en),
    .gated_clk   (base_stage_clk)
  );

  always_ff @(posedge base_stage_clk) begin
    if (!rst_n) begin
      base_stage <= 32'd0;
    end else begin
      base_stage <= command_wdata;
    end
  end

  assign base_enable = switch_base | ~rst_n;

  tce_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_enable),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (!rst_n) begin
      carve_base <= 34'd0;
    end else begin
      carve_base <= {command_wdata[1:0], base_stage};
    end
  end

  // read data, held until the next command
  logic [31:0] read_value;
  logic        core_rdata_clk;

  always_comb begin
    case (command_addr)
      ADDR_ID[11:2]:           read_value = BLOCK_ID_BASE;
      ADDR_STATUS[11:2]:       read_value = {25'd0, pending_count};
      ADDR_ERROR[11:2]:        read_value = {30'd0, error_flags};
      ADDR_REALM_EN_LO[11:2]:  read_value = realm_en[0];
      ADDR_REALM_EN_HI[11:2]:  read_value = realm_en[1];
      ADDR_KEY_VALID_LO[11:2]: read_value = key_valid[31:0];
      ADDR_KEY_VALID_HI[11:2]: read_value = key_valid[63:32];
      ADDR_BASE_LO[11:2]:      read_value = carve_base[31:0];
      ADDR_BASE_HI[11:2]:      read_value = {30'd0, carve_base[33:32]};
      ADDR_KEY_REALM[11:2]:    read_value = {26'd0, key_realm};
      default:                 read_value = 32'd0;
    endcase
  end

  tce_clock_gate #(.DRIVE(5)) u_core_rdata_gate (
    .clk         (clk),
    .enable      (execute | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (core_rdata_clk)
  );

  // the ID bits that revision 2 changes, and REALM_FAULT, are merged after the hold of the release
  // 1.2 read data; the predecoded flops are 0 outside the execute cycle, so the hold is kept
  logic [31:0] read_hold;
  logic [31:0] read_next;
  logic        fault_read;

  assign read_hold = execute ? read_value : core_rdata;
  assign fault_read = realm_fault_execute & realm_fault;
  assign read_next = (read_hold & ~({32{id_execute}} & BLOCK_ID_BASE & ~BLOCK_ID))
                   | ({32{id_execute}} & BLOCK_ID & ~BLOCK_ID_BASE)
                   | {18'd0, {6{fault_read}} & fault_realm, 7'd0, fault_read};

  always_ff @(posedge core_rdata_clk) begin
    core_rdata <= read_next;
  end

endmodule
