module acs_array
  import mlse_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst,
  input  logic                                             scan_en,
  input  logic                                             metric_valid,
  input  branch_metric_t [NUM_STATES-1:0][NUM_STATES-1:0]  branch_metric,
  input  soft_t [NUM_STATES-1:0][NUM_STATES-1:0]           soft_value_1,
  input  soft_t [NUM_STATES-1:0][NUM_STATES-1:0]           soft_value_0,
  output path_metric_t [NUM_STATES-1:0]                    window_metric,
  output logic                                             decision_valid,
  output label_t [NUM_STATES-1:0]                          decision,
  output reliability_t [NUM_STATES-1:0][LABEL_WIDTH-1:0]   reliability,
  output soft_t [NUM_STATES-1:0][1:0]                      soft_value,
  output reliability_t [NUM_STATES-1:0][NUM_STATES-1:0]    metric_difference
);

  // arrays are indexed [target state][source state]

  // path metric registers, cleared by reset and held on identity stages
  logic metric_clk;
  path_metric_t path_metric [NUM_STATES];

  clock_gate metric_gate (
    .clk         (clk),
    .enable      (metric_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= metric_valid;
    end
  end

  // Last stage's metrics and branch metrics, so that every candidate can be
  // formed again one cycle later, away from the recursion. An identity
  // stage loads zero branch metrics once and then holds them.
  logic delayed_clk;
  path_metric_t [NUM_STATES-1:0] previous_metric;
  branch_metric_t [NUM_STATES-1:0][NUM_STATES-1:0] delayed_branch_metric;

  clock_gate delayed_gate (
    .clk         (clk),
    .enable      (metric_valid | decision_valid),
    .test_enable (scan_en),
    .gated_clk   (delayed_clk)
  );

  always_ff @(posedge clk) begin
    previous_metric <= window_metric;
  end

  always_ff @(posedge delayed_clk) begin
    delayed_branch_metric <= branch_metric;
  end

  for (genvar target = 0; target < NUM_STATES; target++) begin : state

    // candidates, with zero branch metrics on an identity stage
    path_metric_t candidate [NUM_STATES];

    always_comb begin
      for (int source = 0; source < NUM_STATES; source++) begin
        candidate[source] = path_metric[source] + PM_WIDTH'(branch_metric[target][source]);
      end
    end

    // 28 pairwise modulo comparisons, ties to the lower source
    logic [NUM_STATES-1:0] wins [NUM_STATES];

    always_comb begin
      for (int source = 0; source < NUM_STATES; source++) begin
        wins[source][source] = 1'b1;
      end
      for (int lower = 0; lower < NUM_STATES; lower++) begin
        for (int upper = 0; upper < NUM_STATES; upper++) begin
          if (upper > lower) begin
            wins[lower][upper] = !metric_precedes(candidate[upper], candidate[lower]);
            wins[upper][lower] = !wins[lower][upper];
          end
        end
      end
    end

    // one-hot winner and select
    logic [NUM_STATES-1:0] winner;
    path_metric_t path_metric_next;
    label_t winner_label;

    always_comb begin
      path_metric_next = '0;
      winner_label = '0;
      for (int source = 0; source < NUM_STATES; source++) begin
        winner[source] = &wins[source];
        path_metric_next = path_metric_next | ({PM_WIDTH{winner[source]}} & candidate[source]);
        winner_label = winner_label | ({LABEL_WIDTH{winner[source]}} & label_t'(source));
      end
    end

    always_ff @(posedge metric_clk) begin
      if (rst) begin
        path_metric[target] <= '0;
      end else begin
        path_metric[target] <= path_metric_next;
      end
    end

    // The window reads its own copy of the path metric, so that its
    // comparators do not load the register that closes the recursion. The
    // copy is stored inverted, which keeps synthesis from merging it back
    // into the loop register.
    path_metric_t window_metric_inverted;
    path_metric_t held_metric;

    always_ff @(posedge metric_clk) begin
      if (rst) begin
        window_metric_inverted <= '1;
      end else begin
        window_metric_inverted <= ~path_metric_next;
      end
    end

    assign held_metric = ~window_metric_inverted;
    assign window_metric[target] = held_metric;

    // Best candidate of the sources whose label bit differs from the winner's.
    // The winner is also the best of its own half, so the other half's best
    // is the half winner that is not the overall winner. An identity stage
    // splits the sources by the label of the state itself.
    localparam label_t TARGET_LABEL = label_t'(target);
    logic [NUM_STATES-1:0] half_winner [LABEL_WIDTH];
    logic [NUM_STATES-1:0] other_select [LABEL_WIDTH];
    path_metric_t other_best [LABEL_WIDTH];

    always_comb begin
      for (int bit_index = 0; bit_index < LABEL_WIDTH; bit_index++) begin
        other_best[bit_index] = '0;
        for (int source = 0; source < NUM_STATES; source++) begin
          half_winner[bit_index][source] = 1'b1;
          for (int other = 0; other < NUM_STATES; other++) begin
            if (other[bit_index] == source[bit_index]) begin
              half_winner[bit_index][source] = half_winner[bit_index][source] & wins[source][other];
            end
          end
          if (metric_valid) begin
            other_select[bit_index][source] = half_winner[bit_index][source] & !winner[source];
          end else begin
            other_select[bit_index][source] = half_winner[bit_index][source] & (source[bit_index] != TARGET_LABEL[bit_index]);
          end
          other_best[bit_index] = other_best[bit_index] | ({PM_WIDTH{other_select[bit_index][source]}} & candidate[source]);
        end
      end
    end

    // The other half's best is registered and the reliability is formed in
    // the next cycle against the new path metric, which is the winner's
    // candidate, or the held metric on an identity stage. The subtraction does
    // not fit behind the comparisons, so the reliabilities leave one cycle
    // after the decisions of their stage.
    path_metric_t other_best_stage [LABEL_WIDTH];

    always_ff @(posedge clk) begin
      for (int bit_index = 0; bit_index < LABEL_WIDTH; bit_index++) begin
        other_best_stage[bit_index] <= other_best[bit_index];
      end
    end

    path_metric_t difference [LABEL_WIDTH];

    always_comb begin
      for (int bit_index = 0; bit_index < LABEL_WIDTH; bit_index++) begin
        difference[bit_index] = other_best_stage[bit_index] - held_metric;
      end
    end

    always_ff @(posedge clk) begin
      for (int bit_index = 0; bit_index < LABEL_WIDTH; bit_index++) begin
        if (difference[bit_index][PM_WIDTH-1]) begin
          reliability[target][bit_index] <= '0;
        end else if (difference[bit_index][PM_WIDTH-2:REL_WIDTH] != '0) begin
          reliability[target][bit_index] <= '1;
        end else begin
          reliability[target][bit_index] <= difference[bit_index][REL_WIDTH-1:0];
        end
      end
    end

    // every candidate less the winner's, clamped as the reliabilities are;
    // on an identity stage the held metrics less the state's own
    path_metric_t candidate_difference [NUM_STATES];

    always_comb begin
      for (int source = 0; source < NUM_STATES; source++) begin
        candidate_difference[source] = previous_metric[source] + PM_WIDTH'(delayed_branch_metric[target][source]) - held_metric;
      end
    end

    always_ff @(posedge clk) begin
      for (int source = 0; source < NUM_STATES; source++) begin
        if (candidate_difference[source][PM_WIDTH-1]) begin
          metric_difference[target][source] <= '0;
        end else if (candidate_difference[source][PM_WIDTH-2:REL_WIDTH] != '0) begin
          metric_difference[target][source] <= '1;
        end else begin
          metric_difference[target][source] <= candidate_difference[source][REL_WIDTH-1:0];
        end
      end
    end

    // wanted soft values of the winning transition
    soft_t soft_next_1;
    soft_t soft_next_0;

    always_comb begin
      soft_next_1 = '0;
      soft_next_0 = '0;
      for (int source = 0; source < NUM_STATES; source++) begin
        if (metric_valid && winner[source]) begin
          soft_next_1 = soft_next_1 | soft_value_1[target][source];
          soft_next_0 = soft_next_0 | soft_value_0[target][source];
        end
      end
    end

    // newest window stage, loaded every cycle; an identity stage points the
    // state to itself
    always_ff @(posedge clk) begin
      decision[target] <= metric_valid ? winner_label : label_t'(target);
      soft_value[target][1] <= soft_next_1;
      soft_value[target][0] <= soft_next_0;
    end

  end

endmodule
