module tce_mem_port (
  input  logic         clk,
  input  logic         rst_n,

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

  // data-read queue
  logic [5:0]  read_id [READ_DEPTH];
  logic [33:0] read_addr [READ_DEPTH];
  logic [2:0]  read_head;
  logic [2:0]  read_tail;
  logic [3:0]  read_count;

  always_ff @(posedge clk) begin
    if (drq_push) begin
      read_id[read_tail]   <= drq_id;
      read_addr[read_tail] <= drq_addr;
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

  always_ff @(posedge clk) begin
    if (treq_push) begin
      tag_wb[tag_tail]   <= treq_wb;
      tag_slot[tag_tail] <= treq_slot;
    end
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

  assign load      = ~s_mreq_valid | s_mreq_ready;
  assign tag_pop   = load & (tag_count != 3'd0);
  assign drq_pop   = load & (tag_count == 3'd0) & (read_count != 4'd0);
  // the last entry is read apart, so that no index passes the end of the queue
  assign head_wb   = tag_head[2] ? tag_wb[TAG_DEPTH - 1] : tag_wb[{1'b0, tag_head[1:0]}];
  assign head_slot = tag_head[2] ? tag_slot[TAG_DEPTH - 1] : tag_slot[{1'b0, tag_head[1:0]}];
  assign head_line = head_wb ? wb_line : slot_lines[29 * head_slot +: 29];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_mreq_valid <= 1'b0;
    end else if (load) begin
      s_mreq_valid <= tag_pop | drq_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_pop) begin
      s_mreq_write <= head_wb;
      s_mreq_id    <= head_wb ? 7'b100_0000 : {5'b10000, head_slot};
      s_mreq_addr  <= carve_base + {5'b00000, head_line};
    end else if (drq_pop) begin
      s_mreq_write <= 1'b0;
      s_mreq_id    <= {1'b0, read_id[read_head]};
      s_mreq_addr  <= read_addr[read_head];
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
