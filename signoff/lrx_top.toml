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
