# lrx_lane sign-off configuration
include = "signoff/lrx_lane.limits.toml"
design = "designs/lrx_lane.json"

[files]
synth = "build/flow/lrx_lane/synth.v"
odb = "build/flow/lrx_lane/final.odb"
gds = "build/flow/lrx_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lrx_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrx_lane.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
