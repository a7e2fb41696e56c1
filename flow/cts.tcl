# Clock trees and timing repair on propagated clocks
source flow/common.tcl
source flow/route_config.tcl
source flow/reports.tcl
source flow/repair.tcl
source flow/clock_leaves.tcl

read_corners
read_db $::env(INPUT)
read_constraints $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/wire_rc.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use [concat $DONT_USE $REPAIR_DONT_USE]
set_max_transition $MAX_TRANSITION [current_design]
set block [ord::get_db_block]
strip_setup

# Clock gates beside their registers
# The tree builder hangs every gate on the macro tree and builds a separate
# tree from its output, so a gate whose registers span the block puts a
# second full tree behind the first. Such a gate is copied until each copy
# clocks at most CLOCK_GATE_SINKS registers within CLOCK_GATE_SPAN, and every
# gate and copy is placed at the middle of its own registers.
set copies 0
foreach gate [$block getInsts] {
    if {![string match $CLOCK_GATE_CELLS [[$gate getMaster] getName]]} continue
    set output [$gate getFirstOutput]
    set net [$output getNet]
    set members {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend members [list {*}[[$iterm getInst] getLocation] $iterm]
        }
    }
    if {![llength $members]} continue
    set parts [list $members]
    set keep 0
    foreach pattern $CLOCK_GATE_KEEP {
        if {[string match $pattern [$gate getName]]} {
            set keep 1
        }
    }
    if {!$keep} {
        set parts [split_by_place $members $CLOCK_GATE_SINKS $CLOCK_GATE_SPAN]
    }
    $gate setLocation {*}[centre [lmap member [lindex $parts 0] {lrange $member 0 1}]]
    set index 0
    foreach part [lrange $parts 1 end] {
        incr index
        incr copies
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
        set copy_net [odb::dbNet_create $block "[$net getName]_copy_$index"]
        $copy_net setSigType CLOCK
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        [$copy getFirstOutput] connect $copy_net
        foreach member $part {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation {*}[centre [lmap member $part {lrange $member 0 1}]]
        $copy setPlacementStatus PLACED
    }
}
puts "clock gate copies: $copies"

# Root buffer
# The port's driver would otherwise carry the wire to the middle of the block
set port [$block findBTerm clk]
set port_net [$port getNet]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $CTS_ROOT_BUFFER] clkbuf_root_clk]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root getFirstOutput] connect $root_net
set core [$block getCoreArea]
set pin [$port getBBox]
$root setLocation [$pin xCenter] [expr {[$core yMin] + 2 * [$block getDbUnitsPerMicron]}]
$root setPlacementStatus PLACED
global_connect
detailed_placement
estimate_parasitics -placement

# Trees for clk and apb_clk
# The kit's fanout limit of 8 holds on clock nets too, so leaves take at most
# 8 sinks. The tree's own rule is off, because repair after the tree stops
# with ODB-0445 on it. The trunks get their rule in the global route stage.
clock_tree_synthesis -sink_clustering_enable \
    -sink_clustering_size $CTS_CLUSTER_SIZE \
    -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
    -distance_between_buffers $CTS_BUFFER_DISTANCE \
    -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER \
    -apply_ndr none -repair_clock_nets
report_cts -out_file $out/cts.rpt

# Clock fanout and spread leaves
# The tree builder can leave a buffer over the kit's limit of 8 (16 loads on
# one bm_acq gate copy), and leaves whose registers lie on both sides of a
# macro strip. The router takes such a leaf around the strip, which gave
# clock-pin slews of 0.27 to 0.36 ns at global route. The loads are cut by
# place into parts of at most 8 within CLOCK_LEAF_SPAN, and each part past
# the first gets a copy of the buffer at its middle, fed from the same input.
set splits 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set buffer [[$net getFirstOutput] getInst]
    set members {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend members [list {*}[[$iterm getInst] getLocation] $iterm]
        if {[is_buffer [$iterm getInst]] && ![is_dummy [$iterm getInst]]} {
            set leaf 0
        }
    }
    if {![llength $members]} continue
    if {![is_buffer $buffer]} {
        if {[load_count $net] > $CTS_CLUSTER_SIZE} {
            error "clock net [$net getName] drives [load_count $net] loads from [$buffer getName]"
        }
        continue
    }
    set span [expr {$leaf ? $CLOCK_LEAF_SPAN : 1e6}]
    set parts [split_by_place $members $CTS_CLUSTER_SIZE $span]
    set input [[$buffer findITerm A] getNet]
    foreach part [lrange $parts 1 end] {
        if {[load_count $input] >= $CTS_CLUSTER_SIZE} {
            puts "clock net [$net getName]: no room on [$input getName] for another copy"
            break
        }
        incr splits
        set copy [odb::dbInst_create $block [$buffer getMaster] clkbuf_split_$splits]
        set copy_net [odb::dbNet_create $block clknet_split_$splits]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy getFirstOutput] connect $copy_net
        foreach member $part {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation {*}[centre [lmap member $part {lrange $member 0 1}]]
        $copy setPlacementStatus PLACED
    }
}
puts "clock buffers copied for fanout and spread: $splits"
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement
fix_crossings
detailed_placement
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
puts [format "tree built: clk register mean %.3f ns at the slow corner" $register_mean]

