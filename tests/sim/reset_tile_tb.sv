`timescale 1ns/1ps

module reset_tile_tb;

  // rising edges with the reset low on the pins before the outputs are defined
  localparam int CORE_ACTS = 2;
  localparam int RING_ACTS = 2;
  localparam int WATCHDOG_NS = 20000;

  localparam logic [55:0] COEF_SET = {8'sd6, -8'sd12, 8'sd20, 8'sd40, 8'd64, 8'sd0, 8'sd127};
  localparam logic [4:0] CONTROL = 5'd0;
  localparam logic [4:0] STATUS = 5'd1;

  `include "mlse_tile_pins.svh"
  `include "mlse_reset_common.svh"

  mlse_tile dut (.*);

  task automatic check_core_outputs();
    if (unknown(llr_vld)) begin
      fail($sformatf("llr_vld is %b", llr_vld));
    end
    if (llr_vld === 1'b1) begin
      llr_cycles++;
    end
  endtask

  // data beside smp_vld, and one coefficient load
  bit load_pending = 1'b0;

  task automatic drive_sample();
    smp_i = 8'($urandom);
    smp_q = 8'($urandom);
    coef_ld = load_pending;
    coef = load_pending ? COEF_SET : 56'($urandom);
    load_pending = 1'b0;
  endtask

  // status reads on every second ring cycle
  function automatic logic [27:0] traffic_word(input int turn);
    return (turn % 2 == 1) ? ring_word(1'b0, 0, STATUS, 16'd0) : '0;
  endfunction

  initial begin
    power_up(4, ring_word(1'b0, 0, STATUS, 16'd0));

    phase = "traffic";
    load_pending = 1'b1;
    ring_traffic = 1'b1;
    repeat (20) @(negedge ring_clk);
    ring_queue.push_back(ring_word(1'b1, 0, CONTROL, 16'h1401));
    ring_queue.push_back(ring_word(1'b0, 0, CONTROL, 16'd0));
    repeat (150) @(negedge clk);

    core_reset_alone(20);
    repeat (250) @(negedge clk);

    ring_reset_alone(ring_word(1'b0, 0, STATUS, 16'd0));
    repeat (20) @(negedge ring_clk);
    ring_queue.push_back(ring_word(1'b1, 0, CONTROL, 16'h1401));
    ring_queue.push_back(ring_word(1'b0, 0, CONTROL, 16'd0));
    repeat (100) @(negedge clk);

    drain(5, "llr_vld");
  end

endmodule
