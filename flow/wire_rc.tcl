# Wire parasitics for the estimates before global routing
# The kit platform's set_wire_rc values gave ACS loop paths 11% less delay at
# placement than global routing gave the same paths (mean of the 20 worst,
# ideal clocks, run record "Closure of the base revision"). Placement's
# Steiner trees are shorter than the routes around the macro strips, and
# the difference is capacitance: 1.4 times the platform's value brought
# placement within 2% of global routing, while resistance changed little.
# Global routing on the platform's layer values reads as the nominal
# extraction does, and sign-off scales the extracted capacitance by corner
# (flow/rc_corners.tcl), so each corner's estimate carries that scale too:
# repair before routing then aims at the slow corner that sign-off times.
source flow/rc_corners.tcl
foreach corner {slow fast} {
    set scale [expr {$WIRE_CAP_SCALE * [dict get $RC_CORNER_SCALE $corner]}]
    set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}
