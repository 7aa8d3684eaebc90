#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Block path stimulus and expected descriptors
# ============================================================================

import argparse
import os
import sys

import numpy as np

root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, root)

from model.frames import build_frame, parse_frame             # noqa: E402
from model.normalize import normalize                         # noqa: E402
from model.params import LINK_IDLE, ROWS, Settings, tiles     # noqa: E402
from model.records import GAP_CRC, GAP_LINK, GAP_MISSING      # noqa: E402
from model.records import GAP_SEQUENCE                        # noqa: E402
from model.scenario import row_samples                        # noqa: E402
from model.taylor import tile_buffers                         # noqa: E402

CHANNELS  = 4096
TILES     = tiles(CHANNELS)
GAP_ABORT = 5
GAP_RESET = 6

# row end bits, and LINK_DOWN in place of the ROW_END
END_GOOD   = 3
END_CRC    = 2
END_LENGTH = 1
END_LINK   = 4

# word of a row that a sweep times, and the warning of the read end
START_WORD      = 0
END_WORD        = 2
WARN_LAST_WORDS = 0
WARN_STALL      = 1

# settings changes inside a row
SET_NONE   = 0
SET_OFFER  = 1    # visible from the cycle the ROW_START is first offered
SET_TAKEN  = 2    # changes at the edge that takes the ROW_START
SET_MIDDLE = 3    # changes after sample word 1,000 of the row


