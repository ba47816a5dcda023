#!/usr/bin/env python3
"""Self-check of the reference model: worked examples, error rates and a second decoder."""

import argparse
import copy
import itertools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
import mlse_model as model  # noqa: E402

DEPTH = None
failures = []


def check(name, passed, detail=""):
    print(f"{'ok  ' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")
    if not passed:
        failures.append(name)


def drive(tile, stimulus):
    outputs = []
    for cycle, levels in enumerate(stimulus):
        output = tile.step(**levels)
        if output.valid:
            outputs.append((cycle, model.unpack_llrs(output.llrw, 2),
                            model.unpack_llrs(output.llri, 3)))
    return outputs


def channel_stream(seed, snr_db, count, gap_probability=0.0, loads=()):
    """Stimulus, sent labels and accepted cycles of one pair."""
    rng = random.Random(seed)
    channel = gen_cases.random_channel(rng)
    carriers = gen_cases.Carriers(rng, channel, gen_cases.noise_sigma(channel.amplitude, snr_db))
    stimulus = [{"coef_ld": 1, "coef": model.pack_coefficients(channel.coefficients())}]
    labels = []
    accepted = []
    while len(labels) < count:
        levels = {}
        if len(stimulus) in loads:
            carriers.channel = gen_cases.random_channel(rng)
            levels.update(coef_ld=1, coef=model.pack_coefficients(carriers.channel.coefficients()))
        if rng.random() >= gap_probability:
            (ri, rq), sent = carriers.next()
            levels.update(smp_vld=1, smp_i=ri & 0xFF, smp_q=rq & 0xFF)
            labels.append(sent)
            accepted.append(len(stimulus))
        stimulus.append(levels)
    stimulus.extend({} for _ in range(DEPTH + 12))
    return stimulus, labels, accepted


def sign_counts(outputs, labels):
    """Agreeing and zero LLRs of the wanted and the interferer bits."""
    counts = {"wanted": [0, 0, 0], "interferer": [0, 0, 0]}
    for (_, llrw, llri), (sent_wanted, sent_interferer) in zip(outputs, labels):
        for carrier, llrs, sent in (("wanted", llrw, sent_wanted),
                                    ("interferer", llri, sent_interferer)):
            for bit, llr in enumerate(llrs):
                counts[carrier][0] += llr != 0 and (llr > 0) == (((sent >> bit) & 1) == 0)
                counts[carrier][1] += llr == 0
                counts[carrier][2] += 1
    return counts


def rounded_llr(value, scale):
    """Half away from zero on the magnitude, then the sign, then the clamp."""
    product = value * scale
    magnitude = (abs(product) + 8) >> 4
    return max(-31, min(31, -magnitude if product < 0 else magnitude))


