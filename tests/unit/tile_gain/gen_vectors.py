#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py
# Tile gain and normalizer vectors from the model
# ============================================================================

import argparse
import math
import os
import sys

import numpy as np

root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, root)

from model.blocks import noise_block, tone_block       # noqa: E402
from model.normalize import block_stats, requantize, tile_stats  # noqa: E402
from model.params import GROUP, GROUPS_PER_TILE, HOME, Q0, ROWS   # noqa: E402
from model.signals import key, uniform64                # noqa: E402

SAMPLES = ROWS * HOME          # 32,768 samples per tile


# ----------------------------------------------------------------------------
# Sums of a tile
# ----------------------------------------------------------------------------
def sums_of(counts, samples=SAMPLES):
    """S1 and S2 of a tile given as {value: count} over its unmasked samples."""
    assert sum(counts.values()) == samples
    assert all(0 <= value <= 0xFFFF for value in counts)
    s1 = sum(value * count for value, count in counts.items())
    s2 = sum(value * value * count for value, count in counts.items())
    return s1, s2


def spread(centre, offset, pairs, samples=SAMPLES):
    """`pairs` samples at centre + offset, as many at centre - offset, the
    rest at centre. The variance is floor(2 pairs offset^2 / n) exactly,
    (pairs * offset^2) >> 14 for a whole tile."""
    counts = {centre: samples - 2 * pairs}
    counts[centre + offset] = counts.get(centre + offset, 0) + pairs
    counts[centre - offset] = counts.get(centre - offset, 0) + pairs
    return {v: c for v, c in counts.items() if c}


def variance_of(counts, groups=GROUPS_PER_TILE):
    return tile_stats(*sums_of(counts, samples_of(groups)), groups).var


def samples_of(groups):
    return ROWS * GROUP * groups


