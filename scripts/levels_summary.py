#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEVELS = ["dsel_lane", "dsel_xbar", "tarifa_dsel"]
PARTITIONS = ["dsel_lane", "dsel_xbar"]
TOP = "tarifa_dsel"
# Revision B lays out the crossbar and the top again and keeps the lane of revision A.
REVISION_B_LEVELS = ["dsel_xbar", "tarifa_dsel"]
RELEASE_1_1_LEVELS = ["dsel_lane", "tarifa_dsel"]
SPARE = re.compile(r"spare_g\d{2}_[a-z]+\d+")
SLVT_LIMIT = 35.0
PLANNED_CELLS = 280000


def fail(message):
    print(f"levels_summary: {message}")
    sys.exit(1)


def results_folder(level):
    variant = "revision_b" if arguments.revision == "b" and level in REVISION_B_LEVELS else "base"
    # release 1.1 has the lane's ECO and each revision's top on it
    if arguments.release == "1.1" and level in RELEASE_1_1_LEVELS:
        variant = "eco" if variant == "base" else variant + "_eco"
    # release 1.2 adds spare groups to every level
    if arguments.release in ("1.2", "1.3"):
        variant = "spare" if variant == "base" else variant + "_spare"
    # release 1.3 changes each revision's 1.2 top in metal alone
    if arguments.release == "1.3" and level == "tarifa_dsel":
        variant = variant.replace("spare", "stream")
    try:
        return arguments.results.format(level=level, variant=variant)
    except (KeyError, IndexError, ValueError) as error:
        fail(f"--results {arguments.results}: {error!r}")


def read_lef(path, masters):
    with open(path) as stream:
        text = stream.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
        if not size or not kind:
            fail(f"{path}: no SIZE or CLASS for {name}")
        masters[name] = (kind.group(1).split(), float(size.group(1)), float(size.group(2)))


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    outline = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not units or not outline or not section:
        fail(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    points = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", outline.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: unread component '{statement.strip()[:60]}'")
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        where = (float(place.group(1)) / scale, float(place.group(2)) / scale, place.group(3)) if place else None
        components.append((words[1], words[2], where))
    if len(components) != int(section.group(1)):
        fail(f"{path}: {len(components)} components read of {section.group(1)}")
    return points, components


def polygon_area(points):
    twice = sum(ax * by - bx * ay for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]))
    return abs(twice) / 2.0


parser = argparse.ArgumentParser()
parser.add_argument("--revision", choices=["a", "b"], default="a")
parser.add_argument("--release", choices=["1.0", "1.1", "1.2", "1.3"], default="1.1")
parser.add_argument("--results", default="build/flow/{level}/results/asap7/{level}/{variant}")
parser.add_argument("--stage", default="6_final")
arguments = parser.parse_args()
revision = f"release {arguments.release} revision {arguments.revision.upper()}"
os.chdir(ROOT)

# A template without {variant} would give revision B the layouts of revision A.
if arguments.revision == "b" and "{variant}" not in arguments.results:
    fail(f"--results {arguments.results} has no {{variant}}, which revision B needs")

# LIBRARY VIEWS
masters = {}
lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(PLATFORM, "lef", f"{name}.lef") for name in ["fakeregfile_128x64", "fakeregfile_32x46", "fakeram7_2048x39"]]
lefs += [os.path.join(results_folder(part), f"{part}.lef") for part in PARTITIONS]
layouts = {level: os.path.join(results_folder(level), f"{arguments.stage}.def") for level in LEVELS}
for path in lefs + list(layouts.values()):
    if not os.path.isfile(path):
        fail(f"{revision}, no {path}")
for path in lefs:
    read_lef(path, masters)

# LEVELS
figures = {}
top_blocks = []
top_outline = []
for level in LEVELS:
    path = layouts[level]
    outline, components = read_def(path)
    cells = slvt = macros = spares = 0
    cell_area = macro_area = 0.0
    for name, master, where in components:
        if master not in masters:
            fail(f"{level}: {name} is a {master}, which no LEF holds")
        kind, width, height = masters[master]
        if where is None:
            fail(f"{level}: {name} is not placed")
        if kind[0] == "BLOCK":
            macros += 1
            macro_area += width * height
            if level == TOP:
                x, y, orient = where
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                top_blocks.append((name, master, (x, y, x + width, y + height)))
            continue
        # Fill and decap cells are spacers on this kit.
        if "SPACER" in kind:
            continue
        cell_area += width * height
        if "WELLTAP" in kind:
            continue
        cells += 1
        if SPARE.fullmatch(name):
            spares += 1
        if master.endswith("_ASAP7_75t_SL"):
            slvt += 1
    core = polygon_area(outline)
    figures[level] = {"cells": cells, "slvt": slvt, "spares": spares, "macros": macros, "cell_area": cell_area,
                      "macro_area": macro_area, "core": core}
    if level == TOP:
        top_outline = outline

