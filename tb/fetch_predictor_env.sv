// ============================================================================
// fetch_predictor_env.sv        Core model and checks around the predictor
// ============================================================================

package fetch_predictor_env_pkg;

  import fetch_predictor_model_pkg::*;

  typedef struct packed {
    logic [45:0] start;
    logic [45:0] successor;
    logic [3:0]  exit_slot;
    logic [2:0]  exit_type;
    logic [5:0]  checkpoint;
    logic        hit;
    logic        way;
    logic [5:0]  counters;
  } port_block_t;

  typedef struct packed {
    logic        resolve_ready;
    logic        predict_valid;
    logic        predict_thread;
    logic        predict_block1_valid;
    port_block_t block0;
    port_block_t block1;
  } outputs_t;

  class predictor_environment;

    // ==========================================================================
    // Run state
    // ==========================================================================

    fetch_predictor_model model;
    outputs_t ports;

    string   test_name;
    int      seed;
    longint  cycle;
    longint  cycle_limit;
    bit      checking;
    bit      reset_before;
    int      reset_cycles;
    int      depth;

    // drive of the current cycle and directed requests for it
    inputs_t    drive;
    bit         request_reset;
    bit         request_redirect;
    bit         request_redirect_thread;
    bit [45:0]  request_redirect_address;
    bit [5:0]   request_redirect_checkpoint;
    int         request_credit_extra [2];
    bit         request_no_record;

    // records queued by directed cases, offered ahead of background records
    bit [116:0] directed_record [64];
    int         directed_head;
    int         directed_count;

    // record on the link, held until it is taken
    bit         offer_valid;
    bit [116:0] offer_data;
    bit         offer_directed;

    // ==========================================================================
    // Core model: FTQ, fetch unit, resolution and record source
    // ==========================================================================

    localparam int FTQ_SLOTS  = 32;
    localparam int PIPE_SLOTS = 128;
    localparam int CANDIDATES = 16;

    bit [45:0] region [2];
    bit [45:0] hot [2][8];

    // knobs
    bit        fetch_enable [2];
    int        fetch_width;
    int        fetch_period [2];
    int        pipe_limit [2];
    bit        resolve_enable [2];
    int        resolve_latency_min;
    int        resolve_latency_span;
    int        redirect_per_mille;
    int        far_per_mille;
    bit        records_on;
    bit        random_records;
    int        write_one_in;
    bit        credit_hold [2];
    bit        fetch_hold [2];

    // Self-test knobs, off in every listed run. judge_ports at 0 leaves the
    // cycle-by-cycle comparison out, so that a directed case's own checks
    // are seen to catch a faulty design on their own. ftq_kept_through_reset
    // makes the FTQ keep its entries through a reset of the predictor, which
    // the interface forbids (section 11).
    bit        judge_ports;
    bit        ftq_kept_through_reset;

    // Set only in test=forbidden_inputs, which drives credits for entries
    // that the FTQ never received (interface, section 11).
    bit        forbidden_inputs;

    // Self-test knobs of the stimulus checks, off in every listed run: a
    // reset of one cycle, and one credit in cycle z with no FTQ entry.
    bit        reset_too_short;
    bit        credit_without_entry;

    // FTQ per thread
    block_t    ftq_block [2][FTQ_SLOTS];
    longint    ftq_alloc [2][FTQ_SLOTS];
    longint    ftq_cycle [2][FTQ_SLOTS];
    int        ftq_head [2];
    int        ftq_count [2];

    // fetched and not yet resolved
    block_t    pipe_block [2][PIPE_SLOTS];
    longint    pipe_alloc [2][PIPE_SLOTS];
    longint    pipe_due [2][PIPE_SLOTS];
    int        pipe_head [2];
    int        pipe_count [2];

    // credits on their way back
    int        free_due [2];
    int        flush_due [2];
    int        credit_held [2];

    // redirect asked for by resolution
    bit        want_redirect [2];
    bit [45:0] want_address [2];
    bit [5:0]  want_checkpoint [2];

    // resolved blocks that can become records
    bit [116:0] candidate_record [CANDIDATES];
    longint     candidate_alloc [CANDIDATES];
    int         candidate_count;
    block_t     last_block;
    bit         last_block_thread;
    bit         last_block_valid;
    block_t     last_of [2];
    bit         last_of_valid [2];

    // credits driven beyond what the FTQ holds, until saturation drops them
    int         phantom [2];

    // FTQ entries received and credits driven since the last reset
    longint     received [2];
    longint     credited [2];

    // pass on the design's own ports in the current cycle, for directed checks
    bit          port_valid;
    bit          port_thread;
    bit          port_two;
    port_block_t port_block [2];

    // delivered pass seen in the current cycle
    bit        seen_valid;
    bit        seen_thread;
    bit        seen_two;
    block_t    seen_block [2];

    // ==========================================================================
    // Statistics and standing checks
    // ==========================================================================

    longint    passes;
    longint    blocks;
    longint    one_block_passes;
    longint    hits;
    longint    redirects;
    longint    records_taken;
    longint    write_records;
    longint    packets_taken;
    longint    ready_low_cycles;
    longint    window_start;
    longint    window_blocks;
    longint    window_ready_low;
    bit        window_open;
    int        worst_latency;
    longint    redirect_cycle [2];
    bit        redirect_open [2];
    bit        latency_exempt [2];
    bit        credits_by_r2 [2];
    int        bounded_held_passes;
    longint    last_delivery [2];
    bit        delivered_before [2];
    int        rule_count [6];
    longint    exit_type_count [8];
    int        resets;
    int        shortest_reset;
    int        longest_reset;

    // installed table entries since the last sweep, to keep directed blocks apart
    bit [1:0]  installed [512];

    // ==========================================================================
    // Random numbers
    // ==========================================================================

    bit [63:0] random_state;

    function bit [31:0] random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32];
    endfunction

    function int below(int limit);
      return int'(random_word() % limit);
    endfunction

    function bit random_bit();
      return random_word() >= 32'h8000_0000;
    endfunction

    function bit chance(int per_mille);
      return below(1000) < per_mille;
    endfunction

    // rst_n low for 2 to 40 cycles
    function int reset_length();
      return reset_too_short ? 1 : 2 + below(39);
    endfunction

    function bit [45:0] random_wide();
      bit [31:0] upper;
      upper = random_word();
      return {upper[13:0], random_word()};
    endfunction

    // ==========================================================================
    // Failure
    // ==========================================================================

    function void fail(string what);
      $display("cycle %0d: %s", cycle, what);
      $display("BENCH FAIL");
      $error("%s", what);
      $finish;
    endfunction

    function void compare(string port, logic [127:0] actual, bit [127:0] expected);
      if (!judge_ports)
        return;
      if (actual !== 128'(expected))
        fail($sformatf("mismatch on %s%s: expected %0h, actual %0h", port, reset_phase(), expected, actual));
    endfunction

    function string reset_phase();
      if (request_reset)
        return $sformatf(" in reset cycle %0d", reset_cycles + 1);
      if (reset_before)
        return " in the first cycle after reset";
      return "";
    endfunction

    function string describe(port_block_t block);
      return $sformatf("start %0h successor %0h slot %0d type %0d checkpoint %0d hit %b way %b counters %b",
                       block.start, block.successor, block.exit_slot, block.exit_type, block.checkpoint,
                       block.hit, block.way, block.counters);
    endfunction

    function void compare_block(int index, block_t expected, port_block_t actual);
      string prefix;
      prefix = $sformatf("predict_block%0d_", index);
      if (actual !== port_block_t'(expected)) begin
        $display("cycle %0d: thread %0d block %0d expected %s", cycle, model.predict_thread, index,
                 describe(port_block_t'(expected)));
        $display("cycle %0d: thread %0d block %0d actual   %s", cycle, ports.predict_thread, index, describe(actual));
      end
      compare({prefix, "start"},      128'(actual.start),      128'(expected.start));
      compare({prefix, "successor"},  128'(actual.successor),  128'(expected.successor));
      compare({prefix, "exit_slot"},  128'(actual.exit_slot),  128'(expected.exit_slot));
      compare({prefix, "exit_type"},  128'(actual.exit_type),  128'(expected.exit_type));
      compare({prefix, "checkpoint"}, 128'(actual.checkpoint), 128'(expected.checkpoint));
      compare({prefix, "hit"},        128'(actual.hit),        128'(expected.hit));
      compare({prefix, "way"},        128'(actual.way),        128'(expected.way));
      compare({prefix, "counters"},   128'(actual.counters),   128'(expected.counters));
    endfunction

    // ==========================================================================
    // Output check of the current cycle
    // ==========================================================================

    // Reset cycles and the first cycle after a reset are judged like any
    // other. scan_out shows the chains' last flops in the layout, so it is
    // not judged.
    function void check_outputs();
      compare("resolve_ready",        128'(ports.resolve_ready),        128'(model.resolve_ready));
      compare("predict_valid",        128'(ports.predict_valid),        128'(model.predict_valid));
      compare("predict_thread",       128'(ports.predict_thread),       128'(model.predict_thread));
      compare("predict_block1_valid", 128'(ports.predict_block1_valid), 128'(model.predict_block1_valid));
      compare_block(0, model.predict_block0, ports.block0);
      compare_block(1, model.predict_block1, ports.block1);
    endfunction

    // ==========================================================================
    // Delivered passes: spacing, redirect latency and statistics
    // ==========================================================================

    function void observe_outputs();
      // the FTQ ignores the link while rst_n is low
      port_valid    = ports.predict_valid === 1'b1 && !request_reset;
      port_thread   = ports.predict_thread === 1'b1;
      port_two      = ports.predict_block1_valid === 1'b1;
      port_block[0] = ports.block0;
      port_block[1] = ports.block1;

      seen_valid = model.predict_valid && !request_reset;
      if (!ports.resolve_ready && !request_reset) begin
        ready_low_cycles++;
        if (window_open)
          window_ready_low++;
      end
      if (!seen_valid)
        return;

      seen_thread   = model.predict_thread;
      seen_two      = model.predict_block1_valid;
      seen_block[0] = model.predict_block0;
      seen_block[1] = model.predict_block1;

      if (delivered_before[seen_thread] && cycle - last_delivery[seen_thread] < 2)
        fail($sformatf("passes of thread %0d on the port %0d cycle apart", seen_thread,
                       cycle - last_delivery[seen_thread]));
      last_delivery[seen_thread]    = cycle;
      delivered_before[seen_thread] = 1'b1;

      if (redirect_open[seen_thread]) begin
        int latency;
        latency = int'(cycle - redirect_cycle[seen_thread]);
        if (!latency_exempt[seen_thread] && latency > worst_latency)
          worst_latency = latency;
        if (!latency_exempt[seen_thread] && latency > 6)
          fail($sformatf("first pass of thread %0d on the port %0d cycles after its redirect", seen_thread, latency));
        if (credits_by_r2[seen_thread] && latency > 6)
          fail($sformatf("first pass of thread %0d on the port %0d cycles after its redirect, with two credits by cycle r+2",
                         seen_thread, latency));
        if (credits_by_r2[seen_thread] && latency_exempt[seen_thread])
          bounded_held_passes++;
        redirect_open[seen_thread] = 1'b0;
      end

      passes++;
      blocks += seen_two ? 2 : 1;
      if (!seen_two)
        one_block_passes++;
      if (window_open)
        window_blocks += seen_two ? 2 : 1;
      for (int index = 0; index < (seen_two ? 2 : 1); index++) begin
        if (seen_block[index].hit) begin
          hits++;
          exit_type_count[seen_block[index].exit_type]++;
        end
      end
    endfunction

    // ==========================================================================
    // Input planning
    // ==========================================================================

    function longint allocation_of(bit thread, bit [5:0] tag);
      int distance;
      distance = int'(model.next_tag[thread] - tag) & 63;
      if (distance == 0)
        distance = 64;
      return model.allocations[thread] - distance;
    endfunction

    function bit stale(bit thread, longint allocation);
      return model.allocations[thread] - allocation > 56;
    endfunction

    function bit [45:0] near_address(bit [45:0] start);
      bit        thread;
      bit [45:0] target;
      thread = random_bit();
      target = hot[thread][below(8)];
      return {start[45:38], target[37:0]};
    endfunction

    function bit [45:0] home_address(bit thread);
      return hot[thread][below(8)];
    endfunction

    function bit [45:0] far_address(bit [45:0] start);
      return {start[45:38] ^ 8'(1 + below(255)), start[37:0]};
    endfunction

    function bit [2:0] random_exit();
      bit [2:0] kinds [8] = '{EXIT_CONDITIONAL, EXIT_CONDITIONAL, EXIT_JUMP, EXIT_CALL,
                              EXIT_RETURN, EXIT_INDIRECT_JUMP, EXIT_INDIRECT_CALL, EXIT_CONDITIONAL};
      return kinds[below(8)];
    endfunction

    // record of a resolved block that agrees with its prediction
    function bit [116:0] agreeing_record(bit thread, block_t block);
      bit [45:0] fall_through;
      bit        taken;
      fall_through = block.start + 46'(block.exit_slot) + 46'd1;
      taken = block.exit_type == EXIT_CONDITIONAL && block.successor != fall_through;
      return make_record(thread, block.checkpoint, block.start, block.successor, block.exit_slot,
                         block.exit_type, taken, 1'b0, block.hit, block.way, block.counters);
    endfunction

    // turn a record into one that writes the table, or one that does not
    function bit [116:0] reshape_record(bit [116:0] record, bit write);
      if (write) begin
        record[12:10] = random_exit();
        record[16:13] = 4'(below(16));
        record[62:17] = near_address(record[108:63]);
        record[9]     = record[12:10] == EXIT_CONDITIONAL ? random_bit() : 1'b1;
        record[8]     = 1'b1;
      end else begin
        record[8] = 1'b0;
        if (!record[7] && has_exit(record[12:10]))
          record[12:10] = EXIT_NONE;
      end
      return record;
    endfunction

    // Every draw is a statement of its own, so that the sequence does not
    // hang on the order in which a simulator evaluates arguments.
    function bit [116:0] random_record();
      bit        thread;
      bit [5:0]  checkpoint;
      bit [45:0] start;
      bit [45:0] target;
      bit [3:0]  exit_slot;
      bit [2:0]  exit_type;
      bit [3:0]  flags;
      bit [5:0]  counters;
      thread = random_bit();
      if (last_block_valid && chance(600))
        start = last_block.start;
      else
        start = home_address(thread);
      target     = chance(100) ? far_address(start) : near_address(start);
      checkpoint = chance(800) ? recent_checkpoint(thread) : 6'(below(64));
      exit_slot  = 4'(below(16));
      exit_type  = 3'(below(8));
      flags      = 4'(below(16));
      counters   = 6'(random_word());
      return make_record(thread, checkpoint, start, target, exit_slot, exit_type,
                         flags[3], flags[2], flags[1], flags[0], counters);
    endfunction

    function void choose_record();
      bit         want_write;
      int         chosen;
      int         fallback;
      bit [116:0] record;

      if (directed_count > 0) begin
        offer_valid    = 1'b1;
        offer_directed = 1'b1;
        offer_data     = directed_record[directed_head];
        directed_head  = (directed_head + 1) % 64;
        directed_count--;
        return;
      end
      if (!records_on)
        return;
      if (random_records) begin
        if (!last_block_valid)
          return;
        offer_valid = 1'b1;
        offer_data  = random_record();
        return;
      end

      // newest candidate of the wanted kind, else the newest one reshaped
      want_write = write_records * write_one_in <= records_taken;
      chosen     = -1;
      fallback   = -1;
      for (int index = candidate_count - 1; index >= 0; index--) begin
        if (stale(candidate_record[index][115], candidate_alloc[index]))
          continue;
        if (makes_table_write(candidate_record[index]) == want_write) begin
          chosen = index;
          break;
        end
        if (fallback < 0)
          fallback = index;
      end

      if (chosen >= 0) begin
        record = candidate_record[chosen];
      end else if (fallback >= 0) begin
        chosen = fallback;
        record = reshape_record(candidate_record[chosen], want_write);
      end else if (last_block_valid) begin
        record = make_record(last_block_thread, last_block.checkpoint, last_block.start, last_block.successor,
                             last_block.exit_slot, EXIT_CONDITIONAL, random_bit(), 1'b0, 1'b1,
                             last_block.way, last_block.counters);
        if (want_write)
          record = reshape_record(record, 1'b1);
        offer_valid = 1'b1;
        offer_data  = record;
        return;
      end else begin
        return;
      end

      for (int index = chosen; index < candidate_count - 1; index++) begin
        candidate_record[index] = candidate_record[index + 1];
        candidate_alloc[index]  = candidate_alloc[index + 1];
      end
      candidate_count--;
      offer_valid = 1'b1;
      offer_data  = record;
    endfunction

    function void plan_inputs();
      int       value;

      drive = '0;
      drive.rst_n = !request_reset;

      // credits
      for (int t = 0; t < 2; t++) begin
        value = flush_due[t];
        if (credit_hold[t]) begin
          credit_held[t] += free_due[t];
        end else begin
          value += free_due[t] + credit_held[t];
          credit_held[t] = 0;
        end
        value += request_credit_extra[t];
        if (credit_without_entry && reset_before && !request_reset)
          value++;
        phantom[t] += request_credit_extra[t];
        if (credit_hold[t] || credit_held[t] > 0)
          latency_exempt[t] = 1'b1;
        if (value > 31)
          value = 31;

        // a credit goes back only for an entry received since the reset
        if (!request_reset) begin
          credited[t] += value;
          if (credited[t] > received[t] && !forbidden_inputs)
            fail($sformatf("%0d credits driven for thread %0d against %0d FTQ entries since the reset",
                           credited[t], t, received[t]));
        end
        if (t == 0)
          drive.credit_thread0 = 5'(value);
        else
          drive.credit_thread1 = 5'(value);
      end

      // redirect
      if (request_redirect) begin
        drive.redirect_valid      = 1'b1;
        drive.redirect_thread     = request_redirect_thread;
        drive.redirect_address    = request_redirect_address;
        drive.redirect_checkpoint = request_redirect_checkpoint;
      end else begin
        for (int t = 0; t < 2; t++) begin
          if (want_redirect[t] && !drive.redirect_valid) begin
            drive.redirect_valid      = 1'b1;
            drive.redirect_thread     = 1'(t);
            drive.redirect_address    = want_address[t];
            drive.redirect_checkpoint = want_checkpoint[t];
          end
        end
      end

      // record or packet
      if (!offer_valid)
        choose_record();
      drive.resolve_valid = offer_valid && !request_no_record;
      drive.resolve_data  = offer_data;
    endfunction

    // ==========================================================================
    // Core model at the end of the cycle
    // ==========================================================================

    function void clear_core();
      for (int t = 0; t < 2; t++) begin
        ftq_head[t]        = 0;
        ftq_count[t]       = 0;
        pipe_head[t]       = 0;
        pipe_count[t]      = 0;
        free_due[t]        = 0;
        flush_due[t]       = 0;
        credit_held[t]     = 0;
        want_redirect[t]   = 1'b0;
        redirect_open[t]   = 1'b0;
        latency_exempt[t]  = 1'b0;
        credits_by_r2[t]   = 1'b0;
        delivered_before[t] = 1'b0;
        last_of_valid[t]   = 1'b0;
        phantom[t]         = 0;
        received[t]        = 0;
        credited[t]        = 0;
      end
      candidate_count  = 0;
      last_block_valid = 1'b0;
      offer_valid      = 1'b0;
      offer_directed   = 1'b0;

      // the record sender is reset with the core
      directed_head    = 0;
      directed_count   = 0;
    endfunction

    function longint oldest_unresolved(bit thread);
      if (pipe_count[thread] > 0)
        return pipe_alloc[thread][pipe_head[thread]];
      if (ftq_count[thread] > 0)
        return ftq_alloc[thread][ftq_head[thread]];
      return model.allocations[thread];
    endfunction

    function bit may_fetch(bit thread);
      if (!fetch_enable[thread] || ftq_count[thread] == 0)
        return 1'b0;
      if (cycle % fetch_period[thread] != 0)
        return 1'b0;
      if (pipe_count[thread] >= pipe_limit[thread])
        return 1'b0;
      // Blocks from the oldest unresolved one to the newest, and those that
      // the credits still allow, stay within 64: an entry's credit goes back
      // only while that holds.
      return model.allocations[thread] - oldest_unresolved(thread) + model.unused_credits(thread)
             + free_due[thread] + flush_due[thread] + credit_held[thread] + 1 <= CHECKPOINTS;
    endfunction

    // checkpoint of one of the thread's unresolved blocks, or of its newest one
    function bit [5:0] recent_checkpoint(bit thread);
      int choice;
      choice = below(pipe_count[thread] + ftq_count[thread] + 1);
      if (choice < pipe_count[thread])
        return pipe_block[thread][(pipe_head[thread] + choice) % PIPE_SLOTS].checkpoint;
      choice -= pipe_count[thread];
      if (choice < ftq_count[thread])
        return ftq_block[thread][(ftq_head[thread] + choice) % FTQ_SLOTS].checkpoint;
      return last_of_valid[thread] ? last_of[thread].checkpoint : 6'd0;
    endfunction

    function void add_candidate(bit [116:0] record, longint allocation);
      if (candidate_count == CANDIDATES) begin
        for (int index = 0; index < CANDIDATES - 1; index++) begin
          candidate_record[index] = candidate_record[index + 1];
          candidate_alloc[index]  = candidate_alloc[index + 1];
        end
        candidate_count--;
      end
      candidate_record[candidate_count] = record;
      candidate_alloc[candidate_count]  = allocation;
      candidate_count++;
    endfunction

    function void resolve_block(bit thread, block_t block, longint allocation);
      bit [45:0]  address;
      bit [3:0]   exit_slot;
      bit [2:0]   exit_type;
      bit [116:0] record;
      if (redirect_per_mille > 0 && chance(redirect_per_mille)) begin
        address = chance(far_per_mille) ? far_address(home_address(thread)) : home_address(thread);
        want_redirect[thread]   = 1'b1;
        want_address[thread]    = address;
        want_checkpoint[thread] = block.checkpoint;
        exit_slot = 4'(below(16));
        exit_type = random_exit();
        record = make_record(thread, block.checkpoint, block.start, address, exit_slot, exit_type,
                             1'b1, 1'b1, block.hit, block.way, block.counters);
      end else begin
        record = agreeing_record(thread, block);
      end
      add_candidate(record, allocation);
    endfunction

    function void end_of_cycle();
      int     order [2];
      int     taken;
      int     slot;
      bit     thread;

      if (!drive.rst_n) begin
        if (ftq_kept_through_reset) begin
          int kept_head [2];
          int kept_count [2];
          for (int t = 0; t < 2; t++) begin
            kept_head[t]  = ftq_head[t];
            kept_count[t] = ftq_count[t];
          end
          clear_core();
          for (int t = 0; t < 2; t++) begin
            ftq_head[t]  = kept_head[t];
            ftq_count[t] = kept_count[t];
            received[t]  = kept_count[t];
          end
        end else begin
          clear_core();
        end
        return;
      end

      for (int t = 0; t < 2; t++) begin
        flush_due[t] = 0;
        free_due[t]  = 0;
      end

      // fetch unit: two descriptors from the thread with the older head
      order[0] = 0;
      order[1] = 1;
      if (ftq_count[1] > 0 && (ftq_count[0] == 0 || ftq_cycle[1][ftq_head[1]] < ftq_cycle[0][ftq_head[0]])) begin
        order[0] = 1;
        order[1] = 0;
      end
      // a thread whose fetch is held leaves the fetch unit to the other one
      if (fetch_hold[order[0]]) begin
        order[1] = order[0];
        order[0] = 1 - order[1];
      end
      thread = 1'(order[0]);
      taken  = 0;
      while (taken < fetch_width && may_fetch(thread)) begin
        slot = ftq_head[thread];
        if (pipe_count[thread] < PIPE_SLOTS) begin
          int place;
          place = (pipe_head[thread] + pipe_count[thread]) % PIPE_SLOTS;
          pipe_block[thread][place] = ftq_block[thread][slot];
          pipe_alloc[thread][place] = ftq_alloc[thread][slot];
          pipe_due[thread][place]   = cycle + resolve_latency_min + below(resolve_latency_span);
          pipe_count[thread]++;
        end
        ftq_head[thread] = (slot + 1) % FTQ_SLOTS;
        ftq_count[thread]--;
        free_due[thread]++;
        taken++;
      end

      // delivered pass joins the FTQ
      if (seen_valid) begin
        for (int index = 0; index < (seen_two ? 2 : 1); index++) begin
          slot = (ftq_head[seen_thread] + ftq_count[seen_thread]) % FTQ_SLOTS;
          ftq_block[seen_thread][slot] = seen_block[index];
          ftq_alloc[seen_thread][slot] = allocation_of(seen_thread, seen_block[index].checkpoint);
          ftq_cycle[seen_thread][slot] = cycle;
          ftq_count[seen_thread]++;
          received[seen_thread]++;
          last_block        = seen_block[index];
          last_block_thread = seen_thread;
          last_block_valid  = 1'b1;
          last_of[seen_thread]       = seen_block[index];
          last_of_valid[seen_thread] = 1'b1;
        end
        if (ftq_count[seen_thread] > FTQ_ENTRIES + phantom[seen_thread])
          fail($sformatf("FTQ of thread %0d overflows with %0d entries", seen_thread, ftq_count[seen_thread]));
      end

      // a redirect flushes the thread's FTQ and everything fetched after it
      if (drive.redirect_valid) begin
        thread = drive.redirect_thread;
        flush_due[thread]     += ftq_count[thread];
        ftq_count[thread]      = 0;
        pipe_count[thread]     = 0;
        want_redirect[thread]  = 1'b0;
        redirect_open[thread]  = 1'b1;
        redirect_cycle[thread] = cycle;
        latency_exempt[thread] = credit_hold[thread] || credit_held[thread] > 0;
        credits_by_r2[thread]  = 1'b0;
        redirects++;
      end

      // resolution in order, two blocks a cycle at most
      for (int t = 0; t < 2; t++) begin
        int resolved;
        resolved = 0;
        while (resolve_enable[t] && !want_redirect[t] && pipe_count[t] > 0 && resolved < 2
               && pipe_due[t][pipe_head[t]] <= cycle) begin
          slot = pipe_head[t];
          pipe_head[t] = (slot + 1) % PIPE_SLOTS;
          pipe_count[t]--;
          resolve_block(1'(t), pipe_block[t][slot], pipe_alloc[t][slot]);
          resolved++;
        end
      end
    endfunction

    // ==========================================================================
    // Set-up
    // ==========================================================================

    function new(fetch_predictor_model predictor, string name, int seed_value);
      model     = predictor;
      test_name = name;
      seed      = seed_value;
      depth     = model.depth();
      random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) << 17) ^ 64'(seed);
      for (int index = 0; index < test_name.len(); index++)
        random_state = (random_state ^ 64'(test_name[index])) * 64'h100000001b3;
      if (random_state == 0)
        random_state = 1;
      region[0] = 46'h0000_1234_0000 + 46'(below(4)) * 46'h10_0000;
      region[1] = 46'h0345_6780_0000 + 46'(below(4)) * 46'h10_0000;
      for (int t = 0; t < 2; t++)
        for (int index = 0; index < 8; index++)
          hot[t][index] = region[t] + 46'(index) * 46'h97 + 46'(below(16));

      cycle             = 0;
      cycle_limit       = 8000;
      checking          = 1'b0;
      reset_before      = 1'b1;
      reset_cycles      = 1;
      request_reset     = 1'b1;
      request_redirect  = 1'b0;
      request_no_record = 1'b0;
      request_credit_extra[0] = 0;
      request_credit_extra[1] = 0;
      directed_head     = 0;
      directed_count    = 0;
      window_open       = 1'b0;
      worst_latency     = 0;
      bounded_held_passes = 0;
      passes           = 0;
      blocks           = 0;
      one_block_passes = 0;
      hits             = 0;
      redirects        = 0;
      records_taken    = 0;
      write_records    = 0;
      packets_taken    = 0;
      ready_low_cycles = 0;
      for (int index = 0; index < 6; index++)
        rule_count[index] = 0;
      for (int index = 0; index < 8; index++)
        exit_type_count[index] = 0;
      judge_ports            = 1'b1;
      ftq_kept_through_reset = 1'b0;
      forbidden_inputs       = 1'b0;
      reset_too_short        = 1'b0;
      credit_without_entry   = 1'b0;
      resets                 = 0;
      shortest_reset         = 0;
      longest_reset          = 0;
      port_valid             = 1'b0;
      forget_installed();
      clear_core();
      default_knobs();
      drive = '0;
    endfunction

    function void report();
      $display("test %s seed %0d: %0d cycles, %0d passes, %0d blocks (%0d one-block passes), %0d hits",
               test_name, seed, cycle, passes, blocks, one_block_passes, hits);
      $display("redirects %0d, worst redirect latency %0d cycles, records %0d (%0d writing), packets %0d",
               redirects, worst_latency, records_taken, write_records, packets_taken);
      $display("selections by rule: redirected %0d, urgent write %0d, pass %0d, write %0d, none %0d",
               rule_count[1], rule_count[2], rule_count[3], rule_count[4], rule_count[5]);
      $display("hit exit types: %0d %0d %0d %0d %0d %0d %0d %0d, resolve_ready low %0d cycles",
               exit_type_count[0], exit_type_count[1], exit_type_count[2], exit_type_count[3],
               exit_type_count[4], exit_type_count[5], exit_type_count[6], exit_type_count[7], ready_low_cycles);
      $display("resets %0d, rst_n low for %0d to %0d cycles", resets, shortest_reset, longest_reset);
    endfunction

    // ==========================================================================
    // Cycle and directed requests
    // ==========================================================================

    function void begin_work(outputs_t sampled);
      ports = sampled;
      cycle++;
      if (cycle > cycle_limit)
        fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      if (checking)
        check_outputs();
      if (checking && $isunknown({ports.predict_valid, ports.resolve_ready, ports.predict_thread,
                                  ports.predict_block1_valid}))
        fail("control output unknown");
      // the bound of r+6 holds for a thread with two credits by cycle r+2,
      // held credits or not (interface, section 7); the model's state is
      // that of the start of this cycle
      for (int t = 0; t < 2; t++)
        if (redirect_open[t] && cycle == redirect_cycle[t] + 2)
          credits_by_r2[t] = model.credits[t] >= 2 || !model.waiting[t];
      observe_outputs();
    endfunction

    // inputs are planned, driven on the pins, then committed to the model
    function inputs_t plan();
      plan_inputs();
      return drive;
    endfunction

    function void commit();
      model.step(drive);

      if (model.last_record_taken) begin
        offer_valid    = 1'b0;
        offer_directed = 1'b0;
        if (drive.resolve_data[116]) begin
          packets_taken++;
        end else begin
          records_taken++;
          if (makes_table_write(drive.resolve_data))
            write_records++;
        end
      end
      if (drive.rst_n && model.last_rule < 6)
        rule_count[model.last_rule]++;

      // credits beyond the FTQ's own are gone once saturation has dropped them
      for (int t = 0; t < 2; t++)
        phantom[t] = phantom[t] > model.credits_lost[t] ? phantom[t] - model.credits_lost[t] : 0;

      end_of_cycle();

      // reset length, at least two cycles (interface, section 9)
      if (!drive.rst_n) begin
        reset_cycles++;
      end else if (reset_before) begin
        if (reset_cycles < 2)
          fail($sformatf("rst_n low for %0d cycle", reset_cycles));
        if (resets == 0 || reset_cycles < shortest_reset)
          shortest_reset = reset_cycles;
        if (reset_cycles > longest_reset)
          longest_reset = reset_cycles;
        resets++;
        reset_cycles = 0;
      end

      reset_before     = !drive.rst_n;
      checking         = 1'b1;
      request_reset    = 1'b0;
      request_redirect = 1'b0;
      request_no_record = 1'b0;
      request_credit_extra[0] = 0;
      request_credit_extra[1] = 0;
    endfunction

    function void redirect_now(bit thread, bit [45:0] address, bit [5:0] checkpoint);
      request_redirect            = 1'b1;
      request_redirect_thread     = thread;
      request_redirect_address    = address;
      request_redirect_checkpoint = checkpoint;
    endfunction

    function void push_record(bit [116:0] record);
      if (directed_count == 64)
        fail("directed record queue full");
      directed_record[(directed_head + directed_count) % 64] = record;
      directed_count++;
    endfunction

    function void send_packet(bit [1:0] operation, bit enable, bit [31:0] hash_seed);
      push_record(make_packet(operation, enable, hash_seed));
    endfunction

    // whether a list of block addresses fits the table without evictions
    bit [45:0] planned [128];

    function bit fits(int count);
      bit [1:0] used [512];
      bit [8:0] set;
      for (int index = 0; index < 512; index++)
        used[index] = installed[index];
      for (int index = 0; index < count; index++) begin
        set = set_of(planned[index], model.seed);
        if (used[set] == 2'b11)
          return 1'b0;
        used[set] = used[set][0] ? 2'b11 : 2'b01;
      end
      return 1'b1;
    endfunction

    function void forget_installed();
      for (int set = 0; set < 512; set++)
        installed[set] = 2'b00;
    endfunction

    function void expect_true(bit condition, string what);
      if (!condition)
        fail({"expectation failed: ", what});
    endfunction

    function void expect_event(longint count, string what);
      if (count == 0)
        fail({"case not reached: ", what});
    endfunction

    function void default_knobs();
      for (int t = 0; t < 2; t++) begin
        fetch_enable[t]   = 1'b1;
        fetch_period[t]   = 1;
        pipe_limit[t]     = 40;
        resolve_enable[t] = 1'b1;
        credit_hold[t]    = 1'b0;
        fetch_hold[t]     = 1'b0;
      end
      fetch_width          = 2;
      resolve_latency_min  = 6;
      resolve_latency_span = 16;
      redirect_per_mille   = 8;
      far_per_mille        = 60;
      records_on           = 1'b1;
      random_records       = 1'b0;
      write_one_in         = 16;
    endfunction

    function void random_phase();
      default_knobs();
      redirect_per_mille = 5 + below(80);
      far_per_mille      = below(200);
      random_records     = chance(300);
      records_on         = !chance(100);
      write_one_in       = 2 + below(15);
      resolve_latency_min  = 2 + below(10);
      resolve_latency_span = 1 + below(30);
      case (below(5))
        0: begin
          fetch_width     = 1;
          fetch_period[0] = 1 + below(3);
          fetch_period[1] = 1 + below(3);
        end
        1: fetch_enable[below(2)] = 1'b0;
        default: ;
      endcase
    endfunction

  endclass

endpackage
