Leie-DEMOD Interface Specification
==================================

Leie-DEMOD takes four complex samples per ``clk`` cycle from the DDC and
delivers two 6-bit LLRs per cycle to the frame synchronizer. A 32-bit APB
slave on ``apb_clk`` holds the loop settings and reports lock. This document
gives what is seen at the ports and registers. The arithmetic behind the
LLRs is in the Arithmetic Specification.

The block is delivered in two revisions. The window-start revision, the
block's one functional ECO, adds ``CTRL.window_start`` and reads
``frame_start``. With that bit clear it behaves exactly as the base
revision, and everything in this document holds for both unless a section
says otherwise.

Ports
-----

============== ===== ========= ======== ==========================================
Port           Dir   Width     Clock    Function
============== ===== ========= ======== ==========================================
clk            in    1                  core clock, 140 MHz
rst_n          in    1         async    core reset, active low
apb_clk        in    1                  APB clock, 50 MHz, asynchronous to clk
apb_rst_n      in    1         async    APB reset, active low
ddc_valid      in    1         clk      ``ddc_data`` holds four samples
ddc_data       in    64        clk      sample n in bits 16n+15 to 16n, I upper
frame_start    in    1         clk      frame mark for the samples of its cycle,
                                        read in the window-start revision only
llr_valid      out   1         clk      ``llr_data`` holds two LLRs
llr_data       out   12        clk      earlier symbol in bits 5 to 0
paddr          in    8         apb_clk  byte address
psel           in    1         apb_clk
penable        in    1         apb_clk
pwrite         in    1         apb_clk
pwdata         in    32        apb_clk
prdata         out   32        apb_clk
pready         out   1         apb_clk  no wait states, low while the APB side is in reset
pslverr        out   1         apb_clk  1 for an unmapped address
test_mode      in    1         static   0 in operation
scan_en        in    1         both     0 in operation
scan_in        in    8         both     chain inputs; chain 7 is on apb_clk
scan_out       out   8         both     chain outputs
============== ===== ========= ======== ==========================================

There is no backpressure. Every input is sampled by a register at the pin,
and every output comes from a register at the pin. In the base revision
``frame_start`` has its pin and constraints but no effect. Its use in the
window-start revision is given in section Frame marks and window start.

Sample stream
-------------

A group of four samples is taken at every rising edge of ``clk`` where
``ddc_valid`` is high and the core holds a configuration. The demodulator
produces one step of two symbols whenever its sample buffer holds the
samples that the timing NCO asks for, and every step yields two LLRs
``LLR_LATENCY`` (272) steps later. At zero rate offset and with
``ddc_valid`` held high, ``llr_valid`` is therefore high in every cycle once
the pipeline has filled, which is 560 Mb/s of soft bits for 280 Msym/s.

Gaps in ``ddc_valid`` pass through as gaps in ``llr_valid``. The engine
advances only on steps, so a gap delays the LLRs but never loses or repeats
one.

Rate offsets and slips
~~~~~~~~~~~~~~~~~~~~~~

The timing NCO moves the filter by 3, 4 or 5 samples per step. A slow
transmitter (more than two samples per symbol) makes the buffer run low, and
then one valid cycle yields no step and ``llr_valid`` has one gap more than
``ddc_valid``. A fast transmitter makes the buffer fill, and a step is then
made in a cycle where ``ddc_valid`` is low, so ``llr_valid`` has one gap
fewer. The symbol rate can exceed two per clock only where ``ddc_valid``
leaves such gaps. If the buffer has no room for a group, that group is
dropped and ``STATUS.overflow`` is set. No symbol is lost or repeated by a
slip.

First output
~~~~~~~~~~~~

After a core reset the step count starts at zero with the first step. The
output stage marks nothing valid until the step count reaches
``LLR_LATENCY``, so the first LLR pair that comes out belongs to step 0 and
was computed from samples taken after the reset. No word of the ring, alpha
or reorder memories from before the reset is ever marked valid.

Frame marks and window start
----------------------------

