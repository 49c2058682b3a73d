#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TOP = "tarifa_dsel"
PARTITIONS = ["dsel_lane", "dsel_xbar"]
LIMIT_PCT = 3.0


def fail(message):
    print(f"ir_sum: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", default="build/signoff/{level}")
arguments = parser.parse_args()
os.chdir(ROOT)

# DROP OF EACH LEVEL
# Each level's worst static drop per supply net, from the items drop/NET of its ir check.
drops = {}
for level in [TOP] + PARTITIONS:
    path = os.path.join(arguments.signoff.format(level=level), "report.json")
    if not os.path.isfile(path):
        fail(f"no {path}")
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
    fail(f"{failures} of {len(rails)} rails failed")
print(f"ir_sum: PASS every rail at most {LIMIT_PCT:.0f}%")
