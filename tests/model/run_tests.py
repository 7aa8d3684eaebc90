#!/usr/bin/env python3
# ============================================================================
# run_tests.py
# Tests of the reference model
# ============================================================================

import os
import random
import shutil
import subprocess
import sys
import json
import math
import tempfile
import traceback
import zlib
from dataclasses import replace
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

import numpy as np                                           # noqa: E402

from model import chain, frames, normalize, records, scenario, search, taylor   # noqa: E402
from model.blocks import random_q, search_block, tone_block  # noqa: E402
from model.params import GAIN_G, Q0, ROWS, Settings          # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


# ----------------------------------------------------------------------------
# Offsets and paths
# ----------------------------------------------------------------------------
@test
def offsets_end_points_and_symmetry():
    table = taylor.offset_table()
    for d in range(ROWS):
        row = table[d]
        assert row[0] == 0 and row[-1] == d, d
        assert np.all(row + row[::-1] == d), d
        assert np.all(np.diff(row) >= 0) and np.all(np.diff(row) <= 1), d


@test
def offsets_small_tree_by_hand():
    # four rows: d = 0..3 gives 0000, 0011, 0112, 0123
    assert [taylor._offsets(4, d) for d in range(4)] == [[0, 0, 0, 0], [0, 0, 1, 1], [0, 1, 1, 2], [0, 1, 2, 3]]


@test
def shear_forms_name_one_path():
    rows = np.arange(ROWS)
    for s in range(3):
        for sign in (1, -1):
            a = taylor.bin_offsets(sign, s, 31)
            b = taylor.bin_offsets(sign, s + 1, 0)
            assert np.array_equal(a, b), (s, sign)
    assert np.array_equal(taylor.path_bins(500, -124), 500 - 3 * rows - taylor.offset_table()[31])


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------
@test
def frame_sizes():
    assert frames.payload_words(262144) == 209716
    assert frames.frame_words(262144) == 209785
    assert frames.payload_words(4096) == 3277


@test
def crc_matches_bit_serial():
    rng = random.Random(5)
    for count in (1, 2, 3, 7, 100, 101):
        words = [rng.randrange(1 << 20) for _ in range(count)]
        assert frames.crc32_words(words) == frames.crc32_words_serial(words), count


@test
def crc_of_byte_aligned_stream_is_standard_crc32():
    # two 20-bit words are five bytes 0x45 0x23 0xe1 0xcd 0xab, LSB first
    words = [0x12345, 0xABCDE]
    assert frames.crc32_words(words) == zlib.crc32(bytes([0x45, 0x23, 0xE1, 0xCD, 0xAB]))


@test
def frame_round_trip():
    for channels in (1024, 4096):
        samples = (np.arange(channels, dtype=np.int64) * 2654435761 % 65536).astype(np.uint16)
        words = frames.build_frame(0x89ABCDEF, samples)
        assert words.size == frames.frame_words(channels)
        assert words[64] == 0xA5C3E and np.all(words[:64] == 0x11111)
        assert words[65] == 0xBCDEF and words[66] == 0x89A
        parsed = frames.parse_frame(np.concatenate([np.zeros(5, np.uint32), words, np.zeros(1, np.uint32)]), channels)
        assert parsed["seq"] == 0x89ABCDEF and parsed["crc_ok"] and parsed["length_ok"]
        assert np.array_equal(parsed["samples"], samples)


@test
def packing_places_five_samples_in_four_words():
    words = frames.pack(np.array([0x1111, 0x2222, 0x3333, 0x4444, 0x5555], np.uint16))
    value = sum(int(w) << (20 * j) for j, w in enumerate(words))
    assert words.size == 4
    assert value == sum(s << (16 * i) for i, s in enumerate([0x1111, 0x2222, 0x3333, 0x4444, 0x5555]))


@test
def frame_faults_are_seen():
    samples = np.arange(4096, dtype=np.uint16)
    words = frames.build_frame(77, samples)
    idle = np.zeros(16, np.uint32)
    bad = words.copy()
    bad[300] ^= 1 << 9
    assert not frames.parse_frame(np.concatenate([bad, idle]), 4096)["crc_ok"]
    short = frames.parse_frame(np.concatenate([words[:-10], idle]), 4096)
    assert short["length_ok"] and not short["crc_ok"]
    cut = frames.parse_frame(words[:-10], 4096)
    assert not cut["length_ok"] and not cut["crc_ok"]
    long = frames.parse_frame(np.concatenate([words[:-2], np.array([5, 5, 5, 0], np.uint32), words[-2:], idle]), 4096)
    assert not long["length_ok"] and not long["crc_ok"]
    assert frames.parse_frame(np.concatenate([words, idle]), 4096)["length_ok"]


@test
def lane_serializer():
    words = np.array([0x12345, 0xFEDCB, 0x00001], np.uint32)
    lanes = frames.serialize(words)
    assert lanes.shape == (5, 12)
    assert list(lanes[0, :4]) == [1, 0, 1, 0]        # 0x5, bit 0 first
    assert np.array_equal(frames.deserialize(lanes), words)


# ----------------------------------------------------------------------------
# Normalization
# ----------------------------------------------------------------------------
@test
def constant_tile_has_unit_sigma():
    block = np.full((ROWS, 1024), 1234, np.uint16)
    q, stats = normalize.normalize(block)
    s = stats[0]
    assert (s.mu, s.var, s.sigma, s.k, s.m) == (1234, 0, 1, 1, 1 << 16)
    assert np.all(q == Q0)


