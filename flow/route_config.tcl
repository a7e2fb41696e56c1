# Settings of the clock tree, routing and final stages
# They are kept apart from config.tcl so that a change here does not rerun synthesis and placement.

# Clock tree
set CTS_BUFFERS {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set CTS_ROOT_BUFFER sg13g2_buf_16
set CTS_CLUSTER_SIZE 8
set CTS_CLUSTER_DIAMETER 60
# At 120 um the top levels took two or three buffers each. 360 um saved
# 0.08 ns more but spread the registers by 0.43 ns against 0.33 ns.
set CTS_BUFFER_DISTANCE 240
# Widest leaf, width plus height (um)
set CLOCK_LEAF_SPAN 120

# Clock gates copied beside their registers
set CLOCK_GATE_CELLS sg13g2_*lgcp_*
set CLOCK_GATE_SINKS 48
set CLOCK_GATE_SPAN 600
# The crossings check reads the config_cdc gates as the qualifiers of the
# held buses, so they stay single. Each ACS's gate stays single too, so that
# the restart flops and the metric register of one loop hang on one gated
# tree: split by place, the copies hung on leaves 0.2 to 0.3 ns apart, and
# the loop's capture came that much before its launch (run record Closure
# of the base revision, section Clock strips).
set CLOCK_GATE_KEEP {u_config_cdc.* u_trellis_engine.u_acs_*.u_step_gate.*}

# Macro strips: a gap narrower than this (um) counts as closed, and a clock
# net whose route must go round a strip by more than the limit (um) is cut
# along the strip or given a driver on the far side (flow/strips.tcl).
# A detour of 300 um costs a clock net about 0.010 ns (the wire's Elmore
# delay and a buf_16's charge of it, with the Metal5 values below that
# flow/wire_rc.tcl gives clock nets), 1,600 um about 0.12 ns: a crossing
# load moves only where its new driver comes nearer its arrival than the
# detour would leave it.
set STRIP_GAP_OPEN 30
set STRIP_DETOUR_LIMIT 300
# Clock wire resistance (kohm/um) and capacitance (pF/um) of Metal5 in the
# platform's layer values, and a buf_16's drive resistance (kohm), for that
# estimate
set CLOCK_WIRE_R 6.84051E-04
set CLOCK_WIRE_C 8.57431E-05
set CLOCK_DRIVER_R 0.3

# SRAM clock pins run ahead of the register leaves by this much (ns)
set SRAM_CLOCK_PINS {A_CLK B_CLK}
set SRAM_CLOCK_LEAD 0.5
set PORT_REGISTER_WINDOW_PCT 3
# A moved clock pin is kept off nets slower than this (ns). The SRAM clock
# pins' fast-corner limit of 0.38 ns binds first.
set MOVED_PIN_SLEW 0.30

# Leaves of our own
set CLOCK_LEAF_BUFFER sg13g2_buf_8
set CLOCK_LEAF_REACH 300
set CLOCK_LEAF_TRIES 3
set CLOCK_LEAF_TOLERANCE 0.05
set CLOCK_LEAF_DELAYS 4
# Delay buffers at most in front of a clock pin moved off a strip crossing
# or of a useful-skew leaf
set CLOCK_PAD_DELAYS 8

# Clock pin slews, checked after the leaf edits on wire values of their own
# (ns, kohm/um, pF/um). The Metal5 estimate read the worst clock pins of the
# previous release at 0.05 to 0.13 ns where its routed layout gave 0.17 to
# 0.24 ns. On the mean of the platform's Metal3 and Metal4 values, scaled by
# corner, every clock pin of that tree read at 0.12 ns or less was routed at
# 0.132 ns or less, apart from pins beyond a strip, which the check counts
# as over the target whatever their estimate.
set CLOCK_SLEW_TARGET 0.12
set CLOCK_SLEW_WIRE_R 1.09E-03
set CLOCK_SLEW_WIRE_C 1.75E-04
set CLOCK_SLEW_PASSES 4

# Useful skew: flops by name and their leaves' offset from the register
# mean (ns), with the reasons in flow/cts.tcl
# The LLR unit's alpha_word register was clocked 0.80 ns late while the alpha
# normalization took the best metric first; with the selected differences
# its short paths needed hold delay cells there, which sat on its long paths
# too (run record Retimed forward ACS and alpha normalization by selected
# differences), so it hangs on the free tree again.
set USEFUL_SKEW {
    u_trellis_engine.u_acs_*.g_current*.restart_reg -0.30
}
set PORT_LEAF_SPAN 120
set ECO_LEAF_SINKS 6
set ECO_LEAF_RADIUS 150
set ECO_CONFIG_PATTERN u_config_cdc.*
set ECO_SAMPLE_BUFFER_PATTERN u_sample_buffer.*
set ECO_FILTER_PATTERN u_matched_filter.*
set ECO_ACS_PATTERN u_trellis_engine.u_acs_fwd.*
set ECO_CONTROL_REGISTER u_apb_regs.reg_phase_loop_reg

# Trunks: clock nets above at least this many registers. Their charging
# current is checked against the LEF limit of these layers (scripts/trunk_current.tcl).
set TRUNK_MIN_SINKS 256
set TRUNK_RULE_LAYERS {Metal2 Metal3 Metal4 Metal5}

set HOLD_MARGIN 0.04
# Setup margin of the repair on global-route parasitics (flow/grt.tcl): the
# nets it changes are estimated from placement there and routed after it
set GRT_SETUP_MARGIN 0.10
# Sign-off's extraction read the worst hold path 0.043 ns below our own after
# the routed ECO, which had repaired to 0.04 ns. The ECO repairs to 0.10 ns.
set ECO_HOLD_MARGIN 0.10
set HOLD_CELLS {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Global route
set DIODE_CELL sg13g2_antennanp
set ANTENNA_ITERATIONS 5
set ANTENNA_RATIO_MARGIN 10

# Detailed route and fill
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
