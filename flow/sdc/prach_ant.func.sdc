# Constraints of the antenna partition prach_ant in the functional mode (120 MHz).
# Set ::prach_abstract to 1 before reading, to leave out the port drivers when the partition's timing view is written.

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
set inputs [all_inputs]
set outputs [all_outputs]
set data_inputs [all_inputs -no_clocks]
if {![info exists ::prach_abstract] || !$::prach_abstract} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
}
set_load 0.010 $outputs

# PORT BUDGETS
# Every input arrives at most 3.0 ns after the mean clock arrival at the registers, and every
# output is due 3.0 ns before the next edge; rst_n is a synchronous input like the others.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 3.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
