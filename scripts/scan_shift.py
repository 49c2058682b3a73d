#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBERTY = os.path.join(PLATFORM, "lib", "NLDM")

# Partitions first, since the top's chains run through theirs.
LEVELS = ["dsel_lane", "dsel_xbar", "tarifa_dsel"]
CHAINS = {"dsel_lane": 8, "dsel_xbar": 8, "tarifa_dsel": 44}
PARTITIONS = {"tarifa_dsel": ["dsel_lane", "dsel_xbar"]}
# Revision B lays out the crossbar and the top again and keeps the lane of revision A.
REVISION_B_LEVELS = ["dsel_xbar", "tarifa_dsel"]
RELEASE_1_1_LEVELS = ["dsel_lane", "tarifa_dsel"]
MACROS = {
    "dsel_lane": ["fakeregfile_128x64", "fakeregfile_32x46"],
    "dsel_xbar": ["fakeregfile_128x64"],
    "tarifa_dsel": ["fakeram7_2048x39"],
}
CELL_LIBS = [
    f"asap7sc7p5t_{group}_{vt}_SS_nldm_{stamp}"
    for vt in ["RVT", "LVT", "SLVT"]
    for group, stamp in [("SIMPLE", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("AO", "211120.lib.gz"),
                         ("OA", "211120.lib.gz"), ("SEQ", "220123.lib")]
]


def fail(message):
    print(f"scan_shift: {message}")
    sys.exit(1)


def variant(level):
    name = "revision_b" if arguments.revision == "b" and level in REVISION_B_LEVELS else "base"
    # release 1.1 has the lane's ECO and each revision's top on it
    if arguments.release == "1.1" and level in RELEASE_1_1_LEVELS:
        name = "eco" if name == "base" else name + "_eco"
    # release 1.2 adds spare groups to every level, whose flops are on no chain
    if arguments.release in ("1.2", "1.3"):
        name = "spare" if name == "base" else name + "_spare"
    # release 1.3 changes each revision's 1.2 top in metal alone
    if arguments.release == "1.3" and level == "tarifa_dsel":
        name = name.replace("spare", "stream")
    return name


def run(command, log, cwd=None, env=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, env=env)
    if result.returncode != 0:
        with open(log) as stream:
            print("".join(stream.readlines()[-20:]), end="")
        fail(f"{command[0]} failed, log in {log}")


parser = argparse.ArgumentParser()
parser.add_argument("--revision", choices=["a", "b"], default="a")
parser.add_argument("--release", choices=["1.0", "1.1", "1.2", "1.3"], default="1.1")
parser.add_argument("--results", default="build/flow/{level}/results/asap7/{level}/{variant}")
parser.add_argument("--stage", default="6_final")
parser.add_argument("--out")
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()
revision = f"release {arguments.release} revision {arguments.revision.upper()}"
os.chdir(ROOT)


def results_folder(level):
    try:
        return arguments.results.format(level=level, variant=variant(level))
    except (KeyError, IndexError, ValueError) as error:
        fail(f"--results {arguments.results}: {error!r}")


# INPUTS
# Every level's layout is looked for before any work, so that a missing one stops the run at once.
# A template without {variant} would give revision B the layouts of revision A.
if arguments.revision == "b" and "{variant}" not in arguments.results:
    fail(f"--results {arguments.results} has no {{variant}}, which revision B needs")
platform_lefs = [os.path.join(PLATFORM, "lef", name) for name in [
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeregfile_32x46.lef",
    "fakeram7_2048x39.lef"]]
layouts, level_lefs = {}, {}
for level in LEVELS:
    layouts[level] = os.path.join(results_folder(level), f"{arguments.stage}.def")
    level_lefs[level] = platform_lefs + [os.path.join(results_folder(part), f"{part}.lef")
                                         for part in PARTITIONS.get(level, [])]
    for path in [layouts[level]] + level_lefs[level]:
        if not os.path.isfile(path):
            fail(f"{revision}, {level}: no {path}")

default_out = "build/scripts/scan_shift" + ("_b" if arguments.revision == "b" else "")
out = os.path.abspath(arguments.out or default_out)
os.makedirs(out, exist_ok=True)
for tool in ["openroad", "yosys", "verilator"]:
    if shutil.which(tool) is None:
        fail(f"{tool} not found")

# CELL MODELS
# The clock gate's Liberty has a state table, which read_liberty skips, so its model is our own.
cells = os.path.join(out, "cells.v")
reads = " ".join(f"read_liberty -ignore_miss_func {os.path.join(LIBERTY, name)};" for name in CELL_LIBS)
run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {cells}"], os.path.join(out, "cells.log"))

failures = 0
for level in LEVELS:
    folder = os.path.join(out, level)
    os.makedirs(folder, exist_ok=True)
    layout = layouts[level]
    partitions = PARTITIONS.get(level, [])
    lefs = level_lefs[level]

    # NETLIST AND CHAINS FROM THE LAYOUT
    netlist = os.path.join(folder, "netlist.v")
    chains = os.path.join(folder, "chains.txt")
    for stale in [netlist, chains]:
        if os.path.exists(stale):
            os.remove(stale)
    block_chains = " ".join(f"{part} {os.path.join(out, part, 'chains.txt')}" for part in partitions)
    env = dict(os.environ, SCAN_LEFS=" ".join(lefs), SCAN_DEF=layout, SCAN_NETLIST=netlist, SCAN_CHAINS=chains,
               SCAN_BLOCK_CHAINS=block_chains)
    run(["openroad", "-exit", "-no_init", "-no_splash", os.path.join(ROOT, "scripts", "scan_shift.tcl")],
        os.path.join(folder, "trace.log"), env=env)

    table = {}
    with open(chains) as stream:
        for line in stream:
            entry = re.match(r"chain (\d+) (\d+) ([01])\b", line)
            if not entry:
                fail(f"{level}: unread line in {chains}: {line.strip()}")
            table[int(entry.group(1))] = (int(entry.group(2)), int(entry.group(3)))
    if sorted(table) != list(range(CHAINS[level])):
        fail(f"{level}: chains {sorted(table)} in the layout, not 0 to {CHAINS[level] - 1}")
    with open(os.path.join(folder, "chains.hex"), "w") as stream:
        for bit in sorted(table):
            stream.write("%x\n%x\n" % table[bit])

    # PORTS OF THE TESTBENCH
    # Every clock runs from the shift clock, and every other input but the scan pins is random.
    with open(netlist) as stream:
        header = re.search(rf"^module {level} \(.*?\);\n(.*?)\n\n", stream.read(), re.S | re.M)
    if not header:
        fail(f"{level}: no module {level} in {netlist}")
    ports = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", header.group(1), re.M)
    declarations, clocks, drives = [], [], []
    for direction, high, low, name in ports:
        if name in ["clk", "scan_en", "test_mode", "scan_in", "scan_out"]:
            continue
        declarations.append(f"  logic {f'[{high}:{low}] ' if high else ''}{name};")
        if direction == "input" and name.endswith("clk"):
            clocks.append(f"  assign {name} = clk;")
        elif direction == "input" and high:
            drives.append(f"    for (int index = {low}; index <= {high}; index++) begin\n"
                          f"      {name}[index] = 1'($urandom);\n    end")
        elif direction == "input":
            drives.append(f"    {name} = 1'($urandom);")
    with open(os.path.join(folder, "scan_shift_ports.svh"), "w") as stream:
        stream.write("\n".join(declarations + [""] + clocks + ["", "  task automatic drive_inputs();"] + drives
                                + ["  endtask", ""]))

    # SIMULATION
    sources = [os.path.join(ROOT, "scripts", "scan_shift_tb.sv"), os.path.join(ROOT, "scripts", "scan_shift_icg.sv"), cells]
    macros = sorted({macro for part in [level] + partitions for macro in MACROS[part]})
    sources += [os.path.join(ROOT, "macros", f"{macro}.sv") for macro in macros]
    sources += [os.path.join(out, part, "netlist.v") for part in partitions] + [netlist]
    defines = [f"-DSCAN_TOP={level}", f"-DSCAN_CHAINS={CHAINS[level]}"]
    shutil.rmtree(os.path.join(folder, "obj"), ignore_errors=True)
    print(f"scan_shift: {level} of {revision}, {CHAINS[level]} chains of {layout}, building the simulation")
    run(["verilator", "--binary", "--timing", "-j", "4", "--x-initial", "unique", "--x-assign", "unique",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", f"-I{folder}", "--top-module", "scan_shift_tb", "-Mdir", "obj"]
        + defines + sources,
        os.path.join(folder, "build.log"), cwd=folder)

    # Flops and clock gates start from random values.
    log = os.path.join(folder, "shift.log")
    with open(log, "w") as stream:
        shift = subprocess.run([os.path.join(folder, "obj", "Vscan_shift_tb"), "+chains=chains.hex",
                                "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                               stdout=stream, stderr=subprocess.STDOUT, cwd=folder)
    with open(log) as stream:
        text = stream.read()
    print("".join(f"  {line}\n" for line in text.splitlines() if re.match(r"(PASS|FAIL) chain", line)), end="")
    if shift.returncode != 0 or f"scan_shift: {CHAINS[level]} chains passed" not in text:
        print(f"scan_shift: {level} failed, log in {log}")
        failures += 1
    else:
        print(f"scan_shift: {level} passed")

if failures > 0:
    fail(f"{revision}, {failures} of {len(LEVELS)} levels failed")
print(f"scan_shift: {revision}, every chain of {', '.join(LEVELS)} shifts")
