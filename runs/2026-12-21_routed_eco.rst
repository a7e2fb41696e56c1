Routed ECO on sign-off's corner capacitance
===========================================

This pass takes the routed database of the clock-strip pass (layout of
commit c226b67's scripts on the placed database of commit 3fa2a1d, run
record "Clock strips and the run of record") through a new routed ECO
(commit 33e9e27 and later), at ``THREADS=8``. The stages up to detailed
routing were not run again.

Extraction against sign-off's
-----------------------------

On the clock-strip pass the flow's OpenRCX extraction read the 20 worst ACS
loop paths 4.8% faster than sign-off's slow-corner extraction of the same
layout (run record "Clock strips and the run of record", correlation
table), and the routed ECO's repair to +0.003 ns would have left about
0.35 ns at sign-off. Sign-off's slow SPEF differs from the flow's
``eco/before.spef`` in two header lines only::

    < *DATE "22:13:50 Sunday December 20, 2026"
    > *DATE "21:08:39 Sunday December 20, 2026"
    < *C_UNIT 1 PF
    > *C_UNIT 1.12 PF

Its fast SPEF carries ``*C_UNIT 0.88 PF``. Sign-off extracts once with the
kit's rules and scales the capacitance of each corner by its unit. Before
extracting it sets the cut layers' resistances to the technology LEF's;
the route stage's database holds a tenth of those on Via1 to Via4, TopVia1
and TopVia2, written there by the platform's setRC.tcl. An extraction with
the LEF's values restored gave that same SPEF and the same timing before
the ECO as the earlier one (-1.118 ns at the slow corner on the nominal
capacitance), so the difference is the capacitance scale alone.
``flow/rc_corners.tcl`` now writes the two scaled copies and reads each on
its corner. A copy written by it differs from sign-off's slow SPEF in the
date line only.

On the scaled copies the flow reads the routed layout before the ECO at
-1.630 ns (TNS -93.4 ns, hold -0.064 ns fast), where sign-off read
-1.470 ns on the same layout; on the worst path sign-off's data arrival is
0.19 ns earlier (11.116 against 11.30 ns) and its reconvergence credit
0.07 ns smaller, so the flow is now the pessimistic one.

Repair without skew
-------------------

The ECO of commit 33e9e27 without the early leaves below repaired slews
and fanout (163 and 17 violations, 98 resized, 50 buffers) and then setup
from -1.411 to -0.291 ns, with 12 endpoints left, all ``u_bm_fwd.gamma``.
It was stopped before routing. The worst path runs from the forward branch
metric's sample register ``z0b_q[1]`` through the three sums of
``branch_metric`` (a 10-bit sum, a negation and an 11-bit sum, 27 cells)
into ``gamma[75]``. The sample registers' own inputs, from the forward
ring's read ports, had 1.22 to 1.69 ns to spare at the slow corner, and
``gamma`` has little on its outputs (down to -0.131 ns into the forward
ACS), so the skew belongs on the launch side:

======================== ================ ================ ==============
Slack, slow corner (ns)  forward unit     backward unit    acquisition
======================== ================ ================ ==============
``z*`` inputs            +1.22 to +1.69   +0.77 to +1.49   +1.08 to +1.46
``gamma`` inputs         -1.63 to +3.70   +0.42 to +4.38   +0.41 to +4.92
``gamma`` outputs        -0.13 to +1.80   +0.44 to +2.50   +0.94 to +2.49
======================== ================ ================ ==============

Early leaves
------------

Each of the forward unit's gate copies sits behind the delay buffers that
balance its branch (``delaybuf_50`` to ``delaybuf_53`` ahead of
``u_icg_copy_3``, about 0.8 ns), so no leaf below the gate can clock a
sample register earlier. ``flow/eco_skew.tcl`` gives the 32 registers seven
copies of the unit's gate, each with a leaf buffer, clocked from the free
tree 0.80 ns ahead of their mean::

    early leaf early_0: 7 flops of u_trellis_engine.u_bm_fwd.u_step_gate.u_icg, mean 2.816 ns, target 2.016 ns, gate clocked from clkbuf_2_3_0_clk_root/X at 1.609 ns
    early leaf early_4: 4 flops of u_trellis_engine.u_bm_fwd.u_step_gate.u_icg, mean 2.566 ns, target 1.766 ns, gate clocked from clkbuf_2_2_0_clk_root/X at 1.616 ns
    early leaf early_5: 5 flops of u_trellis_engine.u_bm_fwd.u_step_gate.u_icg, mean 2.998 ns, target 2.198 ns, gate clocked from clkbuf_leaf_15_clk_root/X at 1.792 ns

