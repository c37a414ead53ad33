source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

read_corners cts
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_func_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# SCAN FLOPS AND THEIR LEAVES
set flops {}
set leaf_of {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
    dict set leaf_of $inst [[$inst findITerm CLK] getNet]
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [base_master [[$inst getMaster] getName]]]
}

# Repair puts buffers and pairs of inverters on a hop
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [base_master [[$inst getMaster] getName]]]
}

# Early clock arrival at FF, which decides a scan hop's hold
proc clock_arrival {flop} {
  return [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# HOPS
# A hop runs from a flop's QN, through any buffers, to the next SI, and it
# crosses when the two flops sit on different leaves. Chains are traced from
# their scan inputs by query.
proc next_flop {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[is_repeater $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc trace_chains {} {
  set chains {}
  for {set index 0} {[$::block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
    set chain {}
    set flop [next_flop [[$::block findBTerm scan_in\[$index\]] getNet]]
    while {$flop ne "" && [llength $chain] <= [llength $::flops]} {
      lappend chain $flop
      set flop [next_flop [[$flop findITerm QN] getNet]]
    }
    lappend chains $chain
  }
  return $chains
}

# Hold slack at every SI at FF, from one report
proc fast_hold_slacks {} {
  set pins [get_pins -of_objects [get_cells *] -filter "name == SI"]
  with_output_to_variable text {
    report_checks -path_delay min -scenes fast -to $pins -group_path_count 100000 -endpoint_path_count 1 -format end
  }
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)/SI \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> name slack]} {
      dict set slacks [string map {\\ ""} $name] $slack
    }
  }
  return $slacks
}

# One line a chain: flops, leaf crossings, crossings into a later leaf, SI
# wire within and across leaves, and hops under the repair's hold margin and
# under zero at FF.
proc chain_table {label chains} {
  set slacks [fast_hold_slacks]
  set stream [open $::flow_dir/scan_order_hops.rpt a]
  puts $stream "$label\n"
  puts $stream [format "%-6s %7s %9s %6s %9s %10s %8s %6s %8s" chain flops crossings rises "leaf um" "across um" \
    "< $::hold_check_margin ps" "< 0" "min ps"]
  set totals {0 0 0 0 0 0 0}
  set worst 1e9
  set index 0
  foreach chain $chains {
    set crossings 0
    set rises 0
    set inside 0
    set across 0
    set under_margin 0
    set missed 0
    set chain_worst 1e9
    set previous ""
    foreach flop $chain {
      set slack [dict get $slacks [plain_name $flop]]
      set chain_worst [expr {min($chain_worst, $slack)}]
      if {$slack < $::hold_check_margin} {
        incr under_margin
      }
      if {$slack < 0} {
        incr missed
      }
      if {$previous ne ""} {
        set gap [distance [center_of $previous] [center_of $flop]]
        if {[dict get $::leaf_of $previous] ne [dict get $::leaf_of $flop]} {
          incr crossings
          set across [expr {$across + $gap}]
          if {[clock_arrival $flop] > [clock_arrival $previous]} {
            incr rises
          }
        } else {
          set inside [expr {$inside + $gap}]
        }
      }
      set previous $flop
    }
    puts $stream [format "%-6d %7d %9d %6d %9.0f %10.0f %8d %6d %8.1f" $index [llength $chain] $crossings $rises \
      [to_um $inside] [to_um $across] $under_margin $missed $chain_worst]
    set totals [lmap total $totals value [list [llength $chain] $crossings $rises $inside $across $under_margin $missed] {
      expr {$total + $value}
    }]
    set worst [expr {min($worst, $chain_worst)}]
    incr index
  }
  lassign $totals count crossings rises inside across under_margin missed
  puts $stream [format "%-6s %7d %9d %6d %9.0f %10.0f %8d %6d %8.1f\n" all $count $crossings $rises [to_um $inside] \
    [to_um $across] $under_margin $missed $worst]
  close $stream
  utl::report [format "%s: %d leaf crossings, %.0f um of scan wire, %d hops under %d ps of hold slack at FF, worst %.1f ps" \
    $label $crossings [to_um [expr {$inside + $across}]] $under_margin $::hold_check_margin $worst]
}

# The hold margin of the repair stage, which decides what it buffers
set hold_check_margin 15
file delete $flow_dir/scan_order_hops.rpt
chain_table "Stitched on the placement" [trace_chains]

# CLOCK TREE
# Children of a clock net: the nets behind its buffers, inverters and clock
# gates, and the scan flops on it. A subtree's place is the mean of its flops.
proc tree_children {net} {
  set nets {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set base [base_master [[$inst getMaster] getName]]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $inst
    } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $base]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $nets $sinks]
}

