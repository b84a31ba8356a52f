// Self-checking top-level testbench of prach_top that replays one test case and compares its reports.
module prach_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_DEPTH = 1 << 20;
  localparam int EXPECT_DEPTH = 1 << 18;
  localparam int PORTS = 5;                   // bin ports 0 to 3, descriptor port 4
  localparam int DESC_PORT = 4;
  localparam int LATENCY_PORT = 12;            // latency bound of the next summary word of a tag
  localparam int MAX_BOUNDS = 16;
  localparam int HOLD_PORT = 13;               // rpt_ready held low from a cycle for a number of cycles
  localparam int MAX_HOLDS = 16;
  localparam int RESET_PORT = 14;
  localparam int END_PORT = 15;
  localparam int MAX_RESETS = 64;
  localparam int NONE = -1;
  localparam int INITIAL_RESET_CYCLES = 20;
  localparam int FIRST_EDGE = -(INITIAL_RESET_CYCLES + 4);  // cycle of the first rising edge
  localparam int MIN_RESET_CYCLES = 16;
  localparam int DRAIN_CYCLES = 256;
  localparam logic [63:0] END_MARKER = 64'hffff_ffff_ffff_ffff;
  localparam logic [63:0] STIM_FILL = 64'hb000_0000_0000_0000;
  localparam logic [63:0] EXPECT_FILL = 64'hffff_ffff_ffff_fffe;
  localparam logic [15:0] BURST_MARKER = 16'hc3a5;

  // DUT PORTS
  logic clk;
  logic rst_n;
  logic [PORTS-1:0] in_valid;
  logic [PORTS-1:0] in_last;
  logic [31:0] in_data [PORTS];
  wire [PORTS-1:0] in_ready;
  wire rpt_valid;
  logic rpt_ready;
  wire [63:0] rpt_data;
  wire rpt_last;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  prach_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .bin0_valid(in_valid[0]),
    .bin0_ready(in_ready[0]),
    .bin0_data(in_data[0]),
    .bin0_last(in_last[0]),
    .bin1_valid(in_valid[1]),
    .bin1_ready(in_ready[1]),
    .bin1_data(in_data[1]),
    .bin1_last(in_last[1]),
    .bin2_valid(in_valid[2]),
    .bin2_ready(in_ready[2]),
    .bin2_data(in_data[2]),
    .bin2_last(in_last[2]),
    .bin3_valid(in_valid[3]),
    .bin3_ready(in_ready[3]),
    .bin3_data(in_data[3]),
    .bin3_last(in_last[3]),
    .desc_valid(in_valid[DESC_PORT]),
    .desc_ready(in_ready[DESC_PORT]),
    .desc_data(in_data[DESC_PORT]),
    .desc_last(in_last[DESC_PORT]),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASE DATA
  logic [63:0] stim [STIM_DEPTH];
  int stim_next [STIM_DEPTH];                 // next word of the same port and segment
  logic [63:0] expect_words [EXPECT_DEPTH];
  int expect_count;
  int segment_first [MAX_RESETS + 1][PORTS];  // first word of each port after each reset
  int hold_cycle [MAX_HOLDS];
  int hold_length [MAX_HOLDS];
  int hold_count;
  int bound_cycle [MAX_BOUNDS];
  int bound_limit [MAX_BOUNDS];
  logic [7:0] bound_tag [MAX_BOUNDS];
  logic [MAX_BOUNDS-1:0] bound_met;
  int bound_count;
  int reset_cycle [MAX_RESETS];
  int reset_length [MAX_RESETS];
  int reset_count;
  int end_cycle;

  // RUN SETTINGS
  string test_name;
  string case_dir;
  real period_ns;
  int high_ps;
  int low_ps;
  logic [31:0] seed;
  logic random_ready;
  logic is_workload;
  logic is_throughput;
  logic is_latency;

  // RUN STATE
  int cycle;                                  // cycle of the latest rising edge, 0 at edge R + 4 of the first reset
  int word_index [PORTS];
  logic [PORTS-1:0] moved;
  int next_reset;
  int reset_start;                            // edge E of the latest reset
  int reset_release;                          // edge R of the latest reset
  int expect_index;                           // first expected word of the occasion being received
  logic [63:0] received [$];                  // detection words of that occasion so far
  logic [63:0] wanted [$];                    // its expected detection words
  int drain_end;
  logic finished;
  logic x_checks;
  logic report_held;
  logic [63:0] held_data;
  logic held_last;

  // BACK-PRESSURE STATE
  logic [31:0] random_state;
  int stretch_left;
  int stretch_mode;
  int long_low_allowed;

  // FIGURE STATE
  logic [PORTS-2:0] in_burst;
  logic [PORTS-2:0] burst_marked;
  logic [7:0] burst_tag [PORTS-1];
  int last_bin_cycle [256];
  int summary_count;
  int previous_summary_cycle;
  int longest_occasion;
  int longest_latency;
  int last_report_cycle;

  function automatic logic [31:0] random_step(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int earliest(input logic [63:0] word);
    return int'({5'd0, word[58:32]});
  endfunction

  function automatic string describe(input logic [63:0] word);
    if (word[63]) begin
      return $sformatf("summary of tag %0d: index error %b, LBT %b, gated %b, missing %b, mismatch %b, %0d detections, exponent %0d, drops %0d, noise %0d", word[61:54], word[62], word[53], word[52], word[51:48], word[47:44], word[43:37], word[36:32], word[31:24], word[23:0]);
    end
    return $sformatf("detection of tag %0d: preamble %0d, timing advance %0d, exponent %0d, peak %0d", word[62:55], word[54:49], word[48:41], word[36:32], word[31:0]);
  endfunction

  // Index of the first summary word at or after expected word index, or NONE
  function automatic int summary_after(input int index);
    for (int i = index; i < expect_count; i++) begin
      if (expect_words[i][63]) begin
        return i;
      end
    end
    return NONE;
  endfunction

  // Words of the sorted list expected that are missing from the sorted list got, and words of got not expected
  function automatic string compare_detections(ref logic [63:0] expected [$], ref logic [63:0] got [$]);
    string text;
    int e;
    int g;
    text = "";
    e = 0;
    g = 0;
    while (e < expected.size() || g < got.size()) begin
      if (g >= got.size() || (e < expected.size() && expected[e] < got[g])) begin
        text = {text, $sformatf("\n  missing    %h %s", expected[e], describe(expected[e]))};
        e = e + 1;
      end else if (e >= expected.size() || got[g] < expected[e]) begin
        text = {text, $sformatf("\n  unexpected %h %s", got[g], describe(got[g]))};
        g = g + 1;
      end else begin
        e = e + 1;
        g = g + 1;
      end
    end
    return text;
  endfunction

  task automatic stop_failed(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("ERROR at cycle %0d (test %s): %s", cycle, test_name, message);
      $display("BENCH FAIL");
      $error("%s", message);
      $finish;
    end
  endtask

  // The first latency entry of the tag not yet met, from a cycle up to this one, judges this summary word
  task automatic check_bound(input logic [7:0] tag);
    for (int b = 0; b < bound_count; b++) begin
      if (!bound_met[b] && bound_tag[b] == tag && bound_cycle[b] <= cycle) begin
        bound_met[b] = 1'b1;
        if (last_bin_cycle[tag] == NONE) begin
          stop_failed($sformatf("latency entry %0d: no burst of tag %0d before its summary word", b, tag));
        end else if (cycle - last_bin_cycle[tag] > bound_limit[b]) begin
          stop_failed($sformatf("latency entry %0d: summary word of tag %0d %0d cycles after its last bin (at most %0d)", b, tag, cycle - last_bin_cycle[tag], bound_limit[b]));
        end else begin
          $display("latency of tag %0d: %0d cycles (at most %0d)", tag, cycle - last_bin_cycle[tag], bound_limit[b]);
        end
        break;
      end
    end
  endtask

  task automatic stop_passed();
    for (int b = 0; b < bound_count; b++) begin
      if (!bound_met[b]) begin
        stop_failed($sformatf("latency entry %0d (tag %0d from cycle %0d) met no summary word", b, bound_tag[b], bound_cycle[b]));
      end
    end
    if (!finished) begin
      finished = 1'b1;
      if (is_throughput) begin
        if (summary_count >= 4) begin
          $display("FIGURE occasion_cycles %0d", longest_occasion);
        end else begin
          $display("NOTE fewer than four summary words, so no occasion interval");
        end
      end
      if (is_latency) begin
        if (longest_latency >= 0) begin
          $display("FIGURE latency_cycles %0d", longest_latency);
        end else begin
          $display("NOTE no summary word followed a burst of its tag, so no latency");
        end
      end
      if (is_workload) begin
        $display("FIGURE cycles %0d", last_report_cycle + 1);
      end
      for (int p = 0; p < PORTS; p++) begin
        if (word_index[p] != NONE || next_reset < reset_count) begin
          $display("NOTE port %0d still had stimulus to present at the end", p);
        end
      end
      $display("%0d report words matched, %0d summary words, the last at cycle %0d of %0d", expect_count, summary_count, last_report_cycle, end_cycle);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // SETUP
  initial begin
    int previous_end;
    int last_seen [PORTS];
    logic [63:0] word;
    int port;
    logic found_end;

    finished = 1'b0;
    cycle = FIRST_EDGE - 1;
    rst_n = 1'b0;
    in_valid = '0;
    in_last = '0;
    for (int p = 0; p < PORTS; p++) begin
      in_data[p] = '0;
    end
    rpt_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // plusargs
    period_ns = 8.333;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        period_ns = 8.333;
      end
    end
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case_dir = "tests/cases";
    void'($value$plusargs("cases=%s", case_dir));
    seed = 32'd1;
    void'($value$plusargs("seed=%d", seed));
    random_ready = (test_name == "backpressure") || (test_name.substr(0, 5) == "random");
    is_workload = (test_name == "workload");
    is_throughput = (test_name == "throughput");
    is_latency = (test_name == "latency");

    // case files
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = STIM_FILL;
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_words[i] = EXPECT_FILL;
    end
    $readmemh({case_dir, "/", test_name, "/stim.hex"}, stim);
    $readmemh({case_dir, "/", test_name, "/expect.hex"}, expect_words);

    // expected reports up to the end marker
    expect_count = NONE;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      if (expect_words[i] === END_MARKER) begin
        expect_count = i;
        break;
      end
      if ($isunknown(expect_words[i]) || expect_words[i] == EXPECT_FILL) begin
        break;
      end
    end
    if (expect_count == NONE) begin
      stop_failed({"no end marker in ", case_dir, "/", test_name, "/expect.hex"});
    end

    // stimulus chains per port, split at reset entries
    reset_count = 0;
    hold_count = 0;
    bound_count = 0;
    bound_met = '0;
    end_cycle = NONE;
    found_end = 1'b0;
    previous_end = -4;
    for (int p = 0; p < PORTS; p++) begin
      last_seen[p] = NONE;
      segment_first[0][p] = NONE;
    end
    for (int i = 0; i < STIM_DEPTH && !found_end && !finished; i++) begin
      word = stim[i];
      port = int'(word[63:60]);
      if ($isunknown(word) || word == STIM_FILL) begin
        stop_failed({"no end entry in ", case_dir, "/", test_name, "/stim.hex"});
      end else if (port < PORTS) begin
        stim_next[i] = NONE;
        if (last_seen[port] == NONE) begin
          segment_first[reset_count][port] = i;
        end else begin
          stim_next[last_seen[port]] = i;
        end
        last_seen[port] = i;
      end else if (port == RESET_PORT) begin
        if (reset_count == MAX_RESETS) begin
          stop_failed("too many reset entries");
        end else if (earliest(word) < previous_end + 4 || word[31:0] < MIN_RESET_CYCLES) begin
          stop_failed($sformatf("reset entry %0d starts too early or is shorter than %0d cycles", i, MIN_RESET_CYCLES));
        end else begin
          reset_cycle[reset_count] = earliest(word);
          reset_length[reset_count] = int'(word[31:0]);
          previous_end = reset_cycle[reset_count] + reset_length[reset_count];
          reset_count = reset_count + 1;
          for (int p = 0; p < PORTS; p++) begin
            last_seen[p] = NONE;
            segment_first[reset_count][p] = NONE;
          end
        end
      end else if (port == HOLD_PORT) begin
        if (hold_count == MAX_HOLDS) begin
          stop_failed("too many back-pressure entries");
        end else begin
          hold_cycle[hold_count] = earliest(word);
          hold_length[hold_count] = int'(word[31:0]);
          hold_count = hold_count + 1;
        end
      end else if (port == LATENCY_PORT) begin
        if (bound_count == MAX_BOUNDS) begin
          stop_failed("too many latency entries");
        end else begin
          bound_cycle[bound_count] = earliest(word);
          bound_tag[bound_count] = word[23:16];
          bound_limit[bound_count] = int'(word[15:0]);
          bound_count = bound_count + 1;
        end
      end else if (port == END_PORT) begin
        end_cycle = earliest(word);
        found_end = 1'b1;
      end else begin
        stop_failed($sformatf("stimulus word %0d has the unknown port %0d", i, port));
      end
    end

    // run state
    for (int p = 0; p < PORTS; p++) begin
      word_index[p] = segment_first[0][p];
    end
    moved = '0;
    next_reset = 0;
    reset_start = cycle + 1;
    reset_release = reset_start + INITIAL_RESET_CYCLES;
    expect_index = 0;
    drain_end = NONE;
    x_checks = 1'b0;
    report_held = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    random_state = (seed * 32'h9e37_79b9) ^ 32'h2545_f491;
    if (random_state == 32'd0) begin
      random_state = 32'h2545_f491;
    end
    stretch_left = 0;
    stretch_mode = 0;
    long_low_allowed = 0;
    in_burst = '0;
    burst_marked = '0;
    for (int p = 0; p < PORTS - 1; p++) begin
      burst_tag[p] = '0;
    end
    for (int t = 0; t < 256; t++) begin
      last_bin_cycle[t] = NONE;
    end
    summary_count = 0;
    previous_summary_cycle = NONE;
    longest_occasion = 0;
    longest_latency = NONE;
    last_report_cycle = NONE;
    if (!finished) begin
      $display("test %s: %0d stimulus resets, %0d report words expected by cycle %0d", test_name, reset_count, expect_count, end_cycle);
    end

    // clock
    // The clock starts only once the state above is set, so no edge can find it unset.
    // The two phases are whole picoseconds that add up to the period.
    high_ps = $rtoi(period_ns * 500.0 + 0.5);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    clk = 1'b0;
    forever begin
      // verilator lint_off ZERODLY
      #(low_ps / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      // verilator lint_on ZERODLY
      clk = 1'b0;
    end
  end

  // CHECKS AND TRANSFERS AT THE RISING EDGE
  always @(posedge clk) begin
    logic resetting;
    cycle = cycle + 1;
    resetting = (cycle > reset_start && cycle <= reset_release + 3);

    // reset behaviour of the ports
    if (resetting) begin
      if ({in_ready, rpt_valid} !== '0) begin
        stop_failed($sformatf("ready outputs %b or rpt_valid %b not low during reset (edge E at cycle %0d, edge R at cycle %0d)", in_ready, rpt_valid, reset_start, reset_release));
      end
    end

    // unknown values
    if (cycle == reset_release + 1) begin
      x_checks = 1'b1;
    end
    if (x_checks) begin
      if ($isunknown({in_ready, rpt_valid, rpt_last}) || (rpt_valid && $isunknown(rpt_data))) begin
        stop_failed($sformatf("unknown value: ready outputs %b, rpt_valid %b, rpt_last %b, rpt_data %h", in_ready, rpt_valid, rpt_last, rpt_data));
      end
    end

    // reports
    // Outputs are judged from the edge after the first reset edge on, because they are arbitrary before it.
    if (cycle > FIRST_EDGE) begin
      // held under back-pressure
      if (report_held && !resetting) begin
        if (rpt_valid !== 1'b1 || rpt_data !== held_data || rpt_last !== held_last) begin
          stop_failed($sformatf("report word changed or withdrawn while rpt_ready was low: held %h last %b, now valid %b data %h last %b", held_data, held_last, rpt_valid, rpt_data, rpt_last));
        end
      end
      report_held = rpt_valid && !rpt_ready;
      held_data = rpt_data;
      held_last = rpt_last;

      // report comparison
      // An occasion's detection words may come in any order: they are collected up to
      // the summary word and compared as a sorted list, and the summary word exactly.
      if (rpt_valid === 1'b1 && expect_index + received.size() >= expect_count) begin
        stop_failed($sformatf("report word %h (rpt_last %b) beyond the %0d expected words", rpt_data, rpt_last, expect_count));
      end else if (rpt_valid && rpt_ready) begin
        int summary_index;
        summary_index = summary_after(expect_index);
        if (rpt_last !== rpt_data[63]) begin
          stop_failed($sformatf("report word %0d: rpt_last %b on %h, a %s word\n  got      %s", expect_index + received.size(), rpt_last, rpt_data, rpt_data[63] ? "summary" : "detection", describe(rpt_data)));
        end else if (summary_index == NONE) begin
          stop_failed($sformatf("expected words from %0d on have no summary word", expect_index));
        end else if (!rpt_last) begin
          if (expect_index + received.size() >= summary_index) begin
            stop_failed($sformatf("one detection word more than the %0d expected before the summary, report word %0d\n  got      %s\n  expected %s", summary_index - expect_index, summary_index, describe(rpt_data), describe(expect_words[summary_index])));
          end
          received.push_back(rpt_data);
        end else begin
          string differences;
          wanted.delete();
          for (int i = expect_index; i < summary_index; i++) begin
            wanted.push_back(expect_words[i]);
          end
          wanted.sort();
          received.sort();
          differences = compare_detections(wanted, received);
          if (differences != "") begin
            stop_failed($sformatf("detection words of report words %0d to %0d differ from the expected ones (%0d expected, %0d received):%s", expect_index, summary_index - 1, wanted.size(), received.size(), differences));
          end else if (rpt_data !== expect_words[summary_index]) begin
            stop_failed($sformatf("report word %0d: expected %h with rpt_last 1, got %h with rpt_last 1\n  expected %s\n  got      %s", summary_index, expect_words[summary_index], rpt_data, describe(expect_words[summary_index]), describe(rpt_data)));
          end
          received.delete();
          expect_index = summary_index + 1;
        end
        last_report_cycle = cycle;
        if (rpt_last) begin
          if (summary_count >= 3 && cycle - previous_summary_cycle > longest_occasion) begin
            longest_occasion = cycle - previous_summary_cycle;
          end
          if (last_bin_cycle[rpt_data[61:54]] != NONE && cycle - last_bin_cycle[rpt_data[61:54]] > longest_latency) begin
            longest_latency = cycle - last_bin_cycle[rpt_data[61:54]];
          end
          check_bound(rpt_data[61:54]);
          last_bin_cycle[rpt_data[61:54]] = NONE;
          previous_summary_cycle = cycle;
          summary_count = summary_count + 1;
        end
      end
    end

    // input transfers
    for (int p = 0; p < PORTS; p++) begin
      if (in_valid[p] && in_ready[p]) begin
        moved[p] = 1'b1;
      end
    end
    for (int p = 0; p < PORTS - 1; p++) begin
      if (moved[p]) begin
        if (!in_burst[p]) begin
          in_burst[p] = !in_last[p];
          burst_marked[p] = (in_data[p][31:16] == BURST_MARKER);
          burst_tag[p] = in_data[p][7:0];
        end else if (in_last[p]) begin
          in_burst[p] = 1'b0;
          if (burst_marked[p]) begin
            last_bin_cycle[burst_tag[p]] = cycle;
          end
        end
      end
    end

    // end of the run
    if (cycle >= end_cycle && !finished) begin
      if (expect_index < expect_count) begin
        stop_failed($sformatf("watchdog: %0d of %0d report words arrived by cycle %0d", expect_index + received.size(), expect_count, end_cycle));
      end else begin
        stop_passed();
      end
    end
    if (drain_end == NONE && expect_index == expect_count && next_reset == reset_count) begin
      if (word_index[0] == NONE && word_index[1] == NONE && word_index[2] == NONE && word_index[3] == NONE && word_index[DESC_PORT] == NONE) begin
        drain_end = cycle + DRAIN_CYCLES;
      end
    end
    if (drain_end != NONE && cycle == drain_end) begin
      stop_passed();
    end
  end

  // STIMULUS AT THE FALLING EDGE
  // Inputs change half a cycle away from the rising edge, so gated clocks in the design see no race.
  always @(negedge clk) begin
    int upcoming;
    upcoming = cycle + 1;

    // words that moved
    for (int p = 0; p < PORTS; p++) begin
      if (moved[p]) begin
        word_index[p] = stim_next[word_index[p]];
      end
    end
    moved = '0;

    // reset entries
    if (upcoming == reset_release) begin
      rst_n <= 1'b1;
    end
    if (next_reset < reset_count && upcoming == reset_cycle[next_reset]) begin
      rst_n <= 1'b0;
      reset_start = upcoming;
      reset_release = upcoming + reset_length[next_reset];
      next_reset = next_reset + 1;
      for (int p = 0; p < PORTS; p++) begin
        word_index[p] = segment_first[next_reset][p];
      end
      in_burst = '0;
      for (int t = 0; t < 256; t++) begin
        last_bin_cycle[t] = NONE;
      end
    end

    // words on the ports
    for (int p = 0; p < PORTS; p++) begin
      if (word_index[p] != NONE && earliest(stim[word_index[p]]) <= upcoming) begin
        in_valid[p] <= 1'b1;
        in_data[p] <= stim[word_index[p]][31:0];
        in_last[p] <= stim[word_index[p]][59];
      end else begin
        in_valid[p] <= 1'b0;
        in_data[p] <= '0;
        in_last[p] <= 1'b0;
      end
    end

    // report back-pressure with long stretches low
    if (random_ready) begin
      if (stretch_left == 0) begin
        random_state = random_step(random_state);
        case (random_state[3:0])
          4'd0, 4'd1, 4'd2, 4'd3, 4'd4: begin
            stretch_mode = 0;
            stretch_left = 1 + int'(random_state[9:4]);
          end
          4'd5, 4'd6, 4'd7, 4'd8: begin
            stretch_mode = 1;
            stretch_left = 1 + int'(random_state[7:4]);
          end
          4'd14, 4'd15: begin
            stretch_left = 256 + int'(random_state[14:4]);
            if (upcoming >= long_low_allowed) begin
              stretch_mode = 1;
              long_low_allowed = upcoming + 4 * stretch_left;
            end else begin
              stretch_mode = 2;
            end
          end
          default: begin
            stretch_mode = 2;
            stretch_left = 16 + int'(random_state[11:4]);
          end
        endcase
      end
      stretch_left = stretch_left - 1;
      random_state = random_step(random_state);
      case (stretch_mode)
        0: rpt_ready <= 1'b1;
        1: rpt_ready <= 1'b0;
        default: rpt_ready <= random_state[0];
      endcase
    end

    // back-pressure windows of the case, over the random pattern
    if (!random_ready) begin
      rpt_ready <= 1'b1;
    end
    for (int h = 0; h < hold_count; h++) begin
      if (upcoming >= hold_cycle[h] && upcoming < hold_cycle[h] + hold_length[h]) begin
        rpt_ready <= 1'b0;
      end
    end
  end
endmodule
