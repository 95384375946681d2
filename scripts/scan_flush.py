#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : scan shift simulation of a stitched netlist
# ============================================================================
"""Run as: scripts/scan_flush.py --netlist NETLIST --chains REPORT --work DIR [--cut INSTANCE]"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "tests", "scan", "scan_flush_tb.sv")
TOP = "scan_flush_tb"
SIMULATION_SECONDS = 1800

# Liberty groups and Vt flavours at the slow corner, as the flow reads them
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIBERTY_FLAVOURS = ("LVT", "RVT", "SLVT")

# Yosys reads no function for the clock gate, whose state is a Liberty
# statetable, so its model is written here: the enable is latched while CLK
# is low.
CLOCK_GATE_MODEL = """\
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable_latch;
  always @*
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


class Failure(Exception):
    pass


def run(command, log, timeout):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} did not finish in {timeout} s (log {log})")
    if result.returncode != 0:
        raise Failure(f"{command[0]} exited with {result.returncode} (log {log})")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def find_tools():
    tools = {}
    for name in ("yosys", "iverilog", "vvp"):
        tools[name] = shutil.which(name)
        if tools[name] is None:
            raise Failure(f"{name} not found on PATH")
    return tools


def liberty_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Failure("FLOW_HOME is not set")
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for group in LIBERTY_GROUPS:
        for flavour in LIBERTY_FLAVOURS:
            found = glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if len(found) != 1:
                raise Failure(f"{len(found)} Liberty files for {group} {flavour} in {folder}, 1 expected")
            files.append(found[0])
    return files


def sram_models():
    with open(os.path.join(ROOT, "design.json")) as source:
        macros = json.load(source)["macros"]
    models = {}
    for macro in macros:
        path = os.path.join(ROOT, "sim", "sram", f"{macro}.v")
        if not os.path.isfile(path):
            raise Failure(f"no simulation model {path} for macro {macro}")
        models[macro] = path
    return models


def read_lengths(report, chain_count):
    if not os.path.isfile(report):
        raise Failure(f"chain report {report} not found")
    lengths = {}
    declared = None
    in_table = False
    with open(report) as source:
        for line in source:
            if line.strip().startswith("chain ") and "flops" in line:
                in_table = True
                continue
            if in_table:
                match = re.match(r"^\s+(\d+)\s+(\d+)\s", line)
                if match:
                    lengths[int(match.group(1))] = int(match.group(2))
                    continue
                if line.strip():
                    raise Failure(f"{report}: unparsed line in the chain table: {line.rstrip()}")
                in_table = False
            match = re.match(r"^chains\s+(\d+)\s*$", line)
            if match:
                declared = int(match.group(1))
    if declared is None:
        raise Failure(f"{report}: no 'chains' line")
    if declared != chain_count or sorted(lengths) != list(range(chain_count)):
        raise Failure(f"{report}: {declared} chains declared and {len(lengths)} listed, "
                      f"the netlist has {chain_count} scan ports")
    return [lengths[chain] for chain in range(chain_count)]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def module_ports(library):
    """Port names of every module in a Verilog file."""
    ports = {}
    with open(library) as source:
        for match in re.finditer(r"^module\s+(\S+)\s*\(([^)]*)\)", source.read(), re.M):
            ports[match.group(1)] = [name.strip() for name in match.group(2).split(",")]
    return ports


def netlist_cells(netlist):
    """Instance count of each master, and the masters with a connected pin."""
    counts = {}
    connected = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.?)")
    with open(netlist) as source:
        for line in source:
            match = pattern.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
            if match.group(3) != ")":
                connected.add(match.group(1))
    return counts, connected


def scan_port_width(netlist):
    with open(netlist) as source:
        text = source.read()
    widths = []
    for port in ("scan_in", "scan_out"):
        match = re.search(r"^\s*(input|output)\s+\[(\d+):0\]\s+" + port + r"\s*;", text, re.M)
        if not match:
            raise Failure(f"{netlist}: no {port} bus declared")
        widths.append(int(match.group(2)) + 1)
    if widths[0] != widths[1]:
        raise Failure(f"{netlist}: scan_in has {widths[0]} bits and scan_out {widths[1]}")
    return widths[0]


