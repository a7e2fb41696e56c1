# Useful skew in the routed ECO: gated flops clocked early
# A gated branch starts at its clock gate, so a leaf of the tree stage can
# clock a gated flop late but never earlier than the gate (the ACS restart
# leaves of the tree stage ended 0.61 ns late for that reason). Flops that
# must launch early get copies of their own gate, clocked from the free tree
# ahead of the delay buffers that balance the gate's branch, one copy and one
# leaf buffer for each group of at most CTS_CLUSTER_SIZE flops.
#
# early_leaves pattern offset: the flops that match the pattern, grouped by
# their gate and by place, get leaves whose arrival is their present mean
# less offset (ns), as near as the free tree's outputs allow. The arrivals
# are read on the parasitics loaded when it is called.
set ::early_stage_delay 0.45
proc early_leaves {pattern offset} {
    set block [ord::get_db_block]
    set reach [expr {$::CLOCK_LEAF_REACH * [$block getDbUnitsPerMicron]}]
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} continue
        set pin [$inst findITerm CLK]
        set source [clock_source $pin]
        if {[string match *dbNet* $source]} {
            error "early leaves: [$inst getName] is not behind a clock gate"
        }
        set gate [[$source getInst] getName]
        # Copies of one gate share its enable and clock, so the flops of all
        # copies form one group under the first gate of that name
        regsub {_copy_.*$} $gate "" gate
        dict lappend groups $gate [list {*}[$inst getLocation] $pin [slow_arrival [pin_name $pin]]]
    }
    if {![dict size $groups]} {
        error "early leaves: no flop matches $pattern"
    }
    set root [[$block findBTerm clk] getNet]
    set built {}
    dict for {gate_name members} $groups {
        set gate [$block findInst $gate_name]
        if {$gate eq "NULL"} {
            error "early leaves: no gate $gate_name"
        }
        foreach part [split_by_place $members $::CTS_CLUSTER_SIZE $::PORT_LEAF_SPAN] {
            set name early_[llength $built]
            set location [centre [lmap member $part {lrange $member 0 1}]]
            set mean [expr {[tcl::mathop::+ {*}[lmap member $part {lindex $member 3}]] / [llength $part]}]
            set target [expr {$mean - $offset}]

            # The gate's copy, its clock from the free tree's output whose
            # arrival plus a gate and a leaf comes nearest the target
            set copy [copy_gate $gate $name $location]
            set clock_pin [$copy findITerm CLK]
            set best ""
            foreach driver [branch_drivers $root] {
                lassign [$driver getAvgXY] found xd yd
                if {abs($xd - [lindex $location 0]) + abs($yd - [lindex $location 1]) > $reach} continue
                if {[crosses $driver {*}$location]} continue
                set error [expr {abs([slow_arrival [pin_name $driver]] + $::early_stage_delay - $target)}]
                if {$best eq "" || $error < [lindex $best 0]} {
                    set best [list $error $driver]
                }
            }
            if {$best eq ""} {
                error "early leaves: no free-tree output with room within reach of $name"
            }
            set driver [lindex $best 1]
            $clock_pin disconnect
            $clock_pin connect [$driver getNet]

            # Its leaf buffer, and the flops moved onto it
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::CLOCK_LEAF_BUFFER] clkbuf_$name]
            set net [odb::dbNet_create $block clknet_$name]
            $net setSigType CLOCK
            [$buffer findITerm A] connect [[$copy getFirstOutput] getNet]
            [$buffer getFirstOutput] connect $net
            $buffer setLocation {*}$location
            $buffer setPlacementStatus PLACED
            global_connect
            set emptied {}
            foreach member $part {
                set pin [lindex $member 2]
                lappend emptied [$pin getNet]
                $pin disconnect
                $pin connect $net
            }
            foreach old [by_name $emptied] {
                remove_unloaded $old
            }
            puts [format "early leaf %s: %d flops of %s, mean %.3f ns, target %.3f ns, gate clocked from %s at %.3f ns" \
                $name [llength $part] $gate_name $mean $target [pin_name $driver] [slow_arrival [pin_name $driver]]]
            lappend built $name
        }
    }
    return $built
}

