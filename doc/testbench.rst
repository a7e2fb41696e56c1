Leie-DEMOD Testbench
====================

The top-level testbench (``tb/leie_demod_tb.sv``) drives ``leie_demod`` at
its ports only and checks it against the reference model's vectors and the
rules of the Interface Specification. It was written from the
specifications alone, without reading the RTL, so that it checks the RTL
independently. For the survivors of the mutation check we read the RTL
lines that each one changes (for the two config_cdc survivors, the whole
crossing module) to see what it does at the ports, and every check added
for them still follows the specifications. The sign-off
command builds it with Verilator and runs it
once per test. Every run passes only when its last line is ``BENCH PASS``.

Stimulus and sampling
---------------------

``clk`` takes its period from ``+period_ns`` (7.142 ns by default). The
registers run changes it to ``+slow_period_ns`` for its last part (see Slow
clk).
``apb_clk`` runs at 20 ns and starts 3.3 ns late, so its edges drift
against ``clk`` during a run. Every input is driven 1 ns after the rising
edge of its clock. ``llr_valid`` and ``llr_data`` are sampled at the falling
edge of ``clk``. An APB transfer has one setup cycle and then stays in the
access phase until ``pready`` is 1. ``pready`` is sampled at the falling
edge of ``apb_clk`` in every access cycle, and ``prdata`` and ``pslverr`` at
the falling edge of the cycle in which ``pready`` is 1. ``scan_en`` and
``scan_in`` are held at 0, and ``test_mode`` is 0 in every run but
test_mode, which holds it at 1 from the start.

A stream run follows the procedure of the Verification document, section
Vector files. Both reset pins start released and are asserted after four
``apb_clk`` cycles, because in simulation a register behind a stopped clock
gate takes its asynchronous reset only on an edge of the reset. The
testbench then holds ``rst_n`` low, releases ``apb_rst_n``,
performs the writes of NAME.apb.hex, releases ``rst_n``, polls STATUS until
``cfg_valid`` reads 1 (2,000 reads at most), waits 8 ``clk`` cycles and then
drives the stimulus. In every cycle of a stream it checks the following:

- ``llr_valid`` equals the expected value.
- ``llr_data`` equals the expected value where ``llr_valid`` is 1.
- Once the first pair has come out, ``llr_data`` keeps its value in a cycle
  with ``llr_valid`` low (Arithmetic Specification, section Output timing).
- At the end, the number of pairs equals the expected number.
- At every pause of the stream, STATUS, FREQ and LOCK_SCORE equal the
  status point of NAME.status.hex. We start the three reads at the point's
  cycle, 5 us after the pause began, and ``ddc_valid`` must still be low
  when they end.
- 5 us after the stream, the same three registers equal the last status
  point exactly.

A run stops after five failures. A watchdog ends any run at 1 ms of
simulated time with a failure.

APB wait states
~~~~~~~~~~~~~~~

The APB slave has no wait states in normal operation and holds ``pready``
low while its side is in reset. We check ``pready`` in every access cycle of
every run against one window. An access cycle overlaps the APB reset when
``apb_rst_n`` is low at the falling edge where ``pready`` is sampled, or
when the cycle ends at one of the first three ``apb_clk`` edges after
``apb_rst_n`` is released. That is the cycle in which the release falls
plus the two cycles of the reset synchronizer.

============================= ==============================================
Access cycle                  ``pready``
============================= ==============================================
overlaps the APB reset        must be 0
any other                     must be 1
============================= ==============================================

In test mode the reset synchronizer is bypassed, so the window ends with
the release itself and an access in the first cycle after it has no wait
state. The second row covers the first access cycle of every transfer
outside the reset, so normal operation has zero wait states. For example, a read whose
setup phase is sampled at the first edge after the release sees ``pready``
low in its first two access cycles and completes in the third, which is the
two-cycle hold of the Interface Specification, section Resets. A transfer
with no ``pready`` after 16 wait states fails the run at once.

Runs
----

The workload, gaps, rate and acquire runs also compare the hard decisions
(1 for an LLR of 0 or more) with NAME.bits.hex. The alignment is searched
over LLRs 2,400 to 2,911, after the loops have locked, and one alignment
must then hold with no error to the end of the stream. A symbol lost or
repeated at a slip would show up here even if model and RTL agreed. The
weak and limits vectors are not meant to demodulate and have no bit check.

============================ ========== ================================================================
Plusargs                     Vectors    Checks
============================ ========== ================================================================
``+test=workload``           workload   Exact stream. The first pair comes within 2 cycles of cycle
                                        ``LLR_LATENCY + 7 + ceil(MF_NEED / 4)`` (281 for 4 to 6 taps), since
                                        each early slip moves it by one cycle, and its cycle and value
                                        match the vectors. Prints ``FIGURE symbols_per_clock`` as
                                        2 x (pairs) / (cycles from the first to the last pair).
                                        Final status exact.
