`timescale 1ns/1ps

module tce_tb;

  import tce_tb_aes_pkg::*;

  localparam int READ = 0;
  localparam int WRITE = 1;
  localparam int STORE = 2;
  localparam int BAD = 3;

  localparam int WIN_ENABLE = 1;
  localparam int WIN_KEY = 2;
  localparam int WIN_BASE = 3;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR = 12'h008;
  localparam logic [11:0] REG_REALM_EN_LO = 12'h010;
  localparam logic [11:0] REG_REALM_EN_HI = 12'h014;
  localparam logic [11:0] REG_KEY_VALID_LO = 12'h018;
  localparam logic [11:0] REG_KEY_VALID_HI = 12'h01c;
  localparam logic [11:0] REG_BASE_LO = 12'h020;
  localparam logic [11:0] REG_BASE_HI = 12'h024;
  localparam logic [11:0] REG_KEY_REALM = 12'h030;
  localparam logic [11:0] REG_KEY0 = 12'h040;
  localparam logic [11:0] REG_KEY1 = 12'h044;
  localparam logic [11:0] REG_KEY2 = 12'h048;
  localparam logic [11:0] REG_KEY3 = 12'h04c;
  localparam logic [11:0] REG_REALM_FAULT = 12'h060;

  // the revision under test sets the ID it must read through the design description
`ifdef TCE_ID
  localparam logic [31:0] ID_VALUE = `TCE_ID;
  localparam bit ID_GIVEN = 1'b1;
`else
  localparam logic [31:0] ID_VALUE = 32'd0;
  localparam bit ID_GIVEN = 1'b0;
