source [file join [file dirname [info script]] helpers.tcl]
set_thread_count $thread_count
read_timing_libraries
read_checkpoint scan_stitch
read_func_constraints
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# TIMING AT SS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $flow_dir/detail_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/detail_place_timing.rpt

write_checkpoint detail_place
write_verilog $flow_dir/detail_place.v
