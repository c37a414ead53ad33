source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $thread_count

# Rev A's final database is the start. The corners are read from its folder,
# and everything that this stage writes goes to its own.
set revb_dir $flow_dir
set start_database [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/flow/final.odb"}]
set flow_dir [file dirname $start_database]
read_corners [file rootname [file tail $start_database]]
set flow_dir $revb_dir
file mkdir $revb_dir
set block [ord::get_db_block]

set ::clock_tree_built 1
read_func_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

set spare_reach 40.0                     ;# um from a gate's target to its spare
set side_reach 25.0                      ;# um from the registers a gate stands beside
set far_reach 100.0                      ;# um from the configuration to an engine that selects its own limit
set register_reach 60.0                  ;# um from an engine's depth registers to its chroma register, unrepeated
set engines [engine_count]
if {$engines ni {3 4}} {
  utl::error FLW 170 "the rev B flag combines three or four engines, the netlist has $engines"
}

# TIMING OF REV A
set rcx_rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rcx_rules -for_timing
set before [dict create \
  setup_ss [sta::worst_slack -max -scene slow] tns_ss [sta::total_negative_slack -max -scene slow] \
  hold_ff [sta::worst_slack -min -scene fast] tns_ff [sta::total_negative_slack -min -scene fast] \
  hold_ss [sta::worst_slack -min -scene slow]]

# CELLS OF REV A
# Every instance keeps its master, place and orientation, which is checked
# again after routing.
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REGISTERS AND NETS
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set registers [plain_name $inst] $inst
  }
}

proc find_register {name} {
  set found {}
  set pattern [string map {\\ \\\\ \[ \\\[ \] \\\] * \\* ? \\?} $name]*
  foreach candidate [dict keys $::registers $pattern] {
    lappend found [dict get $::registers $candidate]
  }
  if {[llength $found] != 1} {
    utl::error FLW 171 "[llength $found] registers match $name*, wanted one"
  }
  return [lindex $found 0]
}

proc inverted_output {name} {
  set net [[[find_register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 172 "$name has no net on QN"
  }
  return $net
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 173 "no net $name"
  }
  return $net
}

set apply [find_net u_core_control.apply]
for {set bit 0} {$bit < 2} {incr bit} {
  set format_n($bit) [inverted_output u_core_control.cfg\[[expr {4 + $bit}]\]]
}
for {set bit 0} {$bit < 4} {incr bit} {
  set chroma_limit_n($bit) [inverted_output u_core_control.cfg\[[expr {20 + $bit}]\]]
  set luma_limit_n($bit) [inverted_output u_core_control.cfg\[[expr {33 + $bit}]\]]
}
set flag_stage [find_register u_status_crossing.u_flag_sync.first_stage\[2\]]

# FREE SPARES
# A spare is free while its inputs sit on its cluster's tie and its output
# drives nothing. Spare flops keep their clock and scan pins.
proc is_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [base_master [[[$iterm getInst] getMaster] getName]]]} {
      return 1
    }
  }
  return 0
}

proc is_free {inst} {
  set flop [is_scan_flop $inst]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && !($flop && $pin in {CLK SI SE}) && ![is_tie_net [$iterm getNet]]} {
      return 0
    }
    if {!$flop && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  set base [base_master [[$inst getMaster] getName]]
  if {[regexp {^spare_\d+_} [$inst getName]] && ![string match TIE* $base] && [is_free $inst]} {
    dict lappend spares $base $inst
  }
}
utl::report "Free spares: [join [lmap {base list} $spares {format "%s %d" $base [llength $list]}] {, }]"

# Back through buffers and inverters to the clock port, and 1 when a clock
# gate lies on the way.
proc clock_origin {net} {
  set gated 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set base [base_master [[$driver getMaster] getName]]
    if {[string match ICG* $base]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $base]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gated]
}

