#!/usr/bin/env python3
"""Excerpt of a sign-off run for runs/: every line the sign-off command printed, then the func
setup path of least slack at SS and the func hold path of least slack at FF, over the path groups
of its timing reports.

Usage: signoff_excerpt.py --log LOG --reports DIR --title TEXT --out FILE

LOG is the output of the make run that called the command; DIR is the command's design folder
(build/signoff/<design>). The excerpt fails, and writes nothing, when the command's first line, its
verdict or either path is missing.
"""

import argparse
import re
import sys
from pathlib import Path

FIRST = re.compile(r"^signoff \S+: ")
VERDICT = re.compile(r"^SIGNOFF (PASS|FAIL)\b")
PATHS = [
    ("setup", "SS", Path("timing/func/SS/setup.rpt")),
    ("hold", "FF", Path("timing/func/FF/hold.rpt")),
]


def command_lines(log):
    lines = log.read_text(errors="replace").splitlines()
    starts = [i for i, line in enumerate(lines) if FIRST.match(line)]
    if len(starts) != 1:
        raise ValueError(f"{log}: {len(starts)} first lines of the sign-off command, not one")
    for end in range(starts[0], len(lines)):
        if VERDICT.match(lines[end]):
            return lines[starts[0]:end + 1]
    raise ValueError(f"{log}: no verdict line after the sign-off command's first line")


def worst_path(report):
    """The path of least slack among the report's paths (one report holds a path per group)."""
    lines = report.read_text(errors="replace").splitlines()
    paths = []
    begin = None
    for i, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            begin = i
        match = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if begin is None:
                raise ValueError(f"{report}:{i + 1}: a slack line outside a path")
            paths.append((float(match.group(1)), lines[begin:i + 1]))
            begin = None
    if not paths:
        raise ValueError(f"{report}: no path with a slack line")
    if begin is not None:
        raise ValueError(f"{report}: the last path has no slack line")
    return min(paths, key=lambda path: path[0])[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        text = [args.title, ""] + command_lines(args.log)
        for kind, corner, report in PATHS:
            text += ["", f"--- worst func {kind} path at {corner} ({report}) ---", ""]
            text += worst_path(args.reports / report)
    except (OSError, ValueError) as error:
        print(f"signoff_excerpt: {error}", file=sys.stderr)
        return 1
    args.out.write_text("\n".join(text) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
