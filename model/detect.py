# ============================================================================
# detect.py
# Detection efficiency and false-hit study
# ============================================================================

import time
from concurrent.futures import ProcessPoolExecutor
from dataclasses import replace

import numpy as np

from .chain import Matcher
from .normalize import normalize
from .params import GAIN_G, GROUP, MAX_DRIFT, Q0, ROWS, THRESHOLD_RESET, Settings
from .search import tree_hits
from .signals import NOISE_MEAN, NOISE_TERMS, add_tone, carrier_bin, clip16, key, noise

SIGMA = NOISE_MEAN // 2          # mean of four exponentials: sigma = mean / 2
TONE_SPACING = 512
TONE_FIRST = 200
START_TOLERANCE = 1
DRIFT_TOLERANCE = 2


def tone_starts(channels, seed, block):
    jitter = int(key(seed, block, 0x70E) % 64)
    starts = range(TONE_FIRST + jitter, channels - MAX_DRIFT - 8, TONE_SPACING)
    return list(starts)


def efficiency(snr_percent, drift, blocks, channels, seed, settings, q0, gain, shape):
    """Fraction of tones found: a hit within one channel of the tone's start
    and two of its drift."""
    amplitude = snr_percent * SIGMA // 100
    found = total = 0
    for block in range(blocks):
        data = noise(key(seed, snr_percent, drift + 1000, block), (32, channels))
        starts = tone_starts(channels, seed, block)
        for start in starts:
            add_tone(data, start, drift, amplitude, shape)
        q, _ = normalize(clip16(data), q0, gain)
        hits = tree_hits(q, settings, q0=q0)
        near = {}
        for h in hits:
            near.setdefault(h.start, []).append(h.drift)
        for start in starts:
            total += 1
            found += any(abs(d - drift) <= DRIFT_TOLERANCE
                         for c in range(start - START_TOLERANCE, start + START_TOLERANCE + 1)
                         for d in near.get(c, []))
    return found, total


def false_hits(first, last, channels, seed, thresholds, q0, gain):
    """Hit counts on pure noise for each threshold, from the best path power
    of every start channel (a hit at threshold T exists exactly when that
    power is at least T)."""
    counts = np.zeros(len(thresholds), np.int64)
    peak = []
    base = replace(Settings.reset(channels), threshold=0)
    for block in range(first, last):
        q, _ = normalize(clip16(noise(key(seed, 0xFA15E, block), (32, channels))), q0, gain)
        power = np.array([h.power for h in tree_hits(q, base, q0=q0)])
        peak.append(int(power.max()))
        counts += [(power >= t).sum() for t in thresholds]
    return counts, peak


# ----------------------------------------------------------------------------
# Mask
# ----------------------------------------------------------------------------
MASK_TILE      = 1
MASK_CARRIER   = 1300
MASK_TONES     = (1480, 1620, 1760, 1900)
MASK_NEAR      = MAX_DRIFT + 32
MASK_CONDITIONS = ("clean", "unmasked", "masked")


