# Window-start revision patched into the routed database
source flow/common.tcl
source flow/route_config.tcl
source flow/reports.tcl
source flow/eco_window_patch.tcl
source flow/eco_common.tcl

read_corners
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $LAYER_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use [concat $DONT_USE $REPAIR_DONT_USE]
set_max_transition $MAX_TRANSITION [current_design]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extracted timing before the ECO, from a session of its own
source flow/rc_corners.tcl
read_corner_spefs $::env(SPEF) $out
report_before $out

# Placement and connections before the edits
set placed [placement_snapshot $block]
set connections [connection_snapshot $block]

# Antenna nets of the base, which the ECO is not asked to mend
set base_antennas [antenna_nets $out/antenna_base.rpt]
puts "antenna nets of the base: [dict size $base_antennas]"

remove_fillers
global_route -start_incremental

# Ruled clock nets, routed again without their rule
unrule_clock_nets $block

# Netlists compared
set ECO_INVERTER sg13g2_inv_1
set SCAN_OUT_PORTS {scan_out*}
set ::cell_functions [read_functions $CELL_LIB_SLOW]
load_new_netlist $::env(NETLIST)
load_db_netlist
puts "register array flops renamed: [match_register_words]"
index_db_nets
lassign [compare_netlists] changed added
puts "netlists: [llength $changed] changed endpoints, [llength $added] new registers"

# Clock leaves of the new flops
# Each new flop joins the leaf of its own clock branch with room that lies
# nearest its logic, within LEAF_REACH um. The leaves built for the ECO are
# candidates like any other, so a flop never goes to a far reserved leaf
# while its logic lies elsewhere. Only leaves of plain registers count, so
# the port leaves, whose timing is skewed on purpose, take no new flop.
set LEAF_REACH 600

proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc spot_of {inst} {
    if {[dict exists $::eco_places $inst]} {
        return [dict get $::eco_places $inst]
    }
    return [location $inst]
}

