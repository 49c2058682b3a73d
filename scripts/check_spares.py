#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import Counter

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PLATFORM_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeregfile_32x46.lef",
                 "fakeram7_2048x39.lef"]

# Every logic cell lies within this distance (um) of a group's centroid.
REACH = {"dsel_lane": 25.0, "dsel_xbar": 25.0, "tarifa_dsel": 40.0}

# GROUP CONTENTS
GROUP = Counter({
    ("nand", "NAND2x1_ASAP7_75t_L"): 3, ("nand", "NAND2x1_ASAP7_75t_SL"): 1,
    ("nor", "NOR2x1_ASAP7_75t_L"): 4,
    ("inv", "INVx2_ASAP7_75t_L"): 1, ("inv", "INVx2_ASAP7_75t_SL"): 1,
    ("buf", "BUFx4_ASAP7_75t_L"): 2,
    ("aoi", "AOI22x1_ASAP7_75t_L"): 2,
    ("oai", "OAI22x1_ASAP7_75t_L"): 2,
    ("xor", "XOR2x1_ASAP7_75t_L"): 1,
    ("dff", "SDFHx1_ASAP7_75t_R"): 2,
    ("tielo", "TIELOx1_ASAP7_75t_L"): 1,
})
KINDS = ["nand", "nor", "inv", "buf", "aoi", "oai", "xor", "dff", "tielo"]
SPARE = re.compile(r"spare_g(\d{2})_([a-z]+)(\d+)")
TIE = re.compile(r"spare_g(\d{2})_tie")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
ROTATED = {"E", "W", "FE", "FW"}
LISTED = 5


class Unread(Exception):
    pass


# LIBRARY
def read_lef(path, masters):
    with open(path) as stream:
        text = stream.read()
    found = 0
    for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
        if not size or not kind:
            raise Unread(f"{path}: no SIZE or CLASS for {name}")
        pins = {}
        for pin, block in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.S | re.M):
            direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", block, re.M)
            use = re.search(r"^\s*USE\s+(\S+)\s*;", block, re.M)
            pins[pin] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
        masters[name] = {"class": kind.group(1).split(), "width": float(size.group(1)),
                         "height": float(size.group(2)), "pins": pins}
        found += 1
    if found == 0:
        raise Unread(f"{path}: no MACRO")


def signal_inputs(master):
    return sorted(pin for pin, (direction, use) in master["pins"].items()
                  if direction == "INPUT" and use not in ("POWER", "GROUND"))


def signal_outputs(master):
    return sorted(pin for pin, (direction, use) in master["pins"].items()
                  if direction == "OUTPUT" and use not in ("POWER", "GROUND"))


# LAYOUT
def section(text, name, path):
    found = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not found:
        raise Unread(f"{path}: no {name} section")
    if int(found.group(1)) == 0:
        raise Unread(f"{path}: {name} section is empty")
    return int(found.group(1)), found.group(2)


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not design or not units:
        raise Unread(f"{path}: no DESIGN or UNITS")
    scale = float(units.group(1))

    count, body = section(text, "COMPONENTS", path)
    components = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        words = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not words:
            raise Unread(f"{path}: unread component '{statement.strip()[:80]}'")
        name, master, rest = words.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place is None and not re.search(r"\+\s+UNPLACED\b", rest):
            raise Unread(f"{path}: unread component '{statement.strip()[:80]}'")
        where = (float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4)) if place else None
        components[name] = (master, where)
    if len(components) != count:
        raise Unread(f"{path}: {len(components)} components read of {count}")

    # Only the connections of a net are read, which come before its first option.
    count, body = section(text, "NETS", path)
    nets = {}
    read = 0
    for statement in re.split(r";[ \t]*\n", body):
        if not statement.strip():
            continue
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        found = re.fullmatch(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*", head)
        if not found:
            raise Unread(f"{path}: unread net '{statement.strip()[:80]}'")
        nets[found.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2))
        read += 1
    if read != count:
        raise Unread(f"{path}: {read} nets read of {count}")
    return design.group(1), components, nets


def centre(master, where):
    x, y, orient = where
    width, height = master["width"], master["height"]
    if orient in ROTATED:
        width, height = height, width
    return x + width / 2.0, y + height / 2.0


def listed(items):
    return ", ".join(items[:LISTED]) + (f" and {len(items) - LISTED} more" if len(items) > LISTED else "")


parser = argparse.ArgumentParser()
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("--lef", nargs="*", default=[], help="abstracts of the blocks that the layout places")
arguments = parser.parse_args()

failures = 0


def fail(key, message):
    global failures
    print(f"FAIL {key}: {message}")
    failures += 1


