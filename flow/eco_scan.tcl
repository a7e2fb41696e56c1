# Scan chain repair in the routed ECO (flow/eco.tcl)

# Scan chain ends on a synchronizer's first stage
# The placement stage's stitching swaps a chain's last two flops when the
# last is a synchronizer's first stage, which fails where two first stages
# come last: on passD chain 1 ended on u_config_cdc.u_apb_reset_seen's first
# stage behind u_core_reset's, and the scan shift script failed the chain
# for it (scripts/scan_shift.py). Here the last flop of the chain that
# is no first stage is moved to its end: its successor takes its scan input,
# it takes the old last flop's output, and the scan output takes its own.
proc chain_source_flop {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "NULL"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return "NULL"
        }
        set net [$input getNet]
    }
}

proc first_stage {inst} {
    foreach pattern $::SYNC_FIRST_STAGE {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc mend_chain_ends {chains} {
    set block [ord::get_db_block]
    set mended 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [$block findBTerm "scan_out\[$chain\]"]
        set driver [[$port getNet] getFirstOutput]
        set out [[$driver getInst] findITerm A]
        set last [chain_source_flop [$out getNet]]
        if {$last eq "NULL"} {
            error "scan chain $chain: no flop drives scan_out\[$chain\]"
        }
        if {![first_stage $last]} continue
        set successor $last
        set flop [chain_source_flop [[$last findITerm SCD] getNet]]
        while {$flop ne "NULL" && [first_stage $flop]} {
            set successor $flop
            set flop [chain_source_flop [[$flop findITerm SCD] getNet]]
        }
        if {$flop eq "NULL"} {
            error "scan chain $chain: no flop before [$last getName] that is no synchronizer's first stage"
        }
        set moved_in [$flop findITerm SCD]
        set next_in [$successor findITerm SCD]
        set from_before [$moved_in getNet]
        set from_moved [$next_in getNet]
        set from_last [$out getNet]
        $next_in disconnect
        $next_in connect $from_before
        $moved_in disconnect
        $moved_in connect $from_last
        $out disconnect
        $out connect $from_moved
        incr mended
        puts "scan chain $chain: [$flop getName] moved from before [$successor getName] to the end, after [$last getName]"
    }
    return $mended
}
