# Detailed route, antenna repair on routed wires and fill
source flow/common.tcl
source flow/route_config.tcl
source flow/eco_common.tcl

read_corners
read_db $::env(INPUT)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Detailed route
set route_args [list -output_drc $out/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Antennas on the routed wires
# One more round of diodes and routing if the real wires break a ratio
if {[repair_antennas $DIODE_CELL -iterations $ANTENNA_ITERATIONS -ratio_margin $ANTENNA_RATIO_MARGIN]} {
    detailed_route {*}$route_args
}
check_antennas -report_file $out/antenna.rpt

# Fill
# Plain fill cells only, because the kit's decap cells break M1.b
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

write_db $out/$top.odb

# Router violations
router_violations $out
