# Spare cells for a metal-only change
# Pools of spare flops, gates, delay cells, buffers, antenna diodes and tie
# cells stand beside every place where the window-start revision lands, and
# clusters of a general mix stand over the west band and the channels
# (Design Plan, section Spare cells, which derives the mix, the counts and
# the places). A metal-only ECO can add no cell, so whatever a later fix
# needs must stand here from the base's placement on.
#
# Each pool's place is a query on the placed design: the middle of the
# registers that its patterns name (after the ACS clusters are drawn), or a
# point given as a fraction of the core. The cells are put in a block of a
# few rows as near that place as rows, fences, blockages and other pools
# allow, and are FIRM there, so legalization moves the logic around them.
# The forward ACS pools come last, once the metric flops are legalized and
# repaired, so that they stand where those flops stay.
#
# Gate, buffer and delay inputs are tied low, flop data inputs low and flop
# resets high; gate outputs stay open. Spare flops are scan flops on the
# pool's clock (the clock net of a named register, so a flop that needs a
# gated clock finds a spare on that gate), and each joins the scan chain of
# its clock domain after its nearest chain flop. The tree builder then hangs
# them on leaves of their region. Spare gates, ties and tie nets are
# dont_touch, so repair neither sizes nor buffers them; flops are left free,
# since a dont_touch flop stops the tree builder.

# Kits: master and count
set SPARE_KITS {
    front {
        sg13g2_sdfrbpq_1 4 sg13g2_nand2_1 6 sg13g2_inv_1 6 sg13g2_nor2_1 3
        sg13g2_a21oi_1 3 sg13g2_a22oi_1 4 sg13g2_o21ai_1 3 sg13g2_mux2_1 2
        sg13g2_dlygate4sd3_1 1 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_antennanp 1
    }
    small {
        sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 2 sg13g2_inv_1 2 sg13g2_nor2_1 1
        sg13g2_a21oi_1 1 sg13g2_a22oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1
        sg13g2_dlygate4sd3_1 1 sg13g2_buf_2 1 sg13g2_antennanp 1
    }
    apb {
        sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 2 sg13g2_inv_1 2 sg13g2_nor2_1 1
        sg13g2_a21oi_1 1 sg13g2_a22oi_1 2 sg13g2_o21ai_1 1 sg13g2_mux2_1 1
        sg13g2_dlygate4sd3_1 4 sg13g2_buf_2 1 sg13g2_antennanp 1
    }
    acs {
        sg13g2_nand2_1 4 sg13g2_inv_1 2 sg13g2_nor2_1 1 sg13g2_a21oi_1 2
        sg13g2_o21ai_1 2 sg13g2_mux2_1 1
    }
    ring {
        sg13g2_sdfrbpq_1 6 sg13g2_nand2_1 4 sg13g2_inv_1 4 sg13g2_nor2_1 2
        sg13g2_a21oi_1 2 sg13g2_a22oi_1 2 sg13g2_o21ai_1 2 sg13g2_mux2_1 1
        sg13g2_dlygate4sd3_1 2 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_antennanp 1
    }
    general {
        sg13g2_sdfrbpq_1 1 sg13g2_nand2_1 2 sg13g2_inv_1 2 sg13g2_nor2_1 1
        sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1
        sg13g2_dlygate4sd3_1 2 sg13g2_buf_4 1 sg13g2_buf_8 1 sg13g2_antennanp 2
    }
}

# Pools beside the revision's changes: name, kit, the clock of the spare
# flops (a clock port, or a register whose gated clock net they take), and
# the registers whose middle is the place
set SPARE_POOLS {
    {frame_start small clk {u_input_stage.in_valid_reg}}
    {rotator small clk {u_phase_rotator.r1_valid_reg u_phase_rotator.rot_valid_reg}}
    {sample_buffer front clk {u_sample_buffer.write_group* u_sample_buffer.fill*}}
    {filter front clk {u_matched_filter.f*_valid_reg u_matched_filter.step_valid_reg}}
    {ring_write ring clk {u_trellis_engine.u_metric_ring.forward_write_address*}}
    {config_core small clk {u_config_cdc.cfg_valid_reg u_config_cdc.cfg_load_reg u_config_cdc.config_take_reg}}
    {control apb u_apb_regs.reg_phase_loop* {u_apb_regs.reg_phase_loop*}}
    {held_bus apb u_config_cdc.held_config* {u_config_cdc.held_config*}}
}

