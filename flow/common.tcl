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

# Both corners in one session, for the stages from the clock tree on. The
# SRAMs' typical view serves both.
proc read_corners {stage} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
  }
  read_checkpoint $stage

  # The FF library of the RVT simple cells has no arc from A to Y in its XOR
  # and XNOR cells (STA-1122), so hold through them is not timed at FF. The
  # first timing prints one warning per cell. Those are checked to be exactly
  # that gap and then silenced, and any other cell stops the flow.
  utl::teeStringBegin
  report_worst_slack -max
  set messages [utl::teeStringEnd]
  set gaps {}
  foreach line [lsearch -all -inline [split $messages "\n"] {*STA-1122*}] {
    if {![regexp {_RVT_FF_\S*/(XN?OR2x\d+_ASAP7_75t_R) A to Y} $line -> cell]} {
      utl::error FLW 4 "a fast-corner cell lacks an arc that the flow does not expect: $line"
    }
    lappend gaps $cell
  }
  suppress_message STA 1122
  if {[llength $gaps] > 0} {
    utl::report "Hold at FF is not timed through A to Y of [join $gaps {, }] (no arc in the FF library)"
  }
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

# PORT BUDGETS ONE CORNER AT A TIME
# The SDC counts port delays from the register whose clock arrival lies
# nearest the mean. With several corners loaded it takes the register nearest
# in all of them at once, but sign-off, with one corner loaded, takes the one
# nearest that corner's mean, whose arrival can differ by some picoseconds.
# This adds each clock-referenced minimum port delay again from the register
# nearest the given corner's mean, so that hold is timed against both
# references and the worse one counts. It returns the register's name.
proc add_port_hold_reference {clock corner} {
  set sdc [file join $::flow_dir port_budgets.sdc]
  write_sdc -no_timestamp $sdc
  set arrivals [::clock_arrival::sinks $clock]
  if {![dict exists $arrivals $corner]} {
    utl::error FLW 191 "no clock arrival of $clock at corner $corner"
  }
  set pins [dict get $arrivals $corner]
  set mean [::clock_arrival::mean $pins]
  set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
  set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  if {$best eq ""} {
    utl::error FLW 192 "no register of $clock to count port delays from at corner $corner"
  }
  set reference [sta::get_full_name $best]
  set stream [open $sdc]
  set added 0
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^set_(input|output)_delay .*-min} $line] && [string first "-clock \[get_clocks {$clock}\]" $line] >= 0
        && [regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $line "-reference_pin \[get_pins {$reference}\]" line] == 1} {
      if {![string match "* -add_delay *" $line]} {
        regsub { -min } $line { -min -add_delay } line
      }
      eval $line
      incr added
    }
  }
  close $stream
  if {$added == 0} {
    utl::error FLW 193 "no minimum port delay of $clock counted from a register in $sdc"
  }
  utl::report "Port hold also counted from $reference at corner $corner: $added minimum port delays"
  return $reference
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
  # The reset synchronizers' last stages drive the synchronized resets
  foreach inst [$block getInsts] {
    if {[string match {u_*reset_sync.stages\[1\]*} [plain_name $inst]]} {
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
# and a second stage on its own clock takes D from it alone. The reset
# synchronizers, whose source is a port, are found by name. Returns a dict of
# first stage to {second stage, source flop, tie or port}.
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
  set by_name {}
  foreach flop $flops {
    if {[regexp {^(u_\w*reset_sync)\.stages\[([01])\]} [plain_name $flop] -> unit stage]} {
      dict set by_name $unit $stage $flop
    }
  }
  dict for {unit pair} $by_name {
    if {[dict size $pair] != 2} {
      utl::error FLW 62 "reset synchronizer $unit has [dict size $pair] of its two stages"
    }
    dict set stages [dict get $pair 0] [list [dict get $pair 1] port]
  }
  return $stages
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [base_master [[$inst getMaster] getName]]]
}

