#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

from check_floorplan import read_lefs

# units by top-level instance, in legend order
UNITS = [
    ("lane", "warp lane", "#e69f00", ["g_lane"]),
    ("walk", "walker and cache controller", "#0072b2", ["u_cache_ctrl"]),
    ("xbar", "tap crossbar", "#009e73", ["u_tap_xbar"]),
    ("mesh", "mesh solver and feature accumulator", "#cc79a7", ["u_mesh_solver", "u_feat_accum", "u_feat_in"]),
    ("homography", "homography and transform buffer", "#d55e00", ["u_homography", "u_xform_buf"]),
    ("stream", "pixel streams", "#56b4e9", ["u_pix_in", "u_pix_out"]),
    ("ring", "configuration ring (ring_clk)", "#6a3d9a", ["u_ring_node", "u_cfg_snap", "u_ring_rst_sync"]),
]
OTHER_COLOR = "#a0a0a0"
PHYSICAL_COLOR = "#dcdcdc"
UNIT_OF_TOP = {top: unit for unit, _, _, tops in UNITS for top in tops}
UNIT_OF_TOP.update({"u_clock_ctrl": "control", "u_rst_sync": "control"})

OTHER_KINDS = [
    ("clock", "clock tree buffers, clock and reset control"),
    ("repair", "timing repair, port and scan enable buffers"),
    ("physical", "fill, tap and end cap cells"),
    ("unreached", "none of the above"),
]

# cells of no unit, by kind
NEUTRAL = [
    ("physical", re.compile(r"^(FILLER_|TAP_|PHY_EDGE_|DECAP_)")),
    ("clock", re.compile(r"^(clkbuf_|tnr_skew_)")),
    ("repair", re.compile(r"^(hold|rebuffer|input|output|load_slew|tnr_port_buffer_|scan_en_tree_)\d")),
]

# pins that neither carry nor steer data
PASSIVE_PINS = {"CLK", "GCLK", "SE", "SI"}
FANOUT_LIMIT = 40

MACRO_GROUPS = [
    ("bank", r"^u_tap_xbar\.g_bank\\?\[(\d+)\\?\]\.", "tile cache banks", "xbar"),
    ("xform", r"^u_xform_buf\.u_xform_(\d+)\.", "transform buffer", "homography"),
    ("flist", r"^u_feat_in\.u_flist_(\d+)\.", "feature list", "mesh"),
    ("vertex", r"^u_mesh_solver\.u_vertex_(\d+)\.", "vertex store", "mesh"),
]

PIN_GROUPS = [
    (re.compile(r"^s_axis_(pix|feat)_"), "s_axis_pix, s_axis_feat"),
    (re.compile(r"^m_axis_pix_"), "m_axis_pix"),
    (re.compile(r"^m_axi_"), "m_axi"),
    (re.compile(r"^(ring_|clk$|rst_n$)"), "ring, clk"),
    (re.compile(r"^scan_"), None),
]


def top_instance(name):
    top = name.replace("\\", "").split(".", 1)[0]
    return re.sub(r"\[\d+\]$", "", top)


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": []}
    section = None
    net = None
    pin = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if section is None:
                words = text.split()
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(value) for value in re.findall(r"-?\d+", text)]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if text.startswith("END " + section):
                section = None
                net = None
                continue
            if section == "COMPONENTS":
                if text.startswith("- "):
                    words = text.split()
                    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if match:
                        design["components"][words[1]] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))
            elif section == "PINS":
                if text.startswith("- "):
                    pin = text.split()[1]
                    use = re.search(r"\+ USE (\S+)", text)
                    if use and use.group(1) in ("POWER", "GROUND"):
                        pin = None
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if pin and match:
                    design["pins"][pin] = (int(match.group(2)), int(match.group(3)))
            elif section == "NETS":
                if text.startswith("- "):
                    name, _, rest = text[2:].partition(" ")
                    net = (name, [])
                    design["nets"].append(net)
                    text = rest
                elif not text.startswith("("):
                    net = None
                if net is not None:
                    head = text.split("+", 1)[0]
                    net[1].extend(re.findall(r"\( (\S+) (\S+) \)", head))
                    if "+" in text:
                        net = None
    return design


def classify(design):
    named = {}
    neutral = {}
    for name in design["components"]:
        for kind, pattern in NEUTRAL:
            if pattern.match(name):
                neutral[name] = kind
                break
        else:
            if "." in name:
                top = top_instance(name)
                if top not in UNIT_OF_TOP:
                    sys.exit(f"placement_picture: no unit for instance {name} (top-level {top})")
                named[name] = UNIT_OF_TOP[top]
    return named, neutral


