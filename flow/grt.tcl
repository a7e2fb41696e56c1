# Global route, antenna repair and timing repair on routed parasitics
source flow/common.tcl
source flow/route_config.tcl
source flow/reports.tcl
source flow/repair.tcl

read_corners
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/rc_corners.tcl
set_dont_use [concat $DONT_USE $REPAIR_DONT_USE]
set_max_transition $MAX_TRANSITION [current_design]

# Routing layers
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $LAYER_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Clock tree held in place
# Legalization after repair would otherwise move clock buffers, and the
# incremental routes after it then reroute the ruled trunks, which stopped
# global routing with GRT-0183 (heap underflow in the 3D maze router).
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    $inst setPlacementStatus FIRM
    incr held
}
puts "clock tree cells held: $held"

# Trunks
# The trunks are routed at single width, like every clock net. A double-width,
# double-spacing rule was kept up to the routed ECO on the second full pass,
# but the detailed router dropped segments of ruled nets when it wrote their
# route back there, so the ECO had to route them again without it. The
# trunks' slew, skew and current at single width are in the run record
# Closure of the base revision (scripts/trunk_current.tcl).

# Global route
# With the carry-save ACS and the capture flops drawn to their pins, 50
# iterations at placement's adjustments left 351 overflowed edges, most of
# them at the south pin edge of strip S3 above the forward ACS. Metal2 and
# Metal3 get more of their tracks here, and the router may end with a few
# overflowed edges for detailed routing to clear; the stage reports them, and
# detailed routing stops on any violation it leaves.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
global_route -congestion_iterations 100 -verbose -allow_congestion -congestion_report_file $out/congestion.rpt
set overflow 0
if {[file exists $out/congestion.rpt]} {
    set overflow [regexp -all -line {^violation type:} [exec cat $out/congestion.rpt]]
}
puts "global route: $overflow overflowed edges left for detailed routing"

# Estimates
# The layer values carry sign-off's capacitance scale of each corner
# (flow/rc_corners.tcl), so that repair here sees the slow and fast corners
# as sign-off's extraction does.
set_corner_estimates

# Slews of the routed nets
# The incremental routes may leave overflow too. After the hold repair on
# the second pass's layout they stopped with GRT-0232 (congestion too high).
estimate_parasitics -global_routing
repair_design
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion
report_stage $out
file rename -force $out/timing.rpt $out/timing_routed.rpt
file rename -force $out/setup_path.rpt $out/setup_path_routed.rpt

# Setup is not repaired here. On global-route parasitics the repair had not
# finished its first pass over 452 endpoints after 14 to 25 minutes. Written
# out as SPEF and read back, the same parasitics let it finish in about six
# minutes (the clock-strip pass's tree database: -1.348 to -0.532 ns), but
# the nets it changed then lost more than it had won once they were routed:
# -1.762 ns after a second global route of the whole block, -1.987 ns after
# incremental routes of the changed nets (run record "Global-route repair
# and the forward pin row"). The changed nets lie in the forward pin row,
# where every route detours.

# Hold
repair_hold -global_routing
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion

# Antennas
# Diodes come last, so that timing repair cannot move them off their pins.
# Each round routes the changed nets again; without -allow_congestion the
# router spent its iterations on the overflow that the incremental routes
# had left, and the stage's antenna repair had not ended after an hour.
repair_antennas $DIODE_CELL -iterations $ANTENNA_ITERATIONS -ratio_margin $ANTENNA_RATIO_MARGIN -allow_congestion
check_antennas -report_file $out/antenna.rpt
check_placement -verbose
global_connect

write_db $out/$top.odb
write_guides $out/$top.guide

# Reports
estimate_parasitics -global_routing
report_stage $out

