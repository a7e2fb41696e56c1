# ACS clusters
# Global placement spreads each ACS along its channel, and its one-step loop
# then crosses long wires. Each ACS is drawn together here with the registers
# that feed its loop (the gamma registers and the start metrics), into a box
# sized from their area, and detailed placement legalizes the rest around it.
# Cells keep their order in x and in y, so the placer's arrangement survives.

proc cluster_members {block unit} {
    # Flat synthesis keeps the unit's name on its registers only. The loop's
    # logic is the fan-in cone of those registers, back to the registers that
    # launch into it (the metrics, restart flops, gamma and start metrics).
    set members [dict create]
    set frontier {}
    foreach inst [$block getInsts] {
        if {![string match "*.${unit}.*" [$inst getName]]} continue
        if {[$inst getRegion] ne "NULL"} continue
        dict set members [$inst getName] $inst
        if {[[$inst getMaster] isSequential]} {
            lappend frontier $inst
        }
    }
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] in {SCD SCE RESET_B CLK GATE}} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set source [$driver getInst]
                    set name [$source getName]
                    if {[dict exists $members $name]} continue
                    set master [$source getMaster]
                    if {[$master isBlock] || [$source getRegion] ne "NULL"} continue
                    dict set members $name $source
                    if {![$master isSequential]} {
                        lappend next $source
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict values $members]
}

proc macro_gap {block x_min x_max y halo} {
    # Free height at y between the macros and pin-row fences that overlap
    # x_min..x_max. A box that reached into a fence lost that part: the
    # fence is exclusive, and legalization pushed the cells mapped there out.
    set core [$block getCoreArea]
    set bottom [$core yMin]
    set top [$core yMax]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    foreach region [$block getRegions] {
        if {![string match pin_row_* [$region getName]]} continue
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach box $boxes {
        lassign $box box_x_min box_y_min box_x_max box_y_max
        if {$box_x_max <= $x_min || $box_x_min >= $x_max} continue
        if {$box_y_max <= $y} {
            set bottom [expr {max($bottom, $box_y_max)}]
        } elseif {$box_y_min >= $y} {
            set top [expr {min($top, $box_y_min)}]
        }
    }
    return [list $bottom $top]
}

proc cluster_unit {unit density halo_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($halo_um * $dbu)}]
    set members [cluster_members $block $unit]

    set area 0.0
    set xs {}
    set ys {}
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x_center [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y_center [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    set before [cluster_span $members]

    # Box: square at the given density, shortened to the channel's free height
    set box_area [expr {$area / $density}]
    set width [expr {sqrt($box_area)}]
    set height $width
    for {set round 0} {$round < 3} {incr round} {
        set x_min [expr {round($x_center - $width / 2)}]
        set x_max [expr {round($x_center + $width / 2)}]
        lassign [macro_gap $block $x_min $x_max $y_center $halo] gap_bottom gap_top
        if {$gap_top - $gap_bottom < $height} {
            set height [expr {double($gap_top - $gap_bottom)}]
            set width [expr {$box_area / $height}]
        }
    }
    set y_min [expr {max($gap_bottom, min($y_center - round($height / 2), $gap_top - round($height)))}]
    set y_max [expr {round($y_min + $height)}]
    set core [$block getCoreArea]
    if {$x_min < [$core xMin]} {
        set x_max [expr {$x_max + [$core xMin] - $x_min}]
        set x_min [$core xMin]
    }
    if {$x_max > [$core xMax]} {
        set x_min [expr {$x_min - ($x_max - [$core xMax])}]
        set x_max [$core xMax]
    }

    # Rank mapping in x and y
    set count [llength $members]
    set by_x [lsort -integer -indices $xs]
    set by_y [lsort -integer -indices $ys]
    set new_x [lrepeat $count 0]
    set new_y [lrepeat $count 0]
    for {set rank 0} {$rank < $count} {incr rank} {
        set fraction [expr {($rank + 0.5) / $count}]
        lset new_x [lindex $by_x $rank] [expr {round($x_min + $fraction * ($x_max - $x_min))}]
        lset new_y [lindex $by_y $rank] [expr {round($y_min + $fraction * ($y_max - $y_min))}]
    }
    set index 0
    foreach inst $members {
        set master [$inst getMaster]
        $inst setLocation [expr {[lindex $new_x $index] - [$master getWidth] / 2}] [expr {[lindex $new_y $index] - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr index
    }
    set after [cluster_span $members]
    puts [format "cluster %s: %d cells, %.0f um2, box %.0f x %.0f um at (%.0f, %.0f), span %s um before, %s um after" \
        $unit $count [expr {$area / $dbu / $dbu}] [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}] \
        [expr {$x_center / double($dbu)}] [expr {$y_center / double($dbu)}] $before $after]
}

proc cluster_span {members} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x_min {}
    foreach inst $members {
        set box [$inst getBBox]
        if {$x_min eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
        }
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    return [format "%.0fx%.0f" [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}]]
}

# Pin-row fences
# Global placement does not hold a region's members inside it, and about one
# in six were left up to 25 um outside. Each member is moved to the nearest
# point of its fence before legalization, and each capture flop to the point
# of the fence nearest the pin that it registers.
proc pull_into_fences {} {
    set block [ord::get_db_block]
    set moved 0
    foreach region [$block getRegions] {
        set boxes [$region getBoundaries]
        foreach inst [$region getRegionInsts] {
            set master [$inst getMaster]
            set half_width [expr {[$master getWidth] / 2}]
            set half_height [expr {[$master getHeight] / 2}]
            set cell [$inst getBBox]
            set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
            set y [expr {([$cell yMin] + [$cell yMax]) / 2}]

            # A capture flop goes in front of the output pin it registers
            set data [$inst findITerm D]
            if {$data ne "NULL" && [$data getNet] ne "NULL"} {
                foreach iterm [[$data getNet] getITerms] {
                    if {[[[$iterm getInst] getMaster] isBlock]} {
                        set pin [$iterm getBBox]
                        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
                    }
                }
            }
            set best ""
            foreach box $boxes {
                set inside_x [expr {min(max($x, [$box xMin] + $half_width), [$box xMax] - $half_width)}]
                set inside_y [expr {min(max($y, [$box yMin] + $half_height), [$box yMax] - $half_height)}]
                set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $inside_x $inside_y]
                }
            }
            lassign $best distance inside_x inside_y
            if {$distance > 0} {
                $inst setLocation [expr {$inside_x - $half_width}] [expr {$inside_y - $half_height}]
                incr moved
            }
        }
    }
    puts "pin-row fences: $moved members moved inside"
}

