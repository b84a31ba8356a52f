// Per-zone peak search of a combined profile: the zones are judged against their neighbours
// while the profile is read, and each zone's peak is written back into a word of the profile
// that the read has passed; two sweeps read these entries again and judge each zone against
// the sidelobes of every stronger peak, and the reported zones' words come from their entries.
module top_search (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        port_open,  // checks only: low until the reset stages have filled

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
  output logic        entry_write,  // a zone entry goes into word entry_addr of the read memory
  output logic [6:0]  entry_addr,
  output logic [53:0] entry_data,   // {lg of the peak, ta, index, peak}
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

  localparam logic [3:0] IDLE   = 4'd0;
  localparam logic [3:0] WAIT   = 4'd1;
  localparam logic [3:0] READ   = 4'd2;
  localparam logic [3:0] FINISH = 4'd3;
  localparam logic [3:0] SETTLE = 4'd4;
  localparam logic [3:0] RIGHT  = 4'd5;
  localparam logic [3:0] LEFT   = 4'd6;
  localparam logic [3:0] DRAIN  = 4'd7;
  localparam logic [3:0] DONE   = 4'd8;

  // Index i sits at position i * 571 + 512, whose bits [19:10] are its delay.
  // The walk starts one index ahead, at index 1, and index 513 has delay 286.
  localparam logic [19:0] LOWER_AHEAD_START = 20'd1083;
  localparam logic [9:0]  UPPER_AHEAD_START = 10'd286;

  logic        control_clk;
  logic        run_clk;
  logic        read_clk;
  logic        walk_clk;
  logic        pipe_clk;
  logic        step_clk;
  logic        capture0_clk;
  logic        capture1_clk;
  logic        lower_clk;
  logic        lower_peak_clk;
  logic        lower_zone_clk;
  logic        upper_clk;
  logic        upper_peak_clk;
  logic        upper_zone_clk;
  logic        lower_wait_clk;
  logic        upper_wait_clk;
  logic        zero_clk;
  logic        split_clk;
  logic        border_clk;
  logic        border_record_clk;
  logic        pending_clk;
  logic        candidate_clk;
  logic        fetch_clk;
  logic        out_clk;
  logic        out_data_clk;
  logic        count_clk;

  logic [3:0]  state;
  logic        control_enable;
  logic        take;
  logic        start;
  logic        advance;
  logic [3:0]  ncs;
  logic [35:0] threshold;

  // zone constants of Ncs
  logic [27:0] zone_constants;
  logic [9:0]  gap_end;
  logic        upper_start_in_zone;
  logic        upper_start_split;
  logic [5:0]  upper_start_zone;
  logic [9:0]  upper_start_boundary;

  // zone walk at the index of the captured word
  logic [8:0]  index;
  logic [19:0] lower_ahead;
  logic [9:0]  upper_ahead;
  logic [9:0]  lower_boundary;
  logic [5:0]  lower_zone;
  logic        lower_in_zone;
  logic        lower_start;
  logic [9:0]  upper_boundary;
  logic [5:0]  upper_zone;
  logic        upper_in_zone;
  logic        upper_start;
  logic [19:0] lower_ahead_next;
  logic [9:0]  upper_ahead_next;
  logic        lower_cross;
  logic        upper_cross;
  logic        read_last;
  logic        walk;

  // read latency
  logic        pipe1_valid;
  logic        pipe2_valid;

  // steps after the last profile word
  logic        last_word;
  logic        merge_step;
  logic        flush_step;
  logic        push_step;
  logic        end_step;

  // profile words at the memory pins
  logic [63:0] capture0;
  logic [63:0] capture1;
  logic [63:0] word;
  logic [31:0] lower_sample;
  logic [31:0] upper_sample;
  logic        first_word;

  // lower tracker, indices 0 to 511
  logic        lower_current_valid;
  logic [5:0]  lower_current_zone;
  logic [31:0] lower_current_peak;
  logic [9:0]  lower_current_index;
  logic [3:0]  lower_current_first;
  logic        lower_enter;
  logic        lower_stay;
  logic        lower_merge;
  logic [31:0] lower_candidate;
  logic [31:0] lower_compared;
  logic [9:0]  lower_candidate_index;
  logic [5:0]  lower_enter_zone;
  logic [3:0]  lower_enter_first;
  logic        lower_update;
  logic        lower_finish;
  logic        lower_close;
  logic [3:0]  lower_ta;

  // upper tracker, indices 512 to 1023
  logic        upper_current_valid;
  logic        upper_current_split;
  logic        upper_current_border;
  logic [5:0]  upper_current_zone;
  logic [31:0] upper_current_peak;
  logic [9:0]  upper_current_index;
  logic [3:0]  upper_current_first;
  logic        upper_enter;
  logic        upper_stay;
  logic [31:0] upper_candidate;
  logic [9:0]  upper_candidate_index;
  logic        upper_update;
  logic        upper_finish;
  logic        upper_close;
  logic [3:0]  upper_ta;

  // zones kept for the other stream
  logic [31:0] zero_peak;
  logic [3:0]  zero_index;             // zone 0 ends before index 16
  logic        split_valid;
  logic [31:0] split_peak;
  logic [8:0]  split_index;
  logic        border_valid;
  logic [5:0]  border_zone;
  logic [31:0] border_peak;
  logic [8:0]  border_index;
  logic [3:0]  border_first;
  logic        border_next_explains;

  // lower judge
  logic        lower_wait_valid;
  logic [5:0]  lower_wait_zone;
  logic [31:0] lower_wait_peak;
  logic [9:0]  lower_wait_index;
  logic        lower_wait_explained;
  logic [9:0]  lower_distance;
  logic        lower_near;
  logic        lower_current_larger;
  logic        lower_decide;
  logic        lower_report;

  // upper judge
  logic        upper_wait_valid;
  logic        upper_wait_judged;
  logic [5:0]  upper_wait_zone;
  logic [31:0] upper_wait_peak;
  logic [9:0]  upper_wait_index;
  logic [3:0]  upper_wait_ta;
  logic        upper_wait_explained;
  logic [9:0]  upper_distance;
  logic        upper_near;
  logic        upper_current_larger;
  logic        upper_decide;
  logic        upper_report;

  // zone entries written into the profile memory
  logic        lower_write;
  logic        upper_pending;
  logic        entry_valid;
  logic [5:0]  entry_zone;
  logic [31:0] entry_peak;
  logic [4:0]  entry_exponent;
  logic [31:0] entry_aligned;
  logic [7:0]  entry_level;

  // candidates: zones above the threshold that no neighbour explains
  logic [63:0] candidate;
  logic [63:0] lower_set;
  logic [63:0] upper_set;
  logic [63:0] right_clear;

  // sidelobe sweeps: the zone whose entry is read, at the memory pins and in the capture
  logic [5:0]  sweep_zone;
  logic [5:0]  sweep_next;
  logic        sweep_state;
  logic        sweep_read;
  logic        sweep_clear;
  logic        fetch1_valid;
  logic        fetch1_left;
  logic [5:0]  fetch1_zone;
  logic        fetch2_valid;
  logic        fetch2_left;
  logic [5:0]  fetch2_zone;
  logic        swept_explained;
  logic        report_load;

  // profile reads and the detection output
  logic        scan_read;
  logic        out_valid;
  logic [5:0]  out_zone;
  logic [3:0]  out_ta;
  logic [31:0] out_peak;

  // ZONE CONSTANTS OF NCS
  // gap_end is 571 - 63 * Ncs. The upper half starts at delay 286, either in the
  // unassigned region or in zone ceil(285 / Ncs), whose next boundary is given and
  // which is split when it also holds delay 285, the delay of index 511.
  always_comb begin
    case (ncs)
      4'd1:    zone_constants = {10'd508, 1'b0, 1'b0, 6'd63, 10'd508};
      4'd2:    zone_constants = {10'd445, 1'b0, 1'b0, 6'd63, 10'd445};
      4'd3:    zone_constants = {10'd382, 1'b0, 1'b0, 6'd63, 10'd382};
      4'd4:    zone_constants = {10'd319, 1'b0, 1'b0, 6'd63, 10'd319};
      4'd5:    zone_constants = {10'd256, 1'b1, 1'b0, 6'd57, 10'd291};
      4'd6:    zone_constants = {10'd193, 1'b1, 1'b1, 6'd48, 10'd289};
      4'd7:    zone_constants = {10'd130, 1'b1, 1'b1, 6'd41, 10'd291};
      default: zone_constants = {10'd67, 1'b1, 1'b1, 6'd36, 10'd291};
    endcase
  end

  assign gap_end              = zone_constants[27:18];
  assign upper_start_in_zone  = zone_constants[17];
  assign upper_start_split    = zone_constants[16];
  assign upper_start_zone     = zone_constants[15:10];
  assign upper_start_boundary = zone_constants[9:0];

  // ENTRY ADDRESSES
  // Each tracker closes its zones in a fixed order, and each zone's entry has a word of its own
  // in that order. With U the upper start zone, the lower tracker's zones 63, 62, ... above U
  // take the even words 2 * (63 - v), and the zones U, U - 1, ..., 1 and then 0 of the upper
  // tracker take the odd words 2 * (U - v) + 1; zone U is the split zone where there is one,
  // which the lower tracker closes after the last read. Every entry lies in words 0 to 127, and
  // each is written only after the read has passed its word.
  function automatic logic [6:0] entry_address(input logic [5:0] zone, input logic [5:0] start_zone);
    logic [5:0] below;
    below = start_zone - zone;
    if (zone > start_zone) begin
      entry_address = {~zone, 1'b0};
    end else begin
      entry_address = {below, 1'b1};
    end
  endfunction

  // CONTROL
  // The whole search moves in lockstep and stands still while the detection
  // output cannot be emptied in this cycle. A read is issued only in a moving
  // cycle without an entry write, so the data of a read stays at the memory pins
  // while the search stands still: the memory is not accessed until the capture
  // has taken it. An entry write takes the memory for one cycle, in which no read
  // is issued. After the profile read and its end steps, one cycle loads the
  // first entry address; the sweep to the right reads the entries of zones 1 to
  // 63 and 0, the sweep to the left those of zones 0, 63 down to 1, and the drain
  // waits for the last entries read to pass the sweep.
  assign take           = (state == IDLE) & noise_valid;
  assign start          = (state == WAIT) & emit_allow;
  assign advance        = ~out_valid | det_ready;
  assign read_last      = read_addr == 9'd511;
  assign scan_read      = (state == READ) & advance & ~entry_valid;
  assign sweep_state    = (state == RIGHT) | (state == LEFT);
  assign sweep_read     = sweep_state & advance & ~entry_valid;
  assign read_valid     = scan_read | sweep_read;
  assign entry_write    = entry_valid & advance;
  assign search_active  = state != IDLE;
  assign search_done    = (state == DONE) & ~det_valid;
  assign sweep_clear    = (state == SETTLE) | (advance & fetch2_valid & ~fetch2_left & (fetch2_zone == 6'd0));

  // The zone whose entry is read after the one at sweep_zone
  always_comb begin
    if (state == SETTLE) begin
      sweep_next = 6'd1;
    end else if (state == LEFT) begin
      sweep_next = sweep_zone - 6'd1;
    end else if (sweep_zone == 6'd0) begin
      sweep_next = 6'd0;
    end else begin
      sweep_next = sweep_zone + 6'd1;
    end
  end

  assign control_enable = take
                        | noise_take
                        | start
                        | (scan_read & read_last)
                        | ((state == FINISH) & advance & end_step)
                        | (state == SETTLE)
                        | sweep_read
                        | ((state == DRAIN) & advance)
                        | ((state == DONE) & result_taken)
                        | release_valid;

  clk_gate u_control_gate (
    .clk     (clk),
    .enable  (control_enable),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      state         <= IDLE;
      noise_take    <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      noise_take    <= take;
      release_valid <= (state == DONE) & result_taken;
      case (state)
        IDLE: begin
          if (noise_valid) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (emit_allow) begin
            state <= READ;
          end
        end
        READ: begin
          if (scan_read & read_last) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (advance & end_step) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          state      <= RIGHT;
          sweep_zone <= sweep_next;
        end
        RIGHT: begin
          if (sweep_read) begin
            sweep_zone <= sweep_next;
            if (sweep_zone == 6'd0) begin
              state <= LEFT;
            end
          end
        end
        LEFT: begin
          if (sweep_read) begin
            sweep_zone <= sweep_next;
            if (sweep_zone == 6'd1) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (advance & ~fetch1_valid & ~fetch2_valid) begin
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
    ncs                <= noise_ncs;
    search_tag         <= noise_tag;
    read_prof          <= noise_prof;
    search_exp         <= noise_exp;
    search_index_error <= noise_index_error;
    search_floor       <= noise_floor;
    threshold          <= noise_threshold;
  end

  assign release_prof = read_prof;

  // READ ADDRESS
  // The profile read counts through the words, the number of words read so far;
  // the sweeps read the entry of each zone in turn.
  clk_gate u_read_gate (
    .clk     (clk),
    .enable  (start | scan_read | (state == SETTLE) | sweep_read),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst | start) begin
      read_addr <= 9'd0;
    end else if (state == READ) begin
      read_addr <= read_addr + 9'd1;
    end else begin
      read_addr <= {2'd0, entry_address(sweep_next, upper_start_zone)};
    end
  end

  // READ LATENCY
  // Valid bits of the word in the memory and of the word in the capture register
  clk_gate u_pipe_gate (
    .clk     (clk),
    .enable  (advance & (scan_read | pipe1_valid | pipe2_valid)),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      pipe1_valid <= 1'b0;
      pipe2_valid <= 1'b0;
    end else begin
      pipe1_valid <= scan_read;
      pipe2_valid <= pipe1_valid;
    end
  end

  // ZONE WALK AT THE CAPTURED WORD
  // The walk describes indices n and n + 512 of the captured word and moves on when
  // the trackers take it. It holds the position of index n + 1 and the delay of
  // index n + 513, which is 512 * 571 = 285.5 * 1024 positions further: 285 more,
  // and one more when bit 9 carries. The delay grows by at most one per index, so a
  // zone boundary is crossed exactly when the next delay equals the boundary.
  assign walk             = advance & pipe2_valid;
  assign lower_ahead_next = lower_ahead + 20'd571;
  assign upper_ahead_next = lower_ahead_next[19:10] + 10'd285 + {9'd0, lower_ahead_next[9]};
  assign lower_cross      = lower_ahead[19:10] == lower_boundary;
  assign upper_cross      = upper_ahead == upper_boundary;

  clk_gate u_walk_gate (
    .clk     (clk),
    .enable  (start | walk),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (rst | start) begin
      index          <= 9'd0;
      lower_ahead    <= LOWER_AHEAD_START;
      upper_ahead    <= UPPER_AHEAD_START;
      lower_boundary <= {6'd0, ncs};
      lower_zone     <= 6'd0;
      lower_in_zone  <= 1'b1;
      lower_start    <= 1'b1;
      upper_boundary <= upper_start_boundary;
      upper_zone     <= upper_start_zone;
      upper_in_zone  <= upper_start_in_zone;
      upper_start    <= upper_start_in_zone;
    end else begin
      index          <= index + 9'd1;
      lower_ahead    <= lower_ahead_next;
      upper_ahead    <= upper_ahead_next;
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

  // STEPS AFTER THE LAST WORD
  // merge: the upper part of a split zone enters the lower tracker
  // flush: each tracker closes its zone and takes the one that the other stream
  // left for it, the border zone and zone 0
  // push: each tracker closes the zone it took
  // end: each judge decides its last waiting zone
  assign last_word = pipe2_valid & (index == 9'd511);

  clk_gate u_step_gate (
    .clk     (clk),
    .enable  (advance & (last_word | merge_step | flush_step | push_step | end_step)),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (rst) begin
      merge_step <= 1'b0;
      flush_step <= 1'b0;
      push_step  <= 1'b0;
      end_step   <= 1'b0;
    end else begin
      merge_step <= last_word;
      flush_step <= merge_step;
      push_step  <= flush_step;
      end_step   <= push_step;
    end
  end

  // CAPTURE AT THE MEMORY PINS
  clk_gate u_capture0_gate (
    .clk     (clk),
    .enable  (advance & (pipe1_valid | fetch1_valid) & ~read_prof),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (capture0_clk)
  );

  clk_gate u_capture1_gate (
    .clk     (clk),
    .enable  (advance & (pipe1_valid | fetch1_valid) & read_prof),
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
  assign first_word   = pipe2_valid & (index == 9'd0);

  // LOWER TRACKER
  // The zone that spans index 512 takes its upper part as one more sample, whose
  // higher index loses a tie. At the flush the tracker takes the border zone, which
  // follows the lower half's last zone.
  assign lower_enter           = (pipe2_valid & lower_in_zone & lower_start) | (flush_step & border_valid);
  assign lower_stay            = pipe2_valid & lower_in_zone & ~lower_start;
  assign lower_merge           = merge_step & split_valid;
  assign lower_compared        = merge_step ? split_peak : lower_sample;
  assign lower_update          = lower_enter | ((lower_stay | lower_merge) & (lower_compared > lower_current_peak));
  assign lower_finish          = lower_current_valid & ((pipe2_valid & ~lower_stay) | flush_step | push_step);
  assign lower_close           = lower_finish & (lower_current_zone != 6'd0);
  assign lower_ta              = lower_current_index[3:0] - lower_current_first;

  always_comb begin
    if (flush_step) begin
      lower_candidate       = border_peak;
      lower_candidate_index = {1'b1, border_index};
      lower_enter_zone      = border_zone;
      lower_enter_first     = border_first;
    end else if (merge_step) begin
      lower_candidate       = split_peak;
      lower_candidate_index = {1'b1, split_index};
      lower_enter_zone      = lower_zone;
      lower_enter_first     = index[3:0];
    end else begin
      lower_candidate       = lower_sample;
      lower_candidate_index = {1'b0, index};
      lower_enter_zone      = lower_zone;
      lower_enter_first     = index[3:0];
    end
  end

  clk_gate u_lower_gate (
    .clk     (clk),
    .enable  (advance & (pipe2_valid | flush_step | push_step)),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (lower_clk)
  );

  always_ff @(posedge lower_clk) begin
    if (rst) begin
      lower_current_valid <= 1'b0;
    end else begin
      lower_current_valid <= lower_enter | (lower_current_valid & ~lower_finish);
    end
  end

  // The peak compare is too late for a clock gate's enable, so the gate opens in
  // every cycle that may update the peak and the compare selects the data.
  clk_gate u_lower_peak_gate (
    .clk     (clk),
    .enable  (advance & (pipe2_valid | merge_step | flush_step)),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (lower_peak_clk)
  );

  always_ff @(posedge lower_peak_clk) begin
    if (lower_update) begin
      lower_current_peak  <= lower_candidate;
      lower_current_index <= lower_candidate_index;
    end
  end

  clk_gate u_lower_zone_gate (
    .clk     (clk),
    .enable  (advance & lower_enter),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (lower_zone_clk)
  );

  always_ff @(posedge lower_zone_clk) begin
    lower_current_zone  <= lower_enter_zone;
    lower_current_first <= lower_enter_first;
  end

  // UPPER TRACKER
  // The zone that starts at index 512 is either split, and finished by the lower
  // tracker, or the border zone, judged by the lower judge with the lower half's
  // last zone. After a split zone the next zone is the border zone. Zone 0 follows
  // zone 1, across the end of the profile.
  assign upper_enter  = (pipe2_valid & upper_in_zone & upper_start) | flush_step;
  assign upper_stay   = pipe2_valid & upper_in_zone & ~upper_start;
  assign upper_update = upper_enter | (upper_stay & (upper_sample > upper_current_peak));
  assign upper_finish = upper_current_valid & ((pipe2_valid & ~upper_stay) | flush_step | push_step);
  assign upper_close  = upper_finish & ~upper_current_split;
  assign upper_ta     = upper_current_index[3:0] - upper_current_first;

  assign upper_candidate       = flush_step ? zero_peak : upper_sample;
  assign upper_candidate_index = flush_step ? {6'd0, zero_index} : {1'b1, index};

  clk_gate u_upper_gate (
    .clk     (clk),
    .enable  (advance & (pipe2_valid | flush_step | push_step)),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    if (rst) begin
      upper_current_valid <= 1'b0;
    end else begin
      upper_current_valid <= upper_enter | (upper_current_valid & ~upper_finish);
    end
  end

  // As in the lower tracker, the compare selects the data and not the clock
  clk_gate u_upper_peak_gate (
    .clk     (clk),
    .enable  (advance & (pipe2_valid | flush_step)),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (upper_peak_clk)
  );

  always_ff @(posedge upper_peak_clk) begin
    if (upper_update) begin
      upper_current_peak  <= upper_candidate;
      upper_current_index <= upper_candidate_index;
    end
  end

  clk_gate u_upper_zone_gate (
    .clk     (clk),
    .enable  (advance & upper_enter),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (upper_zone_clk)
  );

  always_ff @(posedge upper_zone_clk) begin
    upper_current_split  <= first_word & upper_start_split;
    upper_current_border <= (first_word & ~upper_start_split) | (upper_current_valid & upper_current_split);
    upper_current_zone   <= flush_step ? 6'd0 : upper_zone;
    upper_current_first  <= flush_step ? 4'd0 : index[3:0];
  end

  // ZONES KEPT FOR THE END
  clk_gate u_zero_gate (
    .clk     (clk),
    .enable  (advance & lower_finish & ~lower_close),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (zero_clk)
  );

  always_ff @(posedge zero_clk) begin
    zero_peak  <= lower_current_peak;
    zero_index <= lower_current_index[3:0];
  end

  clk_gate u_split_gate (
    .clk     (clk),
    .enable  (advance & ((upper_finish & upper_current_split) | end_step)),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (split_clk)
  );

  always_ff @(posedge split_clk) begin
    if (rst) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= ~end_step;
    end
    split_peak  <= upper_current_peak;
    split_index <= upper_current_index[8:0];
  end

  // The border zone's comparison with its next zone is made in the upper judge
  // and kept here, since its other neighbour is known only at the end.
  clk_gate u_border_gate (
    .clk     (clk),
    .enable  (advance & ((upper_close & upper_wait_valid & ~upper_wait_judged) | end_step)),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (border_clk)
  );

  always_ff @(posedge border_clk) begin
    if (rst) begin
      border_next_explains <= 1'b0;
    end else begin
      border_next_explains <= upper_near & upper_current_larger & ~end_step;
    end
  end

  clk_gate u_border_record_gate (
    .clk     (clk),
    .enable  (advance & ((upper_close & upper_current_border) | end_step)),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (border_record_clk)
  );

  always_ff @(posedge border_record_clk) begin
    if (rst) begin
      border_valid <= 1'b0;
    end else begin
      border_valid <= ~end_step;
    end
    border_zone  <= upper_current_zone;
    border_peak  <= upper_current_peak;
    border_index <= upper_current_index[8:0];
    border_first <= upper_current_first;
  end

  // LOWER JUDGE
  // A closed zone decides the waiting zone, its higher neighbour, and waits in turn.
  // Zones arrive in decreasing order without a gap between them once one waits, so
  // the two are always neighbours. Between them the higher zone explains the
  // other only with a larger peak, the lower one also with an equal peak.
  assign lower_distance       = lower_current_index - lower_wait_index;
  assign lower_near           = lower_close & lower_wait_valid & ((lower_distance <= 10'd4) | (lower_distance >= 10'd1020));
  assign lower_current_larger = lower_current_peak >= lower_wait_peak;
  assign lower_decide         = lower_wait_valid & (lower_close | end_step);
  assign lower_report         = lower_decide & ({4'd0, lower_wait_peak} > threshold) & ~lower_wait_explained & ~(lower_near & lower_current_larger);

  clk_gate u_lower_wait_gate (
    .clk     (clk),
    .enable  (advance & (lower_close | end_step)),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (lower_wait_clk)
  );

  always_ff @(posedge lower_wait_clk) begin
    if (rst) begin
      lower_wait_valid <= 1'b0;
    end else begin
      lower_wait_valid <= lower_close;
    end
    lower_wait_zone      <= lower_current_zone;
    lower_wait_peak      <= lower_current_peak;
    lower_wait_index     <= lower_current_index;
    lower_wait_explained <= (push_step & border_next_explains) | (lower_near & ~lower_current_larger);
  end

  // UPPER JUDGE
  // The border zone waits here unjudged, only for its comparison with the next zone.
  assign upper_distance       = upper_current_index - upper_wait_index;
  assign upper_near           = upper_close & upper_wait_valid & ((upper_distance <= 10'd4) | (upper_distance >= 10'd1020));
  assign upper_current_larger = upper_current_peak >= upper_wait_peak;
  assign upper_decide         = upper_wait_valid & upper_wait_judged & (upper_close | end_step);
  assign upper_report         = upper_decide & ({4'd0, upper_wait_peak} > threshold) & ~upper_wait_explained & ~(upper_near & upper_current_larger);

  clk_gate u_upper_wait_gate (
    .clk     (clk),
    .enable  (advance & (upper_close | end_step)),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (upper_wait_clk)
  );

  always_ff @(posedge upper_wait_clk) begin
    if (rst) begin
      upper_wait_valid <= 1'b0;
    end else begin
      upper_wait_valid <= upper_close;
    end
    upper_wait_judged    <= ~upper_current_border;
    upper_wait_zone      <= upper_current_zone;
    upper_wait_peak      <= upper_current_peak;
    upper_wait_index     <= upper_current_index;
    upper_wait_ta        <= upper_ta;
    upper_wait_explained <= upper_near & ~upper_current_larger;
  end

  // ZONE ENTRIES
  // A zone's entry is written when its tracker closes it, with the level lg of its
  // peak. A lower close is written in its own cycle, from the lower tracker; the
  // lower tracker's close at the push step is the border zone again, which the upper
  // tracker wrote. An upper close waits in the upper judge's register, which keeps
  // it until the next upper close, and is written in the next cycle without a lower
  // write. Lower zones exist only for Ncs of 5 and more, where either tracker closes
  // at most one zone in eight words, and at the flush and push steps the lower
  // tracker writes only at the flush, so a waiting upper close is always written
  // before the next one.
  assign lower_write = lower_close & ~push_step;
  assign entry_valid = lower_write | upper_pending;
  assign entry_zone  = lower_write ? lower_current_zone : upper_wait_zone;
  assign entry_peak  = lower_write ? lower_current_peak : upper_wait_peak;
  assign entry_addr  = entry_address(entry_zone, upper_start_zone);
  assign entry_data  = lower_write ? {entry_level, lower_ta, lower_current_index, lower_current_peak}
                                   : {entry_level, upper_wait_ta, upper_wait_index, upper_wait_peak};

  // lg(x) = 8 * (position of the leading one) + the three bits below it, and lg(0) = 0
  always_comb begin
    entry_exponent = 5'd0;
    for (int b = 1; b < 32; b++) begin
      if (entry_peak[b]) begin
        entry_exponent = 5'(b);
      end
    end
  end

  assign entry_aligned = entry_peak << (5'd31 - entry_exponent);
  assign entry_level   = {entry_exponent, entry_aligned[30:28]};

  clk_gate u_pending_gate (
    .clk     (clk),
    .enable  (advance & (upper_close | upper_pending)),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (rst) begin
      upper_pending <= 1'b0;
    end else begin
      upper_pending <= upper_close | (upper_pending & lower_write);
    end
  end

  // CANDIDATES
  // Set by the judges, cleared by the sweep to the right for a zone that a
  // stronger peak's sidelobes explain from the right.
  always_comb begin
    for (int v = 0; v < 64; v++) begin
      lower_set[v]   = lower_report & (lower_wait_zone == 6'(v));
      upper_set[v]   = upper_report & (upper_wait_zone == 6'(v));
      right_clear[v] = swept_explained & fetch2_valid & ~fetch2_left & (fetch2_zone == 6'(v));
    end
  end

  clk_gate u_candidate_gate (
    .clk     (clk),
    .enable  (start | (advance & (lower_report | upper_report | (swept_explained & fetch2_valid & ~fetch2_left)))),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    if (start) begin
      candidate <= 64'd0;
    end else begin
      candidate <= (candidate | lower_set | upper_set) & ~right_clear;
    end
  end

  // SIDELOBE SWEEPS
  // Each sweep read's zone and direction follow its entry through the memory to
  // the capture register, which holds the zone being tested against the maxima of
  // the zones before it. The maxima are emptied before the first zone of each sweep:
  // at the settle step and in place of the right sweep's last zone, zone 0.
  clk_gate u_fetch_gate (
    .clk     (clk),
    .enable  (advance & (sweep_read | fetch1_valid | fetch2_valid)),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      fetch1_valid <= 1'b0;
      fetch2_valid <= 1'b0;
    end else begin
      fetch1_valid <= sweep_read;
      fetch2_valid <= fetch1_valid;
    end
    fetch1_left <= state == LEFT;
    fetch1_zone <= sweep_zone;
    fetch2_left <= fetch1_left;
    fetch2_zone <= fetch1_zone;
  end

  top_lobe_sweep u_sweep (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .advance    (advance),
    .clear      (sweep_clear),
    .zone_valid (fetch2_valid),
    .zone_left  (fetch2_left),
    .level      (word[53:46]),
    .index      (word[41:32]),
    .explained  (swept_explained)
  );

  // DETECTION OUTPUT
  // A candidate that neither sweep explains is reported with the peak and timing
  // advance of its entry.
  assign report_load = fetch2_valid & fetch2_left & candidate[fetch2_zone] & ~swept_explained;

  clk_gate u_out_gate (
    .clk     (clk),
    .enable  ((advance & report_load) | out_valid),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= report_load;
    end else begin
      out_valid <= 1'b1;
    end
  end

  clk_gate u_out_data_gate (
    .clk     (clk),
    .enable  (advance & report_load),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    out_zone <= fetch2_zone;
    out_ta   <= word[45:42];
    out_peak <= word[31:0];
  end

  assign det_valid = out_valid;
  assign det_zone  = out_zone;
  assign det_ta    = out_ta;
  assign det_peak  = out_peak;

  // DETECTION COUNT
  // Detections are counted as they leave; the count is complete once the output is empty.
  clk_gate u_count_gate (
    .clk     (clk),
    .enable  (start | (det_valid & det_ready)),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst | start) begin
      search_count <= 7'd0;
    end else begin
      search_count <= search_count + 7'd1;
    end
  end

  // CHECKS
  // Each judge compares only neighbour zones, and the lower half's last zone always
  // finds the border zone at the end.
  lower_neighbours: assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (port_open !== 1'b1)) !(lower_close & lower_wait_valid) || (lower_current_zone + 6'd1 == lower_wait_zone));
  upper_neighbours: assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (port_open !== 1'b1)) !(upper_close & upper_wait_valid) || (upper_current_zone + 6'd1 == upper_wait_zone));
  split_merged: assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (port_open !== 1'b1)) !(merge_step & split_valid) || lower_current_valid);
  // An entry goes only into a word that the profile read has passed, no upper
  // close is lost while one waits, and no entry comes once the sweeps have begun.
  entry_behind_read: assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (port_open !== 1'b1)) !entry_write || ((state == READ) && ({2'd0, entry_addr} < read_addr)) || (state == FINISH));
  entry_kept: assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (port_open !== 1'b1)) !(advance & upper_close & upper_pending & lower_write));
  entries_before_sweeps: assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (port_open !== 1'b1)) !entry_valid || (state == READ) || (state == FINISH));
  border_kept: assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (port_open !== 1'b1)) !(push_step & lower_wait_valid) || border_valid);

endmodule
