module mlse_tile_tb;

  import mlse_pkg::*;

  localparam int RING_STOPS = 1;
  localparam int MAX_LINES = 32768;
  localparam int STIM_WIDTH = 96;
  localparam int EXPECT_WIDTH = 64;
  localparam int LATENCY = WINDOW_DEPTH + 9;

  logic clk;
  logic ring_clk;
  `include "mlse_tile_pins.svh"

  mlse_tile dut (.*);

  `include "mlse_bench_common.svh"

  // clocks at fixed phases
  initial begin
    clk = 1'b0;
    period_ns = functional_period();
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // case files
  logic [15:0] status_value;

  task automatic load_case();
    // stimulus bits 91:88 and expected bits 31:30 are 0 in every line
    load_lines(96'hf << 88, 64'h3 << 30);
    status_value = {control_value[15:8], 6'b0, control_value[0], 1'b1};
  endtask

  // core inputs and outputs
  bit output_seen;
  logic [29:0] output_held;

  task automatic drive_line();
    coef_ld = line[92];
    smp_i = line[87:80];
    smp_q = line[79:72];
    coef = line[55:0];
  endtask

  task automatic check_idle(input int k);
    if (llr_vld) begin
      fail("llr_vld raised before the first sample");
    end
  endtask

  task automatic check_outputs(input int k);
    logic [29:0] value;
    logic [63:0] entry;

    value = {llri, llrw};
    if (llr_vld) begin
      if (next_expected >= expected_lines) begin
        fail($sformatf("cycle %0d: llr_vld beyond the %0d expected symbols (llri %h llrw %h)",
                       k, expected_lines, llri, llrw));
      end else begin
        entry = expected[next_expected];
        if (int'(entry[63:32]) != k || entry[29:0] != value) begin
          fail($sformatf("symbol %0d: cycle %0d llri %h llrw %h, expected cycle %0d llri %h llrw %h",
                         next_expected, k, llri, llrw, entry[63:32], entry[29:12], entry[11:0]));
        end
      end
      count_output(k);
      output_held = value;
      output_seen = 1'b1;
    end else if (output_seen && value != output_held) begin
      fail($sformatf("cycle %0d: llri %h llrw %h changed while llr_vld is 0 (held llri %h llrw %h)",
                     k, llri, llrw, output_held[29:12], output_held[11:0]));
    end
  endtask

  // control writes during setup, retried while the transfer finishes
  task automatic control_write(input logic [15:0] value);
    bit ack;
    for (int attempt = 0; attempt < 16; attempt++) begin
      ring_write(0, 0, value, ack);
      if (ack) begin
        return;
      end
    end
    fail($sformatf("CONTROL write of %h refused 16 times in a row", value));
  endtask

  // a CONTROL write that the stop must accept, read back
  task automatic control_write_idle(input string label, input logic [15:0] value);
    bit ack;
    ring_write(0, 0, value, ack);
    if (!ack) begin
      fail($sformatf("%s: CONTROL write refused with the transfer idle", label));
    end
    batch_read(label, 0, 0, value);
    batch_run();
  endtask

  task automatic setup();
    logic [27:0] word;
    int taken;

    release_resets();

    // first ring cycles after both resets
    word = ring_word(1'b0, 0, 0, 16'h0000);
    first_words_after_ring_reset("CONTROL after reset", word, ring_after(word, 1'b1, CONTROL_DEFAULT),
                                 ring_after(word, 1'b1, CONTROL_DEFAULT), 1);
    batch_write("CONTROL before the default control is delivered", 0, 0, 16'h2001, 1'b0);
    batch_read("CONTROL after the refused write", 0, 0, CONTROL_DEFAULT);
    batch_run();

    ring_poll("STATUS after reset", 0, 1, 16'h1003, 16'hffff, 40, taken);
    $display("setup: STATUS reads configured within %0d ring cycles", taken);

    if (test_name == "registers") begin
      control_write(16'ha5ff);
      batch_read("CONTROL, reserved bits written as 1", 0, 0, 16'ha501);
      batch_run();
      ring_poll("STATUS with scale a5", 0, 1, 16'ha503, 16'hffff, 40, taken);
    end

    control_write(control_value);
    batch_read("CONTROL for the run", 0, 0, control_value & 16'hff01);
    batch_run();
    ring_poll("STATUS for the run", 0, 1, status_value, 16'hffff, 40, taken);
    ring_wait(40);
  endtask

  task automatic script_registers();
    logic [27:0] word;

    if (control_value == CONTROL_DEFAULT) begin
      $display("note: registers run uses the default CONTROL");
    end

    wait (cycle >= 20);
    batch_read("CONTROL during traffic", 0, 0, control_value);
    batch_read("STATUS during traffic", 0, 1, status_value);
    batch_write("CONTROL, same value", 0, 0, control_value, 1'b1);
    batch_write("CONTROL while its transfer is in progress", 0, 0, control_value ^ 16'h2001, 1'b0);
    batch_read("CONTROL after the refused write", 0, 0, control_value);
    batch_write("STATUS, read-only", 0, 1, 16'hffff, 1'b0);
    for (int address = 2; address < 32; address++) begin
      batch_read($sformatf("unmapped address %0d", address), 0, address, 16'h0000);
      batch_write($sformatf("unmapped address %0d", address), 0, address, 16'(address * 16'h0421), 1'b0);
    end
    batch_read("STATUS after the refused writes", 0, 1, status_value);

    // words that this stop must not serve
    word = ring_word(1'b0, 1, 0, 16'h5a5a);
    batch_add("read past the stop", word, ring_after(word, 1'b0, 16'h5a5a));
    word = ring_word(1'b1, 15, 0, control_value ^ 16'h2001);
    batch_add("write past the stop", word, ring_after(word, 1'b0, control_value ^ 16'h2001));
    word = ring_word(1'b1, 0, 0, control_value ^ 16'h2001) | 28'h200_0000;
    batch_add("write already acknowledged", word, ring_after(word, 1'b1, control_value ^ 16'h2001));
    word = 28'h5a5_a5a5;
    batch_add("invalid word", word, word);
    batch_read("CONTROL after the words past the stop", 0, 0, control_value);
    batch_run();

    ring_wait(40);
    control_write_idle("CONTROL", control_value);
    ring_wait(40);
    batch_read("STATUS", 0, 1, status_value);
    batch_run();
  endtask

  // STATUS read in every ring cycle around the start of a core reset. A
  // renewal carries the word that the core side held when it raised its
  // request, and the ring side loads it two ring_clk edges after its first
  // synchronizer flop has taken the request. No read served in a ring cycle
  // that starts less than 20 ns after the tile registers the reset pin can
  // therefore show the cleared core side.
  localparam int STATUS_LEAD_CYCLES = 20;
  localparam int STATUS_READS = 6;
  localparam real STATUS_HOLD_NS = 20.0;

  task automatic status_around_reset(input int fall, output int cleared);
    realtime change;
    realtime starts [$];
    int unsigned sent [$];
    int unsigned put_cycle;
    int early;
    logic [27:0] word;
    logic [27:0] served;
    logic [27:0] result;

    early = 0;
    cleared = 0;
    change = stream_start + (fall + 0.5) * period_ns;
    if (cycle > fall - STATUS_LEAD_CYCLES) begin
      fail($sformatf("bench: STATUS reads around the core reset of line %0d start too late", fall));
      return;
    end
    wait (cycle >= fall - STATUS_LEAD_CYCLES);

    // a word's ring cycle starts at the ring_clk rise before the fall that puts it
    word = ring_word(1'b0, 0, 1, 16'h0);
    served = ring_after(word, 1'b1, 16'h0);
    for (int i = 0; i < STATUS_READS; i++) begin
      ring_put(word, 1'b1, 1'b0, put_cycle);
      sent.push_back(put_cycle);
      starts.push_back($realtime - 5.0);
    end

    foreach (sent[i]) begin
      ring_result(sent[i] + RING_STOPS, result);
      if (result[27:16] != served[27:16]) begin
        fail($sformatf("STATUS around the core reset of line %0d: read in ring cycle %0d came back as %h",
                       fall, sent[i], result));
      end else if (starts[i] < change + STATUS_HOLD_NS) begin
        early = early + (starts[i] >= change);
        if (result[15:0] != status_value) begin
          fail($sformatf("STATUS around the core reset of line %0d: read in ring cycle %0d, starting %0.3f ns after the reset pin was registered, returned %h, expected %h",
                         fall, sent[i], starts[i] - change, result[15:0], status_value));
        end
      end else if (result[15:0] == 16'h1002) begin
        cleared = cleared + 1;
      end else if (result[15:0] != status_value) begin
        fail($sformatf("STATUS around the core reset of line %0d: read in ring cycle %0d returned %h, not %h or 1002",
                       fall, sent[i], result[15:0], status_value));
      end
    end
    if (early == 0 || starts[$] < change + STATUS_HOLD_NS) begin
      fail($sformatf("bench: STATUS reads around the core reset of line %0d miss the 20 ns after it", fall));
    end
  endtask

  task automatic script_core_reset();
    int falls [$];
    int rises [$];
    int taken;
    int cleared;
    int watched;
    int renewed;

    find_core_resets(falls, rises);
    watched = 0;
    renewed = 0;

    foreach (falls[i]) begin
      if (rises[i] - falls[i] >= 80) begin
        status_around_reset(falls[i], cleared);
        watched = watched + 1;
        renewed = renewed + (cleared > 0);
      end

      wait (cycle >= falls[i]);
      if (rises[i] - falls[i] >= 40) begin
        batch_read("CONTROL during a core reset", 0, 0, control_value);
        batch_run();
      end

      // STATUS follows the cleared core side within 16 ring cycles
      if (rises[i] - falls[i] >= 300) begin
        wait (cycle >= falls[i] + 150);
        batch_read("STATUS late in a core reset", 0, 1, 16'h1002);
        batch_read("CONTROL late in a core reset", 0, 0, control_value);
        batch_run();
      end

      wait (cycle >= rises[i]);
      batch_read("CONTROL in the first ring cycle after a core reset", 0, 0, control_value);
      batch_read("STATUS in the first ring cycle after a core reset", 0, 1, 16'h0000, 16'h00fc);
      batch_run();
      ring_poll("STATUS after a core reset", 0, 1, status_value, 16'hffff, 40, taken);
      $display("core reset ending in cycle %0d: configured again within %0d ring cycles", rises[i], taken);
    end

    $display("STATUS read around %0d core resets, the cleared word in the last reads of %0d", watched, renewed);
    if (watched < 20) begin
      fail($sformatf("core_reset stimulus holds %0d core resets of 80 cycles or more, not 20", watched));
    end
  endtask

  task automatic script_ring_reset();
    int falls [$];
    int rises [$];
    int taken;
    logic [27:0] word;
    logic [15:0] data;
    bit ack;
    bit caught;

    find_ring_resets(falls, rises);

    foreach (falls[i]) begin
      await_ring_reset(falls[i], rises[i], 2, caught);
      if (caught) begin
        word = ring_word(1'b0, 0, 0, 16'h0000);
        first_words_after_ring_reset("CONTROL after a ring reset", word, ring_after(word, 1'b1, CONTROL_DEFAULT),
                                     ring_after(word, 1'b1, CONTROL_DEFAULT), 1);
        batch_write("CONTROL before the default control is delivered", 0, 0, 16'h2001, 1'b0);
        batch_run();

        ring_read(0, 1, data, ack);
        if (!ack || (data != 16'h0000 && data != 16'h1003)) begin
          fail($sformatf("STATUS reads %h (ack %0d) just after a ring reset, not 0000 or 1003", data, ack));
        end
        ring_poll("STATUS after a ring reset", 0, 1, 16'h1003, 16'hffff, 40, taken);
        $display("ring reset ending in cycle %0d: STATUS renewed within %0d ring cycles", rises[i], taken);

        ring_wait(8);
        control_write_idle("CONTROL after a ring reset", CONTROL_DEFAULT);
      end
    end
  endtask

  task automatic run_script();
    case (test_name)
      "registers": script_registers();
      "core_reset": script_core_reset();
      "ring_reset": script_ring_reset();
      default: ;
    endcase
  endtask

  initial begin
    output_seen = 1'b0;
    output_held = '0;

    open_case("tile", 100000.0);
    setup();

    track_latency = test_name != "core_reset" && test_name != "disabled";
    stream_request = 1'b1;
    wait (cycle >= end_cycle && script_done);

    $display("run %s: %0d cycles, %0d symbols checked, latency %0d cycles", test_name, cycle + 1,
             llr_count, latency_max);
    end_run(1);
  end

endmodule
