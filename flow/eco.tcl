# Routed ECO: port leaves and scan chain ends recentred, slews and hold
# repaired on extracted parasitics, and only the changed nets routed again,
# next to the route stage's wiring
#
# The earlier versions of this stage gave the block a new global route. Every
# one of them detoured nets of the forward channel, up to eight times their
# span, and lost the setup that repair had won before routing (run records
# "Routed ECO repaired on the global route" and "Routed ECO with early sample
# leaves"). The route stage's wires are therefore kept, and this stage
# changes as few nets of the forward pin row as it can.
source flow/common.tcl
source flow/route_config.tcl
source flow/reports.tcl
source flow/eco_common.tcl

read_corners
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/rc_corners.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $LAYER_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use [concat $DONT_USE $REPAIR_DONT_USE]
set_max_transition $MAX_TRANSITION [current_design]
set block [ord::get_db_block]

# Extracted timing before the ECO, scaled by corner as sign-off scales it.
# With placement estimates made first, so that the nets the repair changes
# would be estimated from placement, repair_design stopped with EST-0104
# (inconsistent parasitics state).
read_corner_spefs $::env(SPEF) $out
report_before $out

# Placement and connections before the edits
set placed [placement_snapshot $block]
set connections [connection_snapshot $block]

# Antenna nets of the route stage, which this stage is not asked to mend
set base_antennas [antenna_nets $out/antenna_base.rpt]
puts "antenna nets of the route stage: [dict size $base_antennas]"

remove_fillers
global_route -start_incremental

# Ruled clock nets, routed again without their rule
unrule_clock_nets $block

# Port and ECO leaves off the register mean
# The tree stage sets them on placement estimates; on the extracted layout
# the input stage's port registers arrived up to 0.37 ns after the register
# mean (layout of commit 1190d67), outside the specification's window. Each
# such leaf is hung again from the output of its own branch that brings it
# nearest (flow/eco_skew.tcl).
source flow/clock_leaves.tcl
source flow/eco_skew.tcl
strip_setup
recentre_leaves clk {clkbuf_port_* clkbuf_eco_*} 0.10
recentre_chain_ends clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} 0.40 {clkbuf_port_* clkbuf_eco_*}

# Useful skew for setup: a gated branch that captures failing paths is
# clocked later, by what the paths it launches can give (flow/eco_skew.tcl)
skew_for_setup 0.10 0.60 {clkbuf_port_* clkbuf_eco_*}

# Scan chains that end on a synchronizer's first stage (flow/eco_scan.tcl)
source flow/eco_scan.tcl
puts "scan chain ends mended: [mend_chain_ends [expr {$SCAN_CORE_CHAINS + 1}]]"

# No early leaves
# An earlier version of this stage gave the forward branch metric's sample
# registers leaves 0.80 ns early. Their targets were read before the leaves'
# own load was added, so they launched only 0.16 ns early, and clock
# reconvergence pessimism on those paths fell from 0.34 to 0.19 ns, so that
# they gained nothing (run record "Routed ECO with early sample leaves").

# Capture flops stay at their pins
# Repair sized up a sample register of the forward pin row, and legalization
# around its locked neighbours then put it 91 um from its pin, where its SRAM
# output's load rose to 129.7 fF against 64 fF (layout of commit 95a7dc9).
# The pin-row fences' members get their own masters back after the repairs
# (below), so that they are locked where they are. Marked do-not-touch
# instead, they stopped repair_design with RSZ-3006 on a sample register's
# output net.

