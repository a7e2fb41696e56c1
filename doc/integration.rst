Leie-DEMOD Integration Notes
============================

Leie-DEMOD is delivered as one hard block, ``leie_demod``, with eight SRAM
macros inside. It takes DDC samples on its west edge, gives LLRs to the frame
synchronizer on its east edge, and has its APB, clocks, resets and test ports
on the south edge. The core is a 1.5 to 1 rectangle with the long side
east-west, fixed at RTL freeze: the core is 1,885.92 by 1,254.96 um and the
die 1,916.16 by 1,277.64 um (2.448 mm2). The core's south-west corner is at
14.88, 11.34 um in the die. Coordinates below are in the die, as the LEF
abstract gives them.

The layout figures in these notes come from the run of record, ``make
signoff THREADS=12`` in a clean checkout of commit 2d71d77 (run record
Clock tree on the Metal5 clock estimate, and the run of record of commit
2d71d77), and from ``make views-base`` and ``make views-eco`` run before it
in the same checkout. Each figure names the run that made it.

The block is hardened flat as one level, so the flat timing that a
hierarchy would need is the block's own sign-off timing. There is no
partition timing view to merge.

Pins
----

====== ======= ======= ================ ====================================================
Edge   Layer   Pitch   Pin centres      Pins, in order
====== ======= ======= ================ ====================================================
west   Metal3  8.4 um  y 370.0 to       ``ddc_valid``, ``ddc_data[0]`` to ``ddc_data[63]``,
                       907.6 um         south to north
east   Metal3  8.4 um  y 214.6 to       ``llr_valid``, ``llr_data[0]`` to ``llr_data[11]``,
                       315.4 um         south to north
south  Metal2  4.32 um x 34.6 to        ``paddr``, ``psel``, ``penable``, ``pwrite``,
                       462.2 um         ``pwdata``, ``prdata``, ``pready``, ``pslverr``,
                                        ``apb_clk``, ``apb_rst_n``, ``clk``, ``rst_n``,
                                        ``frame_start``, ``test_mode``, ``scan_en``,
                                        ``scan_in``, ``scan_out``, west to east
north                                   none
====== ======= ======= ================ ====================================================

Buses run from bit 0 in the order given. Every signal pin is a rectangle
0.2 um wide that reaches 1 um into the block from the die edge. The ``llr_*``
pins sit beside the output stage at the height of its channel, and the south
pins sit under the west band because a macro strip reaches the south edge
east of it. The table was read from the final database of the base layout
of commit 1190d67; the pins do not move after floorplan, and the LEF view of
the run of record's layout passed the same edge check (178 signal pins on
their edges, 2 supply pins). Pins are placed at floorplan and do not move after it, and the
window-start revision keeps them.

Clocks and resets
-----------------

=========== ========= ========== =========================
Pin         Operation Scan shift Reset
=========== ========= ========== =========================
``clk``     140 MHz   25 MHz     ``rst_n``, active low
``apb_clk`` 50 MHz    25 MHz     ``apb_rst_n``, active low
=========== ========= ========== =========================

The two clocks are asynchronous, and the block assumes no phase or frequency
relation between them. Each reset may be asserted at any time without a
clock, and it is released inside the block through a two-flop synchronizer
on its own clock, so the chip needs no reset synchronizer of its own for the
block. Either reset may be applied alone while the other domain runs, and
the outcome is given in the Interface Specification, section Resets. In
``test_mode`` the synchronizers are bypassed and the reset pins act
directly.

Either clock may stop while the other runs. While ``apb_clk`` is stopped no
transfer is made. The core keeps its configuration and its LLR stream, but
after a core reset it holds no configuration, and drops every sample, until
``apb_clk`` runs again and the first transfer completes.

Only ``config_cdc`` carries signals between the domains. Every crossing ends
on a two-flop synchronizer or on a held bus that a synchronized request
qualifies (Clock-domain crossings). Inside the block every path from one
clock to the other, and from each reset pin to its synchronizers, is bounded
by one core period (7.142 ns) with no hold check. With the Liberty models
these paths are inside the block and the chip sees none of them. A chip
that times the block flat, with its netlist and SPEF, must keep these
bounds from the block's SDC view rather than cut the clock pair with a false
path, because a false path would drop the bound on the crossings.

