Leie-DEMOD Design Plan
======================

Leie-DEMOD is the GMSK demodulator of the ground-station receiver chip. It
takes four complex 8-bit samples per clock from the DDC, tracks carrier phase
and symbol timing with a data-aided loop, and runs a sliding-window max-log
MAP detector on the four-state phase trellis of BT 0.25 GMSK. Two 6-bit LLRs
per clock go to the frame synchronizer, so at 140 MHz the block carries
280 Mb/s. It is built in IHP SG13G2 with the kit's standard cells and two-port
SRAM macros.

We harden the block flat as one level, ``leie_demod``. About 31,000 cells and
eight macros fit one place-and-route run, and a flat block gives the later
functional ECO a single database to work on.

Units
-----

====================================== ============================================ ====== =====
Unit                                   Function                                     Cells  Flops
====================================== ============================================ ====== =====
``input_stage``                        registers ``ddc_data`` and ``ddc_valid`` at  300    70
                                       the pins
``phase_rotator``                      four complex multiplies by the phase NCO's   4,800  300
                                       cosine and sine
``sample_buffer``                      16-sample elastic buffer                     1,200  260
``matched_filter``                     polyphase filters for C0 and C1,             10,500 1,400
                                       ``MF_TAPS`` taps each
``sync_loop``                          decisions, phase and timing detectors, loop  2,600  350
                                       filters, NCOs
``metric_ring``                        ring write side, read addressing             900    250
``branch_metric`` (three)              radix-4 branch metrics from one ring copy    2,100  300
``acs_radix4`` (three)                 forward, acquisition and backward ACS        4,200  300
``llr_unit``                           alpha, gamma and beta to two LLRs per step   2,700  500
``reorder_buffer``, ``output_stage``   symbol order, ``llr_*`` drivers              400    80
``window_control``                     step and window counters, schedule           300    60
``apb_regs``, ``config_cdc``           APB slave, configuration and status          1,700  450
                                       crossings
total                                                                               31,700 4,320
====================================== ============================================ ====== =====

The counts are estimates for ``MF_TAPS`` = 6. At 63.5 um2 per scan flop
(``sg13g2_sdfrbpq_1``) and an average of 10.5 um2 for the other cells they
come to 4,320 x 63.5 + 27,380 x 10.5 = 562,000 um2, which we round to
560,000 um2. The first synthesis replaces these figures.

Data path
---------

There is no backpressure anywhere in the block. The input stage registers the
samples at the pins, and the rotator turns each sample by the phase NCO's
angle. The sample buffer sits between the rotator and the matched filter.
Whenever it holds the samples that the timing NCO asks for, the filter makes
one step of two symbols, and the cycle in which that step leaves the filter is
its step tick. Everything behind the filter, from the ring to the output
stage, advances only on step ticks.

A step normally takes four new samples. When the timing NCO's phase wraps it
takes 3 or 5, which is how a rate offset between transmitter and receiver is
absorbed. For example, a transmitter that is 25 ppm slow drifts by
4 x 25e-6 = 1e-4 samples per clock, so about once every 40,000 clocks one
valid cycle makes no step. A fast transmitter gains a step in a cycle where
``ddc_valid`` is low. The effect at the ports is given in the Interface
Specification, section Rate offsets and slips, and each operation of the
data path is defined to the bit in the Arithmetic Specification.

The filters follow Laurent's decomposition with the two principal pulses C0
and C1, at two samples per symbol. The branch metric of a symbol is a signed
sum of I and Q components of the two filter outputs, so the trellis needs no
multiplier.

Sizing parameter
~~~~~~~~~~~~~~~~

``MF_TAPS`` is the one parameter that sizes the block. It can be 4, 6 or 8,
because the filters use the central taps of an 8-tap table, and 6 is planned.
Each tap costs about 1,750 cells, so the block spans about 28,200 cells at 4
taps to 35,200 at 8. The first synthesis sets ``MF_TAPS`` to the value whose
logic cell count (buffers and ties not counted) comes nearest 31,000.
That synthesis gave 30,078 logic cells at 4 taps, 33,739 at 6 and 35,740 at
8 (run record "First synthesis and the choice of MF_TAPS"), so ``MF_TAPS`` is
4. Throughput does not depend on it. Only the filter length and the number of
samples in a step's window (``MF_TAPS`` + 2) change.

Trellis and memories
--------------------

A window is 64 steps, and the metric ring holds four windows (256 steps). Each
ring word is one step, both filter outputs of both symbols as 8-bit I and Q
(64 bits). The ring is kept in three copies, one per recursion, and each copy
is a pair of 256x32 macros, one for the first symbol of a step and one for the
second.

While window P is written, the acquisition recursion reads window P-1
backwards from equal metrics, the forward recursion reads window P-2 forwards,
and the backward recursion reads window P-3 backwards, starting from the beta
that acquisition left at the start of window P-2. The LLR unit runs beside the
backward recursion and writes the reorder macro in reverse, and the output
reads window P-4 from it in symbol order. State metrics are 12-bit modulo
values, because one radix-4 step spans about +-512. The forward recursion
stores its metrics in the alpha macro as four 8-bit values relative to the
best state. The LLR unit forms all 16 pairwise differences of the four
metrics at once, decides the best state from their signs and selects each
state's clamped difference from the winner, so that one subtraction, the
win logic and a four-way select lie between the forward metric register and
the alpha word. The first form took the best metric first and subtracted
again, which put a select, a second 12-bit subtraction and the clamp behind
the compares; on the layout of commit f0487dd, after the backward ACS was
retimed, those paths were the worst at placement (-1.61 ns).
``scripts/alpha_equivalence.sh`` proves the two forms equal.

