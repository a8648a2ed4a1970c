#!/usr/bin/env python3
"""Usage: check_clocks.py FOLDER [PENDING], where clock_latency.tcl left its tables; exit 1 on a miss
that PENDING does not list as layout:clocks:CORNER-CLOCK-insertion or -skew, a key of the project's own."""

import csv
import os
import statistics
import sys

# Limits of the specification (Clocks and resets; Power and clock trees), in ps. Latency, insertion
# and skew are taken midway between early and late arrival, as the port budgets take them, so the
# derates of on-chip variation are not counted as skew.
INSERTION = {"core_clk": 380.0, "cfg_clk": 450.0, "rx_fclk": 380.0}
SKEW = 60.0
INGRESS_WINDOW = 120.0
SLVT_SHARE = 28.0
CLOCK_PIN_SLEW_TYPICAL = 60.0

CORNERS = ("slow", "fast")
PENDING_KEY = "layout:clocks:"


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def number(value):
    return None if value in ("", "-") else float(value)


def insertion_limit(clock):
    for prefix, limit in INSERTION.items():
        if clock.startswith(prefix):
            return limit
    return None


def pending_items(path):
    items = set()
    if path is None:
        return items
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0].startswith(PENDING_KEY):
                items.add(fields[0][len(PENDING_KEY):])
    return items


def main(folder, pending_path=None):
    failures = []
    lines = []
    listed = pending_items(pending_path)

    def judge(passed, text, item=None):
        if not passed and item in listed:
            lines.append("LISTED " + text)
            return
        lines.append(("pass  " if passed else "FAIL  ") + text)
        if not passed:
            failures.append(text)

    for corner in CORNERS + ("typical",):
        path = os.path.join(folder, f"clocks_{corner}.tsv")
        if not os.path.exists(path):
            if corner != "typical":
                judge(False, f"{path} is missing")
            continue
        rows = read_table(path)
        clocks = sorted({row["clock"] for row in rows})
        lines.append(f"\n{corner} corner: clock, registers, insertion (latest midway), latest late, earliest early, "
                     f"mean, skew midway, skew late to early, worst clock pin slew")
        for clock in clocks:
            registers = [row for row in rows if row["clock"] == clock and row["kind"] == "register"]
            untimed = [row["pin"] for row in registers if number(row["early_ps"]) is None]
            judge(not untimed, f"{corner} {clock}: {len(untimed)} register clock pins without a clock arrival"
                  + (f", such as {untimed[0]}" if untimed else ""))
            timed = [row for row in registers if number(row["early_ps"]) is not None]
            if not timed:
                judge(False, f"{corner} {clock}: no register is clocked")
                continue
            early = [float(row["early_ps"]) for row in timed]
            late = [float(row["late_ps"]) for row in timed]
            middle = [(a + b) / 2 for a, b in zip(early, late)]
            slews = [float(row["slew_ps"]) for row in timed]
            mean = statistics.fmean(middle)
            insertion = max(middle)
            skew = max(middle) - min(middle)
            lines.append(f"  {clock:10s} {len(timed):6d} {insertion:7.1f} {max(late):7.1f} {min(early):7.1f} {mean:7.1f} "
                         f"{skew:6.1f} {max(late) - min(early):6.1f} {max(slews):6.1f}")
            if corner == "typical":
                judge(max(slews) <= CLOCK_PIN_SLEW_TYPICAL,
                      f"typical {clock}: clock pin slew {max(slews):.1f} ps, limit {CLOCK_PIN_SLEW_TYPICAL:.0f}")
                continue
            limit = insertion_limit(clock)
            if limit is not None:
                judge(insertion <= limit, f"{corner} {clock}: insertion {insertion:.1f} ps, limit {limit:.0f}",
                      f"{corner}-{clock}-insertion")
            judge(skew <= SKEW, f"{corner} {clock}: skew {skew:.1f} ps, limit {SKEW:.0f}", f"{corner}-{clock}-skew")
            memories = [row for row in rows if row["clock"] == clock and row["kind"] == "memory"]
            if memories:
                leads = [mean - (float(row["early_ps"]) + float(row["late_ps"])) / 2
                         for row in memories if number(row["early_ps"]) is not None]
                lines.append(f"  {'':10s} {len(memories)} memory clock pins lead the register mean by "
                             f"{min(leads):.1f} to {max(leads):.1f} ps")

    for corner in CORNERS:
        path = os.path.join(folder, f"ingress_{corner}.tsv")
        if not os.path.exists(path):
            judge(False, f"{path} is missing")
            continue
        rows = read_table(path)
        lines.append(f"\n{corner} corner: channel, bits, data delay less clock delay midway (least, most), "
                     f"and with late data on early clock and early data on late clock")
        for channel in sorted({row["channel"] for row in rows}):
            bits = [row for row in rows if row["channel"] == channel]
            unmatched = [row["port"] for row in bits if number(row["data_early_ps"]) is None]
            judge(not unmatched, f"{corner} channel {channel}: {len(unmatched)} bits without one capture flop"
                  + (f", such as {unmatched[0]}" if unmatched else ""))
            measured = [row for row in bits if number(row["data_early_ps"]) is not None]
            if not measured:
                continue
            gaps = []
            for row in measured:
                data = (float(row["data_early_ps"]) + float(row["data_late_ps"])) / 2
                clock = (float(row["clock_early_ps"]) + float(row["clock_late_ps"])) / 2
                gaps.append((data - clock, row["port"]))
            late_on_early = max(float(row["data_late_ps"]) - float(row["clock_early_ps"]) for row in measured)
            early_on_late = min(float(row["data_early_ps"]) - float(row["clock_late_ps"]) for row in measured)
            least, most = min(gaps), max(gaps)
            lines.append(f"  {channel:>7s} {len(measured):5d} {least[0]:7.1f} {most[0]:7.1f} "
                         f"{late_on_early:7.1f} {early_on_late:7.1f}")
            outside = [port for gap, port in gaps if abs(gap) > INGRESS_WINDOW]
            judge(not outside, f"{corner} channel {channel}: {len(outside)} bits outside ±{INGRESS_WINDOW:.0f} ps"
                  + (f", such as {outside[0]}" if outside else "")
                  + f" (least {least[0]:.1f} ps at {least[1]}, most {most[0]:.1f} ps at {most[1]})")

    path = os.path.join(folder, "cells.tsv")
    if os.path.exists(path):
        counts = {row["flavour"]: int(row["cells"]) for row in read_table(path)}
        total = sum(counts.values())
        share = 100.0 * counts.get("SL", 0) / total if total else 100.0
        judge(total > 0 and share <= SLVT_SHARE,
              f"SLVT {counts.get('SL', 0)} of {total} cells, {share:.1f} %, limit {SLVT_SHARE:.0f} %")
    else:
        judge(False, f"{path} is missing")

    print("\n".join(lines))
    print("\nPASS" if not failures else f"\nFAIL: {len(failures)} targets missed")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        print(__doc__.strip(), file=sys.stderr)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
