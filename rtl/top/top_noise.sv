// Noise floor and detection threshold from the unassigned region of the combined profile.
module top_noise (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        port_open,  // checks only: low until the reset stages have filled

  input  logic        comb_next_valid,
  input  logic [8:0]  comb_next_index,
  input  logic        comb_valid,
  input  logic [31:0] comb_lo,
  input  logic [31:0] comb_hi,
  input  logic [3:0]  comb_ncs,
  input  logic        comb_done,
  input  logic [7:0]  comb_tag,
  input  logic        comb_prof,
  input  logic [7:0]  comb_factor,
  input  logic [4:0]  comb_exp,
  input  logic        comb_index_error,

  output logic        noise_valid,
  output logic [7:0]  noise_tag,
  output logic        noise_prof,
  output logic [3:0]  noise_ncs,
  output logic [4:0]  noise_exp,
  output logic        noise_index_error,
  output logic [23:0] noise_floor,   // bits [31:8] of the noise floor
  output logic [35:0] noise_threshold,
  input  logic        noise_take
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] FLOOR = 2'd1;
  localparam logic [1:0] SCALE = 2'd2;
  localparam logic [1:0] HOLD  = 2'd3;

  logic        flag_clk;
  logic        sum_clk;
  logic        run_clk;
  logic        multiply_clk;

  logic [13:0] region;
  logic [3:0]  region_start;
  logic [9:0]  region_end;
  logic [17:0] reciprocal;
  logic        lower_in_region;
  logic        upper_in_region;
  logic        lower_flag;
  logic        upper_flag;
  logic [41:0] region_sum;

  logic [7:0]  factor;
  logic [1:0]  state;
  logic [2:0]  step;
  logic [41:0] multiplicand;
  logic [17:0] multiplier;
  logic [59:0] product;
  logic [2:0]  digit;
  logic [59:0] product_next;
  logic        floor_last;
  logic        scale_last;
  logic [31:0] floor_saturated;

  // REGION AND RECIPROCAL TABLES
  // The region holds the indices i with Ncs <= (i * 571 + 512) >> 10 < 571 - 63 * Ncs,
  // and the reciprocal is round(2^24 / count) of that region.
  always_comb begin
    case (comb_ncs)
      4'd1:    region = {4'd1, 10'd911};
      4'd2:    region = {4'd3, 10'd798};
      4'd3:    region = {4'd5, 10'd685};
      4'd4:    region = {4'd7, 10'd572};
      4'd5:    region = {4'd9, 10'd459};
      4'd6:    region = {4'd10, 10'd346};
      4'd7:    region = {4'd12, 10'd233};
      default: region = {4'd14, 10'd120};
    endcase
  end

  assign region_start = region[13:10];
  assign region_end   = region[9:0];

  always_comb begin
    case (comb_ncs)
      4'd1:    reciprocal = 18'd18437;
      4'd2:    reciprocal = 18'd21103;
      4'd3:    reciprocal = 18'd24672;
      4'd4:    reciprocal = 18'd29694;
      4'd5:    reciprocal = 18'd37283;
      4'd6:    reciprocal = 18'd49932;
      4'd7:    reciprocal = 18'd75915;
      default: reciprocal = 18'd158276;
    endcase
  end

  // REGION FLAGS
  // The flags are taken from the index one cycle ahead of the sum, so the table
  // and the compares stay out of the accumulator's stage. The region starts below
  // index 15, so an upper-half index is always past its start.
  assign lower_in_region = ({1'b0, comb_next_index} >= {6'd0, region_start}) & ({1'b0, comb_next_index} < region_end);
  assign upper_in_region = {1'b1, comb_next_index} < region_end;

  clk_gate u_flag_gate (
    .clk     (clk),
    .enable  (comb_next_valid),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    lower_flag <= lower_in_region;
    upper_flag <= upper_in_region;
  end

  // REGION SUM

  clk_gate u_sum_gate (
    .clk     (clk),
    .enable  (comb_valid | comb_done),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (rst) begin
      region_sum <= 42'd0;
    end else if (comb_done) begin
      region_sum <= 42'd0;
    end else begin
      region_sum <= region_sum
                  + {10'd0, lower_flag ? comb_lo : 32'd0}
                  + {10'd0, upper_flag ? comb_hi : 32'd0};
    end
  end

  // RUN FIELDS
  clk_gate u_run_gate (
    .clk     (clk),
    .enable  (comb_done),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (run_clk)
  );

  always_ff @(posedge run_clk) begin
    noise_tag         <= comb_tag;
    noise_prof        <= comb_prof;
    noise_ncs         <= comb_ncs;
    noise_exp         <= comb_exp;
    noise_index_error <= comb_index_error;
    factor            <= comb_factor;
  end

  // SEQUENTIAL MULTIPLIER
  // Three multiplier bits per step, most significant first: six steps for
  // sum * reciprocal, then three for floor * factor.
  assign digit = multiplier[17:15];

  assign product_next = {product[56:0], 3'b000}
                      + {16'd0, digit[2] ? {multiplicand, 2'b00} : 44'd0}
                      + {17'd0, digit[1] ? {multiplicand, 1'b0} : 43'd0}
                      + {18'd0, digit[0] ? multiplicand : 42'd0};

  assign floor_last      = step == 3'd5;
  assign scale_last      = step == 3'd2;
  assign floor_saturated = (product_next[59:56] != 4'd0) ? 32'hFFFF_FFFF : product_next[55:24];

  clk_gate u_multiply_gate (
    .clk     (clk),
    .enable  (comb_done | (state == FLOOR) | (state == SCALE) | noise_take),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (rst) begin
      state       <= IDLE;
      noise_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (comb_done) begin
            state <= FLOOR;
          end
        end
        FLOOR: begin
          if (floor_last) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          if (scale_last) begin
            state       <= HOLD;
            noise_valid <= 1'b1;
          end
        end
        default: begin
          if (noise_take) begin
            state       <= IDLE;
            noise_valid <= 1'b0;
          end
        end
      endcase
    end

    case (state)
      IDLE: begin
        step         <= 3'd0;
        multiplicand <= region_sum;
        product      <= 60'd0;
      end
      FLOOR: begin
        step         <= floor_last ? 3'd0 : step + 3'd1;
        multiplicand <= floor_last ? {10'd0, floor_saturated} : multiplicand;
        product      <= floor_last ? 60'd0 : product_next;
      end
      SCALE: begin
        step         <= step + 3'd1;
        multiplicand <= multiplicand;
        product      <= product_next;
      end
      default: begin
        step         <= step;
        multiplicand <= multiplicand;
        product      <= product;
      end
    endcase
  end

  always_ff @(posedge multiply_clk) begin
    case (state)
      IDLE:    multiplier <= reciprocal;
      FLOOR:   multiplier <= floor_last ? {1'b0, factor, 9'd0} : {multiplier[14:0], 3'b000};
      SCALE:   multiplier <= {multiplier[14:0], 3'b000};
      default: multiplier <= multiplier;
    endcase
  end

  assign noise_floor     = multiplicand[31:8];
  assign noise_threshold = product[39:4];

  // CHECKS
  one_result_pending: assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (port_open !== 1'b1)) !(comb_done) || (state == IDLE));

endmodule
