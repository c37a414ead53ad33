set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first library sets the units (ps, fF), so the macros' views, which are in
# ns, come last.
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
foreach library $::env(SYNTH_MACRO_LIBS) {
    read_liberty $library
}

# Every flop must have a scan twin for the swap after the floorplan, so
# DFFHQx4 and the falling-edge and latch cells are barred with the scan cells
# themselves. The fractional-drive cells stay barred, as in the kit's flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}

# LAYOUT ESTIMATE
# The kit's LEF and wire values give the wire loads that placement will see.
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $::env(SYNTH_RC)

# DESIGN RULES
# Registers keep their names and polarity, and constant or equal ones stay, so
# that the sign-off RTL check and the equivalence check can pair them. This
# also keeps the reserved status bit's synchronizer, whose input is a tie.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES AND CONSTRAINTS
set define_options {}
foreach define [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}] {
    lappend define_options -define $define
}
read_rtl -top $top {*}$define_options $::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

# NETLIST AND REPORTS
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/checks.rpt

# CELL COUNT BY THRESHOLD VOLTAGE
set flops 0
foreach register [all_registers -cells] {
    if {![get_property $register is_macro]} {
        incr flops
    }
}
foreach flavour {LVT RVT SLVT macro other} {
    set count($flavour) 0
    set area($flavour) 0.0
}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        set flavour macro
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> suffix]} {
        set flavour [dict get {L LVT R RVT SL SLVT} $suffix]
    } else {
        set flavour other
    }
    incr count($flavour)
    set area($flavour) [expr {$area($flavour) + [get_property $cell area]}]
}
set standard_cells [expr {$count(LVT) + $count(RVT) + $count(SLVT) + $count(other)}]
set report [open $out_dir/cells.rpt w]
puts $report [format "%-16s %8d" "standard cells" $standard_cells]
puts $report [format "%-16s %8d" "flops" $flops]
puts $report [format "%-16s %8d" "macros" $count(macro)]
puts $report ""
puts $report [format "%-8s %8s %8s %12s" flavour cells share "area (um2)"]
foreach flavour {LVT RVT SLVT other macro} {
    set share [expr {$flavour eq "macro" ? 0.0 : 100.0 * $count($flavour) / max(1, $standard_cells)}]
    puts $report [format "%-8s %8d %7.1f%% %12.1f" $flavour $count($flavour) $share $area($flavour)]
}
close $report