# Late clock gates
# A gate whose registers arrive later than the register mean by more than
# CLOCK_LEAF_TOLERANCE moves up its branch by that much, as the SRAM pins do.
set clk_source [[$block findBTerm clk] getNet]
set moves 0
foreach gate [$block getInsts] {
    if {![string match $CLOCK_GATE_CELLS [[$gate getMaster] getName]]} continue
    set clock_pin [$gate findITerm CLK]
    if {[clock_source $clock_pin] ne $clk_source} continue
    set arrivals [lmap iterm [sinks_below [[$gate getFirstOutput] getNet]] {slow_arrival [pin_name $iterm]}]
    set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $register_mean}]
    if {$late > $CLOCK_LEAF_TOLERANCE} {
        incr moves [move_up $clock_pin [expr {[slow_arrival [pin_name $clock_pin]] - $late}]]
    }
}
puts "late clock gates: $moves moves"
set register_mean [mean_clock_arrival clk slow]

# SRAM clock lead
set target [expr {$register_mean - $SRAM_CLOCK_LEAD}]
puts [format "register mean %.3f ns, SRAM target %.3f ns" $register_mean $target]
set moves 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $SRAM_CLOCK_PINS {
        incr moves [move_up [$inst findITerm $name] $target]
    }
}
puts "SRAM clock pins: $moves moves"

# Port register leaves
# Every clk register behind an input or ahead of an output moves to a leaf of
# port registers, at most 8 of one clock gate or of the free tree within
# PORT_LEAF_SPAN, driven from the branch whose arrival brings the leaf nearest
# the register mean. A gated leaf that even the gate's own output leaves late
# gets a copy of the gate beside it, hung from the free tree where the leaf
# then arrives nearest the mean: the input stage's gate, shared by its
# registers across the front end, left its port leaves 0.28 to 0.30 ns late.
set port_registers {}
foreach pin [concat [get_fanout -from [get_ports {ddc_valid ddc_data[*] frame_start}] -endpoints_only -flat] \
                    [get_fanin -to [get_ports {llr_valid llr_data[*]}] -startpoints_only -flat]] {
    set inst [$pin instance]
    if {$inst eq [sta::top_instance]} continue
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || ![string match sg13g2_sdf* [[$db_inst getMaster] getName]]} continue
    lappend port_registers $db_inst
}
set groups [dict create]
foreach inst [by_name $port_registers] {
    set clock_pin [$inst findITerm CLK]
    dict lappend groups [clock_source $clock_pin] [list {*}[$inst getLocation] $clock_pin]
}
set port_leaves {}
dict for {source members} $groups {
    foreach part [split_by_place $members $CTS_CLUSTER_SIZE $PORT_LEAF_SPAN] {
        set name port_[llength $port_leaves]
        set location [centre [lmap member $part {lrange $member 0 1}]]
        build_leaf $name [lmap member $part {lindex $member 2}] $location $source $register_mean
        lappend port_leaves $name
        set buffer [$block findInst clkbuf_$name]
        if {[string match *dbITerm* $source] && [lindex [leaf_arrival $buffer] 1] > $register_mean + $CLOCK_LEAF_TOLERANCE} {
            set copy [copy_gate [$source getInst] ${name} $location]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [[$copy getFirstOutput] getNet]
            hang_pin [$copy findITerm CLK] $buffer $register_mean
        }
    }
}

