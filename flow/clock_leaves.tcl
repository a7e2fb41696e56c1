# Clock tree edits after the tree builder: moved pins and leaves of our own
source /opt/signoff/sdc.tcl
source flow/strips.tcl

# Database objects once each, in the order of their names
# A handle's text holds its address, so sorting handles gave another order
# in every run, and the tree stage built its port leaves differently from
# the same placement.
proc by_name {objects} {
    set named [dict create]
    foreach object $objects {
        dict set named [$object getName] $object
    }
    return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

proc centre {points} {
    set count [llength $points]
    set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
    set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Members {x y object} cut across the middle of their longer side until each
# part has at most count members within span um (width plus height). Members
# on one spot are halved by count instead.
# Members on both sides of a macro strip are first cut along it, so that no
# part's net has to go round the strip.
proc split_by_place {members count span} {
    set strip [separating_strip $members]
    if {$strip ne ""} {
        set middle [expr {([lindex $strip 0] + [lindex $strip 1]) / 2}]
        set south {}
        set north {}
        foreach member $members {
            if {[lindex $member 1] < $middle} {
                lappend south $member
            } else {
                lappend north $member
            }
        }
        return [concat [split_by_place $south $count $span] [split_by_place $north $count $span]]
    }
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $members] <= $count && $width + $height <= $span * [[ord::get_db_block] getDbUnitsPerMicron]} {
        return [list $members]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $members]
    set values [expr {$axis ? $ys : $xs}]
    set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    set cut 0
    while {$cut < [llength $sorted] && [lindex $sorted $cut $axis] <= $middle} {
        incr cut
    }
    if {$cut == 0 || $cut == [llength $sorted]} {
        set cut [expr {[llength $sorted] / 2}]
    }
    return [concat [split_by_place [lrange $sorted 0 $cut-1] $count $span] \
                   [split_by_place [lrange $sorted $cut end] $count $span]]
}

# The strip that lies between the first member and any other with a detour
# longer than STRIP_DETOUR_LIMIT, or ""
proc separating_strip {members} {
    set limit [expr {$::STRIP_DETOUR_LIMIT * [[ord::get_db_block] getDbUnitsPerMicron]}]
    lassign [lindex $members 0] x0 y0
    foreach member [lrange $members 1 end] {
        lassign $member x y
        if {[strip_detour $x0 $y0 $x $y] > $limit} {
            return [strip_between $x0 $y0 $x $y]
        }
    }
    return ""
}

# Rising arrival of the clock at a pin, slow corner, ns
proc slow_arrival {name} {
    set pin [sta::find_pin $name]
    sta::find_timing_cmd 0
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        return [expr {[dict get $corners slow] * 1e9}]
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_name {inst} {
    set pin [sta::find_pin [pin_name [$inst getFirstOutput]]]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        return $clock
    }
    return ""
}

proc is_buffer {inst} {
    return [string match sg13g2_buf* [[$inst getMaster] getName]]
}

# The tree builder's dummy loads are buffers and inverters with a free output
proc is_dummy {inst} {
    set output [$inst getFirstOutput]
    return [expr {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] eq "NULL"}]
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Where a clock pin's branch starts: the output of its clock gate, or the
# clock port's net for the free tree
proc clock_source {iterm} {
    while 1 {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        if {![is_buffer [$driver getInst]]} {
            return $driver
        }
        set iterm [[$driver getInst] findITerm A]
    }
}

# Outputs that can drive one more leaf of a branch, the gate's own included
proc branch_drivers {source} {
    if {[string match *dbNet* $source]} {
        set drivers {}
        set nets [list $source]
    } else {
        set drivers [list $source]
        set nets [list [$source getNet]]
    }
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
                set output [[$iterm getInst] getFirstOutput]
                if {[$output getNet] eq "NULL"} continue
                lappend drivers $output
                lappend next [$output getNet]
            }
        }
        set nets $next
    }
    set open {}
    foreach driver $drivers {
        if {[load_count [$driver getNet]] < $::CTS_CLUSTER_SIZE} {
            lappend open $driver
        }
    }
    return $open
}

