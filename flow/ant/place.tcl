# Placement of the antenna partition, with the scan chains and the placed timing.
#
# Global placement by timing, the two scan chains linked by location, a buffer on each port,
# buffering against the Liberty limits (which gives scan_en and the other wide nets their buffer
# trees), a first timing repair, the spare cells for a late change (spares.tcl), legal
# placement, and the timing at the slow corner with the func SDC.

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/ant/spares.tcl

set out build/prach_ant/place
file mkdir $out

read_kit_lefs
read_kit_liberty slow
read_db build/prach_ant/scan/scan.odb
read_sdc flow/sdc/prach_ant.func.sdc
set_kit_wire_rc
set_dont_use $kit_dont_use
set_routing_layers -signal Metal1-Metal5

# GLOBAL PLACEMENT
# The free area is about half full; a target density of 0.65 keeps each unit's cells close to
# their SRAM pins and ports instead of spreading them over the whole logic column.
place_globally 1 -timing_driven -density 0.65

# SCAN CHAINS
stitch_scan_chains 2

# PORT BUFFERS
# A buffer between every switching port and the logic, so that the top sees one small, known
# load or driver at each pin. scan_en is held by case analysis in the functional constraints,
# which buffer_ports skips; its buffer tree from repair_design starts with a buffer too.
# Outputs get drive-4 buffers that the repairs may not resize: the top's wires load a pin with up
# to the view's limit of 0.3 pF, and the drive-1 buffers that the repairs left behind took 3.85 ns
# there, which sent the top's timing repair round the die.
buffer_ports -inputs -buffer_cell sg13g2_buf_2
buffer_ports -outputs -buffer_cell sg13g2_buf_4
set_dont_touch [get_cells output*]

# REPAIR
estimate_parasitics -placement
repair_design_with_case_ports
repair_timing -setup -setup_margin 0.0

# SPARE CELLS
# Added after the repairs, which therefore count no spare, and placed legally with the rest
add_spare_cells
detailed_placement
check_placement
report_spare_cells $out/spares.txt

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_level_timing $out prach_ant

write_db $out/place.odb
write_def $out/placed.def
write_verilog $out/place.v
