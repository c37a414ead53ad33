source [file join [file dirname [info script]] common.tcl]
source $::env(FLOW_HOOKS)
set_thread_count $thread_count

read_corners repair_timing

set ::clock_tree_built 1
read_func_constraints
set_dont_use [lsearch -all -inline -not -exact $dont_use *_SL]

# ROUTING LAYERS
# Signals and clocks stay on M7 and below, since M8 and M9 belong to the
# chip's grid.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# CLOCK SPACING
# The tree gives double spacing only to its upper levels. The lower nets,
# which carry most of the clock's wire, otherwise run on neighbouring tracks
# of each other and of signals, and that coupling changes with every layout.
# Every clock net gets double spacing.
create_ndr -name clock_spacing -spacing *2
assign_ndr -ndr clock_spacing -all_clocks

# GLOBAL ROUTE
global_route -congestion_report_file $flow_dir/global_route_congestion.rpt -congestion_iterations 100 -verbose

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# REPAIR ON GLOBAL ROUTES
# Changed nets are routed again at the end of the incremental session. The
# figures after repair hold the split-legality reserve.
reserve_split_legality_slack
set setup_margin 10
set hold_margin 10
global_route -start_incremental
repair_design
repair_setup_few_cells $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies
global_route -end_incremental -congestion_report_file $flow_dir/global_route_congestion.rpt

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check finds
# nothing here. It stays for a kit that has them.
set antenna_report $flow_dir/global_route_antenna.rpt
if {[check_antennas -report_file $antenna_report] > 0} {
  repair_antennas -jumper_only
  if {[check_antennas -report_file $antenna_report] > 0} {
    utl::error FLW 110 "antenna violations remain after repair, see $antenna_report"
  }
}

# TIMING AFTER REPAIR
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $flow_dir/global_route_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded >> $flow_dir/global_route_timing.rpt
report_design_area

write_checkpoint global_route
