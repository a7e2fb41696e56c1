# Procedures shared by the ECOs on a routed database (flow/eco.tcl and
# flow/eco_metal.tcl). Each ECO records the placement and connections
# before its edits, moves only new and resized cells, and routes again only
# the nets that changed, next to the kept wiring.

# Timing and electrical reports of the routed database before the edits
proc report_before {out} {
    report_stage $out
    foreach name {timing drv setup_path hold_path} {
        file rename -force $out/$name.rpt $out/${name}_before.rpt
    }
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Master and location of every placed cell, fill left out
proc placement_snapshot {block} {
    set placed [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $placed
}

# Pins of every signal net
proc connection_snapshot {block} {
    set connections [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set connections [$net getName] [net_pins $net]
    }
    return $connections
}

# Nets that check_antennas reports
proc antenna_nets {report} {
    check_antennas -report_file $report
    set nets [dict create]
    foreach {match net} [regexp -all -inline -line {^Net: (\S+)} [exec cat $report]] {
        dict set nets $net 1
    }
    return $nets
}

# Antenna nets that the base did not have
proc new_antennas {report base} {
    set count 0
    dict for {net flag} [antenna_nets $report] {
        if {![dict exists $base $net]} {
            incr count
        }
    }
    return $count
}

# Ruled clock nets
# The router drops segments of a net under a non-default rule when it writes
# its existing route back (sign-off found 14 trunks with partial parasitics
# after the second pass's ECO), so a ruled net is routed again without it.
proc unrule_clock_nets {block} {
    set unruled 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL"} continue
        $net setNonDefaultRule NULL
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
        incr unruled
    }
    puts "trunk rule taken off $unruled nets"
    return $unruled
}

# Only new and resized cells may move. The other cells are locked while the
# new ones are legalized, so the routed wires around them stay valid.
proc legalize {placed} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $placed [$inst getName]] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Changed nets
# A net whose pins changed, or whose cells moved or were resized, loses its
# wires so that it is routed again. Returns the changed nets' names and the
# count of nets whose wires were taken off.
proc unroute_changed_nets {block placed connections} {
    set changed [dict create]
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set dirty [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
        if {!$dirty} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![dict exists $placed [$inst getName]]
                    || [dict get $placed [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
                    set dirty 1
                    break
                }
            }
        }
        if {$dirty} {
            dict set changed $name 1
        }
        if {$dirty && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    puts "changed nets: [dict size $changed], $unrouted of them with wires taken off"
    return [list $changed $unrouted]
}

# Cells added, and cells moved or resized, against the snapshot
proc cell_changes {block placed} {
    set added 0
    set changed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        if {![dict exists $placed [$inst getName]]} {
            incr added
        } elseif {[dict get $placed [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            incr changed
        }
    }
    return [list $added $changed]
}

# Detailed route of the changed nets beside the kept wiring, antenna rounds
# and fill. Antenna violations are counted on every net but those the base
# already had, which another round of repair does not remove, and each round
# costs a detailed route. The router also reroutes kept nets next to the
# changed ones: on the layout of commit 1190d67 two of those broke the
# Metal4 ratio while every changed net passed. On routed wires the antenna
# repair takes one iteration a round (GRT-0121). Returns the new and all
# antenna nets left.
proc route_changes {out base_antennas} {
    set route_args [list -output_drc $out/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
    detailed_route {*}$route_args
    for {set round 0} {$round < $::ANTENNA_ITERATIONS} {incr round} {
        if {![new_antennas $out/antenna.rpt $base_antennas]} break
        repair_antennas $::DIODE_CELL -iterations 1 -ratio_margin $::ANTENNA_RATIO_MARGIN
        detailed_route {*}$route_args
    }
    set antenna_new [new_antennas $out/antenna.rpt $base_antennas]
    set antenna_all [regexp -all -line {^Net: } [exec cat $out/antenna.rpt]]
    filler_placement $::FILL_CELLS
    global_connect
    check_placement -verbose
    return [list $antenna_new $antenna_all]
}

# Router violations left; any stops the stage after its database is written
proc router_violations {out} {
    set violations 0
    if {[file exists $out/route_drc.rpt]} {
        set violations [regexp -all -line {^\s*violation type:} [exec cat $out/route_drc.rpt]]
    }
    puts "router violations: $violations"
    if {$violations} {
        error "detailed route leaves $violations violations, see $out/route_drc.rpt"
    }
}
