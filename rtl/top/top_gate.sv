// Energy gate: collects the partitions' results for the oldest undecided occasion and decides it.
module top_gate (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            port_open,  // checks only: low until the reset stages have filled

  // results from the partitions
  input  logic [3:0]      det_valid,
  output logic [3:0]      det_ready,
  input  logic [3:0][7:0] det_tag,
  input  logic [3:0]      det_hit,
  input  logic [3:0]      det_missing,
  input  logic [3:0]      det_mismatch,

  // decision to the partitions, one copy for each
  output logic [3:0]      go_valid,
  input  logic [3:0]      go_ready,
  input  logic [3:0]      go_busy,
  output logic [3:0][7:0] go_tag,
  output logic [3:0]      go_run,
  output logic [3:0]      go_zero,
  output logic [3:0][9:0] go_uinv,

  // occasion at the gate position
  input  logic            gate_valid,
  input  logic            gate_announced,
  input  logic [7:0]      gate_tag,
  input  logic            gate_lbt,
  input  logic [9:0]      gate_uinv,
  input  logic [3:0]      gate_ncs,
  input  logic [7:0]      gate_factor,
  input  logic [3:0]      gate_mask,
  output logic            gate_advance,
  output logic            gate_run,
  output logic            gate_gated,
  output logic [3:0]      gate_missing,
  output logic [3:0]      gate_mismatch,

  // limits from the configuration registers
  input  logic [15:0]     wait_limit,
  input  logic [9:0]      timeout_limit,

  // profile memories and data path
  input  logic [1:0]      prof_free,
  output logic            run_valid,
  output logic [7:0]      run_tag,
  output logic            run_prof,
  output logic [3:0]      run_ncs,
  output logic [7:0]      run_factor
);

  logic        gclk_control;
  logic        gclk_answer;
  logic        gclk_count;
  logic        gclk_send;

  // result receivers
  logic [3:0][10:0] entry0;
  logic [3:0][10:0] entry1;
  logic [3:0][1:0]  count;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic             result_moved;       // a result moved in the previous cycle

  // answers for the occasion at the gate position
  logic [3:0]  answered;
  logic [3:0]  hit;
  logic [3:0]  missing;
  logic [3:0]  mismatch;
  logic        decided;
  logic [9:0]  timeout_count;
  logic [15:0] wait_count;

  logic [3:0]       push;
  logic [3:0]       pop;
  logic [3:0]       take;
  logic [3:0]       head_valid;
  logic [3:0][10:0] head;
  logic [3:0][7:0]  tag_difference;
  logic [3:0][1:0]  count_next;
  logic [3:0]       ready_next;

  logic        collecting;
  logic        any_taken;
  logic        all_go_ready;
  logic        counting;
  logic        all_answered;
  logic        timed_out;
  logic        wait_over;
  logic        decide;
  logic        hit_any;
  logic        memory_ok;
  logic        send;
  logic        sent;

  // RESULT RECEIVERS
  assign push       = det_valid & det_ready;
  assign collecting = gate_valid & ~decided;

  for (genvar A = 0; A < 4; A++) begin : g_receiver
    logic gclk_entry0;
    logic gclk_entry1;

    clk_gate u_gate_entry0 (
      .clk     (clk),
      .enable  (push[A] & ~write_pointer[A]),
      .reset   (rst),
      .test_en (scan_en),
      .gclk    (gclk_entry0)
    );

    clk_gate u_gate_entry1 (
      .clk     (clk),
      .enable  (push[A] & write_pointer[A]),
      .reset   (rst),
      .test_en (scan_en),
      .gclk    (gclk_entry1)
    );

    always_ff @(posedge gclk_entry0) begin
      entry0[A] <= {det_tag[A], det_hit[A], det_missing[A], det_mismatch[A]};
    end

    always_ff @(posedge gclk_entry1) begin
      entry1[A] <= {det_tag[A], det_hit[A], det_missing[A], det_mismatch[A]};
    end

    // tag rule: equal is taken, older (difference 128..255) is taken and ignored, newer waits
    assign head[A]           = read_pointer[A] ? entry1[A] : entry0[A];
    assign head_valid[A]     = count[A] != 2'd0;
    assign tag_difference[A] = head[A][10:3] - gate_tag;
    assign take[A]           = collecting & head_valid[A] & (tag_difference[A] == 8'd0);
    assign pop[A]            = collecting & head_valid[A] & ((tag_difference[A] == 8'd0) | tag_difference[A][7]);
    assign count_next[A]     = count[A] + {1'b0, push[A]} - {1'b0, pop[A]};
    assign ready_next[A]     = count_next[A] != 2'd2;
  end

  clk_gate u_gate_control (
    .clk     (clk),
    .enable  ((|det_valid) | (|head_valid) | ~(&det_ready)),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (gclk_control)
  );

  always_ff @(posedge gclk_control) begin
    if (rst) begin
      count         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      det_ready     <= '0;
      result_moved  <= 1'b0;
    end else begin
      count         <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      det_ready     <= ready_next;
      result_moved  <= |push;
    end
  end

  // ANSWERS
  clk_gate u_gate_answer (
    .clk     (clk),
    .enable  ((|take) | gate_advance),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (gclk_answer)
  );

  always_ff @(posedge gclk_answer) begin
    if (rst | gate_advance) begin
      answered <= '0;
    end else begin
      answered <= answered | take;
    end
  end

  always_ff @(posedge gclk_answer) begin
    for (int A = 0; A < 4; A++) begin
      if (take[A]) begin
        hit[A]      <= head[A][2];
        missing[A]  <= head[A][1];
        mismatch[A] <= head[A][0];
      end
    end
  end

  // TIMEOUT AND WAIT COUNTS
  // Both counts stand still while a partition takes a decision and loads (go_busy). A go_ready
  // that is low for a zero fill stops neither.
  assign any_taken    = |answered;
  assign all_go_ready = &go_ready;
  assign counting     = collecting & ~(|go_busy);
  assign all_answered = &(answered | ~gate_mask);
  assign timed_out    = any_taken & (timeout_count >= timeout_limit);
  assign wait_over    = ~any_taken & (wait_count >= wait_limit);
  assign decide       = collecting & (all_answered | timed_out | wait_over);

  clk_gate u_gate_count (
    .clk     (clk),
    .enable  (collecting | gate_advance),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (gclk_count)
  );

  always_ff @(posedge gclk_count) begin
    if (rst | gate_advance) begin
      decided       <= 1'b0;
      timeout_count <= '0;
      wait_count    <= '0;
    end else begin
      decided <= decided | decide;
      if (counting & any_taken) begin
        timeout_count <= timeout_count + 10'd1;
      end
      if (counting & ~any_taken) begin
        wait_count <= wait_count + 16'd1;
      end
    end
  end

  // DECISION
  // An enabled antenna that has not answered is missing, and flags of disabled antennas read zero.
  assign hit_any       = |(hit & answered & gate_mask);
  assign gate_run      = gate_lbt & hit_any;
  assign gate_gated    = gate_lbt & ~hit_any;
  assign gate_missing  = gate_mask & (~answered | missing);
  assign gate_mismatch = gate_mask & answered & mismatch;

  // SEND
  // A decision is a single-cycle pulse: it is raised only while all four go_ready are high.
  // A partition lowers go_ready after taking a decision, and also at the end of the cycle
  // after its result moved while it still fills a short burst with zeros, so nothing is sent
  // in the cycle after a result moved.
  assign memory_ok = ~gate_run | (|prof_free);
  assign send      = decided & ~sent & gate_announced & memory_ok & all_go_ready & ~result_moved;

  assign gate_advance = sent;

  clk_gate u_gate_send (
    .clk     (clk),
    .enable  (send | sent),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (gclk_send)
  );

  always_ff @(posedge gclk_send) begin
    if (rst) begin
      sent      <= 1'b0;
      run_valid <= 1'b0;
    end else begin
      sent      <= send;
      run_valid <= send & gate_run;
    end
  end

  always_ff @(posedge gclk_send) begin
    run_tag    <= gate_tag;
    run_prof   <= ~prof_free[0];
    run_ncs    <= gate_ncs;
    run_factor <= gate_factor;
  end

  // DECISION COPIES
  // The partitions lie far apart, so each takes the decision from a copy of its own
  // that can be placed near it.
  for (genvar A = 0; A < 4; A++) begin : g_decision
    logic       decision_valid;
    logic       decision_run;
    logic       decision_zero;
    logic [7:0] decision_tag;
    logic [9:0] decision_uinv;

    always_ff @(posedge gclk_send) begin
      if (rst) begin
        decision_valid <= 1'b0;
        decision_run   <= 1'b0;
        decision_zero  <= 1'b0;
      end else begin
        decision_valid <= send;
        decision_run   <= gate_run;
        decision_zero  <= ~gate_mask[A] | gate_missing[A];
      end
    end

    always_ff @(posedge gclk_send) begin
      decision_tag  <= gate_tag;
      decision_uinv <= gate_uinv;
    end

    assign go_valid[A] = decision_valid;
    assign go_run[A]   = decision_run;
    assign go_zero[A]  = decision_zero;
    assign go_tag[A]   = decision_tag;
    assign go_uinv[A]  = decision_uinv;
  end

  // CHECKS
  // They stay off while the reset stages still hold unknown values after power-up
  go_not_taken : assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (port_open !== 1'b1)) ~sent | (&go_ready));

endmodule
