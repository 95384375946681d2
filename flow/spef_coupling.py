#!/usr/bin/env python3
# ============================================================================
# spef_coupling.py : coupling capacitance of chosen nets, by aggressor
# ============================================================================
# Reads one SPEF and, for each net named in the list file (one name a line,
# as the database writes it), writes a row with its capacitance to ground,
# its coupling to every other net and its largest aggressors:
#
#   net <tab> ground_fF <tab> coupling_fF <tab> listed_fF <tab> aggressor:fF,...
#
# listed_fF is the part of the coupling to other nets of the list, and the
# aggressors are the largest of the nets outside it.
#
# A coupling node is *N:k (a node of net N), INST:PIN (the net on that pin,
# from the *CONN sections) or a port. Names are compared without the SPEF's
# escapes. The script fails on a SPEF that is cut short, has no *C_UNIT or
# coupling, or leaves a coupling node without its net, and on a listed net
# that the SPEF lacks.
#
#   spef_coupling.py SPEF NETS OUT [--top N]

import argparse
import re
import sys
from collections import defaultdict


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("nets")
    parser.add_argument("out")
    parser.add_argument("--top", type=int, default=8)
    args = parser.parse_args()

    def fail(message):
        print(f"spef_coupling: FAIL {message}", file=sys.stderr)
        sys.exit(1)

    with open(args.nets) as stream:
        wanted = {unescape(line.strip()) for line in stream if line.strip()}
    if not wanted:
        fail(f"{args.nets} names no net")

    name_map = {}
    pin_net = {}
    ground = defaultdict(float)
    couples = defaultdict(list)   # victim -> [(other node, value)]
    cap_unit = None
    nets = ends = 0
    current = None
    section = ""
    last = ""
    map_re = re.compile(r"^(\*\d+)\s+(\S+)$")

    def resolve(token):
        return unescape(name_map.get(token, token))

    with open(args.spef) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.strip():
                last = line
            if line.startswith("*"):
                word = line.split(None, 1)[0]
                if line == "*NAME_MAP":
                    section = "map"
                elif section == "map" and map_re.match(line):
                    index, name = map_re.match(line).groups()
                    name_map[index] = name
                elif word == "*C_UNIT":
                    parts = line.split()
                    scale = {"PF": 1000.0, "FF": 1.0}.get(parts[2].upper())
                    if scale is None:
                        fail(f"capacitance unit {parts[2]}")
                    cap_unit = float(parts[1]) * scale
                elif word == "*D_NET":
                    nets += 1
                    current = resolve(line.split()[1])
                    section = ""
                elif word == "*CONN":
                    section = "conn"
                elif word in ("*I", "*P") and section == "conn":
                    node = line.split()[1]
                    head, _, tail = node.rpartition(":")
                    key = (resolve(head) + ":" + tail) if head else resolve(node)
                    pin_net[key] = current
                elif word == "*CAP":
                    section = "cap"
                elif word == "*RES":
                    section = "res"
                elif word == "*END":
                    ends += 1
                    section = ""
                    current = None
                continue
            if section != "cap" or current is None:
                continue
            words = line.split()
            if len(words) == 3 and current in wanted:
                ground[current] += float(words[2])
            elif len(words) == 4 and current in wanted:
                _, one, two, value = words
                couples[current].append((one, two, float(value)))

    if cap_unit is None:
        fail(f"{args.spef} has no *C_UNIT header")
    if nets == 0 or nets != ends or last.strip() != "*END":
        fail(f"{args.spef} is cut short or malformed ({nets} nets begun, {ends} ended)")
    missing = [net for net in wanted if net not in ground and net not in couples]
    if missing:
        fail(f"{len(missing)} listed nets are not in {args.spef}, for example {sorted(missing)[0]}")

    def node_net(node):
        head, _, tail = node.rpartition(":")
        if head:
            key = resolve(head) + ":" + tail
            if key in pin_net:
                return pin_net[key]
            if tail.isdigit():
                return resolve(head)
            return None
        key = resolve(node)
        return pin_net.get(key, key if key in ground else None)

    unplaced = 0
    total_couplings = 0
    with open(args.out, "w") as out:
        out.write("# net\tground_fF\tcoupling_fF\tlisted_fF\taggressors outside the list (fF)\n")
        for net in sorted(wanted):
            by_other = defaultdict(float)
            for one, two, value in couples[net]:
                total_couplings += 1
                a, b = node_net(one), node_net(two)
                other = b if a == net else a
                if other is None:
                    unplaced += 1
                    continue
                if other == net:
                    continue
                by_other[other] += value * cap_unit
            listed = sum(value for name, value in by_other.items() if name in wanted)
            outside = [item for item in by_other.items() if item[0] not in wanted]
            top = sorted(outside, key=lambda item: -item[1])[: args.top]
            out.write("%s\t%.4f\t%.4f\t%.4f\t%s\n" % (
                net, ground[net] * cap_unit, sum(by_other.values()), listed,
                ",".join(f"{name}:{value:.3f}" for name, value in top)))
    if unplaced:
        fail(f"{unplaced} coupling nodes have no net")
    print(f"spef_coupling: {len(wanted)} nets, {total_couplings} coupling entries, {args.out}")


if __name__ == "__main__":
    main()
