#!/usr/bin/env python3
"""Functional patch of a placed database from a resynthesized netlist.

Registers, macros and ports cut every netlist into combinational cones. A cone
root (a register or macro input, an output port) is changed when its cone in the
new synthesized netlist differs from the one in the old. Structural hashing
proves equal cones equal, random simulation proves changed ones changed, and
yosys-abc decides the rest. The changed roots' new cones are copied into the
database down to nets that already exist there with the same function, and the
database's gates that then drive nothing are removed.
"""

import argparse
import copy
import fnmatch
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

# Structural hashing uses Python's hash(), and sets iterate in hash order,
# which Python seeds at random in each process: the choice of nets to reuse
# then changes from run to run. The script starts itself again with a fixed
# seed, so that a run repeats exactly.
if os.environ.get("PYTHONHASHSEED") != "0":
    os.execve(sys.executable, [sys.executable, *sys.argv], {**os.environ, "PYTHONHASHSEED": "0"})

WIDTH = 4096
MASK = (1 << WIDTH) - 1
NEW_PREFIX = "eco_swfence"
INVERTER = "INVx1_ASAP7_75t_R"
AND_GATE = "AND2x2_ASAP7_75t_R"
OR_GATE = "OR2x2_ASAP7_75t_R"


def fail(message):
    sys.exit(f"eco_patch.py: {message}")


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.sequential = False
        self.directions = {}
        self.functions = {}
        self.clocks = set()


def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
            if match and cell is None:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                cell_depth = depth + 1
            elif cell is not None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
                if match and pin is None and depth == cell_depth:
                    pin = match.group(2)
                    pin_depth = depth + 1
                elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped) or \
                        stripped.startswith("clock_gating_integrated_cell"):
                    cell.sequential = True
                elif pin is not None and depth == pin_depth:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        cell.directions[pin] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        cell.functions[pin] = match.group(1)
                    if re.match(r"clock\s*:\s*true", stripped):
                        cell.clocks.add(pin)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth < pin_depth:
                pin = None
            if cell is not None and depth < cell_depth:
                cell = None
    return cells


def compile_function(text):
    """Liberty function to (inputs, evaluator on integers of WIDTH bits)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0
    inputs = []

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
            node = disjunction()
            if take() != ")":
                raise ValueError(text)
            return postfix(node)
        if token in ("0", "1"):
            return postfix(("const", int(token)))
        if not re.match(r"[A-Za-z_]", token):
            raise ValueError(text)
        if token not in inputs:
            inputs.append(token)
        return postfix(("in", token))

    def postfix(node):
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(text)

    def evaluate(node, values):
        kind = node[0]
        if kind == "in":
            return values[node[1]]
        if kind == "const":
            return MASK if node[1] else 0
        if kind == "not":
            return MASK ^ evaluate(node[1], values)
        left = evaluate(node[1], values)
        right = evaluate(node[2], values)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return inputs, lambda values: evaluate(tree, values)


# Netlists

def clean(name):
    return name.replace("\\", "")


def register_name(name):
    """A register's name without the cell type that Yosys appends."""
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", clean(name))


