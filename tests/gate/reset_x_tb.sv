`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_NS = 0.690;
  localparam real REG_CLK_NS = 5.0;
  localparam real REG_CLK_OFFSET_NS = 1.371;
  localparam real DRIVE_NS = 0.1;
  localparam real REG_DRIVE_NS = 0.5;

  localparam int CORE_RESET_CYCLES = 12;
  localparam int PORT_RESET_CYCLES = 4;
  localparam int SYNC_STAGES = 2;
  localparam int WINDOW_CYCLES = 50;

  localparam int CONTROLS = 7;
  localparam int WATCHED = 4;

  // functional mode, every input idle

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;

  wire n_req_ready;
  wire n_rd_valid;
  wire [5:0] n_rd_id;
  wire n_rd_beat;
  wire [255:0] n_rd_data;
  wire [127:0] n_rd_tweak;
  wire [1:0] n_rd_verdict;
  wire n_wv_valid;
  wire [5:0] n_wv_id;
  wire [1:0] n_wv_verdict;
  wire n_wt_valid;
  wire [5:0] n_wt_id;
  wire [127:0] n_wt_tweak;
  wire s_mreq_valid;
  wire s_mreq_write;
  wire [6:0] s_mreq_id;
  wire [33:0] s_mreq_addr;
  wire s_mwd_valid;
  wire [255:0] s_mwd_data;
  wire s_mwd_last;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  tce dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .n_req_valid  (1'b0),
    .n_req_ready  (n_req_ready),
    .n_req_data   (64'd0),
    .n_rd_valid   (n_rd_valid),
    .n_rd_ready   (1'b1),
    .n_rd_id      (n_rd_id),
    .n_rd_beat    (n_rd_beat),
    .n_rd_data    (n_rd_data),
    .n_rd_tweak   (n_rd_tweak),
    .n_rd_verdict (n_rd_verdict),
    .n_wv_valid   (n_wv_valid),
    .n_wv_id      (n_wv_id),
    .n_wv_verdict (n_wv_verdict),
    .n_wt_valid   (n_wt_valid),
    .n_wt_id      (n_wt_id),
    .n_wt_tweak   (n_wt_tweak),
    .s_mreq_valid (s_mreq_valid),
    .s_mreq_ready (1'b1),
    .s_mreq_write (s_mreq_write),
    .s_mreq_id    (s_mreq_id),
    .s_mreq_addr  (s_mreq_addr),
    .s_mwd_valid  (s_mwd_valid),
    .s_mwd_ready  (1'b1),
    .s_mwd_data   (s_mwd_data),
    .s_mwd_last   (s_mwd_last),
    .s_mrd_valid  (1'b0),
    .s_mrd_id     (7'd0),
    .s_mrd_beat   (1'b0),
    .s_mrd_data   (256'd0),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (1'b0),
    .reg_ack      (reg_ack),
    .reg_write    (1'b0),
    .reg_addr     (12'd0),
    .reg_wdata    (32'd0),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // clocks

  initial forever #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(REG_CLK_OFFSET_NS);
    forever #(REG_CLK_NS / 2.0) reg_clk = ~reg_clk;
  end

  int cycle = 0;
  int reg_cycle = 0;
  always @(posedge clk) cycle++;
  always @(posedge reg_clk) reg_cycle++;

  // both resets fall at time 0 and are held low for their minimum time, plus the drive delay

  int core_ready_cycle = -1;
  int port_ready_cycle = -1;

  initial begin
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * CLK_NS + DRIVE_NS);
    rst_n = 1'b1;
    $display("reset x: rst_n released at %0.3f ns, after %0d rising edges of clk", $realtime, cycle);
    core_ready_cycle = cycle + SYNC_STAGES;
  end

  initial begin
    reg_rst_n = 1'b0;
    #(PORT_RESET_CYCLES * REG_CLK_NS + REG_DRIVE_NS);
    reg_rst_n = 1'b1;
    $display("reset x: reg_rst_n released at %0.3f ns, after %0d rising edges of reg_clk", $realtime, reg_cycle);
    repeat (SYNC_STAGES) @(posedge reg_clk);
    port_ready_cycle = cycle + 1;
  end

  initial begin
    #(20 * WINDOW_CYCLES * CLK_NS);
    $fatal(1, "reset x: FAIL, the window has not closed by cycle %0d", cycle);
  end

  // checks, sampled at every falling edge of clk

  string names [CONTROLS] = '{"n_req_ready", "n_rd_valid", "n_wv_valid", "n_wt_valid",
                              "s_mreq_valid", "s_mwd_valid", "reg_ack"};
  string watched_names [WATCHED] = '{"n_rd_beat", "s_mreq_write", "s_mwd_last", "scan_out"};
  logic [CONTROLS-1:0] controls;
  logic [WATCHED-1:0] watched;
  assign controls = {reg_ack, s_mwd_valid, s_mreq_valid, n_wt_valid, n_wv_valid, n_rd_valid, n_req_ready};
  assign watched = {^scan_out, s_mwd_last, s_mreq_write, n_rd_beat};

  int first_known [CONTROLS];
  int known_from [CONTROLS];
  int unknown_in_window [CONTROLS];
  int first_bad [CONTROLS];
  int watched_from [WATCHED];

  initial begin
    int end_cycle;
    int failing;
    bit port_control;

    for (int index = 0; index < CONTROLS; index++) begin
      first_known[index] = -1;
      known_from[index] = -1;
      first_bad[index] = -1;
    end
    for (int index = 0; index < WATCHED; index++) begin
      watched_from[index] = -1;
    end

    end_cycle = -1;
    forever begin
      @(negedge clk);
      if (end_cycle < 0 && core_ready_cycle >= 0 && port_ready_cycle >= 0) begin
        end_cycle = (core_ready_cycle > port_ready_cycle ? core_ready_cycle : port_ready_cycle) + WINDOW_CYCLES;
      end
      for (int index = 0; index < CONTROLS; index++) begin
        bit known;
        int ready;
        known = controls[index] === 1'b0 || controls[index] === 1'b1;
        if (known && first_known[index] < 0) first_known[index] = cycle;
        if (known && known_from[index] < 0) known_from[index] = cycle;
        if (!known) known_from[index] = -1;
        port_control = names[index] == "reg_ack";
        ready = port_control ? port_ready_cycle : core_ready_cycle;
        if (ready >= 0 && cycle >= ready && !known) begin
          unknown_in_window[index]++;
          if (first_bad[index] < 0) first_bad[index] = cycle;
        end
      end
      for (int index = 0; index < WATCHED; index++) begin
        bit known;
        known = watched[index] === 1'b0 || watched[index] === 1'b1;
        if (known && watched_from[index] < 0) watched_from[index] = cycle;
        if (!known) watched_from[index] = -1;
      end
      if (end_cycle >= 0 && cycle >= end_cycle) break;
    end

    failing = 0;
    $display("reset x: core checked from cycle %0d, register port from cycle %0d, to cycle %0d",
             core_ready_cycle, port_ready_cycle, end_cycle);
    for (int index = 0; index < CONTROLS; index++) begin
      $display("reset x: %s: %s, %s, %0d unknown cycles in the window%s, ends at %b",
               names[index],
               first_known[index] < 0 ? "never known" : $sformatf("first known at cycle %0d", first_known[index]),
               known_from[index] < 0 ? "unknown at the end" : $sformatf("known from cycle %0d on", known_from[index]),
               unknown_in_window[index],
               unknown_in_window[index] ? $sformatf(" (first at cycle %0d)", first_bad[index]) : "",
               controls[index]);
      if (unknown_in_window[index]) failing++;
    end
    for (int index = 0; index < WATCHED; index++) begin
      $display("reset x: %s: data, not checked, %s", watched_names[index],
               watched_from[index] < 0 ? "unknown at the end" : $sformatf("known from cycle %0d on", watched_from[index]));
    end
    $display("reset x: %0d control outputs, %0d unknown after reset", CONTROLS, failing);
    if (failing) begin
      $error("reset x: FAIL");
    end else begin
      $display("reset x: PASS");
    end
    $finish;
  end

endmodule
