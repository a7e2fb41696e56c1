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

# Clock nets are estimated on Metal5, at every corner, for the tree builder,
# the leaf edits and the repair after the tree alike. On the platform's
# clock wire values the acquisition ACS read 0.63 ns after its gamma
# registers where global routing put it 0.02 ns before them; on Metal5 the
# groups' skews came within about 0.15 ns of global routing's (run record
# Retimed forward ACS and alpha normalization by selected differences,
# section Clock arrivals on the two estimates). A tree balanced on the
# platform's values and repaired on Metal5 still kept 1.05 ns of skew
# between bm_fwd's gamma and the forward ACS at global route (same record,
# section Tree repair with the clock nets on Metal5 (stopped at global
# route)), so the tree is built on the Metal5 estimate too. Placement times
# ideal clocks and is not affected.
set_wire_rc -clock -layer Metal5
