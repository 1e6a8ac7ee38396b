#!/usr/bin/env python3

import argparse
import json
import random
import re
import subprocess
import sys

ANONYMOUS = re.compile(r"^_\d+_$|\$")


def is_flop(cell_type):
    return re.match(r"sg13g2_s?dfr", cell_type) is not None


def is_buffer(cell_type):
    return re.match(r"sg13g2_(buf|dlygate)", cell_type) is not None


def register_name(cell_name):
    return cell_name.split("$")[0]


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# NETLIST
# Yosys reads the mapped netlist with the kit's cells as black boxes and writes the top as JSON.
# Kept modules (decoders, controller copies, voters) stay instances, so their outputs are leaves.
def read_netlist(verilog, liberty, yosys, scratch):
    script = "".join(f"read_liberty -lib {path}; " for path in liberty)
    script += f"read_verilog {verilog}; hierarchy -top foix_elx; write_json {scratch}"
    subprocess.run([yosys, "-q", "-p", script], check=True)
    with open(scratch) as handle:
        design = json.load(handle)
    return Netlist(design["modules"]["foix_elx"])


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.names = {}
        for name, entry in module["netnames"].items():
            bits = entry["bits"]
            offset = entry.get("offset", 0)
            upto = entry.get("upto", 0)
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if len(bits) == 1 and "offset" not in entry:
                    full = name
                else:
                    full = f"{name}[{(offset + len(bits) - 1 - index) if upto else offset + index}]"
                self.names.setdefault(bit, []).append(full)
        self.ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                full = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.ports[bit] = (port["direction"], full)
        self.driver = {}
        self.registers = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if not isinstance(bit, str):
                        self.driver[bit] = (name, pin, index)
            if is_flop(cell["type"]):
                self.registers[register_name(name)] = name

    def bits_named(self, name):
        if not hasattr(self, "by_name"):
            self.by_name = {full: bit for bit, names in self.names.items() for full in names}
        return [self.by_name[name]] if name in self.by_name else []

    def public_names(self, bit):
        return [name for name in self.names.get(bit, []) if not ANONYMOUS.search(name)]

    def inputs(self, cell_name):
        cell = self.cells[cell_name]
        return [(pin, cell["connections"][pin][0]) for pin in sorted(cell["connections"])
                if cell["port_directions"].get(pin) == "input"]


# STRUCTURE
# Both netlists share one table of structures, so equal numbers mean equal logic from equal leaves.
class Shapes:
    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, netlist, bit, memo):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            if isinstance(top, str):
                memo[top] = self.intern(("const", top))
                continue
            if top not in netlist.driver:
                memo[top] = self.intern(("port", netlist.ports.get(top, ("?", f"floating{top}"))[1]))
                continue
            name, pin, index = netlist.driver[top]
            cell = netlist.cells[name]
            if is_flop(cell["type"]):
                memo[top] = self.intern(("register", register_name(name), pin))
                continue
            if not is_logic(cell["type"], pin):
                memo[top] = self.intern(("instance", name, pin, index))
                continue
            pending = [bit_in for _, bit_in in netlist.inputs(name) if bit_in not in memo]
            if pending:
                stack.extend(pending)
                continue
            if is_buffer(cell["type"]):
                memo[top] = memo[netlist.inputs(name)[0][1]]
                continue
            children = {pin_in: memo[bit_in] for pin_in, bit_in in netlist.inputs(name)}
            for group in LIBRARY[cell["type"]][2]:
                for pin_in, shape in zip(group, sorted(children[member] for member in group)):
                    children[pin_in] = shape
            memo[top] = self.intern((cell["type"], pin, tuple(sorted(children.items()))))
        return memo[bit]


# SIMULATION
# Equal leaves get equal random patterns in both netlists. Logic that ABC built differently is
# taken as unchanged where every pattern agrees.
PATTERNS = 1 << 14