This section applies to the window-start revision. A frame synchronizer
that knows where a frame begins can have the detector start a window from
the frame's known first state, instead of running on from the previous
window. The user asserts ``frame_start`` for one cycle together with the
group of four samples that begins the frame. If ``CTRL.window_start`` is set
and the frame begins a window, the forward recursion starts that window from
state zero (s = +1, d = +1) with metric 0 and the other three states at the
floor metric. The floor and the cycle-level path of the mark are given in
the Arithmetic Specification, section Window start.

The start is right only if the phase loop has locked at the transmitter's
phase reference. At the opposite rotation, at which the loop locks as well,
a mark costs about one bit in its window, and the block does not tell the
two lock points apart.

The mark belongs to the samples, not to a cycle. ``frame_start`` is sampled
at every rising edge of ``clk`` with ``ddc_valid``, and when both are high it
marks the group taken at that edge. The mark waits in the sample buffer with
its group and goes to the step that takes the group's first sample (sample
0) out of the buffer. A step takes 3, 4 or 5 new samples, so every sample is
taken by exactly one step. While the read point sits on a group boundary,
the marked step is the one whose filter window begins with sample 0. Each
slip moves the read point by one sample, and slips happen even at zero rate
offset while the timing loop dithers around a sample boundary. With the read
point off the boundaries, the marked step's window begins one to three
samples before sample 0.

The mark acts only if the marked step is the first step of a window
(position 0, step 64W). The core then samples ``CTRL.window_start`` in that
step's tick, when the step is written into the forward copy of the ring, and
keeps the result in a flag for that ring window until the forward recursion
reaches the window 131 steps later. The forward recursion starts window W
from the window-start metrics when the flag is set, and runs on through
every later window boundary as usual. LLRs of steps before 64W do not
change, while those of window W and the windows after it may. They appear
at the pins ``LLR_LATENCY`` steps after their steps.

For example, with ``ddc_valid`` high in every cycle, no slip since the
reset and ``MF_TAPS`` at 4, the step that takes the group sampled at edge c
also needs two samples of the next group, so it fires once that group is in
the buffer and its tick is cycle c + 8. A pulse with the group whose first
sample step 256 takes starts window 4, and the first LLRs that can differ
leave the block at the end of the tick of step 528.

Requests that meet
~~~~~~~~~~~~~~~~~~

====================================== ==================================================
Case                                   Outcome
====================================== ==================================================
Mark on a group whose first sample     No effect. The mark is not carried on to a later
is taken by a step other than a        step.
window's first step
Two marks within one window            Only a mark carried by the window's first step
                                       acts. A step that takes five samples can take the
                                       first samples of two groups, and their marks then
                                       act as one.
``frame_start`` high while             Marks nothing, and the next valid group is not
``ddc_valid`` is low                   marked. Held high over several cycles, it marks
                                       each group taken in those cycles.
Marked group dropped                   The mark is dropped with the group, whether the
                                       core did not yet hold a configuration or the
                                       buffer had no room (``STATUS.overflow``).
Mark across a ``ddc_valid`` gap or a   The mark waits in the buffer with its group for as
timing slip                            long as the group waits, and goes to the step that
                                       takes the group's first sample. A step that takes
                                       three samples may take no group's first sample.
``CTRL.window_start`` written in       The value is sampled in the tick of each window's
mid-traffic                            first step. The first window that can use a new
                                       value is the first whose first step ticks after
                                       the core has loaded the write, and every later
                                       window uses it too. A window whose first step
                                       ticks before the write's APB setup phase uses the
                                       old value, and one whose first step ticks more
                                       than 1 us after the write completes on APB uses
                                       the new one. Between these, either value is
                                       correct, but each window uses one of them.
``CTRL.window_start`` cleared after a  The window still starts from the window-start
window's first step has ticked         metrics, because its flag was set in that tick.
``CTRL.window_start`` clear            Marks have no effect. Every LLR is exactly that of
                                       the base revision.
