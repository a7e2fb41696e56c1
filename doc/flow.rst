Implementation Flow
===================

The block is built by our own Tcl scripts in ``flow/``, which call Yosys and
OpenROAD directly, one stage at a time. ``make`` drives them. Each stage reads
the database of the stage before it and writes its own, so a stage can be
rerun alone. The settings up to placement are in ``flow/config.tcl`` and those
of the clock tree, routing and final stages in ``flow/route_config.tcl``, both
grouped by stage. They are kept apart so that a routing setting does not rerun
synthesis and placement. The timing constraints are ``constraints/func.sdc``
and ``constraints/shift.sdc``.

Running it
----------

.. code-block:: sh

   make place                 # synthesis through placement
   make ci-flow               # the same, then the early sign-off run and the floorplan check
   make place THREADS=4       # fewer threads; the default is 8
   make layout                # on through the clock tree and routing to the GDS
   make clock-groups          # clock arrival by group on the tree's database

``make`` reruns a stage only when the content of one of its inputs changes. A
stage's inputs are its scripts, ``flow/config.tcl``, the previous stage's
output and, for synthesis, the RTL files that ``design.json`` lists. Their
digest is kept in ``inputs.sha`` in the stage's folder, so touching a file does
nothing. The thread count is part of the placement digest because placement
results depend on it.

Every stage writes to ``build/leie_demod/STAGE/``. ``BUILD`` and ``DESIGN`` can
point the flow at another folder and design description.

========= ================================================== ==============================================
Target    Writes                                             Does
========= ================================================== ==============================================
synth     ``synth/leie_demod.v``                             Yosys synthesis to the slow corner
floorplan ``floorplan/leie_demod.odb``                       scan flops, outline, macros, keep-out, pins
pdn       ``pdn/leie_demod.odb``                             power grid and supply checks
place     ``place/global.odb``, ``place/leie_demod.odb``     placement, scan chains, repair, timing reports
cts       ``cts/leie_demod.odb``                             clock trees, clock pin offsets, repair
grt       ``grt/leie_demod.odb``, ``grt/leie_demod.guide``   global route, repair, antenna diodes
route     ``route/leie_demod.odb``                           fill and detailed route
eco       ``eco/leie_demod.odb``, ``eco/before.spef``        routed ECO: slew, load, setup and hold repair
final     ``final/leie_demod.odb``, ``final/leie_demod.def`` sign-off database, extracted timing
layout    ``final/leie_demod.gds``                           GDS streamed with KLayout
early     ``build/signoff/leie_demod.early/``                ``signoff run --early`` on the placed database
========= ================================================== ==============================================

Synthesis
---------

Yosys reads the RTL with ``read_slang`` and the kit cells and both SRAM views
as black boxes from Liberty. Synthesis keeps the hierarchy until every flop
has been named after its RTL register (``u_trellis_engine.u_acs_fwd.metric_state[0]_reg``), and then
flattens. All flops are mapped to ``sg13g2_dfrbpq_1``, so a flop without a
reset gets its reset pin tied high. Adders are built with Sklansky
prefix carries (``synth -extra-map +/choices/sklansky.v``) instead of the
default ripple carries, which ABC did not restructure. On the full netlist
without wires this took the backward ACS loop from 5.06 to 4.83 ns at the
slow corner for 800 more cells (run record Closure of the base revision).
ABC maps the logic with
``flow/abc_delay.script`` for the least delay it can reach. Yosys puts a
``-D`` target only into its own scripts and never into a script file, so the
flow passes none. The script adds no buffers, because ABC's buffering can
double the cell count on this kit (the sign-off tool's notes on closing say
so) and placement builds the fanout trees anyway. Synthesis drives every constant pin from its own tie cell, and
the floorplan and placement stages share them out later (see below).

``synth/cell_count.rpt`` gives the logic cells without buffers and ties. That
is the figure the specification's cell limit is held to.

Floorplan
---------

``scan_replace`` swaps every flop for ``sg13g2_sdfrbpq_1`` first, because on
this kit it crashes once the power grid exists. The stage then stops if a
plain flop is left.

The core is the plan's 1,910 by 1,275 um (Design Plan, section Core size),
trimmed to whole sites and rows, so 1,909.92 by 1,273.86 um. The die adds a
margin of three rows (11.34 um) at top and bottom and is then made exactly
1.5 times as wide as it is tall, 1,944.48 by 1,296.54 um. With ``MF_TAPS``
at 4, the scan-replaced cells and the macros fill 50.5% of this core
(497,000 um² of cells after tie sharing and 731,000 um² of macros). If
``CORE_SIZE`` is emptied, the core is sized from ``CORE_UTILIZATION`` instead.

Macros are found by the wrapper's instance name (``*u_alpha.*u_macro``), so
the scripts do not depend on where the wrappers sit in the hierarchy. The four
strips follow Design Plan, section Strips and channels. S1 lies on the south
core edge and S4 on the north edge, and the three channels share the rest of
the height, so each is (1,273.86 - 4 × 136.97) / 3 = 242 um tall. Every
macro is snapped down to the 0.48 um track grid and the row grid.

====== =========================== ======= =========== ================================
Strip  Macros, west to east        Orient  Pins face   East end
====== =========================== ======= =========== ================================
S1     ring BWD first, second      MX      north, C1   core edge
S2     alpha, reorder (60 um gap)  MX, R0  C2, C1      core edge
S3     ring FWD first, second      R0      south, C2   core edge
S4     ring ACQ first, second      R0      south, C3   130 um west of the core edge
====== =========================== ======= =========== ================================

The west band is then 489.6 um wide below S4 and 359.5 um beside it.

The keep-out is the 120 by 120 um northeast corner of the core. It gets a hard
placement blockage and a routing blockage on Metal1 to TopMetal1, both running
on to the die edge. Rows stop one row short of it, because the TopMetal1
straps end at its edge and the last rail would otherwise get no via. Rows are
also cut 4 um around every macro, and any piece of row narrower than 30 um is
removed. Such a piece (the 14 um gaps between the macros of a strip, for
example) cannot reach a strap of both nets.

Pins are placed one by one from the lists in ``flow/config.tcl``, bus bits in
ascending order.

====== ======================================== ======== ======= =============================
Edge   Ports                                    Layer    Pitch   Where
====== ======================================== ======== ======= =============================
west   ``ddc_valid``, ``ddc_data[0]`` to [63]   Metal3   8.4 um  centred, south to north
east   ``llr_valid``, ``llr_data[0]`` to [11]   Metal3   8.4 um  centred on channel C1
south  APB, clocks, resets, ``frame_start``,    Metal2   4.32 um from 20 um east of the core
       test ports                                                corner, west to east
====== ======================================== ======== ======= =============================

Each macro has about 250 tie-off pins along its pin edge. Synthesis gives
each its own tie cell, which put over 1,900 cells into the pin rows. The
floorplan stage regroups them with ``share_ties`` (in ``flow/common.tcl``):
pins of one tie type in one 40 um band are taken west to east, and up to 8
pins within 40 um share one tie cell, which is the kit's fanout limit. That
leaves 286 tie cells on the macros instead of 1,924.