# A buffer left with no load but the tree builder's dummy loads goes, and
# so may the one before it
proc remove_unloaded {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength [$net getBTerms]]} break
        set dummies {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![is_dummy [$iterm getInst]]} {
                return
            }
            lappend dummies [$iterm getInst]
        }
        foreach dummy $dummies {
            odb::dbInst_destroy $dummy
        }
        set inst [$driver getInst]
        set parent [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $parent
    }
}

# Clock pins below a net, through buffers and clock gates
proc sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_dummy [$iterm getInst]]} continue
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            lappend sinks {*}[sinks_below [$output getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Mean slow arrival at the leaf's sinks, or at its output without sinks
proc leaf_arrival {buffer} {
    set sinks {}
    foreach iterm [[[$buffer getFirstOutput] getNet] getITerms] {
        if {[$iterm isInputSignal] && ![is_dummy [$iterm getInst]]} {
            lappend sinks [slow_arrival [pin_name $iterm]]
        }
    }
    if {![llength $sinks]} {
        return [list 0 [slow_arrival [pin_name [$buffer getFirstOutput]]]]
    }
    return [list [llength $sinks] [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]]
}

# A leaf buffer for the sinks at location, fed from the branch output that
# brings it nearest the target arrival. Drivers are ranked by their own
# arrival plus the leaf's delay, and the best few are tried on the timer
# until one lands within CLOCK_LEAF_TOLERANCE.
set ::leaf_delay 0.15
set ::leaf_members {}
proc build_leaf {name sinks location source target {max_delays ""}} {
    if {$max_delays eq ""} {
        set max_delays $::CLOCK_LEAF_DELAYS
    }
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::CLOCK_LEAF_BUFFER] clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer getFirstOutput] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    global_connect
    set emptied {}
    foreach iterm $sinks {
        lappend emptied [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        lappend ::leaf_members [$iterm getInst]
    }

    set ranked {}
    set reach [expr {$::CLOCK_LEAF_REACH * [$block getDbUnitsPerMicron]}]
    foreach driver [branch_drivers $source] {
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
        set estimate [expr {[slow_arrival [pin_name $driver]] + $::leaf_delay}]
        set penalty [expr {$distance > $reach ? 10.0 : 0.0}]
        if {[crosses $driver {*}$location]} {
            set penalty [expr {$penalty + 10.0}]
        }
        lappend ranked [list [expr {abs($estimate - $target) + $penalty}] $driver]
    }
    if {![llength $ranked]} {
        error "leaf $name: no driver with room on its branch"
    }
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 $::CLOCK_LEAF_TRIES-1] {
        set driver [lindex $candidate 1]
        [$buffer findITerm A] connect [$driver getNet]
        estimate_parasitics -placement
        set arrival [lindex [leaf_arrival $buffer] 1]
        set ::leaf_delay [expr {$arrival - [slow_arrival [pin_name $driver]]}]
        [$buffer findITerm A] disconnect
        if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
            set best [list $arrival $driver]
        }
        if {abs($arrival - $target) <= $::CLOCK_LEAF_TOLERANCE} break
    }
    lassign $best arrival driver
    [$buffer findITerm A] connect [$driver getNet]
    foreach old [by_name $emptied] {
        remove_unloaded $old
    }

    # A branch that ends too early gets buffers in front of the leaf
    set delays 0
    while {$arrival < $target - $::CLOCK_LEAF_TOLERANCE && $delays < $max_delays} {
        incr delays
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::CLOCK_LEAF_BUFFER] clkbuf_delay_${name}_$delays]
        set delay_net [odb::dbNet_create $block clknet_delay_${name}_$delays]
        $delay_net setSigType CLOCK
        set input [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$delay findITerm A] connect $input
        [$delay getFirstOutput] connect $delay_net
        [$buffer findITerm A] connect $delay_net
        $delay setLocation {*}$location
        $delay setPlacementStatus PLACED
        global_connect
        estimate_parasitics -placement
        set later [lindex [leaf_arrival $buffer] 1]
        if {abs($later - $target) >= abs($arrival - $target)} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $input
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $delay_net
            incr delays -1
            break
        }
        set arrival $later
    }
    estimate_parasitics -placement
    puts [format "leaf clkbuf_%s: %d sinks from %s and %d delay buffers, %.3f ns for %.3f ns" $name [llength $sinks] \
        [pin_name $driver] $delays [lindex [leaf_arrival $buffer] 1] $target]
}

