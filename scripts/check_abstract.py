#!/usr/bin/env python3
"""Hand-off abstracts against the netlist, the layout and flat timing of the same extraction."""

import argparse
import csv
import math
import random
import re
import sys
from pathlib import Path

# Interfaces that the timing comparison samples, by port name. Scan shift holds every flop on its
# scan input, so the functional ports have no timing in shift mode, and the scan ports none in func.
INPUT_INTERFACES = [
    (r"rx(\d+)_data\b", "rx{}_data", "func"),
    (r"rx(\d+)_frame\b", "rx{}_frame", "func"),
    (r"eg(\d+)_ready\b", "eg{}_ready", "func"),
    (r"eg(\d+)_np_stall\b", "eg{}_np_stall", "func"),
    (r"s_axil_\w+", "s_axil", "func"),
    (r"scan_in\b", "scan_in", "shift"),
]
OUTPUT_INTERFACES = [
    (r"eg(\d+)_data\b", "eg{}_data", "func"),
    (r"eg(\d+)_frame\b", "eg{}_frame", "func"),
    (r"eg(\d+)_valid\b", "eg{}_valid", "func"),
    (r"fc(\d+)_hdr_grant\b", "fc{}_hdr_grant", "func"),
    (r"fc(\d+)_chunk_grant\b", "fc{}_chunk_grant", "func"),
    (r"s_axil_\w+", "s_axil", "func"),
    (r"irq\b", "irq", "func"),
    (r"cfg_phase\b", "cfg_phase", "func"),
    (r"scan_out\b", "scan_out", "shift"),
]

# Pin sides of the floorplan: ingress and credits west, egress east, the rest south
WEST = re.compile(r"^(rx\d+_|rx_fclk\d+$|fc\d+_)")
EAST = re.compile(r"^eg\d+_")
SIDE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}, "north": {"M5", "M7"}}


class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, text):
        self.failures += 1
        print(f"FAIL {text}")

    def passed(self, text):
        print(f"PASS {text}")


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# Netlist

def netlist_buses(path):
    """[(name, direction, width)] of the first module's ports, in declaration order."""
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")
    buses = []
    with open(path) as file:
        for line in file:
            if line.lstrip().startswith("endmodule"):
                break
            found = declaration.match(line)
            if found:
                direction, high, low, names = found.groups()
                for name in names.split(","):
                    buses.append((name.strip(), direction, None if high is None else (int(high), int(low))))
    if not buses:
        raise SystemExit(f"{path}: no port declarations")
    return buses


def netlist_ports(path):
    """{bit name: direction} of the first module's ports."""
    return {bit: direction for name, direction, width in netlist_buses(path) for bit in bits(name, width)}


# Liberty

def liberty_ports(path):
    """{bit name: direction} of the library's one cell, and the cell's name."""
    text = Path(path).read_text()
    types = {}
    for name, body in re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if start and end:
            types[name] = (int(start.group(1)), int(end.group(1)))
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    if len(cells) != 1:
        raise SystemExit(f"{path}: {len(cells)} cells, expected one")
    ports = {}
    depth = 0
    bus = None
    bus_depth = None
    pending = None
    for line in text.splitlines():
        stripped = line.strip()
        opened = re.match(r'(bus|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if opened and depth >= 2:
            kind, name = opened.groups()
            if kind == "bus":
                bus = {"name": name, "type": None, "direction": None}
                bus_depth = depth
            elif bus is None or depth == bus_depth + 1:
                pending = {"name": name, "depth": depth, "in_bus": bus is not None}
        if bus is not None and depth == bus_depth + 1:
            found = re.match(r"bus_type\s*:\s*\"?(\w+)\"?", stripped)
            if found:
                bus["type"] = found.group(1)
            found = re.match(r"direction\s*:\s*(\w+)", stripped)
            if found:
                bus["direction"] = found.group(1)
        if pending is not None and depth == pending["depth"] + 1:
            found = re.match(r"direction\s*:\s*(\w+)", stripped)
            if found:
                ports[pending["name"]] = found.group(1)
                pending = None
        depth += line.count("{") - line.count("}")
        if bus is not None and depth <= bus_depth:
            if bus["type"] not in types:
                raise SystemExit(f"{path}: bus {bus['name']} has no known bus_type")
            for bit in bits(bus["name"], types[bus["type"]]):
                ports.setdefault(bit, bus["direction"])
            bus = None
    return cells[0], ports


# LEF

def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": {}, "name": None}
    section = None
    pin = None
    layer = None
    with open(path) as file:
        for raw in file:
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif key == "OBS":
                section = "obs"
            elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                section = None
                pin = None
            elif key == "END" and section == "obs" and len(words) == 1:
                section = None
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and section in ("pin", "obs"):
                rect = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, rect))
                else:
                    macro["obstructions"].setdefault(layer, []).append(rect)
            elif key == "POLYGON" and section in ("pin", "obs"):
                values = [float(value) for value in words[1:] if value != ";"]
                xs, ys = values[0::2], values[1::2]
                rect = (min(xs), min(ys), max(xs), max(ys))
                if section == "pin":
                    pin["shapes"].append((layer, rect))
                else:
                    macro["obstructions"].setdefault(layer, []).append(rect)
    if macro["size"] is None:
        raise SystemExit(f"{path}: no MACRO with a SIZE")
    return macro


