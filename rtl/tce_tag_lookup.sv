module tce_tag_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         s0_lookup,
  input  logic         s0_drop,
  input  logic         s0_fill,
  input  logic         s0_readout,
  input  logic [1:0]   s0_way,
  input  logic [39:6]  s0_addr,
  input  logic [5:0]   s0_id,
  input  logic [3:0]   s0_color,
  input  logic [5:0]   s0_realm,
  input  logic [1:0]   s0_type,
  input  logic [7:0]   s0_data_ce,
  input  logic [7:0]   s0_data_we,
  input  logic [3:0]   s0_tag_ce,
  input  logic [3:0]   s0_tag_we,

  input  logic         s0_disabled,

  input  logic [127:0] fill_data,
  input  logic [22:0]  fill_tag,
  input  logic [3:0]   inflight,
  input  logic         alloc,
  input  logic         flush_invalidate,
  output logic [255:0] line_valid,
  output logic [255:0] line_dirty,

  output logic         s1_lookup,
  output logic         s1_readout,
  output logic [39:6]  s1_addr,
  output logic [5:0]   s1_id,
  output logic [1:0]   s1_type,
  output logic         s1_miss,
  input  logic         s1_defer,
  output logic [1:0]   victim_way,
  output logic         victim_any,
  output logic         victim_dirty,
  output logic [127:0] readout_data,
  output logic [22:0]  readout_tag,

  output logic         s2_done,
  output logic [3:0]   s2_hit,
  output logic [63:0]  s2_slots,
  output logic [39:6]  s2_addr,
  output logic [5:0]   s2_id,
  output logic [3:0]   s2_color,
  output logic [5:0]   s2_realm,
  output logic [1:0]   s2_type,
  output logic         s2_disabled
);

  localparam logic [1:0] TYPE_STORE = 2'd2;

  // tree pseudo-lru: bit 0 points to the older half, bits 1 and 2 to the older way of each half
  function automatic logic [2:0] touch(input logic [2:0] state, input logic [1:0] way);
    logic [2:0] result;
    result = state;
    result[0] = ~way[1];
    if (way[1]) begin
      result[2] = ~way[0];
    end else begin
      result[1] = ~way[0];
    end
    return result;
  endfunction

  // color into one slot
  // each slot takes a constant select: Yosys writes a variable part-select write as a shift by a
  // negative amount, which Verilator evaluates wrongly
  function automatic logic [63:0] merge(input logic [63:0] word, input logic [1:0] slot,
                                        input logic [3:0] color);
    logic [63:0] result;
    result = word;
    for (int s = 0; s < 4; s++) begin
      if (slot == 2'(s)) begin
        result[16 * s +: 16] = {4{color}};
      end
    end
    return result;
  endfunction

  // hit stage state used at the macro pins and by the lookup behind
  logic        s2_evict;
  logic [1:0]  s2_victim;
  logic        s2_touch;
  logic [2:0]  s2_plru;
  logic        s2_store;
  logic [1:0]  s2_way;
  logic [7:0]  s2_store_mask;
  logic [63:0] s2_words [4];
  logic [63:0] store_word;

  // tag-store write data: the hit way's word with the new color in its slot
  assign store_word = merge(s2_words[s2_way], s2_addr[7:6], s2_color);

  // macros
  logic [63:0] data_rdata [8];
  logic [27:0] tag_rdata [4];

  for (genvar m = 0; m < 8; m++) begin : g_data
    tce_sram_256x64 u_data (
      .clk          (clk),
      .clock_enable (s0_data_ce[m] | s2_store_mask[m] | ~rst_n),
      .test_enable  (scan_en),
      .ce           (s0_data_ce[m] | s2_store_mask[m]),
      .we           (s0_data_we[m] | s2_store_mask[m]),
      .addr         (s0_addr[16:9]),
      .wdata        (s0_fill ? fill_data[64 * (m % 2) +: 64] : store_word),
      .rdata        (data_rdata[m])
    );
  end

  for (genvar w = 0; w < 4; w++) begin : g_tag
    tce_sram_64x28 u_tag (
      .clk          (clk),
      .clock_enable (s0_tag_ce[w] | ~rst_n),
      .test_enable  (scan_en),
      .ce           (s0_tag_ce[w]),
      .we           (s0_tag_we[w]),
      .addr         (s0_addr[16:11]),
      .wdata        ({5'b00000, fill_tag}),
      .rdata        (tag_rdata[w])
    );
  end

  // tag stage register
  logic [3:0] s1_color;
  logic [5:0] s1_realm;
  logic [1:0] s1_way;
  logic       s1_disabled;
  logic       s1_forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_lookup  <= 1'b0;
      s1_readout <= 1'b0;
    end else begin
      s1_lookup  <= s0_lookup & ~s0_drop;
      s1_readout <= s0_readout;
    end
  end

  // the lookup right behind a tag store reads the word before the store writes it
  always_ff @(posedge clk) begin
    s1_addr     <= s0_addr;
    s1_id       <= s0_id;
    s1_color    <= s0_color;
    s1_realm    <= s0_realm;
    s1_type     <= s0_type;
    s1_way      <= s0_way;
    s1_disabled <= s0_disabled;
    s1_forward  <= s1_lookup & (s1_type == TYPE_STORE) & (s0_addr[16:8] == s1_addr[16:8]);
  end

  // line state, the rows of the next lookup's set are registered beside the macro reads
  logic [255:0] valid;
  logic [255:0] dirty;
  logic [2:0]   plru [64];

  assign line_valid = valid;
  assign line_dirty = dirty;

  logic [5:0] set;
  logic [3:0] valid_row;
  logic [3:0] dirty_row;
  logic [2:0] plru_row;

  assign set = s1_addr[16:11];

  // compare
  logic [3:0] hit;
  logic       hit_any;
  logic [1:0] hit_way;
  logic       done;

  // a deferred lookup sees no valid way, so it goes to the retry list as a miss does and leaves the
  // line untouched; the mask is early, beside the valid row, to keep it off the compare path
  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign hit[w] = s1_lookup & valid_row[w] & ~s1_defer & (tag_rdata[w][22:0] == s1_addr[39:17]);
  end

  assign hit_any = |hit;
  assign hit_way = {hit[3] | hit[2], hit[3] | hit[1]};
  assign s1_miss = s1_lookup & ~s1_disabled & ~hit_any;
  assign done    = s1_lookup & (hit_any | s1_disabled);

  // words and slots, with forwarding from the tag store at its write
  logic        forward;
  logic [63:0] word [4];
  logic [15:0] slot [4];

  assign forward = s1_forward & s2_store;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      word[w] = s1_addr[8] ? data_rdata[2 * w + 1] : data_rdata[2 * w];
      if (forward && s2_way == 2'(w)) begin
        word[w] = merge(word[w], s2_addr[7:6], s2_color);
      end
      slot[w] = word[w][{s1_addr[7:6], 4'b0000} +: 16];
    end
  end

  // victim
  logic [3:0] store_block;
  logic [3:0] eligible;
  logic [3:0] empty;
  logic       go_right;

  for (genvar w = 0; w < 4; w++) begin : g_block
    assign store_block[w] = s2_store & (s2_addr[16:11] == set) & (s2_way == 2'(w));
  end

  // the lookup ahead has not yet written its hit into the array
  logic [2:0] plru_now;

  assign plru_now = (s2_touch && s2_addr[16:11] == set) ? touch(s2_plru, s2_way) : plru_row;

  assign eligible   = ~inflight & ~store_block;
  assign empty      = eligible & ~valid_row;
  assign victim_any = |eligible;
  assign go_right   = (eligible[2] | eligible[3]) & (plru_now[0] | ~(eligible[0] | eligible[1]));

  always_comb begin
    if (empty[0]) begin
      victim_way = 2'd0;
    end else if (empty[1]) begin
      victim_way = 2'd1;
    end else if (empty[2]) begin
      victim_way = 2'd2;
    end else if (empty[3]) begin
      victim_way = 2'd3;
    end else if (go_right) begin
      victim_way = (plru_now[2] ? eligible[3] : ~eligible[2]) ? 2'd3 : 2'd2;
    end else begin
      victim_way = (plru_now[1] ? eligible[1] : ~eligible[0]) ? 2'd1 : 2'd0;
    end
  end

  assign victim_dirty = valid_row[victim_way] & dirty_row[victim_way];

  // readout data for the write-back buffer
  assign readout_data = {data_rdata[{s1_way, 1'b1}], data_rdata[{s1_way, 1'b0}]};
  assign readout_tag  = tag_rdata[s1_way][22:0];

  // hit stage register
  logic store_next;

  assign store_next = s1_lookup & (s1_type == TYPE_STORE) & ~s1_disabled & hit_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_done  <= 1'b0;
      s2_store <= 1'b0;
    end else begin
      s2_done  <= done;
      s2_store <= store_next;
    end
  end

  // the store mask clears in the cycle after a store, so the gate stays open while a bit is set
  logic store_mask_clk;

  tce_clock_gate #(.DRIVE(4)) u_store_mask_gate (
    .clk         (clk),
    .enable      (store_next | (|s2_store_mask) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (store_mask_clk)
  );

  always_ff @(posedge store_mask_clk) begin
    if (!rst_n) begin
      s2_store_mask <= 8'h00;
    end else begin
      for (int m = 0; m < 8; m++) begin
        s2_store_mask[m] <= store_next & hit[m / 2] & (s1_addr[8] == 1'(m % 2));
      end
    end
  end

  always_ff @(posedge clk) begin
    s2_hit      <= hit;
    s2_way      <= hit_way;
    s2_addr     <= s1_addr;
    s2_id       <= s1_id;
    s2_color    <= s1_color;
    s2_realm    <= s1_realm;
    s2_type     <= s1_type;
    s2_disabled <= s1_disabled;
    for (int w = 0; w < 4; w++) begin
      s2_slots[16 * w +: 16] <= slot[w];
    end
  end

  // words of a tag store, a gate for each half word
  logic store_lookup;

  assign store_lookup = s1_lookup & (s1_type == TYPE_STORE);

  for (genvar w = 0; w < 4; w++) begin : g_words
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic half_clk;

      tce_clock_gate #(.DRIVE(5)) u_gate (
        .clk         (clk),
        .enable      (store_lookup | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
      );

      // the gate also opens in reset, where the words have no reset and must hold
      // the concatenation makes the words read as flops and not as a memory with a write clock
      // per gate
      always_ff @(posedge half_clk) begin
        if (store_lookup) begin
          {s2_words[w][32 * h +: 32]} <= word[w][32 * h +: 32];
        end
      end
    end
  end

  // valid, dirty and pseudo-lru updates
  logic fill_last;
  logic evict;

  assign fill_last = s0_fill & (s0_addr[10:9] == 2'd3);
  assign evict     = s1_miss & alloc;

  // the arrays take an eviction or a hit one edge late, from the hit stage, and the rows of the
  // next two lookups see it through the bypasses below
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_evict <= 1'b0;
      s2_touch <= 1'b0;
    end else begin
      s2_evict <= evict;
      s2_touch <= hit_any;
    end
  end

  always_ff @(posedge clk) begin
    s2_victim <= victim_way;
    s2_plru   <= plru_now;
  end

  logic [5:0] next_set;
  logic       same_set;
  logic       ahead_set;
  logic [3:0] evicted;
  logic [3:0] evicted_ahead;
  logic [3:0] stored;

  assign next_set      = s0_addr[16:11];
  assign same_set      = (next_set == set);
  assign ahead_set     = (next_set == s2_addr[16:11]);
  assign evicted       = (evict & same_set) ? (4'b0001 << victim_way) : 4'b0000;
  assign evicted_ahead = (s2_evict & ahead_set) ? (4'b0001 << s2_victim) : 4'b0000;
  assign stored        = (s2_store & ahead_set) ? (4'b0001 << s2_way) : 4'b0000;

  always_ff @(posedge clk) begin
    if (flush_invalidate) begin
      valid_row <= 4'b0000;
      dirty_row <= 4'b0000;
    end else begin
      valid_row <= valid[{next_set, 2'b00} +: 4] & ~evicted & ~evicted_ahead;
      dirty_row <= (dirty[{next_set, 2'b00} +: 4] & ~evicted & ~evicted_ahead) | stored;
    end
    if (s2_touch && ahead_set) begin
      plru_row <= touch(s2_plru, s2_way);
    end else begin
      plru_row <= plru[next_set];
    end
  end

  // one gate for each set's row: valid, dirty and pseudo-lru bits
  logic [3:0] fill_bits;
  logic [3:0] victim_bits;
  logic [3:0] store_bits;

  assign fill_bits   = 4'b0001 << s0_way;
  assign victim_bits = 4'b0001 << s2_victim;
  assign store_bits  = 4'b0001 << s2_way;

  for (genvar s = 0; s < 64; s++) begin : g_row
    logic       row_fill;
    logic       row_ahead;
    logic [3:0] row_filled;
    logic [3:0] row_evicted;
    logic [3:0] row_stored;
    logic [2:0] row_plru;
    logic       row_clk;

    assign row_fill    = fill_last & (s0_addr[16:11] == 6'(s));
    assign row_ahead   = (s2_addr[16:11] == 6'(s));
    assign row_filled  = {4{row_fill}} & fill_bits;
    assign row_evicted = {4{s2_evict & row_ahead}} & victim_bits;
    assign row_stored  = {4{s2_store & row_ahead}} & store_bits;

    always_comb begin
      row_plru = plru[s];
      if (row_fill) begin
        row_plru = touch(plru[s], s0_way);
      end
      if (s2_touch && row_ahead) begin
        row_plru = touch(s2_plru, s2_way);
      end
    end

    tce_clock_gate #(.DRIVE(4)) u_gate (
      .clk         (clk),
      .enable      (row_fill | ((s2_evict | s2_store | s2_touch) & row_ahead) | flush_invalidate
                    | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    // the row is written as one word, so that the arrays read as flops and not as a memory with a
    // write clock per set
    // an eviction or a tag store takes precedence over a fill of the same cycle, and a flush leaves
    // the pseudo-lru bits
    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        {valid[4 * s +: 4], dirty[4 * s +: 4], plru[s]} <= 11'd0;
      end else if (flush_invalidate) begin
        {valid[4 * s +: 4], dirty[4 * s +: 4], plru[s]} <= {8'd0, row_plru};
      end else begin
        {valid[4 * s +: 4], dirty[4 * s +: 4], plru[s]} <= {
          (valid[4 * s +: 4] | row_filled) & ~row_evicted,
          (dirty[4 * s +: 4] & ~row_filled & ~row_evicted) | row_stored,
          row_plru
        };
      end
    end
  end

  // assertions
  property hit_one_way;
    @(posedge clk) disable iff (!rst_n)
      $onehot0(hit);
  endproperty
  assert property (hit_one_way);

  // no victim choice may take the way of a tag store at its write, and earlier ones make it miss
  property store_way_still_valid;
    @(posedge clk) disable iff (!rst_n)
      s2_store |-> valid[{s2_addr[16:11], s2_way}];
  endproperty
  assert property (store_way_still_valid);

  property victim_eligible;
    @(posedge clk) disable iff (!rst_n)
      evict |-> (victim_any & eligible[victim_way]);
  endproperty
  assert property (victim_eligible);

  property fill_into_invalid_way;
    @(posedge clk) disable iff (!rst_n)
      s0_fill |-> !valid[{s0_addr[16:11], s0_way}];
  endproperty
  assert property (fill_into_invalid_way);

  property one_macro_operation;
    @(posedge clk) disable iff (!rst_n)
      (s2_store_mask == 8'h00) || (s0_data_ce == 8'h00 && s0_tag_ce == 4'h0);
  endproperty
  assert property (one_macro_operation);

`ifndef SYNTHESIS
  // macro reads behind the tag stage
  logic [7:0] data_read_valid;
  logic [3:0] tag_read_valid;
  logic [7:0] lookup_half;
  logic [7:0] readout_pair;

  for (genvar m = 0; m < 8; m++) begin : g_data_read
    assign data_read_valid[m] = g_data[m].u_data.read_valid;
  end

  for (genvar w = 0; w < 4; w++) begin : g_tag_read
    assign tag_read_valid[w] = g_tag[w].u_tag.read_valid;
  end

  assign lookup_half  = s1_addr[8] ? 8'b1010_1010 : 8'b0101_0101;
  assign readout_pair = 8'b0000_0011 << {s1_way, 1'b0};

  // read data is used only in the cycle after its read: a lookup compares all four tags and takes
  // the words of its half, and a read-out hands its pair of words, and at word 0 its tag, onwards
  property lookup_reads_fresh;
    @(posedge clk) disable iff (!rst_n)
      s1_lookup |-> (&tag_read_valid) && ((data_read_valid & lookup_half) == lookup_half);
  endproperty
  assert property (lookup_reads_fresh) else $error("lookup uses macro data outside the cycle after its read");

  property readout_reads_fresh;
    @(posedge clk) disable iff (!rst_n)
      s1_readout |-> ((data_read_valid & readout_pair) == readout_pair)
                     && (s1_addr[10:9] != 2'd0 || tag_read_valid[s1_way]);
  endproperty
  assert property (readout_reads_fresh) else $error("read-out uses macro data outside the cycle after its read");

  logic [191:0] plru_bits;

  for (genvar s = 0; s < 64; s++) begin : g_plru_bits
    assign plru_bits[3 * s +: 3] = plru[s];
  end

  property rows_cleared;
    @(posedge clk) (!rst_n || flush_invalidate) |=> (valid == 256'd0 && dirty == 256'd0);
  endproperty
  assert property (rows_cleared);

  property plru_cleared_in_reset;
    @(posedge clk) !rst_n |=> (plru_bits == 192'd0);
  endproperty
  assert property (plru_cleared_in_reset);

  property store_mask_cleared_in_reset;
    @(posedge clk) !rst_n |=> (s2_store_mask == 8'h00);
  endproperty
  assert property (store_mask_cleared_in_reset);
`endif

endmodule
