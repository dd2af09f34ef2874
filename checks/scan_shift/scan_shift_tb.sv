// ---------------------------------------------------------------------------
// scan_shift_tb.sv  -  shift through every scan chain of a netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS  = 8;
  localparam int LONGEST = 4096;
  localparam int WINDOW  = 512;
  localparam int CYCLES  = LONGEST + WINDOW;

  logic         clk;
  logic         rst_n;
  logic         scan_enable;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [4:0]   credit_zero;

  // Functional inputs are held at 0; shift mode holds rst_n at 1.
  fetch_predictor dut (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .redirect_valid            (1'b0),
    .redirect_thread           (1'b0),
    .redirect_address          (46'b0),
    .redirect_checkpoint       (6'b0),
    .resolve_valid             (1'b0),
    .resolve_data              (117'b0),
    .resolve_ready             (),
    .predict_valid             (),
    .predict_thread            (),
    .predict_block1_valid      (),
    .predict_block0_start      (),
    .predict_block0_successor  (),
    .predict_block0_exit_slot  (),
    .predict_block0_exit_type  (),
    .predict_block0_checkpoint (),
    .predict_block0_hit        (),
    .predict_block0_way        (),
    .predict_block0_counters   (),
    .predict_block1_start      (),
    .predict_block1_successor  (),
    .predict_block1_exit_slot  (),
    .predict_block1_exit_type  (),
    .predict_block1_checkpoint (),
    .predict_block1_hit        (),
    .predict_block1_way        (),
    .predict_block1_counters   (),
    .predict_credit_thread0    (credit_zero),
    .predict_credit_thread1    (credit_zero),
    .scan_enable               (scan_enable),
    .scan_in                   (scan_in),
    .scan_out                  (scan_out)
  );

  // 100 MHz shift clock
  initial clk = 1'b0;
  always #5 clk = ~clk;

  // history of both sides
  logic [CHAINS-1:0] sent     [CYCLES];
  logic [CHAINS-1:0] received [CYCLES];
  logic [31:0]       lfsr;
  int                expected_flops;
  int                found_flops;
  int                failures;

  initial begin
    credit_zero = '0;
    rst_n = 1'b1;
    scan_enable = 1'b1;
    scan_in = '0;
    lfsr = 32'hace1_2468;
    failures = 0;
    if (!$value$plusargs("flops=%d", expected_flops)) begin
      $display("FAIL: +flops=N (scan flip-flops in the netlist) is missing");
      $finish;
    end

    // shift random bits; sample scan_out just before each rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[chain] = lfsr[0];
      end
      sent[cycle] = scan_in;
      #4;
      received[cycle] = scan_out;
      @(posedge clk);
      #1;
    end

    // each chain: the delay and polarity that explain the whole window
    found_flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int polarity;
      length = -1;
      polarity = 0;
      for (int delay = 1; delay < LONGEST && length < 0; delay++) begin
        for (int invert = 0; invert < 2 && length < 0; invert++) begin
          bit agrees;
          agrees = 1'b1;
          for (int cycle = CYCLES - WINDOW; cycle < CYCLES && agrees; cycle++) begin
            if (received[cycle][chain] !== (sent[cycle - delay][chain] ^ invert[0])) begin
              agrees = 1'b0;
            end
          end
          if (agrees) begin
            length = delay;
            polarity = invert;
          end
        end
      end
      if (length < 0) begin
        failures++;
        $display("chain %0d: scan_out[%0d] never repeats scan_in[%0d] within %0d cycles", chain, chain, chain, LONGEST);
      end
      else begin
        found_flops += length;
        $display("chain %0d: %0d flip-flops, %s", chain, length, polarity ? "inverted" : "not inverted");
      end
    end

    if (found_flops != expected_flops) begin
      failures++;
      $display("chains hold %0d flip-flops, the netlist has %0d scan flip-flops", found_flops, expected_flops);
    end
    $display("FIGURE scan_chain_flops %0d", found_flops);
    if (failures == 0) begin
      $display("PASS: every chain shifts");
    end
    else begin
      $display("FAIL: %0d chain faults", failures);
    end
    $finish;
  end

endmodule