# Scan flops of one branch nearest a place, not yet on a leaf of ours
proc eco_leaf {name source location target} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set near {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm SCD] getNet] eq "NULL" || [lsearch -exact $::leaf_members $inst] >= 0} continue
        set clock_pin [$inst findITerm CLK]
        if {[clock_source $clock_pin] ne $source} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
        if {$distance <= $::ECO_LEAF_RADIUS * $dbu} {
            lappend near [list $distance $x $y $clock_pin]
        }
    }
    set chosen [lrange [lsort -integer -index 0 $near] 0 $::ECO_LEAF_SINKS-1]
    if {[llength $chosen]} {
        set location [centre [lmap member $chosen {lrange $member 1 2}]]
    }
    build_leaf $name [lmap member $chosen {lindex $member 3}] $location $source $target
    return $name
}

# A port's place, just inside the core
proc bterm_location {name} {
    set block [ord::get_db_block]
    set box [[$block findBTerm $name] getBBox]
    set core [$block getCoreArea]
    set margin [expr {10 * [$block getDbUnitsPerMicron]}]
    set x [expr {min(max([$box xCenter], [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max([$box yCenter], [$core yMin] + $margin), [$core yMax] - $margin)}]
    return [list $x $y]
}

# Places of the scan flops whose names match, of one branch or of any
proc flop_locations {source pattern} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} continue
        if {$source ne "" && [clock_source [$inst findITerm CLK]] ne $source} continue
        lappend points [$inst getLocation]
    }
    if {![llength $points]} {
        error "no flop matches $pattern"
    }
    return $points
}

# Clock pins moved up the tree
# A pin moves up its branch while the input of the buffer that drives it lies
# nearer the target arrival at the slow corner. The new net must keep within
# the kit's fanout limit, and its slew low enough that the pin's own slew
# limit still holds at the end of the longer wire. A buffer left without a
# load is removed.
proc move_up {iterm target} {
    set name [pin_name $iterm]
    set arrival [slow_arrival $name]
    if {$arrival eq ""} {
        return 0
    }
    set before $arrival
    set moves 0
    while 1 {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        set buffer [[$driver getInst] getName]
        set parent [[[$driver getInst] findITerm A] getNet]
        set upstream [slow_arrival $buffer/A]
        if {$upstream eq "" || abs($upstream - $target) >= abs($arrival - $target)} break
        if {[load_count $parent] >= $::CTS_CLUSTER_SIZE} break
        set parent_driver [$parent getFirstOutput]
        if {$parent_driver ne "NULL" && [crosses $parent_driver {*}[lrange [$iterm getAvgXY] 1 2]]} break
        if {[get_property [get_pins $buffer/A] slew_max] > $::MOVED_PIN_SLEW} break
        $iterm disconnect
        $iterm connect $parent
        set arrival $upstream
        incr moves
        remove_unloaded $net
    }
    puts [format "%s %.3f -> %.3f ns" $name $before $arrival]
    return $moves
}

