module tce_return #(
  parameter int RELEASE_DEPTH = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         s_mrd_valid,
  input  logic [6:0]   s_mrd_id,
  input  logic         s_mrd_beat,
  input  logic [255:0] s_mrd_data,

  output logic         n_rd_valid,
  input  logic         n_rd_ready,
  output logic [5:0]   n_rd_id,
  output logic         n_rd_beat,
  output logic [255:0] n_rd_data,
  output logic [127:0] n_rd_tweak,
  output logic [1:0]   n_rd_verdict,

  output logic [63:0]  beats_in,
  input  logic         rel_push,
  input  logic [5:0]   rel_id,
  input  logic [127:0] rel_tweak,
  input  logic [1:0]   rel_verdict,
  output logic         rel_credit,
  output logic         rd_free,
  output logic [5:0]   rd_free_id
);

  localparam int SLOT_BITS = $clog2(RELEASE_DEPTH);
  localparam int COUNT_BITS = $clog2(RELEASE_DEPTH + 1);

  typedef struct packed {
    logic [5:0]   id;
    logic [1:0]   verdict;
    logic [127:0] tweak;
  } release_t;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    if (slot == SLOT_BITS'(RELEASE_DEPTH - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  // data beat capture
  logic         data_beat;
  logic         capture_enable;
  logic         capture_clk;
  logic         ret_valid;
  logic [5:0]   ret_id;
  logic         ret_beat;
  logic [255:0] ret_data;

  assign data_beat = s_mrd_valid & ~s_mrd_id[6];
  assign capture_enable = data_beat | ~rst_n;

  tce_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    ret_id <= s_mrd_id[5:0];
    ret_beat <= s_mrd_beat;
    ret_data <= s_mrd_data;
  end

  // arrival flags
  logic [1:0][63:0] arrived;
  logic [1:0][63:0] arrived_next;
  logic [63:0]      free_mask;

  assign free_mask = rd_free ? (64'd1 << rd_free_id) : 64'd0;

  always_comb begin
    for (int beat = 0; beat < 2; beat++) begin
      arrived_next[beat] = arrived[beat] & ~free_mask;
      if (ret_valid && ret_beat == 1'(beat)) begin
        arrived_next[beat][ret_id] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      beats_in  <= '0;
    end else begin
      ret_valid <= data_beat;
      beats_in  <= arrived_next[0] & arrived_next[1];
    end
  end

  // the flags are clocked in blocks of 16 IDs, opened by a beat or a free in the block; beats_in
  // stays on the free clock, because gating it rests on an invariant that a register-by-register
  // equivalence with the frozen RTL cannot use
  for (genvar block = 0; block < 4; block++) begin : g_arrival
    logic       freed;
    logic [1:0] taken;

    assign freed = rd_free & (rd_free_id[5:4] == 2'(block));

    for (genvar beat = 0; beat < 2; beat++) begin : g_beat
      logic flags_clk;

      assign taken[beat] = ret_valid & (ret_beat == 1'(beat)) & (ret_id[5:4] == 2'(block));

      tce_clock_gate #(.DRIVE(4)) u_gate (
        .clk         (clk),
        .enable      (taken[beat] | freed | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (flags_clk)
      );

      always_ff @(posedge flags_clk) begin
        if (!rst_n) begin
          arrived[beat][16*block +: 16] <= '0;
        end else begin
          arrived[beat][16*block +: 16] <= arrived_next[beat][16*block +: 16];
        end
      end
    end
  end

  // release queue
  logic [SLOT_BITS-1:0]  write_slot;
  logic [SLOT_BITS-1:0]  head_slot;
  logic [COUNT_BITS-1:0] occupancy;
  release_t              slots [RELEASE_DEPTH];

  for (genvar slot = 0; slot < RELEASE_DEPTH; slot++) begin : g_slot
    logic     slot_enable;
    logic     slot_clk;
    release_t entry;

    assign slot_enable = (rel_push & (write_slot == SLOT_BITS'(slot))) | ~rst_n;

    tce_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry.id <= rel_id;
      entry.verdict <= rel_verdict;
      entry.tweak <= rel_tweak;
    end

    assign slots[slot] = entry;
  end

  // and-or selects, since the slot pointers never pass RELEASE_DEPTH - 1
  release_t             fill_entry;
  logic [5:0]           target_id;
  logic [SLOT_BITS-1:0] fill_slot;
  logic [SLOT_BITS-1:0] target_slot;

  always_comb begin
    fill_entry = '0;
    target_id = '0;
    for (int slot = 0; slot < RELEASE_DEPTH; slot++) begin
      if (fill_slot == SLOT_BITS'(slot)) begin
        fill_entry = fill_entry | slots[slot];
      end
      if (target_slot == SLOT_BITS'(slot)) begin
        target_id = target_id | slots[slot].id;
      end
    end
  end

  // read-out of the fill line
  // the read issued in the previous cycle is assumed to load, so when that read is dropped, the
  // read chosen behind it is cancelled as it lands
  logic         flight_valid;
  logic         flight_beat;
  logic         flight_cancel;
  logic         output_stalled;
  logic [1:0]   fill_loaded;
  logic         land;
  logic         land_completes;
  logic         ahead;
  logic         target_present;
  logic [1:0]   target_loaded;
  logic [1:0]   bank_written;
  logic [1:0]   bank_possible;
  logic         issue;
  logic         issue_beat;

  assign land = flight_valid & ~flight_cancel;
  assign land_completes = land & fill_loaded[~flight_beat];
  assign ahead = fill_slot != head_slot;
  assign target_slot = land_completes ? next_slot(fill_slot) : fill_slot;
  assign target_present = (ahead | land_completes) ? (occupancy > COUNT_BITS'(1)) : (occupancy != '0);

  always_comb begin
    target_loaded = fill_loaded;
    if (land) begin
      target_loaded[flight_beat] = 1'b1;
    end
    if (land_completes) begin
      target_loaded = 2'b00;
    end
  end

  // a beat taken just before an asynchronous reset assertion is not written in reset
  assign bank_written[0] = ret_valid & rst_n & ~ret_beat;
  assign bank_written[1] = ret_valid & rst_n & ret_beat;
  assign bank_possible = ~target_loaded & ~bank_written;

  // reads pause while the output is stalled, to save macro reads that would only be dropped
  assign issue = target_present & ~output_stalled & (|bank_possible);
  assign issue_beat = ~bank_possible[0];

  // holding buffer, bank = beat, entry = id
  logic [255:0] bank_rdata [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       read;
    logic       write;
    logic [5:0] address;

    assign write = bank_written[bank];
    assign read = issue & (issue_beat == 1'(bank));
    assign address = write ? ret_id : target_id;

    // read comes through the issue choice, too deep for the gate, so the gate opens whenever the
    // queue holds a line and the output is not stalled, which every read needs
    tce_sram_64x256 u_sram (
      .clk          (clk),
      .clock_enable (write | ((occupancy != '0) & ~output_stalled) | ~rst_n),
      .test_enable  (scan_en),
      .ce           (read | write),
      .we           (write),
      .addr         (address),
      .wdata        (ret_data),
      .rdata        (bank_rdata[bank])
    );
  end

  // output register
  logic out_full;
  logic out_last;
  logic load;
  logic transfer;
  logic line_done;
  logic out_enable;
  logic out_clk;

  // the core reset asserts asynchronously and the flops clear only at the next edge
  assign n_rd_valid = out_full & rst_n;
  assign load = land & (~out_full | n_rd_ready);
  assign transfer = n_rd_valid & n_rd_ready;
  assign line_done = transfer & out_last;
  assign out_enable = load | ~rst_n;

  tce_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    n_rd_data <= bank_rdata[flight_beat];
    n_rd_beat <= flight_beat;
    n_rd_id <= fill_entry.id;
    n_rd_verdict <= fill_entry.verdict;
    n_rd_tweak <= fill_entry.tweak;
    out_last <= fill_loaded[~flight_beat];
  end

  assign rd_free = line_done;
  assign rd_free_id = n_rd_id;
  assign rel_credit = line_done;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      head_slot <= '0;
      fill_slot <= '0;
      occupancy <= '0;
      fill_loaded <= 2'b00;
      flight_valid <= 1'b0;
      flight_beat <= 1'b0;
      flight_cancel <= 1'b0;
      output_stalled <= 1'b0;
      out_full <= 1'b0;
    end else begin
      if (rel_push) begin
        write_slot <= next_slot(write_slot);
      end
      if (line_done) begin
        head_slot <= next_slot(head_slot);
      end
      occupancy <= occupancy + COUNT_BITS'(rel_push) - COUNT_BITS'(line_done);

      if (load && land_completes) begin
        fill_slot <= next_slot(fill_slot);
        fill_loaded <= 2'b00;
      end else if (load) begin
        fill_loaded[flight_beat] <= 1'b1;
      end

      flight_valid <= issue;
      flight_beat <= issue_beat;
      flight_cancel <= land & ~load;
      output_stalled <= n_rd_valid & ~n_rd_ready;
      out_full <= load | (out_full & ~n_rd_ready);
    end
  end

  // protocol checks
  no_push_when_full: assert property (
    @(posedge clk) disable iff (!rst_n)
    rel_push |-> occupancy != COUNT_BITS'(RELEASE_DEPTH)
  ) else $error("release queue pushed while full");

  no_repeated_beat: assert property (
    @(posedge clk) disable iff (!rst_n)
    ret_valid |-> !arrived[ret_beat][ret_id]
  ) else $error("beat %0d of id %0d returned twice", ret_beat, ret_id);

`ifndef SYNTHESIS
  logic [1:0] bank_read_valid;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_read
    assign bank_read_valid[bank] = g_bank[bank].u_sram.read_valid;
  end

  // the output register takes a beat only in the cycle after its bank was read
  load_reads_fresh: assert property (
    @(posedge clk) disable iff (!rst_n)
    load |-> bank_read_valid[flight_beat]
  ) else $error("output takes bank %0d data outside the cycle after its read", flight_beat);

  arrived_cleared_by_reset: assert property (@(posedge clk) !rst_n |=> arrived == '0)
    else $error("arrival flags not cleared by the core reset");

  beats_cleared_by_reset: assert property (@(posedge clk) !rst_n |=> beats_in == '0)
    else $error("beats_in not cleared by the core reset");

  beats_follow_arrivals: assert property (
    @(posedge clk) disable iff (!rst_n)
    beats_in == (arrived[0] & arrived[1])
  ) else $error("beats_in differs from the arrival flags");
`endif

endmodule
