Clock strips and the run of record
==================================

This pass rebuilds the clock tree of the closure pass's placed database
(commit 3fa2a1d's placement, carry-save ACS) with the tree stage of commit
c226b67, at ``THREADS=8``, and takes it on to sign-off.

Clock nets across the strips
----------------------------

Global routing of the closure pass's tree broke hold by 0.67 ns, and the
far leaf of ``clkbuf_3_6_0_clk_root`` took 0.43 ns against 0.10 ns for its
near leaf. A script of this pass (``flow/strips.tcl``) measures how far a
route between two points must go round the macro strips, with gaps under
30 um taken as closed. On that tree 12 clock nets crossed a strip. The worst
drove a load 1,655 um round the west end of S3 (``clkbuf_3_7_0_clk_root`` to
``clkbuf_leaf_14_clk_root``), and the S3 pair of the hold miss went 1,403 um
round. The tree builder and the estimates before global routing draw such
nets straight across, so the tree was balanced on wires that do not exist.

The tree stage now cuts gate copies, leaf splits and port leaves along a
strip, and after the tree builder moves each load more than 300 um round a
strip to an output of its own branch on its side whose arrival is nearest
the load's estimate. On this tree that left five crossings. Three loads
moved, within 0.04 ns of their estimate (one with a delay buffer), and two
split copies of a leaf had no output on their side that would not leave
them later than the detour does, so they are fed through a ``buf_16`` at
the strip's end::

    strip crossing: clkbuf_split_64/A from clkbuf_1_1_0_clk_root/X (1411 um round the strip, about 0.419 ns) through clkbuf_corner_1 at the strip's end
    strip crossing: u_trellis_engine.u_bm_fwd.u_step_gate.u_icg_copy_3/CLK from clkbuf_leaf_14_clk_root/X (2242 um round the strip, about 1.002 ns) to clkbuf_split_31/X and 0 delay buffers, 3.076 ns for 3.071 ns
    strip crossings: 3 loads moved, 2 through a buffer at the strip's end

A session of its own on the new tree's database (``cts/tree.odb``, before
repair) routed it globally with the stage's settings and read the timing on
both parasitics. Hold at the fast corner read -0.561 ns on placement
estimates and -0.566 ns at global routing, where the closure pass had gone
from -0.009 to -0.670 ns, so the clock's estimate now holds after routing.

ACS gates, port leaves and useful skew
--------------------------------------

On the closure pass the forward loop's worst path launched at 3.418 ns and
was captured at 3.115 ns, because its restart flop and its metric flop hung
on different copies of the ACS's step gate. Each ACS's gate now stays
single. The input stage's gate left its port leaves 0.28 to 0.30 ns late,
and such a leaf now gets a copy of the gate hung from the free tree. After
repair ``scripts/clock_groups.tcl`` reads the ``clk`` port registers within
the 0.214 ns window at both corners (worst +0.180 ns slow, -0.181 ns fast).

The ``alpha_word`` leaves (32 flops) landed within -0.05 to +0.14 ns of
their target of 0.80 ns after the register mean. The restart flops' leaves
missed their target of 0.30 ns before the mean: the earliest point of each
ACS's gated branch is the gate's output, one leaf above the metric flops,
and the acquisition ACS's restart leaf was hung from a buffer at the bottom
of its branch, 0.61 ns after the mean::

    leaf clkbuf_skew_0: 4 sinks from clkbuf_3_3_0_u_trellis_engine.u_acs_acq.step_clk/X and 0 delay buffers, 3.768 ns for 2.862 ns
    leaf clkbuf_skew_1: 4 sinks from u_trellis_engine.u_acs_bwd.u_step_gate.u_icg/GCLK and 0 delay buffers, 3.297 ns for 2.862 ns
    leaf clkbuf_skew_2: 4 sinks from u_trellis_engine.u_acs_fwd.u_step_gate.u_icg/GCLK and 0 delay buffers, 3.281 ns for 2.862 ns

Timing after the tree
---------------------

The tree stage took 58 minutes, most of them in the leaf edits, whose every
trial re-estimates the whole design's parasitics. The repair took 15.

================================== ================ ============== ==============
Slow corner unless marked (ns)     Closure pass     This pass,     This pass,
                                   tree, repaired   tree, global   tree, repaired
                                                    route, no
                                                    repair
================================== ================ ============== ==============
forward ACS loop                   -0.458           -0.476         -0.245
backward ACS loop                  -0.034           -0.315         -0.006
acquisition ACS loop               -0.065           -0.331         -0.124
forward metric to ``alpha_word``   -0.916           -0.397         -0.334
worst setup                        -0.916           -2.154         -0.725
setup TNS                          -48.1            n/a            -32.5
hold, fast corner                  -0.009           -0.566         +0.031
================================== ================ ============== ==============