Port timing
-----------

The block is signed off with the following share of each cycle left to the
chip. The delays count from the mean arrival of the clock at the block's
registers, and the SDC views name the register nearest that mean as the
reference pin of each delay.

=================================== ============ ==================================
Ports                               Clock        Outside the block
=================================== ============ ==================================
``ddc_valid``, ``ddc_data``         ``clk``      3.2 ns input delay
``frame_start``                     ``clk``      3.6 ns input delay
``llr_valid``, ``llr_data``         ``clk``      2.9 ns output delay
APB                                 ``apb_clk``  10 ns input and output delay
test ports                          own clock    25% of the period in each mode
=================================== ============ ==================================

Inputs are assumed to be driven by ``sg13g2_buf_4`` or stronger, and outputs
to see no more than 20 fF. Each input goes straight to a register at the pin,
and each output comes straight from one.

The clock latency inside the block is given by each Liberty model at its
corner. Each clock pin (``clk``, ``apb_clk``) has a ``min_clock_tree_path``
and a ``max_clock_tree_path`` arc, whose rise values are the earliest and
the latest arrival of the clock's rising edge at a register or SRAM of the
block. The setup and hold values at the inputs and the clock-to-output
delays already include this latency. The views made from the final
databases of the run of record (commit 2d71d77) give these rise values, the
first entry of each arc's table:

=========== ======== ============== ============ ============== ============
Clock       Corner   Base earliest  Base latest  ECO earliest   ECO latest
                     (ns)           (ns)         (ns)           (ns)
=========== ======== ============== ============ ============== ============
``clk``     slow     1.588          2.750        1.570          2.750
``clk``     typical  1.040          1.809        1.027          1.809
``clk``     fast     0.737          1.295        0.726          1.295
``apb_clk`` slow     0.745          1.056        0.745          1.046
``apb_clk`` typical  0.478          0.672        0.478          0.666
``apb_clk`` fast     0.328          0.452        0.328          0.449
=========== ======== ============== ============ ============== ============

Each Liberty view is written in a session of its own with only its corner
loaded (``flow/views.mk``), so the fast view carries the fast corner's
clock-to-output.

Whether the models fold the SDC's 0.95 and 1.05 derates into these values
has not been checked on this layout, so the chip should compare them with
``report_clock_latency`` on the netlist and SPEF views before it adds its
own derates. These figures will change when the base layout is built
again, and the models of the delivered revision are the ones to use.

DDC
---

The DDC presents four complex samples in each ``clk`` cycle in which
``ddc_valid`` is high. The block has no backpressure and never stalls the
DDC. Gaps in ``ddc_valid`` are allowed anywhere and of any length. When the
transmitter runs fast, the symbol rate can exceed two per clock only where
``ddc_valid`` leaves gaps, so the DDC must leave them. Samples are dropped
after a core reset until the block holds its configuration, and a group that
finds the sample buffer full is dropped and sets ``STATUS.overflow``. The
sample format and these rules are in the Interface Specification, sections
Sample stream and Rate offsets and slips.

Frame synchronizer
------------------

The block drives ``llr_valid`` and two 6-bit LLRs on ``llr_data``, earlier
symbol in bits 5 to 0. There is no backpressure, so the frame synchronizer
must take a pair in every cycle in which ``llr_valid`` is high, and that can
be every cycle. A step's LLRs leave ``LLR_LATENCY`` (272) steps after it.
Gaps in ``ddc_valid`` come out as gaps in ``llr_valid``, and a timing slip adds
or removes one gap, but no LLR is lost or repeated. After a core reset
nothing is marked valid until the LLRs of the first step after the reset. The
sign convention is in the Arithmetic Specification, section LLRs, and the
timing in the Interface Specification, sections Sample stream and First
output.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``, and the macros' array
supply is joined to ``VDD`` inside. Its supply pins are its TopMetal1 straps,
which run north to south, 4 um wide, with a ``VDD`` strap every 50 um and a
``VSS`` strap 25 um from each. The straps are fed straight from the Metal1
rails, and Metal5 horizontal straps run only across the SRAM macros, where
they land on the macros' Metal4 supply pins. The plan had Metal5 straps
across the whole core, but the grid generator could not fit them beside the
channel routing, and Metal5 stays free for the east-west signals
(Implementation Flow, section Power grid).

