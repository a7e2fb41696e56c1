Global-route repair and the forward pin row
===========================================

The routed ECO of commit 1190d67 lost its setup repair once it routed
again: a new global route detoured nets of the forward channel up to eight
times their span (run records "Routed ECO on sign-off's corner
capacitance" and "Routed ECO repaired on the global route"). This record
covers three questions, each run at ``THREADS=8`` unless it says otherwise:

1. can the global route stage repair setup before detailed routing, so that
   the routed ECO has less to do;
2. what fills the forward channel under ``u_ring_fwd_second``, where every
   new route detours;
3. does a lower placement density in the pin rows relieve it.

Setup repair on global-route parasitics
---------------------------------------

The tree database of the clock-strip pass (commit c226b67's scripts) was
routed globally with the global route stage, and the slews repaired inside
incremental routing, as the stage does. Setup repair then ran on the
global-route parasitics written out as SPEF and read back (``repair.tcl``'s
``-spef`` mode), because on the global-route estimates themselves it had
never finished a pass (14 and 17 minutes, run record "Routed ECO repaired
on the global route"). On the SPEF it finished in about six minutes.

======= ============================================== ============================= ===========================
Run     After the setup repair                         Setup at the end, slow        Hold, fast
======= ============================================== ============================= ===========================
grtB    a second global route of the whole block       -1.762 ns (5 overflowed       +0.040 ns after hold
                                                       edges)                        repair
grtC    incremental routes of the changed nets only,   -1.987 ns                     not repaired
        ``repair_timing -skip_buffer_removal``
======= ============================================== ============================= ===========================

Both runs started at -1.348 ns after the slew repair (hold -0.302 ns fast
before its repair). The SPEF repair took the estimate to -0.532 ns; in
grtB it removed 522 rebuffer-chain cells first, and its second repair
reached -0.397 ns. Once the changed nets were routed, both ended worse
than they started. With buffer removal inside incremental routing the
repair stopped on ``GRT-0013``. Run grtB's final cell area was
1,447,046 um2 (design area). The stage therefore keeps no setup repair;
it repairs slews and hold and writes ``grt/timing_routed.rpt`` after the
slew repair so that the routed estimate is seen before hold repair
(flow/grt.tcl, commit 1d71896).

What fills the forward channel
------------------------------

The guides of run grtB were summed over the band x 1,200 to 1,900 um,
y 700 to 752 um, the forward units' pin row under ``u_ring_fwd_second``,
by the net that owns them:

========================================== ================================
Nets                                       Horizontal guide length (um)
========================================== ================================
all                                        114,635
unnamed nets of the forward branch metric  about 86,000
``forward_gamma``                          7,500
``handoff_first``                          3,900
``u_bm_fwd.g``                             3,000
``acquisition_write_data``                 2,600
========================================== ================================

Three quarters of the band is the forward branch metric's own logic, not
nets passing through. Over the whole block Metal4 was 14.8% and Metal5
22% used, so the router has layers to spare and the detours are local. The
worst global-route paths ran from the branch metric's ``z`` registers into
``gamma`` through x1 gates that drive detoured nets (a ``nor2_1`` of
1.25 ns). The branch metric's logic is three chained adds; at the tree
stage its paths had +0.39 ns, so the loss is in the detours, not in logic
depth.

Density screen over the pin rows (passC)
----------------------------------------

Global placement now holds each pin-row fence to 50% under a partial
placement blockage, taken off after global placement, and placement and the
tree stage estimate each corner with sign-off's capacitance scale
(commit 1d71896). On the clock-strip pass's synthesized netlist:

======================== ============================================
Stage                    passC figure
======================== ============================================
placement                setup -1.239 ns, TNS -142.0 ns (slow-scaled
                         estimates), area 1,391,997 um2; forward loop
                         -1.239, acquisition -0.534, backward -0.856 ns
forward pin-row tiles    77 to 86% in 50 um tiles (82 to 91% before);
                         the backward pin row is now the densest
tree                     setup -0.825 ns, TNS -113.1 ns, hold +0.041 ns,
                         area 1,464,481 um2
tree, by unit            forward gamma +0.393 ns, backward branch
                         metric -0.314 ns, acquisition -0.174 ns; ACS
                         loops forward -0.798, backward -0.703,
                         acquisition -0.322 ns; alpha_word -0.825 ns
======================== ============================================

The project's floorplan check passed on passC's placed database, and
``signoff run --early`` gave SIGNOFF PARTIAL with 4 items passed. The
placement figures are not comparable with earlier rows of the runs table,
which used unscaled estimates: the slow scale alone makes them about
12% longer on wire delay.

The first global route of passC took 14 minutes 44 seconds against 2
minutes 48 seconds on the clock-strip pass, with 100 extra congestion
iterations and 3 overflowed edges left (0 before), and the stage then
stopped on a script error (``set_corner_estimates`` was not yet sourced in
it). Its second run was lost when the machine was replaced.

With and without the screen (passD, passE)
------------------------------------------

The flow was run again from synthesis at commit 1d71896 (passD, with the
screen, ``THREADS=8``) and, from the same synthesized, floorplanned and
powered database, with the screen taken out of ``flow/global_place.tcl``
and nothing else changed (passE, ``THREADS=6``). passD repeated passC's
placement and tree figures to the last digit (-1.239 ns, 1,391,997 um2;
-0.825 ns, 1,464,481 um2).

============================== ======================= =======================
Figure                         passD, screen           passE, no screen
============================== ======================= =======================
placement setup, TNS           -1.239, -142.006 ns     -0.917, -76.422 ns
placement ACS loops            fwd -1.239, acq -0.534, fwd -0.262, acq -0.585,
                               bwd -0.856 ns           bwd -0.583 ns
placement design area          1,391,997 um2           1,375,029 um2
front-end band density         43.7%                   37.4%
tree setup, TNS                -0.825, -113.138 ns     -1.018, -61.873 ns
tree hold, fast                +0.041 ns               +0.040 ns
tree design area               1,464,481 um2           1,443,673 um2
global route                   18 min 45 s, 3          4 min 55 s, 0
                               overflowed edges        overflowed edges
after slew repair (routed      -1.508, -151.459 ns;    -0.973, -97.212 ns;
estimates), setup and TNS;     hold -0.365 ns          hold -0.596 ns
hold fast
end of the stage               -1.535 ns, hold         see the runs table
                               +0.033 ns fast,
                               1,474,440 um2
============================== ======================= =======================

Placement, tree and global-route figures are read with the slow corner's
scaled estimates. The floorplan check passed on both placed databases
(every pin-row register within 33 um of its pin). The screen moved the
forward branch metric's logic out of the pin row but took the forward ACS
loop's cone with it, and the denser band next to the row then cost the
global router its extra iterations. The screen was taken out of the flow;
passE goes on to detailed routing. The thread count differs between the
two runs because passE was started beside passD on the remaining cores. A
third run of passE's flow at ``THREADS=8`` (passF, commit b04b931) gave
passE's placement to the last digit (-0.917 ns, TNS -76.422 ns,
1,375,029 um2), so the thread count does not explain the difference at
placement.

Keep-wiring routed ECO (ecoT)
-----------------------------

The new routed ECO (``flow/eco.tcl`` of commit 1d71896) was tried on the
clock-strip pass's routed database, at ``THREADS=6``. It reads the scaled
extraction, repairs on it and routes only the nets it changed beside the
route stage's wiring. Before repair it read -1.630 ns (hold -0.064 ns
fast). Slew repair resized 98 cells and added 48 buffers; setup repair
resized 164 cells (its rebuffering failed with ``RSZ-0075``) and reached
-0.291 ns; hold repair added 87 buffers, +0.050 ns. Legalization moved a
cell at most 83.9 um, 1,048 nets changed and 913 of them were unrouted
for the router. Detailed routing had started with no violation at 10% when
the machine was replaced; the run has no result.

passE through detailed routing and the routed ECO
-------------------------------------------------

passE (commit b04b931's flow, ``THREADS=6``) went on from the tree:

=================================== ==========================================
Stage                               Figure
=================================== ==========================================
global route, after slew repair     setup -0.973 ns, TNS -97.212 ns (routed
                                    estimates, slow corner); hold -0.596 ns
                                    fast on 460 endpoints
global route, end of the stage      setup -1.358 ns, TNS -162.587 ns; hold
                                    -0.031 ns fast after 21 resizes and 7 hold
                                    buffers; 74 + 3 diodes and 83 jumpers for
                                    antennas; design area 1,455,723 um2
detailed route                      14,761 violations after the first
                                    iteration, 0 after the ninth; one antenna
                                    round (12 diodes) and a clean reroute
extracted, before the ECO           setup -2.448 ns, TNS -193.647 ns; hold
(scaled SPEF, ``eco/before_*``)     -0.076 ns fast, -0.063 ns slow
ECO slew repair                     75 resized, 49 buffers in 139 nets
ECO setup repair                    -2.109 to -1.141 ns; 194 cells sized up,
                                    195 pin swaps; every rebuffering failed
                                    (``RSZ-0075`` on the branch metric's
                                    carry drivers)
ECO hold repair                     106 buffers, +0.050 ns fast
legalization, locked neighbours     max displacement 90.5 um
nets routed again                   1,153 changed, 998 of them unrouted
ECO detailed route                  9,774, 1,922, 1,632, 907, 855, 844, 811,
                                    794, 782, 768 violations in ten
                                    iterations; stopped
=================================== ==========================================

The global route's slew repair had read -0.973 ns; the stage's hold repair,
antenna repair and the legalization after them (cells moved up to 86.9 um)
took it to -1.358 ns, and detailed routing to -2.448 ns on the scaled
extraction. That step of 1.1 ns from global to detailed routing is new:
on the clock-strip pass the two read within 0.01 ns of each other. The
worst routed path is inside the forward branch metric (``u_bm_fwd``), from
a sample register to a ``gamma`` register, both on the same gate copy::

    u_trellis_engine.u_bm_fwd.z0b_q[0]_reg/Q (sg13g2_sdfrbpq_1)   3.63
    place20066/X (sg13g2_buf_8)                                   3.90
    _45157_/Y (sg13g2_nor2b_1)                                    4.52
    _45159_/Y (sg13g2_a21oi_1)                                    5.67
    _45180_/Y (sg13g2_inv_1)                                      7.71
    _45213_/Y (sg13g2_nand2_1)                                    8.24
    _45765_/Y (sg13g2_a21oi_2)                                   10.71
    _45771_/Y (sg13g2_o21ai_1)                                   12.01
    u_trellis_engine.u_bm_fwd.gamma[75]_reg/D                    12.01
    data required                                                  9.57
    slack                                                         -2.45

(22 cells; five of its gates, all of drive 1 or 2, take 0.53 to
0.83 ns each on their routed wires.) The branch metric adds in three
steps (the sum or difference of two samples, its sign, the sum of the two
terms), mapped to Sklansky adders of mostly drive-1 gates. Its sample
registers capture the ring's outputs in the pin row under
``u_ring_fwd_second``, and ``gamma`` feeds the forward ACS beside it.

``scripts/path_net_lengths.py`` read the route stage's database along
that path (its 25 cells in path order). The cells lie between x 1,276 and
1,694 um and y 673 and 730 um, and the path runs west 300 um from the
sample register and back east past it. Four of its 25 output nets were
routed 2.4 to 3.8 times their half-perimeter: ``net20066`` (the sample's
buffer, fanout 3) 378 to 895 um, ``_04415_`` 74 to 286 um, ``_04436_``
149 to 463 um and ``_04955_`` 108 to 378 um; every other net was routed
within 1.4 times its half-perimeter. The step from global to detailed
routing is therefore the detailed router's detours of a few nets in the
pin row, on a cone that placement had already spread over 400 um.

The ECO's router did not converge. Its violations after the fifth
iteration (``eco/route_drc.rpt-5.rpt``, 844 in all) lay in the forward
pin row: 829 of them in x 1,200 to 1,800 um, y 700 to 900 um, below and at
the edge of ``u_ring_fwd_second``. 725 were shorts and 113 spacing
violations, 705 on Metal4 and 133 on Metal5, with a VSS strap in 358 of
them, a VDD strap in 314 and the macro's obstruction in others. The 998 nets that
lost their wires there have to be routed again through the same crowded
layers beside kept wiring, as in the earlier ECO runs that kept wiring.

Logic depth is not the cause. A scratch copy of the branch metric that
sums the four samples, each complemented or not, and the count of negated
samples as one carry-save tree and one add was proved equal to
``rtl/branch_metric.sv`` by Yosys (``equiv_make``, ``equiv_simple``,
``equiv_status -assert``: 213 of 213 cells proven; a copy with one sign
swapped failed with 80 unproven). Both were synthesized alone with
the flow's Sklansky adders and ABC delay script (without its don't-use list
and ABC drive and load settings) and timed by OpenSTA at the slow corner with ideal clocks and no wires:

=================== ============ ============ =========================
Form                Cells        Path cells   Register to register
=================== ============ ============ =========================
present             991          17           3.073 ns arrival
carry-save          1,288        22           3.020 ns arrival
=================== ============ ============ =========================

The present form's 3.1 ns grew to 8.4 ns on the placed and routed wires
above, so the branch metric's paths are set by where its cone is placed
and how its nets are routed, and the carry-save form was not adopted.

No final layout and no sign-off run were made from passE. The run of
record stays commit 1190d67's. The next changes this points to are a
placement that keeps each branch metric's cone together beside its
sample registers (on passE's worst path it spans 400 um of the pin row)
and an ECO that leaves the forward pin row's nets alone unless it must
change them.

Ring word to pin order (passG, not adopted)
-------------------------------------------

Each ring copy is two macros side by side, the first one west, with their
data pins in bit order from west to east over 700 um (``B_DOUT[0]`` of
``u_ring_fwd_first`` at x 483 um, ``B_DOUT[31]`` of ``u_ring_fwd_second``
at x 1,898 um; the three pairs alike). The branch metric reads four
bytes of each word, bits 7:0 and 31:24 of the first macro and 15:8 and
23:16 of the second, so its cone reaches pins from x 483 to 1,757 um. A
scratch change of ``rtl/trellis_engine.sv`` put those 32 bits on the 16
pins on each side of the gap between the two macros (bit k of each pair
of samples on adjacent pins, least significant next to the gap) and undid
the order on the read side, so that every reader saw the same word.
``signoff run --only lock,design,bench`` passed (16 of 16 bench items),
and a copy with one read-side bit taken from the wrong pin failed all 12
runs at their first LLR pair. The flow of commit 27ec341 placed it
(passG, ``THREADS=8``); synthesis gave 36,021 logic cells against 36,081.
Worst setup slack by unit at placement, slow corner (OpenSTA on the
placed databases with the flow's estimates):

============== ============== ===============
Unit           passE          passG (pins)
============== ============== ===============
``u_bm_fwd``   -0.262 ns      -0.513 ns
``u_bm_acq``   -0.122 ns      -0.208 ns
``u_bm_bwd``   +0.101 ns      -1.439 ns
``u_acs_fwd``  -0.722 ns      -0.883 ns
``u_acs_acq``  -0.718 ns      -0.317 ns
``u_acs_bwd``  -0.583 ns      -1.084 ns
``u_llr_unit`` -0.917 ns      -1.061 ns
whole block    -0.917 ns,     -1.439 ns,
               TNS -76.422    TNS -116.046
============== ============== ===============

Six of the seven units got worse, the backward branch metric most; where
its cells moved was not measured. The change was judged at placement and
not kept, and the RTL is unchanged. The floorplan check passed
on passG's placed database.