Along the pin edge of every macro a fence 50 um deep holds that macro's
capture flops (those whose D pin is on a ``*_DOUT`` bit) and the tie cells on
its pins. The fence is exclusive, so no other cell takes that space. Note that
the global placer does not see these fences, because they carry no placement
group. Detailed placement then leaves about 9% of the members just outside
(388 of 425 inside in the current run). The SRAM read paths still have
0.58 ns of slack, but the capture flops are not yet held to the 50 um rule.
Giving the fences and the ACS units placement groups made the global placer
diverge (GPL-0307), so that is left for later.

Power grid
----------

Cell rails are Metal1, 0.44 um wide, and connect straight up to TopMetal1
straps that run north to south, 4 um wide, with VDD and VSS 25 um apart. The
TopMetal1 straps are the block's supply pins, since the chip's TopMetal2
straps cross them. TopMetal2 is not used. There is no ring, because the
supply enters from above all over the block.

Metal5 straps run only across the macros, where they land on the SRAMs' Metal4
supply pins. Metal5 is the only layer that crosses a strip, so in the channels
it is left to signals. ``VDDARRAY!`` joins ``VDD``. In the macro's own frame
``VDD!`` ends at 47.0 um and ``VDDARRAY!`` starts at 53.4 um, so VDD straps
at 12, 68 and 124 um reach both, with VSS at 40 and 96 um (2 um wide, 56 um
pitch per net). Each strap with its spacing takes about six of the 326 Metal5
tracks over a macro, so the five straps leave 91% of the tracks to signals.

The stage stops if a supply pin is on no net, if a macro's ``VDD!``,
``VDDARRAY!`` or ``VSS!`` pin has no via of its net on it, or if
``check_power_grid`` finds a disconnected shape on either net.

Placement
---------

Before global routing the parasitics are estimated from placement, with the
platform's layer values and ``flow/wire_rc.tcl``. The platform's wire
capacitance gave the 20 worst ACS loop paths 11% less delay at placement than
global routing gave the same paths (ideal clocks, the frozen netlist), while
the SRAM read paths agreed within 2.5%. Placement's Steiner trees are shorter
than the routes around the macro strips. Capacitance 1.4 times the
platform's value (``WIRE_CAP_SCALE``) brought placement within 2% of global
routing on the ACS paths, and a larger resistance changed little. The
correlation against sign-off's extraction is in the run record Closure of
the base revision, produced by ``scripts/path_correlation.tcl`` at each
stage and ``scripts/correlation_table.py``.

Global routing on the platform's layer values reads a layout as the nominal
extraction does (-1.129 against -1.118 ns on the clock-strip pass's routed
database), and sign-off scales the extracted capacitance by 1.12 at the slow
corner and 0.88 at the fast one. Each corner's wire estimate carries the same
scale on top of ``WIRE_CAP_SCALE``, so that repair at placement and after
the tree aims at the slow corner as sign-off times it. Up to the clock-strip
pass both corners had the nominal estimate.

Clock nets are estimated on Metal5's layer values at every corner
(``set_wire_rc -clock -layer Metal5`` in ``flow/wire_rc.tcl``), for the
tree builder, the leaf edits and the repair after the tree. On the
platform's clock wire values (2.5 ohm/um, against 0.68 on Metal5) the tree
stage read the acquisition ACS 0.63 ns after its gamma registers, where
global routing put it 0.02 ns before them, and hold repair there put delay
cells on gamma outputs that need none once routed. On Metal5 each group's
mean arrival came within about 0.15 ns of global routing's relative to the
others, about 0.35 ns early in absolute terms (run record Retimed forward
ACS and alpha normalization by selected differences, section Clock arrivals
on the two estimates). With the repair alone on Metal5 the tree, still
balanced on the platform's values, kept 1.05 ns of skew between ``bm_fwd``'s
gamma and the forward ACS at global route, so the tree is now built on the
same estimate.

Placement reads ``constraints/func.sdc``, whose derates of 5% early and late
on cells and nets apply to every figure below, with the slow and fast corners
loaded (the SRAM fast view is characterized at -55 C against the cells'
-40 C). It runs in two OpenROAD sessions, ``flow/global_place.tcl`` and
``flow/place.tcl``, which hand over ``place/global.odb``. The split is a
workaround. After timing-driven global placement the resizer keeps pins that
the scan stitching and the tie sharing remove, and ``repair_design`` in the
same session then crashes (signal 11 in ``findFlatDbNet``).

The first session places the cells and edits the netlist:

#. Global placement is timing-driven and routability-driven, at a target
   density of 0.60, with one site of padding on each side of every cell and
   global-route layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
   on Metal4 and Metal5. Timing-driven placement pulls the critical nets
   together and buffers them on the way (about 1,900 buffers).