``+test=gaps``               gaps       Exact stream with step gaps at every window position, and
                                        ``frame_start`` pulses, which must have no effect. The log
                                        counts the pairs compared at window positions 0 and 63.
                                        Final status exact.
``+test=rate_slow``          rate_slow  Exact stream at +400 ppm with saturating filter outputs and LLRs,
                                        no pair lost or repeated, bit check, final status exact.
``+test=rate_fast``          rate_fast  Exact stream at -400 ppm with gaps, bit check, final status exact
                                        (no overflow).
``+test=acquire``            acquire    Exact stream from the seeds, status at two pauses while the lock
                                        score rises and at the end. After the stream, STATUS and
                                        LOCK_SCORE are read twice more, 5 us apart. They must not move
                                        without steps, and ``locked`` must equal ``lock_score >= 128``.
                                        Then the timing_seed vectors from a new power-up with the
                                        defaults. 40 cycles into the pause, CTRL 0x01 and TIMING_SEED
                                        0x2CE4 are written back to back, and no group may follow within
                                        1 us. The exact stream, bit check and status then show that
                                        ``t_freq`` kept the learned rate.
``+test=weak``               weak       Exact stream at 3 dB with the phase loop off, status at three
                                        pauses and at the end, so the lock score is compared after it
                                        has risen and fallen, and FREQ must hold FREQ_SEED.
``+test=core_reset``         restart    ``rst_n`` alone, 200 cycles after the first pair, with valid
``+writes=3`` and ``=4``                samples driven through the reset and for four edges after its
                                        release. ``llr_valid`` must stay low from the reset until the
                                        new stream begins. In reset, STATUS, FREQ and LOCK_SCORE read 0
                                        and the configuration registers keep their values. An access
                                        sampled at the first ``apb_clk`` edge after the release
                                        completes. ``cfg_valid`` rises with no new write, and the whole
                                        restart stream and its final status then match. Then the status
                                        sweep (see Reset sweeps).
``+test=apb_reset``          restart    ``apb_rst_n`` alone, 100 cycles after the first pair. A read
``+writes=3`` and ``=4``                sampled at the first edge after the release has two wait states
                                        and returns the CTRL default, every configuration register reads
                                        its default, and STATUS shows ``cfg_valid`` again. PHASE_GAIN is
                                        then written back alone with its restart value while the stream
                                        runs (near cycle 450). The stream and its final status must match
                                        exactly, which a core that took the APB defaults for the other
                                        registers would fail, because every restart register differs
                                        from its default. After the stream, a second APB reset is
                                        followed by a write of 0 to CTRL in the first cycle, with two
                                        wait states. 5 us after it, and again 5 us after a write to
                                        TIMING_SEED, FREQ must still read the final ``p_freq`` (0x128),
                                        and 5 us after a write of 0xC0FFEE to FREQ_SEED it must read
                                        0x00C0FFEE. A third APB reset is followed by a write to
                                        PHASE_SEED in the first cycle (two wait states), and a fourth
                                        asserts 3 ns into the access phase of a write to TIMING_SEED,
                                        which must wait through the reset and then read back. Then the
                                        configuration sweep (see Reset sweeps).
``+test=registers``          workload   With the core in reset: every reset value, write and read-back
``+slow_period_ns=40``                  of four patterns against each field mask, CTRL bit 8 reads 0,
                                        writes to STATUS, FREQ and LOCK_SCORE have no effect, and six
                                        unmapped and six misaligned addresses give ``pslverr`` 1 and
                                        ``prdata`` 0 and change nothing. After the core starts, FREQ
                                        reads FREQ_SEED. Six back-to-back writes then give CTRL,
                                        PHASE_GAIN and LOCK_THRESHOLD a wrong value and then the right
                                        one (the wrong CTRL has ``llr_shift`` 2 higher). After 2 us the
                                        first 1,000 pairs of the workload must match exactly, which
                                        shows that the last values reached the core. Then the core is
                                        restarted with ``clk`` at 40 ns (see Slow clk).
``+test=test_mode``          limits,    ``test_mode`` 1 throughout. An access in the first cycle after an
                             restart    APB reset has no wait state, at power-up and in the middle of the
                                        limits stream, and returns the CTRL default. The limits stream and
                                        its final status (``overflow`` 1) match exactly across that reset.
                                        Then, with the restart configuration written and valid samples
                                        driven, a write starts a transfer, and a 3 ns ``rst_n`` pulse is
                                        placed between the first two ``clk`` edges after the transfer's
                                        request. ``llr_valid`` must stay low from the pulse on, samples
                                        for four edges after it must be dropped, and the restart stream
                                        and its final status must then match.
============================ ========== ================================================================

The writes count is the number of configuration writes before the reset.
The scenario writes all seven registers, so for 3 and 4 the testbench
repeats the last write once more where needed to get a count with the
requested parity (7 and 8). Repeating a write leaves the configuration
unchanged.

The twelve runs together take about 142,000 ``clk`` cycles, 1,200 of them
at 40 ns, or 1.05 ms of simulated time. The checks of the configuration link
below take about 0.2 ms of it.

