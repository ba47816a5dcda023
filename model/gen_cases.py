#!/usr/bin/env python3
"""Write every test case under tests/cases/ from the model and fixed seeds."""

import argparse
import cmath
import collections
import copy
import itertools
import math
import os
import random
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mlse_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PAIRS = 8
ALTERNATIVES = 32
QUIET_AFTER_RESET = 201
TAIL_CYCLES = 40

# Every run at a scale that is not a multiple of 16 must bring at least this
# many values of each sign whose product lies halfway between two LLRs, short
# of saturation. Only there do the two rounding rules differ, and only the
# negative ones see the sign bit in the bias.
MIN_ROUNDING_TIES = 50

# With a commit list the top bench applies stimulus line 0 at a falling clk
# edge at a multiple of 1,470 ns, the common period of both clocks, so every
# ring_clk edge falls in a known core cycle.
CORE_PERIOD_PS = 1176
RING_PERIOD_PS = 10000

WANTED = [complex(1 - 2 * (m >> 1), 1 - 2 * (m & 1)) for m in range(4)]
PHASE_INDEX = (0, 1, 3, 2, 7, 6, 4, 5)
INTERFERER = [cmath.exp(1j * math.pi * q / 4) for q in PHASE_INDEX]

# wanted-carrier Es/N0 in dB: the low one is the peak workload of the tile
LOW_SNR_DB = 10.0
MID_SNR_DB = 16.0
HIGH_SNR_DB = 26.0

# signal model of the top workload, on which the testbench measures the LLR
# calibration: amplitude, |h0| and |h1| limits, spacing of the 32 joint
# points and noise sigma per axis, all in sample LSBs
CALIBRATION_AMPLITUDE = (52, 64)
CALIBRATION_H0 = (28.0, 44.0)
CALIBRATION_H1 = 7.0
CALIBRATION_SPACING = 28.0
CALIBRATION_SIGMA = (14.0, 21.0)

# the long core reset of the top core_reset run: first cycle, and the range
# of its length in ring_clk cycles
LONG_RESET_START = 2482
LONG_RESET_RING_CYCLES = (30, 130)


def quantize(value, low=-128, high=127):
    return max(low, min(high, int(math.floor(value + 0.5))))


# channel and signal

class Channel:
    def __init__(self, amplitude, phase, h0, h1):
        self.amplitude = amplitude
        self.phase = phase
        self.h0 = h0
        self.h1 = h1

    def scaled(self, factor):
        return Channel(self.amplitude * factor, self.phase, self.h0 * factor, self.h1 * factor)

    def coefficients(self):
        phasor = 128 * cmath.exp(1j * self.phase)
        return model.Coefficients(
            quantize(phasor.real), quantize(phasor.imag), quantize(self.amplitude, 0, 255),
            quantize(self.h0.real), quantize(self.h0.imag),
            quantize(self.h1.real), quantize(self.h1.imag))


def joint_distance(amplitude, h0):
    joint = [amplitude * a + h0 * b for a in WANTED for b in INTERFERER]
    return min(abs(p - q) for p, q in itertools.combinations(joint, 2))


def random_channel(rng, low=42.0, high=54.0):
    # keep the 32 joint points of the current symbol at least half an amplitude apart
    amplitude = rng.uniform(low, high)
    while True:
        h0 = amplitude * rng.uniform(0.72, 0.80) * cmath.exp(1j * rng.uniform(0, 2 * math.pi))
        if joint_distance(amplitude, h0) >= 0.5 * amplitude:
            break
    h1 = amplitude * rng.uniform(0.08, 0.22) * cmath.exp(1j * rng.uniform(0, 2 * math.pi))
    return Channel(amplitude, rng.uniform(0, 2 * math.pi), h0, h1)


def calibration_channel(rng):
    # Integer gains, so that the coefficient set holds the channel exactly.
    # The 28 LSB spacing of the joint points needs |h0| of at least 36.6.
    amplitude = rng.randrange(CALIBRATION_AMPLITUDE[0], CALIBRATION_AMPLITUDE[1] + 1)
    while True:
        h0 = cmath.rect(rng.uniform(*CALIBRATION_H0), rng.uniform(0, 2 * math.pi))
        h0 = complex(round(h0.real), round(h0.imag))
        if (CALIBRATION_H0[0] <= abs(h0) <= CALIBRATION_H0[1]
                and joint_distance(amplitude, h0) >= CALIBRATION_SPACING):
            break
    while True:
        h1 = cmath.rect(rng.uniform(0, CALIBRATION_H1), rng.uniform(0, 2 * math.pi))
        h1 = complex(round(h1.real), round(h1.imag))
        if abs(h1) < CALIBRATION_H1:
            break
    return Channel(amplitude, rng.uniform(0, 2 * math.pi), h0, h1)


def noise_sigma(amplitude, snr_db):
    # QPSK with amplitude A per axis: Es/N0 = A^2 / sigma^2
    return amplitude / math.sqrt(10 ** (snr_db / 10))


def llr_scale(sigma):
    # one metric unit is 256 squared sample LSBs, and 16 passes the metric through
    return max(1, min(255, round(16 * 256 / (2 * sigma * sigma))))


class Carriers:
    """One pair: random QPSK and Gray 8PSK symbols through the channel, with noise."""

    def __init__(self, rng, channel, sigma):
        self.rng = rng
        self.channel = channel
        self.sigma = sigma
        self.previous = rng.randrange(8)
        self.clipped = 0
        self.count = 0

    def next(self):
        wanted = self.rng.randrange(4)
        interferer = self.rng.randrange(8)
        channel = self.channel
        clean = cmath.exp(1j * channel.phase) * (
            channel.amplitude * WANTED[wanted] + channel.h0 * INTERFERER[interferer]
            + channel.h1 * INTERFERER[self.previous])
        noise = complex(self.rng.gauss(0, self.sigma), self.rng.gauss(0, self.sigma))
        self.previous = interferer
        return self.sample(clean + noise), (wanted, interferer)

    def sample(self, value):
        ri = quantize(value.real)
        rq = quantize(value.imag)
        self.count += 2
        self.clipped += (ri in (-128, 127)) + (rq in (-128, 127))
        return ri, rq


# tile runs