# The forward ACS's one-cycle metric update
# Every SPARE_ACS_GROUP flops of the forward ACS's metric register, cut by
# their legalized place, get an acs pool at their middle. SPARE_ACS_REACH
# (um) is the largest distance from a metric flop to its pool, and to each
# spare gate of its update, that the loop's slack allows. A metric bit whose
# start value becomes the window's restart takes one o21ai over the base's
# update gate, or an inverter and two nand2 over a copy of the new one
# (SPARE_ACS_NEED, a flop's share), so a pool of two flops holds two o21ai,
# four nand2 and two inverters. The floorplan check holds every metric flop
# to both.
set SPARE_ACS_REGISTER u_trellis_engine.u_acs_fwd.metric_state*
set SPARE_ACS_GROUP 2
set SPARE_ACS_REACH 40
set SPARE_ACS_NEED {sg13g2_o21ai_1 1 sg13g2_nand2_1 2 sg13g2_inv_1 1}

# General clusters over the west band and the channels: core fractions x y
set SPARE_GENERAL {
    {band_south 0.08 0.19} {band_middle 0.08 0.50} {band_north 0.08 0.80}
    {c1_west 0.40 0.21} {c1_middle 0.62 0.21} {c1_east 0.84 0.21}
    {c2_west 0.40 0.50} {c2_middle 0.62 0.50} {c2_east 0.84 0.50}
    {c3_west 0.40 0.80} {c3_middle 0.62 0.80} {c3_east 0.84 0.80}
}
set SPARE_GENERAL_CLOCK clk

# Loads on one spare tie cell, the kit's fanout limit. A metal fix ties a
# dead cell's inputs where a used spare has left room.
set SPARE_TIE_LOADS 8
# Rows in a pool's block, and a free site between neighbours
# The forward ACS pools take two rows, about 19 um wide, so that every gate
# of a pool stays near both of its flops.
set SPARE_POOL_ROWS {acs 2 default 3}
set SPARE_GAP_SITES 1

# Masters the kits hold, ties included
proc spare_master_set {} {
    set masters [dict create [lindex $::TIE_LOW 0] 1 [lindex $::TIE_HIGH 0] 1]
    dict for {kit entries} $::SPARE_KITS {
        foreach {master count} $entries {
            dict set masters $master 1
        }
    }
    return $masters
}

# Registers by pattern, with a check that the pattern matches
proc spare_registers {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "spare cells: no register matches $pattern"
    }
    return $found
}

# Registers cut across the longer side of their spread, at the median,
# until each part holds at most size
proc spare_groups {insts size} {
    if {[llength $insts] <= $size} {
        return [list $insts]
    }
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}}} $axis] $insts]
    set half [expr {[llength $sorted] / 2}]
    return [concat [spare_groups [lrange $sorted 0 $half-1] $size] [spare_groups [lrange $sorted $half end] $size]]
}

