Retimed forward ACS and alpha normalization by selected differences
===================================================================

The run of record of commit f0487dd (``make signoff THREADS=12`` in a clean
checkout) ended at -0.309 ns of setup. Its placement, which a second clean
build of the same commit repeated to the last digit, read -1.608 ns (TNS
-107.065 ns), and the worst class ran from the forward ACS's restart flops
(``u_acs_fwd.g_current[*].restart_reg``) to ``u_llr_unit.alpha_word``: 32
endpoints between -1.18 and -1.61 ns. Such a path passes the restart select,
the maximum of four (six 12-bit compares and a select of the best metric),
a second 12-bit subtraction of each state's metric from the best and the
clamp to 255, all in one cycle and across the forward ACS's box to the
alpha macro's pin row. Slack figures are at the slow corner.

Changes
-------

- Forward ACS in the retimed form (``RETIMED``), as the backward one since
  commit aeb3167: the metric register takes the start metrics at the
  restart tick, so the loop and the paths into the alpha normalization
  start at the metric register; the four restart flops and their selects
  are gone. ``scripts/acs_retime_equivalence.sh`` now proves both
  directions for both restart resets (four proofs, 17 s) and failed on a
  copy that loads ``start_metrics`` in place of ``start_metrics_next``
  (all four proofs FAIL).
- Alpha normalization: the LLR unit forms all 16 differences of the four
  metrics, decides the winner from their signs as ``maximum4`` does (ties
  to the lower index) and selects each state's clamped difference from the
  winner; a term for no winner gives what ``maximum4``'s 0 gave.
  ``scripts/alpha_equivalence.sh`` proves the unit equal to the LLR unit of
  commit 4d37aff (Yosys ``equiv_simple``, 1,193 matched signals, under
  2 s) and failed on three copies: the no-winner term left out, the clamp
  at 256, and the win of a later state taken from the wrong sign.
- Window-start patch (``eco/window_start_rtl.patch``): the start-select
  flop is gone; the window's restart drives ``forward_start_metrics_next``
  directly, which the retimed ACS loads at the same tick. The revision has
  18 new flops in place of 19.

Sign-off's lock, design, bench, coverage and mutants items passed on the
new RTL, base and revision (survivor 3 as before, listed in the Testbench
document).

Without wires
-------------

The synthesized netlist at the slow corner with ideal clocks and no wires
(OpenSTA, ``constraints/func.sdc``), worst arrival per class:

=============================== ============ ============ ================
Path class                      4d37aff      Forward      Forward retimed
                                             retimed      and alpha
                                                          selected
=============================== ============ ============ ================
forward loop                    4.597 ns     4.550 ns     4.579 ns
``u_acs_fwd`` to ``u_llr_unit`` 5.678 ns     5.526 ns     6.376 ns *
backward loop                   4.324 ns     4.409 ns     4.341 ns
acquisition loop                4.612 ns     4.629 ns     4.493 ns
``u_bm_fwd`` to ``u_acs_fwd``   4.713 ns     5.072 ns     4.903 ns
=============================== ============ ============ ================

\* Without repair the win signals drive 32 loads each through one NOR
gate (2.44 ns of the 6.38 ns); placement buffers them. Without wires the
retimed forward ACS gains little, because its start metrics are constant
0 and its select was a single AND gate per bit.

Placements
----------

``make place THREADS=12`` from synthesis, each on its own build folder:

=============================== ========= ========== ========= ========= =========
Placement                       Worst     TNS (ns)   Forward   Acq.      Backward
                                (ns)                 loop      loop      loop