class TileRun:
    def __init__(self, name, seed, control=model.DEFAULT_CONTROL):
        self.name = name
        self.seed = seed
        self.control = control
        self.rng = random.Random(seed)
        self.cycles = []
        self.coefficients = None

    def add(self, smp_vld=0, sample=(0, 0), rst_n=1, ring_rst_n=1, coef_ld=0, coef=None):
        if coef_ld:
            self.coefficients = coef
        held = self.coefficients if coef is None else coef
        self.cycles.append({
            "rst_n": rst_n, "ring_rst_n": ring_rst_n, "smp_vld": smp_vld,
            "smp_i": sample[0] & 0xFF, "smp_q": sample[1] & 0xFF, "coef_ld": coef_ld,
            "coef": 0 if held is None else held})

    def idle(self, count, garbage=False, **levels):
        for _ in range(count):
            sample = (self.rng.randrange(256), self.rng.randrange(256)) if garbage else (0, 0)
            self.add(sample=sample, **levels)

    def load(self, channel_or_set, sample=None):
        coefficients = channel_or_set
        if isinstance(channel_or_set, Channel):
            coefficients = channel_or_set.coefficients()
        word = model.pack_coefficients(coefficients)
        if sample is None:
            self.add(coef_ld=1, coef=word)
        else:
            self.add(smp_vld=1, sample=sample, coef_ld=1, coef=word)

    def words(self):
        for cycle in self.cycles:
            yield ((cycle["ring_rst_n"] << 95) | (cycle["rst_n"] << 94) | (cycle["smp_vld"] << 93)
                   | (cycle["coef_ld"] << 92) | (cycle["smp_i"] << 80) | (cycle["smp_q"] << 72)
                   | cycle["coef"])


def run_tile(run, depth):
    tile = model.Tile(depth, run.control)
    expected = []
    for index, cycle in enumerate(run.cycles):
        output = tile.step(**cycle)
        if output.valid:
            expected.append((index << 32) | (output.llri << 12) | output.llrw)
    return expected, tile.scaled_values


def rounding_ties(scaled_values, scale):
    """Scaled values whose product is 8 mod 16 and short of saturation, as (positive, negative)."""
    ties = [0, 0]
    for value, count in scaled_values.items():
        product = value * scale
        if product % 16 == 8 and (abs(product) + 8) >> 4 <= model.LLR_MAX:
            ties[value < 0] += count
    return tuple(ties)


def ties_possible(scale):
    return any(rounding_ties({value: 1}, scale) != (0, 0)
               for value in range(-model.RELIABILITY_MAX, model.RELIABILITY_MAX + 1))


def check_ties(name, control, scaled_values):
    scale = (control >> 8) & 0xFF
    ties = rounding_ties(scaled_values, scale)
    if ties_possible(scale) and min(ties) < MIN_ROUNDING_TIES:
        raise AssertionError(f"{name}: scale {scale} gives {ties[0]} positive and {ties[1]} "
                             f"negative rounding ties, fewer than {MIN_ROUNDING_TIES}")
    return f", ties {ties[0]}/{ties[1]}" if ties_possible(scale) else ""


def tile_workload(depth):
    run = TileRun("workload", 1101)
    channel = random_channel(run.rng)
    sigma = noise_sigma(channel.amplitude, LOW_SNR_DB)
    run.control = (llr_scale(sigma) << 8) | 1
    carriers = Carriers(run.rng, channel, sigma)
    run.load(channel)
    for _ in range(6000 - 1 - TAIL_CYCLES):
        run.add(1, carriers.next()[0])
    run.idle(TAIL_CYCLES)
    return run, carriers


def tile_high_snr(depth):
    run = TileRun("high_snr", 1102)
    channel = random_channel(run.rng)
    sigma = noise_sigma(channel.amplitude, HIGH_SNR_DB)
    run.control = (llr_scale(sigma) << 8) | 1
    carriers = Carriers(run.rng, channel, sigma)
    run.load(channel)
    for _ in range(4000 - 1 - TAIL_CYCLES):
        run.add(1, carriers.next()[0])
    run.idle(TAIL_CYCLES)
    return run, carriers


def traffic_with_gaps(run, carriers, end, depth):
    # bursts at several densities, lone samples and burst ends with long gaps
    while len(run.cycles) < end:
        shape = run.rng.choice(("dense", "sparse", "lone", "burst_end"))
        if shape == "dense":
            length = run.rng.randrange(50, 200)
            for _ in range(length):
                if run.rng.random() < 0.85:
                    run.add(1, carriers.next()[0])
                else:
                    run.idle(1, garbage=True)
        elif shape == "sparse":
            length = run.rng.randrange(50, 200)
            for _ in range(length):
                if run.rng.random() < 0.2:
                    run.add(1, carriers.next()[0])
                else:
                    run.idle(1, garbage=True)
        elif shape == "lone":
            length = run.rng.randrange(20, 40)
            run.add(1, carriers.next()[0])
            run.idle(length - 1, garbage=True)
        else:
            length = run.rng.randrange(20, 60)
            for _ in range(length):
                run.add(1, carriers.next()[0])
            gap = depth + 9 + run.rng.randrange(5, 60)
            run.idle(gap, garbage=True)


# burst ends with a chosen runner-up state

RANKED_PAIRS = frozenset((best, second) for best in range(model.STATES)
                         for second in range(model.STATES) if best != second)
RANKING_TRIES = 3000
RANKING_CHANNELS = 60
TOP_RANKED_BURSTS = 40


def leading_states(metrics):
    """The best state and the best of the others, each with ties to the lower index."""
    best = model.first_minimum(metrics)
    others = [state for state in range(model.STATES) if state != best]
    return best, others[model.first_minimum([metrics[state] for state in others])]


def ranking_sample(rng, metrics, coefficients, wanted):
    """A sample after whose stage the two leading states are one of the wanted pairs."""
    point_sets = model.points(coefficients)
    for _ in range(RANKING_TRIES):
        sample = (rng.randrange(-128, 128), rng.randrange(-128, 128))
        y = model.rotate(*sample, coefficients.pc, coefficients.ps)
        bm, w1, w0 = model.branch_metrics(y, coefficients, point_sets)
        ranking = leading_states(model.acs(metrics, bm, w1, w0, [(0, 0)] * model.STATES)[0])
        if ranking in wanted:
            return sample, ranking
    return None, None


def follow(follower, cycles):
    for cycle in cycles:
        follower.step(**cycle)


def drained(follower, stages):
    """A copy of a model once the samples on the way have reached the path metrics."""
    copied = copy.deepcopy(follower)
    for _ in range(stages):
        copied.step()
    return copied


