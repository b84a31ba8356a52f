# Constraints of the top prach_top in the functional mode (120 MHz).
# The partitions are timed by their own views; this file names only the top's ports.

# CLOCK
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation of 5% on every cell and net
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan is off in this mode: the scan flip-flops take their functional data input.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Against the mean clock arrival at the registers, with 0 ns at least on every input.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Bin streams from the front end, west edge
set bin_inputs [get_ports -filter "direction == input" bin*]
set bin_outputs [get_ports -filter "direction == output" bin*]
set_input_delay {*}$outside -max 3.3 $bin_inputs
set_input_delay {*}$outside -min 0.0 $bin_inputs
set_output_delay {*}$outside -max 3.3 $bin_outputs
set_output_delay {*}$outside -min 0.0 $bin_outputs

# Descriptor stream, north edge; the synchronous reset comes with it
set desc_inputs [get_ports -filter "direction == input" {desc* rst_n}]
set desc_outputs [get_ports -filter "direction == output" desc*]
set_input_delay {*}$outside -max 4.2 $desc_inputs
set_input_delay {*}$outside -min 0.0 $desc_inputs
set_output_delay {*}$outside -max 4.2 $desc_outputs
set_output_delay {*}$outside -min 0.0 $desc_outputs

# Report stream, east edge
set rpt_inputs [get_ports -filter "direction == input" rpt*]
set rpt_outputs [get_ports -filter "direction == output" rpt*]
set_input_delay {*}$outside -max 4.5 $rpt_inputs
set_input_delay {*}$outside -min 0.0 $rpt_inputs
set_output_delay {*}$outside -max 4.5 $rpt_outputs
set_output_delay {*}$outside -min 0.0 $rpt_outputs

# The scan pins carry no function in this mode. They get the descriptor port's budget, so that
# the paths from scan_in and to scan_out stay short next to their pins.
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 4.2 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 4.2 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
