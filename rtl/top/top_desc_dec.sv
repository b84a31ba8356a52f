// Descriptor port, packet checks, configuration registers and inverse root.
module top_desc_dec (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        port_open,

  // top-level port
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [31:0] desc_data,
  input  logic        desc_last,

  // occasion table
  input  logic        table_full,
  input  logic        table_full_next,
  output logic        write_valid,
  output logic [7:0]  write_tag,
  output logic        write_lbt,
  output logic [9:0]  write_uinv,
  output logic [3:0]  write_ncs,
  output logic [15:0] write_floor,
  output logic [7:0]  write_factor,
  output logic [3:0]  write_mask,

  // energy gate limits
  output logic [15:0] wait_limit,
  output logic [9:0]  timeout_limit,

  output logic        drop_desc
);

  localparam logic [7:0] MARKER    = 8'hD5;
  localparam logic [9:0] ROOT_SIZE = 10'd571;

  logic        gclk_entry0;
  logic        gclk_entry1;
  logic        gclk_control;
  logic        gclk_payload;
  logic        gclk_inverse;
  logic        gclk_config;

  // skid buffer
  logic [32:0] entry0;
  logic [32:0] entry1;
  logic [1:0]  count;
  logic        write_pointer;
  logic        read_pointer;

  // packet parser
  logic [1:0]  word;
  logic        bad;
  logic        is_config;
  logic        busy;
  logic [27:0] payload;

  // configuration
  logic [15:0] static_floor;
  logic [7:0]  factor;
  logic [3:0]  mask;

  // inverse root
  logic [9:0]  a;
  logic [9:0]  b;
  logic [9:0]  x1;
  logic [9:0]  x2;

  logic        push;
  logic        pop;
  logic [32:0] head;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_last;
  logic [1:0]  count_next;
  logic        busy_next;
  logic        ready_next;
  logic        control_enable;

  logic        header_bad;
  logic        range_bad;
  logic        complete;
  logic        accept;
  logic        start;
  logic        config_write;
  logic        drop;
  logic        stall;

  logic [9:0]  root;
  logic [3:0]  ncs;
  logic        done;
  logic        a_even;
  logic        b_even;
  logic        a_greater;
  logic [9:0]  a_minus_b;
  logic [10:0] b_minus_a;
  logic [10:0] x1_minus_x2;
  logic [10:0] x2_minus_x1;
  logic [9:0]  x1_sub;
  logic [9:0]  x2_sub;
  logic [9:0]  x1_half;
  logic [9:0]  x2_half;

  // SKID BUFFER
  assign push       = desc_valid & desc_ready;
  assign head       = read_pointer ? entry1 : entry0;
  assign head_valid = count != 2'd0;
  assign head_data  = head[31:0];
  assign head_last  = head[32];

  clk_gate u_gate_entry0 (
    .clk     (clk),
    .enable  (push & ~write_pointer),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (gclk_entry0)
  );

  clk_gate u_gate_entry1 (
    .clk     (clk),
    .enable  (push & write_pointer),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (gclk_entry1)
  );

  always_ff @(posedge gclk_entry0) begin
    entry0 <= {desc_last, desc_data};
  end

  always_ff @(posedge gclk_entry1) begin
    entry1 <= {desc_last, desc_data};
  end

  // PACKET CHECKS
  assign header_bad = (head_data[31:24] != MARKER) | (head_data[23:20] != 4'd1 & head_data[23:20] != 4'd2) | (head_data[7:0] != 8'd2);

  // descriptor ranges: u in 1..570, Ncs in 1..8
  assign root      = head_data[22:13];
  assign ncs       = head_data[12:9];
  assign range_bad = ~is_config & ((root == 10'd0) | (root >= ROOT_SIZE) | (ncs == 4'd0) | (ncs > 4'd8));

  assign complete = (word == 2'd2) & head_last;
  assign accept   = complete & ~bad;

  // An accepted descriptor stays in the buffer until the table has room for its record
  assign stall = accept & ~is_config & table_full;
  assign pop   = head_valid & ~busy & ~stall;

  assign start        = pop & accept & ~is_config;
  assign config_write = pop & accept & is_config;
  assign drop         = pop & head_last & ~accept;

  // buffer and parser control
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign busy_next  = start | (busy & ~done);
  assign ready_next = port_open & (count_next != 2'd2) & ~busy_next & ~table_full_next;

  assign control_enable = desc_valid | head_valid | busy | drop_desc | (desc_ready ^ (port_open & ~table_full_next));

  clk_gate u_gate_control (
    .clk     (clk),
    .enable  (control_enable),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (gclk_control)
  );

  always_ff @(posedge gclk_control) begin
    if (rst) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      desc_ready    <= 1'b0;
      word          <= 2'd0;
      bad           <= 1'b0;
      is_config     <= 1'b0;
      busy          <= 1'b0;
      drop_desc     <= 1'b0;
    end else begin
      count         <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      desc_ready    <= ready_next;
      busy          <= busy_next;
      drop_desc     <= drop;
      if (pop) begin
        if (head_last) begin
          word <= 2'd0;
        end else if (word != 2'd3) begin
          word <= word + 2'd1;
        end
        case (word)
          2'd0: begin
            bad       <= header_bad;
            is_config <= head_data[23:20] == 4'd2;
          end
          2'd1: begin
            bad <= bad | range_bad;
          end
          default: begin
            bad <= 1'b1;
          end
        endcase
      end
    end
  end

  // PAYLOAD WORD
  clk_gate u_gate_payload (
    .clk     (clk),
    .enable  (pop & (word == 2'd1)),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (gclk_payload)
  );

  always_ff @(posedge gclk_payload) begin
    payload <= {head_data[31:8], head_data[3:0]};
  end

  // INVERSE ROOT
  // Binary extended Euclid on (u, 571) with x1 * u = a and x2 * u = b modulo 571.
  // One step per cycle halves an even operand or subtracts the smaller odd one,
  // and every u in 1..570 finishes within 20 steps.
  assign done      = (a == 10'd1) | (b == 10'd1);
  assign a_even    = ~a[0];
  assign b_even    = ~b[0];
  assign a_minus_b = a - b;
  assign b_minus_a = {1'b0, b} - {1'b0, a};
  assign a_greater = b_minus_a[10];

  // subtraction modulo 571
  assign x1_minus_x2 = {1'b0, x1} - {1'b0, x2};
  assign x2_minus_x1 = {1'b0, x2} - {1'b0, x1};
  assign x1_sub      = x1_minus_x2[10] ? x1_minus_x2[9:0] + ROOT_SIZE : x1_minus_x2[9:0];
  assign x2_sub      = x2_minus_x1[10] ? x2_minus_x1[9:0] + ROOT_SIZE : x2_minus_x1[9:0];

  // halving modulo 571, where (2m + 1 + 571) / 2 = m + 286
  assign x1_half = {1'b0, x1[9:1]} + (x1[0] ? 10'd286 : 10'd0);
  assign x2_half = {1'b0, x2[9:1]} + (x2[0] ? 10'd286 : 10'd0);

  clk_gate u_gate_inverse (
    .clk     (clk),
    .enable  (start | busy),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (gclk_inverse)
  );

  always_ff @(posedge gclk_inverse) begin
    if (start) begin
      a  <= payload[18:9];
      b  <= ROOT_SIZE;
      x1 <= 10'd1;
      x2 <= 10'd0;
    end else if (a_even) begin
      a  <= {1'b0, a[9:1]};
      x1 <= x1_half;
    end else if (b_even) begin
      b  <= {1'b0, b[9:1]};
      x2 <= x2_half;
    end else if (a_greater) begin
      a  <= a_minus_b;
      x1 <= x1_sub;
    end else begin
      b  <= b_minus_a[9:0];
      x2 <= x2_sub;
    end
  end

  // RECORD WRITE
  assign write_valid  = busy & done;
  assign write_uinv   = (a == 10'd1) ? x1 : x2;
  assign write_tag    = payload[27:20];
  assign write_lbt    = payload[19];
  assign write_ncs    = payload[8:5];
  assign write_floor  = static_floor;
  assign write_factor = factor;
  assign write_mask   = mask;

  // CONFIGURATION REGISTERS
  clk_gate u_gate_config (
    .clk     (clk),
    .enable  (config_write),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (gclk_config)
  );

  always_ff @(posedge gclk_config) begin
    if (rst) begin
      static_floor  <= 16'h0100;
      factor        <= 8'h40;
      mask          <= 4'hF;
      wait_limit    <= 16'd12800;
      timeout_limit <= 10'd600;
    end else begin
      static_floor  <= payload[27:12];
      factor        <= payload[11:4];
      mask          <= payload[3:0];
      wait_limit    <= head_data[31:16];
      timeout_limit <= (head_data[9:0] > 10'd600) ? 10'd600 : head_data[9:0];
    end
  end

endmodule
