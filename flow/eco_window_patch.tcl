# Functional patch of a routed database from a new netlist

# Simulation words
# Nets of both netlists are simulated with the same random words on every
# register output, port and macro output, and nets with equal words are
# taken to be equal. Segments with a bias towards 1 and towards 0 reach wide
# decodes and wide ORs, which uniform words would leave all 0 or all 1. The
# ECO checks every endpoint again on the patched database.
# Each segment: its bits, and how many random words are ORed or ANDed into it
set SIM_SEGMENTS {{2048 1} {1024 3 or} {1024 3 and} {512 5 or} {512 5 and}}
set ::sim_bits 0
foreach segment $SIM_SEGMENTS {
    incr ::sim_bits [lindex $segment 0]
}
set ::sim_mask [expr {(1 << $::sim_bits) - 1}]
set ::sim_state 0x2545F4914F6CDD1D

proc next_random {} {
    set ::sim_state [expr {($::sim_state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF}]
    set z $::sim_state
    set z [expr {(($z ^ ($z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF}]
    set z [expr {(($z ^ ($z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF}]
    return [expr {$z ^ ($z >> 31)}]
}

proc random_bits {count} {
    set value 0
    for {set done 0} {$done < $count} {incr done 64} {
        set value [expr {($value << 64) | [next_random]}]
    }
    return [expr {$value & ((1 << $count) - 1)}]
}

# One word for each leaf key, the same in both netlists
proc leaf_value {key} {
    if {[dict exists $::leaf_values $key]} {
        return [dict get $::leaf_values $key]
    }
    set value 0
    foreach segment $::SIM_SEGMENTS {
        lassign $segment bits words operator
        set part [random_bits $bits]
        for {set word 1} {$word < $words} {incr word} {
            set part [expr {$operator eq "or" ? $part | [random_bits $bits] : $part & [random_bits $bits]}]
        }
        set value [expr {($value << $bits) | $part}]
    }
    dict set ::leaf_values $key $value
    return $value
}
set ::leaf_values [dict create]

# Cell functions
# Each combinational output becomes a lambda over its inputs, kept as one
# object so that it is compiled once. Sequential cells and macros only give
# leaves.
set ::cell_arguments [dict create]
set ::cell_lambdas [dict create]
proc read_functions {liberty} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set cells [dict create]
    set starts {}
    foreach match [regexp -all -inline -indices {\n\s*cell\s*\(} $text] {
        lappend starts [lindex $match 0]
    }
    lappend starts [string length $text]
    foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
        set body [string range $text $start $end-1]
        if {![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $body -> name]} continue
        set sequential [regexp {\m(ff|latch|statetable)\s*\(} $body]
        set pins [dict create]
        set groups [regexp -all -inline -indices {\mpin\s*\(\s*"?(\w+)"?\s*\)} $body]
        lappend groups [list [string length $body] 0] {}
        foreach {whole pin_range} [lrange $groups 0 end-2] {next_whole next_range} [lrange $groups 2 end] {
            set pin [string range $body {*}$pin_range]
            if {[dict exists $pins $pin]} continue
            set part [string range $body [lindex $whole 1] [expr {[lindex $next_whole 0] - 1}]]
            set direction ""
            set function ""
            regexp {direction\s*:\s*"?(\w+)"?} $part -> direction
            regexp {\mfunction\s*:\s*"([^"]*)"} $part -> function
            dict set pins $pin [list $direction $function [regexp {\mclock\s*:\s*"?true} $part]]
        }
        dict set cells $name [list $sequential $pins]
    }

    set functions [dict create]
    dict for {name cell} $cells {
        lassign $cell sequential pins
        set inputs {}
        set outputs {}
        set clocks {}
        dict for {pin info} $pins {
            lassign $info direction function clock
            if {$direction eq "input"} {
                lappend inputs $pin
                if {$clock} {
                    lappend clocks $pin
                }
            } elseif {$direction eq "output"} {
                lappend outputs $pin $function
            }
        }
        if {!$sequential} {
            foreach {pin function} $outputs {
                if {$function eq ""} continue
                set arguments [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
                set expression [string map {* & + | ! ~} $function]
                set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$&}]
                # A tie's constant 1 is a word of ones. Read as the number 1
                # it was a word with one bit set, which matched no spare
                # input tied high.
                set expression [regsub -all {\m1\M} $expression {(-1)}]
                dict set ::cell_arguments $name $pin $arguments
                dict set ::cell_lambdas $name $pin [list $arguments [list expr "($expression) & \$::sim_mask"]]
            }
        }
        dict set functions $name [dict create sequential $sequential inputs $inputs clocks $clocks]
    }
    return $functions
}

proc cell_kind {master} {
    if {![dict exists $::cell_functions $master]} {
        return macro
    }
    return [expr {[dict get $::cell_functions $master sequential] ? "sequential" : "logic"}]
}

proc is_clock_pin {master pin} {
    if {[dict exists $::cell_functions $master]} {
        return [expr {[lsearch -exact [dict get $::cell_functions $master clocks] $pin] >= 0}]
    }
    return [string match *CLK $pin]
}

# Clock gate copies count as their original. The tree stage names a copy
# after its purpose as well as by number (u_icg_copy_port_7, _copy_early_0).
proc base_name {name} {
    regsub {_copy_.*$} $name {} name
    return $name
}

# Netlists
# Each side is kept in arrays: the driver {inst pin} of a net, the master and
# pins {pin net ...} of an instance, and the word of a net once simulated.
proc load_new_netlist {path} {
    array unset ::new_driver
    array unset ::new_cell
    array unset ::new_port
    set file [open $path]
    while {[gets $file line] >= 0} {
        set kind [lindex $line 0]
        if {$kind eq "inst"} {
            lassign $line kind name master pins
            set ::new_cell($name) [list $master $pins]
            set outputs [output_pins $master]
            foreach {pin net} $pins {
                if {[lsearch -exact $outputs $pin] >= 0} {
                    set ::new_driver($net) [list $name $pin]
                }
            }
        } elseif {$kind eq "port"} {
            lassign $line kind name direction net
            set ::new_port($name) [list $direction $net]
            if {$direction eq "INPUT"} {
                set ::new_driver($net) [list port $name]
            }
        }
    }
    close $file
}

proc output_pins {master} {
    if {![dict exists $::output_cache $master]} {
        set outputs {}
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} {
                lappend outputs [$mterm getName]
            }
        }
        dict set ::output_cache $master $outputs
    }
    return [dict get $::output_cache $master]
}
set ::output_cache [dict create]

# Free spare cells stay out of the database's netlist: they hold no
# function, and a spare flop would count as a register that the new netlist
# lacks
set ::spare_free [dict create]
proc load_db_netlist {} {
    array unset ::db_driver
    array unset ::db_cell
    array unset ::db_value
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isFiller] || [dict exists $::spare_free [$inst getName]]} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set pin [[$iterm getMTerm] getName]
            lappend pins $pin [$net getName]
            if {[$iterm isOutputSignal]} {
                set ::db_driver([$net getName]) [list [$inst getName] $pin]
            }
        }
        set ::db_cell([$inst getName]) [list $master $pins]
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getNet] ne "NULL" && [$bterm getIoType] eq "INPUT"} {
            set ::db_driver([[$bterm getNet] getName]) [list port [$bterm getName]]
        }
    }
}

