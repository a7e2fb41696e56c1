# Timing repair on the built clock trees
source flow/common.tcl
source flow/route_config.tcl
source flow/reports.tcl
source flow/repair.tcl

read_corners
read_db $::env(INPUT)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/wire_rc.tcl
# flow/wire_rc.tcl estimates clock nets on Metal5
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use [concat $DONT_USE $REPAIR_DONT_USE]
set_max_transition $MAX_TRANSITION [current_design]

# Constraints on the built tree
# The port budgets find their reference pins in the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
# A second setup repair after hold took about 20 minutes on the closure pass
# and moved the worst slack by 0.02 ns. The routed ECO repairs setup on
# extracted parasitics instead.
repair_design
detailed_placement
repair_setup -placement
repair_hold -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $out/$top.odb

# Reports
report_stage $out
