#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout."""

import argparse
import os
import re
import sys

UTILIZATION_PCT = 47.0
UTILIZATION_TOLERANCE_PCT = 2.5
# The outline is frozen at 47% of release 1.0's cells. Release 1.1 has more
# cells in the same core, so placed cells may fill it up to the placer's
# target density, but not below the frozen figure.
PLACE_DENSITY_PCT = 65.0
ASPECT_RATIO = 1.2
ASPECT_TOLERANCE = 0.01
MACRO_MASTER = "fakeram7_64x256"
MACRO_BLOCK_X = (25.0, 97.0)
MACRO_BLOCK_TOLERANCE = 0.5
CHANNEL_RANGE = (6.0, 8.0)
CLOCK_PINS = ["clk_core", "clk_pcie", "clk_reg", "scan_clk",
              "rst_core_n", "rst_pcie_n", "rst_reg_n"]
CLOCK_WINDOW = 0.1
ROW_HEIGHT = 0.27
SITE_PAIR = 0.108
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_TOP_LAYERS = ["M8", "M9"]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NON_SCAN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LOCKUP_LATCH = re.compile(r"^DLLx")
CLOCK_GATE = re.compile(r"^ICGx")
CLOCK_MUX = re.compile(r"^AO22x")
SCAN_CHAINS = 16
CHAIN_BALANCE = 0.10
FIRST_SYNC_STAGE = re.compile(r"(sync|reset)_stage1\b")
FUNCTIONAL_CLOCKS = ["clk_core", "clk_pcie", "clk_reg"]


class DefError(Exception):
    pass


def statements(tokens, start, section):
    """Yield the token lists of one section's statements, up to END."""
    position = start
    current = []
    while position < len(tokens):
        token = tokens[position]
        if token == "END" and not current:
            if position + 1 >= len(tokens) or tokens[position + 1] != section:
                raise DefError(f"END without {section} at token {position}")
            return
        current.append(token)
        if token == ";":
            yield current
            current = []
        position += 1
    raise DefError(f"section {section} does not end")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    tokens = re.findall(r"\S+", text)
    layout = {"rows": [], "components": {}, "pins": {}, "blockages": [],
              "supply_layers": {}, "net_pins": {}, "net_layers": set()}
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "UNITS":
            layout["dbu"] = int(tokens[position + 3])
        elif token == "DIEAREA":
            numbers = [int(t) for t in tokens[position + 1:position + 10] if re.fullmatch(r"-?\d+", t)]
            layout["die"] = tuple(numbers[:4])
        elif token == "ROW":
            fields = tokens[position:position + 12]
            origin_x, origin_y = int(fields[3]), int(fields[4])
            count_x, count_y = int(fields[7]), int(fields[9])
            step_x = int(fields[11])
            layout["rows"].append((origin_x, origin_y, origin_x + count_x * step_x, count_y))
        elif token in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") \
                and tokens[position - 1] != "END":
            section = token
            body = statements(tokens, position + 3, section)
            for statement in body:
                parse_statement(layout, section, statement)
            while not (tokens[position] == "END" and tokens[position + 1] == section):
                position += 1
        position += 1
    for key in ("dbu", "die"):
        if key not in layout:
            raise DefError(f"no {key.upper()} in the DEF")
    if not layout["rows"]:
        raise DefError("no ROW in the DEF")
    return layout


