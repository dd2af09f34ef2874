// ----------------------------------------------------------------------------
// fetch_predictor.sv  -  two-thread fetch-block predictor top level
// ----------------------------------------------------------------------------

module fetch_predictor #(
  parameter int RETURN_STACK_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         redirect_valid,
  input  logic         redirect_thread,
  input  logic [47:2]  redirect_address,
  input  logic [5:0]   redirect_checkpoint,
  input  logic         resolve_valid,
  input  logic [116:0] resolve_data,
  output logic         resolve_ready,
  output logic         predict_valid,
  output logic         predict_thread,
  output logic         predict_block1_valid,
  output logic [47:2]  predict_block0_start,
  output logic [47:2]  predict_block0_successor,
  output logic [3:0]   predict_block0_exit_slot,
  output logic [2:0]   predict_block0_exit_type,
  output logic [5:0]   predict_block0_checkpoint,
  output logic         predict_block0_hit,
  output logic         predict_block0_way,
  output logic [5:0]   predict_block0_counters,
  output logic [47:2]  predict_block1_start,
  output logic [47:2]  predict_block1_successor,
  output logic [3:0]   predict_block1_exit_slot,
  output logic [2:0]   predict_block1_exit_type,
  output logic [5:0]   predict_block1_checkpoint,
  output logic         predict_block1_hit,
  output logic         predict_block1_way,
  output logic [5:0]   predict_block1_counters,
  input  logic [4:0]   predict_credit_thread0,
  input  logic [4:0]   predict_credit_thread1,
  input  logic         scan_enable,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = 8'b0;

  // -- Internal reset ---------------------------------------------------------

  // Registers that do not face a port are reset one cycle after rst_n
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // -- Nets -------------------------------------------------------------------

  logic [1:0]       redirect_pending;
  logic [1:0]       waiting;
  logic [1:0]       running;
  logic [1:0][45:0] start_next;
  logic [1:0][15:0] history_next;
  logic [1:0][45:0] top_next;
  logic [1:0]       nonempty_next;
  logic [1:0][5:0]  tag_next;
  logic [1:0][45:0] resume_address;
  logic [1:0][15:0] resume_history;
  logic [1:0][15:0] train_history;

  logic             select_thread;
  logic             select_write;
  logic [1:0]       thread_selected;
  logic             start_read;
  logic             request_a;
  logic             request_b;
  logic             a_valid;
  logic             a_thread;
  logic             a_read;
  logic [1:0]       update_a;
  logic             b_thread;
  logic             b_two;
  logic             b_read;
  logic [1:0]       update_b;
  logic             deliver;

  logic [5:0]       train_checkpoint;
  logic             prediction_enable;
  logic [31:0]      seed;
  logic             sweep_active;
  logic [7:0]       sweep_row;
  logic             queue_valid;
  logic             queue_urgent;
  logic             head_way;
  logic [8:0]       head_set;
  logic [63:0]      head_data;
  logic             previous_valid;
  logic             previous_way;
  logic [8:0]       previous_set;
  logic [63:0]      previous_data;
  logic [2:0]       counter_write;
  logic [2:0][10:0] counter_index;
  logic [2:0][1:0]  counter_value;

  logic [8:0]       a_next_set;
  logic [15:0]      a_next_tag;
  logic [2:0][10:0] a_next_index;
  logic [45:0]      a_start;
  logic [45:0]      a_successor;
  logic [3:0]       a_exit_slot;
  logic [2:0]       a_exit_type;
  logic [5:0]       a_checkpoint;
  logic             a_hit;
  logic             a_way;
  logic [5:0]       a_counters;
  logic             a_push;
  logic             a_pop;
  logic [45:0]      a_push_value;

  logic [8:0]       b_next_set;
  logic [15:0]      b_next_tag;
  logic [2:0][10:0] b_next_index;
  logic [45:0]      b_start;
  logic [45:0]      b_successor;
  logic [3:0]       b_exit_slot;
  logic [2:0]       b_exit_type;
  logic [5:0]       b_checkpoint;
  logic             b_hit;
  logic             b_way;
  logic [5:0]       b_counters;
  logic             b_push;
  logic             b_pop;
  logic [45:0]      b_push_value;

  // -- Thread state -----------------------------------------------------------

  thread_state #(
    .RETURN_STACK_DEPTH (RETURN_STACK_DEPTH),
    .THREAD             (1'b0)
  ) u_thread0 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reset_q             (reset_q),
    .scan_enable         (scan_enable),
    .redirect_valid      (redirect_valid),
    .redirect_thread     (redirect_thread),
    .redirect_address    (redirect_address),
    .redirect_checkpoint (redirect_checkpoint),
    .selected            (thread_selected[0]),
    .update_a            (update_a[0]),
    .a_successor         (a_successor),
    .a_push              (a_push),
    .a_pop               (a_pop),
    .a_push_value        (a_push_value),
    .update_b            (update_b[0]),
    .b_successor         (b_successor),
    .b_push              (b_push),
    .b_pop               (b_pop),
    .b_push_value        (b_push_value),
    .train_checkpoint    (train_checkpoint),
    .train_history       (train_history[0]),
    .redirect_pending    (redirect_pending[0]),
    .waiting             (waiting[0]),
    .running             (running[0]),
    .start_next          (start_next[0]),
    .history_next        (history_next[0]),
    .top_next            (top_next[0]),
    .nonempty_next       (nonempty_next[0]),
    .tag_next            (tag_next[0]),
    .resume_address      (resume_address[0]),
    .resume_history      (resume_history[0])
  );

  thread_state #(
    .RETURN_STACK_DEPTH (RETURN_STACK_DEPTH),
    .THREAD             (1'b1)
  ) u_thread1 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reset_q             (reset_q),
    .scan_enable         (scan_enable),
    .redirect_valid      (redirect_valid),
    .redirect_thread     (redirect_thread),
    .redirect_address    (redirect_address),
    .redirect_checkpoint (redirect_checkpoint),
    .selected            (thread_selected[1]),
    .update_a            (update_a[1]),
    .a_successor         (a_successor),
    .a_push              (a_push),
    .a_pop               (a_pop),
    .a_push_value        (a_push_value),
    .update_b            (update_b[1]),
    .b_successor         (b_successor),
    .b_push              (b_push),
    .b_pop               (b_pop),
    .b_push_value        (b_push_value),
    .train_checkpoint    (train_checkpoint),
    .train_history       (train_history[1]),
    .redirect_pending    (redirect_pending[1]),
    .waiting             (waiting[1]),
    .running             (running[1]),
    .start_next          (start_next[1]),
    .history_next        (history_next[1]),
    .top_next            (top_next[1]),
    .nonempty_next       (nonempty_next[1]),
    .tag_next            (tag_next[1]),
    .resume_address      (resume_address[1]),
    .resume_history      (resume_history[1])
  );

  // -- Selection --------------------------------------------------------------

  thread_select u_select (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .reset_q                (reset_q),
    .predict_credit_thread0 (predict_credit_thread0),
    .predict_credit_thread1 (predict_credit_thread1),
    .redirect_pending       (redirect_pending),
    .waiting                (waiting),
    .running                (running),
    .read_enable            (prediction_enable & ~sweep_active),
    .queue_valid            (queue_valid),
    .queue_urgent           (queue_urgent),
    .select_thread          (select_thread),
    .select_write           (select_write),
    .thread_selected        (thread_selected),
    .start_read             (start_read),
    .request_a              (request_a),
    .request_b              (request_b),
    .a_valid                (a_valid),
    .a_thread               (a_thread),
    .a_read                 (a_read),
    .update_a               (update_a),
    .b_thread               (b_thread),
    .b_two                  (b_two),
    .b_read                 (b_read),
    .update_b               (update_b),
    .deliver                (deliver)
  );

  // -- Training ---------------------------------------------------------------

  train_pipeline u_train (
    .clk               (clk),
    .rst_n             (rst_n),
    .reset_q           (reset_q),
    .scan_enable       (scan_enable),
    .resolve_valid     (resolve_valid),
    .resolve_data      (resolve_data),
    .resolve_ready     (resolve_ready),
    .train_checkpoint  (train_checkpoint),
    .train_history     (train_history),
    .prediction_enable (prediction_enable),
    .seed              (seed),
    .sweep_active      (sweep_active),
    .sweep_row         (sweep_row),
    .queue_valid       (queue_valid),
    .queue_urgent      (queue_urgent),
    .select_write      (select_write),
    .head_way          (head_way),
    .head_set          (head_set),
    .head_data         (head_data),
    .previous_valid    (previous_valid),
    .previous_way      (previous_way),
    .previous_set      (previous_set),
    .previous_data     (previous_data),
    .counter_write     (counter_write),
    .counter_index     (counter_index),
    .counter_value     (counter_value)
  );

  // -- Copy A: first block of a pass ------------------------------------------

  lookup_stage u_copy_a (
    .clk               (clk),
    .load_thread       (select_thread),
    .thread_start      (start_next),
    .thread_history    ({history_next[1][13:0], history_next[0][13:0]}),
    .thread_top        (top_next),
    .thread_nonempty   (nonempty_next),
    .thread_checkpoint (tag_next),
    .block_read        (a_read),
    .seed              (seed),
    .start_valid       (start_read),
    .start_address     (resume_address[select_thread]),
    .start_history     (resume_history[select_thread]),
    .request_valid     (request_a),
    .request_set       (b_next_set),
    .request_tag       (b_next_tag),
    .request_index     (b_next_index),
    .write_valid       (select_write),
    .write_way         (head_way),
    .write_set         (head_set),
    .write_data        (head_data),
    .train_write       (counter_write),
    .train_index       (counter_index),
    .train_value       (counter_value),
    .sweep_active      (sweep_active),
    .sweep_row         (sweep_row),
    .next_set          (a_next_set),
    .next_tag          (a_next_tag),
    .next_index        (a_next_index),
    .block_start       (a_start),
    .successor         (a_successor),
    .exit_slot         (a_exit_slot),
    .exit_type         (a_exit_type),
    .checkpoint        (a_checkpoint),
    .hit               (a_hit),
    .way               (a_way),
    .counters          (a_counters),
    .push              (a_push),
    .pop               (a_pop),
    .push_value        (a_push_value)
  );

  // -- Copy B: second block of a pass -----------------------------------------

  lookup_stage u_copy_b (
    .clk               (clk),
    .load_thread       (a_thread),
    .thread_start      (start_next),
    .thread_history    ({history_next[1][13:0], history_next[0][13:0]}),
    .thread_top        (top_next),
    .thread_nonempty   (nonempty_next),
    .thread_checkpoint (tag_next),
    .block_read        (b_read),
    .seed              (seed),
    .start_valid       (1'b0),
    .start_address     (46'b0),
    .start_history     (16'b0),
    .request_valid     (request_b),
    .request_set       (a_next_set),
    .request_tag       (a_next_tag),
    .request_index     (a_next_index),
    .write_valid       (previous_valid),
    .write_way         (previous_way),
    .write_set         (previous_set),
    .write_data        (previous_data),
    .train_write       (counter_write),
    .train_index       (counter_index),
    .train_value       (counter_value),
    .sweep_active      (sweep_active),
    .sweep_row         (sweep_row),
    .next_set          (b_next_set),
    .next_tag          (b_next_tag),
    .next_index        (b_next_index),
    .block_start       (b_start),
    .successor         (b_successor),
    .exit_slot         (b_exit_slot),
    .exit_type         (b_exit_type),
    .checkpoint        (b_checkpoint),
    .hit               (b_hit),
    .way               (b_way),
    .counters          (b_counters),
    .push              (b_push),
    .pop               (b_pop),
    .push_value        (b_push_value)
  );

  // -- Prediction port --------------------------------------------------------

  predict_output u_output (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_enable               (scan_enable),
    .redirect_valid            (redirect_valid),
    .redirect_thread           (redirect_thread),
    .a_valid                   (a_valid),
    .a_start                   (a_start),
    .a_successor               (a_successor),
    .a_exit_slot               (a_exit_slot),
    .a_exit_type               (a_exit_type),
    .a_checkpoint              (a_checkpoint),
    .a_hit                     (a_hit),
    .a_way                     (a_way),
    .a_counters                (a_counters),
    .deliver                   (deliver),
    .b_thread                  (b_thread),
    .b_two                     (b_two),
    .b_start                   (b_start),
    .b_successor               (b_successor),
    .b_exit_slot               (b_exit_slot),
    .b_exit_type               (b_exit_type),
    .b_checkpoint              (b_checkpoint),
    .b_hit                     (b_hit),
    .b_way                     (b_way),
    .b_counters                (b_counters),
    .predict_valid             (predict_valid),
    .predict_thread            (predict_thread),
    .predict_block1_valid      (predict_block1_valid),
    .predict_block0_start      (predict_block0_start),
    .predict_block0_successor  (predict_block0_successor),
    .predict_block0_exit_slot  (predict_block0_exit_slot),
    .predict_block0_exit_type  (predict_block0_exit_type),
    .predict_block0_checkpoint (predict_block0_checkpoint),
    .predict_block0_hit        (predict_block0_hit),
    .predict_block0_way        (predict_block0_way),
    .predict_block0_counters   (predict_block0_counters),
    .predict_block1_start      (predict_block1_start),
    .predict_block1_successor  (predict_block1_successor),
    .predict_block1_exit_slot  (predict_block1_exit_slot),
    .predict_block1_exit_type  (predict_block1_exit_type),
    .predict_block1_checkpoint (predict_block1_checkpoint),
    .predict_block1_hit        (predict_block1_hit),
    .predict_block1_way        (predict_block1_way),
    .predict_block1_counters   (predict_block1_counters)
  );

endmodule
