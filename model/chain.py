# ============================================================================
# chain.py
# Block-to-block hit chaining
# ============================================================================

import copy
from typing import NamedTuple

from .params import MAX_DRIFT, ROWS

CHAIN_TABLE   = 1024
BLOCK_MODULUS = 1 << 27


class ChainError(ValueError):
    pass


class Entry(NamedTuple):
    start: int
    drift: int
    power: int
    first_block: int
    first_start: int


def drift_step(drift):
    """R(D), D / 31 rounded to the nearest integer. No D has a half."""
    size = (abs(drift) + (ROWS - 1) // 2) // (ROWS - 1)
    return size if drift >= 0 else -size


def prediction(start, drift):
    return start + drift + drift_step(drift)


REACH = MAX_DRIFT + drift_step(MAX_DRIFT)      # 128, greatest |p(h) - c0|


def follows(block, previous):
    return previous is not None and block == (previous + 1) % BLOCK_MODULUS


def chain_length(block, first_block):
    return (block - first_block) % BLOCK_MODULUS + 1


def rank(entry, start):
    """Sort key of a candidate: least distance to its prediction, then the
    greater power, then the smaller c0."""
    return (abs(start - prediction(entry.start, entry.drift)), -entry.power, entry.start)


def candidate(entry, hit, settings):
    return (abs(hit.drift - entry.drift) <= settings.chain_drift_tol
            and abs(hit.start - prediction(entry.start, entry.drift)) <= settings.chain_chan_tol)


class Matcher:
    """The chain tables of the core. `previous` lists the table of the last
    block that closed with its block record, with that block's number, once
    for each outcome that a case leaves open. It is empty once a gap, a
    reset or a block searched without chaining has emptied the tables."""

    def __init__(self):
        self.previous = []
        self.reads = 0

    def empty(self):
        self.previous = []

    def prior(self, block, settings):
        if not settings.chain_enable:
            return []
        tables = [table if follows(block, number) else [] for number, table in self.previous] or [[]]
        if any(t != tables[0] for t in tables):
            raise ChainError(f"block {block} can chain to more than one table")
        return tables[0]

    def link(self, block, hits, settings):
        """Predecessors of the hits of one block (ascending c0) and the table
        that the block leaves. A window pointer moves forward through the
        previous table, one candidate read at a time."""
        prior = self.prior(block, settings)
        reach = REACH + settings.chain_chan_tol
        low = 0
        links = []
        table = []
        for hit in hits:
            best = None
            while low < len(prior) and prior[low].start < hit.start - reach:
                low += 1
            index = low
            while index < len(prior) and prior[index].start <= hit.start + reach:
                entry = prior[index]
                self.reads += 1
                if candidate(entry, hit, settings) and (best is None or rank(entry, hit.start) < rank(best, hit.start)):
                    best = entry
                index += 1
            links.append(best)
            if settings.chain_enable and len(table) < CHAIN_TABLE:
                first = (best.first_block, best.first_start) if best else (block, hit.start)
                table.append(Entry(hit.start, hit.drift, hit.power, *first))
        overflow = bool(settings.chain_enable) and len(hits) > CHAIN_TABLE
        return links, table, overflow

    def close(self, block, tables):
        """The block record left the core, so the block's table, or one
        table for each settings copy the block may have run with, becomes
        the previous table."""
        self.previous = [(block, table) for table in tables]

    def copy(self):
        return copy.deepcopy(self)


def merge(matchers):
    """One matcher from those of the alternative outcomes of a case."""
    merged = Matcher()
    merged.reads = max(m.reads for m in matchers)
    for m in matchers:
        merged.previous += m.previous or [(None, [])]
    if all(not m.previous for m in matchers):
        merged.previous = []
    return merged
