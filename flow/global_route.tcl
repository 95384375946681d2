# ============================================================================
# global_route.tcl : timing report after global route
# ============================================================================

set ::timing_report 5_1_grt_timing
source [file dirname [info script]]/timing_report.tcl