# Register arrays in words
# Yosys maps a register array such as the LLR unit's transition sums to
# flops named ARRAY[word][bit], and its port sharing may widen the words: the
# base's synthesis named the sums as 4 words of 48 bits and the patched
# synthesis as 16 words of 12 bits, the same 192 flops under other names. Where both netlists hold an
# array with the same number of flops in full words of another width, the
# new netlist's flops take the database's names by their place in the array,
# word times width plus bit. The simulation words check the result: a wrong
# order would show as changed endpoints on every reader of the array.
# Sign-off reads the revision's RTL the same way and pairs its registers
# with the layout's by name, so once the patch is checked the database's
# flops take the new netlist's names (rename_register_words). Nothing else
# of them changes: place, master and pins stay the base's.
proc array_flops {names} {
    set arrays [dict create]
    foreach name $names {
        if {[regexp {^(.*)\\?\[([0-9]+)\\?\]\\?\[([0-9]+)\\?\](_reg)$} $name -> base word bit suffix]} {
            dict lappend arrays [string trimright $base "\\"] [list $word $bit $name]
        }
    }
    return $arrays
}

proc array_shape {members} {
    set words [lsort -unique -integer [lmap member $members {lindex $member 0}]]
    set bits [lsort -unique -integer [lmap member $members {lindex $member 1}]]
    set width [llength $bits]
    if {[llength $members] != [llength $words] * $width || [lindex $words end] != [llength $words] - 1
            || [lindex $bits end] != $width - 1} {
        return 0
    }
    return $width
}

proc match_register_words {} {
    set new_arrays [array_flops [lmap name [array names ::new_cell] {
        if {[cell_kind [lindex $::new_cell($name) 0]] ne "sequential"} continue
        set name
    }]]
    set db_arrays [array_flops [lmap name [array names ::db_cell] {
        if {[cell_kind [lindex $::db_cell($name) 0]] ne "sequential"} continue
        set name
    }]]
    set renamed 0
    dict for {base members} $new_arrays {
        if {![dict exists $db_arrays $base]} continue
        set db_members [dict get $db_arrays $base]
        set new_width [array_shape $members]
        set db_width [array_shape $db_members]
        if {$new_width == $db_width || !$new_width || !$db_width || [llength $members] != [llength $db_members]} continue
        set db_name [dict create]
        foreach member $db_members {
            lassign $member word bit name
            dict set db_name [expr {$word * $db_width + $bit}] $name
        }
        set moves {}
        foreach member $members {
            lassign $member word bit name
            lappend moves $name [dict get $db_name [expr {$word * $new_width + $bit}]]
        }
        set drivers {}
        foreach {old new} $moves {
            foreach {pin net} [lindex $::new_cell($old) 1] {
                if {[info exists ::new_driver($net)] && [lindex $::new_driver($net) 0] eq $old} {
                    lappend drivers $net [list $new $pin]
                }
            }
            set cell($new) $::new_cell($old)
        }
        foreach {old new} $moves {
            unset ::new_cell($old)
            lappend ::register_renames $new $old
        }
        foreach {old new} $moves {
            set ::new_cell($new) $cell($new)
        }
        foreach {net driver} $drivers {
            set ::new_driver($net) $driver
        }
        unset cell
        puts [format "register array %s: %d flops in words of %d bits take the database's words of %d bits" \
            $base [llength $members] $new_width $db_width]
        incr renamed [llength $members]
    }
    return $renamed
}

