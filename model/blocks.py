# ============================================================================
# blocks.py
# Test blocks and the search of one block
# ============================================================================

import numpy as np

from .normalize import normalize
from .params import Q0, ROWS
from .records import BLOCK_CHAIN_OVERFLOW, block_records
from .search import brute_hits, tree_hits
from .signals import add_tone, clip16, key, noise, uniform64


def noise_block(seed, channels, block=0):
    return noise(key(seed, block), (ROWS, channels))


def tone_block(seed, channels, tones, block=0, shape="path"):
    """Noise plus tones given as (start, drift, amplitude) in sample counts."""
    data = noise_block(seed, channels, block)
    for start, drift, amplitude in tones:
        add_tone(data, start, drift, amplitude, shape)
    return clip16(data)


def random_q(seed, channels):
    """Uniform 8-bit normalized samples, for tree and hit-finder stress."""
    values = uniform64(key(seed, 0xA11), ROWS * channels) >> np.uint64(56)
    return values.astype(np.uint8).reshape(ROWS, channels)


def block_hits(samples, settings, method="tree", q0=Q0):
    q, stats = normalize(samples, q0=q0, mask=settings.mask)
    hits = tree_hits(q, settings, q0=q0) if method == "tree" else brute_hits(q, settings, q0=q0)
    return hits, stats


def search_block(samples, settings, block, method="tree", q0=Q0, matcher=None):
    """Records of one block searched in full. With a matcher the hits are
    chained to its previous table, and the block's own table is returned
    for the matcher to keep once the block record has left."""
    hits, stats = block_hits(samples, settings, method, q0)
    if matcher is None:
        return block_records(block, hits, stats, settings.generation)
    links, table, overflow = matcher.link(block, hits, settings)
    flags = BLOCK_CHAIN_OVERFLOW if overflow else 0
    return block_records(block, hits, stats, settings.generation, links, flags), table