def mask_cell(condition, snr_percent, drift, blocks, channels, seed, settings, interference, q0, gain, shape):
    """Tones of one tile found, with a strong carrier at D = 0 in group 20 of
    that tile absent, present, or present and masked. Also the hits that
    start near the carrier and the tile's sigma."""
    amplitude = snr_percent * SIGMA // 100
    mask = 1 << (MASK_CARRIER // GROUP) if condition == "masked" else 0
    settings = replace(settings, mask=mask)
    found = near = sigma = 0
    for block in range(blocks):
        data = noise(key(seed, snr_percent, drift + 1000, block, 0x3A5C), (ROWS, channels))
        for start in MASK_TONES:
            add_tone(data, start, drift, amplitude, shape)
        if condition != "clean":
            add_tone(data, MASK_CARRIER, 0, interference, shape)
        q, stats = normalize(clip16(data), q0, gain, mask)
        sigma += stats[MASK_TILE].sigma
        hits = tree_hits(q, settings, q0=q0)
        for start in MASK_TONES:
            found += any(abs(h.start - start) <= START_TOLERANCE and abs(h.drift - drift) <= DRIFT_TOLERANCE
                         for h in hits)
        near += sum(abs(h.start - MASK_CARRIER) <= MASK_NEAR for h in hits)
    return found, blocks * len(MASK_TONES), near, sigma / blocks


def mask_study(args, pool, settings):
    snrs = [int(round(float(v) * 100)) for v in args.snr.split(",")]
    cells = {(c, s): pool.submit(mask_cell, c, s, args.mask_drift, args.blocks, args.channels, args.seed,
                                 settings, args.interference, args.q0, args.gain, args.shape)
             for c in MASK_CONDITIONS for s in snrs}
    rows = []
    for condition in MASK_CONDITIONS:
        results = [cells[condition, s].result() for s in snrs]
        near = sum(r[2] for r in results) / (len(snrs) * args.blocks)
        sigma = sum(r[3] for r in results) / len(snrs)
        rows.append([condition, f"{sigma:.0f}", f"{near:.1f}"] + [f"{100 * r[0] / r[1]:.0f}" for r in results])
    print(f"carrier of {args.interference} counts at channel {MASK_CARRIER}, D = 0, group {MASK_CARRIER // GROUP}; "
          f"tones at {', '.join(map(str, MASK_TONES))}, D = {args.mask_drift}, "
          f"{len(MASK_TONES) * args.blocks} tones per cell")
    print(table(rows, ["Carrier", "Tile sigma", "Hits near carrier"] + [f"{s / 100:g}" for s in snrs]))


# ----------------------------------------------------------------------------
# Chaining
# ----------------------------------------------------------------------------
CHAIN_SPACING = 512
CHAIN_EDGE    = 200


def carrier_starts(channels, drift, blocks, seed, run):
    """Carriers that stay inside the band for the whole run."""
    travel = blocks * (abs(drift) + 4) + CHAIN_EDGE
    jitter = int(key(seed, run, 0xC4A1) % 64)
    starts = range(CHAIN_EDGE + jitter, channels - travel, CHAIN_SPACING)
    return [s if drift >= 0 else channels - 1 - s for s in starts]


def carrier_hits(hits, start, drift):
    return [h for h in hits if abs(h.start - start) <= START_TOLERANCE and abs(h.drift - drift) <= DRIFT_TOLERANCE]


def chain_cell(snr_percent, drift, blocks, runs, channels, seed, settings, tolerances, q0, gain):
    """Links between the hits of long carriers in consecutive blocks, for
    each pair of tolerances. A block pair is linked when a hit of the
    carrier (within one channel of its start and two of its drift) names a
    hit of the carrier in the block before as its predecessor. Also the
    blocks in which the carrier was found."""
    amplitude = snr_percent * SIGMA // 100
    linked = [0] * len(tolerances)
    pairs = found = 0
    for run in range(runs):
        starts = carrier_starts(channels, drift, blocks, seed, run)
        matchers = [Matcher() for _ in tolerances]
        before = [[] for _ in starts]
        for block in range(blocks):
            data = noise(key(seed, snr_percent, drift + 1000, run, block, 0xC4A1), (ROWS, channels))
            for start in starts:
                for r in range(ROWS):
                    data[r, carrier_bin(start, drift, ROWS * block + r)] += amplitude
            q, _ = normalize(clip16(data), q0, gain)
            hits = tree_hits(q, settings, q0=q0)
            now = [carrier_hits(hits, carrier_bin(start, drift, ROWS * block), drift) for start in starts]
            found += sum(bool(h) for h in now)
            for index, (matcher, (chan_tol, drift_tol)) in enumerate(zip(matchers, tolerances)):
                chained = replace(settings, chain_enable=1, chain_chan_tol=chan_tol, chain_drift_tol=drift_tol)
                links, table, _ = matcher.link(block, hits, chained)
                matcher.close(block, [table])
                if block == 0:
                    continue
                link_of = dict(zip(hits, links))
                for near, earlier in zip(now, before):
                    earlier = {h.start for h in earlier}
                    linked[index] += any(link_of[h] is not None and link_of[h].start in earlier for h in near)
            if block:
                pairs += len(starts)
            before = now
    return linked, pairs, found, runs * blocks * len(starts)


def chain_study(args, pool, settings):
    snrs = [int(round(float(v) * 100)) for v in args.snr.split(",")]
    drifts = [int(v) for v in args.drift.split(",")]
    tolerances = [tuple(int(x) for x in pair.split(":")) for pair in args.tolerances.split(",")]
    cells = {(d, s): pool.submit(chain_cell, s, d, args.blocks, args.runs, args.channels, args.seed,
                                 settings, tolerances, args.q0, args.gain)
             for d in drifts for s in snrs}
    rows = []
    for drift in drifts:
        results = [cells[drift, s].result() for s in snrs]
        cell = lambda r, i: f"{100 * r[0][i] / r[1]:.0f}" if r[1] else "-"
        for index, (chan_tol, drift_tol) in enumerate(tolerances):
            rows.append([str(drift), f"{chan_tol}, {drift_tol}"] + [cell(r, index) for r in results])
        rows.append([str(drift), "found"] + [f"{100 * r[2] / r[3]:.0f}" for r in results])
    pairs = cells[drifts[0], snrs[0]].result()[1]
    print(f"carriers over {args.blocks} blocks, {args.runs} runs, about {pairs} block pairs per cell "
          f"at D = {drifts[0]}; rows give the block pairs linked in percent for chain_chan_tol, "
          f"chain_drift_tol, and the blocks in which the carrier was found")
    print(table(rows, ["D", "Tolerances"] + [f"{s / 100:g}" for s in snrs]))


def table(rows, header):
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    line = lambda r: "  ".join(str(v).ljust(w) for v, w in zip(r, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(r) for r in rows] + [rule])


def main(args):
    began = time.perf_counter()
    settings = replace(Settings.reset(args.channels), threshold=args.threshold)
    print(f"channels {args.channels}, Q0 {args.q0}, G {args.gain}, threshold {args.threshold}, "
          f"noise mean of {NOISE_TERMS} exponentials (mean {NOISE_MEAN}, sigma {SIGMA}), "
          f"tone shape {args.shape}, seed {args.seed}")

    pool = ProcessPoolExecutor(max_workers=args.jobs)
    if args.mode == "mask":
        mask_study(args, pool, settings)
    elif args.mode == "chain":
        chain_study(args, pool, settings)
    elif args.mode == "efficiency":
        snrs = [int(round(float(v) * 100)) for v in args.snr.split(",")]
        drifts = [int(v) for v in args.drift.split(",")]
        cells = {(d, s): pool.submit(efficiency, s, d, args.blocks, args.channels, args.seed,
                                     settings, args.q0, args.gain, args.shape)
                 for d in drifts for s in snrs}
        rows = []
        for drift in drifts:
            row = [str(drift)]
            for snr in snrs:
                found, total = cells[drift, snr].result()
                row.append(f"{100 * found / total:.0f}")
            rows.append(row)
        per_cell = len(tone_starts(args.channels, args.seed, 0)) * args.blocks
        print(f"efficiency in percent, about {per_cell} tones per cell")
        print(table(rows, ["D"] + [f"{s / 100:g}" for s in snrs]))
    else:
        thresholds = [int(v) for v in args.thresholds.split(",")]
        step = -(-args.blocks // args.jobs)
        parts = [pool.submit(false_hits, b, min(b + step, args.blocks), args.channels, args.seed,
                             thresholds, args.q0, args.gain) for b in range(0, args.blocks, step)]
        counts = sum(p.result()[0] for p in parts)
        peak = [v for p in parts for v in p.result()[1]]
        full = args.blocks * args.channels / 262144
        rows = [[str(t), str(int(c)), f"{c / full:.3g}"] for t, c in zip(thresholds, counts)]
        print(f"{args.blocks} noise blocks of {args.channels} channels, {full:g} full blocks")
        print(f"greatest best-path power per block: mean {np.mean(peak):.0f}, max {max(peak)}")
        print(table(rows, ["Threshold", "Hits", "Hits per 262,144-channel block"]))
    pool.shutdown()
    print(f"{time.perf_counter() - began:.0f} s")
    return 0


def register(commands, run):
    study = commands.add_parser("detect", help="detection efficiency and false-hit rate")
    study.add_argument("mode", choices=("efficiency", "false", "mask", "chain"))
    study.add_argument("--channels", type=int, default=4096)
    study.add_argument("--blocks", type=int, default=8)
    study.add_argument("--seed", type=int, default=1)
    study.add_argument("--q0", type=int, default=Q0)
    study.add_argument("--gain", type=int, default=GAIN_G)
    study.add_argument("--threshold", type=int, default=THRESHOLD_RESET)
    study.add_argument("--jobs", type=int, default=1, help="worker processes")
    study.add_argument("--snr", default="0.75,1,1.25,1.5,1.75,2,3")
    study.add_argument("--drift", default="0,1,-1,3,-3,10,-10,20,-20,45,-45,77,-77,100,-100,110,-110,124,-124")
    study.add_argument("--thresholds", default="1900,2000,2100,2200,2300")
    study.add_argument("--shape", choices=("linear", "path"), default="linear")
    study.add_argument("--interference", type=int, default=40000, help="mask: carrier amplitude in counts")
    study.add_argument("--mask-drift", dest="mask_drift", type=int, default=10, help="mask: drift of the tones")
    study.add_argument("--runs", type=int, default=4, help="chain: runs of --blocks blocks per cell")
    study.add_argument("--tolerances", default="1:1,3:2,5:3", help="chain: chan_tol:drift_tol,...")
    study.set_defaults(run=run)
