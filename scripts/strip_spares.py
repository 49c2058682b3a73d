#!/usr/bin/env python3
import argparse
import re
import sys

SPARE = re.compile(r"spare_g(\d{2})_[a-z]+\d+")
TIE = re.compile(r"spare_g(\d{2})_tie")
PIN = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")


def fail(message):
    print(f"strip_spares: {message}")
    sys.exit(1)


def statements(section, title):
    found = re.findall(r".*?;[ \t]*\n", section, re.S)
    if "".join(found) != section or any(len(statement.split()) < 2 for statement in found):
        fail(f"{arguments.source}: unread {title} section")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("source", metavar="DEF")
parser.add_argument("target", metavar="COPY")
which = parser.add_mutually_exclusive_group(required=True)
which.add_argument("--group", help="number (NN) of the group to take out")
which.add_argument("--all", action="store_true", help="take out every spare")
arguments = parser.parse_args()

with open(arguments.source) as stream:
    text = stream.read()
components = re.search(r"^COMPONENTS\s+(\d+)\s*;\n(.*?)^END COMPONENTS", text, re.M | re.S)
nets = re.search(r"^NETS\s+(\d+)\s*;\n(.*?)^END NETS", text, re.M | re.S)
if not components or not nets:
    fail(f"{arguments.source}: no COMPONENTS or NETS section")

# GROUPS
component_statements = statements(components.group(2), "COMPONENTS")
groups = sorted({SPARE.fullmatch(statement.split()[1]).group(1) for statement in component_statements
                 if SPARE.fullmatch(statement.split()[1])})
if not groups:
    fail(f"{arguments.source}: no spare group")
if arguments.all:
    chosen = set(groups)
elif arguments.group in groups:
    chosen = {arguments.group}
else:
    fail(f"{arguments.source}: no group '{arguments.group}', groups {' '.join(groups)}")


def removed(name, pattern):
    match = pattern.fullmatch(name)
    return match is not None and match.group(1) in chosen


# COMPONENTS
kept, dropped = [], set()
for statement in component_statements:
    name = statement.split()[1]
    if removed(name, SPARE):
        dropped.add(name)
    else:
        kept.append(statement)
component_text = f"COMPONENTS {int(components.group(1)) - len(dropped)} ;\n" + "".join(kept)

# NETS
# The group's tie net goes, and a removed cell's pins leave every other net.
kept_nets, dropped_nets = [], 0
for statement in statements(nets.group(2), "NETS"):
    if removed(statement.split()[1], TIE):
        dropped_nets += 1
        continue
    parts = re.split(r"(\s\+\s)", statement, maxsplit=1)
    parts[0] = PIN.sub(lambda match: "" if match.group(1) in dropped else match.group(0), parts[0])
    kept_nets.append("".join(parts))
net_text = f"NETS {int(nets.group(1)) - dropped_nets} ;\n" + "".join(kept_nets)

text = text[:components.start()] + component_text + text[components.end(2):nets.start()] + net_text \
    + text[nets.end(2):]
with open(arguments.target, "w") as stream:
    stream.write(text)
print(f"strip_spares: {arguments.target} without group{'s' if len(chosen) > 1 else ''} {' '.join(sorted(chosen))}, "
      f"{len(dropped)} cells and {dropped_nets} tie net{'s' if dropped_nets != 1 else ''} taken out")