# ECO leaves
# Ungated clk leaves of at most ECO_LEAF_SINKS flops each, and one leaf of the
# control register on its own write gate. A leaf that finds no free flop
# within ECO_LEAF_RADIUS is built without sinks, ready for the ECO's flops.
set apb_mean [mean_clock_arrival apb_clk slow]
set eco_leaves {}
lappend eco_leaves [eco_leaf eco_frame_start $clk_source [bterm_location frame_start] $register_mean]
set config_flops [flop_locations $clk_source $ECO_CONFIG_PATTERN]
lappend eco_leaves [eco_leaf eco_config_cdc $clk_source [centre $config_flops] $register_mean]
set front_end [concat [flop_locations $clk_source $ECO_SAMPLE_BUFFER_PATTERN] [flop_locations $clk_source $ECO_FILTER_PATTERN]]
lappend eco_leaves [eco_leaf eco_front_end $clk_source [centre $front_end] $register_mean]
set acs [lsort -integer -index 0 [flop_locations "" $ECO_ACS_PATTERN]]
set half [expr {[llength $acs] / 2}]
lappend eco_leaves [eco_leaf eco_acs_west $clk_source [centre [lrange $acs 0 $half-1]] $register_mean]
lappend eco_leaves [eco_leaf eco_acs_east $clk_source [centre [lrange $acs $half end]] $register_mean]
set control_source [clock_source [[$block findInst $ECO_CONTROL_REGISTER] findITerm CLK]]
lappend eco_leaves [eco_leaf eco_control $control_source [centre [flop_locations $control_source *]] $apb_mean]

# Useful skew
# Paths that no placement closes take clock skew, each group on leaves of
# its own (run record Closure of the base revision, section Useful skew).
# The ACS restart flops launch the worst path of each loop, and the paths
# into them come from the window control with time to spare, so they clock
# early. The list is USEFUL_SKEW in flow/route_config.tcl.
set skew_leaves {}
foreach {pattern offset} $USEFUL_SKEW {
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        dict lappend groups [clock_source $clock_pin] [list {*}[$inst getLocation] $clock_pin]
    }
    if {![dict size $groups]} {
        error "useful skew: no flop matches $pattern"
    }
    dict for {source members} $groups {
        foreach part [split_by_place $members $CTS_CLUSTER_SIZE $PORT_LEAF_SPAN] {
            set name skew_[llength $skew_leaves]
            build_leaf $name [lmap member $part {lindex $member 2}] \
                [centre [lmap member $part {lrange $member 0 1}]] $source \
                [expr {$register_mean + $offset}] $CLOCK_PAD_DELAYS
            lappend skew_leaves [list $name $offset]
        }
    }
}

# Clock pin slews
repair_clock_slew

detailed_placement
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
set apb_mean [mean_clock_arrival apb_clk slow]
set table [open $out/clock_leaves.rpt w]
puts $table [format "%-22s %-8s %5s %12s %12s" leaf clock sinks "arrival (ns)" "off target (ns)"]
set skews [dict create]
foreach entry $skew_leaves {
    dict set skews [lindex $entry 0] [lindex $entry 1]
}
foreach name [concat $eco_leaves $port_leaves [dict keys $skews]] {
    set buffer [$block findInst clkbuf_$name]
    set clock [expr {[string match *apb* [clock_name $buffer]] ? "apb_clk" : "clk"}]
    set mean [expr {$clock eq "clk" ? $register_mean : $apb_mean}]
    if {[dict exists $skews $name]} {
        set mean [expr {$mean + [dict get $skews $name]}]
    }
    lassign [leaf_arrival $buffer] sinks arrival
    puts $table [format "%-22s %-8s %5d %12.3f %+12.3f" clkbuf_$name $clock $sinks $arrival [expr {$arrival - $mean}]]
}
close $table
puts [exec cat $out/clock_leaves.rpt]

# Fanout limit on the clock nets
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [load_count $net] > $CTS_CLUSTER_SIZE} {
        error "clock net [$net getName] drives [load_count $net] loads, over the limit of $CTS_CLUSTER_SIZE"
    }
}

# The tree is saved here and repaired in a new session. repair_design in this
# session crashed in findFlatDbNet on a pin of a buffer that the leaf edits
# had removed (signal 11), as it did in placement after the scan stitching.
write_db $out/tree.odb