Reset sweeps
~~~~~~~~~~~~

Each apb_reset run ends with APB resets aimed at every point of a
configuration transfer. Before the sweep the testbench writes CTRL 0 and a
FREQ_SEED, so both loops are off and every FREQ_SEED that the core loads
shows in FREQ. In each of 48 steps it then writes a new FREQ_SEED and
asserts ``apb_rst_n`` for 25 ns, starting 2.5 ns later from one step to the
next. The first reset starts 1.2 ns after the edge that samples the write's
setup phase and the last 118.7 ns after it. The writes=4 run starts
1.25 ns later, so the two runs together cover the span in steps of
1.25 ns. Because ``apb_clk`` drifts against ``clk``, each reset also falls
at another point of the core's cycle. The core loads a transfer about 60 ns
after that edge, so the span reaches well past the load.

0.5 us after each release, STATUS must show ``cfg_valid`` and FREQ must read
either the value before the write or the new one, never 0 or anything
else. The testbench then writes CTRL and the same FREQ_SEED again, and
0.5 us later FREQ must read the new value. Both outcomes must have been
seen over the sweep. The log gives one letter per step, N for the new value
and P for the previous one. On the RTL of the work tree the writes=3 run
gives::

    NNNNPPPPPPPPPPPPPPPPPPPNNNNNNNNNNNNNNNNNNNNNNNNN

A reset that asserts before the falling edge of the write's access phase
(10 ns after that edge) holds the write, which completes after the reset
and is sent. A later one removes the write or abandons the transfer,
until the core has taken it. CTRL goes with each rewrite so that a link
that sends every register passes as well, and only a corrupt or lost load
fails.

Each core_reset run ends with 24 core resets of 70 ns, aimed across the
status transfer. The first starts 1.4 ns after an ``apb_clk`` edge and each
next one 7.3 ns later, up to 169.3 ns, which spans more than one status
period. The writes=4 run starts 3.65 ns later. Before each reset the
testbench writes a new FREQ_SEED, which the core loads only with the first
transfer after the reset, because CTRL keeps the phase loop on. It then
reads STATUS and FREQ back to back across the reset until both have shown
their new values three times (30 pairs of reads at most). Each register
must go from its value before the reset to its reset value (0) and on to
its value after the restart (STATUS 0x1, FREQ the new seed), and never
back. A read whose setup and access edges both fall inside the reset must
return 0, and 29 and 31 reads did so in the two runs. ``llr_valid`` must
stay low throughout.

Slow clk
~~~~~~~~

The Integration Notes, section Clocks and resets, state that the two clocks
are asynchronous and that the block assumes no phase or frequency relation
between them. A ``clk`` slower than ``apb_clk`` is therefore within the
specification for the crossings, even though the block operates at
140 MHz. We use 40 ns, the scan shift period (25 MHz), which the design
meets. One ``clk`` cycle then spans two ``apb_clk`` cycles, and a request or
acknowledge that is high for only one ``apb_clk`` cycle can fall between two
``clk`` edges.

With ``+slow_period_ns=40`` the registers run goes on after its stream. It
asserts ``rst_n`` and changes the period 1 ns after the next falling edge of
``clk``, so the first slow cycle starts at the next rising edge. During the
reset it writes CTRL 0, which turns both loops off, and a new FREQ_SEED,
and then it releases the core. The following must hold:

- STATUS shows ``cfg_valid`` within 2,000 reads of the release.
- 5 us later, STATUS shows ``cfg_valid`` and FREQ reads the FREQ_SEED
  written in the reset.
- Eight FREQ_SEED writes follow one at a time, and 5 us after each one
  STATUS shows ``cfg_valid`` and FREQ reads the new seed. Every other write
  waits one more ``apb_clk`` cycle before it starts, so the transfers start
  in both halves of a ``clk`` cycle.

These checks depend on time only through the read limit and the 5 us wait,
as in the other runs. On the RTL, STATUS showed ``cfg_valid`` 600 ns after
the release, and each new seed showed in FREQ 560 to 600 ns after its write
completed (found by polling FREQ in a scratch copy of the testbench). The
limit of 2,000 reads is 80 us at this period, so both margins are wide.

Sign-off allows twelve runs at most and the list already had twelve, so the
slow part extends the registers run instead of having a run of its own.
Without the plusarg the registers run is unchanged, and with it the output
up to the slow part is the same. A period of 20 ns or less fails the run,
and so does the plusarg on any other test.

We did not simply run the existing tests slow. On the RTL at 40 and 50 ns
the workload, acquire, registers and test_mode runs pass, but the apb_reset
runs fail in the configuration sweep. It reads FREQ 0.5 us after each write,
before a transfer and a status refresh are over at that period, and at
40 ns gives ``rewrite after the APB reset at 11.20 ns: FREQ 0x00a1b838,
expected 0x00acf53f``. At 40 ns the core_reset runs hit the watchdog,
because they wait for a ``clk`` edge at an ``apb_clk`` phase that a ``clk``
of exactly twice the ``apb_clk`` period never reaches. The sweeps are timed
for the 7.142 ns clock, so these failures say nothing about the design.

