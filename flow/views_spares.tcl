# Spare cells of the layout, free or in use
source flow/common.tcl

read_corners
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A spare is free while every input sits on a spare tie net and its output
# drives nothing but the scan chain
proc spare_state {inst} {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$pin in {CLK SCD SCE}} continue
        if {[$inst getFirstOutput] eq "NULL"} {
            return [expr {$net eq "NULL" || [string match spare_*_tie* [$net getName]] ? "free" : "used"}]
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie* [$net getName]])} {
            return used
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} {
                    return used
                }
            }
            if {[llength [$net getBTerms]]} {
                return used
            }
        }
    }
    return free
}

set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match spare_*_tie* $name]} continue
    regsub {^spare_(.*)_[0-9]+$} $name {\1} pool
    lassign [$inst getLocation] x y
    lappend rows [list $name [[$inst getMaster] getName] $pool [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [spare_state $inst]]
}
if {![llength $rows]} {
    error "no spare cell in $::env(INPUT)"
}
set list [open $::env(SPARES) w]
puts $list "# Spare cells of $top, written by flow/views_spares.tcl from its layout"
puts $list [format "%-28s %-22s %-16s %10s %10s  %s" instance master pool "x (um)" "y (um)" state]
foreach row [lsort -index 0 -dictionary $rows] {
    puts $list [format "%-28s %-22s %-16s %10.2f %10.2f  %s" {*}$row]
}
close $list
puts "views_spares: [llength $rows] spare cells, [llength [lsearch -all -index 5 $rows used]] in use"
