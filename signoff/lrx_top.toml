# lrx_top sign-off configuration
include = "signoff/lrx_top.limits.toml"
design = "design.json"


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
synth = "build/flow/lrx_top/synth.v"
odb = "build/flow/lrx_top/final.odb"
gds = "build/flow/lrx_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lrx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrx_top.shift.sdc"]

# the deskew control's pairing cases, which also run under make pairing, because design.json's bench already
# has the twelve runs allowed
[[extra_bench]]
top = "lrx_tb"
files = ["tb/lrx_tb_clock.sv", "tb/lrx_tb_phy.sv", "tb/lrx_tb_apb.sv", "tb/lrx_tb_monitor.sv", "tb/lrx_tb.sv"]
timescale = "1ns/1ps"
defines = ["FUNCTIONAL"]
plusargs = ["+test=pairing_enable", "+test=pairing_arm", "+test=pairing_late", "+test=pairing_fault", "+test=pairing_twice",
            "+test=pairing_enable_late"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the hardened lane partition
[[macro]]
name = "lrx_lane"
lef = "build/flow/lrx_lane/routed/lrx_lane.lef"
gds = "build/flow/lrx_lane/final.gds"
lib = { slow = "build/flow/lrx_lane/routed/lrx_lane_slow.lib", typical = "build/flow/lrx_lane/routed/lrx_lane_typ.lib", fast = "build/flow/lrx_lane/routed/lrx_lane_fast.lib" }

# the block's power at the operating point (the lane_clock run) at the typical corner, each lane at its own
# run's figure: 92% of release 1.3's 194.03 mW, rounded down
[[goal]]
figure = "power_mw"
max = 178.5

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

# APB bits that carry nothing
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word-accessed, so paddr[1:0] is ignored, and no register has a field above bit 23"

[[allow]]
what = "constant_output"
names = ["prdata[24]", "prdata[25]", "prdata[26]", "prdata[27]", "prdata[28]", "prdata[29]", "prdata[30]", "prdata[31]"]
reason = "no register has a field above bit 23, so these read bits are always 0"

# clock-domain crossings of the register file
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ack_n_c", "u_apb_regs.event_ack_n_p", "u_apb_regs.event_req_c", "u_apb_regs.req_p"]
reason = "request and acknowledge of the two handshakes between pclk and core_clk, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.payload_write", "u_apb_regs.payload_data", "u_apb_regs.payload_index"]
to = ["u_apb_regs.op_write", "u_apb_regs.op_wdata", "u_apb_regs.op_index"]
reason = "held request payload, taken on core_clk only when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.rdata_c"]
to = ["u_apb_regs.prdata_q"]
reason = "held read data, taken on pclk only when the synchronized acknowledge toggles"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.event_data_c"]
to = ["u_apb_regs.event_data_p"]
reason = "held status events, taken on pclk only when the synchronized event request toggles"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.reset_stage_reg"]
reason = "core reset pin into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.reset_stage_reg"]
reason = "APB reset pin into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_pipe.reset_stage_reg"]
reason = "the core's released reset is copied into the pclk domain through a two-flop synchronizer and used there as a synchronous clear"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
to = ["u_lane*.rx_rst_n"]
reason = "each PHY reset goes straight to its lane, which synchronizes it inside the partition; the lane's own run checks that synchronizer"

# Synthesis ties bit 9 of the E-step's seed to 1, since every seed of the reciprocal table lies between 514
# and 1020, and recodes the low five bits of the second multiplier's sum row without their names. What
# they feed (estimate, scaled_high, the product) is checked by the bench and the random gate-level runs.
[[retimed]]
registers = ["u_fitter.u_em.sum_seed[9]", "u_fitter.u_em.u_mult_2.sum_row[0]", "u_fitter.u_em.u_mult_2.sum_row[1]",
    "u_fitter.u_em.u_mult_2.sum_row[2]", "u_fitter.u_em.u_mult_2.sum_row[3]", "u_fitter.u_em.u_mult_2.sum_row[4]"]
reason = "synthesis ties sum_seed[9] to its constant 1 and recodes u_mult_2.sum_row[4:0] under other names"

# the hand-off views in the repository equal those that make rebuilds
[[rebuilt]]
committed = "views/lrx_top/lrx_top.lef"
built = "build/flow/lrx_top/routed/lrx_top.lef"

[[rebuilt]]
committed = "views/lrx_top/lrx_top_*.lib"
built = "build/flow/lrx_top/routed/lrx_top_*.lib"

# power and drop at the operating point: all four lanes streaming at full rate (the lane_clock run), in the
# window from the end of the configuration (55.2 us) to the last shot (1,693.9 us)
[power]
workload = "test=lane_clock"
from_ns = 60000
to_ns = 1690000
