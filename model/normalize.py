# ============================================================================
# normalize.py
# Tile statistics and 8-bit requantization
# ============================================================================

import math
from dataclasses import dataclass

import numpy as np

from .params import GAIN_G, GROUP, GROUPS_PER_TILE, HOME, Q0, ROWS, tiles


@dataclass(frozen=True)
class TileStats:
    s1: int
    s2: int
    mu: int
    var: int
    sigma: int
    k: int
    m: int
    groups: int = GROUPS_PER_TILE


def tile_stats(s1, s2, groups=GROUPS_PER_TILE):
    """Statistics over n = 2,048 g unmasked samples. The sums are shifted by
    11 and then divided by g, once for mu and twice for var, which gives
    floor(S1 / n) and floor((n S2 - S1^2) / n^2) and, at g = 16, the shifts
    by 15 and 30 of release 1.0."""
    s1 = int(s1)
    s2 = int(s2)
    if groups == 0:
        return TileStats(0, 0, 0, 0, 1, 1, 1 << 16, 0)
    mu = (s1 >> 11) // groups
    var = ((((s2 << 11) * groups - s1 * s1) >> 22) // groups) // groups
    sigma = math.isqrt(var) or 1
    k = sigma.bit_length()
    m = (1 << (15 + k)) // sigma
    return TileStats(s1, s2, mu, var, sigma, k, m, groups)


def channel_mask(mask, channels):
    """True for every channel of a masked group."""
    groups = channels // GROUP
    bits = np.array([mask >> g & 1 for g in range(groups)], bool)
    return np.repeat(bits, GROUP)


def block_stats(block, mask=0):
    """Statistics of every tile of a 32 x N block of 16-bit samples, over
    the samples of unmasked groups."""
    block = np.asarray(block)
    if block.shape[0] != ROWS:
        raise ValueError(f"block has {block.shape[0]} rows, not {ROWS}")
    count = tiles(block.shape[1])
    keep = ~channel_mask(mask, block.shape[1]).reshape(count, HOME)
    x = block.astype(np.int64).reshape(ROWS, count, HOME) * keep[None, :, :]
    s1 = x.sum(axis=(0, 2))
    s2 = (x * x).sum(axis=(0, 2))
    groups = keep.reshape(count, GROUPS_PER_TILE, GROUP)[:, :, 0].sum(axis=1)
    return [tile_stats(s1[t], s2[t], int(groups[t])) for t in range(count)]


def requantize(block, stats, q0=Q0, gain=GAIN_G, mask=0):
    """The normalized block q (32 x N, uint8). Integer arithmetic only, and
    Q0 in every masked channel."""
    block = np.asarray(block)
    channels = block.shape[1]
    x = block.astype(np.int64).reshape(ROWS, len(stats), HOME)
    mu = np.array([s.mu for s in stats], np.int64)[None, :, None]
    m = np.array([s.m for s in stats], np.int64)[None, :, None]
    shift = np.array([s.k + 15 - gain for s in stats], np.int64)[None, :, None]
    q = np.clip(q0 + (((x - mu) * m) >> shift), 0, 255).reshape(ROWS, channels)
    q[:, channel_mask(mask, channels)] = q0
    return q.astype(np.uint8)


def normalize(block, q0=Q0, gain=GAIN_G, mask=0):
    stats = block_stats(block, mask)
    return requantize(block, stats, q0, gain, mask), stats


def padded(q, extra, q0=Q0):
    """q with `extra` channels of Q0 appended, so reads above N see Q0."""
    return np.concatenate([q, np.full((q.shape[0], extra), q0, np.uint8)], axis=1)
