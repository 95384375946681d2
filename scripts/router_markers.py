#!/usr/bin/env python3
"""Sort the router's marker reports of one routed database into classes.

Reads one or more marker reports written by the detailed router
(detailed_route -output_drc, or drt::check_drc by router_markers.tcl), the
list of nets with a non-default rule and the GCell grid that
router_markers.tcl writes, and prints for each report the markers by rule,
layer and class:

  ndr            a net of the marker carries a non-default rule (the clock
                 tree's double spacing, stricter than the technology LEF's)
  tile_edge      the marker touches a line of the bare checker's tile grid
                 (every TILE GCells; --tile, 7 by default), where
                 drt::check_drc reports false markers
  ndr+tile_edge  both
  other          neither

With two reports or more it also prints how many markers (rule, layer and
box alike) each pair has in common. Any line of a report that is not a
marker's fails the run, as does a missing file or an empty report list.
"""

import argparse
import collections
import re
import sys

MARKER = re.compile(
    r"violation type: (?P<rule>[^\n]+)\n"
    r"\tsrcs:(?P<srcs>[^\n]*)\n"
    r"\tbbox = \((?P<x0>-?[\d.]+), (?P<y0>-?[\d.]+)\) - "
    r"\((?P<x1>-?[\d.]+), (?P<y1>-?[\d.]+)\) on Layer (?P<layer>\S+)\n")


def read_markers(path):
    with open(path) as stream:
        text = stream.read()
    markers = []
    position = 0
    for match in MARKER.finditer(text):
        if text[position:match.start()].strip():
            raise SystemExit(f"router_markers: unparsed text in {path} at "
                             f"offset {position}: {text[position:match.start()][:80]!r}")
        position = match.end()
        nets = [source.split(":", 1)[1].replace("\\", "")
                for source in match["srcs"].split() if source.startswith("net:")]
        markers.append((match["rule"].strip(), match["layer"], nets,
                        tuple(float(match[k]) for k in ("x0", "y0", "x1", "y1"))))
    if text[position:].strip():
        raise SystemExit(f"router_markers: unparsed text at the end of {path}: "
                         f"{text[position:][:80]!r}")
    return markers


def read_grid(path):
    values = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit(f"router_markers: unparsed line in {path}: {line!r}")
            values[fields[0]] = int(fields[1])
    for key in ("gcell_step", "dbu_per_um"):
        if key not in values:
            raise SystemExit(f"router_markers: no {key} in {path}")
    return values


def on_tile_line(box, tile_dbu, dbu, tolerance_dbu):
    x0, y0, x1, y1 = (round(v * dbu) for v in box)
    for low, high in ((x0, x1), (y0, y1)):
        index = low // tile_dbu
        if high // tile_dbu != index:
            return True
        if low - index * tile_dbu <= tolerance_dbu or (index + 1) * tile_dbu - high <= tolerance_dbu:
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ndr", required=True, help="ndr_nets.txt of router_markers.tcl")
    parser.add_argument("--grid", required=True, help="grid.txt of router_markers.tcl")
    parser.add_argument("--tile", type=int, default=7, help="checker tile in GCells")
    parser.add_argument("--tolerance", type=float, default=0.06,
                        help="distance to a tile line that counts as on it, um")
    parser.add_argument("reports", nargs="+", help="marker reports")
    args = parser.parse_args()

    with open(args.ndr) as stream:
        ndr_nets = {line.strip().replace("\\", "") for line in stream if line.strip()}
    if not ndr_nets:
        raise SystemExit(f"router_markers: {args.ndr} names no net")
    grid = read_grid(args.grid)
    dbu = grid["dbu_per_um"]
    tile_dbu = grid["gcell_step"] * args.tile
    tolerance_dbu = round(args.tolerance * dbu)

    keys = {}
    for path in args.reports:
        markers = read_markers(path)
        counts = collections.Counter()
        classes = collections.Counter()
        for rule, layer, nets, box in markers:
            ndr = any(net in ndr_nets for net in nets)
            edge = on_tile_line(box, tile_dbu, dbu, tolerance_dbu)
            kind = {(True, True): "ndr+tile_edge", (True, False): "ndr",
                    (False, True): "tile_edge", (False, False): "other"}[(ndr, edge)]
            counts[(rule, layer, kind)] += 1
            classes[kind] += 1
        keys[path] = {(rule, layer, box) for rule, layer, _, box in markers}
        print(f"{path}: {len(markers)} markers; "
              + ", ".join(f"{kind} {classes[kind]}" for kind in ("ndr", "ndr+tile_edge", "tile_edge", "other")))
        for (rule, layer, kind), count in sorted(counts.items()):
            print(f"  {count:6d}  {rule:26s} {layer:4s} {kind}")
    paths = list(keys)
    for i, first in enumerate(paths):
        for second in paths[i + 1:]:
            print(f"in common: {len(keys[first] & keys[second])} markers of {first} and {second}")
    print(f"tile {args.tile} GCells = {tile_dbu / dbu:.3f} um, tolerance {args.tolerance} um")


if __name__ == "__main__":
    main()
