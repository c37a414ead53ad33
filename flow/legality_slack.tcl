source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count
read_timing_libraries
set stage [expr {[info exists ::env(LEGALITY_STAGE)] ? $::env(LEGALITY_STAGE) : "final"}]
read_checkpoint $stage
set block [ord::get_db_block]

set ::clock_tree_built 1
read_func_constraints
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# WORST PATH THROUGH EACH ENGINE'S SPLIT LEGALITY
# The legality is the logic that the picture-edge registers feed, up to the
# registers that take its result. The worst setup path at SS through any of
# its cells is taken, whatever register it starts from.
set slack_limit $split_legality_reserve
file delete $flow_dir/${stage}_legality_paths.rpt
set report [open $flow_dir/${stage}_legality.rpt w]
puts $report [format "%-7s %6s %9s  %s" engine pins "slack ps" "path"]
set faults {}
for {set engine 0} {$engine < [engine_count]} {incr engine} {
  set pins [split_legality_pins $engine]
  set path [lindex [find_timing_paths -path_delay max -through $pins -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    lappend faults "no timed path through the split legality of engine $engine"
    continue
  }
  set slack [expr {[get_property $path slack]}]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts $report [format "%-7d %6d %9.1f  %s to %s" $engine [llength $pins] $slack $from $to]
  if {$slack < $slack_limit} {
    lappend faults [format "engine %d has %.1f ps, under %.0f" $engine $slack $slack_limit]
  }
  report_checks -path_delay max -through $pins -fields {slew cap fanout} -format full_clock_expanded >> $flow_dir/${stage}_legality_paths.rpt
}
close $report
puts [exec cat $flow_dir/${stage}_legality.rpt]

if {[llength $faults] > 0} {
  utl::error FLW 130 "split-legality slack at SS on $stage: [join $faults {, }]"
}
utl::report "split-legality slack at SS on $stage is $slack_limit ps or more in every engine"
