  // every pin of mlse_top but the clocks, inputs low from the start
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic smp_vld = 1'b0;
  logic [63:0] smp_i = '0;
  logic [63:0] smp_q = '0;
  logic [27:0] ring_in = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [42:0] scan_in = '0;
  wire llrw_vld;
  wire [95:0] llrw;
  wire llri_vld;
  wire [143:0] llri;
  wire [27:0] ring_out;
  wire [42:0] scan_out;