# Port and ECO leaves off the register mean
# The tree stage set these leaves on placement estimates. On the extracted
# layout of the routed ECO the input stage's port registers arrived up to
# 0.37 ns after the clk register mean, outside the specification's window of
# 3% of the period. A leaf whose sinks' mean lies more than tolerance (ns)
# from the register mean is hung again from the output that brings it
# nearest: at its gate's copy where it has one, else at its own input.
# The new driver is always taken from the pin's own branch, because a leaf
# of a gated branch hung on the free tree would lose its gating, and never
# from another leaf of the patterns, whose arrival may change in turn.
# Arrivals are read on the parasitics loaded when it is called.
proc recentre_leaves {clock patterns tolerance} {
    set block [ord::get_db_block]
    set target [mean_clock_arrival $clock slow]
    set moved 0
    foreach buffer [$block getInsts] {
        set name [$buffer getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} continue
        if {[clock_name $buffer] ne $clock} continue
        lassign [leaf_arrival $buffer] sinks arrival
        if {$sinks == 0 || abs($arrival - $target) <= $tolerance} continue

        # The pin to move: a gate copy's clock, or the leaf's own input
        set pin [$buffer findITerm A]
        set feeder [[$pin getNet] getFirstOutput]
        if {$feeder ne "NULL" && ![is_buffer [$feeder getInst]]} {
            if {![string match *_copy_* [[$feeder getInst] getName]]} {
                puts [format "leaf %s: %.3f ns for %.3f ns, behind the shared gate %s, left" $name $arrival $target [[$feeder getInst] getName]]
                continue
            }
            set pin [[$feeder getInst] findITerm CLK]
        }
        set hung [hang_nearer $pin $arrival $target $patterns "leaf $name"]
        if {!$hung && $arrival < $target - $tolerance} {
            set hung [slow_leaf $buffer $arrival $target]
        }
        incr moved $hung
    }
    return $moved
}

