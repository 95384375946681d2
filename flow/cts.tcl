# ============================================================================
# cts.tcl : constraints again, timing repair after the tree
# ============================================================================

set flow_dir [file dirname [info script]]

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Constraints with the tree built
# The port budgets count from the registers' mean clock arrival, which
# exists only now. scan_en is freed again afterwards, so that the shift
# hops from QN to SI get hold repair along with the functional paths.
set ::clock_tree_built 1
source $::env(SANTOLINA_SDC)
source $flow_dir/scan_enable.tcl

# Repair and legalization
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set ::timing_report 4_cts_timing
source $flow_dir/timing_report.tcl
report_worst_slack -max
report_worst_slack -min
