Leie-DEMOD Arithmetic Specification
===================================

This document defines every operation of the data path to the bit, so that
the reference model and the RTL produce the same LLRs in the same cycles.
All widths are in bits. Signed values are two's complement. ``>>>`` is an
arithmetic shift right (floor division by a power of two), and ``sat8``,
``sat6`` clamp to [-128, 127] and [-31, 31]. "Mod 2^n" means the value wraps.

Cycles are counted at rising edges of ``clk``. "Edge E0" is the edge at
which the input stage samples ``ddc_valid`` high, and E1, E2 and so on
follow it.

Samples
-------

``ddc_data`` carries four complex samples per clock. Sample n (0 to 3, 0 the
earliest) is ``ddc_data[16n+15:16n]``, with I in the upper byte and Q in the
lower byte, both signed 8-bit. The symbol rate is half the sample rate.

Input stage
-----------

At every edge the input register loads ``in_valid = ddc_valid & cfg_valid``
and, when ``ddc_valid`` is high, ``in_data = ddc_data``. ``cfg_valid`` is the
core's flag that it holds a configuration (Interface Specification, section
Configuration crossing). Samples that arrive while it is low are dropped.

Phase NCO and sine table
------------------------

The phase NCO holds ``theta`` (16 bits, unsigned, 2^16 is one turn). The
rotator addresses a 128-entry table with ``k = theta[15:9]``::

    sin_q[i] = 0 6 12 19 25 31 37 43 49 54 60 65 71 76 81 85 90
               94 98 102 106 109 112 115 117 120 122 123 125 126 126 127 127
               (i = 0 to 32, that is round(127 sin(2 pi i / 128)))

    S(k) = sin_q[k]            for k in 0..32
           sin_q[64 - k]       for k in 33..64
           -sin_q[k - 64]      for k in 65..96
           -sin_q[128 - k]     for k in 97..127
    C(k) = S((k + 32) mod 128)

Rotator
-------

Each sample is multiplied by exp(-j theta)::

    pI = I*C + Q*S          (17 bits)
    pQ = Q*C - I*S
    yI = sat8((pI + 64) >>> 7)
    yQ = sat8((pQ + 64) >>> 7)

All four samples of a clock use the same ``theta``: the value of the NCO
register in the cycle in which the samples sit in the input register. Stage
R1 (edge E1) registers the four products of each sample, and stage R2 (edge
E2) registers ``y`` with its valid.

Sample buffer
-------------

The buffer has 16 entries of one complex sample, a write pointer ``wp``, a
read pointer ``rp`` (both mod 16) and a fill count ``fill`` (0 to 16).
``NEED = MF_TAPS + 2`` samples make one step. At every edge, using the
register values before that edge:

1. ``fire = (fill >= NEED)``.
2. If ``fire``, the filter's window register loads entries ``rp`` to
   ``rp + NEED - 1`` (mod 16) in that order, with the polyphase index
   ``p = tau[15:14]`` from the timing NCO, and ``rp`` advances by ``adv``
   (see Timing NCO).
3. If the rotator output is valid and ``fill - (fire ? adv : 0) + 4 <= 16``,
   its four samples are written at ``wp`` to ``wp + 3`` (sample 0 first) and
   ``wp`` advances by 4. Otherwise a valid group is dropped and the sticky
   status bit ``overflow`` is set.
4. ``fill`` becomes ``fill - (fire ? adv : 0) + (written ? 4 : 0)``.

A group written at E3 can therefore fire at E4 at the earliest. After a core
reset the buffer is empty and ``wp = rp = 0``.

Timing NCO
----------

The timing NCO holds ``tau`` (16 bits, the fraction of a sample), the
integrator ``t_freq`` (24 bits, signed) and the pending correction
``t_kick`` (16 bits, signed). On a fire::

    sum  = tau + (t_freq >>> 8) + t_kick        (18 bits, signed)
    adv  = 4 + (sum >>> 16)                     (3, 4 or 5)
    tau  = sum mod 2^16

and ``t_kick`` is cleared, unless a new correction arrives at the same edge
(see Loop filters), which is then added to zero. Without a fire, a new
correction is added to ``t_kick``. ``t_kick`` wraps mod 2^16, which never
happens with the default gains.

A TIMING_SEED load (Interface Specification, section Configuration crossing)
sets tau and clears ``t_kick``. ``t_freq`` keeps its value.

Matched filter
--------------

