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
