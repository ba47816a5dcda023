// included inside a reset bench module that declares the DUT's pins but the
// clocks, CORE_ACTS, RING_ACTS and WATCHDOG_NS, the tasks check_core_outputs
// and drive_sample and the function traffic_word

  localparam real CLK_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;

  logic clk;
  logic ring_clk;

  // Clocks, asynchronous to each other. Both start unknown and settle low
  // before their first rising edge, which the cell models take as a real edge
  // only when they have seen the clock low.
  initial begin
    #0.1;
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #0.1;
    ring_clk = 1'b0;
    #3.2;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // checks
  string phase = "power-up";
  int errors = 0;
  int core_low = 0;
  int ring_low = 0;
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  int core_checked = 0;
  int ring_checked = 0;
  int llr_cycles = 0;
  int served_words = 0;

  // Icarus 13 reports a concatenation of known wires as unknown, so bits are tested alone
  function automatic bit unknown(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns (%s): %s", $realtime, phase, message);
    end
  endtask

  // checks start once the reset has been low on enough rising edges
  task automatic count_reset_edge(input logic reset_n, input int acts, inout int low, inout bit armed);
    if (reset_n === 1'b0 && !armed) begin
      low++;
      armed = low >= acts;
    end
  endtask

  always @(posedge clk) begin
    count_reset_edge(rst_n, CORE_ACTS, core_low, core_armed);
  end

  always @(posedge ring_clk) begin
    count_reset_edge(ring_rst_n, RING_ACTS, ring_low, ring_armed);
  end

  always @(negedge clk) begin
    if (core_armed) begin
      core_checked++;
      check_core_outputs();
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_checked++;
      if (unknown(ring_out[27]) || unknown(ring_out[25])) begin
        fail($sformatf("ring_out valid %b, ack %b", ring_out[27], ring_out[25]));
      end
      if (ring_out[27] === 1'b1 && ring_out[25] === 1'b1) begin
        served_words++;
      end
    end
  end

  `include "mlse_ring_word.svh"

  // samples on about three cycles in four, and always in the first after a
  // reset, away from the clock edge
  bit samples_on = 1'b0;
  bit sample_next = 1'b0;

  always @(negedge clk) begin
    #0.05;
    smp_vld = samples_on && (sample_next || $urandom_range(3) != 0);
    sample_next = 1'b0;
    drive_sample();
  end

  // ring words: queued ones first, else traffic_word while ring traffic is on
  logic [27:0] ring_queue [$];
  bit ring_traffic = 1'b0;
  int ring_turn = 0;

  always @(negedge ring_clk) begin
    #0.05;
    ring_turn++;
    if (ring_queue.size() > 0) begin
      ring_in = ring_queue.pop_front();
    end else if (ring_traffic) begin
      ring_in = traffic_word(ring_turn);
    end else begin
      ring_in = '0;
    end
  end

  // power-up with both resets held, then a sample in the first core cycle
  // and first_word in the first ring cycle after them
  task automatic power_up(input int ring_cycles, input logic [27:0] first_word);
    fork
      begin
        repeat (40) @(negedge clk);
        rst_n = 1'b1;
        samples_on = 1'b1;
        sample_next = 1'b1;
      end
      begin
        repeat (ring_cycles) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_queue.push_back(first_word);
      end
    join
    if (!core_armed || !ring_armed) begin
      fail("a reset was released before it acted");
    end
  endtask

  task automatic core_reset_alone(input int cycles);
    phase = "core reset alone";
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    sample_next = 1'b1;
    phase = "after core reset";
  endtask

  task automatic ring_reset_alone(input logic [27:0] first_word);
    phase = "ring reset alone";
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_queue.push_back(first_word);
    phase = "after ring reset";
  endtask

  // inputs idle, then the verdict
  task automatic drain(input int ring_cycles, input string valid_name);
    phase = "drain";
    samples_on = 1'b0;
    ring_traffic = 1'b0;
    repeat (ring_cycles) @(negedge ring_clk);

    if (llr_cycles == 0) begin
      fail($sformatf("no %s cycle, so the traffic never reached the outputs", valid_name));
    end
    if (served_words == 0) begin
      fail("no ring word was served");
    end
    $display("checked %0d core cycles and %0d ring cycles, %0d %s cycles, %0d words served",
             core_checked, ring_checked, llr_cycles, valid_name, served_words);
    if (errors == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("RESET CHECK FAIL: watchdog");
    $finish;
  end