Window-start revision
---------------------

The revision's testbench is the patch ``eco/window_start_tb.patch``, and
``eco/window_start_design.patch`` turns it on with the define
``WINDOW_START_REVISION``. ``make eco-source`` applies both, with the RTL
patch, to a copy under ``build/window_start/src``. With the define the
``CTRL`` field mask is 0x133 and the registers run expects bit 8 to read back
as written. Without it the bench is the base bench, and an eco case stops at
once with a message.

Sign-off allows twelve runs, so each directed case of the Verification Plan
runs after a base run in the same simulation, from a fresh power-up
(``+then=NAME``): gaps then eco_clear, rate_slow then eco_slow, rate_fast
then eco_fast, acquire then eco_marks, core_reset (3 writes) then
eco_restart, apb_reset (3 writes) then eco_apb_reset, and weak then
eco_control. The eco cases read the apb file's timed events (writes, and APB
resets followed by a write or a read as the first access), require two wait
states after each APB reset and completion within 0.5 us of the event's
cycle, and compare the exact LLR stream, the status points and the final
registers. They skip the decision check, because a started window may
change decisions there. eco_restart runs three times: from power-up, after
a core reset in traffic with every group marked, and with bit 8 written
again in the first APB cycle after the reset.

On the patched RTL every base run and every eco case passes
(``signoff run signoff/leie_demod_eco.toml --only bench``). On the base RTL
with both patches each eco case but eco_clear fails at the first LLR pair of
its first started window (eco_marks at cycle 559, pair 256), and the
registers run fails on bit 8. A bad apb file (no timed section, op 04, an
event one cycle after a status read) and two faulty copies of the bench each
fail with their own message. Of three faults planted in scratch copies of
the revision's RTL, two were caught. Window flags that the core reset does
not clear were not caught: by the schedule the only reads of an old flag
come before the forward recursion first starts, so we believe the fault
cannot be seen at the ports, but no run shows that.

Decisions where the specifications are silent
---------------------------------------------

- FREQ reads ``p_freq`` in bits 23 to 0 with bits 31 to 24 at 0, because
  bits that are not listed read 0. A negative seed such as 0xC0FFEE
  therefore reads 0x00C0FFEE.
- The status registers are read 10 ``apb_clk`` cycles after ``rst_n``
  asserts, and an access "in the first cycle after a reset" is one whose
  setup phase is sampled at the first ``apb_clk`` edge after the reset pin
  is released.
- The testbench waits 2 us after the back-to-back writes before it starts
  the stream, because the specification gives no time for a transfer.
- The specification gives the hold of ``pready`` after an APB reset only
  for the access in the first cycle after the release (two wait states).
  The window in the section APB wait states follows from it and applies to
  every access cycle.
- An access that is in its access phase when ``apb_rst_n`` asserts waits
  through the reset and then completes like any other, and a write in it
  takes effect. The specification says only that such an access waits.
- The wait for ``pready`` is cut off at 16 cycles because the specification
  gives no bound. The longest wait in these runs is 6 cycles, for the write
  across the fourth APB reset.
- The sweeps read STATUS and FREQ 0.5 us after each release, before the
  1 us that the specification allows, to keep the runs short. The bounds in
  cycles of the Interface Specification, section Configuration crossing,
  give at most 481 ns at the rated clocks.
  STATUS must show ``cfg_valid`` then, and an APB reset clears it until the
  first status transfer after the reset, so FREQ comes from a transfer that
  started after the core's load.
- A STATUS or FREQ value from before a core reset that is read again after
  the reset value counts as a failure, because the core no longer holds it.
- ``+max_errors=N`` raises the limit of five failures. No run in
  design.json uses it. It lets a run on a known bad design reach its last
  check.
- The specification says only that the status registers are at most a few
  microseconds old. We read them 5 us after the last group of a pause or
  of the stream.
- In test mode the specification gives no minimum width for ``rst_n``. We
  take a 3 ns pulse, shorter than a ``clk`` period, as a full core reset,
  because the synchronizer that would stretch it is bypassed.
- After a core reset the specification states that the sample in the first
  cycle is dropped. We also require the next three to be dropped, because
  the configuration cannot cross from the APB side that soon, in test mode
  as well.

What is not checked
-------------------

- The status registers are compared only while no step can move them, so
  the cycle at which a change reaches APB is not checked.
- ``overflow`` is set only by the limits scenario, which runs in test mode.
- Only the PHASE_GAIN write after the first APB reset is made in traffic.
  The PHASE_SEED and TIMING_SEED writes after the third and fourth APB
  resets are checked by read-back only, because theta and tau show in no
  register.
- An APB reset that asserts after the falling edge of an access cycle is not
  aimed at, because the testbench has already taken that cycle's
  ``pready``.
