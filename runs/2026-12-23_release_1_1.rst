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
