# Shared set-up of the OpenROAD stages
source flow/config.tcl

set top $::env(DESIGN_TOP)
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

proc read_corners {} {
    define_corners slow fast
    read_liberty -corner slow $::CELL_LIB_SLOW
    read_liberty -corner fast $::CELL_LIB_FAST
    foreach slow $::MACRO_LIBS_SLOW fast $::MACRO_LIBS_FAST {
        read_liberty -corner slow $slow
        read_liberty -corner fast $fast
    }
}

# A name in the SDC that matches nothing stops the run. Without this, OpenSTA
# warns and the exception silently covers nothing.
proc read_constraints {sdc} {
    set queries {get_cells get_pins get_ports get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::flow_unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_unchecked_QUERY {*}$args]
            if {![llength $found]} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow_unchecked_$query ::$query
    }
    if {$failed} {
        error "$sdc: $message"
    }
}

# Macro instances by the wrapper's instance name, wherever it sits
proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${wrapper}.*u_macro" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "wrapper $wrapper: expected one macro, found [llength $found]"
    }
    return [lindex $found 0]
}

# Tie cells drive one pin each after synthesis. Placed loads of one tie type
# in one band of rows are regrouped, west to east, onto one tie cell for at
# most max_loads pins within span um, and the spare ties are removed.
proc share_ties {max_loads span} {
    set block [ord::get_db_block]
    set span_dbu [expr {round($span * [$block getDbUnitsPerMicron])}]
    set bands [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $master]} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        if {![[$load getInst] isPlaced]} continue
        set box [$load getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend bands [list $master [expr {$y / $span_dbu}]] [list $x $y $load $inst]
    }

    set groups {}
    dict for {key members} $bands {
        set group {}
        foreach member [lsort -integer -index 0 $members] {
            if {[llength $group] == $max_loads || ([llength $group] && [lindex $member 0] - [lindex $group 0 0] > $span_dbu)} {
                lappend groups $group
                set group {}
            }
            lappend group $member
        }
        lappend groups $group
    }

    set removed 0
    foreach group $groups {
        lassign [lindex $group 0] x0 y0 load0 tie
        set net [$load0 getNet]
        set sum_x 0
        set sum_y 0
        foreach member $group {
            lassign $member x y load spare
            incr sum_x $x
            incr sum_y $y
            if {$spare eq $tie} continue
            set spare_net [$load getNet]
            $load disconnect
            odb::dbInst_destroy $spare
            odb::dbNet_destroy $spare_net
            $load connect $net
            incr removed
        }
        if {[$tie isPlaced]} {
            $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        }
    }
    puts "share_ties: [llength $groups] tie cells kept, $removed removed"
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
