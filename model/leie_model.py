#!/usr/bin/env python3
"""Cycle-accurate reference model of the Leie-DEMOD core (clk domain)."""

import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from coefficients import coefficient_table, MF_SHIFT

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "leie_demod_pkg.sv"

WINDOW_STEPS = 64
METRIC_MOD = 1 << 12
METRIC_HALF = 1 << 11

# Revisions
BASE = "base"
WINDOW_START = "window_start"
REVISIONS = (BASE, WINDOW_START)

# A marked window starts from state zero at 0 and the others at the floor
WINDOW_FLOOR = METRIC_MOD - 1024
WINDOW_START_METRICS = np.array([0, WINDOW_FLOOR, WINDOW_FLOOR, WINDOW_FLOOR], dtype=np.int64)


def package_parameter(name, default):
    """A localparam int of the RTL package, so the model follows the RTL's MF_TAPS."""
    try:
        text = PACKAGE.read_text()
    except OSError:
        return default
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    return int(match.group(1)) if match else default


MF_TAPS = package_parameter("MF_TAPS", 6)
LLR_LATENCY = package_parameter("LLR_LATENCY", 272)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat8(value):
    return clamp(value, -128, 127)


# Sine table

SIN_Q = [0, 6, 12, 19, 25, 31, 37, 43, 49, 54, 60, 65, 71, 76, 81, 85, 90,
         94, 98, 102, 106, 109, 112, 115, 117, 120, 122, 123, 125, 126, 126, 127, 127]


def sine(k):
    k &= 127
    if k <= 32:
        return SIN_Q[k]
    if k <= 64:
        return SIN_Q[64 - k]
    if k <= 96:
        return -SIN_Q[k - 64]
    return -SIN_Q[128 - k]


SINE = [sine(k) for k in range(128)]
COSINE = [sine(k + 32) for k in range(128)]


# Configuration

REGISTER_ADDRESS = {
    "CTRL": 0x00,
    "PHASE_GAIN": 0x04,
    "TIMING_GAIN": 0x08,
    "PHASE_SEED": 0x0C,
    "FREQ_SEED": 0x10,
    "TIMING_SEED": 0x14,
    "LOCK_THRESHOLD": 0x18,
}

REGISTER_DEFAULTS = {
    "CTRL": 0x0000_0003,
    "PHASE_GAIN": 0x0000_0609,
    "TIMING_GAIN": 0x0000_060B,
    "PHASE_SEED": 0x0000_0000,
    "FREQ_SEED": 0x0000_0000,
    "TIMING_SEED": 0x0000_0000,
    "LOCK_THRESHOLD": 0x0000_0080,
}


@dataclass
class Config:
    phase_loop: int = 1
    timing_loop: int = 1
    llr_shift: int = 0
    kp_phase: int = 9
    ki_phase: int = 6
    kp_timing: int = 11
    ki_timing: int = 6
    phase_seed: int = 0
    freq_seed: int = 0
    timing_seed: int = 0
    lock_threshold: int = 96
    window_start: int = 0

    @classmethod
    def from_registers(cls, registers=None):
        values = dict(REGISTER_DEFAULTS)
        values.update(registers or {})
        ctrl = values["CTRL"]
        return cls(
            phase_loop=ctrl & 1,
            timing_loop=(ctrl >> 1) & 1,
            llr_shift=(ctrl >> 4) & 3,
            kp_phase=values["PHASE_GAIN"] & 15,
            ki_phase=(values["PHASE_GAIN"] >> 8) & 15,
            kp_timing=values["TIMING_GAIN"] & 15,
            ki_timing=(values["TIMING_GAIN"] >> 8) & 15,
            phase_seed=values["PHASE_SEED"] & 0xFFFF,
            freq_seed=signed(values["FREQ_SEED"], 24),
            timing_seed=values["TIMING_SEED"] & 0xFFFF,
            lock_threshold=values["LOCK_THRESHOLD"] & 0x3FF,
            window_start=(ctrl >> 8) & 1,
        )

    def registers(self):
        return {
            "CTRL": self.phase_loop | self.timing_loop << 1 | self.llr_shift << 4 | self.window_start << 8,
            "PHASE_GAIN": self.kp_phase | self.ki_phase << 8,
            "TIMING_GAIN": self.kp_timing | self.ki_timing << 8,
            "PHASE_SEED": self.phase_seed,
            "FREQ_SEED": self.freq_seed & 0xFFFFFF,
            "TIMING_SEED": self.timing_seed,
            "LOCK_THRESHOLD": self.lock_threshold,
        }


