# ============================================================================
# report_place.tcl : worst setup paths and Vt mix after placement
# ============================================================================

set report $::env(REPORTS_DIR)/3_place_setup.rpt

# Vt mix, by the flavour suffix of each standard cell
set flavours [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
        incr cells
    }
}

sta::redirect_file_begin $report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout}
report_tns
report_wns
dict for {flavour count} $flavours {
    puts [format "cells %-2s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
sta::redirect_file_end

report_tns
report_wns