TopMetal2 belongs to the chip, and the block has no shape on it. The chip
feeds the block where its TopMetal2 straps cross our TopMetal1 straps, with
TopVia2 on the crossings. For the IR drop we assume horizontal TopMetal2
straps, one ``VDD`` and one ``VSS`` every 100 um, with ``VDD`` at y = 25 um
in the die and ``VSS`` 50 um above it. Sign-off takes every crossing of
these straps with a block strap of the same net as a supply source. The
sources are generated by ``make power-sources`` into
``signoff/leie_demod.power.toml``. A coarser chip grid invalidates the
block's IR figure, which must then be rerun with the real pitch.

The specification's limit for static IR drop inside the block is 3% of the
supply on each rail (36 mV at 1.2 V). With the sources above, the run of
record (commit 2d71d77, run record Clock tree on the Metal5 clock estimate,
and the run of record of commit 2d71d77) found 0.069% (0.83 mV) on the
worse rail at 121.97 mW, so the block uses about 2.3% of its share.
The window-start revision's sign-off in the same run found 0.070%
(0.835 mV) at 122.13 mW. The drop in the chip's grid up to the crossings adds to the block's and must be
budgeted by the chip.

Keep-out
--------

A 120 by 120 um keep-out in the north-east corner of the core (x 1,780.8 to
1,900.8 um, y 1,146.3 to 1,266.3 um) is left for the chip's process and
temperature monitor. The block places no cells and no wires there on any
layer from Metal1 to TopMetal1, and the blockage runs on to the north and
east die edges (x 1,780.8 to 1,916.16 um, y 1,146.3 to 1,277.64 um), so
no strap or pin of the block lies between the monitor and the edge. The LEF
abstract leaves this area free of obstructions, so the chip can place the
monitor and reach it across the north or east edge.

Test
----

The block has full scan with eight chains, ``scan_in[n]`` to ``scan_out[n]``.
Chains 0 to 6 are on ``clk`` and chain 7 is on ``apb_clk``. For shift, drive
``test_mode`` and ``scan_en`` high and both clocks at 25 MHz. Capture is timed
as in operation. In operation both ``test_mode`` and ``scan_en`` must be low,
and ``test_mode`` must not change while the block runs. Every clock gate
takes ``scan_en`` on its test enable, so gated flops shift too. The SRAMs are
not on the chains, and their BIST ports are tied off inside, so the block
offers no memory test access at its pins.

Chain lengths follow from the delivered netlist. The shift simulation of
each final database traced these chains:

============================================= ============== ========= ======
Layout                                        Chains 0 to 6  Chain 7   Flops
============================================= ============== ========= ======
base, commit 2d71d77 (run of record)          414 to 418     260       3,182
window-start revision on it (same run)        418 to 425     262       3,200
============================================= ============== ========= ======

The revision's 18 new flops join the chains of their own clock. How the
chains are traced and shifted in simulation is described in Scan and Reset
Checks.

Hand-off views
--------------

Every revision is delivered with the views below, written from its own
final database. Those of the base revision go to ``build/leie_demod/views``
and those of the window-start revision to ``build/window_start/views``.

=============================== =========================================================
File                            Contents and how it is made
=============================== =========================================================
``leie_demod.gds``              full layout with the macros, a copy of ``make layout``'s GDS
``leie_demod.lef``              outline, pins, obstructions and supply pins, from
                                ``write_abstract_lef``
``leie_demod_<corner>.lib``     timing model of the functional mode, from
                                ``write_timing_model`` on that corner's SPEF
``leie_demod.v``                flat netlist without fill and supply pins, from
                                ``write_verilog``
``leie_demod_<corner>.spef``    parasitics from OpenRCX
``leie_demod_<mode>.sdc``       constraints of ``func`` and ``shift``, from ``write_sdc``
``views.txt``                   size and sha256 of each file, the database and its sha256,
                                and the flow's commit
