#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TOP = "tarifa_dsel"
PARTITIONS = ["dsel_lane", "dsel_xbar"]
# Revision B's sign-off runs of the crossbar and the top. The lane's run serves both revisions.
REVISION_B_RUNS = {"dsel_xbar": "dsel_xbar_b", "tarifa_dsel": "tarifa_dsel_b"}
LIMIT_PCT = 3.0


def fail(message):
    print(f"ir_sum: {message}")
    sys.exit(1)


# Release 1.1's runs of the lane's ECO and of each revision's top on it.
RELEASE_1_1_RUNS = {"dsel_lane": "dsel_lane_eco", "tarifa_dsel": "{run}_eco"}


def signoff_folder(level):
    run = REVISION_B_RUNS.get(level, level) if arguments.revision == "b" else level
    if arguments.release == "1.1" and level in RELEASE_1_1_RUNS:
        run = RELEASE_1_1_RUNS[level].format(run=run)
    # release 1.2 has runs of every level with its spare groups
    if arguments.release in ("1.2", "1.3"):
        run += "_spare"
    # release 1.3 has runs of each revision's top after its metal-only ECO
    if arguments.release == "1.3" and level == "tarifa_dsel":
        run = run.replace("_spare", "_stream")
    try:
        return arguments.signoff.format(level=level, run=run)
    except (KeyError, IndexError, ValueError) as error:
        fail(f"--signoff {arguments.signoff}: {error!r}")


parser = argparse.ArgumentParser()
parser.add_argument("--revision", choices=["a", "b"], default="a")
parser.add_argument("--signoff", default="build/signoff/{run}")
parser.add_argument("--release", choices=["1.0", "1.1", "1.2", "1.3"], default="1.1")
arguments = parser.parse_args()
revision = f"release {arguments.release} revision {arguments.revision.upper()}"
os.chdir(ROOT)

# A template without {run} would give revision B the sign-off runs of revision A.
if arguments.revision == "b" and "{run}" not in arguments.signoff:
    fail(f"--signoff {arguments.signoff} has no {{run}}, which revision B needs")

# DROP OF EACH LEVEL
# Each level's worst static drop per supply net, from the items drop/NET of its ir check.
reports = {level: os.path.join(signoff_folder(level), "report.json") for level in [TOP] + PARTITIONS}
for path in reports.values():
    if not os.path.isfile(path):
        fail(f"{revision}, no {path}")
drops = {}
for level, path in reports.items():
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if not check or "ir" in report.get("not_run", []):
        fail(f"{path} has no ir check")
    drops[level] = {}
    for item in check.get("items", []):
        net = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not net:
            continue
        value = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not value:
            fail(f"{level}: no drop for {net.group(1)} ({item.get('text', '')})")
        drops[level][net.group(1)] = float(value.group(1))
    if not drops[level]:
        fail(f"{path}: no drop/NET item in the ir check")

# SUM PER RAIL
# A rail passes through the top and one partition, so the worse partition adds to the top.
rails = sorted(set().union(*(drops[level] for level in drops)))
failures = 0
print(f"{revision}, " + ", ".join(f"{level} from {signoff_folder(level)}" for level in drops))
print(f"{'rail':<8} {TOP:>12} " + " ".join(f"{part:>10}" for part in PARTITIONS) + f" {'sum':>7}")
for rail in rails:
    missing = [level for level in drops if rail not in drops[level]]
    if missing:
        print(f"FAIL {rail}: no drop in {', '.join(missing)}")
        failures += 1
        continue
    total = drops[TOP][rail] + max(drops[part][rail] for part in PARTITIONS)
    print(f"{rail:<8} {drops[TOP][rail]:>11.3f}% " + " ".join(f"{drops[part][rail]:>9.3f}%" for part in PARTITIONS)
          + f" {total:>6.3f}%")
    if total > LIMIT_PCT:
        print(f"FAIL {rail}: {total:.3f}% over {LIMIT_PCT:.0f}%")
        failures += 1
if failures > 0:
    fail(f"FAIL {revision}, {failures} of {len(rails)} rails over {LIMIT_PCT:.0f}% or without a drop")
print(f"ir_sum: PASS {revision}, every rail at most {LIMIT_PCT:.0f}%")