===================================== ==== ========================== ======================== =====================================
Macro                                 Inst Port A                     Port B                   Use
===================================== ==== ========================== ======================== =====================================
``RM_IHPSG13_2P_256x32_c2_bm_bist``   6    write, step from filter    read, one recursion      ring, three copies of two macros
``RM_IHPSG13_2P_256x32_c2_bm_bist``   1    write, forward alpha       read, LLR unit           alpha, four slots of 64 words
``RM_IHPSG13_2P_256x16_c2_bm_bist``   1    write, LLRs in reverse     read, output             reorder, two LLRs per word, four slots
===================================== ==== ========================== ======================== =====================================

The macros have no collision handling, and the pipelines between a read and
its use make the window hand-offs tight. Each ring copy therefore has its own
write delay, so that its reader's address stage stays inside the one window
slot it owns. The backward copy is written later than the acquisition copy by
at least the stages of the beta hand-off, which crosses from C3 to C1 in
registers. Alpha and reorder are addressed as four 64-word slots by window
count, so two windows are live in each and a reader has up to two windows of
slack against its writer. The offsets and the condition that keeps each
macro free of a read and a write to one address in one cycle are given in the
Interface Specification, section Trellis schedule. An LLR pair leaves
``LLR_LATENCY`` (272) steps after its step, which is four windows and 16 steps
of pipeline.

Each macro is instantiated through a wrapper that ties ``*_DLY`` to 1, the
BIST inputs to 0 and the bit masks to all ones. The tie-offs are 254 pins on
each 256x32 macro and 142 on the 256x16, on the same edge as the data pins,
and they are the largest share of the load on that edge.

Clocks, resets and modes
------------------------

=========== =========== ========== ======= ===========================
Clock       Port        Functional Shift   Uncertainty setup / hold
=========== =========== ========== ======= ===========================
core        ``clk``     7.142 ns   40 ns   215 / 50 ps
APB         ``apb_clk`` 20 ns      40 ns   600 / 50 ps
=========== =========== ========== ======= ===========================

The two clocks are asynchronous in both modes.

====== ============= =========== =======================
Mode   ``test_mode`` ``scan_en`` Use
====== ============= =========== =======================
func   0             0           operation and capture
shift  1             1           scan shift at 25 MHz
====== ============= =========== =======================

Capture is timed in func mode. Each domain has an active-low reset
(``rst_n``, ``apb_rst_n``). It asserts asynchronously and is released through
a two-flop synchronizer, which ``test_mode`` bypasses. What a reset of one
domain alone does at the ports is given in the Interface Specification,
section Resets.

Configuration crosses to ``clk`` on a held bus with a four-phase request and
acknowledge, and status crosses back the same way. Each side sees the other
side's reset through a synchronizer, so a reset on either side returns the
handshake to idle and does not signal a transfer. All crossing paths are bounded
by ``set_max_delay`` of one core period (7.142 ns). The signals, their
synchronizers and the reset cases are described in section Clock-domain
crossings.

Ports
-----

================ ========================================= ====== =========== ===========================
Interface        Ports                                     Edge   Clock       Budget outside the block
================ ========================================= ====== =========== ===========================
DDC samples      ``ddc_valid``, ``ddc_data[63:0]``         west   ``clk``     input 3.2 ns
Frame start      ``frame_start``                           south  ``clk``     input 3.6 ns
Soft bits        ``llr_valid``, ``llr_data[11:0]``         east   ``clk``     output 2.9 ns
APB              ``paddr``, ``psel``, ``penable``,         south  ``apb_clk`` input and output 10 ns
                 ``pwrite``, ``pwdata``, ``prdata``,
                 ``pready``, ``pslverr``
Clocks, resets   ``clk``, ``rst_n``, ``apb_clk``,          south  none        asynchronous resets
                 ``apb_rst_n``
Test             ``test_mode``, ``scan_en``,               south  both        25% of the clock period in
                 ``scan_in[7:0]``, ``scan_out[7:0]``                          each mode
================ ========================================= ====== =========== ===========================

Widths, bit order and behaviour are given in the Interface Specification,
section Ports. Inputs are driven by ``sg13g2_buf_4`` and outputs see 20 fF.
``frame_start`` has its pin and its constraints but is unread in the base
revision, so it is listed as an unread input with that reason. The register
map holds the loop gains, the NCO seeds, a lock status register and a control
register whose bit 8 is reserved for the ECO and reads 0.

Floorplan
---------

Core size
~~~~~~~~~

The core follows from 52% utilization of the synthesized, scan-replaced cells
plus the macros. The macro sizes come from the kit's LEF files:

=============================== =================== ========== ====== ============
Macro                           Size (um)           Area (um2) Count  Total (um2)
=============================== =================== ========== ====== ============
RM_IHPSG13_2P_256x32_c2_bm_bist 702.83 x 136.97     96,267     7      673,866
RM_IHPSG13_2P_256x16_c2_bm_bist 419.95 x 136.97     57,521     1      57,521
total                                                                 731,387
=============================== =================== ========== ====== ============

With 560,000 um2 of cells the core needs (560,000 + 731,387) / 0.52 =
2,483,000 um2. At 1.5 to 1 with the long side east-west that is
sqrt(1.5 x 2,483,000) = 1,930 um by 1,287 um. The cell figure is an estimate,
so we worked with a 1,910 by 1,275 um core (2,435,000 um2, 53.0% on the
estimate) until RTL freeze.

