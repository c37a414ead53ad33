source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count
read_timing_libraries
read_checkpoint spares
set block [ord::get_db_block]
set db [ord::get_db]

# FLOPS BY CLOCK
set flops {}
set by_root {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk ring_clk}} {
    utl::error FLW 60 "scan flop [plain_name $inst] is clocked from '$root', not from clk or ring_clk"
  }
  lappend flops $inst
  dict lappend by_root $root $inst
}

# UNITS IN LOCATION ORDER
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

proc ordered_units {members} {
  set keyed {}
  foreach flop $members {
    if {[dict exists $::follows $flop]} {
      continue
    }
    set unit [list $flop]
    if {[dict exists $::second_of $flop]} {
      lappend unit [dict get $::second_of $flop]
    }
    lassign [center_of $flop] x y
    lappend keyed [list [hilbert_index $x $y] $unit]
  }
  set units {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend units [lindex $entry 1]
  }
  return $units
}

# CHAINS
# The core flops are cut into equal runs along the curve, one chain each,
# and the ring flops make the last chain.
set chains {}
set units [ordered_units [dict get $by_root clk]]
set total [llength [dict get $by_root clk]]
set chain {}
set done 0
foreach unit $units {
  lappend chain {*}$unit
  incr done [llength $unit]
  if {$done >= $total * ([llength $chains] + 1) / double($scan_core_chains) && [llength $chains] < $scan_core_chains - 1} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain
set ring_chain {}
foreach unit [ordered_units [dict get $by_root ring_clk]] {
  lappend ring_chain {*}$unit
}
lappend chains $ring_chain

# CHAIN ENDS
# scan_out must be known from the end of each reset in the func mode, so each
# chain ends on a flop that the reset sets and whose logic reads only such
# flops, ports and ties. The last such flop of the chain moves to its end.
# Synchronizer stages are passed over, and so are the spare flops and the
# registers that feed the split legality, which rev B may wire to new logic.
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
set ended {}
foreach chain $chains {
  set index [llength $ended]
  set end ""
  for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
    if {[dict exists $known [lindex $chain $position]]} {
      set end [lindex $chain $position]
      break
    }
  }
  if {$end eq ""} {
    utl::error FLW 61 "chain $index of [llength $chain] flops holds no flop that is known after reset"
  }
  lappend ended [concat [lreplace $chain $position $position] [list $end]]
  utl::report [format "Chain %d ends on %s, moved from %d flops before the end" $index [plain_name $end] \
    [expr {[llength $chain] - 1 - $position}]]
}
set chains $ended

# STITCH
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block [$inst getName]_[string tolower $pin]]
  }
  return [$iterm getNet]
}

set buffer_master [$db findMaster $scan_enable_buffer]
set order [open $flow_dir/scan_chains.txt w]
set index 0
set chain_length 0
foreach chain $chains {
  set scan_in [[$block findBTerm scan_in\[$index\]] getNet]
  set previous $scan_in
  set last_place ""
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
    set place [center_of $flop]
    if {$last_place ne ""} {
      set chain_length [expr {$chain_length + abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
    }
    set last_place $place
  }

  # The scan output's port buffer, or a new one, takes the chain's end in
  # place of the constant that the netlist drives it with.
  set port_net [[$block findBTerm scan_out\[$index\]] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [regexp {^BUF} [base_master [[[$driver getInst] getMaster] getName]]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set constant [$buffer_input getNet]
    $buffer_input connect $previous
  } else {
    set constant $port_net
    if {$driver ne ""} {
      $driver disconnect
      set constant [odb::dbNet_create $block scan_out_constant_$index]
      $driver connect $constant
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [center_of [lindex $chain end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  foreach iterm [$constant getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [llength [$constant getITerms]] == 1 && [regexp {^TIE} [base_master [[$inst getMaster] getName]]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $constant
      break
    }
  }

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

# SCAN ENABLE TREE
# Buffers drive runs of nearby SE pins, and further levels drive runs of
# buffers, until one level is few enough for the port.
set loads {}
foreach flop $flops {
  lappend loads [$flop findITerm SE]
}
set scan_enable [[$block findBTerm scan_en] getNet]
set level 0
while {[llength $loads] > $scan_enable_fanout} {
  set keyed {}
  foreach iterm $loads {
    lassign [center_of [$iterm getInst]] x y
    lappend keyed [list [hilbert_index $x $y] $iterm $x $y]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set drivers {}
  for {set first 0} {$first < [llength $keyed]} {incr first $scan_enable_fanout} {
    set group [lrange $keyed $first [expr {$first + $scan_enable_fanout - 1}]]
    set name scan_en_${level}_[llength $drivers]
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      [lindex $entry 1] connect $net
      incr sum_x [lindex $entry 2]
      incr sum_y [lindex $entry 3]
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
  }
  set loads $drivers
  incr level
}
foreach iterm $loads {
  $iterm connect $scan_enable
}
utl::report "Scan enable tree of $level levels"

global_connect
check_supplies

write_checkpoint scan_stitch
