#!/bin/bash
# leakage of each level at the slow, typical and fast corners, from the routed databases

set -eo pipefail
trap 'echo "leakage: FAIL, stopped at line $LINENO"' ERR
cd "$(dirname "$0")/.."
work=build/ownchecks/leakage
mkdir -p $work

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
lane_odb=${LANE_ODB:-build/flow/lrx_lane/final.odb}
top_odb=${TOP_ODB:-build/flow/lrx_top/final.odb}
for odb in "$lane_odb" "$top_odb"; do
    [ -f "$odb" ] || { echo "leakage: FAIL, not run: no database $odb"; exit 1; }
done

# The SRAM corners of the kit are named for -55 C at the fast end.
declare -A sram_corner=([slow_1p08V_125C]=slow_1p08V_125C [typ_1p20V_25C]=typ_1p20V_25C [fast_1p32V_m40C]=fast_1p32V_m55C)
declare -A lane_view=([slow_1p08V_125C]=slow [typ_1p20V_25C]=typ [fast_1p32V_m40C]=fast)
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    libs="$cells/sg13g2_stdcell_$corner.lib"
    for sram in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
        libs="$libs $srams/${sram}_${sram_corner[$corner]}.lib"
    done
    ODB=$lane_odb LIBS="$libs" CORNER=$corner \
        openroad -no_init -no_splash -exit -threads 1 scripts/leakage.tcl > $work/lrx_lane_$corner.log 2>&1 || true
    # The lane's timing view states no leakage, so the top's figure is its own cells and SRAMs.
    ODB=$top_odb LIBS="$libs build/flow/lrx_lane/routed/lrx_lane_${lane_view[$corner]}.lib" CORNER=$corner \
        openroad -no_init -no_splash -exit -threads 1 scripts/leakage.tcl > $work/lrx_top_$corner.log 2>&1 || true
done

failed=0
for log in $work/*.log; do
    line=$(grep "^leakage " $log || true)
    if [ -z "$line" ]; then
        grep "^leakage: FAIL" $log || echo "leakage: FAIL, no figure in $log"
        failed=1
    else
        echo "$line"
    fi
done
[ $failed -eq 0 ]

# the block: the top's own cells and four lanes
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    lane=$(awk '/^leakage /{print $4}' $work/lrx_lane_$corner.log)
    top=$(awk '/^leakage /{print $4}' $work/lrx_top_$corner.log)
    awk -v c=$corner -v l=$lane -v t=$top 'BEGIN{printf "leakage block %s %.4f mW (top %.4f + 4 x lane %.4f)\n", c, t + 4 * l, t, l}'
done
echo "leakage: done"
