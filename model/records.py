# ============================================================================
# records.py
# Hit, gap and block records as 16-byte values
# ============================================================================

from .params import HOME

REC_HIT   = 0x01
REC_GAP   = 0x02
REC_BLOCK = 0x03
REC_CHAIN = 0x04

BLOCK_CHAIN_OVERFLOW = 0x01

GAP_CRC      = 1
GAP_MISSING  = 2
GAP_SEQUENCE = 3
GAP_LINK     = 4
GAP_ABORT    = 5
GAP_RESET    = 6
GAP_ETH_LINK = 7


def _pack(*fields):
    """Fields as (value, bits), most significant first, into 128 bits."""
    value = 0
    width = 0
    for field, bits in fields:
        value = (value << bits) | (int(field) & ((1 << bits) - 1))
        width += bits
    assert width == 128
    return value


def hit_record(drift, power, block, channel, mu, generation):
    return _pack((REC_HIT, 8), (drift, 8), (power, 16), (block, 32), (channel, 32),
                 (mu, 16), (generation, 8), (0, 8))


def gap_record(cause, block, count):
    return _pack((REC_GAP, 8), (cause, 8), (0, 16), (block, 32), (count, 32), (0, 32))


def block_record(block, hits, generation, flags=0):
    return _pack((REC_BLOCK, 8), (flags, 8), (0, 16), (block, 32), (hits, 32), (0, 16),
                 (generation, 8), (0, 8))


def chain_record(drift, first_block, start, first_start):
    """Link of the hit before it: the predecessor's D and c0, and the first
    block and first c0 of the chain."""
    return _pack((REC_CHAIN, 8), (drift, 8), (0, 16), (first_block, 32), (start, 32),
                 (first_start, 32))


def block_records(block, hits, stats, generation, links=None, flags=0):
    """Hits in ascending start channel, each followed by its chain record
    when it has a predecessor, then the block record."""
    hits = sorted(hits)
    links = links or [None] * len(hits)
    out = []
    for h, link in zip(hits, links):
        out.append(hit_record(h.drift, h.power, block, h.start, stats[h.start // HOME].mu, generation))
        if link is not None:
            out.append(chain_record(link.drift, link.first_block, link.start, link.first_start))
    out.append(block_record(block, len(hits), generation, flags))
    return out


def to_hex(record):
    return f"{record:032x}"


def to_bytes(record):
    return record.to_bytes(16, "big")


def decode(record):
    if isinstance(record, str):
        record = int(record, 16)
    raw = to_bytes(record)
    kind = raw[0]
    word = lambda a: int.from_bytes(raw[a : a + 4], "big")
    if kind == REC_HIT:
        drift = raw[1] - 256 if raw[1] & 0x80 else raw[1]
        return {"type": "hit", "drift": drift, "power": int.from_bytes(raw[2:4], "big"),
                "block": word(4), "start": word(8), "mu": int.from_bytes(raw[12:14], "big"),
                "generation": raw[14]}
    if kind == REC_GAP:
        return {"type": "gap", "cause": raw[1], "block": word(4), "count": word(8)}
    if kind == REC_BLOCK:
        return {"type": "block", "block": word(4), "hits": word(8), "generation": raw[14],
                "overflow": raw[1] & BLOCK_CHAIN_OVERFLOW}
    if kind == REC_CHAIN:
        drift = raw[1] - 256 if raw[1] & 0x80 else raw[1]
        return {"type": "chain", "drift": drift, "first_block": word(4), "start": word(8),
                "first_start": word(12)}
    raise ValueError(f"unknown record type {kind:#04x}")
