source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

# ONE VIEW SET A SESSION
# A timing view is written for one corner alone, since with several corners
# loaded the fast view would take the slow corner's clock-to-output. The
# other views (LEF, SPEF, SDC, netlist) come from a session at the slow corner.
set view $::env(VIEW)
set corner_tags {slow _SS_ fast _FF_ typical _TT_ physical _SS_}
if {![dict exists $corner_tags $view]} {
  utl::error FLW 170 "unknown view '$view', not one of [dict keys $corner_tags]"
}
foreach lib $slow_libs {
  set corner_lib [string map [list _SS_ [dict get $corner_tags $view]] $lib]
  if {[dict get $corner_tags $view] ne "_SS_" && $corner_lib eq $lib && ![string match *fakeram* $lib]} {
    utl::error FLW 171 "no $view library beside $lib"
  }
  read_liberty $corner_lib
}
read_checkpoint final
set views_dir $flow_dir/views
file mkdir $views_dir
set ::clock_tree_built 1

# PHYSICAL VIEWS
if {$view eq "physical"} {
  read_func_constraints
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/$design.spef
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_sdc -map_hpins $views_dir/$design.sdc
  file copy -force $flow_dir/final.v $views_dir/$design.v
  utl::report "Wrote the LEF, SPEF, SDC and netlist to $views_dir"
} else {
  # The timing view must not carry the driving cell and the load of the
  # block's own constraints, or every arc would include them, so a copy of
  # the functional constraints without those two commands is read.
  set source [open $func_sdc]
  set kept {}
  foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*(set_driving_cell|set_load)\M} $line]} {
      lappend kept $line
    }
  }
  close $source
  set view_sdc $views_dir/${design}_$view.sdc
  set stream [open $view_sdc w]
  puts $stream [join $kept "\n"]
  close $stream
  read_sdc $view_sdc

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_timing_model -library_name ${design}_$view $views_dir/${design}_$view.lib
  utl::report "Wrote the $view timing view to $views_dir"
}
