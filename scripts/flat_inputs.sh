# Inputs of the flat checks, under fixed names in $inputs: the netlists and parasitics that sign-off wrote from
# the routed databases, or with STAGE set, views of that stage's databases with placement parasitics.

inputs=$work/inputs
rm -rf $inputs
mkdir -p $inputs

if [ -z "${STAGE:-}" ]; then
    signoff_dir=${SIGNOFF_DIR:-build/signoff}
    source_note="routed"
    for level in lrx_lane lrx_top; do
        if [ -f $signoff_dir/$level/layout/final.v ]; then
            ln -s "$(realpath $signoff_dir/$level/layout/final.v)" $inputs/$level.v
            for corner in slow fast; do
                spef=$(ls $signoff_dir/$level/parasitics/*${corner}*.spef 2>/dev/null | head -1 || true)
                [ -f "$spef" ] || fail "not run: no extracted parasitics of $level at the $corner corner"
                ln -s "$(realpath $spef)" $inputs/$level.$corner.spef
            done
            source_note="$source_note, $level extracted by sign-off"

        # Before a sign-off run, the flow's own SPEF of each corner serves.
        elif [ build/flow/$level/final.odb -nt build/flow/$level/5_cts.odb ]; then
            cp build/flow/$level/final.odb $inputs/$level.odb
            echo "read_db $inputs/$level.odb; write_verilog $inputs/$level.v" > $inputs/$level.netlist.tcl
            openroad -no_init -no_splash -exit -threads 1 $inputs/$level.netlist.tcl > $inputs/$level.netlist.log 2>&1 \
                || fail "no netlist from build/flow/$level/final.odb"
            for corner in slow fast; do
                spef=build/flow/$level/final_$corner.spef
                [ -f $spef ] || fail "not run: no extracted parasitics of $level at the $corner corner ($spef)"
                ln -s "$(realpath $spef)" $inputs/$level.$corner.spef
            done
            source_note="$source_note, $level extracted by the flow"
        else
            fail "not run: no routed netlist of $level"
        fi
    done
else
    source_note="estimate on $STAGE.odb with placement parasitics, not routed"
    for level in lrx_lane lrx_top; do
        [ -f build/flow/$level/$STAGE.odb ] || fail "no $STAGE.odb of $level"
        cp build/flow/$level/$STAGE.odb $inputs/$level.odb
    done
    cp build/flow/lrx_lane/lrx_lane_slow.lib build/flow/lrx_lane/lrx_lane_fast.lib $inputs/ || fail "no timing views of lrx_lane"
    threads=$(( ${FLOW_THREADS:-4} < 4 ? ${FLOW_THREADS:-4} : 4 ))
    for level in lrx_lane lrx_top; do
        for corner in slow fast; do
            LEVEL=$level CORNER=$corner OUT=$inputs openroad -no_init -no_splash -exit -threads $threads \
                scripts/flat_views.tcl > $inputs/$level.$corner.log 2>&1 \
                || fail "no views of $level at the $corner corner (see $inputs/$level.$corner.log)"
        done
    done
fi