The filters for the Laurent pulses C0 and C1 use the coefficient tables
``H0[p][m]`` and ``H1[p][m]`` (p = 0 to 3, m = 0 to 7, signed 8-bit), which
the model's coefficient script computes and also writes into the RTL's
generated coefficient include file. ``MF_TAPS`` (4, 6 or 8) uses the central
taps, ``m = (8 - MF_TAPS)/2 + t`` for t = 0 to ``MF_TAPS - 1``. With the
window ``w[0..NEED-1]``::

    accA_i = sum over t of H_i[p][m(t)] * w[t]        (complex, 20 bits each part)
    accB_i = sum over t of H_i[p][m(t)] * w[t + 2]
    z_i    = sat8((acc + 2^(MF_SHIFT-1)) >>> MF_SHIFT)  (each part)

Symbol A is the earlier symbol of the step and B the later one. The pipeline
is F1 (window, E4 at the earliest), F2 (products), F3 (partial sums), F4 (the
filter output register).

The pulses are those of BT 0.25 GMSK with h = 1/2 and the Gaussian
frequency pulse truncated to four symbols. C0 lasts five symbols and C1
three. Tap m of H0 samples C0 at (m - 3.5 - p/4) samples from its peak, so
the symbol instant lies p/4 sample later for each step of p, which is the
direction in which ``tau`` moves it. The C1 pulse of a symbol peaks one
symbol (two samples) before its C0 pulse, and the branch metrics pair both
pulses of the same symbol. H1 is therefore C1 sampled at (m - 1.5 - p/4)
samples from the C1 peak, and it uses only the first taps. Both tables share
one scale, with the largest H0 tap at 127, because the branch metric adds
the two filter outputs without weights. C1 carries under 1% of the energy,
so ``z1`` stays within a few LSB.

``MF_SHIFT`` is 8. The nominal input has a sample magnitude of 64 (GMSK has
a constant envelope). At that level the main C0 response of a symbol is
about 70. With the ISI from the neighbouring symbols every part of ``z0``
stays below 90 once the phase loop has locked, and below 106 at any carrier
phase and timing, which leaves room for noise before ``sat8`` limits.

===== = === === === === === === === ===
Pulse p m=0 m=1 m=2 m=3 m=4 m=5 m=6 m=7
===== = === === === === === === === ===
   H0 0   2  20  71 120 120  71  20   2
   H0 1   1  13  56 111 125  86  30   4
   H0 2   0   8  42  99 127  99  42   8
   H0 3   0   4  30  86 125 111  56  13
   H1 0   3  12  12   3   0   0   0   0
   H1 1   2  10  14   5   1   0   0   0
   H1 2   1   8  14   8   1   0   0   0
   H1 3   1   5  14  10   2   0   0   0
===== = === === === === === === === ===

The step word, as written into the ring, is::

    step[31:0]  = {z0A_I, z0A_Q, z1A_I, z1A_Q}     (first-symbol macro)
    step[63:32] = {z0B_I, z0B_Q, z1B_I, z1B_Q}     (second-symbol macro)

The cycle in which the filter output register holds a step with its valid
set is that step's tick. Steps are numbered n = 0, 1, 2 ... from the first
step after a core reset. Window ``W = n >> 6`` and position ``k = n & 63``.

Decisions and error detectors
-----------------------------

Symbol A lies on the real axis and symbol B on the imaginary axis, because
the C0 pseudo-symbols turn by 90 degrees each symbol. ``sgn(x)`` is +1 for
x >= 0 and -1 otherwise. With the current step's ``z0A``, ``z0B`` and the
previous step's ``z0B`` (``z0P``, zero after a core reset)::

    sA = sgn(z0A_I)        sB = sgn(z0B_Q)        sP = sgn(z0P_Q)
    e_phase  = sA*z0A_Q - sB*z0B_I                           (10 bits)
    e_timing = sP*z0A_Q - sA*z0P_I + sA*z0B_I - sB*z0A_Q      (11 bits)

Stage D (edge E8 for a step ticked after E7) registers both errors.

Loop filters
------------

Each loop is a second-order filter with power-of-two gains from the APB
registers (``KP`` and ``KI``, 0 to 15). Stage L (edge E9) computes::

    p_kick   = (e_phase << KP_PHASE) >>> 8          (16 bits, mod 2^16)
    p_freq   = sat24(p_freq + ((e_phase << KI_PHASE) >>> 4))
    t_kick  += (e_timing << KP_TIMING) >>> 8
    t_freq   = sat24(t_freq + ((e_timing << KI_TIMING) >>> 4))

when the loop is enabled (``CTRL.phase_loop``, ``CTRL.timing_loop``). A
disabled loop gives zero corrections and holds its integrator.

The phase NCO updates at every edge (stage N, E10)::

    theta = theta + (in_valid ? p_freq[23:8] : 0) + p_kick    (mod 2^16)

where ``p_kick`` is non-zero only in the cycle after stage L. The loop is
therefore closed in 10 cycles from the rotator's input register to the NCO
register.

Lock detector
-------------

