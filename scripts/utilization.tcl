# utilization of the whole receiver: standard cells of every level and the SRAMs over the top's core less the keep-out

proc open_database {path} {
    if {![file exists $path]} {
        puts "utilization: FAIL, no database $path"
        exit 1
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    return [[$database getChip] getBlock]
}

proc square_microns {block width height} {
    set units [expr {double([$block getDbUnitsPerMicron])}]
    return [expr {$width / $units * $height / $units}]
}

# Standard cells without fill and decap, and macros by master
proc areas {block} {
    set cells 0.0
    set macros [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [square_microns $block [$master getWidth] [$master getHeight]]
        if {[$master isBlock]} {
            dict lappend macros [$master getName] $area
        } elseif {![$master isFiller] && ![string match *decap* [$master getName]] && ![string match *fill* [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

set lane [open_database $::env(LANE_ODB)]
set top [open_database $::env(TOP_ODB)]
lassign [areas $lane] lane_cells lane_macros
lassign [areas $top] top_cells top_macros

set lane_srams 0.0
dict for {master list} $lane_macros {
    foreach area $list {
        set lane_srams [expr {$lane_srams + $area}]
    }
}
set lane_count 0
set top_srams 0.0
dict for {master list} $top_macros {
    if {$master eq [$lane getName]} {
        set lane_count [llength $list]
    } else {
        foreach area $list {
            set top_srams [expr {$top_srams + $area}]
        }
    }
}
if {$lane_count == 0} {
    puts "utilization: FAIL, the top holds no [$lane getName]"
    exit 1
}

# The keep-out is the placement blockage at the die's northeast corner, counted where it covers the core.
set core [$top getCoreArea]
set die [$top getDieArea]
set keepout 0.0
foreach blockage [$top getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        if {$width > 0 && $height > 0} {
            set keepout [square_microns $top $width $height]
        }
    }
}
if {$keepout == 0.0} {
    puts "utilization: FAIL, no keep-out blockage at the northeast corner of the top"
    exit 1
}

set core_area [square_microns $top [$core dx] [$core dy]]
set placed [expr {$lane_count * ($lane_cells + $lane_srams) + $top_cells + $top_srams}]
set utilization [expr {100.0 * $placed / ($core_area - $keepout)}]

puts [format "%-36s %14s" item um2]
puts [format "%-36s %14.0f" "cells of $lane_count lanes" [expr {$lane_count * $lane_cells}]]
puts [format "%-36s %14.0f" "SRAMs of $lane_count lanes" [expr {$lane_count * $lane_srams}]]
puts [format "%-36s %14.0f" "cells of the top" $top_cells]
puts [format "%-36s %14.0f" "SRAMs of the top" $top_srams]
puts [format "%-36s %14.0f" "placed" $placed]
puts [format "%-36s %14.0f" "core" $core_area]
puts [format "%-36s %14.0f" "keep-out in the core" $keepout]
puts [format "%-36s %13.1f%%" "utilization" $utilization]

set stages $::env(SOURCE)
if {$utilization <= 52.0} {
    puts [format "utilization: PASS, %.1f%% at most 52%% (%s)" $utilization $stages]
} else {
    puts [format "utilization: FAIL, %.1f%% over 52%% (%s)" $utilization $stages]
    exit 1
}