def parse_statement(layout, section, statement):
    if statement[0] != "-":
        raise DefError(f"{section}: cannot read statement {' '.join(statement[:6])}")
    if section == "COMPONENTS":
        name, master = statement[1], statement[2]
        component = {"master": master, "placed": False, "halo": None}
        for index, token in enumerate(statement):
            if token in ("PLACED", "FIXED", "COVER"):
                component["placed"] = True
                component["x"] = int(statement[index + 2])
                component["y"] = int(statement[index + 3])
                component["orient"] = statement[index + 5]
            elif token == "HALO":
                values = statement[index + 1:index + 6]
                if values[0] == "SOFT":
                    values = values[1:]
                component["halo"] = tuple(int(v) for v in values[:4])
        layout["components"][name] = component
    elif section == "PINS":
        name = statement[1]
        pin = {"layers": [], "placed": False}
        rect = None
        for index, token in enumerate(statement):
            if token == "LAYER":
                pin["layers"].append(statement[index + 1])
                numbers = [int(statement[index + k]) for k in (3, 4, 7, 8)]
                rect = numbers
            elif token in ("PLACED", "FIXED", "COVER"):
                pin["placed"] = True
                x, y = int(statement[index + 2]), int(statement[index + 3])
                orient = statement[index + 5]
                if rect is not None:
                    dx, dy = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
                    dx, dy = {"N": (dx, dy), "S": (-dx, -dy), "E": (dy, -dx), "W": (-dy, dx),
                              "FN": (-dx, dy), "FS": (dx, -dy), "FE": (dy, dx), "FW": (-dy, -dx)}[orient]
                    x, y = x + dx, y + dy
                pin["x"], pin["y"] = x, y
            elif token == "SPECIAL":
                pin["special"] = True
        layout["pins"][name] = pin
    elif section == "BLOCKAGES":
        kind = statement[1]
        soft = "SOFT" in statement
        rects = []
        for index, token in enumerate(statement):
            if token == "RECT":
                rects.append(tuple(int(statement[index + k]) for k in (2, 3, 6, 7)))
        component = statement[statement.index("COMPONENT") + 1] if "COMPONENT" in statement else None
        layout["blockages"].append({"kind": kind, "soft": soft, "rects": rects, "component": component})
    elif section == "SPECIALNETS":
        name = statement[1]
        layers = layout["supply_layers"].setdefault(name, set())
        for index, token in enumerate(statement):
            if token in ("ROUTED", "FIXED", "COVER", "NEW", "RECT", "POLYGON") and index + 1 < len(statement):
                layers.add(statement[index + 1])
    elif section == "NETS":
        name = statement[1]
        pins = []
        index = 2
        while index < len(statement) and statement[index] == "(":
            pins.append((statement[index + 1], statement[index + 2]))
            index += 4
        layout["net_pins"][name] = pins
        for index, token in enumerate(statement):
            if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                layout["net_layers"].add(statement[index + 1])


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, problems, detail):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {problems[0]}")
            for problem in problems[1:8]:
                print(f"     {name}: {problem}")
            if len(problems) > 8:
                print(f"     {name}: and {len(problems) - 8} more")
        else:
            self.passed += 1
            print(f"PASS {name}: {detail}")
        sys.stdout.flush()


def bank_of(name):
    match = re.search(r"u_bank\[?(\d+)\]?\W(?:.*\W)?u_sram_(lo|hi)(?:\W|$)", name.replace("\\", ""))
    return (int(match.group(1)), match.group(2)) if match else None


