`timescale 1ns/1ps

module reset_top_tb;

  // rising edges with the reset low on the pins before the outputs are defined
  localparam int CORE_ACTS = 7;
  localparam int RING_ACTS = 5;
  localparam int WATCHDOG_NS = 40000;

  localparam logic [4:0] COMMIT = 5'd28;
  localparam logic [4:0] STATUS = 5'd29;

  logic clk;
  logic ring_clk;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic smp_vld = 1'b0;
  logic [63:0] smp_i = '0;
  logic [63:0] smp_q = '0;
  logic [27:0] ring_in = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [42:0] scan_in = '0;
  wire llrw_vld;
  wire [95:0] llrw;
  wire llri_vld;
  wire [143:0] llri;
  wire [27:0] ring_out;
  wire [42:0] scan_out;

  mlse_top dut (.*);

  `include "mlse_reset_common.svh"

  task automatic check_core_outputs();
    if (unknown(llrw_vld) || unknown(llri_vld)) begin
      fail($sformatf("llrw_vld is %b, llri_vld is %b", llrw_vld, llri_vld));
    end
    if (llrw_vld === 1'b1) begin
      llr_cycles++;
    end
  endtask

  // samples for every pair, away from the clock edge
  always @(negedge clk) begin
    #0.05;
    smp_vld = samples_on && (sample_next || $urandom_range(3) != 0);
    sample_next = 1'b0;
    smp_i = {$urandom, $urandom};
    smp_q = {$urandom, $urandom};
  end

  function automatic logic [27:0] word(input bit write, input int stop, input logic [4:0] address,
                                       input logic [15:0] data);
    return {1'b1, write, 1'b0, 4'(stop), address, data};
  endfunction

  // reads of tile STATUS on every second ring cycle, one tile after another
  function automatic logic [27:0] traffic_word(input int turn);
    return (turn % 2 == 0) ? word(1'b0, 1 + turn / 2 % 8, 5'd1, 16'd0) : '0;
  endfunction

  // one pair's coefficients through the bank, then its commit
  task automatic program_pair(input int pair);
    ring_queue.push_back(word(1'b1, 0, 5'(3 * pair), {8'sd0, 8'sd127}));
    ring_queue.push_back(word(1'b1, 0, 5'(3 * pair + 1), {8'sd40, 8'd64}));
    ring_queue.push_back(word(1'b1, 0, 5'(3 * pair + 2), {-8'sd12, 8'sd20}));
    ring_queue.push_back(word(1'b1, 0, 5'(24 + pair / 2), {8'sd6, 8'sd6}));
    ring_queue.push_back(word(1'b1, 0, COMMIT, 16'(pair)));
  endtask

  initial begin
    power_up(6, word(1'b0, 0, STATUS, 16'd0));

    phase = "traffic";
    program_pair(0);
    ring_traffic = 1'b1;
    repeat (30) @(negedge ring_clk);
    program_pair(5);
    ring_queue.push_back(word(1'b1, 3, 5'd0, 16'h1401));
    repeat (30) @(negedge ring_clk);

    // a commit during the core reset
    program_pair(2);
    core_reset_alone(30);
    repeat (300) @(negedge clk);

    ring_reset_alone(word(1'b1, 0, COMMIT, 16'd7));
    repeat (30) @(negedge ring_clk);

    drain(12, "llrw_vld");
  end

endmodule