# SPARE CHOICE
# Each gate takes the nearest free spare of its type to its target. A gate
# between an engine and the configuration or the flag takes, of the spares
# near the registers that it reads, the one nearest the other side, so that
# the long wire between them is as short as it can be. The far engine chooses
# first. The choice is logged.
proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [center_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc distance_between {point other} {
  lassign $point x y
  lassign $other other_x other_y
  return [expr {hypot($x - $other_x, $y - $other_y)}]
}

proc distance {inst point} {
  return [distance_between [center_of $inst] $point]
}

set assignments {}
proc take_spare {base target role {toward ""} {candidates ""}} {
  if {$candidates eq ""} {
    set candidates [expr {[dict exists $::spares $base] ? [dict get $::spares $base] : {}}]
  }
  set goal $target
  if {$toward ne ""} {
    set near [lmap inst $candidates {expr {[to_um [expr {round([distance $inst $target])}]] <= $::side_reach ? $inst : [continue]}}]
    if {[llength $near] > 0} {
      set candidates $near
      set goal $toward
    }
  }
  set best ""
  set best_cost 1e18
  foreach inst $candidates {
    set cost [distance $inst $goal]
    if {$cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  lassign $target target_x target_y
  if {$best eq "" || [to_um [expr {round([distance $best $target])}]] > $::spare_reach} {
    utl::error FLW 174 [format "no free %s within %.0f um of (%.1f, %.1f) um for %s" $base $::spare_reach \
      [to_um [expr {round($target_x)}]] [to_um [expr {round($target_y)}]] $role]
  }
  dict set ::spares $base [lsearch -all -inline -not -exact [dict get $::spares $base] $best]
  lassign [center_of $best] x y
  lappend ::assignments [format "%-34s %-24s %-10s (%6.1f, %6.1f) %5.1f" $role [$best getName] $base \
    [to_um $x] [to_um $y] [to_um [expr {round([distance $best $target])}]]]
  return $best
}

# REWIRING
# Every net that gains or loses a pin is recorded, so that its wires can be
# removed and routed again. The spares and their tie nets are dont_touch from
# rev A, so they are released for the change and held again after it.
set touched {}
set held {}
set taps {}
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 175 "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::held $object
    }
  }
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

# A source is taken from the point of its repeater tree nearest to the spare,
# with the polarity of its root. Taken at the register alone, the three
# engines' branches loaded a configuration register's QN with 41 fF.
proc distance_to {net point} {
  lassign $point target_x target_y
  set best 1e18
  foreach iterm [$net getITerms] {
    lassign [center_of [$iterm getInst]] x y
    set best [expr {min($best, hypot($x - $target_x, $y - $target_y))}]
  }
  return $best
}

proc nearest_tap {net point} {
  set best $net
  set best_distance [distance_to $net $point]
  set queue [list $net 0]
  set seen [dict create $net 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set base [base_master [[$inst getMaster] getName]]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $base]} {
        continue
      }
      set copy [[$inst findITerm Y] getNet]
      if {$copy eq "NULL" || [dict exists $seen $copy]} {
        continue
      }
      dict set seen $copy 1
      set copy_inverted [expr {$inverted ^ [string match INV* $base]}]
      lappend queue $copy $copy_inverted
      if {!$copy_inverted && [distance_to $copy $point] < $best_distance} {
        set best $copy
        set best_distance [distance_to $copy $point]
      }
    }
  }
  return $best
}

proc gate {base target role output inputs {toward ""}} {
  set inst [take_spare $base $target $role $toward]
  foreach {pin net} $inputs {
    set tap [nearest_tap $net [center_of $inst]]
    if {$tap ne $net} {
      lappend ::taps [format "%-34s %s for %s" "$role $pin" [$tap getName] [$net getName]]
    }
    attach $inst $pin $tap
  }
  if {[$::block findNet $output] ne "NULL"} {
    utl::error FLW 176 "net $output exists already"
  }
  set net [odb::dbNet_create $::block $output]
  attach $inst Y $net
  return $net
}

global_route -start_incremental