# The database's array flops take the new netlist's names, in two steps so
# that no name is taken twice on the way
set ::register_renames {}
proc rename_register_words {} {
    set block [ord::get_db_block]
    set pairs {}
    foreach {db_name new_name} $::register_renames {
        if {$db_name eq $new_name} continue
        set inst [$block findInst $db_name]
        if {$inst eq "NULL"} {
            error "register $db_name is not in the database"
        }
        $inst rename ${db_name}_eco_rename
        lappend pairs $inst $new_name
    }
    foreach {inst new_name} $pairs {
        if {[$block findInst $new_name] ne "NULL"} {
            error "register name $new_name is taken"
        }
        $inst rename $new_name
    }
    return [expr {[llength $pairs] / 2}]
}

# Word of a net on one side, new or db
# Cones are walked by recursion, as deep as the longest path between registers
interp recursionlimit {} 100000
proc net_value {side net} {
    upvar #0 ${side}_value value ${side}_driver driver ${side}_cell cell
    if {[info exists value($net)]} {
        return $value($net)
    }
    if {[info exists ::net_busy($side,$net)]} {
        error "$side netlist: combinational loop through $net"
    }
    if {![info exists driver($net)]} {
        set value($net) [leaf_value [list undriven $side $net]]
        return $value($net)
    }
    lassign $driver($net) inst pin
    if {$inst eq "port"} {
        set value($net) [leaf_value [list port $pin]]
        return $value($net)
    }
    lassign $cell($inst) master pins
    if {[cell_kind $master] ne "logic"} {
        set value($net) [leaf_value [list cell [base_name $inst] $pin]]
        return $value($net)
    }
    set ::net_busy($side,$net) 1
    set words {}
    foreach argument [dict get $::cell_arguments $master $pin] {
        if {![dict exists $pins $argument]} {
            error "$side netlist: $inst ($master) has no net on $argument"
        }
        lappend words [net_value $side [dict get $pins $argument]]
    }
    unset ::net_busy($side,$net)
    set value($net) [apply [dict get $::cell_lambdas $master $pin] {*}$words]
    return $value($net)
}

# Database nets by word, without clock and supply nets
# Words are bignums, and their decimal form is slow to make, so the index
# is keyed by the hexadecimal form.
proc value_key {value} {
    return [format %llx $value]
}

proc index_db_nets {} {
    array unset ::db_by_value
    set block [ord::get_db_block]
    foreach net [array names ::db_driver] {
        if {[[$block findNet $net] getSigType] in {CLOCK POWER GROUND}} continue
        lappend ::db_by_value([value_key [net_value db $net]]) $net
    }
}

proc unindex {net} {
    set key [value_key [net_value db $net]]
    if {[info exists ::db_by_value($key)]} {
        set ::db_by_value($key) [lsearch -all -inline -not -exact $::db_by_value($key) $net]
    }
}

# Nets beyond a substitution
# A substituted net carries the new function, and so may every database net
# in its fan-out up to the registers, while the index still holds their base
# words. Taken for a copy's input by their old word, such a net closed a loop
# through the copy. Those nets leave the index, and a net of the new netlist
# mapped to one of them is mapped again.
proc unindex_fanout {net {cone ""}} {
    set seen [dict create [$net getName] 1]
    set todo [list $net]
    while {[llength $todo]} {
        set current [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[cell_kind [[$inst getMaster] getName]] ne "logic"} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set next [$output getNet]
                set name [$next getName]
                if {[dict exists $seen $name]} continue
                # Before the edits, only the loads that a substitution moves
                # (those whose output lies in the changed cone) lead on
                if {$cone ne "" && $current eq $net && ![dict exists $cone $name]} continue
                dict set seen $name 1
                lappend todo $next
                if {[info exists ::db_value($name)]} {
                    unindex $name
                }
                set ::db_tainted($name) 1
            }
        }
    }
}

# Clock root of a pin: the clock port, the clock gate behind buffers, or a tie
proc new_clock_root {net} {
    while {[info exists ::new_driver($net)]} {
        lassign $::new_driver($net) inst pin
        if {$inst eq "port"} {
            return $pin
        }
        lassign $::new_cell($inst) master pins
        if {[cell_kind $master] eq "logic" && ![dict exists $pins A]} {
            return $master
        }
        if {[cell_kind $master] ne "logic"} {
            return [base_name $inst]
        }
        set net [dict get $pins A]
    }
    return ""
}