# Whether a net from this output to a point must go round a strip
proc crosses {driver x y} {
    lassign [$driver getAvgXY] found xd yd
    return [expr {[strip_detour $xd $yd $x $y] > $::STRIP_DETOUR_LIMIT * [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instances below a clock pin's instance, through the clock nets it drives
proc clock_descendants {inst} {
    set found [dict create]
    set queue [list $inst]
    while {[llength $queue]} {
        set next {}
        foreach member $queue {
            set output [$member getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set child [$iterm getInst]
                if {![dict exists $found $child]} {
                    dict set found $child 1
                    lappend next $child
                }
            }
        }
        set queue $next
    }
    return $found
}

# Strip crossings left by the tree builder
# The tree builder draws its nets straight across the strips, and the router
# then takes them round the strip's end, up to 1.6 mm longer, so the tree's
# balance on placement estimates does not hold after routing. Nets are taken
# in order of their driver's arrival, and each load beyond a strip moves to
# an output of its own branch on its side, with room for one more load,
# within CLOCK_LEAF_REACH, whose arrival is nearest the load's present
# estimate. The branch's balance on the estimates is then kept, and the
# estimates hold after routing. A load with no such output is reported.
proc fix_crossings {} {
    set block [ord::get_db_block]
    set reach [expr {$::CLOCK_LEAF_REACH * [$block getDbUnitsPerMicron]}]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
        set arrival [slow_arrival [pin_name [$net getFirstOutput]]]
        if {$arrival ne ""} {
            lappend nets [list $arrival $net]
        }
    }
    set moved 0
    set cornered 0
    set emptied {}
    foreach entry [lsort -real -index 0 $nets] {
        set net [lindex $entry 1]
        set driver [$net getFirstOutput]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [is_dummy [$iterm getInst]]} continue
            if {[crosses $driver {*}[lrange [$iterm getAvgXY] 1 2]]} {
                lappend loads $iterm
            }
        }
        if {![llength $loads]} continue
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            set target [slow_arrival [pin_name $iterm]]
            set below [clock_descendants [$iterm getInst]]
            set best ""
            foreach limit [list $reach [expr {2 * $reach}]] {
                foreach candidate [branch_drivers [clock_source $iterm]] {
                    set inst [$candidate getInst]
                    if {$inst eq [$iterm getInst] || [dict exists $below $inst] || [crosses $candidate $x $y]} continue
                    lassign [$candidate getAvgXY] found xc yc
                    if {abs($xc - $x) + abs($yc - $y) > $limit} continue
                    # An early output can be padded with delay buffers, a late one not
                    set offset [expr {[slow_arrival [pin_name $candidate]] - $target}]
                    set score [expr {$offset > $::CLOCK_LEAF_TOLERANCE ? 4 * $offset : abs($offset)}]
                    if {$best eq "" || $score < [lindex $best 0]} {
                        set best [list $score $candidate]
                    }
                }
                if {$best ne ""} break
            }
            # The detour's own delay, as the wire's Elmore delay and the
            # driver's charge of it, is what leaving the crossing costs
            set length [expr {[strip_detour {*}[lrange [$driver getAvgXY] 1 2] $x $y] / double([$block getDbUnitsPerMicron])}]
            set lost [expr {0.5 * $::CLOCK_WIRE_R * $::CLOCK_WIRE_C * $length * $length + $::CLOCK_DRIVER_R * $::CLOCK_WIRE_C * $length}]
            if {$best ne ""} {
                set offset [expr {[slow_arrival [pin_name [lindex $best 1]]] - $target}]
                if {$offset > $lost} {
                    set best ""
                }
            }
            if {$best eq ""} {
                set corner [corner_buffer $iterm [$driver getNet]]
                puts [format "strip crossing: %s from %s (%.0f um round the strip, about %.3f ns) through %s at the strip's end" \
                    [pin_name $iterm] [pin_name $driver] $length $lost [$corner getName]]
                incr cornered
                continue
            }
            set candidate [lindex $best 1]
            lappend emptied $net
            $iterm disconnect
            $iterm connect [$candidate getNet]
            incr moved
            estimate_parasitics -placement
            set delays [pad_load $iterm $target]
            puts [format "strip crossing: %s from %s (%.0f um round the strip, about %.3f ns) to %s and %d delay buffers, %.3f ns for %.3f ns" \
                [pin_name $iterm] [pin_name $driver] $length $lost [pin_name $candidate] $delays [slow_arrival [pin_name $iterm]] $target]
        }
        estimate_parasitics -placement
    }
    foreach net [by_name $emptied] {
        remove_unloaded $net
    }
    estimate_parasitics -placement
    puts "strip crossings: $moved loads moved, $cornered through a buffer at the strip's end"
}

# A load with no driver on its side of the strip is fed through a buffer
# beside the strip's end, where the route turns. The estimates then see the
# wire's real length, and the buffer drives the second half of it.
proc corner_buffer {iterm net} {
    set block [ord::get_db_block]
    incr ::corner_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::CTS_ROOT_BUFFER] clkbuf_corner_$::corner_count]
    set corner_net [odb::dbNet_create $block clknet_corner_$::corner_count]
    $corner_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer getFirstOutput] connect $corner_net
    lassign [[$net getFirstOutput] getAvgXY] found xd yd
    lassign [$iterm getAvgXY] found xl yl
    $iterm disconnect
    $iterm connect $corner_net
    $buffer setLocation {*}[strip_corner $xd $yd $xl $yl]
    $buffer setPlacementStatus PLACED
    global_connect
    estimate_parasitics -placement
    return $buffer
}
set ::corner_count 0

