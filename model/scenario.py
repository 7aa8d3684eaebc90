# ============================================================================
# scenario.py
# Case streams, block acceptance and expected records
# ============================================================================

from dataclasses import dataclass, field
from typing import Dict, List, Optional

import numpy as np

from .blocks import search_block
from .chain import Matcher, merge
from .frames import build_frame, crc32_words, payload_words, split32
from .params import ROWS, TRAIN_WORDS, Settings
from .records import GAP_CRC, GAP_LINK, GAP_MISSING, GAP_SEQUENCE, gap_record, to_hex
from .signals import carrier_bin, clip16, key, noise, tone_bins

FRAME_GAP      = 16
CUT_STOP_NS    = 20000
LEAD_IDLE      = 30000
RELOCK_WORDS   = 12000
COMMIT_EARLY   = 8192
COMMIT_LATE    = 64
HEADER_OFFSET  = TRAIN_WORDS + 1
CRC_ERROR_LANE = 2
CRC_ERROR_BIT  = 1
TRAIN_ERROR_WORDS = range(2, 8)


ROW_KEYS = {"row", "crc_error", "short", "cut", "commit", "writes", "offset", "host",
            "train_error", "sync_error"}
CASE_KEYS = {"channels", "seed", "tones", "carriers", "carrier_origin", "settings", "stream",
             "outcome", "derivation", "phy", "field_upgrade"}
HOST_ACTIONS = {"reset_request", "reset_now", "reset_in_flight", "read_status", "phy_link_down",
                "pll_unlock", "rxc_stop"}
PHY_SETTINGS = {"renegotiate_us", "inband", "mdio", "record_path", "leds", "closer_gap"}
RESET_ACTIONS = {"reset_request", "reset_now", "reset_in_flight"}
ETH_RESET_BIT = 8
SEQ_MODULUS = 1 << 32


class CaseError(ValueError):
    pass


@dataclass
class Frame:
    seq: int
    samples: np.ndarray
    header: int
    good: bool = True
    cut: bool = False


@dataclass
class Commit:
    position: int
    settings: Settings


@dataclass
class Stop:
    position: int


@dataclass
class Alternatives:
    block: int
    records: Dict[int, List[int]]


@dataclass
class Void:
    block: int
    records: List[int]
    cut: bool = False
    lost: bool = False


@dataclass
class Choice:
    options: List[list]


@dataclass
class Comment:
    text: str


# ----------------------------------------------------------------------------
# Stream builder
# ----------------------------------------------------------------------------
@dataclass
class Stream:
    channels: int
    lines: List[str] = field(default_factory=list)
    events: list = field(default_factory=list)
    position: int = 0
    shadow: Optional[Settings] = None
    committed: Optional[Settings] = None
    last_stop: Optional[int] = None

    def __post_init__(self):
        self.shadow = Settings.reset(self.channels)
        self.committed = self.shadow
        self.lines.append(f"N {self.channels}")

    def idle(self, count):
        if count > 0:
            self.lines.append(f"I {count}")
            self.position += count

    def words(self, words, errors=None):
        errors = errors or {}
        for index, word in enumerate(words):
            if index in errors:
                self.lines.append("E {} {}".format(*errors[index]))
            self.lines.append(f"W {int(word):05x}")
        self.position += len(words)

    def stop(self, ns):
        self.lines.append(f"S {ns}")
        self.events.append(Stop(self.position))
        self.last_stop = self.position

    def settings(self, writes, commit):
        for name, value in writes.items():
            self.lines.append(f"C {name} {int(value)}")
            self.shadow = self.shadow.write(name, value)
        if commit:
            self.lines.append("M")
            self.committed = self.shadow.committed()
            self.shadow = self.committed
            self.events.append(Commit(self.position, self.committed))

    def host(self, actions):
        for name, value in actions.items():
            if name not in HOST_ACTIONS:
                raise CaseError(f"unknown host action {name!r}")
            self.lines.append(f"C {name} {int(value)}")

            # An eth reset returns the shadow and committed settings to their
            # reset values, which are then delivered like a commit.
            if name in RESET_ACTIONS and int(value) & ETH_RESET_BIT:
                self.shadow = Settings.reset(self.channels)
                self.committed = self.shadow
                self.events.append(Commit(self.position, self.committed))


