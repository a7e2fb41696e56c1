# Routing after a database ECO
# With only the changed nets unrouted, the detailed router met the kept wires
# of the cells around each new or moved cell: the base ECO of the clock-strip
# pass began at 17,252 violations (Metal2 and Metal3 shorts) and still had
# 2,402 after six iterations of 15 minutes each (run record "Clock tree along
# the macro strips"). Every signal and clock wire is therefore taken off once
# global routing has made its guides, and the detailed router routes the
# whole block again along those guides, as the base's own route stage does.
proc unroute_all_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "wires taken off $count nets before detailed routing"
    return $count
}
