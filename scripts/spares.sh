#!/bin/bash
# spare cells and revision tie pairs of the lane and the top, listed for a metal fix

set -eo pipefail
trap 'echo "spares: FAIL, stopped at line $LINENO"' ERR
cd "$(dirname "$0")/.."
work=build/ownchecks/spares
export FLOW_THREADS=1

fail() {
    echo "spares: FAIL, $*"
    exit 1
}

# The routed database of each level, the one that sign-off reads; LANE_ODB and TOP_ODB name another stage.
lane_odb=${LANE_ODB:-build/flow/lrx_lane/final.odb}
top_odb=${TOP_ODB:-build/flow/lrx_top/final.odb}
[ -f "$lane_odb" ] || fail "not run: no database $lane_odb"
[ -f "$top_odb" ] || fail "not run: no database $top_odb"
rm -rf $work
mkdir -p $work

failed=0
summary=""
for level in lrx_lane lrx_top; do
    odb=$lane_odb
    [ $level = lrx_top ] && odb=$top_odb
    BLOCK=$level ODB=$odb OUT=$work openroad -no_init -no_splash -exit -threads 1 scripts/spares.tcl \
        > $work/$level.log 2>&1 || true
    result=$(grep -E "^$level: " $work/$level.log || true)
    if [ -z "$result" ]; then
        echo "spares: $level gave no result (see $work/$level.log)"
        failed=1
        continue
    fi
    grep -E "^fault: " $work/$level.log | sed "s/^/$level /" || true
    echo "$result ($(basename $odb))"
    grep -q "faults$" <<< "$result" && failed=1
    summary="$summary, ${result/: / }"
done

[ $failed -eq 0 ] || fail "see $work"
echo "spares: PASS${summary}; lists in $work"
