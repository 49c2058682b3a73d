#!/usr/bin/env python3
"""Target netlist of a functional ECO: the routed layout's netlist with the changed registers'
fan-in cones taken from a new synthesis, and the sizes of the cones."""

import argparse
import fnmatch
import json
import re
import sys

SEQUENTIAL = ("DFF", "SDF", "ICG", "DLL", "DHL", "fake")


# NETLIST
def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path):
    """Instances as {name: (master, {pin: net})}, ports as {name: direction}, net aliases."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    ports = {}
    aliases = {}
    statement_pattern = re.compile(r"([^;]*);")
    for match in statement_pattern.finditer(text):
        statement = " ".join(match.group(1).split())
        if not statement:
            continue
        head = statement.split(" ", 1)[0]
        if head in ("module", "endmodule", "wire"):
            if head == "module" and "endmodule" in statement:
                statement = statement.split("endmodule", 1)[1].strip()
                head = statement.split(" ", 1)[0] if statement else ""
            else:
                continue
        if head in ("input", "output", "inout"):
            body = statement[len(head):].strip()
            width = None
            bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body)
            if bus:
                width = (int(bus.group(1)), int(bus.group(2)))
                body = bus.group(3)
            for name in body.split(","):
                name = net_name(name)
                if width:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            continue
        cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not cell:
            continue
        master, name, body = cell.group(1), net_name(cell.group(2)), cell.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)", body):
            if net:
                pins[pin] = net_name(net)
        instances[name] = (master, pins)
    return instances, ports, aliases


def resolve(aliases, net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


class Netlist:
    def __init__(self, path, directions):
        self.instances, self.ports, aliases = read_netlist(path)
        self.driver = {}
        self.loads = {}
        # an assign joins two names of one net; the port's name stands for it
        self.canonical = {}
        for left, right in aliases.items():
            self.canonical[right] = left
        for name, (master, pins) in self.instances.items():
            cell_pins = directions.get(master)
            if cell_pins is None:
                sys.exit(f"eco_cones: no LEF for {master} ({name})")
            for pin, net in pins.items():
                net = self.net(net)
                pins[pin] = net
                if cell_pins.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            net = self.net(port)
            if direction == "input":
                self.driver[net] = (None, port)
            else:
                self.loads.setdefault(net, []).append((None, port))
        self.directions = directions

    def net(self, name):
        return self.canonical.get(name, name)

    def master(self, name):
        return self.instances[name][0]

    def is_sequential(self, name):
        return self.master(name).startswith(SEQUENTIAL)

    def outputs(self, name):
        master, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.directions[master].get(pin) == "OUTPUT"]

    def inputs(self, name):
        master, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.directions[master].get(pin) != "OUTPUT"]

    def cone(self, nets):
        """Combinational cells behind the nets, up to registers, macros and ports."""
        cells = set()
        boundary = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            driver = self.driver.get(net)
            if driver is None or driver[0] is None or self.is_sequential(driver[0]):
                boundary.add(net)
                continue
            if driver[0] in cells:
                continue
            cells.add(driver[0])
            pending.extend(self.inputs(driver[0]))
        return cells, boundary


# CONES
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--old", required=True, help="netlist of the routed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="patterns of the changed registers")
    parser.add_argument("--base", required=True, help="netlist of the released synthesis")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--target", required=True, help="target netlist for the layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--dead", required=True, help="list of the old cones' gates that the new cones leave without a load")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    new = Netlist(args.new, directions)
    old = Netlist(args.old, directions)

    registers = sorted(name for name in new.instances
                       if new.is_sequential(name) and any(fnmatch.fnmatchcase(name, p) for p in args.registers))
    if not registers:
        sys.exit("eco_cones: no register matches " + " ".join(args.registers))
    missing = [name for name in registers if name not in old.instances]
    if missing:
        sys.exit("eco_cones: registers missing from the layout: " + " ".join(missing[:10]))

    # new cones and where they start
    new_d = [new.instances[name][1]["D"] for name in registers]
    new_cells, boundary = new.cone(new_d)

    net_map = {}
    for net in sorted(boundary):
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_cones: net {net} of the new cones has no driver")
        name, pin = driver
        if name is None:
            old_net = old.net(pin)
            loads = old.loads.get(old_net, [])
            # an input port's buffer stays the port's only load
            if len(loads) == 1 and loads[0][0] and old.master(loads[0][0]).startswith("BUF"):
                old_net = old.outputs(loads[0][0])[0]
        else:
            if name not in old.instances:
                sys.exit(f"eco_cones: {name}, a start of the new cones, is not in the layout")
            old_net = old.instances[name][1].get(pin)
            if old_net is None:
                sys.exit(f"eco_cones: {name}/{pin} is unconnected in the layout")
        net_map[net] = old_net

    taken = set(old.instances) | set(old.driver) | set(old.loads)
    def fresh(name, kind):
        base = args.prefix + (kind + "_" if kind else "") + name.strip("_\\").replace(" ", "")
        candidate = base
        number = 1
        while candidate in taken:
            candidate = f"{base}_{number}"
            number += 1
        taken.add(candidate)
        return candidate

    instance_map = {name: fresh(name, "") for name in sorted(new_cells)}
    for name in sorted(new_cells):
        for net in new.outputs(name):
            net_map[net] = fresh(net, "net")

    # old cones and what the copy leaves without a load
    old_d = {name: old.instances[name][1]["D"] for name in registers}
    old_cells, _ = old.cone(old_d.values())
    targets = {(name, "D") for name in registers}
    dead = set(old_cells)
    changed = True
    while changed:
        changed = False
        for name in sorted(dead):
            for net in old.outputs(name):
                for load in old.loads.get(net, []):
                    if load[0] is None or (load not in targets and load[0] not in dead):
                        dead.discard(name)
                        changed = True
                        break
                if name not in dead:
                    break

    # TARGET NETLIST
    # The layout's netlist text with the old cones' cells left out, the changed registers' D pins
    # moved to the new cones, and the new cells and their nets added before endmodule.
    def escaped(name):
        return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "

    new_d_net = {name: net_map[new.instances[name][1]["D"]] for name in registers}
    text = open(args.old).read()
    header_end = text.index(");") + 2
    statements = []
    for statement in text[header_end:].split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\(", statement)
        if cell and cell.group(1) not in ("wire", "input", "output", "inout", "assign"):
            name = net_name(cell.group(2))
            if name in dead:
                continue
            if name in new_d_net:
                statement = re.sub(r"\.D\((\\\S+ |[^)]+)\)", lambda match: ".D(" + escaped(new_d_net[name]) + ")", statement)
        statements.append(statement + ";")
    with open(args.target, "w") as target:
        target.write("// generated by flow/eco_cones.py from %s and %s\n" % (args.new, args.old))
        target.write(text[:header_end] + "\n")
        for name in sorted(new_cells):
            for net in new.outputs(name):
                target.write(f"  wire {escaped(net_map[net])};\n")
        target.write("\n".join(statements) + "\n")
        for name in sorted(new_cells):
            master, pins = new.instances[name]
            connections = ", ".join(f".{pin}({escaped(net_map[net])})" for pin, net in sorted(pins.items()))
            target.write(f"  {master} {escaped(instance_map[name])} ({connections});\n")
        target.write("endmodule\n")

    # SIZES
    base = Netlist(args.base, directions)
    base_cells, _ = base.cone([base.instances[name][1]["D"] for name in registers])
    report = {
        "registers": len(registers),
        "released_cone_cells": len(base_cells),
        "patched_cone_cells": len(new_cells),
        "synthesized_growth": len(new_cells) - len(base_cells),
        "layout_cone_cells": len(old_cells),
        "layout_cone_cells_without_load": len(dead),
        "start_nets": len(boundary),
    }
    json.dump(report, open(args.report, "w"), indent=1)
    with open(args.dead, "w") as dead_list:
        dead_list.write("".join(name + "\n" for name in sorted(dead)))
    print(" ".join(f"{key} {value}" for key, value in report.items()))


if __name__ == "__main__":
    main()
