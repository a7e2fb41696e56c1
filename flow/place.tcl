# Repair and detailed placement
source flow/common.tcl

read_corners
read_db $::env(INPUT)
read_constraints $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/wire_rc.tcl

# ACS clusters
source flow/clusters.tcl
if {$ACS_CLUSTER_DENSITY > 0} {
    foreach unit $ACS_UNITS {
        cluster_unit $unit $ACS_CLUSTER_DENSITY $MACRO_HALO
    }
}

# Spare cells, fixed beside the places of the window-start revision and over
# the channels, before legalization and the clock tree (the forward ACS
# pools follow once the metric flops are legalized, below)
source flow/spares.tcl
insert_spares $out/spares.rpt

# Pin-row fences
pull_into_fences
pin_row_buffers {*}$PIN_ROW_BUFFERS

# Cells for repair
set_dont_use [concat $DONT_USE $REPAIR_DONT_USE]
set_max_transition $MAX_TRANSITION [current_design]

# Electrical repair
# Repair skips nets under case analysis, so test_mode and scan_en are freed
# for it and held again for the functional timing below.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]

# Port buffers
# Every port meets a buffer first, so the chip sees one known pin load and
# drive. buffer_ports skips inputs under case analysis, so it runs while
# test_mode and scan_en are free.
buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement

# Forward ACS pools beside the legalized metric flops; legalization then
# moves the logic out of their blocks, and setup repair sees the result.
# Inserted after setup repair instead, the displaced logic left the forward
# loop at -0.33 ns here, against -0.12 ns with the pools placed before
# legalization.
insert_acs_spares $out/spares.rpt
detailed_placement

# Setup repair
estimate_parasitics -placement
repair_timing -setup

# Rebuffer chains
# repair_timing can leave long chains of single-load rebuffer cells on a path
# and then give up on it. Such chains are removed and the path is repaired
# once more. remove_buffers with no instance would strip every buffer.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getITerms]] != 2} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
            lappend chained [$inst getName]
        }
    }
}
puts "rebuffer chains: [llength $chained] cells"
if {[llength $chained]} {
    remove_buffers {*}[get_cells $chained]
    estimate_parasitics -placement
    repair_timing -setup
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Timing at the slow corner
proc report_group {name args} {
    upvar out out
    report_checks -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end {*}$args > $out/timing_$name.rpt
    set worst ""
    set total 0.0
    set count 0
    foreach line [split [exec cat $out/timing_$name.rpt] \n] {
        if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            incr count
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
    }
    if {!$count} {
        error "timing group $name has no path"
    }
    set line [format "%-12s endpoints %6d  worst %8.3f  tns %10.3f" $name $count $worst $total]
    puts $line
    return $line
}
set summary [open $out/timing.rpt w]
puts $summary [format "worst slack, slow corner %8.3f" [sta::worst_slack -max -corner slow]]
puts $summary [format "tns, slow corner %10.3f" [sta::total_negative_slack -max -corner slow]]
puts $summary [report_group acs -from [get_cells *u_acs_*] -to [get_cells *u_acs_*]]
puts $summary [report_group sram_read -from [get_cells *u_macro]]
puts $summary [report_group inputs -from [get_ports {ddc_valid ddc_data[*] frame_start paddr[*] psel penable pwrite pwdata[*] scan_in[*]}]]
puts $summary [report_group outputs -to [all_outputs]]
close $summary
puts [exec cat $out/timing.rpt]

# Worst loop slack of each ACS, for the floorplan check
set loops [open $out/acs_loops.rpt w]
foreach unit $ACS_UNITS {
    set registers [get_cells *.$unit.*]
    set path [find_timing_paths -from $registers -to $registers -path_delay max -corner slow]
    if {![llength $path]} {
        error "no loop path in $unit"
    }
    puts $loops "$unit [format %.3f [get_property [lindex $path 0] slack]]"
}
close $loops
puts [exec cat $out/acs_loops.rpt]
report_checks -corner slow -path_delay max -from [get_cells *u_acs_*] -to [get_cells *u_acs_*] -format full_clock_expanded > $out/acs_path.rpt
report_checks -corner fast -path_delay min > $out/hold_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/drv.rpt
report_design_area

write_db $out/$top.odb

# Pictures
save_image -resolution 2 $out/$top.png
save_image -resolution 2 -display_option {{Heat Maps/Placement Density} true} $out/${top}_density.png
save_image -resolution 2 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $out/${top}_congestion.png
