include = "signoff/gulbene_ctd.limits.toml"
name = "gulbene_ctd_revb"
design = "build/revb/design.json"

[vars]
layout = "build/revb/flow/final"

[files]
synth = "build/revb/synth/gulbene_ctd.v"
def = "$layout.def"
gds = "$layout.gds"

# METAL-ONLY CHANGE
[frozen]
start = "build/flow/final.def"
keep = [
  "ports",                            # the ports stay as rev A's
  "clock_tree",                       # the flag takes a spare flop on its existing leaf
  "placement",                        # no cell is added, moved or removed
  "base_layers",                      # the masks below M1 are rev A's, fill included
  "pins",                             # port shapes are not rerouted
  "pin_order",                        # nor moved along their edges
  "outline",                          # die and core are rev A's
]
reason = "rev B rewires spare cells of rev A and changes metal only, so everything below M1 is kept and only the netlist, the logic and the wires may differ"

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["cu_data[95]", "cu_data[96]", "cu_data[97]", "cu_data[98]", "cu_data[99]",
  "cu_data[100]", "cu_data[101]", "cu_data[102]", "cu_data[103]", "cu_data[104]",
  "cu_data[105]", "cu_data[106]", "cu_data[107]", "cu_data[108]", "cu_data[109]",
  "cu_data[110]", "cu_data[111]", "cu_data[112]", "cu_data[113]", "cu_data[114]",
  "cu_data[115]", "cu_data[116]", "cu_data[117]", "cu_data[118]", "cu_data[119]",
  "cu_data[120]", "cu_data[121]", "cu_data[122]", "cu_data[123]", "cu_data[124]",
  "cu_data[125]", "cu_data[126]", "cu_data[127]", "cu_data[223]", "cu_data[224]",
  "cu_data[225]", "cu_data[226]", "cu_data[227]", "cu_data[228]", "cu_data[229]",
  "cu_data[230]", "cu_data[231]", "cu_data[232]", "cu_data[233]", "cu_data[234]",
  "cu_data[235]", "cu_data[236]", "cu_data[237]", "cu_data[238]", "cu_data[239]",
  "cu_data[240]", "cu_data[241]", "cu_data[242]", "cu_data[243]", "cu_data[244]",
  "cu_data[245]", "cu_data[246]", "cu_data[247]", "cu_data[248]", "cu_data[249]",
  "cu_data[250]", "cu_data[251]", "cu_data[252]", "cu_data[253]", "cu_data[254]",
  "cu_data[255]", "cu_data[351]", "cu_data[352]", "cu_data[353]", "cu_data[354]",
  "cu_data[355]", "cu_data[356]", "cu_data[357]", "cu_data[358]", "cu_data[359]",
  "cu_data[360]", "cu_data[361]", "cu_data[362]", "cu_data[363]", "cu_data[364]",
  "cu_data[365]", "cu_data[366]", "cu_data[367]", "cu_data[368]", "cu_data[369]",
  "cu_data[370]", "cu_data[371]", "cu_data[372]", "cu_data[373]", "cu_data[374]",
  "cu_data[375]", "cu_data[376]", "cu_data[377]", "cu_data[378]", "cu_data[379]",
  "cu_data[380]", "cu_data[381]", "cu_data[382]", "cu_data[383]", "res_req_cu[36]", "res_req_cu[37]", "res_req_cu[38]", "res_req_cu[39]",
  "res_req_cu[40]", "res_req_cu[41]", "res_req_cu[42]", "res_req_cu[43]",
  "res_req_cu[44]", "res_req_cu[45]", "res_req_cu[46]", "res_req_cu[47]",
  "res_req_cu[84]", "res_req_cu[85]", "res_req_cu[86]",
  "res_req_cu[87]", "res_req_cu[88]", "res_req_cu[89]", "res_req_cu[90]",
  "res_req_cu[91]", "res_req_cu[92]", "res_req_cu[93]", "res_req_cu[94]",
  "res_req_cu[95]", "res_req_cu[132]", "res_req_cu[133]",
  "res_req_cu[134]", "res_req_cu[135]", "res_req_cu[136]", "res_req_cu[137]",
  "res_req_cu[138]", "res_req_cu[139]", "res_req_cu[140]", "res_req_cu[141]",
  "res_req_cu[142]", "res_req_cu[143]"]