def ranked_burst_ends(run, carriers, depth):
    # Every ordered pair of states leads once at the end of a burst. The
    # metrics hold through the gap, so the last symbols leave along the best
    # survivor, whose newest label is the best state itself. One channel
    # reaches about 35 of the 56 pairs, so the channel changes when none of
    # the missing pairs is in reach.
    follower = model.Tile(depth, run.control)
    follow(follower, run.cycles)
    missing = set(RANKED_PAIRS)
    channels = 0
    while missing:
        start = len(run.cycles)
        for _ in range(run.rng.randrange(12, 24)):
            run.add(1, carriers.next()[0])
        follow(follower, run.cycles[start:])

        metrics = drained(follower, model.FRONT_STAGES).path_metrics
        sample, ranking = ranking_sample(run.rng, metrics, follower.coefficients, missing)
        start = len(run.cycles)
        if sample is None:
            channels += 1
            if channels > RANKING_CHANNELS:
                raise AssertionError(f"{run.name}: no channel reaches the leading states {sorted(missing)}")
            channel = random_channel(run.rng)
            run.load(channel)
            carriers.channel = channel
        else:
            run.add(1, sample)
            run.idle(depth + 9 + run.rng.randrange(2, 8), garbage=True)
            missing.discard(ranking)
        follow(follower, run.cycles[start:])


# one-cycle gaps at low SNR, where a symbol can leave along a state that is
# not the best of the held metrics

HELD_H1_RATIO = (0.8, 1.0)
HELD_SNR_DB = 4.0
HELD_SYMBOLS = 150
HELD_GAP_SHARE = 0.6
HELD_CHANNELS = 60


def strong_h1_channel(rng):
    # With h1 near h0 the next sample tells the previous interferer symbol
    # apart, so the best path often turns back through a state that was not
    # the best after its own stage.
    channel = random_channel(rng)
    channel.h1 = cmath.rect(channel.amplitude * rng.uniform(*HELD_H1_RATIO), rng.uniform(0, 2 * math.pi))
    return channel


class TracedTile(model.Tile):
    """A model tile that keeps every stage and the state that each LLR leaves along."""

    def __init__(self, depth, control):
        super().__init__(depth, control, trace=self.keep_stage)
        self.stages = {}
        self.departures = []

    def keep_stage(self, tile, cycle, token, metrics, decisions, reliabilities, soft, competing):
        self.stages[cycle] = (token is not None, list(metrics), soft)

    def form(self):
        output = super().form()
        if output.valid:
            survivor = self.survivors[model.best_state(self.path_metrics)]
            self.departures.append((self.cycle - self.depth, survivor[-1]))
        return output


def held_metric_limits(tile, departures):
    """Pairs (t, s) where a symbol before an identity stage left along t and s,
    below t in the held metrics, alone set the competitor that limits a wanted LLR."""
    pairs = set()
    scale = (tile.control >> 8) & 0xFF
    for stage, label in departures:
        valid, metrics, _ = tile.stages[stage + 1]
        if valid:
            continue
        soft = tile.stages[stage][2]
        for bit in range(2):
            costs = {}
            for source in range(model.STATES):
                if source == label:
                    continue
                cost = model.clamped_difference(metrics[source], metrics[label])
                if (soft[source][bit] < 0) == (soft[label][bit] < 0):
                    cost += abs(soft[source][bit])
                costs[source] = min(cost, model.RELIABILITY_MAX)
            first, second = sorted(costs, key=costs.get)[:2]
            if costs[first] == costs[second] or model.signed(metrics[first] - metrics[label], 9) >= 0:
                continue
            magnitude = abs(soft[label][bit])
            if (model.scale_llr(min(magnitude, costs[first]), scale)
                    != model.scale_llr(min(magnitude, costs[second]), scale)):
                pairs.add((label, first))
    return pairs


def held_metric_bursts(run, carriers, depth):
    # Every ordered pair (t, s) of states is seen once with a symbol before a
    # one-cycle gap leaving along t, and s, below t in the held metrics,
    # alone setting the wanted competitor that limits its LLR. Its negative
    # difference must be clamped to 0 for the LLR to come out right.
    follower = TracedTile(depth, run.control)
    follow(follower, run.cycles)
    missing = set(RANKED_PAIRS)
    checked = len(follower.departures)
    for _ in range(HELD_CHANNELS):
        start = len(run.cycles)
        channel = strong_h1_channel(run.rng)
        run.load(channel)
        carriers.channel = channel
        carriers.sigma = noise_sigma(channel.amplitude, HELD_SNR_DB)
        for _ in range(HELD_SYMBOLS):
            run.add(1, carriers.next()[0])
            if run.rng.random() < HELD_GAP_SHARE:
                run.idle(1, garbage=True)
        follow(follower, run.cycles[start:])
        missing -= held_metric_limits(follower, follower.departures[checked:])
        checked = len(follower.departures)
        if not missing:
            return
    raise AssertionError(f"{run.name}: {HELD_CHANNELS} channels leave the held-metric pairs {sorted(missing)} "
                         "without a wanted LLR that they limit")


def tile_gaps(depth):
    run = TileRun("gaps", 1103)
    channel = random_channel(run.rng)
    carriers = Carriers(run.rng, channel, noise_sigma(channel.amplitude, MID_SNR_DB))
    run.load(channel)
    traffic_with_gaps(run, carriers, 4000 - TAIL_CYCLES - 200, depth)
    ranked_burst_ends(run, carriers, depth)
    held_metric_bursts(run, carriers, depth)
    run.idle(TAIL_CYCLES)
    return run, carriers


STATUS_RESETS = 24
STATUS_RESET_CYCLES = (80, 160)


def tile_core_reset(depth):
    run = TileRun("core_reset", 1104)
    channel = random_channel(run.rng)
    sigma = noise_sigma(channel.amplitude, LOW_SNR_DB)
    run.control = (llr_scale(sigma) << 8) | 1
    carriers = Carriers(run.rng, channel, sigma)
    run.load(channel)

    def traffic(count):
        for _ in range(count):
            run.add(1, carriers.next()[0])

    def after_reset():
        # the first cycle out of reset carries a sample, which is never accepted
        run.add(1, carriers.next()[0])
        run.idle(QUIET_AFTER_RESET - 1)

    # mid-traffic resets of one, three, twenty and four hundred cycles
    for length in (1, 3, 20, 400):
        traffic(run.rng.randrange(400, 700))
        for _ in range(length):
            run.add(1, carriers.next()[0], rst_n=0)
        after_reset()

    # reset inside an input gap, after the last symbol has left
    traffic(500)
    run.idle(depth + 20)
    run.idle(2, rst_n=0)
    after_reset()

    # reset inside a short gap, with symbols still in flight
    traffic(300)
    run.idle(6)
    run.idle(1, rst_n=0)
    after_reset()

    # resets at assorted phases of the STATUS renewal, each long enough for
    # the testbench's STATUS reads around its start
    for _ in range(STATUS_RESETS):
        traffic(run.rng.randrange(150, 400))
        for _ in range(run.rng.randrange(*STATUS_RESET_CYCLES)):
            run.add(1, carriers.next()[0], rst_n=0)
        after_reset()
    traffic(300)
    run.idle(TAIL_CYCLES)
    return run, carriers


