#!/usr/bin/env python3
"""Functional ECO patch"""

import argparse
import bisect
import difflib
import fnmatch
import gzip
import hashlib
import itertools
import json
import os
import random
import re
import sys
import time
from collections import Counter, defaultdict

LABEL = "eco patch"
PHYSICAL_CELLS = r"^(TAPCELL|FILLER|DECAP)"
DELAY_CELLS = r"^HB[0-9]"
ROUND_HEADINGS = ["round", "vector sets", "changed endpoints", "cut points", "rewired endpoints", "cells added",
                  "failing seed (check)", "differing"]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def say(message):
    print(f"{LABEL}: {message}", flush=True)


# Cell functions

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()])")


class Expression:
    """A Liberty function, parsed into nested tuples"""

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        stripped = text.rstrip()
        while position < len(stripped):
            match = EXPRESSION_TOKEN.match(stripped, position)
            if not match:
                raise ValueError(f"unreadable function '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"unreadable function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("|", "+"):
            self.position += 1
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("&", "*"):
                self.position += 1
            elif token is None or token in ("|", "+", ")", "^", "'"):
                return node
            node = ("and", node, self.parse_xor())

    def parse_xor(self):
        node = self.parse_unary()
        while self.peek() == "^":
            self.position += 1
            node = ("xor", node, self.parse_unary())
        return node

    def parse_unary(self):
        token = self.peek()
        if token is None:
            raise ValueError(f"unreadable function '{self.text}'")
        self.position += 1
        if token == "!":
            node = ("not", self.parse_unary())
        elif token == "(":
            node = self.parse_or()
            if self.peek() != ")":
                raise ValueError(f"unbalanced function '{self.text}'")
            self.position += 1
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"unreadable function '{self.text}'")
        while self.peek() == "'":
            self.position += 1
            node = ("not", node)
        return node

    def variables(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "var":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.variables(child) for child in node[1:]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    def python(self, names, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return names[node[1]]
        if kind == "const":
            return "M" if node[1] else "0"
        if kind == "not":
            return f"(M ^ {self.python(names, node[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({self.python(names, node[1])} {operator} {self.python(names, node[2])})"


def truth_table(expression, pins):
    rows = []
    for row in range(1 << len(pins)):
        values = {pin: (row >> index) & 1 for index, pin in enumerate(pins)}
        rows.append(expression.evaluate(values))
    return rows


# Liberty

BRACE = re.compile(r"[{}]")
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
GROUP_HEADER = re.compile(r"\s*([A-Za-z_]\w*)\s*\(\s*(.*?)\s*\)\s*$", re.S)
ATTRIBUTE = re.compile(r"([A-Za-z_]\w*)[ \t]*:[ \t]*(\"[^\"]*\"|[^;\n]*?)[ \t]*[;\n]")


class Group:
    __slots__ = ("kind", "name", "chunks", "children")

    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.chunks = []
        self.children = []

    def attributes(self):
        return {key: value.strip().strip('"').strip() for key, value in ATTRIBUTE.findall("".join(self.chunks))}


def read_liberty_groups(path):
    """Groups down to the pins of each cell, with the pins of each bus"""
    if not os.path.isfile(path):
        fail(f"missing Liberty file {path}")
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
    except (OSError, EOFError) as error:
        fail(f"cannot read Liberty file {path}: {error}")
    text = LIBERTY_COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), text).replace("\\\n", " \n")
    root = Group("file", path)
    stack = [root]
    last = 0
    for match in BRACE.finditer(text):
        position = match.start()
        current = stack[-1]
        if text[position] == "{":
            if current is None:
                stack.append(None)
            else:
                # A simple attribute may end at the line end instead of a semicolon
                chunk = text[last:position].rstrip()
                split = max(chunk.rfind(";"), chunk.rfind("\n")) + 1
                head, header = chunk[:split], chunk[split:]
                current.chunks.append(head + "\n")
                if len(stack) <= 3 or current.kind == "bus":
                    found = GROUP_HEADER.match(header)
                    if not found:
                        line = text.count("\n", 0, position) + 1
                        fail(f"{path} line {line}: unreadable group header '{header.strip()[:60]}'")
                    child = Group(found.group(1), found.group(2).strip('"'))
                    current.children.append(child)
                    stack.append(child)
                else:
                    stack.append(None)
        else:
            if current is not None:
                current.chunks.append(text[last:position] + "\n")
            stack.pop()
            if not stack:
                fail(f"{path}: a closing brace has no group")
        last = position + 1
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = [group for group in root.children if group.kind == "library"]
    if not libraries:
        fail(f"{path} holds no library group")
    return libraries


class Master:
    """One cell of the libraries, as the netlist graph sees it"""

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.problem = None
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.functions = {}
        self.clock_pins = set()
        self.endpoint_pins = {}
        self.scan_pins = set()
        self.invert = {}
        self.is_buffer = False
        self.is_inverter = False
        self.constant = None
        self.compiled = None

    def pin_bits(self, pin):
        if pin in self.buses:
            return self.buses[pin]
        if pin in self.inputs or pin in self.outputs:
            return [pin]
        return None

    def compile(self, mask):
        """Output net functions as Python callables over the input values"""
        if self.compiled is not None and self.compiled[0] == mask:
            return self.compiled[1]
        programs = []
        for output, expression in self.functions.items():
            pins = sorted(expression.variables())
            names = {pin: f"p{index}" for index, pin in enumerate(pins)}
            source = f"lambda {', '.join(names[pin] for pin in pins)}: {expression.python(names)}"
            programs.append((output, eval(source, {"M": mask}), pins))
        self.compiled = (mask, programs)
        return programs


def pseudo_master(name, function, inputs):
    """A cell for an assignment or a literal constant, which no library holds"""
    master = Master(name)
    master.kind = "logic"
    master.inputs = inputs
    master.outputs = ["Y"]
    master.functions = {"Y": Expression(function)}
    master.is_buffer = bool(inputs)
    master.constant = None if inputs else int(function)
    return master


ASSIGN = pseudo_master("assign", "A", ["A"])
LITERALS = {value: pseudo_master(f"literal {value}", str(value), []) for value in (0, 1)}


def pin_names(text):
    return [name.strip().strip('"') for name in text.split(",") if name.strip()]


def build_master(cell, types, scan_enable_pins):
    master = Master(cell.name)
    cell_attributes = cell.attributes()
    pins = {}
    groups = defaultdict(list)
    for child in cell.children:
        if child.kind == "pin":
            for name in pin_names(child.name):
                pins[name] = child.attributes()
        elif child.kind == "bus":
            bus_attributes = child.attributes()
            width = types.get(bus_attributes.get("bus_type"))
            if width is None:
                master.problem = f"bus {child.name} has no known bus_type"
                return master
            first, last = width
            step = -1 if first > last else 1
            bits = [f"{child.name}[{index}]" for index in range(first, last + step, step)]
            master.buses[child.name] = bits
            for bit in bits:
                pins[bit] = dict(bus_attributes)
            for member in child.children:
                if member.kind == "pin":
                    for name in pin_names(member.name):
                        if name in pins:
                            pins[name].update(member.attributes())
        else:
            groups[child.kind].append(child)

    for name, attributes in pins.items():
        direction = attributes.get("direction")
        if direction == "input":
            master.inputs.append(name)
        elif direction == "output":
            master.outputs.append(name)
        elif direction == "inout":
            master.problem = f"pin {name} is inout"
            return master
        if direction == "input" and attributes.get("clock") == "true":
            master.clock_pins.add(name)
        if "three_state" in attributes:
            master.problem = f"pin {name} is three-state"
            return master

    def parse(text, where):
        try:
            return Expression(text)
        except ValueError as error:
            master.problem = f"{where}: {error}"
            return None

    if not master.inputs and not master.outputs:
        master.kind = "physical"
        return master

    # Flip-flops
    if groups.get("ff"):
        if len(groups["ff"]) > 1 or groups.get("latch"):
            master.problem = "more than one storage group"
            return master
        group = groups["ff"][0]
        states = pin_names(group.name)
        attributes = group.attributes()
        next_state = parse(attributes.get("next_state", ""), "next_state")
        clocked_on = parse(attributes.get("clocked_on", ""), "clocked_on")
        if next_state is None or clocked_on is None or len(states) != 2:
            master.problem = master.problem or "ff group without next_state, clocked_on or two state names"
            return master
        master.kind = "register"
        master.clock_pins |= clocked_on.variables()
        held = {pin for pin in next_state.variables() if pin in scan_enable_pins}
        free = sorted(next_state.variables() - held)
        table = {}
        for row in range(1 << len(free)):
            values = {pin: (row >> index) & 1 for index, pin in enumerate(free)}
            values.update({pin: 0 for pin in held})
            table[row] = next_state.evaluate(values)
        depends = [pin for index, pin in enumerate(free)
                   if any(table[row] != table[row ^ (1 << index)] for row in table)]
        if len(depends) != 1:
            master.problem = f"next_state '{next_state.text}' with {', '.join(sorted(held)) or 'no scan enable'} at 0 " \
                             f"does not follow exactly one data pin"
            return master
        data = depends[0]
        master.endpoint_pins[data] = "data"
        master.scan_pins = (set(free) - {data}) | held
        for role in ("clear", "preset"):
            if role in attributes:
                expression = parse(attributes[role], role)
                if expression is None:
                    return master
                for pin in sorted(expression.variables()):
                    master.endpoint_pins[pin] = f"{role} {pin}"
        for output in master.outputs:
            function = pins[output].get("function")
            expression = parse(function or "", f"function of {output}")
            if expression is None or not expression.variables() <= set(states):
                master.problem = master.problem or f"output {output} is not a function of {', '.join(states)}"
                return master
            results = []
            for bit in (0, 1):
                values = {pin: 0 for pin in free + sorted(held)}
                values[data] = bit
                state = next_state.evaluate(values)
                results.append(expression.evaluate({states[0]: state, states[1]: 1 - state}))
            if results == [0, 1]:
                master.invert[output] = False
            elif results == [1, 0]:
                master.invert[output] = True
            else:
                master.problem = f"output {output} does not follow the stored data"
                return master
        return master

    # Latches
    if groups.get("latch"):
        group = groups["latch"][0]
        attributes = group.attributes()
        enable = parse(attributes.get("enable", ""), "latch enable")
        if enable is None:
            return master
        master.kind = "latch"
        master.clock_pins |= enable.variables()
        master.scan_pins = set(master.inputs) - master.clock_pins
        return master

    # Clock gates and macros
    if "clock_gating_integrated_cell" in cell_attributes:
        master.kind = "gate"
        for name, attributes in pins.items():
            if attributes.get("clock_gate_clock_pin") == "true":
                master.clock_pins.add(name)
            if attributes.get("clock_gate_enable_pin") == "true":
                master.endpoint_pins[name] = "enable"
            if attributes.get("clock_gate_test_pin") == "true":
                master.endpoint_pins[name] = "test"
        if not master.clock_pins or not master.endpoint_pins:
            master.problem = "clock gate without clock or enable pin"
        return master
    if groups.get("memory") or cell_attributes.get("is_macro_cell") == "true":
        master.kind = "macro"
        for pin in master.inputs:
            if pin not in master.clock_pins:
                master.endpoint_pins[pin] = pin
        return master
    if groups.get("statetable"):
        master.problem = "statetable without a known storage kind"
        return master

    # Combinational cells
    master.kind = "logic"
    for output in master.outputs:
        function = pins[output].get("function")
        if not function:
            master.problem = f"output {output} has no function"
            return master
        expression = parse(function, f"function of {output}")
        if expression is None:
            return master
        if not expression.variables() <= set(master.inputs):
            master.problem = f"function of {output} reads pins that are not inputs"
            return master
        master.functions[output] = expression
    if len(master.outputs) == 1:
        expression = master.functions[master.outputs[0]]
        if not master.inputs:
            master.constant = expression.evaluate({})
        elif len(master.inputs) == 1:
            table = truth_table(expression, master.inputs)
            master.is_buffer = table == [0, 1]
            master.is_inverter = table == [1, 0]
    return master