proc spare_middle {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Boxes a pool must keep out of: macros with their halo, blockages, fences,
# and the pools already placed
proc spare_obstacles {} {
    set block [ord::get_db_block]
    set halo [expr {round($::MACRO_HALO * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    # Pools placed in an earlier call, one box each
    set pools [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(.+?)_(tie(lo|hi)_)?[0-9]+$} [$inst getName] -> pool]} continue
        set box [$inst getBBox]
        if {[dict exists $pools $pool]} {
            lassign [dict get $pools $pool] x0 y0 x1 y1
            dict set pools $pool [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set pools $pool [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [concat $boxes [dict values $pools]]
}

proc spare_overlaps {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
            return 1
        }
    }
    return 0
}

# Rows by their y: {x_min x_max row}
proc spare_rows {} {
    set rows [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $row]
    }
    return $rows
}

proc spare_row_at {rows y x0 x1} {
    if {![dict exists $rows $y]} {
        return ""
    }
    foreach span [dict get $rows $y] {
        lassign $span rx0 rx1 row
        if {$rx0 <= $x0 && $rx1 >= $x1} {
            return $row
        }
    }
    return ""
}

# A pool's block of rows nearest a place: {x y0 rows} with the row objects
proc spare_block {place width rows obstacles block_rows} {
    lassign $place tx ty
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set height [expr {round($::ROW_HEIGHT * $dbu)}]
    set site [expr {round($::TRACK_PITCH_X * $dbu)}]
    set ys [lsort -integer [dict keys $rows]]
    set best ""
    foreach y0 $ys {
        set dy [expr {abs($y0 + $block_rows * $height / 2 - $ty)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        for {set step 0} {$step <= 400} {incr step} {
            set dx [expr {($step + 1) / 2 * 5 * $dbu * ($step % 2 ? 1 : -1)}]
            set cost [expr {$dy + abs($dx)}]
            if {$best ne "" && $cost >= [lindex $best 0]} break
            set x0 [expr {($tx - $width / 2 + $dx) / $site * $site}]
            set x1 [expr {$x0 + $width}]
            set chosen {}
            for {set k 0} {$k < $block_rows} {incr k} {
                set row [spare_row_at $rows [expr {$y0 + $k * $height}] $x0 $x1]
                if {$row eq ""} break
                lappend chosen $row
            }
            if {[llength $chosen] < $block_rows} continue
            if {[spare_overlaps $obstacles $x0 $y0 $x1 [expr {$y0 + $block_rows * $height}]]} continue
            set best [list $cost $x0 $y0 $chosen]
            break
        }
    }
    if {$best eq ""} {
        error "spare cells: no free block of $block_rows rows near ([expr {$tx / $dbu}], [expr {$ty / $dbu}])"
    }
    return [lrange $best 1 end]
}

proc spare_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        lappend pins $iterm
    }
    return $pins
}

# Ties: the pins share tie cells of one kind, SPARE_TIE_LOADS pins each
proc spare_tie {pool kind pins} {
    set block [ord::get_db_block]
    lassign [expr {$kind eq "lo" ? $::TIE_LOW : $::TIE_HIGH}] master_name port
    set master [[ord::get_db] findMaster $master_name]
    set cells {}
    for {set first 0} {$first < [llength $pins]} {incr first $::SPARE_TIE_LOADS} {
        set index [llength $cells]
        set inst [odb::dbInst_create $block $master spare_${pool}_tie${kind}_$index]
        set net [odb::dbNet_create $block spare_${pool}_tie${kind}_${index}_net]
        [$inst findITerm $port] connect $net
        foreach pin [lrange $pins $first [expr {$first + $::SPARE_TIE_LOADS - 1}]] {
            $pin connect $net
        }
        $net setDoNotTouch 1
        lappend cells $inst
    }
    return $cells
}

# Chains as they run now, from each scan input: flop name to chain, and
# each chain's length
proc spare_chains {} {
    set block [ord::get_db_block]
    set chain_of [dict create]
    set lengths [dict create]
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        while {$net ne "NULL"} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set flop [$iterm getInst]
                    dict set chain_of [$flop getName] $chain
                    incr length
                    set next [[$flop findITerm Q] getNet]
                }
            }
            set net $next
        }
        dict set lengths $chain $length
    }
    if {![dict size $chain_of]} {
        error "spare cells: no scan chain to join"
    }
    return [list $chain_of $lengths]
}