# Front end

@dataclass
class Step:
    """One filter output: z0A, z1A, z0B, z1B as (I, Q), with its tick cycle.

    first_sample counts the written samples before the step's window, and the
    step takes advance of them out of the buffer. mark is the frame mark it carries.
    """
    cycle: int
    phase: int
    z0a: tuple
    z1a: tuple
    z0b: tuple
    z1b: tuple
    mark: int = 0
    first_sample: int = 0
    advance: int = 0

    def word(self):
        parts = (self.z1a[1], self.z1a[0], self.z0a[1], self.z0a[0],
                 self.z1b[1], self.z1b[0], self.z0b[1], self.z0b[0])
        value = 0
        for byte, part in enumerate(parts):
            value |= (part & 0xFF) << (8 * byte)
        return value


@dataclass
class FrontEndTrace:
    steps: list = field(default_factory=list)
    theta: list = field(default_factory=list)
    tau: list = field(default_factory=list)
    locked: list = field(default_factory=list)
    lock_score: list = field(default_factory=list)
    p_freq: list = field(default_factory=list)
    t_freq: list = field(default_factory=list)
    overflow: list = field(default_factory=list)
    e_phase: list = field(default_factory=list)
    e_timing: list = field(default_factory=list)
    groups: list = field(default_factory=list)     # pin cycle of every written group