class Library:
    def __init__(self, paths, scan_enable_pins):
        if not paths:
            fail("no Liberty file given")
        self.masters = {}
        for path in paths:
            for library in read_liberty_groups(path):
                types = {}
                for group in library.children:
                    if group.kind == "type":
                        attributes = group.attributes()
                        try:
                            types[group.name] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
                        except (KeyError, ValueError):
                            pass
                for group in library.children:
                    if group.kind == "cell" and group.name not in self.masters:
                        self.masters[group.name] = build_master(group, types, scan_enable_pins)
        if not self.masters:
            fail("the Liberty files hold no cell")

    def get(self, name):
        return self.masters.get(name)

    def find(self, test):
        return sorted((master for master in self.masters.values() if master.problem is None and test(master)),
                      key=lambda master: master.name)


# Verilog

VERILOG_TOKEN = re.compile(r"\n|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-F_xXzZ]+|\d+|\S", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


def is_name(token):
    return token[0] == "\\" or ((token[0].isalpha() or token[0] == "_") and token not in KEYWORDS)


def plain(token):
    return token[1:] if token[0] == "\\" else token


class Netlist:
    """A flat gate-level module: ports, instances and assignments, bit by bit"""

    def __init__(self, path, top):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        if not os.path.isfile(path):
            fail(f"missing netlist {path}")
        with open(path, errors="replace") as handle:
            text = handle.read()
        statements = self.statements(text)
        modules = [index for index, (_, tokens) in enumerate(statements) if tokens[0] == "module"]
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, not one flat module")
        line, header = statements[modules[0]]
        if len(header) < 2 or plain(header[1]) != top:
            fail(f"{path} line {line}: the module is not {top}")
        self.port_order = [plain(token) for token in header[2:] if is_name(token)]
        body = statements[modules[0] + 1:]
        for index, (line, tokens) in enumerate(body):
            self.line = line
            if tokens == ["endmodule"]:
                if index + 1 < len(body):
                    self.line = body[index + 1][0]
                    self.unparsed(body[index + 1][1])
                break
            head = tokens[0]
            if head in ("input", "output", "inout", "wire"):
                self.declaration(tokens)
            elif head == "assign":
                self.assignment(tokens)
            elif is_name(head):
                self.instance(tokens)
            else:
                self.unparsed(tokens)
        else:
            fail(f"{path}: the module has no endmodule")
        undeclared = [name for name in self.port_order if name not in self.ports]
        if undeclared:
            fail(f"{path}: port {undeclared[0]} has no direction")
        bits = {}
        for name in self.port_order:
            for bit in self.expand([name], [name]):
                bits[bit] = self.ports[name]
        self.ports = bits

    def statements(self, text):
        statements = []
        line = 1
        current = []
        start = 1
        for token in VERILOG_TOKEN.findall(text):
            if token == "\n":
                line += 1
                continue
            if token[0] == "/" and len(token) > 1 and token[1] in "/*":
                line += token.count("\n")
                continue
            if not current:
                start = line
            if token == "endmodule" and not current:
                statements.append((start, [token]))
                continue
            if token == ";":
                statements.append((start, current))
                current = []
            else:
                current.append(token)
        if current:
            statements.append((start, current))
        return statements

    def unparsed(self, tokens):
        fail(f"{self.path} line {self.line}: cannot parse '{' '.join(tokens)[:80]}'")

    def declaration(self, tokens):
        kind = tokens[0]
        position = 1
        if kind != "wire" and position < len(tokens) and tokens[position] == "wire":
            position += 1
        bits = None
        if position < len(tokens) and tokens[position] == "[":
            if position + 4 >= len(tokens) or tokens[position + 2] != ":" or tokens[position + 4] != "]" \
                    or not tokens[position + 1].isdigit() or not tokens[position + 3].isdigit():
                self.unparsed(tokens)
            bits = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        names = tokens[position:]
        if not names or any(not is_name(token) for token in names[::2]) or any(token != "," for token in names[1::2]):
            self.unparsed(tokens)
        if len(names) % 2 == 0:
            self.unparsed(tokens)
        for token in names[::2]:
            name = plain(token)
            if bits is not None:
                self.ranges[name] = bits
            if kind == "inout":
                fail(f"{self.path} line {self.line}: inout port {name} is not supported")
            if kind in ("input", "output"):
                if name not in self.port_order:
                    fail(f"{self.path} line {self.line}: {name} is not in the port list")
                self.ports[name] = kind

    def expand(self, tokens, whole):
        """Bits of an expression, most significant first"""
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                self.unparsed(whole)
            bits = []
            term = []
            for token in tokens[1:-1] + [","]:
                if token == ",":
                    bits.extend(self.expand(term, whole))
                    term = []
                else:
                    term.append(token)
            return bits
        token = tokens[0]
        constant = re.fullmatch(r"(\d+)'([bB])([01_]+)", token)
        if constant and len(tokens) == 1:
            digits = constant.group(3).replace("_", "")
            width = int(constant.group(1))
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        if not is_name(token):
            self.unparsed(whole)
        name = plain(token)
        if len(tokens) == 1:
            if name in self.ranges:
                first, last = self.ranges[name]
                step = -1 if first > last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            return [name]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]" \
                and tokens[2].isdigit() and tokens[4].isdigit():
            first, last = int(tokens[2]), int(tokens[4])
            step = -1 if first > last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        self.unparsed(whole)

    def assignment(self, tokens):
        if "=" not in tokens:
            self.unparsed(tokens)
        split = tokens.index("=")
        left = self.expand(tokens[1:split], tokens)
        right = self.expand(tokens[split + 1:], tokens)
        if not left or len(left) != len(right):
            self.unparsed(tokens)
        self.assigns.extend(zip(left, right))

    def instance(self, tokens):
        if len(tokens) < 4 or not is_name(tokens[1]) or tokens[2] != "(" or tokens[-1] != ")":
            self.unparsed(tokens)
        master = plain(tokens[0])
        name = plain(tokens[1])
        connections = {}
        body = tokens[3:-1]
        position = 0
        while position < len(body):
            if body[position] != "." or position + 2 >= len(body) or body[position + 2] != "(":
                self.unparsed(tokens)
            pin = plain(body[position + 1])
            end = position + 3
            while end < len(body) and body[end] != ")":
                end += 1
            if end == len(body):
                self.unparsed(tokens)
            if pin in connections:
                fail(f"{self.path} line {self.line}: pin {pin} of {name} is connected twice")
            connections[pin] = self.expand(body[position + 3:end], tokens)
            position = end + 1
            if position < len(body):
                if body[position] != ",":
                    self.unparsed(tokens)
                position += 1
        self.instances.append((name, master, connections))


def read_verilog(path, top):
    return Netlist(path, top)


# Netlist graph

REGISTER_SUFFIX = re.compile(r"^(.+?)\$_[A-Za-z0-9_]+_$")


def base_name(instance):
    match = REGISTER_SUFFIX.match(instance)
    return match.group(1) if match else instance


def random_bits(seed, vectors, *key):
    digest = hashlib.blake2b(repr((seed,) + key).encode(), digest_size=16).digest()
    return random.Random(int.from_bytes(digest, "big")).getrandbits(vectors)


