module mlse_tile
  import mlse_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           smp_vld,
  input  logic [SAMPLE_WIDTH-1:0]        smp_i,
  input  logic [SAMPLE_WIDTH-1:0]        smp_q,
  input  logic                           coef_ld,
  input  logic [COEF_WIDTH-1:0]          coef,
  output logic                           llr_vld,
  output logic [2*LLR_WIDTH-1:0]         llrw,
  output logic [LABEL_WIDTH*LLR_WIDTH-1:0] llri,
  input  logic                           ring_clk,
  input  logic                           ring_rst_n,
  input  logic [RING_WIDTH-1:0]          ring_in,
  output logic [RING_WIDTH-1:0]          ring_out,
  input  logic                           scan_en,
  // chains are stitched into the netlist after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_SCAN_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0]    scan_out
);

  assign scan_out = '0;

  // port registers
  logic rst_n_port;
  logic sample_valid_port;
  logic signed [SAMPLE_WIDTH-1:0] sample_i_port;
  logic signed [SAMPLE_WIDTH-1:0] sample_q_port;
  logic coef_load_port;
  logic [COEF_WIDTH-1:0] coef_port;

  always_ff @(posedge clk) begin
    rst_n_port <= rst_n;
    sample_valid_port <= smp_vld;
    sample_i_port <= smp_i;
    sample_q_port <= smp_q;
    coef_load_port <= coef_ld;
    coef_port <= coef;
  end

  logic ring_rst_n_port;

  always_ff @(posedge ring_clk) begin
    ring_rst_n_port <= ring_rst_n;
  end

  // resets
  logic rst;
  logic ring_rst;

  assign rst = !rst_n_port;
  assign ring_rst = !ring_rst_n_port;

  // configuration ring stop
  logic enable;
  logic configured;
  logic [SCALE_WIDTH-1:0] scale;

  ring_stop ring (
    .clk        (clk),
    .rst        (rst),
    .ring_clk   (ring_clk),
    .ring_rst   (ring_rst),
    .scan_en    (scan_en),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .enable     (enable),
    .scale      (scale),
    .configured (configured)
  );

  // sample acceptance
  logic sample_accepted;

  assign sample_accepted = sample_valid_port && !rst && enable && configured;

  // projection front end
  logic rotated_valid;
  rotated_t rotated_i;
  rotated_t rotated_q;
  amplitude_t amplitude;
  point_t [NUM_STATES-1:0] current_point_i;
  point_t [NUM_STATES-1:0] current_point_q;
  point_t [NUM_STATES-1:0] previous_point_i;
  point_t [NUM_STATES-1:0] previous_point_q;

  proj_frontend frontend (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .sample_valid     (sample_accepted),
    .sample_i         (sample_i_port),
    .sample_q         (sample_q_port),
    .coef_load        (coef_load_port),
    .coef             (coef_port),
    .rotated_valid    (rotated_valid),
    .rotated_i        (rotated_i),
    .rotated_q        (rotated_q),
    .amplitude        (amplitude),
    .current_point_i  (current_point_i),
    .current_point_q  (current_point_q),
    .previous_point_i (previous_point_i),
    .previous_point_q (previous_point_q)
  );

  // branch metrics
  logic metric_valid;
  branch_metric_t [NUM_STATES-1:0][NUM_STATES-1:0] branch_metric;
  soft_t [NUM_STATES-1:0][NUM_STATES-1:0] branch_soft_1;
  soft_t [NUM_STATES-1:0][NUM_STATES-1:0] branch_soft_0;

  bm_array branch_metrics (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .rotated_valid    (rotated_valid),
    .rotated_i        (rotated_i),
    .rotated_q        (rotated_q),
    .amplitude        (amplitude),
    .current_point_i  (current_point_i),
    .current_point_q  (current_point_q),
    .previous_point_i (previous_point_i),
    .previous_point_q (previous_point_q),
    .metric_valid     (metric_valid),
    .branch_metric    (branch_metric),
    .soft_value_1     (branch_soft_1),
    .soft_value_0     (branch_soft_0)
  );

  // add-compare-select
  path_metric_t [NUM_STATES-1:0] window_metric;
  logic decision_valid;
  label_t [NUM_STATES-1:0] decision;
  reliability_t [NUM_STATES-1:0][LABEL_WIDTH-1:0] reliability;
  soft_t [NUM_STATES-1:0][1:0] soft_value;
  reliability_t [NUM_STATES-1:0][NUM_STATES-1:0] metric_difference;

  acs_array acs (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .metric_valid      (metric_valid),
    .branch_metric     (branch_metric),
    .soft_value_1      (branch_soft_1),
    .soft_value_0      (branch_soft_0),
    .window_metric     (window_metric),
    .decision_valid    (decision_valid),
    .decision          (decision),
    .reliability       (reliability),
    .soft_value        (soft_value),
    .metric_difference (metric_difference)
  );

  // survivor window
  logic [NUM_STATES-1:0] best_state;
  label_t [NUM_STATES-1:0] oldest_label;
  label_t [NUM_STATES-1:0] second_label;
  reliability_t [NUM_STATES-1:0][LABEL_WIDTH-1:0] second_reliability;
  reliability_t [NUM_STATES-1:0][1:0] second_competitor;
  soft_t [NUM_STATES-1:0][1:0] oldest_soft_value;
  logic oldest_valid;

  sova_window window (
    .clk                (clk),
    .rst                (rst),
    .path_metric        (window_metric),
    .decision_valid     (decision_valid),
    .decision           (decision),
    .reliability        (reliability),
    .soft_value         (soft_value),
    .metric_difference  (metric_difference),
    .best_state         (best_state),
    .oldest_label       (oldest_label),
    .second_label       (second_label),
    .second_reliability (second_reliability),
    .second_competitor  (second_competitor),
    .oldest_soft_value  (oldest_soft_value),
    .oldest_valid       (oldest_valid)
  );

  // LLR formation
  llr_former llr (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .scale              (scale),
    .best_state         (best_state),
    .oldest_label       (oldest_label),
    .second_label       (second_label),
    .second_reliability (second_reliability),
    .second_competitor  (second_competitor),
    .oldest_soft_value  (oldest_soft_value),
    .oldest_valid       (oldest_valid),
    .llr_vld            (llr_vld),
    .llrw               (llrw),
    .llri               (llri)
  );

endmodule
