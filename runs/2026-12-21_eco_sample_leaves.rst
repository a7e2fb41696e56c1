Routed ECO with early sample leaves
===================================

The keep-wiring routed ECO of commit b04b931 repaired passE's route from
-2.448 to -1.141 ns before routing and then stalled in the forward pin row
(run record "Global-route repair and the forward pin row"). This record
covers four orders of that ECO on the same routed database (passE, flow of
commit b04b931 through the route stage, ``THREADS=6``), each run in a
checkout of its own with a copy of passE's build folder. Slack figures are
at the slow corner on the scaled extraction (``*C_UNIT 1.12 PF``), hold at
the fast corner.

What the four have in common
----------------------------

Each gives the forward branch metric's sample registers
(``u_bm_fwd.z*_reg``) early clock leaves, 0.80 ns ahead of their mean
arrival (``early_leaves`` in ``flow/eco_skew.tcl``, used by the routed ECO
of commit 1190d67 and left out of the keep-wiring order without a
record). On passE's route these registers launch the worst paths into
``gamma`` (-2.448 ns, ``z0b_q[0]`` to ``gamma[75]``), and their own
inputs from the forward ring's read ports had 1.22 ns or more to spare on
the layout of the clock-strip pass. The procedure made seven leaves for 32
registers, each a copy of ``u_bm_fwd.u_step_gate.u_icg`` clocked from the
free tree at 1.62 to 2.30 ns, for targets of 2.105 to 2.176 ns against
means of 2.905 to 2.976 ns. With the slew repair (75 cells resized, 51
buffers in 140 nets) the repair's first report read -1.798 ns
(158 endpoints) against -2.448 ns before.