The RTL was frozen at commit afecb98. Its synthesized, scan-replaced netlist
has 502,005 um2 of cells (30,562 logic cells), so the core needs
(502,005 + 731,387) / 0.52 = 2,371,900 um2, which is 1,886.2 by 1,257.5 um
at 1.5 to 1. Snapped to the 0.48 um track pitch and to whole 3.78 um rows,
the core is 1,885.92 by 1,254.96 um (52.1%). With a margin of three rows
(11.34 um) above and below and the same ratio for the die, the die is
1,916.16 by 1,277.64 um, or 2.448 mm2. The figures below are those of the
frozen outline.

Strips and channels
~~~~~~~~~~~~~~~~~~~

Macros are placed unrotated (R0 or MX), so that their Metal2 pins on one long
edge are reached straight from the rows. In R0 the pins face south. Metal1 to
Metal4 are blocked over a macro and Metal5 runs east-west, so no signal
crosses a strip north to south. We stack the macros in four strips with each
pin edge facing the channel of the logic that reads it. North-south traffic
uses the west band, the channel ends and the gaps in the strips.

::

             north
             +-------------+------------------------------------------------+-----+
             |             | S4  ring ACQ first  | ring ACQ second    R0    | k-o |
             |             +------------------------------------------------+     |
             |                  C3  acquisition ACS                               |
             |                +---------------------------------------------------+
             |                | S3  ring FWD first  | ring FWD second    R0       |
             |                +---------------------------------------------------+
     ddc_*   |  front end       C2  forward ACS against the alpha pins            |
     west    |                        +-----------------------+ gap +-------------+
             |                        | S2  alpha       MX    |     | reorder R0  |
             |                        +-----------------------+     +-------------+
             |                  C1  backward ACS, LLR unit, output stage          |  llr_*
             |  APB           +---------------------------------------------------+  east
             |                | S1  ring BWD first  | ring BWD second    MX       |
             +----------------+---------------------------------------------------+
             south: APB, clocks, resets, test, frame_start

The strips, from south to north, are placed as follows (x from the west core
edge, y from the south core edge):

====== ============================= ====== ========= ========== ================ ==================
Strip  Macros                        Orient Pin edge  Faces      x (um)           y (um)
====== ============================= ====== ========= ========== ================ ==================
S1     ring BWD first, second        MX     north     C1         465 to 1,886     0 to 137
S2     alpha, reorder                MX, R0 N, S      C2, C1     702 to 1,886     370 to 507
S3     ring FWD first, second        R0     south     C2         465 to 1,886     741 to 878
S4     ring ACQ first, second        R0     south     C3         335 to 1,755     1,115 to 1,252
====== ============================= ====== ========= ========== ================ ==================

The sizes follow from the macros:

- S1, S3 and S4 are two 256x32 macros with a 14 um gap, 2 x 702.83 + 14 =
  1,419.66 um long. The gap gives about 29 vertical tracks on each of Metal2
  and Metal4 (pitch 0.48 um) for the few wires that must pass a strip away
  from its ends.
- S2 is alpha, a 60 um gap and reorder, 702.83 + 60 + 419.95 = 1,182.78 um
  long. Alpha read data (32 bits and its address and enable) crosses from its
  pins in C2 to the LLR unit in C1 through the gap, which offers about 250
  vertical tracks on Metal2 and Metal4.
- S1 to S3 sit flush with the east core edge. The west band is then
  1,885.92 - 1,419.66 = 466 um wide beside S1 and S3, and S2 leaves a 237
  by 137 um opening west of alpha that joins C1 and C2.
- The chip's process and temperature monitor takes a 120 by 120 um keep-out
  in the northeast corner (x 1,766 to 1,886, y 1,135 to 1,255). It holds no
  cells and no wires on any layer from Metal1 to TopMetal1. Only S4 reaches
  that height, so S4 alone is shifted 130 um west, which leaves 10 um between
  its east end (x 1,755) and the keep-out. The band is 335 um wide beside S4.
- The strips take 4 x 136.97 = 547.88 um of the height, which leaves
  (1,254.96 - 547.88) / 3 = 235.7 um for each of the three channels.
- A 50 um row along each macro pin edge is kept for that macro's capture
  flops, hold buffers and tie cells.

The forward ACS sits against the alpha pins in C2. The backward ACS and the
LLR unit sit in C1 beside the ring BWD pins, and the output stage at the east
end of C1 next to the reorder pins and the ``llr_*`` pins. The acquisition
ACS sits in C3. Each ACS is placed as one compact group, and the forward ACS
keeps about 10% free placement area around it for the ECO. The APB slave sits
in the southwest corner next to its pins.

Because S1 reaches the south core edge from x = 465 um, all south pins are
placed west of it, under the west band. The ``llr_*`` pins are placed on the
east edge within the height of C1 (y 137 to 370 um), beside the output
stage.

Front-end region
~~~~~~~~~~~~~~~~

The front end (input stage, rotator, sample buffer, matched filter and sync
loop) and the APB slave are 21,100 cells with 2,830 flops, or
2,830 x 63.5 + 18,270 x 10.5 = 371,500 um2 at synthesis. We allow about 15%
more for the clock tree, repair and hold buffers, which gives 427,000 um2.

The first plan gave them a 360 um band, because all four strips stopped short
of the keep-out, which is 360 x 1,275 = 459,000 um2. That is 81% at synthesis and
about 93% after the tree, while the channels held about 17%. Design review
finding R1 showed it and led to the present floorplan.