#. The pin rows are screened. A partial blockage holds each pin-row fence
   to 50% during global placement and is taken off after it
   (``PIN_ROW_SCREEN_DENSITY`` in ``flow/global_place.tcl``). Without it
   the forward branch metric's logic filled the 50 um row under the forward
   ring copies (its nets held three quarters of the row's global-route
   guides), and the detailed router detoured its nets there up to 3.8
   times their span: passE, built without the screen, read -1.358 ns at
   the end of global routing and -2.448 ns on its routed extraction. The
   screen costs at placement and global routing: the forward ACS loop read
   -1.239 ns at placement against -0.262 ns without it, and the global
   route needed 100 extra congestion iterations (18.8 minutes, 3 overflowed
   edges, against 4.9 minutes and none) and ended at -1.535 ns against
   -1.358 ns. Routed, the same screened layout (passD) read -1.021 ns on
   its extraction, 1.43 ns better than passE, with its worst path in the
   matched filter, not in the pin row (run records "Global-route repair and
   the forward pin row" and "Pin-row screen routed, chain ends and delay
   cells in the routed ECO"). It was taken out at commit b04b931 on the
   placement and global-route figures alone, and put back once it was
   routed.
#. The scan chains are stitched. Chains 0 to 6 take the flops on ``clk`` in
   seven vertical bands, west to east. Each chain climbs the west half of its
   band and comes back down the east half, so it starts and ends near the
   south test pins. Chain 7 takes the ``apb_clk`` flops the same way. In a
   chain that would end on a synchronizer's first stage, the last flop that
   is none moves to the end (commit c3827aa; before it the last two flops
   were swapped, which left chain 1 of passD on a first stage, because two
   first stages came last).
   ``scan_out`` loses its placeholder (a tie cell behind a port buffer) to the
   last flop. Flops of every drive strength are stitched, because the
   timing-driven placer may already have resized some.
#. The flops without a reset, about 2,700 of them, each have a tie cell on
   their reset pin. ``share_ties`` regroups them as on the macro edges, and
   the kept tie moves to the middle of its loads. About 550 remain.
#. ``check_setup`` must find no unconstrained endpoint.

The second session draws the ACS units together, repairs and legalizes:

#. Each ACS, together with the fan-in cone of its registers back to the
   registers that launch into it (metrics, restart flops, gamma and start
   metrics), is moved into one box at ``ACS_CLUSTER_DENSITY`` (0.55) of its
   area, centred on the median of the cells and shortened to the free height
   of its channel between the macros and the pin-row fences
   (``flow/clusters.tcl``). The cells keep their order in x and in y. Flat
   synthesis keeps the unit's name on its registers only, so the cone is
   found by connectivity. Boxes that reached into the fences lost that part
   to legalization, since the fences are exclusive: at 0.40 the backward
   ACS's box was 821 x 225 um, and at 0.55 such boxes left a global route of
   the placed database overflowing after 30 and more extra iterations. Clear
   of the fences at 0.55 it is 750 x 179 um, and the probe routed without
   overflow (run record "ACS boxes clear of the pin rows").
#. The spare pools of ``flow/spares.tcl`` other than the forward ACS's are
   inserted and held FIRM (Design Plan, section Spare cells).
#. Every member of a pin-row fence is moved inside its fence, and each
   capture flop to the point of the fence nearest the SRAM output that it
   registers. Global placement does not hold region members, and 69 of 424
   were outside their fences on the placed database of the frozen netlist.
#. Long nets at the pin rows get a buffer of their own in the row
   (``pin_row_buffers``, ``PIN_ROW_BUFFERS``): a ``sg13g2_buf_8`` beside each
   capture flop whose output net spans more than 150 um, and a
   ``sg13g2_buf_4`` in front of each SRAM input whose driver lies more than
   150 um from the pin (clock pins and pins tied in the row are left alone).
   Routed, such wires came out far longer than placement estimated: on the
   layout of commit 9518f86 the output of
   ``u_llr_unit.alpha_captured[15]`` carried 433.8 fF against 300 fF, and
   ``u_ring_acq_second``'s ``A_DIN[3]``, at the end of a 430 um wire from
   ``u_metric_ring``, had a slew of 0.822 ns against the SRAM's 0.595 ns.
   The SRAM's input then sees a short stub, and the long wire is driven into
   a buffer input, whose limit is the library's.
#. Every port that meets logic, except the two clocks, gets a
   ``sg13g2_buf_2`` (``buffer_ports``: 112 inputs and 47 outputs), so that
   the chip sees one known pin load and drive. The unread inputs and the
   constant outputs have none. This runs while ``test_mode`` and
   ``scan_en`` are free, because ``buffer_ports`` skips inputs under case
   analysis.
#. ``repair_design`` fixes slew, capacitance and fanout, with a flow limit of
   0.75 ns on every slew (``MAX_TRANSITION``). ``sg13g2_buf_1`` is kept out of
   all repair. With it, the fanout trees had 1.0 to 1.4 ns slews and each
   stage took 0.6 to 1.1 ns. The delay cells stay out too, so that only hold
   repair can use them. Repair skips nets under case analysis, so
   ``test_mode`` and ``scan_en`` are freed for it and held at 0 again after.
#. Detailed placement. The forward ACS's spare pools are then inserted at
   the middle of each one or two legalized metric flops and legalized in,
   and ``repair_timing -setup`` works on the result. Inserted after the last
   legalization instead, they displaced the loop's logic with no repair to
   follow, and the forward loop read -0.33 ns at placement against
   -0.12 ns on release 1.2's pools (run record Release 1.3).
#. ``repair_timing`` can leave chains of single-load ``rebuffer*`` cells on a
   path and then give up on it. Every rebuffer cell driven by another one
   through a single-load net is removed, and ``repair_timing`` runs once more.
   In the current run that removed 91 cells, and the second repair took the
   worst slack from -0.35 to -0.31 ns before the last legalization. Note that
   ``remove_buffers`` with no argument strips every buffer in the design, so
   the script calls it only with a list.
#. Detailed placement and ``check_placement``.

The stage writes ``timing.rpt`` with the worst slack and TNS at the slow
corner, overall and for the ACS loops (``u_acs_*`` to ``u_acs_*``), the SRAM
read paths and the port paths, plus a picture of the layout, the placement
density and the estimated congestion.

A placement change is judged before the tree is built, which takes over an
hour, by a global route of the placed database with the global route
stage's layer adjustments and no timing (``scripts/grt_probe.tcl``, about a
minute; it fails on a database with unplaced cells)::

    DB=build/leie_demod/place/leie_demod.odb OUT=/tmp/probe THREADS=4 \
        openroad -exit -no_init scripts/grt_probe.tcl

Its last line gives the overflowed edges left after up to 100 extra
iterations. It does not stand for the stage: the tree, hold repair and the
stage's own repairs come on top.

Clock tree
----------

``flow/cts.tcl`` builds both trees on the placed database and then edits
them by script (``flow/clock_leaves.tcl``). Every setting is in
``flow/route_config.tcl``.

Before the tree builder runs, each clock gate whose registers spread over
the block is copied until every copy clocks at most 48 registers within
600 um, and each gate and copy is placed at the middle of its registers. The
tree builder hangs every gate on the tree above it and builds a tree of its
own from the gate's output, so a gate far from its registers put a second
deep tree behind the first. The first tree's 2.9 ns of insertion delay at
the slow corner came mostly from that, and from the chain of delay buffers
that balanced the free registers against those deep branches. Registers on
both sides of a macro strip are first cut along the strip. The
``config_cdc`` gates stay single, because the crossings check reads them as
the qualifiers of the held buses. Each ACS's step gate stays single too, so
that the restart flops and the metric register of one loop hang on one gated
tree. Split by place, its copies hung on leaves 0.2 to 0.3 ns apart, and the
loop's capture clock came that much before its launch clock. A root buffer
is placed beside each clock pin, so the pin's own driver carries no long
wire.

