// ----------------------------------------------------------------------------
// thread_state.sv  -  fetch state, redirect and checkpoints of one thread
// ----------------------------------------------------------------------------

module thread_state #(
  parameter int RETURN_STACK_DEPTH = 16,
  parameter bit THREAD             = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_q,
  input  logic        scan_enable,

  // Redirect port
  input  logic        redirect_valid,
  input  logic        redirect_thread,
  input  logic [45:0] redirect_address,
  input  logic [5:0]  redirect_checkpoint,

  // Selection of this thread in this cycle
  input  logic        selected,

  // Looked-up block of this thread on copy A or copy B
  input  logic        update_a,
  input  logic [45:0] a_successor,
  input  logic        a_push,
  input  logic        a_pop,
  input  logic [45:0] a_push_value,
  input  logic        update_b,
  input  logic [45:0] b_successor,
  input  logic        b_push,
  input  logic        b_pop,
  input  logic [45:0] b_push_value,

  // Training read
  input  logic [5:0]  train_checkpoint,
  output logic [15:0] train_history,

  // Run state
  output logic        redirect_pending,
  output logic        waiting,
  output logic        running,

  // State in the next cycle, for the stage that looks up this thread's block
  output logic [45:0] start_next,
  output logic [15:0] history_next,
  output logic [45:0] top_next,
  output logic        nonempty_next,
  output logic [5:0]  tag_next,

  // Start of a pass selected in this cycle that does not follow copy B
  output logic [45:0] resume_address,
  output logic [15:0] resume_history
);

  localparam int POINTER_WIDTH = $clog2(RETURN_STACK_DEPTH);
  localparam int COUNT_WIDTH   = $clog2(RETURN_STACK_DEPTH + 1);
  localparam int STATE_WIDTH   = POINTER_WIDTH + COUNT_WIDTH + 46 + 4;

  logic [45:0] next_start;
  logic [15:0] history;
  logic [5:0]  tag;

  // -- Redirect capture -------------------------------------------------------

  // The checkpoint number is also held one-hot, so that the checkpoint read
  // in the next cycle, which leads to copy A's counter addresses, needs no
  // decoder.
  logic        redirect_take;
  logic [45:0] redirect_target;
  logic [5:0]  redirect_tag;
  logic [63:0] redirect_select;

  assign redirect_take = redirect_valid & (redirect_thread == THREAD);

  always_ff @(posedge clk) begin
    redirect_pending <= rst_n & redirect_take;
  end

  // The capture loads only on a redirect, so it has a clock gate of its own
  logic redirect_clock;

  clock_gate u_redirect_gate (
    .clk         (clk),
    .enable      (redirect_take),
    .test_enable (scan_enable),
    .gated_clk   (redirect_clock)
  );

  always_ff @(posedge redirect_clock) begin
    redirect_target <= redirect_address;
    redirect_tag    <= redirect_checkpoint;
    redirect_select <= 64'b1 << redirect_checkpoint;
  end

  // -- Checkpoint named by the redirect ---------------------------------------

  logic [STATE_WIDTH-1:0]   restore_state;
  logic [15:0]              restore_saved_history;
  logic [POINTER_WIDTH-1:0] restore_pointer;
  logic [COUNT_WIDTH-1:0]   restore_count;
  logic [45:0]              restore_top;
  logic [3:0]               restore_bits;
  logic [15:0]              restore_history;

  assign {restore_pointer, restore_count, restore_top, restore_bits} = restore_state;
  assign restore_history = {restore_saved_history[13:0], 2'b00} ^ {12'b0, restore_bits};

  assign resume_address = redirect_pending ? redirect_target : next_start;
  assign resume_history = redirect_pending ? restore_history : history;

  // -- Block update -----------------------------------------------------------

  // A redirect taken in the last cycle ends every block of this thread in
  // this cycle, so the restore and a block update never meet.
  logic        block;
  logic [45:0] successor;
  logic        push;
  logic        pop;
  logic [45:0] push_value;
  logic [3:0]  block_bits;

  assign block      = ~redirect_pending & (update_a | update_b);
  assign successor  = update_a ? a_successor : b_successor;
  assign push       = block & (update_a ? a_push : b_push);
  assign pop        = block & (update_a ? a_pop : b_pop);
  assign push_value = update_a ? a_push_value : b_push_value;
  assign block_bits = next_start[3:0] ^ next_start[7:4];

  always_comb begin
    if (redirect_pending) begin
      start_next   = redirect_target;
      history_next = restore_history;
    end else if (block) begin
      start_next   = successor;
      history_next = {history[13:0], 2'b00} ^ {12'b0, block_bits};
    end else begin
      start_next   = next_start;
      history_next = history;
    end
  end

  // A redirect moves the tag counter one past its checkpoint, so that the
  // tags of dropped blocks are given out again
  always_comb begin
    if (reset_q) begin
      tag_next = 6'd0;
    end else if (redirect_pending) begin
      tag_next = redirect_tag + 6'd1;
    end else if (block) begin
      tag_next = tag + 6'd1;
    end else begin
      tag_next = tag;
    end
  end

  always_ff @(posedge clk) begin
    next_start <= start_next;
    history    <= history_next;
    tag        <= tag_next;
  end

  // -- Run state --------------------------------------------------------------

  logic waiting_held;

  assign waiting = redirect_pending | waiting_held;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      running      <= 1'b0;
      waiting_held <= 1'b0;
    end else begin
      running      <= running | redirect_pending;
      waiting_held <= waiting & ~selected;
    end
  end

  // -- Return stack -----------------------------------------------------------

  logic [POINTER_WIDTH-1:0] after_pointer;
  logic [COUNT_WIDTH-1:0]   after_count;

  return_stack #(
    .RETURN_STACK_DEPTH (RETURN_STACK_DEPTH)
  ) u_stack (
    .clk             (clk),
    .reset_q         (reset_q),
    .scan_enable     (scan_enable),
    .restore         (redirect_pending),
    .restore_pointer (restore_pointer),
    .restore_count   (restore_count),
    .restore_top     (restore_top),
    .push            (push),
    .pop             (pop),
    .push_value      (push_value),
    .next_pointer    (after_pointer),
    .next_count      (after_count),
    .next_top        (top_next)
  );

  assign nonempty_next = (after_count != '0);

  // -- Checkpoints ------------------------------------------------------------

  // A checkpoint holds the stack after the block's operation, the history
  // before the block and the block's history bits.
  checkpoint_store #(
    .STATE_WIDTH (STATE_WIDTH)
  ) u_checkpoints (
    .clk              (clk),
    .reset_q          (reset_q),
    .scan_enable      (scan_enable),
    .write            (block),
    .write_index      (tag),
    .write_state      ({after_pointer, after_count, top_next, block_bits}),
    .write_history    (history),
    .redirect_select  (redirect_select),
    .redirect_state   (restore_state),
    .redirect_history (restore_saved_history),
    .train_index      (train_checkpoint),
    .train_history    (train_history)
  );

endmodule
