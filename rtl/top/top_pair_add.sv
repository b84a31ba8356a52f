// Exponent-aligned sum of the power streams of antennas 2 and 3.
module top_pair_add (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        port_open,  // checks only: low until the reset stages have filled

  input  logic        pwr2_valid,
  input  logic [8:0]  pwr2_index,
  input  logic [29:0] pwr2_lo,
  input  logic [29:0] pwr2_hi,
  input  logic [4:0]  pwr2_exp,

  input  logic        pwr3_valid,
  input  logic [8:0]  pwr3_index,
  input  logic [29:0] pwr3_lo,
  input  logic [29:0] pwr3_hi,
  input  logic [4:0]  pwr3_exp,

  output logic        pair_valid,
  output logic        pair_error,   // antennas 2 and 3 disagree on valid or index
  output logic [8:0]  pair_index,
  output logic [30:0] pair_lo,
  output logic [30:0] pair_hi,
  output logic [4:0]  pair_exp
);

  logic        capture_clk;
  logic        sum_clk;

  logic        valid2;
  logic [8:0]  index2;
  logic [29:0] lo2;
  logic [29:0] hi2;
  logic [4:0]  exp2;
  logic        valid3;
  logic [8:0]  index3;
  logic [29:0] lo3;
  logic [29:0] hi3;
  logic [4:0]  exp3;

  logic [5:0]  diff23;
  logic [4:0]  diff32;
  logic        three_larger;
  logic [4:0]  shift2;
  logic [4:0]  shift3;
  logic [4:0]  exp23;
  logic [30:0] sum_lo;
  logic [30:0] sum_hi;
  logic        mismatch;

  // CAPTURE AT THE PARTITION PINS
  clk_gate u_capture_gate (
    .clk     (clk),
    .enable  (pwr2_valid | pwr3_valid | valid2 | valid3),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (rst) begin
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid2 <= pwr2_valid;
      valid3 <= pwr3_valid;
    end
    index2 <= pwr2_index;
    lo2    <= pwr2_lo;
    hi2    <= pwr2_hi;
    exp2   <= pwr2_exp;
    index3 <= pwr3_index;
    lo3    <= pwr3_lo;
    hi3    <= pwr3_hi;
    exp3   <= pwr3_exp;
  end

  // EXPONENT ALIGNMENT
  assign diff23       = {1'b0, exp2} - {1'b0, exp3};
  assign diff32       = exp3 - exp2;
  assign three_larger = diff23[5];
  assign shift2       = three_larger ? diff32 : 5'd0;
  assign shift3       = three_larger ? 5'd0 : diff23[4:0];
  assign exp23        = three_larger ? exp3 : exp2;

  // Each exponent step is a factor of two in amplitude, so powers shift by two bits
  assign sum_lo = {1'b0, lo2 >> {shift2, 1'b0}} + {1'b0, lo3 >> {shift3, 1'b0}};
  assign sum_hi = {1'b0, hi2 >> {shift2, 1'b0}} + {1'b0, hi3 >> {shift3, 1'b0}};

  assign mismatch = (valid2 ^ valid3) | (valid2 & (index2 != index3));

  // SUM REGISTERS
  clk_gate u_sum_gate (
    .clk     (clk),
    .enable  (valid2 | valid3 | pair_valid),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      pair_error <= 1'b0;
    end else begin
      pair_valid <= valid2 | valid3;
      pair_error <= mismatch;
    end
    pair_index <= index2;
    pair_lo    <= sum_lo;
    pair_hi    <= sum_hi;
    pair_exp   <= exp23;
  end

  // The partitions run in lockstep, so their streams must agree word by word
  pair_streams_agree: assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (port_open !== 1'b1)) !((valid2 | valid3)) || (!mismatch));

endmodule
