#!/bin/bash
# utilization of the receiver from the latest databases of the lane and the top

set -eo pipefail
trap 'echo "utilization: FAIL, stopped at line $LINENO"' ERR
cd "$(dirname "$0")/.."
work=build/ownchecks/utilization
mkdir -p $work

# The newest database of a level, since a later stage left from an earlier run can be stale.
latest() {
    ls -t build/flow/$1/{final,6_3_eco,6_2_route,6_1_groute,5_cts,4_place}.odb 2>/dev/null | head -1 || true
}

lane_odb=${LANE_ODB:-$(latest lrx_lane)}
top_odb=${TOP_ODB:-$(latest lrx_top)}
if [ ! -f "$lane_odb" ] || [ ! -f "$top_odb" ]; then
    echo "utilization: FAIL, no placed database of lrx_lane or lrx_top"
    exit 1
fi
cp "$lane_odb" $work/lrx_lane.odb
cp "$top_odb" $work/lrx_top.odb

LANE_ODB=$work/lrx_lane.odb TOP_ODB=$work/lrx_top.odb SOURCE="lane $lane_odb, top $top_odb" \
    openroad -no_init -no_splash -exit -threads 1 scripts/utilization.tcl > $work/utilization.log 2>&1 || true
sed -n '/^item/,/^utilization /p' $work/utilization.log
grep "^utilization: " $work/utilization.log || { echo "utilization: FAIL, no result (see $work/utilization.log)"; exit 1; }
grep -q "^utilization: PASS" $work/utilization.log || exit 1