def gated_units(design, named):
    # an inferred clock gate belongs to the unit of the registers behind it
    net_of = {}
    for index, (_, connections) in enumerate(design["nets"]):
        for cell, pin in connections:
            net_of[(cell, pin)] = index
    units = {}
    for gate in design["components"]:
        if not gate.startswith("clockgate"):
            continue
        votes = Counter()
        pending = [net_of.get((gate, "GCLK"))]
        while pending:
            index = pending.pop()
            if index is None:
                continue
            for cell, pin in design["nets"][index][1]:
                if pin == "CLK" and cell in named:
                    votes[named[cell]] += 1
                elif pin == "CLK" and cell.startswith("clockgate"):
                    pending.append(net_of.get((cell, "GCLK")))
                elif pin == "A" and NEUTRAL[1][1].match(cell):
                    pending.append(net_of.get((cell, "Y")))
        if votes:
            units[gate] = votes.most_common(1)[0][0]
    return units


def spread_units(design, seeds, neutral):
    # cells without a hierarchical name take the unit of their nearest named
    # neighbours through signal nets, closest ring first, majority within a ring
    neighbours = defaultdict(list)
    for name, connections in design["nets"]:
        cells = [inst for inst, pin in connections if inst != "PIN" and pin not in PASSIVE_PINS]
        if len(cells) < 2 or len(cells) > FANOUT_LIMIT:
            continue
        for cell in cells:
            for other in cells:
                if other != cell:
                    neighbours[cell].append(other)

    def conduit(cell):
        return neutral.get(cell) not in ("physical", "clock")

    label = dict(seeds)
    frontier = set(seeds)
    while frontier:
        candidates = set()
        for cell in frontier:
            for other in neighbours[cell]:
                if other not in label and conduit(other):
                    candidates.add(other)
        fresh = {}
        for cell in candidates:
            votes = Counter(label[other] for other in neighbours[cell] if other in label)
            best = max(votes.values())
            fresh[cell] = min(unit for unit, count in votes.items() if count == best)
        label.update(fresh)
        frontier = set(fresh)
    return label


def port_units(design, label):
    # a port takes the unit of the cells on its net, or else that of its interface
    units = {}
    for _, connections in design["nets"]:
        votes = Counter(label[cell] for cell, _ in connections if cell != "PIN" and cell in label)
        for cell, port in connections:
            if cell == "PIN" and votes:
                units[port] = votes.most_common(1)[0][0]
    interface = defaultdict(Counter)
    for port, unit in units.items():
        interface[port_interface(port)][unit] += 1
    for port in design["pins"]:
        if port not in units and interface[port_interface(port)]:
            units[port] = interface[port_interface(port)].most_common(1)[0][0]
    return units


def port_interface(port):
    return re.sub(r"_[a-z]+(\[\d+\])?$", "", port)


def assign_units(design, seeds, neutral):
    label = spread_units(design, seeds, neutral)
    ports = port_units(design, label)

    # a cell that drives ports alone, such as a tie cell, takes the unit of its ports
    for _, connections in design["nets"]:
        units = [ports[port] for cell, port in connections if cell == "PIN" and port in ports]
        for cell, _ in connections:
            if units and cell != "PIN" and cell not in label and cell not in neutral:
                label[cell] = Counter(units).most_common(1)[0][0]
    return label, ports


def cell_classes(design, masters, named, gated, neutral, label):
    classes = {}
    for name, (master, _, _, _) in design["components"].items():
        if masters[master]["block"]:
            continue
        if name in neutral:
            classes[name] = "other/" + neutral[name]
        elif label.get(name) == "control":
            classes[name] = "other/clock"
        elif name in named:
            classes[name] = named[name]
        elif name in gated:
            classes[name] = gated[name] + " (by clock)"
        elif name in label:
            classes[name] = label[name] + " (by nets)"
        else:
            classes[name] = "other/unreached"
    return classes


