source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

# TYPICAL CORNER ALONE
# Sign-off holds clock pins to their slew limit at TT, so this stage times
# the routed clock nets at that corner, in a session of its own.
foreach lib $slow_libs {
  set typical_lib [string map {_SS_ _TT_} $lib]
  if {$typical_lib eq $lib && ![string match *fakeram* $lib]} {
    utl::error FLW 180 "no typical library beside $lib"
  }
  read_liberty $typical_lib
}
read_checkpoint detail_route
set block [ord::get_db_block]

set ::clock_tree_built 1
read_func_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# CLOCK PINS OVER THE LIMIT
# The limit is set in this session only, on clock paths. The nets that
# break it are returned with their worst pin slew in ps.
set rcx_rules $platform_dir/rcx_patterns.rules
set_max_transition $clock_slew_limit -clock_path [all_clocks]

proc clock_slew_misses {report} {
  extract_parasitics -ext_model_file $::rcx_rules -for_timing
  with_output_to_variable text {report_check_types -max_slew -violators}
  set stream [open $report w]
  puts $stream $text
  close $stream

  set misses {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*" $line] || [regexp {^-+$|^\[(INFO|WARNING) } $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin_name limit slew slack]} {
      utl::error FLW 181 "unparsed line in the slew report $report: $line"
    }
    set pin [get_pins $pin_name]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[$net getSigType] ne "CLOCK"} {
      utl::error FLW 182 "$pin_name breaks the clock slew limit but its net [$net getName] is not a clock net"
    }
    set name [$net getName]
    if {![dict exists $misses $name] || [dict get $misses $name] < $slew} {
      dict set misses $name $slew
    }
  }
  return $misses
}

set misses [clock_slew_misses $flow_dir/clock_slew_before.rpt]
utl::report "Clock nets over $clock_slew_limit ps at TT: [dict size $misses]"
dict for {name slew} $misses {
  utl::report "  $name: $slew ps"
}

# REROUTE WITHOUT THE SPACING RULE
# A net that the double spacing sends round lengthens until its far pins
# break the limit. Such a net loses the rule and is routed again. A sink is
# taken off and put back so that the incremental global route takes the net
# up again.
if {[dict size $misses] > 0} {
  global_route -start_incremental
  dict for {name slew} $misses {
    set net [$block findNet $name]
    $net setNonDefaultRule NULL
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  dict for {name slew} $misses {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      utl::error FLW 184 "$name has no wire after the reroute"
    }
  }

  set left [clock_slew_misses $flow_dir/clock_slew_after.rpt]
  if {[dict size $left] > 0} {
    utl::error FLW 183 "[dict size $left] clock nets still break the $clock_slew_limit ps slew limit at TT, see $flow_dir/clock_slew_after.rpt"
  }
  utl::report "Every clock pin meets $clock_slew_limit ps at TT after the reroute"
}

write_checkpoint clock_slew
