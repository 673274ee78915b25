module tce_round_unit
  import tce_aes_pkg::*;
#(
  parameter int FIRST_ROUND = 1,
  parameter int CYCLES = 2,
  parameter bit HALF_ROUND = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [127:0] in_state,
  input  logic [127:0] in_key,
  input  logic [5:0]   in_id,
  input  logic [1:0]   in_verdict,
  input  logic         in_read,

  output logic         out_valid,
  output logic [127:0] out_state,
  output logic [127:0] out_key,
  output logic [5:0]   out_id,
  output logic [1:0]   out_verdict,
  output logic         out_read
);

  localparam int STEP_BITS = CYCLES > 1 ? $clog2(CYCLES) : 1;
  localparam bit HAS_FINAL_ROUND = FIRST_ROUND + CYCLES - 1 >= 10;

  typedef logic [STEP_BITS-1:0] step_t;

  function automatic logic [7:0] next_round_constant(input step_t step);
    logic [7:0] value;
    value = 8'h00;
    for (int offset = 0; offset < CYCLES; offset++) begin
      if (int'(step) == offset && FIRST_ROUND + offset < 10) begin
        value = round_constant(FIRST_ROUND + offset + 1);
      end
    end
    return value;
  endfunction

  function automatic logic is_final(input step_t step);
    return HAS_FINAL_ROUND && FIRST_ROUND + int'(step) == 10;
  endfunction

  function automatic logic is_holding(input step_t step);
    return HAS_FINAL_ROUND && FIRST_ROUND + int'(step) > 10;
  endfunction

  logic gated_clk;
  logic active;

  tce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | in_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  if (!HALF_ROUND) begin : g_full
    logic         busy;
    step_t        step;
    logic         last_step;
    logic [127:0] state;
    logic [127:0] key;
    logic [127:0] substituted;
    logic [127:0] round_result;
    logic [127:0] next_state;
    logic [127:0] next_key;
    logic [5:0]   id;
    logic [1:0]   verdict;
    logic         read;

    assign active = busy;
    assign last_step = step == step_t'(CYCLES - 1);

    // sequencing
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        busy <= 1'b0;
        step <= '0;
      end else begin
        busy <= in_valid | (busy & ~last_step);
        if (busy) begin
          step <= last_step ? '0 : step + 1'b1;
        end
      end
    end

    // round, and the key of the round after it
    assign substituted = shift_rows(sub_bytes(state));
    assign round_result = (is_final(step) ? substituted : mix_columns(substituted)) ^ key;
    assign next_state = is_holding(step) ? state : round_result;
    assign next_key = key_step(key, next_round_constant(step));

    always_ff @(posedge gated_clk) begin
      if (in_valid) begin
        state <= in_state;
        key <= in_key;
      end else begin
        state <= next_state;
        key <= next_key;
      end
    end

    // line attributes
    always_ff @(posedge gated_clk) begin
      if (in_valid) begin
        id <= in_id;
        verdict <= in_verdict;
        read <= in_read;
      end
    end

    assign out_valid = busy & last_step;
    assign out_state = next_state;
    assign out_key = next_key;
    assign out_id = id;
    assign out_verdict = verdict;
    assign out_read = read;

    // admission spaces lines by CYCLES
    assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> !busy || last_step)
      else $error("line arrived at a busy round unit");

  end else begin : g_half
    // The round is cut after ShiftRows and the key step after its S-box. Two lines alternate between the
    // halves, one round every two cycles each, so the admission spaces lines to keep the first half free.
    logic         first_valid;
    step_t        first_step;
    logic [127:0] first_state;
    logic [127:0] first_key;
    logic [5:0]   first_id;
    logic [1:0]   first_verdict;
    logic         first_read;
    logic         second_valid;
    step_t        second_step;
    logic         second_last;
    logic [127:0] second_substituted;
    logic [127:0] second_key;
    logic [31:0]  second_core;
    logic [5:0]   second_id;
    logic [1:0]   second_verdict;
    logic         second_read;
    logic [127:0] round_result;
    logic [127:0] next_state;
    logic [127:0] next_key;

    assign active = first_valid | second_valid;
    assign second_last = second_step == step_t'(CYCLES - 1);

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        first_valid <= 1'b0;
        second_valid <= 1'b0;
      end else begin
        first_valid <= in_valid | (second_valid & ~second_last);
        second_valid <= first_valid;
      end
    end

    // first half
    always_ff @(posedge gated_clk) begin
      second_step <= first_step;
      second_substituted <= is_holding(first_step) ? first_state : shift_rows(sub_bytes(first_state));
      second_key <= first_key;
      second_core <= key_core(first_key[31:0]);
      second_id <= first_id;
      second_verdict <= first_verdict;
      second_read <= first_read;
    end

    // second half
    assign round_result = (is_final(second_step) ? second_substituted : mix_columns(second_substituted))
                        ^ second_key;
    assign next_state = is_holding(second_step) ? second_substituted : round_result;
    assign next_key = key_chain(second_key, second_core ^ {next_round_constant(second_step), 24'h000000});

    always_ff @(posedge gated_clk) begin
      if (in_valid) begin
        first_step <= '0;
        first_state <= in_state;
        first_key <= in_key;
        first_id <= in_id;
        first_verdict <= in_verdict;
        first_read <= in_read;
      end else begin
        first_step <= second_step + 1'b1;
        first_state <= next_state;
        first_key <= next_key;
        first_id <= second_id;
        first_verdict <= second_verdict;
        first_read <= second_read;
      end
    end

    assign out_valid = second_valid & second_last;
    assign out_state = next_state;
    assign out_key = next_key;
    assign out_id = second_id;
    assign out_verdict = second_verdict;
    assign out_read = second_read;

    assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> !second_valid || second_last)
      else $error("line arrived while the first half was taken");
  end

endmodule