=============================== ========= ========== ========= ========= =========
f0487dd (run of record's flow)  -1.608    -107.065   -0.363    -0.297    -0.492
forward retimed only            -0.869    -48.579    -0.817    +0.063    +0.002
491aa4f (both changes)          -0.220    -6.999     +0.067    -0.023    +0.099
=============================== ========= ========== ========= ========= =========

- With both changes the alpha word paths leave the list. The worst paths
  (-0.22 ns) run from the forward branch metric ``u_bm_fwd.gamma`` into the
  forward ACS's metric register, through the candidate add, the compare and
  the select; then the forward, backward and acquisition loops down to
  about -0.1 ns.
- The forward loop of the second row (-0.817 ns) is 0.45 ns worse than the
  first row's, within the spread that repairs give between placements
  (run record ACS boxes clear of the pin rows, section Placement variants);
  the second row was not taken on alone.
- Placement repair of 491aa4f: -1.288 ns before repair, -0.069 ns after
  the first pass and 0 after the second, on repair's own estimate; the flow's
  report above is on the stage's calibrated wire load.

First pass of commit c3ed752 (stopped at global route)
------------------------------------------------------

``make signoff THREADS=12`` in a clean clone of commit c3ed752, whose
placement repeated the table's last row to the digit. Setup at the slow
corner, hold at the fast corner, each on the stage's own report:

=============================== ========== =========== ============
Stage                           Setup (ns) TNS (ns)    Hold (ns)
=============================== ========== =========== ============
placement                       -0.220     -6.999      not run
tree, repaired (repair's own    -0.324     n/a         +0.040
estimate)
tree, repaired (stage report)   -1.075     -61.768     +0.040
global route, before hold       -1.307     -161.405    -0.388
repair
global route, after hold repair -2.652     -221.932    -0.048
and antennas
=============================== ========== =========== ============

- After the tree (stage report) the worst path is the matched filter's
  ``f1_phase`` to ``f2_product`` (-1.08 ns), the class that the routed
  ECO's useful-skew step closed on the earlier run of record. The same
  point of the f0487dd build read -1.108 ns on repair's estimate, against
  -0.324 ns here.
- The global route's hold repair put six ``dlygate4sd3`` cells (0.63 to
  0.77 ns each) on a path from ``u_acs_fwd.metric_state[25]`` to
  ``u_llr_unit.alpha_word[22]``, two of them on the metric register's
  output. ``alpha_word`` hung on a leaf 0.80 ns late (``USEFUL_SKEW``),
  which suited the old normalization, whose shortest paths were long; the
  selected differences have short paths (the no-winner term, the
  differences of equal states), so hold needed delay there, and the cells
  sat on the long paths as well.
- Before the hold repair the worst path ran from ``u_bm_acq.gamma`` into
  the acquisition ACS (-1.31 ns), with a hold delay cell from the tree
  stage's repair on the gamma register's output: the acquisition ACS's
  gated branch arrives about 0.85 ns after the register mean (its
  restart flops' early leaf hangs at the gate's output, 4.41 ns against a
  target of 3.23 ns), so gamma's short paths into it needed hold delay.
  This is not changed yet.
- Detailed routing had started by the flow; the run was stopped there,
  since global route was 2.65 ns short. Commit 33b170a hangs
  ``alpha_word`` on the free tree again, and the flow reruns from the tree.

Second pass, commit 33b170a (stopped at global route)
-----------------------------------------------------

