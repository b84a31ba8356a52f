// Occasion table: circular store of occasion records with their positions.
module top_occ_table #(
  parameter int OCC_RECORDS = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             port_open,  // checks only: low until the reset stages have filled

  // record write from the decoder
  input  logic             write_valid,
  input  logic [7:0]       write_tag,
  input  logic             write_lbt,
  input  logic [9:0]       write_uinv,
  input  logic [3:0]       write_ncs,
  input  logic [15:0]      write_floor,
  input  logic [7:0]       write_factor,
  input  logic [3:0]       write_mask,
  output logic             full,
  output logic             full_next,

  // announcement to the partitions
  output logic [3:0]       occ_valid,
  input  logic [3:0]       occ_ready,
  output logic [3:0][7:0]  occ_tag,
  output logic [3:0]       occ_lbt,
  output logic [3:0][15:0] occ_floor,

  // gate position
  output logic             gate_valid,
  output logic             gate_announced,
  output logic [7:0]       gate_tag,
  output logic             gate_lbt,
  output logic [9:0]       gate_uinv,
  output logic [3:0]       gate_ncs,
  output logic [7:0]       gate_factor,
  output logic [3:0]       gate_mask,
  input  logic             gate_advance,
  input  logic             gate_run,
  input  logic             gate_gated,
  input  logic [3:0]       gate_missing,
  input  logic [3:0]       gate_mismatch,

  // head position
  output logic             head_valid,
  output logic [7:0]       head_tag,
  output logic             head_lbt,
  output logic             head_run,
  output logic             head_gated,
  output logic [3:0]       head_missing,
  output logic [3:0]       head_mismatch,
  input  logic             head_pop
);

  // A position is a record index with a phase bit that flips at every wrap,
  // so equal indices with different phases mean a whole table between them.
  localparam int INDEX_BITS  = $clog2(OCC_RECORDS);
  localparam int DESC_BITS   = 51;
  localparam int RESULT_BITS = 10;

  typedef logic [INDEX_BITS:0] position_t;

  function automatic position_t advance(input position_t position);
    if (position[INDEX_BITS-1:0] == INDEX_BITS'(OCC_RECORDS - 1)) begin
      return {~position[INDEX_BITS], {INDEX_BITS{1'b0}}};
    end
    return position + 1'b1;
  endfunction

  logic [DESC_BITS-1:0]   descriptor [OCC_RECORDS];
  logic [RESULT_BITS-1:0] result [OCC_RECORDS];

  position_t tail;
  position_t head;
  position_t gate;
  position_t announce [4];

  position_t tail_next;
  position_t head_next;

  logic [INDEX_BITS-1:0] tail_index;
  logic [INDEX_BITS-1:0] gate_index;
  logic [INDEX_BITS-1:0] head_index;
  logic [INDEX_BITS-1:0] announce_index;

  logic [DESC_BITS-1:0]   write_word;
  logic [RESULT_BITS-1:0] head_result;

  logic [3:0] need;
  logic [3:0] load;
  logic [3:0] transfer;
  logic [3:0] announced;

  logic gclk_tail;
  logic gclk_head;
  logic gclk_gate;

  assign tail_index = tail[INDEX_BITS-1:0];
  assign gate_index = gate[INDEX_BITS-1:0];
  assign head_index = head[INDEX_BITS-1:0];

  // RECORDS
  // descriptor bits: tag [50:43], LBT [42], uinv [41:32], Ncs [31:28], floor [27:12], factor [11:4], mask [3:0]
  assign write_word = {write_tag, write_lbt, write_uinv, write_ncs, write_floor, write_factor, write_mask};

  for (genvar k = 0; k < OCC_RECORDS; k++) begin : g_record
    logic                   gclk_descriptor;
    logic                   gclk_result;
    logic [DESC_BITS-1:0]   stored_descriptor;
    logic [RESULT_BITS-1:0] stored_result;

    clk_gate u_gate_descriptor (
      .clk     (clk),
      .enable  (write_valid & (tail_index == INDEX_BITS'(k))),
      .reset   (rst),
      .test_en (scan_en),
      .gclk    (gclk_descriptor)
    );

    clk_gate u_gate_result (
      .clk     (clk),
      .enable  (gate_advance & (gate_index == INDEX_BITS'(k))),
      .reset   (rst),
      .test_en (scan_en),
      .gclk    (gclk_result)
    );

    always_ff @(posedge gclk_descriptor) begin
      stored_descriptor <= write_word;
    end

    always_ff @(posedge gclk_result) begin
      stored_result <= {gate_run, gate_gated, gate_missing, gate_mismatch};
    end

    assign descriptor[k] = stored_descriptor;
    assign result[k]     = stored_result;
  end

  // TAIL AND FULL
  assign tail_next = write_valid ? advance(tail) : tail;
  assign head_next = head_pop ? advance(head) : head;
  assign full      = (tail[INDEX_BITS-1:0] == head[INDEX_BITS-1:0]) & (tail[INDEX_BITS] != head[INDEX_BITS]);
  assign full_next = (tail_next[INDEX_BITS-1:0] == head_next[INDEX_BITS-1:0]) & (tail_next[INDEX_BITS] != head_next[INDEX_BITS]);

  clk_gate u_gate_tail (
    .clk     (clk),
    .enable  (write_valid),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (gclk_tail)
  );

  always_ff @(posedge gclk_tail) begin
    if (rst) begin
      tail <= '0;
    end else begin
      tail <= tail_next;
    end
  end

  // ANNOUNCEMENT
  // One shared read serves the four partitions, the lowest waiting one first.
  always_comb begin
    for (int A = 0; A < 4; A++) begin
      need[A] = ~occ_valid[A] & (announce[A] != tail);
    end
  end

  always_comb begin
    load = '0;
    for (int A = 0; A < 4; A++) begin
      if (need[A] && load == 4'd0) begin
        load[A] = 1'b1;
      end
    end
  end

  always_comb begin
    announce_index = '0;
    for (int A = 0; A < 4; A++) begin
      if (load[A]) begin
        announce_index = announce[A][INDEX_BITS-1:0];
      end
    end
  end

  assign transfer = occ_valid & occ_ready;

  for (genvar A = 0; A < 4; A++) begin : g_announce
    logic        gclk_position;
    logic        gclk_offer;
    position_t   position;
    logic        offer_valid;
    logic [7:0]  offer_tag;
    logic        offer_lbt;
    logic [15:0] offer_floor;

    clk_gate u_gate_position (
      .clk     (clk),
      .enable  (transfer[A]),
      .reset   (rst),
      .test_en (scan_en),
      .gclk    (gclk_position)
    );

    always_ff @(posedge gclk_position) begin
      if (rst) begin
        position <= '0;
      end else begin
        position <= advance(position);
      end
    end

    clk_gate u_gate_offer (
      .clk     (clk),
      .enable  (load[A] | transfer[A]),
      .reset   (rst),
      .test_en (scan_en),
      .gclk    (gclk_offer)
    );

    always_ff @(posedge gclk_offer) begin
      if (rst) begin
        offer_valid <= 1'b0;
      end else begin
        offer_valid <= load[A];
      end
    end

    always_ff @(posedge gclk_offer) begin
      offer_tag   <= descriptor[announce_index][50:43];
      offer_lbt   <= descriptor[announce_index][42];
      offer_floor <= descriptor[announce_index][27:12];
    end

    assign announce[A]  = position;
    assign occ_valid[A] = offer_valid;
    assign occ_tag[A]   = offer_tag;
    assign occ_lbt[A]   = offer_lbt;
    assign occ_floor[A] = offer_floor;
    assign announced[A] = position != gate;
  end

  // GATE POSITION
  assign gate_valid     = gate != tail;
  assign gate_announced = &announced;
  assign gate_tag       = descriptor[gate_index][50:43];
  assign gate_lbt       = descriptor[gate_index][42];
  assign gate_uinv      = descriptor[gate_index][41:32];
  assign gate_ncs       = descriptor[gate_index][31:28];
  assign gate_factor    = descriptor[gate_index][11:4];
  assign gate_mask      = descriptor[gate_index][3:0];

  clk_gate u_gate_gate (
    .clk     (clk),
    .enable  (gate_advance),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (gclk_gate)
  );

  always_ff @(posedge gclk_gate) begin
    if (rst) begin
      gate <= '0;
    end else begin
      gate <= advance(gate);
    end
  end

  // HEAD POSITION
  assign head_valid    = head != gate;
  assign head_result   = result[head_index];
  assign head_tag      = descriptor[head_index][50:43];
  assign head_lbt      = descriptor[head_index][42];
  assign head_run      = head_result[9];
  assign head_gated    = head_result[8];
  assign head_missing  = head_result[7:4];
  assign head_mismatch = head_result[3:0];

  clk_gate u_gate_head (
    .clk     (clk),
    .enable  (head_pop),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (gclk_head)
  );

  always_ff @(posedge gclk_head) begin
    if (rst) begin
      head <= '0;
    end else begin
      head <= head_next;
    end
  end

  // CHECKS
  // They stay off while the reset stages still hold unknown values after power-up
  write_into_full : assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (port_open !== 1'b1)) ~write_valid | ~full);
  advance_without_record : assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (port_open !== 1'b1)) ~gate_advance | (gate_valid & gate_announced));
  pop_undecided : assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (port_open !== 1'b1)) ~head_pop | head_valid);

endmodule
