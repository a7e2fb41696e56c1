# Synthesis to the slow-corner cells
yosys -import
source flow/config.tcl

set top $::env(DESIGN_TOP)
set out $::env(STAGE_DIR)

# Kit cells and macros as black boxes
read_liberty -lib $CELL_LIB_SLOW
foreach lib $MACRO_LIBS_SLOW {
    read_liberty -lib $lib
}

# RTL
set include_args {}
foreach dir $::env(RTL_INC) {
    lappend include_args -I $dir
}
read_slang --top $top {*}$include_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Generic synthesis
# Adders use Sklansky prefix carries. The default ripple carries left the ACS
# loop 0.24 ns slower at the slow corner (no wires), and ABC did not
# restructure them.
synth -top $top -noabc -extra-map +/choices/sklansky.v

# Flops are named inside their own module, one bit each, before flattening
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
flatten
opt -purge

# Every flop a reset flop, so that scan replacement finds one twin for all
set flop_dont_use {}
foreach cell {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2} {
    lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $CELL_LIB_SLOW {*}$flop_dont_use
opt_clean

# Logic mapped for delay
# The script maps for the least delay it can reach. Yosys puts -D only into
# its own scripts, never into a script file, so no target is passed here.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $ABC_DRIVER"
puts $constraints "set_load $ABC_LOAD_FF"
close $constraints
set abc_dont_use {}
foreach cell $DONT_USE {
    lappend abc_dont_use -dont_use $cell
}

# A metal-only revision maps onto the spare cells' masters alone
if {[info exists ::env(SYNTH_CELLS)]} {
    set liberty [read [open $CELL_LIB_SLOW]]
    foreach {match cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $liberty] {
        if {$cell ni $::env(SYNTH_CELLS)} {
            lappend abc_dont_use -dont_use $cell
        }
    }
}
abc -script flow/abc_delay.script -liberty $CELL_LIB_SLOW {*}$abc_dont_use -constr $out/abc.constr
opt_clean -purge

# Constants and feedthroughs
setundef -zero
hilomap -hicell {*}$TIE_HIGH -locell {*}$TIE_LOW
insbuf -buf {*}$SYNTH_BUFFER
opt_clean -purge
check -assert

# Netlist and counts
set liberty_args [list -liberty $CELL_LIB_SLOW]
foreach lib $MACRO_LIBS_SLOW {
    lappend liberty_args -liberty $lib
}
tee -q -o $out/cells.rpt stat {*}$liberty_args
set all [llength [tee -q -s result.string select -list t:sg13g2_*]]
set buffers [llength [tee -q -s result.string select -list t:sg13g2_buf_*]]
set ties [llength [tee -q -s result.string select -list t:sg13g2_tie*]]
set flops [llength [tee -q -s result.string select -list t:sg13g2_*df*]]
set macros [llength [tee -q -s result.string select -list t:RM_IHPSG13_*]]
set report [open $out/cell_count.rpt w]
puts $report "logic_cells [expr {$all - $buffers - $ties}]"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "flops $flops"
puts $report "macros $macros"
close $report
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
