#!/usr/bin/env python3
# Scan shift simulation of a layout netlist

import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 16
PROJECT = Path(__file__).resolve().parent.parent
MACRO_MODELS = {"fakeram7_64x256": PROJECT / "tb" / "models" / "fakeram7_64x256.sv"}
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = ("LVT", "RVT", "SLVT")


class ScanError(Exception):
    pass


# Liberty functions

# Parse a Liberty function into a tree
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ScanError(f"cannot read the function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() is not None and (peek() in ("*", "&", "!", "(") or re.match(r"\w", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ScanError(f"unbalanced function '{text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"\w", token):
            raise ScanError(f"cannot read the function '{text}'")
        return ("pin", token)

    tree = parse_or()
    if position != len(tokens):
        raise ScanError(f"cannot read the function '{text}'")
    return tree


def to_verilog(tree):
    kind = tree[0]
    if kind == "pin":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"(~{to_verilog(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1])} {operator} {to_verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in tree[1:]))


# Liberty cells

BRACE = re.compile(r"[{}]")
GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"(?:[^\"\\]|\\.)*\"|[^;]*?)\s*;", re.S)


def group_end(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ScanError("a Liberty group does not end")


# Walk the top-level groups of a body
def groups(text):
    position = 0
    while True:
        match = GROUP.search(text, position)
        if not match:
            return
        end = group_end(text, match.end() - 1)
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():end - 1]
        position = end


# Read simple attributes outside nested groups
def attributes(body):
    flat = []
    position = 0
    for match in GROUP.finditer(body):
        if match.start() < position:
            continue
        flat.append(body[position:match.start()])
        position = group_end(body, match.end() - 1)
    flat.append(body[position:])
    result = {}
    for match in ATTRIBUTE.finditer("".join(flat)):
        value = match.group(2).strip()
        if value.startswith('"'):
            value = value[1:-1].replace("\\\n", " ").replace("\\", "")
        result[match.group(1)] = value
    return result


# Read the wanted cells from every library
def read_cells(platform, wanted):
    cells = {}
    lib_dir = Path(platform) / "lib" / "NLDM"
    for group in LIBRARY_GROUPS:
        for vt in THRESHOLDS:
            files = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*"))
            if not files:
                raise ScanError(f"no {group} {vt} library in {lib_dir}")
            opener = gzip.open if files[0].suffix == ".gz" else open
            with opener(files[0], "rt") as handle:
                text = handle.read()
            for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                if match.group(1) not in wanted or match.group(1) in cells:
                    continue
                body = text[match.end():group_end(text, match.end() - 1) - 1]
                cells[match.group(1)] = describe_cell(match.group(1), body)
    return cells


def describe_cell(name, body):
    cell = {"name": name, "pins": {}, "ff": None, "latch": None, "table": None,
            "gate": attributes(body).get("clock_gating_integrated_cell")}
    for kind, arguments, inner in groups(body):
        if kind == "pin":
            values = attributes(inner)
            cell["pins"][arguments] = {
                "direction": values.get("direction", ""),
                "function": values.get("function") or values.get("state_function"),
            }
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                if values.get(role) == "true":
                    cell["pins"][arguments]["role"] = role
        elif kind in ("ff", "latch"):
            state = [a.strip() for a in arguments.split(",")]
            cell[kind] = {"state": state, **attributes(inner)}
        elif kind == "statetable":
            inputs, outputs = [a.strip().strip('"').split() for a in arguments.split(",")]
            rows = [row.split(":") for row in attributes(inner)["table"].split(",")]
            cell["table"] = {"inputs": inputs, "outputs": outputs,
                             "rows": [[part.split() for part in row] for row in rows]}
    return cell


# Write a zero-delay cell model
def write_model(cell, handle):
    ports = [p for p, v in cell["pins"].items() if v["direction"] in ("input", "output")]
    handle.write(f"module {cell['name']} ({', '.join(ports)});\n")
    for pin in ports:
        handle.write(f"  {cell['pins'][pin]['direction']} {pin};\n")
    for pin, values in cell["pins"].items():
        if values["direction"] == "internal":
            handle.write(f"  reg {pin};\n")

    if cell["ff"]:
        ff = cell["ff"]
        first, second = ff["state"]
        handle.write(f"  reg {first};\n  wire {second} = ~{first};\n")
        clock = to_verilog(parse_function(ff["clocked_on"]))
        events = [f"posedge {clock}"] if re.fullmatch(r"\w+", clock) else []
        if not events:
            handle.write(f"  wire clocked_on = {clock};\n")
            events = ["posedge clocked_on"]
        steps = []
        for name, value in (("clear", 0), ("preset", 1)):
            if name in ff:
                handle.write(f"  wire {name}_on = {to_verilog(parse_function(ff[name]))};\n")
                events.append(f"posedge {name}_on")
                steps.append(f"if ({name}_on) {first} <= 1'b{value};")
        steps.append(f"{first} <= {to_verilog(parse_function(ff['next_state']))};")
        handle.write(f"  always @({' or '.join(events)})\n    " + "\n    else ".join(steps) + "\n")
    if cell["latch"]:
        latch = cell["latch"]
        first, second = latch["state"]
        handle.write(f"  reg {first};\n  wire {second} = ~{first};\n")
        handle.write(f"  always @* if ({to_verilog(parse_function(latch['enable']))}) "
                     f"{first} <= {to_verilog(parse_function(latch['data_in']))};\n")
    if cell["gate"] in ("latch_posedge", "latch_posedge_precontrol"):
        write_gate_latch(cell, handle)
    elif cell["table"]:
        table = cell["table"]
        if len(table["outputs"]) != 1:
            raise ScanError(f"{cell['name']}: statetable with several outputs")
        state = table["outputs"][0]
        handle.write("  always @* begin\n")
        keyword = "if"
        for inputs, _, (next_value,) in table["rows"]:
            terms = [f"({pin} === 1'b{'1' if level == 'H' else '0'})"
                     for pin, level in zip(table["inputs"], inputs) if level in ("H", "L")]
            condition = " && ".join(terms) or "1'b1"
            action = {"H": f"{state} <= 1'b1;", "L": f"{state} <= 1'b0;", "N": "begin end"}.get(next_value)
            if action is None:
                raise ScanError(f"{cell['name']}: statetable value {next_value}")
            handle.write(f"    {keyword} ({condition}) {action}\n")
            keyword = "else if"
        handle.write(f"    else {state} <= 1'bx;\n  end\n")

    for pin in ports:
        values = cell["pins"][pin]
        if values["direction"] == "output":
            if not values["function"]:
                raise ScanError(f"{cell['name']}: output {pin} has no function")
            handle.write(f"  assign {pin} = {to_verilog(parse_function(values['function']))};\n")
    handle.write("endmodule\n\n")


# Write a clock gate's latch from its pin roles
# The statetable would turn an unknown enable into an unknown clock even where
# the test pin holds the gate open, so the gate's type is used instead.
def write_gate_latch(cell, handle):
    roles = {}
    for pin, values in cell["pins"].items():
        roles.setdefault(values.get("role"), []).append(pin)
    clocks = roles.get("clock_gate_clock_pin", [])
    opens = roles.get("clock_gate_enable_pin", []) + roles.get("clock_gate_test_pin", [])
    states = [p for p, v in cell["pins"].items() if v["direction"] == "internal"]
    if len(clocks) != 1 or not opens or len(states) != 1:
        raise ScanError(f"{cell['name']}: clock gate pins are not marked")
    handle.write(f"  always @* if (~{clocks[0]}) {states[0]} <= {' | '.join(opens)};\n")


# Model every master of the netlist
def write_models(platform, masters, path):
    library_masters = {m for m in masters if m not in MACRO_MODELS}
    cells = read_cells(platform, library_masters)
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for master in sorted(library_masters):
            if master in cells and cells[master]["pins"]:
                write_model(cells[master], handle)
            elif masters[master]:
                raise ScanError(f"no Liberty model of {master}, which has connections")
            else:
                handle.write(f"module {master} ();\nendmodule\n\n")
    return cells


# Netlist

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Read instances and assigns of a flat netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise ScanError(f"expected one flat module in {path}, found {len(modules)}")
    instances = {}
    assigns = []
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in re.split(r";(?=\s)", body):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|supply0|supply1)\b", statement):
            continue
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if match:
            assigns.append((plain(match.group(1)), plain(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ScanError(f"unparsed netlist statement: {statement[:80]}")
        pins = {pin: plain(net) for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", match.group(3))}
        instances[plain(match.group(2))] = (match.group(1), pins)
    return instances, assigns


class Netlist:
    def __init__(self, instances, assigns, cells):
        self.instances = instances
        self.cells = cells
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        self.driver = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[self.net(net)] = (name, pin)

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 100:
            name = self.alias[name]
            seen += 1
        return name

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None or pin not in cell["pins"]:
            return None
        return cell["pins"][pin]["direction"]

    # Find the driver of a net and how it passes data on
    def step_back(self, net):
        net = self.net(net)
        if net not in self.driver:
            return ("port", net, None, 0)
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        cell = self.cells[master]
        if cell["ff"]:
            return ("flop", name, None, self.flop_inversion(cell, pin))
        if cell["latch"]:
            latch = cell["latch"]
            data = parse_function(latch["data_in"])
            if data[0] != "pin":
                raise ScanError(f"latch {name} ({master}) has no plain data pin")
            function = cell["pins"][pin]["function"]
            return ("latch", name, pins[data[1]], 0 if function == latch["state"][0] else 1)
        tree = parse_function(cell["pins"][pin]["function"])
        inputs = sorted(pins_of(tree))
        if len(inputs) != 1:
            return ("logic", name, None, 0)
        inversion = 1 - evaluate(tree, {inputs[0]: 1})
        return ("wire", name, pins[inputs[0]], inversion)

    # Tell whether an instance is a spare: named as one, every input driven
    # by a constant-0 output, and no output on a net that anything reads
    def is_tied_spare(self, name):
        if not name.startswith("spare_"):
            return False
        master, pins = self.instances[name]
        cell = self.cells.get(master)
        if cell is None:
            return False
        readers = self.readers()
        for pin in cell["pins"]:
            direction = self.direction(master, pin)
            net = pins.get(pin)
            if direction == "input":
                if net is None or self.net(net) not in self.driver:
                    return False
                source, source_pin = self.driver[self.net(net)]
                source_master = self.instances[source][0]
                if self.cells[source_master]["pins"][source_pin].get("function") != "0":
                    return False
            elif direction == "output" and net is not None and self.net(net) in readers:
                return False
        return True

    # Nets that an input pin or a port reads
    def readers(self):
        if not hasattr(self, "_readers"):
            self._readers = set()
            for name, (master, pins) in self.instances.items():
                for pin, net in pins.items():
                    if self.direction(master, pin) == "input":
                        self._readers.add(self.net(net))
        return self._readers

    # Tell whether a flop inverts its scan input in shift
    def flop_inversion(self, cell, pin):
        ff = cell["ff"]
        next_state = parse_function(ff["next_state"])
        names = pins_of(next_state)
        if not {"SE", "SI"} <= names:
            raise ScanError(f"{cell['name']} is not a scan flop")
        outcome = set()
        for scan_in in (0, 1):
            for data in (0, 1):
                values = {n: data for n in names}
                values.update({"SE": 1, "SI": scan_in})
                state = evaluate(next_state, values)
                output = evaluate(parse_function(cell["pins"][pin]["function"]),
                                  {ff["state"][0]: state, ff["state"][1]: 1 - state})
                outcome.add((scan_in, output))
        if outcome == {(0, 0), (1, 1)}:
            return 0
        if outcome == {(0, 1), (1, 0)}:
            return 1
        raise ScanError(f"{cell['name']} output {pin} does not follow its scan input in shift")

    # Walk back to the previous flop or to the scan input
    # The inversion returned counts every cell on the way, the flop found included.
    def trace(self, net, stop_port):
        inversion = 0
        latches = []
        for _ in range(1000):
            kind, name, source, flip = self.step_back(net)
            inversion ^= flip
            if kind == "flop":
                return name, inversion, latches
            if kind == "port":
                if name != stop_port:
                    raise ScanError(f"the path reaches {name}, not a flop or {stop_port}")
                return None, inversion, latches
            if kind == "logic":
                raise ScanError(f"the path passes logic cell {name}")
            if kind == "latch":
                latches.append(name)
            net = source
        raise ScanError("the path does not end")


def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "instance", "cell", "kind", "clock"]:
            raise ScanError(f"unexpected header in {path}: {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[4] not in ("flop", "latch"):
                raise ScanError(f"{path}:{number}: unparsed line")
            chain, position = int(fields[0]), int(fields[1])
            entries = chains.setdefault(chain, [])
            if position != len(entries):
                raise ScanError(f"{path}:{number}: chain {chain} skips to position {position}")
            entries.append({"instance": fields[2], "cell": fields[3], "kind": fields[4]})
    if sorted(chains) != list(range(CHAINS)):
        raise ScanError(f"{path} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


# Hold the chain file against the netlist
def check_chains(netlist, chains):
    scan_flops = {name for name, (master, _) in netlist.instances.items()
                  if netlist.cells.get(master, {}).get("ff") and
                  "SI" in netlist.cells[master]["pins"]}
    listed = set()
    figures = []
    resized = 0
    for chain in range(CHAINS):
        entries = chains[chain]
        flops = [e for e in entries if e["kind"] == "flop"]
        expected_latches = {e["instance"] for e in entries if e["kind"] == "latch"}
        inversion = 0
        seen_latches = set()
        previous = None
        for entry in flops:
            name = entry["instance"]
            if name not in netlist.instances:
                raise ScanError(f"chain {chain}: {name} is not in the netlist")
            if name in listed:
                raise ScanError(f"chain {chain}: {name} is listed twice")
            listed.add(name)
            master, pins = netlist.instances[name]
            if master != entry["cell"]:
                resized += 1
            try:
                found, flip, latches = netlist.trace(pins["SI"], f"scan_in[{chain}]")
            except ScanError as error:
                raise ScanError(f"chain {chain}: ahead of {name}, {error}")
            if found != previous:
                raise ScanError(f"chain {chain}: {name} takes its scan input from "
                                f"{found or f'scan_in[{chain}]'}, the chain file says {previous or f'scan_in[{chain}]'}")
            inversion ^= flip
            seen_latches.update(latches)
            previous = name
        try:
            found, flip, latches = netlist.trace(f"scan_out[{chain}]", "")
        except ScanError as error:
            raise ScanError(f"chain {chain}: ahead of scan_out[{chain}], {error}")
        if found != previous:
            raise ScanError(f"chain {chain}: scan_out[{chain}] comes from {found}, the chain file ends on {previous}")
        inversion ^= flip
        seen_latches.update(latches)
        if seen_latches != expected_latches:
            raise ScanError(f"chain {chain}: lock-up latches {sorted(seen_latches)} in the netlist, "
                            f"{sorted(expected_latches)} in the chain file")
        figures.append((len(flops), inversion))
    # A spare flip-flop stays off the chains: every input of it is tied low
    # and no output drives a net (Tabor-BFU specification, section Spare cells)
    missing = scan_flops - listed
    spares = {name for name in missing if netlist.is_tied_spare(name)}
    missing -= spares
    if missing:
        raise ScanError(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    print(f"scan shift: {len(spares)} spare flops on no chain, every input tied low and every output open",
          flush=True)
    print(f"scan shift: {resized} flops were resized after stitching", flush=True)
    return figures


# Simulation

def tool_command(name):
    command = shlex.split(os.environ.get(name, ""))
    if not command:
        raise ScanError(f"{name} is not set to the tool's command")
    return command


def simulate(netlist_path, models, masters, figures, work, timeout):
    file_list = work / "scan_shift.f"
    sources = [models] + [MACRO_MODELS[m] for m in sorted(masters) if m in MACRO_MODELS]
    sources += [netlist_path, PROJECT / "tb" / "scan_shift_tb.sv"]
    file_list.write_text("".join(f"{Path(s).resolve()}\n" for s in sources))
    plusargs = [f"+chains={CHAINS}"]
    for chain, (length, inversion) in enumerate(figures):
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={inversion}"]
    log = work / "scan_shift_sim.log"
    print(f"scan shift: simulating, log {log}", flush=True)
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen(tool_command("SIM") + ["-f", str(file_list.resolve())] + plusargs,
                                       cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                handle.write(line)
                if line.startswith("scan shift:"):
                    print(line, end="", flush=True)
            status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        raise ScanError(f"the simulation ran past {timeout} s")
    text = log.read_text()
    passed = re.findall(r"^scan shift: chain (\d+) PASS,", text, re.M)
    if status != 0 or "scan shift: PASS" not in text or len(passed) != CHAINS:
        raise ScanError(f"the simulation failed (exit {status}), see {log}")


def main():
    results = os.environ.get("FLOW_RESULTS", "build/flow/results/asap7/tabor_bfu/base")
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("--netlist", help="layout netlist (default: the final netlist of the flow)")
    parser.add_argument("--chains", default=os.path.join(results, "scan_chains.tsv"))
    parser.add_argument("--work", default=os.path.join(os.environ.get("BUILD_DIR", "build"), "own_checks", "scan_shift"))
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--models-only", action="store_true", help="only write the cell models")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    label = "cell models" if args.models_only else "scan shift"
    try:
        # Read the netlist
        netlist_path = Path(args.netlist or os.path.join(results, "6_final.v"))
        if not netlist_path.is_file():
            raise ScanError(f"missing input {netlist_path}")
        print(f"{label}: reading {netlist_path}", flush=True)
        instances, assigns = read_netlist(netlist_path)
        masters = {}
        for master, pins in instances.values():
            masters[master] = masters.get(master, False) or bool(pins)

        # Write the cell models
        models = work / "cell_models.v"
        cells = write_models(args.platform, masters, models)
        print(f"{label}: {len(instances):,} instances of {len(masters)} cells, models in {models}", flush=True)
        if args.models_only:
            print(f"{label}: PASS")
            return 0

        # Check the chain file against the netlist
        if not Path(args.chains).is_file():
            raise ScanError(f"missing input {args.chains}")
        netlist = Netlist(instances, assigns, cells)
        figures = check_chains(netlist, read_chains(args.chains))
        for chain, (length, inversion) in enumerate(figures):
            print(f"scan shift: chain {chain:2d} {length:5d} flops, output "
                  f"{'inverted' if inversion else 'in phase'}", flush=True)

        simulate(netlist_path, models, masters, figures, work, args.timeout)
    except (ScanError, OSError) as error:
        print(f"{label}: FAIL {error}")
        return 1
    print(f"scan shift: PASS {CHAINS} chains, {sum(f[0] for f in figures):,} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
