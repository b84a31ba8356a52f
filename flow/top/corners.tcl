# The top's timing at two corners in one session: slow for setup, fast for hold. Each corner reads
# the kit's cells and SRAMs and the partition's timing view of that corner.

proc read_top_corners {abstract} {
  global kit_cells kit_srams kit_sram_names kit_corner_cells kit_corner_srams
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $kit_cells/lib/sg13g2_stdcell_$kit_corner_cells($corner).lib
    foreach name $kit_sram_names {
      read_liberty -corner $corner $kit_srams/lib/${name}_$kit_corner_srams($corner).lib
    }
    read_liberty -corner $corner $abstract/prach_ant_$corner.lib
  }
}

# Worst slack and total negative slack of setup at the slow corner and of hold at the fast one
proc report_corner_slack {out title} {
  set channel [open $out w]
  puts $channel "level prach_top, $title"
  puts $channel [format "setup WNS slow %8.3f ns" [worst_slack -max -corner slow]]
  puts $channel [format "setup TNS slow %8.3f ns" [total_negative_slack -max -corner slow]]
  puts $channel [format "hold WNS fast  %8.3f ns" [worst_slack -min -corner fast]]
  puts $channel [format "hold TNS fast  %8.3f ns" [total_negative_slack -min -corner fast]]
  close $channel
  puts [read [open $out]]
}

# Wire values: the kit's, and its extraction rules, so that estimates on placed cells and global
# routes foretell the extraction of the routed wires that the final timing reads.
proc set_top_wire_rc {} {
  global kit_platform
  set_kit_wire_rc
  set_extraction_rules_file $kit_platform/rcx_patterns.rules
}

# The top's own placement rules: no stage adds clock gates or flops, and decap and fill cells wait
# for routing. Signals route up to TopMetal1, clocks up to Metal5.
proc set_top_rules {} {
  global kit_dont_use
  set_dont_use [concat $kit_dont_use {sg13g2_decap_* sg13g2_fill_*}]
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
}