The front-end region is now everything west of x = 565 um, that is the band
plus the first 100 um of each channel, less the macros and their 50 um pin
rows:

====================================================== ============
Part                                                   Area (um2)
====================================================== ============
565 x 1,254.96 um                                       709,052
S1 and S3, first 100 um                                 -27,394
S4, x 335 to 565 um                                     -31,503
pin rows of S1 and S3, first 100 um                     -10,000
pin row of S4, x 335 to 565 um                          -11,500
region                                                  628,655
====================================================== ============

The front end then fills 371,500 / 628,700 = 59% at synthesis and about
427,000 / 628,700 = 68% after the tree and repair. The rest of the logic
(188,500 um2) spreads over about 930,000 um2 of channel east of the region,
near 20%. The CI floorplan check (``scripts/check_floorplan.py``) fails when
the standard-cell area placed in the west band (west of S1 to S3, and west of
S4 above it) exceeds 70% of the band's rows on the placed design.

Timing budgets
--------------

Phase loop
~~~~~~~~~~

The phase loop must close in 11 cycles or fewer, counted from the rotator's
input register, whose ``theta`` rotates a group of samples, to the update of
the phase NCO register that those samples cause. The stages are those of the
Arithmetic Specification:

====================================== ======== ======= ======
Stage                                  Register Edge    Cycles
====================================== ======== ======= ======
rotator products                       R1       E1      1
rotator output                         R2       E2      1
sample buffer write                             E3      1
filter window register                 F1       E4      1
filter products                        F2       E5      1
filter partial sums                    F3       E6      1
filter output                          F4       E7      1
decision and phase error               D        E8      1
loop filter                            L        E9      1
phase NCO                              N        E10     1
total                                                   10
====================================== ======== ======= ======

The buffer's fill can add one cycle of waiting during a slip. A slow slip
takes five samples, which can leave the fill at ``MF_TAPS`` + 1, one short of
a step, so the next step waits one cycle for the next group and that group's
loop closes in 11 cycles. The wait cannot be longer, because a group
brings four samples and a step takes at most five, so one more group always
completes the window. A fast slip takes three samples, and the next step still
fires at once. Its window holds part of the newest group as long as the fill
stays below ``MF_TAPS`` + 6, and the extra samples are taken up by steps made
in the gaps of ``ddc_valid`` that a fast transmitter needs (Interface
Specification, section Rate offsets and slips). The timing loop has no
latency bound.

Add-compare-select
~~~~~~~~~~~~~~~~~~

The radix-4 ACS must complete one step per clock, and its result feeds the
next step, so it cannot be pipelined.

================================================ ===========
Item                                             ns
================================================ ===========
clock period                                     7.142
setup uncertainty                                -0.215
capture flop setup, slow corner (about)          -0.3
clock-path derate (about)                        -0.1
available for a derated path                     6.5
================================================ ===========

In each state the four candidate sums (12-bit adds of metric and branch
metric) are compared in six parallel modulo comparisons, and a one-hot select
picks the survivor. A compare does not wait for the two sums. Candidate j
less candidate k is metric j plus the inverse of metric k plus one plus the
difference of the two branch values, and that difference comes from gamma
alone, so it is ready when the restart select settles. One carry-save stage
takes the three words to two and one 12-bit addition gives the sign, in
parallel with the candidate adds. The loop is therefore the restart select,
one carry-save stage, one 12-bit carry, the win logic and the select. On the
synthesized netlist without wires the backward loop takes 4.83 ns at the
slow corner, against 5.61 ns for the add-then-subtract form of the frozen
RTL (run record Closure of the base revision), and
``scripts/acs_equivalence.sh`` proves the two forms equal. The carry-save
form costs about 5,500 cells over the three units. A tree of two
compare-and-select levels in series puts a second 12-bit compare and a
second select behind the first select, about 6.4 ns in all. That leaves
0.1 ns for the wires of a group that spans four states, so we do not use it.
Design review finding R7 covers this.

The forward and backward ACS are built in a retimed form (``RETIMED``); the
acquisition ACS keeps the base form. The restart select sits at the end of
the step instead of the start: the metric register holds the metrics that
the next step starts from, and at the restart tick it takes the value that
the base form would have read from its start input one tick later. For the
backward ACS that is the beta hand-off's first register in place of its
second; for the forward ACS it is the start metrics (all 0 in the base, the
window-start values in the revision, section Window-start revision). The
loop then starts at the metric register, and the four restart flops, their
12-load strobe nets and the select leave it, as does the hand-off's second
register, whose place the metric register takes. On the layout of commit
9518f86 the worst backward loop path started at a restart flop, and the
paths from the backward ACS into ``u_llr_unit`` (-0.56 ns) ran through the
same select. On the layout of commit f0487dd, with the backward ACS
retimed, the worst placed path ran from a forward restart flop through the
select into the alpha normalization (-1.61 ns at placement), so the forward
ACS was retimed the same way. ``scripts/acs_retime_equivalence.sh`` proves
by k-induction, in both directions, that both forms give the same metrics
from the first restart tick after a reset on. Before that tick the base
form gives its start input or its own state and the retimed form its state.
The fill count of ``window_control`` holds the output off for 272 steps
after a reset, the forward recursion first restarts at step 131 and the
first backward restart comes within 64, so we expect no LLR that leaves the
block to depend on that time. No proof covers this part; the bench's
``core_reset`` runs, which reset the core in traffic 25 times each, are the
check that covers it (run record of the retimed forward ACS).

