// Report queue and report port, one summary word per occasion record in table order.
module top_report (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        port_open,

  input  logic        head_valid,
  input  logic [7:0]  head_tag,
  input  logic        head_lbt,
  input  logic        head_run,
  input  logic        head_gated,
  input  logic [3:0]  head_missing,
  input  logic [3:0]  head_mismatch,
  output logic        head_pop,

  input  logic        drop_desc,
  input  logic [3:0]  drop_bin,

  input  logic        search_active,
  input  logic [7:0]  search_tag,
  output logic        emit_allow,
  input  logic        det_valid,
  input  logic [5:0]  det_zone,
  input  logic [3:0]  det_ta,
  input  logic [31:0] det_peak,
  output logic        det_ready,
  input  logic        search_done,
  input  logic [6:0]  search_count,
  input  logic [4:0]  search_exp,
  input  logic [23:0] search_floor,
  input  logic        search_index_error,
  output logic        result_taken,

  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  output logic        rpt_last,
  input  logic        rpt_ready
);

  localparam logic [2:0] HEAD    = 3'd0;
  localparam logic [2:0] RUN     = 3'd1;
  localparam logic [2:0] EMIT    = 3'd2;
  localparam logic [2:0] SUMMARY = 3'd3;
  localparam logic [2:0] SETTLE1 = 3'd4;
  localparam logic [2:0] SETTLE2 = 3'd5;

  localparam int DEPTH = 4;

  logic             control_clk;
  logic             drop_clk;
  logic             pointer_clk;
  logic             output_clk;
  logic             valid_clk;
  logic [DEPTH-1:0] entry_clk;

  logic [2:0]  state;
  logic        control_enable;
  logic        push_detection;
  logic        push_summary;
  logic        push;
  logic [64:0] push_word;
  logic [63:0] detection_word;
  logic [63:0] summary_word;

  logic [7:0]  drop_count;
  logic [2:0]  drop_pulses;
  logic [8:0]  drop_sum;

  logic [64:0] entry [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        full;
  logic        filled;
  logic        load;
  logic        pop;

  // CONTROL
  // head_* may take two edges after head_pop to show the next record, so the
  // head is looked at again only from the third cycle after the summary.
  assign emit_allow = state == EMIT;

  // The wait for a run's search result lasts a whole transform, so the state
  // registers are clocked only when they can change.
  assign control_enable = head_pop
                        | ((state == HEAD) & head_valid)
                        | ((state == RUN) & search_active)
                        | ((state == EMIT) & search_done)
                        | ((state == SUMMARY) & ~full)
                        | (state == SETTLE1)
                        | (state == SETTLE2);

  clk_gate u_control_gate (
    .clk     (clk),
    .enable  (control_enable),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      state        <= HEAD;
      head_pop     <= 1'b0;
      result_taken <= 1'b0;
    end else begin
      head_pop     <= push_summary;
      result_taken <= push_summary & head_run;
      case (state)
        HEAD: begin
          if (head_valid) begin
            state <= head_run ? RUN : SUMMARY;
          end
        end
        RUN: begin
          if (search_active & (search_tag == head_tag)) begin
            state <= EMIT;
          end
        end
        EMIT: begin
          if (search_done) begin
            state <= SUMMARY;
          end
        end
        SUMMARY: begin
          if (~full) begin
            state <= SETTLE1;
          end
        end
        SETTLE1: begin
          state <= SETTLE2;
        end
        default: begin
          state <= HEAD;
        end
      endcase
    end
  end

  // REPORT WORDS
  assign detection_word = {1'b0, search_tag, det_zone, 4'd0, det_ta, 4'd0, search_exp, det_peak};

  assign summary_word = head_run
                      ? {1'b1, search_index_error, head_tag, head_lbt, head_gated, head_missing, head_mismatch,
                         search_count, search_exp, drop_count, search_floor}
                      : {1'b1, 1'b0, head_tag, head_lbt, head_gated, head_missing, head_mismatch,
                         7'd0, 5'd0, drop_count, 24'd0};

  assign det_ready      = ~full;
  assign push_detection = det_valid & ~full;
  assign push_summary   = (state == SUMMARY) & ~full;
  assign push           = push_detection | push_summary;
  assign push_word      = push_summary ? {1'b1, summary_word} : {1'b0, detection_word};

  // DROP COUNT
  // A pulse in the cycle of a summary push counts toward the next summary word
  assign drop_pulses = {2'd0, drop_desc} + {2'd0, drop_bin[0]} + {2'd0, drop_bin[1]}
                     + {2'd0, drop_bin[2]} + {2'd0, drop_bin[3]};
  assign drop_sum    = {1'b0, drop_count} + {6'd0, drop_pulses};

  clk_gate u_drop_gate (
    .clk     (clk),
    .enable  (drop_desc | (drop_bin != 4'd0) | push_summary),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (rst) begin
      drop_count <= 8'd0;
    end else if (push_summary) begin
      drop_count <= {5'd0, drop_pulses};
    end else begin
      drop_count <= drop_sum[8] ? 8'hFF : drop_sum[7:0];
    end
  end

  // REPORT QUEUE
  assign full   = count == 3'(DEPTH);
  assign filled = count != 3'd0;
  assign load   = ~rpt_valid | rpt_ready;
  assign pop    = load & filled;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    clk_gate u_entry_gate (
      .clk     (clk),
      .enable  (push & (write_pointer == 2'(k))),
      .reset   (rst),
      .test_en (scan_en),
      .gclk    (entry_clk[k])
    );

    logic [64:0] word;

    always_ff @(posedge entry_clk[k]) begin
      word <= push_word;
    end

    assign entry[k] = word;
  end

  clk_gate u_pointer_gate (
    .clk     (clk),
    .enable  (push | pop),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer  <= read_pointer + {1'b0, pop};
      count         <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // REPORT PORT REGISTERS
  clk_gate u_output_gate (
    .clk     (clk),
    .enable  (pop),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      rpt_last <= 1'b0;
      rpt_data <= 64'd0;
    end else begin
      rpt_last <= entry[read_pointer][64];
      rpt_data <= entry[read_pointer][63:0];
    end
  end

  clk_gate u_valid_gate (
    .clk     (clk),
    .enable  (rpt_valid | filled),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      rpt_valid <= 1'b0;
    end else begin
      rpt_valid <= port_open & (filled | ~load);
    end
  end

  // CHECKS
  // Also held off while the ports are closed, which covers the edges before the reset
  // stages have filled, when a simulation from a random state has rst low.
  emission_for_head: assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (port_open !== 1'b1)) !(det_valid) || (state == EMIT));

endmodule
