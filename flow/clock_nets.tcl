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

# CLOCK PINS OVER THE SLEW AIM
# The limit is set in this session only, on clock paths. The nets that
# break it are returned with their worst pin slew in ps.
set rcx_rules $platform_dir/rcx_patterns.rules
set_max_transition $clock_slew_limit -clock_path [all_clocks]

proc slow_clock_nets {report} {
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

# DETOURS
# The shortest rectilinear tree of a net is no longer than the spanning tree
# of its pins. A routed clock net longer than that by the ratio and the
# allowance has gone round, and its far sinks arrive late. The nets are
# returned with their routed and spanning lengths in um.
proc spanning_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set distance [lrepeat $count Inf]
  set joined [lrepeat $count 0]
  lset distance 0 0.0
  set total 0.0
  for {set step 0} {$step < $count} {incr step} {
    set nearest -1
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $joined $index] && ($nearest < 0 || [lindex $distance $index] < [lindex $distance $nearest])} {
        set nearest $index
      }
    }
    lset joined $nearest 1
    set total [expr {$total + [lindex $distance $nearest]}]
    lassign [lindex $points $nearest] x_near y_near
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $joined $index]} {
        lassign [lindex $points $index] x y
        set length [expr {abs($x - $x_near) + abs($y - $y_near)}]
        if {$length < [lindex $distance $index]} {
          lset distance $index $length
        }
      }
    }
  }
  return $total
}

proc clock_net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      utl::error FLW 185 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on clock net [$net getName] has no pin shape"
    }
    lappend points [list [to_um $x] [to_um $y]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend points [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return $points
}

proc detoured_clock_nets {} {
  set detours {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      utl::error FLW 186 "clock net [$net getName] has no wire"
    }
    set routed [to_um [$wire getLength]]
    set spanning [spanning_length [clock_net_points $net]]
    if {$routed > $::clock_detour_ratio * $spanning + $::clock_detour_allowance} {
      dict set detours [$net getName] [list $routed $spanning]
    }
  }
  return $detours
}

set slow [slow_clock_nets $flow_dir/clock_nets_slew_before.rpt]
set detours [detoured_clock_nets]
utl::report "Clock nets over $clock_slew_limit ps at TT: [dict size $slow]"
dict for {name slew} $slow {
  utl::report "  $name: $slew ps"
}
utl::report "Clock nets longer than $clock_detour_ratio times their pins' spanning tree and $clock_detour_allowance um: [dict size $detours]"
dict for {name lengths} $detours {
  utl::report [format "  %s: %.1f um routed, %.1f um spanning" $name {*}$lengths]
}

# REROUTE WITHOUT THE SPACING RULE
# Such a net loses the double spacing and is routed again. A sink is taken
# off and put back so that the incremental global route takes the net up
# again.
set rerouted [lsort -unique [concat [dict keys $slow] [dict keys $detours]]]
if {[llength $rerouted] > 0} {
  global_route -start_incremental
  foreach name $rerouted {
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

  set slow [slow_clock_nets $flow_dir/clock_nets_slew_after.rpt]
  if {[dict size $slow] > 0} {
    utl::error FLW 183 "[dict size $slow] clock nets still break the $clock_slew_limit ps slew aim at TT, see $flow_dir/clock_nets_slew_after.rpt"
  }
  set detours [detoured_clock_nets]
  if {[dict size $detours] > 0} {
    utl::error FLW 184 "[dict size $detours] clock nets still go round after the reroute, first [lindex [dict keys $detours] 0]"
  }
  utl::report "Rerouted [llength $rerouted] clock nets without the spacing rule; every clock pin now meets $clock_slew_limit ps at TT and no clock net goes round"
}

write_checkpoint clock_nets
