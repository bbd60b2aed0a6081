#!/usr/bin/env python3

import argparse
import os
import statistics
import sys
from collections import defaultdict

GROUPS = ("flop", "gate", "sram", "other")
GROUP_NAMES = {"flop": "flip-flops", "gate": "clock gates", "sram": "SRAM clock pins", "other": "other cells"}


def read_report(path):
    header = ""
    sinks = defaultdict(list)
    slews = defaultdict(list)
    limits = {}
    limit_count = None
    built = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# corner"):
                header = line[2:]
                continue
            if line.startswith("# clock tree built"):
                built = line.split()[-1] == "1"
                continue
            if line.startswith("# slew limits"):
                limit_count = int(line.split()[-1])
                continue
            words = line.split("\t")
            if words[0] == "clock":
                continue
            if words[0] == "limit" and len(words) == 5:
                key = (words[1], words[2])
                bound = float(words[3])
                if key not in limits or bound < limits[key][0]:
                    limits[key] = (bound, float(words[4]))
                continue
            if len(words) != 5:
                raise ValueError(f"{path}:{number}: cannot read '{line[:80]}'")
            clock, group, pin, latency, slew = words
            slews[clock].append((float(slew), pin))
            if group in GROUPS:
                sinks[(clock, group)].append((float(latency), pin))
    if limit_count is None or built is None:
        raise ValueError(f"{path}: the report ends before the slew limits")
    return header, built, sinks, slews, limits, limit_count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect", action="append", default=[], help="CLOCK:GROUP,GROUP that must have sinks")
    parser.add_argument("--out", required=True)
    parser.add_argument("reports", nargs="+", help="MODE:CORNER:FILE")
    arguments = parser.parse_args()

    failed = False
    lines = []

    def result(name, ok, text):
        nonlocal failed
        lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        failed |= not ok

    table = [("mode", "corner", "clock", "sinks", "count", "latency min ps", "latency max ps", "mean ps", "skew ps")]
    slew_table = [("mode", "corner", "clock", "pins", "slew max ps", "at")]
    limited = []
    for entry in arguments.reports:
        mode, corner, path = entry.split(":", 2)
        if not os.path.exists(path):
            result("report", False, f"{mode} {corner}: {path} is missing")
            continue
        try:
            header, built, sinks, slews, limits, limit_count = read_report(path)
        except ValueError as error:
            result("report", False, str(error))
            continue
        lines.append(f"{mode} {corner}: {header}")
        result("tree", built, f"{mode} {corner}: " + ("each clock port drives a tree" if built else
                                                      "a clock port drives its sinks directly, so no tree is built"))
        for expectation in arguments.expect:
            clock, groups = expectation.split(":")
            for group in groups.split(","):
                result("sinks", bool(sinks.get((clock, group))),
                       f"{mode} {corner}: {len(sinks.get((clock, group), []))} {GROUP_NAMES[group]} on {clock}")
        for (clock, group), values in sorted(sinks.items()):
            latencies = [value for value, _ in values]
            table.append((mode, corner, clock, GROUP_NAMES[group], str(len(values)), f"{min(latencies):.1f}",
                          f"{max(latencies):.1f}", f"{statistics.mean(latencies):.1f}",
                          f"{max(latencies) - min(latencies):.1f}"))
        for clock, values in sorted(slews.items()):
            worst, pin = max(values)
            slew_table.append((mode, corner, clock, str(len(values)), f"{worst:.1f}", pin))

        # slew is judged only against the SDC's own limits on clock pins
        if limit_count == 0:
            lines.append(f"NOT JUDGED slew: {mode} {corner}: the SDC sets no slew limit")
            continue
        if not limits:
            lines.append(f"NOT JUDGED slew: {mode} {corner}: the SDC's {limit_count} slew limits bind no clock pin")
            continue
        limited.append((mode, corner))
        over = sorted(((slew - bound, clock, pin, bound, slew) for (clock, pin), (bound, slew) in limits.items()
                       if slew > bound), reverse=True)
        text = f"{mode} {corner}: {len(limits)} clock pins under an SDC limit, {len(over)} over it"
        if over:
            text += "; " + "; ".join(f"{pin} ({clock}) {slew:.1f} ps, limit {bound:.1f}"
                                     for _, clock, pin, bound, slew in over[:5])
        result("slew", not over, text)

    with open(arguments.out, "w") as handle:
        for row in table:
            handle.write("\t".join(row) + "\n")
        handle.write("\n")
        for row in slew_table:
            handle.write("\t".join(row) + "\n")
        handle.write("\n" + "\n".join(lines) + "\n")
    widths = [max(len(row[i]) for row in table) for i in range(len(table[0]))]
    for row in table:
        print("  ".join(cell.rjust(width) if i >= 4 else cell.ljust(width) for i, (cell, width) in enumerate(zip(row, widths))))
    print()
    for row in slew_table:
        print("  ".join(row))
    print()
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