``clock_tree_synthesis`` then builds the trees with leaves of at most 8
sinks within 60 um (the kit's fanout limit of 8 applies to clock nets too),
buffers every 240 um, and ``sg13g2_buf_4`` to ``sg13g2_buf_16``. At 120 um
the top levels took two or three buffers each. The tree's own routing rule
is switched off, because repair after the tree stops with ODB-0445 on it.

The script edits that follow each end on a leaf of our own or a moved pin:

- A clock buffer over 8 loads, or a leaf whose registers lie on both sides
  of a macro strip, is cut by place into parts of at most 8 within 120 um,
  each with a copy of the buffer at its middle. Such a leaf around a strip
  gave the first tree's clock-pin slews of up to 0.44 ns.
- No clock net may cross a macro strip (see below). A load beyond a strip
  moves to an output of its own branch on its side, or is fed through a
  buffer beside the strip's end.
- A clock gate whose registers arrive later than the register mean by more
  than 0.05 ns moves up its branch, as a clock pin does below.
- The 16 SRAM clock pins (``A_CLK``, ``B_CLK``) move up their branches to
  0.5 ns ahead of the mean register arrival (``SRAM_CLOCK_LEAD``).
- Every ``clk`` register behind an input or ahead of an output moves to a
  leaf of port registers (at most 8 of one gate or of the free tree within
  120 um), driven from the branch whose arrival brings the leaf nearest the
  register mean. Where even the gate's own output leaves such a leaf late,
  the leaf gets a copy of the gate beside it, and the copy's clock pin is
  hung from the free tree where the leaf arrives nearest the mean. The
  input stage's gate, shared by registers across the front end, left its
  port leaves 0.28 to 0.30 ns late.
- The ACS restart flops get leaves of useful skew (``USEFUL_SKEW``),
  because no placement closed the paths through them. They launch the worst
  path of each loop and are clocked 0.30 ns early, since the paths into
  them come from the window control with time to spare. The retimed
  forward and backward ACS have no restart flops (Plan, section
  Add-compare-select), so the pattern finds only those of the acquisition
  unit. The LLR unit's ``alpha_word`` register was clocked 0.80 ns late
  while the alpha normalization took the best metric first (about 7 ns at
  the slow corner). With the selected differences its short paths fell
  below that skew: the global-route stage of commit c3ed752 hung six hold
  delay cells (0.7 ns each) on paths from the forward metric register to
  ``alpha_word`` and read -2.652 ns there. The register hangs on the free
  tree again.
- The ECO leaves of the plan (section Provisions for the functional ECO) are
  built as ``clkbuf_eco_*``: ungated ``clk`` leaves of at most 6 scan flops
  beside ``frame_start``, beside the ``clk`` side of ``config_cdc``, in the
  front-end band between the sample buffer and the filter and two around
  the forward ACS, and a leaf of the control register on its own
  ``apb_clk`` write gate. A leaf that finds no free ungated flop within
  150 um is built without sinks, ready for the ECO's flops.
- A clock pin over the slew target, or beyond a strip from its driver, gets
  a stronger driver or a leaf buffer of its own (see below).

A pin moves up its branch, one buffer at a time, while the input of the
buffer that drives it lies nearer the target arrival at the slow corner. A
move must leave the new net with at most 8 loads and at most 0.30 ns of slew
(``MOVED_PIN_SLEW``), and a buffer left without a load is removed. A leaf of
our own is fed from the branch output that brings it nearest its target, and
up to 4 delay buffers are added where no output is late enough.

Metal1 to Metal4 are blocked over the macros and Metal5 runs east-west,
so no wire crosses a strip north to south. The tree builder and the
estimates before global routing draw a net straight across, while the router
takes it round the strip's west end or through the 60 um gap in S2, up to
2.2 mm further. On the closure pass's first tree, 12 clock nets crossed a
strip, and the far leaf of ``clkbuf_3_6_0_clk_root`` took 0.43 ns at global
routing against 0.10 ns for its near leaf, which broke hold by 0.67 ns.
``flow/strips.tcl`` finds the strips from the macros and gives the detour
of a route between two points (gaps narrower than 30 um count as closed).
After the tree builder every clock net is taken in order of its driver's
arrival. A load more than 300 um round a strip moves to the output of its
own branch on its side, within 300 um, whose arrival is nearest the load's
present estimate, with delay buffers if that output is early. A detour of
300 um costs about 0.01 ns (the wire's Elmore delay and a ``buf_16``'s
charge of it, on the Metal5 values that the estimates give clock nets),
1,600 um about 0.12 ns. Where the nearest output would leave
the load later than the detour does, the load is fed through a ``buf_16``
beside the strip's end, so that the estimates see the real length of the
wire and the buffer drives its second half.

The last edit checks the slew at every clock pin of a register, gate or
SRAM at the slow corner. The Metal5 estimate is too light for that. It
gives a clock wire less than half the capacitance that the routed net has,
and it cannot see a detour. On release 1.0 it read the worst
clock pins at 0.05 to 0.13 ns where the routed layout gave 0.17 to
0.24 ns. Three faults lay behind those pins:

- The gate ``u_metric_ring.u_step_gate.u_icg_copy_11`` had moved up onto
  ``clknet_corner_3``. Its ``buf_16`` sat at the west end of S3 and drove
  1,120 um of routed wire to the gate and one buffer on the strip's north
  side, 820 um further east.
- The gate ``g_group[3].u_group_gate.u_icg_copy_1`` had moved up onto
  ``clknet_3_6_0_clk_root``, whose ``buf_16`` drove seven loads over
  900 um of wire, the gate 630 um west of it at the far end.
- Two ``transition`` registers of the LLR unit sat south of S2 with their
  leaf buffer north of it. Their detour of 240 um was under the 300 um that
  counts as a crossing, and the router took 1,050 um of wire to them.

For the check, clock nets are estimated on the mean of the platform's
Metal3 and Metal4 values, scaled by corner as the signal estimates are. On
these values every clock pin of that tree read at 0.12 ns or less was
routed at 0.132 ns or less, so the target is 0.12 ns
(``CLOCK_SLEW_TARGET``). A pin whose route must go round a strip counts as
over the target whatever its estimate. A buffer that drives such a pin is
sized up one step within ``sg13g2_buf_4`` to ``sg13g2_buf_16``. Where it is
already a ``buf_16``, or is a clock gate, the pins over the target move to
a ``buf_8`` of their own (``clkbuf_slew_*``), placed at their middle, or
beside the strip's end for pins beyond a strip. The check repeats on the
new nets, and the clock nets are estimated on Metal5 again afterwards.
Buffer inputs are not checked. Note that a moved pin arrives later, by
0.12 to 0.22 ns at the slow corner at global route, and hold repair sees
that skew.

The SRAM lead comes from the macros' slow Liberty tables. A read takes about
5.3 ns from the clock (5.27 to 5.35 ns at 0.03 to 0.19 ns of clock slew and
light loads), which leaves about 1.1 ns of the 7.142 ns period for the path
from ``DOUT`` to the capture flop once the uncertainty, the flop's setup and
the 5% derate are taken. The address, data and enables have a negative setup
time there (about -0.7 ns) and a hold time of 0.85 to 1.0 ns, which a flop
and a short wire cannot meet on their own. Clocking the SRAM 0.5 ns early
moves 0.5 ns from the input side, where there is slack, to the read path and
the input hold. Note that the lead shrinks at the fast corner with the
tree's delays (about 0.2 ns), where the input hold is only 0.3 to 0.4 ns.

The stage saves the tree (``cts/tree.odb``) and repairs in a second
session, ``flow/cts_repair.tcl``. In one session ``repair_design`` crashed
(signal 11 in ``findFlatDbNet``) on a pin of a buffer that the leaf edits had
removed, as it did in placement. The second session reads the SDC with
``::clock_tree_built`` set, so that the port budgets take their reference
pin from the built tree, and clocks are propagated. Repair follows in this
order: ``repair_design``, setup repair, hold repair with a margin of
0.04 ns, and detailed placement after each. A second setup repair after
hold took about 20 minutes on the closure pass and moved the worst slack
by 0.02 ns (TNS from -147 to -129 ns), so setup is left to the routed ECO
from there. Every setup repair removes chained ``rebuffer*`` cells and
repairs again, as in placement (``flow/repair.tcl``). For hold repair the
delay cells are released and ``scan_en`` and ``test_mode`` are freed from
case analysis, so that the shift paths into ``SCD`` get hold buffers too.

The tree differs from the plan's in one respect. The plan asks for a trunk
up the west band and along each channel. The tree builder's own top levels
serve as that trunk, from the root beside the south ``clk`` pin, and they
are not drawn along the channels by script.

Global route
------------

``flow/grt.tcl`` first fixes every clock buffer and gate in place, so that
no incremental route after a legalization reroutes a clock net. Clock nets
get no non-default rule. Up to the second full pass the 30 trunks (clock
nets with at least 256 registers below them) had double width and double
spacing on Metal2 to Metal5, but the detailed router dropped segments of
ruled nets when it wrote their existing route back in the routed ECO, and
the ECO then routed them again at single width. ``scripts/trunk_current.tcl``
checks every trunk's charging current on the final layout against the
technology LEF's DC current density of a minimum-width wire.

Placement reserves tracks with adjustments of 0.65 on Metal2, 0.5 on Metal3
and 0.15 on Metal4 and Metal5. The global route itself uses 0.5 on Metal2
and 0.4 on Metal3, because with placement's values the first route of the
closure pass left 351 overflowed edges at the south pin edge of strip S3,
where the macro pins leave a gcell one track or none. The router may end
with a few overflowed edges, which the stage counts in
``grt/congestion.rpt`` and detailed routing must clear. The design is
repaired on global-route parasitics, ``repair_design`` and hold as after the
tree, with incremental routing of what changed. The layer values carry
sign-off's capacitance scale of each corner (``set_corner_estimates`` in
``flow/rc_corners.tcl``), so that the slews and hold are repaired on the
corners that sign-off times. Setup is not repaired here. On global-route
parasitics the repair had not finished its first pass after 14 to 25
minutes. Written out as SPEF and read back, the same parasitics let it
finish in about six minutes, but the nets it changed lie in the forward pin
row, and once routed they lost more than the repair had won: on the
clock-strip pass's tree database -1.348 ns before the repair, -0.532 ns
after it, and -1.762 ns after a second global route of the block or
-1.987 ns after incremental routes of the changed nets (run record
Global-route repair and the forward pin row). ``grt/timing_routed.rpt``
holds the timing after the slew repair, ``grt/timing.rpt`` at the end of
the stage.
Antenna repair comes last, so that timing repair cannot move its diodes
(``sg13g2_antennanp``) off their pins. It may also hop a wire to a higher
layer. Each round routes the changed nets again and may leave overflow,
because without that allowance the router spent its iterations on the
overflow that the incremental routes had left, and the stage's antenna
repair had not ended after an hour. ``check_antennas`` writes ``grt/antenna.rpt``. The SRAM LEFs carry
antenna areas for their pins, so the nets into the macros are repaired like
any other.