# Buffers in front of a clock pin that arrives early, beside its instance,
# while each brings the arrival nearer the target
proc pad_load {iterm target} {
    set block [ord::get_db_block]
    set location [[$iterm getInst] getLocation]
    set arrival [slow_arrival [pin_name $iterm]]
    set delays 0
    while {$arrival < $target - $::CLOCK_LEAF_TOLERANCE && $delays < $::CLOCK_PAD_DELAYS} {
        incr ::pad_count
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::CLOCK_LEAF_BUFFER] clkbuf_pad_$::pad_count]
        set delay_net [odb::dbNet_create $block clknet_pad_$::pad_count]
        $delay_net setSigType CLOCK
        set input [$iterm getNet]
        $iterm disconnect
        [$delay findITerm A] connect $input
        [$delay getFirstOutput] connect $delay_net
        $iterm connect $delay_net
        $delay setLocation {*}$location
        $delay setPlacementStatus PLACED
        estimate_parasitics -placement
        set later [slow_arrival [pin_name $iterm]]
        if {abs($later - $target) >= abs($arrival - $target)} {
            $iterm disconnect
            $iterm connect $input
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $delay_net
            estimate_parasitics -placement
            break
        }
        set arrival $later
        incr delays
    }
    global_connect
    return $delays
}
set ::pad_count 0

# A copy of a clock gate at a place, its inputs on the gate's nets and its
# output on a net of its own
proc copy_gate {gate name location} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$name"]
    set net [odb::dbNet_create $block clknet_gate_$name]
    $net setSigType CLOCK
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    [$copy getFirstOutput] connect $net
    $copy setLocation {*}$location
    $copy setPlacementStatus PLACED
    global_connect
    return $copy
}

# A clock pin moved to the output of its branch that brings the leaf below
# it nearest the target, tried on the timer for the best few, and padded
# with delay buffers if it is still early
proc hang_pin {iterm buffer target} {
    set block [ord::get_db_block]
    set reach [expr {$::CLOCK_LEAF_REACH * [$block getDbUnitsPerMicron]}]
    estimate_parasitics -placement
    set delta [expr {[lindex [leaf_arrival $buffer] 1] - [slow_arrival [pin_name $iterm]]}]
    set below [clock_descendants [$iterm getInst]]
    lassign [$iterm getAvgXY] found x y
    set ranked {}
    foreach driver [branch_drivers [clock_source $iterm]] {
        if {[dict exists $below [$driver getInst]] || [crosses $driver $x $y]} continue
        lassign [$driver getAvgXY] found xd yd
        set penalty [expr {abs($xd - $x) + abs($yd - $y) > $reach ? 10.0 : 0.0}]
        set estimate [expr {[slow_arrival [pin_name $driver]] + $delta}]
        lappend ranked [list [expr {abs($estimate - $target) + $penalty}] $driver]
    }
    if {![llength $ranked]} {
        error "[pin_name $iterm]: no driver with room on its branch"
    }
    set original [$iterm getNet]
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 $::CLOCK_LEAF_TRIES-1] {
        set driver [lindex $candidate 1]
        $iterm disconnect
        $iterm connect [$driver getNet]
        estimate_parasitics -placement
        set arrival [lindex [leaf_arrival $buffer] 1]
        if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
            set best [list $arrival $driver]
        }
    }
    lassign $best arrival driver
    $iterm disconnect
    $iterm connect [$driver getNet]
    remove_unloaded $original
    estimate_parasitics -placement
    set delta [expr {[lindex [leaf_arrival $buffer] 1] - [slow_arrival [pin_name $iterm]]}]
    set delays [pad_load $iterm [expr {$target - $delta}]]
    estimate_parasitics -placement
    puts [format "%s: from %s and %d delay buffers, leaf %s %.3f ns for %.3f ns" [pin_name $iterm] \
        [pin_name $driver] $delays [$buffer getName] [lindex [leaf_arrival $buffer] 1] $target]
}

