#!/usr/bin/env python3
# ============================================================================
# damaged_views.py : scripts/check_views.tcl against damaged hand-off views
# ============================================================================
"""Run as: python3 tests/views/damaged_views.py --views build/views --work DIR

Copies the LEF and both Liberty files of a view folder, damages one file of
each copy in one way, and runs scripts/check_views.tcl on every copy. The
undamaged copy must pass; each damaged copy must fail with a FAIL line. The
test fails when a damage can't be made (the text to damage is missing), so
a change in the views' format shows up here and is never a silent pass.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
VIEWS = ("santolina.lef", "santolina_ss.lib", "santolina_ff.lib")


def liberty_group(text, start):
    """End (exclusive) of the brace group whose header starts at start."""
    depth = 0
    index = text.index("{", start)
    while True:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def lef_port_removed(text):
    match = re.search(r"^  PIN sample_in_data\[5\]\n.*?^  END sample_in_data\[5\]\n", text, re.M | re.S)
    return None if match is None else text[:match.start()] + text[match.end():]


def lef_die_size(text):
    new = re.sub(r"^(  SIZE \S+ BY )116\.64 ;", r"\g<1>118.8 ;", text, count=1, flags=re.M)
    return None if new == text else new


def lef_pin_off_edge(text):
    # The first sample_out port's shape moves from the east edge to the west
    match = re.search(r"^  PIN sample_out_\S+\n.*?RECT  (\S+) (\S+) (\S+) (\S+) ;", text, re.M | re.S)
    if match is None:
        return None
    x0, y0, x1, y1 = (float(v) for v in match.groups())
    moved = f"RECT  0 {match.group(2)} {x1 - x0:.3f} {match.group(4)} ;"
    start = match.start(1) - len("RECT  ")
    return text[:start] + moved + text[match.end():]


def ss_arc_dropped(text):
    # The hold arc of the first sample_in data pin
    pin = re.search(r'pin\("sample_in_data\[0\]"\)', text)
    if pin is None:
        return None
    end = liberty_group(text, pin.start())
    arc = re.search(r"timing\(\) \{\s*related_pin : \"clk_core\";\s*timing_type : hold_rising;",
                    text[pin.start():end])
    if arc is None:
        return None
    start = pin.start() + arc.start()
    return text[:start] + text[liberty_group(text, start):]


def ff_port_removed(text):
    pin = re.search(r'pin\("s_axi_wdata\[7\]"\)', text)
    if pin is None:
        return None
    return text[:pin.start()] + text[liberty_group(text, pin.start()):]


def ff_clock_missing(text):
    pin = re.search(r'pin\("clk_core"\) \{', text)
    if pin is None:
        return None
    end = liberty_group(text, pin.start())
    body = text[pin.start():end]
    if "clock : true;" not in body:
        return None
    return text[:pin.start()] + body.replace("clock : true;", "", 1) + text[end:]


DAMAGES = (
    ("lef_port_removed", "santolina.lef", lef_port_removed),
    ("lef_die_size", "santolina.lef", lef_die_size),
    ("lef_pin_off_edge", "santolina.lef", lef_pin_off_edge),
    ("ss_arc_dropped", "santolina_ss.lib", ss_arc_dropped),
    ("ff_port_removed", "santolina_ff.lib", ff_port_removed),
    ("ff_clock_missing", "santolina_ff.lib", ff_clock_missing),
)


def check_views(folder, log):
    """Exit code of check_views.tcl on a folder, and whether it printed FAIL."""
    env = dict(os.environ, VIEW_DIR=folder)
    with open(log, "w") as out:
        code = subprocess.call(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                os.path.join(ROOT, "scripts", "check_views.tcl")],
                               env=env, stdout=out, stderr=subprocess.STDOUT)
    with open(log) as handle:
        failed_lines = [line for line in handle if line.startswith("FAIL")]
    return code, failed_lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    misses = 0

    clean = os.path.join(args.work, "undamaged")
    os.makedirs(clean)
    for name in VIEWS:
        shutil.copy(os.path.join(args.views, name), clean)
    code, failed = check_views(clean, os.path.join(args.work, "undamaged.log"))
    if code != 0 or failed:
        print(f"MISS  undamaged views: check_views gave exit {code} and {len(failed)} FAIL lines")
        misses += 1
    else:
        print("ok    undamaged views pass")

    for label, view, damage in DAMAGES:
        folder = os.path.join(args.work, label)
        os.makedirs(folder)
        for name in VIEWS:
            shutil.copy(os.path.join(args.views, name), folder)
        with open(os.path.join(folder, view)) as handle:
            damaged = damage(handle.read())
        if damaged is None:
            print(f"MISS  {label}: the text to damage is not in {view}")
            misses += 1
            continue
        with open(os.path.join(folder, view), "w") as handle:
            handle.write(damaged)
        code, failed = check_views(folder, os.path.join(args.work, label + ".log"))
        if code == 0 or not failed:
            print(f"MISS  {label}: check_views gave exit {code} and no FAIL line")
            misses += 1
        else:
            print(f"ok    {label}: {failed[0].strip()}")

    print(f"damaged_views: {'PASS' if misses == 0 else f'{misses} MISS lines'}")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
