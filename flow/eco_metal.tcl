# Window-start revision as a metal-only change on the base's spare cells
source flow/common.tcl
source flow/route_config.tcl
source flow/reports.tcl
source flow/spares.tcl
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
set base_antennas [antenna_nets $out/antenna_base.rpt]
puts "antenna nets of the base: [dict size $base_antennas]"

# Spare cells
# Every spare is free at the start. Their dont_touch marks, which kept the
# base's repair off them, come off here so that they can be connected.
set ::spare_masters [spare_master_set]
set spare_cells {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        dict set ::spare_free [$inst getName] 1
        lappend spare_cells $inst
    }
}
if {![llength $spare_cells]} {
    error "the base database holds no spare cell"
}
puts "spare cells: [llength $spare_cells]"

global_route -start_incremental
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

# Spare of a master nearest a place
# A buffer, delay cell or flop may take a stronger master of its kind, since
# repair sizes some spare flops up.
set SPARE_SUBSTITUTES {
    sg13g2_sdfrbpq_1 {sg13g2_sdfrbpq_2}
    sg13g2_buf_1 {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
    sg13g2_buf_2 {sg13g2_buf_4 sg13g2_buf_8}
    sg13g2_buf_4 {sg13g2_buf_8}
    sg13g2_dlygate4sd1_1 {sg13g2_dlygate4sd3_1}
    sg13g2_dlygate4sd2_1 {sg13g2_dlygate4sd3_1}
}
proc nearest_spare {master place {clock ""}} {
    set masters [list $master]
    if {[dict exists $::SPARE_SUBSTITUTES $master]} {
        lappend masters {*}[dict get $::SPARE_SUBSTITUTES $master]
    }
    set best ""
    foreach spare $::spare_cells {
        if {![dict exists $::spare_free [$spare getName]]} continue
        if {[[$spare getMaster] getName] ni $masters} continue
        if {$clock ne "" && [db_clock_root [$spare findITerm CLK]] ne $clock} continue
        lassign [location $spare] x y
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $spare]
        }
    }
    if {$best eq ""} {
        error "no free spare [join $masters { or }][expr {$clock eq "" ? "" : " on $clock"}]"
    }
    dict unset ::spare_free [[lindex $best 1] getName]
    return $best
}

proc spare_pool_of {name} {
    regsub {^spare_} $name {} pool
    regsub {_[0-9]+$} $pool {} pool
    return $pool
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
                if {$db_inst ne "NULL" && ![dict exists $::spare_free [$db_inst getName]]} {
                    lappend points [spot_of $db_inst]
                }
            }
            set nets [lsort -unique $next]
        }
    }
    return $points
}

# New flops on spare flops
# Flops are taken in rounds, each placing those whose logic has a place, so
# that a mark passed between new flops runs along its way. Each takes the
# free spare flop of its clock nearest its logic, which already sits on a
# leaf and a scan chain. The spare goes by the register's name until the
# patch is checked, and its output net by the new netlist's, which it keeps.
set flop_table {}
set anchors [dict create]
set ::spare_roles [dict create]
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
        set core [$block getCoreArea]
        set ready [list [lindex $waiting 0] [list [$core xCenter] [$core yCenter]]]
    }
    foreach {name spot} $ready {
        lassign $::new_cell($name) master pins
        set root [new_clock_root [dict get $pins CLK]]
        lassign [nearest_spare $master $spot $root] distance inst
        set spare [$inst getName]
        dict set ::spare_roles $name $spare
        $inst rename $name
        set ::new_register($name) 1
        foreach pin {D RESET_B} {
            [$inst findITerm $pin] disconnect
        }
        set link [[$inst findITerm Q] getNet]
        set q [create_net [dict get $pins Q]]
        foreach iterm [$link getITerms] {
            $iterm disconnect
            $iterm connect $q
        }
        foreach bterm [$link getBTerms] {
            $bterm disconnect
            $bterm connect $q
        }
        odb::dbNet_destroy $link
        add_db_net $q [net_value new [dict get $pins Q]]
        set ::net_map([dict get $pins Q]) $q
        dict set anchors $inst [location $inst]
        dict set ::eco_places $inst [location $inst]
        lappend flop_table [list $name $spare [expr {$distance / double($dbu)}]]
        set waiting [lsearch -all -inline -not -exact $waiting $name]
    }
}

# Patch
# Changes enter the base logic at the substituted nets, each by one spare
# gate over the base's nets where one serves and by a copy of the new gate
# otherwise, the new flops get their cones, and any endpoint that still
# differs is rewired to a copy of its cone.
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

