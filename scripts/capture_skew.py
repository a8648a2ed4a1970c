#!/usr/bin/env python3
"""Capture skew of every ingress bit against its forwarded clock, per channel, at SS and FF."""

import argparse
import csv
import gzip
import hashlib
import os
import re
import subprocess
import sys

# The specification's limit, each way, in ps. A bit's early skew is its early data delay less the
# late clock delay, and its late skew its late data delay less the early clock delay, so the two
# bound the skew under the derates of on-chip variation. Both must lie within the limit.
LIMIT = 120.0

# Table names of clock_latency.tcl, and the corner names of the report
CORNERS = (("slow", "ss"), ("fast", "ff"))
INGRESS_COLUMNS = ["channel", "port", "flop", "data_early_ps", "data_late_ps", "clock_early_ps", "clock_late_ps"]
QUANTITIES = ("data_early", "data_late", "clock_early", "clock_late", "skew_early", "skew_late")


def liberty_files(setup):
    script = f"source {setup}\nputs [join $cell_libs(slow) \\n]\nputs ----\nputs [join $macro_libs \\n]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0 or "----" not in result.stdout.split():
        sys.exit(f"FAIL  no Liberty list from {setup}: {result.stderr.strip()}")
    cells, macros = result.stdout.split("----")
    return cells.split(), macros.split()


LIBERTY_ITEM = re.compile(
    r'^\s*(?:(cell|pin|bus|pg_pin|ff|latch|statetable)\s*\(\s*"?([^")]*)"?'
    r'|(direction|clock|clock_gating_integrated_cell)\s*:\s*"?(\w+))', re.M)

KIND_RANK = {"logic": 0, "latch": 1, "flop": 2, "gate": 3, "macro": 4}


