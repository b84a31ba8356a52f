// Single-port 512 x 64 SRAM wrapper.
module mem_sp512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic access;
  logic memory_clk;

  // No access while scan shifts through the surrounding registers
  assign access = enable & ~scan_en;

  // Memory clock
  // The clock runs behind one gate, like every register, so the SRAM and the
  // registers around it see the same insertion delay and it idles unclocked.
  clk_gate u_clock_gate (
    .clk     (clk),
    .enable  (access),
    .reset   (1'b0),
    .test_en (1'b0),
    .gclk    (memory_clk)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (memory_clk),
    .A_MEN       (access),
    .A_WEN       (access & write),
    .A_REN       (access & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
