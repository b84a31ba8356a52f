// Sidelobe test of the zone peaks, one zone a cycle in index order: a sweep to the left
// (increasing index) or to the right (decreasing index). The zone under test stands at the
// inputs, its level lg and the index of its peak held by the register in front. For each of the
// four lines of the attenuation g(d) = min(a + b * d) the sweep keeps the largest
// u = 16 lg + b * i and the largest w = 16 lg + b * (1023 - i) of the zones swept so far. A zone
// is explained when, for some line, u + a (or w + a + 1024 b, across the end of the profile) is
// at most the largest u (or w) of the zones before it, to the left; to the right the roles of u
// and w change. The zone's values enter the maxima as the sweep moves on.
module top_lobe_sweep (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,

  input  logic        clear,       // empties the maxima in place of the zone at the inputs
  input  logic        zone_valid,
  input  logic        zone_left,   // 1 for the sweep to the left, 0 to the right
  input  logic [7:0]  level,
  input  logic [9:0]  index,

  output logic        explained
);

  // Lines of the attenuation in 1/128 of a binary order: offsets a and slopes b = 2^shift.
  // u and w are below 16 * 255 + 1023 * b, so a line's maxima need bits up to TOP; for slopes
  // of 16 and more their four low bits, those of 16 lg and of b * i, are zero and not kept.
  localparam logic [10:0] OFFSET [4] = '{11'd41, 11'd560, 11'd1080, 11'd1501};
  localparam int          SHIFT  [4] = '{6, 4, 2, 0};
  localparam int          TOP    [4] = '{16, 14, 12, 12};
  localparam int          LOW    [4] = '{4, 4, 0, 0};

  logic        maxima_clk;
  logic [9:0]  mirror;
  logic [3:0]  line_explained;

  logic [16:0] up       [4];
  logic [16:0] down     [4];
  logic [17:0] up_c     [4];
  logic [17:0] down_c   [4];
  logic [16:0] up_max   [4];
  logic [16:0] down_max [4];

  assign mirror = ~index;

  // MAXIMA of the zones swept so far
  clk_gate u_maxima_gate (
    .clk     (clk),
    .enable  (clear | (advance & zone_valid)),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (maxima_clk)
  );

  // LINES
  for (genvar k = 0; k < 4; k++) begin : g_line
    logic [17:0]            across;
    logic [TOP[k]:LOW[k]]   up_held;
    logic [TOP[k]:LOW[k]]   down_held;

    assign across    = 18'd1024 << SHIFT[k];
    assign up[k]     = {5'd0, level, 4'd0} + (17'(index) << SHIFT[k]);
    assign down[k]   = {5'd0, level, 4'd0} + (17'(mirror) << SHIFT[k]);
    assign up_c[k]   = {1'b0, up[k]} + {7'd0, OFFSET[k]} + (zone_left ? 18'd0 : across);
    assign down_c[k] = {1'b0, down[k]} + {7'd0, OFFSET[k]} + (zone_left ? across : 18'd0);

    assign up_max[k]   = 17'(up_held) << LOW[k];
    assign down_max[k] = 17'(down_held) << LOW[k];

    assign line_explained[k] = (up_c[k] <= {1'b0, up_max[k]}) | (down_c[k] <= {1'b0, down_max[k]});

    always_ff @(posedge maxima_clk) begin
      if (clear) begin
        up_held   <= '0;
        down_held <= '0;
      end else begin
        up_held   <= (up[k] > up_max[k]) ? up[k][TOP[k]:LOW[k]] : up_held;
        down_held <= (down[k] > down_max[k]) ? down[k][TOP[k]:LOW[k]] : down_held;
      end
    end
  end

  assign explained = zone_valid & (line_explained != 4'd0);

endmodule
