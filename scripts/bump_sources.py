"""Supply sources for the drop analysis: the grid's M9 nodes under each bump's pad, as [power] lines."""

import argparse
import re

# Bump array of the station
# Each rail's bumps stand on a 50 um square pitch, and the two rails' arrays are offset by half a pitch
# in x and y. The array's place over the block is taken with the first VDD bump a quarter pitch in from
# the south-west corner. The pad footprint is taken as 16 um square.
BUMP_PITCH = 50.0
PAD_SIDE = 16.0
FIRST_BUMP = {"VDD": (12.5, 12.5), "VSS": (37.5, 37.5)}


def read_def(path):
    """The die's size, the keep-out, and each supply net's straps as (layer, width, x1, y1, x2, y2), in um."""
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    size = (float(die[3]) / units, float(die[4]) / units)
    keepout = re.search(r"-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    keepout = [float(value) / units for value in keepout.groups()] if keepout else None
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*-\s+", special)[1:]:
        net = block.split()[0]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+|\*) (-?\d+|\*) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            box = [float(value) / units for value in (x1, y1, x2, y2)]
            straps.setdefault(net, []).append((layer, float(width) / units, *box))
    return size, keepout, straps


def crossings(straps, lower, upper):
    """Points where a strap on upper crosses one on lower of the same net: the grid's nodes on upper."""
    verticals = [strap for strap in straps if strap[0] == upper and strap[2] == strap[4]]
    horizontals = [strap for strap in straps if strap[0] == lower and strap[3] == strap[5]]
    points = set()
    for _, _, x, bottom, _, top in verticals:
        for _, _, left, y, right, _ in horizontals:
            if left <= x <= right and bottom <= y <= top:
                points.add((round(x, 3), round(y, 3)))
    return sorted(points)


def bumps(net, keepout, width, height):
    first_x, first_y = FIRST_BUMP[net]
    half = PAD_SIDE / 2
    found = []
    y = first_y
    while y + half <= height:
        x = first_x
        while x + half <= width:
            pad = (x - half, y - half, x + half, y + half)
            clear = keepout is None or pad[2] <= keepout[0] or pad[3] <= keepout[1]
            if clear:
                found.append((x, y, pad))
            x += BUMP_PITCH
        y += BUMP_PITCH
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    (width, height), keepout, straps = read_def(arguments.def_file)

    print("[power]")
    for net in ("VDD", "VSS"):
        nodes = crossings(straps.get(net, []), "M8", "M9")
        lines = []
        for x, y, pad in bumps(net, keepout, width, height):
            under = [node for node in nodes if pad[0] <= node[0] <= pad[2] and pad[1] <= node[1] <= pad[3]]
            if not under:
                raise SystemExit(f"no M9 node of {net} lies under the bump at {x} {y}")
            points = ", ".join(f'["M9", {node[0]:g}, {node[1]:g}]' for node in under)
            lines.append(f"  {points},   # bump at {x:g} {y:g}")
        print(f"sources.{net} = [")
        print("\n".join(lines))
        print("]")


if __name__ == "__main__":
    main()
