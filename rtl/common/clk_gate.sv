// Clock gate cell wrapper with the local reset folded into the enable.
module clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,     // local reset, active high
  input  logic test_en,   // scan_en
  output logic gclk
);

  // Reset opens the gate so that gated registers see edges during reset
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable | reset),
    .SCE  (test_en),
    .GCLK (gclk)
  );

endmodule
