#!/usr/bin/env python3

import argparse
import os
import re
import sys

STANDARD_CELL_GROUPS = ("Sequential", "Combinational", "Clock")
GROUP_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$")


def read_power(path):
    groups = {}
    facts = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip()
            match = GROUP_LINE.match(line)
            if match:
                groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
            elif line.startswith(("corner ", "parasitics ", "annotated ", "clock_gates ")):
                key, value = line.split(" ", 1)
                facts[key] = value
    missing = [name for name in STANDARD_CELL_GROUPS + ("Macro", "Total") if name not in groups]
    if missing or len(facts) < 4:
        raise ValueError(f"{path}: no {', '.join(missing) or 'header'} in the power report")
    return groups, facts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--busy", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--limit", type=float, default=0.15)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    lines = []
    try:
        for path in (arguments.busy, arguments.idle):
            if not os.path.exists(path):
                raise ValueError(f"{path} is missing")
        busy, busy_facts = read_power(arguments.busy)
        idle, idle_facts = read_power(arguments.idle)
    except ValueError as error:
        print(f"FAIL idle_power: {error}")
        return 1

    # internal, switching, leakage and total of the standard cells, in mW
    def cells(groups):
        return [sum(groups[name][k] for name in STANDARD_CELL_GROUPS) * 1e3 for k in range(4)]

    busy_cells = cells(busy)
    idle_cells = cells(idle)
    ratio = idle_cells[3] / busy_cells[3] if busy_cells[3] > 0 else float("inf")
    lines.append(f"corner {busy_facts['corner']}, parasitics {busy_facts['parasitics']}")
    lines.append(f"annotated busy: {busy_facts['annotated']}; idle: {idle_facts['annotated']}")
    lines.append(f"clock gates {idle_facts['clock_gates']}")
    lines.append("window  internal_mw  switching_mw  leakage_mw  cells_mw  macros_mw")
    for name, groups, total in (("busy", busy, busy_cells), ("idle", idle, idle_cells)):
        lines.append(f"{name:6}  {total[0]:11.3f}  {total[1]:12.3f}  {total[2]:10.3f}  {total[3]:8.3f}  "
                     f"{groups['Macro'][3] * 1e3:9.3f}")
    ok = ratio <= arguments.limit
    lines.append(f"{'PASS' if ok else 'FAIL'} idle_power: idle {idle_cells[3]:.3f} mW is {ratio:.1%} of busy "
                 f"{busy_cells[3]:.3f} mW in standard cells, at most {arguments.limit:.0%}")
    print("\n".join(lines))
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
