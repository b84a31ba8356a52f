# Views of the kit and the settings that every stage of both levels shares.

set kit_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_cells $kit_refs/sg13g2_stdcell
set kit_srams $kit_refs/sg13g2_sram
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# The SRAMs of the design
set kit_sram_names {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Corners by role: the standard cells' Liberty ending and the SRAMs' one
array set kit_corner_cells {
    slow slow_1p08V_125C
    typical typ_1p20V_25C
    fast fast_1p32V_m40C
}
array set kit_corner_srams {
    slow slow_1p08V_125C
    typical typ_1p20V_25C
    fast fast_1p32V_m55C
}

# Cells that no stage may add: the kit's clock gates are only placed through the wrapper, and
# flip-flops come only from synthesis and the scan swap.
set kit_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1}

set_thread_count 4

# Commands of the layout tool beyond OpenROAD's, behind procs of the flow's own names
source tools/layout_hooks.tcl

# The kit's LEF views as its flow folder holds them, which the sign-off reads too: its technology
# LEF names the via rules that the grid's vias are written with. An SRAM that the flow folder
# lacks is read from the kit's SRAM views.
proc kit_lef_files {} {
    global kit_platform kit_srams kit_sram_names
    set files [list $kit_platform/lef/sg13g2_tech.lef $kit_platform/lef/sg13g2_stdcell.lef]
    foreach name $kit_sram_names {
        if {[file exists $kit_platform/lef/$name.lef]} {
            lappend files $kit_platform/lef/$name.lef
        } else {
            lappend files $kit_srams/lef/$name.lef
        }
    }
    return $files
}

proc read_kit_lefs {} {
    set files [kit_lef_files]
    read_lef -tech [lindex $files 0]
    foreach file [lrange $files 1 end] {
        read_lef -library $file
    }
}

# Liberty of one corner as the sign-off reads it: the flow's platform folder holds an older
# revision of the cells' views than the kit, with other delays, which the stages read; the kit's
# own stands in where the platform has none (the two-port SRAM). Hand-off views and the stage
# timing that is compared with the sign-off read these.
proc signoff_liberty_file {name} {
    global kit_platform kit_cells kit_srams
    foreach folder [list $kit_platform/lib $kit_cells/lib $kit_srams/lib] {
        if {[file exists $folder/$name]} {
            return $folder/$name
        }
    }
    error "no Liberty file $name in the platform or the kit"
}

proc read_signoff_liberty {role {extra {}}} {
    global kit_sram_names kit_corner_cells kit_corner_srams
    read_liberty [signoff_liberty_file sg13g2_stdcell_$kit_corner_cells($role).lib]
    foreach name $kit_sram_names {
        read_liberty [signoff_liberty_file ${name}_$kit_corner_srams($role).lib]
    }
    foreach view $extra {
        read_liberty $view
    }
}

# Liberty of one corner; extra names further views, such as a hardened partition's.
proc read_kit_liberty {role {extra {}}} {
    global kit_cells kit_srams kit_sram_names kit_corner_cells kit_corner_srams
    read_liberty $kit_cells/lib/sg13g2_stdcell_$kit_corner_cells($role).lib
    foreach name $kit_sram_names {
        read_liberty $kit_srams/lib/${name}_$kit_corner_srams($role).lib
    }
    foreach view $extra {
        read_liberty $view
    }
}

# Liberty of several corners in one session, for the repairs after the clock tree: setup at the
# slow corner, hold at the fast one. Views are never written from such a session.
proc read_kit_corners {roles} {
    global kit_cells kit_srams kit_sram_names kit_corner_cells kit_corner_srams
    define_corners {*}$roles
    foreach role $roles {
        read_liberty -corner $role $kit_cells/lib/sg13g2_stdcell_$kit_corner_cells($role).lib
        foreach name $kit_sram_names {
            read_liberty -corner $role $kit_srams/lib/${name}_$kit_corner_srams($role).lib
        }
    }
}

# Routing: signals on Metal1 to Metal5; TopMetal1 carries only the supply straps. The global
# router's capacity is cut most on Metal1, which holds the rails and the cells' pins, then on
# Metal2, where the SRAMs' pins lie at close pitch, so that detailed routing finds room.
proc set_kit_routing {} {
    set_routing_layers -signal Metal1-Metal5
    set_global_routing_layer_adjustment Metal1 0.8
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

# Cells that routing and its repairs place: the antenna diode and the fillers. Fillers carry no
# decoupling capacitance, since the kit's decap cells break its Metal1 density rule (M1.b).
set kit_diode sg13g2_antennanp
set kit_fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Layouts of the cells and SRAMs, for the GDS
proc kit_gds_files {} {
    global kit_platform kit_srams kit_sram_names
    set files [list $kit_platform/gds/sg13g2_stdcell.gds]
    foreach name $kit_sram_names {
        if {[file exists $kit_platform/gds/$name.gds]} {
            lappend files $kit_platform/gds/$name.gds
        } else {
            lappend files $kit_srams/gds/$name.gds
        }
    }
    return $files
}

# Wire resistance and capacitance per layer, as the kit's flow correlates them
proc set_kit_wire_rc {} {
    global kit_platform
    source $kit_platform/setRC.tcl
}

# Routing tracks on the cells' grid: 0.48 um apart in x (the site width) and 0.42 um in y (a ninth
# of a row). TopMetal1 and TopMetal2 keep the pitch and offset of the kit's technology LEF
# (3.28 um from 1.64, and 4.0 um from 2.0), so that the top's tracks meet the partitions' ones.
proc make_kit_tracks {} {
    make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Standard cells and SRAMs on the two supply nets
proc connect_kit_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Instances whose master is a block (SRAM or hardened partition), by a pattern on their names
proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc find_one_macro {pattern} {
    set found [find_macros $pattern]
    if {[llength $found] != 1} {
        error "expected one macro matching '$pattern', found [llength $found]"
    }
    return [lindex $found 0]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
