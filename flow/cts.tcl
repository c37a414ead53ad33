source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

read_corners detail_place
set block [ord::get_db_block]

read_func_constraints
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# MACRO CLOCK PINS
# The SRAMs leave the clock net while the tree is built. Left on it, they get
# a tree of their own that runs ahead of the registers and costs hold buffers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# CLOCK TREE
# The platform prices clock wires at 51 ohm/um. The tree is routed on M4 and
# above, so the estimate takes M5, which has 19.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40
set tree_options {}
if {$clock_buffer_distance ne ""} {
  lappend tree_options -distance_between_buffers $clock_buffer_distance
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew $clock_max_skew {*}$tree_options

# Each SRAM gets a leaf buffer of its own beside the leaf buffer nearest to
# its clock pin, on the same parent net, so that it sees the registers'
# latency. Only leaves that reach the SRAM's old net through tree buffers alone
# qualify, since a leaf behind a clock gate would stop the SRAM with the gate.
# The SRAM's clock pin loads 25 fF, as much as a whole leaf of registers, so
# its buffer is the tree's largest leaf buffer, whatever the leaf beside it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc buffered_from {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^BUF} [base_master [[[$driver getInst] getMaster] getName]]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# SPARE-ONLY LEAVES
# Spare flops take the clock of their nearest register before the tree is
# built, but the builder may still group a clock gate's spares into a leaf of
# their own. A spare flop must hang on a leaf that registers use,
# so such spares move to the nearest leaf below the same gate or port, and
# their leaf buffer is removed.
proc is_spare_flop {iterm} {
  set inst [$iterm getInst]
  return [expr {[is_scan_flop $inst] && [string match spare_* [plain_name $inst]]}]
}

set spare_leaves {}
set register_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^BUF} [base_master [[[$driver getInst] getMaster] getName]]]} {
    continue
  }
  set spare_sinks {}
  set register_sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {[is_spare_flop $iterm]} {
      lappend spare_sinks $iterm
    } elseif {[is_scan_flop [$iterm getInst]]} {
      incr register_sinks
    }
  }
  set source [buffered_from $net]
  if {$register_sinks > 0} {
    dict lappend register_leaves $source [list $net [$driver getInst]]
  } elseif {[llength $spare_sinks] > 0 && [llength [$net getITerms]] == [llength $spare_sinks] + 1} {
    lappend spare_leaves [list $net [$driver getInst] $source $spare_sinks]
  }
}

foreach entry $spare_leaves {
  lassign $entry net buffer source sinks
  lassign [center_of $buffer] x y
  set best ""
  set best_distance 1e18
  foreach candidate [expr {[dict exists $register_leaves $source] ? [dict get $register_leaves $source] : {}}] {
    lassign $candidate other other_buffer
    lassign [center_of $other_buffer] a b
    set distance [expr {abs($a - $x) + abs($b - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 102 "no leaf with registers below [plain_name $source] for the spares of [plain_name $net]"
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $best
  }
  utl::report [format "%d spare flops of %s move to %s, %.1f um away" [llength $sinks] [plain_name $net] \
    [plain_name $best] [to_um $best_distance]]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

set leaves {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaves $net]} {
    set driver [driver_of $net]
    if {$driver ne "" && [regexp {^BUF} [base_master [[[$driver getInst] getMaster] getName]]]} {
      dict set leaves $net [list [buffered_from $net] [$driver getInst]]
    }
  }
}

set index 0
foreach pair $macro_clock_pins {
  lassign $pair pin old_net
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e18
  dict for {net entry} $leaves {
    lassign $entry source buffer
    if {$source ne $old_net} {
      continue
    }
    lassign [center_of $buffer] a b
    set distance [expr {abs($a - $x) + abs($b - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $buffer
    }
  }
  if {$best eq ""} {
    utl::error FLW 101 "no leaf of [plain_name $old_net] found for [plain_name [$pin getInst]]"
  }
  set parent [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers end]] clkbuf_macro_$index]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  utl::report [format "%s/clk from %s beside %s, %.1f um from it" [plain_name [$pin getInst]] \
    [plain_name $parent] [plain_name $best] [to_um $best_distance]]
  incr index
}

# The tree sized each net without the SRAM leaf buffers, which load a net as
# much as a whole leaf does, so a net that takes them may get a stronger
# driver.
if {$macro_parent_buffer ne ""} {
  set stronger [[ord::get_db] findMaster $macro_parent_buffer]
  set parents {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_macro_* [$inst getName]]} {
      lappend parents [[$inst findITerm A] getNet]
    }
  }
  foreach parent [lsort -unique $parents] {
    set pin [driver_of $parent]
    if {$pin eq "" || ![regexp {^BUF} [base_master [[[$pin getInst] getMaster] getName]]]} {
      continue
    }
    set driver [$pin getInst]
    utl::report "[plain_name $parent]: driver [plain_name $driver] from [[$driver getMaster] getName] to $macro_parent_buffer"
    $driver swapMaster $stronger
  }
}

# LONG TRUNKS
# A tree net whose farthest pin stands more than clock_trunk_limit um from
# its driver is slowed by its wire alone. The ring clock's first net ran
# 137 um from the port's buffer to the ring registers and read 59 ps at TT
# against the 55 ps aim. Such a net gets a buffer of its driver's size
# halfway to the farthest pin, and every load moves behind it.
set clock_trunk_limit 110.0
set index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set pin [driver_of $net]
  if {$pin eq "" || ![regexp {^BUF} [base_master [[[$pin getInst] getMaster] getName]]]} {
    continue
  }
  set driver [$pin getInst]
  lassign [center_of $driver] driver_x driver_y
  set far 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads $iterm
    lassign [center_of [$iterm getInst]] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far} {
      set far $distance
      set far_point [list $x $y]
    }
  }
  if {[to_um $far] <= $clock_trunk_limit} {
    continue
  }
  set trunk [odb::dbNet_create $block clknet_trunk_$index]
  $trunk setSigType CLOCK
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_trunk_$index]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $trunk
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $trunk
  lassign $far_point x y
  $buffer setLocation [expr {int(($driver_x + $x) / 2)}] [expr {int(($driver_y + $y) / 2)}]
  $buffer setPlacementStatus PLACED
  utl::report [format "%s: %.1f um to its farthest pin, buffer %s halfway" [plain_name $net] [to_um $far] \
    [plain_name $buffer]]
  incr index
}
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_func_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -scenes slow
report_clock_latency -scenes slow

# SETUP REPAIR
reserve_split_legality_slack
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $flow_dir/cts_timing.rpt

write_checkpoint cts
