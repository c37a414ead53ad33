# RESETS
# Both reset ports are asynchronous and feed only two-flop synchronizers, so
# their paths are only bounded, to one core period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The bound needs a start: each port gets an arrival at its own clock's edge.
set_input_delay 0 -clock clk [get_ports rst_n]
# The same for the ring reset.
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# An asynchronous reset port has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# Every crossing is a synchronizer or data held under a handshake, which the
# specification bounds to one core period in both directions.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound for the ring-to-core direction.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same for the ring-to-core direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
