  // every pin of mlse_tile but the clocks, inputs low from the start
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic smp_vld = 1'b0;
  logic [7:0] smp_i = '0;
  logic [7:0] smp_q = '0;
  logic coef_ld = 1'b0;
  logic [55:0] coef = '0;
  logic [27:0] ring_in = '0;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = '0;
  wire llr_vld;
  wire [11:0] llrw;
  wire [17:0] llri;
  wire [27:0] ring_out;
  wire [4:0] scan_out;
