#!/usr/bin/env python3
"""Cells, flops and area by unit of a flat netlist whose cell names keep their unit's path."""

import argparse
import collections
import re
import sys

from cell_counts import kind, read_usage

INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\(")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
NET = re.compile(r"\\\S+|[\w$]+(?:\[\d+\])?")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}
BORDER = "(between units)"


def split_path(name):
    """Path components of an instance name, leaving dots inside brackets alone."""
    return re.split(r"\.(?![^\[]*\])", name.lstrip("\\"))


def unit_of(parts):
    """The top-level instance a cell belongs to, that instance with generate indices folded, and
    the part of the unit below it."""
    if len(parts) == 1:
        return BORDER, BORDER, "(own logic)"
    depth = 2 if parts[0].startswith("g_") and len(parts) > 2 else 1
    unit = ".".join(parts[:depth])
    sub = parts[depth] if len(parts) > depth + 1 else "(own logic)"
    return re.sub(r"\[\d+\]", "[i]", unit), unit, re.sub(r"\[\d+\]", "[i]", sub)


def read_netlist(path):
    """Each instance as [master, group, unit, part, inputs, outputs]."""
    cells = []
    current = None
    with open(path) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if match and match.group(1) != "module":
                group, unit, sub = unit_of(split_path(match.group(2)))
                current = [match.group(1), group, unit, sub, [], []]
                cells.append(current)
                text = line[match.end():]
            elif current is not None:
                text = line
            else:
                continue
            for pin, nets in PIN.findall(text):
                side = current[5] if pin in OUTPUT_PINS else current[4]
                side.extend(NET.findall(nets))
            if text.rstrip().endswith(");"):
                current = None
    return cells


def place_border_cells(cells):
    """Cells that synthesis left between the units go to the unit that drives their first driven
    input, or else to the unit that most of their loads belong to. Returns how many stay."""
    driver = {}
    loads = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        for net in cell[5]:
            driver[net] = index
        for net in cell[4]:
            loads[net].append(index)

    pending = [index for index, cell in enumerate(cells) if cell[1] == BORDER]
    while pending:
        left = []
        for index in pending:
            cell = cells[index]
            sources = [cells[driver[net]] for net in cell[4] if net in driver]
            placed = [source for source in sources if source[1] != BORDER]
            if placed:
                cell[1], cell[2] = placed[0][1], placed[0][2]
                cell[3] = BORDER
            elif sources:
                left.append(index)
            else:
                votes = collections.Counter((cells[load][1], cells[load][2]) for net in cell[5]
                                            for load in loads[net] if cells[load][1] != BORDER)
                if votes:
                    cell[1], cell[2] = votes.most_common(1)[0][0]
                    cell[3] = BORDER
                else:
                    left.append(index)
        if len(left) == len(pending):
            break
        pending = left
    return len(pending)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("usage", help="flat cell usage report of the same run, for cell areas")
    args = parser.parse_args()

    usage = read_usage(args.usage)
    if not usage:
        print(f"no cells read from {args.usage}", file=sys.stderr)
        return 2
    cell_area = {name: area / count for name, (count, area) in usage.items()}

    cells = read_netlist(args.netlist)
    unknown = {cell[0] for cell in cells} - set(cell_area)
    if unknown:
        print(f"cells not in {args.usage}: {' '.join(sorted(unknown))}", file=sys.stderr)
        return 2
    expected = sum(count for count, _ in usage.values())
    if len(cells) != expected:
        print(f"read {len(cells)} cells from {args.netlist}, the usage report counts {expected}", file=sys.stderr)
        return 2
    border_cells = sum(1 for cell in cells if cell[1] == BORDER)
    unplaced = place_border_cells(cells)

    units = collections.defaultdict(collections.Counter)
    parts_of = collections.defaultdict(collections.Counter)
    per_copy = collections.defaultdict(collections.Counter)
    copies = collections.defaultdict(set)
    for master, group, unit, sub, _, _ in cells:
        copies[group].add(unit)
        cell_kind = kind(master)
        for table in (units[group], parts_of[(group, sub)], per_copy[unit]):
            if cell_kind == "macro":
                table["macros"] += 1
                continue
            table["cells"] += 1
            table["area"] += cell_area[master]
            if cell_kind == "flop":
                table["flops"] += 1
            if cell_kind == "clock gate":
                table["gates"] += 1

    # Units: one copy (the range where copies differ) and all copies together
    def each(group, key, scale="{:.0f}"):
        values = sorted(per_copy[unit][key] for unit in copies[group])
        low, high = scale.format(values[0]), scale.format(values[-1])
        return low if low == high else f"{low}-{high}"

    print(f"{'unit':<24} {'copies':>6} {'cells':>13} {'flops':>7} {'gates':>5} {'area um2':>15} {'macros':>6}"
          f" {'all cells':>10} {'all flops':>10} {'all area':>9}")
    totals = collections.Counter()
    for group in sorted(units):
        table = units[group]
        print(f"{group:<24} {len(copies[group]):>6} {each(group, 'cells'):>13} {each(group, 'flops'):>7}"
              f" {each(group, 'gates'):>5} {each(group, 'area', '{:.1f}'):>15} {each(group, 'macros'):>6}"
              f" {table['cells']:>10} {table['flops']:>10} {table['area']:>9.1f}")
        totals.update(table)
    print(f"{'standard cells':<24} {'':>6} {'':>13} {'':>7} {totals['gates']:>5} {'':>15} {totals['macros']:>6}"
          f" {totals['cells']:>10} {totals['flops']:>10} {totals['area']:>9.1f}")
    print(f"{border_cells} cells lay between the units and went to the unit that drives them or that they drive;"
          f" {unplaced} found none")

    # Parts of each unit, all copies together
    print()
    print(f"{'unit':<24} {'part':<24} {'all cells':>10} {'all flops':>10} {'all area':>9}")
    for group, sub in sorted(parts_of):
        table = parts_of[(group, sub)]
        if table["cells"]:
            print(f"{group:<24} {sub:<24} {table['cells']:>10} {table['flops']:>10} {table['area']:>9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
