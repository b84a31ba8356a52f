# Constraints of the antenna partition prach_ant in the scan shift mode (25 MHz).
# Set ::prach_abstract to 1 before reading, to leave out the port drivers when the partition's timing view is written.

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
set inputs [all_inputs]
set outputs [all_outputs]
if {![info exists ::prach_abstract] || !$::prach_abstract} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
}
set_load 0.010 $outputs

# PORT BUDGETS
# The scan ports have 10 ns each way of the 40 ns period. The other ports keep the share of the
# period that they have in the functional mode (3.0 of 8.333 ns), so that no path goes untimed.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set other_inputs [get_ports -filter "direction == input" {bin_* occ_* det_* go_* rst_n}]
set other_outputs [get_ports -filter "direction == output" {bin_* occ_* det_* go_* pwr_*}]
set scaled [expr {3.0 * 40.0 / 8.333}]
set_input_delay {*}$outside -max 10.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 10.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
set_input_delay {*}$outside -max $scaled $other_inputs
set_input_delay {*}$outside -min 0.0 $other_inputs
set_output_delay {*}$outside -max $scaled $other_outputs
set_output_delay {*}$outside -min 0.0 $other_outputs
