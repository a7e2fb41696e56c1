Pin-row screen routed, chain ends and delay cells in the routed ECO
===================================================================

The layout of the present flow (passE, no pin-row screen) lost 1.1 ns from
global to detailed routing in the forward pin row, and every routed ECO on
it lost more (run records "Global-route repair and the forward pin row" and
"Routed ECO with early sample leaves"). This record covers a placement
change tried against that cause, the routed result of the screened layout
that had been judged at placement and global routing only (passD), and the
routed ECO orders on both layouts. Slack figures are at the slow corner on
the scaled extraction (``*C_UNIT 1.12 PF``) unless a line says sign-off;
hold at the fast corner.

Branch metric clusters at placement (passH, H2, H3; not adopted)
-----------------------------------------------------------------

On passE the forward branch metric's logic lay in the 50 um pin row under
``u_ring_fwd_*`` (its 667 gates between x 1,147 and 1,632 um, 10th to 90th
percentile, and y 694 to 720 um, with its ``gamma`` registers at y 728 to
743 um), and three quarters of the global-route guides in that row were its
own nets (run record "Global-route repair and the forward pin row"). The
acquisition unit lay the same way in its row. A scratch change of
``flow/clusters.tcl`` and ``flow/place.tcl`` drew each of the two units' logic
and ``gamma`` registers into a box next to its pin row on the channel side,
before the ACS clusters (which then take ``gamma`` on into their own boxes),
with the ACS clusters' rank-preserving mapping. The backward unit was left
out: its logic already lay within 125 um in x. Each run read passE's
synthesized, floorplanned and powered database (THREADS 6 for passH, whose
global placement repeated passE's; H2 and H3 from passH's global placement
at THREADS 4):

======= ===================================== =========== ============== ==============
Run     Box                                   Whole block ``u_bm_fwd``   ``u_bm_acq``
======= ===================================== =========== ============== ==============
passE   none                                  -0.917 ns   -0.262 ns      -0.122 ns
passH   45%, 198 x 130 um at the unit's       -1.829 ns   +0.129 ns      +0.329 ns
        median x (inside the ACS box's band)
H2      70%, 129 x 129 um, same place         -1.729 ns   -0.464 ns      +0.212 ns
H3      45%, west of the ACS box (x 968 to    -1.688 ns   +0.278 ns      +0.227 ns
        1,166 um forward, 785 to 981 um
        acquisition)
======= ===================================== =========== ============== ==============

Worst setup slack at placement, slow corner, the flow's scaled estimates,
by the registers each unit's paths end on (OpenSTA on each placed
database). The forward ACS loop went from -0.262 ns (passE) to -0.968,
-0.884 and -0.510 ns. In all three the block's worst path ran from the
forward ACS's ``restart`` registers through its logic into
``u_llr_unit.alpha_word``, 0.8 to 0.9 ns worse than passE's worst, which is
the same path. The boxes took their units' own paths out of the
placement's red, but displaced the forward ACS's cone, whose box shares the
channel, by more than they gained. By the rule of judging at placement, the
change was not adopted and is not in the flow. A routed run was not made,
so whether the cone out of the pin row saves the detailed router's detours
that passE's route showed is not measured here; passD below is that test
with the pin-row density screen instead.

passD routed
------------

passD is commit 1d71896's flow (the pin-row screen in
``flow/global_place.tcl``) through global routing at ``THREADS=8``; it had
been stopped there at -1.535 ns, worse than passE's -1.358 ns, and the
screen was taken out at commit b04b931 on those figures. Its global-route
database was routed with the route stage of commit 3186e6c (the flow files
that the route stage reads are the same as at commit 1d71896; only
``flow/global_place.tcl`` and the ECO scripts differ), at ``THREADS=8``:

=================================== ==========================================
Stage                               Figure
=================================== ==========================================
detailed route                      15,263, 4,337, 3,961, 103, 2 and 0
                                    violations in six iterations; one antenna
                                    round (518, 75, 48, 1, 1, 0); about 50
                                    minutes
extracted, before the ECO           setup -1.021 ns, TNS -24.482 ns; hold
(scaled SPEF, ``eco/before_*``)     -0.015 ns fast, +0.016 ns slow
=================================== ==========================================

passE had read -2.448 ns (TNS -193.647 ns) at the same point. The screened
layout gained 0.51 ns from global to detailed routing where passE lost
1.09 ns, and the forward branch metric's paths into the forward ACS read
-0.342 ns at worst on the final extraction below (26 endpoints). The worst
path runs inside the matched filter, ``f2_product[1][1]`` to
``f3_low[15]``, launched 0.65 ns after its capture (3.39 against 2.74 ns,
on two branches of the tree that part at its first buffer) and through two
delay cells of the global route stage's hold repair (0.67 and 0.69 ns).
The screen was put back into the flow (commit a5f3af0), and passD's
database is the base of the layouts below.

