include = "signoff/gulbene_ctd.limits.toml"
design = "design.json"

[vars]
layout = "build/flow/final"

[files]
synth = "build/synth/gulbene_ctd.v"
def = "$layout.def"
gds = "$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gulbene_ctd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gulbene_ctd_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains by the flow; the RTL ties scan_out low"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released by a two-flop reset synchronizer on its own clock; in shift both are held by case analysis"

# CORE TO RING
[[crossing]]
scheme = "synchroniser"
from = ["u_core_control.config_lost*", "u_core_control.core_idle*", "u_core_control.stream_error_flag*", "u_core_control.commit_pending*"]
reason = "status flags, each a core register read by one two-flop synchronizer in the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_crossing.request*", "u_config_crossing.acknowledge*"]
reason = "request of the status handshake and acknowledge of the configuration handshake"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.status_copy*"]
reason = "counter copy, held from the request until the acknowledge; the ring loads it on the synchronized request"

# RING TO CORE
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request*", "u_status_crossing.acknowledge*"]
reason = "request of the configuration handshake and acknowledge of the status handshake"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.transfer*"]
reason = "committed configuration, held from the request until the acknowledge; the core loads it on the synchronized request"
