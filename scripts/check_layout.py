#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import shutil
import sys

DESIGN = "tnr"
MACROS = 28
CORNERS = {"slow": "SS", "fast": "FF"}
UNMATCHED = re.compile(r"not found|does nothing|matches nothing", re.I)


class Report:
    def __init__(self):
        self.failed = False

    def result(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failed = True


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def read_figures(path):
    figures = {}
    lists = {"unconstrained": [], "macro_fault": [], "supply_open": []}
    for line in read_lines(path):
        words = line.split(maxsplit=1)
        if len(words) != 2:
            raise ValueError(f"unparsed line in {path}: {line!r}")
        key, value = words
        if key in lists:
            lists[key].append(value)
        else:
            figures[key] = value
    return figures, lists


def pending_keys(path):
    keys = []
    for line in read_lines(path):
        words = line.split()
        if words and not line.startswith("#"):
            keys.append(words[0])
    return keys


def is_pending(keys, item):
    wanted = f"{DESIGN}:slack:{item}"
    for key in keys:
        if key in (DESIGN + ":slack", "*:slack") or fnmatch.fnmatchcase(wanted, key):
            return True
    return False


def bounded_ports(sdc_files):
    ports = set()
    for path in sdc_files:
        text = open(path).read()
        for match in re.finditer(r"^\s*set_max_delay\b.*-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]", text, re.M):
            ports.update(match.group(1).split())
    return ports


def count_violations(path):
    lines = read_lines(path)
    count = sum(1 for line in lines if re.match(r"^\s*violation type", line))
    if count == 0 and any(line.strip() for line in lines):
        raise ValueError(f"{path} has content but no violation lines")
    return count


def check(arguments):
    report = Report()
    final = arguments.reports
    inputs = {
        "figures": os.path.join(final, "checks.txt"),
        "timing": os.path.join(final, "timing_summary.txt"),
        "drc": os.path.join(final, "drc.rpt"),
        "log": arguments.log,
        "pending": arguments.pending,
    }
    missing = [path for path in inputs.values() if not os.path.exists(path)]
    if missing:
        report.result("inputs", False, f"missing {', '.join(missing)}")
        return 1

    try:
        figures, lists = read_figures(inputs["figures"])
        routed = int(figures["routed"])
        wiring = int(figures["wiring_faults"])
        placement = int(figures["placement_faults"])
        macros = int(figures["macros"])
        macro_faults = int(figures["macro_faults"])
        supply_open = int(figures["supply_open_pins"])
        violations = count_violations(inputs["drc"])
        slacks = {}
        for line in read_lines(inputs["timing"]):
            scene, name, value = line.split()
            slacks[(scene, name)] = float(value)
    except (KeyError, ValueError) as error:
        report.result("inputs", False, f"unreadable report: {error}")
        return 1

    # endpoints without a check, unless an asynchronous input bounds them by set_max_delay
    bounded = bounded_ports(arguments.sdc)
    loose = [entry for entry in lists["unconstrained"] if entry.split()[1] not in bounded]
    report.result("unconstrained", not loose,
                  f"{len(lists['unconstrained'])} endpoints without a check, {len(loose)} of them unbounded"
                  + (f": {'; '.join(loose[:4])}" if loose else ""))

    # warnings while both modes' constraints are read again
    log = read_lines(inputs["log"])
    starts = [i for i, line in enumerate(log) if "FLW-0962" in line]
    ends = [i for i, line in enumerate(log) if "FLW-0963" in line]
    if not starts or not ends or ends[-1] < starts[-1]:
        report.result("unmatched", False, f"the constraints were not read again in {inputs['log']}")
    else:
        section = log[starts[-1] + 1:ends[-1]]
        bad = [line.strip() for line in section if line.startswith("[ERROR") or (line.startswith("[WARNING") and UNMATCHED.search(line))]
        report.result("unmatched", not bad, f"{len(bad)} constraint lines that match nothing" + (f": {'; '.join(bad[:4])}" if bad else ""))

    report.result("macros", macros == MACROS and macro_faults == 0,
                  f"{macros} macros, {MACROS} in the floorplan, {macro_faults} faults" + (f": {'; '.join(lists['macro_fault'][:4])}" if lists["macro_fault"] else ""))
    report.result("placement", placement == 0, f"{placement} placement violations")
    grid_faults = [name for name in ("VDD", "VSS") if os.path.exists(os.path.join(final, f"{name}.grid.txt"))
                   and os.path.getsize(os.path.join(final, f"{name}.grid.txt")) > 0]
    report.result("supply", supply_open == 0 and not grid_faults,
                  f"{supply_open} supply pins on no net" + (f"; grid faults on {grid_faults}" if grid_faults else ""))
    report.result("routed", routed == 1 and wiring == 0, f"routed {routed}, {wiring} wiring faults")
    report.result("drc", violations == 0, f"{violations} router DRC violations")

    # negative slack passes only where the pending list names it
    keys = pending_keys(inputs["pending"])
    for scene in ("slow", "fast"):
        for kind in ("setup", "hold"):
            value = slacks.get((scene, f"{kind}_wns_ps"))
            if value is None:
                report.result("slack", False, f"no {kind} slack at the {scene} corner")
                continue
            item = f"{kind}/func/{CORNERS[scene]}"
            tns = slacks.get((scene, f"{kind}_tns_ps"), 0.0)
            if value >= 0:
                report.result("slack", True, f"{item} worst {value:.1f} ps")
            else:
                listed = is_pending(keys, item)
                report.result("slack", listed, f"{item} worst {value:.1f} ps, total {tns:.1f} ps, "
                              + ("listed as pending" if listed else f"not listed in {inputs['pending']}"))
    return 1 if report.failed else 0


def break_copy(kind, source, target, log, pending):
    # a copy of the reports, log and pending list with one fault
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target)
    shutil.copy(log, os.path.join(target, "final.log"))
    with open(pending) as handle:
        rows = [line for line in handle if kind != "slack" or not line.startswith(f"{DESIGN}:slack")]
    with open(os.path.join(target, "pending"), "w") as handle:
        handle.writelines(rows)
    if kind == "slack":
        path = os.path.join(target, "timing_summary.txt")
        lines = read_lines(path)
        lines = [re.sub(r"^slow setup_wns_ps \S+", "slow setup_wns_ps -12.5", line) for line in lines]
        open(path, "w").write("\n".join(lines) + "\n")
    elif kind == "drc":
        with open(os.path.join(target, "drc.rpt"), "a") as handle:
            handle.write("violation type: Short\n\tsrcs: net_a net_b\n\tbbox = ( 10, 10 ) - ( 10.1, 10.1 ) on Layer M2\n")
    elif kind == "unrouted":
        path = os.path.join(target, "checks.txt")
        text = re.sub(r"^routed 1$", "routed 0", open(path).read(), flags=re.M)
        open(path, "w").write(text)
    elif kind == "unconstrained":
        with open(os.path.join(target, "checks.txt"), "a") as handle:
            handle.write("unconstrained u_feat_in.count[0]$_DFF_P_/D u_feat_in.count[1]$_DFF_P_/CLK\n")
    elif kind == "unmatched":
        path = os.path.join(target, "final.log")
        lines = read_lines(path)
        at = max(i for i, line in enumerate(lines) if "FLW-0963" in line)
        lines.insert(at, "[WARNING STA-0366] port 'm_axis_pix_tstrb' not found.")
        open(path, "w").write("\n".join(lines) + "\n")
    else:
        sys.exit(f"unknown fault {kind}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/flow/final")
    parser.add_argument("--log", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--sdc", nargs="+", default=["constraints/tnr_func.sdc", "constraints/tnr_shift.sdc"])
    parser.add_argument("--break", dest="fault", help="write a broken copy to TARGET: slack, drc, unrouted, unconstrained, unmatched")
    parser.add_argument("target", nargs="?")
    arguments = parser.parse_args()
    if arguments.fault:
        break_copy(arguments.fault, arguments.reports, arguments.target, arguments.log, arguments.pending)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
