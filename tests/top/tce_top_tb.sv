`timescale 1ns/1ps

module tce_top_tb;

  import tce_tb_aes_pkg::*;

  localparam int READ = 0;
  localparam int WRITE = 1;
  localparam int STORE = 2;

  localparam logic [1:0] PASS = 2'd0;
  localparam logic [1:0] MISMATCH = 2'd1;
  localparam logic [1:0] STORED = 2'd3;

  localparam logic [11:0] REG_REALM_EN_LO = 12'h010;
  localparam logic [11:0] REG_KEY_REALM = 12'h030;
  localparam logic [11:0] REG_KEY0 = 12'h040;

  // tag lines T0 to T4 of the order case share set ORDER_SET
  localparam logic [5:0] ORDER_SET = 6'd21;
  localparam logic [22:0] ORDER_HIGH = 23'h00123;

  // workload regions, address[39:17]
  localparam logic [22:0] HOT_HIGH = 23'h02a00;
  localparam logic [22:0] COLD_HIGH = 23'h30000;

  localparam int WARM_CYCLES = 2000;

  // clocks and ports

  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial forever #0.345 clk = ~clk;

  initial begin
    #1.371;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // the core reset falls after time 0, so that the reset synchronizer sees an edge before the first clk edge
  logic rst_n = 1'b1;
  initial #0.1 rst_n = 1'b0;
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

  tce dut (.*);

  // failures

  int cycle = 0;
  int errors = 0;
  int case_errors = 0;
  string case_first = "";

  function automatic void fail(input string text);
    errors++;
    case_errors++;
    if (case_errors == 1)
      case_first = text;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  // random numbers, a 64-bit LCG whose high half is used

  logic [63:0] lcg = 64'h853c49e6748fea9b;

  function automatic int unsigned random32();
    lcg = lcg * 64'h5851f42d4c957f2d + 64'h14057b7ef767814f;
    return lcg[63:32];
  endfunction

  function automatic int below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = random32();
    return value;
  endfunction

  // keys of realms 0 and 1

  logic [127:0] realm_key [2];
  logic [1407:0] realm_schedule [2];

  // carve-out contents at base 0

  function automatic logic [511:0] carve_init(input logic [33:0] tag_line);
    logic [511:0] content;
    logic [31:0] mix;
    logic [22:0] step;
    step = tag_line[28:6] - ORDER_HIGH;
    if (tag_line[33:29] == 5'd0 && tag_line[5:0] == ORDER_SET && step < 23'd5)
      return {128{4'(step + 23'd3)}};
    for (int l = 0; l < 32; l++) begin
      mix = (tag_line[31:0] * 32'h9e3779b1) ^ (32'(l) * 32'h85ebca6b);
      mix = mix ^ (mix >> 13);
      content[16 * l +: 16] = {4{mix[3:0]}} ^ ((mix[9:8] == 2'd0) ? 16'h0a00 : 16'h0000);
    end
    return content;
  endfunction

  logic [511:0] carve [logic [33:0]];
  logic [15:0] stored [logic [33:0]];

  function automatic logic [511:0] carve_read(input logic [33:0] tag_line);
    if (!carve.exists(tag_line))
      carve[tag_line] = carve_init(tag_line);
    return carve[tag_line];
  endfunction

  // the tags of the last tag store accepted, else the carve-out colours
  function automatic logic [15:0] tags_of(input logic [33:0] line);
    logic [511:0] content;
    if (stored.exists(line))
      return stored[line];
    content = carve_init({5'd0, line[33:5]});
    return content[16 * int'(line[4:0]) +: 16];
  endfunction

  // pending requests

  typedef struct {
    bit busy;
    int kind;
    logic [33:0] line;
    logic [5:0] realm;
    logic [3:0] pointer_tag;
    logic [15:0] tags;
    logic [1:0] verdict;
    logic [127:0] tweak;
    int accepted;
    int verdict_cycle;
    int memory_done;
    bit data_asked;
    bit [1:0] memory_beats;
    bit [1:0] beats;
    logic [511:0] data;
  } request_t;

  request_t pending [64];
  string label [64];
  int pending_count = 0;
  int read_open = -1;

  function automatic string describe(input int id);
    return $sformatf("%s (ID %0d, line %09h, realm %0d, pointer tag %h, accepted at %0d)", label[id], id,
                     pending[id].line, pending[id].realm, pending[id].pointer_tag, pending[id].accepted);
  endfunction

  function automatic string expected(input int id);
    return $sformatf("verdict %0d tweak %032h (tags %04h)", pending[id].verdict, pending[id].tweak, pending[id].tags);
  endfunction

  // figures of the workload
  bit window_on = 1'b0;
  int window_lines = 0;
  int window_first = -1;
  int window_last = -1;
  longint window_pending = 0;
  int window_cycles = 0;
  int window_reads = 0;
  int window_writes = 0;
  int window_stores = 0;
  int window_fetches = 0;
  int window_write_backs = 0;
  int return_max = 0;
  int read_latency_max = 0;
  int tag_return_max = 0;
  int window_beats = 0;
  int ids_full_cycles = 0;
  int request_stall_cycles = 0;

  // ID hold times, acceptance to release, of the requests that leave in the window
  longint hold_sum [3] = '{0, 0, 0};
  int hold_count [3] = '{0, 0, 0};
  longint read_return_sum = 0;
  longint read_leave_sum = 0;
  int read_leave_min = -1;
  int write_hold_min = -1;

  function automatic void accept(input logic [63:0] word);
    int id;
    request_t request;
    id = int'(word[45:40]);
    if (pending[id].busy) begin
      fail($sformatf("ID %0d accepted again while %s is pending", id, describe(id)));
      return;
    end
    request = '{default: '0};
    request.busy = 1'b1;
    request.kind = int'(word[57:56]);
    request.line = word[39:6];
    request.pointer_tag = word[49:46];
    request.realm = word[55:50];
    request.accepted = cycle;
    request.tags = tags_of(request.line);
    if (request.realm > 6'd1 || request.kind > STORE)
      fail($sformatf("bench: request word %016h outside the configuration", word));
    if (request.kind == STORE) begin
      request.verdict = STORED;
      stored[request.line] = {4{request.pointer_tag}};
    end else begin
      request.verdict = (request.tags == {4{request.pointer_tag}}) ? PASS : MISMATCH;
      request.tweak = encrypt_expanded(realm_schedule[request.realm[0]],
                                       {72'd0, request.realm, request.tags, request.line});
    end
    pending[id] = request;
    pending_count++;
    if (window_on)
      case (request.kind)
        READ: window_reads++;
        WRITE: window_writes++;
        default: window_stores++;
      endcase
  endfunction

  function automatic void complete(input int id);
    int held;
    int returned;
    int left;
    pending[id].busy = 1'b0;
    pending_count--;
    if (!window_on)
      return;
    held = cycle - pending[id].accepted;
    hold_sum[pending[id].kind] += longint'(held);
    hold_count[pending[id].kind]++;
    if (pending[id].kind == STORE)
      return;
    if (pending[id].kind == WRITE && (write_hold_min < 0 || held < write_hold_min))
      write_hold_min = held;
    window_lines++;
    if (window_first < 0)
      window_first = cycle;
    window_last = cycle;
    if (pending[id].kind == READ) begin
      returned = pending[id].memory_done - pending[id].accepted;
      left = cycle - pending[id].memory_done;
      read_return_sum += longint'(returned);
      read_leave_sum += longint'(left);
      if (read_leave_min < 0 || left < read_leave_min)
        read_leave_min = left;
      if (returned > return_max)
        return_max = returned;
      if (held > read_latency_max)
        read_latency_max = held;
    end
  endfunction

  // north responses

  function automatic void check_write_verdict();
    int id;
    id = int'(n_wv_id);
    if (!pending[id].busy || pending[id].kind == READ || pending[id].verdict_cycle != 0) begin
      fail($sformatf("n_wv for ID %0d, which waits for no verdict", id));
      return;
    end
    pending[id].verdict_cycle = cycle;
    if (n_wv_verdict !== pending[id].verdict)
      fail($sformatf("n_wv of %s: verdict %0d, expected %s", describe(id), n_wv_verdict, expected(id)));
    if (pending[id].kind == STORE)
      complete(id);
  endfunction

  function automatic void check_write_tweak();
    int id;
    id = int'(n_wt_id);
    if (!pending[id].busy || pending[id].kind != WRITE || pending[id].verdict_cycle == 0) begin
      fail($sformatf("n_wt for ID %0d, which has no write past its verdict", id));
      return;
    end
    if (n_wt_tweak !== pending[id].tweak)
      fail($sformatf("n_wt of %s: tweak %032h, expected %s", describe(id), n_wt_tweak, expected(id)));
    complete(id);
  endfunction

  function automatic void check_read_beat();
    int id;
    int beat;
    id = int'(n_rd_id);
    beat = int'(n_rd_beat);
    if (read_open >= 0 && read_open != id)
      fail($sformatf("n_rd beat of ID %0d between the beats of ID %0d", id, read_open));
    if (!pending[id].busy || pending[id].kind != READ || pending[id].beats[beat]) begin
      fail($sformatf("n_rd beat %0d for ID %0d, which waits for no such beat", beat, id));
      read_open = -1;
      return;
    end
    if (!pending[id].memory_beats[beat] || n_rd_data !== pending[id].data[256 * beat +: 256])
      fail($sformatf("n_rd beat %0d of %s: data differs from the memory's", beat, describe(id)));
    if (n_rd_verdict !== pending[id].verdict || n_rd_tweak !== pending[id].tweak)
      fail($sformatf("n_rd beat %0d of %s: verdict %0d tweak %032h, expected %s", beat, describe(id), n_rd_verdict,
                     n_rd_tweak, expected(id)));
    pending[id].beats[beat] = 1'b1;
    pending[id].verdict_cycle = cycle;
    if (pending[id].beats == 2'b11) begin
      read_open = -1;
      complete(id);
    end else
      read_open = id;
  endfunction

  // memory controller

  int tag_answer_first = -1;
  int tag_fetches = 0;
  int tag_fetch_last = 0;

  typedef struct {
    logic [6:0] id;
    logic [33:0] address;
    int issued;
    int due0;
    int due1;
    bit [1:0] sent;
  } response_t;

  response_t responses [$];
  logic [33:0] write_back_address [$];
  logic [511:0] write_back_data [$];
  logic [255:0] write_beat0;
  bit write_half = 1'b0;

  // latencies from the s_mreq transfer to the first beat, and the spread to the second
  int data_latency = 17;
  int tag_latency_min = 106;
  int tag_latency_max = 106;
  int beat_gap_min = 1;
  int beat_gap_max = 1;
  bit beat0_first = 1'b1;

  // bounded mode: data reads answered against their acceptance on n_req, and every beat
  // booked on an s_mrd cycle of its own, held by its s_mreq_id, when its request arrives
  bit bounded = 1'b0;
  int return_bound = 136;
  int slot_owner [int];

  function automatic int last_free(input int low, input int high);
    for (int slot = high; slot >= low; slot--)
      if (!slot_owner.exists(slot))
        return slot;
    return -1;
  endfunction

  function automatic int first_free(input int low);
    int slot;
    slot = low;
    while (slot_owner.exists(slot))
      slot++;
    return slot;
  endfunction

  function automatic void move_data_beat(input int id, input int from, input int to);
    foreach (responses[i])
      if (responses[i].id == 7'(id)) begin
        if (responses[i].due0 == from)
          responses[i].due0 = to;
        else
          responses[i].due1 = to;
      end
    slot_owner.delete(from);
    slot_owner[to] = id;
  endfunction

  // a tag beat keeps its cycle and moves a data beat booked there to an earlier free cycle, so
  // that tag lines stay within their 40 to 90 cycles and the read within its bound
  function automatic int claim_for_tag(input int target);
    int slot;
    int earlier;
    slot = target;
    while (slot_owner.exists(slot)) begin
      if (slot_owner[slot] < 64) begin
        earlier = last_free(cycle + 1, slot - 1);
        if (earlier >= 0) begin
          move_data_beat(slot_owner[slot], slot, earlier);
          break;
        end
      end
      slot++;
    end
    slot_owner[slot] = int'(s_mreq_id);
    return slot;
  endfunction

  function automatic void book(input int first, input int second);
    response_t response;
    response.id = s_mreq_id;
    response.address = s_mreq_addr;
    response.issued = cycle;
    response.sent = 2'b00;
    if (beat0_first || below(2) == 0) begin
      response.due0 = first;
      response.due1 = second;
    end else begin
      response.due0 = second;
      response.due1 = first;
    end
    responses.push_back(response);
  endfunction

  // the later beat on the last free cycle within the bound, the other 0 to 2 cycles ahead of it;
  // a read that reaches s_mreq too late for that takes the first free cycles, and the bound check
  // reports it
  function automatic void book_data_read(input int id);
    int earliest;
    int second;
    int first;
    earliest = cycle + 1;
    second = last_free(earliest, pending[id].accepted + return_bound);
    if (second < 0)
      second = first_free(earliest);
    slot_owner[second] = id;
    first = last_free(earliest, second - below(3));
    if (first < 0)
      first = first_free(earliest);
    slot_owner[first] = id;
    book(first, second);
  endfunction

  function automatic void book_tag_fetch();
    int first;
    int second;
    first = claim_for_tag(cycle + tag_latency_min + below(tag_latency_max - tag_latency_min + 1));
    second = claim_for_tag(first + beat_gap_min + below(beat_gap_max - beat_gap_min + 1));
    book(first, second);
  endfunction

  function automatic void schedule_response(input int first);
    response_t response;
    int second;
    second = first + beat_gap_min + below(beat_gap_max - beat_gap_min + 1);
    response.id = s_mreq_id;
    response.address = s_mreq_addr;
    response.issued = cycle;
    response.sent = 2'b00;
    if (beat0_first || below(2) == 0) begin
      response.due0 = first;
      response.due1 = second;
    end else begin
      response.due0 = second;
      response.due1 = first;
    end
    responses.push_back(response);
  endfunction

  function automatic void take_memory_request();
    int id;
    if (s_mreq_write) begin
      if (s_mreq_id !== 7'h40)
        fail($sformatf("tag write-back with s_mreq_id %02h", s_mreq_id));
      write_back_address.push_back(s_mreq_addr);
      if (window_on)
        window_write_backs++;
    end else if (s_mreq_id[6]) begin
      if (s_mreq_id[5:2] !== 4'd0)
        fail($sformatf("tag fetch with s_mreq_id %02h", s_mreq_id));
      if (bounded)
        book_tag_fetch();
      else
        schedule_response(cycle + tag_latency_min + below(tag_latency_max - tag_latency_min + 1));
      tag_fetches++;
      tag_fetch_last = cycle;
      if (window_on)
        window_fetches++;
    end else begin
      id = int'(s_mreq_id[5:0]);
      if (!pending[id].busy || pending[id].kind != READ || pending[id].data_asked
          || s_mreq_addr !== pending[id].line) begin
        fail($sformatf("data read of line %09h for ID %0d, which waits for no such read", s_mreq_addr, id));
        return;
      end
      pending[id].data_asked = 1'b1;
      pending[id].data = {random256(), random256()};
      if (bounded)
        book_data_read(id);
      else
        schedule_response(cycle + data_latency);
    end
  endfunction

  function automatic void take_write_beat();
    if (s_mwd_last !== write_half)
      fail($sformatf("s_mwd_last %b on beat %0d of a write-back", s_mwd_last, write_half));
    if (!write_half)
      write_beat0 = s_mwd_data;
    else
      write_back_data.push_back({s_mwd_data, write_beat0});
    write_half = !write_half;
  endfunction

  // write-backs land in request order once their data is in
  function automatic void land_write_backs();
    while (write_back_address.size() > 0 && write_back_data.size() > 0)
      carve[write_back_address.pop_front()] = write_back_data.pop_front();
  endfunction

  // a tag fetch waits for a write-back of its line that is still without data
  function automatic bit fetch_blocked(input logic [33:0] address);
    foreach (write_back_address[i])
      if (write_back_address[i] == address)
        return 1'b1;
    return 1'b0;
  endfunction

  // one beat a cycle, the earliest due first; in bounded mode a data beat goes exactly on its
  // booked cycle, and a tag beat held by a write-back takes the next cycle that no data beat booked
  function automatic void drive_memory();
    int pick;
    int pick_beat;
    int due;
    int best;
    int id;
    bit booked;
    logic [511:0] line;
    pick = -1;
    pick_beat = 0;
    best = 0;
    booked = 1'b0;
    s_mrd_valid = 1'b0;
    foreach (responses[i])
      for (int beat = 0; beat < 2; beat++) begin
        due = (beat == 1) ? responses[i].due1 : responses[i].due0;
        if (booked || responses[i].sent[beat] || due > cycle + 1)
          continue;
        if (bounded && !responses[i].id[6]) begin
          pick = i;
          pick_beat = beat;
          booked = 1'b1;
          continue;
        end
        if (responses[i].id[6] && fetch_blocked(responses[i].address))
          continue;
        if (pick < 0 || due < best) begin
          pick = i;
          pick_beat = beat;
          best = due;
        end
      end
    slot_owner.delete(cycle + 1);
    if (pick < 0)
      return;
    if (window_on)
      window_beats++;
    s_mrd_valid = 1'b1;
    s_mrd_id = responses[pick].id;
    s_mrd_beat = 1'(pick_beat);
    if (responses[pick].id[6])
      line = carve_read(responses[pick].address);
    else begin
      id = int'(responses[pick].id[5:0]);
      line = pending[id].data;
      pending[id].memory_beats[pick_beat] = 1'b1;
      if (pending[id].memory_beats == 2'b11) begin
        pending[id].memory_done = cycle + 1;
        if (bounded && cycle + 1 - pending[id].accepted > return_bound)
          fail($sformatf("second beat of %s back %0d cycles after acceptance, over the bound of %0d", describe(id),
                         cycle + 1 - pending[id].accepted, return_bound));
      end
    end
    s_mrd_data = line[256 * pick_beat +: 256];
    if (responses[pick].id[6] && tag_answer_first < 0)
      tag_answer_first = cycle + 1;
    responses[pick].sent[pick_beat] = 1'b1;
    if (responses[pick].sent != 2'b11)
      return;
    if (responses[pick].id[6] && window_on && cycle + 1 - responses[pick].issued > tag_return_max)
      tag_return_max = cycle + 1 - responses[pick].issued;
    responses.delete(pick);
  endfunction

  // request driver

  typedef struct {
    int at;
    int kind;
    logic [33:0] line;
    int realm;
    int pointer_tag;
    int id;
    string name;
  } offer_t;

  offer_t plan [$];
  bit offer_taken = 1'b0;
  bit workload_on = 1'b0;
  int next_id = 0;

  function automatic int free_id();
    int id;
    for (int i = 0; i < 64; i++) begin
      id = (next_id + i) % 64;
      if (!pending[id].busy) begin
        next_id = (id + 1) % 64;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic void present(input offer_t offer);
    n_req_data = {6'd0, 2'(offer.kind), 6'(offer.realm), 4'(offer.pointer_tag), 6'(offer.id), offer.line, 6'(random32())};
    n_req_valid = 1'b1;
    label[offer.id] = offer.name;
  endfunction

  function automatic void drive_request();
    offer_t offer;
    if (offer_taken) begin
      n_req_valid = 1'b0;
      offer_taken = 1'b0;
    end
    if (n_req_valid)
      return;
    if (plan.size() > 0) begin
      if (plan[0].at > cycle + 1)
        return;
      offer = plan[0];
      if (offer.id < 0)
        offer.id = free_id();
      if (offer.id < 0 || pending[offer.id].busy)
        return;
      void'(plan.pop_front());
      present(offer);
    end else if (workload_on)
      offer_workload();
  endfunction

  // clocked bench: sample at the edge, drive 100 ps after it

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (s_mreq_valid === 1'b1 && s_mreq_ready)
        take_memory_request();
      if (s_mwd_valid === 1'b1 && s_mwd_ready)
        take_write_beat();
      land_write_backs();
      if (n_wv_valid === 1'b1)
        check_write_verdict();
      if (n_wt_valid === 1'b1)
        check_write_tweak();
      if (n_rd_valid === 1'b1 && n_rd_ready)
        check_read_beat();
      if (n_req_valid && n_req_ready === 1'b1) begin
        accept(n_req_data);
        offer_taken = 1'b1;
      end
      if (window_on) begin
        window_cycles++;
        window_pending += longint'(pending_count);
        if (pending_count == 64)
          ids_full_cycles++;
        if (n_req_valid && n_req_ready !== 1'b1)
          request_stall_cycles++;
      end
    end
    #0.1;
    if (rst_n) begin
      drive_memory();
      drive_request();
    end
  end

  // register port, four-phase on reg_clk

  task automatic wait_ack(input logic level);
    int waited;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== level && waited < 3000);
    if (reg_ack !== level)
      fail($sformatf("reg_ack did not go to %b on the access to %03h", level, reg_addr));
  endtask

  task automatic reg_put(input logic [11:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    #0.5;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_ack(1'b1);
    #0.5;
    reg_req = 1'b0;
    wait_ack(1'b0);
  endtask

  task automatic configure();
    for (int realm = 0; realm < 2; realm++) begin
      reg_put(REG_KEY_REALM, 32'(realm));
      for (int word = 0; word < 4; word++)
        reg_put(REG_KEY0 + 12'(4 * word), realm_key[realm][32 * word +: 32]);
    end
    reg_put(REG_REALM_EN_LO, 32'h0000_0003);
  endtask

  // core reset and a fresh carve-out, as software sets up after one
  task automatic restart();
    @(posedge clk);
    #0.05;
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    for (int id = 0; id < 64; id++)
      pending[id] = '{default: '0};
    pending_count = 0;
    read_open = -1;
    responses.delete();
    slot_owner.delete();
    tag_answer_first = -1;
    tag_fetches = 0;
    tag_fetch_last = 0;
    write_back_address.delete();
    write_back_data.delete();
    write_half = 1'b0;
    carve.delete();
    stored.delete();
    plan.delete();
    n_req_valid = 1'b0;
    offer_taken = 1'b0;
    s_mrd_valid = 1'b0;
    #0.05;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    configure();
    repeat (8) @(posedge clk);
  endtask

  task automatic wait_idle(input int limit);
    int start;
    start = cycle;
    while ((plan.size() > 0 || n_req_valid || pending_count > 0) && cycle - start < limit)
      @(posedge clk);
    if (pending_count > 0 || plan.size() > 0) begin
      fail($sformatf("%0d requests pending and %0d not accepted after %0d cycles", pending_count, plan.size(), limit));
      for (int id = 0; id < 64; id++)
        if (pending[id].busy)
          $display("  pending %s", describe(id));
    end
  endtask

  function automatic void send(input int at, input int kind, input logic [33:0] line, input int realm,
                               input int pointer_tag, input int id, input string name);
    offer_t offer;
    offer.at = at;
    offer.kind = kind;
    offer.line = line;
    offer.realm = realm;
    offer.pointer_tag = pointer_tag;
    offer.id = id;
    offer.name = name;
    plan.push_back(offer);
  endfunction

  // order test

  function automatic logic [33:0] order_line(input int tag_line, input int index);
    return {ORDER_HIGH + 23'(tag_line), ORDER_SET, 5'(index)};
  endfunction

  localparam int LINE_L = 5;
  localparam int ORDER_TIMINGS_MIN = 32;

  // the last four requests: the write to T4 first, then a permutation of the store, read and write of L
  int order_perms [6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
  string tail_names [3] = '{"S", "R", "W"};

  // timing sweep: tag-fetch answer time, cycle of the read of T1, its distance to the write
  // to T4, and the idle cycles between the last four
  int order_tag_latencies [] = '{98, 99, 100, 101, 102, 103, 104, 105, 106, 107, 108, 109, 110, 111, 112, 113};
  int order_read_cycles [] = '{20, 34, 48, 62, 76, 90};
  int order_shifts [] = '{0, 1, 3};
  int order_gaps [][3] = '{'{0, 0, 0}, '{0, 0, 1}, '{0, 1, 0}, '{1, 0, 0}, '{2, 2, 2}};

  bit order_timing_seen [string];
  int order_timings [6];
  int order_cases [6];
  int order_failed [6];
  string order_first_failure = "";

  task automatic order_case(input int perm, input int latency, input int read_at, input int shift, input int gap);
    int start;
    int slot;
    string order;
    string times;
    string pattern;
    string text;
    restart();
    case_errors = 0;
    case_first = "";
    tag_latency_min = latency;
    tag_latency_max = latency;
    start = cycle + 4;
    send(start, WRITE, order_line(4, 1), 1, 7, 1, "write of T4, realm 1");
    send(start + 12, READ, order_line(0, 0), 0, 3, 2, "read of T0");
    send(start + 13, WRITE, order_line(3, 2), 0, 6, 3, "write of T3");
    send(start + 15, WRITE, order_line(2, 3), 0, 5, 4, "write of T2");
    send(start + read_at, READ, order_line(1, 4), 1, 4, 5, "read of T1");
    slot = start + read_at + 1 + shift;
    send(slot, WRITE, order_line(4, 6), 0, 7, 6, "write of T4, realm 0");
    order = "W4";
    for (int k = 0; k < 3; k++) begin
      slot += 1 + order_gaps[gap][k];
      order = {order, " ", tail_names[order_perms[perm][k]]};
      case (order_perms[perm][k])
        0: send(slot, STORE, order_line(0, LINE_L), 0, 9, 7, "tag store of L");
        1: send(slot, READ, order_line(0, LINE_L), 1, 3, 8, "read of L");
        default: send(slot, WRITE, order_line(0, LINE_L), 1, 3, 9, "write of L");
      endcase
    end
    wait_idle(3000);

    // patterns count from the first tag-line answer, so that a timing moved whole by the tag latency counts once
    times = "";
    pattern = "";
    for (int id = 6; id <= 9; id++) begin
      times = {times, $sformatf(" %s %0d/%0d", id == 6 ? "W4" : tail_names[id - 7], pending[id].accepted - start,
                                pending[id].verdict_cycle - start)};
      pattern = {pattern, $sformatf(" %0d/%0d", pending[id].accepted - tag_answer_first,
                                    pending[id].verdict_cycle - tag_answer_first)};
    end
    if (!order_timing_seen.exists({order, pattern})) begin
      order_timing_seen[{order, pattern}] = 1'b1;
      order_timings[perm]++;
    end
    order_cases[perm]++;

    text = $sformatf("%s, tag %0d, T1 at %0d, shift %0d, gaps %0d %0d %0d: accepted/answered%s, tag answer %0d: %s",
                     order, latency, read_at, shift, order_gaps[gap][0], order_gaps[gap][1], order_gaps[gap][2], times,
                     tag_answer_first - start, case_errors == 0 ? "pass" : {"FAIL, ", case_first});
    $display("case %s", text);
    if (case_errors > 0) begin
      order_failed[perm]++;
      if (order_first_failure == "")
        order_first_failure = text;
    end
  endtask

  task automatic test_order();
    int cases;
    int failed;
    string order;
    string text;
    for (int perm = 0; perm < 6; perm++)
      foreach (order_tag_latencies[i])
        foreach (order_read_cycles[j])
          foreach (order_shifts[k])
            foreach (order_gaps[gap])
              order_case(perm, order_tag_latencies[i], order_read_cycles[j], order_shifts[k], gap);

    cases = 0;
    failed = 0;
    for (int perm = 0; perm < 6; perm++) begin
      order = "W4";
      for (int k = 0; k < 3; k++)
        order = {order, " ", tail_names[order_perms[perm][k]]};
      text = $sformatf("order %s: %0d distinct timings in %0d cases, %0d failed", order, order_timings[perm],
                       order_cases[perm], order_failed[perm]);
      if (order_timings[perm] < ORDER_TIMINGS_MIN)
        text = {text, $sformatf(", fewer timings than %0d", ORDER_TIMINGS_MIN)};
      $display("%s", text);
      if (order_timings[perm] < ORDER_TIMINGS_MIN)
        fail(text);
      cases += order_cases[perm];
      failed += order_failed[perm];
    end
    if (order_first_failure != "")
      $display("order first failure: %s", order_first_failure);
    $display("order: %0d of %0d cases failed", failed, cases);
  endtask

  // hit test: a write or tag store that hits while a miss of its set waits in the retry list

  // tag line A is cached, tag line B of the same set is not, and the busy slots' reads use sets 10 to 13
  localparam logic [5:0] HIT_SET = 6'd9;
  localparam logic [22:0] HIT_HIGH = 23'h00456;
  localparam logic [22:0] RETRY_HIGH = 23'h00789;
  localparam logic [22:0] BUSY_HIGH = 23'h01000;
  localparam int HIT_VERDICT_EDGE = 4;

  int hit_failed = 0;
  int hit_cases = 0;

  task automatic hit_case(input int kind, input int offset);
    logic [33:0] hit_line;
    logic [15:0] tags;
    int fetches;
    int wait_start;
    int miss_at;
    int hit_at;
    int verdict_edge;
    string name;
    string answer;
    restart();
    case_errors = 0;
    case_first = "";
    data_latency = 20;
    tag_latency_min = 300;
    tag_latency_max = 300;
    hit_line = {HIT_HIGH, HIT_SET, 5'd3};
    tags = tags_of(hit_line);
    name = kind == WRITE ? "write" : "tag store";

    // tag line A cached
    send(0, READ, hit_line, 0, int'(tags[3:0]), 1, "read of H");
    wait_idle(1000);

    // every fill slot busy
    fetches = tag_fetches;
    for (int k = 0; k < 4; k++)
      send(0, READ, {BUSY_HIGH + 23'(k), HIT_SET + 6'(k + 1), 5'(k)}, 0, k, 2 + k, "read of a busy slot");
    wait_start = cycle;
    while (tag_fetches - fetches < 4 && cycle - wait_start < 200)
      @(posedge clk);
    if (tag_fetches - fetches != 4)
      fail($sformatf("%0d tag fetches on s_mreq for the four reads that fill the slots, expected 4",
                     tag_fetches - fetches));

    // the miss goes to the retry list, the hit follows it
    miss_at = cycle + 4;
    hit_at = miss_at + offset;
    send(miss_at, READ, {RETRY_HIGH, HIT_SET, 5'd3}, 0, 5, 6, "read of B");
    if (kind == WRITE)
      send(hit_at, WRITE, hit_line, 0, int'(tags[3:0]), 7, "write of H");
    else
      send(hit_at, STORE, hit_line, 0, 15 - int'(tags[3:0]), 7, "tag store of H");
    wait_idle(2000);

    // the read of B must wait for a slot to free, which shows that it went to the retry list
    if (tag_fetches - fetches != 5 || tag_fetch_last - miss_at < tag_latency_min)
      fail($sformatf("bench: the read of B was fetched %0d cycles after its acceptance, before a slot freed",
                     tag_fetch_last - miss_at));
    if (pending[6].accepted != miss_at)
      fail($sformatf("read of B accepted at %0d, planned at %0d", pending[6].accepted, miss_at));
    if (pending[7].accepted != hit_at)
      fail($sformatf("%s of H accepted at %0d, planned at %0d, %0d cycles after the read of B", name,
                     pending[7].accepted, hit_at, offset));
    verdict_edge = pending[7].verdict_cycle - pending[7].accepted;
    answer = $sformatf("verdict %0d at edge %0d", pending[7].verdict, verdict_edge);
    if (pending[7].verdict_cycle == 0) begin
      answer = "no verdict";
      fail($sformatf("no n_wv for %s", describe(7)));
    end else if (verdict_edge != HIT_VERDICT_EDGE)
      fail($sformatf("n_wv of %s sampled at edge %0d after its acceptance, expected edge %0d", describe(7),
                     verdict_edge, HIT_VERDICT_EDGE));

    hit_cases++;
    if (case_errors > 0)
      hit_failed++;
    $display("hit %s %0d cycle%s after the miss: accepted at %0d, %s, tag line B fetched at %0d: %s", name, offset,
             offset == 1 ? "" : "s", pending[7].accepted - pending[6].accepted, answer, tag_fetch_last - miss_at,
             case_errors == 0 ? "pass" : {"FAIL, ", case_first});
  endtask

  task automatic test_hit();
    for (int kind = WRITE; kind <= STORE; kind++)
      for (int offset = 1; offset <= 3; offset++)
        hit_case(kind, offset);
    $display("hit: %0d of %0d cases failed", hit_failed, hit_cases);
  endtask

  // rate test: a sustained workload with every data read back within a bound of its acceptance

  logic [28:0] hot [32];
  logic [28:0] to_store [$];
  int stored_after [$];
  int cold_count = 0;
  int workload_requests = 0;
  int workload_lines = 0;
  int store_at = 0;
  int write_at = 0;
  int miss_at = 0;
  bit miss_due = 1'b0;
  int misses = 0;

  // misses alternate between even and odd cold sets, and each odd-set line gets a
  // tag store once filled, so half the victims are dirty
  function automatic logic [28:0] cold_region();
    logic [5:0] set;
    set = 6'(32 + 2 * ((misses / 2) % 16) + misses % 2);
    misses++;
    cold_count++;
    return {COLD_HIGH + 23'(cold_count), set};
  endfunction

  function automatic void offer_workload();
    offer_t offer;
    logic [28:0] region;
    logic [15:0] tags;
    offer.id = free_id();
    if (offer.id < 0)
      return;
    if (workload_requests % 16 == 0)
      store_at = below(16);
    if (workload_requests % 80 == 0)
      miss_at = below(80);
    if (workload_requests % 80 == miss_at)
      miss_due = 1'b1;
    region = hot[below(32)];
    if (workload_requests % 16 == store_at) begin
      offer.kind = STORE;
      offer.pointer_tag = below(16);
      if (to_store.size() > 0 && cycle > stored_after[0]) begin
        region = to_store.pop_front();
        void'(stored_after.pop_front());
      end
      offer.name = "store";
    end else begin
      if (workload_lines % 3 == 0)
        write_at = below(3);
      offer.kind = (workload_lines % 3 == write_at) ? WRITE : READ;
      offer.name = offer.kind == WRITE ? "write" : "read";
      if (miss_due) begin
        region = cold_region();
        if (region[0]) begin
          to_store.push_back(region);
          stored_after.push_back(cycle + 300);
        end
        miss_due = 1'b0;
      end
      workload_lines++;
    end
    offer.line = {region, 5'(below(32))};
    tags = tags_of(offer.line);
    if (offer.kind != STORE)
      offer.pointer_tag = below(10) == 0 ? below(16) : int'(tags[3:0]);
    offer.realm = below(2);
    offer.at = 0;
    workload_requests++;
    present(offer);
  endfunction

  function automatic real mean(input longint sum, input int count);
    return count == 0 ? 0.0 : real'(sum) / real'(count);
  endfunction

  task automatic test_rate(input int bound, input int window_length);
    real per_line;
    int window_start;
    int requests;
    logic [28:0] region;
    restart();
    case_errors = 0;
    bounded = 1'b1;
    return_bound = bound;
    tag_latency_min = 40;
    tag_latency_max = 88;
    beat_gap_min = 0;
    beat_gap_max = 2;
    beat0_first = 1'b0;

    // warm: hot regions in sets 0 to 31, four lines in each cold set, odd sets dirty
    for (int set = 0; set < 32; set++) begin
      hot[set] = {HOT_HIGH, 6'(set)};
      send(0, READ, {hot[set], 5'(set)}, 0, 0, -1, "warm read");
    end
    wait_idle(5000);
    for (int way = 0; way < 4; way++) begin
      for (int set = 32; set < 64; set++) begin
        cold_count++;
        region = {COLD_HIGH + 23'(cold_count), 6'(set)};
        send(0, READ, {region, 5'd0}, 1, 0, -1, "warm read");
        if (set % 2 == 1)
          send(0, STORE, {region, 5'd1}, 1, below(16), -1, "warm store");
      end
      wait_idle(5000);
    end

    workload_on = 1'b1;
    repeat (WARM_CYCLES) @(posedge clk);
    window_start = cycle;
    window_on = 1'b1;
    repeat (window_length) @(posedge clk);
    window_on = 1'b0;
    workload_on = 1'b0;
    wait_idle(5000);

    $display("rate: both beats of every data read back within %0d cycles of its acceptance, tag lines 40 to 90 cycles after their fetch",
             bound);
    $display("rate: window of %0d cycles from cycle %0d: accepted %0d reads, %0d writes, %0d tag stores; %0d tag fetches, %0d write-backs",
             window_cycles, window_start, window_reads, window_writes, window_stores, window_fetches, window_write_backs);
    if (window_lines < 100) begin
      fail($sformatf("only %0d lines completed in the window", window_lines));
      return;
    end
    per_line = real'(window_last - window_first) / real'(window_lines - 1);
    $display("rate: %0d lines completed in the window", window_lines);
    $display("FIGURE cycles_per_line %0.3f", per_line);
    $display("FIGURE read_return_max %0d", return_max);
    $display("FIGURE read_latency_max %0d", read_latency_max);
    $display("FIGURE tag_return_max %0d", tag_return_max);
    $display("FIGURE pending_ids_mean %0.1f", real'(window_pending) / real'(window_cycles));
    requests = hold_count[READ] + hold_count[WRITE] + hold_count[STORE];
    $display("FIGURE hold_read_mean %0.1f", mean(hold_sum[READ], hold_count[READ]));
    $display("FIGURE hold_read_return_mean %0.1f", mean(read_return_sum, hold_count[READ]));
    $display("FIGURE hold_read_leave_mean %0.1f", mean(read_leave_sum, hold_count[READ]));
    $display("FIGURE hold_read_leave_min %0d", read_leave_min);
    $display("FIGURE hold_write_mean %0.1f", mean(hold_sum[WRITE], hold_count[WRITE]));
    $display("FIGURE hold_write_min %0d", write_hold_min);
    $display("FIGURE hold_store_mean %0.1f", mean(hold_sum[STORE], hold_count[STORE]));
    $display("FIGURE hold_mean %0.1f", mean(hold_sum[READ] + hold_sum[WRITE] + hold_sum[STORE], requests));
    $display("FIGURE hold_per_line %0.1f", mean(hold_sum[READ] + hold_sum[WRITE] + hold_sum[STORE], window_lines));
    $display("FIGURE ids_full_fraction %0.3f", real'(ids_full_cycles) / real'(window_cycles));
    $display("FIGURE request_stall_fraction %0.3f", real'(request_stall_cycles) / real'(window_cycles));
    $display("FIGURE s_mrd_busy_fraction %0.3f", real'(window_beats) / real'(window_cycles));
    // compared as printed, to three decimals
    if (per_line >= 2.0005)
      fail($sformatf("%0.3f cycles a line, more than 2.000", per_line));
  endtask

  // run

  string test_name = "order";
  int return_bound_arg = 136;
  int window_length = 8000;
  int seed = 1;

  initial begin
    realm_key[0] = 128'h000102030405060708090a0b0c0d0e0f;
    realm_key[1] = 128'h2b7e151628aed2a6abf7158809cf4f3c;
    for (int realm = 0; realm < 2; realm++)
      realm_schedule[realm] = expand_key(realm_key[realm]);
    if (encrypt(realm_key[0], 128'h00112233445566778899aabbccddeeff) !== 128'h69c4e0d86a7b0430d8cdb78070b4c55a)
      fail("AES model fails the FIPS 197 example of appendix C.1");
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("bound=%d", return_bound_arg));
    void'($value$plusargs("window=%d", window_length));
    void'($value$plusargs("seed=%d", seed));
    lcg = lcg ^ (64'(seed) * 64'h9e3779b97f4a7c15);

    repeat (5) @(posedge reg_clk);
    #0.5;
    reg_rst_n = 1'b1;

    case (test_name)
      "order": test_order();
      "rate": test_rate(return_bound_arg, window_length);
      "hit": test_hit();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #50000000;
    fail("watchdog: still running after 50 ms");
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