# Slews
# The margins keep the SRAM pins' own limits at the slow corner after routing.
# Repair skips nets under case analysis, so test_mode and scan_en are freed
# for the slew repair (the clock gates' test-enable nets).
# Setup is not repaired here. Sizing up the forward branch metric's gates
# (198 cells in the forward pin row, -1.798 to -1.204 ns before routing) took
# the wires off 779 nets there, and the router left 11 to 30 Metal5 shorts
# against the supply straps over u_ring_fwd_second after 30 to 64 iterations
# (run record "Routed ECO with early sample leaves").
set slew_margin 10
set cap_margin 10
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Hold, with scan_en and test_mode free so that shift paths into SCD are
# repaired too. The ports themselves are held constant in both modes, so
# paths from them are not repaired. The extraction here reads hold as
# sign-off does (design review C3), so the margin covers only the detailed
# route's departures from the estimates of the changed nets.
set hold_margin 0.05
unset_dont_use $HOLD_CELLS
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -from [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $hold_margin

# Endpoints that hold repair leaves (RSZ-0064) get a delay cell of their own
# in front of the endpoint pin, as long as setup there keeps its margin.
set mended 0
report_checks -corner fast -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0 -format end > $out/hold_left.rpt
foreach line [split [exec cat $out/hold_left.rpt] \n] {
    if {![regexp {^(\S+)/(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> inst_name pin_name slack]} continue
    set pin [get_pins $inst_name/$pin_name]
    if {[get_property $pin slack_max] < 0.3} continue
    incr mended
    insert_buffer -buffer_cell [lindex $HOLD_CELLS 0] -load_pins $pin -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
}
puts "hold endpoints mended with a delay cell: $mended"
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_dont_use $HOLD_CELLS

# Delay cells on SRAM inputs go to the pin row
# A delay cell is a weak driver. On the layout of commit 95a7dc9 two that
# hold repair had put next to their registers drove 350 um wires to
# u_ring_fwd_second's A_ADDR[5] and B_ADDR[0] at 1.66 and 1.43 ns, against
# the SRAM's 0.595 ns. The plan keeps a macro's hold buffers in its pin row,
# so each new delay cell that drives a macro pin joins that macro's pin-row
# fence at the point nearest the pin, and the stronger driver before it
# takes the long wire. A slew repair after hold repair cannot do it here: on
# the routed parasitics it found the violations and inserted nothing.
set set_aside 0
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] || [[$inst getMaster] getName] ni $HOLD_CELLS} continue
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        set macro [$iterm getInst]
        if {![[$macro getMaster] isBlock]} continue
        set region [$block findRegion "pin_row_[string map {. _ / _} [$macro getName]]"]
        if {$region eq "NULL"} {
            error "no pin-row fence for [$macro getName]"
        }
        set pin [$iterm getBBox]
        set fence [lindex [$region getBoundaries] 0]
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - $width / 2, [$fence xMin]), [$fence xMax] - $width)}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - $height / 2, [$fence yMin]), [$fence yMax] - $height)}]
        $inst setLocation $x $y
        $region addInst $inst
        incr set_aside
        break
    }
}
puts "delay cells moved to their SRAM pin's row: $set_aside"

# Pin-row members back to their own masters
set restored 0
foreach inst [$block getInsts] {
    if {[$inst getRegion] eq "NULL" || ![dict exists $placed [$inst getName]]} continue
    set master [lindex [dict get $placed [$inst getName]] 0]
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
    }
}
puts "pin-row members given their own masters back: $restored"

# Timing after the edits, on extraction and the changed nets' estimates
report_stage $out
file rename -force $out/timing.rpt $out/timing_repaired.rpt

# Legalization of the new and resized cells around the locked rest
legalize $placed
check_placement -verbose

# Changed nets lose their wires and are routed again
# The incremental global route of the changed nets ends with congestion in
# the forward pin row (GRT-0115), which the detailed router clears. Antenna
# repair reroutes its nets globally too, and without -allow_congestion it
# marks the guides congested, so that the next detailed route stops with
# DRT-0352 (a trial of this stage with a new global route stopped there).
# Its calls from route_changes therefore allow congestion.
rename repair_antennas repair_antennas_strict
proc repair_antennas {args} {
    repair_antennas_strict {*}$args -allow_congestion
}
# A trial of this stage that also sized the forward branch metric's gates
# reached 12 violations by the 25th router iteration and still had 11 after
# the 64th, so each detailed route of this stage ends after 30 iterations
# and leaves the rest to the rounds below.
rename detailed_route detailed_route_all
proc detailed_route {args} {
    detailed_route_all {*}$args -droute_end_iter 30
}
lassign [unroute_changed_nets $block $placed $connections] changed_nets rerouted
global_route -end_incremental -allow_congestion
lassign [route_changes $out $base_antennas] antenna_new antenna_all

# Nets the router leaves in violation
# In that trial, on the route of commit b04b931's flow, each of the 11 was a
# net of the forward branch metric whose Metal5 wire crossed a supply strap
# over u_ring_fwd_second. Those nets lose their wires, get new guides from
# incremental global routing, and are routed again, for at most two rounds.
proc violation_nets {report} {
    set nets [dict create]
    if {![file exists $report]} {
        return {}
    }
    foreach {line sources} [regexp -all -inline -line {srcs:(.*)$} [exec cat $report]] {
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                dict set nets $name 1
            }
        }
    }
    return [dict keys $nets]
}
set route_args [list -output_drc $out/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
for {set round 1} {$round <= 2} {incr round} {
    set names [violation_nets $out/route_drc.rpt]
    if {![llength $names]} break
    puts "router violations left on [llength $names] nets, round $round: $names"
    global_route -start_incremental -allow_congestion
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "router report names net $name, which the database lacks"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
    }
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_args
}

write_db $out/$top.odb

# Records
lassign [cell_changes $block $placed] added_cells changed_cells
set counts [list \
    "cells added" $added_cells \
    "cells moved or resized" $changed_cells \
    "hold endpoints mended" $mended \
    "nets changed" [dict size $changed_nets] \
    "nets routed again" $rerouted \
    "antenna nets, new" $antenna_new \
    "antenna nets, all" $antenna_all]
set report [open $out/eco.rpt w]
foreach {name count} $counts {
    puts $report [format "%-24s %s" $name $count]
}
close $report
puts [exec cat $out/eco.rpt]

router_violations $out
if {$antenna_new} {
    error "ECO routing leaves $antenna_new antenna nets that the route stage did not have, see $out/antenna.rpt"
}