``lock_score`` (8 bits) changes once per step, at stage L. It counts up by
1 (to 255 at most) when both of these hold, and down by 8 (to 0 at least)
otherwise::

    |e_phase| < LOCK_THRESHOLD
    |e_phase| < |z0A_I| + |z0B_Q|

The second condition rejects an input without signal, where ``e_phase`` is
near zero at any phase. ``locked`` is ``lock_score >= 128``.

Branch metrics
--------------

The trellis state at a step boundary is ``(s, d)``, the sign of the last
symbol's C0 pseudo-symbol on its (imaginary) axis and its data bit. The
state index is ``2*s_bit + d_bit`` with ``s_bit = (s < 0)`` and
``d_bit = (d < 0)``. A step from state ``(s', d')`` with data ``dA``, ``dB``
has the pseudo-symbols::

    a0(A) = -s'*dA          (real)       a1(A) = s'*d'*dA     (imaginary)
    a0(B) = -s'*dA*dB       (imaginary)  a1(B) = -s'*dB       (real)

and ends in state ``(-s'*dA*dB, dB)``. Its branch metric is::

    gamma = a0(A)*z0A_I + a1(A)*z1A_Q + a0(B)*z0B_Q + a1(B)*z1B_I   (11 bits)

Every state has exactly four predecessors, one for each ``s'`` and ``d'``:
for a target ``(s, d)`` the step has ``dB = d`` and ``dA = -s*s'*d``.

Add-compare-select
------------------

State metrics are 12-bit values mod 2^12. ``a >= b`` means
``((a - b) mod 2^12) < 2^11``. The maximum of several values is found by
comparing every pair, and it is the value that is ``>=`` every other. Ties
do not matter, because only the value is kept. Such a value exists while
the spread of the candidates is below 2^11. With ``|gamma| <= 512`` the
state metrics spread by at most 1024 and the candidates by at most 2048,
which needs saturated filter outputs in two steps running. The model stops
with an error if a maximum is ever ambiguous, so no vector contains one.

- Forward: ``alpha_{n+1}(x) = max over x' of alpha_n(x') + gamma_n(x' -> x)``.
- Backward and acquisition:
  ``beta_n(x') = max over x of beta_{n+1}(x) + gamma_n(x' -> x)``.

The forward recursion starts from all zeros after a core reset and runs on
across windows. In the window-start revision a marked window starts it
afresh (section Window start). The acquisition recursion starts every
window from all zeros at position 63 and runs down to position 0. The
backward recursion starts
window W at position 63 from the acquisition's final metrics of window W+1,
that is its ``beta`` after position 0.

Window start
------------

This section applies to the window-start revision only. A mark follows its
group of samples through the front end, one register per stage beside the
group's own, and is judged once, when its step is written into the forward
copy of the ring. With E0 the edge that samples the group:

======= ================================================================
Edge    Mark register
======= ================================================================
E0      ``in_mark = frame_start``, beside ``in_valid``
E1      ``r1_mark = in_mark & in_valid``
E2      ``r2_mark = r1_mark``
E3      the mark of the buffer group written, ``group_mark[wp[3:2]] =
        r2_mark``, when the group is written (a dropped group leaves it)
fire    ``f1_mark`` (see below), then ``f2_mark``, ``f3_mark`` and
        ``f4_mark`` at the next three edges, so the step's tick holds
        the step and its mark
======= ================================================================

The buffer has one mark per group of four entries, and group g holds
entries 4g to 4g + 3. At a fire with read pointer ``rp`` and advance
``adv``, the step takes entries ``rp`` to ``rp + adv - 1`` (mod 16), and::

    f1_mark = OR over j = 0 .. adv-1 of
              ((rp + j) mod 4 == 0) & group_mark[((rp + j) mod 16) >> 2]

using the marks before the edge, as for the samples. A step that takes
three samples may take no group's first entry, and one that takes five may
take two.

There are four window flags, one per ring window slot. At the edge that ends
the tick of step n with position ``k = 0``::

    flag[W mod 4] = f4_mark & CTRL.window_start,     W = n >> 6

with ``CTRL.window_start`` as the core holds it in that tick. The flags are
cleared by a core reset. The forward recursion starts window W with::

    alpha_64W = (0, F, F, F)     for states 0 to 3, if flag[W mod 4] is set

and otherwise as in section Add-compare-select (all zeros for window 0,
running on for every later window). ``F`` is the floor metric::

    F = 0xC00     (-1024 mod 2^12)

Nothing else changes. The stored alpha word of position 0 of a started
window is {255, 255, 255, 0}.

Floor metric
~~~~~~~~~~~~

Write the floor as ``F = -D mod 2^12``. In the first step of a started
window the candidates of a state x are ``gamma(0 -> x)`` from state zero and
``gamma(x' -> x) - D`` from the other three predecessors. For a target
``(s, d)`` every predecessor has ``a0(A) = s*d`` and ``a0(B) = s`` (section
Branch metrics), so the C0 terms are the same in all four branch metrics,
and two of them differ only in the C1 terms, by at most
``2*(|z1A_Q| + |z1B_I|) <= 512``. The differences between the candidates of
one state therefore lie between ``D - 512`` and ``D + 512`` for state zero
against another state, and within 512 for two floor states. Two conditions
follow:

- ``D + 512 <= 2^11 - 1``, so that every compare of that step stays inside
  the half range, which gives ``D <= 1535``.
- ``D >= 512``, so that no candidate is above the one from state zero and
  every survivor of the first step comes from state zero, as it would with
  an unbounded floor. A tie keeps the same value.

We take the middle of that interval, ``D = 1024``, which leaves 511 and 512
of margin. Any value in it gives the same LLRs, because after the first step
the metrics are ``gamma(0 -> x)`` alone and the floor states are clamped to
255 in the stored word. From the second step on the metrics are ACS results,
which spread by at most 1024 as in every other window. The C0 argument also
bounds the forward candidates of one state to 1024 + 512 = 1536 in every
window. The model test of the floor runs all 16 combinations of saturated
values (-128 and 127) for the four parts of a step. It reaches ``D + 512``
exactly, and finds ``D = 1536`` outside the half range and ``D = 511``
losing a survivor by 1. A second test runs 1,280 saturated steps with five
window starts and finds no candidate spread above 1536.

Stored forward metrics
----------------------

For every step the forward recursion stores ``alpha_n`` (before the step's
update) relative to its largest state::

    rel(x) = min(255, (max_alpha - alpha_n(x)) mod 2^12)
    alpha word = {rel(3), rel(2), rel(1), rel(0)}

LLRs
----

For step n the LLR unit forms, for each of the 16 transitions,
``M = -rel(x') + gamma_n(x' -> x) + beta_{n+1}(x)`` (mod 2^12) and::

    D_A = max over dA = +1 of M - max over dA = -1 of M   (mod 2^12, signed 12 bits)
    D_B = the same over dB
    LLR = sat6((D + 2^(s-1)) >>> s),    s = 3 + CTRL.llr_shift

A positive LLR means d = +1. The output word is ``{LLR_B, LLR_A}`` on
``llr_data[11:0]``.

``CTRL.llr_shift`` is the value the core holds when the LLR unit computes the
step, at tick 64W + 261 - k for position k of window W (Trellis Schedule), so
after a change the later positions of a window take the new shift before the
earlier ones.

Output timing
-------------

At the edge that ends the tick of step n, the output registers load the LLRs
of step ``n - LLR_LATENCY`` and ``llr_valid`` loads 1 when
``n >= LLR_LATENCY``. At every edge that ends a cycle without a tick,
``llr_valid`` loads 0 and ``llr_data`` keeps its value. ``LLR_LATENCY`` is
272 steps, four windows and 16 steps of pipeline.

Register defaults
-----------------

These are the reset values of the configuration registers of the Interface
Specification. They give a locked demodulator at the nominal input level
of the section Matched filter, with both loops enabled and the seeds at
zero.

============== ============ ==================================================
Register       Reset value  Fields
============== ============ ==================================================
CTRL           0x0000_0003  phase_loop 1, timing_loop 1, llr_shift 0,
                            window_start 0
PHASE_GAIN     0x0000_0609  KP_PHASE 9, KI_PHASE 6
TIMING_GAIN    0x0000_060B  KP_TIMING 11, KI_TIMING 6
PHASE_SEED     0x0000_0000  theta 0
FREQ_SEED      0x0000_0000  p_freq 0
TIMING_SEED    0x0000_0000  tau 0
LOCK_THRESHOLD 0x0000_0080  128
============== ============ ==================================================

The gains follow from the detector slopes at the nominal level. ``e_phase``
grows by about 140 per radian of carrier error and ``e_timing`` by about 92
per sample of timing error. With KP_PHASE 9 and KI_PHASE 6 the phase loop
corrects 0.027 of its error per step, with a damping factor near 0.9. With
KP_TIMING 11 and KI_TIMING 6 the timing loop corrects 0.011 per step, with a
damping factor near 1.2. In the model the loops settled within 600 steps
from carrier phase errors up to 2.5 rad, frequency errors up to 2e-4 cycles
per sample and timing errors of 0.3 to 1.3 samples, and they tracked a rate
offset of 400 ppm in either direction.
The C0 self-interference adds about ±80 to ``e_phase`` even at zero phase
error, which is why the gains are low and LOCK_THRESHOLD is 128.

With llr_shift 0 the mean LLR magnitude is about 15 at the nominal level,
and about 0.3% of the LLRs saturate at an Es/N0 of 5 dB. An input 6 dB
above nominal needs llr_shift 1 for the same range.
