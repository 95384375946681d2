#!/usr/bin/env python3
# ============================================================================
# signoff_excerpts.py : short excerpts of one signoff run's reports
# ============================================================================
#
#   signoff_excerpts.py OUT [--idle IDLE_OUT] [--title TEXT]
#
# OUT is a signoff run's output folder (report.json, timing/MODE/CORNER/
# sta.tsv, setup.rpt and hold.rpt). The excerpt gives, for each mode, setup
# at SS and hold at FF as signoff timed them: worst slack, total negative
# slack and the endpoints timed and failing (from sta.tsv), and the worst
# path of each of signoff's path groups (from setup.rpt and hold.rpt); then
# power (and, with --idle, the idle run's), the drop of each rail, and the
# DRC, LVS and routing items. Times are in ps. The script reads and
# condenses; it judges nothing. It fails on a missing file or section.

import argparse
import json
import os
import re
import sys


def fail(text):
    print(f"signoff_excerpts: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as stream:
        return stream.read()


def slacks(tsv, kind):
    """Worst slack, total negative slack (ps) and counts of the kind's rows."""
    values = []
    for line in read(tsv).splitlines():
        fields = line.split("\t")
        if len(fields) >= 7 and fields[0] == "slack" and fields[2] == kind:
            try:
                values.append(float(fields[4]) * 1000.0)
            except ValueError:
                fail(f"{tsv}: unread slack row '{line[:80]}'")
    if not values:
        fail(f"{tsv} has no {kind} slack rows")
    return min(values), sum(v for v in values if v < 0), len(values), sum(1 for v in values if v < 0)


def worst_by_group(rpt):
    """First (worst) path of each path group in a signoff report."""
    text = read(rpt)
    groups = {}
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            continue
        name = group.group(1).strip()
        if name not in groups:
            groups[name] = (float(slack.group(1)) * 1000.0, start.group(1), end.group(1))
    if not groups:
        fail(f"{rpt} holds no path")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--idle")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    report = json.loads(read(os.path.join(args.out, "report.json")))
    checks = report.get("checks", {})
    figures = report.get("figures", {})
    print(f"Excerpts of signoff's reports: {args.title or report.get('name')}, verdict {report.get('verdict')}")
    print(f"(scripts/signoff_excerpts.py on {os.path.normpath(args.out)}; times in ps)")

    for mode in ("func", "shift"):
        print()
        print(f"Timing, mode {mode}, 5% OCV")
        print(f"  {'check':<10} {'corner':<6} {'WNS':>8} {'TNS':>9} {'endpoints':>10} {'failing':>8}")
        for kind, corner in (("setup", "SS"), ("hold", "FF"), ("hold", "SS"), ("setup", "FF")):
            folder = os.path.join(args.out, "timing", mode, corner)
            wns, tns, count, failing = slacks(os.path.join(folder, "sta.tsv"), kind)
            print(f"  {kind:<10} {corner:<6} {wns:+8.1f} {tns:9.1f} {count:10d} {failing:8d}")
        for kind, corner in (("setup", "SS"), ("hold", "FF")):
            groups = worst_by_group(os.path.join(args.out, "timing", mode, corner, f"{kind}.rpt"))
            print(f"  worst {kind} path of each of signoff's path groups at {corner}:")
            for name, (slack, start, end) in groups.items():
                print(f"    {name:<12} {slack:+8.1f}  {start} -> {end}")

    print()
    print("Power, workload at TT")
    power = checks.get("power")
    if not power:
        fail("report.json has no power check")
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"report.json has no figure {key}")
        print(f"  {key:<24} {figures[key]:9.3f}")
    if args.idle:
        idle = json.loads(read(os.path.join(args.idle, "report.json")))
        value = idle.get("figures", {}).get("power_mw")
        if value is None:
            fail(f"{args.idle}/report.json has no power_mw")
        print(f"  {'idle run power_mw':<24} {value:9.3f}  (signoff's power over the idle run's window;"
              " scripts/idle_power.sh gives the idle target's figure)")

    for name, title in (("ir", "Static drop per rail"), ("drc", "DRC"), ("lvs", "LVS"), ("routing", "Routing")):
        check = checks.get(name)
        if not check:
            fail(f"report.json has no {name} check")
        print()
        print(f"{title}: {check['status']}")
        for item in check.get("items", []):
            print(f"  {item['name']:<18} {item['status']:<5} {item['text'][:110]}")


if __name__ == "__main__":
    main()
