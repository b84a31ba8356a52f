// Radix-2 butterfly of the transform with one complex multiplier shared by load, rotation and power.
module ant_bfly (
  input  logic        clk,
  input  logic        rst,
  input  logic        checks_open,  // checks only: low until the partition's reset stage has filled
  input  logic        scan_en,

  // load stream
  input  logic [31:0] load_bin,
  input  logic [31:0] load_ref,

  // bank data
  input  logic [31:0] bank0_rd_data,
  input  logic [31:0] bank1_rd_data,
  output logic [31:0] bank0_wr_data,
  output logic [31:0] bank1_wr_data,

  // capture stage
  input  logic        capture_enable,
  input  logic [8:0]  twiddle_exponent,

  // operand stage
  input  logic        operand_enable,
  input  logic        operand_load,
  input  logic        operand_power,
  input  logic        operand_swap,     // point i lies in bank 1
  input  logic        operand_zero,     // point i + s reads as zero
  input  logic [1:0]  shift,

  // product and result stages
  input  logic        product_enable,
  input  logic        result_enable,
  input  logic        result_load,
  input  logic        result_power,
  input  logic        result_swap,

  // largest written component
  output logic        level_large,      // above 11584
  output logic        level_huge        // above 23169
);

  localparam logic signed [15:0] LARGE = 16'sd11584;
  localparam logic signed [15:0] HUGE  = 16'sd23169;

  logic               gclk_capture;
  logic               gclk_operand;
  logic               gclk_product;
  logic               gclk_result;

  logic        [31:0] capture0;
  logic        [31:0] capture1;
  logic signed [15:0] twiddle_cosine;
  logic signed [15:0] twiddle_sine;

  logic        [31:0] word_top;
  logic        [31:0] word_bottom;
  logic signed [15:0] top_re;
  logic signed [15:0] top_im;
  logic signed [15:0] bottom_re;
  logic signed [15:0] bottom_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] dif_re;
  logic signed [16:0] dif_im;
  logic signed [15:0] factor_next [4];
  logic signed [15:0] coefficient_next [4];

  logic signed [15:0] factor [4];
  logic signed [15:0] coefficient [4];
  logic        [31:0] sum_word;

  logic signed [23:0] product_high [4];
  logic signed [23:0] product_low [4];
  logic        [31:0] sum_delay;

  logic signed [31:0] product_full [4];
  logic signed [31:0] real_full;
  logic signed [31:0] imag_full;
  logic        [31:0] rotated;
  logic        [31:0] loaded;

  logic signed [15:0] written [4];
  logic        [3:0]  above_large;
  logic        [3:0]  above_huge;

  // CAPTURE STAGE
  // The bank outputs arrive late in the cycle, so they go straight into registers
  clk_gate u_gate_capture (
    .clk     (clk),
    .enable  (capture_enable),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (gclk_capture)
  );

  always_ff @(posedge gclk_capture) begin
    capture0 <= bank0_rd_data;
    capture1 <= bank1_rd_data;
  end

  ant_twiddle u_twiddle (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .enable   (capture_enable),
    .exponent (twiddle_exponent),
    .cosine   (twiddle_cosine),
    .sine     (twiddle_sine)
  );

  // OPERAND STAGE
  assign word_top    = operand_swap ? capture1 : capture0;
  assign word_bottom = operand_zero ? 32'd0 : (operand_swap ? capture0 : capture1);

  assign top_re    = $signed(word_top[31:16]) >>> shift;
  assign top_im    = $signed(word_top[15:0]) >>> shift;
  assign bottom_re = $signed(word_bottom[31:16]) >>> shift;
  assign bottom_im = $signed(word_bottom[15:0]) >>> shift;

  assign sum_re = top_re + bottom_re;
  assign sum_im = top_im + bottom_im;
  assign dif_re = top_re - bottom_re;
  assign dif_im = top_im - bottom_im;

  // multiplier operands
  // Load:   I c, Q s, I s, Q c
  // Rotate: dre Wc, dim Ws, dre Ws, dim Wc
  // Power:  sre sre, sim sim, dre dre, dim dim
  always_comb begin
    if (operand_load) begin
      factor_next[0]      = load_bin[31:16];
      factor_next[1]      = load_bin[15:0];
      factor_next[2]      = load_bin[31:16];
      factor_next[3]      = load_bin[15:0];
      coefficient_next[0] = load_ref[31:16];
      coefficient_next[1] = load_ref[15:0];
      coefficient_next[2] = load_ref[15:0];
      coefficient_next[3] = load_ref[31:16];
    end else if (operand_power) begin
      factor_next[0]      = sum_re[15:0];
      factor_next[1]      = sum_im[15:0];
      factor_next[2]      = dif_re[15:0];
      factor_next[3]      = dif_im[15:0];
      coefficient_next[0] = sum_re[15:0];
      coefficient_next[1] = sum_im[15:0];
      coefficient_next[2] = dif_re[15:0];
      coefficient_next[3] = dif_im[15:0];
    end else begin
      factor_next[0]      = dif_re[15:0];
      factor_next[1]      = dif_im[15:0];
      factor_next[2]      = dif_re[15:0];
      factor_next[3]      = dif_im[15:0];
      coefficient_next[0] = twiddle_cosine;
      coefficient_next[1] = twiddle_sine;
      coefficient_next[2] = twiddle_sine;
      coefficient_next[3] = twiddle_cosine;
    end
  end

  clk_gate u_gate_operand (
    .clk     (clk),
    .enable  (operand_enable),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (gclk_operand)
  );

  always_ff @(posedge gclk_operand) begin
    factor      <= factor_next;
    coefficient <= coefficient_next;
    sum_word    <= {sum_re[15:0], sum_im[15:0]};
  end

  // PRODUCT STAGE
  // Each 16 x 16 product is kept as two 16 x 8 halves and added up in the next stage
  clk_gate u_gate_product (
    .clk     (clk),
    .enable  (product_enable),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (gclk_product)
  );

  always_ff @(posedge gclk_product) begin
    for (int j = 0; j < 4; j++) begin
      product_high[j] <= factor[j] * $signed(coefficient[j][15:8]);
      product_low[j]  <= factor[j] * $signed({1'b0, coefficient[j][7:0]});
    end
    sum_delay <= sum_word;
  end

  // RESULT STAGE
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      product_full[j] = (product_high[j] <<< 8) + product_low[j];
    end
  end

  // The power adds the two squares where the load and the rotation subtract
  assign real_full = result_power ? product_full[0] + product_full[1] : product_full[0] - product_full[1];
  assign imag_full = product_full[2] + product_full[3];

  assign rotated = {real_full[30:15], imag_full[30:15]};
  assign loaded  = {real_full[31:16], imag_full[31:16]};

  clk_gate u_gate_result (
    .clk     (clk),
    .enable  (result_enable),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (gclk_result)
  );

  always_ff @(posedge gclk_result) begin
    if (result_power) begin
      bank0_wr_data <= {2'b00, real_full[29:0]};
      bank1_wr_data <= {2'b00, imag_full[29:0]};
    end else if (result_load) begin
      bank0_wr_data <= loaded;
      bank1_wr_data <= loaded;
    end else begin
      bank0_wr_data <= result_swap ? rotated : sum_delay;
      bank1_wr_data <= result_swap ? sum_delay : rotated;
    end
  end

  // WRITTEN MAGNITUDE
  assign written[0] = bank0_wr_data[31:16];
  assign written[1] = bank0_wr_data[15:0];
  assign written[2] = bank1_wr_data[31:16];
  assign written[3] = bank1_wr_data[15:0];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      above_large[j] = (written[j] > LARGE) | (written[j] < -LARGE);
      above_huge[j]  = (written[j] > HUGE) | (written[j] < -HUGE);
    end
  end

  assign level_large = |above_large;
  assign level_huge  = |above_huge;

  // OVERFLOW CHECKS
  sum_fits : assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (checks_open !== 1'b1))
    !((operand_enable & ~operand_load)) ||
    ((sum_re[16] == sum_re[15]) & (sum_im[16] == sum_im[15]) &
      (dif_re[16] == dif_re[15]) & (dif_im[16] == dif_im[15])));

  rotation_fits : assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (checks_open !== 1'b1))
    !((result_enable & ~result_load & ~result_power)) ||
    ((real_full[31] == real_full[30]) & (imag_full[31] == imag_full[30])));

  power_fits : assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (checks_open !== 1'b1))
    !((result_enable & result_power)) ||
    ((real_full[31:30] == 2'b00) & (imag_full[31:30] == 2'b00)));

endmodule
