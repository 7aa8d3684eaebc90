#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Block path cases at the work-queue and row limits
# ============================================================================

import argparse
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "block_path"))

from gen_cases import GAP_LINK, GAP_SEQUENCE, SEAM_TONES, Case, initial   # noqa: E402

# gaps_blocked rises once the work queue holds DEPTH - 4 entries
QUEUE_THRESHOLD = 28

# cycles for four tiles with slot returns of up to 6,000 cycles each
READ_DRAIN = 60000


def fill_queue(name, busy):
    # The descriptor sink stalls while block 600 is read, so the tile reader
    # never goes idle and nothing leaves the work queue. Blocks 601 to 630
    # each get row 0 and then LINK_DOWN, and each is lost with cause 4. The
    # first 28 gap events fill the queue to its threshold, and the gap
    # events of 629 and 630 are refused (the record closer reports them).
    # Block 631 then completes with the queue still at the threshold and is
    # dropped unqueued, which frees its device. After the stall, 600 is
    # searched, the 28 queued gaps follow in order, and 632 is searched.
    case = Case(name, 600, SEAM_TONES)
    s = initial(case)
    losses = QUEUE_THRESHOLD + 2
    case.command("stall 1")
    case.rows_of(600)
    for block in range(601, 601 + losses):
        case.row(block, 0)
        case.command("linkdown")
        case.command("idle 200")
    case.rows_of(601 + losses)
    if busy:
        case.rows_of(602 + losses, 0, 1)
        case.command("stall 0")
        case.rows_of(602 + losses, 2, 31)
    else:
        case.command("stall 0")
        case.command(f"idle {READ_DRAIN}")
        case.rows_of(602 + losses)
    case.searched(600, s)
    for block in range(601, 601 + QUEUE_THRESHOLD):
        case.gap(block, GAP_LINK)
    case.searched(602 + losses, s)
    case.blocks_lost(losses)
    return case


def gap_queue_full():
    # Row 0 of 632 comes once the read of 600 has ended.
    return fill_queue("gap_queue_full", busy=False)


def gap_queue_full_busy():
    # Row 0 of 632 comes while the read of 600 is still stalled. The device
    # of 631 is free, so 632 takes it under rule 1 and the read goes on.
    # The testbench takes completion from blocks_complete, which counts the
    # unqueued block, and expects rule 2 (an abort of 600) instead.
    return fill_queue("gap_queue_full_busy", busy=True)


def row0_cut():
    # LINK_DOWN right after the ROW_START of a row 0, before its first
    # sample word. With no block being written (701 after the complete 700)
    # the row is dropped and counted, and no record is made, so row 0 of 702
    # reports 701 as skipped (cause 3). With 702 being written, the cut row 0
    # of 703 ends 702 with cause 4 and is not counted, and 704 reports 703 as
    # skipped.
    case = Case("row0_cut", 700, SEAM_TONES)
    s = initial(case)
    case.rows_of(700)
    case.cut(701, 0, 0)
    case.rows_of(702, 0, 5)
    case.cut(703, 0, 0)
    case.rows_of(704)
    case.searched(700, s)
    case.gap(701, GAP_SEQUENCE)
    case.gap(702, GAP_LINK)
    case.gap(703, GAP_SEQUENCE)
    case.searched(704, s)
    case.blocks_lost(1)
    return case


CASES = {
    "gap_queue_full": gap_queue_full,
    "row0_cut": row0_cut,
}

# Cases that fail today, run only by name.
FAILING = {
    "gap_queue_full_busy": gap_queue_full_busy,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.cases:
        case = {**CASES, **FAILING}[name]()
        case.write(args.out)
        print(f"{name}: {len(case.rows)} rows, {len(case.blocks)} expected blocks, "
              f"{len(case.expected)} expected items, {case.rows_dropped()} rows dropped")


if __name__ == "__main__":
    main()
