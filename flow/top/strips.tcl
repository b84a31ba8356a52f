# Which cells of the top belong to the south strip. Named cells go by the hierarchy in their
# names: the bin ports of antennas 2 and 3 and the pair adder of their power streams are south;
# so are the gate's decision registers of partitions 2 and 3, which then drive short wires
# into those partitions; every other unit is north. The occasion offers to partitions 2 and 3 stay north with the
# table, whose records they select, and drive one registered wire each across the partitions. Synthesis leaves
# most logic gates unnamed, so these take the strip of their neighbours: both strips grow in
# rounds from the named cells, ports and macros, and a gate that both reach in the same round
# stays free for the placer.
set south_strip_units {
  g_antenna[2].
  g_antenna[3].
  u_pair.
  u_gate.g_decision[2].
  u_gate.g_decision[3].
}
set south_strip_macros {u_ant2 u_ant3}
set south_strip_ports {bin2_* bin3_*}

# Nets with more pins than this (reset, scan enable, clocks, wide enables) give no vote.
set strip_vote_fanout 16

proc south_strip_cells {} {
  global south_strip_units south_strip_macros south_strip_ports strip_vote_fanout
  set block [ord::get_db_block]

  # Seeds
  set side [dict create]
  set open {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
      dict set side $inst [expr {$name in $south_strip_macros ? "south" : "north"}]
    } elseif {[regexp {^_\d+_$} $name]} {
      lappend open $inst
    } else {
      set strip north
      foreach unit $south_strip_units {
        if {[string first $unit $name] == 0} {
          set strip south
        }
      }
      dict set side $inst $strip
    }
  }

  # Growth in rounds; each round sees only what the rounds before it decided
  while {[llength $open]} {
    set decided {}
    set still_open {}
    foreach inst $open {
      set votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $strip_vote_fanout} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [dict exists $side $neighbour]} {
            dict set votes [dict get $side $neighbour] 1
          }
        }
        foreach port [$net getBTerms] {
          set south_port 0
          foreach pattern $south_strip_ports {
            if {[string match $pattern [$port getName]]} {
              set south_port 1
            }
          }
          dict set votes [expr {$south_port ? "south" : "north"}] 1
        }
      }
      if {[dict size $votes] == 1} {
        lappend decided $inst [lindex [dict keys $votes] 0]
      } elseif {[dict size $votes] == 0} {
        lappend still_open $inst
      }
    }
    if {![llength $decided]} break
    foreach {inst strip} $decided {
      dict set side $inst $strip
    }
    set open $still_open
  }

  set south {}
  dict for {inst strip} $side {
    if {$strip eq "south" && ![[$inst getMaster] isBlock]} {
      lappend south $inst
    }
  }
  return $south
}