class Design:
    """Cells and nets of one netlist, cut at registers, clock gates, latches and macros"""

    def __init__(self, label, path, ports, instances, assigns, library, options):
        self.label = label
        self.path = path
        self.net_index = {}
        self.net_names = []
        self.driver = []
        self.loads = []
        self.cell_names = []
        self.cell_masters = []
        self.cell_pins = []
        self.cell_index = {}
        self.physical = Counter()
        self.ports = ports
        self.input_ports = [name for name, direction in ports.items() if direction == "input"]
        self.output_ports = [name for name, direction in ports.items() if direction == "output"]
        physical = re.compile(options.physical_cells)

        for name in self.input_ports:
            net = self.net(name)
            self.driver[net] = ("port", name)
        for name in self.output_ports:
            self.loads[self.net(name)].append((-1, name))

        for name, master_name, connections in instances:
            master = library.get(master_name)
            if master is None:
                if not any(connections.values()) and physical.search(master_name):
                    self.physical[master_name] += 1
                    continue
                fail(f"{path}: instance {name} is of cell {master_name}, which no Liberty file defines")
            if master.problem:
                fail(f"{path}: instance {name} is of cell {master_name}, which has no usable function ({master.problem})")
            if master.kind == "physical":
                self.physical[master_name] += 1
                continue
            pins = {}
            for pin, bits in connections.items():
                pin_bits = master.pin_bits(pin)
                if pin_bits is None:
                    fail(f"{path}: instance {name} connects pin {pin}, which cell {master_name} does not have")
                if not bits:
                    continue
                if len(bits) != len(pin_bits):
                    fail(f"{path}: instance {name} pin {pin} has {len(bits)} bits, cell {master_name} {len(pin_bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    pins[pin_bit] = bit
            self.add_cell(name, master, pins)
        for left, right in assigns:
            self.add_cell(f"assign {left}", ASSIGN, {"A": right, "Y": left})
        self.check_pins()
        self.order()
        self.find_constants(options.constants)
        self.find_clocks()
        self.find_endpoints(options)

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
            self.driver.append(None)
            self.loads.append([])
            literal = re.fullmatch(r"1'b([01])", name)
            if literal:
                cell = len(self.cell_names)
                self.cell_names.append(f"literal {name}")
                self.cell_masters.append(LITERALS[int(literal.group(1))])
                self.cell_pins.append({"Y": index})
                self.driver[index] = (cell, "Y")
        return index

    def add_cell(self, name, master, pins):
        if name in self.cell_index:
            fail(f"{self.path}: instance {name} is defined twice")
        ids = {pin: self.net(bit) for pin, bit in pins.items()}
        cell = len(self.cell_names)
        self.cell_index[name] = cell
        self.cell_names.append(name)
        self.cell_masters.append(master)
        for pin, bit in pins.items():
            net = ids[pin]
            if pin in master.outputs:
                if self.driver[net] is not None:
                    fail(f"{self.path}: net {bit} has two drivers, {self.describe(self.driver[net])} and {name}/{pin}")
                self.driver[net] = (cell, pin)
            else:
                self.loads[net].append((cell, pin))
        self.cell_pins.append(ids)

    def describe(self, driver):
        if driver[0] == "port":
            return f"port {driver[1]}"
        return f"{self.cell_names[driver[0]]}/{driver[1]}"

    def check_pins(self):
        for cell, master in enumerate(self.cell_masters):
            pins = self.cell_pins[cell]
            needed = list(master.inputs) if master.kind == "logic" else \
                list(master.endpoint_pins) + sorted(master.clock_pins)
            for pin in needed:
                if pin not in pins and master.kind != "macro":
                    fail(f"{self.path}: input {pin} of {self.cell_names[cell]} ({master.name}) is not connected")
        for net, loads in enumerate(self.loads):
            if loads and self.driver[net] is None:
                cell, pin = loads[0]
                where = f"port {pin}" if cell < 0 else f"{self.cell_names[cell]}/{pin}"
                fail(f"{self.path}: net {self.net_names[net]} has loads ({where}) but no driver")

    def order(self):
        """Topological order of the combinational cells"""
        logic = [cell for cell, master in enumerate(self.cell_masters) if master.kind == "logic"]
        pending = {}
        users = defaultdict(list)
        for cell in logic:
            count = 0
            master = self.cell_masters[cell]
            for pin in master.inputs:
                driver = self.driver[self.cell_pins[cell][pin]]
                if driver[0] != "port" and self.cell_masters[driver[0]].kind == "logic":
                    count += 1
                    users[driver[0]].append(cell)
            pending[cell] = count
        ready = [cell for cell in logic if pending[cell] == 0]
        self.logic_order = []
        while ready:
            cell = ready.pop()
            self.logic_order.append(cell)
            for user in users[cell]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(self.logic_order) != len(logic):
            stuck = next(cell for cell in logic if pending[cell] > 0)
            fail(f"{self.path}: a combinational loop runs through {self.cell_names[stuck]}")

    def find_constants(self, constants):
        """Nets that only constant ports and tie cells drive, and which constant ports they rest on"""
        self.constant_ports = {}
        count = len(self.net_names)
        self.is_constant = [False] * count
        self.tag = [0] * count
        for index, (name, value) in enumerate(sorted(constants.items())):
            if name not in self.net_index or self.ports.get(name) != "input":
                fail(f"{self.path}: constant {name} is not an input port")
            net = self.net_index[name]
            self.constant_ports[name] = value
            self.is_constant[net] = True
            self.tag[net] = 1 << index
        for cell in self.logic_order:
            master = self.cell_masters[cell]
            pins = self.cell_pins[cell]
            inputs = [pins[pin] for pin in master.inputs]
            constant = all(self.is_constant[net] for net in inputs)
            tag = 0
            for net in inputs:
                tag |= self.tag[net]
            for pin in master.outputs:
                if pin in pins:
                    self.is_constant[pins[pin]] = constant
                    self.tag[pins[pin]] = tag

    def find_clocks(self):
        """Nets that reach a clock pin through buffers, inverters, clock muxes and clock gates"""
        self.is_clock = [False] * len(self.net_names)
        work = []
        for cell, master in enumerate(self.cell_masters):
            for pin in master.clock_pins:
                if pin in self.cell_pins[cell]:
                    work.append(self.cell_pins[cell][pin])
        while work:
            net = work.pop()
            if self.is_clock[net]:
                continue
            self.is_clock[net] = True
            driver = self.driver[net]
            if driver is None or driver[0] == "port":
                continue
            master = self.cell_masters[driver[0]]
            pins = self.cell_pins[driver[0]]
            if master.kind == "gate":
                work.extend(pins[pin] for pin in master.clock_pins if pin in pins)
            elif master.kind == "logic":
                work.extend(pins[pin] for pin in master.inputs if not self.is_constant[pins[pin]])
        self.clock_cells = set()
        self.data_order = []
        for cell in self.logic_order:
            pins = self.cell_pins[cell]
            outputs = [pins[pin] for pin in self.cell_masters[cell].outputs if pin in pins]
            clocks = [self.is_clock[net] for net in outputs]
            if any(clocks):
                if not all(clocks):
                    fail(f"{self.path}: {self.cell_names[cell]} drives a clock and a data net")
                self.clock_cells.add(cell)
            else:
                self.data_order.append(cell)
        for cell, master in enumerate(self.cell_masters):
            if cell in self.clock_cells:
                continue
            pins = self.cell_pins[cell]
            data_pins = master.inputs if master.kind == "logic" else master.endpoint_pins
            for pin in data_pins:
                if pin in pins and self.is_clock[pins[pin]]:
                    fail(f"{self.path}: data pin {self.cell_names[cell]}/{pin} reads the clock net "
                         f"{self.net_names[pins[pin]]}")
        for name in self.output_ports:
            if self.is_clock[self.net_index[name]]:
                fail(f"{self.path}: output port {name} is a clock net")

    def find_endpoints(self, options):
        self.endpoints = {}
        self.endpoint_pin = {}
        self.registers = {}
        self.scan_only = [False] * len(self.net_names)
        ignored = options.ignore_port
        self.ignored_ports = sorted(name for name in self.output_ports
                                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in ignored))
        for cell, master in enumerate(self.cell_masters):
            name = self.cell_names[cell]
            pins = self.cell_pins[cell]
            if master.kind == "register":
                base = base_name(name)
                if base in self.registers:
                    fail(f"{self.path}: registers {self.cell_names[self.registers[base]]} and {name} "
                         f"share the name {base}")
                self.registers[base] = cell
                for pin, role in master.endpoint_pins.items():
                    self.endpoints[("register", base, role)] = pins[pin]
                    self.endpoint_pin[("register", base, role)] = (cell, pin)
            elif master.kind in ("gate", "macro"):
                for pin, role in master.endpoint_pins.items():
                    if pin in pins:
                        key = ("gate" if master.kind == "gate" else "macro", name, role)
                        self.endpoints[key] = pins[pin]
                        self.endpoint_pin[key] = (cell, pin)
        for name in self.output_ports:
            if name not in self.ignored_ports:
                self.endpoints[("port", name)] = self.net_index[name]
                self.endpoint_pin[("port", name)] = (-1, name)
        for net, loads in enumerate(self.loads):
            if loads and all(cell >= 0 and pin in self.cell_masters[cell].scan_pins for cell, pin in loads):
                self.scan_only[net] = True

    def simulate(self, seed, vectors, mask, held=(), cases=()):
        # Cases from the formal check take the first vectors of the set
        ones = defaultdict(int)
        zeros = defaultdict(int)
        for position, case in enumerate(cases[:vectors]):
            for key, bit in case.items():
                if bit:
                    ones[key] |= 1 << position
                else:
                    zeros[key] |= 1 << position

        def source(*key):
            return (random_bits(seed, vectors, *key) | ones.get(key, 0)) & ~zeros.get(key, 0) & mask

        values = [None] * len(self.net_names)
        for name in self.input_ports:
            net = self.net_index[name]
            if name in self.constant_ports:
                values[net] = mask if self.constant_ports[name] else 0
            else:
                values[net] = source("port", name)
        for cell, master in enumerate(self.cell_masters):
            pins = self.cell_pins[cell]
            name = self.cell_names[cell]
            if master.kind == "register":
                base = base_name(name)
                state = 0 if base in held else source("register", base)
                for pin, invert in master.invert.items():
                    if pin in pins:
                        values[pins[pin]] = state ^ mask if invert else state
            elif master.kind in ("latch", "macro"):
                for pin in master.outputs:
                    if pin in pins:
                        values[pins[pin]] = source(master.kind, name, pin)
        for cell in self.data_order:
            master = self.cell_masters[cell]
            pins = self.cell_pins[cell]
            for output, function, inputs in master.compile(mask):
                if output in pins:
                    values[pins[output]] = function(*[values[pins[pin]] for pin in inputs])
        return values

    def endpoint_values(self, values):
        return {key: values[net] for key, net in self.endpoints.items()}

    def substitute(self, values, overrides, mask):
        """Values once the pins in overrides read other values, and those pins' endpoint values"""
        result = list(values)
        changed = [False] * len(result)
        for cell in self.data_order:
            master = self.cell_masters[cell]
            pins = self.cell_pins[cell]
            forced = overrides.get(cell)
            if forced is None and not any(changed[pins[pin]] for pin in master.inputs):
                continue
            forced = forced or {}
            for output, function, inputs in master.compile(mask):
                if output in pins:
                    value = function(*[forced[pin] if pin in forced else result[pins[pin]] for pin in inputs])
                    net = pins[output]
                    if value != values[net]:
                        result[net] = value
                        changed[net] = True
        endpoints = {}
        for key, net in self.endpoints.items():
            cell, pin = self.endpoint_pin[key]
            forced = overrides.get(cell) if cell >= 0 else None
            endpoints[key] = forced[pin] if forced and pin in forced else result[net]
        return result, endpoints

    def spread(self, seeds):
        """Masks of the seed pins each net and endpoint depends on, seeds mapping (cell, pin) to a mask"""
        by_cell = defaultdict(int)
        for (cell, pin), bits in seeds.items():
            by_cell[cell] |= bits
        reach = [0] * len(self.net_names)
        for cell in self.data_order:
            master = self.cell_masters[cell]
            pins = self.cell_pins[cell]
            bits = by_cell.get(cell, 0)
            for pin in master.inputs:
                bits |= reach[pins[pin]]
            if bits:
                for pin in master.outputs:
                    if pin in pins:
                        reach[pins[pin]] = bits
        endpoints = {key: reach[net] | seeds.get(self.endpoint_pin[key], 0) for key, net in self.endpoints.items()}
        return reach, endpoints

    def reached_from(self, cells):
        """Nets that depend on an output of the given cells"""
        reached = [False] * len(self.net_names)
        for cell in cells:
            pins = self.cell_pins[cell]
            for pin in self.cell_masters[cell].outputs:
                if pin in pins:
                    reached[pins[pin]] = True
        for cell in self.data_order:
            master = self.cell_masters[cell]
            pins = self.cell_pins[cell]
            if any(reached[pins[pin]] for pin in master.inputs):
                for pin in master.outputs:
                    if pin in pins:
                        reached[pins[pin]] = True
        return reached


