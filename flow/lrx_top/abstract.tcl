# lrx_top abstract: keep-out open on every layer, L-shaped outline

# keep-out: the placement blockage at the outline's northeast corner
set block [ord::get_db_block]
set die [$block getDieArea]
set keepout {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$keepout eq {}} {
    error "$block_name has no placement blockage at the northeast corner of its outline"
}

# the parts of a rectangle (database units) outside the keep-out
proc outside_keepout {rect keepout} {
    lassign $rect x0 y0 x1 y1
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x1 <= $kx0 || $x0 >= $kx1 || $y1 <= $ky0 || $y0 >= $ky1} {
        return [list $rect]
    }
    set pieces {}
    if {$y0 < $ky0} {
        lappend pieces [list $x0 $y0 $x1 $ky0]
    }
    if {$y1 > $ky1} {
        lappend pieces [list $x0 $ky1 $x1 $y1]
    }
    set bottom [expr {max($y0, $ky0)}]
    set top [expr {min($y1, $ky1)}]
    if {$x0 < $kx0} {
        lappend pieces [list $x0 $bottom $kx0 $top]
    }
    if {$x1 > $kx1} {
        lappend pieces [list $kx1 $bottom $x1 $top]
    }
    return $pieces
}

set units [$block getDbUnitsPerMicron]
proc microns {values} {
    lmap value $values {
        string trimright [string trimright [format %.3f [expr {$value / double($::units)}]] 0] .
    }
}
proc lef_rect {rect} {
    return "     RECT  [join [microns $rect]] ;"
}

# The OVERLAP layer gives the outline that the placer and the parent's checks read for a block, so the
# parent can place the temperature sensor in the square. Every obstruction is cut back to the L as well.
set lef $view_dir/$block_name.lef
set channel [open $lef]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set written {}
set in_obstructions 0
set sections 0
set cut 0
foreach line $lines {
    set word [string trim $line]
    if {$word eq "OBS"} {
        set in_obstructions 1
        incr sections
        lappend written $line "    LAYER OVERLAP ;"
        foreach piece [outside_keepout $outline $keepout] {
            lappend written [lef_rect $piece]
        }
        continue
    }
    if {$in_obstructions && $word eq "END"} {
        set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $word -> x0 y0 x1 y1]} {
        set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
        set pieces [outside_keepout $rect $keepout]
        if {$pieces ne [list $rect]} {
            incr cut
        }
        foreach piece $pieces {
            lappend written [lef_rect $piece]
        }
        continue
    } elseif {$in_obstructions && ![regexp {^LAYER\s+\S+\s*;$} $word]} {
        error "$lef: unexpected line in the obstructions: $line"
    }
    lappend written $line
}
if {$sections != 1} {
    error "$lef: $sections OBS sections, one expected"
}

set channel [open $lef w]
puts $channel [join $written \n]
close $channel
puts "abstract: keep-out ([join [microns $keepout] {, }]) um left open, $cut obstructions cut back to the L-shaped outline"
