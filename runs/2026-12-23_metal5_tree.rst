Clock tree on the Metal5 clock estimate, and the run of record of commit 2d71d77
================================================================================

Slack figures are at the slow corner (1.08 V, 125 C) with 5% derates; hold
at the fast corner. Each stage reads its own parasitics (placement and tree:
estimates; global route: the routes; detailed route onwards: the flow's
scaled extraction; sign-off: its own extraction).

The flow of commit 511fc68 through sign-off's timing
----------------------------------------------------

The tree-repair pass of the previous record (run record Retimed forward ACS
and alpha normalization by selected differences, section Tree repair with
the clock nets on Metal5) stopped at global route at -1.193 ns. Its
databases were continued in a clean clone of commit 511fc68, whose flow
differs from the clone that built them only in that repair (the tree and
global-route stage digests were written for the copied databases), with
``make layout THREADS=12``: detailed route, routed ECO, final and GDS.
``signoff run signoff/leie_demod.toml --only timing`` then read the final
layout.

=============================== ========== =========== ============ =========
Stage                           Setup (ns) TNS (ns)    Hold (ns)    Time
=============================== ========== =========== ============ =========
tree, repaired                  -0.970     -32.835     +0.039
global route                    -1.193     -99.549     +0.040
detailed route, extracted       -1.215     -42.801     -0.125       20 min
routed ECO (estimate before     -0.777     -30.629     +0.051       20 min
routing)
final, extracted                -0.775     -30.861     -0.017       1 min
sign-off, timing group          -0.562     -19.3       +0.033       6 min
                                (51 ends)
=============================== ========== =========== ============ =========

- The worst path stayed the one that global route showed,
  ``u_bm_fwd.gamma[1]`` into ``u_acs_fwd.metric_state[0]``; sign-off read a
  clock skew of 1.135 ns.
- Sign-off's electrical item failed on one item only: ``pending/*``,
  "nothing fails under the pending row leie_demod:electrical: remove the
  row". Every slew, capacitance and fanout limit was met (its note: antenna
  diodes count as capacitance and not as fanout; the flow's own report
  lists two repair buffers with nine loads, a diode among them). The row
  had stood since the run of record of commit 9518f86, so the electrical
  failure of the run of record of commit f0487dd was most likely the same
  rule, though that build is lost and its detail was never read. Both
  electrical rows were removed (commit 9bc04a8).

The tree on the Metal5 clock estimate
-------------------------------------

Cause, from the previous record: the tree builder, the leaf edits and the
strip-detour costs of ``flow/cts.tcl`` and ``flow/clock_leaves.tcl`` read the
platform's clock wire values (2.5 ohm/um), while the clock nets are routed
on Metal5 (0.68 ohm/um), so the tree was balanced on delays that global
routing did not give; the repair on Metal5 alone left 1.05 ns of skew inside
the forward trellis. Fix (commit 53a467c): ``set_wire_rc -clock -layer
Metal5`` moves from ``flow/cts_repair.tcl`` into ``flow/wire_rc.tcl``, so
that the tree stage and its repair both estimate clock nets on Metal5, and
``CLOCK_WIRE_R`` and ``CLOCK_WIRE_C`` (the strip-detour costs) take Metal5's
values. Placement times ideal clocks and did not change.

``make layout THREADS=12`` in a clean clone of commit 53a467c, every stage
from synthesis (the pass that became the run of record below):

=============================== ========== =========== ============ =========
Stage                           Setup (ns) TNS (ns)    Hold (ns)    Time
=============================== ========== =========== ============ =========
placement                       -0.220     -6.999      not run      11 min
tree, repaired                  -0.558     -20.467     +0.040       37 min
global route (0 overflow)       -0.450     -37.142     +0.020       10 min
detailed route, extracted       -0.175     -1.276      -0.036       21 min
routed ECO (estimate before     +0.050     0.000       +0.050       18 min
routing)
final, extracted                +0.013     0.000       +0.015       1 min
sign-off, timing group          +0.182     0           +0.063       4 min
=============================== ========== =========== ============ =========

