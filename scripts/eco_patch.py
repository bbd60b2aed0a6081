#!/usr/bin/env python3
"""Edit list of a functional ECO: the logic of the revised synthesized netlist that
differs from the base synthesized netlist, copied into a routed database."""

import argparse
import collections
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# random values can't tell apart functions whose signature is this close to
# constant; such nets are compared by the SMT solver instead
ENTROPY = 24

SEQUENTIAL_GROUPS = ("ff", "latch", "statetable")


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "logic"


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            stack = []
            cell = None
            pin = None
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    name = name.strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(name)
                        cells[name] = cell
                    elif kind in ("pin", "bus") and cell is not None and stack[-2] == "cell":
                        pin = name
                    elif kind in SEQUENTIAL_GROUPS and cell is not None and cell.kind != "gate":
                        cell.kind = "register" if kind == "ff" else "state"
                else:
                    match = attribute.match(line)
                    if match and cell is not None:
                        key, value = match.groups()
                        value = value.strip()
                        if key == "clock_gating_integrated_cell":
                            cell.kind = "gate"
                        elif key == "direction" and pin is not None and stack[-1] in ("pin", "bus"):
                            if value == "input" and pin not in cell.inputs:
                                cell.inputs.append(pin)
                            elif value == "output":
                                cell.outputs.setdefault(pin, None)
                        elif key == "function" and pin is not None and stack[-1] == "pin":
                            cell.outputs[pin] = value
                closing = line.count("}")
                for _ in range(closing):
                    if stack:
                        kind = stack.pop()
                        if kind in ("pin", "bus"):
                            pin = None
                        if kind == "cell":
                            cell = None
    for cell in cells.values():
        if cell.kind == "logic" and any(function is None for function in cell.outputs.values()):
            cell.kind = "macro"
    return cells


