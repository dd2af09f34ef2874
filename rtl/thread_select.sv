// ----------------------------------------------------------------------------
// thread_select.sv  -  slot selection, credits and pass tracking
// ----------------------------------------------------------------------------

module thread_select (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reset_q,

  // Credit port
  input  logic [4:0] predict_credit_thread0,
  input  logic [4:0] predict_credit_thread1,

  // Thread run state
  input  logic [1:0] redirect_pending,
  input  logic [1:0] waiting,
  input  logic [1:0] running,

  // Tables readable in the next cycle, and the table-write queue
  input  logic       read_enable,
  input  logic       queue_valid,
  input  logic       queue_urgent,

  // Selection in this cycle
  output logic       select_thread,
  output logic       select_write,
  output logic [1:0] thread_selected,
  output logic       start_read,
  output logic       request_a,
  output logic       request_b,

  // Pass on the first copy (selected one cycle ago)
  output logic       a_valid,
  output logic       a_thread,
  output logic       a_read,
  output logic [1:0] update_a,

  // Pass on the second copy (selected two cycles ago)
  output logic       b_thread,
  output logic       b_two,
  output logic       b_read,
  output logic [1:0] update_b,
  output logic       deliver
);

  localparam logic [4:0] FTQ_ENTRIES = 5'd16;

  logic            select_pass;
  logic [1:0][4:0] credits;
  logic [1:0][4:0] credit_input;

  assign credit_input[0] = predict_credit_thread0;
  assign credit_input[1] = predict_credit_thread1;

  // -- Pass tracking ----------------------------------------------------------

  // The a stage holds the pass whose first block is looked up on copy A, the
  // b stage the pass whose second block is looked up on copy B, and the port
  // stage the pass on the prediction port. A pass that a redirect drops stays
  // in the stages with its live bit low, so that its credits come back once.
  logic a_two;
  logic b_valid;
  logic b_live;
  logic port_valid;
  logic port_thread;
  logic port_two;
  logic a_live_now;
  logic b_live_now;

  assign a_live_now = a_valid & ~redirect_pending[a_thread];
  assign b_live_now = b_valid & b_live & ~redirect_pending[b_thread];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      a_valid <= select_pass;
      b_valid <= a_valid;
      port_valid <= b_live_now;
    end
  end

  always_ff @(posedge clk) begin
    a_thread <= select_thread;
    a_two    <= (credits[select_thread] >= 5'd2);
    a_read   <= read_enable;
    b_thread <= a_thread;
    b_two    <= a_two;
    b_read   <= read_enable;
    b_live   <= a_live_now;
    port_thread <= b_thread;
    port_two    <= b_two;
  end

  always_comb begin
    for (int thread = 0; thread < 2; thread++) begin
      update_a[thread] = a_live_now & (a_thread == thread[0]);
      update_b[thread] = b_live_now & b_two & (b_thread == thread[0]);
    end
  end

  assign deliver = b_live_now;

  // -- Selection --------------------------------------------------------------

  logic [1:0] redirect_ready;
  logic [1:0] pass_ready;
  logic       prefer_thread1;
  logic       newest_redirect;
  logic       newest_redirect_q;

  always_comb begin
    for (int thread = 0; thread < 2; thread++) begin
      redirect_ready[thread] = waiting[thread] & (credits[thread] >= 5'd2);
      pass_ready[thread]     = running[thread]
                             & ~waiting[thread]
                             & ~(a_valid & (a_thread == thread[0]))
                             & (credits[thread] != 5'd0);
    end
  end

  // Thread of the latest redirect taken. redirect_pending marks a redirect
  // taken in the previous cycle, and the port takes one redirect a cycle.
  assign newest_redirect = redirect_pending[1] | (~redirect_pending[0] & newest_redirect_q);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      newest_redirect_q <= 1'b0;
    end else begin
      newest_redirect_q <= newest_redirect;
    end
  end

  // Passes: larger credit count first, thread 0 on a tie
  assign prefer_thread1 = (credits[1] > credits[0]);

  always_comb begin
    select_pass   = 1'b0;
    select_thread = 1'b0;
    select_write  = 1'b0;
    if (|redirect_ready) begin
      select_pass   = 1'b1;
      // Redirected passes: the thread whose latest redirect came first
      select_thread = redirect_ready[1] & (~redirect_ready[0] | ~newest_redirect);
    end else if (queue_urgent) begin
      select_write  = 1'b1;
    end else if (|pass_ready) begin
      select_pass   = 1'b1;
      select_thread = pass_ready[1] & (~pass_ready[0] | prefer_thread1);
    end else if (queue_valid) begin
      select_write  = 1'b1;
    end
  end

  assign thread_selected[0] = select_pass & ~select_thread;
  assign thread_selected[1] = select_pass & select_thread;

  // A pass that follows its own thread's second block takes its first lookup
  // from copy B; any other pass starts from the thread's registers.
  logic chained;

  assign chained    = b_live_now & b_two & (b_thread == select_thread);
  assign request_a  = select_pass & chained & read_enable;
  assign start_read = select_pass & ~chained & read_enable;
  assign request_b  = a_valid & a_two & read_enable;

  // -- Credits ----------------------------------------------------------------

  logic [1:0][1:0] reserved;
  logic [1:0][2:0] returned;
  logic [1:0][5:0] credit_sum;

  always_comb begin
    for (int thread = 0; thread < 2; thread++) begin
      reserved[thread] = 2'd0;
      if (thread_selected[thread]) begin
        reserved[thread] = (credits[thread] >= 5'd2) ? 2'd2 : 2'd1;
      end

      returned[thread] = 3'd0;
      if (redirect_pending[thread]) begin
        if (a_valid && a_thread == thread[0]) begin
          returned[thread] = returned[thread] + (a_two ? 3'd2 : 3'd1);
        end
        if (b_valid && b_live && b_thread == thread[0]) begin
          returned[thread] = returned[thread] + (b_two ? 3'd2 : 3'd1);
        end
        if (port_valid && port_thread == thread[0]) begin
          returned[thread] = returned[thread] + (port_two ? 3'd2 : 3'd1);
        end
      end

      credit_sum[thread] = {1'b0, credits[thread]} + {1'b0, credit_input[thread]}
                         + {3'b0, returned[thread]} - {4'b0, reserved[thread]};
    end
  end

  // Port-facing, so the port reset acts directly
  always_ff @(posedge clk) begin
    for (int thread = 0; thread < 2; thread++) begin
      if (!rst_n) begin
        credits[thread] <= FTQ_ENTRIES;
      end else if (credit_sum[thread] > {1'b0, FTQ_ENTRIES}) begin
        credits[thread] <= FTQ_ENTRIES;
      end else begin
        credits[thread] <= credit_sum[thread][4:0];
      end
    end
  end

endmodule