def pack_settings(settings):
    """settings_t of the package: threshold, drift_min, drift_max, chan_lo,
    chan_hi, generation, chain_enable, chain_chan_tol, chain_drift_tol,
    mask_page, mask_copy, most significant first (85 bits). The mask page
    and copy are left at 0, as the sdram side sets the copy itself."""
    value = settings.threshold & 0x1FFF
    for field, width in (("drift_min", 8), ("drift_max", 8), ("chan_lo", 18), ("chan_hi", 18),
                         ("generation", 8), ("chain_enable", 1), ("chain_chan_tol", 4),
                         ("chain_drift_tol", 4)):
        value = (value << width) | (getattr(settings, field) & ((1 << width) - 1))
    value <<= 3
    return f"{value:022x}"


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------
class Case:
    def __init__(self, name, seed, tones=(), builds=(0,)):
        self.name = name
        self.builds = builds      # FIELD_UPGRADE values the case runs at
        self.source = {"channels": CHANNELS, "seed": seed, "tones": list(tones)}
        self.rows = []            # sample rows as sent, 2,048 words each
        self.stream = []
        self.expected = []
        self.blocks = []          # expected tile buffers, one entry per block
        self.block_index = {}
        self.sent = {}            # good rows by sequence number, last occurrence
        self.occurrence = {}
        self.settings = Settings.reset(CHANNELS)
        self.events = []          # row events and port levels, for the rows-dropped count
        self.lost = None          # SDRAM_BLOCKS_LOST at the end, when the case states it
        self.first = None         # first block numbers allowed, when a timed reset decides

    # rows ------------------------------------------------------------------
    def _frame(self, seq, fault=None):
        occurrence = self.occurrence.get(seq, 0)
        self.occurrence[seq] = occurrence + 1
        samples = row_samples(self.source, seq, occurrence)
        words = build_frame(seq, samples)
        if fault == "crc":
            words = words.copy()
            words[70] ^= 1 << 9
        elif fault == "short":
            words = np.concatenate([words[:300], words[-2:]])
        idle = np.full(8 + (len(build_frame(seq, samples)) - len(words)), LINK_IDLE, np.uint32)
        if fault == "long":
            # a word that is neither idle nor training right after the CRC
            idle[0] = 0x5A5A5
        parsed = parse_frame(np.concatenate([words, idle]), CHANNELS)
        assert parsed["seq"] == seq & 0xFFFFF
        end = int(parsed["crc_ok"]) | (int(parsed["length_ok"]) << 1)
        assert (end == END_GOOD) == (fault is None)
        values = parsed["samples"].astype(np.uint32)
        self.rows.append(values[0::2] | (values[1::2] << 16))
        if fault is None:
            self.sent[seq] = parsed["samples"]
        return len(self.rows) - 1, end

    def row(self, block, row, fault=None, settings_mode=SET_NONE, settings=None):
        seq = 32 * block + row
        index, end = self._frame(seq, fault)
        value = "0"
        if settings is not None:
            value = pack_settings(settings)
        self.events.append(("row", seq, fault is None))
        self.stream.append(f"row {seq:x} {index} {end} {settings_mode} {value}")
        self.stream.append(f"idle {200 + (seq * 37) % 300}")

    def rows_of(self, block, first=0, last=ROWS - 1):
        for row in range(first, last + 1):
            self.row(block, row)

    def cut(self, block, row, words):
        index, _ = self._frame(32 * block + row)
        self.events.append(("row", 32 * block + row, False))
        self.stream.append(f"cut {32 * block + row:x} {index} {words}")
        self.stream.append("idle 2000")

    def command(self, text):
        word, *fields = text.split()
        if word in ("settings_ok", "devices_ready"):
            self.events.append((word, fields[0] == "1"))
        elif word == "linkdown":
            self.events.append((word,))
        elif word == "reset":
            self.events.append((word, int(fields[0], 16)))
        self.stream.append(text)

    def timed_reset(self, block, word, delay, end=END_GOOD, length=20):
        """Row 0 of `block`, with an sdram reset timed from its row_start
        (word 0) or its row_end or link_down (word 2). The rest of the row is
        abandoned."""
        seq = 32 * block
        fault = {END_CRC: "crc", END_LENGTH: "long"}.get(end)
        index, bits = self._frame(seq, fault)
        assert end == END_LINK or bits == end
        self.events.append(("reset", seq))
        self.stream.append(f"first_reset {seq:x} {index} {word} {delay} {length} {end}")

    def sweep(self, block, row, read_block, at, decided=-1, word=START_WORD, reset_at=-1,
              reset_length=0, warning=WARN_LAST_WORDS):
        """Time the row event of the next row line so that the read of
        `read_block` ends in cycle c`at`, with c0 the cycle of the row event.
        `decided` is the cycle of row_decided (-1 leaves only the bound)."""
        self.stream.append(f"sweep {32 * block + row:x} {read_block:x} {word} {at} {decided} "
                           f"{reset_at} {reset_length} {warning}")

    def commit(self, **fields):
        self.settings = Settings(**{**self.settings.__dict__, **fields}).committed()
        return self.settings

    def mask(self, mask, word=-1, **fields):
        """Commit a mask of groups 0 to 63 with the other fields. Its copy is
        filled at once, or from sample word `word` of the next row, and the
        next settings change applies it."""
        assert 0 not in self.builds
        settings = self.commit(mask=mask, **fields)
        self.stream.append(f"mask {mask:016x} {word}")
        if word < 0:
            self.stream.append("idle 200")
        return settings

    # expectations ----------------------------------------------------------
    def _block_data(self, block, mask=0):
        samples = np.stack([self.sent[32 * block + row] for row in range(ROWS)])
        q, stats = normalize(samples, mask=mask)
        self.blocks.append(tile_buffers(q))
        return len(self.blocks) - 1, [s.mu for s in stats]

    def searched(self, block, settings, least=TILES, most=TILES):
        index, mus = self._block_data(block, settings.mask)
        self.expected.append(f"tiles {block:x} {index} {least} {most} {pack_settings(settings)} "
                             + " ".join(f"{mu:x}" for mu in mus))

    def partial(self, block, settings, least=0, most=TILES - 1):
        """A block whose search is cut short: its first tiles, from `least`
        to `most` of them."""
        self.searched(block, settings, least, most)

    def gap(self, block, cause, count=1):
        self.expected.append(f"gap {block:x} {cause} {count}")

    def blocks_lost(self, count):
        self.lost = count

    def first_block(self):
        """The first block of the card: the first good row 0 that can start a
        block, or a row 0 that an sdram reset cuts after its header."""
        settings_ok = False
        devices_ready = True
        for event in self.events:
            if event[0] == "settings_ok":
                settings_ok = event[1]
            elif event[0] == "devices_ready":
                devices_ready = event[1]
            elif event[0] == "linkdown":
                continue
            elif settings_ok and devices_ready and event[1] % ROWS == 0:
                if event[0] == "reset" or event[2]:
                    return event[1] // ROWS
        return None

    def rows_dropped(self):
        """SDRAM_ROWS_DROPPED at the end of the stream. A row that comes while
        no block is being written is dropped unless it is a good row 0 that
        can start a block. A good row that ends the block being written
        without continuing it or starting the next one is dropped too (causes
        2 and 3). A bad row ends the block with cause 1 or 4 and is not
        counted. An sdram reset clears the count."""
        writing = None            # (block, next row)
        dropped = 0
        settings_ok = False
        devices_ready = True
        for event in self.events:
            if event[0] == "settings_ok":
                settings_ok = event[1]
            elif event[0] == "devices_ready":
                devices_ready = event[1]
            elif event[0] == "linkdown":
                writing = None
            elif event[0] == "reset":
                writing = None
                dropped = 0
            else:
                _, seq, good = event
                block, row = seq >> 5, seq & (ROWS - 1)
                starts = row == 0 and good and settings_ok and devices_ready
                if writing is None:
                    if starts:
                        writing = (block, 1)
                    else:
                        dropped += 1
                elif not good:
                    writing = None
                elif (block, row) == writing:
                    writing = None if row == ROWS - 1 else (block, row + 1)
                elif starts:
                    writing = (block, 1)
                else:
                    writing = None
                    dropped += 1
        return dropped

    # output ------------------------------------------------------------------
    def write(self, out):
        folder = os.path.join(out, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stream.txt"), "w") as f:
            f.write("\n".join(self.stream + ["end"]) + "\n")
        with open(os.path.join(folder, "expected.txt"), "w") as f:
            lost = [] if self.lost is None else [f"lost {self.lost}"]
            if self.first is not None:
                first = ["first_either " + " ".join(f"{block:x}" for block in self.first)]
            elif self.first_block() is not None:
                first = [f"first {self.first_block():x}"]
            else:
                raise SystemExit(f"{self.name}: no block starts, so the case has no first block")
            f.write("\n".join(self.expected + [f"dropped {self.rows_dropped()}"] + lost + first + ["end"])
                    + "\n")
        np.savetxt(os.path.join(folder, "rows.hex"), np.concatenate(self.rows), fmt="%08x")
        words = []
        for buffers in self.blocks:
            pairs = buffers.astype(np.uint32)
            words.append((pairs[:, :, 0::2] | (pairs[:, :, 1::2] << 8)).reshape(-1))
        np.savetxt(os.path.join(folder, "tiles.hex"),
                   np.concatenate(words) if words else np.zeros(1, np.uint32), fmt="%04x")
        return len(self.stream)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
SEAM_TONES = [(1023, 100, 3000), (1030, -100, 3000), (3000, 31, 60000), (4090, 5, 40000)]


def initial(case):
    """Commit a first snapshot so that every block carries non-reset settings."""
    settings = case.commit(threshold=1900, drift_min=-100, drift_max=110, chan_lo=5,
                           chan_hi=CHANNELS - 7)
    case.command(f"settings {pack_settings(settings)}")
    case.command("settings_ok 1")
    return settings


def crc_error():
    # Row 5 of block 11 has a bad CRC, so 11 is lost with cause 1 and its
    # later rows are dropped. 12 follows 11, so no jump. Row 0 of 13 has a
    # bad CRC, so 13 never starts and is reported skipped when 14 starts.
    case = Case("crc_error", 11, SEAM_TONES)
    s = initial(case)
    case.rows_of(10)
    for row in range(ROWS):
        case.row(11, row, fault="crc" if row == 5 else None)
    case.rows_of(12)
    case.row(13, 0, fault="crc")
    case.rows_of(13, 1, 31)
    case.rows_of(14)
    case.searched(10, s)
    case.gap(11, GAP_CRC)
    case.searched(12, s)
    case.gap(13, GAP_SEQUENCE)
    case.searched(14, s)
    return case


def short_row():
    # A short frame (bad CRC) in block 15 and a long frame (good CRC, length
    # bad) in block 16 each lose their block with cause 1.
    case = Case("short_row", 15, SEAM_TONES)
    s = initial(case)
    case.rows_of(14)
    for row in range(ROWS):
        case.row(15, row, fault="short" if row == 9 else None)
    for row in range(ROWS):
        case.row(16, row, fault="long" if row == 20 else None)
    case.rows_of(17)
    case.searched(14, s)
    case.gap(15, GAP_CRC)
    case.gap(16, GAP_CRC)
    case.searched(17, s)
    return case


def missing_row():
    # Row 7 of block 21 never arrives: row 8 after row 6 loses 21 with cause
    # 2, and rows 8 to 31 are dropped with no record.
    case = Case("missing_row", 21, SEAM_TONES)
    s = initial(case)
    case.rows_of(20)
    case.rows_of(21, 0, 6)
    case.rows_of(21, 8, 31)
    case.rows_of(22)
    case.searched(20, s)
    case.gap(21, GAP_MISSING)
    case.searched(22, s)
    return case


def sequence_jump():
    # 30 complete, then row 0 of 34: blocks 31 to 33 lost as one record of
    # count 3. Block 35 is cut by row 0 of 37 (35 lost, cause 3), then 36 is
    # reported skipped. Block 38 is cut by row 5 of 39 (38 lost, cause 3, row
    # dropped, 39 never starts), and row 0 of 40 reports 39 skipped.
    case = Case("sequence_jump", 34, SEAM_TONES)
    s = initial(case)
    case.rows_of(30)
    case.rows_of(34)
    case.rows_of(35, 0, 4)
    case.rows_of(37)
    case.rows_of(38, 0, 3)
    case.rows_of(39, 5, 9)
    case.rows_of(40)
    case.searched(30, s)
    case.gap(31, GAP_SEQUENCE, 3)
    case.searched(34, s)
    case.gap(35, GAP_SEQUENCE)
    case.gap(36, GAP_SEQUENCE)
    case.searched(37, s)
    case.gap(38, GAP_SEQUENCE)
    case.gap(39, GAP_SEQUENCE)
    case.searched(40, s)
    return case


def restart(name, last, restart_block):
    # Blocks last-1 and last complete, last+1 cut after row 9 by row 0 of a
    # restarted sequence. last+1 is lost with cause 3, the restart itself
    # reports nothing, and the read of `last` is still running when the
    # restarted block starts, so that block must go to the other device.
    case = Case(name, 60 + last % 2, SEAM_TONES)
    s = initial(case)
    case.rows_of(last - 1)
    case.rows_of(last)
    case.rows_of(last + 1, 0, 9)
    case.rows_of(restart_block)
    case.rows_of(restart_block + 1)
    case.searched(last - 1, s)
    case.searched(last, s)
    case.gap(last + 1, GAP_SEQUENCE)
    case.searched(restart_block, s)
    case.searched(restart_block + 1, s)
    return case


def duplicate_row31():
    # Row 31 of block 40 arrives twice. The second copy comes while 40 is
    # read and no block is written, so it is dropped with no record.
    case = Case("duplicate_row31", 40, SEAM_TONES)
    s = initial(case)
    case.rows_of(40)
    sent = case.sent[32 * 40 + 31]
    case.row(40, 31)
    case.sent[32 * 40 + 31] = sent
    case.rows_of(41)
    case.searched(40, s)
    case.searched(41, s)
    return case


def link_loss():
    # LINK_DOWN with no block open reports nothing. Block 50 is cut in row 13
    # by LINK_DOWN and lost with cause 4. 51 follows 50, so no jump.
    case = Case("link_loss", 50, SEAM_TONES)
    s = initial(case)
    case.command("linkdown")
    case.command("idle 500")
    case.rows_of(50, 0, 12)
    case.cut(50, 13, 500)
    case.rows_of(51)
    case.rows_of(52)
    case.gap(50, GAP_LINK)
    case.searched(51, s)
    case.searched(52, s)
    return case


def double_cut():
    # Two link losses cut rows of device A in the middle of a page, leaving
    # 300 and then 250 words uncommitted in its page FIFO. Their credits must
    # come back, or the channel runs dry and stalls the writer. 72 and 73
    # are then searched in full, 72 again on device A.
    case = Case("double_cut", 70, SEAM_TONES)
    s = initial(case)
    case.rows_of(70, 0, 2)
    case.cut(70, 3, 812)
    case.rows_of(71, 0, 4)
    case.cut(71, 5, 762)
    case.rows_of(72)
    case.rows_of(73)
    case.rows_of(74)
    case.gap(70, GAP_LINK)
    case.gap(71, GAP_LINK)
    case.searched(72, s)
    case.searched(73, s)
    case.searched(74, s)
    return case


def settings_commit():
    # A commit in row 10 of 60 applies from 61. A copy visible when the
    # ROW_START of row 0 of 62 is taken applies to 62. A copy that changes
    # at the edge taking the ROW_START of row 0 of 63 applies from 64.
    case = Case("settings_commit", 62, SEAM_TONES)
    s0 = initial(case)
    case.rows_of(60, 0, 9)
    s1 = case.commit(threshold=2500, chan_lo=100)
    case.row(60, 10, settings_mode=SET_MIDDLE, settings=s1)
    case.rows_of(60, 11, 31)
    case.rows_of(61)
    s2 = case.commit(drift_min=-31, drift_max=31, chan_hi=3000)
    case.row(62, 0, settings_mode=SET_OFFER, settings=s2)
    case.rows_of(62, 1, 31)
    s3 = case.commit(threshold=100, drift_min=-124, drift_max=-1)
    case.row(63, 0, settings_mode=SET_TAKEN, settings=s3)
    case.rows_of(63, 1, 31)
    case.rows_of(64)
    case.searched(60, s0)
    case.searched(61, s1)
    case.searched(62, s2)
    case.searched(63, s2)
    case.searched(64, s3)
    return case


def no_settings():
    # No settings copy after reset: 70 and the first rows of 71 are dropped.
    # The copy arrives in row 5 of 71, but the devices are reported ready
    # only in row 3 of 72, so 73 is the first block to start. No block was
    # reported before, so nothing is reported for 70 to 72.
    case = Case("no_settings", 70, SEAM_TONES)
    case.command("devices_ready 0")
    case.rows_of(70)
    case.rows_of(71, 0, 4)
    s = case.commit(threshold=3100)
    case.command(f"settings {pack_settings(s)}")
    case.command("settings_ok 1")
    case.rows_of(71, 5, 31)
    case.rows_of(72, 0, 2)
    case.command("devices_ready 1")
    case.rows_of(72, 3, 31)
    case.rows_of(73)
    case.rows_of(74)
    case.searched(73, s)
    case.searched(74, s)
    return case


def search_abort():
    # Slot returns are held, so the read of 80 stops after two tiles. 81
    # completes on the other device, and row 0 of 82 meets rule 2: the read
    # of 80 is aborted (cause 5), 82 takes its device and 81 is read next.
    case = Case("search_abort", 80, SEAM_TONES)
    s = initial(case)
    case.command("hold 1")
    case.rows_of(80)
    case.rows_of(81)
    case.rows_of(82, 0, 2)
    case.command("hold 0")
    case.rows_of(82, 3, 31)
    case.rows_of(83)
    case.partial(80, s)
    case.gap(80, GAP_ABORT)
    case.searched(81, s)
    case.searched(82, s)
    case.searched(83, s)
    return case


def both_complete():
    # The descriptor sink stalls while the gap event of 90 (cause 1) is
    # waiting. 91 and 92 complete, and row 0 of 93 finds 91 either read
    # behind the stalled gap (rule 2) or waiting beside 92 (rule 3). Either
    # way 91 is lost with cause 5 and 93 takes its device.
    case = Case("both_complete", 90, SEAM_TONES)
    s = initial(case)
    case.command("stall 1")
    for row in range(ROWS):
        case.row(90, row, fault="crc" if row == 3 else None)
    case.rows_of(91)
    case.rows_of(92)
    case.rows_of(93, 0, 4)
    case.command("stall 0")
    case.rows_of(93, 5, 31)
    case.rows_of(94)
    case.gap(90, GAP_CRC)
    case.partial(91, s)
    case.gap(91, GAP_ABORT)
    case.searched(92, s)
    case.searched(93, s)
    case.searched(94, s)
    return case


def core_reset():
    # The core domain is reset 100 cycles after tile 1 of 100 has been handed
    # over, while both slots are still held. The block being read is lost
    # with cause 6, no later tile of it may reach the reset core, and the
    # next blocks are searched.
    case = Case("core_reset", 100, SEAM_TONES)
    s = initial(case)
    case.command("core_reset_at 64 1 400")
    case.rows_of(100)
    case.rows_of(101)
    case.rows_of(102)
    case.partial(100, s, least=2, most=2)
    case.gap(100, GAP_RESET)
    case.searched(101, s)
    case.searched(102, s)
    return case


def core_reset_long():
    # The core domain is in reset for 300,000 cycles (about three block
    # periods) from tile 1 of 110, so 110 is lost with cause 6 and no
    # descriptor is taken until row 0 of 114 has passed. At row 0 of 113, 111
    # is either read behind the reset (rule 2) or waiting beside the complete
    # 112 (rule 3), and either way 111 is lost with cause 5 and 113 takes its
    # device. At row 0 of 114, 112 and 113 are complete and neither can be
    # read, so rule 3 loses 112 with cause 5 and 114 takes its device.
    case = Case("core_reset_long", 110, SEAM_TONES)
    s = initial(case)
    case.command("core_reset_at 6e 1 300000")
    for block in range(110, 115):
        case.rows_of(block)
    case.partial(110, s, least=2, most=2)
    case.gap(110, GAP_RESET)
    case.partial(111, s)
    case.gap(111, GAP_ABORT)
    case.gap(112, GAP_ABORT)
    case.searched(113, s)
    case.searched(114, s)
    return case


def sdram_reset():
    # The sdram domain is reset in row 16 of 121 while 120 is read. The
    # domain forgets both blocks, so it reports nothing for them (the core
    # closes them with cause 6). Row 0 of 122 is offered in the first cycle
    # after the reset, with the settings and devices kept ready, and 122 is
    # searched in full.
    case = Case("sdram_reset", 120, SEAM_TONES)
    s = initial(case)
    case.rows_of(120)
    case.rows_of(121, 0, 15)
    index, _ = case._frame(32 * 121 + 16)
    case.command(f"reset {32 * 121 + 16:x} {index} 700 20")
    case.rows_of(122)
    case.rows_of(123)
    case.partial(120, s)
    case.searched(122, s)
    case.searched(123, s)
    return case


# ----------------------------------------------------------------------------
# Read ends against the job of a row event
# ----------------------------------------------------------------------------
JOB_CYCLES = 7
ANSWER     = 5            # job cycle of row_decided
RETRY_LAST = 3            # last job cycle in which a read end sends a header round


def header_answer(at):
    """Cycle of row_decided for a row 0 whose row_start is high in c0 with
    the manager free, when read_done is high in c`at`. A waiting read end
    goes first, a job starts in the cycle after its request is registered,
    and a read end in job cycles 0 to 3 sends the header round again behind
    the job of the read end."""
    if at <= 0:
        done_job = at + 1
        header_job = max(1, done_job + JOB_CYCLES)
        return header_job + ANSWER
    if at - 1 <= RETRY_LAST:
        return 1 + 2 * JOB_CYCLES + ANSWER
    return 1 + ANSWER


def read_end_sweep():
    # Device A reads block n and B is free when row 0 of n+1 arrives, with
    # read_done of n in each of the seven job cycles of the row 0 job (c1 to
    # c7), in the cycle of row_start (c0) and in the first cycle after the
    # job (c8). A read end in job cycles 0 to 3 sends the header round again,
    # so n+1 takes device A. Later ends leave n+1 on B. Points where B is read
    # instead give the same timing with no change of device.
    case = Case("read_end_sweep", 200, SEAM_TONES)
    s = initial(case)
    first = 200
    points = [1, 2, 3, 4, 5, 6, 7, 0, 8]
    case.rows_of(first)
    for number, at in enumerate(points):
        block = first + 1 + number
        case.sweep(block, 0, block - 1, at, header_answer(at))
        case.rows_of(block)
    last = first + len(points)
    case.rows_of(last + 1)
    for block in range(first, last + 2):
        case.searched(block, s)
    case.blocks_lost(0)
    return case


def read_end_queue():
    # Device X reads block m with the slot returns held, so that the complete
    # m+1 waits on the other device with its read entry at the head of the
    # work queue. Row 0 of m+2 then meets rule 2, with read_done of m in job
    # cycles 0 to 4 of its job. In cycles 0 to 3 the header goes round again
    # and takes the device just read without an abort. In cycle 4 the abort
    # finds the reader idle, so m is searched whole and not counted lost.
    # Last, m+1 is read while m+2 is written, and the ROW_END of row 31 of
    # m+2 is timed so that the read of m+1 ends in c8, the first cycle after
    # the job that queues the read entry of m+2. The read end must be applied
    # before that entry leaves.
    case = Case("read_end_queue", 210, SEAM_TONES)
    s = initial(case)
    block = 300
    case.rows_of(block)
    case.command("hold 1")
    case.rows_of(block + 1)
    for at in [1, 2, 3, 4, 5]:
        case.command("hold 0")
        case.sweep(block + 2, 0, block, at, header_answer(at))
        case.row(block + 2, 0)
        case.command("hold 1")
        case.rows_of(block + 2, 1, 31)
        block += 1
    case.command("hold 0")
    case.sweep(block + 2, 0, block, -300, header_answer(-300))
    case.row(block + 2, 0)
    case.command("hold 1")
    case.rows_of(block + 2, 1, 30)
    case.command("hold 0")
    case.sweep(block + 2, 31, block + 1, 8, 1 + ANSWER, word=END_WORD)
    case.row(block + 2, 31)
    case.rows_of(block + 3)
    for number in range(300, block + 4):
        case.searched(number, s)
    case.blocks_lost(0)
    return case


def queue_answer(at):
    """Cycle of row_decided for a row 0 whose row_start is high in c0 when
    read_done is high in c`at` (at < 0) and a read entry waits at the head.
    The job of the read end comes first, and the row event goes ahead of the
    queue job only if its request is registered by the next launch."""
    next_job = at + 1 + JOB_CYCLES
    if next_job >= 1:
        return next_job + ANSWER
    return max(1, next_job + JOB_CYCLES) + ANSWER


def read_start_sweep():
    # With the descriptor sink stalled, row 0 of c aborts the read of a
    # under rule 2 while b waits complete, and c completes while the reader
    # drains, so both devices hold complete blocks. The stall is released
    # once the last page of c is written, the drain ends and the read of b
    # starts in cycle R = c(at + 12). Row 0 of d comes at, R
    # and R+4. At R-5 its job goes before the queue job and rule 3 drops b.
    # From R-4 the read of b starts first and rule 2 aborts it. Either way b ends in one gap with cause 5, is counted lost
    # and was never read in full, and c is searched next.
    case = Case("read_start_sweep", 230, SEAM_TONES)
    s = initial(case)
    block = 500
    case.rows_of(block)
    for at in [-7, -8, -10, -12, -16]:
        case.command("stall 1")
        case.rows_of(block + 1)
        case.rows_of(block + 2)
        case.command("idle 3000")
        case.sweep(block + 3, 0, block, at, queue_answer(at), warning=WARN_STALL)
        case.command("stall 0")
        case.rows_of(block + 3)
        case.partial(block, s, least=1, most=1)
        case.gap(block, GAP_ABORT)
        case.gap(block + 1, GAP_ABORT)
        case.searched(block + 2, s)
        block += 3
    case.rows_of(block + 1)
    case.searched(block, s)
    case.searched(block + 1, s)
    case.blocks_lost(10)
    return case


def decision_bound():
    # Device B reads m-2 with the slot returns held while m-1 completes on A.
    # Row 0 of m comes in the cycle in which the queue job of m-1 launches
    # (c0, seven cycles after the job of the read end of m-2), and a core
    # reset from c5 ends the read of m-1 in c10, job cycle 3 of the row 0
    # job. The header waits for the queue job, goes round again and waits
    # for the job of the read end, so row_decided comes in c26, the bound.
    case = Case("decision_bound", 220, SEAM_TONES)
    s = initial(case)
    case.rows_of(400)
    case.rows_of(401)
    case.command("hold 1")
    case.rows_of(402)
    case.command("hold 0")
    case.sweep(403, 0, 401, -(JOB_CYCLES + 1), 3 * JOB_CYCLES + ANSWER, reset_at=5, reset_length=400)
    case.rows_of(403)
    case.rows_of(404)
    case.searched(400, s)
    case.searched(401, s)
    case.gap(402, GAP_RESET)
    case.searched(403, s)
    case.searched(404, s)
    return case


# ----------------------------------------------------------------------------
# First block of the card at an sdram reset
# ----------------------------------------------------------------------------
FIRST_DELAYS = [-2, -1] + list(range(15)) + [30]
FIRST_KINDS = {
    "start":  (START_WORD, END_GOOD),
    "good":   (END_WORD, END_GOOD),
    "crc":    (END_WORD, END_CRC),
    "length": (END_WORD, END_LENGTH),
    "link":   (END_WORD, END_LINK),
}


def first_name(kind, delay):
    return f"first_{kind}_{'m' if delay < 0 else ''}{abs(delay):02d}"


def first_reset(kind, delay):
    # Row 0 of block 5 is the first row since power-up, and an sdram reset
    # begins `delay` cycles after the first edge that sees its row_start, or
    # its row_end or link_down, high. A negative delay starts the reset that
    # many words before the ROW_START or the last word is offered. A reset
    # after the header and before the row's end makes 5 the first block, and
    # so does a good end. A bad end or a link loss drops the number, so block
    # 6, which follows whole, is then the first. Where the reset meets the
    # decision of the header or of the end, either number may stand, and the
    # testbench takes the side from the row events seen before the reset.
    # The sdram domain forgets block 5 and reports nothing for it.
    word, end = FIRST_KINDS[kind]
    case = Case(first_name(kind, delay), 300 + delay, SEAM_TONES)
    s = initial(case)
    case.timed_reset(5, word, delay, end)
    case.rows_of(6)
    case.searched(6, s)
    case.first = (5, 6)
    return case


# ----------------------------------------------------------------------------
# Channel-group mask (field upgrade)
# ----------------------------------------------------------------------------
# A strong tone in group 5 and the tile 2 tones of SEAM_TONES sit in groups
# that the cases mask, so a masked sample that reaches the sums shows.
MASK_TONES = SEAM_TONES + [(330, 0, 65000)]


def groups(*numbers):
    return sum(1 << number for number in numbers)


MASK_ONE       = groups(5)
MASK_SEAM      = groups(15, 16, 33, 48)          # 16, 33 and 48 lie in an overlap
MASK_TILE      = groups(*range(32, 48))          # tile 2 whole, g = 0
MASK_EVEN      = 0x5555555555555555
MASK_ODD       = 0xAAAAAAAAAAAAAAAA
MASK_EVERY     = (1 << 64) - 1


def masked_blocks(name, seed, first, masks):
    # Each block is committed with its own mask while the block before is
    # read, so the copy goes past one held copy and the current one.
    case = Case(name, seed, MASK_TONES, builds=(1, 2))
    initial(case)
    for number, mask in enumerate(masks):
        settings = case.mask(mask)
        case.command(f"settings {pack_settings(settings)}")
        case.rows_of(first + number)
        case.searched(first + number, settings)
    case.blocks_lost(0)
    return case


def mask_read_and_written():
    # S22. Block 700 is read with mask 1 and held after two tiles, 701 is
    # written with mask 2, and mask 3 is committed in row 10 of 701. Its
    # copy must go into the fourth copy, 700 keeps mask 1 to its last tile
    # and 702 takes mask 3.
    case = Case("mask_read_and_written", 700, MASK_TONES, builds=(1, 2))
    initial(case)
    s1 = case.mask(MASK_SEAM)
    case.command(f"settings {pack_settings(s1)}")
    case.rows_of(700)
    case.command("hold 1")
    s2 = case.mask(MASK_ODD)
    case.command(f"settings {pack_settings(s2)}")
    case.rows_of(701, 0, 9)
    s3 = case.mask(MASK_TILE | MASK_ONE)
    case.command(f"settings {pack_settings(s3)}")
    case.rows_of(701, 10, 31)
    case.command("hold 0")
    case.command("idle 60000")
    case.rows_of(702)
    case.searched(700, s1)
    case.searched(701, s2)
    case.searched(702, s3)
    case.blocks_lost(0)
    return case


def mask_abort_copy():
    # S24. Slot returns are held, so the read of 800 (mask 1) stops after two
    # tiles while 801 completes with mask 2. Row 0 of 802 (mask 3) aborts
    # the read under rule 2 and takes its device, which releases the copy of
    # 800. Mask 4 is copied from word 8 of that row, into the copy of 800,
    # while the reader drains. 800 ends in one gap with cause 5, 801 and 802
    # keep their masks and 803 takes mask 4.
    case = Case("mask_abort_copy", 800, MASK_TONES, builds=(1, 2))
    initial(case)
    s1 = case.mask(MASK_ONE)
    case.command(f"settings {pack_settings(s1)}")
    case.command("hold 1")
    case.rows_of(800)
    s2 = case.mask(MASK_EVEN)
    case.command(f"settings {pack_settings(s2)}")
    case.rows_of(801)
    s3 = case.mask(MASK_SEAM)
    case.command(f"settings {pack_settings(s3)}")
    s4 = case.mask(MASK_TILE, word=8)
    case.row(802, 0)
    case.command(f"settings {pack_settings(s4)}")
    case.rows_of(802, 1, 2)
    case.command("hold 0")
    case.rows_of(802, 3, 31)
    case.rows_of(803)
    case.partial(800, s1)
    case.gap(800, GAP_ABORT)
    case.searched(801, s2)
    case.searched(802, s3)
    case.searched(803, s4)
    return case


def mask_commits_in_block():
    # Block 900 goes to device A with mask 1, and 901 to device B with mask
    # 2 while 900 is read and held after two tiles. Masks 3 and 4 are both
    # committed in row 10 of 901, so the copy of mask 4 must pass the current
    # copy and the copies of both devices, including B's, which is no longer
    # current. 901 keeps mask 2, mask 3 is never used and 902 takes mask 4.
    case = Case("mask_commits_in_block", 900, MASK_TONES, builds=(1, 2))
    initial(case)
    s1 = case.mask(MASK_ONE)
    case.command(f"settings {pack_settings(s1)}")
    case.rows_of(900)
    case.command("hold 1")
    s2 = case.mask(MASK_SEAM)
    case.command(f"settings {pack_settings(s2)}")
    case.rows_of(901, 0, 9)
    s3 = case.mask(MASK_EVEN)
    case.command(f"settings {pack_settings(s3)}")
    s4 = case.mask(MASK_TILE)
    case.command(f"settings {pack_settings(s4)}")
    case.command("hold 0")
    case.rows_of(901, 10, 31)
    case.command("idle 20000")
    case.rows_of(902)
    case.searched(900, s1)
    case.searched(901, s2)
    case.searched(902, s4)
    case.blocks_lost(0)
    return case


CASES = {
    "crc_error": crc_error,
    "short_row": short_row,
    "missing_row": missing_row,
    "sequence_jump": sequence_jump,
    "restart_even": lambda: restart("restart_even", 1000, 0),
    "restart_odd": lambda: restart("restart_odd", 1001, 1),
    "duplicate_row31": duplicate_row31,
    "link_loss": link_loss,
    "double_cut": double_cut,
    "settings_commit": settings_commit,
    "no_settings": no_settings,
    "search_abort": search_abort,
    "both_complete": both_complete,
    "core_reset": core_reset,
    "core_reset_long": core_reset_long,
    "sdram_reset": sdram_reset,
    "read_end_sweep": read_end_sweep,
    "read_end_queue": read_end_queue,
    "decision_bound": decision_bound,
    "read_start_sweep": read_start_sweep,
}
for kind in FIRST_KINDS:
    for delay in FIRST_DELAYS:
        CASES[first_name(kind, delay)] = lambda kind=kind, delay=delay: first_reset(kind, delay)

CASES.update({
    "mask_groups_single": lambda: masked_blocks("mask_groups_single", 600, 600,
                                                [0, MASK_ONE, MASK_SEAM, MASK_TILE]),
    "mask_groups_many": lambda: masked_blocks("mask_groups_many", 610, 610,
                                              [MASK_EVEN, MASK_ODD, MASK_EVERY, 0]),
    "mask_read_and_written": mask_read_and_written,
    "mask_abort_copy": mask_abort_copy,
    "mask_commits_in_block": mask_commits_in_block,
})

# With the mask all zero the field upgrade must give release 1.0's
# descriptors and tiles, so the first sixteen cases run at both builds.
BOTH_BUILDS = ["crc_error", "short_row", "missing_row", "sequence_jump", "restart_even", "restart_odd",
               "duplicate_row31", "link_loss", "double_cut", "settings_commit", "no_settings",
               "search_abort", "both_complete", "core_reset", "core_reset_long", "sdram_reset"]

# Cases that fail on the RTL as it stands, run only by name.
FAILING = {}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.cases:
        case = {**CASES, **FAILING}[name]()
        if name in BOTH_BUILDS:
            case.builds = (0, 1)
        case.write(args.out)
        print(f"{name}: {len(case.rows)} rows, {len(case.blocks)} expected blocks, "
              f"{len(case.expected)} expected items, {case.rows_dropped()} rows dropped, "
              f"builds {' '.join(str(build) for build in case.builds)}")


if __name__ == "__main__":
    main()
