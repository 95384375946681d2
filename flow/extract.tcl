# ============================================================================
# extract.tcl : parasitic extraction of one database, in a session of its own
# ============================================================================
# flow/eco.tcl runs this script as a separate process. Extraction in the
# session that later routes the database drops the router's patches from the
# wires that it reads (M2 Min_Area markers were seen in a database written
# after it), so the ECO session never extracts its own wires.
#
# EXTRACT_ODB names the database (in the results folder) and EXTRACT_SPEF the
# parasitics file that is written.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_ODB) 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
file delete $::env(DESIGN_NAME).totCap
