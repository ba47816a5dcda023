`timescale 1ns/1ps

module reset_top_tb;

  // rising edges with the reset low on the pins before the outputs are defined
  localparam int CORE_ACTS = 7;
  localparam int RING_ACTS = 5;
  localparam int WATCHDOG_NS = 40000;

  localparam logic [4:0] COMMIT = 5'd28;
  localparam logic [4:0] STATUS = 5'd29;

  `include "mlse_top_pins.svh"
  `include "mlse_reset_common.svh"

  mlse_top dut (.*);

  task automatic check_core_outputs();
    if (unknown(llrw_vld) || unknown(llri_vld)) begin
      fail($sformatf("llrw_vld is %b, llri_vld is %b", llrw_vld, llri_vld));
    end
    if (llrw_vld === 1'b1) begin
      llr_cycles++;
    end
  endtask

  // data of every pair beside smp_vld
  task automatic drive_sample();
    smp_i = {$urandom, $urandom};
    smp_q = {$urandom, $urandom};
  endtask

  // reads of tile STATUS on every second ring cycle, one tile after another
  function automatic logic [27:0] traffic_word(input int turn);
    return (turn % 2 == 0) ? ring_word(1'b0, 1 + turn / 2 % 8, 1, 16'd0) : '0;
  endfunction

  // one pair's coefficients through the bank, then its commit
  task automatic program_pair(input int pair);
    ring_queue.push_back(ring_word(1'b1, 0, 3 * pair, {8'sd0, 8'sd127}));
    ring_queue.push_back(ring_word(1'b1, 0, 3 * pair + 1, {8'sd40, 8'd64}));
    ring_queue.push_back(ring_word(1'b1, 0, 3 * pair + 2, {-8'sd12, 8'sd20}));
    ring_queue.push_back(ring_word(1'b1, 0, 24 + pair / 2, {8'sd6, 8'sd6}));
    ring_queue.push_back(ring_word(1'b1, 0, COMMIT, 16'(pair)));
  endtask

  initial begin
    power_up(6, ring_word(1'b0, 0, STATUS, 16'd0));

    phase = "traffic";
    program_pair(0);
    ring_traffic = 1'b1;
    repeat (30) @(negedge ring_clk);
    program_pair(5);
    ring_queue.push_back(ring_word(1'b1, 3, 0, 16'h1401));
    repeat (30) @(negedge ring_clk);

    // a commit during the core reset
    program_pair(2);
    core_reset_alone(30);
    repeat (300) @(negedge clk);

    ring_reset_alone(ring_word(1'b1, 0, COMMIT, 16'd7));
    repeat (30) @(negedge ring_clk);

    drain(12, "llrw_vld");
  end

endmodule
