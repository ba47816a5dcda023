// included inside a bench module that declares the DUT's pins, RING_STOPS
// (the stops between ring_in and ring_out), MAX_LINES, STIM_WIDTH,
// EXPECT_WIDTH and LATENCY, and the tasks load_case, drive_line, check_idle,
// check_outputs and run_script

  int errors;
  int unsigned ring_cycle;
  int unsigned ring_last_put;
  bit ring_watch;
  logic [27:0] ring_seen [int unsigned];
  bit ring_due [int unsigned];

  logic [27:0] batch_word [$];
  logic [27:0] batch_expected [$];
  logic [27:0] batch_mask [$];
  string batch_label [$];

  // case files
  localparam logic [15:0] CONTROL_DEFAULT = 16'h1001;
  localparam int RING_RESET_BIT = STIM_WIDTH - 1;
  localparam int CORE_RESET_BIT = STIM_WIDTH - 2;
  localparam int VALID_BIT = STIM_WIDTH - 3;

  string test_name;
  string case_dir;
  logic [STIM_WIDTH-1:0] stim [MAX_LINES];
  logic [EXPECT_WIDTH-1:0] expected [MAX_LINES];
  logic [31:0] info [8];
  int stim_lines;
  int expected_lines;
  logic [15:0] control_value;

  // stimulus and outputs
  real period_ns;
  logic [STIM_WIDTH-1:0] setup_line;
  logic [STIM_WIDTH-1:0] tail_line;
  logic [STIM_WIDTH-1:0] line;
  bit stream_request;
  bit streaming;
  int unsigned stream_alignment;
  int unsigned clk_falls;
  realtime stream_start;
  bit setup_watch;
  bit track_latency;
  int cycle;
  int end_cycle;
  bit ring_reset_level;
  bit ring_reset_low_seen;

  int next_expected;
  int first_llr;
  int last_llr;
  int llr_count;
  int sample_cycles [$];
  int latency_max;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // ring cycle count and ring_out log
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  always @(negedge ring_clk) begin
    ring_seen[ring_cycle] = ring_out;
    if (ring_watch && ring_out != '0 && !ring_due.exists(ring_cycle)) begin
      fail($sformatf("ring: unexpected word %h on ring_out in ring cycle %0d", ring_out, ring_cycle));
    end
  end

  // a word stays on ring_in for one ring cycle
  always @(posedge ring_clk) begin
    #0.5;
    ring_in = '0;
  end

  `include "mlse_ring_word.svh"

  // the word as it leaves ring_out
  function automatic logic [27:0] ring_after(input logic [27:0] word, input bit ack,
                                             input logic [15:0] data);
    logic [3:0] hop;
    hop = word[24:21] - 4'(RING_STOPS);
    return {word[27:26], ack, hop, word[20:16], data};
  endfunction

  // drive one word; with now set it goes into the current ring cycle
  task automatic ring_put(input logic [27:0] word, input bit due, input bit now,
                          output int unsigned cycle);
    if (!now) begin
      @(negedge ring_clk);
    end
    if (ring_cycle == ring_last_put && ring_cycle != 0) begin
      fail($sformatf("bench: two words for ring cycle %0d", ring_cycle));
    end
    ring_last_put = ring_cycle;
    ring_in = word;
    cycle = ring_cycle;
    if (due) begin
      ring_due[cycle + RING_STOPS] = 1'b1;
    end
  endtask

  task automatic ring_result(input int unsigned cycle, output logic [27:0] word);
    while (!ring_seen.exists(cycle)) begin
      @(negedge ring_clk);
      #0.1;
    end
    word = ring_seen[cycle];
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic batch_add(input string label, input logic [27:0] word,
                           input logic [27:0] expected, input logic [27:0] mask = '1);
    batch_label.push_back(label);
    batch_word.push_back(word);
    batch_expected.push_back(expected);
    batch_mask.push_back(mask);
  endtask

  task automatic batch_read(input string label, input int stop, input int address,
                            input logic [15:0] value, input logic [15:0] mask = '1);
    logic [27:0] word;
    word = ring_word(1'b0, stop, address, 16'h0);
    batch_add(label, word, ring_after(word, 1'b1, value), {12'hfff, mask});
  endtask

  task automatic batch_write(input string label, input int stop, input int address,
                             input logic [15:0] value, input bit accepted);
    logic [27:0] word;
    word = ring_word(1'b1, stop, address, value);
    batch_add(label, word, ring_after(word, accepted, value));
  endtask

  // words on consecutive ring cycles, and what ring_out gave for each
  task automatic ring_burst(input logic [27:0] words [$], output logic [27:0] results [$],
                            output int unsigned first_cycle, input bit first_now = 1'b0);
    int unsigned sent [$];
    int unsigned cycle;
    logic [27:0] word;

    foreach (words[i]) begin
      ring_put(words[i], 1'b1, first_now && i == 0, cycle);
      sent.push_back(cycle);
    end
    first_cycle = sent[0];

    results.delete();
    foreach (sent[i]) begin
      ring_result(sent[i] + RING_STOPS, word);
      results.push_back(word);
    end
  endtask

  task automatic batch_run(input bit first_now = 1'b0);
    logic [27:0] results [$];
    int unsigned first_cycle;

    ring_burst(batch_word, results, first_cycle, first_now);
    foreach (results[i]) begin
      if (((results[i] ^ batch_expected[i]) & batch_mask[i]) != '0) begin
        fail($sformatf("ring: %s sent %h in ring cycle %0d, got %h, expected %h (mask %h)",
                       batch_label[i], batch_word[i], first_cycle + i, results[i], batch_expected[i],
                       batch_mask[i]));
      end
    end

    batch_label.delete();
    batch_word.delete();
    batch_expected.delete();
    batch_mask.delete();
  endtask

  task automatic ring_read(input int stop, input int address, output logic [15:0] value,
                           output bit ack, input bit now = 1'b0);
    logic [27:0] word;
    logic [27:0] result;
    logic [27:0] header;
    int unsigned cycle;

    word = ring_word(1'b0, stop, address, 16'h0);
    ring_put(word, 1'b1, now, cycle);
    ring_result(cycle + RING_STOPS, result);
    header = ring_after(word, result[25], 16'h0);
    if (result[27:16] != header[27:16]) begin
      fail($sformatf("ring: read of stop %0d address %0d came back as %h", stop, address, result));
    end
    value = result[15:0];
    ack = result[25];
  endtask

  task automatic ring_write(input int stop, input int address, input logic [15:0] value,
                            output bit ack, input bit now = 1'b0);
    logic [27:0] word;
    logic [27:0] result;
    int unsigned cycle;

    word = ring_word(1'b1, stop, address, value);
    ring_put(word, 1'b1, now, cycle);
    ring_result(cycle + RING_STOPS, result);
    if (result != ring_after(word, result[25], value)) begin
      fail($sformatf("ring: write to stop %0d address %0d came back as %h", stop, address, result));
    end
    ack = result[25];
  endtask

  // a word that a stop in reset must drop
  task automatic ring_drop(input logic [27:0] word, input bit now = 1'b0);
    int unsigned cycle;
    ring_put(word, 1'b0, now, cycle);
  endtask

  // poll a register until it reads value under mask; returns the ring cycles taken
  task automatic ring_poll(input string label, input int stop, input int address,
                           input logic [15:0] value, input logic [15:0] mask, input int limit,
                           output int taken);
    int unsigned start;
    logic [15:0] data;
    bit ack;

    start = ring_cycle;
    forever begin
      ring_read(stop, address, data, ack);
      taken = int'(ring_cycle - start);
      if (ack && (data & mask) == (value & mask)) begin
        break;
      end
      if (taken > limit) begin
        fail($sformatf("%s: stop %0d address %0d reads %h (ack %0d), not %h, after %0d ring cycles",
                       label, stop, address, data, ack, value, taken));
        break;
      end
    end
  endtask

  // the same word on five ring cycles from the first after a ring reset, of
  // which the stop may drop up to max_dropped while its reset is still registered
  task automatic first_words_after_ring_reset(input string label, input logic [27:0] word,
                                              input logic [27:0] served, input logic [27:0] later,
                                              input int max_dropped);
    logic [27:0] words [$];
    logic [27:0] results [$];
    int unsigned first_cycle;
    int first_served;

    for (int i = 0; i < 5; i++) begin
      words.push_back(word);
    end
    ring_burst(words, results, first_cycle, 1'b1);
    first_served = -1;
    foreach (results[i]) begin
      if (first_served < 0 && results[i][27]) begin
        first_served = i;
        if (results[i] != served) begin
          fail($sformatf("%s: first word served came back as %h, expected %h", label, results[i], served));
        end
      end else if (first_served >= 0 && results[i] != later) begin
        fail($sformatf("%s: word %0d came back as %h, expected %h", label, i, results[i], later));
      end
    end
    if (first_served < 0 || first_served > max_dropped) begin
      fail($sformatf("%s: %0d words dropped after the ring reset pin rose, at most %0d allowed", label,
                     (first_served < 0) ? 5 : first_served, max_dropped));
    end else begin
      $display("%s: first word served %0d ring cycles after the ring reset pin rose", label, first_served);
    end
  endtask

  // ring cycles left before stimulus line k reaches the pins
  function automatic int ring_cycles_before(input int k);
    return int'($floor((k - cycle) * period_ns / 10.0));
  endfunction

  // follow one ring reset of the stimulus to its end, with a word sent while
  // the stop is held in reset that must be dropped
  task automatic await_ring_reset(input int fall, input int rise, input int drop_delay, output bit caught);
    caught = 1'b0;
    wait (cycle >= fall);
    if (cycle >= rise) begin
      $display("note: the ring reset of cycles %0d to %0d passed while the ring was busy", fall, rise);
      return;
    end

    wait (ring_rst_n == 1'b0);
    if (ring_cycles_before(rise) >= drop_delay + 2) begin
      ring_wait(drop_delay);
      ring_drop(ring_word(1'b0, 0, 0, 16'h0000), 1'b1);
    end else begin
      $display("note: the ring reset of cycles %0d to %0d is too short for a word inside it", fall, rise);
    end

    @(posedge ring_rst_n);
    caught = 1'b1;
  endtask

  // clk period from +period_ns, else the functional clock
  function automatic real functional_period();
    real period;
    period = 1.176;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  // info.hex, stim.hex and expect.hex, with the bits that every line holds at 0
  task automatic load_lines(input logic [STIM_WIDTH-1:0] stim_unused,
                            input logic [EXPECT_WIDTH-1:0] expect_unused);
    for (int i = 0; i < MAX_LINES; i++) begin
      stim[i] = '1;
      expected[i] = '1;
    end
    for (int i = 0; i < 8; i++) begin
      info[i] = '1;
    end

    $readmemh({case_dir, "/info.hex"}, info);
    stim_lines = int'(info[0]);
    expected_lines = int'(info[1]);
    if (info[0] == '1 || info[1] == '1 || info[3] == '1 || info[5] == '1) begin
      fail($sformatf("%s/info.hex is missing or short", case_dir));
      return;
    end
    if (stim_lines < 1 || stim_lines > MAX_LINES || expected_lines > MAX_LINES) begin
      fail($sformatf("%s: %0d stimulus and %0d expected lines do not fit the bench's %0d",
                     case_dir, stim_lines, expected_lines, MAX_LINES));
      return;
    end

    $readmemh({case_dir, "/stim.hex"}, stim);
    if ((stim[stim_lines - 1] & stim_unused) != '0 || (stim_lines < MAX_LINES && stim[stim_lines] != '1)) begin
      fail($sformatf("%s/stim.hex does not hold the %0d lines that info.hex gives", case_dir, stim_lines));
    end

    $readmemh({case_dir, "/expect.hex"}, expected);
    if ((expected_lines > 0 && (expected[expected_lines - 1] & expect_unused) != '0)
        || (expected_lines < MAX_LINES && expected[expected_lines] != '1)) begin
      fail($sformatf("%s/expect.hex does not hold the %0d lines that info.hex gives", case_dir, expected_lines));
    end

    if (int'(info[3]) != WINDOW_DEPTH) begin
      fail($sformatf("%s was generated for a window depth of %0d, mlse_pkg::WINDOW_DEPTH is %0d",
                     case_dir, info[3], WINDOW_DEPTH));
    end

    control_value = info[2][15:0];
  endtask

  // reset episodes in the stimulus, as pairs of first-low and first-high lines
  task automatic find_episodes(input int bit_index, ref int falls [$], ref int rises [$]);
    bit level;
    level = 1'b1;
    for (int k = 0; k < stim_lines; k++) begin
      if (level && !stim[k][bit_index]) begin
        falls.push_back(k);
      end
      if (!level && stim[k][bit_index]) begin
        rises.push_back(k);
      end
      level = stim[k][bit_index];
    end
    if (!level) begin
      rises.push_back(stim_lines);
    end
  endtask

  // core resets of the stimulus
  task automatic find_core_resets(ref int falls [$], ref int rises [$]);
    find_episodes(CORE_RESET_BIT, falls, rises);
    if (falls.size() == 0) begin
      fail("core_reset stimulus holds no core reset");
    end
  endtask

  // ring resets of the stimulus, which send the default CONTROL again
  task automatic find_ring_resets(ref int falls [$], ref int rises [$]);
    if (control_value != CONTROL_DEFAULT) begin
      fail("ring reset case does not use the default CONTROL");
    end
    find_episodes(RING_RESET_BIT, falls, rises);
    if (falls.size() == 0) begin
      fail("stimulus holds no ring reset");
    end
  endtask

  // core inputs, one stimulus line per cycle, from the first falling clk edge
  // after stream_request whose count is a multiple of stream_alignment
  always @(negedge clk) begin
    clk_falls = clk_falls + 1;
    if (stream_request && !streaming && clk_falls % stream_alignment == 0) begin
      streaming = 1'b1;
      stream_start = $realtime;
    end

    if (streaming) begin
      cycle = cycle + 1;
      check_outputs(cycle);
      line = (cycle < stim_lines) ? stim[cycle] : tail_line;
      if (cycle < stim_lines && line[VALID_BIT]) begin
        sample_cycles.push_back(cycle);
      end
    end else begin
      if (setup_watch) begin
        check_idle(cycle);
      end
      line = setup_line;
    end
    rst_n = line[CORE_RESET_BIT];
    smp_vld = line[VALID_BIT];
    drive_line();

    ring_reset_level = line[RING_RESET_BIT];
    if (!line[RING_RESET_BIT]) begin
      ring_reset_low_seen = 1'b1;
    end
  end

  // a ring reset of any length reaches the pin for at least one ring cycle
  always @(negedge ring_clk) begin
    ring_rst_n = ring_reset_level && !ring_reset_low_seen;
    ring_reset_low_seen = 1'b0;
  end

  // throughput and latency, once for every expected line that leaves
  task automatic count_output(input int k);
    int latency;

    next_expected = next_expected + 1;
    if (llr_count == 0) begin
      first_llr = k;
    end
    last_llr = k;
    llr_count = llr_count + 1;

    if (track_latency) begin
      if (sample_cycles.size() == 0) begin
        fail($sformatf("cycle %0d: valid LLRs with no sample left to answer", k));
      end else begin
        latency = k - sample_cycles.pop_front();
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency != LATENCY) begin
          fail($sformatf("cycle %0d: symbol %0d left after %0d cycles, not WINDOW_DEPTH + %0d = %0d",
                         k, llr_count - 1, latency, LATENCY - WINDOW_DEPTH, LATENCY));
        end
      end
    end
  endtask

  // both resets for ten ring cycles, then released
  task automatic release_resets();
    setup_line = '0;
    repeat (10) @(negedge ring_clk);
    setup_watch = 1'b1;
    ring_watch = 1'b1;

    setup_line[RING_RESET_BIT] = 1'b1;
    setup_line[CORE_RESET_BIT] = 1'b1;
    @(posedge ring_rst_n);
  endtask

  // ring actions of the run, alongside the stimulus
  bit script_done;

  initial begin
    script_done = 1'b0;
    wait (streaming);
    run_script();
    script_done = 1'b1;
  end

  // watchdog
  real watchdog_ns;

  initial begin
    watchdog_ns = 0.0;
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("ERROR: watchdog expired after %0.0f ns, in cycle %0d", watchdog_ns, cycle);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic end_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // the case of +test=NAME under LEVEL, and the length of its run
  task automatic open_case(input string level, input real watchdog_base_ns);
    int last_expected_cycle;

    errors = 0;
    ring_cycle = 0;
    ring_last_put = 0;
    ring_watch = 1'b0;
    stream_request = 1'b0;
    streaming = 1'b0;
    stream_alignment = 1;
    clk_falls = 0;
    stream_start = 0.0;
    setup_watch = 1'b0;
    track_latency = 1'b0;
    cycle = -1;
    next_expected = 0;
    first_llr = 0;
    last_llr = 0;
    llr_count = 0;
    latency_max = 0;
    ring_reset_level = 1'b0;
    ring_reset_low_seen = 1'b1;
    setup_line = '0;
    line = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      end_bench();
      return;
    end
    case_dir = {"tests/cases/", level, "/", test_name};
    load_case();
    if (errors != 0) begin
      end_bench();
      return;
    end

    tail_line = '0;
    tail_line[RING_RESET_BIT:CORE_RESET_BIT] = stim[stim_lines - 1][RING_RESET_BIT:CORE_RESET_BIT];
    last_expected_cycle = (expected_lines > 0) ? int'(expected[expected_lines - 1][EXPECT_WIDTH-1 -: 32]) : 0;
    end_cycle = ((stim_lines > last_expected_cycle + 1) ? stim_lines : last_expected_cycle + 1) + LATENCY + 16;
    watchdog_ns = watchdog_base_ns + 2.0 * end_cycle * period_ns;
  endtask

  // after the last cycle: lines and samples left over, the workload's figures and the verdict
  task automatic end_run(input int pairs);
    if (next_expected < expected_lines) begin
      fail($sformatf("%0d of %0d expected lines never left", expected_lines - next_expected, expected_lines));
    end
    if (track_latency && sample_cycles.size() != 0) begin
      fail($sformatf("%0d accepted samples gave no LLR", sample_cycles.size()));
    end

    if (test_name == "workload") begin
      if (llr_count == 0) begin
        fail("workload delivered no symbol");
      end else begin
        $display("FIGURE sym_per_kcycle %0d", (llr_count * pairs * 1000) / (last_llr - first_llr + 1));
      end
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE window_depth %0d", WINDOW_DEPTH);
    end
    end_bench();
  endtask