# An early leaf that no output of its branch brings nearer the mean takes a
# weaker buffer. On the layout of commit 2bedacc three port leaves of the
# input stage's gate copy sat 0.21 ns before the register mean (the window
# is 0.214 ns) behind the copy's only buffer. A weaker master leaves the
# leaf's nets and wires as they are, and is taken only while the slew at
# its clock pins stays within LEAF_SLEW_LIMIT at the slow corner.
set ::LEAF_SLOWER_MASTERS {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set ::LEAF_SLEW_LIMIT 0.15
proc slow_leaf {buffer arrival target} {
    set original [[$buffer getMaster] getName]
    set best [list [expr {abs($arrival - $target)}] $original $arrival]
    foreach master $::LEAF_SLOWER_MASTERS {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        lassign [leaf_arrival $buffer] sinks later
        set slew 0
        foreach iterm [[[$buffer getFirstOutput] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set slew [expr {max($slew, [get_property [get_pins [pin_name $iterm]] slew_max])}]
            }
        }
        if {$slew <= $::LEAF_SLEW_LIMIT && abs($later - $target) < [lindex $best 0]} {
            set best [list [expr {abs($later - $target)}] $master $later]
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    puts [format "leaf %s: %.3f ns for %.3f ns, %s in place of %s (%.3f ns)" [$buffer getName] $arrival $target \
        [lindex $best 1] $original [lindex $best 2]]
    return [expr {[lindex $best 1] ne $original}]
}

# The clock pin (a leaf's input or a gate's clock) hung again from the output
# of its own branch that brings arrival, the arrival it now gives below it,
# nearest the target, within reach and never across a strip, nor from below
# itself or from a leaf that matches one of the patterns. Returns 1 if moved.
# The delay buffers in front of the tree stage's port and ECO leaves belong
# to those leaves: the routed ECO of commit 2bedacc hung the forward ACS's
# step gate from one in front of the empty leaf eco_acs_west, whose arrival
# then rose to 0.232 ns after the register mean.
set ::LEAF_DELAY_PATTERNS {clkbuf_delay_port_* clkbuf_delay_eco_*}
proc hang_nearer {pin arrival target patterns label} {
    set block [ord::get_db_block]
    set reach [expr {$::CLOCK_LEAF_REACH * [$block getDbUnitsPerMicron]}]
    set delta [expr {$arrival - [slow_arrival [pin_name $pin]]}]
    set below [clock_descendants [$pin getInst]]
    lassign [$pin getAvgXY] found x y
    set best ""
    dict set below [$pin getInst] 1
    foreach driver [branch_drivers [clock_source $pin]] {
        if {[dict exists $below [$driver getInst]] || [crosses $driver $x $y]} continue
        if {[lsearch -exact [lmap pattern [concat $patterns $::LEAF_DELAY_PATTERNS] {string match $pattern [[$driver getInst] getName]}] 1] >= 0} continue
        lassign [$driver getAvgXY] found xd yd
        if {abs($xd - $x) + abs($yd - $y) > $reach} continue
        set error [expr {abs([slow_arrival [pin_name $driver]] + $delta - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $driver]
        }
    }
    if {$best eq "" || [lindex $best 0] >= abs($arrival - $target)} {
        puts [format "%s: %.3f ns for %.3f ns, no nearer output on its branch, left" $label $arrival $target]
        return 0
    }
    set driver [lindex $best 1]
    set old [$pin getNet]
    $pin disconnect
    $pin connect [$driver getNet]
    remove_unloaded $old
    puts [format "%s: %.3f ns for %.3f ns, %s hung from %s (%.3f ns expected)" $label $arrival $target \
        [pin_name $pin] [pin_name $driver] [expr {[slow_arrival [pin_name $driver]] + $delta}]]
    return 1
}

# Scan chain ends off the register mean
# Sign-off counts the first and last flop of each chain among the port
# registers, since scan_in and scan_out are ports timed against clk, and
# the tree stage gave them no port leaf: on the layout of commit 95a7dc9 the
# last flop of chain 0, u_config_cdc.core_config[33], sat 0.616 ns before
# the mean with its whole gated bank. A chain end further than tolerance (ns)
# from the register mean has its clock gate (or, on the free tree, its leaf)
# hung from the output of the gate's own branch that brings it nearest.
# Every register below that gate moves with it.
proc recentre_chain_ends {clock ports tolerance patterns} {
    set block [ord::get_db_block]
    set target [mean_clock_arrival $clock slow]
    set ends {}
    foreach port [get_ports $ports] {
        foreach pin [concat [get_fanout -from $port -endpoints_only -flat] [get_fanin -to $port -startpoints_only -flat]] {
            set name [string map {"\[" "\\[" "\]" "\\]"} [file dirname [get_full_name $pin]]]
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
            lappend ends $inst
        }
    }
    if {![llength $ends]} {
        error "chain ends: no register on $ports"
    }
    set moved 0
    set seen [dict create]
    foreach inst [by_name $ends] {
        set clock_pin [$inst findITerm CLK]
        if {[clock_name_of_pin $clock_pin] ne $clock} continue
        set arrival [slow_arrival [pin_name $clock_pin]]
        if {abs($arrival - $target) <= $tolerance} continue
        set source [clock_source $clock_pin]
        if {[string match *dbNet* $source]} {
            set pin [[[$clock_pin getNet] getFirstOutput] getInst]
            set pin [$pin findITerm A]
        } else {
            set pin [[$source getInst] findITerm CLK]
        }
        if {[dict exists $seen [pin_name $pin]]} continue
        dict set seen [pin_name $pin] 1
        incr moved [hang_nearer $pin $arrival $target $patterns "chain end [$inst getName]"]
    }
    return $moved
}

proc clock_name_of_pin {iterm} {
    set pin [sta::find_pin [pin_name $iterm]]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        return $clock
    }
    return ""
}

# Useful skew for setup
# A gated branch whose registers capture failing setup paths is clocked
# later, by as much as the paths that its own registers launch can give up,
# less margin (ns), and at most max_shift. A loop inside one branch gains
# nothing and is left. Only the branch's gate moves: its clock pin is hung
# from a later output of the free tree, with up to six clock buffers in
# front of it for what no output gives, so no data net changes here; hold
# repair after it mends the hold paths into the branch. Arrivals and slacks
# are read on the parasitics loaded when it is called. On passD's route it
# took the matched filter's worst paths, captured 0.65 ns before their
# launch, off the top of the list (run record "Pin-row screen routed, chain
# ends and delay cells in the routed ECO", order S2).
proc skew_for_setup {margin max_shift patterns} {
    set block [ord::get_db_block]
    set groups [dict create]
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $path endpoint]
        set name [string map {"\[" "\\[" "\]" "\\]"} [file dirname [get_full_name $pin]]]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        set source [clock_source $clock_pin]
        if {[string match *dbNet* $source]} continue
        set gate [$source getInst]
        if {[string match *_copy_port_* [$gate getName]]} continue
        set slack [get_property $path slack]
        if {![dict exists $groups [$gate getName]] || $slack < [dict get $groups [$gate getName]]} {
            dict set groups [$gate getName] $slack
        }
    }
    set moved 0
    dict for {gate_name in_slack} $groups {
        set gate [$block findInst $gate_name]
        set sinks [sinks_below [[$gate getFirstOutput] getNet]]
        set pins {}
        set arrivals {}
        foreach sink $sinks {
            lappend pins [sta::find_pin [pin_name $sink]]
            lappend arrivals [slow_arrival [pin_name $sink]]
        }
        set out [find_timing_paths -from $pins -path_delay max -corner slow]
        set out_slack [expr {[llength $out] ? [get_property [lindex $out 0] slack] : $max_shift + $margin}]
        set shift [expr {min(-$in_slack, $out_slack - $margin, $max_shift)}]
        if {$shift < 0.05} {
            puts [format "setup skew %s: capture %.3f ns, launch %.3f ns, left" $gate_name $in_slack $out_slack]
            continue
        }
        set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set target [expr {$arrival + $shift}]
        incr moved [hang_nearer [$gate findITerm CLK] $arrival $target $patterns \
            [format "setup skew %s (capture %.3f ns, launch %.3f ns)" $gate_name $in_slack $out_slack]]
        # Delay buffers in front of the gate for what the drivers could not give
        set now [sinks_mean $sinks]
        set delays 0
        while {$now < $target - 0.05 && $delays < 6} {
            incr delays
            set clock_pin [$gate findITerm CLK]
            set input [$clock_pin getNet]
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::CLOCK_LEAF_BUFFER] clkbuf_delay_skew_${moved}_${delays}_[incr ::skew_delay_count]]
            set delay_net [odb::dbNet_create $block clknet_delay_skew_$::skew_delay_count]
            $delay_net setSigType CLOCK
            $clock_pin disconnect
            [$delay findITerm A] connect $input
            [$delay getFirstOutput] connect $delay_net
            $clock_pin connect $delay_net
            $delay setLocation {*}[$gate getLocation]
            $delay setPlacementStatus PLACED
            global_connect
            set later [sinks_mean $sinks]
            if {abs($later - $target) >= abs($now - $target)} {
                $clock_pin disconnect
                $clock_pin connect $input
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $delay_net
                incr delays -1
                break
            }
            set now $later
        }
        puts [format "setup skew %s: %d delay buffers, %.3f ns for %.3f ns" $gate_name $delays $now $target]
    }
    return $moved
}
set ::skew_delay_count 0
proc sinks_mean {sinks} {
    set arrivals [lmap sink $sinks {slow_arrival [pin_name $sink]}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
