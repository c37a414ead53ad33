source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count
read_checkpoint taps

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and M7 straps that are the block's
# supply pins. M8 and M9 stay free for the chip's grid.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# MACRO GRIDS
# M5 straps across the macros' M4 supply pins, denser over the banks, which
# draw most of the block's power. The grids' halo is lower than the rows' cut,
# so that core straps still reach the rails just below and above each macro.
set grid_halo [list $macro_halo_x [expr {$macro_halo_y / 2.0}] $macro_halo_x [expr {$macro_halo_y / 2.0}]]
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_256x32 -halo $grid_halo
add_pdn_stripe -grid banks -layer M5 {*}$bank_m5_strap
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
define_pdn_grid -name small_macros -voltage_domains CORE -macro -cells fakeram7_64x28 -halo $grid_halo
add_pdn_stripe -grid small_macros -layer M5 {*}$small_macro_m5_strap
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}

pdngen
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_checkpoint pdn
