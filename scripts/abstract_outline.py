#!/usr/bin/env python3
"""Cuts the keep-out from a block's LEF abstract and adds the outline as an overlap obstruction."""

import argparse
import re
import sys
from pathlib import Path


def subtract(rect, hole):
    """Pieces of rect outside hole, as up to four rectangles."""
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    pieces = []
    if hy0 > y0:
        pieces.append((x0, y0, x1, hy0))
    if hy1 < y1:
        pieces.append((x0, hy1, x1, y1))
    band0, band1 = max(y0, hy0), min(y1, hy1)
    if hx0 > x0:
        pieces.append((x0, band0, hx0, band1))
    if hx1 < x1:
        pieces.append((hx1, band0, x1, band1))
    return pieces


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def rect_line(indent, rect):
    return f"{indent}RECT {' '.join(number(value) for value in rect)} ;\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract with obstructions over the whole outline")
    parser.add_argument("--keepout", required=True, help="file with the keep-out's x0 y0 x1 y1 in microns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    words = Path(args.keepout).read_text().split()
    if len(words) != 4:
        sys.exit(f"{args.keepout}: expected four coordinates, found {len(words)}")
    keepout = tuple(float(word) for word in words)

    lines = Path(args.lef).read_text().splitlines(keepends=True)
    size = None
    output = []
    in_obs = False
    obs_seen = False
    cut = 0
    for line in lines:
        fields = line.replace(";", " ; ").split()
        if fields[:1] == ["SIZE"]:
            size = (float(fields[1]), float(fields[3]))
        if fields == ["OBS"]:
            in_obs = True
            obs_seen = True
            output.append(line)
            continue
        if in_obs and fields == ["END"]:
            if size is None:
                sys.exit(f"{args.lef}: OBS before the macro's SIZE")
            indent = re.match(r"\s*", line).group(0) + "  "
            output.append(f"{indent}LAYER OVERLAP ;\n")
            for piece in subtract((0.0, 0.0, size[0], size[1]), keepout):
                output.append(rect_line(indent + "  ", piece))
            output.append(line)
            in_obs = False
            continue
        if in_obs and fields[:1] == ["RECT"]:
            indent = re.match(r"\s*", line).group(0)
            rect = tuple(float(value) for value in fields[1:5])
            # The keep-out sits at the north-east corner, so an obstruction that the writer drew
            # past the outline loses its part beyond the keep-out too.
            hole = (keepout[0], keepout[1], max(keepout[2], rect[2]), max(keepout[3], rect[3]))
            pieces = subtract(rect, hole)
            if pieces != [rect]:
                cut += 1
            output.extend(rect_line(indent, piece) for piece in pieces)
            continue
        if in_obs and fields[:1] == ["POLYGON"]:
            sys.exit(f"{args.lef}: polygon obstruction, which this script does not cut")
        output.append(line)

    if not obs_seen:
        sys.exit(f"{args.lef}: no OBS section")
    if cut == 0:
        sys.exit(f"{args.lef}: no obstruction reaches the keep-out {keepout}")
    Path(args.out).write_text("".join(output))
    print(f"{args.out}: keep-out {keepout} cut from {cut} obstructions, outline given on OVERLAP")


if __name__ == "__main__":
    main()
