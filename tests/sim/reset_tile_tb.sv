`timescale 1ns/1ps

module reset_tile_tb;

  // rising edges with the reset low on the pins before the outputs are defined
  localparam int CORE_ACTS = 2;
  localparam int RING_ACTS = 2;
  localparam int WATCHDOG_NS = 20000;

  localparam logic [55:0] COEF_SET = {8'sd6, -8'sd12, 8'sd20, 8'sd40, 8'd64, 8'sd0, 8'sd127};
  localparam logic [27:0] READ_CONTROL = {1'b1, 1'b0, 1'b0, 4'd0, 5'd0, 16'd0};
  localparam logic [27:0] READ_STATUS = {1'b1, 1'b0, 1'b0, 4'd0, 5'd1, 16'd0};
  localparam logic [27:0] WRITE_CONTROL = {1'b1, 1'b1, 1'b0, 4'd0, 5'd0, 16'h1401};

  logic clk;
  logic ring_clk;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic smp_vld = 1'b0;
  logic [7:0] smp_i = '0;
  logic [7:0] smp_q = '0;
  logic coef_ld = 1'b0;
  logic [55:0] coef = '0;
  logic [27:0] ring_in = '0;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = '0;
  wire llr_vld;
  wire [11:0] llrw;
  wire [17:0] llri;
  wire [27:0] ring_out;
  wire [4:0] scan_out;

  mlse_tile dut (.*);

  `include "mlse_reset_common.svh"

  task automatic check_core_outputs();
    if (unknown(llr_vld)) begin
      fail($sformatf("llr_vld is %b", llr_vld));
    end
    if (llr_vld === 1'b1) begin
      llr_cycles++;
    end
  endtask

  // samples, away from the clock edge
  bit load_pending = 1'b0;

  always @(negedge clk) begin
    #0.05;
    smp_vld = samples_on && (sample_next || $urandom_range(3) != 0);
    sample_next = 1'b0;
    smp_i = 8'($urandom);
    smp_q = 8'($urandom);
    coef_ld = load_pending;
    coef = load_pending ? COEF_SET : 56'($urandom);
    load_pending = 1'b0;
  end

  // status reads on every second ring cycle
  function automatic logic [27:0] traffic_word(input int turn);
    return (turn % 2 == 1) ? READ_STATUS : '0;
  endfunction

  initial begin
    power_up(4, READ_STATUS);

    phase = "traffic";
    load_pending = 1'b1;
    ring_traffic = 1'b1;
    repeat (20) @(negedge ring_clk);
    ring_queue.push_back(WRITE_CONTROL);
    ring_queue.push_back(READ_CONTROL);
    repeat (150) @(negedge clk);

    core_reset_alone(20);
    repeat (250) @(negedge clk);

    ring_reset_alone(READ_STATUS);
    repeat (20) @(negedge ring_clk);
    ring_queue.push_back(WRITE_CONTROL);
    ring_queue.push_back(READ_CONTROL);
    repeat (100) @(negedge clk);

    drain(5, "llr_vld");
  end

endmodule
