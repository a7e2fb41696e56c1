# Timing repair after the clock tree

# repair_timing can leave long chains of single-load rebuffer cells on a path
# and then give up on it. The chains are removed and the path repaired once
# more. remove_buffers with no instance would strip every buffer, the tree too.
proc remove_rebuffer_chains {} {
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
    }
    return [llength $chained]
}

# After global route the nets of removed buffers are routed again.
# parasitics -spef: the parasitics read from a SPEF are kept, and only the
# nets that the repair changes get estimates (placement's).
proc repair_setup {parasitics {margin 0.0}} {
    set spef [expr {$parasitics eq "-spef"}]
    set routed [expr {$parasitics eq "-global_routing"}]
    if {!$spef} {
        estimate_parasitics $parasitics
    }
    repair_timing -setup -setup_margin $margin

    # The second repair can string a new chain (33 cells on a matched-filter
    # path of the tree stage of commit f35cf53), so chains are taken out
    # again until none is left, three rounds at most
    for {set round 0} {$round < 3} {incr round} {
        if {$routed} {
            global_route -start_incremental
        }
        set removed [remove_rebuffer_chains]
        if {$routed} {
            global_route -end_incremental
        }
        if {!$removed} break
        if {!$spef} {
            estimate_parasitics $parasitics
        }
        repair_timing -setup -setup_margin $margin
    }
}

# scan_en and test_mode are freed so that the shift paths into SCD get hold
# repair too. The delay cells are released for this step only.
proc repair_hold {parasitics} {
    unset_dont_use $::HOLD_CELLS
    unset_case_analysis [get_ports {test_mode scan_en}]
    estimate_parasitics $parasitics
    repair_timing -hold -hold_margin $::HOLD_MARGIN
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set_dont_use $::HOLD_CELLS
}
