source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

read_corners clock_nets
set block [ord::get_db_block]

set ::clock_tree_built 1
read_func_constraints
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# FLOORS
# Every swap below stands only if the block's worst setup and hold slack stay
# at or above what they were when this stage began.
bind_split_legality_at [sta::worst_slack -max]
set setup_floor [sta::worst_slack -max]
set hold_floor [sta::worst_slack -min]
utl::report [format "Worst slack before the swaps: setup %.1f ps, hold %.1f ps" $setup_floor $hold_floor]

# LATE CLOCK BRANCHES
# The double spacing on clock nets makes some upper nets go round, and the
# registers behind them arrive late. Tree cells that lead to the latest
# registers, those within the window of the latest, and to none of the
# earliest take their SLVT twin one at a time. Each round tries first the
# cells that lead to most of the latest registers, and takes the first swap
# that moves the latest arrival earlier by the least gain, or else leaves
# it and takes a whole branch out of the window. The rounds end when no swap
# does either, or at the limit, which keeps the tree's leakage and the SLVT
# share where they were. Arrivals are the late ones at SS, registers and
# SRAMs together. The port delays count from the registers' mean arrival,
# which the swaps move, so the ECO stage after this one reads the constraints
# again and repairs what that costs.
set clock_sinks {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {![string match ICG* [get_property [get_lib_cells -of_objects [$pin instance]] name]]} {
    lappend clock_sinks $pin
  }
}

proc sink_arrivals {} {
  set arrivals {}
  foreach pin $::clock_sinks {
    lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
  }
  return [lsort -real -index 1 $arrivals]
}

proc tree_cells_above {pin} {
  set cells {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend cells $driver
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return $cells
}

# Sinks within the window of the latest, from the latest down
proc latest_sinks {arrivals} {
  set latest [lindex $arrivals end 1]
  set sinks {}
  foreach entry [lreverse $arrivals] {
    if {[lindex $entry 1] < $latest - $::window} {
      break
    }
    lappend sinks [lindex $entry 0]
  }
  return $sinks
}

set window 2.0                           ;# ps
set least_gain 0.5                       ;# ps
set tries 8
set clock_swap_limit 8
set clock_swaps {}
while {[llength $clock_swaps] < $clock_swap_limit} {
  set arrivals [sink_arrivals]
  set earliest [lindex $arrivals 0 1]
  set latest [lindex $arrivals end 1]
  set late [latest_sinks $arrivals]
  set early_cells {}
  foreach entry $arrivals {
    if {[lindex $entry 1] > $earliest + $window} {
      break
    }
    foreach cell [tree_cells_above [lindex $entry 0]] {
      dict set early_cells $cell 1
    }
  }
  set late_counts {}
  foreach pin $late {
    foreach cell [tree_cells_above $pin] {
      if {![dict exists $early_cells $cell] && [string match *_ASAP7_75t_L [[$cell getMaster] getName]]} {
        dict incr late_counts $cell
      }
    }
  }
  set taken ""
  foreach {cell count} [lrange [lsort -stride 2 -integer -index 1 -decreasing $late_counts] 0 [expr {2 * $tries - 1}]] {
    set master [$cell getMaster]
    $cell swapMaster [twin_of $master SL]
    set after [sink_arrivals]
    set earlier [expr {[lindex $after end 1] <= $latest - $least_gain}]
    set narrower [expr {[lindex $after end 1] <= $latest && [llength [latest_sinks $after]] < [llength $late]}]
    if {[lindex $after 0 1] >= $earliest && ($earlier || $narrower) && [floors_hold]} {
      set taken $cell
      break
    }
    $cell swapMaster $master
  }
  if {$taken eq ""} {
    break
  }
  lappend clock_swaps [$taken getName]
  utl::report [format "%s takes SLVT: latest arrival %.1f to %.1f ps, %d to %d registers within %.1f ps of it" \
    [$taken getName] $latest [lindex $after end 1] [llength $late] [llength [latest_sinks $after]] $window]
}
utl::report "[llength $clock_swaps] clock tree cells took SLVT"

# TIMING AFTER THE SWAPS
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
utl::report [format "Worst slack after the swaps: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < $setup_floor || $hold_slack < $hold_floor} {
  utl::error FLW 191 "the swaps lowered the worst slack"
}
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $flow_dir/clock_vt_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded >> $flow_dir/clock_vt_timing.rpt

write_checkpoint clock_vt