def row_samples(case, seq, occurrence):
    channels = case["channels"]
    data = noise(key(case["seed"], seq, occurrence), (1, channels))
    row = seq % ROWS
    for start, drift, amplitude in case.get("tones", []):
        channel = int(tone_bins(start, drift)[row])
        if 0 <= channel < channels:
            data[0, channel] += amplitude
    # carriers count rows from their origin, which can lie before a wrap
    seq = (seq - case.get("carrier_origin", 0)) % SEQ_MODULUS
    for start, drift, amplitude in case.get("carriers", []):
        channel = carrier_bin(start, drift, seq)
        if 0 <= channel < channels:
            data[0, channel] += amplitude
    return clip16(data)[0]


def send_frame(stream, case, item, seq, seen):
    occurrence = seen.get(seq, 0)
    seen[seq] = occurrence + 1
    samples = row_samples(case, seq, occurrence)
    words = build_frame(seq, samples)
    start = stream.position
    header = start + HEADER_OFFSET

    if (seq % ROWS == 0 and stream.last_stop is not None
            and start - stream.last_stop < RELOCK_WORDS):
        raise CaseError(f"row {seq} starts {start - stream.last_stop} words after a clock stop")

    # faults
    good = True
    errors = {}
    missing = 0
    if "crc_error" in item:
        errors[HEADER_OFFSET + 2 + int(item["crc_error"])] = (CRC_ERROR_LANE, CRC_ERROR_BIT)
        good = False
    if "train_error" in item:
        for index in TRAIN_ERROR_WORDS:
            errors[index] = (int(item["train_error"]), 0)
        good = False
    if "sync_error" in item:
        errors[TRAIN_WORDS] = (int(item["sync_error"]), 0)
        good = False
    if "short" in item:
        missing = int(item["short"])
        keep = HEADER_OFFSET + 2 + payload_words(len(samples)) - missing
        body = words[HEADER_OFFSET : keep]
        words = np.concatenate([words[:HEADER_OFFSET], body, np.array(split32(crc32_words(body)), np.uint32)])
        good = False

    # settings inside the frame
    offset = None
    if "commit" in item or "writes" in item or "host" in item:
        offset = HEADER_OFFSET + int(item.get("offset", 0))
        if not 0 <= offset <= len(words):
            raise CaseError(f"settings offset {item.get('offset')} outside the frame of row {seq}")

    if "cut" in item:
        words = words[: int(item["cut"])]
    stream.lines.append(f"F {seq} {len(words)}")
    if offset is None:
        stream.words(words, errors)
    else:
        stream.words(words[:offset], errors)
        if "commit" in item or "writes" in item:
            stream.settings(item.get("writes", item.get("commit", {})), "commit" in item)
        stream.host(item.get("host", {}))
        stream.words(words[offset:], {i - offset: e for i, e in errors.items() if i >= offset})

    # A frame without training is a link loss, and one without its sync
    # word is dropped by the receiver, which then sees a missing row.
    if "cut" in item:
        stream.events.append(Frame(seq, samples, header, good=False, cut=True))
        stream.stop(CUT_STOP_NS)
    elif "train_error" in item:
        stream.events.append(Stop(start))
        stream.idle(FRAME_GAP)
    elif "sync_error" in item:
        stream.idle(FRAME_GAP)
    else:
        stream.events.append(Frame(seq, samples, header, good=good))
        stream.idle(FRAME_GAP + missing)


