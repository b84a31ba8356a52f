// Antenna partition: bin ingest, energy detector, reference generator and transform.
module prach_ant (
  input  logic        clk,
  input  logic        rst_n,

  // bin stream
  input  logic        bin_valid,
  output logic        bin_ready,
  input  logic [31:0] bin_data,
  input  logic        bin_last,

  // occasion announcement
  input  logic        occ_valid,
  output logic        occ_ready,
  input  logic [7:0]  occ_tag,
  input  logic        occ_lbt,
  input  logic [15:0] occ_floor,

  // detection result
  output logic        det_valid,
  input  logic        det_ready,
  output logic [7:0]  det_tag,
  output logic        det_hit,
  output logic        det_missing,
  output logic        det_mismatch,

  // run or skip decision
  input  logic        go_valid,
  output logic        go_ready,
  output logic        go_busy,
  input  logic [7:0]  go_tag,
  input  logic        go_run,
  input  logic        go_zero,
  input  logic [9:0]  go_uinv,

  // power stream
  output logic        pwr_valid,
  output logic [8:0]  pwr_index,
  output logic [29:0] pwr_lo,
  output logic [29:0] pwr_hi,
  output logic [4:0]  pwr_exp,

  // scan
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic        gclk_reset;
  logic        rst_n_r3;
  logic        rst;
  logic        checks_open;

  // ingest memory
  logic        ingest_mem_enable;
  logic        ingest_mem_write;
  logic [8:0]  ingest_mem_addr;
  logic [63:0] ingest_mem_wdata;
  logic [63:0] ingest_mem_rdata;

  // energy detector
  logic        energy_start;
  logic        energy_valid;
  logic [31:0] energy_sample;
  logic        energy_finish;
  logic [15:0] energy_floor;
  logic        energy_done;
  logic        energy_hit;

  // reference generator
  logic        zc_start;
  logic        zc_run;
  logic [9:0]  zc_uinv;

  // load stream
  logic        load_ready;
  logic        load_start;
  logic        load_valid;
  logic [31:0] load_bin;
  logic [31:0] load_ref;

  // banks
  logic        bank_rd_en;
  logic [8:0]  bank0_rd_addr;
  logic [31:0] bank0_rd_data;
  logic        bank0_wr_en;
  logic [8:0]  bank0_wr_addr;
  logic [31:0] bank0_wr_data;
  logic [8:0]  bank1_rd_addr;
  logic [31:0] bank1_rd_data;
  logic        bank1_wr_en;
  logic [8:0]  bank1_wr_addr;
  logic [31:0] bank1_wr_data;

  // butterfly control
  logic        capture_enable;
  logic [8:0]  twiddle_exponent;
  logic        operand_enable;
  logic        operand_load;
  logic        operand_power;
  logic        operand_swap;
  logic        operand_zero;
  logic [1:0]  shift;
  logic        product_enable;
  logic        result_enable;
  logic        result_load;
  logic        result_power;
  logic        result_swap;
  logic        level_large;
  logic        level_huge;

  // power readout
  logic        power_valid;
  logic [4:0]  exponent;

  // RESET STAGE R3
  clk_gate u_gate_reset (
    .clk     (clk),
    .enable  (1'b1),
    .reset   (1'b0),
    .test_en (scan_en),
    .gclk    (gclk_reset)
  );

  always_ff @(posedge gclk_reset) begin
    rst_n_r3 <= rst_n;
  end

  assign rst = ~rst_n_r3;

  // Checks only: low from the first edge while rst_n is low, and until the reset stage has
  // taken rst_n high. The top drives rst_n low from its own rst_n port at once, so that the
  // checks judge no state that reset has not yet set.
  assign checks_open = rst_n & rst_n_r3;

  // Scan chains are stitched after placement
  assign scan_out = 2'b00;

  // FRONT
  ant_ingest u_ingest (
    .clk           (clk),
    .rst           (rst),
    .checks_open   (checks_open),
    .scan_en       (scan_en),
    .bin_valid     (bin_valid),
    .bin_ready     (bin_ready),
    .bin_data      (bin_data),
    .bin_last      (bin_last),
    .occ_valid     (occ_valid),
    .occ_ready     (occ_ready),
    .occ_tag       (occ_tag),
    .occ_lbt       (occ_lbt),
    .occ_floor     (occ_floor),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .det_tag       (det_tag),
    .det_hit       (det_hit),
    .det_missing   (det_missing),
    .det_mismatch  (det_mismatch),
    .go_valid      (go_valid),
    .go_ready      (go_ready),
    .go_busy       (go_busy),
    .go_tag        (go_tag),
    .go_run        (go_run),
    .go_zero       (go_zero),
    .go_uinv       (go_uinv),
    .mem_enable    (ingest_mem_enable),
    .mem_write     (ingest_mem_write),
    .mem_addr      (ingest_mem_addr),
    .mem_wdata     (ingest_mem_wdata),
    .mem_rdata     (ingest_mem_rdata),
    .energy_start  (energy_start),
    .energy_valid  (energy_valid),
    .energy_sample (energy_sample),
    .energy_finish (energy_finish),
    .energy_floor  (energy_floor),
    .energy_done   (energy_done),
    .energy_hit    (energy_hit),
    .zc_start      (zc_start),
    .zc_run        (zc_run),
    .zc_uinv       (zc_uinv),
    .load_ready    (load_ready),
    .load_start    (load_start),
    .load_valid    (load_valid),
    .load_bin      (load_bin)
  );

  mem_sp512x64 u_ingest_mem (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (ingest_mem_enable),
    .write   (ingest_mem_write),
    .addr    (ingest_mem_addr),
    .wdata   (ingest_mem_wdata),
    .rdata   (ingest_mem_rdata)
  );

  ant_energy u_energy (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (energy_start),
    .sample_valid (energy_valid),
    .sample       (energy_sample),
    .finish       (energy_finish),
    .floor        (energy_floor),
    .done         (energy_done),
    .hit          (energy_hit)
  );

  ant_zc u_zc (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (zc_start),
    .run      (zc_run),
    .uinv     (zc_uinv),
    .load_ref (load_ref)
  );

  // TRANSFORM
  ant_fft_seq u_seq (
    .clk              (clk),
    .rst              (rst),
    .checks_open      (checks_open),
    .scan_en          (scan_en),
    .load_ready       (load_ready),
    .load_start       (load_start),
    .load_valid       (load_valid),
    .bank_rd_en       (bank_rd_en),
    .bank0_rd_addr    (bank0_rd_addr),
    .bank1_rd_addr    (bank1_rd_addr),
    .bank0_wr_en      (bank0_wr_en),
    .bank0_wr_addr    (bank0_wr_addr),
    .bank1_wr_en      (bank1_wr_en),
    .bank1_wr_addr    (bank1_wr_addr),
    .capture_enable   (capture_enable),
    .twiddle_exponent (twiddle_exponent),
    .operand_enable   (operand_enable),
    .operand_load     (operand_load),
    .operand_power    (operand_power),
    .operand_swap     (operand_swap),
    .operand_zero     (operand_zero),
    .shift            (shift),
    .product_enable   (product_enable),
    .result_enable    (result_enable),
    .result_load      (result_load),
    .result_power     (result_power),
    .result_swap      (result_swap),
    .level_large      (level_large),
    .level_huge       (level_huge),
    .power_valid      (power_valid),
    .exponent         (exponent)
  );

  ant_bfly u_bfly (
    .clk              (clk),
    .rst              (rst),
    .checks_open      (checks_open),
    .scan_en          (scan_en),
    .load_bin         (load_bin),
    .load_ref         (load_ref),
    .bank0_rd_data    (bank0_rd_data),
    .bank1_rd_data    (bank1_rd_data),
    .bank0_wr_data    (bank0_wr_data),
    .bank1_wr_data    (bank1_wr_data),
    .capture_enable   (capture_enable),
    .twiddle_exponent (twiddle_exponent),
    .operand_enable   (operand_enable),
    .operand_load     (operand_load),
    .operand_power    (operand_power),
    .operand_swap     (operand_swap),
    .operand_zero     (operand_zero),
    .shift            (shift),
    .product_enable   (product_enable),
    .result_enable    (result_enable),
    .result_load      (result_load),
    .result_power     (result_power),
    .result_swap      (result_swap),
    .level_large      (level_large),
    .level_huge       (level_huge)
  );

  mem_tp512x32 u_bank0_mem (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (bank_rd_en),
    .rd_addr (bank0_rd_addr),
    .rd_data (bank0_rd_data),
    .wr_en   (bank0_wr_en),
    .wr_addr (bank0_wr_addr),
    .wr_data (bank0_wr_data)
  );

  mem_tp512x32 u_bank1_mem (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (bank_rd_en),
    .rd_addr (bank1_rd_addr),
    .rd_data (bank1_rd_data),
    .wr_en   (bank1_wr_en),
    .wr_addr (bank1_wr_addr),
    .wr_data (bank1_wr_data)
  );

  ant_pwr u_pwr (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .power_valid (power_valid),
    .power_low   (bank0_wr_data),
    .power_high  (bank1_wr_data),
    .exponent    (exponent),
    .pwr_valid   (pwr_valid),
    .pwr_index   (pwr_index),
    .pwr_lo      (pwr_lo),
    .pwr_hi      (pwr_hi),
    .pwr_exp     (pwr_exp)
  );

endmodule
