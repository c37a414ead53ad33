source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count
read_checkpoint floorplan
set block [ord::get_db_block]
lassign [outline] die_width die_height
set half_width [expr {$die_width / 2.0}]
set half_height [expr {$die_height / 2.0}]
set engines [engine_count]

# FIND THE MACROS
set luma {}
set chroma {}
set context {}
set snapshot {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  if {$master eq "fakeram7_256x32" && [string match *u_line_buffer* $name]} {
    if {[string match *luma* $name]} {
      dict set luma [index_of $name luma] $inst
    } elseif {[string match *chroma* $name]} {
      dict set chroma [index_of $name chroma] $inst
    }
  } elseif {$master eq "fakeram7_64x28"} {
    if {[string match *snapshot* $name]} {
      dict set snapshot [engine_of $name snapshot] $inst
    } elseif {[string match *context* $name]} {
      dict set context [engine_of $name] $inst
    }
  }
}
set found [list [dict size $luma] [dict size $chroma] [dict size $context] [dict size $snapshot]]
if {$found ne [list 8 4 $engines $engines]} {
  utl::error FLW 10 "expected 8 luma, 4 chroma, $engines context and $engines snapshot macros, found $found"
}

# Lower-left corners snap to 2.16 um, which is both a row and an M4 track
# multiple, so that the macros' M4 pins sit on the router's tracks.
set grid 2.16
set keepouts {}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend ::keepouts [list [expr {[to_um [$box xMin]] - $::macro_halo_x}] [expr {[to_um [$box yMin]] - $::macro_halo_y}] \
    [expr {[to_um [$box xMax]] + $::macro_halo_x}] [expr {[to_um [$box yMax]] + $::macro_halo_y}]]
}

# LUMA BANKS
# Two tiers in the elbow, each of two back-to-back pairs. The left bank of a
# pair is R0 and the right one MY, so every bank's pins face a channel.
set bank_master [[dict get $luma 0] getMaster]
set bank_width [to_um [$bank_master getWidth]]
set bank_height [to_um [$bank_master getHeight]]
set pair_width [expr {2.0 * $bank_width}]
set first_tier [snap_up [expr {$core_margin + $bottom_band}] $grid]
set tier_y [list $first_tier [snap_up [expr {$first_tier + $bank_height}] $grid]]
set column_x [list [snap_up [expr {$core_margin + $left_band}] $grid] \
  [snap_up [expr {$core_margin + $left_band + $pair_width + $bank_channel}] $grid]]
foreach index [lsort -integer [dict keys $luma]] {
  set side [expr {$index % 2}]
  set x [expr {[lindex $column_x [expr {($index % 4) / 2}]] + $side * $bank_width}]
  place_at [dict get $luma $index] $x [lindex $tier_y [expr {$index / 4}]] [expr {$side ? "MY" : "R0"}]
}

# CHROMA BANKS
# One pair stands at the foot of the upper arm above the second luma column,
# the other at the left end of the lower arm. The crossbar lies between them.
foreach index [lsort -integer [dict keys $chroma]] {
  set side [expr {$index % 2}]
  if {$index < 2} {
    set x [lindex $column_x 1]
    set y [snap_up [expr {$half_height + $macro_halo_y}] $grid]
  } else {
    set x [snap_up [expr {$half_width + $macro_halo_x}] $grid]
    set y $first_tier
  }
  place_at [dict get $chroma $index] [expr {$x + $side * $bank_width}] $y [expr {$side ? "MY" : "R0"}]
}

# SMALL MACROS
set small_master [[dict get $context 0] getMaster]
set small_width [to_um [$small_master getWidth]]
set small_height [to_um [$small_master getHeight]]

proc free_centroid {region} {
  lassign $region x1 y1 x2 y2
  set area [expr {($x2 - $x1) * ($y2 - $y1)}]
  set sum_x [expr {$area * ($x1 + $x2) / 2.0}]
  set sum_y [expr {$area * ($y1 + $y2) / 2.0}]
  foreach box $::keepouts {
    lassign $box a1 b1 a2 b2
    set c1 [expr {max($x1, $a1)}]
    set d1 [expr {max($y1, $b1)}]
    set c2 [expr {min($x2, $a2)}]
    set d2 [expr {min($y2, $b2)}]
    if {$c1 < $c2 && $d1 < $d2} {
      set cut [expr {($c2 - $c1) * ($d2 - $d1)}]
      set area [expr {$area - $cut}]
      set sum_x [expr {$sum_x - $cut * ($c1 + $c2) / 2.0}]
      set sum_y [expr {$sum_y - $cut * ($d1 + $d2) / 2.0}]
    }
  }
  return [list [expr {$sum_x / $area}] [expr {$sum_y / $area}]]
}