# Places the new logic asks for
# Each gate's place is the middle of its connections on nets of a few pins,
# its loads weighted LOAD_WEIGHT times its inputs, over a few rounds.
set LOAD_WEIGHT 4
set movable [lmap inst $::eco_added {expr {[dict exists $anchors $inst] ? [continue] : $inst}}]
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

# New cells onto spares
# Pairs of a new cell and a free spare that can take it are taken nearest
# first, so that no cell takes the spare that a nearer one needs. The spare
# takes the cell's connections, and the cell goes. A gate may also stand in
# for another with one input tied, at a cost of SPARE_EQUIVALENT_COST um, so
# that a pool that has run out of one kind still serves the gates beside
# it: on the first routed revision a metric bit of the forward ACS took a
# nand2 from a cluster 300 um away and missed setup by 1.47 ns.
set SPARE_EQUIVALENT_COST 10
set SPARE_EQUIVALENTS {
    sg13g2_nand2_1 {
        sg13g2_a21oi_1 {A A1 B A2 Y Y} {B1 0}
        sg13g2_o21ai_1 {A A1 B B1 Y Y} {A2 0}
    }
    sg13g2_inv_1 {
        sg13g2_nor2_1 {A A Y Y} {B 0}
        sg13g2_nand2_1 {A A Y Y} {B 1}
    }
    sg13g2_nor2_1 {
        sg13g2_o21ai_1 {A A1 B A2 Y Y} {B1 1}
        sg13g2_a21oi_1 {A A2 B B1 Y Y} {A1 1}
    }
}

# A repair buffer whose master and stronger ones have no free spare left takes
# a weaker buffer, at a cost that puts it behind every other way. Sign-off
# judges the slew and load that it leaves.
set SPARE_FALLBACK_COST 500
set SPARE_FALLBACKS {
    sg13g2_buf_8 {sg13g2_buf_4 sg13g2_buf_2}
    sg13g2_buf_4 {sg13g2_buf_2}
}

# Ways a spare master takes a cell's master: {pin map, tied pins, cost}
proc spare_ways {master} {
    set ways [dict create $master [list {} {} 0]]
    if {[dict exists $::SPARE_FALLBACKS $master]} {
        set cost $::SPARE_FALLBACK_COST
        foreach other [dict get $::SPARE_FALLBACKS $master] {
            dict set ways $other [list {} {} $cost]
            incr cost $::SPARE_FALLBACK_COST
        }
    }
    if {[dict exists $::SPARE_SUBSTITUTES $master]} {
        foreach other [dict get $::SPARE_SUBSTITUTES $master] {
            dict set ways $other [list {} {} 0]
        }
    }
    if {[dict exists $::SPARE_EQUIVALENTS $master]} {
        foreach {other pins tied} [dict get $::SPARE_EQUIVALENTS $master] {
            dict set ways $other [list $pins $tied $::SPARE_EQUIVALENT_COST]
        }
    }
    return $ways
}

