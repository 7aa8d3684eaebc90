#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Chain matcher stimulus and expected records from the model
# ============================================================================

import argparse
import os
import sys
from types import SimpleNamespace

import numpy as np

root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, root)

from model.chain import BLOCK_MODULUS, CHAIN_TABLE, REACH, Matcher, drift_step    # noqa: E402
from model.chain import prediction                                                # noqa: E402
from model.params import CHANNELS_SHIP, HOME, MAX_DRIFT, Settings                 # noqa: E402
from model.records import GAP_ABORT, block_records, gap_record, to_hex             # noqa: E402
from model.search import Hit                                                      # noqa: E402

CHANNELS    = CHANNELS_SHIP
TILES       = CHANNELS // HOME
POWER_MAX   = (1 << 13) - 1
LAST_BLOCK  = BLOCK_MODULUS - 1

# Cycles a block may take besides one per hit, one per candidate read and one
# per previous-table entry that the window pointer passes: input FIFO, table
# read latency, outcome wait and the output register.
BLOCK_CYCLES = 16


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------
class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.matcher = Matcher()
        self.stimulus = []
        self.expected = []
        self.timed = False
        self.coverage = {"chain": 0, "split": 0, "overflow": 0, "blocks": 0, "hits": 0, "resets": 0}

    # pacing ----------------------------------------------------------------
    def pace(self, gap=20, long_gap=2, ready=80, stall=2, delay=(1, 20)):
        """Input gap and long-gap chances in percent, out_ready high chance in
        percent, chance per mille of a long out_ready stall, and the range of
        the outcome delay in cycles."""
        self.stimulus.append(f"M {gap} {long_gap} {ready} {stall} {delay[0]} {delay[1]}")
        self.timed = False

    def timing(self):
        """Back-to-back input, out_ready held high and outcomes one cycle
        after their record, with every block timed."""
        self.stimulus.append("M 0 0 100 0 1 1")
        self.timed = True

    # records ---------------------------------------------------------------
    def _settings(self, enable, chan_tol, drift_tol, generation):
        return Settings(0, -MAX_DRIFT, MAX_DRIFT, 0, CHANNELS - 1, generation,
                        chain_enable=enable, chain_chan_tol=chan_tol, chain_drift_tol=drift_tol)

    def _send(self, record, enable, chan_tol, drift_tol, outcome=1):
        self.stimulus.append(f"R {to_hex(record)} {enable} {chan_tol} {drift_tol} {outcome}")

    def _expect(self, records):
        self.expected.extend(to_hex(r) for r in records)

    def _passed(self, number, hits, settings):
        """Previous-table entries below the window of the last hit."""
        if not hits:
            return 0
        reach = REACH + settings.chain_chan_tol
        return sum(entry.start < hits[-1].start - reach for entry in self.matcher.prior(number, settings))

    def block(self, number, hits, enable=1, chan_tol=2, drift_tol=2, outcome=1, abort=False, cut=None,
              generation=None):
        """One block in the record order of the core, chained by the model.
        outcome 0 makes the record FIFO report the block record as replaced,
        abort ends the block with a gap record after its hits, and cut sends
        only that many hits ahead of a clear or reset. Returns the link of
        every hit sent, by start channel."""
        hits = sorted(hits, key=lambda h: h.start)
        starts = [h.start for h in hits]
        assert len(set(starts)) == len(starts), f"{self.name}: block {number} repeats a start channel"
        assert all(0 <= h.start < CHANNELS and abs(h.drift) <= MAX_DRIFT and 0 <= h.power <= POWER_MAX
                   for h in hits), f"{self.name}: block {number} has a hit out of range"
        number %= BLOCK_MODULUS
        generation = int(self.rng.integers(256)) if generation is None else generation
        settings = self._settings(enable, chan_tol, drift_tol, generation)
        stats = [SimpleNamespace(mu=int(m)) for m in self.rng.integers(0, 1 << 16, TILES)]
        sent = hits if cut is None else hits[:cut]

        reads = self.matcher.reads
        passed = self._passed(number, sent, settings)
        links, table, overflow = self.matcher.link(number, sent, settings)
        reads = self.matcher.reads - reads
        bound = len(sent) + reads + passed + BLOCK_CYCLES if self.timed else 0
        flags = 1 if overflow else 0
        given = block_records(number, sent, stats, generation)
        out = block_records(number, sent, stats, generation, links, flags)

        self.stimulus.append(f"B {bound}")
        for record in given[:-1]:
            self._send(record, enable, chan_tol, drift_tol)
        if cut is not None:
            self._expect(out[:-1])
        elif abort:
            closing = gap_record(GAP_ABORT, number, 1)
            self._send(closing, enable, chan_tol, drift_tol, 0)
            self._expect(out[:-1] + [closing])
            self.matcher.empty()
        else:
            self._send(given[-1], enable, chan_tol, drift_tol, outcome)
            self._expect(out)
            if outcome:
                self.matcher.close(number, [table])
            else:
                self.matcher.empty()

        linked = [link for link in links if link is not None]
        self.coverage["blocks"] += 1
        self.coverage["hits"] += len(sent)
        self.coverage["chain"] += len(linked)
        self.coverage["split"] += len(linked) - len({(link.start, link.drift) for link in linked})
        self.coverage["overflow"] += flags
        return dict(zip(starts, links))

    def gap(self, cause, first, count=1):
        """A gap record alone. Its settings are random, since a gap record
        empties both tables whatever they say."""
        record = gap_record(cause, first % BLOCK_MODULUS, count)
        self.stimulus.append(f"B {BLOCK_CYCLES if self.timed else 0}")
        self._send(record, int(self.rng.integers(2)), int(self.rng.integers(16)), int(self.rng.integers(16)), 0)
        self._expect([record])
        self.matcher.empty()
        self.coverage["blocks"] += 1

    # control ---------------------------------------------------------------
    def drain(self, idle=20, outcomes=True):
        """Wait until every record so far has left, and its outcome came back
        unless outcomes is false."""
        records = sum(not line.startswith("S ") for line in self.expected)
        self.stimulus.append(f"D {records} {idle} {int(outcomes)}")

    def reset(self, kind="clear", wait=0, cycles=4):
        """A clear or rst asserted wait cycles after the last record was first
        offered, whether or not it was taken. The output before it must be a
        prefix of the records so far, or all of them after a drain."""
        drained = bool(self.stimulus) and self.stimulus[-1].startswith("D ")
        self.stimulus.append(f"{'C' if kind == 'clear' else 'X'} {wait} {cycles}")
        self.expected.append(f"S {'full' if drained else 'prefix'}")
        self.matcher.empty()
        self.coverage["resets"] += 1

    def require(self, count, what):
        """Coverage the testbench must see, counted there: first hits offered
        while an outcome was outstanding (waits), or outcomes given after a
        clear for records sent before it (strays)."""
        self.stimulus.append(f"Q {what} {count}")

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stimulus.txt"), "w") as handle:
            handle.write("\n".join(self.stimulus + ["Z"]) + "\n")
        with open(os.path.join(folder, "expected.txt"), "w") as handle:
            handle.write("\n".join([line if line.startswith("S ") else f"E {line}" for line in self.expected]
                                   + ["S full"]) + "\n")


