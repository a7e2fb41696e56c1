Release 1.3: the ACS spare plan, a one-gate patch and the revision's register names
===================================================================================

Slack figures are at the slow corner (1.08 V, 125 C) with 5% derates; hold
at the fast corner. Release 1.2's base was signed off, and its metal-only
window-start revision was not: setup -1.838 ns at sign-off (-2.023 ns at
the flow's final extraction), the revision's floorplan check failed on the
forward ACS loop's box, and sign-off's rtl check found 36 registers of
``u_llr_unit.transition`` without a partner. Release 1.1 had stated
-0.514 ns at best for the same miss.

Causes
------

Three causes, each read on release 1.2's run of record:

- The ACS spare pools. Each held one nand2 and one inverter for up to two
  metric flops, and the pools were placed where the flops stood after
  global placement. Legalization and repair then moved the flops, so one
  pool ended 88.6 um from any metric flop, and the revision took gates from
  pools up to 1 mm away. The floorplan check measured only the distance from
  a flop to the middle of a pool and passed.
- The patch. Where the change enters the base logic, the stage copied the
  revision's own netlist, which ABC maps for delay on its own. At the six
  metric bits that the floor value sets (bits 10 and 11 of states 1 to 3),
  that copy put an inverter, an a22oi, two nand2 and more behind the late
  ACS result, where the base has one nor2 of the restart and the update.
- The names. Yosys's memory passes merge a register array's ports in an
  order that follows unrelated logic, and may then widen its words. With one
  ``llr_unit`` source the base's synthesis named the sixteen 12-bit
  transition sums ``transition[0..3][0..47]`` and the revision's
  ``transition[0..15][0..11]``. Sign-off reads each RTL through the same
  passes (its optimised read runs Yosys's coarse synthesis) and pairs the
  layout's registers with the RTL's by name. The metal-only revision kept
  the base's names, so 36 registers had no partner and 36 compared against
  other sums.

Mends
-----

- Spare plan (commit 664c4f9, ``flow/spares.tcl``, ``flow/place.tcl``).
  Each forward ACS pool holds two o21ai, four nand2, two inverters, a nor2,
  two a21oi and a mux2, in two rows about 21 um wide: for each of its one
  or two flops, the o21ai of a one-gate change or the inverter and two nand2
  of a copied one. The pools are inserted at the middle of each one or two
  metric flops after the first legalization and before setup repair, so
  that repair sees them and the flops are where they stay. The base carries
  971 spare cells in 52 pools (release 1.2: 715).
- Check (``scripts/check_floorplan.py``, "spare metric update"). Every
  forward metric flop must find its own o21ai, two nand2 and an inverter
  (``SPARE_ACS_NEED``) among spare cells within 40 um of it, no spare
  counted twice. On release 1.2's final base it fails (the other failure
  there is "spare pools complete", since that base's acs pools hold the old
  kit)::

      FAIL  spare metric update          48 metric flops, each with 1 sg13g2_o21ai_1 and 2 sg13g2_nand2_1 and 1 sg13g2_inv_1 within 40 um: sg13g2_o21ai_1 32 of 48 within reach, sg13g2_nand2_1 36 of 96 within reach, sg13g2_inv_1 36 of 48 within reach; first short u_trellis_engine.u_acs_fwd.metric_state\[35\]_reg (sg13g2_o21ai_1)

  On the new base and on its revision it passes: o21ai 48 of 48 (worst
  29.2 um), nand2 96 of 96 (31.8 um), inverters 48 of 48
  (36.2 um). ``tests/cases/spare_faults.py metric_update`` turns every
  spare nand2 within 45 um of one metric flop into a nor2; on a copy of
  the new final base the check then fails with nand2 84 of 96 within
  reach.
- Patch (``flow/eco_window_patch.tcl``). A substituted net now takes one
  spare gate where one computes its new function over the inputs of the
  base's gate at that net, the net itself and the revision's changed nets up
  to three gates before it (fewest inputs from the revision first), and a
  copy of the new gate otherwise. Substitutions are applied nearest the
  registers first, and the words of nets already changed are worked out on
  the wiring as it stands. The six floor-value bits each took one
  ``o21ai`` (the base nor2's update and restart nets and the revision's
  inverted restart) and the endpoint check after the patch passed.
- Names (``rename_register_words`` in ``flow/eco_window_patch.tcl``). Once
  the patch is checked, the base's 180 transition flops whose names differ
  take the revision's names in place. Sign-off's ``[frozen]`` placement and
  clock-tree items then count each as removed and added, so
  ``signoff/leie_demod_eco.toml`` lists ``u_trellis_engine.u_llr_unit.transition*``
  under ``except`` with its reason, and ``scripts/eco_count.py`` now pairs
  a cell renamed in place with its base cell by master, place, orientation
  and the nets on every pin (``tests/cases/spare_faults.py rename_move``,
  a register renamed and moved by one site, makes it fail: 1 added,
  1 removed).

Attempts
--------

These runs led to the release; each is listed in the runs table.

1. Stable names from synthesis, ACS pools after the last legalization.
   ``flow/synth.tcl`` mapped register arrays to flops before the memory
   passes, so that every flow named ``transition[word][bit]`` alike. The
   pools, inserted after setup repair, displaced the loop's logic with no
   repair to follow: placement read -0.335 ns (forward ACS from gamma)
   against -0.120 ns on release 1.2. Stopped at the tree.
2. The same synthesis, pools after the first legalization. Placement
   -0.258 ns, tree -0.233 ns, global route -0.639 ns, final extraction
   -0.529 ns: the LLR unit's ``quarter[2]`` path behind three hold delay
   cells that global route's hold repair had put on it (2.2 ns), and the
   backward ACS at -0.49 ns. A sign-off run of this layout was stopped.
   Sign-off's optimised RTL read runs Yosys's coarse synthesis, memory
   passes included, and it paired release 1.2's base names of 4 words of
   48 bits; so a base synthesized with 16 words of 12 would most likely
   have failed its rtl check too (reasoned from its script, not run). The
   synthesis went back to release 1.2's; its netlist is byte-identical
   with release 1.2's.
3. The one-gate patch on release 1.2's routed base and pools (a scratch
   clone at commit ac0486b with the new patch scripts): the revision's
   worst setup at the flow's final extraction was -0.065 ns, against
   -2.023 ns with the copy. On that release's revision, with its 180
   transition flops renamed by a scratch script, sign-off's rtl check passed
   its registers item, and ``[frozen]`` failed placement (180 changes) and
   clock_tree (323 changes) until ``except`` named them; ``--only
   rtl,frozen`` runs.