class FrontEnd:
    """Input stage, rotator, sample buffer, matched filter, loops and NCOs.

    Registers hold the values just after an edge. clock() applies one rising
    edge with the port inputs sampled at that edge.
    """

    def __init__(self, config, mf_taps=MF_TAPS):
        self.config = config
        self.taps = mf_taps
        self.need = mf_taps + 2
        table = coefficient_table()
        first = (8 - mf_taps) // 2
        self.h = [[[int(table[pulse][p][first + t]) for t in range(mf_taps)]
                   for p in range(4)] for pulse in range(2)]

        # Input stage and rotator, each with its frame mark
        self.in_valid = 0
        self.in_samples = None
        self.in_mark = 0
        self.r1 = None
        self.r2 = None
        self.r1_mark = 0
        self.r2_mark = 0

        # Sample buffer
        self.buffer = [(0, 0)] * 16
        self.wp = 0
        self.rp = 0
        self.fill = 0
        self.overflow = 0
        self.group_marks = [0] * 4
        self.taken = 0

        # NCOs and loop filters, seeded by the first configuration load
        self.theta = config.phase_seed
        self.p_freq = config.freq_seed
        self.p_kick = 0
        self.tau = config.timing_seed
        self.t_freq = 0
        self.t_kick = 0

        # Filter pipeline F1 to F4, then D
        self.f1 = None
        self.f2 = None
        self.f3 = None
        self.f4 = None
        self.z0p = (0, 0)
        self.d = None
        self.lock_score = 0

        self.cycle = -1
        self.steps = 0

    def idle(self):
        """No group, step or correction in flight, and too few samples to fire."""
        return (not self.in_valid and self.r1 is None and self.r2 is None and self.fill < self.need
                and self.f1 is None and self.f2 is None and self.f3 is None and self.f4 is None
                and self.d is None and self.p_kick == 0)

    def rotate(self, samples, theta):
        k = theta >> 9
        c = COSINE[k]
        s = SINE[k]
        out = []
        for i, q in samples:
            p_i = i * c + q * s
            p_q = q * c - i * s
            out.append((sat8((p_i + 64) >> 7), sat8((p_q + 64) >> 7)))
        return out

    def matched_filter(self, window, p):
        shift = MF_SHIFT
        bias = 1 << (shift - 1)
        result = []
        for offset in (0, 2):
            for pulse in (0, 1):
                taps = self.h[pulse][p]
                acc_i = 0
                acc_q = 0
                for t, h in enumerate(taps):
                    i, q = window[t + offset]
                    acc_i += h * i
                    acc_q += h * q
                result.append((sat8((acc_i + bias) >> shift), sat8((acc_q + bias) >> shift)))
        return result  # z0A, z1A, z0B, z1B

    def clock(self, ddc_valid, ddc_data, trace=None, frame_start=0):
        cfg = self.config
        self.cycle += 1
        cycle = self.cycle

        # Sample buffer, from R2 and the timing NCO
        fire = self.fill >= self.need
        new_f1 = None
        adv = 0
        new_tau = self.tau
        if fire:
            window = [self.buffer[(self.rp + n) & 15] for n in range(self.need)]
            p = self.tau >> 14
            total = self.tau + (self.t_freq >> 8) + self.t_kick
            adv = 4 + (total >> 16)
            new_tau = total & 0xFFFF

            # The step carries the marks of the groups whose first entry it takes
            entries = [(self.rp + j) & 15 for j in range(adv)]
            mark = int(any(self.group_marks[e >> 2] for e in entries if e & 3 == 0))
            new_f1 = (window, p, (mark, self.taken, adv))
            self.taken += adv
        new_rp = (self.rp + adv) & 15
        new_fill = self.fill - adv
        new_wp = self.wp
        new_overflow = self.overflow
        if self.r2 is not None:
            if new_fill + 4 <= 16:
                for n, sample in enumerate(self.r2):
                    self.buffer[(self.wp + n) & 15] = sample
                self.group_marks[self.wp >> 2] = self.r2_mark
                new_wp = (self.wp + 4) & 15
                new_fill += 4
                if trace is not None:
                    trace.groups.append(cycle - 3)
            else:
                new_overflow = 1

        # Filter pipeline
        new_f2 = (self.matched_filter(*self.f1[:2]) + list(self.f1[1:])
                  if self.f1 is not None else None)
        new_f3 = self.f2
        new_f4 = self.f3

        # Stage D from the filter output register
        new_d = None
        new_z0p = self.z0p
        if self.f4 is not None:
            z0a, z1a, z0b, z1b, p, taken = self.f4
            s_a = 1 if z0a[0] >= 0 else -1
            s_b = 1 if z0b[1] >= 0 else -1
            s_p = 1 if self.z0p[1] >= 0 else -1
            e_phase = s_a * z0a[1] - s_b * z0b[0]
            e_timing = s_p * z0a[1] - s_a * self.z0p[0] + s_a * z0b[0] - s_b * z0a[1]
            level = abs(z0a[0]) + abs(z0b[1])
            new_d = (e_phase, e_timing, level)
            new_z0p = z0b
            if trace is not None:
                trace.steps.append(Step(cycle - 1, p, z0a, z1a, z0b, z1b, *taken))
            self.steps += 1

        # Stage L, loop filters and lock score
        new_p_kick = 0
        new_p_freq = self.p_freq
        new_t_freq = self.t_freq
        new_t_kick = 0 if fire else self.t_kick
        new_lock_score = self.lock_score
        if self.d is not None:
            e_phase, e_timing, level = self.d
            if cfg.phase_loop:
                new_p_kick = signed((e_phase << cfg.kp_phase) >> 8, 16)
                new_p_freq = clamp(self.p_freq + ((e_phase << cfg.ki_phase) >> 4),
                                   -(1 << 23), (1 << 23) - 1)
            if cfg.timing_loop:
                new_t_kick = signed(new_t_kick + ((e_timing << cfg.kp_timing) >> 8), 16)
                new_t_freq = clamp(self.t_freq + ((e_timing << cfg.ki_timing) >> 4),
                                   -(1 << 23), (1 << 23) - 1)
            if abs(e_phase) < cfg.lock_threshold and abs(e_phase) < level:
                new_lock_score = min(255, self.lock_score + 1)
            else:
                new_lock_score = max(0, self.lock_score - 8)
            if trace is not None:
                trace.e_phase.append(e_phase)
                trace.e_timing.append(e_timing)

        # Stage N, phase NCO
        step_freq = (self.p_freq >> 8) if self.in_valid else 0
        new_theta = (self.theta + step_freq + self.p_kick) & 0xFFFF

        # Rotator R1 and R2 use the NCO value of the cycle the group sits in the input register
        new_r1 = self.rotate(self.in_samples, self.theta) if self.in_valid else None
        new_r2 = self.r1
        new_r1_mark = self.in_mark & self.in_valid
        new_r2_mark = self.r1_mark

        # Input stage
        new_in_valid = 1 if ddc_valid else 0
        new_in_mark = 1 if frame_start else 0
        new_in_samples = self.in_samples
        if ddc_valid:
            new_in_samples = []
            for n in range(4):
                half = (ddc_data >> (16 * n)) & 0xFFFF
                new_in_samples.append((signed(half >> 8, 8), signed(half, 8)))

        # Edge
        self.in_valid = new_in_valid
        self.in_samples = new_in_samples
        self.in_mark = new_in_mark
        self.r1 = new_r1
        self.r2 = new_r2
        self.r1_mark = new_r1_mark
        self.r2_mark = new_r2_mark
        self.wp = new_wp
        self.rp = new_rp
        self.fill = new_fill
        self.overflow = new_overflow
        self.tau = new_tau
        self.f1 = new_f1
        self.f2 = new_f2
        self.f3 = new_f3
        self.f4 = new_f4
        self.z0p = new_z0p
        self.d = new_d
        self.p_kick = new_p_kick
        self.p_freq = new_p_freq
        self.t_kick = new_t_kick
        self.t_freq = new_t_freq
        self.lock_score = new_lock_score
        self.theta = new_theta

        if trace is not None:
            trace.theta.append(self.theta)
            trace.tau.append(self.tau)
            trace.lock_score.append(self.lock_score)
            trace.locked.append(int(self.lock_score >= 128))
            trace.p_freq.append(self.p_freq)
            trace.t_freq.append(self.t_freq)
            trace.overflow.append(self.overflow)

        return self.f4 is not None


