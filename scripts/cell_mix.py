#!/usr/bin/env python3
# Cell mix, instance count and utilization

import argparse
import glob
import os
import re
import sys

SLVT_SHARE = 0.25
PLANNED_INSTANCES = 50000
PLANNED_UTILIZATION = 0.47
ROW_HEIGHT = 0.27
VT_SUFFIXES = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}


class MixError(Exception):
    pass


# Read the class and size of each LEF macro
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        definitions = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    definitions = True
                elif definitions:
                    definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    for name, master in masters.items():
        if master["size"] is None:
            raise MixError(f"LEF macro {name} has no SIZE")
    return masters


# Read units, rows and components
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise MixError("no UNITS in the DEF")
    rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"\s+STEP\s+(\d+)\s+(\d+)\s*;", text, re.M)
    if not rows:
        raise MixError("no ROW in the DEF")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise MixError("no COMPONENTS section in the DEF")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise MixError(f"unparsed component: {' '.join(words[:6])}")
        status = next((w for w in words if w in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
        components.append((words[1], words[2], status))
    if len(components) != int(section.group(1)):
        raise MixError(f"COMPONENTS says {section.group(1)}, the section holds {len(components)}")
    return int(units.group(1)), rows, components


# Measure the rows' bounding box in um2
def core_area_of(rows, dbu):
    x0 = min(int(r[0]) for r in rows)
    y0 = min(int(r[1]) for r in rows)
    x1 = max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows)
    y1 = max(int(r[1]) + int(r[3]) * round(ROW_HEIGHT * dbu) for r in rows)
    return (x1 - x0) / dbu * (y1 - y0) / dbu


def kind_of(master):
    cls = master["class"]
    if cls.startswith("BLOCK"):
        return "macro"
    if cls in ("CORE WELLTAP", "ENDCAP", "ENDCAP PRE", "ENDCAP POST"):
        return "tap"
    if cls == "CORE SPACER":
        return "fill"
    return "cell"


def vt_of(name):
    for suffix, vt in VT_SUFFIXES.items():
        if name.endswith(suffix):
            return vt
    return None


def main():
    parser = argparse.ArgumentParser(description="cell mix of a placed or routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    try:
        lef_dir = os.path.join(args.platform, "lef")
        lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs.append(os.path.join(lef_dir, "fakeram7_64x256.lef"))
        for path in [args.def_file] + lefs:
            if not os.path.isfile(path):
                raise MixError(f"missing input {path}")
        print(f"cell mix: reading {args.def_file}", flush=True)
        masters = read_lefs(lefs)
        dbu, rows, components = read_def(args.def_file)

        # Sort the instances by kind and threshold voltage
        counts = {"cell": 0, "tap": 0, "macro": 0, "fill": 0}
        areas = dict.fromkeys(counts, 0.0)
        vts = dict.fromkeys(VT_SUFFIXES.values(), 0)
        unplaced = []
        for name, master_name, status in components:
            master = masters.get(master_name)
            if master is None:
                raise MixError(f"instance {name} is of {master_name}, which no LEF holds")
            kind = kind_of(master)
            if status == "UNPLACED":
                unplaced.append(name)
            counts[kind] += 1
            areas[kind] += master["size"][0] * master["size"][1]
            if kind == "cell":
                vt = vt_of(master_name)
                if vt is None:
                    raise MixError(f"instance {name} is of {master_name}, which has no threshold voltage")
                vts[vt] += 1
        core_area = core_area_of(rows, dbu)
    except (MixError, OSError, ValueError) as error:
        print(f"cell mix: FAIL {error}")
        return 1

    # Report the figures
    instances = counts["cell"] + counts["tap"] + counts["macro"]
    used = areas["cell"] + areas["tap"] + areas["macro"]
    utilization = used / core_area
    slvt_share = vts["SLVT"] / counts["cell"] if counts["cell"] else 0.0
    print(f"cell mix: {counts['cell']:,} standard cells, {counts['tap']:,} taps and end caps, "
          f"{counts['macro']} macros, {counts['fill']:,} fill and decap cells")
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"cell mix: {vt:4} {vts[vt]:7,} cells, {vts[vt] / max(counts['cell'], 1):6.1%} of standard cells")
    print(f"cell mix: placed instances {instances:,}, "
          f"{(instances - PLANNED_INSTANCES) / PLANNED_INSTANCES:+.1%} against the planned {PLANNED_INSTANCES:,}")
    print(f"cell mix: utilization {utilization:.2%} ({areas['cell']:,.1f} um2 cells, {areas['tap']:,.1f} um2 taps, "
          f"{areas['macro']:,.1f} um2 macros over a core of {core_area:,.1f} um2), "
          f"{(utilization - PLANNED_UTILIZATION) * 100:+.2f} points against the starting {PLANNED_UTILIZATION:.0%}")

    # Judge the figures
    failures = []
    if counts["cell"] == 0:
        failures.append("the DEF holds no standard cell")
    if unplaced:
        failures.append(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    if slvt_share > SLVT_SHARE:
        failures.append(f"SLVT is {slvt_share:.1%} of standard cells, limit {SLVT_SHARE:.0%}")
    for failure in failures:
        print(f"cell mix: miss {failure}")
    print(f"cell mix: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
