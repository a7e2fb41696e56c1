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
