#!/usr/bin/env python3
"""Bank schedule of the derivative's window walk: which write-back latencies P let a read and a write meet in one bank."""

import argparse
import sys

ROWS = 128
BANKS = 4
SLOT_CYCLES = 4


def window_slots(peak_range, drop_bubbles):
    """Pairs of one column in walk order, None for a bubble."""
    first_row = peak_range - 8
    first_pair = first_row // 2
    pairs = (peak_range + 7) // 2 - first_pair + 1
    in_range = [0 <= 2 * pair + 1 and 2 * pair <= ROWS - 1 for pair in range(first_pair, first_pair + pairs)]
    leading = in_range.index(True)
    order = [first_pair + (leading + slot) % pairs for slot in range(pairs)]
    slots = [pair if 0 <= 2 * pair + 1 and 2 * pair <= ROWS - 1 and slot < pairs - leading else None
             for slot, pair in enumerate(order)]
    if drop_bubbles:
        slots = [pair for pair in slots if pair is not None]
    return slots


def collisions(peak_range, peak_doppler, latency, drop_bubbles):
    """Cycles of the walk in which one bank is read and written."""
    columns = 4 if peak_doppler % 4 == 0 else 5
    slots = window_slots(peak_range, drop_bubbles)
    reads = {}
    writes = {}
    cycle = 0
    for column in range(columns):
        for pair in slots:
            if pair is not None:
                reads.setdefault(cycle, set()).add(pair % BANKS)
                writes.setdefault(cycle + latency, set()).add(pair % BANKS)
            cycle += SLOT_CYCLES
    return [cycle for cycle in reads if reads[cycle] & writes.get(cycle, set())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--latencies", default="1-32", help="range of P to try, in cycles")
    parser.add_argument("--drop-bubbles", action="store_true", help="walk the in-range pairs only")
    args = parser.parse_args()
    low, high = (int(value) for value in args.latencies.split("-"))

    # Every window: peaks at every range and Doppler bin
    safe = []
    for latency in range(low, high + 1):
        failing = [(peak_range, peak_doppler)
                   for peak_range in range(ROWS) for peak_doppler in range(64)
                   if collisions(peak_range, peak_doppler, latency, args.drop_bubbles)]
        windows = ROWS * 64
        if failing:
            example = failing[0]
            print(f"P {latency:2d}: {len(failing):5d} of {windows} windows collide, first at range {example[0]}, Doppler {example[1]}")
        else:
            print(f"P {latency:2d}: no window collides")
            safe.append(latency)
    print("walk schedule: safe P " + (", ".join(str(latency) for latency in safe) if safe else "none"))
    sys.exit(0 if safe else 1)


if __name__ == "__main__":
    main()