proc db_clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[cell_kind $master] eq "logic" && [$inst findITerm A] eq "NULL"} {
            return $master
        }
        if {[cell_kind $master] ne "logic"} {
            return [base_name [$inst getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc is_buffer {master} {
    return [regexp {^sg13g2_(buf_|dlygate)} $master]
}

proc pin_key {pin} {
    if {[string match *dbBTerm* $pin]} {
        return "port [$pin getName]"
    }
    return "[[$pin getInst] getName] [[$pin getMTerm] getName]"
}

# Root of a database net behind buffers and delay cells
proc db_root {net} {
    while {[info exists ::db_driver($net)]} {
        lassign $::db_driver($net) inst pin
        if {$inst eq "port"} break
        lassign $::db_cell($inst) master pins
        if {![is_buffer $master]} break
        set net [dict get $pins A]
    }
    return $net
}

# Pins a database net reaches through buffers and delay cells, and the nets of the tree
proc db_tree {net} {
    set block [ord::get_db_block]
    set loads {}
    set nets {}
    set todo [list [$block findNet $net]]
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        lappend nets $net
        foreach bterm [$net getBTerms] {
            lappend loads $bterm
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer [[$inst getMaster] getName]]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} {
                    lappend todo $output
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $nets]
}

# Endpoints
# Every input of a register, clock gate or macro, except clock and scan
# pins, and every output port but the scan outputs. An endpoint whose net
# word differs from the database's is changed. Registers of the new netlist
# without a database instance are new, and database registers that the new
# netlist lacks stop the patch.
proc compare_netlists {} {
    set block [ord::get_db_block]
    set copies [dict create]
    foreach name [array names ::db_cell] {
        if {[cell_kind [lindex $::db_cell($name) 0]] ne "logic"} {
            dict lappend copies [base_name $name] $name
        }
    }
    set changed {}
    set added {}
    set problems {}
    foreach inst [lsort [array names ::new_cell]] {
        lassign $::new_cell($inst) master pins
        if {[cell_kind $master] eq "logic"} continue
        if {![dict exists $copies $inst]} {
            lappend added $inst
            continue
        }
        set db_insts [lmap name [dict get $copies $inst] {$block findInst $name}]
        dict unset copies $inst
        dict for {pin net} $pins {
            if {[lsearch -exact [output_pins $master] $pin] >= 0 || $pin in {SCD SCE}} continue
            foreach db_inst $db_insts {
                set iterm [$db_inst findITerm $pin]
                if {[is_clock_pin $master $pin]} {
                    if {[db_clock_root $iterm] ne [new_clock_root $net]} {
                        lappend problems "[$db_inst getName]/$pin is clocked from [db_clock_root $iterm], in the new netlist from [new_clock_root $net]"
                    }
                    continue
                }
                set db_net [$iterm getNet]
                if {$db_net eq "NULL" || [net_value db [$db_net getName]] != [net_value new $net]} {
                    lappend changed [list $iterm $net]
                }
            }
        }
    }
    dict for {name members} $copies {
        lappend problems "$name is not in the new netlist"
    }
    foreach port [lsort [array names ::new_port]] {
        lassign $::new_port($port) direction net
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            lappend problems "port $port is not in the database"
            continue
        }
        if {$direction ne "OUTPUT" || [string match $::SCAN_OUT_PORTS $port]} continue
        if {[$bterm getNet] eq "NULL" || [net_value db [[$bterm getNet] getName]] != [net_value new $net]} {
            lappend changed [list $bterm $net]
        }
    }
    if {[llength $problems]} {
        error "netlists differ beyond the patch: [join [lrange $problems 0 4] {; }]"
    }
    return [list $changed $added]
}

# Substitution
# The revision is off while its new registers hold 0, so the new netlist
# with those registers at 0 must compute the base functions. Walking from
# the new registers' outputs, the first affected net whose base function
# (its word with the new registers at 0) is carried by a logic net of the
# database marks where the change enters the base logic. That database net
# is driven by a copy of the new gate, for the loads that lie in the cones
# of the changed endpoints, and the base logic beyond it is kept.
proc new_base_value {net} {
    upvar #0 new_base base
    if {[info exists base($net)]} {
        return $base($net)
    }
    if {![info exists ::new_driver($net)]} {
        return [set base($net) [net_value new $net]]
    }
    lassign $::new_driver($net) inst pin
    if {$inst eq "port"} {
        return [set base($net) [net_value new $net]]
    }
    lassign $::new_cell($inst) master pins
    if {[cell_kind $master] ne "logic"} {
        return [set base($net) [expr {[info exists ::new_register($inst)] ? 0 : [net_value new $net]}]]
    }
    set words {}
    foreach argument [dict get $::cell_arguments $master $pin] {
        lappend words [new_base_value [dict get $pins $argument]]
    }
    return [set base($net) [apply [dict get $::cell_lambdas $master $pin] {*}$words]]
}

# Database nets in the fan-in cones of the changed endpoints
proc changed_cone {changed} {
    set cone [dict create]
    set todo {}
    foreach endpoint $changed {
        set net [[lindex $endpoint 0] getNet]
        if {$net ne "NULL"} {
            lappend todo [$net getName]
        }
    }
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {[dict exists $cone $net]} continue
        dict set cone $net 1
        if {![info exists ::db_driver($net)]} continue
        set inst [lindex $::db_driver($net) 0]
        if {$inst eq "port"} continue
        lassign $::db_cell($inst) master pins
        if {[cell_kind $master] ne "logic"} continue
        dict for {pin input} $pins {
            if {$input ne $net} {
                lappend todo $input
            }
        }
    }
    return $cone
}

# Nets of the database driven by logic, not ties, that carry a word, roots only
proc logic_roots {value} {
    set key [value_key $value]
    if {![info exists ::db_by_value($key)]} {
        return {}
    }
    set roots {}
    foreach net $::db_by_value($key) {
        set root [db_root $net]
        lassign $::db_driver($root) inst pin
        if {$inst eq "port"} continue
        set master [lindex $::db_cell($inst) 0]
        if {[cell_kind $master] ne "logic" || ![llength [dict get $::cell_arguments $master $pin]]} continue
        lappend roots $root
    }
    return [lsort -unique $roots]
}

