#!/usr/bin/env python3
# ============================================================================
# vt_mix.py : threshold-voltage mix of the placed cells
# ============================================================================
"""Run as: python3 scripts/vt_mix.py [DESIGN.odb | NETLIST.v | DESIGN.def]"""

import collections
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/flow/results/asap7/santolina/base")

SLVT_LIMIT_PCT = 35.0

FLAVOURS = [("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("SRAM", "SRAM")]
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")

# Physical-only cells by name prefix. DECAP is class CORE in the SRAM
# library, so the LEF class alone does not find every one.
PHYSICAL = [("TAPCELL_", "tap"), ("FILLER", "fill"), ("DECAP", "decap")]

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
                 "assign", "supply0", "supply1", "tri", "parameter", "localparam"}


def fail(text):
    print(f"vt_mix: FAIL {text}")
    sys.exit(1)


# ============================================================================
# Readers
# ============================================================================

def masters_from_verilog(path):
    """Master name of every instance in a flat netlist."""
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    masters = []
    modules = 0
    with open(path) as source:
        for line in source:
            if re.match(r"^\s*module\b", line):
                modules += 1
                continue
            match = instance.match(line)
            if match and match.group(1) not in VERILOG_WORDS:
                masters.append(match.group(1))
    if modules != 1:
        fail(f"cannot run, {path} holds {modules} modules, not one flat module")
    return masters


def masters_from_def(path):
    masters = []
    in_components = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters.append(match.group(2))
    if not in_components:
        fail(f"cannot run, no COMPONENTS section in {path}")
    return masters


def masters_from_odb(path):
    """Instance masters and the set of block masters, from OpenROAD's Python."""
    script = (
        "import json, sys, odb\n"
        "db = odb.dbDatabase.create()\n"
        f"odb.read_db(db, {path!r})\n"
        "block = db.getChip().getBlock()\n"
        "masters = [i.getMaster().getName() for i in block.getInsts()]\n"
        "blocks = sorted({i.getMaster().getName() for i in block.getInsts() if i.getMaster().isBlock()})\n"
        "print('VT_MIX_JSON ' + json.dumps({'masters': masters, 'blocks': blocks}))\n"
    )
    try:
        run = subprocess.run(["openroad", "-python", "-no_splash", "-exit", "-threads", "4"],
                             input=script, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"cannot run, openroad on {path}: {error}")
    for line in run.stdout.splitlines():
        if line.startswith("VT_MIX_JSON "):
            data = json.loads(line[len("VT_MIX_JSON "):])
            return data["masters"], set(data["blocks"])
    fail(f"cannot run, openroad read no instances from {path}: {run.stderr.strip()[-300:]}")


# ============================================================================
# Main
# ============================================================================

def default_input():
    for name in ("6_final.odb", "3_place.odb"):
        path = os.path.join(RESULTS, name)
        if os.path.isfile(path):
            return path
    fail(f"cannot run, neither 6_final.odb nor 3_place.odb in {RESULTS}")


def main():
    path = os.path.abspath(sys.argv[1]) if len(sys.argv) > 1 else default_input()
    if not os.path.isfile(path):
        fail(f"cannot run, no file {path}")

    with open(os.path.join(ROOT, "design.json")) as source:
        macro_names = set(json.load(source)["macros"])

    if path.endswith(".odb"):
        masters, blocks = masters_from_odb(path)
        macro_names |= blocks
    elif path.endswith(".v"):
        masters = masters_from_verilog(path)
    elif path.endswith(".def"):
        masters = masters_from_def(path)
    else:
        fail(f"cannot run, {path} is not a .odb, .v or .def file")
    if not masters:
        fail(f"cannot run, no instances in {path}")

    # Sort every instance, and stop on a master that fits no group
    flavours = collections.Counter()
    physical = collections.Counter()
    macros = collections.Counter()
    unknown = collections.Counter()
    for master in masters:
        kind = next((kind for prefix, kind in PHYSICAL if master.startswith(prefix)), None)
        match = CELL_NAME.match(master)
        if kind:
            physical[kind] += 1
        elif master in macro_names:
            macros[master] += 1
        elif match:
            flavours[match.group(1)] += 1
        else:
            unknown[master] += 1
    if unknown:
        listed = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        fail(f"cannot run, unknown masters: {listed}")

    cells = sum(flavours.values())
    if cells == 0:
        fail(f"cannot run, no standard cells in {path}")

    # Table
    print(f"Threshold-voltage mix of {os.path.relpath(path, ROOT)}")
    print()
    print(f"  {'Flavour':<10}{'Cells':>9}{'Share':>9}")
    for suffix, flavour in FLAVOURS:
        print(f"  {flavour:<10}{flavours[suffix]:>9}{100.0 * flavours[suffix] / cells:>8.1f}%")
    print(f"  {'Total':<10}{cells:>9}")
    print()
    print("  Counted apart, outside the total:")
    for _, kind in PHYSICAL:
        print(f"  {kind:<10}{physical[kind]:>9}")
    print(f"  {'macros':<10}{sum(macros.values()):>9}")
    print()

    slvt_pct = 100.0 * flavours["SL"] / cells
    verdict = "PASS" if slvt_pct <= SLVT_LIMIT_PCT else "FAIL"
    print(f"vt_mix: {verdict} SLVT {slvt_pct:.1f}% of {cells} standard cells "
          f"(limit {SLVT_LIMIT_PCT:.0f}%, LVT {100.0 * flavours['L'] / cells:.1f}% unrestricted)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