# A spot is legal when the macro and its halo stay in the region, clear of
# the other keep-outs, and leave no row piece beside them that is too short
# for a tap but long enough to waste area.
proc legal_spot {x1 y1 x2 y2 region} {
  lassign $region left bottom right top
  set a1 [expr {$x1 - $::macro_halo_x}]
  set b1 [expr {$y1 - $::macro_halo_y}]
  set a2 [expr {$x2 + $::macro_halo_x}]
  set b2 [expr {$y2 + $::macro_halo_y}]
  if {$x1 < $left || $y1 < $bottom || $x2 > $right || $y2 > $top} {
    return 0
  }
  set gap_left [expr {$a1 - $::core_margin}]
  set edge [expr {$b1 >= $::half_height ? $::half_width : $::die_width}]
  set gap_right [expr {$edge - $::core_margin - $a2}]
  foreach box $::keepouts {
    lassign $box c1 d1 c2 d2
    if {$d1 >= $b2 || $b1 >= $d2} {
      continue
    }
    if {$c1 < $a2 && $a1 < $c2} {
      return 0
    }
    if {$c2 <= $a1} {
      set gap_left [expr {min($gap_left, $a1 - $c2)}]
    } else {
      set gap_right [expr {min($gap_right, $c1 - $a2)}]
    }
  }
  foreach gap [list $gap_left $gap_right] {
    if {$gap >= $::tap_row_min_width / 2.0 && $gap < $::tap_row_min_width} {
      return 0
    }
  }
  return 1
}

# The legal spot nearest to a wanted lower-left corner
proc nearest_spot {x y region} {
  set offsets {}
  for {set i -40} {$i <= 40} {incr i} {
    for {set j -40} {$j <= 40} {incr j} {
      lappend offsets [list [expr {$i * $i + $j * $j}] $i $j]
    }
  }
  set x [snap_up $x $::grid]
  set y [snap_up $y $::grid]
  foreach offset [lsort -integer -index 0 $offsets] {
    lassign $offset distance i j
    set a [expr {$x + $i * $::grid}]
    set b [expr {$y + $j * $::grid}]
    if {[legal_spot $a $b [expr {$a + $::small_width}] [expr {$b + $::small_height}] $region]} {
      return [list $a $b]
    }
  }
  utl::error FLW 11 "no legal spot for a context or snapshot macro near ($x, $y)"
}

# CONTEXT MACROS
# Each goes to the centroid of its engine's region less the banks, which is
# where the placer gathers the bin loop around it.
foreach engine [lsort -integer [dict keys $context]] {
  set region [engine_region $engine $engines]
  lassign [free_centroid $region] center_x center_y
  set spot [nearest_spot [expr {$center_x - $small_width / 2.0}] [expr {$center_y - $small_height / 2.0}] $region]
  place_at [dict get $context $engine] {*}$spot R0
}

# SNAPSHOT MACROS
# Engine e's snapshot sits on the side of its region toward engine e+1: the
# bottom for engine 0, the corner by the elbow for engine 1, the right end for
# the others in the lower arm, and the top left corner of the last one, toward
# the elbow that its registered link to engine 0 crosses.
foreach engine [lsort -integer [dict keys $snapshot]] {
  set region [engine_region $engine $engines]
  lassign $region x1 y1 x2 y2
  lassign [free_centroid $region] center_x center_y
  if {$engine == 0} {
    set wanted [list [expr {$center_x - $small_width / 2.0}] $y1]
  } elseif {$engine == 1} {
    set wanted [list [expr {$x2 - $small_width}] $y1]
  } elseif {$engine < $engines - 1} {
    set wanted [list [expr {$x2 - $small_width}] [expr {$center_y - $small_height / 2.0}]]
  } else {
    set wanted [list $x1 [expr {$y2 - $small_height}]]
  }
  place_at [dict get $snapshot $engine] {*}[nearest_spot {*}$wanted $region] R0
}

# LEGALITY
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [to_um [$box xMin]]
  set y1 [to_um [$box yMin]]
  set x2 [to_um [$box xMax]]
  set y2 [to_um [$box yMax]]
  if {$x1 < $core_margin || $y1 < $core_margin || $x2 > $die_width - $core_margin || $y2 > $die_height - $core_margin
      || ($x2 > $half_width - $core_margin && $y2 > $half_height - $core_margin)} {
    utl::error FLW 12 "macro [plain_name $inst] at ($x1 $y1 $x2 $y2) lies outside the core L"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 13 "macros [plain_name $inst] and [plain_name $other] overlap"
    }
  }
}

write_checkpoint macros
