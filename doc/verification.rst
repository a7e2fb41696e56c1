Leie-DEMOD Verification
=======================

The core is checked against a reference model written in Python from the
Arithmetic Specification. The model is cycle-accurate at the ports of the
``clk`` domain, so the testbench can compare ``llr_valid`` and ``llr_data``
in every cycle. It also produces the test vectors, and its own tests show
that the specified arithmetic demodulates GMSK with phase, frequency,
timing and rate offsets.

Reference model
---------------

The model is split the way the hardware is. The front end runs cycle by
cycle through the input stage, rotator, sample buffer, matched filter,
loops and NCOs, and records every step with the cycle of its tick. The
trellis part takes the step words alone and returns the LLRs that the
specification defines for each step, with the windows and the acquisition
exactly as the hardware schedules them. The top level puts both together
and places each LLR pair at its output cycle, ``LLR_LATENCY`` steps after
its own step.

=========================================== ===================================================
Entry point (model/)                        Use
=========================================== ===================================================
``leie_model.run(config, valid, data)``     per-cycle ``llr_valid`` and ``llr_data``, the steps
                                            and a trace of the front end
``leie_model.run_front_end(...)``           steps with tick cycle and filter phase, and per
                                            cycle ``theta``, ``tau``, ``p_freq``, ``t_freq``,
                                            ``lock_score``, ``locked`` and ``overflow``
``leie_model.trellis(words, llr_shift)``    LLR pairs (A, B) for a list of 64-bit step words,
                                            and with ``starts`` the windows that begin from
                                            the window-start metrics
``leie_model.Config.from_registers(...)``   configuration from register values, defaults
                                            from the Arithmetic Specification
``gmsk.modulate``, ``gmsk.stream``          GMSK source, channel, quantization, DDC words
``coefficients.py``                         Laurent pulses, filter tables, the RTL include
``config_link.ConfigLink``                  the configuration link, one event at a time
``config_link.core_loads``                  the loads of a stream's timed writes, for
                                            ``leie_model.run(..., loads=...)``
=========================================== ===================================================

``run`` takes ``revision="window_start"`` for the window-start revision.
Each step then carries the frame mark of the group whose first sample it
takes, a window starts from state zero when its first step is marked and
``Config.window_start`` (``CTRL`` bit 8) is set in that step's tick, and
``window_start_changes`` lists the cycles from which the core holds a new
value of the bit after a write in mid-traffic. With the default
``revision="base"`` the mark and the bit have no effect, and every base
vector is made that way.

An RTL engineer can feed the step words of a simulation straight into
``trellis`` to check the detector alone. The model reads ``MF_TAPS`` and
``LLR_LATENCY`` from the RTL package, so vectors always match the filter
length that the RTL is built with. If ``MF_TAPS`` changes, the vectors must
be generated again.

The model takes the maximum of modulo metrics as the value that is ``>=``
every other, and it stops with an error if no value is. No vector can
therefore contain a case in which hardware built from pairwise compares
might legally differ from the model.

Configuration link
~~~~~~~~~~~~~~~~~~

``leie_model.run`` starts a stream from one configuration. Which
configuration the core holds after a series of writes and resets is given
by a separate small model, ``config_link.py``, which follows the rules of
the Interface Specification, section Configuration crossing, with no
timing. It holds the APB registers, the pending marks, the held bus with
its mask, the core's registers, ``cfg_valid``, the three NCO values that
a seed can set, and ``t_freq`` and ``t_kick``. A test drives it with these
events:

====================================== ===============================================================
Event                                  Effect
====================================== ===============================================================
``write(name, value)``                 APB register takes the value within its field mask, mark set
``start()``                            if idle and the core is not in reset: the held bus takes all
                                       registers, the mask is every register before the core holds a
                                       configuration and the marked ones after, marks cleared
``deliver()``                          the core loads the masked registers, then the seeds as below
``send()``                             ``start`` and ``deliver`` together
``apb_reset(cut)``                     a transfer in flight completes (``"complete"``) or is abandoned,
                                       APB registers to their defaults, marks cleared, nothing sent
``core_reset()``, ``core_release()``   transfer abandoned, ``cfg_valid`` and the NCOs cleared, no
                                       transfer until the release
``read(name)``                         the value APB would read, STATUS with ``cfg_valid`` only
``config()``                           the core's registers as a ``Config`` for ``leie_model.run``
====================================== ===============================================================

