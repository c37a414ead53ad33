source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count
read_checkpoint pins

# ROWS AND TAPS
# Row pieces beside the macros that are too short to hold a tap are dropped,
# so that no cell can land out of a tap's reach.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $tap_row_min_width

write_checkpoint taps
