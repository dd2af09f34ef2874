// ============================================================================
// fetch_predictor_model.sv      Cycle model of the fetch-block predictor
// ============================================================================

package fetch_predictor_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int FTQ_ENTRIES     = 16;
  localparam int CHECKPOINTS     = 64;
  localparam int QUEUE_ENTRIES   = 4;
  localparam int WRITE_AGE_LIMIT = 8;
  localparam int SWEEP_CYCLES    = 256;
  localparam int SETS            = 512;
  localparam int COUNTERS        = 2048;

  // --------------------------------------------------------------------------
  // Exit types
  // --------------------------------------------------------------------------

  localparam bit [2:0] EXIT_NONE          = 3'd0;
  localparam bit [2:0] EXIT_CONDITIONAL   = 3'd1;
  localparam bit [2:0] EXIT_JUMP          = 3'd2;
  localparam bit [2:0] EXIT_CALL          = 3'd3;
  localparam bit [2:0] EXIT_RETURN        = 3'd4;
  localparam bit [2:0] EXIT_INDIRECT_JUMP = 3'd5;
  localparam bit [2:0] EXIT_INDIRECT_CALL = 3'd6;
  localparam bit [2:0] EXIT_RESERVED      = 3'd7;

  // --------------------------------------------------------------------------
  // Port groups
  // --------------------------------------------------------------------------

  typedef struct packed {
    bit [45:0] start;
    bit [45:0] successor;
    bit [3:0]  exit_slot;
    bit [2:0]  exit_type;
    bit [5:0]  checkpoint;
    bit        hit;
    bit        way;
    bit [5:0]  counters;
  } block_t;

  typedef struct packed {
    bit         rst_n;
    bit         redirect_valid;
    bit         redirect_thread;
    bit [45:0]  redirect_address;
    bit [5:0]   redirect_checkpoint;
    bit         resolve_valid;
    bit [116:0] resolve_data;
    bit [4:0]   credit_thread1;
    bit [4:0]   credit_thread0;
  } inputs_t;

  // --------------------------------------------------------------------------
  // Hash functions
  // --------------------------------------------------------------------------

  function automatic bit [8:0] set_of(bit [45:0] address, bit [31:0] seed);
    return address[8:0] ^ address[17:9] ^ address[26:18] ^ seed[8:0];
  endfunction

  function automatic bit [15:0] tag_of(bit [45:0] address, bit [31:0] seed);
    return address[24:9] ^ address[40:25] ^ {11'b0, address[45:41]} ^ seed[31:16];
  endfunction

  function automatic bit [10:0] index_of(int bank, bit [45:0] address, bit [15:0] history, bit [31:0] seed);
    bit [10:0] x;
    x = address[10:0] ^ address[21:11] ^ seed[19:9];
    case (bank)
      0:       return x ^ history[10:0];
      1:       return x ^ {history[5:0], history[15:11]};
      default: return {x[5:0], x[10:6]} ^ history[15:5];
    endcase
  endfunction

  function automatic bit [3:0] history_bits(bit [45:0] address);
    return address[3:0] ^ address[7:4];
  endfunction

  function automatic bit [15:0] history_update(bit [15:0] history, bit [3:0] bits);
    return {history[13:0], 2'b00} ^ {12'b0, bits};
  endfunction

  function automatic bit majority_taken(bit [1:0] c0, bit [1:0] c1, bit [1:0] c2);
    return (int'(c0[1]) + int'(c1[1]) + int'(c2[1])) >= 2;
  endfunction

  // --------------------------------------------------------------------------
  // Resolved-block records
  // --------------------------------------------------------------------------

  function automatic bit [116:0] make_record(bit thread, bit [5:0] checkpoint, bit [45:0] start,
                                             bit [45:0] target, bit [3:0] exit_slot, bit [2:0] exit_type,
                                             bit taken, bit update, bit hit, bit way, bit [5:0] counters);
    return {1'b0, thread, checkpoint, start, target, exit_slot, exit_type, taken, update, hit, way, counters};
  endfunction

  function automatic bit [116:0] make_packet(bit [1:0] operation, bit enable, bit [31:0] seed);
    bit [116:0] packet;
    packet = '0;
    packet[116]     = 1'b1;
    packet[115:114] = operation;
    packet[113]     = enable;
    packet[112:81]  = seed;
    return packet;
  endfunction

  function automatic bit has_exit(bit [2:0] exit_type);
    return exit_type != EXIT_NONE && exit_type != EXIT_RESERVED;
  endfunction

  function automatic bit far_target(bit [116:0] record);
    bit [2:0] exit_type;
    exit_type = record[12:10];
    return exit_type inside {EXIT_CONDITIONAL, EXIT_JUMP, EXIT_CALL, EXIT_INDIRECT_JUMP, EXIT_INDIRECT_CALL}
           && record[62:55] != record[108:101];
  endfunction

  function automatic bit makes_table_write(bit [116:0] record);
    if (record[116] || far_target(record))
      return 1'b0;
    if (!record[7])
      return has_exit(record[12:10]);
    return record[8];
  endfunction

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------

  class fetch_predictor_model #(int RETURN_STACK_DEPTH = 32);

    typedef struct packed {
      bit [4:0]  ptr;
      bit [5:0]  count;
      bit [45:0] top;
      bit [15:0] history;
      bit [3:0]  bits;
    } checkpoint_t;

    typedef struct packed {
      bit        valid;
      bit        thread;
      bit        two_blocks;
      bit        dropped;
      bit [1:0]  reserved;
      block_t    block0;
    } pass_t;

    typedef struct packed {
      bit [8:0]  set;
      bit        way;
      bit [63:0] data;
    } table_write_t;

    // outputs in the current cycle
    bit          predict_valid;
    bit          predict_thread;
    bit          predict_block1_valid;
    block_t      predict_block0;
    block_t      predict_block1;
    bit          resolve_ready;

    // configuration and sweep
    bit          enable;
    bit [31:0]   seed;
    int          sweep_left;
    bit          read_before;
    bit [31:0]   seed_before;
    bit          reset_before;

    // tables, both copies
    bit [63:0]   descriptors [2][SETS];
    bit [1:0]    counters [3][COUNTERS];

    // thread state
    bit          running [2];
    bit          waiting [2];
    bit          newest_redirect;       // thread of the latest redirect taken
    bit          selected_before [2];
    bit [45:0]   next_start [2];
    bit [15:0]   history [2];
    bit [45:0]   stack [2][RETURN_STACK_DEPTH];
    int          stack_ptr [2];
    int          stack_count [2];
    bit [5:0]    next_tag [2];
    longint      allocations [2];
    longint      tag_allocation [2][CHECKPOINTS];
    checkpoint_t checkpoints [2][CHECKPOINTS];
    int          credits [2];
    int          credits_lost [2];
    int          refund [2];
    bit          restore_valid [2];
    bit [45:0]   restore_address [2];
    bit [5:0]    restore_tag [2];

    // passes in flight
    pass_t       stage0;
    pass_t       stage1;

    // training and table writes
    bit           train_valid;
    bit [116:0]   train_data;
    table_write_t queue [QUEUE_ENTRIES];
    int           queue_wait [QUEUE_ENTRIES];
    int           queue_count;
    bit           landing_valid;
    table_write_t landing;

    // what the last step did, for the testbench
    int          last_rule;
    bit          last_record_taken;

    function new();
      for (int way = 0; way < 2; way++)
        for (int set = 0; set < SETS; set++)
          descriptors[way][set] = '0;
      for (int bank = 0; bank < 3; bank++)
        for (int index = 0; index < COUNTERS; index++)
          counters[bank][index] = 2'd1;
      reset_state();
    endfunction

    function int depth();
      return RETURN_STACK_DEPTH;
    endfunction

    function bit sweep_active();
      return sweep_left > 0;
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    function void reset_state();
      predict_valid        = 1'b0;
      predict_thread       = 1'b0;
      predict_block1_valid = 1'b0;
      predict_block0       = '0;
      predict_block1       = '0;
      resolve_ready        = 1'b0;
      enable               = 1'b1;
      seed                 = '0;
      sweep_left           = 0;
      read_before          = 1'b0;
      seed_before          = '0;
      reset_before         = 1'b1;
      newest_redirect      = 1'b0;
      for (int t = 0; t < 2; t++) begin
        running[t]         = 1'b0;
        waiting[t]         = 1'b0;
        selected_before[t] = 1'b0;
        next_start[t]      = '0;
        history[t]         = '0;
        stack_ptr[t]       = 0;
        stack_count[t]     = 0;
        next_tag[t]        = '0;
        allocations[t]     = 0;
        credits[t]         = FTQ_ENTRIES;
        credits_lost[t]    = 0;
        refund[t]          = 0;
        restore_valid[t]   = 1'b0;
        restore_address[t] = '0;
        restore_tag[t]     = '0;
        for (int entry = 0; entry < RETURN_STACK_DEPTH; entry++)
          stack[t][entry] = '0;
        for (int tag = 0; tag < CHECKPOINTS; tag++) begin
          checkpoints[t][tag]    = '0;
          tag_allocation[t][tag] = tag - CHECKPOINTS;
        end
      end
      stage0        = '0;
      stage1        = '0;
      train_valid   = 1'b0;
      train_data    = '0;
      queue_count   = 0;
      landing_valid = 1'b0;
      landing       = '0;
      for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
        queue[entry]      = '0;
        queue_wait[entry] = 0;
      end
    endfunction

    function void clear_tables();
      for (int way = 0; way < 2; way++)
        for (int set = 0; set < SETS; set++)
          descriptors[way][set] = '0;
      for (int bank = 0; bank < 3; bank++)
        for (int index = 0; index < COUNTERS; index++)
          counters[bank][index] = 2'd1;
    endfunction

    // ------------------------------------------------------------------------
    // Lookup of one block
    // ------------------------------------------------------------------------

    function block_t lookup(bit thread);
      block_t    block;
      bit [45:0] address;
      bit [15:0] path;
      bit [63:0] way0;
      bit [63:0] way1;
      bit [63:0] found;
      bit [15:0] tag;
      bit [1:0]  c0;
      bit [1:0]  c1;
      bit [1:0]  c2;
      bit        hit0;
      bit        hit1;
      bit [45:0] target;
      bit [45:0] fall_through;
      int        ptr;

      address = next_start[thread];
      path    = history[thread];

      block           = '0;
      block.start     = address;
      block.exit_slot = 4'd15;
      block.exit_type = EXIT_NONE;
      block.successor = address + 46'd16;

      if (read_before) begin
        way0 = descriptors[0][set_of(address, seed_before)];
        way1 = descriptors[1][set_of(address, seed_before)];
        tag  = tag_of(address, seed_before);
        c0   = counters[0][index_of(0, address, path, seed_before)];
        c1   = counters[1][index_of(1, address, path, seed_before)];
        c2   = counters[2][index_of(2, address, path, seed_before)];
        hit0 = way0[63] && way0[62:47] == tag;
        hit1 = way1[63] && way1[62:47] == tag;
        block.counters = {c0, c1, c2};

        if (hit0 || hit1) begin
          found           = hit0 ? way0 : way1;
          block.hit       = 1'b1;
          block.way       = !hit0;
          block.exit_slot = found[46:43];
          block.exit_type = found[42:40];
          target          = {address[45:38], found[39:2]};
          fall_through    = address + 46'(found[46:43]) + 46'd1;

          case (found[42:40])
            EXIT_CONDITIONAL:
              block.successor = majority_taken(c0, c1, c2) ? target : fall_through;
            EXIT_JUMP, EXIT_INDIRECT_JUMP:
              block.successor = target;
            EXIT_CALL, EXIT_INDIRECT_CALL: begin
              block.successor = target;
              stack_ptr[thread] = (stack_ptr[thread] + 1) % RETURN_STACK_DEPTH;
              stack[thread][stack_ptr[thread]] = fall_through;
              if (stack_count[thread] < RETURN_STACK_DEPTH)
                stack_count[thread]++;
            end
            EXIT_RETURN: begin
              if (stack_count[thread] > 0) begin
                block.successor = stack[thread][stack_ptr[thread]];
                stack_ptr[thread] = (stack_ptr[thread] + RETURN_STACK_DEPTH - 1) % RETURN_STACK_DEPTH;
                stack_count[thread]--;
              end else begin
                block.exit_slot = 4'd15;
                block.exit_type = EXIT_NONE;
              end
            end
            default: ;
          endcase
        end else if (!way0[63]) begin
          block.way = 1'b0;
        end else if (!way1[63]) begin
          block.way = 1'b1;
        end else begin
          block.way = way1[1:0] < way0[1:0];
        end
      end

      // thread state after the block
      ptr = stack_ptr[thread];
      checkpoints[thread][next_tag[thread]] = '{ptr: 5'(ptr), count: 6'(stack_count[thread]),
                                                top: stack[thread][ptr], history: path,
                                                bits: history_bits(address)};
      block.checkpoint   = next_tag[thread];
      tag_allocation[thread][next_tag[thread]] = allocations[thread];
      next_tag[thread]   = next_tag[thread] + 6'd1;
      allocations[thread]++;
      history[thread]    = history_update(path, history_bits(address));
      next_start[thread] = block.successor;
      return block;
    endfunction

    // ------------------------------------------------------------------------
    // Training of one record
    // ------------------------------------------------------------------------

    function void train_counters(bit [116:0] record, bit [15:0] path);
      bit [1:0] predicted [3];
      bit       taken;
      bit       vote;
      taken        = record[9];
      predicted[0] = record[5:4];
      predicted[1] = record[3:2];
      predicted[2] = record[1:0];
      vote = majority_taken(predicted[0], predicted[1], predicted[2]);
      for (int bank = 0; bank < 3; bank++) begin
        if (vote != taken || predicted[bank][1] == taken) begin
          if (taken)
            counters[bank][index_of(bank, record[108:63], path, seed)] =
              predicted[bank] == 2'd3 ? 2'd3 : predicted[bank] + 2'd1;
          else
            counters[bank][index_of(bank, record[108:63], path, seed)] =
              predicted[bank] == 2'd0 ? 2'd0 : predicted[bank] - 2'd1;
        end
      end
    endfunction

    function table_write_t table_write_of(bit [116:0] record);
      table_write_t write;
      bit [45:0]    start;
      start      = record[108:63];
      write.set  = set_of(start, seed);
      write.way  = record[6];
      write.data = '0;
      if (has_exit(record[12:10])) begin
        write.data[63]    = 1'b1;
        write.data[62:47] = tag_of(start, seed);
        write.data[46:43] = record[16:13];
        write.data[42:40] = record[12:10];
        write.data[39:2]  = record[54:17];
        write.data[1:0]   = record[7] ? 2'd2 : 2'd1;
      end
      return write;
    endfunction

    // ------------------------------------------------------------------------
    // Blocks that a thread may still look up without another credit
    // ------------------------------------------------------------------------

    function int unused_credits(bit thread);
      int blocks;
      blocks = credits[thread] + refund[thread];
      if (stage0.valid && !stage0.dropped && stage0.thread == thread)
        blocks += stage0.two_blocks ? 2 : 1;
      if (stage1.valid && !stage1.dropped && stage1.thread == thread && stage1.two_blocks)
        blocks += 1;
      return blocks;
    endfunction

    // ------------------------------------------------------------------------
    // One clock cycle
    // ------------------------------------------------------------------------

    function void step(inputs_t in);
      bit           sweep_now;
      bit           take_record;
      bit           take_redirect;
      bit           redirect_thread;
      checkpoint_t  restored;
      bit [15:0]    train_path;
      bit           held;
      bit           ready [2];
      bit           candidate [2];
      bit           urgent;
      pass_t        selected;
      bit           write_selected;
      int           reserved_now [2];
      int           refund_next [2];
      block_t       block1;
      bit           start_sweep;
      bit           enable_next;
      bit [31:0]    seed_next;
      bit           write_made;
      table_write_t new_write;
      bit           makes_write_next;
      int           sum;

      last_rule         = 5;
      last_record_taken = 1'b0;

      if (!in.rst_n) begin
        reset_state();
        return;
      end

      sweep_now       = sweep_left > 0;
      take_record     = in.resolve_valid && resolve_ready;
      take_redirect   = in.redirect_valid;
      redirect_thread = in.redirect_thread;
      last_record_taken = take_record;

      // record's history, as written before the training cycle
      train_path = checkpoints[train_data[115]][train_data[114:109]].history;

      // selection for copy A's slot of the next cycle; no write is selected
      // while an invalidate or seed packet is in its training cycle
      held   = train_valid && train_data[116] && train_data[115:114] inside {2'd1, 2'd2};
      urgent = queue_count > 0 && queue_wait[0] == WRITE_AGE_LIMIT && !held;
      for (int t = 0; t < 2; t++) begin
        candidate[t] = waiting[t] && credits[t] >= 2;
        ready[t]     = running[t] && !waiting[t] && !selected_before[t] && credits[t] >= 1;
        reserved_now[t] = 0;
        refund_next[t]  = 0;
      end
      selected       = '0;
      write_selected = 1'b0;
      if (candidate[0] || candidate[1]) begin
        last_rule = 1;
        selected.valid  = 1'b1;
        selected.thread = candidate[0] && candidate[1] ? !newest_redirect : candidate[1];
      end else if (urgent) begin
        last_rule = 2;
        write_selected = 1'b1;
      end else if (ready[0] || ready[1]) begin
        last_rule = 3;
        selected.valid  = 1'b1;
        selected.thread = ready[0] && ready[1] ? credits[1] > credits[0] : ready[1];
      end else if (queue_count > 0 && !held) begin
        last_rule = 4;
        write_selected = 1'b1;
      end
      if (selected.valid) begin
        selected.two_blocks = credits[selected.thread] >= 2;
        selected.reserved   = selected.two_blocks ? 2'd2 : 2'd1;
        reserved_now[selected.thread] = selected.reserved;
      end

      // lookups of this cycle
      block1 = '0;
      if (stage1.valid && !stage1.dropped && stage1.two_blocks)
        block1 = lookup(stage1.thread);
      if (stage0.valid && !stage0.dropped)
        stage0.block0 = lookup(stage0.thread);

      // training cycle
      start_sweep = 1'b0;
      enable_next = enable;
      seed_next   = seed;
      write_made  = 1'b0;
      new_write   = '0;
      if (train_valid) begin
        if (train_data[116]) begin
          case (train_data[115:114])
            2'd0: enable_next = train_data[113];
            2'd1: start_sweep = 1'b1;
            2'd2: begin
              seed_next   = train_data[112:81];
              start_sweep = 1'b1;
            end
            default: ;
          endcase
        end else if (!sweep_now) begin
          if (train_data[12:10] == EXIT_CONDITIONAL)
            train_counters(train_data, train_path);
          if (makes_table_write(train_data)) begin
            write_made = 1'b1;
            new_write  = table_write_of(train_data);
          end
        end
      end

      // table write selected in the previous cycle lands in both copies
      if (landing_valid)
        descriptors[landing.way][landing.set] = landing.data;
      landing_valid = write_selected;
      if (write_selected)
        landing = queue[0];

      // table-write queue
      if (write_selected) begin
        for (int entry = 0; entry < QUEUE_ENTRIES - 1; entry++) begin
          queue[entry]      = queue[entry + 1];
          queue_wait[entry] = queue_wait[entry + 1];
        end
        queue_count--;
      end
      for (int entry = 0; entry < QUEUE_ENTRIES; entry++)
        if (queue_wait[entry] < WRITE_AGE_LIMIT)
          queue_wait[entry]++;
      if (start_sweep) begin
        queue_count = 0;
      end else if (write_made) begin
        queue[queue_count]      = new_write;
        queue_wait[queue_count] = 0;
        queue_count++;
      end

      // Sweep and configuration. A lookup in the cycle after a packet's
      // training cycle still reads the old tables, since no sweep was active
      // in the cycle before it (literal reading).
      read_before = enable && !sweep_now;
      seed_before = seed;
      if (sweep_now) begin
        sweep_left--;
        if (sweep_left == 0)
          clear_tables();
      end
      if (start_sweep || reset_before)
        sweep_left = SWEEP_CYCLES;
      enable = enable_next;
      seed   = seed_next;

      // redirect of this cycle drops the passes that would reach the port later
      if (take_redirect) begin
        if (stage1.valid && stage1.thread == redirect_thread && !stage1.dropped) begin
          stage1.dropped = 1'b1;
          refund_next[redirect_thread] += stage1.reserved;
        end
        if (stage0.valid && stage0.thread == redirect_thread && !stage0.dropped) begin
          stage0.dropped = 1'b1;
          refund_next[redirect_thread] += stage0.reserved;
        end
        if (selected.valid && selected.thread == redirect_thread) begin
          selected.dropped = 1'b1;
          refund_next[redirect_thread] += selected.reserved;
        end
      end

      // Restore from the redirect of the previous cycle. The thread's lookups
      // of this cycle are dropped, so the checkpoint reads as written up to
      // the end of the redirect cycle.
      for (int t = 0; t < 2; t++) begin
        if (restore_valid[t]) begin
          restored       = checkpoints[t][restore_tag[t]];
          stack_ptr[t]   = int'(restored.ptr);
          stack_count[t] = int'(restored.count);
          stack[t][restored.ptr] = restored.top;
          history[t]     = history_update(restored.history, restored.bits);
          next_start[t]  = restore_address[t];
          next_tag[t]    = restore_tag[t] + 6'd1;
          allocations[t] = tag_allocation[t][restore_tag[t]] + 1;
          restore_valid[t] = 1'b0;
        end
      end
      if (take_redirect) begin
        restore_valid[redirect_thread]   = 1'b1;
        restore_address[redirect_thread] = in.redirect_address;
        restore_tag[redirect_thread]     = in.redirect_checkpoint;
        running[redirect_thread]         = 1'b1;
        newest_redirect                  = redirect_thread;
      end

      // credits
      for (int t = 0; t < 2; t++) begin
        sum = credits[t] + int'(t == 0 ? in.credit_thread0 : in.credit_thread1) - reserved_now[t] + refund[t];
        credits[t] = sum > FTQ_ENTRIES ? FTQ_ENTRIES : sum < 0 ? 0 : sum;
        credits_lost[t] = sum > FTQ_ENTRIES ? sum - FTQ_ENTRIES : 0;
        refund[t]  = refund_next[t];
      end

      // redirect-waiting and selection history
      for (int t = 0; t < 2; t++) begin
        waiting[t] = (take_redirect && redirect_thread == t)
                  || (waiting[t] && !(selected.valid && selected.thread == t));
        selected_before[t] = selected.valid && selected.thread == t;
      end

      // Output register. predict_thread and predict_block1_valid are held with
      // the data outputs while no pass is delivered (literal reading).
      if (stage1.valid && !stage1.dropped) begin
        predict_valid        = 1'b1;
        predict_thread       = stage1.thread;
        predict_block1_valid = stage1.two_blocks;
        predict_block0       = stage1.block0;
        predict_block1       = stage1.two_blocks ? block1 : '0;
      end else begin
        predict_valid = 1'b0;
      end

      stage1 = stage0;
      stage0 = selected;

      // record intake
      train_valid = take_record;
      if (take_record)
        train_data = in.resolve_data;

      makes_write_next = train_valid && !train_data[116] && sweep_left == 0 && makes_table_write(train_data);
      resolve_ready    = queue_count + int'(makes_write_next) <= 3;
      reset_before     = 1'b0;
    endfunction

  endclass

endpackage
