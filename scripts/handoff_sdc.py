#!/usr/bin/env python3
"""A mode's constraints as one file for the station top, and a copy without drivers for the views."""

import argparse
import csv
import pathlib
import re

HELPER = re.compile(r"^\s*source\s+/opt/signoff/sdc\.tcl\s*$")
PROJECT_SOURCE = re.compile(r"^\s*source\s+(constraints/\S+\.sdc)\s*$")
DRIVER = re.compile(r"^\s*set_driving_cell\b")
OUTSIDE = [
    (re.compile(r"^\s*(source|include|read_\w+)\b"), "reads another file"),
    (re.compile(r"(^|[\s\"{\[])/[A-Za-z]"), "names an absolute path"),
    (re.compile(r"\$(::)?env\("), "reads the environment"),
    (re.compile(r"\bmean_clock_arrival\b"), "asks for a mean arrival that only the sign-off helper computes"),
]


def inline(path, root, seen):
    if path in seen:
        raise SystemExit(f"{path} sources itself")
    lines = []
    for line in (root / path).read_text().splitlines():
        found = PROJECT_SOURCE.match(line)
        if found:
            lines.append(f"# {found.group(1)}, as read at this point")
            lines.extend(inline(found.group(1), root, seen | {path}))
        else:
            lines.append(line)
    return lines


def references(path):
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        raise SystemExit(f"{path} lists no clock")
    return rows


def budget_table(rows):
    codes = {"slow": "SS", "typical": "TT", "fast": "FF"}
    corners = [key for key in rows[0] if key.startswith("mean_")]
    width = max(len(row["clock"]) for row in rows)
    names = " ".join(codes.get(key.split("_")[1], key) for key in corners)
    means = [f"#   {row['clock']:<{width}} " + " ".join(row[key] for key in corners) for row in rows]
    pins = [f"    {row['clock']:<{width}} {{{row['pin']}}}" for row in rows]
    return [
        "# On this layout each clock's budgets count from the clock pin named below, the register",
        f"# nearest its mean arrival at the three corners together. The means were (ps, {names}):",
        *means,
        "proc at_mean_arrival {clock} {",
        "  set pins {",
        *pins,
        "  }",
        "  list -clock $clock -reference_pin [get_pins [dict get $pins $clock]]",
        "}",
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--references", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    root = pathlib.Path(args.root)
    source = f"constraints/{args.mode}.sdc"
    lines = inline(source, root, set())

    helpers = [index for index, line in enumerate(lines) if HELPER.match(line)]
    if len(helpers) != 1:
        raise SystemExit(f"{source} should source the budget helper once, found {len(helpers)}")
    table = budget_table(references(args.references))
    lines[helpers[0]:helpers[0] + 1] = table

    faults = []
    for number, line in enumerate(lines, 1):
        code = "" if line.lstrip().startswith("#") else line
        for pattern, reason in OUTSIDE:
            if pattern.search(code):
                faults.append(f"line {number} {reason}: {line.strip()}")
    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults))
        raise SystemExit(f"the {args.mode} constraints are not self-contained")

    title = lines[0] if lines[0].startswith("#") else f"# {args.mode} mode"
    header = [
        f"{title.rstrip()}, for the station top",
        f"# Written by make handoff (scripts/handoff_sdc.py) from {source} and what it sources, with",
        f"# the budget registers of {args.layout}. Edit the project's constraints, not this file.",
    ]
    body = lines[1:] if lines[0].startswith("#") else lines
    pathlib.Path(args.out).write_text("\n".join(header + body) + "\n")

    kept = [line for line in body if not DRIVER.match(line)]
    if len(kept) == len(body):
        raise SystemExit(f"{source} sets no driving cell, so the views' copy would equal it")
    views = [
        f"{title.rstrip()}, for writing the timing views",
        f"# The station top's constraints ({pathlib.Path(args.out).name}) without set_driving_cell: a driver on",
        "# the clock ports would be counted into every arc of the views.",
    ]
    pathlib.Path(args.views).write_text("\n".join(views + kept) + "\n")
    print(f"{args.out}: {len(header) + len(body)} lines; {args.views}: {len(body) - len(kept)} driver lines left out")


if __name__ == "__main__":
    main()
