// ============================================================================
// fetch_predictor_tb.sv         Self-checking testbench of the predictor
// ============================================================================

`timescale 1ns/1ps

module fetch_predictor_tb;

  import fetch_predictor_model_pkg::*;
  import fetch_predictor_env_pkg::*;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================

  real period_ns;
  logic clk;

  logic         rst_n;
  logic         redirect_valid;
  logic         redirect_thread;
  logic [47:2]  redirect_address;
  logic [5:0]   redirect_checkpoint;
  logic         resolve_valid;
  logic [116:0] resolve_data;
  logic         resolve_ready;
  logic         predict_valid;
  logic         predict_thread;
  logic         predict_block1_valid;
  logic [47:2]  predict_block0_start;
  logic [47:2]  predict_block0_successor;
  logic [3:0]   predict_block0_exit_slot;
  logic [2:0]   predict_block0_exit_type;
  logic [5:0]   predict_block0_checkpoint;
  logic         predict_block0_hit;
  logic         predict_block0_way;
  logic [5:0]   predict_block0_counters;
  logic [47:2]  predict_block1_start;
  logic [47:2]  predict_block1_successor;
  logic [3:0]   predict_block1_exit_slot;
  logic [2:0]   predict_block1_exit_type;
  logic [5:0]   predict_block1_checkpoint;
  logic         predict_block1_hit;
  logic         predict_block1_way;
  logic [5:0]   predict_block1_counters;
  logic [4:0]   predict_credit_thread0;
  logic [4:0]   predict_credit_thread1;
  logic         scan_enable;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  fetch_predictor dut (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .redirect_valid            (redirect_valid),
    .redirect_thread           (redirect_thread),
    .redirect_address          (redirect_address),
    .redirect_checkpoint       (redirect_checkpoint),
    .resolve_valid             (resolve_valid),
    .resolve_data              (resolve_data),
    .resolve_ready             (resolve_ready),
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
    .predict_block1_counters   (predict_block1_counters),
    .predict_credit_thread0    (predict_credit_thread0),
    .predict_credit_thread1    (predict_credit_thread1),
    .scan_enable               (scan_enable),
    .scan_in                   (scan_in),
    .scan_out                  (scan_out)
  );

  fetch_predictor_model model;
  predictor_environment env;

  // ==========================================================================
  // One cycle
  // ==========================================================================

  function automatic outputs_t sample();
    outputs_t sampled;
    sampled.resolve_ready        = resolve_ready;
    sampled.predict_valid        = predict_valid;
    sampled.predict_thread       = predict_thread;
    sampled.predict_block1_valid = predict_block1_valid;
    sampled.block0 = {predict_block0_start, predict_block0_successor, predict_block0_exit_slot,
                      predict_block0_exit_type, predict_block0_checkpoint, predict_block0_hit,
                      predict_block0_way, predict_block0_counters};
    sampled.block1 = {predict_block1_start, predict_block1_successor, predict_block1_exit_slot,
                      predict_block1_exit_type, predict_block1_checkpoint, predict_block1_hit,
                      predict_block1_way, predict_block1_counters};
    return sampled;
  endfunction

  // Every cycle is handled in its middle: the outputs are checked, then the
  // inputs that the running case set up are driven. A case waits for the end
  // of a cycle and then sets up the next one. Nothing is done at time 0,
  // where the clock's first value can look like a falling edge in a
  // four-state simulator. The drive is the value that plan() returns,
  // because Verilator was seen to read part of a wide member of the object
  // ahead of the call.
  event    cycle_end;
  inputs_t planned;

  always @(negedge clk) begin
    if (env != null && $realtime > 0) begin
      env.begin_work(sample());
      planned = env.plan();
      rst_n                  = planned.rst_n;
      redirect_valid         = planned.redirect_valid;
      redirect_thread        = planned.redirect_thread;
      redirect_address       = planned.redirect_address;
      redirect_checkpoint    = planned.redirect_checkpoint;
      resolve_valid          = planned.resolve_valid;
      resolve_data           = planned.resolve_data;
      predict_credit_thread0 = planned.credit_thread0;
      predict_credit_thread1 = planned.credit_thread1;
      env.commit();
      ->cycle_end;
    end
  end

  task automatic step();
    @(cycle_end);
  endtask

  task automatic run(int count);
    repeat (count)
      step();
  endtask

  // ==========================================================================
  // Directed stimulus tasks
  // ==========================================================================

  task automatic reset_for(int count);
    repeat (count) begin
      env.request_reset = 1'b1;
      step();
    end
  endtask

  task automatic redirect(bit thread, bit [45:0] address, bit [5:0] checkpoint);
    env.redirect_now(thread, address, checkpoint);
    step();
  endtask

  // redirect to a hot address, naming one of the thread's unresolved blocks
  function automatic void request_home(bit thread);
    bit [45:0] address;
    address = env.home_address(thread);
    env.redirect_now(thread, address, env.recent_checkpoint(thread));
  endfunction

  task automatic redirect_home(bit thread);
    request_home(thread);
    step();
  endtask

  task automatic queue_record(bit [116:0] record);
    while (env.directed_count == 64)
      step();
    env.push_record(record);
  endtask

  // Directed records are all taken, and their table writes have landed. A
  // queued write leaves within about ten cycles of reaching the head.
  task automatic wait_records(int limit);
    int waited;
    waited = 0;
    while (env.directed_count > 0 || env.offer_directed) begin
      step();
      if (++waited > limit)
        env.fail("directed records not taken in time");
    end
    waited = 0;
    while ((model.train_valid || model.queue_count > 0 || model.landing_valid) && waited < 48) begin
      step();
      waited++;
    end
    run(2);
  endtask

  task automatic wait_sweep_end();
    step();
    while (model.sweep_active())
      step();
    run(2);
    env.forget_installed();
  endtask

  // Table entry through an allocating record, in a way left free by earlier
  // ones. The record names checkpoint 0 of thread 1, so a conditional entry
  // also trains the counters of that checkpoint's history.
  task automatic install(bit [45:0] start, bit [3:0] exit_slot, bit [2:0] exit_type, bit [45:0] target);
    bit [8:0] set;
    bit       way;
    set = set_of(start, model.seed);
    if (env.installed[set] == 2'b11)
      env.fail($sformatf("directed table entries collide in set %0d", set));
    way = env.installed[set][0];
    env.installed[set] = env.installed[set] | (way ? 2'b10 : 2'b01);
    queue_record(make_record(1'b1, 6'd0, start, target, exit_slot, exit_type, 1'b1, 1'b1,
                             1'b0, way, 6'b010101));
  endtask

  // Three chained blocks at each hot address of both threads, with exits to
  // other hot addresses, so that paths close into loops. Blocks whose set is
  // already taken by two directed entries are left out.
  task automatic install_program();
    bit [45:0] start;
    bit [3:0]  exit_slot;
    bit [2:0]  exit_type;
    for (int t = 0; t < 2; t++) begin
      for (int index = 0; index < 8; index++) begin
        start = env.hot[t][index];
        for (int level = 0; level < 3; level++) begin
          exit_slot = 4'(env.below(16));
          exit_type = level == 2 ? EXIT_JUMP : env.random_exit();
          if (env.installed[set_of(start, model.seed)] != 2'b11)
            install(start, exit_slot, exit_type, env.hot[t][env.below(8)]);
          start = start + 46'(exit_slot) + 46'd1;
        end
      end
    end
    wait_records(400);
  endtask

  // wait for a delivered block of a thread that starts at an address
  task automatic wait_block(bit thread, bit [45:0] start, int limit, output block_t found);
    int waited;
    waited = 0;
    forever begin
      step();
      if (env.seen_valid && env.seen_thread == thread) begin
        for (int index = 0; index < (env.seen_two ? 2 : 1); index++) begin
          if (env.seen_block[index].start == start) begin
            found = env.seen_block[index];
            return;
          end
        end
      end
      waited++;
      if (waited > limit)
        env.fail($sformatf("no block of thread %0d at %0h within %0d cycles", thread, start, limit));
    end
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  task automatic test_workload();
    int measured;
    reset_for(3);
    redirect(0, env.home_address(0), 6'd0);
    redirect(1, env.home_address(1), 6'd0);
    wait_sweep_end();
    install_program();
    run(200);

    env.window_open      = 1'b1;
    env.window_start     = env.cycle;
    env.window_blocks    = 0;
    env.window_ready_low = 0;
    measured = 3000;
    run(measured);
    env.window_open = 1'b0;

    $display("FIGURE blocks_per_cycle %0.3f", real'(env.window_blocks) / real'(measured));
    $display("resolve_ready low in %0.2f%% of %0d cycles", 100.0 * real'(env.window_ready_low) / real'(measured), measured);
    env.expect_true(real'(env.window_blocks) / real'(measured) >= 1.8, "at least 1.8 blocks per cycle");
  endtask

  // ==========================================================================
  // Redirects
  // ==========================================================================

  // Redirect of thread 0 with one of its passes on the port in cycle r+place
  // (place -1 to 2), and with its held credits returned in that cycle. The
  // model's state between cycles shows where the thread's passes are.
  task automatic redirect_against_pass(int place, bit with_credit);
    int  waited;
    bit  found;
    waited = 0;
    env.credit_hold[0] = with_credit;
    run(6);
    forever begin
      case (place)
        -1, 0:   found = model.predict_valid && model.predict_thread == 0;
        1:       found = model.stage1.valid && model.stage1.thread == 0 && !model.stage1.dropped;
        default: found = model.stage0.valid && model.stage0.thread == 0 && !model.stage0.dropped;
      endcase
      if (found && env.last_of_valid[0])
        break;
      step();
      if (++waited > 200)
        env.fail("pass of thread 0 not seen for a redirect");
    end

    if (place <= 0)
      env.credit_hold[0] = 1'b0;
    if (place >= 0)
      env.redirect_now(0, env.home_address(0), env.last_of[0].checkpoint);
    step();
    if (place < 0) begin
      redirect(0, env.home_address(0), env.last_of[0].checkpoint);
    end else if (place > 0) begin
      repeat (place - 1)
        step();
      env.credit_hold[0] = 1'b0;
      step();
    end
    run(12);
  endtask

  task automatic test_redirects();
    block_t found;
    bit [45:0] call_site;
    bit [45:0] unknown;
    bit [45:0] callee;
    bit [45:0] chain [64];
    bit [45:0] return_block;
    bit [45:0] base;
    block_t    oldest;
    longint    start_allocations;

    reset_for(4);
    env.records_on = 1'b0;
    wait_sweep_end();

    // call in a block the table does not know: the return that follows the
    // redirect takes the outer return address
    call_site = env.region[0] + 46'h100;
    unknown   = env.region[0] + 46'h2340;
    callee    = env.region[0] + 46'h1a80;
    install(call_site, 4'd2, EXIT_CALL, unknown);
    install(callee, 4'd0, EXIT_RETURN, env.region[0]);
    wait_records(100);
    redirect(0, call_site, 6'd0);
    wait_block(0, unknown, 40, found);
    env.expect_true(!found.hit, "block with the unknown call misses");
    redirect(0, callee, found.checkpoint);
    wait_block(0, callee, 20, found);
    env.expect_true(found.hit && found.exit_type == EXIT_RETURN && found.successor == call_site + 46'd3,
                "return after an unknown call predicts the outer return address");

    // redirect to the oldest of 64 outstanding blocks, each a call
    base = env.region[0] + 46'h8000;
    do begin
      base += 46'h10;
      for (int index = 0; index < 64; index++)
        env.planned[index] = base + 46'(index) * 46'h40;
      env.planned[64] = base - 46'h100;
    end while (!env.fits(65));
    for (int index = 0; index < 64; index++)
      chain[index] = env.planned[index];
    return_block = env.planned[64];
    for (int index = 0; index < 64; index++)
      install(chain[index], 4'(index % 8), index % 2 ? EXIT_INDIRECT_CALL : EXIT_CALL,
              chain[(index + 1) % 64]);
    install(return_block, 4'd1, EXIT_RETURN, env.region[0]);
    wait_records(400);
    env.resolve_enable[0] = 1'b0;
    env.pipe_limit[0]     = 48;
    redirect(0, chain[0], 6'd0);
    step();
    start_allocations = model.allocations[0];
    wait_block(0, chain[0], 20, oldest);
    run(120);
    env.expect_true(model.allocations[0] - start_allocations == 64, "64 blocks outstanding");
    env.expect_true(model.credits[0] == 0, "no credit left with 64 blocks outstanding");
    redirect(0, return_block, oldest.checkpoint);
    wait_block(0, return_block, 20, found);
    env.expect_true(found.hit && found.successor == chain[0] + 46'd1,
                "redirect to the oldest of 64 blocks restores its return stack");
    env.resolve_enable[0] = 1'b1;
    env.pipe_limit[0]     = 40;
    run(40);

    // thread 1 joins, background records resume
    redirect(1, env.home_address(1), 6'd0);
    env.records_on = 1'b1;
    run(300);

    // redirect against each stage of a pass, with and without a credit
    // return of the same thread in the matching cycle
    for (int place = -1; place <= 2; place++) begin
      redirect_against_pass(place, 1'b0);
      redirect_against_pass(place, 1'b1);
    end

    // both threads redirected in consecutive cycles, in both orders
    for (int first = 0; first < 2; first++) begin
      run(9);
      redirect(1'(first), env.home_address(1'(first)), env.last_of[first].checkpoint);
      redirect_home(1'(!first));
      run(12);
    end

    // both threads waiting at once: thread 0 has no credit when redirected
    env.fetch_enable[0] = 1'b0;
    run(40);
    redirect_home(0);
    redirect_home(1);
    env.fetch_enable[0] = 1'b1;
    run(20);

    // a redirect of a thread whose redirect is still waiting, and one that
    // replaces a redirected pass already started
    env.fetch_enable[1] = 1'b0;
    run(40);
    redirect_home(1);
    redirect_home(1);
    env.fetch_enable[1] = 1'b1;
    run(1);
    redirect_home(1);
    run(2);
    redirect_home(1);
    run(30);

    // busy redirect traffic
    env.redirect_per_mille = 60;
    run(500);
    env.expect_event(env.rule_count[1], "redirected pass selected");
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  // redirect, record and credits in each of the first four cycles after reset
  task automatic transfers_after_reset();
    bit        thread;
    bit [45:0] address;
    bit [5:0]  checkpoint;
    for (int index = 0; index < 4; index++) begin
      thread     = index % 2 == 1;
      address    = env.home_address(thread);
      checkpoint = 6'(env.below(64));
      env.redirect_now(thread, address, checkpoint);
      env.request_credit_extra[0] = 1 + env.below(3);
      env.request_credit_extra[1] = 1 + env.below(3);
      if (index == 1)
        env.send_packet(2'd0, 1'b0, '0);
      else if (index == 2)
        env.send_packet(2'd2, 1'b0, env.random_word());
      else
        queue_record(env.random_record());
      step();
    end
    env.send_packet(2'd0, 1'b1, '0);
  endtask

  // A thread idle since the reset is redirected naming tag 7, so tags 8 and
  // up are written while 0 to 7 stay unwritten. Records and redirects must
  // read the written checkpoints in full and the unwritten ones as zero.
  task automatic unwritten_checkpoints(bit thread, bit [45:0] conditional);
    block_t    found;
    bit [45:0] leading;

    leading = conditional - 46'd16;
    env.fetch_enable[thread] = 1'b0;
    install(conditional, 4'd5, EXIT_CONDITIONAL, conditional + 46'h80);
    wait_records(40);
    redirect(thread, leading, 6'd7);
    wait_block(thread, conditional, 20, found);
    // bank 2 does not see the low history bits, so only banks 0 and 1 are new
    env.expect_true(found.hit && found.checkpoint == 6'd9 && found.counters[5:2] == 4'b0101,
                    "block after a redirect naming tag 7 has tag 9 and untrained counters");
    queue_record(make_record(thread, found.checkpoint, conditional, conditional, 4'd5, EXIT_CONDITIONAL,
                             1'b1, 1'b0, 1'b1, found.way, 6'b101010));
    queue_record(make_record(thread, 6'd3, conditional, conditional, 4'd5, EXIT_CONDITIONAL,
                             1'b1, 1'b0, 1'b1, found.way, 6'b101010));
    wait_records(40);
    redirect(thread, leading, 6'd7);
    wait_block(thread, conditional, 20, found);
    env.expect_true(found.counters == 6'b111111, "record read its written checkpoint");
    redirect(thread, conditional, 6'd5);
    wait_block(thread, conditional, 20, found);
    env.expect_true(found.counters == 6'b111111, "record and redirect read unwritten checkpoints as zero");
    env.fetch_enable[thread] = 1'b1;
    run(20);
  endtask

  task automatic test_reset();
    reset_for(2);
    transfers_after_reset();
    wait_sweep_end();
    install_program();
    run(200);

    // reset with passes, writes and redirects in flight
    for (int round = 0; round < 3; round++) begin
      run(20 + env.below(40));
      for (int index = 0; index < 3; index++)
        queue_record(env.reshape_record(env.random_record(), 1'b1));
      run(round);
      if (round == 1)
        request_home(0);
      env.request_reset = 1'b1;
      step();
      reset_for(1 + round);
      transfers_after_reset();
      run(40 + env.below(40));
    end

    // both threads idle through the sweep of a last reset
    reset_for(2);
    env.records_on = 1'b0;
    wait_sweep_end();
    unwritten_checkpoints(0, env.region[0] + 46'h2460);
    unwritten_checkpoints(1, env.region[1] + 46'h3570);
    env.records_on = 1'b1;
    run(400);
    env.expect_event(env.rule_count[3], "passes after reset");
  endtask

  // ==========================================================================
  // Training
  // ==========================================================================

  task automatic test_training();
    block_t    found;
    block_t    again;
    block_t    other;
    bit [45:0] conditional;
    bit [45:0] loop;
    bit [5:0]  first_tag;
    bit [5:0]  second_tag;
    bit [15:0] first_history;
    bit [15:0] second_history;
    bit        separate;
    bit        loop_way;
    int        tries;

    reset_for(3);
    env.records_on = 1'b0;
    redirect(0, env.home_address(0), 6'd0);
    wait_sweep_end();
    run(60);

    // two checkpoints whose histories give separate counters at one block
    conditional = env.region[0] + 46'h3210;
    install(conditional, 4'd3, EXIT_CONDITIONAL, env.region[0] + 46'h40);
    wait_records(40);
    tries = 0;
    do begin
      first_tag  = 6'(env.below(64));
      second_tag = 6'(env.below(64));
      first_history  = history_update(model.checkpoints[0][first_tag].history, model.checkpoints[0][first_tag].bits);
      second_history = history_update(model.checkpoints[0][second_tag].history, model.checkpoints[0][second_tag].bits);
      separate = 1'b1;
      for (int bank = 0; bank < 3; bank++) begin
        bit [10:0] first_index;
        bit [10:0] second_index;
        bit [10:0] install_index;
        first_index   = index_of(bank, conditional, first_history, model.seed);
        second_index  = index_of(bank, conditional, second_history, model.seed);
        install_index = index_of(bank, conditional, model.checkpoints[1][0].history, model.seed);
        if (first_index == second_index || first_index == install_index || second_index == install_index)
          separate = 1'b0;
      end
      if (++tries > 1000)
        env.fail("no two checkpoints with separate counter rows");
    end while (!separate);

    // train the block under the first history only
    redirect(0, conditional, first_tag);
    wait_block(0, conditional, 20, found);
    env.expect_true(found.hit && found.counters == 6'b010101, "conditional block read after the sweep");
    queue_record(make_record(1'b0, found.checkpoint, conditional, conditional, 4'd3, EXIT_CONDITIONAL, 1'b1, 1'b0,
                             1'b1, found.way, found.counters));
    wait_records(20);
    redirect(0, conditional, first_tag);
    wait_block(0, conditional, 20, again);
    env.expect_true(again.counters == 6'b101010, "counters of the trained history moved");
    redirect(0, conditional, second_tag);
    wait_block(0, conditional, 20, other);
    env.expect_true(other.counters == 6'b010101, "counters of the other history kept");

    // a jump to itself looks up one row in every cycle; records on that row
    // train it in consecutive cycles
    loop = env.region[0] + 46'h5550;
    install(loop, 4'd7, EXIT_JUMP, loop);
    wait_records(40);
    redirect(0, loop, 6'd0);
    run(30);
    for (int index = 0; index < 24; index++) begin
      queue_record(make_record(1'b0, env.last_of[0].checkpoint, loop, loop, 4'd7, EXIT_CONDITIONAL,
                               index % 6 < 3, 1'b0, 1'b1, env.last_of[0].way, 6'(env.random_word())));
      step();
    end
    wait_records(20);

    // table writes to the set that the loop reads in every cycle
    loop_way = env.last_of[0].way;
    redirect(1, env.home_address(1), 6'd0);
    for (int index = 0; index < 12; index++) begin
      queue_record(make_record(1'b0, env.last_of[0].checkpoint, loop, loop, 4'(4 + index % 5), EXIT_JUMP,
                               1'b1, 1'b1, 1'b1, loop_way, 6'b010101));
      queue_record(make_record(1'b1, 6'd1, loop ^ (46'd1 << 30), loop, 4'd2, EXIT_JUMP,
                               1'b1, 1'b1, 1'b0, !loop_way, 6'b010101));
      run(3 + env.below(4));
    end
    wait_records(60);
    run(20);

    // prediction enable off and on
    env.send_packet(2'd0, 1'b0, '0);
    run(30);
    env.send_packet(2'd3, 1'b1, env.random_word());
    run(10);
    env.send_packet(2'd0, 1'b1, '0);
    run(30);

    // far targets: no table write, and blocks far from home
    env.records_on = 1'b1;
    env.far_per_mille = 400;
    env.redirect_per_mille = 40;
    run(300);
    env.far_per_mille = 60;
    env.redirect_per_mille = 8;
    redirect(0, env.far_address(env.home_address(0)), env.last_of[0].checkpoint);
    run(100);

    // seed packet: a new hash seed and a sweep
    env.send_packet(2'd2, 1'b0, env.random_word());
    run(4);
    env.forget_installed();
    wait_sweep_end();
    env.records_on = 1'b0;
    install(loop, 4'd3, EXIT_JUMP, loop);
    wait_records(40);
    redirect(0, loop, 6'd0);
    run(20);
    env.records_on = 1'b1;
    run(400);
    env.expect_event(env.exit_type_count[EXIT_CONDITIONAL], "conditional hits");
  endtask

  // ==========================================================================
  // Sweeps
  // ==========================================================================

  // every read block misses and shows counters of 1 until a write lands
  task automatic check_empty_tables(int count);
    repeat (count) begin
      step();
      if (env.seen_valid) begin
        for (int index = 0; index < (env.seen_two ? 2 : 1); index++)
          env.expect_true(!env.seen_block[index].hit && env.seen_block[index].counters == 6'b010101,
                          "read block after a sweep misses with counters of 1");
      end
    end
  endtask

  task automatic test_sweep();
    bit [45:0] start;

    // records and packets during the reset sweep
    reset_for(2);
    redirect(0, env.home_address(0), 6'd0);
    redirect(1, env.home_address(1), 6'd0);
    run(20);
    for (int index = 0; index < 8; index++)
      queue_record(env.reshape_record(env.random_record(), 1'b1));
    env.send_packet(2'd0, 1'b0, '0);
    run(60);
    env.send_packet(2'd0, 1'b1, '0);
    env.send_packet(2'd1, 1'b0, '0);
    run(40);
    env.send_packet(2'd2, 1'b0, env.random_word());
    for (int index = 0; index < 8; index++)
      queue_record(env.reshape_record(env.random_record(), 1'b1));
    run(20);

    // lookups of every set once the sweep ends
    env.records_on = 1'b0;
    while (model.sweep_left > 6)
      step();
    start = {env.region[0][45:27], 9'd0, 18'd0};
    wait_sweep_end();
    redirect(0, start, 6'd0);
    redirect(1, start + 46'(256 * 16), 6'd0);
    check_empty_tables(270);

    // warm the tables, then invalidate with writes still queued
    env.records_on = 1'b1;
    env.redirect_per_mille = 20;
    run(400);
    env.records_on = 1'b0;
    for (int index = 0; index < 4; index++)
      queue_record(env.reshape_record(env.random_record(), 1'b1));
    env.send_packet(2'd1, 1'b0, '0);
    run(30);
    env.records_on = 1'b1;
    run(80);
    env.send_packet(2'd0, 1'b0, '0);
    run(10);
    env.send_packet(2'd0, 1'b1, '0);
    env.send_packet(2'd1, 1'b0, '0);
    run(60);
    env.records_on = 1'b0;
    while (model.sweep_left > 6)
      step();
    wait_sweep_end();
    redirect(0, start + 46'h40000, 6'd0);
    redirect(1, start + 46'h40000 + 46'(256 * 16), 6'd0);
    check_empty_tables(270);
    env.records_on = 1'b1;
    run(200);
  endtask

  // ==========================================================================
  // Credits and return stack
  // ==========================================================================

  // A ring of 40 calls overflows the thread's return stack, then a chain of
  // returns empties it: exactly RETURN_STACK_DEPTH of them pop.
  task automatic overflow_ring(bit thread, bit [45:0] start);
    bit [45:0] call [40];
    bit [45:0] back [40];
    bit [45:0] base;
    bit [5:0]  full;
    int        popped;
    int        emptied;
    int        per_mille;

    base = start;
    do begin
      base += 46'h10;
      for (int index = 0; index < 40; index++) begin
        env.planned[2 * index]     = base + 46'(index) * 46'h40;
        env.planned[2 * index + 1] = env.planned[2 * index] + 46'(index % 16) + 46'd1;
      end
    end while (!env.fits(80));
    for (int index = 0; index < 40; index++) begin
      call[index] = env.planned[2 * index];
      back[index] = env.planned[2 * index + 1];
    end
    for (int index = 0; index < 40; index++) begin
      install(call[index], 4'(index % 16), index % 3 == 2 ? EXIT_INDIRECT_CALL : EXIT_CALL, call[(index + 1) % 40]);
      install(back[index], 4'(index % 4), EXIT_RETURN, base);
      if (index % 8 == 7)
        wait_records(200);
    end
    wait_records(200);

    per_mille = env.redirect_per_mille;
    env.redirect_per_mille = 0;
    redirect(thread, call[0], env.recent_checkpoint(thread));
    run(120);

    // returns on a path that a redirect then undoes: the entries that they
    // passed over must still hold their values afterwards
    full = env.last_of[thread].checkpoint;
    redirect(thread, back[39], full);
    run(12);
    redirect(thread, back[39], full);
    popped  = 0;
    emptied = 0;
    while (emptied == 0 && popped <= 100) begin
      step();
      if (env.seen_valid && env.seen_thread == thread) begin
        for (int index = 0; index < (env.seen_two ? 2 : 1); index++) begin
          if (env.seen_block[index].hit && env.seen_block[index].exit_type == EXIT_RETURN)
            popped++;
          else if (env.seen_block[index].hit && env.seen_block[index].exit_type == EXIT_NONE)
            emptied++;
        end
      end
    end
    env.expect_true(popped == env.depth, $sformatf("a full stack pops %0d returns, saw %0d", env.depth, popped));
    run(40);

    // underflow again after a redirect to a checkpoint with an empty stack
    redirect(thread, back[3], 6'(model.next_tag[thread] - 6'd1));
    run(60);
    env.redirect_per_mille = per_mille;
  endtask

  task automatic test_credits();
    // credits to an idle thread saturate
    reset_for(3);
    redirect(0, env.home_address(0), 6'd0);
    for (int index = 0; index < 40; index++) begin
      env.request_credit_extra[1] = env.below(32);
      step();
    end
    redirect(1, env.home_address(1), 6'd0);
    wait_sweep_end();
    run(100);

    // one descriptor fetched every third cycle: one-credit passes
    env.fetch_width = 1;
    env.fetch_period[0] = 3;
    run(300);
    env.fetch_width = 2;
    env.fetch_period[0] = 1;

    // fetch stalls and restarts
    for (int round = 0; round < 4; round++) begin
      env.fetch_enable[round % 2] = 1'b0;
      run(30 + env.below(30));
      env.fetch_enable[round % 2] = 1'b1;
      run(10 + env.below(10));
    end

    // credits beyond 16 while the thread has all of its own
    env.fetch_enable[1] = 1'b0;
    run(40);
    redirect(1, env.home_address(1), env.last_of[1].checkpoint);
    for (int index = 0; index < 4; index++) begin
      env.request_credit_extra[1] = 31;
      step();
    end
    env.fetch_enable[1] = 1'b1;
    run(60);
    env.expect_event(env.one_block_passes, "one-credit passes");

    // return stacks of both threads overflow and empty, with addresses
    // whose upper bits are complements of each other
    env.records_on = 1'b0;
    wait_records(40);
    overflow_ring(0, 46'h2aaa_aaa0_0000);
    overflow_ring(1, 46'h1555_5550_0000);
    env.records_on = 1'b1;
    run(300);
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  task automatic test_random();
    int phases;
    int reset_phase;
    reset_for(2 + env.below(3));
    transfers_after_reset();
    wait_sweep_end();
    install_program();
    phases = 14;
    reset_phase = 4 + env.below(8);
    for (int phase = 0; phase < phases; phase++) begin
      env.random_phase();
      for (int index = 0; index < 150; index++) begin
        if (env.chance(20)) begin
          bit        thread;
          bit [45:0] address;
          thread  = env.random_bit();
          address = env.chance(100) ? env.random_wide() : env.home_address(thread);
          env.redirect_now(thread, address, env.recent_checkpoint(thread));
        end
        if (env.chance(4))
          env.send_packet(2'd0, env.chance(700), '0);
        if (env.chance(1)) begin
          bit [1:0]  operation;
          bit        enable;
          bit [31:0] hash_seed;
          operation = 2'(env.below(4));
          enable    = env.chance(700);
          hash_seed = env.chance(500) ? env.random_word() : model.seed;
          env.send_packet(operation, enable, hash_seed);
        end
        if (!model.running[1] && env.chance(200))
          env.request_credit_extra[1] = env.below(32);
        env.credit_hold[0] = env.chance(50) ? !env.credit_hold[0] : env.credit_hold[0];
        step();
      end
      env.credit_hold[0] = 1'b0;
      if (phase == reset_phase) begin
        reset_for(2 + env.below(3));
        transfers_after_reset();
      end
    end
    env.expect_event(env.rule_count[1], "redirected pass selected");
  endtask

  // ==========================================================================
  // Short run for the four-state simulator
  // ==========================================================================

  task automatic test_short();
    reset_for(2);
    transfers_after_reset();
    wait_sweep_end();
    env.redirect_per_mille = 30;
    run(300);
    reset_for(2);
    transfers_after_reset();
    run(100);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    period_ns = 1.176;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    string test_name;
    int    seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "short";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    model = new();
    env   = new(model, test_name, seed);

    // reset from the first edge on
    rst_n                  = 1'b0;
    redirect_valid         = 1'b0;
    redirect_thread        = 1'b0;
    redirect_address       = '0;
    redirect_checkpoint    = '0;
    resolve_valid          = 1'b0;
    resolve_data           = '0;
    predict_credit_thread0 = '0;
    predict_credit_thread1 = '0;
    scan_enable            = 1'b0;
    scan_in                = '0;
    model.step(env.drive);
    env.checking = 1'b1;

    case (test_name)
      "workload":  test_workload();
      "redirects": test_redirects();
      "reset":     test_reset();
      "training":  test_training();
      "sweep":     test_sweep();
      "credits":   test_credits();
      "random":    test_random();
      "short":     test_short();
      default:     env.fail({"unknown test ", test_name});
    endcase

    env.report();
    $display("FIGURE cycles %0d", env.cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
