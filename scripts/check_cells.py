#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lefs, read_settings  # noqa: E402

SLVT_SHARE = 0.32
NOT_COUNTED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TAP = re.compile(r"^TAPCELL")


def read_components(path):
    components = []
    dbu = None
    section = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "COMPONENTS":
                section = True
            elif section and words[0] == "END":
                break
            elif section and words[0] == "-":
                statement = line
                while not statement.rstrip().endswith(";"):
                    statement += next(handle)
                match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                place = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
                components.append((words[1], words[2], place))
    return components, dbu


def union_area(boxes):
    """area of a union of rectangles, by coordinate compression"""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx, cy = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
            if any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def break_copy(source, target):
    """a copy with every standard cell of another threshold flavour made SLVT"""
    pattern = re.compile(r"^(\s*- \S+ )(?!TAPCELL|FILLER|DECAP)(\S+_ASAP7_75t_)(R|L)( )")
    count = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            line, changed = pattern.subn(r"\1\2SL\4", line)
            count += changed
            writer.write(line)
    if not count:
        sys.exit(f"no cell to change in {source}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--outline", default="build/flow/outline.mk")
    parser.add_argument("--break-slvt", action="store_true", help="write a copy of DEF with every cell SLVT to TARGET")
    parser.add_argument("def_file")
    parser.add_argument("target", nargs="?")
    arguments = parser.parse_args()

    if arguments.break_slvt:
        break_copy(arguments.def_file, arguments.target)
        return 0

    for path in (arguments.def_file, arguments.config, arguments.outline):
        if not os.path.exists(path):
            print(f"FAIL inputs: {path} is missing")
            return 1
    masters = read_lefs()
    settings = read_settings(arguments.config)
    outline = read_settings(arguments.outline)
    components, dbu = read_components(arguments.def_file)
    unknown = sorted({master for _, master, _ in components} - set(masters))
    if unknown or not components or not dbu:
        print(f"FAIL inputs: {len(components)} components; masters without a LEF: {unknown[:5]}")
        return 1

    # free core: the core less the macros and their keep-outs
    core = [float(value) for value in outline["CORE_AREA"].split()]
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    keepouts = []
    cells = []
    taps = []
    unplaced = 0
    for name, master, place in components:
        width, height = masters[master]["size"]
        if masters[master]["block"]:
            if place is None:
                unplaced += 1
                continue
            x, y, orient = place[0] / dbu, place[1] / dbu, place[2]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (max(core[0], x - halo_x), max(core[1], y - halo_y),
                   min(core[2], x + width + halo_x), min(core[3], y + height + halo_y))
            keepouts.append(box)
        elif TAP.match(master):
            taps.append(width * height)
        elif not NOT_COUNTED.match(master):
            cells.append((master, width * height))
    if unplaced:
        print(f"FAIL inputs: {unplaced} macros are not placed")
        return 1
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = union_area(keepouts)
    free = core_area - blocked
    cell_area = sum(area for _, area in cells)
    utilization = cell_area / free
    with_taps = (cell_area + sum(taps)) / free

    slvt = sum(1 for master, _ in cells if master.endswith("_SL"))
    share = slvt / len(cells)

    print(f"layout {arguments.def_file}")
    print(f"core {core_area:.0f} um2, {len(keepouts)} macros with {halo_x} x {halo_y} um keep-outs block {blocked:.0f} um2, free {free:.0f} um2")
    print(f"standard cells {len(cells)} (taps, fill and decap not counted), {cell_area:.0f} um2; taps {len(taps)}, {sum(taps):.0f} um2")
    print(f"NOT JUDGED utilization: {utilization:.1%} of the free core ({with_taps:.1%} with taps); "
          f"56% binds the outline only, and the final layout has no bound")
    ok = share <= SLVT_SHARE
    print(f"{'PASS' if ok else 'FAIL'} slvt_share: {slvt} of {len(cells)} standard cells SLVT ({share:.1%}, at most {SLVT_SHARE:.0%})")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
