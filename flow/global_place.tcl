# Global placement, scan chains and tie sharing
source flow/common.tcl

read_corners
read_db $::env(INPUT)
read_constraints $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/wire_rc.tcl

# Routing model
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $LAYER_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Cells for repair
# Repair buffers start at sg13g2_buf_2, because buf_1 fanout trees gave
# 1.0 to 1.4 ns slews and 0.6 to 1.1 ns a stage. The delay cells are kept
# for hold repair after the tree.
set_dont_use [concat $DONT_USE $REPAIR_DONT_USE]
set_max_transition $MAX_TRANSITION [current_design]

# Density screen over the pin rows
# (kept here rather than in flow/config.tcl, whose change reruns synthesis)
set PIN_ROW_SCREEN_DENSITY 50
# The pin rows drew their macros' read logic and the repair buffers after it
# to 86 to 91% in 50 um tiles under the forward ring copies (clock-strip pass),
# where global routing then detoured the forward channel's nets. A partial
# blockage holds global placement to PIN_ROW_SCREEN_DENSITY percent there, so
# that repair finds room beside the pins. It is taken off again after global
# placement, so that legalization and repair see the rows as before.
set block [ord::get_db_block]
set screens {}
foreach region [$block getRegions] {
    if {![string match pin_row_* [$region getName]]} continue
    foreach box [$region getBoundaries] {
        set screen [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $screen setMaxDensity $PIN_ROW_SCREEN_DENSITY
        lappend screens $screen
    }
}
if {![llength $screens]} {
    error "no pin-row fence to screen"
}
puts "density screens: [llength $screens] pin rows at $PIN_ROW_SCREEN_DENSITY%"

# Global placement
global_placement -routability_driven -timing_driven -density $PLACE_DENSITY -pad_left 1 -pad_right 1
foreach screen $screens {
    odb::dbBlockage_destroy $screen
}

# Scan chains by placement
source flow/scan_stitch.tcl

# Tie cells shared by neighbouring flops
share_ties $TIE_MAX_LOADS $TIE_SPAN

# Every endpoint constrained
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $out/check_setup.rpt
if {[file size $out/check_setup.rpt]} {
    puts [exec head -40 $out/check_setup.rpt]
    error "check_setup found unconstrained or unclocked logic, see $out/check_setup.rpt"
}

# The timing-driven placer leaves the resizer holding pins that the chains
# and the tie sharing remove, and repair_design then crashes in the same
# session. Repair therefore starts from this database in a new session.
write_db $out/global.odb
