#!/usr/bin/env python3
# Canceller reference model

import argparse
import math
import os
import sys
import time

import numpy as np

MASK32 = (1 << 32) - 1
MAX_DELAY = 4607
CARRIER_RATIO = 12.0
HISTORY_DEPTH = 16
FIT_AGE = 1 << 30
FIT_CYCLES = 1024
PREFETCH_LEAD = 64
WINDOW_FIRST = 1792
WINDOW_LAST = 2047
REFERENCE_RMS = 128.0
ECHO_RMS = 80.0
FORWARD_RMS = 80.0
TRAIN_LENGTH = 65536
TRAIN_GAP = 50000
TRAIN_GEARS = [(4, 4096), (6, 8192), (8, 16384), (10, None)]
PHASE_NOISE = 2e-3
REVISIT_LIMIT = 150000
FORCED = {4: ("same", 0), 6: ("other", 0), 8: ("same", 8), 10: ("other", 8), 12: ("same", 56), 14: ("other", 56)}
SLOPE_NOISE = 0.5 / 2 ** 24
ROTATE_CONTEXTS = 64
SQUARE_SPAN = 1 << 17
ROTATE_LENGTH = 4096
ROTATE_REVISIT = 260000
ENVELOPE_CURVATURE = 1e-16
ENVELOPE_RATE = 4e-8
CURVATURES = {"bench": 1e-15, "long": ENVELOPE_CURVATURE, "cross": 0.0, "rotate": ENVELOPE_CURVATURE,
              "envelope": ENVELOPE_CURVATURE}
CROSS_RATE = ENVELOPE_RATE
DWELL_COUNTS = {"bench": 24, "long": 24, "cross": 24, "rotate": 128, "envelope": 256}

TABLE_COS = np.floor(2047.0 * np.cos(2.0 * np.pi * np.arange(1024) / 1024) + 0.5).astype(np.int64)
TABLE_SIN = np.floor(2047.0 * np.sin(2.0 * np.pi * np.arange(1024) / 1024) + 0.5).astype(np.int64)

DEFAULTS = {
    "acq_shift": 8,
    "track_shift": 9,
    "acq_length": 1024,
    "track_step": 0,
    "avg_shift": 10,
    "lock_on": 192,
    "lock_off": 218,
}


def say(text):
    print(text, flush=True)


class Settings:
    def __init__(self, **kw):
        self.num_taps = 8
        self.loop_delay = 7
        self.adapt = True
        self.track = True
        self.predict = True
        self.predictor = "echo"
        self.doppler_bits = 32
        self.fraction = False
        self.curvature = None
        self.slope_weight = 35
        self.curve_weight = 75
        self.rate_weight = 35
        self.delay_curve_weight = 75
        self.unlock = ()
        for key, value in DEFAULTS.items():
            setattr(self, key, value)
        for key, value in kw.items():
            setattr(self, key, value)

    @property
    def increment(self):
        return 1 << (32 - self.doppler_bits)

    @property
    def step_scale(self):
        return 1 << (self.doppler_bits - 24)


# Echo of one context

def lagrange(fraction):
    f = np.asarray(fraction, dtype=float)
    return np.stack([
        -f * (f - 1.0) * (f - 2.0) / 6.0,
        (f + 1.0) * (f - 1.0) * (f - 2.0) / 2.0,
        -(f + 1.0) * f * (f - 2.0) / 2.0,
        (f + 1.0) * f * (f - 1.0) / 6.0,
    ], axis=-1)


class Context:
    """Echo path whose delay is a quadratic in slots and whose phase follows the delay at the carrier."""

    def __init__(self, index, delay, rate, curvature, t_ref, offset, phase, base):
        self.index = index
        self.delay0 = delay
        self.rate = rate
        self.curvature = curvature
        self.t_ref = t_ref
        self.offset = offset
        self.phase0 = phase
        self.base = np.asarray(base, dtype=complex)

    def delay(self, t):
        u = np.asarray(t, dtype=float) - self.t_ref
        return self.delay0 + self.rate * u + self.curvature * u * u

    def doppler(self, t):
        u = np.asarray(t, dtype=float) - self.t_ref
        return self.offset - CARRIER_RATIO * (self.rate + 2.0 * self.curvature * u)

    def phase(self, t):
        u = np.asarray(t, dtype=float) - self.t_ref
        return self.phase0 + self.offset * u - CARRIER_RATIO * (self.delay(t) - self.delay0)

    def coefficients(self, t):
        """Coefficients on offsets -2..3 from the integer delay, and that integer."""
        tau = self.delay(t)
        whole = np.floor(tau).astype(np.int64)
        weights = lagrange(tau - whole)
        shape = np.zeros(np.shape(tau) + (6,), dtype=complex)
        for j in range(3):
            shape[..., j:j + 4] += self.base[j] * weights
        return whole, shape


# Reference, forward signal and composite

class Signals:
    def __init__(self, seed, first, last, forward="gauss", drop_rate=0.0, bursts=()):
        rng = np.random.default_rng(seed)
        self.first = first
        size = last - first
        si = np.rint(rng.normal(0.0, REFERENCE_RMS, size))
        sq = np.rint(rng.normal(0.0, REFERENCE_RMS, size))
        self.si = np.clip(si, -512, 511).astype(np.int64)
        self.sq = np.clip(sq, -512, 511).astype(np.int64)
        self.valid = np.ones(size, dtype=bool)
        if drop_rate > 0.0:
            self.valid &= rng.random(size) >= drop_rate
        for start, length in bursts:
            self.valid[start - first:start - first + length] = False
        self.forward_kind = forward
        self.rng = np.random.default_rng(seed + 7919)

    def reference(self, slots):
        index = slots - self.first
        valid = self.valid[index]
        return np.where(valid, self.si[index], 0), np.where(valid, self.sq[index], 0), valid

    def transmitted(self, slots):
        index = slots - self.first
        return self.si[index] + 1j * self.sq[index]

    def forward(self, count):
        if self.forward_kind == "qpsk":
            return FORWARD_RMS * (self.rng.choice([-1.0, 1.0], count) + 1j * self.rng.choice([-1.0, 1.0], count))
        return self.rng.normal(0.0, FORWARD_RMS, count) + 1j * self.rng.normal(0.0, FORWARD_RMS, count)

    def composite(self, context, start, stop):
        slots = np.arange(start, stop)
        whole, shape = context.coefficients(slots)
        echo = np.zeros(len(slots), dtype=complex)
        for m in range(6):
            echo += shape[:, m] * self.transmitted(slots - whole - (m - 2))
        echo *= np.exp(2j * np.pi * context.phase(slots))
        forward = self.forward(len(slots))
        total = echo + forward
        r_i = np.clip(np.rint(total.real), -512, 511).astype(np.int64)
        r_q = np.clip(np.rint(total.imag), -512, 511).astype(np.int64)
        return r_i, r_q, echo, forward


