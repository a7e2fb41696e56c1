# Macro strips and the detour a route takes around them
# Metal1 to Metal4 are blocked over the macros and Metal5 runs east-west, so
# no wire crosses a strip north to south (Design Plan, section Floorplan).
# A net between two points on opposite sides of a strip must go round its
# end or through a gap between its macros, while the estimates before global
# routing draw it straight across.

# Strips as {ylo yhi {{xlo xhi} ...}} in database units, macros with their halo
proc strip_setup {} {
    set block [ord::get_db_block]
    set halo [expr {round($::MACRO_HALO * [$block getDbUnitsPerMicron])}]
    set strips [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set key [$box yMin]
        dict lappend strips $key [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] \
            [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
    }
    set ::strip_list {}
    dict for {key macros} $strips {
        set ylo [tcl::mathfunc::min {*}[lmap m $macros {lindex $m 2}]]
        set yhi [tcl::mathfunc::max {*}[lmap m $macros {lindex $m 3}]]
        # A gap narrower than STRIP_GAP_OPEN (the 14 um gaps in S1, S3 and S4)
        # is taken as closed: the macros' pin and supply shapes leave it few
        # tracks, and the router took clock nets round the strip instead.
        set spans {}
        foreach span [lsort -integer -index 0 [lmap m $macros {lrange $m 0 1}]] {
            lassign $span lo hi
            if {[llength $spans] && $lo - [lindex $spans end 1] < $::STRIP_GAP_OPEN * [$block getDbUnitsPerMicron]} {
                lset spans end 1 [expr {max($hi, [lindex $spans end 1])}]
            } else {
                lappend spans $span
            }
        }
        lappend ::strip_list [list $ylo $yhi $spans]
    }
}

# Extra length (database units) of a route from one point to another that
# must pass round the strips lying between them
proc strip_detour {x1 y1 x2 y2} {
    set detour 0
    foreach strip $::strip_list {
        set detour [expr {$detour + [strip_detour_one $strip $x1 $y1 $x2 $y2]}]
    }
    return $detour
}

# The detour round one strip. A macro pin lies within its strip's rows and
# counts as on the nearer side. A strip flush with the core's east edge can
# only be passed at its west end or through an open gap.
proc strip_detour_one {strip x1 y1 x2 y2} {
    lassign $strip ylo yhi spans
    set sides {}
    foreach y [list $y1 $y2] {
        lappend sides [expr {$y - $ylo < $yhi - $y ? "south" : "north"}]
    }
    if {[lindex $sides 0] eq [lindex $sides 1]} {
        return 0
    }
    set xa [expr {min($x1, $x2)}]
    set xb [expr {max($x1, $x2)}]
    set core_east [[[ord::get_db_block] getCoreArea] xMax]
    foreach span $spans {
        lassign $span lo hi
        if {$lo <= $xa && $hi >= $xb} {
            set east [expr {$hi >= $core_east ? 1e12 : $hi - $xb}]
            return [expr {2 * min($xa - $lo, $east)}]
        }
    }
    return 0
}

# The first strip whose detour lies between two points, as {ylo yhi}
proc strip_between {x1 y1 x2 y2} {
    foreach strip $::strip_list {
        lassign $strip ylo yhi
        if {[strip_detour_one $strip $x1 $y1 $x2 $y2] > 0} {
            return [list $ylo $yhi]
        }
    }
    return ""
}

# Where a route between two points turns round the first strip between
# them: beside the end of the macro span that holds both, at the strip's
# middle row, 10 um clear of the halo
proc strip_corner {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set margin [expr {10 * [$block getDbUnitsPerMicron]}]
    set xa [expr {min($x1, $x2)}]
    set xb [expr {max($x1, $x2)}]
    set core_east [[$block getCoreArea] xMax]
    foreach strip $::strip_list {
        if {[strip_detour_one $strip $x1 $y1 $x2 $y2] == 0} continue
        lassign $strip ylo yhi spans
        set y [expr {($ylo + $yhi) / 2}]
        foreach span $spans {
            lassign $span lo hi
            if {$lo <= $xa && $hi >= $xb} {
                if {$hi < $core_east && $hi - $xb < $xa - $lo} {
                    return [list [expr {$hi + $margin}] $y]
                }
                return [list [expr {$lo - $margin}] $y]
            }
        }
    }
    error "no strip between ($x1, $y1) and ($x2, $y2)"
}
