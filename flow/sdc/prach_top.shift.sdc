# Constraints of the top prach_top in the scan shift mode (25 MHz).
# The partitions are timed by their own views; this file names only the top's ports.

# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation of 5% on every cell and net
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shifts in this mode: every scan flip-flop takes the previous one of its chain.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# The scan ports have 10 ns each way of the 40 ns period. The other ports keep the share of the
# period that they have in the functional mode, scaled from 8.333 to 40 ns, so that no path goes untimed.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set scale [expr {40.0 / 8.333}]

set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 10.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 10.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# Bin streams, descriptor stream with the reset, report stream
foreach {pattern budget} {bin* 3.3 {desc* rst_n} 4.2 rpt* 4.5} {
    set port_inputs [get_ports -filter "direction == input" $pattern]
    set port_outputs [get_ports -filter "direction == output" $pattern]
    set_input_delay {*}$outside -max [expr {$budget * $scale}] $port_inputs
    set_input_delay {*}$outside -min 0.0 $port_inputs
    set_output_delay {*}$outside -max [expr {$budget * $scale}] $port_outputs
    set_output_delay {*}$outside -min 0.0 $port_outputs
}
