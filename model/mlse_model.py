#!/usr/bin/env python3
"""Bit-exact, cycle-level model of the Linz-MLSE tile and top at their pins."""

import argparse
import collections
import functools
import os
import re
import sys
from collections import namedtuple

STATES = 8
METRIC_MODULUS = 512
RELIABILITY_MAX = 63
LLR_MAX = 31
PARTIAL_SUM_LIMIT = 76
DISTANCE_LIMIT = 121
FRONT_STAGES = 6
FORMER_STAGES = 3
CONFIGURE_CYCLES = 200
DEFAULT_CONTROL = 0x1001
SAMPLE_DELAY = 2
LLR_DELAY = 2
RESET_DELAY = 3

# (256 cos, 256 sin) of the interferer point for each Gray label
LABEL_POINTS = (
    (256, 0), (181, 181), (-181, 181), (0, 256),
    (181, -181), (0, -256), (-256, 0), (-181, -181),
)


class ModelError(Exception):
    """Stimulus whose outcome the specification leaves open."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_range(name, value, low, high):
    if not low <= value <= high:
        raise AssertionError(f"{name} = {value} outside [{low}, {high}]")


Coefficients = namedtuple("Coefficients", "pc ps amp h0r h0i h1r h1i")


def pack_coefficients(coefficients):
    fields = (coefficients.pc, coefficients.ps, coefficients.amp, coefficients.h0r,
              coefficients.h0i, coefficients.h1r, coefficients.h1i)
    word = 0
    for index, field in enumerate(fields):
        word |= (field & 0xFF) << (8 * index)
    return word


def unpack_coefficients(word):
    byte = [(word >> (8 * index)) & 0xFF for index in range(7)]
    return Coefficients(signed(byte[0], 8), signed(byte[1], 8), byte[2], signed(byte[3], 8),
                        signed(byte[4], 8), signed(byte[5], 8), signed(byte[6], 8))


# projection front end

def rotate(ri, rq, pc, ps):
    real = ri * pc + rq * ps
    imag = rq * pc - ri * ps
    check_range("rotation sum", real, -(1 << 16), (1 << 16) - 1)
    check_range("rotation sum", imag, -(1 << 16), (1 << 16) - 1)
    yi = (real + 256) >> 9
    yq = (imag + 256) >> 9
    check_range("yi", yi, -64, 64)
    check_range("yq", yq, -64, 64)
    return yi, yq


def point(hr, hi, label):
    cx, cy = LABEL_POINTS[label]
    x = (hr * cx - hi * cy + 512) >> 10
    y = (hr * cy + hi * cx + 512) >> 10
    check_range("point", x, -45, 45)
    check_range("point", y, -45, 45)
    return x, y


def wanted_amplitude(amp):
    a = (amp + 2) >> 2
    check_range("wanted amplitude", a, 0, 64)
    return a


def points(coefficients):
    current = [point(coefficients.h0r, coefficients.h0i, label) for label in range(STATES)]
    previous = [point(coefficients.h1r, coefficients.h1i, label) for label in range(STATES)]
    return current, previous, wanted_amplitude(coefficients.amp)


# branch metrics

def partial_sum(value):
    check_range("partial sum", value, -173, 173)
    return min(max(value, -PARTIAL_SUM_LIMIT), PARTIAL_SUM_LIMIT)


def axis_term(d):
    check_range("axis distance", d, -DISTANCE_LIMIT, DISTANCE_LIMIT)
    magnitude = min(abs(d), 31)
    return (magnitude * magnitude) >> 4


AXIS_TERM = [axis_term(d) for d in range(-DISTANCE_LIMIT, DISTANCE_LIMIT + 1)]


def branch_metrics(y, coefficients, point_sets=None):
    """Return BM[s][t], W1[s][t] and W0[s][t] of one rotated sample."""
    current, previous, a = point_sets or points(coefficients)
    yi, yq = y
    bm = [[0] * STATES for _ in range(STATES)]
    w1 = [[0] * STATES for _ in range(STATES)]
    w0 = [[0] * STATES for _ in range(STATES)]
    for t in range(STATES):
        ui_plus = partial_sum(yi - current[t][0] - a)
        ui_minus = partial_sum(yi - current[t][0] + a)
        uq_plus = partial_sum(yq - current[t][1] - a)
        uq_minus = partial_sum(yq - current[t][1] + a)

        # every d = u - P1 is in [-121, 121] because |u| <= 76 and |P1| <= 45
        for s in range(STATES):
            pi = previous[s][0]
            pq = previous[s][1]
            ti_plus = AXIS_TERM[ui_plus - pi + DISTANCE_LIMIT]
            ti_minus = AXIS_TERM[ui_minus - pi + DISTANCE_LIMIT]
            tq_plus = AXIS_TERM[uq_plus - pq + DISTANCE_LIMIT]
            tq_minus = AXIS_TERM[uq_minus - pq + DISTANCE_LIMIT]
            bm[s][t] = min(ti_plus, ti_minus) + min(tq_plus, tq_minus)
            w1[s][t] = ti_minus - ti_plus
            w0[s][t] = tq_minus - tq_plus
    return bm, w1, w0


# add-compare-select

def precedes(a, b):
    return (a - b) % METRIC_MODULUS >= METRIC_MODULUS // 2


def first_minimum(values):
    best = 0
    for index in range(1, len(values)):
        if precedes(values[index], values[best]):
            best = index
    return best


def check_spread(values, best):
    # the winner search is a total order only while every value is within half the modulus
    for value in values:
        if (value - values[best]) % METRIC_MODULUS >= METRIC_MODULUS // 2:
            raise AssertionError(f"metric spread over half the modulus: {values}")


def bit_reliabilities(values, reference_label, reference_value):
    reliabilities = []
    for bit in range(3):
        others = [values[s] for s in range(STATES)
                  if (s >> bit) & 1 != (reference_label >> bit) & 1]
        nearest = others[first_minimum(others)]
        difference = signed(nearest - reference_value, 9)
        reliabilities.append(min(max(difference, 0), RELIABILITY_MAX))
    return reliabilities


def clamped_difference(value, reference):
    return min(max(signed(value - reference, 9), 0), RELIABILITY_MAX)


def competitors(differences, winner, previous_soft):
    """Best path into the state through another predecessor with the other wanted bit."""
    # The other wanted bit costs the predecessor's own soft value where its
    # best path has the winner's bit.
    values = []
    for j in range(2):
        winner_bit = previous_soft[winner][j] < 0
        best = RELIABILITY_MAX
        for s in range(STATES):
            if s == winner:
                continue
            cost = differences[s]
            if (previous_soft[s][j] < 0) == winner_bit:
                cost += abs(previous_soft[s][j])
            best = min(best, cost)
        values.append(min(best, RELIABILITY_MAX))
    return tuple(values)


def acs(path_metrics, bm, w1, w0, previous_soft):
    """Valid stage: new path metrics, decisions, reliabilities, wanted soft values and competitors."""
    metrics = []
    decisions = []
    reliabilities = []
    soft = []
    competing = []
    for t in range(STATES):
        candidates = [(path_metrics[s] + bm[s][t]) % METRIC_MODULUS for s in range(STATES)]
        winner = first_minimum(candidates)
        check_spread(candidates, winner)
        metrics.append(candidates[winner])
        decisions.append(winner)
        reliabilities.append(bit_reliabilities(candidates, winner, candidates[winner]))
        soft.append((w1[winner][t], w0[winner][t]))
        differences = [clamped_difference(candidates[s], candidates[winner]) for s in range(STATES)]
        competing.append(competitors(differences, winner, previous_soft))
    return metrics, decisions, reliabilities, soft, competing


# idle stretches repeat the same held metrics
@functools.lru_cache(maxsize=256)
def held_reliabilities(path_metrics):
    return tuple(tuple(bit_reliabilities(path_metrics, t, path_metrics[t])) for t in range(STATES))


def identity_stage(path_metrics, previous_soft):
    """Stage without a sample: metrics hold and every state points to itself."""
    reliabilities = [list(values) for values in held_reliabilities(tuple(path_metrics))]
    competing = []
    for t in range(STATES):
        differences = [clamped_difference(path_metrics[s], path_metrics[t]) for s in range(STATES)]
        competing.append(competitors(differences, t, previous_soft))
    return list(path_metrics), list(range(STATES)), reliabilities, [(0, 0)] * STATES, competing


def best_state(path_metrics):
    best = first_minimum(path_metrics)
    check_spread(path_metrics, best)
    return best


# LLR formation

def scale_llr(value, scale):
    # Round half away from zero. The bias is 8 less the sign bit of the
    # value, which is the sign of the product wherever the product is not 0.
    bias = 8 - (value < 0)
    return min(max((value * scale + bias) >> 4, -LLR_MAX), LLR_MAX)


def pack_llrs(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0x3F) << (6 * index)
    return word


def unpack_llrs(word, count):
    return [signed(word >> (6 * index), 6) for index in range(count)]


Stage = namedtuple("Stage", "valid reliabilities soft competitors")
Token = namedtuple("Token", "cycle ri rq coefficients points")
Output = namedtuple("Output", "valid llrw llri")
IDLE = Output(False, 0, 0)


class Tile:
    """One tile, stepped once per core cycle with the levels on its input pins."""

    def __init__(self, depth, control=DEFAULT_CONTROL, coefficients=None, trace=None):
        if depth < 2:
            raise ValueError("WINDOW_DEPTH must be at least 2")
        self.depth = depth
        self.control = control
        self.enable = control & 1
        self.scale = (control >> 8) & 0xFF
        self.coefficients = None
        self.point_sets = None
        if coefficients is not None:
            self.load(coefficients)
        self.trace = trace
        self.cycle = 0
        self.reset_pin_previous = 1
        self.reset_registered = 1
        self.reset_end = None
        self.front = [None] * FRONT_STAGES
        self.path_metrics = [0] * STATES
        self.survivors = [[t] * depth for t in range(STATES)]
        self.window = [Stage(False, [[0, 0, 0]] * STATES, [(0, 0)] * STATES, [(0, 0)] * STATES)] * depth
        self.former = [IDLE] * FORMER_STAGES
        self.scaled_values = collections.Counter()

    def load(self, coefficients):
        self.coefficients = coefficients
        self.point_sets = points(coefficients)

    def configured(self, cycle, sample_valid):
        if self.reset_end is None:
            return True
        age = cycle - self.reset_end
        if age >= CONFIGURE_CYCLES:
            return True
        if sample_valid and age > 0:
            raise ModelError(f"cycle {cycle}: sample {age} cycles after a core reset, "
                             "before the tile is surely configured")
        return False

    def step(self, rst_n=1, smp_vld=0, smp_i=0, smp_q=0, coef_ld=0, coef=0, ring_rst_n=1):
        cycle = self.cycle
        output = self.former[-1]

        # reset and configuration
        if rst_n and not self.reset_pin_previous:
            self.reset_end = cycle
        in_reset = not rst_n or not self.reset_registered
        if not ring_rst_n:
            if self.control != DEFAULT_CONTROL:
                raise ModelError(f"cycle {cycle}: ring reset resends the default control")
            if in_reset or (self.reset_end is not None
                            and cycle - self.reset_end < CONFIGURE_CYCLES):
                raise ModelError(f"cycle {cycle}: ring reset while the control is resent")
        if coef_ld and in_reset:
            raise ModelError(f"cycle {cycle}: coefficient load during a core reset")

        # sample acceptance
        configured = rst_n and self.configured(cycle, smp_vld)
        token = None
        if smp_vld and rst_n and self.enable and configured:
            if self.coefficients is None:
                raise ModelError(f"cycle {cycle}: sample accepted before any coefficient load")
            token = Token(cycle, signed(smp_i, 8), signed(smp_q, 8),
                          self.coefficients, self.point_sets)
        if coef_ld:
            self.load(unpack_coefficients(coef))

        # the former stages are registers, so they see the window before this stage
        formed = self.form()

        # add-compare-select and window
        stage_token = self.front[-1]
        if not self.reset_registered:
            stage_token = None
        if stage_token is None:
            metrics, decisions, reliabilities, soft, competing = identity_stage(
                self.path_metrics, self.window[0].soft)
        else:
            y = rotate(stage_token.ri, stage_token.rq,
                       stage_token.coefficients.pc, stage_token.coefficients.ps)
            bm, w1, w0 = branch_metrics(y, stage_token.coefficients, stage_token.points)
            metrics, decisions, reliabilities, soft, competing = acs(
                self.path_metrics, bm, w1, w0, self.window[0].soft)
        if self.trace:
            self.trace(self, cycle, stage_token, metrics, decisions, reliabilities, soft, competing)
        if not self.reset_registered:
            metrics = [0] * STATES
        self.path_metrics = metrics
        self.survivors = [[t] + self.survivors[decisions[t]][:self.depth - 1]
                          for t in range(STATES)]
        self.window = [Stage(stage_token is not None, reliabilities, soft, competing)] + self.window[:-1]
        self.front = [token] + self.front[:-1]
        self.former = [formed] + self.former[:-1]

        # registered core reset clears every valid
        if not self.reset_registered:
            self.front = [None] * FRONT_STAGES
            self.former = [IDLE] * FORMER_STAGES
            self.window = [stage._replace(valid=False) for stage in self.window]
        self.reset_registered = rst_n
        self.reset_pin_previous = rst_n
        self.cycle += 1
        return output

    def form(self):
        oldest = self.window[-1]
        if not oldest.valid:
            return IDLE
        best = best_state(self.path_metrics)
        survivor = self.survivors[best]
        label = survivor[-1]
        next_label = survivor[-2]
        following = self.window[-2]
        interferer = []
        for bit in range(3):
            value = following.reliabilities[next_label][bit]
            if (label >> bit) & 1:
                value = -value
            interferer.append(value)
        wanted = []
        for j in (1, 0):
            value = oldest.soft[label][j]
            magnitude = min(abs(value), following.competitors[next_label][j])
            wanted.append(-magnitude if value < 0 else magnitude)
        self.scaled_values.update(wanted + interferer)
        return Output(True, pack_llrs([scale_llr(value, self.scale) for value in wanted]),
                      pack_llrs([scale_llr(value, self.scale) for value in interferer]))


class Top:
    """Eight tiles behind the top's fixed sample, reset and LLR delays."""

    def __init__(self, depth, control, enable_mask, coefficient_sets, pairs=8):
        self.tiles = []
        for pair in range(pairs):
            tile_control = (control & ~1) | ((enable_mask >> pair) & 1)
            self.tiles.append(Tile(depth, tile_control, coefficient_sets[pair]))
        self.samples = [None] * SAMPLE_DELAY
        self.resets = [1] * RESET_DELAY
        self.llrs = [[IDLE] * len(self.tiles)] * LLR_DELAY
        self.loads = {}
        self.cycle = 0

    def schedule_load(self, pair, coefficients, first_cycle):
        """Samples on the top's pins from first_cycle on use the new set."""
        self.loads[first_cycle + SAMPLE_DELAY - 1] = (pair, coefficients)

    def step(self, rst_n=1, ring_rst_n=1, smp_vld=0, smp_i=0, smp_q=0):
        cycle = self.cycle
        outputs = self.llrs[-1]

        sample = self.samples[-1]
        reset = self.resets[-1]
        load = self.loads.pop(cycle, None)
        tile_outputs = []
        for pair, tile in enumerate(self.tiles):
            tile_inputs = {"rst_n": reset, "ring_rst_n": ring_rst_n}
            if sample is not None:
                tile_inputs.update(smp_vld=sample[0],
                                   smp_i=(sample[1] >> (8 * pair)) & 0xFF,
                                   smp_q=(sample[2] >> (8 * pair)) & 0xFF)
            if load is not None and load[0] == pair:
                tile_inputs.update(coef_ld=1, coef=pack_coefficients(load[1]))
            tile_outputs.append(tile.step(**tile_inputs))

        self.samples = [(smp_vld, smp_i, smp_q)] + self.samples[:-1]
        self.resets = [rst_n] + self.resets[:-1]
        self.llrs = [tile_outputs] + self.llrs[:-1]
        self.cycle += 1

        valid = any(output.valid for output in outputs)
        llrw = 0
        llri = 0
        for pair, output in enumerate(outputs):
            if output.valid:
                llrw |= output.llrw << (12 * pair)
                llri |= output.llri << (18 * pair)
        return valid, llrw, llri