# Datapath

class Datapath:
    """Complex values hold exact integers in float64, since every sum stays under 2^40."""

    def __init__(self, settings):
        n = settings.num_taps
        self.s = settings
        self.acc = np.zeros(n, dtype=complex)
        self.delay = 0
        self.accumulator = 0
        self.doppler = 0
        self.time = None
        self.tail = None
        self.epoch = 0

    def taps(self):
        return (np.floor(self.acc.real / 256.0).astype(np.int64),
                np.floor(self.acc.imag / 256.0).astype(np.int64))

    def set_taps(self, taps_i, taps_q):
        self.acc = (np.asarray(taps_i, dtype=float) + 1j * np.asarray(taps_q, dtype=float)) * 256.0

    def read(self, signals, start, count, delay, accumulator, doppler):
        centre = self.s.num_taps // 2
        slots = np.arange(start, start + count)
        s_i, s_q, valid = signals.reference(slots + centre - delay)
        phase = (accumulator + doppler * self.s.increment * np.arange(count, dtype=np.int64)) & MASK32
        k = phase >> 22
        c = TABLE_COS[k]
        sn = TABLE_SIN[k]
        x_i = (s_i * c - s_q * sn + 512) >> 10
        x_q = (s_i * sn + s_q * c + 512) >> 10
        return x_i + 1j * x_q, valid

    def run_dwell(self, signals, r_i, r_q, start, stop, load, acq=None):
        """A load of None keeps the live state, as for a same-context dwell."""
        s = self.s
        n = s.num_taps
        d = s.loop_delay
        acq_shift, track_shift, acq_length = acq if acq else (s.acq_shift, s.track_shift, s.acq_length)
        base = start - n + 1
        total = stop - base
        x = np.zeros(total, dtype=complex)
        x_valid = np.zeros(total, dtype=bool)
        x_epoch = np.zeros(total, dtype=np.int64)

        # Keep the reads that the outgoing dwell left on the line
        previous_end = self.time if self.time is not None else base
        switch = max(start - (n - 1), previous_end)
        if self.tail is not None:
            for slot in range(base, min(start, previous_end)):
                j = slot - (previous_end - (n - 1))
                x[slot - base] = self.tail[0][j]
                x_valid[slot - base] = self.tail[1][j]
                x_epoch[slot - base] = self.tail[2][j]

        # Switch delay and load the rotator
        rotator_time = previous_end
        accumulator = self.accumulator
        doppler = self.doppler
        delay = self.delay
        first_new = max(base, previous_end)
        if load is not None:
            self.epoch ^= 1
            delay = load["delay"]
            doppler = load["doppler"]
            accumulator = (load["phase"] << 16) & MASK32
            rotator_time = switch
            first_new = switch
            self.set_taps(load["taps_i"], load["taps_q"])
        accumulator = (accumulator + doppler * self.s.increment * (first_new - rotator_time)) & MASK32

        # Read the rest of the dwell at the Doppler in force
        def fill(from_slot, accumulator_at):
            count = stop - from_slot
            values, valid = self.read(signals, from_slot, count, delay, accumulator_at, doppler)
            x[from_slot - base:] = values
            x_valid[from_slot - base:] = valid
            x_epoch[from_slot - base:] = self.epoch

        fill(first_new, accumulator)
        slots = np.arange(start, stop)
        index = (slots - base)[:, None] - np.arange(n)[None, :]
        line = x[index]
        gate = x_valid[index].all(axis=1) & (x_epoch[index] == self.epoch).all(axis=1)
        if not s.adapt:
            gate[:] = False
        scale = np.where(slots - start < acq_length, 2.0 ** (8 - acq_shift), 2.0 ** (8 - track_shift))
        adapted = np.cumsum(gate)
        decisions = set()
        if s.track:
            marks = np.nonzero(gate & (adapted % 256 == 0))[0]
            decisions = set(int(m) for m in marks)
        r = r_i * 32768.0 + 1j * r_q * 32768.0

        # Adapt in blocks of the loop delay
        e = np.zeros(stop - start, dtype=complex)
        previous = np.zeros((d, n), dtype=complex)
        track_ref = None
        bound = float(1 << 23)
        t0 = 0
        while t0 < stop - start:
            length = min(d, stop - start - t0)
            steps = np.cumsum(previous[:length], axis=0)
            acc = self.acc + steps
            if np.abs(acc).max() >= bound:
                acc = self.saturating(previous[:length])
            h = np.floor(acc.real / 256.0) + 1j * np.floor(acc.imag / 256.0)
            block = line[t0:t0 + length]
            y = (h * block).sum(axis=1)
            v = r[t0:t0 + length] - y + (4096.0 + 4096.0j)
            ei = np.clip(np.floor(v.real / 8192.0), -2048, 2047)
            eq = np.clip(np.floor(v.imag / 8192.0), -2048, 2047)
            e[t0:t0 + length] = ei + 1j * eq
            sign = np.where(ei >= 0, 1.0, -1.0) + 1j * np.where(eq >= 0, 1.0, -1.0)
            u = sign[:, None] * np.conj(block) * scale[t0:t0 + length, None]
            update = np.floor(u.real) + 1j * np.floor(u.imag)
            update[~gate[t0:t0 + length]] = 0.0
            self.acc = self.land(previous)
            current = np.zeros((d, n), dtype=complex)
            current[:length] = update

            # Frequency tracker on the main tap
            for j in range(length):
                if t0 + j in decisions:
                    seen = self.acc + update[:j + 1].sum(axis=0)
                    hi = np.floor(seen.real / 256.0)
                    hq = np.floor(seen.imag / 256.0)
                    main = int(np.argmax(np.abs(hi) + np.abs(hq)))
                    if track_ref is not None and track_ref[0] == main and s.track_step:
                        cross = track_ref[1] * hq[main] - track_ref[2] * hi[main]
                        step = s.track_step if cross > 0 else -s.track_step if cross < 0 else 0
                        if step:
                            change = min(start + t0 + j + d + 1, stop)
                            elapsed = change - first_new
                            accumulator_at = (accumulator + doppler * s.increment * elapsed) & MASK32
                            doppler = wrap(doppler + step * s.step_scale, s.doppler_bits)
                            accumulator = (accumulator_at - doppler * s.increment * elapsed) & MASK32
                            if change < stop:
                                fill(change, accumulator_at)
                                rows = slice(change - start, stop - start)
                                line[rows] = x[index[rows]]
                    track_ref = (main, float(hi[main]), float(hq[main]))
            previous = current
            t0 += length

        # Freeze once the updates in flight have landed
        self.acc = self.land(previous)
        self.accumulator = (accumulator + doppler * self.s.increment * (stop - first_new)) & MASK32
        self.doppler = doppler
        self.delay = delay
        self.time = stop
        k0 = total - (n - 1)
        self.tail = (x[k0:].copy(), x_valid[k0:].copy(), x_epoch[k0:].copy())
        e_i = e.real.astype(np.int64)
        e_q = e.imag.astype(np.int64)
        return e_i, e_q, switch

    def frozen_phase(self):
        """Phase of slot F as the rotator phase of slot F - 1 plus the word's upper half."""
        word = self.doppler * self.s.increment
        before = (self.accumulator - word) & MASK32
        return ((before >> 16) + (word >> 16)) & 0xFFFF

    def saturating(self, steps):
        rows = []
        acc = self.acc.copy()
        for k in range(len(steps)):
            acc = (np.clip(acc.real + steps[k].real, -(1 << 23), (1 << 23) - 1)
                   + 1j * np.clip(acc.imag + steps[k].imag, -(1 << 23), (1 << 23) - 1))
            rows.append(acc)
        return np.array(rows)

    def land(self, steps):
        acc = self.acc + steps.sum(axis=0)
        if np.abs(acc).max() >= (1 << 23) or np.abs(self.acc).max() >= (1 << 22):
            acc = self.saturating(steps)[-1]
        return acc


