# lrx_lane power on the bench's workload run, for the block's workload figure (make power-workload)
include = "signoff/lrx_lane.limits.toml"
design = "designs/lrx_lane.json"

# Only what the power check reads is repeated from signoff/lrx_lane.toml, because an including file
# cannot change the [power] table of the file that it includes.
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[files]
odb = "build/flow/lrx_lane/final.odb"

[[mode]]
name = "func"
sdc = ["constraints/lrx_lane.func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace every flip-flop after the floorplan, and the chains are stitched after global placement"

# the whole workload run, in which each lane receives a word in 2.6% of its rx cycles
[power]
workload = "test=workload"