proc measure_tree {net} {
  lassign [tree_children $net] nets sinks
  set count 0
  set sum_x 0
  set sum_y 0
  foreach flop $sinks {
    lassign [center_of $flop] x y
    incr count
    incr sum_x $x
    incr sum_y $y
  }
  set children {}
  foreach child $nets {
    if {[dict exists $::subtree $child]} {
      continue
    }
    measure_tree $child
    lassign [dict get $::subtree $child] child_count child_x child_y
    if {$child_count > 0} {
      lappend children $child
      incr count $child_count
      incr sum_x [expr {$child_count * $child_x}]
      incr sum_y [expr {$child_count * $child_y}]
    }
  }
  if {$count == 0} {
    dict set ::subtree $net [list 0 0 0 {} {}]
  } else {
    dict set ::subtree $net [list $count [expr {$sum_x / $count}] [expr {$sum_y / $count}] $children $sinks]
  }
}

# UNITS
# A synchronizer's first stage is always followed by its own second stage, so
# that it drives nothing outside the synchronizer and never ends a chain.
set stages [synchronizer_stages $flops]
set second_of {}
set follows {}
dict for {first pair} $stages {
  dict set second_of $first [lindex $pair 0]
  dict set follows [lindex $pair 0] 1
}
utl::report "Found [dict size $stages] synchronizers among [llength $flops] scan flops"

