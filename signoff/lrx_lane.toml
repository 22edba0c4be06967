# lrx_lane sign-off configuration
include = "signoff/lrx_lane.limits.toml"
design = "designs/lrx_lane.json"


# the kit's own standard-cell Liberty, the revision that the flow, the views and the flat check read
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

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

# PHY inputs: the top's 3.2 ns after rx_clkN at its pin, plus the top's port buffer
[[timing.port]]
name = ["rx_data*", "rx_marker", "rx_valid"]
modes = ["func"]
input_ns = [-0.2, 3.5]
against = "pin"

# core side: 4.2 ns of each core period belongs to the top (floorplan, Port budgets)
[[timing.port]]
name = ["core_rst_n", "mark_*", "cfg_*", "win_*", "stat_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# shift: 8 ns each way against the test clock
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

# the lane is tested where it stands, so the top's SRAMs are in its bench too
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# clock-domain crossings of the elastic buffer
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.read_gray", "u_elastic.read_pointer[5]", "u_elastic.slip_gray", "u_elastic.write_gray"]
reason = "Gray-coded pointers and slip count into two-flop synchronizers; the pointer's top bit is the same flop in binary and Gray code"

[[crossing]]
scheme = "qualified"
from = ["u_elastic.g_entry[*].entry_word"]
to = ["u_elastic.head_data", "u_elastic.head_marker"]
reason = "buffer entries are read only once the synchronized write pointer shows them written, and are not written again before the synchronized read pointer frees them"

# resets
[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset.reset_stage_reg"]
reason = "PHY reset pin into the rx reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.reset_stage_reg", "u_rx_reset.reset_stage_reg[1]"]
reason = "each domain's released reset is copied into the other domain through a two-flop synchronizer and used there as a synchronous clear"

# the hand-off views in the repository equal those that make rebuilds
[[rebuilt]]
committed = "views/lrx_lane/lrx_lane.lef"
built = "build/flow/lrx_lane/routed/lrx_lane.lef"

[[rebuilt]]
committed = "views/lrx_lane/lrx_lane_*.lib"
built = "build/flow/lrx_lane/routed/lrx_lane_*.lib"

# power and drop at the operating point: all four lanes streaming at full rate (the lane_clock run), in the
# window from the end of the configuration (55.2 us) to the last shot (1,693.9 us)
[power]
workload = "test=lane_clock"
from_ns = 60000
to_ns = 1690000
