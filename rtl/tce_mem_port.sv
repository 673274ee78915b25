module tce_mem_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         drq_push,
  input  logic [5:0]   drq_id,
  input  logic [33:0]  drq_addr,
  output logic         drq_pop,

  input  logic         treq_push,
  input  logic         treq_wb,
  input  logic [1:0]   treq_slot,
  input  logic [115:0] slot_lines,
  input  logic [28:0]  wb_line,
  input  logic [33:0]  carve_base,

  input  logic         wb_send,
  input  logic [255:0] wb_data,
  output logic         wb_req_sent,
  output logic         wb_data_sent,
  output logic         wb_shift,

  output logic         s_mreq_valid,
  input  logic         s_mreq_ready,
  output logic         s_mreq_write,
  output logic [6:0]   s_mreq_id,
  output logic [33:0]  s_mreq_addr,

  output logic         s_mwd_valid,
  input  logic         s_mwd_ready,
  output logic [255:0] s_mwd_data,
  output logic         s_mwd_last
);

  localparam int READ_DEPTH = 8;

  // four fetches and one write-back at most
  localparam int TAG_DEPTH = 5;

  // data-read queue, packed because each entry loads on its own gated clocks
  logic [READ_DEPTH-1:0][5:0]  read_id;
  logic [READ_DEPTH-1:0][33:0] read_addr;
  logic [2:0]                  read_head;
  logic [2:0]                  read_tail;
  logic [3:0]                  read_count;

  // two gates to an entry of 40 flops
  for (genvar entry = 0; entry < READ_DEPTH; entry++) begin : g_read_entry
    logic take;
    logic low_clk;
    logic high_clk;

    assign take = drq_push & (read_tail == 3'(entry));

    tce_clock_gate #(.DRIVE(5)) u_low_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    tce_clock_gate #(.DRIVE(5)) u_high_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      read_id[entry]         <= drq_id;
      read_addr[entry][13:0] <= drq_addr[13:0];
    end

    always_ff @(posedge high_clk) begin
      read_addr[entry][33:14] <= drq_addr[33:14];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_head  <= 3'd0;
      read_tail  <= 3'd0;
      read_count <= 4'd0;
    end else begin
      if (drq_push) begin
        read_tail <= read_tail + 3'd1;
      end
      if (drq_pop) begin
        read_head <= read_head + 3'd1;
      end
      read_count <= read_count + 4'(drq_push) - 4'(drq_pop);
    end
  end

  // tag request queue, one order for write-backs and fetches
  logic       tag_wb [TAG_DEPTH];
  logic [1:0] tag_slot [TAG_DEPTH];
  logic [2:0] tag_head;
  logic [2:0] tag_tail;
  logic [2:0] tag_count;
  logic       tag_pop;

  function automatic logic [2:0] tag_step(input logic [2:0] index);
    return (index == 3'(TAG_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  logic tag_clk;

  tce_clock_gate #(.DRIVE(4)) u_tag_gate (
    .clk         (clk),
    .enable      (treq_push),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_wb[tag_tail]   <= treq_wb;
    tag_slot[tag_tail] <= treq_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_head  <= 3'd0;
      tag_tail  <= 3'd0;
      tag_count <= 3'd0;
    end else begin
      if (treq_push) begin
        tag_tail <= tag_step(tag_tail);
      end
      if (tag_pop) begin
        tag_head <= tag_step(tag_head);
      end
      tag_count <= tag_count + 3'(treq_push) - 3'(tag_pop);
    end
  end

  // request register, tag requests first
  logic        load;
  logic        head_wb;
  logic [1:0]  head_slot;
  logic [28:0] head_line;
  logic [33:0] head_addr;

  assign load      = ~s_mreq_valid | s_mreq_ready;
  assign tag_pop   = load & (tag_count != 3'd0);
  assign drq_pop   = load & (tag_count == 3'd0) & (read_count != 4'd0);
  // the last entry is read apart, so that no index passes the end of the queue
  assign head_wb   = tag_head[2] ? tag_wb[TAG_DEPTH - 1] : tag_wb[{1'b0, tag_head[1:0]}];
  assign head_slot = tag_head[2] ? tag_slot[TAG_DEPTH - 1] : tag_slot[{1'b0, tag_head[1:0]}];
  assign head_line = head_wb ? wb_line : slot_lines[29 * head_slot +: 29];
  assign head_addr = carve_base + {5'b00000, head_line};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_mreq_valid <= 1'b0;
    end else if (load) begin
      s_mreq_valid <= tag_pop | drq_pop;
    end
  end

  // two gates with one enable for the 42 flops
  logic request_take;
  logic request_low_clk;
  logic request_high_clk;

  assign request_take = tag_pop | drq_pop;

  tce_clock_gate #(.DRIVE(5)) u_request_low_gate (
    .clk         (clk),
    .enable      (request_take),
    .test_enable (scan_en),
    .gated_clk   (request_low_clk)
  );

  tce_clock_gate #(.DRIVE(5)) u_request_high_gate (
    .clk         (clk),
    .enable      (request_take),
    .test_enable (scan_en),
    .gated_clk   (request_high_clk)
  );

  always_ff @(posedge request_low_clk) begin
    if (tag_pop) begin
      s_mreq_write      <= head_wb;
      s_mreq_id         <= head_wb ? 7'b100_0000 : {5'b10000, head_slot};
      s_mreq_addr[13:0] <= head_addr[13:0];
    end else begin
      s_mreq_write      <= 1'b0;
      s_mreq_id         <= {1'b0, read_id[read_head]};
      s_mreq_addr[13:0] <= read_addr[read_head][13:0];
    end
  end

  always_ff @(posedge request_high_clk) begin
    if (tag_pop) begin
      s_mreq_addr[33:14] <= head_addr[33:14];
    end else begin
      s_mreq_addr[33:14] <= read_addr[read_head][33:14];
    end
  end

  assign wb_req_sent = s_mreq_valid & s_mreq_ready & s_mreq_write;

  // write-back data
  logic beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 1'b0;
    end else if (s_mwd_valid & s_mwd_ready) begin
      beat <= ~beat;
    end
  end

  assign s_mwd_valid  = wb_send;
  assign s_mwd_data   = wb_data[255:0];
  assign s_mwd_last   = beat;
  assign wb_shift     = s_mwd_valid & s_mwd_ready & ~beat;
  assign wb_data_sent = s_mwd_valid & s_mwd_ready & beat;

  // assertions
  property read_queue_room;
    @(posedge clk) disable iff (!rst_n)
      drq_push |-> (read_count != 4'(READ_DEPTH)) || drq_pop;
  endproperty
  assert property (read_queue_room);

  property tag_queue_room;
    @(posedge clk) disable iff (!rst_n)
      treq_push |-> (tag_count != 3'(TAG_DEPTH)) || tag_pop;
  endproperty
  assert property (tag_queue_room);

  property request_held;
    @(posedge clk) disable iff (!rst_n)
      (s_mreq_valid & !s_mreq_ready) |=>
        (s_mreq_valid & $stable(s_mreq_write) & $stable(s_mreq_id) & $stable(s_mreq_addr));
  endproperty
  assert property (request_held);

  property write_data_held;
    @(posedge clk) disable iff (!rst_n)
      (s_mwd_valid & !s_mwd_ready) |=>
        (s_mwd_valid & $stable(s_mwd_data) & $stable(s_mwd_last));
  endproperty
  assert property (write_data_held);

endmodule
