#!/bin/bash
# flat timing of the receiver across both levels, each mode at the slow and fast corners

set -eo pipefail
trap 'echo "flat_timing: FAIL, stopped at line $LINENO"' ERR
cd "$(dirname "$0")/.."
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
work=build/ownchecks/flat_timing

fail() {
    echo "flat_timing: FAIL, $*"
    exit 1
}

source scripts/flat_inputs.sh

misses=0
rm -f $work/summary.txt
for mode in func shift; do
    for corner in slow fast; do
        log=$work/$mode.$corner.log
        MODE=$mode CORNER=$corner LANE_NETLIST=$inputs/lrx_lane.v TOP_NETLIST=$inputs/lrx_top.v \
            LANE_SPEF=$inputs/lrx_lane.$corner.spef TOP_SPEF=$inputs/lrx_top.$corner.spef \
            sta -no_init -no_splash -exit scripts/flat_timing.tcl > $log 2>&1 || true
        line=$(grep "^flat $mode $corner:" $log) || fail "$mode at the $corner corner did not finish (see $log)"
        echo "$line" | tee -a $work/summary.txt
        read -r setup hold <<< "$(echo "$line" | sed 's/.*setup WNS \([-0-9.]*\) ns.*hold WNS \([-0-9.]*\) ns/\1 \2/')"
        if awk "BEGIN { exit !($setup < 0 || $hold < 0) }"; then
            misses=$((misses + 1))
        fi
    done
done

worst=$(awk '{ gsub(",", ""); s = $6; h = $13; if (NR == 1 || s < ws) ws = s; if (NR == 1 || h < wh) wh = h } END { printf "setup WNS %.3f ns, hold WNS %.3f ns", ws, wh }' $work/summary.txt)
[ $misses -eq 0 ] || fail "$misses of 4 mode and corner runs have negative slack, worst $worst ($source_note)"
echo "flat_timing: PASS, worst $worst over func and shift at the slow and fast corners ($source_note)"
