// Power readout of pass 10 onto the partition's power stream.
module ant_pwr (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // from the butterfly and the sequencer
  input  logic        power_valid,
  input  logic [31:0] power_low,
  input  logic [31:0] power_high,
  input  logic [4:0]  exponent,

  // partition ports
  output logic        pwr_valid,
  output logic [8:0]  pwr_index,
  output logic [29:0] pwr_lo,
  output logic [29:0] pwr_hi,
  output logic [4:0]  pwr_exp
);

  logic       gclk_valid;
  logic       gclk_data;
  logic [8:0] index_reversed;
  logic [8:0] index_step;
  logic [8:0] index_next;

  // BIT-REVERSED INDEX
  // Butterfly m of pass 10 yields n = bitrev9(m), so the index counts with its bits reversed.
  // It rests at all ones, so that the first power of a run gets index 0.
  always_comb begin
    for (int j = 0; j < 9; j++) begin
      index_reversed[j] = pwr_index[8 - j];
    end
  end

  assign index_step = index_reversed + 9'd1;

  always_comb begin
    for (int j = 0; j < 9; j++) begin
      index_next[j] = index_step[8 - j];
    end
  end

  // PORT REGISTERS
  clk_gate u_gate_valid (
    .clk     (clk),
    .enable  (power_valid | pwr_valid),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (gclk_valid)
  );

  always_ff @(posedge gclk_valid) begin
    if (rst) begin
      pwr_valid <= 1'b0;
    end else begin
      pwr_valid <= power_valid;
    end
  end

  clk_gate u_gate_data (
    .clk     (clk),
    .enable  (power_valid),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (gclk_data)
  );

  always_ff @(posedge gclk_data) begin
    if (rst) begin
      pwr_index <= 9'h1FF;
    end else begin
      pwr_index <= index_next;
    end
  end

  always_ff @(posedge gclk_data) begin
    pwr_lo  <= power_low[29:0];
    pwr_hi  <= power_high[29:0];
    pwr_exp <= exponent;
  end

endmodule
