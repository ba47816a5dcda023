module sova_window
  import mlse_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst,
  input  path_metric_t [NUM_STATES-1:0]                   path_metric,
  input  logic                                            decision_valid,
  input  label_t [NUM_STATES-1:0]                         decision,
  input  reliability_t [NUM_STATES-1:0][LABEL_WIDTH-1:0]  reliability,
  input  soft_t [NUM_STATES-1:0][1:0]                     soft_value,
  input  reliability_t [NUM_STATES-1:0][NUM_STATES-1:0]   metric_difference,
  output logic [NUM_STATES-1:0]                           best_state,
  output label_t [NUM_STATES-1:0]                         oldest_label,
  output label_t [NUM_STATES-1:0]                         second_label,
  output reliability_t [NUM_STATES-1:0][LABEL_WIDTH-1:0]  second_reliability,
  output reliability_t [NUM_STATES-1:0][1:0]              second_competitor,
  output soft_t [NUM_STATES-1:0][1:0]                     oldest_soft_value,
  output logic                                            oldest_valid
);

  // Every window register stores the complement of the one before it. The
  // kit's scan flops have only an inverted output, so a plain shift register
  // would need an inverter on every stored bit. Odd positions hold the
  // complement, and the outputs are corrected by the parity of the depth.
  localparam logic DEPTH_ODD = WINDOW_DEPTH % 2 == 1;

  // Survivor position p holds the label of stage n - p. Position 0 is the
  // state itself and is not stored. The exchange runs one cycle behind the
  // add-compare-select array, so that the survivors and the best state
  // belong to the same stage.
  label_t [NUM_STATES-1:0] survivor [1:WINDOW_DEPTH-1];

  always_ff @(posedge clk) begin
    for (int state = 0; state < NUM_STATES; state++) begin
      survivor[1][state] <= ~decision[state];
      for (int position = 2; position < WINDOW_DEPTH; position++) begin
        survivor[position][state] <= ~survivor[position-1][decision[state]];
      end
    end
  end

  assign oldest_label = survivor[WINDOW_DEPTH-1] ^ {NUM_STATES*LABEL_WIDTH{!DEPTH_ODD}};
  assign second_label = survivor[WINDOW_DEPTH-2] ^ {NUM_STATES*LABEL_WIDTH{DEPTH_ODD}};

  // reliabilities and soft values per stage; the reliabilities arrive one
  // cycle after the decisions, and the soft values are kept one stage longer
  // because they are read for the older of the two labels
  reliability_t [NUM_STATES-1:0][LABEL_WIDTH-1:0] reliability_stage [1:WINDOW_DEPTH-2];
  soft_t [NUM_STATES-1:0][1:0] soft_stage [1:WINDOW_DEPTH];
  logic [WINDOW_DEPTH:1] valid_stage;

  always_ff @(posedge clk) begin
    reliability_stage[1] <= ~reliability;
    soft_stage[1] <= ~soft_value;
    for (int stage = 2; stage < WINDOW_DEPTH - 1; stage++) begin
      reliability_stage[stage] <= ~reliability_stage[stage-1];
    end
    for (int stage = 2; stage <= WINDOW_DEPTH; stage++) begin
      soft_stage[stage] <= ~soft_stage[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[WINDOW_DEPTH-1:1], decision_valid};
    end
  end

  // Wanted competitors: for each state and wanted bit, the best candidate
  // from another predecessor whose own decision has the other bit, or that
  // pays its own soft value to get it. The metric differences arrive one
  // cycle after the decisions, when position 1 holds this stage's
  // decisions and soft stage 2 the previous stage's soft values, so the
  // competitors line up with the reliabilities.
  function automatic reliability_t smaller(input reliability_t first, input reliability_t second);
    return second < first ? second : first;
  endfunction

  logic previous_bit [NUM_STATES][2];
  reliability_t previous_magnitude [NUM_STATES][2];

  for (genvar state = 0; state < NUM_STATES; state++) begin : previous_state
    for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : previous_soft
      soft_t value;
      assign value = soft_stage[2][state][bit_index];
      assign previous_bit[state][bit_index] = value[SOFT_WIDTH-1];
      assign previous_magnitude[state][bit_index] = REL_WIDTH'(value[SOFT_WIDTH-1] ? -value : value);
    end
  end

  reliability_t [NUM_STATES-1:0][1:0] competitor;

  for (genvar state = 0; state < NUM_STATES; state++) begin : competitor_state
    label_t winner;
    logic [REL_WIDTH:0] cost [2][NUM_STATES];
    reliability_t pair_best [2][NUM_STATES/2];
    reliability_t quad_best [2][NUM_STATES/4];

    assign winner = ~survivor[1][state];

    always_comb begin
      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        for (int source = 0; source < NUM_STATES; source++) begin
          cost[bit_index][source] = (REL_WIDTH+1)'(metric_difference[state][source]);
          if (previous_bit[source][bit_index] == previous_bit[winner][bit_index]) begin
            cost[bit_index][source] = cost[bit_index][source] + (REL_WIDTH+1)'(previous_magnitude[source][bit_index]);
          end
          if (source == int'(winner) || cost[bit_index][source][REL_WIDTH]) begin
            cost[bit_index][source] = '1;
          end
        end
        for (int index = 0; index < NUM_STATES / 2; index++) begin
          pair_best[bit_index][index] = smaller(cost[bit_index][2*index][REL_WIDTH-1:0], cost[bit_index][2*index+1][REL_WIDTH-1:0]);
        end
        for (int index = 0; index < NUM_STATES / 4; index++) begin
          quad_best[bit_index][index] = smaller(pair_best[bit_index][2*index], pair_best[bit_index][2*index+1]);
        end
        competitor[state][bit_index] = smaller(quad_best[bit_index][0], quad_best[bit_index][1]);
      end
    end
  end

  reliability_t [NUM_STATES-1:0][1:0] competitor_stage [1:WINDOW_DEPTH-2];

  always_ff @(posedge clk) begin
    competitor_stage[1] <= ~competitor;
    for (int stage = 2; stage < WINDOW_DEPTH - 1; stage++) begin
      competitor_stage[stage] <= ~competitor_stage[stage-1];
    end
  end

  assign second_reliability = reliability_stage[WINDOW_DEPTH-2] ^ {NUM_STATES*LABEL_WIDTH*REL_WIDTH{DEPTH_ODD}};
  assign second_competitor = competitor_stage[WINDOW_DEPTH-2] ^ {NUM_STATES*2*REL_WIDTH{DEPTH_ODD}};
  assign oldest_soft_value = soft_stage[WINDOW_DEPTH] ^ {NUM_STATES*2*SOFT_WIDTH{DEPTH_ODD}};
  assign oldest_valid = valid_stage[WINDOW_DEPTH];

  // best state, ties to the lower index
  logic [NUM_STATES-1:0] wins [NUM_STATES];
  logic [NUM_STATES-1:0] best_next;

  always_comb begin
    for (int state = 0; state < NUM_STATES; state++) begin
      wins[state][state] = 1'b1;
    end
    for (int lower = 0; lower < NUM_STATES; lower++) begin
      for (int upper = 0; upper < NUM_STATES; upper++) begin
        if (upper > lower) begin
          wins[lower][upper] = !metric_precedes(path_metric[upper], path_metric[lower]);
          wins[upper][lower] = !wins[lower][upper];
        end
      end
    end
    for (int state = 0; state < NUM_STATES; state++) begin
      best_next[state] = &wins[state];
    end
  end

  always_ff @(posedge clk) begin
    best_state <= best_next;
  end

endmodule
