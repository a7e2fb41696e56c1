# Global-route probe of a placed database
# Routes every net of DB globally with the global route stage's layer
# adjustments (flow/grt.tcl) and no timing, and prints the overflowed edges
# that are left. A placement change is judged by it before the tree is
# built: the tree stage takes over an hour, this about a minute.
# Usage: DB=... OUT=folder THREADS=n openroad -exit -no_init scripts/grt_probe.tcl
# It fails on a database with unplaced cells.
set ::env(DESIGN_TOP) leie_demod
set ::env(STAGE_DIR) $::env(OUT)
source flow/common.tcl
source flow/route_config.tcl

read_db $::env(DB)
set placed 0
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced]} {
        incr placed
    } else {
        incr unplaced
    }
}
if {$unplaced > 0} {
    error "$unplaced cells of $::env(DB) are not placed"
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $LAYER_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The global route stage's own Metal2 and Metal3 adjustments
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
file delete -force $out/congestion.rpt
global_route -verbose -congestion_iterations 100 -allow_congestion -congestion_report_file $out/congestion.rpt
set overflow 0
if {[file exists $out/congestion.rpt]} {
    set overflow [regexp -all -line {^violation type:} [exec cat $out/congestion.rpt]]
}
puts "grt probe: $placed placed cells, $overflow overflowed edges"