def read_window_depth(root):
    path = os.path.join(root, "rtl", "mlse_pkg.sv")
    with open(path) as package:
        for line in package:
            match = re.match(r"\s*localparam\s+(?:int\s+)?WINDOW_DEPTH\s*=\s*(\d+)\s*;", line)
            if match:
                return int(match.group(1))
    raise ValueError(f"no WINDOW_DEPTH localparam in {path}")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def replay_tile(folder, depth, first, last):
    """Run a tile case through the model, printing every stage from first to last."""
    info = read_hex(os.path.join(folder, "info.hex"))
    stimulus = read_hex(os.path.join(folder, "stim.hex"))

    def show(tile, cycle, token, metrics, decisions, reliabilities, soft, competing):
        if first <= cycle <= last:
            sample = "-" if token is None else f"sample of cycle {token.cycle} ({token.ri}, {token.rq})"
            print(f"cycle {cycle}: stage {sample}")
            print(f"  path metrics {metrics}  decisions {decisions}")
            print(f"  reliabilities {reliabilities}")
            print(f"  wanted soft values {soft}")
            print(f"  wanted competitors {competing}")

    tile = Tile(depth, info[2], trace=show)
    for cycle, word in enumerate(stimulus):
        output = tile.step(rst_n=(word >> 94) & 1, smp_vld=(word >> 93) & 1,
                           smp_i=(word >> 80) & 0xFF, smp_q=(word >> 72) & 0xFF,
                           coef_ld=(word >> 92) & 1, coef=word & ((1 << 56) - 1),
                           ring_rst_n=(word >> 95) & 1)
        if output.valid and first <= cycle <= last:
            print(f"cycle {cycle}: llr_vld llrw {unpack_llrs(output.llrw, 2)} "
                  f"llri {unpack_llrs(output.llri, 3)}")


def main():
    parser = argparse.ArgumentParser(description="Replay a tile case through the model.")
    parser.add_argument("case", help="a folder under tests/cases/tile/")
    parser.add_argument("--window-depth", type=int)
    parser.add_argument("--cycles", default="0:100", help="first:last cycle to print")
    arguments = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    depth = arguments.window_depth or read_window_depth(root)
    first, last = (int(value) for value in arguments.cycles.split(":"))
    replay_tile(arguments.case, depth, first, last)


if __name__ == "__main__":
    sys.exit(main())