def tile_ring_reset(depth):
    run = TileRun("ring_reset", 1105)
    channel = random_channel(run.rng)
    carriers = Carriers(run.rng, channel, noise_sigma(channel.amplitude, LOW_SNR_DB))
    run.load(channel)

    def traffic(count, **levels):
        for _ in range(count):
            run.add(1, carriers.next()[0], **levels)

    traffic(800)
    traffic(60, ring_rst_n=0)
    traffic(900)
    run.idle(100)
    run.idle(30, ring_rst_n=0)
    run.idle(20)
    traffic(700)
    traffic(1, ring_rst_n=0)
    traffic(4000 - len(run.cycles) - TAIL_CYCLES)
    run.idle(TAIL_CYCLES)
    return run, carriers


def tile_coef_midstream(depth):
    run = TileRun("coef_midstream", 1106)
    channel = random_channel(run.rng)
    carriers = Carriers(run.rng, channel, noise_sigma(channel.amplitude, MID_SNR_DB))
    run.load(channel)
    while len(run.cycles) < 4000 - TAIL_CYCLES - 300:
        # a span of 0 gives back-to-back pulses
        span = run.rng.choice((0, 0, 0, 1, 1, 2, 3, 17, 60, 150, 300))
        for _ in range(span):
            if run.rng.random() < 0.9:
                run.add(1, carriers.next()[0], coef=run.rng.getrandbits(56))
            else:
                run.add(0, (run.rng.randrange(256), run.rng.randrange(256)),
                        coef=run.rng.getrandbits(56))

        # the carriers change with the set, from the cycle after the pulse
        channel = random_channel(run.rng)
        sample = carriers.next()[0] if run.rng.random() < 0.5 else None
        run.load(channel, sample=sample)
        carriers.channel = channel
    run.idle(4000 - len(run.cycles))
    return run, carriers


def tile_registers(depth):
    run = TileRun("registers", 1107, control=(40 << 8) | 1)
    channel = random_channel(run.rng)
    carriers = Carriers(run.rng, channel, noise_sigma(channel.amplitude, MID_SNR_DB))
    run.load(channel)
    for _ in range(3000 - 1 - TAIL_CYCLES):
        run.add(1, carriers.next()[0])
    run.idle(TAIL_CYCLES)
    return run, carriers


def rounding_samples(coefficients, reach, limit):
    """Small samples whose rotation sum sits next to a rounding step on either axis."""
    near = []
    anywhere = []
    for ri in range(-reach, reach + 1):
        for rq in range(-reach, reach + 1):
            real = ri * coefficients.pc + rq * coefficients.ps
            imag = rq * coefficients.pc - ri * coefficients.ps
            y = model.rotate(ri, rq, coefficients.pc, coefficients.ps)
            if max(abs(y[0]), abs(y[1])) > limit:
                continue
            anywhere.append((ri, rq))
            if (real + 256) % 512 in (0, 1, 510, 511) or (imag + 256) % 512 in (0, 1, 510, 511):
                near.append((ri, rq))
    return near, anywhere


def tile_rotation(depth):
    # With both interferer gains at 0 and a = 15 to 17, every branch has the
    # same wanted soft values, and T(y + a) - T(y - a) rises by at least 2 for
    # each step of y in [-7, 7] without reaching 31. Each rotated sample is
    # then visible unscaled on llrw.
    run = TileRun("rotation", 1111)
    anywhere = None
    while len(run.cycles) < 3000 - TAIL_CYCLES - 200:
        magnitude = run.rng.choice((128, 128, 128, run.rng.uniform(40.0, 181.0)))
        phasor = magnitude * cmath.exp(1j * run.rng.uniform(0, 2 * math.pi))
        coefficients = model.Coefficients(quantize(phasor.real), quantize(phasor.imag),
                                           run.rng.randrange(58, 70), 0, 0, 0, 0)
        sample = None if anywhere is None else run.rng.choice(anywhere)
        near, anywhere = rounding_samples(coefficients, 24, 7)
        run.load(coefficients, sample=sample)
        for _ in range(run.rng.randrange(60, 140)):
            pool = near if near and run.rng.random() < 0.7 else anywhere
            run.add(1, run.rng.choice(pool))
    run.idle(3000 - len(run.cycles))
    return run, None


EXTREME_SETS = (
    model.Coefficients(-128, -128, 255, -128, -128, -128, -128),
    model.Coefficients(127, 127, 0, 127, 127, -128, 127),
    model.Coefficients(-128, 0, 128, 0, -128, 127, 0),
    model.Coefficients(0, -128, 255, 127, -128, 127, -128),
)
CORNER_VALUES = (-128, -127, -1, 0, 1, 127)


def extreme_sample(rng):
    if rng.random() < 0.7:
        return rng.choice(CORNER_VALUES), rng.choice(CORNER_VALUES)
    return rng.randrange(-128, 128), rng.randrange(-128, 128)


def tile_extremes(depth):
    run = TileRun("extremes", 1108, control=(255 << 8) | 1)
    sets = list(EXTREME_SETS) + [model.unpack_coefficients(run.rng.getrandbits(56))
                                 for _ in range(2)]
    run.load(sets[0])
    for _ in range(2):
        run.add(1, (-128, -128))
    for index, coefficients in enumerate(sets):
        if index:
            run.load(coefficients)
        for _ in range(470):
            run.add(1, extreme_sample(run.rng))
    run.idle(3000 - len(run.cycles))
    return run, None


def tile_amplitudes(depth):
    run = TileRun("amplitudes", 1109)
    channel = random_channel(run.rng, 48.0, 54.0)
    sigma = noise_sigma(channel.amplitude, MID_SNR_DB)
    carriers = Carriers(run.rng, channel, sigma)
    stream = []
    for _ in range(1900):
        noise = complex(run.rng.gauss(0, sigma), run.rng.gauss(0, sigma))
        stream.append((run.rng.randrange(4), run.rng.randrange(8), noise))

    # one stream at full and at half amplitude, noise scaled with it
    for factor in (1.0, 0.5):
        scaled = channel.scaled(factor)
        run.load(scaled)
        previous = carriers.previous
        for wanted, interferer, noise in stream:
            clean = cmath.exp(1j * scaled.phase) * (
                scaled.amplitude * WANTED[wanted] + scaled.h0 * INTERFERER[interferer]
                + scaled.h1 * INTERFERER[previous])
            previous = interferer
            run.add(1, carriers.sample(clean + factor * noise))
        run.idle(depth + 20)
    run.idle(4000 - len(run.cycles))
    return run, carriers


