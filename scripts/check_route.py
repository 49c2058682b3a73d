#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
NUMBER = r"-?\d+(?:\.\d+)?"
VIOLATION_LINE = re.compile(r"^violation type: (\S.*?)\s*$")
SOURCES_LINE = re.compile(r"^\s+srcs:")
BOX_LINE = re.compile(rf"^\s+bbox = \(\s*{NUMBER},\s*{NUMBER}\s*\) - \(\s*{NUMBER},\s*{NUMBER}\s*\) on Layer (\S+)\s*$")
SLACK_LINE = re.compile(r"^(worst slack|tns) (max|min) (\S+)\s*$")


class Unread(Exception):
    pass


# PENDING ROWS
# Keys are NAME:CHECK or NAME:CHECK:ITEM, with * allowed in NAME and ITEM. Keys without a colon
# belong to the project's own scripts.
def read_pending(path):
    rows = []
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 1)
            if not words or words[0].startswith("#"):
                continue
            parts = words[0].split(":", 2)
            if len(parts) < 2:
                continue
            rows.append({"key": words[0], "name": parts[0], "check": parts[1],
                         "item": parts[2] if len(parts) > 2 else "", "levels": [], "needed": False})
    return rows


def covers(row, level, check, kind=None):
    if not fnmatch.fnmatchcase(level, row["name"]) or row["check"] != check:
        return False
    if kind is None or row["item"] == "":
        return True
    return fnmatch.fnmatchcase(kind, row["item"].split("/")[0])


# ROUTER DRC REPORT
# Every violation is a type line, a sources line and a box line with its layer. An empty report
# means that the router left no violation.
def read_violations(path):
    if not os.path.isfile(path):
        raise Unread(f"no router DRC report {path}")
    counts = {}
    rule = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            violation = VIOLATION_LINE.match(line)
            box = BOX_LINE.match(line)
            if violation:
                if rule is not None:
                    raise Unread(f"{path} line {number}: violation without a box")
                rule = violation.group(1)
            elif box and rule is not None:
                key = (rule, box.group(1))
                counts[key] = counts.get(key, 0) + 1
                rule = None
            elif not (SOURCES_LINE.match(line) and rule is not None) and line.strip():
                raise Unread(f"{path} line {number} unread: {line.strip()[:80]}")
    if rule is not None:
        raise Unread(f"{path}: last violation without a box")
    return counts


def describe(counts):
    ranked = sorted(counts.items(), key=lambda entry: (-entry[1], entry[0]))
    text = ", ".join(f"{count} {rule} on {layer}" for (rule, layer), count in ranked[:3])
    if len(ranked) > 3:
        text += f" and {sum(count for _, count in ranked[3:])} more"
    return text


# FINAL TIMING REPORT
def read_slack(path):
    if not os.path.isfile(path):
        raise Unread(f"no final timing report {path}")
    figures = {}
    with open(path) as stream:
        for line in stream:
            match = SLACK_LINE.match(line)
            if match and (match.group(1), match.group(2)) not in figures:
                if not re.fullmatch(NUMBER, match.group(3)):
                    raise Unread(f"{path}: {match.group(1)} {match.group(2)} is {match.group(3)}")
                figures[(match.group(1), match.group(2))] = float(match.group(3))
    missing = [f"{kind} {delay}" for kind in ("worst slack", "tns") for delay in ("max", "min")
               if (kind, delay) not in figures]
    if missing:
        raise Unread(f"{path}: no {', '.join(missing)}")
    return figures


# LEVELS
parser = argparse.ArgumentParser()
parser.add_argument("levels", nargs="+")
parser.add_argument("--reports", default="build/flow/{level}/reports/asap7/{level}/base")
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--drc-report", default="5_route_drc.rpt", help="the router's last report in each folder")
arguments = parser.parse_args()
os.chdir(ROOT)

if not os.path.isfile(arguments.pending):
    print(f"check_route: no {arguments.pending}")
    sys.exit(1)
rows = read_pending(arguments.pending)

results = {}
for level in arguments.levels:
    reports = arguments.reports.format(level=level)
    result = {"errors": [], "violations": None, "slack": None}
    try:
        result["violations"] = read_violations(os.path.join(reports, arguments.drc_report))
    except (Unread, OSError, UnicodeDecodeError) as error:
        result["errors"].append(str(error))
    try:
        result["slack"] = read_slack(os.path.join(reports, "6_final_timing.rpt"))
    except (Unread, OSError, UnicodeDecodeError) as error:
        result["errors"].append(str(error))
    results[level] = result

# A row is needed when it covers a miss on any level, or when a level it covers was not read.
for level, result in results.items():
    for row in rows:
        if row["check"] not in ("routing", "slack") or not covers(row, level, row["check"]):
            continue
        row["levels"].append(level)
        if result["violations"] is None or result["slack"] is None:
            row["needed"] = True
        elif row["check"] == "routing" and result["violations"]:
            row["needed"] = True
        elif row["check"] == "slack":
            for kind, delay in (("setup", "max"), ("hold", "min")):
                if covers(row, level, "slack", kind) and result["slack"][("worst slack", delay)] < 0:
                    row["needed"] = True
            if not covers(row, level, "slack", "setup") and not covers(row, level, "slack", "hold"):
                row["needed"] = True

# VERDICT
failed_levels = 0
for level, result in results.items():
    findings = [f"FAIL {level}: {error}" for error in result["errors"]]
    opened = []
    violations = result["violations"]
    slack = result["slack"]

    if violations is None:
        routing_text = "router violations unread"
    else:
        total = sum(violations.values())
        routing_text = f"{total} router violations"
        if total:
            listed = [row["key"] for row in rows if covers(row, level, "routing")]
            line = f"{level} routing: {total} violations ({describe(violations)})"
            if listed:
                opened.append(f"OPEN {line}, listed under {listed[0]}")
            else:
                findings.append(f"FAIL {line}, and {arguments.pending} lists no {level}:routing row")

    if slack is None:
        slack_text = "worst setup slack unread, worst hold slack unread"
    else:
        slack_text = (f"worst setup slack {slack[('worst slack', 'max')]:.1f} ps (TNS {slack[('tns', 'max')]:.1f}), "
                      f"worst hold slack {slack[('worst slack', 'min')]:.1f} ps (TNS {slack[('tns', 'min')]:.1f})")
        for kind, delay in (("setup", "max"), ("hold", "min")):
            worst = slack[("worst slack", delay)]
            if worst >= 0:
                continue
            listed = [row["key"] for row in rows if covers(row, level, "slack", kind)]
            line = f"{level} {kind}: worst slack {worst:.1f} ps"
            if listed:
                opened.append(f"OPEN {line}, listed under {listed[0]}")
            else:
                findings.append(f"FAIL {line}, and {arguments.pending} lists no {level}:slack:{kind} row")

    # Pending rows hold sign-off's own figures, which the flow's router and timer need not
    # repeat, so a row that the flow does not need is only named.
    for row in rows:
        if level in row["levels"] and not row["needed"]:
            reason = "the router left no violation" if row["check"] == "routing" else "its slack is met"
            opened.append(f"NOTE row {row['key']} not needed by the flow's figures: {reason}")

    print(f"check_route {level}: {routing_text}, {slack_text}")
    for line in opened + findings:
        print(line)
    if findings:
        failed_levels += 1
        print(f"check_route {level}: {len(findings)} failed")
    else:
        print(f"check_route {level}: passed")

sys.exit(1 if failed_levels else 0)
