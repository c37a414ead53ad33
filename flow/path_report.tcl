source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count
read_timing_libraries
set stage [expr {[info exists ::env(PATH_STAGE)] ? $::env(PATH_STAGE) : "detail_place"}]
read_checkpoint $stage
set block [ord::get_db_block]
set engines [engine_count]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed
read_func_constraints
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# PATH GROUPS OF THE PLAN
# The crossbar's paths from each engine to its queue, from the queue to the
# banks and from the banks to its response registers, the snapshot
# link from each engine to the next, and each engine's own paths, where the
# bin loop is.
proc registers_of {pattern} {
  return [get_cells -quiet -hierarchical $pattern]
}

proc location_of {pin} {
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  return [center_of $inst]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set groups {}
for {set engine 0} {$engine < $engines} {incr engine} {
  set next [expr {($engine + 1) % $engines}]
  lappend groups [list "engine $engine to line buffer" "gen_engine\\\[$engine\\\].*" "u_line_buffer.*"]
  lappend groups [list "line buffer to engine $engine" "u_line_buffer.*" "gen_engine\\\[$engine\\\].*"]
  lappend groups [list "queue $engine to banks" "u_line_buffer.u_crossbar.gen_queue\\\[$engine\\\].*" "u_line_buffer.gen_*"]
  lappend groups [list "banks to response $engine" "u_line_buffer.gen_*" "u_line_buffer.u_crossbar.gen_response\\\[$engine\\\].*"]
  lappend groups [list "snapshot $engine to engine $next" "gen_snapshot\\\[$engine\\\].*" "gen_engine\\\[$next\\\].*"]
  lappend groups [list "engine $next to snapshot $engine" "gen_engine\\\[$next\\\].*" "gen_snapshot\\\[$engine\\\].*"]
  lappend groups [list "within engine $engine" "gen_engine\\\[$engine\\\].*" "gen_engine\\\[$engine\\\].*"]
}

set detail $flow_dir/${stage}_paths.rpt
file delete $detail
set report [open $flow_dir/${stage}_path_groups.rpt w]
puts $report [format "%-26s %9s %8s  %s" group "slack ps" "length" "worst path"]
foreach group $groups {
  lassign $group name from to
  set from_cells [registers_of $from]
  set to_cells [registers_of $to]
  if {[llength $from_cells] == 0 || [llength $to_cells] == 0} {
    utl::error FLW 140 "path group '$name' finds no cells"
  }
  set path [lindex [find_timing_paths -path_delay max -from $from_cells -to $to_cells -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    puts $report [format "%-26s %9s %8s  %s" $name - - "no timed path"]
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set length [to_um [manhattan [location_of $start] [location_of $end]]]
  puts $report [format "%-26s %9.1f %8.1f  %s to %s" $name [get_property $path slack] $length \
    [get_full_name $start] [get_full_name $end]]
  set stream [open $detail a]
  puts $stream "# $name"
  close $stream
  report_checks -path_delay max -from $from_cells -to $to_cells -fields {slew cap fanout} -format full_clock_expanded >> $detail
}
close $report
puts [exec cat $flow_dir/${stage}_path_groups.rpt]