Each ACS is placed as one compact group with its loop's cone, the fan-in of
its registers back to the registers that launch into it (about 5,000 to
6,300 cells and 59,000 to 74,000 um2 per unit in the carry-save form). The
placement stage draws the group into a box at 55% of its cell area, between
the macros and the pin-row fences of its channel. Boxes at 40% that reached
into the fences, whose cells legalization pushed out again, spread the
backward loop's carry chain over 400 um; boxes at 55% that reached into them
overflowed global routing (run record ACS boxes clear of the pin rows). The
channels are about 230 um high and the fences take 50 um on each pin edge,
so each box is a band 133 to 183 um high and 640 to 810 um long.
Legalization, repair buffers and the tree's placement spread the edge of a
group by a few rows, so the floorplan check allows a bounding box of 1.5
times the box, 2.7 times the group's cell area.

SRAM read and hold
~~~~~~~~~~~~~~~~~~

At the slow corner a macro takes 5.3 to 5.5 ns from clock to ``*_DOUT``.

================================================ ===========
Item                                             ns
================================================ ===========
clock period less setup uncertainty              6.927
read, 5.5 ns with 5% derate                      -5.78
capture flop setup (about)                       -0.3
left for wire and skew                           0.85
SRAM clock offset                                +0.5
left with the offset                             1.35
================================================ ===========

A single gate at the slow corner and its wire would take a large part of what
is left, and the skew between the macro's leaf and the capture flop's leaf
must fit in the rest. Each ``*_DOUT`` bit is therefore registered by a flop
within about 50 um of its pin, with nothing in between.

Macro inputs need 0.9 to 1.1 ns of hold at the slow corner. Clocking the SRAM
about 0.5 ns ahead of the register leaves moves the hold window back by the
same amount, so a launch flop at the pin needs only 0.4 to 0.6 ns plus the
50 ps hold uncertainty, less the flop's clock-to-output delay (about 0.27 ns at
the slow corner). Hold buffers in the pin row make up the remainder. The offset
costs 0.5 ns of setup on the macro inputs. With about 1.0 ns of macro input
setup, 6.927 - 0.5 - 1.0 = 5.4 ns is left for a path from a register beside
the pin, which is ample. Hold must also be met at the fast corner.

Port budgets
~~~~~~~~~~~~

Port budgets are taken against the mean clock arrival at the port registers,
so insertion delay does not count against them but a port register's skew
around that mean does.

==================================== =========== ======== ===============================
Ports                                Clock       Outside  Inside, after uncertainty
==================================== =========== ======== ===============================
``ddc_valid``, ``ddc_data``          ``clk``     3.2 ns   7.142 - 3.2 - 0.215 = 3.73 ns
``frame_start``                      ``clk``     3.6 ns   7.142 - 3.6 - 0.215 = 3.33 ns
``llr_valid``, ``llr_data``          ``clk``     2.9 ns   7.142 - 2.9 - 0.215 = 4.03 ns
APB inputs and outputs               ``apb_clk`` 10 ns    20 - 10 - 0.6 = 9.4 ns
chains 0 to 6 scan ports, func       ``clk``     1.786 ns 7.142 - 1.786 - 0.215 = 5.14 ns
chain 7 scan ports, func             ``apb_clk`` 5 ns     20 - 5 - 0.6 = 14.4 ns
every port, shift                    both        10 ns    40 - 10 - 0.6 = 29.4 ns or more
==================================== =========== ======== ===============================

The first flop behind each input and the last flop before each output sit
at the pin. Test ports get 25% of their clock's period in each mode. In
func mode that is 1.786 ns on ``clk``, and ``scan_out`` is then a live path
from the last flop of each chain, which is why the chains end beside the
south test pins (design review finding R6). Port registers are held within 3%
of the period of the mean arrival, 0.214 ns on ``clk`` and 0.6 ns on
``apb_clk``.

Power grid
----------

Cells have Metal1 rails. The block grid is Metal5 horizontal straps and
TopMetal1 vertical straps, and TopMetal2 is left to the chip. Metal5 straps
cross every macro to reach its Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``), and ``VDDARRAY!`` joins ``VDD``. The Metal5 pitch over the strips
is the one trade-off of the grid, because Metal5 also carries all east-west
signal over the macros, and each strip has about 326 Metal5 tracks
(136.97 / 0.42) to share between the two.

As built, the Metal5 straps run only across the macros. Over the channels
the grid generator could not fit them beside the signal routing, so the
Metal1 rails are tied straight up to the TopMetal1 straps (4 um wide, 50 um
pitch per net) by via stacks, and Metal5 in the channels is left to signals.
The IR check at sign-off judges this grid.

The chip feeds the block where its TopMetal2 straps cross our TopMetal1
straps. The pitch assumed for those straps is stated in the Leie-DEMOD
Integration Notes, section Power, and sign-off takes the crossings at that
pitch as the supply sources. Static IR drop must stay within 3% on each rail
(36 mV at 1.2 V). That is the block's share only. The chip's drop up to
the crossings adds to it and is budgeted by the chip. The drop reached will be
filled in from the sign-off run.

Clock tree
----------