The first load after a core reset sets all three seeds. A later load sets
theta from ``PHASE_SEED`` and ``p_freq`` from ``FREQ_SEED`` only if that
register is in the mask and the phase loop is off in the core's ``CTRL``
after the load, and tau from ``TIMING_SEED`` in the same way with the
timing loop. A TIMING_SEED load also clears ``t_kick`` and leaves ``t_freq``
as it is, and only a core reset clears ``t_freq``. A test may set the NCO
values by hand to stand for a loop that has moved them.

Writes during a stream reach the model through
``config_link.core_loads(registers, writes)``, which gives
``leie_model.run`` one load for each timed write. A load hands the front
end's NCO values to the link, sends the write and gives the front end the
core's new configuration and NCO values. The model does not know the cycle
at which the core takes the write, so the front end must be idle then, with
nothing in flight and too few samples to fire, and a write into a busy
front end raises an error.

For example, after the restart configuration, an APB reset and a write of
``PHASE_GAIN`` alone, ``link.core`` still equals the restart registers,
while the earlier rule (every transfer carries all seven) would have put
the default ``CTRL`` and gains into the core.

Vector files
------------

Every scenario NAME has five files in ``tests/cases``, and a scenario with
timed writes (timing_seed) has a sixth. Each file starts
with a comment line saying that it was generated by model/gen_vectors.py.
``$readmemh`` skips it, as it skips any ``//`` comment, so "line 0" below is
the first data line. A testbench that reads the files in another way must
skip that line.

==================== ======================================================================
File                 Contents
==================== ======================================================================
NAME.apb.hex         line 0 is the number of writes W (10 hex digits), then W lines of
                     10 hex digits, ``{paddr[7:0], pwdata[31:0]}``. Files of the
                     window-start cases (eco_*) go on with the number of timed events T
                     (10 hex digits), then two lines of 10 hex digits per event,
                     ``{op[7:0], cycle[31:0]}`` and ``{paddr[7:0], pwdata[31:0]}``
NAME.stim.hex        line 0 is the number of cycles N (18 hex digits), then N lines of
                     18 hex digits, ``{3'b0, frame_start, 3'b0, ddc_valid, ddc_data[63:0]}``