# CONFIGURATION SIDE
# Gates that read the configuration stand beside its registers, so that a
# gate drives each long wire to an engine and no register does.
set format_side [centroid [list [find_register u_core_control.cfg\[4\]] [find_register u_core_control.cfg\[5\]]]]
set limit_registers {}
for {set bit 0} {$bit < 4} {incr bit} {
  set pair [list [find_register u_core_control.cfg\[[expr {20 + $bit}]\]] [find_register u_core_control.cfg\[[expr {33 + $bit}]\]]]
  set limit_side($bit) [centroid $pair]
  lappend limit_registers {*}$pair
}
set limits_side [centroid $limit_registers]

# Up to three engines' limit gates and the far engines' copy read a limit
# register's QN, and their branches broke the slew limit at 352 ps on one
# layout. Each limit bit leaves its register through an inverter pair beside
# it, and rev B's gates read the pair.
for {set bit 0} {$bit < 4} {incr bit} {
  set sent [gate INVx2 $limit_side($bit) "chroma limit $bit, sent" revb_chroma_limit${bit}_copy_n \
    [list A $chroma_limit_n($bit)]]
  set chroma_limit_n($bit) [gate INVx2 $limit_side($bit) "chroma limit $bit, copy" revb_chroma_limit${bit}_copy \
    [list A $sent]]
  set sent [gate INVx2 $limit_side($bit) "luma limit $bit, sent" revb_luma_limit${bit}_copy_n \
    [list A $luma_limit_n($bit)]]
  set luma_limit_n($bit) [gate INVx2 $limit_side($bit) "luma limit $bit, copy" revb_luma_limit${bit}_copy \
    [list A $sent]]
}

# The chroma-format registers also feed split legality. With four engines
# their QN would drive four narrow-rule XOR2 gates up to 25 um away, and the
# slew on cfg[4]'s QN took engine 2's legality paths under 200 ps, so there
# each format bit leaves its register through an inverter pair beside it and
# the XOR2 gates read the pair. With three engines the gates read the
# registers.
if {$engines > 3} {
  for {set bit 0} {$bit < 2} {incr bit} {
    set sent [gate INVx2 $format_side "format bit $bit, sent" revb_format${bit}_copy_n [list A $format_n($bit)]]
    set format_n($bit) [gate INVx2 $format_side "format bit $bit, copy" revb_format${bit}_copy [list A $sent]]
  }
}

# ENGINE REGISTERS
proc engine_sources {engine} {
  set parser gen_engine\[$engine\].u_engine.u_cu_parser
  set sources [list [find_register $parser.hold_valid]]
  foreach bit {29 63 64 65 66} {
    lappend sources [find_register $parser.hold\[$bit\]]
  }
  return $sources
}

# With four engines the chroma bit of engine 0's hold register stands among
# the descriptor port registers at the bottom edge, 140 um below its depth
# bits, so an engine's gates then gather at the depth bits, and the chroma bit
# comes to them over a repeater pair.
proc far_chroma {engine} {
  set sources [engine_sources $engine]
  if {$::engines != 4} {
    return 0
  }
  set depth [lreplace $sources 1 1]
  return [expr {[to_um [expr {round([distance [lindex $sources 1] [centroid $depth]])}]] > $::register_reach}]
}

proc engine_target {engine} {
  set sources [engine_sources $engine]
  if {[far_chroma $engine]} {
    set sources [lreplace $sources 1 1]
  }
  return [centroid $sources]
}

set order {}
for {set engine 0} {$engine < $engines} {incr engine} {
  set distance [distance_between [engine_target $engine] $limits_side]
  lappend order [list $engine $distance]
}

# FAR ENGINES
# With four engines the lower arm's engines sat about 150 um from the
# configuration. Wired as the others, their limit gates, chroma bit, narrow
# rules and exceeded signals broke the slew limit, and setup by 45 ps. Such an
# engine selects its limit beside its own registers instead, from a repeated
# copy of the limit bits that the far engines share, and its other long wires
# are repeated too. A repeater pair splits the wire at its middle, since an
# INVx2 meets the slew limit over about 130 um and these wires reach 180 um.
proc repeat {net from to role name} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set middle [list [expr {($from_x + $to_x) / 2.0}] [expr {($from_y + $to_y) / 2.0}]]
  set sent [gate INVx2 $from "$role, sent" ${name}_n [list A $net]]
  return [gate INVx2 $middle "$role, repeated" $name [list A $sent]]
}

