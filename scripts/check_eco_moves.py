#!/usr/bin/env python3
"""Cells that an ECO added, removed, resized, moved and renamed, against the base
layout's DEF. Fill cells are counted apart, since the final stage places them anew.
The clock tree is frozen, so an added or removed clock gate fails the check."""

import argparse
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_components(path):
    """Name to (master, status, x, y, orientation) from the COMPONENTS section."""
    components = {}
    with open(path) as handle:
        inside = False
        statement = ""
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = COMPONENT.search(statement)
            statement = ""
            if not match:
                continue
            name, master, rest = match.groups()
            place = PLACEMENT.search(rest)
            if place:
                status, x, y, orientation = place.groups()
                components[name] = (master, status, int(x), int(y), orientation)
            else:
                components[name] = (master, "UNPLACED", 0, 0, "")
    if not components:
        raise SystemExit("no components in %s" % path)
    return components


def is_fill(master):
    return master.startswith("FILLER")


def compare(base, eco):
    """A cell of the ECO's layout is a base cell where that one stands in the same place
    with the same master and orientation, whatever its name (an ECO renames registers);
    else where the base has its name. The rest of each side is added or removed."""
    counts = {"added": [], "removed": [], "resized": [], "moved": [], "renamed": [], "fill_added": 0, "fill_removed": 0}
    by_place = {}
    for name, (master, status, x, y, orientation) in base.items():
        if not is_fill(master):
            by_place[(master, x, y, orientation)] = name
    kept = set()
    pending = []
    for name, (master, status, x, y, orientation) in eco.items():
        if is_fill(master):
            old = base.get(name)
            if old is None or old[:1] + old[2:] != (master, x, y, orientation):
                counts["fill_added"] += 1
            continue
        old_name = by_place.get((master, x, y, orientation))
        if old_name is not None and old_name not in kept:
            kept.add(old_name)
            if old_name != name:
                counts["renamed"].append(name)
                counts.setdefault("renamed_from", []).append(old_name)
        else:
            pending.append(name)
    for name in pending:
        master, status, x, y, orientation = eco[name]
        old = base.get(name)
        if old is None or is_fill(old[0]) or name in kept:
            counts["added"].append(name)
            continue
        kept.add(name)
        if old[0] != master:
            counts["resized"].append(name)
        if (old[2], old[3], old[4]) != (x, y, orientation):
            counts["moved"].append(name)
    for name, (master, status, x, y, orientation) in base.items():
        if is_fill(master):
            new = eco.get(name)
            if new is None or new[:1] + new[2:] != (master, x, y, orientation):
                counts["fill_removed"] += 1
        elif name not in kept:
            counts["removed"].append(name)
    return counts


# a copy of the DEF in which the given share of the base's cells is shifted by one site
def shift(path, out, share):
    components = read_components(path)
    cells = sorted(name for name, item in components.items() if not is_fill(item[0]) and item[1] == "PLACED")
    count = int(len(cells) * share / 100.0) + 1
    chosen = set(cells[:count])
    with open(path) as source, open(out, "w") as target:
        for line in source:
            match = COMPONENT.search(line)
            if match and match.group(1) in chosen:
                line = PLACEMENT.sub(lambda m: "+ %s ( %d %s ) %s" % (m.group(1), int(m.group(2)) + 54, m.group(3), m.group(4)),
                                     line)
            target.write(line)
    print("shifted %d cells of %s by one site into %s" % (count, path, out))


# a copy of the DEF with one clock gate added beside its first flip-flop
def add_gate(path, out):
    added = False
    with open(path) as source, open(out, "w") as target:
        for line in source:
            match = COMPONENT.search(line)
            if not added and match and match.group(2).startswith("SDFH") and PLACEMENT.search(line):
                place = PLACEMENT.search(line)
                target.write("    - planted_gate ICGx2_ASAP7_75t_R + PLACED ( %s %s ) %s ;\n" % place.groups()[1:])
                added = True
            elif line.startswith("COMPONENTS"):
                count = int(line.split()[1]) + 1
                line = "COMPONENTS %d ;\n" % count
            target.write(line)
    if not added:
        raise SystemExit("no flip-flop in %s" % path)
    print("added a clock gate to %s in %s" % (path, out))


def is_gate(master):
    return master.startswith("ICG")


def write_except(path, eco, counts):
    """Removed, moved and renamed cells, and the added flip-flops, by the names that
    sign-off prints (brackets without the DEF's escapes)."""
    names = counts["removed"] + counts["moved"] + counts.get("renamed_from", [])
    names += [name for name in counts["renamed"] + counts["added"] if eco[name][0].startswith("SDFH")]
    with open(path, "w") as handle:
        handle.write("# written by scripts/check_eco_moves.py: the cells that the ECO removed, moved,\n")
        handle.write("# renamed, and its new flip-flops\n")
        handle.write("frozen.except = [\n")
        for name in sorted(set(name.replace("\\", "") for name in names)):
            handle.write('  "%s",\n' % name)
        handle.write("]\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("eco", help="DEF of the layout after the ECO")
    parser.add_argument("--limit-pct", type=float, default=1.0, help="moved cells, share of the base's cells")
    parser.add_argument("--list", type=int, default=10, help="names listed of each kind")
    parser.add_argument("--shift", type=float, help="write a copy of ECO with this share of cells shifted, to OUT")
    parser.add_argument("--add-gate", action="store_true", help="write a copy of ECO with a clock gate added, to OUT")
    parser.add_argument("--out")
    parser.add_argument("--except-list", help="write the names that the frozen sign-off check will name, "
                        "as a TOML include of frozen.except")
    args = parser.parse_args()

    if args.shift is not None:
        shift(args.eco, args.out, args.shift)
        return
    if args.add_gate:
        add_gate(args.eco, args.out)
        return

    base = read_components(args.base)
    eco = read_components(args.eco)
    cells = sum(1 for master, *_ in base.values() if not is_fill(master))
    counts = compare(base, eco)
    limit = cells * args.limit_pct / 100.0
    print("base cells %d (fill cells apart), limit %.0f moved (%.1f%%)" % (cells, limit, args.limit_pct))
    for kind in ("added", "removed", "resized", "moved", "renamed"):
        names = counts[kind]
        print("%s %d (%.3f%%)" % (kind, len(names), 100.0 * len(names) / cells))
        for name in sorted(names)[:args.list]:
            print("  %s" % name)
    print("fill cells added %d, removed %d" % (counts["fill_added"], counts["fill_removed"]))
    if args.except_list:
        write_except(args.except_list, eco, counts)
    gates = sorted([name for name in counts["added"] if is_gate(eco[name][0])] +
                   [name for name in counts["removed"] if is_gate(base[name][0])])
    failed = False
    if gates:
        print("FAIL clock tree: %d clock gates added or removed, such as %s" % (len(gates), " ".join(gates[:4])))
        failed = True
    else:
        print("PASS clock tree: no clock gate added or removed")
    if len(counts["moved"]) > limit:
        print("FAIL moved: %d cells moved, over %.1f%% of the base's %d" % (len(counts["moved"]), args.limit_pct, cells))
        failed = True
    else:
        print("PASS moved")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