class Netlist:
    """Connectivity from eco_netlist.tcl, with every cone's hash and signature."""

    def __init__(self, path, cells, hold):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.ports = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.cells = cells
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I":
                    self.masters[fields[1]] = fields[2]
                elif fields[0] == "P":
                    self.pins[fields[1]][fields[2]] = fields[3]
                elif fields[0] == "B":
                    self.ports[fields[1]] = (fields[2], fields[3])
                else:
                    fail(f"unparsed line in {path}: {line.strip()}")
        self.physical = set()
        for inst, master in self.masters.items():
            if master not in cells:
                if self.pins.get(inst):
                    fail(f"{path}: {inst} is a {master}, which no Liberty file describes")
                self.physical.add(inst)
        for name, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("port", name)
            else:
                self.loads[net].append(("port", name))
        for inst, pins in self.pins.items():
            cell = cells[self.masters[inst]]
            for pin, net in pins.items():
                direction = cell.directions.get(pin) or cell.directions.get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    fail(f"{path}: pin {pin} of {self.masters[inst]} has no direction")
                if direction == "output":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.hold = hold
        self.hashes = {}
        self.signatures = {}
        self.alias = {}
        self.inserted = []

    def name_gates(self, names=None):
        """Clock gates that synthesis inserts have numbered names, which differ between syntheses: name each by
        what it clocks."""
        gates = [inst for inst, master in self.masters.items()
                 if master.startswith("ICG") and re.match(r"^_\d+_$", inst)]
        if names is not None:
            self.alias.update({inst: names[inst] for inst in gates if inst in names})
            return

        def alias(inst, trail=()):
            if inst in self.alias:
                return self.alias[inst]
            if inst in trail:
                fail(f"clock gates in a loop at {inst}")
            clocked = sorted(alias(load, trail + (inst,)) if load in gates else register_name(load)
                             for load, _ in self.loads[self.pins[inst]["GCLK"]] if load != "port")
            digest = hashlib.sha1("\n".join(clocked).encode()).hexdigest()[:16]
            self.alias[inst] = f"gate:{digest}"
            return self.alias[inst]

        for inst in gates:
            alias(inst)

    def gate_function(self, inst):
        """A clock gate's enable and clock, comparable across syntheses."""
        self.compute([self.pins[inst]["ENA"]])
        source = self.driver.get(self.pins[inst]["CLK"])
        clock = "none" if source is None else source[1] if source[0] == "port" else self.register(source[0])
        return (self.signatures[self.pins[inst]["ENA"]], clock)

    def clock_source(self, inst):
        """The clock gate or port that drives a register's clock pin, by its name across syntheses."""
        cell = self.cells[self.masters[inst]]
        net = next((net for pin, net in self.pins[inst].items() if pin in cell.clocks), None)
        source = self.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return ("port", source[1])
        return (self.register(source[0]), source[1])

    def is_cut(self, inst):
        if self.masters[inst].startswith("TIE"):
            return False
        cell = self.cells[self.masters[inst]]
        return cell.sequential or not cell.functions

    def register(self, inst):
        return self.alias.get(inst) or register_name(inst)

    def cut_key(self, inst, pin):
        return ("cut", self.register(inst), pin)

    def roots(self):
        """Cone roots: inputs of registers and macros except clocks and scan, and output ports."""
        found = {}
        for inst, pins in self.pins.items():
            if inst in self.physical or not self.is_cut(inst):
                continue
            cell = self.cells[self.masters[inst]]
            for pin, net in pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                direction = cell.directions.get(pin) or cell.directions.get(base)
                if direction != "input" or base in cell.clocks or pin in ("SE", "SI"):
                    continue
                found[("root", self.register(inst), pin)] = net
        for name, (direction, net) in self.ports.items():
            if direction == "OUTPUT" and not any(fnmatch.fnmatchcase(name, pattern) for pattern in self.inserted):
                found[("root", "port", name)] = net
        return found

    def walk(self, net, leaf, combine, table):
        """Post-order over a cone with an explicit stack, memoized in table."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in table:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None or source[0] == "port" or self.is_cut(source[0]):
                table[current] = leaf(current, source)
                stack.pop()
                continue
            inst, pin = source
            inputs = [self.pins[inst][name] for name in self.input_pins(inst, pin)]
            missing = [name for name in inputs if name not in table]
            if missing:
                stack.extend(missing)
                continue
            table[current] = combine(inst, pin, [table[name] for name in inputs])
            stack.pop()

    def input_pins(self, inst, pin):
        cell = self.cells[self.masters[inst]]
        names, _ = functions(cell, pin)
        for name in names:
            if name not in self.pins[inst]:
                fail(f"pin {name} of {inst} is unconnected")
        return names

    def compute(self, nets):
        def leaf_hash(net, source):
            if source is None:
                return hash(("undriven", net))
            if source[0] == "port":
                return hash(("port", source[1]))
            return hash(self.cut_key(*source))

        def combine_hash(inst, pin, values):
            cell = self.cells[self.masters[inst]]
            return hash((cell.functions[pin], tuple(values)))

        def leaf_signature(net, source):
            if source is None:
                return 0
            if source[0] == "port":
                if source[1] in self.hold:
                    return MASK if self.hold[source[1]] else 0
                return random_word(("port", source[1]))
            return random_word(self.cut_key(*source))

        def combine_signature(inst, pin, values):
            cell = self.cells[self.masters[inst]]
            names, evaluate = functions(cell, pin)
            return evaluate(dict(zip(names, values)))

        for net in nets:
            self.walk(net, leaf_hash, combine_hash, self.hashes)
            self.walk(net, leaf_signature, combine_signature, self.signatures)


_function_cache = {}


def functions(cell, pin):
    key = (cell.name, pin)
    if key not in _function_cache:
        text = cell.functions.get(pin)
        if text is None:
            if cell.name.startswith("TIEHI"):
                text = "1"
            elif cell.name.startswith("TIELO"):
                text = "0"
            else:
                fail(f"{cell.name}/{pin} has no function")
        _function_cache[key] = compile_function(text)
    return _function_cache[key]


_word_cache = {}


def random_word(key):
    if key not in _word_cache:
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "big")
        generator = random.Random(seed)
        # a quarter of the patterns lean towards 0 and a quarter towards 1, so
        # that wide ANDs and ORs also toggle
        plain = generator.getrandbits(WIDTH)
        low = generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH)
        high = generator.getrandbits(WIDTH) | generator.getrandbits(WIDTH) | generator.getrandbits(WIDTH)
        quarter = WIDTH // 4
        lanes = (1 << quarter) - 1
        value = (plain & ((1 << (2 * quarter)) - 1)) | ((low & lanes) << (2 * quarter)) | \
            ((high & lanes) << (3 * quarter))
        _word_cache[key] = value
    return _word_cache[key]


# Equivalence of undecided roots

def write_blif(netlist, roots, path, model):
    """The cones of the named roots as a BLIF model whose inputs are the cut keys."""
    lines = [f".model {model}"]
    names = {}
    inputs = {}
    gates = []
    seen = set()

    def name_of(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    stack = [net for net in roots.values()]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None:
            gates.append(f".names {name_of(net)}")
            continue
        if source[0] == "port":
            inputs[name_of(net)] = "p_" + re.sub(r"[^A-Za-z0-9_]", "_", source[1])
            continue
        inst, pin = source
        if netlist.masters[inst].startswith("TIE"):
            value = "1" if netlist.masters[inst].startswith("TIEHI") else "0"
            gates.append(f".names {name_of(net)}\n{value}")
            continue
        if netlist.is_cut(inst):
            key = netlist.cut_key(inst, pin)
            inputs[name_of(net)] = "c_" + hashlib.sha1(repr(key).encode()).hexdigest()[:16]
            continue
        cell = netlist.cells[netlist.masters[inst]]
        pins, _ = functions(cell, pin)
        nets = [netlist.pins[inst][name] for name in pins]
        stack.extend(nets)
        gates.append(truth_table(cell, pin, pins, [name_of(other) for other in nets], name_of(net)))
    ports = sorted(set(inputs.values()))
    lines.append(".inputs " + " ".join(ports))
    outputs = [f"r{index}" for index in range(len(roots))]
    lines.append(".outputs " + " ".join(outputs))
    for internal, port in inputs.items():
        lines.append(f".names {port} {internal}\n1 1")
    lines.extend(gates)
    for index, net in enumerate(roots.values()):
        lines.append(f".names {name_of(net)} r{index}\n1 1")
    lines.append(".end")
    Path(path).write_text("\n".join(lines) + "\n")
    write_blif.names = {value: key for key, value in names.items()}
    return ports


def truth_table(cell, pin, pins, inputs, output):
    _, evaluate = functions(cell, pin)
    rows = []
    for bits in range(1 << len(pins)):
        values = {name: (MASK if (bits >> index) & 1 else 0) for index, name in enumerate(pins)}
        if evaluate(values) & 1:
            rows.append("".join("1" if (bits >> index) & 1 else "0" for index in range(len(pins))) + " 1")
    if not pins:
        return f".names {output}\n" + ("1" if rows else "")
    return f".names {' '.join(inputs)} {output}\n" + "\n".join(rows)


def abc_equal(old, new, roots, work):
    """yosys-abc &cec of the roots' cones in both netlists: True when every pair is proved equal, False when
    one is not, and a failure when it decides nothing. Inputs and outputs are matched by order."""
    gold = Path(work) / "gold.blif"
    gate = Path(work) / "gate.blif"
    ports_gold = write_blif(old, {key: old_net for key, (old_net, _) in roots.items()}, gold, "gold")
    ports_gate = write_blif(new, {key: new_net for key, (_, new_net) in roots.items()}, gate, "gate")
    ports = ".inputs " + " ".join(sorted(set(ports_gold) | set(ports_gate)))
    for path in (gold, gate):
        text = re.sub(r"^\.inputs .*$", lambda _: ports, path.read_text(), count=1, flags=re.M)
        path.write_text(text)
    script = (f"read_blif {gold}; strash; write_aiger {work}/gold.aig; read_blif {gate}; strash; "
              f"write_aiger {work}/gate.aig; &r {work}/gold.aig; &cec {work}/gate.aig")
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    if "Networks are equivalent" in output:
        return True
    if "Networks are NOT EQUIVALENT" in output:
        return False
    debug = os.environ.get("FCA_ECO_DEBUG")
    if debug:
        Path(debug).mkdir(parents=True, exist_ok=True)
        for path in (gold, gate):
            Path(debug, path.name).write_text(path.read_text())
        Path(debug, "names.json").write_text(json.dumps(write_blif.names, indent=0))
    fail(f"yosys-abc decided nothing on {len(roots)} roots:\n{output[-2000:]}")


def changed_among(old, new, roots, work):
    """The roots whose cones differ, by halving the set until each differing root stands alone."""
    if abc_equal(old, new, roots, work):
        return []
    if len(roots) == 1:
        return list(roots)
    keys = sorted(roots)
    half = len(keys) // 2
    return changed_among(old, new, {key: roots[key] for key in keys[:half]}, work) + \
        changed_among(old, new, {key: roots[key] for key in keys[half:]}, work)


# Patch

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the old synthesized netlist (eco_netlist.tcl)")
    parser.add_argument("--new", required=True, help="the new synthesized netlist")
    parser.add_argument("--database", required=True, help="the placed database's netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", default="scan_en=0", help="ports held by case analysis, NAME=VALUE,...")
    parser.add_argument("--inserted", default="scan_out*",
                        help="output ports that scan insertion rewires in the database, which are not compared")
    parser.add_argument("--edits", required=True, help="Tcl of the database edits")
    parser.add_argument("--listing", required=True, help="cells added and removed, and the changed roots")
    parser.add_argument("--summary", required=True, help="counts as JSON")
    parser.add_argument("--rebuild", help="file of register name patterns (* as wildcard, # comments): roots of "
                        "those registers that are equal in function take the new synthesis's cone whole")
    parser.add_argument("--reuse-by-signature", type=int, default=1,
                        help="also reuse database nets whose simulated signature matches, if the proof holds")
    options = parser.parse_args()

    hold = {}
    for item in filter(None, options.hold.split(",")):
        name, value = item.split("=")
        hold[name] = int(value)
    cells = liberty_cells(options.liberty)
    old = Netlist(options.old, cells, hold)
    new = Netlist(options.new, cells, hold)
    database = Netlist(options.database, cells, hold)
    for netlist in (old, new, database):
        netlist.inserted = options.inserted.split(",")
    old.name_gates()
    new.name_gates()
    # a gate whose registers the patch renames or adds keeps its enable and clock
    old_names = set(old.alias.values())
    new_names = set(new.alias.values())
    unmatched = {old.gate_function(inst): inst for inst, alias in old.alias.items() if alias not in new_names}
    for inst, alias in list(new.alias.items()):
        if alias in old_names:
            continue
        counterpart = unmatched.pop(new.gate_function(inst), None)
        if counterpart is not None:
            print(f"eco_patch: clock gate {inst} of the new synthesis is {counterpart} by its enable and clock")
            new.alias[inst] = old.alias[counterpart]
    database.name_gates(old.alias)

    # changed roots
    old_roots = old.roots()
    new_roots = new.roots()
    database_roots = database.roots()
    only_new = sorted(set(new_roots) - set(old_roots))
    only_old = sorted(set(old_roots) - set(new_roots))
    if only_old:
        fail(f"roots of the old synthesis are gone from the new: {only_old[:5]}")
    # registers that the new synthesis adds
    old_registers = {old.register(inst) for inst in old.masters}
    added_registers = {}
    added_gates = {}
    for inst, master in new.masters.items():
        if new.is_cut(inst) and new.register(inst) not in old_registers and inst not in new.physical:
            if not cells[master].sequential:
                fail(f"the new synthesis adds {inst} ({master}), which this script cannot place")
            if master.startswith("ICG"):
                added_gates[new.register(inst)] = inst
            added_registers[new.register(inst)] = inst
    # synthesis numbers its clock gates, and the number can belong to another cell of the database
    gate_names = {inst: f"{NEW_PREFIX}_gate_{index + 1}" for index, inst in enumerate(sorted(added_gates.values()))}
    # registers that keep their name but take a cell with inputs that the old one lacks (an asynchronous set or
    # clear) are swapped in place for the new cell, which has no scan twin
    swapped = {}
    for key in only_new:
        if key[1] in old_registers and key[1] not in added_registers:
            inst = next(inst for inst in new.masters if new.is_cut(inst) and new.register(inst) == key[1])
            swapped[key[1]] = inst
    for name, inst in swapped.items():
        if not cells[new.masters[inst]].sequential:
            fail(f"{inst} ({new.masters[inst]}) gains inputs and is no register")
    stray = [key for key in only_new if key[1] not in added_registers and key[1] not in swapped]
    if stray:
        fail(f"the new synthesis has roots that belong to no added register: {stray[:5]}")
    added_roots = {key: new_roots[key] for key in only_new}
    missing = sorted(set(old_roots) - set(database_roots))
    if missing:
        fail(f"{len(missing)} roots of the old synthesis are not in the database, first {missing[0]}")
    old.compute(old_roots.values())
    new.compute(new_roots.values())
    database.compute(database_roots.values())

    # the database must compute what the old synthesis computes
    differing = [key for key, net in old_roots.items()
                 if old.signatures[net] != database.signatures[database_roots[key]]]
    if differing:
        fail(f"{len(differing)} roots of the database differ from the old synthesis, first {differing[0]}")

    changed = []
    undecided = {}
    for key in sorted(old_roots):
        old_net = old_roots[key]
        new_net = new_roots[key]
        if old.hashes[old_net] == new.hashes[new_net]:
            continue
        if old.signatures[old_net] != new.signatures[new_net]:
            changed.append(key)
            continue
        undecided[key] = (old_net, new_net)
    with tempfile.TemporaryDirectory() as work:
        found = changed_among(old, new, undecided, work) if undecided else []
    changed = sorted(changed + found)
    print(f"eco_patch: {len(old_roots)} roots; {len(changed) - len(found)} differ in simulation, "
          f"{len(undecided)} others differ in structure and yosys-abc finds {len(found)} of them changed")
    if not changed:
        fail("no root changed")

    # roots that keep their function but whose new cone is built in another order, which a later proof between
    # the database and the new synthesis may not settle: the new cone is copied whole, down to nets of the same
    # structure, and the database's old cone goes where nothing else reads it
    rebuilt = []
    if options.rebuild:
        patterns = [line.split("#", 1)[0].strip() for line in Path(options.rebuild).read_text().splitlines()]
        patterns = [pattern for pattern in patterns if pattern]
        if not patterns:
            fail(f"{options.rebuild} names no register")
        for pattern in patterns:
            expression = re.compile(re.escape(pattern).replace(r"\*", ".*"))
            matched = [key for key in old_roots if key[1] != "port" and expression.fullmatch(key[1])]
            if not matched:
                fail(f"rebuild pattern {pattern} matches no root")
            rebuilt += [key for key in matched if key not in changed and key not in rebuilt]
        changed = sorted(changed + rebuilt)
        print(f"eco_patch: {len(rebuilt)} roots equal in function take the new synthesis's cone whole")

    # existing functions by hash: old synthesis nets that the database still has with the same signature
    available = {}
    all_old = [net for net in old.driver]
    old.compute(all_old)
    database.compute([net for net in old.driver if net in database.driver])
    for net in all_old:
        if net in database.driver and net in database.signatures and \
                database.signatures[net] == old.signatures[net]:
            available.setdefault(old.hashes[net], net)
    # register outputs and ports by their keys
    for net, source in database.driver.items():
        if source[0] == "port":
            available.setdefault(hash(("port", source[1])), net)
        elif database.is_cut(source[0]):
            available.setdefault(hash(database.cut_key(*source)), net)

    # a net of the database with the same signature, for cones that synthesis built differently
    by_signature = {}
    if options.reuse_by_signature:
        database.compute(list(database.driver))
        for net, value in database.signatures.items():
            ones = bin(value).count("1")
            if 64 <= ones <= WIDTH - 64:
                by_signature.setdefault(value, net)
        new.compute(list(new.driver))

    def failing_roots_rectified(failing, unrectified):
        """Roots that failed their proof as rectified are copied whole next time; False if none was rectified."""
        rectified = {rectified_roots[key] for key in failing if key in rectified_roots} - unrectified
        unrectified.update(rectified)
        for key, _, _ in rectified:
            if sum(1 for entry in unrectified if entry[0] == key) >= 8:
                unrectified.add((key, None, None))
        return bool(rectified)

    rectified_roots = {}

    def build(signatures, blocked, unrectified):
        """Copy the new cones down to available nets; signatures=True also stops at nets of the database with an
        equal signature, except those in blocked, and lists them in by_signature_used."""
        added = {}
        new_nets = {}
        mapped = {}
        inverters = {}
        by_signature_used.clear()

        def map_net(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in mapped:
                    stack.pop()
                    continue
                reuse = available.get(new.hashes[current])
                if reuse is None and signatures and current not in blocked:
                    reuse = by_signature.get(new.signatures[current])
                    if reuse is not None:
                        by_signature_used[current] = reuse
                if reuse is not None:
                    mapped[current] = reuse
                    stack.pop()
                    continue
                # the complement of a net of the database costs one inverter
                inverse = by_signature.get(MASK ^ new.signatures[current]) \
                    if signatures and current not in blocked else None
                if inverse is not None:
                    name = f"{NEW_PREFIX}_net_{len(new_nets) + 1}"
                    new_nets[current] = name
                    mapped[current] = name
                    inverters[current] = inverse
                    by_signature_used[current] = name
                    stack.pop()
                    continue
                source = new.driver.get(current)
                if source is not None and source[0] != "port" and new.register(source[0]) in added_registers:
                    if source[0] not in added:
                        added[source[0]] = gate_names.get(source[0], source[0])
                    name = f"{NEW_PREFIX}_net_{len(new_nets) + 1}"
                    new_nets[current] = name
                    mapped[current] = name
                    stack.pop()
                    continue
                if source is None or source[0] == "port" or new.is_cut(source[0]):
                    fail(f"net {current} of the new synthesis has no counterpart in the database")
                inst, pin = source
                inputs = [new.pins[inst][name] for name in new.input_pins(inst, pin)]
                pending = [other for other in inputs if other not in mapped]
                if pending:
                    stack.extend(pending)
                    continue
                if inst not in added:
                    added[inst] = f"{NEW_PREFIX}_cell_{len(added) + 1}"
                name = f"{NEW_PREFIX}_net_{len(new_nets) + 1}"
                new_nets[current] = name
                mapped[current] = name
                stack.pop()

        rewire = []
        rectified_roots.clear()
        for inst in added_registers.values():
            added[inst] = gate_names.get(inst, inst)
        for key in sorted(added_roots):
            map_net(added_roots[key])
        def reusable(net):
            if net in mapped or new.hashes[net] in available:
                return True
            if signatures and net not in blocked:
                return new.signatures[net] in by_signature or (MASK ^ new.signatures[net]) in by_signature
            return False

        def cost(net):
            """Cells that copying a net's cone would add."""
            count = 0
            seen = set()
            stack = [net]
            while stack:
                current = stack.pop()
                if current in seen or reusable(current):
                    continue
                seen.add(current)
                source = new.driver.get(current)
                if source is None or source[0] == "port" or new.is_cut(source[0]):
                    continue
                count += 1
                stack.extend(new.pins[source[0]][name] for name in new.input_pins(*source))
            return count

        def cone_nets(net):
            seen = set()
            stack = [net]
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                source = new.driver.get(current)
                if source is not None and source[0] != "port" and not new.is_cut(source[0]):
                    stack.extend(new.pins[source[0]][name] for name in new.input_pins(*source))
            return seen

        def rectify(key, unrectified):
            """A changed root as its old net ANDed or ORed with one net of its new cone, when that is cheaper than
            the whole cone: the old net stays, and the gate decides where the two functions differ."""
            if (key, None, None) in unrectified:
                return None
            root = new_roots[key]
            full = cost(root)
            old_value = database.signatures[database_roots[key]]
            new_value = new.signatures[root]
            if new_value & ~old_value & MASK == 0:
                gate, care = AND_GATE, old_value
            elif old_value & ~new_value & MASK == 0:
                gate, care = OR_GATE, MASK ^ old_value
            else:
                return None
            target = new_value & care
            best = None
            for net in cone_nets(root):
                for inverted in (False, True):
                    value = new.signatures[net] ^ (MASK if inverted else 0)
                    if value & care != target or (key, net, inverted) in unrectified:
                        continue
                    price = cost(net) + 1 + inverted
                    if best is None or price < best[0]:
                        best = (price, net, inverted)
            if best is None or best[0] >= full:
                return None
            _, net, inverted = best
            rectified_roots[key] = (key, net, inverted)
            map_net(net)
            term = mapped[net]
            # one inverter serves every root that takes the complement of the same net
            if inverted and ("inverted", net) in new_nets:
                term = new_nets[("inverted", net)]
            elif inverted:
                term = f"{NEW_PREFIX}_net_{len(new_nets) + 1}"
                new_nets[("inverted", net)] = term
                extra_cells.append((INVERTER, {"A": mapped[net], "Y": term}))
            output = f"{NEW_PREFIX}_net_{len(new_nets) + 1}"
            new_nets[("rectified", key)] = output
            extra_cells.append((gate, {"A": database_roots[key], "B": term, "Y": output}))
            print(f"eco_patch: {key[1]}/{key[2]} as its old net {'AND' if gate == AND_GATE else 'OR'} "
                  f"{'NOT ' if inverted else ''}{net}, {best[0]} cells for {full}")
            return output

        extra_cells = []
        for key in changed:
            output = rectify(key, unrectified) if key not in rebuilt else None
            if output is None:
                map_net(new_roots[key])
                output = mapped[new_roots[key]]
            rewire.append((key, database_roots[key], output))

        # every output of an added cell needs a net, unused ones included
        connections = {}
        for inst, name in added.items():
            pins = {}
            cell = cells[new.masters[inst]]
            for pin, net in new.pins[inst].items():
                direction = cell.directions[pin]
                if direction == "output":
                    pins[pin] = new_nets.get(net)
                elif pin in cell.clocks or (inst in added_gates.values() and pin == "SE"):
                    # eco_swfence.tcl hangs the register on the clock net of a neighbour that shares its clock,
                    # and joins an added clock gate's test enable to that of its neighbour gate
                    pins[pin] = None
                else:
                    pins[pin] = mapped[net]
            connections[name] = (new.masters[inst], pins)
        swaps = {}
        for name, inst in swapped.items():
            pins = {key[2]: mapped[net] for key, net in added_roots.items() if key[1] == name}
            swaps[database_root_inst(database, ("root", name, "D"))] = (new.masters[inst], pins)
        for net, source in inverters.items():
            connections[f"{NEW_PREFIX}_cell_{len(added) + len(connections) + 1}"] = \
                (INVERTER, {"A": source, "Y": new_nets[net]})
        for master, pins in extra_cells:
            connections[f"{NEW_PREFIX}_cell_{len(added) + len(connections) + 1}"] = (master, pins)

        # database gates that drive nothing once the roots are rewired
        load_count = {net: len(loads) for net, loads in database.loads.items()}
        removed = []
        work_list = []
        for key, old_net, _ in rewire:
            load_count[old_net] -= 1
            work_list.append(old_net)
        reused = set(mapped.values()) | set(inverters.values()) | {old_net for _, old_net, net in rewire
                                                                   if net.startswith(NEW_PREFIX) and any(
                                                                       pins.get("A") == old_net
                                                                       for _, pins in extra_cells)}
        while work_list:
            net = work_list.pop()
            if load_count.get(net, 0) > 0 or net in reused:
                continue
            source = database.driver.get(net)
            if source is None or source[0] == "port" or database.is_cut(source[0]):
                continue
            inst = source[0]
            if inst in removed:
                continue
            outputs = [other for pin, other in database.pins[inst].items()
                       if cells[database.masters[inst]].directions[pin] == "output"]
            if any(load_count.get(other, 0) > 0 or other in reused for other in outputs):
                continue
            removed.append(inst)
            for pin, other in database.pins[inst].items():
                if cells[database.masters[inst]].directions[pin] != "output":
                    load_count[other] -= 1
                    work_list.append(other)

        return rewire, connections, removed, new_nets, mapped, swaps

    # Nets reused by signature are proved one by one in a batch, and those that fail are copied instead
    by_signature_used = {}
    # nets of the rebuilt roots' new cones are never replaced by a database net of equal signature
    blocked = set()
    for key in rebuilt:
        stack = [new_roots[key]]
        while stack:
            current = stack.pop()
            if current in blocked:
                continue
            blocked.add(current)
            source = new.driver.get(current)
            if source is not None and source[0] != "port" and not new.is_cut(source[0]):
                stack.extend(new.pins[source[0]][name] for name in new.input_pins(*source))
    # Nets reused by signature and rectified roots are proved in batches; what fails is copied whole instead
    unrectified = set()
    with tempfile.TemporaryDirectory() as work:
        for attempt in range(24):
            rewire, connections, removed, new_nets, mapped, swaps = build(bool(by_signature), blocked, unrectified)
            pairs = {("reuse", net): (net, reuse) for net, reuse in by_signature_used.items()}
            failing = changed_among(new, patched(database, connections, rewire, removed, swaps), pairs, work) \
                if pairs else []
            print(f"eco_patch: {len(pairs)} nets reused by signature, {len(failing)} of them not equivalent")
            if failing:
                blocked.update(key[1] for key in failing)
                continue
            roots = {key: (new_roots[key], net) for key, _, net in rewire}
            roots.update({key: (net, mapped[net]) for key, net in added_roots.items()})
            failing = changed_among(new, patched(database, connections, rewire, removed, swaps), roots, work)
            print(f"eco_patch: {len(roots)} patched roots, {len(failing)} of them not equivalent")
            if not failing:
                break
            if not failing_roots_rectified(failing, unrectified):
                fail(f"patched roots differ from the new synthesis: {failing[:5]}")
        else:
            fail("the patch is not equivalent after 24 rounds")
    print(f"eco_patch: yosys-abc proves the {len(rewire) + len(added_roots)} patched roots equal to the new "
          f"synthesis")

    # registers of the database by the clock source that the old synthesis gives them
    by_source = defaultdict(list)
    for inst in old.masters:
        if inst in database.masters and old.is_cut(inst) and not old.masters[inst].startswith("ICG") \
                and inst not in old.physical:
            source = old.clock_source(inst)
            if source is not None:
                by_source[source].append(inst)

    # each added clock gate hangs on the clock of the database's gates that share its clock source
    gates_by_source = defaultdict(list)
    for inst in old.masters:
        if inst in database.masters and old.masters[inst].startswith("ICG"):
            gates_by_source[old.clock_source(inst)].append(inst)
    gate_siblings = {}
    for inst in added_gates.values():
        gate_siblings[inst] = sorted(gates_by_source.get(new.clock_source(inst), []))
        if not gate_siblings[inst]:
            fail(f"no clock gate of the database shares the clock of the added gate {inst}")

    # each added register hangs on the clock of the registers that share its clock source; under an added gate it
    # takes that gate's clock, and its scan neighbours are the registers under the gate's sibling gates
    siblings = {}
    register_gate = {}
    for inst in added_registers.values():
        if inst in added_gates.values():
            continue
        source = new.clock_source(inst)
        if source is not None and source[0] in added_gates:
            register_gate[inst] = gate_names[added_gates[source[0]]]
            siblings[inst] = sorted({other for gate in gate_siblings[added_gates[source[0]]]
                                     for other in by_source.get((old.register(gate), "GCLK"), [])})
        else:
            siblings[inst] = sorted(by_source.get(source, []))
        if not siblings[inst]:
            fail(f"no register of the database shares the clock of {inst}")

    # registers whose clock source changes move to the clock of registers that have the new one
    moves = {}
    new_by_register = {new.register(inst): inst for inst in new.masters if new.is_cut(inst)}
    for inst in sorted(old.masters):
        if inst not in database.masters or not old.is_cut(inst) or old.masters[inst].startswith("ICG") \
                or inst in old.physical:
            continue
        counterpart = new_by_register.get(old.register(inst))
        if counterpart is None or old.clock_source(inst) == new.clock_source(counterpart):
            continue
        moves[inst] = sorted(other for other in by_source.get(new.clock_source(counterpart), []) if other != inst)
        if not moves[inst]:
            fail(f"no register of the database has the new clock of {inst}")
    print(f"eco_patch: {len(siblings)} registers and {len(gate_siblings)} clock gates added, "
          f"{len(moves)} registers move to another clock")

    # an added register whose neighbours all move away would hang alone on their old clock net, which can be a
    # bare gate output far off: it gets a clock buffer of its own
    buffered = [inst for inst in sorted(siblings) if inst not in register_gate and all(
        other in moves for other in siblings[inst])]
    clock_buffers = {inst: f"{NEW_PREFIX}_clock_buffer_{index + 1}" for index, inst in enumerate(buffered)}

    touched = set(new_nets.values()) | {net for _, _, net in rewire} | {old_net for _, old_net, _ in rewire}
    for _, pins in connections.values():
        touched.update(net for net in pins.values() if net)
    for inst in removed:
        touched.update(database.pins[inst].values())
    for inst, (_, pins) in swaps.items():
        touched.update(database.pins[inst].values())
        touched.update(pins.values())
    existing = sorted(net for net in touched if net not in set(new_nets.values()))

    # edits
    lines = [
        "# Generated by flow/scripts/eco_patch.py: the functional patch of the database",
        "set block [ord::get_db_block]",
        "set db [ord::get_db]",
        "# nets of the database that gain or lose pins",
        "set ::eco_patch_nets [list " + " ".join("{" + net + "}" for net in existing) + "]",
        "# added registers and the registers of the database that share their clock",
        "set ::eco_new_registers [list " + " ".join(
            "{{" + inst + "} {" + " ".join("{" + other + "}" for other in siblings[inst]) + "} {"
            + register_gate.get(inst, "") + "} {" + clock_buffers.get(inst, "") + "}}"
            for inst in sorted(siblings)) + "]",
        "# added clock gates and the clock gates of the database that share their clock",
        "set ::eco_new_gates [list " + " ".join(
            "{{" + gate_names[inst] + "} {" + " ".join("{" + other + "}" for other in gate_siblings[inst]) + "}}"
            for inst in sorted(gate_siblings)) + "]",
        "# registers of the database swapped in place for a cell without scan, and the nets of its added inputs",
        "set ::eco_swapped_registers [list " + " ".join(
            "{{" + inst + "} " + master + " {" + " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            + "}}" for inst, (master, pins) in sorted(swaps.items())) + "]",
        "# registers of the database that move to another clock, and the registers that have it",
        "set ::eco_clock_moves [list " + " ".join(
            "{{" + inst + "} {" + " ".join("{" + other + "}" for other in others) + "}}"
            for inst, others in sorted(moves.items())) + "]",
    ]
    for net in sorted(set(new_nets.values()), key=lambda text: int(text.rsplit("_", 1)[1])):
        lines.append(f"odb::dbNet_create $block {{{net}}}")
    for name, (master, pins) in sorted(connections.items(), key=lambda item: cell_order(item[0])):
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {{{name}}}]")
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            lines.append(f"[$inst findITerm {pin}] connect [$block findNet {{{net}}}]")
    for key, old_net, net in rewire:
        if key[1] == "port":
            fail(f"output port {key[2]} changed, which this script does not rewire")
        inst = database_root_inst(database, key)
        lines.append(f"set term [[$block findInst {{{inst}}}] findITerm {key[2]}]")
        lines.append("$term disconnect")
        lines.append(f"$term connect [$block findNet {{{net}}}]")
    for inst in removed:
        lines.append(f"odb::dbInst_destroy [$block findInst {{{inst}}}]")
    Path(options.edits).write_text("\n".join(lines) + "\n")

    listing = ["# Generated by flow/scripts/eco_patch.py", "", "## changed roots"]
    listing += [f"{key[1]}/{key[2]}  {old_net} -> {net}" for key, old_net, net in rewire]
    listing += ["", "## cells added"]
    listing += [f"{name}  {master}  " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()) if net)
                for name, (master, pins) in sorted(connections.items(),
                                                   key=lambda item: cell_order(item[0]))]
    listing += ["", "## registers swapped in place"]
    listing += [f"{inst}  {database.masters[inst]} -> {master}  " + " ".join(f"{pin}={net}" for pin, net in
                                                                           sorted(pins.items()))
                for inst, (master, pins) in sorted(swaps.items())]
    listing += ["", "## registers that move to another clock"]
    listing += [f"{inst}  {old.clock_source(inst)[0]} -> {new.clock_source(new_by_register[old.register(inst)])[0]}"
                for inst in sorted(moves)]
    listing += ["", "## cells removed"]
    listing += [f"{inst}  {database.masters[inst]}" for inst in removed]
    Path(options.listing).write_text("\n".join(listing) + "\n")

    summary = {
        "roots": len(old_roots),
        "changed_roots": [f"{key[1]}/{key[2]}" for key in changed],
        "roots_proved_by_abc": len(undecided) - len(found),
        "roots_rebuilt": [f"{key[1]}/{key[2]}" for key in rebuilt],
        "registers_added": sorted(siblings),
        "clock_gates_added": sorted(gate_names.values()),
        "registers_moved_to_another_clock": sorted(moves),
        "registers_swapped": sorted(swaps),
        "clock_buffers_added": sorted(clock_buffers.values()),
        "cells_added": len(connections),
        "cells_removed": len(removed),
        "nets_created": len(set(new_nets.values())),
        "nets_touched": len(touched),
    }
    Path(options.summary).write_text(json.dumps(summary, indent=2) + "\n")
    print(f"eco_patch: {len(changed)} changed roots, {len(connections)} cells added, {len(removed)} removed, "
          f"{len(touched)} nets touched")


