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

  // rst_n low for a drawn 2 to 40 cycles, counted from the cycle in which it
  // fell. A redirect driven in the reset's first cycle (where 1) or last
  // cycle (where 2) must not be taken.
  task automatic apply_reset(int where);
    int length;
    length = env.reset_length();
    do begin
      env.request_reset = 1'b1;
      if ((where == 1 && env.reset_cycles == 0) || (where == 2 && env.reset_cycles == length - 1))
        request_home(env.random_bit());
      step();
    end while (env.reset_cycles < length);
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

  task automatic wait_taken(int limit);
    int waited;
    waited = 0;
    while (env.directed_count > 0 || env.offer_directed) begin
      step();
      if (++waited > limit)
        env.fail("directed records not taken in time");
    end
  endtask

  // Directed records are all taken, and their table writes have landed. A
  // queued write leaves within about ten cycles of reaching the head.
  task automatic wait_records(int limit);
    int waited;
    wait_taken(limit);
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

  // the same on the design's own ports, for checks that stand without the
  // cycle-by-cycle comparison
  // A block found at index 0 of a pass leaves index 1 of the same pass to
  // the next search.
  longint port_found_cycle = -1;
  int     port_found_index;

  task automatic wait_port_block(bit thread, bit [45:0] start, int limit, output port_block_t found);
    int waited;
    int first;
    waited = 0;
    first  = port_found_cycle == env.cycle ? port_found_index + 1 : 2;
    forever begin
      if (first == 2) begin
        step();
        first = 0;
      end
      if (env.port_valid && env.port_thread == thread) begin
        for (int index = first; index < (env.port_two ? 2 : 1); index++) begin
          if (env.port_block[index].start === start) begin
            found = env.port_block[index];
            port_found_cycle = env.cycle;
            port_found_index = index;
            return;
          end
        end
      end
      first = 2;
      waited++;
      if (waited > limit)
        env.fail($sformatf("no block of thread %0d at %0h on the ports within %0d cycles", thread, start, limit));
    end
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  task automatic test_workload();
    int measured;
    apply_reset(0);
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

  // Thread `late` is redirected in cycle r while the core holds back the
  // credits of `held` or more of its fetched blocks and its fetch is held
  // with the rest of its 16 blocks in the FTQ, so that its credits come
  // back only with the flush in cycle r+1. The other thread is then
  // redirected in each of the `others` cycles from r+1 on, every one of
  // them redirect-waiting with more credits (or as many, for thread 0)
  // than the late thread. The late thread has two credits by cycle r+2, so
  // its first pass must be on the port by cycle r+6, and the other
  // thread's by six cycles after its last redirect (interface, section 7).
  // Judged on the design's own ports.
  task automatic redirect_against_newer(bit late, int held, int others);
    int     waited;
    longint r;
    longint last;
    longint late_seen;
    longint other_seen;
    int     late_credits;
    int     other_credits;

    env.redirect_per_mille = 0;
    run(20);
    env.credit_hold[late] = 1'b1;
    waited = 0;
    while (env.credit_held[late] < held) begin
      step();
      if (++waited > 300)
        env.fail($sformatf("%0d credits of thread %0d not held back", held, late));
    end
    env.fetch_hold[late] = 1'b1;
    waited = 0;
    while (model.credits[late] != 0 || model.refund[late] != 0
           || (model.stage0.valid && model.stage0.thread == late)
           || (model.stage1.valid && model.stage1.thread == late)) begin
      step();
      if (++waited > 100)
        env.fail($sformatf("thread %0d kept credits with its fetch stopped", late));
    end
    env.expect_true(env.ftq_count[late] >= 2,
                    $sformatf("thread %0d has %0d FTQ entries to flush", late, env.ftq_count[late]));

    redirect(late, env.home_address(late), env.last_of[late].checkpoint);
    r          = env.cycle;
    last       = r;
    late_seen  = 0;
    other_seen = 0;
    for (int offset = 1; offset <= others + 8; offset++) begin
      if (offset <= others)
        request_home(!late);
      step();
      if (offset <= others)
        last = env.cycle;
      // the model's credits at the start of cycle r+2
      if (offset == 1) begin
        late_credits  = model.credits[late];
        other_credits = model.credits[!late];
      end
      if (env.port_valid && env.port_thread == late && late_seen == 0)
        late_seen = env.cycle;
      if (env.port_valid && env.port_thread == !late && env.cycle > last && other_seen == 0)
        other_seen = env.cycle;
    end
    $display("redirect order: late %0d held %0d others %0d: credits %0d / %0d, late r+%0d, other last+%0d", late, held, others, late_credits, other_credits, late_seen - r, other_seen - last);
    env.expect_true(late_credits >= 2,
                    $sformatf("thread %0d has %0d credits in cycle r+2", late, late_credits));
    env.expect_true(late ? other_credits >= late_credits : other_credits > late_credits,
                    $sformatf("thread %0d has %0d credits in cycle r+2 against the late thread's %0d",
                              !late, other_credits, late_credits));
    env.expect_true(late_seen != 0 && late_seen <= r + 6,
                    $sformatf("first pass of thread %0d on the port in cycle r+%0d, %0d redirects of thread %0d after it",
                              late, late_seen == 0 ? -1 : late_seen - r, others, !late));
    env.expect_true(other_seen != 0 && other_seen <= last + 6,
                    $sformatf("first pass of thread %0d on the port %0d cycles after its last redirect",
                              !late, other_seen == 0 ? -1 : other_seen - last));

    env.fetch_hold[late]   = 1'b0;
    env.credit_hold[late]  = 1'b0;
    env.redirect_per_mille = 8;
    run(20);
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

    apply_reset(0);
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

    // a redirected thread with held-back credits against two to four
    // back-to-back redirects of the other thread
    for (int late = 1; late >= 0; late--)
      for (int others = 2; others <= 4; others++) begin
        redirect_against_newer(1'(late), 6, others);
        redirect_against_newer(1'(late), 12, others);
      end
    env.expect_event(env.bounded_held_passes, "bound of r+6 applied with held credits");
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  // A redirect in each of the first four cycles after reset, naming any
  // checkpoint, and packets on the link from cycle z on. Records and credits
  // are left out there, because the core has no block to resolve and its
  // FTQ no entry to free (interface, section 11). With forbidden set they
  // are offered all the same.
  task automatic transfers_after_reset(bit forbidden);
    bit        thread;
    bit [45:0] address;
    bit [5:0]  checkpoint;
    for (int index = 0; index < 4; index++) begin
      thread     = index % 2 == 1;
      address    = env.home_address(thread);
      checkpoint = 6'(env.below(64));
      env.redirect_now(thread, address, checkpoint);
      if (forbidden) begin
        env.request_credit_extra[0] = 1 + env.below(3);
        env.request_credit_extra[1] = 1 + env.below(3);
      end
      if (index == 1)
        env.send_packet(2'd0, 1'b0, '0);
      else if (index == 2 && env.random_bit())
        env.send_packet(2'd2, 1'b0, env.random_word());
      else if (forbidden)
        queue_record(env.random_record());
      else
        env.send_packet(index == 3 ? 2'd1 : 2'd3, 1'b0, env.random_word());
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

  // The reset starts in the training cycle of an invalidate or seed packet
  // (delay 0), or the given number of cycles into the sweep that it starts.
  task automatic reset_in_sweep(bit [1:0] operation, int delay);
    int waited;
    env.send_packet(operation, 1'b1, env.random_word());
    waited = 0;
    while (!(model.train_valid && model.train_data[116])) begin
      step();
      if (++waited > 40)
        env.fail("packet not taken before a reset in its sweep");
    end
    run(delay);
    env.expect_true(delay == 0 || model.sweep_active(), "sweep of a packet active at the reset");
    apply_reset(0);
    transfers_after_reset(1'b0);
  endtask

  // A redirect of the thread is taken in cycle r and the reset starts in
  // cycle r+delay, so it cuts short the restore, the redirect-waiting state
  // or the redirected pass. A stalled thread has a full FTQ and no credit.
  // After the reset only the other thread is redirected at first, and the
  // cut-short one must stay idle.
  task automatic reset_after_redirect(bit thread, int delay, bit stalled);
    env.fetch_enable[thread] = !stalled;
    run(40);
    env.expect_true(!stalled || model.credits[thread] == 0, "no credit left before the redirect");
    redirect_home(thread);
    run(delay - 1);
    apply_reset(0);
    env.fetch_enable[thread] = 1'b1;
    redirect_home(!thread);
    run(20 + env.below(20));
    redirect_home(thread);
    run(20);
  endtask

  // Allocating records fill the table-write queue while both threads take
  // every pass slot, and the reset starts with four writes queued and
  // resolve_ready low.
  task automatic reset_with_full_queue();
    int waited;
    env.records_on = 1'b0;
    wait_records(100);
    for (int index = 0; index < 12; index++)
      queue_record(env.reshape_record(env.random_record(), 1'b1));
    waited = 0;
    while (model.queue_count < QUEUE_ENTRIES) begin
      step();
      if (++waited > 100)
        env.fail("table-write queue did not fill before a reset");
    end
    apply_reset(0);
    env.records_on = 1'b1;
    transfers_after_reset(1'b0);
  endtask

  task automatic test_reset();
    apply_reset(0);
    transfers_after_reset(1'b0);
    wait_sweep_end();
    install_program();
    run(200);

    // resets with passes, writes and redirects in flight, each within the
    // sweep of the one before; a redirect in the first or last reset cycle
    for (int round = 0; round < 3; round++) begin
      run(20 + env.below(40));
      for (int index = 0; index < 3; index++)
        queue_record(env.reshape_record(env.random_record(), 1'b1));
      wait_taken(40);
      run(round);
      apply_reset(round);
      transfers_after_reset(1'b0);
      run(40 + env.below(40));
    end

    // redirects cut short by a reset
    for (int delay = 1; delay <= 4; delay++)
      reset_after_redirect(1'(delay % 2), delay, delay <= 2);

    // resets in the sweep of an invalidate packet and of a seed packet
    wait_sweep_end();
    run(60);
    reset_in_sweep(2'd1, 0);
    wait_sweep_end();
    run(60);
    reset_in_sweep(2'd2, 1 + env.below(SWEEP_CYCLES - 1));

    // reset with the table-write queue full
    wait_sweep_end();
    run(100);
    reset_with_full_queue();

    // both threads idle through the sweep of a last reset
    apply_reset(0);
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

    apply_reset(0);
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
    apply_reset(0);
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
    // thread 1 idle while thread 0 runs
    apply_reset(0);
    redirect(0, env.home_address(0), 6'd0);
    run(40);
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

    // a redirect of a thread with a full FTQ, whose 16 credits come back at once
    env.fetch_enable[1] = 1'b0;
    run(40);
    redirect(1, env.home_address(1), env.last_of[1].checkpoint);
    run(4);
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
  // Inputs that the interface forbids
  // ==========================================================================

  // Credits for entries that the FTQ never received and records before the
  // first block after a reset. The model follows the interface's rules for
  // them (sections 6.3 and 8.1), and the FTQ check allows for the extra
  // credits until saturation drops them.
  task automatic test_forbidden_inputs();
    env.forbidden_inputs = 1'b1;

    // credits to an idle thread saturate
    apply_reset(0);
    redirect(0, env.home_address(0), 6'd0);
    for (int index = 0; index < 40; index++) begin
      env.request_credit_extra[1] = env.below(32);
      step();
    end
    redirect(1, env.home_address(1), 6'd0);
    wait_sweep_end();
    run(100);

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

    // credits and records in each of the first four cycles after resets in
    // mid-traffic
    for (int round = 0; round < 4; round++) begin
      run(40 + env.below(80));
      apply_reset(0);
      transfers_after_reset(1'b1);
    end
    run(300);
    env.expect_event(env.rule_count[3], "passes after forbidden credits");
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  // Two resets start at random cycles of two random phases, whatever the
  // traffic then holds.
  task automatic test_random();
    int phases;
    int reset_phase [2];
    int reset_index [2];
    apply_reset(0);
    transfers_after_reset(1'b0);
    wait_sweep_end();
    install_program();
    phases = 14;
    reset_phase[0] = 2 + env.below(5);
    reset_phase[1] = 8 + env.below(5);
    reset_index[0] = env.below(150);
    reset_index[1] = env.below(150);
    for (int phase = 0; phase < phases; phase++) begin
      env.random_phase();
      for (int index = 0; index < 150; index++) begin
        for (int round = 0; round < 2; round++) begin
          if (phase == reset_phase[round] && index == reset_index[round]) begin
            apply_reset(env.below(3));
            transfers_after_reset(1'b0);
          end
        end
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
        env.credit_hold[0] = env.chance(50) ? !env.credit_hold[0] : env.credit_hold[0];
        step();
      end
      env.credit_hold[0] = 1'b0;
    end
    env.expect_event(env.rule_count[1], "redirected pass selected");
  endtask

  // ==========================================================================
  // Hazards between the plan's rules
  // ==========================================================================

  // An indirect call takes its stored target and pushes its fall-through
  // above the caller's return address; only a return pops. A redirect to
  // another callee, naming the indirect call's checkpoint, keeps both.
  task automatic indirect_call_keeps_stack(bit thread);
    port_block_t found;
    bit [45:0] base;
    bit [45:0] caller;
    bit [45:0] call_site;
    bit [45:0] callee;
    bit [45:0] other_callee;
    bit [45:0] inner_return;
    bit [45:0] outer_return;
    bit [5:0]  site_checkpoint;

    base = env.region[thread] + 46'h6100;
    do begin
      base += 46'h10;
      env.planned[0] = base;
      env.planned[1] = base + 46'h40;
      env.planned[2] = base + 46'h80;
      env.planned[3] = base + 46'h40 + 46'd7;
      env.planned[4] = base + 46'hc0;
    end while (!env.fits(5));
    caller       = env.planned[0];
    call_site    = env.planned[1];
    callee       = env.planned[2];
    inner_return = env.planned[3];
    other_callee = env.planned[4];
    outer_return = caller + 46'd4;
    install(caller, 4'd3, EXIT_CALL, call_site);
    install(call_site, 4'd6, EXIT_INDIRECT_CALL, callee);
    install(callee, 4'd1, EXIT_RETURN, env.region[thread]);
    install(inner_return, 4'd2, EXIT_RETURN, env.region[thread]);
    install(other_callee, 4'd4, EXIT_RETURN, env.region[thread]);
    wait_records(100);

    redirect(thread, caller, env.recent_checkpoint(thread));
    wait_port_block(thread, call_site, 40, found);
    env.expect_true(found.hit === 1'b1 && found.exit_type === EXIT_INDIRECT_CALL && found.successor === callee,
                    "indirect call predicts its stored target");
    site_checkpoint = found.checkpoint;
    wait_port_block(thread, callee, 20, found);
    env.expect_true(found.hit === 1'b1 && found.successor === inner_return,
                    "callee of an indirect call returns to the call's fall-through");
    wait_port_block(thread, inner_return, 20, found);
    env.expect_true(found.hit === 1'b1 && found.successor === outer_return,
                    "return after the callee's return takes the caller's return address");

    // the core finds another callee of the indirect call
    redirect(thread, other_callee, site_checkpoint);
    wait_port_block(thread, other_callee, 20, found);
    env.expect_true(found.hit === 1'b1 && found.successor === inner_return,
                    "redirect to another callee keeps the pushed return address");
    wait_port_block(thread, inner_return, 20, found);
    env.expect_true(found.hit === 1'b1 && found.successor === outer_return,
                    "redirect to another callee keeps the caller's return address");
    run(20);
  endtask

  // A reset of the predictor in mid-traffic while thread 0's FTQ holds ten
  // or more entries. The FTQ is emptied by the same reset and returns no
  // credit for them (interface, sections 9 and 11), so the thread sends
  // exactly 16 blocks after the reset while fetch stalls, and the FTQ never
  // holds more than 16.
  task automatic reset_with_ftq_entries();
    int waited;
    int delivered;
    env.records_on = 1'b1;
    env.fetch_enable[0] = 1'b0;
    waited = 0;
    while (env.ftq_count[0] < 10) begin
      step();
      if (++waited > 200)
        env.fail("FTQ of thread 0 did not fill");
    end
    for (int index = 0; index < 3; index++)
      queue_record(env.reshape_record(env.random_record(), 1'b1));
    wait_taken(20);
    run(1);
    apply_reset(0);
    env.redirect_now(0, env.home_address(0), 6'(env.below(64)));
    delivered = 0;
    for (int index = 0; index < 120; index++) begin
      step();
      if (env.port_valid && !env.port_thread)
        delivered += env.port_two ? 2 : 1;
    end
    env.expect_true(delivered == 16, $sformatf("thread 0 sends 16 blocks after a reset into a stalled FTQ, sent %0d",
                                               delivered));
    redirect(0, env.home_address(0), env.last_of[0].checkpoint);
    env.fetch_enable[0] = 1'b1;
    run(200);
  endtask

  // A thread with 50 or more blocks outstanding is redirected at its
  // eleventh block (tag 10). The next block takes tag 11, so the oldest
  // block's checkpoint (tag 0) is still there for a later redirect: its
  // return stack holds the caller's return address.
  task automatic checkpoint_tags_after_redirect();
    port_block_t found;
    bit [45:0] base;
    bit [45:0] caller;
    bit [45:0] first_return;
    bit [45:0] second_return;
    longint    first_allocation;
    longint    outstanding;

    base = env.region[0] + 46'h9300;
    do begin
      base += 46'h10;
      env.planned[0] = base;
      env.planned[1] = base + 46'h4000;
      env.planned[2] = base + 46'h4100;
    end while (!env.fits(3));
    caller        = env.planned[0];
    first_return  = env.planned[1];
    second_return = env.planned[2];
    install(caller, 4'd5, EXIT_CALL, caller + 46'h1000);
    install(first_return, 4'd2, EXIT_RETURN, env.region[0]);
    install(second_return, 4'd7, EXIT_RETURN, env.region[0]);
    wait_records(100);

    env.resolve_enable[0] = 1'b0;
    env.pipe_limit[0]     = 44;
    redirect(0, caller, 6'd63);
    step();
    first_allocation = model.allocations[0];
    wait_port_block(0, caller, 20, found);
    env.expect_true(found.hit === 1'b1 && found.checkpoint === 6'd0, "first block after a redirect naming tag 63 has tag 0");
    run(150);
    outstanding = model.allocations[0] - first_allocation;
    $display("checkpoint tags: %0d blocks outstanding before the redirect naming tag 10", outstanding);
    env.expect_true(outstanding >= 50 && outstanding <= 64,
                    $sformatf("50 to 64 blocks outstanding, %0d", outstanding));

    // redirect at tag 10: the return pops the caller's address
    env.fetch_enable[0] = 1'b0;
    redirect(0, first_return, 6'd10);
    wait_port_block(0, first_return, 20, found);
    env.expect_true(found.checkpoint === 6'd11, "block after a redirect naming tag 10 has tag 11");
    env.expect_true(found.hit === 1'b1 && found.successor === caller + 46'd6,
                    "return after a redirect naming tag 10 takes the caller's return address");
    run(40);

    // 16 more blocks have taken tags 11 to 26 at most; tag 0 is intact
    redirect(0, second_return, 6'd0);
    wait_port_block(0, second_return, 20, found);
    env.expect_true(found.checkpoint === 6'd1, "block after a redirect naming tag 0 has tag 1");
    env.expect_true(found.hit === 1'b1 && found.exit_type === EXIT_RETURN && found.successor === caller + 46'd6,
                    "checkpoint 0 still holds the caller's return address");
    env.resolve_enable[0] = 1'b1;
    env.pipe_limit[0]     = 40;
    env.fetch_enable[0]   = 1'b1;
    run(60);
  endtask

  // Allocating records fill the table-write queue, and an invalidate or
  // seed packet follows them. The sweep empties the queue: resolve_ready
  // stays high through the sweep, and none of the queued blocks is in the
  // table afterwards.
  task automatic queued_writes_before_sweep(bit [1:0] operation);
    port_block_t found;
    bit [45:0] start [6];
    bit [45:0] base;
    bit [31:0] hash_seed;
    int        most_queued;
    int        waited;

    env.records_on = 1'b0;
    wait_records(100);
    redirect(1, env.home_address(1), env.recent_checkpoint(1));
    run(20);
    base = env.region[1] + 46'h7200 + 46'(operation) * 46'h1000;
    do begin
      base += 46'h10;
      for (int index = 0; index < 6; index++)
        env.planned[index] = base + 46'(index) * 46'h230;
    end while (!env.fits(6));
    for (int index = 0; index < 6; index++)
      start[index] = env.planned[index];

    hash_seed = operation == 2'd2 ? env.random_word() : model.seed;
    for (int index = 0; index < 6; index++)
      queue_record(make_record(1'b1, env.recent_checkpoint(1), start[index], start[index] + 46'h20,
                               4'(index + 3), EXIT_JUMP, 1'b1, 1'b1, 1'b0, 1'b0, 6'b010101));
    env.send_packet(operation, 1'b1, hash_seed);
    most_queued = 0;
    waited      = 0;
    while (!model.sweep_active()) begin
      step();
      if (model.queue_count > most_queued)
        most_queued = model.queue_count;
      if (++waited > 100)
        env.fail("sweep after queued writes did not start");
    end
    $display("queued writes: %0d in the queue before the sweep of packet %0d", most_queued, operation);
    env.expect_true(most_queued >= 3, $sformatf("table-write queue held %0d writes before the sweep", most_queued));

    // records are offered through the sweep and discarded
    env.records_on = 1'b1;
    run(2);
    while (model.sweep_active()) begin
      env.expect_true(resolve_ready === 1'b1, "resolve_ready high during a sweep after queued writes");
      step();
    end
    env.records_on = 1'b0;
    wait_sweep_end();

    for (int index = 0; index < 6; index++) begin
      redirect(0, start[index], env.recent_checkpoint(0));
      wait_port_block(0, start[index], 20, found);
      env.expect_true(found.hit === 1'b0, "block of a write queued before the sweep misses after it");
    end
  endtask

  // Blocks W and X share a set. Each misses with victim way 0, W's record
  // fills way 0, X misses again with victim way 1, and X's two records then
  // fill both ways with different indirect targets. Way 0 wins, for the
  // successor and for the reported way.
  task automatic both_ways_hit();
    port_block_t found;
    port_block_t first_miss;
    port_block_t second_miss;
    bit [45:0] x;
    bit [45:0] w;
    bit [45:0] first_target;
    bit [45:0] second_target;
    bit [8:0]  set;

    env.records_on = 1'b0;
    wait_records(100);
    x = env.region[0] + 46'h3c00;
    do begin
      x += 46'h10;
      set = set_of(x, model.seed);
    end while (env.installed[set] != 2'b00);
    // bits 9 and 18 cancel in the set and not in the tag
    w = x ^ (46'd1 << 9) ^ (46'd1 << 18);
    env.installed[set] = 2'b11;
    first_target  = x + 46'h104;
    second_target = x + 46'h2a8;

    redirect(0, w, env.recent_checkpoint(0));
    wait_port_block(0, w, 20, found);
    env.expect_true(found.hit === 1'b0 && found.way === 1'b0, "W misses with victim way 0");
    redirect(0, x, env.recent_checkpoint(0));
    wait_port_block(0, x, 20, first_miss);
    env.expect_true(first_miss.hit === 1'b0 && first_miss.way === 1'b0, "X misses with victim way 0");
    queue_record(make_record(1'b0, found.checkpoint, w, w + 46'h40, 4'd3, EXIT_JUMP, 1'b1, 1'b1,
                             1'b0, found.way, found.counters));
    wait_records(40);
    redirect(0, x, env.recent_checkpoint(0));
    wait_port_block(0, x, 20, second_miss);
    env.expect_true(second_miss.hit === 1'b0 && second_miss.way === 1'b1, "X misses again with victim way 1");
    queue_record(make_record(1'b0, first_miss.checkpoint, x, first_target, 4'd5, EXIT_INDIRECT_JUMP, 1'b1, 1'b1,
                             1'b0, first_miss.way, first_miss.counters));
    queue_record(make_record(1'b0, second_miss.checkpoint, x, second_target, 4'd9, EXIT_INDIRECT_JUMP, 1'b1, 1'b1,
                             1'b0, second_miss.way, second_miss.counters));
    wait_records(40);

    redirect(0, x, env.recent_checkpoint(0));
    wait_port_block(0, x, 20, found);
    env.expect_true(found.hit === 1'b1 && found.way === 1'b0 && found.exit_slot === 4'd5
                    && found.successor === first_target,
                    "block in both ways takes way 0's slot and target and reports way 0");
    redirect(0, w, env.recent_checkpoint(0));
    wait_port_block(0, w, 20, found);
    env.expect_true(found.hit === 1'b0, "W was replaced in way 0");
    env.records_on = 1'b1;
    run(40);
  endtask

  task automatic test_hazards();
    apply_reset(0);
    redirect(0, env.home_address(0), 6'd0);
    redirect(1, env.home_address(1), 6'd0);
    wait_sweep_end();
    env.records_on = 1'b0;
    indirect_call_keeps_stack(1);
    indirect_call_keeps_stack(0);
    env.records_on = 1'b1;
    run(100);
    reset_with_ftq_entries();
    env.records_on = 1'b0;
    wait_sweep_end();
    checkpoint_tags_after_redirect();
    queued_writes_before_sweep(2'd1);
    queued_writes_before_sweep(2'd2);
    both_ways_hit();
    env.records_on = 1'b1;
    run(100);
  endtask

  // ==========================================================================
  // Short run for the four-state simulator
  // ==========================================================================

  task automatic test_short();
    apply_reset(0);
    transfers_after_reset(1'b0);
    wait_sweep_end();
    env.redirect_per_mille = 30;
    run(300);
    apply_reset(1);
    transfers_after_reset(1'b0);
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
    begin
      string judge;
      string ftq;
      string reset_knob;
      string credits_knob;
      if ($value$plusargs("judge=%s", judge))
        env.judge_ports = judge != "directed";
      if ($value$plusargs("ftq=%s", ftq))
        env.ftq_kept_through_reset = ftq == "kept";
      if ($value$plusargs("reset=%s", reset_knob))
        env.reset_too_short = reset_knob == "one_cycle";
      if ($value$plusargs("credits=%s", credits_knob))
        env.credit_without_entry = credits_knob == "unowned";
    end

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
      "workload":         test_workload();
      "redirects":        test_redirects();
      "reset":            test_reset();
      "training":         test_training();
      "sweep":            test_sweep();
      "credits":          test_credits();
      "random":           test_random();
      "forbidden_inputs": test_forbidden_inputs();
      "hazards":          test_hazards();
      "short":            test_short();
      default:            env.fail({"unknown test ", test_name});
    endcase

    env.report();
    $display("FIGURE cycles %0d", env.cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
