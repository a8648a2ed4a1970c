#!/usr/bin/env python3
"""Floorplan, pin, layer and scan targets, checked on a DEF and the flow's settings."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict

UTILIZATION = 0.58
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.6
KEEPOUT_SHARE = 0.2
SHORT_ROW_UM = 14.0
MIN_HALO_UM = 1.0
TOP_SIGNAL_LAYER = 7
CHAINS = 32
RX_CHAINS = 4
CHAIN_BALANCE = 1.10
SITE_UM = 0.054
ROW_UM = 0.27
# The memories' M4 pins lie on the M4 tracks only where the memory's y is a multiple of their pitch.
M4_PITCH_UM = 0.048
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PENDING_KEY = "layout:floorplan:"


class Failures:
    def __init__(self, listed=()):
        self.items = []
        self.listed = set(listed)

    def check(self, ok, text, item=None):
        if not ok and item in self.listed:
            print("LISTED " + text)
            return
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.items.append(text)


def pending_items(path):
    """Items of this check that signoff/pending lists as open."""
    items = set()
    if path is None:
        return items
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0].startswith(PENDING_KEY):
                items.add(fields[0][len(PENDING_KEY):])
    return items


def settings(path):
    """The flow's settings, read by a Tcl interpreter from the settings file itself."""
    names = ["tech_lef", "cell_lefs", "macro_lefs", "signal_layers", "clock_layers",
             "pin_layers_horizontal", "pin_layers_vertical"]
    script = f"source {path}\n" + "".join(f'puts "{name}=[join ${name}]"\n' for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    values = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("=")
        values[key] = value.split()
    return values


def read_lef(paths):
    """Size, class and pin directions of each cell."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and pin is None:
                cells[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                cells[name].setdefault("supplies", {})[pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


def statements(path):
    """DEF statements by section, each as a list of words."""
    sections = defaultdict(list)
    section = None
    words = []
    with open(path) as text:
        for line in text:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            head = line.split()[0]
            if section is None:
                if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = head
                    words = []
                elif head in ("DIEAREA", "ROW", "UNITS"):
                    sections[head].append(line.rstrip(";").split())
                continue
            if head == "END" and line.split()[1:2] == [section]:
                section = None
                continue
            words.extend(line.split())
            if line.endswith(";"):
                sections[section].append(words)
                words = []
    return sections


def points(words, start):
    """Coordinates of ( x y ) groups from a word index, with * repeating the last value."""
    found = []
    last = [0, 0]
    i = start
    while i < len(words) and words[i] == "(":
        x = last[0] if words[i + 1] == "*" else int(words[i + 1])
        y = last[1] if words[i + 2] == "*" else int(words[i + 2])
        extension = words[i + 3] if words[i + 3] != ")" else None
        last = [x, y]
        found.append((x, y))
        i += 4 if extension is None else 5
    return found, i


def overlaps(box, other):
    """Interiors meet; touching edges do not count."""
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def inside(box, other):
    return other[0] <= box[0] and other[1] <= box[1] and box[2] <= other[2] and box[3] <= other[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/setup.tcl")
    parser.add_argument("--synchronizers", help="synthesis list of synchronizer instances")
    parser.add_argument("--stage", choices=["floorplan", "placed"], default="placed")
    parser.add_argument("--scan", action="store_true", help="also trace the scan chains")
    parser.add_argument("--pending", help="open items, of which this check honours layout:floorplan:ITEM")
    args = parser.parse_args()

    failures = Failures(pending_items(args.pending))
    flow = settings(args.settings)
    lef = read_lef(flow["tech_lef"] + flow["cell_lefs"] + flow["macro_lefs"])
    tech_layers = re.findall(r"^LAYER (M\d+)", open(flow["tech_lef"][0]).read(), re.M)
    sections = statements(args.def_file)
    dbu = int(sections["UNITS"][0][3])
    um = lambda value: value / dbu

    # Outline
    die = [int(v) for v in sections["DIEAREA"][0] if v.lstrip("-").isdigit()]
    die = (die[0], die[1], die[2], die[3])
    rows = []
    for row in sections["ROW"]:
        x, y, count, step = int(row[3]), int(row[4]), int(row[7]), int(row[11])
        rows.append((x, y, x + count * step, y + round(ROW_UM * dbu)))
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    width, height = um(core[2] - core[0]), um(core[3] - core[1])
    failures.check(abs(height / width - ASPECT) < 0.01, f"core {width:.3f} x {height:.3f} um, aspect {height / width:.3f} (1.6)")

    # Keep-out
    side = round(um(die[3] - die[1]) * KEEPOUT_SHARE / ROW_UM) * ROW_UM
    keepout = (die[2] - round(side * dbu), die[3] - round(side * dbu), die[2], die[3])
    placement_blocked = False
    blocked_layers = set()
    for words in sections["BLOCKAGES"]:
        rect = words.index("RECT") if "RECT" in words else None
        if rect is None:
            continue
        found, _ = points(words, rect + 1)
        box = (found[0][0], found[0][1], found[1][0], found[1][1])
        if not inside(keepout, box):
            continue
        if words[1] == "PLACEMENT":
            placement_blocked = True
        elif words[1] == "LAYER":
            blocked_layers.add(words[2])
    metal = tech_layers
    failures.check(placement_blocked, f"keep-out {side:.2f} um square at the north-east corner has a placement blockage")
    missing = [name for name in metal if name not in blocked_layers]
    failures.check(not missing, f"keep-out has routing blockages on {', '.join(metal)}" + (f"; missing {missing}" if missing else ""))
    failures.check(not any(overlaps(r, keepout) for r in rows), "no row reaches into the keep-out")

    # Components
    components = {}
    for words in sections["COMPONENTS"]:
        name, master = words[1], words[2]
        where = None
        orient = None
        halo = None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                where = (int(words[i + 2]), int(words[i + 3]))
                orient = words[i + 5]
            if word == "HALO":
                halo = [int(v) for v in words[i + 1:i + 5]]
        components[name] = (master, where, orient, halo)

    cell_area = 0.0
    macro_area = 0.0
    unplaced = 0
    in_keepout = []
    macros = []
    for name, (master, where, orient, halo) in components.items():
        cell = lef.get(master)
        if cell is None:
            failures.check(False, f"{name} is of an unknown cell {master}")
            continue
        w, h = cell["size"]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if cell["class"] == "BLOCK":
            macro_area += w * h
        elif not PHYSICAL.match(master):
            cell_area += w * h
        if where is None:
            unplaced += 1
            continue
        box = (where[0], where[1], where[0] + round(w * dbu), where[1] + round(h * dbu))
        if overlaps(box, keepout):
            in_keepout.append(name)
        if cell["class"] == "BLOCK":
            macros.append((name, master, box, orient, halo))
    free = width * height - side * side
    utilization = (cell_area + macro_area) / free
    if args.stage == "floorplan":
        failures.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                       f"utilization {100 * utilization:.2f}% (cells {cell_area:.0f} + macros {macro_area:.0f} um2 over {free:.0f} um2; 58%)",
                       "utilization")
    else:
        print(f"note  utilization {100 * utilization:.2f}% after placement (cells {cell_area:.0f} + macros {macro_area:.0f} um2 over {free:.0f} um2)")
        failures.check(unplaced == 0, f"every cell is placed ({unplaced} are not)")
    failures.check(not in_keepout, f"no cell in the keep-out ({len(in_keepout)} there{': ' + in_keepout[0] if in_keepout else ''})")

    # Memories
    bad_orient = [m[0] for m in macros if m[3] not in ("N", "FN")]
    failures.check(not bad_orient, f"{len(macros)} memories at R0 or MY" + (f"; not: {bad_orient[:3]}" if bad_orient else ""))
    off_grid = [m[0] for m in macros if (m[2][0] - core[0]) % round(SITE_UM * dbu) or (m[2][1] - core[1]) % round(M4_PITCH_UM * dbu)]
    failures.check(not off_grid, "memories on the site grid and the M4 track pitch" + (f"; not: {off_grid[:3]}" if off_grid else ""))
    outside = [m[0] for m in macros if not inside(m[2], core)]
    failures.check(not outside, "memories inside the core" + (f"; not: {outside[:3]}" if outside else ""))
    clash = [(a[0], b[0]) for i, a in enumerate(macros) for b in macros[i + 1:] if overlaps(a[2], b[2])]
    failures.check(not clash, "memories do not overlap" + (f"; {clash[:2]}" if clash else ""))
    no_halo = [m[0] for m in macros if not m[4] or min(m[4]) < round(MIN_HALO_UM * dbu)]
    failures.check(not no_halo, f"memories have halos of {MIN_HALO_UM} um or more" + (f"; not: {no_halo[:3]}" if no_halo else ""))
    crowded = [m[0] for m in macros for r in rows
               if m[4] and overlaps(r, (m[2][0] - m[4][0], m[2][1] - m[4][1], m[2][2] + m[4][2], m[2][3] + m[4][3]))]
    failures.check(not crowded, "no row inside a memory's halo" + (f"; at {crowded[:3]}" if crowded else ""))
    short = [r for r in rows if um(r[2] - r[0]) < SHORT_ROW_UM]
    failures.check(not short, f"no row shorter than {SHORT_ROW_UM} um ({len(short)} are)")

    # Pins
    pins = {}
    for words in sections["PINS"]:
        name = words[1].replace("\\", "")
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        where = None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                where = (int(words[i + 2]), int(words[i + 3]))
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        pins[name] = (layer, where, direction)
    def edge(where):
        if where is None:
            return "unplaced"
        gaps = {"west": where[0] - die[0], "east": die[2] - where[0], "south": where[1] - die[1], "north": die[3] - where[1]}
        nearest = min(gaps, key=gaps.get)
        return nearest if gaps[nearest] < dbu else "inside"
    wrong_side = []
    for name, (layer, where, _) in pins.items():
        if re.match(r"^(rx|fc)", name):
            want = "west"
        elif name.startswith("eg"):
            want = "east"
        elif name in ("VDD", "VSS"):
            continue
        else:
            want = "south"
        if edge(where) != want:
            wrong_side.append(f"{name} {edge(where)}")
    failures.check(not wrong_side, f"{len(pins)} pins on their interface's edge" + (f"; not: {wrong_side[:4]}" if wrong_side else ""))
    in_keepout = [n for n, (layer, where, _) in pins.items() if where and keepout[0] <= where[0] and keepout[1] <= where[1]]
    failures.check(not in_keepout, "no pin in the keep-out" + (f"; {in_keepout[:3]}" if in_keepout else ""))
    quarter = (die[3] - die[1]) / 4
    east_quarter = (keepout[1] - die[1]) / 4
    astray = []
    for name, (layer, where, _) in pins.items():
        match = re.match(r"^(?:rx_fclk|rx|fc)(\d)", name)
        if match and where and not (int(match.group(1)) * quarter <= where[1] - die[1] <= (int(match.group(1)) + 1) * quarter):
            astray.append(name)
        match = re.match(r"^eg(\d)", name)
        if match and where and not (int(match.group(1)) * east_quarter <= where[1] - die[1] <= (int(match.group(1)) + 1) * east_quarter):
            astray.append(name)
    failures.check(not astray, "each channel's pins in its own quarter of its edge, channel 0 south" + (f"; not: {astray[:4]}" if astray else ""))
    around = []
    for i in range(4):
        ys = [w[1] for n, (l, w, _) in pins.items() if n.startswith(f"rx{i}_data") and w]
        clock = pins.get(f"rx_fclk{i}", (None, None, None))[1]
        if not ys or clock is None or not (min(ys) < clock[1] < max(ys)):
            around.append(f"rx_fclk{i}")
    failures.check(not around, "each rx_fclk pin lies amid its channel's data pins" + (f"; not: {around}" if around else ""))

    # Layers
    def level(layer):
        match = re.match(r"^M(\d+)$", layer or "")
        return int(match.group(1)) if match else 99
    for key in ("signal_layers", "clock_layers"):
        top = max(level(layer) for layer in flow[key][0].split("-"))
        failures.check(top <= TOP_SIGNAL_LAYER, f"setting {key} {flow[key][0]} stays on M1 to M7")
    pin_layers = flow["pin_layers_horizontal"] + flow["pin_layers_vertical"]
    failures.check(all(level(layer) <= TOP_SIGNAL_LAYER for layer in pin_layers), f"pin layers {' '.join(pin_layers)} stay on M1 to M7")
    high_pins = [n for n, (layer, where, _) in pins.items() if n not in ("VDD", "VSS") and level(layer) > TOP_SIGNAL_LAYER]
    failures.check(not high_pins, "signal pins on M1 to M7" + (f"; not: {high_pins[:3]}" if high_pins else ""))

    # Nets: signal wiring and supply metal
    nets = {}
    high_wires = set()
    wire_in_keepout = set()
    for words in sections["NETS"]:
        name = words[1]
        connections = []
        i = 2
        while i < len(words) and words[i] == "(":
            connections.append((words[i + 1], words[i + 2]))
            i += 4
        nets[name] = connections
        for j, word in enumerate(words):
            if word in ("ROUTED", "NEW") and j + 1 < len(words) and words[j + 1].startswith("M"):
                layer = words[j + 1]
                if level(layer) > TOP_SIGNAL_LAYER:
                    high_wires.add(name)
                found, _ = points(words, j + 2)
                for (x0, y0), (x1, y1) in zip(found, found[1:] or found):
                    if overlaps((min(x0, x1), min(y0, y1), max(x0, x1) + 1, max(y0, y1) + 1), keepout):
                        wire_in_keepout.add(name)
    failures.check(not high_wires, "signal wires on M1 to M7" + (f"; not: {sorted(high_wires)[:3]}" if high_wires else ""))
    failures.check(not wire_in_keepout, "no signal wire in the keep-out" + (f"; {sorted(wire_in_keepout)[:3]}" if wire_in_keepout else ""))
    supply_in_keepout = 0
    for words in sections["SPECIALNETS"]:
        for j, word in enumerate(words):
            if word in ("ROUTED", "NEW") and j + 2 < len(words) and words[j + 1].startswith(("M", "V")):
                width_nm = int(words[j + 2]) if words[j + 2].isdigit() else 0
                found, end = points(words, j + 3 if words[j + 2].isdigit() else j + 2)
                if len(found) >= 2:
                    (x0, y0), (x1, y1) = found[0], found[-1]
                    half = width_nm // 2
                    box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
                    if overlaps(box, keepout):
                        supply_in_keepout += 1
                elif len(found) == 1 and keepout[0] < found[0][0] < keepout[2] and keepout[1] < found[0][1] < keepout[3]:
                    supply_in_keepout += 1
    failures.check(supply_in_keepout == 0, f"no supply metal in the keep-out ({supply_in_keepout} shapes there)")

    # Supply pins
    supply_nets = {"POWER": "VDD", "GROUND": "VSS"}
    on_supply = set()
    for words in sections["SPECIALNETS"]:
        i = 2
        while i + 3 < len(words) and words[i] == "(":
            on_supply.add((words[i + 1], words[i + 2], words[1]))
            i += 4
    unsupplied = []
    for name, (master, *_rest) in components.items():
        for pin, use in lef.get(master, {}).get("supplies", {}).items():
            net = supply_nets[use]
            if (name, pin, net) not in on_supply and ("*", pin, net) not in on_supply:
                unsupplied.append(f"{name}/{pin}")
    failures.check(not unsupplied, f"every supply pin on VDD or VSS ({len(unsupplied)} are not{': ' + ', '.join(unsupplied[:3]) if unsupplied else ''})")

    if args.scan:
        check_scan(failures, components, nets, pins, lef, args.synchronizers)

    print()
    if failures.items:
        print(f"FAIL: {len(failures.items)} of the checks above")
        return 1
    print("PASS")
    return 0


def check_scan(failures, components, nets, pins, lef, synchronizer_list):
    """Trace each chain from scan_in to scan_out through SI and QN."""
    pin_nets = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_nets[(inst, pin)] = net
    loads = defaultdict(list)
    drivers = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                if pins.get(pin.replace("\\", ""), (None, None, "INPUT"))[2] == "INPUT":
                    drivers[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))
                continue
            master = components.get(inst, (None,))[0]
            direction = lef.get(master, {"pins": {}})["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def clean(name):
        return name.replace("\\", "")

    def clock_of(inst, depth=0):
        net = pin_nets.get((inst, "CLK"))
        return source_of(net, depth)

    def source_of(net, depth):
        if net is None or depth > 64:
            return None
        driver = drivers.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "PIN":
            name = clean(pin)
            return name if re.match(r"^(core_clk|rx_fclk\d)$", name) else None
        master = components[inst][0]
        if "CLK" in lef[master]["pins"]:
            return clock_of(inst, depth + 1)
        for other, direction in lef[master]["pins"].items():
            if direction == "INPUT":
                found = source_of(pin_nets.get((inst, other)), depth + 1)
                if found:
                    return found
        return None

    sync_paths = []
    reset_paths = []
    if synchronizer_list:
        for line in open(synchronizer_list):
            path, _, module = line.strip().partition("\t")
            (reset_paths if module == "pbuf_reset_sync" else sync_paths).append(path + ".")

    def first_stage(inst):
        name = clean(inst)
        for path in sync_paths:
            if not name.startswith(path):
                continue
            net = pin_nets.get((inst, "D"))
            while net is not None:
                driver = drivers.get(net)
                if driver is None or driver[0] == "PIN":
                    return True
                source = driver[0]
                master = components[source][0]
                if re.match(r"^(BUF|INV|CKINV|HB)", master):
                    net = pin_nets.get((source, "A"))
                    continue
                return not clean(source).startswith(path)
            return True
        return False

    def through_buffers(net):
        """Loads of a net, also behind buffers and inverters that repair put in."""
        found = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                master = components.get(inst, ("",))[0]
                if re.match(r"^(BUF|INV|CKINV|HB)", master):
                    todo.append(pin_nets.get((inst, "Y")))
                else:
                    found.append((inst, pin))
        return found

    def port_behind(net, depth=0):
        """The input pin that drives a net, through buffers and inverters."""
        driver = drivers.get(net)
        if driver is None or depth > 32:
            return None
        if driver[0] == "PIN":
            return clean(driver[1])
        if re.match(r"^(BUF|INV|CKINV|HB)", components[driver[0]][0]):
            return port_behind(pin_nets.get((driver[0], "A")), depth + 1)
        return None

    scan_flops = {name for name, (master, *_rest) in components.items() if master.startswith("SDF")}
    on_chain = set()
    lengths = {}
    for k in range(CHAINS):
        net = next((n for n, c in nets.items() if ("PIN", f"scan_in[{k}]") in c or ("PIN", f"scan_in\\[{k}\\]") in c), None)
        chain = []
        ok = True
        while net is not None:
            nexts = [(inst, pin) for inst, pin in through_buffers(net) if pin == "SI" and inst in scan_flops]
            if len(nexts) != 1:
                break
            inst = nexts[0][0]
            if inst in on_chain:
                ok = False
                break
            on_chain.add(inst)
            chain.append(inst)
            net = pin_nets.get((inst, "QN"))
        gate = [(inst, pin) for inst, pin in through_buffers(net) if components.get(inst, ("",))[0].startswith("AND2")]
        ends = False
        for inst, pin in gate:
            out = through_buffers(pin_nets.get((inst, "Y")))
            other = pin_nets.get((inst, "B" if pin == "A" else "A"))
            if any(o == "PIN" and clean(p) == f"scan_out[{k}]" for o, p in out) and port_behind(other) == "test_mode":
                ends = True
        failures.check(ok and ends and chain, f"chain {k}: {len(chain)} flops from scan_in[{k}] to scan_out[{k}] through a test_mode gate")
        lengths[k] = len(chain)
        if chain:
            domains = {clock_of(inst) for inst in chain}
            if k < RX_CHAINS:
                failures.check(domains == {f"rx_fclk{k}"}, f"chain {k} holds rx_fclk{k} flops only ({sorted(d or '?' for d in domains)})")
            else:
                failures.check(domains <= {"core_clk"}, f"chain {k} holds core and cfg flops only ({sorted(d or '?' for d in domains)})")
            failures.check(not first_stage(chain[-1]), f"chain {k} does not end on a synchronizer's first stage")
    missing = scan_flops - on_chain
    failures.check(not missing, f"every scan flop is on a chain ({len(missing)} are not)")
    core = [lengths[k] for k in range(RX_CHAINS, CHAINS)]
    if core and min(core):
        failures.check(max(core) / min(core) <= CHAIN_BALANCE, f"core chains {min(core)} to {max(core)} flops, within 10%")
    on_reset = [inst for inst in on_chain if any(clean(inst).startswith(p) for p in reset_paths)]
    failures.check(not on_reset, "no reset synchronizer flop on a chain")

    # Clock gates open in shift, so that every gated flop shifts
    gates = [name for name, (master, *_rest) in components.items() if master.startswith("ICG")]
    closed = [name for name in gates if port_behind(pin_nets.get((name, "SE"))) != "scan_en"]
    failures.check(not closed, f"{len(gates)} clock gates opened by scan_en" + (f"; not: {closed[:3]}" if closed else ""))


if __name__ == "__main__":
    sys.exit(main())