- The scan ports are not exercised, and ``scan_en`` is never 1. Scan has its
  own shift simulation.
- The sweeps aim APB resets at a configuration transfer and core resets at
  the status transfer, with no traffic. A core reset is aimed at a
  configuration transfer only in test mode. The metastable cases of the
  crossings are not aimed at.
- The four-phase rules of the configuration and status handshakes are
  checked only through their effect at the ports, because the handshakes
  never reach a port (see Handshake check). A request or acknowledge that
  ends too early shows only with the slow ``clk``, and 40 ns is the only
  slow period in the runs.
- The slow part runs without sample traffic and without resets aimed at a
  transfer.
- A reset of the held status bus cannot be seen at the ports in this
  simulation. The status registers clear at the same instant, and the first
  status transfer after the reset loads the bus again, so the status sweep
  passed with the bus reset to 0 and to all ones (see Results).

Results
-------

Before the RTL existed, the testbench was built against the port-only top
and run on a simple stand-in design with its own vectors. Twelve faults in
the stand-in (a wrong delay, a dropped pair, data moving without valid, a
lost busy write, a reload on APB reset, no resend after a core reset, a
late APB reset release, a missing ``pslverr``, a writable bit 8, a wrong
``locked``, samples taken after a core reset and stale status in reset)
each made at least one run fail. So did a bits file with one bit removed, a
missing vector file and a run longer than the watchdog.

On the RTL of the work tree, with the masked configuration crossing not yet
committed, all twelve runs end with ``BENCH PASS`` under ``signoff run
signoff/leie_demod.toml --only lock,design,bench``. The check took 34 s, of
which the simulations take about 1.6 s and the rest is the Verilator build.
Every access after an APB reset took the expected number of wait states
(2, 2, 2 and 6 in the apb_reset runs, 0 and 0 in the test_mode run).

The wait-state checks were run on throw-away stand-ins, each the RTL
behind a wrapper that changes the APB handshake, and on two bad inputs.
This was done on the earlier bench of ten runs, before the status points,
the weak and test_mode runs and the non-default restart configuration were
added.

========================================= ======== ===================================================
Fault                                     Failed   First failure
========================================= ======== ===================================================
none (wrapper passes everything on)       0 of 10
``pready`` tied to 1                      2 of 10  ``pready`` 1 in an access cycle during the reset
``pready`` never returns after a reset    2 of 10  ``pready`` 0 at 0x00 after 2 wait states
``pready`` held one cycle longer          2 of 10  ``pready`` 0 at 0x00 after 2 wait states
``pready`` one cycle early                2 of 10  ``pready`` 1 in an access cycle during the reset
one wait state in every access            10 of 10 ``pready`` 0 at 0x00 after 0 wait states
writes lost for 5 cycles after a reset    2 of 10  LOCK_THRESHOLD reads 0x80, then ``lock_score`` 255
testbench writes 0x80 as the threshold    2 of 10  ``lock_score`` 255 after the threshold write
testbench never releases the fourth reset 2 of 10  no ``pready`` at 0x14 after 16 wait states
========================================= ======== ===================================================

Where two runs fail, they are the two apb_reset runs. The stand-in that
holds ``pready`` one cycle longer gave 4 wait states on the first read, not
3. A trace of the wrapper showed that the RTL drives ``pready`` high in the
first access cycle after a setup cycle and low again in the next, so masking
it for one cycle adds more than one wait state. Any count other than 2
fails. The testbench has not been run on a netlist.

Status and test-mode checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new check was seen to fail on a bad input, run from a copy of the
tree:

========================================================= ===================================================
Bad input                                                 First failure
========================================================= ===================================================
weak status point at the second pause, LOCK_SCORE + 8     ``LOCK_SCORE 37, expected 45``
rate_fast final status point with ``overflow`` set        ``STATUS 0x00000003, expected 0x00000007``
limits.status.hex missing                                 ``cannot read tests/cases/limits.status.hex``
weak stimulus with a group 3 cycles after a status point  ``llr_valid 1, expected 0`` at cycle 5211, then
                                                          ``ddc_valid at cycle 5203, before the status reads
                                                          of cycle 5200 ended``
CTRL written as 0x3 after the second APB reset            ``FREQ 0x00000128 after both loops were turned
                                                          off``
========================================================= ===================================================

Timing seed check
~~~~~~~~~~~~~~~~~

On a copy of the RTL in which a TIMING_SEED load also clears ``t_freq``, the
acquire run fails in the timing_seed stream at ``cycle 4337, LLR pair 2980:
llr_data 0xd33, expected 0xcb2``. With ``+max_errors=100000`` its bit check
then finds 1,820 of 8,776 hard decisions wrong.

Configuration link checks
~~~~~~~~~~~~~~~~~~~~~~~~~

