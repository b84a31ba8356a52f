# Picture of a level, drawn by OpenROAD from the DEF that the router wrote, without the GUI.
# Environment: PICTURE_DEF (the DEF), PICTURE_PNG (the picture), PICTURE_LEVEL (a title);
# PICTURE_LEFS (further LEF views) and PICTURE_HIDE (a Tcl list of display controls to turn off)
# are optional.

source flow/common/kit.tcl
foreach file [kit_lef_files] {
    read_lef $file
}
if {[info exists ::env(PICTURE_LEFS)]} {
    foreach lef $::env(PICTURE_LEFS) {
        read_lef $lef
    }
}
read_def $::env(PICTURE_DEF)

# Display controls are only set through save_image outside the GUI: each pair turns one off.
set options {}
if {[info exists ::env(PICTURE_HIDE)]} {
    foreach control $::env(PICTURE_HIDE) {
        lappend options -display_option [list $control false]
    }
}
save_image -resolution 0.5 {*}$options $::env(PICTURE_PNG)