def run_front_end(config, valid, data, mf_taps=MF_TAPS, frame_start=None, loads=()):
    """Clock the front end over a stimulus. The trace holds every step with its tick cycle.

    loads holds (cycle, load) pairs for configuration loads during the stream.
    Each load is called with the front end before the edge of its cycle and may
    change its configuration and NCOs (config_link.core_loads).
    """
    front = FrontEnd(config, mf_taps)
    trace = FrontEndTrace()
    marks = frame_start if frame_start is not None else [0] * len(valid)
    due = {}
    for cycle, load in loads:
        due.setdefault(cycle, []).append(load)
    for c, (v, d, s) in enumerate(zip(valid, data, marks)):
        for load in due.get(c, ()):
            load(front)
        front.clock(v, d, trace, s)

    # The last tick's step is recorded by the edge after it, so flush it here
    if front.f4 is not None:
        z0a, z1a, z0b, z1b, p, taken = front.f4
        trace.steps.append(Step(front.cycle, p, z0a, z1a, z0b, z1b, *taken))
    return trace


# Trellis

def _transitions():
    """For every (from, to) state pair: dA, dB and the signs of z0A_I, z1A_Q, z0B_Q, z1B_I."""
    table = {}
    for source in range(4):
        s_prev = -1 if source >> 1 else 1
        d_prev = -1 if source & 1 else 1
        for d_a in (1, -1):
            for d_b in (1, -1):
                a0a = -s_prev * d_a
                a1a = s_prev * d_prev * d_a
                a0b = -s_prev * d_a * d_b
                a1b = -s_prev * d_b
                s_next = -s_prev * d_a * d_b
                target = 2 * (s_next < 0) + (d_b < 0)
                table[(source, target)] = (d_a, d_b, (a0a, a1a, a0b, a1b))
    return table