NAME.expect.hex      line 0 is N (4 hex digits), then N lines of 4 hex digits,
                     ``{3'b0, llr_valid, llr_data[11:0]}``
NAME.bits.hex        line 0 is the number of transmitted data bits B (8 hex digits), then
                     B lines of one hex digit, 1 for d = +1 and 0 for d = -1
NAME.status.hex      line 0 is the number of status points K (8 hex digits), then K lines of
                     18 hex digits, ``{cycle[31:0], STATUS[7:0], FREQ[23:0], LOCK_SCORE[7:0]}``
NAME.writes.hex      line 0 is the number of timed writes T (8 hex digits), then T lines of
                     18 hex digits, ``{cycle[31:0], paddr[7:0], pwdata[31:0]}``
==================== ======================================================================

A run of one scenario goes like this:

1. With ``rst_n`` low and ``apb_rst_n`` released, the testbench performs the
   writes of NAME.apb.hex in file order. Every scenario writes all seven
   configuration registers, so the register defaults do not enter the
   expected values.
2. It releases ``rst_n`` and polls STATUS until ``cfg_valid`` reads 1.
3. It waits 8 more ``clk`` cycles with ``ddc_valid`` low.
4. Stim line c+1 (cycle c) is driven before rising edge c and sampled at
   edge c. Expect line c+1 gives the outputs as they are just after edge c,
   and the testbench samples them just before edge c+1.

A timed event is issued at stream cycle ``cycle`` while the stream runs
on. Op 01 is a write, whose setup phase is sampled at the first ``apb_clk``
edge after the ``clk`` edge of that cycle. Op 02 asserts ``apb_rst_n`` for
a short pulse starting in that cycle and makes the write the first access
after the release, with its two wait states. Op 03 does the same with a
read of ``paddr``, which must return ``pwdata``. Every access of an event
must complete within 0.5 us of its cycle. The generator keeps every marked
window start out of the 280 cycles (2 us) after an event's cycle, so the
expected stream holds whenever within that time the core loads the write
(Interface Specification, section Configuration crossing). The base files
have no timed section.

The timed writes of NAME.writes.hex start when the stream reaches their
cycle, and writes of the same cycle go back to back. No group may be driven
within 1 us of the last of them, which covers the load. The generator
places them 40 cycles into a pause, once the front end has drained, and
fails if a group arrives within 280 cycles of them.

The model's cycle 0 starts from the state right after the first
configuration load, with the seeds loaded and every pipeline empty.
``llr_data`` is compared only where ``llr_valid`` is 1. Cycles with
``ddc_valid`` low carry random ``ddc_data``, which the core must ignore.

The status registers are read through the status crossing, so the
testbench can only compare them at a time when no step moves them. Some
scenarios therefore have pauses, stretches of 1,000 cycles with
``ddc_valid`` low. A status point gives the register values at a pause, and
its cycle is 700 cycles (5 us) after the pause starts, which is when the
testbench begins to read. The last point is at cycle N and gives the values
after the stream, once the last step has left the pipeline (the model runs
64 idle cycles past the stream for it). The generator fails if a value
moves between the 40th cycle of a pause and its end, or within the last 40
idle cycles.

The bits file lets the testbench check hard decisions (1 for an LLR of 0 or
more) without knowing the alignment, for example after a reset in the
middle of traffic. The first symbols of a run come before the loops have
locked, so the alignment should be found over the later part of the
stream. In every scenario but weak and limits the model makes no bit error
after lock.

Scenarios
---------

All scenarios use the nominal input level (sample magnitude 64) and an
Es/N0 of 20 dB unless stated. Offsets are those of the channel, and the rate
offset is positive for a slow transmitter. Registers not listed hold their
defaults.

=========== ======= ============================================= ==========================================
Scenario    Cycles  Input and registers                           What it checks
=========== ======= ============================================= ==========================================
workload    4,000   phase 0.3 rad, timing 0.8 sample, no rate     ``llr_valid`` high in every cycle from the
                    offset, ``ddc_valid`` always high             first output on (2 symbols per clock)
gaps        9,000   5% random ``ddc_valid`` gaps and one-cycle    the ring, alpha and reorder hand-offs at
                    step gaps (see below), ``frame_start`` pulses every window position, ``frame_start``
                    at cycles 1000, 3001 and 5002, ``llr_shift``  ignored, LLR rounding with ``llr_shift``
                    3, KP_TIMING 7 and KI_TIMING 5                3, odd timing corrections between fires
rate_slow   20,000  sample magnitude 100, +400 ppm, ``ddc_valid`` 7 valid cycles without a step, no symbol
                    always high                                   lost or repeated, LLRs at +31 and -31 and
                                                                  filter outputs at 127 and -128
rate_fast   20,000  -400 ppm, 3% random gaps                      7 steps made in gap cycles, no overflow
acquire     10,000  phase 2.5 rad, 2e-4 cycles per sample,        acquisition, seeds, lock score while it
                    timing 1.3 samples, 15 dB, pauses at cycles   rises (32 and 127 at the pauses)
                    120 and 1260, PHASE_SEED 0x4000,
                    TIMING_SEED 0x8000
restart     1,500   phase 0.9 rad, timing 0.6 sample, CTRL 0x13,  first output after a core reset, and a
                    PHASE_GAIN 0x0508, TIMING_GAIN 0x0507,        configuration that differs from the
                    PHASE_SEED 0x1000, FREQ_SEED 0x300,           defaults in every register
                    TIMING_SEED 0x4000, LOCK_THRESHOLD 0x70
weak        13,000  phase 0.8 rad, 13/2^18 cycles per sample,     lock score rising and falling (184, 37, 95
                    timing 0.3 sample, 3 dB, pauses at cycles     and 105), the level test of the lock
                    2000, 4500 and 7000, phase loop off with      detector, seeds held with the phase loop
                    PHASE_SEED 0x2098 and FREQ_SEED 0xD00,        off
                    LOCK_THRESHOLD 0x3FF
limits      4,000   5% random gaps, ``llr_shift`` 3, KP_PHASE 15, ``t_freq`` at both limits, slips both
                    KI_PHASE 15, KP_TIMING 0, KI_TIMING 15        ways, buffer overflow
timing_seed 7,000   phase 1.85 rad, timing 0.6 sample, +300 ppm,  timing loop turned off with a seed:
                    2% random gaps, pause at cycle 3000, CTRL     ``t_freq`` keeps the learned 25,472, so
                    0x01 and TIMING_SEED 0x2CE4 written at cycle  5-sample steps go on with no bit error
                    3040                                          (1,978 errors with ``t_freq`` cleared)
=========== ======= ============================================= ==========================================

The step gaps of the gaps scenario are one cycle long and fall before
positions 63, 0 and 1 of windows 5, 9, 13, 17, 21 and 25, before positions
60 to 63 and 0 to 7 around the starts of windows 29, 33, 37, 41 and 45,
and before every position of window 50. The engine's own window boundaries
lie at several offsets from the writer's boundary, and window 50 covers all
of them. The gaps are placed by inserting ``ddc_valid`` gaps before the
group that makes the step, and the generator checks in the model that each
one landed where it should. With the default gains every timing correction
is a multiple of 8, so the gaps scenario uses KP_TIMING 7 to give odd
corrections, and its gaps make them land in cycles without a fire.

In the weak scenario the phase NCO turns by exactly the channel's frequency
offset (FREQ_SEED[23:8] is 13 per group), so the phase loop can stay off.
With LOCK_THRESHOLD at its maximum only the level test decides, and at
3 dB it fails often enough to keep the score between its limits. The
limits scenario drives both loops far past any useful gain. It does not
demodulate, but ``t_freq`` reaches both of its limits, the filter slips in
both directions, and the sample buffer overflows, so ``STATUS.overflow``
reads 1 at its end.

With the current ``MF_TAPS`` of 4 the first ``llr_valid`` comes at cycle 281
when the first steps see no gap (workload, restart, rate_slow, weak), which
is the tick of step 272 (cycle 280) plus the output register. The pauses of
the acquire scenario delay its first output to cycle 2281.

The restart vectors are meant for the run after a core reset in the middle
of traffic. Their expect file holds ``llr_valid`` low for the first 281
cycles, so any stale ring, alpha or reorder word marked valid shows up as a
mismatch.

Window-start cases
~~~~~~~~~~~~~~~~~~

These cases are made with ``--revision window_start`` and hold for the
window-start revision only. A mark is placed from a model run without marks,
on the group whose first sample a chosen step takes, and a mark meant to
act moves on to a later window if the start would not change any LLR (at
20 dB a window whose true first state is zero often gives the same LLRs).
Marks on the groups of window W's first step are called marks at window W
below. In these streams a started window changes the LLR pair of its first
step, and in 10 of 41 windows also that of its second. A case has up to five
wrong decisions at started windows, so these cases have no bit check.

============= ====== =========================================== =============================================
Case          Cycles Input, registers and marks                  What it checks
============= ====== =========================================== =============================================
eco_marks     5,000  3% gaps, CTRL 0x103. Marks at windows 4,    the mark follows its group through waits of
                     10, 16, 24, 40, 44, 54 and 58, with 1 and 3 8, 9 and 11 cycles from pin to tick, marks on
                     gap cycles after the start groups of 10     the groups next to a start group, a pulse with
                     and 24, ``frame_start`` over two gap cycles ``ddc_valid`` low and marks inside a window
                     and the start group of 54, marks on the     have no effect, and a second mark in a
                     groups before window 20's start group and   started window changes nothing
                     after window 28's, a pulse in a gap cycle
                     before window 36's, and marks at positions
                     30 of window 40 and 10 and 40 of window 47
eco_slow      5,000  +400 ppm, CTRL 0x103. Marks at 11 windows,  marks across slow slips, at windows that
                     one on the group after window 33's start    begin 0 to 3 samples before the marked
                     group                                       group
eco_fast      5,000  -400 ppm, 3% gaps, CTRL 0x103. Marks at 11  the same across fast slips
                     windows, one on the group before window
                     33's start group
eco_control   7,600  CTRL 0x003, pauses at cycles 2200 and 3900, the bit written in mid-traffic and in pauses,
                     writes of CTRL 0x103 at cycle 950, 0x003 at and that it is sampled in the tick of the
                     2240 and 0x103 at 3940. Marks at windows 6, window's first step: window 34 starts
                     20, 34, 35, 45, 46 and 60                   although the bit is cleared before its
                                                                 forward start, window 45 does not although
                                                                 it is set before its forward start
eco_apb_reset 4,600  CTRL 0x103. Op 03 at cycle 1300 reads CTRL  the core keeps the bit through an APB reset,
                     as 0x0000_0003, op 02 at 2300 writes        a write of another register leaves it, a
                     PHASE_GAIN 0x0609, op 02 at 3500 writes     CTRL write in the first cycle after an APB
                     CTRL 0x003. Marks at windows 4, 12, 31,     reset sends it, and bit 8 reads 0 after the
                     48, 60 and 66                               reset
eco_clear     3,000  5% gaps, CTRL 0x033 (bit 8 clear,           marks have no effect with the bit clear, and
                     ``llr_shift`` 3). Marks at six windows and  the stream equals the base revision's
                     on two other groups
eco_restart   1,500  the restart registers with CTRL 0x113.      the first transfer after a core reset carries
                     Marks at windows 0 (the first group), 3     bit 8, and a mark on the first group starts
                     and 8                                       window 0
============= ====== =========================================== =============================================

Windows 4, 10, 16, 24, 40, 44, 54 and 58 start in eco_marks, 7, 12, 19, 24,
30, 36, 42, 48, 54, 60 and 66 in eco_slow, 6, 12, 18, 24, 30, 37, 42, 48,
55, 60 and 68 in eco_fast, 20, 34, 46 and 60 in eco_control, 4, 12, 31 and
48 in eco_apb_reset, none in eco_clear and 0, 3 and 8 in eco_restart.

eco_restart is meant for the run after a core reset, as restart is. A CTRL
write in the first APB cycle after ``rst_n`` ends goes with the first
transfer (Interface Specification, section Frame marks and window start), so
a testbench can clear bit 8 before the reset, set it in that cycle and then
expect the whole eco_restart stream.

For each case the generator checks in the model that every mark acts or
not as it is meant to, that each started window shows in the LLRs, and the
coverage in the table (the waits of eco_marks and the four window offsets
of eco_slow and eco_fast). It also makes the expect file of two wrong
designs and fails if either equals the true one: in eco_marks, eco_slow and
eco_fast a design that marks the step ticking a fixed 8 cycles after the
pin, which is right without gaps or slips, and in eco_control a design that
samples the bit at the forward start 131 steps after the first step. In
eco_clear the stream must equal a base-revision run of the same stimulus.

Commands
--------

Everything runs from the repository root with python3 (3.11) and numpy.
The model tests need pytest, which is installed from PyPI by name.

======================================================== ==============================================
Command                                                  Result
======================================================== ==============================================
``python3 model/coefficients.py``                        writes rtl/mf_coefficients.svh
``python3 model/coefficients.py --rst``                  also prints the tables for the Arithmetic
                                                         Specification
``python3 model/gen_vectors.py``                         writes every scenario to tests/cases, and
                                                         fails if a scenario misses its checks
``python3 model/gen_vectors.py --only gaps``             one scenario, and ``--out DIR`` writes
                                                         elsewhere
``python3 model/gen_vectors.py --revision window_start`` writes the eco_* cases only, and fails if
                                                         a case misses its checks
``python3 -m pytest -q -p no:cacheprovider model/tests`` the model tests, without leaving a cache in
                                                         the tree
``python3 model/leie_model.py tests/cases/gaps``         reruns a case and counts the cycles that
                                                         differ from its expect file, with the
                                                         timed writes of NAME.writes.hex if it has
                                                         them, and with ``--revision window_start``
                                                         an eco_* case with its timed events
``... --steps FILE --cycles FILE``                       also dumps every step word with its tick
                                                         cycle, and ``theta``, ``tau``, ``p_freq`` and
                                                         ``lock_score`` per cycle
======================================================== ==============================================

The generator is seeded and gives the same files on every run. It takes
about 15 seconds for the base cases and 50 seconds for the eco_* cases, and
the model tests take about 28 seconds.

Model tests
-----------

================================================= ==================================================
Test                                              Shows
================================================= ==================================================
no bit error after lock                           phase 1.1 rad, 1e-4 cycles per sample, timing 0.9
                                                  sample, 20 dB, no error after cycle 1500
rate offset, slow and fast                        ±400 ppm over 12,000 cycles, 4 slips each way after
                                                  lock, one alignment with no error across all of them
first LLR is step 0                               the first ``llr_valid`` is the cycle after the tick
                                                  of step 272 and carries step 0's LLRs
trellis against unbounded metrics                 the modulo trellis equals a plain integer max-log
                                                  detector with the same windows, at 4 dB, for
                                                  ``llr_shift`` 0 and 3
branch metrics follow the step word               ``gamma`` from packed step words equals the
                                                  formula applied to the filter outputs
expect file, generator, coefficient files         tests/cases, rtl/mf_coefficients.svh and the
                                                  tables in the Arithmetic Specification are current
status points                                     the status file of weak equals a fresh model run,
                                                  and a lock score changed by one is found
link: power-up and first load                     defaults sent when nothing is written, every seed
                                                  loaded by the first transfer with the loops on
link: write while idle or busy                    only the written register is sent, a write during a
                                                  transfer goes with the next one, fields masked
link: APB reset                                   nothing sent, a transfer cut short leaves the old or
                                                  the new configuration, a first transfer cut short
                                                  is sent again whole
link: register restored after an APB reset        ``PHASE_GAIN`` written alone leaves the other six
                                                  restart registers in the core, and the earlier rule
                                                  is caught
link: core reset                                  every register sent with its APB value, including a
                                                  write made during the reset
link: seed loads                                  ``CTRL`` 0 keeps the seeds, a seed loads only when
                                                  it is written and its loop is off after the load,
                                                  ``FREQ`` shows a negative seed in 24 bits
link: the apb_reset run's sequence                after an APB reset, ``CTRL`` 0 and ``TIMING_SEED``
                                                  leave the restart run's final ``p_freq`` (0x128),
                                                  ``FREQ_SEED`` 0xC0FFEE is then read back, and the
                                                  earlier rule gives 0 instead
link: timing loop turned off with a seed          after ``CTRL`` 0x01, ``TIMING_SEED`` sets tau and
                                                  clears ``t_kick`` and ``t_freq`` keeps its value,
                                                  nothing changes with the loop on, only a core
                                                  reset clears ``t_freq``, and a link that clears it
                                                  at the load is caught
timing_seed against the model                     the expect file matches the model with its timed
                                                  writes and differs with ``t_freq`` cleared or
                                                  without the writes, a write into a busy front end
                                                  is refused, and a fresh run writes the committed
                                                  files
================================================= ==================================================

The window-start revision has its own tests. The streams are 3,000 cycles
at 20 dB with 3% gaps unless stated.

================================================= ==================================================
Test                                              Shows
================================================= ==================================================
floor inside the half range                       over the 16 saturated steps (each part -128 or
                                                  127), the first step's candidates of one state
                                                  differ by at most ``D + 512`` = 1536 and state
                                                  zero's is never below another, while ``D`` = 1536
                                                  reaches 2048 and ``D`` = 511 loses by 1
every survivor from state zero                    the modulo ACS from the window-start metrics
                                                  gives ``gamma(0 -> x)`` for every state
forward compares with saturated steps             1,280 random saturated steps with five window
                                                  starts: candidates spread by at most 1536, and
                                                  the modulo recursion equals unbounded integers
floor in the Arithmetic Specification             the document states the model's floor
marked window start                               alpha of the first step is the window-start set,
                                                  LLRs before it are unchanged and later ones
                                                  change
mark on the first group                           starts window 0
marks off the window start                        marks on the groups before and after the start
                                                  group and in mid-window change nothing
two marks in one window                           a second mark changes nothing, and two marks
                                                  inside a window start nothing
pulse in a ``ddc_valid`` gap                      marks nothing (20% gaps), and held over the gap
                                                  and the group it marks the group
mark to the step that takes its first sample      at +400 and -400 ppm over 4,000 cycles, with
                                                  every third group marked, each step's mark
                                                  follows from the sample counts alone, no mark is
                                                  lost or doubled, and marks sit off the group
                                                  boundaries
bit sampled in the tick of the first step         a change one cycle after the tick does not
                                                  reach the window, and one in the tick does
bit clear                                         with marks everywhere the stream equals the base
                                                  run, and so does the base revision with the bit
                                                  set
link: bit 8 writable only in the revision         reads 0 and is not sent in the base
link: core reset with the bit set                 the core's bit is 0 in reset and set by the first
                                                  transfer, a write after the release goes with it
link: APB reset with the bit set                  reads 0, the core keeps it, another register's
                                                  write leaves it, a CTRL write sends it
link: timed events                                the window_start changes of a vector file's
                                                  events, and an event that changes another field
                                                  or a read that differs is refused
eco_control against the model                     the expect file matches the model with its events,
                                                  and differs in the base revision and without the
                                                  events
generator reproduces eco_restart                  a fresh run writes the committed files
================================================= ==================================================

Each check was seen to fail on bad input. With the sign of ``e_timing``
inverted in a copy of the model, the error, rate and alignment tests failed
(4 of 7). The step word test failed on its first run, because the trellis
read ``z1B_Q`` in place of ``z1B_I``, and passed after the fix. The alignment check is run on a reference with one symbol deleted,
the expect check on a file with one LLR bit flipped and the coefficient
checks on tables with one tap changed, and each of these must fail.

The link tests were run on ten altered copies of ``config_link.py``, and
each copy failed at least one of them:

============================================================ =========
Change                                                       Failed
============================================================ =========
seeds load for a disabled loop whatever the mask             3 of 18
seeds follow ``CTRL`` from before the load                   3 of 18
an APB reset marks every register                            3 of 18
a core reset sends only the marked registers                 4 of 18
an APB reset always completes the transfer in flight         2 of 18
the core loads the whole bus                                 1 of 18
no field masks                                               1 of 18
a write during a transfer is not marked                      1 of 18
marks are not cleared by a transfer                          5 of 18
the first load does not set the seeds                        4 of 18
============================================================ =========

The window-start tests were run on thirteen altered copies of the model,
and each copy failed at least one of them. Every one of the 19 tests failed
on at least one copy.

================================================================== ========================================
Change                                                             Failed
================================================================== ========================================
floor +1024 (0x400) in place of -1024                              7 of 19, the floor tests among them
floor -1536                                                        4 of 19, the four floor tests
floor -511                                                         4 of 19, the four floor tests
flag on the next window                                            9 of 19
a pulse with ``ddc_valid`` low held for the next group             pulse in a ``ddc_valid`` gap
mark only when a step's window begins at a group                   the step that takes the first sample
                                                                   (both), eco_control
bit sampled at the forward start                                   bit sampled in the tick, eco_control
bit ignored                                                        bit clear, bit sampled in the tick,
                                                                   eco_control
flag from any step of the window                                   marks off the window start, two marks,
                                                                   the step that takes the first sample
                                                                   (both)
APB reset clears the core's bit                                    APB reset, timed events
core reset keeps the core's CTRL                                   core reset
bit 8 writable in the base                                         bit 8 writable only in the revision
read after an APB reset not checked                                timed events
================================================================== ========================================

A floor of -1536 or -511 changes no LLR in any stream here, because only
saturated C1 outputs reach the ends of the interval. Only the floor tests
catch those two. The generator's own checks were each run on a bad case:
eco_restart with the fixed-delay check (no gaps or slips, so both designs
agree), eco_apb_reset with the sampling check (no marked window between an
event and its forward start), eco_control with its first write moved to 28
cycles before a marked window start, eco_clear with bit 8 set, and a start
mark declared not to act. Each failed with its own message.

What is not covered
-------------------

The model covers the ``clk`` domain from the input register to the output
register. The APB slave, the timing of the configuration and status
crossings, the resets and scan are left to the testbench and to sign-off.
The link model gives only the order of events, not when they happen. The model does
not give the cycle at which APB sees a status value, so the status
registers are compared only at pauses and after a stream. The memories' internal timing is not modelled, because the
specification fixes the LLRs of every step, and the testbench sees any
schedule error as a wrong LLR.

Window-start revision
---------------------

The window-start revision reads ``frame_start`` (Leie-DEMOD Design Plan,
section Provisions for the functional ECO). The model, its tests and the
eco_* vectors (section Window-start cases) cover it. The testbench runs of
those vectors are not described here, and no eco_* vector has been run on
RTL yet. In the base revision the pin has no effect, and the gaps run
checks just that.

The pulse is never placed from an internal boundary, such as a fixed number
of cycles before the ring writer's write of window position 0. The buffer
wait changes with gaps and slips, so a design that marks whatever step comes
a fixed delay after the pin would pass such a test and still mark the wrong
window in use. The wrong-design checks of the generator show that the eco_*
vectors catch it.

With the revision the registers run changes too, because ``CTRL`` bit 8
then reads back as written instead of 0. The gaps run keeps bit 8 clear, so
its ``frame_start`` pulses must still have no effect.
