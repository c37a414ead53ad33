kind = "block"
kit = "asap7"
cells = 100000                     # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # M8 and M9 belong to the chip's power grid
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.176               # crossings between clk and ring_clk, and reset inputs

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176                  # 850 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0                   # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# PORTS
[[timing.port]]
name = ["sub_*"]
modes = ["func"]
input_ns = [0.0, 0.470]            # substreams, the DMA is adjacent
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.530]            # residual link
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["cu_*"]
modes = ["func"]
input_ns = [0.0, 0.590]            # CU descriptors, the controller is across the die
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]              # register ring, on ring_clk
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]            # test ports, and every port in scan shift
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# POWER
[power.macro_mw]
fakeram7_256x32 = 3.0
fakeram7_64x28 = 1.5

# GOALS
[[goal]]
figure = "bench_engine_bins_per_cycle"   # bins of every kind per decoding cycle, lowest engine; the regular-bin rate is a project check
min = 0.5

[[goal]]
figure = "die_area_um2"                  # outline frozen at RTL freeze: 197.64 x 184.14 um bounding rectangle
max = 36393.5
