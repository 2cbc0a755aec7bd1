#!/usr/bin/env python3
# usage: openroad -python -exit scripts/metal_patch.py BASE_NETLIST NEW_NETLIST BASE_DATABASE PATCH REPORT
import glob
import gzip
import hashlib
import itertools
import json
import os
import random
import re
import subprocess
import sys
import tempfile
import time
from collections import defaultdict

import odb
from flow_settings import read_settings, spare_plan

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.environ.get("PCA_LIBERTY_DIR", f"{FLOW_HOME}/platforms/asap7/lib/NLDM")
YOSYS = os.environ.get("YOSYS_EXE", "yosys")
ABC = os.environ.get("YOSYS_ABC_EXE", "yosys-abc")
NET_PREFIX = "m14_"
VECTORS = 4096
CHECK_VECTORS = 65536
ABC_GATES = "NAND,NOR,XNOR,AOI3,OAI3,AOI4"
PROOF_TIMEOUT = 600
ROUNDS = 12

# yosys gate, spare type, function over the gate's inputs
GATE_TYPES = {
    "$_NOT_": ("inv", ["A"], lambda v: 1 - v[0]),
    "$_BUF_": ("buf", ["A"], lambda v: v[0]),
    "$_NAND_": ("nand", ["A", "B"], lambda v: 1 - (v[0] & v[1])),
    "$_NOR_": ("nor", ["A", "B"], lambda v: 1 - (v[0] | v[1])),
    "$_XNOR_": ("xnor", ["A", "B"], lambda v: 1 - (v[0] ^ v[1])),
    "$_AOI3_": ("aoi", ["A", "B", "C"], lambda v: 1 - ((v[0] & v[1]) | v[2])),
    "$_OAI3_": ("oai", ["A", "B", "C"], lambda v: 1 - ((v[0] | v[1]) & v[2])),
    "$_AOI4_": ("aoi22", ["A", "B", "C", "D"], lambda v: 1 - ((v[0] & v[1]) | (v[2] & v[3]))),
}
GATE_NAMES = {"$_NOT_": "NOT", "$_BUF_": "BUF", "$_NAND_": "NAND", "$_NOR_": "NOR", "$_XNOR_": "XNOR",
              "$_AOI3_": "AOI3", "$_OAI3_": "OAI3", "$_AOI4_": "AOI4"}


class PatchError(Exception):
    pass


def fail(message):
    raise PatchError(message)


def plain(name):
    return name.replace("\\", "")


# liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                fail(f"unbalanced function {text!r}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            fail(f"cannot read function {text!r}")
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

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    node = either()
    if position != len(tokens):
        fail(f"cannot read function {text!r}")
    return node


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values, mask) & mask
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


def operators(node):
    if node[0] in ("var", "const"):
        return 0
    return (node[0] != "not") + sum(operators(child) for child in node[1:])


def verilog(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{verilog(node[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(node[1], names)} {operator} {verilog(node[2], names)})"


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.sequential = None
        self.statetable = False
        self.clock_gate = False

    def direction(self, pin):
        return self.pins.get(pin, {}).get("direction")

    def inputs(self):
        return sorted(pin for pin, info in self.pins.items() if info.get("direction") == "input")

    def outputs(self):
        return sorted(pin for pin, info in self.pins.items() if info.get("direction") == "output")

    def kind(self):
        if self.sequential and self.sequential["kind"] == "ff":
            return "flop"
        if self.sequential or self.statetable or self.clock_gate:
            return "other"
        if self.outputs() and all("function" in self.pins[pin] for pin in self.outputs()):
            return "logic"
        return "other"

    def function(self, pin):
        if "tree" not in self.pins[pin]:
            self.pins[pin]["tree"] = parse_function(self.pins[pin]["function"])
        return self.pins[pin]["tree"]

    def clock_pins(self):
        pins = {pin for pin, info in self.pins.items() if info.get("clock") == "true"
                or "clock_gate_clock_pin" in info}
        if self.sequential and self.sequential.get("clocked_on"):
            pins |= variables(parse_function(self.sequential["clocked_on"]))
        return pins

    # data pin and polarity of a flop: the state takes D, or !D
    def capture(self):
        next_state = parse_function(self.sequential["next_state"])
        names = sorted(variables(next_state))
        for pin in sorted(names, key=lambda name: (name != "D", name)):
            values = {name: 0 for name in names}
            results = []
            for value in (0, 1):
                values[pin] = value
                results.append(evaluate(next_state, values, 1))
            if results in ([0, 1], [1, 0]):
                return pin, results == [1, 0]
        fail(f"{self.name}: no data pin in next_state {self.sequential['next_state']!r}")


LIBERTY_TOKEN = re.compile(
    r"\b(pin|bus|ff|latch|statetable|test_cell)\s*\(([^)]*)\)"
    r"|\b(direction|function|next_state|clocked_on|clock|state_function|clock_gating_integrated_cell"
    r"|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_out_pin|clock_gate_clock_pin)"
    r"\s*:\s*(\"[^\"]*\"|[^;\n]*)")


def parse_cell(name, text):
    cell = Cell(name)
    current = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, attribute, value = match.groups()
        if group == "test_cell":
            break
        if group in ("pin", "bus"):
            current = cell.pins.setdefault(argument.strip().strip('"'), {})
        elif group in ("ff", "latch"):
            current = cell.sequential = {"kind": group, "variables": [part.strip() for part in argument.split(",")]}
        elif group == "statetable":
            cell.statetable = True
            current = None
        elif attribute == "clock_gating_integrated_cell":
            cell.clock_gate = True
        elif attribute and current is not None:
            current[attribute] = value.strip().strip('"').replace("\\\n", " ")
    return cell


def read_liberty(directory, wanted):
    cells = {}
    paths = sorted(glob.glob(f"{directory}/*.lib") + glob.glob(f"{directory}/*.lib.gz"))
    paths = [path for path in paths
             if "_TT_" in os.path.basename(path) or not re.search(r"_(FF|SS|TT)_", os.path.basename(path))]
    if not paths:
        fail(f"no Liberty files in {directory}")
    for path in paths:
        remaining = wanted - set(cells)
        if not remaining:
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text)]
        for index, (start, name) in enumerate(starts):
            if name in remaining and name not in cells:
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                cells[name] = parse_cell(name, text[start:end])
    return cells


# netlists

def read_netlist(path, folder, tag):
    if not os.path.isfile(path):
        fail(f"netlist {path} not found")
    output = os.path.join(folder, f"{tag}.json")
    result = subprocess.run([YOSYS, "-q", "-p", f"read_verilog {path}; write_json {output}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not read {path}:\n{result.stdout}{result.stderr}")
    with open(output) as handle:
        return json.load(handle)["modules"]


def module_shape(module):
    ports = {name: (port["direction"], port["bits"]) for name, port in module["ports"].items()}
    cells = {name: (cell["type"], cell["connections"]) for name, cell in module["cells"].items()}
    return json.dumps([ports, cells], sort_keys=True)


def top_module(design):
    children = {cell["type"] for module in design.values() for cell in module["cells"].values()}
    tops = sorted(name for name in design if name not in children)
    if len(tops) != 1:
        fail(f"expected one top module, found {tops}")
    return tops[0]


def instance_paths(design, top):
    paths = defaultdict(list)

    def walk(name, prefix):
        for cell_name, cell in sorted(design[name]["cells"].items()):
            if cell["type"] in design:
                paths[cell["type"]].append(prefix + cell_name)
                walk(cell["type"], prefix + cell_name + "/")
    walk(top, "")
    return paths


# a module by nets, its submodules inlined or kept as cells
class Netlist:
    def __init__(self, design, module_name, flatten):
        prefix = ""
        self.design = design
        self.parent = {}
        self.cells = {}
        self.names = {}
        self.inputs = []
        self.outputs = []
        module = design[module_name]
        self.walk(module_name, prefix, flatten)
        for port, info in module["ports"].items():
            keys = [self.find(self.key(bit, prefix)) for bit in info["bits"]]
            (self.inputs if info["direction"] == "input" else self.outputs).append((port, keys))
        self.cells = {name: (kind, {pin: [self.find(key) for key in keys] for pin, keys in pins.items()})
                      for name, (kind, pins) in self.cells.items()}
        names = {}
        for key, name in self.names.items():
            root = self.find(key)
            if root not in names or (name.count("/"), name.startswith("_"), name) < \
                    (names[root].count("/"), names[root].startswith("_"), names[root]):
                names[root] = name
        self.names = names

    @staticmethod
    def key(bit, prefix):
        return f"${bit}" if isinstance(bit, str) else f"{prefix}{bit}"

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("$"):
                first, second = second, first
            self.parent[second] = first

    def walk(self, module_name, prefix, flatten):
        module = self.design[module_name]
        for net, info in module["netnames"].items():
            offset = info.get("offset", 0)
            for index, bit in enumerate(info["bits"]):
                label = prefix + net + (f"[{index + offset}]" if len(info["bits"]) > 1 else "")
                if not info.get("hide_name"):
                    self.names.setdefault(self.key(bit, prefix), label)
        for cell_name, cell in sorted(module["cells"].items()):
            connections = {pin: [self.key(bit, prefix) for bit in bits] for pin, bits in cell["connections"].items()}
            if flatten and cell["type"] in self.design:
                inner = prefix + cell_name + "/"
                self.walk(cell["type"], inner, flatten)
                for port, info in self.design[cell["type"]]["ports"].items():
                    for bit, outer in zip(info["bits"], connections.get(port, [])):
                        self.union(outer, self.key(bit, inner))
            else:
                self.cells[prefix + cell_name] = (cell["type"], connections)

    def name(self, key):
        return self.names.get(key, key)


class Library:
    def __init__(self, design, database, liberty):
        self.design = design
        self.database = database
        self.liberty = liberty

    def direction(self, kind, pin):
        if kind in self.design:
            port = self.design[kind]["ports"].get(pin)
            return port and port["direction"]
        if kind in self.liberty and self.liberty[kind].direction(pin):
            return self.liberty[kind].direction(pin)
        master = self.database.findMaster(kind)
        if master:
            for name in (pin, f"{pin}[0]"):
                terminal = master.findMTerm(name)
                if terminal:
                    return terminal.getIoType().lower()
        return None

    def cell(self, kind):
        return self.liberty.get(kind)

    def kind(self, kind):
        cell = self.liberty.get(kind)
        return cell.kind() if cell else "other"


# vectors and circuits

def biased(generator, count, ones):
    # thirteen in 128 for a bias of about 0.1
    if ones == 0.5:
        return generator.getrandbits(count)
    below, equal = 0, (1 << count) - 1
    for bit in (0, 0, 0, 1, 1, 0, 1):
        word = generator.getrandbits(count)
        if bit:
            below |= equal & ~word
            equal &= word
        else:
            equal &= ~word
    mask = (1 << count) - 1
    return below & mask if ones < 0.5 else ~below & mask


def generator_for(name):
    return random.Random(int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "big"))


