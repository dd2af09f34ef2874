// ----------------------------------------------------------------------------
// train_pipeline.sv  -  record intake, training, write queue and sweep
// ----------------------------------------------------------------------------

module train_pipeline (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reset_q,
  input  logic             scan_enable,

  // Record link
  input  logic             resolve_valid,
  input  logic [116:0]     resolve_data,
  output logic             resolve_ready,

  // Checkpoint read of the record in training
  output logic [5:0]       train_checkpoint,
  input  logic [1:0][15:0] train_history,

  // Configuration and sweep
  output logic             prediction_enable,
  output logic [31:0]      seed,
  output logic             sweep_active,
  output logic [7:0]       sweep_row,

  // Table-write queue
  output logic             queue_valid,
  output logic             queue_urgent,
  input  logic             select_write,
  output logic             head_way,
  output logic [8:0]       head_set,
  output logic [63:0]      head_data,
  output logic             previous_valid,
  output logic             previous_way,
  output logic [8:0]       previous_set,
  output logic [63:0]      previous_data,

  // Counter training write
  output logic [2:0]       counter_write,
  output logic [2:0][10:0] counter_index,
  output logic [2:0][1:0]  counter_value
);

  localparam logic [2:0] TYPE_NONE          = 3'd0;
  localparam logic [2:0] TYPE_CONDITIONAL   = 3'd1;
  localparam logic [2:0] TYPE_JUMP          = 3'd2;
  localparam logic [2:0] TYPE_CALL          = 3'd3;
  localparam logic [2:0] TYPE_INDIRECT_JUMP = 3'd5;
  localparam logic [2:0] TYPE_INDIRECT_CALL = 3'd6;
  localparam logic [2:0] TYPE_RESERVED      = 3'd7;

  localparam logic [1:0] OP_ENABLE     = 2'd0;
  localparam logic [1:0] OP_INVALIDATE = 2'd1;
  localparam logic [1:0] OP_SEED       = 2'd2;

  localparam logic [3:0] WRITE_AGE_LIMIT = 4'd8;

  // -- Intake register --------------------------------------------------------

  logic         take;
  logic         intake_valid;
  logic [116:0] intake;
  logic         intake_clock;

  assign take = resolve_valid & resolve_ready & rst_n;

  // Port-facing, so the port reset acts directly
  always_ff @(posedge clk) begin
    intake_valid <= take;
  end

  clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_enable),
    .gated_clk   (intake_clock)
  );

  always_ff @(posedge intake_clock) begin
    intake <= resolve_data;
  end

  // -- Record and packet fields -----------------------------------------------

  logic            is_packet;
  logic [1:0]      packet_op;
  logic            train_thread;
  logic [45:0]     record_start;
  logic [45:0]     record_target;
  logic [3:0]      record_slot;
  logic [2:0]      record_type;
  logic            record_taken;
  logic            record_update;
  logic            record_hit;
  logic            record_way;
  logic [2:0][1:0] record_counter;

  assign is_packet        = intake[116];
  assign packet_op        = intake[115:114];
  assign train_thread     = intake[115];
  assign train_checkpoint = intake[114:109];
  assign record_start     = intake[108:63];
  assign record_target    = intake[62:17];
  assign record_slot      = intake[16:13];
  assign record_type      = intake[12:10];
  assign record_taken     = intake[9];
  assign record_update    = intake[8];
  assign record_hit       = intake[7];
  assign record_way       = intake[6];
  assign record_counter   = intake[5:0];

  // Records in training while a sweep runs are dropped
  logic packet;
  logic record;

  assign packet = intake_valid & is_packet;
  assign record = intake_valid & ~is_packet & ~sweep_active;

  // -- Configuration ----------------------------------------------------------

  logic sweep_start;
  logic seed_load;
  logic seed_clock;

  assign sweep_start = packet & ((packet_op == OP_INVALIDATE) | (packet_op == OP_SEED));
  assign seed_load   = packet & (packet_op == OP_SEED);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      prediction_enable <= 1'b1;
    end else if (packet && packet_op == OP_ENABLE) begin
      prediction_enable <= intake[113];
    end
  end

  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (seed_load | reset_q),
    .test_enable (scan_enable),
    .gated_clk   (seed_clock)
  );

  always_ff @(posedge seed_clock) begin
    seed <= reset_q ? 32'b0 : intake[112:81];
  end

  // -- Sweep ------------------------------------------------------------------

  // Reset starts a sweep too, because the macros power up with random data.
  // The counter loads only through a sweep, so it has a clock gate.
  logic sweep_clock;

  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (reset_q || sweep_start || sweep_active),
    .test_enable (scan_enable),
    .gated_clk   (sweep_clock)
  );

  always_ff @(posedge sweep_clock) begin
    if (reset_q || sweep_start) begin
      sweep_active <= 1'b1;
      sweep_row    <= 8'd0;
    end else if (sweep_active) begin
      sweep_active <= (sweep_row != 8'd255);
      sweep_row    <= sweep_row + 8'd1;
    end
  end

  // -- Record hash ------------------------------------------------------------

  logic [15:0]      record_history;
  logic [8:0]       record_set;
  logic [15:0]      record_tag;
  logic [2:0][10:0] record_index;

  assign record_history = train_history[train_thread];

  index_hash u_record_hash (
    .address (record_start),
    .history (record_history),
    .seed    (seed),
    .set     (record_set),
    .tag     (record_tag),
    .index   (record_index)
  );

  // -- Counter update ---------------------------------------------------------

  logic [2:0] leaning_taken;
  logic       predicted;

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      leaning_taken[bank] = record_counter[2 - bank][1];
    end
  end

  assign predicted = (leaning_taken[0] & leaning_taken[1])
                   | (leaning_taken[0] & leaning_taken[2])
                   | (leaning_taken[1] & leaning_taken[2]);

  // Bank 0 is in the upper bits of the record's counter field
  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      counter_write[bank] = record
                          & (record_type == TYPE_CONDITIONAL)
                          & ((predicted != record_taken) | (leaning_taken[bank] == record_taken));
      counter_index[bank] = record_index[bank];
      if (record_taken) begin
        counter_value[bank] = (record_counter[2 - bank] == 2'd3) ? 2'd3 : record_counter[2 - bank] + 2'd1;
      end else begin
        counter_value[bank] = (record_counter[2 - bank] == 2'd0) ? 2'd0 : record_counter[2 - bank] - 2'd1;
      end
    end
  end

  // -- Table write ------------------------------------------------------------

  logic        has_exit;
  logic        far_target;
  logic        table_write;
  logic [63:0] table_data;

  assign has_exit   = (record_type != TYPE_NONE) & (record_type != TYPE_RESERVED);
  assign far_target = ((record_type == TYPE_CONDITIONAL)
                    |  (record_type == TYPE_JUMP)
                    |  (record_type == TYPE_CALL)
                    |  (record_type == TYPE_INDIRECT_JUMP)
                    |  (record_type == TYPE_INDIRECT_CALL))
                    & (record_target[45:38] != record_start[45:38]);

  assign table_write = record & ~far_target & ((~record_hit & has_exit) | (record_hit & record_update));
  assign table_data  = has_exit
                     ? {1'b1, record_tag, record_slot, record_type, record_target[37:0], record_hit ? 2'd2 : 2'd1}
                     : 64'b0;

  // -- Table-write queue ------------------------------------------------------

  logic [1:0]       head;
  logic [2:0]       queued;
  logic [1:0]       tail;
  logic [1:0]       previous_head;
  logic [3:0][3:0]  age;
  logic [3:0]       entry_way;
  logic [3:0][8:0]  entry_set;
  logic [3:0][63:0] entry_data;

  // No write is offered while an invalidate or seed packet is in training,
  // because its sweep takes every table port from the next cycle on and copy
  // B would be written a cycle too late. The queue is emptied at the same edge.
  assign tail         = head + queued[1:0];
  assign queue_valid  = (queued != 3'd0) & ~sweep_start;
  assign queue_urgent = queue_valid & (age[head] == WRITE_AGE_LIMIT);

  always_ff @(posedge clk) begin
    if (reset_q || sweep_start) begin
      head   <= 2'd0;
      queued <= 3'd0;
    end else begin
      head   <= head + {1'b0, select_write};
      queued <= queued + {2'b0, table_write} - {2'b0, select_write};
    end
  end

  // Ages saturate at the limit; only the head's age is ever looked at
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (table_write && tail == entry[1:0]) begin
        age[entry] <= 4'd0;
      end else if (age[entry] != WRITE_AGE_LIMIT) begin
        age[entry] <= age[entry] + 4'd1;
      end
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic        entry_clock;
    logic        stored_way;
    logic [8:0]  stored_set;
    logic [63:0] stored_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (table_write && tail == 2'(entry)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_way  <= record_way;
      stored_set  <= record_set;
      stored_data <= table_data;
    end

    assign entry_way[entry]  = stored_way;
    assign entry_set[entry]  = stored_set;
    assign entry_data[entry] = stored_data;
  end

  assign head_way  = entry_way[head];
  assign head_set  = entry_set[head];
  assign head_data = entry_data[head];

  // The selected write reaches copy B one cycle after copy A. Its entry is
  // left alone until then, because a full queue takes no new write.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= select_write;
    end
  end

  always_ff @(posedge clk) begin
    previous_head <= head;
  end

  assign previous_way  = entry_way[previous_head];
  assign previous_set  = entry_set[previous_head];
  assign previous_data = entry_data[previous_head];

  // -- Link ready -------------------------------------------------------------

  assign resolve_ready = ~reset_q & ~queued[2] & ~((queued == 3'd3) & table_write);

endmodule
