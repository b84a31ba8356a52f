// Sequencer of the transform: load, passes 1 to 10, bank addresses and block scaling.
module ant_fft_seq (
  input  logic        clk,
  input  logic        rst,
  input  logic        checks_open,  // checks only: low until the partition's reset stage has filled
  input  logic        scan_en,

  // load stream
  output logic        load_ready,
  input  logic        load_start,
  input  logic        load_valid,

  // banks
  output logic        bank_rd_en,
  output logic [8:0]  bank0_rd_addr,
  output logic [8:0]  bank1_rd_addr,
  output logic        bank0_wr_en,
  output logic [8:0]  bank0_wr_addr,
  output logic        bank1_wr_en,
  output logic [8:0]  bank1_wr_addr,

  // butterfly control
  output logic        capture_enable,
  output logic [8:0]  twiddle_exponent,
  output logic        operand_enable,
  output logic        operand_load,
  output logic        operand_power,
  output logic        operand_swap,
  output logic        operand_zero,
  output logic [1:0]  shift,
  output logic        product_enable,
  output logic        result_enable,
  output logic        result_load,
  output logic        result_power,
  output logic        result_swap,
  input  logic        level_large,
  input  logic        level_huge,

  // power readout
  output logic        power_valid,
  output logic [4:0]  exponent
);

  localparam logic [9:0] LOAD_LAST = 10'd570;
  localparam logic [8:0] ZERO_FIRST = 9'd59;     // butterfly m of pass 1 whose point m + 512 is 571

  logic       gclk;

  // run state
  logic       loading;
  logic       reading;
  logic       draining;
  logic [9:0] count;
  logic [9:0] write_count;
  logic [3:0] pass;
  logic       seen_large;
  logic       seen_huge;

  // read and capture stages
  logic       read_swap;
  logic       read_zero;
  logic [8:0] read_exponent;
  logic       capture_swap;
  logic       capture_zero;
  logic       operand_valid;
  logic       product_valid;
  logic       product_load;
  logic       product_power;
  logic       product_swap;

  logic       busy;
  logic       load_beat;
  logic       read_last;
  logic       drained;
  logic       select_shift;
  logic [1:0] shift_next;
  logic [3:0] pass_next;
  logic [9:0] span;
  logic [9:0] below;
  logic [8:0] butterfly;
  logic       read_parity;
  logic [8:0] write_butterfly;
  logic       write_parity;
  logic       write_any;

  // POINT ADDRESS
  // Bank b holds the point of the pair whose span bit equals parity(m) ^ b
  function automatic logic [8:0] bank_address(input logic [8:0] index, input logic select,
                                              input logic [9:0] span_bit, input logic [9:0] low_bits);
    logic [9:0] index_wide;
    logic [9:0] point;
    index_wide = {1'b0, index};
    point      = ((index_wide & ~low_bits) << 1) | (index_wide & low_bits) | (select ? span_bit : 10'd0);
    return point[9:1];
  endfunction

  assign load_beat = load_valid & loading;
  assign span      = 10'd512 >> (pass - 4'd1);
  assign below     = 10'd511 >> (pass - 4'd1);
  assign pass_next = (pass == 4'd10) ? 4'd1 : pass + 4'd1;

  // READ ISSUE
  assign butterfly   = count[8:0];
  assign read_parity = ^butterfly;
  assign read_last   = reading & (count == 10'd511);

  // Reads of the next pass reach the banks in the cycle after the last write of the previous step
  assign drained = draining & ~bank_rd_en & ~capture_enable & ~operand_valid & ~load_beat & ~product_valid;

  // BLOCK SCALING
  // The previous step's last write lands while read 0 is issued, so the shift is chosen one cycle later.
  // The exponent restarts at pass 1, not at load start, because the previous run's last powers may still be
  // in the pipeline then.
  assign select_shift = reading & (count == 10'd1);
  assign shift_next   = seen_huge ? 2'd2 : (seen_large ? 2'd1 : 2'd0);
  assign write_any    = bank0_wr_en | bank1_wr_en;

  // WRITE ADDRESS
  assign write_butterfly = write_count[8:0];
  assign write_parity    = ^write_count;

  assign busy = ~load_ready | bank_rd_en | capture_enable | operand_valid | product_valid | result_enable |
                write_any | power_valid;

  clk_gate u_gate (
    .clk     (clk),
    .enable  (busy | load_start),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // RUN STATE
  always_ff @(posedge gclk) begin
    if (rst) begin
      load_ready  <= 1'b1;
      loading     <= 1'b0;
      reading     <= 1'b0;
      draining    <= 1'b0;
      count       <= 10'd0;
      write_count <= 10'd0;
      pass        <= 4'd0;
      shift       <= 2'd0;
      exponent    <= 5'd0;
      seen_large  <= 1'b0;
      seen_huge   <= 1'b0;
    end else begin
      if (load_start) begin
        load_ready  <= 1'b0;
        loading     <= 1'b1;
        count       <= 10'd0;
        write_count <= 10'd0;
      end else if (load_beat) begin
        if (count == LOAD_LAST) begin
          loading  <= 1'b0;
          draining <= 1'b1;
          count    <= 10'd0;
        end else begin
          count <= count + 10'd1;
        end
      end else if (reading) begin
        if (read_last) begin
          reading    <= 1'b0;
          draining   <= pass != 4'd10;
          load_ready <= pass == 4'd10;
          count      <= 10'd0;
        end else begin
          count <= count + 10'd1;
        end
      end else if (drained) begin
        draining <= 1'b0;
        reading  <= 1'b1;
        pass     <= pass_next;
      end

      if (drained) begin
        write_count <= 10'd0;
      end else if (result_enable & ~result_power) begin
        write_count <= write_count + 10'd1;
      end

      if (select_shift) begin
        shift      <= shift_next;
        exponent   <= (pass == 4'd1) ? {3'd0, shift_next} : exponent + {3'd0, shift_next};
        seen_large <= 1'b0;
        seen_huge  <= 1'b0;
      end else if (write_any) begin
        seen_large <= seen_large | level_large;
        seen_huge  <= seen_huge | level_huge;
      end
    end
  end

  // PIPELINE
  always_ff @(posedge gclk) begin
    if (rst) begin
      bank_rd_en     <= 1'b0;
      capture_enable <= 1'b0;
      operand_valid  <= 1'b0;
      product_valid  <= 1'b0;
      result_enable  <= 1'b0;
      bank0_wr_en    <= 1'b0;
      bank1_wr_en    <= 1'b0;
      power_valid    <= 1'b0;
    end else begin
      bank_rd_en     <= reading;
      capture_enable <= bank_rd_en;
      operand_valid  <= capture_enable;
      product_valid  <= operand_enable;
      result_enable  <= product_valid;
      bank0_wr_en    <= result_enable & ~result_power & (~result_load | ~write_parity);
      bank1_wr_en    <= result_enable & ~result_power & (~result_load | write_parity);
      power_valid    <= result_enable & result_power;
    end
  end

  // read stage
  always_ff @(posedge gclk) begin
    bank0_rd_addr <= bank_address(butterfly, read_parity, span, below);
    bank1_rd_addr <= bank_address(butterfly, ~read_parity, span, below);
    read_swap     <= read_parity;
    read_zero     <= (pass == 4'd1) & (butterfly >= ZERO_FIRST);
    read_exponent <= butterfly << (pass - 4'd1);
  end

  // capture stage
  always_ff @(posedge gclk) begin
    capture_swap     <= read_swap;
    capture_zero     <= read_zero;
    twiddle_exponent <= read_exponent;
  end

  // operand stage
  assign operand_enable = operand_valid | load_beat;
  assign operand_load   = load_beat;
  assign operand_power  = pass == 4'd10;

  always_ff @(posedge gclk) begin
    operand_swap <= capture_swap;
    operand_zero <= capture_zero;
  end

  // product stage
  always_ff @(posedge gclk) begin
    product_load  <= operand_load;
    product_power <= operand_power & ~operand_load;
    product_swap  <= operand_swap;
  end

  // result stage
  assign product_enable = product_valid;

  always_ff @(posedge gclk) begin
    result_load   <= product_load;
    result_power  <= product_power;
    result_swap   <= product_swap;
  end

  // write stage
  always_ff @(posedge gclk) begin
    if (result_load) begin
      bank0_wr_addr <= write_count[9:1];
      bank1_wr_addr <= write_count[9:1];
    end else begin
      bank0_wr_addr <= bank_address(write_butterfly, write_parity, span, below);
      bank1_wr_addr <= bank_address(write_butterfly, ~write_parity, span, below);
    end
  end

  // BANK ACCESS CHECK
  bank0_apart : assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (checks_open !== 1'b1))
    !((bank_rd_en & bank0_wr_en)) ||
    ((bank0_rd_addr != bank0_wr_addr)));

  bank1_apart : assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (checks_open !== 1'b1))
    !((bank_rd_en & bank1_wr_en)) ||
    ((bank1_rd_addr != bank1_wr_addr)));

endmodule