Detailed route and fill
-----------------------

``flow/route.tcl`` routes on Metal2 to Metal5 with the stage's threads and
writes the router's violations to ``route/route_drc.rpt``. If the routed wires
still break an antenna ratio, one more round of diodes and routing follows.
The rows are then filled with ``sg13g2_fill_1`` to ``sg13g2_fill_8``. The
kit's decap cells are left out, because they break M1.b. The stage writes its
database and then stops if the router left any violation.

Routed ECO
----------

Repair before routing works on estimated parasitics, so the routed design
keeps a few misses: slews and loads on long nets, hold on short ones, and
the worst setup paths. ``flow/eco.tcl`` mends them on the routed database as
a scripted ECO (``make eco``).

Extraction rewrites the wires it measures, and the detailed router then
rejects them (``DRT-1010 Unsupported non-orthogonal wire``). So
``flow/extract.tcl`` first extracts the routed database with the platform's
OpenRCX rules in a session of its own and writes ``eco/before.spef``, and
never writes the database back.

Sign-off extracts with the same rules, and writes the same parasitics for
each corner with the capacitance unit scaled: ``*C_UNIT 1.12 PF`` at the
slow corner and ``0.88 PF`` at the fast one. ``flow/rc_corners.tcl`` writes
the same two scaled copies (``eco/before_slow.spef``,
``eco/before_fast.spef``) and reads each on its corner, in the ECO, in the
final stage and in the window-start ECO; the hand-off SPEF of each corner
carries its scale too. With the nominal SPEF on both corners the flow had
read the ACS loop paths 5 to 10% faster than sign-off, and the clock-strip
pass's routed ECO repaired setup to +0.003 ns on figures that sign-off read
about 0.35 ns worse. On the scaled copies the flow reads the same routed
layout 0.16 ns worse than sign-off on its worst path (-1.630 against
-1.470 ns): sign-off's data arrival on that path is 0.19 ns earlier.

