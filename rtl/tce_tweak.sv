module tce_tweak
  import tce_aes_pkg::*;
#(
  parameter int ROUND_UNITS = 5,
  parameter int RELEASE_DEPTH = 16,
  // a whole round with its key step leaves too little of the 690 ps cycle for placement at the slow corner
  parameter bit HALF_ROUND = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wq_push,
  input  logic [5:0]   wq_id,
  input  logic [33:0]  wq_line_addr,
  input  logic [15:0]  wq_tags,
  input  logic [5:0]   wq_realm,
  input  logic [1:0]   wq_verdict,
  input  logic [63:0]  lookup_done,
  input  logic [15:0]  res_rd_tags,
  input  logic [1:0]   res_rd_verdict,
  input  logic [63:0]  pt_rd_data,

  output logic         wq_pop,
  output logic [5:0]   res_rd_id,
  output logic         pt_rd_req,
  output logic [5:0]   pt_rd_id,
  output logic         rd_admit,
  output logic [5:0]   rd_admit_id,
  output logic         wt_free,
  output logic [5:0]   wt_free_id,

  input  logic [63:0]  beats_in,
  output logic         rel_push,
  output logic [5:0]   rel_id,
  output logic [127:0] rel_tweak,
  output logic [1:0]   rel_verdict,
  input  logic         rel_credit,

  input  logic         key_we,
  input  logic [5:0]   key_wr_realm,
  input  logic [127:0] key_wr_data,

  output logic         n_wt_valid,
  output logic [5:0]   n_wt_id,
  output logic [127:0] n_wt_tweak
);

  localparam int CYCLES = (10 + ROUND_UNITS - 1) / ROUND_UNITS;
  localparam int SPACING = HALF_ROUND ? 2 : 1;
  localparam int HISTORY = SPACING * (CYCLES - 1);
  localparam bit BACK_TO_BACK = SPACING > 1;
  localparam int CREDIT_BITS = $clog2(RELEASE_DEPTH + 1);
  localparam int QUEUE_DEPTH = 8;

  // six to nine units run no faster than five, and ten would need a line every cycle
  if (ROUND_UNITS < 1 || ROUND_UNITS > 5) begin : g_bad_round_units
    $error("ROUND_UNITS must be 1 to 5");
  end

  typedef struct packed {
    logic [5:0]  id;
    logic [33:0] line_addr;
    logic [15:0] tags;
    logic [5:0]  realm;
    logic [1:0]  verdict;
  } write_entry_t;

  // write queue
  // packed, so that no tool reads the entries that several gated clocks write as a memory
  write_entry_t [QUEUE_DEPTH-1:0] queue;
  logic [2:0]   queue_head;
  logic [2:0]   queue_tail;
  logic [3:0]   queue_count;
  logic         queue_filled;
  write_entry_t queue_first;
  write_entry_t pushed;
  logic         take_write;

  assign queue_first = queue[queue_head];
  assign pushed = '{id: wq_id, line_addr: wq_line_addr, tags: wq_tags, realm: wq_realm, verdict: wq_verdict};

  // Every gate also opens in reset, so registers without a reset keep their load condition inside the
  // gate, and a reset leaves them unchanged.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic load;

    assign load = wq_push & (queue_tail == 3'(entry));

    for (genvar word = 0; word < 2; word++) begin : g_word
      logic word_clk;

      tce_clock_gate #(.DRIVE(5)) u_gate (
        .clk         (clk),
        .enable      (load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (load) begin
          queue[entry][32*word +: 32] <= pushed[32*word +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_filled <= 1'b0;
    end else begin
      if (wq_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (take_write) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + 4'(wq_push) - 4'(take_write);
      // both outcomes ahead of the late admission decision
      queue_filled <= take_write ? queue_count > 4'(1) || (queue_count == 4'(1) && wq_push)
                                 : queue_count != '0 || wq_push;
    end
  end

  // read selection
  // rd_admit leaves from a register, so the read picked in the last cycle still shows in lookup_done. The
  // pick leaves it out by the pointer, and the wait flag by a decode of its ID, which keeps the admission
  // decision off the pointer's 64-bit masks. The ID is held twice so that this decode does not share the
  // load of res_rd_id.
  logic [63:0]            ready_reads;
  logic [63:0]            picked_read;
  logic [63:0]            later_reads;
  logic [63:0]            wrapped_reads;
  logic [63:0]            from_last;
  logic [63:0]            above_last;
  logic                   just_picked;
  logic [5:0]             last_read;
  logic [5:0]             next_read;
  logic [CREDIT_BITS-1:0] credit;
  logic [CREDIT_BITS-1:0] credit_returned;
  logic                   credit_left;
  logic                   read_waiting;
  logic                   take_read;

  // index of the lowest set bit, as a tree of pairs
  function automatic logic [5:0] lowest_set(input logic [63:0] bits);
    logic [63:0] found;
    logic [5:0]  index [64];
    found = bits;
    for (int position = 0; position < 64; position++) begin
      index[position] = '0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int group = 0; group < (32 >> level); group++) begin
        index[group] = found[2*group] ? index[2*group] : index[2*group+1] | 6'(1 << level);
        found[group] = found[2*group] | found[2*group+1];
      end
    end
    return index[0];
  endfunction

  assign just_picked = BACK_TO_BACK & pt_rd_req;
  assign ready_reads = lookup_done & beats_in;
  assign from_last = {64{1'b1}} << last_read;
  assign above_last = from_last << 1;
  assign later_reads = ready_reads & above_last;
  assign wrapped_reads = ready_reads & ~(just_picked ? from_last : above_last);
  assign next_read = |later_reads ? lowest_set(later_reads) : lowest_set(wrapped_reads);

  if (BACK_TO_BACK) begin : g_picked
    logic [5:0] picked_id;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        picked_id <= '0;
      end else if (take_read) begin
        picked_id <= next_read;
      end
    end

    assign picked_read = {63'd0, pt_rd_req} << picked_id;
  end else begin : g_spaced
    assign picked_read = '0;
  end

  assign read_waiting = |(ready_reads & ~picked_read) & credit_left;
  assign credit_returned = credit + CREDIT_BITS'(rel_credit);

  // admission
  // A line takes the first stage of a round unit every SPACING cycles until it moves on, so a new line
  // may not start in step with one admitted in the last HISTORY cycles.
  logic [HISTORY-1:0] admitted;
  logic               slot_open;
  logic               last_was_write;

  always_comb begin
    slot_open = 1'b1;
    for (int distance = SPACING; distance <= HISTORY; distance += SPACING) begin
      if (admitted[distance-1]) begin
        slot_open = 1'b0;
      end
    end
  end

  assign take_write = slot_open & queue_filled & (~read_waiting | ~last_was_write);
  assign take_read = slot_open & read_waiting & (~queue_filled | last_was_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admitted <= '0;
      last_was_write <= 1'b0;
      last_read <= 6'd63;
      credit <= CREDIT_BITS'(RELEASE_DEPTH);
      credit_left <= RELEASE_DEPTH != 0;
    end else begin
      admitted <= HISTORY'({admitted, take_read | take_write});
      if (take_read | take_write) begin
        last_was_write <= take_write;
      end
      if (take_read) begin
        last_read <= next_read;
      end
      credit <= credit_returned - CREDIT_BITS'(take_read);
      credit_left <= take_read ? credit_returned > CREDIT_BITS'(1) : credit_returned != '0;
    end
  end

  // admitted: the pending table reads the word of a read, the result array gives its tags and verdict
  logic         admit_valid;
  logic         admit_read;
  write_entry_t admit_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_valid <= 1'b0;
      admit_read <= 1'b0;
      wq_pop <= 1'b0;
      pt_rd_req <= 1'b0;
      pt_rd_id <= '0;
    end else begin
      admit_valid <= take_read | take_write;
      admit_read <= take_read;
      wq_pop <= take_write;
      pt_rd_req <= take_read;
      if (take_read) begin
        pt_rd_id <= next_read;
      end
    end
  end

  // loaded every cycle so that the admission decision stays off the 64 enables
  always_ff @(posedge clk) begin
    admit_write <= queue_first;
  end

  assign rd_admit = pt_rd_req;
  assign rd_admit_id = pt_rd_id;
  assign res_rd_id = pt_rd_id;

  // fetched: the pending-table word arrives and the key macros are read at the line's realm
  logic         fetch_valid;
  logic         fetch_read;
  logic [5:0]   fetch_id;
  logic [15:0]  fetch_tags;
  logic [1:0]   fetch_verdict;
  logic [33:0]  fetch_write_addr;
  logic [5:0]   fetch_write_realm;
  logic [33:0]  line_addr;
  logic [5:0]   line_realm;
  logic [127:0] stored_key;
  logic         fetch_enable;
  logic         fetch_line_clk;
  logic         fetch_low_clk;
  logic         fetch_high_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= admit_valid;
    end
  end

  assign fetch_enable = admit_valid | ~rst_n;

  tce_clock_gate #(.DRIVE(5)) u_fetch_line_gate (
    .clk         (clk),
    .enable      (fetch_enable),
    .test_enable (scan_en),
    .gated_clk   (fetch_line_clk)
  );

  always_ff @(posedge fetch_line_clk) begin
    if (admit_valid) begin
      fetch_read <= admit_read;
      fetch_id <= admit_read ? pt_rd_id : admit_write.id;
      fetch_tags <= admit_read ? res_rd_tags : admit_write.tags;
      fetch_verdict <= admit_read ? res_rd_verdict : admit_write.verdict;
    end
  end

  // write address
  tce_clock_gate #(.DRIVE(5)) u_fetch_low_gate (
    .clk         (clk),
    .enable      (fetch_enable),
    .test_enable (scan_en),
    .gated_clk   (fetch_low_clk)
  );

  always_ff @(posedge fetch_low_clk) begin
    if (admit_valid) begin
      fetch_write_addr[16:0] <= admit_write.line_addr[16:0];
    end
  end

  tce_clock_gate #(.DRIVE(5)) u_fetch_high_gate (
    .clk         (clk),
    .enable      (fetch_enable),
    .test_enable (scan_en),
    .gated_clk   (fetch_high_clk)
  );

  always_ff @(posedge fetch_high_clk) begin
    if (admit_valid) begin
      fetch_write_addr[33:17] <= admit_write.line_addr[33:17];
      fetch_write_realm <= admit_write.realm;
    end
  end

  assign line_addr = fetch_read ? pt_rd_data[39:6] : fetch_write_addr;
  assign line_realm = fetch_read ? pt_rd_data[55:50] : fetch_write_realm;

  tce_rf_64x64 u_key_low (
    .clk                (clk),
    .read_clock_enable  (fetch_valid | ~rst_n),
    .write_clock_enable (key_we | ~rst_n),
    .test_enable        (scan_en),
    .re                 (fetch_valid),
    .raddr              (line_realm),
    .rdata              (stored_key[63:0]),
    .we                 (key_we),
    .waddr              (key_wr_realm),
    .wdata              (key_wr_data[63:0])
  );

  tce_rf_64x64 u_key_high (
    .clk                (clk),
    .read_clock_enable  (fetch_valid | ~rst_n),
    .write_clock_enable (key_we | ~rst_n),
    .test_enable        (scan_en),
    .re                 (fetch_valid),
    .raddr              (line_realm),
    .rdata              (stored_key[127:64]),
    .we                 (key_we),
    .waddr              (key_wr_realm),
    .wdata              (key_wr_data[127:64])
  );

  // plaintext formed while the key macros read
  logic        plain_valid;
  logic        plain_read;
  logic [5:0]  plain_id;
  logic [1:0]  plain_verdict;
  logic [55:0] plain_text;
  logic [55:0] plain_next;
  logic        plain_enable;
  logic        plain_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plain_valid <= 1'b0;
    end else begin
      plain_valid <= fetch_valid;
    end
  end

  assign plain_enable = fetch_valid | ~rst_n;
  assign plain_next = {line_realm, fetch_tags, line_addr};

  tce_clock_gate #(.DRIVE(4)) u_plain_gate (
    .clk         (clk),
    .enable      (plain_enable),
    .test_enable (scan_en),
    .gated_clk   (plain_clk)
  );

  always_ff @(posedge plain_clk) begin
    if (fetch_valid) begin
      plain_read <= fetch_read;
      plain_id <= fetch_id;
      plain_verdict <= fetch_verdict;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_plain_text
    logic half_clk;

    tce_clock_gate #(.DRIVE(5)) u_gate (
      .clk         (clk),
      .enable      (plain_enable),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      if (fetch_valid) begin
        plain_text[28*half +: 28] <= plain_next[28*half +: 28];
      end
    end
  end

  // keyed: the macro output is registered before the first key step
  logic         key_valid;
  logic         key_read;
  logic [5:0]   key_id;
  logic [1:0]   key_verdict;
  logic [55:0]  key_plain;
  logic [127:0] key_value;
  logic         key_enable;
  logic         key_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= plain_valid;
    end
  end

  assign key_enable = plain_valid | ~rst_n;

  tce_clock_gate #(.DRIVE(4)) u_key_gate (
    .clk         (clk),
    .enable      (key_enable),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (plain_valid) begin
      key_read <= plain_read;
      key_id <= plain_id;
      key_verdict <= plain_verdict;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_key_plain
    logic half_clk;

    tce_clock_gate #(.DRIVE(5)) u_gate (
      .clk         (clk),
      .enable      (key_enable),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      if (plain_valid) begin
        key_plain[28*half +: 28] <= plain_text[28*half +: 28];
      end
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_key_value
    logic word_clk;

    tce_clock_gate #(.DRIVE(5)) u_gate (
      .clk         (clk),
      .enable      (key_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (plain_valid) begin
        key_value[32*word +: 32] <= stored_key[32*word +: 32];
      end
    end
  end

  // round units, the first one after the initial AddRoundKey
  logic         unit_valid   [ROUND_UNITS+1];
  logic [127:0] unit_state   [ROUND_UNITS+1];
  logic [127:0] unit_key     [ROUND_UNITS+1];
  logic [5:0]   unit_id      [ROUND_UNITS+1];
  logic [1:0]   unit_verdict [ROUND_UNITS+1];
  logic         unit_read    [ROUND_UNITS+1];

  assign unit_valid[0] = key_valid;
  assign unit_state[0] = {key_value[127:56], key_value[55:0] ^ key_plain};
  assign unit_key[0] = key_step(key_value, round_constant(1));
  assign unit_id[0] = key_id;
  assign unit_verdict[0] = key_verdict;
  assign unit_read[0] = key_read;

  for (genvar unit = 0; unit < ROUND_UNITS; unit++) begin : g_unit
    tce_round_unit #(
      .FIRST_ROUND (unit * CYCLES + 1),
      .CYCLES      (CYCLES),
      .HALF_ROUND  (HALF_ROUND)
    ) u_round (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (unit_valid[unit]),
      .in_state    (unit_state[unit]),
      .in_key      (unit_key[unit]),
      .in_id       (unit_id[unit]),
      .in_verdict  (unit_verdict[unit]),
      .in_read     (unit_read[unit]),
      .out_valid   (unit_valid[unit+1]),
      .out_state   (unit_state[unit+1]),
      .out_key     (unit_key[unit+1]),
      .out_id      (unit_id[unit+1]),
      .out_verdict (unit_verdict[unit+1]),
      .out_read    (unit_read[unit+1])
    );
  end

  // output register, shared by reads and writes
  logic         done_valid;
  logic         done_read;
  logic [127:0] done_tweak;
  logic         write_out;
  logic         read_out;
  logic [5:0]   result_id;
  logic [1:0]   result_verdict;
  logic [127:0] result_tweak;
  logic         result_enable;
  logic         result_clk;

  assign done_valid = unit_valid[ROUND_UNITS];
  assign done_read = unit_read[ROUND_UNITS];
  assign done_tweak = unit_verdict[ROUND_UNITS] == 2'd2 ? '0 : unit_state[ROUND_UNITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_out <= 1'b0;
      read_out <= 1'b0;
    end else begin
      write_out <= done_valid & ~done_read;
      read_out <= done_valid & done_read;
    end
  end

  assign result_enable = done_valid | ~rst_n;

  tce_clock_gate #(.DRIVE(4)) u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      result_id <= '0;
      result_verdict <= '0;
    end else begin
      result_id <= unit_id[ROUND_UNITS];
      result_verdict <= unit_verdict[ROUND_UNITS];
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_result_tweak
    logic word_clk;

    tce_clock_gate #(.DRIVE(5)) u_gate (
      .clk         (clk),
      .enable      (result_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (done_valid) begin
        result_tweak[32*word +: 32] <= done_tweak[32*word +: 32];
      end
    end
  end

  // the core reset asserts asynchronously, so the port valid drops with it rather than at the next edge
  assign n_wt_valid = write_out & rst_n;
  assign n_wt_id = result_id;
  assign n_wt_tweak = result_tweak;
  assign wt_free = n_wt_valid;
  assign wt_free_id = result_id;
  assign rel_push = read_out;
  assign rel_id = result_id;
  assign rel_tweak = result_tweak;
  assign rel_verdict = result_verdict;

  // checks
  // the cache reserves an entry before each write's lookup
  assert property (@(posedge clk) disable iff (!rst_n) wq_push |-> queue_count != 4'(QUEUE_DEPTH))
    else $error("write queue pushed while full");

  assert property (@(posedge clk) disable iff (!rst_n)
                   rel_credit |-> credit != CREDIT_BITS'(RELEASE_DEPTH) || take_read)
    else $error("release credit returned beyond the release queue depth");

  // a read and a write of one register-file word in one cycle give undefined data
  assert property (@(posedge clk) disable iff (!rst_n)
                   key_we & fetch_valid |-> key_wr_realm != line_realm)
    else $error("key written at the realm that admission reads");

`ifndef SYNTHESIS
  // read data is used only in the cycle after its read: the pending-table word of a read line at
  // the fetch stage, and the key words at the plaintext stage
  assert property (@(posedge clk) disable iff (!rst_n) fetch_valid & fetch_read |-> $past(pt_rd_req))
    else $error("fetch uses the pending-table word outside the cycle after its read");

  assert property (@(posedge clk) disable iff (!rst_n)
                   plain_valid |-> u_key_low.read_valid & u_key_high.read_valid)
    else $error("key register takes key data outside the cycle after its read");

  result_cleared_by_reset: assert property (@(posedge clk) !rst_n |=> result_id == '0 && result_verdict == '0)
    else $error("result id and verdict not cleared by the core reset");
`endif

endmodule
