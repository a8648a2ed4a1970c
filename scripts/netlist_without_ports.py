#!/usr/bin/env python3
"""Copy of a flat netlist whose top has the named outputs turned into inner wires."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header_end = text.index(");") + 2
    header = text[:header_end]
    for port in args.ports:
        found = re.subn(r"\s*,\s*\b%s\b(?=\s*[,)])|\b%s\b\s*,\s*" % (port, port), "", header, count=1)
        header = found[0]
        if found[1] != 1:
            raise SystemExit(f"{port} is not in the port list of {args.netlist}")
    body = text[header_end:]
    for port in args.ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % port, r"\1wire\2%s;" % port, body, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"{port} is not declared as an output in {args.netlist}")
    open(args.copy, "w").write(header + body)


if __name__ == "__main__":
    main()
