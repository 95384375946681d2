# ============================================================================
# final_report.tcl : extracted timing at each corner
# ============================================================================

# The stock report reads the parasitics into one corner, which leaves the
# fast corner's hold a few ps off. Read them into each.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::timing_report 6_final_timing
source [file dirname [info script]]/timing_report.tcl
