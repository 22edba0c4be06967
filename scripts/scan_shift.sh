#!/bin/bash
# scan shift through every chain of the lane and of the top with its four lanes

set -eo pipefail
trap 'echo "scan_shift: FAIL, stopped at line $LINENO"' ERR
cd "$(dirname "$0")/.."
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
work=build/ownchecks/scan
threads=$(( ${FLOW_THREADS:-4} < 4 ? ${FLOW_THREADS:-4} : 4 ))
openroad="openroad -no_init -no_splash -exit -threads $threads"

fail() {
    echo "scan_shift: FAIL, $*"
    exit 1
}

# The routed database of each level, the one that sign-off reads; LANE_ODB and TOP_ODB name another stage.
lane_odb=${LANE_ODB:-build/flow/lrx_lane/final.odb}
top_odb=${TOP_ODB:-build/flow/lrx_top/final.odb}
[ -f "$lane_odb" ] || fail "not run: no database $lane_odb"
[ -f "$top_odb" ] || fail "not run: no database $top_odb"
rm -rf $work
mkdir -p $work/lrx_lane $work/lrx_top
cp "$lane_odb" $work/lrx_lane/level.odb
cp "$top_odb" $work/lrx_top/level.odb

# cell models from Liberty, and SRAMs as empty boxes, since shift never reads them
sram_libs=""
for macro in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
    sram_libs="$sram_libs read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib;"
done
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
    > $work/yosys.log 2>&1 || fail "cell models (see $work/yosys.log)"
yosys -q -p "$sram_libs write_verilog -noattr -blackboxes $work/srams.v" >> $work/yosys.log 2>&1 || fail "SRAM boxes (see $work/yosys.log)"

simulate() {
    local level=$1
    shift
    local dir=$work/$level
    local chains longest
    chains=$(wc -l < $dir/chains.txt)
    longest=$(awk 'BEGIN { m = 0 } $2 > m { m = $2 } END { print m }' $dir/chains.txt)
    verilator --binary --timing -j $threads --top-module scan_shift_bench -GCHAINS=$chains -GLONGEST=$longest \
        --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        --Mdir $dir/obj -o scan_shift \
        $work/cells.v $work/srams.v scripts/scan_shift_cells.v "$@" $dir/dut.sv scripts/scan_shift_bench.sv \
        > $dir/verilator.log 2>&1 || fail "$level does not build (see $dir/verilator.log)"
    $dir/obj/scan_shift +chains=$dir/chains.txt +verilator+rand+reset+2 +verilator+seed+11 > $dir/sim.log 2>&1 || true
    sed "s/^/$level /" $dir/sim.log | grep -E 'chain|SCAN' || true
    grep -q "^SCAN PASS" $dir/sim.log || fail "$level: $(grep -E '^SCAN' $dir/sim.log || echo 'the simulation stopped (see '$dir/sim.log')')"
}

# lane
OUT=$work/lrx_lane ODB=$work/lrx_lane/level.odb $openroad scripts/scan_shift.tcl > $work/lrx_lane/trace.log 2>&1 \
    || fail "lrx_lane trace: $(grep -E '^chain .*(open|continuations|twice|ends)|^off|on no chain|no scan flop|ERROR' $work/lrx_lane/trace.log | head -3 | tr '\n' ' ')"
simulate lrx_lane $work/lrx_lane/netlist.v

# top, with the lane's netlist in each of its four places
OUT=$work/lrx_top ODB=$work/lrx_top/level.odb PARTITION_CHAINS="lrx_lane $work/lrx_lane/chains.txt" \
    $openroad scripts/scan_shift.tcl > $work/lrx_top/trace.log 2>&1 \
    || fail "lrx_top trace: $(grep -E '^chain .*(open|continuations|twice|ends)|^off|on no chain|no scan flop|ERROR' $work/lrx_top/trace.log | head -3 | tr '\n' ' ')"
simulate lrx_top $work/lrx_top/netlist.v $work/lrx_lane/netlist.v

lane_flops=$(awk '{ n += $2 } END { print n }' $work/lrx_lane/chains.txt)
top_flops=$(awk '{ n += $2 } END { print n }' $work/lrx_top/chains.txt)
lane_spares=$(sed -n 's/^trace: .*, \([0-9]*\) spare flops apart$/\1/p' $work/lrx_lane/trace.log)
top_spares=$(sed -n 's/^trace: .*, \([0-9]*\) spare flops apart$/\1/p' $work/lrx_top/trace.log)
[ -n "$lane_spares" ] && [ -n "$top_spares" ] || fail "no count of spare flops in the traces"
echo "scan_shift: PASS, lrx_lane $(wc -l < $work/lrx_lane/chains.txt) chains ($lane_flops flops, $(basename $lane_odb)) and lrx_top $(wc -l < $work/lrx_top/chains.txt) chains ($top_flops flops with the lanes, $(basename $top_odb)) shift 0011 and a random stretch intact; spare flops apart: $lane_spares in the lane, $top_spares at the top"
