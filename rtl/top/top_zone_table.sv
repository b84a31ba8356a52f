// Table of the 64 zone peaks of one search, held for the sidelobe sweeps: per zone the level
// lg of its peak, the peak's index and its timing advance. A write takes one cycle in its
// register and reaches the entry at the next edge; a read is combinational.
module top_zone_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [5:0]  write_zone,
  input  logic [31:0] write_peak,
  input  logic [9:0]  write_index,
  input  logic [3:0]  write_ta,

  input  logic [5:0]  read_zone,
  output logic [7:0]  read_level,
  output logic [9:0]  read_index,
  output logic [3:0]  read_ta
);

  logic        write_clk;
  logic [4:0]  exponent;
  logic [31:0] aligned;
  logic [7:0]  level;

  logic        held_valid;
  logic [5:0]  held_zone;
  logic [7:0]  held_level;
  logic [9:0]  held_index;
  logic [3:0]  held_ta;

  logic [63:0][7:0] entry_level;
  logic [63:0][9:0] entry_index;
  logic [63:0][3:0] entry_ta;

  // LEVEL
  // lg(x) = 8 * (position of the leading one) + the three bits below it, and lg(0) = 0
  always_comb begin
    exponent = 5'd0;
    for (int b = 1; b < 32; b++) begin
      if (write_peak[b]) begin
        exponent = 5'(b);
      end
    end
  end

  assign aligned = write_peak << (5'd31 - exponent);
  assign level   = {exponent, aligned[30:28]};

  // WRITE REGISTER
  clk_gate u_write_gate (
    .clk     (clk),
    .enable  (write_valid | held_valid),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= write_valid;
    end
    held_zone  <= write_zone;
    held_level <= level;
    held_index <= write_index;
    held_ta    <= write_ta;
  end

  // ENTRIES, one clock gate each, opened by the write of its zone
  for (genvar v = 0; v < 64; v++) begin : g_entry
    logic entry_clk;

    clk_gate u_entry_gate (
      .clk     (clk),
      .enable  (held_valid & (held_zone == 6'(v))),
      .reset   (rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_level[v] <= held_level;
      entry_index[v] <= held_index;
      entry_ta[v]    <= held_ta;
    end
  end

  // READ
  assign read_level = entry_level[read_zone];
  assign read_index = entry_index[read_zone];
  assign read_ta    = entry_ta[read_zone];

endmodule
