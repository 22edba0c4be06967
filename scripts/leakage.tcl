# Leakage of one level's routed database at one corner, summed over its own instances
# Environment: ODB, LIBS (Liberty files of the corner), CORNER (its name, for the report)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)

set scene [sta::cmd_scene]
set total 0.0
set cells 0
set unpriced {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} {
        lappend unpriced $cell
        continue
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage
    set total [expr {$total + $leakage}]
    incr cells
}

# Filler and tap cells without Liberty draw nothing; anything else without a view stops the count.
foreach cell [lsort -unique $unpriced] {
    if {![string match sg13g2_fill* $cell] && ![string match sg13g2_decap* $cell]} {
        puts "leakage: FAIL, $cell has no Liberty view"
        exit 1
    }
}
puts [format "leakage %s %s %.4f mW over %d cells" [[ord::get_db_block] getName] $::env(CORNER) [expr {$total * 1e3}] $cells]
