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
   backward ACS at -0.49 ns. A sign-off run of this layout was stopped. Its
   RTL read names the base's array as 4 words of 48 bits, so a synthesis
   with 16 words of 12 would also have failed the base's rtl check. The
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

RUN-OF-RECORD-TEXT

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
