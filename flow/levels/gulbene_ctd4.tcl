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
# their far pins. The tree's cells stand at most 50 um apart, and a net that
# takes SRAM leaf buffers gets the strongest driver, whose input loads the
# net above no more than BUFx12f's.
set clock_buffer_distance 50
set macro_parent_buffer BUFx24_ASAP7_75t_L

# ROUTING
# Two gated clock nets of engine 0's above array, whose flops the placer
# strings down the elbow's left band toward the engine's descriptor pins, go
# 7.6 and 8.4 um over the base's bound even without the spacing rule. The
# first pass takes them with 20 um, and the list of open items keeps them.
set clock_detour_allowance 20.0