@test
def statistics_widths_at_full_scale():
    block = np.full((ROWS, 1024), 0xFFFF, np.uint16)
    block[0, 0] = 0
    s = normalize.block_stats(block)[0]
    assert s.s1 < 1 << 31 and s.s2 < 1 << 47 and s.mu < 1 << 16
    assert s.m < 1 << 17 and 1 <= s.k <= 16


@test
def requantize_against_python_integers():
    block = tone_block(3, 2048, [(100, 5, 9000)])
    q, stats = normalize.normalize(block)
    rng = random.Random(2)
    for _ in range(2000):
        r, c = rng.randrange(ROWS), rng.randrange(2048)
        tile = c // 1024
        column = [int(block[i, j]) for i in range(ROWS) for j in range(1024 * tile, 1024 * tile + 1024)]
        s = stats[tile]
        x = int(block[r, c])
        value = Q0 + (((x - s.mu) * s.m) >> (s.k + 15 - GAIN_G))
        assert q[r, c] == min(max(value, 0), 255), (r, c)
        if _ < 3:
            s1 = sum(column)
            s2 = sum(v * v for v in column)
            assert (s1, s2) == (s.s1, s.s2)
            assert s.var == (32768 * s2 - s1 * s1) >> 30


# ----------------------------------------------------------------------------
# Tree and search
# ----------------------------------------------------------------------------
@test
def tree_matches_direct_sums_random():
    q = random_q(8, 2048)
    mismatches, compared, _ = taylor.check_tree(q)
    assert mismatches == 0 and compared == 2048 * 8 * 32


@test
def tree_spot_paths():
    q = random_q(9, 2048)
    sums = taylor.tile_sums(q)
    # tile 1, pass 6 (negative, s = 2), column 17, d = 5: start 1024 + 17 + 62 + 5
    assert sums[6, 1, 5, 17] == taylor.direct_sum(q, 1024 + 17 + 67, -67)
    assert sums[3, 0, 31, 900] == taylor.direct_sum(q, 900, 124)


@test
def search_methods_agree_random():
    q = random_q(10, 3072)
    base = Settings.reset(3072)
    for settings in (replace(base, threshold=4300), replace(base, threshold=0),
                     replace(base, threshold=4100, chan_lo=1100, chan_hi=2100, drift_min=5, drift_max=31),
                     replace(base, drift_min=3, drift_max=2)):
        assert search.tree_hits(q, settings) == search.brute_hits(q, settings), settings


@test
def tie_rule():
    # flat block: every path has the same power, so the smallest |D| wins
    q = np.full((ROWS, 2048), 50, np.uint8)
    flat = replace(Settings.reset(2048), threshold=0)
    for method in (search.tree_hits, search.brute_hits):
        assert all(h.drift == 0 and h.power == 1600 for h in method(q, flat))
        assert all(h.drift == -1 for h in method(q, replace(flat, drift_min=-5, drift_max=-1)))

    # D = +1 and D = -1 from channel 600 tie above D = 0, and +1 wins
    q[1:, 600] = 0
    narrow = replace(flat, drift_min=-1, drift_max=1)
    for method in (search.tree_hits, search.brute_hits):
        hit = {h.start: h for h in method(q, narrow)}[600]
        assert (hit.drift, hit.power) == (1, 1600 - 15 * 50), (method.__name__, hit)


@test
def validity_at_band_edges():
    q = np.full((ROWS, 1024), 40, np.uint8)
    settings = replace(Settings.reset(1024), threshold=0, drift_min=-124, drift_max=-124)
    hits = search.tree_hits(q, settings)
    assert [h.start for h in hits] == list(range(124, 1024))
    settings = replace(settings, drift_min=124, drift_max=124)
    assert [h.start for h in search.brute_hits(q, settings)] == list(range(0, 900))


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
@test
def record_layouts():
    hit = records.hit_record(-3, 0x1234, 7, 0x3FFFF, 2000, 9)
    assert records.to_hex(hit) == "01fd1234000000070003ffff07d00900"
    assert records.decode(hit)["drift"] == -3
    assert records.to_hex(records.gap_record(4, 12, 1)) == "02040000" + "0000000c" + "00000001" + "00000000"
    assert records.to_hex(records.block_record(12, 3, 2)) == "03000000" + "0000000c" + "00000003" + "00000200"


# ----------------------------------------------------------------------------
# Block acceptance
# ----------------------------------------------------------------------------
def outcomes(events):
    marks = []
    for outcome in scenario.accept(events, 1024):
        marks.append(("block", outcome[1]) if outcome[0] == "block" else ("gap",) + outcome[1:])
    return marks


def rows(first, last, **faults):
    out = []
    for seq in range(first, last + 1):
        out.append(scenario.Frame(seq, None, 1000 * seq, good=seq not in faults.get("bad", ())))
    return out


@test
def acceptance_rules():
    assert outcomes(rows(0, 63)) == [("block", 0), ("block", 1)]
    assert outcomes(rows(0, 63, bad=[40])) == [("block", 0), ("gap", 1, 1, 1)]
    assert outcomes(rows(0, 36) + rows(38, 63)) == [("block", 0), ("gap", 2, 1, 1)]
    assert outcomes(rows(0, 31) + rows(128, 159)) == [("block", 0), ("gap", 3, 1, 3), ("block", 4)]
    assert outcomes(rows(0, 40) + rows(0, 31)) == [("block", 0), ("gap", 3, 1, 1), ("block", 0)]
    assert outcomes(rows(0, 31) + rows(31, 31) + rows(32, 63)) == [("block", 0), ("block", 1)]
    assert outcomes(rows(0, 40) + [scenario.Stop(0)] + rows(41, 95)) == [("block", 0), ("gap", 4, 1, 1), ("block", 2)]
    assert outcomes(rows(0, 31, bad=[0]) + rows(32, 63)) == [("block", 1)]
    assert outcomes(rows(0, 10) + rows(5, 40)) == [("gap", 3, 0, 1)]
    assert outcomes(rows(0, 31) + rows(32, 40) + rows(64, 95)) == [("block", 0), ("gap", 3, 1, 1), ("block", 2)]


