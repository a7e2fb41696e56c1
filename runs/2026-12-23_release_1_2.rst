Release 1.2: the timing seed keeps t_freq, and make signoff fails on OPEN
=========================================================================

Slack figures are at the slow corner (1.08 V, 125 C) with 5% derates; hold
at the fast corner. The flow and its settings are those of release 1.1.

Cause and fix
-------------

A TIMING_SEED load cleared the timing-loop integrator ``t_freq`` in
``sync_loop``. The Arithmetic Specification (sections Loop filters and
Timing NCO) and the Interface Specification (section Configuration
crossing) let nothing but a core reset clear it, so a loop turned off with
a seed write must go on stepping at the learned rate. With ``t_freq`` at 0
every step took four samples and the decisions drifted off the symbols. The
register now keeps its value at the load (commit 47a7661). The acquire run
of the testbench goes on with the timing_seed case (commit 30df733), which
locks both loops on a +300 ppm signal, writes CTRL 0x01 and TIMING_SEED
0x2CE4 in a pause and checks the exact LLR stream, the bits and the status.
On the RTL of the commit before the fix it fails:

    fail run/test=acquire: BENCH FAIL at 114614.8 ns: cycle 4337, LLR pair 2980: llr_data 0xd33, expected 0xcb2

and on the fixed RTL it passes (``signoff run signoff/leie_demod.toml --only
design,bench`` on a clone with the old ``rtl/sync_loop.sv``, and the run of
record below).

The Makefile's own-check list wrote ``pass`` for any exit status 0, so a
``signoff run`` whose verdict was SIGNOFF OPEN read as passed and ``make
signoff`` could exit 0 on a block that was not signed off.
``scripts/signoff_verdict.py`` now gives a sign-off run ``pass`` only on a
SIGNOFF PASS verdict and ``OPEN`` on SIGNOFF OPEN, and the target fails
unless every line reads ``pass`` (commit 47a7661). ``make verdict-test``,
part of ``make ci``, runs it on the logs of ``tests/cases/verdict``; with
OPEN counted as a pass it fails (``verdict open.log exit 0: pass, expected
OPEN``).

Two more faults showed up in the development run and were fixed between its
first two ``make signoff`` calls:

- The floorplan check cut the forward ACS metric register into groups again
  on the checked database and matched them to the pools by index. Placement
  moves the metric flops after the pools are placed, and on this placement
  the second cut gave other groups: a flop stood 92.6 um from the pool of
  its index (limit 40 um). The check now assigns the flops to the pools, at
  most two a pool, with the farthest pair as near as it can be. Every flop
  then has a pool within 29.2 um, on the placed and on the final database
  (commit e7fdd05). ``tests/cases/spare_faults.py acs`` now moves every pool
  within 45 um of one metric flop, and the check fails on it (80.4 um).
- The revision's stage stopped because one repair buffer (``sg13g2_buf_8``)
  found no free spare of its master. Such a buffer now takes a weaker
  spare buffer, behind every other choice, and sign-off judges the slew
  and load (commit e7fdd05).

Run of record
-------------

The run of record is one call of ``make signoff THREADS=12`` in a clean
clone of commit 2b39333 from an empty build folder (1 h 20 min). Its
synthesis, placement, tree, global-route and both final databases are
byte-identical with those of the development run below, and its list,
verdicts and ``runs/signoff.csv`` are the same::

    loop_cycles pass, reset_x pass, acs_equivalence pass, acs_retime_equivalence pass,
    alpha_equivalence pass, scan_shift pass, floorplan pass, clock_groups pass,
    trunk_current pass, signoff_base pass, eco_scan_shift pass, eco_floorplan FAIL,
    eco_count pass, signoff_eco OPEN
    make: *** [Makefile:255: signoff] Error 1

The development run was ``make signoff THREADS=12`` in a clean clone from an
empty build folder, started at commit 47a7661. The checkout moved to commit b1e2ab3 and then
30df733 while the layout stages ran. Those commits change documents, the
model, the testbench and ``flow/eco_metal.tcl``, which no base stage reads,
so every base stage ran the files it would have run at 30df733. That first
call built the base to GDS, passed sign-off and every own check but the
floorplan check, and stopped in the revision's stage. The checkout then
moved to e7fdd05 and ``make signoff THREADS=12`` ran again. Every base stage
matched its stamp and was kept, the own checks and the base's sign-off ran
again, and the revision's stages ran from its ECO. A third call at commit
6f1004f, which changes only the pending list, kept every stage of both
revisions and ran the own checks and both sign-off runs again, with the
same list as the run of record. The figures below hold for both::

    SIGNOFF PASS leie_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================== ============= =============== ============= ==========