The repaired columns use placement estimates with the calibrated wire
capacitance. The worst setup path after repair is a clock-gating check, from
``u_sync_loop.t_kick[1]_reg`` into the enable of a sample-buffer group gate
whose clock pin was moved 0.6 ns up the tree as a late gate. Before repair
the worst path at global routing (-2.154 ns, matched filter
``f3_high`` to ``f4_output``) ended on a ``nand2_1`` that took 2.32 ns to
drive its routed wire.
================================== ================ ============== ==============

Global and detailed routing
---------------------------

The global route stage took 14 minutes, against more than an hour of
antenna repair on the closure pass. The first route left 12 overflowed
edges, which detailed routing cleared. Repair on global-route parasitics
added 107 buffers for 99 slew violations and 303 hold buffers, and hold
ended at +0.038 ns. Antenna repair placed 53 jumpers and 83 diodes over its
five rounds, and one violation was left for the routed stage.

==================================== ============ ==============
Slow corner unless marked (ns)       Closure pass This pass
==================================== ============ ==============
worst setup at global routing        -3.400 [1]   -1.127
setup TNS at global routing          -103.3 [1]   -66.1
hold, fast corner, global routing    -0.670 [1]   +0.038
worst setup, routed, extracted       not reached  -1.118
setup TNS, routed, extracted         not reached  -41.6
hold, fast corner, routed, extracted not reached  -0.060
==================================== ============ ==============

[1] Tree's database before repair, in a session of its own.

The worst setup path at global routing is the clock-gating check from
``u_sync_loop.t_kick[1]_reg`` into the enable of a sample-buffer group gate
(``u_sample_buffer.g_group[3].u_group_gate.u_icg_copy_1``). The gate's clock
pin arrives 0.94 ns before the launching flop's, because the tree stage
moved the gate up as a late gate. That move helps the gate's registers and
costs its enable path, and the tree stage does not weigh the two.

Detailed routing took 30 minutes for its first pass and ended with no
violation. Seven antenna violations on the routed wires took one round of
diodes and routing, and the stage ended with none.

A second tree (B) was built from the same placed database without the
restart flops' skew leaves, to judge them. At global routing it read
-2.153 ns (TNS -137.4 ns, hold +0.039 ns), its worst path ending on an
``o21ai_1`` that took 1.52 ns to drive its routed wire. The difference from
this pass lies in unbuffered long wires before repair, not in the clock, so
the comparison does not decide the restart leaves, and B was not routed.

Correlation with sign-off's extraction
--------------------------------------

The placement and global-route columns are the closure pass's, measured on
this pass's placed database with ideal clocks. The two extraction columns
measure the same endpoints on the routed database before the routed ECO,
with ideal clocks, from the flow's OpenRCX parasitics and from sign-off's
slow-corner SPEF. Their data paths carry the tree stage's and global route's
repair, so they are not cell for cell the paths that placement saw.
Percentages are against the sign-off column.

