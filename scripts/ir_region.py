"""Worst static IR drop near a group of macros, from the voltage files of a sign-off run.

Usage: ir_region.py IR_DIR DEF PATTERN MARGIN_UM [SUPPLY_V]

IR_DIR holds VDD.voltage.csv and VSS.voltage.csv as the sign-off's ir check writes them (one row per terminal: instance,
terminal, layer, x and y in um, voltage). DEF is the final DEF, from which the placed macros whose instance names contain
PATTERN are read with their size from the macro's SIZE in the LEF named by the LEF environment variable. The region is the
macros' bounding box grown by MARGIN_UM on every side. For each rail the script prints the worst drop of the whole block and
of the region, in mV and as a share of the supply (0.7 V unless SUPPLY_V is given; the VSS drop is the rise above 0 V).
It exits with status 1 if a file is missing, a row does not parse, no macro matches or no terminal lies in the region.
"""
import csv
import os
import re
import sys


def macro_size(lef, master):
    inside = False
    for line in open(lef):
        words = line.split()
        if words[:2] == ["MACRO", master]:
            inside = True
        elif inside and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    raise SystemExit(f"ir_region: no SIZE for {master} in {lef}")


def placed_macros(def_file, pattern):
    units = None
    boxes = []
    comp = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        m = comp.match(line)
        if m and pattern in m.group(1):
            boxes.append((m.group(1), m.group(2), int(m.group(3)), int(m.group(4)), m.group(5)))
    if units is None:
        raise SystemExit(f"ir_region: no UNITS in {def_file}")
    return units, boxes


def main(argv):
    if len(argv) not in (5, 6):
        raise SystemExit(__doc__)
    ir_dir, def_file, pattern, margin = argv[1], argv[2], argv[3], float(argv[4])
    supply = float(argv[5]) if len(argv) == 6 else 0.7
    lef = os.environ.get("LEF")
    if not lef:
        raise SystemExit("ir_region: LEF is not set")
    units, macros = placed_macros(def_file, pattern)
    if not macros:
        raise SystemExit(f"ir_region: no placed instance matches {pattern}")
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for name, master, x, y, orient in macros:
        w, h = macro_size(lef, master)
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0 = min(x0, x / units), min(y0, y / units)
        x1, y1 = max(x1, x / units + w), max(y1, y / units + h)
        print(f"macro {name} {master} at ({x / units:.3f}, {y / units:.3f}) {orient}")
    print(f"region ({x0 - margin:.3f}, {y0 - margin:.3f}) to ({x1 + margin:.3f}, {y1 + margin:.3f}) um")
    for net in ("VDD", "VSS"):
        path = os.path.join(ir_dir, f"{net}.voltage.csv")
        block = region = None
        count = 0
        with open(path) as f:
            for row in csv.DictReader(f):
                x, y, v = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
                drop = supply - v if net == "VDD" else v
                point = (drop, x, y, row["Instance"])
                if block is None or drop > block[0]:
                    block = point
                if x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin:
                    count += 1
                    if region is None or drop > region[0]:
                        region = point
        if block is None:
            raise SystemExit(f"ir_region: no rows in {path}")
        if region is None:
            raise SystemExit(f"ir_region: no {net} terminal in the region")
        for label, (drop, x, y, inst) in (("block", block), ("region", region)):
            print(f"{net} {label} worst {drop * 1000:.1f} mV, {drop / supply * 100:.2f}% at ({x:.1f}, {y:.1f}) {inst}")
        print(f"{net} region terminals {count}")


if __name__ == "__main__":
    main(sys.argv)
