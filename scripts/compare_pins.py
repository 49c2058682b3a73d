#!/usr/bin/env python3
import argparse
import os
import sys
from collections import Counter

RESULT_BUSES = ("res_data", "res_valid", "res_line", "res_swath")
BLOCK_WORDS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS"}
MACRO_WORDS_SKIPPED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"}
REPORTED_MISMATCHES = 100


class Unread(Exception):
    pass


# LEF ABSTRACT
# Statements end at a semicolon, except the lines that open or close a block.
def statements(path):
    pending = []
    start = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            tokens = line.split("#", 1)[0].replace(";", " ; ").split()
            if not tokens:
                continue
            if not pending and tokens[0] in BLOCK_WORDS and ";" not in tokens:
                yield number, tokens
                continue
            if not pending:
                start = number
            for token in tokens:
                if token == ";":
                    yield start, pending
                    pending = []
                    start = number
                else:
                    pending.append(token)
    if pending:
        raise Unread(f"{path} line {start}: statement without a semicolon")


def to_dbu(text, factor, path, number):
    try:
        value = float(text) * factor
    except ValueError:
        raise Unread(f"{path} line {number}: {text} is no number")
    if abs(value - round(value)) > 1e-6:
        raise Unread(f"{path} line {number}: {text} lies off the database grid")
    return round(value)


def read_shape(tokens, layer, factor, path, number):
    kind = tokens[0]
    values = tokens[1:]
    mask = ""
    if values[:1] == ["MASK"]:
        mask = values[1]
        values = values[2:]
    if layer is None:
        raise Unread(f"{path} line {number}: {kind} before any LAYER")
    points = [to_dbu(value, factor, path, number) for value in values]
    if kind == "RECT":
        if len(points) != 4:
            raise Unread(f"{path} line {number}: RECT with {len(points)} numbers")
        x0, y0, x1, y1 = points
        points = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
    elif len(points) < 6 or len(points) % 2:
        raise Unread(f"{path} line {number}: POLYGON with {len(points)} numbers")
    return (layer, mask, kind, tuple(points))


def read_abstract(path):
    if not os.path.isfile(path):
        raise Unread(f"no abstract {path}")
    factor = 1000
    macro = None
    size = None
    pins = {}
    state = "library"
    pin = layer = None
    for number, tokens in statements(path):
        word = tokens[0]
        if state == "library":
            if word == "UNITS":
                state = "units"
            elif word == "PROPERTYDEFINITIONS":
                state = "properties"
            elif word == "MACRO":
                if macro is not None:
                    raise Unread(f"{path} line {number}: a second macro, {tokens[1]}")
                macro = tokens[1]
                state = "macro"
        elif state in ("units", "properties"):
            if word == "END":
                state = "library"
            elif tokens[:2] == ["DATABASE", "MICRONS"]:
                factor = int(tokens[2])
        elif state == "macro":
            if word == "SIZE" and len(tokens) == 4 and tokens[2] == "BY":
                size = (to_dbu(tokens[1], factor, path, number), to_dbu(tokens[3], factor, path, number))
            elif word == "ORIGIN":
                if any(to_dbu(value, factor, path, number) for value in tokens[1:3]):
                    raise Unread(f"{path} line {number}: origin other than 0 0")
            elif word == "PIN":
                pin = {"name": tokens[1], "attributes": [], "shapes": []}
                state = "pin"
            elif word == "OBS":
                state = "obs"
            elif word == "END":
                state = "done"
            elif word not in MACRO_WORDS_SKIPPED:
                raise Unread(f"{path} line {number}: macro statement {word} not read")
        elif state == "obs":
            if word == "END":
                state = "macro"
        elif state == "pin":
            if word == "PORT":
                layer = None
                state = "port"
            elif word == "END":
                if tokens[1:] != [pin["name"]]:
                    raise Unread(f"{path} line {number}: END {' '.join(tokens[1:])} inside pin {pin['name']}")
                if not pin["shapes"]:
                    raise Unread(f"{path}: pin {pin['name']} has no port shape")
                if pin["name"] in pins:
                    raise Unread(f"{path} line {number}: pin {pin['name']} given twice")
                pins[pin["name"]] = pin
                state = "macro"
            else:
                pin["attributes"].append(" ".join(tokens))
        elif state == "port":
            if word == "END":
                state = "pin"
            elif word == "LAYER":
                layer = tokens[1]
            elif word in ("RECT", "POLYGON"):
                pin["shapes"].append(read_shape(tokens, layer, factor, path, number))
            elif word != "CLASS":
                raise Unread(f"{path} line {number}: port statement {word} of pin {pin['name']} not read")
    if macro is None:
        raise Unread(f"{path}: no macro")
    if state != "done":
        raise Unread(f"{path}: macro {macro} does not end")
    if size is None:
        raise Unread(f"{path}: macro {macro} has no SIZE, so no east edge")
    return {"macro": macro, "factor": factor, "width": size[0], "height": size[1], "pins": pins}


