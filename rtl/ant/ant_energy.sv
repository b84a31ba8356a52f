// Burst energy detector from 8 x 8 squares of the bins' upper bytes.
module ant_energy (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,          // new burst, clears the sum
  input  logic        sample_valid,
  input  logic [31:0] sample,         // {I, Q}
  input  logic        finish,         // with or after the burst's last sample
  input  logic [15:0] floor,          // held from start to done
  output logic        done,
  output logic        hit
);

  logic        pipe_gclk;
  logic        sum_gclk;
  logic        pipe_enable;
  logic        sum_enable;

  logic signed [7:0]  real_byte;
  logic signed [7:0]  imag_byte;
  logic               byte_valid;
  logic               byte_finish;
  logic [14:0]        real_square;
  logic [14:0]        imag_square;
  logic               square_valid;
  logic               square_finish;
  logic [24:0]        energy;
  logic               energy_finish;

  logic signed [15:0] real_product;
  logic signed [15:0] imag_product;
  logic [24:0]        threshold;

  // CLOCK GATES
  assign pipe_enable = start | sample_valid | finish | byte_valid | byte_finish | square_valid | square_finish;
  assign sum_enable = start | square_valid | square_finish | energy_finish;

  clk_gate u_pipe_gate (
    .clk     (clk),
    .enable  (pipe_enable),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (pipe_gclk)
  );

  clk_gate u_sum_gate (
    .clk     (clk),
    .enable  (sum_enable),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (sum_gclk)
  );

  // Squares of I >>> 8 and Q >>> 8
  assign real_product = real_byte * real_byte;
  assign imag_product = imag_byte * imag_byte;

  assign threshold = {floor, 9'd0};

  // SHIFT AND SQUARE STAGES
  always_ff @(posedge pipe_gclk) begin
    real_byte <= sample[31:24];
    imag_byte <= sample[15:8];
    real_square <= real_product[14:0];
    imag_square <= imag_product[14:0];
  end

  always_ff @(posedge pipe_gclk) begin
    if (rst) begin
      byte_valid <= 1'b0;
      byte_finish <= 1'b0;
      square_valid <= 1'b0;
      square_finish <= 1'b0;
    end else begin
      byte_valid <= sample_valid;
      byte_finish <= finish;
      square_valid <= byte_valid;
      square_finish <= byte_finish;
    end
  end

  // SUM AND COMPARE
  always_ff @(posedge sum_gclk) begin
    if (rst) begin
      energy <= 25'd0;
      energy_finish <= 1'b0;
      done <= 1'b0;
      hit <= 1'b0;
    end else if (start) begin
      energy <= 25'd0;
      energy_finish <= 1'b0;
      done <= 1'b0;
      hit <= 1'b0;
    end else begin
      if (square_valid) begin
        energy <= energy + {10'd0, real_square} + {10'd0, imag_square};
      end
      energy_finish <= square_finish;
      if (energy_finish) begin
        done <= 1'b1;
        hit <= energy >= threshold;
      end
    end
  end

endmodule
