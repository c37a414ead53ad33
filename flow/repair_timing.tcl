source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

read_corners scan_order

set ::clock_tree_built 1
read_func_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# PATHS BEFORE REPAIR
set report $flow_dir/repair_timing_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $report
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $report
report_checks -path_delay min -scenes slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -format full_clock_expanded >> $report
report_worst_slack -max
report_worst_slack -min

# REPAIR
# SLVT cells are free from here on. The final stage holds their share to 32%.
# The figures after repair hold the split-legality reserve.
reserve_split_legality_slack
set_dont_use [lsearch -all -inline -not -exact $dont_use *_SL]
set setup_margin $repair_setup_margin
set hold_margin 15
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

# TIMING AFTER REPAIR
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $flow_dir/repair_timing_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded >> $flow_dir/repair_timing_timing.rpt
report_design_area

write_checkpoint repair_timing
