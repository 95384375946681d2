# ============================================================================
# synth.tcl : flat synthesis with inferred clock gates
# ============================================================================

# The flow's preamble gives lib_args, lib_dont_use_args and abc_args.
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
source $::env(SCRIPTS_DIR)/synth_stdcells.tcl
hierarchy -check -top $::env(DESIGN_NAME)

# Generic synthesis
synth -flatten -top $::env(DESIGN_NAME) {*}$::env(SYNTH_ARGS) \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Inferred clock gates
# Every register bank with a load enable gets its own gate. SE is tied low
# here and moved to scan_en when the scan flops go in at the floorplan.
lassign $::env(SYNTH_CLOCK_GATE) gate_cell gate_enable gate_clock gate_output gate_test
clockgate -pos $gate_cell $gate_enable:$gate_clock:$gate_output -tie_lo $gate_test \
    -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_FLOPS)

# Register names
# Each flop is named after the bit it drives, so that the netlists of later
# stages and the RTL match by name.
splitnets
renames -wire -suffix _reg t:\$_*DFF*
opt_clean -purge

# Technology mapping
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
