// Bin ingest, occasion alignment, ingest buffer control and the load stream of one antenna.
module ant_ingest (
  input  logic        clk,
  input  logic        rst,
  input  logic        checks_open,  // checks only: low until the partition's reset stage has filled
  input  logic        scan_en,

  // Bin stream
  input  logic        bin_valid,
  output logic        bin_ready,
  input  logic [31:0] bin_data,
  input  logic        bin_last,

  // Occasion announcement
  input  logic        occ_valid,
  output logic        occ_ready,
  input  logic [7:0]  occ_tag,
  input  logic        occ_lbt,
  input  logic [15:0] occ_floor,

  // Detection result
  output logic        det_valid,
  input  logic        det_ready,
  output logic [7:0]  det_tag,
  output logic        det_hit,
  output logic        det_missing,
  output logic        det_mismatch,

  // Run or skip decision
  input  logic        go_valid,
  output logic        go_ready,
  output logic        go_busy,
  input  logic [7:0]  go_tag,
  input  logic        go_run,
  input  logic        go_zero,
  input  logic [9:0]  go_uinv,

  // Ingest memory
  output logic        mem_enable,
  output logic        mem_write,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata,

  // Energy detector
  output logic        energy_start,
  output logic        energy_valid,
  output logic [31:0] energy_sample,
  output logic        energy_finish,
  output logic [15:0] energy_floor,
  input  logic        energy_done,
  input  logic        energy_hit,

  // Reference generator
  output logic        zc_start,
  output logic        zc_run,
  output logic [9:0]  zc_uinv,

  // Load stream
  input  logic        load_ready,
  output logic        load_start,
  output logic        load_valid,
  output logic [31:0] load_bin
);

  localparam logic [9:0] LAST_BIN = 10'd570;
  localparam logic [8:0] OCCASION_WORDS = 9'd286;
  localparam logic [9:0] BUFFER_WORDS = 10'd512;
  localparam logic [9:0] LAST_READ_REQUEST = 10'd570;
  localparam logic [9:0] FIRST_BIN_CYCLE = 10'd3;
  localparam logic [9:0] LAST_BIN_CYCLE = 10'd573;
  localparam logic [9:0] LAST_LOAD_CYCLE = 10'd574;

  typedef enum logic [2:0] {
    HEADER,    // next word is a header
    STORE,     // bins of the announced occasion
    EXCESS,    // bins beyond the 571st
    PAD,       // zero words after a short burst
    FINISH,    // waiting for the energy result and a free result register
    SENT,      // result sent, occasion still open
    DISCARD    // dropping a burst through its last word
  } ingest_state_t;

  // CLOCKS
  logic        phase_gclk;
  logic        bin_entry0_gclk;
  logic        bin_entry1_gclk;
  logic        bin_control_gclk;
  logic        occ_data_gclk;
  logic        occ_control_gclk;
  logic        det_data_gclk;
  logic        det_control_gclk;
  logic        go_data_gclk;
  logic        decision_gclk;
  logic        ingest_gclk;
  logic        half_gclk;
  logic        stored_gclk;
  logic        undecided_gclk;
  logic        pointer_gclk;
  logic        request_gclk;
  logic        wdata_gclk;
  logic        load_gclk;
  logic        capture_gclk;

  // REGISTERS
  logic        phase;                  // 0: load slot, 1: ingest write slot

  logic [32:0] bin_entry0;             // {last, data}
  logic [32:0] bin_entry1;
  logic        bin_write_select;
  logic        bin_read_select;
  logic [1:0]  bin_count;

  logic        ann_valid;              // an occasion is announced and open
  logic [7:0]  ann_tag;
  logic        ann_lbt;
  logic [15:0] ann_floor;

  logic        det_open;               // the result register holds the open occasion's word
  logic        det_taken;              // that word was accepted, the occasion not yet closed

  logic [7:0]  go_tag_q;
  logic        go_run_q;
  logic        go_zero_q;
  logic [9:0]  go_uinv_q;
  logic        go_pending;
  logic        run_pending;
  logic        run_zero;

  ingest_state_t state;
  logic [9:0]  bin_index;
  logic [8:0]  word_count;             // words taken by the open occasion
  logic [8:0]  open_base;              // first word of the open occasion
  logic        mismatch;
  logic [31:0] half_word;              // even bin waiting for its odd partner

  logic        stored_valid;           // a closed occasion holds words, no decision yet
  logic [7:0]  stored_tag;
  logic [1:0]  undecided;              // occasions closed by their result, no decision yet

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [9:0]  used_words;
  logic        hold_valid;             // mem_wdata holds a word not yet written

  logic        load_zero;
  logic [9:0]  load_count;             // cycles since load_start, 0 when idle
  logic        read_issued;
  logic [63:0] read_word;

  // NEXT STATE AND CONTROL
  logic        bin_push;
  logic        bin_pop;
  logic [1:0]  bin_count_next;
  logic        bin_ready_next;
  logic        head_valid;
  logic [32:0] head_word;
  logic        head_last;
  logic [31:0] head_data;
  logic [7:0]  tag_difference;
  logic        tag_equal;
  logic        tag_older;

  logic        occ_accept;
  logic        ann_valid_next;

  logic        det_load;
  logic        det_load_missing;
  logic        det_accept;
  logic        det_valid_next;
  logic        det_open_next;
  logic        det_taken_next;

  logic        go_accept;
  logic        match_open;
  logic        match_stored;
  logic        open_complete;
  logic        open_full;
  logic        run_data;
  logic        free_stored;
  logic        free_open;
  logic        close_by_go;
  logic        close_by_det;
  logic        close;
  logic        fill_wait_next;
  logic        run_pending_next;
  logic        run_zero_next;
  logic        go_busy_next;
  logic        go_ready_next;

  ingest_state_t state_next;
  logic [9:0]  bin_index_next;
  logic        mismatch_next;
  logic        half_load;
  logic        word_done;
  logic        write_now;
  logic        hold_free;
  logic        can_complete;
  logic        complete;
  logic [63:0] complete_word;
  logic        ingest_enable;

  logic        store_open;
  logic        stored_valid_next;
  logic        go_older;
  logic [1:0]  undecided_next;

  logic [8:0]  write_pointer_next;
  logic [8:0]  read_pointer_next;
  logic [9:0]  used_words_next;
  logic        hold_valid_next;
  logic        pointer_enable;

  logic        mem_enable_next;
  logic        mem_write_next;
  logic [8:0]  mem_addr_next;
  logic        request_enable;

  logic        load_running;
  logic        load_start_next;
  logic [9:0]  load_count_next;
  logic        read_request;
  logic        load_valid_next;
  logic [31:0] load_bin_next;
  logic        load_enable;
  logic        decision_enable;

  // FREE-RUNNING PHASE
  clk_gate u_phase_gate (
    .clk     (clk),
    .enable  (1'b1),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (phase_gclk)
  );

  always_ff @(posedge phase_gclk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // BIN SKID BUFFER
  assign bin_push = bin_valid & bin_ready;
  assign head_valid = bin_count != 2'd0;
  assign head_word = bin_read_select ? bin_entry1 : bin_entry0;
  assign head_last = head_word[32];
  assign head_data = head_word[31:0];
  assign bin_count_next = bin_count + {1'b0, bin_push} - {1'b0, bin_pop};
  assign bin_ready_next = bin_count_next != 2'd2;

  clk_gate u_bin_entry0_gate (
    .clk     (clk),
    .enable  (bin_push & ~bin_write_select),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (bin_entry0_gclk)
  );

  clk_gate u_bin_entry1_gate (
    .clk     (clk),
    .enable  (bin_push & bin_write_select),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (bin_entry1_gclk)
  );

  clk_gate u_bin_control_gate (
    .clk     (clk),
    .enable  (bin_push | bin_pop | (bin_ready != bin_ready_next)),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (bin_control_gclk)
  );

  always_ff @(posedge bin_entry0_gclk) begin
    bin_entry0 <= {bin_last, bin_data};
  end

  always_ff @(posedge bin_entry1_gclk) begin
    bin_entry1 <= {bin_last, bin_data};
  end

  always_ff @(posedge bin_control_gclk) begin
    if (rst) begin
      bin_write_select <= 1'b0;
      bin_read_select <= 1'b0;
      bin_count <= 2'd0;
      bin_ready <= 1'b0;
    end else begin
      bin_write_select <= bin_write_select ^ bin_push;
      bin_read_select <= bin_read_select ^ bin_pop;
      bin_count <= bin_count_next;
      bin_ready <= bin_ready_next;
    end
  end

  // OCCASION ANNOUNCEMENT
  assign occ_accept = occ_valid & occ_ready;
  assign ann_valid_next = occ_accept | (ann_valid & ~close);

  clk_gate u_occ_data_gate (
    .clk     (clk),
    .enable  (occ_accept),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (occ_data_gclk)
  );

  clk_gate u_occ_control_gate (
    .clk     (clk),
    .enable  (occ_accept | close | (occ_ready == ann_valid_next)),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (occ_control_gclk)
  );

  always_ff @(posedge occ_data_gclk) begin
    ann_tag <= occ_tag;
    ann_lbt <= occ_lbt;
    ann_floor <= occ_floor;
  end

  always_ff @(posedge occ_control_gclk) begin
    if (rst) begin
      ann_valid <= 1'b0;
      occ_ready <= 1'b0;
    end else begin
      ann_valid <= ann_valid_next;
      occ_ready <= ~ann_valid_next;
    end
  end

  // DECISION
  assign go_accept = go_valid & go_ready;
  assign match_open = ann_valid & (go_tag_q == ann_tag);
  assign match_stored = stored_valid & (go_tag_q == stored_tag);
  assign open_complete = state == SENT;
  assign open_full = open_complete & (word_count == OCCASION_WORDS);
  assign run_data = go_run_q & ~go_zero_q & (match_stored | (match_open & open_full));
  assign free_stored = go_pending & match_stored & ~run_data;
  assign free_open = go_pending & match_open & ~run_data;
  assign close_by_go = go_pending & match_open;
  assign close_by_det = det_taken & det_open & open_complete & ~close_by_go;
  assign close = close_by_go | close_by_det;

  // A short burst's result is accepted while its zero fill runs. No decision for the open
  // occasion may arrive before the fill ends, so go_ready falls at the end of the cycle after
  // the transfer, in which the gate sends nothing, and stays low until the fill ends. It does
  // so only while no older occasion waits for its decision, since the gate decides that one
  // first, and its decision may free the space that the fill waits for.
  assign fill_wait_next = det_taken & det_open_next & (state_next != SENT) & (undecided_next == 2'd0);

  assign run_pending_next = (go_pending & go_run_q) | (run_pending & ~load_start_next);
  assign run_zero_next = go_pending ? ~run_data : run_zero;
  // go_busy is high while the partition takes a decision and loads, which is the only time that
  // the gate's counts stand still; go_ready is low then and during a zero fill.
  assign go_busy_next = go_accept | run_pending_next | load_start_next | (load_count_next != 10'd0);
  assign go_ready_next = ~(go_busy_next | fill_wait_next);
  assign decision_enable = go_accept | go_pending | load_start_next | load_running | (go_ready != go_ready_next) | (go_busy != go_busy_next);

  clk_gate u_go_data_gate (
    .clk     (clk),
    .enable  (go_accept),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (go_data_gclk)
  );

  clk_gate u_decision_gate (
    .clk     (clk),
    .enable  (decision_enable),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (decision_gclk)
  );

  always_ff @(posedge go_data_gclk) begin
    go_tag_q <= go_tag;
    go_run_q <= go_run;
    go_zero_q <= go_zero;
    go_uinv_q <= go_uinv;
  end

  always_ff @(posedge decision_gclk) begin
    if (rst) begin
      go_pending <= 1'b0;
      run_pending <= 1'b0;
      run_zero <= 1'b1;
      go_ready <= 1'b0;
      go_busy <= 1'b0;
    end else begin
      go_pending <= go_accept;
      run_pending <= run_pending_next;
      run_zero <= run_zero_next;
      go_ready <= go_ready_next;
      go_busy <= go_busy_next;
    end
  end

  assign zc_uinv = go_uinv_q;

  // DETECTION RESULT
  assign det_accept = det_valid & det_ready;
  assign det_valid_next = det_load | (det_valid & ~det_ready);
  assign det_open_next = det_load | (det_open & ~close);
  assign det_taken_next = (det_accept & det_open) | (det_taken & ~close);

  clk_gate u_det_data_gate (
    .clk     (clk),
    .enable  (det_load),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (det_data_gclk)
  );

  clk_gate u_det_control_gate (
    .clk     (clk),
    .enable  (det_load | det_valid | det_taken | close),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (det_control_gclk)
  );

  always_ff @(posedge det_data_gclk) begin
    if (rst) begin
      det_tag <= 8'd0;
      det_hit <= 1'b0;
      det_missing <= 1'b0;
      det_mismatch <= 1'b0;
    end else begin
      det_tag <= ann_tag;
      det_hit <= ann_lbt & energy_hit & ~det_load_missing;
      det_missing <= det_load_missing;
      det_mismatch <= mismatch;
    end
  end

  always_ff @(posedge det_control_gclk) begin
    if (rst) begin
      det_valid <= 1'b0;
      det_open <= 1'b0;
      det_taken <= 1'b0;
    end else begin
      det_valid <= det_valid_next;
      det_open <= det_open_next;
      det_taken <= det_taken_next;
    end
  end

  // INGEST SEQUENCE
  assign tag_difference = head_data[7:0] - ann_tag;
  assign tag_equal = tag_difference == 8'd0;
  assign tag_older = tag_difference[7];
  assign word_done = bin_index[0] | head_last | (bin_index == LAST_BIN);
  assign write_now = mem_enable & mem_write;
  assign hold_free = ~hold_valid | write_now;
  assign can_complete = hold_free & (used_words != BUFFER_WORDS);

  always_comb begin
    state_next = state;
    bin_index_next = bin_index;
    mismatch_next = mismatch;
    bin_pop = 1'b0;
    half_load = 1'b0;
    complete = 1'b0;
    complete_word = {head_data, 32'd0};
    det_load = 1'b0;
    det_load_missing = 1'b0;
    energy_start = 1'b0;
    energy_valid = 1'b0;
    energy_finish = 1'b0;

    // Decision processing owns the cycle
    if (!go_pending) begin
      case (state)
        HEADER: begin
          if (head_valid && ann_valid) begin
            if (tag_equal) begin
              bin_pop = 1'b1;
              bin_index_next = 10'd0;
              energy_start = ann_lbt;
              if (head_last) begin
                mismatch_next = 1'b1;
                energy_finish = ann_lbt;
                state_next = ann_lbt ? PAD : FINISH;
              end else begin
                state_next = STORE;
              end
            end else if (tag_older) begin
              bin_pop = 1'b1;
              mismatch_next = 1'b1;
              if (!head_last) begin
                state_next = DISCARD;
              end
            end else if (!det_valid) begin
              det_load = 1'b1;
              det_load_missing = 1'b1;
              state_next = SENT;
            end
          end
        end

        STORE: begin
          if (head_valid && (!ann_lbt || !word_done || can_complete)) begin
            bin_pop = 1'b1;
            bin_index_next = bin_index + 10'd1;
            energy_valid = ann_lbt;
            half_load = ann_lbt & ~bin_index[0];
            complete = ann_lbt & word_done;
            if (bin_index[0]) begin
              complete_word = {half_word, head_data};
            end
            if (head_last) begin
              mismatch_next = mismatch | (bin_index != LAST_BIN);
              energy_finish = ann_lbt;
              if (ann_lbt && (word_count != OCCASION_WORDS - 9'd1)) begin
                state_next = PAD;
              end else begin
                state_next = FINISH;
              end
            end else if (bin_index == LAST_BIN) begin
              mismatch_next = 1'b1;
              energy_finish = ann_lbt;
              state_next = EXCESS;
            end
          end
        end

        EXCESS: begin
          if (head_valid) begin
            bin_pop = 1'b1;
            if (head_last) begin
              state_next = FINISH;
            end
          end
        end

        // The result leaves when the burst is measured, as for a full burst
        PAD: begin
          complete_word = 64'd0;
          if (can_complete) begin
            complete = 1'b1;
            if (word_count == OCCASION_WORDS - 9'd1) begin
              state_next = FINISH;
            end
          end
          if (energy_done && !det_valid && !det_open) begin
            det_load = 1'b1;
          end
        end

        FINISH: begin
          if (det_open && !hold_valid) begin
            state_next = SENT;
          end else if ((!ann_lbt || energy_done) && !hold_valid && !det_valid) begin
            det_load = 1'b1;
            state_next = SENT;
          end
        end

        // Left only when the occasion closes
        SENT: begin
          state_next = SENT;
        end

        DISCARD: begin
          if (head_valid) begin
            bin_pop = 1'b1;
            if (head_last) begin
              state_next = HEADER;
            end
          end
        end

        default: begin
          state_next = HEADER;
        end
      endcase
    end

    // Closing the open occasion
    if (close_by_det) begin
      state_next = HEADER;
    end
    if (close_by_go) begin
      if ((state == STORE) || (state == EXCESS)) begin
        state_next = DISCARD;
      end else if (state != DISCARD) begin
        state_next = HEADER;
      end
    end
  end

  assign energy_sample = head_data;
  assign energy_floor = ann_floor;
  assign ingest_enable = bin_pop | complete | occ_accept | (state_next != state);

  clk_gate u_ingest_gate (
    .clk     (clk),
    .enable  (ingest_enable),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (ingest_gclk)
  );

  clk_gate u_half_gate (
    .clk     (clk),
    .enable  (half_load),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (half_gclk)
  );

  // A new occasion starts at the word after the previous one; the buffer is quiet then.
  always_ff @(posedge ingest_gclk) begin
    if (rst) begin
      state <= HEADER;
      bin_index <= 10'd0;
      word_count <= 9'd0;
      open_base <= 9'd0;
      mismatch <= 1'b0;
    end else if (occ_accept) begin
      state <= state_next;
      bin_index <= bin_index_next;
      word_count <= 9'd0;
      open_base <= write_pointer;
      mismatch <= 1'b0;
    end else begin
      state <= state_next;
      bin_index <= bin_index_next;
      word_count <= word_count + {8'd0, complete};
      mismatch <= mismatch_next;
    end
  end

  always_ff @(posedge half_gclk) begin
    half_word <= head_data;
  end

  // STORED OCCASION
  // Only an occasion that keeps its words takes the tag. One closed without words (LBT not
  // clear, missing) must not relabel the stored words, whose decision may still be on its way.
  assign store_open = close_by_det & open_full;
  assign stored_valid_next = store_open | (stored_valid & ~(go_pending & match_stored));

  clk_gate u_stored_gate (
    .clk     (clk),
    .enable  (store_open | go_pending),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (stored_gclk)
  );

  always_ff @(posedge stored_gclk) begin
    if (rst) begin
      stored_valid <= 1'b0;
      stored_tag <= 8'd0;
    end else begin
      stored_valid <= stored_valid_next;
      if (store_open) begin
        stored_tag <= ann_tag;
      end
    end
  end

  // UNDECIDED OCCASIONS
  // Decisions arrive in the order of the occasions. Every occasion before the open one is
  // closed, by its decision or by its result, so a decision that does not match the open
  // occasion is that of the oldest one closed by its result. At most three wait: two results
  // in the gate's receiver and the one that the gate is deciding or has just sent.
  assign go_older = go_pending & ~match_open;
  assign undecided_next = undecided + {1'b0, close_by_det} - {1'b0, go_older};

  clk_gate u_undecided_gate (
    .clk     (clk),
    .enable  (close_by_det | go_pending),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (undecided_gclk)
  );

  always_ff @(posedge undecided_gclk) begin
    if (rst) begin
      undecided <= 2'd0;
    end else begin
      undecided <= undecided_next;
    end
  end

  // BUFFER POINTERS
  // A skip frees a stored occasion from the read side; an open occasion is the newest
  // in the buffer, so its words are freed by moving the write pointer back.
  always_comb begin
    read_pointer_next = read_pointer + {8'd0, read_request};
    used_words_next = used_words + {9'd0, complete} - {9'd0, read_request};
    write_pointer_next = write_pointer + {8'd0, write_now};
    hold_valid_next = complete | (hold_valid & ~write_now);
    if (free_stored) begin
      read_pointer_next = read_pointer + OCCASION_WORDS;
      used_words_next = used_words - {1'b0, OCCASION_WORDS};
    end
    if (free_open) begin
      used_words_next = used_words - {1'b0, word_count};
      write_pointer_next = open_base;
      hold_valid_next = 1'b0;
    end
  end

  assign pointer_enable = complete | write_now | read_request | free_stored | free_open;

  clk_gate u_pointer_gate (
    .clk     (clk),
    .enable  (pointer_enable),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (pointer_gclk)
  );

  always_ff @(posedge pointer_gclk) begin
    if (rst) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      used_words <= 10'd0;
      hold_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      used_words <= used_words_next;
      hold_valid <= hold_valid_next;
    end
  end

  // MEMORY PORT
  // The request registers hold the access of the next cycle: a load read when that
  // cycle has phase 0, the held word's write when it has phase 1.
  always_comb begin
    if (phase) begin
      mem_enable_next = read_request;
      mem_write_next = 1'b0;
      mem_addr_next = read_pointer;
    end else begin
      mem_enable_next = hold_valid_next;
      mem_write_next = 1'b1;
      mem_addr_next = write_pointer;
    end
  end

  assign request_enable = mem_enable_next | mem_enable;

  clk_gate u_request_gate (
    .clk     (clk),
    .enable  (request_enable),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (request_gclk)
  );

  clk_gate u_wdata_gate (
    .clk     (clk),
    .enable  (complete),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (wdata_gclk)
  );

  always_ff @(posedge request_gclk) begin
    if (rst) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_addr <= 9'd0;
    end else begin
      mem_enable <= mem_enable_next;
      mem_write <= mem_write_next;
      mem_addr <= mem_addr_next;
    end
  end

  always_ff @(posedge wdata_gclk) begin
    mem_wdata <= complete_word;
  end

  // LOAD SEQUENCE
  // load_start leaves in a phase 1 cycle so that word j is read in the phase 0 cycle
  // 1 + 2j after it; its bins 2j and 2j + 1 leave 4 + 2j and 5 + 2j cycles after it.
  assign load_running = load_start | (load_count != 10'd0);
  assign load_start_next = run_pending & load_ready & ~phase & ~load_running;
  assign read_request = ~load_zero & (load_start | ((load_count != 10'd0) & ~load_count[0] & (load_count <= LAST_READ_REQUEST)));
  assign load_valid_next = (load_count >= FIRST_BIN_CYCLE) & (load_count <= LAST_BIN_CYCLE);

  always_comb begin
    load_count_next = 10'd0;
    if (load_start) begin
      load_count_next = 10'd1;
    end else if ((load_count != 10'd0) && (load_count != LAST_LOAD_CYCLE)) begin
      load_count_next = load_count + 10'd1;
    end
  end

  always_comb begin
    if (load_zero) begin
      load_bin_next = 32'd0;
    end else if (load_count[0]) begin
      load_bin_next = read_word[63:32];
    end else begin
      load_bin_next = read_word[31:0];
    end
  end

  assign load_enable = load_start_next | load_running;
  assign zc_start = load_start;
  assign zc_run = load_running;

  clk_gate u_load_gate (
    .clk     (clk),
    .enable  (load_enable),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (load_gclk)
  );

  clk_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_issued),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (capture_gclk)
  );

  always_ff @(posedge load_gclk) begin
    if (rst) begin
      load_start <= 1'b0;
      load_zero <= 1'b1;
      load_count <= 10'd0;
      read_issued <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      load_start <= load_start_next;
      if (load_start_next) begin
        load_zero <= run_zero;
      end
      load_count <= load_count_next;
      read_issued <= mem_enable & ~mem_write;
      load_valid <= load_valid_next;
    end
  end

  always_ff @(posedge load_gclk) begin
    load_bin <= load_bin_next;
  end

  // Ingest memory output register
  always_ff @(posedge capture_gclk) begin
    read_word <= mem_rdata;
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (checks_open !== 1'b1)) !(read_request) || (phase));
  assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (checks_open !== 1'b1)) !(load_start) || (load_ready));
  assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (checks_open !== 1'b1)) used_words <= BUFFER_WORDS);
  assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (checks_open !== 1'b1)) !(occ_accept) || (!hold_valid));
  assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (checks_open !== 1'b1)) !(store_open) || (!stored_valid));
  assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (checks_open !== 1'b1)) !((go_pending && match_open)) || ((undecided == 2'd0)));
  assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (checks_open !== 1'b1)) !(go_older) || ((undecided != 2'd0)));
  assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (checks_open !== 1'b1)) !((close_by_det && !go_older)) || ((undecided != 2'd3)));
  assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (checks_open !== 1'b1)) !((go_pending && match_open && go_run_q && !go_zero_q)) || (open_complete));
  assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (checks_open !== 1'b1)) !((go_pending && match_open && run_data)) || ((read_pointer == open_base)));
  assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (checks_open !== 1'b1)) !((go_pending && run_data)) || ((used_words >= {1'b0, OCCASION_WORDS})));

endmodule