proc middle {points} {
    return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                 [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

# A new flop has no place in the database until the legalization, so its
# spot on the leaf is taken from the ECO's own places. Read from the
# instance, it lay at the die's origin, and the flops that followed it onto
# an empty leaf were placed in the corner of the die.
proc leaf_place {net} {
    set points [lmap iterm [leaf_sinks $net] {spot_of [$iterm getInst]}]
    if {![llength $points]} {
        return [location [[$net getFirstOutput] getInst]]
    }
    return [middle $points]
}

set leaves [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    if {[string match clkbuf_port_* [[$driver getInst] getName]]} continue
    set plain 1
    foreach iterm [leaf_sinks $net] {
        if {![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            set plain 0
        }
    }
    if {$plain} {
        dict set leaves [[$driver getInst] getName] [list $net [db_clock_root [[$driver getInst] findITerm A]]]
    }
}

# Logic of a new flop
# The registers, macros and ports within a few gates before its data input
# and after its output. A new flop counts once it has a place.
array unset ::new_loads
foreach name [array names ::new_cell] {
    lassign $::new_cell($name) master pins
    dict for {pin net} $pins {
        if {$pin ni [output_pins $master]} {
            lappend ::new_loads($net) [list $name $pin]
        }
    }
}

foreach port [array names ::new_port] {
    lassign $::new_port($port) direction net
    if {$direction eq "OUTPUT"} {
        set ::new_port_of($net) $port
    }
}

proc logic_points {name} {
    set block [ord::get_db_block]
    lassign $::new_cell($name) master pins
    set points {}
    foreach direction {in out} {
        set nets [expr {$direction eq "in" ? [list [dict get $pins D]] : [list [dict get $pins Q]]}]
        for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
            set cells {}
            foreach net $nets {
                if {$direction eq "in"} {
                    if {[info exists ::new_driver($net)]} {
                        lappend cells $::new_driver($net)
                    }
                } elseif {[info exists ::new_loads($net)]} {
                    lappend cells {*}[lmap load $::new_loads($net) {expr {[lindex $load 1] in {SCD SCE} ? [continue] : $load}}]
                }
                if {$direction eq "out" && [info exists ::new_port_of($net)]} {
                    lappend cells [list port $::new_port_of($net)]
                }
            }
            set next {}
            foreach cell [lsort -unique $cells] {
                lassign $cell inst pin
                if {$inst eq "port"} {
                    set bterm [$block findBTerm $pin]
                    if {$bterm ne "NULL"} {
                        set box [$bterm getBBox]
                        lappend points [list [$box xCenter] [$box yCenter]]
                    }
                    continue
                }
                lassign $::new_cell($inst) cell_master cell_pins
                if {[cell_kind $cell_master] eq "logic"} {
                    dict for {cell_pin net} $cell_pins {
                        if {($direction eq "in") != ($cell_pin in [output_pins $cell_master])} {
                            lappend next $net
                        }
                    }
                    continue
                }
                set db_inst [$block findInst $inst]
                if {$db_inst ne "NULL"} {
                    lappend points [spot_of $db_inst]
                }
            }
            set nets [lsort -unique $next]
        }
    }
    return $points
}

# Flops are taken in rounds. Each round places the flops whose logic has a
# place, with the spots of the flops placed in earlier rounds, so that a mark
# passed between new flops is laid out along its way. A flop whose logic
# never gets a place goes to the middle of its branch's leaves.
set leaf_table {}
set anchors [dict create]
set waiting $added
while {[llength $waiting]} {
    set ready {}
    foreach name $waiting {
        set points [logic_points $name]
        if {[llength $points]} {
            lappend ready $name [middle $points]
        }
    }
    if {![llength $ready]} {
        set name [lindex $waiting 0]
        lassign $::new_cell($name) master pins
        set root [new_clock_root [dict get $pins CLK]]
        set points {}
        dict for {leaf entry} $leaves {
            if {[lindex $entry 1] eq $root} {
                lappend points [leaf_place [lindex $entry 0]]
            }
        }
        if {![llength $points]} {
            error "no leaf of $root for $name"
        }
        set ready [list $name [middle $points]]
    }

    foreach {name spot} $ready {
        lassign $::new_cell($name) master pins
        set root [new_clock_root [dict get $pins CLK]]
        set best ""
        dict for {leaf entry} $leaves {
            lassign $entry net leaf_root
            if {$leaf_root ne $root || [llength [leaf_sinks $net]] >= $CTS_CLUSTER_SIZE} continue
            lassign [leaf_place $net] x y
            set distance [expr {abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1])}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $leaf]
            }
        }
        if {$best eq "" || [lindex $best 0] > $LEAF_REACH * $dbu} {
            error "no leaf with room for $name on $root within $LEAF_REACH um"
        }
        set target [lindex $best 1]

        # The flop, on its leaf from the start
        set ::new_register($name) 1
        set net [lindex [dict get $leaves $target] 0]
        set place [leaf_place $net]
        set inst [create_inst $master $name $place]
        [$inst findITerm CLK] connect $net
        foreach pin [output_pins $master] {
            if {![dict exists $pins $pin]} continue
            set q [create_net [dict get $pins $pin]]
            [$inst findITerm $pin] connect $q
            add_db_net $q [net_value new [dict get $pins $pin]]
            set ::net_map([dict get $pins $pin]) $q
        }
        dict set anchors $inst $place
        lappend leaf_table [list $name $target [llength [leaf_sinks $net]] [expr {[lindex $best 0] / double($dbu)}]]
        set waiting [lsearch -all -inline -not -exact $waiting $name]
    }
}
set leaf_table [lsort -index 0 $leaf_table]

# Patch
# Changes enter the base logic at the substituted nets, the new flops get
# their cones, and any endpoint that still differs is rewired to a copy of
# its cone.
lassign [plan_substitutions $changed] substitutions cone
apply_substitutions $substitutions $cone
foreach name $added {
    lassign $::new_cell($name) master pins
    set inst [$block findInst $name]
    dict for {pin net} $pins {
        if {$pin in [output_pins $master] || [is_clock_pin $master $pin] || $pin in {SCD SCE}} continue
        [$inst findITerm $pin] connect [db_net_for $net [dict get $anchors $inst]]
    }
}
array unset ::db_value
load_db_netlist
lassign [compare_netlists] left
foreach endpoint $left {
    lassign $endpoint pin net
    reconnect [chain_head $pin] [db_net_for $net [place_of $pin]]
}
puts "endpoints rewired to a copy of their cone: [llength $left]"
set swept [sweep]
global_connect

