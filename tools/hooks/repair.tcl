# REPAIRS ON ROUTES
# Setup repair of the failing paths alone, by steps that change a few cells
# at a time
proc repair_setup_few_cells {setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -few_cells
}

# Hold repair at the endpoints under the margin alone, with no padding kept
# in hand at the others
proc repair_hold_misses {setup_margin hold_margin} {
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -hold_missed_only
}