=============================== =========================================================

The corners are ``slow`` (1.08 V, 125 C), ``typ`` (1.2 V, 25 C) and ``fast``
(1.32 V, -40 C). The SRAMs' fast view is at -55 C and is used with the
cells' -40 C view, as in the flow.

The views are made from final databases and GDS files that already exist.
``make layout`` and ``make eco-window`` build those, and the views targets
never do, because the layout stages' digests hold the thread count and a
views run at another ``THREADS`` would otherwise place and route the block
again. The make fragment ``flow/views.mk`` also runs alone and takes its
inputs from variables::

    make views-base THREADS=4
    make views-eco THREADS=4
    make -f flow/views.mk views VIEWS_DB=<final database> VIEWS_OUT=<folder> THREADS=4

``VIEWS_GDS`` defaults to the ``.gds`` beside the database. The scripts are
``flow/views_*.tcl``, and logs and working files go to ``work/`` in the
output folder. The views are rebuilt when the digest of the database, the GDS,
the constraints or the scripts changes.

Every view but the GDS is written by OpenROAD in a session of its own and
read back before it counts as built.

- The LEF abstract is written with the tool's default obstruction bloat, so
  the obstructions follow the layout's shapes and close gaps narrower than
  about 20 routing pitches. TopMetal1 is therefore covered outside the
  keep-out, and the chip reaches the supply pins from TopMetal2. The wire
  that reaches a signal pin inside the block is part of the obstruction on
  the pin's layer, so the chip connects to each pin from outside the
  outline. The keep-out's routing blockages are taken out of the database
  in that session, because the abstract would otherwise show them as
  obstructions.
- Each Liberty model is made with only its own corner's Liberty files loaded.
  With several corners loaded, the fast model took its clock-to-output times
  from the slow corner, which would hide hold misses at the chip's level.
  The model is made from ``constraints/func.sdc`` without
  ``set_driving_cell``, so the setup and hold values are for an ideal input
  edge and the output delays are tables of the load. It covers the functional
  mode only, and scan shift is timed with the netlist and ``leie_demod_shift.sdc``.
  The tool writes the supply ports as signal inputs, so the script turns
  them into ``pg_pin`` groups with a ``voltage_map`` at the corner's voltage.
- The netlist leaves out the fill cells (``sg13g2_fill_*``), which have no
  logic and no pins. Tie cells, antenna diodes and clock tree cells are kept.
  It has no supply pins, so the chip's LVS must use the GDS.
- The platform's OpenRCX rules hold a single process model, so the three
  SPEF files come from one and the same extraction. As in sign-off, each
  corner's file scales the capacitance unit (``*C_UNIT`` 1.12 PF slow, 1 PF
  typical, 0.88 PF fast, ``flow/rc_corners.tcl``), and resistance is the
  same in all three. Each is made in its own session, as
  ``flow/extract.tcl`` does, because extraction rewrites the wires it
  measures.
- The SDC views are written by OpenSTA after the mode's own file has been read
  on the extracted block. They differ from ``constraints/func.sdc`` and
  ``constraints/shift.sdc`` in three ways. Both clocks are propagated. The
  input and output delays name their reference register directly
  (``-reference_pin``), in place of ``at_mean_arrival`` and the sign-off
  helper it comes from. And every command is written out port by port, with
  the cell and net derates of 0.95 and 1.05 written once for both.

The target stops, and removes the view it was making, on any of these:

================ ==================================================================
View             Fails when
================ ==================================================================
every view       the database or the GDS is missing, a tool reports an error, or the
                 file is empty
GDS              it holds no cell ``leie_demod``
LEF              a pin's shapes or layers differ from the database, a signal pin is
                 off the edge that ``flow/config.tcl`` gives it, a pin or an
                 obstruction lies in the keep-out, the size differs from the die,
                 or the keep-out blockages are not found on all six layers
netlist          it does not link in OpenSTA, or its cell count differs from the
                 database's without fill
SPEF             the database has no routed net, the OpenRCX rules hold more than
                 one process model, the file does not read in OpenSTA on the
                 netlist view, or a driver with a load is left without parasitics