The checks of the PHASE_GAIN restore, the seed loads after the second APB
reset and the two sweeps were run on four designs and on bad inputs. The
designs were built by hand with the bench's Verilator command from scratch
copies of the committed RTL, which sends every register with each
transfer. Three of the copies have an asynchronous reset added to a held
bus in ``config_cdc.sv``: the configuration bus cleared by ``apb_rst_n``,
and the status bus cleared or set to all ones by ``rst_n``. To add those
resets we read that file of the copy, and no other RTL. The
apb_reset runs on these designs stop at five failures in the stream, so
they were repeated with ``+max_errors=100000`` to reach the later checks.

============================== =========== ================================================
Design                         Runs failed First failure of each check
============================== =========== ================================================
committed RTL                  apb_reset   ``cycle 473, LLR pair 192: llr_data 0xcb1,
                               (2 of 12)   expected 0xe79``, 22 cycles after the
                                           PHASE_GAIN restore, then ``FREQ 0x00000118,
                                           expected 0x00000128`` at the end of the
                                           stream, and ``apb_reset: both loops off:
                                           STATUS 0x00000003, FREQ 0x00000000, expected
                                           cfg_valid and FREQ 0x00000128``, the same
                                           after the TIMING_SEED write. The configuration
                                           sweep passes.
configuration bus reset        apb_reset   as above, and ``APB reset 58.70 ns into the
                               (2 of 12)   FREQ_SEED write: FREQ 0x00000000, expected
                                           0x00773fbd or 0x00827cc4``, at 2 steps of the
                                           writes=3 run and 3 of the writes=4 run
status bus reset               apb_reset   as for the committed RTL. The status sweep
                               (2 of 12)   passes with either reset value.
============================== =========== ================================================

On the committed RTL the configuration sweep gives P for every early step,
because a write that completes after the reset sends the default CTRL,
which turns the phase loop on. The sweep still passes there, so it fails
only on a corrupt load, as intended.

Each bad input below is a change to a scratch copy of the testbench, run on
the RTL of the work tree. Each failed both runs of its test.

=========================================================== ===================================================
Bad input                                                   First failure
=========================================================== ===================================================
CTRL written as 0x1 after the second APB reset              ``apb_reset: FREQ_SEED written: STATUS 0x00000003,
                                                            FREQ 0x00000128, expected cfg_valid and FREQ
                                                            0x00c0ffee``
APB reset at cycle 1,200 instead of 381                     ``PHASE_GAIN restored at cycle 1271, too late to
                                                            see in the stream``
configuration sweep started with CTRL 0x1                   ``configuration sweep: FREQ 0x00c0ffee before the
                                                            sweep, expected 0x005a5a5a``
FREQ_SEED left out of the rewrite after each reset          ``rewrite after the APB reset at 11.20 ns: FREQ
                                                            0x00a1b838, expected 0x00acf53f``
configuration sweep from 81.2 ns                            ``configuration sweep: 48 new and 0 previous
                                                            values, expected both``
no wait before the sweep's reads                            ``configuration sweep: STATUS 0x00000000 without
                                                            cfg_valid``
new FREQ_SEED written before every other core reset only    ``core reset 8.70 ns after an apb_clk edge: FREQ
                                                            back to 0x00800123 from before the reset``
a second core reset 450 ns after each release               ``core reset 1.40 ns after an apb_clk edge: FREQ
                                                            back to 0 after 0x00800123``
core reset taken as 100 ns earlier by the check             ``core reset 74.40 ns after an apb_clk edge: STATUS
                                                            0x00000001 in a read inside the reset``
3 pairs of reads at most after each core reset              ``core reset 1.40 ns after an apb_clk edge: STATUS
                                                            and FREQ not back 169.6 ns after the release``
=========================================================== ===================================================

No design fault was found that fails the status sweep. A reset of the held
status bus is hidden in this simulation, as said under What is not checked.

Mutation check
~~~~~~~~~~~~~~

``signoff run signoff/leie_demod.toml --only mutants`` draws 30 mutants over
all modules and 20 more in control logic. The status points, the
non-default restart configuration, the step gaps at every position, the
weak, limits and saturating vectors and the test_mode run were added for
the survivors of the first draw, and the slow part of the registers run
for the two config_cdc survivors left after them. The column 62d68ef is
``signoff run signoff/leie_demod.toml --only design,bench,mutants -j 3`` on
that commit, whose testbench is the one described here without the slow
part. It took 4 minutes 20 seconds of wall time with three jobs. The last
column is the same command on commit 0d308f6, which has the same RTL,
testbench and vectors, with the slow part added to the testbench and
``+slow_period_ns=40`` to the registers run in design.json. The bench
passed in 32 s and the mutants took 205 s, 3 minutes 26 seconds in all.
With the RTL of commit b34d86a (the carry-save ACS) and the same change,
the figures and the two survivors left were the same, in 3 minutes
47 seconds.

=========== ========== ====================== ===================== ========== ====================
Draw        Bar        Before the new checks  After                 62d68ef    0d308f6 and slow clk
=========== ========== ====================== ===================== ========== ====================
all         26 of 30   22                     27                    27         28
control     14 of 20   11                     19                    19         20
=========== ========== ====================== ===================== ========== ====================

