#!/bin/bash
# build the top-level testbench once and run the named cases of tests/cases on it

set -eo pipefail
trap 'echo "run_cases: FAIL, stopped at line $LINENO"' ERR
cd "$(dirname "$0")/.."
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
work=${CASES_WORK:-build/cases}
threads=$(( ${FLOW_THREADS:-4} < 4 ? ${FLOW_THREADS:-4} : 4 ))

fail() {
    echo "run_cases: FAIL, $*"
    exit 1
}

[ $# -gt 0 ] || fail "no case named (usage: scripts/run_cases.sh CASE ...)"
for name in "$@"; do
    [ -f tests/cases/$name.program.hex ] || fail "no case $name in tests/cases"
done

# file lists of design.json; RTL_FILES replaces the design's list
rtl=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')} \
    || fail "no file list in design.json"
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
    || fail "no bench file list in design.json"
[ -n "$rtl" ] && [ -n "$bench" ] || fail "empty file list in design.json"

# SRAM models from the kit. The kit's cell models delay their inputs through specify blocks, which
# Verilator drops, so the three cells that the RTL places are modelled here from their Liberty functions.
rm -rf $work/obj
mkdir -p $work
cat > $work/cells.sv <<'EOF'
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
module sg13g2_tiehi (output wire L_HI);
  assign L_HI = 1'b1;
endmodule
module sg13g2_tielo (output wire L_LO);
  assign L_LO = 1'b0;
endmodule
EOF
sram=$kit/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $work/cells.sv"

# the sign-off bench's own Verilator options
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --Mdir $work/obj --cc --main --exe --prefix Vbench --top-module lrx_tb -o bench \
    --output-groups 4 --output-split-cfuncs 1000 -Itb -Irtl -I. $models $rtl $bench \
    > $work/build.log 2>&1 || fail "the bench does not build (see $work/build.log)"
make -s -C $work/obj -f Vbench.mk -j $threads OPT_FAST=-O1 OPT_GLOBAL=-O1 \
    >> $work/build.log 2>&1 || fail "the bench does not compile (see $work/build.log)"

# The verdict is the run's last line before Verilator's closing report.
failed=0
for name in "$@"; do
    $work/obj/bench +verilator+seed+1 +test=$name +period_ns=7.1428 > $work/$name.log 2>&1 || true
    last=$(grep -v -e '^- ' -e '^$' $work/$name.log | tail -n 1 || true)
    echo "$name: ${last:-no output} ($work/$name.log)"
    [ "$last" = "BENCH PASS" ] || failed=$((failed + 1))
done
[ $failed -eq 0 ] || fail "$failed of $# cases did not end with BENCH PASS"
echo "run_cases: PASS, $# cases"
