source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count
read_checkpoint global_place
set block [ord::get_db_block]
set db [ord::get_db]
lassign [outline] die_width die_height
set engines [engine_count]

proc master_of {base} {
  set master [$::db findMaster ${base}_ASAP7_75t_$::added_flavor]
  if {$master eq "NULL"} {
    utl::error FLW 50 "no cell ${base}_ASAP7_75t_$::added_flavor"
  }
  return $master
}

proc area_of {master} {
  return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# SPARE BUDGET
set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  }
}
set cluster_area [area_of [master_of $spare_tie_low]]
foreach gate $spare_cluster_gates {
  set cluster_area [expr {$cluster_area + [area_of [master_of $gate]]}]
}
set cluster_area [expr {$cluster_area + $spare_cluster_flops * [area_of [master_of $spare_flop]]}]
set cluster_count [expr {int(round($spare_share * $cell_area / $cluster_area))}]

# HOT SPOTS
# Each engine's split legality, and the core side of the status crossing,
# get clusters of their own for the rev B changes.
set centers {}
for {set engine 0} {$engine < $engines} {incr engine} {
  set sum_x 0.0
  set sum_y 0.0
  set cells [split_legality_cells $engine $split_legality_depth]
  if {[llength $cells] == 0} {
    utl::error FLW 53 "the picture-edge registers of engine $engine feed no logic"
  }
  foreach inst $cells {
    lassign [center_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set center [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
  dict set centers split_$engine $center
  utl::report [format "Split legality of engine %d: %d cells around (%.1f, %.1f) um" $engine [llength $cells] \
    [to_um [expr {round([lindex $center 0])}]] [to_um [expr {round([lindex $center 1])}]]]
}

set sum_x 0.0
set sum_y 0.0
set count 0
dict for {stage pair} [synchronizer_stages $flops] {
  lassign $pair second source
  if {$source ni {tie port} && [clock_root [[$source findITerm CLK] getNet]] eq "clk" && [clock_root [[$stage findITerm CLK] getNet]] ne "clk"} {
    lassign [center_of $source] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 52 "no crossing from clk to ring_clk found for the status spares"
}
dict set centers status [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

# Hot clusters stand around their spot, a few microns apart
set places {}
dict for {spot center} $centers {
  lassign $center x y
  for {set index 0} {$index < $spare_hot_clusters} {incr index} {
    set angle [expr {6.2832 * $index / $spare_hot_clusters}]
    lappend places [list $spot [expr {$x + [to_dbu 4.0] * cos($angle)}] [expr {$y + [to_dbu 4.0] * sin($angle)}]]
  }
}

# EVEN SPREAD
# The rest go on a square grid over the rows of the L, its pitch shrunk until
# enough points land on rows, and are then thinned evenly to the count.
proc on_row {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set wanted [expr {max(0, $cluster_count - [llength $places])}]
set core_l_area [expr {0.75 * $die_width * $die_height}]
set pitch [expr {sqrt($core_l_area / max(1, $wanted))}]
set grid_points {}
while {$wanted > 0} {
  set grid_points {}
  for {set x [expr {$pitch / 2.0}]} {$x < $die_width} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$pitch / 2.0}]} {$y < $die_height} {set y [expr {$y + $pitch}]} {
      if {[on_row [to_dbu $x] [to_dbu $y]]} {
        lappend grid_points [list spread [to_dbu $x] [to_dbu $y]]
      }
    }
  }
  if {[llength $grid_points] >= $wanted} {
    break
  }
  set pitch [expr {$pitch * 0.95}]
}
set step [expr {double([llength $grid_points]) / max(1, $wanted)}]
for {set index 0} {$index < $wanted} {incr index} {
  lappend places [lindex $grid_points [expr {int($index * $step)}]]
}

# CLUSTERS
# Gates and flops of a cluster share one tie-low cell. Its net is dont_touch
# too, or the electrical repair puts buffers behind the tie and the spares no
# longer read as free. Spare flops take the clock of the nearest flop, so they
# hang on an existing leaf; those at the status crossing take the ungated
# core clock.
set core_clock [[$block findBTerm clk] getNet]

proc nearest_clock {x y} {
  set best ""
  set best_distance 1e18
  foreach flop $::flops {
    lassign [center_of $flop] a b
    set distance [expr {abs($a - $x) + abs($b - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $flop
    }
  }
  return [[$best findITerm CLK] getNet]
}

set cluster 0
set gates 0
set spare_flops 0
set spare_area 0.0
foreach place $places {
  lassign $place spot x y
  set x [expr {int($x)}]
  set y [expr {int($y)}]
  set prefix spare_${cluster}
  set low [odb::dbNet_create $block ${prefix}_low]
  set tie [odb::dbInst_create $block [master_of $spare_tie_low] ${prefix}_tie]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  set index 0
  foreach gate $spare_cluster_gates {
    set inst [odb::dbInst_create $block [master_of $gate] ${prefix}_[string tolower $gate]_$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend cells $inst
    incr index
    incr gates
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  set clock [expr {$spot eq "status" ? $core_clock : [nearest_clock $x $y]}]
  for {set flop 0} {$flop < $spare_cluster_flops} {incr flop} {
    set inst [odb::dbInst_create $block [master_of $spare_flop] ${prefix}_flop_$flop]
    [$inst findITerm D] connect $low
    [$inst findITerm CLK] connect $clock
    lappend cells $inst
    incr spare_flops
  }
  set offset 0
  foreach inst $cells {
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [[$inst getMaster] getWidth]}]
    set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}]
  }
  $low setDoNotTouch 1
  incr cluster
}
utl::report [format "Added %d spare clusters (%d gates, %d flops), %.1f um2 or %.2f%% of cell area" \
  $cluster $gates $spare_flops $spare_area [expr {100.0 * $spare_area / $cell_area}]]

global_connect
check_supplies

write_checkpoint spares
