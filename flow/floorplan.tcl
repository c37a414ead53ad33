source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# AREA AFTER THE SCAN SWAP
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set base [base_master [$master getName]]
  if {[dict exists $scan_twin $base]} {
    set twin [$db findMaster [dict get $scan_twin $base]_ASAP7_75t_[flavor_of [$master getName]]]
    set area [expr {[to_um [$twin getWidth]] * [to_um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set placed_area [expr {$cell_area * (1.0 + $spare_share) + $macro_area}]

# OUTLINE
# The elbow is the lower half of the height. The width then gives the core L
# its area at the target utilization, with the core inset by the margin.
set margin $core_margin
if {$die_height eq ""} {
  set die_height [expr {2.0 * [snap_up $elbow_min_height $row_height]}]
}
set half_height [expr {$die_height / 2.0}]
if {$die_width eq ""} {
  set needed [expr {$placed_area / $utilization}]
  set width [expr {($needed + 2.0 * $margin * ($half_height - 2.0 * $margin) + $margin * $die_height) / (0.75 * $die_height - 2.0 * $margin)}]
  set die_width [snap_up $width [expr {2.0 * $site_width}]]
}
set half_width [expr {$die_width / 2.0}]
set core_l_area [expr {($die_width - 2.0 * $margin) * ($half_height - 2.0 * $margin) + ($half_width - 2.0 * $margin) * $half_height}]
utl::report [format "Outline %.3f x %.3f um, core L %.1f um2, cells after scan swap %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_l_area $cell_area $macro_area [expr {100.0 * $placed_area / $core_l_area}]]

set die_polygon [list 0 0 $die_width 0 $die_width $half_height $half_width $half_height $half_width $die_height 0 $die_height]
set right [expr {$die_width - $margin}]
set top [expr {$die_height - $margin}]
set core_polygon [list $margin $margin $right $margin $right [expr {$half_height - $margin}] \
  [expr {$half_width - $margin}] [expr {$half_height - $margin}] [expr {$half_width - $margin}] $top $margin $top]
initialize_floorplan -site $site -die_area $die_polygon -core_area $core_polygon
source $platform_dir/openRoad/make_tracks.tcl

# NOTCH KEEP-OUT
# The rows already stop at the notch. The blockages keep the placer, the
# router and the grid out of it too. Each routing blockage stands back from
# the inner edges by its layer's spacing: pins on those edges stay legal, and
# no wire fits between edge and blockage.
set notch [list [to_dbu $half_width] [to_dbu $half_height] [to_dbu $die_width] [to_dbu $die_height]]
odb::dbBlockage_create $block {*}$notch
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set gap [$layer getSpacing]
    odb::dbObstruction_create $block $layer [expr {[lindex $notch 0] + $gap}] [expr {[lindex $notch 1] + $gap}] {*}[lrange $notch 2 3]
  }
}

write_checkpoint floorplan
