# ============================================================================
# router_baseline.tcl : router markers of a routed database, no net opened
# ============================================================================
# Run from the repository root:
#   ROUTER_ODB=build/flow/results/asap7/santolina/base/5_route.odb \
#   openroad -no_init -no_splash -exit scripts/router_baseline.tcl
# The router reads the database in a session of its own, keeps every wire,
# and checks each window in its first pass. The marker count of that pass is
# in the log (DRT-0199); the report lists the markers left after the second.

set odb    $::env(ROUTER_ODB)
set report [file join build checks router_baseline.rpt]
file mkdir [file dirname $report]

read_db $odb
remove_fillers

set_thread_count 8
detailed_route -output_drc $report -droute_end_iter 1 -verbose 1