The ``clk`` root enters at the south edge in the west band. A trunk runs up
the band and branches east along each channel. Trunks are routed at the
layers' minimum width, like every clock net. A trunk net (a clock net above
at least 256 registers) drives one buffer level of the tree, so its
charging current C x 1.32 V x 140 MHz stays far below the 0.40 mA that a
0.2 um wire carries at the technology LEF's 2 mA/um. On a routed layout of
the frozen netlist the worst of 30 trunks drew 0.03 mA. The run record
Closure of the base revision gives every trunk's current, slew and load on
this layout. Slew and skew at the registers are judged at the leaves by
sign-off. A double-width, double-spacing rule bought nothing measurable,
and the detailed router dropped segments of ruled nets in the routed ECO. Leaves hold at most 8 sinks, the kit's
fanout limit. With about 4,320 flops and 8 macros that is at least 541 leaves
on ``clk`` and ``apb_clk`` together. The ``apb_clk`` tree stays in the
southwest corner.

The SRAM clock pins are clocked about 0.5 ns ahead of the register leaves,
which helps both the read path and the input hold (section SRAM read and
hold). The exact offset is derived from the Liberty tables when the tree is
built, and will be filled in from that run. Port registers are held within
3% of the period of the mean arrival.

Leaves reserved for the ECO are described in section Provisions for the
functional ECO.

Scan and clock gating
---------------------

Every flop is a scan flop (``sg13g2_sdfrbpq_1``). The SRAMs are not on the
chains.

====== ============ ===================================================
Chain  Clock        Flops
====== ============ ===================================================
0 to 6 ``clk``      balanced, about 550 to 620 each
7      ``apb_clk``  every ``apb_clk`` flop
====== ============ ===================================================

The ``clk`` chains are ordered by placement. All chains start and end on
flops beside the south test pins. No chain ends on the first stage of a
synchronizer, because that stage must drive only its second stage to keep a
full period for resolution.

Register groups that share an enable (step ticks, pipeline valids, APB write
strobes) are clocked through the ``clock_gate`` wrapper around
``sg13g2_slgcp_1``. Its test enable is on ``scan_en``, so gated flops shift too.

Provisions for the functional ECO
---------------------------------

After netlist freeze one ECO, delivered as the window-start revision, changes
how the forward recursion starts a window. When ``CTRL`` bit 8
(``window_start``) is set and a window's first step carries a frame mark, the
recursion starts that window from state zero, with the other states at the
floor metric, instead of running on. Both revisions are delivered, and with
the bit clear the new one gives exactly the LLRs of the base. What a user
sees is given in the Interface Specification, section Frame marks and window
start, and the mark's path and the floor to the bit in the Arithmetic
Specification, section Window start.

The mark belongs to the samples, not to a cycle. ``frame_start`` is sampled
with ``ddc_valid`` and marks the group of four samples taken in the same
cycle, so a user asserts it for one cycle together with the samples that
begin the frame. The mark then travels with that group through the input
register, the rotator (two stages), its sample-buffer slot, however long the
group waits there, and the filter. The step that takes the group's first
sample out of the buffer carries the mark. Without a slip since the reset
that is the step whose window begins with that sample. After slips it can
be the step whose window begins up to three samples earlier, because the
read pointer then need not sit on a group boundary. The mark is judged at
one boundary only, the write of window position 0 into the forward ring copy.
A flag per ring window carries it from there until the forward recursion
reaches that window. A mark on a step that is not a window's first step has
no effect. Because the buffer wait changes with gaps and slips, and the three
ring copies are written with different delays, no fixed offset on the pin can
stand in for this path.

Structure
~~~~~~~~~

The revision adds a mark register beside the valid of every front-end stage
and leaves the data path alone.

- ``input_stage`` registers ``frame_start`` at its pin at every edge. The
  rotator's first stage takes it together with ``in_valid``, so a pulse with
  ``ddc_valid`` low marks nothing, and its second stage passes it on with
  ``rot_valid``.
- ``sample_buffer`` keeps one mark per group of four entries and loads it
  with the group, so a dropped group drops its mark. At a fire the step's
  mark is the OR of the marks of the groups whose first entry lies among the
  ``adv`` entries the step takes. That needs the low two bits of the read
  pointer, ``adv`` and a four-way select, about 15 gates.
- The filter carries the fire's mark for four edges (F1 to F4), so it is
  valid in the step's tick beside ``step_data``. These four flops are a plain
  delay line, so they can sit at the forward ACS and the fire's mark crosses
  to C2 on one wire.
- ``apb_regs`` gets ``CTRL`` bit 8 on the ``CTRL`` write gate, with reset
  value 0, and reads it back. ``config_cdc`` carries it on the held bus
  beside the ``CTRL`` fields and loads the core's copy (reset 0) with them
  under the ``CTRL`` mask bit. We put the new held-bus bit above the mask, so
  the positions of the present fields do not move.
- ``trellis_engine`` gets four window flags. At the tick of a step with
  forward write position 0 (the forward copy is written with no delay, at
  edge n for step n) the flag of ring window ``n[7:6]`` loads the step's mark
  ANDed with the core's ``window_start``. In the tick where
  ``forward_first_next`` can be high, at position ``(FORWARD_FIRST - 1) mod
  64``, the flag of the window that the forward reader is in is ORed into
  ``forward_restart_next``. The same value switches
  ``forward_start_metrics_next`` from all zeros to the window-start metrics,
  and the retimed forward ACS (section Add-compare-select) loads them into
  its metric register at that tick. The start values therefore enter at the
  register's input, beside the restart select, and the forward ACS loop,
  which has no slack to spare, gets no deeper.

