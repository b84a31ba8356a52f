# Extracted wires of a routed level read from its DEF, written as SPEF at nominal capacitance.
#
# This stands in for the sign-off's own parasitics of a level that has not been signed off yet.
# It uses the same rules file and the same cut resistances as the sign-off, and like it writes one
# nominal SPEF; flat_timing.py scales its capacitance unit for the slow (1.12) and fast (0.88)
# corners. OpenROAD reads the DEF, since it can't read the router's database.
#
# Settings, from the environment:
#   EXTRACT_DEF     the routed DEF
#   EXTRACT_LEFS    further LEF files, such as a partition's abstract, beside the kit's
#   EXTRACT_SPEF    the SPEF to write

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc existing {file} {
    if {![file exists $file]} {
        error "missing file $file"
    }
    return $file
}

if {[catch {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
    set rules [existing $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules]

    # LEF VIEWS
    read_lef [existing $platform/lef/sg13g2_tech.lef]
    read_lef [existing $platform/lef/sg13g2_stdcell.lef]
    foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
        if {[file exists $platform/lef/$name.lef]} {
            read_lef $platform/lef/$name.lef
        } else {
            read_lef [existing $srams/lef/$name.lef]
        }
    }
    if {[info exists ::env(EXTRACT_LEFS)]} {
        foreach file $::env(EXTRACT_LEFS) {
            read_lef [existing $file]
        }
    }
    read_def [existing [required EXTRACT_DEF]]

    # Cut resistances in ohms per cut, as the sign-off sets them for extraction and drop
    set tech [ord::get_db_tech]
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [$tech findLayer $layer] setResistance $ohms
    }

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rules
    write_spef [required EXTRACT_SPEF]
} message]} {
    puts "FAIL extract_top: $message"
    exit 1
}
puts "PASS extract_top: wrote $::env(EXTRACT_SPEF)"