def read_liberty(cell_paths, macro_paths):
    cells = {}
    for path in cell_paths + macro_paths:
        if not os.path.exists(path):
            sys.exit(f"FAIL  {path} is missing")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in LIBERTY_ITEM.finditer(text):
            group, name, attribute, value = match.groups()
            if group == "cell":
                cell = cells.setdefault(name.strip(), {"inputs": set(), "outputs": set(), "clocks": set(),
                                                       "kind": "macro" if path in macro_paths else "logic"})
                pin = None
                continue
            if cell is None:
                continue
            if group in ("pin", "bus"):
                pin = name.strip()
            elif group == "pg_pin":
                pin = None
            elif group is not None or attribute == "clock_gating_integrated_cell":
                kind = {"ff": "flop", "latch": "latch", "statetable": "latch"}.get(group, "gate")
                if KIND_RANK[kind] > KIND_RANK[cell["kind"]]:
                    cell["kind"] = kind
            elif attribute == "direction" and pin is not None:
                if value == "input":
                    cell["inputs"].add(pin)
                elif value == "output":
                    cell["outputs"].add(pin)
            elif attribute == "clock" and value == "true" and pin is not None:
                cell["clocks"].add(pin)
    return cells


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
            sys.exit(f"FAIL  {path} does not hold exactly one module, so it is not the flat netlist")

        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        body = text[text.index(";", text.index("module")) + 1:text.index("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                self.declare_ports(keyword, statement)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                sys.exit(f"FAIL  {path} has assign statements, which this check does not follow: {statement[:80]}")
            else:
                self.add_instance(statement, cells, path)

        for port in self.inputs:
            self.drivers[port] = ("port", port)

    def declare_ports(self, keyword, statement):
        match = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        names = [name.strip().lstrip("\\") for name in match.group(3).split(",")]
        bits = []
        for name in names:
            if match.group(1) is None:
                bits.append(name)
            else:
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        if keyword in ("input", "inout"):
            self.inputs.update(bits)
        if keyword in ("output", "inout"):
            self.outputs.update(bits)

    def add_instance(self, statement, cells, path):
        match = re.match(r"(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            sys.exit(f"FAIL  {path}: unparsed statement: {statement[:80]}")
        master, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        info = cells.get(master)
        pins = {}
        found = re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", connections, re.S)
        if len(found) != len(re.findall(r"\.\w+\s*\(", connections)) or (connections.strip() and not found):
            sys.exit(f"FAIL  {path}: unparsed connections of {name}")
        for pin, expression in found:
            if expression.startswith("{"):
                nets = [net.strip() for net in expression.strip("{}").split(",")]
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            else:
                pins[pin] = expression
        connected = {}
        for pin, net in pins.items():
            net = net.strip().lstrip("\\").strip()
            if not net or re.match(r"\d+'", net):
                continue
            connected[pin] = net
            base = pin.split("[")[0]
            if info is not None and base in info["outputs"]:
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))
        self.instances[name] = (master, connected)

    def fanout_ends(self, net, cells):
        """Sequential, memory and port ends of a net's combinational fanout"""
        ends = []
        problems = []
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.outputs:
                ends.append(("port", current, ""))
            for instance, pin in self.loads.get(current, ()):
                master, connected = self.instances[instance]
                info = cells.get(master)
                if info is None:
                    problems.append(f"{master} of {instance} has no Liberty view")
                elif info["kind"] == "logic":
                    for output, following in connected.items():
                        if output.split("[")[0] in info["outputs"] and following not in seen:
                            seen.add(following)
                            stack.append(following)
                else:
                    ends.append((info["kind"], instance, pin))
        return ends, problems

    def clock_sources(self, net, cells, memo):
        """Ports that a clock net comes from, back through logic and through the clock pins of gates"""
        if net in memo:
            return memo[net]
        memo[net] = set()
        driver = self.drivers.get(net)
        if driver is None:
            sources = {f"undriven net {net}"}
        elif driver[0] == "port":
            sources = {driver[1]}
        else:
            instance = driver[0]
            master, connected = self.instances[instance]
            info = cells.get(master)
            if info is None:
                memo[net] = {f"{master} without a Liberty view"}
                return memo[net]
            if info["kind"] == "logic":
                followed = info["inputs"]
            elif info["kind"] == "gate":
                followed = info["clocks"]
            else:
                followed = ()
            sources = set()
            for pin, source_net in connected.items():
                if pin.split("[")[0] in followed:
                    sources |= self.clock_sources(source_net, cells, memo)
            if info["kind"] not in ("logic", "gate"):
                sources.add(f"{info['kind']} {instance}")
        memo[net] = sources
        return sources


def read_ingress(path, file_problems):
    rows = {}
    if not os.path.exists(path):
        file_problems.append(f"{path} is missing")
        return rows
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)
        header = next(reader, None)
        if header != INGRESS_COLUMNS:
            file_problems.append(f"{path}: header is not {' '.join(INGRESS_COLUMNS)}")
            return rows
        for line, fields in enumerate(reader, 2):
            if len(fields) != len(INGRESS_COLUMNS):
                file_problems.append(f"{path} line {line}: {len(fields)} fields in place of {len(INGRESS_COLUMNS)}")
                continue
            channel, port, flop = fields[:3]
            row = {"channel": channel, "flop": flop, "line": line, "values": None, "problem": None}
            if all(value == "-" for value in fields[3:]):
                row["problem"] = f"no single timing end ({flop})"
            else:
                try:
                    row["values"] = [float(value) for value in fields[3:]]
                except ValueError:
                    row["problem"] = f"unreadable delay at line {line}"
            if port in rows:
                row["problem"] = f"listed twice, at lines {rows[port]['line']} and {line}"
            rows[port] = row
    return rows


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hashed.update(block)
    return hashed.hexdigest()[:16]


def checkout():
    result = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else "unknown"


