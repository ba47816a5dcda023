`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam int CYCLES = LONGEST + 64;
  localparam real PERIOD = 10.0;

  // shift mode: every scan flop on clk, functional inputs idle
  logic clk;
  logic rst_n = 1'b1;
  logic smp_vld = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [27:0] ring_in = '0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  initial begin
    #1.0;
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

`ifdef SCAN_TOP
  logic [63:0] smp_i = '0;
  logic [63:0] smp_q = '0;

  mlse_top dut (.ring_clk(1'b0), .test_mode(1'b1), .llrw_vld(), .llrw(), .llri_vld(), .llri(), .ring_out(), .*);
`else
  logic [7:0] smp_i = '0;
  logic [7:0] smp_q = '0;

  mlse_tile dut (.ring_clk(clk), .coef_ld(1'b0), .coef(56'd0), .llr_vld(), .llrw(), .llri(), .ring_out(), .*);
`endif

  logic [CYCLES-1:0] pattern [CHAINS];
  int first_known [CHAINS];
  int early [CHAINS];
  int correct [CHAINS];
  int wrong [CHAINS];
  int seed;

  // In a four-state simulator every flop starts unknown, so a chain of
  // length L shows X until the first bit shifted in arrives after exactly L
  // edges. A two-state simulator starts the flops at random, and the length
  // then rests on the pattern alone, which a chain of any other length would
  // miss in about half of the compared cycles.
  bit four_state;

  function automatic bit unknown(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      early[chain] = 0;
      correct[chain] = 0;
      wrong[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == 0) begin
        four_state = unknown(scan_out[0]);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !unknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (cycle < chain_length(chain)) begin
          if (!unknown(scan_out[chain])) begin
            early[chain]++;
          end
        end else if (scan_out[chain] === (pattern[chain][cycle - chain_length(chain)] ^ chain_inverted(chain))) begin
          correct[chain]++;
        end else begin
          wrong[chain]++;
        end
        pattern[chain][cycle] = 1'($urandom);
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    report();
    $finish;
  end

  task automatic report();
    int failed;
    failed = 0;
    if (four_state) begin
      $display("four-state start: every output unknown until its chain has shifted");
    end else begin
      $display("two-state start: flops at random, length from the pattern alone");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      string first;
      good = wrong[chain] == 0 && correct[chain] == CYCLES - chain_length(chain);
      first = "    -";
      if (four_state) begin
        good = good && first_known[chain] == chain_length(chain) && early[chain] == 0;
        first = $sformatf("%5d", first_known[chain]);
      end
      $display("chain %2d  length %5d  first known at cycle %s  inverted %0d  compared %5d  wrong %5d  %s",
               chain, chain_length(chain), first, chain_inverted(chain),
               correct[chain] + wrong[chain], wrong[chain], good ? "ok" : "FAIL");
      if (!good) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, CYCLES);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
  endtask

  initial begin
    #(PERIOD * (CYCLES + 100));
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