proc plan_substitutions {changed} {
    array unset ::new_base
    array unset ::new_loads
    foreach inst [array names ::new_cell] {
        lassign $::new_cell($inst) master pins
        set outputs [output_pins $master]
        dict for {pin net} $pins {
            if {[lsearch -exact $outputs $pin] < 0} {
                lappend ::new_loads($net) [list $inst $pin]
            }
        }
    }
    set cone [changed_cone $changed]
    set ::changed_pins [dict create]
    foreach endpoint $changed {
        dict set ::changed_pins [pin_key [lindex $endpoint 0]] 1
    }
    set substitutions {}
    set seen [dict create]
    set todo {}
    foreach inst [array names ::new_register] {
        lassign $::new_cell($inst) master pins
        foreach pin [output_pins $master] {
            if {[dict exists $pins $pin]} {
                lappend todo [dict get $pins $pin]
            }
        }
    }
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set value [net_value new $net]
        set base [new_base_value $net]
        if {$value == $base} continue
        set driver [lindex $::new_driver($net) 0]
        if {![info exists ::new_register($driver)] && $base != 0 && $base != $::sim_mask} {
            set roots [dict create]
            foreach inverted {0 1} {
                foreach root [logic_roots [expr {$inverted ? $base ^ $::sim_mask : $base}]] {
                    if {[dict exists $cone $root]} {
                        dict set roots $root $inverted
                    }
                }
            }

            # An inverter behind another root follows it unchanged
            dict for {root inverted} $roots {
                lassign $::db_driver($root) inst pin
                lassign $::db_cell($inst) master pins
                if {[cell_class $master] eq "sg13g2_inv" && [dict exists $roots [db_root [dict get $pins A]]]} {
                    dict unset roots $root
                }
            }
            if {[dict size $roots]} {
                lappend substitutions [list $net $roots]
                continue
            }
        }
        if {![info exists ::new_loads($net)]} continue
        foreach load $::new_loads($net) {
            lassign $load inst pin
            lassign $::new_cell($inst) master pins
            if {[cell_kind $master] ne "logic"} continue
            foreach output [output_pins $master] {
                if {[dict exists $pins $output]} {
                    lappend todo [dict get $pins $output]
                }
            }
        }
    }
    return [list $substitutions $cone]
}

proc cell_class {master} {
    regsub {_[0-9]+$} $master {} class
    return $class
}

# Output classes of the same gate with the output inverted
set COMPLEMENT_CLASSES {
    sg13g2_a21o sg13g2_a21oi sg13g2_and2 sg13g2_nand2 sg13g2_and3 sg13g2_nand3
    sg13g2_and4 sg13g2_nand4 sg13g2_or2 sg13g2_nor2 sg13g2_or3 sg13g2_nor3
    sg13g2_or4 sg13g2_nor4 sg13g2_xor2 sg13g2_xnor2 sg13g2_buf sg13g2_inv
}

# A complement counts only where the spares hold its master
proc complement_master {master} {
    set class [cell_class $master]
    foreach {one other} $::COMPLEMENT_CLASSES {
        foreach {from to} [list $one $other $other $one] {
            if {$class eq $from && [dict exists $::spare_masters ${to}_1]} {
                return ${to}_1
            }
        }
    }
    return ""
}

# One-gate rewrite
# A substituted net whose new function is one spare gate over the inputs of
# its base gate, the base net itself and the revision's nets near it takes
# that gate, in place of a copy of the new netlist's gates. The new netlist
# is mapped for delay on its own, and a copy of it rebuilt the forward ACS's
# metric update behind the late result: where the window's restart sets a
# metric bit, the base's nor2 of restart and update became an inverter, two
# nand2 and more, where one o21ai over the same two nets and the restart
# does. The gates are tried by fewest inputs from the revision, then fewest
# inputs; the simulation words decide, and the endpoint check after the
# patch judges the result as any other.
set REWRITE_DEPTH 3
set REWRITE_MAX_INPUTS 3

# Nets of the new netlist within depth of a net's driver whose word the new
# registers change
proc rewrite_new_nets {net depth} {
    set found {}
    set frontier [list $net]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach current $frontier {
            if {![info exists ::new_driver($current)]} continue
            lassign $::new_driver($current) inst pin
            if {$inst eq "port" || [info exists ::new_register($inst)]} continue
            lassign $::new_cell($inst) master pins
            if {[cell_kind $master] ne "logic"} continue
            foreach argument [dict get $::cell_arguments $master $pin] {
                set input [dict get $pins $argument]
                if {$input in $found || [net_value new $input] == [new_base_value $input]} continue
                lappend found $input
                lappend next $input
            }
        }
        set frontier $next
    }
    return $found
}

# Spare logic masters of one output and at most REWRITE_MAX_INPUTS inputs
proc rewrite_masters {} {
    set masters {}
    foreach master [lsort [dict keys $::spare_masters]] {
        if {[cell_kind $master] ne "logic" || [is_buffer $master] || ![dict exists $::cell_arguments $master]} continue
        if {[dict size [dict get $::cell_arguments $master]] != 1} continue
        set arguments [lindex [dict values [dict get $::cell_arguments $master]] 0]
        if {[llength $arguments] == 0 || [llength $arguments] > $::REWRITE_MAX_INPUTS} continue
        lappend masters $master
    }
    return $masters
}

# Ordered choices of count distinct items
proc rewrite_tuples {items count} {
    if {$count == 0} {
        return [list {}]
    }
    set tuples {}
    foreach item $items {
        foreach rest [rewrite_tuples [lsearch -all -inline -not -exact $items $item] [expr {$count - 1}]] {
            lappend tuples [concat [list $item] $rest]
        }
    }
    return $tuples
}