def tile_disabled(depth):
    run = TileRun("disabled", 1110, control=0x1000)
    channel = random_channel(run.rng)
    carriers = Carriers(run.rng, channel, noise_sigma(channel.amplitude, LOW_SNR_DB))
    run.load(channel)
    for _ in range(1000 - 1 - TAIL_CYCLES):
        run.add(1, carriers.next()[0])
    run.idle(TAIL_CYCLES)
    return run, carriers


def tile_rounding(depth):
    # At scale 24 every odd value has a product of 8 mod 16, and the low-SNR
    # stream keeps most values below 21, where the LLR does not saturate.
    run = TileRun("rounding", 1112, control=(24 << 8) | 1)
    channel = random_channel(run.rng)
    carriers = Carriers(run.rng, channel, noise_sigma(channel.amplitude, LOW_SNR_DB))
    run.load(channel)
    for _ in range(2000 - 1 - TAIL_CYCLES):
        run.add(1, carriers.next()[0])
    run.idle(TAIL_CYCLES)
    return run, carriers


TILE_RUNS = (tile_workload, tile_high_snr, tile_gaps, tile_core_reset, tile_ring_reset,
             tile_coef_midstream, tile_registers, tile_extremes, tile_amplitudes, tile_disabled,
             tile_rotation, tile_rounding)


# top runs

class TopRun:
    def __init__(self, name, seed, control=model.DEFAULT_CONTROL, enable_mask=0xFF,
                 snr_db=LOW_SNR_DB, channel=random_channel, sigma_range=None):
        self.name = name
        self.seed = seed
        self.control = control
        self.enable_mask = enable_mask
        self.rng = random.Random(seed)
        self.cycles = []
        self.channels = [channel(self.rng) for _ in range(PAIRS)]
        if sigma_range is None:
            mean_amplitude = sum(channel.amplitude for channel in self.channels) / PAIRS
            self.sigma = noise_sigma(mean_amplitude, snr_db)
        else:
            self.sigma = self.rng.uniform(*sigma_range)
        self.carriers = [Carriers(self.rng, channel, self.sigma) for channel in self.channels]
        self.sets = [channel.coefficients() for channel in self.channels]
        self.commit = None
        self.second_sets = None
        self.loads = []
        self.sweep = []
        self.symbols = []
        self.calibration = False

    def add(self, smp_vld=0, samples=None, rst_n=1, ring_rst_n=1):
        smp_i = 0
        smp_q = 0
        for pair, (ri, rq) in enumerate(samples or [(0, 0)] * PAIRS):
            smp_i |= (ri & 0xFF) << (8 * pair)
            smp_q |= (rq & 0xFF) << (8 * pair)
        self.cycles.append({"rst_n": rst_n, "ring_rst_n": ring_rst_n, "smp_vld": smp_vld,
                            "smp_i": smp_i, "smp_q": smp_q})

    def traffic(self, count, **levels):
        for _ in range(count):
            sent = [carriers.next() for carriers in self.carriers]
            self.symbols.append((len(self.cycles), [labels for _, labels in sent]))
            self.add(1, [sample for sample, _ in sent], **levels)

    def symbol_words(self):
        for cycle, labels in self.symbols:
            word = cycle << 48
            for pair, (wanted, interferer) in enumerate(labels):
                word |= ((interferer << 2) | wanted) << (5 * pair)
            yield word

    def idle(self, count, garbage=False, **levels):
        for _ in range(count):
            samples = None
            if garbage:
                samples = [(self.rng.randrange(256), self.rng.randrange(256)) for _ in range(PAIRS)]
            self.add(0, samples, **levels)

    def words(self):
        for cycle in self.cycles:
            yield ((cycle["ring_rst_n"] << 255) | (cycle["rst_n"] << 254) | (cycle["smp_vld"] << 253)
                   | (cycle["smp_i"] << 64) | cycle["smp_q"])


def top_model(run, depth, pairs, switch=None):
    mask = 0
    for position, pair in enumerate(pairs):
        mask |= ((run.enable_mask >> pair) & 1) << position
    top = model.Top(depth, run.control, mask, [run.sets[pair] for pair in pairs], len(pairs))
    for pair, coefficients, first_cycle in run.loads + ([switch] if switch else []):
        if pair in pairs:
            top.schedule_load(pairs.index(pair), coefficients, first_cycle)
    return top


def step_top(run, top, pairs, lines, first=0, last=None):
    for index in range(first, len(run.cycles) if last is None else last):
        cycle = run.cycles[index]
        smp_i = 0
        smp_q = 0
        for position, pair in enumerate(pairs):
            smp_i |= ((cycle["smp_i"] >> (8 * pair)) & 0xFF) << (8 * position)
            smp_q |= ((cycle["smp_q"] >> (8 * pair)) & 0xFF) << (8 * position)
        valid, llrw, llri = top.step(cycle["rst_n"], cycle["ring_rst_n"], cycle["smp_vld"],
                                     smp_i, smp_q)
        if valid:
            lines.append((index, llrw, llri))


def simulate_top(run, depth, pairs=None, switch=None, scaled_values=None):
    """Expected top lines; with pairs, only those tiles, and switch = (pair, set, cycle)."""
    pairs = list(range(PAIRS)) if pairs is None else pairs
    top = top_model(run, depth, pairs, switch)
    lines = []
    step_top(run, top, pairs, lines)
    if scaled_values is not None:
        for tile in top.tiles:
            scaled_values.update(tile.scaled_values)
    return lines


def run_top(run, depth):
    scaled_values = collections.Counter()
    lines = simulate_top(run, depth, scaled_values=scaled_values)
    expected = []
    for index, llrw, llri in lines:
        if run.commit is not None:
            pair = run.commit["pair"]
            llrw &= ~(0xFFF << (12 * pair))
            llri &= ~(0x3FFFF << (18 * pair))
        expected.append((index << 288) | (llrw << 144) | llri)
    return expected, scaled_values


def alternatives(run, depth):
    pair = run.commit["pair"]
    if "switch" in run.commit:
        lines = simulate_top(run, depth, [pair], (pair, run.commit["set"], run.commit["switch"]))
        return [[(index << 32) | (llri << 12) | llrw for index, llrw, llri in lines]] * ALTERNATIVES

    # the streams agree up to the commit cycle, which is simulated once
    first = run.commit["cycle"]
    prefix = top_model(run, depth, [pair])
    prefix_lines = []
    step_top(run, prefix, [pair], prefix_lines, last=first)
    streams = []
    for offset in range(ALTERNATIVES):
        top = copy.deepcopy(prefix)
        top.schedule_load(0, run.commit["set"], first + offset)
        lines = list(prefix_lines)
        step_top(run, top, [pair], lines, first)
        streams.append([(index << 32) | (llri << 12) | llrw for index, llrw, llri in lines])
    return streams


