# FLOORPLAN
# Frozen at the first synthesis of four engines, at 53% over the core L. The
# lower arm is 347 rows high, so that the chip's M8 VDD strap at y = 91.8 um
# lands whole on it beside the VSS strap at 81.0 um, and the width follows
# from the area. Emptied, the width is derived again from the netlist.
set die_width 239.004
set die_height 187.38

# CLOCK TREE
# On the wider die the tree left nets of 200 um between its cells, which,
# with SRAM leaf buffers that the tree had not seen, reached 77 ps at TT on
# their far pins. The tree's cells stand at most 60 um apart, and a net that
# takes SRAM leaf buffers gets the strongest driver, whose input loads the
# net above no more than BUFx12f's. At 70 um one clock net still broke the
# slew aim, and at 50 um, once engine 0 stood whole at the top of the upper
# arm, the tree took 14 levels and 363 ps of insertion at SS.
set clock_buffer_distance 60
set macro_parent_buffer BUFx24_ASAP7_75t_L

# PLACEMENT
# Engines 0 and 1 stand in the upper arm, and the crossbar in the elbow below
# them. Left free, each neighbor store's port registers went to the crossbar
# and the store's above arrays (1,664 flops) followed them down the elbow's
# left band. Held at the engine, they take the link's long hop, and the band
# is left to the ring node and the clock entry.
set store_port_engines {0 1}
set left_band_density 30

# ECO
# Sign-off at FF counted the port delays from a register of engine 1 that
# the clock reaches 5.8 ps before the one that the flow's two-corner session
# took, and held res_rsp_tu[14] to 6 ps. The ECO times port hold from both.
set port_hold_corner fast
# The setup round of the first layout took residual-link inputs from 13.1 to
# 12.6 ps of hold at FF, so a second round may follow.
set eco_rounds 2