``rst_n`` alone with the bit set       Marks in flight and the window flags are cleared,
                                       and the core's copy of ``CTRL`` returns to 0 until
                                       the first transfer. The APB register keeps bit 8,
                                       and the first transfer carries it, so a mark on the
                                       first group taken after ``cfg_valid`` rises starts
                                       window 0.
APB access in the first cycle after    Completes normally (section Resets). A write of
``rst_n`` ends                         ``CTRL`` in that cycle goes with the first
                                       transfer, so its ``window_start`` holds from step 0.
``apb_rst_n`` alone with the bit set   ``CTRL`` on APB returns to 0x0000_0003, so bit 8
                                       reads 0, but the core keeps ``window_start`` set
                                       and marks go on acting. A later write of another
                                       register leaves it set. A write of ``CTRL`` sends
                                       the written bit 8.
APB access in the first cycle after    Waits two cycles with ``pready`` low (section
``apb_rst_n`` ends                     Resets). A read of ``CTRL`` returns 0x0000_0003,
                                       although the core still uses bit 8 set. A write
                                       of ``CTRL`` is sent, and the core takes its bit 8
                                       within 1 us as for any write.
====================================== ==================================================

In the base revision ``CTRL`` bit 8 reads 0 and ignores writes, and
``frame_start`` has no effect.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
through a two-flop synchronizer (bypassed when ``test_mode`` is 1).

============================ =====================================================
Event                        Outcome
============================ =====================================================
``rst_n`` alone              The core clears its pipeline, NCOs and step count,
                             and drops samples until it holds a configuration.
                             The APB registers keep their values. The APB side
                             sees the core reset and sends the whole
                             configuration once the reset ends. Status registers
                             read their reset values while the core is in reset.
``apb_rst_n`` alone          The APB registers return to their reset values. The
                             core keeps running on the configuration it holds,
                             and its LLR stream is not disturbed. A transfer in
                             flight either completes or is abandoned, and the
                             core never loads a partly reset configuration. A
                             later write changes only the written register in
                             the core.
Sample in the first cycle    Dropped, because the core does not yet hold a
after ``rst_n`` ends         configuration.
APB access in the first      Held with ``pready`` low for the two ``apb_clk``
cycle after ``apb_rst_n``    cycles that the reset synchronizer takes, then
ends                         completes normally. A write is sent to the core.
============================ =====================================================

No port accepts a transfer while the logic behind it is in reset. The APB
slave holds ``pready`` low from the assertion of ``apb_rst_n`` until its
synchronized reset ends, and an access in that time waits. A sample group
that arrives while the core is in reset, or before it holds a configuration,
is dropped, because the sample port has no backpressure.

Memories
--------

The eight SRAM macros have no collision handling. Every reader and writer of
a macro runs at a fixed step offset, given in the Trellis Schedule with the
conditions that keep each macro free of a read and a write of one address in
one cycle, so the order of two requests on one macro never arises. The
schedule advances only on steps, so gaps do not change it.

Configuration crossing
----------------------

Configuration moves to the core on a held bus with a four-phase request and
acknowledge. Each configuration register has a pending mark, set by every
APB write to it. When the crossing is idle and a mark is set, a transfer
starts: the held bus takes all seven registers and a mask of the marked ones,
and the marks are cleared. The core loads the registers named in the mask,
all in one cycle, and keeps the others. A write while a transfer is in
progress completes on APB at once and is sent by the next transfer, so the
core always ends up with the newest value of every written register.

Only a core reset makes the APB side send every register. The first
transfer after a core reset carries all seven with their current APB values,
including a write made during the core reset. An APB reset alone clears the
marks and sends nothing, so the core keeps its configuration until a
register is written again, and then changes only that register. For example,
software that restores only ``PHASE_GAIN`` after an APB reset leaves the
core's timing gains, seeds and ``CTRL`` as they were.