class Prover:
    """Endpoint functions of two designs in one SAT solver, with sources shared by name"""

    def __init__(self):
        try:
            from pysat.solvers import Solver
        except ImportError:
            fail("the formal check needs the Python package python-sat (module pysat)")
        self.solver = Solver(name="cadical153")
        self.count = 0
        self.sources = {}
        self.memo = {}
        self.true = self.fresh()
        self.solver.add_clause([self.true])

    def fresh(self):
        self.count += 1
        return self.count

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.fresh()
        return self.sources[key]

    def expression(self, node, inputs):
        kind = node[0]
        if kind == "var":
            return inputs[node[1]]
        if kind == "const":
            return self.true if node[1] else -self.true
        if kind == "not":
            return -self.expression(node[1], inputs)
        left = self.expression(node[1], inputs)
        right = self.expression(node[2], inputs)
        output = self.fresh()
        add = self.solver.add_clause
        if kind == "and":
            add([-output, left])
            add([-output, right])
            add([output, -left, -right])
        elif kind == "or":
            add([output, -left])
            add([output, -right])
            add([-output, left, right])
        else:
            add([-output, left, right])
            add([-output, -left, -right])
            add([output, -left, right])
            add([output, left, -right])
        return output

    def net(self, design, net):
        """Literal of a net, encoding its cone down to ports, registers, latches and macros"""
        memo = self.memo.setdefault(design.label, {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = design.driver[current]
            if driver is None:
                fail(f"{design.path}: net {design.net_names[current]} has no driver")
            if driver[0] == "port":
                name = driver[1]
                if name in design.constant_ports:
                    memo[current] = self.true if design.constant_ports[name] else -self.true
                else:
                    memo[current] = self.source(("port", name))
                stack.pop()
                continue
            cell, pin = driver
            master = design.cell_masters[cell]
            name = design.cell_names[cell]
            if master.kind == "register":
                state = self.source(("register", base_name(name)))
                memo[current] = -state if master.invert[pin] else state
                stack.pop()
                continue
            if master.kind in ("latch", "macro"):
                memo[current] = self.source((master.kind, name, pin))
                stack.pop()
                continue
            if master.kind != "logic":
                fail(f"{design.path}: net {design.net_names[current]} is driven by {name}, which is not logic")
            pins = design.cell_pins[cell]
            waiting = [pins[input_pin] for input_pin in master.inputs if pins[input_pin] not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = {input_pin: memo[pins[input_pin]] for input_pin in master.inputs}
            for output, expression in master.functions.items():
                if output in pins:
                    memo[pins[output]] = self.expression(expression.tree, inputs)
            stack.pop()
        return memo[net]

    def differ(self, first, first_net, second, second_net, want_case=True):
        """None if the two nets are equal for every source value, else the sources of one case that tells them apart"""
        left = self.net(first, first_net)
        right = self.net(second, second_net)
        if left == right:
            return None
        miter = self.fresh()
        add = self.solver.add_clause
        add([-miter, left, right])
        add([-miter, -left, -right])
        add([miter, -left, right])
        add([miter, left, -right])
        if not self.solver.solve(assumptions=[miter]):
            add([-miter])
            return None
        if not want_case:
            return {}
        model = self.solver.get_model()
        return {key: int(model[variable - 1] > 0) for key, variable in self.sources.items()
                if variable <= len(model)}


def prove(reference, patched, keys, limit):
    """Endpoints of the patched design that differ from the reference, with a telling case for the first few"""
    prover = Prover()
    found = []
    for index, key in enumerate(keys, start=1):
        if key not in patched.endpoints:
            fail(f"endpoint {' '.join(key)} is not in the patched netlist")
        case = prover.differ(reference, reference.endpoints[key], patched, patched.endpoints[key],
                             len(found) < limit)
        if case is not None:
            found.append((key, case))
        if index % 5000 == 0:
            say(f"formal check: {index} of {len(keys)} endpoints, {len(found)} differ")
    return found


def design_from_netlist(label, netlist, library, options):
    say(f"{label} netlist: {len(netlist.instances)} instances in {netlist.path}")
    return Design(label, netlist.path, netlist.ports, netlist.instances, netlist.assigns, library, options)


# Patch

def endpoint_group(key):
    if key[0] == "port":
        return "port " + re.sub(r"\[\d+\]", "", key[1])
    if key[0] == "register":
        return re.sub(r"\[\d+\]", "", key[1])
    return key[1] + "/" + re.sub(r"\[\d+\]", "", key[2])


def endpoint_kind(key):
    return {"register": "register", "gate": "gate_enable", "macro": "macro_pin", "port": "port"}[key[0]]


class CutFinder:
    """Old nets that a changed new net replaces, so that their loads can move to it"""

    def __init__(self, old, new, old_runs, new_runs, neutral_runs, new_dependent, compared, changed, options, mask):
        self.old = old
        self.new = new
        self.old_runs = old_runs
        self.new_runs = new_runs
        self.neutral_runs = neutral_runs
        self.new_dependent = new_dependent
        self.compared = compared
        self.changed = set(changed)
        self.options = options
        self.mask = mask
        self.banned = set()
        self.rounds = []

        # Index the old nets by their signature
        delay = re.compile(DELAY_CELLS)
        self.index = defaultdict(list)
        self.rank = {}
        for net, value in enumerate(old_runs[0]):
            if value is None or value in (0, mask) or old.is_clock[net] or old.scan_only[net]:
                continue
            driver = old.driver[net]
            if driver is None or driver[0] == "port":
                continue
            master = old.cell_masters[driver[0]]
            if master.kind not in ("logic", "register") or master in LITERALS.values():
                continue
            rank = 2 if delay.search(master.name) else 1 if master.is_buffer else 0
            self.rank[net] = (rank, len(old.loads[net]), old.net_names[net])
            self.index[value].append(net)

        # Pair each changed new net with the old nets that equal it while the new registers hold 0
        self.pairs = {}
        floor = options.min_activity
        for cell in new.data_order:
            pins = new.cell_pins[cell]
            for pin in new.cell_masters[cell].outputs:
                net = pins.get(pin)
                if net is None or not new_dependent[net]:
                    continue
                value = neutral_runs[0][net]
                ones = value.bit_count()
                if min(ones, options.vectors - ones) < floor:
                    continue
                if all(neutral[net] == normal[net] for neutral, normal in zip(neutral_runs, new_runs)):
                    continue
                found = [candidate for candidate in self.index.get(value, ())
                         if old.tag[candidate] == new.tag[net]
                         and all(run[candidate] == neutral[net] for run, neutral in zip(old_runs[1:], neutral_runs[1:]))]
                if found:
                    self.pairs[net] = self.roots(found)

    def roots(self, nets):
        """The nets that are not a buffered copy of another of them, best first"""
        members = set(nets)
        kept = []
        for net in nets:
            cell = self.old.driver[net][0]
            master = self.old.cell_masters[cell]
            if master.kind == "logic" and master.is_buffer and self.old.cell_pins[cell][master.inputs[0]] in members:
                continue
            kept.append(net)
        return sorted(kept, key=self.rank.__getitem__)

    def cone_size(self, net):
        new = self.new
        seen = {net}
        work = [net]
        while work:
            driver = new.driver[work.pop()]
            if driver is None or driver[0] == "port":
                continue
            master = new.cell_masters[driver[0]]
            if master.kind != "logic":
                continue
            for pin in master.inputs:
                source = new.cell_pins[driver[0]][pin]
                if self.new_dependent[source] and source not in seen:
                    seen.add(source)
                    work.append(source)
        return len(seen)

    def moves(self, cuts):
        """Load pins of each cut's old net, but for scan pins and output ports"""
        old = self.old
        found = {}
        for old_net, new_net in cuts:
            for cell, pin in old.loads[old_net]:
                if cell < 0 or cell in old.clock_cells or pin in old.cell_masters[cell].scan_pins:
                    continue
                found[(cell, pin)] = new_net
        return found

    def substitute(self, cuts):
        """Old netlist values once the cut loads read the new nets, and the endpoints that still differ"""
        old = self.old
        new = self.new
        moves = self.moves(cuts)
        runs = []
        differ = set()
        for old_values, new_values in zip(self.old_runs, self.new_runs):
            overrides = defaultdict(dict)
            for (cell, pin), new_net in moves.items():
                overrides[cell][pin] = new_values[new_net]
            values, endpoints = old.substitute(old_values, overrides, self.mask)
            runs.append(values)
            differ |= {key for key in self.compared if endpoints[key] != new_values[new.endpoints[key]]}
        bits = {}
        for index, (old_net, new_net) in enumerate(cuts):
            for cell, pin in old.loads[old_net]:
                if (cell, pin) in moves:
                    bits[(cell, pin)] = 1 << index
        reach, endpoint_reach = old.spread(bits)
        return moves, runs, differ, reach, endpoint_reach

    def frontier(self, values, region, taken):
        """Pairs nearest the change whose old net is still wrong, one new net for each old net"""
        new = self.new
        below = [False] * len(new.net_names)
        chosen = {}
        for cell in new.data_order:
            master = new.cell_masters[cell]
            pins = new.cell_pins[cell]
            above = any(below[pins[pin]] for pin in master.inputs)
            for pin in master.outputs:
                net = pins.get(pin)
                if net is None:
                    continue
                if above:
                    below[net] = True
                    continue
                if net not in self.pairs or not region[net]:
                    continue
                olds = [old_net for old_net in self.pairs[net] if (old_net, net) not in self.banned
                        and old_net not in taken
                        and any(run[old_net] != normal[net] for run, normal in zip(values, self.new_runs))]
                if olds:
                    chosen[net] = olds
                    below[net] = True
        owners = defaultdict(list)
        for new_net, olds in chosen.items():
            for old_net in olds:
                owners[old_net].append(new_net)
        cuts = []
        for old_net, new_nets in owners.items():
            best = min(new_nets, key=lambda net: (self.cone_size(net), new.net_names[net])) \
                if len(new_nets) > 1 else new_nets[0]
            cuts.append((old_net, best))
        return sorted(cuts, key=lambda cut: (new.net_names[cut[1]], self.old.net_names[cut[0]]))

    def region(self, keys):
        """New nets in the fan-in of the given endpoints"""
        new = self.new
        inside = [False] * len(new.net_names)
        for key in keys:
            inside[new.endpoints[key]] = True
        for cell in reversed(new.data_order):
            master = new.cell_masters[cell]
            pins = new.cell_pins[cell]
            if any(inside[pins[pin]] for pin in master.outputs if pin in pins):
                for pin in master.inputs:
                    inside[pins[pin]] = True
        return inside

    def find(self):
        cuts = []
        state = self.substitute(cuts)
        best = (len(state[2]), cuts, state)
        self.rounds.append((0, 0, 0, len(state[2])))
        steps = 0
        while state[2] and steps < self.options.cut_rounds:
            steps += 1
            moves, values, differ, reach, endpoint_reach = state
            taken = {old_net for old_net, _ in cuts}
            added = self.frontier(values, self.region(differ), taken)
            if not added:
                break
            trial = cuts + added

            # Drop the pairs that break an endpoint the change leaves alone, then try again
            banned = 0
            for attempt in range(5):
                trial_state = self.substitute(trial)
                blamed = 0
                for key in trial_state[2]:
                    if key not in self.changed:
                        blamed |= trial_state[4][key]
                dropped = {cut for index, cut in enumerate(trial) if blamed >> index & 1}
                if not dropped or attempt == 4:
                    break
                self.banned |= dropped
                banned += len(dropped)
                trial = [cut for cut in trial if cut not in dropped]
            self.rounds.append((steps, len(added), banned, len(trial_state[2])))
            say(f"cut points round {steps}: {len(added)} pairs tried, {banned} dropped for breaking unchanged "
                f"endpoints, {len(trial)} kept, {len(trial_state[2])} endpoints still differ")
            if len(trial_state[2]) < best[0]:
                best = (len(trial_state[2]), trial, trial_state)
            elif not banned:
                break
            cuts, state = trial, trial_state
        return best[1], best[2]


class PatchBuilder:
    def __init__(self, old, new, old_runs, new_runs, new_dependent, library, options, mask):
        self.old = old
        self.new = new
        self.new_dependent = new_dependent
        self.old_values = old_runs[0]
        self.new_values = new_runs[0]
        self.old_extra = old_runs[1:]
        self.new_extra = new_runs[1:]
        self.options = options
        self.mask = mask
        self.vectors = options.vectors
        self.memo = {}
        self.plans = {}
        self.cells = []
        self.siblings = None
        self.excluded = set()
        self.new_nets = []
        self.inverters = {}
        self.ties = {}
        self.reused = set()
        self.patch_loads = Counter()
        self.refused_activity = set()
        self.refused_dependent = set()
        self.fallbacks = []
        self.unsure = {}
        self.fanout = None
        self.restricted = False
        self.inverter = self.pick_inverter(library, options.inverter)
        self.tie_masters = {value: self.pick_tie(library, value) for value in (0, 1)}
        self.index_old()

    def pick_inverter(self, library, name):
        master = library.get(name)
        if master is None or master.problem or not master.is_inverter:
            fail(f"inverter cell {name} is not an inverter in the Liberty files")
        return master

    def pick_tie(self, library, value):
        found = library.find(lambda master: master.kind == "logic" and master.constant == value)
        preferred = [master for master in found if master.name.endswith("_R")]
        return (preferred or found or [None])[0]

    def index_old(self):
        old = self.old
        delay = re.compile(DELAY_CELLS)
        self.index = defaultdict(list)
        self.rank = {}
        for net, value in enumerate(self.old_values):
            if value is None or old.is_clock[net] or old.scan_only[net]:
                continue
            driver = old.driver[net]
            if driver is None:
                continue
            if driver[0] == "port":
                rank = 3
            else:
                master = old.cell_masters[driver[0]]
                if master.kind == "latch" or master in LITERALS.values():
                    continue
                if delay.search(master.name):
                    rank = 2
                elif master.is_buffer:
                    rank = 1
                else:
                    rank = 0
            self.rank[net] = (rank, len(old.loads[net]), old.net_names[net])
            self.index[value].append(net)

    def activity(self, value):
        ones = value.bit_count()
        return min(ones, self.vectors - ones)

    def lookup(self, net, inverted):
        flip = self.mask if inverted else 0
        value = self.new_values[net] ^ flip
        candidates = self.index.get(value)
        if not candidates:
            return None
        new = self.new
        if self.new_dependent[net]:
            self.refused_dependent.add(net)
            return None
        constant = value in (0, self.mask)
        if constant and not new.is_constant[net]:
            return None
        if not constant and self.activity(value) < self.options.min_activity:
            self.refused_activity.add(net)
            return None
        tag = new.tag[net]
        usable = [candidate for candidate in candidates if self.old.tag[candidate] == tag
                  and (not constant or self.old.is_constant[candidate]) and candidate not in self.excluded
                  and not (self.restricted and self.fanout[candidate])
                  and all(old[candidate] == new[net] ^ flip for old, new in zip(self.old_extra, self.new_extra))]
        if not usable:
            return None
        return min(usable, key=self.rank.__getitem__)

    def old_net(self, net):
        self.reused.add(net)
        value = self.old_values[net]
        if value not in (0, self.mask) and self.activity(value) < self.vectors // 100:
            self.unsure[net] = self.activity(value)
        return ("old", net)

    def fresh_net(self):
        name = f"{self.options.prefix}n{len(self.new_nets)}"
        self.new_nets.append(name)
        return ("new", name)

    def add_cell(self, master, pins):
        name = f"{self.options.prefix}c{len(self.cells)}"
        self.cells.append({"instance": name, "master": master.name, "pins": pins})
        return name

    def name_of(self, reference):
        return self.old.net_names[reference[1]] if reference[0] == "old" else reference[1]

    def load_name(self, reference):
        """Name of a net that a patch pin reads"""
        if reference[0] == "old":
            self.patch_loads[reference[1]] += 1
        return self.name_of(reference)

    def invert(self, net):
        if net not in self.inverters:
            output = self.fresh_net()
            pins = {self.inverter.inputs[0]: self.load_name(self.old_net(net)), self.inverter.outputs[0]: output[1]}
            self.add_cell(self.inverter, pins)
            self.inverters[net] = output
        return self.inverters[net]

    def tie(self, value):
        if value not in self.ties:
            master = self.tie_masters[value]
            if master is None:
                fail(f"no Liberty cell ties a net to {value}")
            output = self.fresh_net()
            self.add_cell(master, {master.outputs[0]: output[1]})
            self.ties[value] = output
        return self.ties[value]

    def plan(self, net):
        if net in self.plans:
            return self.plans[net]
        new = self.new
        name = new.net_names[net]
        value = self.new_values[net]
        if value is None:
            fail(f"new net {name} is a clock net inside a data cone")
        plan = None
        match = self.lookup(net, False)
        if match is not None:
            plan = ("done", self.old_net(match))
        else:
            match = self.lookup(net, True)
            if match is not None:
                plan = ("done", self.invert(match))
        if plan is None:
            driver = new.driver[net]
            if driver is None:
                fail(f"new net {name} has no driver")
            if driver[0] == "port":
                fail(f"input port {name} has no usable net in the old netlist")
            cell, pin = driver
            master = new.cell_masters[cell]
            cell_name = new.cell_names[cell]
            if master.kind in ("register", "macro"):
                plan = ("done", self.fallback(cell_name, master, pin))
            elif master.kind == "latch":
                fail(f"new net {name} comes from latch {cell_name}, which has no match in the old netlist")
            elif master in LITERALS.values():
                plan = ("done", self.tie(master.constant))
            elif master.is_buffer:
                plan = ("through", new.cell_pins[cell][master.inputs[0]])
            else:
                plan = ("copy", cell)
        self.plans[net] = plan
        return plan

    def fallback(self, cell_name, master, pin):
        """The old register or macro output itself, where no other net of it may be reused"""
        old = self.old
        if master.kind == "register":
            cell = old.registers.get(base_name(cell_name))
        else:
            cell = old.cell_index.get(cell_name)
        if cell is None or pin not in old.cell_pins[cell]:
            fail(f"output {cell_name}/{pin} has no net in the old netlist")
        if master.kind == "register" and old.cell_masters[cell].invert.get(pin) != master.invert.get(pin):
            fail(f"register {cell_name} holds the other polarity in the old netlist")
        net = old.cell_pins[cell][pin]
        self.fallbacks.append(old.net_names[net])
        return self.old_net(net)

    def realize(self, root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            plan = self.plan(net)
            if plan[0] == "done":
                self.memo[net] = plan[1]
                stack.pop()
            elif plan[0] == "through":
                if plan[1] in self.memo:
                    self.memo[net] = self.memo[plan[1]]
                    stack.pop()
                else:
                    stack.append(plan[1])
            else:
                cell = plan[1]
                master = self.new.cell_masters[cell]
                pins = self.new.cell_pins[cell]
                missing = [pins[pin] for pin in master.inputs if pins[pin] not in self.memo]
                if missing:
                    stack.extend(missing)
                    continue
                self.copy(cell)
                stack.pop()
        return self.memo[root]

    def copy(self, cell):
        master = self.new.cell_masters[cell]
        pins = self.new.cell_pins[cell]
        connections = {pin: self.load_name(self.memo[pins[pin]]) for pin in master.inputs}
        for pin in master.outputs:
            if pin in pins and pins[pin] not in self.memo:
                output = self.fresh_net()
                self.memo[pins[pin]] = output
                connections[pin] = output[1]
        self.add_cell(master, connections)

    def build(self, changed, added, cuts=(), moves=None, fanout=None):
        old = self.old
        new = self.new
        moves = moves or {}
        self.fanout = fanout

        # Keep the nets of output ports that move off them, so that no patch cell reads a moved port
        self.excluded = {old.endpoints[key] for key in changed if key[0] == "port"}

        # Give every new register its output nets
        self.registers = []
        for base in added:
            cell = new.registers[base]
            master = new.cell_masters[cell]
            pins = new.cell_pins[cell]
            outputs = {}
            for pin in master.outputs:
                if pin in pins:
                    outputs[pin] = self.fresh_net()
                    self.memo[pins[pin]] = outputs[pin]
            self.registers.append((base, cell, outputs))

        # Build the cut nets from old nets outside the fan-out of the moved loads, to avoid a loop
        self.restricted = bool(cuts)
        self.cut_nets = {}
        for old_net, new_net in cuts:
            self.cut_nets[new_net] = self.realize(new_net)
        self.restricted = False

        # Build the cones of the new registers and of the changed endpoints
        self.register_entries = []
        for base, cell, outputs in self.registers:
            master = new.cell_masters[cell]
            pins = new.cell_pins[cell]
            connections = {pin: self.load_name(self.realize(pins[pin])) for pin in master.endpoint_pins}
            connections.update({pin: reference[1] for pin, reference in outputs.items()})
            self.register_entries.append({"instance": new.cell_names[cell], "master": master.name,
                                          "pins": connections, "clock_sibling": self.clock_sibling(cell)})
        rewires = {}
        for (cell, pin), new_net in sorted(moves.items()):
            reference = self.cut_nets[new_net]
            net = old.cell_pins[cell][pin]
            rewires[(cell, pin)] = ({"instance": old.cell_names[cell], "pin": pin, "net": self.name_of(reference)},
                                    net, reference)
        for key in changed:
            reference = self.realize(new.endpoints[key])
            cell, pin = old.endpoint_pin[key]
            if cell < 0:
                rewires[(cell, pin)] = ({"port": pin, "net": self.name_of(reference)}, old.endpoints[key], reference)
            else:
                rewires[(cell, pin)] = ({"instance": old.cell_names[cell], "pin": pin,
                                         "net": self.name_of(reference)}, old.endpoints[key], reference)
        self.rewires = [rewires[pin] for pin in sorted(rewires, key=lambda pin: (pin[0] < 0, pin))]
        self.moved = {pin: old.cell_pins[pin[0]][pin[1]] for pin in moves if rewires[pin][2] is self.cut_nets[moves[pin]]}

    def clock_sibling(self, cell):
        new = self.new
        if self.siblings is None:
            self.siblings = defaultdict(list)
            for base, register in new.registers.items():
                if base in self.old.registers:
                    for pin in new.cell_masters[register].clock_pins:
                        self.siblings[new.cell_pins[register][pin]].append(base)
            for names in self.siblings.values():
                names.sort()
        master = new.cell_masters[cell]
        clock = new.cell_pins[cell][sorted(master.clock_pins)[0]]
        names = self.siblings.get(clock)
        base = base_name(new.cell_names[cell])
        if not names:
            fail(f"new register {new.cell_names[cell]} shares its clock net with no old register")

        # Take the names with the longest common prefix, then the closest of them
        def common(other):
            return len(os.path.commonprefix([base, other]))
        place = bisect.bisect_left(names, base)
        best = max(common(names[index]) for index in (place - 1, place) if 0 <= index < len(names))
        low = place
        while low > 0 and common(names[low - 1]) >= best:
            low -= 1
        high = place
        while high < len(names) and common(names[high]) >= best:
            high += 1
        group = names[low:high][:4000]
        chosen = max(group, key=lambda other: (difflib.SequenceMatcher(None, base, other).ratio(), other))
        return self.old.cell_names[self.old.registers[chosen]]

    def remove_dead(self):
        """Old combinational cells that drive nothing once the endpoints have moved"""
        old = self.old
        count = [len(loads) for loads in old.loads]
        touched = []
        for entry, net, reference in self.rewires:
            count[net] -= 1
            touched.append(net)
            if reference[0] == "old":
                count[reference[1]] += 1
        for net, loads in self.patch_loads.items():
            count[net] += loads
        work = [old.driver[net][0] for net in touched if count[net] == 0 and old.driver[net][0] != "port"]
        removed = set()
        while work:
            cell = work.pop()
            master = old.cell_masters[cell]
            if cell in removed or master.kind != "logic" or master is ASSIGN or cell in old.clock_cells \
                    or master in LITERALS.values():
                continue
            pins = old.cell_pins[cell]
            if any(count[pins[pin]] for pin in master.outputs if pin in pins):
                continue
            removed.add(cell)
            for pin in master.inputs:
                net = pins[pin]
                count[net] -= 1
                driver = old.driver[net]
                if count[net] == 0 and driver[0] != "port":
                    work.append(driver[0])
        self.removed = sorted(removed, key=lambda cell: old.cell_names[cell])

        # Leave out the moves onto cells that go
        names = {old.cell_names[cell] for cell in removed}
        self.rewires = [rewire for rewire in self.rewires if rewire[0].get("instance") not in names]
        self.moved = {pin: net for pin, net in self.moved.items() if pin[0] not in removed}


# Self-check

def patched_design(old, builder, library, options):
    """The old netlist with the patch applied, as the applying script will leave it"""
    removed = set(builder.removed)
    moves = {}
    port_moves = {}
    for entry, net, reference in builder.rewires:
        if "port" in entry:
            port_moves[entry["port"]] = entry["net"]
        else:
            moves[(entry["instance"], entry["pin"])] = entry["net"]
    detached = {old.net_index[port]: f"{port} detached" for port in port_moves}
    instances = []
    for cell, master in enumerate(old.cell_masters):
        name = old.cell_names[cell]
        if cell in removed or master is ASSIGN or master in LITERALS.values():
            continue
        connections = {}
        for pin, net in old.cell_pins[cell].items():
            connections[pin] = [moves.get((name, pin), detached.get(net, old.net_names[net]))]
        instances.append((name, master.name, connections))
    assigns = [(old.net_names[old.cell_pins[cell]["Y"]], old.net_names[old.cell_pins[cell]["A"]])
               for cell, master in enumerate(old.cell_masters) if master is ASSIGN]
    assigns += sorted(port_moves.items())
    for entry in builder.cells:
        instances.append((entry["instance"], entry["master"], {pin: [net] for pin, net in entry["pins"].items()}))
    for entry in builder.register_entries:
        sibling = old.cell_index[entry["clock_sibling"]]
        connections = {pin: [net] for pin, net in entry["pins"].items()}
        master = library.get(entry["master"])
        for pin in master.clock_pins:
            sibling_master = old.cell_masters[sibling]
            clock_pin = sorted(sibling_master.clock_pins)[0]
            connections[pin] = [old.net_names[old.cell_pins[sibling][clock_pin]]]
        for pin in master.scan_pins:
            if pin not in connections:
                connections[pin] = ["1'b0"]
        instances.append((entry["instance"], entry["master"], connections))
    return Design("patched", old.path, old.ports, instances, assigns, library, options)


def compare(reference, patched, reference_values, patched_values, removed_registers):
    expected = reference.endpoint_values(reference_values)
    found = patched.endpoint_values(patched_values)
    problems = []
    for key, value in expected.items():
        if key not in found:
            problems.append(f"{' '.join(key)} is missing")
        elif found[key] != value:
            problems.append(f"{' '.join(key)} differs")
    for key in found:
        if key not in expected and not (key[0] == "register" and key[1] in removed_registers):
            problems.append(f"{' '.join(key)} is not in the new netlist")
    return len(expected), problems


# Report

def write_report(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def table(rows, headings):
    widths = [max(len(str(row[index])) for row in rows + [headings]) for index in range(len(headings))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(headings, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return lines


def parse_constants(values, ports):
    constants = {}
    for text in values:
        match = re.fullmatch(r"([^=]+)=([01])", text)
        if not match:
            fail(f"constant '{text}' is not PORT=0 or PORT=1")
        name, value = match.group(1), int(match.group(2))
        bits = [port for port in ports if port == name or re.fullmatch(re.escape(name) + r"\[\d+\]", port)]
        if not bits:
            fail(f"constant {name} is not a port")
        for bit in bits:
            constants[bit] = value
    return constants


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the database to patch")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, once for each")
    parser.add_argument("--top", required=True)
    parser.add_argument("--constant", action="append", default=[], help="input port held at a value, PORT=0 or PORT=1")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output ports (a glob) left out of the comparison")
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-seeds", type=int, default=4,
                        help="fresh vector sets on which the final patch must pass")
    parser.add_argument("--refine-rounds", type=int, default=6,
                        help="fresh vector sets that may be folded into the matching after they find a difference")
    parser.add_argument("--cut-rounds", type=int, default=6,
                        help="rounds of adding cut points; 0 rewires the changed endpoints only")
    parser.add_argument("--cut-sets", type=int, default=4,
                        help="vector sets beyond the matching ones on which the cut points must hold")
    parser.add_argument("--formal-cases", type=int, default=256,
                        help="telling cases that one formal check folds into the matching at most")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--scan-enable-pin", action="append", default=None,
                        help="register pin held at 0 to read its functional next state (default SE)")
    parser.add_argument("--min-activity", type=int, default=8,
                        help="fewest vectors in the rarer value for a net to be matched by its signature")
    parser.add_argument("--physical-cells", default=PHYSICAL_CELLS,
                        help="pattern of cells without signal pins that no Liberty file needs to define")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    options.scan_enable_pin = options.scan_enable_pin or ["SE"]
    try:
        run(options)
    except Failure as error:
        print(f"{LABEL}: FAIL {error}", flush=True)
        sys.exit(1)


def run(options):
    start = time.time()
    if options.vectors < 64:
        fail("at least 64 vectors are needed")
    for path in (options.out, options.report):
        if os.path.exists(path):
            os.remove(path)

    # Read the libraries and both netlists
    say(f"reading {len(options.lib)} Liberty files")
    library = Library(options.lib, set(options.scan_enable_pin))
    say(f"read {len(library.masters)} cells")
    old_netlist = read_verilog(options.old, options.top)
    new_netlist = read_verilog(options.new, options.top)
    if old_netlist.ports != new_netlist.ports:
        differ = sorted(set(old_netlist.ports.items()) ^ set(new_netlist.ports.items()))
        fail(f"the netlists differ in their ports, first {differ[0][0]}")
    ports = list(old_netlist.ports)
    options.constants = parse_constants(options.constant, ports)
    old = design_from_netlist("old", old_netlist, library, options)
    new = design_from_netlist("new", new_netlist, library, options)
    del old_netlist, new_netlist
    for design in (old, new):
        say(f"{design.label}: {len(design.registers)} registers, {len(design.data_order)} logic cells, "
            f"{len(design.clock_cells)} clock cells, {sum(design.physical.values())} physical cells, "
            f"{len(design.endpoints)} endpoints")

    # Simulate both netlists on the same random sources
    mask = (1 << options.vectors) - 1
    say(f"simulating {options.vectors} vectors with seed {options.seed}")
    match_seeds = [options.seed]
    old_runs = [old.simulate(options.seed, options.vectors, mask)]
    new_runs = [new.simulate(options.seed, options.vectors, mask)]

    # Pair the endpoints
    compared = sorted(key for key in new.endpoints if key in old.endpoints)
    added = sorted(base for base in new.registers if base not in old.registers)
    removed_registers = sorted(base for base in old.registers if base not in new.registers)
    # A register that synthesis names after another enable or reset takes the new name, so that checks pair it
    renamed = sorted((old.cell_names[old.registers[base]], new.cell_names[new.registers[base]])
                     for base in old.registers if base in new.registers
                     and old.cell_names[old.registers[base]] != new.cell_names[new.registers[base]])
    others = sorted(key for key in set(new.endpoints) ^ set(old.endpoints) if key[0] != "register")
    if others:
        fail(f"endpoint {' '.join(others[0])} is in only one netlist")

    # A net that rests on a new register cannot equal an old net, however rarely the two differ in the vectors
    new_dependent = new.reached_from([new.registers[base] for base in added])

    # Simulate the new netlist again with the new registers at 0, where its changed nets act as the old ones
    held = set(added)
    say(f"simulating {options.vectors} vectors with seed {options.seed} and the {len(held)} new registers at 0")
    neutral_runs = [new.simulate(options.seed, options.vectors, mask, held)]

    # Hold the cut points to more vectors than the matching, because the new registers often act only in rare states
    cut_seeds = [options.seed + 999983 * index for index in range(1, options.cut_sets + 1)]
    cut_old, cut_new, cut_neutral = [], [], []
    for seed in cut_seeds:
        say(f"simulating {options.vectors} vectors with seed {seed} for the cut points")
        cut_old.append(old.simulate(seed, options.vectors, mask))
        cut_new.append(new.simulate(seed, options.vectors, mask))
        cut_neutral.append(new.simulate(seed, options.vectors, mask, held))

    # Build the patch, and fold in each fresh vector set on which the patched netlist still differs
    fresh_seeds = (options.seed + 1000003 * index for index in itertools.count(1))
    rounds = []
    cases = {}
    formal = []
    formal_seen = set()
    proved_keys = sorted(key for key in new.endpoints if key[0] != "register" or key[1] in old.registers
                         or key[1] in added)
    while True:
        differ = {key for key in compared
                  if any(old_values[old.endpoints[key]] != new_values[new.endpoints[key]]
                         for old_values, new_values in zip(old_runs, new_runs))}
        structural = [key for key in compared if key not in differ and new_dependent[new.endpoints[key]]]
        changed = sorted(differ | set(structural))
        say(f"round {len(rounds) + 1}: {len(compared)} endpoints compared on {len(match_seeds)} vector sets, "
            f"{len(changed)} changed ({len(structural)} of them only because they rest on a new register), "
            f"{len(added)} new registers, {len(removed_registers)} registers only in the old netlist")

        # Move the loads of old nets to the changed new nets that replace them, and rewire what still differs
        differ_more = {key for key in compared
                       if any(old_values[old.endpoints[key]] != new_values[new.endpoints[key]]
                              for old_values, new_values in zip(cut_old, cut_new))}
        finder = CutFinder(old, new, old_runs + cut_old, new_runs + cut_new, neutral_runs + cut_neutral,
                           new_dependent, compared, sorted(set(changed) | differ_more), options, mask)
        say(f"{len(finder.pairs)} changed new nets equal an old net while the new registers hold 0")
        cuts, (moves, cut_runs, still, reach, endpoint_reach) = finder.find() if options.cut_rounds > 0 \
            else ([], finder.substitute([]))
        rewired = sorted(still | {key for key in structural if not endpoint_reach[key]})
        followed = sorted(set(changed) - set(rewired))
        say(f"{len(cuts)} cut points move {len(moves)} loads, {len(followed)} changed endpoints follow them "
            f"and {len(rewired)} are rewired")
        builder = PatchBuilder(old, new, cut_runs[:len(old_runs)], new_runs, new_dependent, library, options, mask)
        builder.build(rewired, added, cuts, moves, reach)
        builder.remove_dead()
        say(f"patch: {len(builder.cells)} cells, {len(builder.register_entries)} registers, "
            f"{len(builder.inverters)} inverters, {len(builder.reused)} old nets reused, "
            f"{len(builder.removed)} cells removed")

        # Check the patched old netlist on the matching vectors, then on fresh ones
        patched = patched_design(old, builder, library, options)
        checks = []
        for index, seed in enumerate(match_seeds):
            patched_values = patched.simulate(seed, options.vectors, mask, (), cases.get(seed, ()))
            count, found = compare(new, patched, new_runs[index], patched_values, set(removed_registers))
            checks.append(("matching", seed, count, len(found)))
            say(f"self-check with matching seed {seed}: {count} endpoints, {len(found)} differ")
            if found:
                fail(f"the patched old netlist differs from the new one on its own vectors, first {found[0]}")
        failing = None
        for _ in range(options.check_seeds):
            seed = next(fresh_seeds)
            new_values = new.simulate(seed, options.vectors, mask)
            patched_values = patched.simulate(seed, options.vectors, mask)
            count, found = compare(new, patched, new_values, patched_values, set(removed_registers))
            checks.append(("fresh", seed, count, len(found)))
            say(f"self-check with fresh seed {seed}: {count} endpoints, {len(found)} differ")
            if found:
                failing = (seed, "random", found)
                break

        # Prove the endpoints once the random vectors find no difference
        # The changed endpoints and those that differed before go first, and
        # every endpoint is proved only when they pass, because a full check
        # takes minutes.
        if failing is None:
            suspects = sorted(key for key in set(changed) | formal_seen if key in new.endpoints)
            for scope, keys in (("changed", suspects), ("every", proved_keys)):
                if not keys:
                    continue
                say(f"formal check of {len(keys)} endpoints ({scope})")
                began = time.time()
                differing = prove(new, patched, keys, options.formal_cases)
                formal.append((len(match_seeds), scope, len(keys), len(differing), time.time() - began))
                say(f"formal check: {len(differing)} of {len(keys)} endpoints differ, {time.time() - began:.1f} s")
                if differing:
                    formal_seen.update(key for key, _ in differing)
                    seed = next(fresh_seeds)
                    cases[seed] = [case for _, case in differing if case]
                    failing = (seed, "formal", [f"{' '.join(key)} differs" for key, _ in differing])
                    break
        if failing is None:
            rounds.append((len(match_seeds), len(changed), len(cuts), len(rewired), len(builder.cells), None, 0))
            break

        # Fold the vectors that tell the designs apart into the matching
        seed, kind, found = failing
        rounds.append((len(match_seeds), len(changed), len(cuts), len(rewired), len(builder.cells),
                       f"{seed} ({kind})", len(found)))
        if len(rounds) > options.refine_rounds:
            lines = ["ECO patch", "", "self-check: FAIL"]
            lines += table([(number,) + entry for number, entry in enumerate(rounds, start=1)], ROUND_HEADINGS)
            write_report(options.report, lines + [f"  {problem}" for problem in found[:50]])
            fail(f"the patched old netlist still differs from the new one after {options.refine_rounds} "
                 f"refinements, at {len(found)} endpoints by the {kind} check (seed {seed}), first {found[0]}; "
                 f"more refinements (--refine-rounds) may separate the nets that matched by chance")
        say(f"folding the vectors of seed {seed} ({kind}) into the matching")
        match_seeds.append(seed)
        old_runs.append(old.simulate(seed, options.vectors, mask, (), cases.get(seed, ())))
        new_runs.append(new.simulate(seed, options.vectors, mask, (), cases.get(seed, ())))
        neutral_runs.append(new.simulate(seed, options.vectors, mask, held, cases.get(seed, ())))
    elapsed = time.time() - start

    # Write the patch and the report
    cut_loads = Counter(builder.moved.values())
    cells_by_master = Counter(entry["master"] for entry in builder.cells)
    removed_by_master = Counter(old.cell_masters[cell].name for cell in builder.removed)
    patch = {
        "old": options.old,
        "new": options.new,
        "vectors": options.vectors,
        "seed": options.seed,
        "match_seeds": match_seeds,
        "changed_endpoints": [
            {"kind": "port", "port": key[1]} if key[0] == "port" else
            {"kind": endpoint_kind(key), "instance": old.cell_names[old.endpoint_pin[key][0]],
             "pin": old.endpoint_pin[key][1]} for key in changed],
        "new_registers": builder.register_entries,
        "cells": builder.cells,
        "new_nets": builder.new_nets,
        "rewire": [entry for entry, _, _ in builder.rewires],
        "removed": [old.cell_names[cell] for cell in builder.removed],
        "renamed": [{"instance": old_name, "name": new_name} for old_name, new_name in renamed],
        "cut_points": [{"old_net": old.net_names[old_net], "new_net": new.net_names[new_net],
                        "net": builder.name_of(builder.cut_nets[new_net]), "loads": cut_loads[old_net]}
                       for old_net, new_net in cuts],
        "counts": {"cells_added": len(builder.cells), "registers_added": len(builder.register_entries),
                   "inverters_added": len(builder.inverters), "cells_removed": len(builder.removed),
                   "nets_reused": len(builder.reused), "cut_points": len(cuts),
                   "loads_moved": sum(cut_loads.values()), "endpoints_by_cut_points": len(followed),
                   "endpoints_rewired": len(rewired), "registers_renamed": len(renamed),
                   "formal_checks": len(formal)},
    }

    lines = ["ECO patch", "",
             f"old netlist: {options.old}",
             f"new netlist: {options.new}",
             f"vectors: {options.vectors} in each set, seed {options.seed}, matching seeds "
             f"{', '.join(str(seed) for seed in match_seeds)}, cut point seeds "
             f"{', '.join(str(seed) for seed in cut_seeds) or 'none'}, constants: "
             f"{', '.join(f'{name}={value}' for name, value in sorted(options.constants.items())) or 'none'}",
             f"output ports left out: {', '.join(old.ignored_ports) or 'none'}", ""]
    kinds = Counter(endpoint_kind(key) for key in compared)
    lines.append(f"endpoints compared: {len(compared)} ({', '.join(f'{kinds[kind]} {kind}' for kind in sorted(kinds))})")
    lines.append(f"changed endpoints: {len(changed)}, of which {len(structural)} have the old signature but rest "
                 f"on a new register")
    groups = Counter(endpoint_group(key) for key in changed)
    if groups:
        lines += table(sorted(groups.items()), ["group", "changed"])
    lines.append("")
    lines.append(f"new registers: {len(added)}")
    groups = Counter(re.sub(r"\[\d+\]", "", base) for base in added)
    if groups:
        lines += table(sorted(groups.items()), ["group", "registers"])
    lines.append(f"registers only in the old netlist: {len(removed_registers)}")
    lines += [f"  {base}" for base in removed_registers]
    lines.append(f"registers renamed to the new netlist's instance name: {len(renamed)}")
    lines += [f"  {old_name} to {new_name}" for old_name, new_name in renamed]
    lines.append("")
    lines.append(f"cells added: {len(builder.cells)}, of which {len(builder.inverters)} inverters on reused "
                 f"complements and {len(builder.ties)} tie cells")
    if cells_by_master:
        lines += table(sorted(cells_by_master.items()), ["master", "cells"])
    lines.append(f"nets reused: {len(builder.reused)}")
    lines.append(f"register and macro outputs reused where no other net was allowed: {len(builder.fallbacks)}")
    lines.append(f"new nets that matched an old net but rest on a new register: {len(builder.refused_dependent)}")
    lines.append(f"new nets not matched because fewer than {options.min_activity} vectors took their rarer value: "
                 f"{len(builder.refused_activity)}")
    lines.append(f"reused nets with their rarer value in under 1% of the vectors: {len(builder.unsure)}")
    for net, activity in sorted(builder.unsure.items(), key=lambda item: item[1])[:20]:
        lines.append(f"  {old.net_names[net]} ({activity} vectors)")
    lines.append(f"cut points: {len(cuts)}, moving {sum(cut_loads.values())} loads")
    if cuts:
        lines += table([(old.net_names[old_net], new.net_names[new_net], builder.name_of(builder.cut_nets[new_net]),
                         cut_loads[old_net]) for old_net, new_net in cuts],
                       ["old net", "new net", "patch net", "loads moved"])
    lines.append("cut point rounds:")
    lines += table([entry for entry in finder.rounds], ["round", "pairs tried", "pairs dropped", "endpoints differing"])
    lines.append(f"changed endpoints that follow the cut points: {len(followed)}")
    lines.append(f"endpoints rewired: {len(rewired)}, of which {len(set(rewired) - set(changed))} "
                 f"the cut points would break")
    lines.append(f"cells removed: {len(builder.removed)}")
    if removed_by_master:
        lines += table(sorted(removed_by_master.items()), ["master", "cells"])
    lines.append("")
    lines.append("rounds of matching and checking:")
    lines += table([(number,) + entry[:-2] + (entry[-2] or "none", entry[-1])
                    for number, entry in enumerate(rounds, start=1)], ROUND_HEADINGS)
    for kind, seed, count, differing in checks:
        lines.append(f"self-check of the final patch with {kind} seed {seed}: {count} endpoints, {differing} differ")
    lines.append("formal checks of the patched old netlist against the new one, on the changed endpoints and those "
                 "that differed before, then on every endpoint, with ports, registers, latches and macro outputs as "
                 "free inputs:")
    lines += table([(number, sets, scope, endpoints, differing, f"{seconds:.1f}")
                    for number, (sets, scope, endpoints, differing, seconds) in enumerate(formal, start=1)],
                   ["check", "vector sets", "endpoints", "count", "differing", "seconds"])
    lines.append(f"The matches were found by random simulation of {len(match_seeds)} sets of {options.vectors} "
                 f"vectors, {len(cases)} of them led by the formal check's telling cases, and the last formal check "
                 f"proved every endpoint of the patched old netlist equal to the new netlist's. The layout's "
                 f"netlist must still be proved against the RTL.")
    lines.append(f"run time: {elapsed:.1f} s")
    lines.append("self-check: PASS")
    write_report(options.report, lines)
    with open(options.out, "w") as handle:
        json.dump(patch, handle, indent=1)
        handle.write("\n")
    say(f"wrote {options.out} and {options.report} in {elapsed:.1f} s")
    say("PASS")


if __name__ == "__main__":
    main()
