#!/usr/bin/env python3
"""Gate-level simulations of a netlist: the scan flush through every chain, and the four-state reset."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MACRO_MODELS = ROOT / "tb/macros"
CHAINS = 32
RX_CHAINS = 4
CHAIN_BALANCE = 1.10
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhH][0-9a-fA-FxXzZ]+|[().,{}]")
BUFFER = re.compile(r"^(BUF|HB|ASSIGN)")
INVERTER = re.compile(r"^(INV|CKINV)")


def plain(name):
    """A netlist name without the escape, as the listing and the reports write it."""
    return name[1:] if name.startswith("\\") else name


# Netlist

class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        text = Path(path).read_text()
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if len(tokens) < 2:
                continue
            head = tokens[0]
            if head == "assign":
                # A netlist writer joins two nets this way; the tracer takes it as a buffer.
                if len(tokens) != 3:
                    raise SystemExit(f"an assign statement the tracer cannot follow: {statement.strip()}")
                self.instance("ASSIGN", f"assign {tokens[1]}", [".", "Y", "(", tokens[1], ")", ".", "A", "(", tokens[2], ")"],
                              {"ASSIGN": {"Y"}})
                continue
            if head in ("input", "output", "wire", "endmodule", "module"):
                continue
            self.instance(head, tokens[1], tokens[2:], outputs)

    def instance(self, master, name, tokens, outputs):
        connections = {}
        position = 0
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            nets = []
            position += 2
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif token not in ("{", "}", ","):
                    nets.append(token)
                position += 1
            if len(nets) == 1:
                connections[pin] = nets[0]
            elif nets:
                connections[pin] = nets
        self.cells[name] = master
        self.pins[name] = connections
        base = FLAVOUR.match(master).group(1) if FLAVOUR.match(master) else master
        for pin, net in connections.items():
            for single in (net if isinstance(net, list) else [net]):
                if pin in outputs.get(base, ()):
                    self.driver[single] = (name, pin)
                else:
                    self.loads[single].append((name, pin))

    def base(self, name):
        found = FLAVOUR.match(self.cells[name])
        return found.group(1) if found else self.cells[name]


def kit_cells():
    """Port order and directions of the kit's cells, by cell name without flavour."""
    cells = {}
    for path in sorted(KIT_MODELS.glob("asap7sc7p5t_*.v")) + [KIT_MODELS / "empty.v"]:
        text = path.read_text()
        for found in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\((.*?)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            name, ports, body = found.groups()
            order = [p.strip() for p in (ports or "").split(",") if p.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            cells.setdefault(name, (order, directions))
    return cells


def macro_outputs():
    outputs = {}
    for path in MACRO_MODELS.glob("*.sv"):
        text = path.read_text()
        name = re.search(r"^module\s+(\w+)", text, re.M).group(1)
        outputs[name] = set(re.findall(r"output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text))
    return outputs


def output_pins(cells):
    outputs = {name: {p for p, d in directions.items() if d == "output"} for name, (_, directions) in cells.items()}
    outputs.update(macro_outputs())
    return outputs


def flavour_models(netlist, cells, path):
    """The kit models only the R flavour; the L and SL cells have the same function, so each
    becomes a level around its R twin."""
    lines = []
    for master in sorted(set(netlist.cells.values())):
        found = FLAVOUR.match(master)
        if not found or found.group(2) == "R":
            continue
        base = found.group(1)
        if base not in cells:
            raise SystemExit(f"no model of {master} in the kit")
        order, directions = cells[base]
        lines.append(f"module {master} ({', '.join(order)});")
        for port in order:
            lines.append(f"  {directions[port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in order)
        lines.append(f"  {base}_ASAP7_75t_R u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


# Faults

def statement_span(text, instance):
    found = re.search(rf"(?m)^\s*\S+\s+{re.escape(instance)}\s*\(", text)
    if not found:
        raise SystemExit(f"no instance {plain(instance)} in the netlist")
    return found.start(), text.index(";", found.start())


def connect(text, instance, pin, net):
    """The netlist text with one pin of one instance moved to another net, or left open."""
    start, end = statement_span(text, instance)
    written = "" if net is None else (net + " " if net.startswith("\\") else net)
    changed, count = re.subn(rf"\.{pin}\((?:[^()]*)\)", lambda _: f".{pin}({written})", text[start:end])
    if count != 1:
        raise SystemExit(f"no pin {pin} on {plain(instance)}")
    return text[:start] + changed + text[end:]


def flop_behind(netlist, net):
    """The flop whose QN drives a net, through buffers and inverters."""
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            raise SystemExit(f"nothing drives {plain(net)}")
        inst, pin = driver
        if pin == "QN":
            return inst
        base = netlist.base(inst)
        if not (BUFFER.match(base) or INVERTER.match(base)):
            raise SystemExit(f"{plain(net)} comes from {netlist.cells[inst]} {plain(inst)}, not a flop")
        net = netlist.pins[inst]["A"]
    raise SystemExit(f"no flop behind {plain(net)}")


def apply_faults(netlist, netlist_path, faults_path, out_path):
    """A copy of the netlist with the faults of a list put in. Flops are named by chain and by
    position on it, counted from scan_in at 0, as the clean netlist traces them."""
    text = Path(netlist_path).read_text()
    tracer = Tracer(netlist)
    chains = {}

    def flop(chain, position):
        if chain not in chains:
            chains[chain] = tracer.trace(chain)[0]
        if position >= len(chains[chain]):
            raise SystemExit(f"chain {chain} has {len(chains[chain])} flops, no position {position}")
        return chains[chain][position]

    added = []
    for line in Path(faults_path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        kind, numbers = words[0], [int(w) for w in words[1:] if w.isdigit()]
        if kind == "move_si":
            target = flop(numbers[0], numbers[1])
            source = flop(numbers[2], numbers[3])
            text = connect(text, target, "SI", netlist.pins[source]["QN"])
        elif kind == "cut":
            text = connect(text, flop(numbers[0], numbers[1]), "SI", "1'b0")
        elif kind == "open_se":
            text = connect(text, flop(numbers[0], numbers[1]), "SE", None)
        elif kind == "hold":
            # The flop takes its own value back through an inverter, which drops its reset term.
            target = flop_behind(netlist, words[1])
            net = f"fault_hold_{len(added)}"
            text = connect(text, target, "D", net)
            qn = netlist.pins[target]["QN"]
            added.append(f" wire {net};\n INVx1_ASAP7_75t_R {net}_inverter (.A({qn} ), .Y({net}));\n")
        else:
            raise SystemExit(f"unknown fault {kind}")
        print(f"fault: {line.split('#')[0].strip()}")
    end = text.rindex("endmodule")
    Path(out_path).write_text(text[:end] + "".join(added) + text[end:])


# Scan chains

class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.constants = self.shift_constants()

    def shift_constants(self):
        """Nets that hold a constant while shifting: test_mode and scan_en at 1, ties, and
        buffers and inverters of them."""
        values = {"test_mode": 1, "scan_en": 1}
        for name, master in self.netlist.cells.items():
            if master.startswith("TIEHI"):
                values[self.netlist.pins[name].get("H")] = 1
            elif master.startswith("TIELO"):
                values[self.netlist.pins[name].get("L")] = 0
        values.pop(None, None)
        pending = list(values)
        while pending:
            net = pending.pop()
            for inst, pin in self.netlist.loads.get(net, ()):
                base = self.netlist.base(inst)
                if BUFFER.match(base) or INVERTER.match(base):
                    output = self.netlist.pins[inst].get("Y")
                    if output and output not in values:
                        values[output] = values[net] ^ (1 if INVERTER.match(base) else 0)
                        pending.append(output)
        return values

    def constant(self, net):
        if isinstance(net, str) and net.startswith("1'b"):
            return int(net[3])
        return self.constants.get(net)

    def passes(self, inst, pin):
        """Whether a cell passes its input pin to Y while shifting, and with which inversion."""
        base = self.netlist.base(inst)
        if BUFFER.match(base):
            return 0
        if INVERTER.match(base):
            return 1
        gate = re.match(r"^(AND|OR|NAND|NOR)\d+x", base)
        if gate:
            others = [self.constant(net) for other, net in self.netlist.pins[inst].items() if other not in (pin, "Y")]
            needed = 1 if gate.group(1) in ("AND", "NAND") else 0
            if all(value == needed for value in others):
                return 1 if gate.group(1) in ("NAND", "NOR") else 0
        return None

    def next_stages(self, net):
        """Scan inputs and scan_out pins that a net reaches through cells that pass it on."""
        found = []
        pending = [(net, 0)]
        seen = {net}
        while pending:
            current, inversion = pending.pop()
            if current.startswith("scan_out["):
                found.append(("port", current, inversion))
            for inst, pin in self.netlist.loads.get(current, ()):
                if pin == "SI" and self.netlist.base(inst).startswith("SDFH"):
                    found.append(("flop", inst, inversion))
                    continue
                through = self.passes(inst, pin)
                if through is None:
                    continue
                output = self.netlist.pins[inst].get("Y")
                if output and output not in seen:
                    seen.add(output)
                    pending.append((output, inversion ^ through))
        return found

    def trace(self, k):
        """Flops of chain k in shift order and the inversion from scan_in to scan_out, or the
        reason the chain cannot be traced."""
        flops = []
        inversion = 0
        net = f"scan_in[{k}]"
        on_chain = set()
        while True:
            stages = self.next_stages(net)
            if not stages:
                return flops, inversion, f"dead end after {len(flops)} flops at net {plain(net)}"
            if len(stages) > 1:
                names = ", ".join(plain(s[1]) for s in stages[:3])
                return flops, inversion, f"forks after {len(flops)} flops at net {plain(net)} into {names}"
            kind, target, through = stages[0]
            inversion ^= through
            if kind == "port":
                if target != f"scan_out[{k}]":
                    return flops, inversion, f"ends at {target} after {len(flops)} flops"
                return flops, inversion, None
            if target in on_chain:
                return flops, inversion, f"loops back to {plain(target)}"
            on_chain.add(target)
            flops.append(target)
            inversion ^= 1
            net = self.netlist.pins[target].get("QN")
            if net is None:
                return flops, inversion, f"{plain(target)} has no QN net"


def read_listing(path):
    lengths = {}
    if path:
        if not Path(path).exists():
            raise SystemExit(f"no chain listing {path}")
        for line in Path(path).read_text().splitlines():
            found = re.match(r"chain\s+(\d+)\s+(\d+) flops", line)
            if found:
                lengths[int(found.group(1))] = int(found.group(2))
    return lengths


def chains_package(lengths, parities, cycles, path):
    """Lengths and inversions of the chains for the flush bench."""
    length_list = ", ".join(str(v) for v in lengths)
    parity_list = ", ".join(f"1'b{v}" for v in parities)
    Path(path).write_text(f"""package scan_chains_pkg;
  localparam int CHAINS = {len(lengths)};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};
  localparam bit INVERTED [CHAINS] = '{{{parity_list}}};
endpackage
""")


def simulate(design, bench, extra, log, timeout):
    """Runs the simulator through tools/gate.sh; returns its exit code, the seconds it took and its log."""
    start = time.time()
    with open(log, "w") as out:
        result = subprocess.run([str(ROOT / "tools/gate.sh"), str(design), str(bench), *map(str, extra)],
                                stdout=out, stderr=subprocess.STDOUT, env={**os.environ, "GATE_TIMEOUT": str(timeout)})
    return result.returncode, time.time() - start, Path(log).read_text(errors="replace")


def prepare(args):
    """The netlist, with the faults put into a copy first, and models of its L and SL cells."""
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = kit_cells()
    netlist = Netlist(args.netlist, output_pins(cells))
    netlist_path = Path(args.netlist)
    if args.faults:
        netlist_path = out / "netlist_with_faults.v"
        apply_faults(netlist, args.netlist, args.faults, netlist_path)
        netlist = Netlist(netlist_path, output_pins(cells))
    flavour_models(netlist, cells, out / "flavours.v")
    return out, netlist_path, netlist


def run_scan(args):
    out, netlist_path, netlist = prepare(args)
    tracer = Tracer(netlist)
    listing = read_listing(args.listing)
    failures = []

    # Trace
    lengths = []
    parities = []
    traced = []
    on_chains = set()
    rows = []
    for k in range(CHAINS):
        flops, inversion, problem = tracer.trace(k)
        on_chains.update(flops)
        traced.append(problem is None)
        if problem is None:
            lengths.append(len(flops))
            parities.append(inversion)
            if k in listing and listing[k] != len(flops):
                failures.append(f"chain {k}: {len(flops)} flops traced, {listing[k]} in the listing")
        else:
            failures.append(f"chain {k}: {problem}")
            lengths.append(listing.get(k, max(len(flops), 1)))
            parities.append(lengths[-1] % 2)
        rows.append("\t".join([str(k), str(len(flops)), str(inversion), plain(flops[0]) if flops else "-",
                               plain(flops[-1]) if flops else "-", problem or "traced"]))
    (out / "chains.tsv").write_text("chain\tflops\tinverted\tfirst\tlast\ttrace\n" + "\n".join(rows) + "\n")
    scan_flops = {name for name in netlist.cells if netlist.base(name).startswith("SDFH")}
    off_chains = sorted(scan_flops - on_chains)
    if off_chains:
        failures.append(f"{len(off_chains)} scan flops on no chain, first {plain(off_chains[0])}")

    # Shift
    cycles = 2 * max(lengths) + 16
    chains_package(lengths, parities, cycles, out / "scan_chains_pkg.sv")
    code, seconds, log = simulate(netlist_path, ROOT / "tb/gate/scan_flush_tb.sv",
                                  [out / "flavours.v", out / "scan_chains_pkg.sv"], out / "scan_flush.log", args.timeout)
    results = {}
    for found in re.finditer(r"^CHAIN (\d+) LENGTH \d+ INVERTED \d (PASS|FAIL.*)$", log, re.M):
        results[int(found.group(1))] = found.group(2)
    if len(results) != CHAINS or (code != 0 and "SCAN FLUSH FAIL" not in log):
        failures.append(f"the simulation ended with code {code} and {len(results)} of {CHAINS} chains reported;"
                        f" see {out / 'scan_flush.log'}")

    # Report
    print(f"netlist {netlist_path}: {len(scan_flops)} scan flops, {cycles} shift cycles, simulated in {seconds:.0f} s")
    print(f"{'chain':>5} {'flops':>6} {'inverted':>8}  flush")
    for k in range(CHAINS):
        result = results.get(k, "not reported")
        if traced[k]:
            if k in results and result != "PASS":
                failures.append(f"chain {k}: {result.removeprefix('FAIL ')}")
        else:
            result = f"{result}, against the listing's length, since the chain does not trace"
        print(f"{k:>5} {lengths[k]:>6} {parities[k]:>8}  {result}")
    core = [n for k, n in enumerate(lengths) if k >= RX_CHAINS and traced[k]]
    if core:
        print(f"chains {RX_CHAINS} to {CHAINS - 1}: {min(core)} to {max(core)} flops, the longest"
              f" {max(core) / min(core):.3f} times the shortest, against {CHAIN_BALANCE:.2f} allowed")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("SCAN FLUSH " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def run_reset(args):
    if args.rtl:
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        design = out / "rtl.f"
        files = json.loads((ROOT / "design.json").read_text())["files"]
        design.write_text("".join(f"{ROOT / name}\n" for name in files))
        extra = []
    else:
        out, design, _ = prepare(args)
        extra = [out / "flavours.v"]
    passed = True
    for order, plusargs in (("cfg_rst_n first", []), ("core_rst_n first", ["+core_first"])):
        log_path = out / f"reset_x_{order.split()[0]}.log"
        code, seconds, log = simulate(design, ROOT / "tb/gate/reset_x_tb.sv", extra + plusargs, log_path, args.timeout)
        print(f"{design}, {order}: simulated in {seconds:.0f} s")
        for line in log.splitlines():
            if re.match(r"^(NOTE|UNKNOWN|NOT HELD|checked)", line):
                print(f"  {line}")
        if code == 0 and re.search(r"^RESET X PASS", log, re.M):
            continue
        passed = False
        if not re.search(r"RESET X FAIL", log):
            print(f"FAIL  the simulation ended with code {code} without its report; see {log_path}")
    print("RESET X " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    scan = commands.add_parser("scan", help="shift a pattern through every chain of a netlist")
    scan.add_argument("--netlist", required=True)
    scan.add_argument("--listing", help="the stitching step's chain listing, for the length of a chain that does not trace")
    reset = commands.add_parser("reset", help="power up a netlist or the RTL from X")
    design = reset.add_mutually_exclusive_group(required=True)
    design.add_argument("--netlist")
    design.add_argument("--rtl", action="store_true")
    for command in (scan, reset):
        command.add_argument("--faults", help="faults to put into a copy of the netlist first")
        command.add_argument("--out", required=True)
        command.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()
    if args.command == "scan":
        sys.exit(run_scan(args))
    if args.faults and args.rtl:
        parser.error("faults go into a netlist")
    sys.exit(run_reset(args))


if __name__ == "__main__":
    main()
