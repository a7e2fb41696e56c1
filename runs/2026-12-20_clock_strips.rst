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