def check(condition, text):
    if not condition:
        raise SystemExit(f"case does not show what it should: {text}")


def hit(start, drift, power=4000):
    return Hit(int(start), int(drift), int(power))


def clip_drift(drift):
    return int(max(-MAX_DRIFT, min(MAX_DRIFT, drift)))


def noise_hits(rng, count, avoid=(), low=0, high=CHANNELS, spacing=300, power=(0, POWER_MAX + 1)):
    """Random hits at least spacing channels from every channel in avoid."""
    avoid = np.array(sorted(avoid), dtype=np.int64)
    out = {}
    while len(out) < count:
        start = int(rng.integers(low, high))
        if avoid.size and np.min(np.abs(avoid - start)) < spacing:
            continue
        out[start] = hit(start, rng.integers(-MAX_DRIFT, MAX_DRIFT + 1), rng.integers(*power))
    return list(out.values())


def follow(rng, h, chan_tol, drift_tol, power=None):
    """The next hit of a tone: within both tolerances of h."""
    drift = clip_drift(h.drift + rng.integers(-drift_tol, drift_tol + 1))
    start = prediction(h.start, h.drift) + int(rng.integers(-chan_tol, chan_tol + 1))
    return hit(start, drift, rng.integers(5000, POWER_MAX + 1) if power is None else power)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def drift_tones():
    case = Case("drift_tones", 11)
    rng = case.rng
    case.pace(gap=30, ready=70, delay=(1, 40))
    tones = [hit(1000, 124), hit(3000, -124), hit(60000, 57), hit(90000, -57), hit(120000, 16),
             hit(121000, -16), hit(150000, 0), hit(151000, 1), hit(152000, -1), hit(5 * HOME - 40, 31),
             hit(12 * HOME + 10, -47), hit(300, -40), hit(90, -15), hit(CHANNELS - 200, 30),
             hit(200000, 109), hit(220000, -108)]
    names = {t.start: t.start for t in tones}
    longest = 0
    for step in range(8):
        number = 5000 + step
        live = [t for t in tones if 0 <= t.start < CHANNELS]
        noise = noise_hits(rng, 40, [t.start for t in live] + [prediction(t.start, t.drift) for t in live])
        links = case.block(number, live + noise)
        if step:
            for t in live:
                link = links[t.start]
                check(link is not None and link.first_block == 5000 and link.first_start == names[t.start],
                      f"drift_tones: tone at {t.start} in block {number} continues its chain")
            longest = step + 1
        tones = []
        for t in live:
            follower = follow(rng, t, 2, 2)
            names[follower.start] = names[t.start]
            tones.append(follower)
    check(longest >= 4, "drift_tones: chains of four blocks or more")
    return case