@test
def stimulus_replays_to_the_events():
    case = {"channels": 1024, "seed": 4, "tones": [[100, 5, 3000]],
            "stream": [{"rows": [0, 2]}, {"row": 3, "crc_error": 10}, {"row": 4, "short": 7},
                       {"row": 5, "commit": {"threshold": 1000}, "offset": -3}, {"row": 6, "cut": 500},
                       {"idle": 12000}, {"rows": [7, 8]}]}
    stream = scenario.build_stream(case)
    assert stream.lines[0] == "N 1024" and stream.lines[-1] == "Z"

    # replay the directives into one word list per frame
    framed, words, flip, commits = [], [], None, 0
    for line in stream.lines[1:-1]:
        op, *args = line.split()
        if op == "F":
            words = []
            framed.append((int(args[0]), int(args[1]), words))
        elif op == "W":
            words.append(int(args[0], 16) ^ (flip or 0))
            flip = None
        elif op == "I":
            words.extend([0] * int(args[0]))
        elif op == "E":
            flip = 1 << (4 * int(args[0]) + int(args[1]))
        elif op == "S":
            words = []
        elif op == "M":
            commits += 1
        elif op != "C":
            raise AssertionError(f"unexpected line {line}")
    assert commits == 1 and [f[0] for f in framed] == list(range(9))

    results = [frames.parse_frame(np.array(w, np.uint32), 1024) for _, _, w in framed]
    assert [r["seq"] for r in results] == list(range(9))
    assert [r["crc_ok"] for r in results] == [True, True, True, False, False, True, False, True, True]
    assert [r["length_ok"] for r in results] == [True] * 6 + [False, True, True]
    assert framed[6][1] == 500


def replay(lines):
    """Events of a stimulus file read the way a testbench reads it: frames
    parsed from the words, a clock stop right after an incomplete frame as a
    cut, and commits at their word position."""
    assert lines[0].startswith("N ") and lines[-1] == "Z", "bad first or last line"
    channels = int(lines[0].split()[1])
    words, marks, flip = [], [], 0
    settings = shadow = Settings.reset(channels)
    for line in lines[1:-1]:
        op, *args = line.split(" ")
        if op == "W":
            words.append(int(args[0], 16) ^ flip)
            flip = 0
        elif op == "I":
            words.extend([0] * int(args[0]))
        elif op == "E":
            flip = 1 << (4 * int(args[0]) + int(args[1]))
        elif op == "F":
            marks.append(("F", len(words), int(args[0]), int(args[1])))
        elif op == "S":
            marks.append(("S", len(words)))
        elif op == "C" and args[0] in scenario.HOST_ACTIONS:
            continue
        elif op == "C":
            shadow = shadow.write(args[0], int(args[1]))
        elif op == "M":
            settings = shadow = shadow.committed()
            marks.append(("M", len(words), settings))
        else:
            raise AssertionError(f"unknown line {line!r}")
    words = np.array(words + [0], np.uint32)

    events = []
    full = frames.frame_words(channels)
    for index, mark in enumerate(marks):
        if mark[0] == "S":
            events.append(scenario.Stop(mark[1]))
        elif mark[0] == "M":
            events.append(scenario.Commit(mark[1], mark[2]))
        else:
            _, start, seq, count = mark
            after = marks[index + 1] if index + 1 < len(marks) else None
            cut = count < full and after is not None and after[0] == "S" and after[1] == start + count
            parsed = frames.parse_frame(words[start : start + count + 1], channels)
            assert parsed is not None and parsed["seq"] == seq, f"frame of row {seq} does not parse"
            good = parsed["crc_ok"] and parsed["length_ok"] and not cut
            events.append(scenario.Frame(seq, parsed["samples"], start + scenario.HEADER_OFFSET, good, cut))
    return channels, events


def replayed_expected(lines):
    channels, events = replay(lines)
    out = []
    matcher = chain.Matcher()
    for outcome in scenario.accept(events, channels):
        if outcome[0] == "gap":
            out.append(records.gap_record(*outcome[1:]))
            matcher.empty()
        else:
            out.extend(scenario.searched(outcome[2], outcome[3], outcome[1], matcher))
    return scenario.expected_lines(out)


@test
def every_case_stimulus_replays_to_its_expected_file():
    cases = os.path.join(ROOT, "tests", "cases")
    names = sorted(f[:-5] for f in os.listdir(cases) if f.endswith(".json"))
    assert len(names) >= 14
    for name in names:
        with open(os.path.join(cases, name + ".json")) as handle:
            case = json.load(handle)
        # Reset cases list each block's outcome by hand, because the
        # acceptance rules cannot see a domain reset; cases --check covers
        # their files instead.
        if "outcome" in case:
            print(f"  replay not applicable, outcome given by hand: {name}")
            continue
        stream = scenario.build_stream(case)
        with open(os.path.join(cases, name + ".expected.hex")) as handle:
            committed = [line for line in handle.read().splitlines() if not line.startswith("#")]
        assert replayed_expected(stream.lines) == committed, name


