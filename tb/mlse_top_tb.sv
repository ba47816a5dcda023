module mlse_top_tb;

  import mlse_pkg::*;

  localparam int RING_STOPS = 9;
  localparam int MAX_LINES = 65536;
  localparam int STIM_WIDTH = 256;
  localparam int EXPECT_WIDTH = 320;
  localparam int MAX_COMMITS = 128;
  localparam int ALT_FILES = 32;
  localparam int LATENCY = WINDOW_DEPTH + 13;
  localparam int ADDRESS_COMMIT = 28;
  localparam int ADDRESS_STATUS = 29;
  localparam int COMMIT_LIMIT = 24;
  localparam int CLOCK_ALIGNMENT = 1250;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int STATUS_LIMIT = 16;
  localparam logic [15:0] STATUS_DEFAULT = 16'h1002;
  localparam int LONG_RESET_RING_CYCLES = 30;
  localparam int RING_PROBE_CYCLES = 30;

  // LLR calibration: bins of 4 in |LLR|, and the bits that a bin needs to be judged
  localparam int BINS = 8;
  localparam int BIN_MIN_BITS = 100;
  localparam int WANTED_FIRST_BIN = 2;
  // tighter than calibration needs, so that a competitor read one stage off fails
  localparam real WANTED_WRONG_LIMIT = 0.01;

  // Interferer bits and wrong signs per bin in the workload run as release 1.1
  // forms them (WINDOW_DEPTH 12). A bin may be worse by two standard
  // deviations of a binomial count at that rate over the bin's present size.
  localparam int INTERFERER_BEFORE_BITS [BINS] = '{64364, 6151, 520, 5, 0, 0, 0, 0};
  localparam int INTERFERER_BEFORE_WRONG [BINS] = '{16443, 46, 0, 0, 0, 0, 0, 0};

  // clocks start low in their declarations, so that a random start value
  // (+verilator+rand+reset) gives no falling edge at time 0 for clk_falls to count
  logic clk = 1'b0;
  logic ring_clk;
  logic ring_clk_port;
  logic ring_oscillator = 1'b0;
  `include "mlse_top_pins.svh"

  mlse_top dut (.ring_clk(ring_clk_port), .*);

  `include "mlse_bench_common.svh"

  // clocks at fixed phases, clk at the 10 ns of shift mode in the test_mode run
  initial begin
    period_ns = $test$plusargs("test=test_mode") ? 10.0 : functional_period();
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    forever #5.0 ring_oscillator = ~ring_oscillator;
  end

  // with test_mode set the ring domain runs on clk, so the ring_clk pin is
  // held low and the bench's ring side follows clk
  assign ring_clk = test_mode ? clk : ring_oscillator;
  assign ring_clk_port = test_mode ? 1'b0 : ring_oscillator;

  // case files
  logic [63:0] coef_set [8];
  logic [63:0] coef_new [8];
  logic [7:0] enable_mask;
  int commit_pair;
  int commit_cycle;
  logic [63:0] commit_list [MAX_COMMITS];
  int commit_count;

  logic [63:0] alt [ALT_FILES][MAX_LINES];
  logic [63:0] alt_buffer [MAX_LINES];
  bit alt_present [ALT_FILES];
  int alt_lines [ALT_FILES];
  bit alt_used;
  int switch_offset;

  // symbols sent, for the LLR calibration
  logic [79:0] symbols [MAX_LINES];
  int symbol_lines;
  int next_symbol;
  bit calibration;
  int bin_bits [2][BINS];
  int bin_wrong [2][BINS];

  // commits of the list with a core reset after them, for the acknowledge check
  int held_entry [$];
  int held_reset_fall [$];
  int held_reset_rise [$];
  int held_taken [$];

  function automatic bit file_exists(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string name;

    // stimulus bits 252:128 and expected bits 287:240 are 0 in every line
    load_lines({3'b000, {125{1'b1}}, 128'h0}, {32'h0, 48'hffff_ffff_ffff, 240'h0});
    if (errors != 0) begin
      return;
    end

    for (int i = 0; i < 8; i++) begin
      coef_set[i] = '1;
      coef_new[i] = '1;
    end
    $readmemh({case_dir, "/coef.hex"}, coef_set);
    if (coef_set[7][63:56] != 8'h00) begin
      fail($sformatf("%s/coef.hex does not hold eight sets", case_dir));
    end

    enable_mask = info[4][7:0];
    commit_pair = (info[6] == 32'hffffffff) ? -1 : int'(info[6]);
    commit_cycle = int'(info[7]);

    if (commit_pair > 7) begin
      fail($sformatf("%s: commit pair %0d", case_dir, commit_pair));
      commit_pair = -1;
    end

    // commits at listed cycles, each followed by a core reset
    commit_count = 0;
    name = {case_dir, "/commits.hex"};
    if (file_exists(name)) begin
      for (int i = 0; i < MAX_COMMITS; i++) begin
        commit_list[i] = '1;
      end
      $readmemh(name, commit_list);
      while (commit_count < MAX_COMMITS && commit_list[commit_count] != '1) begin
        commit_count = commit_count + 1;
      end
      if (commit_count == 0 || commit_count == MAX_COMMITS) begin
        fail($sformatf("%s/commits.hex holds %0d commits, with a commit pair of %0d in info.hex", case_dir,
                       commit_count, commit_pair));
      end
    end

    if (commit_pair >= 0 || commit_count > 0) begin
      $readmemh({case_dir, "/coef2.hex"}, coef_new);
      if (coef_new[7][63:56] != 8'h00) begin
        fail($sformatf("%s/coef2.hex does not hold eight sets", case_dir));
      end
    end

    // symbols sent in a calibration run, one line for every LLR line
    symbol_lines = 0;
    next_symbol = 0;
    name = {case_dir, "/symbols.hex"};
    calibration = file_exists(name);
    if (calibration) begin
      for (int i = 0; i < MAX_LINES; i++) begin
        symbols[i] = '1;
      end
      $readmemh(name, symbols);
      while (symbol_lines < MAX_LINES && symbols[symbol_lines] != '1) begin
        symbol_lines = symbol_lines + 1;
      end
      if (symbol_lines != expected_lines) begin
        fail($sformatf("%s/symbols.hex holds %0d lines for %0d expected lines", case_dir, symbol_lines,
                       expected_lines));
      end
    end

    // switch-point alternatives of the committed pair
    alt_used = 1'b0;
    switch_offset = -1;
    for (int n = 0; n < ALT_FILES; n++) begin
      alt_lines[n] = 0;
      name = $sformatf("%s/alt_%02d.hex", case_dir, n);
      alt_present[n] = commit_pair >= 0 && file_exists(name);
      if (alt_present[n]) begin
        alt_used = 1'b1;
        for (int i = 0; i < MAX_LINES; i++) begin
          alt_buffer[i] = '1;
        end
        $readmemh(name, alt_buffer);
        alt[n] = alt_buffer;
        while (alt_lines[n] < MAX_LINES && alt[n][alt_lines[n]] != '1) begin
          alt_lines[n] = alt_lines[n] + 1;
        end
      end
    end
  endtask

  function automatic logic [15:0] control_for(input int pair);
    return {control_value[15:8], 7'b0, control_value[0] & enable_mask[pair]};
  endfunction

  function automatic logic [15:0] status_for(input int pair);
    return {control_value[15:8], 6'b0, control_value[0] & enable_mask[pair], 1'b1};
  endfunction

  // core inputs and outputs
  logic [63:0] pair_stream [$];

  task automatic drive_line();
    smp_i = line[127:64];
    smp_q = line[63:0];
  endtask

  task automatic check_idle(input int k);
    if (llrw_vld || llri_vld) begin
      fail($sformatf("cycle %0d: llrw_vld %0d llri_vld %0d before the first sample", k, llrw_vld, llri_vld));
    end else if (llrw != '0 || llri != '0) begin
      fail($sformatf("cycle %0d: LLR outputs not zero while the valids are 0 (llrw %h llri %h)",
                     k, llrw, llri));
    end
  endtask

  task automatic check_outputs(input int k);
    logic [239:0] value;
    logic [319:0] entry;

    if (llrw_vld != llri_vld) begin
      fail($sformatf("cycle %0d: llrw_vld %0d and llri_vld %0d differ", k, llrw_vld, llri_vld));
    end
    if (!llrw_vld && !llri_vld) begin
      check_idle(k);
      return;
    end

    // the committed pair is checked against its alternatives at the end
    value = {llrw, llri};
    if (alt_used) begin
      pair_stream.push_back({32'(k), 2'b00, llri[18 * commit_pair +: 18], llrw[12 * commit_pair +: 12]});
      value[144 + 12 * commit_pair +: 12] = '0;
      value[18 * commit_pair +: 18] = '0;
    end

    if (next_expected >= expected_lines) begin
      fail($sformatf("cycle %0d: valid LLRs beyond the %0d expected lines (llrw %h llri %h)",
                     k, expected_lines, llrw, llri));
    end else begin
      entry = expected[next_expected];
      if (int'(entry[319:288]) != k || entry[239:0] != value) begin
        fail($sformatf("line %0d: cycle %0d, expected cycle %0d", next_expected, k, entry[319:288]));
        for (int p = 0; p < 8; p++) begin
          if (entry[144 + 12 * p +: 12] != value[144 + 12 * p +: 12]
              || entry[18 * p +: 18] != value[18 * p +: 18]) begin
            fail($sformatf("line %0d pair %0d: llrw %h llri %h, expected llrw %h llri %h", next_expected, p,
                           value[144 + 12 * p +: 12], value[18 * p +: 18], entry[144 + 12 * p +: 12],
                           entry[18 * p +: 18]));
          end
        end
      end
    end
    count_output(k);
    if (calibration) begin
      count_bits(k);
    end
  endtask

  // A bit is wrong when the sign of its LLR disagrees with the bit sent. An
  // LLR of 0 counts as favouring the bit at 0.
  task automatic count_bit(input int kind, input logic [5:0] llr, input bit sent);
    int magnitude;
    int bin;

    magnitude = llr[5] ? -int'($signed(llr)) : int'(llr);
    bin = (magnitude / 4 < BINS) ? magnitude / 4 : BINS - 1;
    bin_bits[kind][bin] = bin_bits[kind][bin] + 1;
    if (llr[5] != sent) begin
      bin_wrong[kind][bin] = bin_wrong[kind][bin] + 1;
    end
  endtask

  task automatic count_bits(input int k);
    logic [79:0] sent;
    logic [4:0] labels;

    if (next_symbol >= symbol_lines) begin
      fail($sformatf("cycle %0d: LLRs beyond the %0d lines of symbols.hex", k, symbol_lines));
      return;
    end
    sent = symbols[next_symbol];
    if (int'(sent[79:48]) + LATENCY != k) begin
      fail($sformatf("symbols.hex line %0d: sample of cycle %0d, LLRs in cycle %0d", next_symbol, sent[79:48], k));
    end
    next_symbol = next_symbol + 1;

    for (int p = 0; p < 8; p++) begin
      if (enable_mask[p] && control_value[0]) begin
        labels = sent[5 * p +: 5];
        for (int j = 0; j < 2; j++) begin
          count_bit(0, llrw[12 * p + 6 * j +: 6], labels[j]);
        end
        for (int j = 0; j < 3; j++) begin
          count_bit(1, llri[18 * p + 6 * j +: 6], labels[2 + j]);
        end
      end
    end
  endtask

  // wrong-sign rate that an interferer bin may reach
  function automatic real interferer_limit(input int bin);
    int reference;
    real rate;

    // a bin that held too few bits takes the rate of the last that held enough
    reference = bin;
    while (reference > 0 && INTERFERER_BEFORE_BITS[reference] < BIN_MIN_BITS) begin
      reference = reference - 1;
    end
    rate = real'((INTERFERER_BEFORE_WRONG[reference] > 0) ? INTERFERER_BEFORE_WRONG[reference] : 1)
           / real'(INTERFERER_BEFORE_BITS[reference]);
    return rate + 2.0 * $sqrt(rate * (1.0 - rate) / real'(bin_bits[1][bin]));
  endfunction

  task automatic check_calibration();
    real rate [2][BINS];
    real limit [BINS];
    string verdict [2][BINS];

    if (!calibration) begin
      return;
    end
    for (int bin = 0; bin < BINS; bin++) begin
      for (int kind = 0; kind < 2; kind++) begin
        rate[kind][bin] = (bin_bits[kind][bin] > 0) ? real'(bin_wrong[kind][bin]) / real'(bin_bits[kind][bin]) : 0.0;
      end
      limit[bin] = (bin_bits[1][bin] >= BIN_MIN_BITS) ? interferer_limit(bin) : 0.0;

      verdict[0][bin] = "-";
      if (bin >= WANTED_FIRST_BIN && bin_bits[0][bin] >= BIN_MIN_BITS) begin
        verdict[0][bin] = (rate[0][bin] < WANTED_WRONG_LIMIT) ? "pass" : "FAIL";
      end
      verdict[1][bin] = "-";
      if (bin_bits[1][bin] >= BIN_MIN_BITS) begin
        verdict[1][bin] = (rate[1][bin] <= limit[bin]) ? "pass" : "FAIL";
      end
    end

    // the table goes out whole, whatever the number of errors before it
    $display("LLR calibration over %0d symbols, bits and wrong signs by |LLR|:", next_symbol);
    $display("  |LLR|     wanted bits  wrong   rate  limit        interferer bits  wrong   rate   limit");
    for (int bin = 0; bin < BINS; bin++) begin
      $display("  %2d to %2d  %11d  %5d  %5.2f%%  %5s  %4s  %15d  %5d  %5.2f%%  %6s  %4s", 4 * bin, 4 * bin + 3,
               bin_bits[0][bin], bin_wrong[0][bin], 100.0 * rate[0][bin],
               (verdict[0][bin] == "-") ? "-" : $sformatf("%0.0f%%", 100.0 * WANTED_WRONG_LIMIT), verdict[0][bin],
               bin_bits[1][bin], bin_wrong[1][bin], 100.0 * rate[1][bin],
               (verdict[1][bin] == "-") ? "-" : $sformatf("%0.2f%%", 100.0 * limit[bin]), verdict[1][bin]);
    end

    for (int bin = 0; bin < BINS; bin++) begin
      if (verdict[0][bin] == "FAIL") begin
        fail($sformatf("wanted bits at |LLR| %0d to %0d: %0d of %0d wrong (%0.2f%%), limit %0.0f%%", 4 * bin,
                       4 * bin + 3, bin_wrong[0][bin], bin_bits[0][bin], 100.0 * rate[0][bin],
                       100.0 * WANTED_WRONG_LIMIT));
      end
      if (verdict[1][bin] == "FAIL") begin
        fail($sformatf("interferer bits at |LLR| %0d to %0d: %0d of %0d wrong (%0.2f%%), limit %0.2f%%", 4 * bin,
                       4 * bin + 3, bin_wrong[1][bin], bin_bits[1][bin], 100.0 * rate[1][bin], 100.0 * limit[bin]));
      end
    end
  endtask

  // register values of a bank that holds the given eight sets
  task automatic bank_words(input logic [63:0] sets [8], ref logic [15:0] values [29]);
    for (int p = 0; p < 8; p++) begin
      values[3 * p] = sets[p][15:0];
      values[3 * p + 1] = sets[p][31:16];
      values[3 * p + 2] = sets[p][47:32];
    end
    for (int q = 0; q < 4; q++) begin
      values[24 + q] = {sets[2 * q + 1][55:48], sets[2 * q][55:48]};
    end
  endtask

  // write the registers of one pair, or all with pair -1, and read them back
  task automatic bank_write(input logic [63:0] sets [8], input int pair);
    logic [15:0] values [29];
    bit touched [28];

    bank_words(sets, values);
    for (int a = 0; a < 28; a++) begin
      touched[a] = pair < 0 || (a < 24 && a / 3 == pair) || (a >= 24 && a - 24 == pair / 2);
      if (touched[a]) begin
        batch_write($sformatf("COEF address %0d", a), 0, a, values[a], 1'b1);
      end
    end
    for (int a = 0; a < 28; a++) begin
      if (touched[a]) begin
        batch_read($sformatf("COEF address %0d", a), 0, a, values[a]);
      end
    end
    batch_run();
  endtask

  // COMMIT, then STATUS on every following ring cycle until pending clears
  task automatic commit(input int pair, input int limit, input bit now, output int taken);
    logic [27:0] words [$];
    logic [27:0] results [$];
    int unsigned first_cycle;

    words.push_back(ring_word(1'b1, 0, ADDRESS_COMMIT, 16'(pair)));
    for (int i = 0; i < limit + 3; i++) begin
      words.push_back(ring_word(1'b0, 0, ADDRESS_STATUS, 16'h0));
    end
    ring_burst(words, results, first_cycle, now);

    taken = -1;
    if (results[0] != ring_after(words[0], 1'b1, 16'(pair))) begin
      fail($sformatf("COMMIT of pair %0d in ring cycle %0d came back as %h", pair, first_cycle, results[0]));
      return;
    end
    if (results[1][25] != 1'b1 || results[1][15:0] != 16'h0001) begin
      fail($sformatf("STATUS reads %h (ack %0d) in the ring cycle after COMMIT, not pending", results[1][15:0],
                     results[1][25]));
    end
    for (int i = 1; i < results.size(); i++) begin
      if (results[i][25] != 1'b1 || results[i][15:1] != '0) begin
        fail($sformatf("STATUS read %0d ring cycles after COMMIT came back as %h", i, results[i]));
      end
      if (results[i][0] == 1'b0) begin
        taken = i;
        break;
      end
    end
    if (taken < 0 || taken > limit) begin
      fail($sformatf("pending of the commit of pair %0d still set %0d ring cycles after the write, limit %0d",
                     pair, results.size() - 1, limit));
    end
  endtask

  // tile STATUS of every pair until each reads its value
  task automatic poll_tiles(input string label, input logic [15:0] values [8], input int limit);
    logic [27:0] words [$];
    logic [27:0] results [$];
    int unsigned first_cycle;
    int unsigned start;
    bit done;

    start = ring_cycle;
    forever begin
      words.delete();
      for (int p = 0; p < 8; p++) begin
        words.push_back(ring_word(1'b0, p + 1, 1, 16'h0));
      end
      ring_burst(words, results, first_cycle);
      done = 1'b1;
      for (int p = 0; p < 8; p++) begin
        if (results[p][25] != 1'b1 || results[p][15:0] != values[p]) begin
          done = 1'b0;
        end
      end
      if (done) begin
        break;
      end
      if (int'(ring_cycle - start) > limit) begin
        for (int p = 0; p < 8; p++) begin
          if (results[p][25] != 1'b1 || results[p][15:0] != values[p]) begin
            fail($sformatf("%s: tile %0d STATUS reads %h (ack %0d), not %h, after %0d ring cycles", label, p,
                           results[p][15:0], results[p][25], values[p], ring_cycle - start));
          end
        end
        break;
      end
    end
  endtask

  // COEF registers of the top's stop and CONTROL of every tile, into the batch
  task automatic batch_coef_writes(input string suffix, input logic [15:0] values [29]);
    for (int a = 0; a < 28; a++) begin
      batch_write($sformatf("COEF address %0d%s", a, suffix), 0, a, values[a], 1'b1);
    end
  endtask

  task automatic batch_coef_reads(input string suffix, input logic [15:0] values [29]);
    for (int a = 0; a < 28; a++) begin
      batch_read($sformatf("COEF address %0d%s", a, suffix), 0, a, values[a]);
    end
  endtask

  task automatic batch_control_writes(input string suffix, input logic [15:0] values [8]);
    for (int p = 0; p < 8; p++) begin
      batch_write($sformatf("CONTROL of tile %0d%s", p, suffix), p + 1, 0, values[p], 1'b1);
    end
  endtask

  // reserved bits read as 0
  task automatic batch_control_reads(input string suffix, input logic [15:0] values [8]);
    for (int p = 0; p < 8; p++) begin
      batch_read($sformatf("CONTROL of tile %0d%s", p, suffix), p + 1, 0, values[p] & 16'hff01);
    end
  endtask

  task automatic program_control(input logic [15:0] values [8], input logic [15:0] status [8]);
    batch_control_writes("", values);
    batch_control_reads("", values);
    batch_run();
    poll_tiles("STATUS after CONTROL", status, 48);
  endtask

  task automatic register_test();
    logic [15:0] values [29];
    logic [15:0] controls [8];
    logic [15:0] status [8];
    logic [27:0] word;
    int taken;

    // distinct values in every register of every stop
    for (int a = 0; a < 28; a++) begin
      values[a] = 16'((a + 1) * 16'h0939) ^ 16'h5a5a;
    end
    for (int p = 0; p < 8; p++) begin
      controls[p] = {8'(8'h31 + 8'(p * 23)), 7'h7f, 1'b1};
      status[p] = {controls[p][15:8], 8'h03};
    end
    batch_coef_writes("", values);
    batch_control_writes("", controls);
    batch_coef_reads("", values);
    batch_control_reads("", controls);
    batch_run();
    poll_tiles("STATUS with distinct controls", status, 48);

    commit(7, COMMIT_LIMIT, 1'b0, taken);
    batch_read("COMMIT", 0, ADDRESS_COMMIT, 16'h0007);
    batch_run();

    // refusals while a commit is pending
    batch_write("COMMIT, reserved bits set", 0, ADDRESS_COMMIT, 16'hfffa, 1'b1);
    batch_write("COEF while a commit is pending", 0, 4, ~values[4], 1'b0);
    batch_write("COEF_D while a commit is pending", 0, 25, ~values[25], 1'b0);
    batch_write("COMMIT while a commit is pending", 0, ADDRESS_COMMIT, 16'h0003, 1'b0);
    batch_read("STATUS while a commit is pending", 0, ADDRESS_STATUS, 16'h0001);
    batch_write("CONTROL of tile 3", 4, 0, controls[3], 1'b1);
    batch_write("CONTROL of tile 3 while its transfer is in progress", 4, 0, controls[3] ^ 16'h4000, 1'b0);
    batch_run();
    ring_wait(COMMIT_LIMIT + 4);
    batch_read("COMMIT after the refused write", 0, ADDRESS_COMMIT, 16'h0002);
    batch_read("COEF after the refused write", 0, 4, values[4]);
    batch_read("COEF_D after the refused write", 0, 25, values[25]);
    batch_read("STATUS", 0, ADDRESS_STATUS, 16'h0000);
    batch_read("CONTROL of tile 3 after the refused write", 4, 0, controls[3] & 16'hff01);

    // read-only and unmapped addresses
    batch_write("STATUS, read-only", 0, ADDRESS_STATUS, 16'hffff, 1'b0);
    for (int a = 30; a < 32; a++) begin
      batch_read($sformatf("unmapped address %0d", a), 0, a, 16'h0000);
      batch_write($sformatf("unmapped address %0d", a), 0, a, 16'h1234, 1'b0);
      batch_read($sformatf("unmapped address %0d after a write", a), 0, a, 16'h0000);
    end
    batch_read("STATUS after the refused writes", 0, ADDRESS_STATUS, 16'h0000);
    for (int p = 0; p < 8; p++) begin
      batch_write($sformatf("STATUS of tile %0d, read-only", p), p + 1, 1, 16'hffff, 1'b0);
      batch_read($sformatf("unmapped address 2 of tile %0d", p), p + 1, 2, 16'h0000);
      batch_write($sformatf("unmapped address 31 of tile %0d", p), p + 1, 31, 16'h00ff, 1'b0);
      batch_read($sformatf("unmapped address 31 of tile %0d", p), p + 1, 31, 16'h0000);
    end

    // words past the last stop, already acknowledged, or invalid
    for (int hop = 9; hop < 16; hop++) begin
      word = ring_word(1'b1, hop, 0, 16'(hop));
      batch_add($sformatf("write with hop %0d", hop), word, ring_after(word, 1'b0, 16'(hop)));
      word = ring_word(1'b0, hop, 1, 16'(hop * 3));
      batch_add($sformatf("read with hop %0d", hop), word, ring_after(word, 1'b0, 16'(hop * 3)));
    end
    for (int stop = 0; stop < 9; stop++) begin
      word = ring_word(1'b1, stop, 0, 16'h0bad) | 28'h200_0000;
      batch_add($sformatf("write to stop %0d already acknowledged", stop), word, ring_after(word, 1'b1, 16'h0bad));
    end
    word = 28'h37f_fedc;
    batch_add("invalid word", word, word);
    batch_coef_reads(" after the unserved words", values);
    batch_control_reads(" after the unserved words", controls);
    batch_run();

    // every bit the other way, with every other tile disabled
    for (int a = 0; a < 28; a++) begin
      values[a] = ~values[a];
    end
    for (int p = 0; p < 8; p++) begin
      controls[p] = {~controls[p][15:8], 7'h00, 1'(p % 2)};
      status[p] = {controls[p][15:8], 6'b0, controls[p][0], 1'b1};
    end
    batch_coef_writes(", inverted", values);
    batch_control_writes(", inverted", controls);
    batch_coef_reads(", inverted", values);
    batch_control_reads(", inverted", controls);
    batch_run();
    poll_tiles("STATUS with inverted controls", status, 48);
    ring_wait(16);
  endtask

  task automatic setup();
    logic [15:0] values [8];
    logic [15:0] status [8];
    logic [27:0] word;
    int taken;

    release_resets();

    // a commit in the first ring cycle after reset loads the reset bank
    word = ring_word(1'b1, 0, ADDRESS_COMMIT, 16'h0000);
    first_words_after_ring_reset("COMMIT after reset", word, ring_after(word, 1'b1, 16'h0000),
                                 ring_after(word, 1'b0, 16'h0000), 4);
    ring_poll("pending after the first commit", 0, ADDRESS_STATUS, 16'h0000, 16'hffff, COMMIT_LIMIT + 10, taken);

    for (int p = 0; p < 8; p++) begin
      values[p] = 16'h1003;
    end
    poll_tiles("STATUS after reset", values, 48);

    if (test_name == "registers") begin
      register_test();
    end

    for (int p = 0; p < 8; p++) begin
      values[p] = control_for(p);
      status[p] = status_for(p);
    end
    program_control(values, status);

    bank_write(coef_set, -1);
    for (int p = 0; p < 8; p++) begin
      commit(p, COMMIT_LIMIT, 1'b0, taken);
    end
    if (commit_pair >= 0) begin
      bank_write(coef_new, commit_pair);
    end
    ring_wait(40);
  endtask

  function automatic bit has_core_reset();
    for (int k = 0; k < stim_lines; k++) begin
      if (!stim[k][CORE_RESET_BIT]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic read_all_defaults(input string label);
    logic [15:0] status [8];
    for (int a = 0; a < 32; a++) begin
      batch_read($sformatf("%s: address %0d", label, a), 0, a, 16'h0000);
    end
    for (int p = 0; p < 8; p++) begin
      batch_read($sformatf("%s: CONTROL of tile %0d", label, p), p + 1, 0, CONTROL_DEFAULT);
      status[p] = 16'h1003;
    end
    batch_run();
    poll_tiles(label, status, 48);
  endtask

  // With test_mode set both domains run on clk. The next pair is committed
  // with its own set while the ring reset pin is low for one cycle, so the
  // request falls just after the core side has taken it. The commit pair,
  // committed six cycles later, must still load the cleared bank.
  task automatic commit_after_ring_reset();
    logic [27:0] word;
    logic [27:0] result;
    int unsigned word_cycle;
    int taken;

    if (coef_new[commit_pair] != 64'h0) begin
      fail("bench: coef2.hex must give the commit pair of test_mode the cleared set");
    end
    word = ring_word(1'b1, 0, ADDRESS_COMMIT, 16'((commit_pair + 1) % 8));

    @(posedge ring_clk);
    ring_reset_low_seen = 1'b1;
    ring_put(word, 1'b1, 1'b0, word_cycle);
    repeat (6) @(negedge ring_clk);

    // The bound of 24 ring cycles assumes the fast core clock of func. Here
    // the core side first completes the load in progress, 8 cycles more.
    commit(commit_pair, COMMIT_LIMIT + 8, 1'b1, taken);
    $display("commit of pair %0d six cycles after a ring reset: pending cleared after %0d ring cycles", commit_pair,
             taken);

    // a stop still in reset may drop the first word
    ring_result(word_cycle + RING_STOPS, result);
    if (result != '0 && result != ring_after(word, 1'b1, word[15:0])) begin
      fail($sformatf("COMMIT with the ring reset pin low came back as %h", result));
    end
    batch_read("COMMIT after the ring reset", 0, ADDRESS_COMMIT, 16'(commit_pair));
    batch_read("COEF_A of the commit pair after the ring reset", 0, 3 * commit_pair, 16'h0000);
    batch_run();
  endtask

  task automatic script_commit();
    int taken;
    int falls [$];
    int rises [$];
    int reset_start;
    int reset_end;

    if (commit_pair < 0) begin
      return;
    end
    wait (cycle >= commit_cycle);

    if (test_name == "commit_during_reset") begin
      if (stim[commit_cycle][CORE_RESET_BIT]) begin
        fail($sformatf("commit cycle %0d is not inside a core reset", commit_cycle));
      end
      batch_write("COMMIT during a core reset", 0, ADDRESS_COMMIT, 16'(commit_pair), 1'b1);
      batch_write("second COMMIT during a core reset", 0, ADDRESS_COMMIT, 16'((commit_pair + 1) % 8), 1'b0);
      batch_write("COEF during a core reset with a commit pending", 0, 3 * commit_pair,
                  coef_set[commit_pair][15:0], 1'b0);
      batch_read("STATUS during a core reset", 0, ADDRESS_STATUS, 16'h0001);
      batch_read("COMMIT during a core reset", 0, ADDRESS_COMMIT, 16'(commit_pair));
      batch_run();

      find_episodes(CORE_RESET_BIT, falls, rises);
      reset_start = 0;
      reset_end = stim_lines;
      foreach (falls[i]) begin
        if (falls[i] <= commit_cycle && commit_cycle < rises[i]) begin
          reset_start = falls[i];
          reset_end = rises[i];
        end
      end
      if (cycle < reset_end - 20) begin
        batch_read("STATUS late in the core reset", 0, ADDRESS_STATUS, 16'h0001);
        batch_run();
      end

      // the tiles' STATUS shows the cleared core side 16 ring cycles after
      // the reset has cleared it, which is in cycle reset_start + 4
      wait (cycle >= reset_start + 5 + int'($ceil(STATUS_LIMIT * RING_PERIOD_NS / period_ns)));
      if (ring_cycles_before(reset_end) > 2 * RING_STOPS + 8) begin
        for (int p = 0; p < 8; p++) begin
          batch_read($sformatf("STATUS of tile %0d during a core reset", p), p + 1, 1, STATUS_DEFAULT);
        end
        batch_run();
      end else begin
        fail("bench: the core reset of commit_during_reset is too short to read STATUS of the tiles");
      end
      wait (cycle >= reset_end);
      ring_poll("pending after the core reset", 0, ADDRESS_STATUS, 16'h0000, 16'hffff, COMMIT_LIMIT + 4, taken);
      $display("commit during reset: pending cleared %0d ring cycles after the reset ended", taken);
    end else if (test_name == "ring_reset_after_commit") begin
      batch_write("COMMIT", 0, ADDRESS_COMMIT, 16'(commit_pair), 1'b1);
      batch_run();
    end else if (test_name == "test_mode") begin
      commit_after_ring_reset();
    end else begin
      commit(commit_pair, (test_name == "core_reset") ? 400 : COMMIT_LIMIT, 1'b0, taken);
      $display("commit of pair %0d in cycle %0d: pending cleared after %0d ring cycles", commit_pair,
               commit_cycle, taken);
    end
  endtask

  // time of the clk edge that ends stimulus cycle k
  function automatic realtime cycle_end(input int k);
    return stream_start + (k + 0.5) * period_ns;
  endfunction

  // STATUS of the tiles in turn, one read in every ring cycle, from before a
  // long core reset until 40 ring cycles after it. The reset of line fall is
  // on the tile pins in cycle fall + 3 and clears the core side at the end of
  // cycle fall + 4, once the tile's own reset register has taken it. A read
  // is timed by the start of the ring cycle in which its stop serves it.
  task automatic status_during_reset(input int fall, input int rise);
    logic [27:0] words [$];
    logic [27:0] results [$];
    logic [27:0] header;
    int unsigned first_cycle;
    realtime first_start;
    realtime served;
    realtime renewed;
    realtime released;
    realtime configured;
    int pair;
    int count;
    int checked;
    int wrong;
    bit reported [8];

    if (control_value[15:8] == CONTROL_DEFAULT[15:8] || !control_value[0]) begin
      fail("bench: core_reset needs an enabled CONTROL with a scale other than the default");
    end
    wait (cycle >= fall - 100);
    if (ring_cycles_before(fall) < 4) begin
      fail($sformatf("bench: the ring is busy until the core reset of cycle %0d", fall));
    end

    count = ring_cycles_before(rise) + 41;
    for (int i = 0; i < count; i++) begin
      words.push_back(ring_word(1'b0, i % 8 + 1, 1, 16'h0));
    end
    @(negedge ring_clk);
    first_start = $realtime - RING_PERIOD_NS / 2.0;
    ring_burst(words, results, first_cycle, 1'b1);

    renewed = cycle_end(fall + 4) + STATUS_LIMIT * RING_PERIOD_NS;
    released = cycle_end(rise + 3);
    configured = cycle_end(rise + 4) + 2 * STATUS_LIMIT * RING_PERIOD_NS;
    checked = 0;
    wrong = 0;
    foreach (results[i]) begin
      pair = i % 8;
      served = first_start + (i + pair + 1) * RING_PERIOD_NS;
      header = ring_after(words[i], 1'b1, 16'h0);
      if (results[i][27:16] != header[27:16]) begin
        fail($sformatf("STATUS of tile %0d sent in ring cycle %0d came back as %h", pair, first_cycle + i,
                       results[i]));
      end else if (served >= renewed && served <= released) begin
        checked = checked + 1;
        if (results[i][15:0] != STATUS_DEFAULT) begin
          wrong = wrong + 1;
          if (!reported[pair]) begin
            reported[pair] = 1'b1;
            fail($sformatf("STATUS of tile %0d read %0.1f ring cycles after the core reset cleared its core side: %h, expected %h",
                           pair, (served - cycle_end(fall + 4)) / RING_PERIOD_NS, results[i][15:0], STATUS_DEFAULT));
          end
        end
      end else if (served >= configured && results[i][15:0] != status_for(pair)) begin
        fail($sformatf("STATUS of tile %0d read %0.1f ring cycles after the core reset ended: %h, expected %h", pair,
                       (served - cycle_end(rise + 4)) / RING_PERIOD_NS, results[i][15:0], status_for(pair)));
      end else if (results[i][15:0] != STATUS_DEFAULT && results[i][15:0] != status_for(pair)) begin
        fail($sformatf("STATUS of tile %0d read %h around the core reset, a word that its core side never held", pair,
                       results[i][15:0]));
      end
    end

    if (checked < 8) begin
      fail($sformatf("bench: only %0d STATUS reads fall inside the core reset of cycles %0d to %0d", checked, fall,
                     rise - 1));
    end else if (wrong > 0) begin
      fail($sformatf("%0d of %0d STATUS reads inside the core reset of cycles %0d to %0d were not %h", wrong, checked,
                     fall, rise - 1, STATUS_DEFAULT));
    end
    $display("core reset of cycles %0d to %0d (%0.1f ring cycles): %0d STATUS reads, %0d inside the reset, %0d wrong",
             fall, rise - 1, (rise - fall) * period_ns / RING_PERIOD_NS, results.size(), checked, wrong);

    for (int p = 0; p < 8; p++) begin
      batch_read($sformatf("STATUS of tile %0d after the long core reset", p), p + 1, 1, status_for(p));
    end
    batch_run();
  endtask

  task automatic script_core_reset();
    int falls [$];
    int rises [$];
    int taken;
    int pair;
    bit long_reset;

    find_core_resets(falls, rises);
    pair = (commit_pair < 0) ? 0 : (commit_pair + 1) % 8;

    long_reset = 1'b0;
    foreach (falls[i]) begin
      if ((rises[i] - falls[i]) * period_ns >= LONG_RESET_RING_CYCLES * RING_PERIOD_NS) begin
        long_reset = 1'b1;
        status_during_reset(falls[i], rises[i]);
        continue;
      end
      wait (cycle >= rises[i]);
      commit(pair, COMMIT_LIMIT, 1'b0, taken);
      $display("commit in the first ring cycle after the core reset ending in cycle %0d: pending cleared after %0d ring cycles",
               rises[i], taken);
    end
    if (!long_reset) begin
      fail($sformatf("core_reset holds no core reset of %0d ring cycles or more", LONG_RESET_RING_CYCLES));
    end
  endtask

  // distinct values in every bank register and a commit that leaves the
  // tile's set as it is, for the next ring reset to clear
  task automatic fill_bank(input int pair);
    logic [63:0] sets [8];
    int taken;

    for (int p = 0; p < 8; p++) begin
      sets[p] = (64'(p + 1) * 64'h0024_6813_579b_dfe1) ^ 64'h005a_a55a_a55a_a55a;
      sets[p][63:56] = 8'h00;
    end
    sets[pair] = coef_set[pair];
    bank_write(sets, -1);
    commit(pair, COMMIT_LIMIT, 1'b0, taken);
    batch_read("COMMIT before a ring reset", 0, ADDRESS_COMMIT, 16'(pair));
    batch_run();
  endtask

  // STATUS of every tile once the stops have left the ring reset behind for
  // STATUS_LIMIT ring cycles. The pin rose at this falling ring_clk edge, so
  // the stops act on the reset until ring cycle ring_cycle + 3.
  task automatic status_after_ring_reset(input int rise);
    int unsigned released;

    released = ring_cycle + 4;
    while (ring_cycle + 1 < released + STATUS_LIMIT) begin
      @(negedge ring_clk);
    end
    for (int p = 0; p < 8; p++) begin
      batch_read($sformatf("STATUS of tile %0d %0d ring cycles after the ring reset ending in cycle %0d", p,
                           STATUS_LIMIT, rise), p + 1, 1, status_for(p));
    end
    batch_run();
  endtask

  function automatic real ring_cycles_between(input int first, input int last);
    return (last - first) * period_ns / RING_PERIOD_NS;
  endfunction

  task automatic script_ring_reset();
    int falls [$];
    int rises [$];
    logic [27:0] word;
    bit caught;
    bit probe_follows;
    bit probe;

    find_ring_resets(falls, rises);

    foreach (falls[i]) begin
      // A short reset that follows a long one closely is a probe of the
      // status handshake, after which only the tiles' STATUS is read.
      probe_follows = i + 1 < falls.size() && ring_cycles_between(rises[i], falls[i + 1]) < RING_PROBE_CYCLES;
      probe = i > 0 && ring_cycles_between(rises[i - 1], falls[i]) < RING_PROBE_CYCLES;
      await_ring_reset(falls[i], rises[i], 4, caught);
      if (!caught || probe_follows) begin
        continue;
      end
      if (probe) begin
        status_after_ring_reset(rises[i]);
        continue;
      end

      word = ring_word(1'b0, 0, 0, 16'h0000);
      first_words_after_ring_reset("COEF read after a ring reset", word, ring_after(word, 1'b1, 16'h0000),
                                   ring_after(word, 1'b1, 16'h0000), 4);
      read_all_defaults($sformatf("after the ring reset ending in cycle %0d", rises[i]));

      // the bank fill takes about 115 ring cycles
      if (i + 1 < falls.size()) begin
        if (ring_cycles_before(falls[i + 1]) < 130) begin
          fail($sformatf("bench: no time to fill the bank before the ring reset of cycle %0d", falls[i + 1]));
        end else begin
          fill_bank((i + 3) % 8);
        end
      end
    end
  endtask

  task automatic script_registers();
    logic [15:0] values [29];
    logic [27:0] word;

    bank_words(coef_set, values);
    values[ADDRESS_COMMIT] = 16'h0007;

    wait (cycle >= 20);
    for (int a = 0; a < 29; a++) begin
      batch_read($sformatf("address %0d during traffic", a), 0, a, values[a]);
    end
    batch_read("STATUS during traffic", 0, ADDRESS_STATUS, 16'h0000);
    for (int p = 0; p < 8; p++) begin
      batch_read($sformatf("CONTROL of tile %0d during traffic", p), p + 1, 0, control_for(p));
      batch_read($sformatf("STATUS of tile %0d during traffic", p), p + 1, 1, status_for(p));
    end
    batch_write("COEF, same value, during traffic", 0, 5, values[5], 1'b1);
    batch_write("STATUS, read-only, during traffic", 0, ADDRESS_STATUS, 16'h0001, 1'b0);
    batch_write("unmapped address 31 during traffic", 0, 31, 16'h0001, 1'b0);
    word = ring_word(1'b1, 9, 0, 16'h1234);
    batch_add("write past the last stop during traffic", word, ring_after(word, 1'b0, 16'h1234));
    for (int p = 0; p < 8; p++) begin
      batch_write($sformatf("STATUS of tile %0d, read-only, during traffic", p), p + 1, 1, 16'h0000, 1'b0);
    end
    batch_read("address 5 after the writes", 0, 5, values[5]);
    batch_run();
  endtask

  // core cycle of the first rising clk edge after the ring_clk rising edge
  // that follows this falling one
  function automatic int next_ring_edge_cycle();
    return int'($floor(($realtime + 5.0 - stream_start) / period_ns - 0.5)) + 1;
  endfunction

  task automatic script_commit_sweep();
    int falls [$];
    int rises [$];
    logic [63:0] bank [8];
    int entry;
    int pair;
    int offset;
    int length;
    int limit;
    int taken;
    int last_pair;
    bit measured;

    find_episodes(CORE_RESET_BIT, falls, rises);
    bank = coef_set;
    last_pair = 7;

    for (int i = 0; i < commit_count; i++) begin
      entry = int'(commit_list[i][63:32]);
      pair = int'(commit_list[i][2:0]);
      bank[pair] = commit_list[i][8] ? coef_new[pair] : coef_set[pair];

      // the core reset that follows the commit; the commit pair's own entry
      // runs during traffic and has none
      offset = -1;
      length = 0;
      measured = pair == commit_pair && entry == commit_cycle;
      foreach (falls[j]) begin
        if (!measured && offset < 0 && falls[j] >= entry) begin
          offset = falls[j] - entry;
          length = rises[j] - falls[j];
        end
      end
      if (offset < 0 && !measured) begin
        fail($sformatf("commit %0d in cycle %0d has no core reset after it", i, entry));
      end

      batch_read("COMMIT before the next set", 0, ADDRESS_COMMIT, 16'(last_pair));
      batch_read("STATUS before the next set", 0, ADDRESS_STATUS, 16'h0000);
      bank_write(bank, pair);

      // COMMIT on the ring_clk edge that falls in the entry cycle
      do begin
        @(negedge ring_clk);
      end while (next_ring_edge_cycle() < entry);
      if (next_ring_edge_cycle() != entry) begin
        fail($sformatf("commit %0d: the COMMIT word enters in cycle %0d, not in cycle %0d", i,
                       next_ring_edge_cycle(), entry));
      end

      // the pending bound counts from the end of the core reset
      limit = measured ? COMMIT_LIMIT : COMMIT_LIMIT + int'($ceil((offset + length + 3) * period_ns / 10.0));
      commit(pair, limit, 1'b1, taken);
      if (measured) begin
        $display("commit %0d of pair %0d during traffic: pending cleared after %0d ring cycles", i, pair, taken);
      end else begin
        $display("commit %0d of pair %0d, core reset %0d cycles after the COMMIT word for %0d cycles: pending cleared after %0d ring cycles",
                 i, pair, offset, length, taken);
        held_entry.push_back(entry);
        held_reset_fall.push_back(entry + offset);
        held_reset_rise.push_back(entry + offset + length);
        held_taken.push_back(taken);
      end
      last_pair = pair;
    end

    batch_read("COMMIT after the last step", 0, ADDRESS_COMMIT, 16'(last_pair));
    batch_read("STATUS after the last step", 0, ADDRESS_STATUS, 16'h0000);
    batch_run();
  endtask

  task automatic run_script();
    if (commit_count > 0) begin
      script_commit_sweep();
    end else begin
      script_commit();
    end
    case (test_name)
      "core_reset": script_core_reset();
      "ring_reset", "ring_reset_after_commit": script_ring_reset();
      "registers": script_registers();
      default: ;
    endcase
  endtask

  // the committed pair's stream against its alternatives
  task automatic check_alternatives();
    int matching [$];
    int best;
    int best_count;
    int count;

    if (!alt_used) begin
      return;
    end
    best = -1;
    best_count = -1;
    for (int n = 0; n < ALT_FILES; n++) begin
      if (!alt_present[n]) begin
        continue;
      end
      count = 0;
      while (count < pair_stream.size() && count < alt_lines[n] && pair_stream[count] == alt[n][count]) begin
        count = count + 1;
      end
      if (count == pair_stream.size() && count == alt_lines[n]) begin
        matching.push_back(n);
      end
      if (count > best_count) begin
        best = n;
        best_count = count;
      end
    end

    if (matching.size() == 0) begin
      fail($sformatf("pair %0d matches no alt_NN.hex; alt_%02d agrees on its first %0d of %0d lines", commit_pair,
                     best, best_count, alt_lines[best]));
      if (best_count < pair_stream.size() && best_count < alt_lines[best]) begin
        fail($sformatf("pair %0d line %0d: %h, alt_%02d has %h", commit_pair, best_count, pair_stream[best_count],
                       best, alt[best][best_count]));
      end
    end else begin
      $display("pair %0d: the new set took effect at commit cycle + %0d (%0d alternatives match)", commit_pair,
               matching[0], matching.size());
      switch_offset = matching[0];
    end
  endtask

  // The switch point of the commit pair gives the cycle in which its coef_ld
  // is on the tile pins, and a commit at the same phase of the two clocks
  // loads at the same distance from its entry. A core reset that reaches the
  // tiles three or more cycles before the acknowledge is due must leave
  // pending set until the reset ends, because the load is repeated after it.
  task automatic check_acknowledge_resets();
    int load_cycle;
    int checked;
    int cleared;

    if (commit_count == 0 || commit_pair < 0 || switch_offset < 0) begin
      return;
    end
    checked = 0;
    foreach (held_entry[i]) begin
      if ((held_entry[i] - commit_cycle) % CLOCK_ALIGNMENT != 0) begin
        continue;
      end
      load_cycle = held_entry[i] + switch_offset + 1;
      if (held_reset_fall[i] + 3 > load_cycle + 5) begin
        continue;
      end
      checked = checked + 1;
      cleared = held_entry[i] + int'($floor(held_taken[i] * 10.0 / period_ns));
      if (held_taken[i] >= 0 && cleared < held_reset_rise[i]) begin
        fail($sformatf("commit in cycle %0d: pending cleared about cycle %0d, inside the core reset of cycles %0d to %0d that reached the tiles before the acknowledge of the coef_ld in cycle %0d",
                       held_entry[i], cleared, held_reset_fall[i], held_reset_rise[i] - 1, load_cycle));
      end
    end
    if (checked == 0) begin
      fail("bench: no commit of the list has a core reset that reaches the tiles before its acknowledge");
    end else begin
      $display("%0d commits have a core reset that reaches the tiles before the acknowledge", checked);
    end
  endtask

  initial begin
    int pairs;

    open_case("top", 150000.0);
    test_mode = test_name == "test_mode";
    setup();

    // with a commit list, line 0 goes out on a falling clk edge at a multiple
    // of 1,470 ns, where ring_clk also falls, so that every ring_clk edge lands
    // in a known core cycle
    if (commit_count > 0) begin
      stream_alignment = CLOCK_ALIGNMENT;
    end
    track_latency = enable_mask != 8'h00 && !has_core_reset();
    stream_request = 1'b1;
    wait (cycle >= end_cycle && script_done);
    check_alternatives();
    check_acknowledge_resets();
    check_calibration();

    pairs = $countones(enable_mask & {8{control_value[0]}});
    $display("run %s: %0d cycles, %0d valid lines checked, %0d pairs enabled, latency %0d cycles", test_name,
             cycle + 1, llr_count, pairs, latency_max);
    end_run(pairs);
  end

endmodule
