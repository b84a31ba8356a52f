// Final combiner of the four antenna power streams into the reserved profile memory, and the
// profile memories' ports, which it shares with the search's reads and zone entry writes.
module top_combine (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        port_open,  // checks only: low until the reset stages have filled

  input  logic        pwr0_valid,
  input  logic [8:0]  pwr0_index,
  input  logic [29:0] pwr0_lo,
  input  logic [29:0] pwr0_hi,
  input  logic [4:0]  pwr0_exp,

  input  logic        pwr1_valid,
  input  logic [8:0]  pwr1_index,
  input  logic [29:0] pwr1_lo,
  input  logic [29:0] pwr1_hi,
  input  logic [4:0]  pwr1_exp,

  input  logic        pair_valid,
  input  logic        pair_error,
  input  logic [8:0]  pair_index,
  input  logic [30:0] pair_lo,
  input  logic [30:0] pair_hi,
  input  logic [4:0]  pair_exp,

  input  logic        run_valid,
  input  logic [7:0]  run_tag,
  input  logic        run_prof,
  input  logic [3:0]  run_ncs,
  input  logic [7:0]  run_factor,
  output logic [1:0]  prof_free,

  input  logic        release_valid,
  input  logic        release_prof,
  input  logic        read_valid,
  input  logic        read_prof,
  input  logic [8:0]  read_addr,
  input  logic        entry_write,
  input  logic [6:0]  entry_addr,
  input  logic [53:0] entry_data,

  output logic        prof0_enable,
  output logic        prof0_write,
  output logic [8:0]  prof0_addr,
  output logic [63:0] prof0_wdata,
  output logic        prof1_enable,
  output logic        prof1_write,
  output logic [8:0]  prof1_addr,
  output logic [63:0] prof1_wdata,

  output logic        comb_next_valid,   // a word reaches comb_* in the next cycle
  output logic [8:0]  comb_next_index,
  output logic        comb_valid,
  output logic [31:0] comb_lo,
  output logic [31:0] comb_hi,
  output logic [3:0]  comb_ncs,
  output logic        comb_done,
  output logic [7:0]  comb_tag,
  output logic        comb_prof,
  output logic [7:0]  comb_factor,
  output logic [4:0]  comb_exp,
  output logic        comb_index_error
);

  logic        capture_clk;
  logic        south_clk;
  logic        align_clk;
  logic        held_clk;
  logic        shift_clk;
  logic        sum_clk;
  logic        run_clk;
  logic        queue_clk;
  logic        free_clk;
  logic [1:0]  entry_clk;

  // capture of antennas 0 and 1
  logic        valid0;
  logic [8:0]  index0;
  logic [29:0] lo0;
  logic [29:0] hi0;
  logic [4:0]  exp0;
  logic        valid1;
  logic [8:0]  index1;
  logic [29:0] lo1;
  logic [29:0] hi1;
  logic [4:0]  exp1;

  // antennas 0 and 1 aligned to their larger exponent
  logic [5:0]  diff01;
  logic [4:0]  diff10;
  logic        one_larger;
  logic [4:0]  shift0;
  logic [4:0]  shift1;
  logic        mismatch01;
  logic        align_valid;
  logic        align_error;
  logic [8:0]  align_index;
  logic [4:0]  align_exp;
  logic [29:0] align_lo0;
  logic [29:0] align_hi0;
  logic [29:0] align_lo1;
  logic [29:0] align_hi1;

  // antennas 0 and 1 held one cycle to meet the captured pair
  logic        held_valid;
  logic        held_error;
  logic [8:0]  held_index;
  logic [4:0]  held_exp;
  logic [29:0] held_lo0;
  logic [29:0] held_hi0;
  logic [29:0] held_lo1;
  logic [29:0] held_hi1;

  // capture of the pair stream from the south strip
  logic        south_valid;
  logic        south_error;
  logic [8:0]  south_index;
  logic [30:0] south_lo;
  logic [30:0] south_hi;
  logic [4:0]  south_exp;

  // all four aligned to the common exponent
  logic [5:0]  diff_single;
  logic [4:0]  diff_pair;
  logic        pair_larger;
  logic [4:0]  shift_single;
  logic [4:0]  shift_pair;
  logic        mismatch_all;
  logic        shift_error;
  logic [4:0]  shift_exp;
  logic [29:0] shift_lo0;
  logic [29:0] shift_hi0;
  logic [29:0] shift_lo1;
  logic [29:0] shift_hi1;
  logic [30:0] shift_lo_pair;
  logic [30:0] shift_hi_pair;

  // sum
  logic [8:0]  sum_index;
  logic        sum_error;
  logic [4:0]  sum_exp;

  // run state
  logic [8:0]  word_count;
  logic        run_error;
  logic [4:0]  run_exp;

  // run queue
  logic [7:0]  queue_tag [2];
  logic        queue_prof [2];
  logic [3:0]  queue_ncs [2];
  logic [7:0]  queue_factor [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  queue_count;
  logic        queue_ready;

  logic        write0;
  logic        write1;
  logic        read0;
  logic        read1;
  logic        entry0;
  logic        entry1;

  // CAPTURE OF ANTENNAS 0 AND 1
  clk_gate u_capture_gate (
    .clk     (clk),
    .enable  (pwr0_valid | pwr1_valid | valid0 | valid1),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (rst) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
    end else begin
      valid0 <= pwr0_valid;
      valid1 <= pwr1_valid;
    end
    index0 <= pwr0_index;
    lo0    <= pwr0_lo;
    hi0    <= pwr0_hi;
    exp0   <= pwr0_exp;
    index1 <= pwr1_index;
    lo1    <= pwr1_lo;
    hi1    <= pwr1_hi;
    exp1   <= pwr1_exp;
  end

  // ALIGNMENT OF ANTENNAS 0 AND 1
  // A logical shift by a then by b equals one shift by a + b, so the first shift
  // to the larger of exp0 and exp1 loses nothing against the final exponent.
  assign diff01     = {1'b0, exp0} - {1'b0, exp1};
  assign diff10     = exp1 - exp0;
  assign one_larger = diff01[5];
  assign shift0     = one_larger ? diff10 : 5'd0;
  assign shift1     = one_larger ? 5'd0 : diff01[4:0];
  assign mismatch01 = (valid0 ^ valid1) | (valid0 & (index0 != index1));

  clk_gate u_align_gate (
    .clk     (clk),
    .enable  (valid0 | valid1 | align_valid),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (align_clk)
  );

  always_ff @(posedge align_clk) begin
    if (rst) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= valid0 | valid1;
    end
    align_error <= mismatch01;
    align_index <= index0;
    align_exp   <= one_larger ? exp1 : exp0;
    align_lo0   <= lo0 >> {shift0, 1'b0};
    align_hi0   <= hi0 >> {shift0, 1'b0};
    align_lo1   <= lo1 >> {shift1, 1'b0};
    align_hi1   <= hi1 >> {shift1, 1'b0};
  end

  // DELAY OF ANTENNAS 0 AND 1
  clk_gate u_held_gate (
    .clk     (clk),
    .enable  (align_valid | held_valid),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= align_valid;
    end
    held_error <= align_error;
    held_index <= align_index;
    held_exp   <= align_exp;
    held_lo0   <= align_lo0;
    held_hi0   <= align_hi0;
    held_lo1   <= align_lo1;
    held_hi1   <= align_hi1;
  end

  // CAPTURE OF THE PAIR STREAM
  // The pair sum crosses the partitions from the south strip, so it is registered
  // on arrival with no logic before the register.
  clk_gate u_south_gate (
    .clk     (clk),
    .enable  (pair_valid | south_valid),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (south_clk)
  );

  always_ff @(posedge south_clk) begin
    if (rst) begin
      south_valid <= 1'b0;
      south_error <= 1'b0;
    end else begin
      south_valid <= pair_valid;
      south_error <= pair_error;
    end
    south_index <= pair_index;
    south_lo    <= pair_lo;
    south_hi    <= pair_hi;
    south_exp   <= pair_exp;
  end

  // ALIGNMENT OF ALL FOUR
  assign diff_single  = {1'b0, held_exp} - {1'b0, south_exp};
  assign diff_pair    = south_exp - held_exp;
  assign pair_larger  = diff_single[5];
  assign shift_single = pair_larger ? diff_pair : 5'd0;
  assign shift_pair   = pair_larger ? 5'd0 : diff_single[4:0];

  assign mismatch_all = held_error
                      | south_error
                      | (held_valid ^ south_valid)
                      | (held_valid & (held_index != south_index));

  clk_gate u_shift_gate (
    .clk     (clk),
    .enable  (held_valid | south_valid | comb_next_valid),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (rst) begin
      comb_next_valid <= 1'b0;
    end else begin
      comb_next_valid <= held_valid | south_valid;
    end
    shift_error     <= mismatch_all;
    comb_next_index <= held_index;
    shift_exp       <= pair_larger ? south_exp : held_exp;
    shift_lo0       <= held_lo0 >> {shift_single, 1'b0};
    shift_hi0       <= held_hi0 >> {shift_single, 1'b0};
    shift_lo1       <= held_lo1 >> {shift_single, 1'b0};
    shift_hi1       <= held_hi1 >> {shift_single, 1'b0};
    shift_lo_pair   <= south_lo >> {shift_pair, 1'b0};
    shift_hi_pair   <= south_hi >> {shift_pair, 1'b0};
  end

  // SUM
  // Words that arrive with no run queued have no memory to go to and are dropped
  assign queue_ready = queue_count != 2'd0;

  clk_gate u_sum_gate (
    .clk     (clk),
    .enable  (comb_next_valid | comb_valid),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (rst) begin
      comb_valid <= 1'b0;
    end else begin
      comb_valid <= comb_next_valid & queue_ready;
    end
    sum_error  <= shift_error;
    sum_index  <= comb_next_index;
    sum_exp    <= shift_exp;
    comb_lo    <= {2'b00, shift_lo0} + {2'b00, shift_lo1} + {1'b0, shift_lo_pair};
    comb_hi    <= {2'b00, shift_hi0} + {2'b00, shift_hi1} + {1'b0, shift_hi_pair};
  end

  // RUN STATE
  clk_gate u_run_gate (
    .clk     (clk),
    .enable  (comb_valid | comb_done),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (rst) begin
      word_count <= 9'd0;
      run_error  <= 1'b0;
      comb_done  <= 1'b0;
    end else begin
      word_count <= word_count + {8'd0, comb_valid};
      run_error  <= ~comb_done & (run_error | (comb_valid & sum_error));
      comb_done  <= comb_valid & (word_count == 9'd511);
    end
    run_exp <= comb_valid ? sum_exp : run_exp;
  end

  assign comb_index_error = run_error;
  assign comb_exp         = run_exp;

  // RUN QUEUE
  for (genvar k = 0; k < 2; k++) begin : g_entry
    clk_gate u_entry_gate (
      .clk     (clk),
      .enable  (run_valid & (write_pointer == 1'(k))),
      .reset   (rst),
      .test_en (scan_en),
      .gclk    (entry_clk[k])
    );

    logic [7:0] tag;
    logic       prof;
    logic [3:0] ncs;
    logic [7:0] factor;

    always_ff @(posedge entry_clk[k]) begin
      tag    <= run_tag;
      prof   <= run_prof;
      ncs    <= run_ncs;
      factor <= run_factor;
    end

    assign queue_tag[k]    = tag;
    assign queue_prof[k]   = prof;
    assign queue_ncs[k]    = ncs;
    assign queue_factor[k] = factor;
  end

  clk_gate u_queue_gate (
    .clk     (clk),
    .enable  (run_valid | comb_done),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      queue_count   <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ run_valid;
      read_pointer  <= read_pointer ^ comb_done;
      queue_count   <= queue_count + {1'b0, run_valid} - {1'b0, comb_done};
    end
  end

  assign comb_tag    = queue_tag[read_pointer];
  assign comb_prof   = queue_prof[read_pointer];
  assign comb_ncs    = queue_ncs[read_pointer];
  assign comb_factor = queue_factor[read_pointer];

  // PROFILE MEMORY RESERVATION
  clk_gate u_free_gate (
    .clk     (clk),
    .enable  (run_valid | release_valid),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (free_clk)
  );

  always_ff @(posedge free_clk) begin
    if (rst) begin
      prof_free <= 2'b11;
    end else begin
      prof_free[0] <= (prof_free[0] | (release_valid & ~release_prof)) & ~(run_valid & ~run_prof);
      prof_free[1] <= (prof_free[1] | (release_valid & release_prof)) & ~(run_valid & run_prof);
    end
  end

  // PROFILE MEMORY PORTS
  // The search reads and writes the memory of its occasion, which the combiner is done
  // with. An entry fills bits 53 to 0 of its word; bits 63 to 54 are never read.
  assign write0 = comb_valid & ~comb_prof;
  assign write1 = comb_valid & comb_prof;
  assign read0  = read_valid & ~read_prof;
  assign read1  = read_valid & read_prof;
  assign entry0 = entry_write & ~read_prof;
  assign entry1 = entry_write & read_prof;

  assign prof0_enable = write0 | read0 | entry0;
  assign prof0_write  = write0 | entry0;
  assign prof0_addr   = write0 ? sum_index : (entry0 ? {2'd0, entry_addr} : read_addr);
  assign prof0_wdata  = {comb_lo[31:22], write0 ? {comb_lo[21:0], comb_hi} : entry_data};
  assign prof1_enable = write1 | read1 | entry1;
  assign prof1_write  = write1 | entry1;
  assign prof1_addr   = write1 ? sum_index : (entry1 ? {2'd0, entry_addr} : read_addr);
  assign prof1_wdata  = {comb_lo[31:22], write1 ? {comb_lo[21:0], comb_hi} : entry_data};

  // CHECKS
  // The partitions run in lockstep, so the four streams must agree word by word
  single_streams_agree: assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (port_open !== 1'b1)) !((valid0 | valid1)) || (!mismatch01));
  all_streams_agree: assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (port_open !== 1'b1)) !((held_valid | south_valid)) || (!mismatch_all));
  run_reserved_free: assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (port_open !== 1'b1)) !(run_valid) || (prof_free[run_prof] && queue_count != 2'd2));
  // A run's queue entry is freed in the cycle after its last word, so the next
  // run's words must not be in the last two stages in that cycle. The partitions
  // separate two pass-10 streams by a load and nine passes.
  streams_apart: assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (port_open !== 1'b1)) !(comb_done) || (!comb_next_valid && !comb_valid));
  profile_single_user: assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (port_open !== 1'b1)) !(write0 & (read0 | entry0)) && !(write1 & (read1 | entry1)) && !(read_valid & entry_write));

endmodule
