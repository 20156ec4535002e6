#!/usr/bin/env python3
"""Place the top's DRC markers of given rules against the lanes' SRAMs.

The top's sign-off DRC reads the lane's GDS, in which the kit's SRAMs are
empty cells. The lane's own sign-off treats those SRAMs as black boxes with
their LEF pins as metal, so a grid via that lands on an SRAM's M4 supply pin
is judged against that pin there and against nothing at the top. This check
stands in for the top's DRC on those rules: every marker of each named rule
must lie inside the footprint of an SRAM inside a lane, where the lane's
own sign-off judged the layout. A marker anywhere else fails the check.

usage: drc_nested_macros.py VIOLATIONS TOP_DEF LANE_DEF LEF_DIR RULE...

VIOLATIONS is the sign-off's drc/violations.txt (RULE x0 y0 x1 y1 in um).
The SRAMs are the lane DEF's components whose master has a LEF of its own
name in LEF_DIR. Any unreadable input or line fails the check.
"""
import os
import re
import sys

USAGE = "usage: drc_nested_macros.py VIOLATIONS TOP_DEF LANE_DEF LEF_DIR RULE..."
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message, status=2):
    print(f"drc_nested_macros: {message}")
    sys.exit(status)


def read_def(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    units = None
    components = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                units = int(match.group(1))
                continue
            match = COMPONENT.match(line)
            if match:
                components.append(match.groups())
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    return [(name, master, int(x) / units, int(y) / units, orient) for name, master, x, y, orient in components]


def macro_size(lef_dir, master):
    path = os.path.join(lef_dir, f"{master}.lef")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"MACRO\s+" + re.escape(master) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"{path} gives no SIZE for {master}")
    return float(match.group(1)), float(match.group(2))


def main():
    if len(sys.argv) < 6:
        fail(USAGE)
    violations, top_def, lane_def, lef_dir = sys.argv[1:5]
    rules = sys.argv[5:]

    lanes = [(name, x, y, orient) for name, master, x, y, orient in read_def(top_def) if master == "bje_lane"]
    if len(lanes) != 8:
        fail(f"{top_def} places {len(lanes)} bje_lane instances, not 8")
    for name, x, y, orient in lanes:
        if orient != "N":
            fail(f"{name} is placed {orient}; only N is handled")

    srams = []
    for name, master, x, y, orient in read_def(lane_def):
        if not os.path.isfile(os.path.join(lef_dir, f"{master}.lef")):
            continue
        if orient not in ("N", "FN", "S", "FS"):
            fail(f"{name} ({master}) is placed {orient}; only N, FN, S and FS are handled")
        width, height = macro_size(lef_dir, master)
        srams.append((x, y, x + width, y + height))
    if not srams:
        fail(f"no SRAM of {lef_dir} is placed in {lane_def}")

    footprints = [(lx + x0, ly + y0, lx + x1, ly + y1) for _, lx, ly, _ in lanes for x0, y0, x1, y1 in srams]
    tolerance = 0.001

    if not os.path.isfile(violations):
        fail(f"{violations} is missing")
    counts = {rule: [0, 0] for rule in rules}
    outside = {rule: [] for rule in rules}
    with open(violations) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                fail(f"{violations}:{number} is not RULE x0 y0 x1 y1: {line.strip()}")
            rule = fields[0]
            if rule not in counts:
                continue
            try:
                x0, y0, x1, y1 = (float(value) for value in fields[1:])
            except ValueError:
                fail(f"{violations}:{number} has a coordinate that is not a number: {line.strip()}")
            inside = any(
                fx0 - tolerance <= min(x0, x1) and max(x0, x1) <= fx1 + tolerance
                and fy0 - tolerance <= min(y0, y1) and max(y0, y1) <= fy1 + tolerance
                for fx0, fy0, fx1, fy1 in footprints
            )
            counts[rule][0 if inside else 1] += 1
            if not inside:
                outside[rule].append((x0, y0, x1, y1))

    status = 0
    for rule in rules:
        inside_count, outside_count = counts[rule]
        print(f"{rule}: {inside_count} markers inside the lanes' {len(footprints)} SRAM footprints, {outside_count} outside")
        for x0, y0, x1, y1 in outside[rule][:5]:
            print(f"  outside: ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um")
        if outside_count:
            status = 1
    print("drc_nested_macros: " + ("FAIL" if status else "pass"))
    sys.exit(status)


if __name__ == "__main__":
    main()