The held bus and its mask are flops without a reset, loaded only in the
cycle a transfer starts. A reset on either side never changes them, so a
transfer that a reset cuts short leaves the core with either its old or its
new configuration, never a mixture. If an APB reset cuts short the first
transfer after a core reset, the core still holds no configuration, so the
next transfer again carries all seven registers, with the values the APB
side holds by then. The status bus back to APB is built the same way.

After a core reset the APB side starts nothing until it has seen the core
reset end. After an APB reset a transfer needs the APB reset synchronizer
and a new write, which take at least three ``apb_clk`` cycles, and the core
side has seen the APB reset end two ``clk`` cycles after its release.

The first transfer after a core reset sets ``cfg_valid`` and loads all three
seeds into the NCOs. A later transfer loads a seed only if its register is in
the transfer's mask and its loop is disabled in the core's ``CTRL`` after the
load: ``PHASE_SEED`` sets theta and ``FREQ_SEED`` sets p_freq while the phase
loop is off, and ``TIMING_SEED`` sets tau while the timing loop is off. An
enabled loop keeps its state, and a disabled loop whose seed is not written
keeps the value it has. A seed load takes the place of that NCO's update at
the same edge. A step that fires at that edge keeps the advance computed
from the old tau.

The core loads a write within 1 us of the ``apb_clk`` edge that completes
it on APB, unless a reset intervenes, and never before that edge. At the
ports an idle crossing loads the write one ``apb_clk`` cycle and four to five
``clk`` cycles after that edge (48.6 to 55.7 ns at the rated clocks). The
first transfer after a core reset, or after an APB reset that cut it short,
is loaded within 1 us of the later of the two reset releases.

The 1 us bounds are for the rated clocks. The bounds in cycles below hold at
any ratio of the two clocks. They follow from the handshake, in which each
two-flop synchronizer takes at most three cycles of its own clock (a
metastable first stage counted as a miss).

=============================================== ============================ ============
Event                                           Bound after the event        Rated clocks
=============================================== ============================ ============
Write completes, crossing idle                  1 ``apb_clk`` + 5 ``clk``    56 ns
Write completes, transfer in flight             9 ``apb_clk`` + 14 ``clk``   280 ns
Later reset release, until the first load       6 ``apb_clk`` + 8 ``clk``    177 ns
Status sampled in the core, until it is stale   12 ``apb_clk`` + 9 ``clk``   304 ns
=============================================== ============================ ============

Status crossing
---------------

The core sends its status back the same way, repeatedly, so the status
registers are at most 1 us old while both clocks run (see the bounds in
cycles above).

Registers
---------

Every register is 32 bits at a word address. Bits not listed read 0 and
ignore writes. Reads of a configuration register return the last value
written on APB, not the value in the core. An access to any other address,
or with ``paddr[1:0]`` not zero, completes with ``pslverr`` high and
``prdata`` zero, and a write there has no effect. Writes to read-only
registers have no effect and complete without error.

======= =============== ===== ============================================================
Address Name            Type  Fields
======= =============== ===== ============================================================
0x00    CTRL            RW    [0] phase_loop, [1] timing_loop, [5:4] llr_shift,
                              [8] window_start (window-start revision; reserved in
                              the base revision, reads 0 and ignores writes)
0x04    PHASE_GAIN      RW    [3:0] KP_PHASE, [11:8] KI_PHASE
0x08    TIMING_GAIN     RW    [3:0] KP_TIMING, [11:8] KI_TIMING
0x0C    PHASE_SEED      RW    [15:0] theta at a seed load
0x10    FREQ_SEED       RW    [23:0] p_freq at a seed load (signed)
0x14    TIMING_SEED     RW    [15:0] tau at a seed load
0x18    LOCK_THRESHOLD  RW    [9:0] LOCK_THRESHOLD
0x20    STATUS          RO    [0] cfg_valid, [1] locked, [2] overflow (sticky until
                              a core reset)
0x24    FREQ            RO    [23:0] p_freq (signed)
0x28    LOCK_SCORE      RO    [7:0] lock_score
======= =============== ===== ============================================================

The reset values are given in the Arithmetic Specification, section
Register defaults.