# random vectors with mixed biases, then each counterexample and its neighbours
class Vectors:
    NEIGHBOURS = 255

    def __init__(self, width):
        self.width = width
        self.counterexamples = []
        self.cache = {}

    @property
    def total(self):
        return self.width + len(self.counterexamples) * (self.NEIGHBOURS + 1)

    @property
    def mask(self):
        return (1 << self.total) - 1

    def add(self, counterexample):
        if counterexample in self.counterexamples:
            fail("a counterexample came back twice")
        self.counterexamples.append(counterexample)

    def value(self, name):
        if name not in self.cache:
            generator = generator_for(name)
            quarter = self.width // 4
            value = 0
            for index, ones in enumerate((0.5, 0.9, 0.1, generator.choice((0.1, 0.5, 0.9)))):
                value |= biased(generator, quarter, ones) << (index * quarter)
            self.cache[name] = [value]
        values = self.cache[name]
        block = self.NEIGHBOURS + 1
        # each counterexample with copies that flip about one variable in sixteen
        for index in range(len(values) - 1, len(self.counterexamples)):
            generator = generator_for(f"{name}/{index}")
            example = self.counterexamples[index]
            bit = example.get(name, generator.getrandbits(1))
            flips = generator.getrandbits(block) & generator.getrandbits(block) & \
                generator.getrandbits(block) & generator.getrandbits(block) & ~1
            values.append(((-bit) & ((1 << block) - 1)) ^ flips)
        result = values[0]
        for index, part in enumerate(values[1:len(self.counterexamples) + 1]):
            result |= part << (self.width + index * block)
        return result


# nets as nodes: a variable (an input's root net, a register's state, another cell's output),
# a constant, or a function of other nets
class Circuit:
    def __init__(self):
        self.nodes = {"$0": ("const", 0), "$1": ("const", 1), "$x": ("const", 0), "$z": ("const", 0)}
        self.drivers = {}
        self.endpoints = {}
        self.clocks = {}
        self.kinds = {}

    def node(self, key):
        return self.nodes.get(key, ("const", 0))

    def define(self, key, node, driver):
        if key in self.drivers:
            fail(f"net {key} has two drivers")
        self.nodes[key] = node
        self.drivers[key] = driver


def flop_table(cell, pin):
    _, inverted = cell.capture()
    first, second = cell.sequential["variables"]
    table = []
    for captured in (0, 1):
        values = {first: captured ^ inverted}
        values[second] = 1 - values[first]
        table.append(evaluate(cell.function(pin), values, 1))
    return table


def state_node(cell, pin, name):
    table = tuple(flop_table(cell, pin))
    return {(0, 1): ("var", name, False), (1, 0): ("var", name, True),
            (0, 0): ("const", 0), (1, 1): ("const", 1)}[table]


def netlist_circuit(netlist, library, input_source, state_name):
    circuit = Circuit()
    for port, keys in netlist.inputs:
        for index, key in enumerate(keys):
            if key.startswith("$"):
                continue
            source, inverted = input_source(port, index)
            if source in ("$0", "$1"):
                node = ("const", int(source == "$1") ^ inverted)
            else:
                node = ("var", source, inverted)
            circuit.define(key, node, ("port", port, index))
    for name, (kind, pins) in sorted(netlist.cells.items()):
        cell = library.cell(kind)
        category = library.kind(kind)
        circuit.kinds[name] = category
        for pin, keys in sorted(pins.items()):
            if library.direction(kind, pin) != "output":
                continue
            for index, key in enumerate(keys):
                if key.startswith("$"):
                    continue
                if category == "flop":
                    node = state_node(cell, pin, state_name(name))
                elif category == "other":
                    node = ("var", f"out:{name}.{pin}[{index}]", False)
                else:
                    node = ("fn", cell.function(pin), {name_: pins[name_][0] if name_ in pins else "$0"
                                                      for name_ in cell.inputs()})
                circuit.define(key, node, ("cell", name, pin))
        if category == "logic":
            continue
        clocks = cell.clock_pins() if cell else set()
        for pin, keys in pins.items():
            if library.direction(kind, pin) != "input":
                continue
            for index, key in enumerate(keys):
                target = circuit.clocks if pin in clocks else circuit.endpoints
                target[(name, pin, index)] = key
    for port, keys in netlist.outputs:
        for index, key in enumerate(keys):
            circuit.endpoints[("port", port, index)] = key
    return circuit


def simulate(circuit, keys, vectors, values=None):
    values = {} if values is None else values
    mask = vectors.mask
    expanded = set()
    for start in keys:
        stack = [start]
        while stack:
            key = stack[-1]
            if key in values:
                stack.pop()
                continue
            try:
                node = circuit.node(key)
            except PatchError as error:
                fail(f"{error} (reached through {' <- '.join(stack[-8:])})")
            if node[0] == "fn":
                missing = [source for source in node[2].values() if source not in values]
                if missing:
                    if key in expanded:
                        fail(f"combinational loop through {key}")
                    expanded.add(key)
                    stack.extend(missing)
                    continue
                values[key] = evaluate(node[1], {pin: values[source] for pin, source in node[2].items()}, mask)
            elif node[0] == "var":
                values[key] = vectors.value(node[1]) ^ (mask if node[2] else 0)
            else:
                values[key] = mask if node[1] else 0
            stack.pop()
    return values


def cone(circuit, keys):
    order, seen = [], set()
    for start in keys:
        stack = [(start, False)]
        while stack:
            key, done = stack.pop()
            if done:
                order.append(key)
                continue
            if key in seen:
                continue
            seen.add(key)
            stack.append((key, True))
            node = circuit.node(key)
            if node[0] == "fn":
                stack.extend((source, False) for source in sorted(set(node[2].values())) if source not in seen)
    return order


def circuit_verilog(module, circuit, outputs, identifiers):
    order = cone(circuit, outputs)
    wires = {key: f"n{index}" for index, key in enumerate(order)}
    ports = list(identifiers.values()) + [f"e{index}" for index in range(len(outputs))]
    lines = [f"module {module}({', '.join(ports)});"]
    lines += [f"  input {identifier};" for identifier in identifiers.values()]
    lines += [f"  output e{index};" for index in range(len(outputs))]
    lines += [f"  wire {wire};" for wire in wires.values()]
    for key in order:
        node = circuit.node(key)
        if node[0] == "fn":
            expression = verilog(node[1], {pin: wires[source] for pin, source in node[2].items()})
        elif node[0] == "var":
            expression = ("~" if node[2] else "") + identifiers[node[1]]
        else:
            expression = f"1'b{node[1]}"
        lines.append(f"  assign {wires[key]} = {expression};")
    lines += [f"  assign e{index} = {wires[key]};" for index, key in enumerate(outputs)]
    return "\n".join(lines) + "\nendmodule\n"


