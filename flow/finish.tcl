source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

read_corners vt_swap
set block [ord::get_db_block]

set ::clock_tree_built 1
read_func_constraints

# FILL
# Filler cells alone, of each flavor so that a gap takes its neighbors'
# implant. Decap cells carry first metal, which the router has not seen, so
# they could break spacing to the wires.
set fillers {}
foreach flavor $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_supplies
check_placement -verbose

# ROUTING CHECK
set drc_report $flow_dir/final_drc.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report -verbose 0
set stream [open $drc_report]
set violations [llength [regexp -all -inline -line {^violation type:} [read $stream]]]
close $stream
utl::report "Routing check: $violations violations"

# CELLS
# Fill and taps are left out of the count. SLVT cells may make up at most 32%
# of the rest, for the standby budget.
set cells 0
set cell_area 0.0
set flavors {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  dict incr flavors [flavor_of [$master getName]]
}
set slvt_share [expr {100.0 * [dict get $flavors SL] / $cells}]
set slvt_limit 32.0

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set timing_report $flow_dir/final_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $timing_report
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded >> $timing_report
report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

set summary [open $flow_dir/final_summary.rpt w]
puts $summary [format "setup WNS at SS      %8.1f ps" [sta::worst_slack -max -scene slow]]
puts $summary [format "setup TNS at SS      %8.1f ps" [sta::total_negative_slack -max -scene slow]]
puts $summary [format "hold WNS at FF       %8.1f ps" [sta::worst_slack -min -scene fast]]
puts $summary [format "hold TNS at FF       %8.1f ps" [sta::total_negative_slack -min -scene fast]]
puts $summary [format "hold WNS at SS       %8.1f ps" [sta::worst_slack -min -scene slow]]
puts $summary [format "routing violations   %8d" $violations]
puts $summary [format "cells                %8d" $cells]
puts $summary [format "cell area            %8.1f um2" $cell_area]
puts $summary [format "cells L / R / SL     %s" [join [dict values $flavors] " / "]]
puts $summary [format "SLVT share           %8.1f %%" $slvt_share]
close $summary
puts [exec cat $flow_dir/final_summary.rpt]
report_design_area

# FINAL VIEWS
write_checkpoint final
write_verilog $flow_dir/final.v

if {$violations > 0} {
  utl::error FLW 150 "$violations routing violations in the final layout, see $drc_report"
}
if {$slvt_share > $slvt_limit} {
  utl::error FLW 151 [format "SLVT cells are %.1f%% of %d, over %.0f%%" $slvt_share $cells $slvt_limit]
}