# Long nets at the pin rows
# A capture flop drives its SRAM's read data from the pin row into the
# channel, and a register away from an SRAM input drives that pin across the
# channel. Routed, such wires came out far longer than placement estimated:
# on the layout of commit 9518f86 the output of u_llr_unit.alpha_captured[15]
# carried 433.8 fF against the flop's 300 fF, and u_ring_acq_second's
# A_DIN[3] had a 0.822 ns slew against the SRAM's 0.595 ns at the end of a
# 430 um wire from u_metric_ring. Each such net gets a buffer of its own in
# the pin row: after a capture flop whose output net spans more than the
# limit, and in front of an SRAM input whose driver lies farther than the
# limit from the pin. The buffer joins the macro's fence beside the flop or
# in front of the pin.
proc pin_row_buffer {block region master name driver_net loads x y} {
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType SIGNAL
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm X] connect $net
    set fence [lindex [$region getBoundaries] 0]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {min(max($x - $width / 2, [$fence xMin]), [$fence xMax] - $width)}]
    set y [expr {min(max($y - $height / 2, [$fence yMin]), [$fence yMax] - $height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $region addInst $buffer
    return $buffer
}

proc net_span {net} {
    set box [$net getTermBBox]
    return [expr {[$box dx] + [$box dy]}]
}

proc pin_row_buffers {capture_cell input_cell limit_um} {
    set block [ord::get_db_block]
    set capture_master [[ord::get_db] findMaster $capture_cell]
    set input_master [[ord::get_db] findMaster $input_cell]
    set limit [expr {round($limit_um * [$block getDbUnitsPerMicron])}]
    set captures 0
    set inputs 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set region [$block findRegion "pin_row_[string map {. _ / _} [$macro getName]]"]
        if {$region eq "NULL"} {
            error "no pin-row fence for [$macro getName]"
        }
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$iterm isOutputSignal]} {
                # Capture flops of this output
                foreach load [$net getITerms] {
                    set flop [$load getInst]
                    if {[[$load getMTerm] getName] ne "D" || [$flop getRegion] ne $region} continue
                    set q [$flop findITerm Q]
                    set q_net [$q getNet]
                    if {$q_net eq "NULL" || [net_span $q_net] <= $limit} continue
                    set loads {}
                    foreach other [$q_net getITerms] {
                        if {$other ne $q} {
                            lappend loads $other
                        }
                    }
                    set box [$flop getBBox]
                    incr captures
                    pin_row_buffer $block $region $capture_master pin_row_capture_$captures $q_net $loads [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *CLK* [[$iterm getMTerm] getName]]} {
                # Driver far from this input
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver $other
                    }
                }
                if {$driver eq "" || [[$driver getInst] getRegion] eq $region} continue
                set pin [$iterm getBBox]
                set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
                set from [[$driver getInst] getBBox]
                set distance [expr {abs(([$from xMin] + [$from xMax]) / 2 - $x) + abs(([$from yMin] + [$from yMax]) / 2 - $y)}]
                if {$distance <= $limit} continue
                incr inputs
                pin_row_buffer $block $region $input_master pin_row_input_$inputs $net [list $iterm] $x $y
            }
        }
    }
    puts "pin-row buffers: $captures after capture flops, $inputs in front of SRAM inputs"
}
