// ----------------------------------------------------------------------------
// predict_output.sv  -  prediction port register
// ----------------------------------------------------------------------------

module predict_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // Redirect port, to drop the pass that would leave in the next cycle
  input  logic        redirect_valid,
  input  logic        redirect_thread,

  // First block, looked up on copy A
  input  logic        a_valid,
  input  logic [45:0] a_start,
  input  logic [45:0] a_successor,
  input  logic [3:0]  a_exit_slot,
  input  logic [2:0]  a_exit_type,
  input  logic [5:0]  a_checkpoint,
  input  logic        a_hit,
  input  logic        a_way,
  input  logic [5:0]  a_counters,

  // Second block, looked up on copy B, and the pass it belongs to
  input  logic        deliver,
  input  logic        b_thread,
  input  logic        b_two,
  input  logic [45:0] b_start,
  input  logic [45:0] b_successor,
  input  logic [3:0]  b_exit_slot,
  input  logic [2:0]  b_exit_type,
  input  logic [5:0]  b_checkpoint,
  input  logic        b_hit,
  input  logic        b_way,
  input  logic [5:0]  b_counters,

  // Prediction port
  output logic        predict_valid,
  output logic        predict_thread,
  output logic        predict_block1_valid,
  output logic [47:2] predict_block0_start,
  output logic [47:2] predict_block0_successor,
  output logic [3:0]  predict_block0_exit_slot,
  output logic [2:0]  predict_block0_exit_type,
  output logic [5:0]  predict_block0_checkpoint,
  output logic        predict_block0_hit,
  output logic        predict_block0_way,
  output logic [5:0]  predict_block0_counters,
  output logic [47:2] predict_block1_start,
  output logic [47:2] predict_block1_successor,
  output logic [3:0]  predict_block1_exit_slot,
  output logic [2:0]  predict_block1_exit_type,
  output logic [5:0]  predict_block1_checkpoint,
  output logic        predict_block1_hit,
  output logic        predict_block1_way,
  output logic [5:0]  predict_block1_counters
);

  // -- First block, held for one cycle ----------------------------------------

  logic [112:0] first_block;
  logic         first_clock;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_enable),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_block <= {a_start, a_successor, a_exit_slot, a_exit_type, a_checkpoint, a_hit, a_way, a_counters};
  end

  // -- Output register --------------------------------------------------------

  // A redirect on the port drops its thread's pass that would leave in the
  // next cycle. The register is port-facing, so the port reset acts directly.
  logic         load;
  logic         output_clock;
  logic [112:0] second_block;

  assign load         = deliver & rst_n & ~(redirect_valid & (redirect_thread == b_thread));
  assign second_block = b_two ? {b_start, b_successor, b_exit_slot, b_exit_type, b_checkpoint, b_hit, b_way, b_counters} : 113'b0;

  always_ff @(posedge clk) begin
    predict_valid <= load;
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      predict_thread       <= 1'b0;
      predict_block1_valid <= 1'b0;
      {predict_block0_start, predict_block0_successor, predict_block0_exit_slot, predict_block0_exit_type,
       predict_block0_checkpoint, predict_block0_hit, predict_block0_way, predict_block0_counters} <= 113'b0;
      {predict_block1_start, predict_block1_successor, predict_block1_exit_slot, predict_block1_exit_type,
       predict_block1_checkpoint, predict_block1_hit, predict_block1_way, predict_block1_counters} <= 113'b0;
    end else begin
      predict_thread       <= b_thread;
      predict_block1_valid <= b_two;
      {predict_block0_start, predict_block0_successor, predict_block0_exit_slot, predict_block0_exit_type,
       predict_block0_checkpoint, predict_block0_hit, predict_block0_way, predict_block0_counters} <= first_block;
      {predict_block1_start, predict_block1_successor, predict_block1_exit_slot, predict_block1_exit_type,
       predict_block1_checkpoint, predict_block1_hit, predict_block1_way, predict_block1_counters} <= second_block;
    end
  end

endmodule