def parse_function(text, inputs):
    """A Liberty function as a tree of ("not", x), ("and", x, y), ("or", x, y),
    ("xor", x, y), ("input", index) and ("constant", value)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            value = expression()
            assert take() == ")", text
        elif token in ("0", "1"):
            value = ("constant", int(token))
        else:
            assert token in inputs, (text, token)
            value = ("input", inputs.index(token))
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def xor_term():
        value = primary()
        while peek() == "^":
            take()
            value = ("xor", value, primary())
        return value

    def and_term():
        value = xor_term()
        while peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, xor_term())
        return value

    def expression():
        value = and_term()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, and_term())
        return value

    tree = expression()
    assert position == len(tokens), text
    return tree


def python_code(tree):
    kind = tree[0]
    if kind == "input":
        return "v[%d]" % tree[1]
    if kind == "constant":
        return "M" if tree[1] else "0"
    if kind == "not":
        return "(M ^ %s)" % python_code(tree[1])
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (python_code(tree[1]), operator, python_code(tree[2]))


def smt_code(tree, names):
    kind = tree[0]
    if kind == "input":
        return names[tree[1]]
    if kind == "constant":
        return "true" if tree[1] else "false"
    if kind == "not":
        return "(not %s)" % smt_code(tree[1], names)
    return "(%s %s %s)" % (kind, smt_code(tree[1], names), smt_code(tree[2], names))


def compile_function(text, inputs):
    tree = parse_function(text, inputs)
    return eval("lambda v, M=M: %s" % python_code(tree), {"M": MASK}), tree


# netlists

class Netlist:
    def __init__(self, name):
        self.name = name
        self.insts = {}
        self.masters = {}
        self.ports = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)

    def add_pin(self, inst, pin, net, output):
        self.insts[inst][pin] = net
        if output:
            self.driver[net] = (inst, pin)
        else:
            self.loads[net].append((inst, pin))


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_items(text):
    items = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        items.append(current)
    return items


def read_verilog(path, cells):
    netlist = Netlist(path)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    # escaped names end at white space; give them a plain form first
    text = re.sub(r"\\(\S+)\s", lambda m: "\x01" + m.group(1).replace(",", "\x02") + "\x03 ", text)
    widths = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("module") or statement == "endmodule":
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "wire", "inout"):
            match = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            names = [clean(name) for name in match.group(5).split(",")]
            for name in names:
                name = name.replace("\x01", "").replace("\x03", "").replace("\x02", ",")
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    widths[name] = (high, low)
                    bits = ["%s[%d]" % (name, i) for i in range(high, low - 1, -1)]
                else:
                    bits = [name]
                if keyword in ("input", "output"):
                    for bit in bits:
                        netlist.ports[bit] = (bit, keyword.upper())
                        if keyword == "input":
                            netlist.driver[bit] = ("<port>", bit)
                        else:
                            netlist.loads[bit].append(("<port>", bit))
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=")
            left = unescape(left)
            right = unescape(right)
            netlist.insts.setdefault("<assign>%s" % left, {})
            netlist.masters["<assign>%s" % left] = "<assign>"
            netlist.add_pin("<assign>%s" % left, "A", right, False)
            netlist.add_pin("<assign>%s" % left, "Y", left, True)
            continue
        match = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit("unparsed statement in %s: %s" % (path, statement[:120]))
        master, inst, body = match.groups()
        inst = unescape(inst)
        cell = cells.get(master)
        netlist.insts[inst] = {}
        netlist.masters[inst] = master
        for item in split_items(body):
            item = item.strip()
            pin_match = re.match(r"\.(\w+)\s*\((.*)\)\s*$", item, re.S)
            if not pin_match:
                raise SystemExit("unparsed connection of %s: %s" % (inst, item[:120]))
            pin, value = pin_match.groups()
            value = value.strip()
            if not value:
                continue
            output = cell is not None and pin in cell.outputs
            if value.startswith("{"):
                parts = [unescape(part) for part in split_items(value.strip()[1:-1])]
                for index, part in enumerate(parts):
                    netlist.add_pin(inst, "%s[%d]" % (pin, len(parts) - 1 - index), part, output)
            elif unescape(value) in widths and "[" not in value:
                high, low = widths[unescape(value)]
                for i in range(high, low - 1, -1):
                    netlist.add_pin(inst, "%s[%d]" % (pin, i - low), "%s[%d]" % (unescape(value), i), output)
            else:
                netlist.add_pin(inst, pin, unescape(value), output)
    for net in list(netlist.loads) + list(netlist.driver):
        if re.fullmatch(r"1'b[01]", net):
            netlist.driver[net] = ("<const>", net[-1])
    return netlist


def unescape(name):
    name = name.strip().replace("\x02", ",")
    if name.startswith("\x01"):
        return name[1:name.index("\x03")] + name[name.index("\x03") + 1:].strip()
    return name


def tcl_words(line):
    # the database escapes brackets in instance names
    return [(a if a else b).replace("\\", "") for a, b in re.findall(r"\{([^}]*)\}|(\S+)", line)]


def read_dump(path, cells):
    netlist = Netlist(path)
    with open(path) as handle:
        for line in handle:
            words = tcl_words(line)
            if words[0] == "port":
                name, net, direction = words[1:4]
                netlist.ports[name] = (net, direction)
                if direction == "INPUT":
                    netlist.driver[net] = ("<port>", name)
                else:
                    netlist.loads[net].append(("<port>", name))
            elif words[0] == "inst":
                name, master = words[1:3]
                netlist.insts[name] = {}
                netlist.masters[name] = master
            elif words[0] == "pin":
                inst, pin, net, direction = words[1:5]
                netlist.add_pin(inst, pin, net, direction == "OUTPUT")
    return netlist


# names

SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")


def register_name(inst):
    return SUFFIX.sub("", inst)


def kind_of(netlist, cells, inst):
    master = netlist.masters[inst]
    if master == "<assign>":
        return "logic"
    cell = cells.get(master)
    if cell is None:
        raise SystemExit("no Liberty cell for %s (%s)" % (inst, master))
    return cell.kind


# signatures: bit-parallel simulation of each net over random values of the leaves
# (register outputs, inputs and macro outputs, named alike in every netlist)

def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


class Signatures:
    """Signatures of the nets of a netlist; alias gives registers the names that they
    go by in the base."""

    def __init__(self, netlist, cells, functions, alias=None):
        self.netlist = netlist
        self.cells = cells
        self.functions = functions
        self.alias = alias or {}
        self.value = {}
        self.shape = {}

    def leaf(self, net):
        source = self.netlist.driver.get(net)
        if source is None:
            return "undriven:%s" % net
        inst, pin = source
        if inst == "<port>":
            return "port:%s" % pin
        if inst == "<const>":
            return "const:%s" % pin
        kind = kind_of(self.netlist, self.cells, inst)
        if kind == "register":
            name = register_name(inst)
            return "register:%s" % self.alias.get(name, name)
        if kind in ("gate", "state"):
            return "clock:%s" % inst
        if kind == "macro":
            return "macro:%s/%s" % (inst, pin)
        return None

    def of(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf.startswith("const:"):
                    self.value[current] = MASK if leaf.endswith("1") else 0
                else:
                    self.value[current] = leaf_value(leaf)
                self.shape[current] = leaf
                stack.pop()
                continue
            inst, pin = self.netlist.driver[current]
            pins = self.netlist.insts[inst]
            inputs = self.inputs(inst)
            pending = [pins[name] for name in inputs if pins.get(name) is not None and pins[name] not in self.value]
            if pending:
                if len(stack) > 200000:
                    raise SystemExit("loop through %s" % inst)
                stack.extend(pending)
                continue
            values = [self.value[pins[name]] if pins.get(name) is not None else 0 for name in inputs]
            master = self.netlist.masters[inst]
            if master == "<assign>":
                self.value[current] = values[0]
                self.shape[current] = self.shape[pins["A"]]
            else:
                self.value[current] = self.functions[(master, pin)][0](values)
                text = self.cells[master].outputs[pin]
                self.shape[current] = hashlib.sha1(
                    (text + "|" + "|".join(self.shape.get(pins.get(name), "open") for name in inputs)).encode()
                ).hexdigest()
            stack.pop()
        return self.value[net]

    def inputs(self, inst):
        master = self.netlist.masters[inst]
        if master == "<assign>":
            return ["A"]
        return self.cells[master].inputs


def prepare_functions(cells, netlists):
    functions = {}
    for netlist in netlists:
        for master in set(netlist.masters.values()):
            cell = cells.get(master)
            if cell is None or cell.kind != "logic":
                continue
            for pin, text in cell.outputs.items():
                if (master, pin) not in functions:
                    functions[(master, pin)] = compile_function(text, cell.inputs)
    return functions


# clock gates and registers behind them

def clock_parent(netlist, cells, inst, pin):
    """The clock gate or port that drives a clock pin, through buffers and inverters."""
    net = netlist.insts[inst].get(pin)
    for _ in range(64):
        if net is None:
            return None
        source = netlist.driver.get(net)
        if source is None:
            return None
        driver, driver_pin = source
        if driver == "<port>":
            return "port:%s" % driver_pin
        kind = kind_of(netlist, cells, driver)
        if kind == "gate":
            return driver
        pins = netlist.insts[driver]
        inputs = [name for name in cells[netlist.masters[driver]].inputs] if netlist.masters[driver] != "<assign>" else ["A"]
        if len(inputs) != 1:
            return None
        net = pins.get(inputs[0])
    return None


class Clocks:
    """Registers and clock gates of a netlist, each with its clock parent."""

    def __init__(self, netlist, cells, alias=None):
        alias = alias or {}
        self.registers = {}
        self.gates = {}
        self.parent = {}
        for inst in netlist.insts:
            if inst.startswith("<"):
                continue
            kind = kind_of(netlist, cells, inst)
            if kind == "register":
                name = register_name(inst)
                self.registers[alias.get(name, name)] = inst
                self.parent[inst] = clock_parent(netlist, cells, inst, "CLK")
            elif kind == "gate":
                self.gates[inst] = inst
                self.parent[inst] = clock_parent(netlist, cells, inst, "CLK")
        self.members = collections.defaultdict(set)
        for register, inst in self.registers.items():
            parent = self.parent[inst]
            seen = 0
            while parent is not None and not parent.startswith("port:") and seen < 16:
                self.members[parent].add(register)
                parent = self.parent.get(parent)
                seen += 1

    def chain(self, inst):
        chain = []
        parent = self.parent.get(inst)
        while parent is not None and not parent.startswith("port:"):
            chain.append(parent)
            parent = self.parent.get(parent)
        chain.append(parent)
        return chain


# endpoints: register inputs, macro inputs and outputs; clock gates go by their enables

def endpoints(netlist, cells, clocks):
    found = {}
    for register, inst in clocks.registers.items():
        found[("register", register)] = netlist.insts[inst].get("D")
    for inst in netlist.insts:
        if inst.startswith("<"):
            continue
        if kind_of(netlist, cells, inst) == "macro":
            outputs = cells[netlist.masters[inst]].outputs
            for pin, net in netlist.insts[inst].items():
                if pin.split("[")[0] not in outputs and pin.lower() != "clk":
                    found[("macro", inst, pin)] = net
    for port, (net, direction) in netlist.ports.items():
        if direction == "OUTPUT" and not port.startswith("scan_out"):
            found[("output", port)] = net
    return found


# an exact check of the endpoints that random values can't judge: each pair of cones
# goes to the SMT solver as one query, and only "unsat" counts as equal

def smt_cone(name, netlist, signatures, nets, lines, defined, leaves):
    for net in nets:
        stack = [net]
        while stack:
            current = stack[-1]
            if (name, current) in defined:
                stack.pop()
                continue
            signatures.of(current)
            leaf = signatures.leaf(current)
            if leaf is not None:
                if leaf.startswith("const:"):
                    lines.append("(define-fun |%s:%s| () Bool %s)" % (name, current, "true" if leaf.endswith("1") else "false"))
                else:
                    if leaf not in leaves:
                        leaves.add(leaf)
                        lines.append("(declare-const |leaf:%s| Bool)" % leaf)
                    lines.append("(define-fun |%s:%s| () Bool |leaf:%s|)" % (name, current, leaf))
                defined.add((name, current))
                stack.pop()
                continue
            inst, pin = netlist.driver[current]
            pins = netlist.insts[inst]
            inputs = signatures.inputs(inst)
            pending = [pins[i] for i in inputs if pins.get(i) is not None and (name, pins[i]) not in defined]
            if pending:
                stack.extend(pending)
                continue
            operands = ["|%s:%s|" % (name, pins[i]) if pins.get(i) is not None else "false" for i in inputs]
            master = netlist.masters[inst]
            if master == "<assign>":
                body = operands[0]
            else:
                body = smt_code(signatures.functions[(master, pin)][1], operands)
            lines.append("(define-fun |%s:%s| () Bool %s)" % (name, current, body))
            defined.add((name, current))
            stack.pop()


def prove_equal(pairs, first, second, folder, name):
    """For each (key, net of the first netlist, net of the second[, inverted]): True
    where the solver proves the two functions equal (or complementary)."""
    if not pairs:
        return {}
    lines = ["(set-option :timeout 20000)"]
    defined = set()
    leaves = set()
    for key, one, two, *inverted in pairs:
        smt_cone("a", first.netlist, first, [one], lines, defined, leaves)
        smt_cone("b", second.netlist, second, [two], lines, defined, leaves)
        other = "(not |b:%s|)" % two if inverted and inverted[0] else "|b:%s|" % two
        lines.append("(push)")
        lines.append("(assert (distinct |a:%s| %s))" % (one, other))
        lines.append("(check-sat)")
        lines.append("(pop)")
    path = "%s/%s.smt2" % (folder, name)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs):
        raise SystemExit("the solver answered %d of %d queries: %s" % (len(answers), len(pairs), result.stderr[:200]))
    return {pair[0]: answer == "unsat" for pair, answer in zip(pairs, answers)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--revised", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--layout", required=True, help="connectivity of the database (eco_dump.tcl)")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tag", required=True, help="prefix of new cell and net names")
    parser.add_argument("--out", required=True, help="Tcl edit list")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    base = read_verilog(args.base, cells)
    revised = read_verilog(args.revised, cells)
    layout = read_dump(args.layout, cells)
    functions = prepare_functions(cells, [base, revised, layout])
    patch = Patch(args.tag, cells, functions, base, revised, layout, os.path.dirname(os.path.abspath(args.out)))
    patch.compare()
    patch.build()
    patch.sweep()
    patch.write(args.out)
    patch.write_report(args.report)
    if patch.faults:
        for fault in patch.faults[:20]:
            print("FAIL", fault)
        sys.exit(1)


class Patch:
    def __init__(self, tag, cells, functions, base, revised, layout, folder):
        self.tag = tag
        self.folder = folder
        self.cells = cells
        self.base = base
        self.revised = revised
        self.layout = layout
        self.functions = functions
        self.counts = collections.Counter()
        self.signatures = {name: Signatures(netlist, cells, functions)
                           for name, netlist in (("base", base), ("layout", layout))}
        alias = self.correspond()
        self.signatures["revised"] = Signatures(revised, cells, functions, alias)
        self.clocks = {name: Clocks(netlist, cells, alias if name == "revised" else None)
                       for name, netlist in (("base", base), ("revised", revised), ("layout", layout))}
        self.lines = []
        self.faults = []

    def correspond(self):
        """Revised registers to the base registers that they stand for. Names pair them
        first; a register whose data input then differs, or that has no partner, pairs
        instead with the one register of the other netlist whose data input has the same
        signature behind an equal clock gate (a field added to a packed array shifts the
        bit names of every later element). Each new pair renames the leaves of the revised
        netlist, so the pairing runs again until it settles."""
        base_registers = {register_name(inst): inst for inst in self.base.insts
                          if not inst.startswith("<") and kind_of(self.base, self.cells, inst) == "register"}
        revised_registers = {register_name(inst): inst for inst in self.revised.insts
                             if not inst.startswith("<") and kind_of(self.revised, self.cells, inst) == "register"}
        pairs = {name: name for name in revised_registers if name in base_registers}
        base = self.signatures["base"]
        base_clocks = Clocks(self.base, self.cells)
        revised_clocks = Clocks(self.revised, self.cells)
        # clock gates go by the base gate that they equal, found once on the names as
        # they stand: their enables seldom read a renamed register
        gates = self.equal_gates(Signatures(self.revised, self.cells, self.functions), revised_clocks,
                                 base, base_clocks, "base_gates", proved=False)
        # base gates that one revised gate equals are one class, named by its first
        group = {}
        for equal in gates.values():
            names = sorted(set(group.get(other, other) for other in equal))
            for other in list(group) + equal:
                if group.get(other, other) in names:
                    group[other] = names[0] if names else other
        gate_names = {gate: (group.get(equal[0], equal[0]) if equal else "new:" + gate) for gate, equal in gates.items()}
        before = {name: (base.of(self.base.insts[inst]["D"]),
                         tuple(group.get(gate, gate) for gate in base_clocks.chain(inst)))
                  for name, inst in base_registers.items()}
        clock_after = {name: tuple(gate_names.get(gate, gate) for gate in revised_clocks.chain(inst))
                       for name, inst in revised_registers.items()}
        for _ in range(32):
            alias = {name: pairs.get(name, "new:" + name) for name in revised_registers}
            revised = Signatures(self.revised, self.cells, self.functions, alias)
            after = {name: (revised.of(self.revised.insts[inst]["D"]), clock_after[name])
                     for name, inst in revised_registers.items()}
            partner = {old: new for new, old in pairs.items()}
            pool_before = collections.defaultdict(list)
            pool_after = collections.defaultdict(list)
            for name, value in before.items():
                if quiet(value[0]) >= ENTROPY:
                    pool_before[value].append(name)
            for name, value in after.items():
                if quiet(value[0]) >= ENTROPY:
                    pool_after[value].append(name)
            # a key held by as many registers on each side that are not paired with
            # their like yet, where every register that the data inputs read is paired
            # and agrees. Registers of one key are alike, so several pair in the order
            # of their names
            confirmed = {name for name, old in pairs.items() if after[name] == before[old]}
            moves = 0
            for value, names in pool_after.items():
                names = [name for name in names if name not in confirmed]
                olds = [old for old in pool_before.get(value, []) if partner.get(old) not in confirmed]
                if not names or len(names) != len(olds):
                    continue
                support = self.support(revised, self.revised.insts[revised_registers[names[0]]]["D"])
                own = {"register:" + alias[name] for name in names}
                if support is None or any(leaf.startswith("register:") and leaf not in own
                                          and partner.get(leaf[9:]) not in confirmed for leaf in support):
                    continue
                for new, old in zip(sorted(names, key=natural), sorted(olds, key=natural)):
                    if pairs.get(new) == old:
                        continue
                    if new in pairs:
                        partner.pop(pairs.pop(new), None)
                    if old in partner:
                        pairs.pop(partner.pop(old), None)
                    pairs[new] = old
                    partner[old] = new
                    moves += 1
            if moves:
                continue

            # a register that holds its value by a loop through its own data input is
            # known by that input with its own output as a common leaf
            lonely_before = collections.defaultdict(list)
            for name, inst in base_registers.items():
                if name not in partner:
                    looped = Signatures(self.base, self.cells, self.functions, {name: "self"})
                    lonely_before[(looped.of(self.base.insts[inst]["D"]), before[name][1])].append(name)
            for name, inst in revised_registers.items():
                if name in pairs:
                    continue
                looped = Signatures(self.revised, self.cells, self.functions, dict(alias, **{name: "self"}))
                olds = lonely_before.get((looped.of(self.revised.insts[inst]["D"]), after[name][1]), [])
                if len(olds) == 1 and olds[0] not in partner:
                    pairs[name] = olds[0]
                    partner[olds[0]] = name
                    moves += 1
            if not moves:
                break
        self.renames = sorted((base_registers[old], revised_registers[new]) for new, old in pairs.items()
                              if base_registers[old] != revised_registers[new])
        self.counts["registers paired by function"] = sum(1 for new, old in pairs.items() if new != old)
        return {name: pairs.get(name, "new:" + name) for name in revised_registers}

    def compare(self):
        found = {name: endpoints(getattr(self, name), self.cells, self.clocks[name])
                 for name in ("base", "revised", "layout")}
        self.found = found
        self.changed = []
        self.added = []
        self.removed = []
        doubtful = []
        for key, net in sorted(found["revised"].items(), key=str):
            if key not in found["base"]:
                self.added.append(key)
                continue
            before = self.signatures["base"].of(found["base"][key]) if found["base"][key] else 0
            after = self.signatures["revised"].of(net) if net else 0
            same_shape = self.signatures["base"].shape.get(found["base"][key]) == \
                self.signatures["revised"].shape.get(net)
            if same_shape:
                self.counts["same structure"] += 1
            elif before != after:
                self.changed.append(key)
            elif quiet(after) < ENTROPY:
                doubtful.append((key, found["base"][key], net))
            elif self.support(self.signatures["base"], found["base"][key], 256) != \
                    self.support(self.signatures["revised"], net, 256):
                self.changed.append(key)
            else:
                # the signature and the leaves agree; the proof of the final netlist
                # judges these cones
                self.counts["same function"] += 1
        for key in sorted(found["base"], key=str):
            if key not in found["revised"]:
                self.removed.append(key)
        proved = prove_equal(doubtful, self.signatures["base"], self.signatures["revised"], self.folder, "endpoints")
        for key, equal in proved.items():
            if equal:
                self.counts["same function, proved"] += 1
            else:
                self.changed.append(key)
        self.changed.sort(key=str)

        # the layout must hold the base's logic at every endpoint
        for key, net in found["base"].items():
            if key not in found["layout"]:
                self.faults.append("%s is in the base netlist and not in the layout" % (key,))
                continue
            if self.signatures["base"].of(net) != self.signatures["layout"].of(found["layout"][key]):
                self.faults.append("the layout differs from the base netlist at %s" % (key,))
        self.counts["endpoints"] = len(found["revised"])

        # registers whose clock gate has another enable, and gates left without registers
        self.match_gates()
        clocks = self.clocks["revised"]
        layout_clocks = self.clocks["layout"]
        self.reclocked = []
        for register, inst in clocks.registers.items():
            if register not in layout_clocks.registers:
                continue
            if not self.same_clock(clocks.parent.get(inst), layout_clocks.parent.get(layout_clocks.registers[register])):
                self.reclocked.append(register)
        leaving = set(self.reclocked) | {key[1] for key in self.removed if key[0] == "register"}
        self.dead_gates = sorted(gate for gate in layout_clocks.gates
                                 if layout_clocks.members[gate] and layout_clocks.members[gate] <= leaving)
        self.counts["endpoints"] = len(found["revised"])

    def same_clock(self, revised_parent, layout_parent):
        if revised_parent is None or revised_parent.startswith("port:"):
            return revised_parent == layout_parent
        return layout_parent in self.gate_equal.get(revised_parent, ())

    def equal_gates(self, source, source_clocks, target, target_clocks, name, proved=True):
        """Each clock gate of one netlist to the gates of another with the same enable
        under an equal parent, root gates first, as the solver proves them; without
        proved, a signature away from constant is enough (to pair registers)."""
        by_value = collections.defaultdict(list)
        for gate in sorted(target_clocks.gates):
            by_value[target.of(target.netlist.insts[gate]["ENA"])].append(gate)
        levels = collections.defaultdict(list)
        for gate in source_clocks.gates:
            levels[len(source_clocks.chain(gate))].append(gate)
        equal = {}
        for level in sorted(levels):
            pairs = []
            for gate in sorted(levels[level]):
                parent = source_clocks.parent.get(gate)
                if parent is None:
                    continue
                parents = {parent} if parent.startswith("port:") else set(equal.get(parent, ()))
                enable = source.netlist.insts[gate]["ENA"]
                value = source.of(enable)
                candidates = [other for other in by_value.get(value, ()) if target_clocks.parent.get(other) in parents]
                equal[gate] = []
                # an enable that differs only at one address agrees on random values
                # nearly always, so a match that places registers goes to the solver
                if not proved and quiet(value) >= ENTROPY:
                    equal[gate] = candidates
                    continue
                support = self.support(source, enable)
                for other in candidates:
                    if support is not None and self.support(target, target.netlist.insts[other]["ENA"]) == support:
                        pairs.append(((gate, other), enable, target.netlist.insts[other]["ENA"]))
            proved = prove_equal(pairs, source, target, self.folder, "%s_%d" % (name, level))
            for (gate, other), same in sorted(proved.items()):
                if same:
                    equal[gate].append(other)
        return equal

    def match_gates(self):
        """Each revised clock gate to the layout gates that it equals."""
        clocks = self.clocks["revised"]
        layout_clocks = self.clocks["layout"]
        self.gate_equal = self.equal_gates(self.signatures["revised"], clocks, self.signatures["layout"],
                                           layout_clocks, "gates")
        # a gate whose enable changed keeps its place where it still holds exactly the
        # same registers as one layout gate that no revised gate equals; its enable input
        # is then rewired
        taken = {other for equal in self.gate_equal.values() for other in equal}
        by_members = {}
        for other in layout_clocks.gates:
            if other not in taken and layout_clocks.members[other]:
                by_members.setdefault(frozenset(layout_clocks.members[other]), []).append(other)
        self.gate_rewired = {}
        for gate in sorted(clocks.gates):
            if self.gate_equal.get(gate) or not clocks.members[gate]:
                continue
            candidates = by_members.get(frozenset(clocks.members[gate]), [])
            if len(candidates) == 1:
                self.gate_equal[gate] = candidates
                self.gate_rewired[gate] = candidates[0]
        self.counts["clock gates with a new enable"] = len(self.gate_rewired)

    # copies of the revised logic, joined to the layout's nets

    def build(self):
        layout = self.layout
        signatures = self.signatures["layout"]

        # layout nets by signature; inputs are taken behind their port buffer, and
        # nets of the clock tree and the scan enable tree are left out
        self.by_value = {}
        self.all_by_value = collections.defaultdict(list)
        for net in sorted(set(layout.driver) | set(layout.loads)):
            source = layout.driver.get(net)
            if source is None or source[0] == "<const>" or net.startswith(("clknet", "scan_en")):
                continue
            leaf = signatures.leaf(net)
            if leaf is not None and leaf.startswith("clock:"):
                continue
            value = signatures.of(net)
            on_port = source[0] == "<port>" or any(inst == "<port>" for inst, _ in layout.loads.get(net, ()))
            previous = self.by_value.get(value)
            if previous is None or (previous[1] and not on_port):
                self.by_value[value] = (net, on_port)
            if not on_port and len(self.all_by_value[value]) < 64:
                self.all_by_value[value].append(net)
        self.match_nets()

        self.net_map = {}
        self.new_nets = []
        self.new_cells = []
        self.connects = []
        self.new_registers = []
        self.removals = []
        self.registers_removed = []
        self.port_connects = []

        clocks = self.clocks["revised"]
        layout_clocks = self.clocks["layout"]

        # new registers first: their outputs are leaves of the copied logic
        for key in self.added:
            if key[0] == "register":
                inst = clocks.registers[key[1]]
                qn = self.revised.insts[inst].get("QN")
                if qn is not None:
                    self.net_map[qn] = self.new_net(qn)
        # the clock tree is frozen: a revised clock gate with no equal in the layout has
        # to be left out by the ECO's synthesis, so that its registers join existing leaves
        unmatched = sorted(gate for gate in clocks.gates if not self.gate_equal.get(gate) and clocks.members[gate])
        if unmatched:
            raise SystemExit("clock gates with no equal in the layout, which would add to the frozen clock tree: "
                             + ", ".join("%s (%s)" % (gate, " ".join(sorted(clocks.members[gate])[:4]))
                                         for gate in unmatched))

        for key in self.changed + self.added:
            if key[0] == "register":
                inst = clocks.registers[key[1]]
                net = self.revised.insts[inst].get("D")
                target = self.copy(net)
                if key in self.changed:
                    self.connects.append((layout_clocks.registers[key[1]], "D", target))
                else:
                    self.new_register(inst, target)
            elif key[0] == "macro":
                target = self.copy(self.found["revised"][key])
                self.connects.append((key[1], key[2], target))
            elif key[0] == "output":
                target = self.copy(self.found["revised"][key])
                self.output(key[1], target)
        for gate, other in sorted(self.gate_rewired.items()):
            self.connects.append((other, "ENA", self.copy(self.revised.insts[gate].get("ENA"))))
        for key in self.removed:
            if key[0] == "register":
                self.registers_removed.append(layout_clocks.registers[key[1]])
        self.gates_removed = self.dead_gates + self.clock_buffers_below(self.dead_gates)
        for register in self.reclocked:
            inst = clocks.registers[register]
            self.new_reclock(layout_clocks.registers[register], clocks.parent[inst])

    def match_nets(self):
        """Layout nets that carry a net of the copied cones, or its complement: a
        candidate has the same signature and the same leaves, and only a proof by the
        solver lets it stand in (a signature alone once matched a net whose function
        differed in rare cases)."""
        revised = self.signatures["revised"]
        layout = self.signatures["layout"]
        roots = [self.found["revised"][key] for key in self.changed + self.added if self.found["revised"].get(key)]
        for gate in self.clocks["revised"].gates:
            if not self.gate_equal.get(gate) or gate in self.gate_rewired:
                roots.append(self.revised.insts[gate].get("ENA"))
        pairs = []
        seen = set()
        stack = [net for net in roots if net is not None]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            value = revised.of(net)
            if revised.leaf(net) is not None:
                continue
            inst, _ = self.revised.driver[net]
            for name in revised.inputs(inst):
                if self.revised.insts[inst].get(name) is not None:
                    stack.append(self.revised.insts[inst][name])
            support = self.support(revised, net, 128)
            if support is None:
                continue
            for inverted, candidates in ((False, self.all_by_value.get(value, ())),
                                         (True, self.all_by_value.get(value ^ MASK, ()))):
                for candidate in candidates[:4]:
                    if self.support(layout, candidate, 128) == support:
                        pairs.append(((net, candidate, inverted), net, candidate, inverted))
        self.proved = {}
        for (net, candidate, inverted), equal in sorted(prove_equal(pairs, revised, layout, self.folder, "nets").items()):
            if equal and (net not in self.proved or self.proved[net][1] and not inverted):
                self.proved[net] = (candidate, inverted)
        self.counts["nets proved"] = len(self.proved)

    def support(self, signatures, net, limit=64):
        """Leaves of a net's cone, or None past the limit."""
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            signatures.of(current)
            leaf = signatures.leaf(current)
            if leaf is not None:
                leaves.add(leaf)
                if len(leaves) > limit:
                    return None
                continue
            inst, _ = signatures.netlist.driver[current]
            for name in signatures.inputs(inst):
                source = signatures.netlist.insts[inst].get(name)
                if source is not None:
                    stack.append(source)
        return frozenset(leaves)

    def name(self, name):
        return self.tag + ("" if name.startswith("_") else "_") + name

    def new_net(self, net):
        name = self.name(net)
        self.new_nets.append(name)
        return name

    def copy(self, net):
        """The layout net that carries a revised net: found, inverted, or copied gate by gate."""
        if net is None:
            return None
        if net in self.net_map:
            return self.net_map[net]
        signatures = self.signatures["revised"]
        order = []
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.net_map:
                continue
            found = self.find(current)
            if found is not None:
                self.net_map[current] = found
                continue
            order.append(current)
            inst, pin = self.revised.driver[current]
            kind = kind_of(self.revised, self.cells, inst)
            if kind != "logic":
                raise SystemExit("no layout net for %s, driven by %s (%s)" % (current, inst, kind))
            for name in signatures.inputs(inst):
                source = self.revised.insts[inst].get(name)
                if source is not None and source not in self.net_map:
                    stack.append(source)
        for current in reversed(order):
            if current in self.net_map:
                continue
            inst, pin = self.revised.driver[current]
            master = self.revised.masters[inst]
            cell_name = self.name(inst)
            pins = {}
            for name in signatures.inputs(inst):
                source = self.revised.insts[inst].get(name)
                if source is not None:
                    pins[name] = self.net_map[source] if source in self.net_map else self.copy(source)
            for name in self.cells[master].outputs:
                output = self.revised.insts[inst].get(name)
                if output is not None:
                    self.net_map[output] = self.new_net(output)
                    pins[name] = self.net_map[output]
            self.new_cells.append((cell_name, master, pins))
            self.counts["cells copied"] += 1
        return self.net_map[net]

    def find(self, net):
        signatures = self.signatures["revised"]
        source = self.revised.driver.get(net)
        if source is None:
            raise SystemExit("undriven net %s in the revised netlist" % net)
        inst, pin = source
        if inst == "<const>":
            tie = "TIEHIx1_ASAP7_75t_R" if pin == "1" else "TIELOx1_ASAP7_75t_R"
            output = "H" if pin == "1" else "L"
            name = "tie_%d" % self.counts["ties"]
            self.counts["ties"] += 1
            result = self.new_net(name + "_net")
            self.new_cells.append((self.name(name), tie, {output: result}))
            return result
        value = signatures.of(net)
        leaf = signatures.shape.get(net, "")
        if leaf.startswith(("register:", "port:", "macro:")):
            # a net of one leaf with its signature is that leaf, buffered
            layout = self.signatures["layout"]
            candidates = list(self.all_by_value.get(value, ()))
            if value in self.by_value:
                candidates.append(self.by_value[value][0])
            for candidate in candidates:
                if self.support(layout, candidate, 2) == {leaf}:
                    self.counts["leaves"] += 1
                    return candidate
            raise SystemExit("no layout net for the leaf %s (%s)" % (net, leaf))
        if net not in self.proved:
            return None
        candidate, inverted = self.proved[net]
        self.counts["nets reused"] += 1
        if not inverted:
            return candidate
        self.counts["nets reused through an inverter"] += 1
        name = "inv_%d" % self.counts["inverters"]
        self.counts["inverters"] += 1
        result = self.new_net(name + "_net")
        self.new_cells.append((self.name(name), "INVx1_ASAP7_75t_R", {"A": candidate, "Y": result}))
        return result

    def siblings(self, parent):
        """Layout registers whose clock comes from a gate equal to the given revised
        parent (or from its port), none of them about to leave."""
        if parent is None:
            return []
        layout_clocks = self.clocks["layout"]
        targets = {parent} if parent.startswith("port:") else set(self.gate_equal.get(parent, ()))
        leaving = set(self.reclocked) | {key[1] for key in self.removed if key[0] == "register"}
        registers = sorted(inst for register, inst in layout_clocks.registers.items()
                           if layout_clocks.parent.get(inst) in targets and register not in leaving)
        gates = sorted(gate for gate in layout_clocks.gates
                       if layout_clocks.parent.get(gate) in targets and gate not in self.dead_gates)
        return registers or gates

    def clock_buffers_below(self, gates):
        """Buffers and inverters of the clock tree under the given gates."""
        found = []
        stack = [self.layout.insts[gate].get("GCLK") for gate in gates]
        while stack:
            net = stack.pop()
            for inst, pin in self.layout.loads.get(net, ()):
                if inst.startswith("<") or kind_of(self.layout, self.cells, inst) != "logic":
                    continue
                found.append(inst)
                stack.extend(net for name, net in self.layout.insts[inst].items()
                             if name in self.cells[self.layout.masters[inst]].outputs)
        return found

    def new_register(self, inst, data):
        master = self.revised.masters[inst]
        match = re.match(r"DFFHQNx([123])_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            raise SystemExit("no scan twin for %s (%s)" % (inst, master))
        scan = "SDFHx%s_ASAP7_75t_%s" % match.groups()
        qn = self.net_map.get(self.revised.insts[inst].get("QN"))
        parent = self.clocks["revised"].parent[inst]
        self.new_registers.append((inst, scan, data, qn, self.siblings(parent)))

    def new_reclock(self, inst, parent):
        self.lines.append(("reclock", inst, self.siblings(parent)))

    def output(self, port, net):
        layout = self.layout
        port_net = layout.ports[port][0]
        source = layout.driver.get(port_net)
        if source and source[0] not in ("<port>", "<const>"):
            inst, pin = source
            master = layout.masters[inst]
            if master.startswith("BUF") and len(layout.loads[port_net]) == 1:
                self.connects.append((inst, "A", net))
                return
        self.port_connects.append((port, net))

    # dead logic of the layout after the edits

    def sweep(self):
        layout = self.layout
        loads = {net: set(items) for net, items in layout.loads.items()}
        for inst, pin, net in self.connects:
            old = layout.insts[inst].get(pin)
            if old is not None:
                loads[old].discard((inst, pin))
        for port, net in self.port_connects:
            loads[layout.ports[port][0]].discard(("<port>", port))
        for name, master, pins in self.new_cells:
            for pin, net in pins.items():
                if pin in self.cells[master].inputs:
                    loads.setdefault(net, set()).add((name, pin))
        for inst, pin, net in self.connects:
            loads.setdefault(net, set()).add((inst, pin))
        for entry in self.new_registers:
            loads.setdefault(entry[2], set()).add((entry[0], "D"))
        removed = set(self.registers_removed) | set(self.gates_removed)
        for inst in removed:
            for pin, net in layout.insts[inst].items():
                loads.get(net, set()).discard((inst, pin))
        dead = []
        candidates = set()
        for net, items in loads.items():
            if not items and net in layout.driver:
                candidates.add(layout.driver[net][0])
        while candidates:
            inst = candidates.pop()
            if inst.startswith("<") or inst in removed:
                continue
            if kind_of(layout, self.cells, inst) != "logic":
                continue
            outputs = [net for pin, net in layout.insts[inst].items() if pin in self.cells[layout.masters[inst]].outputs]
            if any(loads.get(net) for net in outputs):
                continue
            if any(net.startswith(("clknet", "scan_en")) for net in outputs):
                continue
            removed.add(inst)
            dead.append(inst)
            for pin, net in layout.insts[inst].items():
                if pin in self.cells[layout.masters[inst]].inputs:
                    loads[net].discard((inst, pin))
                    if not loads[net] and net in layout.driver:
                        candidates.add(layout.driver[net][0])
        self.dead = sorted(dead)
        self.counts["dead cells"] = len(dead)
        # a removed register's output must not feed live logic
        for inst in self.registers_removed:
            qn = layout.insts[inst].get("QN")
            live = [item for item in loads.get(qn, ()) if item[1] != "SI" and item[0] not in removed]
            if live:
                self.faults.append("removed register %s still feeds %s" % (inst, live[:3]))

    # output

    def write(self, path):
        # renamed registers go by a free name until every other edit is done
        layout_clocks = self.clocks["layout"]
        renames = [(layout_clocks.registers[register_name(old)], new) for old, new in self.renames]
        free = {old: "%s_renamed_%d" % (self.tag, index) for index, (old, new) in enumerate(renames)}

        def ref(name):
            return brace(free.get(name, name))

        def names(items):
            return brace(" ".join(ref(item) for item in items))

        out = ["# registers that the revision names otherwise take a free name first"]
        for old, new in renames:
            out.append("eco_rename %s %s" % (brace(old), ref(old)))
        out.append("")
        out.append("# new nets")
        for net in self.new_nets:
            out.append("eco_net %s" % brace(net))
        out.append("")
        out.append("# copied logic")
        for name, master, pins in self.new_cells:
            out.append("eco_cell %s %s %s" % (brace(name), master, pin_list(pins)))
        out.append("")
        out.append("# new registers: name, scan cell, data, output, siblings in the tree")
        for name, master, data, qn, siblings in self.new_registers:
            out.append("eco_register %s %s %s %s %s" % (brace(name), master, brace(data), brace(qn), names(siblings)))
        out.append("")
        out.append("# changed inputs of registers, macros and outputs")
        for inst, pin, net in self.connects:
            out.append("eco_connect %s %s %s" % (ref(inst), pin, brace(net)))
        for port, net in self.port_connects:
            out.append("eco_connect_port %s %s" % (brace(port), brace(net)))
        out.append("")
        out.append("# registers behind another clock gate: name, siblings in the tree")
        for item in self.lines:
            if item[0] == "reclock":
                out.append("eco_reclock %s %s" % (ref(item[1]), names(item[2])))
        out.append("")
        out.append("# removed registers, clock gates left without registers and their buffers,")
        out.append("# then the logic that nothing reads any more")
        for inst in self.registers_removed:
            out.append("eco_remove_register %s" % ref(inst))
        for inst in self.gates_removed + self.dead:
            out.append("eco_remove %s" % ref(inst))
        out.append("")
        out.append("# the revision's names")
        for old, new in renames:
            out.append("eco_rename %s %s" % (ref(old), brace(new)))
        with open(path, "w") as handle:
            handle.write("\n".join(out) + "\n")

    def write_report(self, path):
        lines = []
        lines.append("endpoints %d" % self.counts["endpoints"])
        lines.append("unchanged by structure %d" % self.counts["same structure"])
        lines.append("unchanged by signature and leaves %d" % self.counts["same function"])
        lines.append("unchanged by proof %d" % self.counts["same function, proved"])
        lines.append("registers paired by function %d" % self.counts["registers paired by function"])
        lines.append("changed %d" % len(self.changed))
        lines.append("added %d" % len(self.added))
        lines.append("removed %d" % len(self.removed))
        lines.append("reclocked %d" % len(self.reclocked))
        lines.append("new registers %d" % len(self.new_registers))
        lines.append("clock gates with a new enable %d" % len(self.gate_rewired))
        lines.append("cells copied %d" % self.counts["cells copied"])
        lines.append("nets reused %d" % self.counts["nets reused"])
        lines.append("layout nets proved to carry a copied net %d" % self.counts["nets proved"])
        lines.append("nets reused through an inverter %d" % self.counts["nets reused through an inverter"])
        lines.append("clock gates removed %d" % len(self.dead_gates))
        lines.append("cells removed %d" % (len(self.dead) + len(self.registers_removed) + len(self.gates_removed)))
        lines.append("faults %d" % len(self.faults))
        for title, keys in (("changed", self.changed), ("added", self.added), ("removed", self.removed)):
            for key in keys:
                lines.append("%s %s" % (title, " ".join(key)))
        for register in self.reclocked:
            lines.append("reclocked %s" % register)
        for fault in self.faults:
            lines.append("fault %s" % fault)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(line for line in lines if not line.startswith(("changed ", "added ", "removed ", "reclocked "))
                        or line.split()[1].isdigit()))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def quiet(value):
    ones = bin(value).count("1")
    return min(ones, WIDTH - ones)


def brace(text):
    return "{%s}" % text


def pin_list(pins):
    return "{%s}" % " ".join("%s %s" % (pin, brace(net)) for pin, net in pins.items())


if __name__ == "__main__":
    main()