set far_engines {}
foreach pair $order {
  lassign $pair engine distance
  set distance [to_um [expr {round($distance)}]]
  utl::report [format "Engine %d is %.0f um from the configuration" $engine $distance]
  if {$distance > $far_reach} {
    lappend far_engines $engine
  }
}
if {[llength $far_engines] > 0} {
  set far_points [lmap engine $far_engines {engine_target $engine}]
  set far_side [list [expr {[tcl::mathop::+ {*}[lmap point $far_points {lindex $point 0}]] / [llength $far_points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $far_points {lindex $point 1}]] / [llength $far_points]}]]
  for {set bit 0} {$bit < 4} {incr bit} {
    set far_chroma_limit_n($bit) [repeat $chroma_limit_n($bit) $limit_side($bit) $far_side "far chroma limit $bit" \
      revb_far_chroma_limit${bit}]
    set far_luma_limit_n($bit) [repeat $luma_limit_n($bit) $limit_side($bit) $far_side "far luma limit $bit" \
      revb_far_luma_limit${bit}]
  }
}

# NARROW-CHROMA RULES IN 4:2:2
# narrow_rules takes chroma_format == 1 or 2, which is the XOR of its bits.
for {set engine 0} {$engine < $engines} {incr engine} {
  set unit gen_engine\[$engine\].u_engine
  set narrow [find_register $unit.u_tree_walker.narrow_rules]
  if {$engine in $far_engines} {
    set next [gate XOR2x1 $format_side "engine $engine narrow rules" revb_engine${engine}_narrow_rules \
      [list A $format_n(0) B $format_n(1)]]
    set next [repeat $next $format_side [center_of $narrow] "engine $engine narrow rules" \
      revb_engine${engine}_narrow_rules_far]
  } else {
    set next [gate XOR2x1 $format_side "engine $engine narrow rules" revb_engine${engine}_narrow_rules \
      [list A $format_n(0) B $format_n(1)] [center_of $narrow]]
  }
  attach $narrow D $next
}

# MULTI-TYPE DEPTH
# Per engine: the limit of the held coding unit's tree on the configuration
# side, then depth <= limit from the lowest bit up beside the engine's hold
# register, with within(i) meaning depth[i-1:0] <= limit[i-1:0].
foreach pair [lsort -real -decreasing -index 1 $order] {
  set engine [lindex $pair 0]
  set parser gen_engine\[$engine\].u_engine.u_cu_parser
  set prefix revb_engine${engine}
  set valid_n [inverted_output $parser.hold_valid]
  set chroma_n [inverted_output $parser.hold\[29\]]
  for {set bit 0} {$bit < 4} {incr bit} {
    set depth_n($bit) [inverted_output $parser.hold\[[expr {63 + $bit}]\]]
  }
  set target [engine_target $engine]
  if {[far_chroma $engine]} {
    set chroma_register [find_register $parser.hold\[29\]]
    set chroma_n [repeat $chroma_n [center_of $chroma_register] $target "engine $engine chroma bit" ${prefix}_chroma_bit_n]
  }

  # A register's QN cannot drive the wire to the configuration side within
  # the slew limit, so the chroma bit crosses as the inverter's output and a
  # second inverter there gives back its complement.
  if {$engine in $far_engines} {
    set limit_toward ""
    set chroma [gate INVx2 $target "engine $engine chroma" ${prefix}_chroma [list A $chroma_n]]
    set chroma_far_n [gate INVx2 $target "engine $engine chroma, complement" ${prefix}_chroma_n [list A $chroma]]
    for {set bit 0} {$bit < 4} {incr bit} {
      set limit($bit) [gate AOI22x1 $target "engine $engine limit $bit" ${prefix}_limit$bit \
        [list A1 $chroma A2 $far_chroma_limit_n($bit) B1 $chroma_far_n B2 $far_luma_limit_n($bit)]]
    }
  } else {
    set limit_toward $limits_side
    set chroma [gate INVx2 $target "engine $engine chroma" ${prefix}_chroma [list A $chroma_n] $limits_side]
    set chroma_far_n [gate INVx2 $limits_side "engine $engine chroma, complement" ${prefix}_chroma_n [list A $chroma] \
      $target]
    for {set bit 0} {$bit < 4} {incr bit} {
      set limit($bit) [gate AOI22x1 $limit_side($bit) "engine $engine limit $bit" ${prefix}_limit$bit \
        [list A1 $chroma A2 $chroma_limit_n($bit) B1 $chroma_far_n B2 $luma_limit_n($bit)] $target]
    }
  }
  set within [gate OR2x2 $target "engine $engine within 1" ${prefix}_within1 [list A $depth_n(0) B $limit(0)] \
    $limit_toward]
  for {set bit 1} {$bit < 4} {incr bit} {
    set either [gate OR2x2 $target "engine $engine either $bit" ${prefix}_either$bit \
      [list A $depth_n($bit) B $limit($bit)] $limit_toward]
    set within [gate AO22x1 $target "engine $engine within [expr {$bit + 1}]" ${prefix}_within[expr {$bit + 1}] \
      [list A1 $depth_n($bit) A2 $limit($bit) B1 $within B2 $either] $limit_toward]
  }
  set exceeded($engine) [gate NOR2x1 $target "engine $engine exceeded" ${prefix}_mtt_exceeded [list A $within B $valid_n] \
    [center_of $flag_stage]]
  if {$engine in $far_engines} {
    set exceeded($engine) [repeat $exceeded($engine) $target [center_of $flag_stage] "engine $engine exceeded" \
      ${prefix}_mtt_exceeded_far]
  }
}

