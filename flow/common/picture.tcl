# Picture of a placed level, drawn by OpenROAD from the DEF that laypnr wrote.
# Environment: PICTURE_DEF (the DEF), PICTURE_PNG (the picture), PICTURE_LEVEL (a title).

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

# Cells, macros, pins and the supply straps; no signal wires exist before routing
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Pin Markers" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution 0.5 $::env(PICTURE_PNG)