The registers run caught both config_cdc survivors, as sign-off numbers
them in its report:

============= ===================================== ====================================================
Survivor      Change                                First failure in the mutant run
============= ===================================== ====================================================
7 (all)       ``config_request`` falls one          ``slow clk, FREQ_SEED write 1: STATUS 0x00000001,
              ``apb_clk`` cycle after it rises,     FREQ 0x00800123, expected cfg_valid and FREQ
              not when the acknowledge is seen      0x008b3e2a``
107 (control) ``status_ack`` falls one cycle after  ``slow clk: STATUS.cfg_valid did not rise within
              each capture, not with the request    2000 reads``
============= ===================================== ====================================================

Two survivors are left. We found no port behaviour that they change at
the specified clocks:

- A bit of the C1 half sum for ``z1A_I`` stuck at 1 (matched_filter). The
  value is written into the ring, but no branch metric reads ``z1A_I``
  (Arithmetic Specification, section Branch metrics), so it never reaches a
  port.
- The beta hand-off register also loads in cycles without a step while the
  acquisition restart strobe is high (trellis_engine). The acquisition
  metrics change only on steps, so it loads the value that the next step
  would load. Window 50 of the gaps run has a gap before every step, which
  exercises this at every offset, and no LLR changed.

Handshake check
~~~~~~~~~~~~~~~

At the specified clocks the two config_cdc survivors change only when a
request or an acknowledge moves, and neither signal reaches a port. To see
them we wrote a check of the four-phase rules of both crossings, which
looks inside ``config_cdc``.
The rules come from the Clock-domain crossings document and the Interface
Specification, section Configuration crossing, and we took the signal names
from ``config_cdc.sv``. The check was bound into ``config_cdc`` from a
scratch copy of the testbench and run by hand, and it is not kept in the
testbench for three reasons:

- The design check of sign-off fails a testbench that reaches inside the
  design. With the check bound, it reported ``bench/inside: 1 places where
  the bench reaches inside the design``.
- The mutant runs simulate a flattened netlist that keeps no internal
  names, so the check finds nothing to bind to there and cannot catch a
  mutant. With the check in the testbench, ``--only bench,mutants`` gave the
  same 27 and 19 as the column 62d68ef above, and the runs with no mutant
  switched on and those of each survivor printed that the check was not
  bound.
- The gate-level runs use the flattened synthesized netlist. A bind then
  attaches nothing, and a dotted name such as
  ``dut.u_config_cdc.config_request`` stops the Verilator build with
  ``Can't find definition of 'u_config_cdc'``.

The configuration request and the status acknowledge are on ``apb_clk``, and
the configuration acknowledge and the status request are on ``clk``. "Seen"
means the output of the two-flop synchronizer on the receiving side, for
example ``config_ack_seen`` for the configuration acknowledge on the APB
side. Each side is sampled at the falling edge of its own clock, so a sample
holds the state after the last rising edge, and the sample before it holds
what that edge saw. At every rising edge the check requires the following:

================= ======================================================
Signal            Rule at a rising edge of its own clock
================= ======================================================
request           Falls only if the acknowledge was seen high, and
                  rises only if the acknowledge was seen low.
acknowledge       Falls only if the request was seen low, and rises only
                  if the request was seen high.
held bus          Changes only at the edge that raises the request
                  (``held_config`` on ``apb_clk``, ``held_status`` on
                  ``clk``).
================= ======================================================

Either reset asserts both link resets at once, and they clear both
handshakes and all five synchronizers asynchronously (Clock-domain
crossings, section Resets). The check therefore does not compare the two
samples around an assertion of a side's link reset. The next sample holds
the cleared state for as long as the reset lasts, and the first edge after
the release is judged against it. Because the testbench is built with random
initial values, nothing is judged before the first link reset of a side,
which is the power-up reset. A run fails if the check saw no configuration
or no status transfer.

The designs were built with the testbench's Verilator command from scratch
copies of the RTL at commit 62d68ef. The two survivors were made by hand as
sign-off describes them, and the other faults each remove one condition of
the handshake. The last row is the RTL with a copy of the check that also
compares the two samples around a reset. The first failure is that of the
workload run unless the row names another.

================================================ =========== ===================================================
Design                                           Runs failed First failure
================================================ =========== ===================================================
RTL                                              0 of 12
survivor 7, request cleared early                12 of 12    ``configuration handshake: config_request fell at
                                                             the edge of 673.3 ns with config_ack_seen low``
survivor 107, acknowledge cleared early          12 of 12    ``status handshake: status_ack fell at the edge of
                                                             693.3 ns with status_request_seen still high``
``held_config`` loaded at every edge             12 of 12    ``configuration handshake: held_config moved at the
                                                             edge of 93.3 ns without a new request``
``held_status`` loaded at every edge             12 of 12    ``status handshake: held_status moved at the edge of
                                                             682.1 ns without a new request``