def routing_layers(path):
    layers = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    if not layers:
        raise SystemExit(f"{path}: no routing layer")
    return layers


# DEF: outline, pins and the placement blockage, skipping the rest

def read_def(path):
    layout = {"units": None, "die": None, "pins": {}, "blockages": []}
    section = None
    statement = []
    with open(path) as file:
        for raw in file:
            line = raw.strip()
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("PINS "):
                    section = "PINS"
                elif line.startswith("BLOCKAGES "):
                    section = "BLOCKAGES"
                elif line.startswith(("NETS ", "SPECIALNETS ")) and layout["pins"]:
                    break
                continue
            if line.startswith(f"END {section}"):
                section = None
                continue
            statement.append(line)
            if not line.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "PINS":
                name = text.split()[1]
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                use = re.search(r"\+ USE (\w+)", text)
                if layer and placed:
                    x, y = int(placed.group(1)), int(placed.group(2))
                    xl, yl, xh, yh = (int(layer.group(index)) for index in range(2, 6))
                    if placed.group(3) not in ("N", "FN", "S", "FS"):
                        xl, yl, xh, yh = yl, xl, yh, xh
                    if placed.group(3) in ("S", "FS"):
                        xl, yl, xh, yh = -xh, -yh, -xl, -yl
                    rect = (x + xl, y + yl, x + xh, y + yh)
                    layout["pins"][name] = (layer.group(1), rect)
                elif use and use.group(1) in ("POWER", "GROUND"):
                    layout["pins"][name] = (None, None)
            elif section == "BLOCKAGES" and text.startswith("- PLACEMENT"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(numbers) >= 4:
                    layout["blockages"].append(tuple(numbers[:4]))
    if layout["units"] is None or layout["die"] is None:
        raise SystemExit(f"{path}: no units or die area")
    return layout


def covered(target, rects, hole=None, tolerance=0.0005):
    """Whether the union of rects covers the target rectangle, less the hole if one is given."""
    xl, yl, xh, yh = target
    edges = list(rects) + ([hole] if hole else [])
    xs = sorted({xl, xh} | {value for rect in edges for value in (rect[0], rect[2]) if xl < value < xh})
    ys = sorted({yl, yh} | {value for rect in edges for value in (rect[1], rect[3]) if yl < value < yh})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if hole and hole[0] < cx < hole[2] and hole[1] < cy < hole[3]:
                continue
            if not any(r[0] - tolerance <= cx <= r[2] + tolerance and r[1] - tolerance <= cy <= r[3] + tolerance
                       for r in rects):
                return False
    return True


def overlaps(rect, other):
    """Whether two rectangles share area, not only an edge."""
    return rect[0] < other[2] and rect[2] > other[0] and rect[1] < other[3] and rect[3] > other[1]


def expected_side(name):
    if WEST.match(name):
        return "west"
    if EAST.match(name):
        return "east"
    return "south"


def side_of(rect, width, height, tolerance=0.001):
    xl, yl, xh, yh = rect
    if xl <= tolerance:
        return "west"
    if xh >= width - tolerance:
        return "east"
    if yl <= tolerance:
        return "south"
    if yh >= height - tolerance:
        return "north"
    return "inside"


def check_lef(report, lef_path, layers_path, def_path, ports):
    macro = read_lef(lef_path)
    layout = read_def(def_path)
    units = layout["units"]
    die = tuple(value / units for value in layout["die"])
    width, height = die[2] - die[0], die[3] - die[1]

    if abs(macro["size"][0] - width) > 0.001 or abs(macro["size"][1] - height) > 0.001:
        report.fail(f"LEF outline {macro['size'][0]} x {macro['size'][1]} um, the layout's {width} x {height} um")
    else:
        report.passed(f"LEF outline {width} x {height} um as the layout")

    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal)):
        report.fail(f"LEF has no pin {name}")
    for name in sorted(set(signal) - set(ports)):
        report.fail(f"LEF pin {name} is no port of the netlist")
    for kind, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(kind)
        if pin is None or pin["use"] != use or not pin["shapes"]:
            report.fail(f"LEF has no {use.lower()} pin {kind} with shapes")
        else:
            layers = sorted({layer for layer, _ in pin["shapes"]})
            report.passed(f"LEF supply pin {kind} ({use}) on {', '.join(layers)} with {len(pin['shapes'])} shapes")

    misplaced = 0
    for name in sorted(set(ports) & set(signal)):
        pin = signal[name]
        if pin["direction"] != ports[name]:
            report.fail(f"LEF pin {name} is {pin['direction']}, the netlist's port {ports[name]}")
        if len(pin["shapes"]) != 1:
            report.fail(f"LEF pin {name} has {len(pin['shapes'])} shapes, expected one")
            continue
        layer, rect = pin["shapes"][0]
        side = side_of(rect, width, height)
        want = expected_side(name)
        drawn = layout["pins"].get(name)
        if drawn is None:
            report.fail(f"LEF pin {name} is not in the layout's pins")
            misplaced += 1
            continue
        drawn_rect = tuple(value / units for value in drawn[1])
        if side != want:
            report.fail(f"LEF pin {name} on the {side} side, the floorplan puts it {want}")
            misplaced += 1
        elif layer not in SIDE_LAYERS[side]:
            report.fail(f"LEF pin {name} on {layer}, the {side} side takes {'/'.join(sorted(SIDE_LAYERS[side]))}")
            misplaced += 1
        elif layer != drawn[0] or any(abs(a - b) > 0.001 for a, b in zip(rect, drawn_rect)):
            report.fail(f"LEF pin {name} at {layer} {rect}, the layout's at {drawn[0]} {drawn_rect}")
            misplaced += 1
    if not misplaced:
        report.passed(f"LEF signal pins: {len(signal)} on the sides and layers of the layout")

    keepouts = [tuple(value / units for value in rect) for rect in layout["blockages"]
                if rect[2] == layout["die"][2] and rect[3] == layout["die"][3]]
    if len(keepouts) != 1:
        report.fail(f"the layout has {len(keepouts)} placement blockages at the north-east corner, expected one")
        return
    keepout = keepouts[0]
    layers = routing_layers(layers_path)
    outline = (0.0, 0.0, width, height)

    # The keep-out stays open on every layer, the overlap layer included, for the chip's monitor.
    blocked = sorted(layer for layer, rects in macro["obstructions"].items()
                     if any(overlaps(rect, keepout) for rect in rects))
    if blocked:
        report.fail(f"LEF keep-out {keepout} obstructed on {', '.join(blocked)}")
    else:
        report.passed(f"LEF keep-out {keepout} open on every layer")
    inside = [name for name, pin in macro["pins"].items() for layer, rect in pin["shapes"]
              if overlaps(rect, keepout)]
    if inside:
        report.fail(f"LEF pins inside the keep-out: {', '.join(sorted(inside)[:5])}")

    # The outline less the keep-out, as an overlap obstruction
    overlap = macro["obstructions"].get("OVERLAP", [])
    if not overlap:
        report.fail("LEF has no OVERLAP obstruction for the outline less the keep-out")
    elif not covered(outline, overlap, keepout):
        report.fail("LEF OVERLAP obstruction does not cover the outline less the keep-out")
    else:
        report.passed(f"LEF OVERLAP obstruction covers the outline less the keep-out ({len(overlap)} rectangles)")

    # Every layer in use is obstructed over the outline less the keep-out
    used = sorted({layer for pin in macro["pins"].values() for layer, _ in pin["shapes"]} & set(layers))
    obstructed = sorted(set(macro["obstructions"]) & set(layers))
    unobstructed = [layer for layer in used if layer not in macro["obstructions"]]
    partial = [layer for layer in obstructed
               if not covered(outline, macro["obstructions"][layer], keepout)]
    if unobstructed:
        report.fail(f"LEF has pins but no obstruction on {', '.join(unobstructed)}")
    if partial:
        report.fail(f"LEF obstructs only part of the outline less the keep-out on {', '.join(partial)}")
    if not unobstructed and not partial:
        report.passed(f"LEF obstructions over the outline less the keep-out on every layer with pins "
                      f"({', '.join(used)}) and on {len(obstructed)} routing layers in all")


