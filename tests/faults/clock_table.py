# deliberate test bug: delays written into a copy of the clock tables that scripts/clock_latency.tcl
# leaves, for a fault of the sign-off configuration.
# Usage: python3 tests/faults/clock_table.py FOLDER CORNER (port PORT | clock CLOCK) PS
# port: the data of one ingress bit arrives PS later at its capture flop.
# clock: every clock pin of one clock is reached PS later, so insertion grows and skew does not.

import csv
import sys
from pathlib import Path

folder, corner, kind, name, delay = sys.argv[1:6]
if kind == "port":
    path = Path(folder) / f"ingress_{corner}.tsv"
    key, columns = "port", ("data_early_ps", "data_late_ps")
elif kind == "clock":
    path = Path(folder) / f"clocks_{corner}.tsv"
    key, columns = "clock", ("early_ps", "late_ps")
else:
    sys.exit(f"unknown kind {kind}")

with open(path, newline="") as handle:
    reader = csv.DictReader(handle, delimiter="\t")
    fields = reader.fieldnames
    rows = list(reader)

changed = 0
for row in rows:
    if row[key] != name or row[columns[0]] in ("", "-"):
        continue
    for column in columns:
        row[column] = f"{float(row[column]) + float(delay):.2f}"
    changed += 1
if not changed:
    sys.exit(f"no timed row of {name} in {path}")

with open(path, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=fields, delimiter="\t", lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"{path}: {changed} rows of {name} {float(delay):+.0f} ps")
