# Final database, DEF and timing on extracted parasitics
source flow/common.tcl
source flow/route_config.tcl
source flow/reports.tcl

read_corners
read_db $::env(INPUT)
write_db $out/$top.odb
write_def $out/$top.def
if {[catch {save_image -resolution 4 $out/$top.png} message]} {
    puts "no picture: $message"
}

# Extracted timing
# The database and DEF are written first, because extraction drops the router's patches
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $out/$top.spef
source flow/rc_corners.tcl
read_corner_spefs $out/$top.spef $out
report_stage $out
