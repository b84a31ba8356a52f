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

# Wire values: the kit's, and the extraction rules of the kit's own flow, so that estimates on
# placed cells and global routes foretell the extraction of the routed wires that the final
# timing reads. The platform's wire file sets every via to a tenth of the resistance that the
# technology LEF gives it, and the database keeps that value; the LEF's values are set again, as
# the sign-off extracts with them, so that the clock tree's many vias count in full.
proc set_top_wire_rc {} {
  set_kit_wire_rc
  set tech [ord::get_db_tech]
  dict for {name ohms} [technology_cut_resistances] {
    [$tech findLayer $name] setResistance $ohms
  }
  read_extraction_rules [top_extraction_rules]
}

# The resistance of one cut of each via layer, as the technology LEF states it
proc technology_cut_resistances {} {
  global kit_platform
  set channel [open $kit_platform/lef/sg13g2_tech.lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set resistances [dict create]
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      dict set resistances $layer $ohms
    } elseif {[regexp {^END\s} $line]} {
      set cut 0
    }
  }
  if {![dict exists $resistances Via1] || ![dict exists $resistances TopVia2]} {
    error "technology_cut_resistances: no via resistance read from the technology LEF"
  }
  return $resistances
}

proc top_extraction_rules {} {
  global kit_platform
  return $kit_platform/IHP_rcx_patterns.rules
}

# Timing as a sign-off by the Liberty tables on extracted wires reads it, with the resistance
# within the cells' pins: set on top of the constraints, after they are read; the database keeps
# it for the later stages. The sign-off's slow and fast corners take the wires about 11% from
# nominal, which this leaves out: the repairs keep a margin for it.
proc aim_at_signoff {} {
  time_by_signoff_tables
}

# The top's own placement rules: no stage adds clock gates or flops, and decap and fill cells wait
# for routing. Signals route up to TopMetal1, clocks up to Metal5.
# No output drives more than 0.4 pF, so that every signal wire stays within the current density
# limit at its driver's pin. One bin data net of 2 mm along the north strip, 0.58 pF on one
# drive-16 inverter, carried 1.3 times that limit at two transitions a cycle. In trials to global
# route, this bound cost 0.11 ns of setup, one of 0.3 pF cost 1.2 ns, and a bound on wire length
# placed chains of drive-1 buffers of 0.5 to 1 ns each.
# The repairs take no buffer or inverter under drive 4: the top's repair buffers drive long wires
# between the strips and shoulders, and in two builds of the same function the load repair's
# drive-1 and drive-2 buffers drove 0.2 to 0.5 pF with up to 3 ns of slew, which set the timing
# repair stringing buffers round the die (setup -2.25 ns at global route).
proc set_top_rules {} {
  global kit_dont_use
  set_dont_use [concat $kit_dont_use {sg13g2_decap_* sg13g2_fill_* sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2}]
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
  set_max_capacitance 0.4 [current_design]
}

# Buffers and inverters whose input a tie cell drives, by name
proc constant_buffers {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        lappend names [$inst getName]
      }
    }
  }
  return $names
}