def traceback_decoder(stimulus, depth, scale):
    """Second decoder: unbounded metrics and traceback, no pipeline, no register exchange."""
    metrics = [0] * 8
    stages = [(list(range(8)), [[0, 0, 0]] * 8, [(0, 0)] * 8, False, [(0, 0)] * 8)] * depth
    coefficients = None
    outputs = []
    largest = 0
    for cycle, levels in enumerate(stimulus):
        current = coefficients
        if levels.get("coef_ld"):
            coefficients = model.unpack_coefficients(levels["coef"])
        if levels.get("smp_vld"):
            y = model.rotate(model.signed(levels["smp_i"], 8), model.signed(levels["smp_q"], 8),
                             current.pc, current.ps)
            bm, w1, w0 = model.branch_metrics(y, current)
            candidates = [[metrics[s] + bm[s][t] for s in range(8)] for t in range(8)]
            decisions = [row.index(min(row)) for row in candidates]
            reference = [row[decisions[t]] for t, row in enumerate(candidates)]
            soft = [(w1[decisions[t]][t], w0[decisions[t]][t]) for t in range(8)]
            valid = True
        else:
            candidates = [metrics] * 8
            decisions = list(range(8))
            reference = [metrics[t] for t in range(8)]
            soft = [(0, 0)] * 8
            valid = False
        reliabilities = []
        for t in range(8):
            row = []
            for bit in range(3):
                others = [candidates[t][s] for s in range(8)
                          if (s >> bit) & 1 != (decisions[t] >> bit) & 1]
                row.append(min(max(min(others) - reference[t], 0), 63))
            reliabilities.append(row)
        previous_soft = stages[-1][2]
        competing = []
        for t in range(8):
            row = []
            for j in range(2):
                winner_bit = previous_soft[decisions[t]][j] < 0
                costs = [min(max(candidates[t][s] - reference[t], 0), 63)
                         + (abs(previous_soft[s][j]) if (previous_soft[s][j] < 0) == winner_bit else 0)
                         for s in range(8) if s != decisions[t]]
                row.append(min(min(costs), 63))
            competing.append(tuple(row))
        metrics = [candidates[t][decisions[t]] for t in range(8)]
        largest = max(largest, max(metrics))
        stages.append((decisions, reliabilities, soft, valid, competing))

        # trace back from the best state to the oldest two stages of the window
        state = metrics.index(min(metrics))
        path = [state]
        for age in range(depth - 1):
            state = stages[-1 - age][0][state]
            path.append(state)
        oldest = stages[-depth]
        if oldest[3]:
            label, next_label = path[-1], path[-2]
            values = [stages[-depth + 1][1][next_label][bit] * (-1 if (label >> bit) & 1 else 1)
                      for bit in range(3)]
            wanted = []
            for j in (1, 0):
                value = oldest[2][label][j]
                magnitude = min(abs(value), stages[-depth + 1][4][next_label][j])
                wanted.append(-magnitude if value < 0 else magnitude)
            scaled = [rounded_llr(value, scale) for value in wanted + values]
            outputs.append((cycle + 10, scaled[:2], scaled[2:]))
    return outputs, largest


