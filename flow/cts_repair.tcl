# Timing repair on the built clock trees
source flow/common.tcl
source flow/route_config.tcl
source flow/reports.tcl
source flow/repair.tcl

read_corners
read_db $::env(INPUT)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/wire_rc.tcl
# Clock nets are estimated on Metal5. On the platform's clock wire values
# the acquisition ACS read 0.63 ns after its gamma registers where global
# routing put it 0.02 ns before them, and hold repair here put delay cells
# on paths that need none once routed; on Metal5 the groups' skews came
# within about 0.15 ns of global routing's (run record Retimed forward ACS
# and alpha normalization by selected differences, section Clock arrivals
# on the two estimates).
set_wire_rc -clock -layer Metal5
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
