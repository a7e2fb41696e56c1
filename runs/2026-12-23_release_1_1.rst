Release 1.1: spare cells in the base, the window-start revision in metal only
=============================================================================

Slack figures are at the slow corner (1.08 V, 125 C) with 5% derates; hold
at the fast corner. Each stage reads its own parasitics, as in the run
record of release 1.0 (Clock tree on the Metal5 clock estimate, and the run
of record of commit 2d71d77).

Why the rebuild of release 1.0 routed differently
-------------------------------------------------

A rebuild of commit 3ba4c39 from an empty build folder at ``THREADS=12``
repeated synthesis, placement (-0.220 ns), the tree (-0.558 ns) and global
route (-0.450 ns) of the run of record, but its detailed route read
-0.186 ns (TNS -1.362, hold -0.034 ns) against the record's -0.175 ns
(-1.276, -0.036), and sign-off +0.168 ns against +0.181 ns. We reran each
stage of release 1.0 from the run of record's own input database, at
``THREADS=12``, and compared the outputs byte for byte:

=============================== ============================== ==========
Stage                           Input                          Output
=============================== ============================== ==========
floorplan, power grid           synthesis of the record        identical
global placement                power grid of the record       identical
placement (repair, legalize)    global placement of the record identical
tree (``flow/cts.tcl``)         placement of the record        differs
global route                    tree of the record             identical
detailed route, antennas, fill  global route of the record     identical
extraction (routed ECO's SPEF)  detailed route of the record   identical
=============================== ============================== ==========

The tree stage built its port leaves from other registers: its leaf report
gave ``clkbuf_port_0`` 7 sinks from ``clkbuf_3_3__f_u_input_stage.data_clk_copy_1``
where the record's had 8 from ``clkbuf_3_2__f_u_input_stage.data_clk``, and
every port leaf after it changed. The stage grouped the port registers in
the order of ``lsort -unique`` over their database handles, whose text
holds the object's address, so the order changed from run to run. The
same held for the emptied clock nets that the leaf edits remove and for the
chain ends of the routed ECO. Placement and tree figures at the stage's end
can still agree, since the leaves hold the same kind of registers, but the
routes that follow differ.

Fix (commit 6c913c1): those lists are ordered by name (``by_name`` in
``flow/clock_leaves.tcl``). Every stage's digest now also holds the inputs
that lie outside the repository: the kit's LEF and Liberty views, the
platform's ``setRC.tcl`` and extraction rules, ``/opt/signoff/sdc.tcl``
(which the SDC and the tree stage source) and the versions of Yosys and
OpenROAD (commit d6a95e6).

The release run of record repeats this: its tree and global-route
databases are byte-identical with those of a scratch run of the same flow
from a copied placement (md5 2b9a1236 and de26b3d3), and its placement with
that of the development build (a9e8266d).

Spare cells at placement and global route
-----------------------------------------

Against release 1.0 (placement -0.220 ns, TNS -6.999; forward loop
+0.067 ns; global route -0.450 ns, TNS -37.142):

=============================== ========== ========= ============
Run (ideal clocks at placement) WNS (ns)   TNS (ns)  Forward loop
=============================== ========== ========= ============
three-row ACS pools (16)        -0.214     -5.969    -0.085
one ACS pool only               -0.255     -5.353    -0.001
one-row pools everywhere        -0.265     -7.697    +0.037
plan of commit d6a95e6 (32)     -0.264     -7.175    -0.087
=============================== ========== ========= ============

The spread between these runs is about the size of the differences, so
the forward loop's loss at placement is not clearly the pools'. At global
route the plan read -0.475 ns (TNS -40.727), 0.025 ns below release 1.0,
once the tree stage's repair took its rebuffer chains out until none was
left (commit d096d46). Without that, a 33-cell chain on a matched-filter
path gave -0.964 ns at global route and -1.136 ns after routing.

Clock-pin slew
--------------

The tree stage's slew check (commit f35cf53) put 7 leaf buffers in and
sized no driver. On the final layout of the run of record the worst flop
clock pin reads 0.139 ns at the slow corner and none is over 0.15 ns
(``scripts/clock_groups.tcl``), against 0.174 ns on release 1.0.

Run of record
-------------

``make signoff THREADS=12`` in a clean clone from an empty build folder,
started at commit d096d46. Before its revision stage began, the checkout
was moved to commit a480fe5, which changes only ``flow/eco_metal.tcl`` and
``flow/eco_window_patch.tcl`` (read by the revision's stages alone, whose
digests hold them), so every stage ran the files of a480fe5.

    SIGNOFF PASS leie_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================== ============ ============
Figure                          Release 1.0  Release 1.1
=============================== ============ ============
setup, slow corner              +0.181 ns    +0.141 ns
hold, fast corner               +0.063 ns    +0.068 ns
cell area                       729,284 um2  740,157 um2
power (workload)                121.97 mW    123.62 mW
IR drop                         0.069%       0.075%
clock skew (sign-off)           0.623 ns     0.707 ns
=============================== ============ ============

So the spares cost 0.040 ns of setup, 10,873 um2 of cell area (1.5%) and
1.65 mW. Own checks: all passed but ``clock_groups``, which found the
reserved leaf ``clkbuf_eco_acs_west`` at +0.236 ns and the port register
``u_output_stage.llr_valid_reg`` at +0.226 ns at the slow corner, against
the 0.214 ns window.

The revision's stage patched the base, matched the new netlist at every
endpoint and used 138 spares (18 flops) with nothing added, moved, resized
or removed, but its routing left one new antenna net (``net20929``) after
the spare-diode rounds and stopped, so no revision database, view or
sign-off was made in this run.

The metal-only revision
-----------------------

On the routed base of commit f35cf53 (development build) the revision
passed ``scripts/eco_count.py --metal-only`` every time; its setup at the
flow's final extraction was:

=============================== ========== =========
Assignment                      WNS (ns)   TNS (ns)
=============================== ========== =========
nearest pairs first             -1.468     -6.912
stand-in gates with a tied pin  -0.558     -2.185
most critical gates first       -0.514     -2.416
=============================== ========== =========

The worst path ends at a forward metric flop: the base's ``nor3`` now feeds
an inverter and two nand2 (or their a21oi stand-ins) from the ACS pools,
0.75 ns where the base had one gate. Each ACS pool holds one nand2 and one
inverter for up to two metric flops, so the change runs out of them. These
three attempts stand as the pending row; the next base plan needs about
four nand2 and two inverters per ACS pool. The views of the base were
built from the run of record (``make views-base``, manifest naming commit
a480fe5); the revision's were not.