# Word of a database net as it is wired now. A net in the fan-out of an
# applied substitution has left the index, and its word is worked out again
# from its driver; every other net keeps the word that the index holds.
proc db_word_now {name} {
    if {[info exists ::now_words($name)]} {
        return $::now_words($name)
    }
    if {![info exists ::db_tainted($name)] && [info exists ::db_value($name)]} {
        return $::db_value($name)
    }
    set driver [[[ord::get_db_block] findNet $name] getFirstOutput]
    if {$driver eq "NULL"} {
        return [set ::now_words($name) [net_value db $name]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[cell_kind $master] ne "logic"} {
        return [set ::now_words($name) [net_value db $name]]
    }
    set words {}
    foreach argument [dict get $::cell_arguments $master $pin] {
        lappend words [db_word_now [[[$inst findITerm $argument] getNet] getName]]
    }
    return [set ::now_words($name) [apply [dict get $::cell_lambdas $master $pin] {*}$words]]
}

# Logic depth of a database net from the registers and ports, on the
# netlist as loaded
proc db_depth {name} {
    if {[info exists ::db_depths($name)]} {
        return $::db_depths($name)
    }
    set depth 0
    if {[info exists ::db_driver($name)]} {
        set inst [lindex $::db_driver($name) 0]
        if {$inst ne "port"} {
            lassign $::db_cell($inst) master pins
            if {[cell_kind $master] eq "logic"} {
                dict for {pin input} $pins {
                    if {$input ne $name && [info exists ::db_driver($input)]} {
                        set depth [expr {max($depth, [db_depth $input] + 1)}]
                    }
                }
            }
        }
    }
    return [set ::db_depths($name) $depth]
}

# The gate: {master {pin source ...}} with each source {db NET} or {new NET},
# or "" where no spare gate computes the word
proc rewrite_gate {net value root whole} {
    set block [ord::get_db_block]
    set candidates {}
    set words [dict create]
    set old [[$block findNet $root] getFirstOutput]
    set inputs {}
    if {!$whole && ![info exists ::db_tainted($root)]} {
        lappend inputs $root
    }
    foreach iterm [[$old getInst] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend inputs [[$iterm getNet] getName]
    }
    array unset ::now_words
    foreach name [lsort -unique $inputs] {
        if {[[$block findNet $name] getSigType] in {CLOCK POWER GROUND}} continue
        lappend candidates [list db $name]
        dict set words [list db $name] [db_word_now $name]
    }
    foreach name [rewrite_new_nets $net $::REWRITE_DEPTH] {
        lappend candidates [list new $name]
        dict set words [list new $name] [net_value new $name]
    }
    set best ""
    foreach master $::rewrite_masters {
        set pin [lindex [dict keys [dict get $::cell_arguments $master]] 0]
        set arguments [dict get $::cell_arguments $master $pin]
        set lambda [dict get $::cell_lambdas $master $pin]
        foreach tuple [rewrite_tuples $candidates [llength $arguments]] {
            set result [apply $lambda {*}[lmap source $tuple {dict get $words $source}]]
            if {$result != $value} continue
            set cost [list [llength [lsearch -all -index 0 $tuple new]] [llength $arguments]]
            if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0]
                || ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])} {
                set connections {}
                foreach argument $arguments source $tuple {
                    lappend connections $argument $source
                }
                set best [list $cost $master $connections]
            }
        }
    }
    return [expr {$best eq "" ? "" : [lrange $best 1 end]}]
}

proc apply_substitutions {substitutions cone} {
    set ::rewrite_masters [rewrite_masters]
    set ::rewrites 0
    set ::rewrite_gates [dict create]
    # Substitutions nearest the registers first, so that a rewrite reads the
    # nets before it as they will stay
    set ordered {}
    foreach substitution $substitutions {
        set depth 0
        dict for {root inverted} [lindex $substitution 1] {
            set depth [expr {max($depth, [db_depth $root])}]
        }
        lappend ordered [list $depth $substitution]
    }
    set substitutions [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 1}]
    set block [ord::get_db_block]
    # Every net that a substitution will change leaves the index first, so
    # that no copy reads one by its base word before a later substitution
    # changes it: a copy read a base nor2 that the next substitution then
    # fed from a copy behind the first, which closed a loop.
    foreach substitution $substitutions {
        dict for {root inverted} [lindex $substitution 1] {
            unindex_fanout [$block findNet $root] $cone
        }
    }
    foreach substitution $substitutions {
        lassign $substitution net roots
        lassign $::new_driver($net) inst pin
        lassign $::new_cell($inst) master pins
        dict for {root inverted} $roots {
            set old [[$block findNet $root] getFirstOutput]
            set place [location [$old getInst]]
            lassign [db_tree $root] loads tree
            set inside {}
            foreach load $loads {
                if {[dict exists $::changed_pins [pin_key $load]]} {
                    lappend inside $load
                } elseif {![string match *dbBTerm* $load] && [cell_kind [[[$load getInst] getMaster] getName]] eq "logic"} {
                    set output [[$load getInst] getFirstOutput]
                    if {$output ne "NULL" && [$output getNet] ne "NULL" && [dict exists $cone [[$output getNet] getName]]} {
                        lappend inside $load
                    }
                }
            }
            if {![llength $inside]} continue

            # The loads inside move to the new gate, which is then placed among
            # them. Only a net with more loads than the fanout limit, all inside,
            # keeps its buffers and takes the new gate at its root, and the old
            # driver moves to a net of its own, which the new gate may read.
            set value [expr {$inverted ? [net_value new $net] ^ $::sim_mask : [net_value new $net]}]
            set whole [expr {[llength $inside] == [llength $loads] && [llength $inside] > $::CTS_CLUSTER_SIZE}]
            # One spare gate over the base gate's nets where it serves, chosen
            # while the base gate still drives the root
            set rewrite [rewrite_gate $net $value $root $whole]
            if {$whole} {
                set old_value [net_value db $root]
                foreach member $tree {
                    unindex [$member getName]
                }
                set kept [create_net [new_name net]]
                $old disconnect
                $old connect $kept
                add_db_net $kept $old_value
                lappend ::sweep_nets [$kept getName]
            }

            if {$rewrite ne ""} {
                # One spare gate
                lassign $rewrite gate_master connections
                set copy_master $gate_master
                set copy [create_inst $gate_master [new_name cell] $place]
                set output [create_net [new_name net]]
                [$copy getFirstOutput] connect $output
                foreach {input source} $connections {
                    lassign $source side source_net
                    if {$side eq "db"} {
                        [$copy findITerm $input] connect [$block findNet $source_net]
                    } else {
                        [$copy findITerm $input] connect [db_net_for $source_net $place]
                    }
                }
                puts "rewrite: $gate_master for $root ([join $connections { }])"
                incr ::rewrites
                dict set ::rewrite_gates $root $gate_master
            } else {
                # The new gate, or its complement where the database net is inverted
                set copy_master [expr {$inverted ? [complement_master $master] : $master}]
                set copy [create_inst [expr {$copy_master eq "" ? $master : $copy_master}] [new_name cell] $place]
                set output [create_net [new_name net]]
                [$copy getFirstOutput] connect $output
                dict for {input source} $pins {
                    if {$input ne $pin} {
                        [$copy findITerm $input] connect [db_net_for $source $place]
                    }
                }
                if {$inverted && $copy_master eq ""} {
                    set inverter [create_inst $::ECO_INVERTER [new_name cell] $place]
                    [$inverter findITerm A] connect $output
                    set output [create_net [new_name net]]
                    [$inverter findITerm Y] connect $output
                }
            }

            if {$whole} {
                set driver [$output getFirstOutput]
                $driver disconnect
                odb::dbNet_destroy $output
                $driver connect [$block findNet $root]
                foreach member $tree {
                    set ::db_value([$member getName]) $value
                    lappend ::db_by_value([value_key $value]) [$member getName]
                }
                set ::db_driver($root) [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
                unindex_fanout [$block findNet $root]
            } else {
                add_db_net $output $value
                set keys [dict create]
                foreach load $inside {
                    dict set keys [pin_key $load] 1
                }
                foreach head [lindex [inside_heads [$block findNet $root] $keys] 0] {
                    reconnect $head $output
                    if {[string match *dbBTerm* $head] || ![is_buffer [[[$head getInst] getMaster] getName]]} continue
                    foreach member [lindex [db_tree [[[[$head getInst] getFirstOutput] getNet] getName]] 1] {
                        unindex [$member getName]
                        set ::db_value([$member getName]) $value
                        lappend ::db_by_value([value_key $value]) [$member getName]
                    }
                }
                unindex_fanout $output
            }
        }
    }
}