def top_workload(depth):
    # the peak workload, on the signal model of the LLR calibration
    run = TopRun("workload", 2101, channel=calibration_channel, sigma_range=CALIBRATION_SIGMA)
    run.control = (llr_scale(run.sigma) << 8) | 1
    run.calibration = True
    run.traffic(3000 - TAIL_CYCLES)
    run.idle(TAIL_CYCLES)
    return run


def top_gaps(depth):
    run = TopRun("gaps", 2102, snr_db=MID_SNR_DB)
    while len(run.cycles) < 2000 - TAIL_CYCLES - 100:
        shape = run.rng.choice(("dense", "sparse", "burst_end"))
        if shape == "dense":
            for _ in range(run.rng.randrange(40, 150)):
                if run.rng.random() < 0.85:
                    run.traffic(1)
                else:
                    run.idle(1, garbage=True)
        elif shape == "sparse":
            for _ in range(run.rng.randrange(40, 150)):
                if run.rng.random() < 0.2:
                    run.traffic(1)
                else:
                    run.idle(1, garbage=True)
        else:
            run.traffic(run.rng.randrange(20, 60))
            run.idle(depth + 13 + run.rng.randrange(5, 40), garbage=True)
    top_ranked_burst_ends(run, depth)
    run.idle(TAIL_CYCLES)
    return run


def top_ranked_burst_ends(run, depth):
    # As in the tile's gaps run, but each tile keeps its channel and covers
    # only the leading pairs that the channel reaches. The runs gaps and
    # registers give each tile two channels.
    follower = model.Top(depth, run.control, run.enable_mask, run.sets)
    follow(follower, run.cycles)
    missing = [set(RANKED_PAIRS) for _ in range(PAIRS)]
    for _ in range(TOP_RANKED_BURSTS):
        start = len(run.cycles)
        run.traffic(run.rng.randrange(12, 24))
        follow(follower, run.cycles[start:])

        copied = drained(follower, model.SAMPLE_DELAY + model.FRONT_STAGES)
        samples = []
        for pair, tile in enumerate(copied.tiles):
            sample, ranking = ranking_sample(run.rng, tile.path_metrics, run.sets[pair], missing[pair])
            if sample is None:
                sample = run.carriers[pair].next()[0]
            else:
                missing[pair].discard(ranking)
            samples.append(sample)
        start = len(run.cycles)
        run.add(1, samples)
        run.idle(depth + 13 + run.rng.randrange(2, 8), garbage=True)
        follow(follower, run.cycles[start:])


def top_after_reset(run):
    # a sample in the first cycle with rst_n at 1, never accepted
    run.traffic(1)
    run.idle(QUIET_AFTER_RESET - 1)


