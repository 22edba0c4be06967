#!/bin/bash
# Gray bus datapath delay and bit-to-bit spread in the lane and at the top, at the slow and fast corners

set -eo pipefail
trap 'echo "gray_spread: FAIL, stopped at line $LINENO"' ERR
cd "$(dirname "$0")/.."
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
work=build/ownchecks/gray_spread
threads=$(( ${FLOW_THREADS:-4} < 4 ? ${FLOW_THREADS:-4} : 4 ))
openroad="openroad -no_init -no_splash -exit -threads $threads"
rm -rf $work
mkdir -p $work

fail() {
    echo "gray_spread: FAIL, $*"
    exit 1
}

# The routed database is read with the parasitics that sign-off extracted from it at each corner, or before a
# sign-off run with the flow's own extraction. Until it exists, the database with clock trees is read with
# placement parasitics.
source_of() {
    local level=$1
    local odb=${2:-}
    if [ -n "$odb" ]; then
        echo "$odb placement"
    elif [ -f build/flow/$level/final.odb ] && [ build/flow/$level/final.odb -nt build/flow/$level/5_cts.odb ]; then
        echo "build/flow/$level/final.odb extracted"
    elif [ -f build/flow/$level/5_cts.odb ]; then
        echo "build/flow/$level/5_cts.odb placement"
    fi
}

failures=0
lane_buses=0
top_buses=0
for level in lrx_lane lrx_top; do
    if [ $level = lrx_lane ]; then
        read -r odb parasitics <<< "$(source_of $level "${LANE_ODB:-}")"
    else
        read -r odb parasitics <<< "$(source_of $level "${TOP_ODB:-}")"
    fi
    [ -f "$odb" ] || fail "no database of $level with clock trees"
    mkdir -p $work/$level
    cp "$odb" $work/$level/level.odb
    if [ $level = lrx_top ]; then
        cp build/flow/lrx_lane/lrx_lane_slow.lib build/flow/lrx_lane/lrx_lane_fast.lib $work/$level/ \
            || fail "no timing views of lrx_lane"
    fi
    for corner in slow fast; do
        spef=""
        if [ $parasitics = extracted ]; then
            spef=$(ls build/signoff/$level/parasitics/*${corner}*.spef 2>/dev/null | head -1 || true)
            if [ -z "$spef" ] && [ -f build/flow/$level/final.spef ]; then
                spef=build/flow/$level/final.spef
            fi
            [ -f "$spef" ] || fail "$level is routed but has no extracted parasitics at the $corner corner"
        fi
        log=$work/$level/$corner.log
        status=0
        CORNER=$corner ODB=$work/$level/level.odb SDC=constraints/$level.func.sdc SPEF=$spef \
            $openroad scripts/gray_spread.tcl > $log 2>&1 || status=$?
        grep -q "^corner $corner:" $log || fail "$level at the $corner corner did not finish (see $log)"
        {
            echo "$level, $corner corner, $(basename $odb) with $parasitics parasitics ${spef:+from $spef}"
            sed -n '/^bus /,/^corner /p' $log
            echo
        } >> $work/report.txt
        if [ $status -ne 0 ]; then
            failures=$((failures + 1))
        fi
        buses=$(sed -n "s/^corner $corner: \([0-9]*\) Gray buses.*/\1/p" $log)
        if [ $level = lrx_lane ]; then
            lane_buses=$buses
            lane_source="$(basename $odb) with $parasitics parasitics${spef:+ from $spef}"
        else
            top_buses=$buses
        fi
    done
done

cat $work/report.txt
[ "$lane_buses" -gt 0 ] || fail "no Gray bus found in lrx_lane"
[ $failures -eq 0 ] || fail "$failures level and corner runs over a limit (datapath over one destination period or spread over 1.0 ns)"
worst=$(awk '$NF == "pass" { if ($7 > s) s = $7; if ($5 > d) d = $5 } END { printf "spread %.3f ns with OCV, datapath %.3f ns", s, d }' $work/report.txt)
echo "gray_spread: PASS, $lane_buses Gray buses in lrx_lane and $top_buses at the top, worst $worst at the slow and fast corners, lane on $lane_source"
