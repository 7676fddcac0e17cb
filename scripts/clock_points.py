#!/usr/bin/env python3
# Points file for drop_levels.py --points: the centre of every buffer of the
# clock trunk and the taps (clk_root*, clk_trunk_*, clk_side_*, clk_tap_N) in
# a DEF, one line NAME X Y in um, sorted by name.
# python3 clock_points.py DEF LEF [LEF ...] > points.txt
import re
import sys

if len(sys.argv) < 3:
    sys.exit("usage: clock_points.py DEF LEF [LEF ...]")

sizes = {}
for lef in sys.argv[2:]:
    macro = None
    with open(lef) as text:
        for line in text:
            found = re.match(r"\s*MACRO (\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))

wanted = re.compile(r"^(clk_root(_repeater\d+)?|clk_trunk_\S+|clk_side_\d+|clk_tap_\d+)$")
component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
dbu = None
points = []
with open(sys.argv[1]) as text:
    inside = False
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        found = component.match(line)
        if not found or not wanted.match(found.group(1)):
            continue
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            sys.exit(f"FAIL clock_points: no size for {master} in the LEF files given")
        if dbu is None:
            sys.exit("FAIL clock_points: no UNITS line ahead of the components")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        points.append((name, int(x) / dbu + width / 2, int(y) / dbu + height / 2))

if not points:
    sys.exit("FAIL clock_points: no clock trunk or tap buffer in the DEF")
for name, x, y in sorted(points):
    print(f"{name} {x:.3f} {y:.3f}")
