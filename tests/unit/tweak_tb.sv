`timescale 1ns/1ps

module tweak_tb;

  parameter int ROUND_UNITS = 5;
  parameter bit HALF_ROUND = 1'b1;
  parameter int RELEASE_DEPTH = 10;

  localparam int QUEUE_DEPTH = 8;
  localparam int CYCLES = (10 + ROUND_UNITS - 1) / ROUND_UNITS;
  localparam int SPACING = HALF_ROUND ? 2 : 1;
  // cycles from the admission report (wq_pop, rd_admit) to the output register
  localparam int LATENCY = 4 + ROUND_UNITS * CYCLES * SPACING;
  localparam int NONE = -1;

  typedef struct packed {
    logic [5:0]  id;
    logic [33:0] line_addr;
    logic [15:0] tags;
    logic [5:0]  realm;
    logic [1:0]  verdict;
  } write_t;

  typedef struct packed {
    logic         read;
    logic [5:0]   id;
    logic [127:0] tweak;
    logic [1:0]   verdict;
    int           reported;
  } line_t;

  typedef struct packed {
    logic [5:0] id;
    int         due;
  } release_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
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
  logic         wq_pop;
  logic [5:0]   res_rd_id;
  logic         pt_rd_req;
  logic [5:0]   pt_rd_id;
  logic         rd_admit;
  logic [5:0]   rd_admit_id;
  logic         wt_free;
  logic [5:0]   wt_free_id;
  logic [63:0]  beats_in;
  logic         rel_push;
  logic [5:0]   rel_id;
  logic [127:0] rel_tweak;
  logic [1:0]   rel_verdict;
  logic         rel_credit;
  logic         key_we;
  logic [5:0]   key_wr_realm;
  logic [127:0] key_wr_data;
  logic         n_wt_valid;
  logic [5:0]   n_wt_id;
  logic [127:0] n_wt_tweak;

  always #5 clk = ~clk;

  tce_tweak #(
    .ROUND_UNITS   (ROUND_UNITS),
    .RELEASE_DEPTH (RELEASE_DEPTH),
    .HALF_ROUND    (HALF_ROUND)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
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

  int errors = 0;
  int lines_checked = 0;
  int cycle = 0;

  function automatic void fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // AES-128 model
  // The S-box comes from log and antilog tables and the rotation form of the affine map, unlike the RTL,
  // so that the two only meet in the known answers and the results.
  logic [7:0] sbox [256];

  function automatic logic [7:0] double(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] times(input logic [7:0] factor, input logic [7:0] value);
    logic [7:0] product;
    logic [7:0] power;
    product = 8'h00;
    power = value;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (factor[bit_index]) begin
        product = product ^ power;
      end
      power = double(power);
    end
    return product;
  endfunction

  function automatic logic [7:0] rotate(input logic [7:0] value, input int places);
    return (value << places) | (value >> (8 - places));
  endfunction

  task automatic build_sbox();
    logic [7:0] antilog [255];
    int         log_of [256];
    logic [7:0] value;
    logic [7:0] inverse;
    value = 8'h01;
    for (int exponent = 0; exponent < 255; exponent++) begin
      antilog[exponent] = value;
      log_of[value] = exponent;
      value = value ^ double(value);
    end
    for (int input_byte = 0; input_byte < 256; input_byte++) begin
      inverse = input_byte == 0 ? 8'h00 : antilog[(255 - log_of[input_byte]) % 255];
      sbox[input_byte] = inverse ^ rotate(inverse, 1) ^ rotate(inverse, 2) ^ rotate(inverse, 3)
                       ^ rotate(inverse, 4) ^ 8'h63;
    end
  endtask

  // FIPS 197 sections 5.1 and 5.2, byte i of a vector at bits [127-8i -: 8]
  function automatic logic [127:0] aes_encrypt(input logic [127:0] key, input logic [127:0] block);
    logic [31:0]  schedule [44];
    logic [31:0]  word;
    logic [7:0]   rcon;
    logic [7:0]   state [16];
    logic [7:0]   shifted [16];
    logic [127:0] result;
    for (int index = 0; index < 4; index++) begin
      schedule[index] = key[127 - 32*index -: 32];
    end
    rcon = 8'h01;
    for (int index = 4; index < 44; index++) begin
      word = schedule[index-1];
      if (index % 4 == 0) begin
        word = {sbox[word[23:16]], sbox[word[15:8]], sbox[word[7:0]], sbox[word[31:24]]} ^ {rcon, 24'h000000};
        rcon = double(rcon);
      end
      schedule[index] = schedule[index-4] ^ word;
    end
    for (int index = 0; index < 16; index++) begin
      state[index] = block[127 - 8*index -: 8];
    end
    for (int round = 0; round <= 10; round++) begin
      if (round > 0) begin
        for (int column = 0; column < 4; column++) begin
          for (int row = 0; row < 4; row++) begin
            shifted[row + 4*column] = sbox[state[row + 4*((column + row) % 4)]];
          end
        end
        for (int column = 0; column < 4; column++) begin
          for (int row = 0; row < 4; row++) begin
            if (round == 10) begin
              state[row + 4*column] = shifted[row + 4*column];
            end else begin
              state[row + 4*column] = times(8'h02, shifted[4*column + row])
                                    ^ times(8'h03, shifted[4*column + (row + 1) % 4])
                                    ^ shifted[4*column + (row + 2) % 4]
                                    ^ shifted[4*column + (row + 3) % 4];
            end
          end
        end
      end
      for (int column = 0; column < 4; column++) begin
        for (int row = 0; row < 4; row++) begin
          state[row + 4*column] = state[row + 4*column] ^ schedule[4*round + column][31 - 8*row -: 8];
        end
      end
    end
    for (int index = 0; index < 16; index++) begin
      result[127 - 8*index -: 8] = state[index];
    end
    return result;
  endfunction

  task automatic check_model();
    logic [127:0] result;
    if (sbox[8'h00] !== 8'h63 || sbox[8'h01] !== 8'h7c || sbox[8'h53] !== 8'hed || sbox[8'hff] !== 8'h16) begin
      fail("S-box of the model differs from FIPS 197 figure 7");
    end
    result = aes_encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff);
    if (result !== 128'h69c4e0d86a7b0430d8cdb78070b4c55a) begin
      fail($sformatf("model gives %032h for FIPS 197 appendix C.1", result));
    end
    result = aes_encrypt(128'h2b7e151628aed2a6abf7158809cf4f3c, 128'h3243f6a8885a308d313198a2e0370734);
    if (result !== 128'h3925841d02dc09fbdc118597196a0b32) begin
      fail($sformatf("model gives %032h for FIPS 197 appendix B", result));
    end
  endtask

  // interface specification, section Tweak
  function automatic logic [127:0] expected_tweak(input logic [127:0] key, input logic [33:0] line_addr,
                                                  input logic [15:0] tags, input logic [5:0] realm,
                                                  input logic [1:0] verdict);
    if (verdict == 2'd2) begin
      return '0;
    end
    return aes_encrypt(key, {72'd0, realm, tags, line_addr});
  endfunction

  // traffic settings, changed by the test sequence between phases
  int  write_percent = 0;
  int  read_percent = 0;
  int  disabled_percent = 10;
  int  done_delay_max = 4;
  int  beats_delay_max = 8;
  int  release_delay_min = 1;
  int  release_delay_max = 4;
  bit  release_stall = 1'b0;
  bit  traffic_on = 1'b0;
  int  realm_count = 8;

  // surroundings of the unit: keys, IDs, pending table, result array, lookup and beat flags, release queue
  logic [127:0] key_table [64];
  bit           key_loaded [64];
  bit           id_busy [64];
  logic [63:0]  pending_word [64];
  logic [15:0]  result_tags [64];
  logic [1:0]   result_verdict [64];
  int           done_due [64];
  int           beats_due [64];
  logic [63:0]  done_set;
  logic [63:0]  beats_set;
  logic [63:0]  beats_clear;
  write_t       write_queue [$];
  line_t        expected [$];
  release_t     release_queue [$];
  int           queue_level = 0;
  int           reads_admitted = 0;
  int           credits_back = 0;
  int           reads_busy = 0;
  int           read_limit = 40;

  assign res_rd_tags = result_tags[res_rd_id];
  assign res_rd_verdict = result_verdict[res_rd_id];

  always @(posedge clk) begin
    pt_rd_data <= pt_rd_req ? pending_word[pt_rd_id] : 64'hx;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      lookup_done <= '0;
      beats_in <= '0;
    end else begin
      lookup_done <= (lookup_done & ~({63'd0, rd_admit} << rd_admit_id)) | done_set;
      beats_in <= (beats_in & ~beats_clear) | beats_set;
    end
  end

  // reference of the admission: what the unit must pick in the current cycle, checked when reported
  bit          reset_seen = 1'b0;
  int          reset_edges = 0;
  logic [31:0] pick_history = '0;
  bit          last_pick_write = 1'b0;
  int          last_read_id = 63;
  bit          pick_expected = 1'b0;
  bit          pick_write = 1'b0;
  int          pick_id = 0;
  logic [63:0] pick_ready = '0;

  // statistics of the phases
  int lines_out = 0;
  int reads_out = 0;
  int back_to_back_reads = 0;
  int alternations = 0;
  int credit_stalls = 0;
  int max_reads_held = 0;

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic int free_id();
    int start;
    start = $urandom_range(63);
    for (int offset = 0; offset < 64; offset++) begin
      if (!id_busy[(start + offset) % 64]) begin
        return (start + offset) % 64;
      end
    end
    return NONE;
  endfunction

  function automatic int random_realm();
    return $urandom_range(realm_count - 1) * (64 / realm_count) + (realm_count == 64 ? 0 : 1);
  endfunction

  function automatic logic [1:0] random_verdict(input int realm);
    if (!key_loaded[realm] || chance(disabled_percent)) begin
      return 2'd2;
    end
    return 2'($urandom_range(1));
  endfunction

  function automatic int round_robin(input logic [63:0] candidates, input int last);
    for (int offset = 1; offset <= 64; offset++) begin
      if (candidates[(last + offset) % 64]) begin
        return (last + offset) % 64;
      end
    end
    return NONE;
  endfunction

  task automatic clear_surroundings();
    write_queue.delete();
    expected.delete();
    release_queue.delete();
    queue_level = 0;
    reads_admitted = 0;
    credits_back = 0;
    reads_busy = 0;
    pick_history = '0;
    last_pick_write = 1'b0;
    last_read_id = 63;
    pick_expected = 1'b0;
    for (int id = 0; id < 64; id++) begin
      id_busy[id] = 1'b0;
      done_due[id] = NONE;
      beats_due[id] = NONE;
    end
  endtask

  task automatic check_known();
    if ($isunknown({wq_pop, pt_rd_req, pt_rd_id, res_rd_id, rd_admit, rd_admit_id, wt_free, wt_free_id,
                    n_wt_valid, n_wt_id, rel_push, rel_id, rel_verdict})) begin
      fail("control output unknown");
    end
    if (n_wt_valid && $isunknown(n_wt_tweak)) begin
      fail("n_wt_tweak unknown");
    end
    if (rel_push && $isunknown(rel_tweak)) begin
      fail("rel_tweak unknown");
    end
  endtask

  task automatic check_reports();
    write_t entry;
    line_t  line;
    bit     picked;

    picked = wq_pop | rd_admit;
    if (wq_pop && rd_admit) begin
      fail("write and read admitted in one cycle");
    end
    if (pick_expected != picked || (picked && pick_write != wq_pop)) begin
      fail($sformatf("admission: expected %s, saw wq_pop %0b rd_admit %0b", !pick_expected ? "none" :
                     pick_write ? "a write" : "a read", wq_pop, rd_admit));
    end
    if (rd_admit && pick_expected && !pick_write && rd_admit_id != pick_id) begin
      fail($sformatf("round robin: expected ID %0d of %016h after %0d, saw %0d", pick_id, pick_ready,
                     last_read_id, rd_admit_id));
    end
    if (rd_admit != pt_rd_req || (rd_admit && (rd_admit_id != pt_rd_id || res_rd_id != pt_rd_id))) begin
      fail("rd_admit, pt_rd_req and res_rd_id disagree");
    end

    if (wq_pop) begin
      if (write_queue.size() == 0) begin
        fail("wq_pop with an empty write queue");
      end else begin
        entry = write_queue.pop_front();
        queue_level--;
        line.read = 1'b0;
        line.id = entry.id;
        line.verdict = entry.verdict;
        line.tweak = expected_tweak(key_table[entry.realm], entry.line_addr, entry.tags, entry.realm,
                                    entry.verdict);
        line.reported = cycle;
        expected.push_back(line);
      end
    end

    if (rd_admit) begin
      if (!id_busy[rd_admit_id] || !lookup_done[rd_admit_id] || !beats_in[rd_admit_id]) begin
        fail($sformatf("read %0d admitted while not ready", rd_admit_id));
      end
      reads_admitted++;
      if (reads_admitted - credits_back > max_reads_held) begin
        max_reads_held = reads_admitted - credits_back;
      end
      if (reads_admitted - credits_back > RELEASE_DEPTH) begin
        fail("read admitted without a release credit");
      end
      line.read = 1'b1;
      line.id = rd_admit_id;
      line.verdict = result_verdict[rd_admit_id];
      line.tweak = expected_tweak(key_table[pending_word[rd_admit_id][55:50]], pending_word[rd_admit_id][39:6],
                                  result_tags[rd_admit_id], pending_word[rd_admit_id][55:50],
                                  result_verdict[rd_admit_id]);
      line.reported = cycle;
      expected.push_back(line);
      if (pick_history[0] && !last_pick_write) begin
        back_to_back_reads++;
      end
      last_read_id = rd_admit_id;
    end

    if (picked) begin
      last_pick_write = wq_pop;
    end
    pick_history = {pick_history[30:0], picked};
  endtask

  task automatic check_outputs();
    line_t line;

    if (wt_free != n_wt_valid || (n_wt_valid && wt_free_id != n_wt_id)) begin
      fail("wt_free does not follow n_wt");
    end
    if (n_wt_valid && rel_push) begin
      fail("write tweak and release push in one cycle");
    end
    if (!n_wt_valid && !rel_push) begin
      return;
    end
    if (expected.size() == 0) begin
      fail("line out with none admitted");
      return;
    end
    line = expected.pop_front();
    lines_out++;
    if (cycle - line.reported != LATENCY) begin
      fail($sformatf("line %0d out after %0d cycles, not %0d", line.id, cycle - line.reported, LATENCY));
    end
    if (n_wt_valid) begin
      if (line.read || n_wt_id != line.id || n_wt_tweak !== line.tweak) begin
        fail($sformatf("n_wt ID %0d tweak %032h, expected %s ID %0d tweak %032h", n_wt_id, n_wt_tweak,
                       line.read ? "read" : "write", line.id, line.tweak));
      end else begin
        lines_checked++;
      end
      id_busy[n_wt_id] = 1'b0;
    end else begin
      reads_out++;
      if (!line.read || rel_id != line.id || rel_tweak !== line.tweak || rel_verdict !== line.verdict) begin
        fail($sformatf("release ID %0d tweak %032h verdict %0d, expected %s ID %0d tweak %032h verdict %0d",
                       rel_id, rel_tweak, rel_verdict, line.read ? "read" : "write", line.id, line.tweak,
                       line.verdict));
      end else begin
        lines_checked++;
      end
      release_queue.push_back('{id: rel_id,
                                due: cycle + $urandom_range(release_delay_max, release_delay_min)});
    end
  endtask

  // the pick of this cycle, from the state that the unit sees in it
  task automatic predict_pick();
    logic [63:0] ready;
    bit          write_waiting;
    bit          read_waiting;
    bit          slot_open;

    ready = lookup_done & beats_in;
    if (rd_admit) begin
      ready[rd_admit_id] = 1'b0;
    end
    write_waiting = queue_level > 0;
    read_waiting = ready != '0 && reads_admitted - credits_back < RELEASE_DEPTH;
    slot_open = 1'b1;
    for (int distance = SPACING; distance < SPACING * CYCLES; distance += SPACING) begin
      if (pick_history[distance-1]) begin
        slot_open = 1'b0;
      end
    end
    if (ready != '0 && !read_waiting && write_waiting && slot_open) begin
      credit_stalls++;
    end
    if (write_waiting && read_waiting && slot_open) begin
      alternations++;
    end
    pick_expected = slot_open && (write_waiting || read_waiting);
    pick_write = write_waiting && (!read_waiting || !last_pick_write);
    pick_ready = ready;
    pick_id = round_robin(ready, last_read_id);
  endtask

  task automatic drive();
    int       id;
    int       realm;
    write_t   entry;
    release_t entry_released;

    wq_push = 1'b0;
    wq_id = 'x;
    wq_line_addr = 'x;
    wq_tags = 'x;
    wq_realm = 'x;
    wq_verdict = 'x;
    rel_credit = 1'b0;
    done_set = '0;
    beats_set = '0;
    beats_clear = '0;

    for (int index = 0; index < 64; index++) begin
      if (done_due[index] == cycle) begin
        done_set[index] = 1'b1;
        done_due[index] = NONE;
      end
      if (beats_due[index] == cycle) begin
        beats_set[index] = 1'b1;
        beats_due[index] = NONE;
      end
    end

    if (!release_stall && release_queue.size() != 0 && release_queue[0].due <= cycle) begin
      entry_released = release_queue.pop_front();
      id = entry_released.id;
      reads_busy--;
      rel_credit = 1'b1;
      beats_clear[id] = 1'b1;
      id_busy[id] = 1'b0;
      credits_back++;
    end

    if (!traffic_on) begin
      return;
    end

    id = free_id();
    if (id != NONE && queue_level < QUEUE_DEPTH && chance(write_percent)) begin
      realm = random_realm();
      entry.id = 6'(id);
      entry.line_addr = 34'({$urandom, $urandom});
      entry.tags = 16'($urandom);
      entry.realm = 6'(realm);
      entry.verdict = random_verdict(realm);
      id_busy[id] = 1'b1;
      write_queue.push_back(entry);
      queue_level++;
      wq_push = 1'b1;
      wq_id = entry.id;
      wq_line_addr = entry.line_addr;
      wq_tags = entry.tags;
      wq_realm = entry.realm;
      wq_verdict = entry.verdict;
    end

    id = free_id();
    if (id != NONE && reads_busy < read_limit && chance(read_percent)) begin
      realm = random_realm();
      id_busy[id] = 1'b1;
      reads_busy++;
      pending_word[id] = {6'd0, 2'd0, 6'(realm), 4'($urandom), 6'(id), $urandom, 8'($urandom)};
      result_tags[id] = 16'($urandom);
      result_verdict[id] = random_verdict(realm);
      done_due[id] = cycle + 1 + $urandom_range(done_delay_max);
      beats_due[id] = cycle + 1 + $urandom_range(beats_delay_max);
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (reset_seen) begin
      check_known();
    end
    if (!rst_n) begin
      clear_surroundings();
      wq_push = 1'b0;
      rel_credit = 1'b0;
      done_set = '0;
      beats_set = '0;
      beats_clear = '0;
      // the port valid follows the reset at once, the others clear at its first edge
      if (n_wt_valid !== 1'b0 || wt_free !== 1'b0) begin
        fail("n_wt_valid during reset");
      end
      if (reset_edges != 0 && (wq_pop || rd_admit || pt_rd_req || rel_push)) begin
        fail("valid output during reset");
      end
    end else begin
      check_reports();
      check_outputs();
      predict_pick();
      drive();
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      reset_edges <= reset_edges + 1;
    end else begin
      reset_edges <= 0;
    end
  end

  // test sequence, run between edges so that the settings never race the checks
  task automatic step(input int count);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic load_key(input int realm, input logic [127:0] key);
    key_we = 1'b1;
    key_wr_realm = 6'(realm);
    key_wr_data = key;
    step(1);
    key_we = 1'b0;
    key_wr_realm = 'x;
    key_wr_data = 'x;
    key_table[realm] = key;
    key_loaded[realm] = 1'b1;
  endtask

  task automatic wait_idle();
    int limit;
    traffic_on = 1'b0;
    limit = cycle + 2000;
    while (expected.size() != 0 || write_queue.size() != 0 || release_queue.size() != 0 || ids_busy()) begin
      if (cycle > limit) begin
        fail("unit did not drain");
        return;
      end
      step(1);
    end
    step(4);
  endtask

  function automatic bit ids_busy();
    for (int id = 0; id < 64; id++) begin
      if (id_busy[id]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_lines(input string name, input int target, input int limit);
    while (lines_out < target) begin
      if (cycle > limit) begin
        fail($sformatf("%s: lines stopped leaving", name));
        return;
      end
      step(1);
    end
  endtask

  // runs traffic until the given number of lines has left, and gives cycles per line over the second half
  task automatic run_lines(input string name, input int count, output real cycles_per_line);
    int start_lines;
    int start_cycle;
    int limit;
    traffic_on = 1'b1;
    limit = cycle + 200 * count + 1000;
    wait_lines(name, lines_out + count / 2, limit);
    start_lines = lines_out;
    start_cycle = cycle;
    wait_lines(name, start_lines + count / 2, limit);
    cycles_per_line = real'(cycle - start_cycle) / real'(lines_out - start_lines);
    $display("tweak_tb: %s, %0d lines, %.3f cycles a line", name, count, cycles_per_line);
  endtask

  task automatic set_traffic(input int writes, input int reads, input int release_min, input int release_max);
    write_percent = writes;
    read_percent = reads;
    release_delay_min = release_min;
    release_delay_max = release_max;
  endtask

  initial begin
    real rate;
    int  writes_before;

    wq_push = 1'b0;
    rel_credit = 1'b0;
    key_we = 1'b0;
    done_set = '0;
    beats_set = '0;
    beats_clear = '0;
    for (int realm = 0; realm < 64; realm++) begin
      key_loaded[realm] = 1'b0;
    end
    clear_surroundings();

    build_sbox();
    check_model();

    rst_n = 1'b0;
    step(10);
    rst_n = 1'b1;
    step(3);

    // realms 1, 9 to 57 in steps of 8, and 63 get keys, the two FIPS 197 keys among them
    load_key(1, 128'h000102030405060708090a0b0c0d0e0f);
    load_key(63, 128'h2b7e151628aed2a6abf7158809cf4f3c);
    for (int realm = 9; realm < 64; realm += 8) begin
      load_key(realm, {$urandom, $urandom, $urandom, $urandom});
    end
    realm_count = 8;
    step(2);

    // writes alone keep the pipeline full
    set_traffic(100, 0, 1, 4);
    run_lines("writes back to back", 400, rate);
    if (rate > CYCLES + 0.01) begin
      fail($sformatf("writes alone run at %.3f cycles a line, not %0d", rate, CYCLES));
    end
    wait_idle();

    // reads alone, released at once, are limited by the release credits only
    set_traffic(0, 100, 0, 0);
    disabled_percent = 0;
    run_lines("reads back to back", 400, rate);
    wait_idle();

    // both kinds waiting alternate
    set_traffic(100, 100, 0, 2);
    alternations = 0;
    run_lines("writes and reads", 600, rate);
    if (rate > CYCLES + 0.01) begin
      fail($sformatf("mixed traffic runs at %.3f cycles a line, not %0d", rate, CYCLES));
    end
    if (alternations < 100) begin
      fail("mixed traffic hardly ever had both kinds waiting");
    end
    wait_idle();

    // two reads in three, with the release answering in four to six cycles as the return path does, measured
    // only, since the release credits can set this rate
    set_traffic(17, 100, 4, 6);
    run_lines("two reads in three", 600, rate);
    wait_idle();

    // release held: reads stop at the credit limit and writes go on
    set_traffic(40, 100, 0, 2);
    disabled_percent = 10;
    release_stall = 1'b1;
    credit_stalls = 0;
    traffic_on = 1'b1;
    step(300);
    writes_before = lines_out - reads_out;
    step(200);
    if (reads_admitted - credits_back != RELEASE_DEPTH) begin
      fail($sformatf("%0d reads hold release slots with the release held", reads_admitted - credits_back));
    end
    if (lines_out - reads_out - writes_before < 20) begin
      fail("writes stopped behind the held release");
    end
    if (credit_stalls < 20) begin
      fail("no reads waited for a credit");
    end
    $display("tweak_tb: release held, %0d reads in flight, %0d writes passed, %0d waits for a credit",
             reads_admitted - credits_back, lines_out - reads_out - writes_before, credit_stalls);
    release_stall = 1'b0;
    wait_idle();

    // random traffic
    for (int phase = 0; phase < 6; phase++) begin
      set_traffic($urandom_range(100, 10), $urandom_range(100, 10), $urandom_range(3), $urandom_range(30, 4));
      done_delay_max = $urandom_range(20);
      beats_delay_max = $urandom_range(60);
      disabled_percent = $urandom_range(30);
      run_lines($sformatf("random traffic %0d", phase), 400, rate);
    end

    // core reset with lines in flight, asserted while a write tweak is on the port
    set_traffic(70, 70, 0, 6);
    traffic_on = 1'b1;
    step(57);
    while (!n_wt_valid) begin
      step(1);
    end
    rst_n = 1'b0;
    step(8);
    rst_n = 1'b1;
    step(1);
    run_lines("after a reset in flight", 400, rate);
    wait_idle();

    // a key replaced while idle, as after a drain
    load_key(9, ~key_table[9]);
    load_key(0, 128'h00112233445566778899aabbccddeeff);
    realm_count = 64;
    set_traffic(60, 60, 0, 4);
    run_lines("new keys", 400, rate);
    wait_idle();

    $display("tweak_tb: ROUND_UNITS %0d HALF_ROUND %0d, latency %0d, %0d back-to-back reads, at most %0d reads held",
             ROUND_UNITS, HALF_ROUND, LATENCY, back_to_back_reads, max_reads_held);
    if (HALF_ROUND && back_to_back_reads == 0) begin
      fail("no two reads were admitted in successive cycles");
    end
    $display("%0d passed, %0d failed", lines_checked, errors);
    if (errors != 0) begin
      $fatal(1, "tweak_tb failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "tweak_tb: timeout");
  end

endmodule
