ACS boxes clear of the pin rows, and pin-row buffers
====================================================

On the run of record's layout (commit 9518f86) the backward ACS's worst loop
path, ``g_current[0].restart`` to ``metric_state[0]`` (-0.478 ns at
sign-off), ran from x 1,047 um west to 483 um and back east to 1,247 um:
the adder's carry chain alone spread over 400 um, and 14 of its 40 stages
were repair buffers (2.5 ns of its 7.3 ns). Its box of 821 x 225 um at
0.40 reached into the pin-row fence of ``u_ring_bwd_*`` along the south side
of channel C1, and the fences are exclusive, so legalization pushed the
cells mapped there out. The same run left slews on ten SRAM inputs and a
load on one capture flop's output (run record "Pin-row screen routed, chain
ends and delay cells in the routed ECO"). Slack figures are at the slow
corner.

Placement variants
------------------

Each variant ran ``flow/place.tcl`` (THREADS 4) on passD's global placement
(``place/global.odb`` of the run of record's build), with a scratch
``flow/config.tcl`` and ``flow/clusters.tcl``; passD is the flow's own
placement of that database (THREADS 8). The loop columns are
``place/acs_loops.rpt``; the probe is a global route of the placed database
with the stage's layer adjustments and no timing
(``scripts/grt_probe.tcl``).

======= ============================== ========== ========== ========== ========= ========== ===============================
Run     Boxes                          Forward    Acq.       Backward   Worst     TNS (ns)   Global route probe
======= ============================== ========== ========== ========== ========= ========== ===============================
passD   0.40, into the fences          -1.239     -0.534     -0.856     -1.239    -142.006   0 overflow, no extra iteration
v1      backward 0.55, into fences     -0.366     -0.067     -0.738     -1.323    -79.700    overflow left after 39 extra
                                                                                             iterations, stopped
v2      backward 0.70, into fences     -0.722     -0.534     -1.514     -1.694    -164.514   not run
v3      all 0.55, into the fences      -0.887     -0.165     -0.779     -1.628    -119.388   overflow left after 38 extra
                                                                                             iterations, stopped
v4      all 0.55, clear of the fences  -0.725     -0.259     -0.363     -0.968    -86.248    0 overflow (demand 366,827
                                                                                             against passD's 377,858)
v5      v1 with pin-row buffers        -0.951     -0.271     -1.052     -1.289    -137.987   not run
v6      v4 with pin-row buffers        -0.725     -0.259     -0.363     -0.968    -85.330    0 overflow (demand 366,489)
======= ============================== ========== ========== ========== ========= ========== ===============================

- Boxes clear of the fences: forward 805 x 133 um (C2 has fences on both
  sides), acquisition 638 x 183 um, backward 750 x 179 um. Into the fences
  at 0.55: 655 x 225, 701 x 229 and 597 x 225 um.
- v1 and v5 have the same boxes and differ by 0.3 ns on the backward loop
  and 0.6 ns on the forward one: the 268 pin-row buffers changed the course
  of the repairs. Differences below about 0.4 ns at placement are within
  that spread. The backward loop's gain of 0.5 ns in v4 and v6, and the
  probe's overflow in v1 and v3, are beyond it.
- The worst endpoint in v1 to v6 is ``u_llr_unit.alpha_word``, on paths
  from the forward ACS's restart flops through its logic between x 1,090
  and 1,770 um in C2.
- v6 inserted 51 buffers after capture flops and 217 in front of SRAM
  inputs, with the same loop figures as v4.

v6 went into the flow (commit 8319c5c): ``ACS_CLUSTER_DENSITY`` 0.55, boxes
ending at the pin-row fences, and ``pin_row_buffers``.

Full pass of the flow (relH)
----------------------------

``make layout THREADS=12`` in a clean clone of commit 8319c5c, every stage
from synthesis. Its placement repeated v6 to the last digit (global
placement at THREADS 12 and the scan stitch of commit c3827aa). Setup at the
slow corner, hold at the fast corner, each on its stage's own parasitics:

=============================== ========== =========== ============ =========
Stage                           Setup (ns) TNS (ns)    Hold (ns)    Time
=============================== ========== =========== ============ =========
placement                       -0.968     -85.330     not run      20 min
tree, repaired                  -0.692     -49.859     +0.024       87 min
global route (0 overflow)       -0.913     -116.393    -0.029       13 min
detailed route, scaled OpenRCX  -0.897     -15.157     -0.017       27 min
routed ECO (estimate before     -0.455     -11.891     +0.050       27 min
routing)
final, scaled OpenRCX           -0.472     -13.594     +0.032       1 min
=============================== ========== =========== ============ =========

- The detailed router went 96, 83, ..., 0 violations. The routed ECO moved
  or resized 59 cells and added 264 (eco.rpt), hung five gated branches
  later for setup (one of them from ``clkbuf_delay_eco_acs_west_1``, a
  delay buffer of a reserved ECO leaf, as in orders S and S2), mended no
  chain end and moved 2 delay cells to their SRAM pin's row.
- The matched filter's ``f2_product`` to ``f3_low`` paths, worst on the
  run of record, no longer fail. On the final extraction (OpenSTA, slow
  corner) 91 endpoints fail, by the units of their start and end
  registers:

=============================== =============================== ========= ========= ==========
From                            To                              Endpoints Worst     TNS
=============================== =============================== ========= ========= ==========
``u_acs_bwd``                   ``u_acs_bwd``                   24        -0.472 ns -5.66 ns
``u_acs_bwd``                   ``u_llr_unit``                  7         -0.416 ns -1.31 ns
``u_acs_fwd``                   ``u_llr_unit``                  30        -0.281 ns -4.64 ns
``u_acs_fwd``                   ``u_acs_fwd``                   16        -0.259 ns -1.28 ns
``u_bm_fwd``                    ``u_acs_fwd``                   14        -0.135 ns -0.71 ns
=============================== =============================== ========= ========= ==========

Retimed backward ACS (commit aeb3167, no layout yet)
----------------------------------------------------

Both backward classes above start at a restart flop or pass its select. The
retimed form (Plan, section Add-compare-select) moves the select to the
metric register's input. The patch of that commit is kept here as
``2026-12-22_acs_retime.patch`` (``git format-patch``), so that the figures
below can be made again on commit 0a3c2f1. Measured on the whole
synthesized netlist at the slow corner with ideal clocks and no wires
(OpenSTA, ``constraints/func.sdc``), and on a placement of it
(``make place THREADS=4``) against relH's:

=============================== ============ ============ ============ ============
Path class                      No wires,    No wires,    Placed,      Placed,
                                0a3c2f1      retimed      relH         retimed
=============================== ============ ============ ============ ============
backward loop (arrival)         5.068 ns     4.324 ns     -0.363 ns    -0.492 ns
``u_acs_bwd`` to ``u_llr_unit`` 4.889 ns     3.530 ns     -0.353 ns    -0.241 ns
hand-off to ``u_llr_unit``      in the       gone         -0.228 ns    none
                                select
forward loop                    4.807 ns     4.597 ns     -0.725 ns    -0.363 ns
``u_acs_fwd`` to ``u_llr_unit`` n/a          n/a          -0.968 ns    -1.608 ns
=============================== ============ ============ ============ ============

- Without wires the backward loop is 0.74 ns shorter and the paths into
  ``u_llr_unit`` 1.36 ns shorter; the forward and acquisition loops, whose
  RTL is unchanged, moved by 0.2 ns with the new synthesis.
- At placement the differences, including those of the unchanged forward
  unit (0.36 and 0.64 ns), are within the spread that the repairs give
  (section Placement variants), so placement neither shows nor rules out
  the gain. The retimed form has 52 flops fewer (3,186) and 31 logic cells
  more (36,112).
- ``scripts/acs_retime_equivalence.sh`` proves the two forms equal from the
  first restart tick after a reset (k-induction, both restart resets) and
  fails on a copy that loads ``start_metrics`` and on one with the restart
  inverted. The base form is still proved equal to the frozen ACS
  (``scripts/acs_equivalence.sh``, the reference given the new unread
  input). On the retimed RTL sign-off's lock, design, bench (16 of 16),
  coverage and mutants items passed (one survivor, number 3), and the
  revision's design, bench, coverage and mutants items passed.
- Not run: any layout of the retimed RTL; gate-level simulation of it.
