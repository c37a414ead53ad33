# RUN
set design gulbene_ctd
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/gulbene_ctd.v"}]
set func_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/gulbene_ctd_func.sdc"}]
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? min($::env(FLOW_THREADS), 8) : 8}]

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavors {L R SL}
set cell_lefs {}
set slow_libs {}
foreach flavor $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_2*.lib.gz]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib
}
set macro_masters {fakeram7_256x32 fakeram7_64x28}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend slow_libs $platform_dir/lib/NLDM/$master.lib
}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Flavor of the cells that the flow adds (taps, ties, spares, scan buffers)
set added_flavor L

# FLOORPLAN
set utilization 0.53
set core_margin 1.08
set elbow_min_height 92.0

# Frozen at RTL freeze from the netlist of that commit at 53% over the core L.
# Emptied, the width follows from the netlist and the height from the elbow.
set die_width 197.64
set die_height 184.14

# MACROS
set macro_halo_x 2.16
set macro_halo_y 1.08
set left_band 17.28
set bottom_band 5.4
set bank_channel 19.44

# PINS
set pin_layer_on_vertical_edge M4
set pin_layer_on_horizontal_edge M5
set pin_length 0.108
set pin_corner_keepout 4.0

# The router takes the notch for an obstruction and holds the wide-metal
# spacing of M4 and M5 (0.072 um) to it, so pins on the notch's inner edges
# stand that far inside the edge.
set notch_pin_inset 0.072

# One buffer at each port
set port_buffer BUFx2_ASAP7_75t_$added_flavor

# TAPS
set tap_master TAPCELL_ASAP7_75t_$added_flavor
set tap_distance 25
set tap_row_min_width 14.0

# POWER GRID
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_strap {-width 0.544 -spacing 0.448 -pitch 5.4 -offset 2.0}
set bank_m5_strap {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6}
set small_macro_m5_strap {-width 0.312 -spacing 0.072 -pitch 2.16 -offset 0.6}
set m6_m7_cut_pitch 0.078

# SCAN
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_core_chains 8
set scan_enable_buffer BUFx4f_ASAP7_75t_$added_flavor
set scan_enable_fanout 20

# Scan order on the clock tree. A flop with less setup slack than this at its
# QN counts its scan hop five times in the path length. Once the chains are
# stitched, a hop longer than the isolation length gets a buffer where its
# flop is left with less setup slack than the repair stage's margin.
set scan_critical_slack 150              ;# ps
set critical_hop_weight 5.0
set scan_hop_isolation 10.0              ;# um
set repair_setup_margin 20               ;# ps
set scan_hop_buffer BUFx2_ASAP7_75t_$added_flavor

# SPARES
set spare_share 0.02
set spare_cluster_gates {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 INVx2 AND2x2 OR2x2 NAND3x1 AO22x1 AOI22x1 OAI21x1 XOR2x1}
set spare_cluster_flops 2
set spare_flop SDFHx1
set spare_hot_clusters 4
set spare_tie_low TIELOx1

# Registers that feed the split legality alone, and its depth in gates
set split_legality_sources {*u_tree_walker.room_right* *u_tree_walker.room_below* *u_tree_walker.narrow_rules*}
set split_legality_depth 4
set split_legality_reserve 200           ;# ps of setup slack at SS kept for rev B

# PLACEMENT
# Repairs take no SLVT cell, so that the SLVT share (at most 32% of cells)
# stays what synthesis chose.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_SL ICG* SDF* DFFHQx4* DFFLQ* DHL* DLL*}
set place_density 0.65
set place_pad 1

# Engines whose neighbor store keeps its line-buffer port registers (request,
# response, load and write-back sequencing) in a box of this size, in um, at
# the lower left corner of the engine's region. Held there, the store's above
# arrays, which the port registers tie to the crossbar, stay with the engine.
# Empty, the placer takes the registers where it likes.
set store_port_engines {}
set store_port_box {16.0 8.0}
# Most cell density, in percent, that global placement gives the elbow's left
# band (the ring node and the clock entry) above the descriptor band. Empty,
# the band is open to any cell. The limit serves global placement alone.
set left_band_density ""
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4

# CLOCK TREE
# Longest way between two cells of the tree in um, and the buffer that drives
# a tree net once SRAM leaf buffers hang on it, each empty to keep the tree's
# own choice
set clock_buffer_distance ""
set macro_parent_buffer ""

# ROUTING
# Sign-off holds clock pins to 60 ps at TT. The flow's extraction read
# 73.4 ps where sign-off read 75.2 on one net, so the flow aims 5 ps lower.
# Without the clock spacing rule no clock net was routed longer than 1.25
# times its pins' spanning tree and 10 um.
set clock_slew_limit 55                  ;# ps at TT
set clock_detour_ratio 1.25
set clock_detour_allowance 10.0          ;# um

# ECO
# Corner at which the ECO also times port hold from the register that
# sign-off, one corner at a time, counts port delays from (empty: none)
set port_hold_corner ""
# Rounds of the ECO on the routed wires. A round's setup repair can take a
# path just under the hold margin, which only the next round's extraction shows.
set eco_rounds 1

# LEVEL
# A derivative's own settings follow, stage by stage, and override these.
# Hand-off views name the cell after the level, so that the base and a
# derivative of the same top can stand in one library.
set level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : $design}]
set view_cell $level
if {$level ne $design} {
  source [file join [file dirname [info script]] levels $level.tcl]
}