def build_stream(case, channels=None):
    """The stimulus lines and the event list of a case."""
    case = dict(case)
    if set(case) - CASE_KEYS:
        raise CaseError(f"unknown case keys {sorted(set(case) - CASE_KEYS)}")
    if channels is not None:
        case["channels"] = channels
    stream = Stream(case["channels"])
    for name, value in case.get("phy", {}).items():
        if name not in PHY_SETTINGS:
            raise CaseError(f"unknown PHY setting {name!r}")
        stream.lines.append(f"C phy_{name} {int(value)}")
    if case.get("settings"):
        stream.settings(case["settings"], True)
    stream.idle(LEAD_IDLE)

    seen = {}
    for item in case["stream"]:
        if len(item) != 1 and "row" not in item:
            raise CaseError(f"unknown stream item {item}")
        if "rows" in item:
            first, last = item["rows"]
            for seq in range(first, last + 1):
                send_frame(stream, case, {}, seq, seen)
        elif "row" in item:
            if set(item) - ROW_KEYS:
                raise CaseError(f"unknown keys {sorted(set(item) - ROW_KEYS)} in {item}")
            send_frame(stream, case, item, item["row"], seen)
        elif "stop" in item:
            stream.stop(int(item["stop"]))
        elif "idle" in item:
            stream.idle(int(item["idle"]))
        elif "host" in item:
            stream.host(item["host"])
        else:
            raise CaseError(f"unknown stream item {item}")
    stream.lines.append("Z")
    return stream


# ----------------------------------------------------------------------------
# Block acceptance
# ----------------------------------------------------------------------------
def snapshot(events, header, initial):
    """Settings a block starting at this header may use: one, or two when a
    commit lies near its row 0."""
    sure = initial
    near = []
    for event in events:
        if not isinstance(event, Commit):
            continue
        if event.position < header - COMMIT_EARLY:
            sure = event.settings
        elif event.position <= header + COMMIT_LATE:
            near.append(event.settings)
    if len(near) > 1:
        raise CaseError(f"two commits near the row 0 at word {header}")
    return [sure] + near


def accept(events, channels):
    """Run the block acceptance rules over the events. Yields ('block',
    number, samples, settings list) and ('gap', cause, first, count)."""
    initial = Settings.reset(channels)
    writing = None            # (block, next row, rows, settings)
    last = None

    for event in events:
        if isinstance(event, Commit):
            continue
        if isinstance(event, Stop) or (isinstance(event, Frame) and event.cut):
            if writing is not None:
                yield ("gap", GAP_LINK, writing[0], 1)
                last = writing[0]
                writing = None
            continue

        block, row = event.seq >> 5, event.seq & (ROWS - 1)

        # a bad row is never trusted, whatever its header says
        if not event.good:
            if writing is not None:
                yield ("gap", GAP_CRC, writing[0], 1)
                last = writing[0]
                writing = None
            continue

        if writing is not None:
            number, expect, rows, settings = writing
            if block == number and row == expect:
                rows.append(event.samples)
                if row == ROWS - 1:
                    yield ("block", number, np.stack(rows), settings)
                    last = number
                    writing = None
                else:
                    writing = (number, expect + 1, rows, settings)
                continue
            if block == number and row > expect:
                yield ("gap", GAP_MISSING, number, 1)
                last = number
                writing = None
                continue
            yield ("gap", GAP_SEQUENCE, number, 1)
            last = number
            writing = None
            if row != 0:
                continue

        if row != 0:
            continue
        if last is not None and block > last + 1:
            yield ("gap", GAP_SEQUENCE, last + 1, block - last - 1)
        writing = (block, 1, [event.samples], snapshot(events, event.header, initial))


# ----------------------------------------------------------------------------
# Outcomes written by hand
# ----------------------------------------------------------------------------
def block_frames(events, number):
    frames = [e for e in events if isinstance(e, Frame) and e.good and e.seq >> 5 == number]
    rows = [f.seq & (ROWS - 1) for f in frames]
    if rows != list(range(ROWS)):
        raise CaseError(f"block {number} is not sent once in order (rows {rows})")
    return frames