def cut_chain(netlist, instance, copy):
    """Copy the netlist with the SI pin of one instance left open."""
    with open(netlist) as source:
        text = source.read()
    plain = instance.replace("\\", "")
    match = None
    for name in ("\\" + plain + " ", plain + " ", plain + "("):
        match = re.search(r"^\s*\w+\s+" + re.escape(name), text, re.M)
        if match:
            break
    if not match:
        raise Failure(f"instance {instance} not found in {netlist}")
    end = text.index(";", match.end())
    statement = text[match.start():end]
    opened, count = re.subn(r"\.SI\([^)]*\)", ".SI()", statement)
    if count != 1:
        raise Failure(f"instance {instance} has no SI pin to cut")
    with open(copy, "w") as out:
        out.write(text[:match.start()] + opened + text[end:])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def flush(args):
    tools = find_tools()
    libraries = liberty_files()
    srams = sram_models()
    for path in (args.netlist, TESTBENCH):
        if not os.path.isfile(path):
            raise Failure(f"{path} not found")
    os.makedirs(args.work, exist_ok=True)

    netlist = args.netlist
    if args.cut:
        netlist = os.path.join(args.work, "cut_netlist.v")
        cut_chain(args.netlist, args.cut, netlist)
        print(f"scan_flush: SI of {args.cut} left open in {netlist}")

    # Cell models from the Liberty functions
    cells = os.path.join(args.work, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    run([tools["yosys"], "-q", "-p", f"{script} write_verilog -noattr {cells}"],
        os.path.join(args.work, "cells.log"), 600)
    ports = module_ports(cells)

    # Clock gates and physical-only cells get models of their own.
    counts, connected = netlist_cells(netlist)
    extra = os.path.join(args.work, "extra_cells.v")
    with open(extra, "w") as out:
        for master in sorted(counts):
            if master in ports or master in srams or master == "santolina":
                continue
            if re.match(r"ICG\w*_ASAP7_", master):
                out.write(CLOCK_GATE_MODEL.format(name=master))
            elif master not in connected:
                out.write(f"module {master};\nendmodule\n")
            else:
                raise Failure(f"no simulation model for {master}")

    chain_count = scan_port_width(netlist)
    lengths = read_lengths(args.chains, chain_count)
    scan_flops = sum(count for master, count in counts.items()
                     if "SI" in ports.get(master, []) and "QN" in ports.get(master, []))
    if scan_flops != sum(lengths):
        raise Failure(f"the netlist has {scan_flops} scan flops and the chains {sum(lengths)}")
    if max(lengths) - min(lengths) > 1:
        raise Failure(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")

    lengths_file = os.path.join(args.work, "chain_lengths.hex")
    with open(lengths_file, "w") as out:
        for length in lengths:
            out.write(f"{length:08x}\n")

    # Simulation
    binary = os.path.join(args.work, "scan_flush.vvp")
    sources = [TESTBENCH, cells, extra, *srams.values(), netlist]
    run([tools["iverilog"], "-g2012", "-s", TOP, "-o", binary, *sources],
        os.path.join(args.work, "compile.log"), 900)
    log = os.path.join(args.work, "simulation.log")
    run([tools["vvp"], "-n", binary, f"+lengths={lengths_file}"], log, SIMULATION_SECONDS)

    with open(log) as source:
        lines = source.read().splitlines()
    results = [line for line in lines if line.startswith(("chain ", "PASS", "FAIL"))]
    for line in results:
        print(line)
    passed = [line for line in lines if line.startswith("PASS")]
    failed = [line for line in lines if line.startswith("FAIL")]
    summary = [line for line in lines if line.startswith("chain ")]
    if failed or len(passed) != 1 or len(summary) != chain_count:
        raise Failure(f"{len(failed)} failure lines, {len(passed)} pass lines and "
                      f"{len(summary)} of {chain_count} chain lines in {log}")
    print(f"scan_flush: PASS, {chain_count} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{scan_flops} scan flops")


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="stitched netlist (write_verilog)")
    parser.add_argument("--chains", required=True, help="chain report of the stitch (3_scan_chains.rpt)")
    parser.add_argument("--work", required=True, help="folder for models, logs and the simulation")
    parser.add_argument("--cut", help="leave the SI pin of this instance open in a copy of the netlist")
    args = parser.parse_args()
    try:
        flush(args)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"scan_flush: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