- The tree stage put 230 hold cells on the tree (435 with the Metal5 repair
  on the old tree, 562 before) and 73 more at global route. Only 16 clock
  gates were late against the register mean (54 on the old tree), and the
  register mean came out at 2.0 ns on the estimate (3.6 ns).
- At global route the worst path is no longer a skew: it runs inside the
  LLR unit, ``quarter[0]`` into ``llr_word[6]`` (6.45 ns of logic, launch
  clock 2.50 ns, capture 2.20 ns). After routing the worst path was again
  ``u_bm_fwd.gamma[12]`` into ``u_acs_fwd.metric_state[14]`` (-0.175 ns),
  which the routed ECO's setup skew (``flow/eco_skew.tcl``) took by clocking
  the forward ACS's step gate later: 2.771 ns for a target of 2.607 ns
  (2.432 ns before), from a delay buffer of the reserved leaf
  ``eco_acs_west``.
- Sign-off's clock skew fell from 1.135 to 0.705 ns. Its electrical item
  passed, and the slack item's only failure was the pending row with nothing
  under it, which was then removed.
- Placement to final took 98 minutes, against 175 in the full pass of
  commit 8319c5c (run record ACS boxes clear of the pin rows, and pin-row
  buffers, section Full pass of the flow (relH)), most of it saved in the
  tree stage and its repair.

Sign-off of that layout, and the port-register window
------------------------------------------------------

``make signoff-base THREADS=12`` in the same clone, after ``git pull`` to
commit 2bedacc (which changes only ``signoff/pending`` and the revision's
ECO script, inputs of no base stage), ended

::

    SIGNOFF PASS leie_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.182 ns, hold +0.063 ns, clock skew 0.705 ns, cell area
729,391 um2 and 122.01 mW. One of the project's own checks failed:
``scripts/clock_groups.tcl`` found 21 input-stage port registers at
-0.217 ns from the register mean at the slow corner, against its window of
3% of the period (0.214 ns), and the empty ECO leaf ``eco_acs_west`` at
+0.232 ns. Causes, from the routed ECO's log and the database:

- The three port leaves ``clkbuf_port_7`` to ``_9`` hang on the only buffer
  behind the input stage's gate copy ``u_icg_copy_1``; the ECO's recentring
  found no later output on that branch and left them at -0.21 ns.
- The ECO's setup skew hung the forward ACS's step gate from
  ``clkbuf_delay_eco_acs_west_1``, a delay buffer that belongs to the
  reserved leaf, whose arrival rose with the load.

Fix (commit 06e6544, ``flow/eco_skew.tcl``): the leaves' own delay buffers
(``clkbuf_delay_port_*``, ``clkbuf_delay_eco_*``) are no drivers for other
clock pins, and an early leaf that no output of its branch brings nearer
takes a weaker buffer master (``buf_4``, ``buf_2`` or ``buf_1``) as long as
the slew at its clock pins stays within 0.15 ns at the slow corner. A
master swap keeps the leaf's nets and wires. The ECO stage then ran again
from the same routed database in a clean clone of commit 06e6544 (the
build folder copied, so that only the ECO, final and GDS stages were
redone):

=============================== ========== =========== ============ =========
Stage                           Setup (ns) TNS (ns)    Hold (ns)    Time
=============================== ========== =========== ============ =========
routed ECO (estimate before     -0.009     -0.009      +0.050       18 min
routing)
final, extracted                -0.007     -0.007      +0.015       1 min
sign-off, timing group          +0.181     0           +0.063       5 min
=============================== ========== =========== ============ =========

- Five port leaves took a weaker master (``port_7``, ``_8``, ``_9`` a
  ``buf_2``, ``port_5`` and ``_14`` a ``buf_4``), 0.02 to 0.05 ns later each;
  the step gate took two delay buffers of its own (2.608 ns for a target of
  2.607 ns). The ECO added 164 cells and moved or resized 54.
- ``scripts/clock_groups.tcl`` on the final layout: worst clk port register
  -0.164 ns (slow) and -0.093 ns (fast), ``eco_acs_west`` +0.186 ns; it
  passed. Sign-off's clock skew 0.623 ns, clock-pin slew 136.9 ps at the
  typical corner.

The window-start revision on the new RTL
----------------------------------------

