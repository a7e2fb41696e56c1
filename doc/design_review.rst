Leie-DEMOD Design Review
========================

The plan was reviewed before design work began, by reviewers who had only
the requirements and the plan. Their task was to break it. They worked
concrete cases through it (area against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the hazards of the
design), recomputed its budgets, and reported only faults they could show
with a failing case. Every finding was fixed in the plan, and the figures
below are given in the terms of the present plan. A run marked as planned has
not been made yet.

Findings S1 to S3 came later, from a second reading of the plan and the
requirements, when the design was already placed and routed. Each was
turned into a directed test and run on the design as it then stood.
Findings F1 to F4 came from reading release 1.0 and a rebuild of it from an
empty build folder.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The front end and the APB slave are about 371,500 um2 of cells at
       synthesis. The first plan's 360 by 1,275 um west band (459,000 um2)
       holds that at 81% before the clock tree and about 93% after it, while
       the channels sat near 17%. The overflow into the channel mouths was
       also under soft blockages.
     - high
     - S1 to S3 sit flush with the east core edge, and only S4 is shifted to
       clear the keep-out. The front-end region (the 490 um band and the first
       100 um of each channel) is about 672,000 um2, or 55% at synthesis and
       64% after the tree. A 50 um row along each macro pin edge stays free
       for that macro's cells, and the output stage moves to the east end
       of C1.
     - The placement runs and their density maps (run record Placement
       timing). The CI floorplan check (``scripts/check_floorplan.py``), which
       holds the front-end band to 70% of its rows at placement. It measured
       31.0% on the placed design of commit d1d4e5b, 32.7% on the frozen
       outline (run record RTL freeze and the frozen outline) and 36.6% on
       the routed design of the second full pass.
   * - R2
     - With equal read-to-ACS pipelines, the acquisition's last beta of
       window P-2 and the backward recursion's first update fall in the same
       cycle, so the 2 mm hand-off from C3 to C1 would be combinational. One
       register on it makes the backward read of step 0 meet the ring write
       of the next window at the same address. Alpha and reorder, read
       reversed one window after they are written in a two-window buffer,
       need read and write offsets equal to the cycle. With ordinary
       pipelines 6 to 10 of every 128 LLRs come from a stale or colliding
       word.
     - high
     - The engine is step-synchronous. Each ring copy has its own write
       delay, and the backward copy is written late enough for a registered
       beta hand-off. Alpha and reorder are addressed as four 64-word slots
       by window count, which gives each reader up to two windows of slack.
       The offsets and the no-collision conditions are stated in the
       Interface Specification, section Trellis schedule.
     - ``test=gaps``, which compares steps 0 and 63 of each window exactly
       with one-cycle ``ddc_valid`` gaps on and next to window boundaries.
       ``test=workload``.
   * - R3
     - The first plan crossed configuration with a request toggle. After an
       odd number of writes the toggle is 1. An ``apb_rst_n`` alone clears
       it, and the core sees a change and loads the APB defaults, NCO seeds
       included, in mid-traffic. After an even number of writes nothing
       happens. After an ``rst_n`` alone the core's copy leaves reset equal
       to the toggle and misses the reload, and status shows locked through
       the core reset.
     - high
     - A four-phase request and acknowledge on a held bus. Each side sees the
       other's reset through a synchronizer, and a reset on either side
       returns the handshake to idle. After a core reset the core requests
       the whole configuration and drops samples until it has it. An APB
       reset leaves the core's configuration alone (Interface Specification,
       section Resets).
     - ``test=core_reset +writes=3``, ``test=core_reset +writes=4``,
       ``test=apb_reset +writes=3`` and ``test=apb_reset +writes=4``, each
       reset alone in mid-traffic with an access in the first cycle after it
       ends. ``test=registers`` for accesses during a core reset and a write
       while the crossing is busy.
   * - R4
     - At 25 ppm of rate offset the timing phase crosses a whole symbol every
       1 / (2 x 25e-6) = 20,000 clocks (143 us). The first plan's filter made
       exactly two symbols per valid clock, so a slow transmitter had a
       symbol repeated and a fast one a symbol lost, and the frame
       synchronizer lost the frame.
     - high
     - A 16-sample elastic buffer between rotator and filter. The filter makes
       a step whenever the buffer holds the samples that the timing NCO asks
       for (3, 4 or 5 new ones). The effect on ``llr_valid`` is stated in the
       Interface Specification, section Rate offsets and slips. The phase
       loop becomes 10 cycles, and 11 for the step that waits after a slow
       slip.
     - ``test=rate_slow`` and ``test=rate_fast``, which check that no LLR is
       lost or repeated. ``test=acquire`` for the loop with the buffer in it.
       The model tests (``model/tests``) of a rate offset in each
       direction across several slips.
   * - R5
     - The output reads window P-4, so for the first 256 steps after a reset
       it reads reorder slots written before the reset or never written. Under
       the first plan's valid rule those 512 LLRs were marked valid. A gate
       simulation that starts from random memory contents would show it.
     - high
     - ``window_control`` holds ``llr_valid`` low until the output reaches the
       first window written after the reset. The first-output latency is
       stated in the Interface Specification, section First output.
     - ``test=workload`` for the first LLR after power-up, and
       ``test=core_reset +writes=3`` and ``+writes=4`` after a mid-traffic
       ``rst_n``. The model test of the first LLR's latency. The same
       testbench runs on the netlist at sign-off.
   * - R6
     - The first plan gave the test ports 25% of the shift period (10 ns). In
       func mode ``scan_out`` is a live path from each chain's last flop, and
       on the 7.142 ns clock it is left with 7.142 - 10 - 0.215 = -3.07 ns.
     - medium
     - Test ports get 25% of their clock's period in each mode (1.786 ns
       on ``clk`` and 5 ns on ``apb_clk`` in func mode). All chains start
       and end beside the south test pins.
     - Sign-off timing in both modes, run on the routed layouts of the first
       and second full passes (run records First whole sign-off run and
       Second full pass).
   * - R7
     - With 12-bit modulo metrics, an add followed by two compare-and-select
       levels in series is about 6.4 ns at the slow corner with derating,
       against 6.5 ns available before any wiring.
     - medium
     - Six parallel pairwise compares and a one-hot select. After the
       second full pass missed by 2.919 ns at sign-off, each compare was
       moved beside the candidate adds: one carry-save stage of the two
       metrics and the gamma-only branch difference, then one 12-bit
       addition for the sign, with Sklansky prefix carries in every adder.
       The backward loop on the synthesized netlist went from 5.61 to
       4.83 ns without wires. Each ACS and its loop cone are drawn into one
       box after global placement, and placement estimates use wire
       capacitance calibrated against global routing.
     - ``scripts/acs_equivalence.sh`` (in CI) proves the carry-save ACS
       equal to the frozen one. The floorplan check reports each loop's box
       and placed slack. The run record Closure of the base revision gives
       the loops at placement, after the tree and at global routing
       (backward +0.035 ns, acquisition -0.005 ns, forward -0.958 ns). With
       each ACS on one clock gate, the loops read -0.006, -0.124 and
       -0.245 ns after the repaired tree of the next pass (run record Clock
       strips and the run of record). On the screened layout of the run of
       record (commit 9518f86, sign-off setup -0.614 ns) the final
       extraction of the routed ECO of commit a5f3af0 read the backward loop
       at -0.610 ns, the forward loop at -0.019 ns and the acquisition loop
       met (run record Pin-row screen routed, chain ends and delay cells in
       the routed ECO), so the finding stays open. The backward ACS was
       then retimed (restart select at the metric register's input, commit
       aeb3167), and the run of record of commit f0487dd read -0.309 ns at
       sign-off. Its placement put the forward restart flops and the alpha
       normalization worst (-1.608 ns); with the forward ACS retimed too and
       the alpha word formed by selecting the winner's clamped difference
       (commit 491aa4f, proofs ``scripts/acs_retime_equivalence.sh`` in both
       directions and ``scripts/alpha_equivalence.sh``), the placement read
       -0.220 ns with the loops at +0.067 (forward), -0.023 (acquisition)
       and +0.099 ns (backward) (run record Retimed forward ACS and alpha
       normalization by selected differences). Its passes through the flow
       stopped at global route (-1.314 ns, then -1.193 ns with the tree
       repair's clock nets on Metal5), where the worst paths ran from the
       gamma registers into the ACS with the capture clocked 0.5 to
       1.05 ns ahead of the launch. With the tree built on the same Metal5
       clock estimate (commit 53a467c) global route read -0.450 ns, and the
       run of record of commit 2d71d77 passed sign-off with setup
       +0.181 ns (+0.163 ns in the window-start revision) and every loop
       met (run record Clock tree on the Metal5 clock estimate, and the run
       of record of commit 2d71d77). The finding is closed by that run; the
       update stays one step per clock. Earlier: the
       placement groups of the first flow diverged (GPL-0307), and the
       spread backward ACS of the second full pass missed setup at sign-off
       (run record Second full pass).
   * - R8
     - The ECO adds a ``frame_start`` register at its pin and a ``clk``-side
       capture of the new control bit. The ``clk`` leaves there were planned
       with up to 8 sinks, so a ninth sink breaks the kit's fanout limit, and
       a new leaf breaks the frozen clock tree.
     - medium
     - Ungated ``clk`` leaves of at most 6 sinks are reserved beside
       ``frame_start``, beside the ``clk`` side of ``config_cdc`` and around
       the forward ACS, and an ``apb_clk`` leaf of at most 6 sinks in the
       control register. They are held to the port-register skew window and
       passed by a chain. The ECO stage puts each new flop on the leaf of its
       own branch with room nearest its logic, the reserved leaves among
       them, because reserved leaves far from a flop's logic cost the first
       ECO runs long wires and their buffers and diodes.
     - The clock tree of the second full pass (run record Second full pass,
       ``scripts/clock_groups.tcl``): leaves of 6 flops beside
       ``frame_start``, beside ``config_cdc`` and in the front-end band,
       within 0.011 ns of the register mean, a 4-flop leaf in the control
       register, and two leaves without sinks around the forward ACS, where
       every register is gated. In release 1.0 the revision's sign-off
       passed with its clock tree frozen, its 18 new flops named as new
       sinks. In release 1.1 the revision's flops are spare flops, clock
       sinks from the base's tree on, and its configuration freezes the
       clock tree with no exception. It did not reach sign-off in release
       1.1 (run record Release 1.1).
   * - S1
     - An APB write raises the request, the core's synchronizer passes it,
       and ``apb_rst_n`` falls just before the core captures the bus. If
       the held bus flops were reset, they would move towards their
       defaults within the capture cycle, and the core would load a mixture
       of new and default fields. Zero-delay simulation of such a design
       shows defaults at best, never the mixture. The status bus has the
       same fault under a core reset.
     - high
     - The held buses in both directions have no reset and are loaded only
       in the cycle a transfer starts, so a reset never moves them. A reset
       on either side returns the handshake to idle, and no transfer starts
       until the other side has seen that reset end (Interface
       Specification, section Configuration crossing).
     - ``test=apb_reset +writes=3`` and ``+writes=4``, which sweep an
       ``apb_rst_n`` pulse across a ``FREQ_SEED`` transfer in 1.25 ns steps
       and require the old or the new value. It fails on a copy of the
       design whose held bus is reset. ``test=core_reset +writes=3`` and
       ``+writes=4`` sweep ``rst_n`` across the status transfer. That sweep
       did not fail on a design with a reset status bus, because the APB
       status registers clear at the same moment, so the status direction
       rests on the held bus having no reset.
   * - S2
     - ``frame_start`` was to be compared with a window boundary at the ring
       writer. A user asserts it for one cycle with the samples that begin
       the frame, and those samples reach the ring at least 7 cycles later,
       after a buffer wait that changes with gaps and slips. So the pulse
       is gone at the boundary, or marks the wrong window, and a test that
       drives the pin at the internal boundary passes anyway.
     - medium
     - ``frame_start`` marks the samples of its cycle. In the ECO the mark
       travels with them through the input register, rotator, buffer slot
       and filter to one named boundary, the write of window position 0
       into the forward ring copy (Leie-DEMOD Design Plan, section
       Provisions for the functional ECO). A clock leaf is reserved in the front-end band for the mark flops.
     - Not built in the base revision. The revision's directed cases
       (eco_marks, eco_slow, eco_fast and the others of the Testbench
       document, section Window-start revision) pass on the patched RTL and
       fail on the base RTL, in the revision's sign-off bench of the run of
       record and in CI (``make eco-function``).
   * - S3
     - After an APB reset alone, software restores one register. A crossing
       that sends the whole configuration on every write then puts the APB
       defaults of the other six registers into the running core, which can
       lose lock.
     - high
     - A write marks its register, and a transfer carries a mask of the
       marked registers. The core loads only those. Only a core reset sends
       all seven (Interface Specification, section Configuration crossing).
     - ``test=apb_reset +writes=3`` and ``+writes=4``, which restore
       ``PHASE_GAIN`` alone in mid-traffic and require the LLR stream to
       stay exact. It fails on the design of commit 4c68421, which sent
       every register. The model tests of the configuration link.
   * - C1
     - The plan gave the clock trunks a double-width, double-spacing rule.
       In the routed ECO of the second full pass the detailed router wrote
       the existing routes of ruled nets back without some of their
       segments: ``clk``, ``apb_clk`` and 14 trunks opened, and the ECO had
       to route all 30 ruled nets again at single width.
     - medium
     - Trunks are routed at minimum width from the start. A trunk net drives
       one level of the tree, and its charging current is far below the
       technology LEF's limit for a minimum-width wire (0.03 mA against
       0.40 mA on a routed layout of the frozen netlist). Slew and skew are
       judged at the leaves by sign-off (Design Plan, section Clock tree).
     - ``scripts/trunk_current.tcl`` on the final layout, in ``make
       signoff-base``. On the run of record of release 1.0 it read 42
       trunks, the highest at 0.077 mA against 0.40 mA, and passed (run
       record Release 1.1 gives the present layout's figure).
   * - C2
     - No wire crosses a macro strip north to south, but the tree builder
       and the estimates before global routing draw clock nets straight
       across. On the closure pass's tree 12 clock nets crossed a strip, up
       to 1,655 um round its end, and the far leaf of
       ``clkbuf_3_6_0_clk_root`` took 0.43 ns at global routing against
       0.10 ns for its near leaf, which broke hold by 0.67 ns.
     - high
     - The tree stage cuts gate copies and leaves along a strip, and moves
       every clock load more than 300 um round a strip to an output of its
       branch on its side, or feeds it through a buffer at the strip's end
       (Implementation Flow, section Clock tree).
     - Run record Clock strips and the run of record: hold at the fast
       corner on the new tree read -0.561 ns on placement estimates and
       -0.566 ns at global routing, before repair.
   * - C3
     - Sign-off scales the extracted capacitance of its slow corner by 1.12
       and of its fast corner by 0.88 (the ``*C_UNIT`` of its SPEF files).
       The flow read one nominal SPEF on both corners, so its routed ECO
       repaired setup to +0.003 ns on figures that sign-off read about
       0.35 ns worse, and its hold margin had to cover the fast corner's
       smaller capacitance.
     - high
     - The flow writes and reads the same scaled copies in the routed ECO,
       the final stage, the window-start ECO and the hand-off SPEF
       (Implementation Flow, section Routed ECO).
     - Run record Routed ECO on sign-off's corner capacitance: a copy
       written by the flow differs from sign-off's slow SPEF in its date
       line only, and the flow then reads the routed layout 0.16 ns worse
       than sign-off on its worst path.
   * - C4
     - A gated branch starts at its clock gate, and the gate stands behind
       the delay buffers that balance its branch, so no leaf of the tree
       can clock a gated flop earlier than the gate. The ACS restart
       leaves missed their early target by up to 0.91 ns, and the forward
       branch metric's sample registers, which launch the worst routed
       paths (-1.63 ns into ``gamma``), could not take the 1.2 ns that
       their own inputs have to spare.
     - high
     - The routed ECO gives those registers copies of their gate clocked
       from the free tree, 0.80 ns before their present mean, with a leaf
       buffer each (Implementation Flow, section Routed ECO).
     - Run record Routed ECO on sign-off's corner capacitance: setup after
       the ECO's repair, before routing, -0.038 ns with the early leaves
       against -0.291 ns without.
   * - C5
     - The routed ECO routes the whole block globally again, and that route
       took nets of the forward channel up to eight times their span with
       no repair after it (-2.058 ns and SRAM pin slews up to 1.091 ns at
       sign-off). Legalizing around locked neighbours had moved four
       resized pin-row registers up to 93 um from their pins, and the port
       leaves, tuned on placement estimates, clocked the input stage's port
       registers 0.37 ns after the register mean.
     - high
     - The ECO repairs slews and hold on global-route estimates that carry
       sign-off's capacitance scale of each corner, legalizes with every
       cell free, and hangs the port and ECO leaves again on extracted
       arrivals (Implementation Flow, section Routed ECO).
     - Run record Routed ECO repaired on the global route showed the
       detours (-3.896 ns on the estimates). With the tree built on the
       Metal5 clock estimate the routed ECO of release 1.0 closed: sign-off
       read setup +0.181 ns and every slew and pin limit met, and the
       floorplan check passed on the final layout (run record Clock tree on
       the Metal5 clock estimate). The finding is closed.
   * - E1
     - The window-start revision had to settle where requests meet: a mark
       off a window's first step, two marks in a window, a mark in a gap or
       across a slip, the bit written in mid-traffic, and each reset alone.
     - medium
     - Each case is settled in the Interface Specification (Frame marks and
       window start), with the bit sampled in the tick of the window's first
       step at the forward ring write, and the floor 0xC00 derived in the
       Arithmetic Specification.
     - The model's tests of the revision and the seven eco cases of the
       revision's testbench, which pass on the patched RTL and fail on the
       base RTL (Testbench, section Window-start revision). The revision's
       database ECO passed sign-off in release 1.0 as a placement ECO. In
       releases 1.1 and 1.2 the metal-only revision was not signed off; in
       release 1.3 it is (run records Release 1.1 to Release 1.3).
   * - F1
     - The run of record of release 1.0 reused stages from another clone.
       A rebuild from an empty build folder repeated synthesis, placement,
       the tree and global route in their figures, but detailed route read
       -0.186 ns against -0.175 ns and sign-off +0.168 ns against
       +0.181 ns.
     - medium
     - The tree stage sorted port registers, emptied clock nets and chain
       ends by their database handles, whose text holds an address, so it
       built other port leaves from the same placement. They are ordered by
       name now, and every stage's digest holds the kit views, the
       platform's RC and extraction files, the port-budget procedures and
       the tool versions.
     - Run record Release 1.1, section Why the rebuild of release 1.0
       routed differently: every other stage repeated byte for byte from
       the record's input, and the tree did not. The run of record of
       release 1.1 is one ``make signoff`` from an empty build folder.
   * - F2
     - Two LLR flops' clock pins reached 0.174 ns of slew at the slow
       corner, and two clock gates 0.196 and 0.239 ns, above the tree's
       own target of 0.15 ns. Sign-off judges clock slew at the typical
       corner, where they passed.
     - low
     - The tree stage checks every clock pin at the slow corner on
       routed-like wire values and gives a pin over 0.12 ns, or beyond a
       strip, a stronger driver or a leaf buffer of its own
       (Implementation Flow, section Clock tree).
     - Run record Release 1.1: the worst flop clock pin on the final
       layout reads 0.139 ns at the slow corner, none over 0.15 ns. On the
       final layout of release 1.2 it reads 0.065 ns (run record Release
       1.2).
   * - F3
     - The customer's confirmation of the window start can come after the
       base masks. A revision that adds cells then needs new base masks.
     - high
     - The base carries 971 spare cells in 52 pools beside the revision's
       places, along the forward ACS and over the channels, and the
       revision is made on them in metal alone (Design Plan, sections
       Spare cells and Metal-only revision).
     - The floorplan check's spare section on both final layouts, the
       scan shift through the spare flops, ``scripts/eco_count.py
       --metal-only``, and the revision's sign-off with ports, base layers,
       placement, pins, pin order, outline, clock tree and ``TopMetal1``
       frozen (the LLR unit's transition flops, which the revision renames
       in place, are under ``except`` there, and ``eco_count.py`` pairs
       them with their base cells). In release 1.3 both the base and the
       metal-only revision pass sign-off (run record Release 1.3); in
       release 1.2 the revision's setup missed by 1.838 ns and its rtl
       check failed on 36 LLR-unit registers.
   * - F4
     - The revision's gate at each changed metric bit of the forward ACS
       sits on the block's worst loop. A spare far from its flop adds
       about 2.5 ps for each um.
     - medium
     - A pool of twelve gates at the middle of every one or two
       legalized metric flops holds each flop's share of the gates of its
       change within 40 um, half of the loop's slack at release 1.0's
       sign-off, and the patch changes each such bit with one ``o21ai``
       over the base's nets (Design Plan, section Spare cells;
       Implementation Flow, section Window-start ECO).
     - The floorplan check's ACS reach and its spare metric update check,
       which fails on release 1.2's base and passes on release 1.3's
       (o21ai, nand2 and inverters within 29.2, 31.8 and 36.2 um). In
       release 1.3 the revision meets setup at sign-off; it missed by
       0.514 ns at best in release 1.1 and by 1.838 ns in release 1.2
       (run records Release 1.1 to 1.3).
