// ----------------------------------------------------------------------------
// checkpoint_store.sv  -  64 checkpoints of one thread
// ----------------------------------------------------------------------------

module checkpoint_store #(
  parameter int STATE_WIDTH = 61
) (
  input  logic                   clk,
  input  logic                   reset_q,
  input  logic                   scan_enable,

  // One write per looked-up block
  input  logic                   write,
  input  logic [5:0]             write_index,
  input  logic [STATE_WIDTH-1:0] write_state,
  input  logic [15:0]            write_history,

  // Read for a redirect, by a one-hot select
  input  logic [63:0]            redirect_select,
  output logic [STATE_WIDTH-1:0] redirect_state,
  output logic [15:0]            redirect_history,

  // Read for a training record
  input  logic [5:0]             train_index,
  output logic [15:0]            train_history
);

  logic [63:0]            written;
  logic [STATE_WIDTH-1:0] state   [64];
  logic [15:0]            history [64];

  // -- Valid bits, one clock gate per eight entries ---------------------------

  for (genvar group = 0; group < 8; group++) begin : g_valid
    logic       valid_clock;
    logic [7:0] valid;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (reset_q || (write && write_index[5:3] == 3'(group))),
      .test_enable (scan_enable),
      .gated_clk   (valid_clock)
    );

    always_ff @(posedge valid_clock) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (reset_q) begin
          valid[slot] <= 1'b0;
        end else if (write && write_index[2:0] == slot[2:0]) begin
          valid[slot] <= 1'b1;
        end
      end
    end

    assign written[group*8 +: 8] = valid;
  end

  // -- Entries, one clock gate each -------------------------------------------

  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    logic                   entry_clock;
    logic [STATE_WIDTH-1:0] stored_state;
    logic [15:0]            stored_history;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_index == 6'(entry)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_state   <= write_state;
      stored_history <= write_history;
    end

    assign state[entry]   = stored_state;
    assign history[entry] = stored_history;
  end

  // -- Read ports: an entry not written since reset reads as zero -------------

  always_comb begin
    redirect_state   = '0;
    redirect_history = '0;
    for (int entry = 0; entry < 64; entry++) begin
      redirect_state   = redirect_state   | ({STATE_WIDTH{redirect_select[entry] & written[entry]}} & state[entry]);
      redirect_history = redirect_history | ({16{redirect_select[entry] & written[entry]}} & history[entry]);
    end
  end

  assign train_history = written[train_index] ? history[train_index] : '0;

endmodule