proc realize_on_spares {cells places {order {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pairs {}
    foreach inst $cells {
        set ways [spare_ways [[$inst getMaster] getName]]
        lassign [dict get $places $inst] x y
        foreach spare $::spare_cells {
            set spare_master [[$spare getMaster] getName]
            if {![dict exists $::spare_free [$spare getName]] || ![dict exists $ways $spare_master]} continue
            lassign [location $spare] sx sy
            set cost [expr {abs($sx - $x) + abs($sy - $y) + [lindex [dict get $ways $spare_master] 2] * $dbu}]
            lappend pairs [list $cost $inst $spare]
        }
    }
    set done [dict create]
    set table {}
    set pairs [lsort -integer -index 0 $pairs]
    if {[llength $order]} {
        # Most critical cell first, each to its cheapest free spare
        set by_cell [dict create]
        foreach pair $pairs {
            dict lappend by_cell [lindex $pair 1] $pair
        }
        set pairs {}
        foreach inst $order {
            if {[dict exists $by_cell $inst]} {
                lappend pairs {*}[dict get $by_cell $inst]
            }
        }
    }
    foreach pair $pairs {
        lassign $pair cost inst spare
        if {[dict exists $done $inst] || ![dict exists $::spare_free [$spare getName]]} continue
        dict unset ::spare_free [$spare getName]
        dict set done $inst 1
        lassign [dict get [spare_ways [[$inst getMaster] getName]] [[$spare getMaster] getName]] pins tied
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            set target [$spare findITerm [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : $pin}]]
            $target disconnect
            if {$net ne "NULL"} {
                $iterm disconnect
                $target connect $net
            }
        }
        # A pin tied low stays on its spare tie net
        dict for {pin value} $tied {
            if {$value} {
                set target [$spare findITerm $pin]
                $target disconnect
                $target connect [tie_net 1 [location $spare]]
            }
        }
        lappend table [list [$spare getName] [[$inst getMaster] getName] [[$spare getMaster] getName] [expr {$cost / double($dbu)}]]
        set ::eco_added [lsearch -all -inline -not -exact $::eco_added $inst]
        odb::dbInst_destroy $inst
    }
    set left {}
    foreach inst $cells {
        if {![dict exists $done $inst]} {
            lappend left "[$inst getName] ([[$inst getMaster] getName])"
        }
    }
    if {[llength $left]} {
        error "[llength $left] new cells find no free spare: [lrange $left 0 9]"
    }
    return $table
}
# Criticality of the new gates
# Placed for a moment at the places they ask for, the gates are ranked by
# the setup slack at their outputs, and the most critical take their spares
# first. Taken nearest pair first, the forward ACS metric bits' gates lost
# the nearby nand2s to the window-flag logic and ran through three a21oi
# stand-ins (-0.56 ns on the revision of the routed base of commit f35cf53).
foreach inst $::eco_added {
    lassign [dict get $::eco_places $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
global_connect
estimate_parasitics -placement
set ranked {}
foreach inst $::eco_added {
    set output [$inst getFirstOutput]
    set slack 1e9
    if {$output ne "NULL"} {
        set value [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max]
        if {$value ne "" && $value ne "INF"} {
            set slack $value
        }
    }
    lappend ranked [list $slack $inst]
}
set order [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
puts "new gates by slack: worst [lindex [lsort -real -index 0 $ranked] 0 0] ns"
set spare_table [realize_on_spares $::eco_added $::eco_places $order]
global_connect

# Timing on the spares
# Every unchanged net is held, so repair can only buffer the changed nets,
# and only with masters that the spares hold. Its buffers then go onto
# spares too. A cell held with dont_touch could not be rewired to a buffer
# (RSZ-3006), so a cell that repair resizes takes its own master back.
set touched_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[$net getSigType] ne "CLOCK" && (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
        lappend touched_nets $net
    } else {
        $net setDoNotTouch 1
    }
}
puts "repair: [llength $touched_nets] changed nets"
set repair_masters {}
foreach master [dict keys $::spare_masters] {
    if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
        lappend repair_masters $master
    }
}
set_dont_use [lmap cell [get_lib_cells *] {expr {[get_name $cell] in $repair_masters ? [continue] : [get_name $cell]}}]
estimate_parasitics -placement
read_corner_spefs $::env(SPEF) $out
set slew_margin 10
set cap_margin 10
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_false_path -from [get_ports {test_mode scan_en}]
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
set_case_analysis 0 [get_ports {test_mode scan_en}]
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
        $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $placed $name] 0]]
        incr restored
    }
}
puts "resized cells given their own master back: $restored"
set repaired {}
set repair_places [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] && ![dict exists $::spare_roles $name] && ![[$inst getMaster] isFiller]} {
        lappend repaired $inst
        dict set repair_places $inst [location $inst]
    }
}
puts "repair buffers: [llength $repaired]"
lappend spare_table {*}[realize_on_spares $repaired $repair_places]
global_connect

# The patched database against the new netlist, buffers included
array unset ::db_value
array unset ::net_busy
load_db_netlist
lassign [compare_netlists] left
if {[llength $left]} {
    error "[llength $left] endpoints differ from the new netlist after the ECO, first [pin_key [lindex $left 0 0]]"
}
puts "patched netlist equals the new netlist at every endpoint"

# Spare flops go by their own names again
dict for {name spare} $::spare_roles {
    [$block findInst $name] rename $spare
}

# Metal only: nothing added, moved, resized or removed
lassign [cell_changes $block $placed] added_cells changed_cells
set missing 0
dict for {name entry} $placed {
    if {[$block findInst $name] eq "NULL"} {
        incr missing
    }
}
if {$added_cells || $changed_cells || $missing} {
    error "not metal-only: $added_cells cells added, $changed_cells moved or resized, $missing removed"
}
set open_pins {}
foreach inst [$block getInsts] {
    if {[dict exists $::spare_free [$inst getName]] || [[$inst getMaster] isFiller] || [[$inst getMaster] getName] eq $DIODE_CELL} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins]} {
    error "[llength $open_pins] input pins left open: [lrange $open_pins 0 9]"
}

