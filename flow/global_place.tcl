source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count
read_timing_libraries
read_checkpoint scan_swap
read_func_constraints 0
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_checkpoint global_place
