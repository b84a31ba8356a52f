diff -ruN a/rtl/ant/ant_energy.sv b/rtl/ant/ant_energy.sv
--- a/rtl/ant/ant_energy.sv
+++ b/rtl/ant/ant_energy.sv
@@ -7,7 +7,7 @@
   input  logic        sample_valid,
   input  logic [31:0] sample,         // {I, Q}
   input  logic        finish,         // with or after the burst's last sample
-  input  logic [15:0] floor,          // held from start to done
+  input  logic [15:0] floor,          // held from start to done, 2'b11 in [15:14] for an occasion floor
   output logic        done,
   output logic        hit
 );
@@ -30,7 +30,11 @@
 
   logic signed [15:0] real_product;
   logic signed [15:0] imag_product;
+  logic               floor_on;
+  logic [15:0]        compare_floor;
   logic [24:0]        threshold;
+  logic               reached;
+  logic               held;           // last burst reached its occasion floor
 
   // CLOCK GATES
   assign pipe_enable = start | sample_valid | finish | byte_valid | byte_finish | square_valid | square_finish;
@@ -56,7 +60,13 @@
   assign real_product = real_byte * real_byte;
   assign imag_product = imag_byte * imag_byte;
 
-  assign threshold = {floor, 9'd0};
+  // OCCASION FLOOR
+  // The top sends a static floor above 16'hBFFF as 16'hBFFF, which no sum reaches, so 2'b11 in
+  // the top bits marks a floor from the descriptor, in its low 14 bits.
+  assign floor_on = floor[15] & floor[14];
+  assign compare_floor = floor_on ? {2'b00, floor[13:0]} : floor;
+  assign threshold = {compare_floor, 9'd0};
+  assign reached = energy >= threshold;
 
   // SHIFT AND SQUARE STAGES
   always_ff @(posedge pipe_gclk) begin
@@ -87,6 +97,7 @@
       energy_finish <= 1'b0;
       done <= 1'b0;
       hit <= 1'b0;
+      held <= 1'b0;
     end else if (start) begin
       energy <= 25'd0;
       energy_finish <= 1'b0;
@@ -99,7 +110,8 @@
       energy_finish <= square_finish;
       if (energy_finish) begin
         done <= 1'b1;
-        hit <= energy >= threshold;
+        hit <= reached | (floor_on & held);
+        held <= floor_on & reached;
       end
     end
   end
diff -ruN a/rtl/top/top_desc_dec.sv b/rtl/top/top_desc_dec.sv
--- a/rtl/top/top_desc_dec.sv
+++ b/rtl/top/top_desc_dec.sv
@@ -39,6 +39,7 @@
   logic        gclk_payload;
   logic        gclk_inverse;
   logic        gclk_config;
+  logic        gclk_floor;
 
   // skid buffer
   logic [32:0] entry0;
@@ -59,6 +60,9 @@
   logic [7:0]  factor;
   logic [3:0]  mask;
 
+  // occasion floor
+  logic [15:0] floor_code;               // floor of the record being written
+
   // inverse root
   logic [9:0]  a;
   logic [9:0]  b;
@@ -100,6 +104,12 @@
   logic [9:0]  x1_half;
   logic [9:0]  x2_half;
 
+  logic [15:0] field;
+  logic        field_on;
+  logic [13:0] field_floor;
+  logic [15:0] static_code;
+  logic [15:0] floor_code_next;
+
   // SKID BUFFER
   assign push       = desc_valid & desc_ready;
   assign head       = read_pointer ? entry1 : entry0;
@@ -268,13 +278,37 @@
     end
   end
 
+  // OCCASION FLOOR
+  // A nonzero floor field replaces the static floor and goes into the record with 2'b11 in its
+  // top bits. A static floor above 16'hBFFF, which no burst energy reaches, goes in as 16'hBFFF,
+  // so that no static floor carries that code.
+  assign field           = head_data[31:16];
+  assign field_on        = field != 16'd0;
+  assign field_floor     = (field[15:14] != 2'b00) ? 14'h3FFF : field[13:0];
+  assign static_code     = (static_floor[15:14] == 2'b11) ? 16'hBFFF : static_floor;
+  assign floor_code_next = field_on ? {2'b11, field_floor} : static_code;
+
+  // Taken with the descriptor's last word. The static floor stays until the record write,
+  // since no packet is taken while busy.
+  clk_gate u_gate_floor (
+    .clk     (clk),
+    .enable  (start),
+    .reset   (rst),
+    .test_en (scan_en),
+    .gclk    (gclk_floor)
+  );
+
+  always_ff @(posedge gclk_floor) begin
+    floor_code <= floor_code_next;
+  end
+
   // RECORD WRITE
   assign write_valid  = busy & done;
   assign write_uinv   = (a == 10'd1) ? x1 : x2;
   assign write_tag    = payload[27:20];
   assign write_lbt    = payload[19];
   assign write_ncs    = payload[8:5];
-  assign write_floor  = static_floor;
+  assign write_floor  = floor_code;
   assign write_factor = factor;
   assign write_mask   = mask;
 