Routed ECO orders
-----------------

Each order ran in a checkout of its own with a copy of the base's build
folder, at the base's thread count.

======== ============ ======================================== ================= ===============
Order    Base         Change from the order of commit 16d94c0  Final stage setup Hold (fast)
======== ============ ======================================== ================= ===============
D        passE        (the order of commit 16d94c0)            -3.063 ns         +0.009 ns
E        passE        no early leaves; chain ends recentred;   -3.311 ns         -0.009 ns
                      pin-row members keep their masters;
                      delay cells on SRAM inputs in the pin
                      row
a5f3af0  passD        as E                                     -0.837 ns         +0.047 ns
F        passD        as E, with setup repair by sizing        -2.597 ns         +0.037 ns
                      (``-skip_pin_swap``)
G        passD        as E, with the scan chain end mended     -0.836 ns         +0.047 ns
                      (commit 8950ad9)
======== ============ ======================================== ================= ===============

- E on passE: the changed nets of the forward pin row were again routed
  the long way, and the order made the base worse than D did. passE is not
  used further.
- On passD the order of commit a5f3af0 recentred six port and ECO leaves
  (two behind a shared gate were left), found no scan chain end more than
  0.40 ns from the mean, resized 61 cells and added 47 buffers for slews,
  added 68 hold buffers (-0.015 to +0.050 ns) and moved 8 of them, which
  drive SRAM inputs, into their macro's pin row. Its estimate before
  routing read -0.827 ns; 324 nets changed and 209 lost their wires; the
  router went 2,602, 287, 204, 0.
- F added setup repair by sizing (159 cells) and read -0.309 ns before
  routing, but 581 nets were routed again and the final stage read
  -2.597 ns: the worst path, from the backward ACS's ``restart`` into
  ``u_llr_unit.transition``, has a ``nor2_1`` of 2.05 ns. Setup repair on the
  routed database has now lost its gain in routing on both bases; the ECO
  stage keeps repairing slews and hold only.
- Two earlier forms of E were stopped. Marking the pin-row members
  do-not-touch by name matched no register with a bus index
  (``STA-0349``), and marked by ``setDoNotTouch`` they stopped
  ``repair_design`` with ``RSZ-3006`` on a sample register's output net.
  A slew repair after hold repair, with the delay cells barred, found 81
  violations on the routed parasitics and inserted nothing; the delay cells
  on SRAM inputs are moved to the pin row instead.

The final stage of the order of commit a5f3af0 on passD left 111
endpoints under zero (OpenSTA on its scaled extraction, slow corner), by
the units of their start and end registers:

=============================== =============================== ========= ========= ==========
From                            To                              Endpoints Worst     TNS
=============================== =============================== ========= ========= ==========
``u_matched_filter``            ``u_matched_filter``            13        -0.837 ns -4.22 ns
``u_acs_bwd``                   ``u_acs_bwd``                   31        -0.610 ns -7.69 ns
``u_acs_bwd``                   ``u_llr_unit``                  16        -0.559 ns -3.64 ns
``handoff_second``              ``u_llr_unit``                  2         -0.551 ns -1.07 ns
``u_bm_fwd``                    ``u_acs_fwd``                   26        -0.342 ns -6.03 ns
``u_bm_acq``                    ``u_acs_acq``                   14        -0.253 ns -1.42 ns
``u_acs_fwd``                   ``u_llr_unit``                  8         -0.074 ns -0.26 ns
``u_acs_fwd``                   ``u_acs_fwd``                   1         -0.019 ns -0.02 ns
=============================== =============================== ========= ========= ==========

Sign-off of the order of commit a5f3af0
---------------------------------------

``make signoff`` in a clean clone of commit a5f3af0 with a copy of the
build folder (no stage was rerun) ended the base's half with::

    SIGNOFF FAIL leie_demod (not signed off): 25 passed; failed: crossings,
    clocks; open: slack, electrical

- setup -0.614 ns (54 endpoints, the matched filter's ``f2_product[1][2]``
  to ``f3_low[15]``), hold +0.044 ns fast, +0.197 ns slow;
- crossings: scan chain 1 ended on ``u_config_cdc.u_apb_reset_seen``'s
  first stage, behind ``u_core_reset``'s: the placement stitch swaps only
  the last two flops, and both were first stages. The scan shift script
  failed the same chain;
- clocks: no item failed, but the pending row for the port skew had nothing
  left to cover (``remove the row``); the port skew was 0.301 ns;