Stage                           WNS (ns)      TNS (ns)        Hold (ns)     Release 1.1
=============================== ============= =============== ============= ==========
placement (ideal clocks)        -0.120        -1.420          not run       n/a
clock tree                      -0.356        -11.076         +0.041        -0.647
global route                    -0.510        -37.049         +0.040        -0.475
routed, extracted               +0.039        0               -0.207        -0.233
final (routed ECO)              +0.039        0               +0.044        -0.069
sign-off                        +0.203        0               +0.065        +0.141
=============================== ============= =============== ============= ==========

=============================== ============ ============
Figure                          Release 1.1  Release 1.2
=============================== ============ ============
setup, slow corner              +0.141 ns    +0.203 ns
hold, fast corner               +0.068 ns    +0.065 ns
cell area                       740,157 um2  740,863 um2
power (workload)                123.62 mW    123.48 mW
IR drop                         0.075%       0.071%
clock skew (sign-off)           0.707 ns     0.957 ns
=============================== ============ ============

Every own check of the base passed, ``clock_groups`` among them (worst port
register offset -0.128 ns against the 0.214 ns window, worst flop clock-pin
slew 0.065 ns at the slow corner), so the miss of release 1.1 on that check
did not recur on this layout.

The window-start revision
-------------------------

The revision's stage patched the base with 157 spare cells (18 flops, two
spare diodes), matched the new netlist at every changed endpoint and left no
new antenna net. ``scripts/eco_count.py --metal-only`` passes: nothing was
added, moved, resized or removed. Two repair buffers asked for a buf_8
and took a spare buf_4, and repair buffers came from spares up to 957 um
away (``eco_metal.rpt``, whose distance column adds the 500 um cost of a
weaker buffer).

    SIGNOFF OPEN leie_demod_eco (not signed off): 28 passed; open: rtl, slack; not applicable: rebuilt, levels, faults, record

=============================== ================================
Figure                          Revision
=============================== ================================
setup, slow corner              -1.838 ns (2 of 6,926 endpoints)
hold, fast corner               +0.065 ns
power (workload)                123.61 mW
cells added, moved              0, 0
=============================== ================================

The worst path runs from ``u_bm_fwd.gamma[11]`` to
``u_acs_fwd.metric_state[22]``. Its last stages are an inverter from
``acs_fwd_21``, an a22oi from the ``ring_write`` pool, two buf_8 from the
channel clusters and three gates from ``acs_fwd_28`` (flow's final
extraction)::

     0.57    8.99 ^ spare_acs_fwd_21_1/Y (sg13g2_inv_1)
     0.66    9.65 v spare_ring_write_19/Y (sg13g2_a22oi_1)
     0.39   10.05 v spare_c2_east_12/X (sg13g2_buf_8)
     0.31   10.36 v spare_c3_east_12/X (sg13g2_buf_8)
    -2.02   slack (VIOLATED)

The ACS pools hold one nand2 and one inverter each, and they were placed
where the metric flops stood after global placement. Placement then moved
the flops (the pool of ``acs_fwd_21`` is 88.6 um from the nearest metric
flop), so the revision took gates from far pools. The same loop's box grew
to 797 x 465 um, and the revision's floorplan check fails on it. This is
release 1.1's cause, made worse by the new placement. The fix belongs in the
base's spare plan (more nand2 and inverters per ACS pool, placed after the
flops are legalized) and was not made in this release.

Sign-off's rtl check finds 36 registers of ``u_llr_unit.transition`` in
the revision's RTL different and 36 registers of the final netlist without a
partner. The base's synthesis names words 1 to 3 of that array
``transition[0][12]`` to ``transition[0][47]``, and the revision's own
synthesis, on the spares' masters, names them ``transition[1][0]`` to
``transition[3][11]`` as the RTL does (``build/*/synth/leie_demod.v``). The
metal-only revision keeps the base's cells and names, and sign-off pairs
registers by name. On the revision's final layout the data cones of all
192 ``transition`` registers, and the clock gate's enable cone of
``transition[1][0]``, are cell for cell and net for net the base's (read
with a script of the session, not kept in the flow), and the base passes the same check against the same
``llr_unit.sv``. So the item is one of names, as far as these cones show,
but the ECO does not rename the base's registers, and the item stands in the
pending list.

What was not done
-----------------

The revision's spare plan was not changed, so its setup, rtl and floorplan
items stay open. Hand-off views were built for both revisions from this
run (``make views``, in a separate clone at commit e7fdd05); the revision's
views carry its open items. ``signoff run --release`` ran on the base only,
on the development run's build folder at commit 6f1004f::

    SIGNOFF PASS leie_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
