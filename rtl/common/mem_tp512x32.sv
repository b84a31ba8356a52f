// Two-port 512 x 32 SRAM wrapper, reads on port A and writes on port B.
module mem_tp512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data
);

  logic read;
  logic write;
  logic read_clk;
  logic write_clk;

  // No access while scan shifts through the surrounding registers
  assign read  = rd_en & ~scan_en;
  assign write = wr_en & ~scan_en;

  // Port clocks
  // Each port clock runs behind one gate, like every register, so the SRAM and
  // the registers around it see the same insertion delay and it idles unclocked.
  clk_gate u_read_gate (
    .clk     (clk),
    .enable  (read),
    .reset   (1'b0),
    .test_en (1'b0),
    .gclk    (read_clk)
  );

  clk_gate u_write_gate (
    .clk     (clk),
    .enable  (write),
    .reset   (1'b0),
    .test_en (1'b0),
    .gclk    (write_clk)
  );

  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (read_clk),
    .A_MEN       (read),
    .A_WEN       (1'b0),
    .A_REN       (read),
    .A_ADDR      (rd_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (write_clk),
    .B_MEN       (write),
    .B_WEN       (write),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
