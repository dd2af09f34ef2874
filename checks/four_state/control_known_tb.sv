// ---------------------------------------------------------------------------
// control_known_tb.sv  -  control outputs known after reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module control_known_tb;

  localparam int CYCLES = 1500;

  logic         clk;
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

  fetch_predictor dut (.*);

  // clock
  initial clk = 1'b0;
  always #0.588 clk = ~clk;

  // stimulus
  int unsigned cycle;
  int unsigned unknown_cycles;
  logic [1:0]  returned [2];

  initial begin
    rst_n = 1'b0;
    redirect_valid = 1'b0;
    redirect_thread = 1'b0;
    redirect_address = '0;
    redirect_checkpoint = '0;
    resolve_valid = 1'b0;
    resolve_data = '0;
    predict_credit_thread0 = '0;
    predict_credit_thread1 = '0;
    scan_enable = 1'b0;
    scan_in = '0;
    unknown_cycles = 0;
    repeat (3) @(posedge clk);
    #0.1 rst_n = 1'b1;

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);

      // outputs after the reset has acted
      if ($isunknown({predict_valid, predict_thread, predict_block1_valid, resolve_ready})) begin
        unknown_cycles++;
        $error("cycle %0d: control output unknown: valid %b thread %b block1 %b ready %b",
               cycle, predict_valid, predict_thread, predict_block1_valid, resolve_ready);
      end

      // random traffic, credits for delivered blocks
      #0.1;
      redirect_valid = ($urandom_range(0, 15) == 0);
      redirect_thread = $urandom_range(0, 1);
      redirect_address = {$urandom, $urandom};
      redirect_checkpoint = $urandom_range(0, 63);
      resolve_valid = $urandom_range(0, 1);
      resolve_data = {$urandom, $urandom, $urandom, $urandom};
      resolve_data[116] = ($urandom_range(0, 31) == 0);
      resolve_data[115:114] = $urandom_range(0, 2) == 0 ? 2'd0 : 2'd3;
      predict_credit_thread0 = (predict_valid === 1'b1 && predict_thread === 1'b0) ? {3'b0, predict_block1_valid === 1'b1, predict_block1_valid !== 1'b1} : 5'd0;
      predict_credit_thread1 = (predict_valid === 1'b1 && predict_thread === 1'b1) ? {3'b0, predict_block1_valid === 1'b1, predict_block1_valid !== 1'b1} : 5'd0;
    end

    if (unknown_cycles == 0) begin
      $display("control outputs known in all %0d cycles after reset", CYCLES);
      $display("BENCH PASS");
    end
    else begin
      $display("control outputs unknown in %0d cycles", unknown_cycles);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