# SHAPES
def shifted(shape, dx):
    layer, mask, kind, points = shape
    return (layer, mask, kind, tuple(value + dx if index % 2 == 0 else value
                                     for index, value in enumerate(points)))


def x_range(shape):
    xs = shape[3][0::2]
    return min(xs), max(xs)


def describe(shape, factor):
    layer, mask, kind, points = shape
    text = " ".join(microns(value, factor) for value in points)
    return f"{layer}{' mask ' + mask if mask else ''} {kind} {text}"


def microns(dbu, factor):
    return f"{dbu / factor:.4f}".rstrip("0").rstrip(".")


def bus(name):
    return name.split("[", 1)[0]


def on_edge(pin, edge):
    return any(x_range(shape)[1] == edge for shape in pin["shapes"])


def edge_height(pin, edge):
    ys = [value for shape in pin["shapes"] if x_range(shape)[1] == edge for value in shape[3][1::2]]
    return (min(ys) + max(ys)) / 2


def is_supply(pin):
    return any(attribute in ("USE POWER", "USE GROUND") for attribute in pin["attributes"])


# Supply shapes west of revision B's east edge stay as they were. One that reaches past that edge
# may move west with the edge (the stubs on it), be cut back to it, or go with the strip.
def compare_supply(name, before, after, old_edge, new_edge, factor, mismatches):
    remaining = Counter(after["shapes"])
    counts = Counter()
    for shape in before["shapes"]:
        west, east = x_range(shape)
        if east <= new_edge:
            if remaining[shape]:
                remaining[shape] -= 1
                counts["equal"] += 1
            else:
                mismatches.append(f"{name}: {describe(shape, factor)} of revision A missing in B")
            continue
        candidates = []
        if east == old_edge:
            candidates.append(("moved", shifted(shape, new_edge - old_edge)))
        if shape[2] == "RECT" and west < new_edge:
            x0, y0, x1, y1 = shape[3]
            candidates.append(("cut", (shape[0], shape[1], "RECT", (x0, y0, new_edge, y1))))
        for kind, candidate in candidates:
            if remaining[candidate]:
                remaining[candidate] -= 1
                counts[kind] += 1
                break
        else:
            counts["dropped"] += 1
    for shape, count in remaining.items():
        for _ in range(count):
            mismatches.append(f"{name}: {describe(shape, factor)} of revision B matches no shape of A")
    return counts


# COMPARISON
parser = argparse.ArgumentParser()
parser.add_argument("revision_a", help="abstract of revision A")
parser.add_argument("revision_b", help="abstract of revision B")
parser.add_argument("--strip", type=float, help="expected strip width in um")
arguments = parser.parse_args()

try:
    before = read_abstract(arguments.revision_a)
    after = read_abstract(arguments.revision_b)
except (Unread, OSError, UnicodeDecodeError, ValueError, IndexError) as error:
    print(f"compare_pins: cannot read: {error}")
    print("compare_pins: failed")
    sys.exit(1)

factor = before["factor"]
print(f"compare_pins: revision A {arguments.revision_a}")
print(f"compare_pins: revision B {arguments.revision_b}")
if after["factor"] != factor:
    print(f"compare_pins: cannot read: database units {factor} in A and {after['factor']} in B")
    print("compare_pins: failed")
    sys.exit(1)

mismatches = []
if before["macro"] != after["macro"]:
    mismatches.append(f"macro {before['macro']} in A, {after['macro']} in B")
old_edge = before["width"]
new_edge = after["width"]
strip = old_edge - new_edge
print(f"die: A {microns(old_edge, factor)} x {microns(before['height'], factor)} um, "
      f"B {microns(new_edge, factor)} x {microns(after['height'], factor)} um")
strip_text = f"strip width: {microns(strip, factor)} um"
if arguments.strip is not None:
    expected = round(arguments.strip * factor)
    strip_text += f" (STRIP {microns(expected, factor)} um)"
    if expected != strip:
        mismatches.append(f"strip width {microns(strip, factor)} um from the east edges, STRIP is "
                          f"{microns(expected, factor)} um")
