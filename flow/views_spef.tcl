# Parasitics of the routed block at one corner
source flow/common.tcl
source flow/views_corners.tcl

set corner $::env(CORNER)
read_corner_liberty $corner
read_db $::env(INPUT)

# Routed nets
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {!$routed} {
    error "$::env(INPUT) has no routed signal nets"
}

# Process model of the corner
# The platform's rules hold a single model, so all three corners take model 0
# and their SPEF files are one and the same extraction.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set source [open $rules]
set header [read $source 4096]
close $source
if {![regexp -line {^DensityRate\s+(\d+)\s+(.*)$} $header -> model_count models]} {
    error "$rules: no DensityRate line"
}
if {$model_count != 1} {
    error "$rules holds $model_count process models ($models), so each corner needs its own model index here"
}

# Extraction
# Each corner takes a session of its own, as in flow/extract.tcl, because
# extraction rewrites the wires it measures. The database is never written.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
source flow/rc_corners.tcl
set nominal [file rootname $::env(SPEF)].nominal
write_spef $nominal
write_corner_spef $nominal $corner $::env(SPEF)
file delete $nominal
puts "views_spef: $corner, $routed routed signal nets extracted"