def bus_bits(pins, base):
    bits = []
    for name in pins:
        match = re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)
        if match:
            bits.append((int(match.group(1)), name))
    return [name for _, name in sorted(bits)]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--config", default=os.path.join(root, "flow", "config.mk"))
    parser.add_argument("--platform-dir", default=None)
    parser.add_argument("--scan-only", action="store_true",
                        help="check only the scan flops, their enable and the chains")
    args = parser.parse_args()
    if args.scan_only:
        return check_scan_only(args.def_file)

    platform_dir = args.platform_dir
    if platform_dir is None:
        if "FLOW_HOME" not in os.environ:
            print("FAIL setup: FLOW_HOME is not set, so the cell sizes cannot be read")
            print("0 passed, 1 failed")
            return 1
        platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lef_dir = os.path.join(platform_dir, "lef")
    lef_files = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lef_files.append(os.path.join(lef_dir, f"{MACRO_MASTER}.lef"))

    check = Checker()
    print(f"check_floorplan: reading {args.def_file}")
    sys.stdout.flush()
    try:
        layout = read_def(args.def_file)
        sizes = read_lef_sizes(lef_files)
        settings = read_settings(args.config)
    except (OSError, DefError, ValueError, IndexError, KeyError) as error:
        check.report("read", [f"cannot read the inputs: {error}"], "")
        print(f"{check.passed} passed, {check.failed} failed")
        return 1

    dbu = layout["dbu"]
    die = [v / dbu for v in layout["die"]]
    core = (min(r[0] for r in layout["rows"]) / dbu, min(r[1] for r in layout["rows"]) / dbu,
            max(r[2] for r in layout["rows"]) / dbu, max(r[1] for r in layout["rows"]) / dbu + ROW_HEIGHT)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    components = layout["components"]
    pins = layout["pins"]

    def box(component):
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["x"] / dbu, component["y"] / dbu
        return (x, y, x + width, y + height)

    # Check the flow's settings
    problems = []
    expected = {"FLOORPLAN_UTILIZATION": str(int(UTILIZATION_PCT)),
                "FLOORPLAN_ASPECT_RATIO": str(ASPECT_RATIO),
                "MACRO_BLOCK_X": f"{int(MACRO_BLOCK_X[0])} {int(MACRO_BLOCK_X[1])}",
                "MAX_ROUTING_LAYER": SIGNAL_LAYERS[-1]}
    for key, value in expected.items():
        if settings.get(key) != value:
            problems.append(f"{key} is {settings.get(key)!r}, the target is {value!r}")
    channel = settings.get("MACRO_CHANNEL")
    try:
        if not CHANNEL_RANGE[0] <= float(channel) <= CHANNEL_RANGE[1]:
            problems.append(f"MACRO_CHANNEL {channel} is outside {CHANNEL_RANGE[0]} to {CHANNEL_RANGE[1]} um")
    except (TypeError, ValueError):
        problems.append(f"MACRO_CHANNEL is {channel!r}")
    if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        problems.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')!r}")
    if "DFFHQx4" not in settings.get("DONT_USE_CELLS", ""):
        problems.append("DONT_USE_CELLS does not bar DFFHQx4, which has no scan twin")
    check.report("settings", problems, f"utilization {expected['FLOORPLAN_UTILIZATION']}%, "
                 f"aspect {expected['FLOORPLAN_ASPECT_RATIO']}, macro block x {expected['MACRO_BLOCK_X']}, "
                 f"channel {channel} um, signals up to {settings.get('MAX_ROUTING_LAYER')}")

    # Check the utilization of cells and macros over the core
    problems = []
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    if unknown:
        problems.append(f"masters without a LEF size: {', '.join(unknown[:5])}")
    unplaced = [name for name, c in components.items() if not c["placed"]]
    if unplaced:
        problems.append(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
               if c["master"] in sizes and not PHYSICAL_CELLS.match(c["master"]))
    utilization = 100.0 * used / (core_width * core_height)
    if utilization < UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT:
        problems.append(f"utilization {utilization:.2f}% is below {UTILIZATION_PCT}% by more than "
                        f"{UTILIZATION_TOLERANCE_PCT} points")
    if utilization > PLACE_DENSITY_PCT:
        problems.append(f"utilization {utilization:.2f}% is over the placement density of {PLACE_DENSITY_PCT}%")
    aspect = core_height / core_width
    if abs(aspect - ASPECT_RATIO) > ASPECT_TOLERANCE:
        problems.append(f"core height over width is {aspect:.3f}, the target is {ASPECT_RATIO}")
    check.report("utilization", problems,
                 f"{utilization:.2f}% of a core {core_width:.2f} x {core_height:.2f} um "
                 f"(height over width {aspect:.3f})")
    if unknown or unplaced:
        print(f"{check.passed} passed, {check.failed} failed")
        return 1

    # Check macro orientation, bank order and channel heights
    problems = []
    macros = {name: c for name, c in components.items() if c["master"] == MACRO_MASTER}
    others = sorted({c["master"] for c in components.values()
                     if c["master"] != MACRO_MASTER and sizes[c["master"]][1] > 1.0})
    if others:
        problems.append(f"unexpected macros {', '.join(others)}")
    banks = {}
    for name, macro in macros.items():
        place = bank_of(name)
        if place is None:
            problems.append(f"macro {name} belongs to no bank half")
            continue
        banks.setdefault(place[0], {})[place[1]] = (name, macro)
    if sorted(banks) != [0, 1, 2, 3] or any(sorted(halves) != ["hi", "lo"] for halves in banks.values()):
        problems.append(f"expected lo and hi macros in banks 0 to 3, found {sorted(macros)}")
    else:
        for bank, halves in sorted(banks.items()):
            lo_name, lo = halves["lo"]
            hi_name, hi = halves["hi"]
            if lo["orient"] != "N":
                problems.append(f"bank {bank} lo macro {lo_name} is {lo['orient']}, not R0 (N)")
            if hi["orient"] != "FN":
                problems.append(f"bank {bank} hi macro {hi_name} is {hi['orient']}, not MY (FN)")
            lo_box, hi_box = box(lo), box(hi)
            if abs(lo_box[2] - hi_box[0]) > 0.01 or abs(lo_box[1] - hi_box[1]) > 0.01:
                problems.append(f"bank {bank} macros are not back to back, lo at {lo_box[:2]}, hi at {hi_box[:2]}")
            face_halo = (lo["halo"] or (0, 0, 0, 0))[0] / dbu
            west = lo_box[0] - face_halo - core[0]
            east = hi_box[2] + face_halo - core[0]
            if abs(west - MACRO_BLOCK_X[0]) > MACRO_BLOCK_TOLERANCE or \
                    abs(east - MACRO_BLOCK_X[1]) > MACRO_BLOCK_TOLERANCE:
                problems.append(f"bank {bank} spans x {west:.2f} to {east:.2f} um with its halos, "
                                f"the block is {MACRO_BLOCK_X[0]} to {MACRO_BLOCK_X[1]}")
        rows = [box(banks[bank]["lo"][1]) for bank in range(4)]
        for bank in range(3):
            gap = rows[bank][1] - rows[bank + 1][3]
            if gap < 0:
                problems.append(f"bank {bank} is not north of bank {bank + 1}")
            elif not CHANNEL_RANGE[0] <= gap <= CHANNEL_RANGE[1]:
                problems.append(f"channel between banks {bank} and {bank + 1} is {gap:.2f} um")
    check.report("macros", problems, "8 SRAMs, lo R0 and hi MY back to back, bank 0 north, "
                 "channels within 6 to 8 um")

    # Check that every macro has a halo with no cell inside
    problems = []
    cells = [(name, c, box(c)) for name, c in components.items()
             if c["master"] != MACRO_MASTER]
    for name, macro in sorted(macros.items()):
        halo = macro["halo"]
        if halo is None or min(halo) < 0 or max(halo) == 0:
            problems.append(f"macro {name} has no halo")
            continue
        outer = box(macro)
        outer = (outer[0] - halo[0] / dbu, outer[1] - halo[1] / dbu,
                 outer[2] + halo[2] / dbu, outer[3] + halo[3] / dbu)
        inside = [cell for cell, _, cell_box in cells if overlaps(cell_box, outer)]
        if inside:
            problems.append(f"{len(inside)} cells lie in the halo of {name}, such as {inside[0]}")
    check.report("halos", problems, "every macro has a halo, and no cell lies in one")

    # Check the channel blockages between bank rows
    problems = []
    if sorted(banks) == [0, 1, 2, 3] and all(len(h) == 2 for h in banks.values()):
        rows = [box(banks[bank]["lo"][1]) for bank in range(4)]
        for bank in range(3):
            channel_box = (core[0] + MACRO_BLOCK_X[0], rows[bank + 1][3],
                           core[0] + MACRO_BLOCK_X[1], rows[bank][1])
            covered = False
            for blockage in layout["blockages"]:
                if blockage["kind"] != "PLACEMENT" or blockage["component"]:
                    continue
                for rect in blockage["rects"]:
                    r = [v / dbu for v in rect]
                    if r[0] <= channel_box[0] + SITE_PAIR + 0.01 and r[1] <= channel_box[1] + 0.01 and \
                            r[2] >= channel_box[2] - SITE_PAIR - 0.01 and r[3] >= channel_box[3] - 0.01:
                        covered = True
            if not covered:
                problems.append(f"no placement blockage covers the channel between banks {bank} and {bank + 1}")
            inside = [cell for cell, c, cell_box in cells
                      if overlaps(cell_box, channel_box) and not PHYSICAL_CELLS.match(c["master"])]
            if inside:
                problems.append(f"{len(inside)} cells lie in the channel between banks {bank} and "
                                f"{bank + 1}, such as {inside[0]}")
    else:
        problems.append("the bank rows are unknown, so the channels cannot be found")
    check.report("channels", problems, "each channel has a blockage, and no cell lies in one")

    # Check the pin sides and bit order
    problems = []
    edge_tolerance = 0.5

    def edge_of(pin):
        x, y = pin["x"] / dbu, pin["y"] / dbu
        if abs(x - die[0]) < edge_tolerance:
            return "west"
        if abs(x - die[2]) < edge_tolerance:
            return "east"
        if abs(y - die[1]) < edge_tolerance:
            return "south"
        if abs(y - die[3]) < edge_tolerance:
            return "north"
        return "inside"

    signal_pins = {name: pin for name, pin in pins.items() if not pin.get("special")}
    unplaced_pins = [name for name, pin in signal_pins.items() if not pin["placed"]]
    if unplaced_pins:
        problems.append(f"{len(unplaced_pins)} pins are not placed, such as {unplaced_pins[0]}")
    judged = set()

    def expect_edge(names, edge, label):
        if not names:
            problems.append(f"no pins of {label}")
        for name in names:
            judged.add(name)
            if signal_pins[name]["placed"] and edge_of(signal_pins[name]) != edge:
                problems.append(f"{name} of {label} is on the {edge_of(signal_pins[name])} edge, not {edge}")

    def expect_order(names, label):
        placed = [signal_pins[n] for n in names if signal_pins[n]["placed"]]
        if any(b["y"] <= a["y"] for a, b in zip(placed, placed[1:])):
            problems.append(f"{label} is not in bit order from south to north")

    ingress = [n for n in signal_pins if n.startswith("ing_")]
    expect_edge(ingress, "west", "ingress")
    for bus in ("ing_tdata", "ing_tkeep"):
        bits = bus_bits(signal_pins, bus)
        if not bits:
            problems.append(f"no pins of {bus}")
        expect_order(bits, bus)

    band = core_height / 4.0
    for host in range(4):
        names = [n for n in signal_pins if n.startswith((f"dma{host}_", f"crd{host}_"))]
        expect_edge(names, "east", f"host {host}")
        top = core[3] - host * band
        outside = [n for n in names if signal_pins[n]["placed"]
                   and not top - band - edge_tolerance <= signal_pins[n]["y"] / dbu <= top + edge_tolerance]
        if outside:
            problems.append(f"{len(outside)} pins of host {host} lie outside its band, such as {outside[0]}")

    register = [n for n in signal_pins if n.startswith("reg_")]
    expect_edge(register, "north", "the register port")
    east_strip = core[0] + MACRO_BLOCK_X[1]
    west_of_strip = [n for n in register if signal_pins[n]["placed"] and signal_pins[n]["x"] / dbu < east_strip]
    if west_of_strip:
        problems.append(f"register pin {west_of_strip[0]} lies west of the east strip")

    clocks = [n for n in CLOCK_PINS if n in signal_pins]
    if len(clocks) != len(CLOCK_PINS):
        problems.append(f"missing clock or reset pins: {sorted(set(CLOCK_PINS) - set(clocks))}")
    expect_edge(clocks, "south", "clocks and resets")
    middle = (die[0] + die[2]) / 2.0
    window = CLOCK_WINDOW * (die[2] - die[0])
    off_middle = [n for n in clocks if signal_pins[n]["placed"] and abs(signal_pins[n]["x"] / dbu - middle) > window]
    if off_middle:
        problems.append(f"{off_middle[0]} is more than {window:.1f} um from the middle of the south edge")

    scan = [n for n in signal_pins if n.startswith("scan_") and n != "scan_clk"]
    expect_edge(scan, "south", "scan")
    stray = sorted(set(signal_pins) - judged)
    if stray:
        problems.append(f"{len(stray)} pins belong to no interface, such as {stray[0]}")
    check.report("pins", problems, f"{len(signal_pins)} pins: ingress west in bit order, hosts east in bands "
                 "with host 0 north, register north over the east strip, clocks mid-south, scan south")

    # Check the routing layers of signals and supplies
    problems = []
    pin_layers = {layer for pin in signal_pins.values() for layer in pin["layers"]}
    high = sorted(pin_layers - set(SIGNAL_LAYERS)) + sorted(layout["net_layers"] - set(SIGNAL_LAYERS))
    if high:
        problems.append(f"signal pins or wires on {', '.join(high)}")
    for net in ("VDD", "VSS"):
        layers = {layer for layer in layout["supply_layers"].get(net, set()) if layer in LAYER_ORDER}
        if not layers:
            problems.append(f"supply net {net} has no wires")
            continue
        top = sorted(layers, key=LAYER_ORDER.index)[-2:]
        if top != SUPPLY_TOP_LAYERS:
            problems.append(f"the top layers of {net} are {', '.join(top)}, not {', '.join(SUPPLY_TOP_LAYERS)}")
    check.report("layers", problems, f"signals on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, "
                 f"supplies on top in {' and '.join(SUPPLY_TOP_LAYERS)}")

    driven_by = check_scan(check, layout)
    check_chains(check, layout, driven_by)

    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