# STICKY FLAG
# The flag's register is a spare flop on an ungated clk leaf, since any engine
# can set it at any time. It keeps its clock and scan pins.
set ungated {}
foreach inst [expr {[dict exists $spares SDFHx1] ? [dict get $spares SDFHx1] : {}}] {
  if {[clock_origin [[$inst findITerm CLK] getNet]] eq {clk 0}} {
    lappend ungated $inst
  }
}
if {[llength $ungated] == 0} {
  utl::error FLW 179 "no free spare flop on an ungated clk leaf"
}
set flag [take_spare SDFHx1 [center_of $flag_stage] "flag register" "" $ungated]
set flag_n [[$flag findITerm QN] getNet]
set target [centroid [list $flag $flag_stage]]

set keep [gate NOR2x1 $target "flag kept" revb_flag_kept [list A $flag_n B $apply]]
set quiet_low [gate NOR2x1 $target "flag engines 0 and 1 quiet" revb_flag_quiet_low \
  [list A $exceeded(0) B $exceeded(1)]]
set quiet_high [gate NOR2x1 $target "flag engine 2 quiet, not kept" revb_flag_quiet_high \
  [list A $exceeded(2) B $keep]]

# Four engines give the clear term five inputs, so engine 3 takes a NOR2 of
# its own with the kept value, and an AND2 joins it to engine 2's.
if {$engines == 4} {
  set quiet_last [gate NOR2x1 $target "flag engine 3 quiet, not kept" revb_flag_quiet_last \
    [list A $exceeded(3) B $keep]]
  set quiet_high [gate AND2x2 $target "flag engines 2 and 3 quiet" revb_flag_quiet_upper \
    [list A $quiet_high B $quiet_last]]
}
set clear [gate AND2x2 $target "flag clear" revb_flag_clear [list A $quiet_low B $quiet_high]]

# CORE RESET
# The layout's repair may rebuild the synchronized core reset's tree, and the
# net then keeps no name. The flag takes a copy of its own beside the
# synchronizer, test_reset | (!test_mode & stages[1]), repeated when the
# synchronizer stands far from the flag.
set reset_reach 60.0
set reset_side [center_of [find_register u_core_reset_sync.stages\[1\]]]
set reset_running [gate NOR2x1 $reset_side "core reset, running" revb_core_reset_running \
  [list A [[$block findBTerm test_mode] getNet] B [inverted_output u_core_reset_sync.stages\[1\]]]]
