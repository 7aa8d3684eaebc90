# ============================================================================
# signals.py
# Deterministic noise rows and drifting tones
# ============================================================================

import math
from functools import lru_cache

import numpy as np

from .params import ROWS
from .taylor import path_bins

MASK64 = (1 << 64) - 1
GOLDEN = 0x9E3779B97F4A7C15
TABLE_BITS = 16

NOISE_MEAN  = 2000
NOISE_TERMS = 4


# ----------------------------------------------------------------------------
# Random numbers
# ----------------------------------------------------------------------------
def mix(value):
    value = (value + GOLDEN) & MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


def key(*parts):
    value = 0
    for part in parts:
        value = mix(value ^ (int(part) & MASK64))
    return value


def uniform64(base, count):
    """splitmix64 stream, identical on every platform."""
    with np.errstate(over="ignore"):
        z = np.uint64(base) + np.uint64(GOLDEN) * np.arange(1, count + 1, dtype=np.uint64)
        z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
        z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
        return z ^ (z >> np.uint64(31))


@lru_cache(maxsize=None)
def exponential_table():
    """Inverse CDF of the unit exponential at (i + 0.5) / 2^16, scaled by 2^16.
    It is the only floating-point step, and it rounds once to integers."""
    size = 1 << TABLE_BITS
    table = np.array([round(-math.log((i + 0.5) / size) * size) for i in range(size)], np.int64)
    table.setflags(write=False)
    return table


# ----------------------------------------------------------------------------
# Noise and tones
# ----------------------------------------------------------------------------
def noise(base, shape, mean=NOISE_MEAN, terms=NOISE_TERMS):
    """Mean of `terms` exponential samples of the given mean, as 16-bit
    integers (a chi-square law with 2 terms degrees of freedom, sigma =
    mean / sqrt(terms))."""
    count = int(np.prod(shape))
    draws = uniform64(base, count * terms) >> np.uint64(64 - TABLE_BITS)
    total = exponential_table()[draws.astype(np.int64)].reshape(count, terms).sum(axis=1)
    values = (total * mean) // (terms << TABLE_BITS)
    return np.clip(values, 0, 0xFFFF).reshape(shape)


def tone_bins(start, drift, shape="path"):
    """Bins of a tone in rows 0 to 31: the model's own path, or the nearest
    channel to a straight line (half away from zero)."""
    if shape == "path":
        return path_bins(start, drift)
    rows = np.arange(ROWS)
    size = (2 * abs(drift) * rows + ROWS - 1) // (2 * (ROWS - 1))
    return start + np.sign(drift) * size


def carrier_bin(start, drift, row):
    """Channel of a carrier that drifts by D channels every 31 rows, in row
    `row` counted from row 0 of block 0 (nearest channel, half away from
    zero). Within one block it is a linear tone of drift D."""
    size = (2 * abs(drift) * row + ROWS - 1) // (2 * (ROWS - 1))
    return start + (size if drift >= 0 else -size)


def add_tone(block, start, drift, amplitude, shape="path", rows=None):
    """Add a tone to a (32, N) int64 block in place. `rows` restricts it to
    some block rows (default all)."""
    bins = tone_bins(start, drift, shape)
    for r in range(ROWS) if rows is None else rows:
        if 0 <= bins[r] < block.shape[1]:
            block[r, bins[r]] += amplitude
    return block


def clip16(block):
    return np.clip(block, 0, 0xFFFF).astype(np.uint16)
