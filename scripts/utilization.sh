#!/bin/bash
# utilization of the receiver from the routed databases of the lane and the top

set -eo pipefail
trap 'echo "utilization: FAIL, stopped at line $LINENO"' ERR
cd "$(dirname "$0")/.."
work=build/ownchecks/utilization
mkdir -p $work

# The routed database of each level, the one that sign-off reads; LANE_ODB and TOP_ODB name another stage.
lane_odb=${LANE_ODB:-build/flow/lrx_lane/final.odb}
top_odb=${TOP_ODB:-build/flow/lrx_top/final.odb}
if [ ! -f "$lane_odb" ] || [ ! -f "$top_odb" ]; then
    echo "utilization: FAIL, not run: no database $lane_odb or $top_odb"
    exit 1
fi
cp "$lane_odb" $work/lrx_lane.odb
cp "$top_odb" $work/lrx_top.odb

LANE_ODB=$work/lrx_lane.odb TOP_ODB=$work/lrx_top.odb SOURCE="lane $lane_odb, top $top_odb" \
    openroad -no_init -no_splash -exit -threads 1 scripts/utilization.tcl > $work/utilization.log 2>&1 || true
sed -n '/^item/,/^utilization /p' $work/utilization.log
grep "^utilization: " $work/utilization.log || { echo "utilization: FAIL, no result (see $work/utilization.log)"; exit 1; }
grep -q "^utilization: PASS" $work/utilization.log || exit 1