TOLERANCE_DRIFTS = [0, 15, 16, -15, -16, 46, 47, -46, -47, 77, 78, -77, -78, 108, 109, -108, -109,
                    124, -124, 1, -1, 31, -31, 62, -93]


def tolerance_edges():
    case = Case("tolerance_edges", 12)
    rng = case.rng
    case.pace(gap=10, ready=90, delay=(1, 5))
    number = 7000
    for chan_tol, drift_tol in [(0, 0), (15, 15), (0, 15), (15, 0), (2, 2), (7, 11)]:
        t, u = chan_tol, drift_tol
        offsets = [(t, 0), (-t, 0), (t + 1, 0), (-t - 1, 0), (0, u), (0, -u), (0, u + 1), (0, -u - 1),
                   (t, u), (-t, -u), (t + 1, -u), (-t, u + 1)]
        predecessors = []
        probes = []
        for k in range(len(TOLERANCE_DRIFTS) * len(offsets)):
            drift = TOLERANCE_DRIFTS[k % len(TOLERANCE_DRIFTS)]
            dc, dd = offsets[k // len(TOLERANCE_DRIFTS)]
            if abs(drift + dd) > MAX_DRIFT:
                dd = -dd
            h = hit(600 * k + 300, drift, rng.integers(0, POWER_MAX + 1))
            probe = hit(prediction(h.start, h.drift) + dc, drift + dd, rng.integers(0, POWER_MAX + 1))
            predecessors.append(h)
            probes.append((probe, h, abs(dc) <= t and abs(dd) <= u))
        case.block(number, predecessors, chan_tol=int(rng.integers(16)), drift_tol=int(rng.integers(16)))
        links = case.block(number + 1, [p for p, _, _ in probes], chan_tol=t, drift_tol=u)
        for probe, h, inside in probes:
            link = links[probe.start]
            check((link is not None) == inside and (link is None or link.start == h.start),
                  f"tolerance ({t}, {u}): probe {probe} of {h}")
        inside = sum(p[2] for p in probes)
        check(0 < inside < len(probes), f"tolerance ({t}, {u}): probes inside and outside")
        number += 2
    return case


def ties():
    """Groups of candidates round one probe each, with the winner named by
    hand. Candidates are given by the offset of their prediction from the
    probe, their D and their power."""
    case = Case("ties", 13)
    case.pace(gap=15, ready=85, delay=(1, 10))
    chan_tol, drift_tol = 5, 4
    groups = [
        ([(0, 0, 100), (1, 0, 8000)], 0, 0),                  # distance over power
        ([(-1, 0, 10), (2, 0, 8191)], 0, 0),
        ([(1, 0, 7), (-2, 0, 9)], 0, 0),
        ([(-2, 0, 500), (2, 0, 600)], 0, 1),                  # equal distance, greater power at larger c0
        ([(-2, 0, 600), (2, 0, 500)], 0, 0),                  # greater power at smaller c0
        ([(-2, 0, 700), (2, 0, 700)], 0, 0),                  # full tie, smaller c0
        ([(3, 10, 900), (3, 9, 900)], 10, 0),                 # one prediction from two drifts
        ([(3, 10, 900), (3, 9, 901)], 10, 1),
        ([(0, -20, 4096), (0, -19, 4095)], -20, 0),          # power bit boundaries
        ([(0, -20, 255), (0, -19, 256)], -20, 1),
        ([(0, 50, 0), (0, 48, 0), (0, 47, 0)], 49, 0),        # power 0, smallest c0 of three
        ([(1, 0, 5), (-1, 0, 5), (1, 3, 4), (2, 0, 8191)], 0, 1),
        ([(0, 7, 8000), (4, 0, 10)], 0, 1),                   # nearest is outside the drift tolerance
        ([(6, 0, 8000), (5, 0, 10)], 0, 1),                   # strongest is outside the channel tolerance
        ([(5, 4, 1), (-5, -4, 1)], 0, 1),                     # both on the edges of both tolerances
        ([(5, 5, 1), (-6, 0, 1)], 0, None),                   # neither qualifies
        ([(0, -124, 3000), (0, -121, 3000)], -123, 1),
        ([(0, 124, 3000), (1, 121, 3001)], 123, 0),
    ]
    previous, probes = [], []
    for index, (candidates, probe_drift, winner) in enumerate(groups):
        base = 1000 + 1200 * index
        made = [hit(base + offset - drift - drift_step(drift), drift, power) for offset, drift, power in candidates]
        check(len({h.start for h in made}) == len(made), f"ties group {index}: distinct starts")
        previous += made
        probes.append((hit(base, probe_drift, 3000), made[winner] if winner is not None else None))

    def named(links):
        for probe, want in probes:
            link = links[probe.start]
            check((link is None) == (want is None) and (link is None or link.start == want.start),
                  f"ties: probe {probe} names {link}, meant {want}")

    case.block(9000, previous)
    named(case.block(9001, [p for p, _ in probes], chan_tol=chan_tol, drift_tol=drift_tol))

    # the same groups with the probe block offered at once behind long outcomes
    case.pace(gap=0, long_gap=0, ready=100, stall=0, delay=(100, 300))
    case.block(9002, previous, enable=0)
    case.block(9003, previous)
    named(case.block(9004, [p for p, _ in probes], chan_tol=chan_tol, drift_tol=drift_tol))
    return case


def splits():
    case = Case("splits", 14)
    rng = case.rng
    case.pace(gap=20, ready=75, delay=(1, 30))
    roots = [hit(5000, 0), hit(9000, 40), hit(20000, -77), hit(40000, 124)]
    case.block(100, roots, chan_tol=15, drift_tol=15)

    # two, three, 31 and two branches, then each branch goes on
    branches = []
    for h, spread in zip(roots, ([-1, 1], [-2, 0, 2], list(range(-15, 16)), [0, 3])):
        p = prediction(h.start, h.drift)
        branches += [hit(p + s, h.drift, rng.integers(1000, 8000)) for s in spread]
    links = case.block(101, branches, chan_tol=15, drift_tol=15)
    count = {}
    for link in links.values():
        check(link is not None and link.first_block == 100, "splits: every branch continues a root")
        count[link.start] = count.get(link.start, 0) + 1
    check(sorted(count.values()) == [2, 2, 3, 31], f"splits: branch counts {sorted(count.values())}")

    followers = [hit(prediction(b.start, b.drift), b.drift, 3000) for b in branches]
    links = case.block(102, followers, chan_tol=0, drift_tol=0)
    check(all(link is not None and link.first_block == 100 for link in links.values()), "splits: branches go on")
    return case


def overflow():
    case = Case("overflow", 15)
    rng = case.rng
    case.pace(gap=10, long_gap=1, ready=85, delay=(1, 50))

    def row(count, low, step=10):
        return [hit(low + step * i, 0, rng.integers(0, POWER_MAX + 1)) for i in range(count)]

    big = row(1100, 0)
    case.block(300, big)
    kept, dropped = big[CHAIN_TABLE - 2 : CHAIN_TABLE], big[CHAIN_TABLE : CHAIN_TABLE + 2]
    links = case.block(301, [hit(h.start, 0, 5000) for h in kept + dropped] + row(1020, 20000))
    check(all(links[h.start] is not None for h in kept), "overflow: the last kept entries are predecessors")
    check(all(links[h.start] is None for h in dropped), "overflow: later hits are not predecessors")

    # exactly 1,024 hits, then 1,025 twice, then 1,100 with chaining off and on
    case.block(302, row(1024, 20000))
    for number in (303, 304):
        hits = row(1025, 20000)
        links = case.block(number, hits)
        check(all(links[h.start] is not None for h in hits[:1024]) and links[hits[1024].start] is None,
              f"overflow: block {number} continues the first 1,024 only")
    case.block(305, row(1100, 50000), enable=0)
    links = case.block(306, row(1100, 50000))
    check(all(link is None for link in links.values()), "overflow: no chain after a block with chaining off")
    check(case.coverage["overflow"] == 4, f"overflow: {case.coverage['overflow']} overflow bits, meant 4")
    return case


def adjacency():
    case = Case("adjacency", 16)
    rng = case.rng
    case.pace(gap=20, ready=80, delay=(1, 30))
    tones = [hit(30000, 60), hit(80000, -5), hit(81000, 124)]

    def run(numbers, meant):
        nonlocal tones
        for number, want in zip(numbers, meant):
            links = case.block(number, tones + noise_hits(rng, 10, [t.start for t in tones]))
            got = [links[t.start] is not None for t in tones]
            check(all(g == want for g in got), f"adjacency: block {number} chained {got}, meant {want}")
            tones = [follow(rng, t, 2, 2) for t in tones]

    run([LAST_BLOCK - 2, LAST_BLOCK - 1, LAST_BLOCK, 0, 1, 2], [False, True, True, True, True, True])
    run([0, 1, 0, 1, 1, 3, 4], [False, True, False, True, False, False, True])
    run([1028, 1029, 1030 + (1 << 20), 1031 + (1 << 20), 1032 + (1 << 20) + (1 << 26), 1033 + (1 << 20) + (1 << 26)],
        [False, True, False, True, False, True])
    run([LAST_BLOCK, 0, (1 << 26) - 1, 1 << 26], [False, True, False, True])
    return case


def closing_outcomes():
    case = Case("closing_outcomes", 17)
    rng = case.rng
    case.pace(gap=0, long_gap=0, ready=90, stall=0, delay=(50, 400))
    tones = [hit(10000 + 5000 * i, int(d)) for i, d in enumerate(rng.integers(-124, 125, 12))]

    def step(number, want, **options):
        nonlocal tones
        links = case.block(number, tones + noise_hits(rng, 20, [t.start for t in tones]), **options)
        got = [links[t.start] is not None for t in tones]
        check(all(g == want for g in got), f"closing_outcomes: block {number} chained {got}, meant {want}")
        tones = [follow(rng, t, 2, 2) for t in tones]

    step(400, False)
    step(401, True, outcome=0)                  # block record replaced in the record FIFO
    step(402, False)
    step(403, True)
    step(404, True, abort=True)                 # hits, then the abort's gap record
    step(405, False)
    step(406, True)
    case.gap(3, 407)                            # gap record, then a restart landing on 407
    step(407, False)
    step(408, True)
    case.block(409, [])                         # no hits, closed as a block record
    step(410, False)
    step(411, True)
    for cause in range(1, 7):
        case.gap(cause, 412, cause)
    step(412, False)
    step(413, True)
    case.gap(6, 414)
    case.gap(6, 415)
    step(414, False)
    step(415, True, outcome=0)
    case.block(416, [], outcome=0)
    step(417, False)
    step(418, True)
    case.require(12, "waits")
    return case


def chaining_off():
    case = Case("chaining_off", 18)
    rng = case.rng
    case.pace(gap=25, ready=70, delay=(1, 60))
    tones = [hit(2000 + 7000 * i, int(d)) for i, d in enumerate(rng.integers(-124, 125, 20))]

    def step(number, want, enable=1, chan_tol=2, drift_tol=2, offset=0, extra=40):
        nonlocal tones
        shown = [hit(t.start + offset, t.drift, t.power) for t in tones]
        links = case.block(number, shown + noise_hits(rng, extra, [t.start for t in shown]),
                           enable=enable, chan_tol=chan_tol, drift_tol=drift_tol)
        got = [links[s.start] is not None for s in shown]
        check(all(g == want for g in got), f"chaining_off: block {number} chained {got}, meant {want}")
        if not enable:
            check(all(link is None for link in links.values()), "chaining_off: no link with chaining off")
        tones = [follow(rng, t, 0, 0) for t in tones]

    step(500, False, enable=0)
    step(501, False, enable=0)
    step(502, False)                            # commit turned chaining on
    step(503, True)
    step(504, False, enable=0)                  # and off again
    step(505, False)
    step(506, True, chan_tol=15, drift_tol=15)
    step(507, False, chan_tol=0, drift_tol=0, offset=1)
    step(508, True, chan_tol=1, drift_tol=0, offset=2)
    step(509, False, chan_tol=1, drift_tol=15, offset=0)
    step(510, True, chan_tol=15, drift_tol=0, offset=-15)
    step(511, False, enable=0, extra=1100)      # no overflow bit with chaining off
    step(512, False, extra=1100)
    step(513, True)
    return case


def clear_reset():
    case = Case("clear_reset", 19)
    rng = case.rng
    tones = [hit(3000 + 9000 * i, int(d)) for i, d in enumerate(rng.integers(-124, 125, 16))]

    def hits_of(count=30):
        return tones + noise_hits(rng, count, [t.start for t in tones])

    def advance():
        nonlocal tones
        tones = [follow(rng, t, 2, 2) for t in tones]

    def unchained(links, what):
        check(all(link is None for link in links.values()), f"clear_reset: no chain {what}")

    number = 600
    for kind in ("clear", "rst"):
        case.pace(gap=20, ready=80, delay=(1, 30))

        # between blocks, after the outcome came back
        case.block(number, hits_of())
        advance()
        case.block(number + 1, hits_of())
        case.drain()
        case.reset(kind, wait=3, cycles=4)
        advance()
        unchained(case.block(number + 2, hits_of()), f"after a {kind} between blocks")
        advance()
        case.block(number + 3, hits_of())
        advance()

        # in the middle of a block, then the same block again
        for wait, cycles in ((0, 1 if kind == "clear" else 3), (5, 4), (40, 20)):
            for cut in (1, 20):
                case.block(number + 4, hits_of(), cut=cut)
                case.reset(kind, wait=wait, cycles=cycles)
                unchained(case.block(number + 4, hits_of()), f"after a {kind} in a block")
                advance()
                case.block(number + 5, hits_of())
                advance()
                number += 2

        # with records held by out_ready low
        case.pace(gap=0, long_gap=0, ready=5, stall=0, delay=(1, 5))
        case.block(number + 4, hits_of(200), cut=150)
        case.reset(kind, wait=100, cycles=50)
        case.pace(gap=20, ready=80, delay=(1, 30))
        case.block(number + 4, hits_of())
        advance()

        # while the first hit waits for an outcome
        case.pace(gap=0, long_gap=0, ready=100, stall=0, delay=(300, 300))
        case.block(number + 5, hits_of())
        advance()
        case.block(number + 6, hits_of(), cut=3)
        case.reset(kind, wait=30, cycles=6)
        case.pace(gap=20, ready=80, delay=(1, 30))
        unchained(case.block(number + 6, hits_of()), f"after a {kind} during an outcome wait")
        advance()
        case.block(number + 7, hits_of())
        advance()
        number += 100

    # outcomes of records sent before a clear that arrive after it, or during it
    for delay, cycles, closings in (((150, 250), 4, 1), ((5, 10), 60, 1), ((150, 250), 200, 3)):
        case.pace(gap=0, long_gap=0, ready=100, stall=0, delay=delay)
        case.block(number, hits_of())
        advance()
        if closings == 3:
            case.gap(6, number + 1)
            case.block(number + 2, [])
            number += 2
        case.drain(idle=0, outcomes=False)
        case.reset("clear", wait=0, cycles=cycles)
        unchained(case.block(number + 1, hits_of()), "after a clear with outcomes still to come")
        advance()
        case.block(number + 2, hits_of())
        advance()
        number += 10
    case.require(2, "waits")
    case.require(5, "strays")
    return case


def input_gaps():
    """Every record after a gap of 20 to 300 cycles, so the unit runs empty
    between hits."""
    case = Case("input_gaps", 23)
    rng = case.rng
    case.pace(gap=0, long_gap=100, ready=100, stall=0, delay=(1, 30))
    tones = [hit(1000 + 6000 * i, int(d)) for i, d in enumerate(rng.integers(-124, 125, 10))]
    for step in range(5):
        links = case.block(1200 + step, tones + noise_hits(rng, 6, [t.start for t in tones]))
        got = [links[t.start] is not None for t in tones]
        check(all(g == (step > 0) for g in got), f"input_gaps: block {1200 + step} chained {got}")
        tones = [follow(rng, t, 2, 2) for t in tones]
        if step == 2:
            case.pace(gap=0, long_gap=60, ready=40, stall=0, delay=(1, 30))
    return case


def random_soak(seed):
    case = Case(f"random_soak_{seed}", 200 + seed)
    rng = case.rng
    tracks = [hit(rng.integers(0, CHANNELS), rng.integers(-124, 125)) for _ in range(40)]
    number = int(rng.integers(0, BLOCK_MODULUS))
    paces = [dict(gap=20, ready=80, delay=(1, 30)), dict(gap=60, long_gap=5, ready=95, delay=(1, 3)),
             dict(gap=0, long_gap=0, ready=25, stall=5, delay=(1, 100)),
             dict(gap=5, long_gap=0, ready=100, stall=0, delay=(80, 300))]
    for index in range(70):
        if index % 10 == 0:
            case.pace(**paces[int(rng.integers(len(paces)))])

        # numbers mostly follow, with skips, restarts and repeats
        roll = rng.random()
        if roll < 0.05:
            number += int(rng.integers(2, 5))
        elif roll < 0.08:
            number = int(rng.integers(0, BLOCK_MODULUS))
        elif roll >= 0.10:
            number += 1
        if rng.random() < 0.05:
            case.gap(int(rng.integers(1, 7)), number, int(rng.integers(1, 4)))
            continue

        # tracks that go on, and noise crowded round them with tied powers
        hits = {}
        for t in tracks:
            if 0 <= t.start < CHANNELS:
                hits[t.start] = hit(t.start, t.drift, rng.choice([1000, 1001, POWER_MAX, int(rng.integers(0, 8192))]))
            for _ in range(int(rng.integers(0, 4))):
                start = t.start + int(rng.integers(-140, 141))
                drift = t.drift + int(rng.integers(-16, 17)) if abs(t.drift) < 100 else t.drift
                if 0 <= start < CHANNELS:
                    hits[start] = hit(start, drift, rng.choice([1000, 1001, int(rng.integers(0, 8192))]))
        if rng.random() < 0.05:
            low = int(rng.integers(0, CHANNELS - 20000))
            for start in range(low, low + 1100 * 7, 7):
                hits.setdefault(start, hit(start, rng.integers(-124, 125), rng.integers(0, 8192)))

        tolerances = [0, 1, 2, 14, 15, int(rng.integers(16))]
        settings = dict(enable=int(rng.random() < 0.85), chan_tol=int(rng.choice(tolerances)),
                        drift_tol=int(rng.choice(tolerances)))
        roll = rng.random()
        if roll < 0.04:
            case.block(number, list(hits.values()), cut=int(rng.integers(0, len(hits) + 1)), **settings)
            case.reset(str(rng.choice(["clear", "rst"])), wait=int(rng.integers(0, 60)),
                       cycles=int(rng.integers(3, 30)))
        elif roll < 0.10:
            case.block(number, list(hits.values()), abort=True, **settings)
        else:
            case.block(number, list(hits.values()), outcome=int(rng.random() < 0.9), **settings)
        tracks = [follow(rng, t, 2, 2, power=0) if rng.random() < 0.95
                  else hit(rng.integers(0, CHANNELS), rng.integers(-124, 125)) for t in tracks]
    return case


def cycle_bound():
    case = Case("cycle_bound", 22)
    rng = case.rng
    case.timing()
    base = 20000
    case.block(800, [hit(base + i, 0, rng.integers(0, 8192)) for i in range(1024)], chan_tol=15, drift_tol=15)
    links = case.block(801, [hit(base - 138 + i, 0, rng.integers(0, 8192)) for i in range(1300)],
                       chan_tol=15, drift_tol=15)
    check(sum(link is not None for link in links.values()) > 1000, "cycle_bound: dense block chains")
    case.block(802, [hit(100000 + 50 * i, rng.integers(-124, 125)) for i in range(300)], chan_tol=15, drift_tol=15)
    case.block(803, [hit(100000 + 50 * i + int(rng.integers(-3, 4)), rng.integers(-124, 125)) for i in range(300)],
               chan_tol=15, drift_tol=15)
    case.block(804, [hit(2 * i, rng.integers(-124, 125)) for i in range(2000)], enable=0)
    case.gap(5, 805)
    case.block(806, [])
    case.block(807, [hit(base + 3 * i, int(rng.integers(-124, 125)), 100) for i in range(1024)],
               chan_tol=15, drift_tol=15)
    case.block(808, [hit(base + 3 * i + 1, int(rng.integers(-124, 125)), 100) for i in range(1024)],
               chan_tol=15, drift_tol=15)
    return case


CASES = {
    "drift_tones": drift_tones,
    "tolerance_edges": tolerance_edges,
    "ties": ties,
    "splits": splits,
    "overflow": overflow,
    "adjacency": adjacency,
    "closing_outcomes": closing_outcomes,
    "chaining_off": chaining_off,
    "clear_reset": clear_reset,
    "input_gaps": input_gaps,
    "random_soak_1": lambda: random_soak(1),
    "random_soak_2": lambda: random_soak(2),
    "cycle_bound": cycle_bound,
}


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    unknown = set(args.names) - set(CASES)
    if unknown:
        raise SystemExit(f"unknown cases {sorted(unknown)}")
    for name in args.names or CASES:
        case = CASES[name]()
        case.write(os.path.join(args.out, name))
        records = sum(not line.startswith("S ") for line in case.expected)
        cover = ", ".join(f"{count} {what}" for what, count in case.coverage.items())
        print(f"{name}: {records} records, {cover}")


if __name__ == "__main__":
    main()