4. The development run: release 1.2's synthesis, the new pools, patch and
   rename, at commit 664c4f9 (``make signoff THREADS=12`` in the
   development build folder, then ``make eco-window`` and ``signoff run`` of
   each revision). Its figures are those of the run of record below, and
   both its final databases are byte-identical with the run of record's.

Run of record
-------------

The run of record is one call of ``make signoff THREADS=12`` in a clean
clone of commit ce559bc from an empty build folder (1 h 45 min, with the
hand-off views and a CI run beside it; make exited 0). Its list::

    loop_cycles pass, reset_x pass, acs_equivalence pass, acs_retime_equivalence pass,
    alpha_equivalence pass, scan_shift pass, floorplan pass, clock_groups pass,
    trunk_current pass, signoff_base pass, eco_scan_shift pass, eco_floorplan pass,
    eco_count pass, signoff_eco pass

Its synthesis, placement, tree, global-route, routed and final databases of
both revisions are byte-identical with those of the development run, and
its base synthesis netlist with release 1.2's. The base's GDS files differ
only in their dates (the library record and 321 structure records).

=============================== ============= =============== ============= ==========
Stage                           WNS (ns)      TNS (ns)        Hold (ns)     Release 1.2
=============================== ============= =============== ============= ==========
placement (ideal clocks)        -0.387        -3.887          not run       -0.120
clock tree                      -0.344        -11.407         +0.040        -0.356
global route                    -0.488        -31.396         +0.008        -0.510
routed, extracted               -0.241        -0.762          -0.132        +0.039
final (routed ECO)              -0.010        -0.012          +0.019        +0.039
sign-off                        +0.186        0               +0.049        +0.203
revision, final extraction      -0.132        -0.216          +0.018        -2.023
revision, sign-off              +0.038        0               +0.049        -1.838
=============================== ============= =============== ============= ==========