================================================= ========= ============= ============== ============= =============
Endpoint                                          Group     placement     global_route   openrcx       signoff      
================================================= ========= ============= ============== ============= =============
u_trellis_engine.u_acs_fwd.metric_state[4]_reg/D  acs       6.967 (-4%)   6.660 (-8%)    6.902 (-5%)   7.234        
u_trellis_engine.u_acs_fwd.metric_state[37]_reg/D acs       6.966 (-8%)   6.966 (-8%)    7.149 (-5%)   7.538        
u_trellis_engine.u_acs_fwd.metric_state[1]_reg/D  acs       6.955 (-4%)   6.609 (-9%)    6.911 (-5%)   7.245        
u_trellis_engine.u_acs_bwd.metric_state[11]_reg/D acs       6.858 (+2%)   6.707 (+0%)    6.376 (-5%)   6.700        
u_trellis_engine.u_acs_fwd.metric_state[2]_reg/D  acs       6.921 (-4%)   6.593 (-8%)    6.867 (-5%)   7.197        
u_trellis_engine.u_acs_fwd.metric_state[38]_reg/D acs       6.918 (-9%)   6.941 (-8%)    7.194 (-5%)   7.583        
u_trellis_engine.u_acs_fwd.metric_state[0]_reg/D  acs       6.906 (-5%)   6.593 (-9%)    6.917 (-5%)   7.246        
u_trellis_engine.u_acs_fwd.metric_state[6]_reg/D  acs       6.916 (-5%)   6.610 (-9%)    6.939 (-4%)   7.266        
u_trellis_engine.u_acs_fwd.metric_state[36]_reg/D acs       6.838 (-9%)   6.809 (-10%)   7.145 (-5%)   7.533        
u_trellis_engine.u_acs_fwd.metric_state[5]_reg/D  acs       6.888 (-5%)   6.532 (-9%)    6.885 (-5%)   7.214        
u_trellis_engine.u_acs_fwd.metric_state[3]_reg/D  acs       6.885 (-4%)   6.530 (-8%)    6.806 (-5%)   7.135        
u_trellis_engine.u_acs_fwd.metric_state[8]_reg/D  acs       6.876 (-6%)   6.566 (-10%)   6.985 (-4%)   7.314        
u_trellis_engine.u_acs_fwd.metric_state[42]_reg/D acs       6.863 (-9%)   6.934 (-8%)    7.161 (-5%)   7.547        
u_trellis_engine.u_acs_fwd.metric_state[40]_reg/D acs       6.841 (-10%)  6.854 (-9%)    7.181 (-5%)   7.570        
u_trellis_engine.u_acs_fwd.metric_state[35]_reg/D acs       6.794 (-7%)   6.649 (-9%)    6.954 (-5%)   7.295        
u_trellis_engine.u_acs_fwd.metric_state[34]_reg/D acs       6.786 (-7%)   6.653 (-9%)    6.954 (-5%)   7.295        
u_trellis_engine.u_acs_fwd.metric_state[24]_reg/D acs       6.755 (-9%)   6.634 (-10%)   7.060 (-5%)   7.408        
u_trellis_engine.u_acs_fwd.metric_state[39]_reg/D acs       6.809 (-9%)   6.835 (-9%)    7.137 (-5%)   7.523        
u_trellis_engine.u_acs_fwd.metric_state[41]_reg/D acs       6.806 (-10%)  6.815 (-10%)   7.166 (-5%)   7.556        
u_trellis_engine.u_acs_fwd.metric_state[31]_reg/D acs       6.730 (-8%)   6.585 (-10%)   7.005 (-5%)   7.350        
u_trellis_engine.u_bm_bwd.z0b_q[7]_reg/D          sram_read 6.234 (+2%)   6.082 (-1%)    6.104 (-0%)   6.133        
u_trellis_engine.u_bm_bwd.z0b_q[4]_reg/D          sram_read 6.219 (+2%)   6.070 (-1%)    6.086 (-0%)   6.113        
u_trellis_engine.u_bm_bwd.z0b_q[6]_reg/D          sram_read 6.213 (+1%)   6.052 (-1%)    6.110 (-0%)   6.138        
u_trellis_engine.u_bm_bwd.z0b_q[5]_reg/D          sram_read 6.114 (+2%)   5.898 (-2%)    5.973 (-0%)   5.995        
u_trellis_engine.u_bm_bwd.z1b_i[7]_reg/D          sram_read 6.047 (+1%)   5.851 (-3%)    5.978 (-0%)   6.003        
u_trellis_engine.u_bm_bwd.z1b_i[6]_reg/D          sram_read 6.008 (+2%)   5.844 (-1%)    5.898 (-0%)   5.914        
u_trellis_engine.u_bm_bwd.z1b_i[5]_reg/D          sram_read 6.003 (+1%)   5.838 (-2%)    5.940 (-0%)   5.961        
u_trellis_engine.u_bm_bwd.z0a_i[0]_reg/D          sram_read 5.912 (-0%)   5.752 (-3%)    5.901 (-1%)   5.932        
u_trellis_engine.u_bm_fwd.z1a_q[5]_reg/D          sram_read 5.998 (+2%)   5.921 (+0%)    5.900 (-0%)   5.904        
u_trellis_engine.u_bm_bwd.z1b_i[4]_reg/D          sram_read 5.980 (+1%)   5.829 (-2%)    5.930 (-0%)   5.950        
u_trellis_engine.u_bm_bwd.z0a_i[7]_reg/D          sram_read 5.852 (+1%)   5.733 (-1%)    5.771 (-0%)   5.784        
u_trellis_engine.u_bm_bwd.z0a_i[6]_reg/D          sram_read 5.841 (+1%)   5.727 (-1%)    5.766 (-0%)   5.780        
u_trellis_engine.u_bm_fwd.z1a_q[0]_reg/D          sram_read 5.836 (+1%)   5.715 (-1%)    5.782 (-0%)   5.797        
u_trellis_engine.u_bm_bwd.z0a_i[5]_reg/D          sram_read 5.832 (+1%)   5.740 (-1%)    5.775 (-0%)   5.789        
u_trellis_engine.u_bm_fwd.z1a_q[3]_reg/D          sram_read 5.825 (+1%)   5.718 (-1%)    5.759 (-0%)   5.771        
u_trellis_engine.u_bm_fwd.z1a_q[1]_reg/D          sram_read 5.819 (+1%)   5.716 (-1%)    5.737 (-0%)   5.746        
u_trellis_engine.u_bm_fwd.z1a_q[4]_reg/D          sram_read 5.818 (+1%)   5.709 (-1%)    5.750 (-0%)   5.761        
u_trellis_engine.u_bm_fwd.z1a_q[2]_reg/D          sram_read 5.815 (+1%)   5.713 (-1%)    5.769 (-0%)   5.782        
u_trellis_engine.u_bm_acq.z1a_q[1]_reg/D          sram_read 5.814 (+1%)   5.725 (-0%)    5.741 (-0%)   5.751        
u_trellis_engine.u_bm_acq.z1a_q[0]_reg/D          sram_read 5.810 (+1%)   5.741 (-0%)    5.744 (-0%)   5.755        
================================================= ========= ============= ============== ============= =============

