`timescale 1ns/1ps

module regs_tb;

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

  localparam int ACCESS_LIMIT = 2000;

  // reg_clk starts at an odd phase, so the two clocks slide against each other
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.345 clk = ~clk;

  initial begin
    #1.234;
    forever begin
      #2.5 reg_clk = ~reg_clk;
    end
  end

  // reset pins, synchronized as at the top
  logic rst_pin = 1'b0;
  logic reg_rst_pin = 1'b0;
  logic core_rst_n;
  logic port_rst_n;

  tce_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_pin),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  tce_reset_sync u_port_reset (
    .clk       (reg_clk),
    .arst_n    (reg_rst_pin),
    .test_mode (1'b0),
    .rst_n     (port_rst_n)
  );

  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic [63:0]  realm_enable;
  logic [33:0]  carve_base;
  logic         drain_req;
  logic         idle;
  logic         flush_req;
  logic         flush_done = 1'b0;
  logic [6:0]   pending_count;
  logic         err_id_reuse = 1'b0;
  logic         err_bad_type = 1'b0;
  logic         key_we;
  logic [5:0]   key_wr_realm;
  logic [127:0] key_wr_data;

  tce_regs dut (
    .reg_clk       (reg_clk),
    .reg_rst_n     (port_rst_n),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .realm_enable  (realm_enable),
    .carve_base    (carve_base),
    .drain_req     (drain_req),
    .idle          (idle),
    .flush_req     (flush_req),
    .flush_done    (flush_done),
    .pending_count (pending_count),
    .err_id_reuse  (err_id_reuse),
    .err_bad_type  (err_bad_type),
    .disabled_seen  (1'b0),
    .disabled_realm (6'd0),
    .key_we        (key_we),
    .key_wr_realm  (key_wr_realm),
    .key_wr_data   (key_wr_data)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // register model
  logic [63:0]  model_realm_en;
  logic [63:0]  model_key_valid;
  logic [33:0]  model_base;
  logic [31:0]  model_base_stage;
  logic [5:0]   model_key_realm;
  logic [31:0]  model_key_stage [3];
  logic [1:0]   model_error;

  function automatic void model_reset();
    model_realm_en = '0;
    model_key_valid = '0;
    model_base = '0;
    model_base_stage = '0;
    model_key_realm = '0;
    model_key_stage[0] = '0;
    model_key_stage[1] = '0;
    model_key_stage[2] = '0;
    model_error = '0;
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] address);
    case ({address[11:2], 2'b00})
      ADDR_ID:           return 32'h5443_4502;
      ADDR_STATUS:       return {25'd0, pending_count};
      ADDR_ERROR:        return {30'd0, model_error};
      ADDR_REALM_EN_LO:  return model_realm_en[31:0];
      ADDR_REALM_EN_HI:  return model_realm_en[63:32];
      ADDR_KEY_VALID_LO: return model_key_valid[31:0];
      ADDR_KEY_VALID_HI: return model_key_valid[63:32];
      ADDR_BASE_LO:      return model_base[31:0];
      ADDR_BASE_HI:      return {30'd0, model_base[33:32]};
      ADDR_KEY_REALM:    return {26'd0, model_key_realm};
      default:           return 32'd0;
    endcase
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data);
    case ({address[11:2], 2'b00})
      ADDR_ERROR:       model_error = model_error & ~data[1:0];
      ADDR_REALM_EN_LO: model_realm_en[31:0] = data;
      ADDR_REALM_EN_HI: model_realm_en[63:32] = data;
      ADDR_BASE_LO:     model_base_stage = data;
      ADDR_BASE_HI:     model_base = {data[1:0], model_base_stage};
      ADDR_KEY_REALM:   model_key_realm = data[5:0];
      ADDR_KEY0:        model_key_stage[0] = data;
      ADDR_KEY1:        model_key_stage[1] = data;
      ADDR_KEY2:        model_key_stage[2] = data;
      ADDR_KEY3:        model_key_valid[model_key_realm] = 1'b1;
      default: begin
      end
    endcase
  endfunction

  // core model with requests accepted behind a registered ready, pending one edge later and idle
  // straight from the pending count
  bit       traffic = 1'b0;
  bit       freeze = 1'b0;
  int       complete_percent = 20;
  bit       ready_q = 1'b0;
  bit       accepted = 1'b0;
  int       pending = 0;
  int       flush_delay = 0;
  bit       flush_seen = 1'b0;
  int       key_writes = 0;
  logic [127:0] key_expected;
  logic [5:0]   realm_expected;
  bit       key_check = 1'b0;
  int       base_switches = 0;
  logic [33:0]  base_before = '0;
  bit           done_before = 1'b0;
  bit       drained_once = 1'b0;
  int       drain_cycles = 0;

  assign idle = pending == 0;
  assign pending_count = 7'(pending);

  always @(posedge clk) begin
    bit accept_now;

    // key writes
    if (key_we) begin
      key_writes++;
      if (!drain_req || pending != 0 || accepted) begin
        fail("key written before the block drained");
      end
      if (key_check && (key_wr_data !== key_expected || key_wr_realm !== realm_expected)) begin
        fail($sformatf("key %h for realm %0d, expected %h for realm %0d", key_wr_data, key_wr_realm, key_expected, realm_expected));
      end
    end
    if (flush_req && (!drain_req || (!flush_seen && (pending != 0 || accepted)))) begin
      fail("flush requested outside a drained commit");
    end
    // carve_base is seen one edge after the edge that took flush_done
    if (carve_base !== base_before && core_rst_n && !done_before) begin
      fail("carve_base changed without flush_done");
    end
    if (carve_base !== base_before && core_rst_n) begin
      base_switches++;
    end
    base_before = carve_base;
    done_before = flush_done;
    if (drain_req) begin
      drain_cycles++;
    end

    // one flush_done pulse a few cycles after each flush_req
    flush_done <= 1'b0;
    if (!core_rst_n || !flush_req) begin
      flush_seen = 1'b0;
    end else if (!flush_seen) begin
      flush_seen = 1'b1;
      flush_delay = $urandom_range(2, 30);
    end else if (flush_delay > 0) begin
      flush_delay--;
      if (flush_delay == 0) begin
        flush_done <= 1'b1;
      end
    end

    // request traffic
    if (!core_rst_n) begin
      pending = 0;
      accepted = 1'b0;
      ready_q = 1'b0;
    end else if (!freeze) begin
      accept_now = traffic && ready_q && pending < 60 && $urandom_range(99) < 40;
      if (pending > 0 && $urandom_range(99) < complete_percent) begin
        pending--;
      end
      if (accepted) begin
        pending++;
      end
      accepted = accept_now;
      ready_q = !drain_req;
    end
  end

  // port monitors
  bit          reg_ack_before = 1'b0;
  logic [31:0] rdata_before;
  int          acks = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_pin && reg_ack) begin
      fail("reg_ack high in a register-port reset");
    end
    if (reg_ack && reg_ack_before && reg_rdata !== rdata_before) begin
      fail("reg_rdata changed while reg_ack was high");
    end
    if (reg_ack && !reg_ack_before) begin
      acks++;
      if (!reg_req) begin
        fail("reg_ack rose without a request");
      end
    end
    reg_ack_before = reg_ack;
    rdata_before = reg_rdata;
  end

  // reg_ack must follow the port reset at once, without waiting for an edge
  always @(negedge reg_rst_pin) begin
    #0.01;
    if (reg_ack) begin
      fail("reg_ack still high after the register-port reset asserted");
    end
  end

  // host
  task automatic port_cycles(input int count);
    repeat (count) begin
      @(posedge reg_clk);
    end
    #0.1;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
    #0.1;
  endtask

  task automatic start_request(input bit write, input logic [11:0] address, input logic [31:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic wait_ack(output logic [31:0] data, output int cycles);
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (!reg_ack && cycles < ACCESS_LIMIT);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for the access to %h", reg_addr));
    end
    data = reg_rdata;
    #0.1;
  endtask

  task automatic end_request();
    int cycles;
    reg_req = 1'b0;
    reg_write = 1'($urandom());
    reg_addr = 12'($urandom());
    reg_wdata = $urandom();
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack && cycles < ACCESS_LIMIT);
    if (reg_ack) begin
      fail("reg_ack never fell");
    end
    #0.1;
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int cycles;
    start_request(write, address, data);
    wait_ack(read_data, cycles);
    end_request();
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
    model_write(address, data);
  endtask

  task automatic check_read(input logic [11:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    access(1'b0, address, 32'd0, data);
    expected = model_read(address);
    if (data !== expected) begin
      fail($sformatf("read %h gave %h, expected %h", address, data, expected));
    end
  endtask

  task automatic check_all();
    check_read(ADDR_ID);
    check_read(ADDR_ERROR);
    check_read(ADDR_REALM_EN_LO);
    check_read(ADDR_REALM_EN_HI);
    check_read(ADDR_KEY_VALID_LO);
    check_read(ADDR_KEY_VALID_HI);
    check_read(ADDR_BASE_LO);
    check_read(ADDR_BASE_HI);
    check_read(ADDR_KEY_REALM);
    check_read(ADDR_KEY0);
    check_read(ADDR_KEY1);
    check_read(ADDR_KEY2);
    check_read(ADDR_KEY3);
    if (realm_enable !== (model_realm_en & model_key_valid)) begin
      fail($sformatf("realm_enable %h, expected %h", realm_enable, model_realm_en & model_key_valid));
    end
    if (carve_base !== model_base) begin
      fail($sformatf("carve_base %h, expected %h", carve_base, model_base));
    end
  endtask

  task automatic commit_key(input logic [5:0] realm, input logic [127:0] key);
    int writes_before;
    write_register(ADDR_KEY_REALM, {26'($urandom()), realm});
    write_register(ADDR_KEY0, key[31:0]);
    write_register(ADDR_KEY1, key[63:32]);
    write_register(ADDR_KEY2, key[95:64]);
    key_expected = key;
    realm_expected = realm;
    key_check = 1'b1;
    writes_before = key_writes;
    write_register(ADDR_KEY3, key[127:96]);
    if (key_writes != writes_before + 1) begin
      fail($sformatf("KEY3 gave %0d key writes", key_writes - writes_before));
    end
  endtask

  task automatic commit_base(input logic [33:0] base);
    int switches_before;
    logic [33:0] base_in_force;
    base_in_force = model_base;
    write_register(ADDR_BASE_LO, base[31:0]);
    // the staged low word is not in force yet
    model_base = base_in_force;
    check_read(ADDR_BASE_LO);
    switches_before = base_switches;
    write_register(ADDR_BASE_HI, {30'($urandom()), base[33:32]});
    if (carve_base !== base) begin
      fail($sformatf("carve_base %h after the commit, expected %h", carve_base, base));
    end
    if (base != base_in_force && base_switches != switches_before + 1) begin
      fail("carve_base did not switch exactly once");
    end
  endtask

  task automatic pulse_error(input bit bad_type);
    @(posedge clk);
    #0.1;
    if (bad_type) begin
      err_bad_type = 1'b1;
    end else begin
      err_id_reuse = 1'b1;
    end
    @(posedge clk);
    #0.1;
    err_bad_type = 1'b0;
    err_id_reuse = 1'b0;
    model_error[bad_type] = 1'b1;
  endtask

  // an access can start in the first cycle after the reset pin is sampled high
  task automatic port_reset(input int cycles);
    reg_rst_pin = 1'b0;
    reg_req = 1'b0;
    port_cycles(cycles);
    reg_rst_pin = 1'b1;
    port_cycles(1);
  endtask

  task automatic core_reset(input int cycles);
    rst_pin = 1'b0;
    core_cycles(cycles);
    model_reset();
    rst_pin = 1'b1;
  endtask

  task automatic wait_drain();
    int cycles;
    cycles = 0;
    while (!drain_req && cycles < ACCESS_LIMIT) begin
      @(posedge reg_clk);
      cycles++;
    end
    if (!drain_req) begin
      fail("the commit never raised drain_req");
    end
  endtask

  task automatic wait_ack_high();
    int cycles;
    cycles = 0;
    while (!reg_ack && cycles < ACCESS_LIMIT) begin
      @(posedge reg_clk);
      cycles++;
    end
    if (!reg_ack) begin
      fail("no reg_ack");
    end
  endtask

  // register-port reset in one phase of an access, then the next access in the first cycle after it
  task automatic port_reset_in_phase(input int step);
    logic [31:0] data;
    logic [31:0] pattern;
    int acks_before;
    int writes_before;
    int cycles;
    bit slow;
    bit reached;

    pattern = $urandom();
    write_register(ADDR_REALM_EN_HI, pattern);
    slow = step == 2;
    if (slow) begin
      traffic = 1'b1;
      complete_percent = 1;
      core_cycles(200);
    end

    // the old command is a KEY3 commit, whose stale acknowledge would complete the next read with zero
    model_key_realm = 6'($urandom());
    write_register(ADDR_KEY_REALM, {26'd0, model_key_realm});
    key_check = 1'b0;
    writes_before = key_writes;
    start_request(1'b1, ADDR_KEY3, $urandom());
    case (step)
      0: begin
        #0.2;
      end
      1: begin
        @(posedge dut.port_request);
        #0.2;
      end
      2: begin
        wait_drain();
        core_cycles(20);
      end
      3: begin
        wait_ack_high();
        #0.2;
      end
      default: begin
        wait_ack_high();
        #0.2;
        reg_req = 1'b0;
        @(negedge dut.port_request);
        #0.2;
      end
    endcase
    // the reset has to land in the phase that the step names
    case (step)
      0: reached = !dut.port_request;
      1: reached = dut.port_request && !dut.core_busy;
      2: reached = dut.core_busy && drain_req && !dut.port_ack;
      3: reached = dut.port_request && dut.port_ack;
      default: reached = !dut.port_request && dut.port_ack;
    endcase
    if (!reached) begin
      fail($sformatf("register-port reset missed the phase of step %0d", step));
    end
    acks_before = acks;
    port_reset($urandom_range(4, 8));
    if (slow) begin
      traffic = 1'b0;
      complete_percent = 20;
    end

    // the first access after the reset reads REALM_EN_HI and must see no stale acknowledge
    start_request(1'b0, ADDR_REALM_EN_HI, 32'd0);
    wait_ack(data, cycles);
    end_request();
    if (data !== pattern) begin
      fail($sformatf("reset in step %0d: first read gave %h, expected %h", step, data, pattern));
    end
    if (acks != acks_before + 1) begin
      fail($sformatf("reset in step %0d: %0d acknowledges for one access", step, acks - acks_before));
    end
    if (key_writes > writes_before + 1) begin
      fail($sformatf("reset in step %0d: the commit was performed %0d times", step, key_writes - writes_before));
    end
    if (step >= 2 && key_writes != writes_before + 1) begin
      fail($sformatf("reset in step %0d: a commit already taken was not completed", step));
    end
    if (key_writes != writes_before) begin
      model_key_valid[model_key_realm] = 1'b1;
    end
    check_read(ADDR_KEY_VALID_LO);
    check_read(ADDR_KEY_VALID_HI);
  endtask

  // core reset in one phase of an access, after which the access is performed, perhaps twice
  task automatic core_reset_in_phase(input int step);
    logic [31:0] data;
    logic [31:0] pattern;
    int cycles;
    int writes_before;

    pattern = $urandom();
    case (step)
      0: begin
        // the access arrives while the core is in reset
        rst_pin = 1'b0;
        port_cycles(1);
        start_request(1'b1, ADDR_REALM_EN_LO, pattern);
        core_cycles($urandom_range(8, 30));
        model_reset();
        if (reg_ack) begin
          fail("access acknowledged during a core reset");
        end
        rst_pin = 1'b1;
        wait_ack(data, cycles);
        end_request();
        model_realm_en[31:0] = pattern;
      end
      1: begin
        // reset during a key drain, after which the commit runs again on a cleared stage
        traffic = 1'b1;
        complete_percent = 2;
        core_cycles(100);
        start_request(1'b1, ADDR_KEY3, pattern);
        wait_drain();
        core_cycles(10);
        traffic = 1'b0;
        complete_percent = 20;
        if (!drain_req || !dut.core_busy) begin
          fail("core reset missed the drain");
        end
        core_reset($urandom_range(8, 20));
        writes_before = key_writes;
        key_expected = {pattern, 96'd0};
        realm_expected = 6'd0;
        key_check = 1'b1;
        wait_ack(data, cycles);
        end_request();
        if (key_writes != writes_before + 1) begin
          fail("the commit interrupted by a core reset was not performed after it");
        end
        model_key_valid[0] = 1'b1;
      end
      default: begin
        // reset while the access is acknowledged, which the core may perform again
        start_request(1'b1, ADDR_REALM_EN_LO, pattern);
        wait_ack(data, cycles);
        if (!reg_ack || !dut.core_ack) begin
          fail("core reset missed the acknowledged phase");
        end
        core_reset($urandom_range(8, 20));
        core_cycles($urandom_range(0, 40));
        end_request();
        port_cycles(8);
        model_realm_en[31:0] = dut.realm_en[0];
        if (model_realm_en[31:0] !== pattern && model_realm_en[31:0] !== 32'd0) begin
          fail("REALM_EN_LO holds neither the reset value nor the write");
        end
      end
    endcase
    check_all();
  endtask

  int seed;
  int access_cycles;

  initial begin
    logic [31:0] data;
    logic [63:0] word;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    model_reset();

    // both resets from power-up, with the first access in the first cycle after them
    core_cycles(10);
    rst_pin = 1'b1;
    port_cycles(5);
    reg_rst_pin = 1'b1;
    port_cycles(1);
    start_request(1'b0, ADDR_ID, 32'd0);
    wait_ack(data, access_cycles);
    end_request();
    if (data !== 32'h5443_4502) begin
      fail($sformatf("ID read %h", data));
    end
    $display("FIGURE read_cycles %0d", access_cycles);

    // every register after reset
    check_all();
    freeze = 1'b1;
    for (int count = 0; count < 4; count++) begin
      pending = $urandom_range(0, 64);
      check_read(ADDR_STATUS);
    end
    pending = 0;
    freeze = 1'b0;

    // read and write registers
    for (int round = 0; round < 4; round++) begin
      write_register(ADDR_REALM_EN_LO, $urandom());
      write_register(ADDR_REALM_EN_HI, $urandom());
      write_register(ADDR_KEY_REALM, $urandom());
      check_all();
    end

    // address bits [1:0] are ignored
    write_register(ADDR_REALM_EN_LO | 12'h003, 32'h1234_5678);
    check_read(ADDR_REALM_EN_LO | 12'h002);

    // addresses outside the map read zero and ignore writes
    for (int count = 0; count < 24; count++) begin
      logic [11:0] address;
      address = 12'($urandom());
      if (count < 8) begin
        address = 12'h00C + 12'(count) * 12'h004;
      end
      if (address[11:2] inside {ADDR_ID[11:2], ADDR_STATUS[11:2], ADDR_ERROR[11:2], ADDR_REALM_EN_LO[11:2],
                                ADDR_REALM_EN_HI[11:2], ADDR_KEY_VALID_LO[11:2], ADDR_KEY_VALID_HI[11:2],
                                ADDR_BASE_LO[11:2], ADDR_BASE_HI[11:2], ADDR_KEY_REALM[11:2], ADDR_KEY0[11:2],
                                ADDR_KEY1[11:2], ADDR_KEY2[11:2], ADDR_KEY3[11:2]}) begin
        continue;
      end
      write_register(address, $urandom());
      check_read(address);
    end
    write_register(ADDR_KEY_VALID_LO, 32'hFFFF_FFFF);
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    check_all();

    // error flags set by the pulses and cleared by writing one
    pulse_error(1'b0);
    check_read(ADDR_ERROR);
    pulse_error(1'b1);
    check_read(ADDR_ERROR);
    write_register(ADDR_ERROR, 32'h0000_0000);
    check_read(ADDR_ERROR);
    write_register(ADDR_ERROR, 32'h0000_0001);
    check_read(ADDR_ERROR);
    write_register(ADDR_ERROR, 32'hFFFF_FFFE);
    check_read(ADDR_ERROR);

    // a pulse in the cycle of the clearing write keeps the flag
    pulse_error(1'b0);
    fork
      begin
        @(posedge dut.write_error);
        #0.1;
        err_id_reuse = 1'b1;
        @(posedge clk);
        #0.1;
        err_id_reuse = 1'b0;
      end
    join_none
    write_register(ADDR_ERROR, 32'h0000_0001);
    model_error[0] = 1'b1;
    check_read(ADDR_ERROR);
    write_register(ADDR_ERROR, 32'h0000_0003);
    check_read(ADDR_ERROR);

    // key commits, with traffic that has to drain
    // with fast completions the block is often idle as drain_req rises, while one more request is
    // still being accepted
    for (int count = 0; count < 24; count++) begin
      traffic = count % 3 != 0;
      complete_percent = (count % 2 == 0) ? 95 : 20;
      word = {$urandom(), $urandom()};
      commit_key(6'($urandom()), {word, $urandom(), $urandom()});
      traffic = 1'b0;
      complete_percent = 20;
      check_all();
    end
    for (int count = 0; count < 8; count++) begin
      write_register(ADDR_REALM_EN_LO, $urandom());
      write_register(ADDR_REALM_EN_HI, $urandom());
      check_all();
    end

    // base commits, with traffic and a flush
    for (int count = 0; count < 12; count++) begin
      traffic = count % 3 != 0;
      complete_percent = (count % 2 == 0) ? 95 : 20;
      commit_base(34'({$urandom(), $urandom()}));
      traffic = 1'b0;
      complete_percent = 20;
      check_all();
    end

    // register-port reset in each phase of an access
    for (int step = 0; step < 5; step++) begin
      port_reset_in_phase(step);
      check_all();
    end

    // core reset in each phase of an access
    for (int step = 0; step < 3; step++) begin
      write_register(ADDR_REALM_EN_LO, $urandom());
      write_register(ADDR_KEY0, $urandom());
      core_reset_in_phase(step);
    end

    // a core reset clears the register map, and the first access follows in the first cycle after it
    write_register(ADDR_REALM_EN_LO, $urandom());
    write_register(ADDR_BASE_LO, $urandom());
    write_register(ADDR_BASE_HI, 32'h3);
    commit_key(6'd5, {$urandom(), $urandom(), $urandom(), $urandom()});
    pulse_error(1'b1);
    rst_pin = 1'b0;
    core_cycles(8);
    model_reset();
    @(posedge reg_clk);
    #0.1;
    rst_pin = 1'b1;
    check_all();
    check_read(ADDR_STATUS);
    commit_key(6'd63, {$urandom(), $urandom(), $urandom(), $urandom()});
    commit_key(6'd31, {$urandom(), 96'd0});
    check_all();

    $display("FIGURE key_writes %0d", key_writes);
    $display("FIGURE base_switches %0d", base_switches);
    $display("FIGURE drain_cycles %0d", drain_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    fail("watchdog");
    $finish;
  end

endmodule