reason = "reserved bits of the CU descriptor (127:95) and of res_req_cu (47:36), which the interface specifies as 0"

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
reason = "each reset port is asynchronous and reaches only a two-flop synchronizer on its own clock, which asserts and releases the internal reset on clock edges; in shift both are held by case analysis"

# CORE TO RING
[[crossing]]
scheme = "synchroniser"
from = ["u_core_control.config_lost*", "u_core_control.core_idle*", "u_core_control.stream_error_flag*", "u_core_control.commit_pending*", "u_core_control.inputs_closed*"]
reason = "status flags, each a core register read by one two-flop synchronizer in the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_crossing.request*", "u_config_crossing.acknowledge*", "u_config_crossing.cancel_request*"]
reason = "request of the status handshake, acknowledge of the configuration handshake and request of the restart cancel"

# The rev B flag is held in the spare flop that eco/revb.tcl chooses and
# lists in build/revb/flow/spares.rpt. The choice follows rev A's placement, so the
# entry names the spare flops by pattern; the flag's is the only one that rev B
# wires to anything, and the check still finds its synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["spare_*_flop_*"]
reason = "sticky multi-type depth flag, read through an inverter by the reserved bit's two-flop synchronizer in the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.status_copy*"]
reason = "counter copy, held from the request until the acknowledge; the ring loads it on the synchronized request"

# RING TO CORE
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request*", "u_status_crossing.acknowledge*", "u_config_crossing.cancel_acknowledge*"]
reason = "request of the configuration handshake, acknowledge of the status handshake and acknowledge of the restart cancel"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.transfer*"]
reason = "committed configuration, held from the request until the acknowledge; the core loads it on the synchronized request"