# Placement of the new cells
# Flops stay at their leaves. Logic moves over a few rounds to the middle of
# its connections on nets of a few pins, its loads weighted LOAD_WEIGHT times
# its inputs, so that a long wire is run once, into the logic, and not from
# the logic to each of its loads.
set LOAD_WEIGHT 4
set movable [lmap inst $::eco_added {expr {[dict exists $anchors $inst] ? [continue] : $inst}}]
foreach inst $::eco_added {
    if {[dict exists $anchors $inst]} {
        dict set ::eco_places $inst [dict get $anchors $inst]
    }
}
proc pin_spot {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::eco_places $inst]} {
        return [dict get $::eco_places $inst]
    }
    return [location $inst]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $movable {
        set sum_x 0.0
        set sum_y 0.0
        set weights 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
            set output [$iterm isOutputSignal]
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst || (!$output && ![$other isOutputSignal])} continue
                set weight [expr {$output ? $LOAD_WEIGHT : 1}]
                lassign [pin_spot $other] x y
                set sum_x [expr {$sum_x + $weight * $x}]
                set sum_y [expr {$sum_y + $weight * $y}]
                incr weights $weight
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                incr weights
            }
        }
        if {$weights} {
            dict set ::eco_places $inst [list [expr {round($sum_x / $weights)}] [expr {round($sum_y / $weights)}]]
        }
    }
}
foreach inst $::eco_added {
    lassign [dict get $::eco_places $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

legalize $placed

# Scan chains
# Each chain is traced from its scan input through buffers and delay cells.
# A new flop goes into the link of a chain of its clock that adds the least
# wire, as long as chains 0 to 6 stay within SCAN_BALANCE flops of each other.
# The link is cut at the head of the buffers that serve the next scan input
# alone, so that a buffer shared with functional loads keeps its input.
set SCAN_BALANCE 8

proc scan_next {net} {
    set found {}
    set todo [list $net]
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst $iterm]
            } elseif {[is_buffer [[$inst getMaster] getName]] && [[$inst getFirstOutput] getNet] ne "NULL"} {
                lappend todo [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $found
}

proc bterm_spot {bterm} {
    set box [$bterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# Links {net, from, to, scan pin} of a chain, and its flops
proc trace_chain {chain} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set spot [bterm_spot $port]
    set links {}
    set flops {}
    while 1 {
        set next [scan_next $net]
        if {[llength $next] != 1} {
            error "scan chain $chain forks or ends after [llength $flops] flops"
        }
        lassign [lindex $next 0] kind object scan_pin
        if {$kind eq "port"} {
            return [list $links $flops]
        }
        lappend links [list $net $spot [location $object] $scan_pin]
        lappend flops $object
        set spot [location $object]
        set net [[$object findITerm Q] getNet]
    }
}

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

set enable_tree [lindex [db_tree [[[$block findBTerm scan_en] getNet] getName]] 1]
set ::chains {}
for {set chain 0} {$chain <= $SCAN_CORE_CHAINS} {incr chain} {
    lappend ::chains [trace_chain $chain]
}

# Cheapest link of one chain for a flop, never the one from the scan input,
# whose port would need a hold cell. A neighbour on another clock leaf costs
# LEAF_PENALTY um more, because the skew between leaves takes a hold cell.
# A link also costs the span of each base net that it routes again, the net
# that takes the new scan input and the net that loses the next one. A scan
# input cut off a long functional net had that net routed again, and its new
# route took antenna diodes.
set LEAF_PENALTY 150
proc reroute_span {net} {
    set name [$net getName]
    if {![dict exists $::connections $name] || [dict get $::connections $name] ne [net_pins $net]} {
        return 0
    }
    set box [$net getTermBBox]
    return [expr {[$box dx] + [$box dy]}]
}

proc best_link {chain inst} {
    lassign [location $inst] x y
    set leaf [[$inst findITerm CLK] getNet]
    set best ""
    set index 0
    foreach link [lindex $::chains $chain 0] {
        lassign $link net from to scan_pin
        set wire [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1]) + abs($x - [lindex $to 0]) + abs($y - [lindex $to 1])
                        - abs([lindex $from 0] - [lindex $to 0]) - abs([lindex $from 1] - [lindex $to 1])}]
        set cost [expr {$wire + [reroute_span $net]}]
        set cut [[chain_head $scan_pin] getNet]
        if {$cut ne $net} {
            set cost [expr {$cost + [reroute_span $cut]}]
        }
        set previous [$net getFirstOutput]
        if {$previous eq "NULL" || [[$previous getInst] findITerm CLK] eq "NULL" || [[[$previous getInst] findITerm CLK] getNet] ne $leaf} {
            set cost [expr {$cost + $::LEAF_PENALTY * [[ord::get_db_block] getDbUnitsPerMicron]}]
        }
        if {[[[$scan_pin getInst] findITerm CLK] getNet] ne $leaf} {
            set cost [expr {$cost + $::LEAF_PENALTY * [[ord::get_db_block] getDbUnitsPerMicron]}]
        }
        if {$index && ($best eq "" || $cost < [lindex $best 0])} {
            set best [list $cost $index $wire]
        }
        incr index
    }
    return $best
}

