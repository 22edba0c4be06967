# lrx_top sign-off configuration
include = "signoff/lrx_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/lrx_top/synth.v"
odb = "build/flow/lrx_top/final.odb"
gds = "build/flow/lrx_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lrx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrx_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the hardened lane partition
[[macro]]
name = "lrx_lane"
lef = "build/flow/lrx_lane/lrx_lane.lef"
gds = "build/flow/lrx_lane/final.gds"
lib = { slow = "build/flow/lrx_lane/lrx_lane_slow.lib", typical = "build/flow/lrx_lane/lrx_lane_typ.lib", fast = "build/flow/lrx_lane/lrx_lane_fast.lib" }

# scan pins carry nothing in the functional mode; 1 ns leaves the long wires to the lanes' test pins
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace every flip-flop after the floorplan, and the chains are stitched after global placement"