# POWER
[power.sources]
# Crossings with the chip's M8 straps, from flow/ir_sources.py: 21.6 um pitch for each supply, first VDD strap at y = 5.4 um
VDD = [
    ["M7", 4.072, 5.400], ["M7", 4.072, 27.000], ["M7", 4.072, 48.600], ["M7", 4.072, 70.200],
    ["M7", 4.072, 91.800], ["M7", 4.072, 113.400], ["M7", 4.072, 135.000], ["M7", 4.072, 156.600],
    ["M7", 4.072, 178.200], ["M7", 9.472, 5.400], ["M7", 9.472, 27.000], ["M7", 9.472, 48.600],
    ["M7", 9.472, 70.200], ["M7", 9.472, 91.800], ["M7", 9.472, 113.400], ["M7", 9.472, 135.000],
    ["M7", 9.472, 156.600], ["M7", 9.472, 178.200], ["M7", 14.872, 5.400], ["M7", 14.872, 27.000],
    ["M7", 14.872, 48.600], ["M7", 14.872, 70.200], ["M7", 14.872, 91.800], ["M7", 14.872, 113.400],
    ["M7", 14.872, 135.000], ["M7", 14.872, 156.600], ["M7", 14.872, 178.200], ["M7", 20.272, 5.400],
    ["M7", 20.272, 27.000], ["M7", 20.272, 48.600], ["M7", 20.272, 70.200], ["M7", 20.272, 91.800],
    ["M7", 20.272, 113.400], ["M7", 20.272, 135.000], ["M7", 20.272, 156.600], ["M7", 20.272, 178.200],
    ["M7", 25.672, 5.400], ["M7", 25.672, 27.000], ["M7", 25.672, 48.600], ["M7", 25.672, 70.200],
    ["M7", 25.672, 91.800], ["M7", 25.672, 113.400], ["M7", 25.672, 135.000], ["M7", 25.672, 156.600],
    ["M7", 25.672, 178.200], ["M7", 31.072, 5.400], ["M7", 31.072, 27.000], ["M7", 31.072, 48.600],
    ["M7", 31.072, 70.200], ["M7", 31.072, 91.800], ["M7", 31.072, 113.400], ["M7", 31.072, 135.000],
    ["M7", 31.072, 156.600], ["M7", 31.072, 178.200], ["M7", 36.472, 5.400], ["M7", 36.472, 27.000],
    ["M7", 36.472, 48.600], ["M7", 36.472, 70.200], ["M7", 36.472, 91.800], ["M7", 36.472, 113.400],
    ["M7", 36.472, 135.000], ["M7", 36.472, 156.600], ["M7", 36.472, 178.200], ["M7", 41.872, 5.400],
    ["M7", 41.872, 27.000], ["M7", 41.872, 48.600], ["M7", 41.872, 70.200], ["M7", 41.872, 91.800],
    ["M7", 41.872, 113.400], ["M7", 41.872, 135.000], ["M7", 41.872, 156.600], ["M7", 41.872, 178.200],
    ["M7", 47.272, 5.400], ["M7", 47.272, 27.000], ["M7", 47.272, 48.600], ["M7", 47.272, 70.200],
    ["M7", 47.272, 91.800], ["M7", 47.272, 113.400], ["M7", 47.272, 135.000], ["M7", 47.272, 156.600],
    ["M7", 47.272, 178.200], ["M7", 52.672, 5.400], ["M7", 52.672, 27.000], ["M7", 52.672, 48.600],
    ["M7", 52.672, 70.200], ["M7", 52.672, 91.800], ["M7", 52.672, 113.400], ["M7", 52.672, 135.000],
    ["M7", 52.672, 156.600], ["M7", 52.672, 178.200], ["M7", 58.072, 5.400], ["M7", 58.072, 27.000],
    ["M7", 58.072, 48.600], ["M7", 58.072, 70.200], ["M7", 58.072, 91.800], ["M7", 58.072, 113.400],
    ["M7", 58.072, 135.000], ["M7", 58.072, 156.600], ["M7", 58.072, 178.200], ["M7", 63.472, 5.400],
    ["M7", 63.472, 27.000], ["M7", 63.472, 48.600], ["M7", 63.472, 70.200], ["M7", 63.472, 91.800],
    ["M7", 63.472, 113.400], ["M7", 63.472, 135.000], ["M7", 63.472, 156.600], ["M7", 63.472, 178.200],
    ["M7", 68.872, 5.400], ["M7", 68.872, 27.000], ["M7", 68.872, 48.600], ["M7", 68.872, 70.200],
    ["M7", 68.872, 91.800], ["M7", 68.872, 113.400], ["M7", 68.872, 135.000], ["M7", 68.872, 156.600],
    ["M7", 68.872, 178.200], ["M7", 74.272, 5.400], ["M7", 74.272, 27.000], ["M7", 74.272, 48.600],
    ["M7", 74.272, 70.200], ["M7", 74.272, 91.800], ["M7", 74.272, 113.400], ["M7", 74.272, 135.000],
    ["M7", 74.272, 156.600], ["M7", 74.272, 178.200], ["M7", 79.672, 5.400], ["M7", 79.672, 27.000],
    ["M7", 79.672, 48.600], ["M7", 79.672, 70.200], ["M7", 79.672, 91.800], ["M7", 79.672, 113.400],
    ["M7", 79.672, 135.000], ["M7", 79.672, 156.600], ["M7", 79.672, 178.200], ["M7", 85.072, 5.400],
    ["M7", 85.072, 27.000], ["M7", 85.072, 48.600], ["M7", 85.072, 70.200], ["M7", 85.072, 91.800],
    ["M7", 85.072, 113.400], ["M7", 85.072, 135.000], ["M7", 85.072, 156.600], ["M7", 85.072, 178.200],
    ["M7", 90.472, 5.400], ["M7", 90.472, 27.000], ["M7", 90.472, 48.600], ["M7", 90.472, 70.200],
    ["M7", 90.472, 91.800], ["M7", 90.472, 113.400], ["M7", 90.472, 135.000], ["M7", 90.472, 156.600],
    ["M7", 90.472, 178.200], ["M7", 95.872, 5.400], ["M7", 95.872, 27.000], ["M7", 95.872, 48.600],
    ["M7", 95.872, 70.200], ["M7", 95.872, 91.800], ["M7", 95.872, 113.400], ["M7", 95.872, 135.000],
    ["M7", 95.872, 156.600], ["M7", 95.872, 178.200], ["M7", 101.272, 5.400], ["M7", 101.272, 27.000],
    ["M7", 101.272, 48.600], ["M7", 101.272, 70.200], ["M7", 106.672, 5.400], ["M7", 106.672, 27.000],
    ["M7", 106.672, 48.600], ["M7", 106.672, 70.200], ["M7", 112.072, 5.400], ["M7", 112.072, 27.000],
    ["M7", 112.072, 48.600], ["M7", 112.072, 70.200], ["M7", 117.472, 5.400], ["M7", 117.472, 27.000],
    ["M7", 117.472, 48.600], ["M7", 117.472, 70.200], ["M7", 122.872, 5.400], ["M7", 122.872, 27.000],
    ["M7", 122.872, 48.600], ["M7", 122.872, 70.200], ["M7", 128.272, 5.400], ["M7", 128.272, 27.000],
    ["M7", 128.272, 48.600], ["M7", 128.272, 70.200], ["M7", 133.672, 5.400], ["M7", 133.672, 27.000],
    ["M7", 133.672, 48.600], ["M7", 133.672, 70.200], ["M7", 139.072, 5.400], ["M7", 139.072, 27.000],
    ["M7", 139.072, 48.600], ["M7", 139.072, 70.200], ["M7", 144.472, 5.400], ["M7", 144.472, 27.000],
    ["M7", 144.472, 48.600], ["M7", 144.472, 70.200], ["M7", 149.872, 5.400], ["M7", 149.872, 27.000],
    ["M7", 149.872, 48.600], ["M7", 149.872, 70.200], ["M7", 155.272, 5.400], ["M7", 155.272, 27.000],
    ["M7", 155.272, 48.600], ["M7", 155.272, 70.200], ["M7", 160.672, 5.400], ["M7", 160.672, 27.000],
    ["M7", 160.672, 48.600], ["M7", 160.672, 70.200], ["M7", 166.072, 5.400], ["M7", 166.072, 27.000],
    ["M7", 166.072, 48.600], ["M7", 166.072, 70.200], ["M7", 171.472, 5.400], ["M7", 171.472, 27.000],
    ["M7", 171.472, 48.600], ["M7", 171.472, 70.200], ["M7", 176.872, 5.400], ["M7", 176.872, 27.000],
    ["M7", 176.872, 48.600], ["M7", 176.872, 70.200], ["M7", 182.272, 5.400], ["M7", 182.272, 27.000],
    ["M7", 182.272, 48.600], ["M7", 182.272, 70.200], ["M7", 187.672, 5.400], ["M7", 187.672, 27.000],
    ["M7", 187.672, 48.600], ["M7", 187.672, 70.200], ["M7", 193.072, 5.400], ["M7", 193.072, 27.000],
    ["M7", 193.072, 48.600], ["M7", 193.072, 70.200],
]
VSS = [
    ["M7", 3.080, 16.200], ["M7", 3.080, 37.800], ["M7", 3.080, 59.400], ["M7", 3.080, 81.000],
    ["M7", 3.080, 102.600], ["M7", 3.080, 124.200], ["M7", 3.080, 145.800], ["M7", 3.080, 167.400],
    ["M7", 8.480, 16.200], ["M7", 8.480, 37.800], ["M7", 8.480, 59.400], ["M7", 8.480, 81.000],
    ["M7", 8.480, 102.600], ["M7", 8.480, 124.200], ["M7", 8.480, 145.800], ["M7", 8.480, 167.400],
    ["M7", 13.880, 16.200], ["M7", 13.880, 37.800], ["M7", 13.880, 59.400], ["M7", 13.880, 81.000],
    ["M7", 13.880, 102.600], ["M7", 13.880, 124.200], ["M7", 13.880, 145.800], ["M7", 13.880, 167.400],
    ["M7", 19.280, 16.200], ["M7", 19.280, 37.800], ["M7", 19.280, 59.400], ["M7", 19.280, 81.000],
    ["M7", 19.280, 102.600], ["M7", 19.280, 124.200], ["M7", 19.280, 145.800], ["M7", 19.280, 167.400],
    ["M7", 24.680, 16.200], ["M7", 24.680, 37.800], ["M7", 24.680, 59.400], ["M7", 24.680, 81.000],
    ["M7", 24.680, 102.600], ["M7", 24.680, 124.200], ["M7", 24.680, 145.800], ["M7", 24.680, 167.400],
    ["M7", 30.080, 16.200], ["M7", 30.080, 37.800], ["M7", 30.080, 59.400], ["M7", 30.080, 81.000],
    ["M7", 30.080, 102.600], ["M7", 30.080, 124.200], ["M7", 30.080, 145.800], ["M7", 30.080, 167.400],
    ["M7", 35.480, 16.200], ["M7", 35.480, 37.800], ["M7", 35.480, 59.400], ["M7", 35.480, 81.000],
    ["M7", 35.480, 102.600], ["M7", 35.480, 124.200], ["M7", 35.480, 145.800], ["M7", 35.480, 167.400],
    ["M7", 40.880, 16.200], ["M7", 40.880, 37.800], ["M7", 40.880, 59.400], ["M7", 40.880, 81.000],
    ["M7", 40.880, 102.600], ["M7", 40.880, 124.200], ["M7", 40.880, 145.800], ["M7", 40.880, 167.400],
    ["M7", 46.280, 16.200], ["M7", 46.280, 37.800], ["M7", 46.280, 59.400], ["M7", 46.280, 81.000],
    ["M7", 46.280, 102.600], ["M7", 46.280, 124.200], ["M7", 46.280, 145.800], ["M7", 46.280, 167.400],
    ["M7", 51.680, 16.200], ["M7", 51.680, 37.800], ["M7", 51.680, 59.400], ["M7", 51.680, 81.000],
    ["M7", 51.680, 102.600], ["M7", 51.680, 124.200], ["M7", 51.680, 145.800], ["M7", 51.680, 167.400],
    ["M7", 57.080, 16.200], ["M7", 57.080, 37.800], ["M7", 57.080, 59.400], ["M7", 57.080, 81.000],
    ["M7", 57.080, 102.600], ["M7", 57.080, 124.200], ["M7", 57.080, 145.800], ["M7", 57.080, 167.400],
    ["M7", 62.480, 16.200], ["M7", 62.480, 37.800], ["M7", 62.480, 59.400], ["M7", 62.480, 81.000],
    ["M7", 62.480, 102.600], ["M7", 62.480, 124.200], ["M7", 62.480, 145.800], ["M7", 62.480, 167.400],
    ["M7", 67.880, 16.200], ["M7", 67.880, 37.800], ["M7", 67.880, 59.400], ["M7", 67.880, 81.000],
    ["M7", 67.880, 102.600], ["M7", 67.880, 124.200], ["M7", 67.880, 145.800], ["M7", 67.880, 167.400],
    ["M7", 73.280, 16.200], ["M7", 73.280, 37.800], ["M7", 73.280, 59.400], ["M7", 73.280, 81.000],
    ["M7", 73.280, 102.600], ["M7", 73.280, 124.200], ["M7", 73.280, 145.800], ["M7", 73.280, 167.400],
    ["M7", 78.680, 16.200], ["M7", 78.680, 37.800], ["M7", 78.680, 59.400], ["M7", 78.680, 81.000],
    ["M7", 78.680, 102.600], ["M7", 78.680, 124.200], ["M7", 78.680, 145.800], ["M7", 78.680, 167.400],
    ["M7", 84.080, 16.200], ["M7", 84.080, 37.800], ["M7", 84.080, 59.400], ["M7", 84.080, 81.000],
    ["M7", 84.080, 102.600], ["M7", 84.080, 124.200], ["M7", 84.080, 145.800], ["M7", 84.080, 167.400],
    ["M7", 89.480, 16.200], ["M7", 89.480, 37.800], ["M7", 89.480, 59.400], ["M7", 89.480, 81.000],
    ["M7", 89.480, 102.600], ["M7", 89.480, 124.200], ["M7", 89.480, 145.800], ["M7", 89.480, 167.400],
    ["M7", 94.880, 16.200], ["M7", 94.880, 37.800], ["M7", 94.880, 59.400], ["M7", 94.880, 81.000],
    ["M7", 94.880, 102.600], ["M7", 94.880, 124.200], ["M7", 94.880, 145.800], ["M7", 94.880, 167.400],
    ["M7", 100.280, 16.200], ["M7", 100.280, 37.800], ["M7", 100.280, 59.400], ["M7", 100.280, 81.000],
    ["M7", 105.680, 16.200], ["M7", 105.680, 37.800], ["M7", 105.680, 59.400], ["M7", 105.680, 81.000],
    ["M7", 111.080, 16.200], ["M7", 111.080, 37.800], ["M7", 111.080, 59.400], ["M7", 111.080, 81.000],
    ["M7", 116.480, 16.200], ["M7", 116.480, 37.800], ["M7", 116.480, 59.400], ["M7", 116.480, 81.000],
    ["M7", 121.880, 16.200], ["M7", 121.880, 37.800], ["M7", 121.880, 59.400], ["M7", 121.880, 81.000],
    ["M7", 127.280, 16.200], ["M7", 127.280, 37.800], ["M7", 127.280, 59.400], ["M7", 127.280, 81.000],
    ["M7", 132.680, 16.200], ["M7", 132.680, 37.800], ["M7", 132.680, 59.400], ["M7", 132.680, 81.000],
    ["M7", 138.080, 16.200], ["M7", 138.080, 37.800], ["M7", 138.080, 59.400], ["M7", 138.080, 81.000],
    ["M7", 143.480, 16.200], ["M7", 143.480, 37.800], ["M7", 143.480, 59.400], ["M7", 143.480, 81.000],
    ["M7", 148.880, 16.200], ["M7", 148.880, 37.800], ["M7", 148.880, 59.400], ["M7", 148.880, 81.000],
    ["M7", 154.280, 16.200], ["M7", 154.280, 37.800], ["M7", 154.280, 59.400], ["M7", 154.280, 81.000],
    ["M7", 159.680, 16.200], ["M7", 159.680, 37.800], ["M7", 159.680, 59.400], ["M7", 159.680, 81.000],
    ["M7", 165.080, 16.200], ["M7", 165.080, 37.800], ["M7", 165.080, 59.400], ["M7", 165.080, 81.000],
    ["M7", 170.480, 16.200], ["M7", 170.480, 37.800], ["M7", 170.480, 59.400], ["M7", 170.480, 81.000],
    ["M7", 175.880, 16.200], ["M7", 175.880, 37.800], ["M7", 175.880, 59.400], ["M7", 175.880, 81.000],
    ["M7", 181.280, 16.200], ["M7", 181.280, 37.800], ["M7", 181.280, 59.400], ["M7", 181.280, 81.000],
    ["M7", 186.680, 16.200], ["M7", 186.680, 37.800], ["M7", 186.680, 59.400], ["M7", 186.680, 81.000],
    ["M7", 192.080, 16.200], ["M7", 192.080, 37.800], ["M7", 192.080, 59.400], ["M7", 192.080, 81.000],
]