TRANSITIONS = _transitions()
SIGNS = np.zeros((4, 4, 4), dtype=np.int64)
DATA_A = np.zeros((4, 4), dtype=np.int64)
DATA_B = np.zeros((4, 4), dtype=np.int64)
for (_source, _target), (_d_a, _d_b, _signs) in TRANSITIONS.items():
    SIGNS[_source, _target] = _signs
    DATA_A[_source, _target] = _d_a
    DATA_B[_source, _target] = _d_b


def decode_steps(words):
    """Step words to an (N, 4) array of z0A_I, z1A_Q, z0B_Q, z1B_I."""
    words = [int(w) for w in words]

    def byte(w, shift):
        v = (w >> shift) & 0xFF
        return v - 256 if v > 127 else v

    return np.array([[byte(w, 24), byte(w, 0), byte(w, 48), byte(w, 40)] for w in words],
                    dtype=np.int64).reshape(-1, 4)


def branch_metrics(words):
    """gamma[n, from, to] for every step."""
    z = decode_steps(words)
    return np.einsum("nk,stk->nst", z, SIGNS)


class AmbiguousMaximum(Exception):
    pass


def modulo_max(values, axis):
    """Maximum under the modulo comparison, along an axis.

    The value that is >= every other is chosen. Such a value exists whenever
    the spread is below 2^11, and the model raises AmbiguousMaximum otherwise
    because hardware built from pairwise compares is then undefined.
    """
    values = np.moveaxis(np.asarray(values) % METRIC_MOD, axis, -1)
    diff = (values[..., :, None] - values[..., None, :]) % METRIC_MOD
    wins = np.all(diff < METRIC_HALF, axis=-1)
    if not np.all(np.any(wins, axis=-1)):
        raise AmbiguousMaximum("metric spread reached 2^11")
    first = np.argmax(wins, axis=-1)
    return np.take_along_axis(values, first[..., None], axis=-1)[..., 0]


def forward(gamma, starts=()):
    """alpha_n before each step's update, for n = 0 .. N-1.

    Every window in starts begins from the window-start metrics.
    """
    count = len(gamma)
    first_steps = {WINDOW_STEPS * w for w in starts}
    alpha = np.zeros((count, 4), dtype=np.int64)
    current = [0, 0, 0, 0]
    branches = gamma.tolist()
    for n in range(count):
        if n in first_steps:
            current = [int(v) for v in WINDOW_START_METRICS]
        alpha[n] = current
        step = branches[n]
        current = [_first_maximum([(current[s] + step[s][x]) % METRIC_MOD for s in range(4)])
                   for x in range(4)]
    return alpha


def _first_maximum(values):
    """modulo_max of a short list in plain integers, for the forward recursion's inner loop."""
    for v in values:
        if all((v - u) % METRIC_MOD < METRIC_HALF for u in values):
            return v
    raise AmbiguousMaximum("metric spread reached 2^11")


def backward_window(gamma, start_beta):
    """Backward recursion over windows at once.

    gamma is (windows, 64, 4, 4) and start_beta (windows, 4). Returns beta_{n+1}
    for each step of each window, (windows, 64, 4), and the beta after position 0.
    """
    windows = gamma.shape[0]
    beta_next = np.zeros((windows, WINDOW_STEPS, 4), dtype=np.int64)
    current = start_beta % METRIC_MOD
    for k in range(WINDOW_STEPS - 1, -1, -1):
        beta_next[:, k] = current
        current = modulo_max(current[:, None, :] + gamma[:, k], axis=2)
    return beta_next, current


def relative_alpha(alpha):
    best = modulo_max(alpha, axis=1)
    return np.minimum(255, (best[:, None] - alpha) % METRIC_MOD)