The same clean clone, pulled to commit 33b170a, from the tree on (the
placement is the first pass's, whose stamp matched):

=============================== ========== =========== ============
Stage                           Setup (ns) TNS (ns)    Hold (ns)
=============================== ========== =========== ============
tree, repaired (stage report)   -0.711     -47.178     +0.040
global route, before hold       -1.314     -161.915    -0.455
repair
global route, at the end        -1.314     -168.149    -0.257
=============================== ========== =========== ============

- The delay cells on the ``alpha_word`` paths are gone, and the tree reads
  0.36 ns better than the first pass's.
- The worst global-route path runs from ``u_bm_acq.gamma[77]`` into
  ``u_acs_acq.metric_state[15]`` (-1.31 ns). It starts with a hold delay
  cell from the tree stage's repair (0.76 ns) on the gamma register's
  output, and its capture clock arrives 0.53 ns before its launch clock.
- The run was stopped there, since global route was 1.3 ns short; the
  earlier full pass (relH) read -0.913 ns at this point.

Clock arrivals on the two estimates
-----------------------------------

Clock arrival at the registers' clock pins, slow corner, mean over each
group (ns), on the global-route database of the second pass with its tree
cells held. "Placement" is the estimate with which the tree stage repairs
(``flow/wire_rc.tcl``, the platform's clock wire values); "global route" is
a new global route of the same database with the stage's layer
adjustments; the two right columns are the placement estimate with the
clock nets' wire values taken from one layer (``set_wire_rc -clock
-layer``):

=============================== ========= ========= ========= =========
Group                           Placement Global    Metal3    Metal5
                                          route
=============================== ========= ========= ========= =========
``u_bm_fwd.gamma``              3.837     3.448     3.461     3.010
``u_acs_fwd.metric_state``      3.780     3.186     3.394     2.933
``u_bm_acq.gamma``              4.286     3.440     3.711     3.076
``u_acs_acq.metric_state``      4.914     3.416     4.109     3.183
``u_bm_bwd.gamma``              3.635     3.278     3.247     2.786
``u_acs_bwd.metric_state``      3.656     3.289     3.262     2.800
``u_llr_unit.alpha_word``       3.785     3.606     3.402     2.944
matched filter ``f2_product``   3.768     3.282     3.395     2.959
=============================== ========= ========= ========= =========

- On the placement estimate the acquisition ACS is clocked 0.63 ns after
  its gamma registers; on global routing 0.02 ns before them. Its gate is
  fed round the end of a macro strip (``clkbuf_corner_1`` and
  ``clkbuf_split_106``, which the tree stage logs as 1,473 um round the
  strip), and on the platform's clock wire values (2.49 ohm/um) its
  registers read 1.5 ns later than on global routing, against 0.2 to
  0.85 ns for the other groups.
  The tree stage's hold repair therefore puts delay cells on paths that
  need none once routed, and they and the real skew land on setup.
- With the clock nets estimated on Metal5 the skews between the groups come
  within about 0.15 ns of global routing's (acquisition +0.11 against
  -0.02 ns, forward -0.08 against -0.26 ns), while every arrival reads
  about 0.35 ns early. Metal3 leaves the acquisition branch 0.4 ns late.
- The tree itself is balanced on the same estimate (``flow/cts.tcl``, the
  leaves' targets), so its leaves are off by the same amounts; only the
  repair step was tried with the Metal5 values (next section).

Tree repair with the clock nets on Metal5 (stopped at global route)
-------------------------------------------------------------------

``flow/cts_repair.tcl`` with ``set_wire_rc -clock -layer Metal5`` after the
wire values, run by hand on the second pass's tree (``cts/tree.odb``,
THREADS 12), then ``flow/grt.tcl`` on its result; the tree itself is the
second pass's, balanced on the platform's clock values. The flow takes
the line with this section.

=============================== ========== =========== ============ =========
Stage                           Setup (ns) TNS (ns)    Hold (ns)    Hold
                                                                    cells
=============================== ========== =========== ============ =========
tree, repaired (its estimate)   -0.970     -32.835     +0.039       435
global route, before hold       -1.156     -90.041     -0.370
repair
global route, at the end        -1.193     -99.549     +0.040
second pass at the end, for     -1.314     -168.149    -0.257       562 (tree)
comparison
=============================== ========== =========== ============ =========

- TNS at global route fell by 41% and hold is met there, with 127 hold
  cells fewer from the tree stage. The worst slack moved by 0.12 ns only.
- The worst path now runs from ``u_bm_fwd.gamma[1]`` (clock at 3.92 ns,
  through ``clkbuf_split_104``, a driver the tree stage adds round a macro
  strip) into ``u_acs_fwd.metric_state[0]`` (clock at 2.87 ns): the capture
  is 1.05 ns ahead of the launch. On global routing the forward gamma
  registers' clocks spread from 3.23 to 3.92 ns and the forward metric
  register's from 3.17 to 3.19 ns (table above). The tree's leaves were
  balanced on the platform's clock values, so this skew comes from the tree
  stage itself; the next change is to balance the tree on the same clock
  estimate (``flow/cts.tcl``), which needs a tree run of about 75 minutes
  and was not made here.
