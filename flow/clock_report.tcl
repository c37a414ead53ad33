source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count
read_timing_libraries
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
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

# LATENCY AT EACH SINK
# The latency is the midpoint of early and late arrival, which takes the OCV
# derates back out. Clock gates are no sinks, and macros are listed apart.
proc latency_of {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_names [plain_name $inst] 1
  }
}

set skew_limit 60.0
set insertion_limit 350.0
set report [open $flow_dir/${stage}_clock.rpt w]
puts $report [format "%-10s %-9s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]
set faults {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    set latency [latency_of $pin $name]
    if {$latency eq ""} {
      continue
    }
    if {[dict exists $macro_names [get_full_name $cell]]} {
      lappend macros [list [get_full_name $pin] $latency]
    } else {
      lappend registers [list [get_full_name $pin] $latency]
    }
  }
  if {[llength $registers] == 0} {
    lappend faults "$name reaches no register"
    continue
  }
  set all [concat $registers $macros]
  set register_times [lmap entry $registers {lindex $entry 1}]
  set all_times [lmap entry $all {lindex $entry 1}]
  set register_skew [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]
  set skew [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]
  set insertion [tcl::mathfunc::max {*}$all_times]
  foreach {kind entries} [list registers $registers macros $macros] {
    if {[llength $entries] == 0} {
      continue
    }
    set times [lmap entry $entries {lindex $entry 1}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-10s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $name $kind [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
  puts $report [format "%-10s %-9s %6d %8s %8s %8.1f %8.1f" $name all [llength $all] "" "" $insertion $skew]

  # A tree that never formed leaves every sink at zero latency.
  if {$insertion <= 0.0} {
    lappend faults "$name has no built tree"
  }
  if {$skew > $skew_limit} {
    lappend faults [format "%s skew %.1f ps over %.0f" $name $skew $skew_limit]
  }
  if {$insertion > $insertion_limit} {
    lappend faults [format "%s insertion %.1f ps over %.0f" $name $insertion $insertion_limit]
  }

  # Extremes by name, for the notes
  foreach entry [lrange [lsort -real -index 1 $all] 0 2] {
    puts $report [format "  early %8.1f %s" [lindex $entry 1] [lindex $entry 0]]
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $all] 0 2] {
    puts $report [format "  late  %8.1f %s" [lindex $entry 1] [lindex $entry 0]]
  }
}
close $report
puts [exec cat $flow_dir/${stage}_clock.rpt]

if {[llength $faults] > 0} {
  utl::error FLW 120 "clock targets missed at SS on $stage: [join $faults {, }]"
}
utl::report "clock targets met at SS on $stage: skew under $skew_limit ps, insertion under $insertion_limit ps"