The placement starts 0.27 ns worse than release 1.2's, on the forward ACS
from its gamma registers, where the 32 larger pools stand among the loop's
cells; by global route it is 0.02 ns better, and the routed ECO ends 0.05 ns
behind. Sign-off::

    SIGNOFF PASS leie_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS leie_demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=============================== ============ ============
Figure                          Release 1.2  Release 1.3
=============================== ============ ============
base setup, slow corner         +0.203 ns    +0.186 ns
base hold, fast corner          +0.065 ns    +0.049 ns
cell area                       740,863 um2  745,120 um2
power (workload), base          123.48 mW    123.85 mW
IR drop, base                   0.071%       0.101%
revision setup                  -1.838 ns    +0.038 ns
revision hold                   +0.065 ns    +0.049 ns
spare cells                     715          971
=============================== ============ ============

The revision's stage used 132 spare cells (``eco_metal.rpt``): 18 spare
flops, the six ``o21ai`` of the floor-value bits, and the copies of the
window-flag and restart logic; eight nets were substituted, six of them by
one spare gate. ``scripts/eco_count.py`` counts 153 spares as used, the
tie cells that took the inputs of dead cells among them. The worst path at the flow's final extraction ends at
``u_acs_fwd.metric_state[35]`` through the spare ``o21ai`` of pool
``acs_fwd_23``, 0.12 ns behind the base's worst. ``scripts/eco_count.py
--metal-only`` passes with nothing added, moved, resized or removed and 180
flops renamed in place. Sign-off's frozen figures count those renamed flops
as 144 added, 144 removed, 36 moved and 5 resized cells, because it pairs
cells by name (a renamed flop whose new name is an old one of another size
counts as resized); its goals of 150 added and 300 moved pass on them. The
revision's floorplan check passes (forward ACS loop box 798 x 181 um).

Among the own checks, ``clock_groups`` reads the worst flop clock-pin slew
at 0.118 ns at the slow corner (release 1.2: 0.065 ns; target 0.15 ns) and
the worst port register at -0.121 ns against the 0.214 ns window.

``signoff run --release`` on the run of record's build folder (separate
output folders, after the run) gave ``SIGNOFF PASS leie_demod: 30 passed;
not applicable: frozen, rebuilt, levels, faults`` and ``SIGNOFF PASS
leie_demod_eco: 31 passed; not applicable: rebuilt, levels, faults``.

Hand-off views of both revisions were built and checked (``make views`` in
a clean clone at commit ce559bc, ``THREADS=3``) from the development run's
final databases, which are byte-identical with the run of record's; their
manifests name ce559bc.

What was not done
-----------------

- Sign-off's ``[frozen]`` placement and clock-tree items do not judge the
  192 ``u_llr_unit.transition`` flops on the revision, whose names it
  lists under ``except``. ``scripts/eco_count.py --metal-only`` pairs the
  180 renamed ones with their base cells by master, place, orientation and
  nets, and the other 12 by name.
- No ECO script or patch became unused: the window-start revision is still
  made by ``flow/eco_metal.tcl``, now with the one-gate rewrite and the
  rename. The stage that renames the revision's synthesis to the base's
  names was written and then dropped in development, because sign-off
  pairs with the RTL and not with that netlist; it was never committed.
- Mutant survivor 3 and the acquisition ACS's early leaf are carried from
  earlier releases.
