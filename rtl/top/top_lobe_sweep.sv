// Sidelobe test of the zone peaks, one zone a cycle in index order: a sweep to the left
// (increasing index) or to the right (decreasing index). For each of the four lines of the
// attenuation g(d) = min(a + b * d) it keeps the largest u = 16 lg + b * i and the largest
// w = 16 lg + b * (1023 - i) of the zones swept so far. A zone is explained when, for some
// line, u + a (or w + a + 1024 b, across the end of the profile) is at most the largest u
// (or w) of the zones before it, to the left; to the right the roles of u and w change.
module top_lobe_sweep (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,

  input  logic        clear,       // empties the maxima: the first zone of a sweep follows
  input  logic        load,        // a zone enters
  input  logic        load_left,   // 1 for the sweep to the left, 0 to the right
  input  logic [5:0]  load_zone,
  input  logic [7:0]  load_level,
  input  logic [9:0]  load_index,
  input  logic [3:0]  load_ta,

  output logic        zone_valid,
  output logic        zone_left,
  output logic [5:0]  zone,
  output logic [9:0]  zone_index,
  output logic [3:0]  zone_ta,
  output logic        explained
);

  // Lines of the attenuation in 1/128 of a binary order: offsets a and slopes b = 2^shift
  localparam logic [10:0] OFFSET [4] = '{11'd41, 11'd560, 11'd1080, 11'd1501};
  localparam int          SHIFT  [4] = '{6, 4, 2, 0};

  logic        zone_clk;
  logic        maxima_clk;
  logic [7:0]  level;
  logic [9:0]  mirror;
  logic [3:0]  line_explained;

  logic [16:0] up     [4];
  logic [16:0] down   [4];
  logic [17:0] up_c   [4];
  logic [17:0] down_c [4];
  logic [16:0] up_max   [4];
  logic [16:0] down_max [4];

  // ZONE REGISTER
  clk_gate u_zone_gate (
    .clk     (clk),
    .enable  (advance & (load | zone_valid)),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (zone_clk)
  );

  always_ff @(posedge zone_clk) begin
    if (rst) begin
      zone_valid <= 1'b0;
    end else begin
      zone_valid <= load;
    end
    zone_left  <= load_left;
    zone       <= load_zone;
    level      <= load_level;
    zone_index <= load_index;
    zone_ta    <= load_ta;
  end

  assign mirror = ~zone_index;

  // LINES
  for (genvar k = 0; k < 4; k++) begin : g_line
    logic [17:0] across;

    assign across    = 18'd1024 << SHIFT[k];
    assign up[k]     = {5'd0, level, 4'd0} + (17'(zone_index) << SHIFT[k]);
    assign down[k]   = {5'd0, level, 4'd0} + (17'(mirror) << SHIFT[k]);
    assign up_c[k]   = {1'b0, up[k]} + {7'd0, OFFSET[k]} + (zone_left ? 18'd0 : across);
    assign down_c[k] = {1'b0, down[k]} + {7'd0, OFFSET[k]} + (zone_left ? across : 18'd0);

    assign line_explained[k] = (up_c[k] <= {1'b0, up_max[k]}) | (down_c[k] <= {1'b0, down_max[k]});
  end

  assign explained = zone_valid & (line_explained != 4'd0);

  // MAXIMA of the zones swept so far
  clk_gate u_maxima_gate (
    .clk     (clk),
    .enable  (clear | (advance & zone_valid)),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (maxima_clk)
  );

  always_ff @(posedge maxima_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (clear) begin
        up_max[k]   <= 17'd0;
        down_max[k] <= 17'd0;
      end else begin
        up_max[k]   <= (up[k] > up_max[k]) ? up[k] : up_max[k];
        down_max[k] <= (down[k] > down_max[k]) ? down[k] : down_max[k];
      end
    end
  end

endmodule