def check_scan_only(def_file):
    check = Checker()
    print(f"check_floorplan: reading {def_file} for the scan checks")
    sys.stdout.flush()
    try:
        layout = read_def(def_file)
    except (OSError, DefError, ValueError, IndexError, KeyError) as error:
        check.report("read", [f"cannot read the layout: {error}"], "")
        print(f"{check.passed} passed, {check.failed} failed")
        return 1
    driven_by = check_scan(check, layout)
    check_chains(check, layout, driven_by)
    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


def check_scan(check, layout):
    """Check that every flop has scan and that every SE pin sees scan_en."""
    components = layout["components"]
    problems = []
    plain = [name for name, c in components.items() if NON_SCAN_FLOP.match(c["master"])]
    if plain:
        problems.append(f"{len(plain)} flops have no scan, such as {plain[0]}")
    # Spare flops have every input tied low and stay out of scan
    scan_flops = {name for name, c in components.items()
                  if SCAN_FLOP.match(c["master"]) and not name.startswith("spare_")}
    if not scan_flops:
        problems.append("the layout has no scan flops")
    driven_by = {}
    for net, net_pins in layout["net_pins"].items():
        for instance, pin in net_pins:
            driven_by.setdefault((instance, pin), net)
    # Follow scan_en through the buffer tree that repair builds, counting
    # inverters, since an SE pin must see scan_en itself
    parity = {}
    frontier = [(net, 0) for net, net_pins in layout["net_pins"].items() if ("PIN", "scan_en") in net_pins]
    if not frontier:
        problems.append("no net reaches the scan_en pin")
    while frontier:
        net, inverted = frontier.pop()
        if net in parity:
            if parity[net] != inverted:
                problems.append(f"net {net} carries scan_en in both polarities")
            continue
        parity[net] = inverted
        for instance, pin in layout["net_pins"][net]:
            component = components.get(instance)
            if component is None or pin != "A":
                continue
            output = driven_by.get((instance, "Y"))
            if output and BUFFER.match(component["master"]):
                frontier.append((output, inverted))
            elif output and INVERTER.match(component["master"]):
                frontier.append((output, 1 - inverted))
    enables = {name: parity.get(driven_by.get((name, "SE"))) for name in scan_flops}
    inverted_flops = sorted(name for name, value in enables.items() if value == 1)
    if inverted_flops:
        problems.append(f"{len(inverted_flops)} scan flops see scan_en inverted at SE, "
                        f"such as {inverted_flops[0]}")
    off_enable = sorted(name for name, value in enables.items() if value is None)
    if off_enable:
        problems.append(f"{len(off_enable)} scan flops have SE off the scan_en tree, such as {off_enable[0]}")
    check.report("scan", problems, f"{len(scan_flops)} scan flops, every SE on the scan_en tree "
                 f"of {len(parity)} nets")
    return driven_by