# ----------------------------------------------------------------------------
# Unit vectors
# ----------------------------------------------------------------------------
@test
def vectors_agree_with_the_search():
    from model.vectors import write_vectors
    with tempfile.TemporaryDirectory() as out:
        settings = replace(Settings.reset(4096), threshold=1900)
        write_vectors(out, 1, 6, 4096, tones=[(1030, -100, 3000), (1500, 40, 3000)], settings=settings)
        read = lambda name: [line.split() for line in open(os.path.join(out, name))]
        assert len(read("columns.hex")) == 8440 and all(len(r) == 32 for r in read("sums.hex"))
        best = read("best.hex")
        assert len(best) == 1152 and int(best[0][0], 16) == 1024
        hits = {int(line[16:24], 16): line for line in (r[0] for r in read("records.hex")) if line.startswith("01")}
        for start, drift, power, found in best[124:1024]:
            start = int(start, 16)
            if found == "1":
                record = records.decode(hits.pop(start))
                assert (record["drift"] & 0xFF, record["power"]) == (int(drift, 16), int(power, 16)), start
            else:
                assert start not in hits, start
        columns = np.array([[int(v, 16) for v in r] for r in read("columns.hex")])
        sums = np.array([[int(v, 16) for v in r] for r in read("sums.hex")])
        assert np.array_equal(taylor.tree(columns.T).T, sums)


# ----------------------------------------------------------------------------
# Channel-group mask
# ----------------------------------------------------------------------------
def exact_stats(values):
    """mu and var of a list of samples in rational arithmetic."""
    n = len(values)
    if n == 0:
        return 0, 0
    mean = Fraction(sum(values), n)
    square = Fraction(sum(v * v for v in values), n)
    return math.floor(mean), math.floor(square - mean * mean)


def sample_sets(groups, rng):
    n = 2048 * groups
    yield [rng.randrange(65536) for _ in range(n)]
    yield [rng.randrange(1500, 2600) for _ in range(n)]
    yield [0xFFFF] * n
    yield [0xFFFF * (i & 1) for i in range(n)]
    yield [0] * (n - 1) + [0xFFFF] * min(n, 1)
    yield [(i * 40503) % 65536 for i in range(n)]


@test
def masked_statistics_against_exact_fractions():
    rng = random.Random(11)
    for groups in range(17):
        for values in sample_sets(groups, rng):
            s1 = sum(values)
            s2 = sum(v * v for v in values)
            s = normalize.tile_stats(s1, s2, groups)
            assert (s.mu, s.var) == exact_stats(values), (groups, s.mu, s.var)
            assert s1 < 1 << 31 and s2 < 1 << 47 and s.var < 1 << 31 and s.mu < 1 << 16
            if groups == 0:
                assert (s.mu, s.var, s.sigma, s.k, s.m) == (0, 0, 1, 1, 1 << 16)


@test
def sixteen_groups_give_release_statistics():
    rng = random.Random(12)
    for _ in range(5000):
        values = [rng.randrange(65536) >> rng.randrange(16) for _ in range(8)]
        s1 = sum(values) * 4096 + rng.randrange(4096)
        s2 = sum(v * v for v in values) * 4096 + rng.randrange(1 << 20)
        s = normalize.tile_stats(s1, s2, 16)
        release = ((s2 << 15) - s1 * s1) >> 30
        assert (s.mu, s.var) == (s1 >> 15, release), (s1, s2)
    block = tone_block(5, 4096, [(300, 7, 4000), (2000, -90, 3000)])
    q, stats = normalize.normalize(block)
    q_masked, stats_masked = normalize.normalize(block, mask=0)
    assert np.array_equal(q, q_masked) and stats == stats_masked