# SPLIT LEGALITY
# Split legality is combinational, and the flat netlist names none of its
# gates. The tree walker's picture-edge registers (room_right, room_below)
# feed it alone, so it is found as the logic that they feed, up to a depth or
# up to the registers that take its result.
proc split_legality_cells {engine {depth 64}} {
  set block [ord::get_db_block]
  set frontier {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[is_register $inst] && [engine_of $name] == $engine} {
      foreach pattern $::split_legality_sources {
        if {[string match $pattern $name]} {
          lappend frontier $inst
        }
      }
    }
  }
  if {[llength $frontier] == 0} {
    utl::error FLW 5 "no register of engine $engine matches $::split_legality_sources"
  }
  set cone {}
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set following {}
    foreach inst $frontier {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$output getNet] getBTerms]] > 0} {
          continue
        }
        foreach sink [[$output getNet] getITerms] {
          set next [$sink getInst]
          if {[$sink isInputSignal] && ![dict exists $cone $next] && ![is_register $next] && ![[$next getMaster] isBlock]} {
            dict set cone $next 1
            lappend following $next
          }
        }
      }
    }
    set frontier $following
  }
  return [dict keys $cone]
}

# Output pins of an engine's split legality, for timing
proc split_legality_pins {engine} {
  set names {}
  foreach inst [split_legality_cells $engine] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend names [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return [get_pins $names]
}

# Rev B adds about 25 gates to the split legality, so its paths must keep
# the reserve at SS after routing. The repair steps see them with the reserve
# taken off the period. The bound lives in these sessions only, never in the
# SDC, and sign-off times the paths against the full period.
proc reserve_split_legality_slack {} {
  set bound [expr {[get_property [get_clocks clk] period] - $::split_legality_reserve}]
  for {set engine 0} {$engine < [engine_count]} {incr engine} {
    set_max_delay $bound -through [split_legality_pins $engine]
  }
  utl::report "Split-legality paths are bound to $bound ps in this session"
}

# KNOWN AFTER RESET
# A flop counts as known after reset when the clock edges of a reset give it
# a value, and the logic before its D reads only such flops, ports and ties
# through a clock that is known too. The reset is run in three values, in
# steps of one edge of every clock, until nothing changes. Every input port
# counts as known after the reset, because the block reads a data input only
# while its valid is high. The test looks one register back only, so the
# four-state reset run of the netlist has the last word.

# Logic function of an output pin as a Tcl expression over $value(PIN)
proc output_function {master pin} {
  set key $master/$pin
  if {![dict exists $::functions $key]} {
    set function ""
    foreach lib_pin [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0]] {
      if {[get_property $lib_pin name] eq $pin} {
        set function [get_property $lib_pin function]
      }
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)} function
    dict set ::functions $key [string map {* " && " + " || " & " && " | " || "} $function]
  }
  return [dict get $::functions $key]
}
set functions {}

# Value of a net while both resets are asserted in the func mode: 0, 1 or x.
# A flop gives the value that the edges so far left in it.
proc value_in_reset {net} {
  if {$net eq "NULL"} {
    return x
  }
  if {[dict exists $::reset_values $net]} {
    return [dict get $::reset_values $net]
  }
  dict set ::reset_values $net x
  set result x
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {rst_n ring_rst_n test_mode scan_en}} {
      set result 0
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set base [base_master $master]
    if {[[$inst getMaster] isBlock] || [regexp {^(DHL|DLL|ICG)} $base]} {
      break
    }
    if {[regexp {^(SDF|DFFH)} $base]} {
      if {[dict exists $::reset_state $inst]} {
        set stored [dict get $::reset_state $inst]
        set result [expr {[[$iterm getMTerm] getName] eq "QN" ? 1 - $stored : $stored}]
      }
      break
    }
    set function [output_function $master [[$iterm getMTerm] getName]]
    set open {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set pin [[$input getMTerm] getName]
        set value($pin) [value_in_reset [$input getNet]]
        if {$value($pin) eq "x"} {
          lappend open $pin
        }
      }
    }
    if {$function eq "" || [llength $open] > 10} {
      break
    }
    set seen {}
    for {set pattern 0} {$pattern < (1 << [llength $open])} {incr pattern} {
      set bit 0
      foreach pin $open {
        set value($pin) [expr {($pattern >> $bit) & 1}]
        incr bit
      }
      dict set seen [expr "($function) ? 1 : 0"] 1
      if {[dict size $seen] > 1} {
        break
      }
    }
    if {[dict size $seen] == 1} {
      set result [lindex [dict keys $seen] 0]
    }
  }
  dict set ::reset_values $net $result
  return $result
}