# Changed nets lose their wires and are routed again
lassign [unroute_changed_nets $block $placed $connections] rerouted_nets rerouted
global_route -end_incremental

# Routing
# The router's antenna repair would add diodes, so a net that breaks a ratio
# takes the free spare diode nearest the gates that the antenna report names,
# and is routed again.
proc violating_pins {text name} {
    set pins {}
    set inside 0
    foreach line [split $text \n] {
        if {[regexp {^\s*Net:\s*(\S+)} $line -> net]} {
            set inside [expr {$net eq $name}]
        } elseif {$inside && [regexp {^\s*Pin:\s*(\S+)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

set route_args [list -output_drc $out/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
set diode_table {}
for {set round 0} {$round < $ANTENNA_ITERATIONS} {incr round} {
    set nets {}
    foreach net [dict keys [antenna_nets $out/antenna.rpt]] {
        if {![dict exists $base_antennas $net]} {
            lappend nets $net
        }
    }
    if {![llength $nets]} break
    set report_text [exec cat $out/antenna.rpt]
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        set places {}
        foreach pin [violating_pins $report_text $name] {
            set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst ne "NULL"} {
                lappend places [location $inst]
            }
        }
        if {![llength $places]} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend places [location [$iterm getInst]]
                }
            }
        }
        lassign [nearest_spare $DIODE_CELL [middle $places]] distance diode
        [$diode findITerm A] disconnect
        [$diode findITerm A] connect $net
        lappend diode_table [list $name [$diode getName] [expr {$distance / double($dbu)}]]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set rerouted_nets $name 1
    }
    global_route -end_incremental
    detailed_route {*}$route_args
}
set antenna_new [new_antennas $out/antenna.rpt $base_antennas]
global_connect
check_placement -verbose

# Unused spares keep their dont_touch marks for a later fix
foreach spare $spare_cells {
    if {[dict exists $::spare_free [$spare getName]]} {
        $spare setDoNotTouch 1
    }
}

# Array flops by the new netlist's names, for sign-off's pairing with the RTL
puts "register array flops given the new netlist's names: [rename_register_words]"

write_db $out/$top.odb
write_verilog $out/$top.v

# Records
set used [dict create]
foreach row $spare_table {
    dict incr used [lindex $row 2]
}
set report [open $out/eco_metal.rpt w]
puts $report "changed endpoints        [llength $changed]"
puts $report "new registers            [llength $added]"
puts $report "substituted nets         [llength $substitutions]"
puts $report "of them by one spare gate $::rewrites"
puts $report "cells left dead          [llength $::eco_dead]"
puts $report "spare flops used         [llength $flop_table]"
puts $report "spare cells used         [expr {[llength $spare_table] + [llength $flop_table] + [llength $diode_table]}]"
puts $report "nets routed again        $rerouted"
puts $report "antenna nets, new        $antenna_new"
puts $report ""
puts $report [format "%-44s %-28s %-16s %10s" flop spare pool "logic (um)"]
foreach row [lsort -index 0 $flop_table] {
    lassign $row name spare distance
    puts $report [format "%-44s %-28s %-16s %10.1f" $name $spare [spare_pool_of $spare] $distance]
}
puts $report ""
puts $report [format "%-28s %-22s %-22s %-16s %10s" spare "master asked" "spare master" pool "off (um)"]
foreach row [lsort -index 0 $spare_table] {
    lassign $row spare asked master distance
    puts $report [format "%-28s %-22s %-22s %-16s %10.1f" $spare $asked $master [spare_pool_of $spare] $distance]
}
puts $report ""
puts $report "diodes"
foreach row $diode_table {
    lassign $row net diode distance
    puts $report [format "  %-44s %-28s %8.1f" $net $diode $distance]
}
puts $report ""
puts $report "dead cells, inputs tied: $::eco_dead"
puts $report ""
puts $report "substitutions (the new netlist's gate, or the one spare gate that replaced its copy)"
foreach substitution $substitutions {
    lassign $substitution net roots
    foreach root [dict keys $roots] {
        set gate [expr {[dict exists $::rewrite_gates $root] ? "one [dict get $::rewrite_gates $root]" : [lindex $::new_cell([lindex $::new_driver($net) 0]) 0]}]
        puts $report "  $gate for $root"
    }
}
close $report
puts [exec cat $out/eco_metal.rpt]

# A new antenna net left here is judged by sign-off's antenna check on the
# revision, so the stage writes its layout and names the nets.
router_violations $out
if {$antenna_new} {
    puts "warning: ECO routing leaves $antenna_new antenna nets that the base did not have, see $out/antenna.rpt"
}