- electrical: 13 pins over at the slow corner, ``fanout23370/A`` 2.744 ns
  against 2.507 ns and SRAM ``A_DIN`` pins up to 0.821 ns against 0.595 ns
  (``u_ring_acq_second``), and 422.4 fF against 300 fF on
  ``u_llr_unit.alpha_captured[15]``'s output. That flop, in ``u_alpha``'s
  pin row, drives a net to C1 (``fanout23370``, 200 um south); repair had
  sized it up and the order gave it its own master back.

The revision's half was stopped. Commit 8950ad9 mends the chain end in the
routed ECO (order G above), commit 9518f86 takes the two port-skew rows out
of ``signoff/pending``, and the run of record below is ``make signoff`` on
G's layout.

Run of record: make signoff on commit 9518f86
----------------------------------------------

``make signoff`` ran in a clean clone of commit 9518f86 with a copy of
order G's build folder (``THREADS=8``; every stage matched its stamp, so
only the sign-off runs, the own checks and the window-start revision ran).
It is the first run of the whole target. Its own checks all passed (loop
cycles, reset X, ACS equivalence, scan shift on all eight chains, the
floorplan check with every pin-row register in its fence, the port-register
window at -0.130 ns slow and -0.082 ns fast, 66 clock trunks within their
current, and the revision's scan shift, floorplan and cell count), and the
command ended::

    SIGNOFF OPEN leie_demod (not signed off): 27 passed; open: slack,
    electrical; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN leie_demod_eco (not signed off): 28 passed; open: slack,
    electrical; not applicable: rebuilt, levels, faults, record

================================ ======================= =======================
Figure                           leie_demod              leie_demod_eco
================================ ======================= =======================
setup, slow corner               -0.614 ns, 53           -0.612 ns, 58
                                 endpoints (TNS          endpoints
                                 -10.34 ns)
hold                             +0.044 ns fast,         +0.047 ns fast
                                 +0.197 ns slow
port skew (clk)                  0.302 ns                0.299 ns
clock-pin slew (typical)         51 ps                   not read
cell area                        745,357 um2             747,484 um2
power (workload)                 123.55 mW               123.72 mW
static IR drop                   0.080%                  0.080%
slew, slow corner                13 pins over            13 pins over
capacitance, slow corner         1 pin over              1 pin over
================================ ======================= =======================

The revision's ECO added 128 cells (19 flops, 11 delay cells, 8 diodes, the
rest gates and buffers), resized 1 and removed 12 (``scripts/eco_count.py``,
limits 150 and 300); its frozen items, equivalence to the patched RTL and
netlist, gatesim (24 of 24), coverage and mutants pass.

The worst setup path is the matched filter's, as on passD's route. The
slew items are 10 SRAM input pins (``A_DIN`` of the acquisition and forward
ring copies and one ``B_ADDR``, up to 0.822 ns against 0.595 ns), which
every routed ECO so far has left (the ECO's ``repair_design`` works on the
routed parasitics of unchanged nets and estimates the nets it makes from
wire-load models, ``EST-0027``), and three pins of the net of
``u_llr_unit.alpha_captured[15]``, whose output also carries 433.8 fF: a
capture flop of ``u_alpha``'s pin row with a net 200 um south into C1, which
the ECO's repair sized up and the order then gave its own master back. The
views were made again on this layout (see the Integration Notes).

Useful skew in the routed ECO (experiment S, not adopted)
---------------------------------------------------------

A scratch procedure hung the clock gate of each branch whose registers
capture failing setup paths from a later output of the free tree, by as
much as the paths its registers launch could give up less 0.10 ns, at most
0.60 ns; loops inside one branch are left. On passD's route, with order G's
other steps, it moved the matched filter's ``f3`` gate copies 4 and 7, two
gate copies of ``u_llr_unit`` and two others, and left the backward and
forward ACS (their loops fail both ways). The free tree's outputs could
give only part of each shift (copy 4: 3.113 ns against a target of
3.516 ns). The final stage read setup -0.748 ns (TNS -17.404 ns) against
order G's -0.836 ns (TNS -24.515 ns), hold +0.029 ns, with 170 cells added
(32 more hold buffers). A second form that adds delay buffers in front of
a gate for the part the drivers cannot give was started on the same route
(S2).

S2 ended. Its delay buffers brought the two ``f3`` gate copies to within
0.03 ns of their targets (copy 4: 3.489 ns for 3.516 ns with four buffers,
copy 7: 3.684 ns for 3.673 ns with five); hold repair then found 189
endpoints and added 235 buffers; 340 cells were added in all, 675 nets
changed and 381 were routed again, clean. Its final stage read setup
-0.609 ns (TNS -14.870 ns), hold +0.017 ns, and the worst path is now the
backward ACS loop (``g_current[0].restart`` to ``metric_state[0]``), which
skew cannot help. The matched filter's paths left the top of the list. The
step went into the flow after the run of record (``skew_for_setup`` in
``flow/eco_skew.tcl``); no sign-off run has read it.
