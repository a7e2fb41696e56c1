# Clock arrival by group at the slow and fast corners
source flow/config.tcl
source flow/route_config.tcl

proc fail {code message} {
    puts stderr "clock_groups: $message"
    exit $code
}

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    fail 2 "no database, set DB"
}
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
set window_pct [expr {[info exists ::env(WINDOW_PCT)] ? $::env(WINDOW_PCT) : 3.0}]

# Design and constraints
define_corners slow fast
read_liberty -corner slow $CELL_LIB_SLOW
read_liberty -corner fast $CELL_LIB_FAST
foreach slow $MACRO_LIBS_SLOW fast $MACRO_LIBS_FAST {
    read_liberty -corner slow $slow
    read_liberty -corner fast $fast
}
read_db $::env(DB)
set clock_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        incr clock_buffers
    }
}
if {!$clock_buffers} {
    fail 2 "$::env(DB) has no clock tree"
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/wire_rc.tcl
switch $parasitics {
    placement { estimate_parasitics -placement }
    global {
        set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
        global_route -start_incremental
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
    extract {
        # The layout's own extraction, written by a session of its own (the
        # final stage's SPEF), read on each corner with its capacitance scale.
        # Extracted in this session after the constraints, the clock arrivals
        # read 1.1 ns below sign-off's on the same layout.
        if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
            fail 2 "PARASITICS=extract needs the layout's SPEF, set SPEF"
        }
        source flow/rc_corners.tcl
        set scaled_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/clock_groups"}]
        file mkdir $scaled_dir
        read_corner_spefs $::env(SPEF) $scaled_dir
    }
    default { fail 2 "PARASITICS must be placement, global or extract" }
}

# Arrival of a rising clock at a pin, in ns by corner
proc arrival {pin} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $found {
        return [list $clock [dict map {corner time} $corners {expr {$time * 1e9}}]]
    }
    return {}
}

# A script error means the check could not run
if {[catch {
# Groups
# Registers and port registers come from the same list as the SDC's mean
# arrival, so that the window is judged against the reference it uses.
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
set groups [dict create]
dict for {clock pins} $registers {
    dict for {pin corners} $pins {
        dict set groups "$clock registers" [sta::get_full_name $pin] [dict map {corner time} $corners {expr {$time * 1e9}}]
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $SRAM_CLOCK_PINS {
        set pin [sta::find_pin [$inst getName]/$name]
        lassign [arrival $pin] clock corners
        if {$clock ne ""} {
            dict set groups "SRAM clock pins" [sta::get_full_name $pin] $corners
        }
    }
}
set data_inputs [get_ports {ddc_valid ddc_data[*] frame_start paddr[*] psel penable pwrite pwdata[*]}]
set data_outputs [get_ports {llr_valid llr_data[*] prdata[*] pready pslverr}]
set port_flops {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] [get_fanin -to $data_outputs -startpoints_only -flat]] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq [sta::top_instance]} continue
    lappend port_flops [sta::get_full_name $inst]
}
# Clock gates on a port path are no sinks of the tree and are left out
foreach name [lsort -unique $port_flops] {
    dict for {clock pins} [dict get $groups] {
        if {[string match "* registers" $clock] && [dict exists $pins $name/CLK]} {
            dict set groups "[lindex $clock 0] port registers" $name/CLK [dict get $pins $name/CLK]
            break
        }
    }
}

# Report
set means [dict create]
puts [format "%-22s %-6s %6s %9s %9s %9s %9s" group corner pins "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]
dict for {group pins} $groups {
    foreach corner {slow fast} {
        set times [lmap {pin corners} $pins {dict get $corners $corner}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        dict set means $group $corner $mean
        puts [format "%-22s %-6s %6d %9.3f %9.3f %9.3f %9.3f" $group $corner [llength $times] $low $mean $high [expr {$high - $low}]]
    }
}
puts ""

# SRAM lead on the core clock
foreach corner {slow fast} {
    puts [format "SRAM clock lead, %s: %.3f ns" $corner \
        [expr {[dict get $means "clk registers" $corner] - [dict get $means "SRAM clock pins" $corner]}]]
}

# Clock-pin slew, worst of the two corners, flops apart from SRAMs
set worst [dict create flop {0.0 -} SRAM {0.0 -}]
set over 0
foreach pin [sta::all_registers -clock_pins] {
    set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "SRAM" : "flop"}]
    set slew [get_property $pin slew_max]
    if {$kind eq "flop" && $slew > 0.15} {
        incr over
    }
    if {$slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew [sta::get_full_name $pin]]
    }
}
dict for {kind found} $worst {
    puts [format "worst %s clock-pin slew: %.3f ns at %s" $kind {*}$found]
}
puts "flop clock pins over 0.15 ns: $over"
puts ""

# ECO leaves
# Each reserved leaf is judged like a port register, at its sinks' mean
# arrival, or at its output while it has no sinks
set outside 0
set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_eco_* [$inst getName]]} {
        lappend leaves [$inst getName]
    }
}
set leaves [lsort $leaves]
puts [format "%-22s %-8s %5s %-6s %12s %12s" leaf clock sinks corner "arrival (ns)" "offset (ns)"]
foreach name $leaves {
    set output [[[ord::get_db_block] findInst $name] getFirstOutput]
    set pins {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set measured [expr {[llength $pins] ? $pins : [list [sta::find_pin "$name/[[$output getMTerm] getName]"]]}]
    set times [dict create]
    foreach pin $measured {
        lassign [arrival $pin] clock corners
        dict for {corner time} $corners {
            dict lappend times $corner $time
        }
    }
    set window [expr {$window_pct / 100.0 * [[sta::find_clock $clock] period] * 1e9}]
    foreach corner {slow fast} {
        set values [dict get $times $corner]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set offset [expr {$mean - [dict get $means "$clock registers" $corner]}]
        puts [format "%-22s %-8s %5d %-6s %12.3f %+12.3f" $name $clock [llength $pins] $corner $mean $offset]
        if {abs($offset) > $window} {
            incr outside
            puts "outside the window: $name $corner"
        }
    }
}
puts ""

# Port register window
foreach clock {clk apb_clk} {
    if {![dict exists $groups "$clock port registers"]} {
        fail 2 "no port register on $clock"
    }
    set window [expr {$window_pct / 100.0 * [[sta::find_clock $clock] period] * 1e9}]
    foreach corner {slow fast} {
        set mean [dict get $means "$clock registers" $corner]
        set worst 0.0
        dict for {pin corners} [dict get $groups "$clock port registers"] {
            set offset [expr {[dict get $corners $corner] - $mean}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
            if {abs($offset) > $window} {
                incr outside
                puts [format "outside the window: %s %s %+.3f ns" $pin $corner $offset]
            }
        }
        puts [format "port registers on %s, %s: worst offset %+.3f ns, window %.3f ns" $clock $corner $worst $window]
    }
}
if {$outside} {
    fail 1 "$outside port register or ECO leaf arrivals outside the window"
}
} message]} {
    fail 2 $message
}
