# extracted parasitics, one SPEF a corner

# One extraction serves every corner. Sign-off scales the extracted capacitance by corner in the SPEF's
# C_UNIT (slow 1.12, typ 1, fast 0.88), so the slow SPEF from write_extracted_spef is copied with the
# other corners' factors. Hold at the fast corner would otherwise be timed on the slow corner's loads.
proc write_corner_spefs {prefix corners} {
    set capacitance_units {slow 1.12 typ 1 fast 0.88}

    # The cut resistances are those of the kit's technology LEF, as sign-off sets them
    # before it extracts. set_layer_parasitics leaves the estimates' values, ten times lower, in the database.
    set tech [ord::get_db_tech]
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [$tech findLayer $layer] setResistance $ohms
    }

    set slow_spef ${prefix}_slow.spef
    write_extracted_spef $slow_spef
    set channel [open $slow_spef]
    set text [read $channel]
    close $channel

    foreach corner $corners {
        if {$corner eq "slow"} {
            continue
        }
        set unit [dict get $capacitance_units $corner]
        if {[regsub -line {^\*C_UNIT 1\.12 PF$} $text "*C_UNIT $unit PF" corner_text] != 1} {
            error "$slow_spef: no C_UNIT line of 1.12 PF"
        }
        set channel [open ${prefix}_$corner.spef w]
        puts -nonewline $channel $corner_text
        close $channel
    }
}

# A routed stage's row of the runs table, on that stage's own extraction, so that it reads what sign-off
# reads. In run top-21 the last ECO round's row, on placement estimates, read -0.373 ns where sign-off
# read +0.226 ns on the same layout. The database is written first, since extraction drops the router's
# patches. The SPEFs serve the next ECO round too.
proc save_routed_stage {stage extra} {
    global block_dir
    write_db $block_dir/$stage.odb
    write_corner_spefs $block_dir/$stage {slow fast}
    read_spef -corner slow $block_dir/${stage}_slow.spef
    read_spef -corner fast $block_dir/${stage}_fast.spef
    write_figures $stage $extra
}