The flags are written 131 steps before they are read and rewritten 256 steps
after, so each holds its window's value for as long as it is needed. They
are cleared by the core reset. The two reads at position 2 before the
forward recursion first starts (edges 2 and 66) find ring windows 2 and 3,
which are first written at edges 128 and 192, so they see zeros and make no
extra restart.

We sample ``window_start`` at the flag's write, in the same tick as the mark
is judged. Sampling it at the forward start instead costs the same one AND
gate, but then a change of the bit would act on marks up to 131 steps old,
and a user who sets the bit just before sending a frame could not tell which
windows it covers.

============================== ===== =========== ==================================
New flops                      Count Clock       Leaf
============================== ===== =========== ==================================
``frame_start``, R1 mark       2     ``clk``     beside ``frame_start``
R2 mark, buffer group marks    5     ``clk``     front-end band
F1 to F4 marks                 4     ``clk``     around the forward ACS
window flags                   4     ``clk``     around the forward ACS
core ``window_start``          1     ``clk``     beside ``config_cdc``
``CTRL`` bit 8                 1     ``apb_clk`` control register, ``CTRL`` write gate
held-bus bit                   1     ``apb_clk`` a leaf of the held-bus gate
total                          18
============================== ===== =========== ==================================

The reserved leaves hold the flops at the pin, at ``config_cdc``, at the
forward ACS and in the control register. The front-end band has one reserved
leaf, which takes two new flops, so three of the five band flops must go on
free ``clk`` leaves of the band with fewer than 8 sinks, and the held-bus bit
needs a leaf of its own gate with room. The ECO script has to find those
places on the routed database, which we have not checked yet.

The ECO is a script on the routed database. It may add at most 150 cells and
move or resize at most 300 existing ones, with the macros, pins, power grid
and clock tree frozen. We expect it to need the 18 flops above and about 70
gates, most of them on the buffer's mark selection, the flag write and read
and the enable muxes of flops that sit on ungated leaves, plus about 10
buffers on the two long wires to the forward ACS (the fire's mark from the
band and ``window_start`` from ``config_cdc``). That is about 100 cells. The
start values need no gates, because each bit of
``forward_start_metrics_next`` is either the window's restart or 0.

The base layout prepares for it:

- ``frame_start`` has its pin and its constraints.
- Ungated ``clk`` leaves of at most 6 sinks are reserved beside the
  ``frame_start`` pin, beside the ``clk`` side of ``config_cdc``, in the
  front-end band between the sample buffer and the filter (for the marks
  that travel with the samples) and around the forward ACS (at least two
  there, for the four window flags). Each takes two
  new flops without passing the limit of 8 sinks. They are held to the
  port-register skew window and passed by a chain, so a new flop joins a
  chain where it stands.
- An ``apb_clk`` leaf of at most 6 sinks is reserved in the control register.
- The forward ACS keeps about 10% free placement area around it.

Spare cells
~~~~~~~~~~~

The customer confirms only after the base masks are made whether their
modulator resets its phase at the sync marker, so the window-start revision
must be possible in metal alone. A metal-only change can reconnect cells but
can add none, so the base carries spare cells from its placement on, and the
revision is made from them (section Metal-only revision below). A later fix
of another kind draws on what the revision leaves.

We size the mix from the revision as the database ECO of release 1.0 made
it: 18 scan flops with reset, 91 gates (nand2, inv, a21oi, a22oi, o21ai,
nor2, mux2 and a few nand3, nand4, nor3, nor4, nand3b and nor2b), 7 delay
cells and 7 buffers for hold and slew, and 12 antenna diodes. The spares
hold only seven gate kinds, so the three- and four-input gates of that list
become two or three cells each, and the revision needs about 110 gates. The
plan provides more than five times that, most of it at the forward ACS, so the
revision leaves room for a second fix of about its own size. A metal-only change can add no tie cell, hold or
repair buffer or antenna diode, so the mix carries those too.

============================ ===== =============================================
Spare                        Count Use
============================ ===== =============================================
``sg13g2_sdfrbpq_1``         36    flops, 4 of them on ``apb_clk`` gates
one- to three-input gates    598   nand2 178, inv 114, nor2 57, a21oi 89, o21ai
                                   89, mux2 54, a22oi 17
``sg13g2_dlygate4sd3_1``     39    hold
``sg13g2_buf_2/4/8``         35    slew and long wires (8, 15, 12)
``sg13g2_antennanp``         32    antennas on new routes
``sg13g2_tielo/tiehi``       231   tie the spares' inputs (211, 20)
total                        971
============================ ===== =============================================

Each pool stands beside a place where the revision lands. Its place is the
middle of a few registers, found by name on the placed design, so it follows
the placement whatever the placer does:

================= ======= ===== ===== ============================================
Pool              Kit     Flops Gates Placed at the middle of
================= ======= ===== ===== ============================================
``frame_start``   small   2     9     ``u_input_stage.in_valid``
``rotator``       small   2     9     ``r1_valid`` and ``rot_valid``
``sample_buffer`` front   4     27    ``write_group`` and ``fill``
``filter``        front   4     27    ``f1_valid`` to ``f3_valid``, ``step_valid``
``ring_write``    ring    6     17    ``forward_write_address``
``config_core``   small   2     9     ``cfg_valid``, ``cfg_load``, ``config_take``
``control``       apb     2     10    ``reg_phase_loop`` (``CTRL`` write gate)
``held_bus``      apb     2     10    ``held_config`` (held-bus gate)
``acs_fwd_0-31``  acs     0     12    one or two legalized metric flops of the forward ACS
12 clusters       general 1     8     west band and channels C1 to C3
================= ======= ===== ===== ============================================