def cell_order(name):
    match = re.match(rf"^{NEW_PREFIX}_cell_(\d+)$", name)
    return (1, int(match.group(1)), "") if match else (0, 0, name)


def patched(database, connections, rewire, removed, swaps):
    """The database's netlist with the patch applied, for the proof."""
    result = copy.copy(database)
    result.masters = dict(database.masters)
    result.pins = defaultdict(dict, {inst: dict(pins) for inst, pins in database.pins.items()})
    for inst in removed:
        del result.masters[inst]
        del result.pins[inst]
    for inst, (master, pins) in swaps.items():
        directions = result.cells[master].directions
        result.masters[inst] = master
        result.pins[inst] = {pin: net for pin, net in result.pins[inst].items() if pin in directions}
        result.pins[inst].update(pins)
    for name, (master, pins) in connections.items():
        result.masters[name] = master
        result.pins[name] = {pin: net for pin, net in pins.items() if net}
    for key, _, net in rewire:
        result.pins[database_root_inst(database, key)][key[2]] = net
    result.driver = {}
    result.loads = defaultdict(list)
    for name, (direction, net) in database.ports.items():
        if direction == "INPUT":
            result.driver[net] = ("port", name)
    for inst, pins in result.pins.items():
        cell = result.cells[result.masters[inst]]
        for pin, net in pins.items():
            direction = cell.directions.get(pin) or cell.directions.get(re.sub(r"\[\d+\]$", "", pin))
            if direction == "output":
                result.driver[net] = (inst, pin)
            else:
                result.loads[net].append((inst, pin))
    return result


def database_root_inst(database, key):
    for inst in database.pins:
        if database.register(inst) == key[1] and key[2] in database.pins[inst]:
            return inst
    fail(f"no database instance for root {key}")


if __name__ == "__main__":
    main()
