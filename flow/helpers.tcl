source [file join [file dirname [info script]] settings.tcl]

proc to_um {value} {
  return [ord::dbu_to_microns $value]
}

proc to_dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# CHECKPOINTS
proc read_timing_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_checkpoint {stage} {
  read_db $::flow_dir/$stage.odb
}

proc write_checkpoint {stage} {
  write_db $::flow_dir/$stage.odb
  write_def $::flow_dir/$stage.def
}

# The func SDC must match every object it names, and every endpoint must be
# constrained, or the flow stops. Before the chains are stitched the scan
# flops' SE and SI pins are still open and are left out of the count.
proc read_func_constraints {{stitched 1}} {
  utl::teeStringBegin
  read_sdc $::func_sdc
  set messages [utl::teeStringEnd]
  set misses [lsearch -all -inline -regexp [split $messages "\n"] {not found|matches nothing|lists? is empty}]
  if {[llength $misses] > 0} {
    utl::error FLW 1 "constraints in $::func_sdc match nothing ([llength $misses] messages), first: [lindex $misses 0]"
  }
  set report $::flow_dir/check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
  set stream [open $report]
  set faults {}
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are*" $line]} {
      continue
    }
    if {!$stitched && [regexp {/(SE|SI)$} $line]} {
      continue
    }
    lappend faults $line
  }
  close $stream
  if {[llength $faults] > 0} {
    utl::error FLW 2 "[llength $faults] unclocked or unconstrained endpoint(s), first: [lindex $faults 0], see $report"
  }
  source $::platform_dir/setRC.tcl
}

# OUTLINE
proc outline {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [to_um [$die xMax]] [to_um [$die yMax]]]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc engine_count {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^sub_tvalid(\[\d+\])?$} [$bterm getName]]} {
      incr count
    }
  }
  return $count
}

# Index in a hierarchical name: gen_luma[3] and u_luma_3 give 3 for luma.
proc index_of {name kind} {
  if {[regexp "${kind}_?\\\[?(\\d+)" $name -> index]} {
    return $index
  }
  return -1
}

# Engine of a macro or cell: gen_engine[2].u_engine, u_engine_2, u_snapshot_2
# and gen_snapshot[2] all give 2.
proc engine_of {name {kind engine}} {
  set index [index_of $name $kind]
  if {$index < 0} {
    set index [index_of $name engine]
  }
  return $index
}

# Engine regions: engines 0 and 1 fill the upper arm from the top, the rest
# share the lower arm from the left. Returned as {x1 y1 x2 y2} in microns.
proc engine_region {engine engines} {
  lassign [outline] width height
  set margin $::core_margin
  set half_width [expr {$width / 2.0}]
  set half_height [expr {$height / 2.0}]
  if {$engine == 0} {
    return [list $margin [expr {$height * 0.75}] [expr {$half_width - $margin}] [expr {$height - $margin}]]
  }
  if {$engine == 1} {
    return [list $margin $half_height [expr {$half_width - $margin}] [expr {$height * 0.75}]]
  }
  set share [expr {($width - $half_width) / ($engines - 2)}]
  set x1 [expr {$half_width + ($engine - 2) * $share}]
  set x2 [expr {$x1 + $share}]
  if {$engine == $engines - 1} {
    set x2 [expr {$width - $margin}]
  }
  return [list $x1 $margin $x2 [expr {$half_height - $margin}]]
}

proc base_master {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} base
  return $base
}

proc flavor_of {master_name} {
  regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> flavor
  return $flavor
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [plain_name $inst]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 3 "[llength $open] supply pin(s) unconnected, first: [lindex $open 0]"
  }
}

# CLOCKS AND CROSSINGS
# Traces a clock pin back through clock gates, buffers and inverters to the
# port that drives it. Gives "" for anything else.
proc clock_root {net} {
  if {[dict exists $::root_of_net $net]} {
    return [dict get $::root_of_net $net]
  }
  set root ""
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      set root [$bterm getName]
    }
    if {$root eq ""} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
          set base [base_master [[$inst getMaster] getName]]
          if {[string match ICG* $base]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
          } elseif {[regexp {^(BUF|INV|CKINV|HB)} $base]} {
            set root [clock_root [[$inst findITerm A] getNet]]
          }
        }
      }
    }
  }
  dict set ::root_of_net $net $root
  return $root
}
set root_of_net {}

proc is_scan_flop {inst} {
  return [string match SDF* [base_master [[$inst getMaster] getName]]]
}

# Reset and test control: the nets of the reset and test ports and of the
# reset synchronizers, and every net that logic makes from these alone.
proc find_control_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach port {rst_n ring_rst_n test_mode scan_en} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^DFFASR} [base_master [[$inst getMaster] getName]]]} {
      lappend queue [[$inst findITerm QN] getNet]
    }
  }
  set control {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $control $net]} {
      continue
    }
    dict set control $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [base_master [[$inst getMaster] getName]]]} {
        continue
      }
      set all_control 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && ![dict exists $control [$input getNet]]} {
          set all_control 0
        }
      }
      if {$all_control} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $control
}

# The one scan flop in the small cone of logic ahead of a net, "tie" for a
# cone of tie cells alone, or "" when the cone holds no flop, several, or more
# than six gates besides buffers. The control nets are left out, so that a
# synchronous reset gate in front of a flop does not hide its data source.
proc source_flop {net} {
  set found {}
  set seen {}
  set ties 0
  set queue [list $net]
  set gates 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net] || [dict exists $::control_nets $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set base [base_master [[$driver getMaster] getName]]
      if {[is_scan_flop $driver]} {
        dict set found $driver 1
      } elseif {[string match TIE* $base]} {
        incr ties
      } elseif {![string match DFF* $base]} {
        if {(![regexp {^(BUF|HB)} $base] && [incr gates] > 6) || [dict size $seen] > 64} {
          return ""
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend queue [$input getNet]
          }
        }
      }
    }
    if {[dict size $found] > 1} {
      return ""
    }
  }
  if {[dict size $found] == 0 && $ties > 0} {
    return tie
  }
  return [lindex [dict keys $found] 0]
}

# Synchronizer stages: a first stage takes its D from a flop on the other
# clock alone, or from a tie (a synchronizer whose source an ECO will wire),
# and a second stage on its own clock takes D from it alone. Returns a dict of
# first stage to {second stage, source flop or tie}.
proc synchronizer_stages {flops} {
  set ::control_nets [find_control_nets]
  set root {}
  foreach flop $flops {
    dict set root $flop [clock_root [[$flop findITerm CLK] getNet]]
  }
  dict set root tie ""
  set source_of {}
  foreach flop $flops {
    set source [source_flop [[$flop findITerm D] getNet]]
    if {$source ne "" && [dict exists $root $source]} {
      dict set source_of $flop $source
    }
  }
  set stages {}
  dict for {flop source} $source_of {
    if {$source eq "tie" || [dict get $root $source] ne [dict get $root $flop] || ![dict exists $source_of $source]} {
      continue
    }
    set first_source [dict get $source_of $source]
    if {[dict get $root $first_source] ne [dict get $root $source] && ![dict exists $stages $source]} {
      dict set stages $source [list $flop $first_source]
    }
  }
  return $stages
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Position along a Hilbert curve over the die, for ordering by location.
proc hilbert_index {x y} {
  set size 65536
  set side [expr {double(max([[[ord::get_db_block] getDieArea] xMax], [[[ord::get_db_block] getDieArea] yMax]))}]
  set x [expr {min($size - 1, int($x / $side * $size))}]
  set y [expr {min($size - 1, int($y / $side * $size))}]
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}