def check_chains(check, layout, driven_by):
    """Trace each scan chain from scan_in to scan_out and check its domains."""
    components = layout["components"]
    net_pins = layout["net_pins"]
    problems = []

    # Find the driver of every net
    drivers = {}
    for net, pins in net_pins.items():
        for instance, pin in pins:
            if instance == "PIN" or pin in ("Y", "Q", "QN", "GCLK"):
                drivers.setdefault(net, (instance, pin))

    # Name the functional clock behind a clock pin, through buffers,
    # inverters, the regional gates and the scan clock muxes
    roots = {}

    def clock_of(net):
        seen = []
        while net not in roots:
            seen.append(net)
            driver = drivers.get(net)
            if driver is None or len(seen) > 64:
                root = None
                break
            instance, pin = driver
            if instance == "PIN":
                root = pin if pin in FUNCTIONAL_CLOCKS else None
                break
            master = components[instance]["master"]
            if BUFFER.match(master) or INVERTER.match(master):
                net = driven_by.get((instance, "A"))
            elif CLOCK_GATE.match(master):
                net = driven_by.get((instance, "CLK"))
            elif CLOCK_MUX.match(master):
                net = driven_by.get((instance, "A1"))
            else:
                root = None
                break
        else:
            root = roots[net]
        for name in seen:
            roots[name] = root
        return root

    # Step from a net to the next scan input, through buffers and inverters
    def next_stage(net):
        frontier = [net]
        visited = set()
        found = []
        while frontier:
            net = frontier.pop()
            if net in visited or net is None:
                continue
            visited.add(net)
            for instance, pin in net_pins.get(net, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = components[instance]["master"]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append((instance, "flop"))
                elif pin == "D" and LOCKUP_LATCH.match(master):
                    found.append((instance, "latch"))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    frontier.append(driven_by.get((instance, "Y")))
        return found

    chains = {}
    for index in range(SCAN_CHAINS):
        start = next((net for net, pins in net_pins.items() if ("PIN", f"scan_in[{index}]") in pins), None)
        if start is None:
            problems.append(f"no net reaches scan_in[{index}]")
            continue
        flops = []
        domains = []
        end = None
        net = start
        while True:
            found = next_stage(net)
            if len(found) != 1:
                problems.append(f"chain {index} branches or stops after {len(flops)} flops")
                break
            instance, kind = found[0]
            if instance == "PIN":
                end = kind
                break
            if len(flops) > len(components):
                problems.append(f"chain {index} loops")
                break
            if kind == "flop":
                flops.append(instance)
                domains.append(clock_of(driven_by.get((instance, "CLK"))))
                net = driven_by.get((instance, "QN")) or driven_by.get((instance, "Q"))
            else:
                domains.append("latch")
                net = driven_by.get((instance, "Q"))
        if end != f"scan_out[{index}]":
            if end is not None:
                problems.append(f"chain {index} ends on {end}")
            continue
        if not flops:
            problems.append(f"chain {index} holds no flops")
            continue
        if FIRST_SYNC_STAGE.search(flops[-1]):
            problems.append(f"chain {index} ends on the synchronizer stage {flops[-1]}")
        if None in domains:
            problems.append(f"chain {index} has a flop whose clock reaches no functional clock pin")
            continue

        # One domain a chain, with clk_reg allowed behind a lock-up latch in a clk_pcie chain
        segments = [domain for position, domain in enumerate(domains)
                    if domain != "latch" and (position == 0 or domains[position - 1] != domain)]
        main = segments[0]
        if len(set(segments)) > 1:
            joined = set(segments) == {"clk_pcie", "clk_reg"}
            latches = [position for position, domain in enumerate(domains) if domain == "latch"]
            behind_latch = all(domains[position - 1] == "clk_reg" and domains[position + 1] == "clk_pcie"
                               for position in latches if 0 < position < len(domains) - 1)
            if not (joined and latches and behind_latch and len(segments) == 2):
                problems.append(f"chain {index} mixes domains {', '.join(segments)}")
            main = "clk_pcie"
        chains[index] = (main, len(flops))

    # Balance each domain's chains
    by_domain = {}
    for index, (domain, length) in chains.items():
        by_domain.setdefault(domain, []).append(length)
    for domain, lengths in sorted(by_domain.items()):
        if (max(lengths) - min(lengths)) > CHAIN_BALANCE * max(lengths):
            problems.append(f"{domain} chains range from {min(lengths)} to {max(lengths)} flops, over 10%")
    summary = ", ".join(f"{domain} {len(lengths)} chains of {min(lengths)} to {max(lengths)}"
                        for domain, lengths in sorted(by_domain.items()))
    check.report("chains", problems, f"{len(chains)} chains from scan_in to scan_out: {summary}")


if __name__ == "__main__":
    sys.exit(main())
