#!/usr/bin/env python3
"""Samples lost and longest wait of the lane's history write buffer against every read pattern of pass 0.

The head entry is written in each cycle in which the engine does not read its
bank, as in prach_ingest, and a sample that finds every entry full is lost.
With --direct, a sample that finds the buffer empty and its bank free is
written in the cycle in which it arrives, as prach_ingest does.
"""
import argparse
import itertools
import sys

SPAN = 16


def pass0_banks(start):
    banks = []
    for butterfly in range(64):
        for element in (butterfly, butterfly + 128, butterfly + 64, butterfly + 192):
            banks.append(((start + element) % 1024) >> 7 & 1)
    return banks


def read_windows(length):
    # every stretch of pass 0 (with idle cycles around it) that a run can meet
    windows = set()
    for start in range(256):
        banks = [None] * 24 + pass0_banks(start) + [None] * 24
        for first in range(len(banks) - length):
            windows.add(tuple(banks[first:first + length]))
    return windows


def simulate(window, arrivals, banks, depth, direct):
    buffer = []
    lost = 0
    longest = 0
    pending = dict(zip(arrivals, banks))
    for cycle, engine_bank in enumerate(window):
        empty = not buffer
        if buffer and engine_bank != buffer[0][0]:
            _, entered = buffer.pop(0)
            longest = max(longest, cycle - entered)
        if cycle in pending:
            if direct and empty and engine_bank != pending[cycle]:
                continue
            if len(buffer) < depth:
                buffer.append((pending[cycle], cycle))
            else:
                lost += 1
    if buffer:
        raise RuntimeError("window too short to drain the buffer")
    return lost, longest


def search(depth, count, consecutive, windows, direct):
    if consecutive:
        placements = [tuple(range(count))]
    else:
        placements = [(0,) + rest for rest in itertools.combinations(range(1, SPAN), count - 1)]
    worst_lost = 0
    worst_wait = 0
    for arrivals in placements:
        for boundary in range(count + 1):
            for bank in (0, 1):
                banks = [bank if index < boundary else 1 - bank for index in range(count)]
                for window in windows:
                    lost, wait = simulate(window, arrivals, banks, depth, direct)
                    worst_lost = max(worst_lost, lost)
                    worst_wait = max(worst_wait, wait)
    return worst_lost, worst_wait


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depths", default="2,3,4,5")
    parser.add_argument("--runs", default="1,2,3,4,5,6,7")
    parser.add_argument("--spread", action="store_true", help="any placement within 16 cycles")
    parser.add_argument("--direct", action="store_true", help="a sample meeting an empty buffer and a free bank is written at once")
    args = parser.parse_args()
    windows = read_windows(SPAN + 24)
    print(f"{len(windows)} distinct read windows, {'spread' if args.spread else 'consecutive'} runs, "
          f"{'with' if args.direct else 'without'} direct writes")
    print("depth run lost longest_wait")
    for depth in (int(value) for value in args.depths.split(",")):
        for count in (int(value) for value in args.runs.split(",")):
            lost, wait = search(depth, count, not args.spread, windows, args.direct)
            print(f"{depth} {count} {lost} {wait}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
