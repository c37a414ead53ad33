source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

read_corners eco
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

# SLVT CELLS THAT TIMING DOES NOT NEED
# The repairs take SLVT cells wherever they gain a little, also on paths that
# meet with room. Each such cell goes back to its LVT twin, those with the
# most setup slack first. A swap stands only if the floors hold, the paths
# through the cell and its drivers keep the margin above the setup floor,
# and their hold stays on its floor. The margin is there because sign-off
# reads some paths only a few picoseconds above this stage: with none, one
# path fell from 92 to 56 ps here, sign-off read it at 62 ps, and sign-off's
# worst setup slack fell from 68 to 62 ps. Cells that drive clock nets keep
# their flavor.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The twin's input capacitance differs a little, so the outputs that drive
# the cell's inputs count too.
proc affected_pins {inst} {
  set pins [get_pins -of_objects [get_cells [$inst getName]]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend pins [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc worst_pin_slacks {pins} {
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match *_ASAP7_75t_SL [$master getName]] || [drives_clock $inst]} {
    continue
  }
  lassign [worst_pin_slacks [get_pins -of_objects [get_cells [$inst getName]]]] setup hold
  lappend candidates [list $inst [twin_of $master L] $setup]
}

set recovery_margin 8                   ;# ps
set swapped 0
set refused 0
foreach candidate [lsort -real -decreasing -index 2 $candidates] {
  lassign $candidate inst twin
  set master [$inst getMaster]
  $inst swapMaster $twin
  lassign [worst_pin_slacks [affected_pins $inst]] setup hold
  if {$setup < $setup_floor + $recovery_margin || $hold < $hold_floor || ![floors_hold]} {
    $inst swapMaster $master
    incr refused
  } else {
    incr swapped
  }
}
utl::report "Of [llength $candidates] SLVT cells, $swapped went back to LVT and $refused stay"

# TIMING AFTER THE SWAPS
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
utl::report [format "Worst slack after the swaps: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < $setup_floor || $hold_slack < $hold_floor} {
  utl::error FLW 191 "the swaps lowered the worst slack"
}
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $flow_dir/vt_swap_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded >> $flow_dir/vt_swap_timing.rpt

write_checkpoint vt_swap
