#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeram_256x128.lef",
]

SIDES = [
    ("west", re.compile(r"^s_axis_(pix|feat)_")),
    ("east", re.compile(r"^m_axis_pix_")),
    ("north", re.compile(r"^m_axi_")),
    ("south", re.compile(r"^(ring_|scan_|clk$|rst_n$)")),
]

NORTH_ROW = ["vertex0", "vertex1", "xform0", "xform1", "flist0", "flist1"] + [f"bank{k}" for k in range(8)]
SOUTH_ROW = ["flist2", "flist3"] + [f"bank{k}" for k in range(8, 16)] + [f"xform{k}" for k in range(2, 6)]
MACRO_UNITS = [("u_tap_xbar", "bank"), ("u_xform_buf", "xform"), ("u_feat_in", "flist"), ("u_mesh_solver", "vertex")]

PINS_EAST = {"FN", "S"}
PINS_WEST = {"N", "FS"}
SYNC_FIRST_STAGE = re.compile(r"(^|\.)stage1(\\?\[[0-9]+\\?\])?(\$|$)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_PASS = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")
SLVT_SHARE = 0.32
CHAIN_BALANCE = 0.02
UTILIZATION_TOLERANCE = 0.01
PLACED_GROWTH = 0.10


def read_lefs():
    masters = {}
    name = None
    pin = None
    for lef in LEFS:
        with open(os.path.join(PLATFORM, lef)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "block": False, "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    masters[name]["block"] = True
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def statements(lines):
    buffer = []
    for line in lines:
        if line.startswith("END ") and not buffer:
            yield line.strip()
            continue
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": defaultdict(set), "routed_layers": set()}
    section = None
    with open(path) as handle:
        lines = iter(handle)
        for statement in statements(lines):
            words = statement.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                design["dbu"] = int(words[3])
            elif head == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", statement)]
                design["die"] = numbers[:4]
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = head
                first = statement.split(";", 1)[1].strip() if ";" in statement else ""
                if first:
                    words = first.split()
                    head = words[0] if words else ""
                else:
                    continue
            if head == "END":
                section = None
                continue
            if head != "-":
                continue
            if section == "COMPONENTS":
                match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                place = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
                design["components"][words[1]] = {"master": words[2], "place": place}
            elif section == "PINS":
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                layer = re.search(r"\+ LAYER (\S+)", statement)
                use = re.search(r"\+ USE (\S+)", statement)
                design["pins"][words[1]] = {
                    "place": (int(match.group(2)), int(match.group(3))) if match else None,
                    "layer": layer.group(1) if layer else None,
                    "use": use.group(1) if use else "SIGNAL",
                }
            elif section == "NETS":
                connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0])
                design["nets"][words[1]] = connections
                for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", statement):
                    design["routed_layers"].add(layer)
            elif section == "SPECIALNETS":
                for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", statement):
                    design["special_layers"][words[1]].add(layer)
    return design


def layer_number(name):
    match = re.match(r"^M(\d+)$", name or "")
    return int(match.group(1)) if match else 0


