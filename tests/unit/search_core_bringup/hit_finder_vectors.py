#!/usr/bin/env python3
# ============================================================================
# hit_finder_vectors.py
# Engine-output stimulus and expected hits for hit_finder
# ============================================================================
"""Writes stim.txt and expected.txt for tb_hit_finder.sv.

The expected hits come from a per-start-channel brute force over the engine
output table, checked against the model's tree search on every whole block.
The columns follow the shear reader's order, each column of a pass once.
With --repeats, positive passes also repeat a column (same index, new sums)
zero to three columns later. That breaks the hit finder's input contract,
and the testbench must flag every such repeat.
"""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.params import HOME, MAX_DRIFT, PASS_COLUMNS, PASSES, ROWS, Settings  # noqa: E402
from model.records import hit_record  # noqa: E402
from model.search import tree_hits  # noqa: E402

SPAN = ROWS - 1


# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------
def random_settings(rng, channels, generation, wide):
    if wide:
        return Settings(int(rng.integers(0, 40)), -MAX_DRIFT, MAX_DRIFT, 0, channels - 1, generation)
    drift_min = int(rng.integers(-MAX_DRIFT, 20))
    drift_max = int(rng.integers(drift_min, MAX_DRIFT + 1))
    chan_lo = int(rng.integers(0, channels // 4))
    chan_hi = int(rng.integers(channels // 2, channels))
    return Settings(int(rng.integers(0, 40)), drift_min, drift_max, chan_lo, chan_hi, generation)


def block_sums(rng, tiles, narrow):
    """Engine output (8, T, 32, 1055). A narrow range gives many ties."""
    if narrow:
        sums = rng.integers(0, 6, size=(PASSES, tiles, ROWS, PASS_COLUMNS)) * 8
    else:
        sums = rng.integers(0, 8192, size=(PASSES, tiles, ROWS, PASS_COLUMNS))
    return sums.astype(np.int64)


def repeats(rng, tiles, rate):
    """Extra positive columns: {(tile, pass, L): [sums, ...]} and where each
    goes in the stream (after column L + gap, gap 0 to 3)."""
    extra = {}
    for tile in range(tiles):
        for p in range(1, 4):
            for L in np.nonzero(rng.random(HOME) < rate)[0]:
                extra[(tile, p, int(L))] = [rng.integers(0, 8192, ROWS).astype(np.int64),
                                            int(rng.integers(0, 4))]
    return extra


# ----------------------------------------------------------------------------
# Brute force
# ----------------------------------------------------------------------------
def preferred(power, drift, best_power, best_drift):
    size, best_size = abs(drift), abs(best_drift)
    return (power > best_power or (power == best_power and size < best_size)
            or (power == best_power and size == best_size and drift > 0 > best_drift))


def brute(sums, extra, settings, channels, tiles_run):
    """Best valid path per start channel for the starts of tiles_run."""
    hits = []
    for c0 in range(tiles_run * HOME):
        if not settings.chan_lo <= c0 <= settings.chan_hi:
            continue
        best = None
        for sign in (1, -1):
            for shear in range(4):
                for d in range(ROWS):
                    drift = sign * (SPAN * shear + d)
                    if not settings.drift_min <= drift <= settings.drift_max:
                        continue
                    if c0 + min(drift, 0) < 0 or c0 + max(drift, 0) > channels - 1:
                        continue
                    lowest = c0 + min(drift, 0)
                    tile, column = lowest // HOME, lowest % HOME
                    p = shear + (4 if sign < 0 else 0)
                    powers = [int(sums[p, tile, d, column])]
                    if (tile, p, column) in extra:
                        powers.append(int(extra[(tile, p, column)][0][d]))
                    for power in powers:
                        if power < settings.threshold:
                            continue
                        if best is None or preferred(power, drift, *best):
                            best = (power, drift)
        if best is not None:
            hits.append((c0, best[1], best[0]))
    return hits


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------
def descriptor_line(block, tile, mu, settings, first, last):
    return (f"T {block} {tile} {mu} {settings.threshold} {settings.drift_min} {settings.drift_max} "
            f"{settings.chan_lo} {settings.chan_hi} {settings.generation} {int(first)} {int(last)}")


def column_line(p, L, lanes):
    return f"C {p} {L} " + " ".join(f"{int(v):x}" for v in lanes)


def tile_stream(sums, extra, tile, rng, bubble_rate):
    lines = []
    for p in range(PASSES):
        pending = []
        for L in range(PASS_COLUMNS):
            lines.append(column_line(p, L, sums[p, tile, :, L]))
            if (tile, p, L) in extra:
                lanes, gap = extra[(tile, p, L)]
                pending.append((L + gap, L, lanes))
            for due in [x for x in pending if x[0] == L]:
                lines.append(column_line(p, due[1], due[2]))
                pending.remove(due)
            if rng.random() < bubble_rate:
                lines.append(f"B {int(rng.integers(1, 4))}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--channels", type=int, default=4096)
    parser.add_argument("--repeats", action="store_true",
                        help="repeat columns within four columns, against the input contract")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    channels = args.channels
    tiles = channels // HOME
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # block number, tiles run, narrow sums, wide settings, repeat rate
    plan = [(10, tiles, False, True, 0.0),
            (11, tiles, True, False, 0.0),
            (12, 2, False, True, 0.05),      # cut after two tiles
            (40, tiles, True, True, 0.2),
            (41, tiles, False, False, 0.05)]

    stim, expected, checked = [], [], 0
    for index, (block, run, narrow, wide, rate) in enumerate(plan):
        settings = random_settings(rng, channels, index + 1, wide)
        sums = block_sums(rng, tiles, narrow)
        extra = repeats(rng, tiles, rate) if rate and args.repeats else {}
        mus = rng.integers(0, 65536, tiles)
        hits = brute(sums, extra, settings, channels, run)

        if not extra and run == tiles:
            model = [(h.start, h.drift, h.power)
                     for h in tree_hits(np.zeros((ROWS, channels), np.uint8), settings, sums=sums)]
            if model != hits:
                print(f"brute force and model differ on block {block}")
                print("0 passed, 1 failed")
                return 1
            checked += 1

        for tile in range(run):
            stim.append(descriptor_line(block, tile, int(mus[tile]), settings, tile == 0, tile == tiles - 1))
            stim += tile_stream(sums, extra, tile, rng, 0.002)
            stim.append(f"B {int(rng.integers(0, 20))}")
        for c0, drift, power in hits:
            expected.append(hit_record(drift, power, block, c0, int(mus[c0 // HOME]), settings.generation))

    tile_count = sum(run for _, run, *_ in plan)

    (out / "stim.txt").write_text("\n".join(stim) + "\nE\n")
    (out / "expected.txt").write_text(f"{len(expected)} {tile_count}\n"
                                      + "".join(f"{r:032x}\n" for r in expected))
    # repeats that come within four columns, since a pile-up can push one further
    repeated, recent = 0, []
    for line in stim:
        if line.startswith("C "):
            column = tuple(line.split()[1:3])
            repeated += column in recent
            recent = (recent + [column])[-4:]
    print(f"{len(stim)} stimulus lines, {len(expected)} hits, {tile_count} tiles, "
          f"{repeated} repeated columns, {checked} blocks checked against the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