def wrap(value, bits=24):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >= (1 << (bits - 1)) else value


def main_tap(taps_i, taps_q):
    return int(np.argmax(np.abs(taps_i) + np.abs(taps_q)))


def lock_track(e_i, e_q, r_i, r_q, settings):
    """Lock state per slot of a dwell, with the averages restarted at the dwell start."""
    shift = settings.avg_shift
    on = settings.lock_on
    off = settings.lock_off
    p_res = (e_i * e_i + e_q * e_q).tolist()
    p_comp = (16 * (r_i * r_i + r_q * r_q)).tolist()
    avg_res = 0
    avg_comp = 0
    lock = False
    hold = 1 << shift
    out = bytearray(len(p_res))
    for t in range(len(p_res)):
        avg_res += (p_res[t] - avg_res) >> shift
        avg_comp += (p_comp[t] - avg_comp) >> shift
        if t >= hold:
            if not lock and 256 * avg_res < on * avg_comp:
                lock = True
            elif lock and 256 * avg_res > off * avg_comp:
                lock = False
        out[t] = lock
    return np.frombuffer(bytes(out), dtype=np.uint8).astype(bool)


# Motion predictor (floating point)

def fit_history(history, unit):
    newest = history[-1][0]
    records = [h for h in history if newest - h[0] <= FIT_AGE]
    times = np.array([h[0] - newest for h in records], dtype=float)
    degree = min(len(records) - 1, 2)

    # Unwrap the total phase from record to record with the recorded Doppler
    phases = [records[0][3]]
    for k in range(1, len(records)):
        guess = phases[-1] + records[k - 1][2] * unit * (records[k][0] - records[k - 1][0])
        phases.append(records[k][3] + round(guess - records[k][3]))
    if degree == 0:
        return {"newest": newest, "delay": np.array([float(records[0][1])]),
                "doppler": np.array([float(records[0][2])]),
                "phase": np.array([records[0][2] * unit, phases[0]])}
    scale = max(1.0, np.abs(times).max())
    powers = scale ** np.arange(degree, -1, -1)
    delays = np.array([h[1] for h in records], dtype=float)
    dopplers = np.array([h[2] for h in records], dtype=float)
    cd = np.polyfit(times / scale, delays, degree) / powers
    cf = np.polyfit(times / scale, dopplers, degree) / powers

    # Phase line with the recorded Doppler as a prior on its slope
    slope_prior = dopplers[-1] * unit
    rows = np.array([[1.0 / PHASE_NOISE, t / PHASE_NOISE] for t in times] + [[0.0, 1.0 / SLOPE_NOISE]])
    rhs = np.array(list(np.array(phases) / PHASE_NOISE) + [slope_prior / SLOPE_NOISE])
    solution = np.linalg.lstsq(rows, rhs, rcond=None)[0]
    cp = np.array([solution[1], solution[0]])
    return {"newest": newest, "delay": cd, "doppler": cf, "phase": cp}