def llr_values(rel, gamma, beta_next, llr_shift):
    """LLR_A and LLR_B for every step from stored alpha, gamma and beta_{n+1}."""
    metric = (-rel[:, :, None] + gamma + beta_next[:, None, :]) % METRIC_MOD
    flat = metric.reshape(len(metric), 16)
    shift = 3 + llr_shift
    out = []
    for data in (DATA_A, DATA_B):
        plus = modulo_max(flat[:, data.reshape(16) > 0], axis=1)
        minus = modulo_max(flat[:, data.reshape(16) < 0], axis=1)
        d = (plus - minus) % METRIC_MOD
        d = np.where(d >= METRIC_HALF, d - METRIC_MOD, d)
        llr = (d + (1 << (shift - 1))) >> shift
        out.append(np.clip(llr, -31, 31))
    return np.stack(out, axis=1)


def trellis(words, llr_shift, starts=()):
    """LLR pairs (LLR_A, LLR_B) for a list of 64-bit step words.

    A step gets its LLRs only once the window after its own is complete,
    because its backward recursion starts from that window's acquisition.
    starts holds the windows whose forward recursion begins from the
    window-start metrics.
    """
    gamma = branch_metrics(words)
    count = len(gamma)
    windows = count // WINDOW_STEPS
    if windows < 2:
        return np.zeros((0, 2), dtype=np.int64)

    alpha = forward(gamma, starts)
    rel = relative_alpha(alpha[:windows * WINDOW_STEPS])
    blocks = gamma[:windows * WINDOW_STEPS].reshape(windows, WINDOW_STEPS, 4, 4)

    # Acquisition over window W+1 from equal metrics, then backward over window W
    _, acquired = backward_window(blocks[1:], np.zeros((windows - 1, 4), dtype=np.int64))
    beta_next, _ = backward_window(blocks[:-1], acquired)

    done = (windows - 1) * WINDOW_STEPS
    return llr_values(rel[:done], gamma[:done], beta_next.reshape(done, 4), llr_shift)


def llr_word(llr_a, llr_b):
    return ((int(llr_b) & 0x3F) << 6) | (int(llr_a) & 0x3F)


# Whole core

@dataclass
class ModelResult:
    llr_valid: list
    llr_data: list
    steps: list
    llrs: np.ndarray
    trace: FrontEndTrace
    starts: tuple = ()

    @property
    def step_words(self):
        return [s.word() for s in self.steps]


def window_start_value(config, changes, cycle):
    """CTRL.window_start as the core holds it in a cycle, after (cycle, value) changes."""
    value = config.window_start
    for change_cycle, change_value in sorted(changes):
        if change_cycle <= cycle:
            value = change_value
    return value


def window_starts(steps, config, changes=()):
    """Windows whose first step carries a mark while the core holds window_start set."""
    return tuple(w for w in range(len(steps) // WINDOW_STEPS)
                 if steps[WINDOW_STEPS * w].mark
                 and window_start_value(config, changes, steps[WINDOW_STEPS * w].cycle))


def place_llrs(steps, llrs, cycles):
    """llr_valid and llr_data per cycle, each pair at the edge that ends the tick LLR_LATENCY steps later."""
    llr_valid = [0] * cycles
    llr_data = [0] * cycles
    ticks = {s.cycle: n for n, s in enumerate(steps)}
    held = 0
    for c in range(cycles):
        n = ticks.get(c - 1)
        if n is not None and n >= LLR_LATENCY:
            llr_valid[c] = 1
            held = llr_word(*llrs[n - LLR_LATENCY])
        llr_data[c] = held
    return llr_valid, llr_data


def run(config, valid, data, frame_start=None, mf_taps=MF_TAPS, revision=BASE, window_start_changes=(),
        loads=()):
    """Per-cycle llr_valid and llr_data just after each edge, for a stimulus of ddc_valid and ddc_data.

    In the base revision frame_start and CTRL.window_start have no effect.
    window_start_changes lists (cycle, value) for writes of CTRL.window_start
    during the stream, with the first cycle in which the core holds the value.
    loads are configuration loads in the stream, as for run_front_end. The
    trellis takes llr_shift from config alone.
    """
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision}")
    cycles = len(valid)
    trace = run_front_end(config, valid, data, mf_taps, frame_start, loads)
    steps = trace.steps
    starts = window_starts(steps, config, window_start_changes) if revision == WINDOW_START else ()
    llrs = trellis([s.word() for s in steps], config.llr_shift, starts)
    llr_valid, llr_data = place_llrs(steps, llrs, cycles)
    return ModelResult(llr_valid, llr_data, steps, llrs, trace, starts)


