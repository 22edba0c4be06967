#!/bin/bash
# four-state run of lrx_top's RTL in Icarus: no control output unknown after reset

set -eo pipefail
trap 'echo "four_state: FAIL, stopped at line $LINENO"' ERR
cd "$(dirname "$0")/.."
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
work=build/ownchecks/four_state
mkdir -p $work

fail() {
    echo "four_state: FAIL, $*"
    exit 1
}

rtl=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')} \
    || fail "no file list in design.json"
[ -n "$rtl" ] || fail "no file list in design.json"

sram=$kit/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# The clock gate comes from the kit's cell models, read as a library.
iverilog -g2012 -DFUNCTIONAL -s four_state_bench -o $work/four_state.vvp scripts/four_state_bench.sv $rtl $models \
    -l $kit/sg13g2_stdcell/verilog/sg13g2_udp.v -l $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    > $work/iverilog.log 2>&1 || fail "the RTL does not build (see $work/iverilog.log)"
vvp -n $work/four_state.vvp > $work/sim.log 2>&1 || fail "the simulation stopped (see $work/sim.log)"
grep -v '\$finish' $work/sim.log || true
grep -q "^FOUR STATE PASS" $work/sim.log || fail "$(grep -E '^FOUR STATE' $work/sim.log || echo "no verdict in $work/sim.log")"
echo "four_state: PASS, $(grep '^FOUR STATE PASS' $work/sim.log | sed 's/^FOUR STATE PASS: //')"