def outline(design, masters, name):
    master, x, y, orient = design["components"][name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = x / design["dbu"], y / design["dbu"]
    return (x, y, x + width, y + height)


def color(text, factor=1.0):
    value = int(text[1:], 16)
    channels = [(value >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [int(255 - (255 - channel) * factor) for channel in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


class Canvas:
    def __init__(self):
        self.view = lay.LayoutView()
        self.view.set_config("background-color", "#ffffff")
        self.view.set_config("grid-visible", "false")
        self.view.set_config("text-visible", "false")
        index = self.view.create_layout(False)
        self.layout = self.view.cellview(index).layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.view.select_cell(self.top.cell_index(), index)
        self.layers = {}
        self.order = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, key, fill, frame=None, width=0, hollow=False):
        number = len(self.order) + 1
        self.layers[key] = (number, fill, frame, width, hollow)
        self.order.append(key)
        self.layout.layer(number, 0)

    def shapes(self, key):
        return self.top.shapes(self.layout.layer(self.layers[key][0], 0))

    def box(self, key, box):
        self.shapes(key).insert(box)

    def text(self, key, string, x, y, height, anchor="left", rotate=False, plate=False):
        scale = height / self.font.dheight()
        step = int(1.4 * height / self.layout.dbu)
        lines = []
        for line in string.split("\n"):
            glyphs = self.font.text(line, self.layout.dbu, scale, False, 0.012 * height, 0.0, 0.0)
            lines.append(glyphs.moved(-glyphs.bbox().left, 0))
        widest = max(line.bbox().width() for line in lines)
        region = db.Region()
        for row, line in enumerate(lines):
            shift = (widest - line.bbox().width()) // 2 if anchor == "centre" else 0
            region += line.moved(shift, -row * step)
        bounds = region.bbox()
        if anchor == "centre":
            region.move(-bounds.center().x, -bounds.center().y)
        else:
            region.move(-bounds.left, -bounds.center().y)
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
        region.move(int(x / self.layout.dbu), int(y / self.layout.dbu))
        if plate:
            margin = int(0.5 * height / self.layout.dbu)
            self.shapes("plate").insert(region.bbox().enlarged(margin, margin))
        self.shapes(key).insert(region)

    def save(self, path, width, bounds):
        for key in self.order:
            number, fill, frame, line_width, hollow = self.layers[key]
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0"
            properties.fill_color = fill
            properties.frame_color = frame if frame is not None else fill
            properties.dither_pattern = 1 if hollow else 0
            properties.width = line_width
            self.view.insert_layer(self.view.end_layers(), properties)
        self.view.max_hier()
        height = int(width * bounds.height() / bounds.width())
        self.view.save_image_with_options(path, width, height, 0, 3, 0, bounds, False)


def main():
    parser = argparse.ArgumentParser(description="placement picture of a routed DEF, cells coloured by unit")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--counts", help="write the cells of each class to this file")
    parser.add_argument("--run", default="", help="the run or commit that made the layout, for the title")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    masters = read_lefs()
    design = read_def(args.def_file)
    dbu = design["dbu"]
    named, neutral = classify(design)
    gated = gated_units(design, named)
    label, ports = assign_units(design, {**named, **gated}, neutral)
    classes = cell_classes(design, masters, named, gated, neutral, label)

    # the same spread from four fifths of the named cells, and from the named cells alone
    held = set(sorted(named)[::5])
    trial, _ = assign_units(design, {name: unit for name, unit in named.items() if name not in held}, neutral)
    held_right = sum(trial.get(name) == named[name] for name in held)
    trial, _ = assign_units(design, named, neutral)
    gates_right = sum(trial.get(gate) == unit for gate, unit in gated.items())

    counts = Counter(classes.values())
    layout = f"the final layout of {args.run}" if args.run else args.def_file
    report = [f"Cells of {layout} by class, written by scripts/placement_picture.py (make pictures).", ""]
    report.append(f"{'class':<16} {'cells':>7}  {'by name':>7} {'by clock':>8} {'by nets':>7}")
    for unit, title, _, _ in UNITS:
        found = [counts[unit], counts[unit + " (by clock)"], counts[unit + " (by nets)"]]
        report.append(f"{unit:<16} {sum(found):>7}  {found[0]:>7} {found[1]:>8} {found[2]:>7}  {title}")
    for kind, title in OTHER_KINDS:
        report.append(f"{'other/' + kind:<16} {counts['other/' + kind]:>7}  {'':>7} {'':>8} {'':>7}  {title}")
    report.append(f"{'total':<16} {len(classes):>7}")
    report.append("")
    report.append(f"held-out named cells given their own unit by nets: {held_right} of {len(held)} "
                  f"({100.0 * held_right / len(held):.1f}%)")
    report.append(f"clock gates given the unit of their registers by nets: {gates_right} of {len(gated)} "
                  f"({100.0 * gates_right / len(gated):.1f}%)")
    print("\n".join(report))
    if args.counts:
        with open(args.counts, "w") as handle:
            handle.write("\n".join(report) + "\n")
    if counts["other/unreached"]:
        sys.exit("placement_picture: cells without a unit that are neither clock, repair nor physical cells")

    canvas = Canvas()
    left, bottom, right, top = [value / dbu for value in design["die"]]
    um = 1.0 / canvas.layout.dbu

    def box(x1, y1, x2, y2):
        return db.Box(int(x1 * um), int(y1 * um), int(x2 * um), int(y2 * um))

    # layers from bottom to top
    tints = {unit: tint for unit, _, tint, _ in UNITS}
    canvas.layer("die", color("#f4f4f4"), color("#000000"), 1)
    canvas.box("die", box(left, bottom, right, top))
    canvas.layer("physical", color(PHYSICAL_COLOR))
    canvas.layer("other", color(OTHER_COLOR))
    for unit, tint in tints.items():
        canvas.layer(unit, color(tint))
    for unit in sorted({unit for _, _, _, unit in MACRO_GROUPS}):
        canvas.layer("macro " + unit, color(tints[unit], 0.35), color("#404040"), 1)
    canvas.layer("macro outline", 0, color("#000000"), 2, True)
    for unit, tint in list(tints.items()) + [("other", "#606060")]:
        canvas.layer("pin " + unit, color(tint))
    canvas.layer("plate", color("#ffffff"), color("#000000"), 1)
    canvas.layer("label", color("#000000"))

    for name, kind in classes.items():
        key = kind.split()[0]
        if kind.startswith("other"):
            key = "physical" if kind == "other/physical" else "other"
        canvas.box(key, box(*outline(design, masters, name)))

    # macros, tinted by owning unit, and one outline and label a row of a group
    rows = defaultdict(list)
    for name, (master, _, _, _) in design["components"].items():
        if not masters[master]["block"]:
            continue
        for group, pattern, title, unit in MACRO_GROUPS:
            match = re.match(pattern, name)
            if match:
                break
        else:
            sys.exit(f"placement_picture: macro {name} in no group")
        shape = outline(design, masters, name)
        canvas.box("macro " + unit, box(*shape))
        rows[(group, title, round(shape[1]))].append((shape, int(match.group(1))))

    for (group, title, _), members in rows.items():
        members.sort()
        # split a row where another group's macro sits between two members
        runs = [[members[0]]]
        for shape, number in members[1:]:
            if shape[0] - runs[-1][-1][0][2] > 20.0:
                runs.append([])
            runs[-1].append((shape, number))
        for run in runs:
            x1 = min(shape[0] for shape, _ in run)
            y1 = min(shape[1] for shape, _ in run)
            x2 = max(shape[2] for shape, _ in run)
            y2 = max(shape[3] for shape, _ in run)
            canvas.box("macro outline", box(x1, y1, x2, y2))
            numbers = sorted(number for _, number in run)
            span = f"{numbers[0]}-{numbers[-1]}" if len(numbers) > 1 else f"{numbers[0]}"
            string = f"{title} {span}" if x2 - x1 > 120 else title.replace(" ", "\n") + f" {span}"
            canvas.text("label", string, (x1 + x2) / 2, (y1 + y2) / 2, 4.5, "centre", plate=True)

    # pins, drawn outward from their edge and coloured by the unit of their net
    reach = 4.0
    extents = defaultdict(list)
    for pin, (x, y) in design["pins"].items():
        x, y = x / dbu, y / dbu
        unit = ports.get(pin)
        key = "pin " + (unit if unit in tints else "other")
        if y <= bottom + 1:
            edge, shape, along = "south", (x - 0.15, bottom - reach, x + 0.15, bottom), x
        elif y >= top - 1:
            edge, shape, along = "north", (x - 0.15, top, x + 0.15, top + reach), x
        elif x <= left + 1:
            edge, shape, along = "west", (left - reach, y - 0.15, left, y + 0.15), y
        else:
            edge, shape, along = "east", (right, y - 0.15, right + reach, y + 0.15), y
        canvas.box(key, box(*shape))
        for pattern, title in PIN_GROUPS:
            if pattern.match(pin):
                if title:
                    extents[(edge, title)].append(along)
                break

    for (edge, title), values in extents.items():
        middle = (min(values) + max(values)) / 2
        if edge == "south":
            canvas.text("label", title, middle, bottom - reach - 4, 4.5, "centre")
        elif edge == "north":
            canvas.text("label", title, middle, top + reach + 4, 4.5, "centre")
        elif edge == "west":
            canvas.text("label", title, left - reach - 4, middle, 4.5, "centre", rotate=True)
        else:
            canvas.text("label", title, right + reach + 4, middle, 4.5, "centre", rotate=True)

    # legend and title below the die
    entries = [(unit, title) for unit, title, _, _ in UNITS] + [("other", "clock, reset and repair cells"), ("physical", "fill and tap cells")]
    columns = 3
    column_width = (right - left) / columns
    for position, (key, title) in enumerate(entries):
        column, row = position % columns, position // columns
        x = left + column * column_width
        y = bottom - 18 - row * 7
        canvas.box(key, box(x, y - 2, x + 4, y + 2))
        canvas.text("label", title, x + 6, y, 4.0)
    canvas.text("label", f"tnr placement, final layout of {args.run}" if args.run else "tnr placement", left, top + 16, 5.0)

    bounds = db.DBox(left - 14, bottom - 18 - 7 * ((len(entries) - 1) // columns) - 6, right + 14, top + 22)
    canvas.save(args.png, args.width, bounds)


if __name__ == "__main__":
    main()