# The spare flop joins a chain of its domain after the nearest chain flop,
# on a chain no more than SPARE_CHAIN_SPREAD flops longer than its domain's
# shortest, so the chains stay balanced
set SPARE_CHAIN_SPREAD 2
proc spare_stitch {spare domain_of chains_var} {
    upvar $chains_var chains
    lassign $chains chain_of lengths
    set domain [dict get $domain_of [$spare getName]]
    set shortest ""
    dict for {name chain} $chain_of {
        if {[dict get $domain_of $name] ne $domain} continue
        set length [dict get $lengths $chain]
        if {$shortest eq "" || $length < $shortest} {
            set shortest $length
        }
    }
    lassign [spare_middle [list $spare]] x y
    set block [ord::get_db_block]
    set best ""
    dict for {name chain} $chain_of {
        if {[dict get $domain_of $name] ne $domain || [dict get $lengths $chain] > $shortest + $::SPARE_CHAIN_SPREAD} continue
        lassign [spare_middle [list [$block findInst $name]]] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $name]
        }
    }
    if {$best eq ""} {
        error "spare cells: no chain flop of [$spare getName]'s clock domain"
    }
    set flop [$block findInst [lindex $best 1]]
    set chain [dict get $chain_of [$flop getName]]
    set q [[$flop findITerm Q] getNet]
    set link [odb::dbNet_create $block [$spare getName]_q]
    [$spare findITerm Q] connect $link
    foreach iterm [$q getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            $iterm disconnect
            $iterm connect $link
        }
    }
    foreach bterm [$q getBTerms] {
        $bterm disconnect
        $bterm connect $link
    }
    [$spare findITerm SCD] connect $q
    [$spare findITerm SCE] connect [[$flop findITerm SCE] getNet]
    dict set chain_of [$spare getName] $chain
    dict incr lengths $chain
    set chains [list $chain_of $lengths]
    return $flop
}

# One pool: its cells, placed, tied and clocked
proc spare_pool {name kit clock_pattern place obstacles_var rows report} {
    upvar $obstacles_var obstacles
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set site [expr {round($::TRACK_PITCH_X * $dbu)}]
    set port [$block findBTerm $clock_pattern]
    if {$port ne "NULL"} {
        set clock_net [$port getNet]
    } else {
        set clock_net [[[lindex [spare_registers $clock_pattern] 0] findITerm CLK] getNet]
    }

    set cells {}
    set index 0
    foreach {master_name count} [dict get $::SPARE_KITS $kit] {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare cells: no master $master_name"
        }
        for {set k 0} {$k < $count} {incr k} {
            lappend cells [odb::dbInst_create $block $master spare_${name}_$index]
            incr index
        }
    }
    set low {}
    set high {}
    foreach inst $cells {
        foreach pin [spare_inputs $inst] {
            switch [[$pin getMTerm] getName] {
                CLK { $pin connect $clock_net }
                RESET_B { lappend high $pin }
                SCD - SCE {}
                default { lappend low $pin }
            }
        }
    }
    set ties [concat [spare_tie $name lo $low] [spare_tie $name hi $high]]
    set cells [concat $cells $ties]

    # Place: widest first, filling the block's rows in turn
    set widths 0
    foreach inst $cells {
        incr widths [expr {[[$inst getMaster] getWidth] + $::SPARE_GAP_SITES * $site}]
    }
    set count [expr {[dict exists $::SPARE_POOL_ROWS $kit] ? [dict get $::SPARE_POOL_ROWS $kit] : [dict get $::SPARE_POOL_ROWS default]}]
    set width [expr {($widths / $count / $site + 4) * $site}]
    lassign [spare_block $place $width $rows $obstacles $count] x0 y0 block_rows
    set order [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells]
    set fill [lrepeat $count $x0]
    foreach inst $order {
        set w [[$inst getMaster] getWidth]
        set k 0
        for {set r 1} {$r < $count} {incr r} {
            if {[lindex $fill $r] < [lindex $fill $k]} {
                set k $r
            }
        }
        set row [lindex $block_rows $k]
        $inst setOrient [$row getOrient]
        $inst setLocation [lindex $fill $k] [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        lset fill $k [expr {[lindex $fill $k] + $w + $::SPARE_GAP_SITES * $site}]
    }
    set x1 [tcl::mathfunc::max {*}$fill]
    set y1 [expr {$y0 + $count * round($::ROW_HEIGHT * $dbu)}]
    lappend obstacles [list $x0 $y0 $x1 $y1]
    lassign $place tx ty
    puts $report [format "%-16s %-8s %5d %5d %9.1f %9.1f %9.1f %9.1f  %s" $name $kit \
        [llength [lsearch -all -inline -glob [lmap c $cells {[$c getMaster] getName}] sg13g2_sdf*]] [llength $cells] \
        [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}] [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] \
        [$clock_net getName]]
    return $cells
}