def window_offset(num_taps):
    """Added to a delay before it is rounded down, so that the taps centre on that delay."""
    return (2 * (num_taps // 2) - num_taps + 2) / 2.0


def echo_measure(taps_i, taps_q, centre):
    """Phase in turns and group delay from the centre tap of the echo path at band centre."""
    h = np.asarray(taps_i, dtype=float) + 1j * np.asarray(taps_q, dtype=float)
    s0 = h.sum()
    s1 = ((np.arange(len(h)) - centre) * h).sum()
    power = abs(s0) ** 2
    if power == 0.0:
        return 0.0, 0.0
    return math.atan2(s0.imag, s0.real) / (2 * math.pi), (s1 * np.conj(s0)).real / power


def ridge_fit(times, values, slope, slope_weight, curve_weight, square=True):
    """Quadratic through values by orthogonal polynomials, the slope held towards a prior and the
    curvature towards zero by weights added to the sums of squares. Coefficients at time 0."""
    count = len(times)
    level = values.mean()
    if count == 1:
        return np.array([0.0, slope, level])
    alpha1 = times.mean()
    p1 = times - alpha1
    square1 = np.sum(p1 * p1)
    c1 = (np.sum(values * p1) + slope_weight * slope) / (square1 + slope_weight)
    if count == 2 or not square:
        return np.array([0.0, c1, level - c1 * alpha1])
    alpha2 = alpha1 + np.sum(p1 ** 3) / (square1 + slope_weight)
    beta1 = square1 / count
    p2 = (times - alpha2) * p1 - beta1
    c2 = np.sum((values - c1 * p1) * p2) / (np.sum(p2 * p2) + curve_weight)
    return np.array([c2, c1 - c2 * (alpha1 + alpha2), level - c1 * alpha1 + c2 * (alpha1 * alpha2 - beta1)])


def fit_echo_history(history, slope, settings):
    """Phase and delay polynomials in slots from the newest record, phase relative to the newest."""
    newest = history[-1][0]
    records = [h for h in history if 0 <= newest - h[0] <= FIT_AGE]
    scale = 2.0 ** 20
    x = np.array([h[0] - newest for h in records], dtype=float) / scale
    square = newest - records[0][0] >= SQUARE_SPAN
    delays = np.array([h[1] - records[-1][1] for h in records], dtype=float)
    phases = np.array([h[2] - records[-1][2] for h in records], dtype=float)
    slope_weight = 2.0 ** (settings.slope_weight - 40)
    curve_weight = 2.0 ** (settings.curve_weight - 80)
    cp = ridge_fit(x, phases, slope * scale, slope_weight, curve_weight, square)
    cp = cp / scale ** np.arange(2, -1, -1)
    rate_weight = 2.0 ** (settings.rate_weight - 40)
    delay_curve_weight = 2.0 ** (settings.delay_curve_weight - 80)
    cd = ridge_fit(x, delays, 0.0, rate_weight, delay_curve_weight, square)
    cd = cd / scale ** np.arange(2, -1, -1)
    cd[-1] += records[-1][1]
    return {"newest": newest, "phase_newest": records[-1][2], "count": len(records), "phase": cp, "delay": cd}


def evaluate(poly, t):
    return float(np.polyval(poly, t))


def integrate(poly, t0, t1):
    antiderivative = np.polyint(poly)
    return float(np.polyval(antiderivative, t1) - np.polyval(antiderivative, t0))


# Workload

class Workload:
    def __init__(self, contexts, dwells, first, last, name):
        self.contexts = contexts
        self.dwells = dwells
        self.first = first
        self.last = last
        self.name = name


def main_offset(base, fraction):
    shape = np.zeros(6, dtype=complex)
    shape[0:4] += base[0] * lagrange(fraction)
    shape[1:5] += base[1] * lagrange(fraction)
    shape[2:6] += base[2] * lagrange(fraction)
    return int(np.argmax(np.abs(shape.real) + np.abs(shape.imag)))


def flip_fraction(base):
    grid = np.arange(0.0, 1.0, 0.001)
    first = main_offset(base, 0.0)
    for f in grid:
        if main_offset(base, f) != first:
            return float(f)
    return 0.5


def crossing_delay(base, rate, curvature, when, rng):
    """Start delay that puts the change of main tap at slot when."""
    lo, hi = 0.0, 1.0
    first = main_offset(base, 0.0)
    for f in np.arange(0.0, 1.0, 0.01):
        if main_offset(base, f) != first:
            lo, hi = f - 0.01, f
            break
    else:
        lo, hi = 0.49, 0.51
    for _ in range(30):
        middle = 0.5 * (lo + hi)
        if main_offset(base, middle) == first:
            lo = middle
        else:
            hi = middle
    target = 300 + int(rng.integers(4000)) + 0.5 * (lo + hi)
    return target - rate * when - curvature * when * when


def rotating_workload(seed, kind, count, curvature_bound):
    """All 64 contexts in a fixed order, so every revisit waits for the other 63 dwells."""
    rng = np.random.default_rng(seed)
    contexts = ROTATE_CONTEXTS
    bases = []
    for n in range(contexts):
        base = np.array([0.12, 1.0, 0.35]) * np.exp(2j * np.pi * rng.random(3))
        bases.append(base * ECHO_RMS / REFERENCE_RMS / np.sqrt(np.sum(np.abs(base) ** 2)))

    # Short dwells and gaps for rotate, the longest revisits for envelope
    dwells = []
    last_end = {}
    visits = {}
    t = 0
    for k in range(count):
        ctx = k % contexts
        if kind == "rotate":
            length = ROTATE_LENGTH
            gap = [0, 8, 56, 200][int(rng.integers(4))] if k else 0
        else:
            length = 20000 if rng.random() < 0.5 else int(rng.integers(4096, 20001))
            gap = [0, 8, 56, 200, 2000, 8000][int(rng.integers(6))] if k else 0
        if ctx in last_end:
            gap = max(gap, ROTATE_REVISIT - (t - last_end[ctx]))
        start = t + gap
        dwells.append((ctx, start, length))
        visits.setdefault(ctx, []).append((start, start + length))
        t = start + length
        last_end[ctx] = t

    # Echo motion, every eighth context crossing a change of main tap between two visits
    ctxs = []
    for n in range(contexts):
        offset = rng.uniform(-600, 600) / 2 ** 24
        curvature = rng.uniform(-curvature_bound, curvature_bound)
        seen = visits[n]
        if n % 8 == 3 and len(seen) > 1:
            rate = rng.choice([-1.0, 1.0]) * ENVELOPE_RATE
            middle = len(seen) // 2
            when = 0.5 * (seen[middle - 1][1] + seen[middle][0])
            delay = crossing_delay(bases[n], rate, curvature, when, rng)
        else:
            rate = rng.uniform(-ENVELOPE_RATE, ENVELOPE_RATE)
            delay = 300.0 + rng.random() * 4000.0
        ctxs.append(Context(n, delay, rate, curvature, 0, offset, rng.random(), bases[n]))
    return Workload(ctxs, dwells, -TRAIN_GAP - TRAIN_LENGTH - 8, t + 8, kind)


def make_workload(seed, num_taps, kind="bench", count=24, contexts=None, curvature=None):
    """Echo paths and dwell list; bench keeps every context's revisit under REVISIT_LIMIT."""
    if kind in ("rotate", "envelope"):
        return rotating_workload(seed, kind, count, curvature or CURVATURES[kind])
    rng = np.random.default_rng(seed)
    contexts = contexts or (3 if kind != "long" else 4)
    bases = []
    for n in range(contexts):
        base = np.array([0.12, 1.0, 0.35]) * np.exp(2j * np.pi * rng.random(3))
        bases.append(base * ECHO_RMS / REFERENCE_RMS / np.sqrt(np.sum(np.abs(base) ** 2)))

    # Dwells of 4,096 to 20,000 slots, gaps from back to back to 100,000
    gaps = [0, 8, 56, 200, 2000, 20000, 100000] if kind != "long" else [2000, 20000, 100000]
    limit = REVISIT_LIMIT if kind != "long" else None
    dwells = []
    last_end = {}
    t = 0
    previous = None
    for k in range(count):
        length = int(rng.integers(4096, 20001))
        if k < contexts:
            ctx = k
        else:
            ctx = int(rng.integers(contexts))
            if limit:
                overdue = max(last_end, key=lambda c: t - last_end[c])
                if t - last_end[overdue] > limit - 60000:
                    ctx = overdue
        gap = gaps[int(rng.integers(len(gaps)))] if k else 0
        if previous is not None and ctx == previous and 64 <= gap < PREFETCH_LEAD + FIT_CYCLES:
            gap = 2000
        if limit and ctx in last_end:
            while gap and t + gap - last_end[ctx] > limit:
                gap = max(g for g in gaps if g < gap)

        # Short gaps to the same and to another context
        if k in FORCED and limit:
            follow, gap = FORCED[k]
            if follow == "same":
                ctx = previous
            elif ctx == previous:
                ctx = max((c for c in last_end if c != previous), key=lambda c: t - last_end[c])
        start = t + gap
        dwells.append((ctx, start, length))
        t = start + length
        last_end[ctx] = t
        previous = ctx

    # Echo motion
    ctxs = []
    middle = t / 2.0
    for n in range(contexts):
        offset = rng.uniform(-600, 600) / 2 ** 24
        if kind == "cross":
            rate = rng.choice([-1.0, 1.0]) * rng.uniform(0.5, 1.0) * CROSS_RATE
            curvature = 0.0
            delay = 300 + int(rng.integers(4000)) + flip_fraction(bases[n]) - rate * middle
        else:
            rate = rng.uniform(-4e-8, 4e-8)
            curvature = rng.uniform(-1.0, 1.0) * (curvature or CURVATURES[kind])
            delay = 300.0 + rng.random() * 4000.0
        ctxs.append(Context(n, delay, rate, curvature, 0, offset, rng.random(), bases[n]))
    return Workload(ctxs, dwells, -TRAIN_GAP - TRAIN_LENGTH - 8, t + 8, kind)


# Sequencing and results

class Canceller:
    def __init__(self, settings, workload, signals, cold=False, progress=True):
        self.s = settings
        self.w = workload
        self.sig = signals
        self.cold = cold
        self.progress = progress
        self.dp = Datapath(settings)
        self.records = {}
        self.history = {n: [] for n in range(len(workload.contexts))}
        self.fits = {}
        self.last_context = None

    def train(self, ctx, first_start):
        """Software start state from a longer training run that ends TRAIN_GAP slots before service."""
        s = self.s
        n = s.num_taps
        c = n // 2
        stop = first_start - TRAIN_GAP
        start = stop - TRAIN_LENGTH
        signals = Signals(1000 + ctx.index, start - MAX_DELAY - 16, stop + 16)
        r_i, r_q, _, _ = signals.composite(ctx, start, stop)
        dp = Datapath(s)
        doppler = int(round(ctx.doppler(first_start) * 2.0 ** 32 / s.increment))
        offset = window_offset(n) if s.predictor == "echo" else 0.0
        load = {"delay": int(np.floor(ctx.delay(start) + offset)), "doppler": doppler, "phase": 0,
                "taps_i": np.zeros(n, dtype=np.int64), "taps_q": np.zeros(n, dtype=np.int64)}
        dp.time = start - n
        begin = start
        for shift, length in TRAIN_GEARS:
            end = stop if length is None else begin + length
            dp.run_dwell(signals, r_i[begin - start:end - start], r_q[begin - start:end - start], begin, end,
                         load, acq=(shift, shift, 0))
            load = None
            begin = end
        taps_i, taps_q = dp.taps()
        if s.predictor == "echo":
            _, offset = echo_measure(taps_i, taps_q, c)
            shift = int(math.floor(offset + window_offset(n)))
        else:
            shift = main_tap(taps_i, taps_q) - c
        taps_i = shifted(taps_i, shift)
        taps_q = shifted(taps_q, shift)
        phase_f = dp.frozen_phase()
        _, offset = echo_measure(taps_i, taps_q, c)
        record = {"delay": dp.delay + shift, "doppler": dp.doppler, "taps_i": taps_i, "taps_q": taps_q,
                  "phase_at": stop, "phase": phase_f, "software": True,
                  "measured": dp.delay + shift + offset}
        if self.cold:
            record["taps_i"] = np.zeros(n, dtype=np.int64)
            record["taps_q"] = np.zeros(n, dtype=np.int64)
            record["delay"] = int(np.floor(ctx.delay(first_start)))
        return record

    def restore(self, ctx_index, switch, start):
        s = self.s
        n = s.num_taps
        c = n // 2
        rec = self.records[ctx_index]
        fit = self.fits.get(ctx_index)
        taps_i, taps_q = rec["taps_i"], rec["taps_q"]
        if rec.get("software"):
            # Give the phase that software writes for the first switch slot
            turn = rec["doppler"] * s.increment * (switch - rec["phase_at"]) / 65536.0
            phase = (rec["phase"] + int(round(turn))) & 0xFFFF
            return {"delay": rec["delay"], "doppler": rec["doppler"], "phase": phase,
                    "taps_i": taps_i, "taps_q": taps_q}, 0
        if s.predictor == "echo":
            return self.restore_echo(rec, fit, switch, start)
        if not s.predict or fit is None or start - fit["newest"] > FIT_AGE:
            return {"delay": rec["delay"], "doppler": rec["doppler"], "phase": rec["phase"],
                    "taps_i": taps_i, "taps_q": taps_q}, 0
        u_switch = switch - fit["newest"]
        u_freeze = rec["phase_at"] - fit["newest"]
        predicted = int(round(evaluate(fit["delay"], u_switch)))
        measured = rec["delay"] + main_tap(taps_i, taps_q) - c
        new_delay = min(max(predicted, 0), MAX_DELAY)
        shift = new_delay - rec["delay"] - (predicted - measured)
        doppler = wrap(int(round(evaluate(fit["doppler"], u_switch))), s.doppler_bits)
        turn = integrate(fit["doppler"], u_freeze, u_switch) * s.increment / 65536.0
        phase = (rec["phase"] + int(round(turn))) & 0xFFFF
        return {"delay": new_delay, "doppler": doppler, "phase": phase,
                "taps_i": shifted(taps_i, shift), "taps_q": shifted(taps_q, shift)}, shift

    def restore_echo(self, rec, fit, switch, start):
        s = self.s
        n = s.num_taps
        taps_i, taps_q = rec["taps_i"], rec["taps_q"]

        # Advance the frozen phase at the frozen Doppler when no fit is usable
        since_freeze = switch - rec["phase_at"]
        recent = 0 <= since_freeze <= FIT_AGE
        if not s.predict or not recent or fit is None or not 0 <= switch - fit["newest"] <= FIT_AGE:
            phase = rec["phase"]
            if s.predict and recent:
                phase = (phase + ((rec["doppler"] * s.increment * since_freeze) >> 16)) & 0xFFFF
            return {"delay": rec["delay"], "doppler": rec["doppler"], "phase": phase,
                    "taps_i": taps_i, "taps_q": taps_q}, 0
        u = switch - fit["newest"]
        total = fit["phase_newest"] + evaluate(fit["phase"], u)
        slope = evaluate(np.polyder(fit["phase"]), u) if len(fit["phase"]) > 1 else 0.0
        predicted = evaluate(fit["delay"], u)
        new_delay = min(max(int(math.floor(predicted + window_offset(n))), 0), MAX_DELAY)
        shift = min(max(new_delay - rec["delay"], 1 - n), n - 1)
        doppler = wrap(int(round(slope * 2.0 ** 32 / s.increment)), s.doppler_bits)
        # Advance the frozen phase by the fitted phase from the freeze, so the taps keep their own angle
        total -= fit["phase_newest"] + evaluate(fit["phase"], rec["phase_at"] - fit["newest"])
        phase = int(math.floor((rec["phase"] / 65536.0 + total) * 65536.0 + 0.5)) & 0xFFFF
        taps_i, taps_q = shifted(taps_i, shift), shifted(taps_q, shift)
        if s.fraction:
            taps_i, taps_q = fractional_shift(taps_i, taps_q, predicted - rec["measured"])
        return {"delay": new_delay, "doppler": doppler, "phase": phase,
                "taps_i": taps_i, "taps_q": taps_q}, shift

    def start_error(self, ctx, start, switch, load):
        """Error of the taps in force at the dwell start against the echo, in dB of the echo."""
        n = self.s.num_taps
        c = n // 2
        dp = self.dp
        if load is None:
            taps_i, taps_q = dp.taps()
            delay = dp.delay
            accumulator = (dp.accumulator + dp.doppler * self.s.increment * (start - dp.time)) & MASK32
        else:
            taps_i, taps_q = load["taps_i"], load["taps_q"]
            delay = load["delay"]
            accumulator = ((load["phase"] << 16) + load["doppler"] * self.s.increment * (start - switch))
            accumulator &= MASK32
        whole, shape = ctx.coefficients(start)
        rotation = np.exp(2j * np.pi * (ctx.phase(start) - accumulator / 2.0 ** 32))
        ideal = np.zeros(n + 12, dtype=complex)
        for m in range(6):
            k = int(whole) + (m - 2) + c - delay
            if -6 <= k < n + 6:
                ideal[k + 6] += shape[m] * rotation
        have = np.zeros(n + 12, dtype=complex)
        have[6:6 + n] = (taps_i + 1j * taps_q) / 2.0 ** 14
        energy = np.sum(np.abs(shape) ** 2)
        rotation = np.vdot(ideal, have)
        self.diagnosis = (math.atan2(rotation.imag, rotation.real) * 1000.0,
                          10 * np.log10(max(np.sum(np.abs(have * abs(rotation) / rotation - ideal) ** 2), 1e-30) / energy))
        return 10 * np.log10(np.sum(np.abs(have - ideal) ** 2) / energy)

    def run(self):
        s = self.s
        w = self.w
        n = s.num_taps
        c = n // 2
        results = []
        firsts = {}
        for ctx_index, start, length in w.dwells:
            firsts.setdefault(ctx_index, start)
        for ctx_index, first in firsts.items():
            if self.progress:
                say(f"  training context {ctx_index}")
            self.records[ctx_index] = self.train(w.contexts[ctx_index], first)
        previous_end = None
        for number, (ctx_index, start, length) in enumerate(w.dwells):
            ctx = w.contexts[ctx_index]
            stop = start + length
            gap = start - previous_end if previous_end is not None else None
            bypass = (ctx_index == self.last_context and previous_end is not None
                      and (gap < PREFETCH_LEAD or start - PREFETCH_LEAD < previous_end + FIT_CYCLES))
            switch = max(start - (n - 1), previous_end if previous_end is not None else start - n)
            first_dwell = self.records[ctx_index].get("software", False)
            if bypass:
                load = None
                shift = 0
            else:
                load, shift = self.restore(ctx_index, switch, start)
            r_i, r_q, echo, forward = self.sig.composite(ctx, start, stop)
            before = self.start_error(ctx, start, switch, load)
            e_i, e_q, _ = self.dp.run_dwell(self.sig, r_i, r_q, start, stop, load)
            lock = lock_track(e_i, e_q, r_i, r_q, s)
            if number in s.unlock:
                lock[-1] = False

            # Freeze, write back and fit
            taps_i, taps_q = self.dp.taps()
            main = main_tap(taps_i, taps_q)
            measured = self.dp.delay + main - c
            theta, offset = echo_measure(taps_i, taps_q, c)
            phase_f = self.dp.frozen_phase()
            self.records[ctx_index] = {"delay": self.dp.delay, "doppler": self.dp.doppler,
                                       "taps_i": taps_i, "taps_q": taps_q,
                                       "phase": phase_f, "phase_at": stop,
                                       "measured": self.dp.delay + offset}
            if s.predictor == "echo":
                if lock[-1]:
                    total = phase_f / 65536.0 + theta
                    fit = self.fits.get(ctx_index)
                    if fit is not None:
                        expected = fit["phase_newest"] + evaluate(fit["phase"], stop - fit["newest"])
                        total += round(expected - total)
                    hist = self.history[ctx_index]
                    hist.append((stop, self.dp.delay + offset, total))
                    del hist[:-HISTORY_DEPTH]
                    self.fits[ctx_index] = fit_echo_history(hist, self.dp.doppler * s.increment / 2.0 ** 32, s)
            elif lock[-1]:
                hist = self.history[ctx_index]
                total = self.dp.accumulator / 2.0 ** 32 + math.atan2(taps_q[main], taps_i[main]) / (2 * math.pi)
                hist.append((stop, measured, self.dp.doppler, total))
                del hist[:-HISTORY_DEPTH]
                self.fits[ctx_index] = fit_history(hist, s.increment / 2.0 ** 32)

            # Cancellation over the window
            residual = e_i / 4.0 + 1j * e_q / 4.0 - forward
            window = slice(WINDOW_FIRST, WINDOW_LAST + 1)
            db = 10 * np.log10(np.sum(np.abs(echo[window]) ** 2) / np.sum(np.abs(residual[window]) ** 2))
            tail = slice(length - 256, length)
            db_end = 10 * np.log10(np.sum(np.abs(echo[tail]) ** 2) / np.sum(np.abs(residual[tail]) ** 2))
            true_word = ctx.doppler(start) * 2.0 ** 32 / s.increment
            result = {"dwell": number, "context": ctx_index, "start": start, "length": length,
                      "gap": gap, "bypass": bypass, "first": first_dwell, "db": db, "db_end": db_end,
                      "lock": bool(lock[-1]), "shift": shift, "delay": self.dp.delay, "measured": measured,
                      "true_delay": float(ctx.delay(stop)), "doppler": self.dp.doppler,
                      "doppler_error": (self.dp.doppler - true_word) * s.increment / 256.0,
                      "switch": switch, "start_db": before}
            results.append(result)
            if self.progress:
                kind = "first" if first_dwell else "same" if bypass else "warm"
                say(f"  dwell {number:3d} context {ctx_index} {kind:5s} start {start:8d} length {length:5d} "
                    f"gap {str(gap):>6s} error {before:6.1f} cancel {db:6.2f} dB end {db_end:6.2f} dB "
                    f"lock {int(lock[-1])} "
                    f"D {self.dp.delay} main {main} true {ctx.delay(stop):.3f} "
                    f"doppler error {(self.dp.doppler - true_word) * s.increment / 256.0:+.2f} "
                    f"mrad {self.diagnosis[0]:+.0f} shape {self.diagnosis[1]:.1f}")
            previous_end = stop
            self.last_context = ctx_index
        return results


def shifted(taps, shift):
    n = len(taps)
    out = np.zeros(n, dtype=np.int64)
    for k in range(n):
        if 0 <= k + shift < n:
            out[k] = taps[k + shift]
    return out


def fractional_shift(taps_i, taps_q, delta):
    """Move the taps later by delta samples with a first-order correction."""
    h = np.asarray(taps_i, dtype=float) + 1j * np.asarray(taps_q, dtype=float)
    padded = np.concatenate([[0, 0], h, [0, 0]])
    derivative = (-padded[4:] + 8 * padded[3:-1] - 8 * padded[1:-3] + padded[:-4]) / 12.0
    moved = h - delta * derivative
    return np.floor(moved.real + 0.5).astype(np.int64), np.floor(moved.imag + 0.5).astype(np.int64)


def run_case(settings, seed=1, kind="bench", count=24, cold=False, forward="gauss",
             drop_rate=0.0, ref_gap=None, progress=True):
    workload = make_workload(seed, settings.num_taps, kind, count, curvature=settings.curvature)
    bursts = []
    if ref_gap:
        offset, length = ref_gap
        for ctx_index, start, _ in workload.dwells:
            whole = int(np.floor(workload.contexts[ctx_index].delay(start)))
            bursts.append((start + offset - whole, length))
    signals = Signals(seed, workload.first - MAX_DELAY - 16, workload.last + 16, forward, drop_rate, bursts)
    canceller = Canceller(settings, workload, signals, cold=cold, progress=progress)
    return workload, canceller.run()


def least_squares_bound(settings, seed, kind, count, slots=WINDOW_FIRST):
    """Window cancellation of taps fitted by least squares to the first slots of each first dwell."""
    workload = make_workload(seed, settings.num_taps, kind, count, curvature=settings.curvature)
    signals = Signals(seed, workload.first - MAX_DELAY - 16, workload.last + 16)
    n = settings.num_taps
    c = n // 2
    out = []
    seen = set()
    for ctx_index, start, length in workload.dwells:
        if ctx_index in seen:
            continue
        seen.add(ctx_index)
        ctx = workload.contexts[ctx_index]
        _, _, echo, forward = signals.composite(ctx, start, start + WINDOW_LAST + 1)
        delay = int(np.floor(ctx.delay(start)))
        t = np.arange(start, start + WINDOW_LAST + 1)
        line = np.zeros((len(t), n), dtype=complex)
        for k in range(n):
            line[:, k] = signals.transmitted(t + c - k - delay) * np.exp(2j * np.pi * ctx.phase(t - k))
        taps = np.linalg.lstsq(line[:slots], (echo + forward)[:slots], rcond=None)[0]
        window = slice(WINDOW_FIRST, WINDOW_LAST + 1)
        miss = echo[window] - line[window] @ taps
        out.append(10 * np.log10(np.sum(np.abs(echo[window]) ** 2) / np.sum(np.abs(miss) ** 2)))
    return out


def seed_job(job):
    settings, seed, options = job
    workload, results = run_case(settings, seed, options["workload"], options["dwells"], options["cold"],
                                 options["forward"], options["ref_drop"], options["ref_gap"],
                                 progress=options["progress"])
    return seed, workload, results


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            lo, hi = part.split("-")
            seeds.extend(range(int(lo), int(hi) + 1))
        else:
            seeds.append(int(part))
    return seeds


def report(seed, results):
    dbs = [r["db"] for r in results]
    worst = min(results, key=lambda r: r["db"])
    firsts = [r["db"] for r in results if r["first"]]
    warm = [r["db"] for r in results if not r["first"]]
    unlocked = sum(not r["lock"] for r in results)
    say(f"seed {seed}: worst dwell {worst['dwell']} (context {worst['context']}) {worst['db']:.2f} dB, "
        f"worst first dwell {min(firsts):.2f} dB, worst later dwell {min(warm) if warm else float('nan'):.2f} dB, "
        f"median {np.median(dbs):.2f} dB, unlocked at freeze {unlocked}")
    return worst["db"], min(firsts), min(warm) if warm else float("nan"), firsts


# Scenario files for the testbench

def write_cases(directory, settings, seed, kind, count, command):
    workload = make_workload(seed, settings.num_taps, kind, count, curvature=settings.curvature)
    tag = f"n{settings.num_taps}"
    prefix = "workload" if kind == "bench" else kind
    head = f"# generated by model/pcc_model.py ({command}); edit the model, not this file\n"
    os.makedirs(directory, exist_ok=True)
    canceller = Canceller(settings, workload, None, progress=False)
    firsts = {}
    for ctx_index, start, _ in workload.dwells:
        firsts.setdefault(ctx_index, start)

    # Settings and levels
    with open(os.path.join(directory, f"{prefix}_{tag}_settings.txt"), "w") as f:
        f.write(head)
        f.write("# name value\n")
        rows = [("num_taps", settings.num_taps), ("seed", seed),
                ("step_acq_shift", settings.acq_shift), ("step_track_shift", settings.track_shift),
                ("step_acq_length", settings.acq_length), ("track_step", settings.track_step),
                ("lock_avg_shift", settings.avg_shift), ("lock_on", settings.lock_on),
                ("lock_off", settings.lock_off), ("reference_rms", REFERENCE_RMS),
                ("forward_rms", FORWARD_RMS), ("echo_rms", ECHO_RMS), ("carrier_ratio", CARRIER_RATIO),
                ("window_first", WINDOW_FIRST), ("window_last", WINDOW_LAST),
                ("contexts", len(workload.contexts)), ("dwells", len(workload.dwells)),
                ("last_slot", workload.dwells[-1][1] + workload.dwells[-1][2])]
        for name, value in rows:
            f.write(f"{name} {value}\n")

    # Echo paths
    with open(os.path.join(directory, f"{prefix}_{tag}_contexts.txt"), "w") as f:
        f.write(head)
        f.write("# delay(t) = d0 + d1 t + d2 t^2 samples, t in slots; doppler(t) = f0 - carrier_ratio (d1 + 2 d2 t)"
                " cycles per slot; phase(t) = p0 + f0 t - carrier_ratio (delay(t) - d0) cycles\n")
        f.write("# echo(t) = exp(j 2 pi phase(t)) sum_j b_j s(t - delay(t) - (j - 1)),"
                " s at a fractional time by 4-point Lagrange interpolation on samples floor - 1 to floor + 2\n")
        f.write("# context d0 d1 d2 f0 p0 b0_re b0_im b1_re b1_im b2_re b2_im\n")
        for ctx in workload.contexts:
            b = ctx.base
            f.write(f"{ctx.index} {ctx.delay0:.9f} {ctx.rate:.6e} {ctx.curvature:.6e} {ctx.offset:.9e} "
                    f"{ctx.phase0:.9f} {b[0].real:.9f} {b[0].imag:.9f} {b[1].real:.9f} {b[1].imag:.9f} "
                    f"{b[2].real:.9f} {b[2].imag:.9f}\n")

    # Dwell list with notices
    with open(os.path.join(directory, f"{prefix}_{tag}_dwells.txt"), "w") as f:
        f.write(head)
        f.write("# dwell context notice_slot lead length start delay_at_start doppler_word_at_start"
                " coefficients on delay offsets -2..3 at start (re im pairs)\n")
        rng = np.random.default_rng(seed + 17)
        last_notice = -(1 << 20)
        previous_end = None
        for k, (ctx_index, start, length) in enumerate(workload.dwells):
            ctx = workload.contexts[ctx_index]
            lead = int(rng.integers(64, 65536))
            notice = max(start - lead, last_notice + 1)
            if previous_end is not None:
                notice = max(notice, previous_end - 65536 + 64)
            lead = start - notice
            last_notice = notice
            previous_end = start + length
            whole, shape = ctx.coefficients(start)
            coeffs = " ".join(f"{v.real:.6f} {v.imag:.6f}" for v in shape)
            f.write(f"{k} {ctx_index} {notice} {lead} {length} {start} {float(ctx.delay(start)):.6f} "
                    f"{ctx.doppler(start) * 2 ** 24:.3f} {coeffs}\n")

    # Software start states
    with open(os.path.join(directory, f"{prefix}_{tag}_start.txt"), "w") as f:
        f.write(head)
        f.write(f"# context delay doppler_word phase tap0_i tap0_q ... (Doppler in cycles per slot x 2^{settings.doppler_bits},"
                " taps in 2^-14, phase for the first switch slot)\n")
        for ctx_index, first in firsts.items():
            record = canceller.train(workload.contexts[ctx_index], first)
            switch = first - (settings.num_taps - 1)
            phase = (record["phase"] + int(round(record["doppler"] * settings.increment
                                                  * (switch - record["phase_at"]) / 65536.0))) & 0xFFFF
            taps = " ".join(f"{int(i)} {int(q)}" for i, q in zip(record["taps_i"], record["taps_q"]))
            f.write(f"{ctx_index} {record['delay']} {record['doppler']} {phase} {taps}\n")
    return [os.path.join(directory, f"{prefix}_{tag}_{part}.txt") for part in ("settings", "contexts", "dwells", "start")]


def main():
    parser = argparse.ArgumentParser(description="Reference model of the paired-carrier echo canceller")
    parser.add_argument("--taps", type=int, default=8)
    parser.add_argument("--seeds", default="1")
    parser.add_argument("--dwells", type=int, default=None)
    parser.add_argument("--workload", default="bench", choices=["bench", "long", "cross", "rotate", "envelope"])
    parser.add_argument("--acq-shift", type=int, default=DEFAULTS["acq_shift"])
    parser.add_argument("--track-shift", type=int, default=DEFAULTS["track_shift"])
    parser.add_argument("--acq-length", type=int, default=DEFAULTS["acq_length"])
    parser.add_argument("--track-step", type=int, default=DEFAULTS["track_step"])
    parser.add_argument("--avg-shift", type=int, default=DEFAULTS["avg_shift"])
    parser.add_argument("--lock-on", type=int, default=DEFAULTS["lock_on"])
    parser.add_argument("--lock-off", type=int, default=DEFAULTS["lock_off"])
    parser.add_argument("--loop-delay", type=int, default=7)
    parser.add_argument("--predictor", default="echo", choices=["echo", "main-tap"])
    parser.add_argument("--doppler-bits", type=int, default=32, choices=[24, 32])
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--fraction", action="store_true")
    parser.add_argument("--unlock", default="", metavar="LIST", help="dwells whose lock is forced low at freeze")
    parser.add_argument("--curvature", type=float, default=None, help="bound of the delay curvature")
    parser.add_argument("--cold", action="store_true", help="first dwell of each context from zero taps")
    parser.add_argument("--least-squares", action="store_true", help="least-squares bound of a zero-tap first dwell")
    parser.add_argument("--forward", default="gauss", choices=["gauss", "qpsk"])
    parser.add_argument("--ref-drop", type=float, default=0.0, help="rate of isolated missing reference samples")
    parser.add_argument("--ref-gap", default=None, help="OFFSET:LENGTH missing reference in every dwell")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--quiet", action="store_true")
    parser.add_argument("--write-cases", default=None, metavar="DIR")
    args = parser.parse_args()
    settings = Settings(num_taps=args.taps, acq_shift=args.acq_shift, track_shift=args.track_shift,
                        acq_length=args.acq_length, track_step=args.track_step, avg_shift=args.avg_shift,
                        lock_on=args.lock_on, lock_off=args.lock_off, loop_delay=args.loop_delay,
                        predictor=args.predictor, doppler_bits=args.doppler_bits,
                        fraction=args.fraction, curvature=args.curvature,
                        unlock=set(parse_seeds(args.unlock)) if args.unlock else set())
    for item in args.set:
        name, value = item.split("=")
        setattr(settings, name, type(getattr(settings, name))(float(value)))
    seeds = parse_seeds(args.seeds)
    if args.dwells is None:
        args.dwells = DWELL_COUNTS[args.workload]
    began = time.time()
    say(f"workload {args.workload}, seeds {args.seeds}, NUM_TAPS {args.taps}, STEP {args.acq_shift}/"
        f"{args.track_shift}/{args.acq_length}, TRACK.STEP {args.track_step}, LOCK {args.avg_shift}/"
        f"{args.lock_on}/{args.lock_off}")

    # Write the scenario files
    if args.write_cases:
        command = "python3 model/pcc_model.py " + " ".join(sys.argv[1:])
        for path in write_cases(args.write_cases, settings, seeds[0], args.workload, args.dwells, command):
            say(f"wrote {path}")
        return

    # Least-squares bound
    if args.least_squares:
        values = []
        for seed in seeds:
            bound = least_squares_bound(settings, seed, args.workload, args.dwells)
            say(f"seed {seed}: least-squares taps from {WINDOW_FIRST} slots give " +
                ", ".join(f"{v:.2f}" for v in bound) + " dB")
            values.extend(bound)
        say(f"least squares: worst {min(values):.2f} dB, mean {np.mean(values):.2f} dB over {len(values)} dwells")
        return

    ref_gap = tuple(int(v) for v in args.ref_gap.split(":")) if args.ref_gap else None
    options = {"workload": args.workload, "dwells": args.dwells, "cold": args.cold, "forward": args.forward,
               "ref_drop": args.ref_drop, "ref_gap": ref_gap, "progress": len(seeds) == 1 and not args.quiet}
    jobs = [(settings, seed, options) for seed in seeds]
    worst = []
    if len(seeds) == 1:
        outcomes = [seed_job(jobs[0])]
    else:
        from multiprocessing import Pool
        with Pool(min(args.jobs, len(seeds))) as pool:
            outcomes = []
            for outcome in pool.imap(seed_job, jobs):
                say(f"  seed {outcome[0]} done")
                outcomes.append(outcome)
    for seed, workload, results in outcomes:
        worst.append(report(seed, results))
    firsts = [db for row in worst for db in row[3]]
    worst = np.array([row[:3] for row in worst])
    say(f"over {len(seeds)} workloads: worst dwell {worst[:, 0].min():.2f} dB, worst first dwell "
        f"{worst[:, 1].min():.2f} dB (mean of {len(firsts)} first dwells {np.mean(firsts):.2f} dB), "
        f"worst later dwell {np.nanmin(worst[:, 2]):.2f} dB ({time.time() - began:.0f} s)")


if __name__ == "__main__":
    main()
