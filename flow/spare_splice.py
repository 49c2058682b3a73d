#!/usr/bin/env python3
import argparse
import re
import sys


def entries_of(lines, path, section):
    """A section's entries as name -> (first, last) line indices."""
    try:
        start = next(i for i, line in enumerate(lines) if re.match(section + r" \d+ ;", line))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + section))
    except StopIteration:
        sys.exit(f"FAIL spare splice: {path} has no {section} section")
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            sys.exit(f"FAIL spare splice: {path} line {index + 1} opens no entry: {lines[index].strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit(f"FAIL spare splice: {path} entry {match.group(1)} does not end")
        entries[match.group(1)] = (first, index)
        index += 1
    return entries


def pins(lines, first, last):
    text = " ".join(lines[first:last + 1]).split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def normalized(lines, first, last):
    return " ".join(" ".join(lines[first:last + 1]).split())


parser = argparse.ArgumentParser()
parser.add_argument("placed")
parser.add_argument("scratch")
parser.add_argument("output")
parser.add_argument("--check", metavar="FINAL_DEF", help="compare the spares and tie nets of a final DEF with OUTPUT")
arguments = parser.parse_args()

# FINAL LAYOUT
# The final layout is written from the placed database updated from the spliced DEF, so its spares
# and tie nets must read exactly as spliced.
if arguments.check:
    with open(arguments.output) as stream:
        spliced = stream.read().split("\n")
    with open(arguments.check) as stream:
        final = stream.read().split("\n")
    count = 0
    for section in ("COMPONENTS", "NETS"):
        expected = entries_of(spliced, arguments.output, section)
        found = entries_of(final, arguments.check, section)
        for name in sorted(name for name in expected if name.startswith("spare_")):
            if name not in found or normalized(spliced, *expected[name]) != normalized(final, *found[name]):
                sys.exit(f"FAIL spare splice: {name} in {arguments.check} differs from the spliced DEF")
            count += 1
        extra = sorted(name for name in found if name.startswith("spare_") and name not in expected)
        if extra:
            sys.exit(f"FAIL spare splice: {arguments.check} holds {extra[0]}, which the spliced DEF lacks")
    print(f"spare splice: {count} spares and tie nets of {arguments.check} equal the spliced DEF")
    sys.exit(0)

with open(arguments.placed) as stream:
    placed = stream.read().split("\n")
with open(arguments.scratch) as stream:
    scratch = stream.read().split("\n")
placed_nets = entries_of(placed, arguments.placed, "NETS")
scratch_nets = entries_of(scratch, arguments.scratch, "NETS")
placed_cells = entries_of(placed, arguments.placed, "COMPONENTS")
scratch_cells = entries_of(scratch, arguments.scratch, "COMPONENTS")

# TIE NETS
ties = sorted(name for name in placed_nets if name.startswith("spare_"))
if not ties:
    sys.exit(f"FAIL spare splice: {arguments.placed} has no spare nets")
replacements = {}
for name in ties:
    if name not in scratch_nets:
        sys.exit(f"FAIL spare splice: {name} is missing from the scratch session's DEF")
    first, last = scratch_nets[name]
    entry = scratch[first:last + 1]
    if not any("+ ROUTED" in line for line in entry):
        sys.exit(f"FAIL spare splice: {name} was not routed")
    if pins(scratch, first, last) != pins(placed, *placed_nets[name]):
        sys.exit(f"FAIL spare splice: {name} has other pins in the scratch session")
    replacements[placed_nets[name][0]] = (placed_nets[name][1], entry)

# SPARE PLACES
# The scratch session may have moved a spare whose pin the start wires blocked.
spares = sorted(name for name in placed_cells if name.startswith("spare_"))
moved = 0
for name in spares:
    if name not in scratch_cells:
        sys.exit(f"FAIL spare splice: {name} is missing from the scratch session's DEF")
    first, last = scratch_cells[name]
    entry = scratch[first:last + 1]
    if entry != placed[placed_cells[name][0]:placed_cells[name][1] + 1]:
        moved += 1
    replacements[placed_cells[name][0]] = (placed_cells[name][1], entry)

spliced = []
index = 0
while index < len(placed):
    if index in replacements:
        last, entry = replacements[index]
        spliced.extend(entry)
        index = last + 1
    else:
        spliced.append(placed[index])
        index += 1
with open(arguments.output, "w") as stream:
    stream.write("\n".join(spliced))
print(f"spare splice: {len(ties)} tie nets and {len(spares)} spares ({moved} moved) spliced into {arguments.output}")