With them, the same repair ended at -0.038 ns before routing (TNS
-0.08 ns, 9 endpoints, all in the forward ACS's ``metric_state``), and
hold repair to 0.10 ns took the fast corner from -0.491 ns (the scan paths
out of the early registers) to +0.100 ns:

================================= ============ ============
Slow corner unless marked (ns)    no skew      early leaves
================================= ============ ============
setup before the ECO              -1.630       -1.630
setup after slew repair           -1.411       -1.411
setup after setup repair          -0.291       -0.038
endpoints still below zero        12           9
hold, fast corner, after repair   +0.100       +0.100
cells added (all kinds)           424          466
existing cells moved or resized   250          206
================================= ============ ============

The 466 cells are 402 hold delay cells, 40 ``buf_2`` and 17 ``buf_8``
(slew repair and the seven leaves) and the seven gate copies.

Routing after the ECO
---------------------

The clock-strip pass's ECO routed only the 709 nets that it changed, next
to the kept wiring, and began at 17,252 violations. Two ways of routing the
whole block again were run on this ECO's database.

A, commit 33e9e27: every wire taken off after incremental global routing
had given the changed nets new guides at placement's layer adjustments
(Metal2 0.65, Metal3 0.5), the other nets kept their guides from the global
route stage, and the detailed router routed the whole block.

B, commit 1190d67: every wire taken off, and the block routed globally
again with the global route stage's settings (Metal2 0.5, Metal3 0.4, 100
congestion iterations, antenna repair), then in detail. Global routing left
no overflowed edge (the global route stage had left 12) and placed 54
jumpers and 35 diodes.

========== ================= ================= ====================
Iteration  A                 B                 Route stage, for
                                               comparison
========== ================= ================= ====================
0          26,404            14,684            14,859
1          11,101            4,707             5,220
2          8,765             4,145             4,294
3          3,914             233               291
4          3,049             58                61
5          2,422             7                 0 (end)
6          1,833             1
7          1,238             1
8          927               0 (end)
9          799
10         532 (stopped)
========== ================= ================= ====================

A left its violations in one place: of the 2,422 markers at iteration 5,
all but 11 lay between x 1,200 and 1,700 um and y 600 and 800 um, the pin
row of ``u_ring_fwd_second`` and the forward units below it, where the
global route stage had left its overflow; two thirds were Metal2 shorts
and spacing. Placement there stands at 78 to 85% in 50 um tiles. The ECO
added 24 cells there, resized 59 and moved 50 of 3,056, and 2,250 of the
2,422 markers lay more than 2 um from any of them. Its iterations there ran
on two or three cores, 12 to 19 minutes each, and A was stopped at
iteration 10 when B had finished.

B's first detailed route took 36 minutes. One round of antenna repair
added 5 diodes for 4 violations, and the stage ended with no router
violation and no antenna violation. Its timing did not hold:

================================= =============== ===============
Slow corner unless marked (ns)    ECO, before     Final stage,
                                  routing         extracted
================================= =============== ===============
worst setup                       -0.038          -2.179
setup TNS                         -0.08           -112.2
hold, fast corner                 +0.100          -0.176
hold, slow corner                 +0.264          -0.448
================================= =============== ===============

The worst path is the forward ACS loop from ``g_current[3].restart`` into
``metric_state[25]``. Two of its cells drive wires that the new global
route took far round: ``_60003_`` (``o21ai_1``, 1.53 ns) drives 564 um of
wire for a net whose pins lie 72 um apart, routed 62 um long on the layout
before the ECO, and ``_58595_`` (``nor2_1``, 1.14 ns) drives 540 um for a
span of 103 um (105 um before). The global route stage repairs such wires
on its own parasitics before detailed routing; the ECO's new global route
is followed by no repair, so the detours that congestion iterations make
in the forward channel reach the final layout unbuffered.

Run of record
-------------

``make signoff-base`` in a clean checkout of commit 1190d67, with the
build folder of B, reran no stage and ran the own checks and ``signoff run
signoff/leie_demod.toml --record``. ``make signoff`` as a whole was not
run: its second half needs the window-start ECO on this layout, which was
not made. The verdict line::

    SIGNOFF OPEN leie_demod (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

=========================== =========================================== =========
Item                        Figure                                      State
=========================== =========================================== =========
setup, slow corner, func    -2.058 ns, 118 endpoints, forward ACS loop   open
hold                        -0.426 ns slow, -0.162 ns fast, one scan     open
                            path (``z1b_i[3]`` to ``z1b_i[4]``)
slew                        8 SRAM ``A_DIN`` pins, up to 1.091 ns        open
                            against 0.595 ns
clocks                      16 of 16                                     pass
DRC, LVS, antennas, routing clean                                       pass
static IR drop              passes (2 of 2)                             pass
cell area                   711,940 um2                                 recorded
power                       119.16 mW                                   recorded
wire length                 2,830,590 um                                recorded
=========================== =========================================== =========

The clock-gate test-enable slews of the layout before the ECO (up to
3.675 ns) are gone, since the ECO's ``repair_design`` runs with
``test_mode`` free. The hold miss is a scan path between two of the early
leaves, whose clock nets the ECO's repair saw without wires.

Own checks of the same run: ``loop_cycles``, ``reset_x``,
``acs_equivalence``, ``scan_shift`` and ``trunk_current`` (45 trunks, none
over the current density of a minimum-width wire) pass. ``floorplan``
fails on four pin-row registers outside their fences (``alpha_captured[31]``
71 um from its pin, ``u_bm_fwd.z1b_i[2]`` 93 um). ``clock_groups``, now on
the final SPEF with sign-off's corner capacitance, fails: the input
stage's ``clk`` port registers lie up to +0.373 ns from the register mean
at the slow corner (+0.165 ns fast) against the 0.214 ns window, where
sign-off's clocks check passes.

What is left
------------

- A routed ECO whose routing converges and keeps its timing. The next
  attempt is B with the global route stage's repair after the new global
  route (slews and setup on global-route parasitics, incremental routes),
  judged at global routing before the detailed route.
- The window-start ECO, its sign-off, the hand-off views and release 1.0
  were not run on this pass's layout.
