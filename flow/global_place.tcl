source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count
read_timing_libraries
read_checkpoint scan_swap
read_func_constraints 0
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# STORE PORT REGISTERS
# Each listed engine's neighbor store keeps its line-buffer port registers in
# a box at the engine's region, so that the registered link to the crossbar
# is the long hop and the above arrays stay with the engine's lookups.
set block [ord::get_db_block]
set engines [engine_count]
lassign $store_port_box box_width box_height
foreach engine $store_port_engines {
  lassign [engine_region $engine $engines] x1 y1 x2 y2
  set region [odb::dbRegion_create $block store_port_$engine]
  odb::dbBox_create $region [to_dbu $x1] [to_dbu $y1] [to_dbu [expr {$x1 + $box_width}]] [to_dbu [expr {$y1 + $box_height}]]
  set group [odb::dbGroup_create $region store_port_$engine]
  set prefix "gen_engine\[$engine\].u_engine.u_neighbor_store."
  set held 0
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[string first $prefix $name] == 0 && ![string match *gen_above* $name] && ![string match *gen_left* $name]} {
      $group addInst $inst
      incr held
    }
  }
  if {$held == 0} {
    utl::error FLW 190 "no port register of engine $engine's neighbor store to hold"
  }
  utl::report [format "Engine %d: %d port registers of the neighbor store held in (%.2f, %.2f) to (%.2f, %.2f)" \
    $engine $held $x1 $y1 [expr {$x1 + $box_width}] [expr {$y1 + $box_height}]]
}

# LEFT BAND
# A partial blockage over the elbow's left band, from the descriptor band to
# the top of the elbow, taken off once the cells are placed.
set band_blockage ""
if {$left_band_density ne ""} {
  lassign [outline] width height
  set band_blockage [odb::dbBlockage_create $block [to_dbu $core_margin] [to_dbu [expr {$core_margin + $bottom_band}]] \
    [to_dbu [expr {$core_margin + $left_band}]] [to_dbu [expr {$height / 2.0}]]]
  $band_blockage setMaxDensity $left_band_density
  utl::report "Left band held to $left_band_density% of cells in global placement"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad
if {$band_blockage ne ""} {
  odb::dbBlockage_destroy $band_blockage
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_checkpoint global_place
