# Scan chains stitched by placement
set block [ord::get_db_block]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

# Flops by clock domain
# Placement may already have resized a flop, so every drive strength counts
set domain_flops [dict create clk {} apb_clk {}]
set scan_family [regsub {_[0-9]+$} $SCAN_FLOP_CELL _]
foreach inst [$block getInsts] {
    if {![string match ${scan_family}* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domain_flops $port]} {
        error "flop [$inst getName] is clocked from '$port', not clk or apb_clk"
    }
    set location [$inst getLocation]
    dict lappend domain_flops $port [list [lindex $location 0] [lindex $location 1] $inst]
}

# Chains 0 to 6 share the core clock's flops in vertical bands, west to east.
# Each chain climbs the west half of its band and comes back down the east
# half, so that it starts and ends beside the south test pins.
set chains {}
set core_flops [lsort -integer -index 0 [dict get $domain_flops clk]]
set per_chain [expr {int(ceil([llength $core_flops] / double($SCAN_CORE_CHAINS)))}]
for {set chain 0} {$chain < $SCAN_CORE_CHAINS} {incr chain} {
    set band [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $band] / 2}]
    set up [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    lappend chains [concat $up $down]
}
set apb_flops [dict get $domain_flops apb_clk]
set half [expr {[llength $apb_flops] / 2}]
set apb_flops [lsort -integer -index 0 $apb_flops]
lappend chains [concat [lsort -integer -index 1 [lrange $apb_flops 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $apb_flops $half end]]]

set scan_enable [port_net scan_en]
set chain 0
foreach flops $chains {
    if {![llength $flops]} {
        error "scan chain $chain has no flop"
    }

    # A chain must not end on a synchronizer's first stage. The last flop
    # that is none moves to the end. (Swapping the last two alone left
    # chain 1 of passD on u_config_cdc.u_apb_reset_seen's first stage behind
    # u_core_reset's.)
    set index [expr {[llength $flops] - 1}]
    while {$index >= 0} {
        set first_stage 0
        foreach pattern $SYNC_FIRST_STAGE {
            if {[string match $pattern [[lindex $flops $index 2] getName]]} {
                set first_stage 1
            }
        }
        if {!$first_stage} break
        incr index -1
    }
    if {$index < 0} {
        error "scan chain $chain: every flop is a synchronizer's first stage"
    }
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        set inst [lindex $flop 2]
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The scan output leaves its placeholder for the last flop. Synthesis drives
    # the placeholder from a tie cell, through a port buffer, and both go.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    while {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set driver [lindex [$old getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![regexp {^sg13g2_(tie|buf_)} [[$inst getMaster] getName]]} break
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        set old $next
    }
    if {$old ne "NULL" && ![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
        odb::dbNet_destroy $old
    }
    puts "scan chain $chain: [llength $flops] flops, last [[lindex $flops end 2] getName]"
    incr chain
}
