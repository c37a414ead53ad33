source [file join [file dirname [info script]] common.tcl]
source $::env(FLOW_HOOKS)
set_thread_count $thread_count

read_corners clock_vt
set block [ord::get_db_block]

set ::clock_tree_built 1
read_func_constraints
set_dont_use [lsearch -all -inline -not -exact $dont_use *_SL]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# PORT HOLD AT THE FAST CORNER
# Sign-off times each corner alone, so at FF it counts port delays from the
# register nearest FF's mean clock arrival. A level that sets the corner here
# times hold against that register too.
if {$port_hold_corner ne ""} {
  add_port_hold_reference clk $port_hold_corner
}

# VIOLATIONS ON THE ROUTED WIRES
# A split-legality path under its reserve counts as a miss.
reserve_split_legality_slack
set rcx_rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rcx_rules -for_timing
set report $flow_dir/eco_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $report
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $report
report_checks -path_delay min -scenes slow -group_path_count 20 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set electrical [expr {[string trim $electrical] ne ""}]
utl::report [format "Before the ECO: setup %.1f ps, hold %.1f ps, electrical limits %s" $setup_slack $hold_slack \
  [expr {$electrical ? "broken" : "met"}]]

# ECO ROUND
# A round runs only where something misses. The nets whose pins change lose
# their wires, and the router takes them up again from the incremental
# global route.
proc net_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# The routed block keeps the 61 ps of setup slack at SS and the 11 ps of
# hold slack at FF that release 1.0 signed off with. This stage's extraction
# reads about 10 ps under sign-off for setup and about 1 ps over it for hold,
# so the round aims at 55 ps and 13 ps here.
set setup_margin 55
set hold_margin 13
set round 0
while {$round < $eco_rounds && ($setup_slack < $setup_margin || $hold_slack < $hold_margin || $electrical)} {
  incr round
  set before [net_signatures]
  set masters {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }

  global_route -start_incremental
  repair_design
  if {$setup_slack < $setup_margin} {
    repair_setup_few_cells $setup_margin
  }

  # Hold is repaired only where it misses, so that a setup round does not pad
  # endpoints that meet hold already.
  if {[sta::worst_slack -min] < $hold_margin} {
    repair_hold_misses $setup_margin $hold_margin
  }

  # Unchanged cells are locked while the new and resized ones are legalized.
  set locked {}
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  check_supplies

  set touched 0
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  utl::report "The ECO changed the pins of $touched nets"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  extract_parasitics -ext_model_file $rcx_rules -for_timing
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set electrical [expr {[string trim $electrical] ne ""}]
  utl::report [format "After ECO round %d: setup %.1f ps, hold %.1f ps, electrical limits %s" $round $setup_slack $hold_slack \
    [expr {$electrical ? "broken" : "met"}]]
}

# TIMING AFTER THE ECO
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $flow_dir/eco_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded >> $flow_dir/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/eco_timing.rpt

write_checkpoint eco
