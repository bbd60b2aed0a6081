#!/usr/bin/env python3

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
REGISTER_SUFFIX = re.compile(r"\$.*$")
SAIF_TOKEN = re.compile(r"\(|\)|[^\s()]+")
ARRAY_BIT = re.compile(r"^(.*)\[(\d+)\]\[(\d+)\]$")
FLAT_BIT = re.compile(r"^(.*)\[(\d+)\]$")


def read_saif(path, scope):
    """bits under scope: {dotted name: (high time, toggles)} and the time unit in seconds"""
    units = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
    bits = {}
    stack = []
    instances = []
    net = None
    unit = None
    with open(path) as handle:
        text = handle.read()
    tokens = SAIF_TOKEN.findall(text)
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            head = tokens[position + 1]
            if head == "INSTANCE":
                instances.append(tokens[position + 2])
                stack.append("INSTANCE")
                position += 3
                continue
            if head == "TIMESCALE":
                match = re.match(r"^(\d+)(\w+)$", tokens[position + 2])
                if match:
                    unit = int(match.group(1)) * units[match.group(2)]
                else:
                    unit = int(tokens[position + 2]) * units[tokens[position + 3]]
            if head in ("T0", "T1", "TC", "TZ", "TX", "TB") and net is not None:
                net[head] = int(tokens[position + 2])
                position += 4
                continue
            if stack and stack[-1] == "NET" and head not in ("T0", "T1", "TC"):
                net = {"name": head}
                stack.append("BIT")
                position += 2
                continue
            stack.append(head)
            position += 2
            continue
        if token == ")":
            kind = stack.pop() if stack else None
            if kind == "INSTANCE":
                instances.pop()
            elif kind == "BIT":
                # the scope may sit below a wrapper, so it is matched as a suffix of the path
                path = "/".join(instances)
                at = ("/" + path + "/").find("/" + scope + "/")
                if at >= 0:
                    local = path[at + len(scope) + 1:]
                    name = net["name"].replace("\\", "")
                    key = f"{local.replace('/', '.')}.{name}" if local else name
                    bits[key] = (net.get("T1", 0), net.get("TC", 0))
                net = None
        position += 1
    if unit is None:
        sys.exit(f"{path}: no TIMESCALE")
    return bits, unit


def read_def(path):
    components = []
    ports = []
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                components.append((words[1], words[2]))
            elif section == "PINS" and words[0] == "-":
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                ports.append((words[1], direction.group(1) if direction else None))
    return components, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", default="tnr_tb/dut")
    parser.add_argument("--window-ps", required=True, help="opened:closed time of the SAIF file")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--registers", help="the synthesis's register record: netlist register, source name")
    parser.add_argument("--min-registers", type=float, default=0.99)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    opened, closed = (int(value) for value in arguments.window_ps.split(":"))
    bits, unit = read_saif(arguments.saif, arguments.scope)
    if not bits:
        sys.exit(f"{arguments.saif}: nothing under {arguments.scope}")
    seconds = (closed - opened) * 1e-12
    length = (closed - opened) * 1e-12 / unit

    def activity(key):
        high, toggles = bits[key]
        return toggles / seconds, min(1.0, high / length)

    # synthesis flattens an unpacked array port into one vector, element 0 in the top bits,
    # and names other array bits that count over the rest of an array the same way
    arrays = {}
    for key in bits:
        match = ARRAY_BIT.match(key)
        if match:
            base, element, bit = match.group(1), int(match.group(2)), int(match.group(3))
            size = arrays.setdefault(base, [0, 0])
            size[0] = max(size[0], element + 1)
            size[1] = max(size[1], bit + 1)

    # where synthesis joined rows of an array into one register name
    # (held[0][150] for held[1][13]), its register record gives the source's name
    sources = {}
    if arguments.registers:
        with open(arguments.registers) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if line.startswith("#") or len(fields) < 3 or fields[2] == "-":
                    continue
                sources[REGISTER_SUFFIX.sub("", fields[2])] = fields[0]

    def lookup(key):
        found = lookup_name(key)
        if found is None and key in sources:
            found = lookup_name(sources[key])
        return found

    def lookup_name(key):
        if key in bits:
            return key
        match = FLAT_BIT.match(key)
        if match and match.group(1) in arrays:
            count, width = arrays[match.group(1)]
            index = int(match.group(2))
            element = f"{match.group(1)}[{count - 1 - index // width}][{index % width}]"
            if index < count * width and element in bits:
                return element
        return None

    components, ports = read_def(arguments.def_file)
    scopes = {key.rsplit(".", 1)[0] for key in bits if "." in key}
    rows = []
    registers = 0
    missing = []
    for name, master in components:
        plain = name.replace("\\", "")
        if SEQUENTIAL.match(master):
            registers += 1
            key = lookup(REGISTER_SUFFIX.sub("", plain))
            if key:
                rows.append(("register", name, *activity(key)))
            else:
                missing.append(plain)
        elif plain in scopes:
            # a cell that the RTL instantiates, such as a root clock gate: its own outputs
            for key in sorted(k for k in bits if k.rsplit(".", 1)[0] == plain):
                rows.append(("pin", f"{name}/{key.rsplit('.', 1)[1]}", *activity(key)))
    port_rows = 0
    for name, direction in ports:
        if direction == "INPUT" and name.replace("\\", "") in bits:
            rows.append(("port", name, *activity(name.replace("\\", ""))))
            port_rows += 1

    with open(arguments.out, "w") as handle:
        handle.write("kind\tname\tdensity_per_s\tduty\n")
        for kind, name, density, duty in rows:
            handle.write(f"{kind}\t{name}\t{density:.6g}\t{duty:.6f}\n")
    share = (registers - len(missing)) / registers if registers else 0.0
    print(f"window {seconds * 1e9:.1f} ns; registers annotated {registers - len(missing)} of {registers} ({share:.2%}); "
          f"input ports {port_rows}; cell pins {sum(1 for row in rows if row[0] == 'pin')}")
    for plain in missing[:10]:
        print(f"no activity for register {plain}")
    if share < arguments.min_registers:
        print(f"FAIL activity: {share:.2%} of the registers found in the SAIF file, at least {arguments.min_registers:.0%}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