def check_ports(report, label, netlist, other):
    missing = sorted(set(netlist) - set(other))
    extra = sorted(set(other) - set(netlist))
    turned = sorted(name for name in set(netlist) & set(other) if netlist[name] != other[name])
    for name in missing[:10]:
        report.fail(f"{label} has no port {name}")
    for name in extra[:10]:
        report.fail(f"{label} port {name} is no port of the netlist")
    for name in turned[:10]:
        report.fail(f"{label} port {name} is {other[name]}, the netlist's {netlist[name]}")
    if len(missing) > 10 or len(extra) > 10 or len(turned) > 10:
        report.fail(f"{label}: {len(missing)} missing, {len(extra)} extra and {len(turned)} turned ports in all")
    if not (missing or extra or turned):
        report.passed(f"{label}: the netlist's {len(netlist)} port bits, with their directions")


# Timing sample

def interface_of(name, direction, mode=None):
    """The port's interface, or None where it has none or where mode does not time it."""
    table = INPUT_INTERFACES if direction == "input" else OUTPUT_INTERFACES
    for pattern, label, timed in table:
        found = re.match(pattern, name)
        if found:
            return label.format(*found.groups()) if mode in (None, timed) else None
    return None


def clock_of(name):
    """The clock at the block's pin that a port is timed to; the first four scan chains shift on rx_fclk."""
    found = re.match(r"rx(\d+)_", name) or re.match(r"scan_(?:in|out)\[([0-3])\]$", name)
    return f"rx_fclk{found.group(1)}" if found else "core_clk"