The table's own summary (``scripts/correlation_table.py``)::

    acs: placement against signoff, mean -6.4%, worst -9.9% over 20 paths
    acs: global_route against signoff, mean -8.6%, worst -10.5% over 20 paths
    acs: openrcx against signoff, mean -4.8%, worst -5.2% over 20 paths
    sram_read: placement against signoff, mean +1.0%, worst +2.0% over 20 paths
    sram_read: global_route against signoff, mean -1.2%, worst -3.0% over 20 paths
    sram_read: openrcx against signoff, mean -0.3%, worst -0.5% over 20 paths

Placement estimates are within 10% of sign-off's extraction on every one of
the 40 paths, low on the ACS paths by 6.4% on average and high on the SRAM
read paths by 1.0%.

Sign-off of the routed layout before the routed ECO
---------------------------------------------------

The routed ECO's detailed route converged slowly: it began with 17,252
violations (most of them Metal2 shorts around the 361 cells that repair had
added among locked ones) and stood at 2,402 after six iterations of 10 to
20 minutes each, when it was stopped. To judge the layout in the session, ``flow/final.tcl`` and
the GDS recipe were run on the routed database before the ECO into a
folder of their own, and ``signoff run`` on a copy of
``signoff/leie_demod.toml`` whose ``[files]`` name that database and GDS.
It is therefore not the run of record, which must be ``make signoff`` from
a clean checkout on the final layout. Its verdict line::

    SIGNOFF FAIL leie_demod (not signed off): 26 passed; failed: clocks, record; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

``clocks`` failed only on its pending row: clock-pin slew, which missed by
39 ps on the second full pass, now passes, so the row is removed.
``record`` failed because the figures moved from those of the second full
pass (setup -1.470 against -2.919 ns, cell area 703,220 against
601,780 um2, power 118.45 against 110.19 mW), and a scratch run does not
record. DRC, LVS, antennas, routing, the grid and IR drop passed.

============================== ============================ ==========================
Sign-off figure                Second full pass, after ECO  This pass, before the ECO
============================== ============================ ==========================
setup, slow corner, func       -2.919 ns                    -1.470 ns (147 endpoints)
hold, fast corner              -0.003 ns                    -0.050 ns (5 endpoints)
clock-pin slew                 189 ps at typical, 2 flops   passes
slew                           2 SRAM ``A_DIN`` pins        43 pins at the slow corner
load, fanout, port buffers     7 ``B_DOUT``, 23 ports       pass
power                          110.19 mW                    118.45 mW
DRC, LVS, antennas, IR         pass                         pass
============================== ============================ ==========================

The worst setup path runs from ``u_trellis_engine.u_bm_fwd.z0b_q[1]_reg``
to ``gamma[75]``, and most of the slew misses are the test-enable pins of
clock-gate copies (up to 3.675 ns against 2.507 ns), whose net the flow's
repair leaves alone while ``test_mode`` is held by case analysis. The
routed ECO frees ``test_mode`` for ``repair_design`` and repairs setup on
extracted parasitics, and on its own extraction it had taken setup from
-1.118 to +0.003 ns and hold to +0.100 ns before routing. The ACS loops on
sign-off's slow extraction, from a timing session of our own on the same
database: forward -0.851 ns, backward -0.229 ns, acquisition +0.221 ns and
forward metric to ``alpha_word`` -0.400 ns.

``scripts/clock_groups.tcl`` on the routed database with placement
parasitics puts the ``clk`` port registers within the window (+0.180 and
-0.181 ns), and sign-off's clocks check passes. With ``PARASITICS=extract``
the same script reads the register mean 1.1 ns earlier, against 3.156 ns
that sign-off reports at ``u_core_reset.second_stage_reg/CLK``, and fails.
That mode is not explained yet and stays listed.

What was not run
----------------

The routed ECO was stopped before it finished routing, so the
final layout, its GDS, the own checks on it, ``make signoff`` from a clean
checkout (the run of record), the hand-off views and the window-start
revision's database ECO on this layout were not run. The trunk current
check has still run only on a routed scratch layout.
