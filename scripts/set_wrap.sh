#!/usr/bin/env bash
# ============================================================================
# set_wrap.sh : the SET_COUNT wrap run of the bench on the RTL
# ============================================================================
# Builds tb/santolina_tb.sv on the RTL of design.json with the SRAM models of
# sim/sram and the clock gate model of sim/cells in Verilator, and runs
# +test=set_wrap: loop updates back to back until SET_COUNT wraps, with STATUS and coefficient 0 checked in the update
# after the wrap (interface specification, sections 4.4 and 4.7). The run is
# about 42 million clk_core cycles, too long for the signoff bench's budget.
# It passes only when the run's last line is BENCH PASS.

set -uo pipefail
cd "$(dirname "$0")/.." || exit 2

fail() {
    echo "set_wrap: FAIL $*"
    exit 1
}

for tool in verilator python3; do
    command -v $tool > /dev/null || fail "cannot run, $tool not found"
done

work=${CHECKS_WORK:-build/checks}/set_wrap
rm -rf "$work"
mkdir -p "$work"

sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot run, design.json not read"
[[ -n $sources ]] || fail "cannot run, design.json lists no RTL"

verilator --binary --timing --timescale 1ns/1ps -O3 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --Mdir "$work/obj" --top-module santolina_tb -o bench -j 4 \
    sim/cells/*.v sim/sram/*.v $sources tb/santolina_tb.sv > "$work/build.log" 2>&1 \
    || fail "cannot run, the Verilator build failed (see $work/build.log)"

"$work/obj/bench" +verilator+seed+1 +test=set_wrap +period_ns=1 > "$work/run.log" 2>&1
status=$?
grep -E '^santolina_tb:|^BENCH' "$work/run.log"
last=$(grep -v '^- ' "$work/run.log" | grep -v '^$' | tail -1)
[[ $status -eq 0 && $last == "BENCH PASS" ]] || fail "the run did not end in BENCH PASS (exit $status; see $work/run.log)"
grep -q '^BENCH FAIL' "$work/run.log" && fail "the run printed BENCH FAIL (see $work/run.log)"
echo "set_wrap: PASS"