The window flags and the F4 mark sit at the forward ring write, so the
``ring_write`` pool has six flops. The control and held-bus pools' flops are
clocked from the ``CTRL`` write gate and the held-bus gate, because the
revision's ``CTRL`` bit and held-bus bit load through those gates. Every
other spare flop is on plain ``clk``. The general clusters stand at a fifth,
a half and four fifths of the core's height (west band, C1, C2 and C3 channel
centres) and at 40%, 62% and 84% of its width in the channels, so no place
of the core is more than about 250 um from a cluster.

The forward ACS loop is the block's worst path, and the revision changes the
input of every metric bit whose start value becomes the window's restart
(bits 10 and 11 of states 1 to 3, which the floor value sets): each takes an
``o21ai`` over the base's gate's two nets and the restart, or, built from a
copy of the revision's own netlist, an inverter and two nand2 (release 1.1).
The late ACS result then runs to the spare and back to the flop.
At the slow corner a nand2 or mux2 takes about 4.3 ns/pF and an a21oi or
o21ai about 10 ns/pF, and a signal wire carries 0.17 fF/um, so the detour
costs about 2.5 ps for each um of distance between flop and spare. We keep
half of the loop's 0.18 ns of slack at sign-off (release 1.0) for the
revision's gates, which leaves 0.1 ns for the detour, or 40 um
(``SPARE_ACS_REACH``). A pool of twelve gates at the middle of every one or
two metric flops, cut by their place after the first legalization, holds two
``o21ai``, four nand2 and two inverters, a share of each for both flops
(``SPARE_ACS_NEED``), and the floorplan check holds every metric flop to
its pool and to its share of those gates within that distance. Groups of
three left six flops 41 to 55 um from their pool. Release 1.2 placed the
pools, one nand2 and one inverter each, where the flops stood before
legalization; legalization and repair moved the flops, one pool ended
88.6 um from the nearest metric flop, and the revision took gates up to
1 mm away. The ACS pools take two rows each, about 21 um wide.

The pools are inserted by ``flow/spares.tcl`` in the placement stage, after
the ACS clusters are drawn and before legalization, repair and the tree; the
forward ACS pools come after the first legalization and before setup
repair.
Each pool's cells fill a block of three rows (two for an acs pool), as near its place as the rows,
the macros' halos, the pin-row fences and the blockages allow, and are fixed
there. Gate and diode inputs are tied low, flop data inputs low and flop
resets high, at most eight inputs on a tie cell, and gate outputs stay open. Each spare
flop joins the scan chain of its clock domain after its nearest chain flop,
so the tree builder hangs it on a leaf of its region and it shifts with the
chain. Spare gates, ties and their nets are ``dont_touch``, so repair neither
sizes nor buffers them. The flops stay free, because a ``dont_touch`` flop
stops the tree builder.

Antennas on the revision's new routes are mended with the spare diodes. A
net that breaks a ratio after routing takes the free diode nearest the
failing gate pins and is routed again.

A later metal fix maps its change onto the free spares in the same way: the
views' spare list (``leie_demod_spares.txt``) gives every spare with its
master, pool, place and state, and the revision's stage shows how a patched
netlist is taken onto them.

Metal-only revision
~~~~~~~~~~~~~~~~~~~

The revision's stage (``flow/eco_metal.tcl``) starts from the final base
database. It synthesizes the patched RTL onto the spares' masters only,
compares the two netlists by simulation words, and patches the database
where the change enters: with one spare gate over the base's nets where one
serves (each floor-value metric bit takes an ``o21ai`` in place of the
base's ``nor2``), and with a copy of the new netlist's gates otherwise. The
base's register-array flops that the revision's RTL names otherwise are
renamed in place. Each new flop takes the free spare flop of its clock
nearest its logic, which already sits on a leaf and a chain, and each new
gate the nearest free spare of its master, nearest pairs first. Cells that
the change leaves dead stay in place with their inputs tied. Repair may only
buffer the changed nets with spare masters, and its buffers and delay cells
then go onto spares too. Only the touched nets are routed again.

Its sign-off freezes what metal-only means: ports, the base layers,
placement, pins, pin order, outline and clock tree, and the ``TopMetal1``
straps, with the renamed flops under ``except``. Equivalence proves the
revision equal to the patched RTL's synthesis, and the rtl check to the
patched RTL.

Figures from runs
-----------------

================================================ ========================== ==========================================
Figure                                           Value                      Run
================================================ ========================== ==========================================
logic cells at ``MF_TAPS`` 4 (no buffers, ties)  30,562 (frozen RTL)        RTL freeze and the frozen outline
utilization of the core at synthesis             52.1%                      RTL freeze and the frozen outline
front-end band density at placement              32.7% of its rows          RTL freeze and the frozen outline
ACS loop slack, slow corner, ideal clocks        -0.25 ns                   RTL freeze and the frozen outline
SRAM read slack, slow corner, ideal clocks       +0.59 ns                   RTL freeze and the frozen outline
worst slack, slow corner, ideal clocks           -0.247 ns                  RTL freeze and the frozen outline
SRAM clock offset, slow and fast corners         0.488 and 0.204 ns         Second full pass
mean clk insertion, slow corner                  2.13 ns                    Second full pass
setup worst slack after routing, slow corner     -2.919 ns (sign-off)       Second full pass
static IR drop per rail                          0.05% (VDD and VSS)        Second full pass
================================================ ========================== ==========================================