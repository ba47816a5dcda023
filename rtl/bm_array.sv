module bm_array
  import mlse_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst,
  input  logic                                             scan_en,
  input  logic                                             rotated_valid,
  input  rotated_t                                         rotated_i,
  input  rotated_t                                         rotated_q,
  input  amplitude_t                                       amplitude,
  input  point_t [NUM_STATES-1:0]                          current_point_i,
  input  point_t [NUM_STATES-1:0]                          current_point_q,
  input  point_t [NUM_STATES-1:0]                          previous_point_i,
  input  point_t [NUM_STATES-1:0]                          previous_point_q,
  output logic                                             metric_valid,
  output branch_metric_t [NUM_STATES-1:0][NUM_STATES-1:0]  branch_metric,
  output soft_t [NUM_STATES-1:0][NUM_STATES-1:0]           soft_value_1,
  output soft_t [NUM_STATES-1:0][NUM_STATES-1:0]           soft_value_0
);

  // metric arrays are indexed [target state][source state]

  function automatic distance_t saturate(input logic signed [DISTANCE_WIDTH:0] value);
    if (value > (DISTANCE_WIDTH+1)'(PARTIAL_LIMIT)) begin
      return distance_t'(PARTIAL_LIMIT);
    end
    if (value < -(DISTANCE_WIDTH+1)'(PARTIAL_LIMIT)) begin
      return distance_t'(-PARTIAL_LIMIT);
    end
    return distance_t'(value);
  endfunction

  function automatic magnitude_t quantize(input distance_t distance);
    distance_t absolute;
    absolute = (distance < 0) ? -distance : distance;
    if (absolute > 31) begin
      return '1;
    end
    return magnitude_t'(absolute);
  endfunction

  // stage valids
  logic partial_valid;
  logic magnitude_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      partial_valid <= rotated_valid;
      magnitude_valid <= partial_valid;
      metric_valid <= magnitude_valid;
    end
  end

  // stage clocks
  // The two wide stages (1,280 and 1,344 flops) have one gate for each pair
  // of target states, so that each gate's subtree stays shallow.
  localparam int GATE_GROUPS = 4;
  localparam int TARGETS_PER_GATE = NUM_STATES / GATE_GROUPS;
  logic partial_clk;
  logic [GATE_GROUPS-1:0] magnitude_clk;
  logic [GATE_GROUPS-1:0] metric_clk;

  clock_gate partial_gate (
    .clk         (clk),
    .enable      (rotated_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  for (genvar group = 0; group < GATE_GROUPS; group++) begin : magnitude_gates
    clock_gate magnitude_gate (
      .clk         (clk),
      .enable      (partial_valid),
      .test_enable (scan_en),
      .gated_clk   (magnitude_clk[group])
    );
  end

  // The branch metrics are cleared in the cycle after the last valid stage,
  // so that an identity stage adds zero without a gate inside the
  // add-compare-select loop.
  for (genvar group = 0; group < GATE_GROUPS; group++) begin : metric_gates
    clock_gate metric_gate (
      .clk         (clk),
      .enable      (magnitude_valid | metric_valid),
      .test_enable (scan_en),
      .gated_clk   (metric_clk[group])
    );
  end

  // partial sums against the current point, with the wanted point at +a and -a
  logic signed [DISTANCE_WIDTH:0] amplitude_signed;
  logic signed [DISTANCE_WIDTH:0] residual_i [NUM_STATES];
  logic signed [DISTANCE_WIDTH:0] residual_q [NUM_STATES];
  distance_t partial_plus_i [NUM_STATES];
  distance_t partial_plus_q [NUM_STATES];
  distance_t partial_minus_i [NUM_STATES];
  distance_t partial_minus_q [NUM_STATES];

  assign amplitude_signed = (DISTANCE_WIDTH+1)'({1'b0, amplitude});

  always_comb begin
    for (int target = 0; target < NUM_STATES; target++) begin
      residual_i[target] = (DISTANCE_WIDTH+1)'(rotated_i) - (DISTANCE_WIDTH+1)'(current_point_i[target]);
      residual_q[target] = (DISTANCE_WIDTH+1)'(rotated_q) - (DISTANCE_WIDTH+1)'(current_point_q[target]);
    end
  end

  // Saturating the partial sums at 76 changes no term, because the previous
  // point adds at most 45 and every distance beyond 31 gives the same term.
  always_ff @(posedge partial_clk) begin
    for (int target = 0; target < NUM_STATES; target++) begin
      partial_plus_i[target] <= saturate(residual_i[target] - amplitude_signed);
      partial_plus_q[target] <= saturate(residual_q[target] - amplitude_signed);
      partial_minus_i[target] <= saturate(residual_i[target] + amplitude_signed);
      partial_minus_q[target] <= saturate(residual_q[target] + amplitude_signed);
    end
  end

  for (genvar target = 0; target < NUM_STATES; target++) begin : target_row
    for (genvar source = 0; source < NUM_STATES; source++) begin : transition

      // quantized axis magnitudes of the four hypotheses
      magnitude_t magnitude_plus_i;
      magnitude_t magnitude_plus_q;
      magnitude_t magnitude_minus_i;
      magnitude_t magnitude_minus_q;

      always_ff @(posedge magnitude_clk[target / TARGETS_PER_GATE]) begin
        magnitude_plus_i <= quantize(partial_plus_i[target] - distance_t'(previous_point_i[source]));
        magnitude_plus_q <= quantize(partial_plus_q[target] - distance_t'(previous_point_q[source]));
        magnitude_minus_i <= quantize(partial_minus_i[target] - distance_t'(previous_point_i[source]));
        magnitude_minus_q <= quantize(partial_minus_q[target] - distance_t'(previous_point_q[source]));
      end

      // axis terms; the sign of each soft value picks the smaller term of its axis
      logic [TERM_WIDTH-1:0] term_plus_i;
      logic [TERM_WIDTH-1:0] term_plus_q;
      logic [TERM_WIDTH-1:0] term_minus_i;
      logic [TERM_WIDTH-1:0] term_minus_q;
      soft_t soft_i;
      soft_t soft_q;
      logic [TERM_WIDTH-1:0] term_best_i;
      logic [TERM_WIDTH-1:0] term_best_q;

      assign term_plus_i = axis_term(magnitude_plus_i);
      assign term_plus_q = axis_term(magnitude_plus_q);
      assign term_minus_i = axis_term(magnitude_minus_i);
      assign term_minus_q = axis_term(magnitude_minus_q);
      assign soft_i = soft_t'({1'b0, term_minus_i}) - soft_t'({1'b0, term_plus_i});
      assign soft_q = soft_t'({1'b0, term_minus_q}) - soft_t'({1'b0, term_plus_q});
      assign term_best_i = soft_i[SOFT_WIDTH-1] ? term_minus_i : term_plus_i;
      assign term_best_q = soft_q[SOFT_WIDTH-1] ? term_minus_q : term_plus_q;

      // branch metric and wanted soft values
      always_ff @(posedge metric_clk[target / TARGETS_PER_GATE]) begin
        branch_metric[target][source] <= magnitude_valid ? BM_WIDTH'(term_best_i) + BM_WIDTH'(term_best_q) : '0;
        soft_value_1[target][source] <= soft_i;
        soft_value_0[target][source] <= soft_q;
      end

    end
  end

endmodule
