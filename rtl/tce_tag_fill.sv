module tce_tag_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         s0_lookup,
  input  logic [1:0]   s0_slot,
  input  logic [1:0]   s0_word,
  input  logic         plan_replay,

  input  logic         s1_lookup,
  input  logic         s1_readout,
  input  logic [39:9]  s1_addr,
  input  logic [5:0]   s1_id,
  input  logic [1:0]   s1_type,
  input  logic         s1_miss,
  output logic         s1_defer,
  input  logic [1:0]   victim_way,
  input  logic         victim_any,
  input  logic         victim_dirty,
  input  logic [127:0] readout_data,
  input  logic [22:0]  readout_tag,
  output logic [3:0]   inflight,
  output logic         alloc,

  output logic         fill_want,
  output logic [1:0]   fill_slot,
  output logic [5:0]   fill_set,
  output logic [1:0]   fill_way,
  output logic [1:0]   fill_word,
  input  logic         fill_grant,
  output logic [127:0] fill_data,
  output logic [22:0]  fill_tag,

  output logic         readout_want,
  output logic [5:0]   readout_set,
  output logic [1:0]   readout_way,
  output logic [1:0]   readout_word,
  input  logic         readout_grant,

  output logic         replay_want,
  output logic [5:0]   replay_id,
  output logic         replay_write,
  input  logic         replay_grant,

  output logic         hold_ready,

  input  logic         s_mrd_valid,
  input  logic         s_mrd_tag_line,
  input  logic [1:0]   s_mrd_slot,
  input  logic         s_mrd_beat,
  input  logic [255:0] s_mrd_data,

  output logic         treq_push,
  output logic         treq_wb,
  output logic [1:0]   treq_slot,
  output logic [115:0] slot_lines,
  output logic [28:0]  wb_line,
  output logic         wb_send,
  output logic [255:0] wb_data,
  input  logic         wb_shift,
  input  logic         wb_req_sent,
  input  logic         wb_data_sent,

  input  logic         flush_req,
  input  logic [255:0] line_valid,
  input  logic [255:0] line_dirty,
  output logic         flush_invalidate,
  output logic         flush_done
);

  localparam logic [1:0] TYPE_WRITE = 2'd1;

  localparam logic [2:0] SLOT_FREE   = 3'd0;
  localparam logic [2:0] SLOT_QUEUED = 3'd1;
  localparam logic [2:0] SLOT_FETCH  = 3'd2;
  localparam logic [2:0] SLOT_FILL   = 3'd3;
  localparam logic [2:0] SLOT_REPLAY = 3'd4;

  // lists 0 to 3 wait on the slots
  localparam int LISTS = 6;
  localparam logic [2:0] RETRY = 3'd4;
  localparam logic [2:0] BURST = 3'd5;

  localparam logic [1:0] FLUSH_IDLE  = 2'd0;
  localparam logic [1:0] FLUSH_WALK  = 2'd1;
  localparam logic [1:0] FLUSH_DRAIN = 2'd2;
  localparam logic [1:0] FLUSH_HELD  = 2'd3;

  // fill slots
  // arrays that several gated clocks write are packed, so that no tool reads them as a memory
  // with several write clocks
  logic [2:0]       slot_phase [4];
  logic [3:0]       slot_fetching;
  logic [3:0][28:0] slot_line;
  logic [3:0][1:0]  slot_way;
  logic [3:0]       slot_wb;
  logic [1:0]       slot_beats [4];
  logic [1:0]       slot_word [4];

  for (genvar q = 0; q < 4; q++) begin : g_lines
    assign slot_lines[29 * q +: 29] = slot_line[q];
  end

  // waiting lists
  logic [LISTS-1:0][5:0] list_head;
  logic [LISTS-1:0][5:0] list_tail;
  logic [LISTS-1:0]      list_busy;
  logic [LISTS-1:0]      head_write;
  logic [63:0][5:0]      next_id;
  logic [63:0]           next_write;

  // miss decision
  logic [28:0] line;
  logic [3:0]  slot_match;
  logic [3:0]  slot_free;
  logic        joinable;
  logic [1:0]  join_slot;
  logic        free_any;
  logic [1:0]  free_slot;
  logic        to_retry;
  logic        to_join;
  logic [1:0]  target_slot;
  logic [2:0]  target;
  logic        target_busy;
  logic [5:0]  target_tail;
  logic        evict;

  assign line = s1_addr[39:11];

  for (genvar q = 0; q < 4; q++) begin : g_match
    assign slot_match[q] = (slot_phase[q] != SLOT_FREE) & (slot_line[q] == line);
    assign slot_free[q]  = (slot_phase[q] == SLOT_FREE);
  end

  always_comb begin
    inflight = 4'h0;
    for (int q = 0; q < 4; q++) begin
      if (slot_phase[q] != SLOT_FREE && slot_line[q][5:0] == line[5:0]) begin
        inflight[slot_way[q]] = 1'b1;
      end
    end
  end

  assign joinable  = |slot_match;
  assign join_slot = {slot_match[3] | slot_match[2], slot_match[3] | slot_match[1]};
  assign free_any  = |slot_free;
  assign free_slot = slot_free[0] ? 2'd0 : slot_free[1] ? 2'd1 : slot_free[2] ? 2'd2 : 2'd3;

  // misses queue behind the retry list while it holds an id, to keep acceptance order
  assign to_retry = list_busy[RETRY] | (~joinable & ~(free_any & victim_any));
  assign to_join  = ~list_busy[RETRY] & joinable;
  assign alloc    = ~to_retry & ~to_join;
  assign target_slot = to_join ? join_slot : free_slot;
  assign target      = to_retry ? RETRY : {1'b0, target_slot};

  // lists are read through two-way choices, so that no index passes the end of the arrays
  assign target_busy = to_retry ? list_busy[RETRY] : list_busy[{1'b0, target_slot}];
  assign target_tail = to_retry ? list_tail[RETRY] : list_tail[{1'b0, target_slot}];
  assign evict    = s1_miss & alloc;

  // replay selection, slots ahead of the retry burst
  logic [3:0] slot_replaying;
  logic       replay_burst;
  logic [1:0] replay_slot;
  logic [2:0] replay_list;
  logic [5:0] replay_tail;

  for (genvar q = 0; q < 4; q++) begin : g_replaying
    assign slot_replaying[q] = (slot_phase[q] == SLOT_REPLAY) & list_busy[q];
  end

  assign replay_burst = ~|slot_replaying;
  assign replay_slot  = slot_replaying[0] ? 2'd0 : slot_replaying[1] ? 2'd1 : slot_replaying[2] ? 2'd2 : 2'd3;
  assign replay_list  = replay_burst ? BURST : {1'b0, replay_slot};
  assign replay_want  = ~replay_burst | list_busy[BURST];
  assign replay_id    = replay_burst ? list_head[BURST] : list_head[{1'b0, replay_slot}];
  assign replay_tail  = replay_burst ? list_tail[BURST] : list_tail[{1'b0, replay_slot}];
  assign replay_write = replay_burst ? head_write[BURST] : head_write[{1'b0, replay_slot}];

  // retry burst, started once no lookup that could still join the retry list is in flight
  logic kick;
  logic quiet;
  logic burst_start;
  logic [3:0] slot_release;

  for (genvar q = 0; q < 4; q++) begin : g_release
    assign slot_release[q] = (slot_phase[q] == SLOT_REPLAY) & ~list_busy[q];
  end

  assign quiet       = ~s0_lookup & ~s1_lookup & ~plan_replay;
  assign burst_start = list_busy[RETRY] & ~list_busy[BURST] & kick & quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kick <= 1'b0;
    end else begin
      kick <= (|slot_release) | (kick & list_busy[RETRY] & ~burst_start);
    end
  end

  // a burst replay that hits joins the retry list as a miss does while the list holds an id of its
  // set, because a fill can complete between an older replay of its line and its own; new requests
  // meet no such fill, and n_req_ready stays low while burst replays are in lookup
  logic burst_replay_plan;
  logic burst_replay_s0;
  logic burst_replay_s1;
  logic slot_replay_plan;
  logic slot_replay_s0;
  logic slot_replay_s1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_replay_plan <= 1'b0;
      burst_replay_s0   <= 1'b0;
      burst_replay_s1   <= 1'b0;
      slot_replay_plan  <= 1'b0;
      slot_replay_s0    <= 1'b0;
      slot_replay_s1    <= 1'b0;
    end else begin
      burst_replay_plan <= replay_grant & replay_burst;
      burst_replay_s0   <= burst_replay_plan;
      burst_replay_s1   <= burst_replay_s0;
      slot_replay_plan  <= replay_grant & ~replay_burst;
      slot_replay_s0    <= slot_replay_plan;
      slot_replay_s1    <= slot_replay_s0;
    end
  end

  // the sets with an id in the retry list, cleared when the burst takes the whole list
  // the gate opens on every lookup, because the append comes late from the tag compare
  logic [63:0] retry_sets;
  logic        retry_append;
  logic        retry_sets_clk;

  assign retry_append = s1_miss & to_retry;

  tce_clock_gate #(.DRIVE(4)) u_retry_sets_gate (
    .clk         (clk),
    .enable      (s1_lookup | burst_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (retry_sets_clk)
  );

  always_ff @(posedge retry_sets_clk) begin
    if (!rst_n || burst_start) begin
      retry_sets <= '0;
    end else begin
      for (int set = 0; set < 64; set++) begin
        if (retry_append && line[5:0] == 6'(set)) begin
          retry_sets[set] <= 1'b1;
        end
      end
    end
  end

  assign s1_defer = retry_sets[line[5:0]] & burst_replay_s1;

  // list updates
  logic       pop_last;
  logic [5:0] pop_next;
  logic       pop_next_write;

  assign pop_last       = (replay_id == replay_tail);
  assign pop_next       = next_id[replay_id];
  assign pop_next_write = next_write[replay_id];

  // the tail's own next pointer is never read; it is written for every lookup to keep the hit
  // out of the enable
  logic next_take;

  assign next_take = s1_lookup & target_busy;

  // four entries a gate
  // the gates open on every lookup, because the list pointer that picks the entry comes 600 ps
  // deep from the slot compare and missed the gate's enable setup by 130 ps (run r44)
  for (genvar group = 0; group < 16; group++) begin : g_next
    logic group_clk;

    tce_clock_gate #(.DRIVE(5)) u_gate (
      .clk         (clk),
      .enable      (s1_lookup),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      always_ff @(posedge group_clk) begin
        if (next_take && target_tail == 6'(4 * group + entry)) begin
          next_id[4 * group + entry]    <= s1_id;
          next_write[4 * group + entry] <= (s1_type == TYPE_WRITE);
        end
      end
    end
  end

  // one gate a list
  for (genvar list = 0; list < LISTS; list++) begin : g_list
    logic append;
    logic pop;
    logic burst;
    logic list_clk;

    assign append = s1_miss & (target == 3'(list));
    assign pop    = replay_grant & (replay_list == 3'(list));
    assign burst  = burst_start & ((3'(list) == BURST) | (3'(list) == RETRY));

    tce_clock_gate #(.DRIVE(4)) u_gate (
      .clk         (clk),
      .enable      (append | pop | burst | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (list_clk)
    );

    always_ff @(posedge list_clk) begin
      if (!rst_n) begin
        list_busy[list] <= 1'b0;
      end else begin
        if (append) begin
          list_tail[list] <= s1_id;
          list_busy[list] <= 1'b1;
          if (!target_busy) begin
            list_head[list]  <= s1_id;
            head_write[list] <= (s1_type == TYPE_WRITE);
          end
        end
        if (pop) begin
          if (pop_last) begin
            list_busy[list] <= 1'b0;
          end else begin
            list_head[list]  <= pop_next;
            head_write[list] <= pop_next_write;
          end
        end
        if (burst) begin
          if (3'(list) == BURST) begin
            list_head[list]  <= list_head[RETRY];
            list_tail[list]  <= list_tail[RETRY];
            head_write[list] <= head_write[RETRY];
            list_busy[list]  <= 1'b1;
          end else begin
            list_busy[list] <= 1'b0;
          end
        end
      end
    end
  end

  // allocation order, so that a write-back always goes ahead of a later fetch
  logic [1:0] order_slot [4];
  logic [1:0] order_head;
  logic [1:0] order_tail;
  logic [3:0] queued;
  logic [1:0] head;
  logic       head_valid;
  logic       head_started;
  logic       head_written;
  logic       fetch_push;
  logic       wb_push;

  // the queued slots are exactly those in the order queue
  for (genvar q = 0; q < 4; q++) begin : g_queued
    assign queued[q] = (slot_phase[q] == SLOT_QUEUED);
  end

  assign head       = order_slot[order_head];
  assign head_valid = |queued;

  logic order_clk;

  tce_clock_gate #(.DRIVE(4)) u_order_gate (
    .clk         (clk),
    .enable      (evict),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    order_slot[order_tail] <= free_slot;
  end

  // write-back buffer and victim read-out
  logic       wb_busy;
  logic       wb_full;
  logic       wb_req_done;
  logic       readout_active;
  logic       readout_flush;
  logic [2:0] readout_issued;
  logic       readout_slot_start;
  logic       readout_flush_start;
  logic [1:0] flush_state;
  logic [7:0] flush_line;
  logic       flush_needs;

  assign readout_slot_start  = head_valid & slot_wb[head] & ~head_started & ~wb_busy
                               & (flush_state == FLUSH_IDLE);
  assign readout_flush_start = (flush_state == FLUSH_WALK) & flush_needs & ~wb_busy;

  assign readout_want = readout_active & ~readout_issued[2];
  assign readout_word = readout_issued[1:0];

  assign wb_push    = s1_readout & (s1_addr[10:9] == 2'd3);
  assign fetch_push = head_valid & (~slot_wb[head] | head_written) & ~wb_push;

  assign treq_push = wb_push | fetch_push;
  assign treq_wb   = wb_push;
  assign treq_slot = head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head   <= 2'd0;
      order_tail   <= 2'd0;
      head_started <= 1'b0;
      head_written <= 1'b0;
    end else begin
      if (evict) begin
        order_tail <= order_tail + 2'd1;
      end
      if (fetch_push) begin
        order_head <= order_head + 2'd1;
      end
      if (fetch_push) begin
        head_started <= 1'b0;
        head_written <= 1'b0;
      end else begin
        if (readout_slot_start) begin
          head_started <= 1'b1;
        end
        if (wb_push & ~readout_flush) begin
          head_written <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_active <= 1'b0;
      readout_issued <= 3'd0;
    end else begin
      if (readout_slot_start | readout_flush_start) begin
        readout_active <= 1'b1;
        readout_issued <= 3'd0;
      end else begin
        if (readout_grant) begin
          readout_issued <= readout_issued + 3'd1;
        end
        if (wb_push) begin
          readout_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readout_slot_start) begin
      readout_flush <= 1'b0;
      readout_set   <= slot_line[head][5:0];
      readout_way   <= slot_way[head];
    end else if (readout_flush_start) begin
      readout_flush <= 1'b1;
      readout_set   <= flush_line[7:2];
      readout_way   <= flush_line[1:0];
    end
  end

  logic wb_req_now;
  logic wb_release;

  assign wb_req_now = wb_req_done | wb_req_sent;
  assign wb_release = wb_full & (~wb_send | wb_data_sent) & wb_req_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_busy     <= 1'b0;
      wb_full     <= 1'b0;
      wb_send     <= 1'b0;
      wb_req_done <= 1'b0;
    end else begin
      if (readout_slot_start | readout_flush_start) begin
        wb_busy <= 1'b1;
      end else if (wb_release) begin
        wb_busy     <= 1'b0;
        wb_full     <= 1'b0;
        wb_req_done <= 1'b0;
      end else begin
        wb_req_done <= wb_req_now;
      end
      if (wb_push) begin
        wb_full <= 1'b1;
        wb_send <= 1'b1;
      end else if (wb_data_sent) begin
        wb_send <= 1'b0;
      end
    end
  end

  logic wb_line_clk;

  tce_clock_gate #(.DRIVE(5)) u_wb_line_gate (
    .clk         (clk),
    .enable      (s1_readout & (s1_addr[10:9] == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (wb_line_clk)
  );

  always_ff @(posedge wb_line_clk) begin
    wb_line <= {readout_tag, s1_addr[16:11]};
  end

  // the upper half moves down after the first beat and s_mwd_data comes straight from flops
  logic [511:0] wb_buffer;

  for (genvar c = 0; c < 4; c++) begin : g_wb_chunk
    logic         chunk_clk;
    logic         chunk_take;
    logic [127:0] chunk;

    if (c < 2) begin : g_lower
      assign chunk_take = (s1_readout & (s1_addr[10:9] == 2'(c))) | wb_shift;
    end else begin : g_upper
      assign chunk_take = s1_readout & (s1_addr[10:9] == 2'(c));
    end

    tce_clock_gate u_gate (
      .clk         (clk),
      .enable      (chunk_take | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (chunk_clk)
    );

    if (c < 2) begin : g_lower_data
      always_ff @(posedge chunk_clk) begin
        chunk <= wb_full ? wb_buffer[256 + 128 * c +: 128] : readout_data;
      end
    end else begin : g_upper_data
      always_ff @(posedge chunk_clk) begin
        chunk <= readout_data;
      end
    end

    assign wb_buffer[128 * c +: 128] = chunk;
  end

  assign wb_data = wb_buffer[255:0];

  // line buffers
  logic [255:0] line_half [4][2];

  for (genvar q = 0; q < 4; q++) begin : g_buffer
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic         half_clk;
      logic         take;
      logic [255:0] half;

      assign take = s_mrd_valid & s_mrd_tag_line & (s_mrd_slot == 2'(q)) & (s_mrd_beat == 1'(h))
                    & slot_fetching[q];

      tce_clock_gate u_gate (
        .clk         (clk),
        .enable      (take | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
      );

      always_ff @(posedge half_clk) begin
        half <= s_mrd_data;
      end

      assign line_half[q][h] = half;
    end
  end

  assign fill_data = line_half[s0_slot][s0_word[1]][128 * s0_word[0] +: 128];
  assign fill_tag  = slot_line[s0_slot][28:6];

  // fill writes, lowest slot first
  logic [3:0] filling;

  for (genvar q = 0; q < 4; q++) begin : g_filling
    assign filling[q] = (slot_phase[q] == SLOT_FILL);
  end

  assign fill_want = |filling;
  assign fill_slot = filling[0] ? 2'd0 : filling[1] ? 2'd1 : filling[2] ? 2'd2 : 2'd3;
  assign fill_set  = slot_line[fill_slot][5:0];
  assign fill_way  = slot_way[fill_slot];
  assign fill_word = slot_word[fill_slot];

  // slot phases
  logic [2:0] phase_next [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      phase_next[q] = slot_phase[q];
      case (slot_phase[q])
        SLOT_FREE: begin
          if (evict && free_slot == 2'(q)) begin
            phase_next[q] = SLOT_QUEUED;
          end
        end
        SLOT_QUEUED: begin
          if (fetch_push && head == 2'(q)) begin
            phase_next[q] = SLOT_FETCH;
          end
        end
        SLOT_FETCH: begin
          if (slot_beats[q] == 2'b11) begin
            phase_next[q] = SLOT_FILL;
          end
        end
        SLOT_FILL: begin
          if (fill_grant && fill_slot == 2'(q) && slot_word[q] == 2'd3) begin
            phase_next[q] = SLOT_REPLAY;
          end
        end
        default: begin
          if (slot_release[q]) begin
            phase_next[q] = SLOT_FREE;
          end
        end
      endcase
    end
  end

  // the phases stay on the free clock, because their next state comes from the miss decision and
  // missed the gate's enable setup by 63 ps (run r48)
  // the fetch phase has a copy of its own, so that the line buffers' gates can sit by the tag-line
  // return pins, away from the phase logic, whose pull cost their enables 185 ps (run r92)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        slot_phase[q]    <= SLOT_FREE;
        slot_fetching[q] <= 1'b0;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        slot_phase[q]    <= phase_next[q];
        slot_fetching[q] <= (phase_next[q] == SLOT_FETCH);
      end
    end
  end

  // slot contents, a gate for each slot's line and one for the counts of all slots
  logic [3:0] slot_alloc;
  logic [3:0] beat_arrive;
  logic [3:0] word_grant;
  logic       count_clk;

  for (genvar q = 0; q < 4; q++) begin : g_slot
    logic line_clk;

    assign slot_alloc[q]  = evict & (free_slot == 2'(q));
    assign beat_arrive[q] = s_mrd_valid & s_mrd_tag_line & (s_mrd_slot == 2'(q)) & slot_fetching[q];
    assign word_grant[q]  = fill_grant & (fill_slot == 2'(q));

    // the gate opens on every lookup while the slot is the free one, because the eviction itself
    // comes from the miss decision and missed the gate's enable setup by 76 ps (run r48)
    tce_clock_gate #(.DRIVE(5)) u_gate (
      .clk         (clk),
      .enable      (s1_lookup & (free_slot == 2'(q))),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (slot_alloc[q]) begin
        slot_line[q] <= line;
        slot_way[q]  <= victim_way;
        slot_wb[q]   <= victim_dirty;
      end
    end
  end

  tce_clock_gate #(.DRIVE(4)) u_count_gate (
    .clk         (clk),
    .enable      (|{slot_alloc, beat_arrive, word_grant}),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int q = 0; q < 4; q++) begin
      if (slot_alloc[q]) begin
        slot_beats[q] <= 2'b00;
        slot_word[q]  <= 2'd0;
      end else begin
        if (beat_arrive[q]) begin
          slot_beats[q][s_mrd_beat] <= 1'b1;
        end
        if (word_grant[q]) begin
          slot_word[q] <= slot_word[q] + 2'd1;
        end
      end
    end
  end

  // flush for a base change
  logic flush_start;
  logic flush_step;
  logic flush_line_clk;

  assign flush_needs = line_valid[flush_line] & line_dirty[flush_line];
  assign flush_start = (flush_state == FLUSH_IDLE) & flush_req;
  assign flush_step  = (flush_state == FLUSH_WALK) & (~flush_needs | ~wb_busy);

  tce_clock_gate #(.DRIVE(4)) u_flush_line_gate (
    .clk         (clk),
    .enable      (flush_start | flush_step | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (flush_line_clk)
  );

  always_ff @(posedge flush_line_clk) begin
    if (!rst_n || flush_start) begin
      flush_line <= 8'd0;
    end else begin
      flush_line <= flush_line + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_done  <= 1'b0;
    end else begin
      flush_done <= flush_invalidate;
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_req) begin
            flush_state <= FLUSH_WALK;
          end
        end
        FLUSH_WALK: begin
          if (!flush_needs || !wb_busy) begin
            if (flush_line == 8'd255) begin
              flush_state <= FLUSH_DRAIN;
            end
          end
        end
        FLUSH_DRAIN: begin
          if (!wb_busy) begin
            flush_state <= FLUSH_HELD;
          end
        end
        default: begin
          if (!flush_req) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  assign flush_invalidate = (flush_state == FLUSH_DRAIN) & ~wb_busy;

  // back-pressure
  logic [3:0] slot_writing;

  for (genvar q = 0; q < 4; q++) begin : g_writing
    assign slot_writing[q] = (slot_phase[q] == SLOT_FILL) | (slot_phase[q] == SLOT_REPLAY);
  end

  assign hold_ready = (|slot_writing) | list_busy[RETRY] | list_busy[BURST]
                      | burst_replay_plan | burst_replay_s0 | burst_replay_s1
                      | (flush_state == FLUSH_WALK) | (flush_state == FLUSH_DRAIN);

  // assertions
  property no_append_while_replaying;
    @(posedge clk) disable iff (!rst_n)
      s1_miss |-> !(target != RETRY && slot_phase[target[1:0]] == SLOT_REPLAY);
  endproperty
  assert property (no_append_while_replaying);

  property pop_busy_list;
    @(posedge clk) disable iff (!rst_n)
      replay_grant |-> replay_want;
  endproperty
  assert property (pop_busy_list);

  property append_and_pop_apart;
    @(posedge clk) disable iff (!rst_n)
      (s1_miss & replay_grant) |-> (target != replay_list);
  endproperty
  assert property (append_and_pop_apart);

  property slot_replay_hits;
    @(posedge clk) disable iff (!rst_n)
      (s1_lookup & slot_replay_s1) |-> !s1_miss;
  endproperty
  assert property (slot_replay_hits);

  property fetching_copy;
    @(posedge clk) disable iff (!rst_n)
      slot_fetching == {slot_phase[3] == SLOT_FETCH, slot_phase[2] == SLOT_FETCH,
                        slot_phase[1] == SLOT_FETCH, slot_phase[0] == SLOT_FETCH};
  endproperty
  assert property (fetching_copy);

  property burst_replay_in_lookup;
    @(posedge clk) disable iff (!rst_n)
      burst_replay_s1 |-> s1_lookup;
  endproperty
  assert property (burst_replay_in_lookup);

  property burst_start_quiet;
    @(posedge clk) disable iff (!rst_n)
      burst_start |-> !s1_miss;
  endproperty
  assert property (burst_start_quiet);

  property order_head_queued;
    @(posedge clk) disable iff (!rst_n)
      head_valid |-> queued[head];
  endproperty
  assert property (order_head_queued);

  property retry_holds_ready;
    @(posedge clk) disable iff (!rst_n)
      list_busy[RETRY] |-> hold_ready;
  endproperty
  assert property (retry_holds_ready);

  property flush_only_when_slots_free;
    @(posedge clk) disable iff (!rst_n)
      (flush_state == FLUSH_WALK) |-> (slot_free == 4'hf);
  endproperty
  assert property (flush_only_when_slots_free);

  property beats_only_when_fetching;
    @(posedge clk) disable iff (!rst_n)
      (s_mrd_valid & s_mrd_tag_line) |-> (slot_phase[s_mrd_slot] == SLOT_FETCH);
  endproperty
  assert property (beats_only_when_fetching);

`ifndef SYNTHESIS
  property reset_frees_slots;
    @(posedge clk) !rst_n |=> (slot_free == 4'hf);
  endproperty
  assert property (reset_frees_slots);

  property reset_empties_lists;
    @(posedge clk) !rst_n |=> (list_busy == '0);
  endproperty
  assert property (reset_empties_lists);

  property reset_clears_flush_line;
    @(posedge clk) !rst_n |=> (flush_line == 8'd0);
  endproperty
  assert property (reset_clears_flush_line);
`endif

endmodule
