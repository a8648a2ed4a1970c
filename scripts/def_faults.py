#!/usr/bin/env python3
"""Copy of a placed DEF with the faults of a list put in, for the floorplan and scan check to find."""

import argparse
import re


def section(text, name):
    start = re.search(rf"^{name} \d+ ;$", text, re.M).end()
    end = text.index(f"\nEND {name}", start)
    return start, end


def first_of(components, prefix):
    found = re.search(rf"^\s*- (\S+) ({re.escape(prefix)}\S*) ", components, re.M)
    if not found:
        raise SystemExit(f"no cell of {prefix}* in the DEF")
    return found.group(1)


def replace_in(text, name, change):
    """Apply change to the text of one DEF section."""
    start, end = section(text, name)
    return text[:start] + change(text[start:end]) + text[end:]


def statement_of(body, name):
    found = re.search(rf"^\s*- {re.escape(name)} [^;]*;", body, re.M)
    if not found:
        raise SystemExit(f"no statement for {name}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("faults")
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    args = parser.parse_args()

    text = open(args.def_in).read()
    die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    start, end = section(text, "COMPONENTS")
    components = text[start:end]

    for line in open(args.faults):
        words = line.split("#")[0].split()
        if not words:
            continue
        kind, target = words[0], words[1]

        if kind == "turn":
            inst = first_of(components, target)
            def change(body, inst=inst, orient=words[2]):
                found = statement_of(body, inst)
                edited = re.sub(r"(\) )(N|S|E|W|FN|FS|FE|FW)( )", rf"\g<1>{orient}\3", found.group(0), count=1)
                return body[:found.start()] + edited + body[found.end():]
            text = replace_in(text, "COMPONENTS", change)

        elif kind == "nudge":
            inst = first_of(components, target)
            def change(body, inst=inst, step=int(words[2])):
                found = statement_of(body, inst)
                edited = re.sub(r"\( (-?\d+) (-?\d+) \)", lambda m: f"( {m.group(1)} {int(m.group(2)) + step} )",
                                found.group(0), count=1)
                return body[:found.start()] + edited + body[found.end():]
            text = replace_in(text, "COMPONENTS", change)

        elif kind == "into_keepout":
            inst = first_of(components, target)
            side = round((die[3] - die[1]) * 0.2)
            x, y = die[2] - side // 2, die[3] - side // 2
            def change(body, inst=inst, x=x, y=y):
                found = statement_of(body, inst)
                edited = re.sub(r"\( -?\d+ -?\d+ \)", f"( {x} {y} )", found.group(0), count=1)
                return body[:found.start()] + edited + body[found.end():]
            text = replace_in(text, "COMPONENTS", change)

        elif kind == "pin_north":
            def change(body, pin=target):
                found = statement_of(body, pin)
                edited = re.sub(r"(PLACED|FIXED) \( -?\d+ -?\d+ \) \w+", rf"\1 ( {(die[0] + die[2]) // 2} {die[3]} ) S", found.group(0))
                return body[:found.start()] + edited + body[found.end():]
            text = replace_in(text, "PINS", change)

        elif kind == "cut_pin":
            def change(body, pin=target):
                edited, count = re.subn(rf" \( PIN {re.escape(pin)} \)", "", body, count=1)
                if count != 1:
                    raise SystemExit(f"pin {pin} drives no net")
                return edited
            text = replace_in(text, "NETS", change)

        elif kind == "cut_cell_pin":
            inst = first_of(components, target)
            def change(body, inst=inst, pin=words[2]):
                # A supply net that joins every cell at once is spelled out first.
                names = re.findall(r"^\s*- (\S+) ", components, re.M)
                body = body.replace(f" ( * {pin} )", "".join(f" ( {name} {pin} )" for name in names), 1)
                edited, count = re.subn(rf" \( {re.escape(inst)} {pin} \)", "", body, count=1)
                if count != 1:
                    raise SystemExit(f"{inst} has no {pin} on a net")
                return edited
            text = replace_in(text, "SPECIALNETS" if words[2] in ("VDD", "VSS") else "NETS", change)

        else:
            raise SystemExit(f"unknown fault {kind}")
        print(f"{kind} {target} {' '.join(words[2:])}")

    open(args.def_out, "w").write(text)


if __name__ == "__main__":
    main()
