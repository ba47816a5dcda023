module llr_former
  import mlse_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst,
  input  logic                                            scan_en,
  input  logic [SCALE_WIDTH-1:0]                          scale,
  input  logic [NUM_STATES-1:0]                           best_state,
  input  label_t [NUM_STATES-1:0]                         oldest_label,
  input  label_t [NUM_STATES-1:0]                         second_label,
  input  reliability_t [NUM_STATES-1:0][LABEL_WIDTH-1:0]  second_reliability,
  input  reliability_t [NUM_STATES-1:0][1:0]              second_competitor,
  input  soft_t [NUM_STATES-1:0][1:0]                     oldest_soft_value,
  input  logic                                            oldest_valid,
  output logic                                            llr_vld,
  output logic [2*LLR_WIDTH-1:0]                          llrw,
  output logic [LABEL_WIDTH*LLR_WIDTH-1:0]                llri
);

  function automatic llr_t scale_value(input soft_t value, input logic [SCALE_WIDTH-1:0] gain);
    logic signed [SCALE_WIDTH:0] gain_signed;
    logic signed [SOFT_WIDTH+SCALE_WIDTH:0] product;
    logic signed [4:0] bias;
    logic signed [SOFT_WIDTH+SCALE_WIDTH:0] rounded;
    logic signed [SOFT_WIDTH+SCALE_WIDTH-4:0] shifted;
    gain_signed = {1'b0, gain};
    product = value * gain_signed;

    // Half away from zero, so that a value and its negation scale to
    // opposite LLRs. The bias is 8 less the sign bit of the value, with no
    // compare on the product.
    bias = 5'sd8 - $signed({4'b0, value[SOFT_WIDTH-1]});
    rounded = product + bias;
    shifted = (SOFT_WIDTH+SCALE_WIDTH-3)'(rounded >>> 4);
    if (shifted > 31) begin
      return 6'sd31;
    end
    if (shifted < -31) begin
      return -6'sd31;
    end
    return llr_t'(shifted);
  endfunction

  // labels along the best path
  label_t decided_label_next;
  label_t following_label_next;

  always_comb begin
    decided_label_next = '0;
    following_label_next = '0;
    for (int state = 0; state < NUM_STATES; state++) begin
      decided_label_next = decided_label_next | ({LABEL_WIDTH{best_state[state]}} & oldest_label[state]);
      following_label_next = following_label_next | ({LABEL_WIDTH{best_state[state]}} & second_label[state]);
    end
  end

  // selected reliabilities and soft values
  logic select_clk;
  logic selected_valid;
  label_t decided_label;
  reliability_t [LABEL_WIDTH-1:0] selected_reliability;
  soft_t [1:0] selected_soft_value;
  reliability_t [1:0] selected_competitor;

  clock_gate select_gate (
    .clk         (clk),
    .enable      (oldest_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    decided_label <= decided_label_next;
    selected_reliability <= second_reliability[following_label_next];
    selected_soft_value <= oldest_soft_value[decided_label_next];
    selected_competitor <= second_competitor[following_label_next];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      selected_valid <= 1'b0;
    end else begin
      selected_valid <= oldest_valid;
    end
  end

  // signed interferer values, negative where the decided bit is 1
  soft_t [LABEL_WIDTH-1:0] interferer_value;

  always_comb begin
    for (int bit_index = 0; bit_index < LABEL_WIDTH; bit_index++) begin
      interferer_value[bit_index] = soft_t'({1'b0, selected_reliability[bit_index]});
      if (decided_label[bit_index]) begin
        interferer_value[bit_index] = -interferer_value[bit_index];
      end
    end
  end

  // wanted values: the soft value's sign, and its magnitude limited by the
  // best path through another state of the next stage
  soft_t [1:0] wanted_value;

  always_comb begin
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      soft_t magnitude;
      soft_t limit;
      logic negative;
      magnitude = selected_soft_value[bit_index];
      negative = magnitude[SOFT_WIDTH-1];
      if (negative) begin
        magnitude = -magnitude;
      end
      limit = soft_t'({1'b0, selected_competitor[bit_index]});
      if (limit < magnitude) begin
        magnitude = limit;
      end
      wanted_value[bit_index] = negative ? -magnitude : magnitude;
    end
  end

  // Output registers. The gate stays closed during a core reset, because the
  // symbol that the reset drops must not overwrite the held LLRs.
  logic output_clk;

  clock_gate output_gate (
    .clk         (clk),
    .enable      (selected_valid & !rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      llrw[bit_index*LLR_WIDTH +: LLR_WIDTH] <= scale_value(wanted_value[bit_index], scale);
    end
    for (int bit_index = 0; bit_index < LABEL_WIDTH; bit_index++) begin
      llri[bit_index*LLR_WIDTH +: LLR_WIDTH] <= scale_value(interferer_value[bit_index], scale);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_vld <= 1'b0;
    end else begin
      llr_vld <= selected_valid;
    end
  end

endmodule