# The cheapest insertion of all flops left goes first
set chain_table {}
set offers [dict create]
foreach name $added {
    set inst [$block findInst $name]
    set port [clock_port [$inst findITerm CLK]]
    for {set chain 0} {$chain <= $SCAN_CORE_CHAINS} {incr chain} {
        if {($chain == $SCAN_CORE_CHAINS) == ($port eq "apb_clk")} {
            dict set offers $name $chain [best_link $chain $inst]
        }
    }
}
while {[dict size $offers]} {
    set lengths [lmap chain [lrange $chains 0 $SCAN_CORE_CHAINS-1] {llength [lindex $chain 1]}]
    set best ""
    dict for {name choices} $offers {
        dict for {chain offer} $choices {
            if {$offer eq ""} continue
            if {$chain < $SCAN_CORE_CHAINS} {
                set after [lreplace $lengths $chain $chain [expr {[lindex $lengths $chain] + 1}]]
                if {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after] > $SCAN_BALANCE} continue
            }
            if {$best eq "" || [lindex $offer 0] < [lindex $best 0]} {
                set best [list {*}$offer $name $chain]
            }
        }
    }
    if {$best eq ""} {
        error "no scan chain takes [dict keys $offers]"
    }
    lassign $best cost index wire name chain
    set inst [$block findInst $name]
    lassign [lindex $chains $chain 0 $index] net from to scan_pin
    set enable [nearest_net [lmap member $enable_tree {$member getName}] [location $inst] $CTS_CLUSTER_SIZE]
    set q [[$inst findITerm Q] getNet]
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $net
    set head [chain_head $scan_pin]
    $head disconnect
    $head connect $q
    lset chains $chain [trace_chain $chain]
    lappend chain_table [list $name $chain [expr {$index + 1}] [expr {$wire / double($dbu)}]]
    dict unset offers $name
    dict for {other choices} $offers {
        if {[dict exists $choices $chain]} {
            dict set offers $other $chain [best_link $chain [$block findInst $other]]
        }
    }
}
set chain_table [lsort -index 0 $chain_table]

# Repair on the changed nets only
# Every other cell and net is held with dont_touch, so repair can only size
# the new cells and the cells on changed nets, and buffer changed nets. The
# clock nets are held too, so no clock buffer is added or moved.
set touched_nets {}
set free [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[$net getSigType] ne "CLOCK" && (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
        lappend touched_nets $net
        foreach iterm [$net getITerms] {
            dict set free [$iterm getInst] 1
        }
    } else {
        $net setDoNotTouch 1
    }
}
foreach inst $::eco_added {
    dict set free $inst 1
}
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $free $inst] && ![[$inst getMaster] isFiller]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
puts "repair: [llength $touched_nets] changed nets, [dict size $free] cells free"

# New nets get placement estimates, and every net of the base its extracted
# parasitics again, the clock nets included, so that hold repair sees the
# real skew
estimate_parasitics -placement
read_corner_spefs $::env(SPEF) $out
# The margins keep the SRAM pins' own limits at the slow corner after routing
set slew_margin 10
set cap_margin 10
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp

# Hold, with scan_en and test_mode free so that the new shift paths are
# repaired too
unset_dont_use $HOLD_CELLS
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -from [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_dont_use $HOLD_CELLS

foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst $held {
    $inst setDoNotTouch 0
}
legalize $placed
check_placement -verbose

# The patched database against the new netlist, buffers included
array unset ::db_value
array unset ::net_busy
load_db_netlist
lassign [compare_netlists] left
if {[llength $left]} {
    error "[llength $left] endpoints differ from the new netlist after the ECO, first [pin_key [lindex $left 0 0]]"
}
puts "patched netlist equals the new netlist at every endpoint"

# New pins and leaves
set open_pins {}
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] || [[$inst getMaster] isFiller]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins]} {
    error "[llength $open_pins] new pins unconnected: [lrange $open_pins 0 9]"
}
# Clock sinks per net. Antenna diodes are not sinks: the routed ECO of
# commit 16d94c0 put four on a leaf of the forward branch metric that has
# five sinks, and counted as loads they stopped this stage on a net it had
# not touched.
proc clock_sinks {net} {
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::DIODE_CELL} {
            incr sinks
        }
    }
    return $sinks
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [clock_sinks $net] > $CTS_CLUSTER_SIZE} {
        error "clock net [$net getName] drives [clock_sinks $net] sinks, over the limit of $CTS_CLUSTER_SIZE"
    }
}

# Changed nets lose their wires and are routed again
lassign [unroute_changed_nets $block $placed $connections] rerouted_nets rerouted
global_route -end_incremental

# Routing
# Only the changed nets are routed again: with a patch of about a hundred
# cells the router met few kept wires (no violation on the scratch layout of
# 0d308f6).
lassign [route_changes $out $base_antennas] antenna_new antenna_all

write_db $out/$top.odb
write_verilog $out/$top.v

# Records
lassign [cell_changes $block $placed] added_cells changed_cells
set report [open $out/eco_window.rpt w]
puts $report "changed endpoints        [llength $changed]"
puts $report "new registers            [llength $added]"
puts $report "substituted nets         [llength $substitutions]"
puts $report "cells swept              $swept"
puts $report "cells added              $added_cells"
puts $report "cells moved or resized   $changed_cells"
puts $report "nets routed again        $rerouted"
puts $report "antenna nets, new        $antenna_new"
puts $report "antenna nets, all        $antenna_all"
puts $report ""
puts $report [format "%-44s %-34s %5s %10s" flop leaf sinks "logic (um)"]
foreach row $leaf_table {
    lassign $row name leaf sinks distance
    set net [[[$block findInst $leaf] getFirstOutput] getNet]
    puts $report [format "%-44s %-34s %5d %10.1f" $name $leaf [load_count $net] $distance]
}
puts $report ""
puts $report [format "%-44s %5s %8s %10s" flop chain position "wire (um)"]
foreach row $chain_table {
    lassign $row name chain index wire
    set flops [lindex [trace_chain $chain] 1]
    set position [expr {[lsearch -exact $flops [$block findInst $name]] + 1}]
    puts $report [format "%-44s %5d %8d %10.1f" $name $chain $position $wire]
}
puts $report "chain lengths: [lmap chain $::chains {llength [lindex $chain 1]}]"
puts $report ""
puts $report "substitutions"
foreach substitution $substitutions {
    lassign $substitution net roots
    puts $report "  [lindex $::new_cell([lindex $::new_driver($net) 0]) 0] for [dict keys $roots]"
}
puts $report "removed [llength $::eco_removed]: $::eco_removed"
puts $report ""
puts $report "diodes"
set diodes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $DIODE_CELL || [dict exists $placed [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        dict incr diodes [[$iterm getNet] getName]
    }
}
dict for {name count} $diodes {
    puts $report [format "  %-44s %d%s" $name $count [expr {[dict exists $rerouted_nets $name] ? "" : ", a net the ECO did not change"}]]
}
close $report
puts [exec cat $out/eco_window.rpt]

router_violations $out
if {$antenna_new} {
    error "ECO routing leaves $antenna_new antenna nets that the base did not have, see $out/antenna.rpt"
}