# Each partition counts once for every copy that the top places.
copies = {level: sum(1 for _, master, _ in top_blocks if master == level) for level in PARTITIONS}
copies[TOP] = 1
for part in PARTITIONS:
    if copies[part] == 0:
        fail(f"the top places no {part}")

# UTILIZATION
# Cells, taps and macros over the core, which fills the die. At the top the partitions count as
# macros, and the core is the L. Spare cells are placed cells, and count in the cells and the SLVT
# share.
print(f"{revision}, {arguments.stage}")
print(f"{'level':<12} {'copies':>6} {'cells':>8} {'spares':>6} {'SLVT':>7} {'macros':>6} {'utilization':>11}"
      "  areas (um2)")
for level in LEVELS:
    figure = figures[level]
    used = 100.0 * (figure["cell_area"] + figure["macro_area"]) / figure["core"]
    share = 100.0 * figure["slvt"] / figure["cells"] if figure["cells"] else 0.0
    print(f"{level:<12} {copies[level]:>6} {figure['cells']:>8,} {figure['spares']:>6,} {share:>6.1f}%"
          f" {figure['macros']:>6} {used:>10.1f}%  cells {figure['cell_area']:,.0f},"
          f" macros {figure['macro_area']:,.0f}, core {figure['core']:,.0f}")

# ALL LEVELS
# The top's macros include the partitions, which are counted by their own cells and memories.
cells = sum(copies[level] * figures[level]["cells"] for level in LEVELS)
slvt = sum(copies[level] * figures[level]["slvt"] for level in LEVELS)
spares = sum(copies[level] * figures[level]["spares"] for level in LEVELS)
memories = sum(copies[level] * figures[level]["macros"] for level in LEVELS) - sum(copies[part] for part in PARTITIONS)
if cells == 0:
    fail("no placed cells")
share = 100.0 * slvt / cells
print(f"all levels: {cells:,} placed cells (about {PLANNED_CELLS:,} planned), {spares:,} of them spares, "
      f"{memories} memory macros")

# CHANNELS
# The free space from each block of the top to the next block or die edge, in each direction.
edges = list(zip(top_outline, top_outline[1:] + top_outline[:1]))


def gap(box, direction):
    x0, y0, x1, y1 = box
    nearest = float("inf")
    for _, _, other in top_blocks:
        if other == box:
            continue
        ox0, oy0, ox1, oy1 = other
        if direction == "east" and oy1 > y0 and oy0 < y1 and ox0 >= x1:
            nearest = min(nearest, ox0 - x1)
        if direction == "west" and oy1 > y0 and oy0 < y1 and ox1 <= x0:
            nearest = min(nearest, x0 - ox1)
        if direction == "north" and ox1 > x0 and ox0 < x1 and oy0 >= y1:
            nearest = min(nearest, oy0 - y1)
        if direction == "south" and ox1 > x0 and ox0 < x1 and oy1 <= y0:
            nearest = min(nearest, y0 - oy1)
    for (ax, ay), (bx, by) in edges:
        if ax == bx and max(ay, by) > y0 and min(ay, by) < y1:
            if direction == "east" and ax >= x1:
                nearest = min(nearest, ax - x1)
            if direction == "west" and ax <= x0:
                nearest = min(nearest, x0 - ax)
        if ay == by and max(ax, bx) > x0 and min(ax, bx) < x1:
            if direction == "north" and ay >= y1:
                nearest = min(nearest, ay - y1)
            if direction == "south" and ay <= y0:
                nearest = min(nearest, y0 - ay)
    return nearest


print(f"channels at the top (um): {'west':>7} {'east':>7} {'north':>7} {'south':>7}")
widest = (0.0, "")
for name, master, box in sorted(top_blocks):
    gaps = {direction: gap(box, direction) for direction in ["west", "east", "north", "south"]}
    print(f"  {name:<23} " + " ".join(f"{gaps[direction]:>7.2f}" for direction in ["west", "east", "north", "south"]))
    for direction, width in gaps.items():
        if width > widest[0]:
            widest = (width, f"{name} {direction}")
print(f"widest channel: {widest[0]:.2f} um ({widest[1]})")

# SLVT SHARE
if share > SLVT_LIMIT:
    fail(f"FAIL {revision} SLVT {share:.1f}% of {cells:,} cells, at most {SLVT_LIMIT:.0f}%")
print(f"levels_summary: PASS {revision} SLVT {share:.1f}% of {cells:,} cells, at most {SLVT_LIMIT:.0f}%")