print(strip_text)
if strip < 0:
    mismatches.append(f"revision B is {microns(-strip, factor)} um wider than A")
if before["height"] != after["height"]:
    mismatches.append(f"die height {microns(before['height'], factor)} um in A, "
                      f"{microns(after['height'], factor)} um in B")

names_before = set(before["pins"])
names_after = set(after["pins"])
for name in sorted(names_before - names_after):
    mismatches.append(f"{name}: in revision A only")
for name in sorted(names_after - names_before):
    mismatches.append(f"{name}: in revision B only")

common = sorted(names_before & names_after)
moved = equal = 0
supply = {}
results_before = []
results_after = []
for name in common:
    pin_before = before["pins"][name]
    pin_after = after["pins"][name]
    count = len(mismatches)
    if pin_before["attributes"] != pin_after["attributes"]:
        mismatches.append(f"{name}: {'; '.join(pin_before['attributes'])} in A, "
                          f"{'; '.join(pin_after['attributes'])} in B")
    layers_before = sorted({shape[0] for shape in pin_before["shapes"]})
    layers_after = sorted({shape[0] for shape in pin_after["shapes"]})

    if is_supply(pin_before):
        supply[name] = compare_supply(name, pin_before, pin_after, old_edge, new_edge, factor, mismatches)
    elif bus(name) in RESULT_BUSES:
        if not on_edge(pin_before, old_edge):
            mismatches.append(f"{name}: result pin not on revision A's east edge")
        elif not on_edge(pin_after, new_edge):
            mismatches.append(f"{name}: result pin not on revision B's east edge")
        else:
            results_before.append((edge_height(pin_before, old_edge), name))
            results_after.append((edge_height(pin_after, new_edge), name))
        if layers_before != layers_after:
            mismatches.append(f"{name}: on {' '.join(layers_before)} in A, {' '.join(layers_after)} in B")
        elif Counter(shifted(shape, -strip) for shape in pin_before["shapes"]) != Counter(pin_after["shapes"]):
            mismatches.append(f"{name}: {describe(pin_before['shapes'][0], factor)} in A, "
                              f"{describe(pin_after['shapes'][0], factor)} in B, "
                              f"not {microns(strip, factor)} um west")
        if len(mismatches) == count:
            moved += 1
    else:
        if on_edge(pin_before, old_edge) or on_edge(pin_after, new_edge):
            mismatches.append(f"{name}: on the east edge but no result pin")
        if layers_before != layers_after:
            mismatches.append(f"{name}: on {' '.join(layers_before)} in A, {' '.join(layers_after)} in B")
        elif Counter(pin_before["shapes"]) != Counter(pin_after["shapes"]):
            mismatches.append(f"{name}: {describe(pin_before['shapes'][0], factor)} in A, "
                              f"{describe(pin_after['shapes'][0], factor)} in B")
        if len(mismatches) == count:
            equal += 1

# ORDER ALONG THE EAST EDGE
order_before = [name for _, name in sorted(results_before)]
order_after = [name for _, name in sorted(results_after)]
if order_before != order_after:
    for index, (first, second) in enumerate(zip(order_before, order_after)):
        if first != second:
            mismatches.append(f"east edge order: place {index} from the south holds {first} in A, {second} in B")
            break
if not any(bus(name) in RESULT_BUSES for name in names_before):
    mismatches.append(f"no result pin ({', '.join(RESULT_BUSES)}) in revision A")

# REPORT
print(f"pins compared: {len(common)}")
print(f"pins moved: {moved} result pins, each {microns(strip, factor)} um west on its own layer")
print(f"pins equal: {equal}")
for name, counts in sorted(supply.items()):
    print(f"supply pin {name}: {counts['equal']} shapes equal, {counts['moved']} moved with the east edge, "
          f"{counts['cut']} cut back to it, {counts['dropped']} gone with the strip")
print(f"mismatches: {len(mismatches)}")
for line in mismatches[:REPORTED_MISMATCHES]:
    print(f"MISMATCH {line}")
if len(mismatches) > REPORTED_MISMATCHES:
    print(f"and {len(mismatches) - REPORTED_MISMATCHES} more mismatches")
print("compare_pins: failed" if mismatches else "compare_pins: passed")
sys.exit(1 if mismatches else 0)