def masked_reference(block, mask):
    """Normalized block from Python integers and fractions, tile by tile."""
    channels = block.shape[1]
    q = np.full(block.shape, Q0, np.int64)
    mus = []
    for tile in range(channels // 1024):
        home = range(1024 * tile, 1024 * tile + 1024)
        kept = [c for c in home if not mask >> (c // 64) & 1]
        values = [int(block[r, c]) for r in range(ROWS) for c in kept]
        mu, var = exact_stats(values)
        mus.append(mu)
        sigma = max(math.isqrt(var), 1)
        k = sigma.bit_length()
        m = (1 << (15 + k)) // sigma
        for c in kept:
            for r in range(ROWS):
                q[r, c] = min(max(Q0 + (((int(block[r, c]) - mu) * m) >> (k + 15 - GAIN_G)), 0), 255)
    return q, mus


@test
def masked_normalization_against_python_integers():
    block = tone_block(6, 4096, [(1100, 0, 30000), (1500, 20, 5000), (3000, -50, 4000)])
    # groups 17 and 18 in tile 1, the whole of tile 2, the last group of tile 3
    mask = (3 << 17) | (0xFFFF << 32) | (1 << 63)
    q, stats = normalize.normalize(block, mask=mask)
    reference, mus = masked_reference(block, mask)
    assert np.array_equal(q, reference)
    assert [s.mu for s in stats] == mus and [s.groups for s in stats] == [16, 14, 0, 15]
    assert np.all(q[:, 2048:3072] == Q0) and stats[2].mu == 0
    settings = replace(Settings.reset(4096), threshold=0, mask=mask)
    out = search_block(block, settings, 0)
    mus_seen = {records.decode(r)["start"] // 1024: records.decode(r)["mu"] for r in out[:-1]}
    assert mus_seen[2] == 0 and mus_seen[1] == mus[1]


@test
def masked_group_hides_its_content():
    # a strong tone in a masked group changes neither the statistics nor
    # any hit, in its own tile or the next
    quiet = tone_block(7, 4096, [(600, 5, 2600), (1900, -40, 2600)])
    loud = tone_block(7, 4096, [(600, 5, 2600), (1900, -40, 2600), (1300, 0, 40000), (1310, 3, 40000)])
    mask = 1 << (1300 // 64)
    settings = replace(Settings.reset(4096), threshold=1800, mask=mask)
    q_quiet, s_quiet = normalize.normalize(quiet, mask=mask)
    q_loud, s_loud = normalize.normalize(loud, mask=mask)
    assert s_quiet == s_loud and np.array_equal(q_quiet, q_loud)
    assert search_block(quiet, settings, 3) == search_block(loud, settings, 3)
    assert search_block(quiet, replace(settings, mask=0), 3) != search_block(loud, replace(settings, mask=0), 3)


@test
def mask_words_through_settings_writes():
    s = Settings.reset(262144).write("mask0", 0x80000001).write("mask127", 1 << 31).write("mask0", 0x2)
    assert s.mask == (1 << 1) | (1 << 4095)
    assert s.masked_groups(4096) == [1] and s.mask_word(127) == 1 << 31
    s = Settings.reset(4096).write("mask2", 0xFFFFFFFF).write("mask1", 0xFFFFFFFF).write("mask2", 0)
    assert s.mask == 0xFFFFFFFF << 32 and [s.mask_word(i) for i in range(4)] == [0, 0xFFFFFFFF, 0, 0]
    for bad in (("mask128", 1), ("mask3", 1 << 32), ("chain_chan_tol", 16), ("chain_enable", 2)):
        try:
            s.write(*bad)
        except ValueError:
            continue
        raise AssertionError(f"{bad} accepted")


# ----------------------------------------------------------------------------
# Chaining
# ----------------------------------------------------------------------------
def nearest(value):
    """Nearest integer of a fraction that is never a half."""
    assert value.denominator != 2
    return math.floor(value + Fraction(1, 2))


@test
def drift_step_for_every_drift():
    for drift in range(-124, 125):
        step = chain.drift_step(drift)
        assert step == nearest(Fraction(drift, 31)), drift
        # row 0 of the next block lies 32 rows on
        assert drift + step == nearest(Fraction(32 * drift, 31)), drift
        assert abs(drift + step) <= chain.REACH == 128
        assert chain.prediction(1000, drift) == 1000 + drift + step
    assert [chain.drift_step(d) for d in (15, 16, 46, 47, 77, 78, 108, 109, 124)] == [0, 1, 1, 2, 2, 3, 3, 4, 4]
    assert [chain.drift_step(-d) for d in (15, 16, 124)] == [0, -1, -4]


def brute_links(prior_hits, prior_block, first, hits, block, settings):
    """Predecessor of every hit by checking the whole kept table, with the
    prediction taken from rational arithmetic."""
    if not settings.chain_enable or (prior_block + 1) % (1 << 27) != block:
        return [None] * len(hits)
    kept = sorted(prior_hits)[:1024]
    out = []
    for hit in hits:
        best = None
        for index, h in enumerate(kept):
            predicted = h.start + nearest(Fraction(32 * h.drift, 31))
            if abs(hit.drift - h.drift) > settings.chain_drift_tol or abs(hit.start - predicted) > settings.chain_chan_tol:
                continue
            key = (abs(hit.start - predicted), -h.power, h.start)
            if best is None or key < best[0]:
                best = (key, h, first[index])
        out.append(None if best is None else (best[1].start, best[1].drift) + best[2])
    return out


def random_hits(rng, count, low, high, drifts, powers):
    starts = sorted(rng.sample(range(low, high), count))
    return [search.Hit(c, rng.choice(drifts), rng.choice(powers)) for c in starts]


@test
def chain_rule_against_brute_force():
    rng = random.Random(21)
    ties = full_ties = splits = linked = 0
    for trial in range(240):
        dense = trial % 8 == 0
        width = 1400 if dense else 600
        drifts = rng.choice([[0], [-1, 0, 1], list(range(-124, 125, 31)), list(range(-8, 9)), [-124, -47, 16, 124]])
        powers = rng.choice([[2300], [2300, 2301], list(range(2200, 2260))])
        prior = random_hits(rng, rng.randrange(1025, 1300) if dense else rng.randrange(0, 120), 0, width, drifts, powers)
        hits = random_hits(rng, rng.randrange(0, 120), 0, width, drifts, powers)
        settings = replace(Settings.reset(4096), chain_enable=int(trial % 10 != 9),
                           chain_chan_tol=rng.randrange(16), chain_drift_tol=rng.randrange(16))
        block = rng.choice([5, 5, 5, 6, 1 << 26])
        first = [(rng.randrange(5), rng.randrange(4096)) for _ in prior[:1024]]

        matcher = chain.Matcher()
        matcher.close(4, [[chain.Entry(h.start, h.drift, h.power, *f) for h, f in zip(prior, first)]])
        links, table, overflow = matcher.link(block, hits, settings)
        got = [None if e is None else (e.start, e.drift, e.first_block, e.first_start) for e in links]
        assert got == brute_links(prior, 4, first, hits, block, settings), trial
        assert overflow == (bool(settings.chain_enable) and len(hits) > 1024)
        assert len(table) == (min(len(hits), 1024) if settings.chain_enable else 0)

        # ties on distance, and splits onto one predecessor
        for hit, link in zip(hits, links):
            if link is None:
                continue
            linked += 1
            distance = abs(hit.start - chain.prediction(link.start, link.drift))
            rivals = [e for e in matcher.prior(block, settings) if chain.candidate(e, hit, settings)
                      and abs(hit.start - chain.prediction(e.start, e.drift)) == distance]
            ties += len(rivals) > 1
            full_ties += sum(e.power == link.power for e in rivals) > 1
        named = [e.start for e in links if e is not None]
        splits += len(named) - len(set(named))
    assert ties > 100 and full_ties > 50 and splits > 100 and linked > 1000, (ties, full_ties, splits, linked)
    print(f"  {linked} links, {ties} ties on distance, {full_ties} also on power, {splits} splits")


@test
def chain_tie_order_by_hand():
    settings = replace(Settings.reset(4096), chain_enable=1, chain_chan_tol=3, chain_drift_tol=2)
    matcher = chain.Matcher()
    entries = [chain.Entry(96, 5, 2400, 1, 96), chain.Entry(100, 4, 2500, 1, 100), chain.Entry(102, 4, 2500, 2, 102),
               chain.Entry(104, 5, 2500, 3, 104)]
    matcher.close(9, [entries])
    # predictions 101, 104, 106, 109
    links, _, _ = matcher.link(10, [search.Hit(105, 6, 2600)], settings)
    assert links[0].start == 100                    # 104 and 106 are 1 away, equal power, smaller c0
    links, _, _ = matcher.link(10, [search.Hit(102, 6, 2600)], settings)
    assert links[0].start == 96                     # 101 is nearest
    links, _, _ = matcher.link(10, [search.Hit(103, 4, 2600)], settings)
    assert links[0].start == 100                    # 101 and 104 are 2 and 1 away
    links, _, _ = matcher.link(10, [search.Hit(103, 7, 2600)], settings)
    assert links[0].start == 96                     # D 7 is 3 from D 4, 104 is 6 away
    links, _, _ = matcher.link(10, [search.Hit(112, 5, 2600), search.Hit(113, 5, 2600)], settings)
    assert [e.start if e else None for e in links] == [104, None]
    entries[2] = chain.Entry(102, 4, 2400, 2, 102)
    matcher.close(9, [entries])
    links, _, _ = matcher.link(10, [search.Hit(105, 6, 2600)], settings)
    assert links[0].start == 100                    # greater power
    entries[1] = chain.Entry(100, 4, 2300, 1, 100)
    matcher.close(9, [entries])
    links, _, _ = matcher.link(10, [search.Hit(105, 6, 2600)], settings)
    assert links[0].start == 102


def chained_run(blocks, settings):
    """Records of (number, hits) blocks through one matcher. A None entry is
    a gap record."""
    matcher = chain.Matcher()
    out = []
    stats = [normalize.TileStats(0, 0, 7, 0, 1, 1, 1 << 16)] * 256
    for item in blocks:
        if item is None:
            matcher.empty()
            out.append(records.gap_record(3, 0, 1))
            continue
        number, hits = item
        links, table, overflow = matcher.link(number, hits, settings)
        out.extend(records.block_records(number, hits, stats, 0, links, int(overflow)))
        matcher.close(number, [table])
    return [records.decode(r) for r in out]


@test
def chain_adjacency_across_the_wrap():
    settings = replace(Settings.reset(4096), chain_enable=1, chain_chan_tol=1, chain_drift_tol=0)
    last = (1 << 27) - 1
    carrier = lambda b: [search.Hit(500 + 101 * b, 97, 3000)]       # p(h) = c0 + 100
    numbers = [last - 2, last - 1, last, 0, 1, 2]
    run = chained_run([(n, carrier(i)) for i, n in enumerate(numbers)], settings)
    chains = [r for r in run if r["type"] == "chain"]
    assert len(chains) == 5 and all(r["first_block"] == last - 2 and r["first_start"] == 500 for r in chains)
    assert [chain.chain_length(n, last - 2) for n in numbers] == [1, 2, 3, 4, 5, 6]

    # a restart, a block that repeats its number, a skipped number and a gap
    for numbers in ([7, 8, 0, 1], [7, 8, 8, 9], [7, 8, 10, 11]):
        run = chained_run([(n, carrier(i)) for i, n in enumerate(numbers)], settings)
        assert [r["first_block"] for r in run if r["type"] == "chain"] == [7, numbers[2]], numbers
    run = chained_run([(7, carrier(0)), None, (9, carrier(2)), (10, carrier(3))], settings)
    assert [r["first_block"] for r in run if r["type"] == "chain"] == [9]


@test
def chaining_off_and_on_at_a_commit():
    on = replace(Settings.reset(4096), chain_enable=1, chain_chan_tol=2, chain_drift_tol=2)
    matcher = chain.Matcher()
    hits = [search.Hit(300, 10, 2500)]
    for number, settings in ((0, on), (1, replace(on, chain_enable=0)), (2, on), (3, replace(on, chain_chan_tol=3))):
        links, table, _ = matcher.link(number, hits, settings)
        assert (links[0] is not None) == (number == 3), number
        matcher.close(number, [table])
        hits = [search.Hit(hits[0].start + 10, 10, 2500)]


def chain_count_blocks():
    """Block n-1 hits only at c0 = 0 mod 4 with D = 0 (1,024 hits, the whole
    table), block n hits at every start with D = 0."""
    sparse = np.zeros((ROWS, 4096), np.uint8)
    sparse[:, ::4] = 255
    flat = np.full((ROWS, 4096), 255, np.uint8)
    return sparse, flat


@test
def worst_chain_records_at_4096_channels():
    settings = replace(Settings.reset(4096), threshold=8160, chain_enable=1, chain_chan_tol=15, chain_drift_tol=15)
    sparse, flat = chain_count_blocks()
    stats = normalize.block_stats(np.zeros((ROWS, 4096), np.uint16))
    matcher = chain.Matcher()
    out = []
    for number, q in ((0, sparse), (1, flat)):
        hits = search.tree_hits(q, settings)
        assert hits == search.brute_hits(q, settings)
        links, table, overflow = matcher.link(number, hits, settings)
        out.append(records.block_records(number, hits, stats, 0, links, int(overflow)))
        matcher.close(number, [table])
    first, second = ([records.decode(r) for r in b] for b in out)
    assert len(first) == 1025 and first[-1]["hits"] == 1024 and first[-1]["overflow"] == 0
    assert all(r["drift"] == 0 and r["start"] % 4 == 0 for r in first[:-1])
    kinds = [r["type"] for r in second]
    assert kinds.count("hit") == 4096 and kinds.count("chain") == 4096 and len(second) == 8193
    assert kinds[:4] == ["hit", "chain", "hit", "chain"]
    named = [r["start"] for r in second if r["type"] == "chain"]
    assert max(named.count(c) for c in set(named)) <= 31


@test
def worst_chain_records_at_full_size():
    # H predecessors whose windows of 31 start channels do not overlap, and
    # a next block that hits at every start channel
    settings = replace(Settings.reset(262144), chain_enable=1, chain_chan_tol=15, chain_drift_tol=15)
    prior = [search.Hit(c, 0, 3000) for c in range(15, 262144, 31)]
    hits = [search.Hit(c, 0, 3000) for c in range(262144)]
    matcher = chain.Matcher()
    _, table, overflow = matcher.link(0, prior, settings)
    assert overflow and len(table) == 1024
    matcher.close(0, [table])
    links, _, overflow = matcher.link(1, hits, settings)
    chained = sum(link is not None for link in links)
    total = len(hits) + chained + 1
    packets = -(-total // 64)
    assert (chained, total - 1, packets) == (31744, 293888, 4593)
    wire_ms = packets * 1098 * 8 / 1e6
    assert 40.3 <= wire_ms < 40.4 and 1 - wire_ms / 83.879 > 0.51

    # matcher work: one cycle per hit and one per candidate read, at most
    # 287 reads for each kept entry
    dense = chain.Matcher()
    _, table, _ = dense.link(0, [search.Hit(c, 0, 3000) for c in range(143, 262144)], settings)
    dense.close(0, [table])
    dense.reads = 0
    dense.link(1, hits, settings)
    assert dense.reads == 287 * 1024 == 293888
    cycles = len(hits) + dense.reads
    assert cycles == 556032 and 4.6 <= cycles / 120e3 < 4.7


@test
def chained_case_over_blocks():
    # carriers at D = 100, -124 and 45 over five blocks, crossing seams; a
    # mask commit at row 10 of block 2, a bad row in block 3, then block 4
    case = {"channels": 4096, "seed": 31, "carriers": [[200, 100, 9000], [3900, -124, 9000], [1500, 45, 9000]],
            "settings": {"threshold": 2600, "chain_enable": 1, "chain_chan_tol": 3, "chain_drift_tol": 3},
            "stream": [{"rows": [0, 73]}, {"row": 74, "commit": {"mask40": 1}, "offset": 900},
                       {"rows": [75, 109]}, {"row": 110, "crc_error": 40}, {"rows": [111, 159]}]}
    stream, out = scenario.expected(case)
    decoded = [records.decode(r) for r in out if isinstance(r, int)]
    assert [r["block"] for r in decoded if r["type"] in ("block", "gap")] == [0, 1, 2, 3, 4]
    assert decoded[[r["type"] for r in decoded].index("gap")]["cause"] == 1
    by_block = {}
    current = None
    for r in decoded:
        if r["type"] == "hit":
            current = r
        elif r["type"] == "chain":
            by_block.setdefault(current["block"], []).append((r["first_block"], r["first_start"]))
    assert sorted(by_block) == [1, 2], by_block
    assert {f for f in by_block[2]} >= {(0, 200), (0, 3900), (0, 1500)}, by_block
    assert replayed_expected(stream.lines) == scenario.expected_lines(out)


@test
def outcome_gaps_keep_or_empty_the_tables():
    # a gap of the record closer leaves the core's tables, a gap of the core
    # or a reset entry empties them
    case = {"channels": 4096, "seed": 5, "carriers": [[800, 100, 6000]], "settings": {"chain_enable": 1},
            "stream": [{"rows": [0, 63]}]}
    chained = []
    for middle in ({"gap": [6, 0, 1], "closer": True}, {"gap": [6, 0, 1]}, {"reset": "core"}):
        _, out = scenario.expected(dict(case, outcome=[{"block": 0}, middle, {"block": 1}]))
        chained.append(sum(records.decode(r)["type"] == "chain" for r in out if isinstance(r, int)))
    assert chained[0] > 0 and chained[1:] == [0, 0], chained


# ----------------------------------------------------------------------------
# Planted faults in a copy of the model
# ----------------------------------------------------------------------------
def run_patched(old, new, path="taylor.py"):
    with tempfile.TemporaryDirectory() as scratch:
        shutil.copytree(os.path.join(ROOT, "model"), os.path.join(scratch, "model"),
                        ignore=shutil.ignore_patterns("__pycache__", "protocol"))
        target = os.path.join(scratch, "model", path)
        with open(target) as handle:
            text = handle.read()
        assert text.count(old) == 1, f"patch site {old!r} not found once"
        with open(target, "w") as handle:
            handle.write(text.replace(old, new))
        result = subprocess.run([sys.executable, "-m", "model", "selfcheck", "--channels", "2048"],
                                cwd=scratch, capture_output=True, text=True, timeout=300)
        return result


@test
def selfcheck_catches_wrong_tree_offset():
    result = run_patched("step = drift - half", "step = half + (drift == 2 * size - 1)")
    assert result.returncode != 0 and "FAIL tree" in result.stdout, result.stdout


@test
def selfcheck_catches_wrong_shear():
    result = run_patched("np.arange(PASS_COLUMNS)[None, :] + shear * rows[:, None]",
                         "np.arange(PASS_COLUMNS)[None, :] + shear * (rows[:, None] + (rows[:, None] > 29))")
    assert result.returncode != 0 and "FAIL tree" in result.stdout, result.stdout


@test
def selfcheck_catches_missing_deskew():
    result = run_patched("aligned[d, d : d + HOME] = lanes[d, :HOME]", "aligned[d, 0:HOME] = lanes[d, :HOME]",
                         path="search.py")
    assert result.returncode != 0 and "FAIL search" in result.stdout, result.stdout


@test
def case_check_catches_an_edited_expected_file():
    with tempfile.TemporaryDirectory() as scratch:
        shutil.copytree(os.path.join(ROOT, "model"), os.path.join(scratch, "model"),
                        ignore=shutil.ignore_patterns("__pycache__", "protocol"))
        shutil.copytree(os.path.join(ROOT, "tests", "cases"), os.path.join(scratch, "tests", "cases"))
        target = os.path.join(scratch, "tests", "cases", "tones_shared_bin.expected.hex")
        with open(target) as handle:
            lines = handle.read().splitlines()
        lines[3] = lines[3][:5] + ("0" if lines[3][5] != "0" else "1") + lines[3][6:]
        with open(target, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        command = [sys.executable, "-m", "model", "cases", "tones_shared_bin", "--check"]
        result = subprocess.run(command, cwd=scratch, capture_output=True, text=True, timeout=300)
        assert result.returncode != 0 and "FAIL tones_shared_bin: differs from line 4" in result.stdout, result.stdout


# Each new check of the mask and the chaining, run on a copy of the model
# with one fault planted, must fail.
PLANTS = [
    ("normalize.py", "mu = (s1 >> 11) // groups", "mu = ((s1 >> 11) + groups // 2) // groups",
     ["masked_statistics_against_exact_fractions", "sixteen_groups_give_release_statistics"]),
    ("normalize.py", "    q[:, channel_mask(mask, channels)] = q0\n", "",
     ["masked_normalization_against_python_integers", "masked_group_hides_its_content"]),
    ("params.py", "0xFFFFFFFF << (32 * index)", "0xFFFFFFFF << (31 * index)", ["mask_words_through_settings_writes"]),
    ("chain.py", "(abs(drift) + (ROWS - 1) // 2) // (ROWS - 1)", "abs(drift) // (ROWS - 1)",
     ["drift_step_for_every_drift"]),
    ("chain.py", "-entry.power, entry.start", "entry.power, entry.start",
     ["chain_rule_against_brute_force", "chain_tie_order_by_hand"]),
    ("chain.py", "block == (previous + 1) % BLOCK_MODULUS", "block == previous + 1",
     ["chain_adjacency_across_the_wrap"]),
    ("chain.py", "if settings.chain_enable and len(table) < CHAIN_TABLE:", "if len(table) < CHAIN_TABLE:",
     ["chaining_off_and_on_at_a_commit"]),
    ("chain.py", "CHAIN_TABLE   = 1024", "CHAIN_TABLE   = 1023",
     ["worst_chain_records_at_4096_channels", "worst_chain_records_at_full_size"]),
    ("scenario.py", "carrier_bin(start, drift, seq)", "carrier_bin(start, drift, seq % ROWS)",
     ["chained_case_over_blocks"]),
    ("scenario.py", "            if not entry.get(\"closer\"):\n                matcher.empty()",
     "            matcher.empty()", ["outcome_gaps_keep_or_empty_the_tables"]),
]


@test
def new_checks_catch_planted_faults():
    for path, old, new, names in PLANTS:
        with tempfile.TemporaryDirectory() as scratch:
            shutil.copytree(os.path.join(ROOT, "model"), os.path.join(scratch, "model"),
                            ignore=shutil.ignore_patterns("__pycache__", "protocol"))
            os.makedirs(os.path.join(scratch, "tests", "model"))
            shutil.copy(os.path.abspath(__file__), os.path.join(scratch, "tests", "model"))
            target = os.path.join(scratch, "model", path)
            with open(target) as handle:
                text = handle.read()
            assert text.count(old) == 1, f"patch site {old!r} not found once in {path}"
            with open(target, "w") as handle:
                handle.write(text.replace(old, new))
            command = [sys.executable, os.path.join(scratch, "tests", "model", "run_tests.py"), "--only", ",".join(names)]
            result = subprocess.run(command, cwd=scratch, capture_output=True, text=True, timeout=300)
            for name in names:
                assert f"FAIL {name}" in result.stdout, (path, new, result.stdout[-2000:])
            print(f"  {path}: {new.strip() or 'line removed'}: {len(names)} of {len(names)} failed")


def main():
    only = None
    if len(sys.argv) == 3 and sys.argv[1] == "--only":
        only = set(sys.argv[2].split(","))
    elif len(sys.argv) != 1:
        print("usage: run_tests.py [--only NAME,...]")
        return 2
    passed = failed = 0
    for function in TESTS:
        if only is not None and function.__name__ not in only:
            continue
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=3)
        else:
            passed += 1
            print(f"PASS {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