def prepare(args):
    ports = netlist_ports(args.netlist)
    groups = {}
    for name, direction in ports.items():
        interface = interface_of(name, direction)
        if interface:
            groups.setdefault((interface, direction), []).append(name)

    # Each bus's ends and two bits drawn with a fixed seed
    draw = random.Random(1)
    rows = []
    for (interface, direction), names in sorted(groups.items()):
        chosen = []
        by_bus = {}
        for name in names:
            by_bus.setdefault(name.split("[")[0], []).append(name)
        for bus, members in sorted(by_bus.items()):
            members.sort(key=lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1)) if "[" in bit else 0)
            picks = {members[0], members[-1]}
            if len(members) > 8:
                picks |= set(draw.sample(members[1:-1], 2))
            chosen.extend(sorted(picks, key=members.index))
        for name in chosen:
            rows.append((name, direction, interface, clock_of(name)))
    with open(args.sample, "w") as file:
        file.write("port\tdirection\tinterface\tclock\n")
        for row in rows:
            file.write("\t".join(row) + "\n")

    top = netlist_buses(args.netlist)
    lines = [f"// Written by scripts/check_abstract.py from {args.netlist}: one instance of the timing abstract",
             f"module {args.cell}_abstract ({', '.join(name for name, _, _ in top)});"]
    for name, direction, width in top:
        range_text = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {direction}{range_text} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in top)
    lines.append(f"  {args.cell} u_block (\n    {connections});")
    lines.append("endmodule")
    Path(args.wrapper).write_text("\n".join(lines) + "\n")
    print(f"{args.sample}: {len(rows)} ports of {len(groups)} interfaces")


# Timing comparison

def read_timing(path):
    if not Path(path).is_file():
        raise SystemExit(f"{path} is missing")
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    table = {}
    for row in rows:
        values = {}
        for key in ("setup_ps", "hold_ps", "late_ps", "early_ps"):
            text = row.get(key)
            if text is None:
                raise SystemExit(f"{path}: no column {key}")
            if text == "-":
                values[key] = None
            else:
                try:
                    values[key] = float(text)
                except ValueError:
                    raise SystemExit(f"{path}: {row['port']} {key} reads '{text}'")
                if math.isnan(values[key]):
                    raise SystemExit(f"{path}: {row['port']} {key} is not a number")
        table[row["port"]] = (row["direction"], row["interface"], values)
    return table


