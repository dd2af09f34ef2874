// ----------------------------------------------------------------------------
// return_stack.sv  -  return address stack of one thread
// ----------------------------------------------------------------------------

module return_stack #(
  parameter int RETURN_STACK_DEPTH = 16,
  parameter int POINTER_WIDTH      = $clog2(RETURN_STACK_DEPTH),
  parameter int COUNT_WIDTH        = $clog2(RETURN_STACK_DEPTH + 1)
) (
  input  logic                     clk,
  input  logic                     reset_q,
  input  logic                     scan_enable,

  // Restore from a checkpoint
  input  logic                     restore,
  input  logic [POINTER_WIDTH-1:0] restore_pointer,
  input  logic [COUNT_WIDTH-1:0]   restore_count,
  input  logic [45:0]              restore_top,

  // Operation of the looked-up block
  input  logic                     push,
  input  logic                     pop,
  input  logic [45:0]              push_value,

  // State after the operation
  output logic [POINTER_WIDTH-1:0] next_pointer,
  output logic [COUNT_WIDTH-1:0]   next_count,
  output logic [45:0]              next_top
);

  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(RETURN_STACK_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0]   FULL       = COUNT_WIDTH'(RETURN_STACK_DEPTH);

  logic [POINTER_WIDTH-1:0] pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [45:0]              top;
  logic [45:0]              entries [RETURN_STACK_DEPTH];
  logic [POINTER_WIDTH-1:0] above;
  logic [POINTER_WIDTH-1:0] below;
  logic [POINTER_WIDTH-1:0] write_index;
  logic [45:0]              write_value;
  logic                     write;

  // -- Pointer arithmetic modulo the depth ------------------------------------

  assign above = (pointer == LAST_ENTRY) ? '0 : pointer + 1'b1;
  assign below = (pointer == '0) ? LAST_ENTRY : pointer - 1'b1;

  // -- State after the operation ----------------------------------------------

  always_comb begin
    if (restore) begin
      next_pointer = restore_pointer;
      next_count   = restore_count;
      next_top     = restore_top;
    end else if (push) begin
      next_pointer = above;
      next_count   = (count == FULL) ? FULL : count + 1'b1;
      next_top     = push_value;
    end else if (pop) begin
      next_pointer = below;
      next_count   = count - 1'b1;
      next_top     = entries[below];
    end else begin
      next_pointer = pointer;
      next_count   = count;
      next_top     = top;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pointer <= '0;
      count   <= '0;
    end else begin
      pointer <= next_pointer;
      count   <= next_count;
    end
  end

  // The top is kept beside the entries, so that only a pop reads the array.
  always_ff @(posedge clk) begin
    top <= next_top;
  end

  // -- Entries, one clock gate each -------------------------------------------

  assign write       = restore | push;
  assign write_index = restore ? restore_pointer : above;
  assign write_value = restore ? restore_top : push_value;

  for (genvar entry = 0; entry < RETURN_STACK_DEPTH; entry++) begin : g_entry
    logic        entry_clock;
    logic [45:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_index == POINTER_WIDTH'(entry)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write_value;
    end

    assign entries[entry] = stored;
  end

endmodule
