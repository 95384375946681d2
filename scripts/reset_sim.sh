#!/usr/bin/env bash
# ============================================================================
# reset_sim.sh : four-state reset simulation of a gate netlist
# ============================================================================

set -uo pipefail

netlist=${1:+$(realpath -ms "$1")}
cd "$(dirname "$0")/.." || exit 2

fail() {
    echo "reset_sim: FAIL $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

results=build/flow/results/asap7/santolina/base
if [[ -z $netlist ]]; then
    for candidate in $results/1_synth.v $results/1_2_yosys.v; do
        if [[ -f $candidate ]]; then
            netlist=$candidate
            break
        fi
    done
fi
[[ -n $netlist && -f $netlist ]] || fail "cannot run, no netlist (${netlist:-$results/1_synth.v})"

for tool in iverilog vvp; do
    command -v $tool > /dev/null || fail "cannot run, $tool not found"
done
cell_models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[[ -d $cell_models ]] || fail "cannot run, no cell models in \$FLOW_HOME/platforms/asap7/verilog/stdcell"

name=$(basename "${netlist%.*}")
work=${CHECKS_WORK:-build/checks}/reset_sim/$name
rm -rf "$work"
mkdir -p "$work/cells"

# A database is written out as a netlist first.
if [[ $netlist == *.odb ]]; then
    command -v openroad > /dev/null || fail "cannot run, openroad not found"
    cat > "$work/write_netlist.tcl" <<EOF
read_db $netlist
write_verilog $work/$name.v
EOF
    openroad -no_init -no_splash -threads 4 -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || fail "cannot run, openroad could not write a netlist from $netlist (see $work/write_netlist.log)"
    netlist=$work/$name.v
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit ships RVT models only. LVT and SLVT copies are made by renaming,
# since the three flavours share their function.
#
# Flip-flops and latches get a 10 ps clock-to-output delay, while gates,
# clock gates and the clock tree stay at zero delay. Without it a flop on a
# short clock branch could update before a flop on a deeper branch of the
# built tree samples its input.
kit_files=$(ls "$cell_models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_*.v "$cell_models"/empty.v 2> /dev/null)
[[ $(echo "$kit_files" | wc -l) -eq 6 ]] || fail "cannot run, kit cell models incomplete in $cell_models"

for flavour in R L SL; do
    for source in $kit_files; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e '/edge CLK => (Q/s/ = 0;/ = 0.010;/' \
            "$source" > "$work/cells/${flavour}_$(basename "$source")"
    done
done

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

iverilog -g2005 -gspecify -o "$work/reset_sim.vvp" -s reset_sim_tb \
    tests/reset/reset_sim_tb.v "$netlist" "$work"/cells/*.v sim/sram/*.v \
    > "$work/compile.log" 2>&1
status=$?
grep -v -e "Timing checks are not supported" -e "ifnone with an edge-sensitive path" \
    "$work/compile.log" > "$work/compile_messages.log"
if [[ $status -ne 0 ]]; then
    head -20 "$work/compile_messages.log"
    fail "cannot run, iverilog failed on $netlist (see $work/compile.log)"
fi

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------

timeout 1800 vvp -n "$work/reset_sim.vvp" > "$work/sim.log" 2>&1
status=$?
grep -v "^VCD\|^FIGURE" "$work/sim.log" | head -40

figure() {
    sed -n "s/^FIGURE $1 \([0-9]\+\)$/\1/p" "$work/sim.log" | tail -1
}
checked=$(figure checked_cycles)
unknown=$(figure unknown_values)
words=$(figure output_words)
errors=$(figure errors)

[[ $status -eq 0 ]] || fail "cannot run, vvp ended with status $status (see $work/sim.log)"
[[ -n $checked && -n $unknown && -n $words && -n $errors ]] \
    || fail "cannot run, no figures in $work/sim.log"

summary="$unknown unknown output values and $errors errors in $checked checked cycles, $words output words ($netlist)"
if grep -qx "RESET_SIM PASS" "$work/sim.log" && [[ $unknown -eq 0 && $errors -eq 0 ]]; then
    echo "reset_sim: PASS $summary"
    exit 0
fi
fail "$summary"
