`timescale 1ns/1ps

module cache_tb;

  localparam logic [1:0] READ     = 2'd0;
  localparam logic [1:0] WRITE    = 2'd1;
  localparam logic [1:0] STORE    = 2'd2;
  localparam logic [1:0] RESERVED = 2'd3;

  localparam logic [1:0] PASS     = 2'd0;
  localparam logic [1:0] MISMATCH = 2'd1;
  localparam logic [1:0] DISABLED = 2'd2;
  localparam logic [1:0] STORED   = 2'd3;

  localparam logic [33:0] BASE = 34'h2_0000_0000;
  localparam int OFF_REALM = 7;
  localparam int WATCHDOG = 400000;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         n_req_valid = 1'b0;
  logic         n_req_ready;
  logic [63:0]  n_req_data = '0;
  logic         n_wv_valid;
  logic [5:0]   n_wv_id;
  logic [1:0]   n_wv_verdict;
  logic         s_mreq_valid;
  logic         s_mreq_ready = 1'b0;
  logic         s_mreq_write;
  logic [6:0]   s_mreq_id;
  logic [33:0]  s_mreq_addr;
  logic         s_mwd_valid;
  logic         s_mwd_ready = 1'b0;
  logic [255:0] s_mwd_data;
  logic         s_mwd_last;
  logic         s_mrd_valid = 1'b0;
  logic [6:0]   s_mrd_id = '0;
  logic         s_mrd_beat = 1'b0;
  logic [255:0] s_mrd_data = '0;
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
  logic         wq_pop = 1'b0;
  logic [5:0]   res_rd_id = '0;
  logic         pt_rd_req = 1'b0;
  logic [5:0]   pt_rd_id = '0;
  logic         rd_admit = 1'b0;
  logic [5:0]   rd_admit_id = '0;
  logic         wt_free = 1'b0;
  logic [5:0]   wt_free_id = '0;
  logic         rd_free = 1'b0;
  logic [5:0]   rd_free_id = '0;
  logic [63:0]  realm_enable = ~(64'd1 << OFF_REALM);
  logic [33:0]  carve_base = BASE;
  logic         drain_req = 1'b0;
  logic         idle;
  logic         flush_req = 1'b0;
  logic         flush_done;
  logic [6:0]   pending_count;
  logic         err_id_reuse;
  logic         err_bad_type;

  always #0.345 clk = ~clk;

  tce_cache dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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
    .err_bad_type   (err_bad_type)
  );

  // knobs, in percent per cycle unless named otherwise
  int latency_min = 4;
  int latency_max = 12;
  int mreq_ready_pct = 100;
  int mwd_ready_pct = 100;
  int wq_pop_pct = 100;
  int admit_pct = 100;
  int pt_pct = 0;
  int data_beats = 1;

  int cycle = 0;
  int errors = 0;
  int cases_passed = 0;
  int cases_failed = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  function automatic int draw(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  // addresses: a region is address[39:11], one tag line; a line is address[10:6]
  function automatic logic [39:0] address(input logic [28:0] region, input logic [4:0] line);
    return {region, line, 6'd0};
  endfunction

  function automatic logic [28:0] region_in_set(input int set, input int index);
    return 29'((index << 6) | set) + 29'h0010_0000;
  endfunction

  // carve-out content chosen by the bench
  logic [511:0] carve [logic [33:0]];

  function automatic logic [3:0] seed_tag(input logic [35:0] granule);
    return granule[3:0] ^ granule[10:7] ^ granule[17:14] ^ {granule[21:20], granule[24:23]};
  endfunction

  function automatic logic [511:0] carve_line(input logic [33:0] line_addr);
    logic [511:0] content;
    logic [28:0]  region;
    if (carve.exists(line_addr)) begin
      return carve[line_addr];
    end
    region = 29'(line_addr - BASE);
    for (int g = 0; g < 128; g++) begin
      content[4 * g +: 4] = seed_tag({region, 7'(g)});
    end
    return content;
  endfunction

  function automatic logic [3:0] memory_tag(input logic [35:0] granule);
    logic [511:0] content;
    content = carve_line(BASE + 34'(granule[35:7]));
    return content[4 * granule[6:0] +: 4];
  endfunction

  // architectural tags, in acceptance order
  logic [3:0] arch [logic [35:0]];

  function automatic logic [3:0] arch_tag(input logic [35:0] granule);
    return arch.exists(granule) ? arch[granule] : memory_tag(granule);
  endfunction

  function automatic logic [15:0] arch_line(input logic [39:0] addr);
    logic [15:0] tags;
    for (int g = 0; g < 4; g++) begin
      tags[4 * g +: 4] = arch_tag({addr[39:6], 2'(g)});
    end
    return tags;
  endfunction

  function automatic logic [3:0] color_of(input logic [39:0] addr);
    return arch_tag({addr[39:6], 2'd0});
  endfunction

  // only before the line's region is first fetched
  task automatic preset_line(input logic [39:0] addr, input logic [15:0] tags);
    logic [511:0] content;
    logic [33:0]  line_addr;
    line_addr = BASE + 34'(addr[39:11]);
    content = carve_line(line_addr);
    content[64 * addr[10:8] + 16 * addr[7:6] +: 16] = tags;
    carve[line_addr] = content;
  endtask

  // requests
  typedef struct {
    logic [1:0]  kind;
    logic [39:0] addr;
    logic [3:0]  color;
    logic [5:0]  realm;
    int          gap;
    bit          expect_hit;
    int          force_id;
  } request_t;

  typedef struct {
    logic [1:0]  kind;
    logic [39:0] addr;
    logic [3:0]  color;
    logic [5:0]  realm;
    logic [63:0] word;
    int          accepted;
    logic [1:0]  verdict;
    logic [15:0] tags;
    bit          expect_hit;
    bit          judged;
    bit          fetched;
    bit          admitted;
  } record_t;

  request_t requests[$];
  record_t  records[64];
  bit       pending[64];
  bit       id_used[64];
  bit       presenting = 1'b0;
  request_t current;
  int       gap_left = 0;
  int       accepted_count = 0;
  int       dropped_count = 0;
  int       write_hit_checks = 0;
  int       expect_reuse[int];
  int       expect_type[int];

  function automatic logic [63:0] request_word(input request_t item, input int id);
    return {6'd0, item.kind, item.realm, item.color, 6'(id), item.addr[39:6], 6'd0};
  endfunction

  task automatic send(input logic [1:0] kind, input logic [39:0] addr, input logic [3:0] color,
                      input int gap = 0, input bit expect_hit = 1'b0, input int realm = 1,
                      input int force_id = -1);
    request_t item;
    item.kind = kind;
    item.addr = addr;
    item.color = color;
    item.realm = 6'(realm);
    item.gap = gap;
    item.expect_hit = expect_hit;
    item.force_id = force_id;
    requests.push_back(item);
  endtask

  function automatic int free_id();
    int start;
    start = int'($urandom_range(63));
    for (int k = 0; k < 64; k++) begin
      if (!id_used[(start + k) % 64]) begin
        return (start + k) % 64;
      end
    end
    return -1;
  endfunction

  function automatic void accept(input logic [63:0] word);
    int          id;
    record_t     item;
    bit          enabled;
    logic [15:0] tags;
    id = int'(word[45:40]);
    accepted_count++;
    if (word[57:56] == RESERVED || pending[id]) begin
      dropped_count++;
      if (word[57:56] == RESERVED) begin
        expect_type[cycle + 2] = 1;
      end
      if (pending[id]) begin
        expect_reuse[cycle + 2] = 1;
      end else begin
        id_used[id] = 1'b0;
      end
      return;
    end
    item.kind = word[57:56];
    item.addr = {word[39:6], 6'd0};
    item.color = word[49:46];
    item.realm = word[55:50];
    item.word = {5'd0, ~realm_enable[word[55:50]], word[57:6], 6'd0};
    item.accepted = cycle;
    item.expect_hit = current.expect_hit;
    item.judged = 1'b0;
    item.fetched = 1'b0;
    item.admitted = 1'b0;
    enabled = realm_enable[item.realm];
    tags = arch_line(item.addr);
    item.tags = tags;
    if (item.kind == STORE) begin
      item.verdict = enabled ? STORED : DISABLED;
      if (enabled) begin
        for (int g = 0; g < 4; g++) begin
          arch[{item.addr[39:6], 2'(g)}] = item.color;
        end
      end
    end else if (!enabled) begin
      item.verdict = DISABLED;
    end else begin
      item.verdict = (tags == {4{item.color}}) ? PASS : MISMATCH;
    end
    records[id] = item;
    pending[id] = 1'b1;
  endfunction

  // request driver
  always @(posedge clk) begin
    if (!rst_n) begin
      n_req_valid <= 1'b0;
      presenting = 1'b0;
    end else begin
      if (n_req_valid && n_req_ready) begin
        accept(n_req_data);
        void'(requests.pop_front());
        presenting = 1'b0;
        gap_left = (requests.size() > 0) ? requests[0].gap : 0;
      end
      if (!presenting) begin
        n_req_valid <= 1'b0;
        if (requests.size() > 0 && gap_left > 0) begin
          gap_left--;
        end else if (requests.size() > 0) begin
          int id;
          current = requests[0];
          id = (current.force_id >= 0) ? current.force_id : free_id();
          if (id >= 0) begin
            if (current.force_id < 0) begin
              id_used[id] = 1'b1;
            end
            n_req_valid <= 1'b1;
            n_req_data <= request_word(current, id);
            presenting = 1'b1;
          end
        end
      end
    end
  end

  // memory controller
  typedef struct {
    bit          wb;
    logic [33:0] addr;
    logic [1:0]  slot;
  } memory_op_t;

  typedef struct {
    int           due;
    logic [6:0]   id;
    logic         beat;
    logic [255:0] data;
  } beat_t;

  memory_op_t   memory_ops[$];
  logic [511:0] wb_lines[$];
  logic [255:0] wb_first;
  bit           wb_half = 1'b0;
  beat_t        beats[$];
  int           fetches[logic [28:0]];
  int           writebacks[logic [28:0]];
  int           wb_requests = 0;
  int           wb_datas = 0;

  function automatic void schedule(input logic [6:0] id, input logic [511:0] line);
    beat_t item;
    for (int b = 0; b < 2; b++) begin
      item.due = cycle + draw(latency_min, latency_max);
      item.id = id;
      item.beat = 1'(b);
      item.data = line[256 * b +: 256];
      beats.push_back(item);
    end
  endfunction

  function automatic void data_read(input logic [5:0] id, input logic [33:0] addr);
    if (!pending[id] || records[id].kind != READ) begin
      fail($sformatf("data read for id %0d, which holds no read", id));
      return;
    end
    if (records[id].fetched) begin
      fail($sformatf("second data read for id %0d", id));
    end
    if (addr != records[id].addr[39:6]) begin
      fail($sformatf("data read for id %0d at %h, expected %h", id, addr, records[id].addr[39:6]));
    end
    records[id].fetched = 1'b1;
    if (data_beats != 0) begin
      schedule({1'b0, id}, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                            $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      s_mreq_ready <= 1'b0;
      s_mwd_ready <= 1'b0;
      s_mrd_valid <= 1'b0;
    end else begin
      if (s_mreq_valid && s_mreq_ready) begin
        if (s_mreq_write) begin
          if (s_mreq_id != 7'b100_0000) begin
            fail($sformatf("write-back with id %h", s_mreq_id));
          end
          memory_ops.push_back('{1'b1, s_mreq_addr, 2'd0});
          writebacks[29'(s_mreq_addr - BASE)] = writebacks.exists(29'(s_mreq_addr - BASE))
                                                ? writebacks[29'(s_mreq_addr - BASE)] + 1 : 1;
          wb_requests++;
        end else if (s_mreq_id[6]) begin
          if (s_mreq_id[5:2] != 4'd0) begin
            fail($sformatf("tag fetch with id %h", s_mreq_id));
          end
          memory_ops.push_back('{1'b0, s_mreq_addr, s_mreq_id[1:0]});
          fetches[29'(s_mreq_addr - BASE)] = fetches.exists(29'(s_mreq_addr - BASE))
                                             ? fetches[29'(s_mreq_addr - BASE)] + 1 : 1;
        end else begin
          data_read(s_mreq_id[5:0], s_mreq_addr);
        end
      end

      if (s_mwd_valid && s_mwd_ready) begin
        if (s_mwd_last != wb_half) begin
          fail("write-back beats out of order");
        end
        if (!wb_half) begin
          wb_first = s_mwd_data;
          wb_half = 1'b1;
        end else begin
          wb_lines.push_back({s_mwd_data, wb_first});
          wb_half = 1'b0;
          wb_datas++;
        end
      end

      // every request is served in issue order, which keeps those to one line in order
      while (memory_ops.size() > 0) begin
        if (memory_ops[0].wb) begin
          if (wb_lines.size() == 0) begin
            break;
          end
          carve[memory_ops[0].addr] = wb_lines.pop_front();
        end else begin
          schedule({5'b10000, memory_ops[0].slot}, carve_line(memory_ops[0].addr));
        end
        void'(memory_ops.pop_front());
      end

      s_mrd_valid <= 1'b0;
      begin
        int pick;
        int due_count;
        pick = -1;
        due_count = 0;
        foreach (beats[k]) begin
          if (beats[k].due <= cycle) begin
            due_count++;
            if (int'($urandom_range(due_count - 1)) == 0) begin
              pick = k;
            end
          end
        end
        if (pick >= 0) begin
          s_mrd_valid <= 1'b1;
          s_mrd_id <= beats[pick].id;
          s_mrd_beat <= beats[pick].beat;
          s_mrd_data <= beats[pick].data;
          beats.delete(pick);
        end
      end

      s_mreq_ready <= chance(mreq_ready_pct);
      s_mwd_ready <= chance(mwd_ready_pct);
    end
  end

  // verdicts of writes and tag stores
  logic [5:0] write_queue[$];

  typedef struct {
    int         due;
    logic [5:0] id;
  } free_t;

  free_t read_frees[$];
  free_t write_frees[$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (n_wv_valid) begin
        record_t item;
        item = records[n_wv_id];
        if (!pending[n_wv_id] || item.judged || item.kind == READ) begin
          fail($sformatf("unexpected verdict for id %0d", n_wv_id));
        end else begin
          if (n_wv_verdict != item.verdict) begin
            fail($sformatf("id %0d %s at %h: verdict %0d, expected %0d", n_wv_id,
                           item.kind == STORE ? "tag store" : "write", item.addr, n_wv_verdict,
                           item.verdict));
          end
          if (cycle - item.accepted < 4) begin
            fail($sformatf("id %0d verdict after %0d cycles", n_wv_id, cycle - item.accepted));
          end
          if (item.expect_hit) begin
            write_hit_checks++;
            if (cycle - item.accepted != 4) begin
              fail($sformatf("write hit id %0d verdict at edge %0d", n_wv_id, cycle - item.accepted));
            end
          end
          records[n_wv_id].judged = 1'b1;
          if (item.kind == WRITE) begin
            if (!wq_push || wq_id != n_wv_id || wq_verdict != n_wv_verdict) begin
              fail($sformatf("write id %0d did not enter the write queue with its verdict", n_wv_id));
            end
            if (wq_line_addr != item.addr[39:6] || wq_realm != item.realm) begin
              fail($sformatf("write id %0d has the wrong line or realm", n_wv_id));
            end
            if (item.verdict != DISABLED && wq_tags != item.tags) begin
              fail($sformatf("write id %0d tags %h, expected %h", n_wv_id, wq_tags, item.tags));
            end
          end else begin
            pending[n_wv_id] = 1'b0;
            id_used[n_wv_id] = 1'b0;
          end
        end
      end else if (wq_push) begin
        fail("write-queue push without a verdict");
      end
    end
  end

  // tweak side: write queue, read admission, pending-table reads and frees
  int pt_check_cycle = -1;
  logic [5:0] pt_check_id;
  logic [63:0] pt_check_word;

  always @(posedge clk) begin
    if (!rst_n) begin
      wq_pop <= 1'b0;
      rd_admit <= 1'b0;
      pt_rd_req <= 1'b0;
      rd_free <= 1'b0;
      wt_free <= 1'b0;
    end else begin
      // write queue of eight entries
      if (wq_pop) begin
        free_t item;
        item.id = write_queue.pop_front();
        item.due = cycle + draw(1, 4);
        write_frees.push_back(item);
      end
      if (wq_push) begin
        write_queue.push_back(wq_id);
        if (write_queue.size() > 8) begin
          fail("write queue overflow");
        end
      end
      wq_pop <= (write_queue.size() > 0) && chance(wq_pop_pct);

      // read admission
      if (rd_admit) begin
        record_t item;
        item = records[rd_admit_id];
        if (!pending[rd_admit_id] || item.kind != READ || item.admitted) begin
          fail($sformatf("lookup done for id %0d, which holds no read", rd_admit_id));
        end else begin
          if (res_rd_verdict != item.verdict) begin
            fail($sformatf("read id %0d at %h: verdict %0d, expected %0d", rd_admit_id, item.addr,
                           res_rd_verdict, item.verdict));
          end
          if (item.verdict != DISABLED && res_rd_tags != item.tags) begin
            fail($sformatf("read id %0d tags %h, expected %h", rd_admit_id, res_rd_tags, item.tags));
          end
          records[rd_admit_id].admitted = 1'b1;
          records[rd_admit_id].judged = 1'b1;
        end
      end
      rd_admit <= 1'b0;
      if (chance(admit_pct)) begin
        logic [63:0] ready;
        int          start;
        ready = lookup_done;
        if (rd_admit) begin
          ready[rd_admit_id] = 1'b0;
        end
        start = int'($urandom_range(63));
        for (int k = 0; k < 64; k++) begin
          if (ready[(start + k) % 64]) begin
            rd_admit <= 1'b1;
            rd_admit_id <= 6'((start + k) % 64);
            res_rd_id <= 6'((start + k) % 64);
            break;
          end
        end
      end

      // a read is free once admitted and its data read has left
      for (int id = 0; id < 64; id++) begin
        if (pending[id] && records[id].kind == READ && records[id].admitted && records[id].fetched) begin
          free_t item;
          bit    queued;
          queued = 1'b0;
          foreach (read_frees[k]) begin
            queued |= (read_frees[k].id == 6'(id));
          end
          if (!queued) begin
            item.id = 6'(id);
            item.due = cycle + draw(1, 8);
            read_frees.push_back(item);
          end
        end
      end

      if (rd_free) begin
        pending[rd_free_id] = 1'b0;
        id_used[rd_free_id] = 1'b0;
        foreach (read_frees[k]) begin
          if (read_frees[k].id == rd_free_id) begin
            read_frees.delete(k);
            break;
          end
        end
      end
      rd_free <= 1'b0;
      foreach (read_frees[k]) begin
        if (read_frees[k].due <= cycle && !(rd_free && read_frees[k].id == rd_free_id)) begin
          rd_free <= 1'b1;
          rd_free_id <= read_frees[k].id;
          break;
        end
      end

      if (wt_free) begin
        pending[wt_free_id] = 1'b0;
        id_used[wt_free_id] = 1'b0;
      end
      wt_free <= 1'b0;
      if (write_frees.size() > 0 && write_frees[0].due <= cycle) begin
        free_t item;
        item = write_frees.pop_front();
        wt_free <= 1'b1;
        wt_free_id <= item.id;
      end

      // pending-table reads compete with replays for the port
      if (pt_check_cycle == cycle && pt_rd_data != pt_check_word) begin
        fail($sformatf("pending table id %0d holds %h, expected %h", pt_check_id, pt_rd_data, pt_check_word));
      end
      pt_rd_req <= 1'b0;
      if (chance(pt_pct)) begin
        int start;
        start = int'($urandom_range(63));
        for (int k = 0; k < 64; k++) begin
          int id;
          id = (start + k) % 64;
          if (pending[id] && records[id].accepted + 2 <= cycle) begin
            pt_rd_req <= 1'b1;
            pt_rd_id <= 6'(id);
            pt_check_cycle = cycle + 2;
            pt_check_id = 6'(id);
            pt_check_word = records[id].word;
            break;
          end
        end
      end
    end
  end

  // error pulses
  always @(posedge clk) begin
    if (rst_n) begin
      if (err_id_reuse != expect_reuse.exists(cycle)) begin
        fail($sformatf("err_id_reuse is %0b", err_id_reuse));
      end
      if (err_bad_type != expect_type.exists(cycle)) begin
        fail($sformatf("err_bad_type is %0b", err_bad_type));
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("ERROR: watchdog at cycle %0d", cycle);
      $fatal(1, "cache_tb: watchdog");
    end
  end

  // events inside the cluster that the cases are meant to reach
  int seen_forward = 0;
  int seen_store_block = 0;
  int seen_blocked_victim = 0;
  int seen_retry = 0;
  int seen_burst = 0;
  int seen_lost_port = 0;
  int seen_write_wait = 0;
  int seen_dirty_readout = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      seen_forward += int'(dut.u_lookup.forward);
      seen_store_block += int'(dut.u_lookup.s1_lookup && dut.u_lookup.store_block != 4'h0);
      seen_blocked_victim += int'(dut.u_lookup.s1_miss && dut.u_lookup.store_block != 4'h0
                                  && (dut.u_lookup.inflight | dut.u_lookup.store_block) == 4'hf);
      seen_retry += int'(dut.u_fill.s1_miss && dut.u_fill.target == 3'd4);
      seen_burst += int'(dut.u_fill.burst_start);
      seen_lost_port += int'(dut.u_fill.replay_want && pt_rd_req);
      seen_write_wait += int'(dut.u_fill.replay_want && dut.u_fill.replay_write && !dut.u_ingress.replay_fits);
      seen_dirty_readout += int'(dut.u_ingress.readout_grant);
    end
  end

  // tag-line requests in slot allocation order, a dirty victim's write-back ahead of its fetch
  typedef struct {
    bit         wb;
    logic [1:0] slot;
  } tag_request_t;

  tag_request_t tag_order[$];

  always @(posedge clk) begin
    if (!rst_n) begin
      tag_order.delete();
    end else begin
      if (dut.u_fill.treq_push && !(dut.u_fill.treq_wb && dut.u_fill.readout_flush)) begin
        if (tag_order.size() == 0) begin
          fail("tag-line request with no slot allocated");
        end else begin
          if (tag_order[0].wb != dut.u_fill.treq_wb || tag_order[0].slot != dut.u_fill.treq_slot) begin
            fail($sformatf("tag-line request %s of slot %0d, expected %s of slot %0d",
                           dut.u_fill.treq_wb ? "write-back" : "fetch", dut.u_fill.treq_slot,
                           tag_order[0].wb ? "write-back" : "fetch", tag_order[0].slot));
          end
          void'(tag_order.pop_front());
        end
      end
      if (dut.u_fill.evict) begin
        if (dut.u_fill.victim_dirty) begin
          tag_order.push_back('{1'b1, dut.u_fill.free_slot});
        end
        tag_order.push_back('{1'b0, dut.u_fill.free_slot});
      end
    end
  end

  task automatic expect_seen(input string what, input int count);
    if (count == 0) begin
      fail($sformatf("the cases never reached: %s", what));
    end
  endtask

  // case control
  task automatic tick(input int count = 1);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit outstanding();
    bit busy;
    busy = (requests.size() > 0) || presenting || (memory_ops.size() > 0) || (beats.size() > 0)
           || (write_queue.size() > 0) || (read_frees.size() > 0) || (write_frees.size() > 0)
           || wb_half || s_mreq_valid || s_mwd_valid;
    for (int id = 0; id < 64; id++) begin
      busy |= pending[id];
    end
    return busy;
  endfunction

  task automatic settle(input string name);
    int waited;
    waited = 0;
    while (outstanding() || !idle) begin
      tick();
      waited++;
      if (waited > 60000) begin
        fail($sformatf("%s did not finish: %0d requests left, pending count %0d", name,
                       requests.size(), pending_count));
        break;
      end
    end
    tick(4);
  endtask

  int case_errors = 0;

  task automatic begin_case(input string name);
    case_errors = errors;
    $display("case %s", name);
  endtask

  task automatic end_case(input string name);
    settle(name);
    if (errors == case_errors) begin
      cases_passed++;
      $display("case %s passed", name);
    end else begin
      cases_failed++;
      $display("case %s failed", name);
    end
  endtask

  task automatic reset_core(input int length);
    rst_n <= 1'b0;
    tick(1);
    requests.delete();
    memory_ops.delete();
    beats.delete();
    write_queue.delete();
    read_frees.delete();
    write_frees.delete();
    wb_half = 1'b0;
    wb_lines.delete();
    pt_check_cycle = -1;
    for (int id = 0; id < 64; id++) begin
      pending[id] = 1'b0;
      id_used[id] = 1'b0;
    end
    // dirty tags held only in the cache are lost
    arch.delete();
    tick(length);
    rst_n <= 1'b1;
    tick(3);
  endtask

  // outputs stay low in reset and for two cycles after its release
  logic [2:0] reset_history = 3'b000;

  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], rst_n};
    if (reset_history != 3'b111 && (n_req_ready || s_mreq_valid || s_mwd_valid || n_wv_valid)) begin
      fail("outputs active in reset or within two cycles of its release");
    end
  end

  // all tags of the touched regions equal the model, once nothing is dirty
  task automatic check_memory(input logic [28:0] region);
    logic [511:0] content;
    content = carve_line(BASE + 34'(region));
    for (int g = 0; g < 128; g++) begin
      if (content[4 * g +: 4] != arch_tag({region, 7'(g)})) begin
        fail($sformatf("carve-out of region %h granule %0d holds %h, expected %h", region, g,
                       content[4 * g +: 4], arch_tag({region, 7'(g)})));
        break;
      end
    end
  endtask

  function automatic int fetch_count(input logic [28:0] region);
    return fetches.exists(region) ? fetches[region] : 0;
  endfunction

  function automatic int writeback_count(input logic [28:0] region);
    return writebacks.exists(region) ? writebacks[region] : 0;
  endfunction

  // cases
  task automatic case_hit_and_miss();
    logic [39:0] addr;
    begin_case("hit_and_miss");
    addr = address(region_in_set(1, 0), 5'd3);
    send(READ, addr, color_of(addr));
    send(READ, addr, 4'h0, 0);
    settle("hit_and_miss fill");
    if (fetch_count(region_in_set(1, 0)) != 1) begin
      fail("one miss should fetch its tag line once");
    end
    send(READ, addr, color_of(addr), 0);
    send(WRITE, addr, color_of(addr), 0, 1'b1);
    send(WRITE, address(region_in_set(1, 0), 5'd4), 4'h1, 0, 1'b1);
    send(READ, addr, 4'h0, 3);
    settle("hit_and_miss");
    if (fetch_count(region_in_set(1, 0)) != 1) begin
      fail("hits fetched the tag line again");
    end
    end_case("hit_and_miss");
  endtask

  task automatic case_join();
    logic [28:0] region;
    begin_case("join");
    region = region_in_set(2, 0);
    preset_line(address(region, 5'd9), 16'h7777);
    send(READ, address(region, 5'd0), 4'h3);
    send(WRITE, address(region, 5'd9), 4'h7);
    send(STORE, address(region, 5'd9), 4'h2);
    send(READ, address(region, 5'd9), 4'h2);
    send(WRITE, address(region, 5'd31), 4'h5);
    send(READ, address(region, 5'd9), 4'h7, 1);
    settle("join");
    if (fetch_count(region) != 1) begin
      fail($sformatf("joined misses fetched %0d times", fetch_count(region)));
    end
    end_case("join");
  endtask

  task automatic case_writeback();
    logic [28:0] victim;
    begin_case("writeback");
    victim = region_in_set(3, 0);
    send(STORE, address(victim, 5'd5), 4'h7);
    settle("writeback store");
    for (int k = 1; k <= 4; k++) begin
      send(READ, address(region_in_set(3, k), 5'd0), 4'h0);
    end
    settle("writeback evictions");
    if (writeback_count(victim) != 1) begin
      fail($sformatf("dirty victim written back %0d times", writeback_count(victim)));
    end
    check_memory(victim);
    send(READ, address(victim, 5'd5), 4'h7);
    send(WRITE, address(victim, 5'd5), 4'h6);
    settle("writeback");
    if (fetch_count(victim) != 2) begin
      fail("the victim's tag line was not fetched again");
    end
    end_case("writeback");
  endtask

  task automatic case_retry();
    int retried;
    int bursts;
    begin_case("retry");
    retried = seen_retry;
    bursts = seen_burst;
    latency_min = 60;
    latency_max = 90;
    for (int k = 0; k < 5; k++) begin
      send(READ, address(region_in_set(8 + k, 0), 5'd1), 4'h1);
    end
    send(STORE, address(region_in_set(12, 0), 5'd2), 4'hb);
    send(READ, address(region_in_set(12, 0), 5'd2), 4'hb);
    send(WRITE, address(region_in_set(8, 0), 5'd1), 4'h4);
    send(READ, address(region_in_set(13, 0), 5'd2), 4'h4);
    send(STORE, address(region_in_set(13, 0), 5'd2), 4'h4);
    send(WRITE, address(region_in_set(13, 0), 5'd2), 4'h4);
    for (int k = 0; k < 6; k++) begin
      send(READ, address(region_in_set(14 + k, 1), 5'd0), 4'h0);
    end
    settle("retry");
    if (seen_retry == retried || seen_burst == bursts) begin
      fail("the fifth miss did not go through the retry list");
    end
    end_case("retry");
    latency_min = 4;
    latency_max = 12;
  endtask

  // three fills in flight leave one way to evict, and a tag store to that way comes up to three
  // cycles before or after the miss that takes it
  task automatic case_store_around_miss();
    int blocked;
    begin_case("store_around_miss");
    blocked = seen_blocked_victim;
    for (int gap = 0; gap < 4; gap++) begin
      for (int order = 0; order < 2; order++) begin
        int          set;
        logic [28:0] lines [4];
        logic [3:0]  color;
        set = 20 + 2 * gap + order;
        color = 4'(9 + gap);
        for (int w = 0; w < 4; w++) begin
          lines[w] = region_in_set(set, w);
          send(READ, address(lines[w], 5'd0), 4'h0);
        end
        settle("store_around_miss fill");
        // way 2 last, so that the next misses take ways 0, 1 and 3
        send(READ, address(lines[3], 5'd0), 4'h0);
        send(READ, address(lines[0], 5'd0), 4'h0);
        send(READ, address(lines[1], 5'd0), 4'h0);
        send(READ, address(lines[2], 5'd0), 4'h0);
        latency_min = 60;
        latency_max = 70;
        for (int k = 4; k < 7; k++) begin
          send(READ, address(region_in_set(set, k), 5'd0), 4'h0, 2);
        end
        if (order == 0) begin
          send(READ, address(region_in_set(set, 7), 5'd0), 4'h0, 3);
          send(STORE, address(lines[2], 5'd4), color, gap);
        end else begin
          send(STORE, address(lines[2], 5'd4), color, 3);
          send(READ, address(region_in_set(set, 7), 5'd0), 4'h0, gap);
        end
        send(READ, address(lines[2], 5'd4), color, 5);
        send(WRITE, address(lines[2], 5'd4), color);
        settle("store_around_miss");
        latency_min = 4;
        latency_max = 12;
        for (int k = 8; k < 12; k++) begin
          send(READ, address(region_in_set(set, k), 5'd0), 4'h0);
        end
        settle("store_around_miss eviction");
        check_memory(lines[2]);
        send(READ, address(lines[2], 5'd4), color, 2);
        settle("store_around_miss refetch");
      end
    end
    settle("store_around_miss");
    if (seen_blocked_victim == blocked) begin
      fail("no miss met a tag store at its write on the only free way");
    end
    end_case("store_around_miss");
  endtask

  task automatic case_write_hits_around_eviction();
    logic [28:0] resident [4];
    logic [28:0] dirty_line;
    begin_case("write_hits_around_eviction");
    for (int w = 0; w < 4; w++) begin
      resident[w] = region_in_set(30, w);
      send(READ, address(resident[w], 5'd0), 4'h0);
    end
    for (int w = 0; w < 4; w++) begin
      send(READ, address(region_in_set(31, w), 5'd0), 4'h0);
    end
    dirty_line = region_in_set(31, 0);
    send(STORE, address(dirty_line, 5'd1), 4'hd);
    send(STORE, address(region_in_set(31, 1), 5'd1), 4'he);
    send(STORE, address(region_in_set(31, 2), 5'd1), 4'hc);
    send(STORE, address(region_in_set(31, 3), 5'd1), 4'hb);
    settle("write_hits_around_eviction setup");
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 10; k++) begin
        send(WRITE, address(resident[k % 4], 5'(k)), 4'(k), 0, 1'b1);
      end
      send(READ, address(region_in_set(31, 4 + round), 5'd0), 4'h0, 0);
      for (int k = 0; k < 24; k++) begin
        send(WRITE, address(resident[k % 4], 5'(k)), 4'(k), 0, 1'b1);
      end
    end
    settle("write_hits_around_eviction");
    if (wb_requests == 0) begin
      fail("no dirty eviction happened");
    end
    end_case("write_hits_around_eviction");
  endtask

  task automatic case_recolor();
    logic [28:0] region;
    logic [39:0] word_lines [4];
    begin_case("recolor");
    region = region_in_set(40, 0);
    for (int s = 0; s < 4; s++) begin
      word_lines[s] = {region, 3'd5, 2'(s), 6'd0};
    end
    preset_line(word_lines[0], 16'h1111);
    preset_line(word_lines[1], 16'h2222);
    preset_line(word_lines[2], 16'haaaa);
    preset_line(word_lines[3], 16'h6543);
    for (int s = 0; s < 3; s++) begin
      send(READ, word_lines[s], 4'(s == 2 ? 10 : s + 1));
    end
    send(STORE, word_lines[2], 4'h5);
    send(READ, word_lines[2], 4'h5);
    send(READ, word_lines[2], 4'ha);
    send(READ, word_lines[0], 4'h1);
    send(READ, word_lines[1], 4'h2);
    send(READ, word_lines[3], 4'h3);
    send(WRITE, word_lines[1], 4'h2, 3);
    send(READ, word_lines[0], 4'h1, 3);
    send(READ, word_lines[3], 4'h6, 1);
    settle("recolor checks");
    for (int k = 1; k <= 4; k++) begin
      send(READ, address(region_in_set(40, k), 5'd0), 4'h0);
    end
    settle("recolor eviction");
    check_memory(region);
    for (int s = 0; s < 4; s++) begin
      send(READ, word_lines[s], 4'(s == 2 ? 5 : s + 1));
    end
    end_case("recolor");
  endtask

  task automatic case_store_pairs();
    logic [28:0] region;
    int          forwarded;
    begin_case("store_pairs");
    forwarded = seen_forward;
    region = region_in_set(41, 0);
    send(READ, {region, 3'd2, 2'd0, 6'd0}, 4'h0);
    settle("store_pairs fill");
    send(STORE, {region, 3'd2, 2'd0, 6'd0}, 4'h9);
    send(STORE, {region, 3'd2, 2'd1, 6'd0}, 4'hc);
    send(READ, {region, 3'd2, 2'd0, 6'd0}, 4'h9);
    send(READ, {region, 3'd2, 2'd1, 6'd0}, 4'hc);
    send(WRITE, {region, 3'd2, 2'd2, 6'd0}, 4'h0);
    send(STORE, {region, 3'd3, 2'd3, 6'd0}, 4'h1, 2);
    send(STORE, {region, 3'd3, 2'd3, 6'd0}, 4'h2);
    send(READ, {region, 3'd3, 2'd3, 6'd0}, 4'h2);
    send(STORE, {region, 3'd4, 2'd1, 6'd0}, 4'h3, 2);
    send(READ, {region, 3'd4, 2'd1, 6'd0}, 4'h3);
    send(STORE, {region, 3'd4, 2'd1, 6'd0}, 4'h4);
    send(WRITE, {region, 3'd4, 2'd1, 6'd0}, 4'h4);
    send(STORE, {region, 3'd6, 2'd0, 6'd0}, 4'h5, 2);
    send(STORE, {region, 3'd6, 2'd1, 6'd0}, 4'h6);
    send(STORE, {region, 3'd6, 2'd2, 6'd0}, 4'h7);
    send(STORE, {region, 3'd6, 2'd3, 6'd0}, 4'h8);
    for (int s = 0; s < 4; s++) begin
      send(READ, {region, 3'd6, 2'(s), 6'd0}, 4'(5 + s));
    end
    settle("store_pairs checks");
    for (int k = 1; k <= 4; k++) begin
      send(READ, address(region_in_set(41, k), 5'd0), 4'h0);
    end
    settle("store_pairs eviction");
    check_memory(region);
    settle("store_pairs");
    if (seen_forward == forwarded) begin
      fail("no lookup took a forwarded word");
    end
    end_case("store_pairs");
  endtask

  // new requests must not hit a refilled line while its waiting requests cannot replay
  task automatic case_replay_order();
    logic [28:0] region;
    int          lost;
    begin_case("replay_order");
    lost = seen_lost_port;
    region = region_in_set(46, 0);
    preset_line(address(region, 5'd3), 16'h1111);
    latency_min = 30;
    latency_max = 30;
    send(READ, address(region, 5'd0), 4'h0);
    send(STORE, address(region, 5'd3), 4'h8);
    send(WRITE, address(region, 5'd3), 4'h8);
    tick(12);
    pt_pct = 100;
    for (int k = 0; k < 12; k++) begin
      send(READ, address(region, 5'd3), 4'h8, 3);
      send(WRITE, address(region, 5'd3), 4'h8);
    end
    tick(120);
    pt_pct = 0;
    settle("replay_order");
    if (seen_lost_port == lost) begin
      fail("no replay lost the table port");
    end
    end_case("replay_order");
    latency_min = 4;
    latency_max = 12;
  endtask

  task automatic case_replayed_writes();
    logic [28:0] region;
    int          waits;
    begin_case("replayed_writes");
    waits = seen_write_wait;
    region = region_in_set(42, 0);
    wq_pop_pct = 8;
    latency_min = 30;
    latency_max = 40;
    for (int k = 0; k < 32; k++) begin
      send(WRITE, address(region, 5'(k)), 4'(k));
    end
    for (int k = 0; k < 16; k++) begin
      send(WRITE, address(region, 5'(31 - k)), 4'(k), 0, 1'b0);
    end
    settle("replayed_writes");
    if (seen_write_wait == waits) begin
      fail("no replayed write waited for the write queue");
    end
    end_case("replayed_writes");
    wq_pop_pct = 100;
    latency_min = 4;
    latency_max = 12;
  endtask

  task automatic case_drain_and_flush();
    logic [28:0] regions [8];
    int          fetched [8];
    int          released;
    begin_case("drain_and_flush");
    for (int k = 0; k < 8; k++) begin
      regions[k] = region_in_set(50 + (k % 3), k);
      send(STORE, address(regions[k], 5'(k)), 4'(k + 2));
      send(STORE, address(regions[k], 5'(k + 8)), 4'(k + 3));
    end
    settle("drain_and_flush stores");
    // requests around the start of the drain, then requests held back by it
    for (int k = 0; k < 6; k++) begin
      send(READ, address(region_in_set(53, k), 5'(k)), 4'h0);
    end
    tick(3);
    drain_req <= 1'b1;
    tick(2);
    for (int k = 0; k < 8; k++) begin
      send(READ, address(regions[k], 5'(k)), 4'(k + 2));
      send(WRITE, address(regions[k], 5'(k + 8)), 4'(k + 3));
    end
    released = 0;
    while (pending_count != 7'd0 || !idle) begin
      tick();
      released++;
      if (n_req_ready) begin
        fail("n_req_ready high during a drain");
      end
      if (released > 5000) begin
        fail("the drain never ended");
        break;
      end
    end
    if (requests.size() == 0) begin
      fail("every request was accepted before the drain");
    end
    tick(3);
    flush_req <= 1'b1;
    released = 0;
    while (!flush_done) begin
      tick();
      released++;
      if (n_req_ready) begin
        fail("n_req_ready high during a flush");
      end
      if (released > 5000) begin
        fail("flush_done never came");
        break;
      end
    end
    if (wb_requests != wb_datas + int'(wb_half)) begin
      fail("flush_done before every write-back request was sent");
    end
    if (wb_half || s_mwd_valid) begin
      fail("flush_done before every write-back beat was sent");
    end
    for (int k = 0; k < 8; k++) begin
      check_memory(regions[k]);
      fetched[k] = fetch_count(regions[k]);
    end
    flush_req <= 1'b0;
    drain_req <= 1'b0;
    tick();
    if (flush_done) begin
      fail("flush_done longer than one cycle");
    end
    settle("drain_and_flush held requests");
    for (int k = 0; k < 8; k++) begin
      if (fetch_count(regions[k]) != fetched[k] + 1) begin
        fail("a line stayed valid through the flush");
      end
    end
    end_case("drain_and_flush");
  endtask

  function automatic int id_of(input logic [1:0] kind, input logic [39:0] addr);
    for (int id = 0; id < 64; id++) begin
      if (pending[id] && records[id].kind == kind && records[id].addr == addr) begin
        return id;
      end
    end
    return -1;
  endfunction

  // a dirty line is evicted and checked again at once: its new fill must fetch it only after
  // its write-back, although that miss comes while the read-out is still ahead
  task automatic case_refetch_behind_writeback();
    int early;
    begin_case("refetch_behind_writeback");
    early = 0;
    for (int variant = 0; variant < 8; variant++) begin
      logic [28:0] victim;
      logic [28:0] newcomer;
      logic [39:0] addr;
      logic [3:0]  color;
      bit          dirty_pick;
      bit          missed_early;
      int          waited;

      victim = region_in_set(32 + variant, 0);
      newcomer = region_in_set(32 + variant, 4);
      addr = address(victim, 5'd3);
      color = ~color_of(addr);
      send(STORE, addr, color);
      settle("refetch_behind_writeback store");
      for (int w = 1; w < 4; w++) begin
        send(READ, address(region_in_set(32 + variant, w), 5'd0), 4'h0);
      end
      settle("refetch_behind_writeback fill");

      // way 0 holds the dirty line and is the oldest, so the newcomer evicts it
      mreq_ready_pct = (variant < 4) ? 100 : 30;
      send(READ, address(newcomer, 5'd0), 4'h0);
      send(variant[0] ? READ : WRITE, addr, color, variant / 2);
      dirty_pick = 1'b0;
      missed_early = 1'b0;
      waited = 0;
      while (fetch_count(victim) < 2 && waited < 2000) begin
        @(negedge clk);
        waited++;
        if (dut.u_fill.evict && dut.u_fill.line == newcomer && dut.u_fill.victim_dirty) begin
          dirty_pick = 1'b1;
        end
        if (dut.u_fill.evict && dut.u_fill.line == victim && dirty_pick && writeback_count(victim) == 0) begin
          missed_early = 1'b1;
        end
        if (fetch_count(victim) == 2 && writeback_count(victim) == 0) begin
          fail($sformatf("region %h fetched again ahead of its write-back", victim));
        end
      end
      settle("refetch_behind_writeback");
      mreq_ready_pct = 100;
      if (writeback_count(victim) != 1 || fetch_count(victim) != 2) begin
        fail($sformatf("region %h written back %0d times and fetched %0d times", victim,
                       writeback_count(victim), fetch_count(victim)));
      end
      check_memory(victim);
      early += int'(missed_early);
    end
    if (early == 0) begin
      fail("no check of a dirty victim's line missed before its write-back was requested");
    end
    end_case("refetch_behind_writeback");
  endtask

  // with every slot busy, a tag store and a write to one line wait in the retry list; the store
  // refetches the line, and the write is held by a full write queue and let go at a range of
  // points around that fill, yet must still be checked after the store
  task automatic case_retry_behind_store();
    int reached;
    begin_case("retry_behind_store");
    reached = 0;
    for (int delay = 0; delay < 20; delay++) begin
      logic [28:0] resident;
      logic [28:0] first;
      logic [28:0] second;
      logic [39:0] target;
      logic [3:0]  color;
      int          store_id;
      int          write_id;
      bit          store_retried;
      bit          write_retried;
      int          fetch_cycle;
      int          fill_cycle;
      bit          filled_ahead;
      int          store_capture;
      int          write_capture;
      int          write_replays;
      bit          store_first;
      int          waited;

      resident = region_in_set(4, delay);
      first = region_in_set(5, delay);
      second = region_in_set(6, delay);
      target = address(second, 5'd7);
      color = ~color_of(target);
      send(READ, address(resident, 5'd0), 4'h0);
      settle("retry_behind_store resident");

      // seven entries of the write queue held, so that one write can replay and the next cannot
      @(negedge clk);
      wq_pop_pct = 0;
      for (int k = 1; k < 8; k++) begin
        send(WRITE, address(resident, 5'(k)), color_of(address(resident, 5'(k))), 0, 1'b1);
      end

      // three slots held by slow fetches
      latency_min = 200;
      latency_max = 200;
      send(READ, address(region_in_set(28, delay), 5'd0), 4'h0);
      send(READ, address(region_in_set(29, delay), 5'd0), 4'h0);
      send(READ, address(region_in_set(49, delay), 5'd0), 4'h0);
      waited = 0;
      while (fetch_count(region_in_set(49, delay)) == 0 && waited < 500) begin
        tick();
        waited++;
      end
      latency_min = 12;
      latency_max = 12;

      send(WRITE, address(first, 5'd2), color_of(address(first, 5'd2)));
      send(STORE, target, color);
      send(WRITE, target, color);
      store_id = -1;
      write_id = -1;
      store_retried = 1'b0;
      write_retried = 1'b0;
      fetch_cycle = -1;
      fill_cycle = -1;
      filled_ahead = 1'b0;
      store_capture = -1;
      write_capture = -1;
      write_replays = 0;
      waited = 0;
      while ((write_id < 0 || !records[write_id].judged) && waited < 3000) begin
        @(negedge clk);
        waited++;
        if (store_id < 0) begin
          store_id = id_of(STORE, target);
        end
        if (write_id < 0) begin
          write_id = id_of(WRITE, target);
        end
        if (dut.u_fill.s1_miss && dut.u_fill.target == 3'd4) begin
          store_retried |= (store_id >= 0 && dut.u_fill.s1_id == 6'(store_id));
          write_retried |= (write_id >= 0 && dut.u_fill.s1_id == 6'(write_id));
        end
        if (fetch_cycle < 0 && fetch_count(second) > 0) begin
          fetch_cycle = cycle;
        end
        if (fill_cycle < 0 && dut.u_lookup.fill_last && {dut.fill_tag, dut.s0_addr[16:11]} == second) begin
          fill_cycle = cycle;
          filled_ahead = store_retried && write_retried && write_replays == 0;
        end
        if (dut.s0_lookup && store_id >= 0 && dut.s0_id == 6'(store_id)) begin
          store_capture = cycle;
        end
        if (dut.s0_lookup && write_id >= 0 && dut.s0_id == 6'(write_id)) begin
          write_capture = cycle;
          write_replays += int'(write_retried);
        end
        // one entry frees a set time after the refetch is requested
        wq_pop_pct = (fetch_cycle >= 0 && cycle == fetch_cycle + delay) ? 100 : 0;
      end
      store_first = store_id >= 0 && !pending[store_id];
      wq_pop_pct = 100;
      latency_min = 4;
      latency_max = 12;
      settle("retry_behind_store");

      if (!store_retried || !write_retried) begin
        fail($sformatf("delay %0d: the tag store and the write did not both go to the retry list", delay));
      end
      if (fetch_count(second) != 1) begin
        fail($sformatf("delay %0d: region %h fetched %0d times", delay, second, fetch_count(second)));
      end
      if (write_capture <= store_capture || !store_first) begin
        fail($sformatf("delay %0d: the write was checked ahead of the tag store", delay));
      end
      reached += int'(filled_ahead);
    end
    if (reached == 0) begin
      fail("the refetched line never filled while the write waited in the retry list");
    end
    end_case("retry_behind_store");
  endtask

  task automatic case_dropped_requests();
    logic [39:0] addr;
    begin_case("dropped_requests");
    addr = address(region_in_set(43, 0), 5'd2);
    latency_min = 40;
    latency_max = 50;
    send(READ, addr, color_of(addr));
    tick(8);
    for (int id = 0; id < 64; id++) begin
      if (pending[id]) begin
        send(WRITE, addr, 4'h1, 0, 1'b0, 1, id);
        break;
      end
    end
    send(RESERVED, addr, 4'h2);
    send(STORE, address(region_in_set(43, 0), 5'd3), 4'h2);
    end_case("dropped_requests");
    latency_min = 4;
    latency_max = 12;
    if (dropped_count != 2) begin
      fail($sformatf("%0d requests dropped, expected 2", dropped_count));
    end
  endtask

  task automatic case_disabled_realm();
    logic [39:0] addr;
    logic [3:0]  color;
    begin_case("disabled_realm");
    addr = address(region_in_set(44, 0), 5'd6);
    color = color_of(addr);
    send(STORE, addr, ~color, 0, 1'b0, OFF_REALM);
    send(READ, addr, color, 0, 1'b0, OFF_REALM);
    send(WRITE, address(region_in_set(44, 1), 5'd6), color, 0, 1'b0, OFF_REALM);
    send(READ, addr, color);
    end_case("disabled_realm");
  endtask

  // a realm is judged at acceptance, also for a request that waits for its fill across the change
  task automatic case_realm_change();
    logic [39:0] addr;
    begin_case("realm_change");
    addr = address(region_in_set(47, 0), 5'd2);
    latency_min = 40;
    latency_max = 40;
    send(STORE, addr, 4'hc, 0, 1'b0, 3);
    send(READ, addr, 4'hc, 0, 1'b0, 3);
    tick(12);
    realm_enable[3] <= 1'b0;
    tick(2);
    send(READ, addr, 4'hc, 0, 1'b0, 3);
    send(STORE, address(region_in_set(47, 0), 5'd3), 4'h1, 0, 1'b0, 3);
    send(READ, address(region_in_set(47, 0), 5'd3), 4'h1, 0, 1'b0, 2);
    settle("realm_change disabled");
    realm_enable[3] <= 1'b1;
    tick(2);
    send(READ, addr, 4'hc, 0, 1'b0, 3);
    send(READ, address(region_in_set(47, 0), 5'd3), 4'h1, 0, 1'b0, 3);
    end_case("realm_change");
    latency_min = 4;
    latency_max = 12;
  endtask

  task automatic case_core_reset();
    begin_case("core_reset");
    latency_min = 20;
    latency_max = 40;
    for (int k = 0; k < 12; k++) begin
      send(STORE, address(region_in_set(45 + (k % 4), k), 5'(k)), 4'(k));
      send(READ, address(region_in_set(45 + (k % 4), k), 5'(k + 1)), 4'h0);
    end
    tick(60);
    reset_core(10);
    latency_min = 4;
    latency_max = 12;
    for (int k = 0; k < 12; k++) begin
      logic [39:0] addr;
      addr = address(region_in_set(45 + (k % 4), k), 5'(k));
      send(READ, addr, color_of(addr));
    end
    end_case("core_reset");
  endtask

  task automatic case_random(input int count);
    logic [28:0] pool [24];
    begin_case("random");
    pt_pct = 40;
    admit_pct = 60;
    wq_pop_pct = 50;
    mreq_ready_pct = 80;
    mwd_ready_pct = 70;
    latency_min = 2;
    latency_max = 30;
    for (int k = 0; k < 24; k++) begin
      pool[k] = region_in_set(56 + (k % 3), k);
    end
    for (int n = 0; n < count; n++) begin
      int          pick;
      logic [1:0]  kind;
      logic [39:0] addr;
      pick = draw(0, 99);
      kind = (pick < 40) ? READ : (pick < 72) ? WRITE : (pick < 98) ? STORE : RESERVED;
      addr = address(pool[draw(0, 23)], 5'(draw(0, 3) * 8 + draw(0, 1)));
      send(kind, addr, chance(60) ? arch_tag({addr[39:6], 2'd0}) : 4'(draw(0, 15)), chance(70) ? 0 : draw(1, 3),
           1'b0, chance(5) ? OFF_REALM : draw(1, 6));
      if (n % 500 == 499) begin
        settle("random batch");
      end
    end
    end_case("random");
    for (int k = 0; k < 24; k++) begin
      send(READ, address(pool[k], 5'd0), 4'h0);
    end
    settle("random check");
    pt_pct = 0;
    admit_pct = 100;
    wq_pop_pct = 100;
    mreq_ready_pct = 100;
    mwd_ready_pct = 100;
    latency_min = 4;
    latency_max = 12;
  endtask

  initial begin
    int count;
    if (!$value$plusargs("count=%d", count)) begin
      count = 2000;
    end
    rst_n = 1'b0;
    tick(10);
    rst_n <= 1'b1;
    tick(3);
    case_hit_and_miss();
    case_join();
    case_writeback();
    case_retry();
    case_store_around_miss();
    case_write_hits_around_eviction();
    case_recolor();
    case_store_pairs();
    case_replay_order();
    case_replayed_writes();
    case_refetch_behind_writeback();
    case_retry_behind_store();
    case_dropped_requests();
    case_disabled_realm();
    case_realm_change();
    case_drain_and_flush();
    case_random(count);
    case_core_reset();
    $display("requests accepted %0d, dropped %0d, write hits timed %0d, write-backs %0d",
             accepted_count, dropped_count, write_hit_checks, wb_requests);
    $display("forwarded %0d, victim blocked by a store %0d (only way %0d), retried %0d, bursts %0d",
             seen_forward, seen_store_block, seen_blocked_victim, seen_retry, seen_burst);
    $display("replays behind the table port %0d, replayed writes waiting %0d, read-out cycles %0d",
             seen_lost_port, seen_write_wait, seen_dirty_readout);
    expect_seen("forwarding to the next lookup", seen_forward);
    expect_seen("a victim choice beside a tag store at its write", seen_store_block);
    expect_seen("a miss whose only way was blocked by a tag store", seen_blocked_victim);
    expect_seen("the retry list", seen_retry);
    expect_seen("a retry burst", seen_burst);
    expect_seen("a replay that lost the table port", seen_lost_port);
    expect_seen("a replayed write waiting for the write queue", seen_write_wait);
    expect_seen("a dirty read-out", seen_dirty_readout);
    $display("cache_tb: %0d passed, %0d failed", cases_passed, cases_failed);
    if (errors != 0 || cases_failed != 0) begin
      $fatal(1, "cache_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
