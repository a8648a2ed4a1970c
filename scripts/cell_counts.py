#!/usr/bin/env python3
"""Cell counts of a synthesized netlist by kind and threshold flavour, from its flat cell usage report."""

import argparse
import re
import sys

SLVT_LIMIT_PCT = 28.0

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def read_usage(path):
    cells = {}
    for line in open(path):
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if match and match.group(3) != "cells":
            count, area, name = int(match.group(1)), float(match.group(2)), match.group(3)
            total = cells.get(name, (0, 0.0))
            cells[name] = (total[0] + count, total[1] + area)
    return cells


def kind(name):
    if name.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if name.startswith(("DFF", "SDF")):
        return "flop"
    if name.startswith(("DHL", "DLL")):
        return "latch"
    if name.startswith("ICG"):
        return "clock gate"
    if name.startswith(("BUF", "INV", "CKINV", "HB")):
        return "buffer or inverter"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("usage")
    parser.add_argument("--check", action="store_true", help="fail if SLVT cells pass their share")
    args = parser.parse_args()

    cells = read_usage(args.usage)
    if not cells:
        print(f"no cells read from {args.usage}", file=sys.stderr)
        return 2

    kinds = {}
    flavours = {}
    for name, (count, area) in cells.items():
        group = kind(name)
        kinds.setdefault(group, [0, 0.0])
        kinds[group][0] += count
        kinds[group][1] += area
        if group == "macro":
            continue
        match = re.search(r"_ASAP7_75t_(\w+)$", name)
        flavour = FLAVOURS.get(match.group(1), "other") if match else "other"
        flavours.setdefault(flavour, 0)
        flavours[flavour] += count

    standard = sum(count for group, (count, _) in kinds.items() if group != "macro")
    print(f"{'kind':<20} {'cells':>8} {'area um2':>10}")
    for group in ["flop", "latch", "clock gate", "buffer or inverter", "logic", "macro"]:
        if group in kinds:
            print(f"{group:<20} {kinds[group][0]:>8} {kinds[group][1]:>10.1f}")
    print(f"{'standard cells':<20} {standard:>8} {sum(a for g, (_, a) in kinds.items() if g != 'macro'):>10.1f}")
    print()
    print(f"{'flavour':<20} {'cells':>8} {'share %':>10}")
    for flavour in ["RVT", "LVT", "SLVT", "other"]:
        if flavour in flavours:
            print(f"{flavour:<20} {flavours[flavour]:>8} {100.0 * flavours[flavour] / standard:>10.1f}")

    slvt = 100.0 * flavours.get("SLVT", 0) / standard
    if args.check and slvt > SLVT_LIMIT_PCT:
        print(f"FAIL: SLVT is {slvt:.1f}% of the cells, over {SLVT_LIMIT_PCT}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
