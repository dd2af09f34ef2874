// ----------------------------------------------------------------------------
// lookup_stage.sv  -  block lookup and successor select for one copy
// ----------------------------------------------------------------------------

module lookup_stage (
  input  logic             clk,

  // Thread of the block looked up in the next cycle, and the state of both
  // threads in the next cycle
  input  logic             load_thread,
  input  logic [1:0][45:0] thread_start,
  input  logic [1:0][13:0] thread_history,
  input  logic [1:0][45:0] thread_top,
  input  logic [1:0]       thread_nonempty,
  input  logic [1:0][5:0]  thread_checkpoint,

  // Block looked up in this cycle
  input  logic             block_read,
  input  logic [31:0]      seed,

  // Start lookup of the next cycle from registers (copy A only)
  input  logic             start_valid,
  input  logic [45:0]      start_address,
  input  logic [15:0]      start_history,

  // Lookup of the next cycle requested by the other copy
  input  logic             request_valid,
  input  logic [8:0]       request_set,
  input  logic [15:0]      request_tag,
  input  logic [2:0][10:0] request_index,

  // Table write, counter training write and sweep
  input  logic             write_valid,
  input  logic             write_way,
  input  logic [8:0]       write_set,
  input  logic [63:0]      write_data,
  input  logic [2:0]       train_write,
  input  logic [2:0][10:0] train_index,
  input  logic [2:0][1:0]  train_value,
  input  logic             sweep_active,
  input  logic [7:0]       sweep_row,

  // Lookup of the successor on the other copy
  output logic [8:0]       next_set,
  output logic [15:0]      next_tag,
  output logic [2:0][10:0] next_index,

  // Descriptor and state update of the block
  output logic [45:0]      block_start,
  output logic [45:0]      successor,
  output logic [3:0]       exit_slot,
  output logic [2:0]       exit_type,
  output logic [5:0]       checkpoint,
  output logic             hit,
  output logic             way,
  output logic [5:0]       counters,
  output logic             push,
  output logic             pop,
  output logic [45:0]      push_value
);

  localparam logic [2:0] TYPE_CONDITIONAL   = 3'd1;
  localparam logic [2:0] TYPE_JUMP          = 3'd2;
  localparam logic [2:0] TYPE_CALL          = 3'd3;
  localparam logic [2:0] TYPE_RETURN        = 3'd4;
  localparam logic [2:0] TYPE_INDIRECT_JUMP = 3'd5;
  localparam logic [2:0] TYPE_INDIRECT_CALL = 3'd6;

  // -- Block context ----------------------------------------------------------

  // The stage keeps its own copy of the thread state that its block starts
  // from, and of the block's hashed tag and indices, so that the lookup
  // logic starts from registers and not from a thread select or a hash.
  logic [13:0]      history;
  logic [45:0]      top;
  logic             nonempty;
  logic [15:0]      next_history;
  logic             own_half;
  logic [15:0]      own_tag;
  logic [2:0][10:0] own_index;
  logic [8:0]       start_set;
  logic [15:0]      start_tag;
  logic [2:0][10:0] start_index;

  always_ff @(posedge clk) begin
    block_start <= thread_start[load_thread];
    history     <= thread_history[load_thread];
    top         <= thread_top[load_thread];
    nonempty    <= thread_nonempty[load_thread];
    checkpoint  <= thread_checkpoint[load_thread];
  end

  always_ff @(posedge clk) begin
    own_half  <= request_valid ? request_set[8] : start_set[8];
    own_tag   <= request_valid ? request_tag : start_tag;
    own_index <= request_valid ? request_index : start_index;
  end

  assign next_history = {history[13:0], 2'b00} ^ {12'b0, block_start[3:0] ^ block_start[7:4]};

  // -- Start lookup -----------------------------------------------------------

  logic [2:0][5:0] start_rows;
  logic [2:0][5:0] request_rows;

  index_hash u_start_hash (
    .address (start_address),
    .history (start_history),
    .seed    (seed),
    .set     (start_set),
    .tag     (start_tag),
    .index   (start_index)
  );

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      start_rows[bank]   = start_index[bank][10:5];
      request_rows[bank] = request_index[bank][10:5];
    end
  end

  // -- Memories ---------------------------------------------------------------

  logic [1:0][63:0] descriptor;
  logic [2:0][1:0]  counter;

  block_table u_table (
    .clk           (clk),
    .request_valid (request_valid),
    .request_set   (request_set),
    .start_valid   (start_valid),
    .start_set     (start_set),
    .write_valid   (write_valid),
    .write_way     (write_way),
    .write_set     (write_set),
    .write_data    (write_data),
    .sweep_active  (sweep_active),
    .sweep_row     (sweep_row),
    .read_half     (own_half),
    .way0_data     (descriptor[0]),
    .way1_data     (descriptor[1])
  );

  counter_banks u_counters (
    .clk           (clk),
    .request_valid (request_valid),
    .request_rows  (request_rows),
    .start_valid   (start_valid),
    .start_rows    (start_rows),
    .train_write   (train_write),
    .train_index   (train_index),
    .train_value   (train_value),
    .sweep_active  (sweep_active),
    .sweep_row     (sweep_row[5:0]),
    .lookup_index  (own_index),
    .counters      (counter)
  );

  // -- Tag compare, vote and victim -------------------------------------------

  logic [1:0]      way_valid;
  logic [1:0]      way_hit;
  logic [1:0][3:0] way_slot;
  logic [1:0][2:0] way_type;
  logic [1:0][1:0] way_age;
  logic            vote;
  logic            victim;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      way_valid[index] = descriptor[index][63];
      way_hit[index]   = descriptor[index][63] & (descriptor[index][62:47] == own_tag);
      way_slot[index]  = descriptor[index][46:43];
      way_type[index]  = descriptor[index][42:40];
      way_age[index]   = descriptor[index][1:0];
    end
  end

  assign vote   = (counter[0][1] & counter[1][1]) | (counter[0][1] & counter[2][1]) | (counter[1][1] & counter[2][1]);
  assign victim = way_valid[0] & (~way_valid[1] | (way_age[1] < way_age[0]));

  // -- Successor candidates ---------------------------------------------------

  logic [41:0]      block_high;
  logic [41:0]      step_high;
  logic [45:0]      full_address;
  logic [1:0][4:0]  low_sum;
  logic [1:0][45:0] fall_address;
  logic [1:0][45:0] target_address;

  assign block_high   = block_start[45:4];
  assign step_high    = block_start[45:4] + 42'd1;
  assign full_address = {step_high, block_start[3:0]};

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      low_sum[index]        = {1'b0, block_start[3:0]} + {1'b0, way_slot[index]} + 5'd1;
      fall_address[index]   = {low_sum[index][4] ? step_high : block_high, low_sum[index][3:0]};
      target_address[index] = {block_start[45:38], descriptor[index][39:2]};
    end
  end

  // -- Candidate hashes for the other copy ------------------------------------

  // The hash is linear, so the fall-through hash is the hash of the upper
  // bits for either carry, chosen by the carry and combined with the hash of
  // the low bits alone.
  logic [8:0]            full_set;
  logic [8:0]            return_set;
  logic [8:0]            base_set;
  logic [8:0]            step_set;
  logic [1:0][8:0]       low_set;
  logic [1:0][8:0]       target_set;
  logic [15:0]           full_tag;
  logic [15:0]           return_tag;
  logic [15:0]           base_tag;
  logic [15:0]           step_tag;
  logic [1:0][15:0]      low_tag;
  logic [1:0][15:0]      target_tag;
  logic [2:0][10:0]      full_index;
  logic [2:0][10:0]      return_index;
  logic [2:0][10:0]      base_index;
  logic [2:0][10:0]      step_index;
  logic [1:0][2:0][10:0] low_index;
  logic [1:0][2:0][10:0] target_index;

  index_hash u_full_hash (
    .address (full_address),
    .history (next_history),
    .seed    (seed),
    .set     (full_set),
    .tag     (full_tag),
    .index   (full_index)
  );

  index_hash u_return_hash (
    .address (top),
    .history (next_history),
    .seed    (seed),
    .set     (return_set),
    .tag     (return_tag),
    .index   (return_index)
  );

  index_hash u_base_hash (
    .address ({block_high, 4'b0}),
    .history (next_history),
    .seed    (seed),
    .set     (base_set),
    .tag     (base_tag),
    .index   (base_index)
  );

  index_hash u_step_hash (
    .address ({step_high, 4'b0}),
    .history (next_history),
    .seed    (seed),
    .set     (step_set),
    .tag     (step_tag),
    .index   (step_index)
  );

  index_hash u_low_hash0 (
    .address ({42'b0, low_sum[0][3:0]}),
    .history (16'b0),
    .seed    (32'b0),
    .set     (low_set[0]),
    .tag     (low_tag[0]),
    .index   (low_index[0])
  );

  index_hash u_low_hash1 (
    .address ({42'b0, low_sum[1][3:0]}),
    .history (16'b0),
    .seed    (32'b0),
    .set     (low_set[1]),
    .tag     (low_tag[1]),
    .index   (low_index[1])
  );

  index_hash u_target_hash0 (
    .address (target_address[0]),
    .history (next_history),
    .seed    (seed),
    .set     (target_set[0]),
    .tag     (target_tag[0]),
    .index   (target_index[0])
  );

  index_hash u_target_hash1 (
    .address (target_address[1]),
    .history (next_history),
    .seed    (seed),
    .set     (target_set[1]),
    .tag     (target_tag[1]),
    .index   (target_index[1])
  );

  // Set, tag and counter indices as one lookup word
  logic [57:0]      full_word;
  logic [57:0]      return_word;
  logic [57:0]      base_word;
  logic [57:0]      step_word;
  logic [1:0][57:0] low_word;
  logic [1:0][57:0] fall_word;
  logic [1:0][57:0] target_word;

  assign full_word   = {full_set, full_tag, full_index};
  assign return_word = {return_set, return_tag, return_index};
  assign base_word   = {base_set, base_tag, base_index};
  assign step_word   = {step_set, step_tag, step_index};

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      low_word[index]    = {low_set[index], low_tag[index], low_index[index]};
      fall_word[index]   = (low_sum[index][4] ? step_word : base_word) ^ low_word[index];
      target_word[index] = {target_set[index], target_tag[index], target_index[index]};
    end
  end

  // -- Successor select -------------------------------------------------------

  logic [1:0]  use_way;
  logic [1:0]  take_target;
  logic [1:0]  take_fall;
  logic [1:0]  take_return;
  logic [1:0]  select_target;
  logic [1:0]  select_fall;
  logic        select_return;
  logic        select_full;
  logic [57:0] next_word;

  assign use_way[0] = block_read & way_hit[0];
  assign use_way[1] = block_read & ~way_hit[0] & way_hit[1];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      take_target[index] = (way_type[index] == TYPE_JUMP)
                         | (way_type[index] == TYPE_CALL)
                         | (way_type[index] == TYPE_INDIRECT_JUMP)
                         | (way_type[index] == TYPE_INDIRECT_CALL)
                         | ((way_type[index] == TYPE_CONDITIONAL) & vote);
      take_fall[index]   = (way_type[index] == TYPE_CONDITIONAL) & ~vote;
      take_return[index] = (way_type[index] == TYPE_RETURN) & nonempty;
    end
  end

  assign select_target = use_way & take_target;
  assign select_fall   = use_way & take_fall;
  assign select_return = |(use_way & take_return);
  assign select_full   = ~(|select_target | |select_fall | select_return);

  assign next_word = ({58{select_target[0]}} & target_word[0])
                   | ({58{select_target[1]}} & target_word[1])
                   | ({58{select_fall[0]}}   & fall_word[0])
                   | ({58{select_fall[1]}}   & fall_word[1])
                   | ({58{select_return}}    & return_word)
                   | ({58{select_full}}      & full_word);

  assign {next_set, next_tag, next_index} = next_word;

  assign successor = ({46{select_target[0]}} & target_address[0])
                   | ({46{select_target[1]}} & target_address[1])
                   | ({46{select_fall[0]}}   & fall_address[0])
                   | ({46{select_fall[1]}}   & fall_address[1])
                   | ({46{select_return}}    & top)
                   | ({46{select_full}}      & full_address);

  // -- Descriptor fields and stack operation ----------------------------------

  logic [2:0] used_type;
  logic [3:0] used_slot;
  logic       stored_exit;

  assign hit         = |use_way;
  assign used_type   = way_hit[0] ? way_type[0] : way_type[1];
  assign used_slot   = way_hit[0] ? way_slot[0] : way_slot[1];
  assign stored_exit = hit & ~((used_type == TYPE_RETURN) & ~nonempty);

  assign exit_slot  = stored_exit ? used_slot : 4'd15;
  assign exit_type  = stored_exit ? used_type : 3'd0;
  assign way        = block_read & (hit ? ~way_hit[0] : victim);
  assign counters   = block_read ? {counter[0], counter[1], counter[2]} : 6'b0;
  assign push       = hit & ((used_type == TYPE_CALL) | (used_type == TYPE_INDIRECT_CALL));
  assign pop        = hit & (used_type == TYPE_RETURN) & nonempty;
  assign push_value = way_hit[0] ? fall_address[0] : fall_address[1];

endmodule
