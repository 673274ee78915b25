`timescale 1ns/1ps

module return_tb;

  localparam int DEPTH = 10;

  localparam int PHASE_RESET = 0;
  localparam int PHASE_QUIET = 1;
  localparam int PHASE_STREAM = 2;
  localparam int PHASE_GAPS = 3;
  localparam int PHASE_FULL = 4;
  localparam int PHASE_AFTER_RESET = 5;
  localparam int PHASE_DRAIN = 6;

  localparam int ID_FREE = 0;
  localparam int ID_RETURNING = 1;
  localparam int ID_RELEASED = 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_mrd_valid = 1'b0;
  logic [6:0]   s_mrd_id = '0;
  logic         s_mrd_beat = 1'b0;
  logic [255:0] s_mrd_data = '0;
  logic         n_rd_valid;
  logic         n_rd_ready = 1'b0;
  logic [5:0]   n_rd_id;
  logic         n_rd_beat;
  logic [255:0] n_rd_data;
  logic [127:0] n_rd_tweak;
  logic [1:0]   n_rd_verdict;
  logic [63:0]  beats_in;
  logic         rel_push = 1'b0;
  logic [5:0]   rel_id = '0;
  logic [127:0] rel_tweak = '0;
  logic [1:0]   rel_verdict = '0;
  logic         rel_credit;
  logic         rd_free;
  logic [5:0]   rd_free_id;

  always #0.345 clk = ~clk;

  tce_return #(
    .RELEASE_DEPTH (DEPTH)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .s_mrd_valid  (s_mrd_valid),
    .s_mrd_id     (s_mrd_id),
    .s_mrd_beat   (s_mrd_beat),
    .s_mrd_data   (s_mrd_data),
    .n_rd_valid   (n_rd_valid),
    .n_rd_ready   (n_rd_ready),
    .n_rd_id      (n_rd_id),
    .n_rd_beat    (n_rd_beat),
    .n_rd_data    (n_rd_data),
    .n_rd_tweak   (n_rd_tweak),
    .n_rd_verdict (n_rd_verdict),
    .beats_in     (beats_in),
    .rel_push     (rel_push),
    .rel_id       (rel_id),
    .rel_tweak    (rel_tweak),
    .rel_verdict  (rel_verdict),
    .rel_credit   (rel_credit),
    .rd_free      (rd_free),
    .rd_free_id   (rd_free_id)
  );

  // model state
  int           phase = PHASE_RESET;
  int           cycle = 0;
  int           errors = 0;
  int           id_state [64];
  logic [255:0] beat_data [64][2];
  bit           returned [64][2];
  int           both_edge [64];
  int           return_list [$];
  int           release_ids [$];
  logic [127:0] release_tweaks [$];
  logic [1:0]   release_verdicts [$];
  int           credits = DEPTH;
  bit           pushed_last = 1'b0;
  bit           line_open = 1'b0;
  bit           open_beat = 1'b0;
  int           open_edge = 0;
  bit           stalled = 1'b0;
  logic [392:0] stalled_payload;
  int           last_transfer = 0;

  // figures
  int lines_done = 0;
  int beat1_first = 0;
  int split_lines = 0;
  int dropped_reads = 0;
  int bank_blocked = 0;
  int full_cycles = 0;
  int stream_lines = 0;
  int stream_cycles = 0;
  int stream_full = 0;
  int resets_in_traffic = 0;

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic logic [127:0] random_tweak();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  function automatic void clear_model();
    for (int id = 0; id < 64; id++) begin
      id_state[id] = ID_FREE;
      returned[id][0] = 1'b0;
      returned[id][1] = 1'b0;
    end
    return_list.delete();
    release_ids.delete();
    release_tweaks.delete();
    release_verdicts.delete();
    credits = DEPTH;
    pushed_last = 1'b0;
    line_open = 1'b0;
    stalled = 1'b0;
  endfunction

  function automatic logic [392:0] payload();
    return {n_rd_id, n_rd_beat, n_rd_data, n_rd_tweak, n_rd_verdict};
  endfunction

  // checks on the edge, before the inputs for the next cycle are driven
  task automatic observe();
    bit transfer;
    int id;

    if (!rst_n) begin
      if (n_rd_valid) begin
        fail("n_rd_valid high in reset");
      end
      return;
    end

    // holding while not ready
    if (stalled) begin
      if (!n_rd_valid) begin
        fail("n_rd_valid dropped before the transfer");
      end else if (payload() !== stalled_payload) begin
        fail("n_rd payload changed before the transfer");
      end
    end
    stalled = n_rd_valid && !n_rd_ready;
    stalled_payload = payload();

    // returns sampled on this edge
    if (s_mrd_valid && !s_mrd_id[6]) begin
      if (id_state[s_mrd_id[5:0]] != ID_RETURNING) begin
        fail($sformatf("bench returned a beat of id %0d, which is not waiting", s_mrd_id[5:0]));
      end
      returned[s_mrd_id[5:0]][s_mrd_beat] = 1'b1;
      if (returned[s_mrd_id[5:0]][!s_mrd_beat]) begin
        both_edge[s_mrd_id[5:0]] = cycle;
      end
    end

    // arrival flags
    for (int flag = 0; flag < 64; flag++) begin
      bit both;
      both = returned[flag][0] && returned[flag][1] && id_state[flag] != ID_FREE;
      if (beats_in[flag] && !both) begin
        fail($sformatf("beats_in[%0d] high without both beats", flag));
      end
      if (!beats_in[flag] && both && cycle - both_edge[flag] > 3) begin
        fail($sformatf("beats_in[%0d] still low after both beats", flag));
      end
    end

    // transfers
    transfer = n_rd_valid && n_rd_ready;
    if (!transfer && (rd_free || rel_credit)) begin
      fail("rd_free or rel_credit without a transfer");
    end
    if (n_rd_valid && release_ids.size() == 0) begin
      fail("n_rd_valid with no line released");
    end
    if (transfer && release_ids.size() != 0) begin
      id = release_ids[0];
      last_transfer = cycle;
      if (n_rd_id !== 6'(id)) begin
        fail($sformatf("line %0d left, expected %0d", n_rd_id, id));
      end
      if (n_rd_tweak !== release_tweaks[0] || n_rd_verdict !== release_verdicts[0]) begin
        fail($sformatf("tweak or verdict of line %0d wrong", id));
      end
      if (line_open && n_rd_beat == open_beat) begin
        fail($sformatf("beat %0d of line %0d left twice", n_rd_beat, id));
      end
      if (n_rd_data !== beat_data[id][n_rd_beat]) begin
        fail($sformatf("data of beat %0d of line %0d wrong", n_rd_beat, id));
      end
      if (!line_open) begin
        if (rd_free || rel_credit) begin
          fail("rd_free on the first beat");
        end
        line_open = 1'b1;
        open_beat = n_rd_beat;
        open_edge = cycle;
        if (n_rd_beat) begin
          beat1_first++;
        end
      end else begin
        if (!rd_free || !rel_credit || rd_free_id !== 6'(id)) begin
          fail($sformatf("second beat of line %0d without rd_free and rel_credit", id));
        end
        if (cycle - open_edge > 1) begin
          split_lines++;
        end
        line_open = 1'b0;
        id_state[id] = ID_FREE;
        returned[id][0] = 1'b0;
        returned[id][1] = 1'b0;
        void'(release_ids.pop_front());
        void'(release_tweaks.pop_front());
        void'(release_verdicts.pop_front());
        lines_done++;
        if (phase == PHASE_STREAM) begin
          stream_lines++;
        end
      end
    end

    if (rel_credit) begin
      credits++;
    end
    if (credits > DEPTH) begin
      fail("more credits than release slots");
    end

    // internal events, counted only to show that the runs reach them
    if (dut.land && !dut.load) begin
      dropped_reads++;
    end
    if (dut.target_present && !dut.output_stalled && dut.bank_possible == 2'b00) begin
      bank_blocked++;
    end
  endtask

  // inputs for the next cycle
  task automatic drive();
    int request_percent;
    int return_percent;
    int ready_percent;
    int candidates [$];
    bit push_now;

    request_percent = 34;
    return_percent = 90;
    ready_percent = 100;
    case (phase)
      PHASE_GAPS: begin
        ready_percent = 60;
      end
      PHASE_FULL: begin
        ready_percent = (cycle % 400 < 300) ? 0 : 100;
      end
      PHASE_AFTER_RESET: begin
        ready_percent = 75;
      end
      PHASE_DRAIN: begin
        request_percent = 0;
      end
      default: begin
      end
    endcase

    // new reads
    if (phase != PHASE_RESET && phase != PHASE_QUIET && $urandom_range(99) < request_percent) begin
      for (int id = 0; id < 64; id++) begin
        if (id_state[id] == ID_FREE) begin
          candidates.push_back(id);
        end
      end
      if (candidates.size() != 0) begin
        int id;
        id = candidates[$urandom_range(candidates.size() - 1)];
        id_state[id] = ID_RETURNING;
        beat_data[id][0] = random_data();
        beat_data[id][1] = random_data();
        // a quarter of the reads return both beats next to each other, in either order
        if ($urandom_range(3) == 0) begin
          int first;
          first = $urandom_range(1);
          return_list.push_front(2 * id + 1 - first);
          return_list.push_front(2 * id + first);
        end else begin
          return_list.push_back(2 * id);
          return_list.push_back(2 * id + 1);
        end
      end
      candidates.delete();
    end

    // memory returns out of order, with tag-line beats between them and garbage in reset
    s_mrd_valid <= 1'b0;
    s_mrd_id <= 7'($urandom());
    s_mrd_beat <= 1'($urandom());
    s_mrd_data <= random_data();
    if (phase == PHASE_RESET) begin
      s_mrd_valid <= 1'($urandom());
    end else if (phase != PHASE_QUIET && $urandom_range(99) < return_percent) begin
      if ($urandom_range(9) == 0) begin
        s_mrd_valid <= 1'b1;
        s_mrd_id <= {1'b1, 6'($urandom_range(3))};
      end else if (return_list.size() != 0) begin
        int pick;
        int code;
        pick = ($urandom_range(1) == 0) ? 0 : $urandom_range(return_list.size() - 1);
        code = return_list[pick];
        return_list.delete(pick);
        s_mrd_valid <= 1'b1;
        s_mrd_id <= {1'b0, 6'(code / 2)};
        s_mrd_beat <= 1'(code % 2);
        s_mrd_data <= beat_data[code / 2][code % 2];
      end
    end

    // tweak side, at most one line every two cycles
    rel_push <= 1'b0;
    rel_id <= 6'($urandom());
    rel_tweak <= random_tweak();
    rel_verdict <= 2'($urandom());
    push_now = 1'b0;
    if (rst_n && !pushed_last) begin
      for (int id = 0; id < 64; id++) begin
        // beats_in of a freed id clears on the freeing edge, so it is read only with the model's consent
        if (id_state[id] == ID_RETURNING && returned[id][0] && returned[id][1] && beats_in[id]) begin
          candidates.push_back(id);
        end
      end
      if (candidates.size() != 0 && credits == 0) begin
        full_cycles++;
        if (phase == PHASE_STREAM) begin
          stream_full++;
        end
      end
      if (candidates.size() != 0 && credits != 0) begin
        int id;
        logic [127:0] tweak;
        logic [1:0] verdict;
        id = candidates[$urandom_range(candidates.size() - 1)];
        tweak = random_tweak();
        verdict = 2'($urandom_range(2));
        id_state[id] = ID_RELEASED;
        release_ids.push_back(id);
        release_tweaks.push_back(tweak);
        release_verdicts.push_back(verdict);
        credits--;
        push_now = 1'b1;
        rel_push <= 1'b1;
        rel_id <= 6'(id);
        rel_tweak <= tweak;
        rel_verdict <= verdict;
      end
      candidates.delete();
    end
    pushed_last = push_now;

    n_rd_ready <= ($urandom_range(99) < ready_percent);
  endtask

  always @(posedge clk) begin
    observe();
    drive();
    cycle++;
    if (phase == PHASE_STREAM) begin
      stream_cycles++;
    end
    if (rst_n && release_ids.size() != 0 && cycle - last_transfer > 2000) begin
      fail("no transfer for 2000 cycles");
      $finish;
    end
  end

  // phases change just after an edge, so that the edge's model step sees one phase
  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
    #0.1;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    clear_model();

    // reset with garbage on s_mrd, which must leave no trace
    wait_cycles(9);
    phase = PHASE_QUIET;
    wait_cycles(1);
    rst_n = 1'b1;
    last_transfer = cycle;

    phase = PHASE_STREAM;
    wait_cycles(3000);
    phase = PHASE_GAPS;
    wait_cycles(3000);
    phase = PHASE_FULL;
    wait_cycles(1200);

    // core reset in traffic, with the memory side reset as well
    rst_n = 1'b0;
    clear_model();
    phase = PHASE_RESET;
    resets_in_traffic++;
    wait_cycles(7);
    phase = PHASE_QUIET;
    wait_cycles(1);
    rst_n = 1'b1;
    last_transfer = cycle;
    phase = PHASE_AFTER_RESET;
    wait_cycles(2000);

    phase = PHASE_DRAIN;
    wait_cycles(1000);

    for (int id = 0; id < 64; id++) begin
      if (id_state[id] != ID_FREE) begin
        fail($sformatf("line %0d never completed", id));
      end
    end
    if (beats_in !== 64'd0) begin
      fail("beats_in not clear after the drain");
    end

    $display("FIGURE lines %0d", lines_done);
    $display("FIGURE stream_lines_per_cycle %0.3f", real'(stream_lines) / real'(stream_cycles));
    $display("FIGURE beat1_first %0d", beat1_first);
    $display("FIGURE split_lines %0d", split_lines);
    $display("FIGURE dropped_reads %0d", dropped_reads);
    $display("FIGURE bank_blocked_cycles %0d", bank_blocked);
    $display("FIGURE queue_full_cycles %0d", full_cycles);

    // the run must have reached each case it is meant to test
    if (beat1_first == 0 || split_lines == 0 || dropped_reads == 0 || bank_blocked == 0 || full_cycles == 0) begin
      fail("a case was not reached");
    end
    // at the interface's read rate with n_rd_ready high, admission should almost never wait for a slot
    $display("FIGURE stream_full_cycles %0d", stream_full);
    if (stream_full * 100 > stream_cycles) begin
      fail("release queue full in more than 1% of the cycles with n_rd_ready high");
    end
    if (resets_in_traffic == 0) begin
      fail("no reset in traffic");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
