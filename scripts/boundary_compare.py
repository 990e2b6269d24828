#!/usr/bin/env python3
# ==============================================================================
# boundary_compare.py
# Flat against view slack at partition pins
# ==============================================================================

import argparse
import statistics
import sys


def read_pins(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["Pin", "Side", "Setup", "Hold"]:
            sys.exit(f"ERROR {path}: not a pin slack table")
        for number, line in enumerate(handle, start=2):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"ERROR {path} line {number}: {line.strip()}")
            pin, side, setup, hold = fields
            table[pin] = (side, setup, hold)
    if not table:
        sys.exit(f"ERROR {path}: no pins")
    return table


def number(text):
    return None if text == "none" else float(text)


parser = argparse.ArgumentParser()
parser.add_argument("flat")
parser.add_argument("views")
parser.add_argument("--rows", type=int, default=5)
arguments = parser.parse_args()

flat = read_pins(arguments.flat)
views = read_pins(arguments.views)
if flat.keys() != views.keys():
    only = sorted(flat.keys() ^ views.keys())
    sys.exit(f"ERROR the tables list different pins, e.g. {only[:5]}")

# Worst pins of each side and check
for check, column in (("setup", 1), ("hold", 2)):
    for side in ("output", "input"):
        rows = []
        for pin, (pin_side, *slacks) in flat.items():
            if pin_side != side:
                continue
            flat_slack = number(slacks[column - 1])
            view_slack = number(views[pin][column])
            if flat_slack is None or view_slack is None:
                continue
            rows.append((min(flat_slack, view_slack), pin, flat_slack, view_slack))
        if not rows:
            continue
        rows.sort()
        differences = [flat_slack - view_slack for _, _, flat_slack, view_slack in rows]
        print(f"{check} {side}s: {len(rows)} pins, flat - views median "
              f"{statistics.median(differences):+.1f} ps, from {min(differences):+.1f} "
              f"to {max(differences):+.1f} ps")
        print(f"  {'Pin':<36} {'Flat':>8} {'Views':>8} {'Diff':>8}")
        for _, pin, flat_slack, view_slack in rows[:arguments.rows]:
            print(f"  {pin:<36} {flat_slack:8.1f} {view_slack:8.1f} {flat_slack - view_slack:+8.1f}")
        print()