set core_reset [gate OR2x2 $reset_side "core reset" revb_core_reset \
  [list A [find_net u_core_reset_sync.test_reset] B $reset_running] $target]
if {[to_um [expr {round([distance_between $reset_side $target])}]] > $reset_reach} {
  set core_reset [repeat $core_reset $reset_side $target "core reset" revb_core_reset_far]
}
set flag_next [gate NOR2x1 $target "flag next" revb_flag_next [list A $core_reset B $clear]]
attach $flag D $flag_next
set flag_out [gate INVx2 $target "flag to synchronizer" revb_flag [list A $flag_n]]
attach $flag_stage D $flag_out

foreach object $held {
  $object setDoNotTouch 1
}

# SPARE REPORT
set stream [open $revb_dir/spares.rpt w]
puts $stream [format "%-34s %-24s %-10s %-16s %5s" role spare type "place um" "um"]
foreach line $assignments {
  puts $stream $line
}
puts $stream "\nTaps on repeated sources"
foreach line $taps {
  puts $stream $line
}
close $stream
puts [exec cat $revb_dir/spares.rpt]

# METAL-ONLY ROUTE
# Every touched net loses its wires and is routed again from the incremental
# global route. The rest of rev A's wiring stays as it is.
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "The change touches [dict size $touched] nets"
global_route -end_incremental
detailed_route -output_drc $revb_dir/detail_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# CHECKS
set moved {}
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0 || $count != [dict size $cells_before]} {
  utl::error FLW 177 "[llength $moved] cells added, moved or resized ($count against [dict size $cells_before]), first: [lindex $moved 0]"
}

set drc_report $revb_dir/final_drc.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report -verbose 0
set stream [open $drc_report]
set violations [llength [regexp -all -inline -line {^violation type:} [read $stream]]]
close $stream
utl::report "Routing check: $violations violations"
if {$violations > 0} {
  utl::error FLW 178 "$violations routing violations after the change, see $drc_report"
}

# The router's patches go with the database, so it is written before
# extraction.
write_db $revb_dir/final.odb
write_def $revb_dir/final.def
write_verilog $revb_dir/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rcx_rules -for_timing
set timing_report $revb_dir/final_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $timing_report
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded >> $timing_report
report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_nets revb_*]] -group_path_count 10 \
  -format end > $revb_dir/changed_paths.rpt
report_checks -path_delay min -scenes fast -through [get_pins -of_objects [get_nets revb_*]] -group_path_count 10 \
  -format end >> $revb_dir/changed_paths.rpt

with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set electrical [expr {[string trim $electrical] ne ""}]
set after [dict create \
  setup_ss [sta::worst_slack -max -scene slow] tns_ss [sta::total_negative_slack -max -scene slow] \
  hold_ff [sta::worst_slack -min -scene fast] tns_ff [sta::total_negative_slack -min -scene fast] \
  hold_ss [sta::worst_slack -min -scene slow]]
set summary [open $revb_dir/final_summary.rpt w]
puts $summary [format "%-20s %10s %10s" "" "rev A" "rev B"]
foreach {key label} {setup_ss "setup WNS at SS" tns_ss "setup TNS at SS" hold_ff "hold WNS at FF" tns_ff "hold TNS at FF" \
    hold_ss "hold WNS at SS"} {
  puts $summary [format "%-20s %10.1f %10.1f ps" $label [dict get $before $key] [dict get $after $key]]
}
puts $summary [format "%-20s %10s %10s" "electrical limits" "" [expr {$electrical ? "broken" : "met"}]]
puts $summary [format "%-20s %10s %10d" "routing violations" "" $violations]
puts $summary [format "%-20s %10s %10d" "nets rerouted" "" [dict size $touched]]
close $summary
puts [exec cat $revb_dir/final_summary.rpt]

if {$electrical} {
  utl::error FLW 180 "slew, capacitance or fanout limits broken after the change, see $timing_report"
}