The route stage's wires are kept. Every earlier order of this stage gave the
block a new global route, and each of them detoured nets of the forward pin
row up to eight times their span and lost the setup that its repair had
won (run records Routed ECO on sign-off's corner capacitance, Routed ECO
repaired on the global route and Routed ECO with early sample leaves, where
a whole-block reroute after this stage's repair read -4.760 ns). The stage
also changes as few nets of the forward pin row as it can: sizing up the
forward branch metric's gates there took the wires off 779 nets, and the
router left 11 Metal5 shorts against the supply straps over
``u_ring_fwd_second`` after 64 iterations. ``flow/eco.tcl`` works in this
order, with the procedures it shares with the window-start ECO in
``flow/eco_common.tcl``:

1. The two scaled extractions are read. Placement estimates made before
   them, so that the nets the repair changes would be estimated from
   placement, stopped ``repair_design`` with EST-0104 (inconsistent
   parasitics state). Timing and electrical reports before the ECO (``eco/timing_before.rpt``,
   ``eco/drv_before.rpt``, ``eco/setup_path_before.rpt``).
2. The placement and connections of every cell and net are recorded, and
   ``check_antennas`` lists the route stage's antenna nets, which this stage
   is not asked to mend. Fill is removed and incremental global routing
   starts.
3. Ruled clock nets, if any, lose their rule and their wires, because the
   router drops segments of a ruled net when it writes its route back.
4. Port and ECO leaves recentred (``recentre_leaves`` in
   ``flow/eco_skew.tcl``). The tree stage tuned them on placement
   estimates, and the extracted layout of commit 1190d67 clocked the input
   stage's port registers up to 0.37 ns after the register mean, outside
   the window of 3% of the period. A leaf whose sinks lie more than 0.10 ns
   from the mean is hung again, at its gate's copy or at its own input,
   from the output of its own branch that brings it nearest. An early leaf
   that no output brings nearer takes a weaker buffer master (``buf_4``,
   ``buf_2`` or ``buf_1``, the one nearest the mean) while the slew at its
   clock pins stays within 0.15 ns at the slow corner; the swap keeps its
   nets and wires. On the layout of commit 2bedacc three port leaves behind
   the only buffer of an input-stage gate copy sat at -0.217 ns and failed
   ``scripts/clock_groups.tcl``; with ``buf_2`` they came to -0.164 ns (run
   record Clock tree on the Metal5 clock estimate, section Sign-off of that
   layout, and the port-register window). The delay buffers in front of the
   port and ECO leaves (``clkbuf_delay_port_*``, ``clkbuf_delay_eco_*``)
   belong to those leaves and drive no other clock pin: the setup skew
   below once hung a gate on one and took the empty ECO leaf to +0.232 ns.
5. Scan chain ends recentred (``recentre_chain_ends``). Sign-off counts
   the first and last flop of each ``clk`` chain among the port registers,
   because ``scan_in`` and ``scan_out`` are ports timed against ``clk``,
   and the tree stage gave them no port leaf: on the layout of commit
   95a7dc9 the last flop of chain 0, ``u_config_cdc.core_config[33]``, was
   clocked 0.616 ns before the register mean with its whole gated bank,
   over sign-off's 0.5 ns. A chain end more than 0.40 ns from the mean has
   its clock gate (or, on the free tree, its leaf) hung from the output of
   the gate's own branch that brings it nearest; every register below that
   gate moves with it, so smaller offsets are left.
   Useful skew for setup follows (``skew_for_setup``, added after the run
   of record): each gated branch whose registers capture failing
   setup paths has its clock gate hung from a later output of the free tree,
   with up to six clock buffers in front of it, by as much as the paths its
   own registers launch can give up less 0.10 ns, at most 0.60 ns. A loop
   inside one branch gains nothing and is left. Only clock nets change;
   hold repair below mends the hold paths into the moved branches. On
   passD's route it moved the matched filter's ``f3`` gate copies 4 and 7
   by 0.57 and 0.61 ns, the final stage read -0.609 ns (TNS -14.870 ns)
   against -0.836 ns (TNS -24.515 ns) without it, with the backward ACS
   loop now worst, and hold repair added 235 buffers against 68 (order S2
   of the run record "Pin-row screen routed, chain ends and delay cells in
   the routed ECO"). It has not been through sign-off.
6. Scan chain ends mended (``mend_chain_ends`` in ``flow/eco_scan.tcl``).
   Up to commit c3827aa the placement stage's stitching swapped a chain's
   last two flops when the last was a synchronizer's first stage; where two
   first stages came last (chain 1 of passD: ``u_core_reset``'s, then
   ``u_config_cdc.u_apb_reset_seen``'s) the chain still ended on one, and
   sign-off's crossings check and the scan shift script failed it. On such
   a layout the last flop of the chain that is no first stage is moved to
   its end: three pins change nets (its successor's scan input, its own
   scan input and the scan output buffer's input). On a layout stitched
   since, it finds nothing to mend.
7. ``repair_design`` with 10% slew and load margins, with ``test_mode`` and
   ``scan_en`` free. Setup is not repaired here, for the reason above.
8. ``repair_timing -hold`` to 0.05 ns, with ``scan_en`` and ``test_mode``
   free so that the shift paths into SCD are repaired, and paths from the
   two ports set false because sign-off holds them constant. An endpoint
   that hold repair leaves (RSZ-0064) with at least 0.3 ns of setup gets a
   ``sg13g2_dlygate4sd1_1`` of its own.
9. Each new delay cell that drives a macro pin joins that macro's pin-row
   fence at the point nearest the pin, so that the stronger driver before
   it takes the long wire. A delay cell is a weak driver: on the layout of
   commit 95a7dc9 two that hold repair had put next to their registers
   drove 350 um wires to ``u_ring_fwd_second``'s ``A_ADDR[5]`` and
   ``B_ADDR[0]`` at 1.66 and 1.43 ns, against the SRAM's 0.595 ns. A slew
   repair after hold repair, with the delay cells barred, found 81
   violations on the routed parasitics and inserted nothing.
   Pin-row members (capture flops and ties) that repair resized get their
   own masters back, so that they stay locked where they are: on the
   layout of commit 95a7dc9 repair had sized up a sample register, and
   legalization around its locked neighbours put it 91 um from its pin,
   where its SRAM output's load rose to 129.7 fF against 64 fF. Marked
   do-not-touch instead, the members stopped ``repair_design`` with
   ``RSZ-3006``. ``eco/timing_repaired.rpt`` holds the timing after the
   edits.
10. New and resized cells are legalized around the rest, which is locked for
    the legalization.
11. Every net whose pins changed, or whose cells were added, moved or
    resized, loses its wires; incremental global routing gives those nets
    guides (it ends with congestion in the forward pin row, ``GRT-0115``),
    and the detailed router routes them beside the kept wiring. Antenna
    rounds follow while a net that the route stage did not have breaks a
    ratio, then fill. Antenna repair there allows congestion: without it,
    its incremental global route marks the guides congested and the next
    detailed route stops with ``DRT-0352``. Each detailed route of the stage
    ends after 30 iterations; nets the router leaves in violation then lose
    their wires and are routed again, for at most two rounds.
12. ``eco/eco.rpt`` counts the cells added and changed and the nets routed
    again. The stage writes its database, then stops on any router violation
    or new antenna net.

The stage gave no early leaves to the forward branch metric's sample
registers any more. The order of commit 16d94c0 did, 0.80 ns ahead of their
mean, each with a copy of their clock gate clocked from the free tree. On
passE's route it routed clean (530 nets changed, 340 routed again), and its
final stage read setup -3.063 ns against the route's -2.448 ns, hold
+0.009 ns: the early leaves launched 0.16 ns early instead of 0.80 ns,
because ``early_leaves`` judged its targets on the extraction before its own
edits, clock reconvergence pessimism on those paths fell from 0.34 to
0.19 ns, and two rerouted nets of the branch metric's cone took 1.45 and
1.04 ns (run record "Routed ECO with early sample leaves").
``early_leaves`` stays in ``flow/eco_skew.tcl`` unused.

On passD's route (the pin-row screen in place, commit 1d71896's flow
through the route stage, ``THREADS=8``) the order of commit 8950ad9 added
138 cells, moved or resized 59, changed 327 nets and routed 212 of them
again, clean, and its final stage read setup -0.836 ns against the route's
-1.021 ns, hold +0.047 ns. The same order with setup repair by sizing
(159 cells) read -0.309 ns before routing and -2.597 ns at its final stage
after routing 581 nets again, so the stage still repairs no setup (run
record "Pin-row screen routed, chain ends and delay cells in the routed
ECO").

Window-start ECO
----------------

``make eco-window`` makes the window-start revision as a metal-only change
on the routed base's spare cells (``flow/eco_window.mk``,
``flow/eco_metal.tcl`` and its procedures in ``flow/eco_window_patch.tcl``).
It patches a copy of the sources (``scripts/eco_source.py``), synthesizes
them with the flow's own recipe onto the spares' masters only
(``SYNTH_CELLS``, the masters of ``flow/spares.tcl``), replaces the flops by
scan flops as the floorplan stage does, and extracts the base in a session
of its own. No tool computes a functional patch, and a gate-by-gate
comparison of the two netlists fails because ABC restructures the logic. So
both netlists are simulated with 5,120 shared random patterns, and nets with
equal values are matched. With the new registers held at 0 the new netlist
must behave like the base, which finds the existing nets where the change
enters. Each of those gets one spare gate where one serves, and a copy of
its new gate otherwise, and the rest of the change is copied back to nets
that already exist. The one gate may read the inputs of the base's gate at
that net, the net itself and the new netlist's changed nets up to three
gates before it, and computes the new function on the simulation words; the
gate with the fewest inputs from the new netlist wins, then the one with the
fewest inputs. The new netlist is mapped for delay on its own, and a copy of
it rebuilt the forward ACS's metric update behind the late result: where the
window's restart sets a metric bit, the base's nor2 of restart and update
became an inverter, two nand2 and more, where one ``o21ai`` over the same two
nets and the restart does (run record Release 1.3). The substitutions are
applied nearest the registers first, so that a gate reads the nets before
it as they stay. The free spares stay out
of the database's netlist while it is compared. After the patch the whole
database is simulated again, and any endpoint that differs from the new
netlist stops the stage.

Yosys's memory passes merge a register array's ports in an order that
follows unrelated logic and may widen its words, and sign-off reads each
revision's RTL the same way: with one ``llr_unit`` source, the base's
synthesis names the sixteen 12-bit transition sums ``transition[0..3][0..47]``
and the revision's synthesis ``transition[0..15][0..11]``. The patch pairs
the two by place in the array (word times width plus bit), and once the
patch is checked the base's flops take the revision's names in place
(``rename_register_words``), so that sign-off's rtl check pairs them with
the revision's RTL; on release 1.2, which kept the base's names, it found 36
registers without a partner. Sign-off's ``[frozen]`` placement and
clock-tree items count a renamed flop as removed and added, so
``signoff/leie_demod_eco.toml`` lists ``u_llr_unit.transition*`` under
``except``, and ``scripts/eco_count.py`` pairs every renamed cell with its
base cell by master, place, orientation and the nets on every pin.

Each new flop takes the free spare flop of its clock nearest its logic (the
registers, macros and ports within six gates of its data input and output).
A spare flop already sits on a leaf and a scan chain, so neither changes.
The spare goes by the register's name while the patch is checked and then
takes its own name back, and its output net keeps the new netlist's name.
Each new gate then takes the nearest free spare of its master, the nearest
pairs first. A base cell that the change leaves without a load stays in
place with its inputs tied low, and a constant comes from the nearest tie
cell with room. With every cell held, repair may only buffer the changed
nets with the spares' buffer and delay masters, and its cells go onto the
nearest spares too. A repair buffer whose master and stronger ones have no
free spare left takes a weaker spare buffer, at a cost of 500 um, so that
every other choice comes first. The stage stops if a cell was added, moved, resized or
removed, or if a used spare has an open input.

Only the changed nets lose their wires and are routed again. A net that
breaks an antenna ratio afterwards takes the free spare diode nearest the
gate pins that the antenna report names, and is routed again, because the
router's own antenna repair would add diodes. A new antenna net left after
those rounds is named in the stage's report and log, and the layout is
written all the same, so that sign-off's antenna check judges it.
``final.tcl`` and the GDS recipe are the base's. Each step of
``flow/eco_window.mk`` reruns when the digest of its inputs changes, as the
base's stages do. ``scripts/eco_count.py --metal-only`` lists the spares
that the revision used, by master and by pool, and fails on any cell added,
moved, resized or removed, and counts a cell renamed in place apart. A spare counts as used when any of its pins is on
another net than in the base, or its output drives other loads. A tie cell
that only loses loads is not counted, because that happens whenever a spare
beside it is used.

Release 1.0 delivered the revision as a placement ECO on a base without
spares. That stage placed new cells beside their logic and added 135 cells
on the run of record of commit 2d71d77, where it stays buildable.

Final database and GDS
----------------------

``flow/final.tcl`` writes ``final/leie_demod.odb`` and its DEF, and only then
extracts parasitics with the platform's OpenRCX rules for the timing reports
(``final/timing.rpt``), because extraction drops the router's patches from
the database. ``make layout`` streams the GDS with KLayout from the DEF. It
reads the kit's cell and SRAM layouts in place from ``$PDK_ROOT`` and the IHP
platform's layer map. The KLayout technology file is written beside the DEF,
because its LEF paths count from the DEF's folder and a GDS streamed
elsewhere silently loses its vias.

What stops the flow
-------------------

A stage exits with an error on any of these:

- a name in the SDC that matches nothing (the scripts wrap ``get_cells``,
  ``get_pins``, ``get_ports``, ``get_nets`` and ``get_clocks`` while it is read)
- an unconstrained endpoint, an unclocked register, a combinational loop or a
  bad generated clock (``check_setup``, after the chains are stitched)
- a macro outside the core, off the manufacturing grid, over another macro or
  over the keep-out
- a port left without an edge, or a pin pattern that matches no port
- an unconnected supply pin, as described under Power grid
- an illegal cell placement (``check_placement``)
- any overflow after global routing
- any violation left by the detailed router

Constraints
-----------

Both SDC files are arranged by clock and interface. Port budgets are given
against the mean clock arrival with ``at_mean_arrival`` from
``/opt/signoff/sdc.tcl``, which is ``-clock`` alone until the clock tree exists.
After the tree the SDC must be sourced again, so that the reference pins are
found.

``func.sdc`` holds ``test_mode`` and ``scan_en`` at 0 and gives the budgets
of the specification's limits. ``shift.sdc`` holds both at 1, runs both
clocks at 40 ns and gives every port 10 ns, a quarter of the period. The
clocks are asynchronous in both modes. Every path between them keeps a bound
of one core period (``set_max_delay 7.142 -ignore_clock_latency``) with no
hold check, and in functional mode the reset pins get the same bound to their
synchronizers. There is no false path on a whole clock.

Floorplan check
---------------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the placed
database and the settings in ``flow/config.tcl``. It prints one line per
check with its figure and exits with 1 on a failed check and 2 when it cannot
read its inputs.

============================== ============================================================
Check                          Passes when
============================== ============================================================
outline ratio                  die width over height within 1% of 1.5
utilization                    cells and macros over the core within 4 points of 52% at
                               synthesis (``floorplan/floorplan.rpt``); the figure of the
                               database itself is reported
keep-out                       no instance, wire or pin in it, blockages on Metal1 to
                               TopMetal1 and a hard placement blockage over it
west, east, south pins         every port of the edge's list on that edge, on Metal2 to
                               Metal5, in bus order
macros                         each orientation as planned (R0 or MX), pins facing a channel
strips                         gaps of 14 um (60 um in S2), east ends as planned, within a track
front-end band density         cells over rows in the west band at most 70%
signal layers                  the flow's top routing layer no higher than the limits' Metal5
scan chains                    eight complete chains, every scan flop on one, chains 0 to 6
                               within 10% of each other
ACS units                      the bounding box of each ACS and its loop cone at most 1.5
                               times its cell area over ``ACS_CLUSTER_DENSITY``; the loop's
                               worst slack at placement is reported beside it
pin rows                       every capture flop of an SRAM output inside its fence; the
                               mean and worst distance to the captured pin are reported
spare pools complete           every pool of ``flow/spares.tcl`` present, with exactly its
                               kit's masters and the tie cells that the kit needs at
                               ``SPARE_TIE_LOADS`` pins each, and no spare cell outside a pool
spare cells fixed              every spare cell FIRM
spare pools at target          every cell of a pool within 100 um (Manhattan) of the pool's
                               target
spare ACS reach                every forward ACS metric flop within ``SPARE_ACS_REACH``
                               (Manhattan) of the middle of an acs pool, with at most
                               ``SPARE_ACS_GROUP`` flops a pool
spare metric update            every forward ACS metric flop with its own share of
                               ``SPARE_ACS_NEED`` (an o21ai, two nand2 and an inverter)
                               among the spare cells of any pool within
                               ``SPARE_ACS_REACH`` of it, cell centre to cell centre, no
                               spare counted twice
============================== ============================================================

The loop slack comes from ``place/acs_loops.rpt``, which the placement stage
writes. On a database of a later stage the line says that it is not
reported there, because sign-off judges setup on the routed design.

The spare checks read their settings from ``flow/spares.tcl`` and find each
pool's target as that script does, on the registers of the database being
checked. The forward ACS pools are the exception. Setup repair, the tree and
the ECOs move the metric flops after their pools are placed, so cutting the
register again on the checked database can give other groups than the flow's
(on release 1.2's placement, whose pools stood where the flops were before
legalization, a flop stood 92.6 um from the pool of its index). The check therefore assigns each metric flop to a pool, at
most ``SPARE_ACS_GROUP`` flops a pool, so that the farthest flop is as near
as it can be, which is how a metal fix takes its spares. An acs pool's
target is the middle of its flops, or the nearest metric flop for a pool
that is given none. A table gives each pool's cells by kind,
its ties (low and high), the distance from its target to its farthest cell,
and for an acs pool the distance to its farthest metric flop. Totals by
master (against the kits) and by region follow. A database without spare
cells fails, because the base must carry them.

The pool check alone passed on release 1.2's base, while each of its acs
pools held one nand2 and one inverter for up to two metric flops and the
window-start revision took gates up to 1 mm away. ``spare metric update``
counts the gates themselves: each metric flop needs its share of the
metric-update gates (``SPARE_ACS_NEED``) among spares within reach, matched
so that no spare serves two flops and the farthest pair is as near as it
can be. On release 1.2's final base it fails (32 of 48 o21ai, 36 of 96
nand2 and 36 of 48 inverters within reach; run record Release 1.3). A used spare keeps its name,
master and place, so the same checks apply to the revision's database.

Clock groups
------------

``make clock-groups`` runs ``scripts/clock_groups.tcl`` on the tree's
database. It prints the clock arrival of each group at the slow and fast
corners (earliest, mean, latest and the spread between them) and the SRAM
lead, that is the mean register arrival on ``clk`` less the mean SRAM clock
pin arrival. A later database can be read by hand, with the parasitics to
match:

.. code-block:: sh

   DB=build/leie_demod/grt/leie_demod.odb PARASITICS=global \
       openroad -exit -no_init scripts/clock_groups.tcl

====================== ===========================================================
Group                  Pins
====================== ===========================================================
clk registers          register clock pins on ``clk``, the set the SDC's mean uses
apb_clk registers      the same on ``apb_clk``
SRAM clock pins        ``A_CLK`` and ``B_CLK`` of the eight macros
clk port registers     registers on a path from or to a ``clk`` data port
apb_clk port registers registers on a path from or to an APB port
====================== ===========================================================

With ``PARASITICS=extract`` it reads a routed layout's own extraction,
written in a session of its own (``SPEF``, the final stage's
``final/leie_demod.spef``), on each corner with sign-off's capacitance scale
(``flow/rc_corners.tcl``); ``make signoff-base`` runs it so on the final
layout. An earlier version extracted inside the script's session, after the
constraints, and read the clock arrivals 1.1 ns below sign-off's on the
same layout.

The script exits with 1 when a port register lies more than 3% of its clock's
period from that clock's mean register arrival at either corner, and with 2
when it cannot read its inputs or the database has no tree. Clock gates on a
port path are not sinks of the tree and are not counted.

Results
-------

The last run (``make ci-flow`` with ``THREADS=8``, 11.5 minutes in all) gave
the figures below. They are from placement with estimated wires and ideal
clocks, before the clock tree. The run was made before the restart change
described after the table and before the configuration transfer carried a
mask, so the flop and cell counts will move a little on the current RTL.

================================ ===========================
Figure                           Value
================================ ===========================
logic cells (no buffers, ties)   30,078
flops                            3,211
tie cells after sharing          825
buffers after repair             5,590
standard-cell area               532,000 um²
utilization after placement      51.9%
front-end band density           31.0%
worst slack, slow corner         -0.352 ns
TNS, slow corner                 -7.12 ns
ACS loops, worst slack           +0.22 ns
SRAM read paths, worst slack     +0.58 ns
input ports, worst slack         +3.15 ns
output ports, worst slack        +2.95 ns
slew, capacitance, fanout        no violation
early sign-off                   lock, sdc, constrained and exceptions pass
floorplan check                  every check passes
================================ ===========================

In that run the worst paths (43 endpoints, all of them above -0.36 ns)
started at ``u_window_control.backward_restart_reg`` and ended in
``u_acs_bwd.metric_state``. That one register selected the start metrics in
all 48 metric bits of the backward ACS, and the ACS cells were spread over
about 700 um of channel C1. On the worst path 22 gates took 4.12 ns and 12
repair buffers another 2.32 ns. The ACS loop itself had 0.22 ns to spare. The
steps that led here are in the run record Placement timing. After routing,
the same path failed setup in the first sign-off run at -2.59 ns (run record
First whole sign-off run).

The restart strobes are now registered inside each ACS unit.
``window_control`` gives out their next-tick values
(``forward_first_next``, ``acquisition_restart_next`` and
``backward_restart_next``), and every ``acs_radix4`` loads its value into
four restart flops of its own, one per state, each driving the 12 selects of
that state's metric. The flops carry ``keep`` to stop synthesis from
merging the four copies into one. In the netlist they are
``u_trellis_engine.u_acs_bwd.g_current[0].restart_reg`` to ``g_current[3]``,
and the same in ``u_acs_fwd`` and ``u_acs_acq``. ``window_control`` keeps a
registered ``acquisition_restart`` only for the gate of the beta hand-off.
The long wire from ``window_control`` now ends at the restart flops instead
of running through the selects into the ACS adders. A run of the synthesis
steps up to flop mapping on the new RTL keeps all twelve copies. Note that
the new flops match ``*u_acs_*``, so from the next run on the ACS loop figure
in ``place/timing.rpt`` includes the restart selects. No layout has been run
since the change. The fix is in the RTL only, and its effect on these paths
will be judged on the next layout.

The stages after placement gave the figures below in their first run
(``make layout``, ``THREADS=8``). Each stage's slack is on its own
parasitics: estimated wires after the tree, global routes after global
routing and extraction with the platform's OpenRCX rules after detailed
routing. The causes and the open points are in the run record Clock tree and
routing.

============================== =========== ============ ===========
Figure                         Tree        Global route Routed
============================== =========== ============ ===========
setup worst slack, slow corner -0.401 ns   -1.659 ns    -2.289 ns
setup TNS, slow corner         -11.91 ns   -233.25 ns   -58.85 ns
hold worst slack, fast corner  -0.127 ns   -0.105 ns    -0.151 ns
standard-cell area             593,000 um² 600,000 um²  600,000 um²
overflowed tiles               n/a         0            n/a
router violations              n/a         n/a          0
antenna violations             n/a         0            0
run time                       15.8 min    11.4 min     16.5 min
============================== =========== ============ ===========

The final stage and the GDS took another minute. Setup and hold are not met,
and IR drop and the sign-off decks were not run.
