# ----------------------------------------------------------------------------
# bench.patch  -  thread enables in the testbench, run thread_enable
# ----------------------------------------------------------------------------
--- a/tb/fetch_predictor_env.sv
+++ b/tb/fetch_predictor_env.sv
@@ -172,6 +172,7 @@
     longint    redirects;
     longint    records_taken;
     longint    write_records;
+    longint    trained [2];
     longint    packets_taken;
     longint    ready_low_cycles;
     longint    window_start;
@@ -826,6 +827,8 @@
       redirects        = 0;
       records_taken    = 0;
       write_records    = 0;
+      trained[0]       = 0;
+      trained[1]       = 0;
       packets_taken    = 0;
       ready_low_cycles = 0;
       for (int index = 0; index < 6; index++)
@@ -890,6 +893,11 @@
     endfunction
 
     function void commit();
+      // records that train, by thread
+      if (drive.rst_n && model.train_valid && !model.train_data[116] && !model.sweep_active()
+          && model.thread_enable[model.train_data[115]])
+        trained[model.train_data[115]]++;
+
       model.step(drive);
 
       if (model.last_record_taken) begin
@@ -953,6 +961,15 @@
       push_record(make_packet(operation, enable, hash_seed));
     endfunction
 
+    // Operation 3 takes bit 112 + t as thread t's enable. The rest of the
+    // seed field is not used by it and carries fill.
+    function void send_thread_enable(bit [1:0] enables, bit [31:0] fill = '0);
+      bit [116:0] packet;
+      packet      = make_packet(2'd3, enables[1], fill);
+      packet[112] = enables[0];
+      push_record(packet);
+    endfunction
+
     // whether a list of block addresses fits the table without evictions
     bit [45:0] planned [128];
 
--- a/tb/fetch_predictor_tb.sv
+++ b/tb/fetch_predictor_tb.sv
@@ -130,6 +130,7 @@
       resolve_data           = planned.resolve_data;
       predict_credit_thread0 = planned.credit_thread0;
       predict_credit_thread1 = planned.credit_thread1;
+      note_configuration();
       env.commit();
       ->cycle_end;
     end
@@ -603,8 +604,10 @@
         env.send_packet(2'd2, 1'b0, env.random_word());
       else if (forbidden)
         queue_record(env.random_record());
+      else if (index == 3)
+        env.send_packet(2'd1, 1'b0, env.random_word());
       else
-        env.send_packet(index == 3 ? 2'd1 : 2'd3, 1'b0, env.random_word());
+        env.send_thread_enable(2'b11, env.random_word());
       step();
     end
     env.send_packet(2'd0, 1'b1, '0);
@@ -835,10 +838,10 @@
     wait_records(60);
     run(20);
 
-    // prediction enable off and on
+    // prediction enable off and on, both threads enabled between
     env.send_packet(2'd0, 1'b0, '0);
     run(30);
-    env.send_packet(2'd3, 1'b1, env.random_word());
+    env.send_thread_enable(2'b11, env.random_word());
     run(10);
     env.send_packet(2'd0, 1'b1, '0);
     run(30);
@@ -1140,7 +1143,10 @@
           operation = 2'(env.below(4));
           enable    = env.chance(700);
           hash_seed = env.chance(500) ? env.random_word() : model.seed;
-          env.send_packet(operation, enable, hash_seed);
+          if (operation == 2'd3)
+            env.send_thread_enable(2'b11, hash_seed);
+          else
+            env.send_packet(operation, enable, hash_seed);
         end
         env.credit_hold[0] = env.chance(50) ? !env.credit_hold[0] : env.credit_hold[0];
         step();
@@ -1148,6 +1154,11 @@
       env.credit_hold[0] = 1'b0;
     end
     env.expect_event(env.rule_count[1], "redirected pass selected");
+    env.expect_event(env.trained[0], "records of thread 0 trained");
+    env.expect_event(env.trained[1], "records of thread 1 trained");
+    $display("trained records: thread 0 %0.1f%%, thread 1 %0.1f%%",
+             100.0 * real'(env.trained[0]) / real'(env.trained[0] + env.trained[1]),
+             100.0 * real'(env.trained[1]) / real'(env.trained[0] + env.trained[1]));
   endtask
 
   // ==========================================================================
@@ -1448,6 +1459,425 @@
   endtask
 
   // ==========================================================================
+  // Thread enables
+  // ==========================================================================
+
+  // Thread enables and packet sweeps as the design takes them on the link,
+  // kept by the bench itself, so that the checks below judge the design's
+  // ports without the model.
+  localparam int ENABLE_CHANGES = 16;
+
+  longint enable_cycle [2][ENABLE_CHANGES];
+  bit     enable_value [2][ENABLE_CHANGES];
+  int     enable_count [2];
+  bit     enable_before [2] = '{1'b1, 1'b1};
+  longint sweep_training = -1000;
+
+  // A packet taken in this cycle trains in the next one. The reset sweep
+  // counts from the last cycle with rst_n low, as a packet's from its
+  // training cycle.
+  function automatic void note_configuration();
+    bit taken;
+    if (!planned.rst_n) begin
+      for (int t = 0; t < 2; t++) begin
+        enable_count[t]  = 0;
+        enable_before[t] = 1'b1;
+      end
+      sweep_training = env.cycle + 1;
+      return;
+    end
+    taken = planned.resolve_valid && env.ports.resolve_ready === 1'b1;
+    if (!taken || !planned.resolve_data[116])
+      return;
+    case (planned.resolve_data[115:114])
+      2'd1, 2'd2: sweep_training = env.cycle + 1;
+      2'd3: begin
+        for (int t = 0; t < 2; t++) begin
+          if (enable_count[t] == ENABLE_CHANGES) begin
+            enable_before[t] = enable_value[t][0];
+            for (int index = 0; index < ENABLE_CHANGES - 1; index++) begin
+              enable_cycle[t][index] = enable_cycle[t][index + 1];
+              enable_value[t][index] = enable_value[t][index + 1];
+            end
+            enable_count[t]--;
+          end
+          enable_cycle[t][enable_count[t]] = env.cycle + 1;
+          enable_value[t][enable_count[t]] = planned.resolve_data[112 + t];
+          enable_count[t]++;
+        end
+      end
+      default: ;
+    endcase
+  endfunction
+
+  // Enable of a thread in force in a cycle
+  function automatic bit enabled_in(bit thread, longint in_cycle);
+    for (int index = enable_count[thread] - 1; index >= 0; index--)
+      if (enable_cycle[thread][index] < in_cycle)
+        return enable_value[thread][index];
+    return enable_before[thread];
+  endfunction
+
+  function automatic longint last_enable_cycle(bit thread);
+    return enable_count[thread] > 0 ? enable_cycle[thread][enable_count[thread] - 1] : -1;
+  endfunction
+
+  function automatic bit sweep_in(longint in_cycle);
+    return in_cycle > sweep_training && in_cycle <= sweep_training + SWEEP_CYCLES;
+  endfunction
+
+  function automatic bit no_read_block(port_block_t block);
+    return block.hit === 1'b0 && block.way === 1'b0 && block.counters === 6'b0 && block.exit_slot === 4'd15
+           && block.exit_type === EXIT_NONE && block.successor === block.start + 46'd16;
+  endfunction
+
+  // A read block of these cases hits or shows counters other than 0
+  function automatic bit read_block(port_block_t block);
+    return block.hit !== 1'b0 || block.counters !== 6'b0;
+  endfunction
+
+  // Each block of the given threads on the ports is a read block exactly
+  // when its thread was enabled and no sweep was active in the cycle before
+  // its lookup. Block 0 is looked up two cycles before the port, block 1 one
+  // cycle before.
+  longint reference_lookup = -1;
+  bit     reference_thread;
+  bit     reference_seen;
+
+  function automatic void judge_pass(bit [1:0] threads);
+    longint      lookup;
+    longint      since;
+    port_block_t block;
+    bit          thread;
+    if (!env.port_valid || !threads[env.port_thread])
+      return;
+    thread = env.port_thread;
+    for (int index = 0; index < (env.port_two ? 2 : 1); index++) begin
+      lookup = env.cycle - 2 + index;
+      block  = env.port_block[index];
+      since  = lookup - last_enable_cycle(thread);
+      if (index == 0 && lookup == reference_lookup && thread == reference_thread)
+        reference_seen = 1'b1;
+      if (sweep_in(lookup - 1)) begin
+        if (read_block(block))
+          env.fail($sformatf("block of thread %0d reads the tables during a sweep", thread));
+      end else if (!enabled_in(thread, lookup - 1)) begin
+        if (read_block(block))
+          env.fail($sformatf("block of disabled thread %0d reads the tables, looked up %0d cycles after the packet's training cycle",
+                             thread, since));
+      end else if (!read_block(block)) begin
+        env.fail($sformatf("block of enabled thread %0d is a no-read block, looked up %0d cycles after the packet's training cycle",
+                           thread, since));
+      end
+      if (!read_block(block) && !no_read_block(block))
+        env.fail($sformatf("no-read block of thread %0d is not a full block with way 0 and counters 0: %s",
+                           thread, env.describe(block)));
+    end
+  endfunction
+
+  task automatic judge_reads(bit [1:0] threads, int cycles);
+    repeat (cycles) begin
+      step();
+      judge_pass(threads);
+    end
+  endtask
+
+  // enable bits of a packet that disables one thread
+  function automatic bit [1:0] without(bit thread);
+    return thread ? 2'b01 : 2'b10;
+  endfunction
+
+  // Blocks in sets that no directed entry uses, one set each, kept from
+  // later entries
+  task automatic free_blocks(bit [45:0] base, int count, output bit [45:0] start [8]);
+    bit [8:0] set;
+    bit       clear;
+    do begin
+      base += 46'h10;
+      clear = 1'b1;
+      for (int index = 0; index < count; index++) begin
+        start[index] = base + 46'(index) * 46'h130;
+        set = set_of(start[index], model.seed);
+        if (env.installed[set] != 2'b00)
+          clear = 1'b0;
+        for (int other = 0; other < index; other++)
+          if (set_of(start[other], model.seed) == set)
+            clear = 1'b0;
+      end
+    end while (!clear);
+    for (int index = 0; index < count; index++)
+      env.installed[set_of(start[index], model.seed)] = 2'b11;
+  endtask
+
+  // record that allocates its block in way 0
+  function automatic bit [116:0] allocating(bit thread, bit [45:0] start);
+    return make_record(thread, env.recent_checkpoint(thread), start, start + 46'h40, 4'd5, EXIT_JUMP,
+                       1'b1, 1'b1, 1'b0, 1'b0, 6'b010101);
+  endfunction
+
+  task automatic look_up(bit thread, bit [45:0] start, output port_block_t found);
+    redirect(thread, start, env.recent_checkpoint(thread));
+    wait_port_block(thread, start, 20, found);
+  endtask
+
+  // A pass of the thread is selected, so its block 0 is looked up in the
+  // next cycle and that of its next pass two cycles later. The packet is
+  // queued offset + 1 cycles on, is taken in the cycle after and trains in
+  // the one after that: in cycle n + offset, where n is that next lookup.
+  task automatic packet_at(bit thread, int offset, bit [1:0] enables);
+    int waited;
+    waited = 0;
+    do begin
+      step();
+      if (++waited > 20)
+        env.fail($sformatf("no pass of thread %0d selected", thread));
+    end while (!(model.stage0.valid && model.stage0.thread == thread && !model.stage0.dropped));
+    reference_lookup = env.cycle + 3;
+    reference_thread = thread;
+    reference_seen   = 1'b0;
+    repeat (offset + 1) begin
+      step();
+      judge_pass(2'b11);
+    end
+    env.send_thread_enable(enables);
+    judge_reads(2'b11, 16);
+    env.expect_true(last_enable_cycle(thread) == reference_lookup + offset,
+                    $sformatf("operation-3 packet trains in cycle n%s%0d of a pass of thread %0d",
+                              offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, thread));
+    env.expect_true(reference_seen, $sformatf("pass of thread %0d looks up block 0 in cycle n", thread));
+  endtask
+
+  // The thread runs on a block that jumps to itself, so its read blocks
+  // hit; once disabled, it runs on through full blocks. The packets train
+  // in cycle n-1, n, n+1 or n+2 around a lookup of the thread in cycle n.
+  task automatic enable_around_lookup(bit thread, bit [45:0] loop, int offset);
+    redirect(thread, loop, env.recent_checkpoint(thread));
+    judge_reads(2'b11, 10);
+    packet_at(thread, offset, without(thread));
+    packet_at(thread, offset, 2'b11);
+  endtask
+
+  // Records of both threads about a short disable of one of them, with
+  // passes of both running: only those that train while their own thread
+  // is disabled are discarded.
+  task automatic discard_in_traffic(bit thread);
+    port_block_t found;
+    bit [45:0]   start [8];
+    free_blocks(env.region[thread] + 46'h5000, 4, start);
+    queue_record(allocating(thread, start[0]));
+    env.send_thread_enable(without(thread));
+    queue_record(allocating(thread, start[1]));
+    queue_record(allocating(!thread, start[2]));
+    env.send_thread_enable(2'b11);
+    queue_record(allocating(thread, start[3]));
+    judge_reads(2'b11, 12);
+    wait_records(60);
+
+    look_up(thread, start[0], found);
+    env.expect_true(found.hit === 1'b1 && found.way === 1'b0, "record trained before its thread's disable writes the table");
+    look_up(thread, start[1], found);
+    env.expect_true(found.hit === 1'b0, "record trained while its thread is disabled is discarded");
+    look_up(!thread, start[2], found);
+    env.expect_true(found.hit === 1'b1 && found.way === 1'b0, "record of the other thread trains while one thread is disabled");
+    look_up(thread, start[3], found);
+    env.expect_true(found.hit === 1'b1 && found.way === 1'b0, "record trained after its thread's enable writes the table");
+  endtask
+
+  // Three allocating records of the thread fill the table-write queue, and
+  // the packet that disables the thread follows them. The queued writes
+  // still reach the tables. The next record of the thread is discarded, and
+  // resolve_ready is low in its training cycle, as in release 1.2, since it
+  // counts the write that the record would have queued.
+  task automatic writes_queued_at_disable(bit thread);
+    port_block_t found;
+    bit [45:0]   start [8];
+    int          queued;
+    int          waited;
+    free_blocks(env.region[thread] + 46'h7400, 4, start);
+    for (int index = 0; index < 3; index++)
+      queue_record(allocating(thread, start[index]));
+    env.send_thread_enable(without(thread));
+    queue_record(allocating(thread, start[3]));
+    waited = 0;
+    while (!(model.train_valid && model.train_data[116])) begin
+      step();
+      judge_pass(2'b11);
+      if (++waited > 40)
+        env.fail("packet after queued writes not taken");
+    end
+    queued = model.queue_count;
+    $display("queued writes: %0d in the queue when thread %0d is disabled", queued, thread);
+    env.expect_true(queued == 3, $sformatf("three writes queued when the thread is disabled, %0d", queued));
+    step();
+    judge_pass(2'b11);
+    env.expect_true(model.queue_count == 3, "three writes still queued when the next record trains");
+    step();
+    judge_pass(2'b11);
+    env.expect_true(resolve_ready === 1'b0, "resolve_ready low in the training cycle of a discarded record");
+    judge_reads(2'b11, 16);
+    wait_records(60);
+    env.send_thread_enable(2'b11);
+    judge_reads(2'b11, 8);
+
+    for (int index = 0; index < 3; index++) begin
+      look_up(thread, start[index], found);
+      env.expect_true(found.hit === 1'b1 && found.way === 1'b0, "write queued before its thread's disable reaches the table");
+    end
+    look_up(thread, start[3], found);
+    env.expect_true(found.hit === 1'b0, "record trained while its thread is disabled is discarded");
+  endtask
+
+  // Block Y is predicted while its thread is disabled, as a no-read block,
+  // and its record trains after the enable. Y shares its set with X, which
+  // is in way 0 while way 1 is free. The record trains as a miss to way 0
+  // with counters 0: Y replaces X, and Y's counters go to 0 on a not-taken
+  // conditional. Fetch is stalled, so checkpoint 20 is not reused before Y
+  // is looked up again with the same history.
+  task automatic no_read_blocks_after_enable(bit thread);
+    port_block_t found;
+    port_block_t first;
+    bit [45:0]   x;
+    bit [45:0]   y;
+    bit [8:0]    set;
+
+    x = env.region[thread] + 46'h4800;
+    do begin
+      x += 46'h10;
+      set = set_of(x, model.seed);
+    end while (env.installed[set] != 2'b00);
+    // bits 9 and 18 cancel in the set and not in the tag
+    y = x ^ (46'd1 << 9) ^ (46'd1 << 18);
+    install(x, 4'd3, EXIT_JUMP, x + 46'h40);
+    env.installed[set] = 2'b11;
+    wait_records(40);
+    look_up(thread, x, found);
+    env.expect_true(found.hit === 1'b1 && found.way === 1'b0, "X hits in way 0");
+
+    env.fetch_enable[thread] = 1'b0;
+    env.send_thread_enable(without(thread));
+    wait_taken(20);
+    run(2);
+    redirect(thread, y, 6'd20);
+    wait_port_block(thread, y, 20, first);
+    env.expect_true(no_read_block(first) && first.checkpoint === 6'd21,
+                    "block of a disabled thread is a no-read block with the next tag");
+    env.send_thread_enable(2'b11);
+    wait_taken(20);
+    run(2);
+    queue_record(make_record(thread, first.checkpoint, y, y + 46'h24, 4'd6, EXIT_CONDITIONAL, 1'b0, 1'b0,
+                             first.hit, first.way, first.counters));
+    wait_records(40);
+
+    look_up(thread, x, found);
+    env.expect_true(found.hit === 1'b0 && found.way === 1'b1,
+                    "record of a no-read block trains as a miss to way 0, which held another block");
+    redirect(thread, y, 6'd20);
+    wait_port_block(thread, y, 20, found);
+    env.expect_true(found.hit === 1'b1 && found.way === 1'b0 && found.exit_type === EXIT_CONDITIONAL
+                    && found.counters === 6'b0 && found.successor === y + 46'd7,
+                    "record of a no-read block writes way 0 and trains its counters from 0");
+    env.fetch_enable[thread] = 1'b1;
+    judge_reads(2'b11, 20);
+  endtask
+
+  // Entries in table row 0 of both halves (sets 0 and 256, both ways of
+  // set 0), then an invalidate while the thread is disabled. The thread
+  // stays disabled through the sweep, and every entry misses afterwards.
+  task automatic invalidate_while_disabled(bit thread);
+    port_block_t found;
+    bit [45:0]   row [3];
+    bit [45:0]   base;
+    bit [8:0]    row_set [3] = '{9'd0, 9'd0, 9'd256};
+
+    base = env.region[!thread] + 46'h6c000;
+    for (int index = 0; index < 3; index++) begin
+      row[index] = base + 46'(index) * 46'h400000;
+      row[index][8:0] = row_set[index] ^ row[index][17:9] ^ row[index][26:18] ^ model.seed[8:0];
+    end
+    env.expect_true(env.installed[0] == 2'b00 && env.installed[256] == 2'b00, "table row 0 free of directed entries");
+    for (int index = 0; index < 3; index++)
+      install(row[index], 4'(index + 2), EXIT_JUMP, row[index] + 46'h80);
+    wait_records(40);
+    for (int index = 0; index < 3; index++) begin
+      look_up(!thread, row[index], found);
+      env.expect_true(found.hit === 1'b1, "block in table row 0 hits before the invalidate");
+    end
+
+    env.send_thread_enable(without(thread));
+    judge_reads(2'b11, 10);
+    env.send_packet(2'd1, 1'b0, '0);
+    judge_reads(2'b11, 100);
+    wait_sweep_end();
+    judge_reads(2'b01 << thread, 30);
+    env.send_thread_enable(2'b11);
+    judge_reads(2'b01 << thread, 10);
+
+    for (int index = 0; index < 3; index++) begin
+      look_up(thread, row[index], found);
+      env.expect_true(found.hit === 1'b0 && found.counters === 6'b010101,
+                      "block in table row 0 misses after the sweep of an invalidate, with counters of 1");
+    end
+  endtask
+
+  // Operation 3 in the middle of a sweep is applied: thread 0, disabled
+  // before the invalidate, is enabled during its sweep and thread 1 is
+  // disabled. After the sweep, thread 0's blocks read and its records
+  // train, and thread 1's do neither.
+  task automatic enable_during_sweep();
+    port_block_t found;
+    bit [45:0]   start [8];
+    env.send_thread_enable(2'b10);
+    judge_reads(2'b11, 10);
+    env.send_packet(2'd1, 1'b0, '0);
+    judge_reads(2'b11, 60);
+    env.expect_true(model.sweep_active(), "sweep active at the operation-3 packet");
+    env.send_thread_enable(2'b01);
+    judge_reads(2'b11, 60);
+    wait_sweep_end();
+    judge_reads(2'b11, 30);
+
+    free_blocks(env.region[0] + 46'h3800, 2, start);
+    queue_record(allocating(1'b0, start[0]));
+    queue_record(allocating(1'b1, start[1]));
+    wait_records(40);
+    look_up(1'b0, start[0], found);
+    env.expect_true(found.hit === 1'b1, "record of a thread enabled during a sweep trains after it");
+    env.send_thread_enable(2'b11);
+    judge_reads(2'b11, 10);
+    look_up(1'b1, start[1], found);
+    env.expect_true(found.hit === 1'b0, "record of a thread disabled during a sweep is discarded after it");
+  endtask
+
+  task automatic test_thread_enable();
+    bit [45:0] loop [2];
+    apply_reset(0);
+    env.records_on         = 1'b0;
+    env.redirect_per_mille = 0;
+    redirect(0, env.home_address(0), 6'd0);
+    redirect(1, env.home_address(1), 6'd0);
+    wait_sweep_end();
+    for (int t = 0; t < 2; t++) begin
+      loop[t] = env.region[t] + 46'h5550;
+      install(loop[t], 4'd7, EXIT_JUMP, loop[t]);
+    end
+    wait_records(40);
+
+    for (int t = 0; t < 2; t++)
+      for (int offset = -1; offset <= 2; offset++)
+        enable_around_lookup(1'(t), loop[t], offset);
+    discard_in_traffic(0);
+    discard_in_traffic(1);
+    writes_queued_at_disable(1);
+    no_read_blocks_after_enable(0);
+    invalidate_while_disabled(1);
+    enable_during_sweep();
+
+    env.records_on         = 1'b1;
+    env.redirect_per_mille = 8;
+    run(300);
+  endtask
+
+  // ==========================================================================
   // Short run for the four-state simulator
   // ==========================================================================
 
@@ -1523,6 +1953,7 @@
       "random":           test_random();
       "forbidden_inputs": test_forbidden_inputs();
       "hazards":          test_hazards();
+      "thread_enable":    test_thread_enable();
       "short":            test_short();
       default:            env.fail({"unknown test ", test_name});
     endcase