def top_core_reset(depth):
    run = TopRun("core_reset", 2103)
    run.control = (llr_scale(run.sigma) << 8) | 1
    run.traffic(600)
    run.traffic(4, rst_n=0)
    top_after_reset(run)
    run.traffic(500)
    run.idle(depth + 30)
    run.idle(2, rst_n=0)
    top_after_reset(run)
    run.traffic(400)
    run.idle(3)
    run.idle(1, rst_n=0)
    top_after_reset(run)
    run.traffic(2500 - len(run.cycles) - TAIL_CYCLES)

    # A long reset in mid-traffic, during which the bench reads STATUS of the
    # tiles. A design that stops renewing STATUS during a core reset can still
    # catch the cleared word when the reset arrives just before a renewal, so
    # the start is placed well between two renewals of the present RTL.
    run.traffic(LONG_RESET_START - len(run.cycles))
    low, high = (ring * RING_PERIOD_PS // CORE_PERIOD_PS for ring in LONG_RESET_RING_CYCLES)
    run.traffic(run.rng.randrange(low + 1, high + 1), rst_n=0)
    top_after_reset(run)
    run.traffic(400)
    run.idle(TAIL_CYCLES)
    return run


# one-cycle ring resets after a long one, in consecutive ring cycles: the
# ring cycles from the end of the long reset, the length of the long reset,
# and the ring cycles left after each short one for the tiles' STATUS reads
RING_PROBE_OFFSETS = range(12, 20)
RING_PROBE_LONG_CYCLES = 40
RING_PROBE_SETTLE = 50


def ring_cycles(count):
    """Core cycles that span the given number of ring_clk cycles."""
    return round(count * RING_PERIOD_PS / CORE_PERIOD_PS)


def top_ring_reset(depth):
    # After each of the first three resets the bench reads every register
    # back, about 90 ring cycles, and fills the bank for the next one, about
    # 120 more. The short resets that follow meet the status handshake of
    # every tile in each phase that its free-running round trip can have.
    run = TopRun("ring_reset", 2104)
    run.traffic(400)
    run.traffic(250, ring_rst_n=0)
    run.traffic(1900)
    run.idle(60)
    run.idle(250, ring_rst_n=0)
    run.idle(20)
    run.traffic(1900)
    run.traffic(1, ring_rst_n=0)
    run.traffic(2000)
    for offset in RING_PROBE_OFFSETS:
        run.traffic(RING_PROBE_LONG_CYCLES, ring_rst_n=0)
        run.traffic(ring_cycles(offset))
        run.traffic(1, ring_rst_n=0)
        run.traffic(ring_cycles(RING_PROBE_SETTLE))
    run.idle(TAIL_CYCLES)
    return run


def top_commit_midstream(depth):
    run = TopRun("commit_midstream", 2105, snr_db=MID_SNR_DB)
    pair = 5
    channel = random_channel(run.rng)
    commit_cycle = 400
    run.commit = {"pair": pair, "set": channel.coefficients(), "cycle": commit_cycle}

    # the carriers change in the middle of the window in which the set may switch
    run.traffic(commit_cycle + ALTERNATIVES // 2)
    run.carriers[pair].channel = channel
    run.traffic(1000 - len(run.cycles) - TAIL_CYCLES)
    run.idle(TAIL_CYCLES)
    return run


def top_commit_during_reset(depth):
    run = TopRun("commit_during_reset", 2106)
    run.control = (llr_scale(run.sigma) << 8) | 1
    pair = 2
    channel = random_channel(run.rng)
    run.traffic(300)
    reset_start = len(run.cycles)
    run.commit = {"pair": pair, "set": channel.coefficients(), "cycle": reset_start + 40}
    run.idle(600, rst_n=0)

    # the load follows the reset, before the first accepted sample
    run.commit["switch"] = len(run.cycles) + 20
    run.carriers[pair].channel = channel
    top_after_reset(run)
    run.traffic(1450 - len(run.cycles) - TAIL_CYCLES)
    run.idle(TAIL_CYCLES)
    return run


def top_ring_reset_after_commit(depth):
    run = TopRun("ring_reset_after_commit", 2107, snr_db=MID_SNR_DB)
    pair = 6
    channel = random_channel(run.rng)
    commit_cycle = 300
    run.commit = {"pair": pair, "set": channel.coefficients(), "cycle": commit_cycle}
    run.traffic(commit_cycle + ALTERNATIVES // 2)
    run.carriers[pair].channel = channel

    # the ring reset comes once the commit is surely complete
    run.traffic(commit_cycle + 350 - len(run.cycles))
    run.traffic(60, ring_rst_n=0)
    run.traffic(1000 - len(run.cycles) - TAIL_CYCLES)
    run.idle(TAIL_CYCLES)
    return run


def ring_edge_cycle(edge):
    """Stimulus line whose core rising edge is the first after ring_clk rising edge 'edge'."""
    rise = edge * RING_PERIOD_PS + RING_PERIOD_PS // 2
    return (rise - CORE_PERIOD_PS // 2) // CORE_PERIOD_PS + 1


SWEEP_OFFSETS = range(0, 64)
SWEEP_REPEATS = range(0, 24)
SWEEP_RING_CYCLES = 70
SWEEP_TRAFFIC = 64
COMMON_RING_CYCLES = math.lcm(CORE_PERIOD_PS, RING_PERIOD_PS) // RING_PERIOD_PS
ACK_RESET_LEAD = 5
ACK_RESET_SHIFTS = (-2, -1, 0, 1, 2)
ACK_RESET_CYCLES = 160


def top_commit_reset_sweep(depth):
    # Each step commits one pair and resets the core domain a swept number of
    # cycles after the COMMIT word enters ring_in. No sample enters between the
    # commit and the reset, and traffic follows the reset only after the
    # commit has surely taken effect, so the committed pair uses the new set
    # from then on whether the load came before the reset or again after it.
    # The steps are as far apart as the bench's ring accesses need.
    #
    # The request reaches the core side one cycle earlier or later depending
    # on where the ring_clk edge falls in the core cycle, so a single pass can
    # step over the offset at which the reset starts exactly in the cycle of
    # the capture. The first offsets are swept again with the COMMIT word one
    # ring_clk cycle later in the common period of the clocks, which moves
    # that edge by 592 ps, about half a core cycle.
    run = TopRun("commit_reset_sweep", 2111, snr_db=MID_SNR_DB)
    second_channels = [random_channel(run.rng) for _ in range(PAIRS)]
    run.second_sets = [channel.coefficients() for channel in second_channels]
    channels = (run.channels, second_channels)
    sets = (run.sets, run.second_sets)

    steps = ([(offset, False) for offset in SWEEP_OFFSETS]
             + [(offset, True) for offset in SWEEP_REPEATS])
    first_edges = {}
    edge = None
    for step, (offset, repeat) in enumerate(steps):
        pair = (3 * step) % PAIRS
        choice = 1 - (step // PAIRS) % 2
        length = 1 + step % 4

        # traffic up to the cycle before the COMMIT word enters
        earliest = max(len(run.cycles) + SWEEP_TRAFFIC, 300)
        edge = 0 if edge is None else edge + SWEEP_RING_CYCLES
        while ring_edge_cycle(edge) < earliest or (
                repeat and (edge - first_edges[offset]) % COMMON_RING_CYCLES != 1):
            edge += 1
        if not repeat:
            first_edges[offset] = edge
        entry = ring_edge_cycle(edge)
        run.idle(entry - SWEEP_TRAFFIC - len(run.cycles))
        run.traffic(SWEEP_TRAFFIC)
        run.sweep.append((entry, pair, choice))

        # reset 'offset' cycles after the entry, samples refused while it lasts
        run.idle(offset)
        run.traffic(length, rst_n=0)
        run.loads.append((pair, sets[choice][pair], len(run.cycles) + 100))
        run.carriers[pair].channel = channels[choice][pair]
        top_after_reset(run)

    # Five commits at one phase of the clocks, each with a long core reset
    # that reaches the tiles near the end of the acknowledge wait, and then a
    # commit at the same phase during traffic, whose switch point gives the
    # testbench the cycle of coef_ld for all six. The resets are placed from
    # the first core edge after the ring_clk edge that follows the entry.
    phase = None
    for shift in ACK_RESET_SHIFTS + (None,):
        step += 1
        pair = (3 * step) % PAIRS
        choice = 1 - (step // PAIRS) % 2
        earliest = len(run.cycles) + SWEEP_TRAFFIC
        edge += SWEEP_RING_CYCLES
        while ring_edge_cycle(edge) < earliest or (phase is not None and (edge - phase) % COMMON_RING_CYCLES):
            edge += 1
        if phase is None:
            phase = edge
        entry = ring_edge_cycle(edge)
        run.idle(entry - SWEEP_TRAFFIC - len(run.cycles))
        run.traffic(SWEEP_TRAFFIC)
        run.sweep.append((entry, pair, choice))

        if shift is None:
            run.commit = {"pair": pair, "set": sets[choice][pair], "cycle": entry}
            run.traffic(ALTERNATIVES // 2)
            run.carriers[pair].channel = channels[choice][pair]
            run.traffic(ALTERNATIVES // 2)
        else:
            run.idle(ring_edge_cycle(edge + 1) - entry + ACK_RESET_LEAD + shift)
            run.traffic(ACK_RESET_CYCLES, rst_n=0)
            run.loads.append((pair, sets[choice][pair], len(run.cycles) + 100))
            run.carriers[pair].channel = channels[choice][pair]
            top_after_reset(run)

    run.traffic(200)
    run.idle(TAIL_CYCLES)
    return run


def top_test_mode(depth):
    # The bench sets test_mode, runs clk at 10 ns and holds the ring_clk pin
    # low, so ring and core cycles coincide. At the commit cycle it commits
    # the next pair with the set that pair already has, pulses ring_rst_n for
    # one cycle so that the request falls just after the core side took it,
    # and six cycles later commits this pair from the cleared bank. The
    # default control keeps the ring reset invisible on the LLRs.
    run = TopRun("test_mode", 2112)
    pair = 4
    run.commit = {"pair": pair, "set": model.Coefficients(0, 0, 0, 0, 0, 0, 0), "cycle": 400}
    run.traffic(1000 - TAIL_CYCLES)
    run.idle(TAIL_CYCLES)
    return run


def top_registers(depth):
    # the ranked burst ends of gaps again, on this run's eight channels
    run = TopRun("registers", 2108, control=(40 << 8) | 1, snr_db=MID_SNR_DB)
    run.traffic(2000 - TAIL_CYCLES)
    top_ranked_burst_ends(run, depth)
    run.idle(TAIL_CYCLES)
    return run


# previous points at 0, +-20 and +-28, between the corner values of the
# extreme sets, against partial sums that saturate at +76 and -76
SATURATION_SET = model.Coefficients(0, -128, 255, 127, 127, -80, 80)


def top_extremes(depth):
    run = TopRun("extremes", 2109, control=(255 << 8) | 1)
    fixed = list(EXTREME_SETS[:3]) + [SATURATION_SET] + list(EXTREME_SETS[3:])
    run.sets = fixed + [model.unpack_coefficients(run.rng.getrandbits(56))
                        for _ in range(PAIRS - len(fixed))]
    run.add(1, [(-128, -128)] * PAIRS)
    for _ in range(2000 - 1 - TAIL_CYCLES):
        run.add(1, [extreme_sample(run.rng) for _ in range(PAIRS)])
    run.idle(TAIL_CYCLES)
    return run


def top_disabled(depth):
    run = TopRun("disabled", 2110, enable_mask=0x69)
    run.control = (llr_scale(run.sigma) << 8) | 1
    run.traffic(2000 - TAIL_CYCLES)
    run.idle(TAIL_CYCLES)
    return run


TOP_RUNS = (top_workload, top_gaps, top_core_reset, top_ring_reset, top_commit_midstream,
            top_commit_during_reset, top_ring_reset_after_commit, top_registers, top_extremes,
            top_disabled, top_commit_reset_sweep, top_test_mode)


# files

def write_hex(path, header, words, digits):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_tile(folder, run, expected, depth):
    os.makedirs(folder)
    header = f"generated by model/gen_cases.py: tile run {run.name}, seed {run.seed}, WINDOW_DEPTH {depth}"
    write_hex(os.path.join(folder, "stim.hex"), header, run.words(), 24)
    write_hex(os.path.join(folder, "expect.hex"), header, expected, 16)
    sent = sum(cycle["smp_vld"] for cycle in run.cycles)
    info = [len(run.cycles), len(expected), run.control, depth, sent, run.seed, 0, 0]
    write_hex(os.path.join(folder, "info.hex"), header, info, 8)


def write_top(folder, run, expected, streams, depth):
    os.makedirs(folder)
    header = f"generated by model/gen_cases.py: top run {run.name}, seed {run.seed}, WINDOW_DEPTH {depth}"
    write_hex(os.path.join(folder, "stim.hex"), header, run.words(), 64)
    write_hex(os.path.join(folder, "expect.hex"), header, expected, 80)
    write_hex(os.path.join(folder, "coef.hex"), header,
              [model.pack_coefficients(coefficients) for coefficients in run.sets], 16)
    commit_pair = commit_cycle = 0xFFFFFFFF
    if run.commit is not None:
        commit_pair = run.commit["pair"]
        commit_cycle = run.commit["cycle"]
        sets = list(run.sets)
        sets[commit_pair] = run.commit["set"]
        write_hex(os.path.join(folder, "coef2.hex"), header,
                  [model.pack_coefficients(coefficients) for coefficients in sets], 16)
        for offset, stream in enumerate(streams):
            write_hex(os.path.join(folder, f"alt_{offset:02d}.hex"), header, stream, 16)
    if run.calibration:
        write_hex(os.path.join(folder, "symbols.hex"), header, run.symbol_words(), 20)
    if run.sweep:
        write_hex(os.path.join(folder, "coef2.hex"), header,
                  [model.pack_coefficients(coefficients) for coefficients in run.second_sets], 16)
        write_hex(os.path.join(folder, "commits.hex"), header,
                  [(entry << 32) | (choice << 8) | pair for entry, pair, choice in run.sweep], 16)
    info = [len(run.cycles), len(expected), run.control, depth, run.enable_mask, run.seed,
            commit_pair, commit_cycle]
    write_hex(os.path.join(folder, "info.hex"), header, info, 8)


def check_stream(name, cycles, expected_cycles):
    if expected_cycles and expected_cycles[-1] >= cycles:
        raise AssertionError(f"{name}: an LLR leaves after the last stimulus line")


def check_symbols(name, symbols, expected_cycles):
    # the testbench pairs the n-th LLR line with the n-th symbol line
    delays = {cycle - sent for (sent, _), cycle in zip(symbols, expected_cycles)}
    if len(symbols) != len(expected_cycles) or len(delays) != 1:
        raise AssertionError(f"{name}: {len(symbols)} symbol lines for {len(expected_cycles)} LLR lines "
                             f"at latencies {sorted(delays)}")


def main():
    parser = argparse.ArgumentParser(description="Write tests/cases/ from the model.")
    parser.add_argument("--window-depth", type=int,
                        help="default: WINDOW_DEPTH of rtl/mlse_pkg.sv")
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()
    depth = arguments.window_depth or model.read_window_depth(ROOT)

    for level in ("tile", "top"):
        shutil.rmtree(os.path.join(arguments.output, level), ignore_errors=True)

    for build in TILE_RUNS:
        run, carriers = build(depth)
        expected, scaled_values = run_tile(run, depth)
        check_stream(f"tile {run.name}", len(run.cycles), [word >> 32 for word in expected])
        ties = check_ties(f"tile {run.name}", run.control, scaled_values)
        write_tile(os.path.join(arguments.output, "tile", run.name), run, expected, depth)
        clipped = f", {100 * carriers.clipped / carriers.count:.2f}% clipped" if carriers else ""
        print(f"tile {run.name}: {len(run.cycles)} cycles, {len(expected)} LLR lines, "
              f"control {run.control:04x}{clipped}{ties}")

    for build in TOP_RUNS:
        run = build(depth)
        expected, scaled_values = run_top(run, depth)
        check_stream(f"top {run.name}", len(run.cycles), [word >> 288 for word in expected])
        if run.calibration:
            check_symbols(f"top {run.name}", run.symbols, [word >> 288 for word in expected])
        ties = check_ties(f"top {run.name}", run.control, scaled_values)
        streams = []
        if run.commit is not None:
            streams = alternatives(run, depth)
            distinct = len(set(tuple(stream) for stream in streams))
            if "switch" not in run.commit and distinct != ALTERNATIVES:
                raise AssertionError(f"top {run.name}: only {distinct} distinct switch streams")
        write_top(os.path.join(arguments.output, "top", run.name), run, expected, streams, depth)
        clipped = sum(carriers.clipped for carriers in run.carriers)
        count = sum(carriers.count for carriers in run.carriers)
        clipped_note = f", {100 * clipped / count:.2f}% clipped" if count else ""
        print(f"top {run.name}: {len(run.cycles)} cycles, {len(expected)} LLR lines, "
              f"control {run.control:04x}, mask {run.enable_mask:02x}{clipped_note}{ties}")


if __name__ == "__main__":
    sys.exit(main())
