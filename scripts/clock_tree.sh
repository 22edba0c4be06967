#!/bin/bash
# core and receive clock insertion and skew, flat across both levels, at the slow and fast corners

set -eo pipefail
trap 'echo "clock_tree: FAIL, stopped at line $LINENO"' ERR
cd "$(dirname "$0")/.."
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
work=build/ownchecks/clock_tree

fail() {
    echo "clock_tree: FAIL, $*"
    exit 1
}

source scripts/flat_inputs.sh

faults=0
rm -f $work/report.txt
for corner in slow fast; do
    log=$work/$corner.log
    MODE=func CORNER=$corner LANE_NETLIST=$inputs/lrx_lane.v TOP_NETLIST=$inputs/lrx_top.v \
        LANE_SPEF=$inputs/lrx_lane.$corner.spef TOP_SPEF=$inputs/lrx_top.$corner.spef \
        sta -no_init -no_splash -exit scripts/clock_tree.tcl > $log 2>&1 || true
    count=$(sed -n "s/^clock tree $corner: \([0-9]*\) faults/\1/p" $log)
    [ -n "$count" ] || fail "the $corner corner did not finish (see $log)"
    {
        echo "$corner corner ($source_note)"
        sed -n '/^clock  /,/^clock tree /p' $log
        echo
    } >> $work/report.txt
    faults=$((faults + count))
done

cat $work/report.txt
summary=$(awk '
    /^core_clk  u_lane/ { if ($5 > insertion) insertion = $5; if ($6 > lane_skew) lane_skew = $6 }
    $2 == "all" && $3 == "levels" { if ($7 > skew) skew = $7 }
    /^rx_clk/ { if ($5 > rx_insertion) rx_insertion = $5; if ($6 > rx_skew) rx_skew = $6 }
    END { printf "core insertion %.3f ns, skew %.3f ns in a lane and %.3f ns across the hierarchy, rx insertion %.3f ns and skew %.3f ns, worst of both corners", insertion, lane_skew, skew, rx_insertion, rx_skew }
' $work/report.txt)
[ $faults -eq 0 ] || fail "$faults rows over a limit: $summary ($source_note)"
echo "clock_tree: PASS, $summary ($source_note)"
