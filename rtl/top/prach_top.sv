// Four-antenna PRACH detector: antenna partitions, occasion control, combining and reports.
module prach_top #(
  parameter int OCC_RECORDS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bin0_valid,
  output logic        bin0_ready,
  input  logic [31:0] bin0_data,
  input  logic        bin0_last,
  input  logic        bin1_valid,
  output logic        bin1_ready,
  input  logic [31:0] bin1_data,
  input  logic        bin1_last,
  input  logic        bin2_valid,
  output logic        bin2_ready,
  input  logic [31:0] bin2_data,
  input  logic        bin2_last,
  input  logic        bin3_valid,
  output logic        bin3_ready,
  input  logic [31:0] bin3_data,
  input  logic        bin3_last,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [31:0] desc_data,
  input  logic        desc_last,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  output logic        rpt_last,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESET STAGES
  logic reset_clk;
  logic reset_r1;
  logic reset_r2;
  logic reset_r3;
  logic rst;
  logic port_open;
  logic ant_rst_n;

  clk_gate u_reset_gate (
    .clk     (clk),
    .enable  (1'b1),
    .reset   (1'b0),
    .test_en (scan_en),
    .gclk    (reset_clk)
  );

  always_ff @(posedge reset_clk) begin
    reset_r1 <= rst_n;
    reset_r2 <= reset_r1;
    reset_r3 <= reset_r2;
  end

  // Ready outputs close at the first edge that samples rst_n low and open after the partitions leave reset
  assign rst       = ~reset_r2;
  assign port_open = rst_n & reset_r1 & reset_r2 & reset_r3;

  // The partitions enter reset at the first edge that samples rst_n low, and leave it one edge
  // after the top's logic, as before. Their checks are then held off from the first edge.
  assign ant_rst_n = rst_n & reset_r1 & reset_r2;

  assign scan_out = 8'h00;

  // PORT BUNDLES
  logic [3:0]       port_valid;
  logic [3:0]       port_ready;
  logic [3:0][31:0] port_data;
  logic [3:0]       port_last;

  assign port_valid = {bin3_valid, bin2_valid, bin1_valid, bin0_valid};
  assign port_data  = {bin3_data, bin2_data, bin1_data, bin0_data};
  assign port_last  = {bin3_last, bin2_last, bin1_last, bin0_last};
  assign bin0_ready = port_ready[0];
  assign bin1_ready = port_ready[1];
  assign bin2_ready = port_ready[2];
  assign bin3_ready = port_ready[3];

  // partition streams
  logic [3:0]       bin_valid;
  logic [3:0]       bin_ready;
  logic [3:0][31:0] bin_data;
  logic [3:0]       bin_last;
  logic [3:0]       drop_bin;

  logic [3:0]       occ_valid;
  logic [3:0]       occ_ready;
  logic [3:0][7:0]  occ_tag;
  logic [3:0]       occ_lbt;
  logic [3:0][15:0] occ_floor;

  logic [3:0]       det_valid;
  logic [3:0]       det_ready;
  logic [3:0][7:0]  det_tag;
  logic [3:0]       det_hit;
  logic [3:0]       det_missing;
  logic [3:0]       det_mismatch;

  logic [3:0]       go_valid;
  logic [3:0]       go_ready;
  logic [3:0]       go_busy;
  logic [3:0][7:0]  go_tag;
  logic [3:0]       go_run;
  logic [3:0]       go_zero;
  logic [3:0][9:0]  go_uinv;

  logic [3:0]       pwr_valid;
  logic [3:0][8:0]  pwr_index;
  logic [3:0][29:0] pwr_lo;
  logic [3:0][29:0] pwr_hi;
  logic [3:0][4:0]  pwr_exp;

  // ANTENNA PARTITIONS AND BIN PORTS
  for (genvar A = 0; A < 4; A++) begin : g_antenna
    top_bin_port u_bin_port (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .port_open  (port_open),
      .port_valid (port_valid[A]),
      .port_ready (port_ready[A]),
      .port_data  (port_data[A]),
      .port_last  (port_last[A]),
      .bin_valid  (bin_valid[A]),
      .bin_ready  (bin_ready[A]),
      .bin_data   (bin_data[A]),
      .bin_last   (bin_last[A]),
      .drop_bin   (drop_bin[A])
    );
  end

  prach_ant u_ant0 (
    .clk          (clk),
    .rst_n        (ant_rst_n),
    .bin_valid    (bin_valid[0]),
    .bin_ready    (bin_ready[0]),
    .bin_data     (bin_data[0]),
    .bin_last     (bin_last[0]),
    .occ_valid    (occ_valid[0]),
    .occ_ready    (occ_ready[0]),
    .occ_tag      (occ_tag[0]),
    .occ_lbt      (occ_lbt[0]),
    .occ_floor    (occ_floor[0]),
    .det_valid    (det_valid[0]),
    .det_ready    (det_ready[0]),
    .det_tag      (det_tag[0]),
    .det_hit      (det_hit[0]),
    .det_missing  (det_missing[0]),
    .det_mismatch (det_mismatch[0]),
    .go_valid     (go_valid[0]),
    .go_ready     (go_ready[0]),
    .go_busy      (go_busy[0]),
    .go_tag       (go_tag[0]),
    .go_run       (go_run[0]),
    .go_zero      (go_zero[0]),
    .go_uinv      (go_uinv[0]),
    .pwr_valid    (pwr_valid[0]),
    .pwr_index    (pwr_index[0]),
    .pwr_lo       (pwr_lo[0]),
    .pwr_hi       (pwr_hi[0]),
    .pwr_exp      (pwr_exp[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     ()
  );

  prach_ant u_ant1 (
    .clk          (clk),
    .rst_n        (ant_rst_n),
    .bin_valid    (bin_valid[1]),
    .bin_ready    (bin_ready[1]),
    .bin_data     (bin_data[1]),
    .bin_last     (bin_last[1]),
    .occ_valid    (occ_valid[1]),
    .occ_ready    (occ_ready[1]),
    .occ_tag      (occ_tag[1]),
    .occ_lbt      (occ_lbt[1]),
    .occ_floor    (occ_floor[1]),
    .det_valid    (det_valid[1]),
    .det_ready    (det_ready[1]),
    .det_tag      (det_tag[1]),
    .det_hit      (det_hit[1]),
    .det_missing  (det_missing[1]),
    .det_mismatch (det_mismatch[1]),
    .go_valid     (go_valid[1]),
    .go_ready     (go_ready[1]),
    .go_busy      (go_busy[1]),
    .go_tag       (go_tag[1]),
    .go_run       (go_run[1]),
    .go_zero      (go_zero[1]),
    .go_uinv      (go_uinv[1]),
    .pwr_valid    (pwr_valid[1]),
    .pwr_index    (pwr_index[1]),
    .pwr_lo       (pwr_lo[1]),
    .pwr_hi       (pwr_hi[1]),
    .pwr_exp      (pwr_exp[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     ()
  );

  prach_ant u_ant2 (
    .clk          (clk),
    .rst_n        (ant_rst_n),
    .bin_valid    (bin_valid[2]),
    .bin_ready    (bin_ready[2]),
    .bin_data     (bin_data[2]),
    .bin_last     (bin_last[2]),
    .occ_valid    (occ_valid[2]),
    .occ_ready    (occ_ready[2]),
    .occ_tag      (occ_tag[2]),
    .occ_lbt      (occ_lbt[2]),
    .occ_floor    (occ_floor[2]),
    .det_valid    (det_valid[2]),
    .det_ready    (det_ready[2]),
    .det_tag      (det_tag[2]),
    .det_hit      (det_hit[2]),
    .det_missing  (det_missing[2]),
    .det_mismatch (det_mismatch[2]),
    .go_valid     (go_valid[2]),
    .go_ready     (go_ready[2]),
    .go_busy      (go_busy[2]),
    .go_tag       (go_tag[2]),
    .go_run       (go_run[2]),
    .go_zero      (go_zero[2]),
    .go_uinv      (go_uinv[2]),
    .pwr_valid    (pwr_valid[2]),
    .pwr_index    (pwr_index[2]),
    .pwr_lo       (pwr_lo[2]),
    .pwr_hi       (pwr_hi[2]),
    .pwr_exp      (pwr_exp[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     ()
  );

  prach_ant u_ant3 (
    .clk          (clk),
    .rst_n        (ant_rst_n),
    .bin_valid    (bin_valid[3]),
    .bin_ready    (bin_ready[3]),
    .bin_data     (bin_data[3]),
    .bin_last     (bin_last[3]),
    .occ_valid    (occ_valid[3]),
    .occ_ready    (occ_ready[3]),
    .occ_tag      (occ_tag[3]),
    .occ_lbt      (occ_lbt[3]),
    .occ_floor    (occ_floor[3]),
    .det_valid    (det_valid[3]),
    .det_ready    (det_ready[3]),
    .det_tag      (det_tag[3]),
    .det_hit      (det_hit[3]),
    .det_missing  (det_missing[3]),
    .det_mismatch (det_mismatch[3]),
    .go_valid     (go_valid[3]),
    .go_ready     (go_ready[3]),
    .go_busy      (go_busy[3]),
    .go_tag       (go_tag[3]),
    .go_run       (go_run[3]),
    .go_zero      (go_zero[3]),
    .go_uinv      (go_uinv[3]),
    .pwr_valid    (pwr_valid[3]),
    .pwr_index    (pwr_index[3]),
    .pwr_lo       (pwr_lo[3]),
    .pwr_hi       (pwr_hi[3]),
    .pwr_exp      (pwr_exp[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     ()
  );

  // DESCRIPTORS AND OCCASION TABLE
  logic        table_full;
  logic        table_full_next;
  logic        write_valid;
  logic [7:0]  write_tag;
  logic        write_lbt;
  logic [9:0]  write_uinv;
  logic [3:0]  write_ncs;
  logic [15:0] write_floor;
  logic [7:0]  write_factor;
  logic [3:0]  write_mask;
  logic [15:0] wait_limit;
  logic [9:0]  timeout_limit;
  logic        drop_desc;

  logic        gate_valid;
  logic        gate_announced;
  logic [7:0]  gate_tag;
  logic        gate_lbt;
  logic [9:0]  gate_uinv;
  logic [3:0]  gate_ncs;
  logic [7:0]  gate_factor;
  logic [3:0]  gate_mask;
  logic        gate_advance;
  logic        gate_run;
  logic        gate_gated;
  logic [3:0]  gate_missing;
  logic [3:0]  gate_mismatch;

  logic        head_valid;
  logic [7:0]  head_tag;
  logic        head_lbt;
  logic        head_run;
  logic        head_gated;
  logic [3:0]  head_missing;
  logic [3:0]  head_mismatch;
  logic        head_pop;

  top_desc_dec u_desc (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .port_open       (port_open),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .desc_last       (desc_last),
    .table_full      (table_full),
    .table_full_next (table_full_next),
    .write_valid     (write_valid),
    .write_tag       (write_tag),
    .write_lbt       (write_lbt),
    .write_uinv      (write_uinv),
    .write_ncs       (write_ncs),
    .write_floor     (write_floor),
    .write_factor    (write_factor),
    .write_mask      (write_mask),
    .wait_limit      (wait_limit),
    .timeout_limit   (timeout_limit),
    .drop_desc       (drop_desc)
  );

  top_occ_table #(
    .OCC_RECORDS (OCC_RECORDS)
  ) u_table (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .port_open        (port_open),
    .write_valid    (write_valid),
    .write_tag      (write_tag),
    .write_lbt      (write_lbt),
    .write_uinv     (write_uinv),
    .write_ncs      (write_ncs),
    .write_floor    (write_floor),
    .write_factor   (write_factor),
    .write_mask     (write_mask),
    .full           (table_full),
    .full_next      (table_full_next),
    .occ_valid      (occ_valid),
    .occ_ready      (occ_ready),
    .occ_tag        (occ_tag),
    .occ_lbt        (occ_lbt),
    .occ_floor      (occ_floor),
    .gate_valid     (gate_valid),
    .gate_announced (gate_announced),
    .gate_tag       (gate_tag),
    .gate_lbt       (gate_lbt),
    .gate_uinv      (gate_uinv),
    .gate_ncs       (gate_ncs),
    .gate_factor    (gate_factor),
    .gate_mask      (gate_mask),
    .gate_advance   (gate_advance),
    .gate_run       (gate_run),
    .gate_gated     (gate_gated),
    .gate_missing   (gate_missing),
    .gate_mismatch  (gate_mismatch),
    .head_valid     (head_valid),
    .head_tag       (head_tag),
    .head_lbt       (head_lbt),
    .head_run       (head_run),
    .head_gated     (head_gated),
    .head_missing   (head_missing),
    .head_mismatch  (head_mismatch),
    .head_pop       (head_pop)
  );

  // ENERGY GATE
  logic [1:0] prof_free;
  logic       run_valid;
  logic [7:0] run_tag;
  logic       run_prof;
  logic [3:0] run_ncs;
  logic [7:0] run_factor;

  top_gate u_gate (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .port_open        (port_open),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_tag        (det_tag),
    .det_hit        (det_hit),
    .det_missing    (det_missing),
    .det_mismatch   (det_mismatch),
    .go_valid       (go_valid),
    .go_ready       (go_ready),
    .go_busy        (go_busy),
    .go_tag         (go_tag),
    .go_run         (go_run),
    .go_zero        (go_zero),
    .go_uinv        (go_uinv),
    .gate_valid     (gate_valid),
    .gate_announced (gate_announced),
    .gate_tag       (gate_tag),
    .gate_lbt       (gate_lbt),
    .gate_uinv      (gate_uinv),
    .gate_ncs       (gate_ncs),
    .gate_factor    (gate_factor),
    .gate_mask      (gate_mask),
    .gate_advance   (gate_advance),
    .gate_run       (gate_run),
    .gate_gated     (gate_gated),
    .gate_missing   (gate_missing),
    .gate_mismatch  (gate_mismatch),
    .wait_limit     (wait_limit),
    .timeout_limit  (timeout_limit),
    .prof_free      (prof_free),
    .run_valid      (run_valid),
    .run_tag        (run_tag),
    .run_prof       (run_prof),
    .run_ncs        (run_ncs),
    .run_factor     (run_factor)
  );

  // DATA PATH
  logic        pair_valid;
  logic        pair_error;
  logic [8:0]  pair_index;
  logic [30:0] pair_lo;
  logic [30:0] pair_hi;
  logic [4:0]  pair_exp;

  logic        release_valid;
  logic        release_prof;
  logic        read_valid;
  logic        read_prof;
  logic [8:0]  read_addr;
  logic        entry_write;
  logic [6:0]  entry_addr;
  logic [53:0] entry_data;

  logic        prof0_enable;
  logic        prof0_write;
  logic [8:0]  prof0_addr;
  logic [63:0] prof0_wdata;
  logic [63:0] prof0_rdata;
  logic        prof1_enable;
  logic        prof1_write;
  logic [8:0]  prof1_addr;
  logic [63:0] prof1_wdata;
  logic [63:0] prof1_rdata;

  logic        comb_next_valid;
  logic [8:0]  comb_next_index;
  logic        comb_valid;
  logic [31:0] comb_lo;
  logic [31:0] comb_hi;
  logic [3:0]  comb_ncs;
  logic        comb_done;
  logic [7:0]  comb_tag;
  logic        comb_prof;
  logic [7:0]  comb_factor;
  logic [4:0]  comb_exp;
  logic        comb_index_error;

  logic        noise_valid;
  logic [7:0]  noise_tag;
  logic        noise_prof;
  logic [3:0]  noise_ncs;
  logic [4:0]  noise_exp;
  logic        noise_index_error;
  logic [23:0] noise_floor;
  logic [35:0] noise_threshold;
  logic        noise_take;

  logic        search_active;
  logic [7:0]  search_tag;
  logic        emit_allow;
  logic        found_valid;
  logic [5:0]  found_zone;
  logic [3:0]  found_ta;
  logic [31:0] found_peak;
  logic        found_ready;
  logic        search_done;
  logic [6:0]  search_count;
  logic [4:0]  search_exp;
  logic [23:0] search_floor;
  logic        search_index_error;
  logic        result_taken;

  top_pair_add u_pair (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .port_open    (port_open),
    .pwr2_valid (pwr_valid[2]),
    .pwr2_index (pwr_index[2]),
    .pwr2_lo    (pwr_lo[2]),
    .pwr2_hi    (pwr_hi[2]),
    .pwr2_exp   (pwr_exp[2]),
    .pwr3_valid (pwr_valid[3]),
    .pwr3_index (pwr_index[3]),
    .pwr3_lo    (pwr_lo[3]),
    .pwr3_hi    (pwr_hi[3]),
    .pwr3_exp   (pwr_exp[3]),
    .pair_valid (pair_valid),
    .pair_error (pair_error),
    .pair_index (pair_index),
    .pair_lo    (pair_lo),
    .pair_hi    (pair_hi),
    .pair_exp   (pair_exp)
  );

  top_combine u_combine (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .port_open          (port_open),
    .pwr0_valid       (pwr_valid[0]),
    .pwr0_index       (pwr_index[0]),
    .pwr0_lo          (pwr_lo[0]),
    .pwr0_hi          (pwr_hi[0]),
    .pwr0_exp         (pwr_exp[0]),
    .pwr1_valid       (pwr_valid[1]),
    .pwr1_index       (pwr_index[1]),
    .pwr1_lo          (pwr_lo[1]),
    .pwr1_hi          (pwr_hi[1]),
    .pwr1_exp         (pwr_exp[1]),
    .pair_valid       (pair_valid),
    .pair_error       (pair_error),
    .pair_index       (pair_index),
    .pair_lo          (pair_lo),
    .pair_hi          (pair_hi),
    .pair_exp         (pair_exp),
    .run_valid        (run_valid),
    .run_tag          (run_tag),
    .run_prof         (run_prof),
    .run_ncs          (run_ncs),
    .run_factor       (run_factor),
    .prof_free        (prof_free),
    .release_valid    (release_valid),
    .release_prof     (release_prof),
    .read_valid       (read_valid),
    .read_prof        (read_prof),
    .read_addr        (read_addr),
    .entry_write      (entry_write),
    .entry_addr       (entry_addr),
    .entry_data       (entry_data),
    .prof0_enable     (prof0_enable),
    .prof0_write      (prof0_write),
    .prof0_addr       (prof0_addr),
    .prof0_wdata      (prof0_wdata),
    .prof1_enable     (prof1_enable),
    .prof1_write      (prof1_write),
    .prof1_addr       (prof1_addr),
    .prof1_wdata      (prof1_wdata),
    .comb_next_valid  (comb_next_valid),
    .comb_next_index  (comb_next_index),
    .comb_valid       (comb_valid),
    .comb_lo          (comb_lo),
    .comb_hi          (comb_hi),
    .comb_ncs         (comb_ncs),
    .comb_done        (comb_done),
    .comb_tag         (comb_tag),
    .comb_prof        (comb_prof),
    .comb_factor      (comb_factor),
    .comb_exp         (comb_exp),
    .comb_index_error (comb_index_error)
  );

  mem_sp512x64 u_prof0_mem (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (prof0_enable),
    .write   (prof0_write),
    .addr    (prof0_addr),
    .wdata   (prof0_wdata),
    .rdata   (prof0_rdata)
  );

  mem_sp512x64 u_prof1_mem (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (prof1_enable),
    .write   (prof1_write),
    .addr    (prof1_addr),
    .wdata   (prof1_wdata),
    .rdata   (prof1_rdata)
  );

  top_noise u_noise (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .port_open           (port_open),
    .comb_next_valid   (comb_next_valid),
    .comb_next_index   (comb_next_index),
    .comb_valid        (comb_valid),
    .comb_lo           (comb_lo),
    .comb_hi           (comb_hi),
    .comb_ncs          (comb_ncs),
    .comb_done         (comb_done),
    .comb_tag          (comb_tag),
    .comb_prof         (comb_prof),
    .comb_factor       (comb_factor),
    .comb_exp          (comb_exp),
    .comb_index_error  (comb_index_error),
    .noise_valid       (noise_valid),
    .noise_tag         (noise_tag),
    .noise_prof        (noise_prof),
    .noise_ncs         (noise_ncs),
    .noise_exp         (noise_exp),
    .noise_index_error (noise_index_error),
    .noise_floor       (noise_floor),
    .noise_threshold   (noise_threshold),
    .noise_take        (noise_take)
  );

  top_search u_search (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .port_open            (port_open),
    .noise_valid        (noise_valid),
    .noise_tag          (noise_tag),
    .noise_prof         (noise_prof),
    .noise_ncs          (noise_ncs),
    .noise_exp          (noise_exp),
    .noise_index_error  (noise_index_error),
    .noise_floor        (noise_floor),
    .noise_threshold    (noise_threshold),
    .noise_take         (noise_take),
    .read_valid         (read_valid),
    .read_prof          (read_prof),
    .read_addr          (read_addr),
    .entry_write        (entry_write),
    .entry_addr         (entry_addr),
    .entry_data         (entry_data),
    .prof0_rdata        (prof0_rdata),
    .prof1_rdata        (prof1_rdata),
    .release_valid      (release_valid),
    .release_prof       (release_prof),
    .search_active      (search_active),
    .search_tag         (search_tag),
    .emit_allow         (emit_allow),
    .det_valid          (found_valid),
    .det_zone           (found_zone),
    .det_ta             (found_ta),
    .det_peak           (found_peak),
    .det_ready          (found_ready),
    .search_done        (search_done),
    .search_count       (search_count),
    .search_exp         (search_exp),
    .search_floor       (search_floor),
    .search_index_error (search_index_error),
    .result_taken       (result_taken)
  );

  top_report u_report (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .port_open          (port_open),
    .head_valid         (head_valid),
    .head_tag           (head_tag),
    .head_lbt           (head_lbt),
    .head_run           (head_run),
    .head_gated         (head_gated),
    .head_missing       (head_missing),
    .head_mismatch      (head_mismatch),
    .head_pop           (head_pop),
    .drop_desc          (drop_desc),
    .drop_bin           (drop_bin),
    .search_active      (search_active),
    .search_tag         (search_tag),
    .emit_allow         (emit_allow),
    .det_valid          (found_valid),
    .det_zone           (found_zone),
    .det_ta             (found_ta),
    .det_peak           (found_peak),
    .det_ready          (found_ready),
    .search_done        (search_done),
    .search_count       (search_count),
    .search_exp         (search_exp),
    .search_floor       (search_floor),
    .search_index_error (search_index_error),
    .result_taken       (result_taken),
    .rpt_valid          (rpt_valid),
    .rpt_data           (rpt_data),
    .rpt_last           (rpt_last),
    .rpt_ready          (rpt_ready)
  );

endmodule