Liberty          it does not load in OpenSTA, the cell is missing, its nominal
                 voltage and temperature are not its corner's, a supply is a signal
                 pin, a clock pin has no ``max_clock_tree_path``, or the clock
                 insertion does not fall from slow to typical to fast
SDC              it does not read on the netlist view, a name in it matches
                 nothing, or ``check_setup`` finds an unconstrained endpoint, an
                 unclocked register, a loop or a bad generated clock
================ ==================================================================

Later revision
--------------

After the base revision a functional ECO adds the window start. In the base
revision ``CTRL`` bit 8 is reserved, reads 0 and ignores writes, and
``frame_start`` has no effect. In the window-start revision ``CTRL`` bit 8
(``window_start``) is writable with reset value 0. When it is set and
``frame_start`` marks the group of samples that begins a window, the forward
recursion starts that window from state zero instead of running on from the
previous window. With the bit clear the revision gives exactly the LLRs of
the base. The bit is defined in the Interface Specification, section
Registers, and the sampling of ``frame_start`` in its section Frame marks
and window start.

The ECO changes no pin, macro or power strap, so the outline, the pinout and
the keep-out stay the same. From release 1.1 on it is a metal-only change:
the base carries spare cells, and the revision connects some of them and
changes no cell, place or fill of the base and no ``TopMetal1`` shape. Its
flops are spare flops that sit on the base's clock tree leaves and scan
chains from the start. Both revisions are delivered with all the views
above, each built from its own final database.

Spare cells
-----------

The base holds 971 spare cells in 52 pools, fixed in place, their inputs
tied and their outputs open. The pools stand beside the places where the
window-start revision lands, along the forward ACS, and in twelve clusters
over the west band and the channels (Design Plan, section Spare cells):

================== ===== ===== ======= ======= ======= ====== ========
Region             Pools Flops Gates   Delay   Buffers Diodes Ties
================== ===== ===== ======= ======= ======= ====== ========
revision's places  8     24    118     15      11      8      55
forward ACS        32    0     384     0       0       0      128
clusters           12    12    96      24      24      24     48
total              52    36    598     39      35      32     231
================== ===== ===== ======= ======= ======= ====== ========

The gates are ``nand2``, ``inv``, ``nor2``, ``a21oi``, ``o21ai``, ``mux2``
and ``a22oi`` of drive 1, the delay cells ``dlygate4sd3_1``, the buffers
``buf_2``, ``buf_4`` and ``buf_8``, and the flops ``sdfrbpq_1`` (repair sized
a few to ``sdfrbpq_2``). Four flops are clocked from ``apb_clk`` gates (the
``CTRL`` write gate and the held-bus gate), the others from ``clk``.

Each view set holds ``leie_demod_spares.txt``, the list of every spare with
its master, pool, place and state (free or used), written by
``flow/views_spares.tcl`` from that revision's layout. A later metal fix is
made like the window-start revision (``flow/eco_metal.tcl``): synthesize the
patched RTL onto the spares' masters, let each new flop take a free spare
flop of its clock and each gate the nearest free spare of its master, tie
the inputs of dead cells to a tie cell with room, and route only the
changed nets. Only the metal masks then change.

Status of the views
-------------------

The views of both revisions were made in the clean checkout of commit
2d71d77 of the run of record, from its final databases, just before its
sign-off run (``make views-base`` and ``make views-eco`` at ``THREADS=4``,
about 5 minutes each), and every check passed:

=============== ==================================== ====================================
View            Base                                 Window-start revision
=============== ==================================== ====================================
LEF             178 signal pins on their edges,      the same, keep-out free
                2 supply pins, keep-out free
netlist         links with 50,717 cells              links with 50,839 cells
SPEF            every loaded driver annotated, 643   641 drivers without load, each
                drivers without load, each corner    corner
Liberty         each at its corner's voltage and     the same
                temperature, insertion falling
                from slow to fast
SDC             ``func`` and ``shift`` read on the   the same
                netlist, ``check_setup`` clean
=============== ==================================== ====================================

Both manifests (``views.txt``) name the flow commit 2d71d77 without a
``-dirty`` mark.
