source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count
read_timing_libraries
read_checkpoint scan_stitch
set block [ord::get_db_block]
read_func_constraints
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# PORT BUFFERS
# Every port that switches meets a buffer of its own. buffer_ports passes over
# test_mode and scan_en, which the func constraints hold by case analysis, so
# they get theirs by hand. insert_buffer is given both names because it crashes
# without them.
buffer_ports -buffer_cell $port_buffer
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell $port_buffer -net [[[$block findBTerm $port] getNet] getName] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
}

# ELECTRICAL REPAIR
# Slew and load limits hold in both modes, between which test_mode and scan_en
# switch, so the repair sees them free of the func mode's case analysis. The
# SDC is read again for the timing below.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design
read_func_constraints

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