proc insert_spares {report_path} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set rows [spare_rows]
    set obstacles [spare_obstacles]
    set report [open $report_path w]
    puts $report [format "%-16s %-8s %5s %5s %9s %9s %9s %9s  %s" pool kit flops cells "target x" "target y" "pool x" "pool y" clock]

    # Clock domain of each chain flop, by the port behind its clock
    set chains [spare_chains]
    set domain_of [dict create]
    foreach name [dict keys [lindex $chains 0]] {
        dict set domain_of $name [clock_port [[$block findInst $name] findITerm CLK]]
    }

    set all {}
    foreach pool $::SPARE_POOLS {
        lassign $pool name kit clock patterns
        set registers {}
        foreach pattern $patterns {
            lappend registers {*}[spare_registers $pattern]
        }
        lappend all {*}[spare_pool $name $kit $clock [spare_middle $registers] obstacles $rows $report]
    }
    foreach cluster $::SPARE_GENERAL {
        lassign $cluster name fx fy
        set place [list [expr {round([$core xMin] + $fx * [$core dx])}] [expr {round([$core yMin] + $fy * [$core dy])}]]
        lappend all {*}[spare_pool $name general $::SPARE_GENERAL_CLOCK $place obstacles $rows $report]
    }

    # Scan chains
    set stitched 0
    foreach inst $all {
        if {[$inst findITerm SCD] eq "NULL"} continue
        dict set domain_of [$inst getName] [clock_port [$inst findITerm CLK]]
        spare_stitch $inst $domain_of chains
        incr stitched
    }

    spare_finish $all $report
    puts $report "spare flops: $stitched, on the scan chains"
    puts $report "chain lengths: [dict values [lindex $chains 1]]"
    close $report
    puts [exec cat $report_path]
    return $all
}

# Supplies, dont_touch and the count by master
proc spare_finish {all report} {
    # Supplies first: global_connect skips a dont_touch cell
    global_connect
    set masters [dict create]
    foreach inst $all {
        dict incr masters [[$inst getMaster] getName]
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    puts $report ""
    puts $report "spare cells: [llength $all]"
    dict for {master count} [lsort -stride 2 $masters] {
        puts $report [format "  %-24s %4d" $master $count]
    }
}

# The forward ACS pools, on the legalized and repaired placement, added to
# the report of the other pools. Detailed placement then moves the logic
# out of their blocks.
proc insert_acs_spares {report_path} {
    set rows [spare_rows]
    set obstacles [spare_obstacles]
    set report [open $report_path a]
    puts $report ""
    puts $report [format "%-16s %-8s %5s %5s %9s %9s %9s %9s  %s" pool kit flops cells "target x" "target y" "pool x" "pool y" clock]
    set all {}
    set k 0
    foreach group [spare_groups [spare_registers $::SPARE_ACS_REGISTER] $::SPARE_ACS_GROUP] {
        lappend all {*}[spare_pool acs_fwd_$k acs clk [spare_middle $group] obstacles $rows $report]
        incr k
    }
    spare_finish $all $report
    close $report
    puts [exec cat $report_path]
    return $all
}