def compare(report, view, flat_path, abstract_path, netlist_ports_map, tolerance, pessimism):
    flat = read_timing(flat_path)
    abstract = read_timing(abstract_path)
    mode = view.split("_")[0]
    present = set()
    for name, direction in netlist_ports_map.items():
        interface = interface_of(name, direction, mode)
        if interface:
            present.add((interface, direction))

    # A later figure is pessimistic for setup, hold and late clock-to-output, an earlier one for early.
    quantities = {"input": ("setup_ps", "hold_ps"), "output": ("late_ps", "early_ps")}
    timed = {}
    margins = {}
    untimed = []
    for name in sorted(set(flat) | set(abstract)):
        if name not in netlist_ports_map:
            report.fail(f"{view}: sampled port {name} is no port of the netlist")
            continue
        if name not in flat or name not in abstract:
            report.fail(f"{view}: {name} measured on one side only")
            continue
        direction, interface, flat_values = flat[name]
        abstract_values = abstract[name][2]
        if all(flat_values[key] is None and abstract_values[key] is None for key in quantities[direction]):
            untimed.append(name)
        for key in quantities[direction]:
            left, right = flat_values[key], abstract_values[key]
            if left is None and right is None:
                continue
            if left is None or right is None:
                side = "abstract" if right is None else "flat timing"
                report.fail(f"{view}: {name} {key[:-3]} has no value in the {side}")
                continue
            difference = right - left
            pessimistic = -difference if key == "early_ps" else difference
            margins.setdefault((interface, key), []).append(pessimistic)
            timed.setdefault((interface, direction), set()).add(key)
            if pessimistic < -tolerance:
                report.fail(f"{view}: {name} {key[:-3]} {right:.2f} ps in the abstract, {left:.2f} ps flat "
                            f"({-pessimistic:.2f} ps optimistic, {tolerance} ps allowed)")
            elif pessimistic > pessimism:
                report.fail(f"{view}: {name} {key[:-3]} {right:.2f} ps in the abstract, {left:.2f} ps flat "
                            f"({pessimistic:.2f} ps pessimistic, {pessimism} ps allowed)")

    for interface, direction in sorted(present):
        wanted = set(quantities[direction])
        got = timed.get((interface, direction), set())
        if got != wanted:
            missing = ", ".join(key[:-3] for key in sorted(wanted - got))
            report.fail(f"{view}: no sampled {direction} of {interface} has {missing} on both sides")

    if untimed:
        print(f"UNTIMED {view}: {len(untimed)} sampled ports without a path on either side: {' '.join(untimed)}")
    values = [value for group in margins.values() for value in group]
    if not values:
        return None
    print(f"AGREEMENT {view}: {len(values)} figures, from {min(values):+.2f} to {max(values):+.2f} ps "
          f"(positive where the abstract is pessimistic)")
    for (interface, key), group in sorted(margins.items()):
        print(f"  {view} {interface:<18} {key[:-3]:<6} {len(group):3d} ports, {min(group):+.2f} to {max(group):+.2f} ps")
    return values


def check(args):
    report = Report()
    ports = netlist_ports(args.netlist)
    for path in args.liberty:
        cell, lib_ports = liberty_ports(path)
        if cell != args.cell:
            report.fail(f"{Path(path).name}: cell {cell}, expected {args.cell}")
        check_ports(report, Path(path).name, ports, lib_ports)
    if args.lef:
        check_lef(report, args.lef, args.layers, args.layout_def, ports)

    compared = []
    for name in args.view:
        flat_path = Path(args.timing) / f"flat_{name}.tsv"
        abstract_path = Path(args.timing) / f"abstract_{name}.tsv"
        compared.append((name, compare(report, name, flat_path, abstract_path, ports, args.tolerance, args.pessimism)))
    for name, values in compared:
        if values is None:
            report.fail(f"{name}: no figure compared")

    if report.failures:
        print(f"{report.failures} faults in the hand-off abstracts")
        sys.exit(1)
    print("hand-off abstracts agree with the layout")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    sample = commands.add_parser("prepare")
    sample.add_argument("--netlist", required=True)
    sample.add_argument("--cell", required=True)
    sample.add_argument("--sample", required=True)
    sample.add_argument("--wrapper", required=True)

    judge = commands.add_parser("check")
    judge.add_argument("--netlist", required=True)
    judge.add_argument("--cell", required=True)
    judge.add_argument("--liberty", nargs="+", default=[])
    judge.add_argument("--lef")
    judge.add_argument("--layers", help="the kit's routing layers, one a line")
    judge.add_argument("--layout-def")
    judge.add_argument("--timing", help="folder of flat_VIEW.tsv and abstract_VIEW.tsv")
    judge.add_argument("--view", action="append", default=[], help="MODE_CORNER")
    judge.add_argument("--tolerance", type=float, required=True, help="ps the abstract may be optimistic")
    judge.add_argument("--pessimism", type=float, required=True, help="ps the abstract may be pessimistic")

    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    else:
        if args.lef and not (args.layers and args.layout_def):
            parser.error("--lef needs --layers and --layout-def")
        if args.view and not args.timing:
            parser.error("--view needs --timing")
        check(args)


if __name__ == "__main__":
    main()