class Patterns:
    def __init__(self):
        self.mask = (1 << PATTERNS) - 1

    def leaf(self, key):
        return random.Random(repr(key)).getrandbits(PATTERNS)

    def of(self, netlist, bit, memo):
        return self.evaluate(netlist, bit, memo, self.leaf, self.mask)

    # Every leaf of the cone, by key, or None beyond limit leaves. Preset bits are leaves.
    @staticmethod
    def support(netlist, bit, limit, preset):
        found = {}
        seen = set()
        stack = [bit]
        while stack:
            top = stack.pop()
            if top in seen or isinstance(top, str):
                continue
            seen.add(top)
            key = leaf_key(netlist, top, preset)
            if key is not None:
                found[key] = True
                if len(found) > limit:
                    return None
                continue
            name = netlist.driver[top][0]
            stack.extend(bit_in for _, bit_in in netlist.inputs(name))
        return set(found)

    def evaluate(self, netlist, bit, memo, leaf, mask, preset=None):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            if isinstance(top, str):
                memo[top] = mask if top == "1" else 0
                continue
            key = leaf_key(netlist, top, preset or {})
            if key is not None:
                memo[top] = leaf(key)
                continue
            name, pin, index = netlist.driver[top]
            cell = netlist.cells[name]
            pending = [bit_in for _, bit_in in netlist.inputs(name) if bit_in not in memo]
            if pending:
                stack.extend(pending)
                continue
            values = {pin_in: memo[bit_in] for pin_in, bit_in in netlist.inputs(name)}
            memo[top] = evaluate(cell["type"], pin, values, mask)
        return memo[bit]


def leaf_key(netlist, bit, preset):
    if bit in preset:
        return preset[bit]
    if bit not in netlist.driver:
        return ("port", netlist.ports.get(bit, ("?", f"floating{bit}"))[1])
    name, pin, index = netlist.driver[bit]
    cell_type = netlist.cells[name]["type"]
    if is_flop(cell_type):
        return ("register", register_name(name), pin)
    if not is_logic(cell_type, pin):
        return ("instance", name, pin, index)
    return None


# Exact comparison of two cones over at most limit common leaves, by every input pattern.
def exhaustive_equal(first, first_bit, second, second_bit, preset, limit=18):
    leaves = Patterns.support(first, first_bit, limit, {})
    if leaves is None or leaves != Patterns.support(second, second_bit, limit, preset):
        return False
    order = sorted(leaves, key=repr)
    rows = 1 << len(order)
    mask = (1 << rows) - 1
    columns = {}
    for index, key in enumerate(order):
        block = (1 << (1 << index)) - 1
        pattern = block << (1 << index)
        column = 0
        for start in range(0, rows, 2 << index):
            column |= pattern << start
        columns[key] = column & mask
    tool = Patterns()
    return tool.evaluate(first, first_bit, {}, columns.__getitem__, mask) == \
        tool.evaluate(second, second_bit, {}, columns.__getitem__, mask, preset)


LIBRARY = {}


# CELL FUNCTIONS
# Each output's Liberty function becomes a Python expression over integers, one bit per pattern.
# Inputs that can swap without changing any output are sorted, as ABC assigns them freely.
def blocks(text, keyword):
    for match in re.finditer(r"\b%s\s*\(\s*\"?(\w+)\"?\s*\)\s*\{" % keyword, text):
        depth, position = 1, match.end()
        while depth:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if opening != -1 and opening < closing:
                depth, position = depth + 1, opening + 1
            else:
                depth, position = depth - 1, closing + 1
        yield match.group(1), text[match.end():position - 1]


def read_library(paths):
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for cell, body in blocks(text, "cell"):
            functions = {}
            inputs = []
            for pin, pin_body in blocks(body, "pin"):
                outer = re.sub(r"\{[^{}]*\}", "", pin_body)
                while "{" in outer:
                    outer = re.sub(r"\{[^{}]*\}", "", outer)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", outer)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", outer)
                if direction and direction.group(1) == "input":
                    inputs.append(pin)
                elif function:
                    functions[pin] = expression(function.group(1))
            LIBRARY[cell] = (sorted(inputs), functions, symmetric_groups(sorted(inputs), functions))


def expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b0\b", " ZERO ", text)
    text = re.sub(r"\b1\b", " ONE ", text)
    text = re.sub(r"\)\s*\(", ") & (", text)
    return compile(text.strip(), function, "eval")


