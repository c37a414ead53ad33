source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

# ONE VIEW SET A SESSION
# A timing view is written for one corner alone, since with several corners
# loaded the fast view would take the slow corner's clock-to-output. The
# other views (LEF, SPEF, SDC, netlist) come from a session at the slow corner.
set view $::env(VIEW)
set corner_tags {slow _SS_ fast _FF_ typical _TT_ physical _SS_ shift _SS_}
if {![dict exists $corner_tags $view]} {
  utl::error FLW 170 "unknown view '$view', not one of [dict keys $corner_tags]"
}
foreach lib $slow_libs {
  set corner_lib [string map [list _SS_ [dict get $corner_tags $view]] $lib]
  if {[dict get $corner_tags $view] ne "_SS_" && $corner_lib eq $lib && ![string match *fakeram* $lib]} {
    utl::error FLW 171 "no $view library beside $lib"
  }
  read_liberty $corner_lib
}
read_checkpoint final
set views_dir $flow_dir/views
file mkdir $views_dir
set ::clock_tree_built 1

# CELL NAME
# A derivative's views carry its level's name in place of the top module's.
proc rename_cell {path patterns} {
  if {$::view_cell eq $::design} {
    return
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  foreach pattern $patterns {
    if {[regsub -all -line $pattern $text "\\1$::view_cell\\2" text] == 0} {
      utl::error FLW 174 "no cell name to replace in $path"
    }
  }
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

# FOOTPRINT
# The die polygon is cut into horizontal slabs, one rectangle for each span
# of x inside the outline, so the L gives two rectangles.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set outline_points [[$block getDieAreaPolygon] getPoints]
set outline_edges [lmap point $outline_points next [concat [lrange $outline_points 1 end] [lrange $outline_points 0 0]] {
  list {*}$point {*}$next
}]
set slab_bounds [lsort -unique -integer [lmap point $outline_points {lindex $point 1}]]
set footprint {}
foreach bottom [lrange $slab_bounds 0 end-1] top [lrange $slab_bounds 1 end] {
  set middle [expr {($bottom + $top) / 2.0}]
  set crossings {}
  foreach edge $outline_edges {
    lassign $edge x_start y_start x_end y_end
    if {$x_start == $x_end && $middle > min($y_start, $y_end) && $middle < max($y_start, $y_end)} {
      lappend crossings $x_start
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend footprint [list $left $bottom $right $top]
  }
}
set footprint_area 0.0
foreach rect $footprint {
  lassign $rect left bottom right top
  set footprint_area [expr {$footprint_area + double($right - $left) * ($top - $bottom) / $dbu / $dbu}]
}
utl::report "Footprint: [llength $footprint] rectangles, [format %.2f $footprint_area] um2"

# PHYSICAL VIEWS
if {$view eq "physical"} {
  read_func_constraints
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/$view_cell.spef
  rename_cell $views_dir/$view_cell.spef [list "^(\\*DESIGN \"?)${design}(\"?)\$"]

  # The abstract writer obstructs the bounding rectangle on every layer, which
  # would keep the chip out of the notch, where it places the slice-data DMA,
  # and keep its M8 and M9 grid off the block. Its obstructions are replaced
  # by an OVERLAP footprint of the L and by the base layers and M1 to M7 over
  # the L alone.
  set box_lef $views_dir/${view_cell}_box.lef
  write_abstract_lef -bloat_occupied_layers $box_lef
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
  set obstructed {}
  foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type in {IMPLANT MASTERSLICE} || ($type eq "ROUTING" && [$layer getRoutingLevel] <= $top_level)} {
      lappend obstructed [$layer getName]
    }
  }
  set rect_lines [lmap rect $footprint {
    format "      RECT %s ;" [join [lmap value $rect {format %g [expr {double($value) / $dbu}]}] " "]
  }]
  set obstruction {"  OBS"}
  foreach layer [concat OVERLAP $obstructed] {
    lappend obstruction "    LAYER $layer ;" {*}$rect_lines
  }
  lappend obstruction "  END"

  set stream [open $box_lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set first [lsearch -exact $lines "  OBS"]
  set last [lsearch -exact -start $first $lines "  END"]
  if {$first < 0 || $last < 0 || [lsearch -exact -start [expr {$first + 1}] $lines "  OBS"] >= 0} {
    utl::error FLW 172 "the abstract in $box_lef has not exactly one OBS section"
  }
  set stream [open $views_dir/$view_cell.lef w]
  puts -nonewline $stream [join [concat [lrange $lines 0 [expr {$first - 1}]] $obstruction [lrange $lines [expr {$last + 1}] end]] "\n"]
  close $stream
  file delete $box_lef
  rename_cell $views_dir/$view_cell.lef [list "^(MACRO )${design}()\$" "^(END )${design}()\$"]
  write_sdc -map_hpins $views_dir/${view_cell}_func.sdc
  file copy -force $flow_dir/final.v $views_dir/$view_cell.v
  rename_cell $views_dir/$view_cell.v [list "^(module )${design}(\\M)"]
  utl::report "Wrote the LEF, SPEF, SDC and netlist to $views_dir"
} elseif {$view eq "shift"} {
  # SCAN SHIFT CONSTRAINTS
  set shift_sdc [file join [file dirname $func_sdc] ${design}_shift.sdc]
  read_sdc $shift_sdc
  write_sdc -map_hpins $views_dir/${view_cell}_shift.sdc
  utl::report "Wrote the scan shift constraints to $views_dir"
} else {
  # The timing view must not carry the driving cell and the load of the
  # block's own constraints, or every arc would include them, so a copy of
  # the functional constraints without those two commands is read.
  set source [open $func_sdc]
  set kept {}
  foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*(set_driving_cell|set_load)\M} $line]} {
      lappend kept $line
    }
  }
  close $source
  set view_sdc $views_dir/${view_cell}_$view.sdc
  set stream [open $view_sdc w]
  puts $stream [join $kept "\n"]
  close $stream
  read_sdc $view_sdc

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set view_lib $views_dir/${view_cell}_$view.lib
  write_timing_model -library_name ${view_cell}_$view $view_lib
  rename_cell $view_lib [list "^(\\s*cell\\s*\\(\\s*\"?)${design}(\"?\\s*\\))"]

  # The model's area is the sum of its cells and macros. Integration plans
  # with the footprint, so the L's area replaces it.
  set stream [open $view_lib]
  set text [read $stream]
  close $stream
  set area_line {(\n\s*area\s*:\s*)[0-9.]+\s*;}
  if {[regexp -all $area_line $text] != 1} {
    utl::error FLW 173 "$view_lib has not exactly one area attribute"
  }
  regsub $area_line $text "\\1[format %.3f $footprint_area];" text
  set stream [open $view_lib w]
  puts -nonewline $stream $text
  close $stream
  utl::report "Wrote the $view timing view to $views_dir"
}