# INPUTS
masters = {}
try:
    for path in [os.path.join(PLATFORM, "lef", name) for name in PLATFORM_LEFS] + arguments.lef:
        if not os.path.isfile(path):
            raise Unread(f"no {path}")
        read_lef(path, masters)
    if not os.path.isfile(arguments.def_file):
        raise Unread(f"no {arguments.def_file}")
    design, components, nets = read_def(arguments.def_file)
except (Unread, OSError) as error:
    print(f"FAIL read: {error}")
    print("check_spares: failed")
    sys.exit(1)
print(f"spare check of {design}, {arguments.def_file}")
if design not in REACH:
    print(f"FAIL read: no reach bound for {design}")
    print(f"check_spares {design}: failed")
    sys.exit(1)
unknown = sorted({master for master, _ in components.values() if master not in masters})
if unknown:
    print(f"FAIL read: masters in no LEF: {listed(unknown)}")
    print(f"check_spares {design}: failed")
    sys.exit(1)

# Each pin of a component, with the net it is on.
pin_net = {}
for net, pins in nets.items():
    for instance, pin in pins:
        if instance == "PIN":
            continue
        if instance not in components:
            print(f"FAIL read: net {net} connects {instance}, which is no component")
            print(f"check_spares {design}: failed")
            sys.exit(1)
        pin_net[(instance, pin)] = net

# CELLS
groups = {}
logic = []
unplaced = []
misnamed = []
for name, (master_name, where) in components.items():
    master = masters[master_name]
    kind = master["class"]
    if kind[0] != "CORE" or "SPACER" in kind or "WELLTAP" in kind:
        if name.startswith("spare_"):
            misnamed.append(f"{name} ({master_name})")
        continue
    if where is None:
        unplaced.append(name)
        continue
    if name.startswith("spare_"):
        spare = SPARE.fullmatch(name)
        if not spare or spare.group(2) not in KINDS:
            misnamed.append(name)
            continue
        groups.setdefault(spare.group(1), []).append((name, spare.group(2), master_name, centre(master, where)))
    else:
        logic.append((name, centre(master, where)))
spares = sum(len(members) for members in groups.values())
if misnamed:
    fail("names", f"{len(misnamed)} cells named as spares but not spare_gNN_KINDn standard cells: {listed(misnamed)}")
if unplaced:
    fail("placement", f"{len(unplaced)} cells unplaced, so their reach is unknown: {listed(unplaced)}")

# SPARES
by_kind = Counter(kind for members in groups.values() for _, kind, _, _ in members)
by_threshold = Counter()
for members in groups.values():
    for _, _, master_name, _ in members:
        threshold = THRESHOLD.search(master_name)
        by_threshold[threshold.group(1) if threshold else "other"] += 1
cells = len(logic) + spares
print("spares by kind: " + ", ".join(f"{kind} {by_kind[kind]}" for kind in KINDS))
thresholds = [vt for vt in ["L", "R", "SL", "other"] if by_threshold[vt] or vt != "other"]
print("spares by threshold: " + ", ".join(f"{vt} {by_threshold[vt]}" for vt in thresholds))
print(f"logic cells: {len(logic):,}; spares: {spares:,} in {len(groups)} groups, "
      f"{100.0 * spares / cells if cells else 0.0:.2f}% of {cells:,} cells")

# GROUPS AND TIE NETS
# Every input of a group, the flops' clock, data and scan pins included, is on the group's own
# tie net, which its TIELO drives and nothing outside the group joins.
tie_nets = {net for net in nets if TIE.fullmatch(net)}
centroids = {}
off_tie, floating, driving, contents, ties = [], [], [], [], []
clocks_off = []
flops = 0
for group in sorted(groups):
    members = groups[group]
    tie = f"spare_g{group}_tie"
    names = {name for name, _, _, _ in members}
    centroids[group] = (sum(x for _, _, _, (x, _) in members) / len(members),
                        sum(y for _, _, _, (_, y) in members) / len(members))
    found = Counter((kind, master_name) for _, kind, master_name, _ in members)
    if found != GROUP:
        short = ", ".join(f"{count} {master}" for (_, master), count in sorted((GROUP - found).items()))
        extra = ", ".join(f"{count} {master}" for (_, master), count in sorted((found - GROUP).items()))
        faults = ([f"lacks {short}"] if short else []) + ([f"has {extra} too"] if extra else [])
        contents.append(f"g{group} " + " and ".join(faults))
    if tie not in nets:
        ties.append(f"g{group} has no net {tie}")
    else:
        drivers = [instance for instance, pin in nets[tie]
                   if instance in names and pin in signal_outputs(masters[components[instance][0]])]
        outside = [f"{instance}/{pin}" for instance, pin in nets[tie] if instance not in names]
        if len(drivers) != 1 or components[drivers[0]][0] not in [master for kind, master in GROUP if kind == "tielo"]:
            ties.append(f"{tie} is driven by {listed(drivers) or 'nothing'}, not by the group's TIELO alone")
        if outside:
            ties.append(f"{tie} joins {len(outside)} pins outside g{group}: {listed(outside)}")
    for name, kind, master_name, _ in members:
        master = masters[master_name]
        for pin in signal_inputs(master):
            net = pin_net.get((name, pin))
            if net is None:
                floating.append(f"{name}/{pin}")
            elif net != tie:
                off_tie.append(f"{name}/{pin} on {net}")
        for pin in signal_outputs(master):
            net = pin_net.get((name, pin))
            if net is not None and net != tie and len(nets[net]) > 1:
                driving.append(f"{name}/{pin} drives {net}")
        if kind == "dff" or master_name.startswith("SDF"):
            flops += 1
            if pin_net.get((name, "CLK")) not in tie_nets:
                clocks_off.append(f"{name}/CLK on {pin_net.get((name, 'CLK'), 'no net')}")