# Vector files

def read_hex(path):
    """Data words of a vector file, skipping // comment lines as $readmemh does."""
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def read_case(stem):
    """Registers and stimulus of a test case, from NAME.apb.hex and NAME.stim.hex."""
    address_names = {a: n for n, a in REGISTER_ADDRESS.items()}
    writes = read_hex(f"{stem}.apb.hex")
    registers = {address_names[w >> 32]: w & 0xFFFFFFFF for w in writes[1:1 + writes[0]]}
    stim = read_hex(f"{stem}.stim.hex")
    lines = stim[1:1 + stim[0]]
    valid = [(w >> 64) & 1 for w in lines]
    frame_start = [(w >> 68) & 1 for w in lines]
    data = [w & ((1 << 64) - 1) for w in lines]
    return Config.from_registers(registers), valid, data, frame_start


def read_events(stem):
    """Timed events (op, cycle, register, value) after the writes of NAME.apb.hex, if it has any."""
    address_names = {a: n for n, a in REGISTER_ADDRESS.items()}
    words = read_hex(f"{stem}.apb.hex")
    rest = words[1 + words[0]:]
    if not rest:
        return []
    count = rest[0]
    pairs = rest[1:1 + 2 * count]
    return [(when >> 32, when & 0xFFFFFFFF, address_names[what >> 32], what & 0xFFFFFFFF)
            for when, what in zip(pairs[0::2], pairs[1::2])]


def read_timed_writes(stem):
    """(cycle, register, value) of NAME.writes.hex, or nothing for a case without the file."""
    path = Path(f"{stem}.writes.hex")
    if not path.exists():
        return []
    address_names = {a: n for n, a in REGISTER_ADDRESS.items()}
    words = read_hex(path)
    return [(w >> 40, address_names[(w >> 32) & 0xFF], w & 0xFFFFFFFF) for w in words[1:1 + words[0]]]


def main():
    import argparse
    parser = argparse.ArgumentParser(description="Run the model on a test case and dump its internals.")
    parser.add_argument("case", help="path of a case without suffix, for example tests/cases/gaps")
    parser.add_argument("--steps", type=Path, help="write tick cycle, filter phase and step word per step")
    parser.add_argument("--cycles", type=Path, help="write theta, tau, p_freq and lock_score per cycle")
    parser.add_argument("--revision", choices=REVISIONS, default=BASE)
    args = parser.parse_args()

    # config_link imports this module, so it is imported here and not at the top
    from config_link import core_loads, window_start_changes

    config, valid, data, frame_start = read_case(args.case)
    changes = []
    events = read_events(args.case)
    if events:
        changes = window_start_changes(config.registers(), events, args.revision)
    loads = core_loads(config.registers(), read_timed_writes(args.case))
    result = run(config, valid, data, frame_start, revision=args.revision, window_start_changes=changes,
                 loads=loads)

    expect = read_hex(f"{args.case}.expect.hex")
    mismatches = sum(1 for c, w in enumerate(expect[1:1 + expect[0]])
                     if (w >> 12) != result.llr_valid[c]
                     or (result.llr_valid[c] and (w & 0xFFF) != result.llr_data[c]))
    print(f"{len(valid)} cycles, {len(result.steps)} steps, {mismatches} cycles differ from the expect file")

    if args.steps:
        with open(args.steps, "w") as f:
            f.write("step cycle p word\n")
            for n, s in enumerate(result.steps):
                f.write(f"{n} {s.cycle} {s.phase} {s.word():016x}\n")
    if args.cycles:
        trace = result.trace
        with open(args.cycles, "w") as f:
            f.write("cycle theta tau p_freq lock_score\n")
            for c in range(len(valid)):
                f.write(f"{c} {trace.theta[c]} {trace.tau[c]} {trace.p_freq[c]} {trace.lock_score[c]}\n")
    return 1 if mismatches else 0


if __name__ == "__main__":
    raise SystemExit(main())