def searched(samples, choices, number, matcher):
    """Records of a block searched in full with one or two settings copies,
    chained, and the matcher advanced past its block record."""
    if len(choices) == 1:
        records, table = search_block(samples, choices[0], number, matcher=matcher)
        matcher.close(number, [table])
        return records
    alternatives = {}
    tables = []
    for settings in choices:
        alternatives[settings.generation], table = search_block(samples, settings, number, matcher=matcher)
        tables.append(table)
    matcher.close(number, tables)
    return [Alternatives(number, alternatives)]


def block_outcome(stream, entry, matcher):
    number = int(entry["block"])
    frames = block_frames(stream.events, number)
    samples = np.stack([f.samples for f in frames])
    if entry.get("settings") == "reset":
        choices = [Settings.reset(stream.channels)]
    else:
        choices = snapshot(stream.events, frames[0].header, Settings.reset(stream.channels))
    if entry.get("void") or entry.get("cut"):
        records, _ = search_block(samples, choices[-1], number, matcher=matcher)
        matcher.empty()
        return [Void(number, records[:-1], cut=bool(entry.get("cut")))]
    if entry.get("lost"):
        # lost after its block record left the core, so the tables move on
        return [Void(number, searched(samples, choices[-1:], number, matcher), lost=True)]
    return searched(samples, choices, number, matcher)


def outcome_records(stream, outcome, matcher=None):
    """Records of an outcome list, for cases whose block fates the scenario
    runner cannot derive (domain resets). A reset entry empties the chain
    tables without a record. A gap entry marked "closer" comes from the
    record closer after its block left the core whole, so the core keeps
    its tables."""
    matcher = Matcher() if matcher is None else matcher
    out = []
    for entry in outcome:
        if "gap" in entry:
            cause, first, count = entry["gap"]
            out.append(gap_record(cause, first, count))
            if not entry.get("closer"):
                matcher.empty()
        elif "block" in entry:
            out.extend(block_outcome(stream, entry, matcher))
        elif "reset" in entry:
            matcher.empty()
        elif "either" in entry:
            branches = [matcher.copy() for _ in entry["either"]]
            out.append(Choice([outcome_records(stream, option, branch)
                               for option, branch in zip(entry["either"], branches)]))
            matcher.previous = merge(branches).previous
        else:
            raise CaseError(f"unknown outcome entry {entry}")
    return out


def expected(case, channels=None):
    """Expected record stream: record values, Alternatives, Void groups and
    comments."""
    stream = build_stream(case, channels)
    out = [Comment(line) for line in case.get("derivation", [])]
    if "outcome" in case:
        return stream, out + outcome_records(stream, case["outcome"])
    matcher = Matcher()
    for outcome in accept(stream.events, stream.channels):
        if outcome[0] == "gap":
            _, cause, first, count = outcome
            out.append(gap_record(cause, first, count))
            matcher.empty()
            continue
        _, number, samples, choices = outcome
        out.extend(searched(samples, choices, number, matcher))
    return stream, out


def expected_lines(records):
    lines = []
    for item in records:
        if isinstance(item, Alternatives):
            for generation, block in item.records.items():
                lines.append(f"alt {generation}")
                lines.extend(to_hex(r) for r in block)
            lines.append("end")
        elif isinstance(item, Choice):
            for index, option in enumerate(item.options):
                lines.append("either" if index == 0 else "or")
                lines.extend(expected_lines(option))
            lines.append("end")
        elif isinstance(item, Void):
            lines.append(f"{'lost' if item.lost else 'cut' if item.cut else 'void'} {item.block}")
            lines.extend(to_hex(r) for r in item.records)
            lines.append("end")
        elif isinstance(item, Comment):
            lines.append(f"# {item.text}".rstrip())
        else:
            lines.append(to_hex(item))
    return lines