stray = sorted(net for net in tie_nets if TIE.fullmatch(net).group(1) not in groups)
if stray:
    ties.append(f"tie nets of no group: {listed(stray)}")

# REACH
# Each logic cell's nearest centroid, from the cell's centre. A group's cells would fall to the
# next nearest group without it, which shows how far they would then lie.
bound = REACH[design]
served = {group: [0, 0.0, 0.0] for group in centroids}
worst = (0.0, "", "")
beyond = []
if centroids:
    points = sorted(centroids.items())
    for name, (x, y) in logic:
        nearest = sorted((math.hypot(x - cx, y - cy), group) for group, (cx, cy) in points)[:2]
        distance, group = nearest[0]
        served[group][0] += 1
        served[group][1] = max(served[group][1], distance)
        served[group][2] = max(served[group][2], nearest[1][0] if len(nearest) > 1 else math.inf)
        if distance > worst[0]:
            worst = (distance, name, group)
        if distance > bound:
            beyond.append(name)

if groups:
    print(f"{'group':<6} {'cells':>5}  {'centroid (um)':<18}  {'tie net':<15} {'pins':>4} {'logic cells':>11}"
          f" {'farthest (um)':>13} {'without it (um)':>15}")
for group in sorted(groups):
    x, y = centroids[group]
    tie = f"spare_g{group}_tie"
    pins = len(nets[tie]) if tie in nets else 0
    print(f"g{group:<5} {len(groups[group]):>5}  ({x:>7.2f}, {y:>7.2f})  {tie if pins else 'none':<15} {pins:>4}"
          f" {served[group][0]:>11,} {served[group][1]:>13.2f} {served[group][2]:>15.2f}")
for net in stray:
    print(f"{'':<34}{net:<15} {len(nets[net]):>4}")
if len(centroids) > 1 and logic:
    needed = max(served, key=lambda group: served[group][2])
    print(f"most needed group: g{needed}, without which its logic cells would lie up to "
          f"{served[needed][2]:.2f} um from a group")

# VERDICT
if spares == 0:
    fail("spares", f"no spare cell in {design}")
else:
    if contents:
        fail("groups", f"{len(contents)} of {len(groups)} groups differ from the group's cells: {listed(contents)}")
    else:
        print(f"PASS groups: {len(groups)} groups of {sum(GROUP.values())} cells each")
if ties:
    fail("tie", f"{len(ties)} faults of the tie nets: {listed(ties)}")
if off_tie:
    fail("tie", f"{len(off_tie)} spare inputs off their group's tie net: {listed(off_tie)}")
if floating:
    fail("float", f"{len(floating)} spare inputs on no net: {listed(floating)}")
if driving:
    fail("outputs", f"{len(driving)} spare outputs drive a net: {listed(driving)}")
if spares and not (ties or off_tie or floating or driving):
    print("PASS tie: every spare input on its group's tie net, no spare output used")
if clocks_off:
    fail("clock", f"{len(clocks_off)} of {flops} spare flops clocked from no tie net: {listed(clocks_off)}")
elif flops:
    print(f"PASS clock: {flops} spare flops clocked from their tie nets")
if not centroids:
    fail("reach", f"no group, so none of {len(logic):,} logic cells is within {bound:g} um of one")
elif not logic:
    fail("reach", f"no logic cell in {design}")
elif beyond:
    fail("reach", f"{len(beyond):,} logic cells beyond {bound:g} um of a group's centroid, worst {worst[1]} "
                  f"at {worst[0]:.2f} um from g{worst[2]}")
else:
    print(f"PASS reach: worst {worst[0]:.2f} um from {worst[1]} to g{worst[2]}, bound {bound:g} um")
if failures:
    print(f"check_spares {design}: {failures} failed")
    sys.exit(1)
print(f"check_spares {design}: passed")