class Report:
    def __init__(self):
        self.failed = False

    def result(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failed = True


def box(component, masters, dbu):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def macro_key(name):
    for unit, word in MACRO_UNITS:
        match = re.search(word + r"[^0-9]*([0-9]+)", name)
        if name.startswith(unit) and match:
            return f"{word}{match.group(1)}"
    return None


def check_utilization(report, design, masters, settings, outline, dbu):
    core = [float(value) for value in outline["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    cell_area = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        if masters[component["master"]]["block"]:
            macro_area += width * height
        elif not re.match(r"^(FILLER|DECAP)", component["master"]):
            cell_area += width * height
    free = core_area - macro_area
    target = float(settings["TNR_UTILIZATION"])
    sized = float(outline["TNR_SIZED_AREA"]) / free
    placed = cell_area / free
    floor = 14 * 16.72 + 7 * float(settings["TNR_CHANNEL_MIN"]) + 6 * float(settings["TNR_PAIR_GAP"])
    at_floor = core[2] - core[0] <= floor + 0.2
    if at_floor:
        ok = sized <= target + UTILIZATION_TOLERANCE
        rule = f"core width at the macro row floor of {floor:.1f} um, so at most {target:.0%}"
    else:
        ok = abs(sized - target) <= UTILIZATION_TOLERANCE
        rule = f"target {target:.0%} within {UTILIZATION_TOLERANCE:.0%}"
    report.result("utilization", ok, f"synthesized and scan {sized:.1%} of the free {free:.0f} um2 ({rule})")
    report.result("utilization", placed <= target + PLACED_GROWTH,
                  f"placed {placed:.1%} ({cell_area:.0f} um2), at most {target + PLACED_GROWTH:.0%}")
    return core


def check_macros(report, design, masters, settings, core, dbu):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    macros = {name: c for name, c in design["components"].items() if masters[c["master"]]["block"]}
    boxes = {name: box(c, masters, dbu) for name, c in macros.items()}
    report.result("macros", len(macros) == 28, f"{len(macros)} macros, the floorplan has 28")

    # keep-outs: inside the core, no overlap, no cell within the halo
    problems = []
    for name, (lx, ly, ux, uy) in boxes.items():
        if lx < core[0] - 1e-3 or ly < core[1] - 1e-3 or ux > core[2] + 1e-3 or uy > core[3] + 1e-3:
            problems.append(f"{name} outside the core")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                problems.append(f"{first} overlaps {second}")
    halos = [(lx - halo_x, ly - halo_y, ux + halo_x, uy + halo_y) for lx, ly, ux, uy in boxes.values()]
    intruders = 0
    for name, component in design["components"].items():
        if name in macros or component["place"] is None:
            continue
        lx, ly, ux, uy = box(component, masters, dbu)
        for hx0, hy0, hx1, hy1 in halos:
            if lx < hx1 - 1e-3 and hx0 < ux - 1e-3 and ly < hy1 - 1e-3 and hy0 < uy - 1e-3:
                intruders += 1
                if intruders <= 3:
                    problems.append(f"{name} within a macro halo")
                break
    report.result("keepout", not problems,
                  f"halo {halo_x} x {halo_y} um, {intruders} cells inside" + ("; " + "; ".join(problems[:5]) if problems else ""))

    # rows: flush with the core edge, the table's order, mirrored pairs facing a channel
    for row, expected, edge in (("north", NORTH_ROW, 3), ("south", SOUTH_ROW, 1)):
        members = [n for n, b in boxes.items() if abs(b[edge] - core[edge]) < 1e-3]
        members.sort(key=lambda n: boxes[n][0])
        keys = [macro_key(n) for n in members]
        report.result("macro_rows", keys == expected, f"{row} row, flush with the core edge, west to east: {keys}")
        faults = []
        for i in range(0, len(members) - 1, 2):
            left, right = members[i], members[i + 1]
            left_orient = macros[left]["place"][2]
            right_orient = macros[right]["place"][2]
            if left_orient not in PINS_EAST or right_orient not in PINS_WEST:
                faults.append(f"{keys[i]} {left_orient} / {keys[i + 1]} {right_orient}")
            channel = boxes[right][0] - boxes[left][2]
            if i + 2 < len(members):
                gap = boxes[members[i + 2]][0] - boxes[right][2]
                if channel <= gap:
                    faults.append(f"channel of {keys[i]} narrower than the gap after it")
        report.result("orientation", not faults and len(members) == 14,
                      f"{row} row, pairs with pins facing their channel" + ("; " + "; ".join(faults) if faults else ""))


def check_pins(report, design):
    x0, y0, x1, y1 = design["die"]
    wrong = []
    count = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        if pin["place"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distances, key=distances.get)
        if distances[side] > 1000:
            side = "inside"
        expected = next((s for s, pattern in SIDES if pattern.match(name)), "no rule")
        if side != expected:
            wrong.append(f"{name} on {side}, wants {expected}")
    report.result("pin_side", not wrong, f"{count} signal pins" + ("; " + "; ".join(wrong[:8]) if wrong else ""))


def connectivity(design, masters):
    pins_of = defaultdict(dict)
    loads = defaultdict(list)
    driver = {}
    port_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_of[net] = pin
                continue
            pins_of[inst][pin] = net
            master = design["components"].get(inst, {}).get("master")
            direction = masters.get(master, {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    return pins_of, loads, driver, port_of


def clock_domain(inst, design, pins_of, driver, port_of):
    net = pins_of[inst].get("CLK")
    for _ in range(64):
        if net is None:
            return None
        if net in port_of:
            return port_of[net]
        if net not in driver:
            return None
        source, _ = driver[net]
        master = design["components"][source]["master"]
        if not CLOCK_PASS.match(master):
            return None
        net = pins_of[source].get("CLK" if master.startswith("ICG") else "A")
    return None


def check_chains(report, design, pins_of, loads, driver, port_of):
    flops = {n for n, c in design["components"].items() if c["master"].startswith("SDFH")}
    port_net = {port: net for net, port in port_of.items()}

    def sinks(net, pin):
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, load_pin in loads.get(current, []):
                if inst in flops and load_pin == pin:
                    found.append(inst)
                elif REPEATER.match(design["components"][inst]["master"]):
                    stack.append(pins_of[inst].get("Y"))
            if current in port_of and port_of[current].startswith("scan_out"):
                found.append(port_of[current])
        return found

    chains = []
    faults = []
    used = set()
    for k in range(16):
        chain = []
        net = port_net.get(f"scan_in[{k}]")
        end = None
        for _ in range(len(flops) + 1):
            if net is None:
                break
            nexts = sinks(net, "SI")
            flop_nexts = [n for n in nexts if n in flops]
            if f"scan_out[{k}]" in nexts and not flop_nexts:
                end = f"scan_out[{k}]"
                break
            if len(flop_nexts) != 1:
                break
            chain.append(flop_nexts[0])
            net = pins_of[flop_nexts[0]].get("QN")
        if end is None:
            faults.append(f"chain {k} does not reach scan_out[{k}] after {len(chain)} flops")
        if used.intersection(chain):
            faults.append(f"chain {k} shares flip-flops with another chain")
        used.update(chain)
        chains.append(chain)
    missing = len(flops - used)
    report.result("chain", not faults and missing == 0,
                  f"16 chains over {len(flops)} scan flip-flops, {missing} outside every chain"
                  + ("; " + "; ".join(faults[:4]) if faults else ""))

    lengths = [len(c) for c in chains[:15]]
    mean = sum(lengths) / len(lengths) if lengths else 0
    balance = (max(lengths) - min(lengths)) / mean if mean else 1.0
    report.result("chain_balance", balance <= CHAIN_BALANCE,
                  f"chains 0 to 14 hold {min(lengths)} to {max(lengths)} flops ({balance:.2%}, at most {CHAIN_BALANCE:.0%})")

    domains = defaultdict(set)
    for k, chain in enumerate(chains):
        for inst in chain:
            domains[k].add(clock_domain(inst, design, pins_of, driver, port_of))
    mixed = [k for k in range(15) if domains[k] - {"clk"}]
    ring = domains[15] - {"ring_clk"}
    ring_elsewhere = sum(1 for inst in flops - set(chains[15])
                         if clock_domain(inst, design, pins_of, driver, port_of) == "ring_clk")
    report.result("chain_domain", not mixed and not ring and ring_elsewhere == 0,
                  f"chains 0 to 14 on clk, chain 15 ({len(chains[15])} flops) on ring_clk"
                  + (f"; foreign clocks in chains {mixed}" if mixed else "")
                  + (f"; chain 15 holds {ring}" if ring else "")
                  + (f"; {ring_elsewhere} ring flops outside chain 15" if ring_elsewhere else ""))

    ends = [k for k, chain in enumerate(chains) if chain and SYNC_FIRST_STAGE.search(chain[-1])]
    report.result("chain_end", not ends, "no chain ends on a synchronizer's first stage"
                  + (f"; chains {ends} do" if ends else ""))

    # scan_en: every SE is reached from the port through buffers that drive nothing else
    gates = {n for n, c in design["components"].items() if c["master"].startswith("ICG")}
    tree_fault = []
    root = port_net.get("scan_en")
    stack = [root]
    reached = set()
    buffers = 0
    while stack:
        net = stack.pop()
        for inst, pin in loads.get(net, []):
            master = design["components"][inst]["master"]
            if (inst in flops or inst in gates) and pin == "SE":
                reached.add(inst)
            elif REPEATER.match(master):
                buffers += 1
                stack.append(pins_of[inst].get("Y"))
            elif net != root:
                tree_fault.append(f"{inst} {pin} hangs on the scan_en tree")
    unreached = len(flops - reached)
    report.result("scan_enable", not tree_fault and unreached == 0,
                  f"{len(flops & reached)} flip-flop SE pins on a tree of {buffers} buffers, {unreached} elsewhere"
                  + ("; " + "; ".join(tree_fault[:3]) if tree_fault else ""))

    # a clock gate whose test enable is off the tree leaves its flip-flops unclocked in shift
    off_tree = sorted(gates - reached)
    report.result("gate_enable", bool(gates) and not off_tree,
                  f"{len(gates & reached)} of {len(gates)} clock gates take SE from the scan_en tree"
                  + (f"; not {', '.join(off_tree[:4])}" if off_tree else ""))


def check_layers(report, design, settings):
    top = layer_number(settings.get("MAX_ROUTING_LAYER"))
    report.result("routing_layers", 0 < top <= 7, f"signal layers end at {settings.get('MAX_ROUTING_LAYER')}")
    high_pins = [n for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND") and layer_number(p["layer"]) > 7]
    high_wires = sorted(layer for layer in design["routed_layers"] if layer_number(layer) > 7)
    report.result("routing_layers", not high_pins and not high_wires,
                  f"no signal pin or wire above M7" + (f"; pins {high_pins[:4]}" if high_pins else "")
                  + (f"; wires on {high_wires}" if high_wires else ""))
    supply = {n: p["layer"] for n, p in design["pins"].items() if p["use"] in ("POWER", "GROUND")}
    report.result("supply_pins", bool(supply) and all(layer == "M9" for layer in supply.values()),
                  f"supply pins on {sorted(set(supply.values()))}")


def check_threshold(report, design, masters):
    cells = [c["master"] for c in design["components"].values()
             if not masters[c["master"]]["block"] and not re.match(r"^(FILLER|DECAP|TAPCELL)", c["master"])]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells) if cells else 0
    report.result("slvt_share", share <= SLVT_SHARE, f"{slvt} of {len(cells)} cells SLVT ({share:.1%}, at most {SLVT_SHARE:.0%})")


def check_dont_use(report, design, settings):
    patterns = [p for p in settings.get("DONT_USE_CELLS", "").split() if not p.startswith("ICG")]
    barred = defaultdict(int)
    for component in design["components"].values():
        if re.match(r"^(FILLER|DECAP|TAPCELL)", component["master"]):
            continue
        if any(fnmatch.fnmatchcase(component["master"], pattern) for pattern in patterns):
            barred[component["master"]] += 1
    names = ", ".join(f"{master} x{count}" for master, count in sorted(barred.items())[:6])
    report.result("dont_use", not barred, f"{sum(barred.values())} cells of barred kinds" + (f": {names}" if barred else ""))


def break_copy(kind, source, target):
    with open(source) as handle:
        text = handle.read()
    if kind == "pin_side":
        die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
        pattern = re.compile(r"(- s_axis_pix_tvalid .*?\+ PLACED \( )(\d+) (\d+)( \) )(\S+)", re.S)
        text, count = pattern.subn(lambda m: f"{m.group(1)}{die[2]} {m.group(3)}{m.group(4)}W", text, count=1)
    elif kind == "orientation":
        pattern = re.compile(r"(- u_tap_xbar\S*bank\\\[0\\\]\S* fakeram_256x64 .*?\( -?\d+ -?\d+ \) )FN", re.S)
        text, count = pattern.subn(lambda m: m.group(1) + "N", text, count=1)
    elif kind == "gate_enable":
        gate = re.search(r"^\s*- (\S+) ICG\S+ ", text, re.M)
        nets = text.index("\nNETS ")
        pattern = re.compile(r" \( " + re.escape(gate.group(1)) + r" SE \)") if gate else None
        match = pattern.search(text, nets) if gate else None
        if match:
            text = text[:match.start()] + text[match.end():]
        count = 1 if match else 0
    elif kind == "chain":
        nets = text.index("\nNETS ")
        pattern = re.compile(r" \( [^ ]+ SI \)")
        match = None
        for match in pattern.finditer(text, nets):
            if len(text) // 2 < match.start():
                break
        text = text[:match.start()] + text[match.end():]
        count = 1
    else:
        sys.exit(f"unknown fault {kind}")
    if count != 1:
        sys.exit(f"could not break {kind} in {source}")
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--outline", default="build/flow/outline.mk")
    parser.add_argument("--break", dest="fault", help="write a copy with this fault: pin_side, orientation, chain, gate_enable")
    parser.add_argument("def_file")
    parser.add_argument("target", nargs="?")
    arguments = parser.parse_args()

    if arguments.fault:
        break_copy(arguments.fault, arguments.def_file, arguments.target)
        return 0

    report = Report()
    for path in (arguments.def_file, arguments.config, arguments.outline):
        if not os.path.exists(path):
            report.result("inputs", False, f"{path} is missing")
            return 1
    masters = read_lefs()
    settings = read_settings(arguments.config)
    outline = read_settings(arguments.outline)
    design = read_def(arguments.def_file)
    unknown = {c["master"] for c in design["components"].values()} - set(masters)
    if unknown or "die" not in design:
        report.result("inputs", False, f"masters without a LEF: {sorted(unknown)[:5]}")
        return 1
    dbu = design["dbu"]

    core = check_utilization(report, design, masters, settings, outline, dbu)
    check_macros(report, design, masters, settings, core, dbu)
    check_pins(report, design)
    pins_of, loads, driver, port_of = connectivity(design, masters)
    check_chains(report, design, pins_of, loads, driver, port_of)
    check_layers(report, design, settings)
    check_threshold(report, design, masters)
    check_dont_use(report, design, settings)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