# ORDER ALONG THE TREE
# The walk takes the tree depth first, so that every flop of a leaf, and
# every leaf of a clock gate or buffer, follow one another. At each node it
# visits the node's own flops and its subtrees, nearest first from where the
# chain stands.
proc mean_place {flops} {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [center_of $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

proc hop_weight {flop} {
  return [expr {[dict get $::qn_slack $flop] < $::scan_critical_slack ? $::critical_hop_weight : 1.0}]
}

# A leaf's flops run from the one nearest to where the chain stands to the
# nearest next, and the path, from its fixed start, is then shortened by
# reversing segments while that pays. A hop counts its length times the
# weight of the flop that drives it, so that flops with little setup slack
# drive short hops.
proc order_leaf {units} {
  set entry $::position
  set path {}
  set here $entry
  while {[llength $units] > 0} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach flop $units {
      set gap [distance [center_of $flop] $here]
      if {$gap < $best_distance} {
        set best_distance $gap
        set best $index
      }
      incr index
    }
    set flop [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend path $flop
    set here [center_of $flop]
  }
  set count [llength $path]
  set points [lmap flop $path {center_of $flop}]
  set weights [lmap flop $path {hop_weight $flop}]
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 0} {$first < $count - 1} {incr first} {
      set before [expr {$first == 0 ? $entry : [lindex $points [expr {$first - 1}]]}]
      set before_weight [expr {$first == 0 ? 1.0 : [lindex $weights [expr {$first - 1}]]}]
      set inner 0.0
      for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
        set step [distance [lindex $points [expr {$last - 1}]] [lindex $points $last]]
        set inner [expr {$inner + $step * ([lindex $weights [expr {$last - 1}]] - [lindex $weights $last])}]
        set gain [expr {$before_weight * ([distance $before [lindex $points $first]] - [distance $before [lindex $points $last]]) + $inner}]
        if {$last < $count - 1} {
          set after [lindex $points [expr {$last + 1}]]
          set gain [expr {$gain + [lindex $weights $last] * [distance [lindex $points $last] $after] \
            - [lindex $weights $first] * [distance [lindex $points $first] $after]}]
        }
        if {$gain > 1e-6} {
          set path [concat [lrange $path 0 [expr {$first - 1}]] [lreverse [lrange $path $first $last]] [lrange $path [expr {$last + 1}] end]]
          set points [concat [lrange $points 0 [expr {$first - 1}]] [lreverse [lrange $points $first $last]] [lrange $points [expr {$last + 1}] end]]
          set weights [concat [lrange $weights 0 [expr {$first - 1}]] [lreverse [lrange $weights $first $last]] [lrange $weights [expr {$last + 1}] end]]
          set improved 1
          break
        }
      }
    }
  }

  # Leave by a flop with setup slack to spare, since the hop out of a leaf is
  # often long and loads the QN net that also drives the flop's logic.
  if {$count > 1 && [dict get $::qn_slack [lindex $path end]] < $::scan_critical_slack} {
    set best ""
    set best_cost 1e18
    for {set index 0} {$index < $count - 1} {incr index} {
      set flop [lindex $path $index]
      if {[dict get $::qn_slack $flop] < $::scan_critical_slack} {
        continue
      }
      set before [expr {$index == 0 ? $entry : [lindex $points [expr {$index - 1}]]}]
      set after [lindex $points [expr {$index + 1}]]
      set point [lindex $points $index]
      set cost [expr {[distance $before $after] - [distance $before $point] - [distance $point $after] \
        + [distance [lindex $points end] $point]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
    }
    if {$best ne ""} {
      set path [concat [lreplace $path $best $best] [list [lindex $path $best]]]
      incr ::exits_moved
    }
  }
  return $path
}

proc walk_tree {net} {
  lassign [dict get $::subtree $net] count x y children sinks
  set units {}
  foreach flop $sinks {
    if {![dict exists $::follows $flop]} {
      lappend units $flop
    }
  }
  set items {}
  if {[llength $units] > 0} {
    lappend items [list leaf [mean_place $units]]
  }
  foreach child $children {
    lappend items [list $child [lrange [dict get $::subtree $child] 1 2]]
  }

  # Visiting order, nearest first
  set ordered {}
  set here $::position
  while {[llength $items] > 0} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $items {
      set gap [distance [lindex $item 1] $here]
      if {$gap < $best_distance} {
        set best_distance $gap
        set best $index
      }
      incr index
    }
    lappend ordered [lindex $items $best]
    set here [lindex $items $best 1]
    set items [lreplace $items $best $best]
  }

  foreach item $ordered {
    if {[lindex $item 0] eq "leaf"} {
      foreach flop [order_leaf $units] {
        lappend ::sequence $flop
        set ::position [center_of $flop]
        if {[dict exists $::second_of $flop]} {
          set second [dict get $::second_of $flop]
          lappend ::sequence $second
          set ::position [center_of $second]
        }
      }
    } else {
      walk_tree [lindex $item 0]
    }
  }
}

# Setup slack at each flop's QN before the new hops load it
set qn_slack {}
foreach flop $flops {
  dict set qn_slack $flop [get_property [get_pins [$flop getName]/QN] slack_max]
}
set exits_moved 0

# Place of the buffer that a scan port meets first
proc scan_port_place {name} {
  set bterm [$::block findBTerm $name]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[is_buffer [$iterm getInst]]} {
      return [center_of [$iterm getInst]]
    }
  }
  utl::error FLW 135 "$name has no port buffer"
}

# Each walk starts at the scan_in port of its clock's first chain.
set subtree {}
set walks {}
set first_chains [dict create clk 0 ring_clk $scan_core_chains]
foreach clock {clk ring_clk} {
  set root [[$block findBTerm $clock] getNet]
  measure_tree $root
  set sequence {}
  set position [scan_port_place scan_in\[[dict get $first_chains $clock]\]]
  walk_tree $root
  dict set walks $clock $sequence
  utl::report "$clock: [llength $sequence] scan flops in the walk of its tree"
}
utl::report "$exits_moved leaves are left by a flop with at least $scan_critical_slack ps of setup slack in place of their last"
foreach flop $flops {
  set clock [clock_root [dict get $leaf_of $flop]]
  if {[lsearch -exact [dict get $walks $clock] $flop] < 0} {
    utl::error FLW 130 "scan flop [plain_name $flop] on $clock is not reached by the walk of its tree"
  }
}

