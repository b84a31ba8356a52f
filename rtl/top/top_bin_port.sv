// Bin port of one antenna with header check and drop of bad bursts.
module top_bin_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        port_open,

  // top-level port
  input  logic        port_valid,
  output logic        port_ready,
  input  logic [31:0] port_data,
  input  logic        port_last,

  // stream to the partition
  output logic        bin_valid,
  input  logic        bin_ready,
  output logic [31:0] bin_data,
  output logic        bin_last,

  output logic        drop_bin
);

  localparam logic [15:0] MARKER = 16'hC3A5;

  logic        gclk_entry0;
  logic        gclk_entry1;
  logic        gclk_control;
  logic        gclk_out;

  logic [32:0] entry0;
  logic [32:0] entry1;
  logic [1:0]  count;
  logic        write_pointer;
  logic        read_pointer;
  logic        in_burst;
  logic        dropping;

  logic        push;
  logic        pop;
  logic [1:0]  count_next;
  logic        ready_next;
  logic [32:0] head;
  logic        head_valid;
  logic        header_good;
  logic        forward;
  logic        discard;
  logic        out_free;
  logic        out_load;
  logic        control_enable;

  // SKID BUFFER
  assign push       = port_valid & port_ready;
  assign head       = read_pointer ? entry1 : entry0;
  assign head_valid = count != 2'd0;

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
    entry0 <= {port_last, port_data};
  end

  always_ff @(posedge gclk_entry1) begin
    entry1 <= {port_last, port_data};
  end

  // HEADER CHECK
  // A header with last on it is a burst without bins and is dropped as well
  assign header_good = (head[31:16] == MARKER) & ~head[32];
  assign forward     = head_valid & (in_burst | (~dropping & header_good));
  assign discard     = head_valid & (dropping | (~in_burst & ~header_good));
  assign out_free    = ~bin_valid | bin_ready;
  assign out_load    = forward & out_free;
  assign pop         = discard | out_load;

  // buffer control
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign ready_next = port_open & (count_next != 2'd2);

  assign control_enable = port_valid | head_valid | bin_valid | drop_bin | (port_ready ^ port_open);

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
      port_ready    <= 1'b0;
      in_burst      <= 1'b0;
      dropping      <= 1'b0;
      bin_valid     <= 1'b0;
      drop_bin      <= 1'b0;
    end else begin
      count         <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      port_ready    <= ready_next;
      if (out_load) begin
        in_burst <= ~head[32];
      end
      if (discard) begin
        dropping <= ~head[32];
      end
      bin_valid     <= out_load | (bin_valid & ~bin_ready);
      drop_bin      <= discard & ~in_burst & ~dropping;
    end
  end

  // OUTPUT REGISTERS
  clk_gate u_gate_out (
    .clk     (clk),
    .enable  (out_load),
    .reset   (rst),
    .test_en (scan_en),
    .gclk    (gclk_out)
  );

  always_ff @(posedge gclk_out) begin
    bin_data <= head[31:0];
    bin_last <= head[32];
  end

endmodule