``status_idle`` without ``status_ack_seen``      12 of 12    ``status handshake: status_request rose at the edge
                                                             of 703.5 ns with status_ack_seen still high``
``status_ack`` set without a request seen        12 of 12    ``status handshake: status_ack rose at the edge of
                                                             633.3 ns with status_request_seen low``
``config_take`` without ``config_request_seen``  12 of 12    ``configuration handshake: config_ack rose at the
                                                             edge of 589.2 ns with config_request_seen low``
``config_idle`` without ``config_ack_seen``      4 of 12     ``configuration handshake: config_request rose at
                                                             the edge of 5873.3 ns with config_ack_seen still
                                                             high`` in the registers run, and in the apb_reset
                                                             and test_mode runs
check compared across resets                     5 of 12     ``status handshake: status_request fell at the edge
                                                             of 4310.2 ns with status_ack_seen low`` in the
                                                             core_reset, apb_reset and test_mode runs
================================================ =========== ===================================================

On the RTL the check saw 1 to 137 configuration and 81 to 992 status
transfers per run. The twelve simulations
took 1.6 s with the check as without it. The ``config_idle`` fault shows
only in runs where one write follows a transfer closely, which are the
registers, apb_reset and test_mode runs. The last row shows that the reset
runs do clear a request or an acknowledge in the middle of a transfer, so
the reset rule is exercised.

At the ports the two survivors show only with ``clk`` slower than
``apb_clk``, where a pulse of one ``apb_clk`` cycle can fall between two
``clk`` edges. The Interface Specification gives 140 MHz and 50 MHz for
operation, but the Integration Notes, section Clocks and resets, leave the
relation of the two clocks open. The slow part of the registers run is
built on that (see Slow clk), and it catches both.

Slow clk checks
~~~~~~~~~~~~~~~

The slow part was run on the RTL and on two scratch copies with the
config_cdc survivors made by hand, each exactly as sign-off describes it,
built with the bench's Verilator command. The rows for the plusarg are bad
inputs to the testbench itself. Each row is the registers run with
``+slow_period_ns=40`` unless it says otherwise.

=========================================== ========== =========================================================
Design or input                             Result     First failure
=========================================== ========== =========================================================
RTL                                         pass
survivor 7, request cleared early           fail       ``slow clk, FREQ_SEED write 1: STATUS 0x00000001, FREQ
                                                       0x00800123, expected cfg_valid and FREQ 0x008b3e2a``,
                                                       then writes 2, 5 and 6
survivor 107, acknowledge cleared early     fail       ``slow clk: STATUS.cfg_valid did not rise within 2000
                                                       reads``
RTL, ``+slow_period_ns=7.142``              fail       ``slow clk: 7.142 ns is not slower than apb_clk``
RTL, workload run with the plusarg          fail       ``+slow_period_ns applies to the registers test, not
                                                       workload``
=========================================== ========== =========================================================

Sign-off's own runs of the two mutants on its netlist gave the same first
failures.

With survivor 7 the request is a 20 ns pulse. At 40 ns a ``clk`` edge falls
inside it only when the transfer starts in one of the two ``apb_clk``
cycles of a ``clk`` cycle. Otherwise the core never sees the request, while
the APB side has already cleared the write's mark, and the write is lost.
The first transfer after the core reset still got through, as ``cfg_valid``
and the restart seed in FREQ show.

With survivor 107 the acknowledge goes high and low in alternate
``apb_clk`` cycles for as long as the request is seen, which gives it a
period of 40 ns. A ``clk`` of 40 ns or a multiple of it samples it at the
same point every time, and here that point is always in the low half, so
the core never sees the acknowledge. The status transfer then never
completes, and STATUS keeps the value captured first, without
``cfg_valid``. With the read limit raised to 20,000 (800 us) in a scratch
copy, ``cfg_valid`` still did not rise, so the transfer hangs rather than
being slow.

To see that the result does not rest on one period or on the 3.3 ns offset
of ``apb_clk``, we ran the registers run at other slow periods. At 40 and
80 ns we also started the slow clock at ten phases against ``apb_clk``,
from 0.5 to 18.5 ns after a rising edge in steps of 2 ns, with a scratch
copy of the testbench that holds ``clk`` low in the reset and restarts it
at that phase. At every phase the RTL passed and both survivors failed.

=============== ===== ===== ===== ===== ===== ===== ===== =====
``clk`` (ns)    25    30    40    50    60    80    100   120
=============== ===== ===== ===== ===== ===== ===== ===== =====
RTL             pass  pass  pass  pass  pass  pass  pass  pass
survivor 7      fail  fail  fail  fail  fail  fail  fail  fail
survivor 107    pass  pass  fail  pass  pass  fail  pass  fail
=============== ===== ===== ===== ===== ===== ===== ===== =====

Survivor 107 shows only when the ``clk`` period is a multiple of two
``apb_clk`` periods. At other ratios the core sees the acknowledge within a
few cycles and the status values come through as before. Coverage and the
gate-level runs were not repeated with the slow part.
