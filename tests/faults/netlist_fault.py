# deliberate test bug: writes the faults of a list into a netlist in place, for a fault of the
# sign-off configuration. Usage: python3 tests/faults/netlist_fault.py FAULTS NETLIST
# The list takes the kinds of scripts/gate_sim.py --faults (move_si, cut, open_se, hold), and
# clock FLOP OTHER_FLOP: the clock pin of FLOP joins the clock net of OTHER_FLOP.

import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))
import gate_sim

faults_path, netlist_path = sys.argv[1:3]
cells = gate_sim.kit_cells()
netlist = gate_sim.Netlist(netlist_path, gate_sim.output_pins(cells))


def instance(name):
    for candidate in ("\\" + name, name):
        if candidate in netlist.cells:
            return candidate
    sys.exit(f"no instance {name} in {netlist_path}")


# Clock faults
clock_lines = []
other_lines = []
for line in Path(faults_path).read_text().splitlines():
    words = line.split("#")[0].split()
    (clock_lines if words[:1] == ["clock"] else other_lines).append(line)
text = Path(netlist_path).read_text()
for line in clock_lines:
    flop, other = (instance(name) for name in line.split()[1:3])
    text = gate_sim.connect(text, flop, "CLK", netlist.pins[other]["CLK"])
    print(f"fault: {line.strip()}")
Path(netlist_path).write_text(text)

# Scan and reset faults, traced on the netlist as it was
if any(line.split("#")[0].strip() for line in other_lines):
    with tempfile.NamedTemporaryFile("w", suffix=".txt") as listing:
        listing.write("\n".join(other_lines) + "\n")
        listing.flush()
        gate_sim.apply_faults(netlist, netlist_path, listing.name, netlist_path)