# Slew at a pin at one corner, the worse edge, ns
proc corner_slew {name corner} {
    set scene [sta::find_scene $corner]
    set slew 0.0
    foreach vertex [[sta::find_pin $name] vertices] {
        foreach edge {rise fall} {
            set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scene max 0 4])}]
        }
    }
    return $slew
}

# Clock pins over the slew target
# The Metal5 estimate gives clock wires less than half their routed
# capacitance and draws a net straight across a strip, so the check
# estimates clock nets on CLOCK_SLEW_WIRE_R and CLOCK_SLEW_WIRE_C instead and
# takes every clock pin whose route must go round a strip as over the
# target. A buffer driver below the largest of CTS_BUFFERS is sized up one
# step. Otherwise the pins over the target move to a leaf buffer of their
# own at their middle, or at the strip's end for pins beyond a strip.
# Buffer inputs are not checked, because the buffer restores the edge.
proc repair_clock_slew {} {
    set block [ord::get_db_block]
    foreach corner {slow fast} {
        set scale [dict get $::RC_CORNER_SCALE $corner]
        set_wire_rc -corner $corner -clock -resistance $::CLOCK_SLEW_WIRE_R -capacitance [expr {$::CLOCK_SLEW_WIRE_C * $scale}]
    }
    set sized 0
    set buffered 0
    for {set pass 1} {$pass <= $::CLOCK_SLEW_PASSES} {incr pass} {
        estimate_parasitics -placement
        set changed 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
            set driver [$net getFirstOutput]
            lassign [$driver getAvgXY] found xd yd
            set over {}
            set crossing 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [is_buffer [$iterm getInst]] || [is_dummy [$iterm getInst]]} continue
                lassign [$iterm getAvgXY] found x y
                set detour [strip_detour $xd $yd $x $y]
                set slew [corner_slew [pin_name $iterm] slow]
                if {$slew > $::CLOCK_SLEW_TARGET || $detour > 0} {
                    lappend over [list $x $y $iterm]
                    puts [format "clock slew: %s %.3f ns from %s, %.0f um round a strip" [pin_name $iterm] $slew \
                        [pin_name $driver] [expr {$detour / double([$block getDbUnitsPerMicron])}]]
                }
                if {$detour > 0} {
                    set crossing 1
                }
            }
            if {![llength $over]} continue
            incr changed

            set inst [$driver getInst]
            set index [lsearch -exact $::CTS_BUFFERS [[$inst getMaster] getName]]
            if {!$crossing && $index >= 0 && $index < [llength $::CTS_BUFFERS] - 1} {
                set master [lindex $::CTS_BUFFERS $index+1]
                puts "clock slew: [$inst getName] sized to $master"
                $inst swapMaster [[ord::get_db] findMaster $master]
                incr sized
                continue
            }

            foreach part [split_by_place $over $::CTS_CLUSTER_SIZE $::CLOCK_LEAF_SPAN] {
                lassign [centre [lmap member $part {lrange $member 0 1}]] x y
                if {[strip_detour $xd $yd $x $y] > 0} {
                    lassign [strip_corner $xd $yd $x $y] x y
                }
                incr buffered
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::CLOCK_LEAF_BUFFER] clkbuf_slew_$buffered]
                set leaf_net [odb::dbNet_create $block clknet_slew_$buffered]
                $leaf_net setSigType CLOCK
                [$buffer findITerm A] connect $net
                [$buffer getFirstOutput] connect $leaf_net
                foreach member $part {
                    set iterm [lindex $member 2]
                    $iterm disconnect
                    $iterm connect $leaf_net
                }
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
            }
        }
        global_connect
        if {!$changed} break
    }
    estimate_parasitics -placement
    set worst 0.0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [is_buffer [$iterm getInst]] || [is_dummy [$iterm getInst]]} continue
            set worst [expr {max($worst, [corner_slew [pin_name $iterm] slow])}]
        }
    }
    puts [format "clock slew: %d drivers sized, %d leaf buffers, worst clock pin %.3f ns at the slow corner" $sized $buffered $worst]
    set_wire_rc -clock -layer Metal5
    estimate_parasitics -placement
}