========= ================================ ===================================
Run       Repair before routing            Routing
========= ================================ ===================================
A         leaves, slews, setup sizing      changed nets beside the kept
          without pin swaps, hold          wiring (the stage's order)
B         as A                             whole block again: new global
                                           route with the global route
                                           stage's settings, then every net
A3        as A                             as A, router ended after 30
                                           iterations, antenna repair
                                           allowing congestion, then up to
                                           two rounds in which the nets
                                           left in violation are routed
                                           again
D         leaves, slews, hold; no setup    as A3
          repair
========= ================================ ===================================

A: keep-wiring with setup sizing
--------------------------------

Setup repair sized 198 cells up (``-skip_pin_swap``; every rebuffering
again failed with ``RSZ-0075``) and took the estimate from -1.798 to
-1.204 ns; hold repair added 125 buffers (-0.590 to +0.050 ns, all scan
shift paths into ``SCD``). After it the stage read -1.190 ns (TNS
-41.771 ns), hold +0.050 ns. Legalization around the locked rest moved a
cell at most 90.5 um; 969 nets changed and 779 lost their wires (998 in the
run of commit b04b931, which also swapped pins). The incremental global
route of those nets ended with congestion (``GRT-0115``).

The router converged much further than in the earlier run: 6,792
violations after the first iteration, then 1,205, 964, 332, 291, 272, 194,
86, 85, 49, 49 and 42, 12 by about the 25th iteration and 11 after the
59th. Every one left was a Metal5 short against a supply strap over
``u_ring_fwd_second`` (``y`` 763 to 877 um, the macro's horizontal VDD and
VSS straps at 28 um spacing), on five nets of the forward branch metric
(``net20058``, ``_03960_``, ``_04046_``, ``_04048_``, ``_04071_``). The
run was stopped in its 60th iteration, one that had taken over 20 minutes.
It wrote no database.

B: whole block routed again
---------------------------

After the same repair, legalization with every cell free (at most 59.6 um)
changed 4,533 nets; every signal wire was taken off and the block routed
globally with the global route stage's settings (6 overflowed edges left)
and in detail. The router went 14,412, 5,274, 4,246, 265, 7, 1, 1, 0 in
eight iterations (36 minutes). Three nets then broke an antenna ratio, and
the next detailed route stopped with ``DRT-0352`` (input route guides are
congested): ``route_changes`` called ``repair_antennas`` without
``-allow_congestion``, so its incremental global route marked the guides
congested. With antenna repair allowing congestion the second run (B2)
routed clean: 22 violations, then 0, no antenna net, 240 cells added,
2,619 moved or resized.

Its final stage read setup -4.760 ns (TNS -152.156 ns), hold -0.057 ns
fast. The worst path is the sample-to-``gamma`` cone again, now launched
at 2.96 ns from an early leaf, with two gates on newly detoured nets::

    u_trellis_engine.u_bm_fwd.z0b_q[0]_reg/Q (sg13g2_sdfrbpq_1)   3.45
    _45197_/Y (sg13g2_xnor2_1)                                    7.14
    _45198_/Y (sg13g2_xnor2_1)                                    9.11
    _45218_/Y (sg13g2_nand2_1)                                   11.62
    _45219_/Y (sg13g2_o21ai_1)                                   12.44
    u_trellis_engine.u_bm_fwd.gamma[31]_reg/D                    14.33
    data required                                                  9.57
    slack                                                         -4.76

A new global and detailed route of the whole block detours the forward pin
row's nets wherever it lands, as in every earlier ECO that routed the
block again; B is not kept.

A3: keep-wiring with rounds
---------------------------

A3 repeated A's repair exactly (same figures up to the legalization) and
routed with the router ended after 30 iterations, antenna repair allowing
congestion, and the rounds that take the wires off the nets left in
violation. The first detailed route ended at 30 violations; two antenna
rounds (29 nets, then 2) each ended their route with 60 to 90 violations
left. The first round of the five nets left (``_04046_``, ``net20058``,
``_04071_``, ``_03960_``, ``_04048_``, the same five as in A) went from 335
to 127 violations and stayed there for ten iterations; the run was
stopped. Routing those nets again with new guides does not clear them:
their guides cross the same supply straps.

D: no setup sizing
------------------

D leaves the pin row's gates as they are and repairs only slews and hold
after the early leaves: -1.777 ns before routing (TNS -110.962 ns), hold
+0.050 ns, 530 nets changed and 340 of them routed again (legalization
moved a cell at most 86.9 um). The router went 4,284, 559, 447, 42, 0;
the antenna round for 30 nets 2,282, 163, 124, 12, 5, 3, 3, 0; a second
for 5 nets 565, 28, 16, 0; then no antenna net and no violation. The
stage counted 266 cells added and 75 moved or resized, and wrote the first
routed ECO database of the present flow.

Its final stage (OpenRCX, scaled) read setup **-3.063 ns** (TNS
-153.146 ns), hold +0.009 ns fast and +0.037 ns slow, design area
1,459,333 um2: hold is repaired, and setup is 0.6 ns worse than the route
stage's -2.448 ns that the ECO started from. The worst path::

    clkbuf_leaf_18_clk_root/X                                     2.54
    u_trellis_engine.u_bm_fwd.u_step_gate.u_icg_copy_early_5/GCLK 2.81
    clkbuf_early_5/X (sg13g2_buf_8)                               2.96
    u_trellis_engine.u_bm_fwd.z0b_q[1]_reg/Q (sg13g2_sdfrbpq_1)   3.45
    rebuffer23534/X (sg13g2_buf_2)                                4.28
    _45158_/Y (sg13g2_nor2_1)                                     5.72
    _45159_/Y (sg13g2_a21oi_2)                                    6.76
    u_trellis_engine.u_bm_fwd.gamma[75]_reg/D                    12.57
    clock reconvergence pessimism                                  0.19
    data required                                                  9.51
    slack                                                         -3.06

Two causes, read from this path against the ECO's own log:

- The early leaf launched 0.16 ns earlier than before (2.97 against
  3.12 ns), not 0.80 ns. ``early_leaves`` had hung ``early_5`` on the
  output of ``clkbuf_leaf_18_clk_root``, which it read at 2.211 ns on the
  route stage's extraction; once the new gate copy and its wire loaded that
  net and were routed, the output came at 2.54 ns. Two of the seven leaves
  (``early_5`` and ``early_6``) could only be hung on leaf outputs at
  2.21 and 2.30 ns, from which a gate and a buffer cannot reach a target of
  2.13 ns at all. The launch and capture clocks now also part one level
  earlier, so clock reconvergence pessimism returns 0.19 ns instead of
  0.34 ns. The procedure judged its targets on the extraction of nets that
  its own edits then changed, without wires for the new ones.
- Two nets of the cone that the slew repair had changed
  (``rebuffer23534`` into ``_45158_`` and ``_45158_`` into ``_45159_``)
  were routed again with 1.45 and 1.04 ns of gate delay, where the route
  stage's path had no gate slower than 0.83 ns.

The floorplan check on D's final database fails on two pin-row registers
outside their fences (``u_bm_fwd.z0a_i[6]``, 62 um from its pin, and
``z1b_i[3]``, 91 um), moved by the legalization around locked neighbours;
all other items pass. The final stage's electrical report still has 25
slew violations, among them 10 SRAM ``A_DIN`` pins of ``u_ring_fwd_first``
and ``u_ring_acq_first`` (up to 0.84 ns against 0.60 ns).

Sign-off of D's layout
----------------------

``make layout`` and ``make signoff-base`` ran in a clean clone of commit
95a7dc9 (``THREADS=6``), with a copy of D's build folder; only the GDS was
made there, every earlier stage matched its stamp. The own checks:
``loop_cycles``, ``reset_x``, ``acs_equivalence``, ``scan_shift`` (all
eight chains), ``clock_groups`` (clk port registers within -0.167 ns of
the mean at the slow corner, -0.080 ns fast, window 0.214 ns) and
``trunk_current`` (72 trunks, none over) passed; ``floorplan`` failed on
the two pin-row registers above. The command ended::

    SIGNOFF FAIL leie_demod (not signed off): 26 passed; failed: clocks;
    open: slack, electrical; not applicable: frozen, rebuilt, levels,
    faults, record

================================ ==========================================
Item                             Figure
================================ ==========================================
setup, slow corner, func         -2.832 ns, 132 of 6,987 endpoints, TNS
                                 -128.3 ns; ``u_bm_fwd.z0b_q[1]`` to
                                 ``gamma[75]``
hold                             +0.022 ns (met)
clocks, port skew at slow        0.616 ns against 0.5 ns:
                                 ``u_config_cdc.core_config[33]`` at
                                 2.338 ns on the tree stage's leaf
                                 ``clkbuf_split_57``, mean 2.953 ns
electrical                       21 pins over slew at the slow corner
                                 (``u_ring_fwd_second`` ``A_ADDR[5]``
                                 1.662 ns against 0.595 ns), 9 at the
                                 typical one, ``B_DOUT[11]`` of the same
                                 macro 129.7 fF against 64 fF
cell area, power                 727,946 um2, 121.5 mW
DRC, LVS, antennas, routing, IR  pass
================================ ==========================================

Against the run of record (commit 1190d67: setup -2.058 ns, hold
-0.426 ns, clocks passing, 8 SRAM pin slews) this layout is better on
hold and on the own port-register script and worse on setup, clocks and
the SRAM pins, so it does not replace it. The run's ``--record`` figures
were not committed; ``runs/signoff.csv`` keeps the run of record's.

The window-start revision on D's layout
---------------------------------------

``make eco-window`` and ``make signoff-eco`` then ran in the same clean
clone. The first ``make eco-window`` stopped on its own last check: a
clock net of the base driving 9 loads against 8, four of them antenna
diodes that D's antenna repair had put on a forward branch-metric leaf.
The check now counts clock sinks without diodes (commit 95a7dc9; with a
limit of 5 the same count finds 332 nets over on this base). The ECO then
routed clean after antenna rounds (7 nets, then none) and
``scripts/eco_count.py`` counted 129 cells added (19 flops, 13 diodes,
7 hold cells, the rest gates and buffers), 2 resized, 0 moved, 12 removed
(limits 150 and 300). The scan shift passed on all eight chains; the
floorplan check failed on the base's two pin-row registers. The command
ended::

    SIGNOFF FAIL leie_demod_eco (not signed off): 26 passed; failed:
    frozen, clocks; open: slack, electrical; not applicable: rebuilt,
    levels, faults, record

Equiv and rtl 6 of 6, gatesim 24 of 24, coverage 35 of 35, antenna, DRC,
LVS and IR passed. Setup -2.91 ns (the base's path), hold +0.022 ns, cell
area 730,060 um2, 121.65 mW. ``frozen`` failed on two added clock cells,
``clkbuf_delay_eco_acs_west_2`` and ``_3``: on this base the reserved leaf
has three delay buffers without sinks, and the exception named only the
first. The exception now names them by pattern (commit d63418d), and
``signoff run signoff/leie_demod_eco.toml --only frozen`` on the same
build then passed 7 of 7; the whole command was not run again. ``clocks``
failed on the base's port skew (0.613 ns), which now has a pending row for
the revision too.

What this leaves
----------------

The keep-wiring order with rounds and congestion-tolerant antenna repair
routes clean when it leaves the forward branch metric's gates alone, and
is the committed ``flow/eco.tcl`` (commit 16d94c0). Its early leaves must
be judged on arrivals that include the loads they add, and hung only where
a target is reachable; until then they cost more than they give. Setup
repair that sizes the pin row's gates cannot be routed beside the kept
wiring, and a new global route of the block puts up to 2.5 ns of gate
delay on single detoured nets of the pin row, so the cone's placement (spread over 400 um of the forward pin
row) remains the cause to fix, at placement.