def is_logic(cell_type, pin):
    if cell_type not in LIBRARY or pin not in LIBRARY[cell_type][1]:
        return False
    return not re.search(r"\bI?QN?\b|int_|IQ", LIBRARY[cell_type][1][pin].co_filename)


def evaluate(cell_type, pin, values, mask):
    inputs, functions, _ = LIBRARY[cell_type]
    scope = dict(values)
    scope["ZERO"], scope["ONE"] = 0, mask
    return eval(functions[pin], {}, scope) & mask


def symmetric_groups(inputs, functions):
    if not functions or len(inputs) > 6 or any(name in ("IQ", "IQN") for name in functions):
        return []
    try:
        patterns = 1 << len(inputs)
        mask = (1 << patterns) - 1
        columns = {}
        for index, name in enumerate(inputs):
            columns[name] = sum(1 << row for row in range(patterns) if row >> index & 1)

        def table(order):
            scope = dict(zip(order, [columns[name] for name in inputs]))
            scope["ZERO"], scope["ONE"] = 0, mask
            return tuple(eval(code, {}, scope) & mask for code in functions.values())
        reference = table(inputs)
    except Exception:
        return []
    groups = []
    for name in inputs:
        for group in groups:
            order = [name if other == group[0] else group[0] if other == name else other for other in inputs]
            if table(order) == reference:
                group.append(name)
                break
        else:
            groups.append([name])
    return [group for group in groups if len(group) > 1]


# DELAY REMAPPING
# The flow's synthesis maps the whole design for area, and the classification of each decoder's
# syndrome came out 8 to 10 gates deep: decoder 7's took 2.39 ns from its syndrome bit to the
# class register with 12 fF on every net at the slow corner (OpenSTA on the synthesized netlist),
# where the mapping below is five gates deep and took 1.85 ns from inputs driven by buf_1 (run 047). Registers whose D cones read the same leaves, at most --remap-leaves of them, are
# mapped again together: the cones' truth tables over those leaves go to Yosys and ABC with the
# slow corner's Liberty, and the mapped gates replace the copied ones where they are fewer levels
# deep. The leaves are the cut points of the copy itself, so the remapped logic computes the same
# function of the same nets, which sign-off's equivalence check proves.
# Of the scripts tried on decoder 7's classification (12 fF on each net, slow corner), yosys's
# default ABC script gave 40 gates and 1.98 ns, this one 44 gates and 1.85 ns.
ABC_DELAY_SCRIPT = """strash
&get -n
&syn2
&synch2
&dch -f
&nf -D 1
&put
"""


def gate_levels(netlist, bit, leaves, memo):
    stack = [bit]
    while stack:
        top = stack[-1]
        if top in memo:
            stack.pop()
            continue
        if isinstance(top, str) or top in leaves or top not in netlist.driver:
            memo[top] = 0
            stack.pop()
            continue
        name = netlist.driver[top][0]
        inputs = [b for _, b in netlist.inputs(name)]
        pending = [b for b in inputs if b not in memo]
        if pending:
            stack.extend(pending)
            continue
        own = 0 if is_buffer(netlist.cells[name]["type"]) else 1
        memo[top] = own + max((memo[b] for b in inputs), default=0)
        stack.pop()
    return memo[bit]