def number(value):
    return "-" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder with ingress_slow.tsv and ingress_fast.tsv")
    parser.add_argument("--netlist", required=True, help="the layout's netlist")
    parser.add_argument("--layout", help="the layout database that the tables were measured on")
    parser.add_argument("--run", default="", help="name of the run that made the layout")
    parser.add_argument("--out", required=True, help="per-bit table to write")
    parser.add_argument("--summary", help="file for the summary by channel and corner")
    parser.add_argument("--setup", default="flow/setup.tcl", help="kit settings that list the Liberty files")
    parser.add_argument("--channels", type=int, default=4)
    parser.add_argument("--data-bits", type=int, default=256)
    parser.add_argument("--frame-bits", type=int, default=16)
    options = parser.parse_args()

    failures = []
    lines = []

    def fail(text):
        failures.append(text)
        lines.append(f"FAIL  {text}")

    # Inputs and where they came from
    file_problems = []
    for path in (options.netlist, options.layout):
        if path is not None and not os.path.exists(path):
            sys.exit(f"FAIL  {path} is missing")
    tables = {corner: read_ingress(os.path.join(options.tables, f"ingress_{corner}.tsv"), file_problems)
              for corner, _ in CORNERS}
    # Tables older than the layout or its netlist were measured on some earlier layout.
    if options.layout is not None:
        newest = max(os.path.getmtime(options.layout), os.path.getmtime(options.netlist))
        for corner, _ in CORNERS:
            path = os.path.join(options.tables, f"ingress_{corner}.tsv")
            if os.path.exists(path) and os.path.getmtime(path) < newest:
                file_problems.append(f"{path} is older than the layout or its netlist")
    origin = [f"netlist {options.netlist} (sha256 {digest(options.netlist)})"]
    if options.layout is not None:
        origin.insert(0, f"layout {options.layout} (sha256 {digest(options.layout)})")
    origin.append(f"run {options.run}" if options.run else "run not named")
    origin.append(f"checkout {checkout()}")

    cell_paths, macro_paths = liberty_files(options.setup)
    cells = read_liberty(cell_paths, macro_paths)
    netlist = Netlist(options.netlist, cells)

    bits = []
    for channel in range(options.channels):
        bits += [(channel, f"rx{channel}_data[{index}]") for index in range(options.data_bits - 1, -1, -1)]
        bits += [(channel, f"rx{channel}_frame[{index}]") for index in range(options.frame_bits - 1, -1, -1)]
    expected = {port for _, port in bits}
    for corner, _ in CORNERS:
        for port, row in tables[corner].items():
            if port not in expected:
                file_problems.append(f"ingress_{corner}.tsv line {row['line']}: {port} is no ingress bit")
    for problem in file_problems:
        fail(problem)

    # Each bit: its capture flop in the netlist, the flop's clock, the delays of both corners
    memo = {}
    results = []
    for channel, port in bits:
        problems = []
        flop = "-"
        clock_source = "-"
        flops = 0
        others = 0
        if port not in netlist.inputs:
            problems.append("no such input in the netlist")
        else:
            ends, trace_problems = netlist.fanout_ends(port, cells)
            problems += trace_problems
            captures = [instance for kind, instance, pin in ends if kind == "flop" and pin == "D"]
            flops = len(captures)
            others = len(ends) - flops
            if flops != 1:
                problems.append(f"{flops} capture flops")
            if others:
                kind, instance, pin = next(end for end in ends if not (end[0] == "flop" and end[2] == "D"))
                problems.append(f"{others} more end{'s' if others != 1 else ''} in its fanout, such as "
                                f"{kind} {instance}{'/' + pin if pin else ''}")
            if flops == 1:
                flop = captures[0]
                master, connected = netlist.instances[flop]
                clock_pins = [pin for pin in connected if pin in cells[master]["clocks"]]
                sources = set()
                for pin in clock_pins:
                    sources |= netlist.clock_sources(connected[pin], cells, memo)
                clock_source = ",".join(sorted(sources)) or "none"
                if sources != {f"rx_fclk{channel}"}:
                    problems.append(f"clocked from {clock_source} in place of rx_fclk{channel}")

        measured = {}
        for corner, label in CORNERS:
            row = tables[corner].get(port)
            if row is None:
                problems.append(f"not in ingress_{corner}.tsv")
                continue
            if row["channel"] != str(channel):
                problems.append(f"listed under channel {row['channel']} in ingress_{corner}.tsv")
            if row["problem"]:
                problems.append(f"{label.upper()} {row['problem']}")
            if row["values"] is None:
                continue
            if flop != "-" and row["flop"] != flop:
                problems.append(f"{label.upper()} table names {row['flop']}, the netlist {flop}")
            data_early, data_late, clock_early, clock_late = row["values"]
            skew_early = data_early - clock_late
            skew_late = data_late - clock_early
            measured[label] = dict(zip(QUANTITIES, (data_early, data_late, clock_early, clock_late,
                                                    skew_early, skew_late)))
            for name, value in (("early", skew_early), ("late", skew_late)):
                if abs(value) > LIMIT:
                    problems.append(f"{label.upper()} {name} skew {value:.1f} ps, limit ±{LIMIT:.0f}")
        results.append({"channel": channel, "port": port, "flop": flop, "flops": flops, "others": others,
                        "clock": clock_source, "measured": measured, "problems": problems})
        for problem in problems:
            fail(f"{port}: {problem}")

    # Per-bit table
    with open(options.out, "w", newline="") as handle:
        handle.write(f"# Ingress capture skew, written by scripts/capture_skew.py from the ingress tables in "
                     f"{options.tables}\n# {', '.join(origin)}\n")
        handle.write("# Delays in ps from the pins on extracted parasitics: data to the capture flop's D pin, "
                     "forwarded clock to its clock pin.\n# skew_early is data early less clock late, skew_late "
                     f"data late less clock early. Both must lie within ±{LIMIT:.0f} ps at SS and FF.\n")
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n", quoting=csv.QUOTE_NONE)
        writer.writerow(["channel", "port", "flop", "capture_flops", "other_ends", "clock_source"]
                        + [f"{label}_{name}_ps" for _, label in CORNERS for name in QUANTITIES] + ["result"])
        for result in results:
            values = []
            for _, label in CORNERS:
                corner = result["measured"].get(label, {})
                values += [number(corner.get(name)) for name in QUANTITIES]
            writer.writerow([result["channel"], result["port"], result["flop"], result["flops"], result["others"],
                             result["clock"]] + values + ["FAIL" if result["problems"] else "pass"])

    # Summary by channel and corner
    summary = [f"Ingress capture skew, ps: early is data early less clock late, late is data late less clock early",
               ", ".join(origin), "",
               f"{'corner':6s} {'channel':>7s} {'bits':>5s} {'least early':>11s}  {'at bit':16s} "
               f"{'most late':>9s}  {'at bit':16s} {'limit':>6s} {'outside':>7s}"]
    for _, label in CORNERS:
        for channel in range(options.channels):
            rows = [result for result in results if result["channel"] == channel and label in result["measured"]]
            if not rows:
                summary.append(f"{label.upper():6s} {channel:7d} {0:5d}  no bit measured")
                continue
            least = min(rows, key=lambda result: result["measured"][label]["skew_early"])
            most = max(rows, key=lambda result: result["measured"][label]["skew_late"])
            outside = sum(1 for result in rows if max(abs(result["measured"][label]["skew_early"]),
                                                      abs(result["measured"][label]["skew_late"])) > LIMIT)
            summary.append(f"{label.upper():6s} {channel:7d} {len(rows):5d} "
                           f"{least['measured'][label]['skew_early']:11.1f}  {least['port']:16s} "
                           f"{most['measured'][label]['skew_late']:9.1f}  {most['port']:16s} "
                           f"{'±' + format(LIMIT, '.0f'):>6s} {outside:7d}")
    summary.append("")
    for channel in range(options.channels):
        rows = [result for result in results if result["channel"] == channel]
        passing = sum(1 for result in rows if not result["problems"])
        summary.append(f"channel {channel}: {passing} of {len(rows)} bits pass, each with one capture flop "
                       f"checked in the netlist" if passing == len(rows) else
                       f"channel {channel}: {passing} of {len(rows)} bits pass")
    failing = sum(1 for result in results if result["problems"])
    verdict = "PASS" if not failures else f"FAIL: {failing} of {len(results)} bits fail" + (
        f", and {len(file_problems)} of the table checks" if file_problems else "")
    summary += ["", verdict]
    report = "\n".join(lines + ([""] if lines else []) + summary)
    if options.summary:
        with open(options.summary, "w") as handle:
            handle.write(report + "\n")
    print(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