def main():
    global DEPTH
    parser = argparse.ArgumentParser(description="Self-check of the reference model.")
    parser.add_argument("--window-depth", type=int,
                        help="default: WINDOW_DEPTH of rtl/mlse_pkg.sv")
    arguments = parser.parse_args()
    DEPTH = arguments.window_depth or model.read_window_depth(gen_cases.ROOT)
    print(f"WINDOW_DEPTH {DEPTH}")

    # rotation rounding and its full-scale corners
    check("rotation (-128, -128) x (-128, -128)", model.rotate(-128, -128, -128, -128) == (64, 0),
          str(model.rotate(-128, -128, -128, -128)))
    rounded = [model.rotate(ri, 0, 128, 0) for ri in (1, 2, -2, -3)]
    check("rotation rounds half up", rounded == [(0, 0), (1, 0), (0, 0), (-1, 0)], str(rounded))
    corners = [model.rotate(*values) for values in itertools.product((-128, 127), repeat=4)]
    rotated = [value for pair in corners for value in pair]
    check("rotation range over every full-scale corner", (min(rotated), max(rotated)) == (-64, 64),
          f"[{min(rotated)}, {max(rotated)}]")

    # points and amplitude on the same grid
    check("interferer point of (100, 50) at label 1", model.point(100, 50, 1) == (9, 27),
          str(model.point(100, 50, 1)))
    components = [value for hr in range(-128, 128) for hi in range(-128, 128)
                  for label in range(8) for value in model.point(hr, hi, label)]
    check("points of every gain", (min(components), max(components)) == (-45, 45),
          f"[{min(components)}, {max(components)}]")
    check("wanted amplitude",
          [model.wanted_amplitude(amp) for amp in (1, 2, 50, 255)] == [0, 1, 13, 64])

    # axis terms and the saturated partial sums
    check("axis terms",
          [model.axis_term(d) for d in (3, -4, 27, 30, -31, -121)] == [0, 1, 45, 56, 60, 60])
    unchanged = all(model.axis_term(model.partial_sum(u) - p) == min(abs(u - p), 31) ** 2 // 16
                    for u in range(-173, 174) for p in range(-45, 46))
    check("saturating the partial sums to [-76, 76] changes no term", unchanged)

    # one branch metric worked by hand
    plain = model.Coefficients(127, 0, 50, 40, 0, -20, 8)
    bm, w1, w0 = model.branch_metrics((25, -8), plain)
    check("branch metric from state 3 to state 0", (bm[3][0], w1[3][0], w0[3][0]) == (7, 55, -10),
          str((bm[3][0], w1[3][0], w0[3][0])))

    # per-bit reliabilities of one state
    candidates = [20, 22, 60, 100, 70, 110, 120, 130]
    path_metrics = [candidate - 30 for candidate in candidates]
    branch = [[30] * 8 for _ in range(8)]
    zero = [[0] * 8 for _ in range(8)]
    plain_soft = [(0, 0)] * 8
    _, decisions, reliabilities, _, _ = model.acs(path_metrics, branch, zero, zero, plain_soft)
    check("reliabilities 20/22/60/70", decisions[0] == 0 and reliabilities[0] == [2, 40, 50],
          f"decision {decisions[0]}, reliabilities {reliabilities[0]}")
    wrapped = [(metric + 495) % 512 for metric in path_metrics]
    _, decisions, reliabilities, _, _ = model.acs(wrapped, branch, zero, zero, plain_soft)
    check("reliabilities across the metric wrap", reliabilities[0] == [2, 40, 50],
          str(reliabilities[0]))

    # burst end: the identity stage gives the best state against the best of the other bit value
    held = [5, 9, 30, 12, 40, 41, 42, 43]
    _, decisions, reliabilities, soft, _ = model.identity_stage(held, plain_soft)
    check("identity stage at a burst end",
          decisions == list(range(8)) and reliabilities[0] == [4, 7, 35] and soft[0] == (0, 0),
          f"best-state reliabilities {reliabilities[0]}")

    # wanted competitors: the other bit through another predecessor, paying
    # that predecessor's own soft value where its path has the winner's bit
    previous_soft = [(20, -30), (25, 12), (-8, -5), (-50, 60)] + [(0, 0)] * 4
    competing = model.competitors([0, 3, 10, 40, 63, 63, 63, 63], 0, previous_soft)
    check("wanted competitors of one state", competing == (10, 3), str(competing))

    # burst end on the pins: one sample after reset, then idle cycles
    stimulus, _, _ = channel_stream(11, 26.0, 1)
    outputs = drive(model.Tile(DEPTH), stimulus)
    coefficients = model.unpack_coefficients(stimulus[0]["coef"])
    y = model.rotate(model.signed(stimulus[1]["smp_i"], 8), model.signed(stimulus[1]["smp_q"], 8),
                     coefficients.pc, coefficients.ps)
    bm, w1, w0 = model.branch_metrics(y, coefficients)
    final = [min(bm[s][t] for s in range(8)) for t in range(8)]
    best = final.index(min(final))
    winner = [bm[s][best] for s in range(8)].index(final[best])
    expected_interferer = []
    for bit in range(3):
        value = min(min(final[s] for s in range(8) if (s >> bit) & 1 != (best >> bit) & 1)
                    - final[best], 63)
        expected_interferer.append(max(-31, min(31, -value if (best >> bit) & 1 else value)))
    soft = [(w1[[bm[s][t] for s in range(8)].index(final[t])][t],
             w0[[bm[s][t] for s in range(8)].index(final[t])][t]) for t in range(8)]
    expected_wanted = []
    for j in (1, 0):
        costs = [min(max(final[s] - final[best], 0), 63)
                 + (abs(soft[s][j]) if (soft[s][j] < 0) == (soft[best][j] < 0) else 0)
                 for s in range(8) if s != best]
        magnitude = min(abs(soft[best][j]), min(costs), 63)
        expected_wanted.append(max(-31, min(31, -magnitude if soft[best][j] < 0 else magnitude)))
    check("burst end leaves at D + 9 with the final metrics",
          outputs == [(1 + DEPTH + 9, expected_wanted, expected_interferer)], str(outputs))

    # hard decisions at high SNR and LLR signs at low SNR
    stimulus, labels, _ = channel_stream(12, gen_cases.HIGH_SNR_DB, 3000, gap_probability=0.1)
    counts = sign_counts(drive(model.Tile(DEPTH, 0xFF01), stimulus), labels)
    errors = {carrier: 1 - agree / total for carrier, (agree, _, total) in counts.items()}
    check("high SNR bit errors, zero LLRs counted as errors",
          errors["wanted"] <= 0.001 and errors["interferer"] <= 0.005,
          f"wanted {errors['wanted']:.4f}, interferer {errors['interferer']:.4f}")
    stimulus, labels, _ = channel_stream(13, gen_cases.LOW_SNR_DB, 3000)
    counts = sign_counts(drive(model.Tile(DEPTH, 0x0A01), stimulus), labels)
    agreement = {carrier: agree / (total - zero) for carrier, (agree, zero, total) in counts.items()}
    check("low SNR signs of nonzero LLRs",
          agreement["wanted"] >= 0.9 and agreement["interferer"] >= 0.75,
          f"wanted {agreement['wanted']:.3f}, interferer {agreement['interferer']:.3f} "
          f"agree with the sent bits, {counts['interferer'][1]} of "
          f"{counts['interferer'][2]} interferer LLRs zero")

    # latency and order with gaps and coefficient switches
    loads = {40, 41, 300, 301, 302, 900}
    stimulus, labels, accepted = channel_stream(14, gen_cases.LOW_SNR_DB, 2000,
                                                gap_probability=0.3, loads=loads)
    outputs = drive(model.Tile(DEPTH, 0x0A01), stimulus)
    check("one LLR per sample, D + 9 cycles later",
          [cycle for cycle, _, _ in outputs] == [cycle + DEPTH + 9 for cycle in accepted])

    # second decoder on wrapping metrics, gaps and coefficient switches
    reference, largest = traceback_decoder(stimulus, DEPTH, 10)
    check("traceback decoder agrees", reference == outputs and largest >= 512,
          f"{sum(a == b for a, b in zip(reference, outputs))} of {len(outputs)} symbols agree, "
          f"unbounded metrics reach {largest}")
    extreme = [{"coef_ld": 1, "coef": model.pack_coefficients(gen_cases.EXTREME_SETS[0])}]
    rng = random.Random(15)
    for cycle in range(1, 1500):
        levels = {"smp_vld": 1}
        if cycle % 250 == 0:
            index = cycle // 250 % len(gen_cases.EXTREME_SETS)
            levels.update(coef_ld=1,
                          coef=model.pack_coefficients(gen_cases.EXTREME_SETS[index]))
        ri, rq = gen_cases.extreme_sample(rng)
        levels.update(smp_i=ri & 0xFF, smp_q=rq & 0xFF)
        extreme.append(levels)
    extreme.extend({} for _ in range(DEPTH + 12))
    reference, largest = traceback_decoder(extreme, DEPTH, 255)
    check("traceback decoder agrees at full scale",
          reference == drive(model.Tile(DEPTH, 0xFF01), extreme) and largest >= 20 * 512,
          f"unbounded metrics reach {largest}")

    # core reset in mid-traffic
    stimulus, _, accepted = channel_stream(16, gen_cases.LOW_SNR_DB, 1200)
    reset_cycle = 500
    with_reset = copy.deepcopy(stimulus)
    with_reset[reset_cycle]["rst_n"] = 0
    for cycle in range(reset_cycle + 1, reset_cycle + 201):
        with_reset[cycle].pop("smp_vld", None)
    outputs = drive(model.Tile(DEPTH, 0x0A01), with_reset)
    plain = drive(model.Tile(DEPTH, 0x0A01), stimulus)
    fresh = copy.deepcopy(with_reset)
    fresh[reset_cycle]["rst_n"] = 1
    for cycle in range(1, reset_cycle + 1):
        fresh[cycle].pop("smp_vld", None)
    before = [output for output in outputs if output[0] <= reset_cycle + 1]
    after = [output for output in outputs if output[0] > reset_cycle + 1]
    check("core reset keeps LLRs due by c + 1 and drops the rest",
          before == [output for output in plain if output[0] <= reset_cycle + 1]
          and before[-1][0] == reset_cycle + 1
          and after == drive(model.Tile(DEPTH, 0x0A01), fresh) and after[0][0] > reset_cycle + 200)
    first = copy.deepcopy(with_reset)
    first[reset_cycle + 1].update(smp_vld=1, smp_i=0x40, smp_q=0xC0)
    check("sample in the first cycle after a core reset is not accepted",
          drive(model.Tile(DEPTH, 0x0A01), first) == outputs)
    early = copy.deepcopy(with_reset)
    early[reset_cycle + 50]["smp_vld"] = 1
    try:
        drive(model.Tile(DEPTH, 0x0A01), early)
        check("sample before the tile is surely configured is refused", False)
    except model.ModelError as error:
        check("sample before the tile is surely configured is refused", True, str(error))

    # top: fixed delays, packing and a disabled tile
    sets = [gen_cases.random_channel(random.Random(20 + pair)).coefficients() for pair in range(8)]
    top = model.Top(DEPTH, 0x1001, 0xF7, sets)
    tile = model.Tile(DEPTH, 0x1001, sets[1])
    rng = random.Random(17)
    top_lines = []
    tile_lines = []
    samples = [(rng.randrange(256), rng.randrange(256)) for _ in range(8)]
    for cycle in range(60):
        smp_vld = int(cycle == 5)
        smp_i = sum(ri << (8 * pair) for pair, (ri, _) in enumerate(samples)) if smp_vld else 0
        smp_q = sum(rq << (8 * pair) for pair, (_, rq) in enumerate(samples)) if smp_vld else 0
        valid, llrw, llri = top.step(1, 1, smp_vld, smp_i, smp_q)
        if valid:
            top_lines.append((cycle, llrw, llri))
        output = tile.step(smp_vld=int(cycle == 7), smp_i=samples[1][0], smp_q=samples[1][1])
        if output.valid:
            tile_lines.append((cycle + 2, output.llrw, output.llri))
    check("top latency D + 13, pair 1 fields, disabled pair 3 zero",
          len(top_lines) == 1 and top_lines[0][0] == 5 + DEPTH + 13
          and (top_lines[0][1] >> 12) & 0xFFF == tile_lines[0][1]
          and (top_lines[0][2] >> 18) & 0x3FFFF == tile_lines[0][2]
          and (top_lines[0][1] >> 36) & 0xFFF == 0 and (top_lines[0][2] >> 54) & 0x3FFFF == 0)
    top = model.Top(DEPTH, 0x1001, 0xFF, sets)
    leaving = []
    for cycle in range(200):
        valid, _, _ = top.step(int(cycle != 100), 1, int(cycle < 100), 0x1122334455667788,
                               0x0102030405060708)
        if valid:
            leaving.append(cycle)
    check("top reset at the end of cycle 100 drops LLRs due from cycle 107",
          leaving[-1] == 106 and leaving[-8:] == list(range(99, 107)), f"last LLR {leaving[-1]}")

    # LLR scaling, saturation and packing
    cases = {(63, 255): 31, (-63, 255): -31, (-1, 1): 0, (-1, 8): -1, (1, 8): 1, (5, 16): 5,
             (-32, 16): -31, (21, 8): 11, (1, 24): 2, (-1, 24): -2, (-20, 24): -30, (-21, 24): -31,
             (0, 255): 0}
    wrong = {key: model.scale_llr(*key) for key, result in cases.items()
             if model.scale_llr(*key) != result}
    check("LLR scale, rounding and saturation", not wrong, str(wrong) if wrong else "")

    # rounding over every scale and value
    pairs = [(value, scale) for scale in range(256) for value in range(-63, 64)]
    odd = [pair for pair in pairs if model.scale_llr(-pair[0], pair[1]) != -model.scale_llr(*pair)]
    check("LLR(-v) = -LLR(v) for every scale and every v in [-63, 63]", not odd,
          f"first exception v = {odd[0][0]}, g = {odd[0][1]}" if odd else f"{len(pairs)} pairs")
    other = [pair for pair in pairs if model.scale_llr(*pair) != rounded_llr(*pair)]
    check("scaling equals clamp(sign(p) ((|p| + 8) >> 4))", not other,
          f"first exception v = {other[0][0]}, g = {other[0][1]}" if other else "")
    changed = [pair for pair in pairs if pair[1] % 16 == 0
               and model.scale_llr(*pair) != min(max((pair[0] * pair[1]) >> 4, -31), 31)]
    check("scales that are multiples of 16 keep the floor-shift LLRs", not changed,
          f"first exception v = {changed[0][0]}, g = {changed[0][1]}" if changed else "")
    check("coefficient and LLR packing",
          model.unpack_coefficients(model.pack_coefficients(gen_cases.EXTREME_SETS[1]))
          == gen_cases.EXTREME_SETS[1]
          and model.unpack_llrs(model.pack_llrs([-31, 31, -1]), 3) == [-31, 31, -1])

    print(f"{len(failures)} of the checks failed" if failures else "model self-check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