def remap_cones(args, new, targets, cut, net_of, gates, order, extra_cells):
    cut_memo = {}

    def leaf_of(bit):
        if bit not in cut_memo:
            cut_memo[bit] = cut(bit)
        return cut_memo[bit]

    def cone_leaves(bit):
        leaves = {}
        seen = set()
        stack = [bit]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            if isinstance(top, str):
                return None
            leaf = leaf_of(top)
            if leaf is not None:
                leaves[top] = leaf
                if len(leaves) > args.remap_leaves:
                    return None
                continue
            stack.extend(b for _, b in new.inputs(new.driver[top][0]))
        return leaves

    groups = {}
    for register in targets:
        d_bit = new.cells[new.registers[register]]["connections"]["D"][0]
        if isinstance(d_bit, str) or leaf_of(d_bit) is not None:
            continue
        leaves = cone_leaves(d_bit)
        if leaves:
            groups.setdefault(tuple(sorted(leaves)), []).append((register, d_bit))
    liberty = next(path for path in args.liberty if "stdcell" in path)
    for index, (leaf_bits, members) in enumerate(sorted(groups.items(), key=lambda item: item[1][0][0])):
        rows = 1 << len(leaf_bits)
        mask = (1 << rows) - 1
        columns = {}
        for position, bit in enumerate(leaf_bits):
            columns[("remap", position)] = sum(1 << row for row in range(rows) if row >> position & 1)
        preset = {bit: ("remap", position) for position, bit in enumerate(leaf_bits)}
        memo = {}
        tables = [Patterns().evaluate(new, d_bit, memo, columns.__getitem__, mask, preset) for _, d_bit in members]
        if any(table in (0, mask) for table in tables):
            continue
        flow_levels = max(gate_levels(new, d_bit, set(leaf_bits), {}) for _, d_bit in members)
        if flow_levels < args.remap_levels:
            continue
        # The cones go to ABC as the synthesized gates themselves, with the kit's cell functions:
        # a sum of minterms over the leaves mapped one decoder's classification into 79 gates
        # seven deep (2.40 ns with 12 fF on each net), where ABC finds the shared terms from the
        # gates' structure.
        cone_cells = []
        seen = set(leaf_bits)
        stack = [d_bit for _, d_bit in members]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            name = new.driver[top][0]
            if name not in cone_cells:
                cone_cells.append(name)
            stack.extend(b for _, b in new.inputs(name))
        def wire(bit):
            if bit in preset:
                return f"l[{preset[bit][1]}]"
            return f"w{bit}"
        width = len(leaf_bits)
        lines = [f"module remap(input [{width - 1}:0] l, output [{len(members) - 1}:0] o);"]
        wires = {bit for name in cone_cells for bits in new.cells[name]["connections"].values()
                 for bit in bits if not isinstance(bit, str) and bit not in preset}
        lines += [f"  wire w{bit};" for bit in sorted(wires)]
        for number, name in enumerate(cone_cells):
            cell = new.cells[name]
            pins = ", ".join(f".{pin}({wire(bits[0])})" for pin, bits in sorted(cell["connections"].items()))
            lines.append(f"  {cell['type']} g{number} ({pins});")
        for out, (_, d_bit) in enumerate(members):
            lines.append(f"  assign o[{out}] = {wire(d_bit)};")
        lines.append("endmodule")
        source = f"{args.scratch}_remap{index}.v"
        mapped = f"{args.scratch}_remap{index}.json"
        with open(source, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        dont_use = "".join(f" -dont_use {cell}" for cell in args.dont_use)
        script = f"{args.scratch}_remap.abc"
        with open(script, "w") as handle:
            handle.write(ABC_DELAY_SCRIPT)
        subprocess.run([args.yosys, "-q", "-p",
                        f"read_liberty -ignore_miss_func {liberty}; read_verilog {source}; "
                        f"synth -top remap -flatten; hierarchy -top remap; delete t:$scopeinfo; "
                        f"read_liberty -lib {liberty}; abc -liberty {liberty}{dont_use} -script {script}; "
                        f"opt_clean; write_json {mapped}"], check=True)
        with open(mapped) as handle:
            module = json.load(handle)["modules"]["remap"]
        inputs = dict(zip(module["ports"]["l"]["bits"], leaf_bits))
        outputs = module["ports"]["o"]["bits"]
        cells = module["cells"]
        driver = {}
        for name, cell in cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    driver[bits[0]] = name
        if any(isinstance(bit, str) for cell in cells.values() for bits in cell["connections"].values()
               for bit in bits) or any(isinstance(bit, str) for bit in outputs):
            print(f"eco_cones: remap of {members[0][0]} gives constants, kept as synthesized")
            continue
        # The mapped gates must give every output's truth table over the leaves again.
        values = {bit: columns[preset[leaf_bit]] for bit, leaf_bit in inputs.items()}
        pending = list(cells)
        while pending:
            waiting = []
            for name in pending:
                cell = cells[name]
                ins = {pin: bits[0] for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "input"}
                if any(bit not in values for bit in ins.values()):
                    waiting.append(name)
                    continue
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "output":
                        values[bits[0]] = evaluate(cell["type"], pin, {p: values[b] for p, b in ins.items()}, mask)
            if len(waiting) == len(pending):
                sys.exit(f"eco_cones: the delay mapping of {members[0][0]} has a loop or an undriven net")
            pending = waiting
        if [values.get(bit) for bit in outputs] != tables:
            sys.exit(f"eco_cones: the delay mapping of {members[0][0]} differs from its cone")
        levels = {}

        def level(bit):
            if bit in inputs or bit not in driver:
                return 0
            if bit not in levels:
                cell = cells[driver[bit]]
                levels[bit] = 1 + max(level(b[0]) for pin, b in cell["connections"].items()
                                      if cell["port_directions"][pin] == "input")
            return levels[bit]
        mapped_levels = max(level(bit) for bit in outputs)
        names = ", ".join(register for register, _ in members)
        if mapped_levels >= flow_levels:
            print(f"eco_cones: {names}: {len(leaf_bits)} leaves, {flow_levels} levels as synthesized, "
                  f"{mapped_levels} mapped for delay, kept as synthesized")
            continue
        for bit, leaf_bit in inputs.items():
            net_of[("remap", index, bit)] = leaf_of(leaf_bit)
        for name, cell in cells.items():
            key = f"remap{index}:{name}"
            connections = {}
            for pin, bits in cell["connections"].items():
                ref = ("remap", index, bits[0])
                if ref not in net_of:
                    net_of[ref] = ("new", f"eco2_net_{len(net_of)}")
                connections[pin] = [ref]
            extra_cells[key] = {"type": cell["type"], "connections": connections,
                                "port_directions": cell["port_directions"]}
            gates[key] = f"eco2_{len(gates)}"
            order.append(key)
        for (register, d_bit), bit in zip(members, outputs):
            ref = ("remap", index, bit)
            if ref not in net_of:
                net_of[ref] = ("new", f"eco2_net_{len(net_of)}")
            net_of[d_bit] = net_of[ref]
        print(f"eco_cones: {names}: {len(leaf_bits)} leaves, {flow_levels} levels as synthesized, "
              f"{mapped_levels} mapped for delay in {len(cells)} gates; leaves "
              + " ".join(leaf_of(bit)[1] for bit in leaf_bits))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--old", required=True, help="synthesis of the RTL in the database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--database", required=True, help="netlist of the database")
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--remap-leaves", type=int, default=0,
                        help="map cones of at most this many leaves again for delay (0: never)")
    parser.add_argument("--remap-levels", type=int, default=6,
                        help="map again only cones at least this many gates deep as synthesized")
    parser.add_argument("--dont-use", nargs="*", default=[], help="cells that the remapping leaves out")
    args = parser.parse_args()

    read_library(args.liberty)
    new = read_netlist(args.new, args.liberty, args.yosys, args.scratch + "_new.json")
    old = read_netlist(args.old, args.liberty, args.yosys, args.scratch + "_old.json")
    database = read_netlist(args.database, args.liberty, args.yosys, args.scratch + "_database.json")
    db_nets = {db_name(name) for names in database.names.values() for name in names}
    db_registers = {register: db_name(name) for register, name in database.registers.items()}

    shapes = Shapes()
    new_memo, old_memo = {}, {}
    patterns = Patterns()
    new_values, old_values = {}, {}
    restructured = []

    # Two cones are the same when their shapes are, or when they read the same leaves and agree on
    # every input pattern where they read at most 18 leaves, and on every random pattern beyond.
    # Random patterns alone took four registers of the mended second-revision patch as unchanged
    # (u_cfg.reset_seen, u_cfg.state[6], u_cfg.answer_length[0], u_ctrl.disagreement, run 045):
    # each new cone also read new registers (u_cfg.held, the taken flag's synchronizer) under
    # conditions of 12 or more leaves that no pattern of 16,384 met, so the layout kept the old
    # logic and the gate-level bench stalled. A cone that reads a leaf the other does not is
    # therefore changed.
    def same(new_bit, old_bit):
        if shapes.of(new, new_bit, new_memo) == shapes.of(old, old_bit, old_memo):
            return True
        new_leaves = Patterns.support(new, new_bit, 1 << 20, {})
        if new_leaves != Patterns.support(old, old_bit, 1 << 20, {}):
            return False
        if len(new_leaves) <= 18:
            return exhaustive_equal(new, new_bit, old, old_bit, {})
        return patterns.of(new, new_bit, new_values) == patterns.of(old, old_bit, old_values)

    # CHANGED AND NEW REGISTERS
    targets = []
    new_registers = []
    for register, cell_name in sorted(new.registers.items()):
        cell = new.cells[cell_name]
        if register not in old.registers:
            if register in db_registers:
                sys.exit(f"eco_cones: {register} is new in synthesis but already in the database")
            new_registers.append(register)
            targets.append(register)
            continue
        if register not in db_registers:
            sys.exit(f"eco_cones: register {register} of both syntheses is not in the database")
        old_cell = old.cells[old.registers[register]]
        for pin in sorted(cell["connections"]):
            if cell["port_directions"].get(pin) != "input" or pin == "CLK":
                continue
            now = cell["connections"][pin][0]
            before = old_cell["connections"][pin][0]
            if shapes.of(new, now, new_memo) != shapes.of(old, before, old_memo) and same(now, before):
                restructured.append(f"{register}/{pin}")
            elif not same(now, before):
                if pin != "D":
                    sys.exit(f"eco_cones: pin {pin} of {register} changed; only D is patched")
                targets.append(register)
    removed = sorted(set(old.registers) - set(new.registers))
    if removed:
        sys.exit(f"eco_cones: registers removed by the patch: {removed[:10]}")
    for bit, (direction, name) in new.ports.items():
        if direction == "output":
            old_bit = next((b for b, (d, n) in old.ports.items() if n == name), None)
            if old_bit is None or not same(bit, old_bit):
                sys.exit(f"eco_cones: output {name} changed; only registers are patched")

    # CUT POINTS
    # A cone stops at a register, a port, a kept instance's output, or a named net that the
    # database holds and whose logic is the same in both syntheses.
    old_by_name = {}
    for bit, names in old.names.items():
        for name in names:
            old_by_name[name] = bit

    # LOGIC ALREADY IN THE DATABASE
    # The database is simulated with the same leaves. A kept instance's output is its net by name.
    database_preset = {}
    for bit, (name, pin, index) in new.driver.items():
        if new.cells[name]["type"] in LIBRARY:
            continue
        for public in new.public_names(bit):
            for db_bit in database.bits_named(public):
                database_preset[db_bit] = ("instance", name, pin, index)
    database_values = {}
    loads = {}
    for name, cell in database.cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                for bit in bits:
                    loads[bit] = loads.get(bit, 0) + 1
    existing = {}
    for bit, (name, pin, index) in database.driver.items():
        cell_type = database.cells[name]["type"]
        if not is_logic(cell_type, pin) or cell_type.startswith("sg13g2_tie"):
            continue
        value = patterns.evaluate(database, bit, database_values, patterns.leaf, patterns.mask, database_preset)
        if 64 <= bin(value).count("1") <= PATTERNS - 64:
            existing.setdefault(value, []).append((loads.get(bit, 0), db_name(database.names[bit][0]), bit))

    def cut(bit):
        if isinstance(bit, str):
            return None
        if bit not in new.driver:
            direction, name = new.ports[bit]
            return ("net", db_name(name))
        name, pin, index = new.driver[bit]
        cell = new.cells[name]
        if is_flop(cell["type"]):
            register = register_name(name)
            if register in new_registers:
                return ("new_q", db_name(name))
            return ("q", db_registers[register])
        for public in new.public_names(bit):
            if db_name(public) in db_nets and public in old_by_name and \
                    (shapes.of(new, bit, new_memo) == shapes.of(old, old_by_name[public], old_memo) or
                     exhaustive_equal(new, bit, old, old_by_name[public], {})):
                return ("net", db_name(public))
        # Random patterns find the candidates, and only an exhaustive comparison over the same
        # leaves accepts one: a difference under rare inputs (an address compare) slips through
        # any number of random patterns.
        value = patterns.of(new, bit, new_values)
        for load_count, candidate, db_bit in sorted(existing.get(value, [])):
            if exhaustive_equal(new, bit, database, db_bit, database_preset):
                return ("net", candidate)
        if not is_logic(cell["type"], pin):
            sys.exit(f"eco_cones: output {pin} of kept instance {name} has no net in the database")
        return None

    gates = {}
    order = []
    net_of = {}

    def copy_cone(bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in net_of:
                stack.pop()
                continue
            if isinstance(top, str):
                sys.exit("eco_cones: a constant reaches a register pin directly")
            leaf = cut(top)
            if leaf is not None:
                net_of[top] = leaf
                stack.pop()
                continue
            name, pin, index = new.driver[top]
            pending = [b for _, b in new.inputs(name) if b not in net_of and not isinstance(b, str)]
            if pending:
                stack.extend(pending)
                continue
            if is_buffer(new.cells[name]["type"]):
                net_of[top] = net_of[new.inputs(name)[0][1]]
                stack.pop()
                continue
            net_of[top] = ("new", f"eco2_net_{len(net_of)}")
            if name not in gates:
                gates[name] = f"eco2_{len(gates)}"
                order.append(name)
            stack.pop()

    extra_cells = {}
    if args.remap_leaves:
        remap_cones(args, new, targets, cut, net_of, gates, order, extra_cells)

    for register in targets:
        copy_cone(new.cells[new.registers[register]]["connections"]["D"][0])

    # A new register with an asynchronous reset keeps it. The others get a tie in the layout.
    resets = {}
    for register in new_registers:
        bit = new.cells[new.registers[register]]["connections"].get("RESET_B", ["1"])[0]
        driver = None if isinstance(bit, str) else new.cells[new.driver[bit][0]]["type"]
        if bit == "1" or (driver or "").startswith("sg13g2_tiehi"):
            continue
        if isinstance(bit, str) or driver.startswith("sg13g2_tielo"):
            sys.exit(f"eco_cones: new register {register} is held in reset")
        copy_cone(bit)
        resets[register] = bit

    # The outputs of gates with several outputs all get nets.
    for name in order:
        cell = extra_cells.get(name) or new.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output" and bits[0] not in net_of:
                net_of[bits[0]] = ("new", f"eco2_net_{len(net_of)}")

    def reference(bit):
        if isinstance(bit, str):
            sys.exit("eco_cones: a copied gate has a constant input")
        kind, name = net_of[bit]
        return f"{kind} {{{name}}}"

    # PATCH
    with open(args.out, "w") as out:
        for register in new_registers:
            cell_name = new.registers[register]
            cell = new.cells[cell_name]
            clock = new.names.get(cell["connections"]["CLK"][0], ["?"])[0]
            q_bit = cell["connections"]["Q"][0]
            # A register that synthesis of the database merged with an equal one left its name on
            # that register's output net (u_cfg.answer_length[3] on answer_readback).
            names = sorted(new.public_names(q_bit), key=lambda name: not name.startswith(register.split(".")[0]))
            names = [name for name in names if db_name(name) not in db_nets]
            q_name = names[0] if names else f"{register}_q"
            reset = reference(resets[register]) if register in resets else ""
            out.write(f"eco2_register {{{db_name(cell_name)}}} {cell['type']} {{{clock}}} {{{db_name(q_name)}}} {{{reset}}}\n")
        for name in order:
            cell = extra_cells.get(name) or new.cells[name]
            pins = " ".join(f"{pin} {{{reference(bits[0])}}}" for pin, bits in sorted(cell["connections"].items()))
            out.write(f"eco2_gate {gates[name]} {cell['type']} {{{pins}}}\n")
        for register in targets:
            cell = new.cells[new.registers[register]]
            target = ("new_q", register) if register in new_registers else ("register", db_registers[register])
            out.write(f"eco2_data {{{target[0]} {{{db_name(new.registers[register]) if register in new_registers else target[1]}}}}} "
                      f"{{{reference(cell['connections']['D'][0])}}}\n")

    print(f"eco_cones: {len(restructured)} register pins built differently with the same logic")
    changed = [register for register in targets if register not in new_registers]
    print(f"eco_cones: {len(new_registers)} new registers ({len(resets)} with an asynchronous reset), {len(changed)} changed registers, {len(order)} gates")
    for register in changed:
        print(f"eco_cones: changed {register}")
    for register in new_registers:
        print(f"eco_cones: new {register}")


if __name__ == "__main__":
    main()