def with_variance(target, groups=GROUPS_PER_TILE):
    """A tile whose variance is exactly `target`: a symmetric spread, with
    some samples of its upper value moved further up when the spread alone
    cannot reach the target."""
    samples = samples_of(groups)
    scale = samples // 2
    if target == 0:
        return {1234: samples}
    for pairs in range(samples // 2, 0, -1):
        offset = math.isqrt((scale * (target + 1) - 1) // pairs)
        if 0 < offset <= 32767 and (pairs * offset * offset) // scale == target:
            return spread(32768, offset, pairs, samples)
    offset = math.isqrt(target)
    centre = 32768 - offset
    for moved in range(1, 4096):
        low, high = 1, 65535 - (centre + offset)
        while low <= high:
            step = (low + high) // 2
            counts = spread(centre, offset, samples // 2, samples)
            counts[centre + offset] -= moved
            counts[centre + offset + step] = counts.get(centre + offset + step, 0) + moved
            var = variance_of(counts, groups)
            if var == target:
                return counts
            if var < target:
                low = step + 1
            else:
                high = step - 1
        if groups != GROUPS_PER_TILE:
            break
    return fine_variance(target, groups)


def fine_variance(target, groups):
    """A spread just below the target, then samples moved up from the centre
    one by one, each as far as the target allows. A move of d near the mean
    adds about d^2 / n, so the last moves land on the target exactly."""
    samples = samples_of(groups)
    scale = samples // 2
    pairs = scale - 64
    offset = min(32767, math.isqrt((scale * (target + 1) - 1) // pairs))
    counts = spread(32768, offset, pairs, samples)
    for _ in range(128):
        if variance_of(counts, groups) == target:
            return counts
        low, high, best = 1, 32767, 0
        while low <= high:
            step = (low + high) // 2
            trial = dict(counts)
            trial[32768] -= 1
            trial[32768 + step] = trial.get(32768 + step, 0) + 1
            if variance_of(trial, groups) <= target:
                best, low = step, step + 1
            else:
                high = step - 1
        if best == 0:
            break
        counts[32768] -= 1
        counts[32768 + best] = counts.get(32768 + best, 0) + 1
    if variance_of(counts, groups) == target:
        return counts
    raise ValueError(f"no tile of {groups} groups found with variance {target}")


def corner_tiles():
    cases = []

    # constant tiles, sigma 0 read as 1
    for value in (0, 1, 1000, 65535):
        cases.append((f"constant {value}", {value: SAMPLES}))

    # sigma 1 and its neighbours
    for var in (1, 2, 3, 4):
        cases.append((f"variance {var}", with_variance(var)))

    # largest variance of 16-bit data, half at 0 and half at 65535
    cases.append(("largest variance", {0: SAMPLES // 2, 65535: SAMPLES // 2}))
    cases.append(("largest variance less one sample", {0: SAMPLES // 2 - 1, 1: 1, 65535: SAMPLES // 2}))
    cases.append(("largest sums", {65535: SAMPLES - 1, 0: 1}))

    # sigma at and around every power of two
    for bit in range(15):
        power = 1 << bit
        for var in sorted({power * power - 1, power * power, (power + 1) ** 2 - 1}):
            if var > 0:
                cases.append((f"variance {var}, sigma near {power}", with_variance(var)))

    # mean 1,000.99 with sigma 20: the variance must come from the full sums,
    # a variance from the truncated mean would give sigma 48
    cases.append(("mean 1000.99 sigma 20", {980: 15991, 1021: 16777}))
    cases.append(("mean 65534.99 sigma 0.1", {65535: 32440, 65534: 328}))
    return cases


def random_tiles(count, seed):
    tiles = []
    for index in range(count):
        kind = index % 4
        if kind == 0:
            block = noise_block(seed + index, HOME)
        elif kind == 1:
            raw = uniform64(key(seed, index, 1), SAMPLES) >> np.uint64(48)
            block = raw.astype(np.int64).reshape(ROWS, HOME)
        elif kind == 2:
            block = tone_block(seed + index, HOME, [(100 + index, 7, 30000), (600, -40, 20000)])
        else:
            # narrow noise at a random level and width
            raw = uniform64(key(seed, index, 2), SAMPLES + 2) >> np.uint64(40)
            level = int(raw[0]) % 60000
            width = 1 + int(raw[1]) % 3000
            block = (level + (raw[2:].astype(np.int64) % width)).reshape(ROWS, HOME)
        block = np.clip(np.asarray(block, np.int64), 0, 0xFFFF)
        stats = block_stats(block)[0]
        tiles.append((f"random {index} kind {kind}", stats.s1, stats.s2))
    return tiles


def group_corners(groups):
    """Limits of the sums over n = 2,048 g samples, sigma 1 and the powers
    of two of sigma, where m meets 2^16 and drops to just above 2^15."""
    samples = samples_of(groups)
    cases = [
        ("constant 0", {0: samples}),
        ("constant 1", {1: samples}),
        ("constant 65535, S1 and S2 at their limits", {65535: samples}),
        ("largest variance", {0: samples // 2, 65535: samples // 2}),
        ("largest sums less one sample", {65535: samples - 1, 0: 1}),
        ("one sample of 65535", {65535: 1, 0: samples - 1}),
        ("mean just below 1001", {980: samples // 2 - 200, 1021: samples // 2 + 200}),
    ]
    for var in (1, 2, 3, 4):
        cases.append((f"variance {var}", with_variance(var, groups)))
    for bit in range(15):
        power = 1 << bit
        for var in sorted({power * power - 1, power * power, (power + 1) ** 2 - 1}):
            if var > 0:
                cases.append((f"variance {var}, sigma near {power}", with_variance(var, groups)))
    return [(label, *sums_of(counts, samples)) for label, counts in cases]


def group_randoms(count, seed):
    """Sums of random tiles with random masks, drawn through the model's own
    block statistics."""
    result = []
    raw = uniform64(key(seed, 0x6A), 2 * count)
    for index in range(count):
        mask = int(raw[2 * index]) & 0xFFFF
        if index % 5 == 0:
            mask = 0xFFFF ^ (1 << (int(raw[2 * index + 1]) % 16))
        kind = index % 3
        if kind == 0:
            block = noise_block(seed + 500 + index, HOME)
        elif kind == 1:
            values = uniform64(key(seed, index, 7), SAMPLES) >> np.uint64(48)
            block = values.astype(np.int64).reshape(ROWS, HOME)
        else:
            block = tone_block(seed + 500 + index, HOME, [(64 * (index % 16) + 3, 5, 50000)])
        block = np.clip(np.asarray(block, np.int64), 0, 0xFFFF)
        # the masked groups carry large values, which must not reach the sums
        keep = np.repeat([not mask >> group & 1 for group in range(GROUPS_PER_TILE)], GROUP)
        block[:, ~keep] = 65535
        stats = block_stats(block, mask)[0]
        result.append((f"random {index} kind {kind} mask {mask:04x}", stats.groups, stats.s1, stats.s2))
    return result


def group_vectors(seed, count):
    vectors = []
    for groups in range(1, GROUPS_PER_TILE + 1):
        for label, s1, s2 in group_corners(groups):
            vectors.append((f"g {groups} {label}", groups, s1, s2))
    vectors += group_randoms(count, seed)
    # g = 0 gives the fixed statistics whatever the sums
    raw = uniform64(key(seed, 0x60), 16)
    vectors.append(("g 0 zero sums", 0, 0, 0))
    vectors.append(("g 0 sums at their limits", 0, (1 << 31) - 1, (1 << 47) - 1))
    for index in range(8):
        vectors.append((f"g 0 random sums {index}", 0, int(raw[2 * index]) >> 33,
                        int(raw[2 * index + 1]) >> 17))
    return vectors


# ----------------------------------------------------------------------------
# Normalizer vectors
# ----------------------------------------------------------------------------
def quantize(x, stats):
    """q of the model for every sample in x with one tile's statistics."""
    x = np.asarray(x, np.int64)
    pad = (-x.size) % SAMPLES
    block = np.concatenate([x, np.zeros(pad, np.int64)]).reshape(-1, ROWS, HOME)
    count = block.shape[0]
    block = np.transpose(block, (1, 0, 2)).reshape(ROWS, count * HOME)
    q = requantize(block, [stats] * count)
    q = np.transpose(q.reshape(ROWS, count, HOME), (1, 0, 2)).reshape(-1)
    return q[: x.size]


def normalizer_line(low, high, beyond, stats, q_low, q_high, masked=0):
    word = (masked << 71) | (beyond << 70) | (stats.mu << 54) | (stats.k << 49) | (stats.m << 32) | (high << 16) | low
    return f"{word:0{19 if masked else 18}x} {(q_high << 8) | q_low:04x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=41)
    parser.add_argument("--random-tiles", type=int, default=200)
    parser.add_argument("--random-pairs", type=int, default=40000)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # tile gain
    gains = []
    for label, counts in corner_tiles():
        s1, s2 = sums_of(counts)
        gains.append((label, s1, s2))
    gains += random_tiles(args.random_tiles, args.seed)
    with open(os.path.join(args.out, "gain.hex"), "w") as out, \
         open(os.path.join(args.out, "gain_labels.txt"), "w") as labels:
        for label, s1, s2 in gains:
            stats = tile_stats(s1, s2)
            assert s1 < 1 << 31 and s2 < 1 << 47 and stats.m < 1 << 17
            out.write(f"{s1:08x} {s2:012x} {stats.mu:04x} {stats.sigma:04x} {stats.k:02x} {stats.m:05x}\n")
            labels.write(f"{label}: mu {stats.mu} var {stats.var} sigma {stats.sigma} k {stats.k} m {stats.m}\n")

    # tile gain over unmasked groups, with g in the first field
    groups = group_vectors(args.seed, args.random_tiles)
    with open(os.path.join(args.out, "gain_groups.hex"), "w") as out, \
         open(os.path.join(args.out, "gain_groups_labels.txt"), "w") as labels:
        for label, count, s1, s2 in groups:
            stats = tile_stats(s1, s2, count)
            assert s1 < 1 << 31 and s2 < 1 << 47 and stats.m < 1 << 17
            out.write(f"{count:02x} {s1:08x} {s2:012x} {stats.mu:04x} {stats.sigma:04x} {stats.k:02x} "
                      f"{stats.m:05x}\n")
            labels.write(f"{label}: S1 {s1} S2 {s2} mu {stats.mu} var {stats.var} sigma {stats.sigma} "
                         f"k {stats.k} m {stats.m}\n")

    # normalizer, every x against fixed statistics, so every value of x - mu
    # at mu 0 and 65,535 and every clamp edge is reached
    swept = ("constant 0", "constant 65535", "variance 3", "largest variance",
             "mean 1000.99 sigma 20", "mean 65534.99 sigma 0.1")
    sweeps = [tile_stats(*sums_of(counts)) for label, counts in corner_tiles() if label in swept]
    for bit in range(15):
        power = 1 << bit
        sweeps.append(tile_stats(*sums_of(with_variance(power * power))))
        sweeps.append(tile_stats(*sums_of(spread(power, power, 1 + bit * 1000))))
    lines = []
    x = np.arange(0x10000, dtype=np.int64)
    for stats in sweeps:
        q = quantize(x, stats)
        partner = x[::-1]
        qp = quantize(partner, stats)
        for index in range(0, x.size, 2):
            lines.append(normalizer_line(int(x[index]), int(partner[index + 1]), 0, stats,
                                         int(q[index]), int(qp[index + 1])))
    with open(os.path.join(args.out, "norm_held.hex"), "w") as out:
        out.write("\n".join(lines) + "\n")
    held = len(lines)
    lines = []

    # random samples with statistics changing on every word
    raw = uniform64(key(args.seed, 0xB0), 4 * args.random_pairs)
    chosen = []
    for index in range(args.random_pairs):
        mu = int(raw[4 * index]) & 0xFFFF
        sigma = 1 + (int(raw[4 * index + 1]) >> 20) % (1 << (1 + (int(raw[4 * index + 1]) & 15)))
        sigma = min(sigma, 32767)
        stats = tile_stats(mu << 15, (mu * mu + sigma * sigma) << 15)
        assert stats.mu == mu and stats.sigma == sigma
        low = int(raw[4 * index + 2]) & 0xFFFF
        high = int(raw[4 * index + 3]) & 0xFFFF
        # every other sample near mu, where rounding toward minus infinity shows
        if index % 2:
            low = min(0xFFFF, max(0, mu + (low % 64) - 32))
        beyond = int((int(raw[4 * index + 2]) >> 40) % 16 == 0)
        chosen.append((low, high, beyond, stats))
    for first in range(0, len(chosen), 64):
        group = chosen[first : first + 64]
        block = np.zeros((ROWS, HOME * len(group)), np.int64)
        for tile, (low, high, _, _) in enumerate(group):
            block[0, HOME * tile] = low
            block[0, HOME * tile + 1] = high
        q = requantize(block, [stats for *_, stats in group])
        for tile, (low, high, beyond, stats) in enumerate(group):
            q_low, q_high = (Q0, Q0) if beyond else (int(q[0, HOME * tile]), int(q[0, HOME * tile + 1]))
            lines.append(normalizer_line(low, high, beyond, stats, q_low, q_high))

    with open(os.path.join(args.out, "norm_varied.hex"), "w") as out:
        out.write("\n".join(lines) + "\n")
    # masked samples, one flag per lane, placed in groups 0 and 1 of a tile
    # so that the model's mask reaches each lane alone
    masked_lines = []
    flags = uniform64(key(args.seed, 0xB1), len(chosen))
    for first in range(0, len(chosen), 64):
        group = chosen[first : first + 64]
        block = np.zeros((ROWS, HOME * len(group)), np.int64)
        mask = 0
        for tile, (low, high, _, _) in enumerate(group):
            block[0, HOME * tile] = low
            block[0, HOME * tile + GROUP] = high
            mask |= (int(flags[first + tile]) & 3) << (GROUPS_PER_TILE * tile)
        q = requantize(block, [stats for *_, stats in group], mask=mask)
        for tile, (low, high, beyond, stats) in enumerate(group):
            masked = int(flags[first + tile]) & 3
            if beyond:
                q_low, q_high = Q0, Q0
            else:
                q_low, q_high = int(q[0, HOME * tile]), int(q[0, HOME * tile + GROUP])
            masked_lines.append(normalizer_line(low, high, beyond, stats, q_low, q_high, masked))
    with open(os.path.join(args.out, "norm_masked.hex"), "w") as out:
        out.write("\n".join(masked_lines) + "\n")

    print(f"{len(gains)} tile gain vectors, {len(groups)} with g from 0 to 16, {len(sweeps)} normalizer "
          f"sweeps of {held} words, {len(lines)} words with varied statistics, {len(masked_lines)} with "
          f"masked lanes")


if __name__ == "__main__":
    main()