``make eco-window`` had not run since the retimed forward ACS and the new
alpha normalization (commit 491aa4f). On the base of commit 2bedacc it
stopped twice:

- ``netlists differ beyond the patch``: 49 database registers were missing
  from the new netlist. Synthesis of the patched sources gave the LLR unit's
  transition sums as 4 words of 48 bits, where the base has 16 words of 12
  bits: the same 192 flops under other names. Fix (commit 2bedacc): where
  both netlists hold an array of the same size in full words of different
  width, the new netlist's flops take the database's names by place (word
  times width plus bit). The simulation then found 49 changed endpoints and
  18 new registers, as the patch has.
- ``db netlist: combinational loop through eco_window_net_57``: a copied
  ``nand2`` read the base ``nor2`` ``_69966_`` by its base value, and the
  next substitution then fed that ``nor2`` from a copied ``and2`` behind the
  ``nand2``. Fix (commit d95eebc): every net beyond a planned substitution
  (its loads in the changed cone and all their fan-out) leaves the index of
  simulated values before any copy is wired, and a mapping to such a net is
  made again. A scratch run of the stage on the routed base of commit
  2bedacc (THREADS 4) then added 133 cells and moved or resized none, and
  its final stage read +0.008 ns.

The run of record
-----------------

A clean clone of commit 06e6544 (later pulled to 2d71d77, which changes only
``signoff/pending`` and documents) took the build folder of the 53a467c
clone. The stage digests of synthesis to detailed route matched, so
``make layout THREADS=12`` made only the routed ECO, final and GDS (table of
the previous section); ``make eco-window THREADS=12`` made the revision (22
minutes), and ``make views-base`` and ``make views-eco`` (THREADS 4) the
views. Sign-off's timing group on the revision read setup +0.163 ns and hold
+0.062 ns, so the last pending rows were removed (commit 2d71d77). Then
``make signoff THREADS=12`` (36 minutes):

::

    SIGNOFF PASS leie_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS leie_demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Own checks: loop_cycles, reset_x, acs_equivalence, acs_retime_equivalence,
alpha_equivalence, scan_shift, floorplan, clock_groups, trunk_current,
signoff_base, eco_scan_shift, eco_floorplan, eco_count, signoff_eco: all
pass.

=============================== =================== ===================
Figure                          Base                Window-start
=============================== =================== ===================
setup, slow corner, func        +0.181 ns           +0.163 ns
hold, fast corner               +0.063 ns           +0.062 ns
clock skew (sign-off)           0.623 ns            0.625 ns
cell area                       729,284 um2         731,337 um2
power (workload)                121.97 mW           122.13 mW
IR drop, worse rail             0.069% (0.83 mV)    0.070% (0.835 mV)
cells at synthesis (sign-off)   41,000              41,203
registers                       3,182               3,200
scan chains 0 to 6, chain 7     414 to 418, 260     418 to 425, 262
ECO cells                                           135 added, 0 moved
                                                    or resized, 13 removed
=============================== =================== ===================

Not run: a rebuild of commit 2d71d77 from an empty build folder; the stages
of synthesis to detailed route were made in the 53a467c clone from the same
inputs (their digests hold every input's content and the thread count).

Worst-path excerpt of the final stage (flow extraction, slow corner,
``final/setup_path.rpt``): ``u_trellis_engine.u_bm_fwd.gamma[12]_reg`` to
``u_trellis_engine.u_acs_fwd.metric_state[14]_reg``, -0.007 ns; sign-off's
own extraction and derates read the block at +0.181 ns.

Release 1.0
-----------

In the same checkout, after the run of record (its ``runs/signoff.csv``
rewritten by ``--record``, as committed in 66b1c9e), both configurations
ran with the release bars, side by side with ``-j 7`` each (about 15 minutes):
``signoff run signoff/leie_demod.toml --release --out
build/signoff/release_base`` and the same for ``leie_demod_eco.toml``.

::

    SIGNOFF PASS leie_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS leie_demod_eco: 31 passed; not applicable: rebuilt, levels, faults

The record item passed (every figure within 2% of ``runs/signoff.csv``);
setup, hold, area, power and IR drop came out equal to the run of record's
to the last digit. Release 1.0 is the design and flow of commit 2d71d77.
