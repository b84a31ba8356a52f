// Zadoff-Chu reference generator, one conjugate root value per cycle during a load.
module ant_zc (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,     // with load_start, sets k = 0
  input  logic        run,       // from load_start to the last load_valid cycle
  input  logic [9:0]  uinv,      // held for the whole load
  output logic [31:0] load_ref   // {c, s} of ref(k), four cycles after start
);

  localparam logic [10:0] LENGTH = 11'd571;
  localparam logic [9:0]  HALF = 10'd285;

  logic        gclk;

  logic [9:0]  phase;
  logic [9:0]  delta;
  logic [8:0]  fold_addr;
  logic        fold_upper;
  logic [15:0] table_cosine;
  logic [14:0] table_sine;
  logic        table_upper;

  logic [10:0] uinv_plus_one;
  logic [10:0] delta_start_sum;
  logic [9:0]  delta_start;
  logic [10:0] phase_sum;
  logic [9:0]  phase_next;
  logic [10:0] delta_sum;
  logic [9:0]  delta_next;
  logic        upper;
  logic [8:0]  addr;
  logic [15:0] rom_cosine;
  logic [14:0] rom_sine;
  logic [15:0] sine_wide;
  logic [15:0] imag;

  clk_gate u_gate (
    .clk     (clk),
    .enable  (start | run),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // FIRST STEP: DELTA(0) = 286 * (UINV + 1) MOD 571
  // 286 is the inverse of 2 modulo 571, so the product is a halving modulo 571.
  always_comb begin
    uinv_plus_one = {1'b0, uinv} + 11'd1;
    if (uinv_plus_one == LENGTH) begin
      uinv_plus_one = 11'd0;
    end
    if (uinv_plus_one[0]) begin
      delta_start_sum = uinv_plus_one + LENGTH;
    end else begin
      delta_start_sum = uinv_plus_one;
    end
    delta_start = delta_start_sum[10:1];
  end

  // Phase recursion
  always_comb begin
    phase_sum = {1'b0, phase} + {1'b0, delta};
    if (phase_sum >= LENGTH) begin
      phase_sum = phase_sum - LENGTH;
    end
    phase_next = phase_sum[9:0];

    delta_sum = {1'b0, delta} + {1'b0, uinv};
    if (delta_sum >= LENGTH) begin
      delta_sum = delta_sum - LENGTH;
    end
    delta_next = delta_sum[9:0];
  end

  // Fold to the table's half turn
  always_comb begin
    upper = phase > HALF;
    if (upper) begin
      addr = 9'(LENGTH[9:0] - phase);
    end else begin
      addr = phase[8:0];
    end
  end

  ant_zc_table u_table (
    .addr   (fold_addr),
    .cosine (rom_cosine),
    .sine   (rom_sine)
  );

  // Imaginary part is -Ts(phi), and Ts(571 - p) = -Ts(p)
  always_comb begin
    sine_wide = {1'b0, table_sine};
    if (table_upper) begin
      imag = sine_wide;
    end else begin
      imag = -sine_wide;
    end
  end

  // PIPELINE
  always_ff @(posedge gclk) begin
    if (start) begin
      phase <= 10'd0;
      delta <= delta_start;
    end else begin
      phase <= phase_next;
      delta <= delta_next;
    end

    fold_addr <= addr;
    fold_upper <= upper;

    table_cosine <= rom_cosine;
    table_sine <= rom_sine;
    table_upper <= fold_upper;

    load_ref <= {table_cosine, imag};
  end

endmodule
