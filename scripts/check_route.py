#!/usr/bin/env python3
"""Usage: check_route.py CORNERS PENDING; exit 1 on a router violation, a wiring fault or a negative
slack that PENDING does not list. Router violations and wiring faults are listed under sign-off's
routing check or its items (nanded_pbuf:routing); negative slack only under the flow's own row
(layout:route:slack), since sign-off's slack rows name figures of another extraction."""

import re
import sys

DESIGN = "nanded_pbuf"

ROW = re.compile(r"^(\S+)\s+(slow|typical|fast|shift_slow|shift_typical|shift_fast)\s+(-?[\d.]+|nan)\s+(\d+)\s+(-?[\d.]+|nan)\s+(\d+)$")
TOTAL = re.compile(r"^total negative slack, (slow|typical|fast|shift_slow|shift_typical|shift_fast), (setup|hold): (-?[\d.]+) ps$")
COUNT = re.compile(r"^(router violations|wiring faults|hold buffers|overflow) (\d+)$")
HEADER = re.compile(r"^clock\s+corner\s+setup \(ps\)\s+missed\s+hold \(ps\)\s+missed$")


def pending_keys(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, check):
    if check == "slack":
        return "layout:route:slack" in keys
    return any(key in (f"{DESIGN}:{check}", f"{DESIGN}:*", f"layout:route:{check}")
               or key.startswith(f"{DESIGN}:{check}:") for key in keys)


def main(corners_path, pending_path):
    keys = pending_keys(pending_path)
    rows = []
    counts = {}
    failures = []
    with open(corners_path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or HEADER.match(line) or TOTAL.match(line):
                continue
            match = ROW.match(line)
            if match:
                rows.append(match.groups())
                continue
            match = COUNT.match(line)
            if match:
                counts[match.group(1)] = int(match.group(2))
                continue
            failures.append(f"line {number} not understood: {line}")

    if not rows:
        failures.append("no slack rows")
    for name in ("router violations", "wiring faults"):
        if name not in counts:
            failures.append(f"no count of {name}")

    for clock, corner, setup, setup_missed, hold, hold_missed in rows:
        for kind, slack in (("setup", setup), ("hold", hold)):
            if slack == "nan":
                failures.append(f"{clock} {corner} {kind}: no path timed")
            elif float(slack) < 0:
                missed = setup_missed if kind == "setup" else hold_missed
                line = f"{clock} {corner} {kind} {float(slack):.1f} ps at {missed} ends"
                if listed(keys, "slack"):
                    print(f"LISTED {line}")
                else:
                    failures.append(line)
    if counts.get("router violations", 0) > 0:
        line = f"{counts['router violations']} router violations"
        if listed(keys, "routing"):
            print(f"LISTED {line}")
        else:
            failures.append(line)
    if counts.get("wiring faults", 0) > 0:
        line = f"{counts['wiring faults']} wiring faults"
        if listed(keys, "routing"):
            print(f"LISTED {line}")
        else:
            failures.append(line)

    for line in failures:
        print(f"FAIL {line}")
    if failures:
        return 1
    print(f"routed layout: no unlisted violation or negative slack in {len(rows)} clock corners")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