proc net_known {net} {
  if {[dict exists $::known_nets $net]} {
    return [dict get $::known_nets $net]
  }
  dict set ::known_nets $net 0
  set known [dict exists $::control_nets $net]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set known 1
    }
  }
  if {!$known} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set base [base_master [[$inst getMaster] getName]]
      if {[[$inst getMaster] isBlock]} {
        set known 0
      } elseif {[string match TIE* $base]} {
        set known 1
      } elseif {[is_register $inst]} {
        set known [dict exists $::known_flops $inst]
      } else {
        set known 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && ([$input getNet] eq "NULL" || ![net_known [$input getNet]])} {
            set known 0
            break
          }
        }
      }
    }
  }
  dict set ::known_nets $net $known
  return $known
}

proc known_after_reset {flops} {
  set ::control_nets [find_control_nets]
  set ::reset_state {}
  for {set edge 1} {$edge <= 16} {incr edge} {
    set ::reset_values {}
    set state {}
    foreach flop $flops {
      set value [value_in_reset [[$flop findITerm D] getNet]]
      if {$value ne "x"} {
        dict set state $flop $value
      }
    }
    if {$state eq $::reset_state} {
      break
    }
    set ::reset_state $state
  }
  set ::known_flops $::reset_state
  utl::report "[dict size $::known_flops] of [llength $flops] flops are set by [expr {$edge - 1}] edges of reset"
  set ::known_nets {}
  set kept {}
  dict for {flop -} $::known_flops {
    if {[net_known [[$flop findITerm D] getNet]] && [clock_known [[$flop findITerm CLK] getNet]]} {
      lappend kept $flop
    }
  }
  return $kept
}

# A clock is known when it comes from a port through buffers, inverters and
# clock gates whose enables are known.
proc clock_known {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set base [base_master [[$driver getMaster] getName]]
    if {[string match ICG* $base]} {
      foreach pin {ENA SE} {
        set enable [[$driver findITerm $pin] getNet]
        if {$enable eq "NULL" || ![net_known $enable]} {
          return 0
        }
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $base]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return 0
    }
  }
  return 0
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

# VT SWAPS
# Each flavor's twin has the same footprint and pins, so a swap on a routed
# database changes no wire.
proc twin_of {master flavor} {
  set twin [[ord::get_db] findMaster [regsub {_(L|R|SL)$} [$master getName] _$flavor]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    utl::error FLW 190 "[$master getName] has no $flavor twin of the same footprint"
  }
  return $twin
}

# The split legality keeps the slack that it has, since rev B spends it.
# Each engine's legality paths are bound in the session so that their worst
# one sits at the given slack, where a floor on the block's worst slack then
# holds them. The engines' slacks are returned.
proc bind_split_legality_at {slack_at} {
  set period [get_property [get_clocks clk] period]
  set slacks {}
  for {set engine 0} {$engine < [engine_count]} {incr engine} {
    set pins [split_legality_pins $engine]
    set path [lindex [find_timing_paths -path_delay max -through $pins -sort_by_slack -group_path_count 1] 0]
    set slack [get_property $path slack]
    lappend slacks $slack
    set_max_delay [expr {$period - $slack + $slack_at}] -through $pins
  }
  utl::report "Split-legality slack by engine: [join [lmap slack $slacks {format %.1f $slack}] {, }] ps"
  return $slacks
}

proc floors_hold {} {
  return [expr {[sta::worst_slack -max] >= $::setup_floor && [sta::worst_slack -min] >= $::hold_floor}]
}
