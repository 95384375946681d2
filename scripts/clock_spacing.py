#!/usr/bin/env python3
# ============================================================================
# clock_spacing.py : ECO wires near clock nets with a spacing rule
# ============================================================================
"""Count the places where a net that the ECO stage routed passes a clock
net with a non-default rule closer than that rule's spacing.

The ECO route holds the clock nets only to the LEF's spacing on M1 and M2,
so its new wires can pass them closer than the rule there. This script
reads the final DEF, takes the nets of every cell that the ECO report lists
as added or resized, and measures the gap from each of their wire segments
to the wire segments of every net with a rule, layer by layer.

  python3 scripts/clock_spacing.py --def 6_final.def --eco 5_4_eco.rpt

A line of the DEF's NETS section that it cannot read, a rule without a
spacing, or an ECO report without its cell table fails the run.
"""

import argparse
import collections
import math
import re
import sys

BUCKET = 1000   # dbu, 1 um


def fail(message):
    raise SystemExit(f"clock_spacing: {message}")


def read_rules(lines):
    rules = {}
    name = None
    inside = False
    for line in lines:
        text = line.strip()
        if text.startswith("NONDEFAULTRULES"):
            inside = True
            continue
        if text.startswith("END NONDEFAULTRULES"):
            break
        if not inside:
            continue
        if text.startswith("- "):
            name = text[2:].split()[0]
            rules[name] = {}
        match = re.match(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", text)
        if match and name:
            rules[name][match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not rules:
        fail("no NONDEFAULTRULES section")
    return rules


def eco_cells(path):
    cells = set()
    table = False
    for line in open(path):
        if line.startswith("Cells changed"):
            table = True
            continue
        if table:
            fields = line.split()
            if len(fields) >= 4 and fields[0] in ("added", "resized"):
                cells.add(fields[1])
    if not table:
        fail(f"{path} has no 'Cells changed' table")
    return cells


# Segments of the NETS section as {net: [(layer, x1, y1, x2, y2)]}, with the
# net's rule and connections
def read_nets(lines):
    nets = {}
    rule_of = {}
    pins_of = {}
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    if start is None:
        fail("no NETS section")
    net = None
    routed = False
    layer = None
    last = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
    for number in range(start + 1, len(lines)):
        text = lines[number].strip()
        if text.startswith("END NETS"):
            return nets, rule_of, pins_of
        header = text.startswith("- ") or (net is not None and not routed and text.startswith("("))
        if text.startswith("- "):
            net = text[2:].split()[0]
            nets[net] = []
            pins_of[net] = []
            routed = False
        if header:
            pins_of[net] += re.findall(r"\(\s*(\S+)\s+\S+\s*\)", text)
            match = re.search(r"NONDEFAULTRULE (\S+)", text)
            if match:
                rule_of[net] = match.group(1)
        body = text
        match = re.match(r"(?:\+ ROUTED|\+ FIXED|NEW)\s+(\S+)(.*)", body)
        if match:
            layer = match.group(1)
            body = match.group(2)
            last = None
            routed = True
        elif net and not header and not text.startswith("+ USE") \
                and not text.startswith("+ SOURCE") and text not in (";", ""):
            fail(f"line {number + 1}: cannot read '{text[:60]}'")
        if not match:
            continue
        points = []
        for x, y, _ in point.findall(body):
            if last is None and (x == "*" or y == "*"):
                fail(f"line {number + 1}: '*' without a point before it")
            px = last[0] if x == "*" else int(x)
            py = last[1] if y == "*" else int(y)
            last = (px, py)
            points.append(last)
        for a, b in zip(points, points[1:]):
            nets[net].append((layer, a[0], a[1], b[0], b[1]))
    fail("NETS section has no END")


def rectangle(segment, half):
    layer, x1, y1, x2, y2 = segment
    return (layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


def gap(a, b):
    dx = max(0, a[1] - b[3], b[1] - a[3])
    dy = max(0, a[2] - b[4], b[2] - a[4])
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--eco", required=True)
    args = parser.parse_args()

    lines = open(args.def_path).read().split("\n")
    rules = read_rules(lines)
    nets, rule_of, pins_of = read_nets(lines)
    cells = eco_cells(args.eco)
    eco_nets = {net for net, pins in pins_of.items() if any(pin in cells for pin in pins)}
    if not cells or not eco_nets:
        fail("the ECO report names no cell of the DEF")
    clock_nets = set(rule_of) - eco_nets

    # Clock rectangles by layer and bucket
    buckets = collections.defaultdict(list)
    for net in clock_nets:
        rule = rules.get(rule_of[net])
        if rule is None:
            fail(f"net {net} names the unknown rule {rule_of[net]}")
        for segment in nets[net]:
            if segment[0] not in rule:
                fail(f"rule {rule_of[net]} has no spacing on {segment[0]}")
            width, spacing = rule[segment[0]]
            box = rectangle(segment, width // 2)
            for bx in range((box[1] - spacing) // BUCKET, (box[3] + spacing) // BUCKET + 1):
                for by in range((box[2] - spacing) // BUCKET, (box[4] + spacing) // BUCKET + 1):
                    buckets[(segment[0], bx, by)].append((net, box, spacing))

    # ECO segments against them
    close = collections.Counter()
    worst = {}
    pairs = set()
    any_rule = next(iter(rules.values()))
    for net in eco_nets:
        for segment in nets[net]:
            width = any_rule.get(segment[0], (18, 0))[0]
            box = rectangle(segment, width // 2)
            for bx in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                for by in range(box[2] // BUCKET, box[4] // BUCKET + 1):
                    for clock, clock_box, spacing in buckets.get((segment[0], bx, by), ()):
                        distance = gap(box, clock_box)
                        if distance < spacing:
                            key = (net, clock, segment[0], box, clock_box)
                            if key in pairs:
                                continue
                            pairs.add(key)
                            close[segment[0]] += 1
                            worst[segment[0]] = min(worst.get(segment[0], spacing), distance)

    print(f"ECO cells {len(cells)}, their nets {len(eco_nets)}, clock nets with a rule {len(clock_nets)}")
    print("layer  segment pairs under the rule's spacing  closest (nm)")
    for layer in sorted(close):
        print(f"{layer:5}  {close[layer]:38d}  {worst[layer]:12.0f}")
    print(f"total  {sum(close.values()):38d}")


if __name__ == "__main__":
    sys.exit(main())