# None when every pair is equal, else a counterexample, or "unknown"
def prove(folder, gold, gate, pairs, timeout):
    names = set()
    for circuit, keys in ((gold, [pair[0] for pair in pairs]), (gate, [pair[1] for pair in pairs])):
        for key in cone(circuit, keys):
            node = circuit.node(key)
            if node[0] == "var":
                names.add(node[1])
    identifiers = {name: f"v{index}" for index, name in enumerate(sorted(names))}
    source = os.path.join(folder, "miter.v")
    aiger = os.path.join(folder, "miter.aig")
    with open(source, "w") as handle:
        handle.write(circuit_verilog("gold", gold, [pair[0] for pair in pairs], identifiers))
        handle.write(circuit_verilog("gate", gate, [pair[1] for pair in pairs], identifiers))
    miter = f"read_verilog {source}; miter -equiv -flatten gold gate miter; hierarchy -top miter"
    result = subprocess.run([YOSYS, "-q", "-p", f"{miter}; flatten; techmap; opt -fast; aigmap; "
                             f"write_aiger -zinit {aiger}"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not build the miter:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    try:
        result = subprocess.run([ABC, "-c", f"read_aiger {aiger}; &get; &cec -m"], capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        return "unknown"
    if "Networks are equivalent" in result.stdout:
        return None
    if "NOT EQUIVALENT" not in result.stdout:
        return "unknown"

    # ABC decides quickly but gives no values, so yosys finds them
    result = subprocess.run([YOSYS, "-p", f"{miter}; sat -prove trigger 0 -show-inputs -timeout {timeout} miter"],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    if "FAIL!" not in output:
        fail(f"ABC and yosys disagree on a miter:\n{output[-2000:]}")
    names_by_identifier = {identifier: name for name, identifier in identifiers.items()}
    example = {}
    for match in re.finditer(r"\\in_(v\d+)\s+\S+\s+\S+\s+([01])\s*$", output, re.M):
        example[names_by_identifier[match.group(1)]] = int(match.group(2))
    if not example and names:
        fail(f"yosys gave no counterexample:\n{output[-2000:]}")
    return example


def endpoint_label(endpoint):
    name, pin, index = endpoint
    if name == "port":
        return f"output {pin}[{index}]"
    return f"{name} {pin}" + (f"[{index}]" if index else "")


# routed database, with the patch applied in memory

class Layout:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.insts, self.nets, self.ambiguous = {}, {}, set()
        for table, objects in ((self.insts, block.getInsts()), (self.nets, block.getNets())):
            for item in objects:
                name = plain(item.getName())
                if name in table:
                    self.ambiguous.add(name)
                table[name] = item
        self.reset()

    def reset(self):
        self.override = {}
        self.gained = defaultdict(set)
        self.lost = defaultdict(set)
        self.created = set()

    def exists(self, net):
        return net in self.nets or net in self.created

    def term(self, inst, pin):
        item = self.insts.get(inst)
        term = item.findITerm(pin) if item else None
        if term is None:
            fail(f"no pin {inst} {pin} in the database")
        return term

    def master(self, inst):
        return self.insts[inst].getMaster().getName()

    def io(self, inst, pin):
        return self.term(inst, pin).getMTerm().getIoType()

    def pin_net(self, inst, pin):
        if (inst, pin) in self.override:
            return self.override[(inst, pin)]
        net = self.term(inst, pin).getNet()
        return plain(net.getName()) if net else None

    def pins(self, net):
        found = set()
        if net in self.nets:
            for term in self.nets[net].getITerms():
                if term.getMTerm().getSigType() not in ("POWER", "GROUND"):
                    found.add((plain(term.getInst().getName()), term.getMTerm().getName()))
        return sorted((found - self.lost[net]) | self.gained[net])

    def ports(self, net):
        if net not in self.nets:
            return []
        return sorted((term.getName(), term.getIoType()) for term in self.nets[net].getBTerms())

    def drivers(self, net):
        found = [(inst, pin) for inst, pin in self.pins(net) if self.io(inst, pin) == "OUTPUT"]
        return found + [("port", name) for name, io in self.ports(net) if io == "INPUT"]

    def loads(self, net):
        found = [(inst, pin) for inst, pin in self.pins(net) if self.io(inst, pin) != "OUTPUT"]
        return found + [("port", name) for name, io in self.ports(net) if io == "OUTPUT"]

    def place(self, inst, pin=None):
        if inst == "port":
            box = self.block.findBTerm(pin).getBBox()
        else:
            box = self.term(inst, pin).getBBox() if pin else self.insts[inst].getBBox()
        return ((box.xMin() + box.xMax()) / 2 / self.dbu, (box.yMin() + box.yMax()) / 2 / self.dbu)

    def create(self, net):
        if self.exists(net):
            fail(f"net {net} exists already")
        self.created.add(net)

    def disconnect(self, inst, pin, net):
        if self.pin_net(inst, pin) != net:
            fail(f"disconnect {inst} {pin} {net}: the pin is on {self.pin_net(inst, pin)}")
        self.override[(inst, pin)] = None
        self.lost[net].add((inst, pin))
        self.gained[net].discard((inst, pin))

    def connect(self, inst, pin, net):
        if self.pin_net(inst, pin) is not None:
            fail(f"connect {inst} {pin} {net}: the pin is on {self.pin_net(inst, pin)}")
        if not self.exists(net):
            fail(f"connect {inst} {pin} {net}: no such net")
        self.override[(inst, pin)] = net
        self.gained[net].add((inst, pin))
        self.lost[net].discard((inst, pin))

    def apply(self, text):
        order = {"net": 0, "disconnect": 1, "connect": 2}
        stage = 0
        for number, line in enumerate(text.splitlines(), 1):
            if not line or line.startswith("#"):
                continue
            fields = line.split(" ")
            if fields[0] not in order or len(fields) != (2 if fields[0] == "net" else 4):
                fail(f"patch line {number} unreadable: {line}")
            if order[fields[0]] < stage:
                fail(f"patch line {number} out of order: {line}")
            stage = order[fields[0]]
            for name in fields[1:]:
                if name in self.ambiguous:
                    fail(f"patch line {number}: {name} names two database objects")
            if fields[0] == "net":
                if not fields[1].startswith(NET_PREFIX):
                    fail(f"patch line {number}: new net without the prefix {NET_PREFIX}")
                self.create(fields[1])
            elif fields[0] == "disconnect":
                self.disconnect(*fields[1:])
            else:
                self.connect(*fields[1:])


# database nets after the patch, down to the roots of the module's inputs and to registers
class LayoutCircuit(Circuit):
    def __init__(self, layout, liberty, roots, cells):
        super().__init__()
        self.layout = layout
        self.liberty = liberty
        self.roots = roots
        self.cells = cells

    def node(self, key):
        if key in self.nodes:
            return self.nodes[key]
        if key.startswith("!"):
            node = ("fn", ("not", ("var", "A")), {"A": key[1:]})
        elif key in self.roots:
            node = ("var", f"net:{key}", False)
        else:
            drivers = self.layout.drivers(key)
            if len(drivers) != 1:
                fail(f"net {key} has {len(drivers)} drivers after the patch")
            inst, pin = drivers[0]
            if inst == "port":
                fail(f"net {key} reaches port {pin}, which is no input of the changed module")
            cell = self.liberty.get(self.layout.master(inst))
            kind = cell.kind() if cell else "other"
            if kind == "logic":
                node = ("fn", cell.function(pin), {name: self.layout.pin_net(inst, name) or "$0"
                                                   for name in cell.inputs()})
            elif kind == "flop":
                if inst not in self.cells:
                    fail(f"register {inst} outside the changed module feeds it")
                node = state_node(cell, pin, f"state:{self.cells[inst]}")
            else:
                node = ("var", f"out:{self.cells.get(inst, inst)}.{pin}[0]", False)
        self.nodes[key] = node
        return node


def root_of(layout, liberty, net):
    inverted = False
    for _ in range(1000):
        drivers = layout.drivers(net)
        if len(drivers) != 1 or drivers[0][0] == "port":
            return net, inverted
        inst, pin = drivers[0]
        cell = liberty.get(layout.master(inst))
        if not cell or cell.kind() != "logic" or len(cell.inputs()) != 1:
            return net, inverted
        name = cell.inputs()[0]
        table = [evaluate(cell.function(pin), {name: value}, 1) for value in (0, 1)]
        if table not in ([0, 1], [1, 0]):
            return net, inverted
        inverted ^= table == [1, 0]
        net = layout.pin_net(inst, name)
    fail(f"no root found for net {net}")


def identity_buffer(layout, liberty, inst):
    cell = liberty.get(layout.master(inst))
    if not cell or cell.kind() != "logic" or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return None
    name, output = cell.inputs()[0], cell.outputs()[0]
    if [evaluate(cell.function(output), {name: value}, 1) for value in (0, 1)] != [0, 1]:
        return None
    return name, output


# nets that carry the same value as net: its buffer tree, from the top buffer down
def buffer_tree(layout, liberty, net, stops):
    top = net
    for _ in range(1000):
        if top in stops:
            break
        drivers = layout.drivers(top)
        if len(drivers) != 1 or drivers[0][0] == "port":
            break
        pins = identity_buffer(layout, liberty, drivers[0][0])
        if not pins or not layout.pin_net(drivers[0][0], pins[0]):
            break
        top = layout.pin_net(drivers[0][0], pins[0])
    tree, stack = [], [top]
    while stack:
        current = stack.pop()
        if current in tree:
            continue
        tree.append(current)
        for inst, _ in layout.loads(current):
            pins = identity_buffer(layout, liberty, inst) if inst != "port" else None
            if pins and layout.pin_net(inst, pins[1]):
                stack.append(layout.pin_net(inst, pins[1]))
    return tree


def nearest_copy(layout, liberty, net, point, stops, trees, places):
    if net not in trees:
        trees[net] = buffer_tree(layout, liberty, net, stops)
    best = None
    for copy in trees[net]:
        if copy not in places:
            places[copy] = [layout.place(*pin) for pin in layout.drivers(copy) + layout.loads(copy)]
        for place in places[copy]:
            option = (distance(place, point), copy, place)
            if best is None or option < best:
                best = option
    return best[1], best[2]


# placement

def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def mean(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name.split("$")[0]).strip("_")


# patch

def map_region(folder, verilog_text):
    source = os.path.join(folder, "region.v")
    mapped = os.path.join(folder, "region.json")
    with open(source, "w") as handle:
        handle.write(verilog_text)
    script = (f"read_verilog {source}; hierarchy -top region; proc; opt_clean; techmap; opt -fast; "
              f"abc -g {ABC_GATES}; opt_clean -purge; write_json {mapped}")
    result = subprocess.run([YOSYS, "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not map the patch region:\n{result.stdout}{result.stderr}")
    with open(mapped) as handle:
        return json.load(handle)["modules"]["region"]


def pin_mapping(cell, gate):
    _, gate_pins, function = GATE_TYPES[gate]
    output = cell.outputs()
    inputs = cell.inputs()
    if len(output) != 1 or len(inputs) != len(gate_pins):
        fail(f"{cell.name} does not fit {gate}")
    tree = cell.function(output[0])
    for order in itertools.permutations(inputs):
        if all(evaluate(tree, dict(zip(order, values)), 1) == function(values)
               for values in itertools.product((0, 1), repeat=len(inputs))):
            return dict(zip(gate_pins, order)), output[0]
    fail(f"{cell.name} does not compute {gate}")


class Spares:
    def __init__(self, layout, liberty, prefix):
        pattern = re.compile(rf"^({re.escape(prefix)}\d{{3}})_(\w+)$")
        self.free = defaultdict(list)
        self.ties = {}
        self.island = {}
        for name in sorted(layout.insts):
            match = pattern.match(name)
            if not match:
                continue
            island, kind = match.groups()
            self.island[name] = island
            master = layout.master(name)
            if kind == "tie":
                self.ties[island] = (name, f"{island}_lo", layout.place(name))
                continue
            cell = liberty.get(master)
            if cell is None:
                fail(f"no Liberty cell {master} for spare {name}")
            clocks = cell.clock_pins()
            idle = all(layout.pin_net(name, pin) == f"{island}_lo" for pin in cell.inputs() if pin not in clocks)
            idle = idle and all(layout.pin_net(name, pin) is None for pin in cell.outputs())
            if idle:
                self.free[master].append((name, layout.place(name)))
        if not self.ties:
            fail(f"no spare island ({prefix}NNN_tie) in the database")

    def nearest_tie(self, point):
        return min(self.ties.values(), key=lambda tie: (distance(tie[2], point), tie[1]))[1]


class Patch:
    def __init__(self):
        self.nets = []
        self.groups = []

    def group(self, comments):
        entry = {"comments": comments, "disconnect": [], "connect": []}
        self.groups.append(entry)
        return entry

    def text(self, header):
        lines = list(header)
        lines += [f"net {net}" for net in self.nets]
        for stage in ("disconnect", "connect"):
            for entry in self.groups:
                if entry[stage]:
                    lines += entry["comments"]
                    lines += [f"{stage} {inst} {pin} {net}" for inst, pin, net in entry[stage]]
        return "\n".join(lines) + "\n"



def compare_module(name, base, new, libraries, folder):
    views = [Netlist(design, name, flatten=False) for design in (base, new)]
    old, current = [netlist_circuit(view, library, lambda port, index: (f"in:{port}[{index}]", False),
                                    lambda cell: f"state:{cell}")
                    for view, library in zip(views, libraries)]
    if set(old.endpoints) != set(current.endpoints) or set(old.clocks) != set(current.clocks):
        return "changed"
    pairs = [(current.endpoints[endpoint], old.endpoints[endpoint]) for endpoint in sorted(old.endpoints, key=str)]
    pairs += [(current.clocks[endpoint], old.clocks[endpoint]) for endpoint in sorted(old.clocks, key=str)]
    vectors = Vectors(VECTORS)
    new_values = simulate(current, [pair[0] for pair in pairs], vectors)
    old_values = simulate(old, [pair[1] for pair in pairs], vectors)
    if any(new_values[first] != old_values[second] for first, second in pairs):
        return "changed"
    result = prove(folder, current, old, pairs, PROOF_TIMEOUT)
    if result is None:
        return "proved"
    return "unproved" if result == "unknown" else "changed"


class ModulePatch:
    def __init__(self, name, path, context):
        self.name = name
        self.path = path
        self.context = context
        base, new = context["base"], context["new"]
        layout = context["layout"]
        self.old_view = Netlist(base, name, flatten=True)
        self.new_view = Netlist(new, name, flatten=True)
        whole = context["whole"]
        database_signal = context["database_signal"]

        # module inputs as database nets
        self.sources = {}
        for port, keys in self.old_view.inputs:
            for index, key in enumerate(keys):
                whole_key = key if key.startswith("$") else whole.find(f"{path}/{key}")
                found = database_signal(whole_key)
                if whole_key in ("$0", "$1"):
                    self.sources[(port, index)] = (whole_key, False)
                elif found:
                    self.sources[(port, index)] = (f"net:{found[0]}", found[1])
                else:
                    fail(f"input {port}[{index}] of {path} has no net in the database")
        self.roots = {source[4:] for source, _ in self.sources.values() if source.startswith("net:")}

        def source(port, index):
            return self.sources[(port, index)]

        def state(cell):
            return f"state:{cell}"

        self.old = netlist_circuit(self.old_view, context["base_library"], source, state)
        self.new = netlist_circuit(self.new_view, context["new_library"], source, state)
        self.database = {}
        for key in sorted(self.old.drivers):
            found = database_signal(whole.find(f"{path}/{key}"))
            if found:
                self.database[key] = found
        self.outputs = {}
        for port, keys in self.old_view.outputs:
            for index, key in enumerate(keys):
                whole_key = key if key.startswith("$") else whole.find(f"{path}/{key}")
                found = database_signal(whole_key)
                if found:
                    self.outputs[(port, index)] = found[0] if not found[1] else f"!{found[0]}"
                else:
                    self.outputs[(port, index)] = whole_key if whole_key in ("$0", "$1") else "$0"

        # new registers and their clocks
        added = sorted(set(self.new_view.cells) - set(self.old_view.cells))
        self.removed = sorted(set(self.old_view.cells) - set(self.new_view.cells))
        self.registers = [cell for cell in added if self.new.kinds[cell] == "flop"]
        strangers = [cell for cell in added if self.new.kinds[cell] == "other"]
        if strangers:
            fail(f"new cells that are neither logic nor registers: {strangers}")
        liberty, masters = context["liberty"], context["masters"]
        self.flop_master = masters["ff"]
        spare_flop = liberty[self.flop_master]
        self.spare_data, _ = spare_flop.capture()
        self.spare_output = spare_flop.outputs()[0]
        self.spare_clock = sorted(spare_flop.clock_pins())[0]
        self.spare_table = flop_table(spare_flop, self.spare_output)
        if self.spare_table not in ([0, 1], [1, 0]):
            fail(f"{self.flop_master} {self.spare_output} is no copy of its state")
        self.register_data, self.register_clock = {}, {}
        new_library = context["new_library"]
        for register in self.registers:
            kind, pins = self.new_view.cells[register]
            cell = new_library.cell(kind)
            data, _ = cell.capture()
            clocks = cell.clock_pins()
            extra = [pin for pin in pins if new_library.direction(kind, pin) == "input" and pin != data
                     and pin not in clocks]
            if extra:
                fail(f"new register {register} uses pins {extra}; a spare {self.flop_master} has only D")
            clock_source = self.new.drivers.get(pins[sorted(clocks)[0]][0])
            if not clock_source or clock_source[0] != "port":
                fail(f"new register {register} is not clocked from an input of {path}")
            clock_net, clock_inverted = self.sources[(clock_source[1], clock_source[2])]
            if clock_inverted or not clock_net.startswith("net:"):
                fail(f"new register {register} has an inverted or constant clock")
            self.register_data[register] = (data, pins[data][0])
            self.register_clock[register] = clock_net[4:]

        self.vectors = Vectors(VECTORS)
        self.detect()

        # where each changed endpoint is rewired: its pin, or the input of a buffer that serves it alone
        synthesized = set(whole.cells)
        self.attach = {}
        for endpoint in self.changed:
            cell_name, pin, index = endpoint
            inst = f"{path}/{cell_name}"
            pins = self.new_view.cells[cell_name][1]
            database_pin = f"{pin}[{index}]" if len(pins[pin]) > 1 else pin
            net = layout.pin_net(inst, database_pin)
            if net is None:
                fail(f"{inst} {database_pin} has no net in the database")
            while True:
                drivers = layout.drivers(net)
                if len(drivers) != 1 or drivers[0][0] == "port" or drivers[0][0] in synthesized:
                    break
                driver = liberty.get(layout.master(drivers[0][0]))
                if not driver or driver.kind() != "logic" or len(driver.inputs()) != 1 \
                        or len(layout.loads(net)) != 1:
                    break
                table = [evaluate(driver.function(drivers[0][1]), {driver.inputs()[0]: value}, 1) for value in (0, 1)]
                if table != [0, 1]:
                    break
                inst, database_pin = drivers[0][0], driver.inputs()[0]
                net = layout.pin_net(inst, database_pin)
            self.attach[endpoint] = (inst, database_pin, net)

    def detect(self):
        while True:
            new_values = simulate(self.new, list(self.new.endpoints.values()) + list(self.new.clocks.values()),
                                  self.vectors)
            old_values = simulate(self.old, list(self.old.endpoints.values()) + list(self.old.clocks.values()),
                                  self.vectors)
            changed, same = [], []
            for endpoint, key in sorted(self.new.endpoints.items(), key=lambda item: str(item[0])):
                if endpoint[0] in self.registers:
                    continue
                if endpoint not in self.old.endpoints:
                    fail(f"new endpoint {endpoint_label(endpoint)} on an old cell")
                if old_values[self.old.endpoints[endpoint]] != new_values[key]:
                    if endpoint[0] == "port":
                        fail(f"{endpoint_label(endpoint)} of {self.path} changes; "
                             "moving a module output is not supported")
                    changed.append(endpoint)
                else:
                    same.append((key, self.old.endpoints[endpoint]))
            for endpoint, key in sorted(self.new.clocks.items(), key=lambda item: str(item[0])):
                if endpoint[0] in self.registers:
                    continue
                if endpoint not in self.old.clocks or old_values[self.old.clocks[endpoint]] != new_values[key]:
                    fail(f"the clock of {endpoint_label(endpoint)} changes")
                same.append((key, self.old.clocks[endpoint]))
            result = prove(self.context["folder"], self.new, self.old, same, PROOF_TIMEOUT)
            if result is None:
                break
            if result == "unknown":
                fail(f"no proof that the other endpoints of {self.path} keep their function")
            self.vectors.add(result)
        self.changed = changed
        self.same = same

    def walk(self, keys, reuse, done):
        cells, boundary, visited = set(), {}, set()
        stack = list(keys)
        while stack:
            key = stack.pop()
            if key in visited or key in done or key.startswith("$"):
                continue
            visited.add(key)
            match = reuse(key)
            if match:
                boundary[key] = match
                continue
            driver = self.new.drivers.get(key)
            if driver is None:
                fail(f"net {self.new_view.name(key)} of the new netlist has no driver")
            if driver[0] == "port":
                fail(f"input {driver[1]}[{driver[2]}] has no net in the database")
            cell = driver[1]
            if self.new.kinds[cell] == "logic":
                cells.add(cell)
                stack += [source for source in self.new.node(key)[2].values()]
            elif cell not in self.registers:
                fail(f"{self.new_view.name(key)} comes from {cell}, and no database net carries it")
        return cells, boundary, visited

    def build(self, spares, patch):
        context = self.context
        layout, liberty, masters = context["layout"], context["liberty"], context["masters"]
        new_view, path = self.new_view, self.path
        lines = []
        say = lines.append
        vectors = self.vectors
        mask = vectors.mask
        old_values = simulate(self.old, sorted(self.old.drivers), vectors)
        new_values = simulate(self.new, sorted(self.new.drivers), vectors)

        # base nets that the database has, by value
        table = defaultdict(set)
        for key, (net, inverted) in self.database.items():
            value = old_values[key] ^ (mask if inverted else 0)
            if value not in (0, mask):
                table[value].add(net)

        def reuse(key):
            value = new_values[key]
            if value in (0, mask):
                return None
            if value in table:
                return sorted(table[value])[0], False
            if value ^ mask in table:
                return sorted(table[value ^ mask])[0], True
            return None

        # signals a patch can read: nets of the new netlist and base nets, in either polarity
        signals = [(new_values[key], ("new", key)) for key in sorted(self.new.drivers)
                   if new_values[key] not in (0, mask)]
        signals += sorted(((value, ("base", sorted(nets)[0])) for value, nets in table.items()),
                          key=lambda item: item[1])
        region, boundary, done = set(), {}, set()
        costs = {}

        # cost in two-input gates, about one for each operator of a cell's function
        def weight(cell_name):
            kind, pins = new_view.cells[cell_name]
            cell = context["new_library"].cell(kind)
            return sum(max(1, operators(cell.function(pin))) for pin in cell.outputs() if pin in pins)

        def cost(reference):
            if reference[0] == "base":
                return 0
            if reference not in costs:
                costs[reference] = sum(weight(cell) for cell in self.walk([reference[1]], reuse, done)[0])
            return costs[reference]

        def commit(references):
            for reference in references:
                if reference[0] == "new":
                    cells, found, visited = self.walk([reference[1]], reuse, done)
                    region.update(cells)
                    boundary.update(found)
                    done.update(visited)
            costs.clear()

        # base nets by their database names, other nets of the new netlist as new:NAME
        def label(reference, inverted=False):
            name = reference[1]
            if reference[0] == "new":
                match = reuse(reference[1])
                if match:
                    name, flipped = match
                    inverted ^= flipped
                elif self.new.drivers[reference[1]][1] in self.registers:
                    name = f"{self.new.drivers[reference[1]][1]} {self.new.drivers[reference[1]][2]}"
                else:
                    name = f"new:{new_view.name(reference[1])}"
            return f"{'~' if inverted else ''}{name}"

        # an AND of up to five signals that holds wherever the endpoint changes and stays inside target,
        # by a narrow beam search
        def conjunction(difference, target):
            if difference & ~target:
                return None
            pool = []
            for value, reference in signals:
                for inverted in (False, True):
                    term = value ^ (mask if inverted else 0)
                    if difference & ~term == 0 and term != mask:
                        pool.append((term, reference, inverted))
            beam = [((mask & ~target).bit_count(), 0, [], mask)]
            best = None
            for _ in range(5):
                expanded = {}
                for excess, total, terms, select in beam:
                    for term, reference, inverted in pool:
                        narrowed = select & term
                        left = (narrowed & ~target).bit_count()
                        if left >= excess:
                            continue
                        entry = (left, total + cost(reference) + 1, terms + [(reference, inverted)], narrowed)
                        if best and entry[1] >= best[1]:
                            continue
                        if narrowed not in expanded or entry[:2] < expanded[narrowed][:2]:
                            expanded[narrowed] = entry
                for entry in expanded.values():
                    if entry[0] == 0 and (best is None or (entry[1], str(entry[2])) < (best[1], str(best[2]))):
                        best = entry
                beam = sorted((entry for entry in expanded.values() if entry[0]),
                              key=lambda entry: (entry[0], entry[1], str(entry[2])))[:8]
                if not beam:
                    break
            return (best[2], best[3]) if best else None

        signal_value = {reference: value for value, reference in signals}

        def option(endpoint):
            key = self.new.endpoints[endpoint]
            new_value = new_values[key]
            difference = new_value ^ old_values[self.old.endpoints[endpoint]]
            best = (cost(("new", key)), "whole", [], None)
            for form, target in (("clear", ~new_value & mask), ("set", new_value)):
                found = conjunction(difference, target)
                if found:
                    total = sum(cost(reference) for reference, _ in found[0]) + len(found[0])
                    if total <= best[0]:
                        best = (total, form, found[0], None)
            held = sorted((reference, inverted) for value, reference in signals for inverted in (False, True)
                          if ((value ^ (mask if inverted else 0)) ^ new_value) & difference == 0)
            held = [item for item in held if cost(item[0]) == 0]
            for reference, inverted in held[:12]:
                value = signal_value[reference] ^ (mask if inverted else 0)
                found = conjunction(difference, ~(value ^ new_value) & mask)
                if found:
                    total = sum(cost(term) for term, _ in found[0]) + len(found[0]) + 2
                    if total < best[0]:
                        best = (total, "select", found[0], (reference, inverted))
            return best

        # internal points: base pins that take one new signal, each fixing endpoints behind it
        selects = {}
        for endpoint in self.changed:
            _, form, terms, _ = option(endpoint)
            if form in ("clear", "set"):
                value = mask
                for reference, inverted in terms:
                    value &= signal_value[reference] ^ (mask if inverted else 0)
                selects.setdefault(value, terms)
        readers = defaultdict(set)
        for key in self.old.drivers:
            node = self.old.node(key)
            if node[0] == "fn":
                for source in node[2].values():
                    readers[source].add(key)
        position = {key: index for index, key in enumerate(cone(self.old, sorted(self.old.drivers)))}
        watched = defaultdict(list)
        for group in (self.old.endpoints, self.old.clocks):
            for endpoint, key in group.items():
                wanted = self.new.endpoints.get(endpoint, self.new.clocks.get(endpoint))
                if wanted is not None:
                    watched[key].append((endpoint, new_values[wanted]))
        outputs_of = defaultdict(int)
        for key, driver in self.old.drivers.items():
            if driver[0] == "cell":
                outputs_of[driver[1]] += 1

        def substitute(changes):
            reached, stack = set(), [key for key, _ in changes]
            while stack:
                key = stack.pop()
                if key not in reached:
                    reached.add(key)
                    stack.extend(readers[key])
            values = {}
            for key in sorted(reached, key=position.get):
                node = self.old.node(key)
                inputs = {pin: changes.get((key, pin), values.get(source, old_values.get(source, 0)))
                          for pin, source in node[2].items()}
                values[key] = evaluate(node[1], inputs, mask)
            fixed, broken = set(), False
            for key, value in values.items():
                for endpoint, wanted in watched.get(key, []):
                    if value != wanted:
                        broken = True
                    elif endpoint in changed_left:
                        fixed.add(endpoint)
            return (None if broken else fixed)

        changed_left = set(self.changed)
        area = [key for key in cone(self.old, [self.old.endpoints[endpoint] for endpoint in self.changed])
                if self.old.node(key)[0] == "fn" and self.old.drivers[key][0] == "cell"
                and outputs_of[self.old.drivers[key][1]] == 1
                and f"{path}/{self.old.drivers[key][1]}" in layout.insts]
        reach = {}

        def reaches(key):
            if key not in reach:
                found = set(endpoint for endpoint, _ in watched.get(key, []))
                for reader in readers[key]:
                    found |= reaches(reader)
                reach[key] = frozenset(found)
            return reach[key]

        # single pins, and every pin of one base net that reaches the same endpoints
        trials = []
        shared = defaultdict(list)
        for key in area:
            for pin, source in sorted(self.old.node(key)[2].items()):
                if source in self.database:
                    trials.append((source, [(key, pin)]))
                    shared[(old_values[source], reaches(key))].append((source, key, pin))
        trials += [(sorted(pins)[0][0], [(key, pin) for _, key, pin in pins])
                   for _, pins in sorted(shared.items(), key=lambda item: sorted(item[1])) if len(pins) > 1]
        groups = {}
        for source, trial_pins in trials:
            original = old_values[source]
            for select, terms in sorted(selects.items(), key=lambda item: str(item[1])):
                for form in ("or", "and"):
                    for inverted in (False, True):
                        term = select ^ (mask if inverted else 0)
                        value = original | term if form == "or" else original & ~term & mask
                        if value == original:
                            continue
                        fixed = substitute({item: value for item in trial_pins})
                        if fixed:
                            group = groups.setdefault(value, {"pins": [], "fixed": set(),
                                                              "recipe": (source, terms, form, inverted)})
                            group["pins"] += [item for item in trial_pins if item not in group["pins"]]
                            group["fixed"] |= fixed

        def database_pin(key, pin, source):
            inst = f"{path}/{self.old.drivers[key][1]}"
            net, inverted = self.database[source]
            wanted = root_of(layout, liberty, net)
            wanted = (wanted[0], wanted[1] ^ inverted)
            cell = liberty.get(layout.master(inst))
            for name in [pin] + [other for other in (cell.inputs() if cell else []) if other != pin]:
                current = layout.pin_net(inst, name)
                if current and root_of(layout, liberty, current) == wanted:
                    return inst, name, current
            return None

        chosen_groups, changes = [], {}
        for value, group in sorted(groups.items(), key=lambda item: (-len(item[1]["fixed"]), str(item[1]["recipe"]))):
            if len(group["fixed"] & changed_left) < 2:
                continue
            pins = []
            for key, pin in group["pins"]:
                found = database_pin(key, pin, self.old.node(key)[2][pin])
                if found:
                    pins.append(((key, pin), found))
            trial = dict(changes)
            trial.update({item: value for item, _ in pins})
            fixed = substitute(trial) if pins else None
            if not fixed or len(fixed) < 2:
                continue
            changes = trial
            chosen_groups.append((value, group["recipe"], pins, fixed))
            changed_left -= fixed
            commit([reference for reference, _ in group["recipe"][1]])

        # each other endpoint: its whole new cone, or a select over its old net
        forms = {}
        for endpoint in self.changed:
            if endpoint not in changed_left:
                continue
            _, form, terms, held = option(endpoint)
            forms[endpoint] = (form, terms, held)
            key = self.new.endpoints[endpoint]
            commit([("new", key)] if form == "whole" else [reference for reference, _ in terms]
                   + ([held[0]] if held else []))
        for register in self.registers:
            commit([("new", self.register_data[register][1])])

        say(f"Changed module {self.name}, instance {path}: {len(self.old_view.cells)} cells in release 1.3's "
            f"netlist, {len(new_view.cells)} in the new one.")
        say(f"Changed endpoints ({len(self.changed)}; found on {vectors.width} random vectors and "
            f"{len(vectors.counterexamples)} counterexamples with {Vectors.NEIGHBOURS} neighbours each; "
            f"the other {len(self.same)} endpoints and clock pins proved equal):")
        fixers = {endpoint: index for index, (_, _, _, fixed) in enumerate(chosen_groups) for endpoint in fixed}
        for endpoint in self.changed:
            if endpoint in fixers:
                how = f"through signal p{fixers[endpoint] + 1} on base pins"
            else:
                form, terms, held = forms[endpoint]
                condition = " & ".join(label(reference, inverted) for reference, inverted in terms)
                how = {"whole": "its whole new cone", "clear": f"old value cleared where {condition}",
                       "set": f"old value set where {condition}",
                       "select": f"{label(*held) if held else ''} where {condition}, else the old value"}[form]
            say(f"  {endpoint_label(endpoint)}: {how}")
        for register in self.registers:
            say(f"  {register} {self.register_data[register][0]} (new register, clocked by "
                f"{self.register_clock[register]})")
        for cell in self.removed:
            if self.old.kinds[cell] != "logic":
                say(f"  {cell} is gone from the new netlist and stays in the layout unused")
        say("")
        for index, (_, (source, terms, form, inverted), pins, fixed) in enumerate(chosen_groups):
            net, net_inverted = self.database[source]
            condition = " & ".join(label(reference, flag) for reference, flag in terms)
            formula = (f"{'~' if net_inverted else ''}{net} | {'~' if inverted else ''}({condition})" if form == "or"
                       else f"{'~' if net_inverted else ''}{net} & ~{'~' if inverted else ''}({condition})")
            say(f"Signal p{index + 1} = {formula} replaces the base net on {len(pins)} pins and fixes "
                f"{len(fixed)} endpoints:")
            for _, (inst, pin, current) in pins:
                say(f"  {inst} {pin} (now on {current})")
            say("")
        counts = defaultdict(int)
        for cell in region:
            counts[new_view.cells[cell][0]] += 1
        say(f"Region taken from the new netlist: {len(region)} cells and {len(self.registers)} registers"
            + (f" ({', '.join(f'{count} {kind}' for kind, count in sorted(counts.items()))})." if counts else "."))
        say("Reused base nets (new netlist net: database net):")
        for key in sorted(boundary, key=new_view.name):
            net, inverted = boundary[key]
            say(f"  {new_view.name(key)}: {'inverse of ' if inverted else ''}{net}")
        for endpoint in self.changed:
            if endpoint in forms and forms[endpoint][0] != "whole":
                say(f"  old value of {endpoint_label(endpoint)}: {self.attach[endpoint][2]}")
        say("")

        # region in spare functions
        wires = {}

        def wire(key):
            if key == "$1":
                return "1'b1"
            if key.startswith("$"):
                return "1'b0"
            if key not in wires:
                wires[key] = f"w{len(wires)}"
            return wires[key]

        inputs, assigns, outputs = {}, [], []

        # one input for each value, so that a net and its complement elsewhere share logic
        by_value = {}

        def input_for(net, value):
            if value not in by_value:
                inputs[net] = f"i{len(inputs)}"
                by_value[value] = inputs[net]
                by_value[value ^ mask] = f"~{inputs[net]}"
            return by_value[value]

        def expression_of(reference, inverted=False):
            text = wire(reference[1]) if reference[0] == "new" else input_for(reference[1], signal_value[reference])
            return f"~{text}" if inverted else text

        def condition_of(terms):
            return "(" + " & ".join(expression_of(reference, inverted) for reference, inverted in terms) + ")"

        for key in sorted(boundary, key=new_view.name):
            net, inverted = boundary[key]
            carried = new_values[key] ^ (mask if inverted else 0)
            assigns.append(f"  assign {wire(key)} = {'~' if inverted else ''}{input_for(net, carried)};")
        flop_inputs = {register: f"q{index}" for index, register in enumerate(self.registers)}
        for register in self.registers:
            kind, pins = new_view.cells[register]
            cell = context["new_library"].cell(kind)
            captured = f"~{flop_inputs[register]}" if self.spare_table == [1, 0] else flop_inputs[register]
            for pin in cell.outputs():
                if pin in pins:
                    values = tuple(flop_table(cell, pin))
                    expression = {(0, 1): captured, (1, 0): f"~({captured})", (0, 0): "1'b0", (1, 1): "1'b1"}[values]
                    assigns.append(f"  assign {wire(pins[pin][0])} = {expression};")
        for cell_name in sorted(region):
            kind, pins = new_view.cells[cell_name]
            cell = context["new_library"].cell(kind)
            names = {pin: wire(pins[pin][0]) if pin in pins else "1'b0" for pin in cell.inputs()}
            for pin in cell.outputs():
                if pin in pins:
                    assigns.append(f"  assign {wire(pins[pin][0])} = {verilog(cell.function(pin), names)};")
        sinks = []

        def output(expression, sink):
            outputs.append(f"o{len(sinks)}")
            assigns.append(f"  assign o{len(sinks)} = {expression};")
            sinks.append(sink)

        for index, (_, (source, terms, form, inverted), _, _) in enumerate(chosen_groups):
            net, net_inverted = self.database[source]
            base = f"{'~' if net_inverted else ''}{input_for(net, old_values[source] ^ (mask if net_inverted else 0))}"
            select = f"{'~' if inverted else ''}{condition_of(terms)}"
            output(f"{base} | {select}" if form == "or" else f"{base} & ~{select}", ("pins", index))
        for endpoint in self.changed:
            if endpoint not in forms:
                continue
            form, terms, held = forms[endpoint]
            old = input_for(self.attach[endpoint][2], old_values[self.old.endpoints[endpoint]])
            if form == "whole":
                expression = wire(self.new.endpoints[endpoint])
            elif form == "clear":
                expression = f"~{condition_of(terms)} & {old}"
            elif form == "set":
                expression = f"{condition_of(terms)} | {old}"
            else:
                expression = f"({condition_of(terms)} & {expression_of(*held)}) | (~{condition_of(terms)} & {old})"
            output(expression, ("endpoint", endpoint))
        for register in self.registers:
            output(wire(self.register_data[register][1]), ("register", register))
        ports = list(inputs.values()) + list(flop_inputs.values())
        text = (f"module region({', '.join(ports + outputs)});\n"
                + "".join(f"  input {port};\n" for port in ports)
                + "".join(f"  output {port};\n" for port in outputs)
                + "".join(f"  wire {name};\n" for name in wires.values())
                + "\n".join(assigns) + "\nendmodule\n")
        module = map_region(context["folder"], text)

        bit_source = {}
        nets_by_input = {identifier: net for net, identifier in inputs.items()}
        registers_by_input = {identifier: register for register, identifier in flop_inputs.items()}
        for port, info in module["ports"].items():
            if info["direction"] == "input":
                bit_source[info["bits"][0]] = (("net", nets_by_input[port]) if port in nets_by_input
                                               else ("flop", registers_by_input[port]))
        gates = {}
        for cell_name, cell in module["cells"].items():
            if cell["type"] not in GATE_TYPES:
                fail(f"abc left a {cell['type']} in the region")
            gates[cell_name] = cell
            bit_source[cell["connections"]["Y"][0]] = ("gate", cell_name)

        def origin(bit):
            if isinstance(bit, str):
                if bit not in "01":
                    fail(f"abc left an undefined bit {bit!r}")
                return ("const", int(bit))
            return bit_source[bit]

        level = {}

        def depth(cell_name):
            if cell_name not in level:
                level[cell_name] = 1 + max([depth(origin(bits[0])[1])
                                            for pin, bits in gates[cell_name]["connections"].items()
                                            if pin != "Y" and origin(bits[0])[0] == "gate"], default=0)
            return level[cell_name]

        prefix = context["gate_prefix"]
        order = sorted(gates, key=lambda cell_name: (depth(cell_name), cell_name))
        identity = {cell_name: f"{prefix}g{index + 1:02d}" for index, cell_name in enumerate(order)}
        flop_identity = {register: f"{prefix}f{index + 1:02d}" for index, register in enumerate(self.registers)}
        output_source = {sink: origin(module["ports"][f"o{index}"]["bits"][0]) for index, sink in enumerate(sinks)}

        # nodes: gates and spare flops, with their inputs and the sinks they feed
        nodes = {}
        for cell_name in order:
            kind = gates[cell_name]["type"]
            master = masters[GATE_TYPES[kind][0]]
            mapping, output_pin = pin_mapping(liberty[master], kind)
            node_inputs = [(mapping[pin], origin(gates[cell_name]["connections"][pin][0]))
                           for pin in GATE_TYPES[kind][1]]
            nodes[identity[cell_name]] = {"master": master, "function": GATE_NAMES[kind], "inputs": node_inputs,
                                          "output": output_pin, "net": f"{NET_PREFIX}{identity[cell_name]}"}
        for register in self.registers:
            nodes[flop_identity[register]] = {"master": self.flop_master, "function": "DFF",
                                              "inputs": [(self.spare_data, output_source[("register", register)])],
                                              "output": self.spare_output,
                                              "net": f"{NET_PREFIX}{sanitize(register)}", "register": register}

        def source_node(item):
            if item[0] == "gate":
                return identity[item[1]]
            if item[0] == "flop":
                return flop_identity[item[1]]
            return None

        # a constant one: a tie-high net of the base, or a spare inverter on its own tie
        constant_one = None
        needs_one = [sink for sink, item in output_source.items() if item == ("const", 1)]
        needs_one += [node for node, info in nodes.items() if ("const", 1) in [item for _, item in info["inputs"]]]
        if needs_one:
            if context["one_nets"]:
                constant_one = ("net", context["one_nets"][0])
                say(f"A constant 1 comes from the base's net {context['one_nets'][0]}.")
            else:
                one = f"{prefix}c01"
                nodes[one] = {"master": masters["inv"], "function": "NOT", "inputs": [],
                              "output": liberty[masters["inv"]].outputs()[0], "net": f"{NET_PREFIX}{one}"}
                constant_one = ("one", one)
                say("A constant 1 comes from a spare inverter on its own island tie, since the base has no "
                    "constant-1 net.")
        zeros = [sink for sink, item in output_source.items() if item == ("const", 0)]
        if zeros:
            say("A constant 0 comes from the nearest island tie net.")
        if not zeros and not needs_one:
            say("No constant is needed: every constant of the new netlist is folded into the logic above.")

        def resolve(item):
            return constant_one if item == ("const", 1) else item

        def driver_place(net):
            drivers = layout.drivers(net)
            if not drivers:
                fail(f"database net {net} has no driver")
            return layout.place(*drivers[0])

        # targets: the mean of the pins that a gate drives and of the nearest copy of each base net it
        # reads, any net of that net's buffer tree; gates between gates sit among their neighbours
        anchors, neighbours, reads = defaultdict(list), defaultdict(set), defaultdict(list)
        for node, info in nodes.items():
            for index, (_, item) in enumerate(info["inputs"]):
                item = resolve(item)
                other = item[1] if item[0] == "one" else source_node(item)
                if item[0] == "net":
                    reads[node].append((index, item[1]))
                elif other:
                    neighbours[node].add(other)
                    neighbours[other].add(node)
        for sink, item in output_source.items():
            item = resolve(item)
            owner = item[1] if item[0] == "one" else source_node(item)
            if not owner:
                continue
            if sink[0] == "endpoint":
                anchors[owner].append(layout.place(*self.attach[sink[1]][:2]))
            elif sink[0] == "pins":
                anchors[owner] += [layout.place(inst, pin) for _, (inst, pin, _) in chosen_groups[sink[1]][2]]
            else:
                neighbours[owner].add(flop_identity[sink[1]])
                neighbours[flop_identity[sink[1]]].add(owner)
        everything = [point for node in nodes for point in anchors[node]]
        centre = mean(everything) if everything else \
            mean([driver_place(net) for node in nodes for _, net in reads[node]] or [(0.0, 0.0)])
        targets = {node: mean(anchors[node]) if anchors[node] else None for node in nodes}
        copies, trees, places = {}, {}, {}
        for _ in range(6):
            for node in sorted(nodes):
                known = [targets[other] for other in sorted(neighbours[node]) if targets[other]]
                here = targets[node] or (mean(known) if known else centre)
                points = list(anchors[node])
                for index, net in reads[node]:
                    copies[(node, index)] = nearest_copy(layout, liberty, net, here, self.roots, trees, places)
                    points.append(copies[(node, index)][1])
                if points:
                    targets[node] = mean(points)
                elif known:
                    targets[node] = mean(known)
        for node in nodes:
            if targets[node] is None:
                targets[node] = centre

        # spare choice, nearest first over all gates
        clock_roots = {}
        for spare, _ in spares.free.get(self.flop_master, []) if self.registers else []:
            clock_roots[spare] = root_of(layout, liberty, layout.pin_net(spare, self.spare_clock))
        chosen = {}
        remaining = sorted(nodes)
        while remaining:
            options = []
            for node in remaining:
                choices = spares.free.get(nodes[node]["master"], [])
                if "register" in nodes[node]:
                    root = self.register_clock[nodes[node]["register"]]
                    choices = [choice for choice in choices if clock_roots.get(choice[0]) == (root, False)]
                if not choices:
                    fail(f"no free spare {nodes[node]['master']} left for gate {node}")
                spare, place = min(choices, key=lambda choice: (distance(choice[1], targets[node]), choice[0]))
                options.append((distance(place, targets[node]), node, spare))
            gap, node, spare = min(options)
            chosen[node] = (spare, gap)
            spares.free[nodes[node]["master"]] = [choice for choice in spares.free[nodes[node]["master"]]
                                                  if choice[0] != spare]
            remaining.remove(node)

        # patch lines
        def net_of(item, point, read=None):
            item = resolve(item)
            if item[0] == "net":
                return copies[read][0] if read in copies else item[1]
            if item[0] == "const":
                return spares.nearest_tie(point)
            if item[0] == "one":
                return nodes[item[1]]["net"]
            return nodes[source_node(item)]["net"]

        say("Spares (the target is the mean of the gate's base pins' places, or of its neighbours' targets; "
            "distances are Manhattan, in um):")
        say(f"  {'gate':5} {'function':8} {'spare':18} {'master':21} {'target':>16} {'um':>6}  nets")
        for node in sorted(nodes, key=lambda node: (node[len(prefix)] == "f", node)):
            info = nodes[node]
            spare, gap = chosen[node]
            tie = f"{spares.island[spare]}_lo"
            patch.nets.append(info["net"])
            entry = patch.group([f"# spare {spare} {info['master']} gate {node} distance_um {gap:.2f}"])
            used = []
            for index, (pin, item) in enumerate(info["inputs"]):
                if item == ("const", 0):
                    used.append(f"{pin}={tie}")
                    continue
                net = net_of(item, layout.place(spare), (node, index))
                entry["disconnect"].append((spare, pin, tie))
                entry["connect"].append((spare, pin, net))
                used.append(f"{pin}={net}")
            if not info["inputs"]:
                used.append(f"{liberty[info['master']].inputs()[0]}={tie}")
            entry["connect"].append((spare, info["output"], info["net"]))
            used.append(f"{info['output']}={info['net']}")
            target = f"({targets[node][0]:.2f}, {targets[node][1]:.2f})"
            say(f"  {node:5} {info['function']:8} {spare:18} {info['master']:21} {target:>16} {gap:6.2f}  "
                f"{' '.join(used)}")
        for node, info in sorted(nodes.items()):
            if "register" in info:
                say(f"  {node} holds {info['register']}; {chosen[node][0]} {self.spare_clock} stays on its "
                    f"clock leaf, whose root is {self.register_clock[info['register']]}.")
        say("")
        for index, (_, _, pins, _) in enumerate(chosen_groups):
            for _, (inst, pin, net) in pins:
                target = net_of(output_source[("pins", index)], layout.place(inst, pin))
                entry = patch.group([f"# {inst} {pin} takes signal p{index + 1}"])
                entry["disconnect"].append((inst, pin, net))
                entry["connect"].append((inst, pin, target))
        say("Endpoints rewired:")
        for endpoint in self.changed:
            if endpoint not in forms:
                continue
            inst, pin, net = self.attach[endpoint]
            target = net_of(output_source[("endpoint", endpoint)], layout.place(inst, pin))
            entry = patch.group([f"# {path}/{endpoint_label(endpoint)}"])
            entry["disconnect"].append((inst, pin, net))
            entry["connect"].append((inst, pin, target))
            via = "" if inst == f"{path}/{endpoint[0]}" else f" (at {inst} {pin}, a buffer that serves it alone)"
            say(f"  {endpoint_label(endpoint)}{via}: {net} -> {target}")
        say("")
        gate_counts = defaultdict(int)
        for info in nodes.values():
            gate_counts[info["function"]] += 1
        kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(gate_counts.items()))
        say(f"Spares used: {len(nodes)} ({kinds}), "
            f"largest distance {max((gap for _, gap in chosen.values()), default=0):.2f} um.")
        say("")
        self.spare_registers = {chosen[flop_identity[register]][0]: register for register in self.registers}
        return lines

    def check(self, layout):
        context = self.context
        cells = {f"{self.path}/{cell}": cell for cell in self.old_view.cells if self.old.kinds[cell] != "logic"}
        cells.update(self.spare_registers)
        circuit = LayoutCircuit(layout, context["liberty"], self.roots, cells)
        spare_of = {register: spare for spare, register in self.spare_registers.items()}
        pairs = []
        for endpoint, key in sorted(self.new.endpoints.items(), key=lambda item: str(item[0])):
            cell_name, pin, index = endpoint
            if cell_name == "port":
                pairs.append((key, self.outputs[(pin, index)]))
                continue
            pins = self.new_view.cells[cell_name][1]
            if cell_name in spare_of:
                inst, database_pin = spare_of[cell_name], self.spare_data
            else:
                inst = f"{self.path}/{cell_name}"
                database_pin = f"{pin}[{index}]" if len(pins[pin]) > 1 else pin
            pairs.append((key, layout.pin_net(inst, database_pin) or "$0"))
        vectors = Vectors(CHECK_VECTORS)
        vectors.counterexamples = list(self.vectors.counterexamples)
        gold = simulate(self.new, [pair[0] for pair in pairs], vectors)
        gate = simulate(circuit, [pair[1] for pair in pairs], vectors)
        endpoints = sorted(self.new.endpoints, key=str)
        self.mismatches = [endpoint_label(endpoint) for endpoint, (first, second) in zip(endpoints, pairs)
                           if gold[first] != gate[second]]
        result = prove(context["folder"], self.new, circuit, pairs, PROOF_TIMEOUT)
        if result == "unknown":
            fail(f"self-check of {self.path}: the proof ran out of time")
        if result is None and self.mismatches:
            fail(f"self-check of {self.path}: simulation and proof disagree")
        for spare, register in sorted(self.spare_registers.items()):
            root = root_of(layout, context["liberty"], layout.pin_net(spare, self.spare_clock))
            if root != (self.register_clock[register], False):
                fail(f"self-check: spare {spare} is clocked from {root}")
        self.check_line = (f"Self-check of {self.path}: with the patch applied to release 1.3's database, every one of "
                           f"the new netlist's {len(pairs)} endpoints is equal on {vectors.total} vectors "
                           f"({CHECK_VECTORS} random) and proved equal by SAT.")
        return result


def main(arguments):
    if len(arguments) != 5:
        sys.exit("usage: metal_patch.py BASE_NETLIST NEW_NETLIST BASE_DATABASE PATCH REPORT")
    base_path, new_path, database_path, patch_path, report_path = arguments
    started = time.time()
    for path in (patch_path, report_path):
        if os.path.exists(path):
            os.remove(path)
    settings = read_settings(f"{ROOT}/flow/config.mk")
    prefix = settings["PCA_SPARE_PREFIX"]
    masters = {kind: master for kind, master in spare_plan(settings).values()}
    report = []

    with tempfile.TemporaryDirectory() as folder:
        base = read_netlist(base_path, folder, "base")
        new = read_netlist(new_path, folder, "new")
        if not os.path.isfile(database_path):
            fail(f"database {database_path} not found")
        database = odb.dbDatabase.create()
        odb.read_db(database, database_path)
        block = database.getChip().getBlock()
        layout = Layout(block)

        kinds = {cell["type"] for design in (base, new) for module in design.values()
                 for cell in module["cells"].values() if cell["type"] not in design}
        kinds |= {inst.getMaster().getName() for inst in block.getInsts()}
        kinds |= set(masters.values())
        liberty = read_liberty(LIBERTY_DIR, kinds)
        libraries = (Library(base, database, liberty), Library(new, database, liberty))

        # modules compared
        if set(base) != set(new):
            fail(f"module lists differ: {sorted(set(base) ^ set(new))}")
        top = top_module(base)
        verdicts = defaultdict(list)
        for name in sorted(base):
            if module_shape(base[name]) == module_shape(new[name]):
                verdicts["identical"].append(name)
                continue
            if base[name]["ports"] != new[name]["ports"]:
                fail(f"module {name} has other ports in the new netlist")
            verdicts[compare_module(name, base, new, libraries, folder)].append(name)
        if verdicts["unproved"]:
            fail(f"no proof that these modules keep their function: {verdicts['unproved']}")
        if not verdicts["changed"]:
            fail("the netlists have the same function: nothing to patch")
        paths = instance_paths(base, top)
        report.append(f"Modules: {len(base)}. Identical: {len(verdicts['identical'])}. Restructured by synthesis and "
                      f"proved equal (every endpoint, registers matched by name): {len(verdicts['proved'])}. "
                      f"Changed: {len(verdicts['changed'])}.")
        for name in verdicts["proved"]:
            report.append(f"  restructured {name}")
        for name in verdicts["changed"]:
            report.append(f"  changed {name}")
        report.append("")

        whole = Netlist(base, top, flatten=True)
        whole_drivers = {}
        for cell_name, (kind, pins) in whole.cells.items():
            for pin, keys in pins.items():
                if libraries[0].direction(kind, pin) == "output":
                    for index, key in enumerate(keys):
                        whole_drivers[key] = (cell_name, pin, index)
        for port, keys in whole.inputs:
            width = len(base[top]["ports"][port]["bits"])
            for index, key in enumerate(keys):
                whole_drivers[key] = ("port", f"{port}[{index}]" if width > 1 else port, index)

        # a net of the base netlist as a database net, taken at its driver pin
        def database_signal(key, depth=0):
            source = whole_drivers.get(key)
            if key.startswith("$") or depth > 50 or source is None:
                return None
            if source[0] == "port":
                term = block.findBTerm(source[1])
                net = term.getNet() if term else None
                return (plain(net.getName()), False) if net else None
            cell_name, pin, index = source
            kind, pins = whole.cells[cell_name]
            cell = libraries[0].cell(kind)
            if cell_name in layout.insts:
                net = layout.pin_net(cell_name, pin if cell else f"{pin}[{index}]")
                return (net, False) if net else None
            # a synthesis buffer or inverter that the flow removed
            if cell and cell.kind() == "logic" and len(cell.inputs()) == 1:
                name = cell.inputs()[0]
                table = [evaluate(cell.function(pin), {name: value}, 1) for value in (0, 1)]
                found = database_signal(pins[name][0], depth + 1)
                if found and table in ([0, 1], [1, 0]):
                    return found[0], found[1] ^ (table == [1, 0])
            return None

        highs = {name: cell.outputs()[0] for name, cell in liberty.items() if cell.kind() == "logic"
                 and len(cell.outputs()) == 1 and cell.function(cell.outputs()[0]) == ("const", 1)}
        one_nets = sorted({layout.pin_net(name, highs[inst.getMaster().getName()])
                           for name, inst in layout.insts.items() if inst.getMaster().getName() in highs} - {None})
        context = {"base": base, "new": new, "whole": whole, "base_library": libraries[0],
                   "new_library": libraries[1], "liberty": liberty, "layout": layout, "masters": masters,
                   "database_signal": database_signal, "folder": folder, "one_nets": one_nets}
        modules = []
        for index, name in enumerate(verdicts["changed"]):
            if len(paths[name]) != 1:
                fail(f"module {name} has {len(paths[name])} instances")
            context = dict(context, gate_prefix="" if len(verdicts["changed"]) == 1 else f"m{index + 1}")
            modules.append(ModulePatch(name, paths[name][0], context))

        # patch, checked against the new netlist, again with each counterexample
        for round_number in range(1, ROUNDS + 1):
            layout.reset()
            spares = Spares(layout, liberty, prefix)
            patch = Patch()
            lines = []
            for module in modules:
                lines += module.build(spares, patch)
            layout.apply(patch.text([]))
            losers = sorted({net for entry in patch.groups for _, _, net in entry["disconnect"]})
            cuts = []
            for net in losers:
                if layout.loads(net):
                    continue
                for inst, pin in layout.drivers(net):
                    if inst != "port":
                        cell = liberty.get(layout.master(inst))
                        inputs = [layout.pin_net(inst, name) or "(open)" for name in (cell.inputs() if cell else [])]
                        cuts.append((inst, pin, net, inputs))
            if cuts:
                lines.append("Cells cut, since their output nets have no load after the patch:")
                for inst, pin, net, inputs in cuts:
                    entry = patch.group([f"# cut {inst}, its inputs stay on {' '.join(inputs)}"])
                    entry["disconnect"].append((inst, pin, net))
                    lines.append(f"  {inst} ({layout.master(inst)}) {pin} leaves {net}; its inputs stay on "
                                 f"{', '.join(inputs)}")
                lines.append("")
            header = ["# generated by scripts/metal_patch.py; do not edit by hand, run it again",
                      f"# {len(patch.nets)} new nets, "
                      f"{sum(len(entry['disconnect']) for entry in patch.groups)} disconnects, "
                      f"{sum(len(entry['connect']) for entry in patch.groups)} connects"]
            text = patch.text(header)
            layout.reset()
            layout.apply(text)
            examples = [module.check(layout) for module in modules]
            if not any(examples):
                break
            for module, example in zip(modules, examples):
                if example in module.vectors.counterexamples:
                    fail(f"self-check of {module.path}: the patch differs from the new netlist on a counterexample "
                         f"that it was built with; endpoints that differ: {', '.join(module.mismatches[:8])}")
                if example:
                    module.vectors.add(example)
        else:
            fail(f"no patch passed its self-check in {ROUNDS} rounds; endpoints that differ: "
                 f"{', '.join(label for module in modules for label in module.mismatches[:8])}")

        report += lines
        for module in modules:
            report.append(module.check_line)
        report.append(f"Patch rounds: {round_number} (a round that fails its proof adds the counterexample).")
        elapsed = time.time() - started
        report.append(f"Run time: {elapsed:.0f} s.")
        temporary = patch_path + ".part"
        with open(temporary, "w") as handle:
            handle.write(text)
        os.replace(temporary, patch_path)
        with open(report_path, "w") as handle:
            handle.write("\n".join(report) + "\n")
    print(f"metal_patch: {patch_path} written ({len(patch.nets)} new nets, {len(cuts)} cells cut), "
          f"report in {report_path}, {elapsed:.0f} s")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    try:
        main(sys.argv[1:])
    except PatchError as error:
        sys.exit(f"metal_patch: {error}")
