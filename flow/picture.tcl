source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "detail_place"}]
read_def $flow_dir/$stage.def

# Cells and macros, without the grid, wires, fill or the notch's blockages.
# The viewer leaves out cells under about a pixel, so the picture is drawn
# large.
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$flow_dir/$stage.png"}]
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option {Blockages/Placement false} -display_option {Blockages/Routing false} [file normalize $picture]