# Pins at which the loads inside move. A buffer or delay cell whose loads
# all lie inside moves with them, so that they keep the base's buffering and
# hold delay. Moved one by one, the loads of a buffered net fell on the small
# new gate, and repair buffered them again.
proc inside_heads {net keys} {
    set heads {}
    set complete 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst getFirstOutput]
        if {[is_buffer [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lassign [inside_heads [$output getNet] $keys] below whole
            if {$whole} {
                lappend heads $iterm
            } else {
                lappend heads {*}$below
                set complete 0
            }
        } elseif {[dict exists $keys [pin_key $iterm]]} {
            lappend heads $iterm
        } else {
            set complete 0
        }
    }
    foreach bterm [$net getBTerms] {
        if {[dict exists $keys [pin_key $bterm]]} {
            lappend heads $bterm
        } else {
            set complete 0
        }
    }
    return [list $heads $complete]
}

# Cone copy
set ::eco_prefix eco_metal
set ::eco_count 0
set ::eco_added {}
set ::eco_removed {}
set ::eco_places [dict create]
array set ::net_map {}

proc new_name {kind} {
    set block [ord::get_db_block]
    while 1 {
        set name ${::eco_prefix}_${kind}_[incr ::eco_count]
        if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} {
            return $name
        }
    }
}

proc create_net {name} {
    set block [ord::get_db_block]
    if {[string match _* $name] || [$block findNet $name] ne "NULL"} {
        set name [new_name net]
    }
    return [odb::dbNet_create $block $name]
}

proc create_inst {master name place} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name ($master)"
    }
    lappend ::eco_added $inst
    dict set ::eco_places $inst $place
    return $inst
}

proc add_db_net {db_net value} {
    set name [$db_net getName]
    set driver [$db_net getFirstOutput]
    set ::db_driver($name) [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
    set ::db_value($name) $value
    lappend ::db_by_value([value_key $value]) $name
}

# Among equal database nets, the one that passes nearest, by its driver or
# any of its loads. A net with room below the fanout limit wins if it lies at
# most REUSE_REACH um further. Nets behind hold delay cells are taken last,
# and so are nets into the SRAMs, whose long wires came out of the base's
# antenna repair and break the antenna rule again once they are routed anew.
set REUSE_REACH 150
proc net_distance {net place} {
    set best ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set spot [expr {[dict exists $::eco_places $inst] ? [dict get $::eco_places $inst] : [location $inst]}]
        set distance [expr {abs([lindex $spot 0] - [lindex $place 0]) + abs([lindex $spot 1] - [lindex $place 1])}]
        if {[$iterm isOutputSignal] && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            return [expr {1 << 40}]
        }
        if {[[$inst getMaster] isBlock]} {
            return [expr {1 << 39}]
        }
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $place 0]) + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $place 1])}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return [expr {$best eq "" ? (1 << 40) : $best}]
}