# CHAIN ENDS
# scan_out must be known from the end of each reset in the func mode, so each
# chain ends on a flop that the reset sets and whose logic reads only such
# flops, ports and ties. Synchronizer stages are passed over, and so are the
# spare flops and the registers that feed the split legality, which rev B may
# wire to new logic.
set known {}
foreach flop [known_after_reset $flops] {
  set name [plain_name $flop]
  set passed [expr {[dict exists $second_of $flop] || [dict exists $follows $flop] || [string match spare_* $name]}]
  foreach pattern $split_legality_sources {
    if {[string match $pattern $name]} {
      set passed 1
    }
  }
  if {!$passed} {
    dict set known $flop 1
  }
}
utl::report "Found [dict size $known] flops that are known after reset and may end a chain"

# CHAINS
# The core walk is cut into eight chains of equal length, and the ring walk
# makes the ninth. Where a chain's last flop is not known after reset, a
# known flop, preferably of its own leaf, moves to the end. Of those, the one
# with the shortest way from the last flop to the scan_out port buffer
# through it is taken. Flops of chains already cut are taken only where the
# rest of the walk holds no known flop (the last chain's part can hold none);
# that chain is then one flop shorter, and the ends already chosen stay.
proc end_on_known {sequence start target port_place} {
  set last [lindex $sequence $target]
  if {[dict exists $::known $last]} {
    return $sequence
  }
  set place [center_of $last]
  set best ""
  foreach range [list [list $start end] [list 0 [expr {$start - 1}]]] {
    set best_cost 1e18
    foreach flop [lrange $sequence {*}$range] {
      if {![dict exists $::known $flop] || [dict exists $::chain_ends $flop]} {
        continue
      }
      set cost [expr {[distance [center_of $flop] $place] + [distance [center_of $flop] $port_place]}]
      if {[dict get $::leaf_of $flop] ne [dict get $::leaf_of $last]} {
        set cost [expr {$cost + 1e9}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $flop
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 131 "no known flop left for the end of the chain that ends at [plain_name $last]"
  }
  set from [lsearch -exact $sequence $best]
  set sequence [lreplace $sequence $from $from]
  utl::report [format "Chain end %s moved from %d flops %s, %.1f um%s" [plain_name $best] [expr {abs($from - $target)}] \
    [expr {$from < $target ? "before" : "after"}] [to_um [distance [center_of $best] $place]] \
    [expr {$best_cost < 1e9 ? " on the same leaf" : ""}]]
  return [linsert $sequence $target $best]
}

set core [dict get $walks clk]
set total [llength $core]
set ::chain_ends {}
set start 0
for {set index 0} {$index < $scan_core_chains} {incr index} {
  set target [expr {round($total * ($index + 1) / double($scan_core_chains)) - 1}]
  set core [end_on_known $core $start $target [scan_port_place scan_out\[$index\]]]
  dict set ::chain_ends [lindex $core $target] $index
  set start [expr {$target + 1}]
}
# Each core chain runs from the flop after the previous chain's end to its own.
set chains {}
set start 0
dict for {end index} $::chain_ends {
  set position [lsearch -exact $core $end]
  lappend chains [lrange $core $start $position]
  set start [expr {$position + 1}]
}
set ring [dict get $walks ring_clk]
lappend chains [end_on_known $ring 0 [expr {[llength $ring] - 1}] [scan_port_place scan_out\[$scan_core_chains\]]]
foreach chain $chains {
  if {[dict exists $follows [lindex $chain 0]]} {
    utl::error FLW 133 "a chain begins on the second stage of a synchronizer, [plain_name [lindex $chain 0]]"
  }
}

# CHAIN INPUTS AND OUTPUTS
# Each scan_in reaches its first SI through its port buffer, and each
# scan_out is driven by its port buffer. Both are found from the ports before
# any hop is taken apart.
proc first_buffer_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

# The buffer that drives a scan_out port takes the new chain end. Buffers
# that the earlier repairs put between the old end and that buffer are left
# driving nothing and are removed with the old hops, so the new end's wire to
# the port is buffered afresh by the repair stage.
proc port_buffer_input {port_net} {
  set driver [driver_of $port_net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    return ""
  }
  return [[$driver getInst] findITerm A]
}

set inputs {}
set outputs {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  lappend inputs [first_buffer_net [[$block findBTerm scan_in\[$index\]] getNet]]
  set output [port_buffer_input [[$block findBTerm scan_out\[$index\]] getNet]]
  if {$output eq ""} {
    utl::error FLW 132 "scan_out\[$index\] is not driven by a buffer"
  }
  lappend outputs $output
}

# STITCH
# Every SI leaves its old hop and joins the QN net of the flop before it.
# Buffers and inverters that the earlier repairs put on the old hops and that
# now drive nothing are removed.
set old_nets {}
foreach flop $flops {
  set iterm [$flop findITerm SI]
  dict set old_nets [$iterm getNet] 1
  $iterm disconnect
}
foreach output $outputs {
  dict set old_nets [$output getNet] 1
  $output disconnect
}

set order [open $flow_dir/scan_order.txt w]
set index 0
set chain_length 0
foreach chain $chains {
  set previous [lindex $inputs $index]
  set last_place ""
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set iterm [$flop findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [odb::dbNet_create $block [$flop getName]_qn]
    }
    set previous [$iterm getNet]
    set place [center_of $flop]
    if {$last_place ne ""} {
      set chain_length [expr {$chain_length + [distance $place $last_place]}]
    }
    set last_place $place
  }
  [lindex $outputs $index] connect $previous
  set clock [expr {$index < $scan_core_chains ? "clk" : "ring_clk"}]
  puts $order "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $chain]"
  foreach flop $chain {
    puts $order [plain_name $flop]
  }
  incr index
}
close $order
utl::report [format "Stitched %d chains of %s flops, %.0f um from flop to flop" [llength $chains] \
  [join [lmap chain $chains {llength $chain}] {, }] [to_um $chain_length]]

set removed 0
set destroyed {}
set queue [dict keys $old_nets]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $destroyed $net]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [driver_of $net]
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "" || ![is_repeater [$driver getInst]]} {
    continue
  }
  set input [[[$driver getInst] findITerm A] getNet]
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
  dict set destroyed $net 1
  incr removed
  if {$input ne "NULL"} {
    lappend queue $input
  }
}
utl::report "Removed $removed buffers and inverters that the old hops left driving nothing"

