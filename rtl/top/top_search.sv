// Per-zone peak search of a combined profile and selection of the zones to report.
module top_search (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        noise_valid,
  input  logic [7:0]  noise_tag,
  input  logic        noise_prof,
  input  logic [3:0]  noise_ncs,
  input  logic [4:0]  noise_exp,
  input  logic        noise_index_error,
  input  logic [23:0] noise_floor,
  input  logic [35:0] noise_threshold,
  output logic        noise_take,

  output logic        read_valid,
  output logic        read_prof,
  output logic [8:0]  read_addr,
  input  logic [63:0] prof0_rdata,
  input  logic [63:0] prof1_rdata,
  output logic        release_valid,
  output logic        release_prof,

  output logic        search_active,
  output logic [7:0]  search_tag,
  input  logic        emit_allow,
  output logic        det_valid,
  output logic [5:0]  det_zone,
  output logic [3:0]  det_ta,
  output logic [31:0] det_peak,
  input  logic        det_ready,
  output logic        search_done,
  output logic [6:0]  search_count,
  output logic [4:0]  search_exp,
  output logic [23:0] search_floor,
  output logic        search_index_error,
  input  logic        result_taken
);

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] LOAD  = 3'd1;
  localparam logic [2:0] READ  = 3'd2;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] WAIT  = 3'd4;
  localparam logic [2:0] EMIT  = 3'd5;
  localparam logic [2:0] DONE  = 3'd6;

  // Index i sits at position i * 571 + 512, whose bits [19:10] are its delay
  localparam logic [19:0] LOWER_START = 20'd512;
  localparam logic [19:0] UPPER_START = 20'd292864;

  logic        control_clk;
  logic        run_clk;
  logic        walk_clk;
  logic        pipe_clk;
  logic        capture0_clk;
  logic        capture1_clk;
  logic        lower_clk;
  logic        upper_clk;
  logic        emit_clk;
  logic [63:0] entry_clk;

  logic [2:0]  state;
  logic        take;
  logic        flushed;
  logic        drained;
  logic        emit_start;
  logic [3:0]  ncs;
  logic [35:0] threshold;

  // zone tables
  logic [26:0] zone_table;
  logic [13:0] first_table;
  logic [9:0]  gap_end;
  logic        upper_start_in_zone;
  logic [5:0]  upper_start_zone;
  logic [9:0]  upper_start_boundary;
  logic [3:0]  first_step;             // registered at the start of a run
  logic [9:0]  first_remainder_step;

  // zone walk at the read address
  logic [19:0] lower_position;
  logic [9:0]  lower_boundary;
  logic [5:0]  lower_zone;
  logic        lower_in_zone;
  logic        lower_start;
  logic [19:0] upper_position;
  logic [9:0]  upper_boundary;
  logic [5:0]  upper_zone;
  logic        upper_in_zone;
  logic        upper_start;
  logic [19:0] lower_position_next;
  logic [19:0] upper_position_next;
  logic        lower_cross;
  logic        upper_cross;
  logic        read_last;

  // zone information along the read latency
  logic        pipe1_valid;
  logic        pipe1_last;
  logic [8:0]  pipe1_index;
  logic [7:0]  pipe1_lower;
  logic [7:0]  pipe1_upper;
  logic        pipe2_valid;
  logic        pipe2_last;
  logic [8:0]  pipe2_index;
  logic [7:0]  pipe2_lower;
  logic [7:0]  pipe2_upper;
  logic        flush;

  // profile words at the memory pins
  logic [63:0] capture0;
  logic [63:0] capture1;
  logic [63:0] word;

  // lower tracker, indices 0 to 511
  logic        lower_cur_valid;
  logic [5:0]  lower_cur_zone;
  logic [31:0] lower_cur_peak;
  logic [3:0]  lower_cur_peak_index;   // low bits are enough for offsets below 16
  logic [3:0]  lower_cur_first;
  logic        lower_result_valid;
  logic [5:0]  lower_result_zone;
  logic [31:0] lower_result_peak;
  logic [3:0]  lower_result_ta;
  logic        lower_enter;
  logic        lower_stay;
  logic        lower_finish;
  logic        lower_merge;
  logic        held_wins;
  logic [3:0]  lower_ta;
  logic [3:0]  held_ta;
  logic [31:0] lower_sample;

  // upper tracker, indices 512 to 1023
  logic        upper_cur_valid;
  logic        upper_cur_first;
  logic [5:0]  upper_cur_zone;
  logic [31:0] upper_cur_peak;
  logic [3:0]  upper_cur_peak_index;
  logic [3:0]  upper_cur_first_index;
  logic        upper_result_valid;
  logic [5:0]  upper_result_zone;
  logic [31:0] upper_result_peak;
  logic [3:0]  upper_result_ta;
  logic        held_valid;
  logic [5:0]  held_zone;
  logic [31:0] held_peak;
  logic [3:0]  held_peak_index;
  logic        upper_enter;
  logic        upper_stay;
  logic        upper_finish;
  logic [3:0]  upper_ta;
  logic [31:0] upper_sample;
  logic [3:0]  index_low;

  // zone register file
  logic        grant_lower;
  logic        grant_upper;
  logic        grant_held;
  logic        file_write;
  logic [5:0]  file_zone;
  logic [31:0] file_peak;
  logic [3:0]  file_ta;
  logic [31:0] entry_peak [64];
  logic [3:0]  entry_ta [64];

  // emission
  logic        advance;
  logic [6:0]  emit_step;
  logic [9:0]  first_quotient;
  logic [9:0]  first_remainder;
  logic [10:0] remainder_sum;
  logic        remainder_wrap;
  logic        next_valid;
  logic [31:0] next_peak;
  logic [3:0]  next_ta;
  logic [9:0]  next_index;
  logic        cur_valid;
  logic [31:0] cur_peak;
  logic [3:0]  cur_ta;
  logic [9:0]  cur_index;
  logic        cur_explained;
  logic [9:0]  distance;
  logic        near;
  logic        next_larger;
  logic        report;

  // ZONE TABLES
  // gap_end is 571 - 63 * Ncs. The upper half starts at delay 286, either in the
  // unassigned region or in zone ceil(285 / Ncs), whose next boundary is given.
  always_comb begin
    case (ncs)
      4'd1:    zone_table = {10'd508, 1'b0, 6'd63, 10'd508};
      4'd2:    zone_table = {10'd445, 1'b0, 6'd63, 10'd445};
      4'd3:    zone_table = {10'd382, 1'b0, 6'd63, 10'd382};
      4'd4:    zone_table = {10'd319, 1'b0, 6'd63, 10'd319};
      4'd5:    zone_table = {10'd256, 1'b1, 6'd57, 10'd291};
      4'd6:    zone_table = {10'd193, 1'b1, 6'd48, 10'd289};
      4'd7:    zone_table = {10'd130, 1'b1, 6'd41, 10'd291};
      default: zone_table = {10'd67, 1'b1, 6'd36, 10'd291};
    endcase
  end

  assign gap_end              = zone_table[26:17];
  assign upper_start_in_zone  = zone_table[16];
  assign upper_start_zone     = zone_table[15:10];
  assign upper_start_boundary = zone_table[9:0];

  // first(v) is 1024 - floor((v * 1024 * Ncs + 512) / 571). From one zone to the
  // next the quotient grows by first_step, and by one more when the remainder
  // reaches 571. The table is read with the Ncs that the run arrives with.
  always_comb begin
    case (noise_ncs)
      4'd1:    first_table = {4'd1, 10'd453};
      4'd2:    first_table = {4'd3, 10'd335};
      4'd3:    first_table = {4'd5, 10'd217};
      4'd4:    first_table = {4'd7, 10'd99};
      4'd5:    first_table = {4'd8, 10'd552};
      4'd6:    first_table = {4'd10, 10'd434};
      4'd7:    first_table = {4'd12, 10'd316};
      default: first_table = {4'd14, 10'd198};
    endcase
  end

  // CONTROL
  // The report grants emission as soon as this run's record is at the head, so
  // emission can follow the last zone write without a wait.
  assign take          = (state == IDLE) & noise_valid;
  assign read_last     = read_addr == 9'd511;
  assign read_valid    = state == READ;
  assign search_active = state != IDLE;
  assign search_done   = state == DONE;
  assign drained       = flushed & ~lower_result_valid & ~upper_result_valid & ~held_valid;
  assign emit_start    = emit_allow & ((state == WAIT) | ((state == DRAIN) & drained));
  assign advance       = ~det_valid | det_ready;

  clk_gate u_control_gate (
    .clk     (clk),
    .enable  ((state != IDLE) | noise_valid | noise_take | release_valid),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      state         <= IDLE;
      noise_take    <= 1'b0;
      release_valid <= 1'b0;
      flushed       <= 1'b0;
    end else begin
      noise_take    <= take;
      release_valid <= (state == DONE) & result_taken;
      flushed       <= ~take & (flushed | flush);
      case (state)
        IDLE: begin
          if (noise_valid) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= READ;
        end
        READ: begin
          if (read_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= emit_allow ? EMIT : WAIT;
          end
        end
        WAIT: begin
          if (emit_allow) begin
            state <= EMIT;
          end
        end
        EMIT: begin
          if (advance & (emit_step == 7'd66)) begin
            state <= DONE;
          end
        end
        default: begin
          if (result_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // RUN FIELDS
  clk_gate u_run_gate (
    .clk     (clk),
    .enable  (take),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (run_clk)
  );

  always_ff @(posedge run_clk) begin
    ncs                  <= noise_ncs;
    first_step           <= first_table[13:10];
    first_remainder_step <= first_table[9:0];
    search_tag           <= noise_tag;
    read_prof            <= noise_prof;
    search_exp           <= noise_exp;
    search_index_error   <= noise_index_error;
    search_floor         <= noise_floor;
    threshold            <= noise_threshold;
  end

  assign release_prof = read_prof;

  // ZONE WALK AT THE READ ADDRESS
  // The delay grows by at most one per index, so a zone boundary is crossed
  // exactly when the next delay equals the boundary.
  assign lower_position_next = lower_position + 20'd571;
  assign upper_position_next = upper_position + 20'd571;
  assign lower_cross         = lower_position_next[19:10] == lower_boundary;
  assign upper_cross         = upper_position_next[19:10] == upper_boundary;

  clk_gate u_walk_gate (
    .clk     (clk),
    .enable  ((state == LOAD) | read_valid),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (rst | (state == LOAD)) begin
      read_addr      <= 9'd0;
      lower_position <= LOWER_START;
      lower_boundary <= {6'd0, ncs};
      lower_zone     <= 6'd0;
      lower_in_zone  <= 1'b1;
      lower_start    <= 1'b1;
      upper_position <= UPPER_START;
      upper_boundary <= upper_start_boundary;
      upper_zone     <= upper_start_zone;
      upper_in_zone  <= upper_start_in_zone;
      upper_start    <= upper_start_in_zone;
    end else begin
      read_addr      <= read_addr + 9'd1;
      lower_position <= lower_position_next;
      upper_position <= upper_position_next;
      lower_start    <= lower_cross & ~(lower_in_zone & (lower_zone == 6'd0));
      upper_start    <= upper_cross;
      if (lower_cross) begin
        if (lower_in_zone & (lower_zone == 6'd0)) begin
          lower_in_zone  <= 1'b0;
          lower_zone     <= 6'd63;
          lower_boundary <= gap_end;
        end else begin
          lower_in_zone  <= 1'b1;
          lower_zone     <= lower_in_zone ? lower_zone - 6'd1 : lower_zone;
          lower_boundary <= lower_boundary + {6'd0, ncs};
        end
      end
      if (upper_cross) begin
        upper_in_zone  <= 1'b1;
        upper_zone     <= upper_in_zone ? upper_zone - 6'd1 : upper_zone;
        upper_boundary <= upper_boundary + {6'd0, ncs};
      end
    end
  end

  // PIPELINE TO THE CAPTURE REGISTERS
  clk_gate u_pipe_gate (
    .clk     (clk),
    .enable  (read_valid | pipe1_valid | pipe2_valid | flush),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      pipe1_valid <= 1'b0;
      pipe2_valid <= 1'b0;
      flush       <= 1'b0;
    end else begin
      pipe1_valid <= read_valid;
      pipe2_valid <= pipe1_valid;
      flush       <= pipe2_valid & pipe2_last;
    end
    pipe1_last  <= read_last;
    pipe1_index <= read_addr;
    pipe1_lower <= {lower_in_zone, lower_start, lower_zone};
    pipe1_upper <= {upper_in_zone, upper_start, upper_zone};
    pipe2_last  <= pipe1_last;
    pipe2_index <= pipe1_index;
    pipe2_lower <= pipe1_lower;
    pipe2_upper <= pipe1_upper;
  end

  // CAPTURE AT THE MEMORY PINS
  clk_gate u_capture0_gate (
    .clk     (clk),
    .enable  (pipe1_valid & ~read_prof),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (capture0_clk)
  );

  clk_gate u_capture1_gate (
    .clk     (clk),
    .enable  (pipe1_valid & read_prof),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (capture1_clk)
  );

  always_ff @(posedge capture0_clk) begin
    capture0 <= prof0_rdata;
  end

  always_ff @(posedge capture1_clk) begin
    capture1 <= prof1_rdata;
  end

  assign word         = read_prof ? capture1 : capture0;
  assign lower_sample = word[63:32];
  assign upper_sample = word[31:0];
  assign index_low    = pipe2_index[3:0];

  // LOWER TRACKER
  assign lower_enter  = pipe2_valid & pipe2_lower[7] & pipe2_lower[6];
  assign lower_stay   = pipe2_valid & pipe2_lower[7] & ~pipe2_lower[6];
  assign lower_finish = lower_cur_valid & ((pipe2_valid & ~lower_stay) | flush);
  assign lower_ta     = lower_cur_peak_index - lower_cur_first;

  // The zone that spans index 512 is finished by the lower tracker at the end,
  // with the upper tracker's part held until then. Ties go to the lower part.
  assign lower_merge = flush & lower_cur_valid & held_valid & (held_zone == lower_cur_zone);
  assign held_wins   = lower_merge & (held_peak > lower_cur_peak);
  assign held_ta     = held_peak_index - lower_cur_first;

  clk_gate u_lower_gate (
    .clk     (clk),
    .enable  (pipe2_valid | flush | lower_result_valid),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (lower_clk)
  );

  always_ff @(posedge lower_clk) begin
    if (rst) begin
      lower_cur_valid    <= 1'b0;
      lower_result_valid <= 1'b0;
    end else begin
      lower_cur_valid    <= lower_enter | (lower_cur_valid & ~lower_finish);
      lower_result_valid <= lower_finish;
    end
    if (lower_enter) begin
      lower_cur_zone       <= pipe2_lower[5:0];
      lower_cur_peak       <= lower_sample;
      lower_cur_peak_index <= index_low;
      lower_cur_first      <= index_low;
    end else if (lower_stay & (lower_sample > lower_cur_peak)) begin
      lower_cur_peak       <= lower_sample;
      lower_cur_peak_index <= index_low;
    end
    if (lower_finish) begin
      lower_result_zone <= lower_cur_zone;
      lower_result_peak <= held_wins ? held_peak : lower_cur_peak;
      lower_result_ta   <= held_wins ? held_ta : lower_ta;
    end
  end

  // UPPER TRACKER
  assign upper_enter  = pipe2_valid & pipe2_upper[7] & pipe2_upper[6];
  assign upper_stay   = pipe2_valid & pipe2_upper[7] & ~pipe2_upper[6];
  assign upper_finish = upper_cur_valid & ((pipe2_valid & ~upper_stay) | flush);
  assign upper_ta     = upper_cur_peak_index - upper_cur_first_index;

  clk_gate u_upper_gate (
    .clk     (clk),
    .enable  (pipe2_valid | flush | upper_result_valid | held_valid),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    if (rst) begin
      upper_cur_valid    <= 1'b0;
      upper_result_valid <= 1'b0;
      held_valid         <= 1'b0;
    end else begin
      upper_cur_valid    <= upper_enter | (upper_cur_valid & ~upper_finish);
      upper_result_valid <= (upper_finish & ~upper_cur_first) | (upper_result_valid & ~grant_upper);
      held_valid         <= (upper_finish & upper_cur_first) | (held_valid & ~grant_held & ~lower_merge);
    end
    if (upper_enter) begin
      upper_cur_first       <= pipe2_index == 9'd0;
      upper_cur_zone        <= pipe2_upper[5:0];
      upper_cur_peak        <= upper_sample;
      upper_cur_peak_index  <= index_low;
      upper_cur_first_index <= index_low;
    end else if (upper_stay & (upper_sample > upper_cur_peak)) begin
      upper_cur_peak       <= upper_sample;
      upper_cur_peak_index <= index_low;
    end
    if (upper_finish & ~upper_cur_first) begin
      upper_result_zone <= upper_cur_zone;
      upper_result_peak <= upper_cur_peak;
      upper_result_ta   <= upper_ta;
    end
    if (upper_finish & upper_cur_first) begin
      held_zone       <= upper_cur_zone;
      held_peak       <= upper_cur_peak;
      held_peak_index <= upper_cur_peak_index;
    end
  end

  // ZONE REGISTER FILE
  // A held zone that was not merged started at index 512, so its offset is the low index bits
  assign grant_lower = lower_result_valid;
  assign grant_upper = upper_result_valid & ~lower_result_valid;
  assign grant_held  = held_valid & flushed & ~lower_result_valid & ~upper_result_valid;
  assign file_write  = grant_lower | grant_upper | grant_held;

  always_comb begin
    if (grant_lower) begin
      file_zone = lower_result_zone;
      file_peak = lower_result_peak;
      file_ta   = lower_result_ta;
    end else if (grant_upper) begin
      file_zone = upper_result_zone;
      file_peak = upper_result_peak;
      file_ta   = upper_result_ta;
    end else begin
      file_zone = held_zone;
      file_peak = held_peak;
      file_ta   = held_peak_index;
    end
  end

  for (genvar k = 0; k < 64; k++) begin : g_entry
    clk_gate u_entry_gate (
      .clk     (clk),
      .enable  (file_write & (file_zone == 6'(k))),
      .reset   (rst),
      .test_en (scan_en),
      .gclk    (entry_clk[k])
    );

    logic [31:0] peak;
    logic [3:0]  ta;

    always_ff @(posedge entry_clk[k]) begin
      peak <= file_peak;
      ta   <= file_ta;
    end

    assign entry_peak[k] = peak;
    assign entry_ta[k]   = ta;
  end

  // EMISSION
  // Zones are visited in increasing v with a window of two: cur is zone v and next
  // is zone v + 1, whose peak index is first(v + 1) + its offset.
  assign remainder_sum  = {1'b0, first_remainder} + {1'b0, first_remainder_step};
  assign remainder_wrap = remainder_sum >= 11'd571;

  assign distance    = next_index - cur_index;
  assign near        = next_valid & ((distance <= 10'd4) | (distance >= 10'd1020));
  assign next_larger = next_peak > cur_peak;
  assign report      = cur_valid & ({4'd0, cur_peak} > threshold) & ~cur_explained & ~(near & next_larger);

  clk_gate u_emit_gate (
    .clk     (clk),
    .enable  (emit_start | ((state == EMIT) & advance)),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    if (rst | emit_start) begin
      emit_step       <= 7'd0;
      first_quotient  <= 10'd0;
      first_remainder <= 10'd512;
      next_valid      <= 1'b0;
      cur_valid       <= 1'b0;
      cur_explained   <= 1'b0;
      det_valid       <= 1'b0;
      search_count    <= 7'd0;
    end else begin
      emit_step       <= emit_step + 7'd1;
      first_quotient  <= first_quotient + {6'd0, first_step} + {9'd0, remainder_wrap};
      first_remainder <= remainder_wrap ? remainder_sum[9:0] - 10'd571 : remainder_sum[9:0];
      next_valid      <= emit_step < 7'd64;
      cur_valid       <= next_valid;
      cur_explained   <= cur_valid & near & ~next_larger;
      det_valid       <= report;
      search_count    <= search_count + {6'd0, report};
    end
    next_peak  <= entry_peak[emit_step[5:0]];
    next_ta    <= entry_ta[emit_step[5:0]];
    next_index <= {6'd0, entry_ta[emit_step[5:0]]} - first_quotient;
    cur_peak   <= next_peak;
    cur_ta     <= next_ta;
    cur_index  <= next_index;
    det_zone   <= emit_step[5:0] - 6'd2;
    det_ta     <= cur_ta;
    det_peak   <= cur_peak;
  end

  // CHECKS
  // Zones of Ncs >= 5 are at least eight indices wide and the lower half holds
  // only zone 0 for smaller Ncs, so a finished zone never waits more than a cycle.
  lower_result_written: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(lower_finish) || (!lower_result_valid || grant_lower));
  upper_result_written: assert property (@(posedge clk) disable iff (rst !== 1'b0) !((upper_finish & ~upper_cur_first)) || (!upper_result_valid || grant_upper));
  held_zone_single: assert property (@(posedge clk) disable iff (rst !== 1'b0) !((upper_finish & upper_cur_first)) || (!held_valid && !flush));

endmodule