proc nearest_net {names place limit} {
    set block [ord::get_db_block]
    set any ""
    set room ""
    foreach name $names {
        set net [$block findNet $name]
        set distance [net_distance $net $place]
        if {$any eq "" || $distance < [lindex $any 0]} {
            set any [list $distance $net]
        }
        if {[load_count $net] < $limit && ($room eq "" || $distance < [lindex $room 0])} {
            set room [list $distance $net]
        }
    }
    set reach [expr {$::REUSE_REACH * [$block getDbUnitsPerMicron]}]
    if {$room ne "" && [lindex $room 0] <= [lindex $any 0] + $reach} {
        return [lindex $room 1]
    }
    return [lindex $any 1]
}

# A constant from the nearest tie cell with room, the spare pools' ties
# among them. A metal-only change can add no tie cell.
proc tie_net {value place} {
    set tie [expr {$value == 0 ? $::TIE_LOW : $::TIE_HIGH}]
    lassign $tie master pin
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [load_count $net] >= $::TIE_MAX_LOADS} continue
        lassign [location $inst] x y
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "no $master with room for another load"
    }
    return [lindex $best 1]
}

# Database net for a net of the new netlist: an equal database net, its
# complement through an inverter, or a copy of the driving gate. An equal
# net is chosen again for each place and not kept, so that loads far apart
# take the branches of a buffered tree nearest to them. Kept, the resets of
# all new flops of one clock hung on the branch nearest the first of them.
proc db_net_for {net place} {
    if {[info exists ::net_map($net)] && ![info exists ::db_tainted([$::net_map($net) getName])]} {
        return $::net_map($net)
    }
    set value [net_value new $net]
    set key [value_key $value]
    set inverse [value_key [expr {$value ^ $::sim_mask}]]
    if {$value != 0 && $value != $::sim_mask && [info exists ::db_by_value($key)] && [llength $::db_by_value($key)]} {
        return [nearest_net $::db_by_value($key) $place $::CTS_CLUSTER_SIZE]
    }
    if {$value == 0 || $value == $::sim_mask} {
        set db_net [tie_net $value $place]
    } elseif {[info exists ::db_by_value($inverse)] && [llength $::db_by_value($inverse)]} {
        set source [nearest_net $::db_by_value($inverse) $place $::CTS_CLUSTER_SIZE]
        set inst [create_inst $::ECO_INVERTER [new_name cell] $place]
        [$inst findITerm A] connect $source
        set db_net [create_net $net]
        [$inst findITerm Y] connect $db_net
        add_db_net $db_net $value
    } else {
        set db_net [create_net $net]
        copy_driver $net $db_net $place
    }
    set ::net_map($net) $db_net
    return $db_net
}

# A copy of the new netlist's driver of a net, driving a database net
proc copy_driver {net db_net place} {
    if {![info exists ::new_driver($net)]} {
        error "net $net of the new netlist has no driver and no equal in the database"
    }
    lassign $::new_driver($net) inst pin
    if {$inst eq "port"} {
        error "port $pin of the new netlist has no equal in the database"
    }
    lassign $::new_cell($inst) master pins
    if {[cell_kind $master] ne "logic"} {
        error "register output $inst/$pin is neither new nor in the database"
    }
    set copy [create_inst $master [new_name cell] $place]
    dict for {input source} $pins {
        if {$input ne $pin} {
            [$copy findITerm $input] connect [db_net_for $source $place]
        }
    }
    [$copy findITerm $pin] connect $db_net
    add_db_net $db_net [net_value new $net]
    set ::net_map($net) $db_net
}

# The pin a load is rewired at: the head of a chain of buffers and delay
# cells that serves the load alone, so that port buffers and hold cells in
# front of it stay
proc chain_head {pin} {
    while 1 {
        set net [$pin getNet]
        if {$net eq "NULL" || [load_count $net] != 1} {
            return $pin
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [[[$driver getInst] getMaster] getName]]} {
            return $pin
        }
        set pin [[$driver getInst] findITerm A]
    }
}

proc reconnect {pin net} {
    if {[$pin getNet] ne "NULL"} {
        lappend ::sweep_nets [[$pin getNet] getName]
    }
    $pin disconnect
    $pin connect $net
}
set ::sweep_nets {}

proc place_of {pin} {
    if {[string match *dbBTerm* $pin]} {
        set box [$pin getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    set inst [$pin getInst]
    if {[dict exists $::eco_places $inst]} {
        return [dict get $::eco_places $inst]
    }
    return [location $inst]
}

# Logic left without a load goes, back to registers, ports and macros
set ::eco_dead {}
proc sweep {} {
    set block [ord::get_db_block]
    set removed 0
    set names $::sweep_nets
    set ::sweep_nets {}
    while {[llength $names]} {
        set net [$block findNet [lindex $names end]]
        set names [lrange $names 0 end-1]
        if {$net eq "NULL" || [load_count $net] || [$net getSigType] in {CLOCK POWER GROUND}} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[cell_kind [[$inst getMaster] getName]] ne "logic"} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend names [[$iterm getNet] getName]
                }
            }
            if {[lsearch -exact $::eco_added $inst] >= 0} {
                set ::eco_added [lsearch -all -inline -not -exact $::eco_added $inst]
                odb::dbInst_destroy $inst
            } else {
                # A base cell that the change leaves dead stays in place,
                # its inputs tied low and its output open
                set place [location $inst]
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
                    $iterm disconnect
                    if {[$iterm isInputSignal]} {
                        $iterm connect [tie_net 0 $place]
                    }
                }
                lappend ::eco_dead [$inst getName]
            }
            incr removed
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    return $removed
}