# HOP ISOLATION
# A long hop loads the QN net that also drives the flop's logic. Where the
# stitched hop leaves its flop less setup slack than the repair stage's
# margin, a buffer beside the flop takes the hop, so that the repair is not
# left to recover what the order cost.
estimate_parasitics -placement
set hop_master [$db findMaster $scan_hop_buffer]
set isolated 0
foreach chain $chains {
  foreach previous [lrange $chain 0 end-1] flop [lrange $chain 1 end] {
    if {[to_um [distance [center_of $flop] [center_of $previous]]] <= $scan_hop_isolation} {
      continue
    }
    set slack [get_property [get_pins [$previous getName]/QN] slack_max]
    if {$slack >= $repair_setup_margin} {
      continue
    }
    set net [odb::dbNet_create $block scan_hop_$isolated]
    set buffer [odb::dbInst_create $block $hop_master scan_hop_buffer_$isolated]
    set input [$flop findITerm SI]
    [$buffer findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[center_of $previous]
    $buffer setPlacementStatus PLACED
    utl::report [format "Hop from %s to %s, %.1f um, leaves %.1f ps of setup slack and gets a buffer" \
      [plain_name $previous] [plain_name $flop] [to_um [distance [center_of $flop] [center_of $previous]]] $slack]
    incr isolated
  }
}
utl::report "Put a buffer on $isolated hops longer than $scan_hop_isolation um that left less than $repair_setup_margin ps of setup slack"

# HOPS ON THE NEW ORDER
estimate_parasitics -placement
set traced [trace_chains]
if {[lmap chain $traced {lmap flop $chain {plain_name $flop}}] ne [lmap chain $chains {lmap flop $chain {plain_name $flop}}]} {
  utl::error FLW 134 "the chains traced on the database differ from the order written"
}
chain_table "Ordered on the tree" $traced
puts [exec cat $flow_dir/scan_order_hops.rpt]
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $flow_dir/scan_order_timing.rpt

global_connect
check_supplies
write_checkpoint scan_order
