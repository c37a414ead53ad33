source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

read_corners global_route

set ::clock_tree_built 1
read_func_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# DETAILED ROUTE
# The final stage counts the markers that are left.
detailed_route -output_drc $flow_dir/detail_route_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $flow_dir/detail_route_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded >> $flow_dir/detail_route_timing.rpt

write_checkpoint detail_route
