module llr_symmetry_tb;

  import mlse_pkg::*;

  localparam int SCALES = 1 << SCALE_WIDTH;
  localparam int VALUE_MIN = -(1 << (SOFT_WIDTH - 1));
  localparam int VALUE_MAX = (1 << (SOFT_WIDTH - 1)) - 1;
  localparam int VALUES = VALUE_MAX - VALUE_MIN + 1;
  localparam int LATENCY = 2;

  logic clk;
  logic rst;
  logic scan_en;
  logic [SCALE_WIDTH-1:0] scale;
  logic [NUM_STATES-1:0] best_state;
  label_t [NUM_STATES-1:0] oldest_label;
  label_t [NUM_STATES-1:0] second_label;
  reliability_t [NUM_STATES-1:0][LABEL_WIDTH-1:0] second_reliability;
  reliability_t [NUM_STATES-1:0][1:0] second_competitor;
  soft_t [NUM_STATES-1:0][1:0] oldest_soft_value;
  logic oldest_valid;
  logic llr_vld;
  logic [2*LLR_WIDTH-1:0] llrw;
  logic [LABEL_WIDTH*LLR_WIDTH-1:0] llri;

  llr_former dut (.*);

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // half away from zero on the magnitude, then the sign and the clamp
  function automatic int expected_llr(input int value, input int gain);
    int product;
    int magnitude;
    product = value * gain;
    magnitude = ((product < 0) ? -product : product);
    magnitude = (magnitude + 8) >> 4;
    if (magnitude > 31) begin
      magnitude = 31;
    end
    return (product < 0) ? -magnitude : magnitude;
  endfunction

  // values in flight, five a line: llrw fields 0 and 1, then llri fields 0 to 2
  int pending_gain [$];
  int pending_value [$];
  bit valid_history [LATENCY];

  // every LLR seen, by scale and value, for the symmetry check at the end
  int seen_llr [SCALES][VALUES];
  bit seen [SCALES][VALUES];

  int checked;
  int errors;

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  task automatic record(input int gain, input int value, input int llr, input string field);
    int index;
    index = value - VALUE_MIN;
    checked++;
    if (llr != expected_llr(value, gain)) begin
      report($sformatf("scale %0d, value %0d on %s: LLR %0d, expected %0d", gain, value, field, llr,
                       expected_llr(value, gain)));
    end
    if (seen[gain][index] && seen_llr[gain][index] != llr) begin
      report($sformatf("scale %0d, value %0d on %s: LLR %0d, earlier %0d", gain, value, field, llr,
                       seen_llr[gain][index]));
    end
    seen[gain][index] = 1'b1;
    seen_llr[gain][index] = llr;
  endtask

  // One line: the best state and the following label move every line, and
  // every entry that the best path does not select holds random bits.
  task automatic drive(input int line_index, input int wanted, input int reliability, input bit flip);
    int state;
    label_t decided;
    label_t following;

    state = line_index % NUM_STATES;
    decided = flip ? 3'b101 : 3'b010;
    following = label_t'((line_index * 3 + 1) % NUM_STATES);

    for (int s = 0; s < NUM_STATES; s++) begin
      oldest_label[s] = label_t'($urandom);
      second_label[s] = label_t'($urandom);
      for (int b = 0; b < LABEL_WIDTH; b++) begin
        second_reliability[s][b] = reliability_t'($urandom);
      end
      oldest_soft_value[s][0] = soft_t'($urandom);
      oldest_soft_value[s][1] = soft_t'($urandom);
      second_competitor[s][0] = reliability_t'($urandom);
      second_competitor[s][1] = reliability_t'($urandom);
    end
    best_state = NUM_STATES'(1) << state;
    oldest_label[state] = decided;
    second_label[state] = following;
    second_reliability[following][0] = reliability_t'(reliability);
    second_reliability[following][1] = reliability_t'(reliability);
    second_reliability[following][2] = reliability_t'(63 - reliability);
    oldest_soft_value[decided][0] = soft_t'(wanted);
    oldest_soft_value[decided][1] = soft_t'(-wanted);
    second_competitor[following][0] = '1;
    second_competitor[following][1] = '1;
    oldest_valid = 1'b1;

    // The wanted competitor of 63 limits only -64, to -63. -(-64) does not
    // fit the soft value, which wraps it to -64.
    pending_value.push_back((wanted == VALUE_MIN) ? -63 : wanted);
    pending_value.push_back((wanted == VALUE_MIN) ? -63 : -wanted);
    pending_value.push_back(flip ? -reliability : reliability);
    pending_value.push_back(flip ? reliability : -reliability);
    pending_value.push_back(flip ? -(63 - reliability) : 63 - reliability);
    for (int i = 0; i < 5; i++) begin
      pending_gain.push_back(int'(scale));
    end
  endtask

  task automatic idle();
    oldest_valid = 1'b0;
    best_state = '0;
  endtask

  // oldest_valid as each edge took it; inputs change only at falling edges
  always @(posedge clk) begin
    for (int i = LATENCY - 1; i > 0; i--) begin
      valid_history[i] = valid_history[i - 1];
    end
    valid_history[0] = oldest_valid & !rst;
  end

  // outputs two edges after their line
  always @(negedge clk) begin
    int gain [5];
    int value [5];
    int llr [5];

    if (!rst) begin
      if (llr_vld != valid_history[LATENCY - 1]) begin
        report($sformatf("llr_vld is %0d, expected %0d", llr_vld, valid_history[LATENCY - 1]));
      end
      if (llr_vld) begin
        if (pending_value.size() < 5) begin
          report("llr_vld with no line in flight");
        end else begin
          for (int i = 0; i < 5; i++) begin
            gain[i] = pending_gain.pop_front();
            value[i] = pending_value.pop_front();
          end
          llr[0] = int'($signed(llrw[0 +: LLR_WIDTH]));
          llr[1] = int'($signed(llrw[LLR_WIDTH +: LLR_WIDTH]));
          for (int b = 0; b < LABEL_WIDTH; b++) begin
            llr[2 + b] = int'($signed(llri[b*LLR_WIDTH +: LLR_WIDTH]));
          end
          for (int i = 0; i < 5; i++) begin
            record(gain[i], value[i], llr[i], (i < 2) ? $sformatf("llrw %0d", i) : $sformatf("llri %0d", i - 2));
          end
          if (value[1] == -value[0] && llr[1] != -llr[0]) begin
            report($sformatf("scale %0d: llrw fields %0d and %0d for values %0d and %0d", gain[0], llr[0],
                             llr[1], value[0], value[1]));
          end
          if (llr[3] != -llr[2]) begin
            report($sformatf("scale %0d: llri fields %0d and %0d for values %0d and %0d", gain[2], llr[2],
                             llr[3], value[2], value[3]));
          end
        end
      end
    end
  end

  initial begin
    int lines;
    int missing;

    checked = 0;
    errors = 0;
    lines = 0;
    scan_en = 1'b0;
    scale = '0;
    for (int i = 0; i < LATENCY; i++) begin
      valid_history[i] = 1'b0;
    end
    idle();

    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // the scale is a static register, so the pipeline is empty whenever it changes
    for (int gain = 0; gain < SCALES; gain++) begin
      scale = SCALE_WIDTH'(gain);
      for (int line_index = 0; line_index < VALUES; line_index++) begin
        drive(lines, VALUE_MIN + line_index, line_index % 64, line_index >= 64);
        lines++;
        @(negedge clk);
      end
      idle();
      repeat (LATENCY + 2) @(negedge clk);
    end

    if (pending_value.size() != 0) begin
      report($sformatf("%0d lines never left", pending_value.size() / 5));
    end

    // LLR(-v) = -LLR(v) over -63 to 63, since the wanted competitor limits -64
    missing = 0;
    for (int gain = 0; gain < SCALES; gain++) begin
      for (int value = VALUE_MIN + 1; value <= VALUE_MAX; value++) begin
        if (!seen[gain][value - VALUE_MIN]) begin
          missing++;
        end else if (seen[gain][-value - VALUE_MIN]
                     && seen_llr[gain][-value - VALUE_MIN] != -seen_llr[gain][value - VALUE_MIN]) begin
          report($sformatf("scale %0d: LLR(%0d) = %0d, LLR(%0d) = %0d", gain, value,
                           seen_llr[gain][value - VALUE_MIN], -value, seen_llr[gain][-value - VALUE_MIN]));
        end
      end
    end
    if (missing != 0) begin
      report($sformatf("%0d pairs of scale and value never reached the outputs", missing));
    end

    if (errors == 0) begin
      $display("LLR SYMMETRY PASS: %0d LLRs over %0d scales and values %0d to %0d", checked, SCALES, VALUE_MIN + 1,
               VALUE_MAX);
      $finish;
    end else begin
      $display("LLR SYMMETRY FAIL: %0d errors in %0d LLRs", errors, checked);
      $fatal(1);
    end
  end

endmodule