`endif

  // address[39:17] of the hot, conflict and cold regions
  localparam logic [22:0] HOT_HIGH = 23'h05a5a;
  localparam logic [22:0] POOL_HIGH = 23'h01000;
  localparam logic [22:0] COLD_HIGH = 23'h40000;

  localparam int REG_TIMEOUT = 1500;

  // clocks

  real clk_period_ns = 0.690;
  real reg_period_ns = 5.0;

  // inputs change this long after the rising edge, inside the input delay
  // that the constraints allow (0.28 ns on the north and south edges)
  real drive_ns = 0.1;
  real reg_drive_ns = 0.5;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.690;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // reg_clk edges never coincide with clk edges at the 0.690 ns period
  initial begin
    #1.371;
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // design ports

  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic n_req_valid = 1'b0;
  logic n_req_ready;
  logic [63:0] n_req_data = '0;
  logic n_rd_valid;
  logic n_rd_ready = 1'b1;
  logic [5:0] n_rd_id;
  logic n_rd_beat;
  logic [255:0] n_rd_data;
  logic [127:0] n_rd_tweak;
  logic [1:0] n_rd_verdict;
  logic n_wv_valid;
  logic [5:0] n_wv_id;
  logic [1:0] n_wv_verdict;
  logic n_wt_valid;
  logic [5:0] n_wt_id;
  logic [127:0] n_wt_tweak;

  logic s_mreq_valid;
  logic s_mreq_ready = 1'b1;
  logic s_mreq_write;
  logic [6:0] s_mreq_id;
  logic [33:0] s_mreq_addr;
  logic s_mwd_valid;
  logic s_mwd_ready = 1'b1;
  logic [255:0] s_mwd_data;
  logic s_mwd_last;
  logic s_mrd_valid = 1'b0;
  logic [6:0] s_mrd_id = '0;
  logic s_mrd_beat = 1'b0;
  logic [255:0] s_mrd_data = '0;

  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tce dut (
    .clk(clk),
    .rst_n(rst_n),
    .n_req_valid(n_req_valid),
    .n_req_ready(n_req_ready),
    .n_req_data(n_req_data),
    .n_rd_valid(n_rd_valid),
    .n_rd_ready(n_rd_ready),
    .n_rd_id(n_rd_id),
    .n_rd_beat(n_rd_beat),
    .n_rd_data(n_rd_data),
    .n_rd_tweak(n_rd_tweak),
    .n_rd_verdict(n_rd_verdict),
    .n_wv_valid(n_wv_valid),
    .n_wv_id(n_wv_id),
    .n_wv_verdict(n_wv_verdict),
    .n_wt_valid(n_wt_valid),
    .n_wt_id(n_wt_id),
    .n_wt_tweak(n_wt_tweak),
    .s_mreq_valid(s_mreq_valid),
    .s_mreq_ready(s_mreq_ready),
    .s_mreq_write(s_mreq_write),
    .s_mreq_id(s_mreq_id),
    .s_mreq_addr(s_mreq_addr),
    .s_mwd_valid(s_mwd_valid),
    .s_mwd_ready(s_mwd_ready),
    .s_mwd_data(s_mwd_data),
    .s_mwd_last(s_mwd_last),
    .s_mrd_valid(s_mrd_valid),
    .s_mrd_id(s_mrd_id),
    .s_mrd_beat(s_mrd_beat),
    .s_mrd_data(s_mrd_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // results

  int cycle = 0;
  int max_cycles = 100000;
  int errors = 0;
  string first_error = "";
  string test_name = "workload";

  function automatic void fail(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 25)
      $display("BENCH ERROR at cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  // random numbers (xorshift64*), the same sequence in every simulator

  logic [63:0] prng_state = 64'h9e3779b97f4a7c15;

  // the workload's plan and memory latencies have streams of their own, so
  // that the block's timing does not change what is offered
  logic [63:0] plan_state = 64'h9e3779b97f4a7c15;
  logic [63:0] latency_state = 64'h9e3779b97f4a7c15;

  function automatic logic [63:0] xorshift(input logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state >> 12);
    next = next ^ (next << 25);
    next = next ^ (next >> 27);
    return next;
  endfunction

  function automatic int unsigned scramble(input logic [63:0] state);
    logic [63:0] product;
    product = state * 64'h2545f4914f6cdd1d;
    return product[63:32];
  endfunction

  function automatic int unsigned rnd();
    prng_state = xorshift(prng_state);
    return scramble(prng_state);
  endfunction

  function automatic int unsigned plan_rnd();
    plan_state = xorshift(plan_state);
    return scramble(plan_state);
  endfunction

  function automatic int unsigned latency_rnd();
    latency_state = xorshift(latency_state);
    return scramble(latency_state);
  endfunction

  function automatic int range(input int low, input int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  function automatic logic [255:0] rnd256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = rnd();
    return value;
  endfunction

  function automatic logic [127:0] rnd128();
    return {rnd(), rnd(), rnd(), rnd()};
  endfunction

  // configuration in force

  logic [63:0] realm_en = '0;
  logic [63:0] key_valid = '0;
  logic [127:0] realm_key [64];
  logic [1407:0] realm_schedule [64];
  logic [33:0] base = '0;
  logic [31:0] stage_base_lo = '0;
  logic [31:0] stage_key [3];
  logic [5:0] key_realm = '0;
  logic [1:0] error_expect = '0;

  // commit and enable windows: requests accepted between the request and
  // acknowledge of such a write are checked against both configurations

  bit win_open = 1'b0;
  int win_kind = 0;
  int win_index = -1;
  logic [63:0] win_en_new;
  logic [63:0] win_kv_new;
  int win_realm;
  logic [127:0] win_key_new;
  logic [1407:0] win_schedule_new;
  logic [33:0] win_base_new;
  logic [63:0] win_changing = '0;
  bit win_committed [$];
  bit win_void [$];
  int rec_window [$];
  int rec_serial [$];
  bit rec_before [$];

  // per serial number of an accepted request
  int serial_count = 0;
  int serial_accept [int];
  int serial_done [int];
  int serial_epoch [int];

  // carve-out memory and architectural tags

  logic [511:0] tag_mem [logic [33:0]];
  logic [511:0] arch [logic [28:0]];
  bit region_ref [logic [28:0]];
  bit region_filled [logic [28:0]];
  bit region_resident [logic [28:0]];
  logic [28:0] set_owner [64];
  bit set_owned [64];
  bit set_multi [64];

  function automatic logic [511:0] fresh_tag_line();
    logic [511:0] line;
    logic [3:0] color;
    for (int l = 0; l < 32; l++) begin
      color = 4'(rnd());
      for (int g = 0; g < 4; g++)
        line[16 * l + 4 * g +: 4] = chance(85) ? color : 4'(rnd());
    end
    return line;
  endfunction

  function automatic logic [511:0] mem_line(input logic [33:0] address);
    if (!tag_mem.exists(address))
      tag_mem[address] = fresh_tag_line();
    return tag_mem[address];
  endfunction

  function automatic logic [33:0] carve_line(input logic [28:0] region);
    return base + 34'(region);
  endfunction

  function automatic logic [511:0] arch_line(input logic [28:0] region);
    if (!arch.exists(region))
      arch[region] = mem_line(carve_line(region));
    return arch[region];
  endfunction

  function automatic logic [15:0] line_tags(input logic [33:0] line);
    logic [511:0] tags;
    logic [15:0] granules;
    tags = arch_line(line[33:5]);
    for (int g = 0; g < 4; g++)
      granules[4 * g +: 4] = tags[16 * int'(line[4:0]) + 4 * g +: 4];
    return granules;
  endfunction

  function automatic void arch_store(input logic [33:0] line, input logic [3:0] color);
    logic [511:0] tags;
    tags = arch_line(line[33:5]);
    for (int g = 0; g < 4; g++)
      tags[16 * int'(line[4:0]) + 4 * g +: 4] = color;
    arch[line[33:5]] = tags;
  endfunction

  function automatic void invalidate_regions();
    arch.delete();
    region_ref.delete();
    region_filled.delete();
    region_resident.delete();
    for (int s = 0; s < 64; s++) begin
      set_owned[s] = 1'b0;
      set_multi[s] = 1'b0;
    end
  endfunction

  function automatic void forget_residents(input int set);
    logic [28:0] gone [$];
    foreach (region_resident[region])
      if (int'(region[5:0]) == set)
        gone.push_back(region);
    foreach (gone[i])
      region_resident.delete(gone[i]);
  endfunction

  // expected outcome of a request under the configuration in force or the new one

  function automatic void outcome(input int kind, input logic [33:0] line, input logic [5:0] realm,
                                  input logic [3:0] pointer_tag, input logic [15:0] tags, input bit use_new,
                                  output logic [1:0] verdict, output logic [127:0] tweak);
    logic [63:0] enables;
    logic [63:0] keys;
    logic [1407:0] schedule;
    bit enabled;
    enables = realm_en;
    keys = key_valid;
    schedule = realm_schedule[realm];
    if (use_new) begin
      enables = win_en_new;
      keys = win_kv_new;
      if (win_kind == WIN_KEY && int'(realm) == win_realm)
        schedule = win_schedule_new;
    end
    enabled = enables[realm] && keys[realm];
    tweak = '0;
    if (!enabled)
      verdict = 2'd2;
    else if (kind == STORE)
      verdict = 2'd3;
    else begin
      verdict = (tags == {4{pointer_tag}}) ? 2'd0 : 2'd1;
      tweak = encrypt_expanded(schedule, {72'd0, realm, tags, line});
    end
  endfunction

  // pending requests, by ID

  bit p_busy [64];
  int p_kind [64];
  int p_serial [64];
  int p_accept [64];
  logic [33:0] p_line [64];
  logic [5:0] p_realm [64];
  logic [3:0] p_ptag [64];
  logic [15:0] p_tags [64];
  int p_alts [64];
  int p_mode [64];
  logic [1:0] p_verdict [64][2];
  logic [127:0] p_tweak [64][2];
  bit p_alt_ok [64][2];
  bit p_pinned [64];
  bit p_hot [64];
  bit p_wv_seen [64];
  int p_wv_cycle [64];
  bit p_beat_seen [64][2];
  bit p_mem_beat [64][2];
  bit p_data_read [64];
  logic [255:0] p_data [64][2];
  int pending_count = 0;

  // generator settings

  int g_left = 0;
  int g_rate = 100;
  int g_read = 625;
  int g_write = 312;
  int g_store = 63;
  int g_bad = 0;
  int g_reuse = 0;
  int g_hot = 0;
  int g_pool = 0;
  int g_match = 90;
  int g_disabled = 0;
  bit g_store_hot = 1'b0;
  int g_cold_set_low = 32;
  int g_cold_sets = 16;
  logic [22:0] cold_next = COLD_HIGH;
  logic [28:0] hot_regions [$];
  logic [28:0] pool_regions [$];
  int traffic_realms [$];
  int disabled_realms [$];
  bit offer_pause = 1'b0;
  bit reuse_block = 1'b0;

  // workload plan
  bit g_plan = 1'b0;
  int plan_requests = 0;
  int plan_lines = 0;
  int plan_reads = 0;
  int plan_store_at = 0;
  int plan_write_at = 0;
  int plan_miss_at = 0;
  int plan_misses = 0;
  int plan_dirty_misses = 0;
  int plan_clean_next = 0;
  int plan_dirty_next = 0;
  logic [28:0] plan_dirty [$];
  bit plan_window [logic [28:0]];
  bit set_written_back [64];
  int window_fetches = 0;
  int window_dirty_victims = 0;

  typedef struct {
    int kind;
    logic [33:0] line;
    int realm;
    int ptag;
    int gap;
    int id;
  } directed_t;

  directed_t directed [$];

  // request driver state
  bit offer_taken = 1'b0;
  int offer_kind = 0;
  int offer_realm = 0;
  int last_accept_cycle = 0;
  bit reuse_in_flight = 1'b0;
  int reuse_id = 0;
  int accepted_count = 0;
  int dropped_count = 0;

  // memory model settings and state

  int lat_min = 20;
  int lat_max = 100;
  int beat_spread = 100;
  int mreq_ready_pct = 100;
  int mwd_ready_pct = 100;
  int rd_ready_pct = 100;
  bit mem_hold_all = 1'b0;
  logic [63:0] mem_hold_ids = '0;
  bit reset_noise = 1'b0;

  // latency bounds, zero for none
  int data_bound = 0;
  int tag_bound = 0;
  int tag_lat_min = 20;
  int tag_lat_max = 100;
  int late_beats = 0;
  int data_latency_max = 0;
  int tag_latency_max = 0;

  localparam int SLOTS = 256;
  bit m_used [SLOTS];
  bit m_is_write [SLOTS];
  logic [6:0] m_id [SLOTS];
  logic [33:0] m_addr [SLOTS];
  int m_seq [SLOTS];
  int m_blocker [SLOTS];
  int m_time [SLOTS][2];
  int m_start [SLOTS];
  int m_due [SLOTS];
  bit m_beat_done [SLOTS][2];
  bit m_data_ok [SLOTS];
  logic [511:0] m_wdata [SLOTS];
  int m_active [$];
  int m_write_order [$];
  bit m_seq_done [int];
  int m_last_seq [logic [33:0]];
  int m_next_seq = 0;
  logic [511:0] wd_lines [$];
  logic [255:0] wd_beat0;
  bit wd_half = 1'b0;

  int fetch_count = 0;
  int writeback_count = 0;
  int data_read_count = 0;
  int write_line_count = 0;
  int read_line_count = 0;
  int store_count = 0;

  // figures
  bit measure_on = 1'b0;
  int measure_done [$];
  bit hit_figure_on = 1'b0;
  int hit_latency_max = 0;
  int hit_latency_count = 0;

  // reset bookkeeping
  int core_reset_count = 0;
  int reg_reset_count = 0;
  int edges_in_reset = 0;
  int edges_after_reset = 100;
  int reg_edges_in_reset = 0;

  // macro enables and the accesses that allow them, between quiet points
  typedef struct {
    longint data;
    longint tags;
    longint buffer;
    longint file_reads;
    longint file_writes;
    longint write_clocks;
    longint requests;
    longint reads;
    longint writes;
    longint stores;
    longint fetches;
    longint write_backs;
    longint key_commits;
    longint beats_in;
    longint beats_out;
    longint stalls;
    longint cycles;
  } activity_t;

  activity_t seen = '{default: 0};
  activity_t activity_mark;
  activity_t activity_total = '{default: 0};
  bit activity_marked = 1'b0;
  bit activity_mark_tail = 1'b0;
  bit reg_reset_unsettled = 1'b0;
  int activity_windows = 0;

  // response bookkeeping
  int rd_open_id = -1;
  int last_progress_cycle = 0;
  int stall_limit = 4000;

  // protocol state of the previous edge
  bit prev_rd_hold = 1'b0;
  logic [5:0] prev_rd_id;
  logic prev_rd_beat;
  logic [255:0] prev_rd_data;
  logic [127:0] prev_rd_tweak;
  logic [1:0] prev_rd_verdict;
  bit prev_mreq_hold = 1'b0;
  logic prev_mreq_write;
  logic [6:0] prev_mreq_id;
  logic [33:0] prev_mreq_addr;
  bit prev_mwd_hold = 1'b0;
  logic [255:0] prev_mwd_data;
  logic prev_mwd_last;

  // bench state cleared by a core reset, which also resets the requester
  // and the memory controller that face the block

  function automatic void core_reset_flush();
    for (int id = 0; id < 64; id++) begin
      if (p_busy[id])
        serial_epoch[p_serial[id]] = -3;
      p_busy[id] = 1'b0;
    end
    pending_count = 0;
    rd_open_id = -1;
    foreach (m_active[i])
      m_used[m_active[i]] = 1'b0;
    m_active.delete();
    m_write_order.delete();
    m_last_seq.delete();
    wd_lines.delete();
    wd_half = 1'b0;
    mem_hold_ids = '0;
    reuse_in_flight = 1'b0;
    realm_en = '0;
    key_valid = '0;
    base = '0;
    stage_base_lo = '0;
    for (int i = 0; i < 3; i++)
      stage_key[i] = '0;
    key_realm = '0;
    error_expect = '0;
    if (win_open) begin
      win_void[win_index] = 1'b1;
      win_open = 1'b0;
      win_changing = '0;
      offer_pause = 1'b0;
    end
    invalidate_regions();
    prev_rd_hold = 1'b0;
    prev_mreq_hold = 1'b0;
    prev_mwd_hold = 1'b0;
    activity_marked = 1'b0;
    core_reset_count++;
  endfunction

  always @(negedge rst_n)
    core_reset_flush();

  // realm fault

  // REALM_FAULT may hold any of a set of values: clear, when fault_may_clear is set, or set with one
  // of the realms in fault_realms
  bit fault_may_clear = 1'b1;
  logic [63:0] fault_realms = '0;
  bit fault_window_open = 1'b0;
  logic [63:0] fault_window_realms = '0;

  always @(negedge rst_n) begin
    fault_may_clear = 1'b1;
    fault_realms = '0;
  end

  // a request that may get verdict 2 may set FAULT, and one that surely gets it leaves it set
  function automatic void note_fault(input int id);
    bit may;
    bit must;
    may = 1'b0;
    must = 1'b1;
    for (int a = 0; a < p_alts[id]; a++)
      if (p_verdict[id][a] == 2'd2)
        may = 1'b1;
      else
        must = 1'b0;
    if (!may)
      return;
    if (fault_window_open)
      fault_window_realms[p_realm[id]] = 1'b1;
    if (fault_may_clear)
      fault_realms[p_realm[id]] = 1'b1;
    if (must)
      fault_may_clear = 1'b0;
  endfunction

  function automatic logic [31:0] fault_word(input bit fault, input logic [5:0] realm);
    return fault ? {18'd0, realm, 7'd0, 1'b1} : 32'd0;
  endfunction

  function automatic bit fault_allowed(input logic [31:0] value, input bit may_clear, input logic [63:0] realms);
    if (value === 32'd0)
      return may_clear;
    return value === fault_word(1'b1, value[13:8]) && realms[value[13:8]] === 1'b1;
  endfunction

  function automatic void fault_settle(input logic [31:0] value);
    fault_may_clear = value === 32'd0;
    fault_realms = '0;
    if (value !== 32'd0)
      fault_realms[value[13:8]] = 1'b1;
  endfunction

  function automatic string fault_text(input bit may_clear, input logic [63:0] realms);
    string text;
    text = may_clear ? "clear" : "";
    for (int realm = 0; realm < 64; realm++)
      if (realms[realm])
        text = {text, text.len() > 0 ? ", " : "", $sformatf("realm %0d", realm)};
    return text.len() > 0 ? text : "nothing";
  endfunction

  // acceptance of a request

  function automatic void accept_request();
    logic [63:0] word;
    int id;
    int kind;
    logic [33:0] line;
    logic [5:0] realm;
    logic [3:0] ptag;
    logic [15:0] tags;
    logic [28:0] region;
    int set;
    logic [1:0] verdict_old;
    logic [1:0] verdict_new;
    logic [127:0] tweak_old;
    logic [127:0] tweak_new;

    word = n_req_data;
    id = int'(word[45:40]);
    kind = int'(word[57:56]);
    line = word[39:6];
    realm = word[55:50];
    ptag = word[49:46];
    region = line[33:5];
    set = int'(region[5:0]);
    last_accept_cycle = cycle;
    accepted_count++;
    seen.requests++;
    last_progress_cycle = cycle;

    if (reuse_in_flight && id == reuse_id) begin
      mem_hold_ids[id] = 1'b0;
      reuse_in_flight = 1'b0;
    end
    if (kind == BAD) begin
      error_expect[1] = 1'b1;
      dropped_count++;
      return;
    end
    if (p_busy[id]) begin
      error_expect[0] = 1'b1;
      dropped_count++;
      return;
    end
    if (win_open && win_kind == WIN_BASE)
      fail("bench: request accepted while a base commit was open");
    if (win_open && kind == STORE && win_changing[realm])
      fail("bench: tag store accepted in a realm whose configuration was changing");

    if (kind == READ)
      seen.reads++;
    else if (kind == WRITE)
      seen.writes++;
    else
      seen.stores++;

    tags = line_tags(line);
    p_busy[id] = 1'b1;
    p_kind[id] = kind;
    p_serial[id] = serial_count;
    p_accept[id] = cycle;
    p_line[id] = line;
    p_realm[id] = realm;
    p_ptag[id] = ptag;
    p_tags[id] = tags;
    p_wv_seen[id] = 1'b0;
    p_beat_seen[id][0] = 1'b0;
    p_beat_seen[id][1] = 1'b0;
    p_mem_beat[id][0] = 1'b0;
    p_mem_beat[id][1] = 1'b0;
    p_data_read[id] = 1'b0;
    p_hot[id] = hit_figure_on;
    pending_count++;
    serial_accept[serial_count] = cycle;
    serial_epoch[serial_count] = -2;

    outcome(kind, line, realm, ptag, tags, 1'b0, verdict_old, tweak_old);
    p_alts[id] = 1;
    p_mode[id] = 0;
    p_verdict[id][0] = verdict_old;
    p_tweak[id][0] = tweak_old;
    p_alt_ok[id][0] = 1'b1;
    p_alt_ok[id][1] = 1'b0;
    if (win_open && win_kind != WIN_BASE) begin
      outcome(kind, line, realm, ptag, tags, 1'b1, verdict_new, tweak_new);
      p_mode[id] = (win_kind == WIN_KEY) ? 1 : 2;
      if (verdict_new !== verdict_old || tweak_new !== tweak_old) begin
        p_alts[id] = 2;
        p_verdict[id][1] = verdict_new;
        p_tweak[id][1] = tweak_new;
        p_alt_ok[id][1] = 1'b1;
      end
      if (win_kind == WIN_KEY) begin
        rec_window.push_back(win_index);
        rec_serial.push_back(serial_count);
        rec_before.push_back(1'b0);
      end
    end
    note_fault(id);
    serial_count++;

    // a hit is certain where the region is the only one of its set since the
    // cache was last emptied and its tag line has been used, or where a test
    // has placed it in the cache and no other region of its set came since
    p_pinned[id] = set_owned[set] && !set_multi[set] && set_owner[set] == region && region_filled.exists(region);
    if (region_resident.exists(region))
      p_pinned[id] = region_filled.exists(region);
    else
      forget_residents(set);
    if (!set_owned[set]) begin
      set_owned[set] = 1'b1;
      set_owner[set] = region;
    end else if (set_owner[set] != region)
      set_multi[set] = 1'b1;
    region_ref[region] = 1'b1;

    if (kind == STORE && verdict_old == 2'd3)
      arch_store(line, ptag);
  endfunction

  // response checks

  function automatic bit match_response(input int id, input bit check_verdict, input logic [1:0] verdict,
                                        input bit check_tweak, input logic [127:0] tweak);
    bit keep [2];
    bit any;
    any = 1'b0;
    for (int a = 0; a < 2; a++) begin
      keep[a] = p_alt_ok[id][a] && a < p_alts[id];
      if (keep[a] && check_verdict && p_verdict[id][a] !== verdict)
        keep[a] = 1'b0;
      if (keep[a] && check_tweak && p_tweak[id][a] !== tweak)
        keep[a] = 1'b0;
      any = any | keep[a];
    end
    if (any) begin
      p_alt_ok[id][0] = keep[0];
      p_alt_ok[id][1] = keep[1];
    end
    return any;
  endfunction

  function automatic string expected_text(input int id);
    string text;
    text = $sformatf("verdict %0d tweak %032h", p_verdict[id][0], p_tweak[id][0]);
    if (p_alts[id] == 2)
      text = {text, $sformatf(" or verdict %0d tweak %032h", p_verdict[id][1], p_tweak[id][1])};
    return text;
  endfunction

  function automatic string request_text(input int id);
    return $sformatf("ID %0d (kind %0d, line %09h, realm %0d, pointer tag %h, granule tags %04h, accepted at cycle %0d)",
                     id, p_kind[id], p_line[id], p_realm[id], p_ptag[id], p_tags[id], p_accept[id]);
  endfunction

  function automatic void complete(input int id);
    int serial;
    serial = p_serial[id];
    p_busy[id] = 1'b0;
    pending_count--;
    serial_done[serial] = cycle;
    last_progress_cycle = cycle;
    if (p_alts[id] == 2 && p_mode[id] == 1)
      serial_epoch[serial] = (p_alt_ok[id][0] && p_alt_ok[id][1]) ? -1 : (p_alt_ok[id][1] ? 1 : 0);
    else
      serial_epoch[serial] = (p_mode[id] == 1) ? -1 : 0;
    if (measure_on && p_kind[id] != STORE)
      measure_done.push_back(cycle);
    if (p_kind[id] == READ)
      read_line_count++;
    else if (p_kind[id] == WRITE)
      write_line_count++;
    else
      store_count++;
  endfunction

  function automatic void note_filled(input int id, input logic [1:0] verdict);
    if (verdict != 2'd2)
      region_filled[p_line[id][33:5]] = 1'b1;
  endfunction

  function automatic void check_wv();
    int id;
    int latency;
    if (n_wv_valid === 1'b0)
      return;
    if (n_wv_valid !== 1'b1) begin
      fail("n_wv_valid is unknown");
      return;
    end
    id = int'(n_wv_id);
    if (!p_busy[id] || p_kind[id] == READ || p_wv_seen[id]) begin
      fail($sformatf("n_wv for ID %0d, which has no write or tag store waiting for a verdict", id));
      return;
    end
    latency = cycle - p_accept[id];
    if (latency < 4)
      fail($sformatf("n_wv of %s sampled at edge %0d, before edge 4", request_text(id), latency));
    if (p_pinned[id] && latency != 4)
      fail($sformatf("n_wv of %s, a certain hit, sampled at edge %0d and not at edge 4", request_text(id), latency));
    if (p_pinned[id] && p_hot[id] && p_kind[id] == WRITE) begin
      hit_latency_count++;
      if (latency > hit_latency_max)
        hit_latency_max = latency;
    end
    if (!match_response(id, 1'b1, n_wv_verdict, 1'b0, '0))
      fail($sformatf("n_wv verdict %0d for %s, expected %s", n_wv_verdict, request_text(id), expected_text(id)));
    p_wv_seen[id] = 1'b1;
    p_wv_cycle[id] = cycle;
    note_filled(id, n_wv_verdict);
    if (p_kind[id] == STORE)
      complete(id);
  endfunction

  function automatic void check_wt();
    int id;
    if (n_wt_valid === 1'b0)
      return;
    if (n_wt_valid !== 1'b1) begin
      fail("n_wt_valid is unknown");
      return;
    end
    id = int'(n_wt_id);
    if (!p_busy[id] || p_kind[id] != WRITE) begin
      fail($sformatf("n_wt for ID %0d, which has no write pending", id));
      return;
    end
    if (!p_wv_seen[id] || p_wv_cycle[id] >= cycle) begin
      fail($sformatf("n_wt of %s not at least one cycle after its n_wv", request_text(id)));
      return;
    end
    if (!match_response(id, 1'b0, '0, 1'b1, n_wt_tweak))
      fail($sformatf("n_wt tweak %032h for %s, expected %s", n_wt_tweak, request_text(id), expected_text(id)));
    complete(id);
  endfunction

  function automatic void check_rd();
    int id;
    int beat;
    if (n_rd_valid === 1'b0)
      return;
    if (n_rd_valid !== 1'b1) begin
      fail("n_rd_valid is unknown");
      return;
    end
    if (n_rd_ready !== 1'b1)
      return;
    id = int'(n_rd_id);
    beat = int'(n_rd_beat);
    if (rd_open_id >= 0 && rd_open_id != id) begin
      fail($sformatf("n_rd beat of ID %0d between the two beats of ID %0d", id, rd_open_id));
      rd_open_id = -1;
    end
    if (!p_busy[id] || p_kind[id] != READ || p_beat_seen[id][beat]) begin
      fail($sformatf("n_rd beat %0d for ID %0d, which has no read waiting for that beat", beat, id));
      return;
    end
    if (!p_mem_beat[id][beat])
      fail($sformatf("n_rd beat %0d of %s before the memory returned it", beat, request_text(id)));
    else if (n_rd_data !== p_data[id][beat])
      fail($sformatf("n_rd beat %0d data of %s differs from the memory's", beat, request_text(id)));
    if (!match_response(id, 1'b1, n_rd_verdict, 1'b1, n_rd_tweak))
      fail($sformatf("n_rd beat %0d verdict %0d tweak %032h for %s, expected %s", beat, n_rd_verdict, n_rd_tweak,
                     request_text(id), expected_text(id)));
    if (!p_beat_seen[id][beat ^ 1])
      note_filled(id, n_rd_verdict);
    p_beat_seen[id][beat] = 1'b1;
    if (p_beat_seen[id][beat ^ 1]) begin
      rd_open_id = -1;
      complete(id);
    end else
      rd_open_id = id;
  endfunction

  // memory controller

  function automatic int free_slot();
    for (int s = 0; s < SLOTS; s++)
      if (!m_used[s])
        return s;
    return -1;
  endfunction

  function automatic int new_slot(input bit is_write, input logic [6:0] id, input logic [33:0] address);
    int slot;
    int first;
    int second;
    int order;
    slot = free_slot();
    if (slot < 0) begin
      fail("memory model: more than 256 requests outstanding");
      return -1;
    end
    m_used[slot] = 1'b1;
    m_is_write[slot] = is_write;
    m_id[slot] = id;
    m_addr[slot] = address;
    m_seq[slot] = m_next_seq;
    m_blocker[slot] = m_last_seq.exists(address) ? m_last_seq[address] : -1;
    m_last_seq[address] = m_next_seq;
    m_next_seq++;
    m_beat_done[slot][0] = 1'b0;
    m_beat_done[slot][1] = 1'b0;
    m_start[slot] = cycle;
    if (data_bound > 0) begin
      if (id[6]) begin
        first = cycle + tag_lat_min + int'(latency_rnd() % (tag_lat_max - tag_lat_min + 1));
        m_due[slot] = cycle + tag_bound;
      end else begin
        first = cycle + lat_min + int'(latency_rnd() % (lat_max - lat_min + 1));
        m_due[slot] = cycle + data_bound;
      end
      second = first + int'(latency_rnd() % (beat_spread + 1));
      order = int'(latency_rnd() % 2);
    end else begin
      first = cycle + range(lat_min, lat_max);
      second = first + range(0, beat_spread);
      order = int'(rnd() % 2);
    end
    m_time[slot][order] = first;
    m_time[slot][1 - order] = second;
    m_data_ok[slot] = 1'b0;
    m_active.push_back(slot);
    return slot;
  endfunction

  function automatic void retire_slot(input int slot);
    m_seq_done[m_seq[slot]] = 1'b1;
    m_used[slot] = 1'b0;
    foreach (m_active[i])
      if (m_active[i] == slot) begin
        m_active.delete(i);
        break;
      end
  endfunction

  function automatic bit unblocked(input int slot);
    return m_blocker[slot] < 0 || m_seq_done.exists(m_blocker[slot]);
  endfunction

  // a carve-out address must be the tag line of a region that a request
  // has used since the cache was last emptied
  function automatic void check_carve(input logic [33:0] address, input string what);
    logic [33:0] offset;
    offset = address - base;
    if (offset[33:29] != 5'd0 || !region_ref.exists(offset[28:0]))
      fail($sformatf("%s at %09h, which is not the tag line of any request since the cache was emptied", what, address));
    else if (!arch.exists(offset[28:0]))
      void'(arch_line(offset[28:0]));
  endfunction

  // a write-back in the set since its previous fetch is the dirty victim of
  // the miss that the fetch serves
  function automatic void count_window_miss();
    logic [33:0] offset;
    offset = s_mreq_addr - base;
    if (s_mreq_write)
      set_written_back[offset[5:0]] = 1'b1;
    else begin
      if (plan_window.exists(offset[28:0])) begin
        window_fetches++;
        if (set_written_back[offset[5:0]])
          window_dirty_victims++;
      end
      set_written_back[offset[5:0]] = 1'b0;
    end
  endfunction

  function automatic void sample_mreq();
    int slot;
    int id;
    if (s_mreq_valid === 1'b0 || s_mreq_ready !== 1'b1)
      return;
    if (s_mreq_valid !== 1'b1) begin
      fail("s_mreq_valid is unknown");
      return;
    end
    last_progress_cycle = cycle;
    if (s_mreq_id[6])
      count_window_miss();
    if (s_mreq_write) begin
      writeback_count++;
      seen.write_backs++;
      if (s_mreq_id !== 7'h40)
        fail($sformatf("tag write-back with s_mreq_id %02h", s_mreq_id));
      check_carve(s_mreq_addr, "tag write-back");
      slot = new_slot(1'b1, s_mreq_id, s_mreq_addr);
      if (slot >= 0)
        m_write_order.push_back(slot);
    end else if (s_mreq_id[6]) begin
      fetch_count++;
      seen.fetches++;
      if (s_mreq_id[5:2] !== 4'd0)
        fail($sformatf("tag fetch with s_mreq_id %02h", s_mreq_id));
      check_carve(s_mreq_addr, "tag fetch");
      void'(new_slot(1'b0, s_mreq_id, s_mreq_addr));
    end else begin
      data_read_count++;
      id = int'(s_mreq_id[5:0]);
      if (!p_busy[id] || p_kind[id] != READ || p_data_read[id]) begin
        fail($sformatf("data read for ID %0d, which has no read waiting for one", id));
        return;
      end
      if (s_mreq_addr !== p_line[id])
        fail($sformatf("data read of %s at line %09h", request_text(id), s_mreq_addr));
      p_data_read[id] = 1'b1;
      p_data[id][0] = rnd256();
      p_data[id][1] = rnd256();
      void'(new_slot(1'b0, s_mreq_id, s_mreq_addr));
    end
  endfunction

  function automatic void sample_mwd();
    if (s_mwd_valid === 1'b0 || s_mwd_ready !== 1'b1)
      return;
    if (s_mwd_valid !== 1'b1) begin
      fail("s_mwd_valid is unknown");
      return;
    end
    if (!wd_half) begin
      if (s_mwd_last !== 1'b0)
        fail("s_mwd beat 0 of a write-back with s_mwd_last high");
      wd_beat0 = s_mwd_data;
      wd_half = 1'b1;
    end else begin
      if (s_mwd_last !== 1'b1)
        fail("s_mwd beat 1 of a write-back with s_mwd_last low");
      wd_lines.push_back({s_mwd_data, wd_beat0});
      wd_half = 1'b0;
    end
  endfunction

  function automatic void apply_writes();
    int slot;
    while (m_write_order.size() > 0 && wd_lines.size() > 0) begin
      slot = m_write_order.pop_front();
      m_wdata[slot] = wd_lines.pop_front();
      m_data_ok[slot] = 1'b1;
    end
    for (int i = 0; i < m_active.size(); i++) begin
      slot = m_active[i];
      if (m_is_write[slot] && m_data_ok[slot] && unblocked(slot)) begin
        tag_mem[m_addr[slot]] = m_wdata[slot];
        retire_slot(slot);
        i--;
      end
    end
  endfunction

  // the beat driven now is sampled at the next edge
  function automatic void note_latency(input int slot);
    int latency;
    latency = cycle + 1 - m_start[slot];
    if (cycle + 1 > m_due[slot])
      late_beats++;
    if (m_id[slot][6] && latency > tag_latency_max)
      tag_latency_max = latency;
    if (!m_id[slot][6] && latency > data_latency_max)
      data_latency_max = latency;
  endfunction

  always @(posedge clk) begin
    int eligible [$];
    int pick;
    int slot;
    int beat;
    logic [511:0] content;
    #(drive_ns);
    eligible.delete();
    s_mreq_ready = chance(mreq_ready_pct);
    s_mwd_ready = chance(mwd_ready_pct);
    s_mrd_valid = 1'b0;
    if (!rst_n) begin
      // beats offered during the core reset must be ignored
      if (reset_noise && chance(50)) begin
        s_mrd_valid = 1'b1;
        s_mrd_id = 7'(rnd());
        s_mrd_beat = 1'(rnd());
        s_mrd_data = rnd256();
      end
    end else if (!mem_hold_all) begin
      foreach (m_active[i]) begin
        slot = m_active[i];
        if (!m_is_write[slot] && unblocked(slot) && !(m_id[slot][6] == 1'b0 && mem_hold_ids[m_id[slot][5:0]]))
          for (int b = 0; b < 2; b++)
            if (!m_beat_done[slot][b] && m_time[slot][b] <= cycle)
              eligible.push_back(2 * slot + b);
      end
      if (eligible.size() > 0 && data_bound > 0) begin
        pick = eligible[0];
        foreach (eligible[i])
          if (m_due[eligible[i] / 2] < m_due[pick / 2])
            pick = eligible[i];
      end else if (eligible.size() > 0)
        pick = eligible[rnd() % eligible.size()];
      if (eligible.size() > 0) begin
        slot = pick / 2;
        beat = pick % 2;
        if (data_bound > 0)
          note_latency(slot);
        s_mrd_valid = 1'b1;
        s_mrd_id = m_id[slot];
        s_mrd_beat = 1'(beat);
        if (m_id[slot][6]) begin
          content = mem_line(m_addr[slot]);
          s_mrd_data = content[256 * beat +: 256];
        end else begin
          s_mrd_data = p_data[m_id[slot][5:0]][beat];
          p_mem_beat[m_id[slot][5:0]][beat] = 1'b1;
        end
        m_beat_done[slot][beat] = 1'b1;
        if (m_beat_done[slot][0] && m_beat_done[slot][1])
          retire_slot(slot);
      end
    end
  end

  // read return receiver

  always @(posedge clk) begin
    #(drive_ns);
    n_rd_ready = chance(rd_ready_pct);
  end

  // request driver

  function automatic int pick_free_id();
    int start;
    int id;
    start = int'(rnd() % 64);
    for (int i = 0; i < 64; i++) begin
      id = (start + i) % 64;
      if (!p_busy[id] && !(reuse_in_flight && id == reuse_id))
        return id;
    end
    return -1;
  endfunction

  function automatic logic [28:0] fresh_region();
    logic [5:0] set;
    set = 6'(g_cold_set_low + int'(rnd() % g_cold_sets));
    cold_next = cold_next + 23'd1;
    return {cold_next, set};
  endfunction

  function automatic void offer(input int kind, input logic [33:0] line, input int realm, input int ptag, input int id);
    logic [3:0] pointer_tag;
    logic [15:0] tags;
    tags = line_tags(line);
    if (ptag >= 0)
      pointer_tag = 4'(ptag);
    else if (kind == STORE)
      pointer_tag = 4'(rnd());
    else if (ptag == -1)
      pointer_tag = tags[3:0];
    else
      pointer_tag = tags[3:0] ^ 4'h9;
    n_req_data = {6'd0, 2'(kind), 6'(realm), pointer_tag, 6'(id), line, 6'(rnd())};
    n_req_valid = 1'b1;
    offer_kind = kind;
    offer_realm = realm;
  endfunction

  function automatic void offer_random();
    int pick;
    int kind;
    int realm;
    int id;
    logic [28:0] region;
    bit reuse;
    pick = int'(rnd() % (g_read + g_write + g_store + g_bad));
    if (pick < g_read)
      kind = READ;
    else if (pick < g_read + g_write)
      kind = WRITE;
    else if (pick < g_read + g_write + g_store)
      kind = STORE;
    else
      kind = BAD;

    if (chance(g_disabled) && disabled_realms.size() > 0)
      realm = disabled_realms[rnd() % disabled_realms.size()];
    else
      realm = traffic_realms[rnd() % traffic_realms.size()];
    if (kind == STORE && win_changing[realm])
      kind = READ;

    pick = int'(rnd() % 100);
    if (kind == STORE && g_store_hot && hot_regions.size() > 0)
      region = hot_regions[rnd() % hot_regions.size()];
    else if (pick < g_hot && hot_regions.size() > 0)
      region = hot_regions[rnd() % hot_regions.size()];
    else if (pick < g_hot + g_pool && pool_regions.size() > 0)
      region = pool_regions[rnd() % pool_regions.size()];
    else
      region = fresh_region();

    // an ID in use is offered again only while the memory holds back the
    // original read, so the request is certainly dropped
    reuse = 1'b0;
    id = -1;
    if (kind != BAD && !reuse_in_flight && !reuse_block && !win_open && int'(rnd() % 1000) < g_reuse) begin
      for (int i = 0; i < 64; i++)
        if (p_busy[i] && p_kind[i] == READ && !p_mem_beat[i][0] && !p_mem_beat[i][1] && !mem_hold_ids[i]) begin
          id = i;
          reuse = 1'b1;
          break;
        end
    end
    if (reuse) begin
      mem_hold_ids[id] = 1'b1;
      reuse_in_flight = 1'b1;
      reuse_id = id;
    end else
      id = pick_free_id();
    if (id < 0)
      return;
    offer(kind, {region, 5'(rnd())}, realm, chance(g_match) ? -1 : int'(rnd() % 16), id);
    if (g_left > 0)
      g_left--;
  endfunction

  // misses alternate between the even cold sets, whose lines stay clean, and
  // the odd ones, where every line is made dirty, so half the victims are dirty
  function automatic logic [28:0] plan_cold_region();
    logic [5:0] set;
    if (plan_misses % 2 == 0) begin
      set = 6'(32 + 2 * (plan_clean_next % 16));
      plan_clean_next++;
    end else begin
      set = 6'(33 + 2 * (plan_dirty_next % 16));
      plan_dirty_next++;
      plan_dirty_misses++;
    end
    plan_misses++;
    cold_next = cold_next + 23'd1;
    if (measure_on)
      plan_window[{cold_next, set}] = 1'b1;
    return {cold_next, set};
  endfunction

  function automatic void plan_restart();
    plan_requests = 0;
    plan_lines = 0;
    plan_reads = 0;
    plan_misses = 0;
    plan_dirty_misses = 0;
  endfunction

  // one tag store in each 16 requests, one write in each 3 lines and one
  // miss in each 64 lines, each at a random place in its group
  function automatic void offer_planned();
    int id;
    int kind;
    int realm;
    int ptag;
    logic [28:0] region;
    id = pick_free_id();
    if (id < 0)
      return;
    if (plan_requests % 16 == 0)
      plan_store_at = int'(plan_rnd() % 16);
    region = hot_regions[plan_rnd() % hot_regions.size()];
    if (plan_requests % 16 == plan_store_at) begin
      kind = STORE;
      ptag = int'(plan_rnd() % 16);
      // new line of a dirty set, once filled
      if (plan_dirty.size() > 0 && region_filled.exists(plan_dirty[0]))
        region = plan_dirty.pop_front();
    end else begin
      if (plan_lines % 3 == 0)
        plan_write_at = int'(plan_rnd() % 3);
      if (plan_lines % 64 == 0)
        plan_miss_at = int'(plan_rnd() % 64);
      kind = (plan_lines % 3 == plan_write_at) ? WRITE : READ;
      ptag = (int'(plan_rnd() % 100) < g_match) ? -1 : int'(plan_rnd() % 16);
      if (plan_lines % 64 == plan_miss_at) begin
        region = plan_cold_region();
        if (region[0])
          plan_dirty.push_back(region);
      end
      if (kind == READ)
        plan_reads++;
      plan_lines++;
    end
    plan_requests++;
    realm = traffic_realms[plan_rnd() % traffic_realms.size()];
    offer(kind, {region, 5'(plan_rnd())}, realm, ptag, id);
    if (g_left > 0)
      g_left--;
  endfunction

  always @(posedge clk) begin
    directed_t item;
    int id;
    #(drive_ns);
    if (!rst_n) begin
      n_req_valid = 1'b0;
      offer_taken = 1'b0;
    end else begin
      if (offer_taken) begin
        n_req_valid = 1'b0;
        offer_taken = 1'b0;
      end
      if (!n_req_valid && !offer_pause) begin
        if (directed.size() > 0) begin
          if (cycle - last_accept_cycle >= directed[0].gap) begin
            id = directed[0].id >= 0 ? directed[0].id : pick_free_id();
            if (id >= 0) begin
              item = directed.pop_front();
              offer(item.kind, item.line, item.realm, item.ptag, id);
            end
          end
        end else if (g_left != 0 && chance(g_rate)) begin
          if (g_plan)
            offer_planned();
          else
            offer_random();
        end
      end
    end
  end

  // a lost response or a request never accepted stops the wait for it
  function automatic void check_stall();
    if (pending_count > 0 && cycle - last_progress_cycle > stall_limit) begin
      fail($sformatf("no progress for %0d cycles with %0d requests pending", stall_limit, pending_count));
      for (int id = 0; id < 64; id++)
        if (p_busy[id])
          $display("  pending %s, verdict seen %0d, beats seen %0d%0d, data read %0d, memory beats %0d%0d",
                   request_text(id), p_wv_seen[id], p_beat_seen[id][0], p_beat_seen[id][1], p_data_read[id],
                   p_mem_beat[id][0], p_mem_beat[id][1]);
      abandon_pending();
    end
    if (n_req_valid && cycle - last_accept_cycle > stall_limit && cycle - last_progress_cycle > stall_limit) begin
      fail($sformatf("a request offered for %0d cycles was not accepted", stall_limit));
      last_accept_cycle = cycle;
    end
  endfunction

  // checks at each rising edge of clk

  function automatic void check_quiet();
    if (n_req_ready !== 1'b0 || n_rd_valid !== 1'b0 || n_wv_valid !== 1'b0 || n_wt_valid !== 1'b0
        || s_mreq_valid !== 1'b0 || s_mwd_valid !== 1'b0)
      fail($sformatf("outputs not low around the core reset: n_req_ready %b n_rd_valid %b n_wv_valid %b n_wt_valid %b s_mreq_valid %b s_mwd_valid %b",
                     n_req_ready, n_rd_valid, n_wv_valid, n_wt_valid, s_mreq_valid, s_mwd_valid));
  endfunction

  function automatic void check_stable();
    if (prev_rd_hold && (n_rd_valid !== 1'b1 || n_rd_id !== prev_rd_id || n_rd_beat !== prev_rd_beat
                         || n_rd_data !== prev_rd_data || n_rd_tweak !== prev_rd_tweak || n_rd_verdict !== prev_rd_verdict))
      fail("n_rd dropped or changed a beat before its transfer");
    if (prev_mreq_hold && (s_mreq_valid !== 1'b1 || s_mreq_write !== prev_mreq_write || s_mreq_id !== prev_mreq_id
                           || s_mreq_addr !== prev_mreq_addr))
      fail("s_mreq dropped or changed a request before its transfer");
    if (prev_mwd_hold && (s_mwd_valid !== 1'b1 || s_mwd_data !== prev_mwd_data || s_mwd_last !== prev_mwd_last))
      fail("s_mwd dropped or changed a beat before its transfer");
    prev_rd_hold = n_rd_valid === 1'b1 && n_rd_ready !== 1'b1;
    prev_rd_id = n_rd_id;
    prev_rd_beat = n_rd_beat;
    prev_rd_data = n_rd_data;
    prev_rd_tweak = n_rd_tweak;
    prev_rd_verdict = n_rd_verdict;
    prev_mreq_hold = s_mreq_valid === 1'b1 && s_mreq_ready !== 1'b1;
    prev_mreq_write = s_mreq_write;
    prev_mreq_id = s_mreq_id;
    prev_mreq_addr = s_mreq_addr;
    prev_mwd_hold = s_mwd_valid === 1'b1 && s_mwd_ready !== 1'b1;
    prev_mwd_data = s_mwd_data;
    prev_mwd_last = s_mwd_last;
  endfunction

  function automatic void count_beats();
    seen.cycles++;
    if (s_mrd_valid && !s_mrd_id[6])
      seen.beats_in++;
    if (n_rd_valid === 1'b1 && n_rd_ready === 1'b1)
      seen.beats_out++;
    else if (n_rd_valid === 1'b1)
      seen.stalls++;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      edges_in_reset++;
      edges_after_reset = 0;
      // the outputs are registers with synchronous resets, so the first edge
      // clears them; at power-up the reset has no falling edge and takes one more
      if (edges_in_reset >= (cycle == edges_in_reset ? 3 : 2))
        check_quiet();
    end else begin
      edges_in_reset = 0;
      if (edges_after_reset < 100)
        edges_after_reset++;
      if (edges_after_reset <= 3)
        check_quiet();
      check_stable();
      count_beats();
      sample_mreq();
      sample_mwd();
      apply_writes();
      check_wv();
      check_wt();
      check_rd();
      if (n_req_valid && n_req_ready === 1'b1) begin
        accept_request();
        offer_taken = 1'b1;
      end else if (n_req_ready !== 1'b1 && n_req_ready !== 1'b0)
        fail("n_req_ready is unknown");
      check_stall();
      if (!activity_marked || cycle - last_progress_cycle >= 8)
        activity_point(1'b0);
    end
  end

  // register port

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_edges_in_reset++;
      if (reg_edges_in_reset >= 2 && reg_ack !== 1'b0)
        fail("reg_ack not low while reg_rst_n is low");
    end else
      reg_edges_in_reset = 0;
  end

  // tag stores, and requests that already have two outcomes, in the given realms
  function automatic bit unsettled_pending(input logic [63:0] realms);
    for (int id = 0; id < 64; id++)
      if (p_busy[id] && realms[p_realm[id]] && (p_kind[id] == STORE || p_mode[id] != 0))
        return 1'b1;
    return 1'b0;
  endfunction

  // a request accepted before an enable write is acknowledged may see either value
  function automatic void widen_pending();
    logic [1:0] verdict;
    logic [127:0] tweak;
    for (int id = 0; id < 64; id++)
      if (p_busy[id] && win_changing[p_realm[id]] && !p_wv_seen[id] && !p_beat_seen[id][0] && !p_beat_seen[id][1]) begin
        outcome(p_kind[id], p_line[id], p_realm[id], p_ptag[id], p_tags[id], 1'b1, verdict, tweak);
        p_mode[id] = 2;
        if (verdict !== p_verdict[id][0] || tweak !== p_tweak[id][0]) begin
          p_alts[id] = 2;
          p_verdict[id][1] = verdict;
          p_tweak[id][1] = tweak;
          p_alt_ok[id][1] = 1'b1;
        end
      end
  endfunction

  function automatic void record_pending_as_old();
    for (int id = 0; id < 64; id++)
      if (p_busy[id]) begin
        rec_window.push_back(win_index);
        rec_serial.push_back(p_serial[id]);
        rec_before.push_back(1'b1);
      end
  endfunction

  // opens the window of a commit or enable write before its request rises
  task automatic begin_write(input logic [11:0] address, input logic [31:0] data);
    logic [63:0] enables;
    case ({address[11:2], 2'b00})
      REG_REALM_EN_LO, REG_REALM_EN_HI: begin
        enables = realm_en;
        if (address[2])
          enables[63:32] = data;
        else
          enables[31:0] = data;
        win_kind = WIN_ENABLE;
        win_en_new = enables;
        win_kv_new = key_valid;
        win_changing = enables ^ realm_en;
      end
      REG_KEY3: begin
        win_kind = WIN_KEY;
        win_realm = int'(key_realm);
        win_key_new = {data, stage_key[2], stage_key[1], stage_key[0]};
        win_schedule_new = expand_key(win_key_new);
        win_en_new = realm_en;
        win_kv_new = key_valid;
        win_kv_new[key_realm] = 1'b1;
        win_changing = '0;
        win_changing[key_realm] = 1'b1;
      end
      REG_BASE_HI: begin
        win_kind = WIN_BASE;
        win_base_new = {data[1:0], stage_base_lo};
        win_en_new = realm_en;
        win_kv_new = key_valid;
        win_changing = '1;
        offer_pause = 1'b1;
      end
      default: return;
    endcase
    // a tag store on offer or pending in a changing realm must finish first
    forever begin
      if (!(n_req_valid && (win_kind == WIN_BASE || (offer_kind == STORE && win_changing[offer_realm])))
          && !(win_kind == WIN_ENABLE && unsettled_pending(win_changing)))
        break;
      @(posedge clk);
      #(drive_ns + 0.01);
    end
    win_index = win_committed.size();
    win_committed.push_back(1'b0);
    win_void.push_back(1'b0);
    win_open = 1'b1;
    if (win_kind == WIN_KEY)
      record_pending_as_old();
    if (win_kind == WIN_ENABLE)
      widen_pending();
  endtask

  // the flush of a base commit has written every dirty tag line back
  function automatic void check_flushed();
    logic [511:0] stored;
    if (m_write_order.size() > 0 || wd_lines.size() > 0 || wd_half)
      fail("base commit acknowledged with a tag write-back incomplete");
    foreach (m_active[i])
      if (m_is_write[m_active[i]])
        fail("base commit acknowledged with a tag write-back not yet in memory");
    foreach (arch[region]) begin
      stored = mem_line(carve_line(region));
      if (stored !== arch[region])
        fail($sformatf("after the flush the carve-out tag line of region %08h at %09h holds %0128h, expected %0128h",
                       region, carve_line(region), stored, arch[region]));
    end
  endfunction

  function automatic void close_window(input bit committed);
    if (!win_open)
      return;
    win_open = 1'b0;
    win_committed[win_index] = committed;
    if (committed) begin
      case (win_kind)
        WIN_ENABLE: realm_en = win_en_new;
        WIN_KEY: begin
          realm_key[win_realm] = win_key_new;
          realm_schedule[win_realm] = win_schedule_new;
          key_valid = win_kv_new;
        end
        WIN_BASE: begin
          check_flushed();
          base = win_base_new;
          invalidate_regions();
        end
        default: ;
      endcase
    end
    win_changing = '0;
    offer_pause = 1'b0;
  endfunction

  function automatic void end_write(input logic [11:0] address, input logic [31:0] data);
    case ({address[11:2], 2'b00})
      REG_ERROR: error_expect = error_expect & ~data[1:0];
      REG_REALM_EN_LO, REG_REALM_EN_HI, REG_KEY3, REG_BASE_HI: close_window(1'b1);
      REG_BASE_LO: stage_base_lo = data;
      REG_KEY_REALM: key_realm = data[5:0];
      REG_KEY0: stage_key[0] = data;
      REG_KEY1: stage_key[1] = data;
      REG_KEY2: stage_key[2] = data;
      default: ;
    endcase
  endfunction

  int reg_ack_cycle = 0;
  realtime reg_rise_time = 0.0;

  always @(posedge reg_clk)
    reg_rise_time = $realtime;

  // the next point after a rising edge of reg_clk where the host drives its outputs
  task automatic reg_drive_point();
    if ($realtime < reg_rise_time + reg_drive_ns)
      #(reg_rise_time + reg_drive_ns - $realtime);
    else begin
      @(posedge reg_clk);
      #(reg_drive_ns);
    end
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done);
    int waited;
    int reg_mark;
    int core_mark;
    done = 1'b0;
    rdata = '0;
    if (write && {address[11:2], 2'b00} == REG_KEY3)
      seen.key_commits++;
    if (write)
      begin_write(address, data);
    reg_drive_point();
    while (!reg_rst_n)
      reg_drive_point();
    reg_mark = reg_reset_count;
    core_mark = core_reset_count;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_reset_count != reg_mark)
        return;
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("register access to %03h not acknowledged", address));
        return;
      end
    end
    reg_ack_cycle = cycle;
    rdata = reg_rdata;
    if (write) begin
      // a write crossed by a core reset is resolved by reading it back
      if (core_reset_count != core_mark)
        close_window(1'b0);
      else
        end_write(address, data);
    end
    #(reg_drive_ns);
    if (reg_reset_count != reg_mark)
      return;
    reg_req = 1'b0;

    // The host may change its inputs once reg_req is low, so they are inverted here to show any
    // sample that the block takes after the request has fallen.
    reg_write = ~reg_write;
    reg_addr = ~reg_addr;
    reg_wdata = ~reg_wdata;

    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_reset_count != reg_mark)
        return;
      if (reg_ack === 1'b0)
        break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack of the access to %03h not lowered", address));
        return;
      end
    end
    done = 1'b1;
    reg_reset_unsettled = 1'b0;
  endtask

  // every access goes through one host process
  bit host_busy = 1'b0;
  bit host_start = 1'b0;
  bit host_write;
  logic [11:0] host_address;
  logic [31:0] host_data;
  logic [31:0] host_rdata;
  bit host_done;
  int host_finished = 0;
  event host_event;

  initial
    forever begin
      wait (host_start);
      host_start = 1'b0;
      reg_access(host_write, host_address, host_data, host_rdata, host_done);
      host_finished++;
      ->host_event;
    end

  task automatic host(input bit write, input logic [11:0] address, input logic [31:0] data,
                      output logic [31:0] rdata, output bit done);
    int ticket;
    while (host_busy)
      @(posedge reg_clk);
    host_busy = 1'b1;
    host_write = write;
    host_address = address;
    host_data = data;
    ticket = host_finished;
    host_start = 1'b1;
    while (host_finished == ticket)
      @(host_event);
    rdata = host_rdata;
    done = host_done;
    host_busy = 1'b0;
  endtask

  task automatic reg_wr(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    host(1'b1, address, data, unused, done);
    if (!done)
      fail($sformatf("register write to %03h did not complete", address));
  endtask

  task automatic reg_rd(input logic [11:0] address, output logic [31:0] data);
    bit done;
    host(1'b0, address, '0, data, done);
    if (!done)
      fail($sformatf("register read of %03h did not complete", address));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_rd(address, data);
    if (data !== expected)
      fail($sformatf("register %03h reads %08h, expected %08h", address, data, expected));
  endtask

  // REALM_FAULT

  // reads carry ones on the write data, which a read must leave alone
  task automatic fault_read(output logic [31:0] value);
    bit done;
    host(1'b0, REG_REALM_FAULT, '1, value, done);
    if (!done)
      fail("register read of REALM_FAULT did not complete");
  endtask

  // at rest, the value read must be one the model allows, and becomes the model
  task automatic fault_check();
    logic [31:0] value;
    fault_read(value);
    if (!fault_allowed(value, fault_may_clear, fault_realms))
      fail($sformatf("REALM_FAULT reads %08h, where the requests since its last clear allow %s", value,
                     fault_text(fault_may_clear, fault_realms)));
    fault_settle(value);
  endtask

  task automatic fault_expect(input bit fault, input int realm);
    logic [31:0] value;
    logic [31:0] expected;
    expected = fault_word(fault, 6'(realm));
    fault_read(value);
    if (value !== expected)
      fail($sformatf("REALM_FAULT reads %08h, expected %08h", value, expected));
    else if (!fault_allowed(value, fault_may_clear, fault_realms))
      fail($sformatf("bench: REALM_FAULT %08h is not among the values that the model allows, %s", value,
                     fault_text(fault_may_clear, fault_realms)));
    fault_settle(expected);
  endtask

  task automatic fault_clear();
    reg_wr(REG_REALM_FAULT, 32'h0000_0001);
    fault_settle(32'd0);
  endtask

  // With traffic running, a read shows the value from before or after any request accepted while it
  // was in flight, and a clear may land before or after each of them.
  task automatic fault_sample(output logic [31:0] value);
    logic [63:0] realms;
    bit may_clear;
    int resets;
    resets = core_reset_count;
    may_clear = fault_may_clear;
    realms = fault_realms;
    fault_read(value);
    if (resets == core_reset_count && !fault_allowed(value, may_clear | fault_may_clear, realms | fault_realms))
      fail($sformatf("REALM_FAULT reads %08h in traffic, where the requests allow %s before the read and %s after it",
                     value, fault_text(may_clear, realms), fault_text(fault_may_clear, fault_realms)));
  endtask

  bit fault_watch_on = 1'b0;

  task automatic fault_watch(input int spacing);
    logic [31:0] value;
    bit done;
    while (fault_watch_on) begin
      for (int i = 0; i < spacing && fault_watch_on; i++)
        @(posedge clk);
      if (!fault_watch_on)
        break;

      fault_sample(value);
      fault_window_realms = '0;
      fault_window_open = 1'b1;
      host(1'b1, REG_REALM_FAULT, 32'h0000_0001, value, done);
      fault_window_open = 1'b0;
      if (!done)
        fail("register write of REALM_FAULT did not complete");
      fault_may_clear = 1'b1;
      fault_realms = fault_window_realms;
    end
  endtask

  task automatic load_key(input int realm, input logic [127:0] key);
    reg_wr(REG_KEY_REALM, 32'(realm));
    reg_wr(REG_KEY0, key[31:0]);
    reg_wr(REG_KEY1, key[63:32]);
    reg_wr(REG_KEY2, key[95:64]);
    reg_wr(REG_KEY3, key[127:96]);
  endtask

  task automatic set_enables(input logic [63:0] enables);
    reg_wr(REG_REALM_EN_LO, enables[31:0]);
    reg_wr(REG_REALM_EN_HI, enables[63:32]);
  endtask

  task automatic set_base(input logic [33:0] new_base);
    reg_wr(REG_BASE_LO, new_base[31:0]);
    reg_wr(REG_BASE_HI, {30'd0, new_base[33:32]});
  endtask

  // rewriting the base in force flushes every dirty tag line
  task automatic flush_check();
    set_base(base);
  endtask

  // resets

  task automatic core_reset_pulse(input int cycles);
    @(posedge clk);
    #(drive_ns / 2.0);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(drive_ns / 2.0);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_assert();
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_reset_unsettled = 1'b1;
    reg_reset_count++;
  endtask

  // traffic control

  task automatic send(input int kind, input logic [33:0] line, input int realm, input int ptag, input int gap);
    directed_t item;
    item.kind = kind;
    item.line = line;
    item.realm = realm;
    item.ptag = ptag;
    item.gap = gap;
    item.id = -1;
    directed.push_back(item);
  endtask

  task automatic send_id(input int kind, input logic [33:0] line, input int realm, input int ptag, input int gap,
                         input int id);
    directed_t item;
    item.kind = kind;
    item.line = line;
    item.realm = realm;
    item.ptag = ptag;
    item.gap = gap;
    item.id = id;
    directed.push_back(item);
  endtask

  task automatic wait_sent();
    while (directed.size() > 0 || g_left != 0 || n_req_valid)
      @(posedge clk);
  endtask

  // after a failure, so that one lost response is reported once
  function automatic void abandon_pending();
    for (int id = 0; id < 64; id++) begin
      if (p_busy[id])
        serial_epoch[p_serial[id]] = -3;
      p_busy[id] = 1'b0;
    end
    pending_count = 0;
    rd_open_id = -1;
  endfunction

  // macro enables

  function automatic activity_t activity_now();
    activity_t now;
    now = seen;
    now.data = longint'(fakeram_256x64_use_pkg::enabled);
    now.tags = longint'(fakeram7_64x28_use_pkg::enabled);
    now.buffer = longint'(fakeram7_64x256_use_pkg::enabled);
    now.file_reads = longint'(fakeregfile_64x64_use_pkg::read_enabled);
    now.file_writes = longint'(fakeregfile_64x64_use_pkg::write_enabled);
    now.write_clocks = longint'(fakeregfile_64x64_use_pkg::write_clocks);
    return now;
  endfunction

  function automatic activity_t activity_since(input activity_t mark);
    activity_t used;
    used = activity_now();
    used.data -= mark.data;
    used.tags -= mark.tags;
    used.buffer -= mark.buffer;
    used.file_reads -= mark.file_reads;
    used.file_writes -= mark.file_writes;
    used.write_clocks -= mark.write_clocks;
    used.requests -= mark.requests;
    used.reads -= mark.reads;
    used.writes -= mark.writes;
    used.stores -= mark.stores;
    used.fetches -= mark.fetches;
    used.write_backs -= mark.write_backs;
    used.key_commits -= mark.key_commits;
    used.beats_in -= mark.beats_in;
    used.beats_out -= mark.beats_out;
    used.stalls -= mark.stalls;
    used.cycles -= mark.cycles;
    return used;
  endfunction

  function automatic void add_activity(input activity_t used);
    activity_total.data += used.data;
    activity_total.tags += used.tags;
    activity_total.buffer += used.buffer;
    activity_total.file_reads += used.file_reads;
    activity_total.file_writes += used.file_writes;
    activity_total.cycles += used.cycles;
  endfunction

  // Every lookup, new or replayed, reads all four address-tag macros and four tag-data macros. A fill
  // writes eight tag-data words and one address tag, a victim read-out reads eight tag-data words and
  // at most one address tag, and a tag store writes one tag-data word. Every admitted read or write
  // reads both key macros, a read also its pending-table word, and every replay reads the pending
  // table too. The replays are therefore the pending-table reads left over, and the address-tag
  // count then bounds the register-file reads from below and above.
  function automatic void check_activity(input activity_t used);
    longint replays;
    longint lookups;
    longint allowed;
    replays = used.file_reads - 3 * used.reads - 2 * used.writes;
    lookups = used.requests + replays;
    allowed = 4 * lookups + used.fetches + used.write_backs;
    if (used.tags > allowed)
      fail($sformatf("address-tag macros enabled in %0d cycles, %0d lookups (%0d of them replays), %0d fills and %0d read-outs allow %0d",
                     used.tags, lookups, replays, used.fetches, used.write_backs, allowed));
    else if (used.tags < 4 * lookups + used.fetches)
      fail($sformatf("register files read in %0d cycles, more than %0d admitted reads, %0d admitted writes and the replays of %0d address-tag reads allow",
                     used.file_reads, used.reads, used.writes, used.tags));
    allowed = used.tags + 7 * used.fetches + 8 * used.write_backs + used.stores;
    if (used.data > allowed)
      fail($sformatf("tag-data macros enabled in %0d cycles, %0d address-tag reads, %0d fills, %0d read-outs and %0d tag stores allow %0d",
                     used.data, used.tags, used.fetches, used.write_backs, used.stores, allowed));
    allowed = used.beats_in + used.beats_out + 2 * used.stalls;
    if (used.buffer > allowed)
      fail($sformatf("holding-buffer banks enabled in %0d cycles, %0d beats in, %0d beats out and %0d stalled cycles allow %0d",
                     used.buffer, used.beats_in, used.beats_out, used.stalls, allowed));
    allowed = used.requests + 2 * used.key_commits;
    if (used.file_writes > allowed)
      fail($sformatf("register files written in %0d cycles, %0d requests and %0d key commits allow %0d",
                     used.file_writes, used.requests, used.key_commits, allowed));

    // The pending table's write clock opens for every lookup, replays included, and the key files'
    // for each commit. The write itself needs no more, so further pulses are a gate left open. The
    // block leaves reset two edges after rst_n rises, and every gate stays open until then, which
    // allows each of the three files two pulses in a window that starts there.
    allowed = lookups + 2 * used.key_commits + (activity_mark_tail ? 6 : 0);
    if (used.write_clocks > allowed)
      fail($sformatf("register-file write clocks pulsed in %0d cycles, %0d lookups and %0d key commits allow %0d",
                     used.write_clocks, lookups, used.key_commits, allowed));
  endfunction

  // A window ends only eight cycles after the last event at the ports and outside a register write,
  // so that no operation, flush or key commit has its macro accesses split between two windows. A
  // command that the core took before a register-port reset may still be performed, so no window
  // ends until an access has completed after the reset.
  function automatic bit activity_quiet();
    if (!rst_n || !reg_rst_n || (host_busy && host_write) || reg_reset_unsettled)
      return 1'b0;
    if (pending_count != 0 || n_req_valid || s_mreq_valid === 1'b1 || cycle - last_progress_cycle < 8)
      return 1'b0;
    foreach (m_active[i])
      if (!m_is_write[m_active[i]])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit activity_none(input activity_t used);
    return used.data == 0 && used.tags == 0 && used.buffer == 0 && used.file_reads == 0 && used.file_writes == 0
           && used.requests == 0 && used.fetches == 0 && used.write_backs == 0 && used.key_commits == 0
           && used.beats_in == 0 && used.beats_out == 0 && used.stalls == 0;
  endfunction

  // windows without any access are left open, except at the end of the run
  function automatic void activity_point(input bit closing);
    activity_t used;
    if (!activity_quiet())
      return;
    if (activity_marked) begin
      used = activity_since(activity_mark);
      if (activity_none(used) && !closing)
        return;
      check_activity(used);
      add_activity(used);
      activity_windows++;
    end
    activity_mark = activity_now();
    activity_mark_tail = edges_after_reset < 3;
    activity_marked = 1'b1;
  endfunction

  // Register-file clocks in quiet cycles. No port is due for an access then, so a pulse is a
  // gate left open. Each gate is held open until the block leaves a core reset, two edges after
  // rst_n rises, so the count starts later.
  longint quiet_clocks = 0;
  bit quiet_clocks_held = 1'b0;

  function automatic longint file_clocks();
    return longint'(fakeregfile_64x64_use_pkg::read_clocks + fakeregfile_64x64_use_pkg::write_clocks);
  endfunction

  always @(posedge clk) begin
    #(drive_ns);
    if (rst_n && edges_after_reset >= 4 && activity_quiet()) begin
      if (quiet_clocks_held && file_clocks() != quiet_clocks)
        fail($sformatf("register-file clocks pulsed %0d times in a quiet cycle", file_clocks() - quiet_clocks));
      quiet_clocks = file_clocks();
      quiet_clocks_held = 1'b1;
    end else
      quiet_clocks_held = 1'b0;
  end

  task automatic wait_idle();
    wait_sent();
    while (pending_count > 0)
      @(posedge clk);
  endtask

  task automatic traffic(input int count);
    g_left = count;
    wait_sent();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic [28:0] hot_region(input int set);
    return {HOT_HIGH, 6'(set)};
  endfunction

  function automatic logic [33:0] line_of(input logic [28:0] region, input int index);
    return {region, 5'(index)};
  endfunction

  function automatic void generator_defaults();
    g_left = 0;
    g_rate = 100;
    g_read = 625;
    g_write = 312;
    g_store = 63;
    g_bad = 0;
    g_reuse = 0;
    g_hot = 0;
    g_pool = 0;
    g_match = 90;
    g_disabled = 0;
    g_store_hot = 1'b0;
    g_cold_set_low = 32;
    g_cold_sets = 16;
    lat_min = 20;
    lat_max = 100;
    beat_spread = 100;
    mreq_ready_pct = 100;
    mwd_ready_pct = 100;
    rd_ready_pct = 100;
    hot_regions.delete();
    pool_regions.delete();
    traffic_realms.delete();
    disabled_realms.delete();
    traffic_realms.push_back(1);
  endfunction

  logic [127:0] keys_used [64];

  // realms 1 to 4 carry traffic, and realms 9 (key, no enable), 12 (enable,
  // no key) and 20 (neither) are disabled
  task automatic setup_realms();
    for (int realm = 1; realm <= 4; realm++) begin
      keys_used[realm] = rnd128();
      load_key(realm, keys_used[realm]);
    end
    keys_used[9] = rnd128();
    load_key(9, keys_used[9]);
    set_enables(64'h0000_0000_0000_101e);
    traffic_realms.delete();
    for (int realm = 1; realm <= 4; realm++)
      traffic_realms.push_back(realm);
    disabled_realms.delete();
    disabled_realms.push_back(9);
    disabled_realms.push_back(12);
    disabled_realms.push_back(20);
  endtask

  task automatic warm(input logic [28:0] regions [$]);
    foreach (regions[i])
      send(READ, line_of(regions[i], int'(rnd() % 32)), 1, -1, 0);
    wait_idle();
  endtask

  function automatic void use_hot(input int count);
    hot_regions.delete();
    for (int s = 0; s < count; s++)
      hot_regions.push_back(hot_region(s));
  endfunction

  // consecutive sets from 48 on, each shared by several regions
  function automatic void use_pool(input int sets, input int per_set);
    pool_regions.delete();
    for (int s = 0; s < sets; s++)
      for (int k = 0; k < per_set; k++)
        pool_regions.push_back({POOL_HIGH + 23'(k), 6'(48 + s)});
  endfunction

  // tests

  task automatic test_workload();
    int first;
    int last;
    real per_line;
    logic [28:0] region;
    logic [28:0] dirty_regions [$];
    setup_realms();
    use_hot(32);
    warm(hot_regions);

    // cold sets full, odd ones dirty
    for (int way = 0; way < 4; way++) begin
      for (int set = 32; set < 64; set++) begin
        cold_next = cold_next + 23'd1;
        region = {cold_next, 6'(set)};
        send(READ, line_of(region, int'(rnd() % 32)), 1, -1, 0);
        if (set % 2 == 1)
          dirty_regions.push_back(region);
      end
      wait_idle();
    end
    foreach (dirty_regions[i])
      send(STORE, line_of(dirty_regions[i], int'(rnd() % 32)), 1, int'(rnd() % 16), 0);
    wait_idle();

    g_plan = 1'b1;
    g_rate = 100;
    g_match = 90;
    data_bound = 150;
    tag_bound = 100;
    lat_min = 20;
    lat_max = 143;
    tag_lat_min = 20;
    tag_lat_max = 93;
    beat_spread = 3;
    hit_figure_on = 1'b1;
    g_left = 256;
    while (g_left > 0)
      @(posedge clk);

    // measured window, whole plan groups
    plan_restart();
    late_beats = 0;
    data_latency_max = 0;
    tag_latency_max = 0;
    measure_on = 1'b1;
    g_left = 3072;
    while (g_left > 0)
      @(posedge clk);
    measure_on = 1'b0;
    hit_figure_on = 1'b0;
    wait_idle();
    g_plan = 1'b0;

    $display("workload window: %0d requests, %0d lines, %0d reads, %0d tag stores, %0d misses (%0d in dirty sets)",
             plan_requests, plan_lines, plan_reads, plan_requests - plan_lines, plan_misses, plan_dirty_misses);
    $display("workload window: tag fetches %0d, dirty victims %0d; latency at most %0d cycles for data, %0d for tag lines",
             window_fetches, window_dirty_victims, data_latency_max, tag_latency_max);
    if (late_beats > 0)
      fail($sformatf("memory model: %0d beats returned after their bound", late_beats));
    if (measure_done.size() < 100)
      fail($sformatf("only %0d lines completed in the measured window", measure_done.size()));
    else begin
      first = measure_done[0];
      last = measure_done[measure_done.size() - 1];
      per_line = real'(last - first) / real'(measure_done.size() - 1);
      $display("FIGURE cycles_per_line %0.3f", per_line);
    end
    if (hit_latency_count == 0)
      fail("no write hit in the hot region was measured");
    else
      $display("FIGURE write_hit_latency %0d", hit_latency_max);

    // every S-box lane of the key steps in round units 2 to 4
    max_cycles = 200000;
    set_enables(realm_en | (64'd1 << 62));
    sweep_key_steps(6, 62);
  endtask

  // Byte k of the last words of round keys first to first + 3 is v + k, so over the 256 keys every
  // byte value passes every S-box lane of the key steps that take those round keys. A few reads and
  // writes of the hot regions are tweaked under each key.
  task automatic sweep_key_steps(input int first, input int realm);
    logic [127:0] words;
    logic [127:0] key;
    logic [1407:0] schedule;
    reg_wr(REG_KEY_REALM, 32'(realm));
    for (int v = 0; v < 256; v++) begin
      for (int k = 0; k < 16; k++)
        words[127 - 8 * k -: 8] = 8'(v + k);
      key = key_for_last_words(first, words);
      schedule = expand_key(key);
      for (int j = 0; j < 4; j++)
        if (schedule[128 * (first + j) +: 32] !== words[127 - 32 * j -: 32])
          fail($sformatf("key %032h does not give round key %0d the last word %08h", key, first + j,
                         words[127 - 32 * j -: 32]));
      reg_wr(REG_KEY0, key[31:0]);
      reg_wr(REG_KEY1, key[63:32]);
      reg_wr(REG_KEY2, key[95:64]);
      wait_idle();
      reg_wr(REG_KEY3, key[127:96]);
      for (int i = 0; i < 6; i++)
        send(i % 2 ? WRITE : READ, line_of(hot_regions[rnd() % hot_regions.size()], int'(rnd() % 32)),
             realm, -1, 0);
    end
    wait_idle();
  endtask

  task automatic test_fips();
    logic [127:0] key;
    key = 128'h000102030405060708090a0b0c0d0e0f;
    load_key(5, key);
    set_enables(64'h0000_0000_0000_0020);
    reg_check(REG_KEY_VALID_LO, 32'h0000_0020);
    traffic_realms.delete();
    traffic_realms.push_back(5);
    use_hot(8);
    g_hot = 60;
    g_read = 500;
    g_write = 400;
    g_store = 100;
    g_store_hot = 1'b1;
    g_match = 80;
    traffic(120);
    wait_idle();

    // every S-box lane of the key steps at admission and in round units 0 to 3
    max_cycles = 300000;
    set_enables(realm_en | (64'd1 << 45));
    sweep_key_steps(0, 45);
    sweep_key_steps(4, 45);
    if (realm_key[5] !== key)
      fail("the FIPS 197 key is not the key in force for realm 5");
  endtask

  task automatic test_miss();
    logic [28:0] region;
    setup_realms();
    lat_min = 40;
    lat_max = 100;
    use_hot(16);
    use_pool(2, 6);
    g_hot = 20;
    g_pool = 60;
    g_read = 500;
    g_write = 300;
    g_store = 200;
    g_cold_set_low = 32;
    g_cold_sets = 16;
    traffic(500);

    // requests joining a fill in flight
    for (int n = 0; n < 4; n++) begin
      region = fresh_region();
      for (int i = 0; i < 10; i++)
        send(i % 3 == 2 ? WRITE : READ, line_of(region, int'(rnd() % 32)), 1 + i % 4, -1, 0);
    end

    // more than four tag lines missing at once
    lat_min = 90;
    lat_max = 100;
    for (int i = 0; i < 10; i++)
      send(i % 2 ? WRITE : READ, line_of(fresh_region(), int'(rnd() % 32)), 2, -1, 0);
    wait_idle();
    for (int i = 0; i < 12; i++) begin
      region = {COLD_HIGH + 23'h1000 + 23'(i), 6'(40 + i % 3)};
      send(i % 4 == 3 ? STORE : READ, line_of(region, i), 3, -1, 0);
    end
    wait_idle();

    // dirty victims in the shared sets
    lat_min = 20;
    lat_max = 100;
    g_store = 300;
    g_read = 400;
    g_write = 300;
    g_pool = 90;
    g_hot = 0;
    traffic(400);
    wait_idle();
    if (writeback_count == 0)
      fail("no dirty victim was written back");
    flush_check();
  endtask

  // four tag lines filled one after another into an empty set
  task automatic fill_set(input int set, output logic [28:0] regions [4]);
    for (int k = 0; k < 4; k++) begin
      regions[k] = {POOL_HIGH + 23'h500 + 23'(k), 6'(set)};
      send(READ, line_of(regions[k], k), 1, -1, 0);
      wait_idle();
    end
  endtask

  task automatic test_tagstore();
    logic [28:0] region;
    logic [28:0] victim_set [$];
    logic [28:0] store_regions [4];
    logic [28:0] miss_regions [4];
    logic [33:0] line;
    int set;
    setup_realms();

    // An empty set is filled with four tag lines, each miss right behind a tag store at its write
    // in another set. This is repeated with each line of the store's set, so the store takes every
    // way. The filled set then holds all four lines, so writes to them hit.
    fill_set(24, store_regions);
    foreach (store_regions[k])
      region_resident[store_regions[k]] = 1'b1;
    for (int way = 0; way < 4; way++) begin
      for (int k = 0; k < 4; k++) begin
        miss_regions[k] = {POOL_HIGH + 23'h500 + 23'(k), 6'(25 + way)};
        send(STORE, line_of(store_regions[way], 4 * way + k), 1, int'(rnd() % 16), 0);
        send(WRITE, line_of(miss_regions[k], k), 1, -1, 0);
        wait_idle();
      end
      foreach (miss_regions[k])
        region_resident[miss_regions[k]] = 1'b1;
      foreach (miss_regions[k])
        send(WRITE, line_of(miss_regions[k], 20 + k), 2, -1, 0);
      wait_idle();
    end

    use_hot(16);
    warm(hot_regions);

    // lookups of the same set and word right behind a tag store
    for (int gap = 0; gap < 4; gap++) begin
      line = line_of(hot_regions[gap], 4 * gap);
      send(STORE, line, 1, int'(rnd() % 16), 0);
      send(READ, line, 1, -1, gap);
      send(WRITE, line ^ 34'd1, 1, -1, 0);
      send(READ, line ^ 34'd2, 2, -1, 0);
      send(WRITE, line, 1, -1, 0);
      send(STORE, line ^ 34'd3, 3, int'(rnd() % 16), gap);
      send(READ, line ^ 34'd3, 3, -1, 0);
      send(READ, line_of(hot_regions[gap], 4 * gap + 8), 1, -1, 0);
    end
    wait_idle();

    // a tag store behind a miss to the same set, with the set full
    for (int gap = 0; gap < 4; gap++) begin
      set = 56 + gap;
      victim_set.delete();
      for (int k = 0; k < 4; k++)
        victim_set.push_back({POOL_HIGH + 23'h100 + 23'(k), 6'(set)});
      warm(victim_set);
      for (int k = 0; k < 4; k++) begin
        send(READ, line_of({POOL_HIGH + 23'h200 + 23'(4 * gap + k), 6'(set)}, k), 1, -1, 0);
        send(STORE, line_of(victim_set[k], 2 * k), 1, int'(rnd() % 16), gap);
        send(READ, line_of(victim_set[k], 2 * k), 2, -1, 0);
        send(READ, line_of(victim_set[k], 2 * k + 1), 2, -1, 0);
      end
      wait_idle();
      for (int k = 0; k < 4; k++)
        send(READ, line_of(victim_set[k], 2 * k), 1, -1, 0);
      wait_idle();
    end

    // recolor 0xA to 0x5 with the three neighbours of the tag word set apart
    line = line_of(hot_regions[5], 8);
    send(STORE, line, 1, 4'ha, 0);
    send(STORE, line + 34'd1, 1, 4'h1, 0);
    send(STORE, line + 34'd2, 1, 4'h2, 0);
    send(STORE, line + 34'd3, 1, 4'h3, 0);
    send(READ, line, 1, 4'ha, 0);
    send(STORE, line, 1, 4'h5, 0);
    send(READ, line, 1, 4'h5, 0);
    send(WRITE, line, 1, 4'ha, 0);
    for (int k = 1; k < 4; k++) begin
      send(READ, line + 34'(k), 1, k, 0);
      send(WRITE, line + 34'(k), 1, 4'h5, 0);
    end
    wait_idle();
    for (int k = 0; k < 4; k++)
      send(READ, line + 34'(k), 2, -1, 3);

    // back-to-back tag stores on one word
    line = line_of(hot_regions[6], 20);
    for (int round = 0; round < 3; round++)
      for (int k = 0; k < 4; k++)
        send(STORE, line + 34'(k), 1 + k % 2, int'(rnd() % 16), 0);
    for (int k = 0; k < 4; k++)
      send(READ, line + 34'(k), 1, -1, 0);
    for (int k = 0; k < 4; k++)
      send(STORE, line + 34'(3 - k), 1, int'(rnd() % 16), 0);
    for (int k = 0; k < 4; k++)
      send(WRITE, line + 34'(k), 1, -1, 0);
    wait_idle();

    // write hits in every cycle around a dirty eviction
    for (int offset = 0; offset < 4; offset++) begin
      set = 60 + offset;
      victim_set.delete();
      for (int k = 0; k < 4; k++)
        victim_set.push_back({POOL_HIGH + 23'h300 + 23'(k), 6'(set)});
      warm(victim_set);
      for (int k = 0; k < 4; k++)
        send(STORE, line_of(victim_set[k], k), 1, int'(rnd() % 16), 0);
      wait_idle();
      for (int i = 0; i < offset; i++)
        send(WRITE, line_of(hot_regions[i], i), 1, -1, 0);
      send(READ, line_of({POOL_HIGH + 23'h400 + 23'(offset), 6'(set)}, 0), 1, -1, 0);
      for (int i = 0; i < 24; i++)
        send(WRITE, line_of(hot_regions[i % 16], i), 1 + i % 4, -1, 0);
      wait_idle();
    end

    use_pool(2, 6);
    g_hot = 50;
    g_pool = 50;
    g_read = 400;
    g_write = 300;
    g_store = 300;
    traffic(300);
    wait_idle();
    if (writeback_count == 0)
      fail("no dirty victim was written back");
    flush_check();
  endtask

  // realm 37 carries traffic, and realms 33 (enable, no key) and 50 (key, no enable) are disabled
  task automatic setup_high_realms();
    keys_used[37] = rnd128();
    load_key(37, keys_used[37]);
    keys_used[50] = rnd128();
    load_key(50, keys_used[50]);
    set_enables(realm_en | 64'h0000_0022_0000_0000);
    traffic_realms.push_back(37);
    disabled_realms.push_back(33);
    disabled_realms.push_back(50);
  endtask

  task automatic test_writes();
    logic [28:0] region;
    setup_realms();
    setup_high_realms();
    use_hot(16);
    warm(hot_regions);

    g_read = 0;
    g_write = 1000;
    g_store = 0;
    g_hot = 100;
    traffic(300);
    wait_idle();

    // many writes to one uncached 2 KB region
    for (int n = 0; n < 4; n++) begin
      region = fresh_region();
      for (int i = 0; i < 24; i++)
        send(WRITE, line_of(region, i), 1 + i % 4, i % 5 == 4 ? -2 : -1, 0);
      for (int i = 0; i < 8; i++)
        send(WRITE, line_of(hot_regions[i], i), 1, -1, 0);
    end
    wait_idle();

    g_hot = 80;
    g_read = 100;
    g_write = 850;
    g_store = 50;
    g_store_hot = 1'b1;
    g_disabled = 10;
    traffic(400);
    wait_idle();
  endtask

  task automatic test_reads();
    setup_realms();
    setup_high_realms();
    use_hot(16);
    warm(hot_regions);
    g_read = 1000;
    g_write = 0;
    g_store = 0;
    g_hot = 75;
    g_disabled = 10;
    g_match = 80;
    traffic(300);
    wait_idle();
    rd_ready_pct = 60;
    traffic(300);
    wait_idle();
    rd_ready_pct = 25;
    g_read = 800;
    g_write = 200;
    traffic(200);
    wait_idle();
    rd_ready_pct = 100;
    lat_min = 1;
    lat_max = 150;
    traffic(200);
    wait_idle();
  endtask

  task automatic test_backpressure();
    setup_realms();
    use_hot(16);
    use_pool(2, 6);
    g_hot = 40;
    g_pool = 40;
    g_read = 500;
    g_write = 300;
    g_store = 200;
    g_disabled = 5;
    mreq_ready_pct = 40;
    mwd_ready_pct = 30;
    rd_ready_pct = 70;
    traffic(600);
    wait_idle();
    mreq_ready_pct = 10;
    mwd_ready_pct = 10;
    traffic(150);
    wait_idle();

    // write-back data taken at once while the requests wait, with dirty victims back to back
    mreq_ready_pct = 15;
    mwd_ready_pct = 100;
    rd_ready_pct = 100;
    g_hot = 10;
    g_pool = 90;
    g_read = 300;
    g_write = 300;
    g_store = 400;
    traffic(400);
    wait_idle();
    if (writeback_count == 0)
      fail("no dirty victim was written back");
    flush_check();
  endtask

  task automatic check_register_map();
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_ID | 12'h003, ID_VALUE);
    reg_check(REG_STATUS, 32'd0);
    reg_check(REG_ERROR, {30'd0, error_expect});
    reg_check(REG_REALM_EN_LO, realm_en[31:0]);
    reg_check(REG_REALM_EN_HI, realm_en[63:32]);
    reg_check(REG_KEY_VALID_LO, key_valid[31:0]);
    reg_check(REG_KEY_VALID_HI, key_valid[63:32]);
    reg_check(REG_BASE_LO, base[31:0]);
    reg_check(REG_BASE_HI, {30'd0, base[33:32]});
    reg_check(REG_KEY_REALM, {26'd0, key_realm});
    reg_check(REG_KEY0, 32'd0);
    reg_check(REG_KEY1, 32'd0);
    reg_check(REG_KEY2, 32'd0);
    reg_check(REG_KEY3, 32'd0);
  endtask

  task automatic test_regs();
    logic [33:0] old_base;

    // reset values, read-only and unused addresses
    check_register_map();
    reg_check(12'h00c, 32'd0);
    reg_check(12'h028, 32'd0);
    reg_check(12'h050, 32'd0);
    reg_check(12'hffc, 32'd0);
    reg_wr(REG_ID, 32'hffff_ffff);
    reg_wr(REG_STATUS, 32'hffff_ffff);
    reg_wr(REG_KEY_VALID_LO, 32'hffff_ffff);
    reg_wr(REG_KEY_VALID_HI, 32'hffff_ffff);
    reg_wr(12'h00c, 32'hffff_ffff);
    reg_wr(12'hffc, 32'hffff_ffff);
    reg_wr(REG_ERROR, 32'hffff_ffff);
    reg_wr(REG_KEY_REALM, 32'hffff_ffff);
    reg_wr(REG_REALM_EN_LO, 32'ha5a5_5a5a);
    reg_wr(REG_REALM_EN_HI | 12'h002, 32'h0f0f_f0f0);
    reg_wr(REG_BASE_LO, 32'h1234_5678);
    check_register_map();
    reg_check(12'h00c, 32'd0);
    reg_check(12'hffc, 32'd0);
    set_enables('0);
    reg_wr(REG_KEY_REALM, 32'd0);
    reg_wr(REG_BASE_LO, 32'd0);
    check_register_map();

    setup_realms();
    use_hot(16);
    use_pool(2, 6);
    g_hot = 50;
    g_pool = 30;
    g_read = 500;
    g_write = 350;
    g_store = 150;
    g_disabled = 10;
    g_left = -1;

    // key changes with traffic in the realm
    for (int n = 0; n < 3; n++) begin
      wait_cycles(150);
      keys_used[1 + n] = rnd128();
      load_key(1 + n, keys_used[1 + n]);
    end

    // realm enables in mid-traffic
    wait_cycles(100);
    set_enables(64'h0000_0000_0000_1016);
    wait_cycles(100);
    set_enables(64'h8000_0000_0000_101e);
    wait_cycles(100);
    set_enables(64'h0000_0000_0000_101e);

    // a first key for realm 6 with traffic in it, committed while a new base is staged, which
    // must leave the base in force and the tag lines read from it
    traffic_realms.push_back(6);
    set_enables(64'h0000_0000_0000_105e);
    reg_wr(REG_BASE_LO, 32'h0300_0000);
    wait_cycles(100);
    load_key(6, rnd128());
    reg_check(REG_BASE_LO, base[31:0]);
    reg_check(REG_BASE_HI, {30'd0, base[33:32]});
    for (int i = 0; i < 8; i++)
      send(READ, line_of(fresh_region(), i), 6, -1, 0);

    // carve-out base moved and moved back with traffic in flight
    old_base = base;
    wait_cycles(200);
    set_base(34'h2_0000_4000);
    wait_cycles(300);
    set_base(34'h0_0100_0000);
    wait_cycles(300);
    set_base(old_base);
    reg_check(REG_BASE_LO, old_base[31:0]);
    wait_cycles(200);
    g_left = 0;
    wait_idle();
    check_register_map();

    // pending count with the memory holding every return
    mem_hold_all = 1'b1;
    for (int i = 0; i < 5; i++)
      send(READ, line_of(hot_regions[i], i), 1, -1, 0);
    wait_sent();
    wait_cycles(20);
    reg_check(REG_STATUS, 32'd5);
    mem_hold_all = 1'b0;
    wait_idle();
    reg_check(REG_STATUS, 32'd0);

    // reuse of a pending ID, and type 3
    g_left = 0;
    mem_hold_ids[17] = 1'b1;
    send_id(READ, line_of(hot_regions[1], 1), 1, -1, 0, 17);
    send_id(WRITE, line_of(hot_regions[2], 2), 2, -1, 0, 17);
    send_id(READ, line_of(hot_regions[3], 3), 1, -1, 0, 17);
    wait_sent();
    wait_cycles(10);
    reg_check(REG_ERROR, 32'd1);
    mem_hold_ids[17] = 1'b0;
    wait_idle();
    reg_wr(REG_ERROR, 32'd1);
    reg_check(REG_ERROR, 32'd0);
    send_id(BAD, line_of(hot_regions[4], 4), 1, -1, 0, 23);
    send_id(READ, line_of(hot_regions[4], 4), 1, -1, 0, 23);
    wait_idle();
    reg_check(REG_ERROR, 32'd2);
    reg_wr(REG_ERROR, 32'd2);
    reg_check(REG_ERROR, 32'd0);

    // random reuse with traffic
    g_reuse = 40;
    g_bad = 20;
    g_read = 500;
    g_write = 330;
    g_store = 150;
    traffic(300);
    wait_idle();
    reg_check(REG_ERROR, {30'd0, error_expect});
    reg_wr(REG_ERROR, 32'd3);
    reg_check(REG_ERROR, 32'd0);
    flush_check();
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] written;
    bit done;
    int rise_cycle;
    rise_cycle = 0;
    setup_realms();
    use_hot(16);
    use_pool(2, 6);
    g_hot = 40;
    g_pool = 40;
    g_read = 500;
    g_write = 300;
    g_store = 200;
    g_left = -1;
    wait_cycles(400);

    // reset at its minimum length in mid-traffic, with beats offered in it,
    // a register write waiting through it, and a request and a register
    // access in the first cycle after it
    reset_noise = 1'b1;
    fork
      core_reset_pulse(12);
      begin
        wait (!rst_n);
        host(1'b1, REG_REALM_EN_LO, 32'h0000_101e, data, done);
        if (!done)
          fail("register write during the core reset did not complete");
        if (reg_ack_cycle <= rise_cycle)
          fail("register write acknowledged during the core reset");
      end
      begin
        wait (!rst_n);
        wait (rst_n);
        rise_cycle = cycle;
      end
    join
    reset_noise = 1'b0;
    g_left = 0;
    wait_idle();
    realm_en[31:0] = 32'h0000_101e;
    check_register_map();

    // every realm disabled until a key is committed again
    g_disabled = 0;
    traffic(150);
    wait_idle();
    load_key(1, keys_used[1]);
    traffic(150);
    wait_idle();
    load_key(2, rnd128());
    load_key(3, rnd128());
    load_key(4, rnd128());
    traffic(200);
    wait_idle();

    // a reset while a register write is in flight, once per phase of the access
    for (int phase = 0; phase < 6; phase++) begin
      g_left = -1;
      wait_cycles(50);
      fork
        host(1'b1, REG_REALM_EN_HI, 32'h0000_0f00, data, done);
        begin
          repeat (2 * phase) @(posedge reg_clk);
          core_reset_pulse(12);
        end
      join
      g_left = 0;
      wait_idle();
      reg_rd(REG_REALM_EN_HI, data);
      if (data !== 32'd0 && data !== 32'h0000_0f00)
        fail($sformatf("REALM_EN_HI reads %08h after a write crossed by a core reset", data));
      realm_en = {data, 32'd0};
      reg_check(REG_KEY_VALID_LO, 32'd0);
      traffic(60);
      wait_idle();
      load_key(1, keys_used[1]);
      set_enables(64'h0000_0000_0000_0002);
    end

    // a reset in each clk cycle of a register write, which may then be performed twice
    for (int step = 0; step < 112; step++) begin
      written = 32'(step + 1) << 16;
      fork
        host(1'b1, REG_REALM_EN_HI, written, data, done);
        begin
          reg_drive_point();
          #(clk_period_ns * step + 0.102);
          rst_n = 1'b0;
          #(clk_period_ns * 12.0);
          rst_n = 1'b1;
        end
      join
      reg_rd(REG_REALM_EN_HI, data);
      if (data !== 32'd0 && data !== written)
        fail($sformatf("REALM_EN_HI reads %08h after a write of %08h crossed by a core reset", data, written));
      realm_en = {data, 32'd0};
    end

    // a register access starting in the first reg_clk cycle after the reset
    core_reset_pulse(12);
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_KEY_VALID_LO, 32'd0);
    traffic(40);
    wait_idle();
  endtask

  // a write of REALM_EN_HI cut by a register-port reset may or may not have been performed
  task automatic resolve_enable_hi(input logic [31:0] written);
    logic [31:0] data;
    reg_rd(REG_REALM_EN_HI, data);
    if (data !== realm_en[63:32] && data !== written)
      fail($sformatf("REALM_EN_HI reads %08h after a cut write of %08h over %08h", data, written, realm_en[63:32]));
    close_window(data === written);
  endtask

  task automatic test_reg_reset();
    logic [31:0] data;
    logic [31:0] written;
    logic [31:0] key_valid_read;
    bit done;
    int release_cycle;
    setup_realms();
    use_hot(16);
    g_hot = 60;
    g_read = 500;
    g_write = 350;
    g_store = 150;
    g_left = -1;
    wait_cycles(200);

    // register-port reset in each phase of a write, with traffic running
    for (int phase = 0; phase < 24; phase++) begin
      written = 32'(phase + 1) << 8;
      fork
        host(1'b1, REG_REALM_EN_HI, written, data, done);
        begin
          reg_drive_point();
          #(reg_period_ns * (phase + 1) / 2.0 + 0.3);
          reg_reset_assert();
          #(reg_period_ns * 4.0);
          reg_rst_n = 1'b1;
        end
      join
      resolve_enable_hi(written);
    end
    g_left = 0;
    wait_idle();
    check_register_map();

    // register-port reset during the drain of a key commit
    traffic_realms.push_back(6);
    set_enables(realm_en | 64'h40);
    reg_wr(REG_KEY_REALM, 32'd6);
    reg_wr(REG_KEY0, 32'h0bad_cafe);
    reg_wr(REG_KEY1, 32'h1357_9bdf);
    reg_wr(REG_KEY2, 32'h2468_ace0);
    g_read = 1000;
    g_write = 0;
    g_store = 0;
    g_left = -1;
    wait_cycles(40);
    mem_hold_all = 1'b1;
    release_cycle = 0;
    fork
      host(1'b1, REG_KEY3, 32'hfeed_f00d, data, done);
      begin
        repeat (12) @(posedge reg_clk);
        #(reg_drive_ns / 2.0);
        reg_reset_assert();
        repeat (4) @(posedge reg_clk);
        #(reg_drive_ns / 2.0);
        reg_rst_n = 1'b1;
        reg_rd(REG_KEY_VALID_LO, key_valid_read);
      end
      begin
        repeat (40) @(posedge reg_clk);
        release_cycle = cycle;
        mem_hold_all = 1'b0;
      end
    join
    if (done)
      fail("the key commit cut by the register-port reset was acknowledged");
    if (reg_ack_cycle <= release_cycle)
      fail("the first access after the register-port reset did not wait for the drain");
    if (!key_valid_read[6])
      fail("the key commit that the core had taken was not completed");
    close_window(key_valid_read[6]);
    g_left = 0;
    wait_idle();
    g_read = 500;
    g_write = 350;
    g_store = 150;
    traffic(150);
    wait_idle();

    // both resets together at their minimum lengths, once per clk cycle of a register access
    for (int step = 0; step < 80; step++) begin
      g_left = -1;
      fork
        host(1'b1, REG_REALM_EN_LO, 32'h0000_0002, data, done);
        begin
          reg_drive_point();
          #(clk_period_ns * step + 0.102);
          rst_n = 1'b0;
          reg_reset_assert();
          fork
            #(clk_period_ns * 12.0) rst_n = 1'b1;
            #(reg_period_ns * 4.0) reg_rst_n = 1'b1;
          join
        end
      join
      g_left = 0;
      reg_rd(REG_REALM_EN_LO, data);
      if (data !== 32'd0 && data !== 32'h0000_0002)
        fail($sformatf("REALM_EN_LO reads %08h after both resets", data));
      realm_en = {32'd0, data};
      reg_check(REG_KEY_VALID_LO, 32'd0);
      traffic(8);
      wait_idle();
    end
    load_key(1, keys_used[1]);
    set_enables(64'h0000_0000_0000_0002);
    traffic_realms.delete();
    traffic_realms.push_back(1);
    traffic(100);
    wait_idle();
  endtask

  task automatic test_random();
    int action;
    setup_realms();
    use_hot(12);
    use_pool(4, 6);
    g_hot = range(20, 60);
    g_pool = range(10, 40);
    g_read = range(400, 650);
    g_write = range(200, 400);
    g_store = range(30, 150);
    g_bad = 10;
    g_reuse = 20;
    g_disabled = 8;
    g_match = range(60, 95);
    g_rate = range(50, 100);
    lat_min = range(5, 30);
    lat_max = lat_min + range(10, 120);
    mreq_ready_pct = range(50, 90);
    mwd_ready_pct = range(50, 90);
    rd_ready_pct = range(50, 95);
    g_left = -1;
    for (int n = 0; n < 10; n++) begin
      wait_cycles(range(50, 250));
      action = range(0, 6);
      reuse_block = 1'b1;
      while (reuse_in_flight)
        @(posedge clk);
      case (action)
        0: begin
          keys_used[1 + n % 4] = rnd128();
          load_key(1 + n % 4, keys_used[1 + n % 4]);
        end
        1: set_enables(realm_en ^ (64'h1 << range(1, 4)));
        2: set_enables(64'h0000_0000_0000_101e);
        3: set_base(34'(rnd()) << 8);
        4: flush_check();
        5: begin
          core_reset_pulse(12);
          for (int realm = 1; realm <= 4; realm++)
            load_key(realm, keys_used[realm]);
          set_enables(64'h0000_0000_0000_101e);
        end
        default: reg_check(REG_ID, ID_VALUE);
      endcase
      reuse_block = 1'b0;
    end
    g_left = 0;
    wait_idle();
    reg_check(REG_ERROR, {30'd0, error_expect});
    flush_check();
  endtask

  // realm fault tests

  realtime clk_rise_time = 0.0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  // An access is taken at the first reg_clk edge after reg_req rises, crosses the two-flop
  // synchronizer of the core and is performed in the clk cycle after. Its effect therefore lands at
  // the third clk edge after the first edge behind that reg_clk edge, as does the FAULT of a disabled
  // request accepted at that first edge. The request is accepted offset cycles from there.
  task automatic fault_race(input bit write, input logic [31:0] data, input int offset, input int kind,
                            input int realm, output logic [31:0] rdata);
    realtime port_edge;
    realtime first_edge;
    int id;
    int target;
    bit done;
    repeat (2) @(posedge reg_clk);
    target = -1;
    fork
      host(write, REG_REALM_FAULT, data, rdata, done);
      begin
        @(posedge reg_req);
        port_edge = reg_rise_time + reg_period_ns;
        first_edge = clk_rise_time;
        while (first_edge < port_edge)
          first_edge += clk_period_ns;
        #(first_edge + offset * clk_period_ns - 0.3 - $realtime);
        id = pick_free_id();
        target = cycle + 1;
        offer(kind, line_of(hot_regions[id % hot_regions.size()], id % 32), realm, -1, id);
        @(posedge clk);
        #(drive_ns + 0.01);
        if (last_accept_cycle != target)
          fail($sformatf("bench: the request of the REALM_FAULT race was accepted at cycle %0d, not %0d",
                         last_accept_cycle, target));
      end
    join
    if (!done)
      fail("register access of the REALM_FAULT race did not complete");
    wait_idle();
  endtask

  task automatic race_expect(input bit write, input logic [31:0] data, input int offset, input int kind,
                             input int realm, input logic [31:0] read_expected, input bit fault, input int fault_realm);
    logic [31:0] rdata;
    fault_race(write, data, offset, kind, realm, rdata);
    if (!write && rdata !== read_expected)
      fail($sformatf("REALM_FAULT read with a disabled request accepted %0d cycles from the read reads %08h, expected %08h",
                     offset, rdata, read_expected));
    fault_settle(fault_word(fault, 6'(fault_realm)));
    fault_expect(fault, fault_realm);
  endtask

  // as the register test leaves them, realms 9 (key, no enable), 12 (enable, no key), 20 and 50
  // (neither) are disabled, and their numbers hold each realm bit both set and clear
  task automatic test_realm_fault();
    int kinds [3];
    int realms [3];
    kinds = '{READ, WRITE, STORE};
    realms = '{9, 20, 50};
    generator_defaults();
    traffic_realms = '{1, 2, 3, 4};
    disabled_realms = '{9, 12, 20};
    use_hot(16);

    // left by the traffic, then cleared; other bits ignore writes
    fault_check();
    fault_clear();
    fault_expect(1'b0, 0);
    reg_wr(REG_REALM_FAULT, 32'hffff_fffe);
    fault_expect(1'b0, 0);
    reg_check(REG_REALM_FAULT | 12'h003, 32'd0);
    reg_check(12'h05c, 32'd0);
    reg_check(12'h064, 32'd0);

    // enabled realms, passes, mismatches and tag stores
    for (int i = 0; i < 24; i++)
      send(i % 3, line_of(hot_regions[i % 16], i), 1 + i % 4, i % 4 == 3 ? -2 : -1, 0);
    wait_idle();
    fault_expect(1'b0, 0);

    // type 3 and a reused ID in a disabled realm
    send_id(BAD, line_of(hot_regions[4], 4), 9, -1, 0, 40);
    wait_idle();
    fault_expect(1'b0, 0);
    reg_check(REG_ERROR, 32'd2);
    reg_wr(REG_ERROR, 32'd2);
    mem_hold_ids[41] = 1'b1;
    send_id(READ, line_of(hot_regions[5], 5), 1, -1, 0, 41);
    send_id(WRITE, line_of(hot_regions[6], 6), 12, -1, 0, 41);
    send_id(STORE, line_of(hot_regions[7], 7), 20, 3, 0, 41);
    wait_sent();
    wait_cycles(10);
    fault_expect(1'b0, 0);
    mem_hold_ids[41] = 1'b0;
    wait_idle();
    reg_check(REG_ERROR, 32'd1);
    reg_wr(REG_ERROR, 32'd1);

    // each kind sets FAULT; writing 0 or the other bits keeps it, writing 1 clears it
    foreach (kinds[k]) begin
      send(kinds[k], line_of(hot_regions[k], 3 * k), realms[k], -1, 0);
      wait_idle();
      fault_expect(1'b1, realms[k]);
      reg_wr(REG_REALM_FAULT, 32'd0);
      fault_expect(1'b1, realms[k]);
      reg_wr(REG_REALM_FAULT, 32'hffff_fffe);
      fault_expect(1'b1, realms[k]);
      reg_wr(REG_REALM_FAULT | 12'h003, 32'd1);
      fault_settle(32'd0);
      fault_expect(1'b0, 0);
    end

    // the first realm stays while later disabled requests come, and other writes leave it
    send(WRITE, line_of(hot_regions[8], 1), 20, -1, 0);
    send(READ, line_of(hot_regions[9], 2), 2, -1, 0);
    send(READ, line_of(hot_regions[9], 3), 9, -1, 0);
    send(STORE, line_of(hot_regions[10], 4), 50, 5, 0);
    send(WRITE, line_of(hot_regions[11], 5), 12, -1, 0);
    wait_idle();
    fault_expect(1'b1, 20);
    reg_wr(REG_ERROR, 32'hffff_ffff);
    reg_wr(REG_KEY_REALM, 32'd0);
    reg_wr(12'h064, 32'hffff_ffff);
    reg_wr(12'h05c, 32'hffff_ffff);
    fault_expect(1'b1, 20);
    g_disabled = 60;
    g_left = -1;
    wait_cycles(150);
    fault_expect(1'b1, 20);
    wait_cycles(150);
    fault_expect(1'b1, 20);
    g_left = 0;
    wait_idle();
    fault_expect(1'b1, 20);

    // a set after a clear takes the new realm
    fault_clear();
    send(STORE, line_of(hot_regions[12], 6), 12, 7, 0);
    wait_idle();
    fault_expect(1'b1, 12);
    fault_clear();

    // a read at the edge of a set, to place the access in clk cycles
    race_expect(1'b0, 32'hffff_ffff, -1, READ, 9, fault_word(1'b1, 9), 1'b1, 9);
    fault_clear();
    race_expect(1'b0, 32'hffff_ffff, 0, WRITE, 9, 32'd0, 1'b1, 9);

    // a clear one cycle after a set, in the same cycle and one cycle before
    race_expect(1'b1, 32'd1, -1, STORE, 12, 32'd0, 1'b0, 0);
    send(READ, line_of(hot_regions[13], 7), 9, -1, 0);
    wait_idle();
    fault_expect(1'b1, 9);
    race_expect(1'b1, 32'd1, 0, READ, 12, 32'd0, 1'b1, 12);
    race_expect(1'b1, 32'd1, 1, WRITE, 20, 32'd0, 1'b1, 20);
    race_expect(1'b1, 32'd0, 0, READ, 50, 32'd0, 1'b1, 20);
    fault_clear();
    race_expect(1'b1, 32'd1, 0, STORE, 50, 32'd0, 1'b1, 50);
    fault_clear();
    reg_check(REG_ID, ID_VALUE);
  endtask

  // the core reset clears FAULT, also in mid-traffic and in the cycles before a set
  task automatic test_fault_reset();
    logic [31:0] value;
    int id;
    fault_check();
    generator_defaults();
    setup_realms();
    use_hot(16);
    g_hot = 50;
    g_disabled = 20;
    g_left = -1;
    wait_cycles(300);
    fault_sample(value);
    if (value[0] !== 1'b1)
      fail("REALM_FAULT is not set before the reset, so the reset test proves nothing");
    wait_cycles(100);
    fork
      core_reset_pulse(12);
      begin
        wait (!rst_n);
        g_left = 0;
      end
    join
    wait_idle();
    fault_expect(1'b0, 0);

    // after the reset every realm is disabled
    send(WRITE, line_of(hot_regions[1], 1), 1, -1, 0);
    send(READ, line_of(hot_regions[2], 2), 3, -1, 0);
    wait_idle();
    fault_expect(1'b1, 1);

    // a reset in the cycle after a disabled request is accepted
    fault_clear();
    id = pick_free_id();
    @(posedge clk);
    #(drive_ns + 0.01);
    offer(READ, line_of(hot_regions[3], 3), 4, -1, id);
    @(posedge clk);
    core_reset_pulse(12);
    wait_idle();
    fault_expect(1'b0, 0);

    setup_realms();
    traffic(100);
    wait_idle();
  endtask

  // An access is taken at the first reg_clk edge after reg_req rises and crosses the two-flop
  // synchronizer of the core, so the core latches it at the third clk edge behind that reg_clk edge.
  // The core reset is raised just before that edge and held for twelve cycles, and the access is
  // performed again once the reset has ended.
  task automatic reset_on_latch(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] rdata);
    realtime port_edge;
    realtime latch_edge;
    bit done;
    repeat (2) @(posedge reg_clk);
    fork
      host(write, address, data, rdata, done);
      begin
        @(posedge reg_req);
        port_edge = reg_rise_time + reg_period_ns;
        latch_edge = clk_rise_time;
        while (latch_edge < port_edge)
          latch_edge += clk_period_ns;
        latch_edge += 2 * clk_period_ns;
        #(latch_edge - 0.3 - $realtime);
        rst_n = 1'b0;
        repeat (12) @(posedge clk);
        #(drive_ns / 2.0);
        rst_n = 1'b1;
      end
    join
    if (!done)
      fail($sformatf("register access to %03h crossed by a core reset did not complete", address));
  endtask

  // A core reset on the latch edge of an access to ID or REALM_FAULT leaves FAULT clear and the ID
  // readable, with FAULT set beforehand by a request in realm 20, which no key enables. The predecoded
  // flops that the reset must clear are watched by the checker bound into the register block.
  task automatic test_reset_latch();
    bit writes [4];
    logic [11:0] addresses [4];
    logic [31:0] rdata;
    writes = '{1'b0, 1'b1, 1'b0, 1'b1};
    addresses = '{REG_ID, REG_ID, REG_REALM_FAULT, REG_REALM_FAULT};
    foreach (addresses[i]) begin
      fault_clear();
      send(READ, line_of(hot_regions[i], i), 20, -1, 0);
      wait_idle();
      fault_expect(1'b1, 20);
      reset_on_latch(writes[i], addresses[i], writes[i] ? 32'h0000_0001 : '1, rdata);
      wait_idle();
      if (!writes[i] && rdata !== (addresses[i] == REG_ID ? ID_VALUE : 32'd0))
        fail($sformatf("read of %03h crossed by a core reset on its latch edge gives %08h", addresses[i], rdata));
      reg_check(REG_ID, ID_VALUE);
      fault_expect(1'b0, 0);
    end
  endtask

  // List heads and their write flags. In each round a read misses into each of the four fill slots
  // and a write to the same tag line joins its list, and a fifth read and write go to the retry list
  // together. A head whose flag followed the write that joined would take a write-queue credit for
  // the read, and twenty rounds take more credits than the 4-bit count can hold, whatever earlier
  // traffic left in it.
  task automatic test_join_types();
    logic [28:0] region;
    generator_defaults();
    traffic_realms = '{1, 2, 3, 4};
    lat_min = 30;
    lat_max = 40;
    for (int round = 0; round < 20; round++) begin
      for (int list = 0; list < 5; list++) begin
        region = {COLD_HIGH + 23'h3000 + 23'(8 * round + list), 6'(40 + list)};
        send(READ, line_of(region, 0), 1 + list % 4, -1, 0);
        send(WRITE, line_of(region, 1), 1 + list % 4, -1, 0);
      end
      wait_idle();
    end
    g_write = 1000;
    g_read = 0;
    g_store = 0;
    use_hot(16);
    g_hot = 100;
    traffic(200);
    wait_idle();
  endtask

  // Victim choice of the pseudo-LRU tree in every set. Four lines are filled into each emptied set
  // way by way, then each round touches them with tag stores in an order whose victim is the way
  // touched first, and a miss must write back the line of that way. The rounds read each tree bit
  // from the array both set and clear where it decides the victim.
  logic [33:0] write_back_lines [$];
  bit write_back_watch = 1'b0;

  always @(posedge clk)
    if (write_back_watch && rst_n && s_mreq_valid === 1'b1 && s_mreq_ready === 1'b1 && s_mreq_write === 1'b1)
      write_back_lines.push_back(s_mreq_addr);

  localparam logic [22:0] VICTIM_HIGH = 23'h60000;

  task automatic test_victim_order();
    logic [28:0] ways [64][4];
    logic [33:0] offset;
    int order [4][4];
    bit seen [64];
    int set;
    order = '{'{0, 1, 2, 3}, '{1, 0, 2, 3}, '{2, 3, 0, 1}, '{3, 2, 1, 0}};
    generator_defaults();
    lat_min = 4;
    lat_max = 12;
    beat_spread = 4;
    flush_check();

    for (int way = 0; way < 4; way++) begin
      for (set = 0; set < 64; set++) begin
        ways[set][way] = {VICTIM_HIGH + 23'(way), 6'(set)};
        send(READ, line_of(ways[set][way], way), 1, -1, 0);
      end
      wait_idle();
    end

    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 4; k++)
        for (set = 0; set < 64; set++)
          send(STORE, line_of(ways[set][order[round][k]], 8 + k), 1, int'(rnd() % 16), 0);
      wait_idle();

      write_back_lines.delete();
      write_back_watch = 1'b1;
      for (set = 0; set < 64; set++)
        send(READ, line_of({VICTIM_HIGH + 23'(4 + round), 6'(set)}, 16), 1, -1, 0);
      wait_idle();
      write_back_watch = 1'b0;

      for (set = 0; set < 64; set++)
        seen[set] = 1'b0;
      foreach (write_back_lines[i]) begin
        offset = write_back_lines[i] - base;
        set = int'(offset[5:0]);
        if (seen[set])
          fail($sformatf("victim round %0d: set %0d wrote back a second line, %09h", round, set, write_back_lines[i]));
        else if (offset[28:0] !== ways[set][round])
          fail($sformatf("victim round %0d: set %0d wrote back the tag line of region %08h, expected way %0d, region %08h",
                         round, set, offset[28:0], round, ways[set][round]));
        seen[set] = 1'b1;
      end
      if (write_back_lines.size() != 64)
        fail($sformatf("victim round %0d: %0d write-backs, expected one in each of the 64 sets", round,
                       write_back_lines.size()));
      for (set = 0; set < 64; set++)
        ways[set][round] = {VICTIM_HIGH + 23'(4 + round), 6'(set)};
    end
  endtask

  // The next pointer and write flag of every ID. A write misses, and a read and a write of the same
  // tag line join its list. The head's entry is written when the read joins and read when the head
  // is replayed, and the joining write is the last lookup before that replay, so a flag written at a
  // wrong lookup reads as a write there. Heads come from one half of the IDs and the entries behind
  // them from the other, so that an error on one ID is not undone by another. A read replayed as a
  // write takes a write-queue credit that never comes back, and a write replayed as a read gives
  // back one that it never took. Either way ten rounds move the 4-bit credit count by more than the
  // eight credits of the queue, and the block stops taking requests.
  task automatic test_list_links();
    logic [28:0] region;
    int head;
    int middle;
    int tail;
    generator_defaults();
    traffic_realms = '{1, 2, 3, 4};
    lat_min = 4;
    lat_max = 6;
    beat_spread = 2;
    for (int half = 0; half < 2; half++)
      for (int round = 0; round < 10; round++)
        for (int k = 0; k < 32; k++) begin
          head = 32 * half + k;
          middle = 32 * (1 - half) + k;
          tail = 32 * (1 - half) + (k + 16) % 32;
          region = {COLD_HIGH + 23'h6000 + 23'(64 * round + head), 6'(40 + k % 8)};
          send_id(WRITE, line_of(region, 0), 1 + k % 4, -1, 0, head);
          send_id(READ, line_of(region, 1), 1 + k % 4, -1, 0, middle);
          send_id(WRITE, line_of(region, 2), 1 + k % 4, -1, 0, tail);
          wait_idle();
        end
  endtask

  // Victim choice right behind a hit in the same set, where the hit's touch reaches the tree
  // through the bypass of the hit stage (the next lookup) or of the row register (the one after).
  // Four dirty lines filled into an emptied set way by way leave the tree pointing at way 0. A
  // hit on way 0 then moves the victim to way 2, and a hit on way 2 leaves it at way 0. The sets
  // lie in both halves, because the row bypass compares all six bits of the hit stage's set.
  localparam logic [22:0] BYPASS_HIGH = 23'h61000;

  task automatic test_victim_bypass();
    logic [28:0] ways [4];
    logic [33:0] offset;
    int set;
    int touched;
    int expected;
    int index;
    generator_defaults();
    lat_min = 4;
    lat_max = 12;
    beat_spread = 4;
    flush_check();

    for (int gap = 0; gap < 2; gap++)
      for (int half = 0; half < 2; half++)
        for (int pick = 0; pick < 2; pick++) begin
          index = 4 * gap + 2 * half + pick;
          set = 32 * half + 16 + 2 * gap + pick;
          touched = 2 * pick;
          expected = pick ? 0 : 2;
          for (int way = 0; way < 4; way++) begin
            ways[way] = {BYPASS_HIGH + 23'(4 * index + way), 6'(set)};
            send(READ, line_of(ways[way], way), 1, -1, 0);
            wait_idle();
          end
          for (int way = 0; way < 4; way++)
            send(STORE, line_of(ways[way], 8 + way), 1, int'(rnd() % 16), 0);
          wait_idle();

          write_back_lines.delete();
          write_back_watch = 1'b1;
          send(READ, line_of(ways[touched], 16), 1, -1, 0);
          send(READ, line_of({BYPASS_HIGH + 23'h100 + 23'(index), 6'(set)}, 17), 1, -1, gap);
          wait_idle();
          write_back_watch = 1'b0;
          if (write_back_lines.size() != 1)
            fail($sformatf("victim bypass, set %0d: %0d write-backs after a hit on way %0d and a miss %0d cycles behind, expected one",
                           set, write_back_lines.size(), touched, gap));
          else begin
            offset = write_back_lines[0] - base;
            if (offset[28:0] !== ways[expected])
              fail($sformatf("victim bypass, set %0d: a miss %0d cycles behind a hit on way %0d wrote back region %08h, expected way %0d, region %08h",
                             set, gap, touched, offset[28:0], expected, ways[expected]));
          end
        end
  endtask

  // A write in the realm whose key is being committed, accepted at each edge around the one where
  // the commit reaches the core. One accepted before n_req_ready falls for the drain must be
  // tweaked under the old key, although it may not yet show as pending when the drain begins.
  bit race_watch = 1'b0;
  bit race_ready_fell = 1'b0;

  always @(posedge clk)
    if (race_watch && n_req_ready !== 1'b1)
      race_ready_fell = 1'b1;

  task automatic test_key_race();
    logic [127:0] key;
    logic [31:0] rdata;
    realtime port_edge;
    realtime first_edge;
    int id;
    int serial;
    int early_count;
    bit early;
    bit done;
    generator_defaults();
    traffic_realms = '{1, 2, 3, 4};
    use_hot(16);
    early_count = 0;
    for (int offset = 0; offset < 8; offset++) begin
      key = rnd128();
      reg_wr(REG_KEY_REALM, 32'd1);
      reg_wr(REG_KEY0, key[31:0]);
      reg_wr(REG_KEY1, key[63:32]);
      reg_wr(REG_KEY2, key[95:64]);
      wait_idle();
      repeat (2) @(posedge reg_clk);
      early = 1'b0;
      serial = -1;
      race_ready_fell = 1'b0;
      race_watch = 1'b1;
      fork
        host(1'b1, REG_KEY3, key[127:96], rdata, done);
        begin
          @(posedge reg_req);
          port_edge = reg_rise_time + reg_period_ns;
          first_edge = clk_rise_time;
          while (first_edge < port_edge)
            first_edge += clk_period_ns;
          #(first_edge + offset * clk_period_ns - 0.3 - $realtime);
          id = pick_free_id();
          offer(WRITE, line_of(hot_regions[offset], offset), 1, -1, id);
          while (serial < 0) begin
            @(posedge clk);
            #(drive_ns + 0.01);
            if (p_busy[id] && p_accept[id] == cycle) begin
              serial = p_serial[id];
              early = !race_ready_fell;
            end
          end
        end
      join
      race_watch = 1'b0;
      if (!done)
        fail("key commit of the drain race did not complete");
      wait_idle();
      if (early) begin
        early_count++;
        if (serial_epoch[serial] != 0)
          fail($sformatf("key commit: a write accepted at cycle %0d, before n_req_ready fell for the drain, was not tweaked under the old key",
                         serial_accept[serial]));
      end
    end
    if (early_count == 0)
      fail("key commit race: no write was accepted before the drain");
  endtask

  // end of run

  task automatic check_windows();
    int last_old_done;
    int first_new_accept;
    int serial;
    for (int w = 0; w < win_committed.size(); w++) begin
      if (win_void[w])
        continue;
      last_old_done = -1;
      first_new_accept = -1;
      foreach (rec_window[i]) begin
        if (rec_window[i] != w)
          continue;
        serial = rec_serial[i];
        if (serial_epoch[serial] == -3)
          continue;
        if (rec_before[i] || serial_epoch[serial] == 0) begin
          if (serial_done.exists(serial) && serial_done[serial] > last_old_done)
            last_old_done = serial_done[serial];
        end else if (serial_epoch[serial] == 1) begin
          if (!win_committed[w])
            fail($sformatf("request accepted at cycle %0d tweaked under a key that was never committed", serial_accept[serial]));
          if (first_new_accept < 0 || serial_accept[serial] < first_new_accept)
            first_new_accept = serial_accept[serial];
        end
      end
      if (first_new_accept >= 0 && last_old_done >= first_new_accept)
        fail($sformatf("key commit: a request under the new key was accepted at cycle %0d, before one under the old key completed at cycle %0d",
                       first_new_accept, last_old_done));
    end
  endtask

  task automatic finish_run();
    g_left = 0;
    wait_idle();
    fault_check();
    while (cycle - last_progress_cycle < 8)
      @(posedge clk);
    #(drive_ns);
    activity_point(1'b1);
    check_windows();
    if (pending_count != 0)
      fail($sformatf("%0d requests still pending at the end", pending_count));
    if (m_active.size() != 0 || m_write_order.size() != 0 || wd_lines.size() != 0 || wd_half)
      fail("memory requests or write data left unmatched at the end");
    $display("requests accepted %0d, dropped %0d; lines read %0d, written %0d; tag stores %0d",
             accepted_count, dropped_count, read_line_count, write_line_count, store_count);
    $display("memory: data reads %0d, tag fetches %0d, tag write-backs %0d; cycles %0d",
             data_read_count, fetch_count, writeback_count, cycle);
    $display("macro enables in %0d windows of %0d cycles: tag data %0d, address tags %0d, holding buffer %0d, register-file reads %0d and writes %0d",
             activity_windows, activity_total.cycles, activity_total.data, activity_total.tags, activity_total.buffer,
             activity_total.file_reads, activity_total.file_writes);
    if (activity_windows == 0)
      fail("no window between two quiet points to check the macro enables in");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, the first: %s", errors, first_error);
    $finish;
  endtask

  // vectors written by the reference model, after one comment line
  task automatic check_vector_file();
    int fd;
    int count;
    int fields;
    string text;
    logic [127:0] key;
    logic [127:0] plaintext;
    logic [127:0] ciphertext;
    count = 0;
    fd = $fopen("tests/cases/tweak_vectors.txt", "r");
    if (fd == 0) begin
      fail("tests/cases/tweak_vectors.txt cannot be read");
      return;
    end
    while ($fgets(text, fd) > 0) begin
      if (text.len() == 0 || text.getc(0) == 8'h23)
        continue;
      fields = $sscanf(text, "%h %h %h", key, plaintext, ciphertext);
      if (fields != 3)
        continue;
      count++;
      if (encrypt(key, plaintext) !== ciphertext)
        fail($sformatf("AES model differs from the reference vector: key %032h plaintext %032h", key, plaintext));
    end
    $fclose(fd);
    if (count == 0)
      fail("no tweak vectors read");
  endtask

  int seed = 1;

  initial
    if (!ID_GIVEN)
      fail("no expected ID: the bench needs the define TCE_ID");

  initial begin
    for (int id = 0; id < 64; id++) begin
      p_busy[id] = 1'b0;
      realm_key[id] = '0;
      realm_schedule[id] = expand_key('0);
      keys_used[id] = '0;
    end
    for (int s = 0; s < SLOTS; s++)
      m_used[s] = 1'b0;
    for (int i = 0; i < 3; i++)
      stage_key[i] = '0;
    invalidate_regions();
    generator_defaults();

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    prng_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'hbf58476d1ce4e5b9);
    for (int i = 0; i < test_name.len(); i++)
      prng_state = (prng_state ^ 64'(test_name.getc(i))) * 64'h100000001b3;
    plan_state = prng_state ^ 64'h6a09e667f3bcc908;
    latency_state = prng_state ^ 64'hbb67ae8584caa73b;
    void'(rnd());

    // AES model against FIPS 197, appendix B and appendix C.1
    if (self_check() != 0)
      fail("AES model fails the FIPS 197 examples");
    check_vector_file();

    // both resets from time 0
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (5) @(posedge reg_clk);
    #(reg_drive_ns / 2.0);
    reg_rst_n = 1'b1;
    @(posedge clk);
    #(drive_ns / 2.0);
    rst_n = 1'b1;
    wait_cycles(4);

    case (test_name)
      "workload": begin
        fault_watch_on = 1'b1;
        fork
          begin
            test_workload();
            fault_watch_on = 1'b0;
          end
          fault_watch(2000);
        join
      end
      "fips": test_fips();
      "miss": begin
        test_miss();
        test_join_types();
        test_list_links();
      end
      "tagstore": begin
        test_tagstore();
        test_victim_order();
        test_victim_bypass();
      end
      "writes": test_writes();
      "reads": test_reads();
      "backpressure": test_backpressure();
      "regs": begin
        test_regs();
        test_realm_fault();
        test_key_race();
      end
      "core_reset": begin
        test_core_reset();
        test_fault_reset();
        test_reset_latch();
      end
      "reg_reset": test_reg_reset();
      "random": begin
        fault_watch_on = 1'b1;
        fork
          begin
            test_random();
            fault_watch_on = 1'b0;
          end
          fault_watch(300);
        join
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  always @(posedge clk)
    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: the test is still running after %0d cycles", max_cycles));
      $display("BENCH FAIL: %0d errors, the first: %s", errors, first_error);
      $finish;
    end

endmodule

`ifdef TCE_PREDECODE
// Each predecoded flop of the register block must equal its compare of the command registers in the
// execute cycle and be clear in every other cycle. The flops and the command registers load at the
// rising edge of clk, so they are compared at the falling edge, from the first edge of the core reset
// on. The checker is bound into the block by module name, so a netlist without the block leaves it out.
module tce_regs_predecode_check (
  input logic        clk,
  input logic        rst_n,
  input logic [2:0]  core_state,
  input logic        command_write,
  input logic [9:0]  command_addr,
  input logic [31:0] command_wdata,
  input logic        id_execute,
  input logic        realm_fault_execute,
  input logic        clear_realm_fault
);

  localparam logic [2:0] CORE_EXECUTE = 3'd1;
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_REALM_FAULT = 10'h018;

  bit armed = 1'b0;
  logic execute;
  logic id_compare;
  logic fault_compare;
  logic clear_compare;

  always @(posedge clk)
    if (rst_n === 1'b0)
      armed = 1'b1;

  always @(negedge clk)
    if (armed) begin
      execute = core_state === CORE_EXECUTE;
      id_compare = execute && command_addr === WORD_ID;
      fault_compare = execute && command_addr === WORD_REALM_FAULT;
      clear_compare = fault_compare && command_write === 1'b1 && command_wdata[0] === 1'b1;
      if (id_execute !== id_compare)
        $error("id_execute is %b, the command in state %0d at %03h gives %b", id_execute, core_state,
               {command_addr, 2'b00}, id_compare);
      if (realm_fault_execute !== fault_compare)
        $error("realm_fault_execute is %b, the command in state %0d at %03h gives %b", realm_fault_execute,
               core_state, {command_addr, 2'b00}, fault_compare);
      if (clear_realm_fault !== clear_compare)
        $error("clear_realm_fault is %b, the command in state %0d at %03h gives %b", clear_realm_fault,
               core_state, {command_addr, 2'b00}, clear_compare);
    end

endmodule

bind tce_regs tce_regs_predecode_check u_predecode_check (
  .clk                 (clk),
  .rst_n               (rst_n),
  .core_state          (core_state),
  .command_write       (command_write),
  .command_addr        (command_addr),
  .command_wdata       (command_wdata),
  .id_execute          (id_execute),
  .realm_fault_execute (realm_fault_execute),
  .clear_realm_fault   (clear_realm_fault)
);
`endif
