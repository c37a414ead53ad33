source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count
read_checkpoint macros
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [outline] die_width die_height
set half_width [expr {$die_width / 2.0}]
set half_height [expr {$die_height / 2.0}]
set engines [engine_count]
set keepout $pin_corner_keepout

# PORT BITS BY NAME
set bits {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend bits $base [list $index $name]
  } else {
    dict lappend bits $name [list 0 $name]
  }
}
set placed_names {}

proc bits_of {bases {engine -1}} {
  set names {}
  foreach base $bases {
    if {![dict exists $::bits $base]} {
      utl::error FLW 20 "no port named $base"
    }
    set sorted [lsort -integer -index 0 [dict get $::bits $base]]
    if {$engine >= 0} {
      set width [expr {[llength $sorted] / $::engines}]
      set sorted [lrange $sorted [expr {$engine * $width}] [expr {($engine + 1) * $width - 1}]]
    }
    foreach bit $sorted {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Spreads pins evenly over the tracks of one edge segment. The shapes lie
# inside the die: inward is +1 or -1 across the edge.
proc spread_pins {names layer_name edge_axis edge inward from to} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set tracks {}
  foreach track [expr {$edge_axis eq "x" ? [$grid getGridY] : [$grid getGridX]}] {
    set position [to_um $track]
    if {$position >= $from && $position <= $to} {
      lappend tracks $position
    }
  }
  set count [llength $names]
  if {$count > [llength $tracks]} {
    utl::error FLW 21 "$count pins do not fit on $layer_name between $from and $to um"
  }
  set width [to_um [$layer getWidth]]
  set step [expr {double([llength $tracks]) / $count}]
  set center [expr {$edge + $inward * $::pin_length / 2.0}]
  for {set index 0} {$index < $count} {incr index} {
    set along [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    if {$edge_axis eq "x"} {
      place_pin -pin_name [lindex $names $index] -layer $layer_name -location [list $center $along] -pin_size [list $::pin_length $width]
    } else {
      place_pin -pin_name [lindex $names $index] -layer $layer_name -location [list $along $center] -pin_size [list $width $::pin_length]
    }
    lappend ::placed_names [lindex $names $index]
  }
}

# SUBSTREAM AND RESIDUAL LINK
# Engines 0 and 1 on the notch's vertical inner edge, the others on its
# horizontal inner edge, each on the stretch beside its own region, and all
# set back from the notch by the inset.
set link_ports {sub_tdata sub_tvalid sub_tlast sub_tready
  res_req_valid res_req_ready res_req_range res_req_offset res_req_bitpos res_req_cu
  res_rsp_valid res_rsp_ready res_rsp_range res_rsp_offset res_rsp_bitpos res_rsp_tu}
for {set engine 0} {$engine < $engines} {incr engine} {
  lassign [engine_region $engine $engines] x1 y1 x2 y2
  set names [bits_of $link_ports $engine]
  if {$engine < 2} {
    spread_pins $names $pin_layer_on_vertical_edge x [expr {$half_width - $notch_pin_inset}] -1 [expr {$y1 + $keepout}] [expr {$y2 - $keepout}]
  } else {
    spread_pins $names $pin_layer_on_horizontal_edge y [expr {$half_height - $notch_pin_inset}] -1 [expr {$x1 + $keepout}] [expr {$x2 - $keepout}]
  }
}

# DESCRIPTORS
# Bottom edge, engines 0 and 1 below the elbow and the others below their
# own regions.
for {set engine 0} {$engine < $engines} {incr engine} {
  if {$engine < 2} {
    set x1 [expr {$engine * $half_width / 2.0}]
    set x2 [expr {($engine + 1) * $half_width / 2.0}]
  } else {
    lassign [engine_region $engine $engines] x1 y1 x2 y2
  }
  spread_pins [bits_of {cu_data cu_valid cu_ready} $engine] $pin_layer_on_horizontal_edge y 0.0 1 [expr {$x1 + $keepout}] [expr {$x2 - $keepout}]
}

# CLOCKS, RESETS, TEST AND RING
# Left edge of the elbow, with clk at its mid-height.
set clock_y [expr {$half_height / 2.0}]
spread_pins clk $pin_layer_on_vertical_edge x 0.0 1 [expr {$clock_y - 0.03}] [expr {$clock_y + 0.03}]
spread_pins [bits_of {rst_n test_mode scan_en scan_in scan_out}] $pin_layer_on_vertical_edge x 0.0 1 $keepout [expr {$clock_y - 1.0}]
spread_pins [bits_of {ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data}] $pin_layer_on_vertical_edge x 0.0 1 \
  [expr {$clock_y + 1.0}] [expr {$half_height - $keepout}]

set missing {}
foreach base [dict keys $bits] {
  foreach bit [dict get $bits $base] {
    if {[lindex $bit 1] ni $placed_names} {
      lappend missing [lindex $bit 1]
    }
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 22 "[llength $missing] port(s) have no planned side, first: [lindex $missing 0]"
}

write_checkpoint pins
